// ============================================================================
// sfr_tb_pkg.sv   Random source and flow records of the testbench
// ============================================================================

package sfr_tb_pkg;

  import sfr_model_pkg::*;

  // ------------------------------------------------------------------------
  // Random source: xorshift64*, the same sequence in every simulator
  // ------------------------------------------------------------------------

  class sfr_random;

    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h5DEE_CE66_D1CE_4E5B;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next64());
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] next32();
      logic [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // uniform in 0 .. limit - 1
    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // skewed towards low indices, for heavy and light flows
    function int skewed(int limit);
      logic [63:0] first;
      logic [63:0] second;
      first  = 64'(next32());
      second = 64'(next32());
      return int'((first * second >> 32) * 64'(limit) >> 32);
    endfunction

  endclass

  // ------------------------------------------------------------------------
  // Flows
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]   profile;
    logic [7:0]   flags;
    logic [103:0] tuple;
  } flow_t;

  function automatic flow_t random_flow(sfr_random random, logic [7:0] tag);
    flow_t flow;
    flow.tuple[31:0]   = {tag, random.next32() & 32'h00FF_FFFF};
    flow.tuple[63:32]  = random.next32();
    flow.tuple[79:64]  = 16'(random.next32());
    flow.tuple[95:80]  = 16'(random.next32());
    flow.tuple[103:96] = random.chance(70) ? 8'd6 : 8'd17;
    flow.flags         = 8'(random.next32());
    flow.profile       = 4'd0;
    return flow;
  endfunction

  function automatic flow_t flow_of(desc_t descriptor);
    flow_t flow;
    flow.profile = descriptor[131:128];
    flow.flags   = descriptor[111:104];
    flow.tuple   = descriptor[103:0];
    return flow;
  endfunction

  function automatic desc_t flow_descriptor(flow_t flow, logic [15:0] length, sfr_random random);
    return make_descriptor(flow.tuple, flow.flags, length, flow.profile, 28'(random.next32()));
  endfunction

  // ------------------------------------------------------------------------
  // Flows with a chosen hash
  // ------------------------------------------------------------------------

  // lookup3's mix and final are invertible, so for any hash, seed and key
  // word 3 every choice of the final a and b gives one key of words 0 to 2
  function automatic logic [95:0] words_for_hash(logic [31:0] hash, logic [31:0] seed,
                                                 logic [31:0] word3, logic [31:0] final_a,
                                                 logic [31:0] final_b);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] start;

    a = final_a;
    b = final_b;
    c = hash;

    // final, undone
    c = c + rotate(b, 24);  c = c ^ b;
    b = b + rotate(a, 14);  b = b ^ a;
    a = a + rotate(c, 4);   a = a ^ c;
    c = c + rotate(b, 16);  c = c ^ b;
    b = b + rotate(a, 25);  b = b ^ a;
    a = a + rotate(c, 11);  a = a ^ c;
    c = c + rotate(b, 14);  c = c ^ b;
    a = a - word3;

    // mix, undone
    b = b - a;  c = c ^ rotate(b, 4);   c = c + b;
    a = a - c;  b = b ^ rotate(a, 19);  b = b + a;
    c = c - b;  a = a ^ rotate(c, 16);  a = a + c;
    b = b - a;  c = c ^ rotate(b, 8);   c = c + b;
    a = a - c;  b = b ^ rotate(a, 6);   b = b + a;
    c = c - b;  a = a ^ rotate(c, 4);   a = a + c;

    start = LOOKUP3_INIT + seed;
    return {c - start, b - start, a - start};
  endfunction

  // The state before one step of the partition's xorshift generator
  function automatic logic [63:0] xorshift_before(logic [63:0] state);
    logic [63:0] value;

    value = state;
    for (int shift = 17; shift < 64; shift += 17)
      value = state ^ (value << 17);
    state = value;
    for (int shift = 7; shift < 64; shift += 7)
      value = state ^ (value >> 7);
    state = value;
    for (int shift = 13; shift < 64; shift += 13)
      value = state ^ (value << 13);
    return value;
  endfunction

  // A flow of profile 0 at its reset value whose hash under the seed is the one given
  function automatic flow_t flow_with_hash(sfr_random random, logic [31:0] hash, logic [31:0] seed);
    flow_t flow;
    flow.profile       = 4'd0;
    flow.flags         = 8'(random.next32());
    flow.tuple[103:96] = random.chance(70) ? 8'd6 : 8'd17;
    flow.tuple[95:0]   = words_for_hash(hash, seed, {20'd0, flow.profile, flow.tuple[103:96]},
                                        random.next32(), random.next32());
    return flow;
  endfunction

  function automatic int packet_length(sfr_random random);
    int pick;
    pick = random.below(100);
    if (pick < 40)
      return random.range(40, 128);
    if (pick < 80)
      return random.range(129, 1500);
    if (pick < 97)
      return random.range(1501, 9216);
    return random.range(9217, 65535);
  endfunction

  // ------------------------------------------------------------------------
  // What one flow showed in one epoch, for the checks of loaded runs
  // ------------------------------------------------------------------------

  class flow_history;
    logic [31:0] estimates [$];
    longint      cycles    [$];
    bit          exported;

    function void add(logic [31:0] estimate, longint cycle);
      estimates.push_back(estimate);
      cycles.push_back(cycle);
    endfunction

    // a descriptor with this estimate whose update fits the time seen
    function bit explains(logic [31:0] estimate, longint time_seen, longint start_low,
                          longint start_high, int latency_min, int latency_max);
      foreach (estimates[index])
        if (estimates[index] == estimate &&
            time_seen >= cycles[index] + latency_min - start_high &&
            time_seen <= cycles[index] + latency_max - start_low)
          return 1;
      return 0;
    endfunction

    function bit has_estimate(logic [31:0] estimate);
      foreach (estimates[index])
        if (estimates[index] == estimate)
          return 1;
      return 0;
    endfunction
  endclass

endpackage
