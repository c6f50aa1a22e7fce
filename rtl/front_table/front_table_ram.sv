module front_table_ram
  import flatey_pkg::*;
#(
  parameter int WIDTH = 72,
  parameter bit EARLY = 1'b0
) (
  input  logic                   clk,

  input  logic [FRONT_IDX_W-1:0] read_index,
  output logic [WIDTH-1:0]       read_early,
  output logic [WIDTH-1:0]       read_data,

  input  logic                   write_enable,
  input  logic [FRONT_IDX_W-1:0] write_index,
  input  logic [WIDTH-1:0]       write_data
);

  logic [FRONT_IDX_W-1:0] write_address;
  logic                   write_strobe;

  // Read and write of one address on the same edge is left undefined in the
  // block RAM. The table covers that case with its write history.
  (* no_rw_check *) logic [WIDTH-1:0] mem [0:FRONT_SLOTS-1];

  // Each group of block RAMs has its own address and enable registers.
  // The keep stops synthesis from merging the copies back into one.
  (* keep *)
  always_ff @(posedge clk) begin
    write_address <= write_index;
    write_strobe  <= write_enable;
  end

  always_ff @(posedge clk) begin
    if (write_strobe)
      mem[write_address] <= write_data;
  end

  // An early group reads straight from the index, a cycle ahead of the
  // others, and holds its data a cycle longer to stay in step at read_data.
  if (EARLY) begin : early
    logic [WIDTH-1:0] held;

    always_ff @(posedge clk) begin
      read_early <= mem[read_index];
      held       <= read_early;
      read_data  <= held;
    end
  end else begin : late
    logic [FRONT_IDX_W-1:0] read_address;

    (* keep *)
    always_ff @(posedge clk)
      read_address <= read_index;

    always_ff @(posedge clk) begin
      read_early <= mem[read_address];
      read_data  <= read_early;
    end
  end

endmodule
