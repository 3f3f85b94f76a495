Stromboli-PTW integration notes (draft)
=======================================

``ptw`` is one hard block, placed 24 times on the chip, with the same RTL and function in both of its
revisions. Revision A is the layout that the flow builds. Revision B is an ECO on revision A's routed
database that moves the L2 port from the east edge to the east half of the north edge and meets
tighter port budgets. Its clock tree is revision A's, cell for cell, so that the cluster clock that
the top level has balanced to revision A also serves revision B.

The top level has not yet accepted revision B's pins. Until it has, revision B's pin order below is
an offer.

.. note::

   Revision A's figures here come from the eighth pass (``runs/route_eighth.rst``, RTL 23a3ee8): its
   ECO variant's final database, built by ``make final`` with the flow of c35913e, with the views
   written by ``make views-reva``. Revision B's figures still come from the sixth pass (``runs/revb_sixth.rst``, RTL 0ff3930).
   Neither its round there nor the one on the seventh pass (``runs/revb_seventh.rst``) reached a final
   database. ``README.md`` says which of them is signed off.

Hand-off views
--------------

``make views`` writes one set for each revision, in ``build/views/reva`` and ``build/views/revb``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written from
   * - layout
     - ``ptw.gds``
     - the revision's final GDS
   * - abstract
     - ``ptw.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing models
     - ``ptw_slow.lib``, ``ptw_typical.lib``, ``ptw_fast.lib``
     - ``write_timing_model`` with one corner loaded per session and clocks propagated, so the
       clock arcs carry the measured insertion
   * - netlist
     - ``ptw.v``
     - the final netlist
   * - parasitics
     - ``ptw.spef``
     - the final extraction
   * - constraints
     - ``ptw.sdc``
     - the revision's functional SDC as the layout reads it, without ``set_driving_cell``
   * - pin order
     - ``ptw_pins.csv``
     - ``scripts/pin_order.tcl``, also committed as ``doc/pins_reva.csv`` and ``doc/pins_revb.csv``

The Liberty models are written from an SDC without ``set_driving_cell``, because a driving cell on
``clk`` would add its own delay (about 25 ps) to every arc. The top level's own clock buffer must be
timed at the top.

Pins
----

Every signal pin sits on the die edge on its layer's routing track. West and east pins use M2, M4 and
M6, south and north pins M3, M5 and M7. The supply pins are the M9 straps over the whole block.

Revision A
~~~~~~~~~~

.. list-table:: Revision A pins by edge (eighth pass, ``doc/pins_reva.csv``)
   :header-rows: 1

   * - edge
     - interface
     - pins
     - layers
     - span (um along the edge)
   * - west
     - core ports 0 to 3, core 0 at the north end, each request above its response
     - 676
     - M2, M4, M6
     - y = 5.0 to 156.2
   * - east
     - L2 request
     - 54
     - M4
     - y = 143.9 to 149.0
   * - east
     - L2 response
     - 521
     - M2, M4, M6
     - y = 55.4 to 112.9
   * - south
     - invalidation
     - 73
     - M3, M7
     - x = 65.2 to 95.9
   * - south
     - ``clk``, resets, ``test_mode``, scan
     - 21
     - M3, M5
     - x = 152.7 to 164.6
   * - south
     - AXI4-Lite and ``csr_phase``
     - 107
     - M3
     - x = 166.7 to 174.3

The flow places the pins along their edges from the cells that they drive or load, so their positions
follow the RTL and placement of each pass. From the seventh pass to the eighth, 1,090 of the 1,452 pins
moved along their edges, by up to 27.7 um, and 323 changed layer. The edges, the order of the four core
ports and ``clk``'s position (M3, x = 152.72 um) did not change. The top level must take the pin
positions of the pass that it integrates.

Revision B
~~~~~~~~~~

