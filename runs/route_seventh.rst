Seventh pass: the RTL of 80cbff7 from synthesis to GDS
======================================================

The seventh pass builds the RTL of 80cbff7 (event counters that add up to four events a cycle, readies
low before the logic enters reset) with the committed flow, unchanged since the ECO round of b552965
that gave the sixth pass's final database. It ran as ``make final THREADS=12`` from an empty build
folder, from 16:36 to 18:25 (1 h 49 min). Only the thread count differs from the sixth pass (eight), so
run times are not comparable step for step.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis (5 min 21 s)
     - 86,727 cells, 20,281.6 um2; 13,561 flip-flops; every one of the 456 register-copy bits a
       flip-flop of its own (``make check-copies``)
   * - floorplan and placement (global placement 4 min 4 s)
     - starting utilization 50.89% of the frozen core (254.232 x 159.030 um, 1.599:1); eight chains of
       1,923, 1,923, 1,923, 1,923, 1,923, 1,923, 1,918 and 105 flops; SLVT 7.85%; every flow check
       passes (``make check-floorplan``, ``check-place``)
   * - tree and repair (5 min 30 s)
     - 7,566 hold buffers, 326 cells resized (317 to another threshold voltage); setup -6.22 ps, hold
       +9.70 ps on placement estimates
   * - global route and its repair (24 min 1 s; setup repair 18 min 41 s)
     - no overflow, 880,866 um of wire; setup repair from -77.3 ps to +29.0 ps with 280 buffers and 699
       cells resized (659 to another threshold voltage), 267 hold buffers, all on global-route
       parasitics
   * - detailed route (50 min 56 s, 37.7 GB peak, twelve threads)
     - 32,274 violations after the first pass, 0 after the sixth
   * - ECO round (``flow/eco_vt.tcl``)
     - setup -16.21 ps (TNS -26.91 ps) on extracted parasitics before the round, +13.13 ps after two
       swaps; nine clock-buffer swaps took the sinks' spread at SS from 85.48 to 78.71 ps with derates;
       hold +3.23 ps, no hold swap; 11 instances changed, every one of 98,352 signal wires compared and
       unchanged

The global route's density is in ``route_seventh_grt_density.png`` and its congestion estimate in
``route_seventh_grt_rudy.png``; the final database is in ``route_seventh_eco_final.png``.

The ECO round's own view
------------------------

Sign-off run A14 of this database found setup -4.73 ps at SS, from ``u_state_b``'s register
file to ``u_walk_sequencer.r_descriptor[53]``, where the round had read +13.13 ps. A session of our
own with the SS corner alone and the final extraction reads the same -4.73 ps, and so does the round's
input with its own extraction (-4.59 ps): the path runs through a 77-load buffer (``place12300``)
whose long net carries most of a 239 ps stage. The round's repair swaps cells on extracted parasitics,
but a swap gives the swapped cell's nets placement estimates, which for such a net are far too small;
after the repair the round judged on those estimates. ``flow/eco_vt.tcl`` now reads the extraction
again after every repair and swap (the swaps change no wire, so it stays valid) and repeats the setup
repair while the worst slack is under the margin. On a copy of this pass's build folder it read
-4.73 ps after the first repair and +3.60 ps after the second, ended at +7.47 ps after the third with
13 instances changed, and sign-off's ``slack`` check of that result (``--only slack,electrical``,
variant of the copy) read the same +7.47 ps at SS.

Hold at FF missed by 2.09 ps at ``scan_in[2]`` into ``u_lookup_arbiter.copy_asid[21]``'s scan input in
both modes, where the round had read +5.62 ps. Sign-off times each corner alone, and its input budget
at FF starts from the register nearest the fast corner's mean arrival
(``u_stage1_cache.valid[26][1]``, 202.68 ps). The round loads both corners with the test inputs free,
and the SDC there chose ``u_walk_sequencer.attached[1]``, 210.39 ps at FF. Both hold buffers on the
path are RVT already, so no threshold-voltage swap on it adds delay.

