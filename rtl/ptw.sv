// Page-table walker shared by four cores: ports, units and their clock gates.
module ptw
  import ptw_pkg::*;
#(
  parameter int WALK_ENTRIES = 24
) (
  input  logic clk,
  input  logic rst_core_n,
  input  logic rst_csr_n,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,                 // scan chains are inserted in the layout
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  input  logic core0_req_valid,
  output logic core0_req_ready,
  input  logic [15:0] core0_req_vmid,
  input  logic [15:0] core0_req_asid,
  input  logic [47:0] core0_req_va,
  input  logic [11:0] core0_req_pc_hash,
  input  logic [3:0] core0_req_id,
  input  logic core1_req_valid,
  output logic core1_req_ready,
  input  logic [15:0] core1_req_vmid,
  input  logic [15:0] core1_req_asid,
  input  logic [47:0] core1_req_va,
  input  logic [11:0] core1_req_pc_hash,
  input  logic [3:0] core1_req_id,
  input  logic core2_req_valid,
  output logic core2_req_ready,
  input  logic [15:0] core2_req_vmid,
  input  logic [15:0] core2_req_asid,
  input  logic [47:0] core2_req_va,
  input  logic [11:0] core2_req_pc_hash,
  input  logic [3:0] core2_req_id,
  input  logic core3_req_valid,
  output logic core3_req_ready,
  input  logic [15:0] core3_req_vmid,
  input  logic [15:0] core3_req_asid,
  input  logic [47:0] core3_req_va,
  input  logic [11:0] core3_req_pc_hash,
  input  logic [3:0] core3_req_id,
  output logic core0_rsp_valid,
  input  logic core0_rsp_ready,
  output logic [3:0] core0_rsp_id,
  output logic core0_rsp_fault,
  output logic [63:0] core0_rsp_data,
  output logic core1_rsp_valid,
  input  logic core1_rsp_ready,
  output logic [3:0] core1_rsp_id,
  output logic core1_rsp_fault,
  output logic [63:0] core1_rsp_data,
  output logic core2_rsp_valid,
  input  logic core2_rsp_ready,
  output logic [3:0] core2_rsp_id,
  output logic core2_rsp_fault,
  output logic [63:0] core2_rsp_data,
  output logic core3_rsp_valid,
  input  logic core3_rsp_ready,
  output logic [3:0] core3_rsp_id,
  output logic core3_rsp_fault,
  output logic [63:0] core3_rsp_data,
  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic [51:6] l2_req_pa,
  output logic [5:0] l2_req_tag,
  input  logic l2_rsp_valid,
  output logic l2_rsp_ready,
  input  logic [5:0] l2_rsp_tag,
  input  logic [511:0] l2_rsp_data,
  input  logic l2_rsp_error,

  input  logic inv_valid,
  output logic inv_ready,
  input  logic [2:0] inv_op,
  input  logic [15:0] inv_vmid,
  input  logic [15:0] inv_asid,
  input  logic [47:12] inv_addr,

  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  input  logic [11:0] csr_araddr,
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_phase
);

  localparam int ENTRIES = WALK_ENTRIES;
  localparam int KEY_COPIES = (ENTRIES + KEY_GROUP - 1) / KEY_GROUP;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  logic clk_csr;
  logic port_reset;     // ready outputs of the core domain
  logic core_reset;     // core logic, from one cycle after port_reset rises until it falls
  logic csr_reset;
  logic joint_reset;

  clock_root u_clock_root (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_csr_n(rst_csr_n),
    .test_mode(test_mode),
    .clk_csr(clk_csr),
    .port_reset(port_reset),
    .core_reset(core_reset),
    .csr_reset(csr_reset),
    .joint_reset(joint_reset),
    .csr_phase(csr_phase)
  );

  // CSR VALUES
  logic [3:0] predictor_enable;
  logic [1:0] threshold;
  logic [15:0] context_base;
  logic counter_freeze;
  logic counter_clear;

  // CORE PORT SIGNALS
  logic [3:0] core_busy;
  logic [3:0] lookup_wanted;
  logic [3:0] handover;
  logic [3:0] handover_fault;
  logic [3:0] offered_match;
  logic [3:0] train_valid;
  logic [15:0] train_vmid [4];
  logic [15:0] train_asid [4];
  logic [47:0] train_va [4];
  logic [11:0] train_pc_hash [4];
  logic [3:0] candidate_valid;
  logic [1:0] candidate_slot [4];
  logic [15:0] candidate_vmid [4];
  logic [15:0] candidate_asid [4];
  logic [35:0] candidate_page [4];
  logic [3:0] candidate_again;
  logic [3:0] grant;

  // PREDICTOR SIGNALS
  logic [3:0] prefetch_valid;
  logic [15:0] prefetch_vmid [4];
  logic [15:0] prefetch_asid [4];
  logic [35:0] prefetch_page [4];
  logic [3:0] prefetch_taken;
  logic [3:0] predictor_busy;

  // LOOKUP
  logic lookup_valid;
  logic lookup_demand;
  logic [1:0] lookup_core;
  logic [1:0] lookup_slot;
  logic [15:0] lookup_vmid;
  logic [15:0] lookup_asid;
  logic [35:0] lookup_page;
  logic lookup_again;
  logic [KEY_COPIES-1:0][15:0] lookup_copy_vmid;
  logic [KEY_COPIES-1:0][15:0] lookup_copy_asid;
  logic [KEY_COPIES-1:0][35:0] lookup_copy_page;
  logic room;
  logic prefetch_room;
  logic allocate;
  logic [5:0] allocate_entry;

  // WALK TABLE
  logic [3:0] outcome_valid;
  logic [1:0] outcome_slot;
  logic [1:0] outcome_kind;
  logic [ENTRIES-1:0] restartable;
  logic restart_wanted;
  logic [5:0] join_entry;
  logic restart;
  logic [1:0] outcome_leader;
  logic outcome_late;
  logic [ENTRIES-1:0] drop_now;
  logic host_search;
  logic host_write;
  logic [5:0] host_entry;
  logic [15:0] host_vmid;
  logic [35:0] host_ipa;
  logic host_holds;
  logic [5:0] host_match_entry;
  logic host_clear;
  logic [5:0] host_clear_entry;
  logic complete;
  logic [5:0] complete_entry;
  logic complete_fault;
  logic [63:0] complete_data;
  logic completing_set;
  logic [5:0] completing_set_entry;
  logic completing_clear;
  logic [5:0] completing_clear_entry;
  logic completing_ends;
  logic [ENTRIES-1:0] issue_mask;
  logic [ENTRIES-1:0] late_mask;
  logic l2_issue;
  logic [5:0] l2_issue_entry;
  logic l2_return;
  logic [5:0] l2_return_entry;
  logic context_set;
  logic [5:0] context_set_entry;
  logic [2:0] context_set_index;
  logic [ENTRIES-1:0] context_fill_mask;
  logic [2:0] context_fill_index;
  logic [3:0] result_slots [4];
  logic [3:0] replay_slots [4];
  logic [5:0] read_entry;
  logic [15:0] read_vmid;
  logic [15:0] read_asid;
  logic [35:0] read_page;
  logic read_has_context;
  logic [2:0] read_context;
  logic [ENTRIES-1:0] entry_nofill;
  logic [7:0] context_in_use;
  logic any_valid;
  logic table_pulses;
  logic event_lookup;
  logic event_demand;
  logic event_prefetch;
  logic event_join;
  logic event_again;
  logic event_prefetch_drop;

  // CONTEXT TABLE
  logic lookup_context_hit;
  logic [2:0] lookup_context_index;
  logic retry_valid;
  logic retry_early;
  logic [15:0] retry_vmid;
  logic [15:0] retry_asid;
  logic retry_hit;
  logic [2:0] retry_index;
  logic retry_attach;
  logic retry_late;
  logic [2:0] root_index;
  logic [35:0] stage1_root;
  logic [39:0] stage2_root;
  logic context_request;
  logic [45:0] context_line;
  logic context_taken;
  logic context_done;
  logic context_done_fault;
  logic context_done_retry;
  logic [2:0] context_done_kind;
  logic [2:0] context_done_index;
  logic context_issued;
  logic context_busy;
  logic context_cache_clear;

  // TLBI
  logic tlbi_search;
  logic tlbi_active;
  logic [2:0] tlbi_op;
  logic [15:0] tlbi_vmid;
  logic [15:0] tlbi_asid;
  logic [35:0] tlbi_page;
  logic tlbi_compare_vmid;
  logic tlbi_compare_asid;
  logic [KEY_COPIES-1:0] tlbi_copy_search;
  logic [KEY_COPIES-1:0] tlbi_copy_compare_vmid;
  logic [KEY_COPIES-1:0] tlbi_copy_compare_asid;
  logic [KEY_COPIES-1:0][15:0] tlbi_copy_vmid;
  logic [KEY_COPIES-1:0][15:0] tlbi_copy_asid;
  logic tlbi_clear_both;
  logic stage1_clear_all;
  logic stage1_clear_set;
  logic stage2_clear_all;
  logic stage2_clear_set;
  logic [6:0] tlbi_clear_index;
  logic inval_busy;
  logic event_tlbi;

  // WALK CACHES AND LINE BUFFER
  logic s1_read;
  logic [6:0] s1_read_set;
  logic [2:0] s1_compare_context;
  logic [19:0] s1_compare_tag;
  logic [5:0] s1_line_index;
  logic s1_hit;
  logic s1_hit_error;
  logic [39:0] s1_hit_table;
  logic [5:0] s1_hit_line_set;
  logic [2:0] s1_side_context;
  logic [19:0] s1_side_tag;
  logic [5:0] s1_side_line_index;
  logic s1_side_hit;
  logic [39:0] s1_side_table;
  logic [5:0] s1_side_line_set;
  logic s1_fill;
  logic [6:0] s1_fill_set;
  logic [2:0] s1_fill_context;
  logic [19:0] s1_fill_tag;
  logic [39:0] s1_fill_table;
  logic s2_read;
  logic [6:0] s2_read_set;
  logic [2:0] s2_compare_context;
  logic [19:0] s2_compare_tag;
  logic [5:0] s2_line_index;
  logic s2_hit;
  logic s2_hit_error;
  logic [39:0] s2_hit_table;
  logic [5:0] s2_hit_line_set;
  /* verilator lint_off UNUSEDSIGNAL */
  logic s2_side_hit;            // the stage-2 cache has no second compare in use
  logic [39:0] s2_side_table;
  logic [5:0] s2_side_line_set;
  /* verilator lint_on UNUSEDSIGNAL */
  logic s2_fill;
  logic [6:0] s2_fill_set;
  logic [2:0] s2_fill_context;
  logic [19:0] s2_fill_tag;
  logic [39:0] s2_fill_table;
  logic line_read;
  logic [5:0] line_read_set;
  logic line_read_half;
  logic [39:0] line_compare_tag;
  logic [1:0] line_compare_word;
  logic line_hit;
  logic [63:0] line_word;
  logic line_fill;
  logic [5:0] line_fill_set;
  logic [39:0] line_fill_tag;
  logic line_clear_one;
  logic [5:0] line_clear_set;

  // L2 PORT
  logic push_valid;
  logic [45:0] push_line;
  logic [5:0] push_tag;
  logic push_ready;
  logic response_valid;
  logic [5:0] response_tag;
  logic [511:0] response_data;
  logic response_error;
  logic release_now;
  logic release_next;
  logic sequencer_release;
  logic context_response;
  logic l2_busy;
  logic event_l2_issue;

  // SEQUENCER
  logic sequencer_busy;
  logic event_s1_hit;
  logic event_s1_side_hit;
  logic event_s2_hit;
  logic event_line_hit;
  logic event_response_read;
  logic event_leaf_take;

  // LEAF REGISTERS
  logic leaf_hit;
  logic leaf_hit_register;
  leaf_t leaf_hit_leaf;
  logic leaf_use;
  logic leaf_use_register;
  logic leaf_read_load;
  logic [2:0] leaf_read_context;
  logic [33:0] leaf_read_key;

  // COUNTERS
  logic [15*32-1:0] counts;
  logic [15*3-1:0] increments;
  logic counters_busy;

  // UNIT CLOCK GATES
  // Enables are registers of the units they serve, and every gate is held open through the core reset.
  logic [3:0] clk_core_port;
  logic [3:0] clk_predictor;
  logic clk_walk_table;
  logic clk_sequencer;
  logic clk_line_buffer;
  logic clk_counters;
  logic walk_table_enable;
  logic sequencer_enable;
  logic line_buffer_enable;

  // Each gate takes the reset from its own register after the synchroniser, since the core reset fans
  // out to every unit and was the slowest enable path. A gate is therefore open in every cycle in which
  // the core logic is in reset, and in the cycle after. The copies carry a keep attribute so that
  // synthesis leaves them apart.
  logic [11:0] gate_reset;      // core ports, predictors, walk table, sequencer, line buffer, counters

  for (genvar g = 0; g < 12; g++) begin : g_gate_reset
    (* keep *)
    always_ff @(posedge clk) begin
      gate_reset[g] <= port_reset;
    end
  end

  clock_gate u_gate_core0 (
    .clk(clk),
    .enable(core_busy[0] | gate_reset[0]),
    .test_mode(test_mode),
    .gated_clk(clk_core_port[0])
  );

  clock_gate u_gate_predictor0 (
    .clk(clk),
    .enable(predictor_busy[0] | train_valid[0] | gate_reset[4]),
    .test_mode(test_mode),
    .gated_clk(clk_predictor[0])
  );

  clock_gate u_gate_core1 (
    .clk(clk),
    .enable(core_busy[1] | gate_reset[1]),
    .test_mode(test_mode),
    .gated_clk(clk_core_port[1])
  );

  clock_gate u_gate_predictor1 (
    .clk(clk),
    .enable(predictor_busy[1] | train_valid[1] | gate_reset[5]),
    .test_mode(test_mode),
    .gated_clk(clk_predictor[1])
  );

  clock_gate u_gate_core2 (
    .clk(clk),
    .enable(core_busy[2] | gate_reset[2]),
    .test_mode(test_mode),
    .gated_clk(clk_core_port[2])
  );

  clock_gate u_gate_predictor2 (
    .clk(clk),
    .enable(predictor_busy[2] | train_valid[2] | gate_reset[6]),
    .test_mode(test_mode),
    .gated_clk(clk_predictor[2])
  );

  clock_gate u_gate_core3 (
    .clk(clk),
    .enable(core_busy[3] | gate_reset[3]),
    .test_mode(test_mode),
    .gated_clk(clk_core_port[3])
  );

  clock_gate u_gate_predictor3 (
    .clk(clk),
    .enable(predictor_busy[3] | train_valid[3] | gate_reset[7]),
    .test_mode(test_mode),
    .gated_clk(clk_predictor[3])
  );

  assign walk_table_enable = any_valid | (|lookup_wanted) | (|prefetch_valid) | lookup_valid | table_pulses |
                             context_busy | inval_busy | gate_reset[8];
  assign sequencer_enable = any_valid | lookup_valid | sequencer_busy | context_busy | inval_busy |
                            gate_reset[9];
  assign line_buffer_enable = any_valid | lookup_valid | l2_busy | context_busy | inval_busy | gate_reset[10];

  clock_gate u_gate_walk_table (
    .clk(clk),
    .enable(walk_table_enable),
    .test_mode(test_mode),
    .gated_clk(clk_walk_table)
  );

  clock_gate u_gate_sequencer (
    .clk(clk),
    .enable(sequencer_enable),
    .test_mode(test_mode),
    .gated_clk(clk_sequencer)
  );

  clock_gate u_gate_line_buffer (
    .clk(clk),
    .enable(line_buffer_enable),
    .test_mode(test_mode),
    .gated_clk(clk_line_buffer)
  );

  clock_gate u_gate_counters (
    .clk(clk),
    .enable(counters_busy | gate_reset[11]),
    .test_mode(test_mode),
    .gated_clk(clk_counters)
  );

  // CORE 0
  core_port u_core_port0 (
    .clk_free(clk),
    .clk(clk_core_port[0]),
    .reset(core_reset),
    .ready_reset(port_reset),
    .req_valid(core0_req_valid),
    .req_ready(core0_req_ready),
    .req_vmid(core0_req_vmid),
    .req_asid(core0_req_asid),
    .req_va(core0_req_va),
    .req_pc_hash(core0_req_pc_hash),
    .req_id(core0_req_id),
    .rsp_valid(core0_rsp_valid),
    .rsp_ready(core0_rsp_ready),
    .rsp_id(core0_rsp_id),
    .rsp_fault(core0_rsp_fault),
    .rsp_data(core0_rsp_data),
    .train_valid(train_valid[0]),
    .train_vmid(train_vmid[0]),
    .train_asid(train_asid[0]),
    .train_va(train_va[0]),
    .train_pc_hash(train_pc_hash[0]),
    .candidate_valid(candidate_valid[0]),
    .candidate_slot(candidate_slot[0]),
    .candidate_vmid(candidate_vmid[0]),
    .candidate_asid(candidate_asid[0]),
    .candidate_page(candidate_page[0]),
    .candidate_again(candidate_again[0]),
    .grant(grant[0]),
    .outcome_valid(outcome_valid[0]),
    .outcome_slot(outcome_slot),
    .outcome_kind(outcome_kind),
    .outcome_leader(outcome_leader),
    .outcome_late(outcome_late),
    .result_slots(result_slots[0]),
    .result_data(complete_data),
    .result_fault(complete_fault),
    .replay_slots(replay_slots[0]),
    .tlbi_active(tlbi_active),
    .tlbi_op(tlbi_op),
    .tlbi_vmid(tlbi_vmid),
    .tlbi_asid(tlbi_asid),
    .tlbi_page(tlbi_page),
    .offered_match(offered_match[0]),
    .busy(core_busy[0]),
    .lookup_wanted(lookup_wanted[0]),
    .handover(handover[0]),
    .handover_fault(handover_fault[0])
  );

  stride_predictor u_predictor0 (
    .clk(clk_predictor[0]),
    .reset(core_reset),
    .enable(predictor_enable[0]),
    .threshold(threshold),
    .train_valid(train_valid[0]),
    .train_vmid(train_vmid[0]),
    .train_asid(train_asid[0]),
    .train_va(train_va[0]),
    .train_pc_hash(train_pc_hash[0]),
    .prefetch_valid(prefetch_valid[0]),
    .prefetch_vmid(prefetch_vmid[0]),
    .prefetch_asid(prefetch_asid[0]),
    .prefetch_page(prefetch_page[0]),
    .prefetch_taken(prefetch_taken[0]),
    .busy(predictor_busy[0])
  );

  // CORE 1
  core_port u_core_port1 (
    .clk_free(clk),
    .clk(clk_core_port[1]),
    .reset(core_reset),
    .ready_reset(port_reset),
    .req_valid(core1_req_valid),
    .req_ready(core1_req_ready),
    .req_vmid(core1_req_vmid),
    .req_asid(core1_req_asid),
    .req_va(core1_req_va),
    .req_pc_hash(core1_req_pc_hash),
    .req_id(core1_req_id),
    .rsp_valid(core1_rsp_valid),
    .rsp_ready(core1_rsp_ready),
    .rsp_id(core1_rsp_id),
    .rsp_fault(core1_rsp_fault),
    .rsp_data(core1_rsp_data),
    .train_valid(train_valid[1]),
    .train_vmid(train_vmid[1]),
    .train_asid(train_asid[1]),
    .train_va(train_va[1]),
    .train_pc_hash(train_pc_hash[1]),
    .candidate_valid(candidate_valid[1]),
    .candidate_slot(candidate_slot[1]),
    .candidate_vmid(candidate_vmid[1]),
    .candidate_asid(candidate_asid[1]),
    .candidate_page(candidate_page[1]),
    .candidate_again(candidate_again[1]),
    .grant(grant[1]),
    .outcome_valid(outcome_valid[1]),
    .outcome_slot(outcome_slot),
    .outcome_kind(outcome_kind),
    .outcome_leader(outcome_leader),
    .outcome_late(outcome_late),
    .result_slots(result_slots[1]),
    .result_data(complete_data),
    .result_fault(complete_fault),
    .replay_slots(replay_slots[1]),
    .tlbi_active(tlbi_active),
    .tlbi_op(tlbi_op),
    .tlbi_vmid(tlbi_vmid),
    .tlbi_asid(tlbi_asid),
    .tlbi_page(tlbi_page),
    .offered_match(offered_match[1]),
    .busy(core_busy[1]),
    .lookup_wanted(lookup_wanted[1]),
    .handover(handover[1]),
    .handover_fault(handover_fault[1])
  );

  stride_predictor u_predictor1 (
    .clk(clk_predictor[1]),
    .reset(core_reset),
    .enable(predictor_enable[1]),
    .threshold(threshold),
    .train_valid(train_valid[1]),
    .train_vmid(train_vmid[1]),
    .train_asid(train_asid[1]),
    .train_va(train_va[1]),
    .train_pc_hash(train_pc_hash[1]),
    .prefetch_valid(prefetch_valid[1]),
    .prefetch_vmid(prefetch_vmid[1]),
    .prefetch_asid(prefetch_asid[1]),
    .prefetch_page(prefetch_page[1]),
    .prefetch_taken(prefetch_taken[1]),
    .busy(predictor_busy[1])
  );

  // CORE 2
  core_port u_core_port2 (
    .clk_free(clk),
    .clk(clk_core_port[2]),
    .reset(core_reset),
    .ready_reset(port_reset),
    .req_valid(core2_req_valid),
    .req_ready(core2_req_ready),
    .req_vmid(core2_req_vmid),
    .req_asid(core2_req_asid),
    .req_va(core2_req_va),
    .req_pc_hash(core2_req_pc_hash),
    .req_id(core2_req_id),
    .rsp_valid(core2_rsp_valid),
    .rsp_ready(core2_rsp_ready),
    .rsp_id(core2_rsp_id),
    .rsp_fault(core2_rsp_fault),
    .rsp_data(core2_rsp_data),
    .train_valid(train_valid[2]),
    .train_vmid(train_vmid[2]),
    .train_asid(train_asid[2]),
    .train_va(train_va[2]),
    .train_pc_hash(train_pc_hash[2]),
    .candidate_valid(candidate_valid[2]),
    .candidate_slot(candidate_slot[2]),
    .candidate_vmid(candidate_vmid[2]),
    .candidate_asid(candidate_asid[2]),
    .candidate_page(candidate_page[2]),
    .candidate_again(candidate_again[2]),
    .grant(grant[2]),
    .outcome_valid(outcome_valid[2]),
    .outcome_slot(outcome_slot),
    .outcome_kind(outcome_kind),
    .outcome_leader(outcome_leader),
    .outcome_late(outcome_late),
    .result_slots(result_slots[2]),
    .result_data(complete_data),
    .result_fault(complete_fault),
    .replay_slots(replay_slots[2]),
    .tlbi_active(tlbi_active),
    .tlbi_op(tlbi_op),
    .tlbi_vmid(tlbi_vmid),
    .tlbi_asid(tlbi_asid),
    .tlbi_page(tlbi_page),
    .offered_match(offered_match[2]),
    .busy(core_busy[2]),
    .lookup_wanted(lookup_wanted[2]),
    .handover(handover[2]),
    .handover_fault(handover_fault[2])
  );

  stride_predictor u_predictor2 (
    .clk(clk_predictor[2]),
    .reset(core_reset),
    .enable(predictor_enable[2]),
    .threshold(threshold),
    .train_valid(train_valid[2]),
    .train_vmid(train_vmid[2]),
    .train_asid(train_asid[2]),
    .train_va(train_va[2]),
    .train_pc_hash(train_pc_hash[2]),
    .prefetch_valid(prefetch_valid[2]),
    .prefetch_vmid(prefetch_vmid[2]),
    .prefetch_asid(prefetch_asid[2]),
    .prefetch_page(prefetch_page[2]),
    .prefetch_taken(prefetch_taken[2]),
    .busy(predictor_busy[2])
  );

  // CORE 3
  core_port u_core_port3 (
    .clk_free(clk),
    .clk(clk_core_port[3]),
    .reset(core_reset),
    .ready_reset(port_reset),
    .req_valid(core3_req_valid),
    .req_ready(core3_req_ready),
    .req_vmid(core3_req_vmid),
    .req_asid(core3_req_asid),
    .req_va(core3_req_va),
    .req_pc_hash(core3_req_pc_hash),
    .req_id(core3_req_id),
    .rsp_valid(core3_rsp_valid),
    .rsp_ready(core3_rsp_ready),
    .rsp_id(core3_rsp_id),
    .rsp_fault(core3_rsp_fault),
    .rsp_data(core3_rsp_data),
    .train_valid(train_valid[3]),
    .train_vmid(train_vmid[3]),
    .train_asid(train_asid[3]),
    .train_va(train_va[3]),
    .train_pc_hash(train_pc_hash[3]),
    .candidate_valid(candidate_valid[3]),
    .candidate_slot(candidate_slot[3]),
    .candidate_vmid(candidate_vmid[3]),
    .candidate_asid(candidate_asid[3]),
    .candidate_page(candidate_page[3]),
    .candidate_again(candidate_again[3]),
    .grant(grant[3]),
    .outcome_valid(outcome_valid[3]),
    .outcome_slot(outcome_slot),
    .outcome_kind(outcome_kind),
    .outcome_leader(outcome_leader),
    .outcome_late(outcome_late),
    .result_slots(result_slots[3]),
    .result_data(complete_data),
    .result_fault(complete_fault),
    .replay_slots(replay_slots[3]),
    .tlbi_active(tlbi_active),
    .tlbi_op(tlbi_op),
    .tlbi_vmid(tlbi_vmid),
    .tlbi_asid(tlbi_asid),
    .tlbi_page(tlbi_page),
    .offered_match(offered_match[3]),
    .busy(core_busy[3]),
    .lookup_wanted(lookup_wanted[3]),
    .handover(handover[3]),
    .handover_fault(handover_fault[3])
  );

  stride_predictor u_predictor3 (
    .clk(clk_predictor[3]),
    .reset(core_reset),
    .enable(predictor_enable[3]),
    .threshold(threshold),
    .train_valid(train_valid[3]),
    .train_vmid(train_vmid[3]),
    .train_asid(train_asid[3]),
    .train_va(train_va[3]),
    .train_pc_hash(train_pc_hash[3]),
    .prefetch_valid(prefetch_valid[3]),
    .prefetch_vmid(prefetch_vmid[3]),
    .prefetch_asid(prefetch_asid[3]),
    .prefetch_page(prefetch_page[3]),
    .prefetch_taken(prefetch_taken[3]),
    .busy(predictor_busy[3])
  );

  // LOOKUP
  lookup_arbiter #(
    .COPIES(KEY_COPIES)
  ) u_lookup_arbiter (
    .clk(clk_walk_table),
    .reset(core_reset),
    .candidate_valid(candidate_valid),
    .candidate_slot(candidate_slot),
    .candidate_vmid(candidate_vmid),
    .candidate_asid(candidate_asid),
    .candidate_page(candidate_page),
    .candidate_again(candidate_again),
    .grant(grant),
    .prefetch_valid(prefetch_valid),
    .prefetch_vmid(prefetch_vmid),
    .prefetch_asid(prefetch_asid),
    .prefetch_page(prefetch_page),
    .prefetch_taken(prefetch_taken),
    .room(room),
    .prefetch_room(prefetch_room),
    .lookup_valid(lookup_valid),
    .lookup_demand(lookup_demand),
    .lookup_core(lookup_core),
    .lookup_slot(lookup_slot),
    .lookup_vmid(lookup_vmid),
    .lookup_asid(lookup_asid),
    .lookup_page(lookup_page),
    .lookup_again(lookup_again),
    .copy_vmid(lookup_copy_vmid),
    .copy_asid(lookup_copy_asid),
    .copy_page(lookup_copy_page)
  );

  // WALK TABLE
  walk_table #(
    .ENTRIES(ENTRIES),
    .COPIES(KEY_COPIES)
  ) u_walk_table (
    .clk(clk_walk_table),
    .reset(core_reset),
    .lookup_valid(lookup_valid),
    .lookup_demand(lookup_demand),
    .lookup_core(lookup_core),
    .lookup_slot(lookup_slot),
    .lookup_vmid(lookup_vmid),
    .lookup_asid(lookup_asid),
    .lookup_again(lookup_again),
    .lookup_copy_vmid(lookup_copy_vmid),
    .lookup_copy_asid(lookup_copy_asid),
    .lookup_copy_page(lookup_copy_page),
    .context_hit(lookup_context_hit),
    .context_index(lookup_context_index),
    .room(room),
    .prefetch_room(prefetch_room),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .restartable(restartable),
    .restart_wanted(restart_wanted),
    .join_entry(join_entry),
    .restart(restart),
    .outcome_valid(outcome_valid),
    .outcome_slot(outcome_slot),
    .outcome_kind(outcome_kind),
    .outcome_leader(outcome_leader),
    .outcome_late(outcome_late),
    .tlbi_search(tlbi_search),
    .tlbi_compare_vmid(tlbi_compare_vmid),
    .tlbi_compare_asid(tlbi_compare_asid),
    .tlbi_vmid(tlbi_vmid),
    .tlbi_asid(tlbi_asid),
    .tlbi_copy_search(tlbi_copy_search),
    .tlbi_copy_compare_vmid(tlbi_copy_compare_vmid),
    .tlbi_copy_compare_asid(tlbi_copy_compare_asid),
    .tlbi_copy_vmid(tlbi_copy_vmid),
    .tlbi_copy_asid(tlbi_copy_asid),
    .drop_now(drop_now),
    .host_search(host_search),
    .host_write(host_write),
    .host_entry(host_entry),
    .host_vmid(host_vmid),
    .host_ipa(host_ipa),
    .host_holds(host_holds),
    .host_match_entry(host_match_entry),
    .host_clear(host_clear),
    .host_clear_entry(host_clear_entry),
    .complete(complete),
    .complete_entry(complete_entry),
    .complete_fault(complete_fault),
    .completing_set(completing_set),
    .completing_set_entry(completing_set_entry),
    .completing_clear(completing_clear),
    .completing_clear_entry(completing_clear_entry),
    .completing_ends(completing_ends),
    .issue_mask(issue_mask),
    .late_mask(late_mask),
    .l2_issue(l2_issue),
    .l2_issue_entry(l2_issue_entry),
    .l2_return(l2_return),
    .l2_return_entry(l2_return_entry),
    .context_set(context_set),
    .context_set_entry(context_set_entry),
    .context_set_index(context_set_index),
    .context_fill_mask(context_fill_mask),
    .context_fill_index(context_fill_index),
    .result_slots(result_slots),
    .replay_slots(replay_slots),
    .read_entry(read_entry),
    .read_vmid(read_vmid),
    .read_asid(read_asid),
    .read_page(read_page),
    .read_has_context(read_has_context),
    .read_context(read_context),
    .entry_nofill(entry_nofill),
    .context_in_use(context_in_use),
    .any_valid(any_valid),
    .pulses(table_pulses),
    .event_lookup(event_lookup),
    .event_demand(event_demand),
    .event_prefetch(event_prefetch),
    .event_join(event_join),
    .event_again(event_again),
    .event_prefetch_drop(event_prefetch_drop)
  );

  context_table u_context_table (
    .clk(clk_walk_table),
    .reset(core_reset),
    .context_base(context_base),
    .lookup_vmid(lookup_vmid),
    .lookup_asid(lookup_asid),
    .lookup_hit(lookup_context_hit),
    .lookup_index(lookup_context_index),
    .retry_valid(retry_valid),
    .retry_early(retry_early),
    .retry_vmid(retry_vmid),
    .retry_asid(retry_asid),
    .retry_hit(retry_hit),
    .retry_index(retry_index),
    .retry_attach(retry_attach),
    .retry_late(retry_late),
    .root_index(root_index),
    .stage1_root(stage1_root),
    .stage2_root(stage2_root),
    .request_valid(context_request),
    .request_line(context_line),
    .request_taken(context_taken),
    .response_valid(context_response),
    .response_data(response_data),
    .response_error(response_error),
    .done(context_done),
    .done_fault(context_done_fault),
    .done_retry(context_done_retry),
    .done_kind(context_done_kind),
    .done_index(context_done_index),
    .issued_now(context_issued),
    .busy(context_busy),
    .in_use(context_in_use),
    .tlbi_search(tlbi_search),
    .tlbi_compare_vmid(tlbi_compare_vmid),
    .tlbi_compare_asid(tlbi_compare_asid),
    .tlbi_clear_all(tlbi_clear_both),
    .tlbi_vmid(tlbi_vmid),
    .tlbi_asid(tlbi_asid),
    .cache_clear(context_cache_clear)
  );

  // SEQUENCER AND WALK CACHES
  walk_sequencer #(
    .ENTRIES(ENTRIES)
  ) u_walk_sequencer (
    .clk(clk_sequencer),
    .reset(core_reset),
    .lookup_valid(lookup_valid),
    .lookup_next((|grant) | (|prefetch_taken)),
    .lookup_vmid(lookup_vmid),
    .lookup_page(lookup_page),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .restartable(restartable),
    .restart_wanted(restart_wanted),
    .join_entry(join_entry),
    .restart(restart),
    .lookup_context_hit(lookup_context_hit),
    .lookup_context_index(lookup_context_index),
    .drop_now(drop_now),
    .entry_nofill(entry_nofill),
    .read_entry(read_entry),
    .read_vmid(read_vmid),
    .read_asid(read_asid),
    .read_page(read_page),
    .read_has_context(read_has_context),
    .read_context(read_context),
    .host_search(host_search),
    .host_write(host_write),
    .host_entry(host_entry),
    .host_vmid(host_vmid),
    .host_ipa(host_ipa),
    .host_holds(host_holds),
    .host_match_entry(host_match_entry),
    .host_clear(host_clear),
    .host_clear_entry(host_clear_entry),
    .complete(complete),
    .complete_entry(complete_entry),
    .complete_fault(complete_fault),
    .complete_data(complete_data),
    .completing_set(completing_set),
    .completing_set_entry(completing_set_entry),
    .completing_clear(completing_clear),
    .completing_clear_entry(completing_clear_entry),
    .completing_ends(completing_ends),
    .issue_mask(issue_mask),
    .late_mask(late_mask),
    .l2_issue(l2_issue),
    .l2_issue_entry(l2_issue_entry),
    .l2_return(l2_return),
    .l2_return_entry(l2_return_entry),
    .context_set(context_set),
    .context_set_entry(context_set_entry),
    .context_set_index(context_set_index),
    .context_fill_mask(context_fill_mask),
    .context_fill_index(context_fill_index),
    .retry_valid(retry_valid),
    .retry_early(retry_early),
    .retry_vmid(retry_vmid),
    .retry_asid(retry_asid),
    .retry_hit(retry_hit),
    .retry_index(retry_index),
    .retry_attach(retry_attach),
    .retry_late(retry_late),
    .root_index(root_index),
    .stage1_root(stage1_root),
    .stage2_root(stage2_root),
    .context_done(context_done),
    .context_done_fault(context_done_fault),
    .context_done_retry(context_done_retry),
    .context_done_kind(context_done_kind),
    .context_done_index(context_done_index),
    .context_issued(context_issued),
    .s1_read(s1_read),
    .s1_read_set(s1_read_set),
    .s1_compare_context(s1_compare_context),
    .s1_compare_tag(s1_compare_tag),
    .s1_line_index(s1_line_index),
    .s1_side_context(s1_side_context),
    .s1_side_tag(s1_side_tag),
    .s1_side_line_index(s1_side_line_index),
    .s1_side_hit(s1_side_hit),
    .s1_side_table(s1_side_table),
    .s1_side_line_set(s1_side_line_set),
    .s1_hit(s1_hit),
    .s1_hit_error(s1_hit_error),
    .s1_hit_table(s1_hit_table),
    .s1_hit_line_set(s1_hit_line_set),
    .s1_fill(s1_fill),
    .s1_fill_set(s1_fill_set),
    .s1_fill_context(s1_fill_context),
    .s1_fill_tag(s1_fill_tag),
    .s1_fill_table(s1_fill_table),
    .s2_read(s2_read),
    .s2_read_set(s2_read_set),
    .s2_compare_context(s2_compare_context),
    .s2_compare_tag(s2_compare_tag),
    .s2_line_index(s2_line_index),
    .s2_hit(s2_hit),
    .s2_hit_error(s2_hit_error),
    .s2_hit_table(s2_hit_table),
    .s2_hit_line_set(s2_hit_line_set),
    .s2_fill(s2_fill),
    .s2_fill_set(s2_fill_set),
    .s2_fill_context(s2_fill_context),
    .s2_fill_tag(s2_fill_tag),
    .s2_fill_table(s2_fill_table),
    .cache_flush(context_cache_clear),
    .line_read(line_read),
    .line_read_set(line_read_set),
    .line_read_half(line_read_half),
    .line_compare_tag(line_compare_tag),
    .line_compare_word(line_compare_word),
    .line_hit(line_hit),
    .line_word(line_word),
    .line_fill(line_fill),
    .line_fill_set(line_fill_set),
    .line_fill_tag(line_fill_tag),
    .line_clear_one(line_clear_one),
    .line_clear_set(line_clear_set),
    .leaf_hit(leaf_hit),
    .leaf_hit_register(leaf_hit_register),
    .leaf_hit_leaf(leaf_hit_leaf),
    .leaf_use(leaf_use),
    .leaf_use_register(leaf_use_register),
    .leaf_read_load(leaf_read_load),
    .leaf_read_context(leaf_read_context),
    .leaf_read_key(leaf_read_key),
    .push_valid(push_valid),
    .push_line(push_line),
    .push_tag(push_tag),
    .push_ready(push_ready),
    .response_valid(response_valid),
    .response_tag(response_tag),
    .response_data(response_data),
    .response_error(response_error),
    .release_now(sequencer_release),
    .release_next(release_next),
    .tlbi_search(tlbi_search),
    .busy(sequencer_busy),
    .event_s1_hit(event_s1_hit),
    .event_s1_side_hit(event_s1_side_hit),
    .event_s2_hit(event_s2_hit),
    .event_line_hit(event_line_hit),
    .event_response_read(event_response_read),
    .event_leaf_take(event_leaf_take)
  );

  walk_cache u_stage1_cache (
    .clk(clk_sequencer),
    .reset(core_reset),
    .read_enable(s1_read),
    .read_set(s1_read_set),
    .compare_context(s1_compare_context),
    .compare_tag(s1_compare_tag),
    .line_index(s1_line_index),
    .hit(s1_hit),
    .hit_error(s1_hit_error),
    .hit_table(s1_hit_table),
    .hit_line_set(s1_hit_line_set),
    .side_context(s1_side_context),
    .side_tag(s1_side_tag),
    .side_line_index(s1_side_line_index),
    .side_hit(s1_side_hit),
    .side_table(s1_side_table),
    .side_line_set(s1_side_line_set),
    .fill_enable(s1_fill),
    .fill_set(s1_fill_set),
    .fill_context(s1_fill_context),
    .fill_tag(s1_fill_tag),
    .fill_table(s1_fill_table),
    .clear_all(stage1_clear_all | context_cache_clear),
    .clear_set(stage1_clear_set),
    .clear_index(tlbi_clear_index)
  );

  walk_cache u_stage2_cache (
    .clk(clk_sequencer),
    .reset(core_reset),
    .read_enable(s2_read),
    .read_set(s2_read_set),
    .compare_context(s2_compare_context),
    .compare_tag(s2_compare_tag),
    .line_index(s2_line_index),
    .hit(s2_hit),
    .hit_error(s2_hit_error),
    .hit_table(s2_hit_table),
    .hit_line_set(s2_hit_line_set),
    .side_context(3'd0),
    .side_tag(20'd0),
    .side_line_index(6'd0),
    .side_hit(s2_side_hit),
    .side_table(s2_side_table),
    .side_line_set(s2_side_line_set),
    .fill_enable(s2_fill),
    .fill_set(s2_fill_set),
    .fill_context(s2_fill_context),
    .fill_tag(s2_fill_tag),
    .fill_table(s2_fill_table),
    .clear_all(stage2_clear_all | context_cache_clear),
    .clear_set(stage2_clear_set),
    .clear_index(tlbi_clear_index)
  );

  // LINE BUFFER AND L2 PORT
  line_buffer u_line_buffer (
    .clk(clk_line_buffer),
    .reset(core_reset),
    .read_enable(line_read),
    .read_set(line_read_set),
    .read_half(line_read_half),
    .compare_tag(line_compare_tag),
    .compare_word(line_compare_word),
    .hit(line_hit),
    .word(line_word),
    .fill_enable(line_fill),
    .fill_set(line_fill_set),
    .fill_tag(line_fill_tag),
    .fill_data(response_data),
    .clear_all(tlbi_search),
    .clear_one(line_clear_one),
    .clear_set(line_clear_set),
    .leaf_clear(tlbi_search | context_cache_clear),
    .leaf_lookup_context(lookup_context_index),
    .leaf_lookup_page(lookup_page),
    .leaf_hit(leaf_hit),
    .leaf_hit_register(leaf_hit_register),
    .leaf_hit_leaf(leaf_hit_leaf),
    .leaf_use(leaf_use),
    .leaf_use_register(leaf_use_register),
    .leaf_read_load(leaf_read_load),
    .leaf_read_context(leaf_read_context),
    .leaf_read_key(leaf_read_key)
  );

  // The context table takes its response in the cycle it arrives
  assign context_response = response_valid & (response_tag == CONTEXT_TAG);
  assign release_now = sequencer_release | context_response;

  l2_port u_l2_port (
    .clk_free(clk),
    .clk(clk_line_buffer),
    .reset(core_reset),
    .ready_reset(port_reset),
    .joint_reset(joint_reset),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_line(l2_req_pa),
    .l2_req_tag(l2_req_tag),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_tag(l2_rsp_tag),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_error(l2_rsp_error),
    .push_valid(push_valid),
    .push_line(push_line),
    .push_tag(push_tag),
    .push_ready(push_ready),
    .context_valid(context_request),
    .context_line(context_line),
    .context_taken(context_taken),
    .response_valid(response_valid),
    .response_tag(response_tag),
    .response_data(response_data),
    .response_error(response_error),
    .release_now(release_now),
    .release_next(release_next),
    .busy(l2_busy),
    .event_issue(event_l2_issue)
  );

  // INVALIDATION
  inval_port #(
    .COPIES(KEY_COPIES)
  ) u_inval_port (
    .clk_free(clk),
    .clk(clk_walk_table),
    .reset(core_reset),
    .ready_reset(port_reset),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_op(inv_op),
    .inv_vmid(inv_vmid),
    .inv_asid(inv_asid),
    .inv_addr(inv_addr),
    .offered_match(offered_match),
    .search(tlbi_search),
    .active(tlbi_active),
    .op(tlbi_op),
    .vmid(tlbi_vmid),
    .asid(tlbi_asid),
    .page(tlbi_page),
    .compare_vmid(tlbi_compare_vmid),
    .compare_asid(tlbi_compare_asid),
    .clear_both(tlbi_clear_both),
    .stage1_clear_all(stage1_clear_all),
    .stage1_clear_set(stage1_clear_set),
    .stage2_clear_all(stage2_clear_all),
    .stage2_clear_set(stage2_clear_set),
    .clear_index(tlbi_clear_index),
    .copy_search(tlbi_copy_search),
    .copy_compare_vmid(tlbi_copy_compare_vmid),
    .copy_compare_asid(tlbi_copy_compare_asid),
    .copy_vmid(tlbi_copy_vmid),
    .copy_asid(tlbi_copy_asid),
    .busy(inval_busy),
    .event_accept(event_tlbi)
  );

  // CSR SLAVE
  logic idle;

  always_ff @(posedge clk) begin
    idle <= ~any_valid & ~(|core_busy);
  end

  csr_slave #(
    .WALK_ENTRIES(WALK_ENTRIES)
  ) u_csr_slave (
    .clk_csr(clk_csr),
    .reset(csr_reset),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .predictor_enable(predictor_enable),
    .threshold(threshold),
    .context_base(context_base),
    .counter_freeze(counter_freeze),
    .counter_clear(counter_clear),
    .counters(counts),
    .core_in_reset(core_reset),
    .idle(idle)
  );

  // EVENT COUNTERS
  // Each increment is three bits wide, so that the four ports' handovers of one cycle are counted in
  // that cycle: no count waits for a later cycle or crosses a FREEZE or CLEAR edge.
  logic [2:0] handover_total;
  logic [2:0] fault_total;

  always_comb begin
    handover_total = 3'd0;
    fault_total = 3'd0;
    for (int n = 0; n < 4; n++) begin
      handover_total = handover_total + {2'd0, handover[n]};
      fault_total = fault_total + {2'd0, handover_fault[n]};
    end
  end

  always_comb begin
    increments = '0;
    increments[3 * 1 +: 3] = {2'd0, event_lookup};
    increments[3 * 2 +: 3] = {2'd0, event_line_hit} + {2'd0, event_response_read} + {2'd0, event_leaf_take};
    increments[3 * 3 +: 3] = {2'd0, event_demand};
    increments[3 * 4 +: 3] = {2'd0, event_prefetch};
    increments[3 * 5 +: 3] = {2'd0, event_join};
    increments[3 * 6 +: 3] = {2'd0, event_l2_issue};
    increments[3 * 7 +: 3] = {2'd0, event_s1_hit} + {2'd0, event_s1_side_hit};
    increments[3 * 8 +: 3] = {2'd0, event_s2_hit};
    increments[3 * 9 +: 3] = {2'd0, event_line_hit} + {2'd0, event_leaf_take};
    increments[3 * 10 +: 3] = fault_total;
    increments[3 * 11 +: 3] = {2'd0, event_tlbi};
    increments[3 * 12 +: 3] = {2'd0, event_again};
    increments[3 * 13 +: 3] = {2'd0, event_prefetch_drop};
    increments[3 * 14 +: 3] = handover_total;
  end

  event_counters u_event_counters (
    .clk(clk_counters),
    .reset(core_reset),
    .freeze(counter_freeze),
    .clear(counter_clear),
    .increments(increments),
    .counts(counts),
    .busy(counters_busy)
  );

endmodule
