Revision B on the sixth pass
============================

Revision B is ``flow/revb_eco.tcl`` on revision A's final database (the sixth pass's ECO variant of
b552965, ``runs/route_sixth.rst``), in the flow variant ``revb``, run by ``make revb-final`` at eight
threads (the held route at six). This file records the round as far as it has run; revision B's
final database, its checks against revision A, its views and its sign-off run do not exist yet.

Round
-----

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - frozen tree
     - 975 clock nets and 1,657 clock cells held; no clock cell changed (the script stops if one does)
   * - pin move
     - 575 L2 pins to the north edge, x = 155.830 to 254.392 um, on M3, M5 and M7 in turn; 140 track
       steps to clear supply straps (``doc/pins_revb.csv``, written with ``scripts/pin_order.tcl`` from
       the round's first routed database, ``5_3_revb_route_0.odb``, since no final one exists)
   * - port slack at SS, revision B's budgets, placement estimates (ps)
     - L2 setup in -48.6 with revision A's pins, -56.1 with the pins moved, 0.0 after the repair; L2
       setup out 176.7, 17.4, 17.4; hold in -17.9, +14.7, +14.7. Core response setup in -128.6 before
       and +7.5 after the repair, hold in +11.3 and +9.1
   * - repair scope
     - 5,981 nets open to the repair, 92,931 held dont_touch, 15,234 clock cells and sinks held; 1,008
       register inputs behind the ports, 43,215 other endpoints false for the repair only
   * - repair
     - ``repair_design`` 16 buffers on 16 slew misses; setup repair on 163 endpoints: 8 buffers,
       147 cells resized (96 of them to another threshold voltage), pins swapped on 6; hold repair
       on 11 endpoints, leaving some under its margin (RSZ-0064)
   * - changes
     - 131 instances new, resized or moved, 2 more nets with other pins; 812 changed nets, 783 of
       which lost their wires; 264 more signal nets unwired over the changed cells, 18 clock nets there
       kept their wires
   * - held route
     - 97,697 nets held with 2,067,101 special-wire shapes; 1,076 nets routed; pin access 7 min 48 s,
       violations 2,054 after the first pass, then 233, 135, 35, 21 and 18 to 20 from the sixth pass
       on, 20 at the end; 48 min 12 s, 30.7 GB peak
   * - the router's check
     - 1,197 markers on revision A's final database (which sign-off's routing and DRC pass) and 1,472
       on the first route: 292 markers that revision A did not have, 255 of them corner spacing (which
       the held route cannot see) and 37 others

Faults met on the way
---------------------

- The hold repair stopped with RSZ-3009 (insert_buffer failed, "no loads specified") at a register
  input of the core response: the round held every clock sink dont_touch, and the repair leaves such
  a load out. The round now releases the registers and macros (13,577 sinks) for the hold repair; the
  clock buffers and gates stay held, and the script still stops if any of them changed.
- Two held routes were stopped by the kernel for memory (30.0 and 24.5 GB resident) while sign-off
  runs of revision A (about 10 GB, and compilers of its bench) ran beside them. The held route needs
  the machine to itself.
- The first route of the corner-spacing markers' nets, with the held shapes in every global-route cell
  of those 420 nets' guides as obstructions (1,498,286), grew to 37.6 GB and was stopped by the kernel.
  ``flow/revb_step.tcl`` now puts obstructions only in the cells around each marker (103,307 for the
  same 292 markers, in 2,237 layer cells). Run by hand from the first route's database (as the loop
  would run it), that route reached 90% of its first pass with 1,927 violations at 26.5 GB and was
  stopped by the kernel too, with sign-off run A13 (about 18 GB) beside it.

Open
----

- The route of the markers' nets with obstructions around the markers, the router's check after it,
  and the loop's later steps (``scripts/revb_route_loop.sh``); then fill, the final report and the
  GDS (``make revb-final``).
- ``make check-revb`` (clock cells, clock wires, insertion within 5 ps at SS and FF),
  ``make check-touched`` (against 3% of revision A's instances), ``make views-revb`` and
  ``signoff run signoff/ptw_revb.toml``.
