# Stromboli-PTW

Stromboli-PTW is the two-stage page-table walker shared by the four cores of one server cluster. It
takes stage-1 TLB misses from four core ports, walks the guest and host tables of a nested 4x4 walk with
stage-1 and stage-2 walk caches, a 64-line PTE line buffer and two leaf registers beside it, merges
walks to one prefix in an associative walk table, starts prefetch walks from a stride predictor per
core, and drops walks that a TLB invalidation hits. It is one hard block, `ptw`, in ASAP7 at 900 MHz
with 18 SRAM macros, placed 24 times on the chip. The block is closed flat as one level, so no
flat-timing script across levels is needed.

![Cell density of revision A's final database](runs/route_fifth_final_density.png)

**Status: not signed off, and release 1.0 is not made.** Revision A's layout is the fifth pass
(`runs/route_fifth.rst`): the RTL of the second change window, frozen at e8c8031 (`doc/spec.rst`,
"Frozen RTL and die outline", lists each change with its reason), routed with no violation. Its ECO
round repairs setup and hold on extracted parasitics (+0.01 ps and +10.0 ps in its own view), but the
round's detailed route does not converge: twice it reached 1.48 million violations a third of the way
into its first pass and was stopped. So revision A's final database is the routed base variant, and
revision B, an ECO on revision A's final ECO database with the same route, has not been built. The
sign-off run of the base variant is `signoff run signoff/ptw.toml -D variant=base -j 8` on 9bff94a. It
had not ended when this was written, so it gave no verdict; what it had failed stands in
`signoff/pending` with its figure and cause, and the rows of `rtl` are still the second pass's.

The second change window's own review (rows RV1 to RV14, `doc/design_review.rst`) found an RTL fault
against the 10-cycle hit bound, which the `joins` run shows. Its fix is on branch `rvfix` (f495d22) and in
`doc/next_window/` as patches, outside this layout; it passes every bench run, coverage and mutants there and synthesises to 50.95%
of the frozen core.

## Targets and results

Revision A's figures come from the fifth pass, base variant (RTL e8c8031, commit 9bff94a's flow for
the final steps), unless the row names another run. Revision B has not been built (see above).

| target | limit | revision A | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.111 ns | -117.3 ps, 2,219 endpoints, TNS -64.1 ns (sign-off, miss); the unrouted ECO round's repair reads +0.01 ps in its own view | sign-off `slack`, `runs/route_fifth.rst` |
| hold | 8 ps uncertainty | -7.7 ps at SS on one shift path, -2.4 ps at FF on 16 SRAM inputs (sign-off, miss) | sign-off `slack` |
| slew | SDC 320 ps | 109 pins over at SS, 142 at FF, worst 371 ps (miss) | sign-off `electrical` |
| hold buffers | (none) | 7,057 after the tree (8,664 on the fourth pass, 10,116 on the third) | `runs/route_fifth.rst`, `runs/hold_classes.rst` |
| insertion delay, skew | 420 ps, 80 ps at SS and FF | extracted: SS 391.9 ps, skew 88.3 ps (miss); FF 253.1 ps, 69.7 ps | `make check-clock` |
| lookups per 1000 cycles (own counters) | at least 1000 | 1000 at seed 1; over workload seeds 1 to 30 lowest 578, median 998 (on 793fd10) | sign-off's bench check on 8477c51 |
| PTE reads per 1000 cycles | at least 1000 | 1000 at seed 1; over seeds 1 to 30 lowest 475, median 996 (on 793fd10) | the same |
| hit latency | at most 10 cycles for a request that hits both walk caches and the line buffer | 11 to 13 cycles for a demand that joins a slow walk in a D-stage cycle (`joins`, miss, fixed on `rvfix`); 7 to 9 otherwise; up to 18 for a hit that meets two or more other lookups, which the specification leaves out of the bound (RW7) | bench `+test=joins`, `runs/hit_latency.rst` |
| cells | about 50,000 (limit file plans 100,000; the specification plans about 84,000 from trial synthesis at 24 entries) | 86,641 at synthesis; 95,596 standard cells at global route, besides 5,500 taps | `runs/route_fifth.rst`, `runs/size.rst` |
| die area | at most 41,330 um2 | 256.392 x 161.190 um, 41,327.8 um2 | `doc/spec.rst` |
| outline | 1.6:1 at 50% starting utilization | frozen core 254.232 x 159.030 um, 1.599:1; 50.95% | `make check-util` |
| SLVT share | at most 25% of cells | 8.95% | `make check-vt` |
| idle standard-cell power | at most 15% of full load | 14.0% at SS, 9.9% at TT | `make check-idle-power` |
| scan | eight chains, one for `clk_csr` | eight chains shift through on the final netlist | `make check-scan` |
| coverage | 90% of lines and branches | open while `joins` fails; on e8c8031 with the runs before it, passed with two uncovered branches | `make test` |
| mutants | 85% of 30, 70% of 20 in control | open while `joins` fails; on e8c8031 before it, 30 of 30 and 19 of 20 with the `survivors` cases | `make test`, `runs/survivors.rst` |
| static IR drop | 3% per rail, every SRAM at 2 mW | VDD 2.02%, VSS 1.67% on the routed denser grid | sign-off `ir` |
| equivalence, LVS, parasitics, corners, power | sign-off's bars | pass | sign-off run of the base variant |
| DRC, routing, macros | sign-off's deck and bars | pass: no router violation, the deck clean on the 89 of 442 windows that it drew, macro pins paired | sign-off run of the base variant |
| gate-level simulation | every bench run on both netlists | every run passes but `joins`, which fails as on the RTL | sign-off `gatesim` |
| `rtl`, clocks, SDC, constrained, exceptions, levels, goals, faults | sign-off's bars | not reported: the run's port and endpoint audits at SS had run 56 and 43 minutes when this was written, and these checks wait on them | sign-off run of the base variant |
| revision B | pins moved within 3% of instances, clock cells unchanged, insertion within 5 ps | not built: its ECO routes as revision A's round does | `runs/revb_eco_trial.rst` (trial on the second pass) |

