Synthesis trial: register copies and the two enable paths
=========================================================

Trial synthesis of f995455 (``make synth``'s ORFS command, three threads, own work folder), against
the synthesis of cd9968e by the third layout pass. No placement or routing of this RTL has been run,
so the two setup paths below are compared on the synthesised netlist with ideal clocks and no wires,
which shows logic depth only.

Cause
-----

The routed second pass missed setup at SS on two paths (after its ECO round):

::

   Startpoint: u_clock_root.u_core_sync.q$_DFF_P_
   Endpoint: u_gate_walk_table.u_cell
                                       -0.1247   slack (VIOLATED)
   Startpoint: u_walk_sequencer.retry_vmid[14]$_DFF_P_
   Endpoint: u_context_table.entry_s2_root[2][18]$_DFFE_PP_
                                       -0.0317   slack (VIOLATED)

The first runs from the core reset synchroniser, whose output fans out to every unit, to a clock
gate placed near the root. Each gate now takes the reset from a register of its own (``gate_reset``).
The second runs through the lookup compare, the victim choice and the fill enable, which fanned out to
the 108 flip-flops of an entry. A fill now writes only a free entry, and every free entry loads the
fill registers through three registers of its own (``load_key``, ``load_stage1``, ``load_stage2``).

Synthesis also merged registers that the RTL keeps apart because they are equal: ``line_fast[2..4]``
into ``s2_fast``, ``line_general`` into ``w_step.valid`` and ``hold_step.valid`` into ``s2_fast[3]``.
Yosys merges a register with a kept one, but never two kept ones, so both sides carry the attribute.
``scripts/check_copies.tcl`` lists every copy. On the netlist of cd9968e it reports 5 of the 420 bits
then listed as missing:

::

   FAIL missing u_walk_sequencer.line_fast: 3 of 4 (...line_fast[2] ...line_fast[3] ...line_fast[4])
   FAIL missing u_walk_sequencer.line_general: 1 of 1 (u_walk_sequencer.line_general)
   FAIL missing u_walk_sequencer.hold_step: 1 of 1 ({u_walk_sequencer.hold_step[177]})

On the trial netlist it passes with all 456 bits, and on that netlist with two copies removed
(``make check-cases``) it fails on both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - cd9968e
     - f995455
   * - cells
     - 83,775
     - 83,209
   * - cell area with macros (um2)
     - 19,921.8
     - 19,824.4
   * - flip-flops
     - 12,990
     - 13,031
   * - reset synchroniser to walk-table gate enable, ideal clocks (ps)
     - 291.6
     - 169.7 (from ``gate_reset[8]``)
   * - worst arrival at context-table entry data, ideal clocks (ps)
     - 630.7
     - 269.5
   * - worst arrival at context-table valid bits, ideal clocks (ps)
     - 620.7
     - 566.2
   * - workload run, seed 1: lookups / PTE reads per 1000 cycles
     - 952 / 918
     - 980 / 955

The 41 added flip-flops are the 12 gate copies, the 24 load registers and the 5 sequencer copies.
The cell count fell because the entry data no longer needs a decoded write enable from the victim
choice.

The workload figures rise because of the gate copies alone. The walk table's ``free_level`` is reset
to 0, not to its idle value, so before the change the first lookup after a core reset waited until the
walk table's gate opened for another reason. The gate now stays open one cycle after the release and
loads the idle value. The one-cycle shift at the start changes the rest of the run, and over seeds 1
to 12 the change is mixed (seed 2 goes from 985 to 951 lookups), so the seed-1 gain is not a
throughput gain of the design.

What failed or was not checked
------------------------------

- The workload run fails its 10-cycle hit bound at seeds 9, 27, 71 and 100 on f995455 (18 cycles),
  and at seeds 61, 78, 92 and 100 on cd9968e (18 to 22 cycles), over seeds 1 to 100. Seeds 80 and 82
  give no hits in the latency phases on both. design.json runs seed 1 only, which passes.
- The bench never writes an entry while a TLBI of its VMID but another ASID is searched, so the rule
  that keeps such an entry invalid is not exercised.
- No layout of f995455 has been run, so the routed slack of both paths is not known. On the third
  pass's placement of cd9968e (ideal clocks, placement parasitics, ``scan_en`` and ``test_mode`` at 0)
  both paths meet, with 338.1 ps at the walk-table gate and 119.0 ps at the context-table data, and the
  worst endpoint has 11.4 ps, so placement alone cannot show them. On the routed second pass the
  synchroniser's clock arrived 259 ps after the gate's, which the tree adds.
- Mutants and gate-level simulation were not run on f995455. Sign-off's ``design``, ``bench`` and
  ``coverage`` pass (lines 99.87%, branches 99.68%, the same two uncovered places as before).
