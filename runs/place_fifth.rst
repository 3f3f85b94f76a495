Fifth placement: timing fixed in the RTL
========================================

This run is ``make place`` at eight threads on commit 4e07a1e, whose RTL takes the long paths of the
fourth placement out (``doc/microarchitecture.rst``): the walk-cache parity check sits beside the tag
compare, the valid bits of the set being read are a register loaded with the SRAM read, the lookup
comparand and the TLBI key have one register copy for each group of eight walk-table entries, and the
no-fill bit and the context victim come from registers a cycle earlier. Each scan_out now leaves
through an AND with scan_en (commit after 15c3205). The bench passes all its runs on this RTL
(``signoff run --only lock,design,bench``: 11 of 11 items).

.. image:: place_fifth.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run (03464d6)
     - fifth run (4e07a1e)
   * - cells after placement
     - 82,186
     - 82,790
   * - scan flip-flops
     - not recorded
     - 12,874
   * - standard-cell area after placement (um2)
     - 11,770
     - 11,845
   * - core
     - 252.5 x 157.9 um
     - 253.5 x 158.5 um
   * - SLVT after placement
     - 10.8%
     - 11.7%
   * - final global-placement overflow, congestion estimate
     - 0.099, 1.046
     - 0.099, 1.042
   * - setup WNS
     - -98.7 ps
     - -20.6 ps
   * - setup TNS
     - -13.9 ns
     - -0.02 ns
   * - failing endpoints
     - 720
     - 3
   * - hold WNS, ideal clocks
     - -9.6 ps
     - -8.6 ps
   * - walk-table region, mean and densest 10 um bin
     - 45%, 64%
     - 46%, 63%

Slack is at SS in ``func`` mode with ideal clocks, scan flip-flops, clock gates, the 5% derates and the
macros' 10% (``scripts/report_place.tcl``). Placement repairs no setup. The worst setup slack is within
the bound of -55 ps that the first pass set for placed timing.

Worst path
----------

The three failing endpoints are registers of the walk-table key read, fed through the L2 response's
tag::

     74.3   74.3 ^ u_l2_port.response_tag[0]/QN (SDFHx1)
            ... wait flag of the tagged entry (24:1), response take, read-port select ...
           1062.2   u_walk_sequencer.read_stage_page[10]/D      -20.6 slack (VIOLATED)

    u_walk_sequencer.read_stage_page[15]   -1.0
    u_walk_sequencer.retry_vmid[5]         -0.7

Every walk-cache, line-buffer and walk-table compare path now passes. The read port can be claimed by
a response without its wait flag (the step itself still needs it), which would take the 24:1 mux off
this path; that change is not in this run.

Not checked here
----------------

Clocks are ideal and nothing is routed here; the tree and routing runs have records of their own.
