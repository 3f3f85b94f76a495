`timescale 1ns/1ps

package ptw_env;

  import ptw_model::*;

  typedef class environment;

  // REQUESTS

  class request;
    int core;
    int id;
    int vmid;
    int asid;
    u64 va;
    int pc_hash;
    longint transfer_edge;
    int transfer_version;
    longint offer_edge;
    int offer_version;
    bit sent;
    bit done;
    bit fault;
    u64 data;
    longint response_edge;
    int latency;
    bit dropped;    // transferred while the core reset was driven, so never answered

    function new(int core_in, int vmid_in, int asid_in, u64 va_in, int pc_hash_in);
      core = core_in;
      id = -1;
      vmid = vmid_in;
      asid = asid_in;
      va = va_in;
      pc_hash = pc_hash_in;
      transfer_edge = -1;
      transfer_version = 0;
      offer_edge = -1;
      offer_version = 0;
      sent = 0;
      done = 0;
      fault = 0;
      data = 0;
      response_edge = -1;
      latency = -1;
      dropped = 0;
    endfunction
  endclass

  typedef struct {
    u64 line;
    int tag;
    longint issue_edge;
    int version;
    longint due_edge;
    bit held;
    bit before_reset;
  } pending_read_t;

  // CORE PORT AGENT

  class core_agent;
    environment env;
    int index;
    request queue[$];
    request outstanding[16];
    bit busy[16];
    int busy_count;

    // request channel
    bit driving;
    request current;
    bit request_transfer_pending;
    int gap_percent;
    bit req_valid;
    int req_vmid;
    int req_asid;
    u64 req_va;
    int req_pc_hash;
    int req_id;

    // response channel
    int ready_percent;
    bit hold;
    bit rsp_ready;
    bit offer_active;
    request offered;
    bit [3:0] offer_id;
    bit offer_fault;
    u64 offer_data;
    bit in_reset;
    bit keep_over_reset;    // a request on the pins stays there through a core reset

    // results
    int responses;
    int faults;

    function new(environment env_in, int index_in);
      env = env_in;
      index = index_in;
      for (int i = 0; i < 16; i++) begin
        busy[i] = 0;
        outstanding[i] = null;
      end
      busy_count = 0;
      driving = 0;
      current = null;
      request_transfer_pending = 0;
      gap_percent = 0;
      req_valid = 0;
      req_vmid = 0;
      req_asid = 0;
      req_va = 0;
      req_pc_hash = 0;
      req_id = 0;
      ready_percent = 100;
      hold = 0;
      rsp_ready = 0;
      offer_active = 0;
      offered = null;
      offer_id = 0;
      offer_fault = 0;
      offer_data = 0;
      in_reset = 0;
      keep_over_reset = 0;
      responses = 0;
      faults = 0;
    endfunction

    function int pending();
      return queue.size() + busy_count + (driving ? 1 : 0);
    endfunction

    // Requests lost in a core reset
    function void drop_all();
      for (int i = 0; i < 16; i++) begin
        if (busy[i])
          outstanding[i].done = 1;
        busy[i] = 0;
        outstanding[i] = null;
      end
      busy_count = 0;
      offer_active = 0;
      offered = null;
      if (keep_over_reset)
        return;
      queue.delete();
      if (driving)
        current.done = 1;
      driving = 0;
      request_transfer_pending = 0;
      req_valid = 0;
    endfunction

    function int free_id();
      int candidates[$];
      for (int i = 0; i < 16; i++)
        if (!busy[i])
          candidates.push_back(i);
      return candidates[env.rng.range(0, candidates.size() - 1)];
    endfunction

    function void step(bit o_req_ready, bit o_rsp_valid, bit [3:0] o_rsp_id, bit o_rsp_fault, u64 o_rsp_data);
      longint cycle;
      cycle = env.cycle;
      if (in_reset && !keep_over_reset) begin
        req_valid = 0;
        rsp_ready = 0;
        return;
      end

      // REQUEST CHANNEL
      if (request_transfer_pending) begin
        driving = 0;
        request_transfer_pending = 0;
        current = null;
      end
      if (!driving && queue.size() > 0 && !env.rng.percent(gap_percent)) begin
        current = queue.pop_front();
        current.id = free_id();
        driving = 1;
      end
      req_valid = driving;
      if (driving) begin
        req_vmid = current.vmid;
        req_asid = current.asid;
        req_va = current.va;
        req_pc_hash = current.pc_hash;
        req_id = current.id;
      end
      if (driving && o_req_ready && in_reset) begin
        current.transfer_edge = cycle + 1;
        current.sent = 1;
        current.dropped = 1;
        current.done = 1;
        request_transfer_pending = 1;
      end
      else if (driving && o_req_ready) begin
        if (busy_count >= 4)
          env.fail($sformatf("core %0d req_ready high with four requests outstanding", index));
        current.transfer_edge = cycle + 1;
        current.transfer_version = env.memory.version;
        env.last_progress = cycle;
        current.sent = 1;
        busy[current.id] = 1;
        outstanding[current.id] = current;
        busy_count++;
        request_transfer_pending = 1;
      end
      if (in_reset) begin
        rsp_ready = 0;
        return;
      end

      // RESPONSE CHANNEL
      if (offer_active && !env.exempt_core) begin
        if (!o_rsp_valid)
          env.fail($sformatf("core %0d rsp_valid dropped before its transfer", index));
        else if (o_rsp_id != offer_id || o_rsp_fault != offer_fault || o_rsp_data != offer_data)
          env.fail($sformatf("core %0d response changed while offered: id %0d->%0d data %h->%h",
                             index, offer_id, o_rsp_id, offer_data, o_rsp_data));
      end
      if (o_rsp_valid && !offer_active) begin
        offer_active = 1;
        offer_id = o_rsp_id;
        offer_fault = o_rsp_fault;
        offer_data = o_rsp_data;
        offered = null;
        if (!busy[o_rsp_id]) begin
          env.fail($sformatf("core %0d response with ID %0d that is not outstanding", index, o_rsp_id));
        end
        else begin
          offered = outstanding[o_rsp_id];
          offered.offer_edge = cycle;
          offered.offer_version = env.version_previous;
          offered.latency = int'(cycle - offered.transfer_edge);
        end
      end
      if (!o_rsp_valid)
        offer_active = 0;
      rsp_ready = !hold && env.rng.percent(ready_percent);
      if (o_rsp_valid && rsp_ready && offer_active) begin
        if (offered != null) begin
          offered.fault = o_rsp_fault;
          offered.data = o_rsp_data;
          offered.response_edge = cycle + 1;
          env.check_response(offered);
          offered.done = 1;
          busy[offered.id] = 0;
          outstanding[offered.id] = null;
          busy_count--;
          responses++;
          if (o_rsp_fault)
            faults++;
        end
        offer_active = 0;
        offered = null;
      end
    endfunction
  endclass

  // L2 MEMORY AGENT

  class l2_agent;
    environment env;
    pending_read_t reads[$];
    int ready_percent;
    bit stall;
    int latency_min;
    int latency_max;
    int gap_percent;
    bit in_order;
    bit hold_all;
    bit hold_lines[u64];
    bit error_plausible;     // an erroneous line carries usable-looking leaves
    bit in_reset;

    // port drives
    bit req_ready;
    bit rsp_valid;
    int rsp_tag;
    bit [511:0] rsp_data;
    bit rsp_error;

    bit presenting;
    int present_index;
    bit response_transfer_pending;
    bit last_valid;
    bit last_transfer;
    bit [45:0] last_pa;
    bit [5:0] last_tag;
    int before_reset_count;
    int issued;
    int answered;
    int max_outstanding;
    longint taken_edges[$];   // recent responses, for failure reports

    function new(environment env_in);
      env = env_in;
      ready_percent = 100;
      stall = 0;
      latency_min = 4;
      latency_max = 4;
      gap_percent = 0;
      in_order = 0;
      hold_all = 0;
      error_plausible = 0;
      in_reset = 0;
      req_ready = 0;
      rsp_valid = 0;
      rsp_tag = 0;
      rsp_data = 0;
      rsp_error = 0;
      presenting = 0;
      present_index = 0;
      response_transfer_pending = 0;
      last_valid = 0;
      last_transfer = 0;
      last_pa = 0;
      last_tag = 0;
      before_reset_count = 0;
      issued = 0;
      answered = 0;
      max_outstanding = 0;
    endfunction

    function int outstanding();
      return reads.size();
    endfunction

    function int find_tag(int tag);
      foreach (reads[i])
        if (reads[i].tag == tag)
          return i;
      return -1;
    endfunction

    // The L2 is reset with the joint reset
    function void flush();
      reads.delete();
      presenting = 0;
      response_transfer_pending = 0;
      rsp_valid = 0;
      before_reset_count = 0;
    endfunction

    // Reads outstanding at a core reset must be answered and discarded
    function void mark_before_reset();
      foreach (reads[i])
        if (!reads[i].before_reset) begin
          reads[i].before_reset = 1;
          before_reset_count++;
        end
    endfunction

    function void release_lines();
      hold_lines.delete();
      hold_all = 0;
    endfunction

    function bit is_held(pending_read_t read);
      return hold_all || read.held || hold_lines.exists(read.line);
    endfunction

    function void step(bit o_req_valid, bit [45:0] o_req_pa, bit [5:0] o_req_tag, bit o_rsp_ready);
      longint cycle;
      pending_read_t read;
      int eligible[$];
      int pick;
      cycle = env.cycle;

      // commit the response that transferred at this edge
      if (response_transfer_pending) begin
        if (reads[present_index].before_reset)
          before_reset_count--;
        taken_edges.push_back(cycle);
        if (taken_edges.size() > 256)
          void'(taken_edges.pop_front());
        reads.delete(present_index);
        presenting = 0;
        response_transfer_pending = 0;
        answered++;
      end

      // REQUEST CHANNEL
      if (last_valid && !last_transfer && !env.exempt_core) begin
        if (!o_req_valid)
          env.fail("l2_req_valid dropped before its transfer");
        else if (o_req_pa != last_pa || o_req_tag != last_tag)
          env.fail($sformatf("l2 request changed while offered: %h/%0d -> %h/%0d", last_pa, last_tag, o_req_pa, o_req_tag));
      end
      if (o_req_valid && before_reset_count > 0 && !env.exempt_core)
        env.fail($sformatf("L2 read issued (pa %h) while %0d reads from before the core reset are unanswered",
                           o_req_pa, before_reset_count));
      req_ready = !in_reset && !stall && env.rng.percent(ready_percent);
      last_transfer = o_req_valid && req_ready;
      if (last_transfer) begin
        env.check_l2_request(o_req_pa, o_req_tag);
        read.line = u64'(o_req_pa);
        read.tag = o_req_tag;
        read.issue_edge = cycle + 1;
        read.version = env.memory.version;
        read.due_edge = cycle + 1 + longint'(env.rng.range(latency_min, latency_max));
        read.held = 0;
        read.before_reset = env.core_reset_drive;
        if (read.before_reset)
          before_reset_count++;
        reads.push_back(read);
        issued++;
        if (reads.size() > max_outstanding)
          max_outstanding = reads.size();
        env.log_read(read);
      end
      last_valid = o_req_valid;
      last_pa = o_req_pa;
      last_tag = o_req_tag;

      // RESPONSE CHANNEL
      if (in_reset) begin
        rsp_valid = 0;
        return;
      end
      if (!presenting && !env.rng.percent(gap_percent)) begin
        eligible.delete();
        foreach (reads[i])
          if (reads[i].due_edge <= cycle && !is_held(reads[i]))
            eligible.push_back(i);
        if (eligible.size() > 0) begin
          pick = in_order ? 0 : env.rng.range(0, eligible.size() - 1);
          present_index = eligible[pick];
          presenting = 1;
          read = reads[present_index];
          rsp_tag = read.tag;
          rsp_error = env.memory.line_error(read.line, read.version);
          if (rsp_error && error_plausible) begin
            // the line itself with its output addresses moved, so that every valid leaf still looks usable
            rsp_data = env.memory.read_line(read.line, read.version);
            for (int w = 0; w < 8; w++)
              rsp_data[64 * w + 12 +: 9] = ~rsp_data[64 * w + 12 +: 9];
          end
          else if (rsp_error) begin
            for (int w = 0; w < 8; w++)
              rsp_data[64 * w +: 64] = env.rng.next64();
          end
          else begin
            rsp_data = env.memory.read_line(read.line, read.version);
          end
        end
      end
      rsp_valid = presenting;
      if (presenting && o_rsp_ready)
        response_transfer_pending = 1;
    endfunction
  endclass

  // INVALIDATION AGENT

  class inv_agent;
    environment env;
    tlbi_t queue[$];
    bit driving;
    tlbi_t current;
    longint first_tick;
    bit transfer_pending;
    bit keep_over_reset;    // a pending TLBI stays on the pins through a core reset
    bit valid;
    int earliest;
    bit in_reset;
    int accepted;

    function new(environment env_in);
      env = env_in;
      driving = 0;
      first_tick = 0;
      transfer_pending = 0;
      valid = 0;
      earliest = 1000;
      in_reset = 0;
      keep_over_reset = 0;
      accepted = 0;
      current.op = 0;
      current.vmid = 0;
      current.asid = 0;
      current.address = 0;
      current.seen_edge = 0;
      current.seen_version = 0;
      current.transfer_edge = 0;
    endfunction

    function int pending();
      return queue.size() + (driving ? 1 : 0);
    endfunction

    function void drop_all();
      queue.delete();
      driving = 0;
      transfer_pending = 0;
      valid = 0;
    endfunction

    function void step(bit o_inv_ready);
      longint cycle;
      cycle = env.cycle;
      if (transfer_pending) begin
        driving = 0;
        transfer_pending = 0;
      end
      if (in_reset) begin
        valid = keep_over_reset && driving;
        return;
      end
      if (!driving && queue.size() > 0) begin
        current = queue.pop_front();
        current.seen_edge = cycle + 1;
        current.seen_version = env.memory.version;
        driving = 1;
        first_tick = cycle;
      end
      valid = driving;
      if (!driving)
        return;
      if (o_inv_ready && cycle <= first_tick + 1 && !env.exempt_core) begin
        env.fail($sformatf("inv_ready high %0d cycles after the TLBI was first seen", cycle - first_tick));
      end
      if (o_inv_ready) begin
        current.transfer_edge = cycle + 1;
        if (int'(cycle - first_tick) < earliest)
          earliest = int'(cycle - first_tick);
        env.tlbi_transfer(current);
        transfer_pending = 1;
        accepted++;
      end
      else if (cycle - first_tick > 3000 && !env.any_hold()) begin
        env.fail("TLBI not accepted within 3000 cycles");
        first_tick = cycle;
      end
    endfunction
  endclass

  // AXI4-LITE MASTER

  class csr_operation;
    bit write;
    int address;
    int data;
    int strobe;
    int order;           // 0 address first, 1 data first, 2 together
    int response_delay;  // csr cycles before bready or rready
    bit done;
    bit aborted;
    int response;
    int read_data;
    bit address_done;
    bit data_done;
    bit committed;
    longint data_edge;   // edge at which the write data transferred
    longint response_edge;   // edge at which bvalid or rvalid rose

    function new(bit write_in, int address_in, int data_in, int strobe_in);
      write = write_in;
      address = address_in;
      data = data_in;
      strobe = strobe_in;
      order = 2;
      response_delay = 0;
      done = 0;
      aborted = 0;
      response = 0;
      read_data = 0;
      address_done = 0;
      data_done = 0;
      committed = 0;
      data_edge = 0;
      response_edge = 0;
    endfunction
  endclass

  class csr_agent;
    environment env;
    csr_operation write_queue[$];
    csr_operation read_queue[$];
    csr_operation write_current;
    csr_operation read_current;
    bit in_reset;
    bit keep_over_reset;    // an operation not yet begun stays on the pins through a csr reset

    // drives
    bit awvalid;
    int awaddr;
    bit wvalid;
    int wdata;
    int wstrb;
    bit bready;
    bit arvalid;
    int araddr;
    bit rready;

    // transfers seen at a clk_csr edge, applied after it
    bit aw_pending;
    bit w_pending;
    bit b_pending;
    bit ar_pending;
    bit r_pending;
    int b_wait;
    int r_wait;

    // stability
    bit last_bvalid;
    bit [1:0] last_bresp;
    bit last_rvalid;
    bit [31:0] last_rdata;
    bit [1:0] last_rresp;
    bit last_bready;
    bit last_rready;

    function new(environment env_in);
      env = env_in;
      write_current = null;
      read_current = null;
      in_reset = 0;
      keep_over_reset = 0;
      awvalid = 0;
      awaddr = 0;
      wvalid = 0;
      wdata = 0;
      wstrb = 0;
      bready = 0;
      arvalid = 0;
      araddr = 0;
      rready = 0;
      aw_pending = 0;
      w_pending = 0;
      b_pending = 0;
      ar_pending = 0;
      r_pending = 0;
      b_wait = 0;
      r_wait = 0;
      last_bvalid = 0;
      last_bresp = 0;
      last_rvalid = 0;
      last_rdata = 0;
      last_rresp = 0;
      last_bready = 0;
      last_rready = 0;
    endfunction


    function void abort_all();
      if (write_current != null) begin
        write_current.aborted = 1;
        write_current.done = 1;
      end
      if (read_current != null) begin
        read_current.aborted = 1;
        read_current.done = 1;
      end
      foreach (write_queue[i]) begin
        write_queue[i].aborted = 1;
        write_queue[i].done = 1;
      end
      foreach (read_queue[i]) begin
        read_queue[i].aborted = 1;
        read_queue[i].done = 1;
      end
      write_queue.delete();
      read_queue.delete();
      write_current = null;
      read_current = null;
      awvalid = 0;
      wvalid = 0;
      bready = 0;
      arvalid = 0;
      rready = 0;
      aw_pending = 0;
      w_pending = 0;
      b_pending = 0;
      ar_pending = 0;
      r_pending = 0;
      last_bvalid = 0;
      last_rvalid = 0;
    endfunction

    // At the release an operation that began before the reset is given up, since the slave may have lost
    // it; one that never transferred stays on the pins.
    function void release_kept();
      if (write_current != null && (write_current.address_done || write_current.data_done || aw_pending || w_pending)) begin
        write_current.aborted = 1;
        write_current.done = 1;
        write_current = null;
        awvalid = 0;
        wvalid = 0;
        bready = 0;
        aw_pending = 0;
        w_pending = 0;
        b_pending = 0;
      end
      if (read_current != null && (read_current.address_done || ar_pending)) begin
        read_current.aborted = 1;
        read_current.done = 1;
        read_current = null;
        arvalid = 0;
        rready = 0;
        ar_pending = 0;
        r_pending = 0;
      end
      last_bvalid = 0;
      last_rvalid = 0;
    endfunction

    function void step(bit phase, bit o_awready, bit o_wready, bit o_bvalid, bit [1:0] o_bresp,
                       bit o_arready, bit o_rvalid, bit [31:0] o_rdata, bit [1:0] o_rresp);
      longint cycle;
      bit have_write;
      bit have_read;
      cycle = env.cycle;
      if (in_reset && !keep_over_reset) begin
        abort_all();
        return;
      end
      have_write = write_current != null;
      have_read = read_current != null;
      if (phase) begin
        // the next edge is a clk_csr edge
        if (last_bvalid && !last_bready && !env.exempt_csr) begin
          if (!o_bvalid)
            env.fail("csr_bvalid dropped before its transfer");
          else if (o_bresp != last_bresp)
            env.fail("csr_bresp changed while offered");
        end
        if (last_rvalid && !last_rready && !env.exempt_csr) begin
          if (!o_rvalid)
            env.fail("csr_rvalid dropped before its transfer");
          else if (o_rdata != last_rdata || o_rresp != last_rresp)
            env.fail("csr_rdata changed while offered");
        end
        if (o_bvalid && !have_write && !env.exempt_csr)
          env.fail("csr_bvalid with no write in progress");
        if (o_rvalid && !have_read && !env.exempt_csr)
          env.fail("csr_rvalid with no read in progress");
        if (o_bvalid && have_write && !env.exempt_csr)
          if (!(write_current.address_done && write_current.data_done))
            env.fail("csr_bvalid before the write address and data transferred");
        if (o_rvalid && have_read && !env.exempt_csr)
          if (!read_current.address_done)
            env.fail("csr_rvalid before the read address transferred");
        aw_pending = awvalid && o_awready;
        w_pending = wvalid && o_wready;
        b_pending = bready && o_bvalid;
        ar_pending = arvalid && o_arready;
        r_pending = rready && o_rvalid;
        if (w_pending && have_write)
          write_current.data_edge = cycle + 1;
        if (write_current != null) begin
          if (!write_current.committed && (aw_pending || write_current.address_done) &&
              (w_pending || write_current.data_done)) begin
            write_current.committed = 1;
            write_current.data_edge = cycle + 1;
            env.csr_commit(write_current);
          end
        end
        if (b_pending && have_write) begin
          write_current.response = o_bresp;
          write_current.done = 1;
        end
        if (r_pending && have_read) begin
          read_current.response = o_rresp;
          read_current.read_data = o_rdata;
          read_current.done = 1;
        end
        last_bvalid = o_bvalid;
        last_bresp = o_bresp;
        last_rvalid = o_rvalid;
        last_rdata = o_rdata;
        last_rresp = o_rresp;
        last_bready = bready;
        last_rready = rready;
        return;
      end

      // after a clk_csr edge: apply the transfers and set the next drives
      if (write_current != null) begin
        if (aw_pending) begin
          write_current.address_done = 1;
          awvalid = 0;
        end
        if (w_pending) begin
          write_current.data_done = 1;
          wvalid = 0;
        end
        if (b_pending) begin
          write_current = null;
          bready = 0;
        end
      end
      if (read_current != null) begin
        if (ar_pending) begin
          read_current.address_done = 1;
          arvalid = 0;
        end
        if (r_pending) begin
          read_current = null;
          rready = 0;
        end
      end
      aw_pending = 0;
      w_pending = 0;
      b_pending = 0;
      ar_pending = 0;
      r_pending = 0;

      // write channel
      have_write = write_current != null;
      have_read = read_current != null;
      if (!have_write && write_queue.size() > 0) begin
        write_current = write_queue.pop_front();
        awaddr = write_current.address;
        wdata = write_current.data;
        wstrb = write_current.strobe;
        b_wait = write_current.response_delay;
        if (write_current.order == 0 || write_current.order == 2)
          awvalid = 1;
        if (write_current.order == 1 || write_current.order == 2)
          wvalid = 1;
      end
      else if (write_current != null) begin
        if (write_current.order == 0 && write_current.address_done && !write_current.data_done && !wvalid)
          wvalid = 1;
        if (write_current.order == 1 && write_current.data_done && !write_current.address_done && !awvalid)
          awvalid = 1;
        if (write_current.address_done && write_current.data_done) begin
          if (b_wait > 0)
            b_wait--;
          else
            bready = 1;
        end
      end

      // read channel
      if (!have_read && read_queue.size() > 0) begin
        read_current = read_queue.pop_front();
        araddr = read_current.address;
        arvalid = 1;
        r_wait = read_current.response_delay;
      end
      else if (read_current != null) begin
        if (read_current.address_done) begin
          if (r_wait > 0)
            r_wait--;
          else
            rready = 1;
        end
      end
    endfunction
  endclass

  // ADDRESS SPACES

  // Builds stage-2 and stage-1 tables in the memory image and keeps the table pages that it made
  class space_builder;
    memory_image memory;
    random_source rng;
    u64 next_frame;
    u64 next_high_frame;
    u64 context_bases[$];
    u64 stage2_root[int];
    u64 stage1_root[int];        // by context key, IPA
    u64 table_ipa_next[int];     // by VMID
    u64 table_ipa_base[int];
    u64 table_pa_base[int];
    int table_mode[int];         // 0 4 KB pages, 1 2 MB block, 2 1 GB block
    u64 ipa_to_pa[u64];          // stage-1 table pages, by VMID key and IPA page
    u64 data_ipa_next[int];      // output IPAs, by VMID
    bit scatter;                 // random frames and output IPAs
    bit used_frame[u64];
    u64 range_base[$];
    u64 range_size[$];
    int ipa_gigabyte[u64];       // leaf level that a 1 GB region serves, by VMID and region
    bit ipa_megabyte[u64];
    bit ipa_page[u64];
    u64 ipa_pool[int];
    int ipa_pool_count[int];
    bit junk;                    // random bits in ignored fields

    function new(memory_image memory_in, random_source rng_in);
      memory = memory_in;
      rng = rng_in;
      next_frame = 64'h0000_0100_0000_0000;
      next_high_frame = 64'h000A_0000_0000_0000;
      junk = 1;
      scatter = 0;
    endfunction

    static function int key(int vmid, int asid);
      return (vmid << 16) | asid;
    endfunction

    // Random frames in PA(51:36) 0x20 to 0x9FFF when scattering, so that every address bit moves; the
    // bump allocator stays below and above that range. The overlap test is written out in the loop
    // because the simulator returned zero from this function when the loop called a method.
    function u64 random_base(u64 size);
      u64 candidate;
      bit clash;
      clash = 1;
      candidate = 0;
      while (clash) begin
        candidate = ((u64'(rng.range(16'h20, 16'h9FFF)) << 36) | (rng.next64() & 64'h0000_000F_FFFF_F000)) & ~(size - 1);
        clash = used_frame.exists(candidate);
        foreach (range_base[i])
          if (candidate < range_base[i] + range_size[i] && range_base[i] < candidate + size)
            clash = 1;
        if (size != 64'h1000)
          foreach (used_frame[f])
            if (f >= candidate && f < candidate + size)
              clash = 1;
      end
      return candidate;
    endfunction

    function u64 frame();
      u64 result;
      if (scatter) begin
        result = random_base(64'h1000);
        used_frame[result] = 1;
      end
      else if (rng.percent(20)) begin
        result = next_high_frame;
        next_high_frame += 64'h1000 * u64'(rng.range(1, 3));
      end
      else begin
        result = next_frame;
        next_frame += 64'h1000 * u64'(rng.range(1, 3));
      end
      return result;
    endfunction

    function u64 aligned_frames(u64 size);
      u64 result;
      if (scatter) begin
        result = random_base(size);
        range_base.push_back(result);
        range_size.push_back(size);
        return result;
      end
      next_frame = (next_frame + size - 1) & ~(size - 1);
      result = next_frame;
      next_frame += size;
      return result;
    endfunction

    function u64 ignored_table_bits();
      u64 bits;
      if (!junk)
        return 0;
      bits = rng.next64() & 64'h0060_0000_0000_0FDC;   // 4:2, 7:6, 9:8, 10, 11, 53, 54
      return bits;
    endfunction

    function u64 table_descriptor(u64 address);
      return (address & 64'h000F_FFFF_FFFF_F000) | 3 | ignored_table_bits();
    endfunction

    // Leaf with random attributes; the access flag is set
    function u64 leaf_descriptor(u64 address, int level, int stage);
      u64 descriptor;
      int low_bits;
      descriptor = address & 64'h000F_FFFF_FFFF_F000;
      descriptor |= 1;
      if (level == 3)
        descriptor |= 2;
      descriptor |= rng.next64() & 64'h0060_0000_0000_0BDC;   // 4:2, 7:6, 9:8, 11, 53, 54
      descriptor |= u64'(1) << BIT_AF;
      if (junk && level < 3) begin
        low_bits = 12 + 9 * (3 - level);
        descriptor |= rng.next64() & ((u64'(1) << low_bits) - 1) & 64'hFFFF_FFFF_F000;
      end
      return descriptor;
    endfunction

    // STAGE 2

    function void new_vmid(int vmid, int mode);
      u64 root;
      root = frame();
      stage2_root[vmid] = root;
      table_mode[vmid] = mode;
      table_ipa_base[vmid] = u64'(vmid % 8 + 1) << 33;
      if (mode == 0)
        table_ipa_base[vmid] += 64'h60_0000;
      data_ipa_next[vmid] = u64'(vmid % 8 + 1) << 40;
      table_ipa_next[vmid] = table_ipa_base[vmid];
      if (mode == 1) begin
        table_pa_base[vmid] = aligned_frames(64'h20_0000);
        stage2_map(vmid, table_ipa_base[vmid], table_pa_base[vmid], 2);
      end
      else if (mode == 2) begin
        table_pa_base[vmid] = aligned_frames(64'h4000_0000);
        stage2_map(vmid, table_ipa_base[vmid], table_pa_base[vmid], 1);
      end
    endfunction

    // Address of the stage-2 descriptor of an IPA at a level, making tables above it
    function u64 stage2_slot(int vmid, u64 ipa, int level);
      u64 table_pa;
      u64 address;
      u64 descriptor;
      table_pa = stage2_root[vmid];
      for (int l = 0; l < level; l++) begin
        address = table_pa + u64'(8 * level_index(ipa, l));
        descriptor = memory.current(address);
        if (!(descriptor[0] && descriptor[1])) begin
          descriptor = table_descriptor(frame());
          memory.write(address, descriptor);
        end
        table_pa = descriptor & 64'h000F_FFFF_FFFF_F000;
      end
      return table_pa + u64'(8 * level_index(ipa, level));
    endfunction

    function void stage2_map(int vmid, u64 ipa, u64 pa, int level);
      memory.write(stage2_slot(vmid, ipa, level), leaf_descriptor(pa, level, 2));
    endfunction

    // STAGE 1

    function u64 table_page(int vmid);
      u64 ipa;
      u64 pa;
      ipa = table_ipa_next[vmid];
      table_ipa_next[vmid] += 64'h1000;
      if (table_mode[vmid] == 0) begin
        pa = frame();
        stage2_map(vmid, ipa, pa, 3);
      end
      else begin
        pa = table_pa_base[vmid] + (ipa - table_ipa_base[vmid]);
      end
      ipa_to_pa[(u64'(vmid) << 48) | ipa] = pa;
      return ipa;
    endfunction

    function u64 table_pa(int vmid, u64 ipa);
      u64 page_key;
      page_key = (u64'(vmid) << 48) | (ipa & 64'h0000_FFFF_FFFF_F000);
      if (!ipa_to_pa.exists(page_key))
        return 64'hFFFF_FFFF_FFFF_FFFF;
      return ipa_to_pa[page_key];
    endfunction

    // Context descriptors, written at every context base in use
    function void set_context(int vmid, int asid, u64 stage1_root_ipa, u64 stage2_root_pa, bit valid1, bit valid2);
      foreach (context_bases[i]) begin
        memory.write(context_address(context_bases[i], vmid, asid),
                     (stage1_root_ipa & 64'h0000_FFFF_FFFF_F000) | u64'(valid1));
        memory.write(context_address(context_bases[i], vmid, asid) + 8,
                     (stage2_root_pa & 64'h000F_FFFF_FFFF_F000) | u64'(valid2));
      end
    endfunction

    function void new_context(int vmid, int asid);
      u64 root;
      root = table_page(vmid);
      stage1_root[key(vmid, asid)] = root;
      set_context(vmid, asid, root, stage2_root[vmid], 1, 1);
    endfunction

    // PA of the stage-1 descriptor of a VA at a level, making tables above it
    function u64 stage1_slot(int vmid, int asid, u64 va, int level);
      u64 table_ipa;
      u64 address;
      u64 descriptor;
      table_ipa = stage1_root[key(vmid, asid)];
      for (int l = 0; l < level; l++) begin
        address = table_pa(vmid, table_ipa) + u64'(8 * level_index(va, l));
        descriptor = memory.current(address);
        if (!(descriptor[0] && descriptor[1]) || table_pa(vmid, descriptor) == 64'hFFFF_FFFF_FFFF_FFFF) begin
          descriptor = table_descriptor(table_page(vmid));
          memory.write(address, descriptor);
        end
        table_ipa = descriptor & 64'h0000_FFFF_FFFF_F000;
      end
      return table_pa(vmid, table_ipa) + u64'(8 * level_index(va, level));
    endfunction

    function void stage1_map(int vmid, int asid, u64 va, u64 ipa, int level);
      memory.write(stage1_slot(vmid, asid, va, level), leaf_descriptor(ipa & 64'h0000_FFFF_FFFF_F000, level, 1));
    endfunction

    // Fresh output IPA, aligned to a leaf level
    function u64 data_ipa(int vmid, int level);
      u64 size;
      u64 result;
      u64 key;
      size = u64'(1) << (12 + 9 * (3 - level));
      if (scatter)
        return scattered_ipa(vmid, level);
      data_ipa_next[vmid] = (data_ipa_next[vmid] + size - 1) & ~(size - 1);
      result = data_ipa_next[vmid];
      data_ipa_next[vmid] += size;
      return result;
    endfunction

    // Random output IPAs with IPA(47:40) 0x10 to 0xFF, kept apart by leaf level: a 1 GB region holds
    // one block, or 2 MB blocks, or 2 MB pools of 4 KB pages, never two kinds.
    function u64 random_region(int vmid, int level);
      u64 region;
      u64 key;
      forever begin
        region = (u64'(rng.range(16'h10, 16'hFF)) << 40) | (rng.next64() & 64'h0000_00FF_C000_0000);
        if (level == 1) begin
          key = (u64'(vmid) << 48) | region;
          if (!ipa_gigabyte.exists(key)) begin
            ipa_gigabyte[key] = 1;
            return region;
          end
        end
        else begin
          key = (u64'(vmid) << 48) | region;
          if (ipa_gigabyte.exists(key) && ipa_gigabyte[key] != level)
            continue;
          ipa_gigabyte[key] = level;
          region |= rng.next64() & 64'h0000_0000_3FE0_0000;
          key = (u64'(vmid) << 48) | region;
          if (ipa_megabyte.exists(key))
            continue;
          ipa_megabyte[key] = 1;
          return region;
        end
      end
    endfunction

    function u64 scattered_ipa(int vmid, int level);
      u64 page;
      u64 key;
      if (level < 3)
        return random_region(vmid, level);
      if (!ipa_pool.exists(vmid) || ipa_pool_count[vmid] >= 48) begin
        ipa_pool[vmid] = random_region(vmid, 3);
        ipa_pool_count[vmid] = 0;
      end
      forever begin
        page = ipa_pool[vmid] | (u64'(rng.range(0, 511)) << 12);
        key = (u64'(vmid) << 48) | page;
        if (!ipa_page.exists(key))
          break;
      end
      ipa_page[key] = 1;
      ipa_pool_count[vmid]++;
      return page;
    endfunction

    // Data page: the VA maps to an IPA and the IPA to a PA, at the given leaf levels
    function void map_page(int vmid, int asid, u64 va, u64 ipa, int level1, int level2);
      stage1_map(vmid, asid, va, ipa, level1);
      stage2_map(vmid, ipa, frame(), level2);
    endfunction
  endclass

  // ENVIRONMENT

  class environment;
    memory_image memory;
    walk_search walker;
    read_log reads;
    random_source rng;
    space_builder builder;
    core_agent cores[4];
    l2_agent l2;
    inv_agent inv;
    csr_agent csr;

    longint cycle;
    int version_previous;
    tlbi_t tlbis[$];
    int walk_entries;
    int errors;
    int max_errors;
    longint edge_limit;
    int checked;
    int checked_faults;
    int multi_version;
    int floor_version;   // versions before it hold half-built tables that no walk can have seen
    request recent[$];   // last answered requests, for failure reports
    longint handover_edges[$];
    int fault_kinds[int];  // by syndrome bits 6:0
    longint last_progress;
    int stall_limit;

    // resets
    bit core_reset_drive;
    bit csr_reset_drive;
    longint core_assert_tick;
    longint core_release_tick;
    longint csr_assert_tick;
    longint csr_release_tick;
    longint joint_last_tick;
    bit exempt_core;
    bit exempt_csr;
    bit exempt_phase;
    bit last_phase;
    bit phase_known;
    bit [15:0] last_csr_outputs;
    bit csr_outputs_known;

    // CSR shadow
    int ctrl;
    int context_base;
    int counter_ctrl;
    longint clear_edge;
    longint freeze_edge;


    function new(u64 seed);
      memory = new();
      walker = new(memory);
      reads = new();
      rng = new(seed);
      builder = new(memory, rng);
      for (int i = 0; i < 4; i++)
        cores[i] = new(this, i);
      l2 = new(this);
      inv = new(this);
      csr = new(this);
      cycle = 0;
      version_previous = 0;
      walk_entries = 32;
      errors = 0;
      max_errors = 20;
      edge_limit = 150000;
      checked = 0;
      checked_faults = 0;
      multi_version = 0;
      floor_version = 0;
      last_progress = 0;
      stall_limit = 6000;
      core_reset_drive = 1;
      csr_reset_drive = 1;
      core_assert_tick = 0;
      core_release_tick = -1000;
      csr_assert_tick = 0;
      csr_release_tick = -1000;
      joint_last_tick = 0;
      exempt_core = 1;
      exempt_csr = 1;
      exempt_phase = 1;
      last_phase = 0;
      phase_known = 0;
      last_csr_outputs = 0;
      csr_outputs_known = 0;
      ctrl = 32'h2F;
      context_base = 0;
      counter_ctrl = 0;
      clear_edge = 0;
      freeze_edge = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL: too many errors");
        $finish;
      end
    endfunction

    function bit any_hold();
      if (l2.hold_all || l2.stall || l2.hold_lines.size() > 0)
        return 1;
      foreach (cores[i])
        if (cores[i].hold)
          return 1;
      return 0;
    endfunction

    function void log_read(pending_read_t pending);
      l2_read_t read;
      read.line = pending.line;
      read.tag = pending.tag;
      read.issue_edge = pending.issue_edge;
      read.version = pending.version;
      reads.add(read);
    endfunction

    function bit context_line(u64 line);
      u64 base;
      base = line >> 30;     // PA(51:36)
      foreach (builder.context_bases[i])
        if (builder.context_bases[i] == base)
          return 1;
      return 0;
    endfunction

    // L2 port rules
    function void check_l2_request(bit [45:0] pa, bit [5:0] tag);
      if (l2.find_tag(tag) >= 0)
        fail($sformatf("L2 tag %0d reused while outstanding (pa %h)", tag, pa));
      if (context_line(u64'(pa))) begin
        if (tag != CONTEXT_TAG)
          fail($sformatf("context read of line %h with tag %0d", pa, tag));
      end
      else begin
        if (tag == CONTEXT_TAG)
          fail($sformatf("tag 63 on a read outside the context table (line %h)", pa));
        else if (tag >= walk_entries)
          fail($sformatf("L2 tag %0d not below WALK_ENTRIES %0d", tag, walk_entries));
      end
    endfunction

    function void tlbi_transfer(tlbi_t tlbi);
      tlbis.push_back(tlbi);
      // translations read before the TLBI was seen must not leave after it
      foreach (cores[i]) begin
        if (!cores[i].offer_active || cores[i].offer_fault)
          continue;
        if (cores[i].offered == null)
          continue;
        if (cores[i].offered.offer_edge <= tlbi.seen_edge &&
            tlbi_matches_translation(tlbi, cores[i].offered.vmid, cores[i].offered.asid, cores[i].offered.va,
                                     cores[i].offer_data))
          fail($sformatf("TLBI op %0d accepted while core %0d offers a matching translation from before it (va %h)",
                         tlbi.op, i, cores[i].offered.va));
      end
    endfunction

    // Lowest version that a translation may come from
    function int translation_floor(request r, u64 data);
      int floor;
      floor = 0;
      for (int i = tlbis.size() - 1; i >= 0; i--) begin
        if (tlbis[i].transfer_edge > r.response_edge)
          continue;
        if (tlbi_matches_translation(tlbis[i], r.vmid, r.asid, r.va, data)) begin
          floor = tlbis[i].seen_version;
          break;
        end
      end
      return floor;
    endfunction

    // Lowest version that any cached walk of the request may come from
    function int path_floor(request r);
      for (int i = tlbis.size() - 1; i >= 0; i--) begin
        if (tlbis[i].transfer_edge >= r.transfer_edge)
          continue;
        if (tlbi_clears_vmid(tlbis[i], r.vmid))
          return tlbis[i].seen_version;
      end
      return 0;
    endfunction

    // Which other outstanding request the wrong answer belongs to, if any
    function void explain(request r);
      outcome_t other;
      foreach (cores[c])
        for (int i = 0; i < 16; i++) begin
          if (!cores[c].busy[i])
            continue;
          if (cores[c].outstanding[i] == r)
            continue;
          other = walker.at_version(cores[c].outstanding[i].vmid, cores[c].outstanding[i].asid,
                                    cores[c].outstanding[i].va, version_previous);
          if (other.fault == r.fault && other.data == r.data)
            $display("  the answer is that of core %0d id %0d va %h (sent at %0d)", c, i, cores[c].outstanding[i].va,
                     cores[c].outstanding[i].transfer_edge);
        end
      foreach (recent[i]) begin
        other = walker.at_version(recent[i].vmid, recent[i].asid, recent[i].va, version_previous);
        if (other.fault == r.fault && other.data == r.data)
          $display("  the answer is that of core %0d id %0d va %h (sent at %0d, answered at %0d)", recent[i].core,
                   recent[i].id, recent[i].va, recent[i].transfer_edge, recent[i].response_edge);
      end
    endfunction

    function void check_response(request r);
      outcome_t outcomes[$];
      outcome_t expected;
      l2_read_t line_reads[$];
      int low;
      int high;
      int floor;
      bit match;
      checked++;
      high = r.offer_version;
      low = path_floor(r);
      if (floor_version > low)
        low = floor_version;
      if (!r.fault) begin
        floor = translation_floor(r, r.data);
        if (floor > high) begin
          fail($sformatf("core %0d id %0d va %h: translation %h offered before a matching TLBI was seen (version %0d) left after it",
                         r.core, r.id, r.va, r.data, floor));
          return;
        end
        if (floor > low)
          low = floor;
      end
      walker.search(r.vmid, r.asid, r.va, low, high, outcomes);
      if (walker.overflow)
        fail($sformatf("model search over its limit for va %h", r.va));
      if (outcomes.size() > 1)
        multi_version++;
      match = 0;
      foreach (outcomes[i]) begin
        if (outcomes[i].fault != r.fault || outcomes[i].data != r.data)
          continue;
        if (!r.fault) begin
          match = 1;
        end
        else if (reads.proves(memory, outcomes[i], r.transfer_edge, r.offer_edge)) begin
          match = 1;
        end
      end
      if (r.fault) begin
        checked_faults++;
        fault_kinds[int'(r.data & 64'h7F)]++;
      end
      if (!match) begin
        expected = walker.at_version(r.vmid, r.asid, r.va, high);
        fail($sformatf("core %0d id %0d vmid %0d asid %0d va %h: got %s %h, model %s %h (versions %0d..%0d, %0d outcomes, sent at %0d, offered at %0d)",
                       r.core, r.id, r.vmid, r.asid, r.va, r.fault ? "fault" : "translation", r.data,
                       expected.fault ? "fault" : "translation", expected.data, low, high, outcomes.size(),
                       r.transfer_edge, r.offer_edge));
        for (int i = 0; i < outcomes.size() && i < 6; i++)
          $display("  allowed: %s %h", outcomes[i].fault ? "fault" : "translation", outcomes[i].data);
        explain(r);
        if (r.fault)
          foreach (outcomes[i]) begin
            if (!outcomes[i].fault || outcomes[i].data != r.data || !reads.reads.exists(outcomes[i].proof_address >> 6))
              continue;
            line_reads = reads.reads[outcomes[i].proof_address >> 6];
            foreach (line_reads[k])
              if (line_reads[k].issue_edge > r.transfer_edge - 300 && line_reads[k].issue_edge <= r.offer_edge)
                $display("  the faulting line %h was read at %0d (tag %0d); a fault needs a read after %0d",
                         line_reads[k].line, line_reads[k].issue_edge, line_reads[k].tag, r.transfer_edge);
          end
      end
      last_progress = cycle;
      handover_edges.push_back(r.response_edge);
      recent.push_back(r);
      if (recent.size() > 64)
        void'(recent.pop_front());
    endfunction

    // CSR SHADOW

    function void csr_reset_values();
      ctrl = 32'h2F;
      context_base = 0;
      counter_ctrl = 0;
      memory.write(CONTEXT_BASE_KEY, 0);
    endfunction

    static function int merge(int old_value, int new_value, int strobe);
      int result;
      result = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          result[8 * b +: 8] = new_value[8 * b +: 8];
      return result;
    endfunction

    // A write takes effect at the clk_csr edge at which its address and data have both arrived
    function void csr_commit(csr_operation operation);
      case (operation.address)
        12'h004: ctrl = merge(ctrl, operation.data, operation.strobe) & 32'h3F;
        12'h008: begin
          context_base = merge(context_base, operation.data, operation.strobe) & 32'hFFFF;
          memory.write(CONTEXT_BASE_KEY, u64'(context_base));
        end
        12'h00C: begin
          counter_ctrl = merge(counter_ctrl, operation.data, operation.strobe) & 32'h1;
          if (operation.strobe[0] && operation.data[1])
            clear_edge = operation.data_edge;
          if (operation.strobe[0])
            freeze_edge = operation.data_edge;
        end
        default: ;
      endcase
    endfunction

    // No response for a long time while requests wait and nothing is held
    function void stall_check();
      int waiting;
      waiting = 0;
      foreach (cores[i])
        waiting += cores[i].pending();
      if (waiting == 0 || any_hold() || core_reset_drive) begin
        last_progress = cycle;
        return;
      end
      if (cycle - last_progress > stall_limit) begin
        fail($sformatf("no response for %0d cycles with %0d requests outstanding", stall_limit, waiting));
        foreach (cores[i])
          for (int id = 0; id < 16; id++)
            if (cores[i].busy[id])
              $display("  core %0d id %0d vmid %0d asid %0d va %h sent at %0d", i, id, cores[i].outstanding[id].vmid,
                       cores[i].outstanding[id].asid, cores[i].outstanding[id].va, cores[i].outstanding[id].transfer_edge);
        foreach (cores[i])
          $display("  core %0d: %0d queued, %0s", i, cores[i].queue.size(), cores[i].driving ? "one offered" : "none offered");
        $display("  L2 reads outstanding %0d, TLBIs pending %0d", l2.outstanding(), inv.pending());
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

  endclass

endpackage
