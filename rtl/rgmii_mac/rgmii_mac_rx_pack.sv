module rgmii_mac_rx_pack (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_cut,
  output logic        rx_hold,
  output logic        rx_first,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] fifo_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic        rx_last,
  output logic [3:0]  rx_nbytes,
  output logic [1:0]  rx_status,
  output logic        rx_lost
);

  logic [63:0] acc;
  logic [1:0]  acc_words;
  logic        in_frame;
  logic        out_free;
  logic        word_end;
  logic [1:0]  tail_count;
  logic [1:0]  tail_status;
  logic [23:0] tail_bytes;
  logic        split;
  logic [3:0]  end_bytes;
  logic [63:0] end_data;
  logic        word_report;
  logic [15:0] lost_left;
  logic        cut_done;
  logic [3:0]  cut_wait;
  logic        cut_end;

  assign out_free    = !rx_valid || rx_ready;
  assign word_end    = fifo_data[35];
  assign tail_status = fifo_data[34:33];
  assign tail_count  = fifo_data[25:24];
  assign tail_bytes  = fifo_data[23:0];
  assign word_report = !fifo_data[35] && fifo_data[34];

  // a full accumulator ahead of an end word with bytes goes out first
  assign split      = word_end && acc_words == 2'd2 && tail_count != 2'd0;
  assign fifo_ready = out_free && !cut_end && !split && lost_left == '0;

  // A receive reset holds the writer, and the fifo is read to its end, so
  // whole frames and loss reports still go out. The wait covers the pointer
  // synchronizer and the read pipeline behind the last word written. The
  // core reset starts a receive reset of its own (rx_hold), and until that
  // one ends (rx_first) it also clears the writer's side of the fifo and its
  // loss count, because those flops see no reset while their clock is stopped.
  assign cut_end = rx_cut && !cut_done && cut_wait == '1;

  always_comb begin
    case (acc_words)
      2'd0:    end_data = {40'd0, tail_bytes};
      2'd1:    end_data = {8'd0, tail_bytes, acc[31:0]};
      default: end_data = acc;
    endcase
    end_bytes = {acc_words, 2'b00} + {2'b00, tail_count};
    if (end_bytes == 4'd0)
      end_bytes = 4'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_valid  <= 1'b0;
      rx_last   <= 1'b0;
      rx_nbytes <= 4'd8;
      rx_status <= 2'd0;
      rx_lost   <= 1'b0;
      acc_words <= '0;
      in_frame  <= 1'b0;
      lost_left <= '0;
      cut_done  <= 1'b0;
      cut_wait  <= '0;
      rx_hold   <= 1'b1;
      rx_first  <= 1'b1;
    end else begin
      if (rx_valid && rx_ready)
        rx_valid <= 1'b0;

      // drain after a receive reset
      if (!rx_cut) begin
        if (cut_done)
          rx_first <= 1'b0;
        cut_done <= 1'b0;
        cut_wait <= '0;
      end else if (fifo_valid || lost_left != '0) begin
        cut_wait <= '0;
      end else if (cut_wait != '1) begin
        cut_wait <= cut_wait + 1'b1;
      end
      rx_hold <= (rx_cut || rx_first) && !cut_done && !(cut_end && out_free);

      if (cut_end) begin
        // the words of the cut frame are all read, so it is closed with status 3
        if (out_free) begin
          if (in_frame || acc_words != 2'd0) begin
            rx_valid  <= 1'b1;
            rx_last   <= 1'b1;
            rx_nbytes <= (acc_words == 2'd0) ? 4'd1 : {acc_words, 2'b00};
            rx_status <= 2'd3;
            rx_lost   <= 1'b0;
            acc_words <= '0;
            in_frame  <= 1'b0;
          end
          cut_done <= 1'b1;
        end
      end else if (lost_left != '0) begin
        // reports come between frames, so nothing is held in acc here
        if (out_free) begin
          rx_valid  <= 1'b1;
          rx_last   <= 1'b1;
          rx_nbytes <= 4'd1;
          rx_status <= 2'd0;
          rx_lost   <= 1'b1;
          lost_left <= lost_left - 1'b1;
        end
      end else if (out_free && fifo_valid) begin
        rx_lost <= 1'b0;
        if (word_report) begin
          lost_left <= fifo_data[15:0];
        end else if (split) begin
          rx_valid  <= 1'b1;
          rx_last   <= 1'b0;
          rx_nbytes <= 4'd8;
          rx_status <= 2'd0;
          acc_words <= '0;
          in_frame  <= 1'b1;
        end else if (word_end) begin
          rx_valid  <= 1'b1;
          rx_last   <= 1'b1;
          rx_nbytes <= end_bytes;
          rx_status <= tail_status;
          acc_words <= '0;
          in_frame  <= 1'b0;
        end else if (acc_words == 2'd2) begin
          rx_valid  <= 1'b1;
          rx_last   <= 1'b0;
          rx_nbytes <= 4'd8;
          rx_status <= 2'd0;
          acc_words <= 2'd1;
          in_frame  <= 1'b1;
        end else begin
          acc_words <= acc_words + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cut_end) begin
      if (out_free && (in_frame || acc_words != 2'd0))
        rx_data <= acc;
    end else if (out_free && fifo_valid && lost_left == '0 && !word_report) begin
      if (split) begin
        rx_data <= acc;
      end else if (word_end) begin
        rx_data <= end_data;
      end else if (acc_words == 2'd2) begin
        rx_data <= acc;
        acc     <= {32'd0, fifo_data[31:0]};
      end else if (acc_words == 2'd1) begin
        acc[63:32] <= fifo_data[31:0];
      end else begin
        acc <= {32'd0, fifo_data[31:0]};
      end
    end
  end

endmodule
