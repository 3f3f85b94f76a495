Second full pass: the frozen RTL from floorplan to GDS
=====================================================

This pass takes the frozen RTL (commit 00824ce, 83,831 cells at synthesis) through the whole flow at
eight threads, with the floorplan of commit dc5f902 (macro pin access) and the clock tree of commit
6864940 (long branches split). The bench is that of commit dc6e68f. A first attempt with the tree of
dc5f902 was stopped in its detailed route once the tree's skew was known (below), to free the memory
for this pass; its floorplan and placement are the same as this pass's.

Floorplan
---------

Core 254.232 x 159.030 um (1.599:1) from the synthesised area at 50% (``doc/spec.rst``, section
"Frozen RTL and die outline"), die 256.392 x 161.190 um. The bump points of ``signoff/ptw.toml`` were
printed again from this grid (``scripts/power_sources.tcl``) and did not change.

The first pass's detailed route gave up on 35 SRAM and register-file pins (``runs/route_first.rst``).
Two causes were found on its floorplan and both are fixed in ``flow/macros.tcl`` and ``flow/pdn.tcl``:

- Every macro's pins lay half a pitch off the M4 tracks in y and off the M5 tracks in x, so no track
  crossed a pin centre; the router warned DRT-0419 on all 416 register-file pins. Each macro is now
  moved by less than one pitch until its pin centres lie on the M4 and M5 tracks.
- The macro grid's M5 straps lay over the pin column of every mirrored macro and 0.22 um from it on
  the others. There is now one macro grid for each cell and orientation, whose straps stop 1 um from
  the pin edge (0.916 um to the nearest pin on the R0 macros, 1.30 to 2.10 um on the MY ones).

``scripts/check_macro_access.tcl`` checks both after the grid and stops the floorplan on a miss. On
the floorplan of commit 4e07a1e it failed every one of the 18 macros on both counts; on this one it
passes all 18. Case ``macro_shift`` (one walk-cache way moved 0.744 um east) fails it, as it must.

In detailed routing the router gave no DRT-0419 and no DRT-0255 on this floorplan.

Placement
---------

``make place``: 83,800 cells placed (13,006 scan flip-flops, 6,979 buffers), 11,992 um2, SLVT 9.7%.
Setup WNS +18.8 ps with no failing endpoint, hold -9.0 ps, at SS with ideal clocks
(``scripts/report_place.tcl``). The worst setup endpoints are ``u_walk_table.completing`` and
``u_walk_sequencer.wait_host``.

.. image:: route_second_place.png

Cell density after placement (``VIEW=density``). The congestion estimate of the same database
(``VIEW=rudy``, 3 um bins) is ``route_second_rudy.png``: the densest bins lie between the register
files and the walk-cache block and west of the line buffer.

Clock tree
----------

The tree as built by commit dc5f902's flow measured, at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion at SS (ps)
     - skew at SS (ps)
     - skew at FF (ps)
   * - as built (dc5f902)
     - 442.1 with the driving cell (404.9 from the pin)
     - 93.9
     - 81.1
   * - ``CTS_BUF_DISTANCE = 40``
     - 441.1
     - 93.9
     - 80.0
   * - ``-balance_levels``
     - 442.1
     - 93.9
     - 81.1
   * - clusters of 10 sinks and 30 um
     - 433.6
     - 91.3
     - 74.2
   * - every branch over 60 um split
     - 479.9
     - 138.4
     - 91.4
   * - branches above the leaves over 60 um split (6864940)
     - 429.1 with the driving cell (391.9 from the pin)
     - 77.0
     - 60.3

The late sinks all hung on one branch buffer of the sequencer's tree,
``clkbuf_4_5__f_clk_sequencer``, which drove 13 leaf buffers spread over 76 um along the north edge.
Its leaves were clocked 40 to 60 ps after the rest of that tree. Commit 6864940 gives each branch
buffer above the leaves whose leaves spread over 60 um a copy that takes the far half; eight buffers
were split. Splitting every level also moved the clock gates' inputs and made the skew worse.

The insertion delay now counts from the block's clock pin, as the timing views give it to the top
level (they are written without ``set_driving_cell``). The SDC's driving cell on ``clk`` adds 37.2 ps
at SS; ``scripts/clock_tree.tcl`` prints both figures.

