module ingress
  import flatey_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                rx_valid,
  output logic                rx_ready,
  input  logic [63:0]         rx_data,
  input  logic                rx_last,
  input  logic [3:0]          rx_nbytes,
  input  logic [1:0]          rx_status,
  input  logic                rx_lost,

  input  logic [47:0]         cfg_card_mac,
  input  logic                lookup_open,

  output logic                key_valid,
  input  logic                key_ready,
  output logic [KEY_W-1:0]    key,
  output logic [LEN_W-1:0]    key_len,
  output logic [TAG_W-1:0]    key_tag,

  input  logic                fres_valid,
  // tag bit 5 is always zero because the ring holds 32 frames
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]    fres_tag,
  input  logic [1:0]          fres_kind,
  input  logic [ACTION_W-1:0] fres_action,
  input  logic [10:0]         fres_hash,

  input  logic                mres_valid,
  input  logic [TAG_W-1:0]    mres_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]          mres_kind,
  input  logic [2:0]          mres_reason,
  input  logic [ACTION_W-1:0] mres_action,

  output logic [5:0]          src_head,
  output logic [23:0]         src_cell_words,
  output logic [5:0]          src_cell_last,
  input  logic                fab_rd,
  input  logic [2:0]          fab_rd_sink,
  output logic [63:0]         src_data,
  output logic                src_last,
  output logic [3:0]          src_nbytes,

  output logic [7:0]          stat,
  output logic [LEN_W-1:0]    stat_len
);

  // The ring of frames in the buffer is 32 deep although tags have six bits.
  // A frame starts only with room for the longest frame and its header word
  // (191 words), so at most 36 minimum frames fit and the last few are refused
  // as buffer full. A request on the agent link may be longer (195 words).
  localparam int RING_W    = 5;
  localparam int RING      = 1 << RING_W;
  localparam int QUEUE_W   = 4;
  localparam int QUEUE     = 1 << QUEUE_W;
  localparam int QUEUES    = 6;
  localparam int SIDE      = 4;
  localparam int MAX_WORDS   = 1 + (FRAME_MAX_LEN + 7) / 8;
  localparam int AGENT_WORDS = 1 + (AGENT_MAX_LEN + 7) / 8;

  typedef logic [RING_W-1:0] tag_t;

  // ring pointers
  logic [RING_W:0] alloc_ptr;
  logic [RING_W:0] head_ptr;
  logic [RING_W:0] release_ptr;
  logic [RING_W:0] ring_count;
  tag_t            head_tag;
  tag_t            release_tag;

  assign head_tag    = head_ptr[RING_W-1:0];
  assign release_tag = release_ptr[RING_W-1:0];

  // per frame state
  logic [RING-1:0] frame_control;
  logic [RING-1:0] front_done;
  logic [RING-1:0] mega_done;
  logic [RING-1:0] released;

  logic [8:0]      start_mem [RING];
  logic [19:0]     info_mem [RING];
  logic [26:0]     front_mem [RING];
  logic [19:0]     mega_mem [RING];
  logic [11:0]     header_mem [RING];

  // receive queue head
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic [3:0]  in_nbytes;
  logic [1:0]  in_status;
  logic        in_lost;
  logic [47:0] card_mac;

  // receive side
  logic        in_frame;
  logic        frame_drop;
  logic        frame_skip;
  logic        parse_take;
  logic        frame_long;
  logic [8:0]  frame_base;
  logic [8:0]  write_addr;
  logic [7:0]  frame_words;
  logic        word_first;
  logic        too_long;
  logic        words_two;
  logic        words_max;
  logic        words_agent;
  logic        words_last_short;
  logic [7:0]  words_next;
  logic [8:0]  word_addr;
  logic [8:0]  used;
  logic        room_ok;
  logic        room_q;
  logic        drop_now;
  logic        just_ended;
  logic        word_hold;
  logic        word_take;
  logic        write_en;
  logic [LEN_W-1:0] frame_len;
  logic        frame_take;
  logic        oversize;
  logic        open_q;
  logic        keys_full;
  logic        room_agent_ok;
  logic        room_agent_q;
  logic        frame_room_agent;
  logic        request;
  logic        late_drop;

  logic        key_pend;
  tag_t        pend_tag;
  logic [LEN_W-1:0] pend_len;
  logic [KEY_W-1:0] parsed_key;
  logic        parsed_control;

  // end of frame, decided with the last word and applied a cycle later
  logic [7:0]       end_next;
  logic [7:0]       end_stat;
  logic [LEN_W-1:0] end_len;
  logic             alloc;
  logic             alloc_control;
  logic [RING-1:0]  alloc_hot;

  // Words from the RX FIFO land in a register, wait in a queue of four and
  // are handled from a head register, so the handshake inputs meet one LUT
  // before any flop and the frame logic starts from flops. A landed word
  // goes straight to the head when the queue is empty. rx_ready is a flop
  // that asks for a word only while the queue keeps two entries free.
  localparam int INQ = 4;

  logic                 land_valid;
  logic [71:0]          land_word;
  logic [71:0]          in_word;
  logic                 head_load;
  logic [INQ-1:0]       inq_wr_hot;
  logic [INQ-1:0]       inq_rd_hot;
  logic                 inq_wr_lap;
  logic                 inq_rd_lap;
  logic [INQ-1:0][71:0] inq_word;
  logic [1:0]           inq_wr_index;
  logic [1:0]           inq_rd_index;
  logic [2:0]           inq_count;
  logic                 inq_empty;
  logic                 inq_push;
  logic                 inq_pop;

  always_comb begin
    inq_wr_index = '0;
    inq_rd_index = '0;
    for (int i = 0; i < INQ; i++) begin
      if (inq_wr_hot[i])
        inq_wr_index = inq_wr_index | 2'(i);
      if (inq_rd_hot[i])
        inq_rd_index = inq_rd_index | 2'(i);
    end
    inq_count = {inq_wr_lap, inq_wr_index} - {inq_rd_lap, inq_rd_index};
    inq_empty = inq_count == 3'd0;
    head_load = !in_valid || word_take;
    inq_pop   = head_load && !inq_empty;
    inq_push  = land_valid && !(head_load && inq_empty);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      inq_wr_hot <= INQ'(1);
      inq_wr_lap <= 1'b0;
      inq_rd_hot <= INQ'(1);
      inq_rd_lap <= 1'b0;
      land_valid <= 1'b0;
      in_valid   <= 1'b0;
      rx_ready   <= 1'b0;
    end else begin
      land_valid <= rx_valid && rx_ready;
      if (inq_push)
        inq_wr_hot <= {inq_wr_hot[INQ-2:0], inq_wr_hot[INQ-1]};
      if (inq_push && inq_wr_hot[INQ-1])
        inq_wr_lap <= !inq_wr_lap;
      if (inq_pop)
        inq_rd_hot <= {inq_rd_hot[INQ-2:0], inq_rd_hot[INQ-1]};
      if (inq_pop && inq_rd_hot[INQ-1])
        inq_rd_lap <= !inq_rd_lap;
      if (head_load)
        in_valid <= !inq_empty || land_valid;
      rx_ready <= inq_count + 3'(inq_push) - 3'(inq_pop) <= 3'(INQ - 2);
    end

  always_ff @(posedge clk) begin
    land_word <= {rx_last, rx_nbytes, rx_status, rx_lost, rx_data};
    for (int i = 0; i < INQ; i++)
      if (inq_push && inq_wr_hot[i])
        inq_word[i] <= land_word;
    if (head_load)
      in_word <= inq_empty ? land_word : inq_word[inq_rd_index];
  end

  // kept apart from the other units' copies of the same bus
  (* keep *)
  always_ff @(posedge clk)
    card_mac <= cfg_card_mac;

  assign {in_last, in_nbytes, in_status, in_lost, in_data} = in_word;

  // A word is taken no sooner than the third cycle after a last word. The
  // frame is allocated in the first of the two idle cycles and the room
  // check is registered in the second, so the next frame starts on the new
  // frame base and ring count. While a key waits and the next is pending,
  // the port holds its queue, except during the clear passes, when the
  // arbiter takes no key for 64K cycles. Frames are then taken and dropped
  // as buffer full, because the RX FIFO would overflow behind a stalled port
  // long before the passes end.
  assign keys_full  = key_pend && key_valid;
  assign word_take  = in_valid && !word_hold && !(keys_full && open_q);
  assign frame_take = word_take && !in_lost;
  assign word_first = !in_frame;
  assign used       = frame_base - start_mem[head_tag];
  assign room_ok    = (ring_count == '0 || used <= 9'(512 - MAX_WORDS - 1)) && ring_count < (RING_W+1)'(RING);
  assign drop_now   = word_first ? !room_q || keys_full : frame_drop || late_drop;
  assign parse_take = frame_take && !(word_first ? !room_q || keys_full : frame_skip);
  assign word_addr  = word_first ? frame_base + 9'd1 : write_addr;
  assign write_en   = frame_take && !drop_now && !too_long;
  assign frame_len  = {frame_words, 3'b000} + LEN_W'(in_nbytes);
  assign words_next = word_first ? 8'd1 : frame_words + 8'd1;

  // The parser flags a request from the third word on, from registered
  // compares, so a request on the agent link that started with room for an
  // ordinary frame only is dropped there, before it can outgrow that room.
  // Other frames on the agent link keep the limit of every port. The limits
  // are flags kept with the word count, so the write enable sees no compare.
  assign too_long      = !word_first && (frame_long || (parsed_control ? words_agent : words_max));
  assign room_agent_ok = ring_count == '0 || used <= 9'(512 - AGENT_WORDS - 1);
  assign request       = PORT == HOST_PORT && !word_first && words_two && parsed_control;
  assign late_drop     = request && !frame_room_agent;
  assign oversize      = PORT == HOST_PORT && !request && (words_max || (words_last_short && in_nbytes > 4'(FRAME_MAX_LEN % 8)));

  // A frame dropped at its first word never reaches the parser, which may
  // hold a pending key. A request dropped at its third word is still parsed,
  // which is harmless, so the parser's enable does not wait for the request
  // flag.
  ingress_parser #(.PORT(PORT)) parser (
    .clk         (clk),
    .word_valid  (parse_take),
    .word_data   (in_data),
    .word_first  (word_first),
    .word_last   (in_last),
    .word_nbytes (in_nbytes),
    .card_mac    (card_mac),
    .key         (parsed_key),
    .control     (parsed_control)
  );

  // ingress buffer
  logic [63:0] buffer [512];
  logic [8:0]  read_addr;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (write_en)
      buffer[word_addr] <= in_data;
    read_word <= buffer[read_addr];
  end

  // The decision of the last word goes only to these flops, and the wide
  // allocation below is enabled from them in the idle cycle that follows.
  // Bit 0 marks a good frame, which is exactly a frame to allocate.
  always_comb begin
    end_next = '0;
    if (word_take && in_last) begin
      if (in_lost || drop_now)
        end_next[4] = 1'b1;
      else if (in_status != 2'd0)
        end_next[{1'b0, in_status}] = 1'b1;
      else if (too_long || oversize)
        end_next[2] = 1'b1;
      else begin
        end_next[0] = 1'b1;
        end_next[6] = parsed_control;
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      end_stat <= '0;
    else
      end_stat <= end_next;

  always_ff @(posedge clk)
    end_len <= frame_len;

  assign alloc         = end_stat[0];
  assign alloc_control = end_stat[6];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open_q      <= 1'b0;
      room_q      <= 1'b0;
      room_agent_q     <= 1'b0;
      frame_room_agent <= 1'b0;
      just_ended  <= 1'b0;
      word_hold   <= 1'b1;
      in_frame    <= 1'b0;
      frame_drop  <= 1'b0;
      frame_skip  <= 1'b0;
      frame_long  <= 1'b0;
      frame_base  <= '0;
      write_addr  <= '0;
      frame_words <= '0;
      words_two   <= 1'b0;
      words_max   <= 1'b0;
      words_agent <= 1'b0;
      words_last_short <= 1'b0;
      alloc_ptr   <= '0;
      alloc_hot   <= RING'(1);
      key_pend    <= 1'b0;
      pend_tag    <= '0;
      pend_len    <= '0;
      key_valid   <= 1'b0;
      key_tag     <= '0;
      key_len     <= '0;
    end else begin
      open_q     <= lookup_open;
      just_ended <= frame_take && in_last;
      word_hold  <= (frame_take && in_last) || just_ended;
      room_q     <= room_ok;
      room_agent_q <= room_agent_ok;

      if (frame_take) begin
        in_frame    <= !in_last;
        write_addr  <= word_addr + 9'd1;
        frame_words <= words_next;
        words_two   <= words_next >= 8'd2;
        words_max   <= words_next >= 8'(MAX_WORDS - 1);
        words_agent <= words_next >= 8'(AGENT_WORDS - 1);
        words_last_short <= words_next == 8'(FRAME_MAX_LEN / 8);
        if (word_first) begin
          frame_drop       <= !room_q || keys_full;
          frame_skip       <= !room_q || keys_full;
          frame_room_agent <= room_agent_q;
        end else if (late_drop) begin
          frame_drop <= 1'b1;
        end
        frame_long <= too_long;
      end

      // write_addr already points past the last word
      if (alloc) begin
        frame_base <= write_addr;
        alloc_ptr  <= alloc_ptr + 1'b1;
        alloc_hot  <= {alloc_hot[RING-2:0], alloc_hot[RING-1]};
        if (!alloc_control) begin
          key_pend <= 1'b1;
          pend_tag <= alloc_ptr[RING_W-1:0];
          pend_len <= end_len;
        end
      end

      if (key_valid && key_ready)
        key_valid <= 1'b0;
      if (key_pend && !key_valid) begin
        key_valid <= 1'b1;
        key_tag   <= TAG_W'(pend_tag);
        key_len   <= pend_len;
        key_pend  <= 1'b0;
      end
    end
  end

  // The parser holds its fields until the next frame starts, and rx_ready
  // stays low while a finished key cannot leave. The key is taken no earlier
  // than two cycles after the last word, when the parser flags have settled.
  always_ff @(posedge clk)
    if (key_pend && !key_valid)
      key <= parsed_key;

  always_ff @(posedge clk)
    if (alloc) begin
      start_mem[alloc_ptr[RING_W-1:0]] <= frame_base;
      info_mem[alloc_ptr[RING_W-1:0]]  <= {frame_base, end_len};
    end

  // results, registered on arrival
  logic        front_valid;
  tag_t        front_tag;
  logic [26:0] front_word;
  logic        mega_valid;
  tag_t        mega_tag;
  logic [19:0] mega_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      front_valid <= 1'b0;
      mega_valid  <= 1'b0;
    end else begin
      front_valid <= fres_valid;
      mega_valid  <= mres_valid;
    end

  // kept apart from the other units' copies of the same bus
  (* keep *)
  always_ff @(posedge clk) begin
    front_tag  <= fres_tag[RING_W-1:0];
    front_word <= {fres_hash, fres_kind == RES_FORWARD,
                   fres_action[A_RW_PROF +: 8], fres_action[A_RW_EN],
                   fres_action[A_PUNT], fres_action[A_PORTS +: 5]};
    mega_tag   <= mres_tag[RING_W-1:0];
    mega_word  <= {mres_kind, mres_reason,
                   mres_action[A_RW_PROF +: 8], mres_action[A_RW_EN],
                   mres_action[A_PUNT], mres_action[A_PORTS +: 5]};
  end

  always_ff @(posedge clk) begin
    if (front_valid)
      front_mem[front_tag] <= front_word;
    if (mega_valid)
      mega_mem[mega_tag] <= mega_word;
  end

  // frames whose result waits, or that wait behind one of the same hash
  logic [SIDE-1:0]             side_valid;
  logic [SIDE-1:0]             side_final;
  tag_t                        side_tag [SIDE];
  logic [10:0]                 side_hash [SIDE];
  logic [SIDE-1:0]             side_older [SIDE];
  logic [SIDE-1:0]             side_ready;
  logic [SIDE-1:0]             side_ready_q;
  logic                        side_any;
  logic [1:0]                  side_pick;
  logic                        side_free_any;
  logic [1:0]                  side_free;

  always_comb begin
    for (int i = 0; i < SIDE; i++) begin
      side_ready[i] = side_valid[i] && side_final[i];
      for (int j = 0; j < SIDE; j++)
        if (side_valid[j] && side_older[i][j] && side_hash[j] == side_hash[i])
          side_ready[i] = 1'b0;
    end
    side_any  = 1'b0;
    side_pick = '0;
    for (int i = SIDE - 1; i >= 0; i--)
      if (side_ready_q[i] && side_valid[i]) begin
        side_any  = 1'b1;
        side_pick = 2'(i);
      end
    side_free_any = 1'b0;
    side_free     = '0;
    for (int i = SIDE - 1; i >= 0; i--)
      if (!side_valid[i]) begin
        side_free_any = 1'b1;
        side_free     = 2'(i);
      end
  end

  // The ready flags lag a cycle. Entries only leave or become final in that
  // cycle, so a stale flag delays a frame and never releases one twice.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      side_ready_q <= '0;
    else
      side_ready_q <= side_ready;

  // release, one frame every third cycle
  // Phase 0 picks a frame, phase 1 reads its results, phase 2 queues its
  // copies, moves it aside, or leaves it for a later try. A megaflow result
  // that lands after the read in phase 1 only marks the frame final aside.
  logic [1:0]  phase;
  logic        mega_snap;
  logic        control_snap;
  logic        front_snap;
  logic        mega_late;
  logic        cand_valid;
  logic        cand_side;
  logic [1:0]  cand_slot;
  tag_t        cand_tag;

  logic [10:0] cand_hash;
  logic        cand_front_fwd;
  logic        cand_control;
  logic        cand_mega;
  logic        cand_final;
  logic        cand_blocked;
  logic [8:0]  rewrite;
  logic [2:0]  reason;
  logic [4:0]  out_ports;
  logic        punt;
  logic [QUEUES-1:0] targets;
  logic [2:0]  copy_count;
  logic [QUEUES-1:0] queue_full;
  logic        can_queue;
  logic        do_release;
  logic        do_aside;

  // Phase 1 decodes the results as if the frame were not a control frame,
  // so phase 2 only has to apply the control bit and the queue state.
  logic [26:0] front_read;
  logic [19:0] mega_read;
  logic [1:0]  read_kind;
  logic [14:0] read_act;
  logic [4:0]  read_ports;
  logic        read_blocked;
  logic [8:0]  rewrite_snap;
  logic [4:0]  ports_snap;
  logic        punt_snap;
  logic        blocked_snap;

  assign front_read = front_mem[cand_tag];
  assign mega_read  = mega_mem[cand_tag];

  always_comb begin
    read_kind  = front_read[15] ? RES_FORWARD : mega_read[19:18];
    read_act   = front_read[15] ? front_read[14:0] : mega_read[14:0];

    // OpenFlow 1.0 sends a frame back out of its own port only with the
    // IN_PORT action, which the action word does not carry, so that copy is dropped.
    read_ports = read_kind == RES_FORWARD ? read_act[4:0] : 5'd0;
    read_ports[PORT] = 1'b0;

    read_blocked = 1'b0;
    for (int j = 0; j < SIDE; j++)
      if (side_valid[j] && side_hash[j] == front_read[26:16])
        read_blocked = 1'b1;
  end

  always_ff @(posedge clk)
    if (phase == 2'd1) begin
      cand_hash      <= front_read[26:16];
      cand_front_fwd <= front_read[15];
      rewrite_snap   <= read_act[14:6];
      ports_snap     <= read_ports;
      punt_snap      <= read_kind == RES_PUNT || (read_kind == RES_FORWARD && read_act[5]);
      reason         <= read_kind == RES_PUNT ? mega_read[17:15] : REASON_ACTION;
      blocked_snap   <= read_blocked;
      mega_snap      <= mega_done[cand_tag];
      control_snap   <= frame_control[cand_tag];
      front_snap     <= front_done[cand_tag];
    end

  assign cand_control   = control_snap;
  assign cand_mega      = mega_snap || mega_late || (mega_valid && mega_tag == cand_tag);

  always_comb begin
    cand_final   = cand_control || cand_front_fwd || mega_snap;
    cand_blocked = blocked_snap && !cand_control;
    rewrite      = cand_control ? 9'd0 : rewrite_snap;
    out_ports    = cand_control ? 5'd0 : ports_snap;
    punt         = !cand_control && punt_snap;

    targets = {cand_control, out_ports[4] || punt, out_ports[3:0]};
    copy_count = 3'(punt) + 3'(cand_control);
    for (int q = 0; q < PORTS; q++)
      copy_count = copy_count + 3'(out_ports[q]);
    can_queue = (targets & queue_full) == '0;

    do_release = 1'b0;
    do_aside   = 1'b0;
    if (phase == 2'd2 && cand_valid) begin
      if (cand_side)
        do_release = can_queue;
      else if (cand_final && !cand_blocked)
        do_release = can_queue;
      else if (cand_control || front_snap)
        do_aside = side_free_any;
    end
  end

  // sink queues: 0..4 egress ports, 5 control unit
  // An entry of queue 4 can stand for a plain copy, a punt copy or both, so
  // punts and forwarded frames to port 4 keep their order.
  tag_t             queue_head [QUEUES];
  logic [1:0]       host_copies [QUEUE];
  logic [QUEUE_W:0] queue_wr [QUEUES];
  logic [QUEUE_W:0] queue_rd [QUEUES];

  // full flags lag a cycle, which is safe because a release is followed by
  // two cycles without one and pops only make room
  always_ff @(posedge clk or posedge rst)
    if (rst)
      queue_full <= '0;
    else
      for (int q = 0; q < QUEUES; q++)
        queue_full[q] <= (queue_wr[q] - queue_rd[q]) == (QUEUE_W+1)'(QUEUE);

  for (genvar q = 0; q < QUEUES; q++) begin : sink_queue
    if (PORT != HOST_PORT && (q == PORT || q == CTRL_NODE)) begin : unused
      // a frame never leaves by the port it came in on, and only the agent's
      // port carries control requests
      assign queue_head[q] = '0;
    end else begin : used
      tag_t entries [QUEUE];

      always_ff @(posedge clk)
        if (do_release && targets[q])
          entries[queue_wr[q][QUEUE_W-1:0]] <= cand_tag;

      assign queue_head[q] = entries[queue_rd[q][QUEUE_W-1:0]];
    end
  end

  always_ff @(posedge clk)
    if (do_release && targets[HOST_PORT])
      host_copies[queue_wr[HOST_PORT][QUEUE_W-1:0]] <= {out_ports[HOST_PORT], punt};

  always_ff @(posedge clk)
    if (do_release)
      header_mem[cand_tag] <= {punt ? reason : 3'd0, rewrite};

  // copies left per frame
  // The count has one write port, so a copy that ends in a release cycle is
  // taken off one cycle later. A last cell has at least two words, so copies
  // end at least two cycles apart, and releases come every third cycle, so
  // one cycle of delay always suffices.
  // The count needs no reset because a frame is reclaimed only once released.
  logic [2:0] copies [RING];
  logic       copy_done;
  tag_t       copy_done_tag;
  logic [2:0] copies_left;

  assign copies_left = copies[copy_done_tag] - 3'd1;

  always_ff @(posedge clk)
    if (do_release)
      copies[cand_tag] <= copy_count;
    else if (copy_done)
      copies[copy_done_tag] <= copies_left;

  // release pulses, registered like the end of frame
  logic release_none;
  logic release_punt;

  // The oldest frame is reclaimed in the cycle after it is found free, which
  // keeps the reads of released and copies off the ring count. The check
  // skips that cycle because the head has not moved yet, so frames are
  // reclaimed at most every second cycle, as fast as copies can end.
  logic reclaim_free;
  logic reclaim;
  assign reclaim_free = ring_count != '0 && released[head_tag] && copies[head_tag] == 3'd0 &&
                        !(copy_done && copy_done_tag == head_tag) && !reclaim;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_ptr      <= '0;
      reclaim       <= 1'b0;
      ring_count    <= '0;
      release_ptr   <= '0;
      frame_control <= '0;
      front_done    <= '0;
      mega_done     <= '0;
      released      <= '0;
      phase         <= 2'd0;
      mega_late     <= 1'b0;
      cand_valid    <= 1'b0;
      cand_side     <= 1'b0;
      cand_slot     <= '0;
      cand_tag      <= '0;
      side_valid    <= '0;
      side_final    <= '0;
      for (int i = 0; i < SIDE; i++)
        side_older[i] <= '0;
      for (int q = 0; q < QUEUES; q++)
        queue_wr[q] <= '0;
      release_none  <= 1'b0;
      release_punt  <= 1'b0;
      stat          <= '0;
      stat_len      <= '0;
    end else begin
      release_none <= do_release && copy_count == 3'd0;
      release_punt <= do_release && punt;
      stat         <= end_stat | {release_punt, 1'b0, release_none, 5'd0};
      stat_len     <= end_stat[0] ? end_len : '0;

      for (int i = 0; i < RING; i++)
        if (alloc && alloc_hot[i]) begin
          frame_control[i] <= alloc_control;
          front_done[i]    <= 1'b0;
          mega_done[i]     <= 1'b0;
          released[i]      <= 1'b0;
        end
      if (front_valid)
        front_done[front_tag] <= 1'b1;
      if (mega_valid)
        mega_done[mega_tag] <= 1'b1;
      for (int i = 0; i < SIDE; i++)
        if (mega_valid && side_valid[i] && side_tag[i] == mega_tag)
          side_final[i] <= 1'b1;

      reclaim <= reclaim_free;
      if (reclaim)
        head_ptr <= head_ptr + 1'b1;
      ring_count <= ring_count + (RING_W+1)'(alloc) - (RING_W+1)'(reclaim);

      phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
      if (phase != 2'd0 && mega_valid && mega_tag == cand_tag)
        mega_late <= 1'b1;
      if (phase == 2'd0) begin
        mega_late  <= 1'b0;
        cand_valid <= 1'b0;
        if (side_any) begin
          cand_valid <= 1'b1;
          cand_side  <= 1'b1;
          cand_slot  <= side_pick;
          cand_tag   <= side_tag[side_pick];
        end else if (release_ptr != alloc_ptr) begin
          cand_valid <= frame_control[release_tag] || front_done[release_tag];
          cand_side  <= 1'b0;
          cand_tag   <= release_tag;
        end
      end

      if (do_release) begin
        released[cand_tag] <= 1'b1;
        for (int q = 0; q < QUEUES; q++)
          if (targets[q])
            queue_wr[q] <= queue_wr[q] + 1'b1;
        if (cand_side)
          side_valid[cand_slot] <= 1'b0;
        else
          release_ptr <= release_ptr + 1'b1;
      end

      if (do_aside) begin
        release_ptr             <= release_ptr + 1'b1;
        side_valid[side_free]   <= 1'b1;
        side_final[side_free]   <= cand_final || cand_mega;
        side_older[side_free]   <= side_valid;
        for (int i = 0; i < SIDE; i++)
          side_older[i][side_free] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (do_aside) begin
      side_tag[side_free]  <= cand_tag;
      side_hash[side_free] <= cand_hash;
    end

  // sink heads
  logic [5:0]       head_valid;
  logic [8:0]       head_addr [6];
  logic [7:0]       head_left [6];
  logic [5:0]       head_first;

  // fields written once per head and read by sink number, in lut ram
  logic [2:0]       load_sink;
  tag_t             head_frame [LUT_RAM_DEPTH];
  logic [13:0]      head_word [LUT_RAM_DEPTH];
  logic [LEN_W-1:0] head_len [LUT_RAM_DEPTH];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      src_head       <= '0;
      src_cell_words <= '0;
      src_cell_last  <= '0;
    end else
      for (int d = 0; d < 6; d++) begin
        src_head[d]              <= head_valid[d];
        src_cell_words[4*d +: 4] <= head_left[d] >= 8'd10 ? 4'd8 : head_left[d][3:0];
        src_cell_last[d]         <= head_left[d] <= 8'd9;
      end

  // head loader, two stages
  logic [5:0]  load_busy;
  logic        load_valid;
  logic        load_punt;
  tag_t        load_tag;
  logic        host_split;
  logic [5:0]  load_hot;
  logic        pick_valid;
  logic [5:0]  pick_wait;
  logic [5:0]  pick_hot;
  logic [5:0]  pick_pop;
  logic        pick_punt;
  logic        host_pop;
  logic [1:0]  host_entry;
  logic [QUEUES-1:0] queue_ready;
  tag_t        pick_tag;

  // queue_ready lags a cycle, which is safe because a sink stays busy from
  // its pick until its head is loaded
  assign host_entry = host_copies[queue_rd[HOST_PORT][QUEUE_W-1:0]];

  // lowest waiting sink first
  always_comb begin
    pick_wait  = ~head_valid & ~load_busy & queue_ready;
    pick_valid = pick_wait != '0;
    pick_hot   = pick_wait & (~pick_wait + 6'd1);
    host_pop   = host_split || host_entry != 2'b11;
    pick_punt  = pick_hot[HOST_PORT] && (host_split || !host_entry[1]);
    pick_pop   = pick_hot;
    pick_pop[HOST_PORT] = pick_hot[HOST_PORT] && host_pop;
    pick_tag   = '0;
    for (int q = 0; q < QUEUES; q++)
      if (pick_hot[q])
        pick_tag = pick_tag | queue_head[q];
  end

  logic [19:0] load_info;
  logic [11:0] load_header;
  logic [7:0]  load_words;

  assign load_info   = info_mem[load_tag];
  assign load_header = header_mem[load_tag];
  assign load_words  = 8'd1 + 8'(load_info[LEN_W-1:3]) + 8'(load_info[2:0] != 3'd0);

  // fabric reads, registered on arrival
  logic       rd_valid;
  logic [2:0] rd_sink;
  logic       rd_last;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rd_valid <= 1'b0;
    else
      rd_valid <= fab_rd;

  // kept apart from the other units' copies of the same bus
  (* keep *)
  always_ff @(posedge clk)
    rd_sink <= fab_rd_sink;

  assign read_addr = head_addr[rd_sink];
  assign rd_last   = head_left[rd_sink] == 8'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int q = 0; q < QUEUES; q++)
        queue_rd[q] <= '0;
      load_busy  <= '0;
      queue_ready <= '0;
      load_valid <= 1'b0;
      load_hot   <= '0;
      load_sink  <= '0;
      load_punt  <= 1'b0;
      load_tag   <= '0;
      host_split <= 1'b0;
      head_valid <= '0;
      head_first <= '0;
      copy_done  <= 1'b0;
      copy_done_tag <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        queue_ready[q] <= queue_wr[q] != queue_rd[q] && !pick_pop[q];
        if (pick_pop[q])
          queue_rd[q] <= queue_rd[q] + 1'b1;
      end
      load_valid <= pick_valid;
      load_hot   <= pick_hot;
      for (int d = 0; d < 6; d++)
        if (pick_hot[d])
          load_sink <= 3'(d);
      if (pick_valid) begin
        load_punt  <= pick_punt;
        load_tag   <= pick_tag;
      end
      if (pick_hot[HOST_PORT])
        host_split <= !host_pop;

      load_busy <= (load_busy & ~load_hot) | pick_hot;
      head_valid <= head_valid | load_hot;
      head_first <= head_first | load_hot;

      if (!do_release)
        copy_done <= 1'b0;
      if (rd_valid) begin
        head_first[rd_sink] <= 1'b0;
        if (rd_last) begin
          head_valid[rd_sink] <= 1'b0;
          copy_done           <= 1'b1;
          copy_done_tag       <= head_frame[lut_address(rd_sink)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 6; d++)
      if (load_hot[d]) begin
        head_addr[d]  <= load_info[19:11];
        head_left[d]  <= load_words;
      end
    if (load_valid) begin
      head_frame[lut_address(load_sink)] <= load_tag;
      head_len[lut_address(load_sink)]   <= load_info[LEN_W-1:0];
      head_word[lut_address(load_sink)]  <= {load_sink == 3'(CTRL_NODE), load_header[8:1], load_header[0],
                                load_punt ? load_header[11:9] : 3'd0, load_punt};
    end
    if (rd_valid) begin
      head_addr[rd_sink] <= head_addr[rd_sink] + 9'd1;
      head_left[rd_sink] <= head_left[rd_sink] - 8'd1;
    end
  end

  // read data, three cycles after the fabric's read
  logic        rd_header;
  logic [63:0] header_q;
  logic        last_q;
  logic [3:0]  nbytes_q;

  always_ff @(posedge clk) begin
    rd_header  <= head_first[rd_sink];
    header_q   <= {36'd0, head_word[lut_address(rd_sink)], 3'(PORT), head_len[lut_address(rd_sink)]};
    last_q     <= rd_last;
    nbytes_q   <= {1'b0, head_len[lut_address(rd_sink)][2:0]} == 4'd0 ? 4'd8 : {1'b0, head_len[lut_address(rd_sink)][2:0]};
    src_data   <= rd_header ? header_q : read_word;
    src_last   <= last_q;
    src_nbytes <= last_q ? nbytes_q : 4'd8;
  end

endmodule
