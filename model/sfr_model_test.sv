// ============================================================================
// sfr_model_test.sv   Unit tests of the reference model
// ============================================================================

module sfr_model_test;

  import sfr_model_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void check(string name, logic [127:0] seen, logic [127:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: seen %0h, expected %0h", name, seen, expected);
    end
  endfunction

  function automatic desc_t descriptor(logic [31:0] source, logic [31:0] destination,
                                       logic [15:0] source_port, logic [15:0] destination_port,
                                       logic [7:0] protocol, logic [7:0] flags,
                                       logic [15:0] length, logic [3:0] profile);
    return make_descriptor({protocol, destination_port, source_port, destination, source},
                           flags, length, profile, 28'hABCDEF1);
  endfunction

  // ------------------------------------------------------------------------
  // Rank, the six estimates of the review with chosen u
  // ------------------------------------------------------------------------

  task automatic test_rank();
    logic [31:0] estimates [6] = '{32'h0, 32'h1, 32'h1_0000, 32'h100_0000, 32'h8000_0000, 32'hFFFF_FFFF};
    logic [23:0] us        [4] = '{24'h00_0001, 24'h80_0000, 24'hFF_FFFF, 24'h9E_3779};
    // rows: estimate, columns: u
    logic [23:0] expected [6][4] = '{
      '{24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF},
      '{24'h840000, 24'hE00000, 24'hE3FFFF, 24'hE0F1BB},
      '{24'h440000, 24'hA00000, 24'hA3FFFF, 24'hA0F1BB},
      '{24'h240000, 24'h800000, 24'h83FFFF, 24'h80F1BB},
      '{24'h080000, 24'h640000, 24'h67FFFF, 24'h64F1BB},
      '{24'h040200, 24'h600200, 24'h6401FF, 24'h60F433}};

    for (int e = 0; e < 6; e++)
      for (int k = 0; k < 4; k++)
        check($sformatf("rank of u %06h over %08h", us[k], estimates[e]),
              128'(rank_of(estimates[e], us[k])), 128'(expected[e][k]));

    // u of zero gives rank zero for any nonzero estimate
    check("rank of u 0 over 1", 128'(rank_of(32'h1, 24'h0)), 128'h0);
    check("rank of u 0 over 2^32-1", 128'(rank_of(32'hFFFF_FFFF, 24'h0)), 128'h0);

    // a typical packet, and the ordering across 2^24
    check("rank of u 5A5A5A over 1500", 128'(rank_of(32'd1500, 24'h5A_5A5A)), 128'hB3B5C6);
    check("rank of u 9E3779 over 2^24-1", 128'(rank_of(32'hFF_FFFF, 24'h9E_3779)), 128'h80F433);
    check("rank falls as the estimate grows past 2^24",
          128'(rank_of(32'h100_0000, 24'h9E_3779) < rank_of(32'hFF_FFFF, 24'h9E_3779)), 128'h1);
  endtask

  // ------------------------------------------------------------------------
  // Generator sequence
  // ------------------------------------------------------------------------

  task automatic test_generator();
    logic [63:0] from_default [4] = '{64'hDC1B77AE0BF34DAD, 64'h64F0EEB9026E6076,
                                      64'h7B07CE91E5906136, 64'h305F050C368DCC74};
    logic [63:0] from_one [3] = '{64'h0000000040822041, 64'h100041060C011441, 64'h9B1E842F6E862629};
    logic [63:0] state;

    state = GEN_SEED_ZERO;
    for (int step = 0; step < 4; step++) begin
      state = xorshift(state);
      check($sformatf("generator step %0d from the zero-seed value", step + 1), 128'(state),
            128'(from_default[step]));
    end
    state = 64'd1;
    for (int step = 0; step < 3; step++) begin
      state = xorshift(state);
      check($sformatf("generator step %0d from 1", step + 1), 128'(state), 128'(from_one[step]));
    end
  endtask

  // ------------------------------------------------------------------------
  // Hash
  // ------------------------------------------------------------------------

  task automatic test_hash();
    key_t tuple_key;
    tuple_key = {4'h5, 8'h06, 16'h01BB, 16'hC350, 32'h0A00_0002, 32'hC0A8_0101};
    check("lookup3 zero key, seed 0", 128'(lookup3('0, 32'h0)), 128'hBAF9078C);
    check("lookup3 zero key, seed 4", 128'(lookup3('0, 32'h78DD_E6E4)), 128'h2E3249CA);
    check("lookup3 ones key, seed 1", 128'(lookup3('1, 32'h9E37_79B9)), 128'h8F91D048);
    check("lookup3 counting key", 128'(lookup3(108'h123456789ABCDEF001122334455, 32'h1234_5678)),
          128'hA258E39E);
    check("lookup3 5-tuple key, seed 0", 128'(lookup3(tuple_key, 32'h0)), 128'h4880E09C);
    check("lookup3 5-tuple key, seed 3", 128'(lookup3(tuple_key, 32'hDAA6_6D2B)), 128'h5DCCA43D);
  endtask

  // ------------------------------------------------------------------------
  // Key select
  // ------------------------------------------------------------------------

  task automatic test_key_select();
    desc_t descriptor_syn;
    key_t  key;

    descriptor_syn = descriptor(32'hC0A8_0101, 32'h0A00_0002, 16'hC350, 16'h01BB, 8'h06, 8'h02,
                                16'd60, 4'h5);
    key = select_key(descriptor_syn, PROFILE_RESET);
    check("reset profile keeps the 5-tuple and adds the profile", 128'(key),
          128'({4'h5, 8'h06, 16'h01BB, 16'hC350, 32'h0A00_0002, 32'hC0A8_0101}));

    // SYN alone keeps the source address, anything else the destination pair
    key = select_key(descriptor_syn, {6'd0, 5'b01010, 5'b00001, 8'h02, 8'h12});
    check("flag test passes", 128'(key), 128'({4'h5, 72'd0, 32'hC0A8_0101}));
    descriptor_syn[111:104] = 8'h12;
    key = select_key(descriptor_syn, {6'd0, 5'b01010, 5'b00001, 8'h02, 8'h12});
    check("flag test fails", 128'(key),
          128'({4'h5, 8'h00, 16'h01BB, 16'h0000, 32'h0A00_0002, 32'h0}));
  endtask

  // ------------------------------------------------------------------------
  // Partition: counting, saturation, epoch change, shadows
  // ------------------------------------------------------------------------

  task automatic test_pipe();
    sfr_pipe_model pipe;
    sample_t       sample;
    desc_t         flow;
    logic [31:0]   hash;

    pipe = new(4);
    flow = descriptor(32'h0101_0101, 32'h0202_0202, 16'd1000, 16'd80, 8'd6, 8'h10, 16'd1500, 4'd0);

    sample = pipe.accept(flow);
    check("first estimate is the length", 128'(sample.estimate), 128'd1500);
    check("first u", 128'(sample.u), 128'hDC1B77);
    check("first rank", 128'(sample.rank), 128'(rank_of(32'd1500, 24'hDC1B77)));
    check("row-0 hash", 128'(sample.hash0), 128'(lookup3(sample.key, 32'h0)));
    sample = pipe.accept(flow);
    check("second estimate adds", 128'(sample.estimate), 128'd3000);
    check("second u", 128'(sample.u), 128'h64F0EE);

    // saturation in every row
    for (int row = 0; row < 4; row++) begin
      hash = pipe.row_hash(sample.key, row);
      pipe.lane[row][hash[9:0]] = 32'hFFFF_FF00;
    end
    sample = pipe.accept(flow);
    check("estimate saturates", 128'(sample.estimate), 128'hFFFF_FFFF);

    // shadows wait for the epoch change
    pipe.write(P_HASH_SEED + 8'd1, 32'h1234_5678);
    pipe.write(P_KEY_PROFILE + 8'd3, 32'hFFFF_FFFF);
    pipe.write(P_GEN_SEED_LO, 32'd0);
    check("shadow seed reads back", 128'(pipe.read(P_HASH_SEED + 8'd1)), 128'h1234_5678);
    check("profile reserved bits read zero", 128'(pipe.read(P_KEY_PROFILE + 8'd3)), 128'h03FF_FFFF);
    check("seed pending", 128'(pipe.read(P_STATUS)), 128'h2);
    check("working seed unchanged", 128'(pipe.hash_seed[1]), 128'h9E37_79B9);
    check("unlisted row seed reads zero", 128'(pipe.read(P_HASH_SEED + 8'd4)), 128'h0);

    pipe.epoch_change();
    check("working seed loaded", 128'(pipe.hash_seed[1]), 128'h1234_5678);
    check("status after the change", 128'(pipe.read(P_STATUS)), 128'h1);
    pipe.credits = 1;
    check("one credit left", 128'(pipe.read(P_STATUS)), 128'h1);
    pipe.credits = 0;
    check("no credit", 128'(pipe.read(P_STATUS)), 128'h5);
    pipe.credits = CREDITS;
    sample = pipe.accept(flow);
    check("sketch cleared by the change", 128'(sample.estimate), 128'd1500);
    check("zero seed replaced", 128'(sample.u), 128'hDC1B77);
    check("parity carried", 128'(sample.parity), 128'h1);
    check("descriptors counted", 128'(pipe.read(P_DESC_COUNT)), 128'd4);
    check("changes counted", 128'(pipe.read(P_EPOCH_CHANGES)), 128'd1);

    // a zero length on a fresh flow gives the empty rank
    flow[127:112] = 16'd0;
    flow[31:0]    = 32'h0909_0909;
    sample = pipe.accept(flow);
    check("zero estimate has the empty rank", 128'(sample.rank), 128'(RANK_EMPTY));
  endtask

  // ------------------------------------------------------------------------
  // Top: fill, held, drops, eviction, overflow table, export
  // ------------------------------------------------------------------------

  function automatic cand_t cand(logic [107:0] key, logic [31:0] hash0, rank_t rank,
                                 logic [31:0] estimate, bit parity = 0);
    cand_t value;
    value.key      = key;
    value.hash0    = hash0;
    value.rank     = rank;
    value.estimate = estimate;
    value.parity   = parity;
    return value;
  endfunction

  task automatic test_top();
    sfr_top_model top;
    outcome_e     outcome;
    record_t      records[$];
    longint       cycles[$];
    rank_t        ranks[$];
    rank_t        worst;
    rank_t        rank;
    int           held_ranks;

    top = new();

    // empty nodes are taken in slot order
    outcome = top.candidate(0, cand(108'd1, 32'h0000_0101, 24'h100, 32'd10), 100);
    check("first flow inserted", 128'(outcome), 128'(OUT_INSERT));
    check("first slot", 128'(top.last_slot), 128'd0);
    outcome = top.candidate(0, cand(108'd2, 32'h0000_0202, 24'h200, 32'd10), 200);
    check("second slot", 128'(top.last_slot), 128'd1);
    outcome = top.candidate(0, cand(108'd1, 32'h0000_0101, 24'h050, 32'd20), 300);
    check("same flow held", 128'(outcome), 128'(OUT_HELD));
    check("held estimate kept", 128'(top.record_estimate[0]), 128'd20);

    // the pipe number separates flows with equal keys and seeds
    outcome = top.candidate(1, cand(108'd1, 32'h0000_0101, 24'h100, 32'd10), 400);
    check("same key on another pipe is new", 128'(outcome), 128'(OUT_INSERT));
    check("pipe folded into the set", 128'(top.record_set[top.last_slot]), 128'h54);

    // stale parity
    outcome = top.candidate(0, cand(108'd3, 32'h0000_0303, 24'h100, 32'd10, 1), 500);
    check("stale candidate", 128'(outcome), 128'(OUT_STALE));

    // three flows in one set: the third goes to the overflow table
    outcome = top.candidate(2, cand(108'd10, 32'h0000_1177, 24'h300, 32'd5), 600);
    outcome = top.candidate(2, cand(108'd11, 32'h0000_2277, 24'h300, 32'd5), 700);
    outcome = top.candidate(2, cand(108'd12, 32'h0000_3377, 24'h300, 32'd5), 800);
    check("third flow of a set inserted", 128'(outcome), 128'(OUT_INSERT));
    check("overflow entry used", 128'(top.read(A_OVERFLOW_USED)), 128'd1);
    outcome = top.candidate(2, cand(108'd12, 32'h0000_3377, 24'h300, 32'd6), 900);
    check("overflow flow held", 128'(outcome), 128'(OUT_HELD));

    // equal set and tag, told apart by the key
    outcome = top.candidate(3, cand(108'd20, 32'h0000_44FF, 24'h300, 32'd5), 1000);
    outcome = top.candidate(3, cand(108'd21, 32'h0000_44FF, 24'h300, 32'd5), 1100);
    check("tag twin inserted", 128'(outcome), 128'(OUT_INSERT));
    outcome = top.candidate(3, cand(108'd21, 32'h0000_44FF, 24'h300, 32'd9), 1200);
    check("tag twin held", 128'(outcome), 128'(OUT_HELD));
    check("tag twin estimate", 128'(top.record_estimate[top.last_slot]), 128'd9);

    // busy and full
    outcome = top.candidate(0, cand(108'd30, 32'h0000_0505, 24'h300, 32'd5), 1300, 1);
    check("busy drop", 128'(outcome), 128'(OUT_DROP_BUSY));
    for (int entry = 0; entry < 47; entry++)
      outcome = top.candidate(2, cand(108'd100 + 108'(entry), 32'h0000_0077 + 32'((entry + 4) << 8),
                                      24'h300, 32'd5), 1400 + entry);
    check("overflow table full", 128'(top.read(A_OVERFLOW_USED)), 128'd48);
    outcome = top.candidate(2, cand(108'd200, 32'h0000_FF77, 24'h300, 32'd5), 1500);
    check("set and table full", 128'(outcome), 128'(OUT_DROP_FULL));
    check("nothing changed on a full drop", 128'(top.held_count()), 128'd55);

    // export in slot order
    top.export_records(records, cycles);
    check("records exported", 128'(records.size()), 128'd55);
    check("first record slot", 128'(records[0].slot), 128'd0);
    check("first record key", 128'(records[0].key), 128'd1);
    check("first record estimate", 128'(records[0].estimate), 128'd20);
    check("first record cycle", 128'(cycles[0]), 128'd300);
    check("third record key has the pipe", 128'(records[2].key), 128'({2'd1, 108'd1}));
    check("epoch number", 128'(records[0].epoch), 128'd0);
    top.epoch_start();
    check("cleared by the epoch", 128'(top.held_count()), 128'd0);
    check("parity toggled", 128'(top.read(A_STATUS)), 128'h1);
    check("epochs counted", 128'(top.read(A_EPOCH_COUNT)), 128'd1);
    check("counts kept", 128'(top.read(A_INSERTS)), 128'd55);

    // 2,000 new flows: the 256 lowest ranks stay, less those refused for a full set
    top.reset();
    for (int flow = 0; flow < 2000; flow++) begin
      rank = 24'((flow * 7919 + 13) % 1000003) + 24'd1;
      outcome = top.candidate(flow % 4, cand(108'(flow), lookup3(108'(flow), 32'd0), rank, 32'd100),
                              longint'(flow));
      if (outcome != OUT_DROP_FULL)
        ranks.push_back(rank);
    end
    ranks.sort();
    worst = ranks[255];
    held_ranks = 0;
    for (int node = 1; node <= HEAP_NODES; node++)
      held_ranks += (top.heap_rank[node] <= worst);
    check("heap holds the 256 lowest ranks", 128'(held_ranks), 128'd256);
    check("root is the largest kept rank", 128'(top.root_rank()), 128'(worst));
    check("outcomes add up", 128'(top.inserts + top.drop_rank + top.drop_full), 128'd2000);
    check("some sets were full", 128'(top.drop_full > 0), 128'd1);
    for (int node = 2; node <= HEAP_NODES; node++)
      if (top.heap_rank[node] > top.heap_rank[node / 2]) begin
        check("heap order", 128'(node), 128'd0);
        break;
      end
  endtask

  // ------------------------------------------------------------------------
  // Heap tie order: empty slots fill in slot order
  // ------------------------------------------------------------------------

  task automatic test_heap_fill();
    sfr_top_model top;
    outcome_e     outcome;
    int           first_slots[4];
    bit           taken[SLOTS];
    int           distinct;

    top      = new();
    distinct = 0;
    for (int flow = 0; flow < 256; flow++) begin
      outcome = top.candidate(flow % 4, cand(108'(flow + 1), lookup3(108'(flow), 32'd1), 24'h10_0000 - 24'(flow),
                                             32'd1), 0);
      if (flow < 4)
        first_slots[flow] = top.last_slot;
      if (outcome == OUT_INSERT && !taken[top.last_slot]) begin
        taken[top.last_slot] = 1;
        distinct++;
      end
    end
    // the left child wins a tie, so the fill walks down the left spine
    check("first empty slot", 128'(first_slots[0]), 128'd0);
    check("second empty slot", 128'(first_slots[1]), 128'd1);
    check("third empty slot", 128'(first_slots[2]), 128'd3);
    check("fourth empty slot", 128'(first_slots[3]), 128'd7);
    check("256 distinct slots", 128'(distinct), 128'd256);
    check("threshold after the fill", 128'(top.root_rank()), 128'h10_0000);
  endtask

  initial begin
    test_rank();
    test_generator();
    test_hash();
    test_key_select();
    test_pipe();
    test_top();
    test_heap_fill();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
