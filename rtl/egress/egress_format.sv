module egress_format
  import flatey_pkg::*;
#(
  parameter bit PUNT_ENCAP = 1'b0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,
  input  logic             in_header,
  input  logic             in_last,

  input  logic             link_up,
  input  logic             tx_port_up,
  input  logic [47:0]      card_mac,
  input  logic [47:0]      agent_mac,

  output logic             tx_valid,
  input  logic             tx_ready,
  output logic [63:0]      tx_data,
  output logic             tx_last,
  output logic [3:0]       tx_nbytes,
  output logic             tx_edit,
  output logic             tx_control,

  input  logic [5:0]       edit_enables,
  input  logic             edit_too_long,
  output logic             busy,
  output logic             in_body,

  output logic [3:0]       stat,
  output logic [LEN_W-1:0] stat_len
);

  typedef enum logic [2:0] {
    S_HEAD,
    S_PREFIX,
    S_BODY,
    S_TAIL,
    S_DROP
  } state_t;

  state_t           state;
  logic [1:0]       prefix_index;
  logic [LEN_W-1:0] len;
  logic [LEN_W-1:0] out_len;
  logic [3:0]       last_bytes;
  logic             punt;
  logic             control;
  logic [2:0]       in_port;
  logic [2:0]       reason;
  logic [47:0]      carry;
  logic             out_free;
  logic             active;
  logic             port_up;
  logic             link_ok;

  // rewrite: edit beats arrive as header entries between a header and its
  // first data word
  logic             edit_second;
  logic             data_taken;
  logic             tag_checked;
  logic             pop;
  logic             length_drop;
  logic             length_step;
  logic [3:0]       edit_nbytes;

  assign pop         = edit_enables[3:2] == 2'd2;
  assign length_drop = in_header && !edit_second && edit_too_long;
  assign length_step = state == S_BODY && out_free && in_valid &&
                       (in_header ? !edit_second && edit_enables[3:2] == 2'd1
                                  : data_taken && !tag_checked && edit_second && pop && in_data[47:32] == 16'h0081);
  assign edit_nbytes = edit_second ? {2'b00, edit_enables[5:4]} : edit_enables[3:0];

  // words toward the MAC pass a skid register, so the framing sees a
  // registered ready
  logic             word_valid;
  logic [63:0]      word_data;
  logic             word_last;
  logic [3:0]       word_nbytes;
  logic [LEN_W-1:0] word_len;
  logic             word_control;
  logic             word_edit;
  logic             skid_valid;
  logic [63:0]      skid_data;
  logic             skid_last;
  logic [3:0]       skid_nbytes;
  logic [LEN_W-1:0] skid_len;
  logic             skid_control;
  logic             skid_edit;
  logic [LEN_W-1:0] tx_len;
  logic             tx_free;
  logic             flush;
  logic             flush_q;
  logic             sent;
  logic             sent_last;
  logic [LEN_W-1:0] sent_len;

  assign out_free = !word_valid || !skid_valid;
  assign active   = state == S_PREFIX || state == S_BODY || state == S_TAIL || word_valid || skid_valid || tx_valid;
  assign flush    = !port_up && active;
  assign tx_free  = tx_ready || !tx_valid;
  assign in_body  = state == S_BODY || state == S_DROP;
  assign busy     = word_valid || skid_valid || tx_valid || state == S_PREFIX || state == S_TAIL ||
                    (state == S_BODY && data_taken);

  // punt encapsulation: ethernet header, control header, punt header
  // (byte 0 in the low bits)
  logic [239:0] prefix;
  logic [15:0]  payload_len;
  logic [47:0]  card_q;
  logic [47:0]  agent_q;

  // kept apart from the other units' copies of the same bus
  (* keep *)
  always_ff @(posedge clk) begin
    card_q  <= card_mac;
    agent_q <= agent_mac;
  end

  assign payload_len = 16'(len) + 16'd4;
  assign prefix = {len[7:0], 5'd0, len[10:8], 5'd0, reason, 5'd0, in_port, 16'd0,
                   payload_len[7:0], payload_len[15:8], 48'd0, 8'h40, 8'h01, 8'hb5, 8'h88,
                   card_q[7:0], card_q[15:8], card_q[23:16],
                   card_q[31:24], card_q[39:32], card_q[47:40],
                   agent_q[7:0], agent_q[15:8], agent_q[23:16],
                   agent_q[31:24], agent_q[39:32], agent_q[47:40]};

  always_comb begin
    in_ready = 1'b0;
    case (state)
      S_HEAD:  in_ready = 1'b1;
      S_BODY:  in_ready = out_free;
      S_DROP:  in_ready = 1'b1;
      default: in_ready = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= S_HEAD;
      prefix_index <= '0;
      word_valid   <= 1'b0;
      sent         <= 1'b0;
      flush_q      <= 1'b0;
      port_up      <= 1'b0;
      link_ok      <= 1'b0;
      stat         <= '0;
      stat_len     <= '0;
    end else begin
      port_up  <= tx_port_up;
      link_ok  <= link_up;
      stat     <= '0;
      stat_len <= '0;

      // a frame is counted in the cycle after its last word is taken
      sent <= tx_valid && tx_ready;
      if (sent && sent_last) begin
        stat[0]  <= 1'b1;
        stat_len <= sent_len;
      end

      // the word moves on whenever the skid register is empty
      if (!skid_valid)
        word_valid <= 1'b0;
      flush_q <= flush;

      case (state)
        S_HEAD:
          if (in_valid && in_header && in_data[H_LEN +: LEN_W] != '0) begin
            prefix_index <= '0;
            if (!port_up) begin
              stat[2] <= 1'b1;
              state   <= S_DROP;
            end else if (!link_ok) begin
              stat[1] <= 1'b1;
              state   <= S_DROP;
            end else if (PUNT_ENCAP && in_data[H_PUNT])
              state <= S_PREFIX;
            else
              state <= S_BODY;
          end

        S_PREFIX:
          if (out_free) begin
            word_valid   <= 1'b1;
            prefix_index <= prefix_index + 2'd1;
            if (prefix_index == 2'd2)
              state <= S_BODY;
          end

        S_BODY:
          if (out_free && in_valid && length_drop) begin
            stat[3] <= 1'b1;
            state   <= S_DROP;
          end else if (out_free && in_valid) begin
            word_valid <= 1'b1;
            if (in_last && punt && last_bytes > 4'd2)
              state <= S_TAIL;
            else if (in_last)
              state <= S_HEAD;
          end

        S_TAIL:
          if (out_free) begin
            word_valid <= 1'b1;
            state      <= S_HEAD;
          end

        S_DROP:
          if (in_valid && in_last)
            state <= S_HEAD;

        default:
          state <= S_HEAD;
      endcase

      // a TX port reset truncates the frame on the wire, so the rest is dropped
      if (flush) begin
        word_valid <= 1'b0;
        stat[2]    <= !flush_q;
        if (state == S_BODY && in_valid && in_last)
          state <= S_HEAD;
        else if (state == S_PREFIX || state == S_BODY)
          state <= S_DROP;
        else if (state == S_TAIL)
          state <= S_HEAD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_HEAD && in_valid && in_header) begin
      len        <= in_data[H_LEN +: LEN_W];
      out_len    <= in_data[H_LEN +: LEN_W] + ((PUNT_ENCAP && in_data[H_PUNT]) ? LEN_W'(30) : LEN_W'(0));
      last_bytes <= {1'b0, in_data[2:0]} == 4'd0 ? 4'd8 : {1'b0, in_data[2:0]};
      punt       <= PUNT_ENCAP && in_data[H_PUNT];
      control    <= in_data[H_CTRL];
      in_port    <= in_data[H_SRC +: 3];
      reason     <= in_data[H_REASON +: 3];
      carry      <= '0;
      edit_second <= 1'b0;
      data_taken  <= 1'b0;
      tag_checked <= 1'b0;
    end

    // A push adds four bytes, and a pop of a tagged frame removes four;
    // the tag shows in bytes 12 and 13 of the second data word.
    if (state == S_BODY && out_free && in_valid) begin
      if (in_header)
        edit_second <= 1'b1;
      else begin
        data_taken <= 1'b1;
        if (data_taken)
          tag_checked <= 1'b1;
      end
    end
    if (length_step)
      out_len[LEN_W-1:2] <= out_len[LEN_W-1:2] + (pop ? '1 : (LEN_W-2)'(1));

    case (state)
      S_PREFIX:
        if (out_free) begin
          word_data    <= prefix[64*prefix_index +: 64];
          word_last    <= 1'b0;
          word_nbytes  <= 4'd8;
          word_len     <= out_len;
          word_control <= control;
          word_edit    <= 1'b0;
          carry        <= prefix[239:192];
        end

      S_BODY:
        if (out_free && in_valid) begin
          word_len     <= out_len;
          word_control <= control;
          word_edit    <= in_header;
          if (punt) begin
            word_data   <= {in_data[15:0], carry};
            carry       <= in_data[63:16];
            word_last   <= in_last && last_bytes <= 4'd2;
            word_nbytes <= (in_last && last_bytes <= 4'd2) ? last_bytes + 4'd6 : 4'd8;
          end else begin
            word_data   <= in_data;
            word_last   <= in_last;
            word_nbytes <= in_header ? edit_nbytes : in_last ? last_bytes : 4'd8;
          end
        end

      S_TAIL:
        if (out_free) begin
          word_data   <= {16'd0, carry};
          word_last   <= 1'b1;
          word_nbytes <= last_bytes - 4'd2;
          word_edit   <= 1'b0;
        end

      default: ;
    endcase
  end

  // The output and skid valid bits are reset synchronously, so that tx_ready
  // reaches them only through the reset and enable pins, one LUT deep. Both
  // are clear from the first edge of a reset. A flush clears the output a
  // cycle late, and the skid register after it, while the MAC side refuses
  // words in its own reset.
  always_ff @(posedge clk) begin
    if (rst || flush_q)
      tx_valid <= 1'b0;
    else if (tx_free)
      tx_valid <= word_valid || skid_valid;

    if (tx_free)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid || word_valid;
  end

  always_ff @(posedge clk) begin
    sent_last <= tx_last;
    sent_len  <= tx_len;
    if (!skid_valid) begin
      skid_data    <= word_data;
      skid_last    <= word_last;
      skid_nbytes  <= word_nbytes;
      skid_len     <= word_len;
      skid_control <= word_control;
      skid_edit    <= word_edit;
    end
    if (tx_free) begin
      tx_data    <= skid_valid ? skid_data : word_data;
      tx_last    <= skid_valid ? skid_last : word_last;
      tx_nbytes  <= skid_valid ? skid_nbytes : word_nbytes;
      tx_len     <= skid_valid ? skid_len : word_len;
      tx_control <= skid_valid ? skid_control : word_control;
      tx_edit    <= skid_valid ? skid_edit : word_edit;
    end
  end

endmodule
