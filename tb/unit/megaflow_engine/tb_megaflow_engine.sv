`timescale 1ns/1ps

module tb_megaflow_engine;
  import flatey_pkg::*;

  localparam int ENTRY_W = 280;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // dut
  logic                 miss_valid = 1'b0;
  logic                 miss_ready;
  logic [KEY_W-1:0]     miss_key = '0;
  logic [LEN_W-1:0]     miss_len = '0;
  logic [2:0]           miss_port = '0;
  logic [TAG_W-1:0]     miss_tag = '0;
  logic                 inst_valid;
  logic                 inst_ready = 1'b1;
  logic [KEY_W-1:0]     inst_key;
  logic [ACTION_W-1:0]  inst_action;
  logic [MF_W-1:0]      inst_mf;
  logic [LEN_W-1:0]     inst_len;
  logic                 mres_valid;
  logic [2:0]           mres_port;
  logic [TAG_W-1:0]     mres_tag;
  result_kind_t         mres_kind;
  reason_t              mres_reason;
  logic [ACTION_W-1:0]  mres_action;
  logic                 sr_valid;
  logic                 sr_ready;
  logic [MF_W-1:0]      sr_entry;
  logic [3:0]           sr_tag;
  logic                 sp_valid;
  logic [3:0]           sp_tag;
  logic [1:0]           sp_beat;
  logic [71:0]          sp_data;
  logic                 sram_up = 1'b1;
  logic                 tset_valid = 1'b0;
  logic [TUPLE_W-1:0]   tset_tuple = '0;
  logic                 tset_active = 1'b0;
  logic [15:0]          tset_seed = '0;
  logic [KEY_W-1:0]     tset_mask = '0;
  logic                 tup_rd_valid = 1'b0;
  logic [TUPLE_W-1:0]   tup_rd_tuple = '0;
  logic [KEY_W-1:0]     tup_rd_mask;
  logic [15:0]          tup_rd_seed;
  logic                 tup_rd_active;
  logic                 mfv_we = 1'b0;
  logic [MF_W-1:0]      mfv_index = '0;
  logic                 mfv_value = 1'b0;
  logic                 used_valid;
  logic [MF_W-1:0]      used_mf;
  logic                 rec_avail = 1'b1;
  logic                 rec_take;
  logic                 fence_req = 1'b0;
  logic                 fence_ack;
  logic [3:0]           stat;

  megaflow_engine dut (.*);

  // model state
  logic [KEY_W-1:0]   model_mask   [TUPLES];
  logic [15:0]        model_seed   [TUPLES];
  logic               model_active [TUPLES];
  logic               model_valid  [MF_ENTRIES];
  int                 model_hits   [TUPLES];
  logic [ENTRY_W-1:0] sram_mem     [MF_ENTRIES];
  logic               sram_bad     [MF_ENTRIES];

  function automatic logic [ENTRY_W-1:0] entry_data(input logic [KEY_W-1:0] masked,
                                                   input logic [TUPLE_W-1:0] tuple,
                                                   input logic [ACTION_W-1:0] action);
    return {9'd0, action, tuple, masked};
  endfunction

  function automatic logic [71:0] beat_word(input logic [ENTRY_W-1:0] data, input int beat, input logic bad);
    logic [71:0] words;
    for (int h = 0; h < 2; h++) begin
      int w;
      w = 2 * beat + h;
      words[36*h +: 36] = {^data[35*w +: 35], data[35*w +: 35]};
    end
    // a flipped parity bit leaves the data intact, so only the parity check can catch it
    if (bad && beat == 1)
      words[71] = ~words[71];
    return words;
  endfunction

  function automatic logic [KEY_W-1:0] random_key();
    logic [KEY_W-1:0] key;
    for (int i = 0; i < KEY_W; i += 32)
      key[i +: 32] = $urandom;
    return key;
  endfunction

  // sram responder: random ready and latency, responses in request order
  localparam int QDEPTH = 64;
  logic [MF_W-1:0] rq_entry [QDEPTH];
  logic [3:0]      rq_tag   [QDEPTH];
  int              rq_due   [QDEPTH];
  int              rq_head = 0;
  int              rq_tail = 0;
  int              beat_now = -1;
  int              ready_percent = 70;
  int              latency_max = 16;
  int              latency_min = 3;
  int              entry_gap = 0;
  int              last_entry = 0;
  int              gap_percent = 25;
  int              sram_reads = 0;
  logic            sp_valid_r = 1'b0;
  logic [3:0]      sp_tag_r;
  logic [1:0]      sp_beat_r;
  logic [71:0]     sp_data_r;
  logic            sr_ready_r = 1'b0;
  logic [MF_W-1:0] read_log [64];
  int              read_log_count = 0;

  assign sr_ready = sr_ready_r;
  assign sp_valid = sp_valid_r;
  assign sp_tag   = sp_tag_r;
  assign sp_beat  = sp_beat_r;
  assign sp_data  = sp_data_r;

  always @(posedge clk) begin
    if (sr_valid && sr_ready_r && sram_up) begin
      rq_entry[rq_tail % QDEPTH] <= sr_entry;
      rq_tag[rq_tail % QDEPTH]   <= sr_tag;
      rq_due[rq_tail % QDEPTH]   <= cycle + latency_min + ($urandom % latency_max);
      rq_tail <= rq_tail + 1;
      sram_reads <= sram_reads + 1;
      if (read_log_count < 64)
        read_log[read_log_count] <= sr_entry;
      read_log_count <= read_log_count + 1;
    end
    sr_ready_r <= sram_up && (($urandom % 100) < ready_percent);
    sp_valid_r <= 1'b0;
    if (!sram_up) begin
      rq_head  <= rq_tail + ((sr_valid && sr_ready_r) ? 1 : 0);
      beat_now <= -1;
    end else if (beat_now >= 0) begin
      sp_valid_r <= 1'b1;
      sp_tag_r   <= rq_tag[rq_head % QDEPTH];
      sp_beat_r  <= 2'(beat_now);
      sp_data_r  <= beat_word(sram_mem[rq_entry[rq_head % QDEPTH]], beat_now, sram_bad[rq_entry[rq_head % QDEPTH]]);
      if (beat_now == 3) begin
        beat_now <= -1;
        rq_head  <= rq_head + 1;
      end else begin
        beat_now <= beat_now + 1;
      end
    end else if (rq_head != rq_tail && rq_due[rq_head % QDEPTH] <= cycle && cycle - last_entry >= entry_gap &&
                 ($urandom % 100) >= gap_percent) begin
      beat_now   <= 0;
      last_entry <= cycle;
    end
  end

  // expected result of a key under the current model state
  task automatic expect_of(input logic [KEY_W-1:0] key, output logic hit, output logic [ACTION_W-1:0] action,
                           output logic [MF_W-1:0] slot, output logic [TUPLE_W-1:0] tuple);
    int match_count;
    match_count = 0;
    hit = 1'b0;
    action = '0;
    slot = '0;
    tuple = '0;
    for (int t = 0; t < TUPLES; t++) begin
      if (model_active[t]) begin
        logic [MF_W-1:0] s;
        s = megaflow_slot(key & model_mask[t], model_seed[t]);
        if (model_valid[s] && !sram_bad[s] && sram_mem[s][KEY_W-1:0] == (key & model_mask[t]) &&
            sram_mem[s][KEY_W +: TUPLE_W] == TUPLE_W'(t)) begin
          match_count++;
          hit    = 1'b1;
          action = sram_mem[s][KEY_W + TUPLE_W +: ACTION_W];
          slot   = s;
          tuple  = TUPLE_W'(t);
        end
      end
    end
    if (match_count > 1)
      fail("test key matches two tuples");
  endtask

  // hit count of a tuple, halving every count where one would wrap
  function automatic void count_hit(input int t);
    if (model_hits[t] == 1023) begin
      for (int u = 0; u < TUPLES; u++)
        model_hits[u] = model_hits[u] / 2;
    end else begin
      model_hits[t]++;
    end
  endfunction

  // outstanding misses by tag
  logic               out_busy   [64];
  logic [KEY_W-1:0]   out_key    [64];
  logic [LEN_W-1:0]   out_len    [64];
  logic [2:0]         out_port   [64];
  int                 out_start  [64];
  int                 out_epoch  [64];
  int                 outstanding = 0;
  int                 removal_epoch = 0;
  logic [ACTION_W-1:0] banned_action = '1;
  logic               banned_check = 1'b0;

  // installs expected from forwarded hits
  localparam int IDEPTH = 256;
  logic [KEY_W-1:0]    ie_key    [IDEPTH];
  logic [ACTION_W-1:0] ie_action [IDEPTH];
  logic [MF_W-1:0]     ie_mf     [IDEPTH];
  logic [LEN_W-1:0]    ie_len    [IDEPTH];
  logic                ie_busy   [IDEPTH];
  int                  installs_pending = 0;

  int hits = 0, punts = 0, drops = 0, used_count = 0, take_count = 0, install_count = 0;
  int stat_count [4] = '{0, 0, 0, 0};
  int accepted_reads = 0;
  logic strict = 1'b1;
  logic [MF_W-1:0] race_slot = '0;
  logic fence_done = 1'b0;
  logic random_inst = 1'b0;
  logic random_credit = 1'b0;
  int race_first = -10;
  logic race_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (rec_take && !rec_avail)
        fail("rec_take without rec_avail");
      if (rec_take)
        take_count <= take_count + 1;
      if (used_valid)
        used_count <= used_count + 1;
      if (sr_valid && sr_ready)
        accepted_reads <= accepted_reads + 1;
      for (int b = 0; b < 4; b++)
        if (stat[b])
          stat_count[b] <= stat_count[b] + 1;
    end
    if (rst && (miss_ready || inst_valid || mres_valid || sr_valid || used_valid || fence_ack))
      fail("ready or valid high in reset");

    if (mres_valid) begin
      logic hit;
      logic [ACTION_W-1:0] action;
      logic [MF_W-1:0] slot;
      logic [TUPLE_W-1:0] tuple;
      if (!out_busy[mres_tag]) begin
        fail($sformatf("result for idle tag %0d", mres_tag));
      end else begin
        expect_of(out_key[mres_tag], hit, action, slot, tuple);
        if (mres_port != out_port[mres_tag])
          fail("result port");
        if (mres_kind == RES_FORWARD) begin
          hits <= hits + 1;
          if (banned_check && mres_action == banned_action && out_epoch[mres_tag] == removal_epoch)
            fail($sformatf("tag %0d started after the removal and was forwarded with the removed action", mres_tag));
          if (strict && (!hit || action != mres_action))
            fail($sformatf("tag %0d forwarded, model says hit=%0d action %h got %h", mres_tag, hit, action, mres_action));
          if (mres_reason != REASON_NONE)
            fail("forward reason");
          begin
            int k;
            for (k = 0; k < IDEPTH && ie_busy[k]; k++) ;
            if (k == IDEPTH) fail("install table full");
            else begin
              ie_busy[k]   = 1'b1;
              ie_key[k]    = out_key[mres_tag];
              ie_action[k] = mres_action;
              ie_mf[k]     = strict ? slot : race_slot;
              ie_len[k]    = out_len[mres_tag];
              installs_pending++;
            end
          end
        end else if (mres_kind == RES_PUNT) begin
          punts <= punts + 1;
          if (mres_reason != REASON_NO_MATCH)
            fail("punt reason");
          if (strict && hit)
            fail($sformatf("tag %0d punted, model says hit action %h", mres_tag, action));
        end else if (mres_kind == RES_DROP) begin
          drops <= drops + 1;
          if (mres_reason != REASON_NO_RECORD)
            fail("drop reason");
          if (strict && !hit)
            fail($sformatf("tag %0d dropped, model says no hit", mres_tag));
        end else begin
          fail("pending kind from the megaflow engine");
        end
        if (strict && hit && mres_kind != RES_PUNT && tuple == 3) begin
          if (model_hits[3] == 1022)
            race_first = cycle;
          else if (model_hits[3] == 1023 && race_first == cycle - 1)
            race_seen = 1'b1;
        end
        if (strict && hit && mres_kind != RES_PUNT)
          count_hit(int'(tuple));
        out_busy[mres_tag] = 1'b0;
        outstanding--;
      end
    end

    if (inst_valid && inst_ready) begin
      int k;
      install_count <= install_count + 1;
      for (k = 0; k < IDEPTH; k++)
        if (ie_busy[k] && ie_key[k] == inst_key && ie_action[k] == inst_action && ie_len[k] == inst_len &&
            ie_mf[k] == inst_mf)
          break;
      if (k == IDEPTH) begin
        fail($sformatf("unexpected install action %h mf %h", inst_action, inst_mf));
      end else begin
        ie_busy[k] = 1'b0;
        installs_pending--;
      end
      if (banned_check && inst_action == banned_action && fence_done)
        fail("install with the removed action after the fence");
    end
  end

  // drivers
  int next_tag = 0;

  // miss_valid stays high from one streamed miss to the next; the caller drops it
  task automatic stream_miss(input logic [KEY_W-1:0] key);
    int tag;
    while (out_busy[next_tag % 64]) next_tag++;
    tag = next_tag % 64;
    next_tag++;
    out_busy[tag]  = 1'b1;
    out_key[tag]   = key;
    out_len[tag]   = LEN_W'(60 + ($urandom % 1400));
    out_port[tag]  = 3'($urandom % 5);
    out_start[tag] = cycle;
    out_epoch[tag] = removal_epoch;
    outstanding++;
    @(negedge clk);
    miss_valid = 1'b1;
    miss_key   = key;
    miss_len   = out_len[tag];
    miss_port  = out_port[tag];
    miss_tag   = TAG_W'(tag);
    @(posedge clk);
    while (!miss_ready) @(posedge clk);
  endtask

  task automatic send_miss(input logic [KEY_W-1:0] key);
    stream_miss(key);
    @(negedge clk);
    miss_valid = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while ((outstanding != 0 || installs_pending != 0 || inst_valid) && cycle - start < limit)
      @(posedge clk);
    if (outstanding != 0 || installs_pending != 0)
      fail($sformatf("not idle after %0d cycles: %0d misses, %0d installs", limit, outstanding, installs_pending));
    repeat (4) @(posedge clk);
  endtask

  task automatic set_valid(input logic [MF_W-1:0] index, input logic value);
    @(negedge clk);
    mfv_we    = 1'b1;
    mfv_index = index;
    mfv_value = value;
    model_valid[index] = value;
    @(negedge clk);
    mfv_we = 1'b0;
  endtask

  task automatic set_tuple(input int t, input logic active, input logic [15:0] seed, input logic [KEY_W-1:0] mask);
    @(negedge clk);
    tset_valid  = 1'b1;
    tset_tuple  = TUPLE_W'(t);
    tset_active = active;
    tset_seed   = seed;
    tset_mask   = mask;
    model_active[t] = active;
    model_seed[t]   = seed;
    model_mask[t]   = mask;
    model_hits[t]   = 0;
    @(negedge clk);
    tset_valid = 1'b0;
  endtask

  // megaflow in tuple t around key; returns its slot, or -1 when the slot is taken
  task automatic install_megaflow(input int t, input logic [KEY_W-1:0] key, input logic [ACTION_W-1:0] action,
                                  output int slot);
    logic [KEY_W-1:0] masked;
    logic [MF_W-1:0] s;
    masked = key & model_mask[t];
    s = megaflow_slot(masked, model_seed[t]);
    if (model_valid[s]) begin
      slot = -1;
    end else begin
      sram_mem[s] = entry_data(masked, TUPLE_W'(t), action);
      sram_bad[s] = 1'b0;
      set_valid(s, 1'b1);
      slot = s;
    end
  endtask

  task automatic fence(output int cycles);
    int start;
    @(negedge clk);
    fence_req = 1'b1;
    start = cycle;
    @(negedge clk);
    fence_req = 1'b0;
    while (!fence_ack) @(posedge clk);
    cycles = cycle - start;
    @(negedge clk);
  endtask

  logic [KEY_W-1:0]    mf_key    [256];
  int                  mf_tuple  [256];
  logic [ACTION_W-1:0] mf_action [256];
  int                  mf_count = 0;

  task automatic random_traffic(input int count, input int hit_percent, input int max_tuple);
    for (int n = 0; n < count; n++) begin
      logic [KEY_W-1:0] key;
      key = random_key();
      if (($urandom % 100) < hit_percent) begin
        int m;
        m = $urandom % mf_count;
        while (mf_tuple[m] > max_tuple) m = $urandom % mf_count;
        key = (key & ~model_mask[mf_tuple[m]]) | (mf_key[m] & model_mask[mf_tuple[m]]);
      end
      send_miss(key);
      while (outstanding >= 16) @(posedge clk);
    end
  endtask

  always @(negedge clk) begin
    if (random_inst)
      inst_ready = ($urandom % 100) < 60;
    if (random_credit)
      rec_avail = ($urandom % 100) < 85;
  end
  int slot;
  int cycles;
  int reads_before;

  // order_key finds a valid, non-matching slot in each of the eight active tuples,
  // so its eight reads give the probe order; late_key hits tuple 7 behind seven decoys
  logic [KEY_W-1:0] order_key;
  logic [MF_W-1:0]  order_slot [8];
  logic [KEY_W-1:0] late_key;
  logic [MF_W-1:0]  late_slot;

  task automatic hit_run(input int t, input int count);
    for (int n = 0; n < count; n++) begin
      logic [KEY_W-1:0] base;
      if (t == 7) begin
        base = late_key;
      end else begin
        int m;
        m = $urandom % mf_count;
        while (mf_tuple[m] != t) m = $urandom % mf_count;
        base = mf_key[m];
      end
      send_miss((random_key() & ~model_mask[t]) | (base & model_mask[t]));
      while (outstanding >= 16) @(posedge clk);
    end
    wait_idle(200 * count + 2000);
    // let the transposition sort settle
    repeat (40) @(posedge clk);
  endtask

  task automatic check_order(input string label, input int first, input int last);
    int probed [8];
    int seen [8];
    string text;
    read_log_count = 0;
    reads_before = sram_reads;
    send_miss(order_key);
    wait_idle(4000);
    repeat (40) @(posedge clk);
    if (sram_reads - reads_before != 8) begin
      fail($sformatf("%s: order probe took %0d sram reads, expected 8", label, sram_reads - reads_before));
      return;
    end
    text = "";
    for (int t = 0; t < 8; t++) seen[t] = 0;
    for (int r = 0; r < 8; r++) begin
      probed[r] = -1;
      for (int t = 0; t < 8; t++)
        if (read_log[r] == order_slot[t]) probed[r] = t;
      if (probed[r] < 0) begin
        fail($sformatf("%s: probe %0d read slot %h of no active tuple", label, r, read_log[r]));
        return;
      end
      seen[probed[r]]++;
      text = {text, $sformatf(" %0d(%0d)", probed[r], model_hits[probed[r]])};
    end
    $display("  %s: probe order%s", label, text);
    for (int t = 0; t < 8; t++)
      if (seen[t] != 1) fail($sformatf("%s: tuple %0d probed %0d times", label, t, seen[t]));
    for (int r = 0; r < 7; r++)
      if (model_hits[probed[r]] < model_hits[probed[r+1]])
        fail($sformatf("%s: tuple %0d with %0d hits probed before tuple %0d with %0d", label, probed[r],
                       model_hits[probed[r]], probed[r+1], model_hits[probed[r+1]]));
    if (first >= 0 && probed[0] != first)
      fail($sformatf("%s: tuple %0d probed first, expected %0d", label, probed[0], first));
    if (last >= 0 && probed[7] != last)
      fail($sformatf("%s: tuple %0d probed last, expected %0d", label, probed[7], last));
  endtask

  initial begin
    for (int i = 0; i < 64; i++) out_busy[i] = 1'b0;
    for (int i = 0; i < IDEPTH; i++) ie_busy[i] = 1'b0;
    for (int t = 0; t < TUPLES; t++) begin
      model_active[t] = 1'b0;
      model_mask[t] = '0;
      model_seed[t] = '0;
      model_hits[t] = 0;
    end
    for (int i = 0; i < MF_ENTRIES; i++) begin
      model_valid[i] = 1'b0;
      sram_bad[i] = 1'b0;
      sram_mem[i] = '0;
    end

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    if (miss_ready !== 1'b0)
      fail("miss_ready high in the first cycle after reset");

    // valid copy cleared as the install manager's clear pass does
    for (int i = 0; i < MF_ENTRIES; i++) begin
      mfv_we = 1'b1;
      mfv_index = MF_W'(i);
      mfv_value = 1'b0;
      @(negedge clk);
    end
    mfv_we = 1'b0;

    // full miss with no active tuple
    send_miss(random_key());
    wait_idle(200);
    if (punts != 1) fail("no punt with every tuple inactive");

    // eight active tuples with random masks, the others inactive
    for (int t = 0; t < TUPLES; t++) begin
      logic [KEY_W-1:0] mask;
      mask = random_key() | random_key();
      set_tuple(t, t < 8, 16'($urandom), mask);
    end

    // tuple read port: data exactly two cycles after the request
    for (int t = 0; t < 10; t++) begin
      @(negedge clk);
      tup_rd_valid = 1'b1;
      tup_rd_tuple = TUPLE_W'(t);
      @(negedge clk);
      tup_rd_valid = 1'b0;
      @(negedge clk);
      if (tup_rd_mask !== model_mask[t] || tup_rd_seed !== model_seed[t] || tup_rd_active !== model_active[t])
        fail($sformatf("tuple read of %0d", t));
    end

    // megaflows in tuples 0..6; tuple 7 stays empty for now
    for (int n = 0; mf_count < 120 && n < 400; n++) begin
      int t;
      logic [KEY_W-1:0] key;
      logic [ACTION_W-1:0] action;
      t = n % 7;
      key = random_key();
      action = 24'($urandom);
      install_megaflow(t, key, action, slot);
      if (slot >= 0) begin
        mf_key[mf_count] = key;
        mf_tuple[mf_count] = t;
        mf_action[mf_count] = action;
        mf_count++;
      end
    end

    $display("phase: random traffic");
    random_traffic(400, 70, 6);
    wait_idle(20000);
    $display("  hits %0d punts %0d drops %0d reads %0d", hits, punts, drops, sram_reads);

    $display("phase: backpressure and credit loss");
    random_inst = 1'b1;
    random_credit = 1'b1;
    ready_percent = 30;
    random_traffic(300, 80, 6);
    wait_idle(40000);
    random_inst = 1'b0;
    random_credit = 1'b0;
    inst_ready = 1'b1;
    rec_avail = 1'b1;
    ready_percent = 70;
    $display("  hits %0d punts %0d drops %0d", hits, punts, drops);
    if (drops == 0) fail("no drop for want of a record credit");
    if (used_count != hits + drops) fail($sformatf("used pulses %0d for %0d hits", used_count, hits + drops));
    if (take_count != hits) fail($sformatf("credits taken %0d for %0d forwards", take_count, hits));
    if (install_count != hits) fail($sformatf("installs %0d for %0d forwards", install_count, hits));

    $display("phase: hit at the eighth tuple");
    begin
      logic [KEY_W-1:0] key;
      logic [MF_W-1:0] decoy [7];
      logic [MF_W-1:0] target;
      int found;
      found = 0;
      for (int attempt = 0; attempt < 50 && !found; attempt++) begin
        int ok;
        key = random_key();
        ok = 1;
        target = megaflow_slot(key & model_mask[7], model_seed[7]);
        if (model_valid[target]) ok = 0;
        for (int t = 0; t < 7; t++) begin
          decoy[t] = megaflow_slot(key & model_mask[t], model_seed[t]);
          if (decoy[t] == target) ok = 0;
          for (int u = 0; u < t; u++) if (decoy[u] == decoy[t]) ok = 0;
        end
        if (ok) found = 1;
      end
      if (!found) fail("no key for the eighth-tuple case");
      for (int t = 0; t < 7; t++) begin
        if (!model_valid[decoy[t]]) begin
          sram_mem[decoy[t]] = entry_data(random_key() & model_mask[t], TUPLE_W'(t), 24'($urandom));
          set_valid(decoy[t], 1'b1);
        end
      end
      install_megaflow(7, key, 24'h0a_bc07, slot);
      read_log_count = 0;
      reads_before = sram_reads;
      send_miss(key);
      wait_idle(2000);
      if (sram_reads - reads_before != 8)
        fail($sformatf("eighth-tuple hit took %0d sram reads", sram_reads - reads_before));
      else if (read_log[7] != target)
        fail("last probe was not the eighth tuple");
      for (int r = 0; r < 7 && r < read_log_count; r++) begin
        int seen;
        seen = 0;
        for (int t = 0; t < 7; t++) if (read_log[r] == decoy[t]) seen = 1;
        if (!seen) fail($sformatf("probe %0d read an unexpected slot", r));
      end
    end

    $display("phase: parity error");
    begin
      int m;
      int punts_before;
      m = 3;
      sram_bad[megaflow_slot(mf_key[m] & model_mask[mf_tuple[m]], model_seed[mf_tuple[m]])] = 1'b1;
      punts_before = punts;
      send_miss(mf_key[m]);
      wait_idle(2000);
      if (punts != punts_before + 1) fail("parity error not treated as a non-match");
      sram_bad[megaflow_slot(mf_key[m] & model_mask[mf_tuple[m]], model_seed[mf_tuple[m]])] = 1'b0;
    end

    $display("phase: sram reset under traffic");
    fork
      random_traffic(300, 70, 7);
      begin
        repeat (300) @(posedge clk);
        @(negedge clk) sram_up = 1'b0;
        repeat (40) @(posedge clk);
        @(negedge clk) sram_up = 1'b1;
        repeat (500) @(posedge clk);
        @(negedge clk) sram_up = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk) sram_up = 1'b1;
      end
    join
    wait_idle(40000);
    $display("  hits %0d punts %0d drops %0d", hits, punts, drops);

    $display("phase: removal racing a churn install");
    begin
      int m;
      logic [MF_W-1:0] s;
      m = 5;
      s = megaflow_slot(mf_key[m] & model_mask[mf_tuple[m]], model_seed[mf_tuple[m]]);
      inst_ready = 1'b0;
      send_miss(mf_key[m]);
      while (!inst_valid) @(posedge clk);
      repeat (3) @(posedge clk);
      set_valid(s, 1'b0);
      @(negedge clk);
      fence_req = 1'b1;
      @(negedge clk);
      fence_req = 1'b0;
      repeat (50) begin
        @(posedge clk);
        if (fence_ack) fail("fence acknowledged while an install was held");
      end
      @(negedge clk);
      inst_ready = 1'b1;
      cycles = 0;
      while (!fence_ack && cycles < 20) begin
        @(posedge clk);
        cycles++;
      end
      if (!fence_ack) fail("no fence acknowledgement after the install left");
      wait_idle(1000);
      set_valid(s, 1'b1);
    end

    $display("phase: removal and reinstall with a new action under probe load");
    for (int round = 0; round < 4; round++) begin
      int m;
      logic [MF_W-1:0] s;
      logic [ACTION_W-1:0] fresh;
      m = round * 7 + 2;
      s = megaflow_slot(mf_key[m] & model_mask[mf_tuple[m]], model_seed[mf_tuple[m]]);
      strict = 1'b0;
      race_slot = s;
      random_inst = 1'b1;
      fork
        for (int n = 0; n < 200; n++) begin
          logic [KEY_W-1:0] key;
          key = random_key();
          key = (key & ~model_mask[mf_tuple[m]]) | (mf_key[m] & model_mask[mf_tuple[m]]);
          send_miss(key);
          while (outstanding >= 12) @(posedge clk);
        end
        begin
          repeat (150 + 40 * round) @(posedge clk);
          banned_action = sram_mem[s][KEY_W + TUPLE_W +: ACTION_W];
          removal_epoch++;
          banned_check = 1'b1;
          fence_done = 1'b0;
          set_valid(s, 1'b0);
          fence(cycles);
          fence_done = 1'b1;
          repeat (20) @(posedge clk);
          fresh = banned_action ^ 24'h5a_0001;
          sram_mem[s][KEY_W + TUPLE_W +: ACTION_W] = fresh;
          mf_action[m] = fresh;
          repeat (10) @(posedge clk);
          set_valid(s, 1'b1);
        end
      join
      wait_idle(40000);
      random_inst = 1'b0;
      inst_ready = 1'b1;
      banned_check = 1'b0;
      strict = 1'b1;
    end
    $display("  hits %0d punts %0d drops %0d", hits, punts, drops);

    $display("phase: throughput, eight sram reads per miss");
    begin
      logic [KEY_W-1:0] keys [100];
      int made;
      int start;
      made = 0;
      while (made < 100) begin
        logic [KEY_W-1:0] key;
        logic [MF_W-1:0] target;
        logic [MF_W-1:0] decoy [7];
        int ok;
        key = random_key();
        ok = 1;
        target = megaflow_slot(key & model_mask[7], model_seed[7]);
        if (model_valid[target]) ok = 0;
        for (int t = 0; t < 7; t++) begin
          decoy[t] = megaflow_slot(key & model_mask[t], model_seed[t]);
          if (decoy[t] == target) ok = 0;
          for (int u = 0; u < t; u++) if (decoy[u] == decoy[t]) ok = 0;
        end
        if (ok) begin
          for (int t = 0; t < 7; t++)
            if (!model_valid[decoy[t]]) begin
              sram_mem[decoy[t]] = entry_data(random_key() & model_mask[t], TUPLE_W'(t), 24'($urandom));
              set_valid(decoy[t], 1'b1);
            end
          install_megaflow(7, key, 24'($urandom), slot);
          keys[made] = key;
          made++;
        end
      end
      // tuple 7 must stay last in the order, so keep its count under the others
      ready_percent = 100;
      latency_min = 24;
      latency_max = 1;
      entry_gap = 8;
      gap_percent = 0;
      reads_before = sram_reads;
      start = cycle;
      for (int n = 0; n < 100; n++) begin
        send_miss(keys[n]);
      end
      wait_idle(40000);
      $display("  100 misses, %0d sram reads, %0d cycles: %0.2f million misses a second at 90 MHz",
               sram_reads - reads_before, cycle - start, 100.0 * 90.0 / real'(cycle - start));
      if (sram_reads - reads_before < 790) fail("throughput misses did not probe eight tuples");
      if ((cycle - start) > 100 * 72) fail("below 1.25 million misses a second at 90 MHz");
      ready_percent = 70;
      latency_min = 3;
      latency_max = 16;
      entry_gap = 0;
      gap_percent = 25;
    end

    $display("phase: tuple deactivation and fence with nothing in flight");
    set_tuple(9, 1'b1, 16'h1234, random_key());
    set_tuple(9, 1'b0, 16'h1234, random_key());
    fence(cycles);
    if (cycles > 4) fail("idle fence took too long");
    random_traffic(100, 60, 7);
    wait_idle(20000);

    $display("phase: probe order follows the hit counts");
    begin
      logic [MF_W-1:0] decoy [7];
      int found;
      found = 0;
      while (!found) begin
        order_key = random_key();
        found = 1;
        for (int t = 0; t < 8; t++) begin
          order_slot[t] = megaflow_slot(order_key & model_mask[t], model_seed[t]);
          for (int u = 0; u < t; u++) if (order_slot[u] == order_slot[t]) found = 0;
        end
      end
      for (int t = 0; t < 8; t++)
        if (!model_valid[order_slot[t]]) begin
          sram_mem[order_slot[t]] = entry_data(random_key() & model_mask[t], TUPLE_W'(t), 24'($urandom));
          sram_bad[order_slot[t]] = 1'b0;
          set_valid(order_slot[t], 1'b1);
        end
      found = 0;
      while (!found) begin
        late_key = random_key();
        late_slot = megaflow_slot(late_key & model_mask[7], model_seed[7]);
        found = !model_valid[late_slot];
        for (int t = 0; t < 7; t++) begin
          decoy[t] = megaflow_slot(late_key & model_mask[t], model_seed[t]);
          if (decoy[t] == late_slot) found = 0;
          for (int u = 0; u < t; u++) if (decoy[u] == decoy[t]) found = 0;
        end
      end
      for (int t = 0; t < 7; t++)
        if (!model_valid[decoy[t]]) begin
          sram_mem[decoy[t]] = entry_data(random_key() & model_mask[t], TUPLE_W'(t), 24'($urandom));
          sram_bad[decoy[t]] = 1'b0;
          set_valid(decoy[t], 1'b1);
        end
      install_megaflow(7, late_key, 24'h07_0077, slot);
      if (slot < 0) fail("no free slot for the tuple 7 megaflow");

      // counts cleared by a tuple set; tuple 7 stays idle and falls behind
      for (int t = 0; t < 8; t++)
        set_tuple(t, 1'b1, model_seed[t], model_mask[t]);
      repeat (40) @(posedge clk);
      for (int t = 0; t < 7; t++)
        hit_run(t, 4 + 2 * t);
      check_order("tuple 7 idle", 6, 7);

      // a run of hits brings tuple 7 to the front
      hit_run(7, 30);
      read_log_count = 0;
      reads_before = sram_reads;
      send_miss(late_key);
      wait_idle(2000);
      repeat (40) @(posedge clk);
      if (sram_reads - reads_before != 1 || read_log[0] != late_slot)
        fail($sformatf("tuple 7 hit after its run took %0d sram reads, first slot %h, expected 1 read of %h",
                       sram_reads - reads_before, read_log[0], late_slot));
      check_order("after 31 hits on tuple 7", 7, 0);

      // tuple 3 passes 1023, so every count is halved once and the order is kept
      hit_run(5, 586);
      hit_run(3, 1020);
      if (model_hits[3] >= 1023 || model_hits[5] != 300)
        fail($sformatf("count model did not halve: tuple 3 %0d, tuple 5 %0d", model_hits[3], model_hits[5]));
      check_order("after tuple 3 reached 1023", 3, 0);

      // the halved counts are live: tuple 6 passes tuple 7, tuple 5 passes tuple 3
      hit_run(6, 10);
      check_order("after 10 more hits on tuple 6", 3, 0);
      hit_run(5, 250);
      check_order("after 250 more hits on tuple 5", 5, 0);
    end

    // two hits on one tuple finishing in consecutive cycles at a count of 1022:
    // the first brings it to 1023 and the second must halve every count
    $display("phase: hit-count wrap race");
    begin
      logic [KEY_W-1:0] judge_key;
      logic [MF_W-1:0]  judge_slot [2];
      int               attempts;
      int               found;
      int               expect_first;
      for (int t = 0; t < 8; t++)
        if (t != 3 && t != 5)
          set_tuple(t, 1'b0, model_seed[t], model_mask[t]);
      found = 0;
      while (!found) begin
        judge_key = random_key();
        judge_slot[0] = megaflow_slot(judge_key & model_mask[3], model_seed[3]);
        judge_slot[1] = megaflow_slot(judge_key & model_mask[5], model_seed[5]);
        found = judge_slot[0] != judge_slot[1] && !model_valid[judge_slot[0]] && !model_valid[judge_slot[1]];
      end
      sram_mem[judge_slot[0]] = entry_data(random_key() & model_mask[3], TUPLE_W'(3), 24'($urandom));
      sram_mem[judge_slot[1]] = entry_data(random_key() & model_mask[5], TUPLE_W'(5), 24'($urandom));
      set_valid(judge_slot[0], 1'b1);
      set_valid(judge_slot[1], 1'b1);
      // one active tuple, so a full miss finishes without an sram read; each
      // round puts two hits behind a few full misses and keeps full misses
      // streaming while the hits return, to crowd the finish stage
      set_tuple(5, 1'b0, model_seed[5], model_mask[5]);
      set_tuple(3, 1'b1, model_seed[3], model_mask[3]);
      ready_percent = 100;
      gap_percent = 0;
      latency_max = 1;
      attempts = 0;
      while (!race_seen && attempts < 20000) begin
        int lead;
        attempts++;
        lead = 4 + ($urandom % 4);
        latency_min = 3 + ($urandom % 6);
        for (int n = 0; n < lead + 2 + 24; n++) begin
          logic [KEY_W-1:0] key;
          key = random_key();
          if (n == lead || n == lead + 1) begin
            int m;
            m = $urandom % mf_count;
            while (mf_tuple[m] != 3) m = $urandom % mf_count;
            key = (key & ~model_mask[3]) | (mf_key[m] & model_mask[3]);
          end
          stream_miss(key);
        end
        @(negedge clk);
        miss_valid = 1'b0;
        wait_idle(2000);
      end
      ready_percent = 70;
      gap_percent = 25;
      latency_min = 3;
      latency_max = 16;
      set_tuple(5, 1'b1, model_seed[5], model_mask[5]);
      hit_run(5, 300);
      $display("  race %s after %0d attempts, counts: tuple 3 %0d, tuple 5 %0d",
               race_seen ? "exercised" : "not exercised", attempts, model_hits[3], model_hits[5]);
      if (!race_seen)
        fail("two hits on one tuple never finished in consecutive cycles at a count of 1022");
      expect_first = model_hits[3] > model_hits[5] ? 0 : 1;
      read_log_count = 0;
      reads_before = sram_reads;
      send_miss(judge_key);
      wait_idle(2000);
      if (sram_reads - reads_before != 2)
        fail($sformatf("judge probe took %0d sram reads, expected 2", sram_reads - reads_before));
      else if (read_log[0] != judge_slot[expect_first])
        fail($sformatf("after the wrap race tuple %0d was probed first, counts 3: %0d 5: %0d",
                       expect_first ? 3 : 5, model_hits[3], model_hits[5]));
    end

    repeat (4) @(posedge clk);
    if (stat_count[0] != accepted_reads) fail($sformatf("stat probe reads %0d, accepted %0d", stat_count[0], accepted_reads));
    if (stat_count[1] != hits + drops) fail("stat hits");
    if (stat_count[2] != punts) fail("stat full misses");
    if (stat_count[3] != drops) fail("stat credit drops");
    $display("totals: hits %0d punts %0d drops %0d installs %0d sram reads %0d", hits, punts, drops, install_count, sram_reads);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
