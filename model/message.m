-- sizes, one configuration at full size for the link and one for the datapath
const
  FULL_LINK: true;
  KEYS: 2;
  MEGAFLOWS: 2;
  WAYS: 1;
  MISSES: 2;
  RECORDS: 2;
  RSEQS: 4;
  CACHE: 2;
  WINDOW: FULL_LINK ? 2 : 1;
  SEQS: 8;
  LINK: FULL_LINK ? 2 : 1;
  GENERATIONS: 2;
  REINSTALLS: FULL_LINK ? 0 : 1;
  PACKETS: FULL_LINK ? 1 : 2;
  HALF: 2;
  SESSIONS: 2;
  RESETS: FULL_LINK ? 1 : 0;

type
  key_t: 0..KEYS-1;
  mf_t: 0..MEGAFLOWS-1;
  way_t: 0..WAYS-1;
  miss_t: 0..MISSES-1;
  gen_t: 0..GENERATIONS;
  seq_t: 0..SEQS-1;
  rseq_t: 0..RSEQS-1;
  sid_t: 0..SESSIONS;
  count_t: 0..PACKETS;
  cache_t: 0..CACHE-1;
  window_t: 0..WINDOW-1;
  rec_t: 0..RECORDS-1;
  nrec_t: 0..RECORDS;
  link_t: 0..LINK-1;
  nlink_t: 0..LINK;

  status_t: enum { ST_OK, ST_IN_USE, ST_BUSY, ST_NOTFOUND, ST_BADSEQ, ST_BADSESSION };
  req_t: enum { REQ_OPEN, REQ_INSTALL, REQ_REMOVE };
  removal_t: enum { RM_NONE, RM_FENCE, RM_WAIT_START, RM_WAIT_END, RM_REPORT };
  miss_state_t: enum { MISS_IDLE, MISS_PROBE, MISS_SRAM, MISS_INSTALL };
  view_t: enum { V_FREE, V_INSTALLING, V_INSTALLED, V_REMOVING };
  record_kind_t: enum { R_COUNTS, R_REMOVAL };
  up_kind_t: enum { UP_REQUEST, UP_ACK };
  down_kind_t: enum { DN_RESPONSE, DN_RECORD, DN_RESET };

  entry_t: record
    valid: boolean;
    key: key_t;
    parent: mf_t;
    gen: gen_t;
    count: count_t;
  end;

  miss_slot_t: record
    state: miss_state_t;
    key: key_t;
    mf: mf_t;
    gen: gen_t;
  end;

  expiry_t: record
    kind: record_kind_t;
    mf: mf_t;
    gen: gen_t;
    count: count_t;
  end;

  cached_t: record
    valid: boolean;
    seq: seq_t;
    status: status_t;
  end;

  up_t: record
    kind: up_kind_t;
    sid: sid_t;
    seq: seq_t;
    req: req_t;
    mf: mf_t;
    gen: gen_t;
    next: rseq_t;
  end;

  down_t: record
    kind: down_kind_t;
    sid: sid_t;
    seq: seq_t;
    status: status_t;
    rseq: rseq_t;
    rkind: record_kind_t;
    mf: mf_t;
    gen: gen_t;
    count: count_t;
    orphan: boolean;
  end;

  outstanding_t: record
    valid: boolean;
    seq: seq_t;
    req: req_t;
    mf: mf_t;
  end;

var
  -- links, frames leave at index 0
  up: array [link_t] of up_t;
  up_count: nlink_t;
  down: array [link_t] of down_t;
  down_count: nlink_t;

  -- host control
  card_sid: sid_t;
  card_closed_sid: sid_t;
  card_expect: seq_t;
  cache: array [cache_t] of cached_t;
  engine_busy: boolean;
  engine_seq: seq_t;
  engine_mf: mf_t;
  engine_gen: gen_t;
  records: array [rec_t] of expiry_t;
  record_count: nrec_t;
  record_base: rseq_t;
  record_sent: nrec_t;
  clearing: boolean;

  -- megaflow engine and install manager
  valid: array [mf_t] of boolean;
  quarantine: array [mf_t] of boolean;
  sram: array [mf_t] of gen_t;
  removal: array [mf_t] of removal_t;
  fence: array [mf_t] of array [miss_t] of boolean;
  miss: array [miss_t] of miss_slot_t;

  -- front table
  front: array [way_t] of entry_t;
  sweep_way: way_t;

  -- agent
  agent_sid: sid_t;
  agent_last_sid: sid_t;
  agent_opening: boolean;
  agent_next: seq_t;
  agent_out: array [window_t] of outstanding_t;
  agent_view: array [mf_t] of view_t;
  agent_gen: array [mf_t] of gen_t;
  agent_expect: rseq_t;

  -- packets left to offer, and forwarded packets whose counts the agent has not seen
  budget: count_t;
  unseen: count_t;
  resets: 0..RESETS;

