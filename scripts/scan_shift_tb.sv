// Shifts a pseudo-random stream through every scan chain of the netlist and checks it at scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "ports.svh"
  `include "chains.svh"

  localparam int EXTRA = 256;
  localparam int CYCLES = LONGEST + EXTRA;

  logic clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_csr_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  ptw dut (.*);

  // STIMULUS
  logic [15:0] lfsr [CHAINS];
  logic sent [CHAINS][CYCLES+1];
  logic seen [CHAINS][CYCLES+1];

  always #5 clk = ~clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'h1f3 * (chain + 1));
    end
    @(negedge clk);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      @(negedge clk);
    end
    check();
  end

  // CHECK
  // A bit sent before edge k leaves the last of L flops after edge k+L-1, so it is seen
  // before edge k+L, inverted when the chain's parity is odd.
  int wrong;
  int unknown;
  logic bit_seen;

  task automatic compare(int chain, int lag, bit parity);
    wrong = 0;
    unknown = 0;
    for (int cycle = 1; cycle + lag <= CYCLES; cycle++) begin
      bit_seen = seen[chain][cycle+lag];
      if (bit_seen !== 1'b0 && bit_seen !== 1'b1) begin
        unknown++;
      end
      else if (bit_seen !== (sent[chain][cycle] ^ parity)) begin
        wrong++;
      end
    end
  endtask

  int failures = 0;
  int compared;

  task automatic check();
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = CYCLES - chain_length[chain];
      compare(chain, chain_length[chain], chain_parity[chain]);
      if (chain_length[chain] > 0 && wrong == 0 && unknown == 0) begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits compared", chain, chain_length[chain],
                 chain_parity[chain] ? "inverting" : "non-inverting", compared);
      end
      else begin
        failures++;
        $display("FAIL chain %0d: %0d flops expected, %0d of %0d bits wrong, %0d unknown", chain,
                 chain_length[chain], wrong, compared, unknown);
        // the length and polarity that the stream shows, if any
        for (int lag = 1; lag < CYCLES - 64; lag++) begin
          for (int parity = 0; parity < 2; parity++) begin
            compare(chain, lag, parity);
            if (wrong == 0 && unknown == 0) begin
              $display("INFO chain %0d shifts as %0d flops, %0s", chain, lag, parity ? "inverting" : "non-inverting");
            end
          end
        end
      end
    end
    $display("check_scan: %0d failed", failures);
    if (failures) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  endtask

endmodule
