-- sizes, one configuration for relocation and one for removal, and protocol switches
const
  MOVES: true;
  BUCKETS: 3;
  BUCKET_SLOTS: 1;
  KEYS: 3;
  HANDLES: MOVES ? 3 : 2;
  MISSES: 2;
  PACKETS: 2;
  REQUESTS: MOVES ? 4 : 5;
  REINSTALLS: MOVES ? 0 : 1;
  MOVE_LIMIT: 2;
  WALKS: MOVES ? 1 : 2;
  RESETS: 1;
  MOVE_ACK_FIRST: true;
  MOVE_FENCE: true;
  STEP1_CHECK: true;
  WALK_CHECK: true;
  MOVE_SETS_USED: true;

type
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..BUCKETS*BUCKET_SLOTS-1;
  way_t: 0..BUCKET_SLOTS-1;
  key_t: 0..KEYS-1;
  handle_t: 0..HANDLES-1;
  miss_t: 0..MISSES-1;
  gen_t: 0..REINSTALLS+1;
  print_t: 0..1;
  path_t: 0..MOVE_LIMIT-1;
  npath_t: 0..MOVE_LIMIT;
  fence_t: 0..HANDLES;

  fp_state_t: enum { FP_FREE, FP_HELD, FP_OCCUPIED };
  view_t: enum { V_FREE, V_INSTALLING, V_INSTALLED, V_REMOVING };
  request_t: enum { RQ_NONE, RQ_INSTALL, RQ_REMOVE };
  phase_t: enum { PH_LOOKUP, PH_READ, PH_STEP1, PH_SEARCH_START, PH_SEARCH,
                  PH_MOVE_FENCE, PH_MOVE_READ, PH_MOVE_WRITE, PH_NEW_FENCE, PH_WRITE };
  status_t: enum { ST_OK, ST_EXISTS, ST_BUSY, ST_NOT_FOUND, ST_FULL, ST_IN_USE };
  removal_t: enum { RM_NONE, RM_FENCE, RM_REPORT };
  walk_t: enum { WK_OFF, WK_WORD, WK_SLOTS };

  fp_t: record
    state: fp_state_t;
    print: print_t;
  end;

  -- an entry whose words were never written, or were torn by an SRAM reset, fails its parity
  entry_t: record
    good: boolean;
    key: key_t;
    handle: handle_t;
    gen: gen_t;
  end;

  miss_slot_t: record
    busy: boolean;
    key: key_t;
    candidate: array [slot_t] of boolean;
    may_punt: boolean;
  end;

var
  -- fingerprint table and SRAM
  fp: array [slot_t] of fp_t;
  sram: array [slot_t] of entry_t;
  write_busy: boolean;
  write_slot: slot_t;
  write_data: entry_t;
  resets: 0..RESETS;
  reset_in_move: boolean;

  -- handle bitmaps and removal queue
  valid: array [handle_t] of boolean;
  quarantine: array [handle_t] of boolean;
  used: array [handle_t] of boolean;
  removal: array [handle_t] of removal_t;
  removal_slot: array [handle_t] of slot_t;
  removal_gen: array [handle_t] of gen_t;

  -- megaflow engine, client HANDLES of the fence is the move chain
  miss: array [miss_t] of miss_slot_t;
  fence: array [fence_t] of array [miss_t] of boolean;
  budget: 0..PACKETS;

  -- install manager, agent request
  request: request_t;
  phase: phase_t;
  req_handle: handle_t;
  req_key: key_t;
  req_gen: gen_t;
  lookup: array [slot_t] of boolean;
  found_slot: slot_t;
  found_entry: entry_t;
  found_fresh: boolean;
  path: array [path_t] of slot_t;
  path_length: npath_t;
  path_end: slot_t;
  current: bucket_t;
  move: path_t;

  -- install manager, ageing walk
  walk: walk_t;
  walk_bucket: bucket_t;
  walk_slots: array [way_t] of boolean;
  walks: 0..WALKS;

  -- agent
  view: array [handle_t] of view_t;
  agent_key: array [handle_t] of key_t;
  agent_gen: array [handle_t] of gen_t;
  requests: 0..REQUESTS;

  -- every packet offered ends in one result
  forwarded: 0..PACKETS;
  punted: 0..PACKETS;

  -- megaflows hit or installed since the walk pass began
  active: array [handle_t] of boolean;

