module front_table_bitmap
  import flatey_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            write_enable,
  input  logic [MF_W-1:0] write_index,
  input  logic            write_value,

  input  logic [MF_W-1:0] read_index,
  output logic            read_value
);

  // A read on the edge that writes the same bit returns either value, which
  // the removal protocol tolerates like any other late update.
  (* no_rw_check *) logic mem [0:MF_ENTRIES-1];

  // Each copy registers its own write and read addresses beside its block
  // RAMs. The keep stops synthesis from merging the copies back into one.
  logic            write_strobe;
  logic [MF_W-1:0] write_address;
  logic            write_bit;
  logic [MF_W-1:0] read_address;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      write_strobe <= 1'b0;
    else
      write_strobe <= write_enable;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    write_address <= write_index;
    write_bit     <= write_value;
    read_address  <= read_index;
  end

  always_ff @(posedge clk) begin
    if (write_strobe)
      mem[write_address] <= write_bit;
  end

  always_ff @(posedge clk) begin
    read_value <= mem[read_address];
  end

endmodule
