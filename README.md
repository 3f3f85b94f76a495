# Stromboli-PTW

Stromboli-PTW is the two-stage page-table walker shared by the four cores of one server cluster. It
takes stage-1 TLB misses from four core ports, walks the guest and host tables of a nested 4x4 walk with
stage-1 and stage-2 walk caches, a 64-line PTE line buffer and two leaf registers beside it, merges
walks to one prefix in an associative walk table, starts prefetch walks from a stride predictor per
core, and drops walks that a TLB invalidation hits. It is one hard block, `ptw`, in ASAP7 at 900 MHz
with 18 SRAM macros, placed 24 times on the chip. The block is closed flat as one level, so no
flat-timing script across levels is needed.

![Cell density at global route, fourth pass](runs/grt_fourth_density.png)

**Status: not signed off.** The RTL was opened once after its freeze at 00824ce, for one change window,
and frozen again at the RTL of commit 6ff726a (`doc/spec.rst`, "Frozen RTL and die outline", which
lists each change with its reason). The window fixed duplicate walks of one prefix, kept the register
copies for fan-out through synthesis, registered the reset into the clock-gate enables and the
context table's fill enables, and added two leaf registers that meet the throughput goals. Two new
architecture reviews (`doc/design_review.rst`) found faults that the bench showed: two cases of the
10-cycle hit bound failed in the `directed` run (rows RW9 and RW10). A second change window fixes both
and takes the TLBI key compare off the pending walk-cache fills, the worst setup path of the fourth
pass. No layout pass has built that RTL yet.

The fourth layout pass builds that RTL with the head's flow (`runs/grt_fourth.rst`): 50.96% starting
utilization of the frozen core, 8,664 hold buffers after the tree (10,116 on the third pass with the
flow of cd9968e, `runs/hold_classes.rst`), no overflow at global route, and setup at -95.7 ps there.
Its detailed route had not finished when this was written, so no layout figure below is from a
routed fourth pass. The last full sign-off run is the second pass's (base variant, configuration of
b86cd35): SIGNOFF OPEN with 22 checks passed (`runs/route_second.rst`, `runs/signoff.csv`). What is
open stands in `signoff/pending` with its figure.

## Targets and results

