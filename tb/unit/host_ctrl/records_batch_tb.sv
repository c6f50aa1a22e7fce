`timescale 1ns / 1ps

// A time-out rewind or an acknowledgement is landed at every cycle around the
// take of a batch, and every batch after it must start where the batch before
// it ended, or at the oldest unacknowledged record after a rewind.
module records_batch_tb;

  import flatey_pkg::*;

  reg clk = 1'b0;
  always #5.556 clk = !clk;

  reg         rst = 1'b1;
  reg         exp_valid = 1'b0;
  reg         session_open = 1'b0;
  reg         ack_valid = 1'b0;
  reg  [15:0] ack_seq = '0;
  reg         tick_us = 1'b0;
  reg         batch_taken = 1'b0;
  wire        rec_avail, age_ready, batch_due, rewound, overrun;
  wire [15:0] batch_seq, batch_plen, base_seq, tail_seq;
  wire [4:0]  batch_count;
  wire [8:0]  held;
  wire [165:0] read_data;

  host_ctrl_records u_records (
    .clk, .rst,
    .exp_valid, .exp_key('0), .exp_mf('0), .exp_packets('0), .exp_bytes('0), .exp_reason(3'd1),
    .age_valid(1'b0), .age_ready, .age_mf('0),
    .rec_avail, .ft_rec_take(1'b0), .ft_rec_return(1'b0), .mf_rec_take(1'b0),
    .session_open, .session_start(1'b0), .ack_valid, .ack_seq, .tick_us,
    .timeout_us(16'd0), .hold_us(16'd0),
    .batch_due, .batch_seq, .batch_count, .batch_plen, .batch_taken, .rewound,
    .read_slot(8'd0), .read_row(1'b0), .read_data,
    .base_seq, .tail_seq, .held, .overrun
  );

  integer checks = 0, failures = 0, scenario_failures = 0;

  // only the first failure of a scenario is shown, since a wrong start repeats
  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (scenario_failures++ == 0)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // host control takes a due batch while allowed, reading the sequence and
  // count in the cycle it raises batch_taken, as the unit does
  reg         allow_take = 1'b0;
  reg         take_once = 1'b0;
  reg         have_batch = 1'b0;
  reg         rewind_seen = 1'b0;
  reg  [15:0] last_end = '0;
  integer     batches = 0;
  string      scenario;

  always @(posedge clk) begin
    batch_taken <= 1'b0;
    if (rewound)
      rewind_seen <= 1'b1;
    if (batch_due && !batch_taken && (allow_take || take_once)) begin
      batch_taken <= 1'b1;
      take_once   <= 1'b0;
      batches     <= batches + 1;
      check(batch_count != 0 && 16'(tail_seq - batch_seq) < 16'h8000 && 16'(tail_seq - batch_seq) >= 16'(batch_count),
            $sformatf("%s: batch %0d+%0d runs past the last record committed, %0d", scenario,
                      batch_seq, batch_count, tail_seq - 16'd1));
      if (have_batch)
        check(batch_seq == last_end || (rewind_seen && batch_seq == base_seq),
              $sformatf("%s: batch starts at %0d, the batch before ended at %0d and the oldest held is %0d",
                        scenario, batch_seq, last_end, base_seq));
      have_batch  <= 1'b1;
      rewind_seen <= 1'b0;
      last_end    <= batch_seq + 16'(batch_count);
    end
  end

  task automatic cycles(input integer n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic start;
    rst = 1'b1;
    allow_take = 1'b0;
    take_once = 1'b0;
    have_batch = 1'b0;
    rewind_seen = 1'b0;
    session_open = 1'b0;
    scenario_failures = 0;
    cycles(3);
    rst = 1'b0;
    session_open = 1'b1;
    cycles(2);
  endtask

  task automatic commit(input integer n);
    repeat (n) begin
      exp_valid = 1'b1;
      cycles(1);
      exp_valid = 1'b0;
      cycles(3);
    end
    cycles(4);
  endtask

  task automatic rewind_now;
    tick_us = 1'b1;
    cycles(1);
    tick_us = 1'b0;
  endtask

  task automatic ack_now(input logic [15:0] acked);
    ack_valid = 1'b1;
    ack_seq = acked;
    cycles(1);
    ack_valid = 1'b0;
  endtask

  // the take happens at the first edge after the call; the event lands
  // offset cycles later (or earlier, for a negative offset)
  task automatic take_with(input bit is_ack, input integer offset, input logic [15:0] acked);
    wait (batch_due);
    cycles(1);
    if (offset < 0) begin
      if (is_ack) ack_now(acked); else rewind_now;
      cycles(-offset - 1);
      take_once = 1'b1;
      cycles(1);
    end else begin
      take_once = 1'b1;
      cycles(offset);
      if (is_ack) ack_now(acked); else rewind_now;
    end
  endtask

  task automatic finish_sending;
    allow_take = 1'b1;
    cycles(200);
    check(!batch_due && last_end == tail_seq,
          $sformatf("%s: sending ended at %0d with %0d records held", scenario, last_end, tail_seq));
  endtask

  initial begin
    // A rewind lands around the take of a second batch of two, behind three
    // unacknowledged records. An acknowledgement of all five sent before a
    // rewind lands around the take of the batch that sends them again with
    // three more.
    for (int ack = 0; ack < 2; ack++)
      for (int offset = -3; offset <= 3; offset++) begin
        string kind;
        kind = ack ? "acknowledgement" : "rewind";
        scenario = $sformatf("%s at take %0d", kind, offset);
        start;
        commit(ack ? 5 : 3);
        take_once = 1'b1;
        cycles(20);
        if (ack) begin
          rewind_now;
          cycles(4);
          commit(3);
        end else begin
          commit(2);
        end
        take_with(1'(ack), offset, 16'd4);
        finish_sending;
      end

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
