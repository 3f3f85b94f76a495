Eighth pass: the RTL of 23a3ee8 from synthesis to GDS
=====================================================

The eighth pass builds the RTL of 23a3ee8, in which a stage-2 step that parks on a host key in the
cycle of a TLBI drop is made ready at once (specification, walk merging and invalidation). The flow is
the seventh pass's with one addition to the ECO round (SETUP BY THE CLOCK in ``flow/eco_vt.tcl``,
c35913e). It ran as ``make final THREADS=12`` from an empty build folder, from 06:47 to 09:13, and the
ECO round and the final stages again from 09:18 to 10:04 with that addition.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis (4 min 33 s)
     - 87,207 cells, 20,330.8 um2 (seventh pass 86,727 and 20,281.6); every one of the 456
       register-copy bits a flip-flop of its own (``make check-copies``)
   * - floorplan and placement (global placement 5 min 31 s)
     - starting utilization 51.01% of the frozen core; eight chains of 1,923 x 6, 1,918 and 105 flops;
       every flow check passes (``make check-floorplan``, ``check-place``)
   * - tree and repair (6 min 20 s)
     - 8,290 hold buffers (7,566), 169 cells resized (166 to another threshold voltage); setup
       +4.67 ps, hold +9.69 ps on placement estimates
   * - global route and its repair (38 min; setup and hold repair 32 min)
     - no overflow, 901,567 um of wire; setup repair from -62.9 ps to +26.6 ps with 392 buffers and 741
       cells resized (709 to another threshold voltage), hold from -32.9 ps to +10.0 ps with 311
       buffers, all on global-route parasitics
   * - detailed route (51 min 47 s, 37.1 GB peak, twelve threads)
     - 33,463 violations after the first pass, 0 after the fifth
   * - ECO round (``flow/eco_vt.tcl``)
     - see below

The global route's density is in ``route_eighth_grt_density.png`` and its congestion estimate in
``route_eighth_grt_rudy.png``; the final database is in ``route_eighth_eco_final.png``.

Setup by the clock
------------------

The round's first run on this pass, with the seventh pass's round, read -12.84 ps of setup at
SS on the extraction before its repair and -4.47 ps after three rounds of threshold-voltage swaps, on
five endpoints, and the final database of that run was set aside. The worst path runs from ``u_walk_sequencer.d_descriptor[49]`` through the completion
logic to ``u_walk_table.waiter_valid[5][0]``, every cell on it SLVT already. The launch clock arrives
at 389.5 ps and the capture clock at 322.2 ps, so the tree takes 67 ps from the path (the walk table is
clocked ahead of the sequencer, as on earlier passes).

.. code-block:: text

   clock network delay (propagated)   389.48  launch  u_walk_sequencer.d_descriptor[49]
   clock network delay (propagated)   322.19  capture u_walk_table.waiter_valid[5][0]
   slack (VIOLATED)                    -4.47

The round now gives such endpoints useful skew by the clock buffers' threshold voltage. For each
endpoint under the setup margin, worst first, the capture register's leaf buffer and the one above it
are made slower in turn, then the launch register's faster, and each swap stays only if the endpoint
gains while the worst setup and hold slack and the sinks' spread keep to the round's rules. On this
pass six walk-table buffers went from LVT to RVT:

.. code-block:: text

   clkbuf_leaf_66_clk_walk_table  L -> R  waiter_valid[5][0]  -4.47 ->  3.22 ps, worst setup -4.47 -> 1.82 ps
   clkbuf_5_11__f_clk_walk_table  L -> R  waiter_valid[5][0]   3.22 -> 11.34 ps, worst setup  1.82 -> 1.82 ps
   clkbuf_leaf_13_clk_walk_table  L -> R  key_asid[22][10]     1.82 ->  9.59 ps, worst setup  1.82 -> 1.91 ps
   clkbuf_leaf_15_clk_walk_table  L -> R  key_asid[22][15]     1.91 -> 10.08 ps, worst setup  1.91 -> 2.59 ps
   clkbuf_leaf_19_clk_walk_table  L -> R  key_asid[22][12]     2.59 -> 10.41 ps, worst setup  2.59 -> 3.23 ps
   clkbuf_leaf_55_clk_walk_table  L -> R  waiter_valid[5][3]   3.23 -> 11.94 ps, worst setup  3.23 -> 5.42 ps

