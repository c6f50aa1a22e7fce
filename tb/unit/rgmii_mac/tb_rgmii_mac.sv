`timescale 1ps / 1ps

module tb_rgmii_mac;

  parameter int MAX_LEN = 1518;
  localparam int MAX_FRAMES = 256;

  // clocks
  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_tx90 = 1'b0;

  always #5556 clk_core = !clk_core;
  always #4000 clk_tx   = !clk_tx;
  always @(clk_tx) clk_tx90 <= #2000 clk_tx;

  logic       rst_core    = 1'b1;
  logic       rst_tx      = 1'b1;
  logic       rst_tx_port = 1'b1;
  logic       rst_rx_port = 1'b1;
  logic [1:0] speed       = 2'd2;

  // loopback with a fault injector on rxd[0], and RX_ER or false carrier on rx_ctl and rxd
  logic       rgmii_txc;
  logic       rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       corrupt = 1'b0;
  logic       ctl_flip = 1'b0;
  logic       carrier_data = 1'b0;
  logic [3:0] carrier_rxd = 4'he;
  logic       rx_clk_div16;

  logic        rx_valid;
  logic        rx_ready = 1'b1;
  logic [63:0] rx_data;
  logic        rx_last;
  logic [3:0]  rx_nbytes;
  logic [1:0]  rx_status;
  logic        rx_lost;
  logic        tx_valid = 1'b0;
  logic        tx_ready;
  logic [63:0] tx_data = '0;
  logic        tx_last = 1'b0;
  logic [3:0]  tx_nbytes = '0;
  logic        tx_edit = 1'b0;
  logic        tx_port_up;

  rgmii_mac #(.PORT(0), .MAX_LEN(MAX_LEN)) dut (
    .rgmii_rxc    (rgmii_txc),
    .rgmii_rx_ctl (rgmii_tx_ctl ^ ctl_flip),
    .rgmii_rxd    (carrier_data ? carrier_rxd : rgmii_txd ^ {3'b000, corrupt}),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .clk_tx       (clk_tx),
    .clk_tx90     (clk_tx90),
    .rst_tx       (rst_tx),
    .rst_tx_port  (rst_tx_port),
    .rst_rx_port  (rst_rx_port),
    .speed        (speed),
    .rx_clk_div16 (rx_clk_div16),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .rx_last      (rx_last),
    .rx_nbytes    (rx_nbytes),
    .rx_status    (rx_status),
    .rx_lost      (rx_lost),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_data      (tx_data),
    .tx_last      (tx_last),
    .tx_nbytes    (tx_nbytes),
    .tx_edit      (tx_edit),
    .tx_port_up   (tx_port_up)
  );

  // expected frames: length sent, status, and whether only a prefix is checked
  int exp_len    [MAX_FRAMES];
  int exp_id     [MAX_FRAMES];
  int exp_status [MAX_FRAMES];
  int exp_head = 0;
  int exp_tail = 0;
  int errors   = 0;
  int received = 0;
  int next_id  = 0;
  int stall_percent = 0;
  bit count_only = 0;
  int kept = 0;
  int lost = 0;

  function automatic logic [7:0] frame_byte(input int id, input int index);
    return 8'((id * 37) ^ (index * 13) ^ (index >> 8));
  endfunction

  // core-side sender
  task automatic send_frame(input int length, input int status);
    int id;
    int words;
    id = next_id;
    next_id++;
    exp_len[exp_tail % MAX_FRAMES]    = length;
    exp_id[exp_tail % MAX_FRAMES]     = id;
    exp_status[exp_tail % MAX_FRAMES] = status;
    exp_tail++;
    words = (length + 7) / 8;
    for (int w = 0; w < words; w++) begin
      @(posedge clk_core);
      tx_valid <= 1'b1;
      for (int b = 0; b < 8; b++)
        tx_data[8 * b +: 8] <= (8 * w + b < length) ? frame_byte(id, 8 * w + b) : 8'hxx;
      tx_last   <= (w == words - 1);
      tx_nbytes <= (w == words - 1) ? 4'(length - 8 * w) : 4'd8;
      do @(posedge clk_core); while (!tx_ready);
      tx_valid <= 1'b0;
    end
  endtask

  // receive checker
  int rx_bytes = 0;
  int rx_frame_errors = 0;

  always @(posedge clk_core) begin
    if (stall_percent != 0)
      rx_ready <= ($urandom % 100) >= stall_percent;
  end

  always @(posedge clk_core) begin
    if (rx_valid && rx_ready && rx_lost) begin
      if (!count_only || !rx_last) begin
        $display("%t error: lost frame report outside an overflow", $time);
        errors++;
      end
      lost++;
    end else if (rx_valid && rx_ready && count_only) begin
      if (rx_last) begin
        if (rx_status != 2'd0 && rx_status != 2'd3) begin
          $display("%t error: status %0d in an overflow", $time, rx_status);
          errors++;
        end
        kept++;
      end
    end else if (rx_valid && rx_ready) begin
      int slot;
      int expect_bytes;
      slot = exp_head % MAX_FRAMES;
      if (exp_head == exp_tail) begin
        $display("%t error: unexpected receive word", $time);
        errors++;
      end else begin
        expect_bytes = (exp_len[slot] < 60) ? 60 : exp_len[slot];
        for (int b = 0; b < (rx_last ? int'(rx_nbytes) : 8); b++) begin
          logic [7:0] want;
          want = (rx_bytes < exp_len[slot]) ? frame_byte(exp_id[slot], rx_bytes) : 8'h00;
          // a truncated frame carries garbage in its last word
          if (exp_status[slot] != 1 && !(rx_last && exp_status[slot] == 3) && rx_bytes < expect_bytes && rx_data[8 * b +: 8] !== want)
            rx_frame_errors++;
          rx_bytes++;
        end
        if (rx_last) begin
          if (rx_status != 2'(exp_status[slot])) begin
            $display("%t error: frame %0d status %0d, expected %0d", $time, exp_id[slot], rx_status, exp_status[slot]);
            errors++;
          end
          if (exp_status[slot] == 0 && rx_bytes != expect_bytes) begin
            $display("%t error: frame %0d length %0d, expected %0d", $time, exp_id[slot], rx_bytes, expect_bytes);
            errors++;
          end
          if (rx_frame_errors != 0) begin
            $display("%t error: frame %0d has %0d wrong bytes", $time, exp_id[slot], rx_frame_errors);
            errors++;
          end
          rx_bytes = 0;
          rx_frame_errors = 0;
          exp_head++;
          received++;
        end
      end
    end
  end

  // line checks: gap and TXC shape
  int idle_slots = 0;
  int frames_seen = 0;
  int min_gap = 1000;

  always @(posedge rgmii_txc) begin
    if (!rgmii_tx_ctl) begin
      idle_slots++;
    end else begin
      if (idle_slots != 0 && frames_seen != 0 && idle_slots < min_gap)
        min_gap = idle_slots;
      if (idle_slots != 0)
        frames_seen++;
      idle_slots = 0;
    end
  end

  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime high_min = 1e12;
  realtime high_max = 0;
  realtime period_min = 1e12;
  realtime period_max = 0;
  logic    shape_reset = 1'b0;

  always @(posedge rgmii_txc) begin
    if (!shape_reset && last_rise != 0) begin
      if ($realtime - last_rise < period_min) period_min = $realtime - last_rise;
      if ($realtime - last_rise > period_max) period_max = $realtime - last_rise;
    end
    last_rise = $realtime;
  end

  always @(negedge rgmii_txc) begin
    if (!shape_reset && last_rise != 0) begin
      if ($realtime - last_rise < high_min) high_min = $realtime - last_rise;
      if ($realtime - last_rise > high_max) high_max = $realtime - last_rise;
    end
    last_fall = $realtime;
  end

  // data to TXC margins at the pins
  realtime last_data_change = 0;
  realtime last_txc_edge = 0;
  realtime setup_min = 1e12;
  realtime hold_min = 1e12;

  always @(rgmii_txd or rgmii_tx_ctl) begin
    if (!shape_reset && $realtime - last_txc_edge < hold_min)
      hold_min = $realtime - last_txc_edge;
    last_data_change = $realtime;
  end

  always @(rgmii_txc) begin
    if (!shape_reset && $realtime - last_data_change < setup_min)
      setup_min = $realtime - last_data_change;
    last_txc_edge = $realtime;
  end

  task automatic wait_drained(input int timeout_us);
    int waited;
    waited = 0;
    while (exp_head != exp_tail && waited < timeout_us) begin
      #1us;
      waited++;
    end
    if (exp_head != exp_tail) begin
      $display("%t error: %0d frames not received", $time, exp_tail - exp_head);
      errors++;
      exp_head = exp_tail;
    end
  endtask

  task automatic start_count();
    count_only = 1;
    kept       = 0;
    lost       = 0;
  endtask

  // every frame sent in an overflow comes back or is reported lost
  task automatic check_overflow(input string name, input int sent);
    if (kept + lost != sent || lost == 0) begin
      $display("error: %s of %0d frames gave %0d frames and %0d lost reports", name, sent, kept, lost);
      errors++;
    end
    $display("%s: %0d frames sent, %0d received, %0d reported lost", name, sent, kept, lost);
    count_only = 0;
    exp_head   = exp_tail;
  endtask

  // a receive port reset some time into a frame
  task automatic cut_by_rx_reset(input int length, input realtime after);
    fork
      send_frame(length, 3);
      begin
        wait (rgmii_tx_ctl);
        #after;
        rst_rx_port <= 1'b1;
        #300ns;
        rst_rx_port <= 1'b0;
      end
    join
  endtask

  task automatic restart_ports(input logic [1:0] new_speed);
    rst_tx_port <= 1'b1;
    rst_rx_port <= 1'b1;
    #200ns;
    speed <= new_speed;
    #200ns;
    @(posedge clk_tx);
    rst_tx_port <= 1'b0;
    #100ns;
    rst_rx_port <= 1'b0;
    wait (tx_port_up);
    #2us;
    idle_slots  = 0;
    frames_seen = 0;
    min_gap     = 1000;
    period_min  = 1e12;
    period_max  = 0;
    high_min    = 1e12;
    high_max    = 0;
    setup_min   = 1e12;
    hold_min    = 1e12;
  endtask

  int rx_error_bytes [4] = '{0, 3, 7, 48};

  // From a rising edge of the receive clock, RX_CTL is inverted for the falling-edge sample
  // of each clock. In a frame that keeps RX_DV and sets RX_ER, and between frames it makes
  // false carrier, for which rxd carries E on the rising edge and 0 on the falling edge at
  // 1000 Mb/s, and E at 10 and 100 Mb/s.
  task automatic flip_falling_samples(input int clocks, input bit carrier);
    realtime quarter;
    quarter = speed == 2'd2 ? 2ns : speed == 2'd1 ? 10ns : 100ns;
    repeat (clocks) begin
      #quarter;
      ctl_flip = 1'b1;
      carrier_rxd = speed == 2'd2 ? 4'h0 : 4'he;
      carrier_data = carrier;
      @(negedge rgmii_txc);
      #quarter;
      ctl_flip = 1'b0;
      carrier_rxd = 4'he;
      @(posedge rgmii_txc);
    end
    #quarter carrier_data = 1'b0;
  endtask

  // byte 0 is the first preamble byte and byte 7 the SFD; a byte takes two clocks at 10 and 100 Mb/s
  task automatic rx_error_at(input int index);
    int per_byte;
    int clocks;
    per_byte = speed == 2'd2 ? 1 : 2;
    clocks = 0;
    while (clocks <= per_byte * index) begin
      @(posedge rgmii_txc);
      if (rgmii_tx_ctl)
        clocks++;
    end
    flip_falling_samples(per_byte, 1'b0);
  endtask

  // false carrier starting two bytes into the gap after a frame
  task automatic false_carrier_after_frame(input int bytes);
    int per_byte;
    per_byte = speed == 2'd2 ? 1 : 2;
    wait (rgmii_tx_ctl);
    @(negedge rgmii_tx_ctl);
    repeat (2 * per_byte) @(posedge rgmii_txc);
    flip_falling_samples(bytes * per_byte, 1'b1);
  endtask

  // RX_ER beside RX_DV on any byte from the first preamble byte on is an fcs error
  task automatic rx_error_checks(input string name);
    int errors_before;
    errors_before = errors;
    foreach (rx_error_bytes[i]) begin
      fork
        send_frame(80, 1);
        rx_error_at(rx_error_bytes[i]);
      join
      wait_drained(100);
    end
    send_frame(80, 0);
    wait_drained(100);
    fork
      begin
        send_frame(80, 0);
        send_frame(80, 0);
      end
      false_carrier_after_frame(4);
    join
    wait_drained(100);
    $display("%s: RX_ER on bytes 0, 3, 7 (SFD) and 48, false carrier between frames, %0d errors", name,
             errors - errors_before);
  endtask

  task automatic check_line(input string name, input int gap_slots, input realtime period, input realtime high,
                            input realtime margin);
    if (min_gap < gap_slots) begin
      $display("error: %s minimum gap %0d clocks, expected at least %0d", name, min_gap, gap_slots);
      errors++;
    end
    if (period_min < period - 1 || period_max > period + 1 || high_min < high - 1 || high_max > high + 1) begin
      $display("error: %s TXC period %0.0f..%0.0f ps high %0.0f..%0.0f ps", name, period_min, period_max, high_min, high_max);
      errors++;
    end
    if (setup_min < margin || hold_min < margin) begin
      $display("error: %s data to TXC setup %0.0f ps hold %0.0f ps, expected %0.0f ps", name, setup_min, hold_min, margin);
      errors++;
    end
    $display("%s: gap %0d clocks, TXC period %0.0f ps, high %0.0f ps, setup %0.0f ps, hold %0.0f ps, %0d frames checked",
             name, min_gap, period_min, high_min, setup_min, hold_min, received);
  endtask

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_rgmii_mac.vcd");
      $dumpvars(0, tb_rgmii_mac);
    end

    #100ns;
    rst_core <= 1'b0;
    @(posedge clk_tx);
    rst_tx <= 1'b0;

    // 1000 Mb/s: lengths around the word and padding edges
    restart_ports(2'd2);
    for (int length = 1; length <= 70; length++)
      send_frame(length, 0);
    send_frame(MAX_LEN, 0);
    send_frame(MAX_LEN - 1, 0);
    wait_drained(100);

    // stalls on the ingress side
    stall_percent = 60;
    for (int n = 0; n < 20; n++)
      send_frame(60 + (n * 97) % 1400, 0);
    wait_drained(200);
    stall_percent = 0;
    rx_ready <= 1'b1;

    // fcs error: one bit flipped on the line
    fork
      send_frame(200, 1);
      begin
        wait (rgmii_tx_ctl);
        #500ns;
        @(negedge rgmii_txc);
        corrupt <= 1'b1;
        @(negedge rgmii_txc);
        corrupt <= 1'b0;
      end
    join
    send_frame(100, 0);
    wait_drained(50);

    // length error: one byte over the longest frame, fcs not counted
    send_frame(MAX_LEN + 1, 2);
    send_frame(64, 0);
    wait_drained(50);

    rx_error_checks("1000 Mb/s");

    // fifo overflow while the ingress is stalled
    rx_ready <= 1'b0;
    #1us;
    send_frame(1000, 0);
    send_frame(1000, 0);
    send_frame(1000, 3);
    #30us;
    rx_ready <= 1'b1;
    send_frame(300, 0);
    wait_drained(100);

    // Minimum frames while the ingress is stalled: the fifo takes about 30,
    // and every frame that stores no word must come back as a lost report.
    start_count();
    rx_ready <= 1'b0;
    #1us;
    for (int n = 0; n < 80; n++)
      send_frame(60, 0);
    #60us;
    rx_ready <= 1'b1;
    #20us;
    check_overflow("overflow", 80);

    // the count survives a stalled reader for longer than one report
    start_count();
    stall_percent = 96;
    for (int n = 0; n < 200; n++)
      send_frame(60 + n % 9, 0);
    #150us;
    stall_percent = 0;
    rx_ready <= 1'b1;
    #40us;
    check_overflow("stalled overflow", 200);

    // receive port reset in the middle of a frame
    cut_by_rx_reset(1500, 6us);
    #20us;
    send_frame(80, 0);
    wait_drained(50);

    // A frame cut in its preamble has stored nothing and must still come
    // back truncated. The second cut comes while the first preamble byte is
    // between the input cells and the frame state.
    cut_by_rx_reset(200, 40ns);
    #20us;
    cut_by_rx_reset(200, 24ns);
    #20us;
    send_frame(80, 0);
    wait_drained(50);

    // the same cut behind a full fifo, which is drained before the RX MAC
    // runs again, so the frame still comes back truncated
    start_count();
    rx_ready <= 1'b0;
    #1us;
    for (int n = 0; n < 40; n++)
      send_frame(60, 0);
    #30us;
    cut_by_rx_reset(200, 40ns);
    #20us;
    rx_ready <= 1'b1;
    #20us;
    check_overflow("cut in an overflow", 41);

    // receive reset with two whole frames waiting behind a stalled reader:
    // they still arrive, and the cut frame ends truncated
    rx_ready <= 1'b0;
    #1us;
    send_frame(200, 0);
    send_frame(300, 0);
    #6us;
    cut_by_rx_reset(1500, 6us);
    #2us;
    rx_ready <= 1'b1;
    #20us;
    send_frame(80, 0);
    wait_drained(50);
    check_line("1000 Mb/s", 12, 8000, 4000, 2000);

    // A core reset while a frame leaves empties the TX FIFO. The cut frame
    // may leave with an error, and the next frame sent after the reset must
    // leave whole, with nothing of the flushed frames in front of it.
    if ($test$plusargs("core_reset_cut")) begin
      fork
        send_frame(1500, 1);
        begin
          wait (rgmii_tx_ctl);
          #2us;
          rst_core <= 1'b1;
        end
      join_any
      disable fork;
      tx_valid <= 1'b0;
      #300ns;
      rst_core <= 1'b0;
      #20us;
      // the core side forgets the frame that the reset cut
      exp_head = exp_tail;
      rx_bytes = 0;
      rx_frame_errors = 0;
      send_frame(90, 0);
      wait_drained(50);
    end

    // 100 Mb/s
    restart_ports(2'd1);
    for (int length = 55; length <= 66; length++)
      send_frame(length, 0);
    send_frame(MAX_LEN, 0);
    wait_drained(400);
    rx_error_checks("100 Mb/s");
    check_line("100 Mb/s", 24, 40000, 20000, 10000);

    // 10 Mb/s
    restart_ports(2'd0);
    send_frame(60, 0);
    send_frame(61, 0);
    send_frame(13, 0);
    wait_drained(600);
    fork
      send_frame(120, 1);
      begin
        wait (rgmii_tx_ctl);
        #40us;
        @(negedge rgmii_txc);
        corrupt <= 1'b1;
        @(negedge rgmii_txc);
        corrupt <= 1'b0;
      end
    join
    wait_drained(600);
    check_line("10 Mb/s", 24, 400000, 200000, 94000);

    if (errors == 0)
      $display("PASS rgmii_mac loopback, longest frame %0d bytes, %0d frames", MAX_LEN, received);
    else
      $display("FAIL rgmii_mac loopback, %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL rgmii_mac loopback, time-out");
    $finish;
  end

endmodule
