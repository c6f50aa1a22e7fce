`timescale 1ns/1ps
module tb_profile_table;
  logic clk = 0, rst = 1;
  always #5 clk = ~clk;

  logic            wr_valid = 0, wr_ready;
  logic [7:0]      wr_index = 0;
  logic [143:0]    wr_data = 0;
  logic [5:0]      rq_valid = 0;
  logic [5:0][7:0] rq_index = '0;
  logic [4:0]      rq_idle = '0;
  logic [5:0]      rd_valid;
  logic            rd_word;
  logic [71:0]     rd_data;
  logic            clear_busy;

  profile_table dut (.*);

  int errors = 0, now = 0;
  // every kind of failure is shown at least once
  int shown [string];
  task automatic fail(input string msg);
    string kind;
    errors++;
    kind = "";
    foreach (msg[i])
      if (msg[i] < "0" || msg[i] > "9") kind = {kind, msg.substr(i, i)};
    if (errors < 40 || (!shown.exists(kind) && shown.num() < 200)) $display("FAIL %0d: %s", now, msg);
    shown[kind] = 1;
  endtask

  // every version of a profile with the edge of the write handshake that made it
  typedef struct {
    logic [143:0] data;
    int           start;
  } version_t;
  version_t versions [256][$];

  function automatic logic [143:0] random_profile();
    logic [143:0] data;
    for (int i = 0; i < 18; i++) data[8*i +: 8] = 8'($urandom);
    return data;
  endfunction

  // byte 0 bits 7:6 and byte 17 may be kept as written or stored as zero
  function automatic bit same(input logic [143:0] got, input logic [143:0] want);
    logic [143:0] care;
    care = {2'b00, {134{1'b1}}, 8'h00};
    if (((got ^ want) & care) != '0) return 0;
    if (got[143:142] != want[143:142] && got[143:142] != 2'b00) return 0;
    if (got[7:0] != want[7:0] && got[7:0] != 8'h00) return 0;
    return 1;
  endfunction

  // a read first seen at edge rise and answered at edge t0 may return any version
  // that still stood at rise and was written before t0, whole
  int old_answers = 0, new_answers = 0;
  task automatic check_answer(input int r, input logic [7:0] index, input int rise, input int t0,
                              input logic [143:0] got);
    int n;
    bit ok;
    n = versions[index].size();
    ok = 0;
    for (int k = 0; k < n; k++) begin
      int stop;
      stop = k + 1 < n ? versions[index][k + 1].start : 32'h7fffffff;
      if (versions[index][k].start < t0 && stop >= rise && same(got, versions[index][k].data)) begin
        ok = 1;
        if (k + 1 < n) old_answers++;
        else new_answers++;
      end
    end
    if (!ok) begin
      bit word0, word1;
      word0 = 0;
      word1 = 0;
      for (int k = 0; k < n; k++) begin
        if (same({got[143:72], versions[index][k].data[71:0]}, versions[index][k].data)) word0 = 1;
        if (same({versions[index][k].data[143:72], got[71:0]}, versions[index][k].data)) word1 = 1;
      end
      if (word0 && word1)
        fail($sformatf("requester %0d index %0d: answer mixes two versions: %h", r, index, got));
      else
        fail($sformatf("requester %0d index %0d raised at %0d: answer %h is no version standing then (newest %h)",
                       r, index, rise, got, versions[index][n - 1].data));
    end
  endtask

  task automatic zero_all(input int start);
    for (int i = 0; i < 256; i++) begin
      versions[i].delete();
      versions[i].push_back('{data: '0, start: start});
    end
  endtask

  // requesters: 0 free, 1 waiting, 2 answered and still holding the request
  int         state [6], hold [6], gap [6], rise [6], answer_start [6], answered [6];
  logic [7:0] answer_index [6];
  logic [71:0] first_word [6];
  bit         auto_request [6], trigger [6];
  logic [7:0] trigger_index [6];
  int         gap_max = 3, hold_max = 0, index_lo = 0, index_hi = 255;
  int         order [$];
  int         previous_first = -1;

  // round robin: answers of requester j while requester i waits
  bit rr_check = 0;
  int passes [6][6];

  // writer
  bit         write_auto = 0, write_pending = 0;
  int         write_gap_min = 1, write_gap_max = 2, write_lo = 0, write_hi = 255, write_gap = 0;
  int         last_handshake = -10, writes_done = 0;
  logic [7:0] pending_index;
  logic [143:0] pending_data;

  // resets requested by the phases, and the accesses made in the first cycle after them
  int  reset_left = 0;
  bit  access_after_reset = 0;
  logic [7:0] after_reset_index;
  logic [143:0] after_reset_data;
  bit  rst_q = 1;
  int  released = -1;
  bit  arm_reset = 0, armed = 0;
  int  arm_delay = 0, arm_count = 0, arm_length = 2;

  always @(posedge clk) begin
    int first;
    now++;

    // outputs while in reset
    if (rst_q && (rd_valid != '0 || wr_ready)) fail("rd_valid or wr_ready high in reset");
    if (wr_ready && clear_busy && !rst_q) fail("wr_ready during the clear pass");

    // write handshakes
    if (wr_valid && wr_ready && !rst) begin
      if (now == last_handshake + 1) fail("write accepted in two consecutive cycles");
      versions[wr_index].push_back('{data: wr_data, start: now});
      last_handshake = now;
      writes_done++;
      write_pending = 0;
      if (arm_reset) begin
        arm_reset = 0;
        armed = 1;
        arm_count = arm_delay;
      end
    end
    if (now == last_handshake + 1 && wr_ready) fail("wr_ready high in the cycle after a write was accepted");

    // answers
    if (!$onehot0(rd_valid)) fail($sformatf("rd_valid %b names more than one requester", rd_valid));
    // a reset may cut an answer between its words
    if (previous_first >= 0 && !rst && !(rd_valid[previous_first] && rd_word))
      fail($sformatf("requester %0d: word 1 did not follow word 0", previous_first));
    first = -1;
    for (int r = 0; r < 6; r++) begin
      if (!rd_valid[r]) continue;
      if (!rd_word) begin
        first = r;
        if (state[r] != 1) begin
          fail($sformatf("requester %0d answered with no request waiting (read twice?)", r));
          continue;
        end
        first_word[r] = rd_data;
        answer_index[r] = rq_index[r];
        answer_start[r] = now;
        answered[r]++;
        order.push_back(r);
        for (int i = 0; i < 6; i++)
          if (state[i] == 1 && now - rise[i] >= 8) passes[i][r]++;
        if (rr_check && r < 5)
          for (int i = 0; i < 5; i++)
            if (i != r && state[i] == 1 && now - rise[i] >= 8 && passes[i][r] >= 2)
              fail($sformatf("requester %0d answered twice while %0d waited since %0d", r, i, rise[i]));
        state[r] = 2;
        hold[r] = $urandom_range(0, hold_max);
      end else if (previous_first == r) begin
        check_answer(r, answer_index[r], rise[r], answer_start[r], {first_word[r], rd_data});
      end else
        fail($sformatf("requester %0d: word 1 without word 0", r));
    end
    previous_first = first;
    for (int r = 0; r < 6; r++)
      if (state[r] == 1 && now - rise[r] == 4000) fail($sformatf("requester %0d not answered in 4000 cycles", r));

    if (rst) begin
      zero_all(now);
      for (int r = 0; r < 6; r++) state[r] = 0;
      previous_first = -1;
      write_pending = 0;
    end
    rst_q = rst;

    #1;

    // reset and the accesses of its first cycle
    if (armed) begin
      if (arm_count == 0) begin
        armed = 0;
        reset_left = arm_length;
        write_auto = 0;
        for (int r = 0; r < 6; r++) auto_request[r] = 0;
      end else
        arm_count--;
    end
    if (reset_left > 0) begin
      rst = 1;
      reset_left--;
      if (reset_left == 0) begin
        rst = 0;
        released = now + 1;
        if (access_after_reset) begin
          trigger[0] = 1;
          trigger_index[0] = after_reset_index;
          trigger[5] = 1;
          trigger_index[5] = after_reset_index;
          write_pending = 1;
          pending_index = after_reset_index;
          pending_data = after_reset_data;
          access_after_reset = 0;
        end
      end
    end

    // requesters
    for (int r = 0; r < 6; r++) begin
      case (state[r])
        0: begin
          rq_valid[r] = 0;
          if (rst) ;
          else if (trigger[r] || (auto_request[r] && gap[r] == 0)) begin
            state[r] = 1;
            rq_valid[r] = 1;
            rq_index[r] = trigger[r] ? trigger_index[r] : 8'($urandom_range(index_lo, index_hi));
            rise[r] = now + 1;
            trigger[r] = 0;
            for (int j = 0; j < 6; j++) passes[r][j] = 0;
          end else if (gap[r] > 0)
            gap[r]--;
        end
        2: begin
          if (hold[r] > 0)
            hold[r]--;
          else begin
            rq_valid[r] = 0;
            state[r] = 0;
            gap[r] = $urandom_range(0, gap_max);
          end
        end
        default: ;
      endcase
    end

    // writer
    if (!write_pending && write_auto && !rst) begin
      if (write_gap > 0)
        write_gap--;
      else begin
        write_pending = 1;
        pending_index = 8'($urandom_range(write_lo, write_hi));
        pending_data = random_profile();
        write_gap = $urandom_range(write_gap_min, write_gap_max);
      end
    end
    wr_valid = write_pending;
    if (write_pending) begin
      wr_index = pending_index;
      wr_data = pending_data;
    end else begin
      wr_index = 8'($urandom);
      wr_data = random_profile();
    end
  end

  function automatic bit idle_all();
    for (int r = 0; r < 6; r++)
      if (state[r] != 0 || trigger[r]) return 0;
    return 1;
  endfunction

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      if (rq_valid == '0 && !wr_valid && idle_all()) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic write_profile(input logic [7:0] index, input logic [143:0] data);
    @(posedge clk);
    #2;
    pending_index = index;
    pending_data = data;
    write_pending = 1;
    wait (!write_pending);
  endtask

  // requester r % 6 reads index r, six at a time
  task automatic read_all();
    for (int base = 0; base < 256; base += 6) begin
      @(posedge clk);
      #2;
      for (int r = 0; r < 6; r++)
        if (base + r < 256) begin
          trigger[r] = 1;
          trigger_index[r] = 8'(base + r);
        end
      wait_quiet();
    end
  endtask

  task automatic clear_pass(input string name);
    int length;
    wait (released >= 0);
    @(posedge clk);
    #2;
    while ((now < released + 2 || clear_busy) && now - released < 5000) begin
      @(posedge clk);
      #2;
    end
    length = now - released + 1;
    $display("clear pass %s: %0d cycles", name, length);
    if (length < 512 || length > 520) fail($sformatf("clear pass %s took %0d cycles, expected 512", name, length));
  endtask

  // a burst raised in one cycle: idle egress units first, host control last
  int bursts = 0;
  task automatic burst(input logic [5:0] mask, input logic [4:0] idle);
    int count, position [6];
    string seen;
    @(posedge clk);
    #2;
    rq_idle = idle;
    repeat (3) @(posedge clk);
    #2;
    order.delete();
    for (int r = 0; r < 6; r++)
      if (mask[r]) begin
        trigger[r] = 1;
        trigger_index[r] = 8'($urandom);
      end
    count = $countones(mask);
    for (int n = 0; n < 200 && order.size() < count; n++) @(posedge clk);
    if (order.size() != count) begin
      fail($sformatf("burst %b: %0d of %0d answered", mask, order.size(), count));
      return;
    end
    seen = "";
    for (int k = 0; k < count; k++) begin
      position[order[k]] = k;
      seen = {seen, $sformatf(" %0d", order[k])};
    end
    for (int a = 0; a < 6; a++)
      for (int b = 0; b < 6; b++) begin
        if (!mask[a] || !mask[b] || a == b) continue;
        if (a < 5 && b < 5 && idle[a] && !idle[b] && position[a] > position[b])
          fail($sformatf("burst %b idle %b: busy %0d answered before idle %0d (order%s)", mask, idle, b, a, seen));
        if (a < 5 && b == 5 && position[a] > position[b])
          fail($sformatf("burst %b idle %b: host control answered before %0d (order%s)", mask, idle, a, seen));
      end
    bursts++;
    wait_quiet();
  endtask

  initial begin
    int start, total, low, high;
    logic [7:0] index;
    logic [143:0] data;
    for (int r = 0; r < 6; r++) begin
      state[r] = 0;
      answered[r] = 0;
      gap[r] = 0;
      trigger[r] = 0;
      auto_request[r] = 0;
    end
    zero_all(0);

    // first reset: clear pass, then every profile reads zero
    reset_left = 6;
    clear_pass("after power-up");
    read_all();

    // write every profile and read it back
    for (int i = 0; i < 256; i++) write_profile(8'(i), random_profile());
    read_all();
    $display("loaded and read back 256 profiles");

    // idle egress units first, then the others, host control last
    for (int n = 0; n < 80; n++) begin
      logic [5:0] mask;
      mask = 6'($urandom);
      if ($countones(mask) < 2) mask = 6'b111111;
      burst(mask, 5'($urandom));
    end
    burst(6'b111111, 5'b00000);
    burst(6'b111111, 5'b10000);
    burst(6'b111111, 5'b00001);
    $display("priority: %0d bursts", bursts);

    // round robin among busy egress units that request again at once
    rq_idle = '0;
    gap_max = 0;
    hold_max = 0;
    rr_check = 1;
    for (int r = 0; r < 6; r++) answered[r] = 0;
    for (int r = 0; r < 5; r++) auto_request[r] = 1;
    start = now;
    repeat (3000) @(posedge clk);
    for (int r = 0; r < 5; r++) auto_request[r] = 0;
    wait_quiet();
    total = 0;
    low = answered[0];
    high = answered[0];
    for (int r = 0; r < 5; r++) begin
      total += answered[r];
      if (answered[r] < low) low = answered[r];
      if (answered[r] > high) high = answered[r];
    end
    $display("round robin, back to back: %0d reads in %0d cycles, %0d to %0d a requester", total, now - start, low, high);
    if (high - low > 1) fail($sformatf("round robin uneven: %0d to %0d reads a requester", low, high));
    if (total < 1300) fail($sformatf("read port slow: %0d profiles in 3000 cycles, expected near 1500", total));

    // round robin with gaps and requests held after their answer
    gap_max = 4;
    hold_max = 3;
    for (int r = 0; r < 5; r++) auto_request[r] = 1;
    repeat (4000) @(posedge clk);
    for (int r = 0; r < 5; r++) auto_request[r] = 0;
    wait_quiet();
    rr_check = 0;

    // hammer four profiles with writes while every requester reads them
    old_answers = 0;
    new_answers = 0;
    index_lo = 0;
    index_hi = 3;
    write_lo = 0;
    write_hi = 3;
    write_gap_max = 4;
    gap_max = 30;
    hold_max = 2;
    start = writes_done;
    write_auto = 1;
    for (int r = 0; r < 6; r++) auto_request[r] = 1;
    for (int n = 0; n < 100; n++) begin
      @(posedge clk);
      #2 rq_idle = 5'($urandom);
      repeat ($urandom_range(20, 300)) @(posedge clk);
    end
    write_auto = 0;
    for (int r = 0; r < 6; r++) auto_request[r] = 0;
    wait_quiet();
    $display("hammer: %0d writes, %0d answers of the newest version, %0d of an older one",
             writes_done - start, new_answers, old_answers);
    if (writes_done - start < 2000) fail("hammer made too few writes");

    // reset in mid-traffic, a few cycles after a write was accepted, with a read and a write
    // of one index in the first cycle after it
    index_lo = 0;
    index_hi = 255;
    write_lo = 0;
    write_hi = 255;
    for (int n = 0; n < 4; n++) begin
      write_auto = 1;
      for (int r = 0; r < 6; r++) auto_request[r] = 1;
      repeat ($urandom_range(100, 400)) @(posedge clk);
      #2;
      index = 8'($urandom);
      data = random_profile();
      after_reset_index = index;
      after_reset_data = data;
      access_after_reset = 1;
      released = -1;
      arm_delay = n;
      arm_length = 2 + n;
      arm_reset = 1;
      clear_pass($sformatf("after reset %0d", n));
      wait_quiet();
      read_all();
      if (!same(versions[index][versions[index].size() - 1].data, data))
        fail("write made in the first cycle after a reset was lost");
    end

    if (errors == 0) $display("TEST PASSED profile_table");
    else $display("TEST FAILED profile_table errors=%0d", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL timeout");
    $display("TEST FAILED profile_table timeout");
    $finish;
  end
endmodule