The trials ran the tree step alone (``PTW_CTS_TRIAL=1``, about 100 s each) on this pass's placement;
the tree of the full run equals the last trial's. Repair after the tree then took 18 minutes and
inserted 9,749 hold buffers; the flow's two-corner view read setup +1.3 ps and hold -22.1 ps. The
two-corner phantom on ``clk_csr`` of the first pass is still there (the worst hold endpoint during
repair was ``u_csr_slave.read_word[5]`` at -155 ps).

Global route
------------

No overflow on M2 to M7 (usage 24.2%, wirelength 874,488 um), 13.6 minutes.

.. list-table::
   :header-rows: 1

   * - layer
     - usage (%)
   * - M2
     - 41.1
   * - M3
     - 39.3
   * - M4
     - 26.4
   * - M5
     - 12.6
   * - M6
     - 16.9
   * - M7
     - 0.8

Scan shift through all eight chains and the four-state check after reset pass on the globally routed
database (``make check-scan``, ``make check-x`` with ``CHECK_ODB`` set to it).

Detailed route
--------------

2 hours 52 minutes at eight threads, 34.2 GB peak. No DRT-0419 and no DRT-0255: every macro pin was
reached. The violations fell from 32,461 after the first pass to 4,651, 3,471, 105, 11 and 5 after the
sixth, and the remaining 59 passes, about a minute each, left those 5:

.. list-table::
   :header-rows: 1

   * - rule
     - where
   * - M4 spacing, 5
     - the wire to ``rd_out[0]`` (``read_data[0]``) of the upper macro of each vertically abutted pair
       (stage-1 ways 0 and 2 over 1 and 3, stage-2 ways 1 and 3 over 0 and 2, line-buffer data high
       over low), against the lower macro's M4 obstruction

``rd_out[0]`` is the lowest pin, 48 nm above the macro's bottom edge, and the macro below covers M4
up to that edge. The next floorplan leaves a gap between stacked macros. The antenna check after
routing found no violation.

Final report and own checks
---------------------------

Fill, the final report (one RC extraction, read for each corner) and the GDS followed the route in the
base flow variant (``do-finish``, ``do-gds``); the ECO round was not run on this pass. The flow's
own final report read setup -67.4 ps at SS, at ``u_context_table.entry_s2_root[2][18]``.

.. image:: route_second_routed.png

Every layer of the routed design (``VIEW=routed``); the cell density of the final database is
``route_second_final.png``.

Own checks on ``6_final.odb`` of the base variant, with its SPEF for the clock tree:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check_clock``, SS
     - insertion 385.2 ps from the clock pin (412.9 ps with the driving cell): PASS; skew 88.1 ps:
       FAIL against 80 ps. The earliest sink is the clock pin of ``u_line_buffer.u_data_lo`` at
       324.8 ps, whose buffer hangs on the root net of the line buffer's tree, 45 um away; the next
       earliest sinks are at 338.8 ps.
   * - ``check_clock``, FF
     - insertion 250.1 ps from the pin (261.1 ps with the driving cell), skew 72.3 ps: PASS
   * - ``check_scan``
     - PASS, eight chains
   * - ``check_x``
     - PASS
   * - ``check_vt``
     - PASS: 9.03% SLVT of 95,196 standard cells
   * - ``check_util``
     - PASS: 1.599:1, 49.94% at the start; placed standard cells 13,030 um2, 20.8% over synthesis

Sign-off
--------

