module supervisor #(
  parameter int PHY_RESET_CYCLES = 262144,
  parameter int HOLD_CYCLES      = 16
) (
  input  logic        clk_ref,
  input  logic        por_n,
  input  logic        pll_a_lock,
  input  logic        pll_b_lock,
  input  logic        clk_core,
  input  logic        clk_sram,

  // resets
  output logic        rst_core,
  output logic        rst_sram,
  output logic        rst_tx,
  output logic [4:0]  rst_tx_port,
  output logic [4:0]  rst_rx_port,

  // ports
  input  logic [4:0]  rx_clk_div16,
  output logic [9:0]  port_speed,
  output logic [4:0]  link_up,

  // register bridge
  input  logic        br_req,
  input  logic        br_we,
  input  logic [15:0] br_addr,
  input  logic [31:0] br_wdata,
  output logic        br_ack,
  output logic [31:0] br_rdata,

  // pins
  output logic [4:0]  phy_reset_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  output logic        reboot_n
);

  localparam int PORTS = 5;

  // register domain reset
  logic rst_ref;

  cdc_reset u_ref_reset (.clk(clk_ref), .rst_async(!por_n), .rst(rst_ref));

  // register bridge, slave side
  logic        req_sync;
  logic        reg_access;
  logic        reg_write;
  logic [31:0] reg_rdata;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;

  cdc_sync #(.WIDTH(1)) u_req_sync (.clk(clk_ref), .rst(rst_ref), .d(br_req), .q(req_sync));

  // Sample the request fields every cycle with no logic ahead of the flops, so
  // the crossing is one route. The bridge launches them with br_req and holds
  // them until br_ack falls, so the copy in use while req_sync is high was
  // taken a whole clk_ref period after they settled.
  always_ff @(posedge clk_ref) begin
    bus_we    <= br_we;
    bus_addr  <= br_addr;
    bus_wdata <= br_wdata;
  end

  assign reg_access = req_sync && !br_ack;
  assign reg_write  = reg_access && bus_we;

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      br_ack   <= 1'b0;
      br_rdata <= '0;
    end else if (reg_access) begin
      br_rdata <= reg_rdata;
      br_ack   <= 1'b1;
    end else if (!req_sync) begin
      br_ack <= 1'b0;
    end
  end

  // lock levels for the status register, asynchronous to clk_ref
  logic [1:0] lock_ref;

  cdc_sync #(.WIDTH(2)) u_lock_sync (.clk(clk_ref), .rst(rst_ref), .d({pll_b_lock, pll_a_lock}), .q(lock_ref));

  logic [5:0] reg_index;

  assign reg_index = bus_addr[7:2];

  function automatic logic reg_hit(input logic [15:0] address, input logic [7:0] offset);
    return address[15] && address[14:8] == 7'd0 && address[7:0] == offset;
  endfunction

  // domain resets
  logic [4:0] core_hold;
  logic [4:0] sram_hold;
  logic       core_source;
  logic       sram_source;
  logic       tx_source;
  logic       core_pending;
  logic       sram_pending;
  logic       core_level;
  logic       sram_level;
  logic       core_request;
  logic       sram_request;

  assign core_request = reg_write && reg_hit(bus_addr, 8'h04) && bus_wdata[0];
  assign sram_request = reg_write && reg_hit(bus_addr, 8'h04) && bus_wdata[1];

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      core_hold <= '0;
      sram_hold <= '0;
    end else begin
      if (core_request)
        core_hold <= 5'(HOLD_CYCLES);
      else if (core_hold != 5'd0)
        core_hold <= core_hold - 1'b1;
      if (sram_request)
        sram_hold <= 5'(HOLD_CYCLES);
      else if (sram_hold != 5'd0)
        sram_hold <= sram_hold - 1'b1;
    end
  end

  // The core and SRAM reset levels leave flops, so that each crossing is one
  // route from one flop, and the floorplan fixes each level flop beside the
  // synchronizer that it resets. A level flop takes nothing but the flop
  // before it, because nextpnr packs a flop fed by a LUT with that LUT and then
  // cannot move the pair around a fixed flop. A PLL unlock sets both flops at
  // once, and they fall only once the lock has passed its synchronizer, so
  // the set is never released in a cycle in which a flop would fall.
  assign core_source = rst_ref || !pll_b_lock;
  assign sram_source = rst_ref || !pll_a_lock;
  assign tx_source   = rst_ref || !pll_a_lock;

  always_ff @(posedge clk_ref or posedge core_source) begin
    if (core_source) begin
      core_pending <= 1'b1;
      core_level   <= 1'b1;
    end else begin
      core_pending <= core_request || core_hold > 5'd1 || !lock_ref[1];
      core_level   <= core_pending;
    end
  end

  always_ff @(posedge clk_ref or posedge sram_source) begin
    if (sram_source) begin
      sram_pending <= 1'b1;
      sram_level   <= 1'b1;
    end else begin
      sram_pending <= sram_request || sram_hold > 5'd1 || !lock_ref[0];
      sram_level   <= sram_pending;
    end
  end

  cdc_reset u_core_reset (.clk(clk_core), .rst_async(core_level), .rst(rst_core));
  cdc_reset u_sram_reset (.clk(clk_sram), .rst_async(sram_level), .rst(rst_sram));

  // The transmit resets leave as clk_ref levels and each MAC releases them in
  // clk_tx beside its own pins, because one clk_tx net from here to all five
  // corners of the device does not fit in 8 ns.
  always_ff @(posedge clk_ref or posedge tx_source) begin
    if (tx_source)
      rst_tx <= 1'b1;
    else
      rst_tx <= 1'b0;
  end

  // receive clock monitors
  logic [11:0] window;
  logic        window_end;
  logic [4:0]  locked;
  logic [4:0]  present;
  logic [1:0]  measured [PORTS];
  logic [4:0]  relock;

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      window     <= '0;
      window_end <= 1'b0;
    end else begin
      window     <= window + 1'b1;
      window_end <= window == 12'hFFF;
    end
  end

  // port state
  logic [4:0] powered_down;
  logic [1:0] tx_speed [PORTS];
  logic [4:0] tx_valid;
  logic [4:0] tx_hold_active;
  logic [4:0] locked_last;
  logic [3:0] tx_hold [PORTS];
  logic [4:0] phy_link;
  logic       poll_enable;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    supervisor_clock_monitor u_monitor (
      .clk        (clk_ref),
      .rst        (rst_ref),
      .window_end (window_end),
      .relock     (relock[p]),
      .div16      (rx_clk_div16[p]),
      .locked     (locked[p]),
      .speed      (measured[p]),
      .present    (present[p])
    );

    // a lock at a new rate restarts the port's transmitter at that rate
    always_ff @(posedge clk_ref or posedge rst_ref) begin
      if (rst_ref) begin
        tx_speed[p]    <= '0;
        tx_valid[p]    <= 1'b0;
        tx_hold[p]     <= '0;
        locked_last[p] <= 1'b0;
      end else begin
        locked_last[p] <= locked[p];
        // A port command holds the transmitter in reset until the port locks
        // again, so that frames left in its FIFO never reach a PHY that has
        // renegotiated at another rate.
        if (relock[p]) begin
          tx_valid[p] <= 1'b0;
          tx_hold[p]  <= '0;
        end else if (locked[p] && !locked_last[p] && (!tx_valid[p] || measured[p] != tx_speed[p])) begin
          tx_speed[p] <= measured[p];
          tx_valid[p] <= 1'b1;
          tx_hold[p]  <= 4'(HOLD_CYCLES - 1);
        end else if (tx_hold[p] != 4'd0) begin
          tx_hold[p] <= tx_hold[p] - 1'b1;
        end
      end
    end

    assign tx_hold_active[p] = tx_hold[p] != 4'd0;

    logic tx_port_source;
    logic rx_port_reset;

    assign tx_port_source = tx_source || !tx_valid[p] || tx_hold_active[p] || powered_down[p];

    logic tx_port_request;

    always_ff @(posedge clk_ref or posedge tx_port_source) begin
      if (tx_port_source)
        tx_port_request <= 1'b1;
      else
        tx_port_request <= 1'b0;
    end

    assign rst_tx_port[p] = tx_port_request;

    // released in the port's own receive clock by the MAC
    always_ff @(posedge clk_ref or posedge rst_ref) begin
      if (rst_ref)
        rx_port_reset <= 1'b1;
      else
        rx_port_reset <= !locked[p] || !locked_last[p] || powered_down[p] || tx_hold_active[p];
    end

    assign rst_rx_port[p]      = rx_port_reset;
    assign port_speed[2*p +: 2] = tx_speed[p];
  end

  logic [4:0] link_ref;

  // The transmit hold starts in the cycle after the lock, so the lock edge
  // itself counts as not locked; otherwise the link and the receive side
  // would come up for one cycle and drop again for the hold.
  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref)
      link_ref <= '0;
    else
      link_ref <= locked & locked_last & ~powered_down & ~tx_hold_active & (phy_link | {5{!poll_enable}});
  end

  cdc_sync #(.WIDTH(5)) u_link_sync (.clk(clk_core), .rst(rst_core), .d(link_ref), .q(link_up));

  // PHY reset after power-on
  logic [18:0] phy_count;

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      phy_count   <= '0;
      phy_reset_n <= '0;
    end else if (phy_count != 19'(PHY_RESET_CYCLES)) begin
      phy_count <= phy_count + 1'b1;
    end else begin
      phy_reset_n <= '1;
    end
  end

  // MDIO buses: bus 0 serves ports 0 and 1, bus 1 ports 2, 3 and 4
  logic [24:0] phy_address;
  logic [1:0]  mdio_start;
  logic [1:0]  mdio_write;
  logic [4:0]  mdio_phy [2];
  logic [4:0]  mdio_reg [2];
  logic [15:0] mdio_wdata [2];
  logic [1:0]  mdio_busy;
  logic [1:0]  mdio_done;
  logic [15:0] mdio_rdata [2];
  logic [1:0]  mdio_out;
  logic [1:0]  mdio_oe;
  logic [1:0]  mdio_in;

  for (genvar b = 0; b < 2; b++) begin : g_bus
    supervisor_mdio u_mdio (
      .clk      (clk_ref),
      .rst      (rst_ref),
      .start    (mdio_start[b]),
      .write    (mdio_write[b]),
      .phy      (mdio_phy[b]),
      .register (mdio_reg[b]),
      .wdata    (mdio_wdata[b]),
      .busy     (mdio_busy[b]),
      .done     (mdio_done[b]),
      .rdata    (mdio_rdata[b]),
      .mdc      (mdc[b]),
      .mdio_out (mdio_out[b]),
      .mdio_oe  (mdio_oe[b]),
      .mdio_in  (mdio_in[b])
    );

    BB u_mdio_pad (.I(mdio_out[b]), .T(!mdio_oe[b]), .O(mdio_in[b]), .B(mdio[b]));
  end

  function automatic logic bus_of(input logic [2:0] port);
    return port >= 3'd2;
  endfunction

  // agent MDIO command
  logic        agent_pending;
  logic        agent_bus;
  logic        agent_write;
  logic [4:0]  agent_phy;
  logic [4:0]  agent_reg;
  logic [15:0] agent_wdata;
  logic [15:0] agent_rdata;
  logic        agent_active;

  // port command
  logic        port_pending;
  logic [2:0]  port_number;
  logic [1:0]  port_op;
  logic [1:0]  port_rate;
  logic [1:0]  port_step;
  logic        port_active;

  // link polling
  logic [15:0] poll_interval;
  logic [15:0] poll_timer [2];
  logic [2:0]  poll_port [2];
  logic [1:0]  poll_active;

  logic [4:0]  port_reg;
  logic [15:0] port_value;
  logic        port_last;

  always_comb begin
    port_reg   = 5'd0;
    port_value = 16'h1800;
    port_last  = 1'b1;
    if (port_op != 2'd0) begin
      port_last = port_step == 2'd2;
      case (port_step)
        2'd0: begin
          port_reg = 5'd4;
          if (port_op == 2'd1)
            port_value = 16'h01E1;
          else
            case (port_rate)
              2'd0:    port_value = 16'h0041;
              2'd1:    port_value = 16'h0101;
              default: port_value = 16'h0001;
            endcase
        end
        2'd1: begin
          port_reg   = 5'd9;
          port_value = port_op == 2'd1 ? 16'h0300 : port_rate == 2'd2 ? 16'h0200 : 16'h0000;
        end
        default: begin
          port_reg   = 5'd0;
          port_value = 16'h1200;
        end
      endcase
    end
  end

  // per-bus scheduling: agent command, then port command, then polling
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mdio_start[b] = 1'b0;
      mdio_write[b] = 1'b0;
      mdio_phy[b]   = '0;
      mdio_reg[b]   = '0;
      mdio_wdata[b] = '0;
      if (!mdio_busy[b] && !mdio_done[b]) begin
        if (agent_pending && agent_bus == 1'(b)) begin
          mdio_start[b] = 1'b1;
          mdio_write[b] = agent_write;
          mdio_phy[b]   = agent_phy;
          mdio_reg[b]   = agent_reg;
          mdio_wdata[b] = agent_wdata;
        end else if (port_pending && bus_of(port_number) == 1'(b)) begin
          mdio_start[b] = 1'b1;
          mdio_write[b] = 1'b1;
          mdio_phy[b]   = phy_address[5*port_number +: 5];
          mdio_reg[b]   = port_reg;
          mdio_wdata[b] = port_value;
        end else if (poll_enable && poll_timer[b] == 16'd0 && !powered_down[poll_port[b]]) begin
          mdio_start[b] = 1'b1;
          mdio_phy[b]   = phy_address[5*poll_port[b] +: 5];
          mdio_reg[b]   = 5'd1;
        end
      end
    end
  end

  // registers
  logic        reboot_pending;
  logic        flash_busy;
  logic        flash_protected;
  logic [23:0] flash_addr;
  logic [5:0]  flash_ptr;
  logic [31:0] flash_rdata;

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      agent_pending  <= 1'b0;
      agent_bus      <= 1'b0;
      agent_write    <= 1'b0;
      agent_phy      <= '0;
      agent_reg      <= '0;
      agent_wdata    <= '0;
      agent_rdata    <= '0;
      agent_active   <= 1'b0;
      port_pending   <= 1'b0;
      port_number    <= '0;
      port_op        <= '0;
      port_rate      <= '0;
      port_step      <= '0;
      port_active    <= 1'b0;
      powered_down   <= '0;
      relock         <= '0;
      poll_interval  <= 16'd6400;
      poll_enable    <= 1'b1;
      phy_address    <= {5'd4, 5'd3, 5'd2, 5'd1, 5'd0};
      phy_link       <= '0;
      poll_active    <= '0;
      reboot_pending <= 1'b0;
      reboot_n       <= 1'b1;
      for (int b = 0; b < 2; b++) begin
        poll_timer[b] <= 16'd6400;
        poll_port[b]  <= b == 0 ? 3'd0 : 3'd2;
      end
    end else begin
      relock <= '0;

      // agent command
      if (reg_write && reg_hit(bus_addr, 8'h18) && !agent_pending && !agent_active) begin
        agent_pending <= 1'b1;
        agent_bus     <= bus_wdata[27];
        agent_write   <= bus_wdata[26];
        agent_phy     <= bus_wdata[25:21];
        agent_reg     <= bus_wdata[20:16];
        agent_wdata   <= bus_wdata[15:0];
      end
      for (int b = 0; b < 2; b++)
        if (mdio_start[b] && agent_pending && agent_bus == 1'(b)) begin
          agent_pending <= 1'b0;
          agent_active  <= 1'b1;
        end
      if (agent_active && mdio_done[agent_bus]) begin
        agent_active <= 1'b0;
        agent_rdata  <= mdio_rdata[agent_bus];
      end

      // port command, one MDIO write per step
      if (reg_write && reg_hit(bus_addr, 8'h14) && !port_pending && !port_active
          && bus_wdata[2:0] < 3'd5 && bus_wdata[9:8] != 2'd3 && bus_wdata[17:16] != 2'd3) begin
        port_pending <= 1'b1;
        port_number  <= bus_wdata[2:0];
        port_op      <= bus_wdata[9:8];
        port_rate    <= bus_wdata[17:16];
        port_step    <= '0;
        relock[bus_wdata[2:0]]       <= 1'b1;
        powered_down[bus_wdata[2:0]] <= bus_wdata[9:8] == 2'd0;
      end
      for (int b = 0; b < 2; b++)
        if (mdio_start[b] && !(agent_pending && agent_bus == 1'(b)) && port_pending
            && bus_of(port_number) == 1'(b)) begin
          port_pending <= 1'b0;
          port_active  <= 1'b1;
        end
      if (port_active && mdio_done[bus_of(port_number)]) begin
        port_active <= 1'b0;
        if (!port_last) begin
          port_step    <= port_step + 1'b1;
          port_pending <= 1'b1;
        end
      end

      // polling, one PHY per interval on each bus
      for (int b = 0; b < 2; b++) begin
        if (poll_timer[b] != 16'd0)
          poll_timer[b] <= poll_timer[b] - 1'b1;
        if (mdio_start[b] && !(agent_pending && agent_bus == 1'(b))
            && !(port_pending && bus_of(port_number) == 1'(b)))
          poll_active[b] <= 1'b1;
        else if (poll_enable && poll_timer[b] == 16'd0 && powered_down[poll_port[b]] && !mdio_busy[b]) begin
          phy_link[poll_port[b]] <= 1'b0;
          poll_timer[b]          <= poll_interval;
          poll_port[b]           <= b == 0 ? (poll_port[b] == 3'd1 ? 3'd0 : 3'd1)
                                           : (poll_port[b] == 3'd4 ? 3'd2 : poll_port[b] + 1'b1);
        end
        if (poll_active[b] && mdio_done[b]) begin
          poll_active[b]         <= 1'b0;
          phy_link[poll_port[b]] <= mdio_rdata[b][2];
          poll_timer[b]          <= poll_interval;
          poll_port[b]           <= b == 0 ? (poll_port[b] == 3'd1 ? 3'd0 : 3'd1)
                                           : (poll_port[b] == 3'd4 ? 3'd2 : poll_port[b] + 1'b1);
        end
      end

      if (reg_write && reg_hit(bus_addr, 8'h2C)) begin
        poll_interval <= bus_wdata[15:0];
        poll_enable   <= bus_wdata[31];
      end
      if (reg_write && reg_hit(bus_addr, 8'h30))
        phy_address <= bus_wdata[24:0];

      // reboot waits for the flash to finish
      if (reg_write && reg_hit(bus_addr, 8'h08) && bus_wdata[0])
        reboot_pending <= 1'b1;
      if (reboot_pending && !flash_busy)
        reboot_n <= 1'b0;
    end
  end

  // flash
  supervisor_flash u_flash (
    .clk            (clk_ref),
    .rst            (rst_ref),
    .addr_we        (reg_write && reg_hit(bus_addr, 8'h1C)),
    .addr_wdata     (bus_wdata[23:0]),
    .cmd_we         (reg_write && reg_hit(bus_addr, 8'h20)),
    .cmd_op         (bus_wdata[1:0]),
    .cmd_len_m1     (bus_wdata[16:8]),
    .ptr_we         (reg_write && reg_hit(bus_addr, 8'h24)),
    .ptr_wdata      (bus_wdata[5:0]),
    .data_we        (reg_write && reg_hit(bus_addr, 8'h28)),
    .data_wdata     (bus_wdata),
    .data_re        (reg_access && !bus_we && reg_hit(bus_addr, 8'h28)),
    .data_rdata     (flash_rdata),
    .addr           (flash_addr),
    .ptr            (flash_ptr),
    .busy           (flash_busy),
    .protected_flag (flash_protected),
    .cs_n           (flash_cs_n),
    .mosi           (flash_mosi),
    .miso           (flash_miso)
  );

  assign flash_wp_n   = 1'b0;
  assign flash_hold_n = 1'b1;

  // register read
  logic [19:0] clock_status;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      clock_status[4*p +: 4] = {present[p], measured[p], locked[p]};
  end

  always_comb begin
    reg_rdata = 32'd0;
    if (bus_addr[15] && bus_addr[14:8] == 7'd0 && bus_addr[1:0] == 2'd0) begin
      case (reg_index)
        6'h00: reg_rdata = 32'h0001_0000;
        6'h01: reg_rdata = {22'd0, lock_ref, 5'd0, (~tx_valid | powered_down) != 5'd0,
                            sram_hold != 5'd0, core_hold != 5'd0};
        6'h03: reg_rdata = {12'd0, clock_status};
        6'h04: reg_rdata = {11'd0, powered_down, 3'd0, phy_link, 3'd0, link_ref};
        6'h05: reg_rdata = {port_pending || port_active, 31'd0};
        6'h06: reg_rdata = {agent_pending || agent_active, 15'd0, agent_rdata};
        6'h07: reg_rdata = {8'd0, flash_addr};
        6'h08: reg_rdata = {flash_busy, flash_protected, 30'd0};
        6'h09: reg_rdata = {26'd0, flash_ptr};
        6'h0A: reg_rdata = flash_rdata;
        6'h0B: reg_rdata = {poll_enable, 15'd0, poll_interval};
        6'h0C: reg_rdata = {7'd0, phy_address};
        6'h0D: reg_rdata = {22'd0, port_speed};
        default: reg_rdata = 32'd0;
      endcase
    end
  end

endmodule
