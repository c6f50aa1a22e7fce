module egress
  import flatey_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             snk_valid,
  input  logic [63:0]      snk_data,
  input  logic             snk_sof,
  input  logic             snk_last,
  input  logic [3:0]       snk_nbytes,
  input  logic [2:0]       snk_src,
  output logic             snk_room,
  output logic             snk_room_new,
  output logic             snk_room_new_ctrl,
  output logic             snk_hungry,

  output logic             tx_valid,
  input  logic             tx_ready,
  output logic [63:0]      tx_data,
  output logic             tx_last,
  output logic [3:0]       tx_nbytes,
  output logic             tx_edit,
  input  logic             tx_port_up,
  input  logic             link_up,

  input  logic [47:0]      cfg_card_mac,
  input  logic [47:0]      cfg_agent_mac,
  input  logic [7:0]       cfg_ctrl_share,
  input  logic [7:0]       cfg_start_words,

  output logic             pf_rq_valid,
  output logic [7:0]       pf_rq_index,
  output logic             pf_rq_idle,
  input  logic             pf_rd_valid,
  input  logic             pf_rd_word,
  input  logic [71:0]      pf_rd_data,

  input  logic             fence,
  output logic             fence_busy,

  output logic [4:0]       stat,
  output logic [LEN_W-1:0] stat_len
);

  // Port 4 splits its 1536 words into a main queue of 1024 and a control
  // queue of 512, so control frames can pass queued traffic.
  localparam bit DUAL      = PORT == HOST_PORT;
  localparam int MAIN_SIZE = DUAL ? 1024 : 1536;
  localparam int CTRL_BASE = 1024;
  localparam int CTRL_SIZE = 512;
  localparam int ROOM      = 40;
  localparam int FIFO      = 4;

  function automatic logic [10:0] queue_size(input logic q);
    return q ? 11'(CTRL_SIZE) : 11'(MAIN_SIZE);
  endfunction

  function automatic logic [10:0] advance(input logic q, input logic [10:0] addr);
    if (q)
      return addr == 11'(CTRL_BASE + CTRL_SIZE - 1) ? 11'(CTRL_BASE) : addr + 11'd1;
    else
      return addr == 11'(MAIN_SIZE - 1) ? 11'd0 : addr + 11'd1;
  endfunction

  // three banks of 512 words, one block RAM pair each
  // A valid read never meets a write of its own word, since the queue
  // refuses writes while it is full, so no bypass is built for that case.
  (* no_rw_check *) logic [63:0] bank0 [512];
  (* no_rw_check *) logic [63:0] bank1 [512];
  (* no_rw_check *) logic [63:0] bank2 [512];
  logic [10:0] wr_addr [2];
  logic [10:0] rd_addr [2];
  logic [10:0] fill [2];

  // sink words, registered on arrival
  logic        sink_valid;
  logic [63:0] sink_data;
  logic        sink_sof;
  logic        sink_last;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      sink_valid <= 1'b0;
    else
      sink_valid <= snk_valid;

  // kept apart from the other units' copies of the same bus
  (* keep *)
  always_ff @(posedge clk) begin
    sink_data <= snk_data;
    sink_sof  <= snk_sof;
    sink_last <= snk_last;
  end

  // write side
  logic        wr_queue;
  logic        frame_drop;
  logic        in_queue;
  logic        in_full;
  logic        in_write;
  logic        in_lost;

  assign in_queue = sink_sof ? (DUAL && sink_data[H_CTRL]) : wr_queue;
  assign in_full  = fill[in_queue] == queue_size(in_queue);
  assign in_write = sink_valid && !in_full && !(frame_drop && !sink_sof);
  assign in_lost  = sink_valid && in_full && !(frame_drop && !sink_sof);

  logic [10:0] write_at;
  assign write_at = wr_addr[in_queue];

  // room toward the fabric
  // The fabric knows the kind of a new frame from its source, so it gets a
  // flag for a new ordinary frame and one for a new control frame. On port
  // 4 each flag needs room for a whole frame in its own queue. A frame that
  // waits for room holds the sink, so a frame started with less room would
  // keep the other queue's frames out. A cell that continues a frame needs
  // room in that frame's queue alone. The fabric holds a sink for four
  // cycles after each cell, so the flag has caught up with the last word of
  // a frame and with the header of the next before a continuing cell is
  // granted on it.
  localparam int ROOM_NEW = DUAL ? 256 : ROOM;

  logic [1:0] queue_room;
  logic [1:0] queue_open;
  logic       all_room;
  logic       frame_open;
  logic       open_next;
  logic       open_queue;

  assign queue_room[0] = (11'(MAIN_SIZE) - fill[0]) >= 11'(ROOM);
  assign queue_room[1] = !DUAL || (11'(CTRL_SIZE) - fill[1]) >= 11'(ROOM);
  assign queue_open[0] = (11'(MAIN_SIZE) - fill[0]) >= 11'(ROOM_NEW);
  assign queue_open[1] = !DUAL || (11'(CTRL_SIZE) - fill[1]) >= 11'(ROOM_NEW);
  assign all_room      = queue_room[0] && queue_room[1];
  assign open_next     = sink_valid ? !sink_last : frame_open;
  assign open_queue    = sink_valid ? in_queue : wr_queue;

  always_ff @(posedge clk) begin
    if (in_write && write_at[10:9] == 2'd0)
      bank0[write_at[8:0]] <= sink_data;
    if (in_write && write_at[10:9] == 2'd1)
      bank1[write_at[8:0]] <= sink_data;
    if (in_write && write_at[10:9] == 2'd2)
      bank2[write_at[8:0]] <= sink_data;
  end

  // fetch
  typedef enum logic [1:0] {
    F_IDLE,
    F_HDR,
    F_BODY
  } fetch_t;

  fetch_t      fetch;
  logic        fetch_queue;
  logic [7:0]  left;
  logic        started;
  logic        issue;
  logic        issue_header;
  logic        issue_last;
  logic        issue_queue;
  logic        issue_edit;
  logic        issue_q;
  logic        issue_header_q;
  logic        issue_last_q;
  logic        out_valid_q;
  logic        out_header_q;
  logic        out_last_q;
  logic        out_edit_q;
  logic [63:0] read_data;
  logic        read_valid;
  logic        read_header;
  logic        read_last;

  logic [FIFO-1:0][65:0] fifo;
  logic [2:0]  fifo_count;
  logic [1:0]  fifo_wr;
  logic [1:0]  fifo_rd;
  logic        fifo_space;
  logic        fifo_low;
  logic        fifo_pop;

  logic        has_main;
  logic        has_ctrl;
  logic        pick_ctrl;
  logic [10:0] avail;
  logic [7:0]  start_words;
  logic [7:0]  threshold;
  logic [1:0]  reached;
  logic [10:0] fill_next [2];
  logic        go;
  logic signed [17:0] credit;

  assign has_main   = fill[0] != 11'd0;
  assign has_ctrl   = DUAL && fill[1] != 11'd0;
  assign pick_ctrl  = has_ctrl && (credit >= 0 || !has_main);
  assign fifo_space = 4'(fifo_count) + 4'(issue_q) + 4'(out_valid_q) + 4'(read_valid) < 4'(FIFO);
  assign fifo_low   = fifo_count == 3'd0 && !issue_q && !out_valid_q && !read_valid;
  assign avail      = fill[fetch_queue];
  assign go         = started || reached[fetch_queue] || avail >= 11'(left);

  // The threshold is registered twice and compared with the fill into a flag
  // per queue, so a new value applies three cycles after it is written and a
  // frame starts a cycle after its fill reaches the threshold. Before the
  // start only writes change the fill of the fetched queue, so the late flag
  // never starts a frame early.
  // kept apart from the other units' copies of the same bus
  (* keep *)
  always_ff @(posedge clk) begin
    start_words <= cfg_start_words;
    threshold   <= start_words == 8'd0 ? 8'd1 : start_words;
  end

  // rewrite of the fetched frame
  logic        rewrite;
  logic        edit_due;
  logic        edit_second;
  logic        profile_ready;
  logic        edit_read;
  logic        edit_first_read;
  logic [63:0] edit_beat0;
  logic [63:0] edit_beat1;
  logic [5:0]  edit_enables;
  logic        long_frame;

  logic        request_set;

  // A pop takes four bytes off the first cell's cover of the refill, so a
  // popped frame that is not yet whole starts three cycles after its
  // threshold is reached.
  logic [1:0]  go_age;
  logic        pop_hold;

  assign pop_hold = edit_enables[3:2] == 2'd2 && go_age != 2'd3 && avail < 11'(left);

  assign request_set = fetch == F_HDR && read_valid && read_header && rewrite;

  // The profile is asked for as soon as the header word is read. The answer
  // reaches the request and ready flops through their enable and synchronous
  // reset pins alone, one LUT deep. Word 0 makes the profile ready, since
  // word 1 follows in the next cycle, well ahead of the second edit beat.
  // The ready flop lies toward the profile table, so it is cleared from the
  // flop of the first edit read rather than from the issue logic. It is then
  // high a cycle longer, while the second beat is issued without it.
  always_ff @(posedge clk) begin
    if (rst || pf_rd_valid)
      pf_rq_valid <= 1'b0;
    else if (request_set)
      pf_rq_valid <= 1'b1;
    if (rst || edit_first_read)
      profile_ready <= 1'b0;
    else if (pf_rd_valid && !pf_rd_word)
      profile_ready <= 1'b1;
  end

  always_comb begin
    issue        = 1'b0;
    issue_edit   = 1'b0;
    issue_header = 1'b0;
    issue_last   = 1'b0;
    issue_queue  = fetch_queue;
    case (fetch)
      F_IDLE:
        if ((has_main || has_ctrl) && fifo_space) begin
          issue        = 1'b1;
          issue_header = 1'b1;
          issue_queue  = pick_ctrl;
        end
      // The two edit beats enter the empty pipeline in consecutive cycles
      // right ahead of the first data word, so none of the three waits for
      // room and the beats land in entries 0 and 1 of the head queue.
      F_BODY:
        if (edit_due) begin
          if (edit_second || (go && avail != 11'd0 && profile_ready && fifo_low && !pop_hold)) begin
            issue_edit   = 1'b1;
            issue_header = 1'b1;
          end
        end else if (go && avail != 11'd0 && fifo_space) begin
          issue      = 1'b1;
          issue_last = left == 8'd1;
        end
      default: ;
    endcase
  end

  logic [10:0] read_at;
  logic [1:0]  read_bank;
  logic [63:0] read0;
  logic [63:0] read1;
  logic [63:0] read2;
  logic [1:0]  out_bank;
  logic [63:0] out0;
  logic [63:0] out1;
  logic [63:0] out2;

  assign read_at = rd_addr[issue_queue];

  always_ff @(posedge clk) begin
    read0     <= bank0[read_at[8:0]];
    read1     <= bank1[read_at[8:0]];
    read2     <= bank2[read_at[8:0]];
    read_bank <= read_at[10:9];
  end

  // Every block RAM output is registered in the fabric before the bank
  // multiplexer, and once more after it. The static placer fails to
  // separate the block RAMs when their outputs meet in one multiplexer.
  always_ff @(posedge clk) begin
    out0     <= read0;
    out1     <= read1;
    out2     <= read2;
    out_bank <= read_bank;
  end

  // an edit beat enters the head queue as zero data
  always_ff @(posedge clk)
    if (out_edit_q)
      read_data <= '0;
    else
      read_data <= out_bank == 2'd0 ? out0 : out_bank == 2'd1 ? out1 : out2;

  always_comb
    for (int q = 0; q < 2; q++)
      fill_next[q] = fill[q] + 11'(in_write && in_queue == q[0]) - 11'(issue && issue_queue == q[0]);

  logic [7:0] header_words;
  assign header_words = 8'(read_data[H_LEN + 3 +: 8]) + 8'(read_data[H_LEN +: 3] != 3'd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_queue    <= 1'b0;
      frame_drop  <= 1'b0;
      wr_addr[0]  <= '0;
      wr_addr[1]  <= 11'(CTRL_BASE);
      rd_addr[0]  <= '0;
      rd_addr[1]  <= 11'(CTRL_BASE);
      fill[0]     <= '0;
      fill[1]     <= '0;
      reached     <= '0;
      fetch       <= F_IDLE;
      fetch_queue <= 1'b0;
      left        <= '0;
      started     <= 1'b0;
      issue_q        <= 1'b0;
      out_valid_q    <= 1'b0;
      out_header_q   <= 1'b0;
      out_last_q     <= 1'b0;
      out_edit_q     <= 1'b0;
      issue_header_q <= 1'b0;
      issue_last_q   <= 1'b0;
      read_valid     <= 1'b0;
      read_header    <= 1'b0;
      read_last      <= 1'b0;
      edit_due       <= 1'b0;
      edit_second    <= 1'b0;
      go_age         <= '0;
      edit_read      <= 1'b0;
      edit_first_read <= 1'b0;
      fifo_count  <= '0;
      fifo_wr     <= '0;
      fifo_rd     <= '0;
      frame_open  <= 1'b0;
      snk_room    <= 1'b0;
      snk_room_new <= 1'b0;
      snk_room_new_ctrl <= 1'b0;
      snk_hungry  <= 1'b0;
    end else begin
      if (sink_valid) begin
        wr_queue   <= in_queue;
        frame_drop <= sink_sof ? in_full : (frame_drop || in_full);
      end
      if (in_write)
        wr_addr[in_queue] <= advance(in_queue, wr_addr[in_queue]);
      if (issue)
        rd_addr[issue_queue] <= advance(issue_queue, rd_addr[issue_queue]);
      for (int q = 0; q < 2; q++) begin
        fill[q]    <= fill_next[q];
        reached[q] <= fill[q] >= 11'(threshold);
      end

      issue_q        <= issue || issue_edit;
      issue_header_q <= issue_header;
      issue_last_q   <= issue_last;
      out_valid_q    <= issue_q;
      out_header_q   <= issue_header_q;
      out_last_q     <= issue_last_q;
      out_edit_q     <= edit_read;
      read_valid     <= out_valid_q;
      read_header    <= out_header_q;
      read_last      <= out_last_q;

      if (fetch != F_BODY)
        go_age <= '0;
      else if (go && go_age != 2'd3)
        go_age <= go_age + 2'd1;

      edit_read       <= issue_edit;
      edit_first_read <= issue_edit && !edit_second;
      if (issue_edit) begin
        edit_second <= !edit_second;
        edit_due    <= !edit_second;
      end

      case (fetch)
        F_IDLE:
          if (issue) begin
            fetch       <= F_HDR;
            fetch_queue <= issue_queue;
          end
        F_HDR:
          if (read_valid && read_header) begin
            left        <= header_words;
            started     <= 1'b0;
            edit_due    <= rewrite;
            edit_second <= 1'b0;
            if (header_words == 8'd0)
              fetch <= F_IDLE;
            else
              fetch <= F_BODY;
          end
        F_BODY:
          if (issue) begin
            left    <= left - 8'd1;
            started <= 1'b1;
            if (left == 8'd1)
              fetch <= F_IDLE;
          end
        default:
          fetch <= F_IDLE;
      endcase

      fifo_count <= fifo_count + 3'(read_valid) - 3'(fifo_pop);
      if (read_valid)
        fifo_wr <= fifo_wr + 2'd1;
      if (fifo_pop)
        fifo_rd <= fifo_rd + 2'd1;
      if (edit_first_read) begin
        fifo_wr <= '0;
        fifo_rd <= '0;
      end

      if (sink_valid)
        frame_open <= !sink_last;
      snk_room     <= open_next ? queue_room[open_queue] : all_room;
      snk_room_new <= queue_open[0];
      snk_room_new_ctrl <= queue_open[DUAL];
      // hungry from the header fetch on, so the second cell is asked for
      // while the first one is still arriving
      snk_hungry <= fetch == F_BODY && avail < 11'd16 && avail < 11'(left);
    end
  end

  always_ff @(posedge clk)
    if (read_valid)
      fifo[fifo_wr] <= {read_header, read_last, read_data};

  // Punts, injected frames and control frames keep their headers.
  assign rewrite = read_data[H_RW_EN] && !read_data[H_PUNT] && !read_data[H_CTRL] &&
                   read_data[H_SRC +: 3] != 3'(CTRL_NODE) && header_words != 8'd0;

  // a push must not take the frame past 1518 bytes without FCS; the
  // comparison with 1514 is written out, since a comparator takes a carry chain
  always_ff @(posedge clk)
    if (fetch == F_HDR && read_valid && read_header) begin
      pf_rq_index <= read_data[H_RW_PROF +: 8];
      long_frame  <= read_data[10] && (read_data[9] || (read_data[8] && read_data[7:5] == 3'b111 &&
                     (read_data[4] || (read_data[3] && (read_data[2] || (read_data[1] && read_data[0]))))));
    end

  // profile words, with profile byte 1 first in beat 0 and byte 9 first in
  // beat 1; byte 0 holds the enables
  function automatic logic [63:0] byte_swap(input logic [63:0] word);
    for (int b = 0; b < 8; b++)
      byte_swap[8*b +: 8] = word[56 - 8*b +: 8];
  endfunction

  always_ff @(posedge clk) begin
    if (pf_rd_valid && !pf_rd_word)
      edit_beat0 <= byte_swap(pf_rd_data[63:0]);
    if (pf_rd_valid && pf_rd_word)
      edit_beat1 <= byte_swap(pf_rd_data[71:8]);
    if (pf_rd_valid && !pf_rd_word)
      edit_enables <= pf_rd_data[69:64];
  end

  // framing toward the MAC
  logic [65:0] head_entry;
  logic        out_valid;
  logic        out_ready;
  logic        tx_control;
  logic [3:0]  format_stat;
  logic        format_busy;
  logic        format_in_body;
  logic        lost_q;

  // The edit beats reach the head as zero entries 0 and 1, and their bytes
  // are ORed in from registers that are zero at every other entry: beat 0
  // inside the selection of entries 0 and 1, beat 1 after the last stage.
  // Beat 0 is loaded while it is in the pipeline, with the queue empty, and
  // beat 1 when beat 0 is taken, so no multiplexer is added.
  logic [63:0] edit_head0;
  logic [63:0] edit_head1;
  logic        edit_taken;

  assign edit_taken = fifo_pop && head_entry[65] && format_in_body;

  always_ff @(posedge clk) begin
    if (rst || (edit_taken && fifo_rd == 2'd0))
      edit_head0 <= '0;
    else if (edit_first_read)
      edit_head0 <= edit_beat0;
    if (rst || (edit_taken && fifo_rd == 2'd1))
      edit_head1 <= '0;
    else if (edit_taken && fifo_rd == 2'd0)
      edit_head1 <= edit_beat1;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [65:0] head_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  head_flags;

  // whole entry first, since Icarus takes no part select of a variable entry
  assign head_word  = fifo[fifo_rd];
  assign head_flags = head_word[65:64];
  assign head_entry = {head_flags,
                       (fifo_rd[1] ? (fifo_rd[0] ? fifo[3][63:0] : fifo[2][63:0])
                                   : ((fifo_rd[0] ? fifo[1][63:0] : fifo[0][63:0]) | edit_head0)) | edit_head1};
  assign out_valid  = fifo_count != 3'd0;
  assign fifo_pop   = out_valid && out_ready;

  egress_format #(.PUNT_ENCAP(DUAL)) format (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (out_valid),
    .in_ready   (out_ready),
    .in_data    (head_entry[63:0]),
    .in_header  (head_entry[65]),
    .in_last    (head_entry[64]),
    .link_up    (link_up),
    .tx_port_up (tx_port_up),
    .card_mac   (cfg_card_mac),
    .agent_mac  (cfg_agent_mac),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .tx_last    (tx_last),
    .tx_nbytes  (tx_nbytes),
    .tx_edit    (tx_edit),
    .tx_control (tx_control),
    .edit_enables (edit_enables),
    .edit_too_long (long_frame && edit_enables[3:2] == 2'd1),
    .busy       (format_busy),
    .in_body    (format_in_body),
    .stat       (format_stat),
    .stat_len   (stat_len)
  );

  // control share: every word sent earns the share in 1/256 of a word,
  // every control word sent costs a whole word
  // The share counts words a cycle after they are sent, from registered
  // copies of the handshake.
  localparam logic signed [17:0] CREDIT_CAP = 18'sd49152;
  logic signed [17:0] credit_next;
  logic               sent;
  logic               sent_control;
  logic [7:0]         share;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      sent <= 1'b0;
    else
      sent <= tx_valid && tx_ready;

  always_ff @(posedge clk) begin
    sent_control <= tx_control;
    share        <= cfg_ctrl_share;
  end

  always_comb begin
    credit_next = credit;
    if (sent)
      credit_next = credit + $signed({10'd0, share}) - (sent_control ? 18'sd256 : 18'sd0);
    if (credit_next > CREDIT_CAP)
      credit_next = CREDIT_CAP;
    if (credit_next < -CREDIT_CAP)
      credit_next = -CREDIT_CAP;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      credit <= '0;
      lost_q <= 1'b0;
    end else begin
      credit <= DUAL ? credit_next : 18'sd0;
      lost_q <= in_lost;
    end
  end

  assign stat = {format_stat[3], lost_q, format_stat[2:0]};

  // A port is idle for the profile read port while no started frame of it
  // is on its way to the MAC.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      pf_rq_idle <= 1'b1;
    else
      pf_rq_idle <= !(fetch == F_BODY && started) && !format_busy;

  // profile fence
  // Only the main queue is watched, because the control queue of port 4
  // holds control frames alone, which are never rewritten. The fence takes
  // the address of the last header written, if that header is still to be
  // read, and stays busy until the fetch reads a header there.
  logic [10:0] last_header;
  logic [10:0] fence_header;
  logic        header_written;
  logic        header_unread;
  logic        read_last_header;
  logic        read_fence_header;
  logic        header_read;
  logic        fence_q;

  // kept apart so that fence reaches fence_busy through one LUT
  (* keep *) logic fence_hold;

  assign header_read       = fetch == F_IDLE && issue && !issue_queue;
  assign header_written    = in_write && sink_sof && !in_queue;
  assign read_last_header  = header_read && rd_addr[0] == last_header;
  assign read_fence_header = header_read && rd_addr[0] == fence_header;
  assign fence_hold        = fence_q ? header_unread && !read_last_header : fence_busy && !read_fence_header;

  always_ff @(posedge clk) begin
    if (header_written)
      last_header <= write_at;
    if (fence_q)
      fence_header <= last_header;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      header_unread <= 1'b0;
      fence_q       <= 1'b0;
      fence_busy    <= 1'b0;
    end else begin
      fence_q <= fence;
      if (header_written)
        header_unread <= 1'b1;
      else if (read_last_header)
        header_unread <= 1'b0;
      fence_busy <= fence || fence_hold;
    end
  end

  // frame ends and byte counts come from the header length
  logic unused_ok;
  assign unused_ok = ^{snk_nbytes, snk_src};

endmodule
