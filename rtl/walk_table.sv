// Associative table of in-flight walks: guest keys, host keys, waiters and activity flags.
module walk_table
  import ptw_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int COPIES = (ENTRIES + KEY_GROUP - 1) / KEY_GROUP
) (
  input  logic clk,
  input  logic reset,

  // LOOKUP SEARCH
  input  logic lookup_valid,
  input  logic lookup_demand,
  input  logic [1:0] lookup_core,
  input  logic [1:0] lookup_slot,
  input  logic [15:0] lookup_vmid,
  input  logic [15:0] lookup_asid,
  input  logic lookup_again,
  input  logic [COPIES-1:0][15:0] lookup_copy_vmid,   // copies of the comparand, one a group
  input  logic [COPIES-1:0][15:0] lookup_copy_asid,
  input  logic [COPIES-1:0][35:0] lookup_copy_page,
  input  logic context_hit,
  input  logic [2:0] context_index,
  output logic room,
  output logic prefetch_room,
  output logic allocate,
  output logic [5:0] allocate_entry,
  input  logic [ENTRIES-1:0] restartable,
  output logic restart_wanted,
  output logic [5:0] join_entry,
  input  logic restart,

  // SEARCH OUTCOME TO THE CORE PORTS
  output logic [3:0] outcome_valid,
  output logic [1:0] outcome_slot,
  output logic [1:0] outcome_kind,
  output logic [1:0] outcome_leader,          // request slot of the core's waiter, for a follower
  output logic outcome_late,

  // TLBI SEARCH
  input  logic tlbi_search,
  input  logic tlbi_compare_vmid,
  input  logic tlbi_compare_asid,
  input  logic [15:0] tlbi_vmid,
  input  logic [15:0] tlbi_asid,
  input  logic [COPIES-1:0] tlbi_copy_search,         // copies of the TLBI key, one a group
  input  logic [COPIES-1:0] tlbi_copy_compare_vmid,
  input  logic [COPIES-1:0] tlbi_copy_compare_asid,
  input  logic [COPIES-1:0][15:0] tlbi_copy_vmid,
  input  logic [COPIES-1:0][15:0] tlbi_copy_asid,
  output logic [ENTRIES-1:0] drop_now,

  // HOST-KEY SEARCH
  input  logic host_search,
  input  logic host_write,
  input  logic [5:0] host_entry,
  input  logic [15:0] host_vmid,
  input  logic [35:0] host_ipa,
  output logic host_holds,      // a matching walk still holds the key in the next cycle
  output logic [5:0] host_match_entry,
  input  logic host_clear,
  input  logic [5:0] host_clear_entry,

  // SEQUENCER COMMANDS
  input  logic complete,
  input  logic [5:0] complete_entry,
  input  logic complete_fault,
  input  logic completing_set,
  input  logic [5:0] completing_set_entry,
  input  logic completing_clear,
  input  logic [5:0] completing_clear_entry,
  input  logic completing_ends,
  input  logic [ENTRIES-1:0] issue_mask,      // a read that the walk waits on is issued now
  input  logic l2_issue,                       // the walk's own read, tagged with its entry
  input  logic [5:0] l2_issue_entry,
  input  logic [ENTRIES-1:0] late_mask,       // the walk waits on a read issued earlier
  input  logic l2_return,
  input  logic [5:0] l2_return_entry,
  input  logic context_set,
  input  logic [5:0] context_set_entry,
  input  logic [2:0] context_set_index,
  input  logic [ENTRIES-1:0] context_fill_mask,
  input  logic [2:0] context_fill_index,

  // RESULTS AND REPLAYS TO THE CORE PORTS
  output logic [3:0] result_slots [4],
  output logic [3:0] replay_slots [4],

  // ENTRY STATUS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0] read_entry,               // upper bit unused below 33 entries
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] read_vmid,
  output logic [15:0] read_asid,
  output logic [35:0] read_page,
  output logic read_has_context,
  output logic [2:0] read_context,
  output logic [ENTRIES-1:0] entry_nofill,
  output logic [7:0] context_in_use,
  output logic any_valid,
  output logic pulses,

  // EVENTS
  output logic event_lookup,
  output logic event_demand,
  output logic event_prefetch,
  output logic event_join,
  output logic event_again,
  output logic event_prefetch_drop
);

  localparam int INDEX = $clog2(ENTRIES);

  // ENTRY REGISTERS
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] demand;
  logic [ENTRIES-1:0] dropped;
  logic [ENTRIES-1:0] completing;
  logic [ENTRIES-1:0] nofill;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] outstanding;
  logic [ENTRIES-1:0] has_context;
  logic [2:0] context_tag [ENTRIES];
  logic [15:0] key_vmid [ENTRIES];
  logic [15:0] key_asid [ENTRIES];
  logic [35:0] key_page [ENTRIES];
  logic [ENTRIES-1:0] host_valid;
  logic [35:0] host_key [ENTRIES];
  logic [3:0] waiter_valid [ENTRIES];
  logic [3:0] waiter_late [ENTRIES];
  logic [1:0] waiter_slot [ENTRIES][4];

  // LOOKUP SEARCH
  logic [ENTRIES-1:0] lookup_match;
  logic any_match;
  logic [5:0] match_entry;
  logic [3:0] match_waiters;
  logic [1:0] match_leader;
  logic match_issued;
  logic match_restartable;
  logic lookup_tlbi;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      lookup_match[i] = valid[i] & ~dropped[i] & ~(completing[i] & completing_ends) &
                        (key_vmid[i] == lookup_copy_vmid[i / KEY_GROUP]) &
                        (key_asid[i] == lookup_copy_asid[i / KEY_GROUP]) &
                        (key_page[i] == lookup_copy_page[i / KEY_GROUP]);
    any_match = |lookup_match;
  end

  // At most one unmasked entry holds a key, so the match is one-hot
  always_comb begin
    match_entry = 6'd0;
    match_waiters = 4'd0;
    match_leader = 2'd0;
    match_issued = 1'b0;
    match_restartable = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (lookup_match[i]) begin
        match_entry = match_entry | 6'(i);
        match_waiters = match_waiters | waiter_valid[i];
        match_leader = match_leader | waiter_slot[i][lookup_core];
        match_issued = match_issued | issued[i];
        match_restartable = match_restartable | (restartable[i] & ~host_valid[i]);
      end
    end
  end

  // The key being allocated is compared with the TLBI of this cycle
  assign lookup_tlbi = tlbi_search & (~tlbi_compare_vmid | (lookup_vmid == tlbi_vmid)) &
                       (~tlbi_compare_asid | (lookup_asid == tlbi_asid));

  logic slot_taken;
  logic do_join;
  logic do_follow;
  logic do_allocate;
  logic reject;

  assign slot_taken = match_waiters[lookup_core];
  assign reject = lookup_valid & lookup_tlbi;
  assign do_join = lookup_valid & ~lookup_tlbi & any_match & lookup_demand & ~slot_taken;
  assign do_follow = lookup_valid & ~lookup_tlbi & any_match & lookup_demand & slot_taken;
  assign do_allocate = lookup_valid & ~lookup_tlbi & ~any_match;

  // A demand that joins a slow walk may restart it on a fast shape; the sequencer decides
  assign restart_wanted = lookup_valid & ~lookup_tlbi & lookup_demand & match_restartable;
  assign join_entry = match_entry;

  // FREE ENTRY
  // Chosen a cycle ahead from the valid bits, leaving out the entry that this cycle may take
  logic [5:0] free_entry;
  logic [5:0] free_next;
  logic [ENTRIES-1:0] free_candidates;
  logic [1:0] free_level;       // saturating count of free entries, up to 3
  logic lookup_valid_last;
  logic prefetch_last;
  logic [6:0] prefetch_count;

  always_comb begin
    free_candidates = ~valid;
    if (lookup_valid)
      free_candidates[free_entry[INDEX-1:0]] = 1'b0;
    free_next = 6'd0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (free_candidates[i])
        free_next = 6'(i);
  end

  logic [1:0] free_count;

  always_comb begin
    free_count = 2'd0;
    for (int i = 0; i < ENTRIES; i++)
      if (!valid[i] && free_count != 2'd3)
        free_count = free_count + 2'd1;
  end

  logic [6:0] prefetch_total;

  always_comb begin
    prefetch_total = 7'd0;
    for (int i = 0; i < ENTRIES; i++)
      prefetch_total = prefetch_total + {6'd0, valid[i] & ~demand[i]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_entry <= 6'd0;
      free_level <= 2'd0;
      lookup_valid_last <= 1'b0;
      prefetch_last <= 1'b0;
      prefetch_count <= 7'd0;
    end
    else begin
      free_entry <= free_next;
      free_level <= free_count;
      lookup_valid_last <= lookup_valid;
      prefetch_last <= lookup_valid & ~lookup_demand;
      prefetch_count <= prefetch_total;
    end
  end

  // Free entry in range
  free_entry_range: assert property (@(posedge clk) disable iff (reset) free_entry < 6'(ENTRIES));
  free_next_range: assert property (@(posedge clk) disable iff (reset) free_next < 6'(ENTRIES));

  // Room for a lookup granted now, after the two searches ahead of it
  always_comb begin
    logic [1:0] ahead;
    logic [1:0] prefetch_ahead;
    ahead = {1'b0, lookup_valid_last} + {1'b0, lookup_valid};
    room = free_level > ahead;
    prefetch_ahead = {1'b0, prefetch_last} + {1'b0, lookup_valid & ~lookup_demand};
    prefetch_room = (prefetch_count + {5'd0, prefetch_ahead}) < 7'(ENTRIES / 2);
  end

  assign allocate = do_allocate;
  assign allocate_entry = free_entry;

  // OUTCOME
  always_ff @(posedge clk) begin
    if (reset)
      outcome_valid <= 4'd0;
    else begin
      for (int c = 0; c < 4; c++)
        outcome_valid[c] <= lookup_valid & lookup_demand & (lookup_core == 2'(c));
    end
  end

  always_ff @(posedge clk) begin
    outcome_slot <= lookup_slot;
    outcome_leader <= match_leader;
    outcome_late <= match_issued;
    if (reject)
      outcome_kind <= OUTCOME_PENDING;
    else if (do_follow)
      outcome_kind <= OUTCOME_FOLLOW;
    else
      outcome_kind <= OUTCOME_WAIT;
  end

  // Join entry in range
  match_entry_range: assert property (@(posedge clk) disable iff (reset) match_entry < 6'(ENTRIES));

  // TLBI SEARCH
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      drop_now[i] = tlbi_copy_search[i / KEY_GROUP] & valid[i] & ~dropped[i] &
                    (~tlbi_copy_compare_vmid[i / KEY_GROUP] | (key_vmid[i] == tlbi_copy_vmid[i / KEY_GROUP])) &
                    (~tlbi_copy_compare_asid[i / KEY_GROUP] | (key_asid[i] == tlbi_copy_asid[i / KEY_GROUP]));
  end

  // Waiters of dropped walks are looked up again in the next cycle
  logic [3:0] replay_drop [4];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0] slots;
      slots = 4'd0;
      for (int i = 0; i < ENTRIES; i++)
        if (drop_now[i] && waiter_valid[i][c])
          slots[waiter_slot[i][c]] = 1'b1;
      if (reset)
        replay_drop[c] <= 4'd0;
      else
        replay_drop[c] <= slots;
    end
  end

  // HOST-KEY SEARCH
  logic [ENTRIES-1:0] host_hit;
  logic host_match;
  logic [ENTRIES-1:0] host_release;
  logic [ENTRIES-1:0] free_now;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      host_hit[i] = valid[i] & ~dropped[i] & host_valid[i] & (6'(i) != host_entry) &
                    (key_vmid[i] == host_vmid) & (host_key[i] == host_ipa);
    host_match = |host_hit;
    host_holds = |(host_hit & ~host_release);
    host_match_entry = 6'd0;
    for (int i = 0; i < ENTRIES; i++)
      if (host_hit[i])
        host_match_entry = host_match_entry | 6'(i);
  end

  // Host-key holder in range
  host_match_range: assert property (@(posedge clk) disable iff (reset) host_match_entry < 6'(ENTRIES));

  // COMPLETION
  logic complete_kill;
  logic [3:0] complete_waiters;
  logic [3:0] complete_late;
  logic [1:0] complete_slot [4];

  assign complete_kill = drop_now[complete_entry[INDEX-1:0]];
  assign complete_waiters = waiter_valid[complete_entry[INDEX-1:0]];
  assign complete_late = waiter_late[complete_entry[INDEX-1:0]];

  // The holder of a host key lets it go at a drop, at its end, or when its stage-2 walk ends. The
  // sequencer registers the search outcome with these applied, so it needs no entry lookup later.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_now[i] = (complete & ~complete_kill & (complete_entry == 6'(i))) | (dropped[i] & ~outstanding[i]);
      host_release[i] = drop_now[i] | free_now[i] | (host_clear & (host_clear_entry == 6'(i)));
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++)
      complete_slot[c] = waiter_slot[complete_entry[INDEX-1:0]][c];
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic take;
      logic again;
      take = complete & ~complete_kill & complete_waiters[c] & ~(complete_fault & complete_late[c]);
      again = complete & ~complete_kill & complete_waiters[c] & complete_fault & complete_late[c];
      result_slots[c] = 4'd0;
      replay_slots[c] = replay_drop[c];
      if (take)
        result_slots[c][complete_slot[c]] = 1'b1;
      if (again)
        replay_slots[c][complete_slot[c]] = 1'b1;
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic allocate_here;
      logic join_here;
      logic free_here;
      allocate_here = do_allocate & (free_entry == 6'(i));
      join_here = do_join & lookup_match[i];
      free_here = free_now[i];
      if (reset) begin
        valid[i] <= 1'b0;
        dropped[i] <= 1'b0;
        completing[i] <= 1'b0;
        outstanding[i] <= 1'b0;
        host_valid[i] <= 1'b0;
        waiter_valid[i] <= 4'd0;
        demand[i] <= 1'b0;
        has_context[i] <= 1'b0;
        nofill[i] <= 1'b0;
        issued[i] <= 1'b0;
        waiter_late[i] <= 4'd0;
      end
      else if (allocate_here) begin
        valid[i] <= 1'b1;
        dropped[i] <= 1'b0;
        completing[i] <= 1'b0;
        outstanding[i] <= 1'b0;
        host_valid[i] <= 1'b0;
        waiter_valid[i] <= lookup_demand ? (4'd1 << lookup_core) : 4'd0;
        waiter_late[i] <= 4'd0;
        demand[i] <= lookup_demand;
        has_context[i] <= context_hit;
        nofill[i] <= tlbi_copy_search[i / KEY_GROUP];
        issued[i] <= 1'b0;
      end
      else begin
        if (free_here)
          valid[i] <= 1'b0;

        if (drop_now[i])
          dropped[i] <= 1'b1;
        else if (free_here)
          dropped[i] <= 1'b0;

        if (completing_set & (completing_set_entry == 6'(i)))
          completing[i] <= 1'b1;
        else if ((completing_clear & (completing_clear_entry == 6'(i))) | free_here)
          completing[i] <= 1'b0;

        if (l2_issue & (l2_issue_entry == 6'(i)))
          outstanding[i] <= 1'b1;
        else if (l2_return & (l2_return_entry == 6'(i)))
          outstanding[i] <= 1'b0;

        if (tlbi_copy_search[i / KEY_GROUP] & valid[i])
          nofill[i] <= 1'b1;

        if (issue_mask[i] | late_mask[i])
          issued[i] <= 1'b1;

        if (drop_now[i] | free_here)
          waiter_valid[i] <= 4'd0;
        else if (join_here)
          waiter_valid[i] <= waiter_valid[i] | (4'd1 << lookup_core);

        if (issue_mask[i])
          waiter_late[i] <= 4'd0;
        else if (late_mask[i])
          waiter_late[i] <= 4'hF;
        else if (join_here)
          waiter_late[i] <= waiter_late[i] | ({3'd0, issued[i]} << lookup_core);

        if (join_here)
          demand[i] <= 1'b1;

        if (drop_now[i] | free_here)
          host_valid[i] <= 1'b0;
        else if (host_search & ~host_match & (host_entry == 6'(i)))
          host_valid[i] <= 1'b1;
        else if (host_clear & (host_clear_entry == 6'(i)))
          host_valid[i] <= 1'b0;

        if ((context_set & (context_set_entry == 6'(i))) | context_fill_mask[i])
          has_context[i] <= 1'b1;
      end
    end
  end

  // Sequencer command entries in range
  host_entry_range: assert property (@(posedge clk) disable iff (reset)
    ~host_write | (host_entry < 6'(ENTRIES)));
  host_clear_range: assert property (@(posedge clk) disable iff (reset)
    ~host_clear | (host_clear_entry < 6'(ENTRIES)));
  complete_range: assert property (@(posedge clk) disable iff (reset)
    ~complete | (complete_entry < 6'(ENTRIES)));
  completing_set_range: assert property (@(posedge clk) disable iff (reset)
    ~completing_set | (completing_set_entry < 6'(ENTRIES)));
  completing_clear_range: assert property (@(posedge clk) disable iff (reset)
    ~completing_clear | (completing_clear_entry < 6'(ENTRIES)));
  l2_issue_range: assert property (@(posedge clk) disable iff (reset)
    ~l2_issue | (l2_issue_entry < 6'(ENTRIES)));
  l2_return_range: assert property (@(posedge clk) disable iff (reset)
    ~l2_return | (l2_return_entry < 6'(ENTRIES)));
  context_set_range: assert property (@(posedge clk) disable iff (reset)
    ~context_set | (context_set_entry < 6'(ENTRIES)));

  // Entry payload
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (do_allocate & (free_entry == 6'(i))) begin
        key_vmid[i] <= lookup_copy_vmid[i / KEY_GROUP];
        key_asid[i] <= lookup_copy_asid[i / KEY_GROUP];
        key_page[i] <= lookup_copy_page[i / KEY_GROUP];
        context_tag[i] <= context_index;
      end
      else if (restart & lookup_match[i])
        context_tag[i] <= context_index;
      else if (context_set & (context_set_entry == 6'(i)))
        context_tag[i] <= context_set_index;
      else if (context_fill_mask[i])
        context_tag[i] <= context_fill_index;

      // A killed step may write the key too: its entry is dropped, so the key is not read again
      if (host_write & (host_entry == 6'(i)))
        host_key[i] <= host_ipa;

      // A free waiter slot takes every demand lookup of its core, whatever the search finds,
      // since it is read only once its valid bit is set by this lookup's join or allocation
      for (int c = 0; c < 4; c++)
        if (lookup_valid & lookup_demand & (lookup_core == 2'(c)) & ~waiter_valid[i][c])
          waiter_slot[i][c] <= lookup_slot;
    end
  end

  // No duplicate walks
  // Two live entries never walk one guest key. An entry marked completing is left out, since a lookup
  // may allocate its key in the last cycle before that walk leaves the table. The check is an immediate
  // assertion because Yosys does not read an unpacked array inside a concurrent one.
  for (genvar i = 0; i < ENTRIES; i++) begin : duplicate_check
    for (genvar j = i + 1; j < ENTRIES; j++) begin : pair
      always_ff @(posedge clk)
        if (!reset)
          assert (~(valid[i] & ~dropped[i] & ~completing[i] & valid[j] & ~dropped[j] & ~completing[j] &
                    (key_vmid[i] == key_vmid[j]) & (key_asid[i] == key_asid[j]) & (key_page[i] == key_page[j])));
    end
  end

  // One holder of a host key
  // The host-key search ORs the entry numbers of its matches, so it is only meaningful with one holder.
  for (genvar i = 0; i < ENTRIES; i++) begin : holder_check
    for (genvar j = i + 1; j < ENTRIES; j++) begin : pair
      always_ff @(posedge clk)
        if (!reset)
          assert (~(valid[i] & ~dropped[i] & host_valid[i] & valid[j] & ~dropped[j] & host_valid[j] &
                    (key_vmid[i] == key_vmid[j]) & (host_key[i] == host_key[j])));
    end
  end

  // STATUS
  assign read_vmid = key_vmid[read_entry[INDEX-1:0]];
  assign read_asid = key_asid[read_entry[INDEX-1:0]];
  assign read_page = key_page[read_entry[INDEX-1:0]];
  assign read_has_context = has_context[read_entry[INDEX-1:0]];
  assign read_context = context_tag[read_entry[INDEX-1:0]];
  assign entry_nofill = nofill;
  assign any_valid = |valid;

  // Registered one-cycle outputs keep the clock gate open until they fall
  always_comb begin
    pulses = |outcome_valid;
    for (int c = 0; c < 4; c++)
      pulses = pulses | (|replay_drop[c]);
  end

  always_comb begin
    context_in_use = 8'd0;
    for (int i = 0; i < ENTRIES; i++)
      if (valid[i] && !dropped[i] && has_context[i])
        context_in_use[context_tag[i]] = 1'b1;
  end

  // EVENTS
  assign event_lookup = lookup_valid;
  assign event_demand = lookup_valid & lookup_demand;
  assign event_prefetch = lookup_valid & ~lookup_demand;
  assign event_join = do_join | do_follow;
  assign event_again = lookup_valid & lookup_again;
  assign event_prefetch_drop = lookup_valid & ~lookup_demand & (lookup_tlbi | any_match);

endmodule
