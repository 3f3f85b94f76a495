// Shared types, encodings and small functions of the walk engine.
package ptw_pkg;

  // SLOT STATES
  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_PENDING = 3'd1;
  localparam logic [2:0] SLOT_LOOKUP = 3'd2;
  localparam logic [2:0] SLOT_WAIT = 3'd3;
  localparam logic [2:0] SLOT_FOLLOW = 3'd4;
  localparam logic [2:0] SLOT_READY = 3'd5;
  localparam logic [2:0] SLOT_OFFERED = 3'd6;

  // SEARCH OUTCOMES
  localparam logic [1:0] OUTCOME_WAIT = 2'd0;
  localparam logic [1:0] OUTCOME_FOLLOW = 2'd1;
  localparam logic [1:0] OUTCOME_PENDING = 2'd2;

  // WALK PHASES
  localparam logic [1:0] PHASE_START = 2'd0;    // context and stage-1 walk-cache lookup
  localparam logic [1:0] PHASE_S2_CACHE = 2'd1; // stage-2 walk-cache lookup of the IPA
  localparam logic [1:0] PHASE_S2_TABLE = 2'd2; // stage-2 descriptor read
  localparam logic [1:0] PHASE_S1_TABLE = 2'd3; // stage-1 descriptor read

  // STEP KINDS
  localparam logic [1:0] STEP_S1_CACHE = 2'd0;
  localparam logic [1:0] STEP_S2_CACHE = 2'd1;
  localparam logic [1:0] STEP_TABLE = 2'd2;
  localparam logic [1:0] STEP_RESPONSE = 2'd3;

  // FAULT KINDS
  localparam logic [2:0] FAULT_TRANSLATION = 3'd1;
  localparam logic [2:0] FAULT_ACCESS_FLAG = 3'd2;
  localparam logic [2:0] FAULT_ADDRESS_SIZE = 3'd3;
  localparam logic [2:0] FAULT_EXTERNAL = 3'd4;

  localparam logic [5:0] CONTEXT_TAG = 6'd63;

  // Walk-table entries served by one copy of the lookup comparand and of the TLBI key
  localparam int KEY_GROUP = 8;

  // Stage-1 leaf fields kept for the final composition
  typedef struct packed {
    logic [1:0] level;
    logic xn;
    logic pxn;
    logic global_n;
    logic [1:0] share;
    logic [1:0] access;
    logic [2:0] attribute;
  } leaf_info_t;

  // Stage-1 level-3 descriptor as a leaf register keeps it
  typedef struct packed {
    logic usable;           // a stage-1 page descriptor that gives no fault
    logic [35:0] ipa;       // IPA(47:12)
    logic xn;
    logic pxn;
    logic global_n;
    logic [1:0] share;
    logic [1:0] access;
    logic [2:0] attribute;
  } leaf_t;

  // Walk state held in the two register files (95 of 128 bits)
  typedef struct packed {
    logic [1:0] phase;
    logic output_step;      // stage-2 walk of the output IPA
    logic [1:0] s1_level;
    logic [1:0] s2_level;
    logic [11:0] leaf;      // leaf_info_t of the stage-1 leaf
    logic [35:0] ipa;       // IPA(47:12) under stage-2 translation
    logic [39:0] table_pa;  // PA(51:12) of the table being read
  } walk_state_t;

  // Level index of a page address (bits 47:12) at a level
  function automatic logic [8:0] level_index(input logic [35:0] page, input logic [1:0] level);
    logic [8:0] index;
    case (level)
      2'd0: index = page[35:27];
      2'd1: index = page[26:18];
      2'd2: index = page[17:9];
      default: index = page[8:0];
    endcase
    return index;
  endfunction

  // Line-buffer set of the line at {table_pa, index(8:3)}
  // The table bits enter reversed, so that neighbouring tables land on far sets
  function automatic logic [5:0] line_set(input logic [11:0] table_pa, input logic [5:0] line);
    logic [5:0] folded;
    logic [5:0] reversed;
    folded = table_pa[5:0] ^ table_pa[11:6];
    for (int b = 0; b < 6; b++)
      reversed[b] = folded[5 - b];
    return line ^ reversed;
  endfunction

  // Fault syndrome
  function automatic logic [63:0] syndrome(input logic [1:0] stage, input logic [1:0] level,
                                           input logic [2:0] kind, input logic [35:0] ipa);
    logic [63:0] data;
    data = '0;
    data[1:0] = stage;
    data[3:2] = level;
    data[6:4] = kind;
    if (stage == 2'd2)
      data[47:12] = ipa;
    return data;
  endfunction

  // Packed leaf; usable repeats the D stage's checks for a stage-1 level-3 descriptor
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic leaf_t pack_leaf(input logic [63:0] descriptor);
    leaf_t leaf;
    leaf.usable = descriptor[0] & descriptor[1] & descriptor[10] & (descriptor[51:48] == 4'd0);
    leaf.ipa = descriptor[47:12];
    leaf.xn = descriptor[54];
    leaf.pxn = descriptor[53];
    leaf.global_n = descriptor[11];
    leaf.share = descriptor[9:8];
    leaf.access = descriptor[7:6];
    leaf.attribute = descriptor[4:2];
    return leaf;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Output page of a leaf at a level, with the input bits below the block size
  function automatic logic [39:0] leaf_page(input logic [39:0] output_page, input logic [17:0] input_page,
                                            input logic [1:0] level);
    logic [39:0] page;
    page = output_page;
    if (level == 2'd1)
      page[17:0] = input_page[17:0];
    if (level == 2'd2)
      page[8:0] = input_page[8:0];
    return page;
  endfunction

endpackage
