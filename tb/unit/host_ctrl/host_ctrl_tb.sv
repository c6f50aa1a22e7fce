`timescale 1ns / 1ps

module host_ctrl_tb;

  import flatey_pkg::*;

  // clocks
  reg clk_core = 1'b0;
  reg clk_ref  = 1'b0;
  reg clk_tx   = 1'b0;
  reg clk_sram = 1'b0;

  always #5.556 clk_core = !clk_core;
  always #20.0  clk_ref  = !clk_ref;
  always #4.0   clk_tx   = !clk_tx;
  always #4.0   clk_sram = !clk_sram;

  // supervisor, with the PHYs and the flash
  reg        por_n = 1'b0;
  wire       rst_core, rst_sram, rst_tx;
  wire [4:0] rst_tx_port, rst_rx_port, sup_link;
  wire [9:0] sup_speed;
  wire       br_req, br_we, br_ack;
  wire [15:0] br_addr;
  wire [31:0] br_wdata, br_rdata;
  wire [4:0] phy_reset_n;
  wire [1:0] mdc;
  wire [1:0] mdio;
  wire       flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n, reboot_n;

  supervisor #(.PHY_RESET_CYCLES(64)) u_sup (
    .clk_ref, .por_n, .pll_a_lock(1'b1), .pll_b_lock(1'b1), .clk_core, .clk_sram,
    .rst_core, .rst_sram, .rst_tx, .rst_tx_port, .rst_rx_port,
    .rx_clk_div16(5'd0), .port_speed(sup_speed), .link_up(sup_link),
    .br_req, .br_we, .br_addr, .br_wdata, .br_ack, .br_rdata,
    .phy_reset_n, .mdc, .mdio, .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n,
    .flash_hold_n, .reboot_n
  );

  phy_model #(.FIRST(0), .COUNT(2)) phy_left (.mdc(mdc[0]), .mdio(mdio[0]), .link(2'b11));
  phy_model #(.FIRST(2), .COUNT(3)) phy_top  (.mdc(mdc[1]), .mdio(mdio[1]), .link(3'b101));
  flash_model flash (.sck(u_sup.u_flash.u_usrmclk.pin), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  // host control
  reg         snk_valid = 1'b0;
  reg  [63:0] snk_data = '0;
  reg         snk_sof = 1'b0;
  reg         snk_last = 1'b0;
  wire        snk_room, snk_hungry;
  wire [5:0]  src_head;
  wire        src_ctrl;
  wire [23:0] src_cell_words;
  wire [5:0]  src_cell_last;
  reg         fab_rd = 1'b0;
  reg  [2:0]  fab_rd_sink = '0;
  wire [63:0] src_data;
  wire        src_last;
  wire [3:0]  src_nbytes;

  wire        ag_valid;
  reg         ag_ready = 1'b0;
  wire [1:0]  ag_op;
  wire [15:0] ag_seq;
  wire [4:0]  ag_tuple;
  wire        ag_active;
  wire [15:0] ag_seed;
  wire [KEY_W-1:0] ag_key;
  wire [23:0] ag_action;
  wire [15:0] ag_mf;
  reg         agr_valid = 1'b0;
  reg  [15:0] agr_seq = '0;
  reg  [3:0]  agr_status = '0;
  reg  [15:0] agr_mf = '0;
  reg         age_valid = 1'b0;
  wire        age_ready;
  reg  [15:0] age_mf = '0;

  wire        rd_valid;
  reg         rd_ready = 1'b0;
  wire        rd_way;
  wire [10:0] rd_index;
  reg         rdres_valid = 1'b0;
  reg  [KEY_W-1:0] rdres_key = '0;
  reg  [15:0] rdres_mf = '0;
  reg  [23:0] rdres_action = '0;
  reg  [31:0] rdres_packets = '0;
  reg  [38:0] rdres_bytes = '0;
  reg         rdres_entry_valid = 1'b0;
  reg         exp_valid = 1'b0;
  reg  [KEY_W-1:0] exp_key = '0;
  reg  [15:0] exp_mf = '0;
  reg  [31:0] exp_packets = '0;
  reg  [38:0] exp_bytes = '0;
  reg  [2:0]  exp_reason = '0;
  reg         ft_clear_busy = 1'b1;
  reg         im_clear_busy = 1'b1;
  wire        rec_avail;
  reg         ft_rec_take = 1'b0;
  reg         ft_rec_return = 1'b0;
  reg         mf_rec_take = 1'b0;
  reg  [39:0] ing_stat = '0;
  reg  [54:0] ing_stat_len = '0;
  reg  [24:0] eg_stat = '0;
  reg  [54:0] eg_stat_len = '0;
  reg  [3:0]  ft_stat = '0;
  reg  [3:0]  mf_stat = '0;
  reg  [1:0]  arb_stat = '0;
  reg  [4:0]  link_up = 5'b00011;
  reg  [9:0]  port_speed = 10'b10_10_10_10_10;
  wire [47:0] cfg_card_mac, cfg_agent_mac;
  wire [15:0] cfg_punt_rate, cfg_punt_burst, cfg_sweep_interval;
  wire [7:0]  cfg_mf_age_passes, cfg_ctrl_share, cfg_start_words;
  wire [4:0]  cfg_port_enable;

  host_ctrl dut (
    .clk_core, .rst_core({HOST_RESETS{rst_core}}),
    .snk_valid, .snk_data, .snk_sof, .snk_last, .snk_nbytes(4'd8), .snk_src(3'd4), .snk_room, .snk_hungry,
    .src_head, .src_ctrl, .src_cell_words, .src_cell_last, .fab_rd, .fab_rd_sink, .src_data, .src_last, .src_nbytes,
    .ag_valid, .ag_ready, .ag_op, .ag_seq, .ag_tuple, .ag_active, .ag_seed, .ag_key, .ag_action, .ag_mf,
    .agr_valid, .agr_seq, .agr_status, .agr_mf, .age_valid, .age_ready, .age_mf, .im_clear_busy,
    .rd_valid, .rd_ready, .rd_way, .rd_index, .rdres_valid, .rdres_way(1'b0), .rdres_index(11'd0),
    .rdres_entry_valid, .rdres_key, .rdres_mf, .rdres_action, .rdres_packets, .rdres_bytes,
    .exp_valid, .exp_key, .exp_mf, .exp_packets, .exp_bytes, .exp_reason, .ft_clear_busy,
    .rec_avail, .ft_rec_take, .ft_rec_return, .mf_rec_take,
    .ing_stat, .ing_stat_len, .eg_stat, .eg_stat_len, .ft_stat, .mf_stat, .arb_stat,
    .link_up, .port_speed,
    .cfg_card_mac, .cfg_agent_mac, .cfg_punt_rate, .cfg_punt_burst, .cfg_sweep_interval,
    .cfg_mf_age_passes, .cfg_ctrl_share, .cfg_start_words, .cfg_port_enable,
    .br_req, .br_we, .br_addr, .br_wdata, .br_ack, .br_rdata,
    .pw_ready(1'b0), .pr_rd_valid(1'b0), .pf_clear_busy(1'b0), .fence_busy(5'd0)
  );

  integer failures = 0;
  integer checks = 0;

  task automatic check(input bit ok, input string what);
    checks = checks + 1;
    if (!ok) begin
      failures = failures + 1;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // the four-phase protocol must never break, even across a core reset
  always @(posedge clk_ref) begin
    if (br_ack && u_sup.req_sync === 1'b0 && u_sup.reg_access)
      $display("FAIL bridge access without a request");
  end

  // fabric model, source side of node 5: one cell at a time, a gap after each
  localparam int FRAMES = 256;
  reg [7:0]  frame_bytes [0:FRAMES-1][0:2047];
  integer    frame_len   [0:FRAMES-1];
  integer    frame_sink  [0:FRAMES-1];
  reg        frame_ctrl  [0:FRAMES-1];
  integer    frames_in = 0;
  integer    frames_out = 0;

  integer    collect_pos [0:5];
  reg [63:0] header_word [0:5];
  integer    cell_left = 0;
  reg [2:0]  cell_sink = 0;
  reg [1:0]  cell_gap = 2'd0;
  reg [2:0]  pipe_sink [0:2];
  reg [2:0]  pipe_valid = 3'b000;
  reg [7:0]  build [0:5][0:2047];

  integer d;
  integer rx_d;
  bit     trace = 1'b0;
  initial trace = $test$plusargs("trace");
  initial for (d = 0; d < 6; d = d + 1) collect_pos[d] = -1;

  // src_ctrl as it stood when each cell was taken, beside the cell's words
  reg        cell_ctrl = 1'b0;
  reg        rd_ctrl = 1'b0;
  reg [2:0]  pipe_ctrl = 3'b000;
  integer    ctrl_frames = 0;
  integer    plain_frames = 0;
  integer    ctrl_mismatches = 0;

  // the source's fields are valid again from the third cycle after a cell
  always @(posedge clk_core) begin
    fab_rd <= 1'b0;
    if (cell_left == 0 && cell_gap == 0 && !fab_rd) begin
      for (int k = 5; k >= 0; k--)
        if (src_head[k]) begin
          cell_sink = k;
          cell_left = src_cell_words[4*k +: 4];
          cell_ctrl = src_ctrl;
        end
    end
    if (cell_left != 0) begin
      fab_rd      <= 1'b1;
      fab_rd_sink <= cell_sink;
      rd_ctrl     <= cell_ctrl;
      cell_left    = cell_left - 1;
      cell_gap    <= cell_left == 0 ? 2'd3 : 2'd0;
    end else if (cell_gap != 0) begin
      cell_gap <= cell_gap - 2'd1;
    end
  end

  // read data three cycles after fab_rd
  always @(posedge clk_core) begin
    pipe_valid   <= {pipe_valid[1:0], fab_rd};
    pipe_ctrl    <= {pipe_ctrl[1:0], rd_ctrl};
    pipe_sink[2] <= pipe_sink[1];
    pipe_sink[1] <= pipe_sink[0];
    pipe_sink[0] <= fab_rd_sink;
    if (pipe_valid[2]) begin
      rx_d = pipe_sink[2];
      if (collect_pos[rx_d] < 0) begin
        header_word[rx_d] = src_data;
        collect_pos[rx_d] = 0;
        if (src_data[H_CTRL]) ctrl_frames = ctrl_frames + 1;
        else plain_frames = plain_frames + 1;
      end else begin
        for (int b = 0; b < 8; b++)
          build[rx_d][collect_pos[rx_d] + b] = src_data[8*b +: 8];
        collect_pos[rx_d] = collect_pos[rx_d] + 8;
      end
      if (pipe_ctrl[2] !== header_word[rx_d][H_CTRL]) begin
        ctrl_mismatches = ctrl_mismatches + 1;
        if (ctrl_mismatches <= 5)
          $display("FAIL %0t: src_ctrl %b offered with a frame to sink %0d whose header has control bit %b", $time,
                   pipe_ctrl[2], rx_d, header_word[rx_d][H_CTRL]);
      end
      if (src_last) begin
        frame_len[frames_in]  = header_word[rx_d][10:0];
        frame_sink[frames_in] = rx_d;
        frame_ctrl[frames_in] = header_word[rx_d][H_CTRL];
        if (header_word[rx_d][13:11] != 3'd5)
          $display("FAIL frame from source %0d", header_word[rx_d][13:11]);
        for (int b = 0; b < collect_pos[rx_d] + 8; b++)
          frame_bytes[frames_in % FRAMES][b] = build[rx_d][b];
        if (trace)
          $display("%0t frame %0d to sink %0d: op %h session %h seq %h status %h plen %0d", $time, frames_in, rx_d,
                   build[rx_d][15], {build[rx_d][16], build[rx_d][17]}, {build[rx_d][18], build[rx_d][19]},
                   {build[rx_d][20], build[rx_d][21]}, {build[rx_d][22], build[rx_d][23]});
        frames_in = frames_in + 1;
        collect_pos[rx_d] = -1;
      end
    end
  end

  reg [4:0] last_state = 0;
  always @(posedge clk_core) begin
    if (trace && dut.state != last_state)
      $display("%0t state %0d step %0d op %h group %0d/%0d", $time, dut.state, dut.step, dut.op_q, dut.group, dut.groups);
    last_state <= dut.state;
  end

  // fabric model, sink side of node 5
  reg [7:0] tx_frame [0:2047];

  task automatic send_frame(input integer len, input bit ctrl);
    integer words;
    words = (len + 7) / 8;
    while (!snk_room) @(posedge clk_core);
    @(posedge clk_core);
    snk_valid <= 1'b1;
    snk_sof   <= 1'b1;
    snk_last  <= 1'b0;
    snk_data  <= {36'd0, ctrl, 13'd0, 3'd4, 11'(len)};
    for (int w = 0; w < words; w++) begin
      @(posedge clk_core);
      snk_sof  <= 1'b0;
      snk_last <= w == words - 1;
      for (int b = 0; b < 8; b++)
        snk_data[8*b +: 8] <= tx_frame[8*w + b];
    end
    @(posedge clk_core);
    snk_valid <= 1'b0;
    snk_last  <= 1'b0;
  endtask

  localparam [47:0] CARD_MAC  = 48'h0200_0000_0001;
  localparam [47:0] AGENT_MAC = 48'h0200_0000_00AA;

  reg [7:0] payload [0:1600];

  task automatic request(input [7:0] op, input [15:0] session, input [15:0] seq, input integer plen);
    integer len;
    for (int i = 0; i < 6; i++) begin
      tx_frame[i]     = CARD_MAC[47 - 8*i -: 8];
      tx_frame[6 + i] = AGENT_MAC[47 - 8*i -: 8];
    end
    tx_frame[12] = 8'h88; tx_frame[13] = 8'hB5;
    tx_frame[14] = 8'h01; tx_frame[15] = op;
    tx_frame[16] = session[15:8]; tx_frame[17] = session[7:0];
    tx_frame[18] = seq[15:8]; tx_frame[19] = seq[7:0];
    tx_frame[20] = 0; tx_frame[21] = 0;
    tx_frame[22] = plen[15:8]; tx_frame[23] = plen[7:0];
    tx_frame[24] = 0; tx_frame[25] = 0;
    for (int i = 0; i < plen; i++)
      tx_frame[26 + i] = payload[i];
    len = 26 + plen;
    for (int i = len; i < 60; i++)
      tx_frame[i] = 8'h00;
    if (len < 60)
      len = 60;
    send_frame(len, 1'b1);
  endtask

  // next frame for a sink, with a time limit
  integer got;

  task automatic next_frame(input integer sink, input integer limit_ns, output integer index);
    time start;
    start = $time;
    index = -1;
    while ($time - start < limit_ns) begin
      for (int f = frames_out; f < frames_in; f++)
        if (frame_sink[f] == sink && index < 0)
          index = f;
      if (index >= 0) begin
        // frames before it for other sinks stay queued
        if (index == frames_out)
          frames_out = frames_out + 1;
        else
          frame_sink[index] = -1;
        return;
      end
      @(posedge clk_core);
    end
  endtask

  function automatic [15:0] field16(input integer f, input integer at);
    return {frame_bytes[f % FRAMES][at], frame_bytes[f % FRAMES][at + 1]};
  endfunction

  function automatic [31:0] field32(input integer f, input integer at);
    return {frame_bytes[f % FRAMES][at], frame_bytes[f % FRAMES][at + 1],
            frame_bytes[f % FRAMES][at + 2], frame_bytes[f % FRAMES][at + 3]};
  endfunction

  // the next control frame of one opcode to the agent; others of other opcodes are skipped
  task automatic expect_frame(input [7:0] op, input integer limit_ns, output integer f);
    integer idx;
    f = -1;
    forever begin
      next_frame(4, limit_ns, idx);
      if (idx < 0) return;
      if (frame_bytes[idx % FRAMES][15] == op) begin
        f = idx;
        return;
      end
    end
  endtask

  task automatic expect_response(input [7:0] op, input [15:0] session, input [15:0] seq,
                                 input [3:0] status, input string what, output integer f);
    expect_frame(op | 8'h80, 200_000, f);
    check(f >= 0, {what, ": response arrives"});
    if (f >= 0) begin
      check(frame_ctrl[f] && field16(f, 16) == session && field16(f, 18) == seq,
            {what, ": session and sequence"});
      check(field16(f, 20) == 16'(status), $sformatf("%s: status %0d, expected %0d", what, field16(f, 20), status));
      check(field16(f, 12) == 16'h88B5 && field16(f, 0) == cfg_agent_mac[47:32] && field16(f, 6) == CARD_MAC[47:32],
            {what, ": Ethernet header"});
    end
  endtask

  // install manager stand-in: answers in reverse order of arrival
  reg [15:0] ag_list_seq [0:15];
  reg [1:0]  ag_list_op  [0:15];
  reg [15:0] ag_list_mf  [0:15];
  integer    ag_count = 0;
  integer    ag_wait = 0;
  reg        ag_hold = 1'b0;

  always @(posedge clk_core) begin
    agr_valid <= 1'b0;
    ag_ready  <= $urandom_range(0, 1) && !ag_hold;
    if (ag_valid && ag_ready) begin
      ag_list_seq[ag_count] = ag_seq;
      ag_list_op[ag_count]  = ag_op;
      ag_list_mf[ag_count]  = ag_mf;
      ag_count = ag_count + 1;
      ag_wait  = 0;
    end else if (ag_count != 0) begin
      ag_wait = ag_wait + 1;
      if (ag_wait > 300 || ag_count == 4) begin
        ag_count   = ag_count - 1;
        agr_valid  <= 1'b1;
        agr_seq    <= ag_list_seq[ag_count];
        agr_status <= ag_list_op[ag_count] == 2'd1 && ag_list_mf[ag_count] == 16'hFFFF ? 4'd7 : 4'd0;
        agr_mf     <= ag_list_seq[ag_count] ^ 16'h5A5A;
      end
    end
  end

  // front table stand-in for counter reads
  integer rd_delay = -1;
  reg [11:0] rd_slot;

  always @(posedge clk_core) begin
    rdres_valid <= 1'b0;
    rd_ready    <= $urandom_range(0, 1);
    if (rd_valid && rd_ready) begin
      rd_delay = 6;
      rd_slot  = {rd_way, rd_index};
    end else if (rd_delay > 0) begin
      rd_delay = rd_delay - 1;
    end else if (rd_delay == 0) begin
      rd_delay = -1;
      rdres_valid       <= 1'b1;
      rdres_entry_valid <= rd_slot[0];
      rdres_key         <= {230'd0, rd_slot} | (242'd1 << 241);
      rdres_mf          <= 16'h0100 + rd_slot;
      rdres_action      <= 24'h00_0000 + rd_slot * 3;
      rdres_packets     <= 32'd7 * rd_slot;
      rdres_bytes       <= 39'h40_0000_0000 | 39'(rd_slot);
    end
  end

  // statistics pulses, counted here as well
  longint stat_ref [0:87];
  reg     stats_on = 1'b0;

  always @(posedge clk_core) begin
    if (stats_on) begin
      for (int p = 0; p < 5; p++) begin
        if (ing_stat[8*p]) stat_ref[78 + p] = stat_ref[78 + p] + ing_stat_len[11*p +: 11];
        if (eg_stat[5*p])  stat_ref[83 + p] = stat_ref[83 + p] + eg_stat_len[11*p +: 11];
        for (int j = 0; j < 4; j++) if (eg_stat[5*p + j]) stat_ref[40 + 4*p + j] = stat_ref[40 + 4*p + j] + 1;
      end
      for (int k = 0; k < 40; k++) if (ing_stat[k]) stat_ref[k] = stat_ref[k] + 1;
      for (int k = 0; k < 4; k++) begin
        if (ft_stat[k]) stat_ref[60 + k] = stat_ref[60 + k] + 1;
        if (mf_stat[k]) stat_ref[64 + k] = stat_ref[64 + k] + 1;
      end
      for (int k = 0; k < 2; k++) if (arb_stat[k]) stat_ref[68 + k] = stat_ref[68 + k] + 1;
    end
  end

  // expiry records: a credit is taken, then the record follows
  task automatic make_record(input [15:0] mf, input [31:0] packets);
    while (!rec_avail) @(posedge clk_core);
    @(posedge clk_core);
    ft_rec_take <= 1'b1;
    @(posedge clk_core);
    ft_rec_take <= 1'b0;
    repeat (3) @(posedge clk_core);
    exp_valid   <= 1'b1;
    exp_key     <= {mf, 226'd0} | 242'(mf);
    exp_mf      <= mf;
    exp_packets <= packets;
    exp_bytes   <= 39'(packets) * 64;
    exp_reason  <= 3'd1;
    @(posedge clk_core);
    exp_valid <= 1'b0;
    repeat (3) @(posedge clk_core);
  endtask

  task automatic reg_read(input [15:0] session, input [15:0] seq, input [31:0] addr,
                          output [31:0] value, output [3:0] status);
    integer f;
    payload[0] = addr[31:24]; payload[1] = addr[23:16]; payload[2] = addr[15:8]; payload[3] = addr[7:0];
    request(8'h02, session, seq, 4);
    expect_frame(8'h82, 300_000, f);
    value  = 32'hDEAD_BEEF;
    status = 4'hF;
    if (f >= 0) begin
      status = field16(f, 20);
      value  = field32(f, 26);
    end
  endtask

  task automatic reg_write(input [15:0] session, input [15:0] seq, input [31:0] addr, input [31:0] value,
                           output [3:0] status);
    integer f;
    payload[0] = addr[31:24]; payload[1] = addr[23:16]; payload[2] = addr[15:8]; payload[3] = addr[7:0];
    payload[4] = value[31:24]; payload[5] = value[23:16]; payload[6] = value[15:8]; payload[7] = value[7:0];
    request(8'h03, session, seq, 8);
    expect_frame(8'h83, 300_000, f);
    status = f >= 0 ? field16(f, 20) : 4'hF;
  endtask

  integer f, g, i, n, seen;
  reg [31:0] value, value2;
  reg [3:0]  status;
  reg [15:0] seq;
  reg [15:0] rec_first;
  integer    taken;
  reg [15:0] seqs_seen;

  // acknowledge every record up to the last, then expect none held
  task automatic acknowledge_all(input [15:0] last, input string what);
    payload[0] = last[15:8]; payload[1] = last[7:0];
    request(8'h0E, 16'h1234, 16'd0, 2);
    repeat (50) @(posedge clk_core);
    reg_read(16'h1234, seq, 32'h0000_0040, value, status);
    check(value[24:16] == 9'd0, what);
    seq = seq + 1;
  endtask

  initial begin
    for (i = 0; i < 88; i = i + 1) stat_ref[i] = 0;
    #300;
    por_n = 1'b1;

    // reset notice once the clear passes end
    wait (!rst_core);
    repeat (200) @(posedge clk_core);
    check(frames_in == 0, "no notice while the clear passes run");
    ft_clear_busy = 1'b0;
    im_clear_busy = 1'b0;
    expect_frame(8'h43, 20_000, f);
    check(f >= 0 && field16(f, 16) == 16'd0, "reset notice with session 0");

    // no session yet
    request(8'h02, 16'h1234, 16'd5, 4);
    expect_response(8'h02, 16'h1234, 16'd5, 4'd9, "request before any session", f);
    request(8'h01, 16'h0000, 16'd5, 0);
    expect_response(8'h01, 16'h0000, 16'd5, 4'd5, "open with session 0", f);

    // open, then a link event for every port
    request(8'h01, 16'h1234, 16'd100, 0);
    expect_response(8'h01, 16'h1234, 16'd100, 4'd0, "session open", f);
    check(f >= 0 && field16(f, 22) == 16'd2 && field16(f, 26) == 16'd0, "open returns the record sequence");
    seen = 0;
    for (i = 0; i < 5; i = i + 1) begin
      expect_frame(8'h42, 50_000, f);
      if (f >= 0 && frame_bytes[f % FRAMES][26] == 8'(i)
          && frame_bytes[f % FRAMES][27] == {7'd0, link_up[i]} && frame_bytes[f % FRAMES][28] == 8'd2)
        seen = seen + 1;
    end
    check(seen == 5, "link events for all ports after open");

    // core register write and read
    stats_on = 1'b1;
    reg_write(16'h1234, 16'd101, 32'h0000_0014, 32'd1234, status);
    check(status == 0 && cfg_punt_rate == 16'd1234, "core register write");
    reg_read(16'h1234, 16'd102, 32'h0000_0014, value, status);
    check(status == 0 && value == 32'd1234, "core register read");
    reg_write(16'h1234, 16'd103, 32'h0000_0014, 32'd77, status);

    // a repeat is answered from the cache, not executed again
    reg_read(16'h1234, 16'd102, 32'h0000_0014, value, status);
    check(status == 0 && value == 32'd1234, "repeat answered from the replay cache");
    check(cfg_punt_rate == 16'd77, "repeat did not execute");

    // a repeat of a write does not write again
    reg_write(16'h1234, 16'd104, 32'h0000_0018, 32'd50, status);
    reg_write(16'h1234, 16'd105, 32'h0000_0018, 32'd60, status);
    reg_write(16'h1234, 16'd104, 32'h0000_0018, 32'd50, status);
    check(status == 0 && cfg_punt_burst == 16'd60, "repeated write answered without writing");

    // out of the window, and ahead of the expected number
    reg_read(16'h1234, 16'd110, 32'h0000_0014, value, status);
    check(status == 1 && value[31:16] == 16'd106, "request ahead refused with the expected sequence");
    reg_read(16'h1234, 16'd80, 32'h0000_0014, value, status);
    check(status == 1, "request older than the window refused");

    // bad session
    reg_read(16'h4321, 16'd106, 32'h0000_0014, value, status);
    check(status == 2, "request with another session refused");

    // unknown opcode and short payload
    request(8'h2A, 16'h1234, 16'd106, 0);
    expect_response(8'h2A, 16'h1234, 16'd106, 4'd8, "unknown opcode", f);
    request(8'h02, 16'h1234, 16'd107, 2);
    expect_response(8'h02, 16'h1234, 16'd107, 4'd5, "short payload", f);

    // supervisor register through the bridge
    reg_write(16'h1234, 16'd108, 32'h0000_8030, 32'h0123_4567 & 32'h01FF_FFFF, status);
    reg_read(16'h1234, 16'd109, 32'h0000_8030, value, status);
    check(status == 0 && value == (32'h0123_4567 & 32'h01FF_FFFF), "supervisor register over the bridge");
    reg_write(16'h1234, 16'd110, 32'h0000_8030, {5'd4, 5'd3, 5'd2, 5'd1, 5'd0}, status);

    // agent requests complete out of order, each with its own sequence number
    seq = 16'd111;
    for (i = 0; i < 4; i = i + 1) begin
      for (int b = 0; b < 38; b++) payload[b] = 8'(b + i);
      payload[0] = 8'd3;
      request(8'h05, 16'h1234, seq + i, 38);
    end
    seqs_seen = 0;
    for (i = 0; i < 4; i = i + 1) begin
      expect_frame(8'h85, 300_000, f);
      if (f >= 0) begin
        n = field16(f, 18) - seq;
        if (n >= 0 && n < 4 && field16(f, 20) == 0 && field16(f, 22) == 2
            && field16(f, 26) == (field16(f, 18) ^ 16'h5A5A))
          seqs_seen[n] = 1'b1;
      end
    end
    check(seqs_seen[3:0] == 4'b1111, "four installs answered with their own sequence and handle");
    check(ag_key[241:240] == 2'(8'd10) && ag_key[7:0] == 8'd40 && ag_tuple == 5'd3, "install key and tuple parsed");
    check(ag_mf == 16'h0506 && ag_action == 24'h07_0809, "install handle and action parsed");
    // a repeat of an install is answered from the cache
    request(8'h05, 16'h1234, seq + 1, 38);
    expect_response(8'h05, 16'h1234, seq + 1, 4'd0, "repeat of an install", f);
    check(f >= 0 && field16(f, 26) == ((seq + 1) ^ 16'h5A5A), "cached install handle");
    payload[0] = 8'd3; payload[1] = 8'd0; payload[2] = 8'hFF; payload[3] = 8'hFF;
    request(8'h06, 16'h1234, seq + 4, 35);
    expect_response(8'h06, 16'h1234, seq + 4, 4'd7, "removal of no entry", f);
    check(f >= 0 && field16(f, 22) == 16'd2, "removal response carries the handle");
    check(ag_key[241:240] == 2'(8'd7) && ag_key[7:0] == 8'd37, "removal key parsed");
    seq = seq + 5;

    // counter dump of three slots
    payload[0] = 8'h0F; payload[1] = 8'hFF; payload[2] = 8'd3;
    request(8'h07, 16'h1234, seq, 3);
    expect_response(8'h07, 16'h1234, seq, 4'd5, "counter dump past the end of a way", f);
    seq = seq + 1;
    payload[0] = 8'h08; payload[1] = 8'h05; payload[2] = 8'd3;
    request(8'h07, 16'h1234, seq, 3);
    expect_response(8'h07, 16'h1234, seq, 4'd0, "counter dump", f);
    if (f >= 0) begin
      check(field16(f, 22) == 16'd144 && frame_len[f] == 26 + 144, "dump length");
      n = 0;
      for (i = 0; i < 3; i = i + 1) begin
        g = 26 + 48 * i;
        if (field16(f, g + 46) == 16'h805 + i && frame_bytes[f % FRAMES][g + 31] == 8'(i % 2 == 0)
            && field16(f, g + 32) == 16'h0100 + 16'h805 + i && field32(f, g + 34) == 32'd7 * (32'h805 + i)
            && frame_bytes[f % FRAMES][g] == 8'h02 && frame_bytes[f % FRAMES][g + 38] == 8'h40
            && frame_bytes[f % FRAMES][g + 30] == 8'(8'h05 + i)
            && {frame_bytes[f % FRAMES][g + 43], field16(f, g + 44)} == 24'(3 * (12'h805 + i)))
          n = n + 1;
      end
      check(n == 3, "dump entries");
    end
    seq = seq + 1;

    // expiry records: sent in a batch, resent without acknowledgement, freed by it
    for (i = 0; i < 5; i = i + 1)
      make_record(16'h0700 + i, 32'd10 + i);
    expect_frame(8'h41, 300_000, f);
    check(f >= 0, "record frame sent");
    if (f >= 0) begin
      rec_first = field16(f, 26);
      check(field16(f, 22) == 16'd4 + 16'd48 * 5 && frame_bytes[f % FRAMES][28] == 8'd5, "five records in one frame");
      check(rec_first == 16'd0, "first record sequence");
      n = 0;
      for (i = 0; i < 5; i = i + 1) begin
        g = 30 + 48 * i;
        if (field16(f, g + 32) == 16'h0700 + i && field32(f, g + 34) == 32'd10 + i
            && frame_bytes[f % FRAMES][g + 31] == 8'd1 && frame_bytes[f % FRAMES][g + 30] == 8'(i)
            && frame_bytes[f % FRAMES][g + 42] == 8'((10 + i) * 64))
          n = n + 1;
      end
      check(n == 5, "record contents");
    end
    reg_write(16'h1234, seq, 32'h0000_0030, 32'd100, status);
    seq = seq + 1;
    expect_frame(8'h41, 400_000, f);
    check(f >= 0 && field16(f, 26) == 16'd0, "records sent again after the time-out");
    payload[0] = 8'd0; payload[1] = 8'd2;
    request(8'h0E, 16'h1234, 16'd0, 2);
    expect_frame(8'h41, 400_000, f);
    check(f >= 0 && field16(f, 26) == 16'd3 && frame_bytes[f % FRAMES][28] == 8'd2, "acknowledged records not sent again");
    payload[0] = 8'd0; payload[1] = 8'd4;
    request(8'h0E, 16'h1234, 16'd0, 2);
    reg_read(16'h1234, seq, 32'h0000_0040, value, status);
    check(value[24:16] == 9'd0, "all records freed");
    seq = seq + 1;

    // record buffer full: credits run out with five left, an acknowledgement brings them back
    reg_write(16'h1234, seq, 32'h0000_0030, 32'd60000, status);
    seq = seq + 1;
    taken = 0;
    while (rec_avail && taken < 300) begin
      @(posedge clk_core);
      ft_rec_take <= 1'b1;
      @(posedge clk_core);
      ft_rec_take <= 1'b0;
      @(posedge clk_core);
      taken = taken + 1;
    end
    check(taken == 251, $sformatf("credits until rec_avail falls: %0d", taken));
    @(posedge clk_core);
    age_valid <= 1'b1;
    age_mf    <= 16'h0042;
    repeat (20) @(posedge clk_core);
    check(!age_ready, "aged notice held back while the buffer is full");
    age_valid <= 1'b0;
    for (i = 0; i < 251; i = i + 1) begin
      @(posedge clk_core);
      exp_valid   <= 1'b1;
      exp_mf      <= 16'h1000 + i;
      exp_packets <= 32'd1;
      exp_bytes   <= 39'd60;
      exp_reason  <= 3'd0;
      @(posedge clk_core);
      exp_valid <= 1'b0;
      repeat (3) @(posedge clk_core);
    end
    n = 0;
    while (n < 251) begin
      expect_frame(8'h41, 300_000, f);
      if (f < 0) break;
      if (field16(f, 26) == 16'd5 + 16'(n))
        n = n + frame_bytes[f % FRAMES][28];
    end
    check(n == 251, $sformatf("251 records sent in order: %0d", n));
    check(!rec_avail, "rec_avail low while 251 records are held");
    reg_read(16'h1234, seq, 32'h0000_0040, value, status);
    check(value[24:16] == 9'd251, $sformatf("251 records held: %0d", value[24:16]));
    seq = seq + 1;
    payload[0] = 8'd0; payload[1] = 8'd200;
    request(8'h0E, 16'h1234, 16'd0, 2);
    repeat (200) @(posedge clk_core);
    check(rec_avail, "rec_avail back after acknowledgement");
    acknowledge_all(16'd255, "every record freed");
    check(dut.u_records.overrun == 1'b0, "no record overrun");

    // a record committed just before a batch is taken by the hold time goes
    // in a later batch, with no gap in the sequence. The second record of
    // each pair is moved one cycle further from the microsecond tick each time.
    reg_write(16'h1234, seq, 32'h0000_0034, 32'd1, status);
    seq = seq + 1;
    for (i = 0; i < 24; i = i + 1) begin
      if (i % 2 == 0) begin
        do @(posedge clk_core); while (!dut.tick_us);
      end else begin
        repeat (80 + i / 2) @(posedge clk_core);
      end
      exp_valid   <= 1'b1;
      exp_mf      <= 16'h2000 + i;
      exp_packets <= 32'd1;
      exp_bytes   <= 39'd60;
      exp_reason  <= 3'd2;
      @(posedge clk_core);
      exp_valid <= 1'b0;
      if (i % 2 == 1)
        repeat (400) @(posedge clk_core);
    end
    n = 0;
    seen = 0;
    while (n < 24) begin
      expect_frame(8'h41, 100_000, f);
      if (f < 0) break;
      if (field16(f, 26) != 16'd256 + 16'(n))
        seen = seen + 1;
      n = field16(f, 26) - 16'd256 + frame_bytes[f % FRAMES][28];
    end
    check(n == 24 && seen == 0, $sformatf("24 records sent in order: %0d, %0d gaps", n, seen));
    acknowledge_all(16'd279, "records near the tick freed");
    reg_write(16'h1234, seq, 32'h0000_0034, 32'd50, status);
    seq = seq + 1;

    reg_write(16'h1234, seq, 32'h0000_0030, 32'd2000, status);
    seq = seq + 1;

    // inject to ports 0 and 2, unchanged
    payload[0] = 8'b0000_0101;
    payload[1] = 8'd0;
    for (i = 0; i < 70; i = i + 1) payload[2 + i] = 8'(i * 3 + 1);
    request(8'h0F, 16'h1234, 16'd0, 72);
    next_frame(0, 100_000, f);
    next_frame(2, 100_000, g);
    n = 0;
    if (f >= 0 && g >= 0) begin
      for (i = 0; i < 70; i = i + 1)
        if (frame_bytes[f % FRAMES][i] == 8'(i * 3 + 1) && frame_bytes[g % FRAMES][i] == 8'(i * 3 + 1))
          n = n + 1;
      check(frame_len[f] == 70 && frame_len[g] == 70 && !frame_ctrl[f], "injected frame length and header");
    end
    check(n == 70, "injected frame unchanged at both ports");

    // MDIO through the bridge
    payload[0] = 8'd1; payload[1] = 8'd3; payload[2] = 8'd1; payload[3] = 8'd0; payload[4] = 0; payload[5] = 0;
    request(8'h09, 16'h1234, seq, 6);
    expect_response(8'h09, 16'h1234, seq, 4'd0, "MDIO read", f);
    check(f >= 0 && field16(f, 26) == 16'h7949, "MDIO read value");
    seq = seq + 1;
    payload[0] = 8'd0; payload[1] = 8'd1; payload[2] = 8'd4; payload[3] = 8'd1; payload[4] = 8'h05; payload[5] = 8'hE1;
    request(8'h09, 16'h1234, seq, 6);
    expect_response(8'h09, 16'h1234, seq, 4'd0, "MDIO write", f);
    check(phy_left.regs[32 + 4] == 16'h05E1, "MDIO write reached the PHY");
    seq = seq + 1;

    // port control
    payload[0] = 8'd2; payload[1] = 8'd2; payload[2] = 8'd1;
    request(8'h08, 16'h1234, seq, 3);
    expect_response(8'h08, 16'h1234, seq, 4'd0, "port control", f);
    check(phy_top.regs[0*32 + 4] == 16'h0101 && phy_top.regs[0*32 + 0] == 16'h1200, "port 2 forced to 100 Mb/s");
    seq = seq + 1;
    payload[0] = 8'd5;
    request(8'h08, 16'h1234, seq, 3);
    expect_response(8'h08, 16'h1234, seq, 4'd5, "port control of port 5", f);
    seq = seq + 1;

    // flash: protected erase, field program and read back
    payload[0] = 8'h00; payload[1] = 8'h20; payload[2] = 8'h00; payload[3] = 8'h00;
    request(8'h0A, 16'h1234, seq, 4);
    expect_response(8'h0A, 16'h1234, seq, 4'd6, "erase in the golden image", f);
    seq = seq + 1;
    payload[0] = 8'h00; payload[1] = 8'h3F; payload[2] = 8'hFF; payload[3] = 8'hF0;
    for (i = 0; i < 16; i = i + 1) payload[4 + i] = 8'(i);
    request(8'h0B, 16'h1234, seq, 20);
    expect_response(8'h0B, 16'h1234, seq, 4'd6, "program in the golden image", f);
    seq = seq + 1;
    check(flash.golden_writes == 0 && flash.erases == 0 && flash.programs == 0, "golden image untouched");
    payload[0] = 8'h00; payload[1] = 8'h45; payload[2] = 8'h00; payload[3] = 8'h00;
    request(8'h0A, 16'h1234, seq, 4);
    expect_response(8'h0A, 16'h1234, seq, 4'd0, "erase of a field block", f);
    seq = seq + 1;
    payload[0] = 8'h00; payload[1] = 8'h45; payload[2] = 8'h00; payload[3] = 8'h10;
    for (i = 0; i < 23; i = i + 1) payload[4 + i] = 8'(8'hC0 + i);
    do begin
      request(8'h0B, 16'h1234, seq, 27);
      expect_frame(8'h8B, 300_000, f);
      seq = seq + 1;
    end while (f >= 0 && field16(f, 20) == 16'd4);
    check(f >= 0 && field16(f, 20) == 16'd0, "program of a field page");
    repeat (2000) @(posedge clk_core);
    payload[0] = 8'h00; payload[1] = 8'h45; payload[2] = 8'h00; payload[3] = 8'h10; payload[4] = 0; payload[5] = 23;
    do begin
      request(8'h0C, 16'h1234, seq, 6);
      expect_frame(8'h8C, 300_000, f);
      seq = seq + 1;
    end while (f >= 0 && field16(f, 20) == 16'd4);
    n = 0;
    if (f >= 0 && field16(f, 22) == 16'd23)
      for (i = 0; i < 23; i = i + 1)
        if (frame_bytes[f % FRAMES][26 + i] == 8'(8'hC0 + i)) n = n + 1;
    check(n == 23, "flash read back");
    check(flash.golden_writes == 0, "golden image never written");

    // link event on a change
    link_up[3] = 1'b1;
    expect_frame(8'h42, 50_000, f);
    check(f >= 0 && frame_bytes[f % FRAMES][26] == 8'd3 && frame_bytes[f % FRAMES][27] == 8'd1, "link event on link up");

    // statistics: pulses on every unit, read back through registers
    for (i = 0; i < 300; i = i + 1) begin
      @(posedge clk_core);
      ing_stat     <= {$urandom, $urandom};
      ing_stat_len <= {$urandom, $urandom};
      eg_stat      <= $urandom;
      eg_stat_len  <= {$urandom, $urandom};
      ft_stat      <= $urandom;
      mf_stat      <= $urandom;
      arb_stat     <= $urandom;
    end
    @(posedge clk_core);
    ing_stat <= '0; eg_stat <= '0; ft_stat <= '0; mf_stat <= '0; arb_stat <= '0;
    repeat (300) @(posedge clk_core);
    n = 0;
    for (i = 0; i < 88; i = i + 1) begin
      if (i < 70 || i >= 78) begin
        reg_read(16'h1234, seq, 32'h1000 + 8 * i, value, status);
        seq = seq + 1;
        reg_read(16'h1234, seq, 32'h1004 + 8 * i, value2, status);
        seq = seq + 1;
        if ({value2, value} == 64'(stat_ref[i]))
          n = n + 1;
        else
          $display("counter %0d: %0d, expected %0d", i, {value2, value}, stat_ref[i]);
      end
    end
    check(n == 80, "statistics counters");

    // a restarted agent opens a new session with any sequence number
    request(8'h01, 16'h5678, 16'd7, 0);
    expect_response(8'h01, 16'h5678, 16'd7, 4'd0, "open by a restarted agent", f);
    reg_read(16'h5678, 16'd8, 32'h0000_0014, value, status);
    check(status == 0 && value == 32'd77, "new session executes in sequence");
    reg_read(16'h1234, seq, 32'h0000_0014, value, status);
    check(status == 2, "old session refused");
    request(8'h01, 16'h5678, 16'd7, 0);
    expect_response(8'h01, 16'h5678, 16'd7, 4'd0, "repeated open answered from the cache", f);
    reg_read(16'h5678, 16'd9, 32'h0000_0014, value, status);
    check(status == 0, "repeated open did not reset the sequence");

    // core reset: no response, a notice, the old session closed for good
    request(8'h10, 16'h5678, 16'd10, 0);
    ft_clear_busy = 1'b1;
    im_clear_busy = 1'b1;
    wait (rst_core);
    wait (!rst_core);
    repeat (100) @(posedge clk_core);
    ft_clear_busy = 1'b0;
    im_clear_busy = 1'b0;
    expect_frame(8'h43, 100_000, f);
    check(f >= 0 && field16(f, 16) == 16'd0, "reset notice after the core reset");
    n = 0;
    for (g = frames_out; g < frames_in; g = g + 1)
      if (frame_sink[g] == 4 && frame_bytes[g % FRAMES][15] == 8'h90) n = n + 1;
    check(n == 0, "core reset gave no response");
    check(cfg_punt_rate == 16'd90, "core registers back at reset values");
    reg_read(16'h5678, 16'd11, 32'h0000_0014, value, status);
    check(status == 9, "no session after a core reset");
    request(8'h01, 16'h5678, 16'd7, 0);
    expect_response(8'h01, 16'h5678, 16'd7, 4'd2, "late open of the closed session refused", f);
    request(8'h01, 16'h9ABC, 16'd300, 0);
    expect_response(8'h01, 16'h9ABC, 16'd300, 4'd0, "open after the core reset", f);
    reg_read(16'h9ABC, 16'd301, 32'h0000_0000, value, status);
    check(status == 0 && value == 32'h0001_0000, "identification register");

    $display("src_ctrl: %0d control and %0d injected frames, %0d words read with another control bit", ctrl_frames,
             plain_frames, ctrl_mismatches);
    check(ctrl_mismatches == 0 && ctrl_frames > 0 && plain_frames > 0,
          $sformatf("src_ctrl equals the control bit of the header for %0d control and %0d injected frames, %0d words differ",
                    ctrl_frames, plain_frames, ctrl_mismatches));

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "host_ctrl_tb failed");
    $finish;
  end

  initial begin
    #60_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "host_ctrl_tb timed out");
  end

endmodule
