// Behavioural model of the 64 x 64 register-file macro fakeregfile_64x64, one-cycle read.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0] raddr_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wmask_in,
  input  logic wen_in,
  input  logic ren_in,
  input  logic wclk,
  input  logic rclk
);

  logic [63:0] memory [64];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  // A read of the word being written in the same cycle returns unknown data. The check samples
  // the write port on rclk, which holds because the block runs both ports on one clock.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in & (waddr_in == raddr_in))
        rdata_out <= 'x;
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
