module host_ctrl_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        snk_valid,
  input  logic [63:0] snk_data,
  input  logic        snk_sof,
  input  logic        snk_last,
  output logic        snk_room,
  output logic        frame_ready,
  output logic [8:0]  frame_base,
  input  logic [8:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        release_valid,
  input  logic [8:0]  release_words,
  output logic        overflow
);

  logic [63:0] mem [512];
  logic [63:0] mem_q;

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

  logic [8:0] write_ptr;
  logic [8:0] start_ptr;
  logic [8:0] used;
  logic       frame_overflow;
  logic [8:0] frames;
  logic       full;
  logic       write_fire;
  logic       frame_end;

  assign used       = write_ptr - frame_base;
  assign full       = used == 9'd511;
  assign write_fire = sink_valid && !full && !(frame_overflow && !sink_sof);
  assign frame_end  = sink_valid && sink_last;

  always_ff @(posedge clk) begin
    if (write_fire)
      mem[write_ptr] <= sink_data;
    mem_q     <= mem[read_addr];
    read_data <= mem_q;
  end

  // a frame that finds the ring full is rewound at its last word
  logic overflow_now;
  logic frame_good;

  assign overflow_now = sink_valid && full;
  assign frame_good   = frame_end && !overflow_now && !(frame_overflow && !sink_sof);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr      <= '0;
      start_ptr      <= '0;
      frame_overflow <= 1'b0;
      frames         <= '0;
      frame_base     <= '0;
      snk_room       <= 1'b0;
      overflow       <= 1'b0;
    end else begin
      overflow <= 1'b0;

      if (sink_valid && sink_sof) begin
        start_ptr      <= write_ptr;
        frame_overflow <= overflow_now;
      end else if (overflow_now) begin
        frame_overflow <= 1'b1;
      end

      if (frame_end && !frame_good) begin
        write_ptr      <= sink_sof ? write_ptr : start_ptr;
        frame_overflow <= 1'b0;
        overflow       <= 1'b1;
      end else if (write_fire) begin
        write_ptr <= write_ptr + 1'b1;
      end

      frames <= frames + 9'(frame_good) - 9'(release_valid);
      if (release_valid)
        frame_base <= frame_base + release_words;

      snk_room <= (9'd511 - used) >= 9'd40;
    end
  end

  assign frame_ready = frames != 0;

endmodule
