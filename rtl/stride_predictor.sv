// Stride predictor of one core: trains a history entry per PC hash and proposes the next page.
module stride_predictor (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic [1:0] threshold,
  input  logic train_valid,
  input  logic [15:0] train_vmid,
  input  logic [15:0] train_asid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] train_va,   // bits 5:0 unused, the history works in 64-byte lines
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] train_pc_hash,
  output logic prefetch_valid,
  output logic [15:0] prefetch_vmid,
  output logic [15:0] prefetch_asid,
  output logic [47:12] prefetch_page,
  input  logic prefetch_taken,
  output logic busy
);

  // CLEAR SWEEP
  logic clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_index <= 8'd0;
    end
    else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF)
        clearing <= 1'b0;
    end
  end

  // READ ISSUE
  // The history port is busy in the write-back cycle of stage B, so a train that arrives then
  // is not used. A train in the cycle after another one is used, and takes the entry that the
  // first one writes back through the forward path below.
  logic read_issue;
  logic b_valid;

  assign read_issue = train_valid & enable & ~reset & ~clearing & ~b_valid;

  // STAGE A: HISTORY READ
  logic a_valid;
  logic a_forward;      // same entry as the train ahead, whose write-back is not done yet
  logic [7:0] a_index;
  logic [3:0] a_tag;
  logic [41:0] a_line;  // VA(47:6)
  logic [15:0] a_vmid;
  logic [15:0] a_asid;

  always_ff @(posedge clk) begin
    if (reset)
      a_valid <= 1'b0;
    else
      a_valid <= read_issue;
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      a_forward <= a_valid & (a_index == train_pc_hash[7:0]);
      a_index <= train_pc_hash[7:0];
      a_tag <= train_pc_hash[11:8];
      a_line <= train_va[47:6];
      a_vmid <= train_vmid;
      a_asid <= train_asid;
    end
  end

  // Entry fields
  logic [63:0] history;
  logic [41:0] old_line;
  logic [13:0] old_stride;
  logic [1:0] old_confidence;
  logic [3:0] old_tag;
  logic old_valid;
  logic parity_good;

  assign old_line = history[41:0];
  assign old_stride = history[55:42];
  assign old_confidence = history[57:56];
  assign old_tag = history[61:58];
  assign old_valid = history[62];
  assign parity_good = ~(^history);

  // Match and new stride
  // Only the low 14 bits of the difference are subtracted here, to keep a 42-bit carry chain off
  // the SRAM output. Comparing the upper 28 bits for equal, one above and one below is enough for
  // stage B to tell whether the whole difference fits the stride field.
  logic [7:0] b_index;
  logic [3:0] b_tag;
  logic [41:0] b_line;
  logic [41:0] last_line;
  logic a_hit;
  logic [14:0] a_difference;   // borrow and VA(19:6) difference
  logic [27:0] a_high_minus;
  logic [27:0] a_high_plus;
  logic a_high_equal;
  logic a_high_above;
  logic a_high_below;

  assign last_line = a_forward ? b_line : old_line;
  assign a_hit = a_forward ? (b_tag == a_tag) : (old_valid & parity_good & (old_tag == a_tag));
  assign a_difference = {1'b0, a_line[13:0]} - {1'b0, last_line[13:0]};

  assign a_high_minus = a_line[41:14] - 28'd1;
  assign a_high_plus = a_line[41:14] + 28'd1;
  assign a_high_equal = last_line[41:14] == a_line[41:14];
  assign a_high_above = last_line[41:14] == a_high_minus;
  assign a_high_below = last_line[41:14] == a_high_plus;

  // STAGE B: UPDATE AND WRITE-BACK
  logic b_forward;
  logic b_hit;
  logic [13:0] b_difference;
  logic b_borrow;
  logic b_high_equal;
  logic b_high_above;
  logic b_high_below;
  logic [13:0] b_old_stride;
  logic [1:0] b_old_confidence;
  logic [15:0] b_vmid;
  logic [15:0] b_asid;

  always_ff @(posedge clk) begin
    if (reset)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_forward <= a_forward;
      b_hit <= a_hit;
      b_difference <= a_difference[13:0];
      b_borrow <= a_difference[14];
      b_high_equal <= a_high_equal;
      b_high_above <= a_high_above;
      b_high_below <= a_high_below;
      b_old_stride <= old_stride;
      b_old_confidence <= old_confidence;
      b_index <= a_index;
      b_tag <= a_tag;
      b_line <= a_line;
      b_vmid <= a_vmid;
      b_asid <= a_asid;
    end
  end

  // Stride and confidence of the entry ahead, for a forwarded train
  logic [13:0] forward_stride;
  logic [1:0] forward_confidence;
  logic [13:0] stored_stride;
  logic [1:0] stored_confidence;

  assign stored_stride = b_forward ? forward_stride : b_old_stride;
  assign stored_confidence = b_forward ? forward_confidence : b_old_confidence;

  // A difference outside the 14-bit stride field is written as stride 0, which never proposes.
  // It fits when its bits 41:13 are all equal, read from the borrow and the upper-line compare.
  logic in_range;
  logic [13:0] new_stride;
  logic stride_equal;
  logic [1:0] new_confidence;
  logic [13:0] write_stride;
  logic [1:0] write_confidence;
  logic write_parity;
  logic [63:0] write_entry;

  always_comb begin
    in_range = 1'b0;
    case ({b_difference[13], b_borrow})
      2'b00: in_range = b_high_equal;
      2'b01: in_range = b_high_above;
      2'b10: in_range = b_high_below;
      2'b11: in_range = b_high_equal;
    endcase
  end
  assign new_stride = in_range ? b_difference[13:0] : 14'd0;
  assign stride_equal = in_range & (b_difference[13:0] == stored_stride);

  always_comb begin
    if (~stride_equal)
      new_confidence = 2'd0;
    else if (stored_confidence == 2'd3)
      new_confidence = 2'd3;
    else
      new_confidence = stored_confidence + 2'd1;
  end

  assign write_stride = b_hit ? new_stride : 14'd0;
  assign write_confidence = b_hit ? new_confidence : 2'd0;
  assign write_parity = ^{1'b1, b_tag, write_confidence, write_stride, b_line};
  assign write_entry = {write_parity, 1'b1, b_tag, write_confidence, write_stride, b_line};

  always_ff @(posedge clk) begin
    if (b_valid) begin
      forward_stride <= write_stride;
      forward_confidence <= write_confidence;
    end
  end

  logic propose;

  assign propose = b_valid & b_hit & enable & (write_confidence >= threshold) & (|write_stride);

  // HISTORY MEMORY
  logic history_enable;
  logic history_write;
  logic [7:0] history_address;
  logic [63:0] history_data;

  assign history_enable = ~reset & (clearing | b_valid | read_issue);
  assign history_write = clearing | b_valid;
  assign history_address = clearing ? clear_index : (b_valid ? b_index : train_pc_hash[7:0]);
  assign history_data = clearing ? 64'd0 : write_entry;

  sram_256x64 u_history (
    .clk        (clk),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_data),
    .read_data  (history)
  );

  // NEXT PAGE
  // The page moves by the stride's upper bits plus the carry out of the line offset, at most
  // 128 pages. It is taken from the raw difference, because a difference out of range or a
  // miss proposes nothing, and that keeps the range check off the adder path.
  logic line_carry;
  logic [8:0] page_step;
  logic [35:0] next_page;
  logic crosses;

  assign line_carry = b_line[5:0] > ~b_difference[5:0];
  assign page_step = {b_difference[13], b_difference[13:6]} + {8'd0, line_carry};
  assign crosses = |page_step;
  assign next_page = b_line[41:6] + {{27{page_step[8]}}, page_step};

  // PROPOSAL
  always_ff @(posedge clk) begin
    if (reset)
      prefetch_valid <= 1'b0;
    else if (propose & crosses)
      prefetch_valid <= 1'b1;
    else if (prefetch_taken | ~enable)
      prefetch_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (propose & crosses) begin
      prefetch_vmid <= b_vmid;
      prefetch_asid <= b_asid;
      prefetch_page <= next_page;
    end
  end

  assign busy = reset | clearing | a_valid | b_valid | prefetch_valid;

endmodule
