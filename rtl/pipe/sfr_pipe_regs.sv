// ============================================================================
// sfr_pipe_regs.sv    Partition registers, shadow and working banks
// ============================================================================

module sfr_pipe_regs
  import sfr_pkg::*;
  import sfr_pipe_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // register port
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [7:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_rvalid,
  output logic [31:0]                   cfg_rdata,

  // events
  input  logic                          count_descriptor,
  input  logic                          count_sent,
  input  logic                          count_dropped,
  input  logic                          count_epoch,
  input  logic                          profile_marker,
  input  logic                          seed_marker,
  input  logic                          generator_marker,
  input  logic                          epoch_parity,

  // settings
  output logic                          admit,
  output logic                          generator_reload,
  output logic [63:0]                   generator_seed,
  output logic [PROFILES*PROFILE_W-1:0] profiles,
  output logic [ROWS*HASH_W-1:0]        hash_bases
);

  // ---------------------------------------------------------------- request register
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        write_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_valid;
    end
  end

  sfr_gated_register #(
    .WIDTH (1 + 8 + 32)
  ) u_request (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (reset_n),
    .load    (cfg_valid),
    .d       ({cfg_write, cfg_addr, cfg_wdata}),
    .q       ({write_q, address_q, write_data_q})
  );

  assign write_request = request_q & write_q;

  // ---------------------------------------------------------------- control
  logic admit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      admit_q <= 1'b0;
    end else if (write_request && (address_q == P_CONTROL)) begin
      admit_q <= write_data_q[0];
    end
  end

  assign admit = admit_q;

  // ---------------------------------------------------------------- generator seed (shadow)
  logic        seed_lo_write;
  logic        seed_hi_write;
  logic [31:0] seed_lo_q;
  logic [31:0] seed_hi_q;
  logic        seed_pending_q;

  assign seed_lo_write = write_request & (address_q == P_GEN_SEED_LO);
  assign seed_hi_write = write_request & (address_q == P_GEN_SEED_HI);

  sfr_gated_register #(
    .WIDTH      (32),
    .RESETTABLE (1'b1)
  ) u_seed_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (reset_n),
    .load    (seed_lo_write),
    .d       (write_data_q),
    .q       (seed_lo_q)
  );

  sfr_gated_register #(
    .WIDTH      (32),
    .RESETTABLE (1'b1)
  ) u_seed_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (reset_n),
    .load    (seed_hi_write),
    .d       (write_data_q),
    .q       (seed_hi_q)
  );

  assign generator_seed   = {seed_hi_q, seed_lo_q};
  assign generator_reload = generator_marker & seed_pending_q;

  // A write in the reload cycle is not in the reloaded state, so it stays pending
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_pending_q <= 1'b0;
    end else if (seed_lo_write || seed_hi_write) begin
      seed_pending_q <= 1'b1;
    end else if (generator_reload) begin
      seed_pending_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- hash seeds
  logic [ROWS*HASH_W-1:0] hash_seeds;

  for (genvar r = 0; r < ROWS; r++) begin : g_row

    localparam logic [HASH_W-1:0] SEED_RESET = HASH_W'(r) * HASH_SEED_STEP;

    sfr_gated_register #(
      .WIDTH       (HASH_W),
      .RESETTABLE  (1'b1),
      .RESET_VALUE (SEED_RESET)
    ) u_seed_shadow (
      .clk     (clk),
      .scan_en (scan_en),
      .reset_n (reset_n),
      .load    (write_request && (address_q == P_HASH_SEED + 8'(r))),
      .d       (write_data_q),
      .q       (hash_seeds[r*HASH_W +: HASH_W])
    );

    // The working bank keeps the hash's initial state rather than the seed
    sfr_gated_register #(
      .WIDTH       (HASH_W),
      .RESETTABLE  (1'b1),
      .RESET_VALUE (LOOKUP3_INIT + SEED_RESET)
    ) u_seed_working (
      .clk     (clk),
      .scan_en (scan_en),
      .reset_n (reset_n),
      .load    (seed_marker),
      .d       (LOOKUP3_INIT + hash_seeds[r*HASH_W +: HASH_W]),
      .q       (hash_bases[r*HASH_W +: HASH_W])
    );

  end

  // ---------------------------------------------------------------- key profiles
  logic [PROFILES*PROFILE_W-1:0] profile_shadows;

  for (genvar p = 0; p < PROFILES; p++) begin : g_profile

    sfr_gated_register #(
      .WIDTH       (PROFILE_W),
      .RESETTABLE  (1'b1),
      .RESET_VALUE (PROFILE_RESET[PROFILE_W-1:0])
    ) u_profile_shadow (
      .clk     (clk),
      .scan_en (scan_en),
      .reset_n (reset_n),
      .load    (write_request && (address_q == P_KEY_PROFILE + 8'(p))),
      .d       (write_data_q[PROFILE_W-1:0]),
      .q       (profile_shadows[p*PROFILE_W +: PROFILE_W])
    );

    sfr_gated_register #(
      .WIDTH       (PROFILE_W),
      .RESETTABLE  (1'b1),
      .RESET_VALUE (PROFILE_RESET[PROFILE_W-1:0])
    ) u_profile_working (
      .clk     (clk),
      .scan_en (scan_en),
      .reset_n (reset_n),
      .load    (profile_marker),
      .d       (profile_shadows[p*PROFILE_W +: PROFILE_W]),
      .q       (profiles[p*PROFILE_W +: PROFILE_W])
    );

  end

  // ---------------------------------------------------------------- counters
  logic [COUNTER_W-1:0] desc_count_q;
  logic [COUNTER_W-1:0] sent_count_q;
  logic [COUNTER_W-1:0] dropped_count_q;
  logic [COUNTER_W-1:0] epoch_count_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_count_q    <= '0;
      sent_count_q    <= '0;
      dropped_count_q <= '0;
      epoch_count_q   <= '0;
    end else begin
      desc_count_q    <= desc_count_q + COUNTER_W'(count_descriptor);
      sent_count_q    <= sent_count_q + COUNTER_W'(count_sent);
      dropped_count_q <= dropped_count_q + COUNTER_W'(count_dropped);
      epoch_count_q   <= epoch_count_q + COUNTER_W'(count_epoch);
    end
  end

  // ---------------------------------------------------------------- read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address_q)
      P_CONTROL:          read_value = {31'b0, admit_q};
      P_STATUS:           read_value = {30'b0, seed_pending_q, epoch_parity};
      P_GEN_SEED_LO:      read_value = seed_lo_q;
      P_GEN_SEED_HI:      read_value = seed_hi_q;
      P_DESC_COUNT:       read_value = desc_count_q;
      P_CAND_SENT:        read_value = sent_count_q;
      P_CAND_DROP_CREDIT: read_value = dropped_count_q;
      P_EPOCH_CHANGES:    read_value = epoch_count_q;
      default:            read_value = '0;
    endcase
    for (int r = 0; r < ROWS; r++) begin
      if (address_q == P_HASH_SEED + 8'(r)) begin
        read_value = hash_seeds[r*HASH_W +: HASH_W];
      end
    end
    for (int p = 0; p < PROFILES; p++) begin
      if (address_q == P_KEY_PROFILE + 8'(p)) begin
        read_value = 32'(profile_shadows[p*PROFILE_W +: PROFILE_W]);
      end
    end
  end

  // ---------------------------------------------------------------- answer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= request_q;
    end
  end

  sfr_gated_register #(
    .WIDTH (32)
  ) u_answer (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (reset_n),
    .load    (request_q),
    .d       (write_q ? 32'b0 : read_value),
    .q       (cfg_rdata)
  );

endmodule
