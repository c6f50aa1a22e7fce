// PORT names the instance in reports and is not used by the logic
/* verilator lint_off UNUSEDPARAM */
module rgmii_mac #(
  parameter int PORT    = 0,
/* verilator lint_on UNUSEDPARAM */
  parameter int MAX_LEN = 1518
) (
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_tx,
  input  logic        clk_tx90,
  input  logic        rst_tx,
  input  logic        rst_tx_port,
  input  logic        rst_rx_port,

  input  logic [1:0]  speed,
  output logic        rx_clk_div16,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic        rx_last,
  output logic [3:0]  rx_nbytes,
  output logic [1:0]  rx_status,
  output logic        rx_lost,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic        tx_last,
  input  logic [3:0]  tx_nbytes,
  input  logic        tx_edit,
  output logic        tx_port_up
);

  // rx_rst and tx_rst are also sampled across their domain boundaries on purpose
  /* verilator lint_off SYNCASYNCNET */

  // receive clock domain
  logic       rx_clk;
  logic       rx_rst;
  logic [1:0] rx_speed;
  logic [3:0] rxd_rise;
  logic [3:0] rxd_fall;
  logic       rx_ctl_rise;
  logic       rx_ctl_fall;
  /* verilator lint_off PROCASSINIT */
  logic [3:0] rx_divider = '0;
  /* verilator lint_on PROCASSINIT */

  assign rx_clk = rgmii_rxc;

  // A receive reset leaves the fifo alone, and the reader holds the writer in
  // reset until it has drained it (rx_hold). The fifo's write side and the
  // loss count are cleared only in the first receive reset after a core reset.
  logic rx_hold;
  logic rx_first;
  logic rx_first_rst;

  cdc_reset u_rx_reset (.clk(rx_clk), .rst_async(rst_rx_port | rst_core | rx_hold), .rst(rx_rst));

  // rx_first only changes while rx_rst is low or asserted by rst_core
  assign rx_first_rst = rx_rst && rx_first;
  cdc_sync #(.WIDTH(2)) u_rx_speed (.clk(rx_clk), .rst(1'b0), .d(speed), .q(rx_speed));

  // runs through the port reset, since the supervisor measures it to end that reset
  always_ff @(posedge rx_clk)
    rx_divider <= rx_divider + 1'b1;

  assign rx_clk_div16 = rx_divider[3];

  // Input cells. The PHY centres RXC in the data at 1000 Mb/s (its internal
  // receive delay), and each input delay is set to SCLK_CENTERED so that it
  // cancels the insertion delay of RXC through the primary clock network.
  logic [4:0] rx_pins;
  logic [4:0] rx_delayed;
  logic [4:0] rx_rise;
  logic [4:0] rx_fall;

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rx_cell
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) u_delay (.A(rx_pins[i]), .Z(rx_delayed[i]));
    IDDRX1F u_cell (.D(rx_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
  end

  assign {rx_ctl_rise, rxd_rise} = rx_rise;
  assign {rx_ctl_fall, rxd_fall} = rx_fall;

  logic        rx_wr_valid;
  logic        rx_wr_ready;
  logic [35:0] rx_wr_data;
  logic [9:0]  rx_wr_free;

  rgmii_mac_rx #(.MAX_LEN(MAX_LEN)) u_rx (
    .clk        (rx_clk),
    .rst        (rx_rst),
    .count_rst  (rx_first_rst),
    .speed      (rx_speed),
    .rxd_rise   (rxd_rise),
    .rxd_fall   (rxd_fall),
    .ctl_rise   (rx_ctl_rise),
    .ctl_fall   (rx_ctl_fall),
    .fifo_valid (rx_wr_valid),
    .fifo_ready (rx_wr_ready),
    .fifo_data  (rx_wr_data),
    .fifo_free  (rx_wr_free)
  );

  // receive fifo to the core
  logic        rx_rd_valid;
  logic        rx_rd_ready;
  logic [35:0] rx_rd_data;
  logic        rx_cut;

  cdc_fifo #(.WIDTH(36), .ADDR_W(9)) u_rx_fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (rx_first_rst),
    .wr_valid (rx_wr_valid),
    .wr_ready (rx_wr_ready),
    .wr_data  (rx_wr_data),
    .wr_free  (rx_wr_free),
    .rd_clk   (clk_core),
    .rd_rst   (rst_core),
    .rd_valid (rx_rd_valid),
    .rd_ready (rx_rd_ready),
    .rd_data  (rx_rd_data)
  );

  cdc_sync u_rx_cut (.clk(clk_core), .rst(rst_core), .d(rx_rst), .q(rx_cut));

  rgmii_mac_rx_pack u_rx_pack (
    .clk        (clk_core),
    .rst        (rst_core),
    .rx_cut     (rx_cut),
    .rx_hold    (rx_hold),
    .rx_first   (rx_first),
    .fifo_valid (rx_rd_valid),
    .fifo_ready (rx_rd_ready),
    .fifo_data  (rx_rd_data),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_data    (rx_data),
    .rx_last    (rx_last),
    .rx_nbytes  (rx_nbytes),
    .rx_status  (rx_status),
    .rx_lost    (rx_lost)
  );

  // transmit side in the core
  logic       tx_rst;
  logic       tx_up_sync;
  logic [1:0] tx_up_delay;

  // both transmit resets arrive as clk_ref levels and are released here
  cdc_reset u_tx_reset (.clk(clk_tx), .rst_async(rst_tx | rst_tx_port), .rst(tx_rst));

  // two flops past the synchronizer keep the port down until the fifo, which
  // leaves reset three clocks after the transmit side, accepts again
  cdc_sync u_tx_up (.clk(clk_core), .rst(rst_core), .d(!tx_rst), .q(tx_up_sync));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      tx_up_delay <= '0;
    else
      tx_up_delay <= {tx_up_delay[0], tx_up_sync};
  end

  assign tx_port_up = tx_up_delay[1] && tx_up_sync;

  logic        tx_wr_valid;
  logic        tx_wr_ready;
  logic [35:0] tx_wr_data;

  rgmii_mac_tx_split u_tx_split (
    .clk        (clk_core),
    .rst        (rst_core),
    .port_up    (tx_port_up),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .tx_last    (tx_last),
    .tx_nbytes  (tx_nbytes),
    .tx_edit    (tx_edit),
    .fifo_valid (tx_wr_valid),
    .fifo_ready (tx_wr_ready),
    .fifo_data  (tx_wr_data)
  );

  // transmit fifo to clk_tx, free count not needed
  /* verilator lint_off PINCONNECTEMPTY */
  logic        tx_rd_valid;
  logic        tx_rd_ready;
  logic [35:0] tx_rd_data;

  cdc_fifo #(.WIDTH(36), .ADDR_W(9)) u_tx_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (rst_core),
    .wr_valid (tx_wr_valid),
    .wr_ready (tx_wr_ready),
    .wr_data  (tx_wr_data),
    .wr_free  (),
    .rd_clk   (clk_tx),
    .rd_rst   (tx_rst),
    .rd_valid (tx_rd_valid),
    .rd_ready (tx_rd_ready),
    .rd_data  (tx_rd_data)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // The fifo's read side sits by its block RAM, which the placer may put far
  // from the pads, so a skid buffer beside the framer takes the framer's
  // combinational ready and gives the fifo a ready from a flop. A core reset
  // empties it with the fifo, so no word of a flushed frame is sent, and the
  // framer drops a partial set of edit words on the same reset.
  logic        tx_word_valid;
  logic        tx_word_ready;
  logic [35:0] tx_word_data;
  logic        tx_skid_rst;

  cdc_reset u_tx_skid_reset (.clk(clk_tx), .rst_async(rst_core | tx_rst), .rst(tx_skid_rst));

  megaflow_skid #(.WIDTH(36)) u_tx_skid (
    .clk       (clk_tx),
    .rst       (tx_skid_rst),
    .open      (1'b1),
    .flush     (1'b0),
    .in_valid  (tx_rd_valid),
    .in_ready  (tx_rd_ready),
    .in_data   (tx_rd_data),
    .out_valid (tx_word_valid),
    .out_ready (tx_word_ready),
    .out_data  (tx_word_data)
  );

  // transmit framer
  logic [1:0] tx_speed;
  logic [3:0] txd_rise;
  logic [3:0] txd_fall;
  logic       tx_ctl_rise;
  logic       tx_ctl_fall;

  cdc_sync #(.WIDTH(2)) u_tx_speed (.clk(clk_tx), .rst(1'b0), .d(speed), .q(tx_speed));

  rgmii_mac_tx u_tx (
    .clk        (clk_tx),
    .rst        (tx_rst),
    .fifo_rst   (tx_skid_rst),
    .speed      (tx_speed),
    .fifo_valid (tx_word_valid),
    .fifo_ready (tx_word_ready),
    .fifo_data  (tx_word_data),
    .txd_rise   (txd_rise),
    .txd_fall   (txd_fall),
    .ctl_rise   (tx_ctl_rise),
    .ctl_fall   (tx_ctl_fall)
  );

  ODDRX1F u_tx_ctl_cell (.SCLK(clk_tx), .RST(1'b0), .D0(tx_ctl_rise), .D1(tx_ctl_fall), .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_cell (.SCLK(clk_tx), .RST(1'b0), .D0(txd_rise[i]), .D1(txd_fall[i]), .Q(rgmii_txd[i]));
  end

  // forwarded TXC: clk_tx90 at 1000 Mb/s, a divided pattern at 100 and 10 Mb/s
  logic [1:0] txc_speed;
  logic       txc_rise;
  logic       txc_fall;

  cdc_sync #(.WIDTH(2)) u_txc_speed (.clk(clk_tx90), .rst(1'b0), .d(speed), .q(txc_speed));

  rgmii_mac_txc u_txc (
    .clk_tx   (clk_tx),
    .clk      (clk_tx90),
    .tx_rst   (tx_rst),
    .speed    (txc_speed),
    .txc_rise (txc_rise),
    .txc_fall (txc_fall)
  );

  ODDRX1F u_txc_cell (.SCLK(clk_tx90), .RST(1'b0), .D0(txc_rise), .D1(txc_fall), .Q(rgmii_txc));

  /* verilator lint_on SYNCASYNCNET */

endmodule