-- key 0 matches a megaflow of every tuple, the other keys only the last tuple
function covers(k: key_t; m: mf_t): boolean;
begin
  return k = 0 | m = MEGAFLOWS - 1;
end;

function credits_held(): 0..RECORDS + MISSES;
var n: 0..RECORDS + MISSES;
begin
  n := record_count;
  for i: miss_t do
    if miss[i].state = MISS_INSTALL then n := n + 1; end;
  end;
  return n;
end;

function credit_free(): boolean;
begin
  return credits_held() < RECORDS;
end;

function delivered(): 0..RSEQS;
begin
  if card_sid != 0 & agent_sid = card_sid then
    return (agent_expect + RSEQS - record_base) % RSEQS;
  else
    return 0;
  end;
end;

-- counts held by the card that the agent has not yet seen
function held_counts(): 0..4 * PACKETS;
var n: 0..4 * PACKETS;
begin
  n := 0;
  for w: way_t do
    if front[w].valid then n := n + front[w].count; end;
  end;
  for i: miss_t do
    if miss[i].state = MISS_INSTALL then n := n + 1; end;
  end;
  for r: rec_t do
    if r < record_count & r >= delivered() & records[r].kind = R_COUNTS then
      n := n + records[r].count;
    end;
  end;
  return n;
end;

-- every outstanding request stays within reach of the replay cache
function in_window(): boolean;
begin
  return forall p: window_t do
    !agent_out[p].valid | (agent_next + SEQS - agent_out[p].seq) % SEQS < CACHE
  endforall;
end;

-- link helpers
procedure send_up(f: up_t);
begin
  assert up_count < LINK "up link overflow";
  up[up_count] := f;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i: link_t do
    if i < LINK - 1 then up[i] := up[i + 1]; end;
  end;
  undefine up[LINK - 1];
  up_count := up_count - 1;
end;

procedure send_down(f: down_t);
begin
  assert down_count < LINK "down link overflow";
  down[down_count] := f;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i: link_t do
    if i < LINK - 1 then down[i] := down[i + 1]; end;
  end;
  undefine down[LINK - 1];
  down_count := down_count - 1;
end;

procedure respond(sid: sid_t; seq: seq_t; status: status_t);
var f: down_t;
begin
  undefine f;
  f.kind := DN_RESPONSE;
  f.sid := sid;
  f.seq := seq;
  f.status := status;
  send_down(f);
end;

procedure remember(seq: seq_t; status: status_t);
begin
  for i: cache_t do
    if i < CACHE - 1 then cache[CACHE - 1 - i] := cache[CACHE - 2 - i]; end;
  end;
  cache[0].valid := true;
  cache[0].seq := seq;
  cache[0].status := status;
end;

-- expiry records
procedure add_record(kind: record_kind_t; mf: mf_t; gen: gen_t; count: count_t);
begin
  if card_sid = 0 then error "expiry record with no session open"; end;
  if record_count >= RECORDS then error "expiry record with no space"; end;
  records[record_count].kind := kind;
  records[record_count].mf := mf;
  records[record_count].gen := gen;
  records[record_count].count := count;
  record_count := record_count + 1;
end;

procedure free_records(n: nrec_t);
begin
  for k: rec_t do
    if k + n < RECORDS then
      records[k] := records[k + n];
    end;
  end;
  for k: rec_t do
    if k >= record_count - n then undefine records[k]; end;
  end;
  record_count := record_count - n;
  record_base := (record_base + n) % RSEQS;
  if record_sent > n then record_sent := record_sent - n; else record_sent := 0; end;
end;

-- agent side check of every forwarded packet
procedure forward(mf: mf_t; gen: gen_t);
begin
  if agent_view[mf] = V_FREE | agent_gen[mf] != gen then
    error "packet forwarded with the action of a megaflow reported removed";
  end;
  unseen := unseen + 1;
