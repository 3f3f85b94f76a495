// Direct-mapped buffer of 64 descriptor lines with a hashed set index and a PA(51:12) tag.
module line_buffer
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // READ, COMPARED IN THE NEXT CYCLE
  input  logic read_enable,
  input  logic [5:0] read_set,
  input  logic read_half,
  input  logic [39:0] compare_tag,
  input  logic [1:0] compare_word,
  output logic hit,
  output logic [63:0] word,

  // FILL
  input  logic fill_enable,
  input  logic [5:0] fill_set,
  input  logic [39:0] fill_tag,
  input  logic [511:0] fill_data,

  // CLEARS
  input  logic clear_all,
  input  logic clear_one,
  input  logic [5:0] clear_set,

  // LEAF REGISTERS
  input  logic leaf_clear,
  input  logic [2:0] leaf_lookup_context,
  input  logic [35:0] leaf_lookup_page,
  output logic leaf_hit,
  output logic leaf_hit_register,
  output leaf_t leaf_hit_leaf,
  input  logic leaf_use,
  input  logic leaf_use_register,
  input  logic leaf_read_load,
  input  logic [2:0] leaf_read_context,
  input  logic [33:0] leaf_read_key
);

  logic [63:0] valid;
  logic [5:0] set_read;
  logic half_read;
  logic [255:0] data_lo;
  logic [255:0] data_hi;
  logic [20:0] tag_lo;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] tag_hi;          // bit 20 spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0] address;
  logic [20:0] fill_tag_hi;

  // Tag halves: tag(20:0); spare, parity, tag(39:21)
  assign fill_tag_hi = {1'b0, ^fill_tag, fill_tag[39:21]};
  assign address = fill_enable ? fill_set : read_set;

  sram_64x256 u_data_lo (
    .clk(clk), .enable(fill_enable | (read_enable & ~read_half)), .write(fill_enable),
    .address(address), .write_data(fill_data[255:0]), .read_data(data_lo)
  );

  sram_64x256 u_data_hi (
    .clk(clk), .enable(fill_enable | (read_enable & read_half)), .write(fill_enable),
    .address(address), .write_data(fill_data[511:256]), .read_data(data_hi)
  );

  sram_64x21 u_tag_lo (
    .clk(clk), .enable(fill_enable | read_enable), .write(fill_enable),
    .address(address), .write_data(fill_tag[20:0]), .read_data(tag_lo)
  );

  sram_64x21 u_tag_hi (
    .clk(clk), .enable(fill_enable | read_enable), .write(fill_enable),
    .address(address), .write_data(fill_tag_hi), .read_data(tag_hi)
  );

  always_ff @(posedge clk) begin
    if (read_enable) begin
      set_read <= read_set;
      half_read <= read_half;
    end
  end

  // COMPARE AND WORD SELECT
  logic [255:0] half_data;

  assign half_data = half_read ? data_hi : data_lo;
  assign word = half_data[64 * compare_word +: 64];
  assign hit = valid[set_read] & ({tag_hi[18:0], tag_lo} == compare_tag) & ~(^{tag_hi[19:0], tag_lo});

  leaf_registers u_leaf_registers (
    .clk(clk),
    .reset(reset),
    .clear(leaf_clear),
    .lookup_context(leaf_lookup_context),
    .lookup_page(leaf_lookup_page),
    .hit(leaf_hit),
    .hit_register(leaf_hit_register),
    .hit_leaf(leaf_hit_leaf),
    .use_valid(leaf_use),
    .use_register(leaf_use_register),
    .read_load(leaf_read_load),
    .read_context(leaf_read_context),
    .read_key(leaf_read_key),
    .read_half(half_data),
    .read_hit(hit)
  );

  // VALID BITS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (reset | clear_all)
        valid[s] <= 1'b0;
      else if (clear_one & (clear_set == 6'(s)))
        valid[s] <= 1'b0;
      else if (fill_enable & (fill_set == 6'(s)))
        valid[s] <= 1'b1;
    end
  end

endmodule