``signoff run signoff/ptw.toml -D variant=base -j 10 --record`` on the routed database and GDS of the
base variant, both modes, with the configuration of commit e0037ca. By check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, design, bench, grid, parasitics, corners, lvs, equiv, power, gatesim,
       macros, drc, coverage
     - PASS. LVS traced the GDS's metal to the cells' pins (the kit has no LVS deck); the deck ran on 89
       of 442 windows and left 39,027 markers of 16 rules that stock blocks break too unjudged; the
       macros are black boxes with their LEF pins.
   * - structure
     - FAIL: 42 constant outputs (``coreN_rsp_data[63:54]``, ``csr_bresp[0]``, ``csr_rresp[0]``) and 46
       unread inputs (``coreN_req_va[5:0]``, ``csr_araddr``/``csr_awaddr[1:0]``,
       ``csr_wdata[31:16]``, ``csr_wstrb[3:2]``) not listed. All are what the specification and the
       interface state; commit c45f113 lists them with those reasons, and
       ``--only structure,crossings`` then passed (7 of 7, 3 of 3).
   * - crossings
     - FAIL: the reset's entry for the shift mode matched nothing, since sign-off does not search the
       shift mode; removed in c45f113.
   * - electrical
     - FAIL: 59 pins over the 320 ps slew limit at SS (49 at TT, 52 at FF), worst 366 ps at
       ``u_gate_walk_table.u_cell/ENA``; the eight ``scan_out`` ports have no buffer.
   * - slack
     - FAIL: setup in ``func`` at SS -67.4 ps, 1,330 of 27,609 endpoints, TNS -21.3 ns; hold in
       ``func`` -9.1 ps at FF and -6.5 ps at TT (``inv_valid`` to ``u_inval_port.in_valid``); hold in
       ``shift`` -15.2 ps at SS and -14.9 ps at FF (``csr_bready``, ``csr_rready`` into the CSR
       response flops).
   * - ir
     - FAIL: 8.06% on VDD and 7.94% on VSS against 3%, at ``u_stage1_cache.u_way2`` (142.3, 149.3).
   * - routing
     - FAIL: the router's 5 M4 spacing violations at the abutted macros (above).
   * - mutants
     - PASS: 29 of 30 and 17 of 20 in control; survivors 30, 106, 108 and 110.
   * - rtl
     - FAIL: 4,095 of 13,053 registers' next states and 24 of 1,770 macro inputs differ from the RTL;
       816 RTL registers and 356 netlist registers (yosys names such as ``_152292_``) found no
       partner. Not investigated yet. ``equiv`` proves the final netlist equal to the synthesised one
       and ``gatesim`` passes the bench on both, so the pairing of renamed or merged registers is
       the first suspect.
   * - goals
     - OPEN: 952 lookups and 918 PTE reads per 1000 cycles against 1000, as pending states.
   * - clocks, sdc, exceptions, constrained
     - ERROR: all four read the port and endpoint audit of ``func`` at SS, which had not finished
       after the 60-minute time-out (the ``shift`` audit took about an hour and finished). ``patience
       = 3`` is set for the next run. No pending row stands for them, because CI's early run passes
       the same checks on the placed database and a row with nothing failing under it fails that run.
   * - levels, faults, rebuilt, frozen, antenna
     - N/A: no hardened sub-block, no fault or rebuilt view listed, nothing frozen, no antenna rules
       in the kit.

The verdict was ``SIGNOFF FAIL``: 16 checks passed; rtl, structure, crossings, routing, ir, slack,
clocks, electrical, sdc, constrained and exceptions failed; goals open. ``--record`` wrote the run's
16 figures to ``runs/signoff.csv`` (setup slack -0.0674 ns, hold slack -0.0152 ns, power 93.8 mW,
wire length 707,330 um, cell area 13,030 um2). The run took 1 hour 46 minutes at ``-j 10``.

A later partial run with the configuration of commit c45f113,
``--only structure,crossings``, passed both.


Worst setup path at SS (``timing/func/SS/setup.rpt``): from ``u_walk_sequencer.retry_vmid[7]``
(clocked at 396 ps) through the VMID compare (``XNOR2x2``, ``AND4``, three ``AND5``), the fill decision
(``AOI211``, ``AO221``, ``AOI21``) and a fan-out of buffers (``place11574`` with 34 loads,
``OR3x4`` 150 ps, ``place10660`` with 50 loads and 71 fF, ``place10659`` 147 ps) to
``u_context_table.entry_s2_root[2][18]``: arrival 1,450.8 ps against 1,383.4 ps required. The enable
of the context table's 512 entry flops is the critical net; its routed wires are longer than
placement's estimate.

Worst hold paths: ``inv_valid`` to ``u_inval_port.in_valid`` in ``func`` at FF (-9.1 ps), an input with
no hold buffer; in ``shift``, the AXI4-Lite ready inputs to ``csr_bvalid`` and ``csr_rvalid``
(-15.2 ps), which the flow's repair does not time in that mode.

Second full sign-off run
------------------------

``signoff run signoff/ptw.toml -D variant=base -j 10 --record`` on the same routed database and GDS
(base variant), both modes, with the configuration of commit b86cd35 (``patience = 3``, the pad
sources of ac239cc). It took 1 hour 37 minutes. The verdict was ``SIGNOFF OPEN``: 22 checks passed
and every failure stands in ``signoff/pending``. By class:

