Fourth pass, the RTL of the change window, to global route
==========================================================

The fourth pass builds the RTL frozen again at 6ff726a (duplicate-walk fix, kept copies, gate-enable
reset registers, context-table fill, leaf registers) with the flow of 7ea8cc1: the scan order by clock
gate and the divider at the root (``runs/hold_classes.rst``), and the floorplan's utilization band
checked by ``scripts/check_util.tcl``. ``make route`` at eight threads, work folder ``build/ptw``
(fourth pass). Its detailed route was running when these figures were taken.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis (9 min 44 s)
     - 86,974 cells, 20,313.1 um2 with the macros
   * - floorplan
     - frozen core, 50.96% starting utilization
   * - placement (global placement 10 min 17 s)
     - 581,869 um of HPWL after legalisation
   * - tree and repair (14 min 7 s, two corners in one session)
     - 2,863 endpoints with hold misses before repair; 8,664 hold buffers; setup +0.4 ps and hold
       +10.0 ps after repair in the flow's view
   * - clock tree on placement parasitics (``scripts/clock_tree.tcl``, each corner alone)
     - SS: insertion 374.9 ps from the clock pin (412.4 with the SDC's driving cell), skew 67.1 ps;
       FF: 243.2 ps (259.6), skew 57.9 ps; both pass
   * - global route (13 min 2 s)
     - no overflow, 904 mm of wire, 25.1% of the resources used
   * - timing at global route (``func``, global-route parasitics)
     - setup -95.7 ps at SS, TNS -23.1 ns; hold +2.2 ps at FF
   * - standard-cell area at global route
     - 13,400 um2, without taps and fill

.. list-table:: Cells at global route
   :header-rows: 1

   * - kind
     - count
   * - logic
     - 60,184
   * - flip-flops
     - 13,563
   * - hold buffers
     - 8,664
   * - other buffers
     - 6,887
   * - inverters
     - 5,961
   * - clock tree (buffers, delay buffers, dummy loads)
     - 1,696
   * - clock gates
     - 13
   * - tie cells
     - 207
   * - taps
     - 5,500
   * - macros
     - 18

Worst path
----------

The worst setup paths, as on the third pass, run from the TLBI key copy in the invalidation port
through the compare against the pending stage-1 walk-cache fill into the fill's registers. The launch
register is clocked 84 ps after the capture register, and two nets of the compare have slews of 189
and 201 ps, which the global route stage does not repair (``SKIP_INCREMENTAL_REPAIR``)::

    Startpoint: u_inval_port.copy_vmid[41]$_DFFE_PP_
    Endpoint: u_walk_sequencer.s1_fill_tag[19]$_DFFE_PP_
                          428.6  428.6   clock network delay (propagated)
       8   14.8  189.3  141.8  570.4 ^ u_inval_port.copy_vmid[41]$_DFFE_PP_/QN
       2   18.0  201.2   90.0  833.8 ^ _087913_/Y (AO21x1_ASAP7_75t_SL)
                          344.9 1455.9   clock network delay (propagated)
                               -95.7   slack (VIOLATED)

The compare runs through 20 cells in one cycle. Registering it, or the fill's drop, in the RTL is the
fix at its cause; the ECO round can only resize along it.

Pictures: ``runs/grt_fourth_density.png`` and ``runs/grt_fourth_rudy.png``.

Not run yet: the detailed route, the ECO round, the final report, IR drop on the routed denser grid,
the clock-tree check on extracted parasitics and sign-off.
