module rgmii_mac_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_rst,
  input  logic [1:0]  speed,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [35:0] fifo_data,

  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        ctl_rise,
  output logic        ctl_fall
);

  localparam int MIN_DATA = 60;
  localparam int GAP      = 12;

  // Slot timing: one byte per clock at 1000 Mb/s, one nibble per 5 or 50
  // clocks at 100 and 10 Mb/s. The nibble changes midway between a falling
  // and a rising edge of TXC, so TX_CTL is stable for both of its samples.
  logic       gigabit;
  logic [5:0] period_last;
  logic [5:0] tick_at;
  logic [5:0] phase_count;
  logic [5:0] phase_next;
  logic       tick;
  logic       nibble_high;
  logic       advance;

  // speed decoded once, it only changes while the port is in reset
  always_ff @(posedge clk) begin
    gigabit <= speed == 2'd2;
    case (speed)
      2'd2:    begin period_last <= 6'd0;  tick_at <= 6'd0;  end
      2'd1:    begin period_last <= 6'd4;  tick_at <= 6'd3;  end
      default: begin period_last <= 6'd49; tick_at <= 6'd36; end
    endcase
  end

  // tick is registered: it marks the clock in which phase_count equals tick_at
  assign phase_next = (phase_count >= period_last) ? 6'd0 : phase_count + 1'b1;
  assign advance    = gigabit || (tick && nibble_high);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase_count <= '0;
      tick        <= 1'b0;
      nibble_high <= 1'b0;
    end else begin
      phase_count <= phase_next;
      tick        <= phase_next == tick_at;
      if (tick && !gigabit)
        nibble_high <= !nibble_high;
    end
  end

  // byte engine
  typedef enum logic [2:0] {
    TX_IDLE,
    TX_PREAMBLE,
    TX_DATA,
    TX_PAD,
    TX_FCS,
    TX_GAP
  } tx_state_t;

  localparam logic [1:0] OP_PUSH   = 2'd1;
  localparam logic [1:0] OP_POP    = 2'd2;
  localparam logic [1:0] OP_MODIFY = 2'd3;

  tx_state_t   state;
  logic [7:0]  line_byte;
  logic        line_en;
  logic        line_er;
  logic [3:0]  count;
  logic [10:0] data_bytes;
  logic        discard;
  logic        cut;
  logic        flushed;
  logic        cut_next;
  logic        underrun;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  crc_byte;

  // the head word is held here and shifted a byte at a time
  logic [31:0] word;
  logic [1:0]  word_left;
  logic        word_last;
  logic        word_valid;
  logic        word_done;
  logic        word_free;
  logic        load;
  logic        load_open;
  logic        load_word;
  logic [31:0] merged;

  // edit set: four profile words, shifted in as they arrive and shifted on
  // after each data word load, so that profile[0] lines up with the next word
  logic [31:0] profile [4];
  logic        profile_shift;
  logic [2:0]  edit_count;
  logic        set_open;
  logic        edit_open;
  logic        edit_take;
  logic        edit_fail;
  logic        first_take;
  logic        restart;
  logic        set_drop;
  logic        dst_enable;
  logic        src_enable;
  logic [1:0]  operation;
  logic        pcp_enable;
  logic        vid_enable;

  // slot[k]: k data words of the frame loaded, slot[4] four or more
  logic [4:0]  slot;
  logic [4:0]  slot_next;
  logic        head_data;
  logic        head_edit;
  logic        head_tagged;
  logic        head_stable;
  logic        word3_pop;
  logic        tag_insert;
  logic        tag_skip;
  logic        tag_modify;
  logic        select_low;
  logic        select_pcp;
  logic        select_vid;

  assign crc_byte = (state == TX_DATA) ? word[7:0] : 8'h00;

  rgmii_mac_crc u_crc (.crc(crc), .data(crc_byte), .next(crc_next));

  assign head_data = fifo_valid && !fifo_data[34];
  assign head_edit = fifo_valid && fifo_data[34];

  assign tag_insert = slot[3] && operation == OP_PUSH;
  assign tag_skip   = slot[3] && word3_pop;
  assign tag_modify = slot[3] && operation == OP_MODIFY && head_tagged;

  // The terms of the fifo handshake other than word_free come from flops
  // and are kept apart, so that word_free meets them in the last LUT ahead
  // of the skid buffer, as it does for a plain frame.
  (* keep *) logic load_gate;
  (* keep *) logic word_gate;
  (* keep *) logic ready_other;

  assign load_gate   = head_data && !discard && load_open;
  assign word_gate   = load_gate || tag_insert;
  assign ready_other = !fifo_valid || head_edit && !discard && edit_open || tag_skip
                    || discard && !(fifo_data[35] && fifo_data[34]);

  assign word_done  = advance && state == TX_DATA && word_valid && word_left == 2'd0;
  assign word_free  = !word_valid || word_done;
  assign edit_fail  = head_data && !discard && !cut && slot[0] && set_open;
  assign edit_take  = head_edit && !discard && edit_open;
  assign load       = word_free && load_gate;
  assign load_word  = word_free && word_gate;
  assign fifo_ready = load || ready_other;
  assign underrun   = advance && state == TX_DATA && !word_valid;

  // An underrun drops the set unless cut ended the frame, because edit_fail
  // has dropped that set already and a restart keeps the new one. The set
  // that a first edit word begins in the underrun's own cycle is kept too.
  assign first_take = edit_take && fifo_data[35];
  assign restart    = first_take && !word_valid && (state == TX_PREAMBLE || state == TX_DATA);
  assign set_drop   = underrun && !cut && !first_take;
  assign cut_next   = (cut || edit_fail) && !underrun;

  always_comb begin
    slot_next = slot;
    if (underrun || load && fifo_data[35])
      slot_next = 5'b00001;
    else if (load_word || tag_skip)
      slot_next = {slot[4] || slot[3], slot[2:0], 1'b0};
  end

  // replacement by nibble: addresses in words 0 to 2, the tag in word 3
  assign select_low = (slot[0] || slot[1]) && dst_enable || slot[2] && src_enable || tag_insert;
  assign select_pcp = slot[0] && dst_enable || (slot[1] || slot[2]) && src_enable || tag_insert || tag_modify && pcp_enable;
  assign select_vid = slot[0] && dst_enable || (slot[1] || slot[2]) && src_enable || tag_insert || tag_modify && vid_enable;

  assign merged[15:0]  = select_low ? profile[0][15:0] : fifo_data[15:0];
  assign merged[19:16] = select_vid ? profile[0][19:16] : fifo_data[19:16];
  assign merged[23:20] = select_pcp ? profile[0][23:20] : fifo_data[23:20];
  assign merged[31:24] = select_vid ? profile[0][31:24] : fifo_data[31:24];

  always_ff @(posedge clk) begin
    if (load_word) begin
      word      <= merged;
      word_left <= tag_insert ? 2'd3 : fifo_data[33:32];
      word_last <= !tag_insert && fifo_data[35];
    end else if (advance && state == TX_DATA && word_valid) begin
      word      <= {8'h00, word[31:8]};
      word_left <= word_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (edit_take || profile_shift) begin
      profile[3] <= fifo_data[31:0];
      profile[2] <= profile[3];
      profile[1] <= profile[2];
      profile[0] <= profile[1];
    end
    head_tagged <= fifo_data[15:0] == 16'h0081 && fifo_data[35:34] == 2'b00;
    word3_pop   <= head_stable && head_tagged && operation == OP_POP;
  end

  // a flush of the fifo side drops a partial set
  always_ff @(posedge clk or posedge fifo_rst) begin
    if (fifo_rst) begin
      edit_count <= '0;
      set_open   <= 1'b0;
      dst_enable <= 1'b0;
      src_enable <= 1'b0;
      operation  <= '0;
      pcp_enable <= 1'b0;
      vid_enable <= 1'b0;
    end else begin
      if (edit_take) begin
        edit_count <= fifo_data[35] ? 3'd1 : edit_count + 1'b1;
        set_open   <= fifo_data[35] || edit_count != 3'd3;
        if (fifo_data[35])
          {src_enable, dst_enable} <= fifo_data[33:32];
        if (!fifo_data[35] && edit_count == 3'd1)
          operation <= fifo_data[33:32];
        if (!fifo_data[35] && edit_count == 3'd2)
          {vid_enable, pcp_enable} <= fifo_data[33:32];
      end

      if (load || edit_fail || set_drop) begin
        edit_count <= '0;
        set_open   <= 1'b0;
      end

      if (load && fifo_data[35] || edit_fail || set_drop) begin
        dst_enable <= 1'b0;
        src_enable <= 1'b0;
        operation  <= '0;
        pcp_enable <= 1'b0;
        vid_enable <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot          <= 5'b00001;
      load_open     <= 1'b1;
      edit_open     <= 1'b1;
      head_stable   <= 1'b0;
      profile_shift <= 1'b0;
    end else begin
      slot          <= slot_next;
      edit_open     <= slot_next[0] && !cut_next;
      head_stable   <= fifo_valid && !fifo_ready;
      profile_shift <= load;

      // Word 3 of a pop or modify frame is loaded only once it has stayed at
      // the head for a cycle, so that its tag check comes from flops, and a
      // pop drops it while word 2 is still on the line. The slot 3 term may
      // lag a cycle, because no load follows a load within four cycles.
      load_open <= !cut_next
                && !(slot[0] && (edit_take ? fifo_data[35] || edit_count != 3'd3 : set_open && !set_drop))
                && !(slot[3] && !tag_skip && (operation == OP_PUSH
                     || operation[1] && !(head_stable && !(operation == OP_POP && head_tagged))));
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= TX_IDLE;
      line_byte  <= '0;
      line_en    <= 1'b0;
      line_er    <= 1'b0;
      count      <= '0;
      data_bytes <= '0;
      discard    <= 1'b0;
      cut        <= 1'b0;
      flushed    <= 1'b0;
      crc        <= '1;
      word_valid <= 1'b0;
    end else begin
      if (load_word)
        word_valid <= 1'b1;
      else if (word_done)
        word_valid <= 1'b0;

      // a first edit word also ends the drop, and is taken in the next cycle
      if (discard && fifo_valid && fifo_data[35])
        discard <= 1'b0;

      // A data word found behind a partial set ends its frame as an
      // underrun. The frame still starts, and no word is loaded until then.
      if (edit_fail) begin
        discard <= 1'b1;
        cut     <= 1'b1;
      end

      // A first edit word taken while a partial set's preamble waits for data
      // ends that frame as an underrun too. Its own set is kept and starts the
      // next frame after the gap.
      if (restart)
        cut <= 1'b1;

      // A flush of the fifo side takes the rest of a cut frame with it, so
      // nothing is left to drop, and an underrun that follows drops nothing.
      if (fifo_rst)
        flushed <= 1'b1;

      if (advance) begin
        case (state)
          TX_IDLE: begin
            line_er    <= 1'b0;
            count      <= '0;
            data_bytes <= '0;
            crc        <= '1;
            if (word_valid || edit_count != 3'd0 || cut) begin
              flushed   <= 1'b0;
              state     <= TX_PREAMBLE;
              line_byte <= 8'h55;
              line_en   <= 1'b1;
            end else begin
              line_en <= 1'b0;
            end
          end

          TX_PREAMBLE: begin
            count <= count + 1'b1;
            if (count == 4'd6) begin
              line_byte <= 8'hd5;
              state     <= TX_DATA;
            end else begin
              line_byte <= 8'h55;
            end
          end

          TX_DATA: begin
            if (!word_valid) begin
              // Underrun: the frame is marked with a line error and the
              // rest of it is dropped as it reaches the fifo.
              line_byte <= 8'h00;
              line_er   <= 1'b1;
              if (!cut && !first_take && !flushed)
                discard <= 1'b1;
              cut       <= 1'b0;
              count     <= '0;
              state     <= TX_GAP;
            end else begin
              line_byte  <= word[7:0];
              crc        <= crc_next;
              data_bytes <= data_bytes + 1'b1;
              count      <= '0;
              if (word_left == 2'd0 && word_last) begin
                if (data_bytes + 1'b1 < 11'(MIN_DATA))
                  state <= TX_PAD;
                else
                  state <= TX_FCS;
              end
            end
          end

          TX_PAD: begin
            line_byte  <= 8'h00;
            crc        <= crc_next;
            data_bytes <= data_bytes + 1'b1;
            if (data_bytes + 1'b1 == 11'(MIN_DATA))
              state <= TX_FCS;
          end

          TX_FCS: begin
            line_byte <= ~crc[8 * count[1:0] +: 8];
            count     <= count + 1'b1;
            if (count == 4'd3) begin
              count <= '0;
              state <= TX_GAP;
            end
          end

          TX_GAP: begin
            line_en <= 1'b0;
            line_er <= 1'b0;
            count   <= count + 1'b1;
            if (count == 4'(GAP - 1))
              state <= TX_IDLE;
          end

          default:
            state <= TX_IDLE;
        endcase
      end

      if (fifo_rst)
        discard <= 1'b0;
    end
  end

  // output registers, one byte per clock or one nibble per tick
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      txd_rise <= '0;
      txd_fall <= '0;
      ctl_rise <= 1'b0;
      ctl_fall <= 1'b0;
    end else if (gigabit) begin
      txd_rise <= line_byte[3:0];
      txd_fall <= line_byte[7:4];
      ctl_rise <= line_en;
      ctl_fall <= line_en ^ line_er;
    end else if (tick) begin
      txd_rise <= nibble_high ? line_byte[7:4] : line_byte[3:0];
      txd_fall <= nibble_high ? line_byte[7:4] : line_byte[3:0];
      ctl_rise <= line_en;
      ctl_fall <= line_en ^ line_er;
    end
  end

endmodule