-- keys 0 and 2 share buckets 0 and 1 and a fingerprint, key 1 has buckets 1 and 2
function bucket1(k: key_t): bucket_t;
begin
  if k = 1 then return 1; else return 0; end;
end;

function bucket2(k: key_t): bucket_t;
begin
  if k = 1 then return 2; else return 1; end;
end;

function print(k: key_t): print_t;
begin
  if k = 1 then return 1; else return 0; end;
end;

function bucket_of(s: slot_t): bucket_t;
begin
  return s / BUCKET_SLOTS;
end;

function candidate_bucket(k: key_t; b: bucket_t): boolean;
begin
  return b = bucket1(k) | b = bucket2(k);
end;

function occupied(s: slot_t): boolean;
begin
  return fp[s].state = FP_OCCUPIED;
end;

function matches(s: slot_t; k: key_t): boolean;
begin
  return occupied(s) & fp[s].print = print(k) & candidate_bucket(k, bucket_of(s));
end;

-- probe order: the slots of B1 in slot order, then those of B2
function order(k: key_t; s: slot_t): 0..2*BUCKETS*BUCKET_SLOTS;
begin
  if bucket_of(s) = bucket1(k) then
    return s % BUCKET_SLOTS;
  else
    return BUCKET_SLOTS + s % BUCKET_SLOTS;
  end;
end;

function first_free(b: bucket_t): 0..BUCKETS*BUCKET_SLOTS;
var r: 0..BUCKETS*BUCKET_SLOTS;
begin
  r := BUCKETS * BUCKET_SLOTS;
  for j: way_t do
    if r = BUCKETS * BUCKET_SLOTS & fp[b * BUCKET_SLOTS + j].state = FP_FREE then
      r := b * BUCKET_SLOTS + j;
    end;
  end;
  return r;
end;

-- a key is surely held while a valid megaflow of it exists
function present(k: key_t): boolean;
begin
  return exists h: handle_t do valid[h] & agent_key[h] = k endexists;
end;

function copies(h: handle_t): 0..BUCKETS*BUCKET_SLOTS;
var n: 0..BUCKETS*BUCKET_SLOTS;
begin
  n := 0;
  for s: slot_t do
    if occupied(s) & sram[s].handle = h then n := n + 1; end;
  end;
  return n;
end;

function in_flight(): 0..MISSES;
var n: 0..MISSES;
begin
  n := 0;
  for i: miss_t do
    if miss[i].busy then n := n + 1; end;
  end;
  return n;
end;

function on_path(s: slot_t): boolean;
begin
  return exists p: path_t do p < path_length & path[p] = s endexists;
end;

function relocating(): boolean;
begin
  return request = RQ_INSTALL
    & (phase = PH_SEARCH_START | phase = PH_SEARCH | phase = PH_MOVE_FENCE
       | phase = PH_MOVE_READ | phase = PH_MOVE_WRITE | phase = PH_NEW_FENCE
       | (phase = PH_WRITE & path_length > 0));
end;

function fence_clear(c: fence_t): boolean;
begin
  return forall i: miss_t do !fence[c][i] endforall;
end;

procedure snapshot_fence(c: fence_t);
begin
  for i: miss_t do
    fence[c][i] := miss[i].busy;
  end;
end;

procedure set_fp(s: slot_t; state: fp_state_t; k: key_t);
begin
  fp[s].state := state;
  if state = FP_OCCUPIED then
    fp[s].print := print(k);
  else
    undefine fp[s].print;
  end;
  if request = RQ_REMOVE & phase = PH_STEP1 & found_slot = s then
    found_fresh := false;
  end;
end;

procedure issue_write(s: slot_t; e: entry_t);
begin
  assert !write_busy "second write while one is outstanding";
  write_busy := true;
  write_slot := s;
  write_data := e;
end;

procedure end_request();
begin
  request := RQ_NONE;
  undefine phase;
  undefine req_handle;
  undefine req_key;
  undefine req_gen;
  undefine lookup;
  undefine found_slot;
  undefine found_entry;
  undefine found_fresh;
  undefine path;
  path_length := 0;
  undefine path_end;
  undefine current;
  undefine move;
end;

