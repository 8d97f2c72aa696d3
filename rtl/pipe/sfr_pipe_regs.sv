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
  input  logic                          no_credit,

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

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      write_q      <= cfg_write;
      address_q    <= cfg_addr;
      write_data_q <= cfg_wdata;
    end
  end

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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_lo_q <= '0;
    end else if (seed_lo_write) begin
      seed_lo_q <= write_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_hi_q <= '0;
    end else if (seed_hi_write) begin
      seed_hi_q <= write_data_q;
    end
  end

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

    logic [HASH_W-1:0] seed_q;
    logic [HASH_W-1:0] base_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        seed_q <= SEED_RESET;
      end else if (write_request && (address_q == P_HASH_SEED + 8'(r))) begin
        seed_q <= write_data_q;
      end
    end

    // The working bank keeps the hash's initial state rather than the seed
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        base_q <= LOOKUP3_INIT + SEED_RESET;
      end else if (seed_marker) begin
        base_q <= LOOKUP3_INIT + seed_q;
      end
    end

    assign hash_seeds[r*HASH_W +: HASH_W] = seed_q;
    assign hash_bases[r*HASH_W +: HASH_W] = base_q;

  end

  // ---------------------------------------------------------------- key profiles
  logic [PROFILES*PROFILE_W-1:0] profile_shadows;

  for (genvar p = 0; p < PROFILES; p++) begin : g_profile

    logic [PROFILE_W-1:0] shadow_q;
    logic [PROFILE_W-1:0] working_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        shadow_q <= PROFILE_RESET[PROFILE_W-1:0];
      end else if (write_request && (address_q == P_KEY_PROFILE + 8'(p))) begin
        shadow_q <= write_data_q[PROFILE_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        working_q <= PROFILE_RESET[PROFILE_W-1:0];
      end else if (profile_marker) begin
        working_q <= shadow_q;
      end
    end

    assign profile_shadows[p*PROFILE_W +: PROFILE_W] = shadow_q;
    assign profiles[p*PROFILE_W +: PROFILE_W]        = working_q;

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
      P_STATUS:           read_value = {29'b0, no_credit, seed_pending_q, epoch_parity};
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

  always_ff @(posedge clk) begin
    if (request_q) begin
      cfg_rdata <= write_q ? 32'b0 : read_value;
    end
  end

endmodule
