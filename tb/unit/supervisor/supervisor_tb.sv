`timescale 1ns / 1ps

module supervisor_tb;

  reg clk_ref = 1'b0;
  reg clk_core = 1'b0;
  reg clk_tx = 1'b0;
  reg clk_sram = 1'b0;

  always #20.000 clk_ref  = !clk_ref;
  always #5.556  clk_core = !clk_core;
  always #4.000  clk_tx   = !clk_tx;
  always #4.001  clk_sram = !clk_sram;

  reg        por_n = 1'b0;
  reg        pll_a_lock = 1'b0;
  reg        pll_b_lock = 1'b0;
  reg  [4:0] rx_div = 5'd0;
  wire       rst_core, rst_sram, rst_tx;
  wire [4:0] rst_tx_port, rst_rx_port;
  wire [9:0] port_speed;
  wire [4:0] link_up;
  reg        br_req = 1'b0;
  reg        br_we = 1'b0;
  reg [15:0] br_addr = 16'd0;
  reg [31:0] br_wdata = 32'd0;
  wire       br_ack;
  wire [31:0] br_rdata;
  wire [4:0] phy_reset_n;
  wire [1:0] mdc;
  wire [1:0] mdio;
  wire       flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n, reboot_n;
  reg  [4:0] phy_link = 5'b11111;

  supervisor #(.PHY_RESET_CYCLES(64)) dut (
    .clk_ref, .por_n, .pll_a_lock, .pll_b_lock, .clk_core, .clk_sram,
    .rst_core, .rst_sram, .rst_tx, .rst_tx_port, .rst_rx_port,
    .rx_clk_div16(rx_div), .port_speed, .link_up,
    .br_req, .br_we, .br_addr, .br_wdata, .br_ack, .br_rdata,
    .phy_reset_n, .mdc, .mdio, .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n,
    .flash_hold_n, .reboot_n
  );

  bridge_hold_probe u_bridge_probe (
    .clk(clk_ref), .rst(dut.rst_ref), .access(dut.reg_access),
    .live({br_we, br_addr, br_wdata}), .held({dut.bus_we, dut.bus_addr, dut.bus_wdata}));

  phy_model #(.FIRST(0), .COUNT(2)) phy_left (.mdc(mdc[0]), .mdio(mdio[0]), .link(phy_link[1:0]));
  phy_model #(.FIRST(2), .COUNT(3)) phy_top  (.mdc(mdc[1]), .mdio(mdio[1]), .link(phy_link[4:2]));
  flash_model flash (.sck(dut.u_flash.u_usrmclk.pin), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  integer failures = 0;
  integer checks = 0;

  task automatic check(input bit ok, input string what);
    checks = checks + 1;
    if (!ok) begin
      failures = failures + 1;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // receive clocks: half period of the divide-by-16 in ns, 0 stops it
  real half [5];
  genvar p;
  for (p = 0; p < 5; p = p + 1) begin : g_rx
    initial begin
      rx_div[p] = 1'b0;
      forever begin
        if (half[p] == 0.0)
          #100;
        else
          #(half[p]) rx_div[p] = !rx_div[p];
      end
    end
  end

  localparam real H1000 = 64.0;
  localparam real H100  = 320.0;
  localparam real H10   = 3200.0;

  // bridge master in clk_core, as host control drives it
  reg [1:0] ack_sync = 2'b00;
  always @(posedge clk_core) ack_sync <= {ack_sync[0], br_ack};

  task automatic bridge(input bit write, input [15:0] addr, input [31:0] wdata, output [31:0] rdata);
    @(posedge clk_core);
    br_we    <= write;
    br_addr  <= addr;
    br_wdata <= wdata;
    br_req   <= 1'b1;
    while (!ack_sync[1]) @(posedge clk_core);
    rdata = br_rdata;
    br_req <= 1'b0;
    while (ack_sync[1]) @(posedge clk_core);
  endtask

  reg [31:0] value;

  task automatic mdio_command(input bit bus, input bit write, input [4:0] phy, input [4:0] register,
                              input [15:0] data, output [15:0] result);
    reg [31:0] status;
    bridge(1, 16'h8018, {4'd0, bus, write, phy, register, data}, status);
    status = 32'h8000_0000;
    while (status[31]) bridge(0, 16'h8018, 0, status);
    result = status[15:0];
  endtask

  task automatic flash_wait(output [31:0] status);
    status = 32'h8000_0000;
    while (status[31]) bridge(0, 16'h8020, 0, status);
  endtask

  time t_start, t_release;
  reg [15:0] mdio_value;
  integer writes_before;
  integer i;
  reg [31:0] status;

  initial begin
    half[0] = 0.0; half[1] = 0.0; half[2] = 0.0; half[3] = 0.0; half[4] = 0.0;

    // power-on: every reset asserted
    #500;
    check(rst_core && rst_sram && rst_tx && &rst_tx_port && &rst_rx_port, "all resets asserted at power-on");
    por_n = 1'b1;
    #2000;
    check(rst_core && rst_sram && rst_tx, "resets held while the PLLs are unlocked");
    pll_b_lock = 1'b1;
    #500;
    check(!rst_core && rst_sram && rst_tx, "core released with PLL B alone");
    pll_a_lock = 1'b1;
    #500;
    check(!rst_sram && !rst_tx, "SRAM and TX released with PLL A");
    check(&rst_tx_port && &rst_rx_port, "ports held until their receive clocks lock");

    // PLL A unlock resets TX and SRAM only
    pll_a_lock = 1'b0;
    #100;
    check(rst_tx && rst_sram && !rst_core, "PLL A unlock resets TX and SRAM only");
    pll_a_lock = 1'b1;
    #500;
    check(!rst_tx && !rst_sram, "TX and SRAM released after relock");

    // core reset through the register
    bridge(1, 16'h8004, 32'd1, value);
    #20;
    check(rst_core, "core reset register asserts rst_core");
    #2000;
    check(!rst_core, "core reset released after its hold");

    // receive clock monitors: lock after at least 1 ms of a stable rate
    half[0] = H1000;
    half[1] = H10;
    half[2] = H100;
    t_start = $time;
    wait (!rst_rx_port[0]);
    t_release = $time;
    check(t_release - t_start >= 1_000_000 && t_release - t_start < 1_500_000, "port 0 locks in 1 to 1.5 ms");
    wait (!rst_rx_port[1] && !rst_rx_port[2]);
    #1000;
    check(port_speed[1:0] == 2'd2 && port_speed[3:2] == 2'd0 && port_speed[5:4] == 2'd1, "speeds measured");
    #2000;
    check(!rst_tx_port[0] && !rst_tx_port[1] && !rst_tx_port[2], "TX sides of locked ports released");
    check(rst_rx_port[3] && rst_rx_port[4], "ports without a clock stay in reset");

    // stopping clock: reset within the silence limit, others untouched
    half[0] = 0.0;
    t_start = $time;
    wait (rst_rx_port[0]);
    check($time - t_start < 25_000, "stopped clock detected within 25 us");
    check(!rst_rx_port[1] && !rst_rx_port[2], "other ports unaffected by a stopped clock");
    check(!rst_tx_port[0], "a stopped clock alone keeps the TX side");

    // clock returns at another rate: TX side reset once, new speed
    half[0] = H100;
    fork
      begin
        wait (rst_tx_port[0]);
      end
      begin
        #1_600_000;
      end
    join_any
    disable fork;
    check(rst_tx_port[0], "rate change resets the TX side");
    wait (!rst_rx_port[0]);
    #1000;
    check(port_speed[1:0] == 2'd1, "new speed after the rate change");
    check(!rst_tx_port[1] && !rst_rx_port[1] && !rst_rx_port[2], "other ports unaffected by the rate change");

    // a rate change while locked drops the lock at the next window
    half[2] = H10;
    t_start = $time;
    wait (rst_rx_port[2]);
    check($time - t_start < 400_000, "rate change unlocks within two windows");
    wait (!rst_rx_port[2]);
    check(port_speed[5:4] == 2'd0, "port 2 relocked at 10 Mb/s");

    // MDIO: write and read back on both buses
    wait (phy_reset_n == 5'b11111);
    mdio_command(0, 1, 5'd1, 5'd4, 16'h01E1, mdio_value);
    check(phy_left.last_phy == 5'd1 && phy_left.last_reg == 5'd4 && phy_left.last_value == 16'h01E1,
          "MDIO write frame on bus 0");
    mdio_command(0, 0, 5'd1, 5'd4, 16'h0000, mdio_value);
    check(mdio_value == 16'h01E1, "MDIO read returns the written value");
    phy_link[3] = 1'b0;
    mdio_command(1, 0, 5'd3, 5'd1, 16'h0000, mdio_value);
    check(mdio_value == 16'h7949, "MDIO read of status on bus 1");
    check(phy_left.errors == 0 && phy_top.errors == 0, "no malformed MDIO frames");

    // port control: autonegotiation writes registers 4, 9 and 0
    writes_before = phy_top.writes;
    bridge(1, 16'h8014, {14'd0, 2'd0, 6'd0, 2'd1, 5'd0, 3'd4}, value);
    status = 32'h8000_0000;
    while (status[31]) bridge(0, 16'h8014, 0, status);
    check(phy_top.writes == writes_before + 3, "port command makes three MDIO writes");
    check(phy_top.regs[2*32 + 4] == 16'h01E1 && phy_top.regs[2*32 + 9] == 16'h0300
          && phy_top.regs[2*32 + 0] == 16'h1200, "autonegotiation registers of port 4");

    // power down port 1: RX and TX held, port 0 untouched
    bridge(1, 16'h8014, {14'd0, 2'd0, 6'd0, 2'd0, 5'd0, 3'd1}, value);
    status = 32'h8000_0000;
    while (status[31]) bridge(0, 16'h8014, 0, status);
    check(rst_rx_port[1] && rst_tx_port[1] && !link_up[1], "power-down holds port 1 in reset");
    check(phy_left.regs[1*32 + 0] == 16'h1800, "power-down bit written");
    check(!rst_rx_port[0], "port 0 unaffected by power-down of port 1");

    // a port command holds a locked port's RX and TX sides until it locks again
    bridge(1, 16'h8014, {14'd0, 2'd2, 6'd0, 2'd2, 5'd0, 3'd2}, value);
    status = 32'h8000_0000;
    while (status[31]) bridge(0, 16'h8014, 0, status);
    check(rst_tx_port[2] && rst_rx_port[2] && !link_up[2], "port command holds port 2 until it locks again");

    // link polling
    #2_000_000;
    check(link_up[0] && !link_up[3], "link_up follows clock lock and PHY link");

    // flash: golden region refused, field region accepted
    bridge(1, 16'h801C, 32'h0010_0000, value);
    bridge(1, 16'h8020, 32'h0000_0000, value);
    bridge(0, 16'h8020, 0, status);
    check(status[30] && !status[31], "erase inside the golden image refused");
    check(flash.erases == 0, "no erase reached the flash");
    bridge(1, 16'h801C, 32'h0041_0000, value);
    bridge(1, 16'h8020, 32'h0000_0000, value);
    flash_wait(status);
    check(!status[30] && flash.erases == 1 && flash.last_erase == 24'h41_0000, "field block erased");

    bridge(1, 16'h8024, 32'd0, value);
    for (i = 0; i < 4; i = i + 1)
      bridge(1, 16'h8028, 32'hA0B0C0D0 + i, value);
    bridge(1, 16'h801C, 32'h003F_FF00, value);
    bridge(1, 16'h8020, {15'd0, 9'd15, 6'd0, 2'd1}, value);
    bridge(0, 16'h8020, 0, status);
    check(status[30] && flash.programs == 0, "program of the last golden page refused");
    bridge(1, 16'h801C, 32'h0041_0010, value);
    bridge(1, 16'h8020, {15'd0, 9'd15, 6'd0, 2'd1}, value);
    flash_wait(status);
    check(!status[30] && flash.programs == 1, "field page programmed");
    check(flash.golden_writes == 0, "golden image never written");

    bridge(1, 16'h801C, 32'h0041_0010, value);
    bridge(1, 16'h8020, {15'd0, 9'd15, 6'd0, 2'd2}, value);
    flash_wait(status);
    bridge(1, 16'h8024, 32'd0, value);
    for (i = 0; i < 4; i = i + 1) begin
      bridge(0, 16'h8028, 0, value);
      check(value == 32'hA0B0C0D0 + i, "flash read back");
    end

    // reboot waits for the flash, then drives PROGRAMN low
    check(reboot_n, "reboot_n high before the request");
    bridge(1, 16'h8008, 32'd1, value);
    #200;
    check(!reboot_n, "reboot_n low after the request");

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "supervisor_tb failed");
    $finish;
  end

  initial begin
    #40_000_000;
    $display("0 passed, 1 failed");
    $fatal(1, "supervisor_tb timed out");
  end

endmodule
