// Two registers of stage-1 level-3 half lines that every lookup compares in its search cycle.
module leaf_registers
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic clear,

  // LOOKUP OF THE SEARCH CYCLE
  input  logic [2:0] lookup_context,
  input  logic [35:0] lookup_page,      // VA(47:12)
  output logic hit,                     // a register holds the page's leaf, usable
  output logic hit_register,
  output leaf_t hit_leaf,

  // USE BY A REGISTER-SHAPE WALK, ONE CYCLE AFTER ITS SEARCH
  input  logic use_valid,
  input  logic use_register,

  // LOAD FROM THE R STAGE, CONFIRMED BY THAT STAGE'S LINE HIT
  input  logic read_load,
  input  logic [2:0] read_context,
  input  logic [33:0] read_key,         // VA(47:14)
  input  logic [255:0] read_half,
  input  logic read_hit
);

  logic [1:0] valid;
  logic [1:0] pending;      // loaded from the SRAM, waiting for the line hit
  logic [2:0] context_tag [2];
  logic [33:0] key [2];
  leaf_t leaf [2][4];
  logic recent;             // the register loaded or used last
  logic confirm;            // line hit of the last R-stage load

  // SEARCH
  logic [1:0] match;
  leaf_t candidate [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      match[r] = valid[r] & (context_tag[r] == lookup_context) & (key[r] == lookup_page[35:2]);
      candidate[r] = leaf[r][lookup_page[1:0]];
    end
  end

  assign hit = (match[0] & candidate[0].usable) | (match[1] & candidate[1].usable);
  assign hit_register = match[1];
  assign hit_leaf = match[1] ? candidate[1] : candidate[0];

  // LOAD TARGET
  // The register that holds the key is loaded again, so a key is never held twice; a pending register
  // is never replaced.
  logic [1:0] same;
  logic target;

  always_comb begin
    for (int r = 0; r < 2; r++)
      same[r] = (valid[r] | pending[r]) & (context_tag[r] == read_context) & (key[r] == read_key);
    if (same[0])
      target = 1'b0;
    else if (same[1])
      target = 1'b1;
    else if (pending[0])
      target = 1'b1;
    else if (pending[1])
      target = 1'b0;
    else if (~valid[0])
      target = 1'b0;
    else if (~valid[1])
      target = 1'b1;
    else
      target = ~recent;
  end

  // VALID AND PENDING
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      valid <= 2'b00;
      pending <= 2'b00;
    end
    else begin
      for (int r = 0; r < 2; r++) begin
        if (read_load & (target == 1'(r))) begin
          valid[r] <= 1'b0;
          pending[r] <= 1'b1;
        end
        else begin
          valid[r] <= valid[r] | (pending[r] & confirm);
          pending[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      recent <= 1'b0;
    else if (use_valid)
      recent <= use_register;
    else if (read_load)
      recent <= target;
  end

  always_ff @(posedge clk) begin
    confirm <= read_hit;
  end

  // CONTENTS
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (read_load & (target == 1'(r))) begin
        context_tag[r] <= read_context;
        key[r] <= read_key;
        for (int w = 0; w < 4; w++)
          leaf[r][w] <= pack_leaf(read_half[64 * w +: 64]);
      end
    end
  end

endmodule