end;

-- removal steps 1 and 2
procedure start_removal(m: mf_t);
begin
  valid[m] := false;
  quarantine[m] := true;
  removal[m] := RM_FENCE;
  for i: miss_t do
    fence[m][i] := miss[i].state != MISS_IDLE;
  end;
  if forall i: miss_t do miss[i].state = MISS_IDLE endforall then
    removal[m] := RM_WAIT_START;
    undefine fence[m];
  end;
end;

-- removal step 3
procedure miss_done(i: miss_t);
begin
  undefine miss[i];
  miss[i].state := MISS_IDLE;
  for m: mf_t do
    if removal[m] = RM_FENCE then
      fence[m][i] := false;
      if forall j: miss_t do !fence[m][j] endforall then
        removal[m] := RM_WAIT_START;
        undefine fence[m];
      end;
    end;
  end;
end;

procedure clear_fence(m: mf_t);
begin
  undefine fence[m];
end;

procedure agent_lose_session();
begin
  agent_sid := 0;
  agent_opening := false;
  agent_expect := 0;
  for o: window_t do
    undefine agent_out[o];
    agent_out[o].valid := false;
  end;
  for m: mf_t do
    agent_view[m] := V_FREE;
  end;
end;

-- front install from a megaflow hit, using the credit it holds
procedure front_install(i: miss_t; victim: way_t);
var m: mf_t; g: gen_t; k: key_t; w: way_t; found: boolean;
begin
  k := miss[i].key;
  m := miss[i].mf;
  g := miss[i].gen;
  found := false;

  -- own parent removed: counts leave as a record
  if !valid[m] then
    add_record(R_COUNTS, m, g, 1);
    return;
  end;

  -- duplicate check
  for v: way_t do
    if front[v].valid & front[v].key = k then
      found := true;
      w := v;
    end;
  end;
  if found then
    if valid[front[w].parent] then
      -- the count goes to the entry's own parent, which may differ from the install's
      if front[w].parent = m & front[w].gen != g then
        error "counter update credits an earlier megaflow in the same slot";
      end;
      front[w].count := front[w].count + 1;
    else
      add_record(R_COUNTS, front[w].parent, front[w].gen, front[w].count);
      front[w].parent := m;
      front[w].gen := g;
      front[w].count := 1;
    end;
    return;
  end;

  -- placement: an empty way, else the victim
  found := false;
  for v: way_t do
    if !found & !front[v].valid then found := true; w := v; end;
  end;
  if found then
    front[w].valid := true;
  else
    w := victim;
    add_record(R_COUNTS, front[w].parent, front[w].gen, front[w].count);
  end;
  front[w].key := k;
  front[w].parent := m;
  front[w].gen := g;
  front[w].count := 1;
end;

-- an install that will evict, the only case where the victim way matters
function evicts(i: miss_t): boolean;
begin
  return valid[miss[i].mf]
    & forall v: way_t do front[v].valid & front[v].key != miss[i].key endforall;
end;

startstate
begin
  undefine up;
  up_count := 0;
  undefine down;
  down_count := 0;

  card_sid := 0;
  card_closed_sid := 0;
  card_expect := 0;
  for c: cache_t do
    undefine cache[c];
    cache[c].valid := false;
  end;
  engine_busy := false;
  undefine engine_seq;
  undefine engine_mf;
  undefine engine_gen;
  undefine records;
  record_count := 0;
  record_base := 0;
  record_sent := 0;
  clearing := false;

  for m: mf_t do
    valid[m] := false;
    quarantine[m] := false;
    sram[m] := 0;
    removal[m] := RM_NONE;
  end;
  undefine fence;
  for i: miss_t do
    undefine miss[i];
    miss[i].state := MISS_IDLE;
  end;
  for w: way_t do
    undefine front[w];
    front[w].valid := false;
  end;
  sweep_way := 0;

  agent_sid := 0;
  agent_last_sid := 0;
  agent_opening := false;
  agent_next := 0;
  for o: window_t do
    undefine agent_out[o];
    agent_out[o].valid := false;
  end;
  for m: mf_t do
    agent_view[m] := V_FREE;
    agent_gen[m] := 0;
  end;
  agent_expect := 0;

  budget := PACKETS;
  unseen := 0;
  resets := 0;
end;

