// ============================================================================
// sfr_collector.sv    Slot offers and the flow engine's input queue
// ============================================================================

module sfr_collector
  import sfr_pkg::*;
  import sfr_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              offer_enable,
  output logic              offer,
  output logic [PIPE_W-1:0] offer_owner,
  input  slot_t             slot_in,

  output logic              head_valid,
  output flow_cand_t        head,
  input  logic              pop,

  output logic              idle
);

  localparam int PENDING_W = $clog2(QUEUE_DEPTH + 1);

  // ---------------------------------------------------------------- offers
  // Pending counts the slots on their way and the queued candidates, so an
  // offered slot always finds room in the queue
  logic                 offer_phase;
  logic [PENDING_W-1:0] pending;
  logic                 empty_slot;
  logic                 arrival;

  assign offer      = offer_enable && offer_phase && (pending < PENDING_W'(QUEUE_DEPTH));
  assign arrival    = slot_in.offered && slot_in.filled;
  assign empty_slot = slot_in.offered && !slot_in.filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_phase <= 1'b1;
      offer_owner <= '0;
      pending     <= '0;
    end else begin
      offer_phase <= !offer_phase;
      if (offer) begin
        offer_owner <= offer_owner + PIPE_W'(1);
      end
      pending <= pending + PENDING_W'(offer) - PENDING_W'(pop) - PENDING_W'(empty_slot);
    end
  end

  assign idle = (pending == '0);

  // ---------------------------------------------------------------- queue
  // Entries move towards entry 0 at each pop, so the head is a register
  flow_cand_t             entry [QUEUE_DEPTH];
  flow_cand_t             incoming;
  logic [PENDING_W-1:0]   count;
  logic [PENDING_W-1:0]   tail;

  // Set and tag fold the pipe number into the row-0 hash
  assign incoming.parity   = slot_in.cand.parity;
  assign incoming.set      = slot_in.cand.hash[7:0] ^ {4{slot_in.pipe}};
  assign incoming.tag      = slot_in.cand.hash[15:8] ^ {4{slot_in.pipe}};
  assign incoming.rank     = slot_in.cand.rank;
  assign incoming.estimate = slot_in.cand.estimate;
  assign incoming.key      = {slot_in.pipe, slot_in.cand.key};

  assign tail = count - PENDING_W'(pop);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic       take;
    logic       shift;
    flow_cand_t next;

    assign take  = arrival && (tail == PENDING_W'(i));
    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign shift = pop && (count > PENDING_W'(i + 1));
      assign next  = entry[i+1];
    end else begin : g_last
      assign shift = 1'b0;
      assign next  = incoming;
    end

    flow_cand_t value_q;

    always_ff @(posedge clk) begin
      if (take || shift) begin
        value_q <= take ? incoming : next;
      end
    end

    assign entry[i] = value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + PENDING_W'(arrival) - PENDING_W'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head       = entry[0];

endmodule
