# Stromboli-PTW

Stromboli-PTW is the two-stage page-table walker shared by the four cores of one server cluster. It
takes stage-1 TLB misses from four core ports, walks the guest and host tables of a nested 4x4 walk with
stage-1 and stage-2 walk caches, a 64-line PTE line buffer and two leaf registers beside it, merges
walks to one prefix in an associative walk table, starts prefetch walks from a stride predictor per
core, and drops walks that a TLB invalidation hits. It is one hard block, `ptw`, in ASAP7 at 900 MHz
with 18 SRAM macros, placed 24 times on the chip. The block is closed flat as one level, so no
flat-timing script across levels is needed.

![Cell density of revision A's seventh pass at global route](runs/route_seventh_grt_density.png)

**Status: revision A is signed off; revision B is not, and release 1.0 is not made.** Sign-off run
A15 (`signoff run signoff/ptw.toml -j 14 --record` on 20f432f) gave `SIGNOFF PASS ptw` on the seventh
layout pass, which builds the RTL of 80cbff7: every event counter adds up to four events in a cycle, and
every ready output goes low one cycle before the logic behind it enters reset (specification, frozen
RTL and die outline). Both defects have a bench test that fails on the earlier RTL and passes on this
one (`counter_bursts` in the `tables` run, `reset_ready` in the `reset` run). The pass is recorded in
`runs/route_seventh.rst`, and A15's figures are the ptw lines of `runs/signoff.csv`. Two mutants of
sign-off's draw survive with the bench of bfa1b8a, both argued equivalent (`runs/survivors.rst`). Revision B's round on the seventh pass (`runs/revb_seventh.rst`) moved the pins,
repaired the port paths and routed the changed nets, but its routes of the router's corner-spacing
markers did not converge, so it has no final database. Revision A's views
(`make views-reva`) were written from the signed-off database. Not done: revision B's final database,
its checks, views and sign-off, `make signoff` from a clean checkout and `signoff run --release` on
either configuration.

## Targets and results

### Seventh pass (RTL 80cbff7)

Figures of revision A's final database built by the flow of 20f432f: sign-off run A15 on 20f432f and
`make checks` on the same database (`runs/route_seventh.rst`).

| target | limit | seventh pass | run |
|---|---|---|---|
| core clock at SS | 1.111 ns | pass: +7.47 ps (`u_state_b`'s register file to `u_walk_sequencer.r_descriptor[10]`) | sign-off `slack` (A15) |
| hold | 8 ps uncertainty | pass in both modes at SS, TT and FF: worst +3.23 ps at FF (`u_l2_port.queue_line[0][32]`'s scan input) | sign-off `slack` (A15) |
| slew, capacitance, port buffers | SDC 320 ps | pass, 13 of 13 items (worst slew 307.1 ps) | sign-off `electrical` (A15) |
| insertion delay, skew | 420 ps, 80 ps at SS and FF | pass: SS 377.8 ps, skew 75.0 ps; FF 235.5 ps, 50.6 ps | `make check-clock` |
| clock wires kept by the ECO round | every clock net | 990 of 990 unchanged | `make check-eco-clock` |
| lookups and PTE reads per 1000 cycles | at least 1000 | 1000 and 1000 at seed 1, for the traffic given in the sixth pass's rows | sign-off `bench` (A15) |
| cells | about 50,000 (specification plans about 84,000) | 86,709 at synthesis (sign-off's count), 96,537 standard cells in the final database | sign-off (A15), `make check-vt` |
| outline | 1.6:1 at 50% | 1.599:1, 50.89% | `make check-util` |
| SLVT share | at most 25% | 8.40% | `make check-vt` |
| idle standard-cell power | at most 15% of full load | 14.0% at SS (4.0211 of 28.6911 mW) | `make check-idle-power` |
| scan, outputs after reset | eight chains | eight chains shift through (1,923 x 6, 1,918, 105 on `clk_csr`); every control output known in all 1,232 cycles | `make check-scan`, `check-x` |
| static IR drop | 3% per rail | pass: VDD 2.02% (14.1 mV), VSS 1.67% (11.7 mV) | sign-off `ir` (A15) |
| coverage | 90% of lines and branches | pass: lines 99.88%, branches 99.70% | sign-off `coverage` (A15) |
| mutants | 85% of 30, 70% of 20 in control | pass: 28 of 30 (one proved equivalent, one set aside), 19 of 20 in control; with the bench of bfa1b8a 29 of 30, survivors 9 and 93 argued equivalent in `runs/survivors.rst` | sign-off `mutants` (A15; `--only lock,design,bench,coverage,mutants` on bfa1b8a) |
| gate-level simulation | every bench run on both netlists | pass, 24 of 24 items | sign-off `gatesim` (A15) |
| lock, size, placement, structure, design, grid, crossings, LVS, parasitics, corners, equivalence, DRC, routing, macros, power, `rtl`, clocks, SDC, constrained, exceptions, goals | sign-off's bars | pass (`rtl` with 123 of 43,257 compare points on random runs, the four constant bits of `side_state`) | sign-off (A15) |

### Sixth pass (RTL 0ff3930)


Layout and timing figures are the sixth pass's (RTL 0ff3930), on the ECO variant, which was revision
A's final database on that RTL; they are to be measured again on the seventh pass. Rows marked A12 come from the sign-off run of the layout checks on the ECO variant of
c8a459f (`signoff run signoff/ptw.toml --only lock,design,placement,size,structure,grid,equiv,parasitics,electrical,slack,corners,lvs,drc,routing,macros,power,ir,gatesim -j 12`),
whose netlist differs from b552965's only in the seven clock buffers' threshold-voltage variants; the
clock, idle power and other own-check rows come from `make checks` on the ECO variant of b552965.
Rows marked A11 come from the routed base variant's full run (`signoff run signoff/ptw.toml -D
variant=base -j 13 --record` on 12b2160), whose netlist differs from the ECO variant's only in fifteen
cells' threshold-voltage variants. Revision B has no final database on the sixth pass
(`runs/revb_sixth.rst`). Function figures are on the RTL of 0ff3930 unless a row names 80cbff7.

| target | limit | revision A | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.111 ns | pass: +8.3 ps at SS in `func` (`u_walk_sequencer.read_stage_fresh`); the base variant missed by 4.4 ps on 5 endpoints before the ECO round's one swap to SLVT | sign-off `slack` (A12; base: A11) |
| hold | 8 ps uncertainty | pass at SS, TT and FF in both modes: worst +3.3 ps at FF (`u_predictor1`'s SRAM address pins); the base variant missed by 2.1 ps there before the round's seven swaps to slower variants | sign-off `slack` (A12; base: A11) |
| slew, port buffers | SDC 320 ps, every digital port | pass at SS, TT and FF in both modes (repair at global route with a 15% slew margin) | sign-off `electrical` (A12, A11) |
| hold buffers | (none) | 7,478 after the tree, 209 more at global route (7,057 and 212 on the fifth pass) | `runs/route_sixth.rst` |
| insertion delay, skew | 420 ps, 80 ps at SS and FF | pass: SS 377.3 ps, skew 75.8 ps (earliest `u_line_buffer.u_leaf_registers.key[0][7]`, latest `u_predictor1`'s SRAM); FF 240.3 ps, 61.5 ps; 86.4 ps at SS before the round's seven clock-buffer swaps | `make check-clock` (b552965) |
| clock wires kept by the ECO round | every clock net | 975 of 975 clock nets unchanged; the round compares every signal net's wire (98,912) and changed none | `make check-eco-clock`, `flow/eco_vt.tcl` (b552965) |
| lookups per 1000 cycles (own counters) | at least 1000 | 1000 at seed 1 (3,004 lookups in 3,004 cycles, also on 80cbff7), which holds for warm hits without line-buffer set conflicts, half of them joining, on sequential pages or a stride of 8 pages; miss for other traffic: a stride of 37 pages or random pages gave 960 to 973, and over workload seeds 1 to 30 lowest 578, median 998 (on 793fd10, not measured again on 0ff3930) | sign-off `bench` (A11); the workload run on 80cbff7 |
| PTE reads per 1000 cycles | at least 1000 | 1000 at seed 1 (also on 80cbff7), for the same traffic as above; miss for a stride of 37 pages or random pages (954 to 960), and over seeds 1 to 30 lowest 475, median 996 (on 793fd10, not measured again) | the same |
| hit latency | at most 10 cycles for a request that hits both walk caches and the line buffer | miss: the bound holds only for a hit that meets at most one other lookup (the `joins` run's restart-bound and follower sections check it and pass); a crowded hit has no bound, and the worst figure found is 22 cycles (three hits on cores 0 to 2 at edges t, t+2 and t+4 and a fourth request for the third hit's page 12 to 14 cycles later, interface notes, core ports) | sign-off `bench` (A11); crowded-hit figure from a sweep outside the bench, not repeated here |
| cells | about 50,000 (limit file plans 100,000; the specification plans about 84,000 from trial synthesis at 24 entries) | 86,990 at synthesis; 97,082 standard cells in the final database, besides 5,500 taps | `make check-vt` |
| die area | at most 41,330 um2 | 256.392 x 161.190 um, 41,327.8 um2 | `doc/spec.rst` |
| outline | 1.6:1 at 50% starting utilization | frozen core 254.232 x 159.030 um, 1.599:1; 50.95% | `make check-util` |
| SLVT share | at most 25% of cells | 7.06% of 97,082 standard cells | `make check-vt` |
| idle standard-cell power | at most 15% of full load | 13.5% at SS (3.8455 of 28.5885 mW) | `make check-idle-power` (b552965) |
| scan | eight chains, one for `clk_csr` | eight chains shift through on the ECO variant's final netlist (seven of 1,917 to 1,923 flops, one of 104 on `clk_csr`); every control output known in all 1,232 cycles after reset | `make check-scan`, `make check-x` |
| coverage | 90% of lines and branches | pass: lines 99.88%, branches 99.71% (two uncovered) | sign-off `coverage` (A11) |
| mutants | 85% of 30, 70% of 20 in control | pass: 30 of 30, 19 of 20 in control; the survivor, mutant 93, is argued equivalent in `runs/survivors.rst` | sign-off `mutants` (A11, and an `--only` run on 0ff3930, `runs/route_sixth.rst`) |
| equivalence, parasitics, corners, crossings | sign-off's bars | pass (crossings on the base variant) | sign-off (A12; crossings A11) |
| LVS | sign-off's bar | pass, 7 of 7 items | sign-off `lvs` (A12, A11) |
| placement, grid, structure, size, design | sign-off's bars | pass | sign-off (A12, A11) |
| DRC, routing | sign-off's deck and bars | pass, 3 of 3 and 6 of 6 items | sign-off `drc`, `routing` (A12; A11 on the base variant) |
| macros, power | sign-off's bars | pass | sign-off (A12, A11) |
| static IR drop | 3% per rail, every SRAM at 2 mW | pass (base: VDD 2.01%, 14.1 mV; VSS 1.67%, 11.7 mV) | sign-off `ir` (A12; figures A11) |
| gate-level simulation | every bench run on both netlists | pass, 24 of 24 items | sign-off `gatesim` (A12, A11) |
| `rtl` | sign-off's bar | pass, 7 of 9 items, the other two only the pending rows, under which nothing failed (removed): the four constant bits of `u_walk_sequencer.side_state` are listed as replaced by synthesis, so what they feed and 127 of 43,247 compare points rest on the random runs | sign-off `rtl` (`--only rtl` on b552965; A11 on the base variant was open) |
| clocks, SDC, constrained, exceptions, goals | sign-off's bars | pass (levels and faults not applicable) | sign-off (A11) |

## Known weaknesses

- The ECO round's margins are small: on the seventh pass it ended at +7.47 ps of setup and +3.23 ps
  of hold in sign-off's view (A15). It fixed the one input hold miss by making three of the capture
  register's clock buffers faster, and its hold judgement of the inputs rests on choosing the fast
  corner's reference register as sign-off does. Neither correction of its view is exercised by a case
  that `make check-cases` runs.
- The tree itself leaves a sink spread of 85.5 ps at SS with derates on the seventh pass (limit 80 ps
  of skew). The ECO round closes it by swapping nine clock buffers' threshold voltage (78.7 ps with
  derates, 75.0 ps of skew in `make check-clock`, from `u_l2_port.queue_line[2][42]` to
  `u_core_port2.rsp_data[33]`), with 5 ps to spare; the tree builder's balance is not worked. The tree also clocks the walk table before the
  sequencer, which is skew against the walk-table key loads.
- The ECO round fixes only what threshold-voltage swaps can reach (`flow/eco_vt.tcl`). A larger miss
  would need the held-route round of `flow/eco.tcl`, whose route cannot see corner spacing against
  held special wires (the fifth pass's 954 corner-spacing markers, `runs/route_fifth.rst`), or that
  round with every signal net routed again (`ECO_ROUTE_SIGNALS`, written but never run).
- The ECO round's checks were seen to fail on broken inputs only in scratch trials
  (`runs/route_sixth.rst`: two that lost wires, one with a buffer resized to another footprint), not
  in a case that `make check-cases` runs. The round's swaps are judged with both corners loaded in one
  session, and its margins (5 ps setup, 3 ps hold) are small.
- The global route step's repair took 43 minutes, most of it at about 30 s a move once the worst
  slack was past -12 ps on global-route parasitics.
- The bench's older latency figure counts one cycle fewer than the documents do, so the `workload` run
  and the single-hit check of `directed` would pass an 11-cycle hit. The `leaf`, `joins` and
  `survivors` runs count as the documents do. The eight-cycle window of "meeting" another lookup is
  fitted to the traces of `runs/hit_latency.rst`, not proven.
- The requirements bound every hit that hits both walk caches and the line buffer at 10 cycles, and
  the block misses that for crowded hits: the bound holds only for a hit that meets at most one other
  lookup (row RW7), because one line-buffer port cannot serve a burst of hits. A crowded hit has no
  bound, and the worst figure found is 22 cycles (interface notes, core ports, with the traffic). The
  bench has no run that produces a crowded hit, so that figure was not measured by a project run.
- The workload run compares COUNT14 with the handovers in its window moved by 0 to 3 cycles, loose
  enough that the lost counts of four-handover bursts passed it; the `counter_bursts` test checks them
  exactly. No test checks a response or an AXI4-Lite B or R transfer completing at the first edge at
  which the logic behind it is in reset (`runs/rtl_reset_counters.rst`).
- The line buffer is direct-mapped, so a page whose stage-1 and stage-2 leaf lines share a set never
  hits both and never gets the bound. Fourteen of 30 workload seeds stay between 565 and 856 lookups
  per 1000 cycles because of such conflicts (measured on 793fd10, not again on 0ff3930); sign-off's
  run uses seed 1.
- Starting utilization is 50.95% of the frozen core, 20 um2 under the band's edge, about the spread of
  one synthesis to the next.
- The input ports are the largest class of hold buffers: the port registers sit up to 66 ps after the
  mean clock arrival from which the inputs are launched. A tree with less spread or port registers
  clocked early is not tried.
- With both corners in one session, `clk_csr`'s source latency still mixes the root's delay of the
  two corners (about 60 ps at FF), so the flow repairs some `clk_csr` hold misses that sign-off does
  not see (the ECO round's trial swapped one register for such a miss, `csr_rdata[1]` at -2.15 ps in
  the flow's view, which sign-off did not report).
- The SDC written by the flow names the port budgets' reference pins, and OpenROAD stops with ORD-2018
  (or a crash in the arrival search) when a session sources the project's SDC over it. The route stage
  strips them from `5_route.sdc`, and the stages that time the ports source the project's SDC again.
- Revision B's round has no final database (`runs/revb_seventh.rst`, seventh pass). Its held route
  cannot see corner spacing against the held nets, and left 264 new markers in the router's check,
  234 of them corner spacing. Routing the markers' nets again with the held shapes around the markers
  as obstructions (`flow/revb_step.tcl`) clears those markers and makes new ones further along the
  same nets: 198, 168 and then 181 after three routes, when the run was stopped as not converging.
  The held routes need the machine to themselves (23 to 30 GB). Revision B's views are still those of
  the fifth pass; `doc/pins_revb.csv` is the sixth pass's pin move, and the seventh pass's revision A
  pins changed the east-edge order that revision B keeps.
- Three mutants of sign-off's draw on 80cbff7 survived A15. Mutant 4 (the stale-bit clear of
  context-table entry 3) is now caught by case S5 of the `survivors` run: sign-off's `bench`,
  `coverage` and `mutants` checks on bfa1b8a pass with 29 of 30 over all modules. Mutant 9 (the event
  counters' clock-gate enable held on) changes only clock power while the counters are frozen, and
  mutant 93 (the context-fault kind written in an entry's allocation cycle) is the same change as in
  earlier draws. Both are argued equivalent in `runs/survivors.rst`, which the mutant check's proof did
  not decide. No bench run checks that the counters' clock gate closes while frozen. `gatesim` has not
  run with the present S5.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file, top `ptw` |
| `sim/` | behavioural models of the SRAM macros and of the kit's clock-gate cell, for simulation only |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the walk table's messages and of its allocation pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the Tcl hooks: outline, macros, pins, power grid, taps, scan |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, models and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs on which the project's own checks are seen to fail |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and `tclsh` for the own checks and,
for `make model` only, Debian's `rumur`.
Only a run of `signoff` that ends in SIGNOFF PASS is a sign-off.

## Use

The test command is `make test`, which runs `signoff run signoff/ptw.toml --only lock,design,bench,coverage,mutants`.

| target | what it does |
|---|---|
| `make test` | the bench on the RTL, coverage and mutants |
| `make place` | synthesis, floorplan and placement, with the flow checks |
| `make cts`, `grt`, `route` | clock tree, global route with a repair on its parasitics (`flow/pre_grt.tcl`), detailed route with fill cells |
| `make base-final` | the routed base variant's final report and GDS, for sign-off with `-D variant=base` |
| `make eco`, `final` | the scripted ECO round on the routed database, then the final report and the GDS from the split DEF, all in the flow variant `eco`, which sign-off reads. With `ECO_VT_ONLY = 1` (the configuration's choice) the round is `flow/eco_vt.tcl`: extraction in a session of its own, setup and hold repaired by threshold-voltage swaps only, every wire kept and compared. Otherwise it is `flow/eco.tcl`: repair with the dont-use list, the changed nets unwired and routed again, the other nets held as special nets (`flow/eco_route.tcl`) or, with `ECO_ROUTE_SIGNALS = 1`, every signal net routed again with the clock nets held; then the router's check and routes of what it finds, each in a session of its own (`flow/eco_step.tcl`, `scripts/eco_route_loop.sh`) |
| `make check-eco-clock` | every clock net's pins and wire geometry after the ECO round against the routed database it started from |
| `make check-copies` | every register copy for fan-out is a flip-flop of its own in the synthesised netlist |
| `make revb`, `revb-final` | revision B: the ECO on revision A's final database (`flow/revb_eco.tcl`: the L2 pins to the north edge, the port paths repaired with the clock tree held, only the changed nets routed again; then the router's check and routes of what it finds, corner spacing included, with obstructions around the markers (`scripts/revb_route_loop.sh`, `flow/revb_step.tcl`)), then its final report and GDS, in the flow variant `revb` |
| `make views` (`views-reva`, `views-revb`) | the hand-off views of both revisions in `build/views/reva` and `build/views/revb`: GDS, LEF, Liberty for each corner written a session each, netlist, SPEF, SDC and pin order (`doc/pins_reva.csv`, `doc/pins_revb.csv`) |
| `make signoff` | every stage from a clean checkout, the views, both `signoff run` configurations side by side (seven cores each, logs in `build/signoff/`), and the project's own checks |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-clock` | insertion delay and skew at every register and macro clock pin, each corner in a session |
| `make checks` | scan shift, outputs after reset, SLVT share, utilization, idle power and the clock tree, on `CHECK_ODB` (default the final database) |
| `make check-revb` | revision B's clock cells and clock wires against revision A's, and the insertion at every register and macro clock pin within 5 ps of revision A's at SS and FF |
| `make check-touched` | the instances that revision B's ECO added, resized, moved or removed, against 3% of revision A's |
| `make revb-trial` | the revision-B pin move on the placed database, counted against 3% of instances |
| `make check-cases`, `make check-script-cases` | the project's checks on their broken inputs |
| `make model` | both Murphi models |

CI (`.ci/run`) runs `make test`, `make place` with its checks, `signoff run --early` on the placed
database, the floorplan and scan check, the quick own checks on the placed database and four of their
broken inputs. The tree, routing, the ECO rounds and the full sign-off run are `make signoff`, outside
CI. The last CI run on record (on f5ce52d) failed one step: the SLVT case, which swapped every second
two-input gate and every buffer to SLVT, came to only 24.5% on the sixth pass's placement, under the
25% limit, so the check passed it; the case now swaps every such gate (34.1%, and the check fails as it
must; `make check-script-cases CASES="slvt outline reset macro_shift"` on a970a8b). The other eight
steps passed there. A full dry run of `.ci/run` has not been repeated since 207a187.

`build/` is where every stage writes. A stage is redone when its inputs' content changes.
