Event counters and readies in reset
===================================

Two defects of the RTL of 0ff3930, mended at 80cbff7, with the bench tests of d83f636 that show them.
Every run here is the project's bench under Verilator, built as sign-off builds it.

Counters 14 and 10
------------------

Each counter's increment was two bits wide. The handovers of one cycle above three were carried into
the next cycle in a one-bit register, outside the FREEZE and CLEAR rules. A cycle with four handovers
after one that carried had five to count, and one was lost. The carry also crossed the FREEZE and CLEAR
edges. Every increment is now three bits wide and the carry is gone.

.. list-table:: ``counter_bursts`` (in the ``tables`` run), COUNT14 and COUNT10 after N cycles of four handovers
   :header-rows: 1

   * - N
     - expected
     - RTL of 0ff3930
     - 80cbff7
   * - 2
     - 8
     - 7
     - 8
   * - 3
     - 12
     - 10
     - 12
   * - 4
     - 16
     - 13
     - 16

The patterns 4; 3,4; 4,3; 4,0,4; 3,3,3; 2,2 and 1,1,1,1 counted right on both. Of the 27 bursts around
writes that set FREEZE, clear it or write CLEAR, the old RTL miscounted every one (for example COUNT14
12 for 16 with the burst right after a FREEZE write), and 80cbff7 none. The old run had 36 failures.

The workload run compares COUNT14 with the handovers in the window moved by 0 to 3 cycles. That
tolerance let the defect pass there, and it is unchanged.

Readies in the first cycle of a reset
-------------------------------------

``coreN_req_ready``, ``inv_ready``, ``l2_rsp_ready`` and the AXI4-Lite readies were registers reset at
the same edge as the logic behind them, so each was still high in the cycle that ended at that edge.
A request presented after the synchroniser's output rose transferred at the reset edge and was lost.
The readies now take the synchroniser's output (``csr_reset`` in the csr domain), and the logic is in
reset while that signal and a register of it are both high.

The ``reset_ready`` test (in the ``reset`` run) presents a request at A+0 to A+5 after the pin
assertion at six phases against ``clk_csr`` (36 trials) and AXI4-Lite writes in three orders and reads
from A-6 to A+6 (68 trials, 16 of them in a joint reset). STATUS bit 0 shows at the pins when the core
logic is in reset. On the old RTL it had 88 failures, 13 of them transfers accepted at the reset edge
(``request accepted at edge A+3, at which STATUS shows the core logic in reset``). On 80cbff7 it passes,
with 6 requests accepted at A+3 and cleared by the reset, 18 answered after the release, and 24 csr
operations held through the reset and answered after it.

The first version delayed the logic's release by a cycle as well (its reset one register after the
synchroniser). The workload run at seed 1 then fell below the sustained-rate goal, because the
predictors' clear after reset ended a cycle later against the same traffic:

.. list-table:: ``workload`` run, seed 1, window of 3,004 cycles
   :header-rows: 1

   * - RTL
     - lookups
     - PTE reads
     - prefetches
     - L2 reads
     - per 1000 cycles
   * - 0ff3930
     - 3,004
     - 3,004
     - 0
     - 0
     - 1000, 1000
   * - release one cycle later (not kept)
     - 2,993
     - 2,988
     - 6
     - 8
     - 996, 994
   * - 80cbff7
     - 3,004
     - 3,004
     - 0
     - 0
     - 1000, 1000

The reset run's own port check had fixed offsets for the old timing and failed on 80cbff7 (``AXI4-Lite
ready or valid high in the csr reset``, four times). It now follows the documented edges. All twelve
bench entries pass on 80cbff7. Not checked: a response or an AXI4-Lite B or R transfer that completes
at the first edge at which the logic is in reset, since the valids are cleared at that edge.