-- link loss
rule "up link loses a frame"
  up_count > 0
==>
begin
  pop_up();
end;

rule "down link loses a frame"
  down_count > 0
==>
begin
  pop_down();
end;

-- agent requests
rule "agent opens a session"
  agent_sid = 0 & agent_last_sid < SESSIONS & up_count < LINK
  & forall o: window_t do !agent_out[o].valid endforall
==>
var f: up_t;
begin
  agent_last_sid := agent_last_sid + 1;
  agent_sid := agent_last_sid;
  agent_opening := true;
  agent_expect := 0;
  agent_out[0].valid := true;
  agent_out[0].seq := agent_next;
  agent_out[0].req := REQ_OPEN;
  undefine f;
  f.kind := UP_REQUEST;
  f.sid := agent_sid;
  f.seq := agent_next;
  f.req := REQ_OPEN;
  send_up(f);
  agent_next := (agent_next + 1) % SEQS;
end;

ruleset m: mf_t; o: window_t do
  rule "agent installs a megaflow"
    agent_sid != 0 & !agent_opening & !agent_out[o].valid & up_count < LINK & in_window()
    & agent_view[m] = V_FREE & agent_gen[m] < (m = 0 ? 1 + REINSTALLS : 1)
  ==>
  var f: up_t;
  begin
    agent_gen[m] := agent_gen[m] + 1;
    agent_view[m] := V_INSTALLING;
    agent_out[o].valid := true;
    agent_out[o].seq := agent_next;
    agent_out[o].req := REQ_INSTALL;
    agent_out[o].mf := m;
    undefine f;
    f.kind := UP_REQUEST;
    f.sid := agent_sid;
    f.seq := agent_next;
    f.req := REQ_INSTALL;
    f.mf := m;
    f.gen := agent_gen[m];
    send_up(f);
    agent_next := (agent_next + 1) % SEQS;
  end;

  rule "agent removes a megaflow"
    agent_sid != 0 & !agent_opening & !agent_out[o].valid & up_count < LINK & in_window()
    & agent_view[m] = V_INSTALLED
  ==>
  var f: up_t;
  begin
    agent_view[m] := V_REMOVING;
    agent_out[o].valid := true;
    agent_out[o].seq := agent_next;
    agent_out[o].req := REQ_REMOVE;
    agent_out[o].mf := m;
    undefine f;
    f.kind := UP_REQUEST;
    f.sid := agent_sid;
    f.seq := agent_next;
    f.req := REQ_REMOVE;
    f.mf := m;
    send_up(f);
    agent_next := (agent_next + 1) % SEQS;
  end;
end;

-- a retry may overlap an earlier copy still on the link, never a response on its way
ruleset o: window_t do
  rule "agent retries a request"
    agent_out[o].valid & up_count < LINK & down_count = 0
  ==>
  var f: up_t;
  begin
    undefine f;
    f.kind := UP_REQUEST;
    f.sid := agent_sid;
    f.seq := agent_out[o].seq;
    f.req := agent_out[o].req;
    if f.req != REQ_OPEN then
      f.mf := agent_out[o].mf;
    end;
    if f.req = REQ_INSTALL then
      f.gen := agent_gen[f.mf];
    end;
    send_up(f);
  end;
end;

-- agent receives
rule "agent receives a frame"
  down_count > 0
