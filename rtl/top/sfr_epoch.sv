// ============================================================================
// sfr_epoch.sv        Epoch timer, drain, export and epoch change
// ============================================================================

module sfr_epoch
  import sfr_pkg::*;
  import sfr_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [31:0]       epoch_length,
  input  logic              drained,
  input  logic              heap_initialising,
  input  logic              export_done,

  output logic              offer_enable,
  output logic              export_start,
  output logic              epoch_change,
  output logic              epoch_pulse,
  output logic              parity,
  output logic [TIME_W-1:0] epoch_time,
  output logic [31:0]       epoch_count,
  output logic              export_active
);

  typedef enum logic [1:0] {
    EPOCH_RUN,
    EPOCH_DRAIN,
    EPOCH_EXPORT
  } epoch_state_t;

  epoch_state_t state;
  logic         epoch_over;

  // Registered a cycle behind the timer, and cleared when the timer restarts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_over <= 1'b0;
    end else begin
      epoch_over <= !epoch_change && (epoch_time >= epoch_length);
    end
  end

  assign export_start = (state == EPOCH_DRAIN) && drained;
  assign epoch_change = (state == EPOCH_EXPORT) && export_done;

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EPOCH_RUN;
    end else begin
      case (state)
        EPOCH_RUN:    if (epoch_over)   state <= EPOCH_DRAIN;
        EPOCH_DRAIN:  if (drained)      state <= EPOCH_EXPORT;
        default:      if (export_done)  state <= EPOCH_RUN;
      endcase
    end
  end

  // Slots stop at the epoch end and restart when the heap is ready
  assign offer_enable  = (state == EPOCH_RUN) && !epoch_over && !heap_initialising;
  assign export_active = (state != EPOCH_RUN);

  // ---------------------------------------------------------------- timer and parity
  sfr_counter u_timer (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (epoch_change),
    .step      (1'b1),
    .count     (epoch_time)
  );

  sfr_counter u_epochs (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .step      (epoch_change),
    .count     (epoch_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity      <= 1'b0;
      epoch_pulse <= 1'b0;
    end else begin
      epoch_pulse <= epoch_change;
      if (epoch_change) begin
        parity <= !parity;
      end
    end
  end

endmodule
