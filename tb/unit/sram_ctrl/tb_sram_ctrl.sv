`timescale 1ps / 1ps

module tb_sram_ctrl;

  localparam int ENTRIES = 64;
  localparam int BOARD   = 500;
  localparam int T_OUT   = 4000;

  // clk_sram_rd trails clk_sram by 5.25 ns, as set in clock_gen
  logic clk_core = 1'b0;
  logic clk_sram = 1'b0;
  logic clk_sram_rd = 1'b0;

  always #5556 clk_core = !clk_core;
  always #4000 clk_sram = !clk_sram;
  always @(clk_sram) clk_sram_rd <= #5250 clk_sram;

  logic rst_core = 1'b1;
  logic rst_sram = 1'b1;

  logic        sr_valid = 1'b0;
  logic        sr_ready;
  logic [15:0] sr_entry = '0;
  logic [3:0]  sr_tag = '0;
  logic        sp_valid;
  logic [3:0]  sp_tag;
  logic [1:0]  sp_beat;
  logic [71:0] sp_data;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [15:0] wr_entry = '0;
  logic [1:0]  wr_beat = '0;
  logic [71:0] wr_data = '0;
  logic        wack_valid;
  logic [15:0] wack_entry;
  logic        sram_up;

  wire         sram_clk;
  wire  [18:0] sram_a;
  wire  [35:0] dq_fpga;
  wire  [35:0] dq_sram;
  wire  [3:0]  sram_bw_n;
  wire         sram_we_n;
  wire         sram_ce_n;
  wire         sram_oe_n;
  wire         sram_adv_ld_n;
  wire         sram_cen_n;

  sram_ctrl dut (
    .clk_core, .rst_core,
    .sr_valid, .sr_ready, .sr_entry, .sr_tag,
    .sp_valid, .sp_tag, .sp_beat, .sp_data,
    .wr_valid, .wr_ready, .wr_entry, .wr_beat, .wr_data,
    .wack_valid, .wack_entry, .sram_up,
    .clk_sram, .clk_sram_rd, .rst_sram,
    .sram_clk, .sram_a, .sram_dq(dq_fpga), .sram_bw_n, .sram_we_n, .sram_ce_n,
    .sram_oe_n, .sram_adv_ld_n, .sram_cen_n
  );

  // board: FPGA output delay and trace on the way out, trace on the way back
  // transport delays, since the pulses are shorter than the delays
  logic        clk_at_sram, we_at_sram, ce_at_sram, oe_at_sram, adv_at_sram, cen_at_sram;
  logic [18:0] a_at_sram;
  logic [3:0]  bw_at_sram;
  logic [35:0] dq_from_fpga;
  logic        fpga_drives = 1'b0;
  wire         sram_drives;

  always @(sram_clk)      clk_at_sram  <= #(T_OUT + BOARD) sram_clk;
  always @(sram_a)        a_at_sram    <= #(T_OUT + BOARD) sram_a;
  always @(sram_bw_n)     bw_at_sram   <= #(T_OUT + BOARD) sram_bw_n;
  always @(sram_we_n)     we_at_sram   <= #(T_OUT + BOARD) sram_we_n;
  always @(sram_ce_n)     ce_at_sram   <= #(T_OUT + BOARD) sram_ce_n;
  always @(sram_oe_n)     oe_at_sram   <= #(T_OUT + BOARD) sram_oe_n;
  always @(sram_adv_ld_n) adv_at_sram  <= #(T_OUT + BOARD) sram_adv_ld_n;
  always @(sram_cen_n)    cen_at_sram  <= #(T_OUT + BOARD) sram_cen_n;
  always @(dut.u_io.dq_out)      dq_from_fpga <= #(T_OUT + BOARD) dut.u_io.dq_out;
  always @(dut.u_io.write_drive) fpga_drives  <= #(T_OUT + BOARD) dut.u_io.write_drive;

  assign dq_sram = fpga_drives ? dq_from_fpga : 36'hz;

  logic [35:0] dq_back = 36'hz;
  always @(sram_drives or dq_sram) dq_back <= #(BOARD) (sram_drives ? dq_sram : 36'hz);
  assign dq_fpga = dq_back;

  int violations;
  int sram_reads;
  int sram_writes;
  int min_turnaround;

  sram_model u_sram (
    .clk (clk_at_sram), .a (a_at_sram), .dq (dq_sram), .dq_in (dq_from_fpga),
    .bw_n (bw_at_sram), .we_n (we_at_sram), .ce_n (ce_at_sram), .oe_n (oe_at_sram),
    .adv_ld_n (adv_at_sram), .cen_n (cen_at_sram), .driving (sram_drives),
    .violations (violations), .reads (sram_reads), .writes (sram_writes),
    .min_turnaround (min_turnaround)
  );

  // bus contention: the FPGA driver may switch up to 3 ns after its flop
  int contention = 0;
  logic fpga_drive_wide = 1'b0;
  always @(fpga_drives)
    fpga_drive_wide <= #(fpga_drives ? 0 : 3000) fpga_drives;
  always @(posedge (fpga_drive_wide && sram_drives)) begin
    $display("%t error: bus contention", $time);
    contention++;
  end

  // shadow of the entries: written content, and whether a write is open
  logic [71:0] shadow [ENTRIES][4];
  logic [71:0] pending [ENTRIES][4];
  bit          known   [ENTRIES];
  bit          writing [ENTRIES];
  int errors = 0;
  int probes_done = 0;
  int acks = 0;
  time ack_latency_max = 0;
  time write_start [ENTRIES];

  function automatic logic [71:0] random72();
    return {$urandom, $urandom, $urandom} & {8'hff, 64'hffff_ffff_ffff_ffff};
  endfunction

  // write port: four beats of one entry
  task automatic write_entry(input int entry);
    for (int b = 0; b < 4; b++)
      pending[entry][b] = random72();
    writing[entry] = 1'b1;
    write_start[entry] = $time;
    for (int b = 0; b < 4; b++) begin
      @(posedge clk_core);
      wr_valid <= 1'b1;
      wr_entry <= 16'(entry);
      wr_beat  <= 2'(b);
      wr_data  <= pending[entry][b];
      do @(posedge clk_core); while (!wr_ready);
      wr_valid <= 1'b0;
    end
  endtask

  always @(posedge clk_core) begin
    if (wack_valid) begin
      int entry;
      entry = int'(wack_entry);
      if (!writing[entry]) begin
        $display("%t error: acknowledgement for entry %0d with no write open", $time, entry);
        errors++;
      end else begin
        // the whole entry must be in the SRAM when it is acknowledged
        for (int w = 0; w < 8; w++)
          if (u_sram.mem[8 * entry + w] !== (w[0] ? pending[entry][w / 2][71:36] : pending[entry][w / 2][35:0])) begin
            $display("%t error: entry %0d acknowledged before word %0d was written", $time, entry, w);
            errors++;
          end
        for (int b = 0; b < 4; b++)
          shadow[entry][b] = pending[entry][b];
        known[entry] = 1'b1;
        writing[entry] = 1'b0;
        acks++;
        if ($time - write_start[entry] > ack_latency_max)
          ack_latency_max = $time - write_start[entry];
      end
    end
  end

  // probe port: one entry per tag in flight
  bit          tag_busy  [16];
  int          tag_entry [16];
  int          tag_beat  [16];

  task automatic probe(input int entry);
    int tag;
    tag = -1;
    while (tag < 0) begin
      for (int t = 0; t < 16; t++)
        if (!tag_busy[t] && tag < 0)
          tag = t;
      if (tag < 0)
        @(posedge clk_core);
    end
    tag_busy[tag]  = 1'b1;
    tag_entry[tag] = entry;
    tag_beat[tag]  = 0;
    @(posedge clk_core);
    sr_valid <= 1'b1;
    sr_entry <= 16'(entry);
    sr_tag   <= 4'(tag);
    // A request still offered when sram_up falls or the core is reset is
    // dropped, and its tag is freed with the others, because sram_up now
    // falls a cycle after the request FIFO enters reset.
    do @(posedge clk_core); while (!sr_ready && !rst_core && sram_up);
    sr_valid <= 1'b0;
  endtask

  always @(posedge clk_core) begin
    if (sp_valid) begin
      int entry;
      entry = tag_entry[sp_tag];
      if (!tag_busy[sp_tag]) begin
        $display("%t error: response for idle tag %0d", $time, sp_tag);
        errors++;
      end else if (int'(sp_beat) != tag_beat[sp_tag]) begin
        $display("%t error: tag %0d beat %0d, expected %0d", $time, sp_tag, sp_beat, tag_beat[sp_tag]);
        errors++;
      end else if (known[entry] && sp_data !== shadow[entry][sp_beat]) begin
        $display("%t error: entry %0d beat %0d read %h, expected %h", $time, entry, sp_beat, sp_data, shadow[entry][sp_beat]);
        errors++;
      end
      tag_beat[sp_tag]++;
      if (tag_beat[sp_tag] == 4) begin
        tag_busy[sp_tag] = 1'b0;
        probes_done++;
      end
    end
  end

  // an SRAM or core reset drops every request in flight
  task automatic forget_in_flight();
    for (int t = 0; t < 16; t++)
      tag_busy[t] = 1'b0;
  endtask

  // a second write of an open entry would make two acknowledgements for one flag
  task automatic write_closed_entry();
    int entry;
    do entry = $urandom % ENTRIES; while (writing[entry]);
    write_entry(entry);
  endtask

  task automatic rewrite_open();
    for (int e = 0; e < ENTRIES; e++)
      if (writing[e])
        write_entry(e);
  endtask

  // probe an entry that is written and not being rewritten
  task automatic probe_known();
    int entry;
    do entry = $urandom % ENTRIES; while (!known[entry] || writing[entry]);
    probe(entry);
  endtask

  int probes_sent = 0;
  int probe_mark;
  realtime time_mark;
  bit probing = 1'b0;

  initial begin
    forever begin
      @(posedge clk_core);
      if (probing && sram_up) begin
        probe_known();
        probes_sent++;
      end
    end
  end

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_sram_ctrl.vcd");
      $dumpvars(0, tb_sram_ctrl);
    end
    #50ns;
    rst_core = 1'b0;
    #30ns;
    @(posedge clk_sram);
    rst_sram <= 1'b0;

    // first request in the first cycle sram_up is seen
    wait (sram_up);
    for (int e = 0; e < ENTRIES; e++)
      write_entry(e);
    #3us;
    if (acks != ENTRIES) begin
      $display("error: %0d of %0d writes acknowledged", acks, ENTRIES);
      errors++;
    end

    // probes alone, then probes with writes in between
    probing = 1'b1;
    #2us;
    probe_mark = probes_done;
    #20us;
    $display("probes alone: %0.2f million entries a second", (probes_done - probe_mark) / 20.0);
    probe_mark = probes_done;
    time_mark  = $realtime;
    ack_latency_max = 0;
    for (int n = 0; n < 40; n++) begin
      write_closed_entry();
      #($urandom % 2000 * 1ns);
    end
    $display("probes with writes: %0.2f million entries a second, longest acknowledgement %0.0f ns",
             (probes_done - probe_mark) / (($realtime - time_mark) / 1.0e6), ack_latency_max / 1000.0);
    #10us;

    // SRAM reset in the middle of the traffic: content is kept and open
    // writes are issued again
    rst_sram <= 1'b1;
    wait (!sram_up);
    probing = 1'b0;
    #200ns;
    forget_in_flight();
    @(posedge clk_sram);
    rst_sram <= 1'b0;
    wait (sram_up);
    probing = 1'b1;
    rewrite_open();
    #10us;

    // core reset in the middle of the traffic
    rst_core <= 1'b1;
    probing = 1'b0;
    #100ns;
    forget_in_flight();
    @(posedge clk_core);
    rst_core <= 1'b0;
    wait (sram_up);
    probing = 1'b1;
    rewrite_open();
    for (int n = 0; n < 10; n++)
      write_closed_entry();
    #10us;
    probing = 1'b0;
    #2us;

    if (violations != 0 || contention != 0)
      errors++;
    if (min_turnaround != 2) begin
      $display("error: shortest read to write turnaround %0d idle cycles, expected 2", min_turnaround);
      errors++;
    end
    for (int t = 0; t < 16; t++)
      if (tag_busy[t]) begin
        $display("error: tag %0d never completed", t);
        errors++;
      end
    for (int e = 0; e < ENTRIES; e++)
      if (writing[e]) begin
        $display("error: entry %0d never acknowledged", e);
        errors++;
      end
    $display("sram: %0d probes, %0d writes acknowledged, longest acknowledgement %0.0f ns, %0d SRAM reads, %0d SRAM writes, turnaround %0d",
             probes_done, acks, ack_latency_max / 1000.0, sram_reads, sram_writes, min_turnaround);
    if (errors == 0)
      $display("PASS sram_ctrl");
    else
      $display("FAIL sram_ctrl, %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL sram_ctrl, time-out");
    $finish;
  end

endmodule
