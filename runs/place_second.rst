Second placement
================

The RTL of the second run had moved on from the first one's. The flow now had the clock target for
ABC, the reset input delays, ``global_connect`` after placement and a routability target of 1.09.
Every check in ``make place`` and ``make check-floorplan`` passed, and so did
``signoff run signoff/ptw.toml --early`` on the placed database.

.. image:: place_second.png

Cell density in 3 um bins; macros are the solid blocks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - cells after synthesis
     - 89,904
     - 89,248
   * - SLVT after synthesis
     - 17.4%
     - 18.4%
   * - cells after placement
     - 90,506
     - 90,749
   * - SLVT after placement
     - 8.6%
     - 12.1%
   * - routability rounds
     - 23
     - 6
   * - congestion estimate
     - 1.079
     - 1.088
   * - global placement time
     - 10 min 35 s
     - 7 min 26 s
   * - setup WNS
     - -165.6 ps
     - -137.8 ps
   * - setup TNS
     - -699.1 ns
     - -93.9 ns
   * - failing endpoints
     - 8,309
     - 4,132
   * - walk-table density, mean and densest 10 um bin
     - 47%, 63%
     - 48%, 65%

The whole ``make place`` took 23 min: synthesis 7 min, floorplan 2 min, placement 12 min, checks 1 min.

Worst paths
-----------

The worst path now runs from a stage-1 walk-cache SRAM through the entry's parity and tag compare, the
way select and the line-buffer index hash into the line-buffer SRAM address::

   u_stage1_cache.u_way1.u_macro/rd_out[20] (fakeram7_128x64)     239.8
   ... six XOR levels (parity), AND4, OA21 (way select) ...        655.0
   ... OR3, OA211, AO21, AND2, AO21, XOR2 (index hash) ...        1092.5
   u_line_buffer.u_data_hi.u_macro/addr_in[2] (fakeram7_64x256)  1165.8
   slack (VIOLATED)                                               -137.8

.. list-table:: Failing endpoints by start
   :header-rows: 1

   * - start
     - failing endpoints
     - worst (ps)
   * - ``u_inval_port`` (TLBI key into the walk table, walk-cache valid bits, sequencer)
     - 3,061
     - -62.6
   * - ``u_lookup_arbiter`` (comparand into the walk-table keys and the sequencer)
     - 980
     - -46.5
   * - ``u_stage1_cache`` macros (read, tag compare, line-buffer address)
     - 41
     - -137.8
   * - ``u_l2_port``
     - 32
     - -14.1
   * - ``u_stage2_cache`` macros
     - 20
     - -29.5

Not checked
-----------

No tree, no timing repair and no routing yet; the hold figure is with ideal clocks.
