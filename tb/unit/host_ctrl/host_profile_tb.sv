`timescale 1ns / 1ps

module host_profile_tb;

  import flatey_pkg::*;

  reg clk_core = 1'b0;
  always #5.556 clk_core = !clk_core;

  reg rst_core = 1'b1;
  longint cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // fabric toward host control
  reg         snk_valid = 1'b0;
  reg  [63:0] snk_data = '0;
  reg         snk_sof = 1'b0;
  reg         snk_last = 1'b0;
  wire        snk_room, snk_hungry;

  // fabric from host control
  wire [5:0]  src_head;
  wire [23:0] src_cell_words;
  wire [5:0]  src_cell_last;
  reg         fab_rd = 1'b0;
  reg  [2:0]  fab_rd_sink = '0;
  wire [63:0] src_data;
  wire        src_last;
  wire [3:0]  src_nbytes;

  // install manager and front table, idle
  wire        ag_valid, age_ready, rd_valid, rd_way;
  wire [1:0]  ag_op;
  wire [15:0] ag_seq, ag_seed, ag_mf;
  wire [4:0]  ag_tuple;
  wire        ag_active;
  wire [KEY_W-1:0] ag_key;
  wire [23:0] ag_action;
  wire [10:0] rd_index;
  reg         ft_clear_busy = 1'b1;
  reg         im_clear_busy = 1'b1;

  // expiry records
  reg         exp_valid = 1'b0;
  reg  [15:0] exp_mf = '0;
  wire        rec_avail;
  reg         ft_rec_take = 1'b0;

  // statistics pulses
  reg  [39:0] ing_stat = '0;
  reg  [54:0] ing_stat_len = '0;
  reg  [24:0] eg_stat = '0;
  reg  [54:0] eg_stat_len = '0;
  reg  [3:0]  ft_stat = '0;
  reg  [3:0]  mf_stat = '0;
  reg  [1:0]  arb_stat = '0;

  reg  [4:0]  link_up = 5'b11111;
  reg  [9:0]  port_speed = 10'b10_10_10_10_10;
  wire [47:0] cfg_card_mac, cfg_agent_mac;
  wire [15:0] cfg_punt_rate, cfg_punt_burst, cfg_sweep_interval;
  wire [7:0]  cfg_mf_age_passes, cfg_ctrl_share, cfg_start_words;
  wire [4:0]  cfg_port_enable;

  // register bridge, answered at once
  wire        br_req, br_we;
  wire [15:0] br_addr;
  wire [31:0] br_wdata;
  reg         br_ack = 1'b0;
  always @(posedge clk_core) br_ack <= br_req;

  // profile table and egress side
  wire         pw_valid;
  reg          pw_ready = 1'b0;
  wire [7:0]   pw_index;
  wire [143:0] pw_data;
  wire         pr_valid;
  wire [7:0]   pr_index;
  reg          pr_rd_valid = 1'b0;
  reg          pr_rd_word = 1'b0;
  reg  [71:0]  pr_rd_data = '0;
  reg          pf_clear_busy = 1'b1;
  wire         pf_fence;
  reg  [4:0]   fence_busy = '0;

  host_ctrl dut (
    .clk_core, .rst_core({HOST_RESETS{rst_core}}),
    .snk_valid, .snk_data, .snk_sof, .snk_last, .snk_nbytes(4'd8), .snk_src(3'd4), .snk_room, .snk_hungry,
    .src_head, .src_cell_words, .src_cell_last, .fab_rd, .fab_rd_sink, .src_data, .src_last, .src_nbytes,
    .ag_valid, .ag_ready(1'b0), .ag_op, .ag_seq, .ag_tuple, .ag_active, .ag_seed, .ag_key, .ag_action, .ag_mf,
    .agr_valid(1'b0), .agr_seq(16'd0), .agr_status(4'd0), .agr_mf(16'd0),
    .age_valid(1'b0), .age_ready, .age_mf(16'd0), .im_clear_busy,
    .rd_valid, .rd_ready(1'b0), .rd_way, .rd_index, .rdres_valid(1'b0), .rdres_way(1'b0), .rdres_index(11'd0),
    .rdres_entry_valid(1'b0), .rdres_key('0), .rdres_mf(16'd0), .rdres_action(24'd0), .rdres_packets(32'd0),
    .rdres_bytes(39'd0),
    .exp_valid, .exp_key({exp_mf, 226'd0}), .exp_mf, .exp_packets(32'd1), .exp_bytes(39'd64), .exp_reason(3'd0),
    .ft_clear_busy,
    .rec_avail, .ft_rec_take, .ft_rec_return(1'b0), .mf_rec_take(1'b0),
    .ing_stat, .ing_stat_len, .eg_stat, .eg_stat_len, .ft_stat, .mf_stat, .arb_stat,
    .link_up, .port_speed,
    .cfg_card_mac, .cfg_agent_mac, .cfg_punt_rate, .cfg_punt_burst, .cfg_sweep_interval,
    .cfg_mf_age_passes, .cfg_ctrl_share, .cfg_start_words, .cfg_port_enable,
    .br_req, .br_we, .br_addr, .br_wdata, .br_ack, .br_rdata(32'd0),
    .pw_valid, .pw_ready, .pw_index, .pw_data,
    .pr_valid, .pr_index, .pr_rd_valid, .pf_rd_word(pr_rd_word), .pf_rd_data(pr_rd_data),
    .pf_clear_busy, .pf_fence, .fence_busy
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

  // profile table stand-in
  reg [143:0] profiles [0:255];
  integer     write_hold = 0;
  integer     write_busy = 0;
  integer     writes = 0;
  longint     write_cycle = 0;
  reg         request_seen = 1'b0;
  reg  [7:0]  request_index = '0;
  reg         request_answered = 1'b0;
  integer     answer_wait = -1;
  reg         second_word = 1'b0;
  reg  [7:0]  answer_index = '0;

  always @(posedge clk_core) begin
    request_seen  <= pr_valid;
    request_index <= pr_index;
    pr_rd_valid   <= 1'b0;

    // other requesters share the data lines
    pr_rd_word <= 1'($urandom);
    pr_rd_data <= {8'($urandom), $urandom, $urandom};

    if (write_hold > 0)
      write_hold = write_hold - 1;
    if (pw_valid && pw_ready) begin
      profiles[pw_index] = pw_data;
      writes      = writes + 1;
      write_cycle = cycle;
      write_busy  = 2;
    end else if (write_busy > 0) begin
      write_busy = write_busy - 1;
    end
    pw_ready <= !rst_core && !pf_clear_busy && write_busy == 0 && write_hold == 0 && $urandom_range(0, 3) != 0;

    if (second_word) begin
      pr_rd_valid <= 1'b1;
      pr_rd_word  <= 1'b1;
      pr_rd_data  <= profiles[answer_index][71:0];
      second_word = 1'b0;
    end else if (request_seen && !request_answered && write_busy == 0) begin
      if (answer_wait < 0)
        answer_wait = $urandom_range(0, 10);
      if (answer_wait == 0) begin
        pr_rd_valid <= 1'b1;
        pr_rd_word  <= 1'b0;
        pr_rd_data  <= profiles[request_index][143:72];
        answer_index = request_index;
        second_word  = 1'b1;
        request_answered = 1'b1;
      end
      answer_wait = answer_wait - 1;
    end
    if (!request_seen)
      request_answered = 1'b0;
  end

  // profile write handshake: held stable while not taken
  reg         write_held = 1'b0;
  reg  [7:0]  held_write_index;
  reg [143:0] held_write_data;
  integer     write_unstable = 0;

  always @(posedge clk_core) begin
    if (write_held && (!pw_valid || pw_index != held_write_index || pw_data != held_write_data))
      write_unstable = write_unstable + 1;
    write_held       = pw_valid && !pw_ready;
    held_write_index = pw_index;
    held_write_data  = pw_data;
  end

  // profile read request: held with its index until the first word, low in the cycle after it
  reg        read_waiting = 1'b0;
  reg        first_word_before = 1'b0;
  reg  [7:0] held_read_index;
  integer    reads = 0;
  integer    read_dropped = 0;
  integer    read_moved = 0;
  integer    read_late = 0;
  bit        first_word;

  always @(posedge clk_core) begin
    first_word = pr_rd_valid && !pr_rd_word;
    if (!rst_core) begin
      if (first_word_before && pr_valid)
        read_late = read_late + 1;
      if (read_waiting && !pr_valid)
        read_dropped = read_dropped + 1;
      if (read_waiting && pr_valid && pr_index != held_read_index)
        read_moved = read_moved + 1;
      if (!read_waiting && pr_valid && !first_word_before) begin
        read_waiting    = 1'b1;
        held_read_index = pr_index;
        reads = reads + 1;
      end
    end
    if (first_word)
      read_waiting = 1'b0;
    first_word_before = first_word;
  end

  // egress units: fence_busy from the cycle after the fence for as long as each is told
  integer busy_cycles [0:4];
  integer busy_left   [0:4];
  integer fences = 0;
  integer fence_wide = 0;
  longint fence_cycle = 0;
  longint busy_clear_cycle = 0;
  reg     fence_before = 1'b0;
  reg     busy_pending = 1'b0;

  initial for (int p = 0; p < 5; p++) begin
    busy_cycles[p] = 0;
    busy_left[p]   = 0;
  end

  always @(posedge clk_core) begin
    if (pf_fence && fence_before)
      fence_wide = fence_wide + 1;
    if (pf_fence && !fence_before) begin
      fences = fences + 1;
      fence_cycle = cycle;
      busy_pending = 1'b1;
    end
    fence_before <= pf_fence;
    for (int p = 0; p < 5; p++) begin
      if (pf_fence && !fence_before)
        busy_left[p] = busy_cycles[p];
      else if (busy_left[p] > 0)
        busy_left[p] = busy_left[p] - 1;
      fence_busy[p] <= busy_left[p] > 0;
    end
    if (busy_pending && !pf_fence && fence_busy == 5'd0 && busy_left[0] + busy_left[1] + busy_left[2]
        + busy_left[3] + busy_left[4] == 0) begin
      busy_pending = 1'b0;
      busy_clear_cycle = cycle;
    end
  end

  // nothing reaches the agent, no request is executed, while a fence waits
  bit     fence_window = 1'b0;
  integer window_frames = 0;
  integer window_writes = 0;
  integer window_reads = 0;
  integer window_registers = 0;
  reg [15:0] window_punt_rate;

  always @(posedge clk_core) begin
    if (fence_window) begin
      if (src_head[4]) window_frames = window_frames + 1;
      if (pw_valid) window_writes = window_writes + 1;
      if (pr_valid) window_reads = window_reads + 1;
      if (cfg_punt_rate != window_punt_rate) window_registers = window_registers + 1;
    end
  end

  // outputs low in reset, looked at mid-cycle
  integer reset_outputs = 0;
  always @(negedge clk_core)
    if (rst_core && (pw_valid || pr_valid || pf_fence))
      reset_outputs = reset_outputs + 1;

  // fabric source side, one cell at a time with a gap after each
  localparam int FRAMES = 512;
  reg [7:0]  frame_bytes [0:FRAMES-1][0:1599];
  integer    frame_len   [0:FRAMES-1];
  integer    frame_sink  [0:FRAMES-1];
  longint    frame_cycle [0:FRAMES-1];
  integer    frames_in = 0;
  integer    frames_out = 0;

  integer    cell_left = 0;
  reg [2:0]  cell_sink = 0;
  reg [1:0]  cell_gap = 2'd0;
  reg [2:0]  pipe_sink [0:2];
  reg [2:0]  pipe_valid = 3'b000;
  integer    collect_pos [0:5];
  reg [63:0] header_word [0:5];
  reg [7:0]  build [0:5][0:1599];
  integer    sink;

  initial for (int d = 0; d < 6; d++) collect_pos[d] = -1;

  always @(posedge clk_core) begin
    fab_rd <= 1'b0;
    if (cell_left == 0 && cell_gap == 0 && !fab_rd) begin
      for (int k = 5; k >= 0; k--)
        if (src_head[k]) begin
          cell_sink = k;
          cell_left = src_cell_words[4*k +: 4];
        end
    end
    if (cell_left != 0) begin
      fab_rd      <= 1'b1;
      fab_rd_sink <= cell_sink;
      cell_left    = cell_left - 1;
      cell_gap    <= cell_left == 0 ? 2'd3 : 2'd0;
    end else if (cell_gap != 0) begin
      cell_gap <= cell_gap - 2'd1;
    end
  end

  always @(posedge clk_core) begin
    pipe_valid   <= {pipe_valid[1:0], fab_rd};
    pipe_sink[2] <= pipe_sink[1];
    pipe_sink[1] <= pipe_sink[0];
    pipe_sink[0] <= fab_rd_sink;
    if (pipe_valid[2]) begin
      sink = pipe_sink[2];
      if (collect_pos[sink] < 0) begin
        header_word[sink] = src_data;
        collect_pos[sink] = 0;
      end else begin
        for (int b = 0; b < 8; b++)
          if (collect_pos[sink] + b < 1600)
            build[sink][collect_pos[sink] + b] = src_data[8*b +: 8];
        collect_pos[sink] = collect_pos[sink] + 8;
      end
      if (src_last) begin
        frame_len[frames_in % FRAMES]   = header_word[sink][10:0];
        frame_sink[frames_in % FRAMES]  = sink;
        frame_cycle[frames_in % FRAMES] = cycle;
        for (int b = 0; b < 1600; b++)
          frame_bytes[frames_in % FRAMES][b] = build[sink][b];
        frames_in = frames_in + 1;
        collect_pos[sink] = -1;
      end
    end
  end

  function automatic [7:0] fbyte(input integer f, input integer at);
    return frame_bytes[f % FRAMES][at];
  endfunction

  function automatic [15:0] field16(input integer f, input integer at);
    return {frame_bytes[f % FRAMES][at], frame_bytes[f % FRAMES][at + 1]};
  endfunction

  function automatic [31:0] field32(input integer f, input integer at);
    return {field16(f, at), field16(f, at + 2)};
  endfunction

  // the next frame to the agent with this opcode; frames with other opcodes are passed over
  task automatic expect_frame(input [7:0] op, input integer limit_cycles, output integer f);
    longint start;
    start = cycle;
    f = -1;
    while (cycle - start < limit_cycles) begin
      while (frames_out < frames_in) begin
        frames_out = frames_out + 1;
        if (frame_sink[(frames_out - 1) % FRAMES] == 4 && fbyte(frames_out - 1, 15) == op) begin
          f = frames_out - 1;
          return;
        end
      end
      @(posedge clk_core);
    end
  endtask

  // fabric sink side
  localparam [47:0] CARD_MAC  = 48'h0200_0000_0001;
  localparam [47:0] AGENT_MAC = 48'h0200_0000_00AA;

  reg [7:0] tx_frame [0:1599];
  reg [7:0] payload  [0:1599];
  longint   sent_cycle;

  task automatic send_frame(input integer len);
    integer words;
    words = (len + 7) / 8;
    while (!snk_room) @(posedge clk_core);
    @(posedge clk_core);
    snk_valid <= 1'b1;
    snk_sof   <= 1'b1;
    snk_last  <= 1'b0;
    snk_data  <= {36'd0, 1'b1, 13'd0, 3'd4, 11'(len)};
    for (int w = 0; w < words; w++) begin
      @(posedge clk_core);
      snk_sof  <= 1'b0;
      snk_last <= w == words - 1;
      for (int b = 0; b < 8; b++)
        snk_data[8*b +: 8] <= tx_frame[8*w + b];
    end
    @(posedge clk_core);
    sent_cycle = cycle;
    snk_valid <= 1'b0;
    snk_last  <= 1'b0;
  endtask

  task automatic request(input [7:0] op, input [15:0] session, input [15:0] seq, input integer plen);
    integer len;
    for (int i = 0; i < 6; i++) begin
      tx_frame[i]     = CARD_MAC[47 - 8*i -: 8];
      tx_frame[6 + i] = AGENT_MAC[47 - 8*i -: 8];
    end
    tx_frame[12] = 8'h88;
    tx_frame[13] = 8'hB5;
    tx_frame[14] = 8'h01;
    tx_frame[15] = op;
    tx_frame[16] = session[15:8];
    tx_frame[17] = session[7:0];
    tx_frame[18] = seq[15:8];
    tx_frame[19] = seq[7:0];
    tx_frame[20] = 8'h00;
    tx_frame[21] = 8'h00;
    tx_frame[22] = 8'(plen >> 8);
    tx_frame[23] = 8'(plen);
    tx_frame[24] = 8'h00;
    tx_frame[25] = 8'h00;
    for (int i = 0; i < plen; i++)
      tx_frame[26 + i] = payload[i];
    len = 26 + plen;
    for (int i = len; i < 64; i++)
      tx_frame[i] = 8'h00;
    if (len < 60)
      len = 60;
    send_frame(len);
  endtask

  localparam [15:0] SESSION = 16'h2468;

  task automatic expect_response(input [7:0] op, input [15:0] seq, input [3:0] status, input integer plen,
                                 input string what, output integer f);
    expect_frame(op | 8'h80, 40_000, f);
    check(f >= 0, {what, ": response arrives"});
    if (f >= 0) begin
      check(field16(f, 16) == SESSION && field16(f, 18) == seq, {what, ": session and sequence"});
      check(field16(f, 20) == 16'(status), $sformatf("%s: status %0d, expected %0d", what, field16(f, 20), status));
      check(field16(f, 12) == 16'h88B5 && fbyte(f, 14) == 8'h01, {what, ": EtherType and version"});
      check(field16(f, 22) == 16'(plen), $sformatf("%s: payload length %0d, expected %0d", what,
                                                    field16(f, 22), plen));
    end
  endtask

  task automatic reg_access(input [15:0] seq, input bit write, input [31:0] addr, input [31:0] value_in,
                            output [31:0] value, output [3:0] status);
    integer f;
    payload[0] = addr[31:24]; payload[1] = addr[23:16]; payload[2] = addr[15:8]; payload[3] = addr[7:0];
    payload[4] = value_in[31:24]; payload[5] = value_in[23:16]; payload[6] = value_in[15:8];
    payload[7] = value_in[7:0];
    request(write ? 8'h03 : 8'h02, SESSION, seq, write ? 8 : 4);
    expect_frame(write ? 8'h83 : 8'h82, 40_000, f);
    value  = f >= 0 ? field32(f, 26) : 32'hDEAD_BEEF;
    status = f >= 0 ? 4'(field16(f, 20)) : 4'hF;
  endtask

  // profile bytes as placed on the request and in the table
  reg [143:0] profile;

  task automatic load_payload(input [7:0] index, input [143:0] value, input integer extra);
    payload[0] = index;
    payload[1] = 8'h00;
    for (int b = 0; b < 18; b++)
      payload[2 + b] = value[143 - 8*b -: 8];
    for (int b = 0; b < extra; b++)
      payload[20 + b] = 8'(8'hE0 + b);
  endtask

  function automatic [143:0] stored(input [143:0] value);
    stored = value;
    stored[143:142] = 2'b00;
    stored[7:0]     = 8'h00;
  endfunction

  function automatic [143:0] random_profile();
    return {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  endfunction

  function automatic [143:0] response_profile(input integer f);
    for (int b = 0; b < 18; b++)
      response_profile[143 - 8*b -: 8] = fbyte(f, 26 + b);
  endfunction

  // statistics reference
  longint stat_ref [0:92];
  reg     stats_on = 1'b0;

  always @(posedge clk_core) begin
    if (stats_on) begin
      for (int k = 0; k < 40; k++)
        if (ing_stat[k]) stat_ref[k] = stat_ref[k] + 1;
      for (int p = 0; p < 5; p++) begin
        for (int j = 0; j < 4; j++)
          if (eg_stat[5*p + j]) stat_ref[40 + 4*p + j] = stat_ref[40 + 4*p + j] + 1;
        if (eg_stat[5*p + 4]) stat_ref[88 + p] = stat_ref[88 + p] + 1;
        if (ing_stat[8*p]) stat_ref[78 + p] = stat_ref[78 + p] + ing_stat_len[11*p +: 11];
        if (eg_stat[5*p])  stat_ref[83 + p] = stat_ref[83 + p] + eg_stat_len[11*p +: 11];
      end
      for (int k = 0; k < 4; k++) begin
        if (ft_stat[k]) stat_ref[60 + k] = stat_ref[60 + k] + 1;
        if (mf_stat[k]) stat_ref[64 + k] = stat_ref[64 + k] + 1;
      end
      for (int k = 0; k < 2; k++)
        if (arb_stat[k]) stat_ref[68 + k] = stat_ref[68 + k] + 1;
    end
  end

  integer f, g, i, n, earlier;
  integer fence_response, write_response, profile_response, record_frame, link_frame;
  reg [31:0] value, value2;
  reg [3:0]  status;
  reg [15:0] seq;
  reg [15:0] read_seq, write_seq, short_seq, fence_seq;
  reg [143:0] first_read, expected;
  longint    start, transfer;

  initial begin
    for (i = 0; i < 256; i = i + 1)
      profiles[i] = random_profile();
    for (i = 0; i < 93; i = i + 1)
      stat_ref[i] = 0;

    // power-up: the reset notice waits for the profile table's clear pass
    repeat (20) @(posedge clk_core);
    rst_core <= 1'b0;
    repeat (100) @(posedge clk_core);
    ft_clear_busy <= 1'b0;
    im_clear_busy <= 1'b0;
    repeat (3000) @(posedge clk_core);
    check(frames_in == 0, "no reset notice while pf_clear_busy is high");
    pf_clear_busy <= 1'b0;
    expect_frame(8'h43, 2000, f);
    check(f >= 0 && field16(f, 16) == 16'd0, "reset notice once pf_clear_busy falls");

    request(8'h01, SESSION, 16'd10, 0);
    expect_response(8'h01, 16'd10, 4'd0, 2, "session open", f);
    for (i = 0; i < 5; i = i + 1)
      expect_frame(8'h42, 4000, f);
    seq = 16'd11;

    // profile write, taken late by the table
    profile = random_profile();
    profile[143:136] = 8'hFF;
    profile[7:0]     = 8'hA5;
    load_payload(8'h5A, profile, 0);
    earlier = writes;
    write_hold = 400;
    request(8'h11, SESSION, seq, 20);
    write_seq = seq;
    expect_response(8'h11, seq, 4'd0, 0, "profile write", f);
    seq = seq + 1;
    check(writes == earlier + 1, $sformatf("profile write made once: %0d", writes - earlier));
    check(profiles[8'h5A] == stored(profile), $sformatf("profile write data %h, expected %h",
                                                        profiles[8'h5A], stored(profile)));
    check(f >= 0 && writes == earlier + 1 && frame_cycle[f % FRAMES] > write_cycle,
          "profile write answered after the table took it");

    // payload longer than needed
    profile = random_profile();
    load_payload(8'h07, profile, 4);
    earlier = writes;
    request(8'h11, SESSION, seq, 24);
    expect_response(8'h11, seq, 4'd0, 0, "profile write with extra bytes", f);
    seq = seq + 1;
    check(writes == earlier + 1 && profiles[8'h07] == stored(profile), "profile write with extra bytes stored");

    // payload one byte short
    load_payload(8'h08, random_profile(), 0);
    expected = profiles[8'h08];
    earlier = writes;
    request(8'h11, SESSION, seq, 19);
    short_seq = seq;
    expect_response(8'h11, seq, 4'd5, 0, "profile write of 19 bytes", f);
    seq = seq + 1;
    check(writes == earlier && profiles[8'h08] == expected, "short profile write changes nothing");

    // profile read as answered by the table
    earlier = reads;
    payload[0] = 8'h5A;
    request(8'h12, SESSION, seq, 1);
    read_seq = seq;
    expect_response(8'h12, seq, 4'd0, 18, "profile read", f);
    seq = seq + 1;
    check(reads == earlier + 1 && held_read_index == 8'h5A, "profile read request with its index");
    first_read = profiles[8'h5A];
    check(f >= 0 && response_profile(f) == first_read, "profile read returns the stored bytes");

    earlier = reads;
    payload[0] = 8'hC3; payload[1] = 8'h11; payload[2] = 8'h22;
    request(8'h12, SESSION, seq, 3);
    expect_response(8'h12, seq, 4'd0, 18, "profile read with extra bytes", f);
    seq = seq + 1;
    check(reads == earlier + 1 && held_read_index == 8'hC3, "second profile read request");
    check(f >= 0 && response_profile(f) == profiles[8'hC3], "profile read of a profile the table already held");

    earlier = reads;
    request(8'h12, SESSION, seq, 0);
    expect_response(8'h12, seq, 4'd5, 0, "profile read with no index", f);
    seq = seq + 1;
    check(reads == earlier, "profile read with no index makes no request");

    // a read right behind a write of the same index returns the new profile
    profile = random_profile();
    load_payload(8'h11, profile, 0);
    write_hold = 300;
    request(8'h11, SESSION, seq, 20);
    payload[0] = 8'h11;
    request(8'h12, SESSION, seq + 1, 1);
    expect_response(8'h11, seq, 4'd0, 0, "write ahead of a read", f);
    expect_response(8'h12, seq + 1, 4'd0, 18, "read behind a write", f);
    check(f >= 0 && response_profile(f) == stored(profile), "read behind a write returns the new profile");
    seq = seq + 2;

    // repeats are answered from the replay cache
    profile = random_profile();
    load_payload(8'h5A, profile, 0);
    request(8'h11, SESSION, seq, 20);
    expect_response(8'h11, seq, 4'd0, 0, "second write of profile 5A", f);
    seq = seq + 1;
    earlier = reads;
    payload[0] = 8'h5A;
    request(8'h12, SESSION, read_seq, 1);
    expect_response(8'h12, read_seq, 4'd0, 18, "repeat of a profile read", f);
    // a repeated read is read again, like a counter dump
    check(f >= 0 && response_profile(f) == stored(profile), "repeated read returns the profile as it is at the repeat");
    check(reads == earlier + 1, "repeated read executed again");
    earlier = writes;
    load_payload(8'h5A, random_profile(), 0);
    request(8'h11, SESSION, write_seq, 20);
    expect_response(8'h11, write_seq, 4'd0, 0, "repeat of a profile write", f);
    check(writes == earlier && profiles[8'h5A] == stored(profile), "repeated write not executed");
    load_payload(8'h08, random_profile(), 0);
    request(8'h11, SESSION, short_seq, 20);
    expect_response(8'h11, short_seq, 4'd5, 0, "repeat of a short profile write", f);
    check(writes == earlier, "repeat of a short write not executed");
    check(write_unstable == 0, "profile write held stable until taken");
    check(read_dropped == 0 && read_moved == 0, "profile read request held with its index until answered");
    check(read_late == 0, "profile read request low in the cycle after the first word");

    // fence: marked frames on every port but port 1, port 4 last to finish
    repeat (200) @(posedge clk_core);
    busy_cycles[0] = 300;
    busy_cycles[1] = 0;
    busy_cycles[2] = 9000;
    busy_cycles[3] = 1;
    busy_cycles[4] = 12000;
    window_punt_rate = cfg_punt_rate;
    earlier = fences;
    g = frames_in;
    fence_window = 1'b1;
    request(8'h13, SESSION, seq, 0);
    fence_seq = seq;
    start = sent_cycle;
    link_up[1] <= 1'b0;
    payload[0] = 8'h00; payload[1] = 8'h00; payload[2] = 8'h00; payload[3] = 8'h14;
    payload[4] = 8'h00; payload[5] = 8'h00; payload[6] = 8'h01; payload[7] = 8'h23;
    request(8'h03, SESSION, seq + 1, 8);
    while (fences == earlier && cycle - start < 4000) @(posedge clk_core);
    check(fences == earlier + 1, "fence pulse given");
    check(fence_cycle - start >= 2048, $sformatf("fence pulse %0d cycles after the request", fence_cycle - start));
    check(fence_cycle - start <= 2048 + 512, $sformatf("fence pulse within 2560 cycles: %0d",
                                                       fence_cycle - start));
    profile = random_profile();
    load_payload(8'h30, profile, 0);
    request(8'h11, SESSION, seq + 2, 20);
    while (!rec_avail) @(posedge clk_core);
    @(posedge clk_core);
    ft_rec_take <= 1'b1;
    @(posedge clk_core);
    ft_rec_take <= 1'b0;
    repeat (3) @(posedge clk_core);
    exp_valid <= 1'b1;
    exp_mf    <= 16'h0777;
    @(posedge clk_core);
    exp_valid <= 1'b0;
    while (busy_pending) @(posedge clk_core);
    fence_window = 1'b0;
    check(busy_clear_cycle - fence_cycle > 12000, "fence_busy held as told");
    check(window_frames == 0, $sformatf("nothing to the agent while the fence waits: %0d cycles", window_frames));
    check(window_writes == 0 && window_reads == 0, "no profile request while the fence waits");
    check(window_registers == 0, "no register write while the fence waits");
    check(fence_wide == 0 && fences == earlier + 1, "one fence pulse of one cycle");
    repeat (12000) @(posedge clk_core);
    fence_response = -1; write_response = -1; profile_response = -1; record_frame = -1; link_frame = -1;
    for (n = g; n < frames_in; n = n + 1) begin
      if (frame_sink[n % FRAMES] != 4) continue;
      case (fbyte(n, 15))
        8'h93: if (fence_response < 0 && field16(n, 18) == fence_seq && field16(n, 20) == 0
                   && field16(n, 22) == 0) fence_response = n;
        8'h83: if (write_response < 0 && field16(n, 18) == fence_seq + 1 && field16(n, 20) == 0)
                 write_response = n;
        8'h91: if (profile_response < 0 && field16(n, 18) == fence_seq + 2 && field16(n, 20) == 0)
                 profile_response = n;
        8'h41: if (record_frame < 0) record_frame = n;
        8'h42: if (link_frame < 0 && fbyte(n, 26) == 8'd1 && fbyte(n, 27) == 8'd0) link_frame = n;
        default: ;
      endcase
    end
    frames_out = frames_in;
    check(fence_response >= 0, "fence answered with status 0");
    check(fence_response >= 0 && frame_cycle[fence_response % FRAMES] > busy_clear_cycle,
          "fence answered after every fence_busy fell");
    check(write_response > fence_response && profile_response > write_response,
          "requests behind the fence executed after its response, in order");
    check(cfg_punt_rate == 16'h0123, "register write behind the fence made");
    check(profiles[8'h30] == stored(profile), "profile write behind the fence made");
    check(record_frame >= 0 && link_frame >= 0, "record and link event sent after the fence");
    seq = seq + 3;

    // a repeat of the fence waits for nothing
    earlier = fences;
    request(8'h13, SESSION, fence_seq, 0);
    start = sent_cycle;
    expect_response(8'h13, fence_seq, 4'd0, 0, "repeat of a fence", f);
    check(fences == earlier, "repeated fence not executed");
    check(f >= 0 && frame_cycle[f % FRAMES] - start < 1000, "repeated fence answered at once");

    // fence with no frame marked, then one where port 0 finishes last
    for (i = 0; i < 5; i = i + 1) busy_cycles[i] = 0;
    earlier = fences;
    request(8'h13, SESSION, seq, 0);
    start = sent_cycle;
    expect_response(8'h13, seq, 4'd0, 0, "fence with nothing queued", f);
    check(fences == earlier + 1 && fence_cycle - start >= 2048, "second fence pulse after 2048 cycles");
    check(f >= 0 && frame_cycle[f % FRAMES] - fence_cycle < 200, "fence with nothing queued answered soon");
    seq = seq + 1;
    busy_cycles[0] = 5000;
    busy_cycles[3] = 20;
    request(8'h13, SESSION, seq, 0);
    expect_response(8'h13, seq, 4'd0, 0, "fence with port 0 last", f);
    check(f >= 0 && frame_cycle[f % FRAMES] > busy_clear_cycle && busy_clear_cycle - fence_cycle > 5000,
          "fence answered after port 0 finished");
    check(fence_wide == 0, "fence pulses one cycle wide");
    seq = seq + 1;

    // statistics with the 25-bit egress vector
    link_up[1] <= 1'b1;
    expect_frame(8'h42, 4000, f);
    stats_on = 1'b1;
    for (i = 0; i < 400; i = i + 1) begin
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
    stats_on = 1'b0;
    for (i = 0; i < 93; i = i + 1) begin
      if (i >= 70 && i < 78)
        continue;
      reg_access(seq, 1'b0, 32'h1000 + 8 * i, 32'd0, value, status);
      reg_access(seq + 1, 1'b0, 32'h1004 + 8 * i, 32'd0, value2, status);
      seq = seq + 2;
      check({value2, value} == 64'(stat_ref[i]), $sformatf("counter %0d: %0d, expected %0d", i, {value2, value},
                                                          stat_ref[i]));
    end

    // core reset with a profile write waiting; the notice again waits for the profile table
    load_payload(8'h40, random_profile(), 0);
    write_hold = 1_000_000;
    request(8'h11, SESSION, seq, 20);
    while (!pw_valid) @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    frames_out = frames_in;
    g = frames_in;
    rst_core <= 1'b1;
    pf_clear_busy <= 1'b1;
    repeat (20) @(posedge clk_core);
    rst_core <= 1'b0;
    write_hold = 0;
    repeat (5000) @(posedge clk_core);
    n = 0;
    for (i = g; i < frames_in; i = i + 1)
      if (fbyte(i, 15) == 8'h43) n = n + 1;
    check(n == 0, "no reset notice after a core reset while pf_clear_busy is high");
    frames_out = frames_in;
    pf_clear_busy <= 1'b0;
    expect_frame(8'h43, 2000, f);
    check(f >= 0, "reset notice once the profile table's clear pass ends");
    check(reset_outputs == 0, "profile and fence outputs low in reset");

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "host_profile_tb failed");
    $finish;
  end

  initial begin
    #40_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "host_profile_tb timed out");
  end

endmodule
