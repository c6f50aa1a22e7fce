`timescale 1ns/1ps
module tb_egress;
  import flatey_pkg::*;
  parameter int PORT = 4;
  localparam int MAXF = 1200;
  localparam logic [47:0] CARD  = 48'h02_46_4c_41_54_01;
  localparam logic [47:0] AGENT = 48'h02_00_00_00_00_aa;

  logic clk = 0, rst = 1;
  always #5 clk = ~clk;

  logic snk_valid = 0, snk_sof = 0, snk_last = 0;
  logic [63:0] snk_data = 0;
  logic [3:0] snk_nbytes = 0;
  logic [2:0] snk_src = 0;
  logic snk_room, snk_room_new, snk_room_new_ctrl, snk_hungry;
  logic tx_valid, tx_ready = 0, tx_last, tx_edit;
  logic [63:0] tx_data;
  logic [3:0] tx_nbytes;
  logic tx_port_up = 1, link_up = 1;
  logic [7:0] cfg_ctrl_share = 8'd64, cfg_start_words = 8'd4;
  logic [4:0] stat;
  logic [LEN_W-1:0] stat_len;
  logic pf_rq_valid, pf_rq_idle;
  logic [7:0] pf_rq_index;
  logic pf_rd_valid = 0, pf_rd_word = 0;
  logic [71:0] pf_rd_data = 0;
  logic fence = 0, fence_busy;

  egress #(.PORT(PORT)) dut (.*, .cfg_card_mac(CARD), .cfg_agent_mac(AGENT));

  int errors = 0, cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  // every kind of failure is shown at least once
  int shown [string];
  task automatic fail(input string msg);
    string kind;
    errors++;
    kind = "";
    foreach (msg[i])
      if (msg[i] < "0" || msg[i] > "9") kind = {kind, msg.substr(i, i)};
    if (errors < 40 || (!shown.exists(kind) && shown.num() < 200)) $display("FAIL %0d: %s", cycle, msg);
    shown[kind] = 1;
  endtask

  // profiles: 0 to 15 stay fixed, 16 to 31 change while frames use them
  logic [143:0] profile [256];
  localparam int P_ZERO = 0, P_PUSH = 1, P_POP = 2, P_MODIFY = 3, P_NONE = 4;

  function automatic logic [143:0] make_profile(input logic [1:0] op);
    logic [143:0] data;
    for (int i = 0; i < 18; i++) data[8*i +: 8] = 8'($urandom);
    data[143:142] = 2'b00;
    data[139:138] = op;
    data[7:0] = 8'h00;
    return data;
  endfunction

  function automatic logic [1:0] op_of(input logic [143:0] data);
    return data[139:138];
  endfunction

  // frames
  logic [7:0] fb [MAXF][1552];
  int  flen [MAXF];
  logic [2:0] fsrc [MAXF];
  logic fpunt [MAXF];
  logic [2:0] freason [MAXF];
  logic fctrl [MAXF];
  logic frw [MAXF];
  logic [7:0] fprof [MAXF];
  bit  ftag [MAXF];
  bit  fexpect [MAXF];      // expected on the wire
  bit  fseen [MAXF];
  int  first_tx [MAXF], last_in [MAXF], first_in [MAXF], header_in [MAXF], threshold_in [MAXF];
  int  first_offer [MAXF], words_sent [MAXF], fsent [MAXF];
  int nframes = 0, length_drops = 0, rewritten_sent = 0;
  int rewrite_share = 50;

  function automatic bit rewritten(input int id);
    return frw[id] && !fpunt[id] && fsrc[id] != 3'd5 && !fctrl[id];
  endfunction

  function automatic int add_frame(input int len, input logic punt, input logic ctrl, input int src,
                                   input logic rw, input int prof, input bit tag);
    int id;
    id = nframes++;
    flen[id] = len;
    fsrc[id] = 3'(src);
    fpunt[id] = punt;
    freason[id] = 3'($urandom_range(1, 5));
    fctrl[id] = ctrl;
    frw[id] = rw;
    fprof[id] = 8'(prof);
    ftag[id] = tag;
    for (int i = 0; i < len; i++) fb[id][i] = 8'($urandom);
    fb[id][0] = 8'(id >> 8); fb[id][1] = 8'(id);
    if (tag) begin
      fb[id][12] = 8'h81;
      fb[id][13] = 8'h00;
    end else if (fb[id][12] == 8'h81)
      fb[id][12] = 8'h08;
    fexpect[id] = 1;
    fseen[id] = 0;
    first_tx[id] = -1;
    first_offer[id] = -1;
    threshold_in[id] = -1;
    words_sent[id] = 0;
    if (rewritten(id) && len > 1514 && op_of(profile[prof]) == 2'd1) begin
      fexpect[id] = 0;
      length_drops++;
    end
    return id;
  endfunction

  // random source, rewrite with a fixed profile about half the time
  function automatic int add(input int len, input logic punt, input logic ctrl);
    return add_frame(len, punt, ctrl, $urandom_range(0, 5), $urandom_range(1, 100) <= rewrite_share,
                     $urandom_range(0, 15), $urandom_range(0, 9) < 4);
  endfunction

  // expected wire bytes
  function automatic int wire_len(input int id);
    return flen[id] + ((PORT == 4 && fpunt[id]) ? 30 : 0);
  endfunction
  function automatic logic [7:0] wire_byte(input int id, input int i);
    if (!(PORT == 4 && fpunt[id])) return fb[id][i];
    if (i < 6) return AGENT[8*(5-i) +: 8];
    if (i < 12) return CARD[8*(11-i) +: 8];
    case (i)
      12: return 8'h88; 13: return 8'hb5; 14: return 8'h01; 15: return 8'h40;
      22: return 8'((flen[id] + 4) >> 8); 23: return 8'(flen[id] + 4);
      26: return {5'd0, fsrc[id]}; 27: return {5'd0, freason[id]};
      28: return 8'(flen[id] >> 8); 29: return 8'(flen[id]);
      default: if (i < 30) return 8'h00;
    endcase
    return fb[id][i - 30];
  endfunction

  // room for a cell that opens an ordinary frame, one that opens a control
  // frame and one that continues a frame. A forced sink ignores all three, to
  // fill a queue past its room limit.
  logic room_open, room_open_ctrl, room_continue;
  assign room_open      = snk_room_new;
  assign room_open_ctrl = snk_room_new_ctrl;
  assign room_continue  = snk_room;
  bit force_open = 0;

  function automatic bit may_open(input int id);
    return force_open || (fctrl[id] ? room_open_ctrl : room_open);
  endfunction

  // sink side: cells of up to eight words while room is up. The frame after
  // pair_lead takes its first cell on the lead's room sample, as the fabric
  // may with two cells in flight.
  int in_queue [$];
  int in_id = -1, in_pos = 0, in_cell = 0;
  int gap_min = 0, gap_max = 2, in_gap = 0;
  int pair_lead = -1;
  bit paired = 0;
  always @(posedge clk) begin
    #1;
    snk_valid = 0;
    snk_sof = 0;
    snk_last = 0;
    if (in_gap > 0) in_gap--;
    else begin
      if (in_id < 0 && in_queue.size() > 0 && (may_open(in_queue[0]) || paired)) begin
        in_id = in_queue.pop_front();
        in_pos = 0;
        in_cell = 0;
        first_in[in_id] = cycle;
      end
      if (in_id >= 0 && (in_cell > 0 || (in_pos == 0 ? may_open(in_id) || paired : room_continue || force_open))) begin
        int words;
        words = 1 + (flen[in_id] + 7) / 8;
        if (in_cell == 0) in_cell = 8;
        paired = 0;
        snk_valid = 1;
        snk_src = fsrc[in_id];
        snk_sof = in_pos == 0;
        if (in_pos == 0) begin
          snk_data = {36'd0, fctrl[in_id], fprof[in_id], frw[in_id], freason[in_id], fpunt[in_id], fsrc[in_id], 11'(flen[in_id])};
          header_in[in_id] = cycle;
        end else
          for (int i = 0; i < 8; i++)
            snk_data[8*i +: 8] = 8*(in_pos-1) + i < flen[in_id] ? fb[in_id][8*(in_pos-1) + i] : 8'h00;
        if (in_pos == (cfg_start_words < words - 1 ? cfg_start_words : words - 1)) threshold_in[in_id] = cycle;
        snk_last = in_pos == words - 1;
        snk_nbytes = snk_last ? 4'(((flen[in_id] - 1) % 8) + 1) : 4'd8;
        in_pos++;
        in_cell--;
        if (snk_last) begin
          last_in[in_id] = cycle;
          paired = in_id == pair_lead;
          if (paired) pair_lead = -1;
          in_id = -1;
          in_cell = 0;
          in_gap = paired ? 0 : $urandom_range(gap_min, gap_max);
        end else if (in_cell == 0)
          in_gap = $urandom_range(gap_min, gap_max);
      end
    end
  end

  // room flags against the rule, from the fill of the cycle before: egress 4
  // opens a frame of either kind on 256 free words in that kind's queue, and
  // the other units give all three flags on 40 free words of their queue
  localparam int MAIN_WORDS = PORT == 4 ? 1024 : 1536;
  localparam int CTRL_WORDS = 512;
  localparam int OPEN_WORDS = PORT == 4 ? 256 : 40;
  int main_free = MAIN_WORDS, ctrl_free = CTRL_WORDS, since_reset = 0;
  always @(posedge clk) begin
    if (since_reset > 2) begin
      if (snk_room_new !== (main_free >= OPEN_WORDS))
        fail($sformatf("snk_room_new %b with %0d words free in the main queue", snk_room_new, main_free));
      if (PORT == 4 && snk_room_new_ctrl !== (ctrl_free >= OPEN_WORDS))
        fail($sformatf("snk_room_new_ctrl %b with %0d words free in the control queue", snk_room_new_ctrl, ctrl_free));
      if (PORT != 4 && (snk_room !== snk_room_new || snk_room_new_ctrl !== snk_room_new))
        fail($sformatf("room flags differ: snk_room %b, snk_room_new %b, snk_room_new_ctrl %b",
                       snk_room, snk_room_new, snk_room_new_ctrl));
    end
    since_reset = rst ? 0 : since_reset + 1;
    main_free = MAIN_WORDS - int'(dut.fill[0]);
    ctrl_free = CTRL_WORDS - int'(dut.fill[1]);
  end

  // profile table stub: registers the request, answers after a random wait with two
  // words of the profile as it stands then, and drives noise on the shared words
  typedef struct {
    logic [7:0]   index;
    logic [143:0] data;
  } answer_t;
  answer_t answers [$];
  int pf_state = 0, pf_wait = 0, pf_latency_min = 1, pf_latency_max = 6, pf_requests = 0;
  logic [7:0] pf_index;
  logic [143:0] pf_data;
  bit mutate = 0;
  always @(posedge clk) begin
    case (pf_state)
      1: begin
        if (!pf_rq_valid || pf_rq_index !== pf_index) fail("profile request dropped or changed before its answer");
      end
      2: if (!pf_rq_valid || pf_rq_index !== pf_index) fail("profile request dropped or changed before its answer");
      3: if (pf_rq_valid) fail("profile request still high in the cycle after its first word");
      default: ;
    endcase
    if (rst) pf_state = 0;
    #1;
    pf_rd_valid = 0;
    pf_rd_word = 1'($urandom);
    pf_rd_data = {8'($urandom), 32'($urandom), 32'($urandom)};
    case (pf_state)
      0: if (pf_rq_valid && !rst) begin
        pf_state = 1;
        pf_index = pf_rq_index;
        pf_wait = $urandom_range(pf_latency_min, pf_latency_max);
        pf_requests++;
      end
      1: if (pf_wait > 0) pf_wait--;
        else begin
          pf_data = profile[pf_index];
          answers.push_back('{index: pf_index, data: pf_data});
          pf_rd_valid = 1;
          pf_rd_word = 0;
          pf_rd_data = pf_data[143:72];
          pf_state = 2;
        end
      2: begin
        pf_rd_valid = 1;
        pf_rd_word = 1;
        pf_rd_data = pf_data[71:0];
        pf_state = 3;
      end
      3: pf_state = 0;
      default: ;
    endcase
    if (mutate && $urandom_range(0, 3) == 0) profile[$urandom_range(16, 31)] = make_profile(2'($urandom));
  end

  // the answer that a rewritten frame's edit beats must carry; strict takes the oldest
  bit strict = 0;
  function automatic bit take_answer(input int id, output logic [143:0] data);
    for (int k = 0; k < answers.size(); k++)
      if (answers[k].index == fprof[id]) begin
        if (strict && k != 0) return 0;
        data = answers[k].data;
        for (int j = 0; j <= k; j++) void'(answers.pop_front());
        return 1;
      end
    return 0;
  endfunction

  // mac model: random ready, holds frames, drops the partial one on a port reset
  int tx_id = -1, tx_pos = 0;
  int ready_pct = 70;
  int sent_order [$];
  int stat_len_expected [$];
  bit fire;
  logic [63:0] held_data;
  logic [3:0] held_nbytes;
  logic held_last, held_edit;
  logic held_valid = 0;
  logic [63:0] edit_data [2];
  logic [3:0] edit_nbytes [2];
  int edits = 0, offer = -1, after_edit = 0;
  int lag_plain = 1 << 30, lag_rewritten = 1 << 30, worst_plain = 0, worst_rewritten = 0, busy_run = 0;
  bit measure = 0;
  always @(posedge clk) begin
    fire = tx_valid && tx_ready;
    if (held_valid && !tx_valid && tx_port_up) fail("tx_valid dropped without a transfer");
    if (held_valid && tx_valid && tx_port_up &&
        (tx_data !== held_data || tx_nbytes !== held_nbytes || tx_last !== held_last || tx_edit !== held_edit))
      fail("tx word changed while waiting");
    held_valid = tx_valid && !tx_ready;
    held_data = tx_data;
    held_nbytes = tx_nbytes;
    held_last = tx_last;
    held_edit = tx_edit;

    // edit beats and the first data word follow each other without a gap
    if (after_edit && !tx_valid && tx_port_up) fail("gap after an edit beat");
    if (fire) after_edit = tx_edit;
    if (tx_valid && tx_pos == 0 && offer < 0) offer = cycle;

    // an idle unit says so, one inside a frame does not
    if (tx_pos > 0 || edits > 0) busy_run++;
    else busy_run = 0;
    if (busy_run > 2 && pf_rq_idle) fail("pf_rq_idle high inside a frame");

    if (fire && tx_edit) begin
      if (tx_pos != 0) fail($sformatf("edit beat inside frame %0d at word %0d", tx_id, tx_pos));
      else if (edits >= 2) fail("a third edit beat");
      else begin
        edit_data[edits] = tx_data;
        edit_nbytes[edits] = tx_nbytes;
      end
      if (tx_last) fail("tx_last on an edit beat");
      edits++;
    end else if (fire) begin
      int id;
      if (tx_pos == 0) begin
        id = -1;
        for (int k = 0; k < nframes; k++)
          if (!fseen[k] && first_tx[k] < 0) begin
            logic [63:0] exp;
            for (int i = 0; i < 8; i++) exp[8*i +: 8] = wire_byte(k, i);
            if (tx_data === exp) begin id = k; break; end
          end
        if (id < 0) fail($sformatf("unknown frame start %h", tx_data));
        tx_id = id;
        if (id >= 0) begin
          int sent;
          first_tx[id] = cycle;
          first_offer[id] = offer;
          sent = wire_len(id);

          // edit beats of a rewritten frame, none for any other
          if (rewritten(id)) begin
            logic [143:0] data;
            if (edits != 2)
              fail($sformatf("frame %0d rewritten with profile %0d but %0d edit beats", id, fprof[id], edits));
            else if (!take_answer(id, data))
              fail($sformatf("frame %0d: edit beats with no answer of profile %0d", id, fprof[id]));
            else begin
              for (int i = 0; i < 8; i++) begin
                if (edit_data[0][8*i +: 8] !== data[143 - 8*(1 + i) -: 8])
                  fail($sformatf("frame %0d edit beat 0 byte %0d: %h, profile byte %0d %h", id, i,
                                 edit_data[0][8*i +: 8], 1 + i, data[143 - 8*(1 + i) -: 8]));
                if (edit_data[1][8*i +: 8] !== data[143 - 8*(9 + i) -: 8])
                  fail($sformatf("frame %0d edit beat 1 byte %0d: %h, profile byte %0d %h", id, i,
                                 edit_data[1][8*i +: 8], 9 + i, data[143 - 8*(9 + i) -: 8]));
              end
              if (edit_nbytes[0] !== data[139:136])
                fail($sformatf("frame %0d edit beat 0 enables %b, expected %b", id, edit_nbytes[0], data[139:136]));
              if (edit_nbytes[1] !== {2'b00, data[141:140]})
                fail($sformatf("frame %0d edit beat 1 enables %b, expected %b", id, edit_nbytes[1], {2'b00, data[141:140]}));
              if (op_of(data) == 2'd1) sent += 4;
              if (op_of(data) == 2'd2 && ftag[id]) sent -= 4;
              if (op_of(data) == 2'd1 && flen[id] > 1514)
                fail($sformatf("frame %0d of %0d bytes sent with a push", id, flen[id]));
            end
            rewritten_sent++;
          end else if (edits != 0)
            fail($sformatf("frame %0d (punt %0d source %0d control %0d rewrite %0d) sent with %0d edit beats",
                           id, fpunt[id], fsrc[id], fctrl[id], frw[id], edits));
          fsent[id] = sent;

          // the first beat waits for the start threshold like a plain first word
          if (threshold_in[id] >= 0) begin
            if (rewritten(id) && offer - threshold_in[id] < lag_rewritten) lag_rewritten = offer - threshold_in[id];
            if (!rewritten(id) && offer - threshold_in[id] < lag_plain) lag_plain = offer - threshold_in[id];
            if (measure && rewritten(id) && offer - threshold_in[id] > worst_rewritten) worst_rewritten = offer - threshold_in[id];
            if (measure && !rewritten(id) && offer - threshold_in[id] > worst_plain) worst_plain = offer - threshold_in[id];
            if (offer <= threshold_in[id])
              fail($sformatf("frame %0d offered at %0d before its start word came at %0d", id, offer, threshold_in[id]));
          end
        end
        edits = 0;
        offer = -1;
      end
      if (tx_id >= 0) begin
        int wl;
        wl = wire_len(tx_id);
        for (int i = 0; i < 8; i++)
          if (8*tx_pos + i < wl && tx_data[8*i +: 8] !== wire_byte(tx_id, 8*tx_pos + i)) begin
            fail($sformatf("frame %0d wire byte %0d", tx_id, 8*tx_pos + i));
            break;
          end
        if (tx_last != (8*(tx_pos+1) >= wl)) fail($sformatf("frame %0d last flag at word %0d", tx_id, tx_pos));
        if (tx_last && tx_nbytes != 4'(((wl - 1) % 8) + 1)) fail($sformatf("frame %0d nbytes %0d", tx_id, tx_nbytes));
        tx_pos++;
        words_sent[tx_id] = tx_pos;
        if (tx_last) begin
          if (!fexpect[tx_id]) fail($sformatf("frame %0d sent but expected dropped", tx_id));
          fseen[tx_id] = 1;
          sent_order.push_back(tx_id);
          stat_len_expected.push_back(fsent[tx_id]);
          tx_id = -1;
          tx_pos = 0;
        end
      end
    end
    #1;
    if (!tx_port_up) begin
      tx_id = -1;
      tx_pos = 0;
      held_valid = 0;
      edits = 0;
      offer = -1;
      after_edit = 0;
    end
    tx_ready = tx_port_up && $urandom_range(1, 100) <= ready_pct;
  end

  // counters, and the sent length of every frame sent in order
  int st [5];
  int hungry_seen = 0;
  always @(posedge clk) begin
    #1;
    for (int i = 0; i < 5; i++) if (stat[i]) st[i]++;
    if (snk_hungry) hungry_seen++;
    if (stat[0]) begin
      if (stat_len_expected.size() == 0) fail("frame pulse with no frame sent");
      else begin
        int want;
        want = stat_len_expected.pop_front();
        if (stat_len !== LEN_W'(want)) fail($sformatf("stat_len %0d, expected %0d", stat_len, want));
      end
    end
  end

  task automatic idle_wait();
    int quiet;
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      if (in_queue.size() == 0 && in_id < 0 && !tx_valid && !pf_rq_valid && pf_state == 0) quiet++;
      else quiet = 0;
    end
    // with the link down the unit discards frames without a word toward the MAC, so a quiet
    // MAC side does not mean an empty unit
    if (link_up && !pf_rq_idle) fail("pf_rq_idle low with nothing to send");
    if (link_up && fence_busy) fail("fence_busy high with nothing queued");
  endtask

  // fence: ready held low while frames queue, so every frame behind the head is
  // unread when the fence comes
  int marked [$];
  int fence_fall = -1;
  bit fence_watch = 0;
  always @(posedge clk) begin
    #1;
    if (fence_watch && !fence_busy && fence_fall < 0) fence_fall = cycle;
  end

  task automatic fence_test();
    int last, prev, words, fence_at, after [$];
    idle_wait();
    ready_pct = 0;
    marked.delete();
    for (int n = 0; n < 5; n++) marked.push_back(add_frame(800, 1'b0, 1'b0, n % 5, n % 2, $urandom_range(0, 15), 0));
    foreach (marked[k]) in_queue.push_back(marked[k]);
    wait (in_queue.size() == 0 && in_id < 0);
    repeat (20) @(posedge clk);

    #1;
    fence = 1;
    fence_at = cycle;
    @(posedge clk);
    #2;
    fence = 0;
    fence_watch = 1;
    fence_fall = -1;
    if (!fence_busy) fail("fence_busy low in the cycle after the fence");
    repeat (300) @(posedge clk);
    if (fence_fall >= 0) fail($sformatf("fence_busy fell at %0d with the marked frames stalled", fence_fall));

    // frames queued after the fence are not waited for
    for (int n = 0; n < 2; n++) begin
      after.push_back(add_frame(300, 1'b0, 1'b0, n, 1'b0, 0, 0));
      in_queue.push_back(after[n]);
    end
    wait (in_queue.size() == 0 && in_id < 0);
    repeat (20) @(posedge clk);
    ready_pct = 20;
    last = marked[4];
    prev = marked[3];
    words = (flen[prev] + 7) / 8;
    wait (words_sent[prev] >= words - 20);
    #2;
    if (fence_fall >= 0) fail($sformatf("fence_busy fell at %0d before frame %0d was read", fence_fall, last));
    wait (first_tx[last] >= 0);
    repeat (3) @(posedge clk);
    #2;
    if (fence_fall < 0 || fence_fall > first_offer[last] + 3)
      fail($sformatf("fence_busy still high %0d after the last marked frame was offered at %0d", fence_fall, first_offer[last]));
    else
      $display("fence: busy from %0d to %0d, last marked frame offered at %0d", fence_at + 1, fence_fall, first_offer[last]);
    fence_watch = 0;
    ready_pct = 70;
    idle_wait();

    // a fence with nothing queued: high in the cycle after it, then low
    #1;
    fence = 1;
    @(posedge clk);
    #2;
    fence = 0;
    @(posedge clk);
    #2;
    repeat (5) begin
      if (fence_busy) fail("fence_busy high after a fence with nothing queued");
      @(posedge clk);
      #2;
    end
  endtask

  // a unit stuck on a frame is reset, and what it held is no longer expected
  task automatic recover();
    #1 rst = 1;
    in_queue.delete();
    in_id = -1;
    in_cell = 0;
    paired = 0;
    pair_lead = -1;
    tx_id = -1;
    tx_pos = 0;
    edits = 0;
    offer = -1;
    held_valid = 0;
    after_edit = 0;
    repeat (5) @(posedge clk);
    answers.delete();
    stat_len_expected.delete();
    for (int id = 0; id < nframes; id++)
      if (!fseen[id]) fexpect[id] = 0;
    #1 rst = 0;
    repeat (5) @(posedge clk);
  endtask

  task automatic wait_sent(input int id, input int limit);
    for (int k = 0; k < limit && !fseen[id]; k++) @(posedge clk);
  endtask

  // Port 4 frame started on its first cell while the other queue is short of
  // room. The other queue is filled to its room limit with the MAC stalled,
  // and the frame that crosses it is paired with the first cell of the frame
  // under test. Room for a new frame of the kind under test stays up
  // throughout, since it follows that kind's queue alone. The queue sizes
  // (1024 and 512), the room of 40 words and the control credit come from the
  // specification.
  task automatic room_test(input bit control);
    int x, lead, frame, limit_frames;
    string own, other;
    own = control ? "control" : "main";
    other = control ? "main" : "control";
    idle_wait();
    cfg_start_words = 8'd7;
    ready_pct = 100;
    force_open = 1;
    for (int n = 0; n < 12; n++) in_queue.push_back(add_frame(1000, 1'b0, !control, control ? n % 5 : 5, 1'b0, 0, 0));
    wait (in_queue.size() == 0 && in_id < 0);
    force_open = 0;
    idle_wait();

    ready_pct = 0;
    force_open = 1;
    x = add_frame(56, 1'b0, control, 5, 1'b0, 0, 0);
    in_queue.push_back(x);
    repeat (50) @(posedge clk);
    limit_frames = control ? 123 : 59;
    for (int n = 0; n < limit_frames; n++) in_queue.push_back(add_frame(56, 1'b0, !control, control ? n % 5 : 5, 1'b0, 0, 0));
    wait (in_queue.size() == 0 && in_id < 0);
    force_open = 0;
    repeat (20) @(posedge clk);
    #1;
    if (!(control ? room_open_ctrl : room_open))
      fail($sformatf("room for a new %s frame low with 40 words free in the %s queue", own, other));

    lead = add_frame(56, 1'b0, !control, control ? 1 : 5, 1'b0, 0, 0);
    frame = add_frame(control ? 400 : 200, 1'b0, control, control ? 5 : 2, 1'b0, 0, 0);
    pair_lead = lead;
    force_open = 1;
    in_queue.push_back(lead);
    wait (in_id == lead);
    force_open = 0;
    in_queue.push_back(frame);
    wait (in_id == frame && in_cell == 0 || fseen[frame]);
    repeat (20) @(posedge clk);
    #1;
    if (!(control ? room_open_ctrl : room_open))
      fail($sformatf("room for a new %s frame low with the %s queue past its room limit", own, other));

    ready_pct = 100;
    wait_sent(frame, 4000);
    if (!fseen[frame]) begin
      fail($sformatf("%s frame %0d started with its first cell and never ended: %0d of its %0d words sent, its next cell waits for room that only the %s queue lacks",
                     own, frame, words_sent[frame], (flen[frame] + 7) / 8, other));
      recover();
    end else begin
      idle_wait();
      $display("room: %s frame started beside a full %s queue sent whole", own, other);
    end
    ready_pct = 70;
    cfg_start_words = 8'd4;
  endtask

  // Frames of one kind keep entering their queue and leaving while the other
  // queue stays past its room limit. The credit makes the full queue wait:
  // with a share of 0 after three long control frames it stays negative, and
  // with a share of 255 after three long main frames it stays positive.
  task automatic open_test(input bit control);
    int head, first, last, free_words, early, sent, errors0;
    string own, other;
    errors0 = errors;
    own = control ? "control" : "main";
    other = control ? "main" : "control";
    idle_wait();
    cfg_ctrl_share = control ? 8'd255 : 8'd0;
    ready_pct = 100;
    force_open = 1;
    for (int n = 0; n < 3; n++) in_queue.push_back(add_frame(1000, 1'b0, !control, control ? n : 5, 1'b0, 0, 0));
    wait (in_queue.size() == 0 && in_id < 0);
    force_open = 0;
    idle_wait();

    // other queue past its room limit behind a frame of this kind at the head
    ready_pct = 0;
    force_open = 1;
    head = add_frame(400, 1'b0, control, control ? 5 : 1, 1'b0, 0, 0);
    in_queue.push_back(head);
    for (int n = 0; n < (control ? 125 : 61); n++)
      in_queue.push_back(add_frame(56, 1'b0, !control, control ? n % 5 : 5, 1'b0, 0, 0));
    wait (in_queue.size() == 0 && in_id < 0);
    force_open = 0;
    repeat (20) @(posedge clk);
    #1;
    free_words = control ? main_free : ctrl_free;
    if (free_words >= 40) fail($sformatf("open test set up wrongly: %0d words free in the %s queue", free_words, other));
    if (!(control ? room_open_ctrl : room_open))
      fail($sformatf("room for a new %s frame low with %0d words free in the %s queue", own, free_words, other));

    first = nframes;
    for (int n = 0; n < 40; n++)
      in_queue.push_back(add_frame($urandom_range(60, 600), 1'b0, control, control ? 5 : n % 5, 1'b0, 0, 0));
    last = nframes - 1;
    repeat (300) @(posedge clk);
    ready_pct = 50;
    wait_sent(last, 40000);
    sent = 0;
    for (int id = first; id <= last; id++) sent += fseen[id];
    if (!fseen[last]) begin
      fail($sformatf("%s frames kept out of their queue by the full %s queue: %0d of 40 sent", own, other, sent));
      recover();
    end else begin
      early = 0;
      foreach (sent_order[k]) begin
        if (sent_order[k] == last) break;
        if (sent_order[k] > head && sent_order[k] < first) early++;
      end
      if (early != 0) fail($sformatf("%0d frames of the full %s queue sent ahead of %s frames", early, other, own));
      ready_pct = 100;
      idle_wait();
      if (errors == errors0)
        $display("room: 40 %s frames entered and left beside a %s queue with %0d words free", own, other, free_words);
    end
    ready_pct = 70;
    cfg_ctrl_share = 8'd64;
  endtask

  // A frame of 195 words, the longest of the specification, opened on the
  // room flag of its queue in the first cycle of the flag, is written whole
  // with the MAC stalled, so none of its cells finds snk_room low.
  task automatic long_frame_test(input bit control);
    int lead, frame, size, rose, errors0;
    string own;
    errors0 = errors;
    own = control ? "control" : "main";
    size = control ? CTRL_WORDS : MAIN_WORDS;
    idle_wait();
    ready_pct = 0;
    force_open = 1;
    for (int n = 0; n < (size - 32) / 8; n++)
      in_queue.push_back(add_frame(56, 1'b0, control, control ? 5 : n % 5, 1'b0, 0, 0));
    wait (in_queue.size() == 0 && in_id < 0);
    force_open = 0;
    repeat (20) @(posedge clk);

    // drain slowly until the flag rises, then stall again
    ready_pct = 10;
    rose = 0;
    for (int k = 0; k < 20000 && !rose; k++) begin
      @(posedge clk);
      #2;
      if (control ? room_open_ctrl : room_open) begin
        rose = 1;
        ready_pct = 0;
      end
    end
    if (!rose) begin
      fail($sformatf("room for a new %s frame never rose while its queue drained", own));
      ready_pct = 100;
      idle_wait();
      ready_pct = 70;
      return;
    end

    lead = add_frame(56, 1'b0, control, control ? 5 : 3, 1'b0, 0, 0);
    frame = add_frame(1552, 1'b0, control, control ? 5 : 4, 1'b0, 0, 0);
    last_in[frame] = -1;
    pair_lead = lead;
    in_queue.push_back(lead);
    in_queue.push_back(frame);
    for (int k = 0; k < 3000 && last_in[frame] < 0; k++) @(posedge clk);
    if (last_in[frame] < 0)
      fail($sformatf("%s frame of 195 words opened on its room flag waits for room after %0d words", own,
                     in_id == frame ? in_pos : 0));
    ready_pct = 100;
    wait_sent(frame, 20000);
    if (!fseen[frame]) begin
      fail($sformatf("%s frame of 195 words never sent", own));
      recover();
    end else begin
      idle_wait();
      if (errors == errors0)
        $display("room: %s frame of 195 words opened on its room flag written whole with the MAC stalled", own);
    end
    ready_pct = 70;
  endtask

  int a, b, n0, c_main, c_ctrl;
  initial begin
    for (int i = 0; i < 5; i++) st[i] = 0;
    for (int i = 0; i < 256; i++) profile[i] = make_profile(2'($urandom));
    profile[P_ZERO] = '0;
    profile[P_PUSH] = make_profile(2'd1);
    profile[P_POP] = make_profile(2'd2);
    profile[P_MODIFY] = make_profile(2'd3);
    profile[P_NONE] = make_profile(2'd0);
    repeat (5) @(posedge clk);
    #1 rst = 0;
    repeat (5) @(posedge clk);

    // plain and rewritten frames of every tail length, and punts on port 4
    for (int n = 0; n < 120; n++) begin
      a = add($urandom_range(60, 300), PORT == 4 && (n % 3 == 1), 1'b0);
      in_queue.push_back(a);
    end
    for (int n = 0; n < 4; n++) in_queue.push_back(add(1514, PORT == 4 && n == 1, 1'b0));
    idle_wait();

    // room for new frames of each kind on port 4
    if (PORT == 4) begin
      n0 = nframes;
      room_test(1'b1);
      room_test(1'b0);
      open_test(1'b0);
      open_test(1'b1);
      long_frame_test(1'b0);
      long_frame_test(1'b1);

      // the control frames above leave the credit negative, and the later
      // tests expect it at its cap, as after ordinary traffic
      cfg_ctrl_share = 8'd255;
      for (int n = 0; n < 3; n++) in_queue.push_back(add_frame(1000, 1'b0, 1'b0, n, 1'b0, 0, 0));
      idle_wait();
      cfg_ctrl_share = 8'd64;
      for (int id = n0; id < nframes; id++)
        if (fexpect[id] && !fseen[id]) fail($sformatf("frame %0d never sent", id));
      if (st[3] != 0) fail("queue overflow counted");
    end

    // cut-through: a long frame arriving slowly starts on the wire early
    gap_max = 20;
    a = add(1514, 1'b0, 1'b0);
    in_queue.push_back(a);
    idle_wait();
    if (!(first_tx[a] >= 0 && first_tx[a] < last_in[a]))
      fail($sformatf("no cut-through: first out %0d, last in %0d", first_tx[a], last_in[a]));
    else
      $display("cut-through: first word out at %0d, last word in at %0d", first_tx[a] - first_in[a], last_in[a] - first_in[a]);
    if (hungry_seen == 0) fail("hungry never asserted while a frame trickled in");
    gap_max = 2;

    // link down: frames at the head are discarded and counted
    n0 = st[1];
    link_up = 0;
    for (int n = 0; n < 10; n++) begin
      a = add($urandom_range(60, 400), 1'b0, 1'b0);
      fexpect[a] = 0;
      in_queue.push_back(a);
    end
    idle_wait();
    repeat (50) @(posedge clk);
    if (st[1] - n0 != 10) fail($sformatf("link down drops counted %0d, expected 10", st[1] - n0));
    link_up = 1;
    for (int n = 0; n < 5; n++) in_queue.push_back(add($urandom_range(60, 200), 1'b0, 1'b0));
    idle_wait();

    // tx port reset in mid-frame: the frame is cut and counted, the next ones go
    ready_pct = 10;
    a = add(1514, 1'b0, 1'b0);
    fexpect[a] = 0;
    in_queue.push_back(a);
    wait (first_tx[a] >= 0);
    repeat (20) @(posedge clk);
    n0 = st[2];
    tx_port_up = 0;
    repeat (300) @(posedge clk);
    if (st[2] - n0 != 1) fail($sformatf("tx port reset drops counted %0d, expected 1", st[2] - n0));
    tx_port_up = 1;
    ready_pct = 70;
    for (int n = 0; n < 5; n++) in_queue.push_back(add($urandom_range(60, 200), 1'b0, 1'b0));
    idle_wait();

    // control frames pass queued traffic on port 4
    if (PORT == 4) begin
      ready_pct = 15;
      for (int n = 0; n < 8; n++) in_queue.push_back(add(1000, 1'b0, 1'b0));
      repeat (800) @(posedge clk);
      b = add(100, 1'b0, 1'b1);
      frw[b] = 1;
      in_queue.push_back(b);
      idle_wait();
      c_main = 0;
      for (int i = 0; i < sent_order.size(); i++) begin
        if (sent_order[i] == b) break;
        if (sent_order[i] > b - 9 && sent_order[i] < b) c_main++;
      end
      $display("control frame sent after %0d of the 8 queued frames", c_main);
      if (c_main > 3) fail("control frame did not pass queued traffic");
      ready_pct = 70;
    end

    // lengths: a push may not make a frame longer than 1514 bytes, the others pass
    n0 = length_drops;
    in_queue.push_back(add_frame(1514, 0, 0, 0, 1, P_PUSH, 0));
    in_queue.push_back(add_frame(1514, 0, 0, 1, 1, P_PUSH, 1));
    in_queue.push_back(add_frame(1515, 0, 0, 2, 1, P_PUSH, 0));
    in_queue.push_back(add_frame(1518, 0, 0, 3, 1, P_PUSH, 1));
    in_queue.push_back(add_frame(1516, 0, 0, 4, 1, P_PUSH, 0));
    in_queue.push_back(add_frame(1518, 0, 0, 0, 1, P_POP, 1));
    in_queue.push_back(add_frame(1518, 0, 0, 1, 1, P_POP, 0));
    in_queue.push_back(add_frame(1518, 0, 0, 2, 1, P_MODIFY, 1));
    in_queue.push_back(add_frame(1518, 0, 0, 3, 1, P_NONE, 0));
    in_queue.push_back(add_frame(1518, 0, 0, 4, 1, P_ZERO, 0));
    in_queue.push_back(add_frame(1518, 0, 0, 2, 0, P_PUSH, 0));
    in_queue.push_back(add_frame(1518, 0, 0, 5, 1, P_PUSH, 0));
    if (PORT == 4) begin
      in_queue.push_back(add_frame(1518, 1, 0, 1, 1, P_PUSH, 0));
      in_queue.push_back(add_frame(1518, 0, 1, 5, 1, P_PUSH, 0));

      // the control bit alone keeps a frame whole, whatever its source field says
      in_queue.push_back(add_frame(1518, 0, 1, 2, 1, P_PUSH, 0));
      in_queue.push_back(add_frame(100, 0, 1, 3, 1, P_POP, 1));
    end
    for (int n = 0; n < 6; n++) begin
      in_queue.push_back(add_frame(60, 0, 0, n % 5, 1, P_POP, 1));
      in_queue.push_back(add_frame(60, 0, 0, n % 5, 1, P_PUSH, n % 2));
      in_queue.push_back(add_frame(64, 0, 0, n % 5, 1, P_POP, 0));
    end
    idle_wait();
    if (length_drops - n0 != 3) fail("length cases set up wrongly");

    // profiles rewritten while frames use them: each frame carries the answer to its own request
    strict = 1;
    mutate = 1;
    pf_latency_max = 30;
    answers.delete();
    for (int n = 0; n < 150; n++)
      in_queue.push_back(add_frame($urandom_range(60, 600), 0, 0, $urandom_range(0, 4), 1,
                                   $urandom_range(16, 31), $urandom_range(0, 1)));
    idle_wait();
    mutate = 0;
    strict = 0;

    // slow profile answers: nothing starts ahead of its profile
    pf_latency_min = 100;
    pf_latency_max = 400;
    for (int n = 0; n < 30; n++) in_queue.push_back(add($urandom_range(60, 1514), 1'b0, 1'b0));
    idle_wait();
    pf_latency_min = 1;
    pf_latency_max = 6;

    // start threshold: rewritten frames wait for it like plain ones, arriving one at a time
    cfg_start_words = 8'd12;
    gap_min = 20;
    gap_max = 20;
    pf_latency_min = 10;
    pf_latency_max = 10;
    measure = 1;
    repeat (10) @(posedge clk);
    for (int n = 0; n < 24; n++) begin
      in_queue.push_back(add_frame($urandom_range(200, 600), 0, 0, n % 5, n % 2, P_POP, 0));
      idle_wait();
    end
    $display("start threshold: first beat %0d cycles after the start word for plain frames, %0d for rewritten ones",
             lag_plain, lag_rewritten);
    if (lag_rewritten < lag_plain) fail("a rewritten frame started ahead of its threshold");

    // the profile is read with the header, so a frame that reaches its threshold long after
    // its header starts about as soon as a plain one
    $display("start threshold: at most %0d cycles for plain frames, %0d for rewritten ones", worst_plain, worst_rewritten);
    if (worst_rewritten > worst_plain + 6) fail("profile read not issued ahead of the start");
    measure = 0;
    pf_latency_min = 1;
    pf_latency_max = 6;
    cfg_start_words = 8'd4;
    gap_min = 0;
    gap_max = 2;
    repeat (10) @(posedge clk);

    // fence
    fence_test();

    // everything expected was sent, once
    for (int id = 0; id < nframes; id++)
      if (fexpect[id] && !fseen[id]) fail($sformatf("frame %0d never sent", id));
    c_main = 0;
    for (int id = 0; id < nframes; id++) if (fexpect[id]) c_main++;
    if (st[0] != c_main) fail($sformatf("sent count %0d expected %0d", st[0], c_main));
    if (st[3] != 0) fail("queue overflow counted");
    if (st[4] != length_drops) fail($sformatf("length drops counted %0d, expected %0d", st[4], length_drops));
    if (stat_len_expected.size() != 0) fail("frames sent without a frame pulse");
    $display("stats: sent %0d no link %0d port reset %0d overflow %0d length %0d, hungry cycles %0d",
             st[0], st[1], st[2], st[3], st[4], hungry_seen);
    $display("rewrite: %0d frames rewritten, %0d profile requests", rewritten_sent, pf_requests);

    if (errors == 0) $display("TEST PASSED egress PORT=%0d frames=%0d", PORT, nframes);
    else $display("TEST FAILED egress PORT=%0d errors=%0d", PORT, errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL timeout");
    $display("TEST FAILED egress timeout");
    $finish;
  end
endmodule
