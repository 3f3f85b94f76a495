Revision B on the seventh pass
==============================

Revision B is ``flow/revb_eco.tcl`` on revision A's final database of the seventh pass (the flow of
20f432f, signed off by run A15, ``runs/route_seventh.rst``), run by ``make revb-final THREADS=8`` from
02:14, with the machine to itself apart from a bench sign-off run at three jobs. This file records
the round as far as it ran in this build. Revision B's final database, its checks against revision A,
its views and its sign-off run do not exist yet.

Round
-----

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - frozen tree
     - 990 clock nets and 1,687 clock cells held; none changed
   * - pin move
     - 575 L2 pins to the north edge, x = 155.830 to 254.392 um, on M3, M5 and M7 in turn; 140 track
       steps to clear supply straps. The pins keep revision A's east-edge order, which the seventh
       pass's placement changed (``doc/integration.rst``), so revision B's order changes with it
   * - port slack at SS, revision B's budgets, placement estimates (ps)
     - L2 setup in -63.6 with revision A's pins, -70.2 with the pins moved, +0.3 after the repair; L2
       setup out 250.6, 157.3, 157.3; hold in -13.0, +18.3, +18.3. Core response setup in -57.6 before
       and +1.8 after the repair, hold in +19.8
   * - repair scope
     - 6,326 nets open to the repair, 92,026 held dont_touch, 15,266 clock cells and sinks held; 1,008
       register inputs behind the ports, 43,221 other endpoints false for the repair only
   * - repair
     - 132 cells resized (93 of them to another threshold voltage), pins swapped on 2 instances
   * - changes
     - 115 instances new, resized or moved, 1 more net with other pins; 794 changed nets, 779 of
       which lost their wires; 286 more signal nets unwired over the changed cells, 15 clock nets
       there kept their wires
   * - held route
     - 97,119 nets held with 2,071,916 special-wire shapes; 1,080 nets routed; violations 2,059 after
       the first pass, then 317, 153, 19, 4, and 1 at the end; 19 min 3 s, 29.4 GB peak
   * - the router's check
     - 1,318 markers on revision A's final database (which sign-off's ``routing`` and ``drc`` pass),
       and 264 markers on the first route that revision A did not have, 234 of them corner spacing

Routes of the markers
---------------------

The loop (``scripts/revb_route_loop.sh``) routed the markers' nets again three times, with the held
shapes near the markers given to the router as obstructions (``flow/revb_step.tcl``). Each route
ended with no violation that the router itself sees, and each check after it still found markers
that revision A did not have:

.. list-table::
   :header-rows: 1

   * - route
     - nets routed
     - obstructions
     - router's violations at the end, time, peak
     - the router's check after it: new markers (corner spacing)
   * - held route
     - 1,080
     - none
     - 1, 19 min 3 s, 29.4 GB
     - 264 (234)
   * - 1
     - 393
     - 97,741 in 2,040 layer cells
     - 11, 23 min 14 s, 24.0 GB
     - 198 (166)
   * - 2
     - 259
     - 75,200 in 1,513 layer cells
     - 0, 14 min 22 s, 23.9 GB
     - 168 (140)
   * - 3
     - 221
     - 61,985 in 1,251 layer cells
     - 0, 16 min 18 s, 23.3 GB
     - 181 (144)

The count rose after the third route, so the run was stopped at 04:37, during the fourth route, and
revision B has no final database in this build. The markers do not stay where they were: of the 198
after the first route, only 20 lie within 1 um of one of the 264 before it. Of the markers after the
first and second routes, 132 of 168 and 133 of 141 (those that name two nets) involve a net that the
route before had just routed. Each route therefore clears the markers that it was given, because it
sees the obstructions around them, and makes new corner-spacing faults further along the same nets,
against held shapes that it sees only as special wires. Obstructions around the markers alone do not
converge.

Trial: obstructions along the guides
------------------------------------

From the third route's database and the 181 markers after it, the 230 markers' nets were routed once
more by hand, outside the Makefile, with the held shapes in every global-route cell of those nets'
guides as obstructions (1,258,219 obstructions in 76,935 layer cells, 1,479,655 shapes still special
wires). The router now saw the faults: 3,951 violations after the first pass, then 328, 163, 35 and 33.
In the sixth pass over them it reached 41.4 GB and the kernel stopped it, with a sign-off bench run
beside it. So the router sees the corner spacing with these obstructions, but this route does not fit
the machine with anything beside it, and it had not reached zero violations when it stopped.

Open
----

- A route of the markers' nets that sees the held shapes along their guides and fits the machine,
  for example with obstructions only on the layers of the markers (M2 and M3 hold 163 of the 168
  markers after the second route), or with fewer nets a route.
- Then fill, the final report and the GDS (``make revb-final``), ``make check-revb``,
  ``make check-touched``, ``make views-revb`` and ``signoff run signoff/ptw_revb.toml``.
