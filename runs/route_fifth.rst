Fifth pass: the RTL of the second change window from synthesis to GDS
=====================================================================

This pass builds the RTL of commit e8c8031 (the second change window: the walk-cache fills off the TLBI
drop compare, the followers of row RW10 and the restart of row RW9) with the flow of that commit, which
is the flow of the fourth pass (``runs/grt_fourth.rst``). ``make route`` ran at eight threads in its own
work folder. The ECO round, the final report and the GDS follow from later commits, which change only
the ECO round, the final report and the bench (4ba0b32, eb21b42, b392ede and after).

Synthesis to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis (8 min 5 s)
     - 20,306.6 um2 with the macros
   * - floorplan
     - frozen core, 50.95% starting utilization
   * - placement (global placement 6 min 22 s)
     - 563,690 um of HPWL after legalisation
   * - tree and repair (11 min 11 s, two corners in one session)
     - 2,937 endpoints with hold misses before repair; 7,057 hold buffers (8,664 on the fourth pass);
       setup +1.6 ps and hold +9.7 ps after repair in the flow's view
   * - global route (10 min 31 s)
     - no overflow, 892.7 mm of wire, 24.8% of the resources used
   * - timing at global route (``func``, placement estimates on the routed tree)
     - setup +1.6 ps at SS, TNS 0; hold +15.4 ps at SS
   * - standard-cell area at global route
     - 13,305 um2, without taps and fill

.. list-table:: Cells at global route (``scripts/cell_kinds.tcl``)
   :header-rows: 1

   * - kind
     - fifth pass
     - fourth pass
   * - logic
     - 60,375
     - 60,184
   * - flip-flops
     - 13,559
     - 13,563
   * - hold buffers
     - 7,057
     - 8,664
   * - other buffers
     - 7,175
     - 6,887
   * - inverters
     - 5,498
     - 5,961
   * - clock tree (buffers, delay buffers, dummy loads)
     - 1,712
     - 1,696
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

The worst setup path at global route no longer comes from the TLBI key copies. It runs from a core
port's slot state through the issue check into the pending stage-1 fill's registers, with 82 ps of
clock skew against it (launch 435.3 ps, capture 353.2 ps)::

    Startpoint: u_core_port3.state[2][1]$_SDFF_PN0_
    Endpoint: u_walk_sequencer.s1_fill_table[39]$_DFFE_PP_
                          435.3  435.3   clock network delay (propagated)
      62   64.9   54.5   41.9 1250.1 v place11012/Y (BUFx10_ASAP7_75t_L)
                          353.2 1464.2   clock network delay (propagated)
                                   1.6   slack (MET)

Pictures at global route: ``route_fifth_grt_density.png`` and ``route_fifth_grt_rudy.png``.

Clock tree
----------

``scripts/clock_tree.tcl`` on the globally routed database with placement parasitics, each corner in
a session of its own:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion from the clock pin (ps)
     - skew (ps)
   * - SS
     - 409.0 (447.2 with the driving cell)
     - 96.2 (miss)
   * - FF
     - 266.1 (282.6)
     - 80.1 (miss)

