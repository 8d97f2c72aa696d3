// ============================================================================
// sfr_pkg.sv        Widths and field positions shared by both levels
// ============================================================================

package sfr_pkg;

  // ---------------------------------------------------------------- descriptor
  localparam int DESC_W       = 160;
  localparam int TUPLE_W      = 104;
  localparam int FLAGS_LSB    = 104;
  localparam int LENGTH_LSB   = 112;
  localparam int PROFILE_LSB  = 128;

  // ---------------------------------------------------------------- key
  localparam int KEY_W        = 108;
  localparam int FLOW_KEY_W   = 110;
  localparam int PIPE_W       = 2;
  localparam int PIPES        = 4;

  // ---------------------------------------------------------------- candidate
  localparam int CAND_W       = 197;
  localparam int CAND_KEY_LSB = 0;
  localparam int CAND_EST_LSB = 108;
  localparam int CAND_RANK_LSB = 140;
  localparam int CAND_HASH_LSB = 164;
  localparam int CAND_PARITY  = 196;

  // ---------------------------------------------------------------- rank
  localparam int RANK_W       = 24;
  localparam logic [RANK_W-1:0] RANK_EMPTY = '1;

  // ---------------------------------------------------------------- sketch
  localparam int WORD_W       = 128;
  localparam int ADDR_W       = 8;
  localparam int WORDS        = 256;

  // ---------------------------------------------------------------- flow engine
  localparam int SLOTS        = 256;
  localparam int SLOT_W       = 8;
  localparam int TAG_W        = 8;
  localparam int OVERFLOW_ENTRIES = 48;
  localparam int OVERFLOW_IDX_W   = 6;

  // record table word
  localparam int REC_SET_LSB  = 110;
  localparam int REC_OVF_BIT  = 118;
  localparam int REC_LOC_LSB  = 119;

  // ---------------------------------------------------------------- export record
  localparam int EXP_W        = 192;
  localparam int EXP_EST_LSB  = 110;
  localparam int EXP_TIME_LSB = 142;
  localparam int EXP_SLOT_LSB = 174;
  localparam int EXP_EPOCH_LSB = 182;

  // ---------------------------------------------------------------- generator
  localparam logic [63:0] GEN_SEED_DEFAULT = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [31:0] HASH_SEED_STEP   = 32'h9E37_79B9;
  localparam logic [31:0] LOOKUP3_INIT     = 32'hDEAD_BEEF + 32'd16;

  // ---------------------------------------------------------------- registers
  localparam logic [31:0] SFR_ID           = 32'h5F52_0300;
  localparam logic [31:0] EPOCH_LENGTH_RESET = 32'h0010_0000;
  localparam logic [31:0] EPOCH_LENGTH_MIN   = 32'd1024;
  localparam logic [31:0] PROFILE_RESET    = 32'h03FF_0000;

  // top register addresses
  localparam logic [15:0] A_ID             = 16'h0000;
  localparam logic [15:0] A_EPOCH_LENGTH   = 16'h0002;
  localparam logic [15:0] A_EPOCH_TIME     = 16'h0003;
  localparam logic [15:0] A_STATUS         = 16'h0004;
  localparam logic [15:0] A_EPOCH_COUNT    = 16'h0005;
  localparam logic [15:0] A_CAND_RECEIVED  = 16'h0010;
  localparam logic [15:0] A_CAND_STALE     = 16'h0011;
  localparam logic [15:0] A_HELD_UPDATES   = 16'h0012;
  localparam logic [15:0] A_HELD_DISCARDED = 16'h0013;
  localparam logic [15:0] A_INSERTS        = 16'h0014;
  localparam logic [15:0] A_DROP_RANK      = 16'h0015;
  localparam logic [15:0] A_DROP_BUSY      = 16'h0016;
  localparam logic [15:0] A_DROP_FULL      = 16'h0017;
  localparam logic [15:0] A_OVERFLOW_USED  = 16'h0018;
  localparam logic [15:0] A_EXPORTED       = 16'h0019;
  localparam logic [3:0]  A_PIPE_REGION    = 4'h1;

  // partition register offsets
  localparam logic [7:0] P_CONTROL         = 8'h00;
  localparam logic [7:0] P_STATUS          = 8'h01;
  localparam logic [7:0] P_GEN_SEED_LO     = 8'h02;
  localparam logic [7:0] P_GEN_SEED_HI     = 8'h03;
  localparam logic [7:0] P_HASH_SEED       = 8'h08;
  localparam logic [7:0] P_KEY_PROFILE     = 8'h10;
  localparam logic [7:0] P_DESC_COUNT      = 8'h20;
  localparam logic [7:0] P_CAND_SENT       = 8'h21;
  localparam logic [7:0] P_CAND_DROP_CREDIT = 8'h22;
  localparam logic [7:0] P_EPOCH_CHANGES   = 8'h23;

endpackage
