module megaflow_fingerprint
  import flatey_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // probe reads of both candidate buckets, given a cycle ahead of the read,
  // one word each three cycles later; bit 0 of bucket 2 is always the
  // inverse of that of bucket 1
  input  logic [BUCKET_W-1:0]   probe_bucket1,
  input  logic [BUCKET_W-1:0]   probe_bucket2,
  output logic [71:0]           probe_word1,
  output logic [71:0]           probe_word2,

  // install manager port
  input  logic                  rd_valid,
  input  logic [BUCKET_W-1:0]   rd_bucket,
  output logic [71:0]           rd_word,
  input  logic                  we,
  input  logic [MF_W-1:0]       wr_slot,
  input  logic [FP_FIELD_W-1:0] wr_field,

  output logic                  clear_busy
);

  // The table is split into four banks by the low two bucket bits, and the
  // two buckets of a key always differ in bit 0, so a probe reads both in one
  // cycle. Each bank keeps one 2K x 9 memory, one DP16KD, per slot column.
  // Banks are not built from deeper memories, because two block RAMs that
  // share every net are left on top of each other by the static placer.
  localparam int BANK_W  = 2;
  localparam int BANKS   = 1 << BANK_W;
  localparam int ROW_W   = BUCKET_W - BANK_W;
  localparam int ROWS    = 1 << ROW_W;

  // clear pass, one bucket word a cycle
  logic [BUCKET_W-1:0] clear_bucket;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clear_busy   <= 1'b1;
      clear_bucket <= '0;
    end else if (clear_busy) begin
      clear_bucket <= clear_bucket + BUCKET_W'(1);
      if (clear_bucket == {BUCKET_W{1'b1}})
        clear_busy <= 1'b0;
    end
  end

  // port b: clear, field write or word read
  logic [ROW_W-1:0]      b_row;
  logic [BANK_W-1:0]     b_bank;
  logic [7:0]            b_column;
  logic                  b_write;
  logic [FP_FIELD_W-1:0] b_data;

  always_comb begin
    if (clear_busy) begin
      b_row    = clear_bucket[BUCKET_W-1:BANK_W];
      b_bank   = clear_bucket[BANK_W-1:0];
      b_column = '1;
      b_write  = 1'b1;
      b_data   = FP_FREE;
    end else if (we) begin
      b_row    = wr_slot[MF_W-1:3+BANK_W];
      b_bank   = wr_slot[3 +: BANK_W];
      b_column = 8'b1 << wr_slot[2:0];
      b_write  = 1'b1;
      b_data   = wr_field;
    end else begin
      b_row    = rd_bucket[BUCKET_W-1:BANK_W];
      b_bank   = rd_bucket[BANK_W-1:0];
      b_column = '0;
      b_write  = 1'b0;
      b_data   = wr_field;
    end
  end

  // port a: each bank reads whichever probe bucket falls in it, from a row
  // register of its own placed by its block RAMs
  logic [ROW_W-1:0]  a_row [BANKS];
  logic [BANK_W-1:0] probe_bank1_early;
  logic [BANK_W-1:0] probe_bank2_early;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_row
    logic [ROW_W-1:0] row;

    // The keep stops synthesis from merging the copies back into one.
    (* keep *)
    always_ff @(posedge clk)
      row <= (probe_bucket1[0] == 1'(bank % 2)) ? probe_bucket1[BUCKET_W-1:BANK_W]
                                                : probe_bucket2[BUCKET_W-1:BANK_W];

    assign a_row[bank] = row;
  end

  always_ff @(posedge clk) begin
    probe_bank1_early <= probe_bucket1[BANK_W-1:0];
    probe_bank2_early <= probe_bucket2[BANK_W-1:0];
  end

  logic [71:0] a_data [BANKS];
  logic [71:0] b_out  [BANKS];

  // A port b write and a port a read of one word in one cycle leave the read
  // data undefined in the block RAM, so the write is forwarded into the probe
  // word instead.
  logic [BANKS-1:0][7:0]  bypass_d;
  logic [BANKS-1:0][7:0]  bypass_q;
  logic [FP_FIELD_W-1:0] bypass_data_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bypass_d[bank] = (b_write && b_bank == BANK_W'(bank) && b_row == a_row[bank]) ? b_column : '0;

    for (genvar column = 0; column < 8; column++) begin : g_column
      (* no_rw_check *) logic [FP_FIELD_W-1:0] mem [ROWS];
      logic [FP_FIELD_W-1:0] a_q;
      logic [FP_FIELD_W-1:0] b_q;

      always_ff @(posedge clk) begin
        if (b_write && b_bank == BANK_W'(bank) && b_column[column])
          mem[b_row] <= b_data;
        b_q <= mem[b_row];
      end

      always_ff @(posedge clk)
        a_q <= mem[a_row[bank]];

      assign a_data[bank][column*FP_FIELD_W +: FP_FIELD_W] =
        bypass_q[bank][column] ? bypass_data_q : a_q;
      assign b_out[bank][column*FP_FIELD_W +: FP_FIELD_W] = b_q;
    end
  end

  logic [BANK_W-1:0] probe_bank1_q;
  logic [BANK_W-1:0] probe_bank2_q;
  logic [BANK_W-1:0] rd_bank_q;
  logic              rd_valid_q;

  always_ff @(posedge clk) begin
    probe_bank1_q <= probe_bank1_early;
    probe_bank2_q <= probe_bank2_early;
    bypass_q      <= bypass_d;
    bypass_data_q <= b_data;
    rd_bank_q     <= b_bank;
    rd_valid_q    <= rd_valid && !we && !clear_busy;
  end

  // second cycle: output registers
  always_ff @(posedge clk) begin
    probe_word1 <= a_data[probe_bank1_q];
    probe_word2 <= a_data[probe_bank2_q];
    if (rd_valid_q)
      rd_word <= b_out[rd_bank_q];
  end

endmodule
