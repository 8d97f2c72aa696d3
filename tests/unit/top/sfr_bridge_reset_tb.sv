// ============================================================================
// sfr_bridge_reset_tb.sv   Register bridge reads across a core reset
// ============================================================================

module sfr_bridge_reset_tb;

  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime REG_PERIOD  = 10.0;

  localparam logic [31:0] VALUE_BEFORE = 32'hFFFF_0000;
  localparam logic [31:0] VALUE_AFTER  = 32'h0000_FFFF;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic    clk     = 1'b0;
  logic    reg_clk = 1'b0;
  bit      reg_parked = 1'b1;
  realtime reg_phase  = 0.0;

  always #(CORE_PERIOD / 2) clk = !clk;

  // The register clock stops low while parked and restarts with its rising
  // edge reg_phase after the core edge that releases it
  initial begin : register_clock
    forever begin
      if (reg_parked) begin
        reg_clk = 1'b0;
        wait (!reg_parked);
        #(reg_phase);
      end
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // ==========================================================================
  // Resets, bridge and register block stand-in
  // ==========================================================================

  logic        rst_n;
  logic        reg_rst_n;
  logic        core_sync_n;
  logic        core_reset_n;
  logic        export_reset_n;
  logic        reg_reset_n;

  logic        csr_req;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_data;

  sfr_reset_ctrl u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .core_sync_n    (core_sync_n),
    .core_reset_n   (core_reset_n),
    .export_reset_n (export_reset_n),
    .reg_reset_n    (reg_reset_n)
  );

  sfr_reg_bridge u_bridge (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_reset_n),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .clk        (clk),
    .rst_n      (core_reset_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_valid (resp_valid),
    .resp_data  (resp_data)
  );

  // The stand-in answers two core cycles after req_valid, like a counter
  // that the core reset clears. +answer_after_reset=torn makes it answer a
  // mixed word after the reset and =silent makes it stop answering, so that
  // the checks on values and completion are seen to fail.
  bit         cleared = 1'b0;
  string      after_reset = "value";
  logic [1:0] answer;

  initial void'($value$plusargs("answer_after_reset=%s", after_reset));

  always @(posedge clk) begin
    if (!core_reset_n) cleared = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      answer <= '0;
    end else begin
      answer <= {answer[0], req_valid};
    end
  end

  assign resp_valid = answer[1] && !(cleared && after_reset == "silent");
  assign resp_data  = !cleared                ? VALUE_BEFORE :
                      after_reset == "torn"   ? {VALUE_BEFORE[31:16], VALUE_AFTER[15:0]} :
                                                VALUE_AFTER;

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int shown [string];

  // Only the first three failures of each kind are printed, because the
  // sweeps repeat them
  function automatic void check(input bit condition, input string kind, input string detail);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (!shown.exists(kind)) shown[kind] = 0;
      if (shown[kind] < 3) $display("FAIL %0t: %s (%s)", $time, kind, detail);
      shown[kind]++;
    end
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // A load of csr_rdata from hold_q within one core period of a change of
  // hold_q would capture a torn word in silicon. Both orders are watched,
  // because a change and a load can fall in the same time step.
  realtime hold_changed = -1.0;
  realtime last_load    = -1.0;
  realtime load_margin;
  int      loads;
  int      torn_loads;

  always @(u_bridge.hold_q) begin
    hold_changed = $realtime;
    if (last_load == $realtime) begin
      torn_loads++;
      load_margin = 0.0;
    end
  end

  always @(posedge reg_clk) begin
    if (u_bridge.request_q && u_bridge.core_ack_sync) begin
      last_load = $realtime;
      loads++;
      if (hold_changed >= 0.0 && $realtime - hold_changed <= CORE_PERIOD) begin
        torn_loads++;
        load_margin = $realtime - hold_changed;
      end
    end
  end

  // Requests and acknowledges of the core, counted before the core reset
  // reaches the bridge and after it ends
  bit reset_seen;
  bit reset_over;
  int served_before;
  int acked_before;
  int served_after;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      reset_seen = 1'b1;
    end else if (!reset_seen) begin
      if (req_valid) served_before++;
    end else begin
      reset_over = 1'b1;
      if (req_valid) served_after++;
    end
  end

  always @(posedge u_bridge.core_ack_q) begin
    if (!reset_seen) acked_before++;
  end

  // ==========================================================================
  // One read across a core reset
  // ==========================================================================

  // Both domains start from reset with the register clock at reg_phase
  // after a core edge, and the stand-in holds its value from before
  task automatic restart(input realtime phase);
    csr_req    = 1'b0;
    csr_write  = 1'b0;
    csr_addr   = 16'h0010;
    csr_wdata  = '0;
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    reg_parked = 1'b1;
    #(2 * REG_PERIOD);
    @(posedge clk);
    reg_phase  = phase;
    reg_parked = 1'b0;
    repeat (5) @(posedge reg_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    cleared       = 1'b0;
    reset_seen    = 1'b0;
    reset_over    = 1'b0;
    served_before = 0;
    acked_before  = 0;
    served_after  = 0;
    loads         = 0;
    torn_loads    = 0;
  endtask

  // Raises csr_req and waits for the acknowledge, then closes the exchange
  task automatic read_register(output bit done, output logic [31:0] value);
    int waited = 0;
    @(negedge reg_clk);
    csr_req = 1'b1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!csr_ack && waited < 40);
    done  = csr_ack;
    value = csr_rdata;
    csr_req = 1'b0;
    waited  = 0;
    while (csr_ack && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic core_reset_pulse(input realtime delay, input int cycles);
    #(delay);
    rst_n = 1'b0;
    #(cycles * CORE_PERIOD);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : stimulus
    int cases       = 0;
    int torn_cases  = 0;
    int early_cases = 0;
    int last_offset;
    int torn_phases [3][17];

    // -------------------------------------------------------- reset after the acknowledge
    // The core reset starts 0 to 2 cycles after the edge at which the core
    // raised its acknowledge, for 4 to 16 cycles
    for (int step = 0; step < 100; step++) begin
      for (int start = 0; start <= 2; start++) begin
        for (int length = 4; length <= 16; length++) begin
          automatic realtime phase = 0.1 * step;
          automatic string   where = $sformatf("phase %.1f ns, reset %0d cycles after the acknowledge for %0d cycles",
                                               phase, start, length);
          bit          done;
          logic [31:0] value;

          restart(phase);
          fork
            read_register(done, value);
            begin
              @(posedge u_bridge.core_ack_q);
              core_reset_pulse(0.1 + start * CORE_PERIOD, length);
            end
          join
          wait (rst_n);
          repeat (40) @(posedge clk);
          cases++;

          check(done, "read across a core reset never acknowledged", where);
          if (done) begin
            check(value == VALUE_BEFORE || value == VALUE_AFTER, "read returned neither the old nor the new value",
                  $sformatf("%08h, %s", value, where));
          end
          check(torn_loads == 0, "csr_rdata loaded within a core period of a hold_q change",
                $sformatf("%.3f ns after it, %s", load_margin, where));
          if (torn_loads != 0) begin
            torn_cases++;
            torn_phases[start][length]++;
          end
        end
      end
    end
    $display("reset after the acknowledge: %0d of %0d cases load csr_rdata within a core period of a hold_q change",
             torn_cases, cases);
    for (int start = 0; start <= 2; start++) begin
      for (int length = 4; length <= 16; length++) begin
        if (torn_phases[start][length] != 0) begin
          $display("  reset %0d cycles after the acknowledge for %0d cycles: %0d of 100 phases",
                   start, length, torn_phases[start][length]);
        end
      end
    end

    // -------------------------------------------------------- reset before the answer
    // The core reset pin falls 0 to 5 core cycles after the request is
    // captured. Cases in which the bridge entered reset after issuing
    // req_valid and before any acknowledge are judged.
    // Fewer offsets are the set-up guard's bad input
    if (!$value$plusargs("last_offset=%d", last_offset)) last_offset = 10;
    for (int step = 0; step < 100; step++) begin
      for (int half = 0; half <= last_offset; half++) begin
        automatic realtime phase = 0.1 * step;
        automatic string   where = $sformatf("phase %.1f ns, reset pin %0d half cycles after the request",
                                             phase, half);
        bit          done;
        logic [31:0] value;

        restart(phase);
        fork
          read_register(done, value);
          begin
            @(posedge u_bridge.request_q);
            core_reset_pulse(0.05 + half * CORE_PERIOD / 2, 10);
          end
        join
        wait (rst_n);
        repeat (40) @(posedge clk);

        if (served_before > 0 && acked_before == 0) begin
          early_cases++;
          check(done, "read across a core reset never acknowledged", where);
          if (done) begin
            check(value == VALUE_BEFORE || value == VALUE_AFTER, "read returned neither the old nor the new value",
                  $sformatf("%08h, %s", value, where));
            check(value == VALUE_AFTER, "read reset before its answer does not return the value after the reset",
                  $sformatf("%08h, %s", value, where));
          end
          check(served_after == 1, "read reset before its answer not served exactly once after the reset",
                $sformatf("served %0d times, %s", served_after, where));
        end
        check(torn_loads == 0, "csr_rdata loaded within a core period of a hold_q change",
              $sformatf("%.3f ns after it, %s", load_margin, where));
      end
    end
    $display("reset between req_valid and the answer: %0d cases judged", early_cases);
    check(early_cases >= 100, "too few reads reset between req_valid and the answer",
          $sformatf("%0d judged", early_cases));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register bridge reset bench failed");
    end
    $finish;
  end

  initial begin : watchdog
    #(50ms);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
