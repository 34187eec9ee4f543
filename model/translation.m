-- Translation protocol message model

-- Fixes, each removed by its own variant
const
  FIX_R1: true;
  FIX_R2: true;
  FIX_R3: true;
  FIX_R4: true;
  FIX_R5: true;
  FIX_CASE1: true;
  FIX_CASE2: true;
  FIX_CASE5: true;
  FIX_SECOND_INVALIDATION: true;
  FIX_KEPT_STALE: true;
  FIX_WAKE: true;
  FIX_ATOMIC_HOLD: true;
  FIX_ATOMIC_LOSS: true;

-- Configuration, set per run by model/run_models.sh
const
  TRANSPORTS: 2;
  DEPTH: 1;
  ALLOW_PAIRS: false;
  ALLOW_REMAP: true;
  ALLOW_REVOKE: false;
  ALLOW_SHRINK: false;
  ALLOW_ECC: false;
  HOST_OPS: 1;
  CHECK_LIVENESS: true;
  CHECK_PROGRESS: false;
  ALLOW_ATOMICS: false;
  ALLOW_PORT_LOSS: false;
  ALLOW_CHANNEL_RESET: false;

  WAYS: 1;
  GROUPS: 2;
  PAGES: 2;
  VERSIONS: 2;
  COMMANDS: 2;
  MAXCOUNT: 8;

type
  transport: scalarset(TRANSPORTS);
  way_t: 0..WAYS-1;
  group_t: 0..GROUPS-1;
  index_t: 0..PAGES-1;
  page_t: 0..GROUPS*PAGES-1;
  version_t: 0..VERSIONS-1;
  parity_t: 0..1;
  key_t: 0..1;
  count_t: 0..MAXCOUNT;
  position_t: 0..DEPTH-1;
  command_t: 0..COMMANDS-1;

  frame_state: enum { F_SPARE, F_LIVE, F_UNMAPPED, F_CLEARED, F_FREED };
  walk_stage: enum { W_IDLE, W_REQUESTED, W_DESCRIPTOR, W_FILL, W_KEPT };
  entry_stage: enum { E_IDLE, E_HEADER, E_QUEUED, E_LOOKUP, E_WAITING };
  command_stage: enum { C_IDLE, C_SENT, C_PENDING };
  reply_kind: enum { R_HIT, R_MISS, R_DENY };
  atomic_phase: enum { A_WAIT, A_READ, A_WRITE };

  slot_t: record
    valid: boolean;
    tag: group_t;
    key: key_t;
    bits: array[index_t] of boolean;
    frame: array[index_t] of version_t;
    generation: parity_t;
    count: array[parity_t] of count_t;
    pending: boolean;
    command: command_t;
    closed: parity_t;
  end;

  walk_t: record
    stage: walk_stage;
    origin: index_t;
    stale: boolean;
    barred: boolean;
    fetched: boolean;
    aged: boolean;
    version: 0..1;
    inside: boolean;
    key: key_t;
    entry: array[index_t] of version_t;
  end;

  entry_t: record
    stage: entry_stage;
    page: page_t;
    key: key_t;
    paired: boolean;
    atomic: boolean;
    held: boolean;
    woken: boolean;
    way: way_t;
    parity: parity_t;
    version: version_t;
  end;

  mover_t: record
    busy: boolean;
    held: boolean;
    accessed: boolean;
    atomic: boolean;
    phase: atomic_phase;
    abandoned: boolean;
    page: page_t;
    key: key_t;
    way: way_t;
    parity: parity_t;
    version: version_t;
  end;

  reply_t: record
    kind: reply_kind;
    way: way_t;
    parity: parity_t;
    version: version_t;
  end;

  command_rec: record
    stage: command_stage;
    range: array[page_t] of boolean;
    retires: array[page_t] of boolean;
    retired: array[page_t] of version_t;
    changes_descriptor: boolean;
  end;

