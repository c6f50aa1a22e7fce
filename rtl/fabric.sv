module fabric
  import flatey_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic [6*FABRIC_NODES-1:0]        src_head,
  input  logic [FABRIC_NODES-1:0]           src_ctrl,
  input  logic [24*FABRIC_NODES-1:0]       src_cell_words,
  input  logic [6*FABRIC_NODES-1:0]        src_cell_last,
  output logic [FABRIC_NODES-1:0]           fab_rd,
  output logic [2:0]                        fab_rd_sink,
  input  logic [64*FABRIC_NODES-1:0]       src_data,
  input  logic [FABRIC_NODES-1:0]           src_last,
  input  logic [4*FABRIC_NODES-1:0]        src_nbytes,

  output logic [FABRIC_NODES-1:0]           snk_valid,
  output logic [63:0]                       snk_data,
  output logic                              snk_sof,
  output logic                              snk_last,
  output logic [3:0]                        snk_nbytes,
  output logic [2:0]                        snk_src,
  input  logic [FABRIC_NODES-1:0]           snk_room,
  input  logic [FABRIC_NODES-1:0]           snk_room_new,
  input  logic [FABRIC_NODES-1:0]           snk_room_new_ctrl,
  input  logic [FABRIC_NODES-1:0]           snk_hungry
);

  localparam int N = FABRIC_NODES;

  // cell being read
  logic         cur_valid;
  logic [2:0]   cur_src;
  logic [2:0]   cur_snk;
  logic [N-1:0] cur_snk_hot;
  logic [3:0]   cur_left;
  logic         cur_sof;
  logic         cur_end;
  logic         last_read;
  logic         decide;

  assign last_read = cur_valid && cur_left == 4'd1;
  assign decide    = !cur_valid || cur_left == 4'd1;

  // sink state
  logic [N-1:0] lock_valid;
  logic [N-1:0] owned [N];
  logic [N-1:0] older [N];
  logic [N-1:0] older_next [N];
  logic [N-1:0] beats [N];
  logic [N-1:0] turn_mask [N];
  logic [N-1:0] settle [3];
  logic [N-1:0] held;

  // The choice takes three registered stages. Stage one registers the pairs
  // that every sink could take, stage two picks one source for every sink,
  // in turn among sources that want the same idle sink, and stage three
  // grants the sink served least recently in the highest class present. The
  // next grant is made in the last cycle of a cell, so cells follow each
  // other on the bus without an idle cycle.
  //
  // A sink gives three room flags: one for a cell that continues the frame
  // it is locked to, one for a cell that opens an ordinary frame and one for
  // a cell that opens a control frame. A source marks the frames it offers
  // as control frames with src_ctrl, so a sink with a queue for each kind
  // takes a new frame of one kind while the queue of the other is full.
  // src_ctrl is registered on arrival, which is safe because a source sets
  // it a cycle before the head it describes and holds it while that head is
  // offered.
  //
  // The request of a sink describes its lock of two cycles ago and its room
  // flags of three cycles ago, and a source registers the read and its
  // fields, so a sink is held out of stage three while its cell is read and
  // for four cycles after the last word, until stage two has seen its
  // source's fields valid again. Other sinks, on the same source or not, are
  // not held.
  //
  // Every sink keeps its own turn among sources, moved only by its own
  // grants. With one turn for the whole fabric, the grants of busy sinks
  // left the turn in the same place whenever a slow sink had room again, and
  // that sink always went to the same source.
  //
  // Sinks rather than sources take turns. With turns over sources a sink that
  // shares its source with another urgent sink gets only half a share, and a
  // frame started there runs dry before its next cell.

  // first request at or above the mask, else the first request
  function automatic logic [N-1:0] rotate_pick(input logic [N-1:0] request, input logic [N-1:0] mask);
    logic [N-1:0] upper;
    logic [N-1:0] first_upper;
    logic [N-1:0] first_any;
    upper = request & mask;
    for (int i = 0; i < N; i++) begin
      first_upper[i] = upper[i];
      first_any[i]   = request[i];
      for (int k = 0; k < i; k++) begin
        if (upper[k])
          first_upper[i] = 1'b0;
        if (request[k])
          first_any[i] = 1'b0;
      end
    end
    return upper != '0 ? first_upper : first_any;
  endfunction

  // room flags, registered on arrival
  logic [N-1:0] room;
  logic [N-1:0] room_new;
  logic [N-1:0] room_new_ctrl;
  logic [N-1:0] head_ctrl;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      room          <= '0;
      room_new      <= '0;
      room_new_ctrl <= '0;
      head_ctrl     <= '0;
    end else begin
      room          <= snk_room;
      room_new      <= snk_room_new;
      room_new_ctrl <= snk_room_new_ctrl;
      head_ctrl     <= src_ctrl;
    end

  // stage one
  logic [N-1:0] want [N];
  logic [3:0]   want_words [N][N];
  logic [N-1:0] want_last [N];
  logic [N-1:0] want_urgent;
  logic [N-1:0] want_first;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      want_urgent <= '0;
      want_first  <= '0;
      for (int s = 0; s < N; s++)
        want[s] <= '0;
    end else begin
      for (int s = 0; s < N; s++)
        for (int k = 0; k < N; k++)
          want[s][k] <= src_head[6*s + k] &&
                        (lock_valid[k] ? owned[s][k] && room[k] : head_ctrl[s] ? room_new_ctrl[k] : room_new[k]);
      want_urgent <= ~lock_valid | snk_hungry;
      want_first  <= ~lock_valid;
    end
  end

  always_ff @(posedge clk)
    for (int s = 0; s < N; s++)
      for (int k = 0; k < N; k++) begin
        want_words[s][k] <= src_cell_words[24*s + 4*k +: 4];
        want_last[s][k]  <= src_cell_last[6*s + k];
      end

  // stage two, one source for every sink
  logic [N-1:0] sink_request;
  logic [N-1:0] sink_src_hot [N];
  logic [N-1:0] sink_turn [N];
  logic [2:0]   sink_src [N];
  logic [3:0]   sink_words [N];
  logic [N-1:0] sink_end;
  logic [N-1:0] sink_first;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sink_request <= '0;
      sink_end     <= '0;
      sink_first   <= '0;
      for (int k = 0; k < N; k++) begin
        sink_src_hot[k]   <= '0;
        sink_turn[k] <= '0;
        sink_src[k]     <= '0;
        sink_words[k]   <= '0;
      end
    end else begin
      for (int k = 0; k < N; k++) begin
        logic [N-1:0] candidate;
        logic [N-1:0] pick;
        logic [2:0]   source;
        logic [3:0]   words;
        logic         last;
        for (int s = 0; s < N; s++)
          candidate[s] = want[s][k];
        pick   = rotate_pick(candidate, turn_mask[k]);
        source = '0;
        words  = '0;
        last   = 1'b0;
        for (int s = 0; s < N; s++)
          if (pick[s]) begin
            source = source | 3'(s);
            words  = words | want_words[s][k];
            last   = last | want_last[s][k];
          end
        sink_request[k] <= candidate != '0;
        sink_src_hot[k] <= pick;
        // sources above the pick, the turn mask after a grant
        for (int s = 0; s < N; s++)
          sink_turn[k][s] <= (pick & ((N'(1) << s) - N'(1))) != '0;
        sink_src[k]     <= source;
        sink_words[k]   <= words;
        sink_end[k]     <= last;
        sink_first[k]   <= want_first[k];
      end
    end
  end

  // stage three, the requested sink served least recently
  // beats[j][k] is set when j goes ahead of k: j is urgent and k is not, or
  // both are in one class and j was served before k. It is registered from
  // the next order and class, to keep the order out of the grant path.
  logic [N-1:0] open;
  logic [N-1:0] g_snk_hot;
  logic [N-1:0] g_snk_taken;
  logic         grant;

  always_comb begin
    open = sink_request & ~held;
    for (int k = 0; k < N; k++) begin
      g_snk_hot[k] = open[k];
      for (int j = 0; j < N; j++)
        if (j != k && open[j] && beats[j][k])
          g_snk_hot[k] = 1'b0;
    end
  end

  assign grant       = decide && open != '0;
  assign g_snk_taken = decide ? g_snk_hot : '0;

  // the granted sink becomes the one served last
  always_comb
    for (int d = 0; d < N; d++)
      for (int k = 0; k < N; k++)
        older_next[d][k] = k != d && (g_snk_taken[k] || (!g_snk_taken[d] && older[d][k]));

  assign fab_rd_sink = cur_snk;

  // selected fields, and-or over the one-hot grant
  logic [N-1:0] g_hot;
  logic [2:0]   g_src;
  logic [2:0]   g_snk;
  logic [3:0]   g_words;
  logic         g_first;
  logic         g_end;

  always_comb begin
    g_hot   = '0;
    g_src   = '0;
    g_snk   = '0;
    g_words = '0;
    g_first = 1'b0;
    g_end   = 1'b0;
    for (int k = 0; k < N; k++)
      if (g_snk_hot[k]) begin
        g_hot   = g_hot | sink_src_hot[k];
        g_src   = g_src | sink_src[k];
        g_snk   = g_snk | 3'(k);
        g_words = g_words | sink_words[k];
        g_first = g_first | sink_first[k];
        g_end   = g_end | sink_end[k];
      end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cur_valid   <= 1'b0;
      fab_rd      <= '0;
      cur_snk     <= '0;
      cur_snk_hot <= '0;
      cur_left    <= '0;
      cur_sof     <= 1'b0;
      cur_end     <= 1'b0;
      cur_src     <= '0;
      lock_valid  <= '0;
      settle[0]   <= '0;
      settle[1]   <= '0;
      settle[2]   <= '0;
      held        <= '0;
      for (int d = 0; d < N; d++) begin
        older[d] <= N'((1 << N) - (2 << d));
        beats[d] <= N'((1 << N) - (2 << d));
      end
      for (int s = 0; s < N; s++)
        owned[s] <= '0;
      for (int k = 0; k < N; k++)
        turn_mask[k] <= '1;
    end else begin
      // held while read and for four cycles after the last read
      settle[0] <= last_read ? cur_snk_hot : '0;
      settle[1] <= settle[0];
      settle[2] <= settle[1];
      held      <= g_snk_taken | (cur_valid ? cur_snk_hot : '0) | settle[0] | settle[1] | settle[2];

      // the fields of an empty grant are zero
      if (decide) begin
        cur_valid   <= grant;
        fab_rd      <= g_hot;
        cur_src     <= g_src;
        cur_snk     <= g_snk;
        cur_snk_hot <= g_snk_hot;
        cur_left    <= g_words;
        cur_sof     <= g_first;
        cur_end     <= g_end;
      end else begin
        cur_left <= cur_left - 4'd1;
        cur_sof  <= 1'b0;
      end

      for (int k = 0; k < N; k++)
        if (g_snk_taken[k])
          turn_mask[k] <= sink_turn[k];

      for (int d = 0; d < N; d++)
        if (g_snk_taken[d]) begin
          lock_valid[d] <= !g_end;
          for (int s = 0; s < N; s++)
            owned[s][d] <= !g_end && g_hot[s];
        end

      for (int d = 0; d < N; d++) begin
        older[d] <= older_next[d];
        for (int k = 0; k < N; k++)
          beats[d][k] <= want_urgent[d] != want_urgent[k] ? want_urgent[d] : older_next[d][k];
      end
    end
  end

  // Data returns three cycles after the read and is registered on arrival,
  // so the selected word leaves four cycles after the read.
  localparam int PIPE = 4;

  logic [PIPE-1:0]           pipe_valid;
  logic [PIPE-1:0][2:0]      pipe_src;
  logic [PIPE-1:0][2:0]      pipe_snk;
  logic [PIPE-1:0]           pipe_sof;
  logic [PIPE-1:0]           pipe_last;
  logic [N-1:0][63:0]        data_in;
  logic [N-1:0][3:0]         nbytes_in;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pipe_valid <= '0;
      snk_valid  <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE-2:0], cur_valid};
      snk_valid  <= '0;
      if (pipe_valid[PIPE-1])
        snk_valid[pipe_snk[PIPE-1]] <= 1'b1;
    end
  end

  // kept apart from the sources' registers of the same sink number
  (* keep *)
  always_ff @(posedge clk)
    pipe_snk <= {pipe_snk[PIPE-2:0], cur_snk};

  always_ff @(posedge clk) begin
    data_in    <= src_data;
    nbytes_in  <= src_nbytes;
    pipe_src   <= {pipe_src[PIPE-2:0], cur_src};
    pipe_sof   <= {pipe_sof[PIPE-2:0], cur_sof};
    pipe_last  <= {pipe_last[PIPE-2:0], cur_end && cur_left == 4'd1};
    snk_data   <= data_in[pipe_src[PIPE-1]];
    snk_nbytes <= nbytes_in[pipe_src[PIPE-1]];
    snk_sof    <= pipe_sof[PIPE-1];
    snk_last   <= pipe_last[PIPE-1];
    snk_src    <= pipe_src[PIPE-1];
  end

  // src_last is carried by the sources for their own use, the fabric ends a
  // frame from its own cell count
  logic unused_ok;
  assign unused_ok = ^src_last;

endmodule
