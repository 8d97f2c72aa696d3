// ============================================================================
// sfr_collector_stage.sv   Collector stage under one partition
// ============================================================================

module sfr_collector_stage
  import sfr_pkg::*;
  import sfr_top_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  // Slot offers travel west from the flow engine
  input  logic              offer_in,
  input  logic [PIPE_W-1:0] offer_owner_in,
  output logic              offer_out,
  output logic [PIPE_W-1:0] offer_owner_out,

  // Slots travel east towards the flow engine
  input  slot_t             slot_in,
  output slot_t             slot_out,

  input  logic              head_valid,
  input  cand_t             head,
  output logic              pop
);

  // ---------------------------------------------------------------- offer chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_out       <= 1'b0;
      offer_owner_out <= '0;
    end else begin
      offer_out       <= offer_in;
      offer_owner_out <= offer_owner_in;
    end
  end

  // ---------------------------------------------------------------- slot
  // The westmost stage opens each slot from its own offer register
  slot_t arriving;

  if (PIPE == 0) begin : g_first
    always_comb begin
      arriving         = slot_in;
      arriving.offered = offer_out;
      arriving.filled  = 1'b0;
      arriving.owner   = offer_owner_out;
    end
  end else begin : g_next
    assign arriving = slot_in;
  end

  // A pipe fills an empty slot that it owns or whose owner lies west of it
  logic take;

  assign take = arriving.offered && !arriving.filled && head_valid &&
                (PIPE_W'(PIPE) >= arriving.owner);
  assign pop  = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_out.offered <= 1'b0;
      slot_out.filled  <= 1'b0;
      slot_out.owner   <= '0;
    end else begin
      slot_out.offered <= arriving.offered;
      slot_out.filled  <= arriving.filled || take;
      slot_out.owner   <= arriving.owner;
    end
  end

  if (PIPE == 0) begin : g_first_data
    always_ff @(posedge clk) begin
      slot_out.pipe <= PIPE_W'(PIPE);
      slot_out.cand <= head;
    end
  end else begin : g_next_data
    always_ff @(posedge clk) begin
      slot_out.pipe <= take ? PIPE_W'(PIPE) : arriving.pipe;
      slot_out.cand <= take ? head : arriving.cand;
    end
  end

endmodule
