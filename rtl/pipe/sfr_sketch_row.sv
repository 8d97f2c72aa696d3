// ============================================================================
// sfr_sketch_row.sv   Count-min row update with word forwarding
// ============================================================================

module sfr_sketch_row
  import sfr_pkg::*;
  import sfr_pipe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // descriptor presence by cycle
  input  logic                  read_cycle,
  input  logic                  compare_cycle,
  input  logic                  update_cycle,
  input  logic                  write_cycle,
  input  logic                  epoch_marker,
  input  logic                  row_parity,

  // descriptor fields
  input  logic [ROW_HASH_W-1:0] hash,
  input  logic                  compare_parity,
  input  logic                  write_parity,
  input  logic [LENGTH_W-1:0]   length,

  output logic [LANE_W-1:0]     lane_q
);

  logic [ADDR_W-1:0]     read_address;
  logic [ADDR_W-1:0]     write_address;
  logic [1:0]            lane;
  logic [WORD_W-1:0]     ram_read_data;
  logic [WORD_W-1:0]     sum_q;

  // ---------------------------------------------------------------- read (cycle 8)
  logic [WORDS-1:0]      word_valid_q;
  logic                  read_word_valid_q;

  assign read_address = hash[ROW_HASH_W-1:2];

  always_ff @(posedge clk) begin
    read_word_valid_q <= word_valid_q[read_address];
  end

  // ---------------------------------------------------------------- register (cycle 9)
  logic [ROW_HASH_W-1:0] update_hash_q;
  logic [WORD_W-1:0]     read_word;
  logic [WORD_W-1:0]     read_word_q;
  logic                  forward;
  logic                  forward_q;

  assign read_word = read_word_valid_q ? ram_read_data : '0;

  always_ff @(posedge clk) begin
    if (compare_cycle) begin
      update_hash_q <= hash;
      read_word_q   <= read_word;
    end
  end

  // The older descriptor two cycles ahead is in its write cycle now
  assign forward = compare_cycle
                 & write_cycle
                 & (read_address == update_hash_q[ROW_HASH_W-1:2])
                 & (compare_parity == write_parity);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= forward;
    end
  end

  // ---------------------------------------------------------------- update (cycle 10)
  logic [WORD_W-1:0]     word;
  logic [LANE_W-1:0]     lane_value;
  logic [LANE_W:0]       lane_total;
  logic [LANE_W-1:0]     lane_updated;
  logic [WORD_W-1:0]     word_updated;

  assign lane = update_hash_q[1:0];

  // Forward the whole word, never one lane, so that no neighbouring lane is
  // written back stale
  assign word = forward_q ? sum_q : read_word_q;

  assign lane_value = word[lane*LANE_W +: LANE_W];

  assign lane_total = {1'b0, lane_value} + (LANE_W+1)'(length);

  assign lane_updated = lane_total[LANE_W] ? '1 : lane_total[LANE_W-1:0];

  // The lane is merged by constant part-selects. A variable part-select on
  // the left becomes a shift by a negative amount in the netlist that the
  // mutation check simulates, and Verilator takes that as no shift at all.
  always_comb begin
    for (int l = 0; l < WORD_W / LANE_W; l++) begin
      word_updated[l*LANE_W +: LANE_W] = (lane == 2'(l)) ? lane_updated : word[l*LANE_W +: LANE_W];
    end
  end

  always_ff @(posedge clk) begin
    if (update_cycle) begin
      sum_q  <= word_updated;
      lane_q <= lane_updated;
    end
  end

  // ---------------------------------------------------------------- write (cycle 11)
  assign write_address = update_hash_q[ROW_HASH_W-1:2];

  sfr_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (read_cycle | write_cycle),
    .write      (write_cycle),
    .address    (write_cycle ? write_address : read_address),
    .write_data (sum_q),
    .read_data  (ram_read_data)
  );

  // ---------------------------------------------------------------- word-valid array
  // A write of the old epoch that lands after the marker leaves its bit clear
  always_ff @(posedge clk) begin
    if (!reset_n || epoch_marker) begin
      word_valid_q <= '0;
    end else if (write_cycle && (write_parity == row_parity)) begin
      word_valid_q[write_address] <= 1'b1;
    end
  end

endmodule
