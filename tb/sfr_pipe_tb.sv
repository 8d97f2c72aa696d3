// ============================================================================
// sfr_pipe_tb.sv   Self-checking testbench of one partition
// ============================================================================

module sfr_pipe_tb;

  import sfr_model_pkg::*;
  import sfr_tb_pkg::*;

  localparam int ROWS_USED      = 4;
  localparam int CAND_CYCLE     = 16;       // accepting edge to the edge that sends
  localparam int DRAIN          = 40;       // cycles for the pipeline to empty
  localparam int WATCHDOG       = 200000;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  logic         clk = 0;
  logic         rst_n = 0;
  longint       cycle = 0;
  real          period_ns;

  logic         desc_valid = 0;
  desc_t        desc_data = '0;
  logic         desc_ready;
  logic         cand_valid;
  cand_t        cand_data;
  logic         cand_credit = 0;
  logic [23:0]  thresh_rank = '1;
  logic         epoch_start = 0;
  logic         cfg_valid = 0;
  logic         cfg_write = 0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns * 0.3);
    forever #(period_ns / 2.0) clk = !clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  sfr_pipe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_credit (cand_credit),
    .thresh_rank (thresh_rank),
    .epoch_start (epoch_start),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string  test_name;
  longint seed;
  int     errors = 0;

  function automatic void mismatch(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %s seed %0d cycle %0d: %s", test_name, seed, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // ==========================================================================
  // Model and scoreboard state
  // ==========================================================================

  sfr_pipe_model model;
  sfr_random     random;

  desc_t       pending [$];
  int          valid_percent = 100;
  cand_t       expected [$];
  longint      expected_edge [$];

  // Credits are either returned one cycle after each candidate, which never
  // runs the partition out, or withheld from an idle start, where the first
  // four candidates are sent and the rest dropped. The bench switches only
  // while the pipeline is empty, so no credit is in flight at a switch.
  bit          returning = 1;
  int          starved_credits = 0;
  int          credits_owed = 0;
  int          credits_released = 0;

  // epoch change between the accepts at t+1 and t+2 of an epoch_start at t
  bit          epoch_request = 0;
  int          epoch_countdown = 0;

  // ranks sent so far, for a threshold that splits the traffic
  rank_t       sent_ranks [$];

  int          compared = 0;

  // configuration answer
  longint      rvalid_due = -1;

  // reset rules
  bit          rst_sampled = 0;
  int          out_of_reset = 0;
  int          reset_edges = 0;

  always @(posedge clk) begin
    rst_sampled <= rst_n;
    if (!rst_n)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;
  end

  function automatic void on_accept(desc_t descriptor);
    sample_t sample;
    cand_t   candidate;

    sample = model.accept(descriptor);
    if (!model.is_candidate(sample, thresh_rank))
      return;
    if (!returning) begin
      if (starved_credits == 0) begin
        model.cand_drop_credit = model.cand_drop_credit + 1;
        return;
      end
      starved_credits--;
    end
    candidate.parity   = sample.parity;
    candidate.hash0    = sample.hash0;
    candidate.rank     = sample.rank;
    candidate.estimate = sample.estimate;
    candidate.key      = sample.key;
    expected.push_back(candidate);
    expected_edge.push_back(cycle + 1 + CAND_CYCLE);
    sent_ranks.push_back(sample.rank);
    model.cand_sent = model.cand_sent + 1;
  endfunction

  function automatic string cand_text(cand_t candidate);
    return $sformatf("key %h estimate %0d rank %h hash %h parity %0d", candidate.key,
                     candidate.estimate, candidate.rank, candidate.hash0, candidate.parity);
  endfunction

  // ==========================================================================
  // Falling-edge driver and checks
  // ==========================================================================

  // Inputs change and outputs are read at the falling edge. A transfer seen
  // here completes at the next rising edge.
  always @(negedge clk) begin

    // descriptor readiness after reset
    if (!rst_sampled) begin
      out_of_reset = 0;
      if (desc_ready !== 1'b0)
        mismatch("desc_ready is not low while the partition is in reset");
    end else begin
      out_of_reset++;
      if (desc_ready !== 1'(out_of_reset % 2))
        mismatch($sformatf("desc_ready is %b in cycle %0d out of reset", desc_ready,
                           out_of_reset));
    end

    // candidates
    if (cand_valid === 1'b1) begin
      if (reset_edges >= 2)
        mismatch("cand_valid is high while the partition is in reset");
      else if (expected.size() == 0)
        mismatch($sformatf("unexpected candidate %s", cand_text(cand_data)));
      else begin
        if (cand_data !== expected[0])
          mismatch($sformatf("candidate %s, expected %s", cand_text(cand_data),
                             cand_text(expected[0])));
        if (cycle != expected_edge[0])
          mismatch($sformatf("candidate sent at edge %0d, expected %0d", cycle,
                             expected_edge[0]));
        void'(expected.pop_front());
        void'(expected_edge.pop_front());
        compared++;
      end
    end else if (cand_valid !== 1'b0 && rst_sampled) begin
      mismatch("cand_valid is unknown");
    end

    if (cfg_rvalid === 1'b1 && cycle != rvalid_due)
      mismatch("cfg_rvalid without a request two cycles before");

    // credit returns
    cand_credit = 0;
    if (cand_valid === 1'b1 && rst_sampled)
      credits_owed++;
    if ((returning || credits_released > 0) && credits_owed > 0) begin
      cand_credit = 1;
      credits_owed--;
      if (!returning)
        credits_released--;
    end

    // epoch start
    epoch_start = 0;
    if (epoch_request) begin
      epoch_start     = 1;
      epoch_request   = 0;
      epoch_countdown = 2;
    end

    // descriptors
    if (pending.size() > 0 && random.chance(valid_percent)) begin
      desc_valid = 1;
      desc_data  = pending[0];
    end else begin
      desc_valid = 0;
      desc_data  = {random.next64(), random.next64(), random.next32()};
    end
    if (desc_valid && desc_ready === 1'b1 && rst_sampled && rst_n) begin
      on_accept(desc_data);
      void'(pending.pop_front());
    end

    if (epoch_countdown > 0) begin
      epoch_countdown--;
      if (epoch_countdown == 0)
        model.epoch_change();
    end
  end

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  task automatic cfg_access(bit write, logic [7:0] offset, logic [31:0] data,
                            output logic [31:0] value);
    @(negedge clk);
    cfg_valid = 1;
    cfg_write = write;
    cfg_addr  = offset;
    cfg_wdata = data;
    rvalid_due = cycle + 2;

    // the request is held for one cycle only
    @(negedge clk);
    cfg_valid = 0;
    cfg_write = random.chance(50);
    cfg_addr  = 8'(random.next32());
    cfg_wdata = random.next32();
    if (cfg_rvalid !== 1'b0)
      mismatch($sformatf("cfg_rvalid one cycle after the request to %h", offset));

    @(negedge clk);
    cfg_write = random.chance(50);
    cfg_addr  = 8'(random.next32());
    cfg_wdata = random.next32();
    if (cfg_rvalid !== 1'b1)
      mismatch($sformatf("no cfg_rvalid two cycles after the request to %h", offset));
    value = cfg_rdata;

    @(negedge clk);
    if (cfg_rvalid !== 1'b0)
      mismatch($sformatf("cfg_rvalid held three cycles after the request to %h", offset));
  endtask

  task automatic cfg_write_check(logic [7:0] offset, logic [31:0] data);
    logic [31:0] value;
    cfg_access(1, offset, data, value);
    if (value !== '0)
      mismatch($sformatf("write to %h answered %h, not zero", offset, value));
    model.write(offset, data);
  endtask

  task automatic cfg_read_check(logic [7:0] offset);
    logic [31:0] value;
    logic [31:0] wanted;
    wanted = model.read(offset);
    cfg_access(0, offset, random.next32(), value);
    if (value !== wanted)
      mismatch($sformatf("register %h reads %h, expected %h", offset, value, wanted));
  endtask

  task automatic check_registers(string when);
    note($sformatf("registers %s", when));
    for (int offset = 0; offset < 8'h28; offset++)
      cfg_read_check(8'(offset));
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    while (pending.size() > 0)
      @(negedge clk);
    wait_cycles(DRAIN);
    if (expected.size() != 0)
      mismatch($sformatf("%0d expected candidates never sent", expected.size()));
    expected.delete();
    expected_edge.delete();
  endtask

  task automatic reset_partition(int length);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(length);
    pending.delete();
    expected.delete();
    expected_edge.delete();
    credits_owed    = 0;
    epoch_request   = 0;
    epoch_countdown = 0;
    model.reset();
    rst_n = 1;
  endtask

  task automatic epoch_change_idle();
    @(negedge clk);
    epoch_request = 1;
    wait_cycles(DRAIN);
  endtask

  task automatic set_threshold(logic [23:0] value);
    drain();
    @(negedge clk);
    thresh_rank = value;
    wait_cycles(4);
  endtask

  // flows of the run, some with row-0 hashes one lane apart in one word
  flow_t flows [$];

  task automatic make_flows(int count);
    flow_t       flow;
    logic [31:0] hash;
    flows.delete();
    for (int index = 0; index < count; index++) begin
      flow         = random_flow(random, 8'(index));
      flow.profile = 4'(random.below(4));
      flows.push_back(flow);
    end
    for (int pair = 0; pair < 4; pair++) begin
      hash = random.next32();
      flows.push_back(flow_with_hash(random, hash, model.hash_seed[0]));
      flows.push_back(flow_with_hash(random, hash ^ 32'h1, model.hash_seed[0]));
    end
  endtask

  task automatic queue_traffic(int count);
    flow_t flow;
    for (int index = 0; index < count; index++) begin
      flow = flows[random.skewed(flows.size())];
      pending.push_back(flow_descriptor(flow, 16'(packet_length(random)), random));
    end
  endtask

  task automatic starve_credits(int count);
    drain();
    returning       = 0;
    starved_credits = CREDITS;
    queue_traffic(count);
    drain();
    returning = 1;
    wait_cycles(2 * CREDITS + 4);
  endtask

  // STATUS with NO_CREDIT as the bench counts it, the rest from the model
  task automatic status_check(bit no_credit, string when);
    logic [31:0] value;
    logic [31:0] wanted;
    wanted = model.read(P_STATUS);
    wanted[PS_NO_CREDIT] = no_credit;
    cfg_access(0, P_STATUS, random.next32(), value);
    if (value !== wanted)
      mismatch($sformatf("STATUS reads %h %s, expected %h", value, when, wanted));
  endtask

  // descriptors one at a time until the withheld credits are spent
  task automatic spend_withheld();
    int tries;

    tries = 0;
    while (starved_credits > 0 && tries < 8 * CREDITS) begin
      queue_traffic(1);
      drain();
      tries++;
      status_check(starved_credits == 0, $sformatf("with %0d credits left", starved_credits));
    end
    if (starved_credits > 0)
      mismatch($sformatf("bench: %0d descriptors left credits unspent", tries));
  endtask

  // Credits are withheld until none is left and then given back one at a
  // time. A credit given in the cycle of a STATUS request counts only after
  // that read, and one given a cycle earlier counts in it.
  task automatic credit_status();
    drain();
    returning       = 0;
    starved_credits = CREDITS;
    status_check(0, "with every credit held");
    spend_withheld();

    @(posedge clk);
    credits_released = 1;
    status_check(1, "with a credit given in the cycle of the request");
    status_check(0, "once that credit came back");

    starved_credits = 1;
    spend_withheld();

    @(posedge clk);
    credits_released = 1;
    @(posedge clk);
    status_check(0, "with a credit given in the cycle before the request");

    returning = 1;
    wait_cycles(2 * CREDITS + 4);
    status_check(0, "with every credit back");
  endtask

  // Every word of every row is probed across an epoch change. A probe fills
  // its word twice in the old epoch. In the new epoch, blockers that share
  // its lanes in the other rows are counted first, so the probed row decides
  // its estimate, which must not include the old count. The flows use
  // profile 0, which keeps its reset value, and no shadow register may differ
  // from its working copy here, or the epoch change would move every hash.
  task automatic stale_words();
    flow_t       probes [$];
    flow_t       blockers [$];
    flow_t       blocker;
    key_t        key;
    logic [31:0] hash;
    logic [31:0] blocker_hash;

    for (int row = 0; row < ROWS_USED; row++) begin
      for (int word = 0; word < WORDS; word++) begin
        hash      = random.next32();
        hash[9:2] = 8'(word);
        probes.push_back(flow_with_hash(random, hash, model.hash_seed[row]));
        key = model.key_of(flow_descriptor(probes[$], 16'd0, random));
        for (int other = 0; other < ROWS_USED; other++) begin
          if (other == row)
            continue;
          for (int attempt = 0; attempt < 16; attempt++) begin
            blocker      = flow_with_hash(random, model.row_hash(key, other), model.hash_seed[other]);
            blocker_hash = model.row_hash(model.key_of(flow_descriptor(blocker, 16'd0, random)), row);
            if (blocker_hash[9:2] != 8'(word))
              break;
          end
          blockers.push_back(blocker);
        end
      end
    end

    foreach (probes[index])
      repeat (2)
        pending.push_back(flow_descriptor(probes[index], 16'hFFFF, random));
    drain();
    epoch_change_idle();
    foreach (blockers[index])
      pending.push_back(flow_descriptor(blockers[index], 16'hFFFF, random));
    foreach (probes[index])
      pending.push_back(flow_descriptor(probes[index], 16'(random.range(40, 128)), random));
    drain();
  endtask

  // generator seed whose first u after the reload is zero
  task automatic zero_u_epoch();
    logic [63:0] seed_value;
    seed_value = xorshift_before({24'd0, random.next32(), 8'(random.next32())});
    cfg_write_check(P_GEN_SEED_LO, seed_value[31:0]);
    cfg_write_check(P_GEN_SEED_HI, seed_value[63:32]);
    epoch_change_idle();
    queue_traffic(20);
    drain();
  endtask

  task automatic write_shadows();
    cfg_write_check(P_GEN_SEED_LO, random.next32());
    cfg_write_check(P_GEN_SEED_HI, random.chance(20) ? 32'd0 : random.next32());
    for (int row = 0; row < 8; row++)
      cfg_write_check(P_HASH_SEED + 8'(row), random.next32());
    for (int profile = 1; profile < 4; profile++)
      cfg_write_check(P_KEY_PROFILE + 8'(profile), random.next32());
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  task automatic run_test();
    model  = new(ROWS_USED);
    random = new(seed);

    reset_partition(8);
    wait_cycles(4);
    check_registers("after reset");

    // profile 0 keeps the whole 5-tuple, so twin flows keep their hashes
    write_shadows();
    cfg_write_check(P_CONTROL, 32'hFFFF_FFFF);
    cfg_write_check(8'h05, random.next32());
    cfg_write_check(P_DESC_COUNT, random.next32());
    check_registers("after shadow writes");
    epoch_change_idle();
    check_registers("after the first epoch change");
    make_flows(24);

    note("traffic, every descriptor a candidate");
    queue_traffic(600);
    drain();

    note("traffic with gaps and a threshold");
    valid_percent = 60;
    sent_ranks.sort();
    set_threshold(sent_ranks[sent_ranks.size() / 2]);
    queue_traffic(400);
    set_threshold('1);
    valid_percent = 100;

    note("candidates without credit");
    starve_credits(24);
    note($sformatf("%0d candidates dropped for credit", model.cand_drop_credit));
    check_registers("after the dropped candidates");

    note("shadow writes and an epoch change in traffic");
    queue_traffic(200);
    wait_cycles(60);
    write_shadows();
    wait_cycles(30);
    epoch_request = 1;
    queue_traffic(200);
    drain();
    check_registers("after the epoch change in traffic");

    note("admission off and on");
    cfg_write_check(P_CONTROL, 32'd0);
    queue_traffic(40);
    drain();
    cfg_write_check(P_CONTROL, 32'd1);

    note("words of the old epoch");
    stale_words();
    check_registers("after the old words");

    note("a zero u");
    zero_u_epoch();

    note("core reset in traffic");
    queue_traffic(200);
    wait_cycles(100 + random.below(40));
    reset_partition(4 + random.below(4));
    queue_traffic(20);
    drain();
    check_registers("after the reset in traffic");
    cfg_write_check(P_CONTROL, 32'd1);
    queue_traffic(100);
    drain();
    check_registers("at the end");

    note("credits withheld and given back one at a time");
    credit_status();
  endtask

  // ==========================================================================
  // Main and watchdog
  // ==========================================================================

  initial begin
    test_name = "partition";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    note($sformatf("test %s seed %0d period %0.4f ns", test_name, seed, period_ns));
    run_test();
    finish_bench();
  end

  initial begin
    wait (cycle >= WATCHDOG);
    mismatch($sformatf("watchdog: no end after %0d cycles", WATCHDOG));
    finish_bench();
  end

  task automatic finish_bench();
    note($sformatf("%0d candidates compared", compared));
    note($sformatf("test %s finished at cycle %0d, %0d errors", test_name, cycle, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
