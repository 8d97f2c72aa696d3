// ============================================================================
// xcheck_tb.sv   Four-state run of the top after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int    PIPES         = 4;
  localparam real   CORE_PERIOD   = 1.176;
  localparam real   REG_PERIOD    = 10.0;
  localparam int    RESET_CYCLES  = 6;
  localparam int    ACK_TIMEOUT   = 200;
  localparam int    EPOCH_LENGTH  = 1024;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         csr_req = 0;
  logic         csr_write = 0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [PIPES-1:0]        desc_valid = '0;
  logic [PIPES-1:0][159:0] desc_data = '0;
  logic [PIPES-1:0]        desc_ready;
  logic         exp_valid;
  logic [191:0] exp_data;
  logic         exp_ready = 1;
  logic [8:0]   scan_out;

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
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial forever #(CORE_PERIOD / 2) clk = !clk;

  // The register clock starts off the core edges.
  initial begin
    #3.7;
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Partition outputs are read at the partition pins, which the netlists keep.
  logic [PIPES-1:0] cand_valid;
  logic [PIPES-1:0] cfg_rvalid;
  logic [PIPES-1:0] pipe_ready;

  assign cand_valid = {dut.u_pipe3.cand_valid, dut.u_pipe2.cand_valid,
                       dut.u_pipe1.cand_valid, dut.u_pipe0.cand_valid};
  assign cfg_rvalid = {dut.u_pipe3.cfg_rvalid, dut.u_pipe2.cfg_rvalid,
                       dut.u_pipe1.cfg_rvalid, dut.u_pipe0.cfg_rvalid};
  assign pipe_ready = {dut.u_pipe3.desc_ready, dut.u_pipe2.desc_ready,
                       dut.u_pipe1.desc_ready, dut.u_pipe0.desc_ready};

  // Cycles count from the first rising edge that samples each reset low,
  // which starts cycle 1. A handshake output is judged from the cycle in which
  // its gate register is asserted (the reset table: exp_valid 3, desc_ready
  // 4, csr_ack 3 on reg_clk). Other outputs are judged from the cycle after
  // the reset reaches their logic, when its synchronous reset has been taken.
  localparam int EXPORT_GATE_CYCLE   = 3;
  localparam int PIPE_GATE_CYCLE     = 4;
  localparam int PIPE_LOGIC_CYCLE    = 5;
  localparam int REGISTER_GATE_CYCLE = 3;

  int     core_cycle = 0;
  int     reg_cycle = 0;
  longint unknown_samples = 0;
  longint judged_samples = 0;
  bit     seen_unknown = 0;

  always @(posedge clk)
    if (core_cycle > 0 || !rst_n)
      core_cycle <= core_cycle + 1;

  always @(posedge reg_clk)
    if (reg_cycle > 0 || !reg_rst_n)
      reg_cycle <= reg_cycle + 1;

  task automatic judge(string name, logic value, int cycle);
    judged_samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!seen_unknown)
        $display("XCHECK_FIRST_UNKNOWN %s %b at %0t ps, cycle %0d", name, value, $time, cycle);
      seen_unknown = 1;
    end
  endtask

  always @(negedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (core_cycle >= PIPE_GATE_CYCLE) begin
        judge($sformatf("desc%0d_ready", pipe), desc_ready[pipe], core_cycle);
        judge($sformatf("u_pipe%0d.desc_ready", pipe), pipe_ready[pipe], core_cycle);
      end
      if (core_cycle >= PIPE_LOGIC_CYCLE) begin
        judge($sformatf("u_pipe%0d.cand_valid", pipe), cand_valid[pipe], core_cycle);
        judge($sformatf("u_pipe%0d.cfg_rvalid", pipe), cfg_rvalid[pipe], core_cycle);
      end
    end
    if (core_cycle >= EXPORT_GATE_CYCLE)
      judge("exp_valid", exp_valid, core_cycle);
  end

  always @(negedge reg_clk)
    if (reg_cycle >= REGISTER_GATE_CYCLE)
      judge("csr_ack", csr_ack, reg_cycle);

  // ==========================================================================
  // Traffic counts
  // ==========================================================================

  longint           accepted [PIPES];
  logic [PIPES-1:0] taken = '0;
  longint           candidates = 0;
  longint exported = 0;
  longint acknowledged = 0;

  initial
    for (int pipe = 0; pipe < PIPES; pipe++)
      accepted[pipe] = 0;

  always @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      taken[pipe] <= desc_valid[pipe] === 1 && desc_ready[pipe] === 1;
      if (desc_valid[pipe] === 1 && desc_ready[pipe] === 1)
        accepted[pipe]++;
      if (cand_valid[pipe] === 1)
        candidates++;
    end
    if (exp_valid === 1 && exp_ready === 1)
      exported++;
  end

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic logic [159:0] descriptor();
    logic [159:0] value;
    value[31:0]    = next_random();
    value[63:32]   = next_random();
    value[95:64]   = next_random();
    value[103:96]  = 8'd6;
    value[111:104] = next_random() & 8'h3F;
    value[127:112] = 16'd64 + (next_random() & 16'h05FF);
    value[131:128] = next_random() & 4'hF;
    value[159:132] = '0;
    return value;
  endfunction

  // Every pipe offers a new descriptor in each cycle after its last one was
  // taken, from the first cycle after reset.
  bit traffic = 0;

  always @(negedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (traffic && (desc_valid[pipe] !== 1 || taken[pipe])) begin
        desc_valid[pipe] <= 1;
        desc_data[pipe]  <= descriptor();
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  longint requested = 0;

  task automatic csr_access(bit write, logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    csr_req   = 1;
    csr_write = write;
    csr_addr  = address;
    csr_wdata = data;
    requested++;
    waited = 0;
    while (csr_ack !== 1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (csr_ack === 1)
      acknowledged++;
    csr_req = 0;
    waited = 0;
    while (csr_ack !== 0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int cycles = 3000;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // Both resets together, each held for RESET_CYCLES of the register clock
    repeat (RESET_CYCLES) @(negedge reg_clk);
    rst_n     = 1;
    reg_rst_n = 1;
    traffic   = 1;

    csr_access(1, 16'h0002, EPOCH_LENGTH);
    for (int pipe = 0; pipe < PIPES; pipe++)
      csr_access(1, 16'h1000 + 16'h0100 * pipe, 32'h1);
    csr_access(0, 16'h0000, 32'h0);
    csr_access(0, 16'h1020, 32'h0);

    while (core_cycle < cycles)
      @(negedge clk);

    $display("XCHECK judged_samples %0d", judged_samples);
    $display("XCHECK unknown_samples %0d", unknown_samples);
    for (int pipe = 0; pipe < PIPES; pipe++)
      $display("XCHECK accepted_pipe%0d %0d", pipe, accepted[pipe]);
    $display("XCHECK candidates %0d", candidates);
    $display("XCHECK exported %0d", exported);
    $display("XCHECK requested %0d", requested);
    $display("XCHECK acknowledged %0d", acknowledged);
    $display("XCHECK cycles %0d", core_cycle);
    $display("XCHECK_DONE");
    $finish;
  end

endmodule
