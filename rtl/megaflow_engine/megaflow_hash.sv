module megaflow_hash
  import flatey_pkg::*;
(
  input  logic               clk,
  input  logic [KEY_W-1:0]   key,
  input  logic [TUPLE_W-1:0] tuple,
  input  logic [15:0]        seed,
  output mf_hash_t           hash
);

  // Both CRCs are linear with a zero preset, so every result bit is the xor
  // of the key bits whose CRC column has that bit set. Each group's parities
  // are registered, and hash follows them one cycle after the inputs.
  localparam int GROUPS  = 4;
  localparam int GROUP_W = (KEY_W + GROUPS - 1) / GROUPS;
  localparam int H_BITS  = 13;
  localparam int G_BITS  = 20;
  localparam int BITS    = H_BITS + G_BITS;

  // result bit b < 13 is crc bit b, the others are crc32c bit b - 12
  function automatic logic [BITS*KEY_W-1:0] hash_taps();
    logic [BITS*KEY_W-1:0] taps;
    logic [31:0]           h;
    logic [31:0]           g;
    taps = '0;
    h    = 32'h04c1_1db7;
    g    = 32'h1edc_6f41;
    for (int i = 0; i < KEY_W; i++) begin
      for (int b = 0; b < H_BITS; b++)
        taps[b*KEY_W + i] = h[b];
      for (int b = 0; b < G_BITS; b++)
        taps[(H_BITS + b)*KEY_W + i] = g[b + 1];
      h = h[31] ? {h[30:0], 1'b0} ^ 32'h04c1_1db7 : {h[30:0], 1'b0};
      g = g[31] ? {g[30:0], 1'b0} ^ 32'h1edc_6f41 : {g[30:0], 1'b0};
    end
    return taps;
  endfunction

  localparam logic [BITS*KEY_W-1:0] TAPS = hash_taps();

  logic [GROUPS*BITS-1:0] partial_d;
  logic [GROUPS*BITS-1:0] partial_q;
  logic [TUPLE_W-1:0]     tuple_q;
  logic [15:0]            seed_q;

  for (genvar grp = 0; grp < GROUPS; grp++) begin : g_group
    localparam int LO = grp * GROUP_W;
    localparam int HI = (LO + GROUP_W > KEY_W) ? KEY_W : LO + GROUP_W;
    for (genvar b = 0; b < BITS; b++) begin : g_bit
      assign partial_d[grp*BITS + b] = ^(key[HI-1:LO] & TAPS[b*KEY_W + LO +: HI - LO]);
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial_d;
    tuple_q   <= tuple;
    seed_q    <= seed;
  end

  logic [BITS-1:0] crc;

  always_comb begin
    crc = '0;
    for (int grp = 0; grp < GROUPS; grp++)
      crc = crc ^ partial_q[grp*BITS +: BITS];
  end

  // crc[12:0] is h[12:0], crc[32:13] is g[20:1]
  assign hash.bucket1     = crc[12:0] ^ seed_q[12:0] ^ BUCKET_W'(tuple_q);
  assign hash.bucket2     = crc[12:0] ^ seed_q[12:0] ^ BUCKET_W'(tuple_q) ^ {crc[24:13], 1'b1};
  assign hash.fingerprint = crc[32:25] ^ seed_q[15:8];

endmodule
