-- Directory sequencer cycle model

-- Plan rules, each removed by its own variant
const
  SERIAL: true;
  FIX_R1: true;
  FIX_WAKE: true;
  FIX_RESERVE: true;

-- Configuration
const
  TRANSPORTS: 4;
  WAYS: 2;
  GROUPS: 3;
  WALKS: 2;
  HOST_OPS: 1;
  VERSIONS: 2;
  MAXCOUNT: 8;
  CHECK_LIVENESS: false;

type
  transport: scalarset(TRANSPORTS);
  way_t: 0..WAYS-1;
  group_t: 0..GROUPS-1;
  walk_index: 0..WALKS-1;
  version_t: 0..VERSIONS-1;
  parity_t: 0..1;
  count_t: 0..MAXCOUNT;
  stage_t: 0..4;

  frame_state: enum { F_SPARE, F_LIVE, F_UNMAPPED, F_CLEARED, F_FREED };
  walk_stage: enum { W_IDLE, W_REQUESTED, W_READY, W_BUSY, W_KEPT };
  op_kind: enum { O_NONE, O_LOOKUP, O_RELEASE, O_FILL, O_INVALIDATE };
  command_stage: enum { C_IDLE, C_SENT, C_PENDING };

  slot_t: record
    valid: boolean;
    tag: group_t;
    bit: boolean;
    frame: version_t;
    generation: parity_t;
    count: array[parity_t] of count_t;
    pending: boolean;
  end;

  slot_set: array[way_t] of slot_t;

  op_t: record
    kind: op_kind;
    requester: transport;
    group: group_t;
    way: way_t;
    parity: parity_t;
    walk: walk_index;
    snapshot: slot_set;
    dirty: boolean;
  end;

  walk_t: record
    stage: walk_stage;
    group: group_t;
    stale: boolean;
    frame: version_t;
  end;

  grant_t: record
    busy: boolean;
    accessed: boolean;
    group: group_t;
    way: way_t;
    parity: parity_t;
    frame: version_t;
  end;

  release_t: record
    busy: boolean;
    group: group_t;
    way: way_t;
    parity: parity_t;
  end;

var
  -- SDRAM page list and frame life
  table: array[group_t] of version_t;
  frames: array[group_t] of array[version_t] of frame_state;

  -- sequencer pipeline: select, read, compare, modify, write
  pipe: array[stage_t] of op_t;

  -- slot metadata of the set
  slot: slot_set;

  -- stale-walk table and kept-fill register
  walk: array[walk_index] of walk_t;
  kept: 0..WALKS;
  kept_retry: boolean;

  -- way reserved for the kept fill, and the holders it found when first kept
  reserved: 0..WAYS;
  waited: array[transport] of boolean;

  -- invalidation command
  command_state: command_stage;
  command_group: group_t;
  command_frame: version_t;
  host_ops: 0..HOST_OPS;

  -- requester queues
  request: array[transport] of 0..GROUPS;
  waiting: array[transport] of 0..GROUPS;
  woken: array[transport] of boolean;
  mover: array[transport] of grant_t;
  release: array[transport] of release_t;

  draining: boolean;

-- Helpers

procedure clear_op(var o: op_t);
begin
  o.kind := O_NONE;
  undefine o.requester;
  undefine o.group;
  undefine o.way;
  undefine o.parity;
  undefine o.walk;
  undefine o.snapshot;
  undefine o.dirty;
end;

procedure clear_walk(var k: walk_t);
begin
  k.stage := W_IDLE;
  undefine k.group;
  undefine k.stale;
  undefine k.frame;
end;

procedure clear_grant(var m: grant_t);
begin
  m.busy := false;
  undefine m.accessed;
  undefine m.group;
  undefine m.way;
  undefine m.parity;
  undefine m.frame;
end;

procedure clear_release(var m: release_t);
begin
  m.busy := false;
  undefine m.group;
  undefine m.way;
  undefine m.parity;
end;

function find_way(s: slot_set; g: group_t): 0..WAYS;
begin
  for w: way_t do
    if s[w].valid & s[w].tag = g then return w; end;
  end;
  return WAYS;
end;

function find_walk(g: group_t): 0..WALKS;
begin
  for k: walk_index do
    if walk[k].stage != W_IDLE & walk[k].group = g then return k; end;
  end;
  return WALKS;
