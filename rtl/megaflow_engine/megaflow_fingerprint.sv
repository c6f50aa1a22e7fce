module megaflow_fingerprint
  import flatey_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // probe reads of both candidate buckets, given a cycle ahead of the read,
  // one word each three cycles later; bit 0 of bucket 2 is always the
  // inverse of that of bucket 1
  input  logic [BUCKET_W-1:0]                   probe_bucket1,
  input  logic [BUCKET_W-1:0]                   probe_bucket2,
  output logic [71:0]                           probe_word1,
  output logic [71:0]                           probe_word2,

  // install manager port, decoded by the install manager
  input  logic                                  rd_valid,
  input  logic                                  we,
  input  logic [FP_ROW_W-1:0]                   access_row,
  input  logic [FP_BANK_W-1:0]                  access_bank,
  input  logic [FP_BANKS-1:0][BUCKET_SLOTS-1:0] column_we,
  input  logic [FP_FIELD_W-1:0]                 wr_field,
  output logic [71:0]                           rd_word,

  output logic                                  clear_busy
);

  // The table is split into four banks by the low two bucket bits, and the
  // two buckets of a key always differ in bit 0, so a probe reads both in one
  // cycle. Each bank keeps one 2K x 9 memory, one DP16KD, per slot column.
  // Banks are not built from deeper memories, because two block RAMs that
  // share every net are left on top of each other by the static placer.
  localparam int BANK_W  = FP_BANK_W;
  localparam int BANKS   = FP_BANKS;
  localparam int ROW_W   = FP_ROW_W;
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

  // port b: clear, field write or word read. The install manager sends the
  // row and the enables already decoded, so each input passes one LUT here.
  logic [ROW_W-1:0]                   b_row;
  logic [BANKS-1:0][BUCKET_SLOTS-1:0] b_we;
  logic [FP_FIELD_W-1:0]              b_data;

  assign b_row  = clear_busy ? clear_bucket[BUCKET_W-1:BANK_W] : access_row;
  assign b_data = clear_busy ? FP_FREE : wr_field;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_we
    assign b_we[bank] = clear_busy ? {BUCKET_SLOTS{clear_bucket[BANK_W-1:0] == BANK_W'(bank)}}
                                   : column_we[bank];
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
  // word instead. Both addresses and the enables are registered in that cycle
  // and compared in the next, to keep the compare off the install manager's
  // inputs.
  logic [ROW_W-1:0]                   b_row_q;
  logic [BANKS-1:0][BUCKET_SLOTS-1:0] b_we_q;
  logic [ROW_W-1:0]                   a_row_q [BANKS];
  logic [FP_FIELD_W-1:0]              bypass_data_q;

  always_ff @(posedge clk) begin
    b_row_q       <= b_row;
    b_we_q        <= b_we;
    bypass_data_q <= b_data;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [BUCKET_SLOTS-1:0] bypass;

    always_ff @(posedge clk)
      a_row_q[bank] <= a_row[bank];

    assign bypass = b_row_q == a_row_q[bank] ? b_we_q[bank] : '0;

    for (genvar column = 0; column < BUCKET_SLOTS; column++) begin : g_column
      (* no_rw_check *) logic [FP_FIELD_W-1:0] mem [ROWS];
      logic [FP_FIELD_W-1:0] a_q;
      logic [FP_FIELD_W-1:0] b_q;

      always_ff @(posedge clk) begin
        if (b_we[bank][column])
          mem[b_row] <= b_data;
        b_q <= mem[b_row];
      end

      always_ff @(posedge clk)
        a_q <= mem[a_row[bank]];

      assign a_data[bank][column*FP_FIELD_W +: FP_FIELD_W] =
        bypass[column] ? bypass_data_q : a_q;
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
    rd_bank_q     <= access_bank;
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
