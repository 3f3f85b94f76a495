Tree trial: macro clock buffers at leaf level
==============================================

Trials of the clock tree alone (``PTW_CTS_TRIAL=1``, ``do-4_1_cts`` at four threads) on the second
pass's placement (frozen RTL 00824ce, floorplan dc5f902), measured by ``make check-clock`` with
placement parasitics. "Before" is the tree of 6864940; "after" is ``flow/post_cts.tcl`` as committed
with this record.

Cause
-----

The tree builder balances its levels with dummy loads, inverters whose output is left open.
``post_cts.tcl`` counted every cell that was not a buffer as a sink, so a level net that carried a
dummy load beside its buffers passed for a leaf net. The clock buffer of
``u_line_buffer.u_data_lo`` was copied from such a "leaf" and hung one level up, and the same
happened to ``u_stage1_cache.u_way3``. A leaf net must now carry a register or gate sink and no tree
buffer; macros and dummy loads are not sinks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - SS insertion from the pin (with the SDC's driving cell)
     - 391.9 ps (429.1)
     - 391.9 ps (429.1)
   * - SS skew
     - 77.0 ps
     - 64.2 ps
   * - SS earliest pin
     - 352.1 ps, ``u_line_buffer.u_data_lo`` clock
     - 364.9 ps, a sequencer register
   * - FF insertion from the pin (with the driving cell)
     - 248.4 ps (264.5)
     - 248.4 ps (264.5)
   * - FF skew
     - 60.3 ps
     - 50.8 ps
   * - the 20 SRAM clock pins at SS
     - 352.1 to 428.5 ps
     - 382.5 to 427.7 ps
   * - clock buffers
     - 932
     - 932
   * - worst hold at FF before repair (one corner)
     - -58.9 ps (L2 response inputs)
     - -60.0 ps (the same)
   * - SRAM inputs with negative hold slack before repair
     - 435
     - 479
   * - worst setup at SS before repair
     - -42.9 ps (at ``u_data_lo``)
     - -27.0 ps

Open
----

- The routed skew (88.1 ps on the second pass) is not re-measured: this tree has not been through
  repair and routing.
- The latest pin (429.1 ps with the driving cell) is a core-port register under a leaf buffer about
  80 um from the branch that feeds it. The branch splitter's own test of "the level above the leaves"
  still counts dummy loads as sinks, so such branches are never split; not changed here.
- The state SRAM ``u_walk_sequencer.u_state_b`` now has its write and read clocks on two branches
  (382.5 and 403.6 ps at SS).
