// AXI4-Lite register slave on clk_csr: predictor controls, context base, counter control and reads.
module csr_slave #(
  parameter int WALK_ENTRIES = 32
) (
  input  logic clk_csr,
  input  logic reset,           // the ready outputs; the other registers enter reset a clk_csr cycle later

  // AXI4-LITE
  input  logic csr_awvalid,
  output logic csr_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] csr_awaddr,   // bits 1:0 unused, byte lanes come from wstrb
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic csr_wvalid,
  output logic csr_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,    // bits 31:16 and strobes 3:2 reach no writable field
  input  logic [3:0] csr_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,

  // CONTROLS
  output logic [3:0] predictor_enable,
  output logic [1:0] threshold,
  output logic [15:0] context_base,
  output logic counter_freeze,
  output logic counter_clear,

  // STATUS AND COUNTERS
  input  logic [15*32-1:0] counters,
  input  logic core_in_reset,
  input  logic idle
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] CTX_BASE_WORD = 10'h002;
  localparam logic [9:0] COUNTER_CTRL_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [5:0] COUNT_BLOCK = 6'h04;      // 0x100 to 0x13C
  localparam logic [3:0] COUNT_LAST = 4'd14;

  localparam logic [31:0] ID_VALUE = {24'h505457, 8'(WALK_ENTRIES)};

  // RESET
  // The registers behind the readies enter reset one clk_csr cycle after the readies and leave it
  // with them, so each ready is already low in the clk_csr cycle that ends at the first edge at
  // which that logic is in reset.
  logic reset_last;
  logic logic_reset;

  always_ff @(posedge clk_csr) begin
    reset_last <= reset;
  end

  assign logic_reset = reset & reset_last;

  // WRITE ADDRESS AND DATA
  logic write_address_held;
  logic write_data_held;
  logic [9:0] write_word;
  logic [15:0] write_data;
  logic [1:0] write_strobe;
  logic write_fire;

  assign write_fire = write_address_held & write_data_held;

  always_ff @(posedge clk_csr) begin
    if (logic_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end
    else begin
      if (csr_awvalid & csr_awready)
        write_address_held <= 1'b1;
      else if (write_fire)
        write_address_held <= 1'b0;

      if (csr_wvalid & csr_wready)
        write_data_held <= 1'b1;
      else if (write_fire)
        write_data_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (csr_awvalid & csr_awready)
      write_word <= csr_awaddr[11:2];
  end

  always_ff @(posedge clk_csr) begin
    if (csr_wvalid & csr_wready) begin
      write_data <= csr_wdata[15:0];
      write_strobe <= csr_wstrb[1:0];
    end
  end

  // Write decode
  logic write_ctrl;
  logic write_context_base;
  logic write_counter_ctrl;
  logic write_mapped;

  assign write_ctrl = write_word == CTRL_WORD;
  assign write_context_base = write_word == CTX_BASE_WORD;
  assign write_counter_ctrl = write_word == COUNTER_CTRL_WORD;
  assign write_mapped = (write_word <= STATUS_WORD)
                      | ((write_word[9:4] == COUNT_BLOCK) & (write_word[3:0] <= COUNT_LAST));

  // WRITE RESPONSE
  // One write at a time: each ready drops at its own transfer and returns once the response is taken
  always_ff @(posedge clk_csr) begin
    if (logic_reset) begin
      csr_bvalid <= 1'b0;
      csr_bresp <= OKAY;
    end
    else if (write_fire) begin
      csr_bvalid <= 1'b1;
      csr_bresp <= write_mapped ? OKAY : SLVERR;
    end
    else if (csr_bready)
      csr_bvalid <= 1'b0;
  end

  always_ff @(posedge clk_csr) begin
    if (reset) begin
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
    end
    else begin
      csr_awready <= ~write_address_held & ~(csr_awvalid & csr_awready) & ~csr_bvalid;
      csr_wready <= ~write_data_held & ~(csr_wvalid & csr_wready) & ~csr_bvalid;
    end
  end

  // REGISTERS
  always_ff @(posedge clk_csr) begin
    if (logic_reset) begin
      predictor_enable <= 4'hF;
      threshold <= 2'd2;
      context_base <= 16'd0;
      counter_freeze <= 1'b0;
      counter_clear <= 1'b0;
    end
    else begin
      if (write_fire & write_ctrl & write_strobe[0]) begin
        predictor_enable <= write_data[3:0];
        threshold <= write_data[5:4];
      end

      if (write_fire & write_context_base & write_strobe[0])
        context_base[7:0] <= write_data[7:0];

      if (write_fire & write_context_base & write_strobe[1])
        context_base[15:8] <= write_data[15:8];

      if (write_fire & write_counter_ctrl & write_strobe[0])
        counter_freeze <= write_data[0];

      counter_clear <= write_fire & write_counter_ctrl & write_strobe[0] & write_data[1];
    end
  end

  // READ ADDRESS
  logic read_address_held;
  logic [9:0] read_word;

  always_ff @(posedge clk_csr) begin
    if (logic_reset)
      read_address_held <= 1'b0;
    else
      read_address_held <= csr_arvalid & csr_arready;
  end

  always_ff @(posedge clk_csr) begin
    if (csr_arvalid & csr_arready)
      read_word <= csr_araddr[11:2];
  end

  // Read decode
  // The counters come from clk_core registers. Both clocks come from one root, so they are
  // sampled directly at the clk_csr edge.
  logic [31:0] read_value;
  logic read_mapped;

  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (read_word)
      ID_WORD:
        read_value = ID_VALUE;
      CTRL_WORD:
        read_value = {26'd0, threshold, predictor_enable};
      CTX_BASE_WORD:
        read_value = {16'd0, context_base};
      COUNTER_CTRL_WORD:
        read_value = {31'd0, counter_freeze};
      STATUS_WORD:
        read_value = {30'd0, idle, core_in_reset};
      default:
        if ((read_word[9:4] == COUNT_BLOCK) & (read_word[3:0] <= COUNT_LAST))
          read_value = counters[32*read_word[3:0] +: 32];
        else
          read_mapped = 1'b0;
    endcase
  end

  // READ DATA
  always_ff @(posedge clk_csr) begin
    if (logic_reset) begin
      csr_rvalid <= 1'b0;
      csr_rresp <= OKAY;
    end
    else if (read_address_held) begin
      csr_rvalid <= 1'b1;
      csr_rresp <= read_mapped ? OKAY : SLVERR;
    end
    else if (csr_rready)
      csr_rvalid <= 1'b0;
  end

  always_ff @(posedge clk_csr) begin
    if (read_address_held)
      csr_rdata <= read_value;
  end

  always_ff @(posedge clk_csr) begin
    if (reset)
      csr_arready <= 1'b0;
    else
      csr_arready <= ~(csr_arvalid & csr_arready) & ~read_address_held & ~csr_rvalid;
  end

endmodule
