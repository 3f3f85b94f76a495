// L2 read requests, the 512-bit response register and the count of outstanding reads.
module l2_port (
  input  logic clk_free,
  input  logic clk,
  input  logic reset,
  input  logic ready_reset,     // rises a cycle ahead of reset, so l2_rsp_ready is low at reset's first edge
  input  logic joint_reset,

  // PINS
  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic [45:0] l2_req_line,
  output logic [5:0] l2_req_tag,
  input  logic l2_rsp_valid,
  output logic l2_rsp_ready,
  input  logic [5:0] l2_rsp_tag,
  input  logic [511:0] l2_rsp_data,
  input  logic l2_rsp_error,

  // WALK READS
  input  logic push_valid,
  input  logic [45:0] push_line,
  input  logic [5:0] push_tag,
  output logic push_ready,

  // CONTEXT READ
  input  logic context_valid,
  input  logic [45:0] context_line,
  output logic context_taken,

  // RESPONSE REGISTER
  output logic response_valid,
  output logic [5:0] response_tag,
  output logic [511:0] response_data,
  output logic response_error,
  input  logic release_now,
  input  logic release_next,

  output logic busy,
  output logic event_issue
);

  // REQUEST QUEUE
  logic [45:0] queue_line [4];
  logic [5:0] queue_tag [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic draining;
  logic held_valid;
  logic loaded_last;
  logic response_first;
  logic load;
  logic load_context;
  logic load_queue;
  logic transfer;

  assign push_ready = queue_count != 3'd4;
  assign transfer = l2_req_valid & l2_req_ready;
  assign load = (~l2_req_valid | l2_req_ready) & ~draining;
  assign load_context = load & context_valid;
  assign load_queue = load & ~context_valid & (queue_count != 3'd0);
  assign context_taken = load_context;
  assign event_issue = transfer;

  always_ff @(posedge clk) begin
    if (push_valid & push_ready) begin
      queue_line[queue_tail] <= push_line;
      queue_tag[queue_tail] <= push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end
    else begin
      if (push_valid & push_ready)
        queue_tail <= queue_tail + 2'd1;
      if (load_queue)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + {2'd0, push_valid & push_ready} - {2'd0, load_queue};
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      l2_req_valid <= 1'b0;
    else if (load)
      l2_req_valid <= load_context | load_queue;
    else if (draining)
      l2_req_valid <= l2_req_valid & ~l2_req_ready;
  end

  always_ff @(posedge clk) begin
    if (load_context) begin
      l2_req_line <= context_line;
      l2_req_tag <= 6'd63;
    end
    else if (load_queue) begin
      l2_req_line <= queue_line[queue_head];
      l2_req_tag <= queue_tag[queue_head];
    end
  end

  // OUTSTANDING READS
  // Cleared only by the joint reset, because the L2 answers reads issued before a core reset
  logic transfer_last;
  logic [5:0] outstanding;

  always_ff @(posedge clk) begin
    if (joint_reset) begin
      transfer_last <= 1'b0;
      outstanding <= 6'd0;
    end
    else begin
      transfer_last <= transfer;
      outstanding <= outstanding + {5'd0, transfer_last} - {5'd0, response_first};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      draining <= 1'b1;
    else if ((outstanding == 6'd0) & ~transfer_last)
      draining <= 1'b0;
  end

  // RESPONSE REGISTER
  logic drain_now;
  logic empty_after;

  always_ff @(posedge clk_free) begin
    if (l2_rsp_ready) begin
      response_tag <= l2_rsp_tag;
      response_data <= l2_rsp_data;
      response_error <= l2_rsp_error;
    end
  end

  assign drain_now = held_valid & draining;
  assign empty_after = ~held_valid | release_now | drain_now;

  // A response taken at the last edge before a core reset is counted by response_first in the next
  // cycle, before the reset clears it
  always_ff @(posedge clk_free) begin
    if (l2_rsp_ready)
      held_valid <= l2_rsp_valid;
    else if (reset | release_now | drain_now)
      held_valid <= 1'b0;
    loaded_last <= l2_rsp_ready;
  end

  // A response captured at this edge is drained no earlier than in the next cycle
  always_ff @(posedge clk_free) begin
    if (ready_reset | l2_rsp_ready)
      l2_rsp_ready <= 1'b0;
    else
      l2_rsp_ready <= ((outstanding != 6'd0) | transfer_last) & (empty_after | release_next);
  end

  assign response_first = held_valid & loaded_last;
  assign response_valid = held_valid & ~draining;

  assign busy = draining | (outstanding != 6'd0) | transfer_last | l2_req_valid | (queue_count != 3'd0) |
                held_valid | context_valid;

endmodule
