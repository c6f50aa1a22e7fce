module rgmii_mac_tx_split (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_up,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic        tx_last,
  input  logic [3:0]  tx_nbytes,
  input  logic        tx_edit,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [35:0] fifo_data
);

  // The high word of a beat moves to upper_word as its low word is written,
  // so the hold takes the next beat while upper_word is written and tx_ready
  // stays a function of flops.
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  logic        hold_edit;
  logic        hold_first;
  logic [3:0]  hold_nbytes;
  logic        upper_valid;
  logic [35:0] upper_word;
  logic        in_frame;
  logic        low_last;
  logic        low_taken;
  logic [1:0]  low_count;
  logic [1:0]  high_count;

  assign tx_ready = port_up && !hold_valid;

  // data word {last, 0, count - 1, four bytes}, edit word {first, 1, enables, four bytes}
  assign low_last   = hold_last && hold_nbytes <= 4'd4;
  assign low_count  = hold_edit ? hold_nbytes[1:0] : low_last ? 2'(hold_nbytes - 4'd1) : 2'd3;
  assign high_count = hold_edit ? hold_nbytes[3:2] : hold_last ? 2'(hold_nbytes - 4'd5) : 2'd3;
  assign low_taken  = hold_valid && !upper_valid && fifo_ready;

  assign fifo_valid = hold_valid || upper_valid;
  assign fifo_data  = upper_valid ? upper_word
                                  : {low_last || hold_first, hold_edit, low_count, hold_data[31:0]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold_valid  <= 1'b0;
      upper_valid <= 1'b0;
      in_frame    <= 1'b0;
    end else if (!port_up) begin
      // A transmit reset flushed the fifo, and egress drops the rest of the
      // cut frame itself. Egress sees port_up a cycle late and has tx_valid
      // low two cycles after that, while port_up stays low for at least three
      // cycles, so no beat of the cut frame arrives once it rises.
      hold_valid  <= 1'b0;
      upper_valid <= 1'b0;
      in_frame    <= 1'b0;
    end else begin
      if (upper_valid && fifo_ready)
        upper_valid <= 1'b0;

      if (low_taken) begin
        hold_valid  <= 1'b0;
        upper_valid <= !low_last;
      end

      if (tx_valid && tx_ready) begin
        in_frame   <= !tx_last;
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      hold_data   <= tx_data;
      hold_last   <= tx_last;
      hold_nbytes <= tx_nbytes;
      hold_edit   <= tx_edit;
      hold_first  <= tx_edit && !in_frame;
    end

    if (low_taken)
      upper_word <= {hold_last, hold_edit, high_count, hold_data[63:32]};
  end

endmodule
