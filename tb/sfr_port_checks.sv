// ============================================================================
// sfr_port_checks.sv   Handshake and reset rules at the top ports
// ============================================================================

module sfr_port_checks (
  input logic         clk,
  input logic         reg_clk,
  input logic         rst_n,
  input logic         reg_rst_n,
  input logic [3:0]   desc_ready,
  input logic         exp_valid,
  input logic         exp_ready,
  input logic [191:0] exp_data,
  input logic         csr_req,
  input logic         csr_ack,
  input logic [31:0]  csr_rdata
);

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL port rule at %0.3f ns: %s", $realtime, text);
  endfunction

  // Inputs are taken as the design samples them, at the rising edge. Outputs
  // are read at the falling edge, once the cycle's values have settled.

  // ------------------------------------------------------------------------
  // Core clock side
  // ------------------------------------------------------------------------

  // Reset depth from the first edge that samples rst_n low: synchronizer
  // output in cycle 2, top reset register in cycle 3, partition register in
  // cycle 4. Bit k of the history is rst_n as sampled k rising edges ago.
  logic [7:0]   core_history = '1;
  int           core_edges = 0;
  bit           core_reset_seen = 0;
  logic         exp_ready_at_edge;

  always @(posedge clk) begin
    core_history      <= {core_history[6:0], rst_n};
    core_edges        <= core_edges + 1;
    exp_ready_at_edge <= exp_ready;
    if (!rst_n)
      core_reset_seen <= 1;
  end

  bit           pipe_reset_last;
  bit           top_reset_last;
  logic [3:0]   ready_last;
  logic         exp_valid_last;
  logic [191:0] exp_data_last;

  always @(negedge clk) begin
    bit top_reset;
    bit pipe_reset;

    // the cycle that began at the last rising edge
    top_reset  = !core_history[2];
    pipe_reset = !core_history[3];

    if (core_reset_seen && core_edges >= 8) begin

      // descriptor ports
      for (int pipe = 0; pipe < 4; pipe++) begin
        if ($isunknown(desc_ready[pipe]))
          fail($sformatf("desc%0d_ready is unknown", pipe));
        else if (pipe_reset) begin
          if (desc_ready[pipe])
            fail($sformatf("desc%0d_ready high while partition %0d is in reset", pipe, pipe));
        end else if (pipe_reset_last) begin
          if (!desc_ready[pipe])
            fail($sformatf("desc%0d_ready low in the first cycle out of reset", pipe));
        end else if (desc_ready[pipe] == ready_last[pipe])
          fail($sformatf("desc%0d_ready %0d in two consecutive cycles", pipe, desc_ready[pipe]));
      end

      // export port: a record not taken at the last edge must stay
      if ($isunknown(exp_valid))
        fail("exp_valid is unknown");
      else if (top_reset) begin
        if (exp_valid)
          fail("exp_valid high while the top is in reset");
      end else if (!top_reset_last && exp_valid_last && !exp_ready_at_edge) begin
        if (!exp_valid)
          fail("exp_valid fell before its record was taken");
        else if (exp_data !== exp_data_last)
          fail("exp_data changed while exp_valid was high and exp_ready low");
      end
    end

    pipe_reset_last = pipe_reset;
    top_reset_last  = top_reset;
    ready_last      = desc_ready;
    exp_valid_last  = exp_valid;
    exp_data_last   = exp_data;
  end

  // ------------------------------------------------------------------------
  // Register clock side
  // ------------------------------------------------------------------------

  // The bridge reset register is taken to sit at the same depth as the top
  // core reset register, so the bridge is in reset from cycle 3.
  logic [7:0]  reg_history = '1;
  int          reg_edges = 0;
  bit          reg_reset_seen = 0;
  logic        req_at_edge;

  always @(posedge reg_clk) begin
    reg_history <= {reg_history[6:0], reg_rst_n};
    reg_edges   <= reg_edges + 1;
    req_at_edge <= csr_req;
    if (!reg_rst_n)
      reg_reset_seen <= 1;
  end

  bit          bridge_reset_last;
  logic        ack_last;
  logic [31:0] rdata_last;

  // A host in the same reset drops its request when the reset is asserted,
  // so the handshake rules rest until four edges have sampled the reset high.
  always @(negedge reg_clk) begin
    bit bridge_reset;
    bridge_reset = !reg_history[2];

    if (reg_reset_seen && reg_edges >= 8) begin
      if ($isunknown(csr_ack))
        fail("csr_ack is unknown");
      else if (bridge_reset) begin
        if (csr_ack)
          fail("csr_ack high while the register domain is in reset");
      end else if (reg_history[3:0] == 4'b1111 && !bridge_reset_last) begin
        if (csr_ack && !ack_last && !req_at_edge)
          fail("csr_ack rose with no request");
        if (!csr_ack && ack_last && req_at_edge)
          fail("csr_ack fell while csr_req was still high");
        if (csr_ack && ack_last && csr_rdata !== rdata_last)
          fail("csr_rdata changed while csr_ack was high");
        if (csr_ack && $isunknown(csr_rdata))
          fail("csr_rdata unknown while csr_ack is high");
      end
    end

    bridge_reset_last = bridge_reset;
    ack_last          = csr_ack;
    rdata_last        = csr_rdata;
  end

endmodule
