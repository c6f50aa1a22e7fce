// reports, after every reset release, the first cycle in which the port is
// ready: whether that is the first cycle after the release, and whether a
// transfer was taken in it
module first_cycle_probe #(
  parameter int N = 1
) (
  input logic         clk,
  input logic         rst,
  input logic [N-1:0] valid,
  input logic [N-1:0] ready
);

  import "DPI-C" function void tb_first_cycle(input string scope, input int lane, input bit first, input bit taken);

  logic         was_reset = 1'b1;
  logic [N-1:0] waiting = '0;

  always_ff @(posedge clk) begin
    was_reset <= rst;
    for (int i = 0; i < N; i++) begin
      if (rst) begin
        waiting[i] <= 1'b0;
      end else if (was_reset || waiting[i]) begin
        waiting[i] <= !ready[i];
        if (ready[i])
          tb_first_cycle($sformatf("%m"), i, was_reset, valid[i]);
      end
    end
  end

endmodule

// clock-crossing FIFOs, each side against the reset of its own clock
bind cdc_fifo first_cycle_probe u_wr_probe (.clk(wr_clk), .rst(wr_side_rst), .valid(wr_valid), .ready(wr_ready));
bind cdc_fifo first_cycle_probe u_rd_probe (.clk(rd_clk), .rst(rd_side_rst), .valid(rd_valid), .ready(rd_ready));

// SRAM ports as the core sees them, closed while sram_up is low
bind sram_ctrl first_cycle_probe u_read_probe (.clk(clk_core), .rst(rst_core || !sram_up), .valid(sr_valid), .ready(sr_ready));
bind sram_ctrl first_cycle_probe u_write_probe (.clk(clk_core), .rst(rst_core || !sram_up), .valid(wr_valid), .ready(wr_ready));

// keys after the clear pass; key_ready rises two cycles after core_ready
bind lookup_arbiter first_cycle_probe u_key_probe (.clk(clk), .rst(rst || !core_ready), .valid(|(key_valid & key_ready)), .ready(|key_ready));

// agent requests after the clear pass
bind install_manager first_cycle_probe u_agent_probe (.clk(clk), .rst(rst || clear_busy), .valid(ag_valid), .ready(ag_ready));

// The install manager's read held over an SRAM reset must be taken in the
// first open cycle unless a probe read goes first, so the port counts as
// ready there only while such a read waits, in the install manager or in
// the engine's request register.
bind flatey_core first_cycle_probe u_held_read_probe (.clk(clk_core), .rst(rst_core || !sram_up), .valid(sr_valid), .ready(sr_ready && (ir_valid || (sr_valid && sr_tag[3]))));
