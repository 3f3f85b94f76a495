# Stromboli-PTW

Stromboli-PTW is the two-stage page-table walker shared by the four cores of one server cluster. It
takes stage-1 TLB misses from four core ports, walks the guest and host tables of a nested 4x4 walk with
stage-1 and stage-2 walk caches, a 64-line PTE line buffer and two leaf registers beside it, merges
walks to one prefix in an associative walk table, starts prefetch walks from a stride predictor per
core, and drops walks that a TLB invalidation hits. It is one hard block, `ptw`, in ASAP7 at 900 MHz
with 18 SRAM macros, placed 24 times on the chip. The block is closed flat as one level, so no
flat-timing script across levels is needed.

![Cell density of revision A's final database](runs/route_fifth_eco_density.png)

**Status: not signed off, and release 1.0 is not made.** Revision A's layout is the fifth pass
(`runs/route_fifth.rst`): the RTL of the second change window, frozen at e8c8031 (`doc/spec.rst`,
"Frozen RTL and die outline", lists each change with its reason), routed with no violation, then the
scripted ECO round on extracted parasitics, which routes only what it changed and holds every other
net, with its patches, as a special net during the detailed route (`flow/eco_route.tcl`). Revision A's
final database is now the round of 024ecda with the retry of b115ed2: its repair ran with a 15% slew
margin (a82ebfc), its first held route left 47 router violations between held and routed nets, and
the retry routed the 22 nets named in them again, with guides from their own wires, to no violation;
the router's patches are kept (163,905 RECT records). The `eco` stage's stamp for b115ed2 was written
by hand, since the retry was run from the first route's saved result (`ECO_RESUME=1`); a full
`make eco` on b115ed2 has not run. The sign-off run of b115ed2 on that database (`signoff run
signoff/ptw.toml -j 11 --record`, from 10:32) was stopped at the end of the session, before its
timing audits, mutants and `rtl` had reported, so it has no verdict. LVS, slew, hold, IR drop,
power, macros and equivalence pass; setup at SS stays open at -77.7 ps; the DRC deck finds corner
spacing on M2 and M3 (308 markers) and the routing check 956 corner-spacing markers on M2 to M5,
which the routed base variant did not have. Their cause is now measured (`runs/route_fifth.rst`):
the router's checker does not see corner spacing against nets held as special wires, so the held
route ended clean. The router also reads the design only once in a session, so the ECO round is now
a chain of sessions with one router command each (`flow/eco_step.tcl`, `scripts/eco_route_loop.sh`):
the first held route, the router's check of the released result, the routes of the nets in markers
that the round's input did not have, and fill. Held as obstructions, which the checker does see,
the nets passed the machine's 47 GB in the router twice, so they stay special wires by default; the
chain's route of the markers' 1,447 nets then converged in the router's own report, but its check
found 950 corner-spacing markers again (954 before), so rerouting against blind holds only moves
them. The DRC and routing misses stay open; what is left is a route with the nets around the
changes as signal nets (`runs/route_fifth.rst`). Revision B (`runs/revb_fifth.rst`) and the views were
built on an earlier ECO database and must be built again. Not done: `make signoff` from
a clean checkout, `signoff run --release` on either configuration, and revision B's full sign-off
run.

The second change window's own review (rows RV1 to RV14, `doc/design_review.rst`) found an RTL fault
against the 10-cycle hit bound, which the `joins` run shows. Its fix is on branch `rvfix` (f495d22) and
in `doc/next_window/` as patches, outside this layout; it passes every bench run, coverage and
mutants there and synthesises to 50.95% of the frozen core.

## Targets and results

Revision A's figures come from its final database (the round of 024ecda with the retry of b115ed2,
RTL e8c8031), the sign-off run of b115ed2 on it (`signoff run signoff/ptw.toml -j 11 --record`) and
`make checks` on it, unless the row names another run. Revision B's come from its ECO (f4847dd) on an
earlier revision-A database and the sign-off checks run on it, unless the row names another run. The
RTL, and so every function figure, is the same in both.

