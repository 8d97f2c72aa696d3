// ============================================================================
// sfr_reg_bridge.sv   Register port crossing between reg_clk and clk
// ============================================================================

module sfr_reg_bridge (
  // Register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // Core clock side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_data
);

  // ==========================================================================
  // Register clock side
  // ==========================================================================

  logic        request_q;
  logic        ack_q;
  logic        core_ack_sync;
  logic        core_ack_q;
  logic        capture_write;
  logic [15:0] capture_addr;
  logic [31:0] capture_wdata;
  logic [31:0] hold_q;

  sfr_sync2 u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack_q),
    .q     (core_ack_sync)
  );

  // A new request is taken only once the last acknowledge has fallen in the
  // core, which also drops a stale acknowledge after a register reset
  logic accept;

  assign accept = csr_req && !request_q && !ack_q && !core_ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      if (accept) begin
        request_q <= 1'b1;
      end else if (request_q && core_ack_sync) begin
        request_q <= 1'b0;
        ack_q     <= 1'b1;
      end else if (ack_q && !csr_req) begin
        ack_q     <= 1'b0;
      end
    end
  end

  // Not reset: the core may still be reading them after a register reset
  sfr_gated_register #(
    .WIDTH (1 + 16 + 32)
  ) u_capture (
    .clk     (reg_clk),
    .scan_en (test_mode),
    .reset_n (reg_rst_n),
    .load    (accept),
    .d       ({csr_write, csr_addr, csr_wdata}),
    .q       ({capture_write, capture_addr, capture_wdata})
  );

  // hold_q is stable while the synchronized acknowledge is high
  sfr_gated_register #(
    .WIDTH (32)
  ) u_read_data (
    .clk     (reg_clk),
    .scan_en (test_mode),
    .reset_n (reg_rst_n),
    .load    (request_q && core_ack_sync),
    .d       (hold_q),
    .q       (csr_rdata)
  );

  assign csr_ack = ack_q && reg_rst_n;

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  logic request_sync;
  logic serving;

  sfr_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving    <= 1'b0;
      core_ack_q <= 1'b0;
      req_valid  <= 1'b0;
    end else begin
      req_valid <= request_sync && !serving && !core_ack_q;
      if (request_sync && !serving && !core_ack_q) begin
        serving <= 1'b1;
      end else if (serving && resp_valid) begin
        serving    <= 1'b0;
        core_ack_q <= 1'b1;
      end else if (core_ack_q && !request_sync) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  // The captured request is stable while the synchronized request is high
  sfr_gated_register #(
    .WIDTH (1 + 16 + 32)
  ) u_request (
    .clk     (clk),
    .scan_en (test_mode),
    .reset_n (rst_n),
    .load    (request_sync && !serving && !core_ack_q),
    .d       ({capture_write, capture_addr, capture_wdata}),
    .q       ({req_write, req_addr, req_wdata})
  );

  // Read-data holding register: not reset, and loaded only when the core
  // serves a request, so a core reset never changes data that is crossing
  sfr_gated_register #(
    .WIDTH (32)
  ) u_hold (
    .clk     (clk),
    .scan_en (test_mode),
    .reset_n (rst_n),
    .load    (serving && resp_valid),
    .d       (resp_data),
    .q       (hold_q)
  );

endmodule
