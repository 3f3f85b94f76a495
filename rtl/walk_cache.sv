// Four-way walk cache of 128 sets mapping a context and address(47:21) to a level-3 table PA.
module walk_cache (
  input  logic clk,
  input  logic reset,

  // READ, COMPARED IN A LATER CYCLE
  input  logic read_enable,
  input  logic [6:0] read_set,
  input  logic [2:0] compare_context,
  input  logic [19:0] compare_tag,
  output logic hit,
  output logic [39:0] hit_table,

  // FILL
  input  logic fill_enable,
  input  logic [6:0] fill_set,
  input  logic [2:0] fill_context,
  input  logic [19:0] fill_tag,
  input  logic [39:0] fill_table,

  // CLEARS
  input  logic clear_all,
  input  logic clear_set,
  input  logic [6:0] clear_index
);

  // Entry: parity, context, address(47:28), table PA(51:12)
  logic [3:0] valid [128];
  logic [6:0] set_read;
  logic [1:0] victim_pointer;
  logic [63:0] way_data [4];
  logic [3:0] way_enable;
  logic [1:0] fill_way;
  logic [6:0] address;
  logic [63:0] fill_word;

  // FILL WAY
  always_comb begin
    logic [3:0] empty;
    empty = ~valid[fill_set];
    fill_way = victim_pointer;
    for (int w = 3; w >= 0; w--)
      if (empty[w])
        fill_way = 2'(w);
  end

  assign fill_word[62:0] = {fill_context, fill_tag, fill_table};
  assign fill_word[63] = ^fill_word[62:0];
  assign address = fill_enable ? fill_set : read_set;

  always_comb begin
    for (int w = 0; w < 4; w++)
      way_enable[w] = read_enable | (fill_enable & (fill_way == 2'(w)));
  end

  // WAYS
  sram_128x64 u_way0 (
    .clk(clk), .enable(way_enable[0]), .write(fill_enable), .address(address),
    .write_data(fill_word), .read_data(way_data[0])
  );

  sram_128x64 u_way1 (
    .clk(clk), .enable(way_enable[1]), .write(fill_enable), .address(address),
    .write_data(fill_word), .read_data(way_data[1])
  );

  sram_128x64 u_way2 (
    .clk(clk), .enable(way_enable[2]), .write(fill_enable), .address(address),
    .write_data(fill_word), .read_data(way_data[2])
  );

  sram_128x64 u_way3 (
    .clk(clk), .enable(way_enable[3]), .write(fill_enable), .address(address),
    .write_data(fill_word), .read_data(way_data[3])
  );

  always_ff @(posedge clk) begin
    if (read_enable)
      set_read <= read_set;
  end

  // COMPARE
  logic [3:0] way_hit;

  always_comb begin
    for (int w = 0; w < 4; w++)
      way_hit[w] = valid[set_read][w] & ~(^way_data[w]) & (way_data[w][62:60] == compare_context) &
                   (way_data[w][59:40] == compare_tag);
    hit = |way_hit;
    hit_table = way_data[3][39:0];
    for (int w = 2; w >= 0; w--)
      if (way_hit[w])
        hit_table = way_data[w][39:0];
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      if (reset | clear_all)
        valid[s] <= 4'd0;
      else if (clear_set & (clear_index == 7'(s)))
        valid[s] <= 4'd0;
      else if (fill_enable & (fill_set == 7'(s)))
        valid[s][fill_way] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      victim_pointer <= 2'd0;
    else if (fill_enable)
      victim_pointer <= victim_pointer + 2'd1;
  end

endmodule
