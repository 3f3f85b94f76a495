Third pass, to global route (flow of cd9968e)
=============================================

This pass took the head's flow through the tree and global route before the last RTL changes, to see
what the fixes made since the second pass give: register names kept through synthesis, the frozen
outline, the one-pitch gap between stacked macros, the denser power grid, every SRAM clocked from a
leaf, the ``scan_out`` port buffers and the shift-mode hold constraint of the CSR inputs. It was
stopped when detailed routing began, so that the machine's memory went to the trial of the
incremental ECO stage (``runs/eco_incremental_trial.rst``). ``make route`` at eight threads, work folder
``build/ptw`` (third pass), commit cd9968e.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 83,775 cells, 19,921.8 um2 with the macros
   * - floorplan
     - frozen core 254.232 x 159.030 um, 50.00% starting utilization
   * - tree and repair (two corners in one session)
     - setup +4.6 ps, hold -38.0 ps after repair; 10,116 hold buffers (9,749 on the second pass)
   * - global route
     - no overflow; 855 mm of wire; M2 40.9%, M3 39.4%, M4 25.8% used
   * - timing at global route (``func``, global-route parasitics, one session with both corners)
     - setup -31.4 ps at SS, TNS -2.78 ns; hold -27.5 ps at FF
   * - standard-cell area at global route
     - 13,031 um2, without taps and fill

.. list-table:: Cells at global route
   :header-rows: 1

   * - kind
     - count
   * - logic
     - 58,279
   * - flip-flops
     - 12,990
   * - hold buffers
     - 10,116
   * - other buffers
     - 6,532
   * - inverters
     - 5,411
   * - clock tree (buffers, delay buffers, dummy loads)
     - 1,613
   * - clock gates
     - 13
   * - tie cells
     - 208
   * - taps
     - 5,500
   * - macros
     - 18

Worst paths
-----------

The worst setup path runs from the TLBI key copy in the invalidation port to the stage-1 fill's table
register in the sequencer. Its launch clock arrives at 440.9 ps and its capture clock at 342.1 ps, so
99 ps of the tree's spread at SS stands against it::

    Startpoint: u_inval_port.copy_vmid[34]$_DFFE_PP_
    Endpoint: u_walk_sequencer.s1_fill_table[0]$_DFFE_PP_
                          440.9  440.9   clock network delay (propagated)
       8   12.9  129.0  122.3  563.2 v u_inval_port.copy_vmid[34]$_DFFE_PP_/QN
                          342.1 1453.1   clock network delay (propagated)
                               -31.4   slack (VIOLATED)

The worst hold path in the flow's own view is a scan path into the CSR chain, where the repair had
strung 14 hold buffers (410 ps at SS) onto ``scan_in[7]``. That is the divided clock's latency taken from
the slow corner at the fast one, which ``runs/hold_classes.rst`` describes; the two fixes there
(the divider at the root and the scan order by clock gate) are not in this pass.

Pictures: ``runs/grt_third_density.png`` (cell density) and ``runs/grt_third_rudy.png`` (RUDY
congestion estimate).

Not run
-------

Detailed routing, the ECO round, the final report, IR drop on the routed grid and sign-off. The
bump points for the denser grid were not regenerated.
