`timescale 1ns / 1ps

// The front table and the megaflow engine are stood in for by two takers that
// register a take decided on rec_avail, as both units do, and the ageing notices
// by a taker on age_ready. Credits come back through returns only, at random
// rates that keep the buffer near full. Every take must find a free entry.
module records_credit_tb;

  import flatey_pkg::*;

  localparam int DEPTH  = 256;
  localparam int CYCLES = 200000;

  reg clk = 1'b0;
  always #5.556 clk = !clk;

  reg         rst = 1'b1;
  reg         ft_rec_take = 1'b0;
  reg         mf_rec_take = 1'b0;
  reg         ft_rec_return = 1'b0;
  reg         age_valid = 1'b0;
  wire        rec_avail, age_ready, batch_due, rewound, overrun;
  wire [15:0] batch_seq, batch_plen, base_seq, tail_seq;
  wire [4:0]  batch_count;
  wire [8:0]  held;
  wire [165:0] read_data;

  host_ctrl_records u_records (
    .clk, .rst,
    .exp_valid(1'b0), .exp_key('0), .exp_mf('0), .exp_packets('0), .exp_bytes('0), .exp_reason(3'd1),
    .age_valid, .age_ready, .age_mf('0),
    .rec_avail, .ft_rec_take, .ft_rec_return, .mf_rec_take,
    .session_open(1'b0), .session_start(1'b0), .ack_valid(1'b0), .ack_seq('0), .tick_us(1'b0),
    .timeout_us(16'd0), .hold_us(16'd0),
    .batch_due, .batch_seq, .batch_count, .batch_plen, .batch_taken(1'b0), .rewound,
    .read_slot(8'd0), .read_row(1'b0), .read_data,
    .base_seq, .tail_seq, .held, .overrun
  );

  integer checks = 0, failures = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 10)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // takers
  integer want_rate = 0, age_rate = 0, return_rate = 0;
  integer in_use = 0, lowest_free = DEPTH, takes = 0, notices = 0, full_refusals = 0;
  integer cycle = 0;
  integer decided [$];
  bit     running = 1'b0;
  bit     notice_seen;

  always @(posedge clk) begin
    bit ft_take, mf_take, notice;

    cycle++;
    ft_take = running && rec_avail && $urandom_range(99) < want_rate;
    mf_take = running && rec_avail && $urandom_range(99) < want_rate;
    notice  = age_valid && age_ready;
    ft_rec_take <= ft_take;
    mf_rec_take <= mf_take;
    age_valid   <= running && $urandom_range(99) < age_rate;

    // a take decided in this cycle holds its entry from now on
    for (int k = 0; k < int'(ft_take) + int'(mf_take) + int'(notice); k++) begin
      decided.push_back(cycle);
      in_use++;
      takes++;
    end
    notices += int'(notice);
    check(in_use <= DEPTH, $sformatf("record credit taken with no free entry, %0d held", in_use));
    if (DEPTH - in_use < lowest_free)
      lowest_free = DEPTH - in_use;
    if (running && !rec_avail && in_use >= DEPTH - 5)
      full_refusals++;

    // a credit comes back no sooner than the cycle after its take is seen
    ft_rec_return <= 1'b0;
    if (decided.size() > 0 && decided[0] + 1 < cycle && $urandom_range(99) < return_rate) begin
      void'(decided.pop_front());
      in_use--;
      ft_rec_return <= 1'b1;
    end

    check(u_records.free <= 10'(DEPTH), $sformatf("free count wrapped to %0d", u_records.free));
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // both takers and the notices at every rate, the returns slower or faster
    running = 1'b1;
    for (int block = 0; block < CYCLES / 400; block++) begin
      want_rate   = (block % 3 == 0) ? 100 : 20 + $urandom_range(80);
      age_rate    = (block % 5 == 0) ? 100 : $urandom_range(60);
      return_rate = (block % 4 == 0) ? 0 : $urandom_range(100);
      repeat (400) @(posedge clk);
    end

    // from a few entries above the notice's threshold, both takers and the
    // notices fill the buffer at once
    for (int round = 0; round < 2000; round++) begin
      want_rate   = 0;
      age_rate    = 0;
      return_rate = 100;
      while (in_use > DEPTH - 8 - round % 12)
        @(posedge clk);
      return_rate = 0;
      repeat (8 + round % 3) @(posedge clk);
      want_rate = 100;
      repeat (round % 7) @(posedge clk);
      age_rate = 100;
      repeat (30) @(posedge clk);
    end
    running = 1'b0;

    // every credit back, each counted once
    return_rate = 100;
    while (decided.size() > 0)
      @(posedge clk);
    repeat (10) @(posedge clk);
    check(u_records.free == 10'(DEPTH), $sformatf("%0d credits free after all returned", u_records.free));
    check(rec_avail, "rec_avail high with the buffer empty");
    @(posedge clk);
    notice_seen = age_ready;
    @(posedge clk);
    check(notice_seen || age_ready, "age_ready high with the buffer empty");
    check(lowest_free == 0, $sformatf("the last entry was never taken, %0d left at least", lowest_free));
    check(full_refusals > 1000, $sformatf("%0d refusals near full", full_refusals));
    $display("%0d takes, %0d notices, %0d refusals near full, lowest free %0d",
             takes, notices, full_refusals, lowest_free);

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
