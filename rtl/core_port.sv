// One core's request slots, from the request transfer to the response transfer.
module core_port
  import ptw_pkg::*;
(
  input  logic clk_free,
  input  logic clk,
  input  logic reset,
  input  logic ready_reset,     // rises a cycle ahead of reset, so req_ready is low at reset's first edge

  // REQUEST AND RESPONSE PINS
  input  logic req_valid,
  output logic req_ready,
  input  logic [15:0] req_vmid,
  input  logic [15:0] req_asid,
  input  logic [47:0] req_va,
  input  logic [11:0] req_pc_hash,
  input  logic [3:0] req_id,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [3:0] rsp_id,
  output logic rsp_fault,
  output logic [63:0] rsp_data,

  // PREDICTOR TRAINING
  output logic train_valid,
  output logic [15:0] train_vmid,
  output logic [15:0] train_asid,
  output logic [47:0] train_va,
  output logic [11:0] train_pc_hash,

  // LOOKUP CANDIDATE
  output logic candidate_valid,
  output logic [1:0] candidate_slot,
  output logic [15:0] candidate_vmid,
  output logic [15:0] candidate_asid,
  output logic [35:0] candidate_page,
  output logic candidate_again,
  input  logic grant,

  // SEARCH OUTCOME, RESULTS AND REPLAYS
  input  logic outcome_valid,
  input  logic [1:0] outcome_slot,
  input  logic [1:0] outcome_kind,
  input  logic [1:0] outcome_leader,
  input  logic outcome_late,
  input  logic [3:0] result_slots,
  input  logic [63:0] result_data,
  input  logic result_fault,
  input  logic [3:0] replay_slots,

  // TLBI
  input  logic tlbi_active,
  input  logic [2:0] tlbi_op,
  input  logic [15:0] tlbi_vmid,
  input  logic [15:0] tlbi_asid,
  input  logic [35:0] tlbi_page,
  output logic offered_match,

  // STATUS AND EVENTS
  output logic busy,
  output logic lookup_wanted,
  output logic handover,
  output logic handover_fault
);

  // INPUT REGISTER
  logic in_valid;
  logic [15:0] in_vmid;
  logic [15:0] in_asid;
  logic [47:0] in_va;
  logic [11:0] in_pc_hash;
  logic [3:0] in_id;

  always_ff @(posedge clk_free) begin
    in_vmid <= req_vmid;
    in_asid <= req_asid;
    in_va <= req_va;
    in_pc_hash <= req_pc_hash;
    in_id <= req_id;
  end

  always_ff @(posedge clk_free) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= req_valid & req_ready;
  end

  assign train_valid = in_valid;
  assign train_vmid = in_vmid;
  assign train_asid = in_asid;
  assign train_va = in_va;
  assign train_pc_hash = in_pc_hash;

  // SLOTS
  logic [2:0] state [4];
  logic [15:0] slot_vmid [4];
  logic [15:0] slot_asid [4];
  logic [35:0] slot_page [4];
  logic [3:0] slot_id [4];
  logic [63:0] slot_data [4];
  logic slot_fault [4];
  logic slot_again [4];
  logic [1:0] slot_leader [4];   // the slot that holds the core's waiter on the walk it follows
  logic slot_late [4];           // it found the walk's read issued
  logic [3:0] older [4];   // older[i][j]: slot i arrived before slot j

  logic [3:0] free;
  logic [3:0] pending;
  logic [3:0] ready_slot;
  logic [3:0] used;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      free[i] = state[i] == SLOT_FREE;
      pending[i] = state[i] == SLOT_PENDING;
      ready_slot[i] = state[i] == SLOT_READY;
      used[i] = state[i] != SLOT_FREE;
    end
  end

  // Lowest free slot takes the request in the input register
  logic [1:0] new_slot;

  always_comb begin
    new_slot = 2'd0;
    for (int i = 3; i >= 0; i--)
      if (free[i])
        new_slot = 2'(i);
  end

  // Oldest pending slot
  logic [3:0] oldest_pending;
  logic any_pending;
  logic [1:0] pending_slot;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest_pending[i] = pending[i];
      for (int j = 0; j < 4; j++)
        if (j != i && pending[j] && older[j][i])
          oldest_pending[i] = 1'b0;
    end
    any_pending = |pending;
    pending_slot = 2'd0;
    for (int i = 0; i < 4; i++)
      if (oldest_pending[i])
        pending_slot = 2'(i);
  end

  // CANDIDATE
  logic candidate_is_new;

  assign candidate_is_new = ~any_pending & in_valid;
  assign candidate_valid = any_pending | in_valid;
  assign candidate_slot = any_pending ? pending_slot : new_slot;
  assign candidate_vmid = candidate_is_new ? in_vmid : slot_vmid[pending_slot];
  assign candidate_asid = candidate_is_new ? in_asid : slot_asid[pending_slot];
  assign candidate_page = candidate_is_new ? in_va[47:12] : slot_page[pending_slot];
  assign candidate_again = candidate_is_new ? 1'b0 : slot_again[pending_slot];
  assign lookup_wanted = candidate_valid;

  // FINISHED TRANSLATION AGAINST THE TLBI
  logic [3:0] tlbi_match;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic vmid_equal;
      logic asid_equal;
      logic page_equal;
      logic global_page;
      logic [1:0] size;
      vmid_equal = slot_vmid[i] == tlbi_vmid;
      asid_equal = slot_asid[i] == tlbi_asid;
      size = slot_fault[i] ? 2'd0 : slot_data[i][1:0];
      global_page = ~slot_fault[i] & ~slot_data[i][11];
      case (size)
        2'd1: page_equal = slot_page[i][35:9] == tlbi_page[35:9];
        2'd2: page_equal = slot_page[i][35:18] == tlbi_page[35:18];
        default: page_equal = slot_page[i] == tlbi_page;
      endcase
      case (tlbi_op)
        3'd1: tlbi_match[i] = vmid_equal;
        3'd2: tlbi_match[i] = vmid_equal & asid_equal & ~global_page;
        3'd3: tlbi_match[i] = vmid_equal & page_equal & (global_page | asid_equal);
        3'd4: tlbi_match[i] = vmid_equal & page_equal;
        3'd5: tlbi_match[i] = vmid_equal;
        default: tlbi_match[i] = 1'b1;
      endcase
    end
  end

  // RESPONSE OFFER
  logic out_valid;
  logic [1:0] out_slot;
  logic [3:0] out_id;
  logic out_fault;
  logic [63:0] out_data;
  logic out_free;
  logic [3:0] offerable;
  logic [3:0] oldest_offerable;
  logic any_offerable;
  logic [1:0] offer_slot;
  logic [3:0] bypass;
  logic any_bypass;
  logic [1:0] bypass_slot;

  assign handover = out_valid & rsp_ready;
  assign handover_fault = handover & out_fault;
  assign out_free = ~out_valid | rsp_ready;

  always_comb begin
    for (int i = 0; i < 4; i++)
      offerable[i] = ready_slot[i] & ~(tlbi_active & tlbi_match[i]);
    for (int i = 0; i < 4; i++) begin
      oldest_offerable[i] = offerable[i];
      for (int j = 0; j < 4; j++)
        if (j != i && offerable[j] && older[j][i])
          oldest_offerable[i] = 1'b0;
    end
    any_offerable = |offerable;
    offer_slot = 2'd0;
    for (int i = 0; i < 4; i++)
      if (oldest_offerable[i])
        offer_slot = 2'(i);
  end

  // A result may go straight to the output register, except while a TLBI waits
  always_comb begin
    bypass = result_slots & {4{~tlbi_active}};
    any_bypass = |bypass;
    bypass_slot = 2'd0;
    for (int i = 0; i < 4; i++)
      if (bypass[i])
        bypass_slot = 2'(i);
  end

  logic load_offer;
  logic load_bypass;

  assign load_offer = out_free & any_offerable;
  assign load_bypass = out_free & ~any_offerable & any_bypass;

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= any_offerable | any_bypass;
  end

  always_ff @(posedge clk) begin
    if (load_offer) begin
      out_slot <= offer_slot;
      out_id <= slot_id[offer_slot];
    end
    else if (load_bypass) begin
      out_slot <= bypass_slot;
      out_id <= slot_id[bypass_slot];
    end
  end

  // Payload loads whenever the register is free; it is only seen with rsp_valid
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_fault <= any_offerable ? slot_fault[offer_slot] : result_fault;
      out_data <= any_offerable ? slot_data[offer_slot] : result_data;
    end
  end

  assign rsp_valid = out_valid;
  assign rsp_id = out_id;
  assign rsp_fault = out_fault;
  assign rsp_data = out_data;
  assign offered_match = out_valid & tlbi_match[out_slot];

  // FOLLOWERS
  // A follower takes the result of its leader in the same cycle, and is looked up again with it. It is
  // looked up again too when the walk's read had been issued at its search and the result is a fault.
  // The outcome is used directly in its own cycle, because the leader's result may arrive with it.
  logic [3:0] follow_take;
  logic [3:0] follow_again;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic following;
      logic [1:0] leader;
      logic late;
      logic leader_result;
      following = (state[i] == SLOT_FOLLOW) |
                  (outcome_valid & (outcome_slot == 2'(i)) & (state[i] == SLOT_LOOKUP) &
                   (outcome_kind == OUTCOME_FOLLOW));
      leader = (state[i] == SLOT_FOLLOW) ? slot_leader[i] : outcome_leader;
      late = (state[i] == SLOT_FOLLOW) ? slot_late[i] : outcome_late;
      leader_result = result_slots[leader];
      follow_take[i] = following & leader_result & ~(result_fault & late);
      follow_again[i] = following & (replay_slots[leader] | (leader_result & result_fault & late));
    end
  end

  // SLOT STATE
  logic [2:0] state_next [4];
  logic [3:0] again_set;
  logic [3:0] write_new;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      state_next[i] = state[i];
      again_set[i] = 1'b0;
      write_new[i] = in_valid & (new_slot == 2'(i));

      // new request
      if (write_new[i])
        state_next[i] = (grant & candidate_is_new) ? SLOT_LOOKUP : SLOT_PENDING;

      // granted from a pending slot
      if (grant & ~candidate_is_new & (pending_slot == 2'(i)))
        state_next[i] = SLOT_LOOKUP;

      // search outcome
      if (outcome_valid & (outcome_slot == 2'(i)) & (state[i] == SLOT_LOOKUP)) begin
        case (outcome_kind)
          OUTCOME_WAIT: state_next[i] = SLOT_WAIT;
          OUTCOME_FOLLOW: state_next[i] = SLOT_FOLLOW;
          default: begin
            state_next[i] = SLOT_PENDING;
            again_set[i] = 1'b1;
          end
        endcase
      end

      // result or replay from the walk
      if (result_slots[i] & ((state[i] == SLOT_WAIT) | (state[i] == SLOT_LOOKUP)))
        state_next[i] = (load_bypass & (bypass_slot == 2'(i))) ? SLOT_OFFERED : SLOT_READY;
      if (replay_slots[i] & ((state[i] == SLOT_WAIT) | (state[i] == SLOT_LOOKUP))) begin
        state_next[i] = SLOT_PENDING;
        again_set[i] = 1'b1;
      end

      // result or replay of the leader
      if (follow_take[i])
        state_next[i] = SLOT_READY;
      if (follow_again[i]) begin
        state_next[i] = SLOT_PENDING;
        again_set[i] = 1'b1;
      end

      // waiting translation that the TLBI matches
      if (ready_slot[i] & tlbi_active & tlbi_match[i]) begin
        state_next[i] = SLOT_PENDING;
        again_set[i] = 1'b1;
      end

      // offered
      if (load_offer & (offer_slot == 2'(i)))
        state_next[i] = SLOT_OFFERED;

      // handed over
      if (handover & (out_slot == 2'(i)) & (state[i] == SLOT_OFFERED))
        state_next[i] = SLOT_FREE;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset)
        state[i] <= SLOT_FREE;
      else
        state[i] <= state_next[i];
    end
  end

  // Age order among the slots
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset)
        older[i] <= 4'd0;
      else begin
        for (int j = 0; j < 4; j++) begin
          if (write_new[i])
            older[i][j] <= 1'b0;
          else if (write_new[j])
            older[i][j] <= 1'b1;
        end
      end
    end
  end

  // Slot payload
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (write_new[i]) begin
        slot_vmid[i] <= in_vmid;
        slot_asid[i] <= in_asid;
        slot_page[i] <= in_va[47:12];
        slot_id[i] <= in_id;
      end
      // A waiting slot holds no result yet, so it loads the walk engine's result bus in every cycle
      // until its own result arrives. This keeps the completion decision off its load enable.
      if ((state[i] == SLOT_WAIT) | (state[i] == SLOT_LOOKUP) | (state[i] == SLOT_FOLLOW)) begin
        slot_data[i] <= result_data;
        slot_fault[i] <= result_fault;
      end
      if (outcome_valid & (outcome_slot == 2'(i))) begin
        slot_leader[i] <= outcome_leader;
        slot_late[i] <= outcome_late;
      end
    end
  end

  // A follower's leader waits on the walk
  for (genvar i = 0; i < 4; i++) begin : follow_check
    always_ff @(posedge clk)
      if (!reset)
        assert ((state[i] != SLOT_FOLLOW) | (state[slot_leader[i]] == SLOT_WAIT));
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset)
        slot_again[i] <= 1'b0;
      else if (write_new[i])
        slot_again[i] <= 1'b0;
      else if (again_set[i])
        slot_again[i] <= 1'b1;
    end
  end

  // REQUEST READY
  // Counts the request in flight on the pins, so that ready is low exactly while four are outstanding
  logic [2:0] used_next;

  always_comb begin
    used_next = 3'd0;
    for (int i = 0; i < 4; i++)
      if (state_next[i] != SLOT_FREE)
        used_next = used_next + 3'd1;
  end

  always_ff @(posedge clk_free) begin
    if (ready_reset)
      req_ready <= 1'b0;
    else
      req_ready <= (used_next + {2'd0, req_valid & req_ready}) < 3'd4;
  end

  assign busy = in_valid | (|used);

endmodule
