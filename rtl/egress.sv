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
  output logic             snk_hungry,

  output logic             tx_valid,
  input  logic             tx_ready,
  output logic [63:0]      tx_data,
  output logic             tx_last,
  output logic [3:0]       tx_nbytes,
  input  logic             tx_port_up,
  input  logic             link_up,

  input  logic [47:0]      cfg_card_mac,
  input  logic [47:0]      cfg_agent_mac,
  input  logic [7:0]       cfg_ctrl_share,
  input  logic [7:0]       cfg_start_words,

  output logic [3:0]       stat,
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
  logic [63:0] bank0 [512];
  logic [63:0] bank1 [512];
  logic [63:0] bank2 [512];
  logic [10:0] wr_addr [2];
  logic [10:0] rd_addr [2];
  logic [10:0] fill [2];

  // sink words, registered on arrival
  logic        sink_valid;
  logic [63:0] sink_data;
  logic        sink_sof;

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
  logic        issue_q;
  logic        issue_header_q;
  logic        issue_last_q;
  logic [63:0] read_data;
  logic        read_valid;
  logic        read_header;
  logic        read_last;

  logic [FIFO-1:0][65:0] fifo;
  logic [2:0]  fifo_count;
  logic [1:0]  fifo_wr;
  logic [1:0]  fifo_rd;
  logic        fifo_space;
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
  assign fifo_space = 4'(fifo_count) + 4'(issue_q) + 4'(read_valid) < 4'(FIFO);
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

  always_comb begin
    issue        = 1'b0;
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
      F_BODY:
        if (go && avail != 11'd0 && fifo_space) begin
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

  assign read_at = rd_addr[issue_queue];

  always_ff @(posedge clk) begin
    read0     <= bank0[read_at[8:0]];
    read1     <= bank1[read_at[8:0]];
    read2     <= bank2[read_at[8:0]];
    read_bank <= read_at[10:9];
  end

  // block RAM output is registered once more before any logic
  always_ff @(posedge clk)
    read_data <= read_bank == 2'd0 ? read0 : read_bank == 2'd1 ? read1 : read2;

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
      issue_header_q <= 1'b0;
      issue_last_q   <= 1'b0;
      read_valid     <= 1'b0;
      read_header    <= 1'b0;
      read_last      <= 1'b0;
      fifo_count  <= '0;
      fifo_wr     <= '0;
      fifo_rd     <= '0;
      snk_room    <= 1'b0;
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

      issue_q        <= issue;
      issue_header_q <= issue_header;
      issue_last_q   <= issue_last;
      read_valid     <= issue_q;
      read_header    <= issue_header_q;
      read_last      <= issue_last_q;

      case (fetch)
        F_IDLE:
          if (issue) begin
            fetch       <= F_HDR;
            fetch_queue <= issue_queue;
          end
        F_HDR:
          if (read_valid && read_header) begin
            left    <= header_words;
            started <= 1'b0;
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

      snk_room   <= (11'(MAIN_SIZE) - fill[0]) >= 11'(ROOM) &&
                    (!DUAL || (11'(CTRL_SIZE) - fill[1]) >= 11'(ROOM));
      // hungry from the header fetch on, so the second cell is asked for
      // while the first one is still arriving
      snk_hungry <= fetch == F_BODY && avail < 11'd16 && avail < 11'(left);
    end
  end

  always_ff @(posedge clk)
    if (read_valid)
      fifo[fifo_wr] <= {read_header, read_last, read_data};

  // framing toward the MAC
  logic [65:0] head_entry;
  logic        out_valid;
  logic        out_ready;
  logic        tx_control;
  logic [2:0]  format_stat;
  logic        lost_q;

  assign head_entry = fifo[fifo_rd];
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
    .tx_control (tx_control),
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

  assign stat = {lost_q, format_stat};

  // frame ends and byte counts come from the header length
  logic unused_ok;
  assign unused_ok = ^{snk_last, snk_nbytes, snk_src};

endmodule