-- the agent checks every response against what it has been told
procedure respond(status: status_t; named: handle_t);
var h: handle_t;
begin
  h := req_handle;
  if request = RQ_INSTALL then
    switch status
    case ST_OK:
      view[h] := V_INSTALLED;
    case ST_EXISTS:
      if view[named] = V_FREE | view[named] = V_INSTALLING | agent_key[named] != req_key then
        error "install answered exists naming a megaflow the agent does not hold for the key";
      end;
      view[h] := V_FREE;
      agent_gen[h] := agent_gen[h] - 1;
    case ST_FULL:
      view[h] := V_FREE;
      agent_gen[h] := agent_gen[h] - 1;
    else
      error "install of a free handle refused busy or in use";
    end;
  else
    if status = ST_NOT_FOUND & removal[h] = RM_NONE & view[h] != V_FREE then
      error "removal of an installed megaflow answered not found";
    end;
  end;
  end_request();
end;

-- removal steps 1 and 2, and the snapshot for step 3
procedure start_removal(h: handle_t; s: slot_t; g: gen_t);
begin
  if removal[h] != RM_NONE then
    error "a second removal of one megaflow proceeds";
  end;
  valid[h] := false;
  set_fp(s, FP_HELD, 0);
  quarantine[h] := true;
  removal[h] := RM_FENCE;
  removal_slot[h] := s;
  removal_gen[h] := g;
  for i: miss_t do
    if miss[i].busy & miss[i].key = agent_key[h] then miss[i].may_punt := true; end;
  end;
  snapshot_fence(h);
  if fence_clear(h) then
    removal[h] := RM_REPORT;
    undefine fence[h];
  end;
end;

procedure miss_done(i: miss_t);
begin
  undefine miss[i];
  miss[i].busy := false;
  for c: fence_t do
    if !isundefined(fence[c][i]) then
      fence[c][i] := false;
      if c < HANDLES then
        if removal[c] = RM_FENCE & fence_clear(c) then
          removal[c] := RM_REPORT;
          undefine fence[c];
        end;
      end;
    end;
  end;
end;

procedure forward(i: miss_t; e: entry_t);
begin
  if view[e.handle] = V_FREE | view[e.handle] = V_INSTALLING
     | agent_gen[e.handle] != e.gen | agent_key[e.handle] != e.key then
    error "packet forwarded with the action of a megaflow reported removed";
  end;
  used[e.handle] := true;
  active[e.handle] := true;
  forwarded := forwarded + 1;
  miss_done(i);
end;

procedure punt(i: miss_t);
begin
  if !miss[i].may_punt then
    error "packet punted while a megaflow of its key was valid throughout";
  end;
  punted := punted + 1;
  miss_done(i);
end;

-- the walk's next slot in its bucket, or BUCKET_SLOTS when none is left
function walk_next(): 0..BUCKET_SLOTS;
var r: 0..BUCKET_SLOTS;
begin
  r := BUCKET_SLOTS;
  for j: way_t do
    if r = BUCKET_SLOTS & walk_slots[j] then r := j; end;
  end;
  return r;
end;

procedure walk_advance();
begin
  if walk_next() = BUCKET_SLOTS then
    undefine walk_slots;
    if walk_bucket = BUCKETS - 1 then
      walk := WK_OFF;
      undefine walk_bucket;
    else
      walk_bucket := walk_bucket + 1;
      walk := WK_WORD;
    end;
  end;
end;

-- the next slot a look-up or probe reads
function next_candidate(c: array [slot_t] of boolean; k: key_t): 0..BUCKETS*BUCKET_SLOTS;
var r: 0..BUCKETS*BUCKET_SLOTS; best: 0..2*BUCKETS*BUCKET_SLOTS;
begin
  r := BUCKETS * BUCKET_SLOTS;
  best := 2 * BUCKETS * BUCKET_SLOTS;
  for s: slot_t do
    if c[s] & order(k, s) < best then r := s; best := order(k, s); end;
  end;
  return r;
end;

startstate
begin
  for s: slot_t do
    fp[s].state := FP_FREE;
    undefine fp[s].print;
    undefine sram[s];
    sram[s].good := false;
  end;
  write_busy := false;
  undefine write_slot;
  undefine write_data;
  resets := 0;
  reset_in_move := false;

  for h: handle_t do
    valid[h] := false;
    quarantine[h] := false;
    used[h] := false;
    removal[h] := RM_NONE;
    view[h] := V_FREE;
    agent_gen[h] := 0;
    active[h] := false;
  end;
  undefine removal_slot;
  undefine removal_gen;
  undefine agent_key;

  for i: miss_t do
    undefine miss[i];
    miss[i].busy := false;
  end;
  undefine fence;
  budget := PACKETS;

  end_request();

  walk := WK_OFF;
  undefine walk_bucket;
  undefine walk_slots;
  walks := 0;

  requests := REQUESTS;
  forwarded := 0;
  punted := 0;
