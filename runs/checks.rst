Project checks
==============

These scripts measure the targets that ``signoff`` does not: scan shift through every chain, unknown
control outputs after reset, the SLVT share, the outline and utilization, idle power and the
revision-B trial. Each prints its figures and a PASS or FAIL line, exits non-zero on a failure, and
fails on a missing tool, file or figure.

The figures are from the placed database of the 24-walk-table-entry RTL (82,186 standard cells, core
252.5 x 158.0 um) with its synthesis database, except where a table names the clock-tree database of
the next RTL revision. No routed or final database existed yet, so every netlist check ran on a
placed netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - what it measured
     - result
   * - ``check_scan``
     - the netlist written from the database shifts a 16-bit LFSR stream into each ``scan_in`` with
       ``test_mode`` and ``scan_en`` high; each ``scan_out`` must show it after the traced chain
       length, with the traced polarity and no unknown bit
     - PASS: chains 0 to 5 hold 1,780 flops, chain 6 1,778, chain 7 (``clk_csr``) 104; every chain
       non-inverting; every flop on a chain; 256 to 1,932 bits compared per chain
   * - ``check_x``
     - joint reset from the unknown power-up state, then the core reset alone, then the csr reset
       alone, 16 cycles each with 400 cycles after, inputs idle; 18 control outputs sampled every
       cycle from the first release
     - FAIL: ``scan_out[3]`` unknown in all 1,232 cycles; the other 17 outputs known in every cycle
   * - ``check_vt``
     - share of standard cells (taps and fill apart) that are SLVT, limit 25%
     - PASS: 10.85% (8,916 of 82,186); LVT 25.4%, RVT 63.7%
   * - ``check_util``
     - core aspect ratio against 1.6:1, starting utilization (synthesised cells and macros over the
       core) against 50%, and the placed figures
     - PASS: 1.599:1, 49.95% at the start; placed 53.5%, standard cells 11,769.6 um2 (11.9% over
       synthesis), core 39,883.0 um2
   * - ``check_idle_power``
     - standard-cell power in the bench's idle window against its full-load window, limit 15% at
       the slow corner
     - PASS: 14.3% at SS (2.913 of 20.345 mW); 8.8% at TT (2.083 of 23.644 mW)
   * - ``revb_trial``
     - see the revision-B trial record
     - PASS: 87 instances touched of 82,205 (0.11%), worst L2 port slack 24.3 ps after repair

Cause of the ``check_x`` failure
--------------------------------

Chain 3 ends on ``u_predictor1.b_forward``, an enable flop without reset that nothing loads while the
ports are idle. In ``func`` mode ``scan_out[3]`` is that flop's output, so it stays unknown after
every reset. The placement of the old 32-entry RTL happened to end every chain on a flop that idle
cycles load, and passed.

The stitch now sends each chain's last stage through an AND with ``scan_en`` (``scan_out_gate_N``),
and the chain trace follows that gate. On the clock-tree database of that revision:

.. list-table::
   :header-rows: 1

   * - check
     - result on ``4_cts.odb``
   * - ``check_scan``
     - PASS: chains 0 to 5 hold 1,825 flops (inverting), chain 6 1,820, chain 7 (``clk_csr``) 104;
       every flop on a chain, traced through the AND at each ``scan_out``
   * - ``check_x``
     - PASS: all 18 control outputs known in all 1,232 cycles
   * - ``check_vt``
     - PASS: 10.72% of 94,532 standard cells
   * - ``check_util``
     - PASS: core 253.53 x 158.49 um (1.600:1), starting utilization 49.98%; placed 55.9%, standard
       cells 12,903.7 um2 (20.8% over synthesis, tree and repair included)

Idle power
----------

``signoff`` measures power over one window of the workload, so it gives no idle figure to compare.
``scripts/idle_power.tcl`` runs the project's testbench on the netlist under Verilator. The workload
run prints two windows of its own: full load between the counters' clear and freeze (four saturated
cores, 5,291 to 8,641 ns) and idle after it (every port quiet, both resets released, ``clk`` and
``clk_csr`` running, 8,783 to 10,451 ns). The bench passed on the netlist with the RTL's figures (822
lookups and 812 PTE reads per 1,000 cycles). The same run is repeated with a dump of the netlist over
each window, and ``report_power`` reads each dump with ``read_vcd``. Standard-cell power is the total
less the macros. Parasitics are estimated from placement and the clocks are ideal, since the
database has no tree.

.. list-table::
   :header-rows: 1

   * - corner
     - full load (mW)
     - idle (mW)
     - idle leakage (mW)
     - idle / full
   * - SS, judged
     - 20.345
     - 2.913
     - 1.356
     - 14.3%
   * - TT
     - 23.644
     - 2.083
     - 0.186
     - 8.8%

