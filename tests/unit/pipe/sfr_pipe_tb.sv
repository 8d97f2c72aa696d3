// ============================================================================
// sfr_pipe_tb.sv      Partition against its behavioural model
// ============================================================================

`timescale 1ns/1ps

module sfr_pipe_tb;

  import sfr_pkg::*;
  import sfr_pipe_ref_pkg::*;

  parameter int ROWS = 4;

  localparam int CANDIDATE_LATENCY = 16;
  localparam logic [25:0] PROFILE_DEFAULT = PROFILE_RESET[25:0];

  // ---------------------------------------------------------------- clock and ports
  logic clk = 1'b0;

  always #1 clk = !clk;

  logic               rst_n = 1'b0;
  logic               desc_valid = 1'b0;
  logic [DESC_W-1:0]  desc_data = '0;
  logic               desc_ready;
  logic               cand_valid;
  logic [CAND_W-1:0]  cand_data;
  logic               cand_credit = 1'b0;
  logic [RANK_W-1:0]  thresh_rank = '1;
  logic               epoch_start = 1'b0;
  logic               cfg_valid = 1'b0;
  logic               cfg_write = 1'b0;
  logic [7:0]         cfg_addr = '0;
  logic [31:0]        cfg_wdata = '0;
  logic               cfg_rvalid;
  logic [31:0]        cfg_rdata;
  logic [7:0]         scan_out;

  sfr_pipe #(
    .ROWS (ROWS)
  ) dut (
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
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------- results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // ---------------------------------------------------------------- model state
  typedef struct {
    int unsigned       decision;
    logic [CAND_W-1:0] data;
  } candidate_t;

  logic [25:0]  shadow_profile [16];
  logic [25:0]  working_profile [16];
  logic [31:0]  shadow_seed [ROWS];
  logic [31:0]  working_seed [ROWS];
  logic [63:0]  shadow_generator;
  bit           generator_pending;
  logic [63:0]  generator;
  bit           admit;
  bit           parity;
  logic [31:0]  counters [ROWS][1024];
  int unsigned  desc_count;
  int unsigned  sent_count;
  int unsigned  drop_count;
  int unsigned  epoch_count;
  int unsigned  credits;
  bit           serving_no_credit;
  candidate_t   expected [$];
  bit           switch_pending;
  int unsigned  switch_edge;
  bit           send_previous;
  logic [CAND_W-1:0] send_data;
  bit           cand_credit_previous;
  bit           reset_register = 1'b0;
  bit           reset_seen = 1'b0;
  int unsigned  reset_edges = 0;
  bit           expect_no_drops = 1'b1;
  int unsigned  edge_count = 0;
  int unsigned  accepted_total = 0;
  int unsigned  candidate_total = 0;
  int unsigned  saturated_total = 0;
  bit           full_length = 1'b0;

  function automatic void model_reset();
    for (int p = 0; p < 16; p++) begin
      shadow_profile[p]  = PROFILE_DEFAULT;
      working_profile[p] = PROFILE_DEFAULT;
    end
    for (int r = 0; r < ROWS; r++) begin
      shadow_seed[r]  = 32'(r) * HASH_SEED_STEP;
      working_seed[r] = 32'(r) * HASH_SEED_STEP;
      for (int i = 0; i < 1024; i++) counters[r][i] = '0;
    end
    shadow_generator  = '0;
    generator_pending = 1'b0;
    generator         = GEN_SEED_DEFAULT;
    admit             = 1'b0;
    parity            = 1'b0;
    desc_count        = 0;
    sent_count        = 0;
    drop_count        = 0;
    epoch_count       = 0;
    credits           = 4;
    switch_pending    = 1'b0;
    send_previous     = 1'b0;
    expected.delete();
  endfunction

  function automatic void model_switch();
    for (int p = 0; p < 16; p++) working_profile[p] = shadow_profile[p];
    for (int r = 0; r < ROWS; r++) begin
      working_seed[r] = shadow_seed[r];
      for (int i = 0; i < 1024; i++) counters[r][i] = '0;
    end
    parity = !parity;
    if (generator_pending) begin
      generator = (shadow_generator == '0) ? GEN_SEED_DEFAULT : shadow_generator;
      generator_pending = 1'b0;
    end
    epoch_count++;
  endfunction

  function automatic void model_accept(input logic [DESC_W-1:0] descriptor, input int unsigned accept_edge);
    logic [107:0] key;
    logic [31:0]  estimate;
    logic [31:0]  hash0;
    logic [31:0]  length;
    logic [23:0]  rank;
    candidate_t   candidate;
    key = select_key(descriptor, working_profile[descriptor[131:128]]);
    length = 32'(descriptor[127:112]);
    estimate = '1;
    hash0 = '0;
    for (int r = 0; r < ROWS; r++) begin
      logic [31:0] hash;
      logic [32:0] total;
      hash = key_hash(key, working_seed[r]);
      if (r == 0) hash0 = hash;
      total = {1'b0, counters[r][hash[9:0]]} + {1'b0, length};
      counters[r][hash[9:0]] = total[32] ? 32'hffffffff : total[31:0];
      if (counters[r][hash[9:0]] < estimate) estimate = counters[r][hash[9:0]];
    end
    generator = xorshift(generator);
    rank = rank_of(generator[63:40], estimate);
    desc_count++;
    accepted_total++;
    if (admit && (rank < thresh_rank)) begin
      candidate.decision = accept_edge + CANDIDATE_LATENCY;
      candidate.data = {parity, hash0, rank, estimate, key};
      expected.push_back(candidate);
    end
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    if (address == P_CONTROL) return {31'b0, admit};
    if (address == P_STATUS) return {30'b0, generator_pending, parity};
    if (address == P_GEN_SEED_LO) return shadow_generator[31:0];
    if (address == P_GEN_SEED_HI) return shadow_generator[63:32];
    if (address == P_DESC_COUNT) return desc_count;
    if (address == P_CAND_SENT) return sent_count;
    if (address == P_CAND_DROP_CREDIT) return drop_count;
    if (address == P_EPOCH_CHANGES) return epoch_count;
    for (int r = 0; r < ROWS; r++) begin
      if (address == P_HASH_SEED + 8'(r)) return shadow_seed[r];
    end
    if (address[7:4] == 4'h1) return {6'b0, shadow_profile[address[3:0]]};
    return '0;
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    if (address == P_CONTROL) admit = data[0];
    if (address == P_GEN_SEED_LO) begin
      shadow_generator[31:0] = data;
      generator_pending = 1'b1;
    end
    if (address == P_GEN_SEED_HI) begin
      shadow_generator[63:32] = data;
      generator_pending = 1'b1;
    end
    for (int r = 0; r < ROWS; r++) begin
      if (address == P_HASH_SEED + 8'(r)) shadow_seed[r] = data;
    end
    if (address[7:4] == 4'h1) shadow_profile[address[3:0]] = data[25:0];
  endfunction

  // ---------------------------------------------------------------- monitor
  bit          desc_ready_previous = 1'b0;
  bit          reset_register_previous = 1'b0;
  int unsigned cfg_expect_edge = 0;
  bit          cfg_pending = 1'b0;

  always @(posedge clk) begin
    bit send;
    bit decide;
    edge_count++;

    // outputs of the cycle that ends here
    // outputs are judged from the first cycle after reset has acted
    if (reset_seen) begin
      check(!$isunknown({desc_ready, cand_valid, cfg_rvalid}), "control output unknown");
      check(!(desc_ready && !reset_register), "desc_ready high in reset");
      check(!(desc_ready && desc_ready_previous), "desc_ready high in two cycles");
      if (reset_register && !reset_register_previous) begin
        check(desc_ready === 1'b1, "desc_ready low in the first cycle out of reset");
      end
      check(scan_out == '0, "scan_out not tied low");
    end

    // candidate sent in the last decision
    if (reset_seen) begin
      check(cand_valid === send_previous, "cand_valid differs from the model");
    end
    if (cand_valid && send_previous) begin
      if (cand_data !== send_data) begin
        $display("cand_data %h expected %h", cand_data, send_data);
      end
      check(cand_data === send_data, "cand_data differs from the model");
      candidate_total++;
      if (cand_data[CAND_EST_LSB +: 32] == 32'hffffffff) saturated_total++;
    end

    // register answers
    if (cfg_pending && edge_count == cfg_expect_edge) begin
      check(cfg_rvalid === 1'b1, "cfg_rvalid missing two cycles after cfg_valid");
      cfg_pending = 1'b0;
    end else if (reset_seen) begin
      check(cfg_rvalid === 1'b0, "cfg_rvalid unexpected");
    end
    if (cfg_valid && reset_register) begin
      cfg_pending = 1'b1;
      cfg_expect_edge = edge_count + 2;
    end

    // credit decision of this cycle
    decide = reset_register && (expected.size() != 0) && (expected[0].decision == edge_count);
    send = decide && (credits != 0);
    send_previous = send;
    if (decide) begin
      send_data = expected[0].data;
      void'(expected.pop_front());
      if (send) begin
        sent_count++;
      end else begin
        drop_count++;
        check(!expect_no_drops, "candidate dropped");
      end
    end
    if (reset_register) begin
      check(expected.size() == 0 || expected[0].decision > edge_count, "candidate decision missed");
      credits = credits - 32'(send) + 32'(cand_credit_previous && reset_register_previous);
    end

    // credit count in the cycle that serves a register read
    if (cfg_valid && reset_register) begin
      serving_no_credit = (credits == 0);
    end

    // epoch switch and acceptance
    if (reset_register) begin
      if (switch_pending && edge_count >= switch_edge) begin
        model_switch();
        switch_pending = 1'b0;
      end
      if (epoch_start) begin
        switch_pending = 1'b1;
        switch_edge = edge_count + 2;
      end
      if (desc_valid && desc_ready) begin
        model_accept(desc_data, edge_count);
      end
    end else begin
      model_reset();
      reset_edges++;
      reset_seen = reset_edges >= 2;
      cfg_pending = 1'b0;
    end

    cand_credit_previous = cand_credit;
    desc_ready_previous = desc_ready;
    reset_register_previous = reset_register;
    reset_register = rst_n;
  end

  // ---------------------------------------------------------------- credit return
  int  credits_owed = 0;
  bit  hold_credits = 1'b0;

  always @(posedge clk) begin
    if (!reset_register) begin
      credits_owed = 0;
    end else if (cand_valid) begin
      credits_owed++;
    end
  end

  always @(negedge clk) begin
    cand_credit <= 1'b0;
    if (!hold_credits && (credits_owed > 1 || (credits_owed == 1 && ($urandom % 2) == 0))) begin
      cand_credit <= 1'b1;
      credits_owed--;
    end
  end

  // ---------------------------------------------------------------- stimulus
  logic [103:0] flows [16];
  logic [3:0]   flow_profiles [16];

  task automatic new_flows();
    for (int f = 0; f < 16; f++) begin
      flows[f] = {$urandom, $urandom, $urandom, $urandom};
      flow_profiles[f] = ($urandom % 2) ? 4'($urandom) : 4'd0;
    end
  endtask

  function automatic logic [DESC_W-1:0] make_descriptor(input int flow_count, input int max_length);
    logic [DESC_W-1:0] descriptor;
    int f;
    f = $urandom % flow_count;
    descriptor = {$urandom, $urandom, $urandom, $urandom, $urandom};
    descriptor[103:0] = flows[f];
    descriptor[131:128] = flow_profiles[f];
    descriptor[127:112] = full_length ? 16'hffff : 16'($urandom % (max_length + 1));
    return descriptor;
  endfunction

  task automatic tick();
    @(negedge clk);
  endtask

  // Offers descriptors for a number of cycles; valid may drop at random
  task automatic traffic(input int cycles, input int flow_count, input int max_length,
                         input int busy_percent, input int epoch_at = -1);
    for (int n = 0; n < cycles; n++) begin
      tick();
      if (desc_valid && desc_ready) begin
        desc_valid = 1'b0;
      end
      if (!desc_valid || ($urandom % 100) < 5) begin
        desc_valid = ($urandom % 100) < busy_percent;
        desc_data = make_descriptor(flow_count, max_length);
      end
      epoch_start = (n == epoch_at);
    end
    tick();
    desc_valid = 1'b0;
    epoch_start = 1'b0;
  endtask

  task automatic drain();
    repeat (24) tick();
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    tick();
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    tick();
    cfg_valid = 1'b0;
    cfg_write = $urandom;
    cfg_addr  = $urandom;
    cfg_wdata = $urandom;
    @(posedge clk);
    #0.1;
    read_data = cfg_rdata;
    if (write) begin
      model_write(address, data);
      check(read_data == 32'b0, "cfg_rdata not zero for a write");
    end
  endtask

  task automatic cfg_write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_check(input logic [7:0] address);
    logic [31:0] value;
    logic [31:0] model_value;
    model_value = model_read(address);
    cfg_access(1'b0, address, 32'b0, value);
    if (address == P_STATUS) begin
      model_value[2] = serving_no_credit;
    end
    check(value === model_value, $sformatf("register %h reads %h, model %h", address, value, model_value));
  endtask

  task automatic check_all_registers();
    for (int a = 0; a < 256; a++) begin
      cfg_check(8'(a));
    end
  endtask

  task automatic epoch_pulse();
    tick();
    epoch_start = 1'b1;
    tick();
    epoch_start = 1'b0;
  endtask

  task automatic reset_partition(input int cycles);
    tick();
    rst_n = 1'b0;
    repeat (cycles) tick();
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------- test sequence
  initial begin
    $display("sfr_pipe with %0d rows", ROWS);
    new_flows();
    rst_n = 1'b0;
    repeat (6) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    // registers after reset, then every address written and read back
    check_all_registers();
    for (int a = 0; a < 256; a++) begin
      if (8'(a) != P_CONTROL) cfg_write_reg(8'(a), $urandom);
    end
    check_all_registers();
    reset_partition(5);
    repeat (2) tick();
    check_all_registers();

    // default profiles and seeds, every descriptor a candidate
    cfg_write_reg(P_CONTROL, 32'h1);
    thresh_rank = '1;
    traffic(3000, 16, 1500, 90);
    drain();

    // few flows and long lengths, so that most reads are forwarded
    traffic(3000, 2, 65535, 100);
    drain();
    check_all_registers();

    // new profiles, seeds and generator seed, used from the next epoch
    for (int p = 0; p < 16; p++) begin
      cfg_write_reg(P_KEY_PROFILE + 8'(p), {6'($urandom), 5'($urandom), 5'($urandom), 8'($urandom), 8'($urandom)});
    end
    for (int r = 0; r < ROWS; r++) begin
      cfg_write_reg(P_HASH_SEED + 8'(r), $urandom);
    end
    cfg_write_reg(P_GEN_SEED_LO, $urandom);
    cfg_write_reg(P_GEN_SEED_HI, $urandom);
    check_all_registers();
    traffic(400, 4, 3000, 100, 200);
    drain();
    check_all_registers();
    traffic(400, 4, 3000, 100, 201);
    drain();

    // a zero generator seed takes the default
    cfg_write_reg(P_GEN_SEED_LO, 32'h0);
    cfg_write_reg(P_GEN_SEED_HI, 32'h0);
    epoch_pulse();
    drain();
    check_all_registers();
    traffic(200, 8, 3000, 100);
    drain();

    // zero lengths on fresh words give an estimate of zero, never a candidate
    epoch_pulse();
    drain();
    new_flows();
    traffic(100, 16, 0, 100);
    traffic(200, 16, 1, 100);
    drain();

    // this seed steps to a state with bits 63:40 zero, so the first
    // descriptor of the epoch draws u = 0 and gets rank 0
    cfg_write_reg(P_GEN_SEED_LO, 32'h56a057b5);
    cfg_write_reg(P_GEN_SEED_HI, 32'haad8850d);
    epoch_pulse();
    drain();
    traffic(100, 16, 200, 100);
    drain();

    // a threshold that passes some candidates, admission off and on
    thresh_rank = 24'hac0000;
    new_flows();
    traffic(2000, 16, 200, 80);
    drain();
    cfg_write_reg(P_CONTROL, 32'h0);
    traffic(300, 16, 200, 80);
    drain();
    cfg_write_reg(P_CONTROL, 32'h1);
    thresh_rank = '0;
    traffic(300, 16, 200, 80);
    drain();

    // no credit returns: four candidates leave, the rest are dropped
    thresh_rank = '1;
    hold_credits = 1'b1;
    expect_no_drops = 1'b0;
    traffic(200, 16, 200, 100);
    drain();
    check_all_registers();
    hold_credits = 1'b0;
    drain();
    expect_no_drops = 1'b1;
    traffic(200, 16, 200, 100);
    drain();
    check_all_registers();

    // epoch changes close together, under full load on one word
    traffic(600, 1, 65535, 100, 100);
    traffic(60, 1, 65535, 100, 3);
    traffic(60, 1, 65535, 100, 4);
    drain();
    check_all_registers();

    // reset in mid-traffic, then traffic from the first cycle out of reset
    expect_no_drops = 1'b0;
    fork
      traffic(300, 8, 1000, 100);
      begin
        repeat (97) tick();
        rst_n = 1'b0;
        repeat (4) tick();
        rst_n = 1'b1;
      end
    join
    drain();
    expect_no_drops = 1'b1;
    check_all_registers();

    // counter saturation on one flow
    cfg_write_reg(P_CONTROL, 32'h1);
    full_length = 1'b1;
    traffic(140000, 1, 65535, 100);
    full_length = 1'b0;
    drain();
    check_all_registers();
    check(saturated_total > 0, "no saturated estimate seen");

    $display("%0d descriptors, %0d candidates", accepted_total, candidate_total);
    check(candidate_total > 1000, "too few candidates");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sfr_pipe_tb failed");
    end
    $finish;
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
