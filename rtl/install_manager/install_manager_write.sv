module install_manager_write
  import flatey_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic [MF_W-1:0]   slot,
  input  logic [8*36-1:0]   words,
  output logic              done,

  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [MF_W-1:0]   wr_entry,
  output logic [1:0]        wr_beat,
  output logic [71:0]       wr_data,
  input  logic              wack_valid,
  input  logic [MF_W-1:0]   wack_entry,
  input  logic              sram_up
);

  // one entry at a time, written again whole after an sram reset
  typedef enum logic [1:0] {
    W_IDLE,
    W_BEATS,
    W_ACK,
    W_DOWN
  } write_state_t;

  write_state_t    state;
  logic            up_q;
  logic            ack_valid;
  logic [MF_W-1:0] ack_entry;

  function automatic logic [71:0] beat_word(input logic [8*36-1:0] entry, input logic [1:0] index);
    return entry[72*index +: 72];
  endfunction

  // acknowledgements and sram_up are registered at the port
  always_ff @(posedge clk) begin
    ack_entry <= wack_entry;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack_valid <= 1'b0;
      up_q      <= 1'b0;
    end else begin
      ack_valid <= wack_valid;
      up_q      <= sram_up;
    end
  end

  // The beats leave flops, the next one loaded as one is taken, and the
  // words hold from start until done. wr_valid can stay high for two cycles
  // after sram_up falls. The write port takes nothing then, because the SRAM
  // side resets its FIFO at once, before sram_up falls through its
  // synchronizer, and the FIFO leaves reset only three cycles after the SRAM
  // side does.
  typedef struct packed {
    write_state_t state;
    logic         valid;
    logic [1:0]   beat;
    logic         done;
  } write_step_t;

  function automatic write_step_t advance(input write_step_t now, input logic begin_write,
                                          input logic taken, input logic up, input logic ack);
    write_step_t next;
    next      = now;
    next.done = 1'b0;
    case (now.state)
      W_IDLE: begin
        if (begin_write)
          next.state = W_DOWN;
      end
      W_BEATS: begin
        next.valid = up && !(taken && now.beat == 2'd3);
        if (!up) begin
          next.state = W_DOWN;
        end else if (taken) begin
          next.beat = now.beat + 2'd1;
          if (now.beat == 2'd3)
            next.state = W_ACK;
        end
      end
      W_ACK: begin
        if (!up) begin
          next.state = W_DOWN;
        end else if (ack) begin
          next.state = W_IDLE;
          next.done  = 1'b1;
        end
      end
      default: begin
        next.beat = '0;
        if (up) begin
          next.valid = 1'b1;
          next.state = W_BEATS;
        end
      end
    endcase
    return next;
  endfunction

  // The next step is worked out for both values of wr_ready, so the port
  // drives only the last multiplexer. The keep holds the two apart, and the
  // multiplexer is written as gates so that synthesis does not turn it into
  // a flop enable deeper in the logic.
  write_step_t now;
  (* keep *) write_step_t if_taken;
  (* keep *) write_step_t if_waiting;
  write_step_t next;
  logic        ack_match;

  assign ack_match  = ack_valid && ack_entry == wr_entry;

  always_comb begin
    now.state = state;
    now.valid = wr_valid;
    now.beat  = wr_beat;
    now.done  = done;
  end

  assign if_taken   = advance(now, start, wr_valid, up_q, ack_match);
  assign if_waiting = advance(now, start, 1'b0, up_q, ack_match);
  assign next       = (if_taken & {$bits(write_step_t){wr_ready}}) | (if_waiting & {$bits(write_step_t){!wr_ready}});

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state    <= W_IDLE;
      wr_valid <= 1'b0;
      wr_beat  <= '0;
      done     <= 1'b0;
    end else begin
      state    <= next.state;
      wr_valid <= next.valid;
      wr_beat  <= next.beat;
      done     <= next.done;
    end
  end

  (* keep *) logic [71:0] data_taken;
  (* keep *) logic [71:0] data_waiting;

  assign data_taken   = beat_word(words, if_taken.beat);
  assign data_waiting = beat_word(words, if_waiting.beat);

  always_ff @(posedge clk) begin
    if (start)
      wr_entry <= slot;
    wr_data <= (data_taken & {72{wr_ready}}) | (data_waiting & {72{!wr_ready}});
  end

endmodule
