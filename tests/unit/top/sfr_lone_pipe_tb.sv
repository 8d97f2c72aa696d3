// ============================================================================
// sfr_lone_pipe_tb.sv   Collector slots for one busy pipe at a time
// ============================================================================

// Built with the partition stand-in (PARTITION_RTL = 0) or with the
// partition's RTL (PARTITION_RTL = 1), whose candidate leaves in cycle 17 and
// which spends a returned credit two cycles after its pulse.
module sfr_lone_pipe_tb #(
  parameter bit PARTITION_RTL  = 1'b0,
  parameter int FLOWS_PER_PIPE = 150
);

  import sfr_pkg::*;
  import sfr_pipe_ref_pkg::*;

  localparam int BUSY_CYCLES    = 8000;
  localparam int QUIET_CYCLES   = 3000;

  // Phases with several busy pipes, after the four lone ones
  localparam logic [3:0] SHARED_MASKS [2] = '{4'b1111, 4'b1001};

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

  // A descriptor of one of the flows. For the stand-in it carries a
  // candidate with a rank below the all-ones root and an estimate that is not
  // zero. For the partition it is a 5-tuple of profile 0, whose default keeps
  // the whole 5-tuple, with a length of 1 to 65535.
  logic [107:0] flow_keys   [4][FLOWS_PER_PIPE];
  logic [15:0]  flow_hashes [4][FLOWS_PER_PIPE];
  bit           used_folds  [logic [15:0]];

  function automatic logic [DESC_W-1:0] random_descriptor(input int pipe);
    int flow = $urandom_range(FLOWS_PER_PIPE - 1);
    if (PARTITION_RTL) begin
      return {32'b0, 16'($urandom_range(65535, 1)), 8'($urandom), flow_keys[pipe][flow][103:0]};
    end
    return {1'b0, 11'($urandom_range(2047, 1)), flow_hashes[pipe][flow], 24'($urandom_range(24'hFFFFFE)),
            flow_keys[pipe][flow]};
  endfunction

  // A new flow of a pipe. For the partition the row-0 hash is that of the
  // key (seed 0 after reset). Set and tag are hash bits 15:0 folded with the
  // pipe number, and no two flows of a phase share them.
  task automatic new_flow(input int pipe, input int f);
    logic [15:0] fold;
    forever begin
      if (PARTITION_RTL) begin
        flow_keys[pipe][f]   = {4'b0, 8'($urandom), $urandom, $urandom, $urandom};
        flow_hashes[pipe][f] = key_hash(flow_keys[pipe][f], 32'b0) & 32'hFFFF;
      end else begin
        flow_keys[pipe][f]   = {$urandom, $urandom, $urandom, $urandom};
        flow_hashes[pipe][f] = 16'($urandom);
      end
      fold = flow_hashes[pipe][f] ^ {8{2'(pipe)}};
      if (!used_folds.exists(fold)) break;
    end
    used_folds[fold] = 1'b1;
  endtask

  // ==========================================================================
  // Monitor of empty slots
  // ==========================================================================

  // Receiver occupancy from the partition ports: a credit pulse follows each
  // freed entry by one cycle, so the candidates sent before a cycle less the
  // credits up to and including it are the entries held in that cycle
  int occupancy [4];
  int sent_total [4];
  int credit_total [4];

  always @(posedge clk) begin
    logic [3:0] valid;
    logic [3:0] credit;
    valid  = {dut.u_pipe3.cand_valid, dut.u_pipe2.cand_valid, dut.u_pipe1.cand_valid, dut.u_pipe0.cand_valid};
    credit = {dut.u_pipe3.cand_credit, dut.u_pipe2.cand_credit, dut.u_pipe1.cand_credit, dut.u_pipe0.cand_credit};
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        sent_total[p]   = 0;
        credit_total[p] = 0;
      end else begin
        credit_total[p] += int'(credit[p]);
        occupancy[p]     = sent_total[p] - credit_total[p];
        sent_total[p]   += int'(valid[p]);
      end
    end
  end

  // With one pipe busy, no other pipe holds a candidate or a claim, so every
  // slot that passes the busy pipe's stage while its receiver holds a
  // candidate must leave that stage filled. The stage registers the slot, so
  // a slot that leaves stage p empty (slot[p+1]) passed the receiver as it
  // was in the cycle before.
  int busy_pipe = -1;
  int held_before [4];
  int passed_by;

  always @(posedge clk) begin
    if (busy_pipe >= 0 && dut.slot[busy_pipe+1].offered && !dut.slot[busy_pipe+1].filled &&
        held_before[busy_pipe] > 0) begin
      passed_by++;
    end
    for (int p = 0; p < 4; p++) begin
      held_before[p] = occupancy[p];
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // One phase: the pipes of the mask each take a descriptor every two
  // cycles for BUSY_CYCLES, then all stay quiet for QUIET_CYCLES. Each phase
  // runs in an epoch of its own, so that fewer than 256 flows are held and
  // the root stays all ones.
  task automatic run_phase(input logic [3:0] busy, output int offered [4], output int sent [4],
                           output int dropped [4], output int received, output int skipped);
    logic [31:0] sent_before [4];
    logic [31:0] dropped_before [4];
    logic [31:0] sent_after [4];
    logic [31:0] dropped_after [4];
    logic [31:0] received_before;
    logic [31:0] received_after;

    // Flows that share set and tag cost the flow engine a further confirm
    // frame, below the rate of one candidate every two cycles, so every
    // flow gets a set and tag of its own
    used_folds.delete();
    for (int p = 0; p < 4; p++) begin
      offered[p] = 0;
      if (busy[p]) begin
        for (int f = 0; f < FLOWS_PER_PIPE; f++) begin
          new_flow(p, f);
        end
      end
    end

    for (int p = 0; p < 4; p++) begin
      csr_read_reg(pipe_register(p, P_CAND_SENT), sent_before[p]);
      csr_read_reg(pipe_register(p, P_CAND_DROP_CREDIT), dropped_before[p]);
    end
    csr_read_reg(A_CAND_RECEIVED, received_before);

    // The value of desc_ready at a falling edge is the one that the next
    // rising edge samples
    @(negedge clk);
    busy_pipe = ($countones(busy) == 1) ? $clog2(busy) : -1;
    passed_by = 0;
    for (int p = 0; p < 4; p++) begin
      if (busy[p]) begin
        desc_valid[p] = 1'b1;
        desc_data[p]  = random_descriptor(p);
      end
    end
    for (int c = 0; c < BUSY_CYCLES; c++) begin
      automatic logic [3:0] taken = desc_ready & desc_valid;
      @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        if (taken[p]) begin
          offered[p]++;
          desc_data[p] = random_descriptor(p);
        end
      end
    end
    desc_valid = '0;
    repeat (QUIET_CYCLES) @(negedge clk);
    busy_pipe = -1;
    skipped   = passed_by;

    for (int p = 0; p < 4; p++) begin
      csr_read_reg(pipe_register(p, P_CAND_SENT), sent_after[p]);
      csr_read_reg(pipe_register(p, P_CAND_DROP_CREDIT), dropped_after[p]);
      sent[p]    = int'(sent_after[p] - sent_before[p]);
      dropped[p] = int'(dropped_after[p] - dropped_before[p]);
    end
    csr_read_reg(A_CAND_RECEIVED, received_after);
    received = int'(received_after - received_before);

    next_epoch();
  endtask

  initial begin : stimulus
    int offered [4];
    int sent [4];
    int dropped [4];
    int received;
    int skipped;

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

    // -------------------------------------------------------- set-up
    wait_heap_ready();
    csr_write_reg(A_EPOCH_LENGTH, EPOCH_LENGTH_RESET);
    for (int p = 0; p < 4; p++) begin
      csr_write_reg(pipe_register(p, P_CONTROL), 32'h1);
    end

    // -------------------------------------------------------- one pipe at a time
    for (int pipe = 0; pipe < 4; pipe++) begin
      run_phase(4'(1 << pipe), offered, sent, dropped, received, skipped);
      $display("pipe %0d alone: %0d descriptors, CAND_SENT +%0d, CAND_DROP_CREDIT +%0d, CAND_RECEIVED +%0d, %0d slots passed a held candidate",
               pipe, offered[pipe], sent[pipe], dropped[pipe], received, skipped);

      check(dropped[pipe] == 0,
            $sformatf("lone pipe %0d loses candidates for credit: CAND_DROP_CREDIT +%0d, CAND_SENT +%0d of %0d descriptors",
                      pipe, dropped[pipe], sent[pipe], offered[pipe]));
      // Every descriptor here is a candidate, its rank below the all-ones
      // root, so the count shows that the pipe was busy throughout
      check(sent[pipe] + dropped[pipe] == offered[pipe],
            $sformatf("lone pipe %0d: %0d candidates from %0d descriptors",
                      pipe, sent[pipe] + dropped[pipe], offered[pipe]));
      check(received == sent[0] + sent[1] + sent[2] + sent[3],
            $sformatf("lone pipe %0d: candidates sent and CAND_RECEIVED differ (%0d sent, %0d received)",
                      pipe, sent[0] + sent[1] + sent[2] + sent[3], received));
      check(skipped == 0,
            $sformatf("lone pipe %0d: %0d slots left its stage empty while its receiver held a candidate",
                      pipe, skipped));
    end

    // -------------------------------------------------------- shared
    // Busy pipes together offer more than one candidate every two cycles.
    // Each owner claims its own slot, so each busy pipe fills at least a
    // quarter of the slots that reach the flow engine, less a few at the
    // phase's ends. Pipe 3 with pipe 0 sees every slot after pipe 0.
    foreach (SHARED_MASKS[m]) begin
      run_phase(SHARED_MASKS[m], offered, sent, dropped, received, skipped);
      $display("pipes %4b busy: CAND_SENT +%0d +%0d +%0d +%0d, CAND_RECEIVED +%0d",
               SHARED_MASKS[m], sent[0], sent[1], sent[2], sent[3], received);
      check(received == sent[0] + sent[1] + sent[2] + sent[3],
            $sformatf("pipes %4b busy: candidates sent and CAND_RECEIVED differ (%0d sent, %0d received)",
                      SHARED_MASKS[m], sent[0] + sent[1] + sent[2] + sent[3], received));
      for (int p = 0; p < 4; p++) begin
        if (SHARED_MASKS[m][p]) begin
          check(4 * sent[p] + 16 >= received,
                $sformatf("pipes %4b busy: pipe %0d filled %0d of %0d slots, less than a quarter",
                          SHARED_MASKS[m], p, sent[p], received));
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lone pipe bench failed");
    end
    $finish;
  end

  initial begin : watchdog
    #(4ms);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
