First placement
===============

The first run of the whole RTL through synthesis, floorplan and placement. It fixed the outline and
showed three faults of the flow, which were mended before the second run.

.. image:: place_first.png

Cell density in 3 um bins; macros are the solid blocks.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 89,904 (13,721 flip-flops, 13 clock gates, 18 macros)
   * - standard-cell area
     - 11,491 um2 (synthesis report, macros taken out at their Liberty area)
   * - macro area
     - 9,402 um2
   * - core at 50%
     - 258.6 x 161.7 um
   * - Vt mix after synthesis
     - 65.8% RVT, 16.8% LVT, 17.4% SLVT

The floorplan script printed::

   Outline: cells 11491.2 um2, macros 9402.0 um2, core 258.6 x 161.7 um (41824.3 um2) at 50%
   Scan swap: 13721 flip-flops now SDFH

Faults found
------------

- ABC mapped without a clock target. ORFS reads the period from the SDC by a pattern that wants
  ``set clk_period`` or a number after ``-period``, and ours was a variable, so ``clock_period.txt``
  was empty. The SDC now sets ``clk_period``; the second run's log shows the 1111 ps target.
- Both reset synchronisers' first stages were unconstrained endpoints in the project's own check::

     FAIL endpoints_constrained: Warning: There are 2 unconstrained endpoints.;
       u_clock_root.u_core_sync.stage1$_DFF_P_/D; u_clock_root.u_csr_sync.stage1$_DFF_P_/D

  A ``set_max_delay`` from a port without an input delay starts no path in OpenSTA. The resets now get
  a zero input delay, and the bound replaces its clock check.
- 18,138 supply pins were open: every buffer that placement and repair add lands without a supply
  connection. ``flow/place_connect.tcl`` runs ``global_connect`` after detailed placement.

Placement
---------

Global placement took 10 min 35 s, most of it in 23 rounds of routability inflation::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.2115   (round 1)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0927   (round 10)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0789   (round 23)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The estimate fell quickly for ten rounds and then stayed near 1.08, so the target is now 1.09, where the
curve flattens.

Timing at the slow corner (ideal clocks, no setup repair yet)::

   setup WNS -165.6 ps, TNS -699.1 ns, failing endpoints 8309

All but a few hundred failing endpoints start at the registered TLBI key in ``u_inval_port``: the key
fans out through four buffer levels (220 ps) into the walk-table comparators, and the match result then
reaches the walk table, the walk caches' valid bits, the sequencer and the core ports' request slots in
the same cycle. The walk-table cells spread over x 38 to 193 um, at a mean density of 47% and 63% in the
densest 10 um bin, close to the target density of 0.60, so no density limit was added there.