At SS the sinks spread from 351.0 ps (the line buffer's leaf registers) to 429.6 ps (core port 2),
79 ps, with two outliers above: one SRAM at 433.4 ps and ``gate_reset[9]`` at 447.2 ps. That register
is placed 112 um west of the leaf buffer that the tree builder gave it
(``clkbuf_leaf_25_clk_regs``, among the L2 port's response registers), so its clock wire alone adds
about 17 ps. Moving such a sink to a near leaf of its own tree is a clock change, which the ECO round
does not make, so it is left for the next pass's tree step.

Detailed route
--------------

2 hours 9 minutes at eight threads, 35.9 GB peak. The violations fell from 32,499 after the first
pass to 4,615, 3,381, 54, 5, 5 and none after the seventh. No macro pin was left without access.

ECO round
---------

With extracted parasitics the routed database read setup -117.3 ps at SS (TNS -64.1 ns, 2,198
endpoints) and hold -5.2 ps, against +1.6 ps on placement estimates at global route. The worst paths
load the walk table's keys of one entry from the sequencer's D stage through a buffer that drives 75
enables (162 ps on its last gate), with 67 ps of clock skew against them: the walk table's registers
are among the earliest sinks of the tree (359 to 401 ps at SS on placement parasitics, the
sequencer's 375 to 419)::

    Startpoint: u_walk_sequencer.d_step[108]$_DFF_P_
    Endpoint: u_walk_table.key_vmid[11][7]$_DFFE_PP_
                          398.2  398.2   clock network delay (propagated)
      75   89.2   22.0   47.3 1334.1 v place11243/Y (BUFx24_ASAP7_75t_SL)
       1    0.8   89.5  162.2 1496.3 ^ _137942_/Y (NAND2x1_ASAP7_75t_SL)
                          331.5 1442.5   clock network delay (propagated)
                                -117.3   slack (VIOLATED)

The round's repair (``flow/eco.tcl``, eight threads) ended at +0.01 ps setup and +10.0 ps hold in its
own view, with 74 buffers, 39 resized cells and 212 hold buffers: 609 instances new, resized or moved,
1,203 changed nets, 632 of which lost their wires, none of them a clock net.

Its first detailed route did not converge. The database keeps the global route's guides of every net,
and the router routes every net that has guides, so it routed all 97,000 nets a second time over their
own wires: 1,482,298 violations and 45 GB a third of the way into the first pass, when it was stopped.
``flow/eco_route.tcl`` now clears the guides of every net that keeps its wires, so that only the
changed nets are routed. On the round's repaired database (``5_3_eco_pre_route.odb``) track assignment
then took only the changed nets' wires (6,647 vertical, 4,925 horizontal against 438,840 and 315,285),
and pin access took 7 minutes at 2 GB. The second run of the round (``make eco`` on 4dbea9f) repeated
the repair exactly (+0.01 ps, 609 instances) and met the same wall in its first pass: no violation at
a fifth of the way, then 1,482,283 violations and 43 GB at three tenths, when it was stopped. So the
guides were not the cause, or not the only one.

The repaired database also went into the router with 571 new cells (1,142 supply pins) unconnected
to VDD and VSS, since ``global_connect`` ran only after the route. The round now connects them first
(9bff94a).

Final database and sign-off
---------------------------

With the ECO round unrouted, revision A's final database is the routed base variant: ``do-finish``
and ``do-gds`` of the base variant, and ``signoff run signoff/ptw.toml -D variant=base -j 8 --record``
on commit 9bff94a. The base variant's final report itself stops with ORD-2018 (the flow's SDC names
the port budgets' reference pins, see ``flow/sdc_out.tcl``); its database, SPEF and GDS were written
before that.

.. list-table:: The project's own checks on the base variant's 6_final.odb (``make checks``)
   :header-rows: 1

   * - check
     - result
   * - scan shift, eight chains
     - pass (1,923 to 104 flops a chain)
   * - outputs known after reset
     - pass, every control output in all 1,232 cycles
   * - SLVT share
     - 8.95% of 95,596 standard cells (limit 25%)
   * - starting utilization
     - 50.95% (band 49% to 51%), aspect 1.599:1
   * - idle standard-cell power
     - 14.0% of full load at SS (4.05 of 29.00 mW), 9.9% at TT (limit 15%)
   * - clock tree, extracted parasitics
     - SS: insertion 391.9 ps from the pin, skew 88.3 ps (miss, latest ``gate_reset[9]`` at 421.9 ps
       with the driving cell, earliest the line buffer's tag_hi SRAM at 333.6 ps); FF: 253.1 ps and
       69.7 ps (pass)
   * - clock wires kept by the ECO round
     - fails: there is no routed ECO database to compare

.. list-table:: Sign-off run of the base variant (9bff94a, eight cores), as far as it had reported
   :header-rows: 1

   * - check
     - result
   * - lock, design, placement, size, structure, grid, crossings, equiv, parasitics, corners, lvs,
       power, macros, drc
     - pass (the deck drew 89 of the die's 442 windows)
   * - ir
     - pass: VDD 2.02%, VSS 1.67% (limit 3%), every SRAM at 2 mW, 216 and 189 bump points
   * - routing
     - pass; the second pass's five M4 spacing violations at stacked macros are gone
   * - slack
     - setup -117.3 ps at SS in ``func`` (2,219 endpoints); hold -7.7 ps at SS (one shift path from
       ``scan_in[3]``), -2.4 ps at FF (16 write-data inputs of the line buffer's data_hi SRAM)
   * - electrical
     - slew over 320 ps at 109 pins at SS, 86 at TT, 142 at FF (worst 371 ps at SS); ``scan_in[3]``
       and ``scan_in[4]`` drive a scan input with no buffer
   * - bench, coverage, mutants, gatesim
     - open on the ``joins`` run, which fails on the RTL and on both netlists
   * - rtl, clocks, sdc, constrained, exceptions, levels, goals, faults
     - not reported: the port and endpoint audits at SS were still running after 56 and 43 minutes
