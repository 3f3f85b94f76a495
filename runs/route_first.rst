First full pass: clock tree, routing and GDS
=============================================

This run takes the fifth placement (commit 4e07a1e, ``runs/place_fifth.rst``) through the clock tree,
global and detailed routing, the final report and the GDS, with the flow of commit 326d901, at eight
threads. It was run to find every class of miss, not to close.

Clock tree
----------

The tree is built from the root gates (one gate for each unit, and the ``clk_csr`` divider gate) with
the clock wire model of M5 and BUFx12f buffers. The 20 SRAM and register-file clock pins come off their
nets for the build, and each gets a copy of the nearest leaf buffer of its own unit's tree after it
(``flow/pre_cts.tcl``, ``flow/post_cts.tcl``). The generated clock ``clk_csr`` is taken off for the
build: with it, the tree builder found no ``clk_core`` path to the ``clk_csr`` registers and padded
their branch by 250 ps. The SDC is read again after the tree, so the port budgets count from the
registers' mean clock arrival.

``scripts/clock_tree.tcl``, one corner a session, placement parasitics, on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - latest (insertion)
     - skew
     - limits
   * - SS
     - 357.2 ps
     - 418.1 ps, ``u_line_buffer.u_data_lo`` clock pin
     - 60.9 ps
     - 420 ps, 80 ps
   * - FF
     - 208.2 ps
     - 261.6 ps
     - 53.3 ps
     - 420 ps, 80 ps

The insertion delay has 1.9 ps of margin at SS before routing.

Repair after the tree took 25.6 minutes: setup from 273 failing endpoints to a worst slack of +0.7 ps,
and 10,169 hold buffers (RSZ-0064: not every hold check met its 10 ps margin). The flow's session holds
both corners. In it, ``clk_csr``'s source latency up to the divider gate is taken at the slow corner in
the fast view as well, and hold at ``u_csr_slave.write_address_held`` (scan input) read -154.3 ps,
where the fast corner alone reads -31 ps. The fast corner alone, before repair, had 2,669 hold misses
(worst -55.7 ps: L2 response inputs, line-buffer write data, scan inputs). Part of the 10,169 buffers
is therefore spent on misses that do not exist. A hold false path from ``clk_csr`` to ``clk_csr`` in
the flow's repair did not remove the phantom, whose paths start on ``clk_core``; it is taken out of the
flow after this run. Cells after the tree: 94,532.

Global route
------------

No overflow on M2 to M7 (usage 23.4%; wirelength 844,421 um). The flow's repair with global-route
parasitics started from a worst setup slack of -60 ps and reached -24.6 ps in 35 minutes at about one
iteration a minute; it was stopped, and the route was run again without it
(``SKIP_INCREMENTAL_REPAIR``), leaving the last setup misses to an ECO on the routed database.
ASAP7 has no diode cell, so antenna repair can only jump layers.

.. image:: route_first.png

Cell density of the globally routed database (``scripts/layout_image.tcl`` on ``5_1_grt.odb``).

Detailed route: stopped by the router
-------------------------------------

Detailed routing stopped in its first pass, 70% through and 22 minutes in, with DRT-0255 ("Maze Route
cannot find path") on 35 nets. Every one ends on an SRAM or register-file pin: both history macros of
predictors 1 and 3 (11), both register files (8), the walk-cache ways (11) and the line-buffer tags (4).
The pass then had 35,340 open violations and used 32 GB (35.5 GB peak). No routed database, GDS or
SPEF exists, so sign-off's layout, timing and deck checks have nothing to read.

One failing pin read from the database: ``u_line_buffer.u_tag_lo`` ``rd_out[0]`` is a 24 x 24 nm M4
shape on the macro's west edge, 48 nm above its south edge. The macro grid puts a VSS via from M4 to M5
0.22 um east of it at the same height, the core rows end 1.08 um west of the macro (the row halo), and
the rows' last cells there are edge taps.

A probe of all 34 named pins and a sample of routed pins on the same macros (nearest supply shape on
M4 or M5 to each pin) shows the macro grid's M5 straps, 1.08 um apart, lying right over the signal
pins of every SRAM (0 um) and within 0.23 um of the register files' pins, for failing and routed pins
alike. The router can then reach an M4 pin only along M4 from outside the macro, through the 1.08 um
halo, and it failed where that approach was taken. The platform's own macro grid draws no M5 over a
macro and keeps the core grid a halo away from it. The fix is not proven yet. The next run makes all
of these changes together: macro straps kept off the pin edge, a wider row halo on that edge, and a
pin-access check on the placed database before detailed routing.

Not checked here
----------------

No routed database, so no DRC count, antenna, extracted timing, IR drop, power, LVS or equivalence of
the final netlist.
