# Stromboli-PTW

Stromboli-PTW is the two-stage page-table walker shared by the four cores of one server cluster. It
takes stage-1 TLB misses from four core ports, walks the guest and host tables of a nested 4x4 walk with
stage-1 and stage-2 walk caches and a 64-line PTE line buffer, merges walks to one prefix in an
associative walk table, starts prefetch walks from a stride predictor per core, and drops walks that a
TLB invalidation hits. It is one hard block, `ptw`, in ASAP7 at 900 MHz with 18 SRAM macros, placed 24
times on the chip. The block is closed flat as one level, so no flat-timing script across levels is
needed.

![Placed cell density, 24 entries](runs/place_fourth.png)

**Status: not signed off.** The design has been taken through global and detailed placement only. No
clock tree, routing, GDS or full sign-off run exists yet, and the RTL is not frozen. The table below
says what was measured, and on which commit. With `WALK_ENTRIES` at 24, the smallest accepted size,
the design is still about 33,000 cells over the planned 50,000.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.111 ns | placed WNS -98.7 ps, TNS -13.9 ns, ideal clocks, no setup repair yet | `runs/place_fourth.rst`, commit 03464d6 |
| AXI4-Lite clock | 2.222 ns, generated at the clock root | met at placement with ideal clocks | `runs/place_fourth.rst` |
| hold, ideal clocks | 8 ps uncertainty | -9.6 ps before any hold repair | `runs/place_fourth.rst` |
| lookups per 1000 cycles (own counters) | at least 1000 | 822 | bench `+test=workload`, commit 03464d6 |
| PTE reads per 1000 cycles | at least 1000 | 812 | bench `+test=workload`, commit 03464d6 |
| hit latency, meeting at most one other lookup | at most 10 cycles | at most 10 in every run | bench `+test=workload`, commit 03464d6 |
| cells | about 50,000 (limit file plans 100,000) | 81,350 at synthesis, 82,186 placed, with `WALK_ENTRIES` = 24 | `runs/size.rst`, `runs/place_fourth.rst` |
| SLVT share | at most 25% of cells | 10.8% after placement | `runs/place_fourth.rst` |
| outline | 1.6:1 at 50% starting utilization | core 252.5 x 157.9 um from the synthesised area | `runs/place_fourth.rst` |
| mutants | 85% of 30, 70% of 20 in control | 57% (17 of 30) and the control bar met | commit 1a9e3bc |
| insertion delay, skew | 420 ps, 80 ps | no tree built yet | |
| idle standard-cell power | at most 15% of full load | not measured yet | |
| static IR drop | 3% per rail | not measured yet | |
| revision B | ECO on revision A's routed database | not started | |

The bench passes all its runs on the RTL. The RTL is not frozen. What is open stands in
`signoff/pending` with its figure: the mutant score over all modules and the two throughput goals. The next RTL step takes
the walk-cache parity check off the path to the line-buffer address, and copies the TLBI key and the
lookup comparand per group of entries (`runs/place_fourth.rst`).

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
platform, Yosys with `read_slang`, OpenROAD, Verilator and, for `make model` only, Debian's `rumur`.
Only a run of `signoff` that ends in SIGNOFF PASS is a sign-off.

## Use

The test command is `make test`, which runs `signoff run signoff/ptw.toml --only lock,design,bench,mutants`.

| target | what it does |
|---|---|
| `make test` | the bench on the RTL, and mutants |
| `make place` | synthesis, floorplan and placement, with the flow checks |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-cases` | the project's checks on their broken inputs |
| `make model` | both Murphi models |

`make cts`, `route`, `final`, `signoff` and `views` are not built yet and say so.

`build/` is where every stage writes. A stage is redone when its inputs' content changes.
