module lookup_arbiter
  import flatey_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          core_ready,

  input  logic [PORTS-1:0]              key_valid,
  output logic [PORTS-1:0]              key_ready,
  input  logic [PORTS-1:0][KEY_W-1:0]   key,
  input  logic [PORTS-1:0][LEN_W-1:0]   key_len,
  input  logic [PORTS-1:0][TAG_W-1:0]   key_tag,

  output logic                          lk_valid,
  input  logic                          lk_ready,
  output logic [KEY_W-1:0]              lk_key,
  output logic [LEN_W-1:0]              lk_len,
  output logic [2:0]                    lk_port,
  output logic [TAG_W-1:0]              lk_tag,

  input  logic                          fres_valid,
  input  logic [2:0]                    fres_port,
  input  logic [TAG_W-1:0]              fres_tag,
  input  logic [1:0]                    fres_kind,
  input  logic [ACTION_W-1:0]           fres_action,
  input  logic [10:0]                   fres_hash,

  input  logic                          mres_valid,
  input  logic [2:0]                    mres_port,
  input  logic [TAG_W-1:0]              mres_tag,
  input  logic [1:0]                    mres_kind,
  input  logic [2:0]                    mres_reason,
  input  logic [ACTION_W-1:0]           mres_action,

  output logic [PORTS-1:0]              port_fres_valid,
  output logic [TAG_W-1:0]              port_fres_tag,
  output logic [1:0]                    port_fres_kind,
  output logic [ACTION_W-1:0]           port_fres_action,
  output logic [10:0]                   port_fres_hash,

  output logic [PORTS-1:0]              port_mres_valid,
  output logic [TAG_W-1:0]              port_mres_tag,
  output logic [1:0]                    port_mres_kind,
  output logic [2:0]                    port_mres_reason,
  output logic [ACTION_W-1:0]           port_mres_action,

  input  logic [15:0]                   cfg_punt_rate,
  input  logic [15:0]                   cfg_punt_burst,

  output logic [1:0]                    stat
);

  // key input registers
  // Each port loads its key into a register of its own and drops key_ready
  // for the next cycle, so key_ready is a flop and the key enters through its
  // enable alone. A port offers at most one key every twelve cycles, so the
  // lost cycle costs nothing.
  logic                        open;
  logic [PORTS-1:0]            held;
  logic [PORTS-1:0][KEY_W-1:0] held_key;
  logic [PORTS-1:0][LEN_W-1:0] held_len;
  logic [PORTS-1:0][TAG_W-1:0] held_tag;
  // kept as nets so that the key handshake meets the registers in the last
  // LUT and not ahead of the turn logic
  (* keep *) logic [PORTS-1:0] leaving;
  (* keep *) logic [PORTS-1:0] room;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      open <= 1'b0;
    else
      open <= core_ready;
  end

  // A key register is full while its load and unload toggles differ. Written
  // as toggles, neither flop gets an enable that would put the handshake
  // behind a second LUT.
  logic [PORTS-1:0] loaded, unloaded;

  assign held = loaded ^ unloaded;

  for (genvar p = 0; p < PORTS; p++) begin : port
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        loaded[p]    <= 1'b0;
        unloaded[p]  <= 1'b0;
        key_ready[p] <= 1'b0;
      end else begin
        loaded[p]    <= loaded[p] ^ (key_valid[p] & key_ready[p]);
        unloaded[p]  <= unloaded[p] ^ leaving[p];
        key_ready[p] <= room[p] & ~(key_valid[p] & key_ready[p]);
      end
    end

    // an empty register follows its port, so the load needs no valid bit
    always_ff @(posedge clk)
      if (key_ready[p]) begin
        held_key[p] <= key[p];
        held_len[p] <= key_len[p];
        held_tag[p] <= key_tag[p];
      end
  end

  // key admission, round robin
  // The choice of port is registered, so the load of the wide key register
  // comes from flops. The output takes a key only while it is empty, which
  // still admits one every second cycle against the front table's one every
  // fourth.
  logic [2:0]       turn;
  logic             take;
  logic [2:0]       sel;
  logic             sel_valid;
  logic [2:0]       sel_step;
  logic [PORTS-1:0] sel_hot;
  logic [3:0]       pick_stay;
  logic [3:0]       pick_move;
  logic [2:0]       pick;
  logic             pick_valid;
  logic [2:0]       turn_next;

  // first requester at or after start, with the rotation unrolled so that no
  // adder sits in the pick
  function automatic logic [3:0] first_from(input logic [2:0] start, input logic [PORTS-1:0] req);
    logic [3:0] found;
    found = '0;
    for (int s = 0; s < PORTS; s++)
      if (start == 3'(s))
        for (int i = PORTS - 1; i >= 0; i--)
          if (req[(s + i) % PORTS])
            found = {1'b1, 3'((s + i) % PORTS)};
    return found;
  endfunction

  assign take      = open && sel_valid && !lk_valid;
  assign sel_step  = sel == 3'(PORTS - 1) ? 3'd0 : sel + 3'd1;
  assign turn_next = take ? sel_step : turn;

  always_comb
    for (int p = 0; p < PORTS; p++)
      sel_hot[p] = sel == 3'(p);

  always_comb begin
    leaving = '0;
    if (take)
      leaving[sel] = 1'b1;
  end

  assign room = {PORTS{open}} & (~held | leaving);

  // The next pick is worked out from flops for both outcomes of take, and
  // take chooses in the last LUT. A taken port still shows its held bit for
  // this cycle, so it is left out of the moved pick.
  assign pick_stay = first_from(turn, held);
  assign pick_move = first_from(sel_step, held & ~sel_hot);
  assign {pick_valid, pick} = take ? pick_move : pick_stay;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lk_valid  <= 1'b0;
      lk_port   <= '0;
      turn      <= '0;
      sel       <= '0;
      sel_valid <= 1'b0;
    end else begin
      if (lk_valid && lk_ready)
        lk_valid <= 1'b0;
      if (take) begin
        lk_valid <= 1'b1;
        lk_port  <= sel;
      end
      turn <= turn_next;
      if (!sel_valid || take) begin
        sel       <= pick;
        sel_valid <= pick_valid;
      end
    end
  end

  always_ff @(posedge clk)
    if (take) begin
      lk_key <= held_key[sel];
      lk_len <= held_len[sel];
      lk_tag <= held_tag[sel];
    end

  // results registered on arrival
  // The bucket arithmetic must start from flops here: taken straight from the
  // ports, it closed a path from the front table through the megaflow engine
  // into the token count of 15.3 ns against 11.1 ns.
  logic                f_valid, m_valid;
  logic                f_wants, m_wants;
  logic [2:0]          f_port, m_port;
  logic [TAG_W-1:0]    f_tag, m_tag;
  logic [1:0]          f_kind, m_kind;
  logic [ACTION_W-1:0] f_action, m_action;
  logic [10:0]         f_hash;
  logic [2:0]          m_reason;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      f_valid <= 1'b0;
      m_valid <= 1'b0;
      f_wants <= 1'b0;
      m_wants <= 1'b0;
    end else begin
      f_valid <= fres_valid;
      m_valid <= mres_valid;
      f_wants <= fres_valid && fres_kind == RES_FORWARD && fres_action[A_PUNT];
      m_wants <= mres_valid && (mres_kind == RES_PUNT ||
                                (mres_kind == RES_FORWARD && mres_action[A_PUNT]));
    end
  end

  always_ff @(posedge clk) begin
    f_port   <= fres_port;
    f_tag    <= fres_tag;
    f_kind   <= fres_kind;
    f_action <= fres_action;
    f_hash   <= fres_hash;
    m_port   <= mres_port;
    m_tag    <= mres_tag;
    m_kind   <= mres_kind;
    m_reason <= mres_reason;
    m_action <= mres_action;
  end

  // bucket settings, a cycle behind the registers that drive them
  // the rate is checked for zero in nibbles, one LUT each
  logic [15:0] punt_rate;
  logic [15:0] punt_burst;
  logic [3:0]  rate_nibble;
  logic        limited;

  assign limited = |rate_nibble;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      punt_rate   <= '0;
      punt_burst  <= '0;
      rate_nibble <= '0;
    end else begin
      punt_rate  <= cfg_punt_rate;
      punt_burst <= cfg_punt_burst;
      for (int n = 0; n < 4; n++)
        rate_nibble[n] <= cfg_punt_rate[4*n +: 4] != 4'd0;
    end
  end

  // punt token bucket
  // The next count is worked out for zero, one and two tokens spent while
  // the grants settle, and the grants only pick one of the three.
  logic [15:0]      tokens;
  logic [15:0]      tick;
  logic             front_gets;
  logic             mega_gets;
  logic [1:0]       spent;
  logic             refill;
  logic [2:0][15:0] tokens_after;

  assign front_gets = f_wants && (!limited || tokens != 16'd0);
  assign mega_gets  = m_wants && (!limited || tokens > 16'(f_wants));
  assign spent      = 2'(front_gets) + 2'(mega_gets);
  assign refill     = limited && tick <= 16'd1;

  for (genvar s = 0; s < 3; s++) begin : after_spend
    logic [15:0] left;
    assign left = tokens - 16'(s);
    assign tokens_after[s] = refill && left < punt_burst ? left + 16'd1 :
                             left > punt_burst          ? punt_burst  : left;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tokens <= '0;
      tick   <= 16'd1;
    end else begin
      if (!limited || tick <= 16'd1)
        tick <= punt_rate;
      else
        tick <= tick - 16'd1;

      if (!limited)
        tokens <= punt_burst;
      else
        tokens <= tokens_after[spent];
    end
  end

  // results toward the ingress units
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      port_fres_valid <= '0;
      port_mres_valid <= '0;
    end else begin
      port_fres_valid <= '0;
      port_mres_valid <= '0;
      if (f_valid && int'(f_port) < PORTS)
        port_fres_valid[f_port] <= 1'b1;
      if (m_valid && int'(m_port) < PORTS)
        port_mres_valid[m_port] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    port_fres_tag    <= f_tag;
    port_fres_kind   <= f_kind;
    port_fres_hash   <= f_hash;
    port_fres_action <= f_action;
    if (f_wants && !front_gets)
      port_fres_action[A_PUNT] <= 1'b0;

    port_mres_tag    <= m_tag;
    port_mres_kind   <= m_kind;
    port_mres_reason <= m_reason;
    port_mres_action <= m_action;
    if (m_wants && !mega_gets) begin
      if (m_kind == RES_PUNT) begin
        port_mres_kind   <= RES_DROP;
        port_mres_reason <= REASON_PUNT_RATE;
      end else
        port_mres_action[A_PUNT] <= 1'b0;
    end
  end

  // statistics, two events can meet in one cycle so each has a backlog
  logic [3:0] granted_backlog;
  logic [3:0] dropped_backlog;
  logic [4:0] granted_next;
  logic [4:0] dropped_next;

  assign granted_next = 5'(granted_backlog) + 5'(spent) - 5'(granted_backlog != 4'd0);
  assign dropped_next = 5'(dropped_backlog) + 5'(f_wants && !front_gets) +
                        5'(m_wants && !mega_gets) - 5'(dropped_backlog != 4'd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      granted_backlog <= '0;
      dropped_backlog <= '0;
      stat            <= '0;
    end else begin
      stat[0]         <= granted_backlog != 4'd0;
      stat[1]         <= dropped_backlog != 4'd0;
      granted_backlog <= granted_next[4] ? 4'd15 : granted_next[3:0];
      dropped_backlog <= dropped_next[4] ? 4'd15 : dropped_next[3:0];
    end
  end

endmodule
