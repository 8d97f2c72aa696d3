// ============================================================================
// sfr_cand_receiver.sv   Four-entry credit receiver of one partition
// ============================================================================

module sfr_cand_receiver
  import sfr_pkg::*;
  import sfr_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cand_valid,
  input  logic [CAND_W-1:0] cand_data,
  output logic              cand_credit,

  output logic [2:0]        head_count,
  output cand_t             head,
  input  logic              pop
);

  // ---------------------------------------------------------------- entries
  cand_t      entry [RECEIVER_ENTRIES];
  cand_t      incoming;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;

  assign incoming.parity   = cand_data[CAND_PARITY];
  assign incoming.hash     = cand_data[CAND_HASH_LSB +: HASH_USED_W];
  assign incoming.rank     = cand_data[CAND_RANK_LSB +: RANK_W];
  assign incoming.estimate = cand_data[CAND_EST_LSB +: 32];
  assign incoming.key      = cand_data[CAND_KEY_LSB +: KEY_W];

  for (genvar i = 0; i < RECEIVER_ENTRIES; i++) begin : g_entry
    cand_t value_q;

    always_ff @(posedge clk) begin
      if (cand_valid && (write_ptr == 2'(i))) begin
        value_q <= incoming;
      end
    end

    assign entry[i] = value_q;
  end

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (cand_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(cand_valid) - 3'(pop);
    end
  end

  assign head_count = count;
  assign head       = entry[read_ptr];

  // ---------------------------------------------------------------- credit
  // One pulse for every entry freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_credit <= 1'b0;
    end else begin
      cand_credit <= pop;
    end
  end

endmodule
