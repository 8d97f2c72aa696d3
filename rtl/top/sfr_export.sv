// ============================================================================
// sfr_export.sv       Record assembly and the export output register
// ============================================================================

module sfr_export
  import sfr_pkg::*;
  import sfr_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      gate_n,

  input  logic                      start,
  input  logic [SLOTS-1:0]          held,
  input  logic [EPOCH_NUMBER_W-1:0] epoch_number,
  output logic                      done,

  output logic                      active,
  output logic                      read,
  output logic [SLOT_W-1:0]         slot,
  input  logic [WORD_W-1:0]         record,
  input  logic [63:0]               counts,

  output logic                      exp_valid,
  output logic [EXP_W-1:0]          exp_data,
  input  logic                      exp_ready,
  output logic                      transferred,
  output logic                      stalled
);

  typedef enum logic [2:0] {
    EXPORT_IDLE,
    EXPORT_SCAN,
    EXPORT_LOAD,
    EXPORT_SEND,
    EXPORT_DONE
  } export_state_t;

  export_state_t state;
  logic          valid_q;
  logic          held_above;

  assign active = (state != EXPORT_IDLE);
  assign read   = (state == EXPORT_SCAN) && held[slot];
  assign done   = (state == EXPORT_DONE);

  // The walk stops after the last held slot, so that the epoch changes in
  // the cycle after the last record and not after a walk over free slots
  always_comb begin
    held_above = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (SLOT_W'(s) > slot) begin
        held_above = held_above | held[s];
      end
    end
  end

  // ---------------------------------------------------------------- slot walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= EXPORT_IDLE;
      slot    <= '0;
      valid_q <= 1'b0;
    end else begin
      case (state)
        EXPORT_IDLE: begin
          if (start) begin
            state <= EXPORT_SCAN;
            slot  <= '0;
          end
        end

        EXPORT_SCAN: begin
          if (held[slot]) begin
            state <= EXPORT_LOAD;
          end else if (!held_above) begin
            state <= EXPORT_DONE;
          end else begin
            slot <= slot + 1'b1;
          end
        end

        EXPORT_LOAD: begin
          state   <= EXPORT_SEND;
          valid_q <= 1'b1;
        end

        EXPORT_SEND: begin
          if (exp_ready) begin
            valid_q <= 1'b0;
            if (!held_above) begin
              state <= EXPORT_DONE;
            end else begin
              state <= EXPORT_SCAN;
              slot  <= slot + 1'b1;
            end
          end
        end

        default: begin
          state <= EXPORT_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- record
  logic [EXP_W-1:0] assembled;

  always_comb begin
    assembled                                 = '0;
    assembled[FLOW_KEY_W-1:0]                 = record[FLOW_KEY_W-1:0];
    assembled[EXP_EST_LSB +: 32]              = counts[31:0];
    assembled[EXP_TIME_LSB +: TIME_W]         = counts[63:32];
    assembled[EXP_SLOT_LSB +: SLOT_W]         = slot;
    assembled[EXP_EPOCH_LSB +: EPOCH_NUMBER_W] = epoch_number;
  end

  always_ff @(posedge clk) begin
    if (state == EXPORT_LOAD) begin
      exp_data <= assembled;
    end
  end

  // Gated by a clocked reset register, so the bus drops in the first cycle
  // of a core reset
  assign exp_valid   = valid_q && gate_n;
  assign transferred = exp_valid && exp_ready;

  // Export stall for STATUS, sampled here beside the port one cycle before
  // the register block reads it. It has no reset: exp_valid is low in
  // reset, so the first core clock of a reset clears it.
  always_ff @(posedge clk) begin
    stalled <= exp_valid && !exp_ready;
  end

endmodule