## Known weaknesses

- The review of the second change window (rows RV1 to RV14 in `doc/design_review.rst`) found one RTL
  fault in the layout's RTL (e8c8031): a demand searched while a step of a slow walk is in its D stage
  only joins, so the walk goes on through the general scheduler and the hit bound fails (11 to 13
  cycles in the `joins` run). The run fails and stands in `signoff/pending`, and while it fails
  sign-off cannot judge coverage and mutants. A second fault, recorded there as open (a restart in the R cycle of
  the walk's stage-2 cache step leaves the entry holding that step's host key), is reached by a case on
  the fix branch, where it is row RV15. Both are fixed on branch `rvfix` (03e2298, f495d22), which passes all bench runs,
  coverage and mutants and synthesises to 50.95% of the frozen core, but is not in this layout.
- The ECO round's detailed route does not converge on the fifth pass: both runs reached 1.48 million
  violations and 43 to 45 GB a third of the way into the first pass, with and without the kept nets'
  guides. The repaired database also went into the router with 571 new cells unconnected to the
  supplies, which the round now connects first (9bff94a); whether that was the cause is not shown. So
  the setup, hold and slew misses of the routed base variant stand, `make check-eco-clock` has nothing
  to compare, and revision B, whose ECO routes the same way, is not built.
- The tree clocks the walk table and the line buffer 40 to 60 ps before the sequencer, which is the
  skew against the worst setup paths, and left `gate_reset[9]` 112 um from its leaf buffer, the latest
  sink (skew 88.3 ps at SS). The ECO round does not touch the clock, so both wait for the next pass's
  tree step.
- The bench's older latency figure counts one cycle fewer than the documents do, so the `workload` run
  and the single-hit check of `directed` would pass an 11-cycle hit. The `leaf`, `joins` and
  `survivors` runs count as the documents do. The eight-cycle window of "meeting" another lookup is
  fitted to the traces of `runs/hit_latency.rst`, not proven.
- The requirements bound every hit that hits both walk caches and the line buffer; the specification
  bounds only a hit that meets at most one other lookup (row RW7), because one line-buffer port cannot
  serve a burst of hits. Hits that met two or three lookups took 18 cycles.
- The line buffer is direct-mapped, so a page whose stage-1 and stage-2 leaf lines share a set never
  hits both and never gets the bound. Fourteen of 30 workload seeds stay between 565 and 856 lookups
  per 1000 cycles because of such conflicts; sign-off's run uses seed 1.
- Starting utilization is 50.95% of the frozen core, 20 um2 under the band's edge, about the spread of
  one synthesis to the next.
- Global-route timing on placement estimates (+1.6 ps) was 119 ps better than the routed database on
  extracted parasitics (-117.3 ps): the estimates do not see the routed load of the high-fanout enable
  nets.
- The input ports are the largest class of hold buffers: the port registers sit up to 66 ps after the
  mean clock arrival from which the inputs are launched. A tree with less spread or port registers
  clocked early is not tried.
- With both corners in one session, `clk_csr`'s source latency still mixes the root's delay of the
  two corners (about 60 ps at FF), so the flow repairs some `clk_csr` hold misses that sign-off does
  not see.
- The SDC written by the flow names the port budgets' reference pins, and OpenROAD stops with ORD-2018
  when it reads such a name back on the routed database. The ECO rounds and the final report strip
  them and source the project's SDC again; the base variant's own final report still stops there.
- Two mutants have no killing test: the context-fault kind written in an entry's allocation cycle, and
  the relookup pulses left out of the walk-table gate enable. Both are argued equivalent in
  `runs/survivors.rst`, which the mutant check's proof did not decide.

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
no other environment than PATH and PDK_ROOT, gave "9 passed, 0 failed" in 49 minutes. It was not
repeated on the head. Its first step, `make test`, ended SIGNOFF PARTIAL on 8477c51, with bench,
coverage and mutants open on the pending rows of the `joins` run.

`build/` is where every stage writes. A stage is redone when its inputs' content changes.
