module host_ctrl_stats #(
  parameter int EVENTS     = 78,
  parameter int BYTES      = 10,
  parameter int BYTE_FIRST = EVENTS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [EVENTS-1:0]     event_pulse,
  input  logic [BYTES-1:0]      byte_pulse,
  input  logic [BYTES*11-1:0]   byte_len,
  input  logic                  read_valid,
  input  logic [6:0]            read_index,
  output logic                  read_done,
  output logic [63:0]           read_value,
  output logic                  clearing
);

  localparam int COUNTERS = EVENTS + BYTES;
  localparam int EVENT_W  = 7;
  localparam int BYTE_W   = 18;

  // counter number of an event, skipping the byte counters
  function automatic int event_counter(input int index);
    return index < BYTE_FIRST ? index : index + BYTES;
  endfunction

  // free-running pre-accumulators
  // Each counter is flushed once every COUNTERS cycles, and the flush takes the
  // difference to the snapshot kept beside the counter in block RAM, so a
  // pre-accumulator never needs clearing and no pulse can fall between a read
  // and a reset. EVENT_W and BYTE_W hold COUNTERS pulses of the largest size.
  logic [EVENT_W-1:0] event_acc [EVENTS];
  logic [BYTE_W-1:0]  byte_acc  [BYTES];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < EVENTS; i++) event_acc[i] <= '0;
      for (int i = 0; i < BYTES; i++)  byte_acc[i]  <= '0;
    end else begin
      for (int i = 0; i < EVENTS; i++)
        if (event_pulse[i]) event_acc[i] <= event_acc[i] + 1'b1;
      for (int i = 0; i < BYTES; i++)
        if (byte_pulse[i]) byte_acc[i] <= byte_acc[i] + BYTE_W'(byte_len[11*i +: 11]);
    end
  end

  // flush pointer
  logic [6:0] flush_index;
  logic       flush_first_pass;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flush_index      <= '0;
      flush_first_pass <= 1'b1;
    end else if (flush_index == 7'(COUNTERS - 1)) begin
      flush_index      <= '0;
      flush_first_pass <= 1'b0;
    end else begin
      flush_index <= flush_index + 1'b1;
    end
  end

  // stage 0: sample the pre-accumulator, read the counter
  logic [BYTE_W-1:0] sample;
  logic              sample_is_byte;

  always_comb begin
    sample         = '0;
    sample_is_byte = 1'b0;
    for (int i = 0; i < EVENTS; i++)
      if (flush_index == 7'(event_counter(i))) sample = BYTE_W'(event_acc[i]);
    for (int i = 0; i < BYTES; i++)
      if (flush_index == 7'(BYTE_FIRST + i)) begin
        sample         = byte_acc[i];
        sample_is_byte = 1'b1;
      end
  end

  logic [71:0] mem [128];
  logic [71:0] mem_q;
  logic [71:0] mem_qq;

  logic [BYTE_W-1:0] sample_1, sample_2;
  logic [6:0]        index_1, index_2;
  logic              byte_1, byte_2;
  logic              first_1, first_2;
  logic              valid_1, valid_2;

  always_ff @(posedge clk) begin
    mem_q  <= mem[flush_index];
    mem_qq <= mem_q;
    sample_1 <= sample;
    sample_2 <= sample_1;
    index_1  <= flush_index;
    index_2  <= index_1;
    byte_1   <= sample_is_byte;
    byte_2   <= byte_1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      first_1 <= flush_first_pass;
      first_2 <= first_1;
      valid_1 <= 1'b1;
      valid_2 <= valid_1;
    end
  end

  // stage 2: add the difference and write back
  // Event counters keep 64 bits and a 7-bit snapshot, byte counters 54 bits
  // and an 18-bit snapshot, both in one 72-bit word.
  logic [BYTE_W-1:0] delta;
  logic [63:0]       count_old;
  logic [63:0]       count_new;
  logic [71:0]       word_new;

  always_comb begin
    if (byte_2) begin
      count_old = first_2 ? 64'd0 : {10'd0, mem_qq[53:0]};
      delta     = first_2 ? sample_2 : sample_2 - mem_qq[71:54];
      count_new = {10'd0, count_old[53:0] + 54'(delta)};
      word_new  = {sample_2, count_new[53:0]};
    end else begin
      count_old = first_2 ? 64'd0 : mem_qq[63:0];
      delta     = first_2 ? sample_2 : BYTE_W'(sample_2[EVENT_W-1:0] - mem_qq[70:64]);
      count_new = count_old + 64'(delta[EVENT_W-1:0]);
      word_new  = {1'b0, sample_2[EVENT_W-1:0], count_new};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2)
      mem[index_2] <= word_new;
  end

  // register read: wait for the counter's own flush
  logic       read_pending;
  logic [6:0] read_target;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_target  <= '0;
      read_done    <= 1'b0;
      read_value   <= '0;
    end else begin
      read_done <= 1'b0;
      if (read_valid && !read_pending) begin
        read_pending <= 1'b1;
        read_target  <= read_index;
      end
      if (read_pending && valid_2 && index_2 == read_target && !first_2) begin
        read_pending <= 1'b0;
        read_done    <= 1'b1;
        read_value   <= count_new;
      end
    end
  end

  assign clearing = flush_first_pass || first_2;

endmodule
