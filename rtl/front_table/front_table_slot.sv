module front_table_slot #(
  parameter int WIDTH       = 1,
  parameter bit AFTER_VALID = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             full,
  input  logic             take,
  output logic [WIDTH-1:0] data
);

  // The slot is full while its load and unload toggles differ. Toggles give
  // the flops no enable, so the handshake reaches them through one LUT.
  logic loaded, unloaded;
  (* keep *) logic room;

  assign full = loaded ^ unloaded;
  assign room = open & (~full | take);

  // A slot that waits for valid raises its ready only in the cycle after a
  // request is offered, as the table did before it had slots, so that the
  // requester's pacing keeps its period.
  logic ready_next;

  if (AFTER_VALID) begin : after_valid
    assign ready_next = room & in_valid & ~in_ready;
  end else begin : at_once
    assign ready_next = room & ~(in_valid & in_ready);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      loaded   <= 1'b0;
      unloaded <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      loaded   <= loaded ^ (in_valid & in_ready);
      unloaded <= unloaded ^ take;
      in_ready <= ready_next;
    end
  end

  // an empty slot follows its port, so the load needs no valid bit
  always_ff @(posedge clk)
    if (in_ready)
      data <= in_data;

endmodule
