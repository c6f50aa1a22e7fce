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
  input  logic [MF_W-1:0] addr,
  input  logic            we,
  input  logic            wd,
  output logic            used_seen
);

  (* no_rw_check *) logic used_mem [MF_ENTRIES];

  logic            q;
  logic            used_q;
  logic            set_we;
  logic [MF_W-1:0] set_addr;
  logic            clear_lost;

  assign clear_lost = set_we && set_addr == addr && !wd;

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

  // pending sets, written one per cycle from a register; the engine sends at
  // most eight sets in a row and the front table one every four cycles, so
  // four slots are the most ever busy
  localparam int SLOTS = 8;

  logic [SLOTS-1:0] pending;
  logic [MF_W-1:0]  queue [SLOTS];
  logic [2:0]       head;
  int               free0;
  int               free1;
  logic             set_we_q;
  logic             set_we_qq;
  logic [MF_W-1:0]  set_addr_q;
  logic [MF_W-1:0]  set_addr_qq;

  always_comb begin
    head = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (pending[s])
        head = 3'(s);
    free0 = SLOTS;
    free1 = SLOTS;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!pending[s]) begin
        free1 = free0;
        free0 = s;
      end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending   <= '0;
      set_we    <= 1'b0;
      set_we_q  <= 1'b0;
      set_we_qq <= 1'b0;
    end else begin
      set_we    <= |pending;
      set_we_q  <= set_we;
      set_we_qq <= set_we_q;
      if (|pending)
        pending[head] <= 1'b0;
      if (ft_used_valid && free0 < SLOTS)
        pending[free0] <= 1'b1;
      if (mf_used_valid) begin
        if (ft_used_valid && free1 < SLOTS)
          pending[free1] <= 1'b1;
        else if (!ft_used_valid && free0 < SLOTS)
          pending[free0] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    set_addr    <= queue[head];
    set_addr_q  <= set_addr;
    set_addr_qq <= set_addr_q;
    if (ft_used_valid && free0 < SLOTS)
      queue[free0] <= ft_used_mf;
    if (mf_used_valid) begin
      if (ft_used_valid && free1 < SLOTS)
        queue[free1] <= mf_used_mf;
      else if (!ft_used_valid && free0 < SLOTS)
        queue[free0] <= mf_used_mf;
    end
  end

  // a set written since the read of addr, or still on its way, counts as a
  // use; addr must stay put from the read until used_seen is taken
  logic seen;

  always_comb begin
    seen = used_q;
    if (set_we && set_addr == addr)
      seen = 1'b1;
    if (set_we_q && set_addr_q == addr)
      seen = 1'b1;
    if (set_we_qq && set_addr_qq == addr)
      seen = 1'b1;
    for (int s = 0; s < SLOTS; s++)
      if (pending[s] && queue[s] == addr)
        seen = 1'b1;
    if (ft_used_valid && ft_used_mf == addr)
      seen = 1'b1;
    if (mf_used_valid && mf_used_mf == addr)
      seen = 1'b1;
  end

  always_ff @(posedge clk) begin
    used_seen <= seen;
  end

endmodule