The spread of the sinks stayed at 77.10 ps with derates after the round's eight skew swaps on the line
buffer's leaves, since no swapped buffer drives the earliest or the latest sink. One hold swap followed
(``u_core_port1.train_pc_hash[7]`` to RVT, hold at ``u_predictor1``'s history SRAM address -1.18 to
+10.35 ps). The round ended at setup +5.42 ps and hold +5.08 ps in its own view, with 29 instances
changed to another threshold voltage and every one of 99,411 signal wires unchanged.

Sign-off
--------

Sign-off run A16 (``signoff run signoff/ptw.toml -j 12 --record``) ran on this database at e3cb3e9
from 10:11 to 12:54 (2 h 43 min), beside the project's own checks, and ended in ``SIGNOFF PASS ptw:
28 passed``: setup +5.42 ps at SS in ``func``, hold +5.08 ps at FF. Its bench did not yet hold the
test of the parked waiters, so sign-off run A17 ran again on b4a32ea, whose bench holds it, with
the same database and the same command, from 15:39 to 18:17 (2 h 38 min), with the idle power check,
the views and a dry run of CI (at nice 19) beside it. Verdict ``SIGNOFF PASS ptw: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``; its figures are the ptw lines of
``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 438 s
   PASS  bench        15 of 15 items passed, 4948 s
   PASS  electrical   13 of 13 items passed, 5112 s
   PASS  slack        36 of 36 items passed, 5119 s
   PASS  coverage     3 of 3 items passed, 5510 s
   PASS  gatesim      24 of 24 items passed, 5591 s
   PASS  ir           2 of 2 items passed, 5695 s
   PASS  drc          3 of 3 items passed, 5702 s
   PASS  mutants      2 of 2 items passed, 5931 s
   PASS  rtl          7 of 7 items passed, 6682 s
   PASS  exceptions   3 of 3 items passed, 9468 s
   SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A17
   * - setup at SS, ``func``
     - +5.42 ps, ``u_l2_port.held_valid`` to ``u_walk_sequencer.read_stage_page[4]``
   * - hold, worst of both modes and three corners
     - +5.08 ps at FF, ``u_walk_table.prefetch_count[1]`` to ``u_walk_table.waiter_valid[17][0]``'s
       scan input; +16.75 ps at SS in ``func``
   * - slew and capacitance
     - worst 315.9 ps of 320 at SS, 16.92 fF of 23.04 at FF
   * - static IR drop
     - VDD 2.013% (14.1 mV, at the line buffer's ``u_tag_hi`` SRAM), VSS 1.675% (11.7 mV)
   * - bench
     - every run passes, ``tlbi_race`` with the parked-waiter trials; 1000 lookups and 1000 PTE reads
       per 1000 cycles at seed 1
   * - coverage
     - lines 99.88% (1,727 of 1,729), branches 99.70% (671 of 673); not covered: two lines and a
       branch of ``rtl/context_table.sv`` (206, 207) and a branch of ``rtl/walk_sequencer.sv`` (707)
   * - mutants
     - 29 of 30 over all modules (one proved equivalent, one set aside), 19 of 20 in control;
       survivors 9 and 93 (``runs/survivors.rst``)
   * - gate-level simulation
     - 24 of 24: every bench run on the synthesised and the final netlist
   * - ``rtl``
     - 381 of 381 outputs proved, 13,875 of 13,988 registers' next states proved; 138 of 43,267
       compare points rest on 64 random runs of 20,000 cycles, with no difference
   * - synthesis cells, standard cells placed, wire
     - 87,189; 97,598; 731,795 um

Own checks
----------

``make checks THREADS=2`` on e3cb3e9, beside A16, on the final database:

.. code-block:: text

   PASS chain 0: 1923 flops, inverting, 256 bits compared        (chains 1 to 5 the same)
   PASS chain 6: 1918 flops, non-inverting, 261 bits compared
   PASS chain 7: 105 flops, inverting, 2074 bits compared
   PASS slvt_share: 10.48% of 97598 standard cells, limit 25%
   PASS aspect_ratio: 1.599:1, target 1.6:1 within 1%
   FAIL starting_utilization: 51.01%, target 50% within 1 point
   PASS macros: 9402.0 um2 placed, 9402.0 um2 synthesised
   FAIL power: 868 drivers not annotated from build/ptw/results/asap7/ptw/eco/6_final.spef
   PASS insertion 376.3 ps from the clock pin (405.8 ps with the driving cell), limit 420.0 ps   (SS)
   PASS skew 73.4 ps, limit 80.0 ps                                                             (SS)
   PASS insertion 236.4 ps from the clock pin (248.7 ps with the driving cell), limit 420.0 ps   (FF)
   PASS skew 54.5 ps, limit 80.0 ps                                                             (FF)
   clock nets compared: 989, differing: 0

Every control output was known in all 1,232 cycles after reset (``check-x``). The starting
utilization is the listed miss of the README. The idle power check was the first run with the final
extraction (e3cb3e9), and it stopped at the annotation count: ``report_parasitic_annotation`` found 868
drivers without parasitics. Listed by ``-report_unannotated`` and looked up in the database, none of
them has a load pin on its net, so none has a wire to extract: 700 CTS dummy loads (``clkload*/Y``),
122 unused macro read bits (88 of the line buffer's data SRAMs, 33 of the walk sequencer's state
register file, one of a line-buffer tag SRAM), 24 unused page-offset bits of the core VAs and 22
unused AXI4-Lite address, data and strobe bits. From 792b121 the power report fails on any driver with
a load that lacks parasitics, or any partly annotated one, and counts the others apart; with one net
cut out of the extraction it failed as it must (869 unannotated, 1 with loads). ``make
check-idle-power`` on 792b121, on the same database and extraction:

.. code-block:: text

   INFO parasitics build/ptw/results/asap7/ptw/eco/6_final.spef
   INFO full load 5565 to 8914 ns, idle 9057 to 10725 ns
   INFO SS full: 868 drivers without a load have no parasitics, every other driver is annotated
   INFO SS full standard cells 30.9110 mW, standard-cell leakage 1.3726 mW, macros 50.8439 mW, flop outputs from the dump 13561 of 13561
   INFO SS idle standard cells 4.4378 mW, standard-cell leakage 1.5727 mW, macros 2.3202 mW, flop outputs from the dump 13561 of 13561
   PASS idle_power_SS: 14.4% of full load (4.4378 of 30.9110 mW), limit 15%
   INFO TT full standard cells 36.4543 mW, standard-cell leakage 0.1867 mW, macros 50.8439 mW, flop outputs from the dump 13561 of 13561
   INFO TT idle standard cells 3.7394 mW, standard-cell leakage 0.2142 mW, macros 2.3202 mW, flop outputs from the dump 13561 of 13561
   INFO idle_power_TT: 10.3% of full load (3.7394 of 36.4543 mW), limit 15%
   check_idle_power: PASS

For comparison, ``scripts/power_report.tcl`` with ``SPEF=placement`` on the same database and the
same two activity files at SS gave 29.1804 mW at full load and 4.1866 mW idle (standard cells, total
less macros), 14.35%. The extraction raises both windows by 6%, and the ratio by 0.01 point.

The check's broken input, ``make check-script-cases CASES=gates_open`` on 05abd96 (every unit's clock
gate held open on a copy of the placed database, read with ``SPEF=placement``), failed as it must:
``FAIL idle_power_SS: 71.6% of full load (16.4445 of 22.9602 mW), limit 15%``.

Views
-----

``make views-reva THREADS=4`` on f6854dd wrote revision A's views from this database and
``doc/pins_reva.csv`` again: 1,090 of the 1,452 pins moved along their edges from the seventh pass, by
up to 27.7 um, 323 changed layer, none changed edge, and ``clk`` stayed at x = 152.721 um on M3. The
views' clock-tree arcs (rising edge, with the SDC's derates) are 369.6 ps, 283.5 ps and 235.8 ps at
SS, TT and FF for ``max_clock_tree_path``, 275.8, 209.2 and 172.0 ps for ``min_clock_tree_path``.
