Hold buffers by class
=====================

The repair after the tree put 9,749 hold buffers into the second pass and 10,116 into the third
(``runs/grt_third.rst``), about a tenth of all cells. ``scripts/hold_classes.tcl`` sorts the misses by
class: every endpoint under a given hold slack, and every hold buffer by the end of its chain of
buffers (a macro pin, a scan input, a port, or past logic the worst hold path into the pin where the
chain ends). Classes are SRAM inputs, scan shift, input and output ports, ``clk_core`` to ``clk_csr``
and back, and functional paths inside one clock. ``CORNERS`` picks the corners that one session
loads: both, as the flow's repair sees them, or one, as sign-off does.

Endpoints before repair
-----------------------

Endpoints under 10 ps of hold slack (the flow's margin) on the tree of the head's flow before its
repair (the leaf trial's database of ``runs/tree_leaf_trial.rst``), placement parasitics, ``func``
with scan left free as in the flow. Count and worst slack in ps:

.. list-table::
   :header-rows: 1

   * - class
     - SS alone
     - FF alone
     - SS and FF in one session
   * - scan shift
     - 815 (-80.1)
     - 2,169 (-50.5)
     - 2,171 (-189.0)
   * - input ports
     - 978 (-77.1)
     - 1,018 (-58.9)
     - 1,117 (-133.2)
   * - SRAM inputs
     - 82 (-9.1)
     - 681 (-30.5)
     - 681 (-30.5)
   * - ``clk_core`` to ``clk_csr``
     - none
     - none
     - 66 (-103.4)
   * - ``clk_csr`` to ``clk_core``
     - none
     - none
     - 45 (-71.4)
   * - functional inside ``clk_core``
     - 4 (-4.9)
     - 38 (-13.0)
     - 38 (-13.0)
   * - total
     - 1,879
     - 3,906
     - 4,119

Two causes show.

- Scan shift is the largest class. Chains were stitched by location alone, so consecutive stages sat
  on different clock gates. At FF a shift path from one gated branch into another missed hold by up
  to 50 ps, where two stages on one gate missed by 20 at most.
- The paths that ``clk_csr`` captures are 100 to 140 ps worse with both corners loaded than with either
  alone. This is the trap that ``signoff help closing`` describes: with several corners in one
  session, a divided clock gets the slow corner's latency up to its divider at the fast one too. The
  tree builder had balanced the divider's branch with ten delay buffers ahead of the divider's clock
  gate, so that latency was 349 ps at SS. The flow then repaired misses that sign-off, one corner at
  a time, does not see. The worst was the CSR chain's scan input, which got 14 hold buffers (410 ps).

Fixes
-----

- ``flow/scan_stitch.tcl`` walks each clock gate's flip-flops as one serpentine, the gates in order of
  their centre from west to east, and cuts the whole into the seven chains. The CSR chain is as it
  was. Placement's wire length rose 0.9% (550,657 um against 545,747 um of HPWL after legalisation).
- ``flow/post_cts.tcl`` moves the delay buffers from ahead of the divider's clock gate to behind it,
  and puts the gate where the first of them stood. The registers of ``clk_csr`` keep their latency,
  and the divider's own latency is that of the root (94 ps at FF). The delay buffers also switch at
  half the rate behind the divider.

Before the repair, with both fixes, on a new placement of the same synthesis (two corners in one
session): scan shift 529 endpoints (-120.5 ps, the CSR chain's input, of which about 60 ps is still
the root's share of the latency mix), input ports 1,147 (-93.3), SRAM inputs 634 (-20.3),
``clk_core`` to ``clk_csr`` 66 (-54.1), back 17 (-19.5), functional 26 (+2.9): 2,419 against 4,119.
With the divider moved alone, on the old placement, the crossing paths were -33.6 and -10.2 ps.

Hold buffers
------------

.. list-table:: Hold buffers after the repair of the tree step, by class
   :header-rows: 1

   * - class
     - third pass (flow of cd9968e)
     - both fixes, third pass's synthesis
     - fourth pass (RTL of the window, both fixes)
   * - input ports
     - 5,534
     - 5,003
     - 4,850
   * - SRAM inputs
     - 955
     - 875
     - 2,329
   * - scan shift
     - 2,763
     - 577
     - 783
   * - ``clk_core`` to ``clk_csr``
     - 443
     - 155
     - 314
   * - functional inside ``clk_csr``
     - 396
     - 151
     - 307
   * - functional inside ``clk_core``
     - 17
     - 29
     - 77
   * - ``clk_csr`` to ``clk_core``
     - 8
     - 3
     - 4
   * - total
     - 10,116
     - 6,793
     - 8,664

The tree step's repair with both fixes (a tree step of its own on the placement above, four threads)
found 2,420 endpoints with hold misses instead of 3,705, and ended at +3.0 ps of setup and +9.8 ps of
hold in its own view, against +4.6 and -38.0 on the third pass. Buffers are counted on each
database at FF alone.

By buffers the largest class is the input ports, and it stays so. Each of about 1,100 port
endpoints (the L2 response's 512 data bits, the request ports, the invalidation port) needs 3 to 5
buffers. The SDC launches inputs with a minimum delay of 0 from ``clk_core``'s mean arrival at the
registers, and the registers that take the ports sit up to 66 ps later than that mean at SS (the
ungated branch carries nine delay buffers that balance it against the gated ones). The misses are
real at both corners, -77 ps at SS alone, so the cure is a tree with less spread or port registers
clocked early, not a different repair. Neither has been tried yet.

On the fourth pass the SRAM inputs took 2,329 buffers, against 875 on the trial. Its tree clocks the
SRAMs among the latest sinks (the line buffer's low data SRAM last at FF, 259.6 ps against 201.7 ps
for the earliest register), so every SRAM input that a register near the tree's early end drives needs
more delay. Not looked into further yet.

Not checked: the classes after routing, and the counts of the sign-off modes. The buffer classes
rest on connectivity and, past logic, on one timing query per chain end.
