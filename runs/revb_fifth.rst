Revision B on the fifth pass
============================

Revision B is ``flow/revb_eco.tcl`` on revision A's final database (the fifth pass's ECO variant,
``runs/route_fifth.rst``), in the flow variant ``revb``, followed by that variant's final report and
GDS. It ran with the ``revb`` and ``revb-final`` stages' own commands at eight threads (the stages'
stamps hash revision A's ECO stamp, which no longer matched the flow), on commit f4847dd, and the
GDS was streamed again from the split DEF of 4c89d5c.

Round
-----

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - frozen tree
     - 1,007 clock nets and 1,725 clock cells held; no clock cell changed (the script stops if one does)
   * - pin move
     - 575 L2 pins to the north edge, x = 155.830 to 254.392 um, on M3, M5 and M7 in turn; 140 track
       steps to clear supply straps
   * - port slack at SS, revision B's budgets, placement estimates (ps)
     - L2 setup in -76.3 with revision A's pins, -83.6 with the pins moved, +0.6 after the repair;
       hold in -16.3, +12.5, +12.5. Core response setup in -106.8 before and +2.0 after the repair
   * - repair scope
     - 6,150 nets open to the repair, 91,814 held dont_touch, 15,302 clock cells and sinks held; 1,008
       register inputs behind the ports, 43,215 other endpoints false for the repair only
   * - changes
     - 82 instances new, resized or moved; 738 changed nets, 714 of which lost their wires; 216 more
       signal nets unwired over the changed cells, 10 clock nets there kept their wires
   * - global route
     - the incremental global route left 315 unwired nets without guides (revision A's held nets
       lost theirs), so the whole design was routed globally again (f4847dd)
   * - held route
     - 96,866 nets held with 1,974,552 shapes; 954 nets routed; violations 2,178, 255, 150, 9, 2, 2
       and none after the seventh pass; 26 min 23 s, 29.1 GB peak

The first attempt of this round (flow of a0fe36b) went into the detailed route with guides for only
106 of its 954 unwired nets and was stopped, since the rest would have stayed unrouted; the second
(4fac1c3, which marks each unwired net for the incremental global route and checks for guides before
the route) stopped on 315 nets still without guides; the third (f4847dd) is the one above.

Checks against revision A
-------------------------

``make check-revb`` and ``make check-touched`` on both final databases, with each revision's SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock cells (master, location, orientation)
     - pass: every clock cell as in revision A
   * - insertion at every register and macro clock pin (13,579 sinks, 20 of them macro pins)
     - pass: at SS the largest change is -3.35 ps (``u_context_table.fill_s2_root[11]``), at FF
       +2.39 ps (``u_line_buffer.u_data_hi`` SRAM), none over 5 ps
   * - clock wires (``scripts/compare_clock_wires.tcl`` by geometry)
     - pass: 1,007 of 1,007 clock nets unchanged
   * - instances added, resized, moved or removed
     - pass: 82 of 96,188 (0.09%, limit 3% or 2,885): 24 buffers added (15 BUFx16f), 58 cells
       resized (16 of them BUFx2 to a faster Vt or size), none moved or removed

Sign-off
--------

``signoff run signoff/ptw_revb.toml -j 6 --only lock,frozen,equiv,placement,grid,structure,size,macros,routing,lvs,corners,parasitics,slack,electrical,crossings,drc``
on 4c89d5c, with revision B's budgets ahead of the locked limits. The run is no sign-off (``--only``):
bench, coverage, mutants and gate-level simulation (the RTL is revision A's), power, IR drop and the
timing audits were left out to fit the session.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, structure, grid, equiv, frozen, crossings, lvs, parasitics, corners, macros
     - pass; ``frozen`` finds the logic, clock tree, ports and outline as revision A left them, and
       ``lvs`` passes on the GDS from the split DEF
   * - slack
     - setup -88.0 ps at SS in ``func`` (443 of 28,716 endpoints, TNS -7.47 ns): the failing
       endpoints lie in the walk table (266), the sequencer (117), the line buffer (29), the L2 port's
       registers (25) and the core ports (6), as on revision A (262, 116, 31, 27, 5); none starts or
       ends at a port, so the moved L2 port and the tighter budgets are met; hold passes
   * - electrical
     - slew over 320 ps at 13 pins at SS (worst ``hold22665/A``, 360.2 ps), 7 at TT and 17 at FF:
       revision A's pins and one more
   * - routing
     - fails: 45,054 markers of the technology LEF's rules, 29,900 of them M2 min area, 2,390 M3,
       1,519 M4 and 638 M5 min area, and 7,727 M3, 1,545 M4 and 1,187 M2 corner spacing, across the
       whole die
   * - drc (89 of 442 windows)
     - fails: 22,652 V1 enclosure by M2 (V1.M2.EN.2), 2,272 M3 and 401 M2 corner spacing, 16 V1
       corner spacing, 2 M5 spacing

The routing and DRC markers lie all over the die, far from the nets that this round changed, and
sample nets among them have the same wire geometry as in the routed base variant, whose routing and
DRC passed. What they have lost is the router's patches: ten such nets had 69 RECT records in the
routed base variant and none in revision A's ECO round after its extraction (``5_3_eco_pre_route.odb``)
or in revision A's final database, from which revision B starts. Revision A's ECO round extracted in
the session of its repair and route, which orders every wire of the database and drops the patches;
every net that it kept went into both final databases so. ``flow/eco.tcl`` extracts in a session of its own since a91c0c0, which has not run; until both
rounds run again, neither final database is clean.
