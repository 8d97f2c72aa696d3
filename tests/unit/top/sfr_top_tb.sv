// ============================================================================
// sfr_top_tb.sv       Unit bench of the top logic around stub partitions
// ============================================================================

module sfr_top_tb;

  import sfr_pkg::*;

  // ==========================================================================
  // Clocks, ports and the design
  // ==========================================================================

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  always #0.588 clk     = !clk;
  always #5.000 reg_clk = !reg_clk;

  logic              rst_n;
  logic              reg_rst_n;
  logic              csr_req;
  logic              csr_write;
  logic [15:0]       csr_addr;
  logic [31:0]       csr_wdata;
  logic              csr_ack;
  logic [31:0]       csr_rdata;
  logic [3:0]        desc_valid;
  logic [DESC_W-1:0] desc_data [4];
  logic [3:0]        desc_ready;
  logic              exp_valid;
  logic [EXP_W-1:0]  exp_data;
  logic              exp_ready;
  logic [8:0]        scan_out;

  sfr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .desc0_valid (desc_valid[0]),
    .desc0_data  (desc_data[0]),
    .desc0_ready (desc_ready[0]),
    .desc1_valid (desc_valid[1]),
    .desc1_data  (desc_data[1]),
    .desc1_ready (desc_ready[1]),
    .desc2_valid (desc_valid[2]),
    .desc2_data  (desc_data[2]),
    .desc2_ready (desc_ready[2]),
    .desc3_valid (desc_valid[3]),
    .desc3_data  (desc_data[3]),
    .desc3_ready (desc_ready[3]),
    .exp_valid   (exp_valid),
    .exp_data    (exp_data),
    .exp_ready   (exp_ready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'b0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Inputs change at falling edges, away from the design's sampling edge
  task automatic csr_access(input bit write, input logic [15:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge reg_clk);
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = wdata;
    do @(negedge reg_clk); while (!csr_ack);
    rdata   = csr_rdata;
    csr_req = 1'b0;
    do @(negedge reg_clk); while (csr_ack);
  endtask

  task automatic csr_write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    csr_access(1'b1, addr, wdata, unused);
  endtask

  task automatic csr_read_reg(input logic [15:0] addr, output logic [31:0] rdata);
    csr_access(1'b0, addr, '0, rdata);
  endtask

  // ==========================================================================
  // Flows and descriptors
  // ==========================================================================

  typedef struct {
    int              pipe;
    logic [107:0]    key;
    logic [15:0]     hash;
  } flow_t;

  flow_t flows [$];

  function automatic flow_t new_flow(input int pipe, input logic [15:0] hash);
    flow_t flow;
    flow.pipe = pipe;
    flow.key  = {$urandom, $urandom, $urandom, $urandom};
    flow.hash = hash;
    return flow;
  endfunction

  task automatic send(input flow_t flow, input logic [23:0] rank,
                      input logic [10:0] estimate, input bit force_send);
    @(negedge clk);
    desc_valid[flow.pipe] = 1'b1;
    desc_data[flow.pipe]  = {force_send, estimate, flow.hash, rank, flow.key};
    while (!desc_ready[flow.pipe]) @(negedge clk);
    @(negedge clk);
    desc_valid[flow.pipe] = 1'b0;
  endtask

  // ==========================================================================
  // Reference model of the flow engine, for candidates taken one at a time
  // ==========================================================================

  logic [23:0]  m_heap_rank [257];
  logic [7:0]   m_heap_slot [257];
  bit           m_held      [256];
  logic [109:0] m_key       [256];
  logic [7:0]   m_rec_set   [256];
  bit           m_rec_ovf   [256];
  int           m_rec_loc   [256];
  logic [31:0]  m_estimate  [256];
  longint       m_time      [256];
  bit           m_way_valid [256][2];
  logic [7:0]   m_way_tag   [256][2];
  logic [7:0]   m_way_slot  [256][2];
  bit           m_ovf_valid [48];
  logic [7:0]   m_ovf_set   [48];
  logic [7:0]   m_ovf_tag   [48];
  logic [7:0]   m_ovf_slot  [48];
  int           m_held_updates;
  int           m_inserts;
  int           m_drop_rank;
  int           m_drop_full;
  int           m_ovf_used;

  function automatic void model_epoch_start();
    for (int n = 1; n <= 256; n++) begin
      m_heap_rank[n] = 24'hFFFFFF;
      m_heap_slot[n] = 8'(n - 1);
    end
    for (int s = 0; s < 256; s++) begin
      m_held[s] = 0;
      m_way_valid[s][0] = 0;
      m_way_valid[s][1] = 0;
    end
    for (int e = 0; e < 48; e++) begin
      m_ovf_valid[e] = 0;
    end
    m_ovf_used = 0;
  endfunction

  function automatic void model_sift(input logic [23:0] rank, input logic [7:0] slot);
    int hole = 1;
    forever begin
      int left  = 2 * hole;
      int right = 2 * hole + 1;
      int child;
      if (left > 256) break;
      child = left;
      if (right <= 256 && m_heap_rank[right] > m_heap_rank[left]) child = right;
      if (m_heap_rank[child] > rank) begin
        m_heap_rank[hole] = m_heap_rank[child];
        m_heap_slot[hole] = m_heap_slot[child];
        hole = child;
      end else begin
        break;
      end
    end
    m_heap_rank[hole] = rank;
    m_heap_slot[hole] = slot;
  endfunction

  function automatic void model_candidate(input int pipe, input logic [107:0] key,
                                          input logic [15:0] hash, input logic [23:0] rank,
                                          input logic [31:0] estimate, input longint now);
    logic [7:0]   set  = hash[7:0] ^ {4{2'(pipe)}};
    logic [7:0]   tag  = hash[15:8] ^ {4{2'(pipe)}};
    logic [109:0] fkey = {2'(pipe), key};
    int           slot = -1;
    int           evicted;
    int           way;
    int           entry;

    // Confirm: way 0, way 1, then the overflow entries in order
    for (int w = 0; w < 2 && slot < 0; w++) begin
      if (m_way_valid[set][w] && m_way_tag[set][w] == tag && m_key[m_way_slot[set][w]] == fkey) begin
        slot = m_way_slot[set][w];
      end
    end
    for (int e = 0; e < 48 && slot < 0; e++) begin
      if (m_ovf_valid[e] && m_ovf_set[e] == set && m_ovf_tag[e] == tag && m_key[m_ovf_slot[e]] == fkey) begin
        slot = m_ovf_slot[e];
      end
    end
    if (slot >= 0) begin
      m_estimate[slot] = estimate;
      m_time[slot]     = now;
      m_held_updates++;
      return;
    end

    if (rank >= m_heap_rank[1]) begin
      m_drop_rank++;
      return;
    end

    // Location: a free way (the evicted one counts), else the lowest free
    // overflow entry (the evicted one counts)
    evicted = m_heap_slot[1];
    way     = -1;
    entry   = -1;
    for (int w = 0; w < 2 && way < 0; w++) begin
      if (!m_way_valid[set][w] ||
          (m_held[evicted] && !m_rec_ovf[evicted] && m_rec_set[evicted] == set && m_rec_loc[evicted] == w)) begin
        way = w;
      end
    end
    if (way < 0) begin
      for (int e = 0; e < 48 && entry < 0; e++) begin
        if (!m_ovf_valid[e] || (m_held[evicted] && m_rec_ovf[evicted] && m_rec_loc[evicted] == e)) begin
          entry = e;
        end
      end
      if (entry < 0) begin
        m_drop_full++;
        return;
      end
    end

    if (m_held[evicted]) begin
      if (m_rec_ovf[evicted]) begin
        m_ovf_valid[m_rec_loc[evicted]] = 0;
        m_ovf_used--;
      end else begin
        m_way_valid[m_rec_set[evicted]][m_rec_loc[evicted]] = 0;
      end
    end
    if (way >= 0) begin
      m_way_valid[set][way] = 1;
      m_way_tag[set][way]   = tag;
      m_way_slot[set][way]  = 8'(evicted);
      m_rec_ovf[evicted]    = 0;
      m_rec_loc[evicted]    = way;
    end else begin
      m_ovf_valid[entry]    = 1;
      m_ovf_set[entry]      = set;
      m_ovf_tag[entry]      = tag;
      m_ovf_slot[entry]     = 8'(evicted);
      m_rec_ovf[evicted]    = 1;
      m_rec_loc[evicted]    = entry;
      m_ovf_used++;
    end
    m_key[evicted]      = fkey;
    m_rec_set[evicted]  = set;
    m_estimate[evicted] = estimate;
    m_time[evicted]     = now;
    m_held[evicted]     = 1;
    m_inserts++;
    model_sift(rank, 8'(evicted));
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Candidates as they leave the stub partitions
  bit              model_on = 0;
  logic [107:0]    sent_keys [logic [109:0]];
  logic [31:0]     sent_estimates [logic [109:0]][$];
  int              sent_count = 0;

  always @(posedge clk) begin
    logic [3:0]         valid;
    logic [CAND_W-1:0]  data [4];
    valid   = {dut.u_pipe3.cand_valid, dut.u_pipe2.cand_valid, dut.u_pipe1.cand_valid, dut.u_pipe0.cand_valid};
    data[0] = dut.u_pipe0.cand_data;
    data[1] = dut.u_pipe1.cand_data;
    data[2] = dut.u_pipe2.cand_data;
    data[3] = dut.u_pipe3.cand_data;
    for (int p = 0; p < 4; p++) begin
      if (rst_n && valid[p]) begin
        sent_count++;
        sent_keys[{2'(p), data[p][107:0]}] = data[p][107:0];
        sent_estimates[{2'(p), data[p][107:0]}].push_back(data[p][139:108]);
        if (model_on) begin
          model_candidate(p, data[p][107:0], data[p][179:164], data[p][163:140],
                          data[p][139:108], longint'(dut.epoch_time));
        end
      end
    end
  end

  // Records
  logic [EXP_W-1:0] records [$];
  longint           first_record_cycle;
  longint           last_record_cycle;

  always @(posedge clk) begin
    if (exp_valid && exp_ready) begin
      if (records.size() == 0) first_record_cycle = cycle;
      last_record_cycle = cycle;
      records.push_back(exp_data);
    end
  end

  // Registers hold any value until the first reset has reached them
  bit started = 0;

  always @(posedge rst_n) begin
    started = 1;
  end

  longint epoch_end_cycle;

  always @(posedge clk) begin
    if (dut.u_epoch.state == 2'd0 && dut.u_epoch.epoch_over) epoch_end_cycle = cycle;
  end

  // Epoch pulses must reach the four partitions in one cycle
  longint epoch_start_cycle = -1;
  int     epoch_starts = 0;

  always @(posedge clk) begin
    logic [3:0] pulse;
    pulse = {dut.u_pipe3.epoch_start, dut.u_pipe2.epoch_start, dut.u_pipe1.epoch_start, dut.u_pipe0.epoch_start};
    if (started && dut.pipe_rst_n == 4'b1111 && pulse != 4'b0000) begin
      check(pulse == 4'b1111, "epoch_start reaches all four partitions in one cycle");
      epoch_start_cycle = cycle;
      epoch_starts++;
    end
  end

  // The four thresholds always agree
  always @(posedge clk) begin
    if (started && dut.pipe_rst_n == 4'b1111) begin
      if (!(dut.u_pipe0.thresh_rank == dut.u_pipe1.thresh_rank &&
            dut.u_pipe0.thresh_rank == dut.u_pipe2.thresh_rank &&
            dut.u_pipe0.thresh_rank == dut.u_pipe3.thresh_rank)) begin
        check(0, "thresholds equal in all partitions");
      end
    end
  end

  // No handshake output may be high while its domain is in reset
  always @(posedge clk) begin
    if (!dut.core_reset_n && exp_valid) check(0, "exp_valid low in core reset");
    if (!dut.u_pipe0.reset_n && desc_ready[0]) check(0, "desc_ready low in partition reset");
    if (!dut.u_pipe1.reset_n && desc_ready[1]) check(0, "desc_ready low in partition reset");
    if (!dut.u_pipe2.reset_n && desc_ready[2]) check(0, "desc_ready low in partition reset");
    if (!dut.u_pipe3.reset_n && desc_ready[3]) check(0, "desc_ready low in partition reset");
  end

  always @(posedge reg_clk) begin
    if (!dut.reg_reset_n && csr_ack) check(0, "csr_ack low in register reset");
  end

  // STATUS reads in an export. A top read is served in the cycle in which
  // the register block's answer_top is high, the cycle after the bridge's
  // req_valid, and bit 4 must give the stall of the cycle before. exp_ready
  // is steered around each read so that the two cycles differ, by a stall
  // that ends in the serving cycle or by a transfer in the cycle before, in
  // turn.
  bit   stall_reads = 0;
  bit   transfer_next = 0;
  bit   stall_expected [$];
  int   stall_ended = 0;
  int   stall_after_transfer = 0;
  logic valid_before = 1'b0;
  logic ready_before = 1'b0;

  always @(negedge clk) begin
    bit serving;
    bit stall_now;

    serving = dut.u_csr.answer_top && !dut.u_csr.request_write && dut.u_csr.request_addr == A_STATUS;

    if (stall_reads) begin
      if (dut.u_bridge.req_valid) begin
        exp_ready = transfer_next;
      end else begin
        exp_ready = serving;
      end
    end

    stall_now = exp_valid && !exp_ready;
    if (stall_reads && serving) begin
      stall_expected.push_back(valid_before && !ready_before);
      if (valid_before && !ready_before && !stall_now) stall_ended++;
      if (valid_before && ready_before) stall_after_transfer++;
      transfer_next = !transfer_next;
    end
    valid_before = exp_valid;
    ready_before = exp_ready;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit top_drained();
    return (dut.u_collector.count == 0) && !dut.u_engine.busy && !dut.u_heap.busy &&
           !dut.u_engine.insert_active &&
           !dut.slot[1].filled && !dut.slot[2].filled && !dut.slot[3].filled && !dut.slot[4].filled &&
           (dut.u_strip0.u_receiver.head_count == 0) && (dut.u_strip1.u_receiver.head_count == 0) &&
           (dut.u_strip2.u_receiver.head_count == 0) && (dut.u_strip3.u_receiver.head_count == 0);
  endfunction

  task automatic wait_drained();
    int quiet = 0;
    while (quiet < 12) begin
      @(posedge clk);
      quiet = top_drained() ? quiet + 1 : 0;
    end
  endtask

  task automatic wait_heap_ready();
    logic [31:0] status;
    do csr_read_reg(A_STATUS, status); while (status[1]);
  endtask

  // Heap order and slot permutation, read from the memory model
  task automatic check_heap(input bit compare_model);
    logic [23:0] rank [257];
    logic [7:0]  slot [257];
    bit          seen [256];
    bit          ordered = 1;
    bit          permutation = 1;
    bit          same = 1;
    rank[1] = dut.u_heap.root_rank;
    slot[1] = dut.u_heap.root_slot;
    for (int w = 0; w < 128; w++) begin
      logic [63:0] word = dut.u_heap.u_heap_ram.u_ram.memory[w];
      rank[2*w+2] = word[31:8];
      slot[2*w+2] = word[7:0];
      if (w < 127) begin
        rank[2*w+3] = word[63:40];
        slot[2*w+3] = word[39:32];
      end
    end
    for (int s = 0; s < 256; s++) seen[s] = 0;
    for (int n = 1; n <= 256; n++) begin
      if (n > 1 && rank[n] > rank[n/2]) ordered = 0;
      if (seen[slot[n]]) permutation = 0;
      seen[slot[n]] = 1;
      if (compare_model && (rank[n] != m_heap_rank[n] || slot[n] != m_heap_slot[n])) same = 0;
    end
    check(ordered, "heap order holds");
    check(permutation, "heap slots are a permutation");
    if (compare_model) check(same, "heap equals the model node for node");
  endtask

  // Ends the epoch with exp_ready high in ready_percent of the cycles, and
  // sends three candidates on pipe 0 during the export, which must come back
  // as CAND_STALE
  task automatic end_epoch(input int ready_percent);
    logic [31:0] stale_start;
    logic [31:0] stale_end;
    records.delete();
    csr_read_reg(A_CAND_STALE, stale_start);
    csr_write_reg(A_EPOCH_LENGTH, 32'd0);
    @(negedge clk);
    exp_ready = 1'b0;
    while (dut.u_epoch.state != 2'd2) @(negedge clk);
    fork
      for (int i = 0; i < 3; i++) begin
        send(new_flow(0, 16'($urandom)), 24'h000001, 11'd1, 1'b1);
      end
    join_none
    while (dut.u_epoch.state == 2'd2) begin
      exp_ready = ($urandom_range(99) < ready_percent);
      @(negedge clk);
    end
    exp_ready = 1'b1;
    csr_write_reg(A_EPOCH_LENGTH, 32'd1_000_000);
    wait_heap_ready();
    wait_drained();
    csr_read_reg(A_CAND_STALE, stale_end);
    check(stale_end - stale_start == 32'd3, "candidates of the old epoch discarded as stale");
  endtask

  task automatic counters_now(output logic [31:0] value [16]);
    for (int i = 0; i < 16; i++) csr_read_reg(A_CAND_RECEIVED + 16'(i), value[i]);
  endtask

  // A new flow whose set has two free ways
  function automatic flow_t free_flow(input int pipe);
    flow_t flow;
    do begin
      flow = new_flow(pipe, 16'($urandom));
    end while (dut.u_engine.way_valid[flow.hash[7:0] ^ {4{2'(pipe)}}] != 2'b00);
    return flow;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : stimulus
    logic [31:0] value;
    logic [31:0] counts_start [16];
    flow_t       flow;
    int          held_before;
    int          stress_cycles;
    int          pops;
    int          busy_cycles;
    int          sent_start;

    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    csr_req    = 1'b0;
    csr_write  = 1'b0;
    csr_addr   = '0;
    csr_wdata  = '0;
    desc_valid = '0;
    exp_ready  = 1'b1;
    for (int p = 0; p < 4; p++) desc_data[p] = '0;

    repeat (8) @(negedge reg_clk);
    check(!exp_valid && !csr_ack, "handshake outputs low in reset");
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    // ------------------------------------------------------------ registers
    csr_read_reg(A_ID, value);
    check(value == SFR_ID, "ID");
    csr_read_reg(A_STATUS, value);
    check(value[1] == 1'b1, "heap initialising right after reset");
    wait_heap_ready();
    csr_read_reg(A_EPOCH_LENGTH, value);
    check(value == EPOCH_LENGTH_RESET, "EPOCH_LENGTH reset value");
    csr_write_reg(A_EPOCH_LENGTH, 32'd100);
    csr_read_reg(A_EPOCH_LENGTH, value);
    check(value == 32'd1024, "EPOCH_LENGTH below 1,024 stored as 1,024");
    csr_write_reg(A_EPOCH_LENGTH, 32'd1_000_000);
    for (int p = 0; p < 4; p++) begin
      csr_write_reg(16'h1000 + 16'(p) * 16'h100 + 16'h10, 32'hC0DE_0000 + 32'(p));
    end
    for (int p = 0; p < 4; p++) begin
      csr_read_reg(16'h1000 + 16'(p) * 16'h100 + 16'h10, value);
      check(value == 32'hC0DE_0000 + 32'(p), $sformatf("partition %0d register forwarded", p));
    end
    // Acknowledge latency in register clock cycles
    for (int k = 0; k < 2; k++) begin
      automatic int waited = 0;
      @(negedge reg_clk);
      csr_req   = 1'b1;
      csr_write = 1'b0;
      csr_addr  = (k == 0) ? A_ID : 16'h1310;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (!csr_ack);
      $display("%s register read acknowledged %0d register clock cycles after csr_req",
               (k == 0) ? "top" : "partition", waited);
      check(waited <= 6, "register access latency");
      csr_req = 1'b0;
      do @(negedge reg_clk); while (csr_ack);
    end
    csr_access(1'b1, 16'h1210, 32'h1, value);
    check(value == 32'h0, "partition write answers zero");
    csr_read_reg(16'h1400, value);
    check(value == 32'h0, "unlisted address above the partitions reads zero");
    csr_read_reg(16'h0001, value);
    check(value == 32'h0, "unlisted top address reads zero");
    csr_write_reg(A_ID, 32'h0);
    csr_read_reg(A_ID, value);
    check(value == SFR_ID, "write to a read-only register ignored");

    // ------------------------------------------------------------ one at a time
    $display("%0t: one candidate at a time", $time);
    // Flows 0 to 59 share three sets of pipe 1 and fill them, their overflow
    // and then the table; flows 60 to 69 share one set and tag in pairs
    model_epoch_start();
    m_held_updates = 0;
    m_inserts      = 0;
    m_drop_rank    = 0;
    m_drop_full    = 0;
    model_on       = 1;
    for (int i = 0; i < 60; i++) begin
      automatic logic [7:0] set_value = (i % 3 == 0) ? 8'h11 : (i % 3 == 1) ? 8'h22 : 8'h33;
      flows.push_back(new_flow(1, {8'($urandom), set_value ^ 8'h55}));
    end
    for (int i = 0; i < 10; i++) begin
      flow = new_flow(2, 16'h7E5A);
      flows.push_back(flow);
    end
    for (int i = 0; i < 330; i++) begin
      flows.push_back(new_flow($urandom_range(3), 16'($urandom)));
    end

    for (int i = 0; i < 700; i++) begin
      int          pick;
      logic [23:0] rank;
      automatic bit          force_send = 0;
      if (i < 400) begin
        pick = i;
      end else begin
        pick = $urandom_range(399);
      end
      rank = 24'($urandom_range(24'hFFFFFE));
      if (i % 37 == 5) begin
        rank       = 24'hFFFFFE;
        force_send = 1;
      end
      send(flows[pick], rank, 11'($urandom), force_send);
      wait_drained();
    end
    model_on = 0;

    check_heap(1);
    csr_read_reg(A_HELD_UPDATES, value);
    check(value == 32'(m_held_updates), $sformatf("HELD_UPDATES %0d against %0d", value, m_held_updates));
    csr_read_reg(A_INSERTS, value);
    check(value == 32'(m_inserts), $sformatf("INSERTS %0d against %0d", value, m_inserts));
    csr_read_reg(A_DROP_RANK, value);
    check(value == 32'(m_drop_rank), $sformatf("DROP_RANK %0d against %0d", value, m_drop_rank));
    csr_read_reg(A_DROP_FULL, value);
    check(value == 32'(m_drop_full) && m_drop_full > 0, $sformatf("DROP_FULL %0d against %0d", value, m_drop_full));
    csr_read_reg(A_OVERFLOW_USED, value);
    check(value == 32'(m_ovf_used), $sformatf("OVERFLOW_USED %0d against %0d", value, m_ovf_used));
    csr_read_reg(A_STATUS, value);
    held_before = 0;
    for (int s = 0; s < 256; s++) held_before += m_held[s];
    check(value[16:8] == 9'(held_before), "STATUS held flows");

    end_epoch(70);
    check(records.size() == held_before, $sformatf("%0d records for %0d held slots", records.size(), held_before));
    begin
      automatic int k = 0;
      automatic bit exact = 1;
      for (int s = 0; s < 256; s++) begin
        if (m_held[s]) begin
          automatic logic [EXP_W-1:0] record = records[k];
          if (record[109:0] != m_key[s] || record[141:110] != m_estimate[s] ||
              record[181:174] != 8'(s) || record[191:182] != 10'd0) begin
            exact = 0;
            $display("record %0d slot %0d differs: %h key %h est %h", k, s, record, m_key[s], m_estimate[s]);
          end
          if (longint'(record[173:142]) < m_time[s] || longint'(record[173:142]) > m_time[s] + 40) begin
            exact = 0;
            $display("record %0d time %0d, candidate seen at %0d", k, record[173:142], m_time[s]);
          end
          k++;
        end
      end
      check(exact, "records equal the model in slot order");
    end
    $display("epoch end to first record %0d cycles, last record to epoch_start %0d cycles",
             first_record_cycle - epoch_end_cycle, epoch_start_cycle - last_record_cycle);
    csr_read_reg(A_STATUS, value);
    check(value[0] == 1'b1, "epoch parity toggled");
    check(epoch_starts == 1, "one epoch_start pulse");
    csr_read_reg(A_EPOCH_COUNT, value);
    check(value == 32'd1, "EPOCH_COUNT");

    // ------------------------------------------------------------ collisions
    // One flow three times in flight around its insert, then two new flows
    // within 32 cycles
    $display("%0t: requests that meet", $time);
    begin
      flow_t       same;
      flow_t       other;
      logic [31:0] start_counts [16];
      logic [31:0] end_counts [16];

      wait_drained();
      counters_now(start_counts);
      same = free_flow(2);
      send(same, 24'h000010, 11'd100, 1'b0);
      send(same, 24'h000010, 11'd200, 1'b0);
      repeat (10) @(negedge clk);
      send(same, 24'h000010, 11'd300, 1'b0);
      wait_drained();
      send(same, 24'h000010, 11'd400, 1'b0);
      wait_drained();
      counters_now(end_counts);
      check(end_counts[4] - start_counts[4] == 1, "flow inserted once");
      check(end_counts[6] - start_counts[6] == 1, "candidate read before the insert's index write is DROP_BUSY");
      check(end_counts[3] - start_counts[3] == 0, "the new flow's own update is never HELD_DISCARDED");
      check(end_counts[2] - start_counts[2] == 2, "held updates inside and after the window are applied");

      counters_now(start_counts);
      same  = free_flow(1);
      other = free_flow(3);
      fork
        send(same, 24'h000020, 11'd5, 1'b0);
        begin
          @(negedge clk);
          send(other, 24'h000020, 11'd6, 1'b0);
        end
      join
      wait_drained();
      counters_now(end_counts);
      check(end_counts[4] - start_counts[4] == 1 && end_counts[6] - start_counts[6] == 1,
            "second new flow within 32 cycles is DROP_BUSY");
    end

    // ------------------------------------------------------------ stress
    $display("%0t: four pipes at full rate", $time);
    wait_heap_ready();
    for (int i = 0; i < 16; i++) csr_read_reg(A_CAND_RECEIVED + 16'(i), counts_start[i]);
    sent_start    = sent_count;
    stress_cycles = 0;
    pops          = 0;
    busy_cycles   = 0;
    fork
      begin
        for (int p = 0; p < 4; p++) begin
          automatic int pipe = p;
          fork
            for (int i = 0; i < 3000; i++) begin
              flow_t f;
              if ($urandom_range(3) == 0) begin
                f = new_flow(pipe, 16'($urandom));
                flows.push_back(f);
              end else begin
                f = flows[$urandom_range(flows.size() - 1)];
                f.pipe = f.pipe;
              end
              if (f.pipe == pipe) begin
                send(f, 24'($urandom_range(24'hFFFFFE)), 11'($urandom), $urandom_range(15) == 0);
              end else begin
                @(posedge clk);
              end
            end
          join_none
        end
        wait fork;
      end
      begin
        repeat (4000) begin
          @(posedge clk);
          stress_cycles++;
          // Candidates waiting in the receivers: the path must then take
          // one every two cycles
          if (dut.u_strip0.u_receiver.head_count != 0 && dut.u_strip1.u_receiver.head_count != 0 &&
              dut.u_strip2.u_receiver.head_count != 0 && dut.u_strip3.u_receiver.head_count != 0) begin
            busy_cycles++;
            if (dut.u_engine.head_pop) pops++;
          end
        end
      end
    join
    wait_drained();
    $display("flow engine took %0d candidates in %0d cycles with candidates waiting in every receiver", pops, busy_cycles);
    check(pops * 2 >= busy_cycles - 40, "flow engine takes one candidate every two cycles");
    check_heap(0);

    begin
      logic [31:0] counts_end [16];
      int          outcomes;
      for (int i = 0; i < 16; i++) csr_read_reg(A_CAND_RECEIVED + 16'(i), counts_end[i]);
      outcomes = 0;
      for (int i = 1; i < 8; i++) outcomes += int'(counts_end[i] - counts_start[i]);
      check(int'(counts_end[0] - counts_start[0]) == outcomes, "every candidate has exactly one outcome");
      check(int'(counts_end[0] - counts_start[0]) == sent_count - sent_start,
            $sformatf("every candidate sent is received: %0d sent, %0d received",
                      sent_count - sent_start, counts_end[0] - counts_start[0]));
      check(counts_end[6] != counts_start[6], "some new flows met an insert in progress");
      csr_read_reg(A_STATUS, value);
      held_before = value[16:8];
    end

    end_epoch(50);
    check(records.size() == held_before, $sformatf("%0d records for %0d held slots", records.size(), held_before));
    begin
      automatic bit unique_keys = 1;
      automatic bit known = 1;
      automatic bit in_order = 1;
      automatic bit estimate_ok = 1;
      bit seen_key [logic [109:0]];
      for (int k = 0; k < records.size(); k++) begin
        automatic logic [109:0] fkey = records[k][109:0];
        if (seen_key.exists(fkey)) unique_keys = 0;
        seen_key[fkey] = 1;
        if (!sent_keys.exists(fkey)) begin
          known = 0;
        end else begin
          automatic bit found = 0;
          automatic logic [31:0] estimates [$] = sent_estimates[fkey];
          foreach (estimates[j]) if (estimates[j] == records[k][141:110]) found = 1;
          if (!found) estimate_ok = 0;
        end
        if (k > 0 && records[k][181:174] <= records[k-1][181:174]) in_order = 0;
        if (records[k][191:182] != 10'd1) in_order = 0;
      end
      check(unique_keys, "each held flow exported once");
      check(known, "every record is a flow that was sent");
      check(estimate_ok, "every record carries an estimate of its flow");
      check(in_order, "records in slot order with the epoch number");
    end

    // ------------------------------------------------------------ core reset
    $display("%0t: core reset", $time);
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          send(flows[$urandom_range(flows.size() - 1)], 24'($urandom_range(24'hFFFFFE)), 11'($urandom), 0);
        end
      end
      begin
        repeat (150) @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        // Cycle n starts at the n-th rising edge that samples rst_n low
        int edges = 0;
        int sync_cycle = 0;
        int core_cycle = 0;
        int strip_cycle = 0;
        int pipe_cycle = 0;
        @(negedge rst_n);
        while (edges < 6) begin
          @(posedge clk);
          edges++;
          #0.1;
          if (sync_cycle == 0 && !dut.core_sync_n) sync_cycle = edges;
          if (core_cycle == 0 && !dut.core_reset_n && !dut.export_reset_n) core_cycle = edges;
          if (strip_cycle == 0 && dut.pipe_rst_n == 4'b0000) strip_cycle = edges;
          if (pipe_cycle == 0 && !dut.u_pipe0.reset_n) pipe_cycle = edges;
        end
        $display("core reset reaches: synchronizer cycle %0d, top logic cycle %0d, partition pins cycle %0d, partition logic cycle %0d",
                 sync_cycle, core_cycle, strip_cycle, pipe_cycle);
        check(sync_cycle == 2 && core_cycle == 3 && strip_cycle == 3 && pipe_cycle == 4, "core reset cycles");
      end
    join
    csr_read_reg(A_STATUS, value);
    check(value[0] == 1'b0, "core reset restores the parity");
    csr_read_reg(A_EPOCH_COUNT, value);
    check(value == 32'd0, "core reset clears EPOCH_COUNT");
    wait_heap_ready();
    wait_drained();
    check_heap(0);

    // A request in the first core cycle after the reset ends is served
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge reg_clk);
        csr_req   = 1'b1;
        csr_write = 1'b0;
        csr_addr  = A_ID;
        do @(negedge reg_clk); while (!csr_ack);
        check(csr_rdata == SFR_ID, "request during a core reset served after it");
        csr_req = 1'b0;
        do @(negedge reg_clk); while (csr_ack);
      end
    join

    // ------------------------------------------------------------ register reset
    $display("%0t: register reset", $time);
    csr_read_reg(A_CAND_RECEIVED, counts_start[0]);
    fork
      begin
        @(negedge reg_clk);
        csr_req   = 1'b1;
        csr_write = 1'b1;
        csr_addr  = A_EPOCH_LENGTH;
        csr_wdata = 32'd5000;
        repeat (2) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        csr_req   = 1'b0;
        repeat (5) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    csr_read_reg(A_EPOCH_LENGTH, value);
    check(value == 32'd5000, "write taken by the core completes across a register reset");
    csr_read_reg(A_CAND_RECEIVED, value);
    check(value == counts_start[0], "register reset leaves the core untouched");
    csr_write_reg(A_EPOCH_LENGTH, 32'd1_000_000);

    // ------------------------------------------------------------ export stall
    $display("%0t: STATUS reads during an export", $time);
    wait_heap_ready();
    for (int i = 0; i < 48; i++) begin
      send(free_flow($urandom_range(3)), 24'($urandom_range(24'hFFFFFE)), 11'($urandom), 1'b1);
      wait_drained();
    end
    csr_read_reg(A_STATUS, value);
    $display("%0d held flows before the export", value[16:8]);
    csr_write_reg(A_EPOCH_LENGTH, 32'd0);
    @(negedge clk);
    exp_ready = 1'b0;
    while (dut.u_epoch.state != 2'd2) @(negedge clk);
    while (!exp_valid && dut.u_epoch.state == 2'd2) @(negedge clk);
    stall_expected.delete();
    stall_reads = 1;
    begin
      automatic int judged = 0;
      for (int i = 0; i < 40 && dut.u_epoch.state == 2'd2; i++) begin
        csr_read_reg(A_STATUS, value);
        if (stall_expected.size() != 1) begin
          check(0, $sformatf("STATUS read %0d served once in the core, not %0d times", i, stall_expected.size()));
        end else begin
          automatic bit expected = stall_expected.pop_front();
          check(value[4] == expected,
                $sformatf("EXPORT_STALLED is the stall of the cycle before the serving cycle (read %0d: %0b, expected %0b)",
                          i, value[4], expected));
          judged++;
        end
        stall_expected.delete();
      end
      stall_reads = 0;
      @(negedge clk);
      exp_ready = 1'b1;
      $display("%0d STATUS reads judged, %0d where the stall ended in the serving cycle, %0d after a transfer",
               judged, stall_ended, stall_after_transfer);
      check(judged >= 36 && stall_ended >= 12 && stall_after_transfer >= 12,
            "enough STATUS reads judged during the export");
    end
    csr_write_reg(A_EPOCH_LENGTH, 32'd1_000_000);
    wait_heap_ready();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sfr_top unit bench failed");
    end
    $finish;
  end

  initial begin : watchdog
    #(3ms);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
