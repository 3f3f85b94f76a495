// Eight contexts in flip-flops, filled one at a time from the context descriptor table.
module context_table
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [15:0] context_base,

  // LOOKUP OF THE SEARCH CYCLE
  input  logic [15:0] lookup_vmid,
  input  logic [15:0] lookup_asid,
  output logic lookup_hit,
  output logic [2:0] lookup_index,

  // LOOKUP OF A WAITING WALK
  input  logic retry_valid,
  input  logic retry_early,     // retry_valid or a retry about to be dropped
  input  logic [15:0] retry_vmid,
  input  logic [15:0] retry_asid,
  output logic retry_hit,
  output logic [2:0] retry_index,
  output logic retry_attach,     // the walk waits on the fill of its own context
  output logic retry_late,       // that fill's read was issued before the walk joined it

  // ROOTS OF ONE ENTRY
  input  logic [2:0] root_index,
  output logic [35:0] stage1_root,
  output logic [39:0] stage2_root,

  // FILL READ
  output logic request_valid,
  output logic [45:0] request_line,
  input  logic request_taken,
  input  logic response_valid,
  input  logic [511:0] response_data,
  input  logic response_error,

  // FILL RESULT
  output logic done,
  output logic done_fault,
  output logic done_retry,
  output logic [2:0] done_kind,
  output logic [2:0] done_index,
  output logic issued_now,
  output logic busy,

  // USERS AND CLEARS
  input  logic [7:0] in_use,
  input  logic tlbi_search,
  input  logic tlbi_compare_vmid,
  input  logic tlbi_compare_asid,
  input  logic tlbi_clear_all,   // the TLBI clears both walk caches whole
  input  logic [15:0] tlbi_vmid,
  input  logic [15:0] tlbi_asid,
  output logic cache_clear
);

  // ENTRIES
  logic [7:0] valid;
  logic [7:0] stale;             // walk caches may still hold this tag
  logic [15:0] entry_vmid [8];
  logic [15:0] entry_asid [8];
  logic [35:0] entry_s1_root [8];
  logic [39:0] entry_s2_root [8];

  logic [7:0] lookup_match;
  logic [7:0] retry_match;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lookup_match[k] = valid[k] & (entry_vmid[k] == lookup_vmid) & (entry_asid[k] == lookup_asid);
      retry_match[k] = valid[k] & (entry_vmid[k] == retry_vmid) & (entry_asid[k] == retry_asid);
    end
    lookup_hit = |lookup_match;
    retry_hit = |retry_match;
    lookup_index = 3'd0;
    retry_index = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (lookup_match[k])
        lookup_index = lookup_index | 3'(k);
      if (retry_match[k])
        retry_index = retry_index | 3'(k);
    end
  end

  assign stage1_root = entry_s1_root[root_index];
  assign stage2_root = entry_s2_root[root_index];

  // FILL STATE
  localparam logic [1:0] FILL_IDLE = 2'd0;
  localparam logic [1:0] FILL_REQUEST = 2'd1;
  localparam logic [1:0] FILL_WAIT = 2'd2;
  localparam logic [1:0] FILL_HOLD = 2'd3;

  logic [1:0] fill_state;
  logic fill_discard;
  logic [15:0] fill_vmid;
  logic [15:0] fill_asid;
  logic fill_error;
  logic fill_valid0;
  logic fill_valid1;
  logic [35:0] fill_s1_root;
  logic [39:0] fill_s2_root;

  logic fill_key_equal;
  logic fill_tlbi;
  logic start;
  logic hold_done;
  logic hold_write;
  logic hold_evict;

  assign fill_key_equal = (fill_vmid == retry_vmid) & (fill_asid == retry_asid);
  assign fill_tlbi = tlbi_search & (~tlbi_compare_vmid | (fill_vmid == tlbi_vmid)) &
                     (~tlbi_compare_asid | (fill_asid == tlbi_asid));
  assign start = retry_valid & ~retry_hit & (fill_state == FILL_IDLE);
  assign retry_attach = retry_valid & ~retry_hit &
                        ((fill_state == FILL_IDLE) | (fill_key_equal & ~fill_discard & ~fill_tlbi & ~hold_done));
  // A walk that joins the fill in the cycle of its read's issue counts as joining after it
  assign retry_late = (fill_state == FILL_WAIT) | (fill_state == FILL_HOLD) | issued_now;
  assign busy = fill_state != FILL_IDLE;

  assign request_valid = fill_state == FILL_REQUEST;
  assign request_line = {context_base, fill_vmid, fill_asid[15:2]};
  assign issued_now = request_valid & request_taken;

  // ALLOCATION
  logic [7:0] key_match;
  logic present;
  logic [2:0] present_index;
  logic [7:0] users;
  logic [7:0] users_next;
  logic [7:0] users_last;
  logic [7:0] free;              // invalid and unused, so its contents may be overwritten
  logic [7:0] clean;
  logic [7:0] spare;
  logic have_victim;
  logic [2:0] victim;
  logic have_spare;
  logic [2:0] spare_index;
  logic descriptor_fault;

  always_comb begin
    for (int k = 0; k < 8; k++)
      key_match[k] = valid[k] & (entry_vmid[k] == fill_vmid) & (entry_asid[k] == fill_asid);
    present = |key_match;
    present_index = 3'd0;
    for (int k = 0; k < 8; k++)
      if (key_match[k])
        present_index = present_index | 3'(k);

    // Entries hit in this cycle are about to gain a user. A retry that a drop cancels counts as well,
    // which keeps the TLBI compare off the walk-cache clear.
    users_next = in_use | lookup_match | (retry_match & {8{retry_early}});
    users = users_last | lookup_match | (retry_match & {8{retry_early}});

    // A fill writes only an invalid entry, chosen from registers alone. A valid entry without users
    // is first invalidated (spare), and written in the next cycle.
    free = ~valid & ~users_last;
    clean = free & ~stale;
    spare = valid & ~users;
    have_victim = |free;
    victim = 3'd0;
    for (int k = 7; k >= 0; k--)
      if (free[k])
        victim = 3'(k);
    for (int k = 7; k >= 0; k--)
      if (clean[k])
        victim = 3'(k);
    have_spare = |spare;
    spare_index = 3'd0;
    for (int k = 7; k >= 0; k--)
      if (spare[k])
        spare_index = 3'(k);
  end

  // The walk table's users are taken a cycle late, to keep its long OR off the walk-cache clear. A
  // walk that attached in that cycle shows in in_use only now, so that cycle's matches are added.
  always_ff @(posedge clk) begin
    users_last <= users_next;
  end

  assign descriptor_fault = ~fill_valid0 | ~fill_valid1;

  always_comb begin
    hold_done = 1'b0;
    hold_write = 1'b0;
    hold_evict = 1'b0;
    done_fault = 1'b0;
    done_retry = 1'b0;
    done_kind = FAULT_TRANSLATION;
    done_index = present_index;
    if (fill_state == FILL_HOLD) begin
      if (fill_discard | fill_tlbi) begin
        hold_done = 1'b1;
        done_retry = 1'b1;
      end
      else if (fill_error) begin
        hold_done = 1'b1;
        done_fault = 1'b1;
        done_kind = FAULT_EXTERNAL;
      end
      else if (descriptor_fault) begin
        hold_done = 1'b1;
        done_fault = 1'b1;
      end
      else if (present)
        hold_done = 1'b1;
      else if (have_victim) begin
        hold_done = 1'b1;
        hold_write = 1'b1;
        done_index = victim;
      end
      else
        hold_evict = have_spare;
    end
  end

  assign done = hold_done;

  // Replacing an entry that walk caches may still name clears them
  assign cache_clear = hold_write & stale[victim];

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state <= FILL_IDLE;
      fill_discard <= 1'b0;
    end
    else begin
      case (fill_state)
        FILL_IDLE:
          if (start)
            fill_state <= FILL_REQUEST;
        FILL_REQUEST:
          if (request_taken)
            fill_state <= FILL_WAIT;
        FILL_WAIT:
          if (response_valid)
            fill_state <= FILL_HOLD;
        default:
          if (hold_done)
            fill_state <= FILL_IDLE;
      endcase

      if (start)
        fill_discard <= 1'b0;
      else if (fill_tlbi)
        fill_discard <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_vmid <= retry_vmid;
      fill_asid <= retry_asid;
    end
    if ((fill_state == FILL_WAIT) & response_valid) begin
      fill_error <= response_error;
      fill_valid0 <= response_data[128 * fill_asid[1:0]];
      fill_s1_root <= response_data[128 * fill_asid[1:0] + 12 +: 36];
      fill_valid1 <= response_data[128 * fill_asid[1:0] + 64];
      fill_s2_root <= response_data[128 * fill_asid[1:0] + 76 +: 40];
    end
  end

  // ENTRY UPDATE
  logic [7:0] tlbi_clear;
  logic fill_clear;              // the TLBI of this cycle would clear the context being written
  logic [7:0] valid_next;

  always_comb begin
    for (int k = 0; k < 8; k++)
      tlbi_clear[k] = tlbi_search & (~tlbi_compare_vmid | (entry_vmid[k] == tlbi_vmid));
    fill_clear = tlbi_search & (~tlbi_compare_vmid | (fill_vmid == tlbi_vmid));
    for (int k = 0; k < 8; k++) begin
      valid_next[k] = valid[k];
      if (reset)
        valid_next[k] = 1'b0;
      else if (hold_write & (victim == 3'(k)))
        valid_next[k] = ~fill_clear;
      else if (tlbi_clear[k] | (hold_evict & (spare_index == 3'(k))))
        valid_next[k] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    valid <= valid_next;
    for (int k = 0; k < 8; k++) begin
      if (reset)
        stale[k] <= 1'b0;
      else if ((tlbi_search & tlbi_clear_all) | cache_clear)
        stale[k] <= 1'b0;
      else if (valid[k] & ~valid_next[k])
        stale[k] <= 1'b1;
    end
  end

  // FILL DATA
  // Every free entry loads the fill registers in each cycle, so that the write enables come straight
  // from registers beside their flip-flops (one for the key and one for each root of an entry) and
  // not from the victim choice. The copies carry a keep attribute, because synthesis would merge the
  // equal registers back into one for all 108 flip-flops of an entry.
  logic [7:0] load_key;
  logic [7:0] load_stage1;
  logic [7:0] load_stage2;

  for (genvar k = 0; k < 8; k++) begin : g_load
    (* keep *)
    always_ff @(posedge clk) begin
      load_key[k] <= ~valid_next[k] & ~users_next[k];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      load_stage1[k] <= ~valid_next[k] & ~users_next[k];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      load_stage2[k] <= ~valid_next[k] & ~users_next[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (load_key[k]) begin
        entry_vmid[k] <= fill_vmid;
        entry_asid[k] <= fill_asid;
      end
      if (load_stage1[k])
        entry_s1_root[k] <= fill_s1_root;
      if (load_stage2[k])
        entry_s2_root[k] <= fill_s2_root;
    end
  end

endmodule