==>
var f: down_t; found: boolean; o: window_t; a: up_t; d: 0..RSEQS-1;
begin
  f := down[0];
  pop_down();

  switch f.kind
  case DN_RESET:
    -- an open in flight, or its retry, opens a session on the reset card
    if agent_sid != 0 & !agent_opening then
      agent_lose_session();
    end;

  case DN_RESPONSE:
    if f.sid = agent_sid & agent_sid != 0 then
      found := false;
      for p: window_t do
        if agent_out[p].valid & agent_out[p].seq = f.seq then found := true; o := p; end;
      end;
      if !found then
        -- a late copy of a response already taken
        if (agent_next + SEQS - f.seq) % SEQS = 0
           | (agent_next + SEQS - f.seq) % SEQS > SEQS / 2 then
          error "response to a request never sent";
        end;
      elsif f.status = ST_BADSESSION then
        agent_lose_session();
      elsif f.status = ST_BADSEQ then
        -- only a request sent past a lost one may be refused, and it stays outstanding
        if !exists p: window_t do agent_out[p].valid & p != o
             & (f.seq + SEQS - agent_out[p].seq) % SEQS < SEQS / 2 endexists then
          error "oldest request refused for its sequence number";
        end;
      else
        switch agent_out[o].req
        case REQ_OPEN:
          if f.status != ST_OK then error "session open refused"; end;
          agent_opening := false;
        case REQ_INSTALL:
          if f.status != ST_OK then error "install refused"; end;
          if agent_view[agent_out[o].mf] = V_INSTALLING then
            agent_view[agent_out[o].mf] := V_INSTALLED;
          end;
        case REQ_REMOVE:
          if f.status != ST_OK & f.status != ST_NOTFOUND then error "removal refused"; end;
        end;
        undefine agent_out[o];
        agent_out[o].valid := false;
      end;
    end;

  case DN_RECORD:
    if f.sid = agent_sid & agent_sid != 0 then
      d := (f.rseq + RSEQS - agent_expect) % RSEQS;
      if d = 0 then
        -- in order, take it
        if agent_gen[f.mf] != f.gen | agent_view[f.mf] = V_FREE then
          error "expiry record for a megaflow the agent no longer holds";
        end;
        if f.rkind = R_COUNTS then
          if !f.orphan then unseen := unseen - f.count; end;
        else
          agent_view[f.mf] := V_FREE;
        end;
        agent_expect := (agent_expect + 1) % RSEQS;
      elsif d < RECORDS then
        -- gap after a lost record, wait for the retransmission
      elsif d < RSEQS - RECORDS then
        error "expiry record sequence out of range";
      end;
      if up_count < LINK then
        undefine a;
        a.kind := UP_ACK;
        a.sid := agent_sid;
        a.next := agent_expect;
        send_up(a);
      end;
    end;
  end;
end;

-- host control takes a frame from port 4
rule "card receives a frame"
  up_count > 0 & !clearing & !engine_busy & down_count < LINK
==>
var f: up_t; d: 0..RSEQS-1; hit: boolean; status: status_t;
begin
  f := up[0];
  pop_up();

  if f.kind = UP_ACK then
    if f.sid = card_sid & card_sid != 0 then
      d := (f.next + RSEQS - record_base) % RSEQS;
      if d > record_count then error "acknowledgement of a record never sent"; end;
      free_records(d);
    end;
    return;
  end;

  -- session open with a new identifier, any sequence number
  if f.req = REQ_OPEN & f.sid != card_sid & f.sid != card_closed_sid then
    if record_count != 0 then error "session open with records held"; end;
    card_sid := f.sid;
    for c: cache_t do
      undefine cache[c];
      cache[c].valid := false;
    end;
    card_expect := (f.seq + 1) % SEQS;
    remember(f.seq, ST_OK);
    respond(f.sid, f.seq, ST_OK);
    return;
  end;

  if f.sid != card_sid | card_sid = 0 then
    respond(f.sid, f.seq, ST_BADSESSION);
    return;
  end;

  -- repeat or stale sequence number
  if f.seq != card_expect then
    hit := false;
    for c: cache_t do
      if cache[c].valid & cache[c].seq = f.seq then hit := true; status := cache[c].status; end;
    end;
    if hit then
      respond(f.sid, f.seq, status);
    else
      respond(f.sid, f.seq, ST_BADSEQ);
    end;
    return;
  end;

  card_expect := (card_expect + 1) % SEQS;
  switch f.req
  case REQ_OPEN:
    remember(f.seq, ST_OK);
    respond(f.sid, f.seq, ST_OK);

  case REQ_INSTALL:
    if quarantine[f.mf] then
      remember(f.seq, ST_BUSY);
      respond(f.sid, f.seq, ST_BUSY);
    elsif valid[f.mf] then
      remember(f.seq, ST_IN_USE);
      respond(f.sid, f.seq, ST_IN_USE);
    else
      -- the sram write is queued and the response waits for its acknowledgement
      engine_busy := true;
      engine_seq := f.seq;
      engine_mf := f.mf;
      engine_gen := f.gen;
    end;

  case REQ_REMOVE:
    if valid[f.mf] then
      start_removal(f.mf);
      remember(f.seq, ST_OK);
      respond(f.sid, f.seq, ST_OK);
    else
      remember(f.seq, ST_NOTFOUND);
      respond(f.sid, f.seq, ST_NOTFOUND);
    end;
  end;
