module front_table
  import flatey_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // lookups
  input  logic                   lk_valid,
  output logic                   lk_ready,
  input  logic [KEY_W-1:0]       lk_key,
  input  logic [LEN_W-1:0]       lk_len,
  input  logic [2:0]             lk_port,
  input  logic [TAG_W-1:0]       lk_tag,

  // front results
  output logic                   fres_valid,
  output logic [2:0]             fres_port,
  output logic [TAG_W-1:0]       fres_tag,
  output result_kind_t           fres_kind,
  output logic [ACTION_W-1:0]    fres_action,
  output logic [FRONT_IDX_W-1:0] fres_hash,

  // misses toward the megaflow engine
  output logic                   miss_valid,
  input  logic                   miss_ready,
  output logic [KEY_W-1:0]       miss_key,
  output logic [LEN_W-1:0]       miss_len,
  output logic [2:0]             miss_port,
  output logic [TAG_W-1:0]       miss_tag,

  // installs
  input  logic                   inst_valid,
  output logic                   inst_ready,
  input  logic [KEY_W-1:0]       inst_key,
  input  logic [ACTION_W-1:0]    inst_action,
  input  logic [MF_W-1:0]        inst_mf,
  input  logic [LEN_W-1:0]       inst_len,

  // sweeps
  input  logic                   sw_valid,
  output logic                   sw_ready,
  input  logic                   sw_way,
  input  logic [FRONT_IDX_W-1:0] sw_index,
  input  logic                   sw_age,

  // slot reads
  input  logic                   rd_valid,
  output logic                   rd_ready,
  input  logic                   rd_way,
  input  logic [FRONT_IDX_W-1:0] rd_index,
  output logic                   rdres_valid,
  output logic                   rdres_way,
  output logic [FRONT_IDX_W-1:0] rdres_index,
  output logic                   rdres_entry_valid,
  output logic [KEY_W-1:0]       rdres_key,
  output logic [MF_W-1:0]        rdres_mf,
  output logic [ACTION_W-1:0]    rdres_action,
  output logic [PKT_CNT_W-1:0]   rdres_packets,
  output logic [BYTE_CNT_W-1:0]  rdres_bytes,

  // expiry records
  output logic                   exp_valid,
  output logic [KEY_W-1:0]       exp_key,
  output logic [MF_W-1:0]        exp_mf,
  output logic [PKT_CNT_W-1:0]   exp_packets,
  output logic [BYTE_CNT_W-1:0]  exp_bytes,
  output logic [2:0]             exp_reason,

  // record credits
  input  logic                   rec_avail,
  output logic                   rec_take,
  output logic                   rec_return,

  // megaflow valid bitmap
  input  logic                   mfv_we,
  input  logic [MF_W-1:0]        mfv_index,
  input  logic                   mfv_value,

  output logic                   used_valid,
  output logic [MF_W-1:0]        used_mf,

  input  logic                   fence_req,
  output logic                   fence_ack,

  output logic                   clear_busy,
  output logic [3:0]             stat
);

  localparam int WORD_W     = 288;
  localparam int COUNT_W    = PKT_CNT_W + BYTE_CNT_W + 1;
  localparam int GROUP_W    = 72;
  localparam int VALID_BIT  = KEY_W;
  localparam int MF_LSB     = KEY_W + 1;
  localparam int ACTION_LSB = MF_LSB + MF_W;
  localparam int USED_BIT   = PKT_CNT_W + BYTE_CNT_W;
  localparam int MISS_DEPTH = 16;
  localparam int MISS_W     = KEY_W + LEN_W + 3 + TAG_W;

  localparam logic [1:0] OP_LOOKUP  = 2'd0;
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_SWEEP   = 2'd2;
  localparam logic [1:0] OP_READ    = 2'd3;

  localparam logic [1:0] COUNT_SUMS = 2'd0;
  localparam logic [1:0] COUNT_NEW  = 2'd1;
  localparam logic [1:0] COUNT_AGED = 2'd2;
  localparam logic [1:0] COUNT_ZERO = 2'd3;

  typedef struct packed {
    logic [1:0]             kind;
    logic                   way;
    logic                   age;
    logic [KEY_W-1:0]       key;
    logic [LEN_W-1:0]       len;
    logic [2:0]             port;
    logic [TAG_W-1:0]       tag;
    logic [MF_W-1:0]        mf;
    logic [ACTION_W-1:0]    action;
    logic [FRONT_IDX_W-1:0] index0;
    logic [FRONT_IDX_W-1:0] index1;
  } op_t;

  // the last stages carry a few fields that they no longer read
  /* verilator lint_off UNUSEDSIGNAL */
  op_t  op0, op1, op2, op3, op4, op5, op6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic v1, v2, v3, v4, v5, v6;

  logic                   clearing;
  logic [FRONT_IDX_W-1:0] clear_index;

  logic miss_room;

  // state used ahead of its own section
  logic lookup_half5;
  logic sweep_credit_free;

  // input slots
  // Every request is registered in a slot of its own before admission, so
  // the readies are flops and the hash starts from flops.
  logic                   lk_full, inst_full, sw_full, rd_full;
  logic                   take_install, take_lookup, take_sweep, take_read, admit;
  logic [KEY_W-1:0]       lk_key_q, inst_key_q;
  logic [LEN_W-1:0]       lk_len_q, inst_len_q;
  logic [2:0]             lk_port_q;
  logic [TAG_W-1:0]       lk_tag_q;
  logic [ACTION_W-1:0]    inst_action_q;
  logic [MF_W-1:0]        inst_mf_q;
  logic                   sw_way_q, sw_age_q, rd_way_q;
  logic [FRONT_IDX_W-1:0] sw_index_q, rd_index_q;

  front_table_slot #(.WIDTH(KEY_W + LEN_W + 3 + TAG_W)) lookup_slot (
    .clk, .rst,
    .open     (~clearing),
    .in_valid (lk_valid),
    .in_ready (lk_ready),
    .in_data  ({lk_key, lk_len, lk_port, lk_tag}),
    .full     (lk_full),
    .take     (take_lookup),
    .data     ({lk_key_q, lk_len_q, lk_port_q, lk_tag_q})
  );

  front_table_slot #(.WIDTH(KEY_W + ACTION_W + MF_W + LEN_W)) install_slot (
    .clk, .rst,
    .open     (~clearing),
    .in_valid (inst_valid),
    .in_ready (inst_ready),
    .in_data  ({inst_key, inst_action, inst_mf, inst_len}),
    .full     (inst_full),
    .take     (take_install),
    .data     ({inst_key_q, inst_action_q, inst_mf_q, inst_len_q})
  );

  front_table_slot #(.WIDTH(FRONT_IDX_W + 2), .AFTER_VALID(1'b1)) sweep_slot (
    .clk, .rst,
    .open     (~clearing & sweep_credit_free),
    .in_valid (sw_valid),
    .in_ready (sw_ready),
    .in_data  ({sw_way, sw_index, sw_age}),
    .full     (sw_full),
    .take     (take_sweep),
    .data     ({sw_way_q, sw_index_q, sw_age_q})
  );

  front_table_slot #(.WIDTH(FRONT_IDX_W + 1)) read_slot (
    .clk, .rst,
    .open     (~clearing),
    .in_valid (rd_valid),
    .in_ready (rd_ready),
    .in_data  ({rd_way, rd_index}),
    .full     (rd_full),
    .take     (take_read),
    .data     ({rd_way_q, rd_index_q})
  );

  // sweep credits
  // A sweep is accepted only with a record credit in hand, as before the
  // input slots, so the install manager never hands over a sweep that may
  // wait without bound. While a sweep is offered or waits in its slot, the
  // table keeps one credit beside it for the next, so that sweeps still
  // follow each other every fourth cycle. That credit stays held after the
  // last sweep of a pass. A request is never made in two cycles running, so
  // a credit taken in one cycle is counted before the next request, and never
  // in a cycle in which a lookup in F6 may take one for a half-range export.
  logic            credit_want;
  logic [1:0]      credit_got, credit_used, credits;
  (* keep *) logic credit_may;

  assign credits           = credit_got - credit_used;
  assign sweep_credit_free = credits > 2'(sw_full);
  assign credit_may        = ~credit_want & ~lookup_half5 & ~clearing & ~sweep_credit_free;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      credit_want <= 1'b0;
      credit_got  <= '0;
      credit_used <= '0;
    end else begin
      credit_want <= credit_may & (sw_valid | sw_full);
      if (credit_want & rec_avail)
        credit_got <= credit_got + 2'd1;
      if (take_sweep)
        credit_used <= credit_used + 2'd1;
    end
  end

  // admission
  logic       grant_install, grant_lookup, grant_sweep, grant_read;
  logic [2:0] spacing;
  logic       read_turn;
  logic       open_next, sweep_wanted;

  assign take_install = inst_full & grant_install;
  assign take_lookup  = lk_full & grant_lookup;
  assign take_sweep   = sw_full & grant_sweep;
  assign take_read    = rd_full & grant_read;
  assign admit        = take_install | take_lookup | take_sweep | take_read;

  assign open_next    = ~admit & (spacing <= 3'd1) & ~clearing;
  assign sweep_wanted = sw_full;

  // The modify bubble is a longer spacing: after an install the next
  // admission comes in the cycle after the install leaves F6.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      spacing       <= '0;
      grant_install <= 1'b0;
      grant_lookup  <= 1'b0;
      grant_sweep   <= 1'b0;
      grant_read    <= 1'b0;
      read_turn     <= 1'b0;
    end else begin
      if (admit)
        spacing <= take_install ? 3'd6 : 3'd3;
      else if (spacing != 3'd0)
        spacing <= spacing - 3'd1;

      grant_install <= open_next & inst_full;
      grant_lookup  <= open_next & ~inst_full & lk_full & miss_room;
      grant_sweep   <= open_next & ~inst_full & ~lk_full & sweep_wanted & (~rd_full | ~read_turn);
      grant_read    <= open_next & ~inst_full & ~lk_full & rd_full & (~sweep_wanted | read_turn);

      if (take_sweep)
        read_turn <= 1'b1;
      else if (take_read)
        read_turn <= 1'b0;
    end
  end

  // F0 operation and hashes. The hash is affine in the key, so each index bit
  // is the parity of a fixed set of key bits. The sets are taken from the
  // package hash at elaboration, because the bit-serial loop of the package
  // function synthesizes as a long chain.
  localparam int HASH_W = 2 * FRONT_IDX_W;

  function automatic logic [HASH_W*KEY_W-1:0] hash_masks();
    logic [HASH_W*KEY_W-1:0] masks;
    logic [KEY_W-1:0]        unit;
    logic [HASH_W-1:0]       base, column;
    base = {front_index('0, 1'b1), front_index('0, 1'b0)};
    for (int i = 0; i < KEY_W; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      column = {front_index(unit, 1'b1), front_index(unit, 1'b0)} ^ base;
      for (int b = 0; b < HASH_W; b++)
        masks[b*KEY_W + i] = column[b];
    end
    return masks;
  endfunction

  localparam logic [HASH_W*KEY_W-1:0] HASH_MASKS = hash_masks();
  localparam logic [HASH_W-1:0] HASH_BASE = {front_index('0, 1'b1), front_index('0, 1'b0)};

  logic [KEY_W-1:0]  admit_key;
  logic [HASH_W-1:0] admit_hash;

  for (genvar b = 0; b < HASH_W; b++) begin : hash_bit
    assign admit_hash[b] = HASH_BASE[b] ^ (^(admit_key & HASH_MASKS[b*KEY_W +: KEY_W]));
  end

  assign admit_key = grant_install ? inst_key_q : lk_key_q;

  always_comb begin
    op0.kind   = grant_install ? OP_INSTALL :
                 grant_lookup  ? OP_LOOKUP  :
                 grant_sweep   ? OP_SWEEP   : OP_READ;
    op0.way    = grant_sweep ? sw_way_q : rd_way_q;
    op0.age    = sw_age_q;
    op0.key    = admit_key;
    op0.len    = grant_install ? inst_len_q : lk_len_q;
    op0.port   = lk_port_q;
    op0.tag    = lk_tag_q;
    op0.mf     = inst_mf_q;
    op0.action = inst_action_q;
    if (grant_sweep | grant_read) begin
      op0.index0 = grant_sweep ? sw_index_q : rd_index_q;
      op0.index1 = op0.index0;
    end else begin
      op0.index0 = admit_hash[FRONT_IDX_W-1:0];
      op0.index1 = admit_hash[HASH_W-1:FRONT_IDX_W];
    end
  end

  // pipeline registers
  always_ff @(posedge clk) begin
    op1 <= op0;
    op2 <= op1;
    op3 <= op2;
    op4 <= op3;
    op5 <= op4;
    op6 <= op5;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      v4 <= 1'b0;
      v5 <= 1'b0;
      v6 <= 1'b0;
    end else begin
      v1 <= admit;
      v2 <= v1;
      v3 <= v2;
      v4 <= v3;
      v5 <= v4;
      v6 <= v5;
    end
  end

  // table block RAMs, F1 index in, F4 data out
  // The key word is held as three 72-bit groups of the key, one group of the
  // key's top bits, the valid bit and the action, and the parent index alone
  // in an early group. The spare bits are not stored.
  localparam int KEY_GROUPS = 3;
  localparam int TOP_LSB    = KEY_GROUPS * GROUP_W;
  localparam int TOP_W      = VALID_BIT + 1 - TOP_LSB + ACTION_W;

  logic [1:0][WORD_W-1:0]         word_read;
  logic [1:0][MF_W-1:0]           parent_early;
  // the early outputs of the other groups are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][WORD_W-1:0]         word_early;
  logic [1:0][COUNT_W-1:0]        count_early;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][COUNT_W-1:0]        count_read;
  logic [1:0]                     word_we_next, count_we_next;
  logic [1:0][FRONT_IDX_W-1:0]    read_index, write_index_next;
  logic [ACTION_LSB+ACTION_W-1:0] word_write;
  logic [COUNT_W-1:0]             count_write;

  assign read_index[0] = op1.index0;
  assign read_index[1] = op1.index1;

  for (genvar w = 0; w < 2; w++) begin : way
    for (genvar g = 0; g < KEY_GROUPS; g++) begin : word_group
      front_table_ram #(.WIDTH(GROUP_W)) ram (
        .clk          (clk),
        .read_index   (read_index[w]),
        .read_early   (word_early[w][g*GROUP_W +: GROUP_W]),
        .read_data    (word_read[w][g*GROUP_W +: GROUP_W]),
        .write_enable (word_we_next[w]),
        .write_index  (write_index_next[w]),
        .write_data   (word_write[g*GROUP_W +: GROUP_W])
      );
    end

    front_table_ram #(.WIDTH(TOP_W)) top_ram (
      .clk          (clk),
      .read_index   (read_index[w]),
      .read_early   ({word_early[w][ACTION_LSB +: ACTION_W], word_early[w][VALID_BIT:TOP_LSB]}),
      .read_data    ({word_read[w][ACTION_LSB +: ACTION_W], word_read[w][VALID_BIT:TOP_LSB]}),
      .write_enable (word_we_next[w]),
      .write_index  (write_index_next[w]),
      .write_data   ({word_write[ACTION_LSB +: ACTION_W], word_write[VALID_BIT:TOP_LSB]})
    );

    front_table_ram #(.WIDTH(MF_W), .EARLY(1'b1)) parent_ram (
      .clk          (clk),
      .read_index   (read_index[w]),
      .read_early   (parent_early[w]),
      .read_data    (word_read[w][MF_LSB +: MF_W]),
      .write_enable (word_we_next[w]),
      .write_index  (write_index_next[w]),
      .write_data   (word_write[MF_LSB +: MF_W])
    );

    assign word_early[w][MF_LSB +: MF_W]                  = '0;
    assign word_early[w][WORD_W-1:ACTION_LSB+ACTION_W]    = '0;
    assign word_read[w][WORD_W-1:ACTION_LSB+ACTION_W]     = '0;

    front_table_ram #(.WIDTH(COUNT_W)) count_ram (
      .clk          (clk),
      .read_index   (read_index[w]),
      .read_early   (count_early[w]),
      .read_data    (count_read[w]),
      .write_enable (count_we_next[w]),
      .write_index  (write_index_next[w]),
      .write_data   (count_write)
    );
  end

  // megaflow valid bitmap
  // The parent index leaves its early group in F2 and is registered beside
  // the bitmap for the read in F3, so the route across the device has a
  // cycle of its own. Port 0 reads way 0's parent and, one cycle earlier in
  // F2, an install's own parent, when no other operation can be in F3. Port
  // 1 reads way 1's parent. A bit cleared by the install manager is seen up
  // to four cycles late; the removal fence and the purge sweep that follows
  // it cover that window.
  logic [1:0][MF_W-1:0] parent_index;
  logic [1:0]           parent_valid;

  assign parent_index[0] = v2 ? parent_early[0] : op1.mf;
  assign parent_index[1] = parent_early[1];

  front_table_bitmap bitmap (
    .clk          (clk),
    .rst          (rst),
    .write_enable (mfv_we),
    .write_index  (mfv_index),
    .write_value  (mfv_value),
    .read_index   (parent_index),
    .read_next    ({v2, v2 | (v1 & (op1.kind == OP_INSTALL))}),
    .read_value   (parent_valid)
  );

  logic own_valid4;

  always_ff @(posedge clk)
    own_valid4 <= parent_valid[0];

  // write history, newest first
  logic [1:0]                  hist_write;
  logic [1:0]                  hist_way;
  logic [1:0][FRONT_IDX_W-1:0] hist_slot;
  logic [2:0]                  hist_valid;
  logic [2:0][COUNT_W-1:0]     hist_count;

  logic                        f6_write, f6_way, f6_final_valid;
  logic [FRONT_IDX_W-1:0]      f6_slot;
  logic [1:0][2:0]             bypass_next, bypass;

  assign f6_slot = f6_way ? op6.index1 : op6.index0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      hist_write <= '0;
    else
      hist_write <= {hist_write[0], v6 & f6_write};
  end

  always_ff @(posedge clk) begin
    hist_way   <= {hist_way[0], f6_way};
    hist_slot  <= {hist_slot[0], f6_slot};
    hist_valid <= {hist_valid[1:0], f6_final_valid};
    hist_count <= {hist_count[1:0], count_write};
  end

  // F3 bypass selection. A write made in F6 lands on the same edge as the F2
  // read of the operation admitted four cycles later, and the block RAM
  // returns undefined data for it. Only the counter word and the valid bit
  // are replaced: the other key-word fields can collide only with an
  // invalidation, since an install is followed by the modify bubble, and the
  // fields of an invalid entry are never used. The selection is made a cycle
  // early against the entries that will be the history when this operation
  // is in F4: the F6 write now, and the two newest held writes.
  for (genvar w = 0; w < 2; w++) begin : bypass_select
    logic [FRONT_IDX_W-1:0] slot3;
    assign slot3 = w ? op3.index1 : op3.index0;
    assign bypass_next[w][0] = v6 & f6_write & (f6_way == 1'(w)) & (f6_slot == slot3);
    assign bypass_next[w][1] = hist_write[0] & (hist_way[0] == 1'(w)) & (hist_slot[0] == slot3);
    assign bypass_next[w][2] = hist_write[1] & (hist_way[1] == 1'(w)) & (hist_slot[1] == slot3);
  end

  always_ff @(posedge clk)
    bypass <= bypass_next;

  // F4 compare, bypass and counts
  logic [1:0]                 entry_valid, entry_equal, entry_half;
  logic [1:0][COUNT_W-1:0]    entry_count;
  logic [1:0][PKT_CNT_W-1:0]  entry_packets;
  logic [1:0][BYTE_CNT_W-1:0] entry_bytes;
  logic                       match0, match1, victim, target4;

  for (genvar w = 0; w < 2; w++) begin : compare
    assign {entry_valid[w], entry_count[w]} =
        bypass[w][0] ? {hist_valid[0], hist_count[0]} :
        bypass[w][1] ? {hist_valid[1], hist_count[1]} :
        bypass[w][2] ? {hist_valid[2], hist_count[2]} :
                       {word_read[w][VALID_BIT], count_read[w]};

    assign entry_equal[w]   = word_read[w][KEY_W-1:0] == op4.key;
    assign entry_packets[w] = entry_count[w][PKT_CNT_W-1:0] + 1'b1;
    assign entry_bytes[w]   = entry_count[w][PKT_CNT_W +: BYTE_CNT_W] + BYTE_CNT_W'(op4.len);
    assign entry_half[w]    = entry_packets[w][PKT_CNT_W-1] | entry_bytes[w][BYTE_CNT_W-1];
  end

  assign match0 = entry_equal[0] & entry_valid[0];
  assign match1 = entry_equal[1] & entry_valid[1] & ~match0;

  // empty way, else way whose used bit is clear, else way 1
  assign victim = entry_valid[0] & (~entry_valid[1] | entry_count[0][USED_BIT]);

  assign target4 = (op4.kind == OP_SWEEP || op4.kind == OP_READ) ? op4.way :
                   (match0 | match1) ? match1 : victim;

  logic                       f5_matched, f5_way, f5_own_valid;
  logic [1:0]                 f5_parent;
  logic [1:0][KEY_W-1:0]      f5_key;
  logic [1:0][MF_W-1:0]       f5_mf;
  logic [1:0][ACTION_W-1:0]   f5_action;
  logic [1:0][COUNT_W-1:0]    f5_count;
  logic [1:0]                 f5_valid, f5_half;
  logic [1:0][PKT_CNT_W-1:0]  f5_packets;
  logic [1:0][BYTE_CNT_W-1:0] f5_bytes;

  always_ff @(posedge clk) begin
    f5_matched   <= match0 | match1;
    f5_way       <= target4;
    f5_own_valid <= own_valid4;
    f5_parent    <= parent_valid;
    f5_key       <= {word_read[1][KEY_W-1:0], word_read[0][KEY_W-1:0]};
    f5_mf        <= {word_read[1][MF_LSB +: MF_W], word_read[0][MF_LSB +: MF_W]};
    f5_action    <= {word_read[1][ACTION_LSB +: ACTION_W], word_read[0][ACTION_LSB +: ACTION_W]};
    f5_count     <= entry_count;
    f5_valid     <= entry_valid;
    f5_half      <= entry_half;
    f5_packets   <= entry_packets;
    f5_bytes     <= entry_bytes;
  end

  // F5 resolve
  logic                  lookup5, install5, sweep5;
  logic                  pv, t_valid, t_used, t_half;
  logic                  hit, drop, update, replace, place, evict;
  logic                  stale, idle, age_clear;
  logic                  write_word, write_count;
  logic [KEY_W-1:0]      t_key;
  logic [MF_W-1:0]       t_mf;
  logic [ACTION_W-1:0]   t_action;
  logic [COUNT_W-1:0]    t_count;
  logic [PKT_CNT_W-1:0]  t_packets;
  logic [BYTE_CNT_W-1:0] t_bytes;

  assign lookup5  = v5 & (op5.kind == OP_LOOKUP);
  assign install5 = v5 & (op5.kind == OP_INSTALL);
  assign sweep5   = v5 & (op5.kind == OP_SWEEP);

  assign pv        = f5_parent[f5_way];
  assign t_key     = f5_key[f5_way];
  assign t_mf      = f5_mf[f5_way];
  assign t_action  = f5_action[f5_way];
  assign t_count   = f5_count[f5_way];
  assign t_valid   = f5_valid[f5_way];
  assign t_half    = f5_half[f5_way];
  assign t_packets = f5_packets[f5_way];
  assign t_bytes   = f5_bytes[f5_way];
  assign t_used    = t_count[USED_BIT];

  assign hit     = f5_matched & pv;
  assign drop    = ~f5_own_valid;
  assign update  = f5_own_valid & f5_matched & pv;
  assign replace = f5_own_valid & f5_matched & ~pv;
  assign place   = f5_own_valid & ~f5_matched;
  assign evict   = place & t_valid;

  assign stale     = t_valid & ~pv;
  assign idle      = t_valid & pv & op5.age & ~t_used;
  assign age_clear = t_valid & pv & op5.age & t_used;

  assign write_word  = (install5 & (place | replace)) | (sweep5 & (stale | idle));
  assign write_count = (lookup5 & hit) | (install5 & (update | place | replace)) | (sweep5 & age_clear);

  for (genvar w = 0; w < 2; w++) begin : write_select
    assign word_we_next[w]     = clearing | (write_word & (f5_way == 1'(w)));
    assign count_we_next[w]    = clearing | (write_count & (f5_way == 1'(w)));
    assign write_index_next[w] = clearing ? clear_index : (w ? op5.index1 : op5.index0);
  end

  assign lookup_half5 = lookup5 & hit & t_half;

  logic                  lookup6, install6, sweep6, read6;
  logic                  f6_record, f6_drop, f6_entry_valid, lookup_half6;
  logic [1:0]            f6_count_sel;
  logic [2:0]            f6_reason;
  logic [KEY_W-1:0]      f6_key;
  logic [MF_W-1:0]       f6_mf;
  logic [ACTION_W-1:0]   f6_action;
  logic [COUNT_W-2:0]    f6_count;
  logic [PKT_CNT_W-1:0]  f6_packets;
  logic [BYTE_CNT_W-1:0] f6_bytes;
  logic [COUNT_W-1:0]    f6_count_write;
  logic                  record5;

  assign record5 = install5 ? (drop | replace | evict | (update & t_half)) : (stale | idle);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lookup6    <= 1'b0;
      install6   <= 1'b0;
      sweep6     <= 1'b0;
      read6      <= 1'b0;
      fres_valid <= 1'b0;
      used_valid <= 1'b0;
      rec_return <= 1'b0;
      stat       <= '0;
    end else begin
      lookup6    <= lookup5;
      install6   <= install5;
      sweep6     <= sweep5;
      read6      <= v5 & (op5.kind == OP_READ);
      fres_valid <= lookup5;
      used_valid <= lookup5 & hit;
      rec_return <= (install5 | sweep5) & ~record5;
      stat       <= {install5 & evict, install5 & (place | replace), lookup5 & ~hit, lookup5 & hit};
    end
  end

  // counter word as written, but for the restart of a lookup's half-range
  // export, which depends on the credit in F6
  logic [COUNT_W-1:0] count_write5;

  always_comb begin
    if (clearing)
      count_write5 = '0;
    else if (install5 & (place | replace))
      count_write5 = {1'b1, BYTE_CNT_W'(op5.len), PKT_CNT_W'(1)};
    else if (sweep5)
      count_write5 = {1'b0, t_count[COUNT_W-2:0]};
    else if (install5 & update & t_half)
      count_write5 = {1'b1, {(COUNT_W-1){1'b0}}};
    else
      count_write5 = {1'b1, t_bytes, t_packets};
  end

  always_ff @(posedge clk) begin
    f6_write       <= write_word | write_count;
    f6_way         <= f5_way;
    f6_final_valid <= ~clearing & (~write_word | install5);
    f6_drop        <= drop;
    f6_record      <= record5;
    lookup_half6   <= lookup_half5;
    f6_count_write <= count_write5;
    fres_kind      <= result_kind_t'(hit ? RES_FORWARD : RES_PENDING);

    if (install5)
      f6_reason <= drop ? EXP_DROPPED : replace ? EXP_REPLACED : evict ? EXP_EVICT : EXP_HALF_RANGE;
    else if (sweep5)
      f6_reason <= stale ? EXP_STALE : EXP_IDLE;
    else
      f6_reason <= EXP_HALF_RANGE;

    if (clearing)
      f6_count_sel <= COUNT_ZERO;
    else if (install5 & (place | replace))
      f6_count_sel <= COUNT_NEW;
    else if (sweep5)
      f6_count_sel <= COUNT_AGED;
    else
      f6_count_sel <= COUNT_SUMS;

    f6_entry_valid <= t_valid;
    f6_key         <= t_key;
    f6_mf          <= t_mf;
    f6_action      <= t_action;
    f6_count       <= t_count[COUNT_W-2:0];
    f6_packets     <= t_packets;
    f6_bytes       <= t_bytes;
  end

  // F6 write and emit
  logic take_half;

  assign take_half = lookup_half6 & rec_avail;

  assign count_write = {f6_count_write[COUNT_W-1], f6_count_write[COUNT_W-2:0] & {(COUNT_W-1){~take_half}}};

  // An invalidated slot is written with the operation's own fields, which
  // are meaningless for a sweep. Only the valid bit of such a slot is read.
  assign word_write = {op6.action, op6.mf, f6_final_valid, op6.key};

  assign fres_port   = op6.port;
  assign fres_tag    = op6.tag;
  assign fres_action = f6_action;
  assign fres_hash   = op6.index0;

  assign used_mf = f6_mf;

  assign rdres_valid       = read6;
  assign rdres_way         = op6.way;
  assign rdres_index       = op6.index0;
  assign rdres_entry_valid = f6_entry_valid;
  assign rdres_key         = f6_key;
  assign rdres_mf          = f6_mf;
  assign rdres_action      = f6_action;
  assign rdres_packets     = f6_count[PKT_CNT_W-1:0];
  assign rdres_bytes       = f6_count[PKT_CNT_W +: BYTE_CNT_W];

  // expiry records, one cycle after F6
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      exp_valid <= 1'b0;
      rec_take  <= 1'b0;
    end else begin
      exp_valid <= ((install6 | sweep6) & f6_record) | take_half;
      rec_take  <= rec_avail & (credit_want | lookup_half6);
    end
  end

  always_ff @(posedge clk) begin
    exp_reason <= f6_reason;
    exp_key    <= (install6 & f6_drop) ? op6.key : f6_key;
    exp_mf     <= (install6 & f6_drop) ? op6.mf : f6_mf;
    if (install6 & f6_drop)
      {exp_bytes, exp_packets} <= {BYTE_CNT_W'(op6.len), PKT_CNT_W'(1)};
    else if (f6_count_sel == COUNT_SUMS)
      {exp_bytes, exp_packets} <= {f6_bytes, f6_packets};
    else
      {exp_bytes, exp_packets} <= f6_count;
  end

  // miss queue, space reserved at admission
  // The head is a register of its own, so the queue's outputs are flops.
  // Reservations and pops are counted apart, and the pops through an enable
  // alone, to keep miss_ready one LUT from its flops.
  localparam int MISS_PTR_W = $clog2(MISS_DEPTH) + 1;

  logic [MISS_W-1:0]     miss_mem [0:MISS_DEPTH-1];
  logic [MISS_PTR_W-1:0] miss_wr_ptr, miss_rd_ptr;
  logic [MISS_PTR_W-1:0] miss_reserved, miss_popped;
  logic                  miss_push, miss_pop, miss_load;
  (* keep *) logic       miss_stored;
  logic [MISS_PTR_W-1:0] miss_waiting;

  assign miss_push    = lookup6 & (fres_kind == RES_PENDING);
  assign miss_pop     = miss_valid & miss_ready;
  assign miss_stored  = miss_wr_ptr != miss_rd_ptr;
  assign miss_load    = miss_stored & (~miss_valid | miss_ready);
  assign miss_waiting = miss_reserved - miss_popped;
  assign miss_room    = miss_waiting < MISS_PTR_W'(MISS_DEPTH);

  always_ff @(posedge clk) begin
    if (miss_push)
      miss_mem[miss_wr_ptr[MISS_PTR_W-2:0]] <= {op6.key, op6.len, op6.port, op6.tag};
    if (miss_load)
      {miss_key, miss_len, miss_port, miss_tag} <= miss_mem[miss_rd_ptr[MISS_PTR_W-2:0]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      miss_valid    <= 1'b0;
      miss_wr_ptr   <= '0;
      miss_rd_ptr   <= '0;
      miss_reserved <= '0;
      miss_popped   <= '0;
    end else begin
      miss_valid <= miss_load | (miss_valid & ~miss_ready);
      if (miss_push)
        miss_wr_ptr <= miss_wr_ptr + 1'b1;
      if (miss_load)
        miss_rd_ptr <= miss_rd_ptr + 1'b1;
      if (miss_pop)
        miss_popped <= miss_popped + 1'b1;
      miss_reserved <= miss_reserved + MISS_PTR_W'(take_lookup) - MISS_PTR_W'(lookup6 & (fres_kind == RES_FORWARD));
    end
  end

  // clear pass
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (&clear_index)
        clearing <= 1'b0;
    end
  end

  assign clear_busy = clearing;

  // fence
  // A request waits for the installs ahead of it when it is seen: one in the
  // input slot and those in F1 to F5. They are marked and followed down the
  // pipeline, so installs that arrive later never hold the fence. The request
  // is registered first, so an install handed over in its cycle is already in
  // the slot. An install in F6 leaves at this edge, so it needs no further
  // wait. A request that arrives while one is waiting shares its
  // acknowledgement.
  logic       fence_seen, fence_wait;
  logic [5:0] install_at, marked, marked_now;

  assign install_at = {v5 & (op5.kind == OP_INSTALL), v4 & (op4.kind == OP_INSTALL),
                       v3 & (op3.kind == OP_INSTALL), v2 & (op2.kind == OP_INSTALL),
                       v1 & (op1.kind == OP_INSTALL), inst_full};
  assign marked_now = marked | (fence_seen ? install_at : 6'd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fence_seen <= 1'b0;
      fence_wait <= 1'b0;
      fence_ack  <= 1'b0;
      marked     <= '0;
    end else begin
      fence_seen <= fence_req;
      fence_wait <= (fence_seen | fence_wait) & (marked_now != 6'd0);
      fence_ack  <= (fence_seen | fence_wait) & (marked_now == 6'd0);
      marked     <= {marked_now[4:1], marked_now[0] & take_install, marked_now[0] & ~take_install};
    end
  end

endmodule
