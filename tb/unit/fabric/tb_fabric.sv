`timescale 1ns/1ps
module tb_fabric;
  import flatey_pkg::*;
  localparam int N = 6;
  localparam int QCAP = 1536;

  logic clk = 0, rst = 1;
  always #5 clk = ~clk;

  logic [6*N-1:0]  src_head = 0;
  logic [N-1:0]    src_ctrl = 0;
  logic [24*N-1:0] src_cell_words = 0;
  logic [6*N-1:0]  src_cell_last = 0;
  logic [N-1:0]    fab_rd;
  logic [2:0]      fab_rd_sink;
  logic [64*N-1:0] src_data = 0;
  logic [N-1:0]    src_last = 0;
  logic [4*N-1:0]  src_nbytes = 0;
  logic [N-1:0]    snk_valid;
  logic [63:0]     snk_data;
  logic            snk_sof, snk_last;
  logic [3:0]      snk_nbytes;
  logic [2:0]      snk_src;
  logic [N-1:0]    snk_room = 0, snk_hungry = 0;
  logic [N-1:0]    snk_room_new, snk_room_new_ctrl;

  // every sink of this bench has a single queue, except in the directed test
  // of the room flags, which drives all three flags of sink 4 itself
  bit directed = 0;
  logic room_drive = 1, room_new_drive = 1, room_new_ctrl_drive = 1;
  assign snk_room_new      = directed ? {1'b1, room_new_drive, 4'hf} : snk_room;
  assign snk_room_new_ctrl = directed ? {1'b1, room_new_ctrl_drive, 4'hf} : snk_room;

  fabric dut (.*);

  int errors = 0, cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  task automatic fail(input string msg);
    errors++;
    if (errors < 30) $display("FAIL %0d: %s", cycle, msg);
  endtask

  // source state: frames queued per (source, sink) as lengths in bytes
  int q_buf [N][N][1024];
  int q_rd [N][N];
  int q_wr [N][N];
  function automatic int q_size(input int s, input int d);
    return q_wr[s][d] - q_rd[s][d];
  endfunction
  function automatic int q_front(input int s, input int d);
    return q_buf[s][d][q_rd[s][d] % 1024];
  endfunction
  function automatic void q_push(input int s, input int d, input int len);
    q_buf[s][d][q_wr[s][d] % 1024] = len;
    q_wr[s][d]++;
  endfunction
  int q_seq [N][N];       // sequence number of the head frame
  int q_pos [N][N];       // words of the head frame already read
  int cell_snk [N], cell_left [N];
  // largest next cell per pair; below eight only in the short cell runs
  int cell_cap [N][N];
  bit short_cells = 0;
  // the last nine words of a frame go as one cell, as the ingress sends them
  bit merge_tail = 1;
  // cycles for which a sink's fields stay stale after its cell
  int cool [N][N];
  int pipe_src_valid [N][3];
  logic [63:0] pipe_word [N][3];
  logic pipe_lastw [N][3];
  logic [3:0] pipe_nb [N][3];
  // statistics
  int words_moved = 0, cells = 0, read_cycles = 0;
  int head_since [N][N];  // cell count when a frame for an idle sink appeared at the head
  int max_wait = 0, waits = 0;
  int wait_hist [16];
  bit measure_wait [N][N];

  function automatic int frame_words(input int len);
    return 1 + (len + 7) / 8;
  endfunction

  function automatic int next_cell(input int s, input int d, input int left);
    if (merge_tail && cell_cap[s][d] == 8 && left == 9) return 9;
    return left >= cell_cap[s][d] ? cell_cap[s][d] : left;
  endfunction

  function automatic logic [63:0] word_of(input int s, input int d, input int seq, input int pos, input int len);
    if (pos == 0) return {36'd0, 1'b0, 8'd0, 1'b0, 3'd0, 1'b0, 3'(s), 11'(len)};
    return {8'ha5, 4'(s), 4'(d), 16'(seq), 16'(pos), 16'(len)};
  endfunction

  // drive the source side
  task automatic drive_sources();
    for (int s = 0; s < N; s++) begin
      for (int d = 0; d < N; d++) begin
        int left;
        if (cool[s][d] > 0) begin
          // stale fields for the sink in the two cycles after its cell, as
          // the contract allows
          src_head[6*s + d] = $urandom_range(0, 1);
          src_cell_words[24*s + 4*d +: 4] = 4'($urandom_range(0, 15));
          src_cell_last[6*s + d] = $urandom_range(0, 1);
        end else if (q_size(s, d) > 0) begin
          left = frame_words(q_front(s, d)) - q_pos[s][d];
          src_head[6*s + d] = 1;
          src_cell_words[24*s + 4*d +: 4] = 4'(next_cell(s, d, left));
          src_cell_last[6*s + d] = next_cell(s, d, left) == left;
        end else begin
          src_head[6*s + d] = 0;
          src_cell_words[24*s + 4*d +: 4] = 0;
          src_cell_last[6*s + d] = 0;
        end
      end
      src_data[64*s +: 64] = pipe_src_valid[s][2] ? pipe_word[s][2] : 64'hx;
      src_last[s] = pipe_lastw[s][2];
      src_nbytes[4*s +: 4] = pipe_nb[s][2];
    end
  endtask

  // react to reads seen at the clock edge
  task automatic take_reads(input logic [N-1:0] rd, input logic [2:0] sink);
    for (int s = 0; s < N; s++) begin
      pipe_src_valid[s][2] = pipe_src_valid[s][1];
      pipe_word[s][2] = pipe_word[s][1];
      pipe_lastw[s][2] = pipe_lastw[s][1];
      pipe_nb[s][2] = pipe_nb[s][1];
      pipe_src_valid[s][1] = pipe_src_valid[s][0];
      pipe_word[s][1] = pipe_word[s][0];
      pipe_lastw[s][1] = pipe_lastw[s][0];
      pipe_nb[s][1] = pipe_nb[s][0];
      pipe_src_valid[s][0] = 0;
    end
    for (int s = 0; s < N; s++) begin
      bit was_cool;
      was_cool = cool[s][sink] > 0;
      for (int d = 0; d < N; d++) if (cool[s][d] > 0) cool[s][d]--;
      if (rd[s]) begin
        int d, len, w;
        d = sink;
        read_cycles++;
        if (was_cool) fail($sformatf("read of source %0d sink %0d within two cycles after its cell", s, d));
        if (q_size(s, d) == 0) begin
          fail($sformatf("read of source %0d sink %0d with no frame", s, d));
          continue;
        end
        len = q_front(s, d);
        w = frame_words(len);
        if (cell_left[s] == 0) begin
          if (directed && d == 4) check_grant(s, q_pos[s][d] == 0);
          cell_left[s] = next_cell(s, d, w - q_pos[s][d]);
          cell_snk[s] = d;
          cells++;
          if (measure_wait[s][d] && q_pos[s][d] == 0) begin
            int wait_cells;
            wait_cells = cells - 1 - head_since[s][d];
            waits++;
            if (wait_cells > max_wait) max_wait = wait_cells;
            if (wait_cells < 16) wait_hist[wait_cells]++;
            measure_wait[s][d] = 0;
          end
        end else if (cell_snk[s] != d) fail($sformatf("source %0d switched sink inside a cell", s));
        pipe_src_valid[s][0] = 1;
        pipe_word[s][0] = word_of(s, d, q_seq[s][d], q_pos[s][d], len);
        pipe_lastw[s][0] = q_pos[s][d] == w - 1;
        pipe_nb[s][0] = 4'(((len - 1) % 8) + 1);
        q_pos[s][d]++;
        cell_left[s]--;
        if (cell_left[s] == 0) begin
          cool[s][d] = 2;
          cell_cap[s][d] = short_cells ? $urandom_range(1, 8) : 8;
        end
        if (q_pos[s][d] == w) begin
          q_rd[s][d]++;
          q_seq[s][d]++;
          q_pos[s][d] = 0;
        end
      end else if (cell_left[s] != 0) fail($sformatf("source %0d cell broken off", s));
    end
  endtask

  // sinks: frames in order per source, never interleaved, drained at a set rate
  int rx_lock [N];
  int rx_pos [N];
  int rx_len [N];
  int rx_expect_seq [N][N];
  int fill [N];
  int held_buf [N][64];    // words held per queued frame
  int total_buf [N][64];
  int fq_rd [N];
  int fq_wr [N];
  int sent_of_head [N];
  real drain_rate [N];
  real drain_acc [N];
  int sink_frames [N];
  // cycles since the head frame of the queue reached the wire side
  int head_age [N];
  // the egress raises hungry six cycles after the header word reaches it
  int hungry_delay = 6;
  // longest wait between two words of one frame, and frame starts, per sink
  int last_word_at [N];
  int max_gap [N];
  int frame_starts [N];
  int last_start_at [N];
  int max_start_gap [N];

  task automatic sink_word(input int d);
    int s;
    s = snk_src;
    words_moved++;
    if (rx_lock[d] < 0) begin
      if (frame_starts[d] > 0 && cycle - last_start_at[d] > max_start_gap[d])
        max_start_gap[d] = cycle - last_start_at[d];
      frame_starts[d]++;
      last_start_at[d] = cycle;
      if (!snk_sof) fail($sformatf("sink %0d frame without start", d));
      rx_lock[d] = s;
      rx_pos[d] = 0;
      rx_len[d] = snk_data[10:0];
      if (snk_data[13:11] != 3'(s)) fail("header source field");
      held_buf[d][fq_wr[d] % 64] = 0;
      total_buf[d][fq_wr[d] % 64] = frame_words(rx_len[d]);
      fq_wr[d]++;
    end else begin
      if (snk_sof) fail($sformatf("sink %0d start inside a frame", d));
      if (cycle - last_word_at[d] > max_gap[d]) max_gap[d] = cycle - last_word_at[d];
      if (s != rx_lock[d]) fail($sformatf("sink %0d interleaved sources %0d and %0d", d, rx_lock[d], s));
      if (snk_data !== word_of(s, d, rx_expect_seq[s][d], rx_pos[d], rx_len[d]))
        fail($sformatf("sink %0d data from %0d seq %0d word %0d", d, s, rx_expect_seq[s][d], rx_pos[d]));
    end
    if (egress_delay == 0)
      held_buf[d][(fq_wr[d] - 1) % 64]++;
    else
      arrive_frame[d][0] = fq_wr[d] - 1;
    last_word_at[d] = cycle;
    fill[d]++;
    if (fill[d] > QCAP) fail($sformatf("sink %0d overflow", d));
    rx_pos[d]++;
    if (snk_last != (rx_pos[d] == frame_words(rx_len[d]))) fail($sformatf("sink %0d last flag at word %0d", d, rx_pos[d]));
    if (snk_last) begin
      if (snk_nbytes != 4'(((rx_len[d] - 1) % 8) + 1)) fail("nbytes");
      rx_expect_seq[s][d]++;
      rx_lock[d] = -1;
      sink_frames[d]++;
    end
  endtask

  // words reach the wire side of a sink egress_delay cycles after the fabric
  // wrote them, as the output queue read and the framing pipeline take
  bit check_underrun = 0;
  int egress_delay = 0;
  int underruns = 0;
  bit underrun_seen [N];
  int arrive_frame [N][16];

  task automatic delay_arrivals();
    for (int d = 0; d < N; d++) begin
      if (egress_delay > 0 && arrive_frame[d][egress_delay - 1] >= 0)
        held_buf[d][arrive_frame[d][egress_delay - 1] % 64]++;
      for (int i = 15; i > 0; i--)
        arrive_frame[d][i] = arrive_frame[d][i - 1];
      arrive_frame[d][0] = -1;
    end
  endtask

  task automatic drain_sinks();
    for (int d = 0; d < N; d++) begin
      bit sending;
      drain_acc[d] += drain_rate[d];
      while (drain_acc[d] >= 1.0 && (fq_wr[d] - fq_rd[d]) > 0) begin
        // a frame starts on the wire once eight words or all of it are queued
        if (sent_of_head[d] == 0 && held_buf[d][fq_rd[d] % 64] < 8 && held_buf[d][fq_rd[d] % 64] < total_buf[d][fq_rd[d] % 64]) break;
        if (sent_of_head[d] >= held_buf[d][fq_rd[d] % 64]) begin
          // the wire wants a word of a started frame that has not come
          if (check_underrun && sent_of_head[d] > 0 && !underrun_seen[d]) begin
            underruns++;
            underrun_seen[d] = 1;
            fail($sformatf("sink %0d ran dry %0d words into a frame of %0d", d, sent_of_head[d], total_buf[d][fq_rd[d] % 64]));
          end
          break;
        end
        drain_acc[d] -= 1.0;
        sent_of_head[d]++;
        fill[d]--;
        if (sent_of_head[d] == total_buf[d][fq_rd[d] % 64]) begin
          fq_rd[d]++;
          sent_of_head[d] = 0;
          underrun_seen[d] = 0;
          head_age[d] = 0;
        end
      end
      if (drain_acc[d] > 1.0) drain_acc[d] = 1.0;
      // hungry from the fetch of the head frame's header, before its start
      sending = (fq_wr[d] - fq_rd[d]) > 0 && held_buf[d][fq_rd[d] % 64] > 0;
      if (sending) head_age[d]++;
      snk_hungry[d] = sending && head_age[d] > hungry_delay &&
                      held_buf[d][fq_rd[d] % 64] - sent_of_head[d] < 16 &&
                      held_buf[d][fq_rd[d] % 64] < total_buf[d][fq_rd[d] % 64];
      snk_room[d] = QCAP - fill[d] >= 40;
    end
    if (directed) snk_room[4] = room_drive;
  endtask

  logic [N-1:0] rd_sample;
  logic [2:0] sink_sample;
  always @(posedge clk) begin
    rd_sample = fab_rd;
    sink_sample = fab_rd_sink;
    #1;
    if (!rst) begin
      delay_arrivals();
      for (int d = 0; d < N; d++) if (snk_valid[d]) sink_word(d);
      take_reads(rd_sample, sink_sample);
      drain_sinks();
    end
    drive_sources();
    // note frames that reach the head for an idle sink
    for (int s = 0; s < N; s++)
      for (int d = 0; d < N; d++)
        if (q_size(s, d) > 0 && q_pos[s][d] == 0 && !measure_wait[s][d] && watch[s][d]) begin
          measure_wait[s][d] = 1;
          head_since[s][d] = cells;
          watch[s][d] = 0;
        end
  end
  bit watch [N][N];

  // stage two holds a pick for a sink that another source has locked in the
  // meantime; the sink must be held out of the grant until it is fresh
  int stale_rounds = 0;
  always @(negedge clk)
    if (!rst)
      for (int k = 0; k < N; k++)
        for (int s = 0; s < N; s++)
          if (dut.sink_request[k] && dut.lock_valid[k] && dut.sink_src_hot[k][s] && !dut.owned[s][k])
            stale_rounds++;

  task automatic reset_state();
    for (int s = 0; s < N; s++) begin
      cell_left[s] = 0;
      for (int i = 0; i < 3; i++) begin
        pipe_src_valid[s][i] = 0;
        pipe_lastw[s][i] = 0;
      end
      for (int d = 0; d < N; d++) begin
        q_rd[s][d] = 0; q_wr[s][d] = 0; q_seq[s][d] = 0; q_pos[s][d] = 0;
        cell_cap[s][d] = short_cells ? $urandom_range(1, 8) : 8;
        rx_expect_seq[s][d] = 0; measure_wait[s][d] = 0; watch[s][d] = 0; cool[s][d] = 0;
      end
    end
    for (int d = 0; d < N; d++) begin
      rx_lock[d] = -1; fill[d] = 0; fq_rd[d] = 0; fq_wr[d] = 0;
      sent_of_head[d] = 0; drain_rate[d] = 1.0; drain_acc[d] = 0; sink_frames[d] = 0;
      underrun_seen[d] = 0; head_age[d] = 0; max_gap[d] = 0; frame_starts[d] = 0; max_start_gap[d] = 0;
      for (int i = 0; i < 16; i++) arrive_frame[d][i] = -1;
    end
  endtask

  // Directed test of the room flags on sink 4. A flag counts as low for a
  // grant when it has been low for the last eight cycles, which covers the
  // fabric's registers between a flag and the read that it admits; grants
  // within eight cycles of a change are not judged.
  localparam int SETTLE = 8;
  int low_for [3];
  int judged [3];
  int opened [N];
  always @(posedge clk) begin
    low_for[0] = room_drive ? 0 : low_for[0] + 1;
    low_for[1] = room_new_drive ? 0 : low_for[1] + 1;
    low_for[2] = room_new_ctrl_drive ? 0 : low_for[2] + 1;
  end

  task automatic check_grant(input int s, input bit first);
    int flag;
    string name, kind;
    flag = !first ? 0 : src_ctrl[s] ? 2 : 1;
    if (flag == 0) name = "snk_room";
    else if (flag == 1) name = "snk_room_new";
    else name = "snk_room_new_ctrl";
    if (first) kind = "first";
    else kind = "continuing";
    if (first) opened[s]++;
    if (low_for[flag] >= SETTLE)
      fail($sformatf("source %0d (src_ctrl %b) granted a %s cell on sink 4 with %s low for %0d cycles",
                     s, src_ctrl[s], kind, name, low_for[flag]));
    else if (low_for[flag] == 0)
      judged[flag]++;
  endtask

  // sink 4 takes control frames from source 5 and ordinary frames from
  // source 1, each kind only on its own flag, and continuing cells on
  // snk_room alone
  task automatic set_flags(input bit room, input bit room_new, input bit room_new_ctrl);
    #1;
    room_drive = room;
    room_new_drive = room_new;
    room_new_ctrl_drive = room_new_ctrl;
  endtask

  task automatic room_flags();
    int ctrl0, plain0, frames0;
    reset_state();
    for (int i = 0; i < 3; i++) judged[i] = 0;
    directed = 1;
    src_ctrl = 6'b100000;
    set_flags(1, 0, 1);
    repeat (20) @(posedge clk);
    for (int k = 0; k < 3; k++) begin
      q_push(5, 4, 200);
      q_push(1, 4, 200);
    end
    repeat (1500) @(posedge clk);
    if (opened[5] != 3 || opened[1] != 0)
      fail($sformatf("new frame flag of the control kind alone: %0d of 3 control frames and %0d ordinary frames opened",
                     opened[5], opened[1]));

    ctrl0 = opened[5];
    set_flags(1, 1, 0);
    repeat (20) @(posedge clk);
    for (int k = 0; k < 3; k++) q_push(5, 4, 200);
    repeat (1500) @(posedge clk);
    if (opened[1] != 3 || opened[5] != ctrl0)
      fail($sformatf("new frame flag of the ordinary kind alone: %0d of 3 ordinary frames and %0d control frames opened",
                     opened[1], opened[5] - ctrl0));

    // a control frame opens, then waits for snk_room for its second cell
    set_flags(0, 1, 0);
    repeat (20) @(posedge clk);
    frames0 = sink_frames[4];
    set_flags(0, 1, 1);
    repeat (1000) @(posedge clk);
    if (opened[5] != ctrl0 + 1 || rx_lock[4] != 5 || rx_pos[4] != 8)
      fail($sformatf("continuing cells with snk_room low: %0d control frames opened, sink 4 holds word %0d of a frame from %0d",
                     opened[5] - ctrl0, rx_pos[4], rx_lock[4]));
    set_flags(1, 1, 1);
    plain0 = opened[1];
    for (int k = 0; k < 3; k++) q_push(1, 4, 1514);
    idle_wait();
    if (sink_frames[4] - frames0 != 6 || opened[1] - plain0 != 3)
      fail($sformatf("room flags up again: %0d frames to sink 4, expected 6", sink_frames[4] - frames0));
    $display("room flags: sink 4 took %0d control and %0d ordinary frames, %0d first and %0d continuing cells judged with their flag high",
             opened[5], opened[1], judged[1] + judged[2], judged[0]);
    if (judged[0] == 0 || judged[1] == 0 || judged[2] == 0) fail("room flags: a flag was never judged while high");
    directed = 0;
    src_ctrl = '0;
  endtask

  task automatic idle_wait();
    int busy;
    do begin
      @(posedge clk);
      busy = 0;
      for (int s = 0; s < N; s++) for (int d = 0; d < N; d++) busy += q_size(s, d);
      for (int d = 0; d < N; d++) if (rx_lock[d] >= 0) busy++;
    end while (busy != 0);
    repeat (10) @(posedge clk);
  endtask

  // long frames from every source into the busy sinks, new short frames to
  // idle sink 3 from random sources, all sinks drain at gigabit rate
  task automatic idle_bound(input int busy, input int bound, input string name);
    int busy_sinks [5];
    busy_sinks = '{0, 1, 2, 4, 5};
    reset_state();
    max_wait = 0;
    waits = 0;
    for (int i = 0; i < 16; i++) wait_hist[i] = 0;
    for (int d = 0; d < N; d++) drain_rate[d] = 1.0 / 5.76;
    for (int s = 0; s < N; s++)
      for (int k = 0; k < 60; k++) q_push(s, busy_sinks[(s + k) % busy], 1514);
    for (int t = 0; t < 300; t++) begin
      int s;
      repeat ($urandom_range(150, 400)) @(posedge clk);
      s = $urandom_range(0, N - 1);
      watch[s][3] = 1;
      q_push(s, 3, $urandom_range(60, 200));
    end
    idle_wait();
    $display("idle sink, %s: %0d first cells, longest wait %0d cells, waits of 0..8 cells: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             name, waits, max_wait, wait_hist[0], wait_hist[1], wait_hist[2], wait_hist[3], wait_hist[4],
             wait_hist[5], wait_hist[6], wait_hist[7], wait_hist[8]);
    if (waits < 250) fail("too few first cells measured");
    if (max_wait > bound) fail($sformatf("first cell to an idle sink waited %0d cells", max_wait));
  endtask

  // bounds from Derivations, fabric and output queue: cells of up to nine
  // words follow each other with no idle cycle, so every other sink takes at
  // most nine words between two cells of one sink
  localparam int MAX_CELL = 9;

  // throughput: every source into one of several sinks, sinks never full
  task automatic throughput(input int len, input int sinks, input real need, input string name);
    int w0, c0, cells0, w1, c1, cells1;
    real rate;
    reset_state();
    for (int s = 0; s < N; s++)
      for (int k = 0; k < 4000 / frame_words(len) + 4; k++)
        q_push(s, (s + 1) % sinks, len);
    // sinks drain at gigabit rate, so hungry priority acts as on the card
    for (int d = 0; d < N; d++) drain_rate[d] = 1.0 / 5.76;
    repeat (200) @(posedge clk);
    w0 = words_moved; c0 = cycle; cells0 = cells;
    repeat (3000) @(posedge clk);
    w1 = words_moved; c1 = cycle; cells1 = cells;
    rate = real'(w1 - w0) / real'(c1 - c0);
    $display("throughput %s: %0d words in %0d cycles, %0.3f words a cycle, %0.1f M words/s at 90 MHz, %0d cells",
             name, w1 - w0, c1 - c0, rate, rate * 90.0, cells1 - cells0);
    if (rate * 90.0 < need) fail($sformatf("%s throughput %0.1f below %0.1f M words/s", name, rate * 90.0, need));
    if (w1 - w0 != c1 - c0) fail($sformatf("%s %0d idle bus cycles with cells waiting", name, (c1 - c0) - (w1 - w0)));
    idle_wait();
  endtask

  // Minimum frames from source 0 to sink 3 while the other sinks take long
  // frames and drain at once, so they stay hungry. Sink 3 must get a frame
  // at least every nine words of its own and nine of each other sink.
  task automatic min_frame_supply(input int others, input string name);
    int sinks [5], sources [5];
    int bound, c0, f0, per_frame, hungry_cycles;
    sinks = '{0, 1, 2, 4, 5};
    sources = '{1, 2, 4, 5, 1};
    reset_state();
    bound = MAX_CELL * (others + 1);
    for (int i = 0; i < others; i++)
      for (int k = 0; k < 10; k++) q_push(sources[i], sinks[i], 1514);
    for (int k = 0; k < 200; k++) q_push(0, 3, 60);
    repeat (300) @(posedge clk);
    max_start_gap[3] = 0;
    c0 = cycle; f0 = frame_starts[3];
    hungry_cycles = 0;
    repeat (4000) begin
      @(posedge clk);
      for (int i = 0; i < others; i++) hungry_cycles += snk_hungry[sinks[i]];
    end
    per_frame = (cycle - c0) / (frame_starts[3] - f0);
    $display("supply, %s: a minimum frame every %0d cycles on average, %0d at most (%0.0f ns), bound %0d (%0.0f ns), wire 60.5, others hungry %0.2f of the time",
             name, per_frame, max_start_gap[3], max_start_gap[3] * 100.0 / 9.0, bound, bound * 100.0 / 9.0,
             real'(hungry_cycles) / (4000.0 * others));
    if (max_start_gap[3] > bound) fail($sformatf("supply %s: %0d cycles between frames, bound %0d", name, max_start_gap[3], bound));
    if (hungry_cycles < 4000 * others * 9 / 10) fail($sformatf("supply %s: other sinks not hungry", name));
    idle_wait();
  endtask

  // A long frame to sink 3 while the four other egress sinks and the control
  // sink each have a first cell of nine words waiting all the time. Between
  // two cells of the frame each of them takes at most one cell.
  task automatic refill_gap(input string name);
    int sinks [5], sources [5];
    int bound;
    sinks = '{0, 1, 2, 4, 5};
    sources = '{1, 2, 4, 5, 1};
    reset_state();
    bound = 5 * MAX_CELL + 1;
    for (int i = 0; i < 5; i++)
      for (int k = 0; k < 150; k++) q_push(sources[i], sinks[i], 60);
    for (int k = 0; k < 8; k++) q_push(0, 3, 1514);
    repeat (300) @(posedge clk);
    max_gap[3] = 0;
    repeat (6000) @(posedge clk);
    // a frame still waiting for its next cell counts too
    if (rx_lock[3] >= 0 && cycle - last_word_at[3] > max_gap[3]) max_gap[3] = cycle - last_word_at[3];
    $display("refill, %s: %0d frames to sink 3, longest wait between two cells %0d cycles (%0.0f ns), bound %0d (%0.0f ns)",
             name, sink_frames[3], max_gap[3], max_gap[3] * 100.0 / 9.0, bound, bound * 100.0 / 9.0);
    if (max_gap[3] > bound) fail($sformatf("refill %s: %0d cycles between cells, bound %0d", name, max_gap[3], bound));
    if (sink_frames[3] < 2) fail($sformatf("refill %s: too few frames", name));
    idle_wait();
  endtask

  // A source that feeds two started frames must not starve either of them.
  // Source 0 sends long frames to sink 1 and back-to-back minimum frames to
  // sink 3, sources 1, 2 and 4 long frames to sinks 0, 4 and 2, every sink
  // drains at gigabit rate and a started frame must never run dry.
  task automatic shared_source_refill(input int extra, input string name);
    reset_state();
    check_underrun = 1;
    egress_delay = 6;
    underruns = 0;
    for (int d = 0; d < N; d++) drain_rate[d] = 1.0 / 5.76;
    for (int k = 0; k < 30; k++) begin
      q_push(0, 1, 1514);
      q_push(1, 0, 1514);
      q_push(2, 4, 1514);
      q_push(4, 2, 1514);
    end
    repeat (600) @(posedge clk);
    for (int k = 0; k < 200; k++) begin
      q_push(0, 3, 60);
      // a first cell for the control sink now and then
      if (extra != 0 && k % 4 == 0) q_push(5, 5, 1514);
      repeat (60) @(posedge clk);
    end
    idle_wait();
    $display("refill, %s: %0d frames to sink 3, %0d to sink 1, %0d started frames ran dry",
             name, sink_frames[3], sink_frames[1], underruns);
    check_underrun = 0;
    egress_delay = 0;
  endtask

  // A sink that regains room only long after each frame, as egress 4 does
  // when it waits for 256 free words, while other sinks keep the bus busy.
  // The sink's room is held low for slow_gap cycles after the last word of
  // each of its frames, on top of the room that drain_sinks gives.
  int slow_sink = -1;
  int slow_gap = 0;
  int slow_until = 0;
  int slow_seen = 0;
  int slow_starts = 0;
  int slow_count [N];
  int slow_passed [N];
  int slow_most_passed = 0;
  bit slow_waiter [N];

  always @(posedge clk) begin
    #2;
    if (!rst && slow_sink >= 0) begin
      // frame starts, with the sources that waited beside each
      if (frame_starts[slow_sink] != slow_starts) begin
        int s, waiting;
        slow_starts = frame_starts[slow_sink];
        s = rx_lock[slow_sink];
        slow_count[s]++;
        waiting = 0;
        for (int w = 0; w < N; w++) waiting += slow_waiter[w];
        for (int w = 0; w < N; w++)
          if (w == s || !slow_waiter[w] || q_size(w, slow_sink) == 0)
            slow_passed[w] = 0;
          else begin
            slow_passed[w]++;
            if (slow_passed[w] > slow_most_passed) slow_most_passed = slow_passed[w];
            if (slow_passed[w] > waiting - 1)
              fail($sformatf("source %0d passed %0d times at slow sink %0d, bound %0d", w, slow_passed[w],
                             slow_sink, waiting - 1));
          end
      end
      if (sink_frames[slow_sink] != slow_seen) begin
        slow_seen = sink_frames[slow_sink];
        slow_until = cycle + slow_gap;
      end
      if (cycle < slow_until) snk_room[slow_sink] = 0;
    end
  end

  // Sources 2, 3 and 5 keep a frame waiting for sink 4, which has room again
  // only gap cycles after each frame, while sources 0 and 1 keep sinks 1 and
  // 0 busy with long frames. Sink 4 keeps its own turn, so among three
  // waiting sources each is passed at most twice, and no source gets more
  // than one frame ahead of another.
  task automatic slow_sink_turns(input int gap, input string name);
    int waiters [3];
    int window, low, high;
    int window_count [N];
    waiters = '{2, 3, 5};
    window = 24;
    reset_state();
    for (int d = 0; d < N; d++) drain_rate[d] = 1.0 / 5.76;
    for (int s = 0; s < N; s++) begin
      slow_count[s] = 0;
      slow_passed[s] = 0;
      slow_waiter[s] = 0;
    end
    slow_most_passed = 0;
    slow_starts = 0;
    slow_seen = 0;
    slow_until = 0;
    slow_gap = gap;
    for (int k = 0; k < 60; k++) begin
      q_push(0, 1, 1514);
      q_push(1, 0, 1514);
    end
    repeat (600) @(posedge clk);
    slow_sink = 4;
    for (int i = 0; i < 3; i++) begin
      slow_waiter[waiters[i]] = 1;
      for (int k = 0; k < 12; k++) q_push(waiters[i], 4, waiters[i] == 5 ? $urandom_range(60, 1514) : 1514);
    end

    wait (slow_starts >= window);
    for (int s = 0; s < N; s++) window_count[s] = slow_count[s];
    low = window;
    high = 0;
    for (int i = 0; i < 3; i++) begin
      if (window_count[waiters[i]] < low) low = window_count[waiters[i]];
      if (window_count[waiters[i]] > high) high = window_count[waiters[i]];
    end
    idle_wait();
    slow_sink = -1;
    $display("turns, %s: first %0d frames to sink 4 from sources 2, 3, 5: %0d %0d %0d, all %0d: %0d %0d %0d, most frames of others ahead of a waiting source %0d, bound 2, frames to sinks 0 and 1 %0d %0d",
             name, window, window_count[2], window_count[3], window_count[5], slow_starts, slow_count[2],
             slow_count[3], slow_count[5], slow_most_passed, sink_frames[0], sink_frames[1]);
    if (high - low > 1) fail($sformatf("turns %s: %0d to %0d frames a source among the first %0d", name, low, high, window));
    if (slow_starts != 36) fail($sformatf("turns %s: %0d frames to sink 4, 36 offered", name, slow_starts));
  endtask

  initial begin
    // plusargs for runs that must fail: sources that never merge a tail, a
    // sink that raises hungry late
    if ($test$plusargs("no_merge")) merge_tail = 0;
    void'($value$plusargs("hungry_delay=%d", hungry_delay));
    reset_state();
    repeat (5) @(posedge clk);
    #1 rst = 0;
    repeat (5) @(posedge clk);

    room_flags();

    throughput(1514, 6, 78.0, "1518-byte frames, six sinks");
    throughput(60, 6, 67.0, "64-byte frames, six sinks");
    throughput(60, 2, 67.0, "64-byte frames, two sinks");
    throughput(124, 3, 67.0, "128-byte frames, three sinks");
    short_cells = 1;
    throughput(200, 6, 67.0, "cells of one to eight words, six sinks");
    short_cells = 0;

    min_frame_supply(4, "four other sinks hungry");
    min_frame_supply(5, "five other sinks hungry");
    refill_gap("five other sinks urgent");

    // one source alone, to show the gap after its own cells
    begin
      int w0, c0, cells0;
      real gap;
      reset_state();
      for (int k = 0; k < 40; k++) q_push(0, 3, 1514);
      repeat (100) @(posedge clk);
      w0 = words_moved; c0 = cycle; cells0 = cells;
      repeat (2000) @(posedge clk);
      gap = real'((cycle - c0) - (words_moved - w0)) / real'(cells - cells0);
      $display("single source: %0.3f idle cycles a cell", gap);
      if (gap > 5.0) fail($sformatf("single source gap %0.3f above five cycles a cell", gap));
      idle_wait();
    end

    // every source starts frames for the same idle sink at once, so a
    // source often wants a sink that another source has just locked; cells
    // are of random size, as the sources may choose
    begin
      int rounds_out;
      short_cells = 1;
      reset_state();
      for (int d = 0; d < N; d++) drain_rate[d] = 1.0 / 5.76;
      stale_rounds = 0;
      for (int t = 0; t < 100; t++) begin
        int d;
        d = $urandom_range(0, N - 1);
        for (int s = 0; s < N; s++) q_push(s, d, $urandom_range(20, 100));
        if (t % 2 == 0)
          for (int s = 0; s < N; s++) q_push(s, (d + 1 + s) % N, $urandom_range(20, 100));
        idle_wait();
      end
      rounds_out = stale_rounds;
      $display("contention: frames per sink %0d %0d %0d %0d %0d %0d, %0d rounds sat out for a lost sink",
               sink_frames[0], sink_frames[1], sink_frames[2], sink_frames[3], sink_frames[4], sink_frames[5],
               rounds_out);
      if (sink_frames[0] + sink_frames[1] + sink_frames[2] + sink_frames[3] + sink_frames[4] + sink_frames[5] != 900)
        fail("contention frames lost");
      if (rounds_out == 0) fail("contention never reached a lost sink");
      short_cells = 0;
    end

    // mixed traffic with gigabit sinks
    reset_state();
    for (int d = 0; d < N; d++) drain_rate[d] = 1.0 / 5.76;
    for (int k = 0; k < 400; k++) begin
      int s, d;
      s = $urandom_range(0, N - 1);
      d = $urandom_range(0, N - 1);
      q_push(s, d, $urandom_range(0, 3) == 0 ? 1514 : $urandom_range(1, 300));
    end
    idle_wait();
    $display("mixed: frames per sink %0d %0d %0d %0d %0d %0d", sink_frames[0], sink_frames[1], sink_frames[2],
             sink_frames[3], sink_frames[4], sink_frames[5]);

    shared_source_refill(0, "shared source");

    // first cell to an idle sink while long frames run on the four other ports
    idle_bound(4, 6, "four busy ports");
    // overload beyond the card: five wire-rate sinks busy plus the idle one
    idle_bound(5, 12, "five busy sinks");

    // a slow sink with room again only long after each frame
    slow_sink_turns(1000, "room after 1000 cycles");

    if (errors == 0) $display("TEST PASSED fabric");
    else $display("TEST FAILED fabric errors=%0d", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("TEST FAILED fabric timeout");
    $finish;
  end
endmodule
