# Stromboli-PTW

Stromboli-PTW is the two-stage page-table walker shared by the four cores of one server cluster. It
takes stage-1 TLB misses from four core ports, walks the guest and host tables of a nested 4x4 walk with
stage-1 and stage-2 walk caches, a 64-line PTE line buffer and two leaf registers beside it, merges
walks to one prefix in an associative walk table, starts prefetch walks from a stride predictor per
core, and drops walks that a TLB invalidation hits. It is one hard block, `ptw`, in ASAP7 at 900 MHz
with 18 SRAM macros, placed 24 times on the chip. The block is closed flat as one level, so no
flat-timing script across levels is needed.

![Cell density at global route, fifth pass](runs/route_fifth_grt_density.png)

**Status: not signed off.** The layout is the fifth pass (`runs/route_fifth.rst`), which builds the RTL
of the second change window, frozen at e8c8031 (`doc/spec.rst`, "Frozen RTL and die outline", lists
each change with its reason). That window took the TLBI key compare off the pending walk-cache fills,
the worst setup path of the fourth pass, and fixed review rows RW9 and RW10 (a hit that joins a slow
walk, a second request of one core). Its own review (rows RV1 to RV15) found one RTL fault against the
10-cycle hit bound, which the `joins` run shows and `signoff/pending` lists; its fix is on branch
`rvfix`, outside this layout.

The fifth pass routed with no violation (2 h 9 min at eight threads). On extracted parasitics it read
-117.3 ps of setup at SS and -5.2 ps of hold. The ECO round's repair ended at +0.01 ps and +10.0 ps in
its own view, and its first detailed route routed every net again over its own wires; the round now
clears the kept nets' guides first (`flow/eco_route.tcl`). The last full sign-off run is still the
second pass's (base variant, configuration of b86cd35): SIGNOFF OPEN with 22 checks passed
(`runs/route_second.rst`, `runs/signoff.csv`). What is open stands in `signoff/pending` with its
figure.

## Targets and results

Figures of revision A come from the fifth pass (RTL e8c8031, layout `runs/route_fifth.rst`) unless the
row names another run. Revision B has not been built on it yet.

| target | limit | revision A | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.111 ns | routed, extracted: -117.3 ps, TNS -64.1 ns before the ECO round; +0.01 ps after its repair in the round's own view, its route running | `runs/route_fifth.rst` |
| hold | 8 ps uncertainty | routed, extracted: -5.2 ps at SS before the round; +10.0 ps after its repair (both corners in one session) | `runs/route_fifth.rst` |
| hold buffers | (none) | 7,057 after the tree (8,664 on the fourth pass, 10,116 on the third) and 212 in the ECO round | `runs/route_fifth.rst`, `runs/hold_classes.rst` |
| insertion delay, skew | 420 ps, 80 ps at SS and FF | placement parasitics: SS 409.0 ps, skew 96.2 ps (miss); FF 266.1 ps, 80.1 ps (miss) | `make check-clock`, `runs/route_fifth.rst` |
| lookups per 1000 cycles (own counters) | at least 1000 | 1000 at seed 1; over workload seeds 1 to 30 lowest 578, median 998 (on 793fd10) | sign-off's bench check on 8477c51 |
| PTE reads per 1000 cycles | at least 1000 | 1000 at seed 1; over seeds 1 to 30 lowest 475, median 996 | the same |
| hit latency | at most 10 cycles for a request that hits both walk caches and the line buffer | 11 to 13 cycles for a demand that joins a slow walk in a D-stage cycle (`joins`, miss, fixed on `rvfix`); 7 to 9 otherwise; up to 18 for a hit that meets two or more other lookups, which the specification leaves out of the bound (RW7) | bench `+test=joins`, `runs/hit_latency.rst` |
| cells | about 50,000 (limit file plans 100,000; the specification plans about 84,000 from trial synthesis at 24 entries) | 86,641 at synthesis; 95,596 standard cells at global route, besides 5,500 taps | `runs/route_fifth.rst`, `runs/size.rst` |
| die area | at most 41,330 um2 | 256.392 x 161.190 um, 41,327.8 um2 | `doc/spec.rst` |
| outline | 1.6:1 at 50% starting utilization | frozen core 254.232 x 159.030 um, 1.599:1; 50.95% | `make check-util` |
| coverage | 90% of lines and branches | open while `joins` fails; on e8c8031 with the 11 runs before it, passed with two uncovered branches | `make test` |
| mutants | 85% of 30, 70% of 20 in control | open while `joins` fails; on e8c8031 before it, 30 of 30 and 19 of 20 with the `survivors` cases | `make test`, `runs/survivors.rst` |
| SLVT share, idle power, IR drop, DRC, scan | 25%, 15%, 3%, clean, eight chains | not yet measured on the fifth pass; second pass: 9.03%, 14.6%, 5.17% (miss), 5 M4 spacing, shift simulated | `runs/route_second.rst` |

## Known weaknesses

- The review of the second change window (rows RV1 to RV15 in `doc/design_review.rst`) found one RTL
  fault in the layout's RTL (e8c8031): a demand searched while a step of a slow walk is in its D stage
  only joins, so the walk goes on through the general scheduler and the hit bound fails (11 to 13
  cycles in the `joins` run). The run fails and stands in `signoff/pending`, and while it fails
  sign-off cannot judge coverage and mutants. A second fault (RV15: a restart in the R cycle of the
  walk's stage-2 cache step leaves the entry holding that step's host key) is reached by a case on the
  fix branch. Both are fixed on branch `rvfix` (03e2298, f495d22), which passes all bench runs,
  coverage and mutants and synthesises to 50.95% of the frozen core, but is not in this layout.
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
- The tree builder clocks the walk table and the line buffer 40 to 60 ps before the sequencer, which
  is the skew against the worst setup paths, and left one register (`gate_reset[9]`) 112 um from its
  leaf buffer. The ECO round does not touch the clock, so both stay for the next pass's tree step.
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
no other environment than PATH and PDK_ROOT, gave "9 passed, 0 failed" in 49 minutes: `make test`
ended SIGNOFF PARTIAL with bench, coverage and mutants open on the pending rows of the `directed`
run's two hit-bound misses, and the utilization check read 50.96%. The commits after it change the
records and the documents only.

`build/` is where every stage writes. A stage is redone when its inputs' content changes.