For the hold swaps the round now gives the inputs the fast corner's register as their reference, as
sign-off chooses it (the register nearest the fast corner's mean arrival), and the SDC's own choice
again after them. Where a hold path has no slower cell left, the capture register's clock buffers are
made faster in turn, from its own leaf up, each kept only if the endpoint gains, the worst setup and
hold slack stay at or above the lower of their value before and the margin, and the sinks' spread
stays within the larger of its value before and the skew target. On the copy the round chose
``u_stage1_cache.valid[26][1]``, read -2.09 ps at the endpoint as sign-off does, and swapped three of
its clock buffers from LVT to SLVT (``clkbuf_leaf_243_clk_walk_table``, ``clkbuf_5_4__f_clk_walk_table``,
``clkbuf_4_2_0_clk_walk_table``): hold there -2.09, +0.30, +2.86, +4.56 ps, worst hold +3.23 ps, worst
setup +7.47 ps and spread 78.71 ps unchanged, 16 instances changed in all. Sign-off's ``slack`` and
``electrical`` checks of that result (``signoff run signoff/ptw.toml -D variant=ecox --only
slack,electrical``, the copy's results linked as variant ``ecox``) passed 36 of 36 and 13 of 13 items:
setup +7.47 ps, hold +3.23 ps.

Sign-off run A14
----------------

``signoff run signoff/ptw.toml -j 12 --record`` on the final database of 6bb52b6's flow, from 18:26. A
memory guard of our own stopped it at 19:26, when the machine had 2 GB left with the run, a copy of
the ECO round and timing probes side by side, so it has no verdict and no record line. What it had
reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, structure, design, grid, crossings, lvs, parasitics, electrical, corners,
       equiv
     - pass (LVS 7 of 7, electrical 13 of 13, equivalence 6 of 6 with scan_en and test_mode at 0)
   * - slack
     - fail, 33 of 36: setup -4.73 ps at SS in ``func`` (1 of 28,720 endpoints), hold -2.09 ps at FF in
       ``func`` and -1.90 ps in ``shift`` (``scan_in[2]``, 1 of 28,718)
   * - frozen, rebuilt, antenna
     - not applicable
   * - bench, coverage, mutants, gatesim, rtl, power, ir, macros, routing, drc, clocks, sdc,
       constrained, exceptions, goals
     - not reported

The project's own checks on the same database (``make checks THREADS=2``) all pass: scan shift on eight
chains, every control output known in all 1,232 cycles after reset, SLVT 8.39% of 96,537 cells,
utilization 50.89% at 1.599:1, idle power 14.0% of full load at SS (4.0195 of 28.6863 mW), insertion
377.8 ps and skew 75.0 ps at SS (50.6 ps at FF), 990 of 990 clock nets unchanged by the ECO round.

Sign-off run A15
----------------

``signoff run signoff/ptw.toml -j 14 --record`` on the final database of 20f432f's flow (the ECO round
that reads the extraction again after every swap), from 00:25 to 02:13 (1 h 48 min), with only the
project's own checks beside it (at most 32.8 GB in use on the machine). Verdict ``SIGNOFF PASS ptw: 28
passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, and its figures are the ptw lines of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 544 s
   PASS  electrical   13 of 13 items passed, 541 s
   PASS  bench        15 of 15 items passed, 2580 s
   PASS  ir           2 of 2 items passed, 3931 s
   PASS  coverage     3 of 3 items passed, 4088 s
   PASS  drc          3 of 3 items passed, 4287 s
   PASS  gatesim      24 of 24 items passed, 4306 s
   PASS  mutants      2 of 2 items passed, 4860 s
   PASS  rtl          7 of 7 items passed, 5070 s
   SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A15
   * - setup at SS, ``func``
     - +7.47 ps, ``u_state_b``'s register file to ``u_walk_sequencer.r_descriptor[10]``
   * - hold, worst of both modes and three corners
     - +3.23 ps at FF, ``u_l2_port.l2_req_line[44]`` to ``u_l2_port.queue_line[0][32]``'s scan input;
       +8.62 ps at SS from ``scan_in[1]``
   * - slew and capacitance
     - worst 307.1 ps of 320 at SS, 13.53 fF of 23.04 at FF
   * - static IR drop
     - VDD 2.02% (14.1 mV at ``u_line_buffer.u_tag_hi``), VSS 1.67% (11.7 mV)
   * - coverage
     - lines 99.88% (1,727 of 1,729), branches 99.70% (671 of 673)
   * - mutants
     - 28 of 30 over all modules (one proved equivalent, one set aside), 19 of 20 in control logic
   * - power, workload at TT
     - 95.06 mW
   * - ``rtl``
     - 381 of 381 outputs proved, 13,879 of 13,978 next states; 123 of 43,257 compare points rest on
       random runs (the four constant bits of ``side_state``)

Three mutants survive: 4 (a context-table entry's stale bit never cleared but by reset), 9 (the event
counters' clock-gate enable held on) and 93 (the context-fault kind in an entry's allocation cycle,
argued equivalent since the third pass). They are taken up in ``runs/survivors.rst``.

The project's own checks on this database (``make checks THREADS=2``, beside A15) all pass: scan shift
on eight chains (1,923 x 6, 1,918 and 105 flops), every control output known in all 1,232 cycles,
SLVT 8.40% of 96,537 cells, utilization 50.89% at 1.599:1, idle power 14.0% at SS (4.0211 of
28.6911 mW), insertion 377.8 ps and skew 75.0 ps at SS (235.5 ps and 50.6 ps at FF), and 990 of 990
clock nets unchanged by the ECO round. The three clock-buffer swaps on the walk-table tree moved
neither the earliest nor the latest sink.
