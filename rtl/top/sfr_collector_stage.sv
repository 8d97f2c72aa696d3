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
  input  logic              offer_claimed_in,
  input  logic [PIPE_W-1:0] offer_claimant_in,
  output logic              offer_out,
  output logic [PIPE_W-1:0] offer_owner_out,
  output logic              offer_claimed_out,
  output logic [PIPE_W-1:0] offer_claimant_out,

  // Slots travel east towards the flow engine
  input  slot_t             slot_in,
  output slot_t             slot_out,

  input  logic [2:0]        head_count,
  input  cand_t             head,
  output logic              pop
);

  // ---------------------------------------------------------------- slot
  // The westmost stage opens each slot from its own offer register
  slot_t arriving;

  if (PIPE == 0) begin : g_first
    always_comb begin
      arriving          = slot_in;
      arriving.offered  = offer_out;
      arriving.filled   = 1'b0;
      arriving.owner    = offer_owner_out;
      arriving.claimed  = offer_claimed_out;
      arriving.claimant = offer_claimant_out;
    end
  end else begin : g_next
    assign arriving = slot_in;
  end

  // ---------------------------------------------------------------- fill
  // A claimed slot is filled by its claimant with its oldest candidate. A
  // claimant that holds none (it used the candidate for an earlier open slot)
  // lets the claim lapse, and the slot goes on open. An open slot is filled
  // by the first pipe on its way east that holds a candidate, whatever the
  // owner and whether or not the candidate is claimed.
  logic [2:0] claims;
  logic       holds;
  logic       at_claimant;
  logic       take_claimed;
  logic       take_open;
  logic       lapse;

  assign holds        = (head_count != '0);
  assign at_claimant  = arriving.offered && arriving.claimed && (arriving.claimant == PIPE_W'(PIPE));
  assign take_claimed = at_claimant && holds;
  assign lapse        = at_claimant && !holds;
  assign take_open    = arriving.offered && !arriving.claimed && !arriving.filled && holds;
  assign pop          = take_claimed || take_open;

  // ---------------------------------------------------------------- claim
  // On the way west the owner claims its slot first, then the pipes west of
  // it, nearest first. A pipe claims only while it holds more candidates than
  // claims, counting the candidate and the claim that the passing slot
  // settles in the same cycle.
  logic claim;

  assign claim = offer_in && !offer_claimed_in && (PIPE_W'(PIPE) <= offer_owner_in) &&
                 ({1'b0, head_count} + 4'(at_claimant) > {1'b0, claims} + 4'(pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claims <= '0;
    end else begin
      claims <= claims + 3'(claim) - 3'(at_claimant);
    end
  end

  // ---------------------------------------------------------------- offer chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_out          <= 1'b0;
      offer_owner_out    <= '0;
      offer_claimed_out  <= 1'b0;
      offer_claimant_out <= '0;
    end else begin
      offer_out          <= offer_in;
      offer_owner_out    <= offer_owner_in;
      offer_claimed_out  <= offer_claimed_in || claim;
      offer_claimant_out <= claim ? PIPE_W'(PIPE) : offer_claimant_in;
    end
  end

  // ---------------------------------------------------------------- slot register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_out.offered  <= 1'b0;
      slot_out.filled   <= 1'b0;
      slot_out.owner    <= '0;
      slot_out.claimed  <= 1'b0;
      slot_out.claimant <= '0;
    end else begin
      slot_out.offered  <= arriving.offered;
      slot_out.filled   <= arriving.filled || pop;
      slot_out.owner    <= arriving.owner;
      slot_out.claimed  <= arriving.claimed && !lapse;
      slot_out.claimant <= arriving.claimant;
    end
  end

  if (PIPE == 0) begin : g_first_data
    always_ff @(posedge clk) begin
      slot_out.pipe <= PIPE_W'(PIPE);
      slot_out.cand <= head;
    end
  end else begin : g_next_data
    always_ff @(posedge clk) begin
      slot_out.pipe <= pop ? PIPE_W'(PIPE) : arriving.pipe;
      slot_out.cand <= pop ? head : arriving.cand;
    end
  end

endmodule
