-- Atomic replay message model

-- Fixes, each removed by its own variant
const
  FIX_SAVE_AFTER_WRITE: true;
  FIX_IN_FLIGHT_FIRST: true;
  FIX_SWEEP_DISCARD: true;
  FIX_WRITE_DISCARD: true;
  FIX_WRITE_SILENCES: true;
  FIX_WRITE_CLEARS: true;

-- Configuration, set per run by model/run_models.sh
const
  PSNS: 4;
  WORDS: 3;
  WIRE: 2;
  QUEUE: 2;
  ALLOW_WRITES: true;
  ALLOW_CMP_SWAP: false;
  ALLOW_REQUEST_LOSS: true;
  ALLOW_CHANNEL_RESET: true;
  ALLOW_PORT_LOSS: true;
  ALLOW_QP_WRITE: true;

type
  psn_t: 0..PSNS-1;
  word_t: 0..WORDS-1;
  wire_index: 0..WIRE-1;
  wire_count: 0..WIRE;
  queue_index: 0..QUEUE-1;
  queue_count: 0..QUEUE;

  kind_t: enum { K_FETCH_ADD, K_CMP_SWAP, K_WRITE };
  response_kind: enum { R_ACK, R_ATOMIC_ACK, R_NAK_SEQUENCE, R_NAK_CHANNEL };
  requester_state: enum { Q_IDLE, Q_WAITING, Q_FAILED };
  qp_state: enum { QP_READY, QP_ERROR };
  stage_t: enum { S_QUEUED, S_READ, S_WRITE };
  outcome_t: enum { O_NONE, O_PENDING, O_DONE, O_FAILED };

  request_t: record
    kind: kind_t;
    psn: psn_t;
    compare: word_t;
    swap: word_t;
  end;

  response_t: record
    kind: response_kind;
    psn: psn_t;
    word: word_t;
    replay: boolean;
  end;

  -- A silent command sends no response and an unsaved one writes no entry.
  -- stale is for the checks only and marks a command from before the last QP_WRITE.
  command_t: record
    kind: kind_t;
    psn: psn_t;
    compare: word_t;
    swap: word_t;
    stage: stage_t;
    found: word_t;
    silent: boolean;
    unsaved: boolean;
    stale: boolean;
  end;

var
  -- requester
  requester: requester_state;
  next_psn: psn_t;
  pending: request_t;

  -- wires, oldest frame first
  requests: array[wire_index] of request_t;
  request_count: wire_count;
  responses: array[wire_index] of response_t;
  response_count: wire_count;

  -- transport context of the queue pair
  state: qp_state;
  expected: psn_t;
  in_flight: boolean;
  saved_valid: boolean;
  saved_psn: psn_t;
  saved_word: word_t;
  closed: boolean;

  -- committed atomics in issue order, the head in the mover
  queue: array[queue_index] of command_t;
  queue_length: queue_count;

  -- memory word
  memory: word_t;

  -- what each PSN of the current connection did
  sent_kind: array[psn_t] of kind_t;
  outcome: array[psn_t] of outcome_t;
  executed: array[psn_t] of boolean;
  found: array[psn_t] of word_t;

-- Helpers

function is_atomic(k: kind_t): boolean;
begin
  return k = K_FETCH_ADD | k = K_CMP_SWAP;
end;

function distance(a: psn_t; b: psn_t): psn_t;
begin
  return (a + PSNS - b) % PSNS;
end;

function in_window(psn: psn_t; reference: psn_t): boolean;
begin
  return distance(reference, psn) >= 1 & distance(reference, psn) <= PSNS / 2;
end;

function apply(c: command_t; w: word_t): word_t;
begin
  if c.kind = K_FETCH_ADD then
    return (w + 1) % WORDS;
  elsif w = c.compare then
    return c.swap;
  else
    return w;
  end;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
end;

procedure send_response(k: response_kind; psn: psn_t; w: word_t; replay: boolean);
begin
  -- A full wire loses the frame, like any other loss on the response path
  if response_count < WIRE then
    responses[response_count].kind := k;
    responses[response_count].psn := psn;
    if k = R_ATOMIC_ACK then
      responses[response_count].word := w;
      responses[response_count].replay := replay;
    end;
    response_count := response_count + 1;
  end;
end;

procedure pop_request();
begin
  for i: wire_index do
    if i < WIRE - 1 then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[WIRE - 1];
  request_count := request_count - 1;
end;

procedure pop_response();
begin
  for i: wire_index do
    if i < WIRE - 1 then
      responses[i] := responses[i + 1];
    end;
  end;
  undefine responses[WIRE - 1];
  response_count := response_count - 1;
end;

procedure pop_command();
begin
  for i: queue_index do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queue_length := queue_length - 1;
end;

procedure forget_connection();
begin
  for p: psn_t do
    undefine sent_kind[p];
    outcome[p] := O_NONE;
    executed[p] := false;
    undefine found[p];
  end;
end;

