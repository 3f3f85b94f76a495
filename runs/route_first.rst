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

Four earlier builds of the tree, on the RTL of commit 7b6fcde, each showed one fault of the flow:

- With ``clk_csr`` in place, the tree builder's latency balancing warned on each of its registers::

     [WARNING CTS-0179] No paths found for pin u_csr_slave.write_word\[0\]$_DFFE_PP_/CLK.

  and put 27 delay buffers (``delaybuf_4_clk_core`` to ``delaybuf_30_clk_core``) ahead of the divider
  gate. Its registers were clocked at 660 ps against 360 to 470 ps for the rest (SS, no derates).
  Without the generated clock the divider's branch got ten delay buffers, and its registers sat at
  393 ps.
- Put back on the nearest leaf net, four macro clock pins shared one leaf
  (``clkbuf_leaf_30_clk_sequencer``: 123 fF, 147 ps of slew, macro clock at 481 ps). Hence the copy of
  the leaf buffer for each macro pin.
- Setup repair began at -1,051 ps with 14,295 failing endpoints, every one through ``scan_en``.
  Placement had buffered its 12,562 SE pins as a chain of 30 BUFx16f (1.5 ns), and the flow's SDC
  leaves ``scan_en`` free so that shift paths get hold repair. Both sign-off modes hold it constant, so
  the flow now leaves its setup out (``set_false_path -setup``). A multicycle of 9 was tried first, but
  it moved the hold edge of ``clk_csr``'s registers by 8 ns, since ``-hold`` counts the launch clock's
  cycles.
- Setup repair from -117 ps with 3,452 failing endpoints ran at about a second an iteration. The worst
  tenth took 18 minutes to reach -28 ps and the last pass another 17 minutes to reach -15 ps, so this
  pass repairs the worst tenth (``TNS_END_PERCENT = 10``) without the last pass (``SKIP_LAST_GASP``).

.. list-table:: Tree at SS before repair, placement parasitics, RTL of commit 7b6fcde
   :header-rows: 1

   * - build
     - ``clk_csr`` registers (ps)
     - other sinks (ps)
     - insertion (ps)
     - skew (ps)
   * - stock balancing, macros on shared leaves
     - 660
     - 360 to 474
     - 660
     - 301
   * - generated clock off, a buffer for each macro pin
     - 393
     - 360 to 427
     - 427
     - 67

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

A trial of the global router alone on the placed database, with the platform's adjustment of 0.25
on M2 to M7, had no overflow either, so the stock adjustment stays.

.. list-table::
   :header-rows: 1

   * - layer
     - placed design, trial (%)
     - after the tree (%)
   * - M2
     - 38.2
     - 40.5
   * - M3
     - 36.9
     - 39.1
   * - M4
     - 22.7
     - 24.9
   * - M5
     - 10.7
     - 12.0
   * - M6
     - 13.9
     - 14.6
   * - M7
     - 0.6
     - 0.9

Timed on the global routes with both corners loaded, the database that went to detailed routing had
a setup WNS of -60.0 ps and a TNS of -6.07 ns at SS, worst at ``u_walk_sequencer.read_stage_page``,
and a hold WNS of -4.4 ps. One path shows the cost of the phantom: the hold buffers on
``u_csr_slave.write_address_held/SI`` add about 1.5 ns, and that scan path now misses setup on
``clk_csr`` by 5.6 ps.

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

Counting the M5 straps alone, across each macro's pin column, separates the macros better. The grid
lays them 1.08 um apart from 0.3 um past each macro's west edge, so on the mirrored 16.72 um macros a
strap pair covers the pins, while on the unmirrored ones the pins keep 0.23 um.

.. list-table::
   :header-rows: 1

   * - macros
     - orientation
     - nearest M5 strap to the pin column (um)
     - pins named by DRT-0255
   * - stage-1 and stage-2 ways 2 and 3, predictors 1 and 3
     - MY
     - 0.000
     - 22
   * - register files
     - R0, MY
     - 0.228, 0.236
     - 8
   * - line-buffer tags
     - R0
     - 0.228
     - 4
   * - ways 0 and 1, predictors 0 and 2
     - R0
     - 0.228
     - none
   * - line-buffer data
     - MY
     - 0.280
     - none

No single strap offset clears every macro in both orientations, so the macro grid needs one grid for
each cell and orientation, or a cut of the straps near each pin column.

Not checked here
----------------

No routed database, so no DRC count, antenna, extracted timing, IR drop, power, LVS or equivalence of
the final netlist.
