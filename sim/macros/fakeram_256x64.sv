// Behavioural model of the 256 x 64 SRAM macro fakeram_256x64, one-cycle read.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [63:0] wd_in,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic ce_in,
  input  logic clk
);

  logic [63:0] memory [256];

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
