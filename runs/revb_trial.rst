Revision-B pin move: trial on the placed database
=================================================

The trial moved the 575 L2 pins of the placed database to the north edge, tightened the budgets to
revision B's, repaired only the L2 port's paths and counted the instances that the move added,
resized or moved. The trial is ``scripts/revb_trial.tcl``. It works on a copy in memory and writes
the result to ``build/revb/revb_trial.odb``, so the placed database is left as it was.

The database was the placement of the RTL with 24 walk-table entries (82,205 standard cells and
macros, core 252.5 x 158.0 um), run as::

    ODB=<build>/ptw/results/asap7/ptw/base/3_place.odb OUT=build/revb \
        openroad -no_splash -threads 1 -exit scripts/revb_trial.tcl

Method
------

- Slow corner, ``func`` mode, ideal clocks (the placed database has no tree), parasitics estimated
  from placement.
- ``repair_design`` first runs once on the unmoved database as a control. It changed 2 instances,
  which are then part of the baseline and are not counted.
- The revision-B budgets replace revision A's: core response 50% both ways, L2 request 50%, L2
  response 55%.
- The pins keep the order they had on the east edge, with the north end of that edge at the east
  corner, and are spread evenly over M3, M5 and M7 on each layer's tracks.
- For the repair alone, register-to-register paths and the other ports' paths are false paths,
  because the placed database still misses setup inside the block before the tree is built and
  ``repair_timing`` would rework those too. Then ``repair_design``, ``repair_timing -setup`` and
  ``detailed_placement -incremental`` run.
- Every standard cell and macro is compared by name, master, location and orientation with the
  baseline. Taps are left out of the count and of the total.

Where the span starts
---------------------

The plan puts the revision-B pins from x = 140 um to the east corner on a 230 um core. The outline
has since grown to 252.5 um, and the floorplan scales the free band with it, so the band now starts
at x = 154.78 um. At x = 140 um the span runs over the stage-1 walk-cache macro ``u_way2``, which is
flush with the north edge up to x = 152.7 um. Both ran.

Results
-------

.. list-table:: L2 port slack (ps), worst path into and out of the block
   :header-rows: 1

   * - step
     - setup in
     - setup out
     - hold in
     - hold out
   * - revision A budgets
     - 14.9
     - 261.8
     - 39.1
     - 155.3
   * - revision B budgets, pins on the east edge
     - -96.2
     - 150.7
     - 39.1
     - 155.3
   * - pins moved, from the band (x = 154.78 um)
     - -103.7
     - 24.3
     - 65.1
     - 161.1
   * - after repair, from the band
     - 27.2
     - 24.3
     - 65.1
     - 161.1
   * - pins moved, from x = 140 um
     - -103.1
     - 12.5
     - 65.0
     - 160.2
   * - after repair, from x = 140 um
     - 27.7
     - 12.5
     - 65.0
     - 160.2

.. list-table:: Instances touched, against 3% of 82,205 (2,466)
   :header-rows: 1

   * - span start
     - added
     - resized
     - moved
     - removed
     - total
     - clock cells touched
   * - 154.78 um (the band)
     - 15
     - 68
     - 4
     - 0
     - 87 (0.11%)
     - none
   * - 140 um
     - 66
     - 68
     - 4
     - 0
     - 138 (0.17%)
     - none

Every added cell is a ``BUFx6f_ASAP7_75t_L``. The resized cells repair the L2 input paths, which
already missed by 96 ps at revision B's budgets with the pins still on the east edge; the move itself
cost them 7 ps more. The output paths lost 126 to 138 ps to the longer wires but kept positive slack.

What this does not show
-----------------------

- It is a placement-stage estimate. Revision B's ECO runs on revision A's routed database, where the
  tree is built and the router moves neighbours, so the real count will be higher. The frozen tree
  means no clock cell may change there; here no cell that drives a clock was touched, but only the
  13 clock gates existed to be checked.
- Hold was not repaired, since both hold figures stayed positive.
- Pins from x = 140 um lie over ``u_stage1_cache.u_way2``, whose obstructions would block the M3 pins
  there; the count does not show that cost.

An earlier run of the same script on the 32-entry placement (91,251 instances, band from x = 158.66
um) touched 40 instances (31 added, 8 resized, 1 moved) with 6.1 ps of setup slack left at the L2
inputs.

Trial on the frozen RTL's placement
-----------------------------------

The same script on the placement of the frozen RTL (commit 00824ce, floorplan of commit dc5f902,
``make place`` at eight threads; 83,818 standard cells and macros, core 254.2 x 159.0 um), run as
``make revb-trial THREADS=2``. The band now starts at x = 155.83 um, and no macro lies under it.

.. list-table::
   :header-rows: 1

   * - L2 port slack (ps)
     - setup in
     - setup out
     - hold in
     - hold out
   * - revision A budgets
     - 38.1
     - 313.9
     - 39.1
     - 150.8
   * - revision B budgets
     - -73.0
     - 202.8
     - 39.1
     - 150.8
   * - pins moved
     - -80.9
     - 111.0
     - 71.0
     - 156.5
   * - after repair
     - 3.6
     - 111.0
     - 71.0
     - 156.5

The control ``repair_design`` changed nothing. The move added 19 cells (``BUFx2``, ``BUFx3``,
``BUFx6f`` and one ``OA21x2``) and resized 9, moved none and touched no clock cell: 28 instances,
0.03% of 83,818 against the 3% limit (2,515). The trial is on the placed database with ideal clocks,
so the caveats under "What this does not show" above still hold; the floorplan needs no change
for revision B.