var
  -- SDRAM contents
  table: array[page_t] of version_t;
  snapshot: array[page_t] of version_t;
  descriptor_version: 0..1;
  descriptor_key: key_t;
  descriptor_groups: 1..GROUPS;
  descriptor_retired: boolean;
  frames: array[page_t] of array[version_t] of frame_state;

  -- host port
  command: array[command_t] of command_rec;
  host_ops: 0..HOST_OPS;

  -- directory
  slot: array[way_t] of slot_t;

  -- walker
  walk: array[group_t] of walk_t;
  cached: boolean;
  cached_version: 0..1;

  -- transports and movers
  entry: array[transport] of array[position_t] of entry_t;
  mover: array[transport] of mover_t;

  -- lookup request channel
  lookup: array[transport] of 0..DEPTH;

  -- receive path closed after a port loss
  lost: array[transport] of boolean;

  draining: boolean;

-- Helpers

function group_of(p: page_t): group_t;
begin
  return p / PAGES;
end;

function index_of(p: page_t): index_t;
begin
  return p % PAGES;
end;

function page_of(g: group_t; i: index_t): page_t;
begin
  return g * PAGES + i;
end;

function find_way(g: group_t): 0..WAYS;
begin
  for w: way_t do
    if slot[w].valid & slot[w].tag = g then return w; end;
  end;
  return WAYS;
end;

function asking(t: transport): boolean;
begin
  for i: position_t do
    if entry[t][i].stage = E_LOOKUP then return true; end;
  end;
  return false;
end;

function holds(e: entry_t; w: way_t; p: parity_t): boolean;
begin
  return e.stage != E_IDLE & e.held & e.way = w & e.parity = p;
end;

