-- SIZES
const
  SLOTS:    1;    -- window
  EPOCHS:   4;
  PSNS:     4;    -- SLOTS * EPOCHS, epoch = the two PSN bits above the slot index
  HANDLES:  1;    -- per ring
  NO_HANDLE: HANDLES;
  CHANNEL:  1;    -- events in flight per inbound plane
  PARKED:   2;    -- miss buffer
  UNACKED:  2;    -- packets an engine keeps unacknowledged, never more than the window
  OUTSTANDING: 3; -- and over both connections

  -- Parts of the protocol, each run switches some off to complete
  LINK_LOSS:  true;
  EVICTION:   true;
  BANK_QUEUE: true;    -- an op can wait between steering and its bank commit
  PINS_QUEUE: true;    -- a checked request can wait before the pins
  SILENCE:    true;
  EARLY:      true;
  BACKSTOP:   true;
  PROGRESS:   true;    -- the proof after the search, slow beyond a million states

type
  conn_t:   scalarset(2);
  plane_t:  scalarset(2);   -- also names the link, the ring and the path
  psn_t:    0..PSNS-1;
  slot_t:   0..SLOTS-1;
  epoch_t:  0..EPOCHS-1;
  handle_t: 0..HANDLES-1;
  stamp_t:  0..HANDLES;    -- a handle or NO_HANDLE

  slot_state_t: enum { ST_FREE, ST_OUTSTANDING, ST_REWOUND, ST_ACKED };

  slot_word_t: record
    state:  slot_state_t;
    epoch:  epoch_t;
    path:   plane_t;
    ring:   plane_t;
    handle: stamp_t;
  end;

  kind_t: enum { MSG_SEND, MSG_RESEND, MSG_ACK, MSG_REWIND, MSG_CHECK };

  -- A rewind names its old handle, takes its new one in steering, and is carried by a link. An
  -- early rewind that found no other ring with room takes the position its release frees.
  message_t: record
    kind:       kind_t;
    conn:       conn_t;
    psn:        psn_t;
    link:       plane_t;    -- arrival link of an event, carrying link of a rewind
    ring:       plane_t;    -- handle stamped on a send, new handle of a rewind or check
    handle:     stamp_t;
    old_ring:   plane_t;    -- rewind only, also the path of a whole-path rewind
    old_handle: handle_t;
    whole:      boolean;
    handoff:    boolean;
  end;

  channel_t: record
    count: 0..CHANNEL;
    entry: array[0..CHANNEL-1] of message_t;
  end;

  ring_entry_t: record
    live:    boolean;
    rewound: boolean;   -- taken by a rewind, so a request may name it
    conn:    conn_t;
    psn:     psn_t;
  end;

  ring_t: record
    head:  handle_t;
    tail:  handle_t;
    span:  0..HANDLES;
    entry: array[handle_t] of ring_entry_t;
  end;

  rings_t: array[plane_t] of ring_t;

  line_t: record
    valid:   boolean;   -- allocated since reset
    mapped:  boolean;   -- in steering's map
    behind:  boolean;   -- parked-behind
    conn:    conn_t;
    pending: boolean;
    slot:    array[slot_t] of slot_word_t;
  end;

  evict_phase_t: enum { EV_IDLE, EV_REMOVED, EV_MOVING };

  evict_t: record
    phase: evict_phase_t;
    out:   conn_t;
    into:  conn_t;
    slot:  0..SLOTS;    -- slots below it hold the new connection's words
  end;

  request_t: record
    valid:  boolean;
    conn:   conn_t;
    psn:    psn_t;
    ring:   plane_t;
    handle: handle_t;
  end;

  checked_t: record
    valid: boolean;
    conn:  conn_t;
    psn:   psn_t;
  end;

  packet_t: enum { PK_OUT, PK_ACKED };

  engine_t: record
    next:   psn_t;
    packet: array[slot_t] of packet_t;   -- defined for PSNs in [edge, next)
  end;

var
  inbound:  array[plane_t] of channel_t;
  held:     array[plane_t] of message_t;   -- send waiting for room, kind undefined when empty
  down:     array[plane_t] of boolean;
  early:    array[plane_t] of boolean;     -- early rewind in flight
  credit:   array[plane_t] of boolean;     -- rewind or request in flight on the link
  bankq:    message_t;                     -- op for the line between steering and its commit
  bank_busy: boolean;
  parked:   0..PARKED;
  missbuf:  array[0..PARKED-1] of message_t;
  edge:     array[conn_t] of psn_t;        -- context, always on chip
  demand:   array[conn_t] of boolean;
  line:     line_t;
  evict:    evict_t;
  sram:     array[conn_t] of array[slot_t] of slot_word_t;   -- undefined where the line owns the word
  ring:     rings_t;
  request:  array[plane_t] of request_t;   -- by carrying link, before the check
  checked:  array[plane_t] of checked_t;   -- by transmit link, after the check
  engine:   array[conn_t] of engine_t;

-- PSN ARITHMETIC
function slot_of(p: psn_t): slot_t;
begin
  return p % SLOTS;
end;

function epoch_of(p: psn_t): epoch_t;
begin
  return (p / SLOTS) % EPOCHS;
end;