end;

function free_walk(): 0..WALKS;
begin
  for k: walk_index do
    if walk[k].stage = W_IDLE then return k; end;
  end;
  return WALKS;
end;

function pipe_empty(): boolean;
begin
  for s: stage_t do
    if pipe[s].kind != O_NONE then return false; end;
  end;
  return true;
end;

function holders(w: way_t; p: parity_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: transport do
    if mover[t].busy & mover[t].way = w & mover[t].parity = p then n := n + 1; end;
    if release[t].busy & release[t].way = w & release[t].parity = p then n := n + 1; end;
  end;
  for s: stage_t do
    if pipe[s].kind = O_RELEASE & pipe[s].way = w & pipe[s].parity = p then n := n + 1; end;
  end;
  return n;
end;

function in_loop(t: transport): boolean;
begin
  for s: stage_t do
    if pipe[s].kind = O_LOOKUP & pipe[s].requester = t then return true; end;
  end;
  return false;
end;

function holds_count(t: transport): boolean;
begin
  if mover[t].busy | release[t].busy then return true; end;
  for s: stage_t do
    if pipe[s].kind = O_RELEASE & pipe[s].requester = t then return true; end;
  end;
  return false;
end;

function on_tag(w: way_t; g: group_t): boolean;
begin
  return slot[w].valid & slot[w].tag = g;
end;

function quiescent(): boolean;
begin
  if !pipe_empty() | command_state != C_IDLE | kept != WALKS then return false; end;
  for t: transport do
    if request[t] != GROUPS | waiting[t] != GROUPS | mover[t].busy | release[t].busy
       | in_loop(t) then
      return false;
    end;
  end;
  for k: walk_index do
    if walk[k].stage != W_IDLE then return false; end;
  end;
  return true;
end;

-- Requests the arbiter may select this cycle
function lookup_ready(t: transport): boolean;
begin
  return request[t] != GROUPS;
end;

function fill_ready(k: walk_index): boolean;
begin
  return walk[k].stage = W_READY & kept = WALKS;
end;

function kept_ready(): boolean;
begin
  return kept != WALKS & kept_retry & walk[kept].stage = W_KEPT;
end;

function anything_ready(): boolean;
begin
  if command_state = C_SENT | kept_ready() then return true; end;
  for t: transport do
    if lookup_ready(t) | release[t].busy then return true; end;
  end;
  for k: walk_index do
    if fill_ready(k) then return true; end;
  end;
  return false;
end;

function may_select(): boolean;
begin
  -- pipe[4] leaves at this edge, so a serial sequencer may select when only it is busy
  if SERIAL then
    for s: stage_t do
      if s < 4 & pipe[s].kind != O_NONE then return false; end;
    end;
  end;
  return true;
end;

-- Write stage: the operation's effect, computed from the metadata it read

procedure retry_kept();
begin
  if kept != WALKS then
    kept_retry := true;
  end;
end;

procedure complete_command();
begin
  frames[command_group][command_frame] := F_FREED;
  command_state := C_IDLE;
  undefine command_group;
  undefine command_frame;
  retry_kept();
end;

procedure write_lookup(var o: op_t);
var s: slot_set; w: 0..WAYS; t: transport; g: group_t; k: 0..WALKS;
begin
  s := o.snapshot;
  t := o.requester;
  g := o.group;
  w := find_way(s, g);
  if woken[t] & w = WAYS then
    error "a woken lookup finds its group evicted";
  end;
  woken[t] := false;
  if w != WAYS & s[w].bit & reserved = w then
    -- A hit on the reserved way takes no count and asks again
    request[t] := g;
  elsif w != WAYS & s[w].bit then
    assert s[w].count[s[w].generation] < MAXCOUNT "use count overflow";
    s[w].count[s[w].generation] := s[w].count[s[w].generation] + 1;
    mover[t].busy := true;
    mover[t].accessed := false;
    mover[t].group := g;
    mover[t].way := w;
    mover[t].parity := s[w].generation;
    mover[t].frame := s[w].frame;
  else
    k := find_walk(g);
    if k = WALKS then
      k := free_walk();
      if k != WALKS then
        walk[k].stage := W_REQUESTED;
        walk[k].group := g;
        walk[k].stale := false;
      end;
    end;
    -- With the stale-walk table full the lookup is not taken and asks again
    if k = WALKS then
      request[t] := g;
    else
      waiting[t] := g;
    end;
  end;
  slot := s;
end;

procedure write_release(var o: op_t);
var s: slot_set; w: way_t; p: parity_t;
begin
  s := o.snapshot;
  w := o.way;
  p := o.parity;
  assert s[w].count[p] > 0 "use count underflow";
  s[w].count[p] := s[w].count[p] - 1;
  slot := s;
  if kept != WALKS then
    waited[o.requester] := false;
  end;
  retry_kept();

  -- The release that drains the closed generation completes the invalidation
  if s[w].pending & p != s[w].generation & s[w].count[p] = 0 then
    slot[w].pending := false;
    complete_command();
  end;
end;

procedure end_reservation();
begin
  reserved := WAYS;
  for t: transport do waited[t] := false; end;
end;

procedure write_fill(var o: op_t);
var s: slot_set; w: 0..WAYS; k: walk_index; g: group_t; again: boolean; blocked: boolean;
begin
  s := o.snapshot;
  k := o.walk;
  g := walk[k].group;
  again := kept = k;
  if kept = k then
    kept := WALKS;
    kept_retry := false;
  end;

  if walk[k].stale then
    -- Drop the stale fill whole and walk again for anyone still waiting
    if again then end_reservation(); end;
    walk[k].stale := false;
    undefine walk[k].frame;
    walk[k].stage := W_REQUESTED;
    if !exists t: transport do waiting[t] = g endexists then
      clear_walk(walk[k]);
    end;
  else
    -- Only the kept fill may use the reserved way, even when another fill holds its tag
    w := find_way(s, g);
    blocked := w != WAYS & w = reserved & !again;
    if w = WAYS then
      for v: way_t do
        if w = WAYS & !s[v].valid & (v != reserved | again) then w := v; end;
      end;
      for v: way_t do
        if w = WAYS & (v != reserved | again) & (!FIX_R1
           | (s[v].count[0] = 0 & s[v].count[1] = 0 & !s[v].pending)) then
          w := v;
        end;
      end;
    end;
    if blocked then w := WAYS; end;

    if w = WAYS & kept != WALKS then
      -- The model keeps one fill, so a second one that finds no way is dropped and its waiters ask again
      for t: transport do
        if waiting[t] = g then
          waiting[t] := GROUPS;
          request[t] := g;
        end;
      end;
      clear_walk(walk[k]);
    elsif w = WAYS then
      if again & !exists t: transport do waited[t] endexists then
        error "a kept fill waits on counts taken after it was kept";
      end;
      -- Reserve way 0 when first kept, and note who holds counts now
      if !again then
        for t: transport do waited[t] := holds_count(t); end;
        if FIX_RESERVE then reserved := 0; end;
      end;
      kept := k;
      kept_retry := false;
      walk[k].stage := W_KEPT;
    else
      if again then end_reservation(); end;
      if frames[g][walk[k].frame] = F_CLEARED | frames[g][walk[k].frame] = F_FREED then
        error "fill sets a bit that an invalidation cleared";
      end;
      if !(s[w].valid & s[w].tag = g) then
        s[w].count[0] := 0;
        s[w].count[1] := 0;
        s[w].pending := false;
      end;
      s[w].valid := true;
      s[w].tag := g;
      s[w].bit := true;
      s[w].frame := walk[k].frame;
      -- The fill takes the count of each waiter and grants it, as a hit would
      for t: transport do
        if waiting[t] = g then
          waiting[t] := GROUPS;
          if FIX_WAKE then
            assert s[w].count[s[w].generation] < MAXCOUNT "use count overflow";
            s[w].count[s[w].generation] := s[w].count[s[w].generation] + 1;
            mover[t].busy := true;
            mover[t].accessed := false;
            mover[t].group := g;
            mover[t].way := w;
            mover[t].parity := s[w].generation;
            mover[t].frame := s[w].frame;
          else
            request[t] := g;
            woken[t] := true;
          end;
        end;
      end;
      clear_walk(walk[k]);
    end;
  end;
  slot := s;
end;

procedure write_invalidate(var o: op_t);
var s: slot_set; w: 0..WAYS; g: group_t; closed: parity_t;
begin
  s := o.snapshot;
  g := o.group;
  w := find_way(s, g);

  -- Mark every walk of the group, kept fills included
  for k: walk_index do
    if walk[k].stage != W_IDLE & walk[k].group = g then
      walk[k].stale := true;
    end;
  end;

  frames[g][command_frame] := F_CLEARED;
  if w = WAYS then
    slot := s;
    complete_command();
  else
    s[w].bit := false;
    undefine s[w].frame;
    closed := s[w].generation;
    s[w].generation := 1 - closed;
    slot := s;
    if s[w].count[closed] = 0 then
      complete_command();
    else
      slot[w].pending := true;
      command_state := C_PENDING;
    end;
  end;
end;

procedure write_stage();
var o: op_t;
begin
  o := pipe[4];
  if o.kind = O_NONE then return; end;
  if o.dirty then
    error "read-modify-write missed an earlier write";
  end;
  switch o.kind
  case O_LOOKUP: write_lookup(o);
  case O_RELEASE: write_release(o);
  case O_FILL: write_fill(o);
  case O_INVALIDATE: write_invalidate(o);
  else error "unknown operation";
  end;

  -- Every operation writes the set back, so later readers in flight are stale
  for s: stage_t do
    if s >= 2 & s < 4 & pipe[s].kind != O_NONE then
      pipe[s].dirty := true;
    end;
  end;
end;

-- One clock edge: write, advance, read, and latch the selected operation
procedure advance();
begin
  write_stage();
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  if pipe[2].kind != O_NONE then
    pipe[2].snapshot := slot;
    pipe[2].dirty := false;
  end;
  pipe[1] := pipe[0];
  clear_op(pipe[0]);
end;

-- Reset

startstate "reset"
begin
  for g: group_t do
    table[g] := 0;
    for v: version_t do frames[g][v] := F_SPARE; end;
    frames[g][0] := F_LIVE;
  end;
  for s: stage_t do clear_op(pipe[s]); end;
  for w: way_t do
    slot[w].valid := false;
    undefine slot[w].tag;
    slot[w].bit := false;
    undefine slot[w].frame;
    slot[w].generation := 0;
    slot[w].count[0] := 0;
    slot[w].count[1] := 0;
    slot[w].pending := false;
  end;
  for k: walk_index do clear_walk(walk[k]); end;
  kept := WALKS;
  kept_retry := false;
  reserved := WAYS;
  for t: transport do waited[t] := false; end;
  command_state := C_IDLE;
  undefine command_group;
  undefine command_frame;
  host_ops := 0;
  for t: transport do
    request[t] := GROUPS;
    waiting[t] := GROUPS;
    woken[t] := false;
    clear_grant(mover[t]);
    clear_release(release[t]);
  end;
  draining := false;
end;

-- Clock, one rule for each choice of the arbiter. The choice is made from the
-- requests seen before the edge and latched after the write of the same edge.

rule "clock, nothing selected"
  (!pipe_empty() | anything_ready()) & (!may_select() | !anything_ready())
==>
begin
  advance();
end;

ruleset t: transport do
  rule "clock, lookup selected"
    may_select() & lookup_ready(t)
  ==>
  var o: op_t;
  begin
    clear_op(o);
    o.kind := O_LOOKUP;
    o.requester := t;
    o.group := request[t];
    request[t] := GROUPS;
    advance();
    pipe[0] := o;
  end;

  rule "clock, release selected"
    may_select() & release[t].busy
  ==>
  var o: op_t;
  begin
    clear_op(o);
    o.kind := O_RELEASE;
    o.requester := t;
    o.way := release[t].way;
    o.parity := release[t].parity;
    o.group := release[t].group;
    -- Clear the release after the write stage, which sees it as still held
    advance();
    clear_release(release[t]);
    pipe[0] := o;
  end;
end;

ruleset k: walk_index do
  rule "clock, fill selected"
    may_select() & fill_ready(k)
  ==>
  var o: op_t;
  begin
    clear_op(o);
    o.kind := O_FILL;
    o.walk := k;
    walk[k].stage := W_BUSY;
    advance();
    pipe[0] := o;
  end;
end;

rule "clock, kept fill selected"
  may_select() & kept_ready()
==>
var o: op_t;
begin
  clear_op(o);
  o.kind := O_FILL;
  o.walk := kept;
  kept_retry := false;
  walk[kept].stage := W_BUSY;
  advance();
  pipe[0] := o;
end;

rule "clock, invalidation selected"
  may_select() & command_state = C_SENT
==>
var o: op_t;
begin
  clear_op(o);
  o.kind := O_INVALIDATE;
  o.group := command_group;
  command_state := C_PENDING;
  advance();
  pipe[0] := o;
end;

-- Traffic pause

rule "pause traffic"
  !draining
==>
begin
  draining := true;
end;

rule "resume traffic"
  draining & quiescent()
==>
begin
  draining := false;
end;

-- Transports and movers

ruleset t: transport; g: group_t do
  rule "transport asks for a lookup"
    !draining & request[t] = GROUPS & waiting[t] = GROUPS & !mover[t].busy
    & !release[t].busy & !in_loop(t)
  ==>
  begin
    request[t] := g;
  end;
end;

ruleset t: transport do
  rule "mover touches frame"
    mover[t].busy & !mover[t].accessed
  ==>
  begin
    if frames[mover[t].group][mover[t].frame] = F_FREED then
      error "access to a frame after its invalidation completed";
    end;
    mover[t].accessed := true;
  end;

  rule "mover asks for a release"
    mover[t].busy & mover[t].accessed & !release[t].busy
  ==>
  begin
    release[t].busy := true;
    release[t].group := mover[t].group;
    release[t].way := mover[t].way;
    release[t].parity := mover[t].parity;
    clear_grant(mover[t]);
  end;
end;

-- Walker

ruleset k: walk_index do
  rule "walker reads page list"
    walk[k].stage = W_REQUESTED
  ==>
  begin
    walk[k].frame := table[walk[k].group];
    walk[k].stage := W_READY;
  end;
end;

-- Host: table update, then the fenced invalidation

ruleset g: group_t do
  rule "host remaps a group"
    !draining & host_ops < HOST_OPS & command_state = C_IDLE
    & table[g] < VERSIONS - 1
  ==>
  begin
    command_group := g;
    command_frame := table[g];
    frames[g][table[g]] := F_UNMAPPED;
    table[g] := table[g] + 1;
    frames[g][table[g]] := F_LIVE;
    command_state := C_SENT;
    host_ops := host_ops + 1;
  end;
end;

-- Properties

invariant "use counts match their holders"
  forall w: way_t do forall p: parity_t do
    slot[w].count[p] = holders(w, p)
  endforall endforall;

invariant "every count is held on its own tag"
  forall t: transport do
    (!mover[t].busy | on_tag(mover[t].way, mover[t].group))
    & (!release[t].busy | on_tag(release[t].way, release[t].group))
  endforall;

invariant "counts are zero at quiescence"
  !quiescent() | forall w: way_t do slot[w].count[0] = 0 & slot[w].count[1] = 0 endforall;

invariant "one operation in the loop at a time"
  !SERIAL | forall s: stage_t do forall r: stage_t do
    s = r | pipe[s].kind = O_NONE | pipe[r].kind = O_NONE
  endforall endforall;

invariant "only counts held at the keep stay on the reserved way"
  reserved = WAYS | forall t: transport do
    (!mover[t].busy | mover[t].way != reserved | waited[t])
    & (!release[t].busy | release[t].way != reserved | waited[t])
  endforall & forall s: stage_t do
    pipe[s].kind != O_RELEASE | pipe[s].way != reserved | waited[pipe[s].requester]
  endforall;

cover "a lookup hits the reserved way"
  reserved != WAYS & exists t: transport do
    request[t] != GROUPS & on_tag(reserved, request[t])
  endexists;

cover "four lookups wait for the arbiter"
  forall t: transport do request[t] != GROUPS endforall;

cover "a fill is kept"
  kept != WALKS;

cover "an invalidation waits for a count"
  command_state = C_PENDING & pipe_empty();

cover "the stale-walk table is full"
  forall k: walk_index do walk[k].stage != W_IDLE endforall;

liveness "quiescence is reachable"
  !CHECK_LIVENESS | quiescent();
