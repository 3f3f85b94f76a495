// Wrapper of the 64 x 256 single-port SRAM macro.
module sram_64x256 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (address),
    .we_in   (write),
    .ce_in   (enable),
    .clk     (clk)
  );

endmodule
