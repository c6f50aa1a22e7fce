module megaflow_engine
  import flatey_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // misses from the front table
  input  logic                  miss_valid,
  output logic                  miss_ready,
  input  logic [KEY_W-1:0]      miss_key,
  input  logic [LEN_W-1:0]      miss_len,
  input  logic [2:0]            miss_port,
  input  logic [TAG_W-1:0]      miss_tag,

  // installs toward the front table
  output logic                  inst_valid,
  input  logic                  inst_ready,
  output logic [KEY_W-1:0]      inst_key,
  output logic [ACTION_W-1:0]   inst_action,
  output logic [MF_W-1:0]       inst_mf,
  output logic [LEN_W-1:0]      inst_len,

  // megaflow results
  output logic                  mres_valid,
  output logic [2:0]            mres_port,
  output logic [TAG_W-1:0]      mres_tag,
  output result_kind_t          mres_kind,
  output reason_t               mres_reason,
  output logic [ACTION_W-1:0]   mres_action,

  // sram reads
  output logic                  sr_valid,
  input  logic                  sr_ready,
  output logic [MF_W-1:0]       sr_entry,
  output logic [3:0]            sr_tag,
  input  logic                  sp_valid,
  input  logic [3:0]            sp_tag,
  input  logic [1:0]            sp_beat,
  input  logic [71:0]           sp_data,
  input  logic                  sram_up_next,

  // tuple set and read
  input  logic                  tset_valid,
  input  logic [TUPLE_W-1:0]    tset_tuple,
  input  logic                  tset_active,
  input  logic [15:0]           tset_seed,
  input  logic [KEY_W-1:0]      tset_mask,
  input  logic                  tup_rd_valid,
  input  logic [TUPLE_W-1:0]    tup_rd_tuple,
  output logic [KEY_W-1:0]      tup_rd_mask,
  output logic [15:0]           tup_rd_seed,
  output logic                  tup_rd_active,

  // fingerprint table, install manager port
  input  logic                  fp_rd_valid,
  input  logic                  fp_we,
  input  logic [FP_ROW_W-1:0]   fp_row,
  input  logic [FP_BANK_W-1:0]  fp_bank,
  input  logic [FP_RAMS-1:0]    fp_column_we,
  input  logic [FP_FIELD_W-1:0] fp_wr_field,
  output logic [71:0]           fp_rd_word,

  // entry reads for the install manager
  input  logic                  ir_valid,
  output logic                  ir_ready,
  input  logic [MF_W-1:0]       ir_entry,
  output logic                  ip_valid,
  output logic [1:0]            ip_beat,
  output logic [71:0]           ip_data,

  output logic                  used_valid,
  output logic [MF_W-1:0]       used_mf,

  input  logic                  rec_avail,
  output logic                  rec_take,

  input  logic                  fence_req,
  output logic                  fence_ack,

  output logic [3:0]            stat,
  output logic                  clear_busy
);

  localparam int MISSES  = 1 << MISS_TAG_W;
  localparam int COUNT_W = 10;
  localparam int BEAT_W  = 70;
  localparam int CANDS   = 2 * BUCKET_SLOTS;

  // compared part of an entry: masked key and tuple number
  localparam logic [ENTRY_BITS-1:0] CARE = {30'd0, {TUPLE_W{1'b1}}, 3'd0, {KEY_W{1'b1}}};

  typedef logic [MISS_TAG_W-1:0] miss_t;

  function automatic logic [MISSES-1:0] lowest(input logic [MISSES-1:0] request);
    logic [MISSES-1:0] grant;
    logic              seen;
    seen = 1'b0;
    for (int i = 0; i < MISSES; i++) begin
      grant[i] = request[i] && !seen;
      seen     = seen || request[i];
    end
    return grant;
  endfunction

  function automatic logic [MISSES-1:0] above(input logic [MISSES-1:0] grant);
    logic [MISSES-1:0] mask;
    mask[0] = 1'b0;
    for (int i = 1; i < MISSES; i++)
      mask[i] = mask[i-1] || grant[i-1];
    return mask;
  endfunction

  function automatic miss_t encode(input logic [MISSES-1:0] onehot);
    miss_t index;
    index = '0;
    for (int i = 0; i < MISSES; i++)
      if (onehot[i])
        index = index | miss_t'(i);
    return index;
  endfunction

  // first candidate slot, B1 before B2, and the candidates left after it
  function automatic logic [MF_W-1:0] first_slot(input logic [CANDS-1:0] cand,
                                                 input logic [BUCKET_W-1:0] bucket1,
                                                 input logic [BUCKET_W-1:0] bucket2);
    logic [3:0] index;
    index = '0;
    for (int j = CANDS - 1; j >= 0; j--)
      if (cand[j])
        index = 4'(j);
    return {index[3] ? bucket2 : bucket1, index[2:0]};
  endfunction

  function automatic logic [CANDS-1:0] drop_first(input logic [CANDS-1:0] cand);
    return cand & (cand - CANDS'(1));
  endfunction

  logic running;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  // fingerprint table
  mf_hash_t              p4_hash;
  logic [BUCKET_W-1:0]   p5_bucket1;
  logic [BUCKET_W-1:0]   p5_bucket2;
  logic [71:0]           p7_word1;
  logic [71:0]           p7_word2;

  megaflow_fingerprint u_fingerprint (
    .clk           (clk),
    .rst           (rst),
    .probe_bucket1 (p4_hash.bucket1),
    .probe_bucket2 (p4_hash.bucket2),
    .probe_word1   (p7_word1),
    .probe_word2   (p7_word2),
    .rd_valid      (fp_rd_valid),
    .we            (fp_we),
    .access_row    (fp_row),
    .access_bank   (fp_bank),
    .column_we     (fp_column_we),
    .wr_field      (fp_wr_field),
    .rd_word       (fp_rd_word),
    .clear_busy    (clear_busy)
  );

  // per-miss context
  logic [4:0]           position     [MISSES];
  logic [5:0]           remaining    [MISSES];
  logic [2:0]           port_r       [MISSES];
  logic [TAG_W-1:0]     tag_r        [MISSES];
  logic [LEN_W-1:0]     len_r        [LUT_RAM_DEPTH];
  logic [TUPLE_W-1:0]   tuple_r      [MISSES];
  logic [MF_W-1:0]      handle_r     [MISSES];
  logic [ACTION_W-1:0]  action_r     [MISSES];
  logic [MISSES-1:0]    mismatch_r;
  logic [BUCKET_W-1:0]  bucket1_r    [MISSES];
  logic [BUCKET_W-1:0]  bucket2_r    [MISSES];
  logic [MF_W-1:0]      read_slot    [MISSES];
  logic [CANDS-1:0]     rest_r       [MISSES];
  logic [MF_W-1:0]      next_slot    [MISSES];
  logic [CANDS-1:0]     next_rest    [MISSES];
  logic [MISSES-1:0]    next_any;

  // miss states, one hot per miss
  logic [MISSES-1:0] is_idle;
  logic [MISSES-1:0] is_probe;
  logic [MISSES-1:0] is_issued;
  logic [MISSES-1:0] is_read;
  logic [MISSES-1:0] is_sent;
  logic [MISSES-1:0] is_done;
  logic [MISSES-1:0] is_hit;
  logic [MISSES-1:0] is_finish;
  logic [MISSES-1:0] is_install;
  logic [MISSES-1:0] is_end;
  logic [MISSES-1:0] last_tuple;

  assign is_end = is_done | is_hit;

  // tuple table
  logic [KEY_W-1:0]   mask_mem [TUPLES];
  logic [15:0]        seed_mem [TUPLES];
  logic [TUPLES-1:0]  active_vec;
  logic [5:0]         active_count;
  logic               none_active;

  always_ff @(posedge clk) begin
    if (tset_valid) begin
      mask_mem[tset_tuple] <= tset_mask;
      seed_mem[tset_tuple] <= tset_seed;
    end
  end

  // The active bit and the probe order take a tuple set a cycle after the
  // masks, so that the compares behind them start from flops.
  logic               set_valid;
  logic [TUPLE_W-1:0] set_tuple;
  logic               set_active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      set_valid <= 1'b0;
    else
      set_valid <= tset_valid;
  end

  always_ff @(posedge clk) begin
    set_tuple  <= tset_tuple;
    set_active <= tset_active;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active_vec   <= '0;
      active_count <= '0;
      none_active  <= 1'b1;
    end else if (set_valid) begin
      active_vec[set_tuple] <= set_active;
      if (set_active && !active_vec[set_tuple]) begin
        active_count <= active_count + 6'd1;
        none_active  <= 1'b0;
      end else if (!set_active && active_vec[set_tuple]) begin
        active_count <= active_count - 6'd1;
        none_active  <= active_count == 6'd1;
      end
    end
  end

  // tuple reads, on a read port of their own
  logic               tup_read;
  logic [TUPLE_W-1:0] tup_tuple;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      tup_read <= 1'b0;
    else
      tup_read <= tup_rd_valid;
  end

  always_ff @(posedge clk) begin
    tup_tuple <= tup_rd_tuple;
    if (tup_read) begin
      tup_rd_mask   <= mask_mem[tup_tuple];
      tup_rd_seed   <= seed_mem[tup_tuple];
      tup_rd_active <= (set_valid && set_tuple == tup_tuple) ? set_active : active_vec[tup_tuple];
    end
  end

  // probe order, sorted by {active, hit count}
  logic [TUPLE_W-1:0] order     [TUPLES];
  logic [COUNT_W-1:0] hits      [TUPLES];
  logic               order_act [TUPLES];
  logic               phase;
  logic               bump_valid;
  logic [TUPLE_W-1:0] bump_tuple;

  // a hit count update takes two cycles (match, then add) and the order
  // holds still for both, so the matched position stays right
  logic [TUPLES-1:0] bump_match;
  logic              bump_apply;
  logic              bump_halve;
  logic              bump_full;
  logic [TUPLES-1:0] set_match;

  // The wrap test of a hit looks at the count as the hit or tuple set applied
  // in this cycle leaves it, so two hits in consecutive cycles each add one.
  always_comb begin
    bump_full = 1'b0;
    for (int j = 0; j < TUPLES; j++) begin
      set_match[j] = set_valid && order[j] == set_tuple;
      if (order[j] == bump_tuple && !set_match[j]) begin
        if (!bump_apply)
          bump_full = bump_full || hits[j] == {COUNT_W{1'b1}};
        else if (!bump_halve)
          bump_full = bump_full || hits[j] == (bump_match[j] ? {{(COUNT_W-1){1'b1}}, 1'b0} : {COUNT_W{1'b1}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TUPLES; j++)
      bump_match[j] <= order[j] == bump_tuple;
    bump_halve <= bump_full;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase      <= 1'b0;
      bump_apply <= 1'b0;
      for (int j = 0; j < TUPLES; j++) begin
        order[j]     <= TUPLE_W'(j);
        hits[j]      <= '0;
        order_act[j] <= 1'b0;
      end
    end else begin
      phase      <= ~phase;
      bump_apply <= bump_valid;
      if (set_valid || bump_apply) begin
        for (int j = 0; j < TUPLES; j++) begin
          if (set_match[j]) begin
            order_act[j] <= set_active;
            hits[j]      <= '0;
          end else if (bump_apply) begin
            // halve every count instead of letting one wrap
            if (bump_halve)
              hits[j] <= hits[j] >> 1;
            else if (bump_match[j])
              hits[j] <= hits[j] + COUNT_W'(1);
          end
        end
      end else if (!bump_valid) begin
        for (int j = 0; j < TUPLES - 1; j++)
          if ((j % 2) == int'(phase) && {order_act[j], hits[j]} < {order_act[j+1], hits[j+1]}) begin
            order[j]       <= order[j+1];
            order[j+1]     <= order[j];
            hits[j]        <= hits[j+1];
            hits[j+1]      <= hits[j];
            order_act[j]   <= order_act[j+1];
            order_act[j+1] <= order_act[j];
          end
      end
    end
  end

  // misses enter through a skid buffer; the free miss is picked a cycle
  // ahead from the next states
  localparam int MISS_BITS = KEY_W + LEN_W + 3 + TAG_W;

  logic             new_valid;
  logic             new_ready;
  logic [KEY_W-1:0] new_key;
  logic [LEN_W-1:0] new_len;
  logic [2:0]       new_port;
  logic [TAG_W-1:0] new_tag;

  megaflow_skid #(.WIDTH(MISS_BITS)) u_miss_skid (
    .clk       (clk),
    .rst       (rst),
    .open      (running && !clear_busy),
    .flush     (1'b0),
    .in_valid  (miss_valid),
    .in_ready  (miss_ready),
    .in_data   ({miss_key, miss_len, miss_port, miss_tag}),
    .out_valid (new_valid),
    .out_ready (new_ready),
    .out_data  ({new_key, new_len, new_port, new_tag})
  );

  logic              accept;
  logic [MISSES-1:0] accept_grant;
  miss_t             accept_index;
  logic [MISSES-1:0] idle_kept;
  logic [MISSES-1:0] idle_after;
  logic [MISSES-1:0] free_pick;
  logic              free_any;

  assign new_ready    = running && !clear_busy && free_any;
  assign accept       = new_valid && new_ready;
  assign accept_grant = free_pick & {MISSES{accept}};
  assign accept_index = encode(free_pick);

  logic [KEY_W-1:0] key_mem [LUT_RAM_DEPTH];

  always_ff @(posedge clk) begin
    if (accept) begin
      key_mem[lut_address(accept_index)] <= new_key;
      port_r[accept_index]  <= new_port;
      tag_r[accept_index]   <= new_tag;
      len_r[lut_address(accept_index)]   <= new_len;
    end
  end

  // snapshot of the order, one column per position
  logic [5:0] snapshot [TUPLES];
  logic       p1_valid;
  miss_t      p1_miss;
  logic [4:0] p1_position;

  for (genvar p = 0; p < TUPLES; p++) begin : g_column
    logic [5:0] column_mem [LUT_RAM_DEPTH];
    always_ff @(posedge clk) begin
      if (accept)
        column_mem[lut_address(accept_index)] <= {order_act[p], order[p]};
    end
    assign snapshot[p] = column_mem[lut_address(p1_miss)];
  end

  // p0: pick a miss to probe
  logic              p0_fire;
  logic [MISSES-1:0] p0_mask;
  logic [MISSES-1:0] p0_grant;
  miss_t             p0_index;

  assign p0_fire  = |is_probe;
  assign p0_grant = (|(is_probe & p0_mask)) ? lowest(is_probe & p0_mask) : lowest(is_probe);
  assign p0_index = encode(p0_grant);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p0_mask  <= '0;
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_fire;
      if (p0_fire)
        p0_mask <= above(p0_grant);
    end
  end

  // one-hot selects keep the pick off the mux select lines
  logic [4:0] p0_position;

  always_comb begin
    p0_position = '0;
    for (int i = 0; i < MISSES; i++)
      if (p0_grant[i])
        p0_position = p0_position | position[i];
  end

  always_ff @(posedge clk) begin
    p1_miss     <= p0_index;
    p1_position <= p0_position;
  end

  // p1: read the snapshot
  logic               q_valid;
  miss_t              q_miss;
  logic [TUPLE_W-1:0] q_tuple;
  logic               q_active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      q_valid <= 1'b0;
    else
      q_valid <= p1_valid;
  end

  always_ff @(posedge clk) begin
    q_miss   <= p1_miss;
    q_tuple  <= snapshot[p1_position][4:0];
    q_active <= snapshot[p1_position][5];
  end

  // q: issue, or skip a tuple inactive at the snapshot
  logic q_issue;
  logic q_skip;

  assign q_skip  = q_valid && !q_active;
  assign q_issue = q_valid && q_active;

  always_ff @(posedge clk) begin
    if (accept) begin
      position[accept_index]   <= '0;
      remaining[accept_index]  <= active_count;
      last_tuple[accept_index] <= none_active;
    end
    if (q_issue || q_skip)
      position[q_miss] <= position[q_miss] + 5'd1;
    if (q_issue) begin
      remaining[q_miss]  <= remaining[q_miss] - 6'd1;
      last_tuple[q_miss] <= remaining[q_miss] == 6'd1;
    end
  end

  logic               p2_valid;
  miss_t              p2_miss;
  logic [TUPLE_W-1:0] p2_tuple;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      p2_valid <= 1'b0;
    else
      p2_valid <= q_issue;
  end

  always_ff @(posedge clk) begin
    p2_miss  <= q_miss;
    p2_tuple <= q_tuple;
  end

  // p2: mask the key
  logic [KEY_W-1:0] p2_mask;
  logic [15:0]      p2_seed;
  logic [KEY_W-1:0] p2_key;

  assign p2_mask = mask_mem[p2_tuple];
  assign p2_seed = seed_mem[p2_tuple];
  assign p2_key  = key_mem[lut_address(p2_miss)];

  logic               p3_valid;
  miss_t              p3_miss;
  logic [TUPLE_W-1:0] p3_tuple;
  logic [KEY_W-1:0]   p3_key;
  logic [15:0]        p3_seed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      p3_valid <= 1'b0;
    else
      p3_valid <= p2_valid;
  end

  always_ff @(posedge clk) begin
    p3_miss  <= p2_miss;
    p3_tuple <= p2_tuple;
    p3_key   <= p2_key & p2_mask;
    p3_seed  <= p2_seed;
  end

  // p3: keep the masked key for the compare, hash
  logic [KEY_W-1:0] masked_mem [LUT_RAM_DEPTH];

  always_ff @(posedge clk) begin
    if (p3_valid) begin
      masked_mem[lut_address(p3_miss)] <= p3_key;
      tuple_r[p3_miss]    <= p3_tuple;
    end
  end

  logic     p4_valid;
  miss_t    p4_miss;

  megaflow_hash u_hash (
    .clk   (clk),
    .key   (p3_key),
    .tuple (p3_tuple),
    .seed  (p3_seed),
    .hash  (p4_hash)
  );

  // p4 to p7: buckets registered, fingerprint words two cycles later
  logic            p5_valid;
  logic            p6_valid;
  logic            p7_valid;
  miss_t           p5_miss;
  miss_t           p6_miss;
  miss_t           p7_miss;
  logic [FP_W-1:0] p5_fp;
  logic [FP_W-1:0] p6_fp;
  logic [FP_W-1:0] p7_fp;
  logic [BUCKET_W-1:0] p6_bucket1;
  logic [BUCKET_W-1:0] p6_bucket2;
  logic [BUCKET_W-1:0] p7_bucket1;
  logic [BUCKET_W-1:0] p7_bucket2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      p7_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      p7_valid <= p6_valid;
    end
  end

  always_ff @(posedge clk) begin
    p4_miss    <= p3_miss;
    p5_miss    <= p4_miss;
    p5_bucket1 <= p4_hash.bucket1;
    p5_bucket2 <= p4_hash.bucket2;
    p5_fp      <= p4_hash.fingerprint;
    p6_miss    <= p5_miss;
    p6_fp      <= p5_fp;
    p6_bucket1 <= p5_bucket1;
    p6_bucket2 <= p5_bucket2;
    p7_miss    <= p6_miss;
    p7_fp      <= p6_fp;
    p7_bucket1 <= p6_bucket1;
    p7_bucket2 <= p6_bucket2;
  end

  // p7: occupied slots whose fingerprint matches, B1 in the low half
  logic                p8_valid;
  miss_t               p8_miss;
  logic [CANDS-1:0]    p8_cand;
  logic                p8_any;
  logic [CANDS-1:0]    p7_cand;
  logic [BUCKET_W-1:0] p8_bucket1;
  logic [BUCKET_W-1:0] p8_bucket2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      p8_valid <= 1'b0;
    else
      p8_valid <= p7_valid;
  end

  always_ff @(posedge clk) begin
    p8_miss    <= p7_miss;
    p8_bucket1 <= p7_bucket1;
    p8_bucket2 <= p7_bucket2;
    p8_cand    <= p7_cand;
    p8_any     <= |p7_cand;
  end

  always_comb begin
    for (int j = 0; j < BUCKET_SLOTS; j++) begin
      p7_cand[j]                = p7_word1[j*FP_FIELD_W +: FP_FIELD_W] == {1'b1, p7_fp};
      p7_cand[BUCKET_SLOTS + j] = p7_word2[j*FP_FIELD_W +: FP_FIELD_W] == {1'b1, p7_fp};
    end
  end

  // p8: the first candidate is read next, the rest wait for its answer

  // The slot that follows a failed read is prepared a cycle after the
  // candidates change, well before that read can be answered.
  for (genvar i = 0; i < MISSES; i++) begin : g_next
    always_ff @(posedge clk) begin
      next_slot[i] <= first_slot(rest_r[i], bucket1_r[i], bucket2_r[i]);
      next_rest[i] <= drop_first(rest_r[i]);
      next_any[i]  <= |rest_r[i];
    end
  end

  // sram read requests; up is sram_up, registered here from its value a
  // cycle ahead, and every read in flight is lost when it falls
  logic up;
  logic up_last;
  logic up_fall;
  logic up_rise;

  // up_last leaves reset high, so the core reset counts as a fall and frees
  // the install manager's read register
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      up      <= 1'b0;
      up_last <= 1'b1;
    end else begin
      up      <= sram_up_next;
      up_last <= up;
    end
  end

  assign up_fall = up_last && !up;
  assign up_rise = up && !up_last;

  // install manager reads wait in a register of their own
  logic            ir_held;
  logic [MF_W-1:0] ir_slot;
  logic            ir_move;
  logic            ir_keep;

  // ir_free is kept as a net of its own, or ABC folds ir_valid into its cone
  // and ir_valid reaches ir_ready through two levels
  (* keep *) logic ir_free;

  logic              sr_fill;
  logic [MISSES-1:0] sr_mask;
  logic [MISSES-1:0] sr_pick;
  miss_t             sr_index;
  logic              sr_pending;
  logic [MISSES-1:0] sr_held;
  logic [MISSES-1:0] sr_owner;
  logic              any_read;

  // A probe read in the request register is kept while sram_up is low, and
  // an empty register is filled from the reads waiting, so the port takes a
  // read in its first open cycle. An install manager read held in the cycle
  // in which sram_up falls is dropped, in the request register or in its own,
  // because the install manager offers it again. One taken while sram_up is
  // low is kept, and its own register stays held while the request register
  // has a copy behind any probe read, until sram_up rises.
  assign any_read = |is_read;
  assign sr_held  = sr_owner & {MISSES{sr_pending}};
  assign sr_fill  = running && !up && (!sr_pending || sr_tag[3]);
  assign sr_pick  = (|(is_read & sr_mask)) ? lowest(is_read & sr_mask) : lowest(is_read);
  assign sr_index = encode(sr_pick);
  assign ir_move  = running && up && !sr_pending && ir_held && !any_read;
  assign ir_keep  = ir_held && !up_fall && !any_read;
  assign ir_free  = ir_move || up_fall || (up_rise && sr_pending && sr_tag[3]);

  // Every flop that sr_ready reaches gets its next value for both values of
  // sr_ready, and sr_ready picks one, so it passes a single LUT.
  logic [1:0]                   sr_load;
  logic [1:0]                   sr_probe;
  (* keep *) logic [1:0]        pending_next;
  (* keep *) logic [MISSES-1:0] mask_next [2];
  logic [MISSES-1:0]            sr_grant [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      sr_load[r]      = running && up && (!sr_pending || r == 1);
      sr_probe[r]     = (sr_load[r] || sr_fill) && any_read;
      sr_grant[r]     = sr_pick & {MISSES{sr_probe[r]}};
      mask_next[r]    = sr_probe[r] ? above(sr_pick) : sr_mask;
      if (sr_load[r])
        pending_next[r] = any_read || ir_move;
      else if (sr_fill)
        pending_next[r] = any_read || ir_keep;
      else
        pending_next[r] = sr_pending;
    end
  end

  // The request register loads whenever it may, and a load with no read
  // leaves it empty, so its enable needs no pick.
  logic request_load;

  assign request_load = up ? (!sr_pending || sr_ready) : (!sr_pending || sr_tag[3]);

  // an install manager read is held while ir_ready is low
  assign ir_held = !ir_ready;

  // Both outcomes of the pending flag are registered with sr_ready and
  // picked after the flops, so that the pick for sr_valid is not shared.
  logic       ready_seen;
  logic [1:0] pending_both;

  assign sr_pending = ready_seen ? pending_both[1] : pending_both[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ready_seen   <= 1'b0;
      pending_both <= '0;
      sr_valid     <= 1'b0;
      sr_mask      <= '0;
      ir_ready     <= 1'b0;
    end else begin
      ready_seen   <= sr_ready;
      pending_both <= pending_next;
      sr_valid     <= sram_up_next && (sr_ready ? pending_next[1] : pending_next[0]);
      sr_mask      <= sr_ready ? mask_next[1] : mask_next[0];
      ir_ready     <= ir_ready ? !ir_valid : ir_free;
    end
  end

  always_ff @(posedge clk) begin
    if (ir_valid && ir_ready)
      ir_slot <= ir_entry;
  end

  logic [MF_W-1:0] sr_slot;

  always_comb begin
    sr_slot = '0;
    for (int i = 0; i < MISSES; i++)
      if (sr_pick[i])
        sr_slot = sr_slot | read_slot[i];
  end

  // tag bit 3 marks a read of the install manager, whose low bits are unused
  always_ff @(posedge clk) begin
    if (request_load) begin
      sr_entry <= any_read ? sr_slot : ir_slot;
      sr_tag   <= {!any_read, any_read ? sr_index : ir_slot[2:0]};
      sr_owner <= sr_pick;
    end
  end

  // install manager responses
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      ip_valid <= 1'b0;
    else
      ip_valid <= sp_valid && sp_tag[3];
  end

  always_ff @(posedge clk) begin
    ip_beat <= sp_beat;
    ip_data <= sp_data;
  end

  // r1: probe response beats, registered on arrival
  logic        r1_valid;
  miss_t       r1_miss;
  logic [1:0]  r1_beat;
  logic [71:0] r1_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      r1_valid <= 1'b0;
    else
      r1_valid <= sp_valid && !sp_tag[3];
  end

  always_ff @(posedge clk) begin
    r1_miss <= sp_tag[2:0];
    r1_beat <= sp_beat;
    r1_data <= sp_data;
  end

  // r2: compare one beat with the expected slice of the miss, and take the
  // handle and action from the last
  logic [ENTRY_BITS-1:0] r1_expect;
  logic [BEAT_W-1:0]     r1_slice;
  logic [BEAT_W-1:0]     r1_diff;
  logic                r2_valid;
  logic [MISSES-1:0]   r2_owner;
  logic [1:0]          r2_beat;
  logic [9:0]          r2_partial;
  logic                r2_parity;
  logic [MF_W-1:0]     r2_handle;
  logic [ACTION_W-1:0] r2_action;

  assign r1_expect = {30'd0, tuple_r[r1_miss], 3'd0, masked_mem[lut_address(r1_miss)]};
  assign r1_slice  = {r1_data[70:36], r1_data[34:0]};
  assign r1_diff   = (r1_slice ^ r1_expect[BEAT_W*r1_beat +: BEAT_W]) & CARE[BEAT_W*r1_beat +: BEAT_W];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      r2_valid <= 1'b0;
    else
      r2_valid <= r1_valid;
  end

  always_ff @(posedge clk) begin
    r2_owner  <= MISSES'(1) << r1_miss;
    r2_parity <= (^r1_data[35:0]) | (^r1_data[71:36]);
    for (int k = 0; k < 10; k++)
      r2_partial[k] <= |r1_diff[7*k +: 7];
  end

  // kept apart from the install manager's register of the same response
  logic [14:0] r2_action_bits;

  (* keep *)
  always_ff @(posedge clk) begin
    r2_beat        <= r1_beat;
    r2_handle      <= r1_slice[E_HANDLE - 3*BEAT_W +: MF_W];
    r2_action_bits <= {r1_slice[E_ACTION_HI - 3*BEAT_W +: 12], r1_slice[E_ACTION_LO - 3*BEAT_W +: 3]};
  end

  assign r2_action = {(ACTION_W - 15)'(0), r2_action_bits};

  // r3: accumulate over the four beats and decide, per miss
  logic              r2_bad;
  logic [MISSES-1:0] r2_live;
  logic [MISSES-1:0] r3_here;
  logic [MISSES-1:0] r3_fail;
  logic [MISSES-1:0] r3_pass;

  // beats for a miss whose read waits in the request register belong to a
  // read lost when sram_up fell
  assign r2_bad  = (|r2_partial) || r2_parity;
  assign r2_live = r2_owner & is_sent & ~sr_held & {MISSES{r2_valid}};
  assign r3_here = r2_live & {MISSES{r2_beat == 2'd3}};
  assign r3_fail = r3_here & (mismatch_r | {MISSES{r2_bad}});
  assign r3_pass = r3_here & ~mismatch_r & {MISSES{!r2_bad}};

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISSES; i++) begin
      if (r2_live[i])
        mismatch_r[i] <= (r2_beat != 2'd0 && mismatch_r[i]) || r2_bad;
      if (r3_here[i]) begin
        action_r[i] <= r2_action;
        handle_r[i] <= r2_handle;
      end
    end
  end

  // candidates of each miss
  always_ff @(posedge clk) begin
    if (p8_valid) begin
      bucket1_r[p8_miss] <= p8_bucket1;
      bucket2_r[p8_miss] <= p8_bucket2;
      read_slot[p8_miss] <= first_slot(p8_cand, p8_bucket1, p8_bucket2);
      rest_r[p8_miss]    <= drop_first(p8_cand);
    end
    for (int i = 0; i < MISSES; i++)
      if (r3_fail[i]) begin
        read_slot[i] <= next_slot[i];
        rest_r[i]    <= next_rest[i];
      end
  end

  // finish: the one-hot pick is registered, and the fields of the picked
  // miss are gathered from it in the next cycle
  logic              end_pick;
  logic [MISSES-1:0] end_grant;
  logic              fin_valid;
  logic              fin_hit;
  logic              fin_take;
  logic              fin_install;
  logic [MISSES-1:0] is_settle;

  assign end_pick  = |is_end;
  assign end_grant = lowest(is_end);

  (* keep *) logic [2:0]          fin_port;
  (* keep *) logic [TAG_W-1:0]    fin_tag;
  (* keep *) logic [MF_W-1:0]     fin_handle;
  (* keep *) logic [TUPLE_W-1:0]  fin_tuple;
  (* keep *) logic [ACTION_W-1:0] fin_action;

  always_comb begin
    fin_port   = '0;
    fin_tag    = '0;
    fin_handle = '0;
    fin_tuple  = '0;
    fin_action = '0;
    for (int i = 0; i < MISSES; i++) begin
      fin_port   = fin_port   | (port_r[i]   & {3{is_finish[i]}});
      fin_tag    = fin_tag    | (tag_r[i]    & {TAG_W{is_finish[i]}});
      fin_handle = fin_handle | (handle_r[i] & {MF_W{is_finish[i]}});
      fin_tuple  = fin_tuple  | (tuple_r[i]  & {TUPLE_W{is_finish[i]}});
      fin_action = fin_action | (action_r[i] & {ACTION_W{is_finish[i]}});
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fin_valid   <= 1'b0;
      fin_take    <= 1'b0;
      fin_install <= 1'b0;
      rec_take    <= 1'b0;
      mres_valid  <= 1'b0;
      used_valid  <= 1'b0;
      bump_valid  <= 1'b0;
    end else begin
      fin_valid   <= end_pick;
      fin_take    <= |(end_grant & is_hit);
      fin_install <= fin_take && rec_avail;
      rec_take    <= fin_take && rec_avail;
      mres_valid  <= fin_valid;
      used_valid  <= fin_take;
      bump_valid  <= fin_take;
    end
  end

  always_ff @(posedge clk) begin
    fin_hit     <= |(end_grant & is_hit);
    mres_port   <= fin_port;
    mres_tag    <= fin_tag;
    used_mf     <= fin_handle;
    bump_tuple  <= fin_tuple;
    mres_action <= '0;
    if (!fin_hit) begin
      mres_kind   <= RES_PUNT;
      mres_reason <= REASON_NO_MATCH;
    end else if (rec_avail) begin
      mres_kind   <= RES_FORWARD;
      mres_reason <= REASON_NONE;
      mres_action <= fin_action;
    end else begin
      mres_kind   <= RES_DROP;
      mres_reason <= REASON_NO_RECORD;
    end
  end

  // Installs leave from a register of one install, loaded while it is
  // empty, so that inst_ready reaches only its valid flop and the release.
  logic              any_install;
  logic [MISSES-1:0] inst_pick;
  logic [MISSES-1:0] inst_grant;
  miss_t             inst_index;
  logic [MISSES-1:0] inst_owner;
  logic [MISSES-1:0] released;

  assign any_install = |is_install;
  assign inst_pick   = lowest(is_install);
  assign inst_grant  = inst_pick & {MISSES{!inst_valid}};
  assign inst_index  = encode(inst_pick);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      inst_valid <= 1'b0;
      released   <= '0;
    end else begin
      inst_valid <= inst_valid ? !inst_ready : any_install;
      released   <= inst_owner & {MISSES{inst_valid && inst_ready}};
    end
  end

  always_ff @(posedge clk) begin
    if (!inst_valid) begin
      inst_owner  <= inst_pick;
      inst_key    <= key_mem[lut_address(inst_index)];
      inst_action <= action_r[inst_index];
      inst_mf     <= handle_r[inst_index];
      inst_len    <= len_r[lut_address(inst_index)];
    end
  end

  // miss state; each state has its own events, so the terms never overlap
  logic [MISSES-1:0] q_back;
  logic [MISSES-1:0] p8_here;
  logic [MISSES-1:0] r3_again;
  logic [MISSES-1:0] r3_over;

  always_comb begin
    for (int i = 0; i < MISSES; i++) begin
      q_back[i]  = q_skip && q_miss == miss_t'(i);
      p8_here[i] = p8_valid && p8_miss == miss_t'(i);
    end
    r3_again = r3_fail & next_any;
    r3_over  = r3_fail & ~next_any;
  end

  // both next picks are formed before accept is known
  assign idle_kept  = is_idle
                    | (is_settle & {MISSES{!fin_install}})
                    | released;
  assign idle_after = idle_kept & ~free_pick;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_pick <= MISSES'(1);
      free_any  <= 1'b1;
    end else if (accept) begin
      free_pick <= lowest(idle_after);
      free_any  <= |idle_after;
    end else begin
      free_pick <= lowest(idle_kept);
      free_any  <= |idle_kept;
    end
  end

  // read and sent states for both values of sr_ready
  (* keep *) logic [MISSES-1:0] read_next [2];
  (* keep *) logic [MISSES-1:0] sent_next [2];

  // a response completing as sram_up falls is still good, and a read still
  // in the request register is not lost
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_next[r] = (is_issued & p8_here & {MISSES{p8_any}})
                   | (is_read & ~sr_grant[r])
                   | (is_sent & r3_again)
                   | (is_sent & ~r3_here & ~sr_held & {MISSES{!up}});
      sent_next[r] = (is_read & sr_grant[r])
                   | (is_sent & ~r3_here & (sr_held | {MISSES{up}}));
    end
  end

  (* keep *) logic [MISSES-1:0] read_pick;
  (* keep *) logic [MISSES-1:0] sent_pick;

  assign read_pick = sr_ready ? read_next[1] : read_next[0];
  assign sent_pick = sr_ready ? sent_next[1] : sent_next[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      is_idle     <= '1;
      is_probe    <= '0;
      is_issued   <= '0;
      is_read     <= '0;
      is_sent     <= '0;
      is_done     <= '0;
      is_hit      <= '0;
      is_finish   <= '0;
      is_settle   <= '0;
      is_install  <= '0;
    end else begin
      is_idle     <= idle_kept & ~accept_grant;
      is_probe    <= (accept_grant & {MISSES{!none_active}})
                   | (is_probe & ~p0_grant)
                   | (is_issued & q_back)
                   | (is_issued & p8_here & {MISSES{!p8_any}} & ~last_tuple)
                   | (is_sent & r3_over & ~last_tuple);
      is_issued   <= (is_probe & p0_grant)
                   | (is_issued & ~q_back & ~p8_here);
      is_read     <= read_pick;
      is_sent     <= sent_pick;
      is_done     <= (accept_grant & {MISSES{none_active}})
                   | (is_issued & p8_here & {MISSES{!p8_any}} & last_tuple)
                   | (is_sent & r3_over & last_tuple)
                   | (is_done & ~end_grant);
      is_hit      <= (is_sent & r3_pass)
                   | (is_hit & ~end_grant);
      is_finish   <= end_grant;
      is_settle   <= is_finish;
      is_install  <= (is_settle & {MISSES{fin_install}})
                   | (is_install & ~inst_grant);
    end
  end

  // fence: wait for every miss busy at the request to go idle; fence_req
  // picks between the two precomputed outcomes
  logic                         fence_wait;
  logic [MISSES-1:0]            fence_mask;
  logic [MISSES-1:0]            fence_busy;
  logic [MISSES-1:0]            fence_left;
  (* keep *) logic [MISSES+1:0] fence_high;
  (* keep *) logic [MISSES+1:0] fence_low;

  assign fence_busy = ~is_idle;
  assign fence_left = fence_mask & fence_busy;
  assign fence_high = {fence_busy == '0, fence_busy != '0, fence_busy};
  assign fence_low  = {fence_wait && fence_left == '0, fence_wait && fence_left != '0, fence_left};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fence_wait <= 1'b0;
      fence_mask <= '0;
      fence_ack  <= 1'b0;
    end else begin
      {fence_ack, fence_wait, fence_mask} <= fence_req ? fence_high : fence_low;
    end
  end

  // statistics
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stat <= '0;
    end else begin
      stat[0] <= sr_valid && sr_ready && !sr_tag[3];
      stat[1] <= fin_valid && fin_hit;
      stat[2] <= fin_valid && !fin_hit;
      stat[3] <= fin_valid && fin_hit && !rec_avail;
    end
  end

endmodule
