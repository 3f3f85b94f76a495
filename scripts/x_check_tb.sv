// Releases each reset with the inputs idle and checks that no control output is unknown afterwards.
`timescale 1ps / 1ps

module x_check_tb;

  `include "ports.svh"

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ptw dut (.*);

  // CLOCK
  // 1.111 ns, with clk_csr divided inside the block
  always begin
    #556 clk = 1'b1;
    #555 clk = 1'b0;
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 18;
  string names [OUTPUTS] = '{
    "core0_req_ready", "core1_req_ready", "core2_req_ready", "core3_req_ready",
    "core0_rsp_valid", "core1_rsp_valid", "core2_rsp_valid", "core3_rsp_valid",
    "l2_req_valid", "l2_rsp_ready", "inv_ready",
    "csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid", "csr_phase",
    "scan_out"};
  logic [OUTPUTS-1:0] unknown;

  // reduction XOR is unknown when any bit is X or Z
  always_comb begin
    unknown[0] = (^core0_req_ready) === 1'bx;
    unknown[1] = (^core1_req_ready) === 1'bx;
    unknown[2] = (^core2_req_ready) === 1'bx;
    unknown[3] = (^core3_req_ready) === 1'bx;
    unknown[4] = (^core0_rsp_valid) === 1'bx;
    unknown[5] = (^core1_rsp_valid) === 1'bx;
    unknown[6] = (^core2_rsp_valid) === 1'bx;
    unknown[7] = (^core3_rsp_valid) === 1'bx;
    unknown[8] = (^l2_req_valid) === 1'bx;
    unknown[9] = (^l2_rsp_ready) === 1'bx;
    unknown[10] = (^inv_ready) === 1'bx;
    unknown[11] = (^csr_awready) === 1'bx;
    unknown[12] = (^csr_wready) === 1'bx;
    unknown[13] = (^csr_bvalid) === 1'bx;
    unknown[14] = (^csr_arready) === 1'bx;
    unknown[15] = (^csr_rvalid) === 1'bx;
    unknown[16] = (^csr_phase) === 1'bx;
    unknown[17] = (^scan_out) === 1'bx;
  end

  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  bit checking = 1'b0;
  int checked_cycles = 0;
  string phase = "power-up";

  // sampled just before each rising edge
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = checked_cycles;
            $display("INFO %0s unknown %0s, cycle %0d of the check (%0t ps)", names[index], phase,
                     checked_cycles, $time);
          end
          unknown_cycles[index]++;
        end
      end
    end
  end

  // RESETS
  // Both together from the unknown power-up state, then each alone; every release is followed by
  // the predictors' 256-cycle clear and more.
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
    end
    cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    checking = 1'b1;
    phase = "after the joint reset";
    cycles(SETTLE_CYCLES);

    phase = "in or after the core reset";
    rst_core_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    cycles(SETTLE_CYCLES);

    phase = "in or after the csr reset";
    rst_csr_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_csr_n = 1'b1;
    cycles(SETTLE_CYCLES);

    report();
  end

  // REPORT
  task automatic report();
    int failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("PASS %0s: known in all %0d cycles", names[index], checked_cycles);
      end
      else begin
        failures++;
        $display("FAIL %0s: unknown in %0d of %0d cycles, first in cycle %0d", names[index],
                 unknown_cycles[index], checked_cycles, first_unknown[index]);
      end
    end
    $display("check_x: %0d failed", failures);
    if (failures) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  endtask

endmodule