end;

-- packets, one tuple, so a miss is one probe
ruleset k: key_t do
  rule "packet misses and reads its fingerprint words"
    budget > 0 & exists i: miss_t do !miss[i].busy endexists
  ==>
  var i: miss_t;
  begin
    for j: miss_t do
      if !miss[j].busy then i := j; end;
    end;
    budget := budget - 1;
    miss[i].busy := true;
    miss[i].key := k;
    miss[i].may_punt := !present(k);
    for s: slot_t do
      miss[i].candidate[s] := matches(s, k);
    end;
    if next_candidate(miss[i].candidate, k) = BUCKETS * BUCKET_SLOTS then
      punt(i);
    end;
  end;
end;

ruleset i: miss_t do
  rule "probe reads a candidate entry"
    miss[i].busy
  ==>
  var s: slot_t; e: entry_t;
  begin
    s := next_candidate(miss[i].candidate, miss[i].key);
    e := sram[s];
    miss[i].candidate[s] := false;
    if e.good & e.key = miss[i].key then
      forward(i, e);
    elsif next_candidate(miss[i].candidate, miss[i].key) = BUCKETS * BUCKET_SLOTS then
      punt(i);
    end;
  end;
end;

-- agent requests, one at a time
-- handle h installs key h, or in the removal configuration also the next key
ruleset h: handle_t; k: key_t do
  rule "agent installs a megaflow"
    request = RQ_NONE & requests > 0 & view[h] = V_FREE & agent_gen[h] < (h = 0 ? 1 + REINSTALLS : 1)
    & (k = h | (!MOVES & k = (h + 1) % KEYS))
  ==>
  begin
    requests := requests - 1;
    agent_gen[h] := agent_gen[h] + 1;
    agent_key[h] := k;
    view[h] := V_INSTALLING;
    request := RQ_INSTALL;
    req_handle := h;
    req_key := k;
    req_gen := agent_gen[h];
    if quarantine[h] then
      respond(ST_BUSY, h);
    elsif valid[h] then
      respond(ST_IN_USE, h);
    else
      phase := PH_LOOKUP;
    end;
  end;
end;

ruleset h: handle_t do
  rule "agent removes a megaflow"
    request = RQ_NONE & requests > 0 & view[h] = V_INSTALLED
  ==>
  begin
    requests := requests - 1;
    view[h] := V_REMOVING;
    request := RQ_REMOVE;
    req_handle := h;
    req_key := agent_key[h];
    phase := PH_LOOKUP;
  end;
end;

-- look-up of an install or a removal
rule "look-up reads the fingerprint words"
  request != RQ_NONE & phase = PH_LOOKUP
==>
begin
  for s: slot_t do
    lookup[s] := matches(s, req_key);
  end;
  phase := PH_READ;
end;

rule "look-up reads a candidate entry"
  request != RQ_NONE & phase = PH_READ
==>
var s: 0..BUCKETS*BUCKET_SLOTS; e: entry_t; found: boolean; f: 0..BUCKETS*BUCKET_SLOTS;
begin
  found := false;
  s := next_candidate(lookup, req_key);
  if s < BUCKETS * BUCKET_SLOTS then
    e := sram[s];
    lookup[s] := false;
    if e.good & e.key = req_key then
      found := true;
      found_slot := s;
      found_entry := e;
      found_fresh := true;
    elsif next_candidate(lookup, req_key) < BUCKETS * BUCKET_SLOTS then
      return;
    end;
  end;
  undefine lookup;

  if request = RQ_REMOVE then
    if found then
      phase := PH_STEP1;
    else
      respond(ST_NOT_FOUND, req_handle);
    end;
  elsif found then
    respond(ST_EXISTS, found_entry.handle);
  else
    f := first_free(bucket1(req_key));
    if f = BUCKETS * BUCKET_SLOTS then f := first_free(bucket2(req_key)); end;
    if f < BUCKETS * BUCKET_SLOTS then
      phase := PH_WRITE;
      found_slot := f;
      e.good := true;
      e.key := req_key;
      e.handle := req_handle;
      e.gen := req_gen;
      issue_write(f, e);
    else
      phase := PH_SEARCH_START;
    end;
  end;
end;

-- removal step 1, by the agent
rule "agent removal step 1"
  request = RQ_REMOVE & phase = PH_STEP1