-- The unlocking write of the head reaches memory
procedure write_memory();
begin
  if !queue[0].stale then
    if executed[queue[0].psn] then
      error "an atomic executed twice for one PSN";
    end;
    executed[queue[0].psn] := true;
  end;
  memory := apply(queue[0], queue[0].found);
end;

-- Mover done of the head atomic
procedure done(failed: boolean);
var c: command_t;
begin
  c := queue[0];
  pop_command();
  in_flight := false;

  if !c.stale then
    if failed then
      outcome[c.psn] := O_FAILED;
    else
      outcome[c.psn] := O_DONE;
    end;
  end;

  if !failed & !c.unsaved & FIX_SAVE_AFTER_WRITE then
    saved_valid := true;
    saved_psn := c.psn;
    saved_word := c.found;
  end;

  if !c.silent then
    if failed then
      send_response(R_NAK_CHANNEL, c.psn, 0, false);
      state := QP_ERROR;
    else
      send_response(R_ATOMIC_ACK, c.psn, c.found, false);
    end;
  end;
end;

-- Reset

startstate "reset"
begin
  requester := Q_IDLE;
  next_psn := 0;
  undefine pending;

  undefine requests;
  request_count := 0;
  undefine responses;
  response_count := 0;

  state := QP_READY;
  expected := 0;
  in_flight := false;
  saved_valid := false;
  undefine saved_psn;
  undefine saved_word;
  closed := false;

  undefine queue;
  queue_length := 0;

  memory := 0;
  forget_connection();
end;

-- Requester

ruleset k: kind_t; compare: word_t; swap: word_t do
  rule "requester sends"
    requester = Q_IDLE & request_count < WIRE
    & (k != K_WRITE | ALLOW_WRITES) & (k != K_CMP_SWAP | ALLOW_CMP_SWAP)
    & (k = K_CMP_SWAP | (compare = 0 & swap = 0))
  ==>
  begin
    pending.kind := k;
    pending.psn := next_psn;
    if k = K_CMP_SWAP then
      pending.compare := compare;
      pending.swap := swap;
    end;
    requests[request_count] := pending;
    request_count := request_count + 1;
    requester := Q_WAITING;

    -- Start the record of this use of the PSN
    sent_kind[next_psn] := k;
    outcome[next_psn] := O_NONE;
    executed[next_psn] := false;
    undefine found[next_psn];
  end;
end;

rule "requester retransmits"
  requester = Q_WAITING & request_count < WIRE
==>
begin
  requests[request_count] := pending;
  request_count := request_count + 1;
end;

rule "requester takes a response"
  response_count > 0
==>
var r: response_t; mine: boolean; older: boolean;
begin
  r := responses[0];
  pop_response();
  mine := requester = Q_WAITING & r.psn = pending.psn;
  older := in_window(r.psn, next_psn) & !mine;

  switch r.kind
  case R_ATOMIC_ACK:
    if isundefined(sent_kind[r.psn]) | !is_atomic(sent_kind[r.psn]) then
      error "ATOMIC_ACK for a PSN that carried no atomic";
    end;
    if outcome[r.psn] != O_DONE then
      error "ATOMIC_ACK for an atomic that did not complete";
    end;
    if r.word != found[r.psn] then
      error "ATOMIC_ACK word differs from the word its execution found";
    end;
    if mine then
      requester := Q_IDLE;
      next_psn := (next_psn + 1) % PSNS;
      undefine pending;
    elsif !older then
      error "unexpected ATOMIC_ACK";
    end;

  case R_ACK:
    if isundefined(sent_kind[r.psn]) | sent_kind[r.psn] != K_WRITE then
      error "ACK for a PSN that carried no write";
    end;
    if mine then
      requester := Q_IDLE;
      next_psn := (next_psn + 1) % PSNS;
      undefine pending;
    elsif !older then
      error "unexpected ACK";
    end;

  case R_NAK_CHANNEL:
    if mine & is_atomic(pending.kind) then
      requester := Q_FAILED;
    else
      error "unexpected NAK 0x04";
    end;

  case R_NAK_SEQUENCE:
    error "unexpected sequence NAK";
  end;
end;

-- Wires

rule "request frame lost"
  ALLOW_REQUEST_LOSS & request_count > 0
==>
begin
  pop_request();
end;

rule "response frame lost"
  response_count > 0
==>
begin
  pop_response();
end;

-- Transport

function can_take(): boolean;
begin
  -- An in-order atomic needs room in the issue order, everything else is taken at once
  return request_count > 0
    & (closed | state = QP_ERROR | queue_length < QUEUE
       | !is_atomic(requests[0].kind) | requests[0].psn != expected);
end;

rule "transport takes a request"
  can_take()
