module front_table_tb;
  import flatey_pkg::*;

  localparam int OP_LOOKUP  = 0;
  localparam int OP_INSTALL = 1;
  localparam int OP_SWEEP   = 2;
  localparam int OP_READ    = 3;
  localparam int SLOTS      = FRONT_SLOTS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ports
  logic                   lk_valid = 1'b0;
  logic                   lk_ready;
  logic [KEY_W-1:0]       lk_key = '0;
  logic [LEN_W-1:0]       lk_len = '0;
  logic [2:0]             lk_port = '0;
  logic [TAG_W-1:0]       lk_tag = '0;
  logic                   fres_valid;
  logic [2:0]             fres_port;
  logic [TAG_W-1:0]       fres_tag;
  result_kind_t           fres_kind;
  logic [ACTION_W-1:0]    fres_action;
  logic [FRONT_IDX_W-1:0] fres_hash;
  logic                   miss_valid;
  logic                   miss_ready = 1'b1;
  logic [KEY_W-1:0]       miss_key;
  logic [LEN_W-1:0]       miss_len;
  logic [2:0]             miss_port;
  logic [TAG_W-1:0]       miss_tag;
  logic                   inst_valid = 1'b0;
  logic                   inst_ready;
  logic [KEY_W-1:0]       inst_key = '0;
  logic [ACTION_W-1:0]    inst_action = '0;
  logic [MF_W-1:0]        inst_mf = '0;
  logic [LEN_W-1:0]       inst_len = '0;
  logic                   sw_valid = 1'b0;
  logic                   sw_ready;
  logic                   sw_way = 1'b0;
  logic [FRONT_IDX_W-1:0] sw_index = '0;
  logic                   sw_age = 1'b0;
  logic                   rd_valid = 1'b0;
  logic                   rd_ready;
  logic                   rd_way = 1'b0;
  logic [FRONT_IDX_W-1:0] rd_index = '0;
  logic                   rdres_valid;
  logic                   rdres_way;
  logic [FRONT_IDX_W-1:0] rdres_index;
  logic                   rdres_entry_valid;
  logic [KEY_W-1:0]       rdres_key;
  logic [MF_W-1:0]        rdres_mf;
  logic [ACTION_W-1:0]    rdres_action;
  logic [PKT_CNT_W-1:0]   rdres_packets;
  logic [BYTE_CNT_W-1:0]  rdres_bytes;
  logic                   exp_valid;
  logic [KEY_W-1:0]       exp_key;
  logic [MF_W-1:0]        exp_mf;
  logic [PKT_CNT_W-1:0]   exp_packets;
  logic [BYTE_CNT_W-1:0]  exp_bytes;
  logic [2:0]             exp_reason;
  logic                   rec_avail = 1'b1;
  logic                   rec_take;
  logic                   rec_return;
  logic                   mfv_we = 1'b0;
  logic [MF_W-1:0]        mfv_index = '0;
  logic                   mfv_value = 1'b0;
  logic                   used_valid;
  logic [MF_W-1:0]        used_mf;
  logic                   fence_req = 1'b0;
  logic                   fence_ack;
  logic                   clear_busy;
  logic [3:0]             stat;

  front_table dut (.*);

  // stimulus queues
  typedef struct {
    logic [KEY_W-1:0] key;
    logic [LEN_W-1:0] len;
    logic [2:0]       port;
    logic [TAG_W-1:0] tag;
  } lookup_t;

  typedef struct {
    logic [KEY_W-1:0]    key;
    logic [ACTION_W-1:0] action;
    logic [MF_W-1:0]     mf;
    logic [LEN_W-1:0]    len;
  } install_t;

  typedef struct {
    logic                   way;
    logic [FRONT_IDX_W-1:0] index;
    logic                   age;
  } slot_op_t;

  lookup_t  lookup_queue[$];
  install_t install_queue[$];
  slot_op_t sweep_queue[$];
  slot_op_t read_queue[$];

  int lookup_rate  = 100;
  int install_rate = 100;
  int sweep_rate   = 100;
  int read_rate    = 100;
  int avail_rate   = 100;
  int ready_rate   = 100;
  int mfv_rate     = 0;
  int fence_rate   = 0;
  bit churn        = 1'b0;

  bit lk_fired, inst_fired, sw_fired, rd_fired;
  // admissions, one cycle or more after the handshake into the input slot
  bit lk_admit, inst_admit, sw_admit, rd_admit;

  // model state
  bit                   m_valid   [2][SLOTS];
  bit [KEY_W-1:0]       m_key     [2][SLOTS];
  bit [MF_W-1:0]        m_mf      [2][SLOTS];
  bit [ACTION_W-1:0]    m_action  [2][SLOTS];
  bit [PKT_CNT_W-1:0]   m_packets [2][SLOTS];
  bit [BYTE_CNT_W-1:0]  m_bytes   [2][SLOTS];
  bit                   m_used    [2][SLOTS];
  bit                   mfv_old   [MF_ENTRIES];
  bit [ACTION_W-1:0]    mf_action [MF_ENTRIES];

  typedef struct {
    int   cycle;
    int   index;
    bit   value;
  } mfv_write_t;

  mfv_write_t mfv_log[$];

  typedef struct {
    int                     kind;
    int                     cycle;
    logic [KEY_W-1:0]       key;
    logic [LEN_W-1:0]       len;
    logic [2:0]             port;
    logic [TAG_W-1:0]       tag;
    logic [MF_W-1:0]        mf;
    logic [ACTION_W-1:0]    action;
    logic                   way;
    logic [FRONT_IDX_W-1:0] index;
    logic                   age;
  } op_t;

  op_t pending[$];

  typedef struct {
    logic [KEY_W-1:0]      key;
    logic [MF_W-1:0]       mf;
    logic [PKT_CNT_W-1:0]  packets;
    logic [BYTE_CNT_W-1:0] bytes;
    logic [2:0]            reason;
    int                    cycle;
  } record_t;

  record_t record_queue[$];
  op_t     slot_queue[4][$];
  lookup_t miss_queue[$];
  record_t seen_records[$];

  int cycle = 0;
  int errors = 0;
  int last_admit = -100;
  int spacing_hist [0:7];
  int bypass_cases = 0;
  int takes = 0, returns = 0, records = 0, installs = 0;
  int count_hits = 0, count_misses = 0, count_evicts = 0, count_placed = 0;
  int reason_count [0:7];
  int fence_due = -1;
  int fence_acks = 0;
  bit fence_behind_slot = 0;
  int sweep_credits = 0;
  bit sweep_present = 0, sweep_seen = 0;
  bit avail_last = 0, take_last = 0, present_last = 0;
  int last_install = -100;
  int tag_next = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("%0d: error: %s", cycle, what);
  endtask

  // keys with chosen slots, built from the linearity of the crc
  bit [21:0]      pivot_syndrome [22];
  bit [KEY_W-1:0] pivot_key      [22];
  bit             pivot_have     [22];

  function automatic bit [21:0] syndrome(input bit [KEY_W-1:0] key);
    return {front_index(key, 1'b1), front_index(key, 1'b0)};
  endfunction

  task automatic build_basis();
    for (int b = 0; b < 22; b++)
      pivot_have[b] = 1'b0;
    for (int i = 0; i < KEY_W; i++) begin
      bit [21:0]      s;
      bit [KEY_W-1:0] k;
      k = '0;
      k[i] = 1'b1;
      s = syndrome(k);
      for (int b = 21; b >= 0; b--) begin
        if (s[b]) begin
          if (pivot_have[b]) begin
            s = s ^ pivot_syndrome[b];
            k = k ^ pivot_key[b];
          end else begin
            pivot_syndrome[b] = s;
            pivot_key[b] = k;
            pivot_have[b] = 1'b1;
            break;
          end
        end
      end
    end
    for (int b = 0; b < 22; b++)
      if (!pivot_have[b])
        $fatal(1, "hash basis is not full rank");
  endtask

  function automatic bit [KEY_W-1:0] random_key();
    bit [KEY_W-1:0] k;
    for (int i = 0; i < KEY_W; i += 32)
      k[i +: 32] = $urandom;
    return k;
  endfunction

  function automatic bit [KEY_W-1:0] slot_key(input int index0, input int index1);
    bit [KEY_W-1:0] k;
    bit [21:0]      s;
    k = random_key();
    s = syndrome(k) ^ {11'(index1), 11'(index0)};
    for (int b = 21; b >= 0; b--) begin
      if (s[b]) begin
        s = s ^ pivot_syndrome[b];
        k = k ^ pivot_key[b];
      end
    end
    return k;
  endfunction

  // bitmap as seen by a read whose inputs were sampled up to a cycle
  function automatic bit parent_at(input int index, input int last_cycle);
    bit v;
    v = mfv_old[index];
    foreach (mfv_log[i])
      if (mfv_log[i].cycle <= last_cycle && mfv_log[i].index == index)
        v = mfv_log[i].value;
    return v;
  endfunction

  function automatic bit parent_now(input int index);
    return parent_at(index, 1 << 30);
  endfunction

  // reference behaviour of one operation in F6
  bit        e_fres, e_hit, e_used, e_read, e_return, e_take, e_record;
  bit [3:0]  e_stat;
  bit [ACTION_W-1:0] e_action;
  bit [MF_W-1:0]     e_used_mf;
  bit        e_rd_valid;
  bit [KEY_W-1:0]    e_rd_key;
  bit [MF_W-1:0]     e_rd_mf;
  bit [ACTION_W-1:0] e_rd_action;
  bit [PKT_CNT_W-1:0]  e_rd_packets;
  bit [BYTE_CNT_W-1:0] e_rd_bytes;

  task automatic add_record(input bit [KEY_W-1:0] key, input bit [MF_W-1:0] mf,
                            input bit [PKT_CNT_W-1:0] packets, input bit [BYTE_CNT_W-1:0] bytes,
                            input int reason);
    record_t r;
    r.key = key;
    r.mf = mf;
    r.packets = packets;
    r.bytes = bytes;
    r.reason = 3'(reason);
    r.cycle = cycle + 1;
    record_queue.push_back(r);
    e_record = 1'b1;
  endtask

  task automatic write_entry(input int w, input int i, input op_t op);
    m_valid[w][i] = 1'b1;
    m_key[w][i] = op.key;
    m_mf[w][i] = op.mf;
    m_action[w][i] = op.action;
    m_packets[w][i] = 1;
    m_bytes[w][i] = BYTE_CNT_W'(op.len);
    m_used[w][i] = 1'b1;
  endtask

  task automatic model_op(input op_t op);
    int  i0, i1, w, i;
    bit  m0, m1, pv;
    e_fres = 0; e_hit = 0; e_used = 0; e_read = 0; e_return = 0; e_take = 0; e_record = 0;
    e_stat = 0;
    i0 = int'(front_index(op.key, 1'b0));
    i1 = int'(front_index(op.key, 1'b1));
    m0 = m_valid[0][i0] && m_key[0][i0] == op.key;
    m1 = !m0 && m_valid[1][i1] && m_key[1][i1] == op.key;
    w = m1 ? 1 : 0;
    i = m1 ? i1 : i0;

    case (op.kind)
      OP_LOOKUP: begin
        e_fres = 1;
        pv = (m0 || m1) && parent_at(int'(m_mf[w][i]), op.cycle + 1);
        e_hit = (m0 || m1) && pv;
        if (e_hit) begin
          e_action = m_action[w][i];
          e_used = 1;
          e_used_mf = m_mf[w][i];
          e_stat[0] = 1;
          m_packets[w][i] += 1;
          m_bytes[w][i] += BYTE_CNT_W'(op.len);
          m_used[w][i] = 1;
          if ((m_packets[w][i][PKT_CNT_W-1] || m_bytes[w][i][BYTE_CNT_W-1]) && rec_avail) begin
            add_record(op.key, m_mf[w][i], m_packets[w][i], m_bytes[w][i], EXP_HALF_RANGE);
            e_take = 1;
            m_packets[w][i] = 0;
            m_bytes[w][i] = 0;
          end
        end else begin
          lookup_t l;
          l.key = op.key; l.len = op.len; l.port = op.port; l.tag = op.tag;
          miss_queue.push_back(l);
          e_stat[1] = 1;
        end
      end

      OP_INSTALL: begin
        installs++;
        pv = (m0 || m1) && parent_at(int'(m_mf[w][i]), op.cycle + 1);
        if (!parent_at(int'(op.mf), op.cycle + 0)) begin
          add_record(op.key, op.mf, 1, BYTE_CNT_W'(op.len), EXP_DROPPED);
        end else if ((m0 || m1) && pv) begin
          m_packets[w][i] += 1;
          m_bytes[w][i] += BYTE_CNT_W'(op.len);
          m_used[w][i] = 1;
          if (m_packets[w][i][PKT_CNT_W-1] || m_bytes[w][i][BYTE_CNT_W-1]) begin
            add_record(op.key, m_mf[w][i], m_packets[w][i], m_bytes[w][i], EXP_HALF_RANGE);
            m_packets[w][i] = 0;
            m_bytes[w][i] = 0;
          end
        end else if (m0 || m1) begin
          add_record(op.key, m_mf[w][i], m_packets[w][i], m_bytes[w][i], EXP_REPLACED);
          write_entry(w, i, op);
          e_stat[2] = 1;
        end else begin
          if (!m_valid[0][i0])
            w = 0;
          else if (!m_valid[1][i1])
            w = 1;
          else if (!m_used[0][i0])
            w = 0;
          else
            w = 1;
          i = w ? i1 : i0;
          if (m_valid[w][i]) begin
            add_record(m_key[w][i], m_mf[w][i], m_packets[w][i], m_bytes[w][i], EXP_EVICT);
            e_stat[3] = 1;
          end
          write_entry(w, i, op);
          e_stat[2] = 1;
        end
        e_return = !e_record;
      end

      OP_SWEEP: begin
        w = int'(op.way);
        i = int'(op.index);
        if (m_valid[w][i]) begin
          if (!parent_at(int'(m_mf[w][i]), op.cycle + 1)) begin
            add_record(m_key[w][i], m_mf[w][i], m_packets[w][i], m_bytes[w][i], EXP_STALE);
            m_valid[w][i] = 0;
          end else if (op.age && !m_used[w][i]) begin
            add_record(m_key[w][i], m_mf[w][i], m_packets[w][i], m_bytes[w][i], EXP_IDLE);
            m_valid[w][i] = 0;
          end else if (op.age) begin
            m_used[w][i] = 0;
          end
        end
        e_return = !e_record;
      end

      default: begin
        w = int'(op.way);
        i = int'(op.index);
        e_read = 1;
        e_rd_valid = m_valid[w][i];
        e_rd_key = m_key[w][i];
        e_rd_mf = m_mf[w][i];
        e_rd_action = m_action[w][i];
        e_rd_packets = m_packets[w][i];
        e_rd_bytes = m_bytes[w][i];
      end
    endcase
  endtask

  // drive inputs between edges
  always @(negedge clk) begin
    if (lk_fired || !lk_valid) begin
      lk_valid = 1'b0;
      if (lookup_queue.size() > 0 && $urandom_range(99) < lookup_rate) begin
        lookup_t l;
        l = lookup_queue.pop_front();
        lk_valid = 1'b1;
        lk_key = l.key;
        lk_len = l.len;
        lk_port = l.port;
        lk_tag = l.tag;
      end
    end
    if (inst_fired || !inst_valid) begin
      inst_valid = 1'b0;
      if (install_queue.size() > 0 && $urandom_range(99) < install_rate) begin
        install_t n;
        n = install_queue.pop_front();
        inst_valid = 1'b1;
        inst_key = n.key;
        inst_action = n.action;
        inst_mf = n.mf;
        inst_len = n.len;
      end
    end
    if (sw_fired || !sw_valid) begin
      sw_valid = 1'b0;
      if (sweep_queue.size() > 0 && $urandom_range(99) < sweep_rate) begin
        slot_op_t s;
        s = sweep_queue.pop_front();
        sw_valid = 1'b1;
        sw_way = s.way;
        sw_index = s.index;
        sw_age = s.age;
      end
    end
    if (rd_fired || !rd_valid) begin
      rd_valid = 1'b0;
      if (read_queue.size() > 0 && $urandom_range(99) < read_rate) begin
        slot_op_t s;
        s = read_queue.pop_front();
        rd_valid = 1'b1;
        rd_way = s.way;
        rd_index = s.index;
      end
    end
    rec_avail  = $urandom_range(99) < avail_rate;
    miss_ready = $urandom_range(99) < ready_rate;
    mfv_we = 1'b0;
    if ($urandom_range(999) < mfv_rate) begin
      mfv_we = 1'b1;
      mfv_index = 16'(100 + $urandom_range(5));
      mfv_value = $urandom_range(99) < 75;
    end
    fence_req = !rst && fence_due < 0 && $urandom_range(999) < fence_rate;
  end

  // sample at the edge, check, and run the model
  always @(posedge clk) begin
    cycle++;
    lk_fired   = lk_valid && lk_ready;
    inst_fired = inst_valid && inst_ready;
    sw_fired   = sw_valid && sw_ready;
    rd_fired   = rd_valid && rd_ready;
    lk_admit   = dut.take_lookup;
    inst_admit = dut.take_install;
    sw_admit   = dut.take_sweep;
    rd_admit   = dut.take_read;

    if (rst) begin
      if (lk_ready || inst_ready || sw_ready || rd_ready || fres_valid || exp_valid || miss_valid)
        fail("handshake active in reset");
    end else begin
      op_t op;
      int  n;

      // handshakes into the input slots
      if (lk_fired) begin
        op.kind = OP_LOOKUP; op.cycle = cycle;
        op.key = lk_key; op.len = lk_len; op.port = lk_port; op.tag = lk_tag;
        op.mf = 0; op.action = 0; op.way = 0; op.index = 0; op.age = 0;
        slot_queue[OP_LOOKUP].push_back(op);
      end
      if (inst_fired) begin
        op.kind = OP_INSTALL; op.cycle = cycle;
        op.key = inst_key; op.len = inst_len; op.port = 0; op.tag = 0;
        op.mf = inst_mf; op.action = inst_action; op.way = 0; op.index = 0; op.age = 0;
        slot_queue[OP_INSTALL].push_back(op);
      end
      if (sw_fired) begin
        op.kind = OP_SWEEP; op.cycle = cycle;
        op.key = 0; op.len = 0; op.port = 0; op.tag = 0; op.mf = 0; op.action = 0;
        op.way = sw_way; op.index = sw_index; op.age = sw_age;
        slot_queue[OP_SWEEP].push_back(op);
      end
      if (rd_fired) begin
        op.kind = OP_READ; op.cycle = cycle;
        op.key = 0; op.len = 0; op.port = 0; op.tag = 0; op.mf = 0; op.action = 0;
        op.way = rd_way; op.index = rd_index; op.age = 0;
        slot_queue[OP_READ].push_back(op);
      end
      for (int k = 0; k < 4; k++)
        if (slot_queue[k].size() > 1)
          fail("input slot took a second request");
      if (dut.bitmap.reading[1] && dut.bitmap.held_valid && dut.bitmap.new_valid)
        fail("bitmap write lost behind a pending one");

      sweep_seen = sw_valid || slot_queue[OP_SWEEP].size() > 0;

      // admissions
      n = int'(lk_admit) + int'(inst_admit) + int'(sw_admit) + int'(rd_admit);
      if (n > 1)
        fail("two operations admitted in one cycle");
      if ((lk_ready || inst_ready || sw_ready || rd_ready) && clear_busy)
        fail("ready during the clear pass");
      if (n == 1) begin
        int k;
        k = lk_admit ? OP_LOOKUP : inst_admit ? OP_INSTALL : sw_admit ? OP_SWEEP : OP_READ;
        if (cycle - last_admit < 4)
          fail("admission spacing below four cycles");
        if (cycle - last_install < 7)
          fail("admission inside the modify bubble");
        if (cycle - last_admit < 8)
          spacing_hist[cycle - last_admit]++;
        last_admit = cycle;
        if (slot_queue[k].size() == 0) begin
          fail("admission from an empty slot");
          op.kind = 2'(k);
        end else
          op = slot_queue[k].pop_front();
        if (op.cycle >= cycle)
          fail("admission in the cycle of its handshake");
        op.cycle = cycle;
        if (inst_admit) begin
          last_install = cycle;
          if (fence_behind_slot) begin
            fence_behind_slot = 0;
            fence_due = cycle + 7;
          end
        end
        if (pending.size() > 0) begin
          op_t prev;
          int  pw, pi, ow, oi;
          prev = pending[pending.size() - 1];
          if (prev.kind == OP_SWEEP || prev.kind == OP_READ) begin
            pw = int'(prev.way); pi = int'(prev.index);
          end else begin
            pw = -1; pi = -1;
          end
          if (op.kind == OP_SWEEP || op.kind == OP_READ) begin
            ow = int'(op.way); oi = int'(op.index);
          end else begin
            ow = -2; oi = -2;
          end
          if (cycle - prev.cycle == 4 &&
              ((pw >= 0 && ow >= 0 && pw == ow && pi == oi) ||
               (prev.kind != OP_SWEEP && prev.kind != OP_READ && op.kind != OP_SWEEP && op.kind != OP_READ && prev.key == op.key) ||
               (prev.kind != OP_SWEEP && prev.kind != OP_READ && ow >= 0 &&
                oi == int'(front_index(prev.key, 1'(ow))))))
            bypass_cases++;
        end
        pending.push_back(op);
      end

      // a take leaves its flop a cycle after the rec_avail it was decided on
      if (rec_take && !avail_last)
        fail("credit taken without rec_avail");
      avail_last = rec_avail;
      if (sw_admit) begin
        if (sweep_credits == 0)
          fail("sweep admitted without a credit");
        else
          sweep_credits--;
      end

      if (mfv_we) begin
        mfv_write_t mw;
        mw.cycle = cycle; mw.index = int'(mfv_index); mw.value = mfv_value;
        mfv_log.push_back(mw);
      end
      while (mfv_log.size() > 0 && mfv_log[0].cycle < cycle - 20) begin
        mfv_old[mfv_log[0].index] = mfv_log[0].value;
        void'(mfv_log.pop_front());
      end

      // operation in F6
      if (pending.size() > 0 && pending[0].cycle + 6 == cycle) begin
        op = pending.pop_front();
        model_op(op);
      end else begin
        e_fres = 0; e_hit = 0; e_used = 0; e_read = 0; e_return = 0; e_take = 0; e_stat = 0;
      end

      if (fres_valid != e_fres)
        fail($sformatf("fres_valid %0d expected %0d", fres_valid, e_fres));
      else if (e_fres) begin
        if (fres_kind != (e_hit ? RES_FORWARD : RES_PENDING))
          fail($sformatf("lookup tag %0d kind %0d expected hit %0d", op.tag, fres_kind, e_hit));
        if (fres_port != op.port || fres_tag != op.tag || fres_hash != front_index(op.key, 1'b0))
          fail("lookup result port, tag or hash");
        if (e_hit && fres_action != e_action)
          fail("lookup action");
        if (e_hit) count_hits++; else count_misses++;
      end
      if (used_valid != e_used || (e_used && used_mf != e_used_mf))
        fail("used bit notice");
      if (rdres_valid != e_read)
        fail("read result valid");
      else if (e_read) begin
        if (rdres_way != op.way || rdres_index != op.index || rdres_entry_valid != e_rd_valid)
          fail($sformatf("read way %0d slot %0d valid %0d expected %0d", op.way, op.index, rdres_entry_valid, e_rd_valid));
        else if (e_rd_valid && (rdres_key != e_rd_key || rdres_mf != e_rd_mf || rdres_action != e_rd_action ||
                                rdres_packets != e_rd_packets || rdres_bytes != e_rd_bytes))
          fail($sformatf("read way %0d slot %0d: packets %0d bytes %0d mf %0d, expected %0d %0d %0d",
                         op.way, op.index, rdres_packets, rdres_bytes, rdres_mf, e_rd_packets, e_rd_bytes, e_rd_mf));
      end
      if (rec_return != e_return)
        fail($sformatf("rec_return %0d expected %0d", rec_return, e_return));
      if (take_last && !rec_take)
        fail("half range credit take");
      if (sw_fired && sweep_credits <= slot_queue[OP_SWEEP].size() - 1)
        fail("sweep accepted without a free credit");
      if (rec_take && !take_last) begin
        sweep_credits++;
        if (sweep_credits > 2)
          fail("third sweep credit held");
        if (!present_last)
          fail("sweep credit taken with no sweep offered or waiting");
      end
      takes += int'(rec_take);
      take_last = e_take;
      present_last = sweep_present;
      sweep_present = sweep_seen;
      if (stat != e_stat)
        fail($sformatf("stat %b expected %b", stat, e_stat));
      returns += int'(rec_return);
      count_evicts += int'(stat[3]);
      count_placed += int'(stat[2]);

      // records
      if (exp_valid) begin
        records++;
        reason_count[exp_reason]++;
        if (record_queue.size() == 0)
          fail("unexpected expiry record");
        else begin
          record_t r;
          r = record_queue.pop_front();
          if (r.cycle != cycle || exp_key != r.key || exp_mf != r.mf || exp_packets != r.packets ||
              exp_bytes != r.bytes || exp_reason != r.reason)
            fail($sformatf("record reason %0d mf %0d packets %0d bytes %0d, expected %0d %0d %0d %0d",
                           exp_reason, exp_mf, exp_packets, exp_bytes, r.reason, r.mf, r.packets, r.bytes));
          seen_records.push_back(r);
        end
      end

      // misses, and the installs they cause
      if (miss_valid && miss_ready) begin
        if (miss_queue.size() == 0)
          fail("unexpected miss");
        else begin
          lookup_t l;
          l = miss_queue.pop_front();
          if (l.key != miss_key || l.len != miss_len || l.port != miss_port || l.tag != miss_tag)
            fail("miss contents");
          if (churn) begin
            install_t n;
            n.key = miss_key;
            n.len = miss_len;
            n.mf = 16'(100 + (miss_key[7:0] % 6));
            n.action = mf_action[n.mf];
            install_queue.push_back(n);
          end
        end
      end

      // fence
      // The table registers the request first, so the ack comes two cycles
      // after it at the earliest, and an install still in its slot holds it
      // until seven cycles after its admission.
      if (fence_req) begin
        if (fence_due >= 0 || fence_behind_slot)
          fail("fence request while one is open");
        fence_due = (last_install + 7 > cycle + 2) ? last_install + 7 : cycle + 2;
        if (slot_queue[OP_INSTALL].size() > 0)
          fence_behind_slot = 1;
      end
      if (fence_ack) begin
        fence_acks++;
        if (fence_behind_slot || cycle != fence_due)
          fail($sformatf("fence ack at %0d expected %0d", cycle, fence_due));
        fence_due = -1;
        fence_behind_slot = 0;
      end else if (!fence_behind_slot && fence_due >= 0 && cycle > fence_due) begin
        fail("fence ack missing");
        fence_due = -1;
      end
    end
  end

  // helpers for the directed cases
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain();
    int quiet, waited;
    quiet = 0;
    waited = 0;
    while (quiet < 12) begin
      @(posedge clk);
      waited++;
      if (waited > 50000)
        $fatal(1, "FAIL: pipeline does not drain, %0d errors", errors + 1);
      if (lookup_queue.size() == 0 && install_queue.size() == 0 && sweep_queue.size() == 0 &&
          read_queue.size() == 0 && !lk_valid && !inst_valid && !sw_valid && !rd_valid &&
          pending.size() == 0 && record_queue.size() == 0 && miss_queue.size() == 0 && fence_due < 0 &&
          !fence_behind_slot && slot_queue[0].size() == 0 && slot_queue[1].size() == 0 &&
          slot_queue[2].size() == 0 && slot_queue[3].size() == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic lookup(input bit [KEY_W-1:0] key, input int len);
    lookup_t l;
    l.key = key;
    l.len = LEN_W'(len);
    l.port = 3'($urandom_range(4));
    l.tag = TAG_W'(tag_next);
    tag_next++;
    lookup_queue.push_back(l);
  endtask

  task automatic install(input bit [KEY_W-1:0] key, input int mf, input int len);
    install_t n;
    n.key = key;
    n.mf = MF_W'(mf);
    n.action = mf_action[mf];
    n.len = LEN_W'(len);
    install_queue.push_back(n);
  endtask

  task automatic sweep(input int way, input int index, input bit age);
    slot_op_t s;
    s.way = 1'(way);
    s.index = FRONT_IDX_W'(index);
    s.age = age;
    sweep_queue.push_back(s);
  endtask

  task automatic read_slot(input int way, input int index);
    slot_op_t s;
    s.way = 1'(way);
    s.index = FRONT_IDX_W'(index);
    s.age = 1'b0;
    read_queue.push_back(s);
  endtask

  task automatic set_parent(input int mf, input bit value);
    @(negedge clk);
    #1;
    mfv_we = 1'b1;
    mfv_index = MF_W'(mf);
    mfv_value = value;
    @(posedge clk);
  endtask

  task automatic wait_admit(output int at);
    int previous;
    previous = last_admit;
    while (last_admit == previous)
      @(posedge clk);
    at = last_admit;
  endtask

  // counters loaded behind the pipeline's back, only while it is idle
  task automatic preload(input int w, input int i, input bit [PKT_CNT_W-1:0] packets,
                         input bit [BYTE_CNT_W-1:0] bytes);
    bit [71:0] word;
    m_packets[w][i] = packets;
    m_bytes[w][i] = bytes;
    word = {m_used[w][i], bytes, packets};
    if (w == 0)
      dut.way[0].count_ram.mem[i] = word;
    else
      dut.way[1].count_ram.mem[i] = word;
  endtask

  task automatic check_slot(input int w, input int i, input int packets, input string what);
    if (!m_valid[w][i] || m_packets[w][i] != PKT_CNT_W'(packets))
      fail($sformatf("%s: model way %0d slot %0d holds %0d packets, expected %0d",
                     what, w, i, m_packets[w][i], packets));
    read_slot(w, i);
  endtask

  task automatic reset_dut();
    @(negedge clk);
    rst = 1'b1;
    lookup_queue.delete(); install_queue.delete(); sweep_queue.delete(); read_queue.delete();
    lk_valid = 0; inst_valid = 0; sw_valid = 0; rd_valid = 0;
    pending.delete(); record_queue.delete(); miss_queue.delete();
    for (int k = 0; k < 4; k++)
      slot_queue[k].delete();
    fence_behind_slot = 0;
    sweep_credits = 0;
    take_last = 0;
    for (int w = 0; w < 2; w++)
      for (int i = 0; i < SLOTS; i++)
        m_valid[w][i] = 1'b0;
    fence_due = -1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    while (clear_busy)
      @(posedge clk);
  endtask

  int at0, at1;
  bit [KEY_W-1:0] key_a, key_b, key_c, key_d, key_e;
  bit [KEY_W-1:0] pool [12];

  initial begin
    for (int r = 0; r < 8; r++)
      reason_count[r] = 0;
    for (int s = 0; s < 8; s++)
      spacing_hist[s] = 0;
    for (int m = 0; m < MF_ENTRIES; m++) begin
      mfv_old[m] = 1'b0;
      mf_action[m] = ACTION_W'(m * 7 + 3);
    end
    build_basis();

    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (!clear_busy)
      fail("clear_busy low after reset");
    while (clear_busy)
      @(posedge clk);
    $display("%0d: clear pass done", cycle);

    // bitmap clear pass as the install manager sends it
    for (int m = 0; m < MF_ENTRIES; m++) begin
      @(negedge clk);
      #1;
      mfv_we = 1'b1;
      mfv_index = MF_W'(m);
      mfv_value = 1'b0;
    end
    @(negedge clk);
    for (int m = 1; m <= 8; m++)
      set_parent(m, 1'b1);
    for (int m = 100; m < 106; m++)
      set_parent(m, 1'b1);
    wait_cycles(30);

    // reads after the clear pass
    for (int i = 0; i < 8; i++) begin
      read_slot(0, i * 255);
      read_slot(1, i * 255 + 7);
    end
    drain();

    // first install and two hits four cycles apart
    key_a = slot_key(40, 50);
    install(key_a, 1, 100);
    drain();
    lookup(key_a, 64);
    lookup(key_a, 80);
    wait_admit(at0);
    wait_admit(at1);
    if (at1 - at0 != 4)
      fail("back to back lookups not four cycles apart");
    drain();
    check_slot(0, 40, 3, "two hits on a new entry");
    drain();

    // counter update followed four cycles later by an install of the same key
    lookup(key_a, 64);
    wait_admit(at0);
    install(key_a, 1, 90);
    wait_admit(at1);
    if (at1 - at0 != 4)
      fail("install not four cycles behind the lookup");
    drain();
    check_slot(0, 40, 5, "hit then install of the same key");
    drain();

    // counter update followed four cycles later by an ageing sweep
    sweep(0, 40, 1'b1);
    drain();
    // the sweep is offered with the lookup, so that its credit is held by
    // the time the lookup's spacing ends
    lookup(key_a, 64);
    sweep(0, 40, 1'b1);
    wait_admit(at0);
    wait_admit(at1);
    if (at1 - at0 != 4)
      fail("sweep not four cycles behind the lookup");
    drain();
    if (!m_valid[0][40])
      fail("sweep after a hit expired the entry");
    check_slot(0, 40, 6, "hit then sweep");
    drain();

    // churn: the install of a new flow right behind a lookup of the same key
    key_b = slot_key(41, 51);
    churn = 1'b1;
    lookup(key_b, 70);
    wait_admit(at0);
    install(key_b, 101, 200);
    wait_admit(at1);
    if (at1 - at0 != 4)
      fail("churn install not four cycles behind the lookup");
    lookup(key_b, 71);
    drain();
    churn = 1'b0;
    check_slot(0, 41, 3, "churn flow");
    read_slot(1, 51);
    drain();

    // stale parent: the lookup misses and the install replaces in place
    key_c = slot_key(42, 52);
    install(key_c, 2, 300);
    lookup(key_c, 64);
    drain();
    set_parent(2, 1'b0);
    wait_cycles(4);
    lookup(key_c, 64);
    drain();
    install(key_c, 3, 128);
    drain();
    check_slot(0, 42, 1, "replaced in place");
    if (m_mf[0][42] != 3)
      fail("replaced entry keeps the old parent");

    // install whose own parent is gone
    set_parent(4, 1'b0);
    install(slot_key(43, 53), 4, 99);
    install(key_c, 4, 99);
    drain();
    check_slot(0, 42, 1, "dropped install");
    drain();

    // eviction: three keys on one way 0 slot, two of them on one way 1 slot
    key_a = slot_key(60, 70);
    key_b = slot_key(60, 71);
    key_c = slot_key(60, 71);
    key_d = slot_key(60, 71);
    install(key_a, 5, 64);
    install(key_b, 5, 64);
    drain();
    if (!m_valid[1][71])
      fail("second key not placed in way 1");
    install(key_c, 5, 64);
    drain();
    if (m_key[1][71] != key_c)
      fail("third key not placed in way 1");
    sweep(0, 60, 1'b1);
    drain();
    install(key_d, 5, 64);
    drain();
    if (m_key[0][60] != key_d)
      fail("idle way 0 entry not taken");
    read_slot(0, 60);
    read_slot(1, 71);
    drain();

    // sweeps: purge of a stale entry, idle expiry, used bit clear
    key_e = slot_key(80, 90);
    install(key_e, 6, 64);
    install(slot_key(81, 91), 7, 64);
    drain();
    set_parent(6, 1'b0);
    wait_cycles(4);
    sweep(0, 80, 1'b0);
    sweep(0, 81, 1'b0);
    sweep(0, 81, 1'b1);
    sweep(0, 81, 1'b1);
    sweep(1, 90, 1'b1);
    drain();
    if (m_valid[0][80] || m_valid[0][81])
      fail("sweeps left entries behind");
    set_parent(6, 1'b1);

    // half range of the packet counter, first without a credit
    key_a = slot_key(100, 110);
    install(key_a, 8, 64);
    drain();
    preload(0, 100, 32'h7fff_fffe, 39'd1000);
    lookup(key_a, 64);
    drain();
    avail_rate = 0;
    wait_cycles(2);
    lookup(key_a, 64);
    drain();
    if (m_packets[0][100] != 32'h8000_0000)
      fail("half range exported without a credit");
    avail_rate = 100;
    wait_cycles(2);
    lookup(key_a, 64);
    drain();
    check_slot(0, 100, 0, "packet half range restart");
    drain();

    // half range of the byte counter, from a lookup and from an install
    preload(0, 100, 32'd5, 39'h3f_ffff_ff00);
    lookup(key_a, 1500);
    drain();
    check_slot(0, 100, 0, "byte half range restart");
    preload(0, 100, 32'h7fff_ffff, 39'd5);
    install(key_a, 8, 64);
    drain();
    check_slot(0, 100, 0, "install half range restart");
    drain();

    // back to back hits and sweeps with a credit shortage
    preload(0, 100, 32'h7fff_fff0, 39'd5);
    avail_rate = 50;
    for (int n = 0; n < 40; n++) begin
      lookup(key_a, 64);
      sweep(0, 100, 1'b0);
    end
    drain();
    avail_rate = 100;
    drain();

    // fence around an install
    key_b = slot_key(120, 130);
    install(key_b, 8, 64);
    wait_admit(at0);
    @(negedge clk);
    #1;
    fence_req = 1'b1;
    @(posedge clk);
    drain();
    if (fence_acks != 1)
      fail("fence not acknowledged once");
    fence_rate = 0;

    // miss queue full: nothing may be admitted past the reserved space
    ready_rate = 0;
    for (int n = 0; n < 24; n++)
      lookup(slot_key(200 + n, 300 + n), 64);
    wait_cycles(200);
    if (pending.size() != 0 || miss_queue.size() != 16)
      fail($sformatf("miss space: %0d in flight, %0d queued", pending.size(), miss_queue.size()));
    ready_rate = 100;
    drain();

    // random traffic on a small set of colliding slots
    for (int k = 0; k < 12; k++)
      pool[k] = slot_key(500 + k % 4, 600 + (k / 4) % 4);
    churn = 1'b1;
    mfv_rate = 20;
    avail_rate = 85;
    ready_rate = 70;
    fence_rate = 5;
    lookup_rate = 60;
    install_rate = 70;
    sweep_rate = 50;
    read_rate = 50;
    for (int round = 0; round < 12; round++) begin
      for (int n = 0; n < 2500; n++) begin
        int k;
        k = $urandom_range(11);
        case ($urandom_range(9))
          0, 1, 2, 3, 4: lookup(pool[k], $urandom_range(1518, 60));
          5:             install(pool[k], 100 + $urandom_range(5), $urandom_range(1518, 60));
          6, 7: begin
            int w;
            w = $urandom_range(1);
            sweep(w, (w ? 600 : 500) + $urandom_range(3), 1'($urandom_range(1)));
          end
          default: begin
            int w;
            w = $urandom_range(1);
            read_slot(w, (w ? 600 : 500) + $urandom_range(3));
          end
        endcase
        while (lookup_queue.size() + install_queue.size() + sweep_queue.size() + read_queue.size() > 3)
          @(posedge clk);
      end
      mfv_rate = 0;
      fence_rate = 0;
      churn = 1'b0;
      drain();
      // counters close to half range for the next round
      for (int w = 0; w < 2; w++)
        for (int i = 500; i < 604; i++)
          if (m_valid[w][i])
            if ($urandom_range(3) == 0)
              preload(w, i, 32'($urandom_range(100)), 39'h3f_ffff_f000 + 39'($urandom_range(4000)));
            else
              preload(w, i, 32'h7fff_fffc + 32'($urandom_range(3)), 39'($urandom_range(100000)));
      churn = 1'b1;
      mfv_rate = 20;
      fence_rate = 5;
    end
    churn = 1'b0;
    mfv_rate = 0;
    fence_rate = 0;
    lookup_rate = 100; install_rate = 100; sweep_rate = 100; read_rate = 100;
    avail_rate = 100; ready_rate = 100;
    drain();

    // every slot against the model
    for (int i = 0; i < SLOTS; i++) begin
      read_slot(0, i);
      read_slot(1, i);
    end
    drain();

    // a credit taken ahead for the next sweep stays held
    if (takes + installs != returns + records + sweep_credits)
      fail($sformatf("credits: %0d taken, %0d carried by installs, %0d returned, %0d records, %0d held",
                     takes, installs, returns, records, sweep_credits));

    // a second reset clears the table
    reset_dut();
    for (int i = 0; i < 8; i++) begin
      read_slot(0, 500 + i);
      read_slot(1, 600 + i);
      read_slot(0, 40 + i);
    end
    drain();

    $display("lookups: %0d hits, %0d misses; installs %0d (%0d placed, %0d evictions)",
             count_hits, count_misses, installs, count_placed, count_evicts);
    $display("records: idle %0d, evict %0d, stale %0d, half range %0d, dropped %0d, replaced %0d",
             reason_count[EXP_IDLE], reason_count[EXP_EVICT], reason_count[EXP_STALE],
             reason_count[EXP_HALF_RANGE], reason_count[EXP_DROPPED], reason_count[EXP_REPLACED]);
    $display("admission spacing 4: %0d, 5: %0d, 6: %0d, 7: %0d; same slot at spacing 4: %0d; fences %0d",
             spacing_hist[4], spacing_hist[5], spacing_hist[6], spacing_hist[7], bypass_cases, fence_acks);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
