Runs
====

Each run below went through the flow in ``make place`` (ORFS, asap7, eight threads). Slack is at the
slow corner in ``func`` mode, with scan flip-flops, clock gates and the 5% and 10% derates in, and with
ideal clocks up to placement. Placement repairs slew and capacitance only, so setup slack is
the figure that the tree step's timing repair starts from. Overflow is the final global-placement
overflow, with the placer's routing congestion estimate (weighted top tiles) beside it. Figures that rest on the SRAM and register-file macros use their
typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - core (um)
   * - `place_first <place_first.rst>`_
     - detailed placement
     - -165.6
     - -699.1
     - -8.8
     - 0.100 (1.08)
     - not routed
     - 12,971
     - 258.6 x 161.7
   * - `place_second <place_second.rst>`_
     - detailed placement
     - -137.8
     - -93.9
     - -9.5
     - 0.099 (1.09)
     - not routed
     - 13,001
     - 258.9 x 162.0
   * - third run, a clean-checkout CI run on later RTL (no record)
     - detailed placement
     - -162.5
     - -340.1
     - -9.0
     - 0.099 (1.085)
     - not routed
     - 13,033
     - 258.9 x 162.0
   * - `place_fourth <place_fourth.rst>`_, 24 entries, CI script on commit 03464d6
     - detailed placement
     - -98.7
     - -13.9
     - -9.6
     - 0.099 (1.046)
     - not routed
     - 11,770
     - 252.5 x 157.9
   * - `place_fifth <place_fifth.rst>`_, RTL timing fixes, commit 4e07a1e
     - detailed placement
     - -20.6
     - -0.02
     - -8.6
     - 0.099 (1.042)
     - not routed
     - 11,845
     - 253.5 x 158.5
   * - `route_first <route_first.rst>`_, tree and global route of commit 4e07a1e, flow of 326d901
     - global route; detailed route stopped (DRT-0255 on 35 macro pins)
     - +0.7 after the tree (placement estimates)
     - 0.0
     - +2.5 after the tree, two corners in one session
     - 0 (global route)
     - not routed
     - 12,904
     - 253.5 x 158.5

   * - `route_second <route_second.rst>`_, frozen RTL 00824ce, floorplan dc5f902, tree 6864940
     - GDS and a full sign-off run (base variant, no ECO round)
     - -67.4 routed (sign-off); +18.8 placed
     - -21.3 routed
     - -9.1 func, -15.2 shift (routed, sign-off)
     - 0 (global route)
     - 5 M4 spacing from the router; sign-off's deck passed on its windows
     - 11,992 placed; 13,030 routed
     - 254.2 x 159.0
   * - `grt_third <grt_third.rst>`_, flow of cd9968e, stopped at detailed routing
     - global route
     - -31.4 at global route (+4.6 after the tree, placement estimates)
     - -2.78
     - -27.5 at global route, two corners in one session
     - 0 (global route)
     - not routed
     - 13,031
     - 254.2 x 159.0
   * - `revb_eco_trial <revb_eco_trial.rst>`_, revision B's ECO on the second pass's ECO round
     - ECO repair and incremental global route; stopped before the detailed route
     - +0.4 at the L2 and core-response ports (placement estimates)
     - 0.0 at those ports
     - +10.2 at those ports
     - not run
     - not routed
     - not measured; 180 instances touched (0.19%)
     - 254.2 x 159.0
   * - `grt_fourth <grt_fourth.rst>`_, RTL 6ff726a, flow 7ea8cc1
     - global route (detailed route running)
     - -95.7 at global route (+0.4 after the tree, placement estimates)
     - -23.1
     - +2.2 at global route
     - 0 (global route)
     - not routed
     - 13,400
     - 254.2 x 159.0
   * - `eco_incremental_trial <eco_incremental_trial.rst>`_, incremental ECO round on the second pass's route
     - repair and incremental global route; detailed route stopped (DRT-0218) or crashed on write-back
     - +0.04 after the repair (extracted, estimates for new nets)
     - 0.0
     - -14.6 after the repair, two corners in one session
     - not run
     - 5 in route test 1 before its crash
     - not measured
     - 254.2 x 159.0
   * - `hold_classes <hold_classes.rst>`_, tree step with the scan order by gate and the divider at the root
     - tree and its repair, on the third pass's synthesis
     - +3.0 after the tree (placement estimates)
     - 0.0
     - +9.8 after the tree, two corners in one session; 6,793 hold buffers
     - not run
     - not routed
     - not measured
     - 254.2 x 159.0
   * - `route_fifth <route_fifth.rst>`_, RTL e8c8031, flow of e8c8031 to the route, 9bff94a after it
     - detailed route and final (base variant); the ECO round's route did not converge
     - -117.3 (sign-off, extracted); +1.6 at global route on placement estimates
     - -64.1
     - -7.7 at SS, -2.4 at FF (sign-off)
     - 0 (global route)
     - 0 after the detailed route
     - 13,305 at global route
     - 254.2 x 159.0
   * - `route_fifth <route_fifth.rst>`_, ECO variant: round of 2efc770, sign-off on a0fe36b
     - ECO round (held route) and final
     - -87.6 (sign-off, extracted)
     - -7.69
     - pass at SS, TT and FF (sign-off)
     - 0 (global route)
     - 0 after the ECO route
     - 13,305 at global route, before the round's 612 changes
     - 254.2 x 159.0
   * - `route_fifth <route_fifth.rst>`_, ECO variant: round of 207a187 (committed flow), sign-off on f269195 (stopped)
     - ECO round (held route, patches kept but not held) and final
     - -89.7 (sign-off, extracted)
     - -8.22
     - pass at SS, TT and FF (sign-off)
     - 0 (global route)
     - 0 after the ECO route; sign-off: 1 short and spacing markers beside patches
     - 13,305 at global route, before the round's 612 changes
     - 254.2 x 159.0
   * - `route_fifth <route_fifth.rst>`_, ECO variant: round of 024ecda with the retry of b115ed2, sign-off on b115ed2 (stopped)
     - ECO round (held route with patches and guides, 15% slew margin, one retry) and final
     - -77.7 (sign-off, extracted)
     - -17.06
     - pass at SS, TT and FF (sign-off)
     - 0 (global route)
     - 0 after the retry; sign-off: DRC M2/M3 corner spacing (308 markers), routing corner spacing (956)
     - 13,305 at global route, before the round's 602 changes
     - 254.2 x 159.0
   * - `route_fifth <route_fifth.rst>`_, ECO variant: the router's check of b08ec41 on the first route of 024ecda (stopped)
     - check of the released first route, then 1,447 nets routed again in the same session
     - not reported
     - not reported
     - not reported
     - not run (guides from the nets' own wires)
     - check: 1,063 markers not in the round's input, 954 of them corner spacing; the route ran on the
       check's copy of the design and ended at 557 violations, not used
     - no cell changed
     - 254.2 x 159.0
   * - `route_fifth <route_fifth.rst>`_, ECO variant: the chain of sessions of 5294340 on the first route of 024ecda (stopped)
     - check, then 1,447 nets routed again in a session of their own, then check
     - not reported
     - not reported
     - not reported
     - not run (guides from the nets' own wires)
     - route: 21 violations after 20 passes; check: 1,025 markers not in the input, 950 of them corner
       spacing (954 before); not used
     - no cell changed
     - 254.2 x 159.0
   * - `route_sixth <route_sixth.rst>`_, RTL 0ff3930, flow of 2227d42, base variant, sign-off A11 on 12b2160
     - detailed route and final (base variant), repair at global route on its parasitics
     - -4.4 (sign-off, extracted, 5 endpoints); +18.5 after the global route's setup repair on its
       parasitics, -76.1 before it
     - -0.010
     - -2.1 at FF on three SRAM address pins (sign-off)
     - 0 (global route)
     - 0 after the detailed route; sign-off's routing and DRC pass
     - 13,392 at global route
     - 254.2 x 159.0
   * - `route_sixth <route_sixth.rst>`_, ECO variant (threshold-voltage swaps of 3b225e4), sign-off A12 (layout checks) on c8a459f
     - ECO round (eight swaps, no wire changed) and final
     - +8.3 (sign-off, extracted)
     - 0
     - +3.3 at FF (sign-off)
     - 0 (global route)
     - 0; sign-off's routing and DRC pass
     - 13,392 at global route; eight cells swapped
     - 254.2 x 159.0
   * - `revb_fifth <revb_fifth.rst>`_, ECO of f4847dd on the ECO variant
     - revision B's ECO (held route) and final
     - -88.0 (sign-off, extracted)
     - -7.47
     - pass (sign-off)
     - not reported (the full global route of the round printed no overflow summary)
     - 0 after the ECO route
     - 82 instances changed
     - 254.2 x 159.0
   * - `route_eighth <route_eighth.rst>`_, RTL 23a3ee8, flow of c35913e, ECO variant, sign-off A16 on e3cb3e9 and A17 on b4a32ea
     - ECO round (threshold-voltage swaps, six walk-table clock buffers slower for setup, no wire changed) and final
     - +5.42 (sign-off, extracted); -12.84 before the round
     - 0
     - +5.08 at FF (sign-off)
     - 0 (global route)
     - 0 after the detailed route's fifth pass; sign-off's routing and DRC pass
     - 13,425 placed in the final database; 29 cells swapped by the round
     - 254.2 x 159.0

The seventh pass (RTL 80cbff7, sign-off run A14 stopped, the ECO round's corrected view) is in
`route_seventh <route_seventh.rst>`_.
The bench runs of the event-counter and reset-ready changes of 80cbff7 are in
`rtl_reset_counters <rtl_reset_counters.rst>`_.
Synthesis counts at 24, 32 and 48 entries are in `size <size.rst>`_.
The trial synthesis of the register copies and the two enable fixes is in `copies_trial <copies_trial.rst>`_.
