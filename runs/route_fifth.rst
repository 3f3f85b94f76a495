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

Neither was the cause. The router's first pass rips up every net in each region that it visits, with
or without guides, so every kept net was routed again. ``flow/eco_route.tcl`` (2efc770) now holds each
kept net for the route: its wire is detached, its shapes are copied to special wires, and the net is
marked special, which the router treats as fixed shapes; after the route the special wires go and each
net gets its own wire object back. A probe on the repaired database of 4dbea9f (no other change,
eight threads) routed its 1,204 changed nets from 1,432 violations after the first pass (10 min 37 s)
to 323, 247, 106, 94, 90 and 89, at 24 GB; it was then stopped, when a later pass grew to 37 GB beside
another run. The 89 stood beside new cells under kept M2 wires, which could not give way.

So the round now also unwires, before its incremental global route, every net with an M1, V1 or M2
shape over a new, resized or moved cell (grown by one M2 pitch), clears the access points that the
first route stored (a route from a database that keeps them crashed on the second pass's trial,
``runs/eco_incremental_trial.rst``), and gives ``scan_in[3]`` and ``scan_in[4]`` the port buffers that
the stitch order left out.

.. list-table:: The ECO round of 2efc770 (``make eco``, eight threads, 78 minutes in all)
   :header-rows: 1

   * - step
     - figure
   * - repair (extracted parasitics, placement estimates for changed nets)
     - setup -117.25 to +0.01 ps, hold -5.15 to +10.0 ps in the round's own view; 612 instances new,
       resized or moved (among them two scan-input buffers, 12 slew buffers, 74 setup buffers, 39
       resized cells and 212 hold buffers), 1,207 changed nets, 633 of them with wires
   * - pre-pass
     - 1,712 more nets unwired over the changed cells, 79 of them leaf clock nets (see below)
   * - held route
     - 94,876 nets held with 1,829,041 shapes; 2,920 nets routed. Pin access 7 minutes; violations
       7,569, 1,230, 850, 127, 28, 8, 5, 5 and none after the ninth pass; 42 min 38 s, 34.7 GB peak;
       no crash writing back, every held net released with its own wire
   * - clock wires (``scripts/compare_clock_wires.tcl`` by geometry)
     - 928 of 1,007 clock nets unchanged; the 79 leaf nets that the pre-pass unwired were routed
       again, so ``make check-eco-clock`` fails on this database. The pre-pass keeps clock nets since
       6202a32, which this database predates
   * - final report of the variant (``flow/final_report.tcl``, extracted, one corner at a time)
     - setup -87.6 ps at SS (``u_walk_table.key_page[11][8]``, the D-stage key loads as before),
       hold +11.9 ps at SS and +5.7 ps at FF; slew over 320 ps at 19 pins in its FF report, worst 335.7 ps

The round's repair judged the nets that it changed on placement estimates, which read the worst paths
about 88 ps better than their routed wires do (+0.01 ps against -87.6 ps), as global route did before
the round (+1.6 ps against -117.3 ps). The round took setup from -117.3 ps at 2,219 endpoints to
-87.6 ps at 441 and cleared hold, but the paths that it changed most are the ones that placement
estimates misjudge. A second round on this database, whose changed nets now carry extracted
parasitics, is the next step; it has not run.

First ECO variant and its sign-off (a0fe36b)
--------------------------------------------

The first final database of the ECO variant was the ECO round above, then ``do-finish`` and
``do-gds`` of that variant, run with the ``final`` stage's own commands (the stage's stamp no longer
matched, since ``flow/eco_route.tcl`` changed after the round started). Its sign-off run is
``signoff run signoff/ptw.toml -j 7 --record`` on commit a0fe36b (flow of 2efc770 for the round).

