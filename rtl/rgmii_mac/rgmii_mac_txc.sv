module rgmii_mac_txc (
  input  logic       clk_tx,
  input  logic       clk,
  input  logic       tx_rst,
  input  logic [1:0] speed,
  output logic       txc_rise,
  output logic       txc_fall
);

  // The transmit reset is copied once more in clk_tx (rst_near), which leads
  // this clock by 2 ns, and the copy is taken on the falling edge, 6 ns after
  // its launch. The floorplan pins both flops beside the TXC pad, because the
  // crossing must stay below 5.5 ns. The divider leaves reset two clocks
  // after the transmit counter, and START makes the two count in step.
  localparam logic [5:0] START = 6'd2;

  logic       rst_near;
  logic       rst_fall;
  logic       rst_sync;
  logic       gigabit;
  logic       fast;
  logic [5:0] period_last;
  logic [5:0] count;
  logic       wrap;

  // kept apart so that synthesis does not share it with another copy of tx_rst
  (* keep *)
  always_ff @(posedge clk_tx)
    rst_near <= tx_rst;

  always_ff @(negedge clk)
    rst_fall <= rst_near;

  // speed decoded once, it only changes while the port is in reset
  always_ff @(posedge clk) begin
    rst_sync    <= rst_fall;
    gigabit     <= speed == 2'd2;
    fast        <= speed == 2'd1;
    period_last <= (speed == 2'd2) ? 6'd0 : (speed == 2'd1) ? 6'd4 : 6'd49;
  end

  assign wrap = count >= period_last;

  // the pattern registers follow the count they are shown with, so they
  // are computed from the next count: count + 1, 0 at a wrap, START in reset
  always_ff @(posedge clk) begin
    if (rst_sync)
      count <= START;
    else if (wrap)
      count <= '0;
    else
      count <= count + 1'b1;

    if (gigabit) begin
      txc_rise <= 1'b1;
      txc_fall <= 1'b0;
    end else if (rst_sync) begin
      txc_rise <= 1'b1;
      txc_fall <= 1'b1;
    end else if (fast) begin
      txc_rise <= wrap || count < 6'd2;
      txc_fall <= wrap || count < 6'd1;
    end else begin
      txc_rise <= wrap || count < 6'd24;
      txc_fall <= wrap || count < 6'd24;
    end
  end

endmodule
