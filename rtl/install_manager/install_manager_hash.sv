module install_manager_hash
  import flatey_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic [KEY_W-1:0]   key,
  input  logic [TUPLE_W-1:0] tuple,
  input  logic [15:0]        seed,
  output logic               done,
  output mf_hash_t           hash
);

  // both crcs a byte a cycle, first byte first; the six zero bits that pad
  // the key to 31 bytes leave a zero-preset crc at zero. The key, tuple and
  // seed must hold until done.
  localparam int BYTES = (KEY_W + 7) / 8;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data,
                                           input logic [31:0] poly);
    logic [31:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--)
      next = (next[31] ^ data[i]) ? {next[30:0], 1'b0} ^ poly : {next[30:0], 1'b0};
    return next;
  endfunction

  logic [8*BYTES-1:0] padded;
  logic               running;
  logic [4:0]         index;
  logic               byte_valid;
  logic               byte_last;
  logic [7:0]         byte_r;
  logic               finish;
  logic [31:0]        h;
  logic [31:0]        g;

  assign padded = {{(8*BYTES - KEY_W){1'b0}}, key};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running    <= 1'b0;
      byte_valid <= 1'b0;
      finish     <= 1'b0;
      done       <= 1'b0;
    end else begin
      byte_valid <= running;
      finish     <= byte_valid && byte_last;
      done       <= finish;
      if (start)
        running <= 1'b1;
      else if (index == '0)
        running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index <= 5'(BYTES - 1);
    end else if (running) begin
      index <= index - 5'd1;
    end
    byte_r    <= padded[8*index +: 8];
    byte_last <= index == '0;
    if (start) begin
      h <= '0;
      g <= '0;
    end else if (byte_valid) begin
      h <= crc_byte(h, byte_r, 32'h04c1_1db7);
      g <= crc_byte(g, byte_r, 32'h1edc_6f41);
    end
    if (finish) begin
      hash.bucket1     <= h[12:0] ^ seed[12:0] ^ BUCKET_W'(tuple);
      hash.bucket2     <= h[12:0] ^ seed[12:0] ^ BUCKET_W'(tuple) ^ {g[12:1], 1'b1};
      hash.fingerprint <= g[20:13] ^ seed[15:8];
    end
  end

endmodule
