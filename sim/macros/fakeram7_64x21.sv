// Behavioural model of the 64 x 21 SRAM macro fakeram7_64x21, one-cycle read.
module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [20:0] wd_in,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic ce_in,
  input  logic clk
);

  logic [20:0] memory [64];

  // Read data holds until the next read, and a write leaves it unknown
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
