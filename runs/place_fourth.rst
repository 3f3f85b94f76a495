Fourth placement: 24 walk-table entries
=======================================

This run is the CI script run on a clean clone of commit 03464d6, with an empty build folder, after
``WALK_ENTRIES`` went from 32 to 24 (``runs/size.rst``). Every step of the CI script passed: the bench
with mutants open, ``make place`` with its checks, ``signoff run --early`` on the placed database, and
the floorplan and scan check. The whole script took 33 minutes, 23 of them in the flow.

.. image:: place_fourth.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - third run (32 entries)
     - fourth run (24 entries)
   * - cells after placement
     - 91,233
     - 82,186
   * - standard-cell area after placement (um2)
     - 13,001 (second run)
     - 11,770
   * - core
     - 258.9 x 162.0 um
     - 252.5 x 157.9 um
   * - SLVT after placement
     - 9.6%
     - 10.8%
   * - congestion estimate
     - 1.085
     - 1.046
   * - final global-placement overflow
     - 0.099
     - 0.099
   * - setup WNS
     - -162.5 ps
     - -98.7 ps
   * - setup TNS
     - -340.1 ns
     - -13.9 ns
   * - failing endpoints
     - 6,630
     - 720
   * - hold WNS, ideal clocks
     - -9.0 ps
     - -9.6 ps
   * - walk-table region, mean and densest 10 um bin
     - 48%, 64%
     - 45%, 64%

Slack is at SS in ``func`` mode with ideal clocks, scan flip-flops, clock gates, the 5% derates and the
macros' 10%. Placement repairs no setup, so this is where timing repair after the tree would start. The
RTL of the fourth run also differs from the third's in the engine fixes of commit b6a14f3, so the gain
is not all from the smaller table.

Worst path
----------

The worst path still runs from a walk-cache SRAM read to the line-buffer address in one cycle::

    239.8  239.8 ^ u_stage2_cache.u_way1.u_macro/rd_out[56] (fakeram7_128x64)
     55.8  295.6 v _081088_/Y (XNOR2x2_ASAP7_75t_R)
       ... six XNOR levels of the entry's parity check ...
     63.1  592.8 v _081139_/Y (OR4x1_ASAP7_75t_SL)
       ... tag compare, way select and the line-buffer index hash ...
     50.3 1092.1 v place12029/Y (BUFx24_ASAP7_75t_L)
     34.6 1126.7 v u_line_buffer.u_data_hi.u_macro/addr_in[0] (fakeram7_64x256)
                -98.7   slack (VIOLATED)

The parity check sits ahead of the hit decision, so its six XNOR levels (about 290 ps) are in series with
the compare. The next RTL change takes parity beside the compare (a parity error then cancels the step a
cycle later) and registers the line-buffer index hash inputs, as the plan's cycle 3 intends. The next
endpoints (``u_walk_table.completing``, ``waiter_slot``, ``u_walk_sequencer.line_compare_tag``, -43 to
-46 ps) come from the registered TLBI key and the lookup comparand, each of which fans out to every
entry from one register. Copies of those registers, one per group of eight entries, are the fix.

Not checked here
----------------

No clock tree was built and nothing was routed, so there is no DRC count and hold is with ideal clocks.
