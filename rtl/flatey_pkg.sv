package flatey_pkg;

  // constants and helpers shared by every unit, not all used by each
  /* verilator lint_off UNUSEDPARAM */
  /* verilator lint_off UNUSEDSIGNAL */

  // sizes
  localparam int PORTS        = 5;
  localparam int HOST_PORT    = 4;
  localparam int FABRIC_NODES = 6;
  localparam int CTRL_NODE    = 5;
  localparam int KEY_W        = 242;
  localparam int ACTION_W     = 24;
  localparam int MF_W         = 16;
  localparam int MF_ENTRIES   = 65536;
  localparam int TUPLES       = 32;
  localparam int TUPLE_W      = 5;
  localparam int FRONT_IDX_W  = 11;
  localparam int FRONT_SLOTS  = 2048;
  localparam int LEN_W        = 11;
  localparam int FRAME_MAX_LEN = 1518;
  localparam int AGENT_MAX_LEN = 1548;
  localparam int TAG_W        = 6;
  localparam int PKT_CNT_W    = 32;
  localparam int BYTE_CNT_W   = 39;
  localparam int MISS_TAG_W   = 3;
  localparam int SRAM_ADDR_W  = 19;
  localparam int SRAM_DATA_W  = 36;
  localparam int FABRIC_RD_LATENCY = 2;
  localparam int CELL_WORDS   = 8;

  // copies of host control's reset: main sequencer, small blocks, frame paths, statistics
  localparam int HOST_RESETS  = 4;

  // eight-entry LUT memories
  // A LUT RAM has four address pins, and an eight-entry memory would tie the
  // fourth of each to the constant net, which then reaches every such RAM on
  // the die. These memories take sixteen entries and repeat the top bit.
  localparam int LUT_RAM_DEPTH = 16;

  function automatic logic [3:0] lut_address(input logic [2:0] index);
    return {index[2], index};
  endfunction

  // flow key fields, lsb offsets
  localparam int K_IN_PORT  = 0;
  localparam int K_DL_SRC   = 4;
  localparam int K_DL_DST   = 52;
  localparam int K_DL_VLAN  = 100;
  localparam int K_DL_PCP   = 112;
  localparam int K_VLAN_PRESENT = 115;
  localparam int K_DL_TYPE  = 116;
  localparam int K_NW_TOS   = 132;
  localparam int K_NW_PROTO = 138;
  localparam int K_NW_SRC   = 146;
  localparam int K_NW_DST   = 178;
  localparam int K_TP_SRC   = 210;
  localparam int K_TP_DST   = 226;

  // action word
  localparam int A_PORTS   = 0;
  localparam int A_PUNT    = 5;
  localparam int A_RW_EN   = 6;
  localparam int A_RW_PROF = 7;

  typedef struct packed {
    logic [8:0] reserved;
    logic [7:0] rewrite_profile;
    logic       rewrite_enable;
    logic       punt;
    logic [4:0] out_ports;
  } action_t;

  // lookup results toward ingress
  typedef enum logic [1:0] {
    RES_FORWARD = 2'd0,
    RES_PUNT    = 2'd1,
    RES_DROP    = 2'd2,
    RES_PENDING = 2'd3
  } result_kind_t;

  // punt and drop reasons
  typedef enum logic [2:0] {
    REASON_NONE        = 3'd0,
    REASON_NO_MATCH    = 3'd1,
    REASON_ACTION      = 3'd2,
    REASON_PUNT_RATE   = 3'd3,
    REASON_NO_RECORD   = 3'd4,
    REASON_CORE_BUSY   = 3'd5
  } reason_t;

  // expiry record reasons
  typedef enum logic [2:0] {
    EXP_IDLE       = 3'd0,
    EXP_EVICT      = 3'd1,
    EXP_STALE      = 3'd2,
    EXP_HALF_RANGE = 3'd3,
    EXP_DROPPED    = 3'd4,
    EXP_REPLACED   = 3'd5,
    EXP_AGED       = 3'd6
  } expiry_reason_t;

  // fabric header word
  localparam int H_LEN     = 0;
  localparam int H_SRC     = 11;
  localparam int H_PUNT    = 14;
  localparam int H_REASON  = 15;
  localparam int H_RW_EN   = 18;
  localparam int H_RW_PROF = 19;
  localparam int H_CTRL    = 27;

  // crc-32, polynomial 04c11db7, zero preset, key msb first
  function automatic logic [31:0] key_crc(input logic [KEY_W-1:0] key);
    logic [31:0] crc;
    crc = '0;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      if (crc[31] ^ key[i])
        crc = {crc[30:0], 1'b0} ^ 32'h04c1_1db7;
      else
        crc = {crc[30:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [FRONT_IDX_W-1:0] front_index(input logic [KEY_W-1:0] key, input logic way);
    logic [31:0] crc;
    crc = key_crc(key);
    return way ? crc[26:16] : crc[10:0];
  endfunction

  // megaflow placement
  localparam int BUCKET_W     = 13;
  localparam int BUCKET_SLOTS = 8;
  localparam int FP_W         = 8;
  localparam int FP_FIELD_W   = FP_W + 1;
  localparam int FP_BANK_W    = 2;
  localparam int FP_BANKS     = 1 << FP_BANK_W;
  localparam int FP_ROW_W     = BUCKET_W - FP_BANK_W;
  localparam int FP_RAMS      = FP_BANKS * BUCKET_SLOTS;
  localparam int MOVE_LIMIT   = 1024;
  localparam logic [FP_FIELD_W-1:0] FP_FREE = 9'h000;
  localparam logic [FP_FIELD_W-1:0] FP_HELD = 9'h0ff;

  // sram entry fields
  localparam int E_ACTION_LO = 242;
  localparam int E_TUPLE     = 245;
  localparam int E_HANDLE    = 250;
  localparam int E_ACTION_HI = 266;
  localparam int ENTRY_BITS  = 280;

  typedef struct packed {
    logic [BUCKET_W-1:0] bucket1;
    logic [BUCKET_W-1:0] bucket2;
    logic [FP_W-1:0]     fingerprint;
  } mf_hash_t;

  // crc-32c, polynomial 1edc6f41, zero preset, key msb first
  function automatic logic [31:0] key_crc32c(input logic [KEY_W-1:0] key);
    logic [31:0] crc;
    crc = '0;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      if (crc[31] ^ key[i])
        crc = {crc[30:0], 1'b0} ^ 32'h1edc_6f41;
      else
        crc = {crc[30:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic mf_hash_t megaflow_hash(input logic [KEY_W-1:0] masked_key,
                                             input logic [TUPLE_W-1:0] tuple,
                                             input logic [15:0] seed);
    logic [31:0] h;
    logic [31:0] g;
    mf_hash_t    result;
    h = key_crc(masked_key);
    g = key_crc32c(masked_key);
    result.bucket1     = h[12:0] ^ seed[12:0] ^ BUCKET_W'(tuple);
    result.bucket2     = result.bucket1 ^ {g[12:1], 1'b1};
    result.fingerprint = g[20:13] ^ seed[15:8];
    return result;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] pack_entry(input logic [KEY_W-1:0] masked_key,
                                                       input logic [TUPLE_W-1:0] tuple,
                                                       input logic [MF_W-1:0] handle,
                                                       input logic [ACTION_W-1:0] action);
    return {2'b00, action[14:3], handle, tuple, action[2:0], masked_key};
  endfunction

  function automatic logic [ACTION_W-1:0] entry_action(input logic [ENTRY_BITS-1:0] entry);
    return {9'd0, entry[E_ACTION_HI +: 12], entry[E_ACTION_LO +: 3]};
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDPARAM */

endpackage
