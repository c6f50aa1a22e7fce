module front_table_bitmap
  import flatey_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 write_enable,
  input  logic [MF_W-1:0]      write_index,
  input  logic                 write_value,

  input  logic [1:0][MF_W-1:0] read_index,
  input  logic [1:0]           read_next,
  output logic [1:0]           read_value
);

  // One copy serves both ways. Each port reads its way's parent in the
  // cycles that read_next announced and writes in the others. A write that
  // finds no free port waits in a pending register. Reads take at most one
  // cycle in four from both ports, so one pending write is enough, and it is
  // seen one cycle later than an undelayed write.
  (* no_rw_check *) logic mem [0:MF_ENTRIES-1];

  logic [1:0]           reading;
  logic [1:0][MF_W-1:0] read_address;
  logic                 new_valid, new_value;
  logic [MF_W-1:0]      new_index;
  logic                 held_valid, held_value;
  logic [MF_W-1:0]      held_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reading   <= '0;
      new_valid <= 1'b0;
    end else begin
      reading   <= read_next;
      new_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_index;
    new_index    <= write_index;
    new_value    <= write_value;
  end

  // Port 1 takes the older write and port 0 the newer, and of two writes to
  // one bit only the newer is made.
  logic            same, write0, write1, keep_new;
  logic [MF_W-1:0] address0, address1, index1;
  logic            value1;

  assign same     = held_valid & new_valid & (held_index == new_index);
  assign write1   = ~reading[1] & (held_valid | new_valid);
  assign write0   = ~reading[1] & ~reading[0] & held_valid & new_valid & ~same;
  assign keep_new = held_valid & new_valid & ~same & ~write0;
  assign index1   = held_valid & ~same ? held_index : new_index;
  assign value1   = held_valid & ~same ? held_value : new_value;
  assign address0 = write0 ? new_index : read_address[0];
  assign address1 = write1 ? index1 : read_address[1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      held_valid <= 1'b0;
    else if (reading[1])
      held_valid <= held_valid | new_valid;
    else
      held_valid <= keep_new;
  end

  always_ff @(posedge clk) begin
    if (reading[1] ? ~held_valid : keep_new) begin
      held_index <= new_index;
      held_value <= new_value;
    end
  end

  always_ff @(posedge clk) begin
    if (write0)
      mem[address0] <= new_value;
    read_value[0] <= mem[address0];
  end

  always_ff @(posedge clk) begin
    if (write1)
      mem[address1] <= value1;
    read_value[1] <= mem[address1];
  end

endmodule
