// ============================================================================
// sfr_lone_pipe_tb.sv   Collector slots for one busy pipe at a time
// ============================================================================

module sfr_lone_pipe_tb;

  import sfr_pkg::*;

  localparam int FLOWS_PER_PIPE = 150;
  localparam int BUSY_CYCLES    = 8000;
  localparam int QUIET_CYCLES   = 3000;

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

  // A candidate of one of the flows, with a rank below the all-ones root and
  // an estimate that is not zero
  logic [107:0] flow_keys   [FLOWS_PER_PIPE];
  logic [15:0]  flow_hashes [FLOWS_PER_PIPE];
  bit           used_hashes [logic [15:0]];

  function automatic logic [DESC_W-1:0] random_descriptor();
    int flow = $urandom_range(FLOWS_PER_PIPE - 1);
    return {1'b0, 11'($urandom_range(2047, 1)), flow_hashes[flow], 24'($urandom_range(24'hFFFFFE)), flow_keys[flow]};
  endfunction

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

  // A pipe holds at most two claims on slots still on their way, so with
  // three candidates in its receiver it has one that no slot has claimed. A
  // slot that reaches the flow engine empty while the busy pipe held three
  // in each of the nine cycles before (from the offer passing the pipe to
  // the slot's arrival) has passed that candidate by, whatever its owner.
  int         busy_pipe = -1;
  logic [8:0] waiting [4];
  int         passed_by;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      waiting[p] = {waiting[p][7:0], occupancy[p] >= 3};
    end
    if (busy_pipe >= 0 && dut.slot[PIPES].offered && !dut.slot[PIPES].filled && (&waiting[busy_pipe])) begin
      passed_by++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : stimulus
    logic [31:0]  sent_before [4];
    logic [31:0]  dropped_before [4];
    logic [31:0]  sent_after [4];
    logic [31:0]  dropped_after [4];
    logic [31:0]  received_before;
    logic [31:0]  received_after;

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
    // Each pipe runs in an epoch of its own, so that fewer than 256 flows
    // are held and the root stays all ones
    for (int pipe = 0; pipe < 4; pipe++) begin
      automatic int offered = 0;
      automatic int slots_skipped;
      automatic int sent;
      automatic int dropped;
      automatic int received;

      // Flows that share set and tag cost the flow engine a further confirm
      // frame, below the rate of one candidate every two cycles, so every
      // flow gets a hash of its own
      used_hashes.delete();
      for (int f = 0; f < FLOWS_PER_PIPE; f++) begin
        flow_keys[f] = {$urandom, $urandom, $urandom, $urandom};
        do begin
          flow_hashes[f] = 16'($urandom);
        end while (used_hashes.exists(flow_hashes[f]));
        used_hashes[flow_hashes[f]] = 1'b1;
      end

      for (int p = 0; p < 4; p++) begin
        csr_read_reg(pipe_register(p, P_CAND_SENT), sent_before[p]);
        csr_read_reg(pipe_register(p, P_CAND_DROP_CREDIT), dropped_before[p]);
      end
      csr_read_reg(A_CAND_RECEIVED, received_before);

      // A descriptor every two cycles, each a candidate below the root. The
      // value of desc_ready at a falling edge is the one that the next
      // rising edge samples.
      @(negedge clk);
      busy_pipe        = pipe;
      passed_by        = 0;
      desc_valid[pipe] = 1'b1;
      desc_data[pipe]  = random_descriptor();
      for (int c = 0; c < BUSY_CYCLES; c++) begin
        automatic bit taken = desc_ready[pipe];
        @(negedge clk);
        if (taken) begin
          offered++;
          desc_data[pipe] = random_descriptor();
        end
      end
      desc_valid[pipe] = 1'b0;
      repeat (QUIET_CYCLES) @(negedge clk);
      busy_pipe     = -1;
      slots_skipped = passed_by;

      for (int p = 0; p < 4; p++) begin
        csr_read_reg(pipe_register(p, P_CAND_SENT), sent_after[p]);
        csr_read_reg(pipe_register(p, P_CAND_DROP_CREDIT), dropped_after[p]);
      end
      csr_read_reg(A_CAND_RECEIVED, received_after);

      sent     = 0;
      dropped  = 0;
      for (int p = 0; p < 4; p++) begin
        sent    += int'(sent_after[p] - sent_before[p]);
        dropped += int'(dropped_after[p] - dropped_before[p]);
      end
      received = int'(received_after - received_before);
      $display("pipe %0d alone: %0d candidates, CAND_SENT +%0d, CAND_DROP_CREDIT +%0d, CAND_RECEIVED +%0d, %0d slots passed a spare candidate",
               pipe, offered, sent, dropped, received, slots_skipped);

      check(sent == offered && dropped == 0,
            $sformatf("lone pipe %0d loses candidates for credit: CAND_SENT +%0d, CAND_DROP_CREDIT +%0d of %0d",
                      pipe, sent, dropped, offered));
      check(received == sent,
            $sformatf("lone pipe %0d: candidates sent and CAND_RECEIVED differ (%0d sent, %0d received)",
                      pipe, sent, received));
      check(slots_skipped == 0,
            $sformatf("lone pipe %0d: %0d slots reached the flow engine empty while it held a spare candidate",
                      pipe, slots_skipped));

      next_epoch();
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lone pipe bench failed");
    end
    $finish;
  end

  initial begin : watchdog
    #(2ms);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