| target | limit | revision A | revision B | run |
|---|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.111 ns | -77.7 ps, 969 of 28,716 endpoints, TNS -17.06 ns, 662 of them walk-table key registers (miss; -117.3 ps and 2,219 endpoints before the ECO round) | -88.0 ps, 443 endpoints, TNS -7.47 ns (miss, the same internal paths); the moved L2 ports meet their budgets | sign-off `slack` |
| hold | 8 ps uncertainty | pass at SS, TT and FF in both modes (flow report: +12.77 ps at SS, +5.21 ps at FF) | pass | sign-off `slack` |
| slew | SDC 320 ps | pass at SS, TT and FF in both modes (the round's repair with a 15% slew margin; 109, 86 and 142 pins over before the round) | 13 pins over at SS (worst 360.2 ps at `hold22665/A`), 7 at TT, 17 at FF (miss) | sign-off `electrical` |
| port buffers | every digital port | pass (the ECO round buffered `scan_in[3]` and `scan_in[4]`) | pass | sign-off `electrical` |
| hold buffers | (none) | 7,057 after the tree, 212 more in the ECO round (8,664 on the fourth pass) | 24 buffers added in all by its ECO | `runs/route_fifth.rst`, `runs/revb_fifth.rst` |
| insertion delay, skew | 420 ps, 80 ps at SS and FF | SS 397.3 ps, skew 90.0 ps (miss, latest sink `gate_reset[9]`); FF 256.3 ps, 69.9 ps | every sink within 5 ps of revision A (largest -3.35 ps at SS, +2.39 ps at FF) | `make check-clock`, `make check-revb` |
| frozen clock tree (revision B) | no clock cell changed, clock wires kept | (reference) | pass: every clock cell and 1,007 of 1,007 clock nets' wires unchanged; sign-off `frozen` passes | `make check-revb`, sign-off `frozen` |
| instances touched by revision B | at most 3% | (reference) | 82 of 96,188 (0.09%): 24 added, 58 resized | `make check-touched` |
| clock wires kept by the ECO round | every clock net | 1,007 of 1,007 (pass; 928 in an earlier round) | 1,007 of 1,007 | `make check-eco-clock`, `make check-revb` |
| lookups per 1000 cycles (own counters) | at least 1000 | 1000 at seed 1; over workload seeds 1 to 30 lowest 578, median 998 (on 793fd10) | same RTL | sign-off's bench check on 8477c51 |
| PTE reads per 1000 cycles | at least 1000 | 1000 at seed 1; over seeds 1 to 30 lowest 475, median 996 (on 793fd10) | same RTL | the same |
| hit latency | at most 10 cycles for a request that hits both walk caches and the line buffer | 11 to 13 cycles for a demand that joins a slow walk in a D-stage cycle (`joins`, miss, fixed on `rvfix`); 7 to 9 otherwise; up to 18 for a hit that meets two or more other lookups, which the specification leaves out of the bound (RW7) | same RTL | bench `+test=joins`, `runs/hit_latency.rst` |
| cells | about 50,000 (limit file plans 100,000; the specification plans about 84,000 from trial synthesis at 24 entries) | 86,641 at synthesis; 96,170 standard cells in the final database, besides 5,500 taps | 24 more | `runs/size.rst`, `make check-vt`, `make check-touched` |
| die area | at most 41,330 um2 | 256.392 x 161.190 um, 41,327.8 um2 | the same | `doc/spec.rst` |
| outline | 1.6:1 at 50% starting utilization | frozen core 254.232 x 159.030 um, 1.599:1; 50.95% | the same | `make check-util` |
| SLVT share | at most 25% of cells | 8.92% of 96,158 standard cells | not measured (58 cells resized) | `make check-vt` |
| idle standard-cell power | at most 15% of full load | 14.0% at SS (4.053 of 29.017 mW), 9.9% at TT (3.409 of 34.278 mW) | not measured | `make check-idle-power` |
| scan | eight chains, one for `clk_csr` | eight chains shift through on the final netlist (seven of 1,917 to 1,923 flops, one of 104 on `clk_csr`); every control output known in all 1,232 cycles after reset | not run | `make check-scan`, `make check-x` |
| coverage | 90% of lines and branches | open while `joins` fails; on e8c8031 with the runs before it, passed with two uncovered branches | same RTL | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | open while `joins` fails; on e8c8031 before it, 30 of 30 and 19 of 20 with the `survivors` cases | same RTL | sign-off `mutants`, `runs/survivors.rst` |
| static IR drop | 3% per rail, every SRAM at 2 mW | pass (sign-off `ir`, static, with the 216 VDD and 189 VSS points of `power.sources`); 2.02% and 1.67% on the earlier database | not run | sign-off `ir` |
| equivalence, parasitics, corners, power | sign-off's bars | pass | equivalence, parasitics and corners pass; power not run | sign-off |
| LVS | sign-off's bar | pass: no short, no open, every port labelled, `gds/wires` and `gds/cells` pass | pass (GDS from the split DEF) | sign-off `lvs`, `--only lvs` |
| DRC, routing | sign-off's deck and bars | DRC fails two rules beyond a stock block's in 89 of 442 windows: M3.S.6 212 markers, M2.S.6 96 (corner-to-corner spacing); routing fails corner spacing only (276 markers on M2, 670 on M3, 8 on M4, 2 on M5; its other 5 items pass). The routed base variant passed both. Cause measured: the held route cannot see corner spacing against held special wires (`runs/route_fifth.rst`, `signoff/pending`); the chain of sessions that checks and routes again what the held route left did not converge (950 corner-spacing markers after its first route, 954 before) | routing: 45,054 LEF-rule markers (29,900 M2 min area); DRC: 22,652 V1 enclosure, 2,673 corner spacing (fail: patches lost in revision A's ECO extraction) | sign-off `routing`, `drc` |
| macros | sign-off's bars | pass | pass | sign-off `macros` |
| gate-level simulation | every bench run on both netlists | 22 of 24 items pass; `joins` fails on the synthesised and the final netlist as on the RTL | not run | sign-off `gatesim` |
| placement, grid, structure, size, crossings | sign-off's bars | pass | pass | sign-off |
| `rtl`, clocks, SDC, constrained, exceptions, levels, goals, faults | sign-off's bars | not reported when the session ended (the run was stopped after about 70 minutes); the `rtl` rows in `signoff/pending` are still the second pass's | not run | sign-off |

## Known weaknesses

- The review of the second change window (rows RV1 to RV14 in `doc/design_review.rst`) found one RTL
  fault in the layout's RTL (e8c8031): a demand searched while a step of a slow walk is in its D stage
  only joins, so the walk goes on through the general scheduler and the hit bound fails (11 to 13
  cycles in the `joins` run). The run fails and stands in `signoff/pending`, and while it fails
  sign-off cannot judge coverage and mutants. A second fault, recorded there as open (a restart in the R cycle of
  the walk's stage-2 cache step leaves the entry holding that step's host key), is reached by a case on
  the fix branch, where it is row RV15. Both are fixed on branch `rvfix` (03e2298, f495d22), which passes all bench runs,
  coverage and mutants and synthesises to 50.95% of the frozen core, but is not in this layout.
- The ECO round's held route holds every kept net as fixed shapes, so where a changed cell's pins
  need room beside one the router cannot make it, and held as special wires the router did not see
  corner spacing against them at all. The round now checks the released result with the router's
  checker and routes the nets of new markers again, up to five times; each of those routes is blind
  in the same way, and on revision A's first route the second check found 950 corner-spacing markers
  against 954 in the first, so the chain does not converge. Held as
  obstructions the router sees the rule, but on this machine it ran out of memory twice (3.98 and
  3.05 million obstructions), and each obstruction's own corners count (36 corner-spacing conflicts
  against 11 real ones in one probe window). A marker between two clock nets would stay, since clock
  nets keep their wires.
- The ECO round's repair judges the nets that it adds or changes on placement estimates. On one
  netlist (207a187's final database) the estimate read -17.2 ps of setup where extraction read
  -89.7 ps; the round's repair reads +0.01 ps and the routed result -77.7 ps at SS on the walk-table
  key loads (a 75-sink BUFx24 net that the round's own `repair_design` buffered, whose last gate
  takes 0.115 ns with its wire). A second round on the routed result, which would read those nets
  extracted, stopped with EST-0104 and, past it, took about 30 s a move; it was stopped.
- The `eco` stage's stamp was written by hand for b115ed2: its database is the first held route of
  `make eco` on 024ecda (whose repair and first route b115ed2 does not change) with the retry run by
  `ECO_RESUME=1` on b115ed2, in a session of its own. The ECO stage has changed since (the chain of
  sessions), so `make` builds that stage again; no stamp was written for the new stage. Revision B's
  stages and the views were built on an earlier ECO database and are out of date.
- The tree clocks the walk table and the line buffer 40 to 60 ps before the sequencer, which is the
  skew against the worst setup paths, and left `gate_reset[9]` 112 um from its leaf buffer, the latest
  sink (skew 90.9 ps at SS on revision A's final database). The ECO rounds do not touch the clock, so
  both wait for the next pass's tree step.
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
- Revision B's sign-off run covered only the checks listed in its column; its bench, coverage,
  mutants, gate-level simulation, power, IR drop and the timing audits (`clocks`, `sdc`,
  `constrained`, `exceptions`) have not run on it. Its RTL is revision A's, so the function results
  carry over, but the layout-dependent ones do not.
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
| `make eco`, `final` | the scripted ECO round on the routed database (`flow/eco.tcl`: extraction in a session of its own, repair with the dont-use list, the changed nets and the signal nets over changed cells unwired; every other net held as a special net while the router takes the rest, `flow/eco_route.tcl`; then, each in a session of its own, the router's check of the released result and the routes of the nets in markers that the input did not have, up to five, and fill, `flow/eco_step.tcl` and `scripts/eco_route_loop.sh`), then the final report and the GDS from the split DEF, all in the flow variant `eco`, which sign-off reads (`-D variant=base` judges the route before the round) |
| `make check-eco-clock` | every clock net's pins and wire geometry after the ECO round against the routed database it started from |
| `make check-copies` | every register copy for fan-out is a flip-flop of its own in the synthesised netlist |
| `make revb`, `revb-final` | revision B: the ECO on revision A's final database (`flow/revb_eco.tcl`: the L2 pins to the north edge, the port paths repaired with the clock tree held, only the changed nets routed again, with the same check and routes), then its final report and GDS, in the flow variant `revb` |
| `make views` | the hand-off views of both revisions in `build/views/reva` and `build/views/revb`: GDS, LEF, Liberty for each corner written a session each, netlist, SPEF, SDC and pin order (`doc/pins_reva.csv`, `doc/pins_revb.csv`) |
| `make signoff` | every stage from a clean checkout, the views, `signoff run`, and the project's own checks |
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
CI. A dry run of `.ci/run` on a clean clone of 207a187, with an empty build folder, an empty HOME and
no other environment than PATH and PDK_ROOT, gave "9 passed, 0 failed" in 60 minutes; its first
step, `make test`, ends SIGNOFF PARTIAL, with bench, coverage and mutants open on the pending rows of
the `joins` run.

`build/` is where every stage writes. A stage is redone when its inputs' content changes.