end;

rule "sram acknowledges a megaflow write"
  engine_busy & down_count < LINK
==>
begin
  sram[engine_mf] := engine_gen;
  valid[engine_mf] := true;
  remember(engine_seq, ST_OK);
  respond(card_sid, engine_seq, ST_OK);
  engine_busy := false;
  undefine engine_seq;
  undefine engine_mf;
  undefine engine_gen;
end;

rule "record timeout"
  record_sent > 0 & up_count = 0 & down_count = 0
==>
begin
  record_sent := 0;
end;

ruleset r: rec_t do
  rule "card sends an expiry record"
    r = record_sent & r < record_count & down_count < LINK
  ==>
  var f: down_t;
  begin
    record_sent := record_sent + 1;
    undefine f;
    f.kind := DN_RECORD;
    f.sid := card_sid;
    f.rseq := (record_base + r) % RSEQS;
    f.rkind := records[r].kind;
    f.mf := records[r].mf;
    f.gen := records[r].gen;
    if records[r].kind = R_COUNTS then
      f.count := records[r].count;
    end;
    f.orphan := false;
    send_down(f);
  end;
end;

-- packets
ruleset k: key_t do
  rule "packet arrives"
    budget > 0 & !clearing
  ==>
  var hit: boolean; w: way_t; free: boolean; i: miss_t;
  begin
    hit := false;
    for v: way_t do
      if front[v].valid & front[v].key = k & valid[front[v].parent] then hit := true; w := v; end;
    end;

    if hit then
      budget := budget - 1;
      forward(front[w].parent, front[w].gen);
      front[w].count := front[w].count + 1;
      -- half range export, retried on a later hit when no credit is free
      if front[w].count >= HALF & credit_free() then
        add_record(R_COUNTS, front[w].parent, front[w].gen, front[w].count);
        front[w].count := 0;
      end;
    else
      -- a stale entry is treated as a miss and left for the sweep
      free := false;
      for j: miss_t do
        if !free & miss[j].state = MISS_IDLE then free := true; i := j; end;
      end;
      if free then
        budget := budget - 1;
        miss[i].state := MISS_PROBE;
        miss[i].key := k;
      end;
    end;
  end;
end;

ruleset i: miss_t do
  rule "miss reads the valid bitmap"
    miss[i].state = MISS_PROBE
  ==>
  var hit: boolean;
  begin
    -- first valid megaflow in probe order
    hit := false;
    for m: mf_t do
      if !hit & covers(miss[i].key, m) & valid[m] then hit := true; miss[i].mf := m; end;
    end;
    if hit then
      miss[i].state := MISS_SRAM;
    else
      -- full miss, punted to the agent
      miss_done(i);
    end;
  end;

  rule "miss reads the sram entry"
    miss[i].state = MISS_SRAM
  ==>
  var m: mf_t;
  begin
    m := miss[i].mf;
    if credit_free() then
      miss[i].gen := sram[m];
      forward(m, sram[m]);
      miss[i].state := MISS_INSTALL;
    else
      -- dropped and counted as no record space
      miss_done(i);
    end;
  end;

end;

ruleset i: miss_t; victim: way_t do
  rule "front install"
    miss[i].state = MISS_INSTALL & !clearing & (victim = WAYS - 1 | evicts(i))
  ==>
  begin
    front_install(i, victim);
    miss_done(i);
  end;
end;

-- front sweep, one slot per admission, and an idle entry may age out
ruleset idle: boolean do
rule "front sweep"
  !clearing & credit_free()
  & (!idle | (front[sweep_way].valid & valid[front[sweep_way].parent]))
==>
var w: way_t;
begin
  w := sweep_way;
  if w = 0 then
    for m: mf_t do
      if removal[m] = RM_WAIT_START then removal[m] := RM_WAIT_END; end;
    end;
  end;

  if front[w].valid then
    if !valid[front[w].parent] | idle then
      add_record(R_COUNTS, front[w].parent, front[w].gen, front[w].count);
      undefine front[w];
      front[w].valid := false;
    end;
  end;

  if w = WAYS - 1 then
    for m: mf_t do
      if removal[m] = RM_WAIT_END then removal[m] := RM_REPORT; end;
    end;
    sweep_way := 0;
  else
    sweep_way := w + 1;
  end;
end;
end;

