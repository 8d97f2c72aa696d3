// ============================================================================
// sfr_top_tb.sv   Self-checking testbench of the reporter top
// ============================================================================

module sfr_top_tb;

  import sfr_model_pkg::*;
  import sfr_tb_pkg::*;
  import sfr_bench_pkg::*;

  sfr_tb_if tb ();
  sfr_bench bench;

  string  test_name;
  longint seed;
  real    period_ns;
  real    reg_period_ns;

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================

  initial begin
    period_ns     = 1.176;
    reg_period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    #(period_ns * 0.3);
    forever #(period_ns / 2.0) tb.clk = !tb.clk;
  end

  // the register clock starts off any core edge and drifts against it
  initial begin
    #(10.0 * 0.37);
    forever #(reg_period_ns / 2.0) tb.reg_clk = !tb.reg_clk;
  end

  always @(posedge tb.clk)
    tb.cycle <= tb.cycle + 1;

  // ==========================================================================
  // Design and port rules
  // ==========================================================================

  logic [8:0] scan_out;

  sfr_top dut (
    .clk         (tb.clk),
    .rst_n       (tb.rst_n),
    .reg_clk     (tb.reg_clk),
    .reg_rst_n   (tb.reg_rst_n),
    .csr_req     (tb.csr_req),
    .csr_write   (tb.csr_write),
    .csr_addr    (tb.csr_addr),
    .csr_wdata   (tb.csr_wdata),
    .csr_ack     (tb.csr_ack),
    .csr_rdata   (tb.csr_rdata),
    .desc0_valid (tb.desc_valid[0]),
    .desc0_data  (tb.desc_data[0]),
    .desc0_ready (tb.desc_ready[0]),
    .desc1_valid (tb.desc_valid[1]),
    .desc1_data  (tb.desc_data[1]),
    .desc1_ready (tb.desc_ready[1]),
    .desc2_valid (tb.desc_valid[2]),
    .desc2_data  (tb.desc_data[2]),
    .desc2_ready (tb.desc_ready[2]),
    .desc3_valid (tb.desc_valid[3]),
    .desc3_data  (tb.desc_data[3]),
    .desc3_ready (tb.desc_ready[3]),
    .exp_valid   (tb.exp_valid),
    .exp_data    (tb.exp_data),
    .exp_ready   (tb.exp_ready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  sfr_port_checks checks (
    .clk        (tb.clk),
    .reg_clk    (tb.reg_clk),
    .rst_n      (tb.rst_n),
    .reg_rst_n  (tb.reg_rst_n),
    .desc_ready (tb.desc_ready),
    .exp_valid  (tb.exp_valid),
    .exp_ready  (tb.exp_ready),
    .exp_data   (tb.exp_data),
    .csr_req    (tb.csr_req),
    .csr_ack    (tb.csr_ack),
    .csr_rdata  (tb.csr_rdata)
  );

  // ==========================================================================
  // Descriptor and export ports
  // ==========================================================================

  // Inputs change and outputs are read at the falling edge, so that no
  // ordering of events at the rising edge, gated clocks included, can race.
  // A transfer seen here completes at the next rising edge.
  logic [3:0] accept_due = '0;

  // Export records are judged once the first core reset has reached the
  // top's registers (cycle 3 of the reset table), because before that the
  // outputs come from the start state.
  int core_reset_edges = 0;

  always @(posedge tb.clk) begin
    if ((tb.rst_n === 1'b0 || core_reset_edges > 0) && core_reset_edges < 8)
      core_reset_edges <= core_reset_edges + 1;
  end

  always @(negedge tb.clk) begin
    if (bench != null) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.next_descriptor(pipe, accept_due[pipe]);
        tb.desc_valid[pipe] = bench.holding[pipe];
        tb.desc_data[pipe]  = bench.holding[pipe] ? bench.holding_desc[pipe] : bench.idle_data();
        accept_due[pipe]    = tb.desc_valid[pipe] && tb.desc_ready[pipe] === 1;
        if (accept_due[pipe])
          bench.on_accept(pipe, tb.desc_data[pipe]);
      end

      tb.exp_ready = bench.ready_next();
      bench.observe_stall(tb.exp_valid === 1 && !tb.exp_ready);
      if (core_reset_edges >= 4) begin
        bench.observe_export(tb.exp_valid === 1);
        if (tb.exp_valid === 1 && tb.exp_ready)
          bench.take_record(tb.exp_data);
      end
    end
  end

  // ==========================================================================
  // Main and watchdog
  // ==========================================================================

  initial begin
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    #0;
    bench = new(tb, test_name, seed, period_ns);
    if ($test$plusargs("verbose"))
      bench.verbose = 1;
    void'($value$plusargs("sparse_gap=%d", bench.sparse_gap));
    void'($value$plusargs("fill_gap=%d", bench.fill_gap));
    void'($value$plusargs("boundary_tail=%d", bench.boundary_tail));
    bench.note($sformatf("test %s seed %0d period %0.4f ns", test_name, seed, period_ns));
    bench.run_test();
    finish_bench();
  end

  initial begin
    repeat (1000) @(posedge tb.clk);
    while (tb.cycle < bench.watchdog_cycles)
      repeat (100) @(posedge tb.clk);
    bench.mismatch($sformatf("watchdog: no end after %0d cycles", bench.watchdog_cycles));
    finish_bench();
  end

  task automatic finish_bench();
    int errors;
    errors = bench.errors + checks.errors;
    bench.note($sformatf("test %s finished at cycle %0d, %0d errors", test_name, tb.cycle, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
