module ingress_parser
  import flatey_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             word_valid,
  input  logic [63:0]      word_data,
  input  logic             word_first,
  input  logic             word_last,
  input  logic [3:0]       word_nbytes,
  input  logic [47:0]      card_mac,
  output logic [KEY_W-1:0] key,
  output logic             control
);

  // ethernet header
  logic [3:0]  count;
  logic [3:0]  index;
  logic [15:0] prev_bytes;
  logic [47:0] dl_dst;
  logic [47:0] dl_src;
  logic [15:0] outer_type;
  logic [2:0]  pcp;
  logic [11:0] vid;
  logic [15:0] inner_type;
  logic        vlan_tag;

  assign index = word_first ? 4'd0 : count;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      count     <= (index == 4'd15) ? index : index + 4'd1;
      prev_bytes <= word_data[63:48];
      case (index)
        4'd0: begin
          dl_dst          <= {word_data[7:0], word_data[15:8], word_data[23:16],
                              word_data[31:24], word_data[39:32], word_data[47:40]};
          dl_src[47:32]   <= {word_data[55:48], word_data[63:56]};
        end
        4'd1: begin
          dl_src[31:0]    <= {word_data[7:0], word_data[15:8], word_data[23:16], word_data[31:24]};
          outer_type      <= {word_data[39:32], word_data[47:40]};
          vlan_tag        <= {word_data[39:32], word_data[47:40]} == 16'h8100;
          pcp             <= word_data[55:53];
          vid             <= {word_data[51:48], word_data[63:56]};
        end
        4'd2: inner_type  <= {word_data[7:0], word_data[15:8]};
        default: ;
      endcase
    end
  end

  // network header in 32-bit units
  // Every header after the ethernet header starts at byte 14 or 18, and ip
  // options come in 4-byte steps, so unit k covers bytes 4k+2 to 4k+5. A word
  // completes unit 2w-1 (two bytes held from the previous word) and unit 2w.
  logic [4:0]  l3_unit;
  logic [4:0]  unit_a;
  logic [4:0]  unit_b;
  logic [4:0]  rel_a;
  logic [4:0]  rel_b;
  logic        use_a;
  logic        use_b;
  logic [31:0] data_a;
  logic [31:0] data_b;

  assign l3_unit = vlan_tag ? 5'd4 : 5'd3;
  assign unit_a  = {index, 1'b0} - 5'd1;
  assign unit_b  = {index, 1'b0};
  assign rel_a   = unit_a - l3_unit;
  assign rel_b   = unit_b - l3_unit;
  assign use_a   = word_valid && index != 4'd0 && (!word_last || word_nbytes >= 4'd2);
  assign use_b   = word_valid && (!word_last || word_nbytes >= 4'd6);
  assign data_a  = {prev_bytes[7:0], prev_bytes[15:8], word_data[7:0], word_data[15:8]};
  assign data_b  = {word_data[23:16], word_data[31:24], word_data[39:32], word_data[47:40]};

  logic [3:0]  ihl;
  logic [5:0]  dscp;
  logic        fragment;
  logic [7:0]  arp_opcode;
  logic        arp_types;
  logic        arp_lengths;
  logic [7:0]  proto;
  logic [31:0] unit3;
  logic [31:0] unit4;
  logic [31:0] unit6;
  logic [31:0] l4_word;
  logic [4:0]  l4_unit;
  logic        l4_ok;
  logic        l4_a;
  logic        l4_b;

  // The transport unit is registered a cycle after ihl. It is at least unit
  // 8, in word 4 or later, so a value left from the previous frame never
  // matches the first words of the next one.
  always_ff @(posedge clk) begin
    l4_unit <= l3_unit + 5'(ihl);
    l4_ok   <= ihl >= 4'd5;
  end

  assign l4_a = use_a && l4_ok && unit_a == l4_unit;
  assign l4_b = use_b && l4_ok && unit_b == l4_unit;

  always_ff @(posedge clk) begin
    // ARP for IPv4 over ethernet: hardware type 1, protocol type 0800,
    // address lengths 6 and 4
    if (use_a && rel_a == 5'd0) begin
      ihl       <= data_a[27:24];
      dscp      <= data_a[23:18];
      arp_types <= data_a == 32'h0001_0800;
    end else if (use_b && rel_b == 5'd0) begin
      ihl       <= data_b[27:24];
      dscp      <= data_b[23:18];
      arp_types <= data_b == 32'h0001_0800;
    end

    if (use_a && rel_a == 5'd1) begin
      fragment    <= data_a[13] || data_a[12:0] != 13'd0;
      arp_opcode  <= data_a[7:0];
      arp_lengths <= data_a[31:16] == 16'h0604;
    end else if (use_b && rel_b == 5'd1) begin
      fragment    <= data_b[13] || data_b[12:0] != 13'd0;
      arp_opcode  <= data_b[7:0];
      arp_lengths <= data_b[31:16] == 16'h0604;
    end

    if (use_a && rel_a == 5'd2)
      proto <= data_a[23:16];
    else if (use_b && rel_b == 5'd2)
      proto <= data_b[23:16];

    if (use_a && rel_a == 5'd3)
      unit3 <= data_a;
    else if (use_b && rel_b == 5'd3)
      unit3 <= data_b;

    if (use_a && rel_a == 5'd4)
      unit4 <= data_a;
    else if (use_b && rel_b == 5'd4)
      unit4 <= data_b;

    if (use_a && rel_a == 5'd6)
      unit6 <= data_a;
    else if (use_b && rel_b == 5'd6)
      unit6 <= data_b;

    // the transport word is the only field a minimum frame can miss
    if (word_valid && word_first)
      l4_word <= '0;
    else if (l4_a)
      l4_word <= data_a;
    else if (l4_b)
      l4_word <= data_b;
  end

  // key fields
  // The type and protocol flags are registered, so the key is complete two
  // cycles after the last word. The ingress loads it no earlier than that.
  logic [15:0] type_raw;
  logic        vlan_q;
  logic        length_type_q;
  logic [15:0] type_q;
  logic        is_ip_q;
  logic        is_arp_q;
  logic        ports_ok_q;
  logic        icmp_ok_q;
  logic [15:0] dl_type;
  logic [7:0]  nw_proto;
  logic [31:0] nw_src;
  logic [31:0] nw_dst;
  logic [15:0] tp_src;
  logic [15:0] tp_dst;

  // 802.3 length frames share one type value
  assign type_raw = vlan_tag ? inner_type : outer_type;

  always_ff @(posedge clk) begin
    logic ip;
    ip            = type_raw == 16'h0800 && ihl >= 4'd5;
    vlan_q        <= vlan_tag;
    length_type_q <= type_raw < 16'h0600;
    type_q        <= type_raw;
    is_ip_q       <= ip;
    is_arp_q      <= type_raw == 16'h0806 && arp_types && arp_lengths;
    ports_ok_q    <= ip && !fragment && (proto == 8'd6 || proto == 8'd17);
    icmp_ok_q     <= ip && !fragment && proto == 8'd1;
  end

  assign dl_type = length_type_q ? 16'h05ff : type_q;

  always_comb begin
    nw_proto = 8'd0;
    nw_src   = 32'd0;
    nw_dst   = 32'd0;
    if (is_ip_q) begin
      nw_proto = proto;
      nw_src   = unit3;
      nw_dst   = unit4;
    end else if (is_arp_q) begin
      nw_proto = arp_opcode;
      nw_src   = {unit3[15:0], unit4[31:16]};
      nw_dst   = unit6;
    end

    tp_src = 16'd0;
    tp_dst = 16'd0;
    if (ports_ok_q) begin
      tp_src = l4_word[31:16];
      tp_dst = l4_word[15:0];
    end else if (icmp_ok_q) begin
      tp_src = {8'd0, l4_word[31:24]};
      tp_dst = {8'd0, l4_word[23:16]};
    end
  end

  // no tag is encoded as vlan present 0 with vid 0 and pcp 0
  always_comb begin
    key = '0;
    key[K_IN_PORT +: 4]      = 4'(PORT);
    key[K_DL_SRC +: 48]      = dl_src;
    key[K_DL_DST +: 48]      = dl_dst;
    key[K_DL_VLAN +: 12]     = vlan_q ? vid : 12'd0;
    key[K_DL_PCP +: 3]       = vlan_q ? pcp : 3'd0;
    key[K_VLAN_PRESENT]      = vlan_q;
    key[K_DL_TYPE +: 16]     = dl_type;
    key[K_NW_TOS +: 6]       = is_ip_q ? dscp : 6'd0;
    key[K_NW_PROTO +: 8]     = nw_proto;
    key[K_NW_SRC +: 32]      = nw_src;
    key[K_NW_DST +: 32]      = nw_dst;
    key[K_TP_SRC +: 16]      = tp_src;
    key[K_TP_DST +: 16]      = tp_dst;
  end

  // control frame flags
  // Both compares are registered, so the request flag that selects the
  // length limit comes straight from flops. The address compare settles a
  // cycle after the first word and the type flag with the second, both ahead
  // of the third word, and the type flag stays clear for shorter frames.
  logic dst_match;
  logic type_match;

  always_ff @(posedge clk) begin
    dst_match <= dl_dst == card_mac;
    if (word_valid && index == 4'd0)
      type_match <= 1'b0;
    else if (word_valid && index == 4'd1)
      type_match <= {word_data[39:32], word_data[47:40]} == 16'h88b5;
  end

  assign control = PORT == HOST_PORT && dst_match && type_match;

endmodule
