`timescale 1ns/1ps
module tb_ingress;
  import flatey_pkg::*;

  parameter int PORT = 4;
  localparam int MAXF = 512;
  localparam int MAXB = 1552;
  localparam logic [47:0] CARD_MAC = 48'h02_46_4c_41_54_01;

  logic clk = 0;
  logic rst = 1;
  always #5 clk = ~clk;

  // dut
  logic rx_valid = 0, rx_ready, rx_last = 0;
  logic [63:0] rx_data = 0;
  logic [3:0] rx_nbytes = 0;
  logic [1:0] rx_status = 0;
  logic rx_lost = 0;
  logic lookup_open = 1;
  logic key_valid, key_ready = 0;
  logic [KEY_W-1:0] key;
  logic [LEN_W-1:0] key_len;
  logic [TAG_W-1:0] key_tag;
  logic fres_valid = 0, mres_valid = 0;
  logic [TAG_W-1:0] fres_tag = 0, mres_tag = 0;
  logic [1:0] fres_kind = 0, mres_kind = 0;
  logic [ACTION_W-1:0] fres_action = 0, mres_action = 0;
  logic [10:0] fres_hash = 0;
  logic [2:0] mres_reason = 0;
  logic [5:0] src_head, src_cell_last;
  logic [23:0] src_cell_words;
  logic fab_rd = 0;
  logic [2:0] fab_rd_sink = 0;
  logic [63:0] src_data;
  logic src_last;
  logic [3:0] src_nbytes;
  logic [7:0] stat;
  logic [LEN_W-1:0] stat_len;

  ingress #(.PORT(PORT)) dut (.*, .cfg_card_mac(CARD_MAC));

  // frames
  logic [7:0]  fb [MAXF][MAXB];
  int          flen [MAXF];
  logic [1:0]  fstatus [MAXF];
  int          fflow [MAXF];
  // result plan: front kind, action, hash; megaflow kind, reason, action, delay
  logic [1:0]  p_fkind [MAXF];
  logic [23:0] p_faction [MAXF];
  logic [10:0] p_hash [MAXF];
  logic [1:0]  p_mkind [MAXF];
  logic [2:0]  p_mreason [MAXF];
  logic [23:0] p_maction [MAXF];
  int          p_mdelay [MAXF];
  // expectations
  logic        e_key [MAXF];
  logic        e_ctrl [MAXF];
  logic [6:0]  e_sinks [MAXF];   // bit 6: punt copy to sink 4
  logic [2:0]  e_reason [MAXF];
  logic [6:0]  got_sinks [MAXF];
  logic        room_drop [MAXF];
  logic        e_length [MAXF];
  int          got_time [MAXF][6];
  int nframes = 0;
  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string msg);
    errors++;
    $display("FAIL %0d: %s", cycle, msg);
  endtask

  // frame builders
  int build_len;
  logic [7:0] build [MAXB];

  function automatic void put16(input int off, input logic [15:0] v);
    build[off] = v[15:8]; build[off+1] = v[7:0];
  endfunction
  function automatic void put32(input int off, input logic [31:0] v);
    build[off] = v[31:24]; build[off+1] = v[23:16]; build[off+2] = v[15:8]; build[off+3] = v[7:0];
  endfunction
  function automatic void put48(input int off, input logic [47:0] v);
    for (int i = 0; i < 6; i++) build[off+i] = v[8*(5-i) +: 8];
  endfunction

  // ethernet header, returns the l3 offset
  function automatic int eth(input logic [47:0] dst, input logic [47:0] src, input int vlan,
                             input logic [2:0] pcp, input logic [15:0] etype);
    for (int i = 0; i < MAXB; i++) build[i] = 8'(i * 7 + 3);
    put48(0, dst);
    put48(6, src);
    if (vlan >= 0) begin
      put16(12, 16'h8100);
      put16(14, {pcp, 1'b0, 12'(vlan)});
      put16(16, etype);
      return 18;
    end
    put16(12, etype);
    return 14;
  endfunction

  function automatic int ipv4(input int off, input int ihl, input logic [7:0] tos, input logic [7:0] proto,
                              input logic [31:0] sa, input logic [31:0] da, input logic mf, input int frag_off);
    build[off] = {4'h4, 4'(ihl)};
    build[off+1] = tos;
    put16(off+2, 16'(4*ihl + 20));
    put16(off+4, 16'h1234);
    put16(off+6, {1'b0, 1'b0, mf, 13'(frag_off)});
    build[off+8] = 8'd64;
    build[off+9] = proto;
    put16(off+10, 16'hbeef);
    put32(off+12, sa);
    put32(off+16, da);
    return off + 4*ihl;
  endfunction

  // register a frame; the last four bytes carry its id
  function automatic int add_frame(input int len, input logic [1:0] status, input int flow);
    int id;
    id = nframes;
    nframes++;
    build_len = len;
    for (int i = 0; i < len; i++) fb[id][i] = build[i];
    fb[id][len-4] = 8'hf0; fb[id][len-3] = 8'h0d;
    fb[id][len-2] = 8'(id >> 8); fb[id][len-1] = 8'(id);
    flen[id] = len;
    fstatus[id] = status;
    fflow[id] = flow;
    p_fkind[id] = RES_FORWARD;
    p_faction[id] = 24'h000004;
    p_hash[id] = 11'(id * 37 + 5);
    p_mkind[id] = RES_FORWARD;
    p_mreason[id] = REASON_NONE;
    p_maction[id] = 24'h000004;
    p_mdelay[id] = 40;
    got_sinks[id] = 0;
    room_drop[id] = 0;
    e_length[id] = 0;
    return id;
  endfunction

  // untagged udp frame to one destination address
  function automatic int udp_frame(input int len, input logic [31:0] dst, input int flow);
    int l3;
    l3 = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
    void'(ipv4(l3, 5, 8'h00, 17, 32'h0a000001, dst, 0, 0));
    return add_frame(len, 0, flow);
  endfunction

  // reference key, by byte offsets
  function automatic logic [KEY_W-1:0] ref_key(input int id);
    logic [KEY_W-1:0] k;
    int off, len, ihl, l4;
    logic [15:0] t;
    logic tagged_frame, frag;
    logic [7:0] proto;
    len = flen[id];
    k = '0;
    k[K_IN_PORT +: 4] = 4'(PORT);
    for (int i = 0; i < 6; i++) begin
      k[K_DL_DST + 8*(5-i) +: 8] = fb[id][i];
      k[K_DL_SRC + 8*(5-i) +: 8] = fb[id][6+i];
    end
    t = {fb[id][12], fb[id][13]};
    tagged_frame = t == 16'h8100;
    off = 14;
    if (tagged_frame) begin
      k[K_VLAN_PRESENT] = 1;
      k[K_DL_PCP +: 3] = fb[id][14][7:5];
      k[K_DL_VLAN +: 12] = {fb[id][14][3:0], fb[id][15]};
      t = {fb[id][16], fb[id][17]};
      off = 18;
    end
    if (t < 16'h0600) t = 16'h05ff;
    k[K_DL_TYPE +: 16] = t;
    ihl = fb[id][off] & 15;
    if (t == 16'h0800 && ihl >= 5) begin
      proto = fb[id][off+9];
      k[K_NW_TOS +: 6] = fb[id][off+1][7:2];
      k[K_NW_PROTO +: 8] = proto;
      k[K_NW_SRC +: 32] = {fb[id][off+12], fb[id][off+13], fb[id][off+14], fb[id][off+15]};
      k[K_NW_DST +: 32] = {fb[id][off+16], fb[id][off+17], fb[id][off+18], fb[id][off+19]};
      frag = fb[id][off+6][5] || {fb[id][off+6][4:0], fb[id][off+7]} != 0;
      l4 = off + 4*ihl;
      if (!frag && l4 + 4 <= len) begin
        if (proto == 6 || proto == 17) begin
          k[K_TP_SRC +: 16] = {fb[id][l4], fb[id][l4+1]};
          k[K_TP_DST +: 16] = {fb[id][l4+2], fb[id][l4+3]};
        end else if (proto == 1) begin
          k[K_TP_SRC +: 16] = {8'd0, fb[id][l4]};
          k[K_TP_DST +: 16] = {8'd0, fb[id][l4+1]};
        end
      end
    end else if (t == 16'h0806 && {fb[id][off], fb[id][off+1], fb[id][off+2], fb[id][off+3]} == 32'h0001_0800 &&
                 fb[id][off+4] == 8'd6 && fb[id][off+5] == 8'd4) begin
      k[K_NW_PROTO +: 8] = fb[id][off+7];
      k[K_NW_SRC +: 32] = {fb[id][off+14], fb[id][off+15], fb[id][off+16], fb[id][off+17]};
      k[K_NW_DST +: 32] = {fb[id][off+24], fb[id][off+25], fb[id][off+26], fb[id][off+27]};
    end
    return k;
  endfunction

  // expected copies from the plan
  task automatic expect_copies(input int id);
    logic [1:0] kind;
    logic [23:0] act;
    logic [4:0] ports;
    logic ctrl;
    ctrl = PORT == 4 && {fb[id][12], fb[id][13]} == 16'h88b5 &&
           {fb[id][0], fb[id][1], fb[id][2], fb[id][3], fb[id][4], fb[id][5]} == CARD_MAC;
    e_ctrl[id] = ctrl && fstatus[id] == 0;
    e_key[id] = !ctrl && fstatus[id] == 0;
    e_sinks[id] = 0;
    e_reason[id] = 0;
    if (fstatus[id] != 0) return;
    if (ctrl) begin
      e_sinks[id] = 7'b0100000;
      return;
    end
    kind = p_fkind[id] == RES_FORWARD ? RES_FORWARD : p_mkind[id];
    act = p_fkind[id] == RES_FORWARD ? p_faction[id] : p_maction[id];
    ports = kind == RES_FORWARD ? act[4:0] : 0;
    ports[PORT] = 0;
    e_sinks[id][4:0] = ports;
    if (kind == RES_PUNT || (kind == RES_FORWARD && act[5])) begin
      e_sinks[id][6] = 1;
      e_reason[id] = kind == RES_PUNT ? p_mreason[id] : REASON_ACTION;
    end
  endtask

  // receive driver
  int rx_queue [$];
  int rx_id = -1, rx_word = 0, rx_gap = 0;
  bit rx_fire;
  int gap_max = 3;
  int lost_queue = 0;
  int lost_sent = 0;

  task automatic drive_rx();
    int base;
    rx_lost = 0;
    if (rx_id < 0 && lost_queue > 0) begin
      rx_valid = 1;
      rx_lost = 1;
      rx_last = 1;
      rx_nbytes = 1;
      rx_status = 0;
      rx_data = 'x;
      return;
    end
    if (rx_id < 0 && rx_queue.size() > 0 && rx_gap == 0) begin
      rx_id = rx_queue.pop_front();
      rx_word = 0;
    end
    if (rx_gap > 0) rx_gap--;
    if (rx_id >= 0) begin
      base = 8 * rx_word;
      rx_valid = 1;
      for (int i = 0; i < 8; i++)
        rx_data[8*i +: 8] = base + i < flen[rx_id] ? fb[rx_id][base+i] : 8'hxx;
      rx_last = base + 8 >= flen[rx_id];
      rx_nbytes = rx_last ? 4'(flen[rx_id] - base) : 4'd8;
      rx_status = rx_last ? fstatus[rx_id] : 2'd0;
    end else begin
      rx_valid = 0;
      rx_data = 'x;
      rx_last = 0;
    end
  endtask

  int ended [$];
  always @(posedge clk) begin
    rx_fire = rx_valid && rx_ready;
    if (rx_fire && rx_last) ended.push_back(rx_lost ? -1 : rx_id);
    #1;
    if (rx_fire && rx_lost) begin
      lost_queue--;
      lost_sent++;
    end else if (rx_fire) begin
      if (rx_last) begin
        rx_id = -1;
        rx_gap = $urandom_range(0, gap_max);
      end else
        rx_word++;
    end
    drive_rx();
  end

  // lookup model: results in key order
  int key_ids [$];
  int key_tags [$];
  int key_time [$];
  int key_next = 0;
  int keyed [$];
  bit key_fire;
  int pend_id [$];
  int pend_time [$];
  bit key_stall = 0;
  logic [TAG_W-1:0] pend_tag_of [MAXF];

  always @(posedge clk) begin
    key_fire = key_valid && key_ready;
    #1;
    if (key_fire) begin
      int id;
      while (key_next < nframes && !e_key[key_next]) key_next++;
      id = key_next;
      key_next++;
      if (id >= nframes) fail("key with no frame");
      else begin
        if (key !== ref_key(id)) begin
          fail($sformatf("frame %0d key mismatch", id));
          $display("  got %h", key);
          $display("  exp %h", ref_key(id));
        end
        if (key_len !== LEN_W'(flen[id])) fail($sformatf("frame %0d key_len %0d", id, key_len));
        key_ids.push_back(id);
        key_tags.push_back(key_tag);
        key_time.push_back(cycle + $urandom_range(6, 14));
      end
    end
    key_ready = !key_stall && ($urandom_range(0, 3) != 0);

    fres_valid = 0;
    if (key_ids.size() > 0 && key_time[0] <= cycle) begin
      int id;
      id = key_ids.pop_front();
      void'(key_time.pop_front());
      fres_valid = 1;
      fres_tag = TAG_W'(key_tags.pop_front());
      fres_kind = p_fkind[id];
      fres_action = p_faction[id];
      fres_hash = p_hash[id];
      if (p_fkind[id] == RES_PENDING) begin
        pend_id.push_back(id);
        pend_time.push_back(cycle + p_mdelay[id]);
        pend_tag_of[id] = fres_tag;
      end
    end

    mres_valid = 0;
    for (int i = 0; i < pend_id.size(); i++)
      if (pend_time[i] <= cycle) begin
        int id;
        id = pend_id[i];
        mres_valid = 1;
        mres_tag = pend_tag_of[id];
        mres_kind = p_mkind[id];
        mres_reason = p_mreason[id];
        mres_action = p_maction[id];
        pend_id.delete(i);
        pend_time.delete(i);
        break;
      end
  end

  // fabric model: random sink per cell, a gap after every cell
  // A sink's fields are valid again from the third cycle after its last read,
  // so it is not picked before then.
  bit fab_stop = 0;
  int cell_left = 0;
  bit gap = 0;
  int cool [6];
  function automatic logic [5:0] cooling_mask();
    logic [5:0] m;
    for (int k = 0; k < 6; k++) m[k] = cool[k] > 0;
    return m;
  endfunction
  int pipe_sink [3];
  bit pipe_valid [3];
  int asm_words [6];
  logic [63:0] asm_hdr [6];
  logic [7:0] asm_bytes [6][1600];
  int order_log [6][4096];
  int order_n [6];

  task automatic sink_word(input int d, input logic [63:0] w, input logic last, input logic [3:0] nb);
    if (asm_words[d] == 0) asm_hdr[d] = w;
    else for (int i = 0; i < 8; i++) asm_bytes[d][8*(asm_words[d]-1)+i] = w[8*i +: 8];
    asm_words[d]++;
    if (last) begin
      int len, id, slot;
      logic [63:0] h;
      h = asm_hdr[d];
      len = h[10:0];
      if (asm_words[d] != 1 + (len + 7) / 8) fail($sformatf("sink %0d word count %0d for len %0d", d, asm_words[d], len));
      if (nb != 4'(((len - 1) % 8) + 1)) fail($sformatf("sink %0d nbytes %0d len %0d", d, nb, len));
      id = {asm_bytes[d][len-2], asm_bytes[d][len-1]};
      if (id >= nframes || len != flen[id]) fail($sformatf("sink %0d unknown frame id %0d len %0d", d, id, len));
      else begin
        for (int i = 0; i < len; i++)
          if (asm_bytes[d][i] !== fb[id][i]) begin
            fail($sformatf("frame %0d byte %0d differs at sink %0d", id, i, d));
            break;
          end
        if (h[13:11] != 3'(PORT)) fail("header source");
        if (h[63:28] != 0) fail("header upper bits");
        slot = d;
        if (d == 4 && h[14]) slot = 6;
        if (h[14] && d != 4) fail("punt bit on a sink other than 4");
        if (h[14] && h[17:15] != e_reason[id]) fail($sformatf("frame %0d punt reason %0d", id, h[17:15]));
        if (!h[14] && h[17:15] != 0) fail("reason without punt");
        if (h[27] != (d == 5)) fail("control bit");
        if (!e_sinks[id][slot]) fail($sformatf("frame %0d unexpected copy at sink %0d punt %0d", id, d, h[14]));
        if (got_sinks[id][slot]) fail($sformatf("frame %0d duplicate copy at sink %0d", id, d));
        got_sinks[id][slot] = 1;
        got_time[id][d] = cycle;
        order_log[d][order_n[d]] = id; order_n[d]++;
      end
      asm_words[d] = 0;
    end
  endtask

  always @(posedge clk) begin
    #1;
    if (pipe_valid[2]) sink_word(pipe_sink[2], src_data, src_last, src_nbytes);
    pipe_valid[2] = pipe_valid[1]; pipe_sink[2] = pipe_sink[1];
    pipe_valid[1] = pipe_valid[0]; pipe_sink[1] = pipe_sink[0];
    pipe_valid[0] = 0;
    for (int k = 0; k < 6; k++) if (cool[k] > 0) cool[k]--;
    fab_rd = 0;
    if (cell_left > 0) begin
      fab_rd = 1;
      cell_left--;
      if (cell_left == 0) begin
        gap = $urandom_range(0, 1);
        cool[fab_rd_sink] = 3;
      end
    end else if (gap) begin
      gap = 0;
    end else if (!fab_stop && (src_head & ~cooling_mask()) != 0) begin
      int d;
      do d = $urandom_range(0, 5); while (!src_head[d] || cool[d] > 0);
      fab_rd_sink = 3'(d);
      cell_left = src_cell_words[4*d +: 4];
      if (cell_left < 1 || cell_left > 9 || (cell_left == 9 && !src_cell_last[d])) fail("cell size");
      fab_rd = 1;
      cell_left--;
      if (cell_left == 0) begin
        gap = $urandom_range(0, 1);
        cool[d] = 3;
      end
    end
    if (fab_rd) begin
      pipe_valid[0] = 1;
      pipe_sink[0] = fab_rd_sink;
    end
  end

  // A buffer write must miss every word of the frames in the ring, which lie
  // from one past the oldest frame's base up to the newest frame's end.
  logic [8:0] write_offset;
  always @(negedge clk)
    if (!rst) begin
      if (dut.ring_count > 6'd32) fail("ring holds more than 32 frames");
      write_offset = dut.word_addr - dut.start_mem[dut.head_tag];
      if (dut.write_en && dut.ring_count != 0 && write_offset != 0 && write_offset < dut.used)
        fail($sformatf("buffer write at %0d overruns the oldest frame, %0d words in use", dut.word_addr, dut.used));
    end

  // A copy count decrement is held over a release cycle, so the next frame
  // must not end on the fabric while one is held.
  int ends_at_release = 0;
  always @(negedge clk)
    if (!rst) begin
      if (dut.copy_done && dut.do_release && dut.rd_valid && dut.rd_last)
        fail("frame ended while a copy count decrement was held");
      if (dut.copy_done && dut.do_release) ends_at_release++;
    end

  // statistics
  int st [8];
  int st_len_sum = 0;
  bit dyn_drop = 0;
  int dyn_count = 0;
  always @(posedge clk) begin
    #1;
    if (stat[4:0] != 0) begin
      int id;
      id = ended.pop_front();
      if (id < 0) begin
        if (stat[4:0] != 5'b10000) fail("lost frame report not counted as buffer full");
      end else begin
      // under random load the buffer-full drops are taken from the unit itself
      room_drop[id] = stat[4];
      if (stat[4] && dyn_drop && e_key[id]) begin
        e_key[id] = 0;
        e_sinks[id] = 0;
        dyn_count++;
      end
      if (stat[0] && stat_len != LEN_W'(flen[id])) fail($sformatf("frame %0d stat_len %0d", id, stat_len));
      end
    end
    for (int i = 0; i < 8; i++) if (stat[i]) st[i]++;
    if (stat[0]) st_len_sum += stat_len;
  end

  task automatic send(input int id);
    expect_copies(id);
    rx_queue.push_back(id);
  endtask

  task automatic wait_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 200; i++) begin
      @(posedge clk);
      if (rx_queue.size() == 0 && rx_id < 0 && key_ids.size() == 0 && pend_id.size() == 0 &&
          src_head == 0 && cell_left == 0 && !key_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic check_all(input int from, input int to, input string what);
    for (int id = from; id < to; id++) begin
      if (got_sinks[id] != e_sinks[id]) fail($sformatf("%s: frame %0d copies %b expected %b", what, id, got_sinks[id], e_sinks[id]));
    end
  endtask

  // tests
  int a, b, c, d2, first, off, l4;
  int exp_st [8];

  initial begin
    for (int i = 0; i < 6; i++) begin asm_words[i] = 0; order_n[i] = 0; end
    for (int i = 0; i < 8; i++) begin st[i] = 0; exp_st[i] = 0; end
    repeat (5) @(posedge clk);
    #1 rst = 0;
    repeat (5) @(posedge clk);

    // parser field rules
    first = nframes;
    off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
    l4 = ipv4(off, 5, 8'hb8, 6, 32'h0a000001, 32'h0a000002, 0, 0);
    put16(l4, 16'd40000); put16(l4+2, 16'd80);
    send(add_frame(64, 0, 1));                                   // untagged tcp
    off = eth(48'hffffffffffff, 48'h020000000001, 100, 5, 16'h0800);
    l4 = ipv4(off, 5, 8'h2c, 17, 32'hc0a80101, 32'hc0a801ff, 0, 0);
    put16(l4, 16'd68); put16(l4+2, 16'd67);
    send(add_frame(90, 0, 2));                                   // tagged udp
    off = eth(48'h0180c2000000, 48'h020000000002, -1, 0, 16'd46);
    send(add_frame(60, 0, 3));                                   // 802.3 length
    off = eth(48'h0180c2000000, 48'h020000000002, 7, 3, 16'h05dc);
    send(add_frame(61, 0, 3));                                   // tagged 802.3
    off = eth(48'hffffffffffff, 48'h020000000003, -1, 0, 16'h0806);
    put16(off, 1); put16(off+2, 16'h0800); build[off+4] = 6; build[off+5] = 4; put16(off+6, 16'h0001);
    put48(off+8, 48'h020000000003); put32(off+14, 32'h0a000003);
    put48(off+18, 48'h0); put32(off+24, 32'h0a0000fe);
    send(add_frame(60, 0, 4));                                   // arp request
    off = eth(48'h020000000003, 48'h020000000004, 12, 0, 16'h0806);
    put16(off, 1); put16(off+2, 16'h0800); build[off+4] = 6; build[off+5] = 4; put16(off+6, 16'h0002);
    put48(off+8, 48'h020000000004); put32(off+14, 32'h0a0000fe);
    put48(off+18, 48'h020000000003); put32(off+24, 32'h0a000003);
    send(add_frame(64, 0, 5));                                   // tagged arp reply
    off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
    l4 = ipv4(off, 5, 8'h00, 1, 32'h0a000001, 32'h08080808, 0, 0);
    build[l4] = 8; build[l4+1] = 0;
    send(add_frame(98, 0, 6));                                   // icmp echo
    off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
    l4 = ipv4(off, 5, 8'h10, 6, 32'h0a000001, 32'h0a000002, 1, 0);
    put16(l4, 16'd1234); put16(l4+2, 16'd443);
    send(add_frame(1000, 0, 7));                                 // first fragment, mf set
    off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
    l4 = ipv4(off, 5, 8'h10, 17, 32'h0a000001, 32'h0a000002, 0, 185);
    send(add_frame(200, 0, 7));                                  // later fragment
    off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, 5, 1, 16'h0800);
    l4 = ipv4(off, 7, 8'hfc, 17, 32'h01020304, 32'h05060708, 0, 0);
    put16(l4, 16'd5353); put16(l4+2, 16'd53);
    send(add_frame(77, 0, 8));                                   // ip options, tagged udp
    off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
    l4 = ipv4(off, 6, 8'h04, 6, 32'h01020304, 32'h05060708, 0, 0);
    put16(l4, 16'd22); put16(l4+2, 16'd2222);
    send(add_frame(67, 0, 8));                                   // ihl 6 tcp
    off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
    l4 = ipv4(off, 15, 8'h04, 6, 32'h01020304, 32'h05060708, 0, 0);
    send(add_frame(60, 0, 8));                                   // ports beyond the frame
    off = eth(48'h333300000001, 48'h112233445566, -1, 0, 16'h86dd);
    send(add_frame(86, 0, 9));                                   // ipv6, not ip for the key
    off = eth(48'h0180c200000e, 48'h112233445566, 1, 7, 16'h88cc);
    send(add_frame(70, 0, 9));                                   // lldp
    off = eth(48'h010ccd010001, 48'h112233445566, 2, 6, 16'h88b8);
    send(add_frame(24, 0, 9));                                   // type in the last word
    off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
    l4 = ipv4(off, 5, 8'h00, 6, 32'h0a000001, 32'h0a000002, 0, 0);
    put16(l4, 16'd1); put16(l4+2, 16'd2);
    send(add_frame(1518, 0, 10));                                // maximum frame
    for (int n = 60; n < 68; n++) begin
      off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
      l4 = ipv4(off, 5, 8'h00, 17, 32'h0a000001, 32'h0a000002, 0, 0);
      put16(l4, 16'(n)); put16(l4+2, 16'd9);
      send(add_frame(n, 0, 11));                                 // every tail length
    end
    wait_idle(20000);
    check_all(first, nframes, "parser");
    $display("parser frames: %0d sent", nframes - first);

    // an ihl below 5 leaves every ip field zero, with the ports where ihl 5 puts them
    first = nframes;
    for (int ihl = 0; ihl < 6; ihl++) begin
      off = eth(48'h0a0b0c0d0e0f, 48'h112233445500 + 48'(ihl), -1, 0, 16'h0800);
      void'(ipv4(off, 5, 8'hb8, 6, 32'h0a0b0c0d, 32'h01020304, 0, 0));
      build[off] = {4'h4, 4'(ihl)};
      put16(off+20, 16'd1000); put16(off+22, 16'd2000);
      send(add_frame(60, 0, 14));
    end

    // arp other than ethernet and ipv4 keeps only dl_type, the addresses at their ipv4 offsets;
    // the last one is tagged
    for (int variant = 0; variant < 5; variant++) begin
      off = eth(48'hffffffffffff, 48'h020000000046, variant == 4 ? 3 : -1, 0, 16'h0806);
      put16(off, variant == 0 || variant == 4 ? 16'd6 : 16'd1);
      put16(off+2, variant == 1 ? 16'h86dd : 16'h0800);
      build[off+4] = variant == 2 ? 8'd8 : 8'd6;
      build[off+5] = variant == 3 ? 8'd16 : 8'd4;
      put16(off+6, 16'h0001);
      put48(off+8, 48'h020000000046); put32(off+14, 32'hc0a80001);
      put48(off+18, 48'h0); put32(off+24, 32'hc0a80002);
      send(add_frame(60, 0, 15));
    end
    wait_idle(20000);
    check_all(first, nframes, "ihl and arp");
    $display("ihl and arp frames: %0d sent", nframes - first);

    // bad status frames between good ones, and control frames
    first = nframes;
    for (int n = 0; n < 12; n++) begin
      off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
      l4 = ipv4(off, 5, 8'h00, 17, 32'h0a000001, 32'(n), 0, 0);
      a = add_frame(60 + 37 * n, 2'(n % 4), 12);
      send(a);
    end
    off = eth(CARD_MAC, 48'h020000000099, -1, 0, 16'h88b5);
    send(add_frame(80, 0, 13));                                  // control frame on port 4 only
    off = eth(CARD_MAC ^ 48'h1, 48'h020000000099, -1, 0, 16'h88b5);
    send(add_frame(80, 0, 13));                                  // wrong address, not control
    wait_idle(20000);
    check_all(first, nframes, "status");

    // results: multicast, punt, drop, own port
    first = nframes;
    for (int n = 0; n < 8; n++) begin
      off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
      l4 = ipv4(off, 5, 8'h00, 17, 32'h0a000001, 32'h0b000000 + n, 0, 0);
      a = add_frame(60 + 8 * n, 0, 20 + n);
      case (n)
        0: p_faction[a] = 24'h00001f;                            // all ports, own one dropped
        1: p_faction[a] = 24'h000023;                            // forward and punt
        2: begin p_fkind[a] = RES_PENDING; p_mkind[a] = RES_PUNT; p_mreason[a] = REASON_NO_MATCH; end
        3: begin p_fkind[a] = RES_PENDING; p_mkind[a] = RES_DROP; p_mreason[a] = REASON_PUNT_RATE; end
        4: begin p_fkind[a] = RES_PENDING; p_mkind[a] = RES_FORWARD; p_maction[a] = 24'h00003f; end
        5: p_faction[a] = 24'(1 << PORT);                        // only its own port
        6: p_faction[a] = {9'd0, 8'ha5, 1'b1, 1'b0, 5'b01010};   // rewrite fields pass through
        default: p_faction[a] = 24'h000010;
      endcase
      send(a);
    end
    wait_idle(20000);
    check_all(first, nframes, "results");

    // per-flow order
    // a: miss of flow x, its result comes late
    // b: hit of flow y behind it may pass
    // c: hit with the hash of x must wait for a
    // d: a second miss of x whose result comes before a's must still wait
    first = nframes;
    off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
    l4 = ipv4(off, 5, 8'h00, 6, 32'h0a000001, 32'h0a000002, 0, 0);
    a = add_frame(300, 0, 30);
    p_fkind[a] = RES_PENDING; p_hash[a] = 11'h123; p_maction[a] = 24'h4; p_mdelay[a] = 600;
    b = add_frame(64, 0, 31);
    p_hash[b] = 11'h456; p_faction[a] = 24'h4; p_faction[b] = 24'h4;
    c = add_frame(64, 0, 30);
    p_hash[c] = 11'h123; p_faction[c] = 24'h4;
    d2 = add_frame(64, 0, 30);
    p_fkind[d2] = RES_PENDING; p_hash[d2] = 11'h123; p_maction[d2] = 24'h4; p_mdelay[d2] = 20;
    send(a); send(b); send(c); send(d2);
    wait_idle(20000);
    check_all(first, nframes, "order");
    if (!(got_time[b][2] < got_time[a][2])) fail("hit of another flow did not pass the pending miss");
    if (!(got_time[a][2] < got_time[c][2])) fail("hit of the same hash passed the pending miss");
    if (!(got_time[a][2] < got_time[d2][2])) fail("second miss of the same hash passed the first");
    $display("order at sink 2: a %0d b %0d c %0d d %0d", got_time[a][2], got_time[b][2], got_time[c][2], got_time[d2][2]);

    // buffer limit: fabric stopped, two longest frames leave 382 words in use
    // and the third is refused, so a limit set too high overruns the first
    first = nframes;
    fab_stop = 1;
    for (int n = 0; n < 3; n++) begin
      a = udp_frame(1518, 32'h0e000000 + n, 49);
      send(a);
      if (n == 2) begin e_sinks[a] = 0; e_key[a] = 0; end
    end
    repeat (6000) @(posedge clk);
    if (!room_drop[a]) fail("buffer limit: third longest frame not dropped as buffer full");
    fab_stop = 0;
    wait_idle(20000);
    check_all(first, nframes, "buffer limit");

    // buffer full: fabric stopped, 200-byte frames take 26 words, 13 fit below 321 used
    first = nframes;
    fab_stop = 1;
    for (int n = 0; n < 16; n++) begin
      off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
      l4 = ipv4(off, 5, 8'h00, 17, 32'h0a000001, 32'h0c000000 + n, 0, 0);
      a = add_frame(200, 0, 40);
      if (n >= 13) fstatus[a] = 2'd0;
      send(a);
      if (n >= 13) begin e_sinks[a] = 0; e_key[a] = 0; end
    end
    repeat (6000) @(posedge clk);
    fab_stop = 0;
    wait_idle(20000);
    check_all(first, nframes, "buffer full");

    // ring limit: minimum frames, 32 fit
    first = nframes;
    fab_stop = 1;
    for (int n = 0; n < 34; n++) begin
      off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, -1, 0, 16'h0800);
      l4 = ipv4(off, 5, 8'h00, 17, 32'h0a000001, 32'h0d000000 + n, 0, 0);
      a = add_frame(60, 0, 41);
      send(a);
      if (n >= 32) begin e_sinks[a] = 0; e_key[a] = 0; end
    end
    repeat (8000) @(posedge clk);
    fab_stop = 0;
    wait_idle(20000);
    check_all(first, nframes, "ring full");

    // Lookup closed for a clear pass: one key waits, the next is pending, and
    // every later frame must still be taken and counted as buffer full
    // instead of backing up into the MAC's RX FIFO.
    first = nframes;
    lookup_open = 0;
    key_stall = 1;
    for (int n = 0; n < 40; n++) begin
      a = udp_frame(60 + 4 * (n % 3), 32'h0f000000 + n, 42);
      send(a);
      if (n >= 2) begin e_sinks[a] = 0; e_key[a] = 0; end
    end
    repeat (3000) @(posedge clk);
    c = 0;
    for (int id = first; id < nframes; id++) if (room_drop[id]) c++;
    if (rx_queue.size() != 0 || rx_id >= 0 || c != 38)
      fail($sformatf("clear pass: %0d frames not taken, %0d of 38 counted as buffer full", rx_queue.size() + (rx_id >= 0), c));
    $display("clear pass: 40 frames, %0d counted as buffer full while the lookup was closed", c);
    lookup_open = 1;
    key_stall = 0;
    wait_idle(20000);
    check_all(first, nframes, "clear pass");

    // lookup open but stalled: the port holds rx_ready low and drops nothing
    first = nframes;
    key_stall = 1;
    for (int n = 0; n < 6; n++)
      send(udp_frame(64, 32'h10000000 + n, 43));
    repeat (3000) @(posedge clk);
    if (rx_queue.size() != 3 || rx_id < 0) fail($sformatf("stalled lookup: %0d frames still queued", rx_queue.size()));
    key_stall = 0;
    wait_idle(20000);
    check_all(first, nframes, "stalled lookup");

    // frames the MAC lost to a full RX FIFO come as lost beats between frames
    first = nframes;
    lost_queue = 5;
    for (int n = 0; n < 3; n++)
      send(udp_frame(100, 32'h11000000 + n, 44));
    wait_idle(20000);
    lost_queue = 2;
    wait_idle(20000);
    check_all(first, nframes, "lost beats");
    if (lost_sent != 7) fail($sformatf("%0d of 7 lost beats taken", lost_sent));

    // the agent link takes requests up to 1548 bytes, other frames up to 1518
    first = nframes;
    if (PORT == HOST_PORT) begin
      off = eth(CARD_MAC, 48'h020000000099, -1, 0, 16'h88b5);
      send(add_frame(1548, 0, 45));
      wait_idle(20000);
      off = eth(CARD_MAC, 48'h020000000099, -1, 0, 16'h88b5);
      send(add_frame(1546, 0, 45));
      wait_idle(20000);
    end
    off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, 9, 0, 16'h0800);
    l4 = ipv4(off, 5, 8'h00, 17, 32'h0a000001, 32'h12000000, 0, 0);
    a = add_frame(1518, 0, 46);
    send(a);
    wait_idle(20000);
    if (PORT == HOST_PORT) begin
      off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, 9, 0, 16'h0800);
      l4 = ipv4(off, 5, 8'h00, 17, 32'h0a000001, 32'h12000001, 0, 0);
      a = add_frame(1519, 0, 46);
      send(a);
      e_key[a] = 0; e_sinks[a] = 0; e_length[a] = 1;
      wait_idle(20000);
      off = eth(CARD_MAC ^ 48'h1, 48'h020000000099, -1, 0, 16'h88b5);
      a = add_frame(1540, 0, 46);
      send(a);
      e_key[a] = 0; e_sinks[a] = 0; e_length[a] = 1;
    end
    wait_idle(40000);
    check_all(first, nframes, "longest frames");

    // a request on the agent link needs 195 free words at its start: with 317
    // in use an ordinary frame still starts, a request is dropped at its third word
    if (PORT == HOST_PORT) begin
      first = nframes;
      fab_stop = 1;
      for (int n = 0; n < 13; n++)
        send(udp_frame(n < 11 ? 208 : 72, 32'h13000000 + n, 47));
      repeat (2000) @(posedge clk);
      if (dut.used != 9'd317) fail($sformatf("agent room: %0d words in use, 317 planned", dut.used));
      off = eth(CARD_MAC, 48'h020000000099, -1, 0, 16'h88b5);
      a = add_frame(100, 0, 48);
      send(a);
      e_ctrl[a] = 0; e_sinks[a] = 0; e_key[a] = 0;
      send(udp_frame(60, 32'h13000100, 48));
      repeat (2000) @(posedge clk);
      if (!room_drop[a]) fail("agent room: request not dropped as buffer full");
      fab_stop = 0;
      wait_idle(20000);
      check_all(first, nframes, "agent room");
    end

    // random traffic with back to back words
    first = nframes;
    gap_max = 120;
    dyn_drop = 1;
    for (int n = 0; n < 150; n++) begin
      int kind;
      kind = $urandom_range(0, 9);
      off = eth(48'h0a0b0c0d0e0f, 48'h112233445566, ($urandom_range(0, 3) == 0) ? 33 : -1, 0, 16'h0800);
      l4 = ipv4(off, 5, 8'h00, 17, 32'h0a000001, 32'h0e000000 + n, 0, 0);
      a = add_frame($urandom_range(60, 400), ($urandom_range(0, 9) == 0) ? 2'd1 : 2'd0, 50 + n % 7);
      p_hash[a] = 11'(50 + n % 7);
      p_faction[a] = 24'($urandom_range(0, 63));
      if (kind < 3) begin
        p_fkind[a] = RES_PENDING;
        p_mkind[a] = 2'($urandom_range(0, 2));
        p_mreason[a] = 3'($urandom_range(1, 4));
        p_maction[a] = 24'($urandom_range(0, 63));
        p_mdelay[a] = $urandom_range(5, 300);
      end
      send(a);
    end
    wait_idle(100000);
    check_all(first, nframes, "random");
    $display("random: %0d frames, %0d dropped for buffer space", nframes - first, dyn_count);
    // one flow never reorders at one sink
    for (int s = 0; s < 6; s++)
      for (int i = 0; i < order_n[s]; i++)
        for (int j = i + 1; j < order_n[s]; j++)
          if (order_log[s][i] >= first && order_log[s][j] >= first &&
              p_hash[order_log[s][i]] == p_hash[order_log[s][j]] && order_log[s][i] > order_log[s][j])
            fail($sformatf("flow reordered at sink %0d: %0d after %0d", s, order_log[s][j], order_log[s][i]));

    // statistics against the frames sent
    for (int id = 0; id < nframes; id++) begin
      if (e_length[id]) exp_st[2]++;
      else if (room_drop[id] || (fstatus[id] == 0 && !e_key[id] && !e_ctrl[id])) exp_st[4]++;
      else if (fstatus[id] != 0) exp_st[fstatus[id]]++;
      else begin
        exp_st[0]++;
        if (e_ctrl[id]) exp_st[6]++;
        else if (e_sinks[id] == 0) exp_st[5]++;
        if (e_sinks[id][6]) exp_st[7]++;
      end
    end
    exp_st[4] += lost_sent;
    for (int i = 0; i < 8; i++)
      if (st[i] != exp_st[i]) fail($sformatf("stat bit %0d counted %0d expected %0d", i, st[i], exp_st[i]));
    $display("stats: good %0d fcs %0d length %0d truncated %0d full %0d dropped %0d control %0d punt %0d",
             st[0], st[1], st[2], st[3], st[4], st[5], st[6], st[7]);

    $display("order: %0d copies ended in a release cycle", ends_at_release);
    if (ends_at_release == 0) fail("no copy ended in a release cycle");

    if (errors == 0) $display("TEST PASSED ingress PORT=%0d frames=%0d", PORT, nframes);
    else $display("TEST FAILED ingress PORT=%0d errors=%0d", PORT, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("TEST FAILED ingress timeout");
    $finish;
  end
endmodule
