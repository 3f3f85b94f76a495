// Wrapper of the 64 x 21 single-port SRAM macro.
module sram_64x21 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [5:0] address,
  input  logic [20:0] write_data,
  output logic [20:0] read_data
);

  fakeram7_64x21 u_macro (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (address),
    .we_in   (write),
    .ce_in   (enable),
    .clk     (clk)
  );

endmodule
