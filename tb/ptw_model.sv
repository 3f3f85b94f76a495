`timescale 1ns/1ps

package ptw_model;

  typedef longint unsigned u64;

  localparam int CONTEXT_TAG = 63;

  // Pseudo word that holds CTX_BASE, so that its changes are versioned like memory
  localparam u64 CONTEXT_BASE_KEY = 64'hFFFF_FFFF_FFFF_FFF8;

  // Fault kinds
  localparam int KIND_TRANSLATION = 1;
  localparam int KIND_ACCESS_FLAG = 2;
  localparam int KIND_ADDRESS_SIZE = 3;
  localparam int KIND_EXTERNAL_ABORT = 4;

  // Descriptor fields
  localparam int BIT_VALID = 0;
  localparam int BIT_TABLE_OR_PAGE = 1;
  localparam int BIT_AF = 10;
  localparam int BIT_NG = 11;
  localparam int BIT_PXN = 53;
  localparam int BIT_XN = 54;

  // One response that the model allows
  typedef struct {
    bit fault;
    u64 data;
    u64 proof_address;   // descriptor that produced the fault
    bit proof_context;
    int proof_stage;
    int proof_level;
    int proof_kind;
  } outcome_t;

  // One L2 read as the L2 saw it
  typedef struct {
    u64 line;
    int tag;
    longint issue_edge;
    int version;
  } l2_read_t;

  // One TLBI as it crossed the port
  typedef struct {
    int op;
    int vmid;
    int asid;
    u64 address;         // VA(47:12) or IPA(47:12)
    longint seen_edge;
    int seen_version;
    longint transfer_edge;
  } tlbi_t;

  // RANDOM NUMBERS

  // xorshift64*, so that a run repeats whatever the simulator does to $urandom
  class random_source;
    u64 state;

    function new(u64 seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function u64 next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      u64 span;
      if (high <= low)
        return low;
      span = u64'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction
  endclass

  // VERSIONED MEMORY IMAGE

  class word_history;
    int versions[$];
    u64 values[$];

    function u64 value_at(int version);
      for (int i = versions.size() - 1; i >= 0; i--)
        if (versions[i] <= version)
          return values[i];
      return 0;
    endfunction
  endclass

  class flag_history;
    int versions[$];
    bit values[$];

    function bit value_at(int version);
      for (int i = versions.size() - 1; i >= 0; i--)
        if (versions[i] <= version)
          return values[i];
      return 0;
    endfunction
  endclass

  // Every write makes a new version; the L2 model and the checker read any version.
  class memory_image;
    int version;
    word_history words[u64];     // by byte address of the doubleword
    flag_history line_errors[u64];  // by line address, PA(51:6)

    function new();
      version = 0;
    endfunction

    function void write(u64 address, u64 value);
      word_history history;
      if (!words.exists(address)) begin
        history = new();
        words[address] = history;
      end
      history = words[address];
      if (history.values.size() > 0 && history.values[history.values.size() - 1] == value)
        return;
      version++;
      history.versions.push_back(version);
      history.values.push_back(value);
    endfunction

    function u64 read(u64 address, int at_version);
      if (!words.exists(address))
        return 0;
      return words[address].value_at(at_version);
    endfunction

    function u64 current(u64 address);
      return read(address, version);
    endfunction

    function void set_line_error(u64 line, bit error);
      flag_history history;
      if (!line_errors.exists(line)) begin
        history = new();
        line_errors[line] = history;
      end
      history = line_errors[line];
      if (history.values.size() > 0 && history.values[history.values.size() - 1] == error)
        return;
      if (history.values.size() == 0 && !error)
        return;
      version++;
      history.versions.push_back(version);
      history.values.push_back(error);
    endfunction

    function bit line_error(u64 line, int at_version);
      if (!line_errors.exists(line))
        return 0;
      return line_errors[line].value_at(at_version);
    endfunction

    function bit [511:0] read_line(u64 line, int at_version);
      bit [511:0] data;
      for (int w = 0; w < 8; w++)
        data[64 * w +: 64] = read((line << 6) + u64'(8 * w), at_version);
      return data;
    endfunction

    // Versions in (low, high] at which the word or its line changed
    function void change_points(u64 address, int low, int high, ref int points[$]);
      u64 line;
      word_history word;
      flag_history flags;
      points.delete();
      line = address >> 6;
      if (words.exists(address)) begin
        word = words[address];
        foreach (word.versions[i])
          if (word.versions[i] > low && word.versions[i] <= high)
            points.push_back(word.versions[i]);
      end
      if (line_errors.exists(line)) begin
        flags = line_errors[line];
        foreach (flags.versions[i])
          if (flags.versions[i] > low && flags.versions[i] <= high)
            points.push_back(flags.versions[i]);
      end
    endfunction
  endclass

  // DESCRIPTOR DECODE

  function automatic int level_index(u64 address, int level);
    return int'((address >> (39 - 9 * level)) & 64'h1FF);
  endfunction

  // Fault kind of one descriptor, 0 when it gives a table or a leaf
  function automatic int descriptor_fault(int stage, int level, bit line_error, u64 descriptor);
    bit is_table;
    if (line_error)
      return KIND_EXTERNAL_ABORT;
    if (!descriptor[BIT_VALID])
      return KIND_TRANSLATION;
    if (level == 0 && !descriptor[BIT_TABLE_OR_PAGE])
      return KIND_TRANSLATION;
    if (level == 3 && !descriptor[BIT_TABLE_OR_PAGE])
      return KIND_TRANSLATION;
    is_table = level < 3 && descriptor[BIT_TABLE_OR_PAGE];
    if (is_table) begin
      if (stage == 1 && descriptor[51:48] != 0)
        return KIND_ADDRESS_SIZE;
      return 0;
    end
    if (!descriptor[BIT_AF])
      return KIND_ACCESS_FLAG;
    if (stage == 1 && descriptor[51:48] != 0)
      return KIND_ADDRESS_SIZE;
    return 0;
  endfunction

  function automatic int context_fault(bit line_error, u64 word0, u64 word1);
    if (line_error)
      return KIND_EXTERNAL_ABORT;
    if (!word0[0] || !word1[0])
      return KIND_TRANSLATION;
    return 0;
  endfunction

  function automatic u64 context_address(u64 context_base, int vmid, int asid);
    return ((context_base & 64'hFFFF) << 36) | (u64'(vmid & 16'hFFFF) << 20) | (u64'(asid & 16'hFFFF) << 4);
  endfunction

  // Output address of a leaf at a level, with the input bits below the block size
  function automatic u64 leaf_output(u64 descriptor, int level, u64 input_address);
    int low_bits;
    u64 low_mask;
    low_bits = 12 + 9 * (3 - level);
    low_mask = (u64'(1) << low_bits) - 1;
    return ((descriptor & 64'h000F_FFFF_FFFF_F000) & ~low_mask) | (input_address & low_mask & 64'hFFFF_FFFF_F000);
  endfunction

  function automatic u64 fault_syndrome(int stage, int level, int kind, u64 ipa);
    u64 syndrome;
    syndrome = u64'(stage & 3) | (u64'(level & 3) << 2) | (u64'(kind & 7) << 4);
    if (stage == 2)
      syndrome = syndrome | (ipa & 64'h0000_FFFF_FFFF_F000);
    return syndrome;
  endfunction

  function automatic u64 compose(u64 stage1_leaf, int stage1_level, u64 stage2_leaf, int stage2_level, u64 pa);
    u64 data;
    int size1;
    int size2;
    int size;
    size1 = 3 - stage1_level;
    size2 = 3 - stage2_level;
    size = size1 < size2 ? size1 : size2;
    data = u64'(size);
    data = data | (u64'((stage1_leaf >> 2) & 7) << 2);
    data = data | (u64'((stage1_leaf >> 6) & 3) << 5);
    data = data | (u64'((stage1_leaf >> 8) & 3) << 7);
    data = data | (u64'((stage2_leaf >> 6) & 3) << 9);
    data = data | (u64'(stage1_leaf[BIT_NG]) << 11);
    data = data | (pa & 64'h000F_FFFF_FFFF_F000);
    data = data | (u64'(stage1_leaf[BIT_XN] | stage2_leaf[BIT_XN]) << 52);
    data = data | (u64'(stage1_leaf[BIT_PXN]) << 53);
    return data;
  endfunction

  // TLBI SCOPE

  // Finished translations that a TLBI matches
  function automatic bit tlbi_matches_translation(tlbi_t tlbi, int vmid, int asid, u64 va, u64 data);
    int size;
    bit global_page;
    bit address_match;
    size = int'(data & 3);
    global_page = !data[BIT_NG];
    case (size)
      1: address_match = (va >> 21) == (tlbi.address >> 9);
      2: address_match = (va >> 30) == (tlbi.address >> 18);
      default: address_match = (va >> 12) == tlbi.address;
    endcase
    case (tlbi.op)
      1: return tlbi.vmid == vmid;
      2: return tlbi.vmid == vmid && tlbi.asid == asid && !global_page;
      3: return tlbi.vmid == vmid && address_match && (global_page || tlbi.asid == asid);
      4: return tlbi.vmid == vmid && address_match;
      5: return tlbi.vmid == vmid;
      default: return 1;
    endcase
  endfunction

  // TLBIs that clear every cached walk, line and context of a VMID
  function automatic bit tlbi_clears_vmid(tlbi_t tlbi, int vmid);
    case (tlbi.op)
      1, 2: return tlbi.vmid == vmid;
      3, 4, 5: return 0;
      default: return 1;
    endcase
  endfunction

  // NESTED WALK SEARCH

  // A walk may read each descriptor at a different time, so every descriptor may take any
  // value it had in the version window. The search visits every such path.
  class walk_search;
    memory_image memory;
    int low;
    int high;
    int choice[$];
    int alternatives[$];
    int step;
    bit overflow;
    int limit;
    u64 path[$];         // descriptors read on the last path

    function new(memory_image memory_in);
      memory = memory_in;
      limit = 20000;
    endfunction

    // Distinct (error, value) states of a word in the window
    function void states(u64 address, ref bit errors[$], ref u64 values[$]);
      int points[$];
      bit error;
      u64 value;
      bit seen;
      errors.delete();
      values.delete();
      errors.push_back(memory.line_error(address >> 6, low));
      values.push_back(memory.read(address, low));
      memory.change_points(address, low, high, points);
      foreach (points[i]) begin
        error = memory.line_error(address >> 6, points[i]);
        value = memory.read(address, points[i]);
        seen = 0;
        foreach (values[j])
          if (values[j] == value && errors[j] == error)
            seen = 1;
        if (!seen) begin
          errors.push_back(error);
          values.push_back(value);
        end
      end
    endfunction

    function u64 pick(u64 address, output bit error);
      bit errors[$];
      u64 values[$];
      int index;
      states(address, errors, values);
      path.push_back(address);
      if (step >= choice.size()) begin
        choice.push_back(0);
        alternatives.push_back(values.size());
      end
      index = choice[step];
      if (index >= values.size())
        index = values.size() - 1;
      step++;
      error = errors[index];
      return values[index];
    endfunction

    // Stage-2 walk; on a fault, fault_kind is set and the outcome's proof fields name it
    function void stage2_walk(u64 root, u64 ipa, output int fault_kind, output int fault_level,
                              output u64 fault_address, output u64 leaf, output int leaf_level,
                              output u64 pa);
      u64 table_pa;
      u64 descriptor_address;
      u64 descriptor;
      bit error;
      int kind;
      fault_kind = 0;
      fault_level = 0;
      fault_address = 0;
      leaf = 0;
      leaf_level = 3;
      pa = 0;
      table_pa = root;
      for (int level = 0; level < 4; level++) begin
        descriptor_address = table_pa + u64'(8 * level_index(ipa, level));
        descriptor = pick(descriptor_address, error);
        kind = descriptor_fault(2, level, error, descriptor);
        if (kind != 0) begin
          fault_kind = kind;
          fault_level = level;
          fault_address = descriptor_address;
          return;
        end
        if (level < 3 && descriptor[BIT_TABLE_OR_PAGE]) begin
          table_pa = descriptor & 64'h000F_FFFF_FFFF_F000;
        end
        else begin
          leaf = descriptor;
          leaf_level = level;
          pa = leaf_output(descriptor, level, ipa);
          return;
        end
      end
    endfunction

    function outcome_t fault_outcome(int stage, int level, int kind, u64 ipa, u64 address, bit is_context);
      outcome_t outcome;
      outcome.fault = 1;
      outcome.data = fault_syndrome(stage, level, kind, ipa);
      outcome.proof_address = address;
      outcome.proof_context = is_context;
      outcome.proof_stage = stage;
      outcome.proof_level = level;
      outcome.proof_kind = kind;
      return outcome;
    endfunction

    // One path through the nested walk
    function outcome_t walk_once(int vmid, int asid, u64 va);
      outcome_t outcome;
      u64 context_base;
      u64 context_pa;
      u64 word0;
      u64 word1;
      bit error0;
      bit error1;
      bit unused_error;
      int kind;
      u64 stage1_table_ipa;
      u64 stage2_root;
      u64 descriptor_address;
      u64 descriptor;
      bit error;
      int s2_kind;
      int s2_level;
      u64 s2_address;
      u64 s2_leaf;
      int s2_leaf_level;
      u64 table_pa;
      u64 stage1_leaf;
      int stage1_level;
      u64 output_ipa;
      u64 pa;
      step = 0;
      path.delete();
      outcome.fault = 0;
      outcome.data = 0;
      outcome.proof_address = 0;
      outcome.proof_context = 0;
      outcome.proof_stage = 0;
      outcome.proof_level = 0;
      outcome.proof_kind = 0;

      // context
      context_base = pick(CONTEXT_BASE_KEY, unused_error);
      context_pa = context_address(context_base, vmid, asid);
      word0 = pick(context_pa, error0);
      word1 = pick(context_pa + 8, error1);
      kind = context_fault(error0 | error1, word0, word1);
      if (kind != 0)
        return fault_outcome(3, 0, kind, 0, context_pa, 1);
      stage1_table_ipa = word0 & 64'h0000_FFFF_FFFF_F000;
      stage2_root = word1 & 64'h000F_FFFF_FFFF_F000;

      // stage 1, each table IPA through stage 2
      stage1_leaf = 0;
      stage1_level = 3;
      for (int level = 0; level < 4; level++) begin
        stage2_walk(stage2_root, stage1_table_ipa, s2_kind, s2_level, s2_address, s2_leaf, s2_leaf_level, table_pa);
        if (s2_kind != 0)
          return fault_outcome(2, s2_level, s2_kind, stage1_table_ipa, s2_address, 0);
        descriptor_address = (table_pa & 64'h000F_FFFF_FFFF_F000) + u64'(8 * level_index(va, level));
        descriptor = pick(descriptor_address, error);
        kind = descriptor_fault(1, level, error, descriptor);
        if (kind != 0)
          return fault_outcome(1, level, kind, 0, descriptor_address, 0);
        if (level < 3 && descriptor[BIT_TABLE_OR_PAGE]) begin
          stage1_table_ipa = descriptor & 64'h0000_FFFF_FFFF_F000;
        end
        else begin
          stage1_leaf = descriptor;
          stage1_level = level;
          break;
        end
      end

      // stage 2 of the output IPA
      output_ipa = leaf_output(stage1_leaf, stage1_level, va) & 64'h0000_FFFF_FFFF_F000;
      stage2_walk(stage2_root, output_ipa, s2_kind, s2_level, s2_address, s2_leaf, s2_leaf_level, pa);
      if (s2_kind != 0)
        return fault_outcome(2, s2_level, s2_kind, output_ipa, s2_address, 0);
      outcome.data = compose(stage1_leaf, stage1_level, s2_leaf, s2_leaf_level, pa);
      return outcome;
    endfunction

    // Every outcome over every path in the window [low_in, high_in]
    function void search(int vmid, int asid, u64 va, int low_in, int high_in, ref outcome_t outcomes[$]);
      outcome_t outcome;
      bit seen;
      int position;
      int walks;
      low = low_in;
      high = high_in;
      if (low > high)
        low = high;
      overflow = 0;
      outcomes.delete();
      choice.delete();
      alternatives.delete();
      walks = 0;
      forever begin
        outcome = walk_once(vmid, asid, va);
        walks++;
        seen = 0;
        foreach (outcomes[i])
          if (outcomes[i].fault == outcome.fault && outcomes[i].data == outcome.data &&
              outcomes[i].proof_address == outcome.proof_address && outcomes[i].proof_kind == outcome.proof_kind)
            seen = 1;
        if (!seen)
          outcomes.push_back(outcome);

        // next path: advance the last read that has another state
        while (choice.size() > step) begin
          void'(choice.pop_back());
          void'(alternatives.pop_back());
        end
        position = choice.size() - 1;
        while (position >= 0 && choice[position] + 1 >= alternatives[position])
          position--;
        if (position < 0)
          break;
        choice[position]++;
        while (choice.size() > position + 1) begin
          void'(choice.pop_back());
          void'(alternatives.pop_back());
        end
        if (walks >= limit) begin
          overflow = 1;
          break;
        end
      end
    endfunction

    // The single outcome at one version
    function outcome_t at_version(int vmid, int asid, u64 va, int version);
      outcome_t outcomes[$];
      search(vmid, asid, va, version, version, outcomes);
      return outcomes[0];
    endfunction
  endclass

  // L2 READ LOG

  // A fault may come only from an L2 read issued after the request's transfer
  class read_log;
    l2_read_t reads[u64][$];   // by line
    int total;

    function new();
      total = 0;
    endfunction

    function void add(l2_read_t read);
      reads[read.line].push_back(read);
      total++;
    endfunction

    function int count_in(u64 line, longint after_edge, longint before_edge);
      int count;
      l2_read_t line_reads[$];
      count = 0;
      if (!reads.exists(line))
        return 0;
      line_reads = reads[line];
      foreach (line_reads[i])
        if (line_reads[i].issue_edge > after_edge && line_reads[i].issue_edge < before_edge)
          count++;
      return count;
    endfunction

    function bit proves(memory_image memory, outcome_t outcome, longint after_edge, longint before_edge);
      u64 line;
      l2_read_t read;
      l2_read_t line_reads[$];
      bit error;
      line = outcome.proof_address >> 6;
      if (!reads.exists(line))
        return 0;
      line_reads = reads[line];
      foreach (line_reads[i]) begin
        read = line_reads[i];
        if (read.issue_edge <= after_edge || read.issue_edge >= before_edge)
          continue;
        error = memory.line_error(line, read.version);
        if (outcome.proof_context) begin
          if (context_fault(error, memory.read(outcome.proof_address, read.version),
                            memory.read(outcome.proof_address + 8, read.version)) == outcome.proof_kind)
            return 1;
        end
        else begin
          if (descriptor_fault(outcome.proof_stage, outcome.proof_level, error,
                               memory.read(outcome.proof_address, read.version)) == outcome.proof_kind)
            return 1;
        end
      end
      return 0;
    endfunction
  endclass

endpackage
