module sram_ctrl #(
  parameter int AGE_LIMIT  = 64,
  parameter int BATCH      = 32,
  parameter int READ_DELAY = 7
) (
  input  logic        clk_core,
  input  logic        rst_core,

  // probe reads
  input  logic        sr_valid,
  output logic        sr_ready,
  input  logic [15:0] sr_entry,
  input  logic [3:0]  sr_tag,
  output logic        sp_valid,
  output logic [3:0]  sp_tag,
  output logic [1:0]  sp_beat,
  output logic [71:0] sp_data,

  // entry writes
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [15:0] wr_entry,
  input  logic [1:0]  wr_beat,
  input  logic [71:0] wr_data,
  output logic        wack_valid,
  output logic [15:0] wack_entry,

  output logic        sram_up,
  output logic        sram_up_next,

  input  logic        clk_sram,
  input  logic        clk_sram_rd,
  input  logic        rst_sram,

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

  // The SRAM side also restarts on a core reset, so that no response or
  // acknowledgement of a request from before that reset reaches the core.
  logic seq_rst;

  cdc_reset u_seq_reset (.clk(clk_sram), .rst_async(rst_sram | rst_core), .rst(seq_rst));

  // sram_up follows the FIFOs, which leave reset three clocks after the SRAM
  // side. It leaves a flop, and sram_up_next gives the engine its value a
  // cycle ahead, so that the engine can offer a read in the first cycle that
  // sram_up is high from a flop of its own.
  logic up_sync;
  logic up_delay;

  cdc_sync u_up (.clk(clk_core), .rst(rst_core), .d(!seq_rst), .q(up_sync));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      up_delay     <= 1'b0;
      sram_up_next <= 1'b0;
      sram_up      <= 1'b0;
    end else begin
      up_delay     <= up_sync;
      sram_up_next <= up_delay && up_sync;
      sram_up      <= sram_up_next;
    end
  end

  // Write beats pass a skid buffer ahead of their crossing, so that wr_valid
  // does not reach the FIFO pointers. While sram_up is low the buffer takes
  // nothing, drops what it holds and passes nothing on, as the FIFO does in
  // reset; the gate covers the cycle in which sram_up has fallen and the drop
  // has not yet taken effect. Probe requests go straight to their FIFO,
  // because a cycle more on every probe read would take the worst miss
  // latency past what the ingress buffer covers.
  logic        beat_valid;
  logic        beat_ready;
  logic        beat_in_valid;
  logic        beat_in_ready;
  logic [89:0] beat_in_data;

  assign beat_in_valid = beat_valid && sram_up;
  assign beat_ready    = beat_in_ready || !sram_up;

  megaflow_skid #(.WIDTH(90)) u_write_skid (
    .clk       (clk_core),
    .rst       (rst_core),
    .open      (sram_up_next),
    .flush     (!sram_up),
    .in_valid  (wr_valid),
    .in_ready  (wr_ready),
    .in_data   ({wr_entry, wr_beat, wr_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_in_data)
  );

  // clock crossings, with the status outputs they do not need left open
  /* verilator lint_off PINCONNECTEMPTY */
  logic        req_valid;
  logic        req_ready;
  logic [19:0] req_data;
  logic        wbeat_valid;
  logic        wbeat_ready;
  logic [89:0] wbeat_data;
  logic        resp_valid;
  logic [77:0] resp_data;
  logic [5:0]  resp_free;
  logic        ack_valid;
  logic [15:0] ack_data;
  logic [77:0] sp_word;

  cdc_fifo #(.WIDTH(20), .ADDR_W(4)) u_req_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (rst_core),
    .wr_valid (sr_valid),
    .wr_ready (sr_ready),
    .wr_data  ({sr_entry, sr_tag}),
    .wr_free  (),
    .rd_clk   (clk_sram),
    .rd_rst   (seq_rst),
    .rd_valid (req_valid),
    .rd_ready (req_ready),
    .rd_data  (req_data)
  );

  cdc_fifo #(.WIDTH(90), .ADDR_W(5)) u_write_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (rst_core),
    .wr_valid (beat_in_valid),
    .wr_ready (beat_in_ready),
    .wr_data  (beat_in_data),
    .wr_free  (),
    .rd_clk   (clk_sram),
    .rd_rst   (seq_rst),
    .rd_valid (wbeat_valid),
    .rd_ready (wbeat_ready),
    .rd_data  (wbeat_data)
  );

  cdc_fifo #(.WIDTH(78), .ADDR_W(5)) u_resp_fifo (
    .wr_clk   (clk_sram),
    .wr_rst   (seq_rst),
    .wr_valid (resp_valid),
    .wr_ready (),
    .wr_data  (resp_data),
    .wr_free  (resp_free),
    .rd_clk   (clk_core),
    .rd_rst   (rst_core),
    .rd_valid (sp_valid),
    .rd_ready (1'b1),
    .rd_data  (sp_word)
  );

  cdc_fifo #(.WIDTH(16), .ADDR_W(4)) u_wack_fifo (
    .wr_clk   (clk_sram),
    .wr_rst   (seq_rst),
    .wr_valid (ack_valid),
    .wr_ready (),
    .wr_data  (ack_data),
    .wr_free  (),
    .rd_clk   (clk_core),
    .rd_rst   (rst_core),
    .rd_valid (wack_valid),
    .rd_ready (1'b1),
    .rd_data  (wack_entry)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign sp_tag  = sp_word[77:74];
  assign sp_beat = sp_word[73:72];
  assign sp_data = sp_word[71:0];

  // sequencer and pins
  logic [18:0] cmd_addr;
  logic        cmd_select;
  logic        cmd_write;
  logic [35:0] write_data;
  logic        write_drive;
  logic [35:0] read_data;

  sram_ctrl_seq #(
    .AGE_LIMIT  (AGE_LIMIT),
    .BATCH      (BATCH),
    .READ_DELAY (READ_DELAY)
  ) u_seq (
    .clk         (clk_sram),
    .rst         (seq_rst),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .wbeat_valid (wbeat_valid),
    .wbeat_ready (wbeat_ready),
    .wbeat_data  (wbeat_data),
    .resp_valid  (resp_valid),
    .resp_data   (resp_data),
    .resp_free   (resp_free),
    .wack_valid  (ack_valid),
    .wack_data   (ack_data),
    .cmd_addr    (cmd_addr),
    .cmd_select  (cmd_select),
    .cmd_write   (cmd_write),
    .write_data  (write_data),
    .write_drive (write_drive),
    .read_data   (read_data)
  );

  sram_ctrl_io u_io (
    .clk_sram      (clk_sram),
    .clk_sram_rd   (clk_sram_rd),
    .rst           (seq_rst),
    .cmd_addr      (cmd_addr),
    .cmd_select    (cmd_select),
    .cmd_write     (cmd_write),
    .write_data    (write_data),
    .write_drive   (write_drive),
    .read_data     (read_data),
    .sram_clk      (sram_clk),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .sram_bw_n     (sram_bw_n),
    .sram_we_n     (sram_we_n),
    .sram_ce_n     (sram_ce_n),
    .sram_oe_n     (sram_oe_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_cen_n    (sram_cen_n)
  );

endmodule
