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

Standard-cell area at global route: 13,392 um2, without taps and fill (13,305 on the fifth pass).

Detailed route
--------------

``make route``: 2 h 12 min 48 s at eight threads, 36.0 GB peak. The violations fell from 32,035 after
the first pass to 4,234, 2,679, 61, 13, 13 and none after the seventh; no antenna violation. The route
stage now strips the port budgets' reference pins from ``5_route.sdc``, so that the base variant's own
final report (``make base-final``) runs: with them, a session that sources the project's SDC over
the written one crashed in the arrival search (a probe on the fifth pass's tree database).

Final report of the base variant (``flow/final_report.tcl``, extracted, both corners in one
session): setup -4.43 ps at SS (``u_walk_table.host_valid[15]``), hold +22.8 ps at SS and -2.11 ps at
FF (``u_predictor1.u_history`` SRAM ``addr_in[1]``), and -2.15 ps at FF on ``u_csr_slave.csr_rdata[1]``
in ``clk_csr``, which sign-off, one corner at a time, does not report.

Sign-off of the routed base variant (A11)
-----------------------------------------

``signoff run signoff/ptw.toml -D variant=base -j 13 --record --out ...`` on 12b2160, from 01:35.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, placement, size, structure, grid, equiv, parasitics, corners, crossings
     - pass
   * - electrical
     - pass, 13 of 13 items: no pin over the SDC's slew limit at any corner, every port buffered
   * - slack
     - 33 of 36 items: setup -4.43 ps at SS in ``func`` (5 of 28,716 endpoints, 10.2 ps in all),
       ``u_walk_sequencer.completing_set_entry[1]`` to ``u_walk_table.host_valid[15]`` through eleven
       RVT gates; hold -2.11 ps at FF in ``func`` and ``shift`` (3 endpoints),
       ``u_core_port1.train_pc_hash[1]`` to ``u_predictor1.u_history`` SRAM ``addr_in[1]``, the SRAM's
       clock on its own buffer 2.6 ps after the register's at FF
   * - lvs
     - pass, 7 of 7 items
   * - bench, coverage, gatesim
     - pass: 15 of 15, 3 of 3 (lines 99.88%, branches 99.71%), 24 of 24 (both netlists)
   * - routing, drc
     - every rule passes; each fails only on its pending row of the fifth pass, under which nothing
       fails now (the rows are removed)
   * - macros
     - pass, 23 of 23 items

ECO round by threshold-voltage swaps
------------------------------------

The kit's LVT, RVT and SLVT variants of a cell share one LEF but for the implant layer of their
obstructions (``OR3x1``: ``LVTN``/``LVTP`` against ``RVTN``/``RVTP``, nothing else), so a swap in
place leaves every wire valid. ``flow/eco_vt.tcl`` extracts the routed base variant in a session of
its own, swaps with the repair's VT-swap move for setup and with slower variants along each failing
hold path, and stops if anything but a variant changed. Its trials on the base variant (a scratch
flow variant, four runs while the script was fixed):

- a swap made the global router's callback crash (``GlobalRouter::addDirtyNet``) with no incremental
  global route open; the round now opens one around its swaps, as the ECO round does;
- the hold step read a path's slack in the wrong unit and, on the database's names, missed the
  launching register ``u_core_port1.train_pc_hash[1]``, whose name carries brackets; both fixed;
- the fourth trial: setup -4.43 to +8.35 ps after one swap to SLVT; hold -2.15 to +3.26 ps after seven
  swaps (five ``BUFx2`` and two registers from LVT to RVT, one of them, ``train_pc_hash[1]``, raising the SRAM
  address pin's hold from -2.11 to +9.48 ps); eight instances changed, nothing else.

That trial closed the incremental global route at its end. ``make eco`` and ``make final`` on 21cde82
then gave a final database whose report read hold -23.80 ps at FF on the same SRAM pin: the swapped
register's output net had 2.54 fF of pins and no wire, against 10.25 fF routed. Closing the
incremental route had routed the swapped cells' nets globally again and taken their wires away. The
round now compares every signal net's wire (its number of records) before and after and stops on any
difference. Seen to fail on two trials: with the incremental route closed, 23 nets had lost their
wires; with it left open, still four. So the round now detaches every signal wire from its net for
the swaps and attaches it again after them.

ECO variant: revision A's final database
----------------------------------------

``make final`` on 3b225e4: the round (``5_4_eco_vt.log``) read the routed base variant at -4.43 ps
setup and -2.15 ps hold in its view (both corners in one session), made one setup swap (an RVT gate
to SLVT, +8.35 ps) and seven hold swaps (five ``BUFx2`` on ``u_predictor1``'s SRAM address pins and
two registers, ``u_core_port1.train_pc_hash[1]`` and ``idle``, from LVT to RVT), detached and
attached again 98,744 wires, and found all 98,912 signal nets' wires as before. Its final report
(extracted, both corners in one session): setup +8.35 ps at SS, hold +3.26 ps at FF.

.. list-table:: Sign-off of the ECO variant's layout (run A12: ``signoff run signoff/ptw.toml --only
   lock,design,placement,size,structure,grid,equiv,parasitics,electrical,slack,corners,lvs,drc,routing,macros,power,ir,gatesim
   -j 12`` on c8a459f)
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, 36 of 36 items: worst ``clk_core`` setup +8.3 ps at SS in ``func``; worst hold +3.3 ps at
       FF in both modes (``u_predictor1``'s SRAM address pins), +13.1 ps at TT, +22.1 ps at SS
   * - electrical, lvs, drc, routing, macros, power, ir, gatesim, equiv, parasitics, corners
     - pass (DRC 3 of 3 items, routing 6 of 6, gatesim 24 of 24 on both netlists)
   * - lock, design, placement, size, structure, grid
     - pass
   * - verdict
     - SIGNOFF PARTIAL: 18 passed; not run in A12: bench, coverage, mutants, rtl, crossings and the
       timing audits (bench, coverage, mutants and crossings passed in A11 on the same RTL; rtl is
       open there)

.. list-table:: The project's own checks on the ECO variant (``make checks``, two threads)
   :header-rows: 1

   * - check
     - result
   * - scan shift, outputs after reset
     - pass: eight chains (seven of 1,917 to 1,923 flops, one of 104 on ``clk_csr``); every control
       output known in all 1,232 cycles
   * - SLVT share, utilization
     - pass: 7.06% of 97,082 standard cells; 1.599:1, 50.95%
   * - idle power
     - pass: 13.5% of full load at SS (3.846 of 28.591 mW)
   * - clock tree
     - SS insertion 377.3 ps (pass), skew 86.4 ps (fail); FF 240.3 ps, 66.3 ps (pass)
   * - clock wires against the routed base variant
     - pass: 975 clock nets compared, none differs

Picture of the ECO variant's final database: ``route_sixth_eco_final.png`` (every routing layer).

The round's instance check was seen to fail on a scratch trial that, after the swaps, resized one
buffer (``place16072``) to ``BUFx4_ASAP7_75t_R``, another footprint: "FAIL place16072 changed from
BUFx2_ASAP7_75t_L ... to BUFx4_ASAP7_75t_R ...", and the round stopped.

Verdict of the base variant's full run (A11): SIGNOFF FAIL, 24 passed; failed: slack (the misses
above), routing and DRC (each only on the fifth pass's pending row, under which nothing failed); open:
``rtl``. Its timing audits pass: exceptions 3 of 3, constrained 19 of 19, clocks 13 of 13, SDC 20 of
20, goals 3 of 3; levels and faults not applicable. It wrote its figures to ``runs/signoff.csv``.

Clock skew by threshold-voltage swaps (b552965)
-----------------------------------------------

``make check-clock`` on the ECO variant above read a spread of 86.4 ps at SS (limit 80 ps). The
arrivals at every sink (``scripts/compare_revb.tcl``, ``STEP=arrivals``, extracted, one corner a
session) put the line buffer's leaf registers and its ``u_tag_hi`` SRAM earliest (290.9 to 297 ps from
the clock pin, four leaf buffers below 294.5 ps), ``u_predictor1``'s history SRAM latest on a leaf
buffer of its own (377.3 ps), and the sequencer's ``r_descriptor`` and core port 0's leaves next
(368 to 371.7 ps); every clock buffer of the tree is a ``BUFx12f`` in LVT. The spread without the SRAM
was still 80.8 ps, so both ends had to move.

The ECO round (``flow/eco_vt.tcl``, CLOCK SKEW) now swaps clock buffers in place after its setup
swaps: in turn, the buffer nearest to the earliest sink that still has a slower variant, or to the
latest that still has a faster one, kept only if the spread falls and neither worst slack falls below
the lower of its value before and its margin. It reads the spread with the SDC's 5% late derate in
place, against ``ECO_VT_SKEW_TARGET`` = 80 ps there (76.2 ps nominal). The first try, with the clock
swaps ahead of the setup repair, stopped in the repair with EST-0104 (inconsistent parasitics state)
after the database's own swaps; the repair now runs first.

``make final`` on b552965 (``5_4_eco_vt.log``): one setup swap (worst setup -4.43 to +8.35 ps), then
seven clock swaps, each a line-buffer leaf buffer or the ``u_tag_hi`` SRAM's buffer from LVT to RVT
(``clkbuf_leaf_8``, ``_15``, ``_16``, ``_23``, ``_17``, ``_6`` of ``clk_line_buffer`` and
``clkbuf_macro_2``), spread 90.71 to 79.63 ps with derates, both worst slacks unchanged; then the same
seven hold swaps as before (hold -2.15 to +3.26 ps). Fifteen instances changed variant; all 98,912
signal nets' wires as before.

.. list-table:: ``make checks`` on the ECO variant of b552965 (two threads)
   :header-rows: 1

   * - check
     - result
   * - clock tree at SS
     - insertion 377.3 ps (pass), skew 75.8 ps (pass): earliest ``u_line_buffer.u_leaf_registers.key[0][7]``
       at 331.8 ps, latest ``u_predictor1``'s SRAM at 407.6 ps, both with the driving cell
   * - clock tree at FF
     - insertion 240.3 ps, skew 61.5 ps (pass): earliest the ``u_tag_hi`` SRAM at 191.4 ps, latest
       ``u_walk_sequencer.r_descriptor[19]`` at 252.8 ps
   * - clock wires against the routed base variant
     - pass: 975 clock nets, none differs
   * - scan shift, outputs after reset, SLVT, utilization
     - pass: eight chains; every control output known in all 1,232 cycles; 7.06% of 97,082; 1.599:1 at
       50.95%
   * - idle power
     - pass: 13.5% of full load at SS (3.8455 of 28.5885 mW)
