`timescale 1ns/1ps

module tb_megaflow_engine;
  import flatey_pkg::*;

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
  logic                  miss_valid = 1'b0;
  logic                  miss_ready;
  logic [KEY_W-1:0]      miss_key = '0;
  logic [LEN_W-1:0]      miss_len = '0;
  logic [2:0]            miss_port = '0;
  logic [TAG_W-1:0]      miss_tag = '0;
  logic                  inst_valid;
  logic                  inst_ready = 1'b1;
  logic [KEY_W-1:0]      inst_key;
  logic [ACTION_W-1:0]   inst_action;
  logic [MF_W-1:0]       inst_mf;
  logic [LEN_W-1:0]      inst_len;
  logic                  mres_valid;
  logic [2:0]            mres_port;
  logic [TAG_W-1:0]      mres_tag;
  result_kind_t          mres_kind;
  reason_t               mres_reason;
  logic [ACTION_W-1:0]   mres_action;
  logic                  sr_valid;
  logic                  sr_ready;
  logic [MF_W-1:0]       sr_entry;
  logic [3:0]            sr_tag;
  logic                  sp_valid;
  logic [3:0]            sp_tag;
  logic [1:0]            sp_beat;
  logic [71:0]           sp_data;
  logic                  sram_up_next = 1'b1;
  logic                  sram_up = 1'b1;

  // the engine takes sram_up a cycle ahead, as the SRAM controller gives it
  always @(posedge clk) sram_up <= sram_up_next;
  logic                  tset_valid = 1'b0;
  logic [TUPLE_W-1:0]    tset_tuple = '0;
  logic                  tset_active = 1'b0;
  logic [15:0]           tset_seed = '0;
  logic [KEY_W-1:0]      tset_mask = '0;
  logic                  tup_rd_valid = 1'b0;
  logic [TUPLE_W-1:0]    tup_rd_tuple = '0;
  logic [KEY_W-1:0]      tup_rd_mask;
  logic [15:0]           tup_rd_seed;
  logic                  tup_rd_active;
  logic                  fp_rd_valid = 1'b0;
  logic [BUCKET_W-1:0]   fp_rd_bucket = '0;
  logic [71:0]           fp_rd_word;
  logic                  fp_we = 1'b0;
  logic [MF_W-1:0]       fp_wr_slot = '0;
  logic [FP_FIELD_W-1:0] fp_wr_field = '0;
  logic [FP_ROW_W-1:0]   fp_row;
  logic [FP_BANK_W-1:0]  fp_bank;
  logic [FP_RAMS-1:0]    fp_column_we;
  logic                  ir_valid = 1'b0;
  logic                  ir_ready;
  logic [MF_W-1:0]       ir_entry = '0;
  logic                  ip_valid;
  logic [1:0]            ip_beat;
  logic [71:0]           ip_data;
  logic                  used_valid;
  logic [MF_W-1:0]       used_mf;
  logic                  rec_avail = 1'b1;
  logic                  rec_take;
  logic                  fence_req = 1'b0;
  logic                  fence_ack;
  logic [3:0]            stat;
  logic                  clear_busy;

  // port b row, bank and enables as the install manager decodes them
  assign fp_row       = fp_we ? fp_wr_slot[MF_W-1:3+FP_BANK_W] : fp_rd_bucket[BUCKET_W-1:FP_BANK_W];
  assign fp_bank      = fp_we ? fp_wr_slot[3 +: FP_BANK_W] : fp_rd_bucket[FP_BANK_W-1:0];
  assign fp_column_we = fp_we ? FP_RAMS'(1) << fp_wr_slot[3+FP_BANK_W-1:0] : '0;

  megaflow_engine dut (.*);

  // model: tuples, fingerprint fields by slot, sram entries
  logic [KEY_W-1:0]      model_mask   [TUPLES];
  logic [15:0]           model_seed   [TUPLES];
  logic                  model_active [TUPLES];
  int                    model_hits   [TUPLES];
  logic [FP_FIELD_W-1:0] model_fp     [MF_ENTRIES];
  logic [ENTRY_BITS-1:0] sram_mem     [MF_ENTRIES];
  logic                  sram_bad     [MF_ENTRIES];

  function automatic logic [71:0] beat_word(input logic [ENTRY_BITS-1:0] data, input int beat, input logic bad);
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

  function automatic logic [MF_W-1:0] slot_of(input logic [BUCKET_W-1:0] bucket, input int j);
    return {bucket, 3'(j)};
  endfunction

  function automatic logic [71:0] model_word(input logic [BUCKET_W-1:0] bucket);
    logic [71:0] word;
    for (int j = 0; j < 8; j++)
      word[9*j +: 9] = model_fp[slot_of(bucket, j)];
    return word;
  endfunction

  function automatic mf_hash_t hash_of(input logic [KEY_W-1:0] key, input int t);
    return megaflow_hash(key & model_mask[t], TUPLE_W'(t), model_seed[t]);
  endfunction

  // slots a probe of tuple t reads, B1 first in slot order, and the slot that matches
  task automatic candidates_of(input logic [KEY_W-1:0] key, input int t, output int reads, output int hit_slot);
    mf_hash_t h;
    h = hash_of(key, t);
    reads = 0;
    hit_slot = -1;
    for (int b = 0; b < 2 && hit_slot < 0; b++)
      for (int j = 0; j < 8 && hit_slot < 0; j++) begin
        logic [MF_W-1:0] s;
        s = slot_of(b == 0 ? h.bucket1 : h.bucket2, j);
        if (model_fp[s] == {1'b1, h.fingerprint}) begin
          reads++;
          if (!sram_bad[s] && sram_mem[s][E_TUPLE +: TUPLE_W] == TUPLE_W'(t) &&
              sram_mem[s][KEY_W-1:0] == (key & model_mask[t]))
            hit_slot = s;
        end
      end
  endtask

  // expected result of a key under the current model state
  task automatic expect_of(input logic [KEY_W-1:0] key, output logic hit, output logic [ACTION_W-1:0] action,
                           output logic [MF_W-1:0] handle, output logic [TUPLE_W-1:0] tuple);
    int match_count;
    match_count = 0;
    hit = 1'b0;
    action = '0;
    handle = '0;
    tuple = '0;
    for (int t = 0; t < TUPLES; t++) begin
      if (model_active[t]) begin
        int reads;
        int s;
        candidates_of(key, t, reads, s);
        if (s >= 0) begin
          match_count++;
          hit    = 1'b1;
          action = entry_action(sram_mem[s]);
          handle = sram_mem[s][E_HANDLE +: MF_W];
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
  int              aux_reads = 0;
  logic            sp_valid_r = 1'b0;
  logic [3:0]      sp_tag_r;
  logic [1:0]      sp_beat_r;
  logic [71:0]     sp_data_r;
  logic            sr_ready_r = 1'b0;
  logic            sr_hold = 1'b0;
  logic [MF_W-1:0] read_log [64];
  logic            read_aux [64];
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
      if (sr_tag[3])
        aux_reads <= aux_reads + 1;
      else
        sram_reads <= sram_reads + 1;
      if (read_log_count < 64) begin
        read_log[read_log_count] <= sr_entry;
        read_aux[read_log_count] <= sr_tag[3];
      end
      read_log_count <= read_log_count + 1;
    end
    sr_ready_r <= sram_up && !sr_hold && (($urandom % 100) < ready_percent);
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

  // outstanding misses by tag
  logic                out_busy   [64];
  logic [KEY_W-1:0]    out_key    [64];
  logic [LEN_W-1:0]    out_len    [64];
  logic [2:0]          out_port   [64];
  int                  out_epoch  [64];
  int                  outstanding = 0;
  int                  removal_epoch = 0;
  logic [ACTION_W-1:0] banned_action = '1;
  logic                banned_check = 1'b0;

  // installs expected from forwarded hits
  localparam int IDEPTH = 256;
  logic [KEY_W-1:0]    ie_key    [IDEPTH];
  logic [ACTION_W-1:0] ie_action [IDEPTH];
  logic [MF_W-1:0]     ie_mf     [IDEPTH];
  logic [LEN_W-1:0]    ie_len    [IDEPTH];
  logic                ie_busy   [IDEPTH];
  int                  installs_pending = 0;

  // used-bit sets by handle: forwards must set it, drops may
  int used_got     [MF_ENTRIES];
  int used_forward [MF_ENTRIES];
  int used_drop    [MF_ENTRIES];
  logic ir_seen = 1'b0;

  task automatic check_used(input string label);
    int bad;
    bad = 0;
    for (int h = 0; h < MF_ENTRIES; h++) begin
      if (used_got[h] < used_forward[h] || used_got[h] > used_forward[h] + used_drop[h])
        bad++;
      used_got[h] = 0;
      used_forward[h] = 0;
      used_drop[h] = 0;
    end
    if (bad != 0)
      fail($sformatf("%s: used-bit sets wrong for %0d handles", label, bad));
  endtask

  int hits = 0, punts = 0, drops = 0, used_count = 0, take_count = 0, install_count = 0;
  int stat_count [4] = '{0, 0, 0, 0};
  int accepted_reads = 0;
  logic strict = 1'b1;
  logic [MF_W-1:0] race_handle = '0;
  logic fence_done = 1'b0;
  logic random_inst = 1'b0;
  logic random_credit = 1'b0;
  logic avail_last = 1'b0;
  int race_first = -10;
  int last_forward = -10;
  logic pair_consecutive = 1'b0;
  int good_offset = -1;
  logic race_seen = 1'b0;

  always @(posedge clk)
    avail_last <= rec_avail;

  always @(posedge clk) begin
    if (!rst) begin
      // the take leaves its flop a cycle after the rec_avail it was decided on
      if (rec_take && !avail_last)
        fail("rec_take without rec_avail");
      if (rec_take)
        take_count <= take_count + 1;
      if (used_valid) begin
        used_count <= used_count + 1;
        used_got[used_mf]++;
      end
      if (sr_valid && sr_ready && !sr_tag[3])
        accepted_reads <= accepted_reads + 1;
      for (int b = 0; b < 4; b++)
        if (stat[b])
          stat_count[b] <= stat_count[b] + 1;
    end
    if (rst && (miss_ready || inst_valid || mres_valid || sr_valid || used_valid || fence_ack || ir_ready || ip_valid))
      fail($sformatf("ready or valid high in reset: miss_ready %b inst_valid %b mres_valid %b sr_valid %b used_valid %b fence_ack %b ir_ready %b ip_valid %b",
                     miss_ready, inst_valid, mres_valid, sr_valid, used_valid, fence_ack, ir_ready, ip_valid));
    if (ip_valid && !ir_seen)
      fail("aux beat without an aux read");

    if (mres_valid) begin
      logic hit;
      logic [ACTION_W-1:0] action;
      logic [MF_W-1:0] handle;
      logic [TUPLE_W-1:0] tuple;
      if (!out_busy[mres_tag]) begin
        fail($sformatf("result for idle tag %0d", mres_tag));
      end else begin
        expect_of(out_key[mres_tag], hit, action, handle, tuple);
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
              ie_mf[k]     = strict ? handle : race_handle;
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
        if (strict && hit && mres_kind != RES_PUNT) begin
          if (mres_kind == RES_FORWARD)
            used_forward[handle]++;
          else
            used_drop[handle]++;
          if (mres_kind == RES_FORWARD) begin
            if (last_forward == cycle - 1)
              pair_consecutive = 1'b1;
            last_forward = cycle;
          end
          if (tuple == 3) begin
            if (model_hits[3] == 1022)
              race_first = cycle;
            else if (model_hits[3] == 1023 && race_first == cycle - 1)
              race_seen = 1'b1;
          end
          count_hit(int'(tuple));
        end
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
        fail($sformatf("unexpected install action %h handle %h", inst_action, inst_mf));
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

  // presents a miss and returns at once, with miss_valid high
  task automatic offer_miss(input logic [KEY_W-1:0] key);
    int tag;
    while (out_busy[next_tag % 64]) next_tag++;
    tag = next_tag % 64;
    next_tag++;
    out_busy[tag]  = 1'b1;
    out_key[tag]   = key;
    out_len[tag]   = LEN_W'(60 + ($urandom % 1400));
    out_port[tag]  = 3'($urandom % 5);
    out_epoch[tag] = removal_epoch;
    outstanding++;
    @(negedge clk);
    miss_valid = 1'b1;
    miss_key   = key;
    miss_len   = out_len[tag];
    miss_port  = out_port[tag];
    miss_tag   = TAG_W'(tag);
  endtask

  // miss_valid stays high from one streamed miss to the next; the caller drops it
  task automatic stream_miss(input logic [KEY_W-1:0] key);
    offer_miss(key);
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

  // fingerprint port b, used as the install manager does: never a read and a write in one cycle
  task automatic fp_write(input logic [MF_W-1:0] slot, input logic [FP_FIELD_W-1:0] field);
    @(negedge clk);
    fp_we       = 1'b1;
    fp_wr_slot  = slot;
    fp_wr_field = field;
    model_fp[slot] = field;
    @(negedge clk);
    fp_we = 1'b0;
  endtask

  task automatic fp_read(input logic [BUCKET_W-1:0] bucket, output logic [71:0] word);
    @(negedge clk);
    fp_rd_valid  = 1'b1;
    fp_rd_bucket = bucket;
    @(negedge clk);
    fp_rd_valid  = 1'b0;
    fp_rd_bucket = ~bucket;
    @(negedge clk);
    word = fp_rd_word;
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

  // entry of tuple t in a free slot of the given bucket; returns the slot, or -1
  task automatic place_entry(input logic [BUCKET_W-1:0] bucket, input int first, input int t,
                             input logic [KEY_W-1:0] masked, input logic [FP_W-1:0] fp,
                             input logic [MF_W-1:0] handle, input logic [ACTION_W-1:0] action, output int slot);
    slot = -1;
    for (int j = first; j < 8 && slot < 0; j++)
      if (model_fp[slot_of(bucket, j)] == FP_FREE)
        slot = slot_of(bucket, j);
    if (slot >= 0) begin
      sram_mem[slot] = pack_entry(masked, TUPLE_W'(t), handle, action);
      sram_bad[slot] = 1'b0;
      fp_write(MF_W'(slot), {1'b1, fp});
    end
  endtask

  // megaflow in tuple t around key, in the first free slot of B1, else of B2
  task automatic install_megaflow(input int t, input logic [KEY_W-1:0] key, input logic [MF_W-1:0] handle,
                                  input logic [ACTION_W-1:0] action, output int slot);
    mf_hash_t h;
    h = hash_of(key, t);
    place_entry(h.bucket1, 0, t, key & model_mask[t], h.fingerprint, handle, action, slot);
    if (slot < 0)
      place_entry(h.bucket2, 0, t, key & model_mask[t], h.fingerprint, handle, action, slot);
  endtask

  // an entry of tuple t that the key's fingerprint selects in one of its buckets
  // but that holds another key: a false candidate
  task automatic place_decoy(input logic [KEY_W-1:0] key, input int t, input int bucket, output int slot);
    mf_hash_t h;
    h = hash_of(key, t);
    place_entry(bucket == 0 ? h.bucket1 : h.bucket2, 0, t, random_key() & model_mask[t],
                h.fingerprint, MF_W'($urandom), ACTION_W'($urandom), slot);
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

  // aux read through ir/ip: the four beats must be the entry's, in order

  task automatic aux_read(input logic [MF_W-1:0] slot, input int limit, output int cycles);
    int start;
    int beat;
    start = cycle;
    @(negedge clk);
    ir_valid = 1'b1;
    ir_entry = slot;
    ir_seen  = 1'b1;
    @(posedge clk);
    while (!ir_ready && cycle - start < limit) @(posedge clk);
    @(negedge clk);
    ir_valid = 1'b0;
    beat = 0;
    while (beat < 4 && cycle - start < limit) begin
      @(posedge clk);
      if (ip_valid) begin
        if (ip_beat != 2'(beat))
          fail($sformatf("aux beat %0d arrived as beat %0d", beat, ip_beat));
        if (ip_data != beat_word(sram_mem[slot], beat, sram_bad[slot]))
          fail($sformatf("aux beat %0d data", beat));
        beat++;
      end
    end
    if (beat < 4)
      fail($sformatf("aux read of slot %h unanswered after %0d cycles", slot, limit));
    cycles = cycle - start;
    @(negedge clk);
    ir_seen = 1'b0;
  endtask

  logic [KEY_W-1:0]    mf_key    [512];
  int                  mf_tuple  [512];
  logic [MF_W-1:0]     mf_handle [512];
  int                  mf_count = 0;

  function automatic logic [KEY_W-1:0] hit_key(input int t);
    int m;
    m = $urandom % mf_count;
    while (mf_tuple[m] != t) m = $urandom % mf_count;
    return (random_key() & ~model_mask[t]) | (mf_key[m] & model_mask[t]);
  endfunction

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

  // order_key has a false candidate in each of the eight active tuples, so its
  // eight reads give the probe order; late_key hits tuple 7 behind them
  logic [KEY_W-1:0] order_key;
  logic [MF_W-1:0]  order_slot [8];
  logic [KEY_W-1:0] late_key;
  logic [MF_W-1:0]  late_slot;

  task automatic hit_run(input int t, input int count);
    for (int n = 0; n < count; n++) begin
      if (t == 7)
        send_miss((random_key() & ~model_mask[7]) | (late_key & model_mask[7]));
      else
        send_miss(hit_key(t));
      while (outstanding >= 16) @(posedge clk);
    end
    wait_idle(200 * count + 2000);
    // let the transposition sort settle
    repeat (40) @(posedge clk);
  endtask

  // six full misses, two hits on tuple 3, and six more full misses offset cycles later
  task automatic race_round(input int offset);
    int start;
    pair_consecutive = 1'b0;
    for (int n = 0; n < 8; n++)
      stream_miss(n < 6 ? random_key() : hit_key(3));
    start = cycle;
    @(negedge clk);
    miss_valid = 1'b0;
    while (cycle - start < offset) @(posedge clk);
    for (int n = 0; n < 6; n++)
      stream_miss(random_key());
    @(negedge clk);
    miss_valid = 1'b0;
    wait_idle(2000);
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

  // total candidate reads of a key over every active tuple, and whether it hits
  task automatic reads_of(input logic [KEY_W-1:0] key, output int total, output int hit_tuple);
    total = 0;
    hit_tuple = -1;
    for (int t = 0; t < TUPLES; t++)
      if (model_active[t]) begin
        int reads;
        int s;
        candidates_of(key, t, reads, s);
        total += reads;
        if (s >= 0) hit_tuple = t;
      end
  endtask

  task automatic reset_pass(output int busy_cycles);
    int start;
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    start = cycle;
    if (!clear_busy) fail("clear_busy low right after reset");
    while (clear_busy && cycle - start < 20000) @(posedge clk);
    busy_cycles = cycle - start;
    for (int s = 0; s < MF_ENTRIES; s++)
      model_fp[s] = FP_FREE;
    for (int t = 0; t < TUPLES; t++) begin
      model_active[t] = 1'b0;
      model_hits[t] = 0;
    end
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
      model_fp[i] = FP_FREE;
      sram_bad[i] = 1'b0;
      sram_mem[i] = '0;
      used_got[i] = 0;
      used_forward[i] = 0;
      used_drop[i] = 0;
    end

    $display("phase: clear pass after reset");
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    if (miss_ready !== 1'b0)
      fail("miss_ready high in the first cycle after reset");
    if (clear_busy !== 1'b1)
      fail("clear_busy low in the first cycle after reset");
    cycles = 0;
    while (clear_busy) begin
      @(posedge clk);
      cycles++;
      if (miss_ready && clear_busy) fail("miss_ready high during the clear pass");
    end
    $display("  clear_busy for %0d cycles", cycles);
    if (cycles < 8192 || cycles > 8192 + 16)
      fail($sformatf("clear pass took %0d cycles, expected 8192 and a few", cycles));

    $display("phase: fingerprint port b");
    begin
      logic [71:0] word;
      logic [BUCKET_W-1:0] buckets [16];
      for (int n = 0; n < 16; n++) begin
        buckets[n] = BUCKET_W'($urandom);
        fp_read(buckets[n], word);
        if (word !== '0) fail($sformatf("bucket %h not cleared: %h", buckets[n], word));
      end
      for (int n = 0; n < 64; n++)
        fp_write(slot_of(buckets[n % 16], $urandom % 8), FP_FIELD_W'($urandom));
      for (int n = 0; n < 16; n++) begin
        fp_read(buckets[n], word);
        if (word !== model_word(buckets[n]))
          fail($sformatf("bucket %h reads %h, written %h", buckets[n], word, model_word(buckets[n])));
      end
      // exactly two cycles: a read of another bucket in the cycle after must not show
      @(negedge clk);
      fp_rd_valid  = 1'b1;
      fp_rd_bucket = buckets[0];
      @(negedge clk);
      fp_rd_bucket = buckets[1];
      @(negedge clk);
      fp_rd_valid  = 1'b0;
      if (fp_rd_word !== model_word(buckets[0])) fail("back-to-back fingerprint read, first word");
      @(negedge clk);
      if (fp_rd_word !== model_word(buckets[1])) fail("back-to-back fingerprint read, second word");
      for (int n = 0; n < 16; n++)
        for (int j = 0; j < 8; j++)
          if (model_fp[slot_of(buckets[n], j)] != FP_FREE)
            fp_write(slot_of(buckets[n], j), FP_FREE);
    end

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

    $display("phase: tuple read port");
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

    // megaflows in tuples 0..6, with false candidates beside some; tuple 7 stays empty
    for (int n = 0; mf_count < 240; n++) begin
      int t;
      logic [KEY_W-1:0] key;
      logic [MF_W-1:0] handle;
      t = n % 7;
      key = random_key();
      handle = MF_W'($urandom);
      if ((n % 5) == 0)
        place_decoy(key, t, n % 2, slot);
      install_megaflow(t, key, handle, ACTION_W'($urandom) & 24'h00_7fff, slot);
      if (slot >= 0) begin
        mf_key[mf_count] = key;
        mf_tuple[mf_count] = t;
        mf_handle[mf_count] = handle;
        mf_count++;
      end
    end

    $display("phase: random traffic");
    random_traffic(400, 70, 6);
    wait_idle(20000);
    check_used("random traffic");
    $display("  hits %0d punts %0d drops %0d reads %0d", hits, punts, drops, sram_reads);

    $display("phase: false candidates, both buckets, read order");
    for (int round = 0; round < 6; round++) begin
      logic [KEY_W-1:0] key;
      int t;
      int d1;
      int d2;
      int d3;
      int total;
      int hit_tuple;
      t = round % 7;
      // a key with no candidate in any tuple yet
      do begin
        key = random_key();
        reads_of(key, total, hit_tuple);
      end while (total != 0);
      place_decoy(key, t, 0, d1);
      place_decoy(key, t, 0, d2);
      place_decoy(key, t, 1, d3);
      if (round % 2 == 0) begin
        // the megaflow in B2 behind three false candidates
        mf_hash_t h;
        h = hash_of(key, t);
        place_entry(h.bucket2, (d3 & 7) + 1, t, key & model_mask[t], h.fingerprint, MF_W'(16'h8000 + round),
                    ACTION_W'(24'h00_0a00 + round), slot);
      end else begin
        slot = -1;
      end
      read_log_count = 0;
      reads_before = sram_reads;
      send_miss(key);
      wait_idle(4000);
      reads_of(key, total, hit_tuple);
      if (sram_reads - reads_before != total)
        fail($sformatf("round %0d: %0d sram reads, expected %0d", round, sram_reads - reads_before, total));
      else if (read_log[0] != MF_W'(d1) || read_log[1] != MF_W'(d2) || read_log[2] != MF_W'(d3) ||
               (slot >= 0 && read_log[3] != MF_W'(slot)))
        fail($sformatf("round %0d: reads %h %h %h %h, expected %h %h %h %h", round, read_log[0], read_log[1],
                       read_log[2], read_log[3], d1, d2, d3, slot));
    end

    $display("phase: parity error");
    begin
      int m;
      int s;
      int reads;
      int punts_before;
      m = 3;
      candidates_of(mf_key[m], mf_tuple[m], reads, s);
      sram_bad[s] = 1'b1;
      punts_before = punts;
      send_miss(mf_key[m]);
      wait_idle(2000);
      if (punts != punts_before + 1) fail("parity error not treated as a non-match");
      sram_bad[s] = 1'b0;
    end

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
    if (used_count < hits) fail($sformatf("used pulses %0d for %0d hits", used_count, hits));
    if (take_count != hits) fail($sformatf("credits taken %0d for %0d forwards", take_count, hits));
    if (install_count != hits) fail($sformatf("installs %0d for %0d forwards", install_count, hits));

    $display("phase: eight misses in flight");
    begin
      int accepted;
      sr_hold = 1'b1;
      accepted = 0;
      for (int n = 0; n < 12; n++) begin
        int start;
        offer_miss(hit_key(n % 7));
        start = cycle;
        @(posedge clk);
        while (!miss_ready && cycle - start < 200) @(posedge clk);
        if (!miss_ready)
          break;
        accepted++;
      end
      $display("  %0d misses accepted with the sram read port stalled", accepted);
      // eight in flight and two in the input skid buffer
      if (accepted != 10) fail($sformatf("%0d misses accepted, expected 8 in flight and 2 waiting", accepted));
      sr_hold = 1'b0;
      if (miss_valid) begin
        @(posedge clk);
        while (!miss_ready) @(posedge clk);
      end
      @(negedge clk);
      miss_valid = 1'b0;
      wait_idle(4000);
    end

    $display("phase: aux read port");
    begin
      int aux_position;
      int aux_slot;
      int reads;
      candidates_of(mf_key[0], mf_tuple[0], reads, aux_slot);
      // the aux read waits behind every probe read queued when the port
      // opens; eight probes of eight tuples each have reached their reads by then
      sr_hold = 1'b1;
      for (int n = 0; n < 8; n++) begin
        stream_miss(hit_key(n % 7));
      end
      @(negedge clk);
      miss_valid = 1'b0;
      repeat (200) @(posedge clk);
      read_log_count = 0;
      fork
        aux_read(MF_W'(aux_slot), 4000, cycles);
        begin
          repeat (10) @(posedge clk);
          sr_hold = 1'b0;
        end
      join
      wait_idle(4000);
      aux_position = -1;
      for (int r = 0; r < read_log_count && r < 64; r++)
        if (read_aux[r]) aux_position = r;
      $display("  aux read was read %0d of %0d, answered in %0d cycles", aux_position, read_log_count, cycles);
      if (aux_position < 8)
        fail($sformatf("aux read went to the sram as read %0d, ahead of queued probe reads", aux_position));
      // an idle engine answers at once, and beats lost to an sram reset are not delivered
      aux_read(MF_W'(aux_slot), 200, cycles);
      fork
        aux_read(MF_W'(aux_slot), 4000, cycles);
        begin
          @(posedge clk);
          while (!(sr_valid && sr_ready && sr_tag[3])) @(posedge clk);
          @(negedge clk) sram_up_next = 1'b0;
          // the install manager reissues its read; here the task simply waits it out
          repeat (20) @(posedge clk);
          @(negedge clk) sram_up_next = 1'b1;
          repeat (5) @(posedge clk);
          @(negedge clk);
          ir_valid = 1'b1;
          @(posedge clk);
          while (!ir_ready) @(posedge clk);
          @(negedge clk);
          ir_valid = 1'b0;
        end
      join
      // a read taken while sram_up is low is kept, waits at the port in the
      // first open cycle and goes to the sram once
      begin
        int aux_before;
        @(negedge clk) sram_up_next = 1'b0;
        repeat (5) @(posedge clk);
        aux_before = aux_reads;
        fork
          aux_read(MF_W'(aux_slot), 400, cycles);
          begin
            repeat (30) @(posedge clk);
            @(negedge clk);
            if (ir_ready) fail("aux read taken while sram_up was low is not held");
            sram_up_next = 1'b1;
            @(posedge clk);
            @(negedge clk);
            if (!(sr_valid && sr_tag[3]))
              fail("aux read held over an sram reset is not offered in the first open cycle");
          end
        join
        repeat (50) @(posedge clk);
        if (aux_reads != aux_before + 1)
          fail($sformatf("aux read held over an sram reset went to the sram %0d times", aux_reads - aux_before));
      end
    end

    $display("phase: sram reset under traffic");
    fork
      random_traffic(300, 70, 6);
      begin
        repeat (300) @(posedge clk);
        @(negedge clk) sram_up_next = 1'b0;
        repeat (40) @(posedge clk);
        @(negedge clk) sram_up_next = 1'b1;
        repeat (500) @(posedge clk);
        @(negedge clk) sram_up_next = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk) sram_up_next = 1'b1;
      end
    join
    wait_idle(40000);
    $display("  hits %0d punts %0d drops %0d", hits, punts, drops);

    $display("phase: fence held by an install");
    begin
      inst_ready = 1'b0;
      send_miss(hit_key(5));
      while (!inst_valid) @(posedge clk);
      repeat (3) @(posedge clk);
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
      fence(cycles);
      if (cycles > 4) fail($sformatf("idle fence took %0d cycles", cycles));
    end

    $display("phase: removal and reinstall with a new action under probe load");
    for (int round = 0; round < 4; round++) begin
      int m;
      int s;
      int reads;
      mf_hash_t h;
      logic [ACTION_W-1:0] fresh;
      m = round * 7 + 2;
      candidates_of(mf_key[m], mf_tuple[m], reads, s);
      h = hash_of(mf_key[m], mf_tuple[m]);
      strict = 1'b0;
      race_handle = mf_handle[m];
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
          banned_action = entry_action(sram_mem[s]);
          removal_epoch++;
          banned_check = 1'b1;
          fence_done = 1'b0;
          // held: probes skip the slot from here on
          fp_write(MF_W'(s), FP_HELD);
          fence(cycles);
          fence_done = 1'b1;
          repeat (20) @(posedge clk);
          fp_write(MF_W'(s), FP_FREE);
          fresh = banned_action ^ 24'h00_5a01;
          sram_mem[s] = pack_entry(mf_key[m] & model_mask[mf_tuple[m]], TUPLE_W'(mf_tuple[m]), mf_handle[m], fresh);
          repeat (10) @(posedge clk);
          fp_write(MF_W'(s), {1'b1, h.fingerprint});
        end
      join
      wait_idle(40000);
      random_inst = 1'b0;
      inst_ready = 1'b1;
      banned_check = 1'b0;
      strict = 1'b1;
    end
    for (int h = 0; h < MF_ENTRIES; h++) begin
      used_got[h] = 0;
      used_forward[h] = 0;
      used_drop[h] = 0;
    end
    $display("  hits %0d punts %0d drops %0d", hits, punts, drops);

    $display("phase: 1.25 million misses a second, eight tuples each");
    begin
      logic [KEY_W-1:0] keys [100];
      int made;
      int start;
      int expected_reads;
      made = 0;
      expected_reads = 0;
      // each miss hits tuple 7 after probing the other seven, and every second
      // one reads a false candidate on the way
      while (made < 100) begin
        logic [KEY_W-1:0] key;
        int total;
        int hit_tuple;
        key = random_key();
        reads_of(key, total, hit_tuple);
        if (total == 0) begin
          if (made % 2 == 0)
            place_decoy(key, made % 7, made % 2, slot);
          install_megaflow(7, key, MF_W'(16'h4000 + made), ACTION_W'($urandom) & 24'h00_7fff, slot);
          reads_of(key, total, hit_tuple);
          if (slot >= 0 && hit_tuple == 7) begin
            keys[made] = key;
            expected_reads += total;
            made++;
          end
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
      for (int n = 0; n < 100; n++)
        stream_miss(keys[n]);
      @(negedge clk);
      miss_valid = 1'b0;
      wait_idle(40000);
      $display("  100 misses, %0d sram reads, %0d cycles: %0.2f million misses a second at 90 MHz",
               sram_reads - reads_before, cycle - start, 100.0 * 90.0 / real'(cycle - start));
      // tuple 7 may pass a tuple with fewer hits and skip its false candidate
      if (sram_reads - reads_before < 100 || sram_reads - reads_before > expected_reads)
        fail($sformatf("%0d sram reads, expected 100 to %0d", sram_reads - reads_before, expected_reads));
      if ((cycle - start) > 100 * 72) fail("below 1.25 million misses a second at 90 MHz");
      ready_percent = 70;
      latency_min = 3;
      latency_max = 16;
      entry_gap = 0;
      gap_percent = 25;
    end

    $display("phase: probe order follows the hit counts");
    begin
      int found;
      found = 0;
      while (!found) begin
        int total;
        int hit_tuple;
        order_key = random_key();
        reads_of(order_key, total, hit_tuple);
        found = total == 0;
      end
      for (int t = 0; t < 8; t++) begin
        place_decoy(order_key, t, 0, slot);
        order_slot[t] = MF_W'(slot);
      end
      found = 0;
      while (!found) begin
        int total;
        int hit_tuple;
        late_key = random_key();
        reads_of(late_key, total, hit_tuple);
        found = total == 0;
      end
      install_megaflow(7, late_key, 16'h7777, 24'h00_0077, slot);
      late_slot = MF_W'(slot);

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
      int               judge_slot [2];
      int               attempts;
      int               found;
      int               expect_first;
      for (int t = 0; t < 8; t++)
        if (t != 3 && t != 5)
          set_tuple(t, 1'b0, model_seed[t], model_mask[t]);
      found = 0;
      while (!found) begin
        int total;
        int hit_tuple;
        judge_key = random_key();
        reads_of(judge_key, total, hit_tuple);
        found = total == 0;
      end
      place_decoy(judge_key, 3, 0, judge_slot[0]);
      place_decoy(judge_key, 5, 0, judge_slot[1]);
      // one active tuple, so a full miss finishes without an sram read. Six
      // full misses ahead of the pair leave it the two highest miss numbers,
      // and a burst of six more, started offset cycles after the pair, crowds
      // the finish stage when the first hit returns. The offset that puts the
      // pair in consecutive cycles is found first at a low count, then used at 1022.
      set_tuple(5, 1'b0, model_seed[5], model_mask[5]);
      set_tuple(3, 1'b1, model_seed[3], model_mask[3]);
      ready_percent = 100;
      gap_percent = 0;
      latency_min = 30;
      latency_max = 1;
      good_offset = -1;
      for (int offset = 8; offset < 64 && good_offset < 0; offset++) begin
        race_round(offset);
        if (pair_consecutive)
          good_offset = offset;
      end
      $display("  a pair finishes in consecutive cycles with the burst %0d cycles behind it", good_offset);
      if (good_offset < 0)
        fail("no offset puts two hits in consecutive cycles");
      attempts = 0;
      while (good_offset >= 0 && !race_seen && attempts < 12) begin
        attempts++;
        set_tuple(3, 1'b1, model_seed[3], model_mask[3]);
        repeat (40) @(posedge clk);
        hit_run(3, 1022);
        race_first = -10;
        race_round(good_offset + (attempts % 3) - 1);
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
      else if (read_log[0] != MF_W'(judge_slot[expect_first]))
        fail($sformatf("after the wrap race tuple %0d was probed first, counts 3: %0d 5: %0d",
                       expect_first ? 3 : 5, model_hits[3], model_hits[5]));
    end

    repeat (4) @(posedge clk);
    check_used("end of traffic");
    if (stat_count[0] != accepted_reads) fail($sformatf("stat probe reads %0d, accepted %0d", stat_count[0], accepted_reads));
    if (stat_count[1] != hits + drops) fail("stat hits");
    if (stat_count[2] != punts) fail("stat full misses");
    if (stat_count[3] != drops) fail("stat credit drops");

    $display("phase: clear pass after a core reset");
    begin
      logic [71:0] word;
      int busy_cycles;
      reset_pass(busy_cycles);
      if (busy_cycles < 8192 || busy_cycles > 8192 + 16)
        fail($sformatf("clear pass after a core reset took %0d cycles", busy_cycles));
      for (int n = 0; n < 8; n++) begin
        fp_read(MF_W'(order_slot[n]) >> 3, word);
        if (word !== '0) fail($sformatf("bucket %h kept %h across the core reset", order_slot[n] >> 3, word));
      end
      // a miss in the first cycle the engine takes one
      while (!miss_ready) @(posedge clk);
      send_miss(order_key);
      wait_idle(400);
    end

    $display("totals: hits %0d punts %0d drops %0d installs %0d sram reads %0d aux reads %0d",
             hits, punts, drops, install_count, sram_reads, aux_reads);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #40_000_000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
