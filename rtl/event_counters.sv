// Event counters: fifteen 32-bit counters that freeze and clear together.
module event_counters (
  input  logic clk,
  input  logic reset,
  input  logic freeze,
  input  logic clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15*3-1:0] increments,   // bits 2:0 unused, counter 0 counts cycles
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15*32-1:0] counts,
  output logic busy
);

  localparam int COUNTERS = 15;

  logic [2:0] pending [COUNTERS];   // increments of the previous cycle, up to four
  logic [31:0] count [COUNTERS];
  logic pending_any;

  // INCREMENT REGISTERS
  // Events are registered before the adders so that the adders see no glitches from the units,
  // and the cycle counter takes the same path so that every counter covers the same window.
  always_ff @(posedge clk) begin
    if (reset | freeze | clear) begin
      for (int n = 0; n < COUNTERS; n++)
        pending[n] <= 3'd0;
    end
    else begin
      pending[0] <= 3'd1;
      for (int n = 1; n < COUNTERS; n++)
        pending[n] <= increments[3*n +: 3];
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      for (int n = 0; n < COUNTERS; n++)
        count[n] <= 32'd0;
    end
    else begin
      for (int n = 0; n < COUNTERS; n++)
        count[n] <= count[n] + {29'd0, pending[n]};
    end
  end

  always_comb begin
    for (int n = 0; n < COUNTERS; n++)
      counts[32*n +: 32] = count[n];
  end

  // CLOCK ENABLE
  // The cycle counter advances in every cycle that is not frozen, so the clock runs while
  // counting, and only a freeze with nothing pending lets the gate close.
  always_comb begin
    pending_any = 1'b0;
    for (int n = 0; n < COUNTERS; n++)
      pending_any = pending_any | (|pending[n]);
  end

  assign busy = reset | clear | ~freeze | pending_any;

endmodule
