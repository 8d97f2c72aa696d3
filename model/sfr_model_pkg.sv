// ============================================================================
// sfr_model_pkg.sv   Transaction-level reference model of the reporter
// ============================================================================

package sfr_model_pkg;

  // ------------------------------------------------------------------------
  // Sizes and values
  // ------------------------------------------------------------------------

  localparam int MAX_ROWS         = 5;
  localparam int PIPES            = 4;
  localparam int LANES            = 1024;
  localparam int WORDS            = 256;
  localparam int PROFILES         = 16;
  localparam int SLOTS            = 256;
  localparam int SETS             = 256;
  localparam int WAYS             = 2;
  localparam int OVERFLOW_ENTRIES = 48;
  localparam int HEAP_NODES       = 256;
  localparam int CREDITS          = 4;

  localparam logic [23:0] RANK_EMPTY         = 24'hFF_FFFF;
  localparam logic [63:0] GEN_SEED_ZERO      = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [31:0] HASH_SEED_STEP     = 32'h9E37_79B9;
  localparam logic [31:0] LOOKUP3_INIT       = 32'hDEAD_BEEF + 32'd16;
  localparam logic [31:0] PROFILE_RESET      = 32'h03FF_0000;
  localparam logic [31:0] PROFILE_MASK       = 32'h03FF_FFFF;
  localparam logic [31:0] ID_VALUE           = 32'h5F52_0300;
  localparam logic [31:0] EPOCH_LENGTH_RESET = 32'h0010_0000;
  localparam logic [31:0] EPOCH_LENGTH_MIN   = 32'd1024;

  // top registers
  localparam logic [15:0] A_ID             = 16'h0000;
  localparam logic [15:0] A_EPOCH_LENGTH   = 16'h0002;
  localparam logic [15:0] A_EPOCH_TIME     = 16'h0003;
  localparam logic [15:0] A_STATUS         = 16'h0004;
  localparam logic [15:0] A_EPOCH_COUNT    = 16'h0005;
  localparam logic [15:0] A_CAND_RECEIVED  = 16'h0010;
  localparam logic [15:0] A_CAND_STALE     = 16'h0011;
  localparam logic [15:0] A_HELD_UPDATES   = 16'h0012;
  localparam logic [15:0] A_HELD_DISCARDED = 16'h0013;
  localparam logic [15:0] A_INSERTS        = 16'h0014;
  localparam logic [15:0] A_DROP_RANK      = 16'h0015;
  localparam logic [15:0] A_DROP_BUSY      = 16'h0016;
  localparam logic [15:0] A_DROP_FULL      = 16'h0017;
  localparam logic [15:0] A_OVERFLOW_USED  = 16'h0018;
  localparam logic [15:0] A_EXPORTED       = 16'h0019;

  // partition registers, at 0x1000 + 0x100 * pipe + offset
  localparam logic [7:0] P_CONTROL          = 8'h00;
  localparam logic [7:0] P_STATUS           = 8'h01;
  localparam logic [7:0] P_GEN_SEED_LO      = 8'h02;
  localparam logic [7:0] P_GEN_SEED_HI      = 8'h03;
  localparam logic [7:0] P_HASH_SEED        = 8'h08;
  localparam logic [7:0] P_KEY_PROFILE      = 8'h10;
  localparam logic [7:0] P_DESC_COUNT       = 8'h20;
  localparam logic [7:0] P_CAND_SENT        = 8'h21;
  localparam logic [7:0] P_CAND_DROP_CREDIT = 8'h22;
  localparam logic [7:0] P_EPOCH_CHANGES    = 8'h23;

  // top status bits
  localparam int S_PARITY    = 0;
  localparam int S_HEAP_INIT = 1;
  localparam int S_EXPORT    = 2;
  localparam int S_BUSY      = 3;
  localparam int S_STALLED   = 4;

  // partition status bits
  localparam int PS_NO_CREDIT = 2;

  function automatic logic [15:0] pipe_address(input int pipe, input logic [7:0] offset);
    return 16'h1000 + 16'(pipe) * 16'h0100 + {8'h00, offset};
  endfunction

  // ------------------------------------------------------------------------
  // Transactions
  // ------------------------------------------------------------------------

  typedef logic [159:0] desc_t;
  typedef logic [107:0] key_t;
  typedef logic [109:0] flow_key_t;
  typedef logic [23:0]  rank_t;

  // one accepted descriptor as the partition sees it
  typedef struct packed {
    logic [31:0] estimate;
    logic [23:0] u;
    rank_t       rank;
    logic [31:0] hash0;
    logic        parity;
    key_t        key;
  } sample_t;

  // candidate bus, bit for bit
  typedef struct packed {
    logic        parity;
    logic [31:0] hash0;
    rank_t       rank;
    logic [31:0] estimate;
    key_t        key;
  } cand_t;

  // export record, bit for bit
  typedef struct packed {
    logic [9:0]  epoch;
    logic [7:0]  slot;
    logic [31:0] time_seen;
    logic [31:0] estimate;
    flow_key_t   key;
  } record_t;

  typedef enum int {
    OUT_STALE,
    OUT_HELD,
    OUT_HELD_DISCARDED,
    OUT_INSERT,
    OUT_DROP_RANK,
    OUT_DROP_BUSY,
    OUT_DROP_FULL
  } outcome_e;

  function automatic string outcome_name(input outcome_e outcome);
    case (outcome)
      OUT_STALE:          return "stale";
      OUT_HELD:           return "held";
      OUT_HELD_DISCARDED: return "held discarded";
      OUT_INSERT:         return "insert";
      OUT_DROP_RANK:      return "drop rank";
      OUT_DROP_BUSY:      return "drop busy";
      default:            return "drop full";
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Hash, generator and rank
  // ------------------------------------------------------------------------

  function automatic logic [31:0] rotate(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] lookup3(input key_t key, input logic [31:0] seed);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;

    a = LOOKUP3_INIT + seed;
    b = a;
    c = a;

    // words 0 to 2, mix
    a = a + key[31:0];
    b = b + key[63:32];
    c = c + key[95:64];
    a = a - c;  a = a ^ rotate(c, 4);   c = c + b;
    b = b - a;  b = b ^ rotate(a, 6);   a = a + c;
    c = c - b;  c = c ^ rotate(b, 8);   b = b + a;
    a = a - c;  a = a ^ rotate(c, 16);  c = c + b;
    b = b - a;  b = b ^ rotate(a, 19);  a = a + c;
    c = c - b;  c = c ^ rotate(b, 4);   b = b + a;

    // word 3, final
    a = a + {20'd0, key[107:96]};
    c = c ^ b;  c = c - rotate(b, 14);
    a = a ^ c;  a = a - rotate(c, 11);
    b = b ^ a;  b = b - rotate(a, 25);
    c = c ^ b;  c = c - rotate(b, 16);
    a = a ^ c;  a = a - rotate(c, 4);
    b = b ^ a;  b = b - rotate(a, 14);
    c = c ^ b;  c = c - rotate(b, 24);
    return c;
  endfunction

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int leading_one(input logic [31:0] value);
    for (int bit_index = 31; bit_index >= 0; bit_index--)
      if (value[bit_index])
        return bit_index;
    return -1;
  endfunction

  function automatic rank_t rank_of(input logic [31:0] estimate, input logic [23:0] u);
    int          lead_estimate;
    int          lead_u;
    int          product_lead;
    int          exponent;
    logic [39:0] shifted;
    logic [7:0]  below;
    logic [18:0] reciprocal;
    logic [18:0] u_normal;
    logic [37:0] product;
    logic [17:0] mantissa;

    if (estimate == 0)
      return RANK_EMPTY;
    if (u == 0)
      return '0;

    // reciprocal of the estimate from its leading nine bits
    lead_estimate = leading_one(estimate);
    shifted       = {estimate, 8'd0} >> lead_estimate;
    below         = shifted[7:0];
    reciprocal    = 19'((64'd1 << 26) / (64'd256 + 64'(below)));

    // u normalised to 19 bits
    lead_u = leading_one({8'd0, u});
    if (lead_u >= 18)
      u_normal = 19'(u >> (lead_u - 18));
    else
      u_normal = 19'(u << (18 - lead_u));

    product      = 38'(u_normal) * 38'(reciprocal);
    product_lead = product[36] ? 36 : 35;
    exponent     = product_lead + lead_u - lead_estimate - 3;
    mantissa     = 18'(product >> (product_lead - 18));
    return {exponent[5:0], mantissa};
  endfunction

  // ------------------------------------------------------------------------
  // Key select
  // ------------------------------------------------------------------------

  function automatic key_t select_key(input desc_t descriptor, input logic [31:0] profile);
    logic [7:0] flags;
    logic [4:0] fields;
    key_t       key;

    flags  = descriptor[111:104];
    fields = ((flags & profile[7:0]) == profile[15:8]) ? profile[20:16] : profile[25:21];

    key          = '0;
    key[31:0]    = fields[0] ? descriptor[31:0]   : 32'd0;
    key[63:32]   = fields[1] ? descriptor[63:32]  : 32'd0;
    key[79:64]   = fields[2] ? descriptor[79:64]  : 16'd0;
    key[95:80]   = fields[3] ? descriptor[95:80]  : 16'd0;
    key[103:96]  = fields[4] ? descriptor[103:96] : 8'd0;
    key[107:104] = descriptor[131:128];
    return key;
  endfunction

  function automatic desc_t make_descriptor(input logic [103:0] tuple, input logic [7:0] flags,
                                            input logic [15:0] length, input logic [3:0] profile,
                                            input logic [27:0] reserved);
    return {reserved, profile, length, flags, tuple};
  endfunction

  // ------------------------------------------------------------------------
  // Partition
  // ------------------------------------------------------------------------

  class sfr_pipe_model;

    int rows;

    // configuration
    bit          admit;
    logic [31:0] gen_seed_lo;
    logic [31:0] gen_seed_hi;
    bit          seed_pending;
    logic [31:0] hash_seed_shadow [MAX_ROWS];
    logic [31:0] hash_seed        [MAX_ROWS];
    logic [31:0] profile_shadow   [PROFILES];
    logic [31:0] profile          [PROFILES];

    // state
    logic [63:0] generator;
    bit          parity;
    logic [31:0] lane       [MAX_ROWS][LANES];
    bit          word_valid [MAX_ROWS][WORDS];

    // Candidate credits are spent and returned by the caller, because the
    // top decides when one comes back.
    int          credits;

    // counters
    logic [31:0] desc_count;
    logic [31:0] cand_sent;
    logic [31:0] cand_drop_credit;
    logic [31:0] epoch_changes;

    function new(int rows_in = 4);
      rows = rows_in;
      reset();
    endfunction

    function void reset();
      admit        = 0;
      gen_seed_lo  = '0;
      gen_seed_hi  = '0;
      seed_pending = 0;
      for (int row = 0; row < MAX_ROWS; row++) begin
        hash_seed_shadow[row] = 32'(row) * HASH_SEED_STEP;
        hash_seed[row]        = hash_seed_shadow[row];
        for (int word = 0; word < WORDS; word++)
          word_valid[row][word] = 0;
      end
      for (int index = 0; index < PROFILES; index++) begin
        profile_shadow[index] = PROFILE_RESET;
        profile[index]        = PROFILE_RESET;
      end
      generator        = GEN_SEED_ZERO;
      parity           = 0;
      credits          = CREDITS;
      desc_count       = '0;
      cand_sent        = '0;
      cand_drop_credit = '0;
      epoch_changes    = '0;
    endfunction

    // every stage switches together, as no descriptor straddles the marker here
    function void epoch_change();
      logic [63:0] seed;
      for (int row = 0; row < MAX_ROWS; row++) begin
        hash_seed[row] = hash_seed_shadow[row];
        for (int word = 0; word < WORDS; word++)
          word_valid[row][word] = 0;
      end
      for (int index = 0; index < PROFILES; index++)
        profile[index] = profile_shadow[index];
      if (seed_pending) begin
        seed         = {gen_seed_hi, gen_seed_lo};
        generator    = (seed == 0) ? GEN_SEED_ZERO : seed;
        seed_pending = 0;
      end
      parity        = !parity;
      epoch_changes = epoch_changes + 1;
    endfunction

    function key_t key_of(desc_t descriptor);
      return select_key(descriptor, profile[descriptor[131:128]]);
    endfunction

    function logic [31:0] row_hash(key_t key, int row);
      return lookup3(key, hash_seed[row]);
    endfunction

    function logic [31:0] lane_value(int row, logic [31:0] hash);
      if (!word_valid[row][hash[9:2]])
        return '0;
      return lane[row][hash[9:0]];
    endfunction

    // the sample that a descriptor would give, without taking it
    function sample_t peek(desc_t descriptor);
      sample_t     sample;
      logic [31:0] hash;
      logic [32:0] sum;
      logic [31:0] updated;
      logic [63:0] next_state;

      sample.key      = key_of(descriptor);
      sample.estimate = '1;
      for (int row = 0; row < rows; row++) begin
        hash    = row_hash(sample.key, row);
        sum     = 33'(lane_value(row, hash)) + 33'(descriptor[127:112]);
        updated = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        if (row == 0)
          sample.hash0 = hash;
        if (updated < sample.estimate)
          sample.estimate = updated;
      end
      next_state  = xorshift(generator);
      sample.u    = next_state[63:40];
      sample.rank = rank_of(sample.estimate, sample.u);
      sample.parity = parity;
      return sample;
    endfunction

    function sample_t accept(desc_t descriptor);
      sample_t     sample;
      logic [31:0] hash;
      logic [32:0] sum;

      sample = peek(descriptor);
      for (int row = 0; row < rows; row++) begin
        hash = row_hash(sample.key, row);
        if (!word_valid[row][hash[9:2]]) begin
          for (int index = 0; index < 4; index++)
            lane[row][{hash[9:2], 2'(index)}] = '0;
          word_valid[row][hash[9:2]] = 1;
        end
        sum = 33'(lane[row][hash[9:0]]) + 33'(descriptor[127:112]);
        lane[row][hash[9:0]] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      end
      generator  = xorshift(generator);
      desc_count = desc_count + 1;
      return sample;
    endfunction

    function bit is_candidate(sample_t sample, rank_t threshold);
      return admit && (sample.rank < threshold);
    endfunction

    function bit listed(logic [7:0] offset);
      if (offset <= P_GEN_SEED_HI)
        return 1;
      if (offset >= P_HASH_SEED && offset < P_HASH_SEED + 8'(rows))
        return 1;
      if (offset >= P_KEY_PROFILE && offset < P_KEY_PROFILE + 8'(PROFILES))
        return 1;
      return offset >= P_DESC_COUNT && offset <= P_EPOCH_CHANGES;
    endfunction

    function void write(logic [7:0] offset, logic [31:0] data);
      if (offset == P_CONTROL)
        admit = data[0];
      else if (offset == P_GEN_SEED_LO) begin
        gen_seed_lo  = data;
        seed_pending = 1;
      end else if (offset == P_GEN_SEED_HI) begin
        gen_seed_hi  = data;
        seed_pending = 1;
      end else if (offset >= P_HASH_SEED && offset < P_HASH_SEED + 8'(rows))
        hash_seed_shadow[offset - P_HASH_SEED] = data;
      else if (offset >= P_KEY_PROFILE && offset < P_KEY_PROFILE + 8'(PROFILES))
        profile_shadow[offset - P_KEY_PROFILE] = data & PROFILE_MASK;
    endfunction

    function logic [31:0] read(logic [7:0] offset);
      if (offset == P_CONTROL)
        return {31'd0, admit};
      if (offset == P_STATUS)
        return {29'd0, credits == 0, seed_pending, parity};
      if (offset == P_GEN_SEED_LO)
        return gen_seed_lo;
      if (offset == P_GEN_SEED_HI)
        return gen_seed_hi;
      if (offset >= P_HASH_SEED && offset < P_HASH_SEED + 8'(rows))
        return hash_seed_shadow[offset - P_HASH_SEED];
      if (offset >= P_KEY_PROFILE && offset < P_KEY_PROFILE + 8'(PROFILES))
        return profile_shadow[offset - P_KEY_PROFILE];
      case (offset)
        P_DESC_COUNT:       return desc_count;
        P_CAND_SENT:        return cand_sent;
        P_CAND_DROP_CREDIT: return cand_drop_credit;
        P_EPOCH_CHANGES:    return epoch_changes;
        default:            return '0;
      endcase
    endfunction

  endclass

  // ------------------------------------------------------------------------
  // Top: flow engine, index, overflow table, heap, records, registers
  // ------------------------------------------------------------------------

  class sfr_top_model;

    // registers
    logic [31:0] epoch_length;
    logic [31:0] epoch_count;
    bit          parity;
    logic [31:0] cand_received;
    logic [31:0] cand_stale;
    logic [31:0] held_updates;
    logic [31:0] held_discarded;
    logic [31:0] inserts;
    logic [31:0] drop_rank;
    logic [31:0] drop_busy;
    logic [31:0] drop_full;
    logic [31:0] exported;

    // residency index and overflow table
    bit          way_valid [SETS][WAYS];
    logic [7:0]  way_tag   [SETS][WAYS];
    logic [7:0]  way_slot  [SETS][WAYS];
    bit          overflow_valid [OVERFLOW_ENTRIES];
    logic [7:0]  overflow_set   [OVERFLOW_ENTRIES];
    logic [7:0]  overflow_tag   [OVERFLOW_ENTRIES];
    logic [7:0]  overflow_slot  [OVERFLOW_ENTRIES];

    // record table, record counters, held flags
    flow_key_t   record_key      [SLOTS];
    logic [7:0]  record_set      [SLOTS];
    bit          record_overflow [SLOTS];
    int          record_location [SLOTS];
    logic [31:0] record_estimate [SLOTS];
    longint      record_cycle    [SLOTS];
    bit          held            [SLOTS];

    // heap, node 1 is the root
    rank_t       heap_rank [HEAP_NODES + 1];
    logic [7:0]  heap_slot [HEAP_NODES + 1];

    // outcome of the last candidate
    int          last_slot;
    int          last_evicted;

    function new();
      reset();
    endfunction

    function void reset();
      epoch_length   = EPOCH_LENGTH_RESET;
      epoch_count    = '0;
      parity         = 0;
      cand_received  = '0;
      cand_stale     = '0;
      held_updates   = '0;
      held_discarded = '0;
      inserts        = '0;
      drop_rank      = '0;
      drop_busy      = '0;
      drop_full      = '0;
      exported       = '0;
      clear_flows();
    endfunction

    function void clear_flows();
      for (int set = 0; set < SETS; set++)
        for (int way = 0; way < WAYS; way++)
          way_valid[set][way] = 0;
      for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++)
        overflow_valid[entry] = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        held[slot] = 0;
      for (int node = 1; node <= HEAP_NODES; node++) begin
        heap_rank[node] = RANK_EMPTY;
        heap_slot[node] = 8'(node - 1);
      end
    endfunction

    // after the export: counted, cleared, parity toggled
    function void epoch_start();
      epoch_count = epoch_count + 1;
      parity      = !parity;
      clear_flows();
    endfunction

    function rank_t root_rank();
      return heap_rank[1];
    endfunction

    function int held_count();
      int count = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        count += held[slot];
      return count;
    endfunction

    function int overflow_used();
      int count = 0;
      for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++)
        count += overflow_valid[entry];
      return count;
    endfunction

    static function logic [7:0] set_of(int pipe, logic [31:0] hash0);
      return hash0[7:0] ^ {4{2'(pipe)}};
    endfunction

    static function logic [7:0] tag_of(int pipe, logic [31:0] hash0);
      return hash0[15:8] ^ {4{2'(pipe)}};
    endfunction

    // slot that holds the flow, or -1
    function int find(flow_key_t key, logic [7:0] set, logic [7:0] tag);
      int slot;
      for (int way = 0; way < WAYS; way++)
        if (way_valid[set][way] && way_tag[set][way] == tag) begin
          slot = way_slot[set][way];
          if (record_key[slot] == key)
            return slot;
        end
      for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++)
        if (overflow_valid[entry] && overflow_set[entry] == set && overflow_tag[entry] == tag) begin
          slot = overflow_slot[entry];
          if (record_key[slot] == key)
            return slot;
        end
      return -1;
    endfunction

    function void sift_down(rank_t rank, logic [7:0] slot);
      int hole = 1;
      int child;
      forever begin
        child = 2 * hole;
        if (child > HEAP_NODES)
          break;
        if (child + 1 <= HEAP_NODES && heap_rank[child + 1] > heap_rank[child])
          child = child + 1;
        if (heap_rank[child] > rank) begin
          heap_rank[hole] = heap_rank[child];
          heap_slot[hole] = heap_slot[child];
          hole = child;
        end else
          break;
      end
      heap_rank[hole] = rank;
      heap_slot[hole] = slot;
    endfunction

    // busy: an insert was in progress when the index was read
    function outcome_e candidate(int pipe, cand_t cand, longint cycle, bit busy = 0);
      flow_key_t  key;
      logic [7:0] set;
      logic [7:0] tag;
      int         slot;
      bit         evicting;
      bit         evicted_overflow;
      logic [7:0] evicted_set;
      int         evicted_location;
      int         new_way;
      int         new_entry;

      cand_received = cand_received + 1;
      last_slot     = -1;
      last_evicted  = 0;
      if (cand.parity != parity) begin
        cand_stale = cand_stale + 1;
        return OUT_STALE;
      end

      key  = {2'(pipe), cand.key};
      set  = set_of(pipe, cand.hash0);
      tag  = tag_of(pipe, cand.hash0);
      slot = find(key, set, tag);

      // held flow
      if (slot >= 0) begin
        last_slot = slot;
        held_updates = held_updates + 1;
        record_estimate[slot] = cand.estimate;
        record_cycle[slot]    = cycle;
        return OUT_HELD;
      end

      // new flow
      if (!(cand.rank < heap_rank[1])) begin
        drop_rank = drop_rank + 1;
        return OUT_DROP_RANK;
      end
      if (busy) begin
        drop_busy = drop_busy + 1;
        return OUT_DROP_BUSY;
      end

      slot     = heap_slot[1];
      evicting = held[slot];
      if (evicting) begin
        evicted_set      = record_set[slot];
        evicted_overflow = record_overflow[slot];
        evicted_location = record_location[slot];
      end

      // location: a free way first, then a free overflow entry
      new_way = -1;
      for (int way = 0; way < WAYS && new_way < 0; way++)
        if (!way_valid[set][way] ||
            (evicting && !evicted_overflow && evicted_set == set && evicted_location == way))
          new_way = way;
      new_entry = -1;
      if (new_way < 0)
        for (int entry = 0; entry < OVERFLOW_ENTRIES && new_entry < 0; entry++)
          if (!overflow_valid[entry] || (evicting && evicted_overflow && evicted_location == entry))
            new_entry = entry;
      if (new_way < 0 && new_entry < 0) begin
        drop_full = drop_full + 1;
        return OUT_DROP_FULL;
      end

      // evicted location cleared
      if (evicting) begin
        if (evicted_overflow)
          overflow_valid[evicted_location] = 0;
        else
          way_valid[evicted_set][evicted_location] = 0;
      end

      // new location written
      record_key[slot]      = key;
      record_set[slot]      = set;
      record_overflow[slot] = (new_way < 0);
      if (new_way >= 0) begin
        record_location[slot]    = new_way;
        way_valid[set][new_way]  = 1;
        way_tag[set][new_way]    = tag;
        way_slot[set][new_way]   = slot[7:0];
      end else begin
        record_location[slot]     = new_entry;
        overflow_valid[new_entry] = 1;
        overflow_set[new_entry]   = set;
        overflow_tag[new_entry]   = tag;
        overflow_slot[new_entry]  = slot[7:0];
      end
      record_estimate[slot] = cand.estimate;
      record_cycle[slot]    = cycle;
      held[slot]            = 1;
      inserts               = inserts + 1;
      last_slot             = slot;
      last_evicted          = evicting;

      sift_down(cand.rank, slot[7:0]);
      return OUT_INSERT;
    endfunction

    // the records of the epoch in slot order; time_seen is left to the caller
    function void export_records(ref record_t records[$], ref longint cycles[$]);
      record_t record;
      records.delete();
      cycles.delete();
      for (int slot = 0; slot < SLOTS; slot++)
        if (held[slot]) begin
          record.key       = record_key[slot];
          record.estimate  = record_estimate[slot];
          record.time_seen = '0;
          record.slot      = 8'(slot);
          record.epoch     = epoch_count[9:0];
          records.push_back(record);
          cycles.push_back(record_cycle[slot]);
        end
      exported = exported + 32'(records.size());
    endfunction

    function void write(logic [15:0] address, logic [31:0] data);
      if (address == A_EPOCH_LENGTH)
        epoch_length = (data < EPOCH_LENGTH_MIN) ? EPOCH_LENGTH_MIN : data;
    endfunction

    // EPOCH_TIME and the transient STATUS bits 1 to 4 are the caller's to judge
    function logic [31:0] read(logic [15:0] address);
      case (address)
        A_ID:             return ID_VALUE;
        A_EPOCH_LENGTH:   return epoch_length;
        A_STATUS:         return {15'd0, 9'(held_count()), 7'd0, parity};
        A_EPOCH_COUNT:    return epoch_count;
        A_CAND_RECEIVED:  return cand_received;
        A_CAND_STALE:     return cand_stale;
        A_HELD_UPDATES:   return held_updates;
        A_HELD_DISCARDED: return held_discarded;
        A_INSERTS:        return inserts;
        A_DROP_RANK:      return drop_rank;
        A_DROP_BUSY:      return drop_busy;
        A_DROP_FULL:      return drop_full;
        A_OVERFLOW_USED:  return 32'(overflow_used());
        A_EXPORTED:       return exported;
        default:          return '0;
      endcase
    endfunction

  endclass

endpackage
