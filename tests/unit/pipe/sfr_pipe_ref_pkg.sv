// ============================================================================
// sfr_pipe_ref_pkg.sv   Behavioural reference of the partition function
// ============================================================================

package sfr_pipe_ref_pkg;

  // ---------------------------------------------------------------- lookup3
  function automatic logic [31:0] rot(input logic [31:0] x, input int k);
    return (x << k) | (x >> (32 - k));
  endfunction

  function automatic logic [31:0] hashword4(input logic [31:0] k[4], input logic [31:0] seed);
    logic [31:0] a, b, c;
    a = 32'hdeadbeef + 32'd16 + seed;
    b = a;
    c = a;
    a += k[0]; b += k[1]; c += k[2];
    a -= c; a ^= rot(c, 4);  c += b;
    b -= a; b ^= rot(a, 6);  a += c;
    c -= b; c ^= rot(b, 8);  b += a;
    a -= c; a ^= rot(c, 16); c += b;
    b -= a; b ^= rot(a, 19); a += c;
    c -= b; c ^= rot(b, 4);  b += a;
    a += k[3];
    c ^= b; c -= rot(b, 14);
    a ^= c; a -= rot(c, 11);
    b ^= a; b -= rot(a, 25);
    c ^= b; c -= rot(b, 16);
    a ^= c; a -= rot(c, 4);
    b ^= a; b -= rot(a, 14);
    c ^= b; c -= rot(b, 24);
    return c;
  endfunction

  function automatic logic [31:0] key_hash(input logic [107:0] key, input logic [31:0] seed);
    logic [31:0] k[4];
    k[0] = key[31:0];
    k[1] = key[63:32];
    k[2] = key[95:64];
    k[3] = {20'b0, key[107:96]};
    return hashword4(k, seed);
  endfunction

  // ---------------------------------------------------------------- key select
  function automatic logic [107:0] select_key(input logic [159:0] desc, input logic [25:0] profile);
    logic [7:0]   flags;
    logic [4:0]   fields;
    logic [103:0] tuple;
    flags = desc[111:104];
    fields = ((flags & profile[7:0]) == profile[15:8]) ? profile[20:16] : profile[25:21];
    tuple = desc[103:0];
    if (!fields[0]) tuple[31:0] = '0;
    if (!fields[1]) tuple[63:32] = '0;
    if (!fields[2]) tuple[79:64] = '0;
    if (!fields[3]) tuple[95:80] = '0;
    if (!fields[4]) tuple[103:96] = '0;
    return {desc[131:128], tuple};
  endfunction

  // ---------------------------------------------------------------- generator
  function automatic logic [63:0] xorshift(input logic [63:0] x);
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

  // ---------------------------------------------------------------- rank
  function automatic int lead(input logic [63:0] x);
    int position;
    position = -1;
    for (int n = 0; n < 64; n++) begin
      if (x[n]) position = n;
    end
    return position;
  endfunction

  function automatic logic [23:0] rank_of(input logic [23:0] u, input logic [31:0] estimate);
    int          l, k, q, e;
    logic [7:0]  i;
    logic [18:0] t, big_u;
    logic [63:0] p, shifted;
    if (estimate == 0) return 24'hffffff;
    if (u == 0) return 24'h0;
    l = lead(64'(estimate));
    shifted = 64'(estimate) << 8;
    i = 8'(shifted >> l);
    t = 19'((64'd1 << 26) / (64'd256 + 64'(i)));
    k = lead(64'(u));
    big_u = 19'((64'(u) << 18) >> k);
    p = 64'(big_u) * 64'(t);
    q = lead(p);
    e = q + k - l - 3;
    return {6'(e), 18'(p >> (q - 18))};
  endfunction

endpackage
