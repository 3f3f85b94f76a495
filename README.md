# Stromboli-PTW

Stromboli-PTW is the two-stage page-table walker shared by the four cores of one server cluster. It
takes stage-1 TLB misses from four core ports, walks the guest and host tables of a nested 4x4 walk with
stage-1 and stage-2 walk caches and a 64-line PTE line buffer, merges walks to one prefix in an
associative walk table, starts prefetch walks from a stride predictor per core, and drops walks that a
TLB invalidation hits. It is one hard block, `ptw`, in ASAP7 at 900 MHz with 18 SRAM macros, placed 24
times on the chip. The block is closed flat as one level, so no flat-timing script across levels is
needed.

![Cell density after placement, frozen RTL](runs/route_second_place.png)

**Status: not signed off.** The RTL is frozen at commit 00824ce (`doc/spec.rst`, section "Frozen
RTL and die outline", which also derives the die outline, 256.392 x 161.190 um, from its area). The
second full pass (`runs/route_second.rst`) took it to a routed database and GDS. The full sign-off
run on that design in both modes (base flow variant, before any ECO round; commit b86cd35's
configuration) ended in SIGNOFF OPEN: 22 checks passed, and every failure stands in
`signoff/pending` with its figure and cause: setup at SS (-67.4 ps), hold from a few input ports
(-9.1 ps in `func`, -15.2 ps in `shift`), slew on 59 pins, the `scan_out` port buffers, static IR
drop (5.17% against 3%), the router's 5 M4 spacing violations at stacked macros, the `rtl` check's
register pairing (synthesis took register arrays for memories and renamed their words) and the two
throughput goals. Its figures are in `runs/signoff.csv`. The ECO round then ran on that routed
design (flow variant `eco`, which the configuration judges by default); sign-off's `slack` and
`electrical` on its result found hold met in both modes, setup at -124.7 ps on 101 endpoints and
slew over on 49 pins, and `signoff/pending` now follows that variant. No full sign-off run has
judged the `eco` variant yet. With `WALK_ENTRIES` at 24, the smallest accepted size, the design is
still about 33,000 cells over the planned 50,000.

The flow at the head of `main` carries fixes found by those runs that have not yet been through a
layout pass: synthesis that keeps every register's RTL name, the outline held at its frozen size,
a gap between stacked macros, a denser power grid, every SRAM clocked from a leaf of the tree, hold
repair that sees the shift mode's timing of the CSR inputs, and an ECO round that routes again from
the guides. Each was judged on its own trial (`runs/macro_gap_trial.rst`, `runs/ir_grid_trial.rst`,
`runs/tree_leaf_trial.rst`, the synthesis trial in `flow/config.mk`'s comment); the figures of the
table below are those of the second pass.

## Targets and results

Each figure names the commit and run that made it. "Frozen RTL" is the RTL of commit 00824ce; the
bench is that of commit dc6e68f. The layout figures are from the second full pass at eight threads
(`runs/route_second.rst`): floorplan of dc5f902, tree of 6864940.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.111 ns | routed, sign-off: WNS -67.4 ps, 1,330 of 27,609 endpoints, TNS -21.3 ns (context-table fill enable); after the ECO round -124.7 ps, 101 endpoints, TNS -1.12 ns (walk-table clock-gate enable); placed +18.8 ps with ideal clocks | `signoff run -D variant=base`, `signoff run --only slack,electrical` (eco), `runs/route_second.rst` |
| AXI4-Lite clock | 2.222 ns, generated at the clock root | met at placement with ideal clocks | `runs/route_second.rst` |
| hold | 8 ps uncertainty | routed, sign-off: func -9.1 ps at FF (15 endpoints, from `inv_valid`), shift -15.2 ps (CSR handshake inputs); after the ECO round (689 more hold buffers) met in both modes at every corner, worst +7.9 ps; 9,749 hold buffers after the tree | `signoff run -D variant=base`, `signoff run --only slack,electrical` (eco), `runs/route_second.rst` |
| insertion delay, skew | 420 ps, 80 ps | routed SPEF: SS 385.2 ps from the clock pin (412.9 ps with the SDC's driving cell), skew 88.1 ps (miss: one line-buffer SRAM clocked early); FF 250.1 ps and 72.3 ps. Tree trial of the head's flow on placement parasitics: SS skew 64.2 ps, FF 50.8 ps | `make check-clock`, `runs/route_second.rst`, `runs/tree_leaf_trial.rst` |
| lookups per 1000 cycles (own counters) | at least 1000 | 1000 (952 frozen RTL) | bench `+test=workload` |
| PTE reads per 1000 cycles | at least 1000 | 1000 (918 frozen RTL) | bench `+test=workload` |
| hit latency, meeting at most one other lookup | at most 10 cycles | at most 10 in every bench run | bench |
| cells | about 50,000 (limit file plans 100,000) | 83,831 at synthesis, 83,800 placed, 95,196 standard cells routed | `runs/size.rst`, `runs/route_second.rst` |
| SLVT share | at most 25% of cells | 9.03% routed | `make check-vt`, `runs/route_second.rst` |
| outline | 1.6:1 at 50% starting utilization | core 254.232 x 159.030 um, 1.599:1, 49.94% at the start | `doc/spec.rst` |
| scan | eight chains, one for `clk_csr` | eight chains through every flop on the routed database, shift simulated | `make check-scan`, `runs/route_second.rst` |
| outputs after reset | no unknown control output | every control output known in every cycle after each reset, routed database | `make check-x`, `runs/route_second.rst` |
| coverage | 90% of lines and branches | lines 99.87%, branches 99.68%, no exclusion | `make test` on dc6e68f |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (97%), 17 of 20 in control (85%) | `make test` on dc6e68f |
| idle standard-cell power | at most 15% of full load | 14.6% at SS, 10.5% at TT on the routed database (the same on the globally routed one: the script estimates parasitics from placement, with the tree propagated) | `make check-idle-power`, `runs/checks.rst` |
| static IR drop | 3% per rail | 5.17% on VDD at the line buffer's tag SRAM, 4.85% on VSS at the stage-1 walk cache, each bump pad feeding its straps along 16 um (miss; 8.06% and 7.94% with one point a strap in the first run). The head's grid rebuilt on the same wiring: 2.00% and 1.66% | `signoff run -D variant=base`, `runs/route_second.rst`, `runs/ir_grid_trial.rst` |
| revision B | pin move within 3% of instances, clock cells unchanged, insertion within 5 ps | ECO trial on the second pass's routed ECO round, stopped before the detailed route: 180 instances touched (0.19%), L2 and core-response ports +0.4 ps setup and +10.2 ps hold after repair on placement estimates, 835 nets to route again; every clock cell unchanged, insertion within 1.49 ps at SS and 1.18 ps at FF (before routing). Trial on the frozen RTL's placement: 28 instances (0.03%) | `make revb`, `make check-revb`, `make check-touched`, `runs/revb_eco_trial.rst`, `runs/revb_trial.rst` |

What is open stands in `signoff/pending` with its figure.

## Known weaknesses

- The flow's repair after the tree holds both corners in one session, which gives `clk_csr` paths a
  hold miss that one corner alone does not show (-154 ps against -31 ps on the first pass). Part of
  the 9,749 hold buffers serves it. The same session makes hold from `clk_csr` into `clk_core` look
  better than it is, so real misses there may be left for the ECO round.
- Insertion delay counts from the block's clock pin since commit 6864940. With the SDC's driving cell
  in, the SS figure is 27.7 ps higher on the routed SPEF (412.9 ps, under 420 ps) and was 37.2 ps
  higher on placement parasitics (429.1 ps, over).
- Idle power has 0.4 points of margin at SS before the ECO round's hold buffers, and its parasitics
  are placement estimates, not the extracted ones.
- On the second pass, vertically abutted macros left their lowest pin 48 nm from the macro below, and
  the router left 5 M4 spacing violations there. The head's floorplan puts one M4 pitch between them;
  a window route cleared all five, a full route has not run (`runs/macro_gap_trial.rst`).
- Static drop was 5.17% against 3% on the second pass. The head's grid (M8 and M9 straps at 5.4 um
  and one M7 pair over each column of walk caches and tags) reads 2.00% on the second pass's wiring
  with only the grid rebuilt (`runs/ir_grid_trial.rst`); its three M7 pairs have not been routed
  around, and `signoff/ptw.toml` still holds the bump points of the old grid, to be written again
  from the next pass's database.
- On the second pass the clock buffers of two SRAMs hung a level above the leaves, because the
  tree's dummy loads made a level net pass for a leaf; `u_line_buffer.u_data_lo` set the SS skew
  (88.1 ps). Fixed in the head's `flow/post_cts.tcl` and measured on a tree trial only. The branch
  splitter's own test still counts dummy loads as sinks, so some long branches are never split.
- The ECO round's first run on the second pass crashed in detailed routing with the old wires kept;
  with every wire cleared it routes the whole design again (2 hours 33 minutes, 37.4 GB at eight
  threads), and nothing else heavy can run beside it on this 47 GB machine. It was run by the
  commands of `make eco` and `do-finish`, not through the Makefile's stage stamps, and its GDS was
  not written (`runs/route_second.rst`).
- The ECO round's repair estimated the nets it made with wire-load models and put three `HB1xp67`
  wire buffers, a cell that `DONT_USE_CELLS` lists, on the walk table's clock-gate enable, which
  now sets the worst setup path (-124.7 ps). Why the list did not hold there was not looked into.
- The flow's repair now sees the CSR inputs launched at `clk_core`'s mean arrival for hold, as the
  `shift` mode times them; on the second pass (before that) they missed hold in `shift` by up to 15 ps.
- Synthesis at the head keeps every array word under its RTL name (`flow/synth_arrays.tcl`), which
  should let the `rtl` check pair the registers; not yet shown by a sign-off run. Registers that
  synthesis removes because they only ever hold a constant (four `side_state` bits) may still show in
  that check. The copies that it merged because they are equal in the RTL (`line_fast[2..4]`,
  `line_general`, one `hold_step` bit) are kept since f995455, with every other copy, and
  `make check-copies` fails on a missing one (`runs/copies_trial.rst`).
- The walk table's entry index is 5 bits for 24 entries; the RTL reads an undefined value for indexes
  24 to 31, which synthesis treats as a don't-care. Whether the design can form such an index was not
  checked, and the specification does not say.
- The two full sign-off runs on the same routed database gave different `rtl` counts (4,095 and 4,133
  registers, 24 and 51 macro inputs); the difference was not looked into.
- The workload run in sign-off uses seed 1 only. The hit-latency miss of 4e07a1e at seed 13 was found
  by a rebuild of the bench run over seeds 1 to 30 outside sign-off, which the frozen RTL passes. The
  18-cycle hits that seeds 9, 27, 71 and 100 showed later were hits that met two or three background
  lookups, which the bound does not cover. The interface notes now define which lookups meet a request,
  and over seeds 1 to 100 every measured hit takes at most 9 cycles (`runs/hit_latency.rst`). The
  eight-cycle window of that definition is not proven.
- The line buffer is direct-mapped, so a page whose stage-1 and stage-2 leaf lines share a set never
  hits both and never gets the 10-cycle bound (seeds 80 and 82 built such a layout for every hit page).
- A mispredicted result write can leave two walks of one prefix (review row I1).
- The directed run fails two cases of the review of the last change window, both open faults of the
  RTL against the 10-cycle bound: a hit that joins a walk waiting for the general scheduler is answered
  after 11 cycles (row RW9), and a second request of one core for a warm page after 14 cycles (row
  RW10). Each meets one other lookup.
- A hit slowed by a protected general step or a starved response step cannot be told apart at the
  ports from other slow hits while walks that read the L2 are in flight (row RW8).
- Mutants that survive the bench of dc6e68f: the issued flag of a new walk-table entry stuck at 1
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
| `make cts`, `grt`, `route` | clock tree, global route, detailed route with fill cells |
| `make eco`, `final` | the scripted ECO round on the routed database (`flow/eco.tcl`: repair with extracted parasitics, the changed nets routed again), then the final report and GDS, all in the flow variant `eco`, which sign-off reads (`-D variant=base` judges the route before the round) |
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
CI. A dry run of `.ci/run` on a clean clone of e6315f6, with an empty build folder, an empty HOME and
no other environment than PATH and PDK_ROOT, gave "9 passed, 0 failed" in 52 minutes (the head's
synthesis, 83,775 cells, and its floorplan: the frozen core at 50.00% starting utilization, the
stacked macros one pitch apart, the denser grid). The commits after it change the records, the
documents and the slack and electrical rows of `signoff/pending`, which CI's runs do not read.

`build/` is where every stage writes. A stage is redone when its inputs' content changes.