Every ``l2_req_*`` and ``l2_rsp_*`` pin moves to the north edge. The pins keep the order that they had
on the east edge: walking the north edge from the east corner westwards meets them in the order in
which the east edge is walked from north to south, so the L2 request lies at the east end. They take
M3, M5 and M7 in turn, each on its own layer's track, evenly over the span from the west end of the
row band that the floorplan keeps free along the north edge (x = 155.830 um) to 2 um short of the east
corner (x = 254.392 um). A pin that would touch a supply strap of its layer moves west by whole
tracks: 140 such steps on the fifth and the sixth pass (106 on the stand-in trial, where they put 9 pins out of
order with a neighbour on another layer; the order on the fifth pass is not counted). Every other pin
stays where revision A has it.

.. list-table:: Revision B pins that move (sixth pass's pin move, ``doc/pins_revb.csv``)
   :header-rows: 1

   * - edge
     - interface
     - pins
     - layers
     - span (um along the edge)
   * - north
     - L2 request
     - 54
     - M3, M5, M7
     - x = 245.3 to 254.4
   * - north
     - L2 response
     - 521
     - M3, M5, M7
     - x = 156.0 to 245.1

``doc/pins_reva.csv`` and ``doc/pins_revb.csv`` give each pin's name, direction, edge, layer and
position. Both are generated files, written with ``scripts/pin_order.tcl``, their generator:
``doc/pins_reva.csv`` by ``make views-reva`` from revision A's final database, and
``doc/pins_revb.csv`` from revision B's first routed database on the sixth pass
(``5_3_revb_route_0.odb``), since its round has not yet reached a final database
(``runs/revb_sixth.rst``); ``make views-revb`` writes it again from the final one.

Clock
-----

``clk`` is the only clock pin, on the south edge (M3, x = 152.72 um in revision A, unchanged in
revision B). It carries ``clk_core`` at 1.111 ns. ``clk_csr``, the AXI4-Lite clock at 2.222 ns, is made
inside the block by a clock gate at the clock root that passes every second rising edge of ``clk``.
Every AXI4-Lite port is timed against ``clk_csr``. The top level's AXI4-Lite master must therefore run
on ``clk`` divided by two, in phase with the block. ``csr_phase`` gives that phase: it is a register on
``clk`` that is high in the core cycle that ends with a ``clk_csr`` rising edge. Both clocks come from
the same edge of ``clk``, so the crossing between them is synchronous.

Insertion delay counts from the ``clk`` pin to every register and macro clock pin, on extracted
parasitics without OCV derates. The timing models carry it in their arcs.

.. list-table:: Insertion delay and skew, revision A (eighth pass, flow of c35913e; ``make check-clock``, one corner a session)
   :header-rows: 1

   * - corner
     - insertion, latest sink
     - earliest sink
     - skew
   * - SS
     - 376.3 ps (``u_predictor1``'s history SRAM)
     - 302.9 ps (``u_line_buffer.u_leaf_registers.key[1][23]``)
     - 73.4 ps
   * - FF
     - 236.4 ps (``u_predictor1``'s history SRAM)
     - 181.8 ps (``u_line_buffer.u_leaf_registers.key[1][23]``)
     - 54.5 ps

With the SDC's driving cell on ``clk`` counted in, the latest arrivals are 405.8 ps at SS and
248.7 ps at FF. The specification's limits are 420 ps of insertion and 80 ps of skew, met at both
corners. The tree's sinks spread over 86.1 ps at SS with derates before the ECO round made eight of
the line buffer's leaf clock buffers slower (77.1 ps after), and the round's setup repair then made
six of the walk table's clock buffers slower to give their registers' paths more time
(``runs/route_eighth.rst``); those swaps are part of revision A's tree. TT is not measured by
``make check-clock``. The timing views carry the insertion that STA computes with the SDC's derates
and no driving cell, on the rising edge: ``max_clock_tree_path`` 369.6 ps at SS, 283.5 ps at TT and
235.8 ps at FF, ``min_clock_tree_path`` 275.8, 209.2 and 172.0 ps.

Frozen tree
~~~~~~~~~~~

Revision B adds, removes, moves or resizes no clock buffer, clock gate, delay buffer or dummy load,
and changes no clock net's pins. Its ECO holds every clock net and clock cell dont_touch during the
repair and holds every net that it does not change, each clock net among them, as fixed shapes during
its detailed route. ``make check-revb`` compares every clock cell's master, location and orientation,
every clock net's wire geometry, and the insertion at every register and macro clock pin at SS and FF,
each corner in a session of its own; every sink must lie within 5 ps of revision A's. That check
has not run on the sixth pass, whose revision B has no final database yet. On the fifth
pass every clock cell and all 1,007 clock nets' wires match, and the largest change of insertion is
-3.35 ps at SS (``u_context_table.fill_s2_root[11]``) and +2.39 ps at FF (the line buffer's
``u_data_hi`` SRAM), over 13,579 sinks.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters its own two-flop synchroniser on
``clk``, so both assertion and release act on ``clk`` edges inside the block, and ``clk`` must run while a
reset is asserted.

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - clears
   * - ``rst_core_n``
     - 16 ``clk`` cycles
     - every core-domain unit; the CSR values are kept
   * - ``rst_csr_n``
     - 16 ``clk`` cycles
     - every CSR, and any AXI4-Lite transfer in progress
   * - both together
     - 16 ``clk`` cycles
     - all of the above, the L2 read count and the ``clk_csr`` divider

The SDC bounds each reset's path from its pin to its first synchroniser stage to one core cycle,
with no hold check. Behaviour during and after each reset is in the specification's section on
clocks, resets and modes.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS. Its static IR figure assumes the cluster's
bumps on a 50 um pitch over the block, VDD and VSS in a checkerboard, each bump a 16 um pad that feeds
the M9 straps of its own net along the 16 um that it covers. The sign-off configuration
(``signoff/ptw.toml``, ``[power]``) lists those feed points, every 2 um along the straps under each
pad, and both revisions use the same points.

The block's share of the drop is the specification's 3% of the supply per rail, from the bumps to the
cells, with every SRAM at 2 mW while accessed. The drop in the package and in the top level's grid
down to the bumps comes on top and must be budgeted at the top. Revision A's eighth pass reads 2.01% on
VDD (14.1 mV, at the line buffer's ``u_tag_hi`` SRAM) and 1.68% on VSS (11.7 mV), at 216 and 189 feed
points (sign-off run A17); revision B, whose grid is revision A's, was not run through ``ir``.

Timing views
------------

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty
     - use at the top
   * - SS, 0.63 V, 100 C
     - ``ptw_slow.lib``
     - setup, and hold where the top checks it
   * - TT
     - ``ptw_typical.lib``
     - power and typical timing
   * - FF
     - ``ptw_fast.lib``
     - hold

Inside the block, timing uses 5% OCV derates early and late on cells and nets, and 10% on the SRAM
macros, whose Liberty is typical only, so every figure that rests on them is an estimate. The SDC
sets 33 ps of setup and 8 ps of hold uncertainty. Port budgets count from the mean clock arrival at
the block's registers, as a share of the period of the port's clock.

.. list-table:: Port budgets, external delay as a share of the period
   :header-rows: 1

   * - interface
     - revision A in / out
     - revision B in / out
   * - core request
     - 40% / 40%
     - 40% / 40%
   * - core response
     - 40% / 40%
     - 50% / 50%
   * - L2 request
     - 40% / 40%
     - 50% / 50%
   * - L2 response
     - 45% / 45%
     - 55% / 55%
   * - invalidation
     - 45% / 45%
     - 45% / 45%
   * - AXI4-Lite (``clk_csr``)
     - 40% / 40%
     - 40% / 40%

Revision B's functional SDC is ``constraints/ptw_revb_func.sdc``, and its sign-off configuration is
``signoff/ptw_revb.toml``. The shift mode is the same in both revisions.

Open items
----------

- The top level's acceptance of revision B's pins is outstanding.
- Revision B's round on the seventh pass has not reached a final database, and it has not been run on
  the eighth pass, so its views, its clock comparison with revision A and its sign-off run are still
  to come (``runs/revb_seventh.rst``). Its pins keep revision A's east-edge order, which the seventh
  and eighth passes changed, so ``doc/pins_revb.csv`` (the sixth pass's pin move) no longer matches
  what the round places.
- ``README.md`` gives what is signed off. Revision A's eighth pass is (sign-off run A17), with the
  starting utilization listed as a miss; revision B has no sign-off run.
- Revision A's clock-pin figures at TT are not measured by ``make check-clock``.