The margin at SS is small. Standard-cell leakage alone is 6.7% of full load there. Most of the rest
is clock power in the 1,573 flip-flops that no unit gate stops in idle: 971 on the free clock (the
port capture registers among them), 498 behind the counters' gate, which stays open because the
counters run, and the 104 of the ``clk_csr`` domain. Every other unit gate was closed through the
idle window.

OpenSTA took the dump's activity on 12,532 of the 12,562 flop outputs, on buffers, clock-gate pins and
ports, and propagated the rest through the cells' functions. It does not take a gated clock's
activity from the dump: with the gates' clock arcs in place it gave the walk table's gated clock
5.7e7 transitions a second where the dump has 1.8e9, and the full-load figure came out at 9.672 mW
and the ratio at 26.0%. The script therefore cuts the clock arc of the twelve unit gates for the
power analysis alone, and each gated clock then carries exactly its dumped rate. The macros'
read-data outputs are still not matched, so their fan-out counts as quiet, which understates full
load a little. The tree, once built, adds buffer power on the free-running branches in idle, so the
figure must be measured again on the final database.

Runs on bad inputs
------------------

``tests/cases/break_checks.tcl`` writes a broken copy of the placed database for each case
(``CASE=NAME openroad -exit tests/cases/break_checks.tcl`` gives ``build/cases/NAME.odb``). Every
check failed on its case with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - check and what it printed
   * - ``scan_enable``
     - the 900th flop of chain 2 takes ``SE`` from a tie cell
     - ``check_scan``: FAIL chain 2, 256 of 256 bits unknown; the trace alone had passed
   * - ``reset``
     - the flop behind ``inv_ready`` takes ``D`` from its own ``QN``
     - ``check_x``: FAIL ``inv_ready`` unknown in 1,232 of 1,232 cycles
   * - ``slvt``
     - every buffer and every second inverter, NAND2 and NOR2 swapped to SLVT
     - ``check_vt``: FAIL 29.59%
   * - ``outline``
     - the core cut to its southern three quarters
     - ``check_util``: FAIL aspect 2.132:1, starting utilization 66.60%
   * - ``revb_far``
     - the 54 flops behind the L2 outputs moved to the south-west corner
     - ``revb_trial``: FAIL worst L2 port slack -29.3 ps after repair (515 instances touched,
       still under 3%)
   * - ``gates_open``
     - the enable of every unit clock gate tied high
     - ``check_idle_power``: FAIL 71.8% at SS (15.336 of 21.352 mW)

Tools
-----

The netlist checks use the kit's typical Liberty for each cell's function (``read_liberty`` in Yosys
writes the models), the clock gate and macro models in ``sim/``, and Icarus Verilog 13.0. Icarus
returned 1 from ``$isunknown`` for a known bit of an unpacked array indexed by a task argument, so the
benches compare against 0 and 1 explicitly. A shift through the placed netlist takes about 5
minutes, the reset run about 1 minute.

The idle power check builds the testbench and the netlist with Verilator 5.046. Tracing stops at the
netlist's own nets and the generated code is compiled at -O0 and -O1, because a traced build at -Os
had compiled 4 of its objects after 18 minutes. The build now takes about 12 minutes on two threads,
each run 3 seconds and each ``report_power`` about a minute.

On the frozen RTL, after the tree
---------------------------------

The same scripts on the globally routed database of the second full pass (frozen RTL of commit
00824ce, tree of commit 6864940, 95,000 cells with 9,749 hold buffers; ``runs/route_second.rst``),
with ``CHECK_ODB`` set to it. Parasitics for the power figures are placement estimates, with the
tree built and propagated.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check_scan``
     - PASS: every chain non-inverting; chains 0 to 5 hold 1,844 flops, chain 6 1,838, chain 7
       (``clk_csr``) 104
   * - ``check_x``
     - PASS: ``csr_arready``, ``csr_rvalid``, ``csr_phase``, ``scan_out`` and the other control
       outputs known in all 1,232 cycles
   * - ``check_idle_power``
     - PASS at SS: 14.6% (4.086 of 27.989 mW), limit 15%; TT 10.5% (3.483 of 33.062 mW). The tree's
       free-running branches and the hold buffers' leakage raised the SS figure from 14.3% on the
       placed netlist; 0.4 points of margin are left, and the ECO round's hold buffers come on top.
       The routed database (``6_final.odb`` of the base variant) gave the same figures to the last
       digit: routing changed no cell, and the script estimates parasitics from placement.
