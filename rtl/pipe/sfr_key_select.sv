// ============================================================================
// sfr_key_select.sv   Profile lookup, flag match and masked key
// ============================================================================

module sfr_key_select
  import sfr_pkg::*;
  import sfr_pipe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic                          key_cycle,
  input  logic                          epoch_marker,
  input  logic [DESC_USED_W-1:0]        descriptor,
  input  logic [PROFILES*PROFILE_W-1:0] profiles,

  output logic                          epoch_parity_q,
  output logic                          parity_q,
  output logic [LENGTH_W-1:0]           length_q,
  output logic [KEY_W-1:0]              key_q
);

  logic [PROFILE_NUM_W-1:0] profile_number;
  logic [PROFILE_W-1:0]     profile;
  logic [FLAGS_W-1:0]       flags;
  logic [FLAGS_W-1:0]       flag_mask;
  logic [FLAGS_W-1:0]       flag_value;
  logic                     flag_match;
  logic [FIELDS_W-1:0]      fields;
  logic [TUPLE_W-1:0]       tuple;
  logic [TUPLE_W-1:0]       masked_tuple;

  // ---------------------------------------------------------------- profile and flag test
  assign profile_number = descriptor[PROFILE_LSB +: PROFILE_NUM_W];
  assign profile        = profiles[profile_number*PROFILE_W +: PROFILE_W];
  assign flags          = descriptor[FLAGS_LSB +: FLAGS_W];
  assign flag_mask      = profile[FLAG_MASK_LSB +: FLAGS_W];
  assign flag_value     = profile[FLAG_VALUE_LSB +: FLAGS_W];

  assign flag_match = (flags & flag_mask) == flag_value;

  assign fields = flag_match ? profile[FIELDS_MATCH_LSB +: FIELDS_W]
                             : profile[FIELDS_OTHER_LSB +: FIELDS_W];

  // ---------------------------------------------------------------- field masks
  assign tuple = descriptor[TUPLE_W-1:0];

  assign masked_tuple[31:0]   = fields[0] ? tuple[31:0]   : '0;
  assign masked_tuple[63:32]  = fields[1] ? tuple[63:32]  : '0;
  assign masked_tuple[79:64]  = fields[2] ? tuple[79:64]  : '0;
  assign masked_tuple[95:80]  = fields[3] ? tuple[95:80]  : '0;
  assign masked_tuple[103:96] = fields[4] ? tuple[103:96] : '0;

  // ---------------------------------------------------------------- epoch parity
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch_parity_q <= 1'b0;
    end else if (epoch_marker) begin
      epoch_parity_q <= !epoch_parity_q;
    end
  end

  // ---------------------------------------------------------------- key register
  always_ff @(posedge clk) begin
    if (key_cycle) begin
      parity_q <= epoch_parity_q;
      length_q <= descriptor[LENGTH_LSB +: LENGTH_W];
      key_q    <= {profile_number, masked_tuple};
    end
  end

endmodule
