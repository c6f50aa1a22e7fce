module install_manager_used
  import flatey_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // sets from both tables
  input  logic            ft_used_valid,
  input  logic [MF_W-1:0] ft_used_mf,
  input  logic            mf_used_valid,
  input  logic [MF_W-1:0] mf_used_mf,

  // sequencer port; a clear that meets a set of the same bit is dropped
  input  logic [MF_W-1:0] addr_next,
  input  logic            we,
  input  logic            wd,
  output logic            used_seen
);

  (* no_rw_check *) logic used_mem [MF_ENTRIES];

  logic [MF_W-1:0] addr;

  install_manager_address u_address (.clk, .rst, .next(addr_next), .addr);

  logic            q;
  logic            used_q;
  logic            set_we;
  logic            set_we_q;
  logic            set_we_qq;
  logic [MF_W-1:0] set_addr;
  logic [MF_W-1:0] set_addr_q;
  logic [MF_W-1:0] set_addr_qq;
  logic            clear_lost;

  // the sequencer's clear lands a cycle after its decision, so a set written
  // in that cycle or the one before wins over it
  assign clear_lost = !wd && ((set_we && set_addr == addr) || (set_we_q && set_addr_q == addr));

  always_ff @(posedge clk) begin
    if (we && !clear_lost)
      used_mem[addr] <= wd;
    q      <= used_mem[addr];
    used_q <= q;
  end

  always_ff @(posedge clk) begin
    if (set_we)
      used_mem[set_addr] <= 1'b1;
  end

  // one queue per table, written one set per cycle in turns; the engine
  // sends at most eight sets in a row and the front table one every four
  // cycles, so sixteen places never fill
  localparam int QUEUE_AW = 4;

  logic [MF_W-1:0]     ft_queue [1 << QUEUE_AW];
  logic [MF_W-1:0]     mf_queue [1 << QUEUE_AW];
  logic [QUEUE_AW-1:0] ft_wr, ft_rd, mf_wr, mf_rd;
  logic                ft_any, mf_any;
  logic                take_ft, take_mf;
  logic                turn;

  assign ft_any  = ft_wr != ft_rd;
  assign mf_any  = mf_wr != mf_rd;
  assign take_mf = mf_any && (turn || !ft_any);
  assign take_ft = ft_any && !take_mf;

  always_ff @(posedge clk) begin
    if (ft_used_valid)
      ft_queue[ft_wr] <= ft_used_mf;
    if (mf_used_valid)
      mf_queue[mf_wr] <= mf_used_mf;
    set_addr    <= take_mf ? mf_queue[mf_rd] : ft_queue[ft_rd];
    set_addr_q  <= set_addr;
    set_addr_qq <= set_addr_q;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ft_wr     <= '0;
      ft_rd     <= '0;
      mf_wr     <= '0;
      mf_rd     <= '0;
      turn      <= 1'b0;
      set_we    <= 1'b0;
      set_we_q  <= 1'b0;
      set_we_qq <= 1'b0;
    end else begin
      if (ft_used_valid)
        ft_wr <= ft_wr + 1'b1;
      if (mf_used_valid)
        mf_wr <= mf_wr + 1'b1;
      if (take_ft)
        ft_rd <= ft_rd + 1'b1;
      if (take_mf)
        mf_rd <= mf_rd + 1'b1;
      if (take_ft || take_mf)
        turn <= take_ft;
      set_we    <= take_ft || take_mf;
      set_we_q  <= set_we;
      set_we_qq <= set_we_q;
    end
  end

  // a set written since the read of addr counts as a use; addr must stay put
  // from the read until used_seen is taken
  always_ff @(posedge clk) begin
    used_seen <= used_q || (set_we && set_addr == addr) || (set_we_q && set_addr_q == addr)
              || (set_we_qq && set_addr_qq == addr);
  end

endmodule
