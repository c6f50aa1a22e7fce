module cdc_fifo #(
  parameter int WIDTH  = 64,
  parameter int ADDR_W = 9
) (
  input  logic              wr_clk,
  input  logic              wr_rst,
  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [WIDTH-1:0]  wr_data,
  output logic [ADDR_W:0]   wr_free,
  input  logic              rd_clk,
  input  logic              rd_rst,
  output logic              rd_valid,
  input  logic              rd_ready,
  output logic [WIDTH-1:0]  rd_data
);

  localparam int DEPTH = 1 << ADDR_W;

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] value;
    value[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // Either reset clears both sides at once, asserted asynchronously, so the
  // two pointers are zero together even when the other clock is slow or
  // stopped (a lost PHY receive clock). Each side leaves reset in its own clock.
  logic any_rst;
  logic wr_side_rst;
  logic rd_side_rst;

  assign any_rst = wr_rst | rd_rst;

  cdc_reset u_wr_reset (.clk(wr_clk), .rst_async(any_rst), .rst(wr_side_rst));
  cdc_reset u_rd_reset (.clk(rd_clk), .rst_async(any_rst), .rst(rd_side_rst));

  logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR_W:0]  rd_gray;

  // write side, free count registered and never above the truth
  logic [ADDR_W:0] wr_bin;
  logic [ADDR_W:0] wr_gray;
  logic [ADDR_W:0] rd_gray_meta;
  logic [ADDR_W:0] rd_gray_sync;
  logic [ADDR_W:0] rd_limit;
  logic [ADDR_W:0] wr_bin_next;
  logic [ADDR_W:0] free_stay;
  logic [ADDR_W:0] free_take;
  logic            wr_open;
  logic            wr_fire;

  // rd_limit is the synchronized read pointer plus DEPTH. The free count and
  // ready for each value of wr_valid are worked out from flops, and wr_valid
  // only picks one in the last LUT before the flop.
  assign wr_fire     = wr_valid && wr_open;
  assign wr_bin_next = wr_bin + 1'b1;
  assign free_stay   = rd_limit - wr_bin;
  assign free_take   = rd_limit + ~wr_bin;

  // kept, or ABC moves the pick ahead of the compare with zero
  (* keep *) logic [ADDR_W:0] free_if_valid;
  (* keep *) logic            ready_if_valid;
  (* keep *) logic            ready_if_idle;

  assign free_if_valid  = wr_ready ? free_take : free_stay;
  assign ready_if_idle  = free_stay != '0;
  assign ready_if_valid = wr_ready ? free_take != '0 : ready_if_idle;

  always_ff @(posedge wr_clk) begin
    if (wr_fire)
      mem[wr_bin[ADDR_W-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      rd_limit     <= (ADDR_W + 1)'(DEPTH);
      wr_free      <= '0;
    end else begin
      if (wr_fire) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= to_gray(wr_bin_next);
      end
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      rd_limit     <= from_gray(rd_gray_sync) ^ (ADDR_W + 1)'(DEPTH);
      wr_free      <= wr_valid ? free_if_valid : free_stay;
    end
  end

  // kept copy of wr_ready for the enables, which ABC would share with the next ready
  (* keep *)
  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_ready <= 1'b0;
      wr_open  <= 1'b0;
    end else begin
      wr_ready <= wr_valid ? ready_if_valid : ready_if_idle;
      wr_open  <= wr_valid ? ready_if_valid : ready_if_idle;
    end
  end

  // read side: block RAM output register, then a fabric register that holds
  // the head word, so rd_data leaves a flop
  logic [ADDR_W:0]  rd_bin;
  logic [ADDR_W:0]  wr_gray_meta;
  logic [ADDR_W:0]  wr_gray_sync;
  logic [WIDTH-1:0] ram_data;
  logic             ram_valid;
  logic             move;
  logic             fetch;

  assign move  = ram_valid && (!rd_valid || rd_ready);
  assign fetch = (rd_gray != wr_gray_sync) && (!ram_valid || move);

  always_ff @(posedge rd_clk) begin
    if (fetch)
      ram_data <= mem[rd_bin[ADDR_W-1:0]];
    if (move)
      rd_data <= ram_data;
  end

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      ram_valid    <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      if (fetch) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      ram_valid    <= fetch || (ram_valid && !move);
      rd_valid     <= move || (rd_valid && !rd_ready);
    end
  end

endmodule
