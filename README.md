# Stromboli-PTW

Stromboli-PTW is the two-stage page-table walker shared by the four cores of one server cluster. It
takes stage-1 TLB misses from four core ports, walks the guest and host tables of a nested 4x4 walk with
stage-1 and stage-2 walk caches and a 64-line PTE line buffer, merges walks to one prefix in an
associative walk table, starts prefetch walks from a stride predictor per core, and drops walks that a
TLB invalidation hits. It is one hard block, `ptw`, in ASAP7 at 900 MHz with 18 SRAM macros, placed 24
times on the chip. The block is closed flat as one level, so no flat-timing script across levels is
needed.

![Cell density after global routing, commit 4e07a1e](runs/route_first.png)

**Status: not signed off.** The first full pass took commit 4e07a1e through the clock tree and global
routing. Detailed routing stopped in its first pass on 35 SRAM and register-file pins that the router
could not reach (`runs/route_first.rst`), so there is no routed database, GDS or full sign-off run yet.
The RTL is not frozen: the head (00824ce) carries later RTL changes, made for a failing bench case and
for throughput, that no layout has taken yet. With `WALK_ENTRIES` at 24, the smallest accepted size, the
design is still about 33,000 cells over the planned 50,000.

## Targets and results

Each figure names the commit and run that made it. "Head" means the RTL of commit 00824ce, unchanged since, with the bench of commit 8fff9fb; `make test` on a clean clone of 8fff9fb gave the bench, coverage and mutant figures.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.111 ns | placed WNS -20.6 ps, 3 failing endpoints (ideal clocks); after the tree +0.7 ps on placement estimates and -60.0 ps (TNS -6.07 ns) on global-route parasitics, with no repair at global route; head placed +15.6 ps, 0 failing (four threads) | `runs/place_fifth.rst`, `runs/route_first.rst`, commit 4e07a1e; head |
| AXI4-Lite clock | 2.222 ns, generated at the clock root | met at placement with ideal clocks | `runs/place_fifth.rst` |
| hold | 8 ps uncertainty | +2.5 ps after the tree in the flow's two-corner view, with 10,169 hold buffers, part of them for a two-corner phantom; -4.4 ps on global-route parasitics | `runs/route_first.rst` |
| insertion delay, skew | 420 ps, 80 ps | SS 418.1 ps and 60.9 ps, FF 261.6 ps and 53.3 ps after the tree, placement parasitics | `make check-clock`, `runs/route_first.rst` |
| lookups per 1000 cycles (own counters) | at least 1000 | 952 (head RTL and bench); 907 on the head RTL with the earlier window, opened 600 cycles in during the cold first pass; 822 on 4e07a1e | bench `+test=workload` |
| PTE reads per 1000 cycles | at least 1000 | 918 (head); 867 with the earlier window; 812 on 4e07a1e | bench `+test=workload` |
| hit latency, meeting at most one other lookup | at most 10 cycles | at most 10 in every bench run on the head; 4e07a1e misses it at workload seed 13 (18 cycles), which the head fixes | bench |
| cells | about 50,000 (limit file plans 100,000) | 83,831 at synthesis (head); 82,790 placed and 94,532 after the tree (4e07a1e) | `runs/size.rst`, `runs/place_fifth.rst` |
| SLVT share | at most 25% of cells | 10.7% after the tree | `make check-vt`, `runs/checks.rst` |
| outline | 1.6:1 at 50% starting utilization | core 253.5 x 158.5 um, 1.600:1, 49.98% at the start | `make check-util`, `runs/checks.rst` |
| scan | eight chains, one for `clk_csr` | eight chains through every flop after the tree, shift simulated | `make check-scan`, `runs/checks.rst` |
| outputs after reset | no unknown control output | 18 outputs known in every cycle after each reset, on the tree database | `make check-x`, `runs/checks.rst` |
| coverage | 90% of lines and branches | lines 99.87%, branches 99.68%, no exclusion | `make test`, commit 8fff9fb |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 17 of 20 in control (85%) | `make test`, commit 8fff9fb |
| idle standard-cell power | at most 15% of full load | 14.3% at SS, 8.8% at TT, placed netlist of 03464d6 | `make check-idle-power`, `runs/checks.rst` |
| static IR drop | 3% per rail | not measured: no routed database | |
| revision B | pin move within 3% of instances | trial on a placed database: 87 instances (0.11%) | `make revb-trial`, `runs/revb_trial.rst` |

What is open stands in `signoff/pending` with its figure. The next pass takes the head RTL through the
flow with the macro pin access fixed; the RTL freeze and the die outline of the frozen netlist come with it.

## Known weaknesses

- The flow's repair after the tree holds both corners in one session, which gives `clk_csr` paths a
  hold miss that one corner alone does not show (-154 ps against -31 ps). Part of the 10,169 hold
  buffers serves it, and one scan path then misses setup by 5.6 ps on global-route parasitics.
- Insertion delay at SS has 1.9 ps of margin before routing.
- Idle power was measured on a placed netlist of 03464d6 with 0.7 points of margin at SS; the tree's
  free-running branches come on top.
- The workload run in sign-off uses seed 1 only. The hit-latency miss of 4e07a1e at seed 13 was found
  by a rebuild of the bench run over seeds 1 to 30 outside sign-off, which the head passes.
- A mispredicted result write can leave two walks of one prefix (review row I1).
- Mutants that survive the bench of 8fff9fb: one bit of a TLBI key copy inverted (`inval_port`), one
  line-buffer fill-set bit stuck (`line_buffer`), the issued flag of a new entry stuck at 1
  (`walk_table`), and in control logic the context-present term of the issue check, the stage-1
  walk-cache set clear of a TLBI by address, and the relookup pulse of a dropped waiter.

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
| `make cts`, `grt`, `route`, `final` | clock tree, global route, detailed route with fill, final report and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty for each corner written a session each, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout, the views, `signoff run`, and the project's own checks |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-clock` | insertion delay and skew at every register and macro clock pin, each corner in a session |
| `make checks` | scan shift, outputs after reset, SLVT share, utilization, idle power and the clock tree, on `CHECK_ODB` (default the final database) |
| `make revb-trial` | the revision-B pin move on the placed database, counted against 3% of instances |
| `make check-cases`, `make check-script-cases` | the project's checks on their broken inputs |
| `make model` | both Murphi models |

CI (`.ci/run`) runs `make test`, `make place` with its checks, `signoff run --early` on the placed
database, the floorplan and scan check, the quick own checks on the placed database and three of their
broken inputs. The tree, routing and the full sign-off run are `make signoff`, outside CI. The first
pass stopped in detailed routing, so `make route`, `final`, `views` and `signoff` fail today.
A dry run of `.ci/run` on a clean clone of 00824ce, with an empty build folder and an empty HOME,
gave "9 passed, 0 failed" in 41 minutes; the bench of the later commits was checked by
`signoff run --only lock,design,bench,coverage,mutants` on a clean clone.

`build/` is where every stage writes. A stage is redone when its inputs' content changes.