==>
begin
  if found_entry.handle = req_handle
     & (!STEP1_CHECK | (valid[req_handle] & occupied(found_slot) & found_fresh)) then
    start_removal(req_handle, found_slot, found_entry.gen);
    respond(ST_OK, req_handle);
  else
    respond(ST_NOT_FOUND, req_handle);
  end;
end;

-- relocation search
ruleset second: boolean do
  rule "search starts in B1 or B2"
    request = RQ_INSTALL & phase = PH_SEARCH_START
  ==>
  begin
    current := second ? bucket2(req_key) : bucket1(req_key);
    path_length := 0;
    phase := PH_SEARCH;
  end;
end;

ruleset v: slot_t do
  rule "search reads a victim"
    request = RQ_INSTALL & phase = PH_SEARCH & bucket_of(v) = current
    & occupied(v) & !on_path(v)
  ==>
  var e: entry_t; other: bucket_t; f: 0..BUCKETS*BUCKET_SLOTS;
  begin
    e := sram[v];
    if !e.good | !candidate_bucket(e.key, current) then
      respond(ST_FULL, req_handle);
      return;
    end;
    other := bucket1(e.key) = current ? bucket2(e.key) : bucket1(e.key);
    path[path_length] := v;
    path_length := path_length + 1;
    f := first_free(other);
    if f < BUCKETS * BUCKET_SLOTS then
      path_end := f;
      move := path_length - 1;
      phase := PH_MOVE_READ;
    elsif path_length = MOVE_LIMIT then
      respond(ST_FULL, req_handle);
    else
      current := other;
    end;
  end;
end;

rule "search finds no victim"
  request = RQ_INSTALL & phase = PH_SEARCH
  & !exists v: slot_t do bucket_of(v) = current & occupied(v) & !on_path(v) endexists
==>
begin
  respond(ST_FULL, req_handle);
end;

-- moves, from the end of the path back
rule "move waits for the engine fence"
  request = RQ_INSTALL & (phase = PH_MOVE_FENCE | phase = PH_NEW_FENCE)
  & (!MOVE_FENCE | fence_clear(HANDLES))
==>
var e: entry_t;
begin
  undefine fence[HANDLES];
  if phase = PH_MOVE_FENCE then
    phase := PH_MOVE_READ;
  else
    phase := PH_WRITE;
    found_slot := path[0];
    e.good := true;
    e.key := req_key;
    e.handle := req_handle;
    e.gen := req_gen;
    issue_write(path[0], e);
  end;
end;

rule "move reads the victim again and writes it"
  request = RQ_INSTALL & phase = PH_MOVE_READ
==>
var target: slot_t;
begin
  target := move = path_length - 1 ? path_end : path[move + 1];
  issue_write(target, sram[path[move]]);
  if !MOVE_ACK_FIRST then
    set_fp(path[move], FP_HELD, 0);
  end;
  phase := PH_MOVE_WRITE;
end;

-- a write lands and is acknowledged in one step, and a reset before that may tear it
rule "sram writes and acknowledges"
  write_busy
==>
var s: slot_t; e: entry_t;
begin
  s := write_slot;
  e := write_data;
  sram[s] := e;
  write_busy := false;
  undefine write_slot;
  undefine write_data;

  if phase = PH_MOVE_WRITE then
    -- target occupied and source held in one step, then fence before the source is written
    set_fp(s, FP_OCCUPIED, e.key);
    if MOVE_ACK_FIRST then
      set_fp(path[move], FP_HELD, 0);
    end;
    if MOVE_SETS_USED then
      used[e.handle] := true;
    end;
    snapshot_fence(HANDLES);
    if move = 0 then
      phase := PH_NEW_FENCE;
    else
      move := move - 1;
      phase := PH_MOVE_FENCE;
    end;
  else
    assert phase = PH_WRITE "write acknowledged with no write in progress";
    set_fp(s, FP_OCCUPIED, e.key);
    valid[e.handle] := true;
    used[e.handle] := true;
    active[e.handle] := true;
    respond(ST_OK, e.handle);
  end;
end;

ruleset torn: boolean do
  rule "sram reset"
    resets < RESETS
  ==>
  begin
    resets := resets + 1;
    -- reads are held by their requesters and issued again, which the atomic reads cover
    if write_busy then
      reset_in_move := phase = PH_MOVE_WRITE;
      if torn then
        undefine sram[write_slot];
        sram[write_slot].good := false;
      end;
    end;
  end;
end;

-- ageing walk, one bucket word or one entry a step, never during relocation
rule "walk pass starts"
  walk = WK_OFF & walks < WALKS
