`timescale 1ns/1ps

module tb_install_manager;
  import flatey_pkg::*;

  localparam logic [3:0] ST_OK        = 4'd0;
  localparam logic [3:0] ST_EXISTS    = 4'd3;
  localparam logic [3:0] ST_BUSY      = 4'd4;
  localparam logic [3:0] ST_BAD_ARG   = 4'd5;
  localparam logic [3:0] ST_NOT_FOUND = 4'd7;
  localparam logic [3:0] ST_FULL      = 4'd10;
  localparam logic [3:0] ST_IN_USE    = 4'd11;

  localparam logic [1:0] OP_INSTALL = 2'd0;
  localparam logic [1:0] OP_REMOVE  = 2'd1;
  localparam logic [1:0] OP_TSET    = 2'd2;

  localparam int SLOTS     = 1 << MF_W;
  localparam int SWEEPS    = 2 * FRONT_SLOTS;
  localparam int TIME_OUT  = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // dut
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
  logic                   wack_valid;
  logic [MF_W-1:0]        wack_entry;
  logic                   sram_up;
  logic                   tset_valid;
  logic [TUPLE_W-1:0]     tset_tuple;
  logic                   tset_active;
  logic [15:0]            tset_seed;
  logic [KEY_W-1:0]       tset_mask;
  logic                   tup_rd_valid;
  logic [TUPLE_W-1:0]     tup_rd_tuple;
  logic [KEY_W-1:0]       tup_rd_mask;
  logic [15:0]            tup_rd_seed;
  logic                   tup_rd_active;
  logic                   fp_rd_valid;
  logic                   fp_we;
  logic [FP_ROW_W-1:0]    fp_row;
  logic [FP_BANK_W-1:0]   fp_bank;
  logic [FP_RAMS-1:0]     fp_column_we;
  logic [FP_FIELD_W-1:0]  fp_wr_field;
  logic [71:0]            fp_rd_word;
  logic                   ir_valid;
  logic                   ir_ready;
  logic [MF_W-1:0]        ir_entry;
  logic                   ip_valid;
  logic [1:0]             ip_beat;
  logic [71:0]            ip_data;
  logic                   mf_clear_busy;
  logic                   sw_valid;
  logic                   sw_ready;
  logic                   sw_way;
  logic [FRONT_IDX_W-1:0] sw_index;
  logic                   sw_age;
  logic                   mfv_we;
  logic [MF_W-1:0]        mfv_index;
  logic                   mfv_value;
  logic                   ft_used_valid = 1'b0;
  logic [MF_W-1:0]        ft_used_mf = '0;
  logic                   mf_used_valid = 1'b0;
  logic [MF_W-1:0]        mf_used_mf = '0;
  logic                   ft_fence_req;
  logic                   ft_fence_ack;
  logic                   mf_fence_req;
  logic                   mf_fence_ack;
  logic                   age_valid;
  logic                   age_ready;
  logic [MF_W-1:0]        age_mf;
  logic [15:0]            cfg_sweep_interval = '0;
  logic [7:0]             cfg_mf_age_passes = 8'd1;
  logic                   clear_busy;

  install_manager dut (.*);

  // bucket and slot of the decoded fingerprint port
  logic [BUCKET_W-1:0] fp_rd_bucket;
  logic [MF_W-1:0]     fp_wr_slot;
  int                  fp_enables;

  assign fp_rd_bucket = {fp_row, fp_bank};

  always_comb begin
    fp_wr_slot = {fp_row, fp_bank, 3'd0};
    fp_enables = 0;
    for (int c = 0; c < FP_RAMS; c++)
      if (fp_column_we[c]) begin
        fp_wr_slot[3+FP_BANK_W-1:0] = 5'(c);
        fp_enables++;
      end
  end

  function automatic logic [KEY_W-1:0] random_key();
    logic [KEY_W-1:0] key;
    for (int i = 0; i < KEY_W; i += 32)
      key[i +: 32] = $urandom;
    return key;
  endfunction

  function automatic logic [71:0] random_word();
    return {8'($urandom), $urandom, $urandom};
  endfunction

  function automatic logic [71:0] entry_beat(input logic [ENTRY_BITS-1:0] entry, input int beat);
    logic [34:0] low;
    logic [34:0] high;
    low  = entry[70*beat +: 35];
    high = entry[70*beat + 35 +: 35];
    return {^high, high, ^low, low};
  endfunction

  function automatic logic [TUPLE_W-1:0] entry_tuple(input logic [ENTRY_BITS-1:0] entry);
    return entry[E_TUPLE +: TUPLE_W];
  endfunction

  function automatic logic [MF_W-1:0] entry_handle(input logic [ENTRY_BITS-1:0] entry);
    return entry[E_HANDLE +: MF_W];
  endfunction

  // engine side: tuple table, two-cycle read
  logic [KEY_W-1:0] tuple_mask   [TUPLES];
  logic [15:0]      tuple_seed   [TUPLES];
  logic             tuple_active [TUPLES];
  logic [1:0]       tup_pipe_valid;
  logic [4:0]       tup_pipe_tuple [2];

  always @(posedge clk) begin
    tup_pipe_valid    <= {tup_pipe_valid[0], tup_rd_valid};
    tup_pipe_tuple[0] <= tup_rd_tuple;
    tup_pipe_tuple[1] <= tup_pipe_tuple[0];
    if (tup_pipe_valid[0]) begin
      tup_rd_mask   <= tuple_mask[tup_pipe_tuple[0]];
      tup_rd_seed   <= tuple_seed[tup_pipe_tuple[0]];
      tup_rd_active <= tuple_active[tup_pipe_tuple[0]];
    end else begin
      tup_rd_mask   <= random_key();
      tup_rd_seed   <= 16'($urandom);
      tup_rd_active <= 1'($urandom);
    end
    if (rst) begin
      for (int t = 0; t < TUPLES; t++)
        tuple_active[t] <= 1'b0;
    end else if (tset_valid) begin
      tuple_mask[tset_tuple]   <= tset_mask;
      tuple_seed[tset_tuple]   <= tset_seed;
      tuple_active[tset_tuple] <= tset_active;
    end
  end

  // engine side: fingerprint table, cleared after every reset
  logic [FP_FIELD_W-1:0] fp_table [SLOTS];
  int               engine_clear_cycles = 9000;
  int               engine_clear_left = 0;
  logic [1:0]       fp_pipe_valid;
  logic [12:0]      fp_pipe_bucket [2];
  logic             held_fenced [SLOTS];
  int               held_cycle  [SLOTS];
  logic             acked       [SLOTS];
  int               fp_writes = 0;

  assign mf_clear_busy = engine_clear_left > 0;

  always @(posedge clk) begin
    if (rst) begin
      engine_clear_left <= engine_clear_cycles;
      for (int s = 0; s < SLOTS; s++)
        fp_table[s] <= FP_FREE;
    end else if (engine_clear_left > 0) begin
      engine_clear_left <= engine_clear_left - 1;
    end
  end

  always @(posedge clk) begin
    fp_pipe_valid     <= {fp_pipe_valid[0], fp_rd_valid};
    fp_pipe_bucket[0] <= fp_rd_bucket;
    fp_pipe_bucket[1] <= fp_pipe_bucket[0];
    if (fp_pipe_valid[0]) begin
      for (int j = 0; j < BUCKET_SLOTS; j++)
        fp_rd_word[j*FP_FIELD_W +: FP_FIELD_W] <= fp_table[{fp_pipe_bucket[0], 3'(j)}];
    end else begin
      fp_rd_word <= random_word();
    end
    if (!rst && fp_rd_valid && fp_we)
      fail("fingerprint read and write in one cycle");
    if (!rst && fp_enables != (fp_we ? 1 : 0))
      fail($sformatf("fingerprint write enables %h with fp_we %b", fp_column_we, fp_we));
    if (!rst && fp_we && fp_wr_slot[3 +: FP_BANK_W] != fp_bank)
      fail($sformatf("fingerprint write enables %h outside bank %0d", fp_column_we, fp_bank));
  end

  // engine side: fences, one ack covers every request made while one is open
  int   mf_fence_delay = 12;
  int   ft_fence_delay = 12;
  logic ft_fence_hold = 1'b0;
  int   mf_fence_due = -1;
  int   ft_fence_due = -1;
  int   mf_fence_last_req = -1;
  int   ft_fence_last_req = -1;
  int   mf_fence_covered = -1;
  int   mf_ack_cycle [$];
  int   mf_req_cycle [$];
  int   ft_ack_cycle [$];
  int   ft_req_cycle [$];
  logic mf_ack_r = 1'b0;
  logic ft_ack_r = 1'b0;

  assign mf_fence_ack = mf_ack_r;
  assign ft_fence_ack = ft_ack_r;

  always @(posedge clk) begin
    mf_ack_r <= 1'b0;
    ft_ack_r <= 1'b0;
    if (rst) begin
      mf_fence_due = -1;
      ft_fence_due = -1;
    end else begin
      if (mf_fence_req) begin
        int due;
        due = cycle + 1 + int'($urandom % mf_fence_delay);
        if (due > mf_fence_due)
          mf_fence_due = due;
        mf_fence_last_req = cycle;
        mf_req_cycle.push_back(cycle);
      end
      if (ft_fence_req) begin
        int due;
        due = cycle + 1 + int'($urandom % ft_fence_delay);
        if (due > ft_fence_due)
          ft_fence_due = due;
        ft_fence_last_req = cycle;
        ft_req_cycle.push_back(cycle);
      end
      if (mf_fence_due >= 0 && cycle >= mf_fence_due) begin
        mf_ack_r <= 1'b1;
        mf_fence_due = -1;
        mf_fence_covered = mf_fence_last_req;
        mf_ack_cycle.push_back(cycle + 1);
      end
      if (ft_fence_due >= 0 && cycle >= ft_fence_due && !ft_fence_hold) begin
        ft_ack_r <= 1'b1;
        ft_fence_due = -1;
        ft_ack_cycle.push_back(cycle + 1);
      end
    end
  end

  // sram model: entries by slot, write port with acknowledgements, reads for
  // the install manager; a fall of sram_up loses every read and ack in flight,
  // and a read taken while sram_up is low is kept until it rises
  logic [ENTRY_BITS-1:0] sram [int];
  logic  sram_up_r = 1'b1;
  int    sram_down_until = -1;
  int    sram_resets = 0;
  int    ready_percent = 70;
  logic  wr_ready_r = 1'b0;
  logic  ir_ready_r = 1'b0;
  logic  age_ready_r = 1'b0;
  logic  sw_ready_r = 1'b0;
  int    sweep_ready_percent = 60;

  assign sram_up   = sram_up_r;
  assign wr_ready  = wr_ready_r && sram_up_r;
  assign ir_ready  = ir_ready_r;
  assign age_ready = age_ready_r;
  assign sw_ready  = sw_ready_r;

  always @(negedge clk) begin
    wr_ready_r  <= !rst && sram_up_r && (($urandom % 100) < ready_percent);
    ir_ready_r  <= !rst && (($urandom % 100) < ready_percent);
    age_ready_r <= !rst && (($urandom % 100) < 80);
    sw_ready_r  <= !rst && (($urandom % 100) < sweep_ready_percent);
  end

  int sram_reset_length = 0;

  task automatic sram_reset(input int length);
    sram_reset_length = length;
  endtask

  always @(negedge clk) begin
    if (sram_reset_length > 0) begin
      sram_up_r = 1'b0;
      sram_down_until = cycle + sram_reset_length;
      sram_reset_length = 0;
      sram_resets++;
    end else if (!sram_up_r && cycle >= sram_down_until) begin
      sram_up_r = 1'b1;
    end
  end

  // write port
  logic [ENTRY_BITS-1:0] write_buffer;
  int                    write_beats = 0;
  logic [MF_W-1:0]       write_slot;
  int                    wack_due   [$];
  logic [MF_W-1:0]       wack_slot  [$];
  logic [ENTRY_BITS-1:0] wack_data  [$];
  int                    write_start [SLOTS];
  int                    writes = 0;
  int                    last_wack_for [int];
  logic                  wack_r = 1'b0;
  logic [MF_W-1:0]       wack_entry_r;

  assign wack_valid = wack_r;
  assign wack_entry = wack_entry_r;

  task automatic check_write_start(input logic [MF_W-1:0] slot);
    if (fp_table[slot][FP_FIELD_W-1])
      fail($sformatf("SRAM write to occupied slot %0d", slot));
    else if (fp_table[slot] == FP_HELD && !held_fenced[slot])
      fail($sformatf("SRAM write to held slot %0d before an engine fence after it was held", slot));
  endtask

  always @(posedge clk) begin
    wack_r <= 1'b0;
    if (rst || !sram_up_r) begin
      if (!rst && (wack_due.size() != 0 || write_beats != 0)) begin
        // an entry whose ack is lost may or may not have reached the SRAM
        foreach (wack_slot[i])
          if ($urandom % 2)
            sram[wack_slot[i]] = wack_data[i];
      end
      wack_due.delete();
      wack_slot.delete();
      wack_data.delete();
      write_beats = 0;
    end else begin
      if (wr_valid && wr_ready) begin
        if (int'(wr_beat) != write_beats)
          fail($sformatf("write beat %0d where %0d was due", wr_beat, write_beats));
        if (write_beats == 0) begin
          write_slot = wr_entry;
          check_write_start(wr_entry);
          write_start[wr_entry] = cycle;
          acked[wr_entry] = 1'b0;
        end else if (wr_entry != write_slot) begin
          fail("write beats of one entry name different slots");
        end
        if (^wr_data[35:0] || ^wr_data[71:36])
          fail("write beat with bad parity");
        write_buffer[70*wr_beat +: 70] = {wr_data[70:36], wr_data[34:0]};
        write_beats++;
        if (write_beats == 4) begin
          write_beats = 0;
          wack_due.push_back(cycle + 3 + int'($urandom % 12));
          wack_slot.push_back(write_slot);
          wack_data.push_back(write_buffer);
          writes++;
        end
      end
      if (wack_due.size() != 0 && cycle >= wack_due[0]) begin
        sram[wack_slot[0]] = wack_data[0];
        wack_r       <= 1'b1;
        wack_entry_r <= wack_slot[0];
        acked[wack_slot[0]] = 1'b1;
        last_wack_for[entry_handle(wack_data[0])] = cycle + 1;
        void'(wack_due.pop_front());
        void'(wack_slot.pop_front());
        void'(wack_data.pop_front());
      end
    end
  end

  // reads for the install manager, one at a time
  int              read_due = -1;
  logic            read_kept = 1'b0;
  int              kept_reads = 0;
  int              read_beat = 0;
  logic [MF_W-1:0] read_slot;
  int              ir_reads [int];
  int              ir_total = 0;
  logic            ip_valid_r = 1'b0;
  logic [1:0]      ip_beat_r;
  logic [71:0]     ip_data_r;

  assign ip_valid = ip_valid_r;
  assign ip_beat  = ip_beat_r;
  assign ip_data  = ip_data_r;

  always @(posedge clk) begin
    ip_valid_r <= 1'b0;
    ip_data_r  <= random_word();
    if (rst) begin
      read_due  = -1;
      read_kept = 1'b0;
    end else if (!sram_up_r) begin
      read_due = -1;
      if (ir_valid && ir_ready) begin
        if (read_kept)
          fail("second entry read while one is kept over an SRAM reset");
        read_kept = 1'b1;
        read_slot = ir_entry;
        ir_reads[ir_entry] = ir_reads.exists(ir_entry) ? ir_reads[ir_entry] + 1 : 1;
        ir_total++;
        kept_reads++;
      end
    end else begin
      if (read_kept) begin
        read_kept = 1'b0;
        read_due  = cycle + 3 + int'($urandom % 10);
        read_beat = 0;
      end
      if (ir_valid && ir_ready) begin
        if (read_due >= 0)
          fail("second entry read while one is outstanding");
        read_due  = cycle + 3 + int'($urandom % 10);
        read_beat = 0;
        read_slot = ir_entry;
        ir_reads[ir_entry] = ir_reads.exists(ir_entry) ? ir_reads[ir_entry] + 1 : 1;
        ir_total++;
      end else if (read_due >= 0 && cycle >= read_due) begin
        logic [ENTRY_BITS-1:0] entry;
        entry = sram.exists(read_slot) ? sram[read_slot] : ENTRY_BITS'({random_key(), random_key()});
        ip_valid_r <= 1'b1;
        ip_beat_r  <= 2'(read_beat);
        ip_data_r  <= entry_beat(entry, read_beat);
        read_beat++;
        if (read_beat == 4) begin
          read_due = -1;
          foreach (table_ref[h])
            if (table_ref[h].installed < cycle && slot_of.exists(h) && slot_of[h] == int'(read_slot)) begin
              if (table_ref[h].slot_reads == 0)
                table_ref[h].first_read = cycle;
              table_ref[h].slot_reads++;
              if (table_ref[h].slot_reads == 2 && use_delay.exists(h))
                use_due[h] = cycle + 1 + use_delay[h];
            end
        end
      end
    end
  end

  // front side: sweeps, purge passes, valid bitmap copy, used sets
  logic mf_valid [SLOTS];
  int   valid_clear_cycle [SLOTS];
  int   valid_set_cycle [SLOTS];
  int   purge_next = 0;
  int   purge_start = -1;
  int   pass_start [$];
  int   pass_end [$];
  int   age_next = 0;
  int   ageing_passes = 0;

  always @(posedge clk) begin
    if (rst) begin
      purge_next  = 0;
      purge_start = -1;
    end else begin
      if (sw_valid && sw_ready) begin
        int slot;
        slot = {sw_way, sw_index};
        if (!sw_age) begin
          if (slot == 0) begin
            purge_start = cycle;
          end else if (slot != purge_next) begin
            fail($sformatf("purge sweep of slot %0d where %0d was due", slot, purge_next));
            purge_start = -1;
          end
          purge_next = (slot + 1) % SWEEPS;
          if (slot == SWEEPS - 1 && purge_start >= 0) begin
            pass_start.push_back(purge_start);
            pass_end.push_back(cycle);
            purge_start = -1;
          end
        end else begin
          if (slot != age_next && slot != 0)
            fail($sformatf("ageing sweep of slot %0d where %0d was due", slot, age_next));
          age_next = (slot + 1) % SWEEPS;
          if (slot == SWEEPS - 1)
            ageing_passes++;
        end
      end
      if (mfv_we) begin
        mf_valid[mfv_index] = mfv_value;
        if (mfv_value)
          valid_set_cycle[mfv_index] = cycle;
        else
          valid_clear_cycle[mfv_index] = cycle;
      end
    end
  end

  // reference table
  typedef struct {
    logic [TUPLE_W-1:0]  tuple;
    logic [KEY_W-1:0]    key;
    logic [ACTION_W-1:0] action;
    int                  installed;
    int                  slot_reads;
    int                  first_read;
    int                  bucket_reads;
  } megaflow_t;

  megaflow_t table_ref [int];
  logic      keep_used [int];
  int        use_delay [int];
  int        aged_reads [int];
  int        use_due [int];
  int        slot_of [int];
  int        aged [$];
  int        removals_done = 0;

  function automatic int find_slot(input logic [MF_W-1:0] handle);
    for (int s = 0; s < SLOTS; s++)
      if (fp_table[s][FP_FIELD_W-1] && sram.exists(s) && entry_handle(sram[s]) == handle)
        return s;
    return -1;
  endfunction

  function automatic int find_key(input logic [TUPLE_W-1:0] tuple, input logic [KEY_W-1:0] key);
    foreach (table_ref[h])
      if (table_ref[h].tuple == tuple && table_ref[h].key == key)
        return h;
    return -1;
  endfunction

  function automatic megaflow_t make_megaflow(input int tuple, input logic [KEY_W-1:0] key,
                                              input logic [ACTION_W-1:0] action, input int installed);
    megaflow_t mf;
    mf.tuple        = TUPLE_W'(tuple);
    mf.key          = key;
    mf.action       = action;
    mf.installed    = installed;
    mf.slot_reads   = 0;
    mf.first_read   = 0;
    mf.bucket_reads = 0;
    return mf;
  endfunction

  // a removal has passed step 1 when the valid bit of its handle is cleared,
  // and ends with its response or age report after fences and a purge pass
  task automatic check_removal_end(input logic [MF_W-1:0] handle, input string who);
    int cleared;
    int mf_ack;
    int ft_ack;
    int ok;
    cleared = valid_clear_cycle[handle];
    mf_ack = -1;
    ft_ack = -1;
    ok = 0;
    foreach (mf_req_cycle[i])
      if (mf_ack < 0 && mf_req_cycle[i] >= cleared)
        foreach (mf_ack_cycle[j])
          if (mf_ack < 0 && mf_ack_cycle[j] > mf_req_cycle[i])
            mf_ack = mf_ack_cycle[j];
    if (mf_ack >= 0)
      foreach (ft_req_cycle[i])
        if (ft_ack < 0 && ft_req_cycle[i] >= mf_ack)
          foreach (ft_ack_cycle[j])
            if (ft_ack < 0 && ft_ack_cycle[j] > ft_req_cycle[i])
              ft_ack = ft_ack_cycle[j];
    if (ft_ack >= 0)
      foreach (pass_start[i])
        if (pass_start[i] >= ft_ack && pass_end[i] <= cycle)
          ok = 1;
    if (mf_ack < 0)
      fail($sformatf("%s of handle %0d ended without an engine fence after step 1", who, handle));
    else if (ft_ack < 0)
      fail($sformatf("%s of handle %0d ended without a front fence after the engine fence", who, handle));
    else if (!ok)
      fail($sformatf("%s of handle %0d ended before a purge pass after the fences", who, handle));
  endtask

  // agent port: requests in order, responses by sequence number
  int          next_seq = 1;
  logic [3:0]  resp_status [int];
  logic [15:0] resp_mf     [int];
  int          resp_cycle  [int];
  int          req_op      [int];
  int          req_mf      [int];

  task automatic send(input logic [1:0] op, input int tuple, input logic [KEY_W-1:0] key,
                      input logic [ACTION_W-1:0] action, input int handle,
                      input logic active, input logic [15:0] seed, output int seq);
    seq = next_seq;
    next_seq++;
    req_op[seq] = op;
    req_mf[seq] = handle;
    @(negedge clk);
    ag_valid  = 1'b1;
    ag_op     = op;
    ag_seq    = 16'(seq);
    ag_tuple  = TUPLE_W'(tuple);
    ag_key    = key;
    ag_action = action;
    ag_mf     = MF_W'(handle);
    ag_active = active;
    ag_seed   = seed;
    @(posedge clk);
    while (!ag_ready)
      @(posedge clk);
    @(negedge clk);
    ag_valid = 1'b0;
  endtask

  task automatic wait_response(input int seq, output logic [3:0] status);
    int start;
    start = cycle;
    while (!resp_status.exists(seq) && cycle - start < TIME_OUT)
      @(posedge clk);
    if (!resp_status.exists(seq)) begin
      // nothing after a lost request can be judged
      fail($sformatf("no response to request %0d", seq));
      $display("FAIL: unit stopped answering");
      $finish;
      status = 4'hf;
    end else begin
      status = resp_status[seq];
    end
    @(negedge clk);
  endtask

  always @(posedge clk) begin
    if (!rst && agr_valid) begin
      int seq;
      seq = int'(agr_seq);
      if (resp_status.exists(seq))
        fail($sformatf("second response to request %0d", seq));
      else if (!req_op.exists(seq))
        fail($sformatf("response to request %0d that was never sent", seq));
      resp_status[seq] = agr_status;
      resp_mf[seq]     = agr_mf;
      resp_cycle[seq]  = cycle;
      if (agr_status != ST_EXISTS && req_op.exists(seq) && req_op[seq] != OP_TSET && agr_mf != MF_W'(req_mf[seq]))
        fail($sformatf("response %0d names handle %0d, request named %0d", seq, agr_mf, req_mf[seq]));
    end
  end

  task automatic install(input int tuple, input logic [KEY_W-1:0] key, input logic [ACTION_W-1:0] action,
                         input int handle, input logic [3:0] expect_status, input int expect_mf = -1);
    int seq;
    logic [3:0] status;
    send(OP_INSTALL, tuple, key, action, handle, 1'b0, '0, seq);
    wait_response(seq, status);
    if (status != expect_status) begin
      fail($sformatf("install of handle %0d: status %0d, expected %0d", handle, status, expect_status));
    end else if (status == ST_EXISTS && int'(resp_mf[seq]) != expect_mf) begin
      fail($sformatf("install exists names handle %0d, expected %0d", resp_mf[seq], expect_mf));
    end
    if (status == ST_OK) begin
      if (!mf_valid[handle])
        fail($sformatf("install of handle %0d answered ok before its valid bit was set", handle));
      else if (!last_wack_for.exists(handle) || valid_set_cycle[handle] < last_wack_for[handle])
        fail($sformatf("valid bit of handle %0d set before the write acknowledgement", handle));
      table_ref[handle] = make_megaflow(tuple, key, action, resp_cycle[seq]);
    end
  endtask

  task automatic remove(input int tuple, input logic [KEY_W-1:0] key, input int handle,
                        input logic [3:0] expect_status, input logic wait_end = 1'b1, output int seq);
    logic [3:0] status;
    send(OP_REMOVE, tuple, key, '0, handle, 1'b0, '0, seq);
    if (wait_end) begin
      wait_response(seq, status);
      if (status != expect_status)
        fail($sformatf("removal of handle %0d: status %0d, expected %0d", handle, status, expect_status));
    end
  endtask

  task automatic tuple_set(input int tuple, input logic active, input logic [KEY_W-1:0] mask,
                           input logic [15:0] seed, input logic [3:0] expect_status);
    int seq;
    logic [3:0] status;
    send(OP_TSET, tuple, mask, '0, 0, active, seed, seq);
    wait_response(seq, status);
    if (status != expect_status)
      fail($sformatf("tuple set of %0d: status %0d, expected %0d", tuple, status, expect_status));
  endtask

  // removals end with an ok response or an age report
  always @(posedge clk) begin
    if (!rst && agr_valid && req_op.exists(int'(agr_seq)) && req_op[int'(agr_seq)] == OP_REMOVE
        && agr_status == ST_OK) begin
      if (!table_ref.exists(agr_mf))
        fail($sformatf("removal of handle %0d answered ok, but it was not installed", agr_mf));
      check_removal_end(agr_mf, "agent removal");
      table_ref.delete(agr_mf);
      removals_done++;
    end
    if (!rst && age_valid && age_ready) begin
      if (!table_ref.exists(age_mf))
        fail($sformatf("handle %0d aged, but it was not installed or was removed already", age_mf));
      else if (keep_used.exists(age_mf))
        fail($sformatf("handle %0d aged although it was used in every period", age_mf));
      else if (table_ref[age_mf].slot_reads < 2)
        fail($sformatf("handle %0d aged at the first walk read since its install or its last move", age_mf));
      if (table_ref.exists(age_mf))
        aged_reads[age_mf] = table_ref[age_mf].slot_reads;
      check_removal_end(age_mf, "ageing removal");
      table_ref.delete(age_mf);
      aged.push_back(age_mf);
      removals_done++;
    end
  end

  // fingerprint writes
  always @(posedge clk) begin
    if (!rst && fp_we) begin
      logic [MF_W-1:0] slot;
      slot = fp_wr_slot;
      fp_writes++;
      if (clear_busy || mf_clear_busy)
        fail("fingerprint write during a clear pass");
      if (fp_wr_field[FP_FIELD_W-1]) begin
        if (!acked[slot] || !sram.exists(slot)) begin
          fail($sformatf("slot %0d marked occupied before its entry write was acknowledged", slot));
        end else begin
          logic [ENTRY_BITS-1:0] entry;
          mf_hash_t hash;
          entry = sram[slot];
          hash  = megaflow_hash(entry[KEY_W-1:0], entry_tuple(entry), tuple_seed[entry_tuple(entry)]);
          if (fp_wr_field[FP_W-1:0] != hash.fingerprint)
            fail($sformatf("slot %0d marked with fingerprint %h, its entry has %h", slot, fp_wr_field[FP_W-1:0], hash.fingerprint));
          if (slot[MF_W-1:3] != hash.bucket1 && slot[MF_W-1:3] != hash.bucket2)
            fail($sformatf("entry written to slot %0d outside both of its buckets", slot));
          slot_of[int'(entry_handle(entry))] = int'(slot);
        end
      end else if (fp_wr_field == FP_HELD) begin
        if (!fp_table[slot][FP_FIELD_W-1])
          fail($sformatf("slot %0d held, but it was not occupied", slot));
        held_cycle[slot]  = cycle;
        held_fenced[slot] = 1'b0;
      end else if (fp_wr_field == FP_FREE) begin
        if (fp_table[slot] != FP_HELD)
          fail($sformatf("slot %0d freed, but it was not held", slot));
      end else begin
        fail($sformatf("fingerprint field %h is neither occupied, held nor free", fp_wr_field));
      end
      fp_table[slot] = fp_wr_field;
    end
    if (mf_ack_r)
      for (int s = 0; s < SLOTS; s++)
        if (fp_table[s] == FP_HELD && !held_fenced[s] && held_cycle[s] <= mf_fence_covered)
          held_fenced[s] = 1'b1;
  end

  // reads of the bucket that holds a megaflow, or of one of the four below
  // it, in a later walk than the first read of its entry; a walk takes far
  // more than 1000 cycles
  always @(posedge clk) begin
    if (!rst && fp_rd_valid)
      foreach (table_ref[h])
        if (table_ref[h].slot_reads != 0 && cycle > table_ref[h].first_read + 1000 && slot_of.exists(h)
            && int'(fp_rd_bucket) <= slot_of[h] / 8 && int'(fp_rd_bucket) + 4 >= slot_of[h] / 8)
          table_ref[h].bucket_reads++;
  end

  // used-bit sets for the megaflows kept alive, and single uses at a chosen
  // delay after a walk read; the kept ones wait while a single use is near,
  // so that the single uses all pass the set queues in the same time
  int keep_phase = 0;
  always @(posedge clk) begin
    int due [$];
    int near [$];
    ft_used_valid <= 1'b0;
    mf_used_valid <= 1'b0;
    keep_phase <= keep_phase + 1;
    due = use_due.find_index() with (item <= cycle);
    near = use_due.find_index() with (item <= cycle + 8);
    if (due.size() != 0) begin
      ft_used_valid <= 1'b1;
      ft_used_mf    <= MF_W'(due[0]);
      use_due.delete(due[0]);
      // a use that meets another is sent later and left out of the check
      foreach (due[i])
        if (i > 0) begin
          use_due[due[i]]   = cycle + 1;
          use_delay[due[i]] = -1;
        end
    end else if (keep_phase % 97 == 0 && keep_used.size() != 0 && near.size() == 0) begin
      int pick;
      int n;
      pick = int'($urandom % keep_used.size());
      n = 0;
      foreach (keep_used[h]) begin
        if (n == pick) begin
          if ($urandom % 2) begin
            ft_used_valid <= 1'b1;
            ft_used_mf    <= MF_W'(h);
          end else begin
            mf_used_valid <= 1'b1;
            mf_used_mf    <= MF_W'(h);
          end
        end
        n++;
      end
    end
  end

  // no writes and no tuple sets while either clear pass runs
  always @(posedge clk) begin
    if (!rst && (clear_busy || mf_clear_busy)) begin
      if (wr_valid)
        fail("SRAM write during a clear pass");
      if (tset_valid)
        fail("tuple set during a clear pass");
    end
  end

  // table check: the fingerprint table, the SRAM and the reference agree
  task automatic check_table(input string where);
    logic seen [int];
    int   occupied;
    occupied = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (fp_table[s] == FP_HELD) begin
        fail($sformatf("%s: slot %0d still held", where, s));
      end else if (fp_table[s][FP_FIELD_W-1]) begin
        logic [ENTRY_BITS-1:0] entry;
        int handle;
        occupied++;
        entry  = sram[s];
        handle = int'(entry_handle(entry));
        if (seen.exists(handle))
          fail($sformatf("%s: handle %0d in two slots", where, handle));
        seen[handle] = 1'b1;
        if (!table_ref.exists(handle)) begin
          fail($sformatf("%s: slot %0d holds handle %0d, which is not installed", where, s, handle));
        end else begin
          mf_hash_t hash;
          if (entry[KEY_W-1:0] != table_ref[handle].key || entry_tuple(entry) != table_ref[handle].tuple
              || entry_action(entry) != table_ref[handle].action)
            fail($sformatf("%s: slot %0d does not hold the entry of handle %0d", where, s, handle));
          hash = megaflow_hash(entry[KEY_W-1:0], entry_tuple(entry), tuple_seed[entry_tuple(entry)]);
          if (s[MF_W-1:3] != hash.bucket1 && s[MF_W-1:3] != hash.bucket2)
            fail($sformatf("%s: slot %0d is in neither bucket of its entry", where, s));
          if (fp_table[s][FP_W-1:0] != hash.fingerprint)
            fail($sformatf("%s: slot %0d has a wrong fingerprint", where, s));
        end
      end
    end
    foreach (table_ref[h]) begin
      if (!seen.exists(h))
        fail($sformatf("%s: handle %0d is installed but in no slot", where, h));
      if (!mf_valid[h])
        fail($sformatf("%s: handle %0d is installed but its valid bit is clear", where, h));
    end
    for (int h = 0; h < SLOTS; h++)
      if (mf_valid[h] && !table_ref.exists(h))
        fail($sformatf("%s: valid bit of handle %0d set, but it is not installed", where, h));
    $display("check %s: %0d megaflows, %0d occupied slots, %0d SRAM writes, %0d entry reads",
             where, table_ref.size(), occupied, writes, ir_total);
  endtask

  // keys with chosen buckets and fingerprint: both CRCs are linear, so a key
  // is a random key plus a sum of basis keys that sets the 33 hash bits
  localparam int HB = 33;
  logic [HB-1:0]    basis_vec  [HB];
  logic [KEY_W-1:0] basis_key  [HB];
  logic             basis_have [HB];

  function automatic logic [HB-1:0] hash_bits(input logic [KEY_W-1:0] key);
    logic [31:0] h;
    logic [31:0] g;
    h = key_crc(key);
    g = key_crc32c(key);
    return {g[20:1], h[12:0]};
  endfunction

  task automatic build_basis();
    for (int b = 0; b < HB; b++)
      basis_have[b] = 1'b0;
    for (int i = 0; i < KEY_W; i++) begin
      logic [HB-1:0]    v;
      logic [KEY_W-1:0] k;
      k = '0;
      k[i] = 1'b1;
      v = hash_bits(k);
      for (int b = HB - 1; b >= 0; b--) begin
        if (v[b]) begin
          if (basis_have[b]) begin
            v = v ^ basis_vec[b];
            k = k ^ basis_key[b];
          end else begin
            basis_vec[b]  = v;
            basis_key[b]  = k;
            basis_have[b] = 1'b1;
            break;
          end
        end
      end
    end
    for (int b = 0; b < HB; b++)
      if (!basis_have[b])
        fail("hash basis incomplete");
  endtask

  // key of a full-mask tuple with buckets b1, b2 (b1 ^ b2 odd) and fingerprint
  function automatic logic [KEY_W-1:0] key_for(input int tuple, input logic [12:0] b1, input logic [12:0] b2,
                                               input logic [7:0] fingerprint);
    logic [HB-1:0]    want;
    logic [HB-1:0]    have;
    logic [KEY_W-1:0] key;
    logic [12:0]      h;
    logic [19:0]      g;
    h = b1 ^ tuple_seed[tuple][12:0] ^ 13'(tuple);
    g = {fingerprint ^ tuple_seed[tuple][15:8], (b1 ^ b2) >> 1};
    want = {g, h};
    key = random_key();
    have = hash_bits(key) ^ want;
    for (int b = HB - 1; b >= 0; b--)
      if (have[b]) begin
        have = have ^ basis_vec[b];
        key  = key ^ basis_key[b];
      end
    return key;
  endfunction

  task automatic check_key_for(input int tuple, input logic [KEY_W-1:0] key, input logic [12:0] b1,
                               input logic [12:0] b2);
    mf_hash_t hash;
    hash = megaflow_hash(key, TUPLE_W'(tuple), tuple_seed[tuple]);
    if (hash.bucket1 != b1 || hash.bucket2 != b2)
      fail("key construction gave other buckets");
  endtask

  function automatic logic bucket_empty(input logic [12:0] bucket);
    for (int j = 0; j < BUCKET_SLOTS; j++)
      if (fp_table[{bucket, 3'(j)}] != FP_FREE)
        return 1'b0;
    return 1'b1;
  endfunction

  // a free bucket of the given parity, other than those in used
  function automatic logic [12:0] free_bucket(input logic parity, input logic [12:0] used [$]);
    logic [12:0] bucket;
    logic        taken;
    do begin
      bucket = {12'($urandom), parity};
      taken  = !bucket_empty(bucket);
      foreach (used[i])
        if (used[i] == bucket)
          taken = 1'b1;
    end while (taken);
    return bucket;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  logic [KEY_W-1:0] mask1;
  logic [KEY_W-1:0] mask3;
  int               handle_next = 100;

  // an odd multiplier spreads the handles over all 16 bits without repeats,
  // so a fault in the top bit of a handle shows anywhere
  function automatic int new_handle();
    handle_next += 1 + int'($urandom % 7);
    return (handle_next * 40503) & ((1 << MF_W) - 1);
  endfunction

  // reset and clear pass, with an install waiting through it
  task automatic test_clear_pass();
    int seq;
    logic [3:0] status;
    rst = 1'b1;
    idle(10);
    rst = 1'b0;
    idle(2);
    if (!clear_busy)
      fail("clear_busy low right after reset");
    send(OP_TSET, 1, mask1, '0, 0, 1'b1, 16'h1234, seq);
    wait_response(seq, status);
    if (status == ST_BUSY) begin
      $display("tuple set during the clear passes answered busy");
      while (clear_busy || mf_clear_busy)
        @(negedge clk);
      tuple_set(1, 1'b1, mask1, 16'h1234, ST_OK);
    end else if (status != ST_OK) begin
      fail($sformatf("tuple set during the clear passes: status %0d", status));
    end
    while (clear_busy)
      @(negedge clk);
    $display("clear passes ended at cycle %0d", cycle);
  endtask

  // installs and every refusal, in the order of the checks
  task automatic test_statuses();
    logic [KEY_W-1:0] keys [$];
    int               handles [$];
    logic [KEY_W-1:0] key;
    int               handle;
    int               seq;
    for (int i = 0; i < 40; i++) begin
      int tuple;
      tuple  = (i % 2) ? 3 : 1;
      key    = random_key() & (tuple == 1 ? mask1 : mask3);
      handle = new_handle();
      install(tuple, key, 24'($urandom) & 24'h7fff, handle, ST_OK);
      keys.push_back(key);
      handles.push_back(handle);
    end
    check_table("after 40 installs");

    // bad argument: inactive tuple, key outside the mask, before every other check
    install(9, random_key() & mask1, '0, new_handle(), ST_BAD_ARG);
    install(1, keys[0] | ~mask1, '0, handles[0], ST_BAD_ARG);
    // handle in use comes before exists
    install(1, random_key() & mask1, '0, handles[2], ST_IN_USE);
    install(1, keys[0], '0, handles[2], ST_IN_USE);
    // exists names the present handle
    install(1, keys[0], 24'h5, new_handle(), ST_EXISTS, handles[0]);
    install(3, keys[1], 24'h5, new_handle(), ST_EXISTS, handles[1]);

    // removal: not found for a free handle, a wrong key and a wrong tuple
    remove(1, keys[0], new_handle(), ST_NOT_FOUND, 1'b1, seq);
    remove(1, keys[2], handles[0], ST_NOT_FOUND, 1'b1, seq);
    remove(3, keys[0], handles[0], ST_NOT_FOUND, 1'b1, seq);
    check_table("after refusals");

    // busy: a quarantined handle, while the front fence is held back
    ft_fence_hold = 1'b1;
    remove(1, keys[4], handles[4], ST_OK, 1'b0, seq);
    begin
      int start;
      start = cycle;
      while (mf_valid[handles[4]] && cycle - start < TIME_OUT)
        @(negedge clk);
    end
    idle(20);
    if (resp_status.exists(seq))
      fail("removal answered while its front fence was held");
    install(1, random_key() & mask1, '0, handles[4], ST_BUSY);
    install(1, keys[4], '0, handles[4], ST_BUSY);
    begin
      int seq2;
      remove(1, keys[4], handles[4], ST_NOT_FOUND, 1'b1, seq2);
    end
    tuple_set(1, 1'b1, mask1, 16'h4321, ST_BUSY);
    ft_fence_hold = 1'b0;
    begin
      logic [3:0] status;
      wait_response(seq, status);
      if (status != ST_OK)
        fail($sformatf("held removal: status %0d", status));
    end
    install(1, keys[4], 24'h11, handles[4], ST_OK);
    check_table("after busy");

    // removals of the rest, agent side
    for (int i = 0; i < 40; i += 5) begin
      remove((i % 2) ? 3 : 1, keys[i], handles[i], ST_OK, 1'b1, seq);
      install((i % 2) ? 3 : 1, keys[i], '0, handles[i], ST_OK);
    end
    check_table("after removal and reinstall");
  endtask

  // both buckets full: 16 keys share the buckets X and Y, the 17th is refused
  task automatic test_full();
    logic [12:0]      x;
    logic [12:0]      y;
    int               slot_before [int];
    int               handle;
    int               writes_before;
    logic [12:0]      used [$];
    x = free_bucket(1'b0, used);
    used.push_back(x);
    y = free_bucket(1'b1, used);
    for (int i = 0; i < 16; i++) begin
      logic [KEY_W-1:0] key;
      key = key_for(2, x, y, 8'($urandom));
      check_key_for(2, key, x, y);
      install(2, key, 24'(i), new_handle(), ST_OK);
    end
    foreach (table_ref[h])
      slot_before[h] = find_slot(MF_W'(h));
    writes_before = writes;
    handle = new_handle();
    install(2, key_for(2, x, y, 8'($urandom)), '0, handle, ST_FULL);
    install(2, key_for(2, y, x, 8'($urandom)), '0, handle, ST_FULL);
    if (writes != writes_before)
      fail("a refused install wrote the SRAM");
    foreach (table_ref[h])
      if (find_slot(MF_W'(h)) != slot_before[h])
        fail($sformatf("handle %0d moved by an install that was refused", h));
    if (mf_valid[handle])
      fail("refused handle is valid");
    check_table("after full");
  endtask

  // one whole walk with no request in progress, after which the walk is off
  task automatic wait_quiet();
    int last;
    last = cycle;
    while (cycle - last < 2000) begin
      @(posedge clk);
      if (fp_rd_valid)
        last = cycle;
    end
  endtask

  task automatic walk_once();
    int start;
    wait_quiet();
    cfg_sweep_interval = 16'd1;
    cfg_mf_age_passes  = 8'd1;
    start = cycle;
    while (!fp_rd_valid && cycle - start < TIME_OUT)
      @(posedge clk);
    if (!fp_rd_valid)
      fail("no walk started");
    cfg_sweep_interval = 16'd0;
    wait_quiet();
  endtask

  // relocation chain X -> W -> U: W holds keys of (W, U), X keys of (X, W),
  // Y keys of (Y, X), and the new key has (X, Y); with walk_first a whole
  // walk clears the used bits of the chain before the relocating install
  task automatic test_relocation(input int sram_fault, input logic walk_first = 1'b0);
    logic [12:0] u;
    logic [12:0] w;
    logic [12:0] x;
    logic [12:0] y;
    int          slot_before [int];
    int          moved;
    int          writes_before;
    int          handle;
    logic [KEY_W-1:0] key;
    logic [12:0]      used [$];
    w = free_bucket(1'b0, used);
    used.push_back(w);
    u = free_bucket(1'b1, used);
    used.push_back(u);
    x = free_bucket(1'b1, used);
    used.push_back(x);
    y = free_bucket(1'b0, used);
    for (int i = 0; i < 8; i++) begin
      key = key_for(2, w, u, 8'($urandom));
      check_key_for(2, key, w, u);
      install(2, key, 24'(i), new_handle(), ST_OK);
    end
    for (int i = 0; i < 8; i++) begin
      key = key_for(2, x, w, 8'($urandom));
      check_key_for(2, key, x, w);
      install(2, key, 24'(i), new_handle(), ST_OK);
    end
    for (int i = 0; i < 8; i++) begin
      key = key_for(2, y, x, 8'($urandom));
      check_key_for(2, key, y, x);
      install(2, key, 24'(i), new_handle(), ST_OK);
    end
    check_table("before the relocation");
    if (walk_first)
      walk_once();
    foreach (table_ref[h])
      slot_before[h] = find_slot(MF_W'(h));
    writes_before = writes;
    handle = new_handle();
    key = key_for(2, x, y, 8'($urandom));
    if (sram_fault != 0) begin
      // an SRAM reset at the n-th entry read or write beat of the chain
      int seq;
      int reads_at;
      int count;
      logic [3:0] status;
      send(OP_INSTALL, 2, key, 24'h77, handle, 1'b0, '0, seq);
      reads_at = ir_total;
      count = 0;
      while (count < sram_fault && !resp_status.exists(seq)) begin
        @(posedge clk);
        if ((ir_valid && ir_ready) || (wr_valid && wr_ready))
          count++;
      end
      sram_reset(15 + int'($urandom % 20));
      wait_response(seq, status);
      if (status != ST_OK)
        fail($sformatf("relocating install across an SRAM reset: status %0d", status));
      else
        table_ref[handle] = make_megaflow(2, key, 24'h77, resp_cycle[seq]);
    end else begin
      install(2, key, 24'h77, handle, ST_OK);
    end
    // a move counts as a use, so the walk read after it must not age the entry
    moved = 0;
    foreach (slot_before[h])
      if (find_slot(MF_W'(h)) != slot_before[h]) begin
        moved++;
        table_ref[h].slot_reads = 0;
      end
    if (moved == 0)
      fail("the install into two full buckets moved no entry");
    if (writes - writes_before < moved + 1)
      fail("fewer SRAM writes than moves");
    $display("relocation moved %0d entries with %0d writes", moved, writes - writes_before);
    check_table("after the relocation");
  endtask

  // tuple set refused while the tuple holds megaflows, accepted once empty
  task automatic test_tuple_refusal();
    int seq;
    int members [$];
    tuple_set(2, 1'b1, '1, 16'h9999, ST_BUSY);
    tuple_set(2, 1'b0, '1, tuple_seed[2], ST_BUSY);
    foreach (table_ref[h])
      if (table_ref[h].tuple == 2)
        members.push_back(h);
    foreach (members[i])
      remove(2, table_ref[members[i]].key, members[i], ST_OK, 1'b1, seq);
    tuple_set(2, 1'b0, '1, tuple_seed[2], ST_OK);
    tuple_set(2, 1'b1, '1, 16'h2468, ST_OK);
    check_table("after the tuple sets");
  endtask

  // the walk: kept megaflows stay, idle ones age, never within one walk of
  // their install; agent removals race the walk's removals (one must win)
  int race_handles [$];
  int race_count = 0;

  task automatic test_walk();
    int idle_handles [$];
    int seq;
    int start;
    int sram_faults;
    int walk_reads;
    int offer_faults;
    int offer_fault_at;
    foreach (table_ref[h])
      if ($urandom % 3 == 0)
        keep_used[h] = 1'b1;
      else
        idle_handles.push_back(h);
    cfg_sweep_interval = 16'd1;
    cfg_mf_age_passes  = 8'd1;
    // wait for the idle ones to age, with SRAM resets during walk reads
    start = cycle;
    sram_faults = 0;
    walk_reads = 0;
    offer_faults = 0;
    offer_fault_at = -1;
    while (aged.size() < idle_handles.size() && cycle - start < 8 * TIME_OUT) begin
      @(posedge clk);
      if (ir_valid && ir_ready) begin
        walk_reads++;
        if (walk_reads % 40 == 25 && sram_faults < 4) begin
          sram_reset(10 + int'($urandom % 30));
          sram_faults++;
        end
      end else if (ir_valid && walk_reads % 8 == 5 && walk_reads != offer_fault_at && offer_faults < 3) begin
        // sram_up falls while the read is still on offer, which may be taken
        // in the cycle of the fall and must then be kept
        sram_reset(10 + int'($urandom % 30));
        offer_faults++;
        offer_fault_at = walk_reads;
      end
    end
    if (aged.size() < idle_handles.size())
      fail($sformatf("only %0d of %0d idle megaflows aged", aged.size(), idle_handles.size()));
    $display("walk aged %0d megaflows, %0d SRAM resets during walk reads and %0d with a read on offer",
             aged.size(), sram_faults, offer_faults);
    @(negedge clk);

    // a reused handle installed just ahead of the walk keeps one whole period
    begin
      int reuse;
      int aged_before;
      reuse = aged[0];
      aged_before = aged.size();
      install(1, random_key() & mask1, 24'h3, reuse, ST_OK);
      start = cycle;
      while (aged.size() == aged_before && cycle - start < 8 * TIME_OUT)
        @(posedge clk);
      if (aged.size() == aged_before)
        fail("reinstalled idle megaflow never aged");
      @(negedge clk);
    end

    // agent removals in the window of the walk's removal
    for (int i = 0; i < 24; i++) begin
      int handle;
      logic [KEY_W-1:0] key;
      handle = new_handle();
      key = random_key() & mask3;
      install(3, key, 24'(i), handle, ST_OK);
      race_handles.push_back(handle);
    end
    // in bucket order, each sent as the walk comes near, without waiting
    // for the answer, which comes only after a purge pass
    begin
      int order [$];
      int seqs [$];
      int racing;
      foreach (race_handles[i])
        order.push_back(race_handles[i]);
      order.sort() with (slot_of.exists(item) ? slot_of[item] : 0);
      racing = 0;
      foreach (order[i]) begin
        int handle;
        handle = order[i];
        start = cycle;
        while (table_ref.exists(handle) && table_ref[handle].bucket_reads == 0 && cycle - start < 8 * TIME_OUT)
          @(posedge clk);
        idle((i % 4) * 20);
        if (!table_ref.exists(handle))
          continue;
        send(OP_REMOVE, 3, table_ref[handle].key, '0, handle, 1'b0, '0, seq);
        seqs.push_back(seq);
        racing++;
      end
      foreach (seqs[i]) begin
        logic [3:0] status;
        wait_response(seqs[i], status);
        if (status == ST_OK)
          race_count++;
        else if (status != ST_NOT_FOUND)
          fail($sformatf("racing removal %0d: status %0d", seqs[i], status));
      end
      $display("racing removals: %0d sent, %0d won by the agent", racing, race_count);
    end

    // one use each, sent 0 to 23 cycles after the second walk read of the
    // entry ends, with handles that have the top bit set; the walk must see
    // every use sent before the latest one it sees, and the delays must
    // straddle the read of the used bit
    begin
      int late [$];
      int left;
      int seen_last;
      int missed_first;
      for (int i = 0; i < 24; i++) begin
        int handle;
        do handle = new_handle();
        while (handle < (1 << (MF_W - 1)));
        use_delay[handle] = i;
        install(3, random_key() & mask3, 24'h100 + 24'(i), handle, ST_OK);
        late.push_back(handle);
      end
      start = cycle;
      left = late.size();
      while (left != 0 && cycle - start < 8 * TIME_OUT) begin
        @(posedge clk);
        left = 0;
        foreach (late[i])
          if (table_ref.exists(late[i]))
            left++;
      end
      if (left != 0)
        fail($sformatf("%0d of %0d megaflows used once never aged", left, late.size()));
      seen_last = -1;
      missed_first = late.size();
      foreach (late[i])
        if (use_delay[late[i]] < 0)
          continue;
        else if (aged_reads.exists(late[i]) && aged_reads[late[i]] > 2)
          seen_last = i;
        else if (missed_first == late.size())
          missed_first = i;
      if (seen_last < 0 || missed_first == late.size())
        fail($sformatf("single uses did not straddle the used-bit read: last seen at delay %0d, first missed at %0d",
                       seen_last, missed_first));
      else if (missed_first < seen_last)
        fail($sformatf("a use %0d cycles after the walk read was missed, one %0d cycles after was seen",
                       missed_first, seen_last));
      $display("megaflows used once after a walk read: seen up to a delay of %0d, missed from %0d",
               seen_last, missed_first);
      use_delay.delete();
    end
    cfg_sweep_interval = 16'd0;
    idle(30000);
  endtask

  // every move sets the used bit, also with no walk running: entries moved
  // after a walk cleared their used bits survive the next walk read
  task automatic test_move_used();
    int chain [$];
    int start;
    int left;
    test_relocation(0, 1'b1);
    foreach (table_ref[h])
      if (table_ref[h].tuple == 2)
        chain.push_back(h);
    cfg_sweep_interval = 16'd1;
    cfg_mf_age_passes  = 8'd1;
    start = cycle;
    do begin
      @(posedge clk);
      left = 0;
      foreach (chain[i])
        if (table_ref.exists(chain[i]))
          left++;
    end while (left != 0 && cycle - start < 8 * TIME_OUT);
    if (left != 0)
      fail($sformatf("%0d of %0d megaflows of the relocation never aged", left, chain.size()));
    $display("walk aged the %0d megaflows of the relocation", chain.size());
    cfg_sweep_interval = 16'd0;
    wait_quiet();
  endtask

  // an SRAM reset while an install or removal look-up read is outstanding
  task automatic test_lookup_reset();
    logic [12:0]      b1;
    logic [12:0]      b2;
    logic [7:0]       fingerprint;
    logic [KEY_W-1:0] first;
    int               handle;
    int               seq;
    logic [3:0]       status;
    logic [12:0]      used [$];
    b1 = free_bucket(1'b1, used);
    used.push_back(b1);
    b2 = free_bucket(1'b0, used);
    fingerprint = 8'($urandom);
    first = key_for(2, b1, b2, fingerprint);
    handle = new_handle();
    install(2, first, 24'h21, handle, ST_OK);
    for (int i = 0; i < 6; i++) begin
      logic [KEY_W-1:0] key;
      int               reads;
      int               h;
      key = (i % 2) ? first : key_for(2, b1, b2, fingerprint);
      h = new_handle();
      reads = ir_total;
      send(OP_INSTALL, 2, key, 24'h22, h, 1'b0, '0, seq);
      while (ir_total == reads && !resp_status.exists(seq))
        @(posedge clk);
      repeat (i) @(posedge clk);
      sram_reset(12 + int'($urandom % 20));
      wait_response(seq, status);
      if (status != ((i % 2) ? ST_EXISTS : ST_OK))
        fail($sformatf("install look-up across an SRAM reset: status %0d", status));
      else if (status == ST_OK)
        table_ref[h] = make_megaflow(2, key, 24'h22, resp_cycle[seq]);
      else if (resp_mf[seq] != MF_W'(handle))
        fail("exists across an SRAM reset names another handle");
    end
    // removal look-up
    begin
      int reads;
      reads = ir_total;
      send(OP_REMOVE, 2, first, '0, handle, 1'b0, '0, seq);
      while (ir_total == reads && !resp_status.exists(seq))
        @(posedge clk);
      sram_reset(20);
      wait_response(seq, status);
      if (status != ST_OK)
        fail($sformatf("removal look-up across an SRAM reset: status %0d", status));
    end
    check_table("after SRAM resets during look-ups");
  endtask

  // core reset: the bitmaps are cleared, so a handle valid before is free
  task automatic test_core_reset();
    int handle;
    handle = -1;
    foreach (table_ref[h])
      if (handle < 0)
        handle = h;
    rst = 1'b1;
    idle(5);
    table_ref.delete();
    keep_used.delete();
    for (int h = 0; h < SLOTS; h++)
      mf_valid[h] = 1'b0;
    rst = 1'b0;
    idle(2);
    while (clear_busy || mf_clear_busy)
      @(negedge clk);
    tuple_set(1, 1'b1, mask1, 16'h1234, ST_OK);
    if (handle >= 0)
      install(1, random_key() & mask1, '0, handle, ST_OK);
    check_table("after a core reset");
  endtask

  initial begin
    for (int h = 0; h < SLOTS; h++) begin
      mf_valid[h] = 1'b0;
      valid_clear_cycle[h] = 0;
      valid_set_cycle[h] = 0;
      held_fenced[h] = 1'b0;
      held_cycle[h] = 0;
      acked[h] = 1'b0;
    end
    build_basis();
    mask1 = random_key() & random_key();
    mask3 = random_key();

    test_clear_pass();
    tuple_set(3, 1'b1, mask3, 16'h0f0f, ST_OK);
    tuple_set(2, 1'b1, '1, 16'hb00c, ST_OK);
    tuple_set(9, 1'b0, mask1, 16'h0, ST_OK);
    $display("--- statuses");
    test_statuses();
    $display("--- full");
    test_full();
    $display("--- relocation");
    test_relocation(0);
    test_relocation(0);
    $display("--- relocation across SRAM resets");
    test_relocation(3);
    test_relocation(9);
    $display("--- SRAM resets during look-ups");
    test_lookup_reset();
    $display("--- tuple set refusal");
    test_tuple_refusal();
    $display("--- walk");
    test_walk();
    check_table("after the walk");
    $display("--- moves set the used bit");
    test_move_used();
    check_table("after the moves and the walk");
    $display("--- core reset");
    test_core_reset();

    $display("%0d SRAM resets, %0d entry reads kept over one, %0d purge passes, %0d ageing passes, %0d fingerprint writes",
             sram_resets, kept_reads, pass_end.size(), ageing_passes, fp_writes);
    if (kept_reads == 0)
      fail("no entry read was taken while sram_up was low");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
