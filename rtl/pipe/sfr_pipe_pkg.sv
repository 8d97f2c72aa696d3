// ============================================================================
// sfr_pipe_pkg.sv     Partition constants and the reciprocal table
// ============================================================================

package sfr_pipe_pkg;

  // ---------------------------------------------------------------- descriptor
  localparam int DESC_USED_W   = 132;
  localparam int LENGTH_W      = 16;
  localparam int FLAGS_W       = 8;
  localparam int PROFILE_NUM_W = 4;

  // ---------------------------------------------------------------- key profiles
  localparam int PROFILES          = 16;
  localparam int PROFILE_W         = 26;
  localparam int FIELDS_W          = 5;
  localparam int FLAG_MASK_LSB     = 0;
  localparam int FLAG_VALUE_LSB    = 8;
  localparam int FIELDS_MATCH_LSB  = 16;
  localparam int FIELDS_OTHER_LSB  = 21;

  // ---------------------------------------------------------------- hash and sketch
  localparam int HASH_W        = 32;
  localparam int LANE_W        = 32;
  localparam int ROW_HASH_W    = 10;

  // ---------------------------------------------------------------- admission
  localparam int UNIFORM_W     = 24;
  localparam int MANTISSA_W    = 18;
  localparam int EXPONENT_W    = 6;
  localparam int RECIPROCAL_W  = 19;
  localparam int NORMAL_W      = 19;

  // ---------------------------------------------------------------- candidate link
  localparam int CREDITS       = 4;
  localparam int CREDIT_W      = 3;

  // ---------------------------------------------------------------- registers
  localparam int COUNTER_W     = 32;

  // Reciprocal table T[i] = floor(2^26 / (256 + i)), entry i in bits 19i+18:19i
  function automatic logic [256*RECIPROCAL_W-1:0] reciprocal_table();
    logic [256*RECIPROCAL_W-1:0] table_bits;
    for (int i = 0; i < 256; i++) begin
      table_bits[i*RECIPROCAL_W +: RECIPROCAL_W] = RECIPROCAL_W'((64'd1 << 26) / (64'd256 + 64'(i)));
    end
    return table_bits;
  endfunction

  localparam logic [256*RECIPROCAL_W-1:0] RECIPROCALS = reciprocal_table();

endpackage
