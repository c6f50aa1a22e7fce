module profile_table (
  input  logic            clk,
  input  logic            rst,

  input  logic            wr_valid,
  output logic            wr_ready,
  input  logic [7:0]      wr_index,
  input  logic [143:0]    wr_data,

  input  logic [5:0]      rq_valid,
  input  logic [5:0][7:0] rq_index,
  input  logic [4:0]      rq_idle,
  output logic [5:0]      rd_valid,
  output logic            rd_word,
  output logic [71:0]     rd_data,

  output logic            clear_busy
);

  localparam int HOST = 5;

  // two words a profile, word 1 at the odd address
  (* no_rw_check *) logic [71:0] store [512];

  // write side
  // The data and index registers follow the inputs while wr_ready is high,
  // and the accept is taken from registered copies of the handshake. An accepted
  // write is written two cycles later, word 0 then word 1, and the read side
  // sees the accept from a flop in time to start no read between the words.
  // The word 0 register is zero through the clear pass and is cleared once
  // written, so byte 17 of word 1 takes no multiplexer.
  logic        valid_seen;
  logic        ready_seen;
  logic        ready_next;
  logic        accepted;
  logic        write_first;
  logic        write_second;
  logic [7:0]  write_index;
  logic [8:0]  write_address;
  logic [69:0] high_word;
  logic [63:0] low_word;
  logic        write_enable;
  logic [71:0] write_data;

  assign accepted     = valid_seen && ready_seen;
  assign write_enable = clear_busy || write_first || write_second;
  assign write_data   = {write_second ? low_word : {2'b00, high_word[69:8]}, high_word[7:0]};

  // wr_ready is high at most every other cycle, so that the accept is known
  // from flops and wr_valid reaches no logic at all.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_ready      <= 1'b0;
      valid_seen    <= 1'b0;
      ready_seen    <= 1'b0;
      ready_next    <= 1'b0;
      clear_busy    <= 1'b1;
      write_first   <= 1'b0;
      write_second  <= 1'b0;
      write_address <= '0;
    end else begin
      wr_ready     <= !wr_ready && ready_next && !accepted;
      valid_seen   <= wr_valid;
      ready_seen   <= wr_ready;
      ready_next   <= !accepted && !clear_busy;
      write_first  <= accepted;
      write_second <= write_first;

      if (clear_busy) begin
        write_address <= write_address + 9'd1;
        if (write_address == 9'd511)
          clear_busy <= 1'b0;
      end else if (accepted)
        write_address <= {write_index, 1'b0};
      else if (write_first)
        write_address[0] <= 1'b1;
    end
  end

  // bits 7:6 of byte 0 and byte 17 are stored as zero
  always_ff @(posedge clk) begin
    if (clear_busy || write_first)
      high_word <= '0;
    else if (wr_ready)
      high_word <= wr_data[141:72];
    if (wr_ready) begin
      low_word    <= wr_data[71:8];
      write_index <= wr_index;
    end
  end

  always_ff @(posedge clk)
    if (write_enable)
      store[write_address] <= write_data;

  // read side, one profile every two cycles
  // Each index register holds its requester's index only while that
  // requester is granted and is zero otherwise, so the read address is an OR.
  logic [5:0]      request;
  logic [4:0]      idle;
  logic [5:0][7:0] index;
  logic [5:0]      granted;
  logic [5:0]      answered;
  logic [5:0]      choice;
  logic [4:0]      after;
  logic            pair;
  logic            second;
  logic            decide;
  logic [7:0]      read_index;

  assign decide = !pair || second;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      request <= '0;
    else
      request <= rq_valid;

  always_ff @(posedge clk)
    idle <= rq_idle;

  // egress units of idle ports first, then the other egress units round
  // robin from the one after the last granted, and host control last
  always_comb begin
    logic [5:0] open;
    logic [4:0] idle_open;
    logic [4:0] busy_open;
    logic [4:0] busy_after;
    open       = request & ~answered;
    idle_open  = open[4:0] & idle;
    busy_open  = open[4:0] & ~idle;
    busy_after = busy_open & after;
    choice     = '0;
    if (idle_open != '0)
      choice[4:0] = lowest(idle_open);
    else if (busy_after != '0)
      choice[4:0] = lowest(busy_after);
    else if (busy_open != '0)
      choice[4:0] = lowest(busy_open);
    else
      choice[HOST] = open[HOST];
    if (clear_busy || accepted || write_first)
      choice = '0;
  end

  function automatic logic [4:0] lowest(input logic [4:0] requests);
    return requests & ~{requests[3:0], 1'b0} & ~{requests[2:0], 2'b00} &
           ~{requests[1:0], 3'b000} & ~{requests[0], 4'b0000};
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      granted  <= '0;
      answered <= '0;
      after    <= '0;
      pair     <= 1'b0;
      second   <= 1'b0;
    end else begin
      if (decide) begin
        granted <= choice;
        pair    <= choice != '0;
        if (choice[4:0] != '0)
          after <= {choice[3:0], 1'b0} | {choice[2:0], 2'b00} | {choice[1:0], 3'b000} | {choice[0], 4'b0000};
      end
      second   <= pair && !second;
      answered <= (answered | (decide ? choice : 6'd0)) & request;
    end
  end

  always_ff @(posedge clk)
    for (int r = 0; r < 6; r++)
      if (decide)
        index[r] <= choice[r] ? rq_index[r] : 8'd0;

  always_comb begin
    read_index = '0;
    for (int r = 0; r < 6; r++)
      read_index |= index[r];
  end

  // block RAM output registered once more toward the requesters
  logic [71:0] read_data;
  logic [5:0]  read_owner;
  logic        read_word;

  always_ff @(posedge clk)
    read_data <= store[{read_index, second}];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_owner <= '0;
      read_word  <= 1'b0;
      rd_valid   <= '0;
      rd_word    <= 1'b0;
    end else begin
      read_owner <= granted;
      read_word  <= second;
      rd_valid   <= read_owner;
      rd_word    <= read_word;
    end
  end

  always_ff @(posedge clk)
    rd_data <= read_data;

  // bits stored as zero
  logic unused_ok;
  assign unused_ok = ^{wr_data[143:142], wr_data[7:0]};

endmodule
