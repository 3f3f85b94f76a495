Walk-table size against the planned cell count
==============================================

The plan sets ``WALK_ENTRIES`` from the first synthesis count, within 24 to 48, to come nearest the
planned 50,000 cells. Synthesis ran with the flow's synthesis settings at three sizes, passing the size
as ``VERILOG_TOP_PARAMS``. The runs at 24 and 48 entries read the RTL as it stood between commits
2007ce3 and b6a14f3, and the run at 32 entries (the third placement run) an RTL of about half an hour
earlier, so the steps between the rows carry some noise from RTL changes.

.. list-table::
   :header-rows: 1

   * - ``WALK_ENTRIES``
     - cells
     - flip-flops
     - area with macros (um2)
   * - 24
     - 82,656
     - 12,560
     - 19,758
   * - 32
     - 89,249
     - 13,721
     - 20,646
   * - 48
     - 107,293
     - 16,110
     - 22,939

Eight entries cost about 6,600 to 9,000 cells and 1,160 to 1,190 flip-flops.
``WALK_ENTRIES`` is set to 24 (commit 03464d6), where the CI run's synthesis gave 81,350 cells. The design is still about 33,000 cells over the
planned size. Most of the cells are the walk table's three searches, the request slots of the core
ports and the sequencer's pipeline registers. Nothing was removed to reach the size, and nothing was
added. The locked limit plans 100,000 cells, and the size check allows 1.5 times that.