.. list-table:: Sign-off run of the ECO variant (a0fe36b, seven cores), as far as it had reported
   :header-rows: 1

   * - check
     - result
   * - lock, design, placement, size, structure, grid, equiv, parasitics, corners, crossings, power, ir
     - pass; IR drop VDD 2.02%, VSS 1.67% (limit 3%)
   * - slack
     - setup -87.6 ps at SS in ``func`` (441 of 28,716 endpoints, TNS -7.69 ns), the walk table's key
       loads of one entry through a 75-sink BUFx24 net (``wire23873``) whose routed wire adds 0.15 ns
       at its last gate; hold passes at every corner in both modes
   * - electrical
     - slew over 320 ps at 12 pins at SS (worst ``_136897_/C``, 327.9 ps), 6 at TT, 17 at FF; the
       scan-input port buffers pass
   * - lvs
     - 6 of 7 items: ``gds/wires`` fails (below)
   * - bench, coverage, mutants, gatesim
     - open on the ``joins`` run, which fails on the RTL and on both netlists
   * - routing, drc, macros
     - not reported by this run when this record was written. A run of ``--only drc,routing,macros``
       on the same database (flow variant ``ecosplit``, GDS from the split DEF): macros pass; routing
       fails with 45,264 markers (29,934 M2 min area, 7,832 M3 corner spacing and more), the patches
       lost to the round's extraction (above); its DRC had not reported
   * - rtl, clocks, sdc, constrained, exceptions, levels, goals, faults, record
     - not reported when this record was written: the port and endpoint audits at SS were still
       running

Every net that the ECO round kept lost the router's patches to the round's in-session extraction (ten
sample nets: 69 RECT records in the routed base variant, none after the extraction or in the final
database). Revision B, which keeps these wires, failed sign-off's routing and DRC checks on it
(``runs/revb_fifth.rst``); ``flow/eco.tcl`` extracts in a session of its own since a91c0c0, which
has not run.