==>
var r: request_t; d: psn_t;
begin
  r := requests[0];
  pop_request();

  if closed | state = QP_ERROR then
    return;
  end;

  d := distance(r.psn, expected);

  if d = 0 then
    expected := (expected + 1) % PSNS;
    if r.kind = K_WRITE then
      send_response(R_ACK, r.psn, 0, false);
    else
      -- Commit and mark the atomic in flight
      in_flight := true;
      queue[queue_length].kind := r.kind;
      queue[queue_length].psn := r.psn;
      if r.kind = K_CMP_SWAP then
        queue[queue_length].compare := r.compare;
        queue[queue_length].swap := r.swap;
      end;
      queue[queue_length].stage := S_QUEUED;
      queue[queue_length].silent := false;
      queue[queue_length].unsaved := false;
      queue[queue_length].stale := false;
      queue_length := queue_length + 1;
      outcome[r.psn] := O_PENDING;
    end;

  elsif d < PSNS / 2 then
    send_response(R_NAK_SEQUENCE, r.psn, 0, false);

  elsif r.kind = K_WRITE then
    send_response(R_ACK, r.psn, 0, false);

  -- Duplicate atomic
  elsif FIX_IN_FLIGHT_FIRST & in_flight then
    return;
  elsif saved_valid & saved_psn = r.psn then
    send_response(R_ATOMIC_ACK, r.psn, saved_word, true);
  end;
end;

-- Mover and channel

rule "mover issues locked read"
  queue_length > 0 & queue[0].stage = S_QUEUED
==>
begin
  queue[0].stage := S_READ;
end;

rule "locked read answered"
  queue_length > 0 & queue[0].stage = S_READ
==>
begin
  queue[0].found := memory;
  queue[0].stage := S_WRITE;
  if !queue[0].stale then
    found[queue[0].psn] := memory;
  end;

  -- Saving here ends the in-flight mark before the write is answered
  if !FIX_SAVE_AFTER_WRITE & !queue[0].unsaved then
    saved_valid := true;
    saved_psn := queue[0].psn;
    saved_word := memory;
    in_flight := false;
  end;
end;

rule "unlocking write answered"
  queue_length > 0 & queue[0].stage = S_WRITE
==>
begin
  write_memory();
  done(false);
end;

-- The channel clears its lock and answers the outstanding access with an error
ruleset landed: boolean do
  rule "channel reset"
    ALLOW_CHANNEL_RESET & queue_length > 0 & queue[0].stage != S_QUEUED
    & (landed -> queue[0].stage = S_WRITE)
  ==>
  begin
    if landed then
      write_memory();
    end;
    done(true);
  end;
end;

-- Port loss and host

rule "port lost"
  ALLOW_PORT_LOSS & !closed
==>
var issued: boolean;
begin
  closed := true;
  state := QP_ERROR;
  saved_valid := false;
  undefine saved_psn;
  undefine saved_word;

  -- Drop atomics whose locked read has not been issued
  issued := queue_length > 0 & queue[0].stage != S_QUEUED;
  while queue_length > 0 & queue[queue_length - 1].stage = S_QUEUED do
    if !queue[queue_length - 1].stale then
      outcome[queue[queue_length - 1].psn] := O_FAILED;
    end;
    undefine queue[queue_length - 1];
    queue_length := queue_length - 1;
  end;
  if !issued then
    in_flight := false;
  end;

  -- The issued one runs to its unlocking write without a response
  if issued then
    queue[0].silent := true;
    if FIX_SWEEP_DISCARD then
      queue[0].unsaved := true;
    end;
  end;
end;

rule "port reopens"
  closed & queue_length = 0
==>
begin
  closed := false;
end;

-- QP_WRITE to READY with a new expected PSN, and the requester reconnects at that PSN
ruleset psn: psn_t do
  rule "host writes the queue pair"
    ALLOW_QP_WRITE
  ==>
  begin
    state := QP_READY;
    expected := psn;
    if FIX_WRITE_CLEARS then
      saved_valid := false;
      undefine saved_psn;
      undefine saved_word;
    end;
    for i: queue_index do
      if i < queue_length then
        queue[i].stale := true;
        if FIX_WRITE_DISCARD then
          queue[i].unsaved := true;
        end;
        if FIX_WRITE_SILENCES then
          queue[i].silent := true;
        end;
      end;
    end;

    -- The old connection has stopped and its frames have drained
    requester := Q_IDLE;
    next_psn := psn;
    undefine pending;
    undefine requests;
    request_count := 0;
    undefine responses;
    response_count := 0;
    forget_connection();
  end;
end;

-- Reachability of the cases the checks are about

cover "a duplicate is answered from the entry"
  exists i: wire_index do
    i < response_count & responses[i].kind = R_ATOMIC_ACK & responses[i].replay
  endexists;

cover "an unlocking write is outstanding for a lost port"
  !ALLOW_PORT_LOSS | (closed & queue_length > 0 & queue[0].stage = S_WRITE);

cover "an atomic from before a QP_WRITE is still in flight"
  !ALLOW_QP_WRITE | (queue_length > 0 & queue[0].stale & queue[0].stage = S_WRITE);

cover "the entry holds the PSN of the atomic in flight"
  !ALLOW_WRITES
  | (saved_valid & queue_length > 0 & !queue[0].stale & queue[0].psn = saved_psn);

cover "a requester fails on NAK 0x04"
  !ALLOW_CHANNEL_RESET | requester = Q_FAILED;