-- megaflow ageing
ruleset m: mf_t do
  rule "megaflow ages out"
    valid[m] & removal[m] = RM_NONE & !clearing
  ==>
  begin
    start_removal(m);
  end;

  rule "removal reported"
    removal[m] = RM_REPORT & credit_free()
  ==>
  begin
    add_record(R_REMOVAL, m, sram[m], 0);
    quarantine[m] := false;
    removal[m] := RM_NONE;
  end;
end;

-- core reset and clear pass
ruleset lands: boolean do
  rule "core reset"
    resets < RESETS & !clearing
  ==>
  begin
    resets := resets + 1;
    unseen := unseen - held_counts();

    -- a queued sram write may or may not reach the sram
    if engine_busy & lands then
      sram[engine_mf] := engine_gen;
    end;
    engine_busy := false;
    undefine engine_seq;
    undefine engine_mf;
    undefine engine_gen;

    for i: miss_t do
      undefine miss[i];
      miss[i].state := MISS_IDLE;
    end;
    for w: way_t do
      undefine front[w];
      front[w].valid := false;
    end;
    sweep_way := 0;
    for m: mf_t do
      valid[m] := false;
      quarantine[m] := false;
      removal[m] := RM_NONE;
    end;
    undefine fence;

    undefine records;
    record_count := 0;
    record_base := 0;
    record_sent := 0;
    if card_sid != 0 then card_closed_sid := card_sid; end;
    card_sid := 0;
    for c: cache_t do
      undefine cache[c];
      cache[c].valid := false;
    end;

    -- records already on the link are copies of what was just lost
    for j: link_t do
      if j < down_count then
        if down[j].kind = DN_RECORD then down[j].orphan := true; end;
      end;
    end;
    clearing := true;
  end;
end;

rule "clear pass ends"
  clearing
==>
var f: down_t;
begin
  clearing := false;
  if down_count < LINK then
    undefine f;
    f.kind := DN_RESET;
    f.sid := 0;
    send_down(f);
  end;
end;

rule "card repeats the reset notice"
  card_sid = 0 & !clearing & up_count = 0 & down_count = 0
==>
var f: down_t;
begin
  undefine f;
  f.kind := DN_RESET;
  f.sid := 0;
  send_down(f);
end;

-- properties
invariant "one entry per key"
  forall v: way_t do forall w: way_t do
    (v != w & front[v].valid & front[w].valid) -> front[v].key != front[w].key
  endforall endforall;

invariant "every forwarded packet counted once"
  unseen = held_counts();

invariant "delivered records are held"
  delivered() <= record_count;

invariant "credits never overdrawn"
  credits_held() <= RECORDS;

invariant "quarantine only while removing"
  forall m: mf_t do quarantine[m] = (removal[m] != RM_NONE) endforall;

liveness "can always drain"
  record_count = 0 & up_count = 0 & down_count = 0 & !engine_busy & !clearing
  & (forall i: miss_t do miss[i].state = MISS_IDLE endforall)
  & (forall m: mf_t do removal[m] = RM_NONE endforall);

liveness "can always reach an open session"
  agent_sid != 0 & agent_sid = card_sid & !agent_opening;

-- each cover belongs to one configuration
cover "second packet of a new flow misses behind the first"
  FULL_LINK | (miss[0].state = MISS_INSTALL & miss[1].state = MISS_INSTALL & miss[0].key = miss[1].key);

cover "install finds a stale entry"
  FULL_LINK | (exists i: miss_t do miss[i].state = MISS_INSTALL & valid[miss[i].mf]
    & exists w: way_t do front[w].valid & front[w].key = miss[i].key & !valid[front[w].parent] endexists
  endexists);

cover "install evicts"
  FULL_LINK | (exists i: miss_t do miss[i].state = MISS_INSTALL & valid[miss[i].mf]
    & forall w: way_t do front[w].valid & front[w].key != miss[i].key endforall
  endexists);

cover "install dropped for a removed parent"
  FULL_LINK | (exists i: miss_t do miss[i].state = MISS_INSTALL & !valid[miss[i].mf] endexists);

cover "miss dropped for lack of record space"
  FULL_LINK | (exists i: miss_t do miss[i].state = MISS_SRAM & !credit_free() endexists);

cover "core reset possible during a removal"
  !FULL_LINK | (resets < RESETS & exists m: mf_t do quarantine[m] endexists);
