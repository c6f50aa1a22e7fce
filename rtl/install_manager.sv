module install_manager
  import flatey_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // agent requests and responses
  input  logic                   ag_valid,
  output logic                   ag_ready,
  input  logic [1:0]             ag_op,
  input  logic [15:0]            ag_seq,
  input  logic [TUPLE_W-1:0]     ag_tuple,
  input  logic                   ag_active,
  input  logic [15:0]            ag_seed,
  input  logic [KEY_W-1:0]       ag_key,
  input  logic [ACTION_W-1:0]    ag_action,
  input  logic [MF_W-1:0]        ag_mf,
  output logic                   agr_valid,
  output logic [15:0]            agr_seq,
  output logic [3:0]             agr_status,
  output logic [MF_W-1:0]        agr_mf,

  // sram writes
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [MF_W-1:0]        wr_entry,
  output logic [1:0]             wr_beat,
  output logic [71:0]            wr_data,
  input  logic                   wack_valid,
  input  logic [MF_W-1:0]        wack_entry,
  input  logic                   sram_up,

  // fingerprint table and entry reads through the engine
  output logic                   fp_rd_valid,
  output logic                   fp_we,
  output logic [FP_ROW_W-1:0]    fp_row,
  output logic [FP_BANK_W-1:0]   fp_bank,
  output logic [FP_RAMS-1:0]     fp_column_we,
  output logic [FP_FIELD_W-1:0]  fp_wr_field,
  input  logic [71:0]            fp_rd_word,
  output logic                   ir_valid,
  input  logic                   ir_ready,
  output logic [MF_W-1:0]        ir_entry,
  input  logic                   ip_valid,
  input  logic [1:0]             ip_beat,
  input  logic [71:0]            ip_data,
  input  logic                   mf_clear_busy,

  // tuple set and read
  output logic                   tset_valid,
  output logic [TUPLE_W-1:0]     tset_tuple,
  output logic                   tset_active,
  output logic [15:0]            tset_seed,
  output logic [KEY_W-1:0]       tset_mask,
  output logic                   tup_rd_valid,
  output logic [TUPLE_W-1:0]     tup_rd_tuple,
  input  logic [KEY_W-1:0]       tup_rd_mask,
  input  logic [15:0]            tup_rd_seed,
  input  logic                   tup_rd_active,

  // front sweep
  output logic                   sw_valid,
  input  logic                   sw_ready,
  output logic                   sw_way,
  output logic [FRONT_IDX_W-1:0] sw_index,
  output logic                   sw_age,

  // megaflow valid bitmap broadcast
  output logic                   mfv_we,
  output logic [MF_W-1:0]        mfv_index,
  output logic                   mfv_value,

  // used-bit sets
  input  logic                   ft_used_valid,
  input  logic [MF_W-1:0]        ft_used_mf,
  input  logic                   mf_used_valid,
  input  logic [MF_W-1:0]        mf_used_mf,

  // fences
  output logic                   ft_fence_req,
  input  logic                   ft_fence_ack,
  output logic                   mf_fence_req,
  input  logic                   mf_fence_ack,

  // aged megaflows
  output logic                   age_valid,
  input  logic                   age_ready,
  output logic [MF_W-1:0]        age_mf,

  input  logic [15:0]            cfg_sweep_interval,
  input  logic [7:0]             cfg_mf_age_passes,

  output logic                   clear_busy
);

  localparam logic [3:0] ST_OK        = 4'd0;
  localparam logic [3:0] ST_EXISTS    = 4'd3;
  localparam logic [3:0] ST_BUSY      = 4'd4;
  localparam logic [3:0] ST_BAD_ARG   = 4'd5;
  localparam logic [3:0] ST_NOT_FOUND = 4'd7;
  localparam logic [3:0] ST_FULL      = 4'd10;
  localparam logic [3:0] ST_IN_USE    = 4'd11;

  localparam int WORDS_W    = 8 * 36;
  localparam int FIFO_AW    = 9;
  localparam int FIFO_DEPTH = 1 << FIFO_AW;
  localparam int QUEUE_W    = 1 + 2 * MF_W;
  localparam int SEQS       = 16;
  localparam int SWEEP_W    = FRONT_IDX_W + 1;
  localparam int PATH_AW    = 10;
  localparam int GEN_W      = 10;
  localparam int MARK_AW    = 10;
  localparam int COUNT_W    = MF_W + 1;

  typedef enum logic [4:0] {
    S_CLEAR,
    S_IDLE,
    S_PREP,
    S_DECIDE,
    S_TSET,
    S_LOOKUP,
    S_CAND,
    S_LREAD,
    S_LCHECK,
    S_PLACE,
    S_SPICK,
    S_SREAD,
    S_SHASH,
    S_SOTHER,
    S_MPATH,
    S_MREAD,
    S_MWRITE,
    S_MWACK,
    S_MMARK,
    S_WNEW,
    S_WACK,
    S_REPLY,
    S_WFP,
    S_WREAD,
    S_WCHECK,
    S_DRAIN
  } seq_state_t;

  typedef enum logic [2:0] {
    B_IDLE,
    B_MF_FENCE,
    B_FT_FENCE,
    B_PASS,
    B_DRAIN
  } batch_state_t;

  seq_state_t   state;
  batch_state_t batch;
  logic [3:0]   step;
  logic [3:0]   reply;

  // captured request
  logic [1:0]          op_r;
  logic [15:0]         seq_r;
  logic [TUPLE_W-1:0]  tuple_r;
  logic                active_r;
  logic [15:0]         seed_r;
  logic [KEY_W-1:0]    key_r;
  logic [ACTION_W-1:0] action_r;
  logic [MF_W-1:0]     handle_r;

  // valid and quarantine bitmaps; every block ram output is registered once
  // more because its clock-to-output leaves no room for logic
  logic            bm_we_valid, bm_wd_valid;
  logic            bm_we_quar, bm_wd_quar;
  logic            bm_we_used, bm_wd_used;
  logic            clearing;
  logic            act_install;
  logic            act_remove;
  logic            act_keep;
  logic            act_drain;
  logic            act_touch;
  logic [MF_W-1:0] bm_addr;
  logic            valid_qq;
  logic            quar_qq;
  logic            used_seen;

  logic [MF_W-1:0] bm_addr_next;

  install_manager_bitmap u_valid (
    .clk, .rst,
    .addr_next (bm_addr_next),
    .we        (bm_we_valid),
    .wd        (bm_wd_valid),
    .q         (valid_qq)
  );

  install_manager_bitmap u_quarantine (
    .clk, .rst,
    .addr_next (bm_addr_next),
    .we        (bm_we_quar),
    .wd        (bm_wd_quar),
    .q         (quar_qq)
  );

  install_manager_used u_used (
    .clk, .rst,
    .ft_used_valid, .ft_used_mf, .mf_used_valid, .mf_used_mf,
    .addr_next (bm_addr_next),
    .we        (bm_we_used || act_touch),
    .wd        (bm_wd_used || act_touch),
    .used_seen
  );

  // new entry with its parity bits
  logic [WORDS_W-1:0] new_words;

  always_comb begin
    logic [ENTRY_BITS-1:0] data;
    data = pack_entry(key_r, tuple_r, handle_r, action_r);
    for (int w = 0; w < 8; w++)
      new_words[36*w +: 36] = {^data[35*w +: 35], data[35*w +: 35]};
  end

  // entry reads and writes
  logic              rd_start;
  logic [MF_W-1:0]   rd_slot;
  logic              rd_load;
  logic              rd_done;
  logic [WORDS_W-1:0] rd_words;
  logic              wr_start;
  logic [MF_W-1:0]   wr_slot;
  logic [WORDS_W-1:0] wr_words;
  logic              wr_done;

  install_manager_read u_read (
    .clk, .rst,
    .start      (rd_start),
    .slot       (rd_slot),
    .load       (rd_load),
    .load_words (new_words),
    .done       (rd_done),
    .words      (rd_words),
    .ir_valid, .ir_ready, .ir_entry, .ip_valid, .ip_beat, .ip_data, .sram_up
  );

  install_manager_write u_write (
    .clk, .rst,
    .start (wr_start),
    .slot  (wr_slot),
    .words (wr_words),
    .done  (wr_done),
    .wr_valid, .wr_ready, .wr_entry, .wr_beat, .wr_data, .wack_valid, .wack_entry, .sram_up
  );

  // fields of the entry read last; word 7 holds the tuple and the handle
  logic [KEY_W-1:0]   entry_key;
  logic [MF_W-1:0]    entry_handle;
  logic [TUPLE_W-1:0] entry_tuple;

  always_comb begin
    for (int w = 0; w < 6; w++)
      entry_key[35*w +: 35] = rd_words[36*w +: 35];
    entry_key[KEY_W-1:210] = rd_words[36*6 +: KEY_W - 210];
  end

  assign entry_tuple  = rd_words[36*7 + E_TUPLE - 245 +: TUPLE_W];
  assign entry_handle = rd_words[36*7 + E_HANDLE - 245 +: MF_W];

  // entry check in two registered stages: parity of every word, and the
  // tuple and masked key against the request
  localparam int DIFF_GROUPS = 16;
  localparam int DIFF_W      = 16;

  logic [7:0]             parity_bad;
  logic [DIFF_GROUPS-1:0] diff_group;
  logic                   entry_parity_ok;
  logic                   entry_match;

  always_ff @(posedge clk) begin
    logic [DIFF_GROUPS*DIFF_W-1:0] diff;
    diff = '0;
    diff[KEY_W-1:0] = entry_key ^ key_r;
    diff[KEY_W +: TUPLE_W] = entry_tuple ^ tuple_r;
    for (int w = 0; w < 8; w++)
      parity_bad[w] <= ^rd_words[36*w +: 36];
    for (int g = 0; g < DIFF_GROUPS; g++)
      diff_group[g] <= |diff[DIFF_W*g +: DIFF_W];
    entry_parity_ok <= parity_bad == '0;
    entry_match     <= parity_bad == '0 && diff_group == '0;
  end

  // tuple reads, answered two cycles after the request
  logic               tup_answer_q;
  logic               tup_answer;
  logic [KEY_W-1:0]   mask_r;
  logic [15:0]        tup_seed_r;
  logic               tup_active_r;
  logic [TUPLE_W-1:0] tup_tuple;

  assign tup_rd_tuple = tup_tuple;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tup_answer_q <= 1'b0;
      tup_answer   <= 1'b0;
    end else begin
      tup_answer_q <= tup_rd_valid;
      tup_answer   <= tup_answer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tup_answer) begin
      mask_r       <= tup_rd_mask;
      tup_seed_r   <= tup_rd_seed;
      tup_active_r <= tup_rd_active;
    end
  end

  // key bits outside the tuple's mask, reduced in two stages
  logic [15:0] outside_group;
  logic        outside;

  always_ff @(posedge clk) begin
    logic [255:0] stray;
    stray = '0;
    stray[KEY_W-1:0] = key_r & ~mask_r;
    for (int g = 0; g < 16; g++)
      outside_group[g] <= |stray[16*g +: 16];
    outside <= outside_group != '0;
  end

  // hash of the key in the entry buffer: the request's, loaded into it, or a victim's
  logic               hash_start;
  logic               hash_done;
  logic               hash_ready;
  logic [TUPLE_W-1:0] hash_tuple;
  mf_hash_t           hash;

  install_manager_hash u_hash (
    .clk, .rst,
    .start  (hash_start),
    .key    (entry_key),
    .tuple  (hash_tuple),
    .seed   (tup_seed_r),
    .done   (hash_done),
    .hash
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      hash_ready <= 1'b0;
    else if (hash_start)
      hash_ready <= 1'b0;
    else if (hash_done)
      hash_ready <= 1'b1;
  end

  // fingerprint words
  function automatic logic [7:0] field_match(input logic [71:0] word, input logic [FP_W-1:0] fp);
    logic [7:0] match;
    for (int j = 0; j < 8; j++)
      match[j] = word[9*j +: FP_FIELD_W] == {1'b1, fp};
    return match;
  endfunction

  function automatic logic [7:0] field_free(input logic [71:0] word);
    logic [7:0] free;
    for (int j = 0; j < 8; j++)
      free[j] = word[9*j +: FP_FIELD_W] == FP_FREE;
    return free;
  endfunction

  function automatic logic [7:0] field_occupied(input logic [71:0] word);
    logic [7:0] occupied;
    for (int j = 0; j < 8; j++)
      occupied[j] = word[9*j + FP_W];
    return occupied;
  endfunction

  function automatic logic [2:0] first_set(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int j = 7; j >= 0; j--)
      if (bits[j])
        index = 3'(j);
    return index;
  endfunction

  logic [71:0]   word1;
  logic [71:0]   word2;
  logic [15:0]   candidates;
  logic [7:0]    free1;
  logic [7:0]    free2;
  logic [3:0]    cand_index;
  logic [MF_W-1:0] found_slot;

  always_comb begin
    cand_index = '0;
    for (int j = 15; j >= 0; j--)
      if (candidates[j])
        cand_index = 4'(j);
  end

  // free-running lfsr for the relocation choices
  logic [15:0] lfsr;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      lfsr <= 16'hace1;
    else
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // relocation path, one victim slot and fingerprint a step
  logic                  path_we;
  logic [PATH_AW-1:0]    path_addr;
  logic [MF_W+FP_W-1:0]  path_wd;
  logic [MF_W+FP_W-1:0]  path_q;
  logic [MF_W+FP_W-1:0]  path_qq;
  logic [MF_W+FP_W-1:0]  path_mem [1 << PATH_AW];

  always_ff @(posedge clk) begin
    if (path_we)
      path_mem[path_addr] <= path_wd;
    path_q  <= path_mem[path_addr];
    path_qq <= path_q;
  end

  // slots already on the path, by bucket; the low bucket bits fold several
  // buckets onto one word, which only makes the search skip more slots, and
  // the generation number retires a whole search at once
  logic                    mark_we;
  logic [GEN_W+7:0]        mark_wd;
  logic [GEN_W+7:0]        mark_q;
  logic [GEN_W+7:0]        mark_qq;
  logic [MARK_AW-1:0]      mark_addr;
  logic [GEN_W+7:0]        mark_mem [1 << MARK_AW];
  logic [GEN_W-1:0]        generation;
  logic [7:0]              on_path;

  always_ff @(posedge clk) begin
    if (mark_we)
      mark_mem[mark_addr] <= mark_wd;
    mark_q  <= mark_mem[mark_addr];
    mark_qq <= mark_q;
  end

  logic [BUCKET_W-1:0]   current;
  logic [71:0]           current_word;
  logic [BUCKET_W-1:0]   other;
  logic [PATH_AW:0]      path_len;
  logic [PATH_AW-1:0]    move_index;
  logic [MF_W-1:0]       victim;
  logic [7:0]            victims;
  logic [2:0]            victim_j;
  logic [MF_W-1:0]       target;
  logic [FP_W-1:0]       move_fp;
  logic [MF_W-1:0]       move_slot;

  assign mark_addr = current[MARK_AW-1:0];
  assign path_wd   = {hash.fingerprint, victim};

  // victim: the first candidate at or after a random slot
  function automatic logic [2:0] pick(input logic [7:0] bits, input logic [2:0] start);
    logic [7:0] rotated;
    logic [2:0] index;
    rotated = 8'({bits, bits} >> start);
    index   = first_set(rotated);
    return index + start;
  endfunction

  // fence of the engine, shared by the removal batches and the moves; a
  // request made while one is out waits for the next, because the one out
  // covers only the misses in flight when it was made
  logic batch_fence, batch_fence_done;
  logic move_fence, move_fence_busy;
  logic fence_out;
  logic want_batch, want_move;
  logic out_batch, out_move;

  assign move_fence_busy = want_move || out_move;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fence_out        <= 1'b0;
      want_batch       <= 1'b0;
      want_move        <= 1'b0;
      out_batch        <= 1'b0;
      out_move         <= 1'b0;
      mf_fence_req     <= 1'b0;
      batch_fence_done <= 1'b0;
    end else begin
      mf_fence_req     <= 1'b0;
      batch_fence_done <= 1'b0;
      if (batch_fence)
        want_batch <= 1'b1;
      if (move_fence)
        want_move <= 1'b1;
      if (fence_out) begin
        if (mf_fence_ack) begin
          fence_out        <= 1'b0;
          out_batch        <= 1'b0;
          out_move         <= 1'b0;
          batch_fence_done <= out_batch;
        end
      end else if (want_batch || want_move) begin
        mf_fence_req <= 1'b1;
        fence_out    <= 1'b1;
        out_batch    <= want_batch;
        out_move     <= want_move;
        want_batch   <= batch_fence;
        want_move    <= move_fence;
      end
    end
  end

  // megaflows per tuple; the select is set at least two cycles before an update
  logic [COUNT_W-1:0] counts [TUPLES];
  logic [TUPLE_W-1:0] count_sel;
  logic [COUNT_W-1:0] count_q;
  logic               count_we;
  logic [COUNT_W-1:0] count_wd;

  assign count_we = clearing || act_install || act_remove;
  assign count_wd = clearing ? '0 : act_install ? count_q + 1'b1 : count_q - 1'b1;

  always_ff @(posedge clk) begin
    if (count_we)
      counts[count_sel] <= count_wd;
    count_q <= counts[count_sel];
  end

  // removal queue: {aged, handle, slot}, with the sequence numbers of agent
  // removals in a queue of their own
  logic [QUEUE_W-1:0] fifo_mem [FIFO_DEPTH];
  logic [FIFO_AW-1:0] fifo_wr_ptr;
  logic [FIFO_AW-1:0] fifo_rd_ptr;
  logic [FIFO_AW:0]   fifo_count;
  logic               fifo_push;
  logic               fifo_pop;
  logic [QUEUE_W-1:0] fifo_wd;
  logic [QUEUE_W-1:0] fifo_q;
  logic [QUEUE_W-1:0] fifo_qq;
  logic               fifo_room;
  logic               head_aged;
  logic [MF_W-1:0]    head_handle;
  logic [MF_W-1:0]    head_slot;

  assign head_aged   = fifo_qq[2*MF_W];
  assign head_handle = fifo_qq[MF_W +: MF_W];
  assign head_slot   = fifo_qq[MF_W-1:0];

  always_ff @(posedge clk) begin
    if (fifo_push)
      fifo_mem[fifo_wr_ptr] <= fifo_wd;
    fifo_q  <= fifo_mem[fifo_rd_ptr];
    fifo_qq <= fifo_q;
  end

  logic [15:0]        seqs [SEQS];
  logic [3:0]         seqs_wr_ptr;
  logic [3:0]         seqs_rd_ptr;
  logic [4:0]         seqs_count;
  logic               seqs_room;
  logic               seqs_push;

  assign fifo_push = act_remove;
  assign fifo_pop  = act_drain;
  assign seqs_push = act_remove && !fifo_wd[2*MF_W];

  always_ff @(posedge clk) begin
    if (seqs_push)
      seqs[seqs_wr_ptr] <= seq_r;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count  <= '0;
      fifo_room   <= 1'b1;
      seqs_wr_ptr <= '0;
      seqs_rd_ptr <= '0;
      seqs_count  <= '0;
      seqs_room   <= 1'b1;
    end else begin
      // two entries of margin, for a walk removal and an agent removal that
      // the lagging flags have not counted yet
      fifo_room <= fifo_count < (FIFO_AW+1)'(FIFO_DEPTH - 2);
      seqs_room <= seqs_count < 5'(SEQS - 2);
      if (fifo_push)
        fifo_wr_ptr <= fifo_wr_ptr + 1'b1;
      if (fifo_pop)
        fifo_rd_ptr <= fifo_rd_ptr + 1'b1;
      fifo_count <= fifo_count + (FIFO_AW+1)'(fifo_push) - (FIFO_AW+1)'(fifo_pop);
      if (seqs_push)
        seqs_wr_ptr <= seqs_wr_ptr + 1'b1;
      if (fifo_pop && !head_aged)
        seqs_rd_ptr <= seqs_rd_ptr + 1'b1;
      seqs_count <= seqs_count + 5'(seqs_push) - 5'(fifo_pop && !head_aged);
    end
  end

  // removal batches: fence the engine, then the front table, then one sweep pass
  logic [FIFO_AW:0] batch_size;
  logic [FIFO_AW:0] drain_left;
  logic             drain_zero;
  logic             pass_request;
  logic             pass_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      batch        <= B_IDLE;
      batch_size   <= '0;
      drain_left   <= '0;
      drain_zero   <= 1'b1;
      batch_fence  <= 1'b0;
      ft_fence_req <= 1'b0;
      pass_request <= 1'b0;
    end else begin
      batch_fence  <= 1'b0;
      ft_fence_req <= 1'b0;
      if (fifo_pop) begin
        drain_left <= drain_left - 1'b1;
        drain_zero <= drain_left == 1;
      end
      case (batch)
        B_IDLE: begin
          if (fifo_count != '0 && !clearing) begin
            batch_size  <= fifo_count;
            batch_fence <= 1'b1;
            batch       <= B_MF_FENCE;
          end
        end
        B_MF_FENCE: begin
          if (batch_fence_done) begin
            ft_fence_req <= 1'b1;
            batch        <= B_FT_FENCE;
          end
        end
        B_FT_FENCE: begin
          if (ft_fence_ack) begin
            pass_request <= 1'b1;
            batch        <= B_PASS;
          end
        end
        B_PASS: begin
          if (pass_done) begin
            pass_request <= 1'b0;
            drain_left   <= batch_size;
            drain_zero   <= 1'b0;
            batch        <= B_DRAIN;
          end
        end
        default: begin
          if (drain_zero)
            batch <= B_IDLE;
        end
      endcase
    end
  end

  // front sweep: removal passes at full rate, ageing passes paced
  logic               removal_pass;
  logic [SWEEP_W-1:0] removal_pos;
  logic [SWEEP_W-1:0] ageing_pos;
  logic [15:0]        pace;
  logic [7:0]         ageing_passes;
  logic               sweep_kind;
  logic               sweep_last;
  logic               walk_request;
  logic               sweep_taken;
  logic [15:0]        sweep_interval;
  logic [7:0]         age_passes;

  always_ff @(posedge clk) begin
    sweep_interval <= cfg_sweep_interval;
    age_passes     <= cfg_mf_age_passes;
  end

  // A position moves on when its sweep is offered, and the take is handled
  // from a register in the next cycle, so sw_ready reaches only sw_valid and
  // sweep_taken. The next removal sweep may be offered in that cycle, and the
  // pace starts one lower, which keeps the cadence of a take handled at once.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sw_valid      <= 1'b0;
      sw_way        <= 1'b0;
      sw_index      <= '0;
      sw_age        <= 1'b0;
      sweep_kind    <= 1'b0;
      sweep_last    <= 1'b0;
      removal_pass  <= 1'b0;
      removal_pos   <= '0;
      ageing_pos    <= '0;
      pace          <= '0;
      ageing_passes <= '0;
      pass_done     <= 1'b0;
      walk_request  <= 1'b0;
      sweep_taken   <= 1'b0;
    end else begin
      pass_done    <= 1'b0;
      walk_request <= 1'b0;
      sweep_taken  <= sw_valid && sw_ready;
      if (sw_ready)
        sw_valid <= 1'b0;

      if (pass_request && !removal_pass && !pass_done)
        removal_pass <= 1'b1;

      if (pace != '0)
        pace <= pace - 16'd1;

      if (sweep_taken && sweep_kind && sweep_last) begin
        removal_pass <= 1'b0;
        pass_done    <= 1'b1;
      end

      if (sweep_taken && !sweep_kind) begin
        pace <= sweep_interval == '0 ? '0 : sweep_interval - 16'd1;
        if (sweep_last) begin
          if (age_passes != '0 && ageing_passes + 8'd1 >= age_passes) begin
            ageing_passes <= '0;
            walk_request  <= 1'b1;
          end else begin
            ageing_passes <= ageing_passes + 8'd1;
          end
        end
      end

      if (!sw_valid && !clearing) begin
        if (removal_pass && !(sweep_taken && sweep_kind && sweep_last)) begin
          sw_valid    <= 1'b1;
          sweep_kind  <= 1'b1;
          sweep_last  <= removal_pos == '1;
          sw_way      <= removal_pos[SWEEP_W-1];
          sw_index    <= removal_pos[FRONT_IDX_W-1:0];
          sw_age      <= 1'b0;
          removal_pos <= removal_pos + 1'b1;
        end else if (sweep_interval != '0 && pace == '0 && !(sweep_taken && !sweep_kind)) begin
          sw_valid   <= 1'b1;
          sweep_kind <= 1'b0;
          sweep_last <= ageing_pos == '1;
          sw_way     <= ageing_pos[SWEEP_W-1];
          sw_index   <= ageing_pos[FRONT_IDX_W-1:0];
          sw_age     <= 1'b1;
          ageing_pos <= ageing_pos + 1'b1;
        end
      end
    end
  end

  logic [FP_W-1:0] hash_fingerprint_new;

  // walk position
  logic                walk_run;
  logic [BUCKET_W-1:0] walk_bucket;
  logic [3:0]          walk_slot;
  logic [7:0]          walk_occupied;
  logic [2:0]          walk_j;

  assign tset_tuple  = tuple_r;
  assign tset_active = active_r;
  assign tset_seed   = seed_r;
  assign tset_mask   = key_r;

  // A request is taken into the request registers and started from there in
  // a later cycle, so ag_valid reaches only ag_ready and request_held. The
  // walk uses none of those registers, so a request is also taken during a
  // walk step, and it starts ahead of the next one.
  logic request_held;
  logic request_start;
  logic walk_start;
  logic open_to_agent;

  assign request_start = state == S_IDLE && drain_zero && !act_drain && request_held && !clear_busy;
  assign walk_start    = state == S_IDLE && drain_zero && !act_drain && !request_held
                      && walk_run && fifo_room && !clear_busy;
  assign open_to_agent = (state == S_IDLE || state == S_WFP || state == S_WREAD || state == S_WCHECK)
                      && drain_zero && !act_drain && !request_held;

  // Both values of ag_valid are worked out ahead, as in the write port.
  // ag_ready follows the next value of clear_busy, so the port is open in
  // the first cycle after the clear passes.
  (* keep *) logic ready_if_valid;
  (* keep *) logic ready_if_not;
  (* keep *) logic held_if_valid;
  (* keep *) logic held_if_not;

  assign ready_if_not   = open_to_agent && !clearing && fifo_room && seqs_room;
  assign ready_if_valid = ready_if_not && !ag_ready;
  assign held_if_not    = request_held && !request_start;
  assign held_if_valid  = held_if_not || ag_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ag_ready     <= 1'b0;
      request_held <= 1'b0;
    end else begin
      ag_ready     <= ((ready_if_valid && ag_valid) || (ready_if_not && !ag_valid)) && !mf_clear_busy;
      request_held <= (held_if_valid && ag_valid) || (held_if_not && !ag_valid);
    end
  end

  // Fingerprint port. The row and bank of the bucket and the write enable of
  // every block RAM of the engine's table are decoded here, into flops, so
  // they reach those block RAMs through one LUT.
  task automatic fp_read(input logic [BUCKET_W-1:0] bucket);
    fp_rd_valid <= 1'b1;
    fp_row      <= bucket[BUCKET_W-1:FP_BANK_W];
    fp_bank     <= bucket[FP_BANK_W-1:0];
  endtask

  task automatic fp_write(input logic [MF_W-1:0] slot, input logic [FP_FIELD_W-1:0] field);
    fp_we        <= 1'b1;
    fp_row       <= slot[MF_W-1:3+FP_BANK_W];
    fp_bank      <= slot[3 +: FP_BANK_W];
    fp_column_we <= FP_RAMS'(1) << slot[3+FP_BANK_W-1:0];
    fp_wr_field  <= field;
  endtask

  // sequencer: the one owner of the bitmaps' first ports, the fingerprint
  // port, the tuple read port and both sram ports. Bitmap, count and queue
  // writes are registered as act flags and land in the cycle after the
  // decision, while bm_addr still names the same handle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= S_CLEAR;
      step          <= '0;
      clearing      <= 1'b1;
      act_install   <= 1'b0;
      act_remove    <= 1'b0;
      act_keep      <= 1'b0;
      act_drain     <= 1'b0;
      act_touch     <= 1'b0;
      fifo_wd       <= '0;
      agr_valid     <= 1'b0;
      agr_seq       <= '0;
      agr_status    <= '0;
      agr_mf        <= '0;
      reply         <= '0;
      age_valid     <= 1'b0;
      age_mf        <= '0;
      tset_valid    <= 1'b0;
      tup_rd_valid  <= 1'b0;
      fp_rd_valid   <= 1'b0;
      fp_we         <= 1'b0;
      fp_row        <= '0;
      fp_bank       <= '0;
      fp_column_we  <= '0;
      fp_wr_field   <= '0;
      mfv_we        <= 1'b0;
      generation    <= '0;
      walk_run      <= 1'b0;
      walk_bucket   <= '0;
      walk_slot     <= '0;
      walk_occupied <= '0;
      walk_j        <= '0;
      clear_busy    <= 1'b1;
      word1         <= '0;
      word2         <= '0;
      candidates    <= '0;
      free1         <= '0;
      free2         <= '0;
      found_slot    <= '0;
      target        <= '0;
      current       <= '0;
      current_word  <= '0;
      other         <= '0;
      path_len      <= '0;
      move_index    <= '0;
      victim        <= '0;
      victim_j      <= '0;
      victims       <= '0;
      on_path       <= '0;
      move_slot     <= '0;
      move_fp       <= '0;
    end else begin
      agr_valid    <= 1'b0;
      tset_valid   <= 1'b0;
      tup_rd_valid <= 1'b0;
      fp_rd_valid  <= 1'b0;
      fp_we        <= 1'b0;
      fp_column_we <= '0;
      act_install  <= 1'b0;
      act_remove   <= 1'b0;
      act_keep     <= 1'b0;
      act_drain    <= 1'b0;
      act_touch    <= 1'b0;
      mfv_we       <= bm_we_valid;
      step         <= step + 4'd1;
      clear_busy   <= clearing || mf_clear_busy;
      if (age_ready)
        age_valid <= 1'b0;
      if (walk_request)
        walk_run <= 1'b1;

      case (state)
        S_CLEAR: begin
          if (bm_addr == '1) begin
            clearing <= 1'b0;
            state    <= S_IDLE;
          end
        end

        S_IDLE: begin
          step <= '0;
          if (!drain_zero && !act_drain) begin
            state <= S_DRAIN;
          end else if (request_start) begin
            case (op_r)
              2'd0, 2'd1: begin
                tup_rd_valid <= 1'b1;
                state        <= S_PREP;
              end
              2'd2: state <= S_TSET;
              default: begin
                agr_valid  <= 1'b1;
                agr_seq    <= seq_r;
                agr_status <= ST_BAD_ARG;
                agr_mf     <= handle_r;
              end
            endcase
          end else if (walk_start) begin
            fp_read(walk_bucket);
            state <= S_WFP;
          end
        end

        // tuple read, bitmaps of the handle, key check and hash
        S_PREP: begin
          if (step >= 4'd5) begin
            step <= 4'd5;
            if (hash_ready) begin
              step <= '0;
              if (op_r == 2'd0) begin
                state <= S_DECIDE;
              end else begin
                fp_read(hash.bucket1);
                state <= S_LOOKUP;
              end
            end
          end
        end

        S_DECIDE: begin
          step  <= '0;
          state <= S_REPLY;
          if (!tup_active_r || outside) begin
            reply <= ST_BAD_ARG;
          end else if (quar_qq) begin
            reply <= ST_BUSY;
          end else if (valid_qq) begin
            reply <= ST_IN_USE;
          end else begin
            fp_read(hash.bucket1);
            state <= S_LOOKUP;
          end
        end

        S_TSET: begin
          if (step == 4'd2) begin
            agr_valid <= 1'b1;
            agr_seq   <= seq_r;
            agr_mf    <= '0;
            if (count_q != '0) begin
              agr_status <= ST_BUSY;
            end else begin
              agr_status <= ST_OK;
              tset_valid <= 1'b1;
            end
            state <= S_IDLE;
          end
        end

        // both fingerprint words; B1 was asked for on entry
        S_LOOKUP: begin
          if (step == 4'd0) begin
            fp_read(hash.bucket2);
          end
          if (step == 4'd2)
            word1 <= fp_rd_word;
          if (step == 4'd3)
            word2 <= fp_rd_word;
          if (step == 4'd4) begin
            candidates <= {field_match(word2, hash.fingerprint), field_match(word1, hash.fingerprint)};
            free1      <= field_free(word1);
            free2      <= field_free(word2);
            state      <= S_CAND;
          end
        end

        // read the candidates one at a time, B1 first in slot order
        S_CAND: begin
          step <= '0;
          if (candidates == '0) begin
            if (op_r == 2'd0) begin
              state <= S_PLACE;
            end else begin
              reply <= ST_NOT_FOUND;
              state <= S_REPLY;
            end
          end else begin
            candidates[cand_index] <= 1'b0;
            found_slot <= {cand_index[3] ? hash.bucket2 : hash.bucket1, cand_index[2:0]};
            state      <= S_LREAD;
          end
        end

        S_LREAD: begin
          step <= '0;
          if (rd_done)
            state <= S_LCHECK;
        end

        S_LCHECK: begin
          if (step == 4'd2) begin
            step <= '0;
            if (!entry_match) begin
              state <= S_CAND;
            end else if (op_r == 2'd0) begin
              reply <= ST_EXISTS;
              state <= S_REPLY;
            end else if (!valid_qq || entry_handle != handle_r) begin
              reply <= ST_NOT_FOUND;
              state <= S_REPLY;
            end else begin
              // removal steps 1 and 2; the response comes at step 5
              act_remove  <= 1'b1;
              fifo_wd     <= {1'b0, handle_r, found_slot};
              fp_write(found_slot, FP_HELD);
              state       <= S_IDLE;
            end
          end
        end

        // first free slot of B1, else of B2, else relocate
        S_PLACE: begin
          step <= '0;
          if (free1 != '0) begin
            target <= {hash.bucket1, first_set(free1)};
            state  <= S_WNEW;
          end else if (free2 != '0) begin
            target <= {hash.bucket2, first_set(free2)};
            state  <= S_WNEW;
          end else begin
            generation   <= generation + 1'b1;
            current      <= lfsr[0] ? hash.bucket2 : hash.bucket1;
            current_word <= lfsr[0] ? word2 : word1;
            path_len     <= '0;
            state        <= S_SPICK;
          end
        end

        // search: pick a victim in the current bucket
        S_SPICK: begin
          if (step == 4'd2)
            on_path <= mark_qq[8 +: GEN_W] == generation ? mark_qq[7:0] : 8'd0;
          if (step == 4'd3)
            victims <= field_occupied(current_word) & ~on_path;
          if (step == 4'd4) begin
            if (victims == '0) begin
              reply <= ST_FULL;
              state <= S_REPLY;
            end else begin
              victim_j <= pick(victims, lfsr[3:1]);
              victim   <= {current, pick(victims, lfsr[3:1])};
            end
          end
          if (step == 4'd5) begin
            step  <= '0;
            state <= S_SREAD;
          end
        end

        S_SREAD: begin
          step <= '0;
          if (rd_done) begin
            tup_rd_valid <= 1'b1;
            state        <= S_SHASH;
          end
        end

        // victim's tuple seed and hash, then its other bucket
        S_SHASH: begin
          step <= '0;
          if (hash_ready) begin
            if (!entry_parity_ok || (hash.bucket1 != current && hash.bucket2 != current)) begin
              reply <= ST_FULL;
              state <= S_REPLY;
            end else begin
              other        <= hash.bucket1 == current ? hash.bucket2 : hash.bucket1;
              fp_read(hash.bucket1 == current ? hash.bucket2 : hash.bucket1);
              state        <= S_SOTHER;
            end
          end
        end

        S_SOTHER: begin
          if (step == 4'd2)
            current_word <= fp_rd_word;
          if (step == 4'd3)
            free1 <= field_free(current_word);
          if (step == 4'd4) begin
            step <= '0;
            if (free1 != '0) begin
              target     <= {other, first_set(free1)};
              move_index <= path_len[PATH_AW-1:0];
              state      <= S_MPATH;
            end else if (path_len == (PATH_AW+1)'(MOVE_LIMIT - 1)) begin
              reply <= ST_FULL;
              state <= S_REPLY;
            end else begin
              path_len <= path_len + 1'b1;
              current  <= other;
              state    <= S_SPICK;
            end
          end
        end

        // moves from the end of the path back
        S_MPATH: begin
          if (step == 4'd2) begin
            move_slot <= path_qq[MF_W-1:0];
            move_fp   <= path_qq[MF_W +: FP_W];
          end
          if (step == 4'd3) begin
            step  <= '0;
            state <= S_MREAD;
          end
        end

        S_MREAD: begin
          step <= '0;
          if (rd_done)
            state <= S_MWRITE;
        end

        // the target was cleared by the move before, so it waits for the fence
        S_MWRITE: begin
          step    <= '0;
          if (!move_fence_busy)
            state <= S_MWACK;
        end

        // Every move sets the used bit. A move can carry the entry past the
        // walk's position, and a walk that met it twice would remove it
        // within one period.
        S_MWACK: begin
          step <= '0;
          if (wr_done) begin
            act_touch   <= 1'b1;
            fp_write(target, {1'b1, move_fp});
            state       <= S_MMARK;
          end
        end

        S_MMARK: begin
          step        <= '0;
          fp_write(move_slot, FP_HELD);
          target      <= move_slot;
          if (move_index == '0) begin
            state <= S_WNEW;
          end else begin
            move_index <= move_index - 1'b1;
            state      <= S_MPATH;
          end
        end

        // the new entry, last, loaded into the entry buffer first
        S_WNEW: begin
          if (step != '0) begin
            step <= 4'd1;
            if (!move_fence_busy)
              state <= S_WACK;
          end
        end

        S_WACK: begin
          step <= '0;
          if (wr_done) begin
            act_install <= 1'b1;
            fp_write(target, {1'b1, hash_fingerprint_new});
            reply       <= ST_OK;
            state       <= S_REPLY;
          end
        end

        // one response for every install and removal that ends here
        S_REPLY: begin
          agr_valid  <= 1'b1;
          agr_seq    <= seq_r;
          agr_status <= reply;
          agr_mf     <= reply == ST_EXISTS ? entry_handle : handle_r;
          state      <= S_IDLE;
        end

        // walk: one occupied slot a step
        S_WFP: begin
          if (step == 4'd2)
            walk_occupied <= field_occupied(fp_rd_word) & (8'hff << walk_slot[2:0]);
          if (step == 4'd3) begin
            step   <= '0;
            walk_j <= first_set(walk_occupied);
            if (walk_occupied == '0 || walk_slot[3]) begin
              walk_slot   <= '0;
              walk_bucket <= walk_bucket + 1'b1;
              if (walk_bucket == '1)
                walk_run <= 1'b0;
              state <= S_IDLE;
            end else begin
              state <= S_WREAD;
            end
          end
        end

        S_WREAD: begin
          step <= '0;
          if (rd_done)
            state <= S_WCHECK;
        end

        // Used bit of the occupant: clear it, or remove the megaflow. The
        // checks of removal step 1 hold without a look-up, because the entry
        // read follows the fingerprint read of this step with nothing between,
        // and only this sequencer writes fingerprints and entries once the
        // clear pass is over. valid[H] is read after the entry.
        S_WCHECK: begin
          if (step == 4'd5) begin
            step      <= '0;
            walk_slot <= {1'b0, walk_j} + 4'd1;
            if (entry_parity_ok && valid_qq) begin
              if (used_seen) begin
                act_keep <= 1'b1;
              end else begin
                act_remove  <= 1'b1;
                fifo_wd     <= {1'b1, entry_handle, walk_bucket, walk_j};
                fp_write({walk_bucket, walk_j}, FP_HELD);
              end
            end
            state <= S_IDLE;
          end
        end

        // removal step 5 of the head of the queue
        S_DRAIN: begin
          if (step >= 4'd3) begin
            step <= 4'd3;
            if (!head_aged || !age_valid) begin
              act_drain   <= 1'b1;
              fp_write(head_slot, FP_FREE);
              if (head_aged) begin
                age_valid <= 1'b1;
                age_mf    <= head_handle;
              end else begin
                agr_valid  <= 1'b1;
                agr_seq    <= seqs[seqs_rd_ptr];
                agr_status <= ST_OK;
                agr_mf     <= head_handle;
              end
              step  <= '0;
              state <= S_IDLE;
            end
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // request capture and the datapath registers loaded by the sequencer
  always_ff @(posedge clk) begin
    mfv_index <= bm_addr;
    mfv_value <= bm_wd_valid;
    if (ag_ready) begin
      op_r     <= ag_op;
      seq_r    <= ag_seq;
      tuple_r  <= ag_tuple;
      active_r <= ag_active;
      seed_r   <= ag_seed;
      key_r    <= ag_key;
      action_r <= ag_action;
      handle_r <= ag_mf;
    end
    if (clearing)
      count_sel <= bm_addr[TUPLE_W-1:0];
    else if (state == S_IDLE)
      count_sel <= tuple_r;
    else if (state == S_WCHECK && step == 4'd1)
      count_sel <= entry_tuple;
    if (state == S_IDLE) begin
      tup_tuple  <= tuple_r;
      hash_tuple <= tuple_r;
    end
    if (state == S_SREAD && rd_done) begin
      tup_tuple  <= entry_tuple;
      hash_tuple <= entry_tuple;
    end
    if (state == S_PLACE)
      hash_fingerprint_new <= hash.fingerprint;
  end

  assign hash_start = (state == S_PREP && step == 4'd1) || (state == S_SREAD && rd_done);
  assign rd_load    = (state == S_PREP && step == 4'd0) || (state == S_WNEW && step == 4'd0);

  // handle of the bitmaps, set a cycle ahead of the bitmap writes
  always_comb begin
    bm_addr_next = bm_addr;
    case (state)
      S_CLEAR:  bm_addr_next = bm_addr + 1'b1;
      S_IDLE:   if (request_start) bm_addr_next = handle_r;
      S_MWRITE: bm_addr_next = entry_handle;
      S_MMARK:  bm_addr_next = handle_r;
      S_WCHECK: if (step == 4'd1) bm_addr_next = entry_handle;
      S_DRAIN:  if (step == 4'd2) bm_addr_next = head_handle;
      default: ;
    endcase
  end

  install_manager_address u_address (.clk, .rst, .next(bm_addr_next), .addr(bm_addr));

  // bitmap, queue, path and sram port controls
  assign bm_we_valid = clearing || act_install || act_remove;
  assign bm_wd_valid = act_install;
  assign bm_we_quar  = clearing || act_remove || act_drain;
  assign bm_wd_quar  = act_remove;
  assign bm_we_used  = clearing || act_install || act_keep;
  assign bm_wd_used  = act_install;

  always_comb begin
    move_fence = state == S_MMARK;
    mark_we    = 1'b0;
    mark_wd    = {generation, on_path | (8'd1 << victim_j)};
    path_we    = 1'b0;
    path_addr  = move_index;
    rd_start   = 1'b0;
    rd_slot    = found_slot;
    wr_start   = 1'b0;
    wr_slot    = target;
    wr_words   = rd_words;

    case (state)
      S_CAND: begin
        rd_start = candidates != '0;
        rd_slot  = {cand_index[3] ? hash.bucket2 : hash.bucket1, cand_index[2:0]};
      end
      S_SPICK: begin
        if (step == 4'd5) begin
          mark_we  = 1'b1;
          rd_start = 1'b1;
          rd_slot  = victim;
        end
      end
      S_SHASH: begin
        path_addr = path_len[PATH_AW-1:0];
        path_we   = hash_ready;
      end
      S_MPATH: begin
        rd_start = step == 4'd3;
        rd_slot  = move_slot;
      end
      S_MWRITE: begin
        wr_start = !move_fence_busy;
      end
      S_WNEW: begin
        wr_start = step != '0 && !move_fence_busy;
      end
      S_WFP: begin
        rd_start = step == 4'd3 && walk_occupied != '0 && !walk_slot[3];
        rd_slot  = {walk_bucket, first_set(walk_occupied)};
      end
      default: ;
    endcase
  end

endmodule