LVS failed on one item, ``gds/wires``: nine wire ends on M2 were 6 nm shorter in the GDS than in
the database. The round's wires are ordered (pin and junction records, paths merged), and KLayout's
DEF reader joins a first or last segment shorter than half the wire's width into its neighbour
("Joining path ... because of short-edged begin or end segments", twelve times in this variant's
merge log, never in the base variant's), dropping the extension at the point between them, which
OpenDB keeps. ``scripts/def_split_tails.py`` (4c89d5c) splits each path there; on this database it
split 519 paths, the merge then reported no join, and ``signoff run signoff/ptw.toml --only lvs`` on
the same database with that GDS passed (flow variant ``ecosplit``, a folder of links to the ECO
variant's results with the new GDS). Both final stages now stream the GDS that way.

Pictures of the ECO variant's final database (``scripts/layout_image.tcl``):
``route_fifth_eco_density.png`` (cell density) and ``route_fifth_eco_final.png`` (every routing layer).

.. list-table:: The project's own checks on the ECO variant's 6_final.odb
   :header-rows: 1

   * - check
     - result
   * - scan shift, eight chains
     - pass (1,923 to 104 flops a chain)
   * - outputs known after reset
     - pass, every control output in all 1,232 cycles
   * - SLVT share
     - 8.91% of 96,170 standard cells (limit 25%)
   * - starting utilization
     - 50.95% (band 49% to 51%), aspect 1.599:1
   * - clock tree, extracted parasitics
     - SS: insertion 397.1 ps from the pin, skew 90.9 ps (miss, latest ``gate_reset[9]`` at 428.0 ps
       with the driving cell, earliest the line buffer's tag_hi SRAM at 337.1 ps); FF: 255.9 ps and
       70.5 ps (pass)
   * - clock wires kept by the ECO round
     - fails: 79 of 1,007 clock nets differ, the leaf nets that the pre-pass unwired
   * - idle standard-cell power
     - 14.0% of full load at SS (4.05 of 29.02 mW), 9.9% at TT (limit 15%)

The ECO round from the committed flow, and revision A's final database
----------------------------------------------------------------------

``make eco`` on 207a187 ran the round again from the routed base variant, with the flow as
committed: extraction in a session of its own (a91c0c0), the pre-pass that keeps clock nets
(6202a32), and guides for every unwired net (4fac1c3, f4847dd). ``make final`` followed on f269195,
whose ``flow/eco.tcl`` differs from 207a187's by the EST-0104 retry below, which this round never
reached (its ``repair_design`` ran without it), so the stage's stamp was written for f269195 and
``make final`` took the database as built. Revision A's final database is this one.

.. list-table:: The ECO round of 207a187 (``make eco``, eight threads, 89 minutes from 22:59 to 00:28)
   :header-rows: 1

   * - step
     - figure
   * - repair (extracted parasitics, placement estimates for changed nets)
     - the same as in the first run: setup -117.25 to +0.01 ps, hold -5.15 to +10.0 ps in the round's
       own view, 612 instances new, resized or moved, 1,207 changed nets, 633 of them with wires
   * - pre-pass
     - 1,633 more nets unwired over the changed cells; 79 clock nets with such shapes keep their wires
   * - held route
     - 94,955 nets held with 1,800,737 shapes, 19,006 access points cleared, 2,841 nets routed;
       violations 6,927, 1,150, 864, 81, 45, 35, 35, 2, 2 and none after the tenth pass; 55 min 45 s,
       34.1 GB peak
   * - router patches kept
     - 162,460 RECT records on the 97,222 wired nets of the routed base variant, 163,733 on 97,796
       after the round (``openroad`` count over every net's wire)
   * - clock wires (``make check-eco-clock``)
     - pass: 1,007 of 1,007 clock nets unchanged in pins and geometry
   * - final report (``make final``, extracted, one corner at a time)
     - setup -89.72 ps at SS (``u_walk_table.key_page[11][8]``, the same key loads as before), hold
       +12.29 ps at SS and +5.83 ps at FF; 18 pins over the SDC's 320 ps slew in its FF report
       (worst ``_136897_/C``, 336.5 ps); the DEF split (``scripts/def_split_tails.py``) split no path
       and the GDS merge joined none, since the wires are no longer ordered by an extraction

A second round was tried on this round's result, with a setup margin of 30 ps so as to cover the
estimates' optimism on the nets that it would change: first as the second half of 207a187's stage,
then by hand with 03c6cea's flow. It read -89.72 ps setup and +7.35 ps hold on its own extraction,
and its ``repair_design`` stopped at once with EST-0104 ("inconsistent parasitics state"), which the
first round never met. With the placement estimate made and the extracted parasitics read again
(03c6cea) it went on, and setup repair started on 1,841 endpoints
below the margin. Its first moves took the worst endpoint from -89.7 ps to -2.6 ps in the repair's
own view, but each move then took about 30 seconds, against about one second in the first round
(1,200 moves in some 20 minutes). After 240 moves (58 resized cells, 100 buffers, the worst endpoint
still at -2.6 ps) it was stopped, since the remaining moves would have run
for hours; nothing of it was routed. The cause of the slow moves was not found. The stage runs one
round again (f269195), and ``flow/eco.tcl`` keeps ``ECO_IN``, ``ECO_OUT`` and ``ECO_ROUND`` for a
later round. The stopped round's log is kept in the build folder as ``5_4_eco_2_stopped.log``.

Sign-off of that database (f269195), and the patches that the held route did not see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ptw.toml -j 7 --record`` on f269195 judged that database from 02:09. It was
stopped at 03:09, with the route's own detailed route running beside it and memory at 44 of 47 GB,
so it has no verdict; what it had reported:

.. list-table:: Sign-off run of f269195 on the final database of 207a187's round, as far as it reported
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, structure, design, grid, crossings, equiv, parasitics, corners, power
     - pass
   * - slack
     - setup -89.7 ps at SS in ``func`` (460 of 28,716 endpoints, TNS -8.22 ns), the same key loads;
       the other 35 items, hold among them, pass
   * - electrical
     - slew over 320 ps at 12 pins at SS, 4 at TT and 16 at FF in each mode (worst ``_136897_/C``,
       327.9 ps at SS, 336.5 ps at FF); the other 7 items pass
   * - lvs
     - 6 of 8 items: ``gds/wires`` passes now (the row for it was still pending), and ``shorts``
       fails: ``_033054_`` to ``net13746`` on M4 at (96.42, 93.98) um
   * - routing
     - not ended: 581 markers in the one strip judged (438 corner spacing, 106 end-of-line keep-out,
       19 metal spacing, 14 end-of-line spacing, 3 min width, 1 short)
   * - drc
     - not ended: 17,823 markers in 19 of 89 windows (7,150 V7.M8.AUX.2, 2,806 V4.M5.AUX.2, 2,182
       V5.M6.AUX.2, 1,397 V2.M3.AUX.2, 1,120 LIG.S.4-5, 906 M4.S.5, 211 V1.S.4, 114 M3.S.6 and more);
       which classes the deck counts beyond a stock block's was not reported
   * - bench
     - open on ``joins`` as before
   * - the rest (rtl, gatesim, coverage, mutants, ir, macros, the timing audits)
     - not reported

The short lies where ``_033054_``, a kept net, has a patch (a RECT record, M4, 81 x 24 nm beyond its
via) and ``net13746``, a net that the round routed, starts a wire. The held route copied each kept
net's shapes to special wires through OpenDB's path iterator, which yields path segments and vias but
no patches, so the router saw none of the kept nets' patches and routed new wires against them. The
markers of the judged strip are of the same kinds. ``flow/eco_route.tcl`` now reads each patch (its
point and layer from the wire decoder, its offsets from the wire's raw records) and holds it with the
rest (1175afa): over revision A's final database it read 163,733 patches, the RECT count above, in 15
seconds. The pre-pass, which unwires nets with M1, V1 or M2 shapes over changed cells, reads the same
shapes, so it now also unwires a net whose only such shape is a patch.

A route again from the round's own pre-route database (``5_3_eco_pre_route_1.odb``, written before
the fix, so without the pre-pass's new unwiring) held 94,955 nets with 1,951,965 shapes (151,228 more
than before) and routed 2,841 nets: 7,009, 1,223, 840 and then 49, 49, 39, 39, 38 and 38 violations
(M2 shorts, end-of-line and spacing) after nine passes, at patches that the router could not move.
It was stopped, and ``make eco`` ran the whole round again on 1175afa. Its pre-pass unwired the same
1,633 nets and it held the same 94,955 nets with 1,951,965 shapes, so the stuck violations are not at
nets that only a patch put over a changed cell, as first thought: a held net is a fixed shape, and
where a changed cell's pin access needs room beside one, the router cannot make it. The round now
takes every signal net named in the router's remaining violations, kept or routed, off its wires and
runs the held route again, at most twice (5ca89f0). That run of ``make eco`` was in its detailed route
when this session ended, and the retry has not run; no database with either fix exists yet.

The second round's slow moves were probed on the first round's result at four threads: without the
incremental global route, ``repair_design`` still stopped with EST-0104, and after the retry the
setup repair made about 20 moves in four minutes. So EST-0104 and the slow moves come with
re-estimating and re-reading the parasitics, not with the incremental global route. ``repair_timing``
called first, without ``repair_design``, stopped with EST-0104 too. The first round's result keeps
global-route guides on only the 2,841 nets that it routed; with those cleared as well, EST-0104 and
the slow moves (20 in five minutes) stayed. The first round, whose ``insert_buffer`` on the scan
inputs runs before ``repair_design``, never met it; the cause is not known.

Slew margin, and the estimates' optimism
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Probes at two to four threads, on the round's input (``5_2_route_pre_eco.odb`` with its extraction)
and on 207a187's final database, with the round's own settings:

.. list-table:: Slew in the round's view, and setup on estimates against extraction
   :header-rows: 1

   * - probe
     - figure
   * - round's input, placement estimates only
     - ``_136897_/C`` at 138.8 ps
   * - round's input, extracted parasitics read over the estimates (the round's view)
     - ``_136897_/C`` at 310.1 ps; 212 pins over 320 ps (worst ``clone16809/A``, 395.0 ps)
   * - the same, after ``repair_design`` without a margin
     - 9 nets found, 10 buffers; one pin over 320 ps left (``scan_out_buffer_3/Y``, 351.1 ps, into
       the port's load); ``net13156`` (45 loads, ``_136897_/C`` among them) not changed
   * - the same, then ``repair_design -slew_margin 15``
     - 24 nets found, 28 buffers in 23 nets and one cell resized; no pin over 320 ps
   * - 207a187's final database, extracted
     - setup -89.72 ps, TNS -8.22 ns; on the worst path ``wire23873`` (BUFx24, 88.3 fF) reaches
       ``_141041_/B`` after 96.0 ps of wire, at a slew of 288.9 ps
   * - the same netlist, placement estimates
     - setup -17.18 ps, TNS -0.02 ns; the path through ``wire23873`` +33.7 ps (86.6 fF)

All 16 pins over 320 ps at FF in the sign-off run of f269195 are loads of ``net13156``, which the
round had not changed: 310 ps in its view became 328 ps at SS and 336 ps at FF once routed. The
round's ``repair_design`` now runs with a 15% slew margin (a82ebfc). The second pair of rows shows
what limits setup in a one-round ECO: on the same netlist the placement estimate reads 72.5 ps
better than extraction, and the round judges every net that it changes on that estimate, so a path
that its repair reaches through a changed net (``wire23873`` is a buffer that the round's
``repair_design`` put on a long wire) reads met in the round and misses once routed.

The round of a82ebfc, stopped in its retry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` on a82ebfc (eight threads, from 06:21): the repair with the slew margin found 33 slew
violations (42 buffers in 32 nets, one cell resized), then repaired setup and hold as before; 602
instances new, resized or moved, 635 of 1,197 changed nets unwired, 1,623 more over changed cells,
77 clock nets kept with such shapes. The held route (94,963 nets, 1,946,609 shapes, 2,821 nets to
route) went 7,543, 1,304, 908, 141, 62, 57, 52, 52, 44 (six passes), 49, 49, 47 and 47 violations in
1 h 2 min 54 s (peak 39.7 GB): 31 end-of-line keep-out, 9 metal spacing, 5 end-of-line spacing and
2 shorts, mostly on M2 between a held and a routed net. The retry unwired the 22 nets named in them;
11 of them had been held and had lost their guides with it, so the whole design was routed globally
again, and the router stopped at once on that global route's guides (DRT-0218, "guide is not
connected to design", at SRAM outputs and other pins). Nothing of the round was written.

Since 024ecda a held net gets its guides back when it is released (97,222 nets, 953,153 guides held
and put back in 51 seconds on the round's input), and the first held route's result is written
before any retry (``5_3_eco_first_route.odb``).

The round of 024ecda, its retry on b115ed2, and revision A's final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -o route eco`` on 024ecda (eight threads, from 08:15) made the same repair and the same first
held route as the round above (the same 47 violations after the twentieth pass, 1 h 8 min, peak
41.1 GB), wrote that result as ``5_3_eco_first_route.odb``, and its retry, with the held nets'
guides now put back, needed no global route of the whole design. It stopped all the same: the
incremental global route gave seven of the 22 retry nets guides that did not reach their pins
(DRT-0218 for ``_051774_``, ``_041433_``, ``u_walk_sequencer.state_a[43]`` and ``[61]``,
``u_stage1_cache.u_way1.read_data[59]``, ``_037979_`` and ``net13737``). Since b115ed2 the retry
gives its nets guides from their own wires (each shape's global-route cells and one more around,
2,263 guides for the 22 nets), and ``ECO_RESUME=1`` runs only the retry and the end of the round
from the saved first route. That resumed run (b115ed2, eight threads, from 10:06) held 97,762 nets
with 2,134,823 shapes, routed the 22 nets with 132, 24, 27, 4, 4 and then no violation (7 min 40 s,
peak 13.2 GB), placed the fill and wrote ``5_route.odb``.

The ``eco`` stage's stamp was then written by hand for b115ed2: the database is the first route of
``make eco`` on 024ecda, whose repair and first route b115ed2 leaves as they were, and the retry of
b115ed2. A full ``make eco`` on b115ed2 has not run.

.. list-table:: Revision A's final database (round of 024ecda with the retry of b115ed2)
   :header-rows: 1

   * - step
     - figure
   * - repair, in the round's view
     - slew: 33 nets found with the 15% margin, 42 buffers in 32 nets, one cell resized; setup
       -117.25 to +0.01 ps (32 buffers, 40 cells resized, 2 pin swaps); hold -5.15 to +10.00 ps
       (212 buffers); 602 instances new, resized or moved
   * - unwired
     - 635 of 1,197 changed nets, none a clock net; 1,623 more over changed cells; 77 clock nets with
       such shapes keep their wires
   * - first held route
     - 94,963 nets held with 1,946,609 shapes, 2,821 routed; 7,543, 1,304, 908, 141, 62, 57, 52, 52,
       44 (six passes), 49, 49, 47, 47 violations (31 end-of-line keep-out, 9 metal spacing, 5
       end-of-line spacing, 2 shorts)
   * - retry
     - 22 nets from their own wires' guides: no violation after six passes
   * - router patches kept
     - 163,905 RECT records on 97,784 wired nets (162,460 on the routed base variant)
   * - final report (``make final``, extracted, one corner at a time)
     - setup -77.68 ps at SS (``u_walk_table.key_page[11][8]``), hold +12.77 ps at SS and +5.21 ps
       at FF; ``report_check_types -violators`` lists no slew, capacitance or fanout violator at
       either corner (the round of 207a187 listed slew pins over 320 ps there); the DEF split split no path

Pictures of this database (``scripts/layout_image.tcl``): ``route_fifth_eco_density.png`` (cell
density) and ``route_fifth_eco_final.png`` (every routing layer).

Sign-off run of b115ed2 on that database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ptw.toml -j 11 --record`` from 10:32, beside ``make checks THREADS=4``; it
was stopped at about 11:45, when the session ended, before the timing audits, mutants and ``rtl``
had reported, so it has no verdict and wrote no record line.

.. list-table:: Sign-off run of b115ed2, as far as it reported
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, design, structure, grid, crossings, equiv, parasitics, corners,
       power, ir, macros
     - pass
   * - lvs
     - every item passes; the pending row ``shorts`` is removed
   * - electrical
     - every item passes (no pin over 320 ps at any corner); the pending row ``slew`` is removed
   * - slack
     - setup -77.7 ps at SS in ``func``, 969 of 28,716 endpoints, TNS -17.06 ns (273 ``key_page``,
       213 ``key_vmid``, 176 ``key_asid`` among them); hold and the other 34 items pass
   * - drc
     - 89 of 442 windows: M3.S.6 212 markers and M2.S.6 96 (corner-to-corner spacing), spread over
       the die; 58,104 markers in rules that stock blocks break too
   * - routing
     - corner spacing fails: 276 markers on M2, 670 on M3, 8 on M4, 2 on M5; the other 5 items pass
   * - bench, coverage, gatesim
     - open on ``joins`` as before (RTL fault, fixed on ``rvfix``)

The routed base variant passed both DRC and routing, and the held route ended with no router
violation, so these markers come with the held route. The likely cause, not confirmed, is that the
router does not apply the corner-spacing rule between its new wires and the held nets'
special wires. The next round should check its released result with every net as a signal net and
route again the nets of whatever that check finds.

.. list-table:: The project's own checks on this database (``make checks``)
   :header-rows: 1

   * - check
     - result
   * - scan, outputs after reset
     - pass: eight chains shift through; every control output known in all 1,232 cycles
   * - SLVT, utilization
     - pass: 8.92% of 96,158 standard cells; 1.599:1, 50.95%
   * - idle power
     - pass: 14.0% at SS (4.053 of 29.017 mW), 9.9% at TT
   * - clock tree
     - SS insertion 397.3 ps (pass), skew 90.0 ps (fail, latest sink ``gate_reset[9]`` at 428.7 ps
       with the driving cell); FF 256.3 ps and 69.9 ps (pass)
   * - clock wires (``make check-eco-clock``)
     - pass: 1,007 of 1,007 clock nets unchanged against the routed base variant

The corner-spacing markers: cause, and the router's check after the held route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Probes on revision A's final database of b115ed2 with the router's own checker
(``drt::check_drc -box``, eight threads), in the window x 160 to 180 um, y 35 to 55 um:

.. list-table:: The router's checker in one window, by how the other nets are held
   :header-rows: 1

   * - probe
     - markers
   * - every net a signal net, as routed
     - 35, 20 of them corner spacing; all 16 of sign-off's routing markers in the window are among them
   * - four nets (``net11475``, ``net12695``, ``net11055``, ``net13546``) held as special wires, the
       rest free
     - corner-spacing markers of those four: 2, against 11 as routed
   * - those four free, every other net held as special wires of type ROUTED, FIXED or COVER
     - none at all (three probes)
   * - those four free, every other net's wire shapes as obstructions of the block (vias left out)
     - 17, 13 of them corner spacing
   * - the same with each via as its boxes on its three layers (the hold of ``ECO_HOLD_OBSTRUCTIONS=1``)
     - 40, 36 of them corner spacing: each obstruction's own corners count, so it asks more than the
       routed wires need
   * - the routed base variant (the round's input), as routed
     - markers too, in rules that sign-off's routing check passed there; over the whole block the
       checker finds 1,273 markers on the input (196 metal spacing, 111 corner spacing, 31 minimum
       width, the rest end-of-line keep-out on single nets), so only markers that the input did not
       have are the round's

So the held route could not see corner spacing against the held nets' special wires, and ended with
no violation in its report while sign-off found 956 corner-spacing markers. On the first held route
of 024ecda (``5_3_eco_first_route.odb``), with every net released, the checker over the whole block
(nine windows of about 86 x 54 um; one window of the whole block stopped when it passed the
machine's 47 GB) found 2,235 markers, 1,063 of them not in the input: 954 corner spacing, 72
end-of-line keep-out, 17 end-of-line spacing, 15 metal spacing, 3 minimum width and 2 shorts. Its
954 agree with sign-off's 956.

Two attempts followed in this session:

1. A repair-only route: ``detailed_route -single_step_dr`` with only the clock nets held, then
   ``drt::step_dr`` in the modes that rip up only nets near markers. The router starts with no
   markers, so both steps did nothing (``detailed_route_num_drvs`` 0) and the result was the input's;
   with every guide cleared it stopped (DRT-0626). Dropped.
2. The round's check of b08ec41: the checker after each held route, in the same session, and the
   signal nets of every marker that the input did not have routed again from their own wires'
   guides, up to five times. Run from the first route of 024ecda (``ECO_RESUME``, eight threads, from
   13:40): 1,447 nets, 139,948 guides, 96,337 nets held with 1,962,564 shapes; the route went from
   15,142 violations after its first pass to 150 after its fifth, stayed at 150 for twelve passes
   and ended at 665 and 557 (3 h, peak 42.5 GB). Its log showed why: the router reads the design
   once in a session, at its first command (one "Reading design" in the log), and the route had
   worked on the copy that the check had read, with every net routed and none held. It was stopped
   in its second check and its result is not used. A probe showed the same: in one session, a check
   after the held nets had been released found 51 markers in the window above, most of them against
   the hold's obstructions, where a fresh session finds 35.

The same holds for every second router command in one session: the retry of 024ecda's ``make eco``
ran on the first route's copy, where its 22 nets still had their wires, which fits its DRT-0218 stop.
The retry of b115ed2 ran in a session of its own (``ECO_RESUME=1``), so revision A's final database
is sound and stays that of b115ed2. Since d442569 a round is a chain of sessions with one router command each (``flow/eco_step.tcl``,
``scripts/eco_route_loop.sh``): the repair and first held route, the check of the input, then in
turn the check of the last route and a route of its markers' nets (up to five), and fill at the end.
The DRT-1231 retry, a second route in one session, is gone: a route that stops ends the round. The
chain was run from the saved first route of 024ecda:

.. list-table:: The chain of sessions on the first route of 024ecda
   :header-rows: 1

   * - step (commit, start)
     - figure
   * - check of the input (d442569, 17:02)
     - 1,273 markers, as in the probe before it
   * - check of the first route (d442569)
     - 2,235 markers, 1,063 not in the input (954 corner spacing), as before: 1,447 nets to route
   * - route 1, every held shape an obstruction (d442569, eight threads)
     - 3,978,528 obstructions; passed 47 GB at a tenth of the first pass and was stopped by the kernel
   * - route 1, only shapes within 40 nm of a guide cell of the nets to route as obstructions
       (801a7e1, six threads)
     - 3,054,465 obstructions and 459,797 special-wire shapes (the 1,447 nets' guides cover 234,200
       layer cells); stopped by the kernel at 49 GB in its first pass
   * - route 1, every held shape a special wire again (5294340, six threads, from 17:59)
     - 96,337 nets held with 1,962,564 special-wire shapes, 1,447 routed; 7,758, 1,003, 553, 98, 31,
       23, 23, 17 (seven passes), 32, 22, 22, 21 violations; 1 h 20 min in the router, peak 30.8 GB
   * - check 2, of route 1 (5294340)
     - 2,138 markers, 1,025 not in the input: 950 corner spacing, 55 end-of-line keep-out, 8
       end-of-line spacing, 8 metal spacing, 3 shorts, 1 minimum width; the chain was stopped there

Routed in a session of its own, the retry now converged in the router's own report (to 21 against
557 on the stale copy of b08ec41), but the corner-spacing markers against held nets came back in
the same number (950 against 954): routing the markers' nets again with the other nets held as
special wires only moves them. So the chain of checks cannot stand in for the rule, and the router
cannot carry the held nets as obstructions on this machine. ``ECO_HOLD_OBSTRUCTIONS=1`` keeps the
obstruction hold for a smaller round; by default held shapes are special wires. What is left is a
route in which the nets around the round's changes are signal nets: either every signal net routed
again with only the clock nets held (the base variant's detailed route took 2 h 0 min and 35.0 GB on
eight threads; the corner-spacing markers beside clock nets would stay), or a held region small
enough for the obstruction hold. Neither a full ``make eco`` nor sign-off has run on the chain.
Since then the chain's check leaves the new corner-spacing markers, which it lists apart, and routes
again only the nets of the other new markers (shorts, spacing, end-of-line, width), which the held
route can see; five futile routes of about 1 h 20 min each would otherwise follow.

Sign-off run of the base variant (previous record)
--------------------------------------------------

Before the ECO round routed, ``signoff run signoff/ptw.toml -D variant=base -j 8 --record`` on
9bff94a judged the routed base variant: setup -117.3 ps at SS (2,219 endpoints, TNS -64.1 ns), hold
-7.7 ps at SS and -2.4 ps at FF, slew over 320 ps at 109 pins at SS (worst 371 ps), ``scan_in[3]``
and ``scan_in[4]`` without port buffers; IR drop VDD 2.02% and VSS 1.67%; DRC (89 of 442 windows
drawn), routing, LVS, equivalence, parasitics, corners, power and macros passed; its timing audits
had not reported when that session ended. On the same database the project's checks gave scan and
reset pass, SLVT 8.95%, idle power 14.0% at SS, and insertion 391.9 ps and skew 88.3 ps at SS (miss,
``gate_reset[9]``), 253.1 ps and 69.7 ps at FF.
