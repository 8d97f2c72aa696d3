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
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      capture_write <= csr_write;
      capture_addr  <= csr_addr;
      capture_wdata <= csr_wdata;
    end
  end

  // hold_q is stable while the synchronized acknowledge is high, because the
  // core reloads it only after the acknowledge has fallen in the core
  always_ff @(posedge reg_clk) begin
    if (request_q && core_ack_sync) begin
      csr_rdata <= hold_q;
    end
  end

  assign csr_ack = ack_q && reg_rst_n;

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  // The request synchronizer and the acknowledge stay out of the core reset.
  // A core reset after the acknowledge then leaves the request answered, and
  // one before it gets the request served once the core is out of reset.
  logic request_sync;
  logic serving;
  logic answer;

  sfr_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request_sync)
  );

  assign answer = serving && resp_valid && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving   <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_sync && !serving && !core_ack_q;
      if (request_sync && !serving && !core_ack_q) begin
        serving <= 1'b1;
      end else if (answer) begin
        serving <= 1'b0;
      end
    end
  end

  // The acknowledge falls only once the request has fallen
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      core_ack_q <= 1'b0;
    end else if (answer) begin
      core_ack_q <= 1'b1;
    end
  end

  // The captured request is stable while the synchronized request is high
  always_ff @(posedge clk) begin
    if (request_sync && !serving && !core_ack_q) begin
      req_write <= capture_write;
      req_addr  <= capture_addr;
      req_wdata <= capture_wdata;
    end
  end

  // Read-data holding register, not reset. It is loaded only when the core
  // answers a request, at most once for each acknowledge.
  always_ff @(posedge clk) begin
    if (answer) begin
      hold_q <= resp_data;
    end
  end

endmodule
