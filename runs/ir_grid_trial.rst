Trial: the power grid against static IR drop
=============================================

Sign-off's ``ir`` check (static, every SRAM at 2 mW, 93.8 mW in all) on the routed second pass, with
each bump pad feeding its M9 straps along the 16 um it covers, read 5.17% on VDD at
``u_line_buffer.u_tag_hi`` and 4.85% on VSS at ``u_stage1_cache.u_way2``, against 3%.

Method
------

Each trial rebuilt the grid of the routed base database (``6_final.odb``) with a changed
``flow/pdn.tcl`` and left its signal wiring as it was; ``scripts/power_sources.tcl`` wrote the bump
points for that grid, and ``signoff run signoff/ptw.toml -D variant=irtrialN --only ir -j 2`` judged
it. Rebuilt with the unchanged script, the grid was identical shape for shape to the routed one and
the check gave the routed figures exactly. A trial on the placed database could not run: the check
stops there with "extraction found no routed net".

Where the drop accrues
----------------------

The worst node's path to a bump, followed edge by edge along the currents of the check's
``current.csv`` with the check's layer resistances (mV):

.. list-table::
   :header-rows: 1

   * - worst node
     - macro grid (M4 to V5)
     - M6
     - V6
     - M7
     - V7 to M9 and the pad
   * - VDD, tag_hi, 36.2 mV
     - 4.0
     - 12.3
     - 0.8
     - 4.0
     - 15.1 (M8 3.2, M9 11.0)
   * - VSS, stage-1 way 2, 34.0 mV
     - 3.9
     - 18.1 (27 um of M6)
     - 0.6
     - 10.9
     - 0.5

Two parts dominate: the spreading of each bump's current through M8 and M9 straps 21.6 and 10.8 um
apart, and M6 carrying a macro's current sideways to M7 straps 21.6 um apart (a line-buffer tag
draws about 5.7 mA through two M6 straps).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - VDD
     - VSS
     - cells alone, VDD / VSS
   * - 0
     - second pass
     - 5.17%
     - 4.85%
     - 3.79% / 3.66%
   * - 1
     - M8 and M9 straps at 5.4 um pitch for each net (they carry no signals)
     - 3.36%
     - 2.90%
     - 1.70% / 1.80%
   * - 2
     - and one M7 pair over each column of walk caches and tags
     - 1.99%
     - 1.67%
     - 1.22% / 1.42%
   * - 3
     - ``flow/pdn.tcl`` as committed with this record
     - 2.00%
     - 1.66%
     - 1.22% / 1.42%

The three M7 pairs (at x = 125.53, 142.29 and 191.68 um) take 66 more M7 track equivalents, from
257 to 323 of 4,006 (6.4% to 8.1%); M5 and M6 are unchanged. ``do-floorplan`` on the frozen netlist
with this grid passed the macro access check on every macro and ``check_power_grid``.

Open
----

- The trials' signal wiring was routed around the old grid; the new M7 straps need a full route, and
  then ``ir``, ``routing`` and ``drc`` on it. 47 partial V8 arrays (1.6 x 1.24 um) on VSS along the
  top edge, where the last M8 strap runs past the ends of the M9 straps, are to be watched there.
- ``signoff/ptw.toml`` holds the bump points of the second pass's grid, which sign-off still judges;
  they are to be written again by ``scripts/power_sources.tcl`` from the next pass's database.
