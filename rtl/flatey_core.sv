module flatey_core
  import flatey_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_tx,
  input  logic        clk_tx90,
  input  logic        rst_tx,
  input  logic [4:0]  rst_tx_port,
  input  logic [4:0]  rst_rx_port,
  input  logic        clk_sram,
  input  logic        clk_sram_rd,
  input  logic        rst_sram,

  input  logic [9:0]  port_speed,
  input  logic [4:0]  link_up,
  output logic [4:0]  rx_clk_div16,

  output logic        br_req,
  output logic        br_we,
  output logic [15:0] br_addr,
  output logic [31:0] br_wdata,
  input  logic        br_ack,
  input  logic [31:0] br_rdata,

  input  logic [4:0]  rgmii_rxc,
  input  logic [4:0]  rgmii_rx_ctl,
  input  logic [19:0] rgmii_rxd,
  output logic [4:0]  rgmii_txc,
  output logic [4:0]  rgmii_tx_ctl,
  output logic [19:0] rgmii_txd,

  output logic        sram_clk,
  output logic [18:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,
  output logic        sram_adv_ld_n,
  output logic        sram_cen_n
);

  // configuration
  logic [47:0] cfg_card_mac;
  logic [47:0] cfg_agent_mac;
  logic [15:0] cfg_punt_rate;
  logic [15:0] cfg_punt_burst;
  logic [15:0] cfg_sweep_interval;
  logic [7:0]  cfg_mf_age_passes;
  logic [7:0]  cfg_ctrl_share;
  logic [7:0]  cfg_start_words;
  logic [4:0]  cfg_port_enable;

  // mac streams
  logic [PORTS-1:0]        rx_valid, rx_ready, rx_last;
  logic [PORTS-1:0][63:0]  rx_data;
  logic [PORTS-1:0][3:0]   rx_nbytes;
  logic [PORTS-1:0][1:0]   rx_status;
  logic [PORTS-1:0]        rx_lost;
  logic [PORTS-1:0]        tx_valid, tx_ready, tx_last, tx_edit, tx_port_up;
  logic [PORTS-1:0][63:0]  tx_data;
  logic [PORTS-1:0][3:0]   tx_nbytes;

  // keys and results
  logic [PORTS-1:0]            key_valid, key_ready;
  logic [PORTS-1:0][KEY_W-1:0] key;
  logic [PORTS-1:0][LEN_W-1:0] key_len;
  logic [PORTS-1:0][TAG_W-1:0] key_tag;

  logic [PORTS-1:0]     port_fres_valid;
  logic [TAG_W-1:0]     port_fres_tag;
  logic [1:0]           port_fres_kind;
  logic [ACTION_W-1:0]  port_fres_action;
  logic [10:0]          port_fres_hash;
  logic [PORTS-1:0]     port_mres_valid;
  logic [TAG_W-1:0]     port_mres_tag;
  logic [1:0]           port_mres_kind;
  logic [2:0]           port_mres_reason;
  logic [ACTION_W-1:0]  port_mres_action;

  logic                  lk_valid, lk_ready;
  logic [KEY_W-1:0]      lk_key;
  logic [LEN_W-1:0]      lk_len;
  logic [2:0]            lk_port;
  logic [TAG_W-1:0]      lk_tag;

  logic                  fres_valid;
  logic [2:0]            fres_port;
  logic [TAG_W-1:0]      fres_tag;
  result_kind_t          fres_kind;
  logic [ACTION_W-1:0]   fres_action;
  logic [FRONT_IDX_W-1:0] fres_hash;

  logic                  mres_valid;
  logic [2:0]            mres_port;
  logic [TAG_W-1:0]      mres_tag;
  result_kind_t          mres_kind;
  reason_t               mres_reason;
  logic [ACTION_W-1:0]   mres_action;

  // front table and megaflow engine
  logic                  miss_valid, miss_ready;
  logic [KEY_W-1:0]      miss_key;
  logic [LEN_W-1:0]      miss_len;
  logic [2:0]            miss_port;
  logic [TAG_W-1:0]      miss_tag;

  logic                  inst_valid, inst_ready;
  logic [KEY_W-1:0]      inst_key;
  logic [ACTION_W-1:0]   inst_action;
  logic [MF_W-1:0]       inst_mf;
  logic [LEN_W-1:0]      inst_len;

  logic                  sw_valid, sw_ready, sw_way, sw_age;
  logic [FRONT_IDX_W-1:0] sw_index;

  logic                  rd_valid, rd_ready, rd_way;
  logic [FRONT_IDX_W-1:0] rd_index;
  logic                  rdres_valid, rdres_way, rdres_entry_valid;
  logic [FRONT_IDX_W-1:0] rdres_index;
  logic [KEY_W-1:0]      rdres_key;
  logic [MF_W-1:0]       rdres_mf;
  logic [ACTION_W-1:0]   rdres_action;
  logic [PKT_CNT_W-1:0]  rdres_packets;
  logic [BYTE_CNT_W-1:0] rdres_bytes;

  logic                  exp_valid;
  logic [KEY_W-1:0]      exp_key;
  logic [MF_W-1:0]       exp_mf;
  logic [PKT_CNT_W-1:0]  exp_packets;
  logic [BYTE_CNT_W-1:0] exp_bytes;
  logic [2:0]            exp_reason;

  logic                  rec_avail, ft_rec_take, ft_rec_return, mf_rec_take;
  logic                  mfv_we, mfv_value;
  logic [MF_W-1:0]       mfv_index;
  logic                  ft_used_valid, mf_used_valid;
  logic [MF_W-1:0]       ft_used_mf, mf_used_mf;
  logic                  ft_fence_req, ft_fence_ack, mf_fence_req, mf_fence_ack;
  logic                  ft_clear_busy, im_clear_busy, mf_clear_busy;
  logic                  fp_rd_valid, fp_we;
  logic [FP_ROW_W-1:0]   fp_row;
  logic [FP_BANK_W-1:0]  fp_bank;
  logic [FP_RAMS-1:0]    fp_column_we;
  logic [71:0]           fp_rd_word;
  logic [FP_FIELD_W-1:0] fp_wr_field;
  logic                  ir_valid, ir_ready, ip_valid;
  logic [MF_W-1:0]       ir_entry;
  logic [1:0]            ip_beat;
  logic [71:0]           ip_data;
  logic [3:0]            ft_stat, mf_stat;
  logic [1:0]            arb_stat;

  // sram
  logic                  sr_valid, sr_ready;
  logic [MF_W-1:0]       sr_entry;
  logic [3:0]            sr_tag;
  logic                  sp_valid;
  logic [3:0]            sp_tag;
  logic [1:0]            sp_beat;
  logic [71:0]           sp_data;
  logic                  wr_valid, wr_ready;
  logic [MF_W-1:0]       wr_entry;
  logic [1:0]            wr_beat;
  logic [71:0]           wr_data;
  logic                  wack_valid;
  logic [MF_W-1:0]       wack_entry;
  logic                  sram_up;
  logic                  sram_up_next;

  // install manager and host control
  logic                  ag_valid, ag_ready, ag_active;
  logic [1:0]            ag_op;
  logic [15:0]           ag_seq, ag_seed;
  logic [TUPLE_W-1:0]    ag_tuple;
  logic [KEY_W-1:0]      ag_key;
  logic [ACTION_W-1:0]   ag_action;
  logic [MF_W-1:0]       ag_mf;
  logic                  agr_valid;
  logic [15:0]           agr_seq;
  logic [3:0]            agr_status;
  logic [MF_W-1:0]       agr_mf;
  logic                  age_valid, age_ready;
  logic [MF_W-1:0]       age_mf;

  logic                  tset_valid, tset_active, tup_rd_valid, tup_rd_active;
  logic [TUPLE_W-1:0]    tset_tuple, tup_rd_tuple;
  logic [15:0]           tset_seed, tup_rd_seed;
  logic [KEY_W-1:0]      tset_mask, tup_rd_mask;

  // fabric nodes
  logic [FABRIC_NODES-1:0][5:0]  src_head;
  logic [FABRIC_NODES-1:0]       src_ctrl;
  logic [FABRIC_NODES-1:0][23:0] src_cell_words;
  logic [FABRIC_NODES-1:0][5:0]  src_cell_last;
  logic [FABRIC_NODES-1:0]       fab_rd;
  logic [2:0]                    fab_rd_sink;
  logic [FABRIC_NODES-1:0][63:0] src_data;
  logic [FABRIC_NODES-1:0]       src_last;
  logic [FABRIC_NODES-1:0][3:0]  src_nbytes;
  logic [FABRIC_NODES-1:0]       snk_valid, snk_room, snk_room_new, snk_room_new_ctrl, snk_hungry;
  logic [63:0]                   snk_data;
  logic                          snk_sof, snk_last;
  logic [3:0]                    snk_nbytes;
  logic [2:0]                    snk_src;

  logic [PORTS-1:0][7:0]       ing_stat;
  logic [PORTS-1:0][LEN_W-1:0] ing_stat_len;
  logic [PORTS-1:0][4:0]       eg_stat;
  logic [PORTS-1:0][LEN_W-1:0] eg_stat_len;

  // profile table: egress units are requesters 0 to 4, host control 5
  logic                    pw_valid, pw_ready;
  logic [7:0]              pw_index;
  logic [143:0]            pw_data;
  logic                    pr_valid;
  logic [7:0]              pr_index;
  logic [PORTS:0]          pf_rq_valid;
  logic [PORTS:0][7:0]     pf_rq_index;
  logic [PORTS-1:0]        pf_rq_idle;
  logic [PORTS:0]          pf_rd_valid;
  logic                    pf_rd_word;
  logic [71:0]             pf_rd_data;
  logic                    pf_clear_busy;
  logic                    pf_fence;
  logic [PORTS-1:0]        fence_busy;

  assign pf_rq_valid[PORTS] = pr_valid;
  assign pf_rq_index[PORTS] = pr_index;

  logic core_ready;

  assign core_ready = !ft_clear_busy && !im_clear_busy;

  // core reset fan-out
  // Each unit takes its own registered copy, so the supervisor's net ends at a
  // dozen flops and the units, spread over the device, leave reset together.
  localparam int R_FRONT   = 0;
  localparam int R_ENGINE  = 1;
  localparam int R_MANAGER = 2;
  localparam int R_ARBITER = 3;
  localparam int R_FABRIC  = 4;
  localparam int R_HOST    = 5;
  localparam int R_SRAM    = 6;
  localparam int R_PORT    = 7;
  localparam int R_PROFILE = R_PORT + PORTS;

  // Host control's reset reached about 3,700 flops as one net, so it takes
  // further copies for its groups of logic, after the unit copies.
  localparam int R_HOST_MORE = R_PROFILE + 1;
  localparam int R_COPIES    = R_HOST_MORE + HOST_RESETS - 1;

  logic [R_COPIES-1:0]    rst_unit;
  logic [HOST_RESETS-1:0] rst_host;

  for (genvar u = 0; u < R_COPIES; u++) begin : g_reset
    (* keep *) logic copy;

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
      if (rst_core)
        copy <= 1'b1;
      else
        copy <= 1'b0;
    end

    assign rst_unit[u] = copy;
  end

  assign rst_host = {rst_unit[R_HOST_MORE +: HOST_RESETS - 1], rst_unit[R_HOST]};

  // ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rgmii_mac #(.PORT(p), .MAX_LEN(p == HOST_PORT ? AGENT_MAX_LEN : FRAME_MAX_LEN)) u_rgmii_mac (
      .rgmii_rxc    (rgmii_rxc[p]),
      .rgmii_rx_ctl (rgmii_rx_ctl[p]),
      .rgmii_rxd    (rgmii_rxd[4*p +: 4]),
      .rgmii_txc    (rgmii_txc[p]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p]),
      .rgmii_txd    (rgmii_txd[4*p +: 4]),
      .clk_core, .rst_core(rst_unit[R_PORT+p]), .clk_tx, .clk_tx90, .rst_tx,
      .rst_tx_port  (rst_tx_port[p]),
      .rst_rx_port  (rst_rx_port[p]),
      .speed        (port_speed[2*p +: 2]),
      .rx_clk_div16 (rx_clk_div16[p]),
      .rx_valid     (rx_valid[p]),
      .rx_ready     (rx_ready[p]),
      .rx_data      (rx_data[p]),
      .rx_last      (rx_last[p]),
      .rx_nbytes    (rx_nbytes[p]),
      .rx_status    (rx_status[p]),
      .rx_lost      (rx_lost[p]),
      .tx_valid     (tx_valid[p]),
      .tx_ready     (tx_ready[p]),
      .tx_data      (tx_data[p]),
      .tx_last      (tx_last[p]),
      .tx_nbytes    (tx_nbytes[p]),
      .tx_edit      (tx_edit[p]),
      .tx_port_up   (tx_port_up[p])
    );

    // every frame from a port ingress is ordinary at its sink
    assign src_ctrl[p] = 1'b0;

    ingress #(.PORT(p)) u_ingress (
      .clk            (clk_core),
      .rst            (rst_unit[R_PORT+p]),
      .rx_valid       (rx_valid[p]),
      .rx_ready       (rx_ready[p]),
      .rx_data        (rx_data[p]),
      .rx_last        (rx_last[p]),
      .rx_nbytes      (rx_nbytes[p]),
      .rx_status      (rx_status[p]),
      .rx_lost        (rx_lost[p]),
      .cfg_card_mac,
      .lookup_open    (core_ready),
      .key_valid      (key_valid[p]),
      .key_ready      (key_ready[p]),
      .key            (key[p]),
      .key_len        (key_len[p]),
      .key_tag        (key_tag[p]),
      .fres_valid     (port_fres_valid[p]),
      .fres_tag       (port_fres_tag),
      .fres_kind      (port_fres_kind),
      .fres_action    (port_fres_action),
      .fres_hash      (port_fres_hash),
      .mres_valid     (port_mres_valid[p]),
      .mres_tag       (port_mres_tag),
      .mres_kind      (port_mres_kind),
      .mres_reason    (port_mres_reason),
      .mres_action    (port_mres_action),
      .src_head       (src_head[p]),
      .src_cell_words (src_cell_words[p]),
      .src_cell_last  (src_cell_last[p]),
      .fab_rd         (fab_rd[p]),
      .fab_rd_sink,
      .src_data       (src_data[p]),
      .src_last       (src_last[p]),
      .src_nbytes     (src_nbytes[p]),
      .stat           (ing_stat[p]),
      .stat_len       (ing_stat_len[p])
    );

    egress #(.PORT(p)) u_egress (
      .clk             (clk_core),
      .rst             (rst_unit[R_PORT+p]),
      .snk_valid       (snk_valid[p]),
      .snk_data,
      .snk_sof,
      .snk_last,
      .snk_nbytes,
      .snk_src,
      .snk_room        (snk_room[p]),
      .snk_room_new    (snk_room_new[p]),
      .snk_room_new_ctrl (snk_room_new_ctrl[p]),
      .snk_hungry      (snk_hungry[p]),
      .tx_valid        (tx_valid[p]),
      .tx_ready        (tx_ready[p]),
      .tx_data         (tx_data[p]),
      .tx_last         (tx_last[p]),
      .tx_nbytes       (tx_nbytes[p]),
      .tx_edit         (tx_edit[p]),
      .tx_port_up      (tx_port_up[p]),
      .link_up         (link_up[p] && cfg_port_enable[p]),
      .cfg_card_mac,
      .cfg_agent_mac,
      .cfg_ctrl_share,
      .cfg_start_words,
      .pf_rq_valid     (pf_rq_valid[p]),
      .pf_rq_index     (pf_rq_index[p]),
      .pf_rq_idle      (pf_rq_idle[p]),
      .pf_rd_valid     (pf_rd_valid[p]),
      .pf_rd_word,
      .pf_rd_data,
      .fence           (pf_fence),
      .fence_busy      (fence_busy[p]),
      .stat            (eg_stat[p]),
      .stat_len        (eg_stat_len[p])
    );
  end

  profile_table u_profile_table (
    .clk        (clk_core),
    .rst        (rst_unit[R_PROFILE]),
    .wr_valid   (pw_valid),
    .wr_ready   (pw_ready),
    .wr_index   (pw_index),
    .wr_data    (pw_data),
    .rq_valid   (pf_rq_valid),
    .rq_index   (pf_rq_index),
    .rq_idle    (pf_rq_idle),
    .rd_valid   (pf_rd_valid),
    .rd_word    (pf_rd_word),
    .rd_data    (pf_rd_data),
    .clear_busy (pf_clear_busy)
  );

  // lookup
  lookup_arbiter u_lookup_arbiter (
    .clk              (clk_core),
    .rst              (rst_unit[R_ARBITER]),
    .core_ready,
    .key_valid, .key_ready, .key, .key_len, .key_tag,
    .lk_valid, .lk_ready, .lk_key, .lk_len, .lk_port, .lk_tag,
    .fres_valid, .fres_port, .fres_tag,
    .fres_kind        (fres_kind),
    .fres_action, .fres_hash,
    .mres_valid, .mres_port, .mres_tag,
    .mres_kind        (mres_kind),
    .mres_reason      (mres_reason),
    .mres_action,
    .port_fres_valid, .port_fres_tag, .port_fres_kind, .port_fres_action, .port_fres_hash,
    .port_mres_valid, .port_mres_tag, .port_mres_kind, .port_mres_reason, .port_mres_action,
    .cfg_punt_rate, .cfg_punt_burst,
    .stat             (arb_stat)
  );

  front_table u_front_table (
    .clk              (clk_core),
    .rst              (rst_unit[R_FRONT]),
    .lk_valid, .lk_ready, .lk_key, .lk_len, .lk_port, .lk_tag,
    .fres_valid, .fres_port, .fres_tag, .fres_kind, .fres_action, .fres_hash,
    .miss_valid, .miss_ready, .miss_key, .miss_len, .miss_port, .miss_tag,
    .inst_valid, .inst_ready, .inst_key, .inst_action, .inst_mf, .inst_len,
    .sw_valid, .sw_ready, .sw_way, .sw_index, .sw_age,
    .rd_valid, .rd_ready, .rd_way, .rd_index,
    .rdres_valid, .rdres_way, .rdres_index, .rdres_entry_valid, .rdres_key, .rdres_mf,
    .rdres_action, .rdres_packets, .rdres_bytes,
    .exp_valid, .exp_key, .exp_mf, .exp_packets, .exp_bytes, .exp_reason,
    .rec_avail,
    .rec_take         (ft_rec_take),
    .rec_return       (ft_rec_return),
    .mfv_we, .mfv_index, .mfv_value,
    .used_valid       (ft_used_valid),
    .used_mf          (ft_used_mf),
    .fence_req        (ft_fence_req),
    .fence_ack        (ft_fence_ack),
    .clear_busy       (ft_clear_busy),
    .stat             (ft_stat)
  );

  megaflow_engine u_megaflow_engine (
    .clk              (clk_core),
    .rst              (rst_unit[R_ENGINE]),
    .miss_valid, .miss_ready, .miss_key, .miss_len, .miss_port, .miss_tag,
    .inst_valid, .inst_ready, .inst_key, .inst_action, .inst_mf, .inst_len,
    .mres_valid, .mres_port, .mres_tag, .mres_kind, .mres_reason, .mres_action,
    .sr_valid, .sr_ready, .sr_entry, .sr_tag,
    .sp_valid, .sp_tag, .sp_beat, .sp_data, .sram_up_next,
    .tset_valid, .tset_tuple, .tset_active, .tset_seed, .tset_mask,
    .tup_rd_valid, .tup_rd_tuple, .tup_rd_mask, .tup_rd_seed, .tup_rd_active,
    .fp_rd_valid, .fp_we, .fp_row, .fp_bank, .fp_column_we, .fp_wr_field, .fp_rd_word,
    .ir_valid, .ir_ready, .ir_entry, .ip_valid, .ip_beat, .ip_data,
    .used_valid       (mf_used_valid),
    .used_mf          (mf_used_mf),
    .rec_avail,
    .rec_take         (mf_rec_take),
    .fence_req        (mf_fence_req),
    .fence_ack        (mf_fence_ack),
    .stat             (mf_stat),
    .clear_busy       (mf_clear_busy)
  );

  install_manager u_install_manager (
    .clk              (clk_core),
    .rst              (rst_unit[R_MANAGER]),
    .ag_valid, .ag_ready, .ag_op, .ag_seq, .ag_tuple, .ag_active, .ag_seed, .ag_key,
    .ag_action, .ag_mf,
    .agr_valid, .agr_seq, .agr_status, .agr_mf,
    .wr_valid, .wr_ready, .wr_entry, .wr_beat, .wr_data, .wack_valid, .wack_entry, .sram_up,
    .fp_rd_valid, .fp_we, .fp_row, .fp_bank, .fp_column_we, .fp_wr_field, .fp_rd_word,
    .ir_valid, .ir_ready, .ir_entry, .ip_valid, .ip_beat, .ip_data, .mf_clear_busy,
    .tset_valid, .tset_tuple, .tset_active, .tset_seed, .tset_mask,
    .tup_rd_valid, .tup_rd_tuple, .tup_rd_mask, .tup_rd_seed, .tup_rd_active,
    .sw_valid, .sw_ready, .sw_way, .sw_index, .sw_age,
    .mfv_we, .mfv_index, .mfv_value,
    .ft_used_valid, .ft_used_mf, .mf_used_valid, .mf_used_mf,
    .ft_fence_req, .ft_fence_ack, .mf_fence_req, .mf_fence_ack,
    .age_valid, .age_ready, .age_mf,
    .cfg_sweep_interval, .cfg_mf_age_passes,
    .clear_busy       (im_clear_busy)
  );

  sram_ctrl u_sram_ctrl (
    .clk_core, .rst_core(rst_unit[R_SRAM]), .clk_sram, .clk_sram_rd, .rst_sram,
    .sr_valid, .sr_ready, .sr_entry, .sr_tag,
    .sp_valid, .sp_tag, .sp_beat, .sp_data,
    .wr_valid, .wr_ready, .wr_entry, .wr_beat, .wr_data,
    .wack_valid, .wack_entry, .sram_up, .sram_up_next,
    .sram_clk, .sram_a, .sram_dq, .sram_bw_n, .sram_we_n, .sram_ce_n, .sram_oe_n,
    .sram_adv_ld_n, .sram_cen_n
  );

  // host control has a single ring, so one flag serves every kind of cell
  assign snk_room_new[CTRL_NODE]      = snk_room[CTRL_NODE];
  assign snk_room_new_ctrl[CTRL_NODE] = snk_room[CTRL_NODE];

  // fabric
  fabric u_fabric (
    .clk              (clk_core),
    .rst              (rst_unit[R_FABRIC]),
    .src_head, .src_ctrl, .src_cell_words, .src_cell_last,
    .fab_rd, .fab_rd_sink,
    .src_data, .src_last, .src_nbytes,
    .snk_valid, .snk_data, .snk_sof, .snk_last, .snk_nbytes, .snk_src,
    .snk_room, .snk_room_new, .snk_room_new_ctrl, .snk_hungry
  );

  // host control
  host_ctrl u_host_ctrl (
    .clk_core,
    .rst_core         (rst_host),
    .snk_valid        (snk_valid[CTRL_NODE]),
    .snk_data, .snk_sof, .snk_last, .snk_nbytes, .snk_src,
    .snk_room         (snk_room[CTRL_NODE]),
    .snk_hungry       (snk_hungry[CTRL_NODE]),
    .src_head         (src_head[CTRL_NODE]),
    .src_ctrl         (src_ctrl[CTRL_NODE]),
    .src_cell_words   (src_cell_words[CTRL_NODE]),
    .src_cell_last    (src_cell_last[CTRL_NODE]),
    .fab_rd           (fab_rd[CTRL_NODE]),
    .fab_rd_sink,
    .src_data         (src_data[CTRL_NODE]),
    .src_last         (src_last[CTRL_NODE]),
    .src_nbytes       (src_nbytes[CTRL_NODE]),
    .ag_valid, .ag_ready, .ag_op, .ag_seq, .ag_tuple, .ag_active, .ag_seed, .ag_key,
    .ag_action, .ag_mf,
    .agr_valid, .agr_seq, .agr_status, .agr_mf,
    .age_valid, .age_ready, .age_mf,
    .im_clear_busy,
    .rd_valid, .rd_ready, .rd_way, .rd_index,
    .rdres_valid, .rdres_way, .rdres_index, .rdres_entry_valid, .rdres_key, .rdres_mf,
    .rdres_action, .rdres_packets, .rdres_bytes,
    .exp_valid, .exp_key, .exp_mf, .exp_packets, .exp_bytes, .exp_reason,
    .ft_clear_busy,
    .rec_avail, .ft_rec_take, .ft_rec_return, .mf_rec_take,
    .ing_stat, .ing_stat_len,
    .eg_stat, .eg_stat_len,
    .pw_valid, .pw_ready, .pw_index, .pw_data,
    .pr_valid, .pr_index,
    .pr_rd_valid      (pf_rd_valid[PORTS]),
    .pf_rd_word, .pf_rd_data, .pf_clear_busy, .pf_fence, .fence_busy,
    .ft_stat, .mf_stat, .arb_stat,
    .link_up, .port_speed,
    .cfg_card_mac, .cfg_agent_mac, .cfg_punt_rate, .cfg_punt_burst, .cfg_sweep_interval,
    .cfg_mf_age_passes, .cfg_ctrl_share, .cfg_start_words, .cfg_port_enable,
    .br_req, .br_we, .br_addr, .br_wdata, .br_ack, .br_rdata
  );

endmodule
