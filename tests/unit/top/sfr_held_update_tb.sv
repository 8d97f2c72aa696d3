// ============================================================================
// sfr_held_update_tb.sv   Held updates that meet an insert at the top
// ============================================================================

module sfr_held_update_tb;

  import sfr_pkg::*;

  // Every candidate comes from one pipe, so that the collector keeps the
  // spacing at which the partition sends them
  localparam int PIPE = 3;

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

  // ==========================================================================
  // Register port
  // ==========================================================================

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

  function automatic logic [15:0] pipe_register(input int pipe, input logic [7:0] offset);
    return 16'h1000 + 16'(pipe) * 16'h100 + 16'(offset);
  endfunction

  task automatic wait_heap_ready();
    logic [31:0] status;
    do csr_read_reg(A_STATUS, status); while (status[1]);
  endtask

  // Ends the epoch and starts the next one with an empty heap
  task automatic next_epoch();
    logic [31:0] count_before;
    logic [31:0] count;
    csr_read_reg(A_EPOCH_COUNT, count_before);
    csr_write_reg(A_EPOCH_LENGTH, 32'd0);
    do csr_read_reg(A_EPOCH_COUNT, count); while (count == count_before);
    csr_write_reg(A_EPOCH_LENGTH, EPOCH_LENGTH_RESET);
    wait_heap_ready();
  endtask

  // ==========================================================================
  // Candidates and records
  // ==========================================================================

  typedef struct {
    logic [107:0] key;
    logic [15:0]  hash;
  } flow_t;

  // Set and tag are the row-0 hash bits folded with the pipe number
  function automatic flow_t aimed_flow(input logic [7:0] set, input logic [7:0] tag);
    flow_t flow;
    flow.key  = {$urandom, $urandom, $urandom, $urandom};
    flow.hash = {tag ^ {4{2'(PIPE)}}, set ^ {4{2'(PIPE)}}};
    return flow;
  endfunction

  function automatic logic [DESC_W-1:0] descriptor(input flow_t flow, input logic [23:0] rank,
                                                   input logic [10:0] estimate);
    return {1'b0, estimate, flow.hash, rank, flow.key};
  endfunction

  // Two descriptors accepted exactly spacing cycles apart (an even number,
  // since desc_ready is high every second cycle). The value of desc_ready at
  // a falling edge is the one that the next rising edge samples.
  task automatic send_pair(input logic [DESC_W-1:0] first, input logic [DESC_W-1:0] second,
                           input int spacing);
    @(negedge clk);
    while (!desc_ready[PIPE]) @(negedge clk);
    desc_valid[PIPE] = 1'b1;
    desc_data[PIPE]  = first;
    @(negedge clk);
    desc_valid[PIPE] = 1'b0;
    repeat (spacing - 1) @(negedge clk);
    desc_valid[PIPE] = 1'b1;
    desc_data[PIPE]  = second;
    @(negedge clk);
    desc_valid[PIPE] = 1'b0;
  endtask

  task automatic send_one(input logic [DESC_W-1:0] data);
    @(negedge clk);
    while (!desc_ready[PIPE]) @(negedge clk);
    desc_valid[PIPE] = 1'b1;
    desc_data[PIPE]  = data;
    @(negedge clk);
    desc_valid[PIPE] = 1'b0;
  endtask

  // Outcome counters of the flow engine
  typedef struct {
    int held_updates;
    int held_discarded;
    int inserts;
    int drop_busy;
    int drop_full;
  } outcome_t;

  task automatic outcome_counts(output outcome_t counts);
    logic [31:0] value;
    csr_read_reg(A_HELD_UPDATES, value);
    counts.held_updates = int'(value);
    csr_read_reg(A_HELD_DISCARDED, value);
    counts.held_discarded = int'(value);
    csr_read_reg(A_INSERTS, value);
    counts.inserts = int'(value);
    csr_read_reg(A_DROP_BUSY, value);
    counts.drop_busy = int'(value);
    csr_read_reg(A_DROP_FULL, value);
    counts.drop_full = int'(value);
  endtask

  function automatic outcome_t difference(input outcome_t end_counts, input outcome_t start_counts);
    outcome_t delta;
    delta.held_updates   = end_counts.held_updates - start_counts.held_updates;
    delta.held_discarded = end_counts.held_discarded - start_counts.held_discarded;
    delta.inserts        = end_counts.inserts - start_counts.inserts;
    delta.drop_busy      = end_counts.drop_busy - start_counts.drop_busy;
    delta.drop_full      = end_counts.drop_full - start_counts.drop_full;
    return delta;
  endfunction

  function automatic string outcome_text(input outcome_t delta);
    return $sformatf("INSERTS +%0d, HELD_UPDATES +%0d, HELD_DISCARDED +%0d, DROP_BUSY +%0d, DROP_FULL +%0d",
                     delta.inserts, delta.held_updates, delta.held_discarded, delta.drop_busy, delta.drop_full);
  endfunction

  // Epoch time at which each candidate leaves the partition, and the time
  // written with it to the record counters, both by estimate (every
  // estimate sent is different)
  longint left_time    [int];
  longint written_time [int];

  always @(posedge clk) begin
    if (rst_n && dut.u_pipe3.cand_valid) begin
      left_time[int'(dut.u_pipe3.cand_data[139:108])] = longint'(dut.epoch_time);
    end
  end

  always @(posedge clk) begin
    if (dut.u_engine.u_record_counts.u_ram.ce_in && dut.u_engine.u_record_counts.u_ram.we_in) begin
      written_time[int'(dut.u_engine.u_record_counts.u_ram.wd_in[31:0])] =
        longint'(dut.u_engine.u_record_counts.u_ram.wd_in[63:32]);
    end
  end

  logic [EXP_W-1:0] records [$];

  always @(posedge clk) begin
    if (exp_valid && exp_ready) records.push_back(exp_data);
  end

  // A record must carry the later candidate's estimate and the time of its
  // own update, which follows the earlier write and the candidate's arrival
  function automatic void check_record(input flow_t flow, input int estimate, input int earlier_estimate,
                                       input string what);
    logic [109:0] flow_key = {2'(PIPE), flow.key};
    int           found = -1;
    longint       low;
    longint       high;
    longint       record_time;
    foreach (records[k]) begin
      if (records[k][109:0] == flow_key) found = k;
    end
    if (found < 0) begin
      check(0, $sformatf("record of %s missing from the export", what));
      return;
    end
    record_time = longint'(records[found][EXP_TIME_LSB +: 32]);
    low  = left_time[estimate];
    high = low + 40;
    if (estimate != earlier_estimate && written_time.exists(earlier_estimate) && written_time[earlier_estimate] >= low) begin
      low = written_time[earlier_estimate] + 1;
    end
    check(int'(records[found][EXP_EST_LSB +: 32]) == estimate && record_time >= low && record_time <= high,
          $sformatf("record of %s has estimate %0d and time %0d, expected estimate %0d and a time from %0d to %0d",
                    what, records[found][EXP_EST_LSB +: 32], record_time, estimate, low, high));
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : stimulus
    outcome_t start_counts;
    outcome_t end_counts;
    outcome_t delta;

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
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    wait_heap_ready();
    csr_write_reg(A_EPOCH_LENGTH, EPOCH_LENGTH_RESET);
    for (int p = 0; p < 4; p++) begin
      csr_write_reg(pipe_register(p, P_CONTROL), 32'h1);
    end

    // -------------------------------------------------------- second candidate of a new flow
    // One new flow for each spacing, in a set of its own. The second
    // candidate is held, or dropped in DROP_BUSY when its index read comes
    // before the insert's index write, which may only happen at the
    // smallest spacings.
    $display("%0t: second candidate of a new flow", $time);
    begin
      flow_t flows [27];
      int    outcome [27];
      bit    held_seen = 0;

      for (int spacing = 2; spacing <= 26; spacing += 2) begin
        automatic bit held;
        automatic bit busy;
        flows[spacing] = aimed_flow(8'h10 + 8'(spacing), 8'($urandom));
        outcome_counts(start_counts);
        send_pair(descriptor(flows[spacing], 24'h200000 + 24'(spacing), 11'(100 + spacing)),
                  descriptor(flows[spacing], 24'h300000 + 24'(spacing), 11'(1000 + spacing)),
                  spacing);
        repeat (150) @(negedge clk);
        outcome_counts(end_counts);
        delta = difference(end_counts, start_counts);
        held  = delta.inserts == 1 && delta.held_updates == 1 && delta.held_discarded == 0 && delta.drop_busy == 0;
        busy  = delta.inserts == 1 && delta.held_updates == 0 && delta.held_discarded == 0 && delta.drop_busy == 1;
        $display("spacing %2d cycles: %s", spacing, outcome_text(delta));
        check(held || (busy && !held_seen && spacing < 16),
              $sformatf("second candidate %0d cycles after a new flow's first: %s", spacing, outcome_text(delta)));
        outcome[spacing] = busy ? 100 + spacing : 1000 + spacing;
        held_seen |= held;
      end

      records.delete();
      next_epoch();
      for (int spacing = 2; spacing <= 26; spacing += 2) begin
        check_record(flows[spacing], outcome[spacing], 100 + spacing,
                     $sformatf("the flow with candidates %0d cycles apart", spacing));
      end
    end

    // -------------------------------------------------------- root's flow behind an abandoned insert
    // Set S has both ways and all 48 overflow entries held, and the root's
    // flow H, of the largest rank, sits in a way of set T. A new flow of S
    // then finds no location, and H's next candidate follows it.
    $display("%0t: held update behind an insert that finds no location", $time);
    begin
      localparam logic [7:0] SET_S = 8'h80;
      localparam logic [7:0] SET_T = 8'h81;
      flow_t       root_flow;
      flow_t       fill [$];
      logic [7:0]  free_sets [$];
      logic [31:0] value;
      int          held_count;
      int          overflow_used;
      int          last_estimate;
      int          other_sets;

      for (int s = 0; s < 256; s++) begin
        if (8'(s) != SET_S && 8'(s) != SET_T) free_sets.push_back(8'(s));
      end
      free_sets.shuffle();
      for (int i = 0; i < 50; i++) fill.push_back(aimed_flow(SET_S, 8'(i)));
      // A smaller fill is the set-up guard's bad input
      if (!$value$plusargs("other_sets=%d", other_sets)) other_sets = 205;
      for (int i = 0; i < other_sets; i++) fill.push_back(aimed_flow(free_sets[i], 8'($urandom)));
      fill.shuffle();
      root_flow = aimed_flow(SET_T, 8'($urandom));

      // New flows 48 cycles apart, each outside the last one's insert window
      outcome_counts(start_counts);
      send_one(descriptor(root_flow, 24'hF00000, 11'd1500));
      repeat (48) @(negedge clk);
      foreach (fill[i]) begin
        send_one(descriptor(fill[i], 24'($urandom_range(24'hEFFFFF, 1)), 11'(1 + i)));
        repeat (48) @(negedge clk);
      end
      outcome_counts(end_counts);
      delta = difference(end_counts, start_counts);
      csr_read_reg(A_STATUS, value);
      held_count = int'(value[16:8]);
      csr_read_reg(A_OVERFLOW_USED, value);
      overflow_used = int'(value);
      $display("heap filled: %s, %0d held, %0d overflow entries used", outcome_text(delta), held_count, overflow_used);
      check(delta.inserts == 256 && held_count == 256 && overflow_used == 48,
            "heap filled with 256 flows, set S and the overflow table full");

      for (int offset = 4; offset <= 10; offset += 2) begin
        automatic flow_t newcomer = aimed_flow(SET_S, 8'(100 + offset));
        outcome_counts(start_counts);
        send_pair(descriptor(newcomer, 24'h000100, 11'(1600 + offset)),
                  descriptor(root_flow, 24'h000200, 11'(1700 + offset)),
                  offset);
        repeat (150) @(negedge clk);
        outcome_counts(end_counts);
        delta = difference(end_counts, start_counts);
        $display("root's flow %2d cycles behind a new flow of the full set: %s", offset, outcome_text(delta));
        check(delta.drop_full == 1 && delta.held_updates == 1 && delta.held_discarded == 0 && delta.inserts == 0,
              $sformatf("root's flow %0d cycles behind an insert that finds no location: %s",
                        offset, outcome_text(delta)));
        last_estimate = 1700 + offset;
      end

      records.delete();
      next_epoch();
      check_record(root_flow, last_estimate, 1500, "the root's flow");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "held update bench failed");
    end
    $finish;
  end

  initial begin : watchdog
    #(2ms);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
