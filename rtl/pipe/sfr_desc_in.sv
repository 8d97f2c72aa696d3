// ============================================================================
// sfr_desc_in.sv      Descriptor input register and frame phase
// ============================================================================

module sfr_desc_in
  import sfr_pkg::*;
  import sfr_pipe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset_n,

  input  logic                   desc_valid,
  input  logic [DESC_W-1:0]      desc_data,
  output logic                   desc_ready,

  input  logic                   epoch_start,

  output logic                   accepted_q,
  output logic                   marker_q,
  output logic [DESC_USED_W-1:0] descriptor_q
);

  // ---------------------------------------------------------------- frame phase
  // ready_q is high in phase 0. The gate register takes the reset pin at the
  // same edge as the partition's reset register, so desc_ready is low in
  // exactly the cycles in which the logic behind it is in reset.
  logic ready_q;
  logic ready_gate_q;
  logic accept;

  always_ff @(posedge clk) begin
    ready_gate_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= !ready_q;
    end
  end

  assign desc_ready = ready_q & ready_gate_q;

  assign accept = desc_valid & desc_ready;

  // ---------------------------------------------------------------- input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      descriptor_q <= desc_data[DESC_USED_W-1:0];
    end
  end

  // ---------------------------------------------------------------- epoch marker
  // The marker takes the phase 1 slot, which never holds a descriptor, and
  // so reaches key select at the start of a frame
  logic marker_pending_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_pending_q <= 1'b0;
      marker_q         <= 1'b0;
    end else begin
      marker_pending_q <= epoch_start | (marker_pending_q & ready_q);
      marker_q         <= marker_pending_q & !ready_q;
    end
  end

endmodule