.. list-table::
   :header-rows: 1

   * - class
     - result
   * - setup
     - open: ``func`` at SS -67.4 ps, 1,330 of 27,609 endpoints, TNS -21.3 ns (as in the first run)
   * - hold
     - open: ``func`` -9.1 ps at FF (15 endpoints) and -6.5 ps at TT; ``shift`` -15.2 ps at SS (26
       endpoints), -14.1 ps at TT (42), -14.9 ps at FF (55), from the AXI4-Lite ready inputs
   * - slew, port buffers
     - open: 59 pins over 320 ps at SS (49 TT, 52 FF) in both modes; the eight ``scan_out`` ports
       without a buffer
   * - DRC
     - pass (the deck on its windows); the router's 5 M4 spacing violations open under routing
   * - antenna
     - N/A: the kit has no antenna rules
   * - IR
     - open: 5.17% on VDD at ``u_line_buffer.u_tag_hi``, 4.85% on VSS at ``u_stage1_cache.u_way2``,
       with the bumps' pads as lines of sources
   * - LVS, equivalence, gate-level simulation
     - pass
   * - crossings, structure
     - pass
   * - clocks, sdc, exceptions, constrained
     - pass: the functional port audit at SS finished inside the tripled time-out (the four checks
       report at 4,850 s)
   * - rtl
     - open: 4,133 of 13,038 registers' next states and 51 of 1,770 macro inputs differ from the RTL;
       836 RTL and 376 netlist registers without a partner. The first run on the same database
       gave 4,095 of 13,053, 24, 816 and 356; why the two runs differ was not looked into. The cause
       of the misses is in ``signoff/pending``: synthesis took register arrays for memories and
       widened them, so RTL names landed on other entries' contents.
   * - coverage, mutants
     - pass: lines 99.87%, branches 99.68%; mutants 29 of 30 and 17 of 20 in control
   * - goals
     - open: 952 lookups and 918 PTE reads per 1000 cycles against 1000

``--record`` added the audit's figures (55,904 timed endpoints, 8 exceptions) to
``runs/signoff.csv``; the other figures are unchanged.

ECO round on this database
--------------------------

``flow/eco.tcl`` of commit 664a965 on the routed base database (eight threads): extraction read the
same -67.4 ps setup as sign-off and -153.4 ps of hold (the two-corner session's ``clk_csr`` figure).
``repair_design`` added 5 buffers; setup repair resized 89 cells (82 Vt swaps, 7 up) and swapped pins
on 7, to +0.04 ps with the repair's estimates on the changed nets; hold repair added 689 buffers and
left -14.6 ps at a CSR scan input (RSZ-0064). 780 instances changed and 969 nets lost their wires.
The detailed route then ran a full first pass over the whole design (33 minutes, 43 GB), reported
3,291 nets with broken connectivity and crashed (segmentation fault). Commit b86cd35 clears every
signal wire before the route, which then starts from the incremental global route's guides.

The round again with commit b86cd35's ``flow/eco.tcl`` (every signal wire cleared before the route),
eight threads, 2 hours 33 minutes, 37.4 GB at its peak: the same repair as above (5 slew buffers, 89
resized cells, 689 hold buffers), then a full detailed route on the incremental global route's
guides. Its passes went from 32,456 violations to 5 after the sixth and stayed at the same 5 M4
spacing violations at the abutted macros through the twentieth (``5_route_drc_eco.rpt``); 709,500 um
of wire. ``do-finish`` of the variant ``eco`` wrote ``6_final.odb``; its GDS was not written.

``signoff run signoff/ptw.toml --only slack,electrical -j 8`` on that database (variant ``eco``):

.. list-table::
   :header-rows: 1

   * - item
     - base variant (full run)
     - after the ECO round
   * - setup, ``func`` at SS
     - -67.4 ps, 1,330 endpoints, TNS -21.3 ns
     - -124.7 ps, 101 endpoints, TNS -1.12 ns
   * - hold, ``func``
     - -9.1 ps at FF, -6.5 ps at TT
     - met at every corner
   * - hold, ``shift``
     - -15.2 ps at SS, -14.1 ps at TT, -14.9 ps at FF
     - met at every corner (worst hold +7.9 ps)
   * - slew over 320 ps
     - 59 pins at SS, 49 at TT, 52 at FF
     - 49 at SS, none at TT, 20 at FF
   * - ``scan_out`` port buffers
     - missing
     - missing (the stitch that adds them is not in this pass)

The new worst setup path is the walk table's clock-gate enable, from the core reset synchroniser
through two ``HB1xp67`` wire buffers (118 and 164 ps, slews of 170 and 240 ps) that the round's
repair inserted. The flow's ``DONT_USE_CELLS`` lists ``*xp*`` cells, yet the round placed three
``HB1xp67``; why was not looked into. The repair judged the nets that it made on wire-load
estimates (EST-0027). The context table's fill enable, the worst path before the round, now misses
by 31.7 ps.
