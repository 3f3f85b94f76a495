Sixth pass: the restart fix from synthesis to the routed base variant
=====================================================================

This pass builds the RTL of 0ff3930, the fifth pass's RTL (e8c8031) with the restart fix of the
design review's rows RV9 and RV15 (a slow walk may restart while its D-stage step only parks it, and
is not restarted in the R cycle of a stage-2 cache step), with the flow of 2227d42. Against the fifth
pass's flow it changes three things:

- the tree step moves a register clock pin that lies more than 50 um from its leaf buffer to the
  nearest leaf of its branch at the same depth, if that leaf's buffer is at most half as far away
  (``flow/post_cts.tcl``, FAR SINKS MOVED; 31260d3);
- the global route step repairs again on global-route parasitics, with a setup margin of 30 ps and a
  slew margin of 15% that only that step sees (``flow/pre_grt.tcl``; 2227d42);
- the ECO round, not run in this pass yet, repairs to a 60 ps setup margin and routes every signal
  net again with only the clock nets held (``ECO_ROUTE_SIGNALS``, 31260d3).

Every stage ran through the Makefile (``make place``, ``make grt``, ``make route``, eight threads) in
a fresh work folder.

Function on this RTL
--------------------

Sign-off's own checks on 0ff3930's RTL and bench (``signoff run signoff/ptw.toml --only
lock,design,bench`` and ``--only lock,design,coverage,mutants``, four jobs each):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - pass, 15 of 15 items (all 12 runs, ``joins`` with the host-key section among them); 1000
       lookups and 1000 PTE reads per 1000 cycles at seed 1 (1,280 s)
   * - coverage
     - pass: lines 99.884% (1,728 of 1,730), branches 99.705% (675 of 677); not covered
       ``rtl/context_table.sv`` lines 206 and 207 and the ``else`` of ``rtl/walk_sequencer.sv``
       line 706 (1,314 s)
   * - mutants
     - pass: 30 of 30 in the draw over all modules (one more proved equivalent, one set aside), 19 of
       20 in control (one more proved equivalent); the survivor is mutant 93 (allocation or restart
       no longer holds ``context_external``), which ``runs/survivors.rst`` argues equivalent (2,938 s)

Synthesis to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis (8 min 35 s)
     - 20,306.2 um2 with the macros; ``make check-copies``: all 456 register bits of the fan-out
       copies are flip-flops of their own (13,559 flip-flops)
   * - floorplan
     - frozen core, 50.95% starting utilization
   * - placement (global placement 7 min 31 s)
     - 574,775 um of HPWL after legalisation; 87,315 cells, 12,461 um2, SLVT 6.6%
   * - tree and repair (10 min 44 s)
     - five branch buffers split, six register clock pins moved to a nearer leaf (the farthest
       ``u_l2_port.loaded_last`` at 98.4 um, now 15.3 um); ``gate_reset[9]`` stays 65.8 um from its
       leaf, with no leaf of its branch within half that; 7,478 hold buffers (7,057 on the fifth
       pass); setup +0.63 ps and hold +9.81 ps after repair on placement estimates
   * - global route and its repair (54 min 58 s in all; pin access 7 min 29 s, route 46 s)
     - no overflow, 883,350 um of wire, 24.48% of the resources used. On global-route parasitics the
       design read -76.1 ps of setup where placement estimates had read +0.63 ps; slew repair put 23
       buffers on 15 nets; setup repair (43 min 18 s, most of it at about 30 s a move past -12 ps)
       ended at +18.5 ps with 12 endpoints under the 30 ps margin (520 resized cells, 372 buffers,
       one clone, five pin swaps); hold repair then added 209 buffers. The incremental global route
       after it has no overflow

.. list-table:: Cells at global route (``scripts/cell_kinds.tcl``)
   :header-rows: 1

   * - kind
     - sixth pass
     - fifth pass
   * - logic
     - 60,549
     - 60,375
   * - flip-flops
     - 13,559
     - 13,559
   * - hold buffers
     - 7,687
     - 7,057
   * - other buffers
     - 7,593
     - 7,175
   * - inverters
     - 5,830
     - 5,498
   * - clock tree (buffers, delay buffers, dummy loads)
     - 1,644
     - 1,712
   * - clock gates
     - 13
     - 13
   * - tie cells
     - 207
     - 207
   * - taps
     - 5,500
     - 5,500
   * - macros
     - 18
     - 18

Pictures at global route: ``route_sixth_grt_density.png`` and ``route_sixth_grt_rudy.png``.

.. list-table:: Clock tree on the globally routed database, placement parasitics (``make check-clock``
   with ``CLOCK_ODB`` the global route and ``PARASITICS=placement``, each corner in a session)
   :header-rows: 1

   * - corner
     - insertion from the clock pin (ps)
     - skew (ps)
     - earliest and latest sink
   * - SS
     - 385.9 (424.5 with the driving cell; pass)
     - 84.5 (fail; 96.2 on the fifth pass)
     - ``u_l2_port.queue_line[3][45]`` at 340.0 ps, ``u_predictor1.u_history`` SRAM at 424.5 ps
   * - FF
     - 242.7 (259.5; pass)
     - 64.1 (pass)
     - ``u_line_buffer.u_leaf_registers.key[0][23]`` at 195.4 ps, ``u_walk_sequencer.r_descriptor[28]``
       at 259.5 ps

The moved sinks took the fifth pass's outlier away; the latest sink at SS is now an SRAM clock pin on
its own buffer, and the spread of the register leaves themselves sets the skew.
