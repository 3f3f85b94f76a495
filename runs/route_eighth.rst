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
