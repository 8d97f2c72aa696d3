// ============================================================================
// sfr_hash.sv         Seeded lookup3 hash of the flow key
// ============================================================================

module sfr_hash
  import sfr_pkg::*;
  import sfr_pipe_pkg::*;
(
  input  logic              clk,

  // descriptor presence in cycles 2 to 7
  input  logic [7:2]        stage_cycle,

  // initial state 0xDEADBEEF + 16 + seed
  input  logic [HASH_W-1:0] base,

  // k0 to k2 in cycle 2, k3 in cycle 4
  input  logic [95:0]       key_low,
  input  logic [11:0]       key_high,

  output logic [HASH_W-1:0] hash_q
);

  function automatic logic [31:0] rotate(input logic [31:0] x, input int unsigned k);
    return (x << k) | (x >> (32 - k));
  endfunction

  logic [31:0] k0;
  logic [31:0] k1;
  logic [31:0] k2;
  logic [31:0] k3;

  assign k0 = key_low[31:0];
  assign k1 = key_low[63:32];
  assign k2 = key_low[95:64];
  assign k3 = {20'b0, key_high};

  // ---------------------------------------------------------------- cycle 2: load, mix 1 and 2
  logic [31:0] b0, c0;
  logic [31:0] a1, c1;
  logic [31:0] a2, b1;
  logic [31:0] a2_q, b1_q, c1_q;

  assign b0 = base + k1;
  assign c0 = base + k2;

  // The state words start as base + k0, base + k1 and base + k2, so the
  // first difference is k0 - k2 and the first sum has three inputs. This
  // takes one adder level out of the cycle.
  assign a1 = (k0 - k2) ^ rotate(c0, 4);
  assign c1 = {base[30:0], 1'b0} + k1 + k2;

  assign b1 = (b0 - a1) ^ rotate(a1, 6);
  assign a2 = a1 + c1;

  always_ff @(posedge clk) begin
    if (stage_cycle[2]) begin
      a2_q <= a2;
      b1_q <= b1;
      c1_q <= c1;
    end
  end

  // ---------------------------------------------------------------- cycle 3: mix 3 and 4
  logic [31:0] b2, c2;
  logic [31:0] a3, c3;
  logic [31:0] a3_q, b2_q, c3_q;

  assign c2 = (c1_q - b1_q) ^ rotate(b1_q, 8);
  assign b2 = b1_q + a2_q;

  assign a3 = (a2_q - c2) ^ rotate(c2, 16);
  assign c3 = c2 + b2;

  always_ff @(posedge clk) begin
    if (stage_cycle[3]) begin
      a3_q <= a3;
      b2_q <= b2;
      c3_q <= c3;
    end
  end

  // ---------------------------------------------------------------- cycle 4: mix 5 and 6, add k3
  logic [31:0] b3;
  logic [31:0] b4, c4;
  logic [31:0] a5;
  logic [31:0] a5_q, b4_q, c4_q;

  assign b3 = (b2_q - a3_q) ^ rotate(a3_q, 19);

  assign c4 = (c3_q - b3) ^ rotate(b3, 4);
  assign b4 = b3 + a3_q + c3_q;

  assign a5 = a3_q + c3_q + k3;

  always_ff @(posedge clk) begin
    if (stage_cycle[4]) begin
      a5_q <= a5;
      b4_q <= b4;
      c4_q <= c4;
    end
  end

  // ---------------------------------------------------------------- cycle 5: final 1 and 2
  logic [31:0] c5;
  logic [31:0] a6;
  logic [31:0] a6_q, b4_held_q, c5_q;

  assign c5 = (c4_q ^ b4_q) - rotate(b4_q, 14);
  assign a6 = (a5_q ^ c5) - rotate(c5, 11);

  always_ff @(posedge clk) begin
    if (stage_cycle[5]) begin
      a6_q      <= a6;
      b4_held_q <= b4_q;
      c5_q      <= c5;
    end
  end

  // ---------------------------------------------------------------- cycle 6: final 3 and 4
  logic [31:0] b5;
  logic [31:0] c6;
  logic [31:0] a6_held_q, b5_q, c6_q;

  assign b5 = (b4_held_q ^ a6_q) - rotate(a6_q, 25);
  assign c6 = (c5_q ^ b5) - rotate(b5, 16);

  always_ff @(posedge clk) begin
    if (stage_cycle[6]) begin
      a6_held_q <= a6_q;
      b5_q      <= b5;
      c6_q      <= c6;
    end
  end

  // ---------------------------------------------------------------- cycle 7: final 5 to 7
  logic [31:0] a7;
  logic [31:0] b6;
  logic [31:0] c7;

  assign a7 = (a6_held_q ^ c6_q) - rotate(c6_q, 4);
  assign b6 = (b5_q ^ a7) - rotate(a7, 14);
  assign c7 = (c6_q ^ b6) - rotate(b6, 24);

  always_ff @(posedge clk) begin
    if (stage_cycle[7]) begin
      hash_q <= c7;
    end
  end

endmodule
