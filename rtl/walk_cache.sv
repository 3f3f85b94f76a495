// Four-way walk cache of 128 sets mapping a context and address(47:21) to a level-3 table PA.
module walk_cache
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // READ, COMPARED IN A LATER CYCLE
  input  logic read_enable,
  input  logic [6:0] read_set,
  input  logic [2:0] compare_context,
  input  logic [19:0] compare_tag,
  input  logic [5:0] line_index,      // descriptor PA(11:6) in the hit table
  output logic hit,
  output logic hit_error,
  output logic [39:0] hit_table,
  output logic [5:0] hit_line_set,

  // SECOND COMPARE OF THE SAME READ
  input  logic [2:0] side_context,
  input  logic [19:0] side_tag,
  input  logic [5:0] side_line_index,
  output logic side_hit,              // parity checked
  output logic [39:0] side_table,
  output logic [5:0] side_line_set,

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

  // Valid bits of the set being read, kept in step with the array so that they always equal
  // valid[set_read]; the compare then starts from flops instead of a 128-way mux
  logic [3:0] valid_read;
  logic [3:0] valid_next;
  logic [6:0] set_next;

  always_comb begin
    set_next = read_enable ? read_set : set_read;
    valid_next = read_enable ? valid[read_set] : valid_read;
    if (clear_set & (clear_index == set_next))
      valid_next = 4'd0;
    else if (fill_enable & (fill_set == set_next))
      valid_next[fill_way] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset | clear_all)
      valid_read <= 4'd0;
    else
      valid_read <= valid_next;
  end

  // COMPARE
  // Parity is checked beside the tag compare rather than ahead of it, so the line-buffer read starts
  // on the compare alone. A parity error turns the hit into a miss in the next stage.
  logic [3:0] way_hit;
  logic [3:0] way_first;
  logic [3:0] way_error;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = valid_read[w] & (way_data[w][62:60] == compare_context) &
                   (way_data[w][59:40] == compare_tag);
      way_error[w] = ^way_data[w];
    end
    way_first[0] = way_hit[0];
    way_first[1] = way_hit[1] & ~way_hit[0];
    way_first[2] = way_hit[2] & ~(|way_hit[1:0]);
    way_first[3] = way_hit[3] & ~(|way_hit[2:0]);
    hit = |way_hit;
    hit_error = |(way_first & way_error);
  end

  // Line-buffer set of every way, selected by the hit
  always_comb begin
    hit_table = 40'd0;
    hit_line_set = 6'd0;
    for (int w = 0; w < 4; w++) begin
      if (way_first[w]) begin
        hit_table = hit_table | way_data[w][39:0];
        hit_line_set = hit_line_set | line_set(way_data[w][11:0], line_index);
      end
    end
  end

  // Second compare, for a walk that read the cache but has no L stage in the next cycle
  always_comb begin
    logic found;
    found = 1'b0;
    side_hit = 1'b0;
    side_table = 40'd0;
    side_line_set = 6'd0;
    for (int w = 0; w < 4; w++) begin
      if (!found && valid_read[w] && (way_data[w][62:60] == side_context) && (way_data[w][59:40] == side_tag)) begin
        found = 1'b1;
        side_hit = ~way_error[w];
        side_table = way_data[w][39:0];
        side_line_set = line_set(way_data[w][11:0], side_line_index);
      end
    end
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