function holders(w: way_t; p: parity_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: transport do
    for i: position_t do
      if holds(entry[t][i], w, p) then n := n + 1; end;
    end;
    if mover[t].busy & mover[t].held & mover[t].way = w & mover[t].parity = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function on_tag(w: way_t; p: page_t): boolean;
begin
  return slot[w].valid & slot[w].tag = group_of(p);
end;

function quiescent(): boolean;
begin
  for t: transport do
    for i: position_t do
      if entry[t][i].stage != E_IDLE then return false; end;
    end;
    if mover[t].busy | lookup[t] != DEPTH | lost[t] then
      return false;
    end;
  end;
  for g: group_t do
    if walk[g].stage != W_IDLE then return false; end;
  end;
  for c: command_t do
    if command[c].stage != C_IDLE then return false; end;
  end;
  return true;
end;

function free_position(t: transport): 0..DEPTH;
begin
  for i: position_t do
    if entry[t][i].stage = E_IDLE then return i; end;
  end;
  return DEPTH;
end;

procedure clear_entry(var e: entry_t);
begin
  e.stage := E_IDLE;
  undefine e.page;
  undefine e.key;
  undefine e.paired;
  undefine e.atomic;
  undefine e.held;
  undefine e.woken;
  undefine e.way;
  undefine e.parity;
  undefine e.version;
end;

procedure clear_mover(var m: mover_t);
begin
  m.busy := false;
  undefine m.held;
  undefine m.accessed;
  undefine m.atomic;
  undefine m.phase;
  undefine m.abandoned;
  undefine m.page;
  undefine m.key;
  undefine m.way;
  undefine m.parity;
  undefine m.version;
end;

procedure clear_walk(var k: walk_t);
begin
  k.stage := W_IDLE;
  undefine k.origin;
  undefine k.stale;
  undefine k.barred;
  undefine k.fetched;
  undefine k.aged;
  undefine k.version;
  undefine k.inside;
  undefine k.key;
  undefine k.entry;
end;

procedure clear_command(var c: command_rec);
begin
  c.stage := C_IDLE;
  undefine c.range;
  undefine c.retires;
  undefine c.retired;
  undefine c.changes_descriptor;
end;

-- Drop the head entry and move the rest up
procedure pop_head(t: transport);
begin
  for i: position_t do
    if i < DEPTH - 1 then
      entry[t][i] := entry[t][i + 1];
    end;
  end;
  clear_entry(entry[t][DEPTH - 1]);
end;

-- Directory operations shared by several requesters

procedure start_walk(g: group_t; i: index_t);
begin
  if walk[g].stage = W_IDLE then
    walk[g].stage := W_REQUESTED;
    walk[g].origin := i;
    walk[g].stale := false;
    walk[g].barred := false;
  end;
end;

procedure retry_kept();
begin
  for g: group_t do
    if walk[g].stage = W_KEPT then
      walk[g].stage := W_FILL;
    end;
  end;
end;

procedure prefetch(p: page_t);
var w: 0..WAYS;
begin
  w := find_way(group_of(p));
  if w = WAYS | !slot[w].bits[index_of(p)] then
    start_walk(group_of(p), index_of(p));
  end;
end;

procedure translate(p: page_t; k: key_t; var r: reply_t);
var w: 0..WAYS; i: index_t; gen: parity_t;
begin
  i := index_of(p);
  w := find_way(group_of(p));
  if w != WAYS & slot[w].bits[i] then
    if slot[w].key = k then
      gen := slot[w].generation;
      assert slot[w].count[gen] < MAXCOUNT "use count overflow";
      slot[w].count[gen] := slot[w].count[gen] + 1;
      r.kind := R_HIT;
      r.way := w;
      r.parity := gen;
      r.version := slot[w].frame[i];
    else
      r.kind := R_DENY;
    end;
  else
    start_walk(group_of(p), i);
    r.kind := R_MISS;
  end;
end;

procedure release_count(w: way_t; p: parity_t);
begin
  assert slot[w].count[p] > 0 "use count underflow";
  slot[w].count[p] := slot[w].count[p] - 1;
  retry_kept();
end;

function waits_on(e: entry_t; g: group_t): boolean;
begin
  return e.stage = E_WAITING & group_of(e.page) = g;
end;

function issuable(t: transport): boolean;
begin
  return entry[t][0].stage = E_QUEUED & entry[t][0].held & !mover[t].busy
    & (FIX_R5 | !entry[t][0].paired | entry[t][DEPTH - 1].stage = E_IDLE
       | (entry[t][DEPTH - 1].stage = E_QUEUED & entry[t][DEPTH - 1].held));
end;

procedure issue(t: transport);
begin
  mover[t].busy := true;
  mover[t].held := true;
  mover[t].accessed := false;
  mover[t].atomic := entry[t][0].atomic;
  if entry[t][0].atomic then
    mover[t].phase := A_WAIT;
    mover[t].abandoned := false;
  end;
  mover[t].page := entry[t][0].page;
  mover[t].key := entry[t][0].key;
  mover[t].way := entry[t][0].way;
  mover[t].parity := entry[t][0].parity;
  mover[t].version := entry[t][0].version;
  pop_head(t);
end;

-- Lookup result back to the asking entry
procedure deliver(t: transport; i: position_t; r: reply_t);
begin
  -- A lookup sent before a port loss gets no transfer and gives its count back
  if lost[t] then
    if r.kind = R_HIT then
      release_count(r.way, r.parity);
    end;
    clear_entry(entry[t][i]);
    if i = 0 then
      pop_head(t);
    end;
    return;
  end;

  switch r.kind
  case R_HIT:
    entry[t][i].stage := E_QUEUED;
    entry[t][i].held := true;
    entry[t][i].way := r.way;
    entry[t][i].parity := r.parity;
    entry[t][i].version := r.version;
    if issuable(t) then
      issue(t);
    end;
  case R_MISS:
    entry[t][i].stage := E_WAITING;
  case R_DENY:
    clear_entry(entry[t][i]);
    if i = 0 then
      pop_head(t);
    end;
  end;
end;

-- Wake-up for every entry waiting on a group
procedure wake_up(t: transport; g: group_t; filled: boolean; k: key_t);
var r: reply_t;
begin
  for i: position_t do
    if waits_on(entry[t][i], g) then
      if filled & entry[t][i].key = k & FIX_WAKE then
        -- The fill takes the count for its waiter, so the group cannot be evicted first
        translate(entry[t][i].page, k, r);
        if r.kind != R_HIT then
          error "a woken lookup finds its group evicted";
        end;
        deliver(t, i, r);
      elsif filled & entry[t][i].key = k then
        entry[t][i].stage := E_QUEUED;
        entry[t][i].woken := CHECK_PROGRESS;
      else
        clear_entry(entry[t][i]);
        if i = 0 then
          pop_head(t);
        end;
      end;
    end;
  end;
end;

-- Reset

startstate "reset"
begin
  for p: page_t do
    table[p] := 0;
    undefine snapshot[p];
    for v: version_t do
      frames[p][v] := F_SPARE;
    end;
    frames[p][0] := F_LIVE;
  end;
  descriptor_version := 0;
  descriptor_key := 0;
  descriptor_groups := GROUPS;
  descriptor_retired := false;

  for c: command_t do
    clear_command(command[c]);
  end;
  host_ops := 0;

  for w: way_t do
    slot[w].valid := false;
    undefine slot[w].tag;
    undefine slot[w].key;
    for i: index_t do
      slot[w].bits[i] := false;
      undefine slot[w].frame[i];
    end;
    slot[w].generation := 0;
    slot[w].count[0] := 0;
    slot[w].count[1] := 0;
    slot[w].pending := false;
    undefine slot[w].command;
    undefine slot[w].closed;
  end;

  for g: group_t do
    clear_walk(walk[g]);
  end;
  cached := false;
  undefine cached_version;

  for t: transport do
    for i: position_t do
      clear_entry(entry[t][i]);
    end;
    clear_mover(mover[t]);
    lookup[t] := DEPTH;
    lost[t] := false;
  end;

  draining := false;
end;

-- Pausing traffic lets everything in flight drain, so a hang shows as a deadlock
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

-- Transport header stage

ruleset t: transport; p: page_t; k: key_t; a: boolean do
  rule "request arrives"
    !draining & !lost[t] & free_position(t) < DEPTH & (ALLOW_REVOKE | k = 0)
    & (ALLOW_ATOMICS | !a)
  ==>
  var i: position_t; r: reply_t;
  begin
    i := free_position(t);
    entry[t][i].stage := E_HEADER;
    entry[t][i].page := p;
    entry[t][i].key := k;
    entry[t][i].paired := false;
    entry[t][i].atomic := a;
    entry[t][i].held := false;
    entry[t][i].woken := false;

    -- Without a header-time count the frame end changes nothing but the drop
    if FIX_CASE1 then
      prefetch(p);
      entry[t][i].stage := E_QUEUED;
    else
      translate(p, k, r);
      if r.kind = R_HIT then
        entry[t][i].held := true;
        entry[t][i].way := r.way;
        entry[t][i].parity := r.parity;
        entry[t][i].version := r.version;
      end;
    end;
  end;
end;

ruleset t: transport; p: page_t; q: page_t do
  rule "write with read extension arrives"
    ALLOW_PAIRS & !draining & !lost[t] & entry[t][0].stage = E_IDLE
  ==>
  var r: reply_t;
  begin
    entry[t][0].stage := E_HEADER;
    entry[t][0].page := p;
    entry[t][0].key := 0;
    entry[t][0].paired := true;
    entry[t][0].atomic := false;
    entry[t][0].held := false;
    entry[t][0].woken := false;
    entry[t][DEPTH - 1].stage := E_QUEUED;
    entry[t][DEPTH - 1].page := q;
    entry[t][DEPTH - 1].key := 0;
    entry[t][DEPTH - 1].paired := false;
    entry[t][DEPTH - 1].atomic := false;
    entry[t][DEPTH - 1].held := false;
    entry[t][DEPTH - 1].woken := false;
    if FIX_CASE1 then
      prefetch(p);
      entry[t][0].stage := E_QUEUED;
    else
      translate(p, 0, r);
      if r.kind = R_HIT then
        entry[t][0].held := true;
        entry[t][0].way := r.way;
        entry[t][0].parity := r.parity;
        entry[t][0].version := r.version;
      end;
    end;
  end;
end;

-- A frame that fails its CRC leaves only its prefetch behind
ruleset p: page_t do
  rule "frame fails its CRC"
    FIX_CASE1 & !draining
  ==>
  begin
    prefetch(p);
  end;
end;

-- Trailer CRC at the end of the frame
ruleset t: transport; i: position_t; good: boolean do
  rule "end of frame"
    entry[t][i].stage = E_HEADER
  ==>
  begin
    if good then
      entry[t][i].stage := E_QUEUED;
    else
      if entry[t][i].held then
        release_count(entry[t][i].way, entry[t][i].parity);
      end;
      if entry[t][i].paired then
        clear_entry(entry[t][DEPTH - 1]);
      end;
      clear_entry(entry[t][i]);
      if i = 0 then
        pop_head(t);
      end;
    end;
  end;
end;

-- Transport issue stage

ruleset t: transport do
  rule "head looks up"
    entry[t][0].stage = E_QUEUED & !entry[t][0].held & !asking(t) & !mover[t].busy
    & !lost[t]
  ==>
  begin
    entry[t][0].stage := E_LOOKUP;
    lookup[t] := 0;
  end;

  -- Translate the extension's read together with its write
  rule "extension looks up with its write"
    !FIX_R5 & entry[t][0].stage = E_QUEUED & entry[t][0].held & entry[t][0].paired
    & entry[t][DEPTH - 1].stage = E_QUEUED & !entry[t][DEPTH - 1].held & !asking(t)
  ==>
  begin
    entry[t][DEPTH - 1].stage := E_LOOKUP;
    lookup[t] := DEPTH - 1;
  end;

  rule "head issues"
    issuable(t) & !asking(t)
  ==>
  begin
    issue(t);
  end;
end;

-- Mover

procedure touch(t: transport);
var p: page_t;
begin
  p := mover[t].page;
  if descriptor_retired
     & (mover[t].key != descriptor_key | group_of(p) >= descriptor_groups) then
    error "access by a request that fails its key or bounds check";
  end;
  if frames[p][mover[t].version] = F_FREED then
    error "access to a frame after its invalidation completed";
  end;
end;

procedure give_back(t: transport);
begin
  if mover[t].held then
    release_count(mover[t].way, mover[t].parity);
    mover[t].held := false;
  end;
end;

ruleset t: transport do
  rule "mover touches frame"
    mover[t].busy & !mover[t].atomic & !mover[t].accessed
  ==>
  begin
    touch(t);
    mover[t].accessed := true;
  end;

  -- A release in flight holds its count like the mover, so it is folded in here
  rule "mover completes and releases"
    mover[t].busy & !mover[t].atomic & mover[t].accessed
  ==>
  begin
    give_back(t);
    clear_mover(mover[t]);
  end;

  -- Atomic: one count across the locked read and the unlocking write
  rule "mover issues locked read"
    mover[t].busy & mover[t].atomic & mover[t].phase = A_WAIT
  ==>
  begin
    mover[t].phase := A_READ;
  end;

  rule "locked read answered"
    mover[t].busy & mover[t].atomic & mover[t].phase = A_READ
  ==>
  begin
    touch(t);
    if mover[t].abandoned then
      clear_mover(mover[t]);
    else
      mover[t].phase := A_WRITE;
      if !FIX_ATOMIC_HOLD then
        give_back(t);
      end;
    end;
  end;

  rule "unlocking write answered"
    mover[t].busy & mover[t].atomic & mover[t].phase = A_WRITE
  ==>
  begin
    touch(t);
    give_back(t);
    clear_mover(mover[t]);
  end;
end;

-- Channel reset answers the outstanding access with an error
ruleset t: transport; landed: boolean do
  rule "channel reset"
    ALLOW_CHANNEL_RESET & mover[t].busy
    & (mover[t].atomic -> mover[t].phase != A_WAIT)
    & (!mover[t].atomic -> !mover[t].accessed)
    & (landed -> mover[t].atomic & mover[t].phase = A_WRITE)
  ==>
  begin
    -- The unlocking write may have been served before the error answer
    if landed then
      touch(t);
    end;
    give_back(t);
    clear_mover(mover[t]);
  end;
end;

-- Port loss

ruleset t: transport do
  rule "port lost"
    ALLOW_PORT_LOSS & !lost[t]
  ==>
  var kept: array[position_t] of entry_t; n: 0..DEPTH; asked: 0..DEPTH;
  begin
    lost[t] := true;

    -- Discard requests not yet issued, except a lookup already sent
    n := 0;
    asked := DEPTH;
    for i: position_t do
      kept[i] := entry[t][i];
      clear_entry(entry[t][i]);
    end;
    for i: position_t do
      if kept[i].stage = E_LOOKUP then
        entry[t][n] := kept[i];
        asked := n;
        n := n + 1;
      elsif kept[i].stage != E_IDLE & kept[i].held then
        release_count(kept[i].way, kept[i].parity);
      end;
    end;
    if lookup[t] != DEPTH then
      lookup[t] := asked;
    end;

    -- An atomic whose locked read is out runs to its unlocking write
    if mover[t].busy & mover[t].atomic then
      if mover[t].phase = A_WAIT then
        give_back(t);
        clear_mover(mover[t]);
      elsif !FIX_ATOMIC_LOSS then
        give_back(t);
        mover[t].abandoned := true;
      end;
    end;
  end;

  rule "port reopens"
    lost[t] & !mover[t].busy & lookup[t] = DEPTH
    & forall i: position_t do entry[t][i].stage = E_IDLE endforall
  ==>
  begin
    lost[t] := false;
  end;
end;

-- Directory operations

ruleset t: transport do
  rule "directory lookup"
    lookup[t] != DEPTH
  ==>
  var i: position_t; r: reply_t;
  begin
    i := lookup[t];
    if entry[t][i].stage != E_LOOKUP then
      error "lookup for an entry that did not ask";
    end;
    if entry[t][i].woken & find_way(group_of(entry[t][i].page)) = WAYS then
      error "a woken lookup finds its group evicted";
    end;
    entry[t][i].woken := false;
    translate(entry[t][i].page, entry[t][i].key, r);
    deliver(t, i, r);
    lookup[t] := DEPTH;
  end;
end;

ruleset g: group_t do
  rule "directory fill"
    walk[g].stage = W_FILL
  ==>
  var w: 0..WAYS; p: page_t; k: key_t;
  begin
    if walk[g].stale then
      -- Drop the stale fill whole and walk again for anyone still waiting
      clear_walk(walk[g]);
      for t: transport do
        for i: position_t do
          if waits_on(entry[t][i], g) then
            start_walk(g, index_of(entry[t][i].page));
          end;
        end;
      end;

    elsif !walk[g].inside then
      clear_walk(walk[g]);
      for t: transport do
        wake_up(t, g, false, 0);
      end;

    else
      -- Take the way that holds the tag, else a replaceable way
      w := find_way(g);
      if w = WAYS then
        for v: way_t do
          if w = WAYS & (!slot[v].valid | !FIX_R1
             | (slot[v].count[0] = 0 & slot[v].count[1] = 0 & !slot[v].pending)) then
            w := v;
          end;
        end;
      end;

      if w = WAYS then
        walk[g].stage := W_KEPT;
      else
        if !walk[g].aged then
          for i: index_t do
            p := page_of(g, i);
            if frames[p][walk[g].entry[i]] = F_CLEARED
               | frames[p][walk[g].entry[i]] = F_FREED then
              error "fill sets a bit that an invalidation cleared";
            end;
          end;
        end;

        if !(slot[w].valid & slot[w].tag = g) then
          slot[w].count[0] := 0;
          slot[w].count[1] := 0;
          slot[w].pending := false;
          undefine slot[w].command;
          undefine slot[w].closed;
        end;
        slot[w].valid := true;
        slot[w].tag := g;
        slot[w].key := walk[g].key;
        for i: index_t do
          slot[w].bits[i] := true;
          slot[w].frame[i] := walk[g].entry[i];
        end;

        k := walk[g].key;
        clear_walk(walk[g]);
        for t: transport do
          wake_up(t, g, true, k);
        end;
      end;
    end;
  end;
end;

-- First operation of an invalidation
ruleset c: command_t do
  rule "directory invalidates"
    command[c].stage = C_SENT
    & forall w: way_t do
        !(FIX_SECOND_INVALIDATION & slot[w].valid & slot[w].pending
          & exists i: index_t do command[c].range[page_of(slot[w].tag, i)] endexists)
      endforall
  ==>
  var overlap: boolean; touched: boolean;
  begin
    for w: way_t do
      if slot[w].valid then
        touched := false;
        for i: index_t do
          if command[c].range[page_of(slot[w].tag, i)] then
            touched := true;
            slot[w].bits[i] := false;
            undefine slot[w].frame[i];
          end;
        end;
        if touched then
          slot[w].pending := true;
          slot[w].command := c;
          slot[w].closed := slot[w].generation;
          slot[w].generation := 1 - slot[w].generation;
        end;
      end;
    end;

    -- Mark walks in flight, kept fills included
    for g: group_t do
      if walk[g].stage != W_IDLE & (FIX_KEPT_STALE | walk[g].stage != W_KEPT) then
        if FIX_R3 then
          overlap := exists i: index_t do command[c].range[page_of(g, i)] endexists;
        else
          overlap := command[c].range[page_of(g, walk[g].origin)];
        end;
        if !FIX_R2 & find_way(g) = WAYS then
          overlap := false;
        end;
        -- The descriptor is cached at the list read, so later stages need no bar
        if walk[g].stage = W_REQUESTED | walk[g].stage = W_DESCRIPTOR then
          if FIX_CASE2 | (FIX_R4 & overlap) then
            walk[g].barred := true;
          end;
        end;
        if overlap then
          walk[g].stale := true;
        end;
      end;
    end;

    if FIX_R4 then
      cached := false;
      undefine cached_version;
    end;

    for p: page_t do
      if command[c].retires[p] then
        frames[p][command[c].retired[p]] := F_CLEARED;
      end;
    end;
    command[c].stage := C_PENDING;
  end;

  -- Completion once the closed generation drains
  rule "directory completes invalidation"
    command[c].stage = C_PENDING
    & forall w: way_t do
        !(slot[w].pending & slot[w].command = c) | slot[w].count[slot[w].closed] = 0
      endforall
  ==>
  begin
    for w: way_t do
      if slot[w].pending & slot[w].command = c then
        slot[w].pending := false;
        undefine slot[w].command;
        undefine slot[w].closed;
        if FIX_CASE5 then
          retry_kept();
        end;
      end;
    end;
    for p: page_t do
      if command[c].retires[p] then
        frames[p][command[c].retired[p]] := F_FREED;
      end;
    end;
    if command[c].changes_descriptor then
      descriptor_retired := true;
    end;
    clear_command(command[c]);
  end;
end;

-- Double-bit frame error clears the bit and starts a refetch
ruleset w: way_t; i: index_t do
  rule "double-bit error"
    ALLOW_ECC & !draining & slot[w].valid & slot[w].bits[i]
  ==>
  begin
    slot[w].bits[i] := false;
    undefine slot[w].frame[i];
    start_walk(slot[w].tag, i);
  end;
end;

-- Walker

-- Page-list read, through the descriptor the walk holds
procedure read_list(g: group_t);
begin
  if walk[g].version = descriptor_version then
    walk[g].key := descriptor_key;
    walk[g].inside := g < descriptor_groups;
    if walk[g].inside then
      for i: index_t do
        walk[g].entry[i] := table[page_of(g, i)];
      end;
    end;
  else
    walk[g].key := 0;
    walk[g].inside := true;
    for i: index_t do
      walk[g].entry[i] := snapshot[page_of(g, i)];
    end;
  end;

  -- Cache a fetched descriptor unless an invalidation barred it
  if walk[g].fetched & !walk[g].barred then
    cached := true;
    cached_version := walk[g].version;
  end;
  undefine walk[g].version;
  undefine walk[g].fetched;
  undefine walk[g].barred;
  walk[g].stage := W_FILL;
end;

ruleset g: group_t do
  rule "walker reads descriptor"
    walk[g].stage = W_REQUESTED
  ==>
  begin
    if cached then
      walk[g].version := cached_version;
      walk[g].fetched := false;
      walk[g].aged := cached_version != descriptor_version;
    else
      walk[g].version := descriptor_version;
      walk[g].fetched := true;
      walk[g].aged := false;
    end;
    walk[g].stage := W_DESCRIPTOR;

    -- Fold the list read in when no descriptor can change
    if !ALLOW_REVOKE & !ALLOW_SHRINK then
      read_list(g);
    end;
  end;

  rule "walker reads page list"
    walk[g].stage = W_DESCRIPTOR
  ==>
  begin
    read_list(g);
  end;
end;

-- Host: table update first, then the fenced invalidation

function host_ready(c: command_t): boolean;
begin
  return !draining & host_ops < HOST_OPS & command[c].stage = C_IDLE
    & forall d: command_t do command[d].stage != C_SENT endforall;
end;

ruleset p: page_t; c: command_t do
  rule "host remaps a page"
    ALLOW_REMAP & host_ready(c) & table[p] < VERSIONS - 1
    & group_of(p) < descriptor_groups
  ==>
  begin
    for q: page_t do
      command[c].range[q] := q = p;
      command[c].retires[q] := q = p;
    end;
    command[c].retired[p] := table[p];
    command[c].changes_descriptor := false;
    frames[p][table[p]] := F_UNMAPPED;
    table[p] := table[p] + 1;
    frames[p][table[p]] := F_LIVE;
    command[c].stage := C_SENT;
    host_ops := host_ops + 1;
  end;
end;

ruleset c: command_t do
  rule "host revokes the region"
    ALLOW_REVOKE & host_ready(c) & descriptor_version = 0
    & forall q: page_t do table[q] < VERSIONS - 1 endforall
  ==>
  begin
    for q: page_t do
      snapshot[q] := table[q];
      command[c].range[q] := true;
      command[c].retires[q] := true;
      command[c].retired[q] := table[q];
      frames[q][table[q]] := F_UNMAPPED;
      table[q] := table[q] + 1;
      frames[q][table[q]] := F_LIVE;
    end;
    command[c].changes_descriptor := true;
    descriptor_version := 1;
    descriptor_key := 1;
    command[c].stage := C_SENT;
    host_ops := host_ops + 1;
  end;

  rule "host shrinks the region"
    ALLOW_SHRINK & host_ready(c) & descriptor_version = 0 & GROUPS > 1
  ==>
  begin
    for q: page_t do
      snapshot[q] := table[q];
      command[c].range[q] := group_of(q) = GROUPS - 1;
      command[c].retires[q] := group_of(q) = GROUPS - 1;
      if group_of(q) = GROUPS - 1 then
        command[c].retired[q] := table[q];
        frames[q][table[q]] := F_UNMAPPED;
      end;
    end;
    command[c].changes_descriptor := true;
    descriptor_version := 1;
    descriptor_groups := GROUPS - 1;
    command[c].stage := C_SENT;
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
    (!mover[t].busy | !mover[t].held | on_tag(mover[t].way, mover[t].page))
    & forall i: position_t do
        entry[t][i].stage = E_IDLE | !entry[t][i].held
        | on_tag(entry[t][i].way, entry[t][i].page)
      endforall
  endforall;

invariant "counts are zero at quiescence"
  !quiescent() | forall w: way_t do slot[w].count[0] = 0 & slot[w].count[1] = 0 endforall;

-- Reachability of the situations the checks are about

cover "a fill is kept"
  GROUPS <= WAYS | exists g: group_t do walk[g].stage = W_KEPT endexists;

cover "a stale walk is in flight"
  exists g: group_t do walk[g].stage != W_IDLE & walk[g].stale endexists;

cover "an invalidation waits for a count"
  exists w: way_t do slot[w].pending & slot[w].count[slot[w].closed] > 0 endexists;

cover "two generations hold counts"
  TRANSPORTS = 1
  | exists w: way_t do slot[w].count[0] > 0 & slot[w].count[1] > 0 endexists;

cover "a second invalidation waits"
  HOST_OPS < 2
  | exists c: command_t do command[c].stage = C_SENT
      & exists w: way_t do slot[w].valid & slot[w].pending
          & exists i: index_t do command[c].range[page_of(slot[w].tag, i)] endexists
        endexists
    endexists;

cover "an old descriptor is still cached"
  (!ALLOW_REVOKE & !ALLOW_SHRINK) | (cached & cached_version != descriptor_version);

cover "a waiting lookup behind a held count"
  TRANSPORTS = 1
  | exists t: transport do
    mover[t].busy & exists u: transport do
      exists i: position_t do entry[u][i].stage = E_WAITING endexists
    endexists
  endexists;

cover "an invalidation waits for an atomic's count"
  !ALLOW_ATOMICS
  | exists t: transport do
      mover[t].busy & mover[t].atomic & mover[t].phase = A_WRITE & mover[t].held
      & slot[mover[t].way].pending & slot[mover[t].way].closed = mover[t].parity
    endexists;

cover "an atomic runs on after its port is lost"
  !ALLOW_ATOMICS | !ALLOW_PORT_LOSS
  | exists t: transport do
      lost[t] & mover[t].busy & mover[t].atomic & mover[t].phase = A_WRITE
    endexists;

liveness "quiescence is reachable"
  !CHECK_LIVENESS | quiescent();
