`timescale 1ns/1ps

module ptw_tb;

  import ptw_model::*;
  import ptw_env::*;

  // PORTS

  logic clk;
  logic rst_core_n;
  logic rst_csr_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic core_req_valid [4];
  logic core_req_ready [4];
  logic [15:0] core_req_vmid [4];
  logic [15:0] core_req_asid [4];
  logic [47:0] core_req_va [4];
  logic [11:0] core_req_pc_hash [4];
  logic [3:0] core_req_id [4];
  logic core_rsp_valid [4];
  logic core_rsp_ready [4];
  logic [3:0] core_rsp_id [4];
  logic core_rsp_fault [4];
  logic [63:0] core_rsp_data [4];

  logic l2_req_valid;
  logic l2_req_ready;
  logic [51:6] l2_req_pa;
  logic [5:0] l2_req_tag;
  logic l2_rsp_valid;
  logic l2_rsp_ready;
  logic [5:0] l2_rsp_tag;
  logic [511:0] l2_rsp_data;
  logic l2_rsp_error;

  logic inv_valid;
  logic inv_ready;
  logic [2:0] inv_op;
  logic [15:0] inv_vmid;
  logic [15:0] inv_asid;
  logic [47:12] inv_addr;

  logic csr_awvalid;
  logic csr_awready;
  logic [11:0] csr_awaddr;
  logic csr_wvalid;
  logic csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_bvalid;
  logic csr_bready;
  logic [1:0] csr_bresp;
  logic csr_arvalid;
  logic csr_arready;
  logic [11:0] csr_araddr;
  logic csr_rvalid;
  logic csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_phase;

  ptw dut (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .rst_csr_n        (rst_csr_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .core0_req_valid  (core_req_valid[0]),
    .core0_req_ready  (core_req_ready[0]),
    .core0_req_vmid   (core_req_vmid[0]),
    .core0_req_asid   (core_req_asid[0]),
    .core0_req_va     (core_req_va[0]),
    .core0_req_pc_hash(core_req_pc_hash[0]),
    .core0_req_id     (core_req_id[0]),
    .core1_req_valid  (core_req_valid[1]),
    .core1_req_ready  (core_req_ready[1]),
    .core1_req_vmid   (core_req_vmid[1]),
    .core1_req_asid   (core_req_asid[1]),
    .core1_req_va     (core_req_va[1]),
    .core1_req_pc_hash(core_req_pc_hash[1]),
    .core1_req_id     (core_req_id[1]),
    .core2_req_valid  (core_req_valid[2]),
    .core2_req_ready  (core_req_ready[2]),
    .core2_req_vmid   (core_req_vmid[2]),
    .core2_req_asid   (core_req_asid[2]),
    .core2_req_va     (core_req_va[2]),
    .core2_req_pc_hash(core_req_pc_hash[2]),
    .core2_req_id     (core_req_id[2]),
    .core3_req_valid  (core_req_valid[3]),
    .core3_req_ready  (core_req_ready[3]),
    .core3_req_vmid   (core_req_vmid[3]),
    .core3_req_asid   (core_req_asid[3]),
    .core3_req_va     (core_req_va[3]),
    .core3_req_pc_hash(core_req_pc_hash[3]),
    .core3_req_id     (core_req_id[3]),
    .core0_rsp_valid  (core_rsp_valid[0]),
    .core0_rsp_ready  (core_rsp_ready[0]),
    .core0_rsp_id     (core_rsp_id[0]),
    .core0_rsp_fault  (core_rsp_fault[0]),
    .core0_rsp_data   (core_rsp_data[0]),
    .core1_rsp_valid  (core_rsp_valid[1]),
    .core1_rsp_ready  (core_rsp_ready[1]),
    .core1_rsp_id     (core_rsp_id[1]),
    .core1_rsp_fault  (core_rsp_fault[1]),
    .core1_rsp_data   (core_rsp_data[1]),
    .core2_rsp_valid  (core_rsp_valid[2]),
    .core2_rsp_ready  (core_rsp_ready[2]),
    .core2_rsp_id     (core_rsp_id[2]),
    .core2_rsp_fault  (core_rsp_fault[2]),
    .core2_rsp_data   (core_rsp_data[2]),
    .core3_rsp_valid  (core_rsp_valid[3]),
    .core3_rsp_ready  (core_rsp_ready[3]),
    .core3_rsp_id     (core_rsp_id[3]),
    .core3_rsp_fault  (core_rsp_fault[3]),
    .core3_rsp_data   (core_rsp_data[3]),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_pa        (l2_req_pa),
    .l2_req_tag       (l2_req_tag),
    .l2_rsp_valid     (l2_rsp_valid),
    .l2_rsp_ready     (l2_rsp_ready),
    .l2_rsp_tag       (l2_rsp_tag),
    .l2_rsp_data      (l2_rsp_data),
    .l2_rsp_error     (l2_rsp_error),
    .inv_valid        (inv_valid),
    .inv_ready        (inv_ready),
    .inv_op           (inv_op),
    .inv_vmid         (inv_vmid),
    .inv_asid         (inv_asid),
    .inv_addr         (inv_addr),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .csr_phase        (csr_phase)
  );

  // CLOCK

  real period_ns;
  real half_period_ns;
  longint edge_count;

  initial begin
    clk = 0;
    edge_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    half_period_ns = period_ns / 2.0;
    forever begin
      #(half_period_ns);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  // BENCH STATE

  environment env;
  string test_name;
  int seed;
  bit core_drive_previous;
  bit csr_drive_previous;
  bit joint_previous;
  bit [47:0] csr_outputs_previous;
  longint csr_ready_edge;            // clk_csr edges of the csr reset, 0 until seen
  longint csr_logic_edge;
  longint csr_ready_release_edge;

  // feeds for the workload streams
  bit stream_on;
  int stream_index [4];
  int stream_passes [4];
  request first_pass [$];    // requests of every stream's first pass
  u64 stream_va [4][$];
  int stream_vmid [4];
  int stream_asid [4];
  int stream_pc [4];

  // CYCLE TICK

  // Everything the bench sees and drives happens here, half a cycle after each rising edge:
  // outputs are stable, and what is driven now is sampled at the next edge.
  function automatic void reset_bookkeeping(longint n);
    bit joint;
    if (env.core_reset_drive && !core_drive_previous) begin
      env.core_assert_tick = n;
      foreach (env.cores[i]) begin
        env.cores[i].drop_all();
        env.cores[i].in_reset = 1;
      end
      if (!env.inv.keep_over_reset)
        env.inv.drop_all();
      env.inv.in_reset = 1;
      env.l2.mark_before_reset();
    end
    if (!env.core_reset_drive && core_drive_previous) begin
      env.core_release_tick = n;
      foreach (env.cores[i])
        env.cores[i].in_reset = 0;
      env.inv.in_reset = 0;
    end
    if (env.csr_reset_drive && !csr_drive_previous) begin
      env.csr_assert_tick = n;
      if (!env.csr.keep_over_reset)
        env.csr.abort_all();
      env.csr.in_reset = 1;
      env.csr_reset_values();
      csr_ready_edge = 0;
      csr_logic_edge = 0;
    end
    if (!env.csr_reset_drive && csr_drive_previous) begin
      env.csr_release_tick = n;
      env.csr.in_reset = 0;
      csr_ready_release_edge = 0;
      if (env.csr.keep_over_reset) begin
        env.csr.release_kept();
        env.csr_reset_values();
      end
    end
    joint = env.core_reset_drive && env.csr_reset_drive;
    if (joint && !joint_previous)
      env.l2.flush();
    env.l2.in_reset = joint;
    if (joint)
      env.joint_last_tick = n;
    core_drive_previous = env.core_reset_drive;
    csr_drive_previous = env.csr_reset_drive;
    joint_previous = joint;
    env.exempt_core = env.core_reset_drive || n <= env.core_release_tick + 4;
    env.exempt_csr = env.csr_reset_drive || n <= env.csr_release_tick + 8;
    env.exempt_phase = joint || n <= env.joint_last_tick + 8;
  endfunction

  // The csr readies take the reset at the first clk_csr edge at least four edges after the pin is first
  // sampled low, and the csr logic at the next clk_csr edge. After the release the readies may rise at
  // the first clk_csr edge at least four edges on, at which the csr logic is out of reset.
  function automatic void csr_reset_edges(longint n);
    bit csr_edge;
    csr_edge = env.last_phase;
    if (env.csr_reset_drive && csr_edge && n >= env.csr_assert_tick + 4) begin
      if (csr_ready_edge == 0)
        csr_ready_edge = n;
      else if (csr_logic_edge == 0)
        csr_logic_edge = n;
    end
    if (!env.csr_reset_drive && csr_edge && n >= env.csr_release_tick + 4 && csr_ready_release_edge == 0)
      csr_ready_release_edge = n;
  endfunction

  // Core readies are low from the edge before the core logic's first reset edge (A + 4), valids from
  // that edge. After a release at R the logic is out of reset from R + 3, and the readies may rise there.
  function automatic void port_checks(longint n);
    bit core_long;
    bit core_ready_low;
    bit core_valid_low;
    bit csr_long;
    bit csr_ready_low;
    bit csr_valid_low;
    bit [47:0] csr_outputs;
    core_long = env.core_release_tick >= env.core_assert_tick + 5;
    core_ready_low = (env.core_reset_drive && n >= env.core_assert_tick + 3) ||
                     (!env.core_reset_drive && n <= env.core_release_tick + 2 && core_long);
    core_valid_low = (env.core_reset_drive && n >= env.core_assert_tick + 4) ||
                     (!env.core_reset_drive && n <= env.core_release_tick + 2 && core_long);
    if (core_ready_low) begin
      foreach (core_req_ready[i])
        if (core_req_ready[i])
          env.fail($sformatf("core %0d req_ready high in the core reset", i));
      if (l2_rsp_ready || inv_ready)
        env.fail("l2_rsp_ready or inv_ready high in the core reset");
    end
    if (core_valid_low) begin
      foreach (core_rsp_valid[i])
        if (core_rsp_valid[i])
          env.fail($sformatf("core %0d rsp_valid high in the core reset", i));
      if (l2_req_valid)
        env.fail("l2_req_valid high in the core reset");
    end

    csr_reset_edges(n);
    csr_long = csr_logic_edge != 0;
    csr_ready_low = (env.csr_reset_drive && csr_ready_edge != 0) ||
                    (!env.csr_reset_drive && csr_long && csr_ready_release_edge == 0);
    csr_valid_low = (env.csr_reset_drive && csr_logic_edge != 0) ||
                    (!env.csr_reset_drive && csr_long && csr_ready_release_edge == 0);
    if (csr_ready_low && (csr_awready || csr_wready || csr_arready))
      env.fail("AXI4-Lite ready high in the csr reset");
    if (csr_valid_low && (csr_bvalid || csr_rvalid))
      env.fail("AXI4-Lite valid high in the csr reset");

    // clk_csr rises every second edge, and csr_phase marks the cycle before it
    csr_outputs = {csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rresp, csr_rdata, 7'd0};
    if (!env.exempt_phase && env.phase_known) begin
      if (csr_phase == env.last_phase)
        env.fail($sformatf("csr_phase did not alternate (%0d twice)", csr_phase));
      if (csr_outputs != csr_outputs_previous && !env.last_phase)
        env.fail("AXI4-Lite outputs changed at a clk edge that is not a clk_csr edge");
    end
    env.phase_known = !env.exempt_phase;
    env.last_phase = csr_phase;
    csr_outputs_previous = csr_outputs;

    if (n > env.edge_limit) begin
      env.fail($sformatf("watchdog: run longer than %0d cycles", env.edge_limit));
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void drive_ports();
    rst_core_n = !env.core_reset_drive;
    rst_csr_n = !env.csr_reset_drive;
    foreach (env.cores[i]) begin
      core_req_valid[i] = env.cores[i].req_valid;
      core_req_vmid[i] = env.cores[i].req_vmid[15:0];
      core_req_asid[i] = env.cores[i].req_asid[15:0];
      core_req_va[i] = env.cores[i].req_va[47:0];
      core_req_pc_hash[i] = env.cores[i].req_pc_hash[11:0];
      core_req_id[i] = env.cores[i].req_id[3:0];
      core_rsp_ready[i] = env.cores[i].rsp_ready;
    end
    l2_req_ready = env.l2.req_ready;
    l2_rsp_valid = env.l2.rsp_valid;
    l2_rsp_tag = env.l2.rsp_tag[5:0];
    l2_rsp_data = env.l2.rsp_data;
    l2_rsp_error = env.l2.rsp_error;
    inv_valid = env.inv.valid;
    inv_op = env.inv.current.op[2:0];
    inv_vmid = env.inv.current.vmid[15:0];
    inv_asid = env.inv.current.asid[15:0];
    inv_addr = env.inv.current.address[35:0];
    csr_awvalid = env.csr.awvalid;
    csr_awaddr = env.csr.awaddr[11:0];
    csr_wvalid = env.csr.wvalid;
    csr_wdata = env.csr.wdata;
    csr_wstrb = env.csr.wstrb[3:0];
    csr_bready = env.csr.bready;
    csr_arvalid = env.csr.arvalid;
    csr_araddr = env.csr.araddr[11:0];
    csr_rready = env.csr.rready;
  endfunction

  always @(negedge clk) begin
    if (env != null) begin
      env.cycle = edge_count;
      reset_bookkeeping(edge_count);
      watch_pins(edge_count);
      env.inv.step(inv_ready);
      env.l2.step(l2_req_valid, l2_req_pa, l2_req_tag, l2_rsp_ready);
      foreach (env.cores[i])
        env.cores[i].step(core_req_ready[i], core_rsp_valid[i], core_rsp_id[i], core_rsp_fault[i], core_rsp_data[i]);
      env.csr.step(csr_phase, csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rdata, csr_rresp);
      port_checks(edge_count);
      env.stall_check();
      drive_ports();
      env.version_previous = env.memory.version;
    end
  end

  // WORKLOAD STREAMS

  // Cores 0 and 1 walk one page sequence in step, cores 2 and 3 another
  always @(posedge clk) begin
    if (stream_on) begin
      for (int pair = 0; pair < 4; pair += 2) begin
        if (env.cores[pair].queue.size() < 2 && env.cores[pair + 1].queue.size() < 2) begin
          for (int c = pair; c < pair + 2; c++) begin
            request r;
            r = send(c, stream_vmid[c], stream_asid[c], stream_va[c][stream_index[c]], stream_pc[c]);
            if (stream_passes[c] == 0)
              first_pass.push_back(r);
          end
          for (int c = pair; c < pair + 2; c++) begin
            stream_index[c] = (stream_index[c] + 1) % stream_va[c].size();
            if (stream_index[c] == 0)
              stream_passes[c]++;
          end
        end
      end
    end
  end

  // BASIC STEPS

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic request send(int core, int vmid, int asid, u64 va, int pc_hash = 0);
    request r;
    r = new(core, vmid, asid, va & 64'h0000_FFFF_FFFF_FFFF, pc_hash);
    env.cores[core].queue.push_back(r);
    return r;
  endfunction

  task automatic wait_request(request r, int limit = 20000);
    int waited;
    waited = 0;
    while (!r.done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        env.fail($sformatf("core %0d request for va %h not answered in %0d cycles", r.core, r.va, limit));
        return;
      end
    end
  endtask

  task automatic wait_sent(request r, int limit = 5000);
    int waited;
    waited = 0;
    while (!r.sent && !r.done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        env.fail($sformatf("core %0d request for va %h not accepted in %0d cycles", r.core, r.va, limit));
        return;
      end
    end
  endtask

  // Every request answered and every TLBI accepted
  task automatic drain(int limit = 30000);
    int waited;
    bit busy;
    waited = 0;
    forever begin
      busy = env.inv.pending() != 0;
      foreach (env.cores[i])
        if (env.cores[i].pending() != 0)
          busy = 1;
      if (!busy)
        break;
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        env.fail($sformatf("requests still outstanding after %0d cycles", limit));
        foreach (env.cores[i])
          $display("  core %0d pending %0d", i, env.cores[i].pending());
        $display("  TLBI pending %0d, L2 reads outstanding %0d", env.inv.pending(), env.l2.outstanding());
        return;
      end
    end
  endtask

  // Drained, and no L2 read outstanding either
  task automatic settle(int limit = 30000);
    int waited;
    drain(limit);
    waited = 0;
    while (env.l2.outstanding() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        env.fail("L2 reads still outstanding");
        return;
      end
    end
    cycles(4);
  endtask

  task automatic wait_read(u64 line, longint after_edge, output bit seen, input int limit = 2000);
    int waited;
    waited = 0;
    seen = 0;
    while (env.reads.count_in(line, after_edge, 64'h7FFF_FFFF_FFFF_FFFF) == 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        return;
    end
    seen = 1;
  endtask

  // First L2 read of a line issued after an edge: its issue edge, or -1, and its tag
  function automatic longint first_read_after(u64 line, longint after_edge, output int tag);
    l2_read_t line_reads [$];
    tag = -1;
    if (!env.reads.reads.exists(line))
      return -1;
    line_reads = env.reads.reads[line];
    foreach (line_reads[i])
      if (line_reads[i].issue_edge > after_edge) begin
        tag = line_reads[i].tag;
        return line_reads[i].issue_edge;
      end
    return -1;
  endfunction

  // L2 reads issued at edges from first to last
  function automatic int reads_between(longint first, longint last);
    int count;
    l2_read_t line_reads [$];
    count = 0;
    foreach (env.reads.reads[line]) begin
      line_reads = env.reads.reads[line];
      foreach (line_reads[i])
        if (line_reads[i].issue_edge >= first && line_reads[i].issue_edge <= last)
          count++;
    end
    return count;
  endfunction

  function automatic void l2_mode(int latency_min, int latency_max, int ready_percent, int gap_percent, bit in_order);
    env.l2.latency_min = latency_min;
    env.l2.latency_max = latency_max;
    env.l2.ready_percent = ready_percent;
    env.l2.gap_percent = gap_percent;
    env.l2.in_order = in_order;
  endfunction

  function automatic void core_mode(int ready_percent, int gap_percent);
    foreach (env.cores[i]) begin
      env.cores[i].ready_percent = ready_percent;
      env.cores[i].gap_percent = gap_percent;
    end
  endfunction

  // TLBI

  function automatic void tlbi(int op, int vmid, int asid, u64 address);
    tlbi_t t;
    t.op = op;
    t.vmid = vmid;
    t.asid = asid;
    t.address = address & 64'hF_FFFF_FFFF;
    t.seen_edge = 0;
    t.seen_version = 0;
    t.transfer_edge = 0;
    env.inv.queue.push_back(t);
  endfunction

  task automatic wait_tlbi(int limit = 5000);
    int waited;
    waited = 0;
    while (env.inv.pending() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        env.fail("TLBI not accepted");
        return;
      end
    end
  endtask

  function automatic tlbi_t last_tlbi();
    return env.tlbis[env.tlbis.size() - 1];
  endfunction

  // AXI4-LITE

  task automatic wait_csr(csr_operation operation, int limit = 2000);
    int waited;
    waited = 0;
    while (!operation.done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        env.fail($sformatf("AXI4-Lite %s of %h not finished", operation.write ? "write" : "read", operation.address));
        return;
      end
    end
  endtask

  function automatic csr_operation csr_write_start(int address, int data, int strobe = 15, int order = 2, int delay = 0);
    csr_operation operation;
    operation = new(1, address, data, strobe);
    operation.order = order;
    operation.response_delay = delay;
    env.csr.write_queue.push_back(operation);
    return operation;
  endfunction

  function automatic csr_operation csr_read_start(int address, int delay = 0);
    csr_operation operation;
    operation = new(0, address, 0, 0);
    operation.response_delay = delay;
    env.csr.read_queue.push_back(operation);
    return operation;
  endfunction

  task automatic csr_write(int address, int data, output int response, input int strobe = 15, input int order = 2,
                           input int delay = 0);
    csr_operation operation;
    operation = csr_write_start(address, data, strobe, order, delay);
    wait_csr(operation);
    response = operation.aborted ? -1 : operation.response;
  endtask

  task automatic csr_read(int address, output int data, output int response, input int delay = 0);
    csr_operation operation;
    operation = csr_read_start(address, delay);
    wait_csr(operation);
    data = operation.read_data;
    response = operation.aborted ? -1 : operation.response;
  endtask

  task automatic csr_set(int address, int data);
    int response;
    csr_write(address, data, response);
    if (response != 0)
      env.fail($sformatf("write of %h to CSR %h got response %0d", data, address, response));
  endtask

  task automatic csr_expect(int address, int expected, int mask = 32'hFFFF_FFFF, string what = "");
    int data;
    int response;
    csr_read(address, data, response);
    if (response != 0)
      env.fail($sformatf("read of CSR %h (%s) got response %0d", address, what, response));
    else if ((data & mask) != (expected & mask))
      env.fail($sformatf("CSR %h (%s) read %h, expected %h under mask %h", address, what, data, expected, mask));
  endtask

  task automatic read_counters(output int values [15]);
    int response;
    for (int n = 0; n < 15; n++) begin
      csr_read(12'h100 + 4 * n, values[n], response);
      if (response != 0)
        env.fail($sformatf("read of COUNT%0d got response %0d", n, response));
    end
  endtask

  // RESETS

  task automatic core_reset(int length = 16);
    env.core_reset_drive = 1;
    cycles(length);
    env.core_reset_drive = 0;
  endtask

  task automatic csr_reset(int length = 16);
    env.csr_reset_drive = 1;
    cycles(length);
    env.csr_reset_drive = 0;
  endtask

  task automatic joint_reset(int length = 16);
    env.core_reset_drive = 1;
    env.csr_reset_drive = 1;
    cycles(length);
    env.core_reset_drive = 0;
    env.csr_reset_drive = 0;
  endtask

  // ADDRESS SPACES

  typedef struct {
    int vmid;
    int asid;
    u64 va;
    u64 ipa;
    u64 leaf_address;      // stage-1 leaf descriptor
    u64 stage2_address;    // stage-2 leaf descriptor of the output IPA
  } page_t;

  function automatic page_t make_page(int vmid, int asid, u64 va);
    page_t page;
    page.vmid = vmid;
    page.asid = asid;
    page.va = va;
    page.ipa = env.builder.data_ipa(vmid, 3);
    env.builder.stage2_map(vmid, page.ipa, env.builder.frame(), 3);
    page.leaf_address = env.builder.stage1_slot(vmid, asid, va, 3);
    env.memory.write(page.leaf_address, env.builder.leaf_descriptor(page.ipa, 3, 1));
    page.stage2_address = env.builder.stage2_slot(vmid, page.ipa, 3);
    return page;
  endfunction

  // Point the page at a fresh IPA and PA
  function automatic page_t remap(page_t page);
    page.ipa = env.builder.data_ipa(page.vmid, 3);
    env.builder.stage2_map(page.vmid, page.ipa, env.builder.frame(), 3);
    page.stage2_address = env.builder.stage2_slot(page.vmid, page.ipa, 3);
    env.memory.write(page.leaf_address, env.builder.leaf_descriptor(page.ipa, 3, 1));
    return page;
  endfunction

  function automatic outcome_t now(int vmid, int asid, u64 va);
    return env.walker.at_version(vmid, asid, va, env.memory.version);
  endfunction

  function automatic u64 line_of(u64 address);
    return address >> 6;
  endfunction

  task automatic expect_result(request r, outcome_t expected, string what);
    if (!r.done)
      return;
    if (r.fault != expected.fault || r.data != expected.data)
      env.fail($sformatf("%s: va %h got %s %h, expected %s %h", what, r.va, r.fault ? "fault" : "translation", r.data,
                         expected.fault ? "fault" : "translation", expected.data));
  endtask

  task automatic use_context_base(int base);
    bit known;
    known = 0;
    foreach (env.builder.context_bases[i])
      if (env.builder.context_bases[i] == u64'(base))
        known = 1;
    if (!known)
      env.builder.context_bases.push_back(u64'(base));
    csr_set(12'h008, base);
  endtask

  // Both resets from time zero, then the ID register
  task automatic start_up();
    int data;
    int response;
    env.core_reset_drive = 1;
    env.csr_reset_drive = 1;
    cycles(24);
    env.core_reset_drive = 0;
    env.csr_reset_drive = 0;
    cycles(12);
    csr_read(12'h000, data, response);
    if (response != 0 || data[31:8] != 24'h505457)
      env.fail($sformatf("ID read %h response %0d", data, response));
    if (data[7:0] < 24 || data[7:0] > 48)
      env.fail($sformatf("ID gives WALK_ENTRIES %0d, outside 24 to 48", data[7:0]));
    else
      env.walk_entries = data[7:0];
  endtask

  // Requests that met at most one other lookup and read no line of their walk from the L2
  function automatic bit walk_read_from_l2(request r);
    outcome_t outcome;
    outcome = env.walker.at_version(r.vmid, r.asid, r.va, r.offer_version);
    foreach (env.walker.path[i])
      if (env.walker.path[i] != CONTEXT_BASE_KEY &&
          env.reads.count_in(line_of(env.walker.path[i]), r.transfer_edge - 1, r.offer_edge + 1) > 0)
        return 1;
    return 0;
  endfunction

  // Labels R1 to R5, L1 to L5, M1, M2, B2 and LR1 to LR15 name rows of the design review; case 1 to case 6
  // name the cases of its second round.

  // WORKLOAD RUN

  // Other requests whose lookups can fall in the eight cycles before this one's search. In the quiet
  // phase every lookup is a request's first, searched one or two cycles after its transfer edge, so
  // every request transferred from nine edges before this one's transfer up to that edge is counted.
  function automatic int lookups_met(request r, request others [$]);
    int count;
    count = 0;
    foreach (others[i])
      if (others[i] != r && others[i].sent && others[i].transfer_edge >= r.transfer_edge - 9 &&
          others[i].transfer_edge <= r.transfer_edge)
        count++;
    return count;
  endfunction

  // Hit latency of single requests and of pairs, with the walk caches and line buffer warm
  task automatic latency_phase(string label, int vmid, int asid, u64 va_base, int pages, bit background,
                               int bg_vmid, int bg_asid, u64 bg_base);
    int histogram [64];
    int measured;
    int excluded;
    int crowded;
    int crowded_worst;
    int worst;
    int bg_index;
    int bg_misses;
    request r;
    request partner;
    request bg;
    request bg_list [$];
    request sent_list [$];
    string line;
    for (int i = 0; i < 64; i++)
      histogram[i] = 0;
    measured = 0;
    excluded = 0;
    crowded = 0;
    crowded_worst = 0;
    worst = 0;
    bg_index = 0;
    bg_misses = 0;
    bg = null;
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < pages; k++) begin
        partner = null;
        if (background) begin
          // One background miss halfway between two hits. Background walks can fill core 3's four slots,
          // and the queued misses then transfer back to back, some of them just before a hit.
          cycles(12);
          bg = send(3, bg_vmid, bg_asid, bg_base + u64'(bg_index % 16) * 64'h20_0000 + u64'(bg_index / 16 % 64) * 64'h8000);
          bg_list.push_back(bg);
          sent_list.push_back(bg);
          bg_index++;
          cycles(12);
        end
        r = send(0, vmid, asid, va_base + u64'(k) * 64'h1000);
        sent_list.push_back(r);
        if (!background && round >= 2) begin
          partner = send(1, vmid, asid, va_base + u64'((k + pages / 2) % pages) * 64'h1000);
          sent_list.push_back(partner);
        end
        wait_request(r);
        if (partner != null)
          wait_request(partner);
        cycles(background ? 0 : 6);
        for (int j = 0; j < 2; j++) begin
          request m;
          m = j == 0 ? r : partner;
          if (m == null)
            continue;
          if (m.fault || m.latency < 0)
            continue;
          if (walk_read_from_l2(m)) begin
            excluded++;
            continue;
          end
          if (lookups_met(m, sent_list) > 1) begin
            crowded++;
            if (m.latency > crowded_worst)
              crowded_worst = m.latency;
            continue;
          end
          measured++;
          histogram[m.latency < 63 ? m.latency : 63]++;
          if (m.latency > 10) begin
            line = "";
            foreach (env.l2.taken_edges[e])
              if (env.l2.taken_edges[e] >= m.transfer_edge - 2 && env.l2.taken_edges[e] <= m.offer_edge)
                line = {line, $sformatf(" %0d", env.l2.taken_edges[e])};
            $display("slow hit: core %0d va %h sent at %0d offered at %0d; L2 responses taken at%s", m.core, m.va,
                     m.transfer_edge, m.offer_edge, line);
            foreach (bg_list[b])
              if (bg_list[b].transfer_edge > m.transfer_edge - 30 && bg_list[b].transfer_edge < m.offer_edge)
                $display("  background request sent at %0d", bg_list[b].transfer_edge);
          end
          if (m.latency > worst)
            worst = m.latency;
        end
      end
    end
    drain();
    foreach (bg_list[i])
      if (walk_read_from_l2(bg_list[i]))
        bg_misses++;
    line = "";
    for (int i = 0; i < 64; i++)
      if (histogram[i] != 0)
        line = {line, $sformatf(" %0d:%0d", i, histogram[i])};
    $display("hit latency %s (cycles:count):%s; max %0d over %0d hits, left out: %0d that read the L2 and %0d that met more than one lookup (max %0d); %0d background misses",
             label, line, worst, measured, excluded, crowded, crowded_worst, bg_misses);
    if (measured < 32)
      env.fail($sformatf("hit latency %s: only %0d requests were hits", label, measured));
    if (worst > 10)
      env.fail($sformatf("hit latency %s: %0d cycles, over the bound of 10", label, worst));
    if (background && bg_misses < 16)
      env.fail($sformatf("hit latency %s: only %0d background requests missed", label, bg_misses));
  endtask

  task automatic test_workload();
    longint stream_start;
    int counts [15];
    int window;
    longint start_ns;
    longint end_ns;
    longint idle_start_ns;
    u64 hit_base;
    u64 hit_bases [2];
    request warm [$];
    int warm_missed;
    u64 base_a;
    u64 base_b;
    u64 bg_base;
    page_t page;
    start_up();
    l2_mode(8, 24, 100, 0, 0);
    core_mode(100, 0);
    use_context_base(1);
    env.builder.new_vmid(1, 0);
    env.builder.new_vmid(2, 1);
    env.builder.new_context(1, 1);
    env.builder.new_context(1, 2);
    env.builder.new_context(2, 7);

    // hit pages in set VA(27:21) = 0x11, workload pages in 0x21 and 0x31, background in 0x40 to 0x4F
    hit_base = 64'h0000_0012_0220_0000;
    base_a = 64'h0000_0031_0420_0000;
    base_b = 64'h0000_0032_0620_0000;
    bg_base = 64'h0000_0047_0800_0000;
    // output IPAs in their own stage-2 walk-cache sets too: IPA(27:21) 0x22 for hits, 0x50 up for background
    env.builder.data_ipa_next[1] = (u64'(2) << 40) | (u64'(64'h22) << 21);
    for (int k = 0; k < 16; k++)
      page = make_page(1, 1, hit_base + u64'(k) * 64'h1000);
    env.builder.data_ipa_next[1] = (u64'(2) << 40) | (u64'(64'h24) << 21);
    for (int k = 0; k < 64; k++) begin
      page = make_page(1, 1, base_a + u64'(k) * 64'h1000);
      page = make_page(1, 2, base_b + u64'(k) * 64'h1000);
    end
    env.builder.data_ipa_next[2] = (u64'(3) << 40) | (u64'(64'h50) << 21);
    for (int region = 0; region < 16; region++)
      for (int k = 0; k < 64; k++)
        page = make_page(2, 7, bg_base + u64'(region) * 64'h20_0000 + u64'(k) * 64'h8000);
    env.floor_version = env.memory.version;

    // QUIET PHASE: hits alone and in pairs, then against background misses (R5)
    // The line buffer is direct-mapped. Where the stage-1 and stage-2 leaf lines of the hit pages share
    // a set they evict each other and no request can hit, so a second layout is built then, with leaf
    // tables of its own in VA set 0x11 and IPA set 0x23.
    hit_bases[0] = hit_base;
    hit_bases[1] = 64'h0000_0013_0220_0000;
    csr_set(12'h004, 32'h20);
    foreach (hit_bases[layout]) begin
      hit_base = hit_bases[layout];
      if (layout > 0) begin
        env.builder.data_ipa_next[1] = (u64'(2) << 40) | (u64'(64'h23) << 21);
        for (int k = 0; k < 16; k++)
          page = make_page(1, 1, hit_base + u64'(k) * 64'h1000);
        env.floor_version = env.memory.version;
      end
      warm.delete();
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 16; k++) begin
          request r;
          r = send(k % 2, 1, 1, hit_base + u64'(k) * 64'h1000);
          if (pass == 1)
            warm.push_back(r);
        end
        drain();
      end
      warm_missed = 0;
      foreach (warm[i])
        if (walk_read_from_l2(warm[i]))
          warm_missed++;
      $display("hit layout %0d: %0d of 16 requests of the second warm-up pass read the L2", layout, warm_missed);
      if (warm_missed <= 8)
        break;
    end
    latency_phase("alone", 1, 1, hit_base, 16, 0, 0, 0, 0);
    latency_phase("with background misses", 1, 1, hit_base, 16, 1, 2, 7, bg_base);

    // STEADY PHASE: four saturated cores, half of the lookups join (case 2)
    csr_set(12'h004, 32'h2F);
    for (int c = 0; c < 4; c++) begin
      stream_va[c].delete();
      stream_index[c] = 0;
      stream_passes[c] = 0;
      stream_vmid[c] = 1;
      stream_asid[c] = c < 2 ? 1 : 2;
      stream_pc[c] = 12'h140 + c;
      for (int k = 0; k < 64; k++)
        stream_va[c].push_back((c < 2 ? base_a : base_b) + u64'(k) * 64'h1000 + u64'(c) * 64'h40);
    end
    first_pass.delete();
    stream_on = 1;
    stream_start = env.cycle;
    // The goal is the sustained rate, so the window opens once every stream has made its first pass and
    // all of it is answered. That pass reads every page's lines from the L2 for the first time, and a
    // window opened a fixed 600 cycles in still held about 350 cycles of it.
    begin
      bit first_done;
      first_done = 0;
      while (!first_done) begin
        cycles(1);
        first_done = 1;
        foreach (stream_passes[c])
          if (stream_passes[c] == 0)
            first_done = 0;
        foreach (first_pass[i])
          if (!first_pass[i].done)
            first_done = 0;
      end
    end
    $display("first pass of the streams answered after %0d cycles", env.cycle - stream_start);
    window = 3000;
    start_ns = longint'($realtime);
    csr_set(12'h00C, 32'h2);
    cycles(window);
    csr_set(12'h00C, 32'h1);
    end_ns = longint'($realtime);
    stream_on = 0;
    read_counters(counts);
    drain();
    $display("counters: cycles %0d lookups %0d pte_reads %0d demand %0d prefetch %0d joins %0d l2_reads %0d",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6]);
    $display("counters: s1_hits %0d s2_hits %0d line_hits %0d faults %0d tlbis %0d relookups %0d dropped %0d handed %0d",
             counts[7], counts[8], counts[9], counts[10], counts[11], counts[12], counts[13], counts[14]);
    // CLEAR at clk_csr edge C counts from the cycle that ends at C + 3; FREEZE at edge F counts the cycle
    // that ends at F and no later one
    if (longint'(counts[0]) != env.freeze_edge - env.clear_edge - 2)
      env.fail($sformatf("COUNT0 %0d, but the window between CLEAR and FREEZE was %0d cycles",
                         counts[0], env.freeze_edge - env.clear_edge));
    if (counts[1] != counts[3] + counts[4])
      env.fail("COUNT1 is not the sum of demand and prefetch lookups");
    // Handovers and L2 reads are seen at the ports, with events running through the CLEAR and FREEZE
    // edges. A counter may take an event a fixed few cycles after its transfer, so each count must equal
    // the transfers in the window moved by 0 to 3 cycles.
    begin
      bit handed_match;
      bit issued_match;
      handed_match = 0;
      issued_match = 0;
      for (int delay = 0; delay <= 3; delay++) begin
        int handed;
        int issued;
        handed = 0;
        issued = 0;
        foreach (env.handover_edges[i])
          if (env.handover_edges[i] >= env.clear_edge + 3 + delay && env.handover_edges[i] <= env.freeze_edge + delay)
            handed++;
        issued = reads_between(env.clear_edge + 3 + delay, env.freeze_edge + delay);
        if (handed == counts[14])
          handed_match = 1;
        if (issued == counts[6])
          issued_match = 1;
      end
      if (!handed_match || !issued_match)
        env.fail($sformatf("COUNT14 %0d or COUNT6 %0d differs from the responses and L2 reads transferred in the window",
                           counts[14], counts[6]));
    end
    if (counts[5] == 0)
      env.fail("no join counted in the workload");
    if (counts[0] > 0) begin
      $display("FIGURE lookups_per_kcycle %0d", longint'(counts[1]) * 1000 / longint'(counts[0]));
      $display("FIGURE pte_reads_per_kcycle %0d", longint'(counts[2]) * 1000 / longint'(counts[0]));
    end
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", end_ns);

    // IDLE: every port quiet, clk_csr running
    settle();
    csr_set(12'h00C, 32'h0);
    idle_start_ns = longint'($realtime);
    cycles(1500);
    $display("FIGURE idle_start_ns %0d", idle_start_ns);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // RANDOM RUN

  // Page fates
  localparam int FATE_VALID = 0;
  localparam int FATE_INVALID = 1;
  localparam int FATE_ACCESS_FLAG = 2;
  localparam int FATE_ADDRESS_SIZE = 3;
  localparam int FATE_LEVEL3_BLOCK = 4;
  localparam int FATE_STAGE2_MISSING = 5;
  localparam int FATE_STAGE2_ACCESS_FLAG = 6;
  localparam int FATE_BLOCK = 7;

  page_t random_pages [$];
  int random_fates [$];
  int random_contexts [$];       // context keys
  u64 random_slots [$];
  u64 poisoned_lines [$];
  int disabled_context;
  bit context_disabled;

  function automatic void random_page(int vmid, int asid, u64 va);
    page_t page;
    int fate;
    int roll;
    u64 descriptor;
    roll = env.rng.range(0, 99);
    page.vmid = vmid;
    page.asid = asid;
    page.va = va;
    page.ipa = env.builder.data_ipa(vmid, 3);
    page.leaf_address = env.builder.stage1_slot(vmid, asid, va, 3);
    page.stage2_address = 0;
    descriptor = env.builder.leaf_descriptor(page.ipa, 3, 1);
    fate = FATE_VALID;
    if (roll < 70) begin
      page.stage2_address = env.builder.stage2_slot(vmid, page.ipa, 3);
      env.memory.write(page.stage2_address, env.builder.leaf_descriptor(env.builder.frame(), 3, 2));
    end
    else if (roll < 76) begin
      fate = FATE_INVALID;
      descriptor &= ~u64'(1);
    end
    else if (roll < 82) begin
      fate = FATE_ACCESS_FLAG;
      descriptor &= ~(u64'(1) << BIT_AF);
    end
    else if (roll < 86) begin
      fate = FATE_ADDRESS_SIZE;
      descriptor |= u64'(env.rng.range(1, 15)) << 48;
    end
    else if (roll < 89) begin
      fate = FATE_LEVEL3_BLOCK;
      descriptor &= ~u64'(2);
    end
    else if (roll < 92) begin
      fate = FATE_STAGE2_MISSING;
    end
    else if (roll < 95) begin
      fate = FATE_STAGE2_ACCESS_FLAG;
      page.stage2_address = env.builder.stage2_slot(vmid, page.ipa, 3);
      env.memory.write(page.stage2_address, env.builder.leaf_descriptor(env.builder.frame(), 3, 2) & ~(u64'(1) << BIT_AF));
    end
    else begin
      // stage-2 2 MB block under a 4 KB stage-1 page
      fate = FATE_BLOCK;
      page.ipa = env.builder.data_ipa(vmid, 2) + u64'(env.rng.range(0, 511)) * 64'h1000;
      descriptor = env.builder.leaf_descriptor(page.ipa, 3, 1);
      env.builder.stage2_map(vmid, page.ipa, env.builder.frame(), 2);
    end
    env.memory.write(page.leaf_address, descriptor);
    random_pages.push_back(page);
    random_fates.push_back(fate);
  endfunction

  // Regions 0 to 2 share one stage-1 walk-cache set, so that its ways fill and get replaced
  function automatic u64 random_region_va(u64 g1, int j);
    return j < 3 ? g1 + u64'(j) * 64'h1000_0000 : g1 + 64'h3000_0000 + u64'(j) * 64'h20_0000;
  endfunction

  // Tables of one address space over the shared VA slots
  function automatic void random_space(int vmid, int asid, u64 g1, u64 g2, u64 high);
    u64 offsets [6];
    u64 ipa;
    u64 region;
    offsets = '{0, 1, 2, 9, 100, 511};
    for (int j = 0; j < 6; j++) begin
      region = random_region_va(g1, j);
      if (env.rng.percent(20)) begin
        ipa = env.builder.data_ipa(vmid, 2);
        env.builder.stage1_map(vmid, asid, region, ipa, 2);
        if (env.rng.percent(50))
          env.builder.stage2_map(vmid, ipa, env.builder.frame(), 2);
        else
          foreach (offsets[o])
            env.builder.stage2_map(vmid, ipa + offsets[o] * 64'h1000, env.builder.frame(), 3);
      end
      else begin
        foreach (offsets[o])
          random_page(vmid, asid, region + offsets[o] * 64'h1000);
      end
    end
    if (env.rng.percent(30)) begin
      ipa = env.builder.data_ipa(vmid, 1);
      env.builder.stage1_map(vmid, asid, g2, ipa, 1);
      if (env.rng.percent(50))
        env.builder.stage2_map(vmid, ipa, env.builder.frame(), 1);
      else
        for (int o = 0; o < 4; o++)
          env.builder.stage2_map(vmid, ipa + u64'(o) * 64'h20_5000, env.builder.frame(), 3);
    end
    else begin
      for (int o = 0; o < 4; o++)
        random_page(vmid, asid, g2 + u64'(o) * 64'h20_5000);
    end
    random_page(vmid, asid, high);
    random_page(vmid, asid, high + 64'h3000);
  endfunction

  function automatic void random_event();
    int roll;
    int index;
    int key;
    page_t page;
    u64 old_table;
    u64 new_ipa;
    u64 new_pa;
    u64 slot;
    roll = env.rng.range(0, 99);
    index = env.rng.range(0, random_pages.size() - 1);
    page = random_pages[index];
    // a context made invalid at the last event is made good again, with no TLBI
    if (context_disabled) begin
      key = disabled_context;
      env.builder.set_context(key >> 16, key & 16'hFFFF, env.builder.stage1_root[key],
                              env.builder.stage2_root[key >> 16], 1, 1);
      context_disabled = 0;
      return;
    end
    if (roll < 25) begin
      // remap a page, then TLBI by VA
      if (random_fates[index] != FATE_VALID)
        return;
      page = remap(page);
      random_pages[index] = page;
      tlbi(env.rng.percent(50) ? 3 : 4, page.vmid, page.asid, page.va >> 12);
    end
    else if (roll < 35) begin
      // unmap, then TLBI by VA
      if (random_fates[index] != FATE_VALID)
        return;
      env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) & ~u64'(1));
      random_fates[index] = FATE_INVALID;
      tlbi(env.rng.percent(50) ? 3 : 4, page.vmid, page.asid, page.va >> 12);
    end
    else if (roll < 50) begin
      // invalid or access-flag fault made good, with no TLBI
      if (random_fates[index] == FATE_INVALID) begin
        env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) | 1);
        random_fates[index] = FATE_VALID;
      end
      else if (random_fates[index] == FATE_ACCESS_FLAG) begin
        env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) | (u64'(1) << BIT_AF));
        random_fates[index] = FATE_VALID;
      end
      if (random_fates[index] == FATE_VALID && page.stage2_address == 0) begin
        page.stage2_address = env.builder.stage2_slot(page.vmid, page.ipa, 3);
        if (!env.memory.current(page.stage2_address)[0])
          env.memory.write(page.stage2_address, env.builder.leaf_descriptor(env.builder.frame(), 3, 2));
        random_pages[index] = page;
      end
    end
    else if (roll < 62) begin
      // new PA for an output IPA, then TLBI by IPA
      if (random_fates[index] != FATE_VALID || page.stage2_address == 0)
        return;
      env.memory.write(page.stage2_address, env.builder.leaf_descriptor(env.builder.frame(), 3, 2));
      tlbi(5, page.vmid, env.rng.range(0, 3), page.ipa >> 12);
    end
    else if (roll < 72) begin
      // TLBI with no change
      key = random_contexts[env.rng.range(0, random_contexts.size() - 1)];
      case (env.rng.range(0, 4))
        0: tlbi(0, 0, 0, 0);
        1: tlbi(1, key >> 16, 0, 0);
        2: tlbi(2, key >> 16, key & 16'hFFFF, 0);
        3: tlbi(6, key >> 16, key & 16'hFFFF, env.rng.next64());
        default: tlbi(7, 0, 0, 0);
      endcase
    end
    else if (roll < 82) begin
      // new last-level table for a region, then TLBI by VMID
      if (random_fates[index] == FATE_BLOCK)
        return;
      old_table = page.leaf_address & ~u64'(64'hFFF);
      new_ipa = env.builder.table_page(page.vmid);
      new_pa = env.builder.table_pa(page.vmid, new_ipa);
      for (int w = 0; w < 512; w++)
        env.memory.write(new_pa + u64'(8 * w), env.memory.current(old_table + u64'(8 * w)));
      slot = env.builder.stage1_slot(page.vmid, page.asid, page.va, 2);
      env.memory.write(slot, env.builder.table_descriptor(new_ipa));
      foreach (random_pages[i])
        if ((random_pages[i].leaf_address & ~u64'(64'hFFF)) == old_table)
          random_pages[i].leaf_address = new_pa + (random_pages[i].leaf_address & 64'hFFF);
      page = random_pages[index];
      if (random_fates[index] == FATE_VALID) begin
        page = remap(page);
        random_pages[index] = page;
      end
      tlbi(1, page.vmid, 0, 0);
    end
    else if (roll < 86) begin
      // context made invalid, with a TLBI
      key = random_contexts[env.rng.range(0, random_contexts.size() - 1)];
      env.builder.set_context(key >> 16, key & 16'hFFFF, env.builder.stage1_root[key],
                              env.builder.stage2_root[key >> 16], 0, 1);
      disabled_context = key;
      context_disabled = 1;
      tlbi(1, key >> 16, 0, 0);
    end
    else begin
      // poisoned line read again without error
      if (poisoned_lines.size() > 0 && env.rng.percent(30)) begin
        env.memory.set_line_error(poisoned_lines[0], 0);
        void'(poisoned_lines.pop_front());
      end
    end
  endfunction

  task automatic test_random();
    int vmids [3];
    int asids [4];
    int base;
    int key;
    int sent;
    int total;
    int stride;
    int pc;
    u64 g1;
    u64 g2;
    u64 high;
    u64 va;
    u64 root;
    int hold_core;
    int hold_left;
    u64 slot_offsets [6];
    int active [$];
    int next_event;
    slot_offsets = '{0, 1, 2, 9, 100, 511};
    start_up();
    l2_mode(1, 24, 75, 10, 0);
    core_mode(85, 20);
    base = 1 + seed % 3;
    use_context_base(base);
    // random VMIDs, ASIDs, regions, frames and output IPAs, so that every address bit moves
    env.builder.scatter = 1;
    vmids[0] = env.rng.range(1, 16'hFFFF);
    vmids[1] = vmids[0] ^ env.rng.range(1, 16'h7FFF);
    vmids[2] = vmids[0] ^ 16'h8000;
    for (int a = 0; a < 4; a++)
      asids[a] = env.rng.range(16'h100, 16'hFFFF) & ~3 | a;
    g1 = u64'(env.rng.range(32'h0400, 32'h1_FDF0)) << 30;
    g2 = u64'(env.rng.range(32'h2_0000, 32'h3_FFF0)) << 30;
    high = 64'h0000_FFFF_C000_0000;
    disabled_context = 0;
    context_disabled = 0;

    // more address spaces than context entries, all over the same VAs (R4)
    foreach (vmids[v]) begin
      env.builder.new_vmid(vmids[v], env.rng.range(0, 2));
      foreach (asids[a]) begin
        env.builder.new_context(vmids[v], asids[a]);
        random_contexts.push_back(space_builder::key(vmids[v], asids[a]));
        random_space(vmids[v], asids[a], g1, g2, high);
      end
    end
    for (int j = 0; j < 6; j++)
      foreach (slot_offsets[o])
        random_slots.push_back(random_region_va(g1, j) + slot_offsets[o] * 64'h1000);
    for (int o = 0; o < 4; o++)
      random_slots.push_back(g2 + u64'(o) * 64'h20_5000);
    random_slots.push_back(high);
    random_slots.push_back(high + 64'h3000);
    random_slots.push_back(64'h0000_7F80_0000_0000);
    random_slots.push_back(64'h0000_0020_0000_0000);

    // context faults, a poisoned context line, an address-size table and a level-0 block
    root = env.builder.table_page(vmids[1]);
    env.builder.set_context(vmids[1], 77, root, env.builder.stage2_root[vmids[1]], 0, 1);
    env.builder.set_context(vmids[2], 78, root, env.builder.stage2_root[vmids[2]], 1, 0);
    env.builder.new_context(vmids[0], 90);
    random_space(vmids[0], 90, g1, g2, high);
    env.memory.set_line_error(line_of(context_address(u64'(base), vmids[0], 90)), 1);
    env.memory.write(env.builder.stage1_slot(vmids[0], asids[0], 64'h0000_0020_0000_0000, 1),
                     env.builder.table_descriptor(env.builder.table_page(vmids[0])) | (u64'(1) << 49));
    env.memory.write(env.builder.stage1_slot(vmids[2], asids[2], 64'h0000_7F80_0000_0000, 0),
                     env.builder.leaf_descriptor(64'h1000_0000, 1, 1) & ~u64'(2));
    for (int p = 0; p < 3; p++) begin
      poisoned_lines.push_back(line_of(random_pages[env.rng.range(0, random_pages.size() - 1)].leaf_address));
      env.memory.set_line_error(poisoned_lines[p], 1);
    end
    foreach (random_pages[i])
      if (random_pages[i].stage2_address != 0 && env.rng.percent(1))
        env.memory.set_line_error(line_of(random_pages[i].stage2_address), 1);
    env.floor_version = env.memory.version;

    // TRAFFIC
    sent = 0;
    total = 1800;
    hold_core = 0;
    hold_left = 0;
    next_event = 10;
    active.delete();
    while (sent < total) begin
      // six of the twelve address spaces at a time, drawn again every 400 cycles
      if (active.size() == 0 || env.cycle % 400 == 0) begin
        active.delete();
        for (int k = 0; k < 6; k++)
          active.push_back(random_contexts[env.rng.range(0, random_contexts.size() - 1)]);
      end
      for (int c = 0; c < 4; c++) begin
        if (env.cores[c].queue.size() >= 2)
          continue;
        key = active[env.rng.range(0, active.size() - 1)];
        if (env.rng.percent(2))
          key = env.rng.percent(50) ? space_builder::key(vmids[1], 77) : space_builder::key(vmids[2], 78);
        else if (env.rng.percent(2))
          key = space_builder::key(vmids[0], 90);
        va = random_slots[env.rng.range(0, random_slots.size() - 1)] + u64'(env.rng.range(0, 4095));
        if (env.rng.percent(6)) begin
          // strided burst, so that the predictor proposes prefetches
          stride = env.rng.percent(50) ? 64 : env.rng.percent(50) ? 128 : 40;
          pc = env.rng.range(0, 4095);
          for (int k = 0; k < 5; k++)
            void'(send(c, key >> 16, key & 16'hFFFF, va + u64'(k * stride * 64), pc));
          sent += 5;
        end
        else if (env.rng.percent(4)) begin
          void'(send(c, key >> 16, key & 16'hFFFF, env.rng.next64(), env.rng.range(0, 4095)));
          sent++;
        end
        else begin
          void'(send(c, key >> 16, key & 16'hFFFF, va, env.rng.range(0, 4095)));
          sent++;
        end
      end
      // one memory or TLBI event for every ten responses
      if (env.checked >= next_event) begin
        random_event();
        next_event = env.checked + env.rng.range(5, 15);
      end
      if (hold_left > 0) begin
        hold_left--;
        if (hold_left == 0)
          env.cores[hold_core].hold = 0;
      end
      else if (env.rng.percent(1)) begin
        hold_core = env.rng.range(0, 3);
        hold_left = env.rng.range(5, 60);
        env.cores[hold_core].hold = 1;
      end
      if (env.rng.percent(1))
        env.l2.ready_percent = env.rng.range(20, 100);
      cycles(1);
    end
    env.cores[hold_core].hold = 0;
    drain();
    settle();
  endtask

  // TLBI RACE RUN

  function automatic u64 tlbi_address(int op, page_t page);
    return op == 5 ? page.ipa >> 12 : page.va >> 12;
  endfunction

  // Leaf with nG set, so that a TLBI by ASID matches it
  function automatic void make_private(page_t page);
    env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) | (u64'(1) << BIT_NG));
  endfunction

  // Edge of the last L2 response taken, or 0
  function automatic longint last_l2_response();
    if (env.l2.taken_edges.size() == 0)
      return 0;
    return env.l2.taken_edges[env.l2.taken_edges.size() - 1];
  endfunction

  // Every request answered within 100 cycles of the last L2 response
  task automatic wait_answered(request list [$], string what);
    bit all_done;
    longint quiet;
    forever begin
      all_done = 1;
      foreach (list[i])
        if (!list[i].done)
          all_done = 0;
      if (all_done)
        return;
      quiet = env.cycle - last_l2_response();
      if (env.l2.outstanding() == 0 && quiet > 100) begin
        foreach (list[i])
          if (!list[i].done)
            env.fail($sformatf("%s: core %0d request for va %h sent at %0d not answered %0d cycles after the last L2 response",
                               what, list[i].core, list[i].va, list[i].transfer_edge, quiet));
        return;
      end
      cycles(1);
    end
  endtask

  // LOOKUP THAT JOINS IN THE TLBI SEARCH CYCLE (M1)
  // A walk of page A, a demand of core 0 or a prefetch, has its leaf read in the L2 for 30 cycles when a
  // TLBI for A arrives. A second request for A, from core 1 or again from core 0, transfers in each cycle
  // from 4 before to 6 after the edge that first sees the TLBI, so that its lookup meets the walk-table
  // search whatever the pipeline depth. A lookup that joined the walk being dropped would never be answered.
  task automatic join_in_search_cycle();
    page_t page;
    page_t warm;
    page_t train [4];
    request r1;
    request r2;
    request list [$];
    longint mark;
    longint seen_edge;
    bit seen;
    int iteration;
    int ops [2];
    u64 base;
    ops = '{3, 1};
    iteration = 0;
    csr_set(12'h004, 32'h2F);
    for (int prefetch = 0; prefetch < 2; prefetch++)
      for (int second = 0; second < 2; second++)
        foreach (ops[o])
          for (int offset = -4; offset <= 6; offset++) begin
            l2_mode(2, 2, 100, 0, 1);
            base = 64'h0000_006D_0000_0000 + u64'(iteration / 8) * 64'h20_0000 + u64'(iteration % 8) * 64'h4_0000;
            list.delete();
            r1 = null;
            if (prefetch == 0) begin
              page = make_page(1, 1, base);
              warm = make_page(1, 1, base + 64'h8000);
              r1 = send(0, 1, 1, warm.va);
              wait_request(r1);
              settle();
              l2_mode(30, 30, 100, 0, 1);
              mark = env.cycle;
              r1 = send(0, 1, 1, page.va);
              list.push_back(r1);
            end
            else begin
              // four equal strides of eight pages propose a prefetch of the fifth page
              for (int k = 0; k < 4; k++)
                train[k] = make_page(1, 1, base + u64'(k) * 64'h8000);
              page = make_page(1, 1, base + 64'h2_0000);
              for (int k = 0; k < 3; k++) begin
                r1 = send(0, 1, 1, train[k].va, 12'h400 + iteration);
                wait_request(r1);
                cycles(10);
              end
              l2_mode(30, 30, 100, 0, 1);
              mark = env.cycle;
              r1 = send(0, 1, 1, train[3].va, 12'h400 + iteration);
              list.push_back(r1);
            end
            wait_read(line_of(page.leaf_address), mark, seen, 300);
            if (!seen) begin
              env.fail($sformatf("M1 %s walk of va %h issued no read of its leaf line", prefetch ? "prefetch" : "demand", page.va));
              settle();
              continue;
            end
            cycles(2);
            if (offset < 0) begin
              r2 = send(second == 0 ? 1 : 0, 1, 1, page.va + 64'h40);
              cycles(-offset);
            end
            page = remap(page);
            // env.cycle is the edge before the one just passed, and a push is driven at the next falling edge
            tlbi(ops[o], 1, 1, page.va >> 12);
            seen_edge = env.cycle + 2;
            if (offset >= 0) begin
              cycles(offset);
              r2 = send(second == 0 ? 1 : 0, 1, 1, page.va + 64'h40);
            end
            list.push_back(r2);
            wait_sent(r2);
            // walks after the search need not be slow
            cycles(4);
            l2_mode(2, 2, 100, 0, 1);
            if (r2.transfer_edge - seen_edge != offset)
              env.fail($sformatf("M1: second request transferred %0d edges from the TLBI, planned %0d",
                                 r2.transfer_edge - seen_edge, offset));
            wait_answered(list, $sformatf("M1 %s walk, second request from core %0d, TLBI op %0d at offset %0d",
                                          prefetch ? "prefetch" : "demand", second == 0 ? 1 : 0, ops[o], offset));
            wait_tlbi();
            if (last_tlbi().seen_edge != seen_edge)
              env.fail($sformatf("M1: TLBI first seen at %0d, planned %0d", last_tlbi().seen_edge, seen_edge));
            settle();
            csr_expect(12'h010, 2, 2, "STATUS idle after a TLBI against a lookup in its search cycle");
            iteration++;
          end
    csr_set(12'h004, 32'h20);
  endtask

  // rsp_ready of the request's core low for a number of cycles from its offer
  task automatic release_after_offer(request r, int length);
    fork
      begin
        while (r.offer_edge < 0 && !r.done)
          cycles(1);
        cycles(length - 1);
        env.cores[r.core].hold = 0;
      end
    join_none
  endtask

  // TRANSLATION OFFERED IN THE TLBI REGISTRATION CYCLE (M2)
  // Pages A and B have their stage-1 leaves in one line. Core 1 asks for B and core 0 for A; once B's
  // leaf read is issued the OS gives B a new output address and sends a TLBI by VA of B. The TLBI is
  // first seen in each cycle from 9 before to 3 after the edge at which rsp_valid rises with B's
  // translation, and core 1 holds rsp_ready low for 0, 1, 2 or 4 cycles after rsp_valid rises. B's old
  // translation must not transfer at or after the TLBI's transfer edge.
  // Each pass runs twice from the same state, first with no TLBI to find the edge of the offer.
  task automatic offer_in_registration_cycle();
    page_t page_a;
    page_t page_b;
    page_t warm;
    request ra;
    request rb;
    outcome_t old_b;
    longint transfer_to_offer;
    longint target;
    bit seen;
    int holds [4];
    u64 base;
    holds = '{0, 1, 2, 4};
    for (int pass = 0; pass < 13 * 4; pass++) begin
      int relative;
      int hold;
      relative = pass / 4 - 9;
      hold = holds[pass % 4];
      base = 64'h0000_006F_0000_0000 + u64'(pass / 16) * 64'h20_0000 + u64'(pass % 16) * 64'h2_0000;

      // the output IPAs of the warm page and of B share one stage-2 line
      env.builder.data_ipa_next[1] = (env.builder.data_ipa_next[1] + 64'h7FFF) & ~u64'(64'h7FFF);
      warm = make_page(1, 1, base + 64'h8000);
      page_b = make_page(1, 1, base);
      page_a = make_page(1, 1, base + 64'h1000);
      if (line_of(page_a.leaf_address) != line_of(page_b.leaf_address))
        env.fail("M2: leaves of A and B not in one line");
      transfer_to_offer = -1;

      for (int run = 0; run < 2; run++) begin
        // same start: no context, no stage-1 walk-cache entry of the region, empty line buffer
        tlbi(3, 1, 1, page_b.va >> 12);
        wait_tlbi();
        l2_mode(2, 2, 100, 0, 1);
        ra = send(1, 1, 1, warm.va);
        wait_request(ra);
        settle();

        l2_mode(16, 16, 100, 0, 1);
        env.cores[1].hold = run == 1 && hold != 0;
        rb = send(1, 1, 1, page_b.va);
        if (run == 1 && hold != 0)
          release_after_offer(rb, hold);
        cycles(2);
        ra = send(0, 1, 1, page_a.va);
        wait_sent(rb);
        wait_read(line_of(page_b.leaf_address), rb.transfer_edge - 1, seen, 100);
        if (!seen)
          env.fail("M2: walk of B issued no read of its leaf line");
        old_b = now(1, 1, page_b.va);
        if (run == 1) begin
          page_b = remap(page_b);
          target = rb.transfer_edge + transfer_to_offer + relative;
          if (env.cycle + 2 > target)
            env.fail($sformatf("M2: TLBI planned at edge %0d, too late at %0d", target, env.cycle + 2));
          while (env.cycle + 2 < target)
            cycles(1);
          tlbi(3, 1, 1, page_b.va >> 12);
          // walks after the drop need not be slow
          cycles(2);
          l2_mode(2, 2, 100, 0, 1);
        end
        wait_request(rb);
        wait_request(ra);
        wait_tlbi();
        if (run == 0) begin
          if (rb.fault || rb.data != old_b.data)
            env.fail("M2: B's translation wrong with no TLBI");
          transfer_to_offer = rb.offer_edge - rb.transfer_edge;
        end
        else begin
          if (last_tlbi().seen_edge != target)
            env.fail($sformatf("M2: TLBI first seen at %0d, planned %0d", last_tlbi().seen_edge, target));
          if (relative > 0 && rb.offer_edge - rb.transfer_edge != transfer_to_offer)
            env.fail($sformatf("M2: B offered %0d edges after its transfer before a TLBI, %0d with none",
                               rb.offer_edge - rb.transfer_edge, transfer_to_offer));
          if (!rb.fault && rb.data == old_b.data && rb.response_edge >= last_tlbi().transfer_edge)
            env.fail($sformatf("M2: B's old translation offered at %0d transferred at %0d, the TLBI seen at %0d transferred at %0d",
                               rb.offer_edge, rb.response_edge, last_tlbi().seen_edge, last_tlbi().transfer_edge));
        end
        settle();
      end
    end
  endtask

  // The pipeline model's two counterexamples
  task automatic test_tlbi_pipeline();
    start_up();
    l2_mode(2, 2, 100, 0, 1);
    core_mode(100, 0);
    use_context_base(2);
    csr_set(12'h004, 32'h20);
    env.builder.new_vmid(1, 0);
    env.builder.new_context(1, 1);
    env.floor_version = env.memory.version;
    join_in_search_cycle();
    offer_in_registration_cycle();
  endtask

  // TLBI AGAINST A HOST-KEY HOLDER WHILE ITS WAITERS PARK
  // Contexts (6, 5), (6, 6) and (6, 7) share one stage-1 root and one stage-2 root, so their walks take
  // the host key of one root IPA. A TLBI of VMID 7, which has no context, first empties the walk caches,
  // the line buffer and the leaf registers. Core 0's walk A of (6, 5) then takes that key, and the L2
  // holds its first read until 20 edges after B's transfer. Core 1's walk B of (6, 6), sent two edges
  // after that read, and core 2's walk C of (6, 7) sent with it in the second sweep, find A holding the
  // key and wait. A TLBI by ASID 5, which drops A alone, is raised after each edge from B's transfer to
  // the end of A's walk, each time from a fresh start. Every request must be answered with its translation
  // within 1000 edges of B's transfer: the waiters with their translations, and A with its new one, or with
  // its old one only when that response transferred before the TLBI did.

  // The page gets a new output address and nG, and a TLBI by its ASID is queued
  function automatic page_t remap_for_tlbi(page_t page);
    page = remap(page);
    make_private(page);
    tlbi(2, page.vmid, page.asid, 0);
    return page;
  endfunction

  // No TLBI when offset is negative. start is B's transfer edge, finish the edge of A's offer and last the
  // edge of the last response.
  task automatic parked_waiter_trial(int waiters, int offset, ref page_t pages [3], input u64 fill_va,
                                     output longint start, output longint finish, output longint last, output bit hung);
    request list [$];
    request fills [$];
    longint mark;
    longint read_edge;
    u64 line;
    int tag;
    bit seen;
    bit waiting;
    outcome_t old_a;
    outcome_t new_a;
    string cores;
    string label;
    if (waiters == 1)
      cores = "core 1 waiting";
    else
      cores = "cores 1 and 2 waiting";
    label = $sformatf("dropped key holder, %s, TLBI after edge %0d of B", cores, offset);
    start = -1;
    finish = -1;
    last = -1;
    hung = 0;

    // contexts filled, caches cleared
    settle();
    for (int k = 0; k < 3; k++)
      fills.push_back(send(k, 6, 5 + k, fill_va + u64'(k) * 64'h1000));
    wait_all(fills);
    tlbi(1, 7, 0, 0);
    wait_tlbi();
    settle();

    // walk A, first read held
    old_a = now(6, 5, pages[0].va);
    line = line_of(env.builder.stage2_slot(6, env.builder.stage1_root[env.builder.key(6, 5)], 0));
    env.l2.hold_lines[line] = 1;
    mark = edge_now();
    list.push_back(send(0, 6, 5, pages[0].va));
    wait_read(line, mark, seen, 300);
    read_edge = first_read_after(line, mark, tag);
    if (!seen || reads_between(mark, read_edge - 1) != 0) begin
      env.fail($sformatf("%s: the first L2 read of A is not the stage-2 read of its root IPA", label));
      env.l2.release_lines();
      wait_all(list);
      return;
    end

    // waiters two edges later
    start = read_edge + 2;
    to_edge(start - 1);
    for (int w = 1; w <= waiters; w++)
      list.push_back(send(w, 6, 5 + w, pages[w].va));

    // TLBI and held read
    if (offset >= 0 && offset < 19) begin
      to_edge(start + offset);
      pages[0] = remap_for_tlbi(pages[0]);
    end
    to_edge(start + 19);
    env.l2.release_lines();
    if (offset >= 19) begin
      to_edge(start + offset);
      pages[0] = remap_for_tlbi(pages[0]);
    end

    // every request answered in time
    waiting = 1;
    while (waiting && edge_now() < start + 1000) begin
      cycles(1);
      waiting = 0;
      foreach (list[i])
        if (!list[i].done)
          waiting = 1;
    end
    foreach (list[i]) begin
      if (list[i].transfer_edge != (i == 0 ? mark + 1 : start))
        env.fail($sformatf("%s: core %0d request transferred at %0d, planned %0d", label, list[i].core,
                           list[i].transfer_edge, i == 0 ? mark + 1 : start));
      if (!list[i].done) begin
        env.fail($sformatf("%s: core %0d request for va %h not answered 1000 edges after B's transfer", label,
                           list[i].core, list[i].va));
        hung = 1;
      end
      if (list[i].response_edge > last)
        last = list[i].response_edge;
    end
    for (int w = 1; w <= waiters; w++)
      expect_result(list[w], now(6, 5 + w, pages[w].va), label);
    finish = list[0].offer_edge;

    // no read while A holds the key
    if (offset < 0 && reads_between(start, start + 20) != 0)
      env.fail($sformatf("%s: %0d L2 reads issued while A held the host key", label, reads_between(start, start + 20)));
    if (offset < 0)
      $display("dropped key holder, %s: A transferred at edge %0d of B, its first read at %0d", cores,
               list[0].transfer_edge - start, read_edge - start);

    // core reset after a hang
    if (hung) begin
      for (int w = 0; w < 1000 && env.l2.outstanding() != 0; w++)
        cycles(1);
      core_reset();
      cycles(20);
      return;
    end
    if (offset < 0)
      expect_result(list[0], old_a, label);
    else begin
      wait_tlbi();
      if (last_tlbi().seen_edge != start + offset + 1)
        env.fail($sformatf("%s: TLBI first seen at %0d, planned %0d", label, last_tlbi().seen_edge, start + offset + 1));
      // A: the new translation, or the old one transferred before the TLBI
      new_a = now(6, 5, pages[0].va);
      if (list[0].fault != new_a.fault || list[0].data != new_a.data) begin
        if (list[0].fault != old_a.fault || list[0].data != old_a.data)
          env.fail($sformatf("%s: core 0 got %s %h, neither the old nor the new translation", label,
                             list[0].fault ? "fault" : "translation", list[0].data));
        else if (list[0].response_edge >= last_tlbi().transfer_edge)
          env.fail($sformatf("%s: core 0's old translation transferred at %0d, the TLBI transferred at %0d", label,
                             list[0].response_edge, last_tlbi().transfer_edge));
      end
    end
  endtask

  task automatic parked_waiter();
    page_t pages [3];
    longint start;
    longint finish;
    longint last;
    longint span;
    longint latest;
    bit hung;
    string hung_at;
    u64 root;
    u64 region;
    u64 fill_va;
    settle();
    l2_mode(6, 6, 100, 0, 1);
    csr_set(12'h004, 32'h20);
    env.edge_limit += 500000;

    // three ASIDs on one root pair
    env.builder.new_vmid(6, 0);
    env.builder.new_context(6, 5);
    root = env.builder.stage1_root[env.builder.key(6, 5)];
    for (int asid = 6; asid <= 7; asid++) begin
      env.builder.stage1_root[env.builder.key(6, asid)] = root;
      env.builder.set_context(6, asid, root, env.builder.stage2_root[6], 1, 1);
    end
    region = 64'h0000_0070_0000_0000;
    foreach (pages[k])
      pages[k] = make_page(6, 5 + k, region + u64'(k + 3) * 64'h1000);
    make_private(pages[0]);

    // The context fills ask for a VA whose level-0 descriptor is invalid. Each then ends with a fault after
    // the root's stage-2 walk and one stage-1 read, which keeps the trials short.
    fill_va = 64'h0000_0F80_0000_0000;

    // span from a trial without TLBI
    for (int waiters = 1; waiters <= 2; waiters++) begin
      parked_waiter_trial(waiters, -1, pages, fill_va, start, finish, last, hung);
      if (hung)
        continue;
      span = finish - start;
      hung_at = "";
      latest = 0;
      for (int offset = 0; offset <= span; offset++) begin
        parked_waiter_trial(waiters, offset, pages, fill_va, start, finish, last, hung);
        if (hung)
          hung_at = {hung_at, $sformatf(" %0d", offset)};
        else if (last - start > latest)
          latest = last - start;
      end
      if (hung_at == "")
        hung_at = " none";
      $display("dropped key holder, %0d waiting: A's walk ends %0d edges after B's transfer, TLBI after edges 0 to %0d, unanswered at%s, answered by edge %0d at the latest",
               waiters, span, span, hung_at, latest);
    end
    settle();
  endtask

  task automatic test_tlbi_race();
    page_t warm;
    page_t page;
    page_t pages [4];
    page_t other;
    page_t shared_page;
    request r;
    request r2;
    request held [4];
    request offered;
    bit seen;
    int op;
    int target;
    u64 region;
    u64 table_ipa;
    u64 table_pa_old;
    u64 table_pa_new;
    u64 slot;
    u64 block_ipa;
    u64 block_ipa_new;
    start_up();
    l2_mode(6, 6, 100, 0, 1);
    core_mode(100, 0);
    use_context_base(2);
    csr_set(12'h004, 32'h20);
    env.builder.new_vmid(1, 0);
    env.builder.new_vmid(2, 0);
    env.builder.new_vmid(4, 1);
    env.builder.new_context(1, 1);
    env.builder.new_context(1, 2);
    env.builder.new_context(2, 1);
    env.builder.new_context(4, 3);
    region = 64'h0000_0066_0020_0000;
    warm = make_page(1, 1, region);
    env.floor_version = env.memory.version;
    r = send(0, 1, 1, warm.va);
    wait_request(r);

    // TLBI IN EACH CYCLE AROUND A WALK'S COMPLETION, EVERY OP (L2)
    for (int d = 0; d < 32; d++) begin
      page = make_page(1, 1, region + u64'(d + 1) * 64'h8000);
      make_private(page);
      op = d % 8;
      r = send(0, 1, 1, page.va);
      wait_sent(r);
      cycles(d);
      page = remap(page);
      make_private(page);
      tlbi(op, 1, 1, tlbi_address(op, page));
      wait_request(r);
      wait_tlbi();
      r2 = send(1, 1, 1, page.va);
      wait_request(r2);
      expect_result(r2, now(1, 1, page.va), "request after the TLBI");
    end

    // TLBI AGAINST AN OFFERED TRANSLATION AND THOSE WAITING BEHIND IT (L2, case 3)
    for (int variant = 0; variant < 3; variant++) begin
      for (int k = 0; k < 6; k++) begin
        for (int j = 0; j < 4; j++) begin
          pages[j] = make_page(1, 1, region + u64'(40 + j) * 64'h8000 + u64'(variant * 6 + k) * 64'h1000);
          make_private(pages[j]);
        end
        env.cores[0].hold = 1;
        for (int j = 0; j < 4; j++)
          held[j] = send(0, 1, 1, pages[j].va);
        for (int w = 0; w < 400; w++) begin
          if (env.cores[0].offered != null)
            break;
          cycles(1);
        end
        cycles(60);
        offered = env.cores[0].offered;
        if (offered == null) begin
          env.fail("no response offered with rsp_ready held low");
          env.cores[0].hold = 0;
          drain();
          continue;
        end
        target = -1;
        for (int j = 0; j < 4; j++)
          if (held[j] == offered)
            target = j;
        if (variant == 1)
          target = (target + 1) % 4;
        if (variant == 2) begin
          for (int j = 0; j < 4; j++) begin
            pages[j] = remap(pages[j]);
            make_private(pages[j]);
          end
          tlbi(1, 1, 0, 0);
        end
        else begin
          pages[target] = remap(pages[target]);
          make_private(pages[target]);
          tlbi(3, 1, 1, pages[target].va >> 12);
        end
        cycles(k + 2);
        if (variant != 1 && env.inv.pending() == 0)
          env.fail("TLBI accepted while a matching translation is offered");
        env.cores[0].hold = 0;
        for (int j = 0; j < 4; j++)
          wait_request(held[j]);
        wait_tlbi();
        for (int j = 0; j < 4; j++)
          if (held[j] != offered && (variant == 2 || j == target))
            expect_result(held[j], now(1, 1, pages[j].va), "waiting translation after the TLBI");
      end
    end

    // TLBI AGAINST A WALK WITH ITS L2 READ OUTSTANDING
    for (int j = 0; j < 12; j++) begin
      page = make_page(1, 1, region + u64'(48 + j) * 64'h8000);
      make_private(page);
      env.l2.hold_all = 1;
      r = send(0, 1, 1, page.va);
      wait_read(line_of(page.leaf_address), 0, seen);
      if (!seen)
        env.fail("walk issued no L2 read of its leaf line");
      page = remap(page);
      make_private(page);
      op = j % 8;
      tlbi(op, 1, 1, tlbi_address(op, page));
      if (j < 6) begin
        wait_tlbi();
        cycles(j);
      end
      else begin
        cycles(j - 6);
      end
      env.l2.hold_all = 0;
      wait_request(r);
      wait_tlbi();
      expect_result(r, now(1, 1, page.va), "walk dropped by a TLBI while its read was outstanding");
    end
    settle();

    // TLBI AGAINST A FILL IN FLIGHT, A LINE SHARED BY ANOTHER PAGE (L3)
    // Same context: the walk is dropped; other ASID and other VMID: the walk finishes with no fill.
    for (int variant = 0; variant < 3; variant++) begin
      for (int j = 0; j < 4; j++) begin
        u64 base_va;
        int walk_vmid;
        int walk_asid;
        base_va = 64'h0000_0067_0040_0000 + u64'(variant * 4 + j) * 64'h20_0000;
        page = make_page(1, 1, base_va);
        other = make_page(1, 1, base_va + 64'h1000);
        make_private(other);
        walk_vmid = 1;
        walk_asid = 1;
        if (variant == 1) begin
          // context (1,2) shares the last-level table of (1,1)
          slot = env.builder.stage1_slot(1, 2, base_va, 2);
          env.memory.write(slot, env.memory.current(env.builder.stage1_slot(1, 1, base_va, 2)));
          walk_asid = 2;
        end
        if (variant == 2) begin
          // context (2,1) reaches the same table PA through its own stage 2
          table_ipa = env.builder.table_page(2);
          env.builder.stage2_map(2, table_ipa, page.leaf_address & ~u64'(64'hFFF), 3);
          env.builder.ipa_to_pa[(u64'(2) << 48) | table_ipa] = page.leaf_address & ~u64'(64'hFFF);
          env.memory.write(env.builder.stage1_slot(2, 1, base_va, 2), env.builder.table_descriptor(table_ipa));
          env.builder.stage2_map(2, page.ipa, env.builder.frame(), 3);
          walk_vmid = 2;
        end
        // warm the walk caches of the walking context on another line of the same table
        shared_page = make_page(1, 1, base_va + 64'h10_0000);
        if (variant == 2)
          env.builder.stage2_map(2, shared_page.ipa, env.builder.frame(), 3);
        r = send(2, walk_vmid, walk_asid, shared_page.va);
        wait_request(r);
        settle();
        env.l2.hold_all = 1;
        r = send(0, walk_vmid, walk_asid, page.va);
        wait_read(line_of(page.leaf_address), 0, seen);
        if (!seen)
          env.fail("walk issued no L2 read of the shared line");
        other = remap(other);
        make_private(other);
        tlbi(variant == 0 ? 3 : variant == 1 ? 2 : 4, 1, 1, other.va >> 12);
        wait_tlbi();
        env.l2.hold_all = 0;
        wait_request(r);
        r2 = send(1, 1, 1, other.va);
        wait_request(r2);
        expect_result(r2, now(1, 1, other.va), "page of a line whose fill straddled the TLBI");
      end
    end
    settle();

    // WALK THAT ALREADY USED A MAPPING THE TLBI CHANGES (case 1)
    // a: the stage-1 table IPA gets a new PA, TLBI by IPA
    for (int j = 0; j < 4; j++) begin
      page = make_page(1, 1, 64'h0000_0068_0000_0000 + u64'(j) * 64'h20_0000);
      r = send(0, 1, 1, page.va + 64'h8000);
      wait_request(r);
      settle();
      table_pa_old = page.leaf_address & ~u64'(64'hFFF);
      slot = env.builder.stage1_slot(1, 1, page.va, 2);
      table_ipa = env.memory.current(slot) & 64'h0000_FFFF_FFFF_F000;
      env.l2.hold_lines[line_of(page.leaf_address)] = 1;
      r = send(0, 1, 1, page.va);
      wait_read(line_of(page.leaf_address), 0, seen);
      if (!seen)
        env.fail("walk issued no L2 read of its leaf line");
      table_pa_new = env.builder.frame();
      for (int w = 0; w < 512; w++)
        env.memory.write(table_pa_new + u64'(8 * w), env.memory.current(table_pa_old + u64'(8 * w)));
      page.leaf_address = table_pa_new + (page.leaf_address & 64'hFFF);
      page = remap(page);
      env.memory.write(env.builder.stage2_slot(1, table_ipa, 3), env.builder.leaf_descriptor(table_pa_new, 3, 2));
      env.builder.ipa_to_pa[(u64'(1) << 48) | table_ipa] = table_pa_new;
      tlbi(5, 1, 0, table_ipa >> 12);
      wait_tlbi();
      cycles(j);
      env.l2.release_lines();
      wait_request(r);
      expect_result(r, now(1, 1, page.va), "walk through a table IPA that a TLBI by IPA moved");
    end
    settle();

    // b: a 2 MB stage-1 block gets a new output, TLBI by VA of another page in the block
    for (int j = 0; j < 4; j++) begin
      u64 va_block;
      va_block = 64'h0000_0069_0000_0000 + u64'(j) * 64'h20_0000;
      block_ipa = env.builder.data_ipa(1, 2);
      env.builder.stage1_map(1, 1, va_block, block_ipa, 2);
      for (int o = 0; o < 4; o++)
        env.builder.stage2_map(1, block_ipa + u64'(o) * 64'h1000, env.builder.frame(), 3);
      if (j % 2 == 1)
        env.builder.stage2_map(1, block_ipa, env.builder.frame(), 2);
      slot = env.builder.stage1_slot(1, 1, va_block, 2);
      env.memory.write(slot, env.memory.current(slot) | (u64'(1) << BIT_NG));
      page.leaf_address = env.builder.stage2_slot(1, block_ipa + 64'h2000, j % 2 == 0 ? 3 : 2);
      env.l2.hold_lines[line_of(page.leaf_address)] = 1;
      r = send(0, 1, 1, va_block + 64'h2000);
      wait_read(line_of(page.leaf_address), 0, seen);
      if (!seen)
        env.fail("walk issued no L2 read of its stage-2 leaf line");
      block_ipa_new = env.builder.data_ipa(1, 2);
      env.builder.stage2_map(1, block_ipa_new, env.builder.frame(), 2);
      env.memory.write(slot, env.builder.leaf_descriptor(block_ipa_new, 2, 1) | (u64'(1) << BIT_NG));
      tlbi(3, 1, 1, (va_block + 64'h5000) >> 12);
      wait_tlbi();
      env.l2.release_lines();
      wait_request(r);
      expect_result(r, now(1, 1, va_block + 64'h2000), "walk through a 2 MB block that a TLBI by VA changed");
    end
    settle();

    // TLBI SCOPE BY OPERATION ON WAITING TRANSLATIONS
    // Each core holds an offered translation and three waiting ones of different contexts, page sizes
    // and nG. COUNT12 counts the waiting translations that the TLBI discards, which must be exactly
    // those that the operation's scope matches.
    begin
      u64 target;
      u64 block_va;
      page_t scope_pages [$];
      request scope_requests [$];
      int expected_relookups;
      bit offered_matches;
      int counts [15];
      tlbi_t probe;
      int scope_plan [4][3];
      // 0 (1,1) T; 1 (1,1) T + 4 KB; 2 (1,2) T; 3 (1,3) T, global; 4 (1,1) another 2 MB;
      // 5, 6 (1,4) in a global 2 MB block over T; 7 VMID 2
      scope_plan = '{'{0, 1, 5}, '{2, 4, 7}, '{3, 1, 6}, '{4, 2, 7}};
      target = 64'h0000_006C_0020_3000;
      env.builder.new_context(1, 3);
      env.builder.new_context(1, 4);
      scope_pages.push_back(make_page(1, 1, target));
      scope_pages.push_back(make_page(1, 1, target + 64'h1000));
      scope_pages.push_back(make_page(1, 2, target));
      scope_pages.push_back(make_page(1, 3, target));
      scope_pages.push_back(make_page(1, 1, target + 64'h40_0000));
      foreach (scope_pages[i])
        env.memory.write(scope_pages[i].leaf_address, i == 3 ? env.memory.current(scope_pages[i].leaf_address) & ~(u64'(1) << BIT_NG)
                                                              : env.memory.current(scope_pages[i].leaf_address) | (u64'(1) << BIT_NG));
      block_va = target & ~u64'(64'h1F_FFFF);
      block_ipa = env.builder.data_ipa(1, 2);
      env.builder.stage1_map(1, 4, block_va, block_ipa, 2);
      slot = env.builder.stage1_slot(1, 4, block_va, 2);
      env.memory.write(slot, env.memory.current(slot) & ~(u64'(1) << BIT_NG));
      env.builder.stage2_map(1, block_ipa, env.builder.frame(), 2);
      for (int c = 0; c < 4; c++)
        scope_pages.push_back(make_page(2, 1, target + u64'(c) * 64'h1000));
      for (int op_index = 0; op_index < 8; op_index++) begin
        // each waiting translation in each of the three slots behind the offered one
        for (int rotation = 0; rotation < 3; rotation++) begin
          for (int pass = 0; pass < 2; pass++) begin
            scope_requests.delete();
            if (pass == 1)
              for (int c = 0; c < 4; c++)
                env.cores[c].hold = 1;
            for (int c = 0; c < 4; c++) begin
              // the VMID 2 request goes first and alone, so that it is the one offered
              scope_requests.push_back(send(c, 2, 1, scope_pages[5 + c].va));
              if (pass == 1)
                for (int w = 0; w < 100; w++) begin
                  if (env.cores[c].offered != null)
                    break;
                  cycles(1);
                end
              // every core holds translations that ops 2, 3 and 4 match and ones that they do not
              for (int k = 0; k < 3; k++) begin
                int plan;
                plan = scope_plan[c][(k + rotation) % 3];
                case (plan)
                  5: scope_requests.push_back(send(c, 1, 4, target + 64'h5000));
                  6: scope_requests.push_back(send(c, 1, 4, target + 64'h9000));
                  7: scope_requests.push_back(send(c, 2, 1, scope_pages[5 + (c + 2) % 4].va));
                  default: scope_requests.push_back(send(c, scope_pages[plan].vmid, scope_pages[plan].asid, scope_pages[plan].va));
                endcase
              end
            end
            if (pass == 0) begin
              foreach (scope_requests[i])
                wait_request(scope_requests[i]);
              continue;
            end
            cycles(300);
            probe.op = op_index;
            probe.vmid = 1;
            probe.asid = 1;
            probe.address = target >> 12;
            expected_relookups = 0;
            offered_matches = 0;
            foreach (scope_requests[i]) begin
              outcome_t translation;
              translation = now(scope_requests[i].vmid, scope_requests[i].asid, scope_requests[i].va);
              if (!tlbi_matches_translation(probe, scope_requests[i].vmid, scope_requests[i].asid, scope_requests[i].va,
                                            translation.data))
                continue;
              if (env.cores[scope_requests[i].core].offered == scope_requests[i])
                offered_matches = 1;
              else
                expected_relookups++;
            end
            csr_set(12'h00C, 32'h2);
            tlbi(op_index, 1, 1, target >> 12);
            cycles(30);
            for (int c = 0; c < 4; c++)
              env.cores[c].hold = 0;
            foreach (scope_requests[i])
              wait_request(scope_requests[i]);
            wait_tlbi();
            settle();
            csr_set(12'h00C, 32'h1);
            read_counters(counts);
            csr_set(12'h00C, 32'h0);
            if (offered_matches ? counts[12] < expected_relookups : counts[12] != expected_relookups)
              env.fail($sformatf("TLBI op %0d discarded %0d waiting translations, its scope matches %0d", op_index,
                                 counts[12], expected_relookups));
          end
        end
      end
    end
    settle();

    // NEW LAST-LEVEL TABLE BEHIND A WARM WALK-CACHE ENTRY, TLBI BY VA OR BY IPA
    // Stage 1: the level-2 descriptor of a region points to a copy of its table with one page moved.
    // Stage 2: the level-2 descriptor of an output IPA region points to a copy with one PA moved.
    for (int j = 0; j < 8; j++) begin
      u64 old_table;
      u64 new_table;
      u64 new_ipa;
      int stage;
      stage = j % 2 + 1;
      op = stage == 2 ? 5 : (j % 4 == 0 ? 3 : 4);
      page = make_page(1, 1, 64'h0000_006B_0000_0000 + u64'(j) * 64'h20_0000 + 64'h3000);
      make_private(page);
      other = make_page(1, 1, page.va + 64'h1000);
      r = send(0, 1, 1, page.va);
      wait_request(r);
      r = send(1, 1, 1, other.va);
      wait_request(r);
      if (stage == 1) begin
        old_table = page.leaf_address & ~u64'(64'hFFF);
        new_ipa = env.builder.table_page(1);
        new_table = env.builder.table_pa(1, new_ipa);
        for (int w = 0; w < 512; w++)
          env.memory.write(new_table + u64'(8 * w), env.memory.current(old_table + u64'(8 * w)));
        page.leaf_address = new_table + (page.leaf_address & 64'hFFF);
        page = remap(page);
        make_private(page);
        slot = env.builder.stage1_slot(1, 1, page.va, 2);
        env.memory.write(slot, env.builder.table_descriptor(new_ipa));
      end
      else begin
        old_table = page.stage2_address & ~u64'(64'hFFF);
        new_table = env.builder.frame();
        for (int w = 0; w < 512; w++)
          env.memory.write(new_table + u64'(8 * w), env.memory.current(old_table + u64'(8 * w)));
        env.memory.write(new_table + (page.stage2_address & 64'hFFF),
                         env.builder.leaf_descriptor(env.builder.frame(), 3, 2));
        slot = env.builder.stage2_slot(1, page.ipa, 2);
        env.memory.write(slot, env.builder.table_descriptor(new_table));
        page.stage2_address = new_table + (page.stage2_address & 64'hFFF);
      end
      tlbi(op, 1, 1, tlbi_address(op, page));
      wait_tlbi();
      r = send(2, 1, 1, page.va);
      wait_request(r);
      expect_result(r, now(1, 1, page.va), stage == 1 ? "page under a new stage-1 table after a TLBI by VA"
                                                      : "page under a new stage-2 table after a TLBI by IPA");
      r = send(3, 1, 1, other.va);
      wait_request(r);
    end
    settle();

    // c: the 2 MB stage-2 block over the table pages gets a new PA, TLBI by another IPA in it
    for (int j = 0; j < 2; j++) begin
      u64 base_new;
      u64 table_base;
      page = make_page(4, 3, 64'h0000_006A_0000_0000 + u64'(j) * 64'h20_0000);
      r = send(0, 4, 3, page.va + 64'h8000);
      wait_request(r);
      settle();
      env.l2.hold_lines[line_of(page.leaf_address)] = 1;
      r = send(0, 4, 3, page.va);
      wait_read(line_of(page.leaf_address), 0, seen);
      if (!seen)
        env.fail("walk issued no L2 read of its leaf line");
      table_base = env.builder.table_pa_base[4];
      base_new = env.builder.aligned_frames(64'h20_0000);
      for (u64 a = 0; a < env.builder.table_ipa_next[4] - env.builder.table_ipa_base[4]; a += 8)
        env.memory.write(base_new + a, env.memory.current(table_base + a));
      env.builder.table_pa_base[4] = base_new;
      foreach (env.builder.ipa_to_pa[key])
        if ((key >> 48) == 4)
          env.builder.ipa_to_pa[key] = base_new + ((key & 64'h0000_FFFF_FFFF_FFFF) - env.builder.table_ipa_base[4]);
      page.leaf_address = base_new + (page.leaf_address - table_base);
      page = remap(page);
      env.memory.write(env.builder.stage2_slot(4, env.builder.table_ipa_base[4], 2),
                       env.builder.leaf_descriptor(base_new, 2, 2));
      tlbi(5, 4, 0, (env.builder.table_ipa_base[4] + 64'h1F_0000) >> 12);
      wait_tlbi();
      env.l2.release_lines();
      wait_request(r);
      expect_result(r, now(4, 3, page.va), "walk through a stage-2 block that a TLBI by IPA moved");
    end
    settle();

    parked_waiter();
  endtask

  // RESET RUN

  page_t reset_pages [$];

  // Random requests over the reset pages for a number of cycles, with one reset at reset_at:
  // kind 0 core, 1 csr, 2 both. At the release every port gets an access in its first cycle.
  task automatic random_traffic(int length, int reset_at = -1, int kind = 0, int reset_length = 16);
    page_t page;
    csr_operation operation;
    operation = null;
    for (int t = 0; t < length; t++) begin
      if (t == reset_at) begin
        if (kind != 1)
          env.core_reset_drive = 1;
        if (kind != 0)
          env.csr_reset_drive = 1;
      end
      if (t == reset_at + reset_length) begin
        env.core_reset_drive = 0;
        env.csr_reset_drive = 0;
        for (int c = 0; c < 4; c++) begin
          page = reset_pages[env.rng.range(0, reset_pages.size() - 1)];
          void'(send(c, page.vmid, page.asid, page.va));
        end
        tlbi(env.rng.range(0, 7), page.vmid, page.asid, page.va >> 12);
        operation = csr_read_start(12'h000);
      end
      if (t < reset_at || t >= reset_at + reset_length) begin
        for (int c = 0; c < 4; c++) begin
          if (env.cores[c].queue.size() == 0 && env.rng.percent(40)) begin
            page = reset_pages[env.rng.range(0, reset_pages.size() - 1)];
            void'(send(c, page.vmid, page.asid, page.va + u64'(env.rng.range(0, 4095))));
          end
        end
      end
      cycles(1);
    end
    if (operation != null) begin
      wait_csr(operation);
      if (operation.aborted || operation.response != 0 || operation.read_data[31:8] != 24'h505457)
        env.fail($sformatf("ID read in the first csr cycle after a reset: %h response %0d", operation.read_data,
                           operation.response));
    end
  endtask

  task automatic expect_reset_values();
    csr_expect(12'h004, 32'h2F, 32'h3F, "CTRL reset value");
    csr_expect(12'h008, 0, 32'hFFFF, "CTX_BASE reset value");
    csr_expect(12'h00C, 0, 32'h3, "COUNTER_CTRL reset value");
  endtask

  task automatic test_reset();
    page_t page;
    request r;
    csr_operation operation;
    csr_operation reader;
    int value;
    int delay;
    longint first_read;
    start_up();
    l2_mode(4, 30, 90, 5, 0);
    core_mode(90, 10);

    // contexts at the reset base 0 and at base 5, so that a csr reset changes no translation
    env.builder.context_bases.push_back(0);
    use_context_base(5);
    env.builder.new_vmid(1, 0);
    env.builder.new_vmid(2, 2);
    env.builder.new_context(1, 1);
    env.builder.new_context(1, 2);
    env.builder.new_context(2, 1);
    env.builder.new_context(2, 2);
    for (int k = 0; k < 48; k++) begin
      int vmid;
      int asid;
      vmid = 1 + k % 2;
      asid = 1 + k / 2 % 2;
      reset_pages.push_back(make_page(vmid, asid, 64'h0000_0044_0000_0000 + u64'(k / 4) * 64'h20_0000 + u64'(k % 4) * 64'h9000));
    end
    env.floor_version = env.memory.version;

    // CORE RESET IN MID-TRAFFIC, L2 RESPONSES HELD PAST THE RELEASE (L1)
    for (int variant = 0; variant < 2; variant++) begin
      random_traffic(150);
      env.l2.hold_all = 1;
      random_traffic(30);
      if (env.l2.outstanding() == 0)
        env.fail("no L2 read outstanding at the core reset");
      env.core_reset_drive = 1;
      cycles(12);
      csr_expect(12'h010, 1, 1, "STATUS core reset bit during the core reset");
      cycles(28);
      env.core_reset_drive = 0;
      for (int c = 0; c < 4; c++) begin
        page = reset_pages[env.rng.range(0, reset_pages.size() - 1)];
        void'(send(c, page.vmid, page.asid, page.va));
      end
      tlbi(1, 2, 0, 0);
      operation = csr_read_start(12'h000);
      if (variant == 0)
        cycles(30);
      env.l2.hold_all = 0;
      random_traffic(200);
      settle();
      csr_expect(12'h010, 2, 3, "STATUS idle after the core reset");
    end

    // CSR RESET ALONE IN MID-TRAFFIC, THEN CTX_BASE IN USE
    random_traffic(300, 120, 1);
    settle();
    expect_reset_values();
    use_context_base(9);
    tlbi(0, 0, 0, 0);
    wait_tlbi();
    r = send(0, 1, 1, reset_pages[0].va);
    wait_request(r);
    if (!r.fault || r.data[1:0] != 3)
      env.fail($sformatf("request with CTX_BASE at an empty table gave %h, expected a context fault", r.data));
    use_context_base(5);
    tlbi(0, 0, 0, 0);
    wait_tlbi();

    // MINIMUM LENGTHS ALONE AND TOGETHER, FROM A RANDOM STATE
    for (int kind = 0; kind < 3; kind++) begin
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        random_traffic(260, env.rng.range(30, 200), kind, 16);
        settle();
        if (kind != 0) begin
          expect_reset_values();
          use_context_base(5);
        end
      end
    end

    // RESET IN EACH CYCLE OF AN AXI4-LITE TRANSFER
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 12; k++) begin
        value = ((k % 4) << 4) | (k & 4'hF);
        operation = csr_write_start(12'h004, value, 15, k % 3, k % 2);
        reader = csr_read_start(12'h008, k % 2);
        cycles(k);
        if (kind != 1)
          env.core_reset_drive = 1;
        if (kind != 0)
          env.csr_reset_drive = 1;
        cycles(16);
        env.core_reset_drive = 0;
        env.csr_reset_drive = 0;
        reader = csr_read_start(12'h004);
        wait_csr(reader);
        if (kind == 0) begin
          wait_csr(operation);
          if (operation.aborted || operation.response != 0)
            env.fail("AXI4-Lite write not finished across a core reset");
          if (reader.read_data[5:0] != value[5:0])
            env.fail($sformatf("CTRL read %h after a write of %h across a core reset", reader.read_data, value));
        end
        else if (reader.read_data[5:0] != 6'h2F) begin
          env.fail($sformatf("CTRL read %h after a csr reset in cycle %0d of a write", reader.read_data, k));
        end
        if (reader.aborted || reader.response != 0)
          env.fail("AXI4-Lite read in the first csr cycle after a reset did not finish");
        csr_set(12'h004, 32'h2F);
        if (kind != 0)
          use_context_base(5);
      end
    end

    // BOTH RELEASE ORDERS AND A JOINT RELEASE (L5)
    for (int order = 0; order < 3; order++) begin
      random_traffic(100);
      env.core_reset_drive = 1;
      env.csr_reset_drive = 1;
      cycles(16);
      if (order == 0 || order == 2) begin
        env.core_reset_drive = 0;
        for (int c = 0; c < 4; c++)
          void'(send(c, reset_pages[c].vmid, reset_pages[c].asid, reset_pages[c].va));
        tlbi(0, 0, 0, 0);
      end
      if (order == 1 || order == 2) begin
        env.csr_reset_drive = 0;
        reader = csr_read_start(12'h000);
        operation = csr_write_start(12'h008, 5, 15, 1);
      end
      cycles(order == 2 ? 1 : 10);
      if (order == 0) begin
        env.csr_reset_drive = 0;
        reader = csr_read_start(12'h000);
        operation = csr_write_start(12'h008, 5, 15, 0);
      end
      if (order == 1) begin
        env.core_reset_drive = 0;
        for (int c = 0; c < 4; c++)
          void'(send(c, reset_pages[c].vmid, reset_pages[c].asid, reset_pages[c].va));
        tlbi(0, 0, 0, 0);
      end
      wait_csr(reader);
      wait_csr(operation);
      if (reader.aborted || reader.response != 0 || reader.read_data[31:8] != 24'h505457)
        env.fail($sformatf("ID read in the first csr cycle after release order %0d: %h", order, reader.read_data));
      if (operation.aborted || operation.response != 0)
        env.fail($sformatf("CTX_BASE write after release order %0d failed", order));
      random_traffic(200);
      settle();
      csr_expect(12'h004, 32'h2F, 32'h3F, "CTRL after a joint reset");
    end

    // CORE RESET ALONE NEAR AN L2 REQUEST (case 5)
    l2_mode(30, 30, 100, 0, 1);
    core_reset(16);
    cycles(300);
    page = make_page(1, 1, 64'h0000_0045_0000_0000);
    r = send(0, 1, 1, page.va);
    wait_request(r);
    first_read = -1;
    foreach (env.reads.reads[line]) begin
      l2_read_t line_reads[$];
      line_reads = env.reads.reads[line];
      foreach (line_reads[i])
        if (line_reads[i].issue_edge > r.transfer_edge && (first_read < 0 || line_reads[i].issue_edge < first_read))
          first_read = line_reads[i].issue_edge;
    end
    if (first_read < 0) begin
      env.fail("no L2 read after a core reset");
      delay = 4;
    end
    else begin
      delay = int'(first_read - r.transfer_edge);
    end
    settle();
    for (int offset = -3; offset <= 3; offset++) begin
      core_reset(16);
      cycles(40);
      page = make_page(1, 1, 64'h0000_0045_0000_0000 + u64'(offset + 4) * 64'h20_0000);
      r = send(0, 1, 1, page.va);
      wait_sent(r);
      if (delay + offset - 1 > 0)
        cycles(delay + offset - 1);
      core_reset(16);
      void'(send(1, 2, 1, reset_pages[1].va));
      void'(send(2, 1, 2, reset_pages[2].va));
      void'(send(3, 1, 1, page.va));
      settle();
    end
    l2_mode(4, 30, 90, 5, 0);
    random_traffic(200);
    settle();
  endtask

  // DIRECTED RUN

  // Number of L2 reads of a line issued in (after, now)
  function automatic int reads_of(u64 line, longint after_edge);
    return env.reads.count_in(line, after_edge, 64'h7FFF_FFFF_FFFF_FFFF);
  endfunction

  // Most reads of one line outstanding at once, counting those issued after an cycle
  int watch_peak;
  u64 watch_line;
  longint watch_after;
  bit watch_on;
  always @(posedge clk) begin
    if (watch_on) begin
      int count;
      count = 0;
      foreach (env.l2.reads[i])
        if (env.l2.reads[i].line == watch_line && env.l2.reads[i].issue_edge > watch_after)
          count++;
      if (count > watch_peak)
        watch_peak = count;
    end
  end

  // L2 reads with the context tag issued after an edge
  function automatic int context_reads_after(longint after_edge);
    int count;
    l2_read_t line_reads [$];
    count = 0;
    foreach (env.reads.reads[line]) begin
      line_reads = env.reads.reads[line];
      foreach (line_reads[i])
        if (line_reads[i].tag == CONTEXT_TAG && line_reads[i].issue_edge > after_edge)
          count++;
    end
    return count;
  endfunction

  // Two pages of VMID 1, ASID 1 in one stage-1 leaf line, whose output IPAs share a 2 MB stage-2 region
  // but lie in different stage-2 leaf lines
  task automatic window_pages(u64 va, output page_t neighbour, output page_t page);
    u64 ipa;
    forever begin
      neighbour = make_page(1, 1, va);
      do
        ipa = env.builder.data_ipa(1, 3);
      while ((ipa >> 15) == (neighbour.ipa >> 15));
      if ((ipa >> 21) == (neighbour.ipa >> 21))
        break;
    end
    page.vmid = 1;
    page.asid = 1;
    page.va = va + 64'h1000;
    page.ipa = ipa;
    env.builder.stage2_map(1, ipa, env.builder.frame(), 3);
    page.leaf_address = env.builder.stage1_slot(1, 1, page.va, 3);
    env.memory.write(page.leaf_address, env.builder.leaf_descriptor(ipa, 3, 1));
    page.stage2_address = env.builder.stage2_slot(1, ipa, 3);
  endtask

  // I1: A LOOKUP IN THE CYCLE BEFORE A RESULT WRITE WHOSE LINE-BUFFER READ MISSES
  // The neighbour's walk leaves the shared stage-1 leaf line in the line buffer and warms both walk
  // caches, so the page's walk takes the fast path, hits the stage-2 walk cache and is masked as
  // completing before it finds its stage-2 leaf line missing. A second core asks for the page in each
  // of 12 cycles around that point. The walk then waits about 10 cycles for that line, so its result
  // write is at least two cycles after every second lookup, which must join it (COUNT5). One walk of
  // the prefix reads that line once. The host-key wait keeps a second walk from reading the line
  // again, so the join count is what shows the second walk at the ports.
  task automatic merge_window();
    page_t neighbour;
    page_t page;
    request first;
    request second;
    longint mark;
    l2_read_t line_reads [$];
    u64 line;
    int count;
    int joins;
    int tags [$];
    settle();
    l2_mode(10, 10, 100, 0, 1);
    for (int d = 0; d < 12; d++) begin
      window_pages(64'h0000_0090_0000_0000 + u64'(d) * 64'h20_0000, neighbour, page);
      first = send(0, 1, 1, neighbour.va);
      wait_request(first);
      counters_clear();
      mark = env.cycle;
      first = send(0, 1, 1, page.va);
      wait_sent(first);
      cycles(d);
      second = send(1, 1, 1, page.va);
      wait_request(first);
      wait_request(second);
      expect_result(first, now(1, 1, page.va), "I1 first request");
      expect_result(second, now(1, 1, page.va), "I1 second request");
      line = line_of(page.stage2_address);
      count = 0;
      tags.delete();
      if (env.reads.reads.exists(line)) begin
        line_reads = env.reads.reads[line];
        foreach (line_reads[i])
          if (line_reads[i].issue_edge > mark) begin
            count++;
            tags.push_back(line_reads[i].tag);
          end
      end
      if (count == 0)
        env.fail($sformatf("I1 offset %0d: the stage-2 leaf line %h was not read, so the window was not reached", d, line));
      if (count > 1)
        env.fail($sformatf("I1 offset %0d: %0d walks of one prefix read stage-2 leaf line %h (tags %0d and %0d)", d,
                           count, line, tags[0], tags[1]));
      settle();
      read_counter(5, joins);
      if (joins != 1)
        env.fail($sformatf("I1 offset %0d: the second request for va %h did not join the walk in flight (COUNT5 %0d)",
                           d, page.va, joins));
    end
  endtask

  // A WALK THAT A TLBI BY ASID PASSES OVER KEEPS ITS CONTEXT
  // A TLBI by ASID clears every context of its VMID from the context table but drops only walks of its
  // ASID. A walk of another ASID, held at its stage-1 leaf read, goes on with the context that it found
  // and reads no context descriptor again.
  task automatic context_kept();
    page_t page;
    request r;
    longint mark;
    bit seen;
    settle();
    page = make_page(1, 1, 64'h0000_0091_4000_0000);
    env.l2.hold_lines[line_of(page.leaf_address)] = 1;
    mark = env.cycle;
    r = send(0, 1, 1, page.va);
    wait_read(line_of(page.leaf_address), mark, seen);
    if (!seen)
      env.fail("context kept: the walk did not read its stage-1 leaf line");
    tlbi(2, 1, 9, 0);
    wait_tlbi();
    mark = env.cycle;
    env.l2.release_lines();
    wait_request(r);
    expect_result(r, now(1, 1, page.va), "walk across a TLBI of another ASID");
    if (context_reads_after(mark) != 0)
      env.fail($sformatf("a walk that a TLBI by ASID did not match read a context descriptor again (%0d reads)",
                         context_reads_after(mark)));
    settle();
  endtask

  // A TLBI BY VA CLEARS ITS STAGE-1 WALK-CACHE SET FOR EVERY CONTEXT
  // Context (2, 1) has a level-3 stage-1 table cached in the set of VA(27:21). A TLBI by VA of VMID 1 in
  // that set leaves (2, 1) in the context table, but its next walk in that region misses the stage-1
  // walk cache (COUNT7). A first walk in the region shows that the set was warm before.
  task automatic stage1_set_clear();
    page_t pages [3];
    request r;
    int hits;
    u64 base;
    base = 64'h0000_0092_0060_0000;
    foreach (pages[k])
      pages[k] = make_page(2, 1, base + u64'(k) * 64'h8000);
    r = send(0, 2, 1, pages[0].va);
    wait_request(r);
    counters_clear();
    r = send(0, 2, 1, pages[1].va);
    wait_request(r);
    expect_result(r, now(2, 1, pages[1].va), "walk in a cached stage-1 region");
    settle();
    read_counter(7, hits);
    if (hits == 0)
      env.fail("no stage-1 walk-cache hit in a warm region");
    tlbi(3, 1, 1, (base ^ 64'h0000_0100_0000_0000) >> 12);
    wait_tlbi();
    counters_clear();
    r = send(0, 2, 1, pages[2].va);
    wait_request(r);
    expect_result(r, now(2, 1, pages[2].va), "walk after a TLBI by VA of another VMID");
    settle();
    read_counter(7, hits);
    if (hits != 0)
      env.fail($sformatf("stage-1 walk-cache hits %0d in a set that a TLBI by VA cleared, expected 0", hits));
  endtask

  // REVIEW OF THE LAST CHANGE WINDOW
  // Labels RW1 to RW13 name rows of the design review's last section. Each case builds the review's
  // scenario, or the nearest one that the ports allow, and checks the outcome that the interface notes
  // give.

  // RW1: A FILL INTO A FREE ENTRY THAT THE WALK CACHES CAN STILL NAME
  // After a core reset the first context takes entry 0 and seven others take entries 1 to 7. A TLBI by
  // VA (op 3) or by IPA (op 5) of the first context's VMID invalidates entry 0 but clears neither the
  // stage-1 set of its region nor the stage-2 sets of its tables. A new context of another VMID can then
  // only be written to entry 0. Its tables sit at the same IPAs and its page at the same VA, so a walk
  // that found the old walk-cache entries would give the first VMID's translation.
  task automatic stale_context_tag();
    page_t first;
    page_t second;
    page_t filler;
    page_t later;
    request r;
    int hits;
    int op;
    int vmid_first;
    int vmid_later;
    int vmid_filler;
    u64 va;
    va = 64'h0000_00A0_0000_0000;
    for (int pass = 0; pass < 2; pass++) begin
      op = pass == 0 ? 3 : 5;
      vmid_first = 41 + 2 * pass;
      vmid_later = vmid_first + 8;
      settle();
      core_reset();
      cycles(8);
      env.builder.new_vmid(vmid_first, 0);
      env.builder.new_context(vmid_first, 1);
      first = make_page(vmid_first, 1, va);
      second = make_page(vmid_first, 1, va + 64'h8000);
      r = send(0, vmid_first, 1, first.va);
      wait_request(r);
      counters_clear();
      r = send(0, vmid_first, 1, second.va);
      wait_request(r);
      settle();
      read_counter(7, hits);
      if (hits == 0)
        env.fail($sformatf("RW1 op %0d: the first context's region was not in the stage-1 walk cache", op));

      for (int k = 1; k < 8; k++) begin
        vmid_filler = 60 + 10 * pass + k;
        env.builder.new_vmid(vmid_filler, 0);
        env.builder.new_context(vmid_filler, 1);
        filler = make_page(vmid_filler, 1, va + 64'h4000_0000);
        r = send(k % 4, vmid_filler, 1, filler.va);
        wait_request(r);
      end
      settle();

      if (op == 3)
        tlbi(3, vmid_first, 1, (va + 64'h00A0_0000) >> 12);
      else
        tlbi(5, vmid_first, 0, ((u64'(vmid_first % 8 + 1) << 40) + 64'h0A00_0000) >> 12);
      wait_tlbi();

      env.builder.new_vmid(vmid_later, 0);
      env.builder.new_context(vmid_later, 1);
      later = make_page(vmid_later, 1, va);
      counters_clear();
      r = send(0, vmid_later, 1, later.va);
      wait_request(r);
      expect_result(r, now(vmid_later, 1, later.va), $sformatf("RW1 op %0d: walk of a context written to a reused entry", op));
      settle();
      read_counter(7, hits);
      if (op == 3 && hits != 0)
        env.fail($sformatf("RW1 op 3: %0d stage-1 walk-cache hits for a context in an entry that was reused", hits));
    end
  endtask

  // RW2: A CONTEXT READ ISSUED BEFORE A TLBI AND ANSWERED AFTER IT
  // The context line is held, the descriptor is then made invalid and a TLBI by VMID is accepted. The
  // held line still carries the valid descriptor. The request must end with the context fault that a
  // read after the TLBI gives, and not with a translation from the old roots.
  task automatic context_read_across_tlbi();
    page_t page;
    request r;
    longint mark;
    bit seen;
    u64 line;
    int key;
    settle();
    env.builder.new_vmid(44, 0);
    env.builder.new_context(44, 1);
    key = env.builder.key(44, 1);
    page = make_page(44, 1, 64'h0000_00A1_0000_0000);
    line = line_of(context_address(u64'(env.context_base), 44, 1));
    env.l2.hold_lines[line] = 1;
    mark = env.cycle;
    r = send(0, 44, 1, page.va);
    wait_read(line, mark, seen);
    if (!seen)
      env.fail("RW2: the context descriptor was not read");
    cycles(4);
    env.builder.set_context(44, 1, env.builder.stage1_root[key], env.builder.stage2_root[44], 0, 1);
    tlbi(1, 44, 0, 0);
    wait_tlbi();
    mark = env.cycle;
    env.l2.release_lines();
    wait_request(r);
    if (!r.fault || r.data[1:0] != 2'd3)
      env.fail($sformatf("RW2: request gave %s %h after a TLBI, expected the context fault of the rewritten descriptor",
                         r.fault ? "fault" : "translation", r.data));
    if (context_reads_after(mark) == 0)
      env.fail("RW2: the context descriptor was not read again after the TLBI");
    expect_result(r, now(44, 1, page.va), "RW2 request across a TLBI");
    env.builder.set_context(44, 1, env.builder.stage1_root[key], env.builder.stage2_root[44], 1, 1);
    settle();
  endtask

  // RW3: A DROPPED FAST WALK WHOSE ENTRY IS TAKEN AGAIN AT ONCE
  // A TLBI by VMID falls in each cycle of a fast walk, from before its search to after its result.
  // Cores 1 to 3 send six requests of another VMID from the cycle of the TLBI on, so that the lowest
  // free entry, the dropped walk's, is allocated as soon as it is free.
  task automatic drop_and_reuse();
    page_t walk_page;
    page_t others [6];
    request r;
    request list [$];
    u64 base;
    base = 64'h0000_00A2_0000_0000;
    foreach (others[k])
      others[k] = make_page(2, 1, base + 64'h4000_0000 + u64'(k) * 64'h8000);
    for (int d = 0; d < 13; d++) begin
      settle();
      walk_page = make_page(1, 1, base + u64'(d) * 64'h8000);
      r = send(0, 1, 1, walk_page.va);
      wait_request(r);
      list.delete();
      r = send(0, 1, 1, walk_page.va);
      list.push_back(r);
      wait_sent(r);
      cycles(d);
      tlbi(1, 1, 0, 0);
      for (int k = 0; k < 6; k++) begin
        list.push_back(send(1 + k % 3, 2, 1, others[k].va));
        if (k % 3 == 2)
          cycles(1);
      end
      wait_answered(list, $sformatf("RW3 TLBI %0d cycles after the transfer", d));
      wait_tlbi();
    end
    settle();
  endtask

  // RW4: LOOKUPS AROUND A CONTEXT-FAULT COMPLETION
  // The context descriptor is invalid. A second core asks for the same page in each of 24 cycles after
  // the first, which covers the cycle in which the first walk ends with the context fault. Both must
  // be answered with a context fault.
  task automatic context_fault_joins();
    request first;
    request second;
    int key;
    u64 va;
    settle();
    env.builder.new_vmid(45, 0);
    env.builder.new_context(45, 1);
    key = env.builder.key(45, 1);
    env.builder.set_context(45, 1, env.builder.stage1_root[key], env.builder.stage2_root[45], 0, 1);
    va = 64'h0000_00A3_0000_0000;
    for (int d = 0; d < 24; d++) begin
      first = send(0, 45, 1, va);
      wait_sent(first);
      cycles(d);
      second = send(1, 45, 1, va);
      wait_request(first);
      wait_request(second);
      if (!first.fault || first.data[1:0] != 2'd3 || !second.fault || second.data[1:0] != 2'd3)
        env.fail($sformatf("RW4 offset %0d: expected two context faults, got %h and %h", d, first.data, second.data));
    end
    settle();
  endtask

  // RW5: LOOKUPS AROUND A REGISTER-SHAPE WALK'S COMPLETION
  // The second walk of a page reads its stage-1 leaf from the line buffer and loads its half line into a
  // leaf register. The third takes a register shape, and a second core asks for the page in each of 12
  // cycles after it.
  task automatic register_shape_joins();
    page_t neighbour;
    page_t page;
    request first;
    request second;
    int reached;
    u64 va;
    reached = 0;
    for (int d = 0; d < 12; d++) begin
      settle();
      va = 64'h0000_00A4_0000_0000 + u64'(d) * 64'h20_0000;
      neighbour = make_page(1, 1, va);
      page = make_page(1, 1, va + 64'h2000);
      first = send(0, 1, 1, neighbour.va);
      wait_request(first);
      first = send(0, 1, 1, page.va);
      wait_request(first);
      cycles(4);
      first = send(0, 1, 1, page.va);
      wait_sent(first);
      cycles(d);
      second = send(1, 1, 1, page.va);
      wait_request(first);
      wait_request(second);
      expect_result(first, now(1, 1, page.va), "RW5 register-shape walk");
      expect_result(second, now(1, 1, page.va), "RW5 lookup around a register-shape walk");
      if (first.latency >= 0 && first.latency <= 8)
        reached++;
    end
    $display("RW5: %0d of 12 walks took a register shape", reached);
    if (reached == 0)
      env.fail("RW5: no walk took a register shape, so the case was not reached");
    settle();
  endtask

  // RW6: A TLBI BY ANOTHER ASID IN THE CYCLE OF A CONTEXT FILL
  // The context line is held and then released, and a TLBI by ASID of the same VMID and another ASID
  // follows 0 to 9 cycles later, so that its search falls on each cycle of the fill. The walk attached
  // to the fill is not matched and must be answered.
  task automatic fill_against_asid_tlbi();
    page_t page;
    request r;
    u64 line;
    longint mark;
    bit seen;
    env.builder.new_vmid(46, 0);
    env.builder.new_context(46, 1);
    line = line_of(context_address(u64'(env.context_base), 46, 1));
    for (int d = 0; d < 10; d++) begin
      settle();
      tlbi(1, 46, 0, 0);
      wait_tlbi();
      page = make_page(46, 1, 64'h0000_00A5_0000_0000 + u64'(d) * 64'h8000);
      env.l2.hold_lines[line] = 1;
      mark = env.cycle;
      r = send(0, 46, 1, page.va);
      wait_read(line, mark, seen);
      if (!seen)
        env.fail($sformatf("RW6 offset %0d: the context descriptor was not read", d));
      cycles(12);
      env.l2.release_lines();
      cycles(d);
      tlbi(2, 46, 9, 0);
      wait_request(r);
      expect_result(r, now(46, 1, page.va), $sformatf("RW6 offset %0d: walk attached to the fill", d));
      wait_tlbi();
    end
    settle();
  endtask

  // Requests transferred in the eight cycles before this one, or with it: in a quiet bench every
  // lookup is searched two cycles after its transfer, so these are the lookups that it meets
  function automatic int lookups_met_exactly(request r, request others [$]);
    int count;
    count = 0;
    foreach (others[i])
      if (others[i] != r && others[i].sent && others[i].transfer_edge >= r.transfer_edge - 8 &&
          others[i].transfer_edge <= r.transfer_edge)
        count++;
    return count;
  endfunction

  // RW9: A HIT THAT JOINS A WALK WAITING FOR THE GENERAL SCHEDULER
  // Five warm pages. Two requests searched three and two cycles before a third take the line-buffer
  // cycles of both its fast shapes, so its walk waits for the general scheduler. A request for the third
  // page from core 0 transfers 7 to 12 cycles after the third, meets at most that walk's lookup, and
  // joins it. Pages 3 and 4 are walked before each pass so that the leaf registers hold neither of
  // the three pages. The pages are chosen so that no two leaf lines share a line-buffer set, since a
  // page whose lines collide is not a hit.
  task automatic join_slow_walk();
    page_t pages [5];
    request r;
    request others [$];
    request walk_request;
    request joiner;
    int joins;
    int reached;
    int met;
    u64 base;
    page_t list [$];
    base = 64'h0000_00A6_0000_0000;
    settle();
    for (int attempt = 0; attempt < 100; attempt++) begin
      list.delete();
      foreach (pages[k]) begin
        pages[k] = make_page(1, 1, base + u64'(attempt) * 64'h20_0000 + u64'(k) * 64'h8000);
        list.push_back(pages[k]);
      end
      if (sets_apart(list))
        break;
    end
    if (!sets_apart(list))
      env.fail("RW9: no five pages found whose leaf lines take sets of their own");
    for (int pass = 0; pass < 2; pass++)
      foreach (pages[k]) begin
        r = send(0, 1, 1, pages[k].va);
        wait_request(r);
      end
    reached = 0;
    for (int s = 7; s < 13; s++) begin
      counters_clear();
      for (int k = 3; k < 5; k++) begin
        r = send(0, 1, 1, pages[k].va);
        wait_request(r);
      end
      cycles(4);
      others.delete();
      others.push_back(send(1, 1, 1, pages[0].va));
      cycles(1);
      others.push_back(send(3, 1, 1, pages[1].va));
      cycles(2);
      walk_request = send(2, 1, 1, pages[2].va);
      others.push_back(walk_request);
      cycles(s);
      joiner = send(0, 1, 1, pages[2].va);
      foreach (others[i])
        wait_request(others[i]);
      wait_request(joiner);
      expect_result(joiner, now(1, 1, pages[2].va), "RW9 request that joins a waiting walk");
      settle();
      read_counter(5, joins);
      met = lookups_met_exactly(joiner, others);
      $display("RW9 offset %0d: crowded walk answered after %0d cycles, request joining it after %0d (%0d joins, %0d lookups met)",
               s, walk_request.latency, joiner.latency, joins, met);
      if (walk_request.latency <= 10 || joins == 0)
        continue;
      reached++;
      if (met <= 1 && joiner.latency > 10)
        env.fail($sformatf("RW9 offset %0d: a hit that met %0d other lookups and joined a waiting walk was answered after %0d cycles, over the bound of 10",
                           s, met, joiner.latency));
    end
    if (reached == 0)
      env.fail("RW9: no request joined a walk that waited for the general scheduler, so the case was not reached");
  endtask

  // RW10: TWO REQUESTS OF ONE CORE FOR ONE WARM PAGE
  // They transfer in consecutive cycles. The second meets only the first, so both must be answered
  // within 10 cycles.
  task automatic same_core_pair();
    page_t page;
    request first;
    request second;
    request r;
    int again;
    settle();
    page = make_page(1, 1, 64'h0000_00A7_0000_0000);
    for (int k = 0; k < 2; k++) begin
      r = send(1, 1, 1, page.va);
      wait_request(r);
    end
    counters_clear();
    first = send(0, 1, 1, page.va);
    second = send(0, 1, 1, page.va + 64'h10);
    wait_request(first);
    wait_request(second);
    expect_result(first, now(1, 1, page.va), "RW10 first request");
    expect_result(second, now(1, 1, page.va), "RW10 second request");
    settle();
    read_counter(12, again);
    $display("RW10: requests transferred at %0d and %0d answered after %0d and %0d cycles, %0d looked up again",
             first.transfer_edge, second.transfer_edge, first.latency, second.latency, again);
    if (first.latency > 10)
      env.fail($sformatf("RW10: the first request was not answered as a hit (%0d cycles)", first.latency));
    if (lookups_met_exactly(second, '{first}) <= 1 && second.latency > 10)
      env.fail($sformatf("RW10: the second request for one page from one core, meeting one other lookup, was answered after %0d cycles, over the bound of 10",
                         second.latency));
    settle();
  endtask

  // RW13: A TLBI HELD ON THE PINS THROUGH A CORE RESET
  // A translation is offered with rsp_ready low, so a matching TLBI stays pending. A core reset alone
  // then runs with inv_valid kept high. The TLBI must be registered again after the release and
  // accepted.
  task automatic tlbi_over_core_reset();
    page_t page;
    request r;
    int waited;
    settle();
    page = make_page(1, 1, 64'h0000_00A8_0000_0000);
    r = send(0, 1, 1, page.va);
    wait_request(r);
    env.cores[0].hold = 1;
    r = send(0, 1, 1, page.va);
    waited = 0;
    while (r.offer_edge < 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    tlbi(1, 1, 0, 0);
    cycles(8);
    if (env.inv.pending() == 0)
      env.fail("RW13: the TLBI was accepted while a matching translation was offered");
    env.inv.keep_over_reset = 1;
    core_reset();
    env.cores[0].hold = 0;
    wait_tlbi(200);
    env.inv.keep_over_reset = 0;
    settle();
  endtask

  task automatic review_window();
    stale_context_tag();
    context_read_across_tlbi();
    drop_and_reuse();
    context_fault_joins();
    register_shape_joins();
    fill_against_asid_tlbi();
    tlbi_over_core_reset();
    join_slow_walk();
    same_core_pair();
  endtask

  // SECOND CHANGE WINDOW: FOLLOWERS AND RESTARTS

  page_t crowd_pages [9];

  task automatic window_start();
    start_up();
    l2_mode(10, 10, 100, 0, 1);
    core_mode(100, 0);
    use_context_base(3);
    csr_set(12'h004, 32'h20);
    env.builder.new_vmid(1, 0);
    env.builder.new_vmid(2, 1);
    env.builder.new_context(1, 1);
    env.builder.new_context(2, 1);
    env.floor_version = env.memory.version;
  endtask

  // Nine pages of one stage-1 table whose leaf lines take sets of their own, walked twice so that every
  // later walk of them hits
  task automatic crowd_warm(u64 base);
    request r;
    page_t list [$];
    settle();
    for (int attempt = 0; attempt < 100; attempt++) begin
      list.delete();
      foreach (crowd_pages[k]) begin
        crowd_pages[k] = make_page(1, 1, base + u64'(attempt) * 64'h20_0000 + u64'(k) * 64'h8000);
        list.push_back(crowd_pages[k]);
      end
      if (sets_apart(list))
        break;
    end
    if (!sets_apart(list))
      env.fail("no nine pages found whose leaf lines take sets of their own");
    for (int pass = 0; pass < 2; pass++)
      foreach (crowd_pages[k]) begin
        r = send(0, 1, 1, crowd_pages[k].va);
        wait_request(r);
      end
  endtask

  // Pages 0 and 1 are searched three and two cycles before page 2 and hold the line-buffer cycles of
  // both its fast shapes, so the walk of page 2 waits for the general scheduler. Pages 3 and 4 are
  // walked first so that the leaf registers hold none of the three.
  task automatic crowd(int walk_core, output request walk_request, ref request others [$]);
    request r;
    for (int k = 3; k < 5; k++) begin
      r = send(0, 1, 1, crowd_pages[k].va);
      wait_request(r);
    end
    cycles(4);
    others.delete();
    others.push_back(send(1, 1, 1, crowd_pages[0].va));
    cycles(1);
    others.push_back(send(3, 1, 1, crowd_pages[1].va));
    cycles(2);
    walk_request = send(walk_core, 1, 1, crowd_pages[2].va);
    others.push_back(walk_request);
  endtask

  task automatic wait_all(request list [$], int limit = 3000);
    foreach (list[i])
      wait_request(list[i], limit);
  endtask

  // RV1, RV2: A FOLLOWER SEARCHED AROUND ITS LEADER'S RESULT
  // Core 0 asks for a page, and again for the same page 0 to 13 cycles later, so that the second
  // search falls in every cycle of the walk, its last R stage and its result write included. As soon as
  // the first is answered, core 0 asks for a cold page, which takes the freed slot. The walk hits, or
  // reads its lines from the L2, or ends with a translation fault read from the L2.
  task automatic follower_race();
    page_t page;
    page_t reuse;
    request first;
    request second;
    request third;
    int span;
    int follows;
    int total;
    u64 base;
    total = 0;
    for (int kind = 0; kind < 3; kind++) begin
      span = kind == 0 ? 14 : 60;
      follows = 0;
      for (int d = 0; d < span; d++) begin
        settle();
        base = 64'h0000_00B1_0000_0000 + u64'(kind) * 64'h1_0000_0000 + u64'(d) * 64'h20_0000;
        page = make_page(1, 1, base);
        reuse = make_page(1, 1, base + 64'h8000);
        if (kind == 0) begin
          first = send(1, 1, 1, page.va);
          wait_request(first);
          first = send(2, 1, 1, page.va);
          wait_request(first);
        end
        if (kind == 2)
          env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) & ~u64'(1));
        counters_clear();
        first = send(0, 1, 1, page.va);
        wait_sent(first);
        cycles(d);
        second = send(0, 1, 1, page.va + 64'h18);
        wait_request(first, 3000);
        third = send(0, 1, 1, reuse.va);
        wait_request(second, 3000);
        wait_request(third, 3000);
        expect_result(first, now(1, 1, page.va), $sformatf("RV1 kind %0d offset %0d: leader", kind, d));
        expect_result(second, now(1, 1, page.va), $sformatf("RV1 kind %0d offset %0d: follower", kind, d));
        expect_result(third, now(1, 1, reuse.va), $sformatf("RV1 kind %0d offset %0d: request in the freed slot", kind, d));
        if (second.done && first.done && second.offer_edge > first.offer_edge && second.transfer_edge < first.offer_edge)
          follows++;
      end
      $display("RV1 kind %0d: %0d of %0d second requests answered after the first while it waited", kind, follows, span);
      total += follows;
    end
    if (total == 0)
      env.fail("RV1: no second request waited on the first one's walk, so the case was not reached");
    settle();
  endtask

  // RV8: A FOLLOWER OF A CROWDED HIT
  // The crowded walk is core 0's own. A second request of core 0 for the page, 7 to 12 cycles later,
  // meets only that walk's lookup and follows it. It must restart the walk and be answered within 10
  // cycles, one cycle after the first request.
  task automatic follower_restart();
    request walk_request;
    request follower;
    request others [$];
    int met;
    int reached;
    crowd_warm(64'h0000_00B5_0000_0000);
    reached = 0;
    for (int s = 7; s < 13; s++) begin
      settle();
      crowd(0, walk_request, others);
      cycles(s);
      follower = send(0, 1, 1, crowd_pages[2].va + 64'h20);
      wait_all(others);
      wait_request(follower, 3000);
      expect_result(follower, now(1, 1, crowd_pages[2].va), "RV8 follower of a crowded walk");
      met = lookups_met_exactly(follower, others);
      $display("RV8 offset %0d: crowded walk answered after %0d cycles, its follower after %0d (%0d lookups met)",
               s, answered(walk_request), answered(follower), met);
      if (!follower.done || follower.transfer_edge >= walk_request.offer_edge)
        continue;
      reached++;
      if (met <= 1 && answered(follower) > 10)
        env.fail($sformatf("RV8 offset %0d: a follower that met %0d other lookups was answered after %0d cycles, over the bound of 10",
                           s, met, answered(follower)));
    end
    if (reached == 0)
      env.fail("RV8: no request followed a crowded walk, so the case was not reached");
    settle();
  endtask

  // RV3, RV4: TWO DEMANDS JOIN ONE SLOW WALK
  // Core 0 joins the crowded walk 7 to 9 cycles after it and restarts it. Core 1 joins it 1 to 6 cycles
  // after core 0. The walk must end once, answer both, and still answer core 0 within the bound.
  task automatic restart_pair();
    request walk_request;
    request first;
    request second;
    request others [$];
    int met;
    int reached;
    crowd_warm(64'h0000_00B6_0000_0000);
    reached = 0;
    for (int s = 7; s < 10; s++)
      for (int g = 1; g < 7; g++) begin
        settle();
        crowd(2, walk_request, others);
        cycles(s);
        first = send(0, 1, 1, crowd_pages[2].va);
        cycles(g);
        second = send(1, 1, 1, crowd_pages[2].va + 64'h30);
        wait_all(others);
        wait_request(first, 3000);
        wait_request(second, 3000);
        expect_result(first, now(1, 1, crowd_pages[2].va), "RV3 first demand");
        expect_result(second, now(1, 1, crowd_pages[2].va), "RV3 second demand");
        met = lookups_met_exactly(first, others);
        $display("RV3 offsets %0d and %0d: walk %0d cycles, demands %0d and %0d (%0d lookups met by the first)",
                 s, s + g, answered(walk_request), answered(first), answered(second), met);
        if (answered(walk_request) > 10 && answered(first) <= 10)
          reached++;
        if (met <= 1 && answered(first) > 10)
          env.fail($sformatf("RV4 offsets %0d and %0d: the first demand, meeting %0d other lookups, was answered after %0d cycles, over the bound of 10",
                             s, s + g, met, answered(first)));
      end
    if (reached == 0)
      env.fail("RV3: no demand restarted a crowded walk, so the case was not reached");
    settle();
  endtask

  // RV5, RV6: A RESTART IN EVERY CYCLE OF A SLOW WALK
  // Core 0 joins the crowded walk 1 to 20 cycles after it, and core 3 joins 2 to 8 cycles after core 0,
  // which puts its search on the restarted walk's result write. In the second variant every TLBI
  // clears the line buffer first, so the slow walk reads its stage-1 leaf from the L2 and core 0's search
  // meets the D stage that issues that read. Every request must be answered with its translation,
  // and the L2 port must never see a tag that is still outstanding.
  task automatic restart_sweep();
    request walk_request;
    request first;
    request third;
    request others [$];
    int long_walks;
    crowd_warm(64'h0000_00B7_0000_0000);
    for (int variant = 0; variant < 2; variant++) begin
      long_walks = 0;
      for (int s = 1; s < 21; s++)
        for (int e = 2; e < 9; e++) begin
          settle();
          if (variant == 1) begin
            tlbi(4, 2, 1, 64'h0000_00B7_0060_0000 >> 12);
            wait_tlbi();
            settle();
          end
          crowd(2, walk_request, others);
          cycles(s);
          first = send(0, 1, 1, crowd_pages[2].va);
          cycles(e);
          third = send(3, 1, 1, crowd_pages[2].va + 64'h40);
          wait_all(others);
          wait_request(first, 3000);
          wait_request(third, 3000);
          expect_result(first, now(1, 1, crowd_pages[2].va), $sformatf("RV5 variant %0d offsets %0d, %0d: joining demand", variant, s, e));
          expect_result(third, now(1, 1, crowd_pages[2].va), $sformatf("RV6 variant %0d offsets %0d, %0d: late join", variant, s, e));
          if (answered(walk_request) > 10)
            long_walks++;
        end
      $display("RV5 variant %0d: %0d of 140 crowded walks answered after more than 10 cycles", variant, long_walks);
      if (long_walks == 0)
        env.fail($sformatf("RV5 variant %0d: no crowded walk waited, so the case was not reached", variant));
    end
    settle();
  endtask

  // RV9: A DEMAND THAT JOINS A SLOW WALK IT CANNOT RESTART
  // Core 0 joins the crowded walk 7 to 14 cycles after it. In the cycle in which a step of the walk is in
  // its D stage the walk cannot be restarted, so core 0 only joins. Cores 1 and 3 then send four hits of
  // other pages, searched after core 0's, which do not meet it and which take the line-buffer cycles that
  // the walk's general steps need. Core 0 meets only the crowded walk's lookup, so it must be answered
  // within 10 cycles.
  task automatic restart_bound();
    request walk_request;
    request joiner;
    request others [$];
    request later [$];
    int met;
    int reached;
    int joins;
    crowd_warm(64'h0000_00B8_0000_0000);
    reached = 0;
    for (int s = 7; s < 15; s++) begin
      counters_clear();
      crowd(2, walk_request, others);
      cycles(s);
      joiner = send(0, 1, 1, crowd_pages[2].va);
      wait_sent(joiner);
      later.delete();
      later.push_back(send(1, 1, 1, crowd_pages[5].va));
      later.push_back(send(3, 1, 1, crowd_pages[6].va));
      later.push_back(send(1, 1, 1, crowd_pages[7].va));
      later.push_back(send(3, 1, 1, crowd_pages[8].va));
      wait_all(others);
      wait_all(later);
      wait_request(joiner, 3000);
      expect_result(joiner, now(1, 1, crowd_pages[2].va), "RV9 demand that joins a slow walk");
      settle();
      read_counter(5, joins);
      met = lookups_met_exactly(joiner, others);
      $display("RV9 offset %0d: crowded walk answered after %0d cycles, request joining it after %0d (%0d joins, %0d lookups met)",
               s, answered(walk_request), answered(joiner), joins, met);
      if (answered(walk_request) <= 10 || joins == 0)
        continue;
      reached++;
      if (met <= 1 && answered(joiner) > 10)
        env.fail($sformatf("RV9 offset %0d: a hit that met %0d other lookups and joined a slow walk was answered after %0d cycles, over the bound of 10",
                           s, met, answered(joiner)));
    end
    if (reached == 0)
      env.fail("RV9: no request joined a walk that waited for the general scheduler, so the case was not reached");
    settle();
  endtask

  // HOST KEY OF A RESTARTED STEP
  // A TLBI of VMID 5, which has no walks, clears the walk caches and the line buffer while the crowded
  // walk is between its stage-1 leaf and the stage-2 cache step of its output IPA. That step misses, so
  // it may not end the walk, and core 0's demand is searched in or near its R cycle. A restarted walk
  // misses the stage-1 cache and searches the host key of the stage-1 root, which core 1's walk of
  // another region has taken just before. Core 3's walk of a third region searches that key after both.
  // A walk of VMID 2 takes the lowest free entry first, so that the entry numbers of the two walks that
  // may hold the key OR to the number of neither. Every request must be answered with its translation.
  task automatic host_key_restart();
    request walk_request;
    request joiner;
    request filler;
    request holder;
    request third;
    request others [$];
    page_t filler_page;
    page_t holder_page;
    page_t third_page;
    crowd_warm(64'h0000_00B9_0000_0000);
    filler_page = make_page(2, 1, 64'h0000_00C9_0000_0000);
    holder_page = make_page(1, 1, 64'h0000_00BA_0000_0000);
    third_page = make_page(1, 1, 64'h0000_00BB_0000_0000);
    for (int t = 10; t < 14; t++)
      for (int s = 14; s < 17; s++)
        for (int h = 1; h < 4; h++) begin
          settle();
          for (int pass = 0; pass < 2; pass++)
            foreach (crowd_pages[k]) begin
              walk_request = send(0, 1, 1, crowd_pages[k].va);
              wait_request(walk_request);
            end
          crowd(2, walk_request, others);
          fork
            begin
              cycles(t);
              tlbi(1, 5, 0, 0);
            end
            begin
              cycles(s - h - 1);
              filler = send(3, 2, 1, filler_page.va);
              cycles(1);
              holder = send(1, 1, 1, holder_page.va);
              cycles(h);
              joiner = send(0, 1, 1, crowd_pages[2].va);
              cycles(4);
              third = send(3, 1, 1, third_page.va);
            end
          join
          wait_tlbi();
          others.push_back(filler);
          others.push_back(holder);
          others.push_back(joiner);
          others.push_back(third);
          wait_all(others, 2000);
          expect_result(filler, now(2, 1, filler_page.va), "host key restart: VMID 2 walk");
          expect_result(holder, now(1, 1, holder_page.va), "host key restart: walk that takes the root's host key");
          expect_result(joiner, now(1, 1, crowd_pages[2].va), "host key restart: demand of the crowded walk's page");
          expect_result(third, now(1, 1, third_page.va), "host key restart: later walk of the root's host key");
          $display("host key restart offsets %0d, %0d, %0d: crowded walk %0d cycles, restarting demand %0d, key holder %0d, later walk %0d",
                   t, s, h, answered(walk_request), answered(joiner), answered(holder), answered(third));
          if (!third.done || !joiner.done)
            return;
        end
    settle();
  endtask

  // Followers and restarts of slow walks, each section on pages of its own
  task automatic test_joins();
    window_start();
    restart_sweep();
    host_key_restart();
    follower_race();
    follower_restart();
    restart_pair();
    restart_bound();
  endtask

  // I1 ALONE
  task automatic test_merge();
    start_up();
    l2_mode(10, 10, 100, 0, 1);
    core_mode(100, 0);
    use_context_base(3);
    csr_set(12'h004, 32'h20);
    env.builder.new_vmid(1, 0);
    env.builder.new_context(1, 1);
    env.floor_version = env.memory.version;
    merge_window();
  endtask

  task automatic test_directed();
    page_t page;
    page_t pages [$];
    page_t alias_page;
    request r;
    request r1;
    request r2;
    request r3;
    request requests [$];
    bit seen;
    longint mark;
    int counts [15];
    int counts_again [15];
    int n1;
    int n4;
    int faults_in_window;
    int r4_vmids [2];
    int r4_asids [6];
    int responses_in_window;
    int l2_in_window;
    u64 base;
    u64 line;
    watch_on = 0;
    watch_peak = 0;
    start_up();
    l2_mode(10, 10, 100, 0, 1);
    core_mode(100, 0);
    use_context_base(3);
    csr_set(12'h004, 32'h20);
    env.builder.new_vmid(1, 0);
    env.builder.new_vmid(2, 1);
    env.builder.new_context(1, 1);
    env.builder.new_context(2, 1);
    env.floor_version = env.memory.version;

    // R1: TWO AND THREE SAME-PAGE REQUESTS FROM ONE CORE AGAINST A MISSING WALK
    base = 64'h0000_0070_0000_0000;
    for (int count = 2; count <= 3; count++) begin
      page = make_page(1, 1, base + u64'(count) * 64'h8000);
      requests.delete();
      for (int k = 0; k < count; k++)
        requests.push_back(send(0, 1, 1, page.va + u64'(k * 8)));
      foreach (requests[k])
        wait_request(requests[k]);
      foreach (requests[k])
        expect_result(requests[k], now(1, 1, page.va), "same-page request from one core");
    end

    // R2: JOINS IN EVERY CYCLE AROUND A WALK'S COMPLETION, GUEST KEY AND HOST KEY
    page = make_page(1, 1, base + 64'h20_0000);
    r = send(0, 1, 1, page.va);
    wait_request(r);
    for (int host = 0; host < 2; host++) begin
      for (int d = 0; d < 28; d++) begin
        page = make_page(1, 1, base + 64'h20_0000 + u64'(d + 1 + host * 30) * 64'h8000);
        if (host == 1) begin
          // another VA in a fresh line maps to the same output IPA, whose stage-2 line is cold; the IPA is
          // random so that every bit of the host key decides
          env.builder.scatter = 1;
          page.ipa = env.builder.data_ipa(1, 2);
          env.builder.scatter = 0;
          env.builder.stage2_map(1, page.ipa, env.builder.frame(), 3);
          env.memory.write(page.leaf_address, env.builder.leaf_descriptor(page.ipa, 3, 1));
          alias_page = make_page(1, 1, base + 64'h40_0000 + u64'(d + 1) * 64'h8000);
          env.memory.write(alias_page.leaf_address, env.builder.leaf_descriptor(page.ipa, 3, 1));
          watch_line = line_of(env.builder.stage2_slot(1, page.ipa, 3));
          watch_after = env.cycle;
          watch_peak = 0;
          watch_on = 1;
        end
        r1 = send(0, 1, 1, page.va);
        wait_sent(r1);
        cycles(d);
        r2 = send(1, 1, 1, host == 1 ? alias_page.va : page.va);
        wait_request(r1);
        wait_request(r2);
        watch_on = 0;
        if (host == 1 && watch_peak > 1)
          env.fail($sformatf("two walks of one host key read stage-2 line %h at once", watch_line));
      end
    end
    settle();

    // R3: FAULT, THEN THE OS MAPS THE PAGE OR SETS THE ACCESS FLAG WITHOUT A TLBI
    for (int variant = 0; variant < 4; variant++) begin
      page = make_page(1, 1, base + 64'h60_0000 + u64'(variant) * 64'h8000);
      // a neighbour in the same line puts the line in the line buffer first
      pages.push_back(make_page(1, 1, page.va + 64'h1000));
      if (variant == 0)
        env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) & ~u64'(1));
      if (variant == 1)
        env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) & ~(u64'(1) << BIT_AF));
      if (variant == 2)
        env.memory.write(page.stage2_address, env.memory.current(page.stage2_address) & ~u64'(1));
      if (variant == 3)
        env.memory.write(page.stage2_address, env.memory.current(page.stage2_address) & ~(u64'(1) << BIT_AF));
      r = send(0, 1, 1, page.va + 64'h1000);
      wait_request(r);
      for (int again = 0; again < 2; again++) begin
        r = send(0, 1, 1, page.va);
        wait_request(r);
        if (!r.fault)
          env.fail($sformatf("R3 variant %0d: no fault before the fix", variant));
      end
      if (variant == 0)
        env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) | 1);
      if (variant == 1)
        env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) | (u64'(1) << BIT_AF));
      if (variant == 2)
        env.memory.write(page.stage2_address, env.memory.current(page.stage2_address) | 1);
      if (variant == 3)
        env.memory.write(page.stage2_address, env.memory.current(page.stage2_address) | (u64'(1) << BIT_AF));
      r = send(1, 1, 1, page.va);
      wait_request(r);
      expect_result(r, now(1, 1, page.va), "R3 request after the fix");
    end
    // an invalid descriptor already in the line buffer, mapped before anyone asked
    page = make_page(1, 1, base + 64'h60_0000 + 64'h4_0000);
    env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) & ~u64'(1));
    alias_page = make_page(1, 1, page.va + 64'h1000);
    r = send(0, 1, 1, alias_page.va);
    wait_request(r);
    env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) | 1);
    r = send(0, 1, 1, page.va);
    wait_request(r);
    expect_result(r, now(1, 1, page.va), "R3 descriptor made valid while its line was buffered");
    // an error line read again without error
    page = make_page(1, 1, base + 64'h60_0000 + 64'h5_0000);
    env.memory.set_line_error(line_of(page.leaf_address), 1);
    r = send(0, 1, 1, page.va);
    wait_request(r);
    if (!r.fault || r.data[6:4] != 4)
      env.fail($sformatf("L2 error line gave %h, expected an external abort", r.data));
    env.memory.set_line_error(line_of(page.leaf_address), 0);
    r = send(0, 1, 1, page.va);
    wait_request(r);
    expect_result(r, now(1, 1, page.va), "line read again without error");
    settle();

    // R4: TWELVE ADDRESS SPACES OVER ONE VA, IN ROTATION AND ALL IN FLIGHT
    // VMIDs and ASIDs differ in single bits, so that every key bit of the context table decides
    r4_vmids = '{5, 5 | 16'h4000};
    r4_asids = '{16'h0001, 16'h0003, 16'h0801, 16'h8001, 16'h0101, 16'h1001};
    foreach (r4_vmids[v]) begin
      env.builder.new_vmid(r4_vmids[v], v);
      foreach (r4_asids[a]) begin
        env.builder.new_context(r4_vmids[v], r4_asids[a]);
        pages.push_back(make_page(r4_vmids[v], r4_asids[a], 64'h0000_0072_0000_0000));
      end
    end
    l2_mode(2, 30, 80, 10, 0);
    for (int round = 0; round < 3; round++)
      foreach (r4_vmids[v])
        foreach (r4_asids[a])
          void'(send(env.rng.range(0, 3), r4_vmids[v], r4_asids[a], 64'h0000_0072_0000_0000 + u64'(round * 64)));
    drain();
    env.l2.hold_all = 1;
    foreach (r4_vmids[v])
      foreach (r4_asids[a])
        void'(send((v * 6 + a) % 4, r4_vmids[v], r4_asids[a], 64'h0000_0072_0000_0100));
    cycles(100);
    env.l2.hold_all = 0;
    drain();
    // one context fill for two lookups of one new context
    settle();
    tlbi(0, 0, 0, 0);
    wait_tlbi();
    mark = env.cycle;
    r1 = send(0, 5, 3, 64'h0000_0072_0000_0000);
    r2 = send(1, 5, 3, 64'h0000_0072_0000_0000);
    wait_request(r1);
    wait_request(r2);
    if (reads_of(line_of(context_address(3, 5, 3)), mark) != 1)
      env.fail($sformatf("%0d context reads for one new context looked up twice",
                         reads_of(line_of(context_address(3, 5, 3)), mark)));
    settle();

    // TWO NEW CONTEXTS THAT DIFFER IN ONE KEY BIT, LOOKED UP IN THE SAME CYCLE (R4)
    // Then the second context first, so that the context filled first has the bit set in one order and
    // clear in the other
    env.builder.new_vmid(16'h2222, 0);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      int vmid_b;
      int asid_b;
      vmid_b = bit_index >= 16 ? 16'h2222 ^ (1 << (bit_index - 16)) : 16'h2222;
      asid_b = bit_index < 16 ? 16'h0404 ^ (1 << bit_index) : 16'h0404;
      if (!env.builder.stage2_root.exists(vmid_b))
        env.builder.new_vmid(vmid_b, 0);
      if (!env.builder.stage1_root.exists(space_builder::key(16'h2222, 16'h0404))) begin
        env.builder.new_context(16'h2222, 16'h0404);
        void'(make_page(16'h2222, 16'h0404, 64'h0000_0073_4000_0000));
      end
      env.builder.new_context(vmid_b, asid_b);
      void'(make_page(vmid_b, asid_b, 64'h0000_0073_4000_0000));
      for (int order = 0; order < 2; order++) begin
        tlbi(0, 0, 0, 0);
        wait_tlbi();
        if (order == 0) begin
          r1 = send(0, 16'h2222, 16'h0404, 64'h0000_0073_4000_0000);
          r2 = send(1, vmid_b, asid_b, 64'h0000_0073_4000_0000);
        end
        else begin
          r2 = send(1, vmid_b, asid_b, 64'h0000_0073_4000_0000);
          wait_sent(r2);
          r1 = send(0, 16'h2222, 16'h0404, 64'h0000_0073_4000_0000);
        end
        wait_request(r1);
        wait_request(r2);
      end
    end
    settle();

    // A CONTEXT READ WITH AN ERROR AGAINST A LOOKUP OF THE SAME CONTEXT THAT CAME AFTER IT
    // the second lookup comes from another core, then from the same core
    env.builder.new_context(5, 40);
    page = make_page(5, 40, 64'h0000_0072_0000_0000);
    line = line_of(context_address(3, 5, 40));
    env.memory.set_line_error(line, 1);
    for (int same = 0; same < 2; same++) begin
      for (int delay = 0; delay < 8; delay += 3) begin
        tlbi(1, 5, 0, 0);
        wait_tlbi();
        env.l2.hold_lines[line] = 1;
        mark = env.cycle;
        r1 = send(0, 5, 40, page.va);
        wait_read(line, mark, seen);
        r2 = send(same ? 0 : 1, 5, 40, page.va + 64'h1000);
        wait_sent(r2);
        cycles(delay);
        env.l2.release_lines();
        wait_request(r1);
        wait_request(r2);
        if (!r1.fault || r1.data != 64'h43)
          env.fail($sformatf("context read with an error gave %h, expected external abort 43", r1.data));
      end
    end
    env.memory.set_line_error(line, 0);
    settle();

    // WALK-CACHE WAYS: eight regions of one stage-1 set whose output IPAs share one stage-2 set
    l2_mode(2, 12, 100, 0, 0);
    pages.delete();
    for (int k = 0; k < 8; k++) begin
      env.builder.data_ipa_next[1] = (u64'(2) << 40) | (u64'(k + 1) << 28) | (u64'(64'h2A) << 21);
      pages.push_back(make_page(1, 1, 64'h0000_0074_0540_0000 + u64'(k) * 64'h1000_0000));
    end
    for (int round = 0; round < 4; round++)
      for (int k = 0; k < 8; k++) begin
        r = send(k % 4, 1, 1, pages[(k * 3 + round) % 8].va);
        wait_request(r);
      end
    settle();

    // ONE SET OF DESCRIPTOR READS FOR FOUR JOINED LOOKUPS
    l2_mode(10, 10, 100, 0, 1);
    page = make_page(1, 1, 64'h0000_0073_0000_0000);
    core_reset(16);
    cycles(300);
    mark = env.cycle;
    r = send(0, 1, 1, page.va);
    wait_request(r);
    settle();
    n1 = 0;
    foreach (env.reads.reads[l])
      n1 += reads_of(l, mark);
    core_reset(16);
    cycles(300);
    mark = env.cycle;
    for (int c = 0; c < 4; c++)
      requests.push_back(send(c, 1, 1, page.va + u64'(c * 16)));
    for (int c = 0; c < 4; c++)
      wait_request(requests[requests.size() - 1 - c]);
    settle();
    n4 = 0;
    foreach (env.reads.reads[l])
      n4 += reads_of(l, mark);
    if (n4 != n1)
      env.fail($sformatf("four joined lookups made %0d L2 reads, one lookup made %0d", n4, n1));

    // B2: A WALK-CACHE HIT AND A FULL WALK OF ONE REGION GIVE THE SAME ATTRIBUTES
    for (int k = 0; k < 8; k++)
      pages.push_back(make_page(1, 1, 64'h0000_0074_0000_0000 + u64'(k) * 64'h1000));
    core_reset(16);
    cycles(20);
    for (int k = 0; k < 8; k++) begin
      r = send(k % 4, 1, 1, 64'h0000_0074_0000_0000 + u64'(k) * 64'h1000);
      wait_request(r);
      expect_result(r, now(1, 1, r.va), "B2 attributes");
    end
    settle();

    // L4 AND CASE 4: A DEMAND JOINS A PREFETCH WALK
    csr_set(12'h004, 32'h2F);
    for (int variant = 0; variant < 2; variant++) begin
      u64 stream;
      page_t target;
      stream = 64'h0000_0075_0000_0000 + u64'(variant) * 64'h20_0000;
      for (int k = 0; k < 6; k++)
        pages.push_back(make_page(1, 1, stream + u64'(k) * 64'h8000));
      target = pages[pages.size() - 1];
      if (variant == 1)
        env.memory.write(target.leaf_address, env.memory.current(target.leaf_address) & ~u64'(1));
      env.l2.hold_lines[line_of(target.leaf_address)] = 1;
      mark = env.cycle;
      for (int k = 1; k < 5; k++) begin
        r = send(0, 1, 1, stream + u64'(k) * 64'h8000, 12'h3C1 + variant);
        wait_request(r);
        cycles(10);
      end
      wait_read(line_of(target.leaf_address), mark, seen, 200);
      if (!seen) begin
        env.fail("predictor proposed no prefetch after four equal strides");
      end
      r = send(1, 1, 1, target.va);
      wait_sent(r);
      cycles(4);
      if (variant == 0) begin
        target = remap(target);
        tlbi(3, 1, 1, target.va >> 12);
        wait_tlbi();
      end
      else begin
        env.memory.write(target.leaf_address, env.memory.current(target.leaf_address) | 1);
      end
      env.l2.release_lines();
      wait_request(r);
      expect_result(r, now(1, 1, target.va), variant == 0 ? "demand joined to a prefetch walk that a TLBI dropped"
                                                          : "demand joined to a prefetch walk after its faulting read was issued");
    end
    // the same with a context read that the L2 answers with an error
    begin
      u64 stream;
      page_t context_pages [6];
      stream = 64'h0000_0075_0080_0000;
      for (int k = 0; k < 6; k++)
        context_pages[k] = make_page(5, 40, stream + u64'(k) * 64'h8000);
      line = line_of(context_address(3, 5, 40));
      env.memory.set_line_error(line, 1);
      tlbi(1, 5, 0, 0);
      wait_tlbi();
      for (int k = 1; k < 5; k++) begin
        r = send(0, 5, 40, context_pages[k].va, 12'h3C7);
        wait_sent(r);
        if (k == 4)
          env.l2.hold_lines[line] = 1;
        else
          wait_request(r);
        cycles(10);
      end
      r2 = send(1, 5, 40, context_pages[5].va);
      wait_sent(r2);
      cycles(4);
      env.l2.release_lines();
      wait_request(r);
      wait_request(r2);
      env.memory.set_line_error(line, 0);
    end
    settle();
    csr_set(12'h004, 32'h20);

    // L4: ENTRY REUSE WITH READS OUTSTANDING
    // Cores 0 and 1 ask for one set of pages and cores 2 and 3 for another, so that half of the lookups
    // join. Each TLBI drops every walk while its read is held, so the dropped entries stay taken and the
    // walks that follow move up the table; the L2 tags show whether an entry is reused too early.
    for (int round = 0; round < 2; round++) begin
      env.l2.hold_all = 1;
      requests.delete();
      for (int k = 0; k < 16; k++) begin
        page = make_page(1, 1, 64'h0000_0076_0000_0000 + u64'(round * 16 + k) * 64'h8000);
        requests.push_back(send(k % 4, 1, 1, page.va + u64'(k % 2) * 64'h10));
        if (k % 2 == 0)
          requests.push_back(send(k % 4 + 1, 1, 1, page.va + 64'h20));
      end
      cycles(60);
      for (int drop = 0; drop < 3; drop++) begin
        tlbi(drop == 1 ? 1 : 0, 1, 0, 0);
        wait_tlbi();
        cycles(40);
      end
      env.l2.hold_all = 0;
      foreach (requests[k])
        wait_request(requests[k]);
      settle();
    end

    // CASE 6: A DROPPED WALK AND A NEW REQUEST OF THE SAME PAGE FROM ANOTHER CORE
    for (int j = 0; j < 3; j++) begin
      page = make_page(1, 1, 64'h0000_0077_0000_0000 + u64'(j) * 64'h8000);
      r = send(2, 1, 1, page.va + 64'h1000_0000);
      wait_request(r);
      line = line_of(page.leaf_address);
      env.l2.hold_lines[line] = 1;
      r1 = send(0, 1, 1, page.va);
      wait_read(line, 0, seen);
      tlbi(1, 1, 0, 0);
      wait_tlbi();
      watch_line = line;
      watch_after = last_tlbi().seen_edge;
      watch_peak = 0;
      watch_on = 1;
      r2 = send(1, 1, 1, page.va);
      cycles(100);
      watch_on = 0;
      if (watch_peak > 1)
        env.fail("two walks of one prefix had reads of its leaf line outstanding after a drop");
      env.l2.release_lines();
      wait_request(r1);
      wait_request(r2);
    end
    settle();

    // PREDICTOR: THRESHOLD, ENABLE, PC TAG, STRIDE WITHIN A PAGE, RANGE, CLEARING AFTER A CORE RESET
    // Pages are 8 pages apart and their output IPAs 8 pages apart, so that a prefetch of the wrong page
    // reads neither the predicted page's stage-1 line nor its stage-2 line.
    pages.delete();
    for (int k = 0; k < 96; k++) begin
      pages.push_back(make_page(1, 1, 64'h0000_0078_0000_0000 + u64'(k) * 64'h8000));
      for (int skip = 0; skip < 8; skip++)
        void'(env.builder.data_ipa(1, 3));
    end
    r = send(0, 1, 1, pages[0].va, 12'hFFF);
    wait_request(r);
    for (int c = 0; c < 4; c++) begin
      int config_value [3];
      bit expect_prefetch [3];
      config_value = '{32'h2F, 32'h3F, 32'h2F & ~(1 << c)};
      expect_prefetch = '{1, 0, 0};
      for (int t = 0; t < 3; t++) begin
        int first;
        first = 1 + (c * 3 + t) * 6;
        csr_set(12'h004, config_value[t]);
        mark = env.cycle;
        for (int k = 0; k < 4; k++) begin
          r = send(c, 1, 1, pages[first + k].va + u64'(c * 8), 12'h300 + 16 * c + t);
          wait_request(r);
          cycles(10);
        end
        wait_read(line_of(pages[first + 4].leaf_address), mark, seen, 150);
        if (seen && expect_prefetch[t])
          wait_read(line_of(pages[first + 4].stage2_address), mark, seen, 150);
        if (seen != expect_prefetch[t])
          env.fail($sformatf("predictor of core %0d, CTRL %h: prefetch of the next page %s", c, config_value[t],
                             seen ? "issued, none expected" : "missing"));
      end
    end
    begin
      int config_value [3];
      int pcs [3];
      int first [3];
      int count [3];
      bit expect_prefetch [3];
      config_value = '{32'h3F, 32'h2F, 32'h2F};
      pcs = '{12'h3B7, 12'h155, 12'h066};
      first = '{73, 80, 88};
      count = '{5, 6, 6};
      expect_prefetch = '{1, 0, 0};
      for (int t = 0; t < 3; t++) begin
        u64 predicted;
        csr_set(12'h004, config_value[t]);
        mark = env.cycle;
        for (int k = 0; k < count[t]; k++) begin
          u64 va;
          int pc;
          pc = pcs[t];
          va = pages[first[t] + k].va;
          if (t == 1 && k % 2 == 1)
            pc = pc | 12'h800;
          if (t == 2)
            va = pages[first[t]].va + u64'(k * 64);
          r = send(t, 1, 1, va, pc);
          wait_request(r);
          cycles(10);
        end
        predicted = t == 2 ? pages[first[t] + 1].leaf_address : pages[first[t] + count[t]].leaf_address;
        wait_read(line_of(predicted), mark, seen, 150);
        if (seen != expect_prefetch[t])
          env.fail($sformatf("predictor case %0d: prefetch %s", t, seen ? "issued, none expected" : "missing"));
      end
      // a stride of 8192 lines is out of range and proposes nothing
      csr_set(12'h004, 32'h2F);
      begin
        page_t far [6];
        for (int k = 0; k < 6; k++)
          far[k] = make_page(1, 1, 64'h0000_007D_0000_0000 + u64'(k) * 64'h8_0000);
        mark = env.cycle;
        for (int k = 0; k < 5; k++) begin
          r = send(3, 1, 1, far[k].va, 12'h2E9);
          wait_request(r);
          cycles(10);
        end
        wait_read(line_of(far[5].leaf_address), mark, seen, 150);
        if (seen)
          env.fail("predictor proposed a prefetch for a stride of 8192 lines");
      end
      // Requests in pairs of consecutive cycles, four cycles apart, so that every one is used and the
      // second of each pair trains on the entry that the first is still writing back. Strides of eight
      // pages reach confidence 2 at the fourth request, which proposes the fifth page.
      for (int c = 0; c < 4; c++) begin
        page_t pair_pages [6];
        request pair [4];
        for (int k = 0; k < 6; k++) begin
          pair_pages[k] = make_page(1, 1, 64'h0000_007E_0000_0000 + u64'(c) * 64'h40_0000 + u64'(k) * 64'h8000);
          for (int skip = 0; skip < 8; skip++)
            void'(env.builder.data_ipa(1, 3));
        end
        mark = env.cycle;
        pair[0] = send(c, 1, 1, pair_pages[0].va, 12'h6A0 + c);
        pair[1] = send(c, 1, 1, pair_pages[1].va, 12'h6A0 + c);
        cycles(4);
        pair[2] = send(c, 1, 1, pair_pages[2].va, 12'h6A0 + c);
        pair[3] = send(c, 1, 1, pair_pages[3].va, 12'h6A0 + c);
        for (int k = 0; k < 4; k++)
          wait_request(pair[k]);
        if (pair[1].transfer_edge != pair[0].transfer_edge + 1 || pair[2].transfer_edge != pair[0].transfer_edge + 4 ||
            pair[3].transfer_edge != pair[0].transfer_edge + 5)
          env.fail($sformatf("core %0d pairs transferred at %0d %0d %0d %0d, planned one, four and five cycles apart", c,
                             pair[0].transfer_edge, pair[1].transfer_edge, pair[2].transfer_edge, pair[3].transfer_edge));
        wait_read(line_of(pair_pages[4].leaf_address), mark, seen, 150);
        if (seen)
          wait_read(line_of(pair_pages[4].stage2_address), mark, seen, 150);
        if (!seen)
          env.fail($sformatf("predictor of core %0d: no prefetch after requests in pairs of consecutive cycles", c));
        settle();
      end
      core_reset(16);
      cycles(4);
      mark = env.cycle;
      for (int k = 0; k < 5; k++) begin
        for (int c = 0; c < 4; c++)
          r = send(c, 1, 1, pages[1 + c * 6 + k].va, 12'h177);
        cycles(10);
      end
      drain();
      cycles(300);
      for (int c = 0; c < 4; c++) begin
        wait_read(line_of(pages[1 + c * 6 + 5].leaf_address), mark, seen, 1);
        if (seen)
          env.fail($sformatf("predictor of core %0d proposed a prefetch while clearing its history after a core reset", c));
      end
    end
    // three trainings before a core reset and one after it: a history kept across the reset would propose.
    // Each core trains one entry in each half of its history.
    csr_set(12'h004, 32'h2F);
    for (int c = 0; c < 4; c++)
      for (int half = 0; half < 2; half++)
        for (int k = 0; k < 3; k++) begin
          r = send(c, 1, 1, pages[50 + (c * 2 + half) * 5 + k].va, half == 0 ? 12'h012 + c : 12'h0F3 + c);
          wait_request(r);
          cycles(10);
        end
    core_reset(16);
    cycles(300);
    mark = env.cycle;
    for (int c = 0; c < 4; c++)
      for (int half = 0; half < 2; half++) begin
        r = send(c, 1, 1, pages[50 + (c * 2 + half) * 5 + 3].va, half == 0 ? 12'h012 + c : 12'h0F3 + c);
        wait_request(r);
        cycles(10);
      end
    cycles(100);
    for (int c = 0; c < 4; c++)
      for (int half = 0; half < 2; half++) begin
        wait_read(line_of(pages[50 + (c * 2 + half) * 5 + 4].leaf_address), mark, seen, 1);
        if (seen)
          env.fail($sformatf("predictor of core %0d kept its history across a core reset", c));
      end
    csr_set(12'h004, 32'h20);
    settle();

    // COUNTERS OVER A QUIET WINDOW
    pages.delete();
    for (int k = 0; k < 6; k++)
      pages.push_back(make_page(1, 1, 64'h0000_0079_0000_0000 + u64'(k) * 64'h8000));
    env.memory.write(pages[4].leaf_address, env.memory.current(pages[4].leaf_address) & ~u64'(1));
    for (int k = 0; k < 3; k++) begin
      r = send(0, 1, 1, pages[k].va);
      wait_request(r);
    end
    settle();
    csr_set(12'h00C, 32'h2);
    cycles(10);
    mark = env.cycle;
    l2_in_window = env.l2.issued;
    responses_in_window = 0;
    faults_in_window = 0;
    foreach (env.cores[c]) begin
      responses_in_window -= env.cores[c].responses;
      faults_in_window -= env.cores[c].faults;
    end
    requests.delete();
    for (int k = 0; k < 5; k++)
      requests.push_back(send(k % 4, 1, 1, pages[k].va));
    requests.push_back(send(1, 1, 1, pages[5].va));
    requests.push_back(send(2, 1, 1, pages[5].va + 64'h10));
    foreach (requests[k])
      wait_request(requests[k]);
    settle();
    tlbi(7, 0, 0, 0);
    wait_tlbi();
    cycles(10);
    l2_in_window = env.l2.issued - l2_in_window;
    foreach (env.cores[c]) begin
      responses_in_window += env.cores[c].responses;
      faults_in_window += env.cores[c].faults;
    end
    csr_set(12'h00C, 32'h1);
    read_counters(counts);
    // traffic while frozen: lookups, L2 reads, a fault and a TLBI
    requests.delete();
    for (int k = 0; k < 6; k++)
      requests.push_back(send(k % 4, 1, 1, pages[k].va + 64'h40));
    tlbi(1, 1, 0, 0);
    foreach (requests[k])
      wait_request(requests[k]);
    wait_tlbi();
    settle();
    read_counters(counts_again);
    for (int n = 0; n < 15; n++)
      if (counts_again[n] != counts[n])
        env.fail($sformatf("COUNT%0d moved from %0d to %0d while frozen", n, counts[n], counts_again[n]));
    if (longint'(counts[0]) != env.freeze_edge - env.clear_edge - 2)
      env.fail($sformatf("COUNT0 %0d over a window of %0d cycles", counts[0], env.freeze_edge - env.clear_edge));
    if (counts[14] != responses_in_window)
      env.fail($sformatf("COUNT14 %0d, %0d responses handed over", counts[14], responses_in_window));
    if (counts[10] != faults_in_window)
      env.fail($sformatf("COUNT10 %0d, %0d faults", counts[10], faults_in_window));
    if (counts[11] != 1)
      env.fail($sformatf("COUNT11 %0d, one TLBI accepted", counts[11]));
    if (counts[6] != l2_in_window)
      env.fail($sformatf("COUNT6 %0d, %0d L2 reads", counts[6], l2_in_window));
    if (counts[3] != 7 || counts[4] != 0 || counts[1] != counts[3] + counts[4])
      env.fail($sformatf("lookups %0d demand %0d prefetch %0d, expected 7 demand lookups", counts[1], counts[3], counts[4]));
    if (counts[5] != 1)
      env.fail($sformatf("COUNT5 %0d joins, expected 1", counts[5]));
    if (counts[12] != 0 || counts[13] != 0)
      env.fail($sformatf("COUNT12 %0d relookups, COUNT13 %0d dropped prefetches, expected none", counts[12], counts[13]));
    if (counts[9] > counts[2] || counts[2] == 0)
      env.fail($sformatf("COUNT2 %0d PTE reads, COUNT9 %0d line-buffer hits", counts[2], counts[9]));
    $display("window counters: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", counts[0], counts[1],
             counts[2], counts[3], counts[4], counts[5], counts[6], counts[7], counts[8], counts[9], counts[10],
             counts[11], counts[12], counts[13], counts[14]);
    csr_set(12'h00C, 32'h0);
    cycles(20);
    read_counters(counts_again);
    if (counts_again[0] <= counts[0])
      env.fail("COUNT0 did not run after FREEZE was cleared");
    csr_expect(12'h00C, 0, 32'h3, "COUNTER_CTRL after clearing FREEZE");

    // a TLBI drops a walk with four waiters, which are looked up again
    page = make_page(1, 1, 64'h0000_0079_0010_0000);
    settle();
    csr_set(12'h00C, 32'h2);
    env.l2.hold_all = 1;
    requests.delete();
    for (int c = 0; c < 4; c++)
      requests.push_back(send(c, 1, 1, page.va + u64'(c * 64)));
    cycles(40);
    tlbi(1, 1, 0, 0);
    wait_tlbi();
    cycles(20);
    env.l2.hold_all = 0;
    foreach (requests[k])
      wait_request(requests[k]);
    settle();
    csr_set(12'h00C, 32'h1);
    read_counters(counts);
    if (counts[12] != 4 || counts[5] != 6 || counts[11] != 1 || counts[3] != 8 || counts[14] != 4)
      env.fail($sformatf("after a TLBI that drops a walk with four waiters: relookups %0d joins %0d TLBIs %0d demand lookups %0d handed %0d, expected 4 6 1 8 4",
                         counts[12], counts[5], counts[11], counts[3], counts[14]));
    csr_set(12'h00C, 32'h0);
    core_reset(16);
    cycles(8);
    read_counters(counts);
    if (counts[0] > 200 || counts[14] != 0 || counts[6] != 0)
      env.fail($sformatf("counters not cleared by the core reset: cycles %0d handed %0d", counts[0], counts[14]));
    csr_reset(16);
    cycles(8);
    read_counters(counts_again);
    if (counts_again[0] <= counts[0])
      env.fail("COUNT0 cleared or stopped by a csr reset");
    use_context_base(3);
    csr_set(12'h004, 32'h20);

    // JOIN STRESS: four cores on eight warm pages, responses taken at random
    // FREEZE is written in the middle, and every counter is read twice while frozen and busy. CLEAR is then
    // written twice with FREEZE kept, and every counter must read zero.
    pages.delete();
    for (int k = 0; k < 8; k++) begin
      pages.push_back(make_page(1, 1, 64'h0000_007C_0000_0000 + u64'(k) * 64'h1000));
      r = send(k % 4, 1, 1, pages[k].va);
      wait_request(r);
    end
    core_mode(60, 0);
    begin
      csr_operation frozen_reads [2][15];
      csr_operation cleared_reads [2][15];
      csr_operation freeze;
      for (int t = 0; t < 1500; t++) begin
        for (int c = 0; c < 4; c++)
          if (env.cores[c].queue.size() < 2)
            void'(send(c, 1, 1, pages[env.rng.range(0, 7)].va + u64'(c * 8), 12'h500 + c));
        if (t == 300)
          freeze = csr_write_start(12'h00C, 1);
        if (t == 450 || t == 800)
          for (int n = 0; n < 15; n++)
            frozen_reads[t == 800][n] = csr_read_start(12'h100 + 4 * n);
        if (t == 1000 || t == 1250)
          freeze = csr_write_start(12'h00C, 3);
        if (t == 1050 || t == 1300)
          for (int n = 0; n < 15; n++)
            cleared_reads[t == 1300][n] = csr_read_start(12'h100 + 4 * n);
        cycles(1);
      end
      drain();
      for (int n = 0; n < 15; n++) begin
        wait_csr(frozen_reads[1][n]);
        if (frozen_reads[0][n].read_data != frozen_reads[1][n].read_data)
          env.fail($sformatf("COUNT%0d moved from %0d to %0d while frozen in traffic", n, frozen_reads[0][n].read_data,
                             frozen_reads[1][n].read_data));
        for (int pass = 0; pass < 2; pass++) begin
          wait_csr(cleared_reads[pass][n]);
          if (cleared_reads[pass][n].read_data != 0)
            env.fail($sformatf("COUNT%0d read %0d after CLEAR with FREEZE set, in traffic", n, cleared_reads[pass][n].read_data));
        end
      end
      csr_set(12'h00C, 32'h0);
    end
    core_mode(100, 0);

    // A SINGLE HIT ANSWERED WITHIN TEN CYCLES
    page = make_page(1, 1, 64'h0000_007A_0000_0000);
    for (int k = 0; k < 3; k++) begin
      r = send(k, 1, 1, page.va);
      wait_request(r);
    end
    if (!walk_read_from_l2(r) && r.latency > 10)
      env.fail($sformatf("single hit answered after %0d cycles", r.latency));
    settle();

    merge_window();
    context_kept();
    stage1_set_clear();
    review_window();
  endtask

  // TABLES RUN

  task automatic read_counter(int n, output int value);
    int response;
    csr_read(12'h100 + 4 * n, value, response);
    if (response != 0)
      env.fail($sformatf("read of COUNT%0d got response %0d", n, response));
  endtask

  // Counters cleared at the start of a window
  task automatic counters_clear();
    settle();
    csr_set(12'h00C, 32'h2);
  endtask

  // Frozen at its end, read, and running again
  task automatic counters_read(output int counts [15]);
    settle();
    csr_set(12'h00C, 32'h1);
    read_counters(counts);
    csr_set(12'h00C, 32'h0);
  endtask

  // EVERY WALK-TABLE ENTRY
  // With every L2 read held, a TLBI drops sixteen walks, which keep their entries until their reads
  // return, so their requests are looked up again into the other entries and then into the freed ones.
  // Before the TLBI half of the pages are made invalid and the others remapped. Each fault comes from a
  // read issued after its request was accepted, so it is returned without a further lookup, and COUNT12
  // counts exactly the sixteen relookups of the TLBI. Every slot of every core takes part, so the second
  // window, with sixteen new requests and no relookup, shows that a new request clears its slot's mark.
  task automatic every_entry();
    page_t pages [16];
    page_t fresh [16];
    request requests [$];
    int counts [15];
    u64 base;
    for (int round = 0; round < 3; round++) begin
      base = 64'h0000_0081_0000_0000 + u64'(round) * 64'h20_0000;
      for (int k = 0; k < 16; k++)
        pages[k] = make_page(1, 1 + k % 4, base + u64'(k) * 64'h8000);
      // contexts and walk caches warm, the four contexts in the four ways of one stage-1 set, so that each
      // walk reads only its leaf line
      for (int a = 1; a <= 4; a++) begin
        request r;
        void'(make_page(1, a, base + 64'h10_0000));
        r = send(a - 1, 1, a, base + 64'h10_0000);
        wait_request(r);
      end
      counters_clear();
      if (round < 2)
        env.l2.hold_all = 1;
      else
        for (int k = 0; k < 16; k++)
          env.l2.hold_lines[line_of(pages[k].leaf_address)] = 1;
      requests.delete();
      for (int k = 0; k < 16; k++)
        requests.push_back(send(k / 4, 1, 1 + k % 4, pages[k].va));
      cycles(60);
      if (env.l2.outstanding() != 16)
        env.fail($sformatf("entries: %0d L2 reads outstanding before the TLBI, expected 16", env.l2.outstanding()));
      for (int k = 0; k < 16; k++) begin
        if (k % 2 == round % 2)
          env.memory.write(pages[k].leaf_address, env.memory.current(pages[k].leaf_address) & ~u64'(1));
        else
          pages[k] = remap(pages[k]);
      end
      tlbi(1, 1, 0, 0);
      wait_tlbi();
      cycles(40);
      // In the last round only the leaf lines are held, so the walks looked up again reach the upper
      // entries with their leaf reads out. Their valid pages then move once more, and a second TLBI must
      // drop them too. Their count depends on room, so only the first two rounds count relookups.
      if (round == 2) begin
        for (int waited = 0; waited < 600 && env.l2.outstanding() < env.walk_entries; waited++)
          cycles(1);
        for (int k = 0; k < 16; k++)
          if (k % 2 == 1)
            pages[k] = remap(pages[k]);
        tlbi(1, 1, 0, 0);
        wait_tlbi();
        cycles(40);
      end
      env.l2.release_lines();
      foreach (requests[k])
        wait_request(requests[k]);
      counters_read(counts);
      if ((round < 2 && counts[12] != 16) || counts[10] != 8 || counts[5] != 0 || (round < 2 && counts[3] != 32) ||
          counts[14] != 16)
        env.fail($sformatf("entries round %0d: relookups %0d faults %0d joins %0d demand lookups %0d handed %0d, expected 16 8 0 32 16",
                           round, counts[12], counts[10], counts[5], counts[3], counts[14]));
    end

    // sixteen new requests, three of every core's four waiting for the arbiter
    for (int k = 0; k < 16; k++)
      fresh[k] = make_page(1, 1 + k % 4, base + 64'h1_0000_0000 + u64'(k) * 64'h8000);
    counters_clear();
    requests.delete();
    for (int k = 0; k < 16; k++)
      requests.push_back(send(k / 4, 1, 1 + k % 4, fresh[k].va));
    foreach (requests[k])
      wait_request(requests[k]);
    counters_read(counts);
    if (counts[12] != 0 || counts[3] != 16)
      env.fail($sformatf("entries: sixteen new requests counted %0d relookups in %0d demand lookups, expected 0 in 16",
                         counts[12], counts[3]));
  endtask

  // DEMANDS THAT JOIN BEFORE THE FAULTING READ IS ISSUED
  // Two to four cores ask for one invalid page at the same edge. The hit pipeline searches one of them
  // in each cycle from cycle 2 on, and the walk's leaf read cannot be issued before its D stage, so the
  // joins come first: every request gets the fault of that one read, and none is looked up again.
  task automatic join_before_read();
    page_t page;
    page_t warm;
    request requests [$];
    int counts [15];
    longint first_read;
    int tag;
    for (int cores = 2; cores <= 4; cores++) begin
      for (int round = 0; round < 2; round++) begin
        page = make_page(1, 1, 64'h0000_0082_0000_0000 + u64'(cores * 2 + round) * 64'h20_0000);
        warm = make_page(1, 1, page.va + 64'h10_0000);
        env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) & ~u64'(1));
        requests.delete();
        requests.push_back(send(0, 1, 1, warm.va));
        wait_request(requests[0]);
        counters_clear();
        requests.delete();
        for (int c = 0; c < cores; c++)
          requests.push_back(send((c + round) % 4, 1, 1, page.va + u64'(c * 8)));
        foreach (requests[k])
          wait_request(requests[k]);
        counters_read(counts);
        first_read = first_read_after(line_of(page.leaf_address), requests[0].transfer_edge, tag);
        foreach (requests[k])
          if (requests[k].transfer_edge != requests[0].transfer_edge)
            env.fail("joins before the read: requests not accepted at one edge");
        if (first_read < requests[0].transfer_edge + 1 + cores)
          env.fail($sformatf("joins before the read: leaf read issued %0d edges after the requests, before the last search",
                             first_read - requests[0].transfer_edge));
        if (counts[12] != 0 || counts[5] != cores - 1 || counts[10] != cores)
          env.fail($sformatf("%0d requests for one faulting page: relookups %0d joins %0d faults %0d, expected 0 %0d %0d",
                             cores, counts[12], counts[5], counts[10], cores - 1, cores));
      end
    end
  endtask

  // LINES FROM BEFORE A TLBI NEVER COME BACK
  // Sixty-four pages fill every line of one leaf table. Their output IPAs are eight in one stage-2 line,
  // so that few other lines are filled around them. Before each later pass every page moves to the next
  // of the eight IPAs and a TLBI clears the line buffer; the pages are then asked for one at a time in
  // falling, rising and two shuffled orders, so that each line is refilled both before and after every
  // other one, and last after sixty-four lines of another table.
  task automatic stale_lines();
    page_t pages [64];
    page_t others [64];
    u64 ipas [8];
    int order [64];
    request r;
    for (int k = 0; k < 64; k++) begin
      pages[k] = make_page(1, 1, 64'h0000_0083_0000_0000 + u64'(k) * 64'h8000);
      others[k] = make_page(1, 1, 64'h0000_0083_0040_0000 + u64'(k) * 64'h8000);
    end
    env.builder.data_ipa_next[1] = (env.builder.data_ipa_next[1] + 64'h7FFF) & ~u64'(64'h7FFF);
    for (int j = 0; j < 8; j++) begin
      ipas[j] = env.builder.data_ipa(1, 3);
      env.builder.stage2_map(1, ipas[j], env.builder.frame(), 3);
    end
    for (int pass = 0; pass < 6; pass++) begin
      if (pass > 0) begin
        tlbi(1, 1, 0, 0);
        wait_tlbi();
      end
      for (int k = 0; k < 64; k++)
        env.memory.write(pages[k].leaf_address, env.builder.leaf_descriptor(ipas[(k + pass) % 8], 3, 1));
      if (pass == 5)
        for (int j = 0; j < 64; j++) begin
          r = send(j % 4, 1, 1, others[j].va);
          wait_request(r);
        end
      for (int j = 0; j < 64; j++)
        order[j] = pass == 1 ? 63 - j : j;
      if (pass == 3 || pass == 4)
        for (int j = 63; j > 0; j--) begin
          int other;
          int swap;
          other = env.rng.range(0, j);
          swap = order[j];
          order[j] = order[other];
          order[other] = swap;
        end
      for (int j = 0; j < 64; j++) begin
        r = send(j % 4, 1, 1, pages[order[j]].va);
        wait_request(r);
      end
    end
    settle();
  endtask

  // FOUR REGIONS OF ONE WALK-CACHE SET ARE HELD TOGETHER
  // After a TLBI that clears both walk caches, one page is walked in each of four VA regions of one
  // stage-1 set whose output IPAs lie in four regions of one stage-2 set. A second page of each region
  // must then hit both walk caches (COUNT7 and COUNT8).
  task automatic walk_cache_ways();
    page_t first [4];
    page_t second [4];
    request r;
    int s1_before;
    int s1_after;
    int s2_before;
    int s2_after;
    for (int k = 0; k < 4; k++) begin
      env.builder.data_ipa_next[1] = (u64'(2) << 40) | (u64'(k + 1) << 28) | (u64'(64'h3B) << 21);
      first[k] = make_page(1, 1, 64'h0000_0084_0760_0000 + u64'(k) * 64'h1000_0000);
      second[k] = make_page(1, 1, first[k].va + 64'h8000);
    end
    tlbi(0, 0, 0, 0);
    wait_tlbi();
    for (int k = 0; k < 4; k++) begin
      r = send(k, 1, 1, first[k].va);
      wait_request(r);
    end
    settle();
    for (int k = 0; k < 4; k++) begin
      read_counter(7, s1_before);
      read_counter(8, s2_before);
      r = send(k, 1, 1, second[k].va);
      wait_request(r);
      settle();
      read_counter(7, s1_after);
      read_counter(8, s2_after);
      if (s1_after == s1_before || s2_after == s2_before)
        env.fail($sformatf("region %0d of four in one walk-cache set: stage-1 hits %0d, stage-2 hits %0d on its second page",
                           k, s1_after - s1_before, s2_after - s2_before));
    end
  endtask

  // EVERY TAG BIT OF BOTH WALK CACHES DECIDES
  // Two VA regions, or two output IPA regions, that differ in one bit of 47:28 are walked one after the
  // other. The second must not take the first one's level-3 table.
  task automatic walk_cache_tags();
    page_t page;
    page_t other;
    request r;
    u64 va_base;
    u64 ipa_base;
    va_base = 64'h0000_5A5A_5A60_3000;
    ipa_base = 64'h0000_5A5A_5A40_5000;
    for (int b = 28; b < 48; b++) begin
      // stage 1
      page = make_page(1, 1, va_base);
      other = make_page(1, 1, va_base ^ (u64'(1) << b));
      r = send(0, 1, 1, page.va);
      wait_request(r);
      r = send(1, 1, 1, other.va);
      wait_request(r);
      // stage 2: two pages of one warm VA region, output IPAs differing in bit b
      page = make_page(1, 1, 64'h0000_0085_0000_0000 + u64'(b) * 64'h10_0000);
      other = make_page(1, 1, page.va + 64'h8000);
      page.ipa = ipa_base;
      env.builder.stage2_map(1, page.ipa, env.builder.frame(), 3);
      env.memory.write(page.leaf_address, env.builder.leaf_descriptor(page.ipa, 3, 1));
      other.ipa = page.ipa ^ (u64'(1) << b);
      env.builder.stage2_map(1, other.ipa, env.builder.frame(), 3);
      env.memory.write(other.leaf_address, env.builder.leaf_descriptor(other.ipa, 3, 1));
      r = send(2, 1, 1, page.va);
      wait_request(r);
      r = send(3, 1, 1, other.va);
      wait_request(r);
      tlbi(0, 0, 0, 0);
      wait_tlbi();
    end
    settle();
  endtask

  // HOST-KEY WAIT WITH THE STAGE-2 LINES HELD
  // Two pages in fresh lines map to one output IPA whose stage-2 lines are all held in the L2. The first
  // walk takes the host key and waits on a stage-2 read; the second must wait for that key and read none
  // of those lines itself. The IPAs set and clear every bit of the host key.
  task automatic host_key_wait();
    page_t page;
    page_t alias_page;
    request r1;
    request r2;
    u64 ipas [4];
    u64 lines [4];
    int peak;
    int count;
    bit seen;
    ipas[0] = 64'h0000_AAAA_AAAA_A000;
    ipas[1] = 64'h0000_5555_5555_5000;
    ipas[2] = 64'h0000_F0F0_F0F0_F000;
    ipas[3] = 64'h0000_0F0F_0F0F_0000;
    for (int j = 0; j < 4; j++) begin
      page = make_page(1, 1, 64'h0000_0086_0000_0000 + u64'(j) * 64'h20_0000);
      alias_page = make_page(1, 1, page.va + 64'h1_0000);
      void'(make_page(1, 1, page.va + 64'h8000));
      r1 = send(0, 1, 1, page.va + 64'h8000);
      page.ipa = ipas[j];
      env.builder.stage2_map(1, page.ipa, env.builder.frame(), 3);
      env.memory.write(page.leaf_address, env.builder.leaf_descriptor(page.ipa, 3, 1));
      env.memory.write(alias_page.leaf_address, env.builder.leaf_descriptor(page.ipa, 3, 1));
      for (int level = 0; level < 4; level++) begin
        lines[level] = line_of(env.builder.stage2_slot(1, page.ipa, level));
        env.l2.hold_lines[lines[level]] = 1;
      end
      wait_request(r1);
      r1 = send(0, 1, 1, page.va);
      seen = 0;
      for (int w = 0; w < 200 && !seen; w++) begin
        foreach (env.l2.reads[i])
          foreach (lines[level])
            if (env.l2.reads[i].line == lines[level])
              seen = 1;
        cycles(1);
      end
      if (!seen)
        env.fail($sformatf("host key %h: the first walk read no stage-2 line of its output IPA", page.ipa));
      r2 = send(1, 1, 1, alias_page.va);
      peak = 0;
      for (int w = 0; w < 100; w++) begin
        foreach (lines[level]) begin
          count = 0;
          foreach (env.l2.reads[i])
            if (env.l2.reads[i].line == lines[level])
              count++;
          if (count > peak)
            peak = count;
        end
        cycles(1);
      end
      if (peak > 1)
        env.fail($sformatf("host key %h: two walks of one host key read one stage-2 line at once", page.ipa));
      env.l2.release_lines();
      wait_request(r1);
      wait_request(r2);
      settle();
    end
  endtask

  // EACH ENTRY IN TURN: JOINS BEFORE A FAULTING READ, AND THE HOST-KEY WAIT
  // Walks of VMID 2 whose leaf lines the L2 holds take the lower entries first: k requests, or k/2 that a
  // TLBI drops and that are looked up again into as many entries more, so that the probes of VMID 1 that
  // follow allocate entry k and k + 1 when entries are taken lowest first. The L2 tags show where they
  // land. The probes are those of join_before_read and host_key_wait.
  task automatic each_entry();
    page_t held_pages [$];
    page_t page;
    page_t warm;
    page_t alias_page;
    request held [$];
    request probes [$];
    request r;
    int counts [15];
    int holders;
    int extra;
    int drops;
    int waited;
    longint first_read;
    longint mark;
    int tag;
    int holder_tag;
    int peak;
    int count;
    bit seen;
    u64 held_lines [$];
    u64 stage2_lines [4];
    u64 ipas [4];
    u64 region1;
    u64 region2;
    string landed;
    ipas[0] = 64'h0000_AAAA_AAAA_A000;
    ipas[1] = 64'h0000_5555_5555_5000;
    ipas[2] = 64'h0000_F0F0_F0F0_F000;
    ipas[3] = 64'h0000_0F0F_0F0F_0000;
    landed = "";
    for (int k = 0; k < env.walk_entries; k++) begin
      drops = k > 12 ? 1 : 0;
      holders = drops == 1 ? k / 2 : k;
      extra = drops == 1 ? k % 2 : 0;
      region1 = 64'h0000_0087_0000_0000 + u64'(k) * 64'h20_0000;
      region2 = 64'h0000_0088_0000_0000 + u64'(k) * 64'h20_0000;

      // empty line buffer and walk caches, then both regions warm
      tlbi(1, 2, 0, 0);
      wait_tlbi();
      held_pages.delete();
      held_lines.delete();
      for (int i = 0; i < holders + extra; i++) begin
        held_pages.push_back(make_page(2, 1, region2 + u64'(i) * 64'h8000));
        held_lines.push_back(line_of(held_pages[i].leaf_address));
      end
      warm = make_page(2, 1, region2 + 64'h1F_0000);
      r = send(0, 2, 1, warm.va);
      wait_request(r);
      settle();

      // lower entries taken
      foreach (held_lines[i])
        env.l2.hold_lines[held_lines[i]] = 1;
      held.delete();
      for (int i = 0; i < holders; i++)
        held.push_back(send(i % 4, 2, 1, held_pages[i].va));
      if (drops == 1) begin
        for (waited = 0; waited < 2000 && env.l2.outstanding() < holders; waited++)
          cycles(1);
        tlbi(1, 2, 0, 0);
        wait_tlbi();
      end
      for (int i = holders; i < holders + extra; i++)
        held.push_back(send(i % 4, 2, 1, held_pages[i].va));
      for (waited = 0; waited < 3000 && env.l2.outstanding() < k; waited++)
        cycles(1);
      cycles(20);
      if (env.l2.outstanding() != k)
        env.fail($sformatf("entry %0d: %0d L2 reads held, planned %0d", k, env.l2.outstanding(), k));

      // probe region warm, after the TLBI that dropped the lower walks
      page = make_page(1, 1, region1);
      env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) & ~u64'(1));
      warm = make_page(1, 1, region1 + 64'h10_0000);
      r = send(1, 1, 1, warm.va);
      wait_request(r);
      cycles(10);

      // joins before the faulting read, on entry k, with room for the lookups of the joins
      if (k + 3 <= env.walk_entries) begin
        csr_set(12'h00C, 32'h2);
        probes.delete();
        for (int c = 3; c > 0; c--)
          probes.push_back(send(c, 1, 1, page.va + u64'(c * 8)));
        foreach (probes[i])
          wait_request(probes[i]);
        cycles(10);
        csr_set(12'h00C, 32'h1);
        read_counters(counts);
        csr_set(12'h00C, 32'h0);
        first_read = first_read_after(line_of(page.leaf_address), probes[0].transfer_edge, tag);
        landed = {landed, $sformatf(" %0d", tag)};
        foreach (probes[i])
          if (probes[i].transfer_edge != probes[0].transfer_edge)
            env.fail($sformatf("entry %0d: join probe requests not accepted at one edge", k));
        if (first_read < probes[0].transfer_edge + 4)
          env.fail($sformatf("entry %0d: leaf read issued %0d edges after the requests, before the last search", k,
                             first_read - probes[0].transfer_edge));
        if (counts[12] != 0 || counts[5] != 2 || counts[10] != 3)
          env.fail($sformatf("entry %0d: three requests for one faulting page: relookups %0d joins %0d faults %0d, expected 0 2 3",
                             k, counts[12], counts[5], counts[10]));
      end

      // A join after the faulting read of entry k's walk was issued. The page is made valid without a
      // TLBI while that read is held, so the late request must be looked up again and see it.
      page = make_page(1, 1, region1 + 64'h1_8000);
      env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) & ~u64'(1));
      env.l2.hold_lines[line_of(page.leaf_address)] = 1;
      mark = env.cycle;
      probes.delete();
      probes.push_back(send(3, 1, 1, page.va));
      wait_read(line_of(page.leaf_address), mark, seen, 300);
      if (!seen)
        env.fail($sformatf("entry %0d: the walk of an invalid page issued no read of its leaf line", k));
      env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) | 1);
      probes.push_back(send(2, 1, 1, page.va + 64'h10));
      wait_sent(probes[1]);
      cycles(10);
      env.l2.hold_lines.delete(line_of(page.leaf_address));
      foreach (probes[i])
        wait_request(probes[i]);
      if (probes[1].fault)
        env.fail($sformatf("entry %0d: a request that joined after the faulting read was issued got its fault", k));

      // the last entry alone
      if (k + 1 == env.walk_entries) begin
        page = make_page(1, 1, region1 + 64'h8000);
        r = send(3, 1, 1, page.va);
        wait_request(r);
        env.l2.release_lines();
        foreach (held[i])
          wait_request(held[i]);
        settle();
        continue;
      end

      // host key taken on entry k, waited for on entry k + 1
      page = make_page(1, 1, region1 + 64'h8000);
      alias_page = make_page(1, 1, region1 + 64'h1_0000);
      page.ipa = ipas[k % 4] ^ (u64'(k) << 12);
      env.builder.stage2_map(1, page.ipa, env.builder.frame(), 3);
      env.memory.write(page.leaf_address, env.builder.leaf_descriptor(page.ipa, 3, 1));
      env.memory.write(alias_page.leaf_address, env.builder.leaf_descriptor(page.ipa, 3, 1));
      for (int level = 0; level < 4; level++) begin
        stage2_lines[level] = line_of(env.builder.stage2_slot(1, page.ipa, level));
        env.l2.hold_lines[stage2_lines[level]] = 1;
      end
      probes.delete();
      probes.push_back(send(3, 1, 1, page.va));
      seen = 0;
      for (waited = 0; waited < 300 && !seen; waited++) begin
        foreach (env.l2.reads[i])
          foreach (stage2_lines[level])
            if (env.l2.reads[i].line == stage2_lines[level]) begin
              seen = 1;
              holder_tag = env.l2.reads[i].tag;
            end
        cycles(1);
      end
      if (!seen)
        env.fail($sformatf("entry %0d: the walk of IPA %h read none of its stage-2 lines", k, page.ipa));
      probes.push_back(send(2, 1, 1, alias_page.va));
      peak = 0;
      for (waited = 0; waited < 100; waited++) begin
        foreach (stage2_lines[level]) begin
          count = 0;
          foreach (env.l2.reads[i])
            if (env.l2.reads[i].line == stage2_lines[level])
              count++;
          if (count > peak)
            peak = count;
        end
        cycles(1);
      end
      if (peak > 1)
        env.fail($sformatf("entry %0d: two walks of host key %h read one stage-2 line at once", k, page.ipa));

      // A TLBI of an idle VMID sets both walks' no-fill bits and empties the line buffer, so the waiter
      // walks stage 2 itself once the key is free. Its level-3 read is held, and a TLBI that drops the
      // VMID 2 walks must leave it waiting on that read, not issue it again.
      tlbi(1, 7, 0, 0);
      wait_tlbi();
      mark = env.cycle;
      foreach (stage2_lines[level])
        env.l2.hold_lines.delete(stage2_lines[level]);
      seen = 0;
      for (waited = 0; waited < 300 && !seen; waited++) begin
        seen = first_read_after(stage2_lines[3], mark, tag) >= 0 && tag == holder_tag;
        foreach (env.l2.reads[i])
          if (env.l2.reads[i].line == stage2_lines[3] && env.l2.reads[i].tag == holder_tag)
            seen = 0;
        cycles(1);
      end
      env.l2.hold_lines[stage2_lines[3]] = 1;
      seen = 0;
      for (waited = 0; waited < 300 && !seen; waited++) begin
        foreach (env.l2.reads[i])
          if (env.l2.reads[i].line == stage2_lines[3] && env.l2.reads[i].tag != holder_tag)
            seen = 1;
        cycles(1);
      end
      if (!seen)
        env.fail($sformatf("entry %0d: the walk that waited for host key %h read no level-3 stage-2 line of its own", k,
                           page.ipa));
      tlbi(1, 2, 0, 0);
      wait_tlbi();
      cycles(30);
      env.l2.hold_lines.delete(stage2_lines[3]);
      foreach (probes[i])
        wait_request(probes[i]);

      env.l2.release_lines();
      foreach (held[i])
        wait_request(held[i]);
      settle();
    end
    $display("each entry: join probes read their leaf line with tags%s", landed);
  endtask

  // EVERY CONTEXT-TABLE ENTRY AGAINST EVERY KEY BIT
  // The eight entries are filled with contexts that differ from a base context in one key bit each, and
  // then the base context is asked for, so its search meets eight keys one bit away. The other contexts
  // map nothing at the VA, so that a wrong match shows as a fault. Over 32 rounds every bit sits in
  // every entry, once for each of two base contexts whose bits are complements.
  task automatic context_entries();
    int base_vmid [2];
    int base_asid [2];
    int vmid;
    int asid;
    int b;
    u64 va;
    request r;
    base_vmid = '{16'h5A5A, 16'hA5A5};
    base_asid = '{16'h3C3C, 16'hC3C3};
    va = 64'h0000_0089_0000_0000;
    foreach (base_vmid[n]) begin
      env.builder.new_vmid(base_vmid[n], 0);
      env.builder.new_context(base_vmid[n], base_asid[n]);
      void'(make_page(base_vmid[n], base_asid[n], va));
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        vmid = bit_index >= 16 ? base_vmid[n] ^ (1 << (bit_index - 16)) : base_vmid[n];
        asid = bit_index < 16 ? base_asid[n] ^ (1 << bit_index) : base_asid[n];
        if (!env.builder.stage2_root.exists(vmid))
          env.builder.new_vmid(vmid, 0);
        env.builder.new_context(vmid, asid);
      end
    end
    for (int round = 0; round < 64; round++) begin
      int n;
      n = round % 2;
      tlbi(0, 0, 0, 0);
      wait_tlbi();
      for (int entry = 0; entry < 8; entry++) begin
        b = (round / 16) * 8 + (entry + round / 2) % 8;
        vmid = b >= 16 ? base_vmid[n] ^ (1 << (b - 16)) : base_vmid[n];
        asid = b < 16 ? base_asid[n] ^ (1 << b) : base_asid[n];
        r = send(entry % 4, vmid, asid, va);
        wait_request(r);
      end
      r = send(0, base_vmid[n], base_asid[n], va);
      wait_request(r);
      expect_result(r, now(base_vmid[n], base_asid[n], va), "base context after eight contexts one key bit away");
    end
    settle();
  endtask

  task automatic test_tables();
    // the longest run: every entry and every context-table entry in turn
    env.edge_limit = 250000;
    start_up();
    l2_mode(2, 2, 100, 0, 1);
    core_mode(100, 0);
    use_context_base(4);
    csr_set(12'h004, 32'h20);
    env.builder.new_vmid(1, 0);
    env.builder.new_vmid(2, 0);
    for (int a = 1; a <= 4; a++)
      env.builder.new_context(1, a);
    env.builder.new_context(2, 1);
    env.floor_version = env.memory.version;
    every_entry();
    each_entry();
    context_entries();
    join_before_read();
    stale_lines();
    walk_cache_ways();
    walk_cache_tags();
    host_key_wait();
  endtask

  // CSR RUN

  task automatic test_csr();
    int data;
    int response;
    csr_operation writes [$];
    csr_operation reads_started [$];
    int bad_addresses [6];
    page_t page;
    request r;
    start_up();
    l2_mode(4, 8, 100, 0, 0);
    core_mode(100, 0);

    // reset values
    expect_reset_values();
    csr_expect(12'h010, 2, 3, "STATUS idle after reset");

    // read-write registers and strobes
    csr_set(12'h004, 32'h3A);
    csr_expect(12'h004, 32'h3A, 32'h3F, "CTRL");
    csr_set(12'h008, 32'hBEEF);
    csr_expect(12'h008, 32'hBEEF, 32'hFFFF, "CTX_BASE");
    csr_write(12'h008, 32'h1234, response, 4'b0001);
    csr_expect(12'h008, 32'hBE34, 32'hFFFF, "CTX_BASE after a byte-0 write");
    csr_write(12'h008, 32'h5600, response, 4'b0010);
    csr_expect(12'h008, 32'h5634, 32'hFFFF, "CTX_BASE after a byte-1 write");
    csr_write(12'h008, 32'h0000, response, 4'b0000);
    csr_expect(12'h008, 32'h5634, 32'hFFFF, "CTX_BASE after a write with no strobe");
    csr_write(12'h004, 32'h00, response, 4'b0010);
    csr_expect(12'h004, 32'h3A, 32'h3F, "CTRL after a byte-1 write");
    csr_set(12'h00C, 32'h1);
    csr_expect(12'h00C, 32'h1, 32'h3, "COUNTER_CTRL freeze");
    csr_set(12'h00C, 32'h3);
    csr_expect(12'h00C, 32'h1, 32'h3, "COUNTER_CTRL clear reads 0");

    // read-only registers take writes with OKAY and keep their value
    csr_write(12'h000, 32'h0, response);
    if (response != 0)
      env.fail($sformatf("write to ID got response %0d", response));
    csr_expect(12'h000, 32'h5054_5700 | env.walk_entries, 32'hFFFF_FFFF, "ID after a write");
    csr_write(12'h010, 32'hFFFF_FFFF, response);
    if (response != 0)
      env.fail($sformatf("write to STATUS got response %0d", response));
    csr_read(12'h100, data, response);
    csr_write(12'h100, 32'h1234_5678, response);
    if (response != 0)
      env.fail($sformatf("write to COUNT0 got response %0d", response));
    csr_expect(12'h100, data, 32'hFFFF_FFFF, "COUNT0 frozen after a write");
    csr_set(12'h00C, 32'h0);

    // outside the map: SLVERR, and nothing changes
    bad_addresses = '{12'h014, 12'h0FC, 12'h13C, 12'h140, 12'h200, 12'hFFC};
    foreach (bad_addresses[i]) begin
      csr_read(bad_addresses[i], data, response);
      if (response != 2)
        env.fail($sformatf("read of %h got response %0d, expected SLVERR", bad_addresses[i], response));
      csr_write(bad_addresses[i], 32'hFFFF_FFFF, response);
      if (response != 2)
        env.fail($sformatf("write of %h got response %0d, expected SLVERR", bad_addresses[i], response));
    end
    csr_read(12'h200, data, response);
    if (data != 0)
      env.fail($sformatf("read that got SLVERR returned data %h", data));

    // address bits 1:0 are ignored
    csr_expect(12'h005, 32'h3A, 32'h3F, "CTRL read at offset 5");
    csr_write(12'h00B, 32'h0000_7788, response, 4'b0011);
    if (response != 0)
      env.fail($sformatf("write at offset B got response %0d", response));
    csr_expect(12'h008, 32'h7788, 32'hFFFF, "CTX_BASE after a write at offset B");
    csr_set(12'h008, 32'h5634);
    csr_expect(12'h004, 32'h3A, 32'h3F, "CTRL after writes outside the map");
    csr_expect(12'h008, 32'h5634, 32'hFFFF, "CTX_BASE after writes outside the map");
    csr_expect(12'h00C, 32'h0, 32'h3, "COUNTER_CTRL after writes outside the map");

    // address and data in either order, held responses, a read beside a write
    for (int order = 0; order < 3; order++) begin
      for (int delay = 0; delay < 3; delay++) begin
        writes.push_back(csr_write_start(12'h008, 32'h100 * order + delay, 15, order, delay));
        reads_started.push_back(csr_read_start(12'h004, delay));
      end
    end
    foreach (writes[i]) begin
      wait_csr(writes[i]);
      if (writes[i].response != 0)
        env.fail("write in a burst got an error response");
    end
    foreach (reads_started[i]) begin
      wait_csr(reads_started[i]);
      if (reads_started[i].response != 0 || reads_started[i].read_data[5:0] != 6'h3A)
        env.fail($sformatf("read beside writes gave %h", reads_started[i].read_data));
    end
    csr_expect(12'h008, 32'h202, 32'hFFFF, "CTX_BASE after the last write of a burst");

    // STATUS while a request slot is in use, then idle again
    use_context_base(4);
    env.builder.new_vmid(1, 0);
    env.builder.new_context(1, 1);
    page = make_page(1, 1, 64'h0000_007B_0000_0000);
    env.cores[0].hold = 1;
    r = send(0, 1, 1, page.va);
    cycles(60);
    csr_expect(12'h010, 0, 3, "STATUS with a response held");
    env.cores[0].hold = 0;
    wait_request(r);
    settle();
    cycles(20);
    csr_expect(12'h010, 2, 3, "STATUS idle again");
  endtask


  // LEAF REGISTERS RUN

  // Rows LR1 to LR15 of the leaf-register review. Every case takes a 2 MB stage-1 region of its own,
  // whose page (half, word) has VA(47:14) of its half and VA(13:12) equal to the word, so that the four
  // pages of a half share a leaf register and halves 2k and 2k + 1 share line k. The output IPAs of a
  // case lie in one stage-2 leaf line, and a region is taken only when its leaf lines fall in different
  // line-buffer sets. A first walk at half 6 warms the walk caches, so later walks read no table lines
  // after their stage-1 leaf.
  // Latencies tell the shapes apart on a hit: 9 cycles for the normal shape, 8 for the late register
  // shape, 7 for the early one and 10 for the delayed shape. These counts include both the transfer
  // edge and the first edge with rsp_valid high, so each is one more than a request's latency field.

  u64 leaf_base;

  // Next unused region, with the output IPAs aligned to a stage-2 line
  function automatic u64 next_region(int vmid);
    leaf_base += 64'h20_0000;
    env.builder.data_ipa_next[vmid] = (env.builder.data_ipa_next[vmid] + 64'h7FFF) & ~u64'(64'h7FFF);
    return leaf_base;
  endfunction

  function automatic page_t half_page(u64 base, int half, int word, int vmid = 1, int asid = 1);
    return make_page(vmid, asid, base + u64'(half) * 64'h4000 + u64'(word) * 64'h1000);
  endfunction

  // Line-buffer set of a PA (microarchitecture notes, line buffer)
  function automatic int line_set(u64 pa);
    bit [5:0] mixed;
    bit [5:0] reversed;
    mixed = pa[17:12] ^ pa[23:18];
    for (int i = 0; i < 6; i++)
      reversed[i] = mixed[5 - i];
    return int'(pa[11:6] ^ reversed);
  endfunction

  function automatic bit sets_apart(page_t pages [$]);
    u64 owner [int];
    u64 lines [$];
    foreach (pages[i]) begin
      lines.push_back(line_of(pages[i].leaf_address));
      lines.push_back(line_of(pages[i].stage2_address));
    end
    foreach (lines[i]) begin
      int set;
      set = line_set(lines[i] << 6);
      if (owner.exists(set) && owner[set] != lines[i])
        return 0;
      owner[set] = lines[i];
    end
    return 1;
  endfunction

  task automatic walk_page(int core, page_t page, output request r);
    r = send(core, page.vmid, page.asid, page.va);
    wait_request(r);
    expect_result(r, now(page.vmid, page.asid, page.va), "leaf-register case");
  endtask

  function automatic int answered(request r);
    return r.latency + 1;
  endfunction

  task automatic expect_latency(request r, int low, int high, string what);
    if (r.done && r.fault)
      env.fail($sformatf("%s: va %h answered with a fault", what, r.va));
    else if (r.done && (answered(r) < low || answered(r) > high))
      env.fail($sformatf("%s: va %h answered after %0d cycles, expected %0d to %0d", what, r.va, answered(r), low, high));
  endtask

  // Core reset: no context, empty walk caches, line buffer and leaf registers, replacement bit at 0
  task automatic fresh_start();
    settle();
    core_reset(16);
    cycles(20);
  endtask

  // LR1: A HIT AND A LOAD OF ONE REGISTER IN ONE CYCLE
  // Walk B is searched two cycles before A, so its R stage reads the half of its own stage-1 leaf from
  // the line buffer in A's search cycle. B's half is held by neither register, and the other one was
  // loaded or used after A's, so B's load replaces A's half. A takes the late register shape and must
  // still get its own leaf. Probes then show that the load went to A's register: a page of A's half
  // takes the normal shape, while the other half is still held. After a core reset, variant 0 loads
  // A's half into register 0 and variant 1 into register 1, with a use of register 0 after it.
  task automatic leaf_load_in_search();
    page_t warm;
    page_t a;
    page_t a_next;
    page_t a_probe;
    page_t other;
    page_t other_next;
    page_t other_probe;
    page_t b;
    page_t check [$];
    request ra;
    request rb;
    request r;
    u64 base;
    for (int variant = 0; variant < 2; variant++) begin
      fresh_start();
      do begin
        base = next_region(1);
        warm = half_page(base, 6, 0);
        a = half_page(base, 0, 0);
        a_next = half_page(base, 0, 1);
        a_probe = half_page(base, 0, 2);
        other = half_page(base, 1, 0);
        other_next = half_page(base, 1, 1);
        other_probe = half_page(base, 1, 2);
        b = half_page(base, 2, 0);
        check = {warm, a, b};
      end while (!sets_apart(check));
      walk_page(0, warm, r);
      walk_page(0, a, r);
      walk_page(0, b, r);
      if (variant == 0) begin
        walk_page(0, a_next, r);
        walk_page(0, other, r);
      end
      else begin
        walk_page(0, other, r);
        walk_page(0, a_next, r);
        walk_page(0, other_next, r);
        expect_latency(r, 8, 8, "LR1 use of register 0");
      end
      settle();
      rb = send(1, 1, 1, b.va);
      cycles(2);
      ra = send(0, 1, 1, a.va);
      wait_request(rb);
      wait_request(ra);
      if (ra.transfer_edge != rb.transfer_edge + 2)
        env.fail($sformatf("LR1: A transferred at %0d, B at %0d, planned two cycles apart", ra.transfer_edge, rb.transfer_edge));
      expect_result(ra, now(1, 1, a.va), "LR1 register hit against a load of that register");
      expect_latency(rb, 9, 9, "LR1 walk B, normal shape");
      expect_latency(ra, 8, 8, "LR1 walk A, late register shape");
      settle();
      walk_page(0, other_probe, r);
      expect_latency(r, 8, 8, "LR1 probe of the half in the other register");
      walk_page(0, a_probe, r);
      expect_latency(r, 9, 9, "LR1 probe of A's half after B's load");
    end
  endtask

  // LR2: TWO HITS TRANSFERRED TOGETHER, THE FIRST WITH ITS LEAF HELD
  // The case of tests/cases/register_shape_pair.txt. A's half is held, and B's leaf lies in the other
  // half of the line (even passes) or in A's half (odd passes). A and B transfer in one cycle, A from
  // core 0 and then from core 1. With B's leaf not held, A is answered after 8 cycles in either
  // arbitration order, and B after 9 or, when it loses arbitration, 10. With both held, the lookup
  // searched first takes the late register shape (8) and the other its normal shape (10).
  task automatic leaf_pair();
    page_t warm;
    page_t a;
    page_t a_next;
    page_t b;
    page_t check [$];
    request ra;
    request rb;
    request r;
    u64 base;
    bit loser_seen [2];
    loser_seen = '{0, 0};
    for (int pass = 0; pass < 8; pass++) begin
      int held;
      int core_a;
      held = pass % 2;
      core_a = pass / 2 % 2;
      settle();
      do begin
        base = next_region(1);
        warm = half_page(base, 6, 0);
        a = half_page(base, 0, 0);
        a_next = half_page(base, 0, 1);
        b = held ? half_page(base, 0, 2) : half_page(base, 1, 0);
        check = {warm, a};
      end while (!sets_apart(check));
      walk_page(0, warm, r);
      walk_page(0, a, r);
      walk_page(0, a_next, r);
      settle();
      ra = send(core_a, 1, 1, a.va);
      rb = send(1 - core_a, 1, 1, b.va);
      wait_request(ra);
      wait_request(rb);
      if (ra.transfer_edge != rb.transfer_edge)
        env.fail($sformatf("LR2: A transferred at %0d and B at %0d, planned together", ra.transfer_edge, rb.transfer_edge));
      if (!held) begin
        expect_latency(ra, 8, 8, $sformatf("LR2 pass %0d request A, leaf held", pass));
        expect_latency(rb, 9, 10, $sformatf("LR2 pass %0d request B, leaf not held", pass));
        if (answered(rb) == 10)
          loser_seen[1] = 1;
        else
          loser_seen[0] = 1;
      end
      else if (!(answered(ra) == 8 && answered(rb) == 10) && !(answered(ra) == 10 && answered(rb) == 8)) begin
        env.fail($sformatf("LR2 pass %0d, both leaves held: A answered after %0d cycles and B after %0d, expected 8 and 10",
                           pass, answered(ra), answered(rb)));
      end
    end
    if (!loser_seen[0] || !loser_seen[1])
      env.fail("LR2: the passes did not give both arbitration orders");
  endtask

  // LR13: COUNTER DELTAS OF ONE REGISTER-SHAPE WALK
  // A register-shape walk that hits the stage-2 walk cache and finds its stage-2 leaf line counts one
  // lookup, two PTE reads and two line-buffer hits (its leaf and that line), one stage-2 hit and no
  // stage-1 hit. A normal hit in the other half of the line counts the stage-1 hit as well.
  task automatic leaf_counters();
    page_t warm;
    page_t a;
    page_t a_next;
    page_t a_probe;
    page_t b;
    page_t check [$];
    request r;
    int counts [15];
    int expected [15];
    u64 base;
    settle();
    do begin
      base = next_region(1);
      warm = half_page(base, 6, 0);
      a = half_page(base, 0, 0);
      a_next = half_page(base, 0, 1);
      a_probe = half_page(base, 0, 2);
      b = half_page(base, 1, 0);
      check = {warm, a};
    end while (!sets_apart(check));
    walk_page(0, warm, r);
    walk_page(0, a, r);
    walk_page(0, a_next, r);
    for (int shape = 0; shape < 2; shape++) begin
      counters_clear();
      walk_page(0, shape == 0 ? a_probe : b, r);
      counters_read(counts);
      expect_latency(r, 8 + shape, 8 + shape, shape == 0 ? "LR13 register shape" : "LR13 normal shape");
      // 1 lookups, 2 PTE reads, 3 demand, 6 L2 reads, 7 stage-1 hits, 8 stage-2 hits, 9 line-buffer hits,
      // 14 handed over
      expected = '{0, 1, 2, 1, 0, 0, 0, shape, 1, 2, 0, 0, 0, 0, 1};
      for (int n = 1; n < 15; n++)
        if (counts[n] != expected[n])
          env.fail($sformatf("LR13 %s walk: COUNT%0d %0d, expected %0d", shape == 0 ? "register-shape" : "normal-shape",
                             n, counts[n], expected[n]));
    end
  endtask

  // A LEAF THAT WOULD FAULT IS NEVER USED FROM A REGISTER
  // Page P's stage-1 leaf would fault (valid bit clear, bit 1 clear, AF clear, or address bits 51:48
  // set) when its half is loaded into a register. It is then rewritten valid, to another output
  // address and without a TLBI, as the specification allows for a descriptor that would fault. The
  // register match is a miss: P's walk takes the normal shape, finds the old descriptor in the line
  // buffer and reads the line again from the L2. Counted, that is one stage-1 walk-cache hit, two
  // line-buffer hits (the stale line and the stage-2 leaf) and three PTE reads (those and the response)
  // for one L2 read.
  task automatic leaf_unusable();
    page_t warm;
    page_t q;
    page_t q_next;
    page_t p;
    page_t spare;
    page_t check [$];
    request r;
    longint mark;
    int counts [15];
    u64 bad [4];
    u64 base;
    bad = '{64'h1, 64'h2, u64'(1) << BIT_AF, 64'h0001_0000_0000_0000};
    for (int variant = 0; variant < 4; variant++) begin
      settle();
      do begin
        base = next_region(1);
        warm = half_page(base, 6, 0);
        q = half_page(base, 0, 0);
        q_next = half_page(base, 0, 1);
        p = half_page(base, 0, 2);
        spare = half_page(base, 1, 3);
        check = {warm, q};
      end while (!sets_apart(check));
      if (variant == 3)
        env.memory.write(p.leaf_address, env.memory.current(p.leaf_address) | bad[variant]);
      else
        env.memory.write(p.leaf_address, env.memory.current(p.leaf_address) & ~bad[variant]);
      walk_page(0, warm, r);
      walk_page(0, q, r);
      walk_page(0, spare, r);
      walk_page(0, q_next, r);
      env.memory.write(p.leaf_address, env.builder.leaf_descriptor(spare.ipa, 3, 1));
      counters_clear();
      mark = env.cycle;
      walk_page(1, p, r);
      counters_read(counts);
      if (reads_of(line_of(p.leaf_address), mark) != 1)
        env.fail($sformatf("leaf variant %0d rewritten valid: %0d L2 reads of its line, expected 1", variant,
                           reads_of(line_of(p.leaf_address), mark)));
      if (counts[7] != 1 || counts[9] != 2 || counts[2] != 3 || counts[6] != 1)
        env.fail($sformatf("leaf variant %0d rewritten valid: COUNT7 %0d COUNT9 %0d COUNT2 %0d COUNT6 %0d, expected 1 2 3 1",
                           variant, counts[7], counts[9], counts[2], counts[6]));
    end
  endtask

  // LR3: AN ERRONEOUS L2 RESPONSE WHOSE LEAVES LOOK USABLE
  // P's stage-1 leaf line comes back with l2_rsp_error and data in which every leaf is usable but
  // points elsewhere, and P gets an external abort. The line is then readable again. P's neighbour in
  // the same half must read it from the L2 and get its own translation. The next page of the half
  // finds the line in the line buffer and loads it (normal shape), and the last one takes the late
  // register shape. Without the error, a line that arrives from the L2 loads no register either, so
  // the neighbour of a cold walk takes the normal shape.
  task automatic leaf_error();
    page_t warm;
    page_t p;
    page_t p_next;
    page_t p_probe;
    page_t p_last;
    page_t check [$];
    request r;
    longint mark;
    u64 base;
    for (int error = 0; error < 2; error++) begin
      settle();
      do begin
        base = next_region(1);
        warm = half_page(base, 6, 0);
        p = half_page(base, 0, 0);
        p_next = half_page(base, 0, 1);
        p_probe = half_page(base, 0, 2);
        p_last = half_page(base, 0, 3);
        check = {warm, p};
      end while (!sets_apart(check));
      walk_page(0, warm, r);
      env.l2.error_plausible = 1;
      env.memory.set_line_error(line_of(p.leaf_address), error);
      walk_page(0, p, r);
      if (error && (!r.fault || r.data[6:4] != 4 || r.data[1:0] != 1 || r.data[3:2] != 3))
        env.fail($sformatf("LR3: erroneous leaf line gave %s %h, expected a stage-1 level-3 external abort",
                           r.fault ? "fault" : "translation", r.data));
      env.memory.set_line_error(line_of(p.leaf_address), 0);
      env.l2.error_plausible = 0;
      settle();
      mark = env.cycle;
      walk_page(1, p_next, r);
      if (error && reads_of(line_of(p.leaf_address), mark) != 1)
        env.fail($sformatf("LR3: neighbour after an erroneous response read its leaf line %0d times from the L2, expected 1",
                           reads_of(line_of(p.leaf_address), mark)));
      if (!error)
        expect_latency(r, 9, 9, "LR3 neighbour of a page whose line came from the L2");
      walk_page(2, p_probe, r);
      expect_latency(r, 8 + error, 8 + error, "LR3 next page of the half");
      if (error) begin
        walk_page(2, p_last, r);
        expect_latency(r, 8, 8, "LR3 page of a half loaded from the line buffer");
      end
    end
  endtask

  // LR4 AND LR15: A TLBI IN THE SEARCH CYCLE OF A LOOKUP WHOSE LEAF IS HELD
  // A's half is held. A TLBI is first seen at edge E, and A transfers at each edge from E - 4 to E + 3.
  // The TLBI clears the line buffer and both leaf registers at the end of its walk-table search, which
  // is in the search cycle of a request transferred at E. A lookup searched in or before that cycle
  // sees the registers and, when the TLBI does not match it, takes its leaf from a register, so it
  // reads no stage-1 leaf line. A lookup searched later finds both registers empty and reads its leaf
  // line from the L2. Kinds: 0 a TLBI by VMID of another VMID; 1 a TLBI by ASID of another ASID of A's
  // VMID, which clears A's context as well; 2 a TLBI by VA of A itself after A is remapped, which
  // matches A's walk, so A never uses the register at or after the search. After kind 1, VMID 3 walks
  // the same VAs under contexts that may take A's old context tag.
  task automatic leaf_tlbi();
    page_t warm;
    page_t a;
    page_t a_next;
    page_t a_probe;
    page_t a_check;
    page_t alias_page;
    page_t check [$];
    request r;
    request list [$];
    longint mark;
    longint seen_edge;
    bit used [3][8];
    u64 base;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -4; offset <= 3; offset++) begin
        fresh_start();
        l2_mode(4, 4, 100, 0, 1);
        do begin
          base = next_region(1);
          warm = half_page(base, 6, 0);
          a = half_page(base, 0, 0);
          a_next = half_page(base, 0, 1);
          a_probe = half_page(base, 0, 2);
          a_check = half_page(base, 0, 3);
          check = {warm, a};
        end while (!sets_apart(check));
        walk_page(0, warm, r);
        walk_page(0, a_next, r);
        walk_page(0, a_probe, r);
        walk_page(0, a_check, r);
        expect_latency(r, 8, 8, "LR15 half of A held before the TLBI");
        settle();
        l2_mode(20, 20, 100, 0, 1);
        list.delete();
        mark = env.cycle;
        if (offset < 0) begin
          r = send(0, 1, 1, a.va);
          cycles(-offset);
        end
        if (kind == 2)
          a = remap(a);
        case (kind)
          0: tlbi(1, 2, 0, 0);
          1: tlbi(2, 1, 2, 0);
          default: tlbi(3, 1, 1, a.va >> 12);
        endcase
        // env.cycle is the edge before the one just passed, and a push is driven at the next falling edge
        seen_edge = env.cycle + 2;
        if (offset >= 0) begin
          cycles(offset);
          r = send(0, 1, 1, a.va);
        end
        list.push_back(r);
        wait_sent(r);
        if (r.transfer_edge - seen_edge != offset)
          env.fail($sformatf("LR15: A transferred %0d edges from the TLBI, planned %0d", r.transfer_edge - seen_edge, offset));
        wait_answered(list, $sformatf("LR15 TLBI kind %0d offset %0d", kind, offset));
        wait_tlbi();
        if (last_tlbi().seen_edge != seen_edge)
          env.fail($sformatf("LR15: TLBI first seen at %0d, planned %0d", last_tlbi().seen_edge, seen_edge));
        l2_mode(4, 4, 100, 0, 1);
        used[kind][offset + 4] = reads_of(line_of(a.leaf_address), mark) == 0;
        if (kind < 2 && used[kind][offset + 4] != (offset <= 0))
          env.fail($sformatf("LR15 TLBI kind %0d, A transferred %0d edges after the TLBI was seen: %s its leaf line",
                             kind, offset, used[kind][offset + 4] ? "did not read" : "read"));
        if (kind == 2 && offset >= 0 && used[kind][offset + 4])
          env.fail($sformatf("LR4: A matched by the TLBI at offset %0d took its leaf from a register", offset));
        settle();
        // the same pages again, one of them remapped
        walk_page(1, a, r);
        walk_page(1, a_next, r);
        if (kind == 1) begin
          for (int asid = 1; asid < 3; asid++) begin
            alias_page = make_page(3, asid, a.va);
            walk_page(2, alias_page, r);
            alias_page = make_page(3, asid, a_next.va);
            walk_page(2, alias_page, r);
          end
        end
      end
    for (int kind = 0; kind < 3; kind++)
      $display("LR15 TLBI kind %0d: leaf taken from a register at offsets -4 to 3: %0d %0d %0d %0d %0d %0d %0d %0d", kind,
               used[kind][0], used[kind][1], used[kind][2], used[kind][3], used[kind][4], used[kind][5], used[kind][6],
               used[kind][7]);
  endtask

  // LR6: A CONTEXT REPLACEMENT IN THE CYCLE OF A LOOKUP THAT HITS THE REPLACED ENTRY
  // Eight contexts of VMID 1 (ASIDs 16 to 23) fill the context table in order, so the first is the
  // first candidate for replacement, and a half of its pages is held in a leaf register. A request of
  // VMID 4 then needs a ninth context. Its read is held and released so that A, a request of the first
  // context whose half is held, transfers at every edge from 6 before to 2 after the edge at which the
  // context response transfers. The L2 port takes a response at most every second cycle, so the
  // release is moved by one cycle as well. A fill that took A's entry would give A's walk the stage-2
  // root of VMID 4.
  task automatic leaf_context();
    page_t a;
    page_t a_next;
    page_t a_probe;
    page_t ninth;
    page_t filler;
    page_t check [$];
    request r;
    request ra;
    request rn;
    longint mark;
    longint release_edge;
    longint taken;
    bit seen;
    bit covered [16];
    u64 base;
    u64 line;
    for (int k = 0; k < 16; k++)
      covered[k] = 0;
    for (int asid = 16; asid < 24; asid++)
      env.builder.new_context(1, asid);
    env.builder.new_vmid(4, 0);
    env.builder.new_context(4, 16);
    line = line_of(context_address(3, 4, 16));
    for (int pass = 0; pass < 24; pass++) begin
      int offset;
      offset = pass / 2 - 8;
      fresh_start();
      l2_mode(2, 2, 100, 0, 1);
      do begin
        base = next_region(1);
        a = half_page(base, 0, 0, 1, 16);
        a_next = half_page(base, 0, 1, 1, 16);
        a_probe = half_page(base, 0, 2, 1, 16);
        check = {a};
      end while (!sets_apart(check));
      ninth = make_page(4, 16, base);
      walk_page(0, a, r);
      for (int asid = 17; asid < 24; asid++) begin
        filler = make_page(1, asid, base + 64'h10_0000);
        walk_page(0, filler, r);
      end
      walk_page(0, a_next, r);
      walk_page(0, a_probe, r);
      walk_page(0, a_next, r);
      expect_latency(r, 8, 8, "LR6 half of the first context held");
      settle();
      env.l2.hold_lines[line] = 1;
      mark = env.cycle;
      rn = send(2, 4, 16, ninth.va);
      wait_read(line, mark, seen, 200);
      if (!seen)
        env.fail("LR6: no context read for the ninth context");
      cycles(4 + pass % 2);
      if (offset < 0) begin
        ra = send(0, 1, 16, a.va);
        cycles(-offset);
      end
      env.l2.release_lines();
      release_edge = env.cycle;
      if (offset >= 0) begin
        cycles(offset);
        ra = send(0, 1, 16, a.va);
      end
      wait_request(ra);
      wait_request(rn);
      taken = -1;
      foreach (env.l2.taken_edges[e])
        if (taken < 0 && env.l2.taken_edges[e] > release_edge)
          taken = env.l2.taken_edges[e];
      if (ra.transfer_edge - taken >= -8 && ra.transfer_edge - taken <= 7)
        covered[ra.transfer_edge - taken + 8] = 1;
      expect_result(ra, now(1, 16, a.va), "LR6 request of the first context");
      expect_result(rn, now(4, 16, ninth.va), "LR6 request of the ninth context");
      settle();
      walk_page(1, a_probe, r);
      walk_page(1, ninth, r);
    end
    for (int k = -6; k <= 2; k++)
      if (!covered[k + 8])
        env.fail($sformatf("LR6: no request transferred %0d edges from the context response", k));
  endtask

  task automatic test_leaf();
    start_up();
    l2_mode(10, 10, 100, 0, 1);
    core_mode(100, 0);
    use_context_base(3);
    csr_set(12'h004, 32'h20);
    env.builder.new_vmid(1, 0);
    env.builder.new_vmid(3, 0);
    env.builder.new_context(1, 1);
    env.builder.new_context(3, 1);
    env.builder.new_context(3, 2);
    env.floor_version = env.memory.version;
    leaf_base = 64'h0000_00A0_0000_0000;
    leaf_load_in_search();
    leaf_pair();
    leaf_counters();
    leaf_unusable();
    leaf_error();
    leaf_tlbi();
    leaf_context();
  endtask


  // SURVIVORS RUN
  // Cases for logic that the other runs left unchecked: the issued flag that a follower's search
  // reads, the restart of a slow walk in each entry, and the load target of the leaf registers.

  // Entries 0 to count - 1 taken by walks of VMID 2 whose leaf lines the L2 holds. From twelve on, a
  // TLBI drops half of them, which keep their entries while their requests are looked up again into as
  // many more. Core 3 keeps two free slots and the others one, for the probes.
  task automatic hold_entries(int count, u64 region, output request held [$]);
    page_t held_pages [$];
    page_t warm;
    request r;
    int holders;
    int extra;
    int waited;
    holders = count >= 12 ? count / 2 : count;
    extra = count >= 12 ? count % 2 : 0;
    held.delete();
    tlbi(1, 2, 0, 0);
    wait_tlbi();
    for (int i = 0; i < holders + extra; i++)
      held_pages.push_back(make_page(2, 1, region + u64'(i) * 64'h8000));
    warm = make_page(2, 1, region + 64'h1F_0000);
    r = send(0, 2, 1, warm.va);
    wait_request(r);
    settle();

    foreach (held_pages[i])
      env.l2.hold_lines[line_of(held_pages[i].leaf_address)] = 1;
    for (int i = 0; i < holders; i++)
      held.push_back(send(i % 4, 2, 1, held_pages[i].va));
    if (count >= 12) begin
      for (waited = 0; waited < 2000 && env.l2.outstanding() < holders; waited++)
        cycles(1);
      tlbi(1, 2, 0, 0);
      wait_tlbi();
    end
    for (int i = holders; i < holders + extra; i++)
      held.push_back(send(i % 4, 2, 1, held_pages[i].va));
    for (waited = 0; waited < 3000 && env.l2.outstanding() < count; waited++)
      cycles(1);
    cycles(20);
    if (env.l2.outstanding() != count)
      env.fail($sformatf("survivors: %0d L2 reads held, planned %0d", env.l2.outstanding(), count));
  endtask

  // S1: FOLLOWERS OF A FAULTING WALK
  // Two requests of core 3 for one invalid page. When the second is searched before the walk's leaf
  // read is issued, both take the fault and nothing is looked up again. When it is searched after the
  // read was issued, and the page is made valid while that read is held, the follower alone is looked
  // up again and gets the translation. The read tags, which are the walks' entries, are logged.
  task automatic follower_probes(int entry, u64 region, ref string landed);
    page_t page;
    page_t warm;
    request leader;
    request follower;
    request r;
    int counts [15];
    longint first_read;
    longint mark;
    int tag;
    bit seen;
    warm = make_page(1, 1, region + 64'h10_0000);
    r = send(1, 1, 1, warm.va);
    wait_request(r);
    cycles(10);

    // follower searched before the read
    page = make_page(1, 1, region);
    env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) & ~u64'(1));
    csr_set(12'h00C, 32'h2);
    leader = send(3, 1, 1, page.va);
    follower = send(3, 1, 1, page.va + 64'h10);
    wait_request(leader);
    wait_request(follower);
    cycles(10);
    csr_set(12'h00C, 32'h1);
    read_counters(counts);
    csr_set(12'h00C, 32'h0);
    first_read = first_read_after(line_of(page.leaf_address), leader.transfer_edge, tag);
    landed = {landed, $sformatf(" %0d", tag)};
    if (first_read < follower.transfer_edge + 3)
      env.fail($sformatf("S1 entry %0d: leaf read issued %0d edges after the follower's transfer, before its search", entry,
                         first_read - follower.transfer_edge));
    if (!leader.fault || !follower.fault)
      env.fail($sformatf("S1 entry %0d: leader and early follower of a faulting walk gave %s and %s, expected two faults",
                         entry, leader.fault ? "a fault" : "a translation", follower.fault ? "a fault" : "a translation"));
    if (counts[12] != 0 || counts[5] != 1 || counts[10] != 2)
      env.fail($sformatf("S1 entry %0d: follower searched before the faulting read: relookups %0d joins %0d faults %0d, expected 0 1 2",
                         entry, counts[12], counts[5], counts[10]));

    // follower searched after the read
    page = make_page(1, 1, region + 64'h1_8000);
    env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) & ~u64'(1));
    env.l2.hold_lines[line_of(page.leaf_address)] = 1;
    csr_set(12'h00C, 32'h2);
    mark = env.cycle;
    leader = send(3, 1, 1, page.va);
    wait_read(line_of(page.leaf_address), mark, seen, 300);
    if (!seen)
      env.fail($sformatf("S1 entry %0d: the walk of an invalid page issued no read of its leaf line", entry));
    env.memory.write(page.leaf_address, env.memory.current(page.leaf_address) | 1);
    follower = send(3, 1, 1, page.va + 64'h10);
    wait_sent(follower);
    cycles(10);
    env.l2.hold_lines.delete(line_of(page.leaf_address));
    wait_request(leader);
    wait_request(follower);
    cycles(10);
    csr_set(12'h00C, 32'h1);
    read_counters(counts);
    csr_set(12'h00C, 32'h0);
    void'(first_read_after(line_of(page.leaf_address), mark, tag));
    landed = {landed, $sformatf("/%0d", tag)};
    if (!leader.fault)
      env.fail($sformatf("S1 entry %0d: the leader of a walk whose leaf read was invalid got a translation", entry));
    if (follower.fault)
      env.fail($sformatf("S1 entry %0d: a follower searched after the faulting read was issued got its fault", entry));
    expect_result(follower, now(1, 1, page.va), "S1 follower looked up again");
    if (counts[12] != 1)
      env.fail($sformatf("S1 entry %0d: follower searched after the faulting read: %0d relookups, expected 1", entry,
                         counts[12]));
  endtask

  // S2: A SLOW WALK RESTARTED IN EACH ENTRY
  // As in RW9: two lookups searched three and two cycles before a warm hit take both its fast shapes,
  // so its walk waits for the general scheduler in the entry above theirs. A request for that page,
  // transferred 7 or 8 cycles later, meets only the waiting walk's lookup and must be answered within
  // the bound. With early_walk set, one more warm walk is searched eight cycles before the crowded hit
  // and ends just before its search, so the hit takes that walk's entry, below the crowding lookups.
  // The held VMID 2 walks make no step while their reads are held, so no protected step can take a
  // cycle of the shapes.
  task automatic restart_probe(int entry, page_t pages [5], bit early_walk);
    request r;
    request others [$];
    request crowded;
    request joiner;
    int met;
    int reached;
    reached = 0;
    for (int pass = 0; pass < 2; pass++)
      foreach (pages[k]) begin
        r = send(0, 1, 1, pages[k].va);
        wait_request(r);
      end
    for (int s = 7; s < 9; s++) begin
      for (int k = 3; k < 5; k++) begin
        r = send(0, 1, 1, pages[k].va);
        wait_request(r);
      end
      cycles(4);
      others.delete();
      if (early_walk) begin
        others.push_back(send(0, 1, 1, pages[3].va));
        cycles(5);
      end
      others.push_back(send(1, 1, 1, pages[0].va));
      cycles(1);
      others.push_back(send(3, 1, 1, pages[1].va));
      cycles(2);
      crowded = send(2, 1, 1, pages[2].va);
      others.push_back(crowded);
      cycles(s);
      joiner = send(0, 1, 1, pages[2].va);
      foreach (others[i])
        wait_request(others[i]);
      wait_request(joiner);
      expect_result(joiner, now(1, 1, pages[2].va), "S2 request that joins a waiting walk");
      met = lookups_met_exactly(joiner, others);
      if (crowded.latency <= 10)
        continue;
      reached++;
      if (met <= 1 && joiner.latency > 10)
        env.fail($sformatf("S2 entry %0d offset %0d: a hit that met %0d other lookups and joined a waiting walk was answered after %0d cycles, over the bound of 10",
                           entry, s, met, joiner.latency));
    end
    if (reached == 0)
      env.fail($sformatf("S2 entry %0d: no crowded hit waited for the general scheduler, so the case was not reached", entry));
  endtask

  task automatic survivor_entries();
    request held [$];
    page_t pages [5];
    string landed;
    u64 region;
    landed = "";
    for (int k = 0; k < 5; k++)
      pages[k] = make_page(1, 1, 64'h0000_00B1_0000_0000 + u64'(k) * 64'h8000);

    // crowded hit in entries 0 and 1, below the crowding lookups
    for (int count = 0; count < 2; count++) begin
      hold_entries(count, 64'h0000_00B2_0000_0000 + u64'(count) * 64'h20_0000, held);
      restart_probe(count, pages, 1);
      env.l2.release_lines();
      foreach (held[i])
        wait_request(held[i]);
      settle();
    end

    for (int count = 0; count + 3 <= env.walk_entries; count++) begin
      region = 64'h0000_00B3_0000_0000 + u64'(count) * 64'h20_0000;
      hold_entries(count, 64'h0000_00B4_0000_0000 + u64'(count) * 64'h20_0000, held);
      follower_probes(count, region, landed);
      restart_probe(count + 2, pages, 0);
      env.l2.release_lines();
      foreach (held[i])
        wait_request(held[i]);
      settle();
    end
    $display("S1: follower probes read their leaf lines with tags%s", landed);
  endtask

  // S3: A LOAD WHILE REGISTER 0 IS EMPTY AND REGISTER 1 HOLDS A HALF
  // After a core reset, halves A and B are loaded into registers 0 and 1, a use of A names register 0,
  // and a walk whose leaf line is not in the line buffer loads register 1 and leaves it empty. The
  // next load, of half C, must take the empty register and keep A: a page of A then takes the late
  // register shape (8 cycles), as does a page of C, while a page of B takes the normal shape (9).
  task automatic leaf_empty_register();
    page_t warm;
    page_t a [4];
    page_t b [3];
    page_t c [3];
    page_t miss;
    page_t check [$];
    request r;
    u64 base;
    fresh_start();
    do begin
      base = next_region(1);
      warm = half_page(base, 6, 0);
      a[0] = half_page(base, 0, 0);
      b[0] = half_page(base, 2, 0);
      c[0] = half_page(base, 4, 0);
      miss = half_page(base, 8, 0);
      a[1] = half_page(base, 0, 1);
      b[1] = half_page(base, 2, 1);
      a[2] = half_page(base, 0, 2);
      c[1] = half_page(base, 4, 1);
      a[3] = half_page(base, 0, 3);
      b[2] = half_page(base, 2, 2);
      c[2] = half_page(base, 4, 2);
      check = {warm, a[0], b[0], c[0], miss, a[1], b[1], a[2], c[1], a[3], b[2], c[2]};
    end while (!sets_apart(check));

    // leaf lines of A, B and C into the line buffer; every load so far ends empty
    walk_page(0, warm, r);
    walk_page(0, a[0], r);
    walk_page(0, b[0], r);
    walk_page(0, c[0], r);

    walk_page(0, a[1], r);
    expect_latency(r, 9, 9, "S3 first load of A");
    walk_page(0, b[1], r);
    expect_latency(r, 9, 9, "S3 first load of B");
    walk_page(0, a[2], r);
    expect_latency(r, 8, 8, "S3 use of A");
    walk_page(0, miss, r);
    walk_page(0, c[1], r);
    walk_page(0, a[3], r);
    expect_latency(r, 8, 8, "S3 page of A after a load into the empty register");
    walk_page(0, c[2], r);
    expect_latency(r, 8, 8, "S3 page of C");
    walk_page(0, b[2], r);
    expect_latency(r, 9, 9, "S3 page of B, whose register the missing line emptied");
  endtask

  // S4: A REGISTER LOADED AGAIN WITH THE KEY THAT IT HOLDS
  // After a core reset the context takes context-table entry 0. Halves Y and K are loaded, K into
  // register 1 and then into register 0. Two requests for K's half transfer together: the one
  // searched first takes the late register shape, and the other its normal shape, whose line-buffer
  // read loads K's half again. That load must go to K's register and keep Y: a page of Y then takes
  // the late register shape.
  task automatic leaf_same_key();
    page_t warm;
    page_t y [3];
    page_t k [4];
    page_t check [$];
    request r;
    request first;
    request second;
    u64 base;
    for (int variant = 0; variant < 2; variant++) begin
      fresh_start();
      do begin
        base = next_region(1);
        warm = half_page(base, 6, 0);
        y[0] = half_page(base, 0, 0);
        k[0] = half_page(base, 2, 0);
        y[1] = half_page(base, 0, 1);
        k[1] = half_page(base, 2, 1);
        k[2] = half_page(base, 2, 2);
        k[3] = half_page(base, 2, 3);
        y[2] = half_page(base, 0, 2);
        check = {warm, y[0], k[0], y[1], k[1], k[2], k[3], y[2]};
      end while (!sets_apart(check));
      walk_page(0, warm, r);
      walk_page(0, y[0], r);
      walk_page(0, k[0], r);
      if (variant == 0) begin
        walk_page(0, y[1], r);
        walk_page(0, k[1], r);
      end
      else begin
        walk_page(0, k[1], r);
        walk_page(0, y[1], r);
      end
      expect_latency(r, 9, 9, "S4 second load");
      settle();
      first = send(0, 1, 1, k[2].va);
      second = send(1, 1, 1, k[3].va);
      wait_request(first);
      wait_request(second);
      if (first.transfer_edge != second.transfer_edge)
        env.fail("S4: the two requests for K's half were not accepted at one edge");
      if (!(answered(first) == 8 && answered(second) == 10) && !(answered(first) == 10 && answered(second) == 8))
        env.fail($sformatf("S4 variant %0d: two requests for a held half answered after %0d and %0d cycles, expected 8 and 10",
                           variant, answered(first), answered(second)));
      settle();
      walk_page(0, y[2], r);
      expect_latency(r, 8, 8, $sformatf("S4 variant %0d: page of Y after K was loaded again", variant));
      walk_page(0, k[1], r);
      expect_latency(r, 8, 8, $sformatf("S4 variant %0d: page of K after it was loaded again", variant));
    end
  endtask

  // S5: STALE CONTEXT-TABLE ENTRIES AFTER A WHOLE CLEAR
  // After a core reset eight contexts fill the context table in entry order, with L (81, 1) in entry
  // 1. Each entry t in turn is left stale alone by a TLBI by VA of its context, both walk caches are
  // cleared whole by a TLBI by VMID (even t) or by ASID (odd t) of VMID 90, which has no context, and
  // the next fill takes entry t. For t = 1 to 7, a TLBI by VA of VMID 81 also leaves entries 0 and t
  // stale together, the fill of L takes entry 0 and clears the walk caches, and the next fill takes
  // entry t. The first of these moves L to entry 0. L warms one region after each whole clear, and the
  // next fill must not clear the walk caches again, so a page of that region walked after the fill
  // still hits both caches. A mutant may keep one entry alone stale, hence every entry is a target.

  // One walk of L in its warm region, alone, without a register shape
  task automatic warm_probe(page_t page, string what);
    request r;
    int counts [15];
    counters_clear();
    r = send(0, page.vmid, page.asid, page.va);
    wait_request(r);
    counters_read(counts);
    expect_result(r, now(page.vmid, page.asid, page.va), what);
    if (counts[7] != 1 || counts[8] != 1)
      env.fail($sformatf("%s: stage-1 walk-cache hits %0d and stage-2 hits %0d, expected 1 and 1", what, counts[7],
                         counts[8]));
  endtask

  task automatic walk_alone(int core, page_t page, string what);
    request r;
    r = send(core, page.vmid, page.asid, page.va);
    wait_request(r);
    expect_result(r, now(page.vmid, page.asid, page.va), what);
  endtask

  // L's region in stage-1 set 0x55, its output IPAs in stage-2 set 0x55, which no other walk uses. A
  // fresh 1 GB region for each check keeps its leaf tables out of the leaf registers.
  task automatic warm_region(int index, string label, output page_t live [3]);
    u64 region;
    region = 64'h0000_00BC_0000_0000 + u64'(index) * 64'h4000_0000;
    env.builder.data_ipa_next[81] = (u64'(2) << 40) | (u64'(index + 1) << 30) | (u64'(64'h55) << 21);
    foreach (live[j])
      live[j] = make_page(81, 1, region + 64'h0AA0_0000 + u64'(j) * 64'h8000);
    walk_alone(0, live[0], {label, ", warming walk"});
    warm_probe(live[1], {label, ", warm page before the next fill"});
  endtask

  // Entry t stale alone, then a whole clear by a TLBI
  task automatic stale_after_tlbi(int t, page_t stale, page_t next);
    string label;
    page_t live [3];
    label = $sformatf("S5 entry %0d, TLBI by %s", t, t % 2 == 0 ? "VMID" : "ASID");
    tlbi(3, stale.vmid, stale.asid, stale.va >> 12);
    wait_tlbi();
    tlbi(t % 2 == 0 ? 1 : 2, 90, 1, 0);
    wait_tlbi();
    warm_region(2 * t, label, live);
    walk_alone(2, next, {label, ", next fill"});
    warm_probe(live[2], {label, ", warm page after the next fill"});
  endtask

  // Entries 0 (L) and t stale, the warming walk refills L into entry 0
  task automatic stale_after_fill(int t, page_t stale, page_t next);
    string label;
    page_t live [3];
    label = $sformatf("S5 entry %0d, fill into a stale entry", t);
    tlbi(3, 81, stale.asid, stale.va >> 12);
    wait_tlbi();
    warm_region(2 * t - 1, label, live);
    walk_alone(2, next, {label, ", next fill"});
    warm_probe(live[2], {label, ", warm page after the next fill"});
  endtask

  task automatic stale_entries();
    int order [8];
    page_t fill_page [int];       // context (VMID, 1), by VMID
    page_t second;                // context (81, 2)
    u64 other_va;
    order = '{82, 81, 83, 84, 85, 86, 87, 88};
    other_va = 64'h0000_00BC_2000_0000;
    for (int vmid = 81; vmid <= 88; vmid++) begin
      env.builder.new_vmid(vmid, 0);
      env.builder.new_context(vmid, 1);
      fill_page[vmid] = make_page(vmid, 1, other_va);
    end
    env.builder.new_context(81, 2);
    second = make_page(81, 2, other_va);
    fresh_start();

    // context table full, L in entry 1
    foreach (order[k])
      walk_alone(k % 4, fill_page[order[k]], "S5 filling walk");
    settle();

    // entry 0, then entry 1 with L moved to entry 0
    stale_after_tlbi(0, fill_page[82], second);
    stale_after_fill(1, second, fill_page[82]);
    stale_after_tlbi(1, fill_page[82], fill_page[82]);

    // (81, 2) into entry t, then back out
    for (int t = 2; t < 8; t++) begin
      stale_after_tlbi(t, fill_page[81 + t], second);
      stale_after_fill(t, second, fill_page[81 + t]);
    end
  endtask

  task automatic test_survivors();
    env.edge_limit = 250000;
    start_up();
    l2_mode(2, 2, 100, 0, 1);
    core_mode(100, 0);
    use_context_base(4);
    csr_set(12'h004, 32'h20);
    env.builder.new_vmid(1, 0);
    env.builder.new_vmid(2, 0);
    env.builder.new_context(1, 1);
    env.builder.new_context(2, 1);
    env.floor_version = env.memory.version;
    leaf_base = 64'h0000_00B8_0000_0000;
    survivor_entries();
    leaf_empty_register();
    leaf_same_key();
    stale_entries();
  endtask

  // PIN WATCH

  // At tick n the bench's drives of tick n - 1 are still on the pins, so with the outputs kept from tick
  // n - 1 they give the transfers at edge n.
  bit pins_watched;
  int handovers_at [longint];
  int faults_at [longint];
  longint control_edges [$];      // COUNTER_CTRL writes, at the edge at which bvalid rose
  int control_values [$];
  longint csr_accept_edges [$];   // AW, W and AR transfers
  string csr_accept_names [$];
  longint csr_drop_edges [$];     // bvalid or rvalid fallen without a transfer
  string csr_drop_names [$];
  bit [3:0] rsp_valid_before;
  bit [3:0] rsp_fault_before;
  bit awready_before;
  bit wready_before;
  bit arready_before;
  bit bvalid_before;
  bit rvalid_before;

  function automatic void watch_pins(longint n);
    bit csr_edge;
    int handed;
    int faulted;
    csr_edge = env.last_phase;
    handed = 0;
    faulted = 0;
    foreach (core_rsp_ready[c])
      if (rsp_valid_before[c] && core_rsp_ready[c]) begin
        handed++;
        if (rsp_fault_before[c])
          faulted++;
      end
    if (pins_watched && handed > 0) begin
      handovers_at[n] = handed;
      faults_at[n] = faulted;
    end

    if (pins_watched && csr_edge) begin
      if (csr_awvalid && awready_before) begin
        csr_accept_edges.push_back(n);
        csr_accept_names.push_back("write address");
      end
      if (csr_wvalid && wready_before) begin
        csr_accept_edges.push_back(n);
        csr_accept_names.push_back("write data");
      end
      if (csr_arvalid && arready_before) begin
        csr_accept_edges.push_back(n);
        csr_accept_names.push_back("read address");
      end
      if (bvalid_before && !csr_bready && !csr_bvalid) begin
        csr_drop_edges.push_back(n);
        csr_drop_names.push_back("csr_bvalid");
      end
      if (rvalid_before && !csr_rready && !csr_rvalid) begin
        csr_drop_edges.push_back(n);
        csr_drop_names.push_back("csr_rvalid");
      end
    end

    if (csr_bvalid && !bvalid_before && env.csr.write_current != null) begin
      env.csr.write_current.response_edge = n;
      if (pins_watched && env.csr.write_current.address == 12'h00C && env.csr.write_current.strobe[0]) begin
        control_edges.push_back(n);
        control_values.push_back(env.csr.write_current.data);
      end
    end
    if (csr_rvalid && !rvalid_before && env.csr.read_current != null)
      env.csr.read_current.response_edge = n;

    foreach (core_rsp_valid[c]) begin
      rsp_valid_before[c] = core_rsp_valid[c];
      rsp_fault_before[c] = core_rsp_fault[c];
    end
    awready_before = csr_awready;
    wready_before = csr_wready;
    arready_before = csr_arready;
    bvalid_before = csr_bvalid;
    rvalid_before = csr_rvalid;
  endfunction

  // Current edge, called at a rising edge
  function automatic longint edge_now();
    return env.cycle + 1;
  endfunction

  task automatic to_edge(longint target);
    if (edge_now() > target)
      env.fail($sformatf("bench schedule: edge %0d already passed", target));
    while (edge_now() < target)
      @(posedge clk);
  endtask

  // COUNTER BURSTS RUN

  page_t burst_pages [32];    // 0 to 15 translations, 16 to 31 faults

  // A COUNTER_CTRL write takes effect at the clk_csr edge at which its bvalid rises. FREEZE written there
  // leaves the cycle that ends at that edge counted and stops the later ones. CLEAR discards every event
  // up to two edges after it. The events come from the pins.
  function automatic longint expected_count(int counter, longint last_edge, output bit frozen);
    longint clear_edge;
    longint total;
    int next;
    clear_edge = -1;
    foreach (control_edges[i])
      if (control_values[i][1])
        clear_edge = control_edges[i];
    total = 0;
    frozen = 0;
    next = 0;
    if (clear_edge < 0) begin
      env.fail("counter bursts: no CLEAR seen before the read");
      return -1;
    end
    for (longint e = clear_edge + 3; e <= last_edge; e++) begin
      while (next < control_edges.size() && control_edges[next] < e) begin
        frozen = control_values[next][0];
        next++;
      end
      if (frozen)
        continue;
      if (counter == 0)
        total++;
      else if (counter == 14 && handovers_at.exists(e))
        total += handovers_at[e];
      else if (counter == 10 && faults_at.exists(e))
        total += faults_at[e];
    end
    return total;
  endfunction

  // Four answered requests on every core port, held there with rsp_ready low
  task automatic load_ports(bit faults);
    request loaded [$];
    int quiet;
    foreach (env.cores[c])
      env.cores[c].hold = 0;
    drain();
    foreach (env.cores[c])
      env.cores[c].hold = 1;
    for (int k = 0; k < 16; k++)
      loaded.push_back(send(k / 4, 11, 1, burst_pages[k + (faults ? 16 : 0)].va));
    foreach (loaded[k])
      wait_sent(loaded[k]);
    quiet = 0;
    for (int waited = 0; quiet < 40 && waited < 3000; waited++) begin
      quiet = env.l2.outstanding() == 0 ? quiet + 1 : 0;
      cycles(1);
    end
  endtask

  // rsp_ready high on the ports of each mask for one cycle, low before and after. The handovers seen at
  // the pins must follow the masks, or the case was not reached.
  task automatic hand_over(bit [3:0] masks [$], string what, output longint first);
    first = edge_now() + 1;
    foreach (masks[i]) begin
      foreach (env.cores[c])
        env.cores[c].hold = !masks[i][c];
      cycles(1);
    end
    foreach (env.cores[c])
      env.cores[c].hold = 1;
    cycles(2);
    foreach (masks[i]) begin
      int seen;
      seen = handovers_at.exists(first + i) ? handovers_at[first + i] : 0;
      if (seen != $countones(masks[i]))
        env.fail($sformatf("%s: %0d handovers at the burst's edge %0d, %0d ports ready", what, seen, i,
                           $countones(masks[i])));
    end
  endtask

  // COUNT0, COUNT10 and COUNT14, read while frozen and compared with the rules. A total of -1 is not compared.
  task automatic check_counts(string what, int handed_total, int fault_total);
    int counters [3];
    int numbers [3];
    int expected [3];
    bit frozen;
    csr_operation operation;
    numbers = '{0, 10, 14};
    for (int i = 0; i < 3; i++) begin
      operation = csr_read_start(12'h100 + 4 * numbers[i]);
      wait_csr(operation);
      if (operation.aborted || operation.response != 0)
        env.fail($sformatf("%s: read of COUNT%0d got response %0d", what, numbers[i], operation.response));
      counters[i] = operation.read_data;
      expected[i] = int'(expected_count(numbers[i], operation.response_edge, frozen));
      if (!frozen)
        env.fail($sformatf("%s: counters read while running", what));
    end
    $display("%s: COUNT0 %0d COUNT10 %0d COUNT14 %0d, expected %0d %0d %0d", what, counters[0], counters[1],
             counters[2], expected[0], expected[1], expected[2]);
    for (int i = 0; i < 3; i++)
      if (counters[i] != expected[i])
        env.fail($sformatf("%s: COUNT%0d %0d, expected %0d", what, numbers[i], counters[i], expected[i]));
    if (handed_total >= 0 && (expected[2] != handed_total || expected[1] != fault_total))
      env.fail($sformatf("%s: %0d handovers and %0d faults in the window, the burst has %0d and %0d", what,
                         expected[2], expected[1], handed_total, fault_total));
  endtask

  // One window: CLEAR, the burst, FREEZE
  task automatic count_pattern(bit [3:0] masks [$], bit faults, string what);
    longint first;
    int total;
    load_ports(faults);
    csr_set(12'h00C, 32'h2);
    cycles(4);
    hand_over(masks, what, first);
    cycles(4);
    csr_set(12'h00C, 32'h1);
    total = 0;
    foreach (masks[i])
      total += $countones(masks[i]);
    check_counts(what, total, faults ? total : 0);
  endtask

  // Four cycles of four handovers around a COUNTER_CTRL write: kind 0 sets FREEZE, 1 clears it, 2 writes
  // CLEAR. The write starts delay cycles before the burst.
  task automatic burst_across(int kind, int delay, bit faults, ref int split [3]);
    csr_operation operation;
    longint first;
    longint boundary;
    string what;
    string write_name;
    string answer_name;
    bit [3:0] masks [$];
    masks = '{4'hF, 4'hF, 4'hF, 4'hF};
    write_name = kind == 0 ? "FREEZE set" : (kind == 1 ? "FREEZE cleared" : "CLEAR");
    answer_name = faults ? "faults" : "translations";
    load_ports(faults);
    csr_set(12'h00C, kind == 1 ? 32'h3 : 32'h2);
    cycles(4);
    operation = csr_write_start(12'h00C, kind == 0 ? 32'h1 : (kind == 1 ? 32'h0 : 32'h2));
    cycles(delay);
    what = $sformatf("counter bursts, %s, burst %0d cycles after the write", write_name, delay);
    hand_over(masks, what, first);
    wait_csr(operation);
    cycles(4);
    csr_set(12'h00C, 32'h1);
    what = $sformatf("%s, %s at edge %0d, handovers at edges %0d to %0d", what, answer_name, operation.response_edge,
                     first, first + 3);
    check_counts(what, -1, -1);
    boundary = kind == 2 ? operation.response_edge + 2 : operation.response_edge;
    if (first <= boundary && boundary < first + 3)
      split[kind]++;
  endtask

  task automatic test_counter_bursts();
    int split [3];
    bit [3:0] masks [$];
    string answer_names [2];
    answer_names = '{"translations", "faults"};
    start_up();
    l2_mode(2, 2, 100, 0, 1);
    core_mode(100, 0);
    use_context_base(0);
    csr_set(12'h004, 32'h20);
    env.builder.new_vmid(11, 0);
    env.builder.new_context(11, 1);
    for (int k = 0; k < 32; k++)
      burst_pages[k] = make_page(11, 1, 64'h0000_0091_0000_0000 + u64'(k) * 64'h8000);
    for (int k = 16; k < 32; k++)
      env.memory.write(burst_pages[k].leaf_address, env.memory.current(burst_pages[k].leaf_address) & ~u64'(1));
    env.floor_version = env.memory.version;
    pins_watched = 1;

    // N CYCLES OF FOUR HANDOVERS
    for (int faults = 0; faults < 2; faults++)
      for (int n = 2; n <= 4; n++) begin
        masks.delete();
        repeat (n)
          masks.push_back(4'hF);
        count_pattern(masks, faults, $sformatf("counter bursts, %0d cycles of four, %s", n,
                                               answer_names[faults]));
      end

    // OTHER PATTERNS
    count_pattern('{4'hF}, 1, "counter bursts, 4");
    count_pattern('{4'h7, 4'hF}, 0, "counter bursts, 3 4");
    count_pattern('{4'hF, 4'hE}, 1, "counter bursts, 4 3");
    count_pattern('{4'hF, 4'h0, 4'hF}, 1, "counter bursts, 4 0 4");
    count_pattern('{4'h7, 4'hB, 4'hD}, 1, "counter bursts, 3 3 3");
    count_pattern('{4'h3, 4'hC}, 0, "counter bursts, 2 2");
    count_pattern('{4'h1, 4'h2, 4'h4, 4'h8}, 1, "counter bursts, 1 1 1 1");

    // FREEZE AND CLEAR EDGES
    split = '{0, 0, 0};
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay <= 8; delay++)
        burst_across(kind, delay, (delay + kind) % 2, split);
    for (int kind = 0; kind < 3; kind++)
      if (split[kind] == 0)
        env.fail($sformatf("counter bursts: no burst straddled the edge of write kind %0d, so the case was not reached", kind));
    foreach (env.cores[c])
      env.cores[c].hold = 0;
    pins_watched = 0;
  endtask

  // RESET READY RUN

  page_t ready_pages [4];

  // A core reset driven low from edge A to edge R, a request presented on one port from A + offset and
  // held until it transfers, and two STATUS reads whose data are taken at the clk_csr edges A + status_step
  // and R + release_step. STATUS bit 0 is sampled at that edge and is set when the core logic takes the
  // reset there, which is at edges A + 4 to R + 2.
  task automatic core_reset_trial(int offset, int status_step, int release_step, ref int reached [2]);
    longint start;
    longint target;
    longint asserted;
    longint released;
    longint release_target;
    longint last;
    int step;
    int port;
    bit expected;
    csr_operation near;
    csr_operation far;
    request r;
    string what;
    start = edge_now();
    step = 10;
    if (!(env.last_phase ^ step[0]))
      step++;
    target = start + step;
    asserted = target - status_step;
    released = asserted + 16 + ((status_step + release_step) % 2);
    release_target = released + release_step;
    port = offset % 4;
    what = $sformatf("core reset, request from A+%0d, STATUS at A+%0d and R+%0d", offset, status_step, release_step);
    env.cores[port].keep_over_reset = 1;
    last = released > release_target - 4 ? released : release_target - 4;
    for (longint e = start; e <= last; e++) begin
      to_edge(e);
      if (e == target - 4)
        near = csr_read_start(12'h010);
      if (e == asserted)
        env.core_reset_drive = 1;
      if (e == asserted + offset)
        r = send(port, 12, 1, ready_pages[port].va);
      if (e == released)
        env.core_reset_drive = 0;
      if (e == release_target - 4)
        far = csr_read_start(12'h010);
    end
    wait_csr(near);
    wait_csr(far);
    wait_sent(r);
    if (!r.dropped)
      wait_request(r, 3000);
    env.cores[port].keep_over_reset = 0;

    if (near.response_edge != target || far.response_edge != release_target)
      env.fail($sformatf("%s: STATUS data taken at A+%0d and R+%0d", what, near.response_edge - asserted,
                         far.response_edge - released));
    expected = target >= asserted + 4 && target <= released + 3;
    if (near.aborted || near.response != 0 || near.read_data[0] != expected)
      env.fail($sformatf("%s: STATUS at A+%0d shows the core logic %0s reset (read %h), which takes it at A+4",
                         what, status_step, near.read_data[0] ? "in" : "out of", near.read_data));
    expected = release_target <= released + 2;
    if (far.aborted || far.response != 0 || far.read_data[0] != expected)
      env.fail($sformatf("%s: STATUS at R+%0d shows the core logic %0s reset (read %h), which leaves it at R+3",
                         what, release_step, far.read_data[0] ? "in" : "out of", far.read_data));
    if (r.transfer_edge >= asserted + 4 && r.transfer_edge <= released + 2)
      env.fail($sformatf("%s: request accepted at edge A+%0d, at which the core logic is in reset", what,
                         r.transfer_edge - asserted));
    if (r.transfer_edge == target && near.read_data[0])
      env.fail($sformatf("%s: request accepted at edge A+%0d, at which STATUS shows the core logic in reset", what,
                         r.transfer_edge - asserted));
    if (!r.dropped && !r.done)
      env.fail($sformatf("%s: request accepted at R+%0d not answered", what, r.transfer_edge - released));
    if (r.transfer_edge == asserted + 3)
      reached[0]++;
    if (!r.dropped && r.done)
      reached[1]++;
    settle();
  endtask

  // An AXI4-Lite operation presented from A + offset and held, beside another started before the reset
  // whose response waits with bready or rready low: kind 0 a write of CTRL beside a read of ID, kind 1 a
  // read of CTRL beside a write. The waiting response is dropped at the edge at which the csr logic takes
  // the reset, and no address or data may be accepted from that edge on while the reset lasts.
  task automatic csr_reset_trial(int kind, int offset, bit aligned, bit joint, ref int reached [3]);
    longint start;
    longint asserted;
    longint released;
    int step;
    int value;
    int accepts_before;
    int drops_before;
    longint dropped_edge;
    csr_operation waiting;
    csr_operation presented;
    string what;
    string reset_name;
    string operation_name;
    string alignment_name;
    start = edge_now();
    step = 20;
    if ((env.last_phase ^ step[0]) != aligned)
      step++;
    asserted = start + step - 4;
    released = asserted + 16;
    value = (offset * 7 + kind * 3 + 5) & 32'h3F;
    reset_name = joint ? "joint" : "csr";
    operation_name = kind == 0 ? "write" : "read";
    alignment_name = joint ? "" : (aligned ? ", A+4 a clk_csr edge" : ", A+4 no clk_csr edge");
    what = $sformatf("%s reset, %s from A%s%0d%s", reset_name, operation_name, offset < 0 ? "-" : "+",
                     offset < 0 ? -offset : offset, alignment_name);
    accepts_before = csr_accept_edges.size();
    drops_before = csr_drop_edges.size();
    env.csr.keep_over_reset = 1;
    for (longint e = start; e <= released; e++) begin
      to_edge(e);
      if (e == asserted - 14)
        waiting = kind == 0 ? csr_read_start(12'h000, 40) : csr_write_start(12'h004, value ^ 32'h15, 15, 2, 40);
      if (e == asserted + offset)
        presented = kind == 0 ? csr_write_start(12'h004, value, 15, (offset + 6) % 3) : csr_read_start(12'h004);
      if (e == asserted) begin
        env.csr_reset_drive = 1;
        env.core_reset_drive = joint;
      end
      if (e == released) begin
        env.csr_reset_drive = 0;
        env.core_reset_drive = 0;
      end
    end
    to_edge(released + 8);
    wait_csr(presented);
    wait_csr(waiting);
    env.csr.keep_over_reset = 0;
    if (csr_logic_edge == 0 || csr_ready_release_edge == 0)
      env.fail($sformatf("%s: the csr reset's clk_csr edges were not seen", what));

    dropped_edge = 0;
    for (int i = drops_before; i < csr_drop_edges.size(); i++) begin
      if (csr_drop_edges[i] < csr_logic_edge)
        env.fail($sformatf("%s: %s dropped at edge A+%0d, before the csr logic's first reset edge A+%0d", what,
                           csr_drop_names[i], csr_drop_edges[i] - asserted, csr_logic_edge - asserted));
      if (dropped_edge == 0)
        dropped_edge = csr_drop_edges[i];
    end
    if (dropped_edge == 0)
      env.fail($sformatf("%s: the waiting response was not dropped by the reset", what));
    for (int i = accepts_before; i < csr_accept_edges.size(); i++) begin
      longint accepted;
      accepted = csr_accept_edges[i];
      if (accepted >= csr_logic_edge && accepted < csr_ready_release_edge)
        env.fail($sformatf("%s: %s accepted at edge A+%0d, at which the csr logic is in reset", what,
                           csr_accept_names[i], accepted - asserted));
      if (dropped_edge != 0 && accepted >= dropped_edge && accepted < csr_ready_release_edge)
        env.fail($sformatf("%s: %s accepted at edge A+%0d, at or after edge A+%0d at which the reset dropped a response",
                           what, csr_accept_names[i], accepted - asserted, dropped_edge - asserted));
      if (accepted == csr_ready_edge)
        reached[0]++;
    end

    // An operation answered before the release was taken before the reset, and its effect may be lost
    if (presented.aborted || presented.response_edge <= released) begin
      reached[2]++;
      if (!presented.aborted && presented.response != 0)
        env.fail($sformatf("%s: response %0d before the reset", what, presented.response));
    end
    else begin
      reached[1]++;
      if (presented.response != 0)
        env.fail($sformatf("%s: response %0d after the release", what, presented.response));
      if (kind == 1 && presented.read_data[5:0] != 6'h2F)
        env.fail($sformatf("%s: CTRL read %h after the release, expected the reset value 2F", what, presented.read_data));
      if (kind == 0)
        csr_expect(12'h004, value, 32'h3F, "CTRL written across a csr reset");
    end
    if (joint)
      settle();
    cycles(6);
  endtask

  task automatic test_reset_ready();
    int core_reached [2];
    int csr_reached [3];
    start_up();
    l2_mode(2, 2, 100, 0, 1);
    core_mode(100, 0);
    use_context_base(0);
    env.builder.new_vmid(12, 0);
    env.builder.new_context(12, 1);
    for (int c = 0; c < 4; c++)
      ready_pages[c] = make_page(12, 1, 64'h0000_0092_0000_0000 + u64'(c) * 64'h20_0000);
    env.floor_version = env.memory.version;
    pins_watched = 1;

    // CORE RESET: A REQUEST FROM EACH OF THE FIRST SIX CYCLES
    core_reached = '{0, 0};
    for (int offset = 0; offset < 6; offset++)
      for (int status_step = 1; status_step <= 6; status_step++)
        core_reset_trial(offset, status_step, 1 + (offset + status_step) % 6, core_reached);
    $display("core reset: %0d requests accepted at A+3 and cleared, %0d accepted after the release and answered",
             core_reached[0], core_reached[1]);
    if (core_reached[0] == 0 || core_reached[1] == 0)
      env.fail("core reset: one of the two cases was not reached");

    // CSR RESET: A WRITE OR A READ AROUND ITS FIRST EDGES
    csr_reached = '{0, 0, 0};
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -6; offset <= 6; offset++) begin
        csr_reset_trial(kind, offset, 0, 0, csr_reached);
        csr_reset_trial(kind, offset, 1, 0, csr_reached);
      end
      for (int offset = -3; offset <= 4; offset++)
        csr_reset_trial(kind, offset, 0, 1, csr_reached);
    end
    $display("csr reset: %0d transfers at the readies' reset edge, %0d operations held and answered after the release, %0d taken before it",
             csr_reached[0], csr_reached[1], csr_reached[2]);
    if (csr_reached[0] == 0 || csr_reached[1] == 0 || csr_reached[2] == 0)
      env.fail("csr reset: one of the three cases was not reached");
    pins_watched = 0;
  endtask

  // MAIN

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "tlbi_race": test_tlbi_race();
      "tlbi_pipeline": test_tlbi_pipeline();
      "tables": test_tables();
      "reset": test_reset();
      "directed": test_directed();
      "merge": test_merge();
      "csr": test_csr();
      "leaf": test_leaf();
      "joins": test_joins();
      "counter_bursts": test_counter_bursts();
      "reset_ready": test_reset_ready();
      // the CSR run is short, so it shares a run with the survivors' cases
      "survivors": begin
        test_csr();
        test_survivors();
      end
      default: env.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    rst_core_n = 0;
    rst_csr_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    foreach (core_req_valid[i]) begin
      core_req_valid[i] = 0;
      core_req_vmid[i] = 0;
      core_req_asid[i] = 0;
      core_req_va[i] = 0;
      core_req_pc_hash[i] = 0;
      core_req_id[i] = 0;
      core_rsp_ready[i] = 0;
    end
    l2_req_ready = 0;
    l2_rsp_valid = 0;
    l2_rsp_tag = 0;
    l2_rsp_data = 0;
    l2_rsp_error = 0;
    inv_valid = 0;
    inv_op = 0;
    inv_vmid = 0;
    inv_asid = 0;
    inv_addr = 0;
    csr_awvalid = 0;
    csr_awaddr = 0;
    csr_wvalid = 0;
    csr_wdata = 0;
    csr_wstrb = 0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_araddr = 0;
    csr_rready = 0;
    core_drive_previous = 0;
    csr_drive_previous = 0;
    joint_previous = 0;
    csr_outputs_previous = 0;
    csr_ready_edge = 0;
    csr_logic_edge = 0;
    csr_ready_release_edge = 0;
    pins_watched = 0;
    rsp_valid_before = 0;
    rsp_fault_before = 0;
    awready_before = 0;
    wready_before = 0;
    arready_before = 0;
    bvalid_before = 0;
    rvalid_before = 0;
    stream_on = 0;
    watch_on = 0;
    watch_peak = 0;
    watch_line = 0;
    watch_after = 0;
    foreach (stream_index[i]) begin
      stream_index[i] = 0;
      stream_passes[i] = 0;
      stream_vmid[i] = 0;
      stream_asid[i] = 0;
      stream_pc[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    env = new(u64'(seed) + 64'h5EED_0000);
    $display("ptw_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // A run may name several tests, separated by commas, which run in turn
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end

    drain();
    $display("checked %0d responses (%0d faults, %0d with more than one allowed outcome), %0d L2 reads (at most %0d outstanding), %0d TLBIs",
             env.checked, env.checked_faults, env.multi_version, env.l2.issued, env.l2.max_outstanding, env.tlbis.size());
    if (env.tlbis.size() > 0)
      $display("TLBIs transferred at the earliest %0d edges after the edge that first saw them", env.inv.earliest);
    foreach (env.fault_kinds[k])
      $display("faults of stage %0d level %0d kind %0d: %0d", k & 3, (k >> 2) & 3, k >> 4, env.fault_kinds[k]);
    $display("FIGURE cycles %0d", edge_count);
    if (env.checked == 0 && test_name != "csr")
      env.fail("no response was checked");
    if (env.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
