`timescale 1ns/1ps

module tb_megaflow_table;
  import flatey_pkg::*;

  localparam int TUPLES_USED  = 8;
  localparam int HANDLES      = 1 << MF_W;
  localparam int CHECKS       = 256;
  localparam longint ATTEMPTS = 80000;

  localparam logic [3:0] ST_OK     = 4'd0;
  localparam logic [3:0] ST_EXISTS = 4'd3;
  localparam logic [3:0] ST_FULL   = 4'd10;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // engine side
  logic                  miss_ready;
  logic                  inst_valid;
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
  logic                  used_valid;
  logic [MF_W-1:0]       used_mf;
  logic                  rec_take;
  logic [3:0]            mf_stat;
  logic                  mf_clear_busy;

  // between the units
  logic                  tset_valid;
  logic [TUPLE_W-1:0]    tset_tuple;
  logic                  tset_active;
  logic [15:0]           tset_seed;
  logic [KEY_W-1:0]      tset_mask;
  logic                  tup_rd_valid;
  logic [TUPLE_W-1:0]    tup_rd_tuple;
  logic [KEY_W-1:0]      tup_rd_mask;
  logic [15:0]           tup_rd_seed;
  logic                  tup_rd_active;
  logic                  fp_rd_valid;
  logic [71:0]           fp_rd_word;
  logic                  fp_we;
  logic [FP_ROW_W-1:0]   fp_row;
  logic [FP_BANK_W-1:0]  fp_bank;
  logic [FP_RAMS-1:0]    fp_column_we;
  logic [FP_FIELD_W-1:0] fp_wr_field;
  logic                  ir_valid;
  logic                  ir_ready;
  logic [MF_W-1:0]       ir_entry;
  logic                  ip_valid;
  logic [1:0]            ip_beat;
  logic [71:0]           ip_data;
  logic                  mf_fence_req;
  logic                  mf_fence_ack;

  // install manager side
  logic                   ag_valid = 1'b0;
  logic                   ag_ready;
  logic [1:0]             ag_op = '0;
  logic [15:0]            ag_seq = '0;
  logic [TUPLE_W-1:0]     ag_tuple = '0;
  logic                   ag_active = 1'b0;
  logic [15:0]            ag_seed = '0;
  logic [KEY_W-1:0]       ag_key = '0;
  logic [ACTION_W-1:0]    ag_action = '0;
  logic [MF_W-1:0]        ag_mf = '0;
  logic                   agr_valid;
  logic [15:0]            agr_seq;
  logic [3:0]             agr_status;
  logic [MF_W-1:0]        agr_mf;
  logic                   wr_valid;
  logic                   wr_ready;
  logic [MF_W-1:0]        wr_entry;
  logic [1:0]             wr_beat;
  logic [71:0]            wr_data;
  logic                   wack_valid = 1'b0;
  logic [MF_W-1:0]        wack_entry = '0;
  logic                   sw_valid;
  logic                   sw_way;
  logic [FRONT_IDX_W-1:0] sw_index;
  logic                   sw_age;
  logic                   mfv_we;
  logic [MF_W-1:0]        mfv_index;
  logic                   mfv_value;
  logic                   ft_fence_req;
  logic                   ft_fence_ack = 1'b0;
  logic                   age_valid;
  logic [MF_W-1:0]        age_mf;
  logic                   im_clear_busy;

  megaflow_engine engine (
    .clk, .rst,
    .miss_valid(1'b0), .miss_ready, .miss_key('0), .miss_len('0), .miss_port('0), .miss_tag('0),
    .inst_valid, .inst_ready(1'b1), .inst_key, .inst_action, .inst_mf, .inst_len,
    .mres_valid, .mres_port, .mres_tag, .mres_kind, .mres_reason, .mres_action,
    .sr_valid, .sr_ready, .sr_entry, .sr_tag, .sp_valid, .sp_tag, .sp_beat, .sp_data, .sram_up_next(1'b1),
    .tset_valid, .tset_tuple, .tset_active, .tset_seed, .tset_mask,
    .tup_rd_valid, .tup_rd_tuple, .tup_rd_mask, .tup_rd_seed, .tup_rd_active,
    .fp_rd_valid, .fp_we, .fp_row, .fp_bank, .fp_column_we, .fp_wr_field, .fp_rd_word,
    .ir_valid, .ir_ready, .ir_entry, .ip_valid, .ip_beat, .ip_data,
    .used_valid, .used_mf, .rec_avail(1'b1), .rec_take,
    .fence_req(mf_fence_req), .fence_ack(mf_fence_ack),
    .stat(mf_stat), .clear_busy(mf_clear_busy)
  );

  install_manager manager (
    .clk, .rst,
    .ag_valid, .ag_ready, .ag_op, .ag_seq, .ag_tuple, .ag_active, .ag_seed, .ag_key, .ag_action, .ag_mf,
    .agr_valid, .agr_seq, .agr_status, .agr_mf,
    .wr_valid, .wr_ready, .wr_entry, .wr_beat, .wr_data, .wack_valid, .wack_entry, .sram_up(1'b1),
    .fp_rd_valid, .fp_we, .fp_row, .fp_bank, .fp_column_we, .fp_wr_field, .fp_rd_word,
    .ir_valid, .ir_ready, .ir_entry, .ip_valid, .ip_beat, .ip_data, .mf_clear_busy,
    .tset_valid, .tset_tuple, .tset_active, .tset_seed, .tset_mask,
    .tup_rd_valid, .tup_rd_tuple, .tup_rd_mask, .tup_rd_seed, .tup_rd_active,
    .sw_valid, .sw_ready(1'b1), .sw_way, .sw_index, .sw_age,
    .mfv_we, .mfv_index, .mfv_value,
    .ft_used_valid(1'b0), .ft_used_mf('0), .mf_used_valid(used_valid), .mf_used_mf(used_mf),
    .ft_fence_req, .ft_fence_ack, .mf_fence_req, .mf_fence_ack,
    .age_valid, .age_ready(1'b1), .age_mf,
    .cfg_sweep_interval(16'd0), .cfg_mf_age_passes(8'd255),
    .clear_busy(im_clear_busy)
  );

  // the front table answers every fence at once
  always @(posedge clk) ft_fence_ack <= ft_fence_req && !ft_fence_ack;

  // Zero-latency SRAM: a read returns its four beats on the four cycles after
  // it is taken, and a write is acknowledged the cycle after its last beat.
  // Neither the SRAM controller's queues nor its turnarounds are modelled.
  logic [71:0] memory [0:4*HANDLES-1];
  logic [MF_W-1:0] read_entry;
  logic [3:0]      read_tag;
  logic [2:0]      read_left = '0;

  assign sr_ready = read_left == 0;
  assign wr_ready = 1'b1;

  always @(posedge clk) begin
    sp_valid <= 1'b0;
    if (sr_valid && sr_ready) begin
      read_entry <= sr_entry;
      read_tag   <= sr_tag;
      read_left  <= 3'd4;
    end else if (read_left != 0) begin
      sp_valid  <= 1'b1;
      sp_tag    <= read_tag;
      sp_beat   <= 2'(4 - read_left);
      sp_data   <= memory[{read_entry, 2'(4 - read_left)}];
      read_left <= read_left - 3'd1;
    end
    wack_valid <= 1'b0;
    if (wr_valid) begin
      memory[{wr_entry, wr_beat}] <= wr_data;
      if (wr_beat == 2'd3) begin
        wack_valid <= 1'b1;
        wack_entry <= wr_entry;
      end
    end
  end

  // agent requests, one at a time
  logic [3:0]      status;
  logic [MF_W-1:0] answered_mf;

  task automatic request(input logic [1:0] op, input logic [TUPLE_W-1:0] tuple, input logic [15:0] seed,
                         input logic [KEY_W-1:0] key, input logic [MF_W-1:0] handle);
    longint start;
    @(negedge clk);
    ag_valid  = 1'b1;
    ag_op     = op;
    ag_seq    = ag_seq + 16'd1;
    ag_tuple  = tuple;
    ag_active = 1'b1;
    ag_seed   = seed;
    ag_key    = key;
    ag_action = ACTION_W'(handle);
    ag_mf     = handle;
    start     = cycle;
    do @(posedge clk); while (!ag_ready);
    @(negedge clk);
    ag_valid = 1'b0;
    while (!agr_valid) begin
      @(posedge clk);
      if (cycle - start > 200000) fail("no response to a request");
    end
    if (agr_seq != ag_seq) fail("response names another sequence number");
    status      = agr_status;
    answered_mf = agr_mf;
  endtask

  logic [KEY_W-1:0] masks [TUPLES_USED];
  logic [15:0]      seeds [TUPLES_USED];
  logic [KEY_W-1:0] keys [HANDLES];
  logic [4:0]       key_tuple [HANDLES];

  function automatic logic [KEY_W-1:0] random_bits();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
    return value[KEY_W-1:0];
  endfunction

  int     placed = 0;
  int     refused = 0;
  longint attempts = 0;
  int     first_refusal = -1;
  int     one_percent = -1;

  // placed megaflows with one of their buckets among those of a key;
  // both buckets are full only when there are at least 16
  function automatic int sharing(input int tuple, input logic [KEY_W-1:0] key);
    mf_hash_t want = megaflow_hash(key, TUPLE_W'(tuple), seeds[tuple]);
    int count = 0;
    for (int n = 0; n < placed; n++) begin
      mf_hash_t h = megaflow_hash(keys[n], key_tuple[n], seeds[key_tuple[n]]);
      if (h.bucket1 == want.bucket1 || h.bucket1 == want.bucket2 || h.bucket2 == want.bucket1 ||
          h.bucket2 == want.bucket2)
        count++;
    end
    return count;
  endfunction

  initial begin
    repeat (10) @(posedge clk);
    rst = 1'b0;
    while (mf_clear_busy || im_clear_busy) begin
      @(posedge clk);
      if (cycle > 100000) fail("clear pass did not end");
    end

    // tuples with masks of about half the key bits
    for (int t = 0; t < TUPLES_USED; t++) begin
      masks[t] = random_bits() & random_bits() | random_bits() & random_bits();
      seeds[t] = 16'($urandom);
      request(2'd2, TUPLE_W'(t), seeds[t], masks[t], '0);
      if (status != ST_OK) fail($sformatf("tuple set %0d refused with status %0d", t, status));
    end

    // fill from empty; a refused handle stays free and is used again
    while (one_percent < 0 && placed < HANDLES && attempts < ATTEMPTS) begin
      automatic int t = $urandom_range(TUPLES_USED - 1);
      automatic logic [KEY_W-1:0] key = random_bits() & masks[t];
      request(2'd0, TUPLE_W'(t), '0, key, MF_W'(placed));
      attempts++;
      if (status == ST_OK) begin
        keys[placed] = key;
        key_tuple[placed] = 5'(t);
        placed++;
      end else if (status == ST_FULL) begin
        refused++;
        if (first_refusal < 0) begin
          first_refusal = placed;
          $display("first refusal: %0d placed megaflows have a bucket of the refused install", sharing(t, key));
        end
        if (refused * 100 >= attempts) one_percent = placed;
      end else begin
        fail($sformatf("install %0d answered with status %0d", attempts, status));
      end
      if (attempts % 8192 == 0)
        $display("cycle %0d: %0d placed, %0d refused", cycle, placed, refused);
    end

    // every placed key is still found under its own handle; the look-up
    // names a free handle, so it ends in status exists
    for (int i = 0; i < CHECKS && placed < HANDLES; i++) begin
      automatic int n = $urandom_range(placed - 1);
      request(2'd0, key_tuple[n], '0, keys[n], MF_W'(placed));
      if (status != ST_EXISTS || answered_mf != MF_W'(n))
        fail($sformatf("megaflow %0d: look-up gave status %0d naming %0d", n, status, answered_mf));
    end

    $display("tuples %0d, attempts %0d, placed %0d, refused %0d, %0d cycles", TUPLES_USED, attempts, placed,
             refused, cycle);
    if (placed == HANDLES)
      $display("placed at the first refusal: none refused before the table held all %0d", HANDLES);
    else
      $display("placed at the first refusal: %0d of %0d", first_refusal, HANDLES);
    if (one_percent >= 0)
      $display("placed when refusals first reached 1%% of installs: %0d of %0d", one_percent, HANDLES);
    if (placed < HANDLES && (first_refusal < 0 || one_percent < 0))
      fail("the fill ended before both figures could be measured");
    $display("PASS");
    $finish;
  end
endmodule
