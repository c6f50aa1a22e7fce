module host_ctrl_records
  import flatey_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // expiry records and aged megaflow notices
  input  logic                  exp_valid,
  input  logic [KEY_W-1:0]      exp_key,
  input  logic [MF_W-1:0]       exp_mf,
  input  logic [PKT_CNT_W-1:0]  exp_packets,
  input  logic [BYTE_CNT_W-1:0] exp_bytes,
  input  logic [2:0]            exp_reason,
  input  logic                  age_valid,
  output logic                  age_ready,
  input  logic [MF_W-1:0]       age_mf,

  // record credits
  output logic                  rec_avail,
  input  logic                  ft_rec_take,
  input  logic                  ft_rec_return,
  input  logic                  mf_rec_take,

  // agent side
  input  logic                  session_open,
  input  logic                  session_start,
  input  logic                  ack_valid,
  input  logic [15:0]           ack_seq,
  input  logic                  tick_us,
  input  logic [15:0]           timeout_us,
  input  logic [15:0]           hold_us,
  output logic                  batch_due,
  output logic [15:0]           batch_seq,
  output logic [4:0]            batch_count,
  output logic [15:0]           batch_plen,
  input  logic                  batch_taken,
  output logic                  rewound,

  // record read, two cycles
  input  logic [7:0]            read_slot,
  input  logic                  read_row,
  output logic [165:0]          read_data,

  output logic [15:0]           base_seq,
  output logic [15:0]           tail_seq,
  output logic [8:0]            held,
  output logic                  overrun
);

  localparam int DEPTH     = 256;
  localparam int BATCH_MAX = 30;

  // storage, two rows of 166 bits per record
  logic [165:0] mem [512];
  logic [165:0] mem_q;

  logic         mem_we;
  logic [8:0]   mem_waddr;
  logic [165:0] mem_wdata;

  always_ff @(posedge clk) begin
    if (mem_we)
      mem[mem_waddr] <= mem_wdata;
    mem_q     <= mem[{read_slot, read_row}];
    read_data <= mem_q;
  end

  // input holding
  logic                  hold_valid;
  logic [KEY_W-1:0]      hold_key;
  logic [MF_W-1:0]       hold_mf;
  logic [PKT_CNT_W-1:0]  hold_packets;
  logic [BYTE_CNT_W-1:0] hold_bytes;
  logic [2:0]            hold_reason;
  logic                  age_pending;
  logic [MF_W-1:0]       age_hold;
  logic                  writing;
  logic                  write_row;
  logic                  write_age;
  logic                  commit;
  logic                  age_accept;
  logic                  age_taken;

  assign age_accept = age_valid && age_ready;
  assign commit     = writing && write_row;

  always_comb begin
    mem_we    = writing;
    mem_waddr = {tail_seq[7:0], write_row};
    if (write_age)
      mem_wdata = write_row ? {3'(EXP_AGED), age_hold, 32'd0, 39'd0, 76'd0} : '0;
    else
      mem_wdata = write_row ? {hold_reason, hold_mf, hold_packets, hold_bytes, hold_key[241:166]}
                            : hold_key[165:0];
  end

  always_ff @(posedge clk) begin
    if (exp_valid) begin
      hold_key     <= exp_key;
      hold_mf      <= exp_mf;
      hold_packets <= exp_packets;
      hold_bytes   <= exp_bytes;
      hold_reason  <= exp_reason;
    end
    if (age_accept)
      age_hold <= age_mf;
  end

  // The front table sends at most one record every fourth cycle, and a record
  // is written in two, so one holding register is enough. Overrun flags a breach.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold_valid  <= 1'b0;
      age_pending <= 1'b0;
      writing     <= 1'b0;
      write_row   <= 1'b0;
      write_age   <= 1'b0;
      overrun     <= 1'b0;
      age_taken   <= 1'b0;
    end else begin
      age_taken <= age_accept;

      overrun <= exp_valid && hold_valid && !(commit && !write_age);

      if (!writing) begin
        if (hold_valid) begin
          writing   <= 1'b1;
          write_row <= 1'b0;
          write_age <= 1'b0;
        end else if (age_pending) begin
          writing   <= 1'b1;
          write_row <= 1'b0;
          write_age <= 1'b1;
        end
      end else if (!write_row) begin
        write_row <= 1'b1;
      end else begin
        writing   <= 1'b0;
        write_row <= 1'b0;
      end

      if (exp_valid)
        hold_valid <= 1'b1;
      else if (commit && !write_age)
        hold_valid <= 1'b0;

      if (age_taken)
        age_pending <= 1'b1;
      else if (commit && write_age)
        age_pending <= 1'b0;
    end
  end

  // credit accounting
  // A credit taken (or a notice accepted) leaves the free count until its
  // credit is returned or its record is acknowledged. Acknowledgements show
  // in rec_avail one cycle late and returns two, which only delays it.
  logic [9:0]  free;
  logic [1:0]  takes;
  logic        ft_take_q, mf_take_q, ft_return_q;
  logic [6:0]  free_at_least;
  logic [15:0] ack_distance;
  logic [15:0] sent_distance;
  logic        ack_accept;

  logic [15:0] sent_seq;

  // Distances from base_seq are held in registers, sent_span for sent_seq and
  // max_span for the furthest record sent, so that the batch and acknowledgement
  // checks start from flops instead of first subtracting base_seq.
  logic [15:0] sent_span;
  logic [15:0] max_span;

  // an acknowledgement names the last record taken and frees every record up to it
  // checked in one cycle and applied in the next, off the credit path
  logic [15:0] ack_check;

  assign ack_check     = ack_seq - base_seq + 16'd1;
  assign sent_distance = max_span;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack_accept   <= 1'b0;
      ack_distance <= '0;
    end else begin
      ack_accept   <= ack_valid && session_open && ack_check != 16'd0 && ack_check <= sent_distance;
      ack_distance <= ack_check;
    end
  end

  // Takes and returns are registered on arrival, and each table registers its
  // take, so a take is counted two cycles after the rec_avail it was decided on.
  // rec_avail therefore asks for six free credits, two takes for its own cycle
  // and two for each of the two cycles still on their way.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ft_take_q   <= 1'b0;
      mf_take_q   <= 1'b0;
      ft_return_q <= 1'b0;
    end else begin
      ft_take_q   <= ft_rec_take;
      mf_take_q   <= mf_rec_take;
      ft_return_q <= ft_rec_return;
    end
  end

  // A notice is counted a cycle after it is accepted, so rec_avail may not see
  // it yet. age_ready therefore asks for twelve free credits a cycle ahead, the
  // eight that covered the notice and the takes around it with takes counted
  // at once, and four more for the two cycles that a take is now on its way.
  // It is never high two cycles running.
  assign takes = 2'(ft_take_q) + 2'(mf_take_q) + 2'(age_taken);

  always_comb begin
    for (int k = 0; k < 7; k++)
      free_at_least[k] = free >= 10'(k + 6);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free      <= 10'(DEPTH);
      held      <= '0;
      rec_avail <= 1'b0;
      age_ready <= 1'b0;
    end else begin
      free      <= free - 10'(takes) + 10'(ft_return_q) + (ack_accept ? 10'(ack_distance[8:0]) : 10'd0);
      held      <= held + 9'(commit) - (ack_accept ? ack_distance[8:0] : 9'd0);
      rec_avail <= free_at_least[3'(takes)];
      age_ready <= free_at_least[6] && !age_pending && !age_taken && !age_ready;
    end
  end

  // sequence numbers and transmission
  logic [15:0] unsent;
  logic [15:0] hold_timer;
  logic [15:0] retry_timer;
  logic        due_by_time;

  assign unsent      = tail_seq - sent_seq;
  assign due_by_time = hold_timer >= hold_us;

  // registered, and a batch takes longer than two cycles to start the next
  logic [4:0] count_now;
  logic       timed_out;

  assign count_now = unsent >= 16'(BATCH_MAX) ? 5'(BATCH_MAX) : unsent[4:0];
  assign timed_out = tick_us && retry_timer >= timeout_us;

  // No batch is offered in the cycle after sent_seq moves, so batch_seq always
  // equals sent_seq while batch_due is high.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      batch_due   <= 1'b0;
      batch_seq   <= '0;
      batch_count <= '0;
      batch_plen  <= '0;
    end else begin
      batch_due   <= session_open && unsent != 16'd0 && (unsent >= 16'(BATCH_MAX) || due_by_time)
                     && !batch_taken && !session_start && !ack_accept && !timed_out;
      batch_seq   <= sent_seq;
      batch_count <= count_now;
      batch_plen  <= 16'd4 + {6'd0, count_now, 5'd0} + {7'd0, count_now, 4'd0};
    end
  end

  logic [15:0] base_next;
  logic [15:0] ack_step;
  logic [15:0] max_span_next;
  logic [15:0] taken_seq;
  logic [15:0] taken_span;
  logic [4:0]  taken_count;
  logic        session_restart;
  logic [15:0] batch_end;
  logic [15:0] batch_span;
  logic [15:0] batch_span_next;
  logic [15:0] max_span_after;

  // Host control takes a batch in the cycle before batch_taken. The batch
  // fields are held here for that cycle, its span moved by any acknowledgement
  // applied meanwhile, and a record committed then does not change the count.
  always_ff @(posedge clk) begin
    taken_seq   <= batch_seq;
    taken_span  <= sent_span - ack_step;
    taken_count <= batch_count;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      session_restart <= 1'b0;
    else
      session_restart <= session_start;
  end

  assign base_next = base_seq + ack_distance;

  // both spans move back by an acknowledgement applied in the same cycle
  assign ack_step        = ack_accept ? ack_distance : 16'd0;
  assign max_span_next   = max_span - ack_step;
  assign batch_end       = taken_seq + 16'(taken_count);
  assign batch_span      = taken_span + 16'(taken_count);
  assign batch_span_next = taken_span + 16'(taken_count) - ack_step;
  assign max_span_after  = batch_taken && batch_span > max_span && !batch_span[15] ? batch_span_next
                                                                                   : max_span_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      base_seq    <= '0;
      tail_seq    <= '0;
      sent_seq    <= '0;
      sent_span   <= '0;
      max_span    <= '0;
      hold_timer  <= '0;
      retry_timer <= '0;
      rewound     <= 1'b0;
    end else begin
      rewound <= 1'b0;

      if (commit)
        tail_seq <= tail_seq + 1'b1;

      if (ack_accept)
        base_seq <= base_next;

      if (unsent == 16'd0 || batch_taken)
        hold_timer <= '0;
      else if (tick_us && !due_by_time)
        hold_timer <= hold_timer + 1'b1;

      // A rewind or session start in the taking cycle wins over the batch, whose
      // records are then sent again. A batch that ends behind base_seq, passed
      // by an acknowledgement, resumes at base_seq.
      if (session_start) begin
        sent_seq    <= base_seq;
        sent_span   <= 16'd0 - ack_step;
        max_span    <= 16'd0 - ack_step;
        retry_timer <= '0;
      end else if (batch_taken && !rewound && !session_restart) begin
        max_span <= max_span_after;
        if (ack_accept)
          retry_timer <= '0;
        if (batch_span_next[15]) begin
          sent_seq  <= base_next;
          sent_span <= '0;
        end else begin
          sent_seq  <= batch_end;
          sent_span <= batch_span_next;
        end
      end else if (ack_accept || batch_taken) begin
        max_span <= max_span_after;
        if (ack_accept)
          retry_timer <= '0;
        if (ack_accept && ack_distance > sent_span) begin
          sent_seq  <= base_next;
          sent_span <= '0;
        end else begin
          sent_span <= sent_span - ack_step;
        end
      end else if (max_span == 16'd0 || !session_open) begin
        retry_timer <= '0;
      end else if (tick_us) begin
        if (retry_timer >= timeout_us) begin
          // go back to the oldest unacknowledged record
          sent_seq    <= base_seq;
          sent_span   <= '0;
          retry_timer <= '0;
          rewound     <= 1'b1;
        end else begin
          retry_timer <= retry_timer + 1'b1;
        end
      end
    end
  end

endmodule
