module host_ctrl
  import flatey_pkg::*;
(
  input  logic                  clk_core,
  input  logic [HOST_RESETS-1:0] rst_core,

  // fabric sink 5
  input  logic                  snk_valid,
  input  logic [63:0]           snk_data,
  input  logic                  snk_sof,
  input  logic                  snk_last,
  input  logic [3:0]            snk_nbytes,
  input  logic [2:0]            snk_src,
  output logic                  snk_room,
  output logic                  snk_hungry,

  // fabric source 5
  output logic [5:0]            src_head,
  output logic                  src_ctrl,
  output logic [23:0]           src_cell_words,
  output logic [5:0]            src_cell_last,
  input  logic                  fab_rd,
  input  logic [2:0]            fab_rd_sink,
  output logic [63:0]           src_data,
  output logic                  src_last,
  output logic [3:0]            src_nbytes,

  // install manager
  output logic                  ag_valid,
  input  logic                  ag_ready,
  output logic [1:0]            ag_op,
  output logic [15:0]           ag_seq,
  output logic [4:0]            ag_tuple,
  output logic                  ag_active,
  output logic [15:0]           ag_seed,
  output logic [KEY_W-1:0]      ag_key,
  output logic [ACTION_W-1:0]   ag_action,
  output logic [MF_W-1:0]       ag_mf,
  input  logic                  agr_valid,
  input  logic [15:0]           agr_seq,
  input  logic [3:0]            agr_status,
  input  logic [MF_W-1:0]       agr_mf,
  input  logic                  age_valid,
  output logic                  age_ready,
  input  logic [MF_W-1:0]       age_mf,
  input  logic                  im_clear_busy,

  // front table
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic                  rd_way,
  output logic [10:0]           rd_index,
  input  logic                  rdres_valid,
  input  logic                  rdres_way,
  input  logic [10:0]           rdres_index,
  input  logic                  rdres_entry_valid,
  input  logic [KEY_W-1:0]      rdres_key,
  input  logic [MF_W-1:0]       rdres_mf,
  input  logic [ACTION_W-1:0]   rdres_action,
  input  logic [PKT_CNT_W-1:0]  rdres_packets,
  input  logic [BYTE_CNT_W-1:0] rdres_bytes,
  input  logic                  exp_valid,
  input  logic [KEY_W-1:0]      exp_key,
  input  logic [MF_W-1:0]       exp_mf,
  input  logic [PKT_CNT_W-1:0]  exp_packets,
  input  logic [BYTE_CNT_W-1:0] exp_bytes,
  input  logic [2:0]            exp_reason,
  input  logic                  ft_clear_busy,

  // record credits
  output logic                  rec_avail,
  input  logic                  ft_rec_take,
  input  logic                  ft_rec_return,
  input  logic                  mf_rec_take,

  // statistics pulses
  input  logic [39:0]           ing_stat,
  input  logic [54:0]           ing_stat_len,
  input  logic [24:0]           eg_stat,
  input  logic [54:0]           eg_stat_len,
  input  logic [3:0]            ft_stat,
  input  logic [3:0]            mf_stat,
  input  logic [1:0]            arb_stat,

  // profile table and egress fence
  output logic                  pw_valid,
  input  logic                  pw_ready,
  output logic [7:0]            pw_index,
  output logic [143:0]          pw_data,
  output logic                  pr_valid,
  output logic [7:0]            pr_index,
  input  logic                  pr_rd_valid,
  input  logic                  pf_rd_word,
  input  logic [71:0]           pf_rd_data,
  input  logic                  pf_clear_busy,
  output logic                  pf_fence,
  input  logic [4:0]            fence_busy,

  // port state
  input  logic [4:0]            link_up,
  input  logic [9:0]            port_speed,

  // configuration
  output logic [47:0]           cfg_card_mac,
  output logic [47:0]           cfg_agent_mac,
  output logic [15:0]           cfg_punt_rate,
  output logic [15:0]           cfg_punt_burst,
  output logic [15:0]           cfg_sweep_interval,
  output logic [7:0]            cfg_mf_age_passes,
  output logic [7:0]            cfg_ctrl_share,
  output logic [7:0]            cfg_start_words,
  output logic [4:0]            cfg_port_enable,

  // register bridge to the supervisor
  output logic                  br_req,
  output logic                  br_we,
  output logic [15:0]           br_addr,
  output logic [31:0]           br_wdata,
  input  logic                  br_ack,
  input  logic [31:0]           br_rdata
);

  // opcodes
  localparam logic [7:0] OP_OPEN      = 8'h01;
  localparam logic [7:0] OP_REG_READ  = 8'h02;
  localparam logic [7:0] OP_REG_WRITE = 8'h03;
  localparam logic [7:0] OP_TUPLE     = 8'h04;
  localparam logic [7:0] OP_INSTALL   = 8'h05;
  localparam logic [7:0] OP_REMOVE    = 8'h06;
  localparam logic [7:0] OP_DUMP      = 8'h07;
  localparam logic [7:0] OP_PORT      = 8'h08;
  localparam logic [7:0] OP_MDIO      = 8'h09;
  localparam logic [7:0] OP_ERASE     = 8'h0A;
  localparam logic [7:0] OP_PROGRAM   = 8'h0B;
  localparam logic [7:0] OP_FLASH_RD  = 8'h0C;
  localparam logic [7:0] OP_REBOOT    = 8'h0D;
  localparam logic [7:0] OP_ACK       = 8'h0E;
  localparam logic [7:0] OP_INJECT    = 8'h0F;
  localparam logic [7:0] OP_RESET     = 8'h10;
  localparam logic [7:0] OP_PROF_WR   = 8'h11;
  localparam logic [7:0] OP_PROF_RD   = 8'h12;
  localparam logic [7:0] OP_FENCE     = 8'h13;
  localparam logic [7:0] OP_RECORDS   = 8'h41;
  localparam logic [7:0] OP_LINK      = 8'h42;
  localparam logic [7:0] OP_NOTICE    = 8'h43;

  // status codes
  localparam logic [3:0] ST_OK          = 4'd0;
  localparam logic [3:0] ST_BAD_SEQ     = 4'd1;
  localparam logic [3:0] ST_BAD_SESSION = 4'd2;
  localparam logic [3:0] ST_BUSY        = 4'd4;
  localparam logic [3:0] ST_BAD_ARG     = 4'd5;
  localparam logic [3:0] ST_PROTECTED   = 4'd6;
  localparam logic [3:0] ST_BAD_OPCODE  = 4'd8;
  localparam logic [3:0] ST_NO_SESSION  = 4'd9;

  // supervisor registers
  localparam logic [15:0] SUP_RESET      = 16'h8004;
  localparam logic [15:0] SUP_REBOOT     = 16'h8008;
  localparam logic [15:0] SUP_PORT_CMD   = 16'h8014;
  localparam logic [15:0] SUP_MDIO_CMD   = 16'h8018;
  localparam logic [15:0] SUP_FLASH_ADDR = 16'h801C;
  localparam logic [15:0] SUP_FLASH_CMD  = 16'h8020;
  localparam logic [15:0] SUP_FLASH_PTR  = 16'h8024;
  localparam logic [15:0] SUP_FLASH_DATA = 16'h8028;

  localparam int STAT_EVENTS     = 83;
  localparam int STAT_BYTES      = 10;
  localparam int STAT_BYTE_FIRST = 78;
  localparam int STATS           = STAT_EVENTS + STAT_BYTES;
  localparam int AG_LIMIT        = 8;
  localparam int DUMP_MAX        = 30;

  // reset copies, all released in the same cycle
  logic rst_main, rst_blocks, rst_paths, rst_stats;

  assign {rst_stats, rst_paths, rst_blocks, rst_main} = rst_core;

  // unused fabric sink fields
  logic unused_inputs;
  assign unused_inputs = ^{snk_nbytes, snk_src, rdres_way, rdres_index};
  assign snk_hungry    = 1'b0;

  // microsecond tick
  logic [6:0] tick_count;
  logic       tick_us;

  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks) begin
      tick_count <= '0;
      tick_us    <= 1'b0;
    end else begin
      tick_us <= tick_count == 7'd89;
      tick_count <= tick_count == 7'd89 ? 7'd0 : tick_count + 1'b1;
    end
  end

  // receive ring
  logic        rx_ready;
  logic [8:0]  rx_base;
  logic [8:0]  rx_read_addr;
  logic [63:0] rx_read_data;
  logic        rx_release;
  logic [8:0]  rx_release_words;
  logic        rx_overflow;

  host_ctrl_rx u_rx (
    .clk           (clk_core),
    .rst           (rst_paths),
    .snk_valid     (snk_valid),
    .snk_data      (snk_data),
    .snk_sof       (snk_sof),
    .snk_last      (snk_last),
    .snk_room      (snk_room),
    .frame_ready   (rx_ready),
    .frame_base    (rx_base),
    .read_addr     (rx_read_addr),
    .read_data     (rx_read_data),
    .release_valid (rx_release),
    .release_words (rx_release_words),
    .overflow      (rx_overflow)
  );

  // The count of whole frames is registered before the sequencer sees it, so a
  // release shows in it two cycles late, and rx_release masks both cycles.
  logic rx_waiting;

  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks)
      rx_waiting <= 1'b0;
    else
      rx_waiting <= rx_ready && !rx_release;
  end

  // transmit slots
  logic        tx_free;
  logic        tx_start;
  logic        tx_append;
  logic [63:0] tx_data;
  logic [3:0]  tx_bytes;
  logic        tx_commit;
  logic [5:0]  tx_sinks;
  logic        tx_ctrl;
  logic        tx_idle;
  logic        append_valid_q;
  logic [63:0] append_data_q;
  logic [3:0]  append_bytes_q;

  host_ctrl_tx u_tx (
    .clk            (clk_core),
    .rst            (rst_paths),
    .build_free     (tx_free),
    .build_start    (tx_start),
    .append_valid   (append_valid_q),
    .append_data    (append_data_q),
    .append_bytes   (append_bytes_q),
    .build_commit   (tx_commit),
    .commit_sinks   (tx_sinks),
    .commit_ctrl    (tx_ctrl),
    .idle           (tx_idle),
    .src_head       (src_head),
    .src_ctrl       (src_ctrl),
    .src_cell_words (src_cell_words),
    .src_cell_last  (src_cell_last),
    .fab_rd         (fab_rd),
    .fab_rd_sink    (fab_rd_sink),
    .src_data       (src_data),
    .src_last       (src_last),
    .src_nbytes     (src_nbytes)
  );

  // The transmit slot flags fall only a cycle after tx_start, so the idle
  // decision takes them registered and held low in that cycle.
  logic build_open;
  logic tx_drained;

  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks) begin
      build_open <= 1'b0;
      tx_drained <= 1'b0;
    end else begin
      build_open <= tx_free && !tx_start;
      tx_drained <= tx_idle && !tx_start;
    end
  end

  // expiry record buffer
  logic         session_open;
  logic         session_start;
  logic         ack_valid;
  logic [15:0]  ack_seq;
  logic [15:0]  cfg_record_timeout;
  logic [15:0]  cfg_record_hold;
  logic         batch_due;
  logic [15:0]  batch_seq;
  logic [4:0]   batch_count;
  logic [15:0]  batch_plen;
  logic         batch_taken;
  logic         rec_rewound;
  logic [7:0]   rec_read_seq;
  logic         rec_read_row;
  logic [165:0] rec_read_data;
  logic [15:0]  rec_base;
  logic [15:0]  rec_tail;
  logic [8:0]   rec_held;
  logic         rec_overrun;

  host_ctrl_records u_records (
    .clk           (clk_core),
    .rst           (rst_paths),
    .exp_valid     (exp_valid),
    .exp_key       (exp_key),
    .exp_mf        (exp_mf),
    .exp_packets   (exp_packets),
    .exp_bytes     (exp_bytes),
    .exp_reason    (exp_reason),
    .age_valid     (age_valid),
    .age_ready     (age_ready),
    .age_mf        (age_mf),
    .rec_avail     (rec_avail),
    .ft_rec_take   (ft_rec_take),
    .ft_rec_return (ft_rec_return),
    .mf_rec_take   (mf_rec_take),
    .session_open  (session_open),
    .session_start (session_start),
    .ack_valid     (ack_valid),
    .ack_seq       (ack_seq),
    .tick_us       (tick_us),
    .timeout_us    (cfg_record_timeout),
    .hold_us       (cfg_record_hold),
    .batch_due     (batch_due),
    .batch_seq     (batch_seq),
    .batch_count   (batch_count),
    .batch_plen    (batch_plen),
    .batch_taken   (batch_taken),
    .rewound       (rec_rewound),
    .read_slot     (rec_read_seq),
    .read_row      (rec_read_row),
    .read_data     (rec_read_data),
    .base_seq      (rec_base),
    .tail_seq      (rec_tail),
    .held          (rec_held),
    .overrun       (rec_overrun)
  );

  // statistics
  logic [7:0]   host_events;
  logic         stats_read;
  logic [6:0]   stats_index;
  logic         stats_done;
  logic [63:0]  stats_value;
  logic         stats_clearing;
  logic [9:0]   byte_pulse;
  logic [109:0] byte_len;
  logic [19:0]  egress_events;
  logic [4:0]   length_drops;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      egress_events[4*p +: 4] = eg_stat[5*p +: 4];
      length_drops[p]         = eg_stat[5*p + 4];
      byte_pulse[p]             = ing_stat[8*p];
      byte_pulse[PORTS + p]     = eg_stat[5*p];
      byte_len[11*p +: 11]           = ing_stat_len[11*p +: 11];
      byte_len[11*(PORTS + p) +: 11] = eg_stat_len[11*p +: 11];
    end
  end

  // drops for length come after the byte counters, at 88 + p
  host_ctrl_stats #(.EVENTS(STAT_EVENTS), .BYTES(STAT_BYTES), .BYTE_FIRST(STAT_BYTE_FIRST)) u_stats (
    .clk         (clk_core),
    .rst         (rst_stats),
    .event_pulse ({length_drops, host_events, arb_stat, mf_stat, ft_stat, egress_events, ing_stat}),
    .byte_pulse  (byte_pulse),
    .byte_len    (byte_len),
    .read_valid  (stats_read),
    .read_index  (stats_index),
    .read_done   (stats_done),
    .read_value  (stats_value),
    .clearing    (stats_clearing)
  );

  // register bridge
  logic        bridge_start;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ready;
  logic        bridge_done;
  logic [31:0] bridge_rdata;

  host_ctrl_bridge u_bridge (
    .clk      (clk_core),
    .rst      (rst_paths),
    .start    (bridge_start),
    .write    (bridge_write),
    .addr     (bridge_addr),
    .wdata    (bridge_wdata),
    .ready    (bridge_ready),
    .done     (bridge_done),
    .rdata    (bridge_rdata),
    .br_req   (br_req),
    .br_we    (br_we),
    .br_addr  (br_addr),
    .br_wdata (br_wdata),
    .br_ack   (br_ack),
    .br_rdata (br_rdata)
  );

  // port speed, quasi-static from clk_ref
  logic [9:0] speed_core;

  cdc_sync #(.WIDTH(10)) u_speed_sync (.clk(clk_core), .rst(rst_paths), .d(port_speed), .q(speed_core));

  // link levels and clear passes, taken into flops before any logic
  logic [4:0] link_core;
  logic       tables_clearing;

  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks) begin
      link_core       <= '0;
      tables_clearing <= 1'b1;
    end else begin
      link_core       <= link_up;
      tables_clearing <= ft_clear_busy || im_clear_busy || pf_clear_busy;
    end
  end

  // session identity kept through a core reset
  // These registers have no reset, so the session closed by a core reset is
  // still known afterwards and a late copy of its open request is refused.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] session_id     = '0;
  logic [15:0] closed_session = '0;
  logic        session_raw    = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        fresh;
  logic        session_set;
  logic [15:0] session_new;

  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks)
      fresh <= 1'b1;
    else
      fresh <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (fresh) begin
      if (session_raw)
        closed_session <= session_id;
      session_raw <= 1'b0;
    end else if (session_set) begin
      session_id  <= session_new;
      session_raw <= 1'b1;
    end
  end

  assign session_open = session_raw && !fresh;

  // replay cache, indexed by sequence number modulo 16
  logic [46:0] cache_mem [16];
  logic [3:0]  cache_raddr;
  logic [46:0] cache_rdata;
  logic        cache_we;
  logic [3:0]  cache_waddr;
  logic [46:0] cache_wdata;

  always_ff @(posedge clk_core) begin
    if (cache_we)
      cache_mem[cache_waddr] <= cache_wdata;
  end

  assign cache_rdata = cache_mem[cache_raddr];

  // agent responses from the install manager
  logic [35:0] agr_mem [LUT_RAM_DEPTH];
  logic [2:0]  agr_wptr;
  logic [2:0]  agr_rptr;
  logic [3:0]  agr_count;
  logic        agr_pop;
  logic [35:0] agr_head;
  logic        agr_in_valid;
  logic [35:0] agr_in;

  always_ff @(posedge clk_core) begin
    agr_in <= {agr_seq, agr_status, agr_mf};
    if (agr_in_valid)
      agr_mem[lut_address(agr_wptr)] <= agr_in;
  end

  assign agr_head = agr_mem[lut_address(agr_rptr)];

  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks) begin
      agr_in_valid <= 1'b0;
      agr_wptr     <= '0;
      agr_rptr     <= '0;
      agr_count    <= '0;
    end else begin
      agr_in_valid <= agr_valid;
      if (agr_in_valid)
        agr_wptr <= agr_wptr + 1'b1;
      if (agr_pop)
        agr_rptr <= agr_rptr + 1'b1;
      agr_count <= agr_count + 4'(agr_in_valid) - 4'(agr_pop);
    end
  end

  // core registers
  logic [15:0] cfg_record_timeout_q;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;
  logic [15:0] expected;

  assign cfg_record_timeout = cfg_record_timeout_q;

  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks) begin
      cfg_card_mac         <= 48'h0200_0000_0001;
      cfg_agent_mac        <= 48'hFFFF_FFFF_FFFF;
      cfg_punt_rate        <= 16'd90;
      cfg_punt_burst       <= 16'd64;
      cfg_sweep_interval   <= 16'd2048;
      cfg_mf_age_passes    <= 8'd32;
      cfg_ctrl_share       <= 8'd64;
      cfg_start_words      <= 8'd7;
      cfg_port_enable      <= 5'h1F;
      cfg_record_timeout_q <= 16'd2000;
      cfg_record_hold      <= 16'd50;
    end else if (core_we) begin
      case (core_addr)
        16'h0004: cfg_card_mac[47:32]   <= core_wdata[15:0];
        16'h0008: cfg_card_mac[31:0]    <= core_wdata;
        16'h000C: cfg_agent_mac[47:32]  <= core_wdata[15:0];
        16'h0010: cfg_agent_mac[31:0]   <= core_wdata;
        16'h0014: cfg_punt_rate         <= core_wdata[15:0];
        16'h0018: cfg_punt_burst        <= core_wdata[15:0];
        16'h001C: cfg_sweep_interval    <= core_wdata[15:0];
        16'h0020: cfg_mf_age_passes     <= core_wdata[7:0];
        16'h0024: cfg_ctrl_share        <= core_wdata[7:0];
        16'h0028: cfg_start_words       <= core_wdata[7:0];
        16'h002C: cfg_port_enable       <= core_wdata[4:0];
        16'h0030: cfg_record_timeout_q  <= core_wdata[15:0];
        16'h0034: cfg_record_hold       <= core_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_comb begin
    case (core_addr)
      16'h0000: core_rdata = 32'h0001_0000;
      16'h0004: core_rdata = {16'd0, cfg_card_mac[47:32]};
      16'h0008: core_rdata = cfg_card_mac[31:0];
      16'h000C: core_rdata = {16'd0, cfg_agent_mac[47:32]};
      16'h0010: core_rdata = cfg_agent_mac[31:0];
      16'h0014: core_rdata = {16'd0, cfg_punt_rate};
      16'h0018: core_rdata = {16'd0, cfg_punt_burst};
      16'h001C: core_rdata = {16'd0, cfg_sweep_interval};
      16'h0020: core_rdata = {24'd0, cfg_mf_age_passes};
      16'h0024: core_rdata = {24'd0, cfg_ctrl_share};
      16'h0028: core_rdata = {24'd0, cfg_start_words};
      16'h002C: core_rdata = {27'd0, cfg_port_enable};
      16'h0030: core_rdata = {16'd0, cfg_record_timeout_q};
      16'h0034: core_rdata = {16'd0, cfg_record_hold};
      16'h0038: core_rdata = {13'd0, tables_clearing, 1'b0, session_open, session_id};
      16'h003C: core_rdata = {rec_tail, rec_base};
      16'h0040: core_rdata = {7'd0, rec_held, expected};
      default:  core_rdata = 32'd0;
    endcase
  end

  // request words: header and frame bytes 0..63
  logic [63:0]  head_word;
  logic [511:0] fb;

  function automatic logic [7:0] frame_byte(input logic [511:0] bytes, input int index);
    return bytes[8*index +: 8];
  endfunction


  // the six bits above key bit 241 are ignored
  function automatic logic [KEY_W-1:0] payload_key(input logic [511:0] bytes, input int start);
    logic [KEY_W-1:0] key;
    key[241:240] = bytes[8*(26 + start) +: 2];
    for (int j = 1; j < 31; j++)
      key[247 - 8*j -: 8] = bytes[8*(26 + start + j) +: 8];
    return key;
  endfunction

  // payload bytes 0..7 follow the 26 header bytes
  logic [7:0][7:0] pb;

  assign pb = fb[271:208];

  logic [10:0] frame_len;
  logic [8:0]  frame_words;
  logic [47:0] dst_mac;
  logic [15:0] ether_type;
  logic [7:0]  version;
  logic [7:0]  opcode;
  logic [15:0] req_session;
  logic [15:0] req_seq;
  logic [15:0] req_plen;
  logic [31:0] arg_addr;
  logic [31:0] arg_value;
  logic        frame_check;

  always_comb begin
    frame_len   = head_word[H_LEN +: LEN_W];
    frame_words = 9'd1 + 9'(frame_len[10:3]) + 9'(frame_len[2:0] != 3'd0);
    for (int i = 0; i < 6; i++)
      dst_mac[47 - 8*i -: 8] = frame_byte(fb, i);
    ether_type  = {frame_byte(fb, 12), frame_byte(fb, 13)};
    version     = frame_byte(fb, 14);
    opcode      = frame_byte(fb, 15);
    req_session = {frame_byte(fb, 16), frame_byte(fb, 17)};
    req_seq     = {frame_byte(fb, 18), frame_byte(fb, 19)};
    req_plen    = {frame_byte(fb, 22), frame_byte(fb, 23)};
    arg_addr    = {pb[0], pb[1], pb[2], pb[3]};
    arg_value   = {pb[4], pb[5], pb[6], pb[7]};
    frame_check = head_word[H_CTRL] && frame_len >= 11'd26 && dst_mac == cfg_card_mac
               && ether_type == 16'h88B5 && version == 8'd1
               && (17'(req_plen) + 17'd26) <= 17'(frame_len);
  end

  // images: byte 0 of an image is bits [7:0]
  function automatic logic [383:0] header_image(
    input logic [47:0] dst,
    input logic [47:0] src,
    input logic [7:0]  op,
    input logic [15:0] session,
    input logic [15:0] seq,
    input logic [3:0]  status,
    input logic [15:0] plen,
    input logic [31:0] value,
    input logic [2:0]  value_bytes
  );
    logic [383:0] img;
    logic [31:0]  aligned;
    img = '0;
    for (int i = 0; i < 6; i++) begin
      img[8*i +: 8]       = dst[47 - 8*i -: 8];
      img[8*(6 + i) +: 8] = src[47 - 8*i -: 8];
    end
    img[8*12 +: 8] = 8'h88;
    img[8*13 +: 8] = 8'hB5;
    img[8*14 +: 8] = 8'h01;
    img[8*15 +: 8] = op;
    img[8*16 +: 8] = session[15:8];
    img[8*17 +: 8] = session[7:0];
    img[8*18 +: 8] = seq[15:8];
    img[8*19 +: 8] = seq[7:0];
    img[8*21 +: 8] = {4'd0, status};
    img[8*22 +: 8] = plen[15:8];
    img[8*23 +: 8] = plen[7:0];
    aligned = value << (8 * (4 - 32'(value_bytes)));
    for (int j = 0; j < 4; j++)
      if (3'(j) < value_bytes)
        img[8*(26 + j) +: 8] = aligned[31 - 8*j -: 8];
    return img;
  endfunction

  function automatic logic [383:0] key_into(input logic [383:0] img, input int start,
                                            input logic [KEY_W-1:0] key);
    logic [247:0] wide;
    logic [383:0] result;
    wide   = {6'd0, key};
    result = img;
    for (int j = 0; j < 31; j++)
      result[8*(start + j) +: 8] = wide[247 - 8*j -: 8];
    return result;
  endfunction

  function automatic logic [383:0] record_image(input logic [165:0] row0, input logic [165:0] row1);
    logic [383:0] img;
    img = key_into('0, 0, {row1[75:0], row0});
    img[8*31 +: 8] = {5'd0, row1[165:163]};
    img[8*32 +: 8] = row1[162:155];
    img[8*33 +: 8] = row1[154:147];
    for (int j = 0; j < 4; j++)
      img[8*(34 + j) +: 8] = row1[146 - 8*j -: 8];
    img[8*38 +: 8] = {1'b0, row1[114:108]};
    for (int j = 0; j < 4; j++)
      img[8*(39 + j) +: 8] = row1[107 - 8*j -: 8];
    return img;
  endfunction

  // same layout as a record: key, valid, megaflow, packets, bytes, then action and slot
  function automatic logic [383:0] dump_image(
    input logic                  valid,
    input logic [11:0]           slot,
    input logic [KEY_W-1:0]      key,
    input logic [MF_W-1:0]       mf,
    input logic [ACTION_W-1:0]   action,
    input logic [PKT_CNT_W-1:0]  packets,
    input logic [BYTE_CNT_W-1:0] bytes
  );
    logic [383:0] img;
    logic [39:0]  wide_bytes;
    img = key_into('0, 0, key);
    img[8*31 +: 8] = {7'd0, valid};
    img[8*32 +: 8] = mf[15:8];
    img[8*33 +: 8] = mf[7:0];
    for (int j = 0; j < 4; j++)
      img[8*(34 + j) +: 8] = packets[31 - 8*j -: 8];
    wide_bytes = {1'b0, bytes};
    for (int j = 0; j < 5; j++)
      img[8*(38 + j) +: 8] = wide_bytes[39 - 8*j -: 8];
    img[8*43 +: 8] = action[23:16];
    img[8*44 +: 8] = action[15:8];
    img[8*45 +: 8] = action[7:0];
    img[8*46 +: 8] = {4'd0, slot[11:8]};
    img[8*47 +: 8] = slot[7:0];
    return img;
  endfunction

  // main sequencer
  typedef enum logic [4:0] {
    S_IDLE,
    S_LOAD,
    S_CHECK,
    S_EXEC,
    S_CORE_READ,
    S_AGENT,
    S_BRIDGE,
    S_SCRIPT,
    S_GATHER,
    S_DUMP_READ,
    S_DUMP_WAIT,
    S_DUMP_NEXT,
    S_FLASH_DATA,
    S_RESPOND,
    S_EMIT,
    S_COMMIT,
    S_FINISH,
    S_INJECT,
    S_INJECT_STREAM,
    S_AGENT_RESPONSE,
    S_START,
    S_RECORD_READ,
    S_RECORD_NEXT,
    S_PROFILE_WRITE,
    S_PROFILE_READ,
    S_PROFILE_DATA,
    S_FENCE
  } state_t;

  state_t      state;
  state_t      emit_return;
  state_t      bridge_return;
  logic [3:0]  load_count;
  logic [1:0]  emit_kind;
  logic [2:0]  emit_chunk;
  logic [5:0]  emit_left;
  logic [7:0]  header_op;

  // request context
  logic [7:0]  op_q;
  logic [15:0] seq_q;
  logic [15:0] session_q;
  logic [3:0]  status_q;
  logic [31:0] value_q;
  logic [2:0]  value_bytes_q;
  logic [15:0] resp_plen_q;
  logic        cache_update;
  logic        replay;
  logic        release_frame;
  logic [4:0]  step;

  // replay window
  logic [4:0]  cache_count;
  logic [15:0] pending;
  logic [3:0]  outstanding;

  // long operations
  logic [11:0] dump_slot;
  logic [5:0]  dump_left;
  logic [8:0]  flash_left;
  logic [6:0]  group;
  logic [6:0]  groups;
  logic [1:0]  gather_step;
  logic [63:16] gather_word;
  logic [10:0] stream_left;
  logic [8:0]  stream_issue;
  logic [8:0]  stream_word;
  logic [1:0]  stream_valid;
  logic [1:0]  stream_first;
  logic [5:0]  inject_sinks;
  logic        commit_inject;
  logic [15:0] record_seq;
  logic [4:0]  record_left;
  logic [1:0]  record_step;
  logic [165:0] record_row0;
  logic [165:0] record_row1;
  logic                  dump_valid;
  logic [KEY_W-1:0]      dump_key;
  logic [MF_W-1:0]       dump_mf;
  logic [ACTION_W-1:0]   dump_action;
  logic [PKT_CNT_W-1:0]  dump_packets;
  logic [BYTE_CNT_W-1:0] dump_bytes;
  logic [31:0] stats_high;
  logic [11:0] fence_timer;

  // link reporting
  logic [4:0]  reported_link;
  logic [9:0]  reported_speed;
  logic [4:0]  report_force;
  logic [4:0]  link_pending;
  logic [2:0]  link_port;

  // registered, since a report leaves the sequencer for many cycles
  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks) begin
      link_pending <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        link_pending[p] <= report_force[p] || link_core[p] != reported_link[p]
                        || (link_core[p] && speed_core[2*p +: 2] != reported_speed[2*p +: 2]);
    end
  end

  always_comb begin
    link_port = 3'd0;
    for (int p = PORTS - 1; p >= 0; p--)
      if (link_pending[p]) link_port = 3'(p);
  end

  // reset notice and deferred actions
  logic        notice_pending;
  logic [15:0] notice_timer;
  logic [1:0]  defer_kind;
  logic [15:0] defer_timer;
  logic        defer_expired;
  logic        clear_done;

  assign clear_done = !tables_clearing && !stats_clearing;

  // replay distance
  logic [15:0] seq_distance;

  assign seq_distance = expected - req_seq;

  // request argument checks
  logic        args_check;
  logic [15:0] need_plen;
  logic [8:0]  program_bytes;
  logic [15:0] flash_read_len;

  always_comb begin
    program_bytes  = 9'(req_plen - 16'd4);
    flash_read_len = {pb[4], pb[5]};
    case (opcode)
      OP_REG_READ:  need_plen = 16'd4;
      OP_REG_WRITE: need_plen = 16'd8;
      OP_TUPLE:     need_plen = 16'd35;
      OP_INSTALL:   need_plen = 16'd38;
      OP_REMOVE:    need_plen = 16'd35;
      OP_DUMP:      need_plen = 16'd3;
      OP_PORT:      need_plen = 16'd3;
      OP_MDIO:      need_plen = 16'd6;
      OP_ERASE:     need_plen = 16'd4;
      OP_PROGRAM:   need_plen = 16'd5;
      OP_FLASH_RD:  need_plen = 16'd6;
      OP_PROF_WR:   need_plen = 16'd20;
      OP_PROF_RD:   need_plen = 16'd1;
      default:      need_plen = 16'd0;
    endcase
    args_check = req_plen >= need_plen;
    case (opcode)
      OP_REG_READ, OP_REG_WRITE:
        args_check = args_check && arg_addr[31:16] == 16'd0 && arg_addr[1:0] == 2'd0;
      OP_TUPLE:
        args_check = args_check && pb[0] < 8'd32 && pb[1] < 8'd2;
      OP_INSTALL, OP_REMOVE:
        args_check = args_check && pb[0] < 8'd32;
      OP_DUMP:
        args_check = args_check && pb[0][7:4] == 4'd0 && pb[2] != 8'd0
               && pb[2] <= 8'(DUMP_MAX) && (12'({pb[0][2:0], pb[1]}) + 12'(pb[2])) <= 12'd2048;
      OP_PORT:
        args_check = args_check && pb[0] < 8'd5 && pb[1] < 8'd3 && pb[2] < 8'd3;
      OP_MDIO:
        args_check = args_check && pb[0] < 8'd2 && pb[1] < 8'd32
               && pb[2] < 8'd32 && pb[3] < 8'd2;
      OP_ERASE:
        args_check = args_check && arg_addr[31:24] == 8'd0;
      OP_PROGRAM:
        args_check = args_check && arg_addr[31:24] == 8'd0 && req_plen <= 16'd260
               && (10'(arg_addr[7:0]) + 10'(program_bytes)) <= 10'd256;
      OP_FLASH_RD:
        args_check = args_check && arg_addr[31:24] == 8'd0 && flash_read_len != 16'd0
               && flash_read_len <= 16'd256
               && (25'(arg_addr[23:0]) + 25'(flash_read_len)) <= 25'h100_0000;
      default: ;
    endcase
  end

  // checks taken one cycle after the request words settle, to keep them off the decision path
  logic frame_ok;
  logic args_ok;
  logic in_window;
  logic seq_expected;
  logic session_match;

  always_ff @(posedge clk_core) begin
    frame_ok      <= frame_check;
    args_ok       <= args_check;
    in_window     <= seq_distance != 16'd0 && seq_distance <= 16'(cache_count);
    seq_expected  <= req_seq == expected;
    session_match <= req_session == session_id;
  end

  // supervisor commands
  logic [31:0] port_command;
  logic [31:0] mdio_command;

  assign port_command = {14'd0, pb[2][1:0], 6'd0, pb[1][1:0], 5'd0, pb[0][2:0]};
  assign mdio_command = {4'd0, pb[0][0], pb[3][0], pb[1][4:0], pb[2][4:0],
                         pb[4], pb[5]};

  // emitted chunks: header, counter dump entry or expiry record, eight bytes at a time
  localparam logic [1:0] EMIT_HEADER = 2'd0;
  localparam logic [1:0] EMIT_DUMP   = 2'd1;
  localparam logic [1:0] EMIT_RECORD = 2'd2;

  logic [383:0] header_bytes;
  logic [383:0] dump_bytes_image;
  logic [383:0] record_bytes_image;
  logic [63:0]  emit_data;

  always_comb begin
    header_bytes       = header_image(cfg_agent_mac, cfg_card_mac, header_op, session_q, seq_q, status_q,
                                      resp_plen_q, value_q, value_bytes_q);
    dump_bytes_image   = dump_image(dump_valid, dump_slot, dump_key, dump_mf, dump_action, dump_packets,
                                    dump_bytes);
    record_bytes_image = record_image(record_row0, record_row1);
    case (emit_kind)
      EMIT_DUMP:   emit_data = dump_bytes_image[64*emit_chunk +: 64];
      EMIT_RECORD: emit_data = record_bytes_image[64*emit_chunk +: 64];
      default:     emit_data = header_bytes[64*emit_chunk[1:0] +: 64];
    endcase
  end

  // appender source
  logic [63:0] stream_chunk;
  logic [3:0]  stream_bytes;

  always_comb begin
    stream_chunk = stream_first[1] ? {32'd0, rx_read_data[63:32]} : rx_read_data;
    if (stream_first[1])
      stream_bytes = stream_left >= 11'd4 ? 4'd4 : stream_left[3:0];
    else
      stream_bytes = stream_left >= 11'd8 ? 4'd8 : stream_left[3:0];
  end

  always_comb begin
    tx_append = 1'b0;
    tx_data   = emit_data;
    tx_bytes  = emit_left >= 6'd8 ? 4'd8 : emit_left[3:0];
    if (state == S_EMIT)
      tx_append = emit_left != 6'd0;
    if (state == S_INJECT_STREAM && stream_valid[1]) begin
      tx_append = 1'b1;
      tx_data   = stream_chunk;
      tx_bytes  = stream_bytes;
    end
    if (state == S_FLASH_DATA && step == 5'd1 && bridge_done) begin
      tx_append = 1'b1;
      tx_data   = {32'd0, bridge_rdata[7:0], bridge_rdata[15:8], bridge_rdata[23:16], bridge_rdata[31:24]};
      tx_bytes  = flash_left >= 9'd4 ? 4'd4 : 4'(flash_left);
    end
  end

  // the appender takes its input one cycle later, ahead of any commit
  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks)
      append_valid_q <= 1'b0;
    else
      append_valid_q <= tx_append;
  end

  always_ff @(posedge clk_core) begin
    append_data_q  <= tx_data;
    append_bytes_q <= tx_bytes;
  end

  // combinational strobes
  always_comb begin
    rec_read_seq = record_seq[7:0];
    rec_read_row = record_step == 2'd1;
    agr_pop      = state == S_AGENT_RESPONSE;
    rd_way       = dump_slot[11];
    rd_index     = dump_slot[10:0];
  end

  always_comb begin
    case (state)
      S_LOAD:          rx_read_addr = rx_base + 9'(load_count);
      S_GATHER:        rx_read_addr = rx_base + 9'd1 + 9'((9'd30 + {group, 2'b00}) >> 3) + 9'(gather_step == 2'd1);
      S_INJECT_STREAM: rx_read_addr = rx_base + stream_word;
      default:         rx_read_addr = rx_base;
    endcase
  end

  // Requests to the install manager and the front table leave flops, and
  // their readies reach one LUT. Valid rises two cycles into its state, and
  // the state moves on a cycle after the transfer. A table read result is
  // registered before the state sees it.
  logic ag_arm;
  logic ag_taken;
  logic rd_arm;
  logic rd_taken;
  logic rdres_seen;

  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks) begin
      ag_arm     <= 1'b0;
      ag_valid   <= 1'b0;
      ag_taken   <= 1'b0;
      rd_arm     <= 1'b0;
      rd_valid   <= 1'b0;
      rd_taken   <= 1'b0;
      rdres_seen <= 1'b0;
    end else begin
      ag_arm     <= state == S_AGENT && !ag_arm && !ag_valid && !ag_taken;
      ag_valid   <= ag_valid ? !ag_ready : ag_arm;
      ag_taken   <= ag_valid && ag_ready;
      rd_arm     <= state == S_DUMP_READ && !rd_arm && !rd_valid && !rd_taken;
      rd_valid   <= rd_valid ? !rd_ready : rd_arm;
      rd_taken   <= rd_valid && rd_ready;
      rdres_seen <= rdres_valid || (rdres_seen && state != S_DUMP_WAIT);
    end
  end

  // profile table requests, the same way
  logic pw_arm;
  logic pw_taken;
  logic pr_arm;
  logic profile_seen;

  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks) begin
      pw_valid     <= 1'b0;
      pw_taken     <= 1'b0;
      pr_valid     <= 1'b0;
      profile_seen <= 1'b0;
    end else begin
      pw_valid     <= pw_valid ? !pw_ready : pw_arm;
      pw_taken     <= pw_valid && pw_ready;
      pr_valid     <= pr_valid ? !pr_rd_valid : pr_arm;
      profile_seen <= pr_rd_valid && pf_rd_word;
    end
  end

  // Index and profile come straight from the loaded request bytes, which hold
  // until the sequencer is idle again.
  always_comb begin
    pw_index = pb[0];
    pr_index = pb[0];
    for (int k = 0; k < 18; k++)
      pw_data[143 - 8*k -: 8] = frame_byte(fb, 28 + k);
    pw_data[143:142] = 2'd0;
    pw_data[7:0]     = 8'd0;
  end

  // fence
  logic [4:0] fence_busy_q;

  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks) begin
      fence_busy_q <= '0;
      pf_fence     <= 1'b0;
    end else begin
      fence_busy_q <= fence_busy;
      pf_fence     <= state == S_FENCE && fence_timer == 12'd2047;
    end
  end

  // only the read in flight is answered
  // A profile read answer is shifted into key bytes 8 to 25 of the dump image,
  // so the dump emitter sends it without a multiplexer of its own. The shift
  // keeps pf_rd_word off the enables, which would take a second LUT level.
  always_ff @(posedge clk_core or posedge rst_blocks) begin
    if (rst_blocks) begin
      dump_valid   <= 1'b0;
      dump_key     <= '0;
      dump_mf      <= '0;
      dump_action  <= '0;
      dump_packets <= '0;
      dump_bytes   <= '0;
    end else if (rdres_valid) begin
      dump_valid   <= rdres_entry_valid;
      dump_key     <= rdres_key;
      dump_mf      <= rdres_mf;
      dump_action  <= rdres_action;
      dump_packets <= rdres_packets;
      dump_bytes   <= rdres_bytes;
    end else if (pr_rd_valid) begin
      dump_key[183:40] <= {dump_key[111:40], pf_rd_data};
    end
  end

  always_ff @(posedge clk_core or posedge rst_main) begin
    if (rst_main) begin
      state          <= S_IDLE;
      emit_return    <= S_IDLE;
      bridge_return  <= S_IDLE;
      load_count     <= '0;
      cache_raddr    <= '0;
      head_word      <= '0;
      fb             <= '0;
      emit_kind      <= '0;
      emit_chunk     <= '0;
      emit_left      <= '0;
      header_op      <= '0;
      op_q           <= '0;
      seq_q          <= '0;
      session_q      <= '0;
      status_q       <= '0;
      value_q        <= '0;
      value_bytes_q  <= '0;
      resp_plen_q    <= '0;
      cache_update   <= 1'b0;
      replay         <= 1'b0;
      release_frame  <= 1'b0;
      step           <= '0;
      expected       <= '0;
      cache_count    <= '0;
      pending        <= '0;
      outstanding    <= '0;
      dump_slot      <= '0;
      dump_left      <= '0;
      flash_left     <= '0;
      group          <= '0;
      groups         <= '0;
      gather_step    <= '0;
      gather_word    <= '0;
      stream_left    <= '0;
      stream_issue   <= '0;
      stream_word    <= '0;
      stream_valid   <= '0;
      stream_first   <= '0;
      inject_sinks   <= '0;
      commit_inject  <= 1'b0;
      record_seq     <= '0;
      record_left    <= '0;
      record_step    <= '0;
      record_row0    <= '0;
      record_row1    <= '0;
      stats_high     <= '0;
      fence_timer    <= '0;
      pw_arm         <= 1'b0;
      pr_arm         <= 1'b0;
      reported_link  <= '0;
      reported_speed <= '0;
      report_force   <= '0;
      notice_pending <= 1'b1;
      notice_timer   <= '0;
      defer_kind     <= '0;
      defer_timer    <= '0;
      defer_expired  <= 1'b0;
      ag_op          <= '0;
      ag_seq         <= '0;
      ag_tuple       <= '0;
      ag_active      <= 1'b0;
      ag_seed        <= '0;
      ag_key         <= '0;
      ag_action      <= '0;
      ag_mf          <= '0;
      bridge_start   <= 1'b0;
      bridge_write   <= 1'b0;
      bridge_addr    <= '0;
      bridge_wdata   <= '0;
      tx_start       <= 1'b0;
      tx_commit      <= 1'b0;
      tx_sinks       <= '0;
      tx_ctrl        <= 1'b0;
      rx_release     <= 1'b0;
      rx_release_words <= '0;
      cache_we       <= 1'b0;
      cache_waddr    <= '0;
      cache_wdata    <= '0;
      core_we        <= 1'b0;
      core_addr      <= '0;
      core_wdata     <= '0;
      stats_read     <= 1'b0;
      stats_index    <= '0;
      session_set    <= 1'b0;
      session_new    <= '0;
      session_start  <= 1'b0;
      ack_valid      <= 1'b0;
      ack_seq        <= '0;
      batch_taken    <= 1'b0;
      host_events    <= '0;
    end else begin
      tx_start      <= 1'b0;
      tx_commit     <= 1'b0;
      rx_release    <= 1'b0;
      cache_we      <= 1'b0;
      core_we       <= 1'b0;
      stats_read    <= 1'b0;
      session_set   <= 1'b0;
      session_start <= 1'b0;
      ack_valid     <= 1'b0;
      batch_taken   <= 1'b0;
      bridge_start  <= 1'b0;
      pw_arm        <= 1'b0;
      pr_arm        <= 1'b0;
      host_events   <= '0;
      host_events[0] <= rx_release;
      host_events[5] <= rec_rewound;
      host_events[7] <= rec_overrun | rx_overflow;

      // reset notice repeats until a session opens
      if (session_open)
        notice_pending <= 1'b0;
      if (!notice_pending && !session_open && tick_us) begin
        if (notice_timer >= cfg_record_timeout_q) begin
          notice_pending <= 1'b1;
          notice_timer   <= '0;
        end else begin
          notice_timer <= notice_timer + 1'b1;
        end
      end

      if (defer_kind != 2'd0 && tx_idle && tick_us && !defer_expired) begin
        defer_timer   <= defer_timer - 1'b1;
        defer_expired <= defer_timer == 16'd1;
      end

      case (state)
        S_IDLE: begin
          step          <= '0;
          replay        <= 1'b0;
          cache_update  <= 1'b0;
          release_frame <= 1'b0;
          commit_inject <= 1'b0;
          if (notice_pending && !session_open && clear_done && build_open) begin
            tx_start      <= 1'b1;
            header_op     <= OP_NOTICE;
            session_q     <= 16'd0;
            seq_q         <= 16'd0;
            status_q      <= ST_OK;
            resp_plen_q   <= 16'd0;
            value_bytes_q <= 3'd0;
            emit_kind     <= EMIT_HEADER;
            emit_chunk    <= '0;
            emit_left     <= 6'd26;
            emit_return <= S_COMMIT;
            notice_pending <= 1'b0;
            notice_timer   <= '0;
            state <= S_START;
          end else if (defer_kind != 2'd0 && tx_drained && defer_expired && bridge_ready) begin
            bridge_write  <= 1'b1;
            bridge_addr   <= SUP_REBOOT;
            bridge_wdata  <= 32'd1;
            bridge_start  <= 1'b1;
            bridge_return <= S_IDLE;
            defer_kind    <= '0;
            state         <= S_BRIDGE;
          end else if (agr_count != 4'd0 && build_open) begin
            cache_raddr <= agr_head[23:20];
            state       <= S_AGENT_RESPONSE;
          end else if (rx_waiting && !rx_release) begin
            load_count <= '0;
            state      <= S_LOAD;
          end else if (batch_due && build_open) begin
            tx_start    <= 1'b1;
            batch_taken <= 1'b1;
            record_seq  <= batch_seq;
            record_left <= batch_count;
            record_step <= '0;
            header_op     <= OP_RECORDS;
            session_q     <= session_id;
            seq_q         <= 16'd0;
            status_q      <= ST_OK;
            resp_plen_q   <= batch_plen;
            value_q       <= {batch_seq, 3'd0, batch_count, 8'd0};
            value_bytes_q <= 3'd4;
            emit_kind     <= EMIT_HEADER;
            emit_chunk    <= '0;
            emit_left     <= 6'd30;
            emit_return <= S_RECORD_READ;
            host_events[4] <= 1'b1;
            state       <= S_START;
          end else if (session_open && link_pending != 5'd0 && build_open) begin
            tx_start    <= 1'b1;
            header_op     <= OP_LINK;
            session_q     <= session_id;
            seq_q         <= 16'd0;
            status_q      <= ST_OK;
            resp_plen_q   <= 16'd3;
            value_q       <= {8'd0, 5'd0, link_port, 7'd0, link_core[link_port], 6'd0, speed_core[2*link_port +: 2]};
            value_bytes_q <= 3'd3;
            emit_kind     <= EMIT_HEADER;
            emit_chunk    <= '0;
            emit_left     <= 6'd29;
            emit_return <= S_COMMIT;
            reported_link[link_port]        <= link_core[link_port];
            reported_speed[2*link_port +: 2] <= speed_core[2*link_port +: 2];
            report_force[link_port]         <= 1'b0;
            state       <= S_START;
          end
        end

        // read the header word and frame bytes 0..63
        S_LOAD: begin
          load_count <= load_count + 1'b1;
          if (load_count == 4'd2)
            head_word <= rx_read_data;
          else if (load_count >= 4'd3 && load_count <= 4'd10)
            fb <= {rx_read_data, fb[511:64]};
          if (load_count == 4'd11) begin
            cache_raddr <= req_seq[3:0];
            state       <= S_CHECK;
          end
        end

        S_CHECK: begin
          op_q          <= opcode;
          seq_q         <= req_seq;
          session_q     <= req_session;
          value_q       <= '0;
          value_bytes_q <= '0;
          resp_plen_q   <= '0;
          release_frame <= 1'b1;
          if (!frame_ok) begin
            host_events[1]   <= 1'b1;
            rx_release       <= 1'b1;
            rx_release_words <= frame_words;
            state            <= S_IDLE;
          end else if (opcode == OP_ACK) begin
            if (session_open && session_match && req_plen >= 16'd2) begin
              ack_valid <= 1'b1;
              ack_seq   <= {pb[0], pb[1]};
            end
            rx_release       <= 1'b1;
            rx_release_words <= frame_words;
            state            <= S_IDLE;
          end else if (opcode == OP_INJECT) begin
            if (session_open && session_match && req_plen >= 16'd16
                && req_plen <= 16'd1520 && pb[0][4:0] != 5'd0) begin
              state <= S_INJECT;
            end else begin
              host_events[1]   <= 1'b1;
              rx_release       <= 1'b1;
              rx_release_words <= frame_words;
              state            <= S_IDLE;
            end
          end else if (!tx_free) begin
            state <= S_CHECK;
          end else if (opcode == OP_OPEN && !(session_open && session_match)) begin
            if (req_session == 16'd0) begin
              status_q <= ST_BAD_ARG;
              state    <= S_RESPOND;
            end else if (req_session == closed_session) begin
              status_q <= ST_BAD_SESSION;
              host_events[3] <= 1'b1;
              state    <= S_RESPOND;
            end else if (outstanding != 4'd0) begin
              // responses of the old session go out first
              state <= S_IDLE;
            end else begin
              session_set   <= 1'b1;
              session_new   <= req_session;
              session_start <= 1'b1;
              expected      <= req_seq + 1'b1;
              cache_count   <= 5'd1;
              pending       <= '0;
              report_force  <= '1;
              status_q      <= ST_OK;
              value_q       <= {16'd0, rec_base};
              value_bytes_q <= 3'd2;
              resp_plen_q   <= 16'd2;
              cache_update  <= 1'b1;
              state         <= S_RESPOND;
            end
          end else if (!session_open) begin
            status_q <= ST_NO_SESSION;
            host_events[3] <= 1'b1;
            state    <= S_RESPOND;
          end else if (!session_match) begin
            status_q <= ST_BAD_SESSION;
            host_events[3] <= 1'b1;
            state    <= S_RESPOND;
          end else if (seq_expected) begin
            if (pending[req_seq[3:0]]
                || ((opcode == OP_TUPLE || opcode == OP_INSTALL || opcode == OP_REMOVE)
                    && outstanding == 4'(AG_LIMIT))) begin
              // an agent request slot must free first
              state <= S_IDLE;
            end else begin
              expected     <= expected + 1'b1;
              cache_count  <= cache_count == 5'd16 ? 5'd16 : cache_count + 1'b1;
              cache_update <= 1'b1;
              state        <= S_EXEC;
            end
          end else if (in_window) begin
            replay <= 1'b1;
            if (pending[req_seq[3:0]]) begin
              // the original response is still to come
              rx_release       <= 1'b1;
              rx_release_words <= frame_words;
              state            <= S_IDLE;
            end else if (opcode == OP_DUMP || opcode == OP_FLASH_RD || opcode == OP_PROF_RD) begin
              state <= S_EXEC;
            end else begin
              status_q      <= cache_rdata[38:35];
              value_bytes_q <= cache_rdata[34:32];
              value_q       <= cache_rdata[31:0];
              resp_plen_q   <= 16'(cache_rdata[34:32]);
              state         <= S_RESPOND;
            end
          end else begin
            status_q      <= ST_BAD_SEQ;
            value_q       <= {16'd0, expected};
            value_bytes_q <= 3'd2;
            resp_plen_q   <= 16'd2;
            host_events[2] <= 1'b1;
            state         <= S_RESPOND;
          end
        end

        S_EXEC: begin
          status_q <= ST_OK;
          step     <= '0;
          if (!args_ok) begin
            status_q <= ST_BAD_ARG;
            state    <= S_RESPOND;
          end else begin
            case (opcode)
              OP_OPEN: begin
                value_q       <= {16'd0, rec_base};
                value_bytes_q <= 3'd2;
                resp_plen_q   <= 16'd2;
                state         <= S_RESPOND;
              end
              OP_REG_READ, OP_REG_WRITE: begin
                core_addr  <= arg_addr[15:0];
                core_wdata <= arg_value;
                if (arg_addr[15]) begin
                  state <= S_SCRIPT;
                end else if (opcode == OP_REG_WRITE) begin
                  core_we <= 1'b1;
                  state   <= S_RESPOND;
                end else begin
                  state <= S_CORE_READ;
                end
              end
              OP_TUPLE, OP_INSTALL, OP_REMOVE: begin
                begin
                  ag_seq    <= req_seq;
                  ag_tuple  <= pb[0][4:0];
                  ag_active <= pb[1][0];
                  ag_seed   <= {pb[2], pb[3]};
                  ag_action <= {pb[4], pb[5], pb[6]};
                  ag_mf     <= {pb[2], pb[3]};
                  case (opcode)
                    OP_INSTALL: begin
                      ag_op  <= 2'd0;
                      ag_key <= payload_key(fb, 7);
                    end
                    OP_REMOVE: begin
                      ag_op  <= 2'd1;
                      ag_key <= payload_key(fb, 4);
                    end
                    default: begin
                      ag_op  <= 2'd2;
                      ag_key <= payload_key(fb, 4);
                    end
                  endcase
                  state <= S_AGENT;
                end
              end
              OP_DUMP: begin
                dump_slot     <= {pb[0][3:0], pb[1]};
                dump_left     <= 6'(pb[2]);
                resp_plen_q   <= (16'(pb[2]) << 5) + (16'(pb[2]) << 4);
                value_bytes_q <= 3'd0;
                emit_return   <= S_DUMP_READ;
                state         <= S_RESPOND;
              end
              OP_PORT, OP_MDIO, OP_ERASE, OP_PROGRAM, OP_FLASH_RD: begin
                group  <= '0;
                groups <= 7'((program_bytes + 9'd3) >> 2);
                flash_left <= 9'(flash_read_len);
                state  <= S_SCRIPT;
              end
              OP_REBOOT: begin
                defer_kind    <= 2'd1;
                defer_timer   <= 16'd400;
                defer_expired <= 1'b0;
                state       <= S_RESPOND;
              end
              OP_PROF_WR: begin
                pw_arm <= 1'b1;
                state  <= S_PROFILE_WRITE;
              end
              OP_PROF_RD: begin
                pr_arm <= 1'b1;
                state  <= S_PROFILE_READ;
              end
              OP_FENCE: begin
                fence_timer <= '0;
                state       <= S_FENCE;
              end
              OP_RESET: begin
                // no response, the reset notice answers
                bridge_write  <= 1'b1;
                bridge_addr   <= SUP_RESET;
                bridge_wdata  <= 32'd1;
                bridge_start  <= 1'b1;
                bridge_return <= S_FINISH;
                state         <= S_BRIDGE;
              end
              default: begin
                status_q <= ST_BAD_OPCODE;
                state    <= S_RESPOND;
              end
            endcase
          end
        end

        // core register read, counters wait for their flush
        S_CORE_READ: begin
          // counters at 1000 + 8k, k below 93
          if (core_addr[15:10] == 6'b000100 && core_addr[9:3] < 7'(STATS)) begin
            if (core_addr[2]) begin
              value_q       <= stats_high;
              value_bytes_q <= 3'd4;
              resp_plen_q   <= 16'd4;
              state         <= S_RESPOND;
            end else if (step == 5'd0) begin
              stats_read  <= 1'b1;
              stats_index <= core_addr[9:3];
              step        <= 5'd1;
            end else if (stats_done) begin
              value_q       <= stats_value[31:0];
              stats_high    <= stats_value[63:32];
              value_bytes_q <= 3'd4;
              resp_plen_q   <= 16'd4;
              state         <= S_RESPOND;
            end
          end else begin
            value_q       <= core_rdata;
            value_bytes_q <= 3'd4;
            resp_plen_q   <= 16'd4;
            state         <= S_RESPOND;
          end
        end

        // agent request to the install manager, answered later
        S_AGENT: begin
          if (ag_taken) begin
            outstanding            <= outstanding + 1'b1;
            pending[seq_q[3:0]]    <= 1'b1;
            cache_we               <= 1'b1;
            cache_waddr            <= seq_q[3:0];
            cache_wdata            <= {op_q, 4'd0, 3'd0, 32'd0};
            rx_release             <= 1'b1;
            rx_release_words       <= frame_words;
            state                  <= S_IDLE;
          end
        end

        S_AGENT_RESPONSE: begin
          outstanding <= outstanding - 1'b1;
          pending[agr_head[23:20]] <= 1'b0;
          op_q          <= cache_rdata[46:39];
          seq_q         <= agr_head[35:20];
          session_q     <= session_id;
          status_q      <= agr_head[19:16];
          value_q       <= {16'd0, agr_head[15:0]};
          value_bytes_q <= cache_rdata[46:39] == OP_TUPLE ? 3'd0 : 3'd2;
          resp_plen_q   <= cache_rdata[46:39] == OP_TUPLE ? 16'd0 : 16'd2;
          cache_update  <= 1'b1;
          release_frame <= 1'b0;
          state         <= S_RESPOND;
        end

        S_BRIDGE: begin
          if (bridge_done) begin
            step  <= step + 1'b1;
            state <= bridge_return;
          end
        end

        // supervisor register sequences, one bridge access per step
        S_SCRIPT: begin
          bridge_return <= S_SCRIPT;
          bridge_start  <= 1'b1;
          bridge_write  <= 1'b0;
          state         <= S_BRIDGE;
          case (op_q)
            OP_REG_READ: begin
              bridge_addr <= core_addr;
              if (step == 5'd1) begin
                bridge_start  <= 1'b0;
                value_q       <= bridge_rdata;
                value_bytes_q <= 3'd4;
                resp_plen_q   <= 16'd4;
                state         <= S_RESPOND;
              end
            end
            OP_REG_WRITE: begin
              bridge_addr  <= core_addr;
              bridge_wdata <= core_wdata;
              bridge_write <= 1'b1;
              if (step == 5'd1) begin
                bridge_start <= 1'b0;
                state        <= S_RESPOND;
              end
            end
            OP_PORT, OP_MDIO: begin
              bridge_addr <= op_q == OP_PORT ? SUP_PORT_CMD : SUP_MDIO_CMD;
              case (step)
                5'd0: ;
                5'd1: begin
                  if (bridge_rdata[31]) begin
                    step <= 5'd0;
                  end else begin
                    bridge_write <= 1'b1;
                    bridge_wdata <= op_q == OP_PORT ? port_command : mdio_command;
                  end
                end
                5'd2: ;
                default: begin
                  if (bridge_rdata[31]) begin
                    step <= 5'd2;
                  end else begin
                    bridge_start <= 1'b0;
                    if (op_q == OP_MDIO) begin
                      value_q       <= {16'd0, bridge_rdata[15:0]};
                      value_bytes_q <= 3'd2;
                      resp_plen_q   <= 16'd2;
                    end
                    state <= S_RESPOND;
                  end
                end
              endcase
            end
            default: begin
              // flash erase, program and read
              case (step)
                5'd0: bridge_addr <= SUP_FLASH_CMD;
                5'd1: begin
                  if (bridge_rdata[31]) begin
                    bridge_start <= 1'b0;
                    status_q     <= ST_BUSY;
                    state        <= S_RESPOND;
                  end else if (op_q == OP_PROGRAM) begin
                    bridge_write <= 1'b1;
                    bridge_addr  <= SUP_FLASH_PTR;
                    bridge_wdata <= 32'd0;
                  end else begin
                    bridge_write <= 1'b1;
                    bridge_addr  <= SUP_FLASH_ADDR;
                    bridge_wdata <= {8'd0, arg_addr[23:0]};
                    step         <= 5'd2;
                  end
                end
                5'd2: begin
                  // program data, four bytes at a time
                  if (group == groups) begin
                    bridge_write <= 1'b1;
                    bridge_addr  <= SUP_FLASH_ADDR;
                    bridge_wdata <= {8'd0, arg_addr[23:0]};
                  end else begin
                    bridge_start <= 1'b0;
                    gather_step  <= '0;
                    state        <= S_GATHER;
                  end
                end
                5'd3: begin
                  bridge_write <= 1'b1;
                  bridge_addr  <= SUP_FLASH_CMD;
                  case (op_q)
                    OP_ERASE:   bridge_wdata <= 32'h0000_0000;
                    OP_PROGRAM: bridge_wdata <= {15'd0, 9'(program_bytes - 9'd1), 6'd0, 2'd1};
                    default:    bridge_wdata <= {15'd0, 9'(flash_read_len[8:0] - 9'd1), 6'd0, 2'd2};
                  endcase
                end
                5'd4: bridge_addr <= SUP_FLASH_CMD;
                default: begin
                  if (op_q != OP_FLASH_RD) begin
                    bridge_start <= 1'b0;
                    status_q     <= bridge_rdata[30] ? ST_PROTECTED : ST_OK;
                    state        <= S_RESPOND;
                  end else if (step == 5'd6) begin
                    bridge_start  <= 1'b0;
                    step          <= '0;
                    resp_plen_q   <= flash_read_len;
                    value_bytes_q <= 3'd0;
                    emit_return   <= S_FLASH_DATA;
                    state         <= S_RESPOND;
                  end else if (bridge_rdata[31]) begin
                    bridge_addr <= SUP_FLASH_CMD;
                    step        <= 5'd4;
                  end else begin
                    bridge_write <= 1'b1;
                    bridge_addr  <= SUP_FLASH_PTR;
                    bridge_wdata <= 32'd0;
                  end
                end
              endcase
            end
          endcase
        end

        // four program bytes from the receive ring, frame bytes 30+4g..33+4g
        S_GATHER: begin
          gather_step <= gather_step + 1'b1;
          if (gather_step == 2'd2)
            gather_word <= rx_read_data[63:16];
          if (gather_step == 2'd3) begin
            bridge_write  <= 1'b1;
            bridge_addr   <= SUP_FLASH_DATA;
            bridge_wdata  <= group[0] ? {gather_word[23:16], gather_word[31:24], gather_word[39:32], gather_word[47:40]}
                                      : {gather_word[55:48], gather_word[63:56], rx_read_data[7:0], rx_read_data[15:8]};
            bridge_start  <= 1'b1;
            bridge_return <= S_SCRIPT;
            group         <= group + 1'b1;
            step          <= 5'd1;
            state         <= S_BRIDGE;
          end
        end

        // flash read data, one bridge read per four bytes
        S_FLASH_DATA: begin
          if (flash_left == 9'd0) begin
            state <= S_COMMIT;
          end else if (step == 5'd0 || step == 5'd2) begin
            if (bridge_ready) begin
              bridge_write <= 1'b0;
              bridge_addr  <= SUP_FLASH_DATA;
              bridge_start <= 1'b1;
              step         <= 5'd1;
            end
          end else if (bridge_done) begin
            flash_left <= flash_left >= 9'd4 ? flash_left - 9'd4 : 9'd0;
            step       <= 5'd2;
          end
        end

        S_DUMP_READ: begin
          if (rd_taken)
            state <= S_DUMP_WAIT;
        end

        S_DUMP_WAIT: begin
          if (rdres_seen) begin
            emit_kind    <= EMIT_DUMP;
            emit_chunk   <= '0;
            emit_left    <= 6'd48;
            emit_return <= S_DUMP_NEXT;
            state       <= S_EMIT;
          end
        end

        S_DUMP_NEXT: begin
          dump_slot <= dump_slot + 1'b1;
          dump_left <= dump_left - 1'b1;
          if (dump_left == 6'd1)
            state <= S_COMMIT;
          else
            state <= S_DUMP_READ;
        end

        // response header with up to four payload bytes
        S_RESPOND: begin
          if (tx_free) begin
            tx_start    <= 1'b1;
            header_op   <= op_q | 8'h80;
            emit_kind   <= EMIT_HEADER;
            emit_chunk  <= '0;
            emit_left   <= 6'd26 + 6'(value_bytes_q);
            if (!(status_q == ST_OK && (op_q == OP_DUMP || op_q == OP_FLASH_RD || op_q == OP_PROF_RD)))
              emit_return <= S_COMMIT;
            state       <= S_START;
          end
        end

        S_EMIT: begin
          emit_chunk <= emit_chunk + 1'b1;
          if (emit_left <= 6'd8) begin
            emit_left <= '0;
            state     <= emit_return;
          end else begin
            emit_left <= emit_left - 6'd8;
          end
        end

        S_COMMIT: begin
          tx_commit <= 1'b1;
          tx_sinks  <= commit_inject ? inject_sinks : 6'(1 << HOST_PORT);
          tx_ctrl   <= !commit_inject;
          state     <= S_FINISH;
        end

        S_FINISH: begin
          if (cache_update && !replay) begin
            cache_we    <= 1'b1;
            cache_waddr <= seq_q[3:0];
            cache_wdata <= {op_q, status_q, value_bytes_q, value_q};
          end
          if (release_frame) begin
            rx_release       <= 1'b1;
            rx_release_words <= frame_words;
          end
          release_frame <= 1'b0;
          commit_inject <= 1'b0;
          state         <= S_IDLE;
        end

        // injected frame: bytes 28 onward of the control frame
        S_INJECT: begin
          if (tx_free) begin
            tx_start      <= 1'b1;
            commit_inject <= 1'b1;
            inject_sinks <= {1'b0, pb[0][4:0]};
            stream_left  <= 11'(req_plen - 16'd2);
            stream_word  <= 9'd4;
            stream_issue <= 9'd1 + 9'((req_plen - 16'd6 + 16'd7) >> 3);
            stream_valid <= '0;
            stream_first <= '0;
            host_events[6] <= 1'b1;
            state        <= S_INJECT_STREAM;
          end
        end

        S_INJECT_STREAM: begin
          stream_valid <= {stream_valid[0], stream_issue != 9'd0};
          stream_first <= {stream_first[0], stream_word == 9'd4};
          if (stream_issue != 9'd0) begin
            stream_issue <= stream_issue - 1'b1;
            stream_word  <= stream_word + 1'b1;
          end
          if (stream_valid[1])
            stream_left <= stream_left - 11'(stream_bytes);
          if (stream_issue == 9'd0 && stream_valid == 2'b00)
            state <= S_COMMIT;
        end

        // the builder takes its start in this cycle
        S_START: begin
          state <= S_EMIT;
        end

        S_RECORD_READ: begin
          record_step <= record_step + 1'b1;
          if (record_step == 2'd2)
            record_row0 <= rec_read_data;
          if (record_step == 2'd3) begin
            record_row1 <= rec_read_data;
            emit_kind   <= EMIT_RECORD;
            emit_chunk  <= '0;
            emit_left   <= 6'd48;
            emit_return <= S_RECORD_NEXT;
            state       <= S_EMIT;
          end
        end

        S_RECORD_NEXT: begin
          record_seq  <= record_seq + 1'b1;
          record_left <= record_left - 1'b1;
          record_step <= '0;
          if (record_left == 5'd1)
            state <= S_COMMIT;
          else
            state <= S_RECORD_READ;
        end

        S_PROFILE_WRITE: begin
          if (pw_taken)
            state <= S_RESPOND;
        end

        S_PROFILE_READ: begin
          if (profile_seen) begin
            resp_plen_q <= 16'd18;
            emit_return <= S_PROFILE_DATA;
            state       <= S_RESPOND;
          end
        end

        // profile payload from the dump image
        S_PROFILE_DATA: begin
          emit_kind   <= EMIT_DUMP;
          emit_chunk  <= 3'd1;
          emit_left   <= 6'd18;
          emit_return <= S_COMMIT;
          state       <= S_EMIT;
        end

        // Nothing else runs until the fence is answered. The egress units
        // raise fence_busy a cycle after the pulse and it is registered here,
        // so it is first looked at two cycles after the pulse.
        S_FENCE: begin
          if (fence_timer != 12'd2050)
            fence_timer <= fence_timer + 1'b1;
          else if (fence_busy_q == 5'd0)
            state <= S_RESPOND;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