Each figure names its commit and run. "Frozen RTL" is the RTL of 00824ce; "RTL of the window" is
6ff726a.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.111 ns | fourth pass at global route: WNS -95.7 ps, TNS -23.1 ns (TLBI key copy into the pending stage-1 fill, 84 ps of clock skew against it; the second change window takes the TLBI key copies off the fills, not yet through layout); after the tree +0.4 ps on placement estimates. Second pass routed: -67.4 ps (sign-off), -124.7 ps after its ECO round | `runs/grt_fourth.rst`, `runs/route_second.rst` |
| AXI4-Lite clock | 2.222 ns, generated at the clock root | fourth pass at global route: -8.2 ps on one scan input of the CSR chain, the rest met with 238 ps or more | `runs/grt_fourth.rst` |
| hold | 8 ps uncertainty | fourth pass at global route: +2.2 ps at FF. Second pass after its ECO round: met in both modes at every corner (sign-off) | `runs/grt_fourth.rst`, `runs/route_second.rst` |
| hold buffers | (none) | 8,664 after the tree on the fourth pass; 10,116 on the third; 6,793 on a trial of the tree step with the two hold fixes on the third pass's synthesis | `runs/hold_classes.rst` |
| insertion delay, skew | 420 ps, 80 ps | second pass routed SPEF: SS 385.2 ps from the clock pin, skew 88.1 ps (miss); FF 250.1 ps and 72.3 ps. Not measured on the fourth pass | `make check-clock`, `runs/route_second.rst` |
| lookups per 1000 cycles (own counters) | at least 1000 | 1000 at seed 1 with the RTL of the window (952 frozen RTL); over workload seeds 1 to 30 lowest 578, median 998 (on 793fd10, the same RTL) | bench `+test=workload`, sign-off's bench check on 3a3844f |
| PTE reads per 1000 cycles | at least 1000 | 1000 at seed 1 (918 frozen RTL); over seeds 1 to 30 lowest 475, median 996 | the same |
| hit latency | at most 10 cycles for a request that hits both walk caches and the line buffer | second change window: 7 to 9 cycles for a hit that joins a walk waiting for the general scheduler (RW9, 11 before), 7 for a second request of one core for a warm page (RW10, 14 before); up to 18 for a hit that meets two or more other lookups, which the specification leaves out of the bound (RW7) | bench `+test=directed`, `runs/hit_latency.rst` |
| cells | about 50,000 (limit file plans 100,000; the specification plans about 84,000 from trial synthesis at 24 entries) | 86,974 at synthesis, fourth pass; 97,175 standard cells at its global route, besides 5,500 taps | `runs/grt_fourth.rst`, `runs/size.rst` |
| die area | at most 41,330 um2 | 256.392 x 161.190 um, 41,327.8 um2 | `doc/spec.rst` |
| outline | 1.6:1 at 50% starting utilization | frozen core 254.232 x 159.030 um, 1.599:1; 50.96% with the RTL of the window, 50.95% from the synthesis of the second window's RTL (ac96292, 36034a1); 50.947% for the next window's RTL (f495d22, not in the layout) | `runs/grt_fourth.rst` |
| SLVT share | at most 25% of cells | 9.03% on the routed second pass; not measured on the fourth | `make check-vt` |
| scan | eight chains, one for `clk_csr` | eight chains, each clock gate's flops in turn; shift simulated on the routed second pass only | `make check-scan` |
| coverage | 90% of lines and branches | 99.88% of lines, 99.70% of branches on 809a8c9 (the RTL of the window, before the failing review cases). Next window's RTL (f495d22, run on 15abacf): sign-off's coverage check passes with two uncovered branches (`context_table.sv:206`, `walk_sequencer.sv:706`) | `make test` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 on dc6e68f; two of its four survivors now have a test that kills them. Not measured on the RTL of the window. Next window's RTL (f495d22, run on 15abacf): 28 of 30 and 16 of 20 in control, six survivors (leaf-register context tag and load target, the slow mark's clear, the allocation branch of the per-walk flags as seen by `context_external`, a walk's issued flag and a match term of the late-join OR), none yet answered by a better test | `make test` |
| idle standard-cell power | at most 15% of full load | 14.6% at SS on the routed second pass; not measured on the fourth | `make check-idle-power` |
| static IR drop | 3% per rail | 5.17% on the routed second pass (miss); the denser grid read 2.00% and 1.66% on that pass's wiring; not yet routed | `runs/route_second.rst`, `runs/ir_grid_trial.rst` |
| revision B | pin move within 3% of instances, clock cells unchanged, insertion within 5 ps | ECO trial on the second pass's routed ECO round, stopped before the detailed route: 180 instances touched (0.19%), L2 and core-response ports +0.4 ps setup and +10.2 ps hold after repair on placement estimates; every clock cell unchanged, insertion within 1.49 ps at SS and 1.18 ps at FF (before routing) | `make revb`, `make check-revb`, `make check-touched`, `runs/revb_eco_trial.rst` |

## Known weaknesses

- The fixes of rows RW9 and RW10 in the second change window (a demand that joins a slow walk
  restarts it on a fast shape; a second request of a core follows the request that holds its waiter
  slot) change the architecture. The review of their sections (rows RV1 to RV14) found one RTL fault:
  a demand searched while a step of the slow walk was in its D stage only joined, so the hit bound
  failed (13 cycles in the `restart_bound` run, 11 for a follower in the `follow` run, counted as the
  documents count). Such a walk is now restarted unless its D-stage step reads the L2 or waits on a
  host key. A slow walk whose second stage-1 compare or its register-file write is pending still
  cannot be restarted. A restart in the R cycle of the walk's stage-2 cache step left the entry
  holding that step's host key, and in the `restart` run a later walk of that key was never
  answered. The walk is no longer restarted in that cycle (f495d22). These two restart changes are the
  next window's RTL and are not in the current layout. The pipeline Murphi model covers the followers
  but not the restart.
- The bench's latency figure counts one cycle fewer than the documents do, so the `workload` run and
  the single-hit check of `directed` would pass an 11-cycle hit. The `leaf` run counts as the documents
  do. The eight-cycle window of "meeting" another lookup is fitted to the traces of
  `runs/hit_latency.rst`, not proven.
- The requirements bound every hit that hits both walk caches and the line buffer; the specification
  bounds only a hit that meets at most one other lookup (row RW7), because one line-buffer port cannot
  serve a burst of hits. Hits that met two or three lookups took 18 cycles.
- The line buffer is direct-mapped, so a page whose stage-1 and stage-2 leaf lines share a set never
  hits both and never gets the bound. Fourteen of 30 workload seeds stay between 565 and 856 lookups
  per 1000 cycles because of such conflicts; sign-off's run uses seed 1.
