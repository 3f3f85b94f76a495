// Steps every nested walk through the walk caches, the line buffer and the L2 port.
module walk_sequencer
  import ptw_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic reset,

  // LOOKUP OF THE SEARCH CYCLE
  input  logic lookup_valid,
  input  logic lookup_next,     // a lookup is granted for the next cycle
  input  logic [15:0] lookup_vmid,
  input  logic [35:0] lookup_page,
  input  logic allocate,
  input  logic [5:0] allocate_entry,
  input  logic restart_wanted,  // a demand joins a walk that may restart on a fast shape
  input  logic [5:0] join_entry,
  output logic restart,
  output logic [ENTRIES-1:0] restartable,
  input  logic lookup_context_hit,
  input  logic [2:0] lookup_context_index,

  // WALK TABLE
  input  logic [ENTRIES-1:0] drop_now,
  input  logic [ENTRIES-1:0] entry_nofill,
  output logic [5:0] read_entry,
  input  logic [15:0] read_vmid,
  input  logic [15:0] read_asid,
  input  logic [35:0] read_page,
  input  logic read_has_context,
  input  logic [2:0] read_context,
  output logic host_search,
  output logic host_write,      // host_search without the kill, for the key register
  output logic [5:0] host_entry,
  output logic [15:0] host_vmid,
  output logic [35:0] host_ipa,
  input  logic host_holds,
  input  logic [5:0] host_match_entry,
  output logic host_clear,
  output logic [5:0] host_clear_entry,
  output logic complete,
  output logic [5:0] complete_entry,
  output logic complete_fault,
  output logic [63:0] complete_data,
  output logic completing_set,
  output logic [5:0] completing_set_entry,
  output logic completing_clear,
  output logic [5:0] completing_clear_entry,
  output logic completing_ends,   // the D-stage step ends its walk, before the drop check
  output logic [ENTRIES-1:0] issue_mask,
  output logic [ENTRIES-1:0] late_mask,
  output logic l2_issue,
  output logic [5:0] l2_issue_entry,
  output logic l2_return,
  output logic [5:0] l2_return_entry,
  output logic context_set,
  output logic [5:0] context_set_entry,
  output logic [2:0] context_set_index,
  output logic [ENTRIES-1:0] context_fill_mask,
  output logic [2:0] context_fill_index,

  // CONTEXT TABLE
  output logic retry_valid,
  output logic retry_early,     // retry_valid before the drop checks, for the victim search
  output logic [15:0] retry_vmid,
  output logic [15:0] retry_asid,
  input  logic retry_hit,
  input  logic [2:0] retry_index,
  input  logic retry_attach,
  input  logic retry_late,
  output logic [2:0] root_index,
  input  logic [35:0] stage1_root,
  input  logic [39:0] stage2_root,
  input  logic context_done,
  input  logic context_done_fault,
  input  logic context_done_retry,
  input  logic [2:0] context_done_kind,
  input  logic [2:0] context_done_index,
  input  logic context_issued,

  // WALK CACHES
  output logic s1_read,
  output logic [6:0] s1_read_set,
  output logic [2:0] s1_compare_context,
  output logic [19:0] s1_compare_tag,
  output logic [5:0] s1_line_index,
  output logic [2:0] s1_side_context,
  output logic [19:0] s1_side_tag,
  output logic [5:0] s1_side_line_index,
  input  logic s1_side_hit,
  input  logic [39:0] s1_side_table,
  input  logic [5:0] s1_side_line_set,
  input  logic s1_hit,
  input  logic s1_hit_error,
  input  logic [39:0] s1_hit_table,
  input  logic [5:0] s1_hit_line_set,
  output logic s1_fill,
  output logic [6:0] s1_fill_set,
  output logic [2:0] s1_fill_context,
  output logic [19:0] s1_fill_tag,
  output logic [39:0] s1_fill_table,
  output logic s2_read,
  output logic [6:0] s2_read_set,
  output logic [2:0] s2_compare_context,
  output logic [19:0] s2_compare_tag,
  output logic [5:0] s2_line_index,
  input  logic s2_hit,
  input  logic s2_hit_error,
  input  logic [39:0] s2_hit_table,
  input  logic [5:0] s2_hit_line_set,
  output logic s2_fill,
  output logic [6:0] s2_fill_set,
  output logic [2:0] s2_fill_context,
  output logic [19:0] s2_fill_tag,
  output logic [39:0] s2_fill_table,
  input  logic cache_flush,

  // LINE BUFFER
  output logic line_read,
  output logic [5:0] line_read_set,
  output logic line_read_half,
  output logic [39:0] line_compare_tag,
  output logic [1:0] line_compare_word,
  input  logic line_hit,
  input  logic [63:0] line_word,
  output logic line_fill,
  output logic [5:0] line_fill_set,
  output logic [39:0] line_fill_tag,
  output logic line_clear_one,
  output logic [5:0] line_clear_set,

  // LEAF REGISTERS
  input  logic leaf_hit,
  input  logic leaf_hit_register,
  input  leaf_t leaf_hit_leaf,
  output logic leaf_use,
  output logic leaf_use_register,
  output logic leaf_read_load,
  output logic [2:0] leaf_read_context,
  output logic [33:0] leaf_read_key,

  // L2 PORT
  output logic push_valid,
  output logic [45:0] push_line,
  output logic [5:0] push_tag,
  input  logic push_ready,
  input  logic response_valid,
  input  logic [5:0] response_tag,
  input  logic [511:0] response_data,
  input  logic response_error,
  output logic release_now,
  output logic release_next,

  // TLBI
  input  logic tlbi_search,

  // STATUS AND EVENTS
  output logic busy,
  output logic event_s1_hit,
  output logic event_s1_side_hit,     // a slow walk's hit on the second compare
  output logic event_s2_hit,
  output logic event_line_hit,
  output logic event_response_read,
  output logic event_leaf_take
);

  // STEP RECORD
  typedef struct packed {
    logic valid;
    logic kill;
    logic [5:0] entry;
    logic [1:0] kind;
    logic fast;             // first step of a fast walk, its second step reserved
    logic context_fault;
    logic context_external;
    logic [15:0] vmid;
    logic [35:0] page;      // VA(47:12)
    logic [2:0] context_tag;
    walk_state_t state;
    logic [5:0] line_set;
    logic [8:0] index;      // descriptor index in the table
  } step_t;

  localparam int INDEX = $clog2(ENTRIES);

  // PER-WALK FLAGS
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] fresh;
  logic [ENTRIES-1:0] wait_l2;
  logic [ENTRIES-1:0] wait_context;
  logic [ENTRIES-1:0] attached;
  logic [ENTRIES-1:0] wait_host;
  logic [ENTRIES-1:0] context_fault;
  logic [ENTRIES-1:0] context_external;
  logic [ENTRIES-1:0] slow;     // allocated with its context but no fast shape, and no L2 read or wait since
  logic [5:0] host_wait_entry [ENTRIES];
  logic [ENTRIES-1:0] host_wake;
  logic host_drop;       // a TLBI search drops a walk in this cycle

  // RESERVATION CALENDAR
  // Bit k stands for the cycle k ahead of this one. Every step owns the line-buffer cycle of its
  // L stage, which also makes it the only step in its R and D stages. Fast walks claim first: a
  // general step still in its W stage gives way to them, and so does a response step.
  logic [4:1] line_fast;        // line-buffer cycles held by fast walks
  logic line_general;           // next cycle's line buffer, held by the general step in W
  logic [3:1] s2_fast;          // stage-2 cache cycles held by fast walks
  logic response_starved;       // a response step lost its cycle three times; it wins the next one
  logic [1:0] response_losses;
  logic general_urgent;         // general steps lost their cycle three times; the next one is protected
  logic [1:0] general_losses;
  logic w_protected;            // the general step in W was issued while urgent

  // STAGE REGISTERS
  step_t hold_step;       // second cycle of a delayed fast first step
  step_t w_step;          // W stage of a general step
  step_t l_step;
  step_t r_step;
  step_t d_step;
  logic r_cache_hit;
  logic [39:0] r_table;
  logic [63:0] r_descriptor;
  logic r_error;
  logic d_cache_hit;
  logic d_line_hit;
  logic [39:0] d_table;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] d_descriptor;    // ignored descriptor bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic d_error;
  logic d_host_match;
  logic [5:0] d_host_entry;

  // General pipeline
  logic select_valid;
  logic [5:0] select_entry;
  logic select_kill;
  logic read_valid;
  logic read_response;
  logic read_kill;
  logic [5:0] read_stage_entry;
  logic [15:0] read_stage_vmid;
  logic [15:0] read_stage_asid;
  logic [35:0] read_stage_page;
  logic read_stage_has_context;
  logic [2:0] read_stage_context;
  logic read_stage_fresh;
  logic read_stage_fault;
  logic read_stage_external;
  logic [63:0] state_a;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] state_b;         // bits 63:31 spare
  /* verilator lint_on UNUSEDSIGNAL */
  walk_state_t stored_state;
  walk_state_t park_state;   // state written back in the D stage
  logic park_write;

  assign stored_state = walk_state_t'({state_b[30:0], state_a});

  // ===========================================================================================
  // L2 RESPONSE
  // ===========================================================================================
  logic response_walk;
  logic response_discard;
  logic response_go;
  logic response_claim;   // the read port, claimed before the entry's wait flag is looked up
  logic response_busy;    // a response step is in its read cycle or L stage

  logic response_waiting;
  logic response_take;    // the response step keeps its line-buffer cycle
  logic fast_go;          // the lookup's walk takes one of the four fast shapes
  logic go_normal;
  logic go_delayed;
  logic go_early;         // register shape, stage-2 cache at t+1
  logic go_late;          // register shape, stage-2 cache at t+2

  assign response_walk = response_valid & (response_tag != CONTEXT_TAG) & (response_tag < 6'(ENTRIES));
  assign response_waiting = response_walk & wait_l2[response_tag[INDEX-1:0]];
  assign response_discard = response_valid & (response_tag != CONTEXT_TAG) & ~response_busy & ~response_waiting;
  assign response_claim = response_walk & ~response_busy & ~line_fast[1] & ~line_general;
  assign response_go = response_claim & response_waiting;
  assign response_take = response_go & (response_starved | ~go_normal);

  always_ff @(posedge clk) begin
    if (reset)
      response_busy <= 1'b0;
    else
      response_busy <= response_take;
  end

  assign release_now = response_discard | (l_step.valid & (l_step.kind == STEP_RESPONSE));
  assign release_next = response_take;
  assign l2_return = response_take | (response_discard & (response_tag < 6'(ENTRIES)));
  assign l2_return_entry = response_tag;

  // Response tag in range
  response_tag_range: assert property (@(posedge clk) disable iff (reset)
    ~response_valid | (response_tag == CONTEXT_TAG) | (response_tag < 6'(ENTRIES)));

  // ===========================================================================================
  // GENERAL PIPELINE: SELECT, READ, ISSUE
  // ===========================================================================================
  logic [5:0] pointer;
  logic [ENTRIES-1:0] selectable;
  logic any_selectable;
  logic [5:0] next_select;
  logic read_port_free;
  logic select_advance;

  // A response for a walk that no longer waits costs the general pipeline a read cycle. This keeps the
  // entry lookup of the wait flag off the register-file and walk-table read address.
  assign read_port_free = ~response_claim;
  assign select_advance = ~select_valid | read_port_free;

  // Round robin: the lowest ready walk at or above the pointer, else the lowest one
  always_comb begin
    logic [ENTRIES-1:0] upper;
    logic [5:0] lowest_upper;
    logic [5:0] lowest_any;
    selectable = ready & ~drop_now;
    any_selectable = |selectable;
    for (int k = 0; k < ENTRIES; k++)
      upper[k] = selectable[k] & (6'(k) >= pointer);
    lowest_upper = 6'd0;
    lowest_any = 6'd0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (upper[k])
        lowest_upper = 6'(k);
      if (selectable[k])
        lowest_any = 6'(k);
    end
    next_select = (|upper) ? lowest_upper : lowest_any;
  end

  logic take_select;

  assign take_select = select_advance & any_selectable & ~response_starved;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      pointer <= 6'd0;
    end
    else if (select_advance) begin
      select_valid <= take_select;
      if (take_select)
        pointer <= (next_select == 6'(ENTRIES - 1)) ? 6'd0 : next_select + 6'd1;
    end
  end

  // Steps of a walk restarted in the last cycle are killed wherever they are
  logic restart_last;
  logic [5:0] restart_last_entry;
  logic select_restarted;

  assign select_restarted = restart_last & (restart_last_entry == select_entry);

  // The walk's new first step is the only fast step of its entry in the L stage in that cycle
  logic w_restarted;
  logic l_restarted;
  logic r_restarted;
  logic d_restarted;

  assign w_restarted = restart_last & (restart_last_entry == w_step.entry);
  assign l_restarted = restart_last & (restart_last_entry == l_step.entry) & ~l_step.fast;
  assign r_restarted = restart_last & (restart_last_entry == r_step.entry);
  assign d_restarted = restart_last & (restart_last_entry == d_step.entry);

  always_ff @(posedge clk) begin
    if (select_advance & take_select) begin
      select_entry <= next_select;
      select_kill <= 1'b0;
    end
    else if (select_valid)
      select_kill <= select_kill | select_restarted | drop_now[select_entry[INDEX-1:0]];
  end

  // Selection in range
  pointer_range: assert property (@(posedge clk) disable iff (reset) pointer < 6'(ENTRIES));
  next_select_range: assert property (@(posedge clk) disable iff (reset) next_select < 6'(ENTRIES));
  select_entry_range: assert property (@(posedge clk) disable iff (reset)
    ~select_valid | (select_entry < 6'(ENTRIES)));

  // Read cycle: the response step takes the port ahead of a selected walk
  logic read_enable;
  logic [5:0] read_address;

  assign read_enable = response_claim | (select_valid & read_port_free);
  assign read_address = response_claim ? response_tag : select_entry;
  assign read_entry = read_address;

  // The D stage writes first; a slow allocation's stage-1 result waits for a free cycle
  logic state_write;
  logic [5:0] state_write_entry;
  walk_state_t state_write_data;
  logic side_write;
  logic [5:0] side_entry;
  walk_state_t side_state;

  assign state_write = park_write | side_write;
  assign state_write_entry = park_write ? d_step.entry : side_entry;
  assign state_write_data = park_write ? park_state : side_state;

  // Register-file addresses in range
  read_address_range: assert property (@(posedge clk) disable iff (reset)
    ~read_enable | (read_address < 6'(ENTRIES)));
  write_address_range: assert property (@(posedge clk) disable iff (reset)
    ~state_write | (state_write_entry < 6'(ENTRIES)));

  regfile_64x64 u_state_a (
    .clk(clk), .read_enable(read_enable), .read_address(read_address), .read_data(state_a),
    .write_enable(state_write), .write_address(state_write_entry), .write_data(state_write_data[63:0])
  );

  regfile_64x64 u_state_b (
    .clk(clk), .read_enable(read_enable), .read_address(read_address), .read_data(state_b),
    .write_enable(state_write), .write_address(state_write_entry),
    .write_data({33'd0, state_write_data[94:64]})
  );

  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= read_enable;
  end

  always_ff @(posedge clk) begin
    read_response <= response_claim;
    read_stage_entry <= read_address;
    read_kill <= response_claim ? drop_now[response_tag[INDEX-1:0]] :
                 (select_kill | select_restarted | drop_now[select_entry[INDEX-1:0]]);
    read_stage_vmid <= read_vmid;
    read_stage_asid <= read_asid;
    read_stage_page <= read_page;
    read_stage_has_context <= read_has_context;
    read_stage_context <= read_context;
    read_stage_fresh <= fresh[read_address[INDEX-1:0]];
    read_stage_fault <= context_fault[read_address[INDEX-1:0]];
    read_stage_external <= context_external[read_address[INDEX-1:0]];
  end

  // Issue-stage entry in range
  read_stage_range: assert property (@(posedge clk) disable iff (reset)
    ~read_valid | (read_stage_entry < 6'(ENTRIES)));

  // ISSUE STAGE
  logic issue_valid;
  walk_state_t issue_state;
  logic [1:0] issue_kind;
  logic issue_needs_context;
  logic issue_context_fault;
  logic issue_s1;
  logic issue_s2;
  logic issue_go;
  logic issue_live;     // issue_valid without the drop of this cycle
  logic issue_claim;    // issue_go without the drop of this cycle
  logic issue_retry;
  logic [2:0] issue_context;
  logic [8:0] issue_index;
  logic [5:0] issue_line_set;

  assign issue_live = read_valid & ~read_response & ~read_kill & ~(restart_last & (restart_last_entry == read_stage_entry));
  assign issue_valid = issue_live & ~drop_now[read_stage_entry[INDEX-1:0]];

  always_comb begin
    issue_state = stored_state;
    if (read_stage_fresh) begin
      issue_state = '0;
      issue_state.phase = PHASE_START;
    end
    issue_context_fault = read_stage_fault;
    issue_needs_context = ~read_stage_has_context & ~issue_context_fault;
    case (issue_state.phase)
      PHASE_START: issue_kind = STEP_S1_CACHE;
      PHASE_S2_CACHE: issue_kind = STEP_S2_CACHE;
      default: issue_kind = STEP_TABLE;
    endcase
    if (issue_state.phase == PHASE_S1_TABLE)
      issue_index = level_index(read_stage_page, issue_state.s1_level);
    else
      issue_index = level_index(issue_state.ipa, issue_state.s2_level);
    issue_line_set = line_set(issue_state.table_pa[11:0], issue_index[8:3]);
  end

  // Context of a walk that has none yet
  assign retry_valid = issue_valid & issue_needs_context;
  assign retry_early = read_valid & ~read_response & issue_needs_context;
  assign retry_vmid = read_stage_vmid;
  assign retry_asid = read_stage_asid;
  assign issue_context = issue_needs_context ? retry_index : read_stage_context;

  // Calendar for a step whose W stage is the next cycle
  assign issue_s1 = ~issue_context_fault & (issue_kind == STEP_S1_CACHE);
  assign issue_s2 = ~issue_context_fault & (issue_kind == STEP_S2_CACHE);
  // A delayed or early register-shape walk of this cycle takes the line buffer two cycles ahead, and
  // the walk caches of the next cycle, unless the step is urgent, when the fast walk gives way instead
  logic issue_ok;

  assign issue_ok = issue_valid & (~issue_needs_context | retry_hit) & ~line_fast[2] & ~(issue_s2 & s2_fast[1]) &
                    ~response_starved;
  assign issue_go = issue_ok & ~(~general_urgent & (go_delayed | go_early));

  // The walk-cache fills give way to the issue stage's claim before its drop check. A drop comes only
  // with the TLBI search, in which no fill is written, so the TLBI key compare stays off the fills.
  assign issue_claim = issue_live & (~issue_needs_context | retry_hit) & ~line_fast[2] & ~(issue_s2 & s2_fast[1]) &
                       ~response_starved & ~(~general_urgent & (go_delayed | go_early));
  assign issue_retry = issue_valid & (~issue_needs_context | retry_hit) & ~issue_go;

  assign context_set = issue_valid & issue_needs_context & retry_hit;
  assign context_set_entry = read_stage_entry;
  assign context_set_index = retry_index;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      w_step.valid <= 1'b0;
    else
      w_step.valid <= issue_go;
  end

  always_ff @(posedge clk) begin
    w_step.kill <= 1'b0;
    w_step.entry <= read_stage_entry;
    w_step.kind <= issue_kind;
    w_step.fast <= 1'b0;
    w_step.context_fault <= issue_context_fault;
    w_step.context_external <= read_stage_external;
    w_step.vmid <= read_stage_vmid;
    w_step.page <= read_stage_page;
    w_step.context_tag <= issue_context;
    w_step.state <= issue_state;
    w_step.line_set <= issue_line_set;
    w_step.index <= issue_index;
  end

  // W-stage entry in range
  w_step_range: assert property (@(posedge clk) disable iff (reset)
    ~w_step.valid | (w_step.entry < 6'(ENTRIES)));

  // ===========================================================================================
  // FAST FIRST STEP FROM THE LOOKUP
  // ===========================================================================================
  logic fast_shape0;
  logic fast_shape1;
  logic slow_allocate;
  logic fill_s1_go;
  logic fill_s2_go;
  logic w_cancel;

  // Only fast walks hold cycles that a fast walk cannot take. Nothing is held five cycles ahead, or
  // four ahead on the stage-2 cache, before this cycle.
  logic w_holds_s1;

  assign w_holds_s1 = w_step.valid & w_protected & ~w_step.context_fault & (w_step.kind == STEP_S1_CACHE);
  assign fast_shape0 = ~w_holds_s1 & ~line_fast[1] & ~s2_fast[3] & ~line_fast[4] &
                       ~(w_step.valid & w_protected) & ~(response_go & response_starved);
  assign fast_shape1 = ~w_holds_s1 & ~line_fast[2] & ~(general_urgent & issue_ok);

  // A leaf held in a leaf register tries the late register shape first, so that the normal shape of
  // the next cycle's lookup stays free, and the early one when the late cycles are taken. The shape
  // is chosen without the search result, which only enables it.
  logic s2_fill_wanted;
  logic leaf_waiting;           // a late register-shape step waits for its W stage
  logic leaf_late_free;
  logic leaf_early_free;
  logic shape_late;
  logic shape_early;
  logic shape_normal;
  logic shape_delayed;
  logic fast_allocate;

  assign leaf_late_free = ~s2_fast[2] & ~line_fast[3] & ~leaf_waiting;
  assign leaf_early_free = ~s2_fast[1] & ~line_fast[2] & ~s2_fill_wanted & ~(general_urgent & issue_ok);
  assign shape_late = leaf_hit & leaf_late_free;
  assign shape_early = leaf_hit & ~leaf_late_free & leaf_early_free;
  assign shape_normal = ~shape_late & ~shape_early & fast_shape0;
  assign shape_delayed = ~shape_late & ~shape_early & ~fast_shape0 & fast_shape1;

  assign fast_allocate = (allocate | restart_wanted) & lookup_context_hit;
  assign go_late = fast_allocate & shape_late;
  assign go_early = fast_allocate & shape_early;
  assign go_normal = fast_allocate & shape_normal;
  assign go_delayed = fast_allocate & shape_delayed;
  assign fast_go = go_late | go_early | go_normal | go_delayed;
  assign slow_allocate = allocate & ~fast_go;
  assign restart = restart_wanted & fast_go;

  logic [5:0] fast_entry;

  assign fast_entry = allocate ? allocate_entry : join_entry;

  always_ff @(posedge clk) begin
    if (reset)
      restart_last <= 1'b0;
    else
      restart_last <= restart;
  end

  always_ff @(posedge clk) begin
    restart_last_entry <= join_entry;
  end

  step_t fast_step;

  always_comb begin
    fast_step = '0;
    fast_step.valid = 1'b1;
    fast_step.entry = fast_entry;
    fast_step.kind = STEP_S1_CACHE;
    fast_step.fast = 1'b1;
    fast_step.vmid = lookup_vmid;
    fast_step.page = lookup_page;
    fast_step.context_tag = lookup_context_index;
    fast_step.state.phase = PHASE_START;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      hold_step.valid <= 1'b0;
    else
      hold_step.valid <= go_delayed;
  end

  always_ff @(posedge clk) begin
    hold_step.kill <= 1'b0;
    hold_step.entry <= fast_step.entry;
    hold_step.kind <= fast_step.kind;
    hold_step.fast <= 1'b1;
    hold_step.context_fault <= 1'b0;
    hold_step.context_external <= 1'b0;
    hold_step.vmid <= fast_step.vmid;
    hold_step.page <= fast_step.page;
    hold_step.context_tag <= fast_step.context_tag;
    hold_step.state <= fast_step.state;
    hold_step.line_set <= fast_step.line_set;
    hold_step.index <= fast_step.index;
  end

  // Fast step entries in range
  allocate_range: assert property (@(posedge clk) disable iff (reset)
    ~allocate | (allocate_entry < 6'(ENTRIES)));
  hold_step_range: assert property (@(posedge clk) disable iff (reset)
    ~hold_step.valid | (hold_step.entry < 6'(ENTRIES)));

  // The walk's own second step, built in the D stage of its first
  logic chain;
  step_t chain_step;

  // Calendar update; claims on the next cycle are settled within this cycle
  logic [5:2] line_new;
  logic [4:2] s2_new;

  always_comb begin
    line_new = 4'd0;
    s2_new = 3'd0;
    if (go_normal) begin
      s2_new[3] = 1'b1;
      line_new[4] = 1'b1;
    end
    if (go_delayed) begin
      line_new[2] = 1'b1;
      s2_new[4] = 1'b1;
      line_new[5] = 1'b1;
    end
    // The early shape's stage-2 cycle is the next one, which the issue stage and the fill give up now
    if (go_early)
      line_new[2] = 1'b1;
    if (go_late) begin
      s2_new[2] = 1'b1;
      line_new[3] = 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      line_fast <= 4'd0;
      line_general <= 1'b0;
      w_protected <= 1'b0;
      general_urgent <= 1'b0;
      general_losses <= 2'd0;
      s2_fast <= 3'd0;
      response_starved <= 1'b0;
      response_losses <= 2'd0;
    end
    else begin
      line_fast <= line_new[5:2] | {1'b0, line_fast[4:2]};
      line_general <= issue_go;
      w_protected <= general_urgent;
      if ((w_step.valid & ~w_cancel) | (~(|ready) & ~select_valid & ~read_valid)) begin
        general_losses <= 2'd0;
        general_urgent <= 1'b0;
      end
      else if (w_cancel | issue_retry) begin
        if (general_losses != 2'd3)
          general_losses <= general_losses + 2'd1;
        general_urgent <= general_losses >= 2'd2;
      end
      s2_fast <= s2_new[4:2] | {1'b0, s2_fast[3:2]};
      // Like general steps, a response counts three losses before it may delay a fast walk
      if (response_take | ~response_waiting) begin
        response_losses <= 2'd0;
        response_starved <= 1'b0;
      end
      else if (~response_busy) begin
        if (response_losses != 2'd3)
          response_losses <= response_losses + 2'd1;
        response_starved <= response_losses >= 2'd2;
      end
    end
  end

  // A general step in its W stage gives way to a fast walk that takes its line-buffer cycle, and a
  // stage-1 step to any lookup, which reads the stage-1 cache in its search cycle
  assign w_cancel = w_step.valid & ~w_protected & (go_normal |
                    (lookup_valid & ~w_step.context_fault & (w_step.kind == STEP_S1_CACHE)));

  // ===========================================================================================
  // REGISTER-SHAPE STEP
  // ===========================================================================================
  // The leaf is taken in the search cycle, so a load of its register at the end of that cycle cannot
  // change it. In the late shape the step waits one cycle with its record, and no register shape is
  // taken in that cycle, so one record serves both forms.
  typedef struct packed {
    logic kill;
    logic [5:0] entry;
    logic [15:0] vmid;
    logic [2:0] context_tag;
    leaf_t leaf;
  } leaf_step_t;

  logic leaf_wait_valid;        // the cycle after the search
  logic leaf_wait_late;
  logic leaf_wait_register;
  leaf_step_t leaf_wait;
  logic leaf_held_valid;        // the second cycle after the search, late shape only
  logic leaf_w_valid;           // W stage of the step
  leaf_step_t leaf_w;

  assign leaf_waiting = leaf_wait_valid & leaf_wait_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      leaf_wait_valid <= 1'b0;
      leaf_held_valid <= 1'b0;
    end
    else begin
      leaf_wait_valid <= go_early | go_late;
      leaf_held_valid <= leaf_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_waiting)
      leaf_wait.kill <= leaf_wait.kill | drop_now[leaf_wait.entry[INDEX-1:0]];
    else begin
      leaf_wait_late <= shape_late;
      leaf_wait_register <= leaf_hit_register;
      leaf_wait.kill <= 1'b0;
      leaf_wait.entry <= fast_entry;
      leaf_wait.vmid <= lookup_vmid;
      leaf_wait.context_tag <= lookup_context_index;
      leaf_wait.leaf <= leaf_hit_leaf;
    end
  end

  assign leaf_w_valid = (leaf_wait_valid & ~leaf_wait_late) | leaf_held_valid;
  assign leaf_w = leaf_wait;
  assign leaf_use = leaf_wait_valid;
  assign leaf_use_register = leaf_wait_register;
  assign event_leaf_take = leaf_w_valid & ~leaf_w.kill & ~drop_now[leaf_w.entry[INDEX-1:0]];

  step_t leaf_step;

  always_comb begin
    leaf_info_t info;
    info.level = 2'd3;
    info.xn = leaf_w.leaf.xn;
    info.pxn = leaf_w.leaf.pxn;
    info.global_n = leaf_w.leaf.global_n;
    info.share = leaf_w.leaf.share;
    info.access = leaf_w.leaf.access;
    info.attribute = leaf_w.leaf.attribute;
    leaf_step = '0;
    leaf_step.valid = 1'b1;
    leaf_step.kill = leaf_w.kill | drop_now[leaf_w.entry[INDEX-1:0]];
    leaf_step.entry = leaf_w.entry;
    leaf_step.kind = STEP_S2_CACHE;
    leaf_step.vmid = leaf_w.vmid;
    leaf_step.context_tag = leaf_w.context_tag;
    leaf_step.state.phase = PHASE_S2_CACHE;
    leaf_step.state.output_step = 1'b1;
    leaf_step.state.s1_level = 2'd3;
    leaf_step.state.ipa = leaf_w.leaf.ipa;
    leaf_step.state.leaf = info;
  end

  // ===========================================================================================
  // SECOND STAGE-1 COMPARE: DELAYED FAST WALKS AND SLOW ALLOCATIONS
  // ===========================================================================================
  // The lookup of the last cycle is compared again in the cycle after its search, beside the L stage.
  // A delayed fast walk keeps that result in registers for its L stage, so the cache is free for the
  // next lookup. A lookup that allocates without a fast shape takes it as well, and on a hit its walk
  // starts at its level-3 stage-1 table, so it never needs the stage-1 cache port, which lookups take
  // in nearly every cycle. One slow walk is handled at a time; another, or a miss, starts as before.
  logic held_hit;
  logic [39:0] held_table;
  logic [5:0] held_line_set;
  logic l_held;           // the L stage holds a delayed fast walk

  always_ff @(posedge clk) begin
    if (hold_step.valid) begin
      held_hit <= s1_side_hit;
      held_table <= s1_side_table;
      held_line_set <= s1_side_line_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      l_held <= 1'b0;
    else
      l_held <= hold_step.valid;
  end

  logic lookup_read_s1;
  logic side_start;
  logic side_compare;
  logic [5:0] side_compare_entry;
  logic side_found;

  assign lookup_read_s1 = lookup_valid & ~w_holds_s1;
  assign side_start = slow_allocate & lookup_context_hit & lookup_read_s1 & ~side_compare & ~side_found;
  assign side_write = side_found & ~park_write & ~drop_now[side_entry[INDEX-1:0]];
  assign event_s1_side_hit = side_compare & s1_side_hit & ~drop_now[side_compare_entry[INDEX-1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      side_compare <= 1'b0;
      side_found <= 1'b0;
    end
    else begin
      side_compare <= side_start;
      if (side_compare & s1_side_hit & ~drop_now[side_compare_entry[INDEX-1:0]])
        side_found <= 1'b1;
      else if (side_write | drop_now[side_entry[INDEX-1:0]])
        side_found <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (side_start)
      side_compare_entry <= allocate_entry;
    if (lookup_valid) begin
      s1_side_context <= lookup_context_index;
      s1_side_tag <= lookup_page[35:16];
      s1_side_line_index <= lookup_page[8:3];
    end
    if (side_compare) begin
      side_entry <= side_compare_entry;
      side_state <= '0;
      side_state.phase <= PHASE_S1_TABLE;
      side_state.s1_level <= 2'd3;
      side_state.table_pa <= s1_side_table;
    end
  end

  // Second-compare entries in range
  side_compare_range: assert property (@(posedge clk) disable iff (reset)
    ~side_compare | (side_compare_entry < 6'(ENTRIES)));
  side_entry_range: assert property (@(posedge clk) disable iff (reset)
    ~side_found | (side_entry < 6'(ENTRIES)));

  // ===========================================================================================
  // W STAGE: WALK-CACHE READS
  // ===========================================================================================
  logic chain_read;

  assign chain_read = d_step.valid & d_step.fast;

  always_comb begin
    s1_read = 1'b0;
    s1_read_set = lookup_page[15:9];
    if (lookup_valid & ~w_holds_s1)
      s1_read = 1'b1;
    else if (w_step.valid & ~w_step.context_fault & (w_step.kind == STEP_S1_CACHE)) begin
      s1_read = 1'b1;
      s1_read_set = w_step.page[15:9];
    end

    s2_read = 1'b0;
    s2_read_set = w_step.state.ipa[15:9];
    if (w_step.valid & ~w_step.context_fault & (w_step.kind == STEP_S2_CACHE))
      s2_read = 1'b1;
    else if (chain_read) begin
      s2_read = 1'b1;
      s2_read_set = d_descriptor[27:21];
    end
    else if (leaf_w_valid) begin
      s2_read = 1'b1;
      s2_read_set = leaf_w.leaf.ipa[15:9];
    end
  end

  // Next L stage
  /* verilator lint_off UNUSEDSIGNAL */
  step_t l_next;                // its valid bit is l_load
  /* verilator lint_on UNUSEDSIGNAL */
  logic l_load;

  always_comb begin
    l_load = 1'b1;
    l_next = '0;
    if (go_normal)
      l_next = fast_step;
    else if (hold_step.valid) begin
      l_next = hold_step;
      l_next.kill = hold_step.kill | drop_now[hold_step.entry[INDEX-1:0]];
    end
    else if (leaf_w_valid)
      l_next = leaf_step;
    else if (w_step.valid & ~w_cancel) begin
      l_next = w_step;
      l_next.kill = w_step.kill | w_restarted | drop_now[w_step.entry[INDEX-1:0]];
    end
    else if (chain)
      l_next = chain_step;
    else if (response_take) begin
      l_next.valid = 1'b1;
      l_next.entry = response_tag;
      l_next.kind = STEP_RESPONSE;
      l_next.kill = drop_now[response_tag[INDEX-1:0]];
    end
    else
      l_load = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      l_step.valid <= 1'b0;
    else
      l_step.valid <= l_load;
  end

  always_ff @(posedge clk) begin
    l_step.kill <= l_next.kill;
    l_step.entry <= l_next.entry;
    l_step.kind <= l_next.kind;
    l_step.fast <= l_next.fast;
    l_step.context_fault <= l_next.context_fault;
    l_step.context_external <= l_next.context_external;
    l_step.vmid <= l_next.vmid;
    l_step.page <= l_next.page;
    l_step.context_tag <= l_next.context_tag;
    l_step.state <= l_next.state;
    l_step.line_set <= l_next.line_set;
    l_step.index <= l_next.index;
  end

  // L-stage entry in range
  l_step_range: assert property (@(posedge clk) disable iff (reset)
    ~l_step.valid | (l_step.entry < 6'(ENTRIES)));

  // ===========================================================================================
  // L STAGE: WALK-CACHE COMPARE, LINE-BUFFER READ OR FILL
  // ===========================================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  step_t l_view;          // the step with the state of a response step filled in
  /* verilator lint_on UNUSEDSIGNAL */
  logic l_kill;
  logic l_cache_hit;
  logic l_cache_error;    // parity error in the hit way, seen as a miss from the R stage on
  logic [39:0] l_table;
  logic [8:0] l_index;
  logic [5:0] l_set;
  logic [63:0] l_response_word;

  always_comb begin
    l_view = l_step;
    if (l_step.kind == STEP_RESPONSE) begin
      l_view.state = stored_state;
      l_view.vmid = read_stage_vmid;
      l_view.page = read_stage_page;
      l_view.context_tag = read_stage_context;
      if (stored_state.phase == PHASE_S1_TABLE)
        l_view.index = level_index(read_stage_page, stored_state.s1_level);
      else
        l_view.index = level_index(stored_state.ipa, stored_state.s2_level);
      l_view.line_set = line_set(stored_state.table_pa[11:0], l_view.index[8:3]);
    end
  end

  assign l_kill = l_step.kill | l_restarted | drop_now[l_step.entry[INDEX-1:0]];
  assign s1_compare_context = l_step.context_tag;
  assign s1_compare_tag = l_step.page[35:16];
  assign s2_compare_context = l_step.context_tag;
  assign s2_compare_tag = l_step.state.ipa[35:16];
  assign s1_line_index = l_step.page[8:3];
  assign s2_line_index = l_step.state.ipa[8:3];

  // The walk caches give the line-buffer set of each way, so only a way select follows the compare
  always_comb begin
    l_cache_hit = 1'b0;
    l_cache_error = 1'b0;
    l_table = l_view.state.table_pa;
    l_index = l_view.index;
    l_set = l_view.line_set;
    case (l_step.kind)
      STEP_S1_CACHE: begin
        l_cache_hit = (l_held ? held_hit : s1_hit) & ~l_step.context_fault;
        l_cache_error = ~l_held & s1_hit_error;
        l_table = l_held ? held_table : s1_hit_table;
        l_index = l_step.page[8:0];
        l_set = l_held ? held_line_set : s1_hit_line_set;
      end
      STEP_S2_CACHE: begin
        l_cache_hit = s2_hit;
        l_cache_error = s2_hit_error;
        l_table = s2_hit_table;
        l_index = l_step.state.ipa[8:0];
        l_set = s2_hit_line_set;
      end
      default: ;
    endcase
  end

  always_comb begin
    line_read = 1'b0;
    line_read_set = l_set;
    line_read_half = l_index[2];
    if (l_step.valid & ~l_step.context_fault) begin
      case (l_step.kind)
        STEP_S1_CACHE: line_read = l_held ? held_hit : s1_hit;
        STEP_S2_CACHE: line_read = s2_hit;
        STEP_TABLE: line_read = 1'b1;
        default: ;
      endcase
    end
  end

  // Fill from the response register; the walk itself takes its word from it as well.
  // The no-fill bit is read a cycle early, with that cycle's TLBI, which sets it on every walk in
  // flight. A drop in this cycle needs no term of its own, since it comes with a TLBI search.
  logic l_nofill;

  always_ff @(posedge clk) begin
    l_nofill <= entry_nofill[response_tag[INDEX-1:0]] | tlbi_search;
  end

  assign l_response_word = response_data[64 * l_view.index[2:0] +: 64];
  assign line_fill = l_step.valid & (l_step.kind == STEP_RESPONSE) & ~l_step.kill & ~response_error &
                     ~l_nofill & ~tlbi_search;
  assign line_fill_set = l_view.line_set;
  assign line_fill_tag = l_view.state.table_pa;

  assign event_s1_hit = l_step.valid & ~l_kill & (l_step.kind == STEP_S1_CACHE) & l_cache_hit & ~l_cache_error;
  assign event_s2_hit = l_step.valid & ~l_kill & (l_step.kind == STEP_S2_CACHE) & l_cache_hit & ~l_cache_error;

  always_ff @(posedge clk) begin
    if (reset)
      r_step.valid <= 1'b0;
    else
      r_step.valid <= l_step.valid;
  end

  always_ff @(posedge clk) begin
    r_step.kill <= l_kill;
    r_step.entry <= l_view.entry;
    r_step.kind <= l_view.kind;
    r_step.fast <= l_view.fast;
    r_step.context_fault <= l_view.context_fault;
    r_step.context_external <= l_view.context_external;
    r_step.vmid <= l_view.vmid;
    r_step.page <= l_view.page;
    r_step.context_tag <= l_view.context_tag;
    r_step.state <= l_view.state;
    r_step.line_set <= l_set;
    r_step.index <= l_index;
    r_cache_hit <= l_cache_hit & ~l_cache_error;
    r_table <= l_table;
    r_descriptor <= l_response_word;
    r_error <= response_error;
  end

  // R-stage entry in range
  r_step_range: assert property (@(posedge clk) disable iff (reset)
    ~r_step.valid | (r_step.entry < 6'(ENTRIES)));

  // ===========================================================================================
  // R STAGE: LINE-BUFFER COMPARE, HOST-KEY SEARCH
  // ===========================================================================================
  logic r_kill;

  assign r_kill = r_step.kill | r_restarted | drop_now[r_step.entry[INDEX-1:0]];
  assign line_compare_tag = r_table;
  assign line_compare_word = r_step.index[1:0];

  assign host_write = r_step.valid & ~r_step.context_fault & (r_step.kind == STEP_S2_CACHE);
  assign host_search = host_write & ~r_kill;
  assign host_entry = r_step.entry;
  assign host_vmid = r_step.vmid;
  assign host_ipa = r_step.state.ipa;

  logic r_line_read;

  // A step that may end its walk marks its entry for the D stage, where the mask waits for the outcome
  always_comb begin
    completing_set = 1'b0;
    if (r_step.valid & ~r_kill) begin
      if ((r_step.kind == STEP_RESPONSE) | r_step.context_fault)
        completing_set = 1'b1;
      if (r_step.state.output_step & (r_step.kind == STEP_S2_CACHE) & r_cache_hit)
        completing_set = 1'b1;
      if (r_step.state.output_step & (r_step.kind == STEP_TABLE) & (r_step.state.s2_level != 2'd0))
        completing_set = 1'b1;
    end
  end

  assign completing_set_entry = r_step.entry;

  assign r_line_read = ~r_step.context_fault & ((r_step.kind == STEP_TABLE) |
                       (((r_step.kind == STEP_S1_CACHE) | (r_step.kind == STEP_S2_CACHE)) & r_cache_hit));
  assign event_line_hit = r_step.valid & ~r_kill & r_line_read & line_hit;

  // A stage-1 level-3 read loads its half at once, and the leaf registers take the line hit a cycle
  // later, so the hit does not reach the load enables. A drop comes with a TLBI search, whose clear wins.
  logic r_stage1_leaf;

  assign r_stage1_leaf = (r_step.kind == STEP_S1_CACHE) |
                         ((r_step.kind == STEP_TABLE) & (r_step.state.phase == PHASE_S1_TABLE) & (r_step.state.s1_level == 2'd3));
  assign leaf_read_load = r_step.valid & ~r_step.kill & r_stage1_leaf & r_line_read &
                          ~entry_nofill[r_step.entry[INDEX-1:0]];
  assign leaf_read_context = r_step.context_tag;
  assign leaf_read_key = r_step.page[35:2];
  assign event_response_read = r_step.valid & ~r_kill & (r_step.kind == STEP_RESPONSE);

  always_ff @(posedge clk) begin
    if (reset)
      d_step.valid <= 1'b0;
    else
      d_step.valid <= r_step.valid;
  end

  always_ff @(posedge clk) begin
    d_step.kill <= r_kill;
    d_step.entry <= r_step.entry;
    d_step.kind <= r_step.kind;
    d_step.fast <= r_step.fast;
    d_step.context_fault <= r_step.context_fault;
    d_step.context_external <= r_step.context_external;
    d_step.vmid <= r_step.vmid;
    d_step.page <= r_step.page;
    d_step.context_tag <= r_step.context_tag;
    d_step.state <= r_step.state;
    d_step.line_set <= r_step.line_set;
    d_step.index <= r_step.index;
    d_cache_hit <= r_cache_hit;
    d_line_hit <= r_line_read & line_hit;
    d_table <= r_table;
    d_descriptor <= (r_step.kind == STEP_RESPONSE) ? r_descriptor : line_word;
    d_error <= r_error & (r_step.kind == STEP_RESPONSE);
    d_host_match <= host_holds;
    d_host_entry <= host_match_entry;
  end

  // D-stage entries in range
  d_step_range: assert property (@(posedge clk) disable iff (reset)
    ~d_step.valid | (d_step.entry < 6'(ENTRIES)));
  d_host_range: assert property (@(posedge clk) disable iff (reset)
    ~(d_step.valid & d_host_match) | (d_host_entry < 6'(ENTRIES)));

  // ===========================================================================================
  // D STAGE: DECODE AND NEXT STEP
  // ===========================================================================================
  logic d_live;
  logic d_from_l2;
  logic d_have_descriptor;
  logic [1:0] d_stage;
  logic [1:0] d_level;
  logic d_is_table;
  logic [2:0] d_fault_kind;
  logic [39:0] d_out_page;
  logic [39:0] d_next_page;
  logic [35:0] d_ipa_page;
  logic [45:0] d_line;
  leaf_info_t d_leaf;
  leaf_info_t d_stage1_leaf;

  assign d_live = d_step.valid & ~d_step.kill & ~d_restarted & ~drop_now[d_step.entry[INDEX-1:0]];
  assign d_from_l2 = d_step.kind == STEP_RESPONSE;
  assign d_have_descriptor = ~d_step.context_fault & (d_from_l2 | d_line_hit);
  assign root_index = d_step.context_tag;

  always_comb begin
    case (d_step.kind)
      STEP_S1_CACHE: begin
        d_stage = 2'd1;
        d_level = 2'd3;
      end
      STEP_S2_CACHE: begin
        d_stage = 2'd2;
        d_level = 2'd3;
      end
      default: begin
        d_stage = (d_step.state.phase == PHASE_S1_TABLE) ? 2'd1 : 2'd2;
        d_level = (d_step.state.phase == PHASE_S1_TABLE) ? d_step.state.s1_level : d_step.state.s2_level;
      end
    endcase
  end

  // Descriptor check
  always_comb begin
    d_is_table = (d_level != 2'd3) & d_descriptor[1];
    d_fault_kind = 3'd0;
    if (d_error)
      d_fault_kind = FAULT_EXTERNAL;
    else if (~d_descriptor[0])
      d_fault_kind = FAULT_TRANSLATION;
    else if ((d_level == 2'd0) & ~d_descriptor[1])
      d_fault_kind = FAULT_TRANSLATION;
    else if ((d_level == 2'd3) & ~d_descriptor[1])
      d_fault_kind = FAULT_TRANSLATION;
    else if (d_is_table) begin
      if ((d_stage == 2'd1) & (d_descriptor[51:48] != 4'd0))
        d_fault_kind = FAULT_ADDRESS_SIZE;
    end
    else if (~d_descriptor[10])
      d_fault_kind = FAULT_ACCESS_FLAG;
    else if ((d_stage == 2'd1) & (d_descriptor[51:48] != 4'd0))
      d_fault_kind = FAULT_ADDRESS_SIZE;
  end

  // Addresses
  always_comb begin
    d_ipa_page = leaf_page({4'd0, d_descriptor[47:12]}, d_step.page[17:0], d_level)[35:0];
    d_out_page = leaf_page(d_descriptor[51:12], d_step.state.ipa[17:0], d_level);
    d_next_page = d_descriptor[51:12];
    d_line = {d_table, d_step.index[8:3]};
    d_leaf.level = d_level;
    d_leaf.xn = d_descriptor[54];
    d_leaf.pxn = d_descriptor[53];
    d_leaf.global_n = d_descriptor[11];
    d_leaf.share = d_descriptor[9:8];
    d_leaf.access = d_descriptor[7:6];
    d_leaf.attribute = d_descriptor[4:2];
    d_stage1_leaf = leaf_info_t'(d_step.state.leaf);
  end

  // Translation
  logic [63:0] d_translation;

  always_comb begin
    logic [1:0] size1;
    logic [1:0] size2;
    size1 = 2'd3 - d_stage1_leaf.level;
    size2 = 2'd3 - d_level;
    d_translation = '0;
    d_translation[1:0] = (size1 < size2) ? size1 : size2;
    d_translation[4:2] = d_stage1_leaf.attribute;
    d_translation[6:5] = d_stage1_leaf.access;
    d_translation[8:7] = d_stage1_leaf.share;
    d_translation[10:9] = d_descriptor[7:6];
    d_translation[11] = d_stage1_leaf.global_n;
    d_translation[51:12] = d_out_page;
    d_translation[52] = d_stage1_leaf.xn | d_descriptor[54];
    d_translation[53] = d_stage1_leaf.pxn;
  end

  // OUTCOME
  logic park_ready;
  logic park_l2;
  logic park_host;
  logic d_complete;
  logic d_fault;
  logic [63:0] d_result;
  logic d_clear_line;
  logic d_fill_s1;
  logic d_fill_s2;
  logic d_host_clear;
  logic d_fill_allowed;
  logic d_host_wait;
  logic d_ends;
  logic d_waits;         // the step reads the L2 or waits on a host key, before the drop check

  // The R-stage search already left out a holder that let its key go in that cycle
  assign d_host_wait = d_host_match;

  assign d_fill_allowed = ~entry_nofill[d_step.entry[INDEX-1:0]] & ~tlbi_search;

  always_comb begin
    park_state = d_step.state;
    park_write = 1'b0;
    park_ready = 1'b0;
    park_l2 = 1'b0;
    park_host = 1'b0;
    d_complete = 1'b0;
    d_fault = 1'b0;
    d_result = '0;
    d_clear_line = 1'b0;
    d_fill_s1 = 1'b0;
    d_fill_s2 = 1'b0;
    d_host_clear = 1'b0;
    d_waits = 1'b0;
    chain = 1'b0;

    // The table that was read, in the state, for a step that goes back to it
    if (d_step.kind == STEP_S1_CACHE) begin
      park_state.phase = PHASE_S1_TABLE;
      park_state.s1_level = 2'd3;
      park_state.table_pa = d_table;
    end
    if (d_step.kind == STEP_S2_CACHE) begin
      park_state.phase = PHASE_S2_TABLE;
      park_state.s2_level = 2'd3;
      park_state.table_pa = d_table;
    end

    if (d_step.context_fault) begin
      d_complete = 1'b1;
      d_fault = 1'b1;
      d_result = syndrome(2'd3, 2'd0, d_step.context_external ? FAULT_EXTERNAL : FAULT_TRANSLATION, 36'd0);
    end
    else if ((d_step.kind == STEP_S1_CACHE) & ~d_cache_hit) begin
      park_state = d_step.state;
      park_state.phase = PHASE_S2_CACHE;
      park_state.output_step = 1'b0;
      park_state.s1_level = 2'd0;
      park_state.ipa = stage1_root;
      park_write = 1'b1;
      park_ready = 1'b1;
    end
    else if ((d_step.kind == STEP_S2_CACHE) & d_host_wait) begin
      // another walk is on the same stage-2 step; look up the stage-2 cache again once it is done
      park_state = d_step.state;
      park_write = 1'b1;
      park_host = 1'b1;
      d_waits = 1'b1;
    end
    else if ((d_step.kind == STEP_S2_CACHE) & ~d_cache_hit) begin
      park_state = d_step.state;
      park_state.phase = PHASE_S2_TABLE;
      park_state.s2_level = 2'd0;
      park_state.table_pa = stage2_root;
      park_write = 1'b1;
      park_ready = 1'b1;
    end
    else if (~d_have_descriptor | (~d_from_l2 & (d_fault_kind != 3'd0))) begin
      // Line missing, or a faulting descriptor from the line buffer: read it from the L2
      d_clear_line = d_have_descriptor;
      park_write = 1'b1;
      d_waits = 1'b1;
      if (push_ready)
        park_l2 = 1'b1;
      else
        park_ready = 1'b1;
    end
    else if (d_fault_kind != 3'd0) begin
      d_complete = 1'b1;
      d_fault = 1'b1;
      d_result = syndrome(d_stage, d_level, d_fault_kind, d_step.state.ipa);
      d_host_clear = d_stage == 2'd2;
    end
    else if (d_stage == 2'd1) begin
      park_state.phase = PHASE_S2_CACHE;
      if (d_is_table) begin
        park_state.ipa = d_descriptor[47:12];
        park_state.output_step = 1'b0;
        park_state.s1_level = d_level + 2'd1;
      end
      else begin
        park_state.ipa = d_ipa_page;
        park_state.output_step = 1'b1;
        park_state.leaf = d_leaf;
      end
      if (d_step.fast)
        chain = 1'b1;
      else begin
        park_write = 1'b1;
        park_ready = 1'b1;
      end
    end
    else if (d_is_table) begin
      park_state.phase = PHASE_S2_TABLE;
      park_state.s2_level = d_level + 2'd1;
      park_state.table_pa = d_next_page;
      park_write = 1'b1;
      park_ready = 1'b1;
      d_fill_s2 = (d_level == 2'd2) & d_fill_allowed;
    end
    else begin
      d_host_clear = 1'b1;
      if (d_step.state.output_step) begin
        d_complete = 1'b1;
        d_result = d_translation;
      end
      else begin
        park_state.phase = PHASE_S1_TABLE;
        park_state.table_pa = d_out_page;
        park_write = 1'b1;
        park_ready = 1'b1;
        d_fill_s1 = (d_step.state.s1_level == 2'd3) & d_fill_allowed;
      end
    end

    d_ends = d_complete;

    if (!d_live) begin
      park_write = 1'b0;
      park_ready = 1'b0;
      park_l2 = 1'b0;
      park_host = 1'b0;
      d_complete = 1'b0;
      d_clear_line = 1'b0;
      d_host_clear = 1'b0;
      chain = 1'b0;
    end

    // The fills leave out the drop of this cycle. A drop comes only with the TLBI search, which
    // d_fill_allowed refuses already, and the TLBI key compare would otherwise drive the load enables
    // of the pending fill registers.
    if (!d_step.valid | d_step.kill | d_restarted) begin
      d_fill_s1 = 1'b0;
      d_fill_s2 = 1'b0;
    end
  end

  // A drop needs the TLBI search
  drop_with_search: assert property (@(posedge clk) disable iff (reset) ~(|drop_now) | tlbi_search);

  always_comb begin
    chain_step = d_step;
    chain_step.kill = 1'b0;
    chain_step.kind = STEP_S2_CACHE;
    chain_step.fast = 1'b0;
    chain_step.state = park_state;
  end

  assign complete = d_complete;
  assign complete_entry = d_step.entry;
  assign complete_fault = d_fault;
  assign complete_data = d_result;
  assign completing_clear = d_step.valid & ~d_complete;
  assign completing_clear_entry = d_step.entry;

  // The lookup search takes this from D-stage registers alone. A drop in this cycle needs no term,
  // because a lookup of the same key then matches the TLBI and neither joins nor allocates.
  assign completing_ends = d_step.valid & ~d_step.kill & ~d_restarted & d_ends;
  assign host_clear = d_host_clear;
  assign host_clear_entry = d_step.entry;

  assign push_valid = park_l2;
  assign l2_issue = park_l2;
  assign l2_issue_entry = d_step.entry;
  assign push_line = d_line;
  assign push_tag = d_step.entry;
  assign line_clear_one = d_clear_line & d_live;
  assign line_clear_set = d_step.line_set;

  // WALK-CACHE FILLS
  // One pending fill for each cache, written in a cycle that nobody has reserved
  logic s1_pending;
  logic [6:0] s1_pending_set;
  logic [2:0] s1_pending_context;
  logic [19:0] s1_pending_tag;
  logic [39:0] s1_pending_table;
  logic s2_pending;
  logic [6:0] s2_pending_set;
  logic [2:0] s2_pending_context;
  logic [19:0] s2_pending_tag;
  logic [39:0] s2_pending_table;
  logic s1_write;
  logic s2_write;
  logic s1_accept;
  logic s2_accept;

  // A newer fill replaces a waiting one, and is dropped while the waiting one is being written
  assign s1_accept = d_fill_s1 & ~s1_write & ~fill_s1_go;
  assign s2_accept = d_fill_s2 & ~s2_write & ~fill_s2_go;

  // A fill writes next cycle, so it waits for a cycle with no lookup now or next
  assign fill_s1_go = s1_pending & ~s1_write & ~(issue_claim & issue_s1) & ~lookup_valid & ~lookup_next &
                      ~cache_flush & ~tlbi_search;
  assign s2_fill_wanted = s2_pending & ~s2_write & ~s2_fast[1] & ~cache_flush & ~tlbi_search;
  assign fill_s2_go = s2_fill_wanted & ~(issue_claim & issue_s2);

  always_ff @(posedge clk) begin
    if (reset | cache_flush | tlbi_search) begin
      s1_pending <= 1'b0;
      s2_pending <= 1'b0;
      s1_write <= 1'b0;
      s2_write <= 1'b0;
    end
    else begin
      s1_write <= fill_s1_go;
      s2_write <= fill_s2_go;
      if (s1_accept)
        s1_pending <= 1'b1;
      else if (s1_write)
        s1_pending <= 1'b0;
      if (s2_accept)
        s2_pending <= 1'b1;
      else if (s2_write)
        s2_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_accept) begin
      s1_pending_set <= d_step.page[15:9];
      s1_pending_context <= d_step.context_tag;
      s1_pending_tag <= d_step.page[35:16];
      s1_pending_table <= d_out_page;
    end
    if (s2_accept) begin
      s2_pending_set <= d_step.state.ipa[15:9];
      s2_pending_context <= d_step.context_tag;
      s2_pending_tag <= d_step.state.ipa[35:16];
      s2_pending_table <= d_next_page;
    end
  end

  assign s1_fill = s1_write;
  assign s1_fill_set = s1_pending_set;
  assign s1_fill_context = s1_pending_context;
  assign s1_fill_tag = s1_pending_tag;
  assign s1_fill_table = s1_pending_table;
  assign s2_fill = s2_write;
  assign s2_fill_set = s2_pending_set;
  assign s2_fill_context = s2_pending_context;
  assign s2_fill_tag = s2_pending_tag;
  assign s2_fill_table = s2_pending_table;

  // ===========================================================================================
  // PER-WALK FLAGS
  // ===========================================================================================
  logic [ENTRIES-1:0] context_waiters;

  assign context_waiters = wait_context & attached;
  assign context_fill_mask = (context_done & ~context_done_fault & ~context_done_retry) ? context_waiters : '0;
  assign context_fill_index = context_done_index;

  always_comb begin
    issue_mask = '0;
    late_mask = '0;
    if (park_l2)
      issue_mask[d_step.entry[INDEX-1:0]] = 1'b1;
    if (context_issued)
      issue_mask = issue_mask | context_waiters;
    if (issue_valid & issue_needs_context & ~retry_hit & retry_attach & retry_late)
      late_mask[read_stage_entry[INDEX-1:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic here_d;
      logic here_issue;
      here_d = d_step.entry == 6'(i);
      here_issue = read_stage_entry == 6'(i);
      if (reset | drop_now[i]) begin
        ready[i] <= 1'b0;
        fresh[i] <= 1'b0;
        wait_l2[i] <= 1'b0;
        wait_context[i] <= 1'b0;
        attached[i] <= 1'b0;
        wait_host[i] <= 1'b0;
        context_fault[i] <= 1'b0;
        slow[i] <= 1'b0;
      end
      else if ((allocate & (allocate_entry == 6'(i))) | (restart & (join_entry == 6'(i)))) begin
        ready[i] <= slow_allocate & ~side_start;
        fresh[i] <= 1'b1;
        wait_l2[i] <= 1'b0;
        wait_context[i] <= 1'b0;
        attached[i] <= 1'b0;
        wait_host[i] <= 1'b0;
        context_fault[i] <= 1'b0;
        slow[i] <= slow_allocate & lookup_context_hit;
      end
      else begin
        // A walk stays slow until its first L2 read or wait
        if ((park_l2 | park_host) & here_d)
          slow[i] <= 1'b0;

        // ready
        if ((park_ready & here_d) | (issue_retry & here_issue) | (context_done & wait_context[i]) |
            (w_cancel & ~w_restarted & ~drop_now[i] & (w_step.entry == 6'(i))) |
            (retry_valid & ~retry_hit & context_done & here_issue) | host_wake[i] | (park_host & here_d & host_drop) |
            (side_compare & ~s1_side_hit & (side_compare_entry == 6'(i))) |
            (side_write & (side_entry == 6'(i))))
          ready[i] <= 1'b1;
        else if (take_select & (next_select == 6'(i)))
          ready[i] <= 1'b0;

        if ((park_write & here_d) | (side_write & (side_entry == 6'(i))))
          fresh[i] <= 1'b0;

        if (park_l2 & here_d)
          wait_l2[i] <= 1'b1;
        else if (response_take & (response_tag == 6'(i)))
          wait_l2[i] <= 1'b0;

        if (retry_valid & ~retry_hit & ~context_done & here_issue) begin
          wait_context[i] <= 1'b1;
          attached[i] <= retry_attach;
        end
        else if (context_done) begin
          wait_context[i] <= 1'b0;
          attached[i] <= 1'b0;
        end

        if (context_done & wait_context[i] & attached[i] & context_done_fault) begin
          context_fault[i] <= 1'b1;
          context_external[i] <= context_done_kind == FAULT_EXTERNAL;
        end

        if (park_host & here_d)
          wait_host[i] <= ~host_drop;
        else if (host_wake[i])
          wait_host[i] <= 1'b0;
      end
    end
  end

  // A slow walk may restart unless it is in its side compare, its D-stage step reads the L2 or waits on a
  // host key, or its R-stage step may end it or takes a host key. Any other D-stage step of the walk only
  // parks it, and the restart overrides that, so a demand searched in that cycle is not left to the
  // general scheduler.
  logic r_ends;
  logic r_blocks;

  assign r_ends = r_step.valid & ((r_step.kind == STEP_RESPONSE) | r_step.context_fault |
                  (r_step.state.output_step & (r_step.kind == STEP_S2_CACHE) & r_cache_hit) |
                  (r_step.state.output_step & (r_step.kind == STEP_TABLE) & (r_step.state.s2_level != 2'd0)));

  // The walk table sets a host key's valid bit at the end of the R cycle, after its own holder check, so
  // a restart in that cycle would leave the new walk holding the killed step's key
  assign r_blocks = r_ends | host_write;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      restartable[i] = slow[i] & ~(d_step.valid & d_waits & (d_step.entry == 6'(i))) & ~(r_blocks & (r_step.entry == 6'(i))) &
                       ~(side_compare & (side_compare_entry == 6'(i))) & ~(side_found & (side_entry == 6'(i)));
  end

  // A waiting step wakes when its holder lets the key go at the end of its stage-2 step, or at any drop,
  // since a dropped holder never ends its step. The R-stage search left out a holder that let its key
  // go in the R cycle. In the D cycle, where the step parks, the holder can only be dropped (its own
  // step and end come through this D stage), so a step that parks in the cycle of a drop is made ready
  // at once and looks up the stage-2 walk cache again.
  assign host_drop = |drop_now;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      host_wake[i] = wait_host[i] & ((host_clear & (host_wait_entry[i] == host_clear_entry)) | host_drop);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++)
      if (park_host & (d_step.entry == 6'(i)))
        host_wait_entry[i] <= d_host_entry;
  end

  // Stage-2 wait pointers in range
  for (genvar i = 0; i < ENTRIES; i++) begin : host_wait_check
    always_ff @(posedge clk)
      if (!reset)
        assert (~wait_host[i] | (host_wait_entry[i] < 6'(ENTRIES)));
  end

  assign busy = side_compare | side_found | (|ready) | (|wait_l2) | (|wait_context) | (|wait_host) | select_valid | read_valid |
                w_step.valid | hold_step.valid | leaf_wait_valid | leaf_held_valid | l_step.valid | r_step.valid | d_step.valid |
                s1_pending | s2_pending | s1_write | s2_write | response_busy | response_starved | general_urgent;

endmodule