==>
begin
  walks := walks + 1;
  for h: handle_t do active[h] := false; end;
  walk := WK_WORD;
  walk_bucket := 0;
end;

rule "walk reads a fingerprint word"
  walk = WK_WORD & !relocating()
==>
begin
  for j: way_t do
    walk_slots[j] := occupied(walk_bucket * BUCKET_SLOTS + j);
  end;
  walk := WK_SLOTS;
  walk_advance();
end;

rule "walk reads an entry"
  walk = WK_SLOTS & !relocating()
==>
var j: way_t; s: slot_t; e: entry_t; h: handle_t; fresh: boolean;
begin
  j := walk_next();
  s := walk_bucket * BUCKET_SLOTS + j;
  walk_slots[j] := false;
  e := sram[s];
  if e.good then
    h := e.handle;
    fresh := occupied(s);
    if used[h] & (!WALK_CHECK | (valid[h] & fresh)) then
      used[h] := false;
    elsif !used[h] & (!STEP1_CHECK | (valid[h] & fresh)) then
      if active[h] then
        error "megaflow aged out although hit or installed since the walk pass began";
      end;
      start_removal(h, s, e.gen);
    end;
  end;
  walk_advance();
end;

-- removal steps 4 and 5, the front sweep pass abstracted to any later step
ruleset h: handle_t do
  rule "removal reported"
    removal[h] = RM_REPORT & request = RQ_NONE
  ==>
  begin
    quarantine[h] := false;
    set_fp(removal_slot[h], FP_FREE, 0);
    if view[h] = V_FREE | view[h] = V_INSTALLING | agent_gen[h] != removal_gen[h] then
      error "removal reported twice or for a megaflow the agent does not hold";
    end;
    view[h] := V_FREE;
    removal[h] := RM_NONE;
    undefine removal_slot[h];
    undefine removal_gen[h];
  end;
end;

rule "idle"
  request = RQ_NONE & walk = WK_OFF & !write_busy
  & (forall i: miss_t do !miss[i].busy endforall)
  & (forall h: handle_t do removal[h] = RM_NONE endforall)
==>
begin
end;

-- properties
invariant "no two occupied slots hold one key"
  forall s: slot_t do forall r: slot_t do
    (s != r & occupied(s) & occupied(r)) -> (sram[s].good & sram[r].good & sram[s].key != sram[r].key)
  endforall endforall;

invariant "an occupied slot holds a valid megaflow"
  forall s: slot_t do
    occupied(s) -> (sram[s].good & fp[s].print = print(sram[s].key) & valid[sram[s].handle]
                    & agent_gen[sram[s].handle] = sram[s].gen
                    & candidate_bucket(sram[s].key, bucket_of(s)))
  endforall;

invariant "a valid handle has exactly one occupied slot"
  forall h: handle_t do
    valid[h] -> copies(h) = 1
  endforall;

invariant "quarantine only while removing"
  forall h: handle_t do quarantine[h] = (removal[h] != RM_NONE) endforall;

invariant "every packet has one result"
  forwarded + punted + in_flight() = PACKETS - budget;

liveness "can always drain"
  request = RQ_NONE & walk = WK_OFF & !write_busy
  & (forall i: miss_t do !miss[i].busy endforall)
  & (forall h: handle_t do removal[h] = RM_NONE endforall);

cover "a probe holds a moving entry as its candidate"
  !MOVES | request = RQ_INSTALL & phase = PH_MOVE_WRITE
  & exists i: miss_t do miss[i].busy & miss[i].candidate[path[move]] endexists;

cover "a chain of two moves"
  !MOVES | request = RQ_INSTALL & path_length = 2 & phase = PH_MOVE_WRITE & move = 0;

cover "the walk removes a megaflow that an agent removal has looked up"
  MOVES | request = RQ_REMOVE & phase = PH_STEP1 & removal[req_handle] != RM_NONE;

cover "an sram reset with a move write outstanding"
  !MOVES | reset_in_move;

cover "an install look-up is about to find its key under another handle"
  MOVES | (request = RQ_INSTALL & phase = PH_READ
    & exists s: slot_t do lookup[s] & sram[s].good & sram[s].key = req_key endexists);

cover "a relocation search finds no victim"
  !MOVES | (request = RQ_INSTALL & phase = PH_SEARCH
    & !exists v: slot_t do bucket_of(v) = current & occupied(v) & !on_path(v) endexists);
