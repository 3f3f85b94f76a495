Revision-B ECO: trial on the stand-in routed database
=====================================================

``flow/revb_eco.tcl`` ran on the final database of the second pass's ECO round (flow variant
``eco``, 95,908 standard cells and macros with signal pins), which stands in for revision A's final
database until a pass of the current flow has routed one. The trial stopped before the detailed
route (``REVB_SKIP_ROUTE=1``), since a detailed route of this block takes 20 to 40 GB. The command,
from the project's root with the stand-in copied in as ``5_2_route_reva.odb`` and ``.sdc``::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<build> NUM_CORES=2 \
        DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' FLOW_VARIANT=revb \
        RUN_SCRIPT=flow/revb_eco.tcl RUN_LOG_NAME_STEM=5_5_revb \
        PTW_REVB_SDC=constraints/ptw_revb_func.sdc REVB_SKIP_ROUTE=1 run

It took 14 min 27 s and at most 4.9 GB.

Pin move
--------

The 575 L2 pins went to the north edge from x = 155.830 um, the west end of the floorplan's row
band there, to 254.392 um, on M3, M5 and M7 in turn (192, 192 and 191 pins). 106 track steps moved
pins off supply straps that reach the edge, which put 9 pins out of the east edge's order. No two pins
share a track.

Port slack
----------

SS, ``func`` mode, revision B's budgets, placement estimates for every net (see the first fault
below).

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - step
     - port group
     - setup in
     - setup out
     - hold in
     - hold out
   * - revision A's pins
     - L2
     - -87.1
     - 181.1
     - -21.0
     - 78.3
   * - revision A's pins
     - core response
     - -114.5
     - 237.0
     - 12.2
     - 48.4
   * - pins moved
     - L2
     - -106.7
     - 92.3
     - 3.0
     - 83.0
   * - pins moved
     - core response
     - -114.5
     - 237.0
     - 12.2
     - 48.4
   * - after the repair
     - L2
     - 0.4
     - 92.3
     - 10.2
     - 83.0
   * - after the repair
     - core response
     - 3.1
     - 236.3
     - 10.9
     - 48.4

The move cost the L2 outputs 89 ps and the L2 inputs 20 ps. The core response inputs already missed
by 114.5 ps at revision B's 50% budget with nothing moved; their paths run from ``coreN_rsp_ready``
through up to a dozen gates into the event counters and the port's ready register. The repair
started from 245 failing endpoints. ``repair_design`` put 26 buffers on 26 port nets with slew
violations, ``repair_timing`` resized 197 times (130 of them Vt swaps) and added 5 buffers, and hold
repair added 19 hold buffers. The legaliser placed the 180 new and resized cells with at most 13.3 um
of displacement; no other cell moved.

Instances touched
-----------------

``scripts/count_touched.tcl``, revision A's stand-in against the trial's result:

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - masters
   * - added
     - 50
     - BUFx16f 26 (``repair_design`` on the long port nets), BUFx2 23 (19 of them hold buffers), BUFx3 1
   * - resized
     - 130
     - 68 to BUFx2 SLVT, 13 to BUFx12f SLVT, the rest logic gates, nearly all to SLVT
   * - moved
     - 0
     -
   * - removed
     - 0
     -
   * - total
     - 180 of 95,908 (0.19%)
     - limit 3% (2,877)

The router would take 835 nets again: 785 that lost their wires (the 575 L2 pin nets and the nets of
changed cells) and 50 new ones. The global route's incremental step ran on them.

Clock tree
----------

``scripts/compare_revb.tcl`` on the trial's database, with revision B's parasitics extracted from it
before the detailed route (``extract_parasitics`` with the platform's rules, one session) and each
corner's arrivals in a session of its own: all 1,650 clock cells (964 clock buffers, 13 clock gates,
the tree's dummy-load inverters and buffers) kept master, location and orientation, and all 978
clock nets kept their pins. At the 13,026 register and macro clock pins the insertion moved by at most
-1.49 ps at SS and -1.18 ps at FF, both at L2 response registers, against the 5 ps limit. The
extraction lacks the wires of the 835 nets still to be routed, so the coupling near the clock nets is
less than it will be once they are routed.

The check fails as it must on a copy of an earlier trial's database (same method, before the
parasitics fix below) with ``clkbuf_leaf_87_clk_walk_table`` resized
from BUFx12f to BUFx2 (``tests/cases/break_revb.tcl``): it reports the resized clock cell and 13
sinks that arrive 31.2 ps later. ``scripts/count_touched.tcl`` fails on a copy with every 25th
standard cell moved one site (4,032 instances, 4.20%).

Faults found on the way
-----------------------

- The first runs read revision A's extracted SPEF over the placement estimate. The nets that the SPEF
  left out, the moved pins' nets among them, then had no wire at all, so the port slack read the same
  before and after the move (setup out 150.3 ps both times), and a fresh session on the moved
  database read 92 ps where the first read 181 ps. Re-estimating single nets by hand
  (``est::estimate_parasitic_net``, a disconnect and reconnect) either did nothing or stopped the
  resizer with EST-0104. The script now repairs on placement estimates alone.
- ``all_fanout`` does not exist in this OpenSTA, so the ports' cones are followed in odb.
- With every net outside the cones dont_touch, ``repair_timing`` stopped with ODB-0373 ("Attempt to
  connect iterm to dont_touch net") on a walk-sequencer net. Only the clock nets stay dont_touch for it.
- ``set_false_path -to [all_registers]`` left the clock gates' enables and the SRAM inputs as
  endpoints, so the repair started on revision A's own -124.7 ps miss at the walk table's clock-gate
  enable. The scope now names every endpoint pin.
- ``unset_path_exceptions -from`` a list of ports also lifted the SDC's own exceptions on the reset
  inputs, and hold read -49.4 ps afterwards. The scope's exceptions now stay in the session.

Sign-off's early run
--------------------

``signoff run signoff/ptw_revb.toml --early`` on the trial's database (``-j 3``) passed lock,
placement (taps), sdc, constrained and exceptions (SIGNOFF PARTIAL), with revision B's SDC read in
both modes at three corners.

It does not show that revision B's budgets bind. The same early run with revision A's functional SDC
in place of revision B's (a scratch copy of the configuration, outside the repository) also passed
``sdc``, although its audit read ``set_output_delay 444.4 -max`` on ``l2_req_valid``, under the 50%
(555.5 ps) of ``signoff/ptw_revb.budgets.toml``. A second scratch copy with the budget entries in the
configuration itself, after the locked file, passed too. Whether the early run holds a port delay to
a percentage budget, or which entry binds, is open; a whole run of ``signoff/ptw_revb.toml`` on
revision B's routed database must settle it.

What was not run
----------------

- The detailed route, fill, the final report and the GDS of revision B, so revision B has no routed
  timing, DRC or sign-off run yet; ``signoff run signoff/ptw_revb.toml`` has not run beyond
  ``validate`` and ``--only lock``.
- The views of either revision (``make views``).
- Everything here rests on the stand-in, whose own setup (-124.7 ps), slew and skew misses stand in
  ``signoff/pending`` for revision A.
