// Picks one lookup a cycle, round robin over the cores, then over the prefetch proposals.
module lookup_arbiter #(
  parameter int COPIES = 3
) (
  input  logic clk,
  input  logic reset,

  // DEMAND CANDIDATES
  input  logic [3:0] candidate_valid,
  input  logic [1:0] candidate_slot [4],
  input  logic [15:0] candidate_vmid [4],
  input  logic [15:0] candidate_asid [4],
  input  logic [35:0] candidate_page [4],
  input  logic [3:0] candidate_again,
  output logic [3:0] grant,

  // PREFETCH PROPOSALS
  input  logic [3:0] prefetch_valid,
  input  logic [15:0] prefetch_vmid [4],
  input  logic [15:0] prefetch_asid [4],
  input  logic [35:0] prefetch_page [4],
  output logic [3:0] prefetch_taken,

  // ROOM IN THE WALK TABLE
  input  logic room,
  input  logic prefetch_room,

  // LOOKUP REGISTER
  output logic lookup_valid,
  output logic lookup_demand,
  output logic [1:0] lookup_core,
  output logic [1:0] lookup_slot,
  output logic [15:0] lookup_vmid,
  output logic [15:0] lookup_asid,
  output logic [35:0] lookup_page,
  output logic lookup_again,

  // COMPARAND COPIES, ONE FOR EACH GROUP OF WALK-TABLE ENTRIES
  output logic [COPIES-1:0][15:0] copy_vmid,
  output logic [COPIES-1:0][15:0] copy_asid,
  output logic [COPIES-1:0][35:0] copy_page
);

  logic [1:0] demand_pointer;
  logic [1:0] prefetch_pointer;

  // Round robin from a pointer over four requesters
  function automatic logic [3:0] pick(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] chosen;
    logic found;
    chosen = 4'd0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] index;
      index = pointer + 2'(k);
      if (!found && request[index]) begin
        chosen[index] = 1'b1;
        found = 1'b1;
      end
    end
    return chosen;
  endfunction

  function automatic logic [1:0] encode(input logic [3:1] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  logic [3:0] demand_pick;
  logic [3:0] prefetch_pick;
  logic any_demand;
  logic take_demand;
  logic take_prefetch;
  logic [1:0] demand_core;
  logic [1:0] prefetch_core;

  assign demand_pick = pick(candidate_valid, demand_pointer);
  assign prefetch_pick = pick(prefetch_valid, prefetch_pointer);
  assign any_demand = |candidate_valid;
  assign take_demand = any_demand & room;
  assign take_prefetch = ~any_demand & (|prefetch_valid) & room & prefetch_room;
  assign demand_core = encode(demand_pick[3:1]);
  assign prefetch_core = encode(prefetch_pick[3:1]);
  assign grant = demand_pick & {4{take_demand}};
  assign prefetch_taken = prefetch_pick & {4{take_prefetch}};

  always_ff @(posedge clk) begin
    if (reset) begin
      demand_pointer <= 2'd0;
      prefetch_pointer <= 2'd0;
      lookup_valid <= 1'b0;
    end
    else begin
      lookup_valid <= take_demand | take_prefetch;
      if (take_demand)
        demand_pointer <= demand_core + 2'd1;
      if (take_prefetch)
        prefetch_pointer <= prefetch_core + 2'd1;
    end
  end

  // Kept apart from the copies below, which would otherwise absorb it
  (* keep *)
  always_ff @(posedge clk) begin
    if (take_demand) begin
      lookup_demand <= 1'b1;
      lookup_core <= demand_core;
      lookup_slot <= candidate_slot[demand_core];
      lookup_vmid <= candidate_vmid[demand_core];
      lookup_asid <= candidate_asid[demand_core];
      lookup_page <= candidate_page[demand_core];
      lookup_again <= candidate_again[demand_core];
    end
    else if (take_prefetch) begin
      lookup_demand <= 1'b0;
      lookup_core <= prefetch_core;
      lookup_slot <= 2'd0;
      lookup_vmid <= prefetch_vmid[prefetch_core];
      lookup_asid <= prefetch_asid[prefetch_core];
      lookup_page <= prefetch_page[prefetch_core];
      lookup_again <= 1'b0;
    end
  end

  // The copies carry a keep attribute, because synthesis would merge equal registers back into
  // one that drives every walk-table entry. Each copy has its own process, since equal bits of one
  // register are merged even with the attribute.
  for (genvar g = 0; g < COPIES; g++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (take_demand) begin
        copy_vmid[g] <= candidate_vmid[demand_core];
        copy_asid[g] <= candidate_asid[demand_core];
        copy_page[g] <= candidate_page[demand_core];
      end
      else if (take_prefetch) begin
        copy_vmid[g] <= prefetch_vmid[prefetch_core];
        copy_asid[g] <= prefetch_asid[prefetch_core];
        copy_page[g] <= prefetch_page[prefetch_core];
      end
    end
  end

endmodule