function ahead(p: psn_t; base: psn_t): psn_t;
begin
  return (p + PSNS - base) % PSNS;
end;

function unacked(c: conn_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !isundefined(engine[c].packet[s]) then
      if engine[c].packet[s] = PK_OUT then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function outstanding(): 0..2 * SLOTS;
var n: 0..2 * SLOTS;
begin
  n := 0;
  for c: conn_t do n := n + unacked(c); end;
  return n;
end;

function sent(c: conn_t; p: psn_t): boolean;
begin
  return ahead(p, edge[c]) < ahead(engine[c].next, edge[c]);
end;

-- OWNERSHIP
function moving(): boolean;
begin
  return evict.phase = EV_MOVING;
end;

function line_owns(c: conn_t; s: slot_t): boolean;
begin
  if moving() then
    return (c = evict.out & s >= evict.slot) | (c = evict.into & s < evict.slot);
  endif;
  return line.valid & line.conn = c;
end;

function owner_word(c: conn_t; s: slot_t): slot_word_t;
begin
  if line_owns(c, s) then return line.slot[s]; endif;
  return sram[c][s];
end;

function cached(c: conn_t): boolean;
begin
  return line.valid & line.mapped & line.conn = c;
end;

function evicting(c: conn_t): boolean;
begin
  return evict.phase != EV_IDLE & evict.out = c;
end;

function filling(c: conn_t): boolean;
begin
  return moving() & evict.into = c;
end;

-- MISS BUFFER
function has_parked(c: conn_t): boolean;
begin
  for i: 0..PARKED-1 do
    if i < parked & missbuf[i].conn = c then return true; endif;
  end;
  return false;
end;

function parked_ack(c: conn_t; p: psn_t): boolean;
begin
  for i: 0..PARKED-1 do
    if i < parked & missbuf[i].kind = MSG_ACK & missbuf[i].conn = c & missbuf[i].psn = p then
      return true;
    endif;
  end;
  return false;
end;

procedure park(m: message_t);
begin
  assert parked < PARKED "miss buffer overflow";
  missbuf[parked] := m;
  parked := parked + 1;
end;

procedure unpark();
begin
  for j: 0..PARKED-2 do
    if j + 1 < parked then missbuf[j] := missbuf[j + 1]; endif;
  end;
  parked := parked - 1;
  undefine missbuf[parked];
end;

-- IN-FLIGHT EVENTS
function is_event(m: message_t): boolean;
begin
  return m.kind != MSG_REWIND & m.kind != MSG_CHECK;
end;

function event_in_flight(c: conn_t; p: psn_t): boolean;
begin
  for k: plane_t do
    for i: 0..CHANNEL-1 do
      if i < inbound[k].count & inbound[k].entry[i].conn = c & inbound[k].entry[i].psn = p then
        return true;
      endif;
    end;
    if !isundefined(held[k].kind) then
      if held[k].conn = c & held[k].psn = p then return true; endif;
    endif;
  end;
  for i: 0..PARKED-1 do
    if i < parked & is_event(missbuf[i]) & missbuf[i].conn = c & missbuf[i].psn = p then
      return true;
    endif;
  end;
  if bank_busy & is_event(bankq) & bankq.conn = c & bankq.psn = p then return true; endif;
  return false;
end;

-- The model wraps PSNs at 4, so an event must not lag the edge by more than two windows or the
-- window check would misread it. The real 24-bit PSN makes this a lag of 2^23 packets.
function lag_ok(c: conn_t; p: psn_t): boolean;
begin
  for k: plane_t do
    for i: 0..CHANNEL-1 do
      if i < inbound[k].count & inbound[k].entry[i].conn = c & ahead(p, inbound[k].entry[i].psn) > 2 * SLOTS - 1 then
        return false;
      endif;
    end;
    if !isundefined(held[k].kind) then
      if held[k].conn = c & ahead(p, held[k].psn) > 2 * SLOTS - 1 then return false; endif;
    endif;
  end;
  for i: 0..PARKED-1 do
    if i < parked & missbuf[i].conn = c & ahead(p, missbuf[i].psn) > 2 * SLOTS - 1 then
      return false;
    endif;
  end;
  if bank_busy & bankq.conn = c & ahead(p, bankq.psn) > 2 * SLOTS - 1 then return false; endif;
  return true;
end;

-- INBOUND CHANNELS
procedure push(k: plane_t; m: message_t);
begin
  assert inbound[k].count < CHANNEL "inbound overflow";
  assert !down[k] "event on a lost link";
  inbound[k].entry[inbound[k].count] := m;
  inbound[k].count := inbound[k].count + 1;
end;

procedure pop(k: plane_t);
begin
  for i: 0..CHANNEL-1 do
    if i + 1 < inbound[k].count then inbound[k].entry[i] := inbound[k].entry[i + 1]; endif;
  end;
  inbound[k].count := inbound[k].count - 1;
  undefine inbound[k].entry[inbound[k].count];
end;

procedure event_message(var m: message_t; kind: kind_t; c: conn_t; p: psn_t; k: plane_t);
begin
  undefine m;
  m.kind := kind;
  m.conn := c;
  m.psn := p;
  m.link := k;
end;

-- HANDLE RINGS
-- A ring takes 590 us to lap at the highest take rate and a request reaches its check far
-- sooner, so a handle that an unchecked request names is never taken again before the check.
function named_by_request(r: plane_t; h: handle_t): boolean;
begin
  return exists k: plane_t do
    request[k].valid & request[k].ring = r & request[k].handle = h
  end;
end;

function room(r: plane_t): boolean;
begin
  return ring[r].span < HANDLES & !named_by_request(r, ring[r].head);
end;

procedure take(r: plane_t; c: conn_t; p: psn_t; rewind: boolean; var h: stamp_t);
begin
  assert ring[r].span < HANDLES "take from a full ring";
  h := ring[r].head;
  assert !ring[r].entry[h].live "handle reused while live";
  ring[r].entry[h].live := true;
  ring[r].entry[h].rewound := rewind;
  ring[r].entry[h].conn := c;
  ring[r].entry[h].psn := p;
  ring[r].head := (h + 1) % HANDLES;
  ring[r].span := ring[r].span + 1;
end;

procedure release(r: plane_t; h: stamp_t);
begin
  if h = NO_HANDLE then return; endif;
  assert ring[r].entry[h].live "release of a handle that is not live";
  ring[r].entry[h].live := false;
  undefine ring[r].entry[h].rewound;
  undefine ring[r].entry[h].conn;
  undefine ring[r].entry[h].psn;
  while ring[r].span > 0 & !ring[r].entry[ring[r].tail].live do
    ring[r].tail := (ring[r].tail + 1) % HANDLES;
    ring[r].span := ring[r].span - 1;
  end;
end;

-- A late resend of the same packet can be stamped with the very handle a queued request names,
-- so the check also wants the handle to have been taken by a rewind.
function handle_matches(r: plane_t; h: handle_t; c: conn_t; p: psn_t): boolean;
begin
  return ring[r].entry[h].live & ring[r].entry[h].rewound &
         ring[r].entry[h].conn = c & slot_of(ring[r].entry[h].psn) = slot_of(p);
end;

-- SLOT DECISIONS
function holds_handle(st: slot_state_t): boolean;
begin
  return st = ST_OUTSTANDING | st = ST_REWOUND;
end;

procedure idle_fields(var w: slot_word_t);
begin
  undefine w.path;
  undefine w.ring;
  undefine w.handle;
end;

function relation(w: slot_word_t; ee: epoch_t): 0..EPOCHS-1;
var rel: 0..EPOCHS-1;
begin
  rel := (w.epoch + EPOCHS - ee) % EPOCHS;
  return rel;
end;

-- Steering stamps a send with its handle before the decision. A send that writes nothing hands
-- the handle back in the same commit, or the ring would never free it.
procedure decide_event(var w: slot_word_t; m: message_t);
var
  ee: epoch_t;
  rel: 0..EPOCHS-1;
  older: boolean;
  same: boolean;
begin
  ee := epoch_of(m.psn);
  if w.state = ST_FREE then
    older := true;
    same := false;
  else
    rel := relation(w, ee);
    assert rel != 2 "slot two epochs away";
    older := rel = 3;
    same := rel = 0;
  endif;

  if m.kind = MSG_ACK then
    if older then
      w.state := ST_ACKED;
      w.epoch := ee;
      idle_fields(w);
    elsif same & holds_handle(w.state) then
      release(w.ring, w.handle);
      w.state := ST_ACKED;
      idle_fields(w);
    endif;
  elsif older | (same & holds_handle(w.state)) then
    if !older then
      release(w.ring, w.handle);
    endif;
    w.state := ST_OUTSTANDING;
    w.epoch := ee;
    w.path := m.link;
    w.ring := m.ring;
    w.handle := m.handle;
  else
    release(m.ring, m.handle);
  endif;
end;

-- Requests wait per carrying link, and the link's credit keeps one in flight.
procedure queue_request(m: message_t; r: plane_t; h: handle_t);
begin
  assert !request[m.link].valid "request queue overflow";
  request[m.link].valid := true;
  request[m.link].conn := m.conn;
  request[m.link].psn := m.psn;
  request[m.link].ring := r;
  request[m.link].handle := h;
end;

procedure return_credit(k: plane_t);
begin
  assert credit[k] "credit returned twice";
  credit[k] := false;
end;

function rewind_acts(w: slot_word_t; m: message_t): boolean;
begin
  if !holds_handle(w.state) | w.handle = NO_HANDLE then return false; endif;
  if w.epoch != epoch_of(m.psn) | w.ring != m.old_ring | w.handle != m.old_handle then
    return false;
  endif;
  return !m.whole | w.path = m.old_ring;
end;

-- Release before take for a hand-off rewind, so it reuses the position it frees.
procedure decide_rewind(var w: slot_word_t; m: message_t);
var
  r: plane_t;
  h: stamp_t;
begin
  if m.handoff then early[m.old_ring] := false; endif;
  if !rewind_acts(w, m) then
    if !m.handoff then release(m.ring, m.handle); endif;
    return_credit(m.link);
    return;
  endif;

  release(w.ring, w.handle);
  if m.handoff then
    r := m.old_ring;
    take(r, m.conn, m.psn, true, h);
  else
    r := m.ring;
    h := m.handle;
  endif;
  w.state := ST_REWOUND;
  w.ring := r;
  w.handle := h;
  queue_request(m, r, h);
end;

-- The backstop acts on a slot that holds no live handle for its PSN, and keeps the new handle.
procedure decide_check(var w: slot_word_t; m: message_t);
var
  ee: epoch_t;
  rel: 0..EPOCHS-1;
  acts: boolean;
begin
  ee := epoch_of(m.psn);
  if w.state = ST_FREE then
    acts := true;
  else
    rel := relation(w, ee);
    assert rel != 2 "slot two epochs away";
    acts := rel = 3 | (rel = 0 & holds_handle(w.state) & w.handle = NO_HANDLE);
  endif;
  if !acts then
    release(m.ring, m.handle);
    return_credit(m.link);
    return;
  endif;

  w.state := ST_REWOUND;
  w.epoch := ee;
  undefine w.path;
  w.ring := m.ring;
  w.handle := m.handle;
  queue_request(m, m.ring, m.handle);
end;

procedure decide(var w: slot_word_t; m: message_t);
begin
  if m.kind = MSG_REWIND then
    decide_rewind(w, m);
  elsif m.kind = MSG_CHECK then
    decide_check(w, m);
  else
    decide_event(w, m);
  endif;
end;

procedure bank_commit(m: message_t);
var
  s: slot_t;
  w: slot_word_t;
begin
  s := slot_of(m.psn);
  assert line_owns(m.conn, s) & !moving() "bank writes a word it does not own";
  w := line.slot[s];
  decide(w, m);
  line.slot[s] := w;
  if m.kind = MSG_ACK then line.pending := true; endif;
end;

-- Events behind the edge are dropped, and a dropped send hands back its handle.
function behind_edge(m: message_t): boolean;
var d: psn_t;
begin
  d := ahead(m.psn, edge[m.conn]);
  if d >= 2 * SLOTS then return true; endif;
  if d >= SLOTS then error "event beyond the window"; endif;
  return false;
end;

procedure drop_event(m: message_t);
begin
  if m.kind != MSG_ACK then release(m.ring, m.handle); endif;
end;

-- SRAM READ-MODIFY-WRITE
-- An ACK of the trailing slot asks for a fill, because only a line can move the window.
procedure sram_commit(m: message_t);
var
  s: slot_t;
  w: slot_word_t;
begin
  s := slot_of(m.psn);
  assert !line_owns(m.conn, s) "SRAM write of a word the line owns";
  assert !isundefined(sram[m.conn][s].state) "SRAM write of a word the line owns";
  if is_event(m) then
    if behind_edge(m) then
      drop_event(m);
      return;
    endif;
  endif;
  w := sram[m.conn][s];
  decide(w, m);
  sram[m.conn][s] := w;
  if m.kind = MSG_ACK & m.psn = edge[m.conn] then demand[m.conn] := true; endif;
end;

-- KNOWN ACKS
function committed_ack(c: conn_t; p: psn_t): boolean;
begin
  if line_owns(c, slot_of(p)) then
    return line.slot[slot_of(p)].state = ST_ACKED & line.slot[slot_of(p)].epoch = epoch_of(p);
  endif;
  return sram[c][slot_of(p)].state = ST_ACKED & sram[c][slot_of(p)].epoch = epoch_of(p);
end;

-- START
startstate
begin
  for k: plane_t do
    inbound[k].count := 0;
    undefine inbound[k].entry;
    undefine held[k];
    down[k] := false;
    early[k] := false;
    credit[k] := false;
    undefine request[k];
    request[k].valid := false;
    undefine checked[k];
    checked[k].valid := false;
  end;
  bank_busy := false;
  undefine bankq;
  parked := 0;
  undefine missbuf;

  for c: conn_t do
    edge[c] := 0;
    demand[c] := false;
    engine[c].next := 0;
    undefine engine[c].packet;
    for s: slot_t do
      undefine sram[c][s];
      sram[c][s].state := ST_FREE;
    end;
  end;

  line.valid := false;
  line.mapped := false;
  line.behind := false;
  undefine line.conn;
  line.pending := false;
  undefine line.slot;
  undefine evict;
  evict.phase := EV_IDLE;

  for r: plane_t do
    ring[r].head := 0;
    ring[r].tail := 0;
    ring[r].span := 0;
    for h: handle_t do
      ring[r].entry[h].live := false;
      undefine ring[r].entry[h].rewound;
      undefine ring[r].entry[h].conn;
      undefine ring[r].entry[h].psn;
    end;
  end;
end;

-- ENGINE
ruleset c: conn_t; k: plane_t do
  rule "engine sends"
    !down[k] & ahead(engine[c].next, edge[c]) < SLOTS & unacked(c) < UNACKED & outstanding() < OUTSTANDING &
    inbound[k].count < CHANNEL & lag_ok(c, engine[c].next)
  ==>
  var m: message_t;
  begin
    event_message(m, MSG_SEND, c, engine[c].next, k);
    push(k, m);
    engine[c].packet[slot_of(engine[c].next)] := PK_OUT;
    engine[c].next := (engine[c].next + 1) % PSNS;
  end;
end;

ruleset c: conn_t; s: slot_t; k: plane_t do
  rule "engine reports an ACK"
    !down[k] & !isundefined(engine[c].packet[s]) & inbound[k].count < CHANNEL &
    engine[c].packet[s] = PK_OUT
  ==>
  var
    m: message_t;
    p: psn_t;
  begin
    p := edge[c];
    while slot_of(p) != s do p := (p + 1) % PSNS; end;
    event_message(m, MSG_ACK, c, p, k);
    push(k, m);
    engine[c].packet[s] := PK_ACKED;
  end;
end;

-- STEERING
-- Only the first connections after reset see a free line, and they take it at once.
procedure allocate(c: conn_t);
begin
  line.valid := true;
  line.mapped := true;
  line.behind := false;
  line.conn := c;
  line.pending := false;
  for s: slot_t do
    line.slot[s] := sram[c][s];
    undefine sram[c][s];
  end;
end;

function goes_to_bank(c: conn_t): boolean;
begin
  return (cached(c) & !line.behind) | !line.valid;
end;

function steering_can_take(m: message_t): boolean;
begin
  if goes_to_bank(m.conn) then return !bank_busy; endif;
  return parked < PARKED;
end;

procedure steer(m: message_t);
begin
  if goes_to_bank(m.conn) then
    if !line.valid then allocate(m.conn); endif;
    assert !has_parked(m.conn) "event overtakes a parked event";
    if behind_edge(m) then
      drop_event(m);
    elsif BANK_QUEUE then
      bankq := m;
      bank_busy := true;
    else
      bank_commit(m);
    endif;
  else
    park(m);
  endif;
end;

function send_waits(k: plane_t): boolean;
begin
  return !isundefined(held[k].kind);
end;

function head_is_send(k: plane_t): boolean;
begin
  return inbound[k].count > 0 & inbound[k].entry[0].kind != MSG_ACK;
end;

ruleset k: plane_t do
  rule "steering takes an ACK"
    inbound[k].count > 0 & inbound[k].entry[0].kind = MSG_ACK &
    !send_waits(k) & steering_can_take(inbound[k].entry[0])
  ==>
  var m: message_t;
  begin
    m := inbound[k].entry[0];
    pop(k);
    undefine m.link;
    steer(m);
  end;

  rule "steering stamps and takes a send"
    head_is_send(k) & !send_waits(k) & room(k) & steering_can_take(inbound[k].entry[0])
  ==>
  var m: message_t;
  begin
    m := inbound[k].entry[0];
    pop(k);
    m.ring := k;
    take(k, m.conn, m.psn, false, m.handle);
    steer(m);
  end;

  rule "send waits for room"
    head_is_send(k) & !send_waits(k) & !room(k)
  ==>
  begin
    held[k] := inbound[k].entry[0];
    pop(k);
  end;

  rule "waiting send takes its handle"
    send_waits(k) & room(k) & steering_can_take(held[k])
  ==>
  var m: message_t;
  begin
    m := held[k];
    undefine held[k];
    early[k] := false;
    m.ring := k;
    take(k, m.conn, m.psn, false, m.handle);
    steer(m);
  end;

  -- A send that has waited its time goes on with NO_HANDLE, so no lane waits for a ring.
  rule "waiting send goes without a handle"
    send_waits(k) & !room(k) &
    steering_can_take(held[k])
  ==>
  var m: message_t;
  begin
    m := held[k];
    undefine held[k];
    m.ring := k;
    m.handle := NO_HANDLE;
    steer(m);
  end;
end;

-- BANK
rule "bank commits"
  bank_busy
==>
begin
  bank_commit(bankq);
  bank_busy := false;
  undefine bankq;
end;

-- REWIND LANE
-- A ring whose link has a send waiting is left to that send, so a freed position goes to it.
function ring_free_for_rewind(r: plane_t): boolean;
begin
  return room(r) & !send_waits(r);
end;

function rewind_ring(m: message_t; var r: plane_t): boolean;
begin
  if !m.handoff & ring_free_for_rewind(m.link) then
    r := m.link;
    return true;
  endif;
  if m.kind = MSG_CHECK then
    for q: plane_t do
      if ring_free_for_rewind(q) then
        r := q;
        return true;
      endif;
    end;
    return false;
  endif;
  for q: plane_t do
    if q != m.old_ring & ring_free_for_rewind(q) then
      r := q;
      return true;
    endif;
  end;
  if !m.handoff & ring_free_for_rewind(m.old_ring) then
    r := m.old_ring;
    return true;
  endif;
  return false;
end;

function rewind_can_go(m: message_t): boolean;
var r: plane_t;
begin
  if credit[m.link] then return false; endif;
  if !m.handoff & !rewind_ring(m, r) then return false; endif;
  if goes_to_bank(m.conn) then return !bank_busy; endif;
  return parked < PARKED;
end;

procedure issue_rewind(m: message_t);
var
  r: plane_t;
  h: stamp_t;
  n: message_t;
begin
  n := m;
  if rewind_ring(n, r) then
    n.handoff := false;
    take(r, n.conn, n.psn, true, h);
    n.ring := r;
    n.handle := h;
  else
    assert n.handoff "rewind without a ring";
    undefine n.ring;
    undefine n.handle;
  endif;
  credit[n.link] := true;
  if goes_to_bank(n.conn) then
    assert !parked_ack(n.conn, n.psn) "rewind overtakes a parked ACK";
    if BANK_QUEUE then
      bankq := n;
      bank_busy := true;
    else
      bank_commit(n);
    endif;
  else
    park(n);
  endif;
end;

function candidate(r: plane_t; h: handle_t; k: plane_t; whole: boolean; handoff: boolean): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := MSG_REWIND;
  m.conn := ring[r].entry[h].conn;
  m.psn := ring[r].entry[h].psn;
  m.link := k;
  m.old_ring := r;
  m.old_handle := h;
  m.whole := whole;
  m.handoff := handoff;
  return m;
end;

-- The candidate's own plane carries it while live.
function carrier_ok(r: plane_t; k: plane_t): boolean;
begin
  return !down[k] & (k = r | down[r]);
end;

-- TIMEOUT MANAGERS
ruleset r: plane_t; k: plane_t do
  rule "oldest handle times out"
    ring[r].span > 0 & carrier_ok(r, k) & rewind_can_go(candidate(r, ring[r].tail, k, false, false))
  ==>
  begin
    issue_rewind(candidate(r, ring[r].tail, k, false, false));
  end;
end;

-- Every live handle of the ring that no rewind took is walked with the silent path's number,
-- so the bank checks the slot's path before it acts.
ruleset r: plane_t; h: handle_t; k: plane_t do
  rule "silent path is walked"
    SILENCE &
    ring[r].entry[h].live & !ring[r].entry[h].rewound & carrier_ok(r, k) &
    rewind_can_go(candidate(r, h, k, true, false))
  ==>
  begin
    issue_rewind(candidate(r, h, k, true, false));
  end;
end;

-- One early rewind at a time for a send that waits for room.
ruleset r: plane_t; k: plane_t do
  rule "full ring rewinds its tail early"
    EARLY &
    send_waits(r) & ring[r].span = HANDLES & !early[r] & carrier_ok(r, k) &
    rewind_can_go(candidate(r, ring[r].tail, k, false, true))
  ==>
  begin
    early[r] := true;
    issue_rewind(candidate(r, ring[r].tail, k, false, true));
  end;
end;

-- LOST LINK
ruleset k: plane_t do
  rule "link is lost"
    LINK_LOSS & forall q: plane_t do !down[q] end
  ==>
  begin
    down[k] := true;
    checked[k].valid := false;
    undefine checked[k].conn;
    undefine checked[k].psn;
  end;
end;

-- CACHE CONTROLLER
-- The line leaves the map at once, so later events of its connection park.
ruleset d: conn_t do
  rule "eviction starts"
    EVICTION & evict.phase = EV_IDLE & line.valid & line.mapped & line.conn != d & demand[d]
  ==>
  begin
    line.mapped := false;
    line.behind := false;
    evict.phase := EV_REMOVED;
    evict.out := line.conn;
    evict.into := d;
    evict.slot := 0;
  end;
end;

-- The scan completes the evict only with no pending bit, so every commit of the old connection
-- is swept into its context before the slots move.
rule "fill starts"
  evict.phase = EV_REMOVED & !bank_busy &
  !line.pending
==>
begin
  evict.phase := EV_MOVING;
  demand[evict.into] := false;
end;

rule "slot moves"
  moving() & evict.slot < SLOTS
==>
var
  s: slot_t;
  w: slot_word_t;
begin
  s := evict.slot;
  assert !isundefined(sram[evict.into][s].state) "fill reads a word the SRAM does not own";
  assert isundefined(sram[evict.out][s].state) "evict overwrites a word the SRAM owns";
  w := line.slot[s];
  line.slot[s] := sram[evict.into][s];
  undefine sram[evict.into][s];
  sram[evict.out][s] := w;
  evict.slot := evict.slot + 1;
end;

-- BACKSTOP
-- The walker checks a trailing slot once the highest PSN sent has reached the edge. In a
-- one-slot window that is a word of the edge's epoch.
function trailing_sent(c: conn_t): boolean;
var w: slot_word_t;
begin
  w := owner_word(c, slot_of(edge[c]));
  return w.state != ST_FREE & w.epoch = epoch_of(edge[c]);
end;

function check_op(c: conn_t; k: plane_t): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := MSG_CHECK;
  m.conn := c;
  m.psn := edge[c];
  m.link := k;
  m.whole := false;
  m.handoff := false;
  return m;
end;

ruleset c: conn_t; k: plane_t do
  rule "trailing slot is checked"
    BACKSTOP & !down[k] & trailing_sent(c) & rewind_can_go(check_op(c, k))
  ==>
  begin
    issue_rewind(check_op(c, k));
  end;
end;

-- The new connection parks behind its own entries until the drain passes them.
rule "line is inserted"
  moving() & evict.slot = SLOTS
==>
begin
  line.conn := evict.into;
  line.mapped := true;
  line.behind := has_parked(evict.into);
  line.pending := true;
  undefine evict;
  evict.phase := EV_IDLE;
end;

-- The drain takes the miss buffer in order. An entry of a connection being evicted or filled
-- waits at the head.
rule "drain applies the oldest parked entry"
  parked > 0 & !evicting(missbuf[0].conn) & !filling(missbuf[0].conn) &
  (!cached(missbuf[0].conn) | !bank_busy)
==>
var m: message_t;
begin
  m := missbuf[0];
  unpark();
  if cached(m.conn) then
    assert line.behind "parked entry of a line that is not parked-behind";
    if is_event(m) & behind_edge(m) then
      drop_event(m);
    else
      bank_commit(m);
    endif;
    if !has_parked(m.conn) then line.behind := false; endif;
  elsif line.valid & line.conn = m.conn & !line.mapped then
    error "drain reached a connection leaving the line";
  else
    sram_commit(m);
  endif;
end;

-- SCHEDULER
-- The check looks at the request's handle just before its transmit link takes it. A request of
-- a lost link moves to the live one.
ruleset k: plane_t; t: plane_t do
  rule "request is checked"
    PINS_QUEUE & request[k].valid & !down[t] & (t = k | down[k]) & !checked[t].valid
  ==>
  begin
    if handle_matches(request[k].ring, request[k].handle, request[k].conn, request[k].psn) then
      assert !committed_ack(request[k].conn, request[k].psn) "acknowledged packet requested";
      checked[t].valid := true;
      checked[t].conn := request[k].conn;
      checked[t].psn := request[k].psn;
    endif;
    undefine request[k];
    request[k].valid := false;
    return_credit(k);
  end;
end;

function request_routed(k: plane_t; t: plane_t): boolean;
begin
  return request[k].valid & !down[t] & (t = k | down[k]);
end;

function request_passes(k: plane_t): boolean;
begin
  return handle_matches(request[k].ring, request[k].handle, request[k].conn, request[k].psn);
end;

procedure retire_request(k: plane_t);
begin
  undefine request[k];
  request[k].valid := false;
  return_credit(k);
end;

function engine_holds(c: conn_t; p: psn_t): boolean;
begin
  return sent(c, p) & engine[c].packet[slot_of(p)] = PK_OUT;
end;

procedure drop_checked(t: plane_t);
begin
  undefine checked[t];
  checked[t].valid := false;
end;

-- An ACK can still commit between the check and the pins, so the engine decides.
ruleset t: plane_t; k: plane_t do
  rule "request reaches the engine, which resends"
    checked[t].valid & engine_holds(checked[t].conn, checked[t].psn) & !down[k] &
    inbound[k].count < CHANNEL
  ==>
  var m: message_t;
  begin
    event_message(m, MSG_RESEND, checked[t].conn, checked[t].psn, k);
    push(k, m);
    drop_checked(t);
  end;
end;

-- Also a request popped during peer XOFF or training.
ruleset t: plane_t do
  rule "request is lost, ignored or discarded"
    checked[t].valid
  ==>
  begin
    drop_checked(t);
  end;
end;

-- Without the queue toward the pins a request that passes its check leaves at once.
ruleset k: plane_t; t: plane_t; e: plane_t do
  rule "request passes its check and the engine resends"
    !PINS_QUEUE & request_routed(k, t) & request_passes(k) &
    engine_holds(request[k].conn, request[k].psn) & !down[e] & inbound[e].count < CHANNEL
  ==>
  var m: message_t;
  begin
    assert !committed_ack(request[k].conn, request[k].psn) "acknowledged packet requested";
    event_message(m, MSG_RESEND, request[k].conn, request[k].psn, e);
    push(e, m);
    retire_request(k);
  end;
end;

ruleset k: plane_t; t: plane_t do
  rule "request passes its check and is lost or ignored"
    !PINS_QUEUE & request_routed(k, t) & request_passes(k)
  ==>
  begin
    assert !committed_ack(request[k].conn, request[k].psn) "acknowledged packet requested";
    retire_request(k);
  end;

  rule "request check discards a dead handle"
    !PINS_QUEUE & request_routed(k, t) & !request_passes(k)
  ==>
  begin
    retire_request(k);
  end;
end;

-- SCAN
function back(p: psn_t): psn_t;
begin
  return (p + PSNS - SLOTS) % PSNS;
end;

function earlier(e: epoch_t): epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

procedure back_message(var m: message_t; c: conn_t);
begin
  if m.conn = c then m.psn := back(m.psn); endif;
end;

-- Moving every PSN of a connection back by one window, and its slot epochs back by one, maps a
-- state onto an equivalent one, because decisions use only PSN and epoch differences.
procedure shift_window(c: conn_t);
begin
  edge[c] := back(edge[c]);
  engine[c].next := back(engine[c].next);

  for k: plane_t do
    for i: 0..CHANNEL-1 do
      if i < inbound[k].count then back_message(inbound[k].entry[i], c); endif;
    end;
    if !isundefined(held[k].kind) then back_message(held[k], c); endif;
    if request[k].valid & request[k].conn = c then request[k].psn := back(request[k].psn); endif;
    if checked[k].valid & checked[k].conn = c then checked[k].psn := back(checked[k].psn); endif;
  end;
  for i: 0..PARKED-1 do
    if i < parked then back_message(missbuf[i], c); endif;
  end;
  if bank_busy then back_message(bankq, c); endif;
  for r: plane_t do
    for h: handle_t do
      if ring[r].entry[h].live & ring[r].entry[h].conn = c then
        ring[r].entry[h].psn := back(ring[r].entry[h].psn);
      endif;
    end;
  end;

  for s: slot_t do
    if line_owns(c, s) then
      if line.slot[s].state != ST_FREE then line.slot[s].epoch := earlier(line.slot[s].epoch); endif;
    else
      if sram[c][s].state != ST_FREE then sram[c][s].epoch := earlier(sram[c][s].epoch); endif;
    endif;
  end;
end;

function first_unacked(c: conn_t): psn_t;
var
  p: psn_t;
  w: slot_word_t;
begin
  p := edge[c];
  for i: 0..SLOTS-1 do
    w := line.slot[slot_of(p)];
    if w.state != ST_ACKED | w.epoch != epoch_of(p) then return p; endif;
    p := (p + 1) % PSNS;
  end;
  return p;
end;

rule "scan sweeps the line"
  line.valid & line.pending & (line.mapped | evict.phase = EV_REMOVED)
==>
var
  c: conn_t;
  target: psn_t;
begin
  c := line.conn;
  target := first_unacked(c);
  while edge[c] != target do
    assert engine[c].packet[slot_of(edge[c])] = PK_ACKED "window passes an unacknowledged slot";
    undefine engine[c].packet[slot_of(edge[c])];
    edge[c] := (edge[c] + 1) % PSNS;
  end;
  line.pending := false;
  if edge[c] >= SLOTS then
    shift_window(c);
  endif;
end;

-- OWNERSHIP AND DATA
invariant "one owner per slot word"
  forall c: conn_t do forall s: slot_t do
    line_owns(c, s) != !isundefined(sram[c][s].state)
  end end;

invariant "parked entries keep their line parked-behind"
  forall c: conn_t do
    (cached(c) & !line.behind) -> !has_parked(c)
  end;

function message_holds(m: message_t; r: plane_t; h: handle_t; var agrees: boolean): boolean;
begin
  if m.kind = MSG_SEND | m.kind = MSG_RESEND then
    if m.ring = r & m.handle = h then
      agrees := m.conn = ring[r].entry[h].conn & m.psn = ring[r].entry[h].psn &
                !ring[r].entry[h].rewound;
      return true;
    endif;
  elsif (m.kind = MSG_REWIND | m.kind = MSG_CHECK) & !m.handoff then
    if m.ring = r & m.handle = h then
      agrees := m.conn = ring[r].entry[h].conn & m.psn = ring[r].entry[h].psn &
                ring[r].entry[h].rewound;
      return true;
    endif;
  endif;
  return false;
end;

function handle_agrees(r: plane_t; h: handle_t): boolean;
var
  c: conn_t;
  s: slot_t;
  w: slot_word_t;
  agrees: boolean;
begin
  if !ring[r].entry[h].live then return true; endif;
  for i: 0..PARKED-1 do
    if i < parked then
      if message_holds(missbuf[i], r, h, agrees) then return agrees; endif;
    endif;
  end;
  if bank_busy then
    if message_holds(bankq, r, h, agrees) then return agrees; endif;
  endif;
  c := ring[r].entry[h].conn;
  s := slot_of(ring[r].entry[h].psn);
  w := owner_word(c, s);
  return holds_handle(w.state) & w.epoch = epoch_of(ring[r].entry[h].psn) & w.ring = r & w.handle = h;
end;

function slot_agrees(c: conn_t; s: slot_t): boolean;
var w: slot_word_t;
begin
  w := owner_word(c, s);
  if !holds_handle(w.state) | w.handle = NO_HANDLE then return true; endif;
  return ring[w.ring].entry[w.handle].live & ring[w.ring].entry[w.handle].conn = c &
         slot_of(ring[w.ring].entry[w.handle].psn) = s;
end;

invariant "handle rings and slots agree"
  forall r: plane_t do forall h: handle_t do handle_agrees(r, h) end end &
  forall c: conn_t do forall s: slot_t do slot_agrees(c, s) end end;

function engine_agrees(c: conn_t): boolean;
var
  p: psn_t;
  s: slot_t;
  w: slot_word_t;
  same: boolean;
begin
  for i: 0..SLOTS-1 do
    p := (edge[c] + i) % PSNS;
    s := slot_of(p);
    w := owner_word(c, s);
    same := w.state != ST_FREE & w.epoch = epoch_of(p);
    if !event_in_flight(c, p) then
      if i >= ahead(engine[c].next, edge[c]) then
        if same then return false; endif;
      elsif engine[c].packet[s] = PK_ACKED then
        if !same | w.state != ST_ACKED then return false; endif;
      else
        if !same | !holds_handle(w.state) then return false; endif;
      endif;
    endif;
  end;
  return true;
end;

invariant "slot states agree with the engine"
  forall c: conn_t do engine_agrees(c) end;

-- PROGRESS
-- From every state the engines can get every packet acknowledged and the tracker can free
-- every handle, so no full ring or waiting send is a trap.
liveness "every handle can be freed"
  !PROGRESS |
  forall r: plane_t do ring[r].span = 0 end &
  forall k: plane_t do isundefined(held[k].kind) end;

-- Without evictions the connection that did not get the line keeps its first window.
liveness "every window can close"
  !PROGRESS |
  forall c: conn_t do (EVICTION | cached(c)) -> edge[c] = engine[c].next end;
