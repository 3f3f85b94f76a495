// Registers a TLBI, gives the searches their comparand and mask, and answers inv_ready.
module inval_port #(
  parameter int COPIES = 3
) (
  input  logic clk_free,
  input  logic clk,
  input  logic reset,
  input  logic ready_reset,     // rises a cycle ahead of reset, so inv_ready is low at reset's first edge

  // PINS
  input  logic inv_valid,
  output logic inv_ready,
  input  logic [2:0] inv_op,
  input  logic [15:0] inv_vmid,
  input  logic [15:0] inv_asid,
  input  logic [35:0] inv_addr,

  // OFFERED TRANSLATIONS THAT THE TLBI MATCHES
  input  logic [3:0] offered_match,

  // REGISTERED TLBI
  output logic search,
  output logic active,
  output logic [2:0] op,
  output logic [15:0] vmid,
  output logic [15:0] asid,
  output logic [35:0] page,
  output logic compare_vmid,
  output logic compare_asid,
  output logic clear_both,
  output logic stage1_clear_all,
  output logic stage1_clear_set,
  output logic stage2_clear_all,
  output logic stage2_clear_set,
  output logic [6:0] clear_index,

  // KEY COPIES, ONE FOR EACH GROUP OF WALK-TABLE ENTRIES
  output logic [COPIES-1:0] copy_search,
  output logic [COPIES-1:0] copy_compare_vmid,
  output logic [COPIES-1:0] copy_compare_asid,
  output logic [COPIES-1:0][15:0] copy_vmid,
  output logic [COPIES-1:0][15:0] copy_asid,

  output logic busy,
  output logic event_accept
);

  // INPUT REGISTER
  logic in_valid;
  logic [2:0] in_op;
  logic [15:0] in_vmid;
  logic [15:0] in_asid;
  logic [35:0] in_addr;

  always_ff @(posedge clk_free) begin
    in_op <= inv_op;
    in_vmid <= inv_vmid;
    in_asid <= inv_asid;
    in_addr <= inv_addr;
  end

  always_ff @(posedge clk_free) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= inv_valid;
  end

  // TLBI REGISTER
  // inv_ready is high for one cycle only: inv_valid stays high until the transfer, so that cycle ends
  // with the transfer. The input register then still shows the TLBI just taken, which is skipped.
  logic pending;
  logic searched;
  logic taken_last;
  logic seen;

  assign seen = in_valid & ~pending & ~taken_last;

  // These registers and the ones below are kept apart from the key copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      search <= 1'b0;
      searched <= 1'b0;
      taken_last <= 1'b0;
    end
    else begin
      taken_last <= inv_ready;
      search <= seen;
      if (seen)
        pending <= 1'b1;
      else if (inv_ready)
        pending <= 1'b0;
      if (search)
        searched <= 1'b1;
      else if (inv_ready)
        searched <= 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (ready_reset)
      inv_ready <= 1'b0;
    else
      inv_ready <= active & ~inv_ready & ~(|offered_match);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (seen) begin
      op <= in_op;
      vmid <= in_vmid;
      asid <= in_asid;
      page <= in_addr;
    end
  end

  assign active = search | searched;

  // Kept apart in synthesis like the lookup comparand's copies
  for (genvar g = 0; g < COPIES; g++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        copy_search[g] <= 1'b0;
      else
        copy_search[g] <= seen;
      if (seen) begin
        copy_vmid[g] <= in_vmid;
        copy_asid[g] <= in_asid;
        copy_compare_vmid[g] <= (in_op >= 3'd1) & (in_op <= 3'd5);
        copy_compare_asid[g] <= in_op == 3'd2;
      end
    end
  end

  // MASKS AND CLEARS
  always_comb begin
    compare_vmid = (op >= 3'd1) & (op <= 3'd5);
    compare_asid = op == 3'd2;
    clear_both = ~((op >= 3'd3) & (op <= 3'd5));
    stage1_clear_all = search & (clear_both | (op == 3'd5));
    stage1_clear_set = search & ((op == 3'd3) | (op == 3'd4));
    stage2_clear_all = search & clear_both;
    stage2_clear_set = search & (op == 3'd5);
  end

  assign clear_index = page[15:9];
  assign busy = in_valid | pending | taken_last;
  assign event_accept = inv_ready;

endmodule
