// Clock root: reset synchronisers, the clk_csr divider gate and the csr phase.
module clock_root (
  input  logic clk,
  input  logic rst_core_n,
  input  logic rst_csr_n,
  input  logic test_mode,
  output logic clk_csr,
  output logic port_reset,
  output logic core_reset,
  output logic csr_reset,
  output logic joint_reset,
  output logic csr_phase
);

  logic core_release;
  logic csr_release;
  logic csr_request;
  logic divider;         // clk_csr gate enable
  logic csr_reset_q;
  logic core_reset_q;

  // RESET SYNCHRONISERS
  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_core_n),
    .q   (core_release)
  );

  sync_2ff u_csr_sync (
    .clk (clk),
    .d   (rst_csr_n),
    .q   (csr_release)
  );

  assign port_reset = ~core_release;
  assign csr_request = ~csr_release;
  assign joint_reset = port_reset & csr_request;

  // CORE RESET
  // The core logic enters reset one cycle after the synchroniser's output rises and leaves it when
  // that output falls, while the ready outputs take the synchroniser's output itself. A ready is
  // therefore already low in the cycle that ends at the first edge at which the logic behind it is
  // in reset. The unit clock gates take the reset through registers of their own after the
  // synchroniser, so every gate is open while the logic is in reset.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_q <= port_reset;
  end

  assign core_reset = port_reset & core_reset_q;

  // DIVIDER
  // The divider is forced to one during a joint reset, which holds the gate open so that
  // every clk_csr register sees each clk edge and takes its reset.
  always_ff @(posedge clk) begin
    if (joint_reset)
      divider <= 1'b1;
    else
      divider <= ~divider;
  end

  clock_gate u_divider_gate (
    .clk       (clk),
    .enable    (divider),
    .test_mode (test_mode),
    .gated_clk (clk_csr)
  );

  assign csr_phase = divider;

  // CSR RESET
  // One register after the synchroniser. At the end of a joint reset the gate is still open,
  // so clk_csr has a short cycle at the release edge; the extra register keeps the reset over
  // that edge, and the csr domain's first edge out of reset comes a full 2.222 ns later.
  always_ff @(posedge clk) begin
    csr_reset_q <= csr_request;
  end

  assign csr_reset = csr_reset_q;

endmodule
