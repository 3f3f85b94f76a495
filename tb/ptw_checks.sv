`timescale 1ns/1ps

module walk_table_checks
  import ptw_env::*;
#(
  parameter int ENTRIES = 32
) (
  input logic clk,
  input logic reset,
  input logic [ENTRIES-1:0] valid,
  input logic [ENTRIES-1:0] dropped,
  input logic [ENTRIES-1:0] completing,
  input logic [15:0] key_vmid [ENTRIES],
  input logic [15:0] key_asid [ENTRIES],
  input logic [35:0] key_page [ENTRIES],
  input logic [5:0] free_entry,
  input logic [5:0] free_next,
  input logic [5:0] match_entry,
  input logic [3:0] outcome_valid,
  input logic [5:0] outcome_entry,
  input logic [5:0] host_match_entry,
  input logic host_write,
  input logic [5:0] host_entry,
  input logic host_clear,
  input logic [5:0] host_clear_entry,
  input logic complete,
  input logic [5:0] complete_entry,
  input logic completing_set,
  input logic [5:0] completing_set_entry,
  input logic completing_clear,
  input logic [5:0] completing_clear_entry,
  input logic l2_issue,
  input logic [5:0] l2_issue_entry,
  input logic l2_return,
  input logic [5:0] l2_return_entry,
  input logic context_set,
  input logic [5:0] context_set_entry
);

  initial
    walk_checks_bound++;

  // DUPLICATE WALKS
  // A walk masked as completing is left out: it leaves the table in the cycle after a lookup that the
  // mask sent elsewhere, and the two overlap for that one cycle. Each pair of entries counts once while
  // both stay allocated, and pairs change only when a valid or walking bit does.
  logic [ENTRIES-1:0] walking;
  logic [ENTRIES-1:0] walking_last;
  logic [ENTRIES-1:0] valid_last;
  bit counted [ENTRIES][ENTRIES];

  assign walking = valid & ~dropped & ~completing;

  always @(posedge clk) begin
    if (reset) begin
      walking_last = '0;
      valid_last = '0;
      foreach (counted[i, j])
        counted[i][j] = 0;
    end
    else if (walking != walking_last || valid != valid_last) begin
      for (int i = 0; i < ENTRIES; i++)
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (!valid[i] || !valid[j])
            counted[i][j] = 0;
          else if (!counted[i][j] && walking[i] && walking[j] && key_vmid[i] == key_vmid[j] &&
                   key_asid[i] == key_asid[j] && key_page[i] == key_page[j]) begin
            counted[i][j] = 1;
            duplicate_walks++;
            if (duplicate_walks <= 8)
              $display("BENCH FAIL at %0t ns: walk-table entries %0d and %0d both walk vmid %0d asid %0d va %h",
                       $time, i, j, key_vmid[i], key_asid[i], {key_page[i], 12'd0});
          end
        end
      walking_last = walking;
      valid_last = valid;
    end
  end

  // ENTRY NUMBERS
  function automatic void index_check(bit formed, logic [5:0] entry, string what);
    if (formed && entry >= 6'(ENTRIES)) begin
      index_errors++;
      if (index_errors <= 8)
        $display("BENCH FAIL at %0t ns: walk table %s is %0d, WALK_ENTRIES is %0d", $time, what, entry, ENTRIES);
    end
  endfunction

  always @(posedge clk) begin
    if (!reset) begin
      index_check(1, free_entry, "allocation entry");
      index_check(1, free_next, "next allocation entry");
      index_check(1, match_entry, "join entry");
      index_check(|outcome_valid, outcome_entry, "outcome entry");
      index_check(1, host_match_entry, "host-key match entry");
      index_check(host_write, host_entry, "host-key entry");
      index_check(host_clear, host_clear_entry, "host-key release entry");
      index_check(complete, complete_entry, "result entry");
      index_check(completing_set, completing_set_entry, "completing entry");
      index_check(completing_clear, completing_clear_entry, "completing clear entry");
      index_check(l2_issue, l2_issue_entry, "L2 issue entry");
      index_check(l2_return, l2_return_entry, "L2 return entry");
      index_check(context_set, context_set_entry, "context entry");
    end
  end

endmodule

module walk_sequencer_checks
  import ptw_env::*;
#(
  parameter int ENTRIES = 32
) (
  input logic clk,
  input logic reset,
  input logic allocate,
  input logic [5:0] allocate_entry,
  input logic [5:0] pointer,
  input logic [5:0] next_select,
  input logic select_valid,
  input logic [5:0] select_entry,
  input logic read_enable,
  input logic [5:0] read_address,
  input logic read_valid,
  input logic [5:0] read_stage_entry,
  input logic response_valid,
  input logic [5:0] response_tag,
  input logic hold_valid,
  input logic [5:0] hold_entry,
  input logic w_valid,
  input logic [5:0] w_entry,
  input logic l_valid,
  input logic [5:0] l_entry,
  input logic r_valid,
  input logic [5:0] r_entry,
  input logic d_valid,
  input logic [5:0] d_entry,
  input logic d_host_match,
  input logic [5:0] d_host_entry,
  input logic side_compare,
  input logic [5:0] side_compare_entry,
  input logic side_found,
  input logic [5:0] side_entry,
  input logic state_write,
  input logic [5:0] state_write_entry,
  input logic [ENTRIES-1:0] wait_host,
  input logic [5:0] host_wait_entry [ENTRIES]
);

  initial
    walk_checks_bound++;

  function automatic void index_check(bit formed, logic [5:0] entry, string what, int owner = -1);
    if (formed && entry >= 6'(ENTRIES)) begin
      index_errors++;
      if (index_errors <= 8)
        $display("BENCH FAIL at %0t ns: sequencer %s%s is %0d, WALK_ENTRIES is %0d", $time, what,
                 owner < 0 ? "" : $sformatf(" of entry %0d", owner), entry, ENTRIES);
    end
  endfunction

  always @(posedge clk) begin
    if (!reset) begin
      index_check(allocate, allocate_entry, "allocation entry");
      index_check(1, pointer, "round-robin pointer");
      index_check(1, next_select, "next selected walk");
      index_check(select_valid, select_entry, "selected walk");
      index_check(read_enable, read_address, "register-file read entry");
      index_check(read_valid, read_stage_entry, "issue-stage entry");
      index_check(response_valid && response_tag != 6'd63, response_tag, "L2 response pointer");
      index_check(hold_valid, hold_entry, "delayed fast step entry");
      index_check(w_valid, w_entry, "W-stage entry");
      index_check(l_valid, l_entry, "L-stage entry");
      index_check(r_valid, r_entry, "R-stage entry");
      index_check(d_valid, d_entry, "D-stage entry");
      index_check(d_valid && d_host_match, d_host_entry, "host-key holder");
      index_check(side_compare, side_compare_entry, "second-compare entry");
      index_check(side_found, side_entry, "second-compare write entry");
      index_check(state_write, state_write_entry, "register-file write entry");
      for (int i = 0; i < ENTRIES; i++)
        index_check(wait_host[i], host_wait_entry[i], "stage-2 wait pointer", i);
    end
  end

endmodule

module core_port_checks
  import ptw_pkg::*;
  import ptw_env::*;
#(
  parameter int ENTRIES = 32
) (
  input logic clk,
  input logic reset,
  input logic [2:0] state [4],
  input logic [5:0] slot_entry [4]
);

  always @(posedge clk) begin
    if (!reset)
      for (int i = 0; i < 4; i++)
        if (state[i] == SLOT_BLOCKED && slot_entry[i] >= 6'(ENTRIES)) begin
          index_errors++;
          if (index_errors <= 8)
            $display("BENCH FAIL at %0t ns: blocked request slot %0d waits on entry %0d, WALK_ENTRIES is %0d", $time, i,
                     slot_entry[i], ENTRIES);
        end
  end

endmodule

// BINDS
// A netlist is flat, so these find no target there and the run reports the checks as absent.
bind walk_table walk_table_checks #(.ENTRIES(ENTRIES)) u_walk_table_checks (
  .clk(clk), .reset(reset), .valid(valid), .dropped(dropped), .completing(completing), .key_vmid(key_vmid),
  .key_asid(key_asid), .key_page(key_page), .free_entry(free_entry), .free_next(free_next),
  .match_entry(match_entry), .outcome_valid(outcome_valid), .outcome_entry(outcome_entry),
  .host_match_entry(host_match_entry), .host_write(host_write), .host_entry(host_entry), .host_clear(host_clear),
  .host_clear_entry(host_clear_entry), .complete(complete), .complete_entry(complete_entry),
  .completing_set(completing_set), .completing_set_entry(completing_set_entry), .completing_clear(completing_clear),
  .completing_clear_entry(completing_clear_entry), .l2_issue(l2_issue), .l2_issue_entry(l2_issue_entry),
  .l2_return(l2_return), .l2_return_entry(l2_return_entry), .context_set(context_set),
  .context_set_entry(context_set_entry)
);

bind walk_sequencer walk_sequencer_checks #(.ENTRIES(ENTRIES)) u_walk_sequencer_checks (
  .clk(clk), .reset(reset), .allocate(allocate), .allocate_entry(allocate_entry), .pointer(pointer),
  .next_select(next_select), .select_valid(select_valid), .select_entry(select_entry), .read_enable(read_enable),
  .read_address(read_address), .read_valid(read_valid), .read_stage_entry(read_stage_entry),
  .response_valid(response_valid), .response_tag(response_tag), .hold_valid(hold_step.valid),
  .hold_entry(hold_step.entry), .w_valid(w_step.valid), .w_entry(w_step.entry), .l_valid(l_step.valid),
  .l_entry(l_step.entry), .r_valid(r_step.valid), .r_entry(r_step.entry), .d_valid(d_step.valid),
  .d_entry(d_step.entry), .d_host_match(d_host_match), .d_host_entry(d_host_entry), .side_compare(side_compare),
  .side_compare_entry(side_compare_entry), .side_found(side_found), .side_entry(side_entry),
  .state_write(state_write), .state_write_entry(state_write_entry), .wait_host(wait_host),
  .host_wait_entry(host_wait_entry)
);

bind core_port core_port_checks #(.ENTRIES(ENTRIES)) u_core_port_checks (
  .clk(clk), .reset(reset), .state(state), .slot_entry(slot_entry)
);