- The worst setup path at global route (-95.7 ps) is the TLBI key copy's compare against the pending
  stage-1 walk-cache fill, 20 cells in one cycle with 84 ps of clock skew against it; it needs an RTL
  register, and the RTL is frozen.
- Starting utilization is 50.96% of the frozen core, 17 um2 under the band's edge. Synthesis areas of
  RTL versions a few gates apart spread over about 150 um2, so a small RTL change can cross 51%.
- The incremental ECO round has not been through a detailed route on a whole database: holding the
  clock nets special stopped or crashed the router (`runs/eco_incremental_trial.rst`), so it routes with
  every net regular and `make check-eco-clock` compares the clock wires afterwards. Whether the router
  leaves them alone is not known yet. Revision B's ECO routes the same way.
- The input ports are the largest class of hold buffers (5,534 of 10,116 on the third pass, 5,003 of
  6,793 with both fixes): the port registers sit up to 66 ps after the mean clock arrival from which
  the inputs are launched. A tree with less spread or port registers clocked early is not tried.
- With both corners in one session, `clk_csr`'s source latency still mixes the root's delay of the
  two corners (about 60 ps at FF), so the flow repairs some `clk_csr` hold misses that sign-off does
  not see.
- The denser grid's bump points were written from the third pass's placed database; IR drop on a
  routed denser grid is not measured.
- Revision B's budgets were not shown to bind in an early sign-off run (`runs/revb_eco_trial.rst`), and
  `signoff/ptw_revb.toml` holds its own copy of the bump points.
- The two `rtl` counts of the second pass's two runs differ because the points that the proof leaves
  undecided rest on random runs (`signoff help logic`); not rerun to confirm.
- Mutants that survive the bench of dc6e68f and still have no killing test: the issued flag of a new
  walk-table entry stuck at 1, and the relookup pulse of a dropped waiter; both are argued to change
  no output, which the mutant check's proof did not decide.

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
| `make cts`, `grt`, `route` | clock tree, global route, detailed route with fill cells |
| `make eco`, `final` | the scripted ECO round on the routed database (`flow/eco.tcl`: repair with extracted parasitics and the dont-use list, only the changed nets' wires removed and routed again), then the final report and GDS, all in the flow variant `eco`, which sign-off reads (`-D variant=base` judges the route before the round) |
| `make check-eco-clock` | every clock net's pins and wire after the ECO round against the routed database it started from |
| `make check-copies` | every register copy for fan-out is a flip-flop of its own in the synthesised netlist |
| `make revb`, `revb-final` | revision B: the ECO on revision A's final database (`flow/revb_eco.tcl`: the L2 pins to the north edge, the port paths repaired with the clock tree held, only the changed nets routed again), then its final report and GDS, in the flow variant `revb` |
| `make views` | the hand-off views of both revisions in `build/views/reva` and `build/views/revb`: GDS, LEF, Liberty for each corner written a session each, netlist, SPEF, SDC and pin order (`doc/pins_reva.csv`, `doc/pins_revb.csv`) |
| `make signoff` | every stage from a clean checkout, the views, `signoff run`, and the project's own checks |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-clock` | insertion delay and skew at every register and macro clock pin, each corner in a session |
| `make checks` | scan shift, outputs after reset, SLVT share, utilization, idle power and the clock tree, on `CHECK_ODB` (default the final database) |
| `make check-revb` | revision B's clock cells against revision A's, and the insertion at every register and macro clock pin within 5 ps of revision A's at SS and FF |
| `make check-touched` | the instances that revision B's ECO added, resized, moved or removed, against 3% of revision A's |
| `make revb-trial` | the revision-B pin move on the placed database, counted against 3% of instances |
| `make check-cases`, `make check-script-cases` | the project's checks on their broken inputs |
| `make model` | both Murphi models |

CI (`.ci/run`) runs `make test`, `make place` with its checks, `signoff run --early` on the placed
database, the floorplan and scan check, the quick own checks on the placed database and four of their
broken inputs. The tree, routing, the ECO round and the full sign-off run are `make signoff`, outside
CI. A dry run of `.ci/run` on a clean clone of 93f7e7f, with an empty build folder, an empty HOME and
no other environment than PATH and PDK_ROOT, gave "9 passed, 0 failed" in 49 minutes: `make test`
ended SIGNOFF PARTIAL with bench, coverage and mutants open on the pending rows of the `directed`
run's two hit-bound misses, and the utilization check read 50.96%. The commits after it change the
records and the documents only.

`build/` is where every stage writes. A stage is redone when its inputs' content changes.
