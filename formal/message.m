-- SIZES
const
  CONNS:    2;
  PLANES:   2;    -- one path per plane
  SLOTS:    4;    -- window
  EPOCHS:   4;
  PSNS:     16;   -- SLOTS * EPOCHS, epoch = the two PSN bits above the slot index
  HANDLES:  1;    -- per ring
  CHANNEL:  1;    -- events in flight per inbound plane
  PARKED:   2;    -- miss buffer
  REQUESTS: 1;    -- requests between rewind commit and the scheduler check
  UNACKED:  2;    -- packets the engine keeps unacknowledged

type
  conn_t:   scalarset(CONNS);
  plane_t:  scalarset(PLANES);   -- also names the link, the ring and the path
  psn_t:    0..PSNS-1;
  slot_t:   0..SLOTS-1;
  epoch_t:  0..EPOCHS-1;
  handle_t: 0..HANDLES-1;

  slot_state_t: enum { ST_FREE, ST_OUTSTANDING, ST_REWOUND, ST_ACKED };

  slot_word_t: record
    state:  slot_state_t;
    epoch:  epoch_t;
    path:   plane_t;
    ring:   plane_t;
    handle: handle_t;
  end;

  kind_t: enum { MSG_SEND, MSG_RESEND, MSG_ACK, MSG_REWIND };

  message_t: record
    kind:    kind_t;
    conn:    conn_t;
    psn:     psn_t;
    link:    plane_t;    -- arrival link of an event, silent path of a rewind
    ring:    plane_t;    -- handle stamped on a send, or the handle a rewind names
    handle:  handle_t;
    silence: boolean;    -- rewind only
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
    valid:   boolean;
    conn:    conn_t;
    pending: boolean;
    slot:    array[slot_t] of slot_word_t;
  end;

  rmw_t: record
    busy:   boolean;
    rewind: message_t;
    word:   slot_word_t;
  end;

  request_t: record
    conn:   conn_t;
    psn:    psn_t;
    ring:   plane_t;
    handle: handle_t;
  end;

  packet_t: enum { PK_OUT, PK_ACKED };

  engine_t: record
    next:   psn_t;
    packet: array[slot_t] of packet_t;   -- defined for PSNs in [edge, next)
  end;

var
  inbound:  array[plane_t] of channel_t;
  parked:   0..PARKED;
  missbuf:  array[0..PARKED-1] of message_t;
  edge:     array[conn_t] of psn_t;       -- context, always on chip
  line:     line_t;
  sram:     array[conn_t] of array[slot_t] of slot_word_t;   -- undefined where the line owns the word
  ring:     rings_t;
  rmw:      rmw_t;
  requests: 0..REQUESTS;
  request:  array[0..REQUESTS-1] of request_t;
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

function sent(c: conn_t; p: psn_t): boolean;
begin
  return ahead(p, edge[c]) < ahead(engine[c].next, edge[c]);
end;

-- OWNERSHIP
function line_owns(c: conn_t; s: slot_t): boolean;
begin
  return line.valid & line.conn = c;
end;

function cached(c: conn_t): boolean;
begin
  return line.valid & line.conn = c;
end;

-- MISS BUFFER
function has_parked(c: conn_t): boolean;
begin
  for i: 0..PARKED-1 do
    if i < parked & missbuf[i].conn = c then return true; endif;
  end;
  return false;
end;

function first_parked(c: conn_t): 0..PARKED-1;
begin
  for i: 0..PARKED-1 do
    if i < parked & missbuf[i].conn = c then return i; endif;
  end;
  error "no parked message";
  return 0;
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

procedure unpark(i: 0..PARKED-1);
begin
  for j: 0..PARKED-1 do
    if j >= i & j + 1 < parked then missbuf[j] := missbuf[j + 1]; endif;
  end;
  parked := parked - 1;
  undefine missbuf[parked];
end;

-- IN-FLIGHT EVENTS
function event_in_flight(c: conn_t; p: psn_t): boolean;
begin
  for k: plane_t do
    for i: 0..CHANNEL-1 do
      if i < inbound[k].count & inbound[k].entry[i].conn = c & inbound[k].entry[i].psn = p then
        return true;
      endif;
    end;
  end;
  for i: 0..PARKED-1 do
    if i < parked & missbuf[i].kind != MSG_REWIND & missbuf[i].conn = c & missbuf[i].psn = p then
      return true;
    endif;
  end;
  return false;
end;

-- The model wraps PSNs at 16, so an event must not lag the edge by more than two windows or the
-- window check would misread it. The real 24-bit PSN makes this a lag of 2^23 packets.
function lag_ok(c: conn_t; p: psn_t): boolean;
begin
  for k: plane_t do
    for i: 0..CHANNEL-1 do
      if i < inbound[k].count & inbound[k].entry[i].conn = c & ahead(p, inbound[k].entry[i].psn) > 2 * SLOTS - 1 then
        return false;
      endif;
    end;
  end;
  for i: 0..PARKED-1 do
    if i < parked & missbuf[i].conn = c & ahead(p, missbuf[i].psn) > 2 * SLOTS - 1 then
      return false;
    endif;
  end;
  return true;
end;

-- INBOUND CHANNELS
procedure push(k: plane_t; m: message_t);
begin
  assert inbound[k].count < CHANNEL "inbound overflow";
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
function room(var rings: rings_t; r: plane_t): boolean;
begin
  return rings[r].span < HANDLES;
end;

function any_room(var rings: rings_t): boolean;
begin
  return exists r: plane_t do rings[r].span < HANDLES end;
end;

procedure take(var rings: rings_t; preferred: plane_t; c: conn_t; p: psn_t; rewind: boolean;
               var r: plane_t; var h: handle_t);
begin
  r := preferred;
  if rings[r].span = HANDLES then
    for q: plane_t do
      if rings[q].span < HANDLES then r := q; endif;
    end;
  endif;
  assert rings[r].span < HANDLES "take from a full ring";
  h := rings[r].head;
  assert !rings[r].entry[h].live "handle reused while live";
  rings[r].entry[h].live := true;
  rings[r].entry[h].rewound := rewind;
  rings[r].entry[h].conn := c;
  rings[r].entry[h].psn := p;
  rings[r].head := (h + 1) % HANDLES;
  rings[r].span := rings[r].span + 1;
end;

procedure release(var rings: rings_t; r: plane_t; h: handle_t);
begin
  assert rings[r].entry[h].live "release of a handle that is not live";
  rings[r].entry[h].live := false;
  undefine rings[r].entry[h].rewound;
  undefine rings[r].entry[h].conn;
  undefine rings[r].entry[h].psn;
  while rings[r].span > 0 & !rings[r].entry[rings[r].tail].live do
    rings[r].tail := (rings[r].tail + 1) % HANDLES;
    rings[r].span := rings[r].span - 1;
  end;
end;

-- A late resend of the same packet can be stamped with the very handle a queued request names,
-- so the check also wants the handle to have been taken by a rewind.
function handle_matches(r: plane_t; h: handle_t; c: conn_t; p: psn_t): boolean;
begin
  return ring[r].entry[h].live & ring[r].entry[h].rewound &
         ring[r].entry[h].conn = c & ring[r].entry[h].psn = p;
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
procedure apply_event(m: message_t);
var
  s: slot_t;
  ee: epoch_t;
  w: slot_word_t;
  rel: 0..EPOCHS-1;
  older: boolean;
  same: boolean;
begin
  s := slot_of(m.psn);
  ee := epoch_of(m.psn);
  assert line_owns(m.conn, s) "bank writes a word it does not own";
  w := line.slot[s];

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
      release(ring, w.ring, w.handle);
      w.state := ST_ACKED;
      idle_fields(w);
    endif;
    line.pending := true;
  elsif older | (same & holds_handle(w.state)) then
    if !older then
      release(ring, w.ring, w.handle);
    endif;
    w.state := ST_OUTSTANDING;
    w.epoch := ee;
    w.path := m.link;
    w.ring := m.ring;
    w.handle := m.handle;
  else
    release(ring, m.ring, m.handle);
  endif;

  line.slot[s] := w;
end;

-- Events behind the edge are dropped, and a dropped send hands back its handle.
procedure dispatch(m: message_t; replay: boolean);
var d: psn_t;
begin
  d := ahead(m.psn, edge[m.conn]);
  if d >= 2 * SLOTS then
    if m.kind != MSG_ACK then release(ring, m.ring, m.handle); endif;
  elsif d >= SLOTS then
    error "event beyond the window";
  elsif !replay & (has_parked(m.conn) | !cached(m.conn)) then
    park(m);
  else
    apply_event(m);
  endif;
end;

-- REWINDS
function rewind_acts(w: slot_word_t; m: message_t): boolean;
begin
  if !holds_handle(w.state) then return false; endif;
  if w.epoch != epoch_of(m.psn) | w.ring != m.ring | w.handle != m.handle then return false; endif;
  if m.silence then
    return w.state = ST_OUTSTANDING & w.path = m.link;
  endif;
  return true;
end;

-- Release before take, so the tail's own handle makes room. With no ring free the rewind is
-- dropped and its manager tries again later.
procedure commit_rewind(var w: slot_word_t; m: message_t; via: plane_t; var done: boolean);
var
  rings: rings_t;
  r: plane_t;
  h: handle_t;
begin
  done := false;
  if !rewind_acts(w, m) then return; endif;

  rings := ring;
  release(rings, w.ring, w.handle);
  if !any_room(rings) then return; endif;
  take(rings, via, m.conn, m.psn, true, r, h);
  ring := rings;

  w.state := ST_REWOUND;
  w.ring := r;
  w.handle := h;
  done := true;

  assert requests < REQUESTS "request queue overflow";
  request[requests].conn := m.conn;
  request[requests].psn := m.psn;
  request[requests].ring := r;
  request[requests].handle := h;
  requests := requests + 1;
end;

procedure rewind_in_bank(m: message_t; via: plane_t);
var
  s: slot_t;
  w: slot_word_t;
  done: boolean;
begin
  s := slot_of(m.psn);
  assert line_owns(m.conn, s) "bank rewinds a word it does not own";
  w := line.slot[s];
  commit_rewind(w, m, via, done);
  line.slot[s] := w;
end;

function rewind_message(r: plane_t; h: handle_t; silence: boolean): message_t;
var m: message_t;
begin
  m.kind := MSG_REWIND;
  m.conn := ring[r].entry[h].conn;
  m.psn := ring[r].entry[h].psn;
  m.ring := r;
  m.handle := h;
  m.silence := silence;
  if silence then
    m.link := r;
  else
    undefine m.link;
  endif;
  return m;
end;

-- A rewind goes where the slot lives: behind the parked events of its connection, to the bank, or
-- to the SRAM. Only one SRAM read-modify-write is in flight.
function rewind_can_route(m: message_t): boolean;
begin
  if has_parked(m.conn) then return parked < PARKED; endif;
  if cached(m.conn) then return requests < REQUESTS; endif;
  return !rmw.busy;
end;

procedure route_rewind(m: message_t; via: plane_t);
begin
  if has_parked(m.conn) then
    park(m);
  elsif cached(m.conn) then
    assert !parked_ack(m.conn, m.psn) "rewind overtakes a parked ACK";
    rewind_in_bank(m, via);
  else
    assert !parked_ack(m.conn, m.psn) "rewind overtakes a parked ACK";
    assert !line_owns(m.conn, slot_of(m.psn)) "SRAM read of a word the line owns";
    rmw.busy := true;
    rmw.rewind := m;
    rmw.word := sram[m.conn][slot_of(m.psn)];
  endif;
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
  end;
  parked := 0;
  undefine missbuf;

  for c: conn_t do
    edge[c] := 0;
    engine[c].next := 0;
    undefine engine[c].packet;
    for s: slot_t do
      undefine sram[c][s];
      sram[c][s].state := ST_FREE;
    end;
  end;

  line.valid := false;
  undefine line.conn;
  line.pending := false;
  undefine line.slot;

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

  rmw.busy := false;
  undefine rmw.rewind;
  undefine rmw.word;
  requests := 0;
  undefine request;
end;

-- ENGINE
ruleset c: conn_t; k: plane_t do
  rule "engine sends"
    ahead(engine[c].next, edge[c]) < SLOTS & unacked(c) < UNACKED & inbound[k].count < CHANNEL &
    lag_ok(c, engine[c].next)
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
    !isundefined(engine[c].packet[s]) & inbound[k].count < CHANNEL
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
function steering_can_take(m: message_t): boolean;
begin
  if ahead(m.psn, edge[m.conn]) >= 2 * SLOTS then return true; endif;
  return (cached(m.conn) & !has_parked(m.conn)) | parked < PARKED;
end;

ruleset k: plane_t do
  rule "steering takes an ACK"
    inbound[k].count > 0 & inbound[k].entry[0].kind = MSG_ACK & steering_can_take(inbound[k].entry[0])
  ==>
  var m: message_t;
  begin
    m := inbound[k].entry[0];
    pop(k);
    dispatch(m, false);
  end;

  rule "steering stamps and takes a send"
    inbound[k].count > 0 & inbound[k].entry[0].kind != MSG_ACK & room(ring, k) &
    steering_can_take(inbound[k].entry[0])
  ==>
  var m: message_t;
  begin
    m := inbound[k].entry[0];
    pop(k);
    take(ring, k, m.conn, m.psn, false, m.ring, m.handle);
    dispatch(m, false);
  end;
end;

-- Evict and fill move the whole table in one step. Nothing else reads or writes a connection's
-- words while they move, because its events and rewinds park or wait meanwhile.
ruleset c: conn_t do
  rule "line is filled"
    !line.valid & has_parked(c) & !(rmw.busy & rmw.rewind.conn = c)
  ==>
  begin
    line.valid := true;
    line.conn := c;
    for s: slot_t do
      assert !isundefined(sram[c][s].state) "fill reads a word the SRAM does not own";
      line.slot[s] := sram[c][s];
      undefine sram[c][s];
    end;
    line.pending := true;
  end;
end;

rule "line is evicted"
  line.valid & !has_parked(line.conn) &
  exists c: conn_t do c != line.conn & has_parked(c) end
==>
begin
  for s: slot_t do
    assert isundefined(sram[line.conn][s].state) "evict overwrites a word the SRAM owns";
    sram[line.conn][s] := line.slot[s];
  end;
  line.valid := false;
  undefine line.conn;
  undefine line.slot;
  line.pending := false;
end;

ruleset k: plane_t do
  rule "parked message replays"
    line.valid & has_parked(line.conn) &
    (missbuf[first_parked(line.conn)].kind != MSG_REWIND | requests < REQUESTS)
  ==>
  var
    i: 0..PARKED-1;
    m: message_t;
  begin
    i := first_parked(line.conn);
    m := missbuf[i];
    unpark(i);
    if m.kind = MSG_REWIND then
      rewind_in_bank(m, k);
    else
      dispatch(m, true);
    endif;
  end;
end;

-- SRAM READ-MODIFY-WRITE
ruleset k: plane_t do
  rule "SRAM rewind writes back"
    rmw.busy & requests < REQUESTS
  ==>
  var
    s: slot_t;
    w: slot_word_t;
    done: boolean;
  begin
    s := slot_of(rmw.rewind.psn);
    w := rmw.word;
    commit_rewind(w, rmw.rewind, k, done);
    if done then
      assert !line_owns(rmw.rewind.conn, s) "SRAM write of a word the line owns";
      sram[rmw.rewind.conn][s] := w;
    endif;
    rmw.busy := false;
    undefine rmw.rewind;
    undefine rmw.word;
  end;
end;

-- TIMEOUT MANAGERS
ruleset r: plane_t; k: plane_t do
  rule "oldest handle times out"
    ring[r].span > 0 & rewind_can_route(rewind_message(r, ring[r].tail, false))
  ==>
  begin
    route_rewind(rewind_message(r, ring[r].tail, false), k);
  end;
end;

-- Every live handle of the ring is walked with the silent path's number, so the bank must
-- check the slot's path before it acts.
ruleset r: plane_t; h: handle_t; k: plane_t do
  rule "silent path is walked"
    ring[r].entry[h].live & rewind_can_route(rewind_message(r, h, true))
  ==>
  begin
    route_rewind(rewind_message(r, h, true), k);
  end;
end;

-- SCHEDULER
procedure drop_request();
begin
  for i: 0..REQUESTS-1 do
    if i + 1 < requests then request[i] := request[i + 1]; endif;
  end;
  requests := requests - 1;
  undefine request[requests];
end;

function request_live(): boolean;
begin
  return handle_matches(request[0].ring, request[0].handle, request[0].conn, request[0].psn);
end;

function engine_holds(c: conn_t; p: psn_t): boolean;
begin
  return sent(c, p) & engine[c].packet[slot_of(p)] = PK_OUT;
end;

ruleset k: plane_t do
  rule "request goes out and the engine resends"
    requests > 0 & request_live() & engine_holds(request[0].conn, request[0].psn) & inbound[k].count < CHANNEL
  ==>
  var m: message_t;
  begin
    assert !committed_ack(request[0].conn, request[0].psn) "acknowledged packet requested";
    event_message(m, MSG_RESEND, request[0].conn, request[0].psn, k);
    push(k, m);
    drop_request();
  end;
end;

rule "request goes out and is lost or ignored"
  requests > 0 & request_live()
==>
begin
  assert !committed_ack(request[0].conn, request[0].psn) "acknowledged packet requested";
  drop_request();
end;

rule "request check discards a dead handle"
  requests > 0 & !request_live()
==>
begin
  drop_request();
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

-- Moving every PSN of a connection back by one window, and its slot epochs back by one, maps a
-- state onto an equivalent one, because decisions use only PSN and epoch differences. Keeping
-- the edge below one window this way cuts the state count by about four per connection.
procedure shift_window(c: conn_t);
begin
  edge[c] := back(edge[c]);
  engine[c].next := back(engine[c].next);

  for k: plane_t do
    for i: 0..CHANNEL-1 do
      if i < inbound[k].count & inbound[k].entry[i].conn = c then
        inbound[k].entry[i].psn := back(inbound[k].entry[i].psn);
      endif;
    end;
  end;
  for i: 0..PARKED-1 do
    if i < parked & missbuf[i].conn = c then missbuf[i].psn := back(missbuf[i].psn); endif;
  end;
  for i: 0..REQUESTS-1 do
    if i < requests & request[i].conn = c then request[i].psn := back(request[i].psn); endif;
  end;
  if rmw.busy & rmw.rewind.conn = c then
    rmw.rewind.psn := back(rmw.rewind.psn);
    if rmw.word.state != ST_FREE then rmw.word.epoch := earlier(rmw.word.epoch); endif;
  endif;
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
  line.valid & line.pending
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

function owner_state(c: conn_t; s: slot_t): slot_state_t;
begin
  if line_owns(c, s) then return line.slot[s].state; endif;
  return sram[c][s].state;
end;

function owner_epoch(c: conn_t; s: slot_t): epoch_t;
begin
  if line_owns(c, s) then return line.slot[s].epoch; endif;
  return sram[c][s].epoch;
end;

function owner_ring(c: conn_t; s: slot_t): plane_t;
begin
  if line_owns(c, s) then return line.slot[s].ring; endif;
  return sram[c][s].ring;
end;

function owner_handle(c: conn_t; s: slot_t): handle_t;
begin
  if line_owns(c, s) then return line.slot[s].handle; endif;
  return sram[c][s].handle;
end;

function handle_agrees(r: plane_t; h: handle_t): boolean;
var
  c: conn_t;
  s: slot_t;
begin
  if !ring[r].entry[h].live then return true; endif;
  for i: 0..PARKED-1 do
    if i < parked & (missbuf[i].kind = MSG_SEND | missbuf[i].kind = MSG_RESEND) &
       missbuf[i].ring = r & missbuf[i].handle = h then
      return missbuf[i].conn = ring[r].entry[h].conn & missbuf[i].psn = ring[r].entry[h].psn;
    endif;
  end;
  c := ring[r].entry[h].conn;
  s := slot_of(ring[r].entry[h].psn);
  return holds_handle(owner_state(c, s)) & owner_epoch(c, s) = epoch_of(ring[r].entry[h].psn) &
         owner_ring(c, s) = r & owner_handle(c, s) = h;
end;

function slot_agrees(c: conn_t; s: slot_t): boolean;
var
  r: plane_t;
  h: handle_t;
begin
  if !holds_handle(owner_state(c, s)) then return true; endif;
  r := owner_ring(c, s);
  h := owner_handle(c, s);
  return ring[r].entry[h].live & ring[r].entry[h].conn = c & slot_of(ring[r].entry[h].psn) = s;
end;

invariant "handle rings and slots agree"
  forall r: plane_t do forall h: handle_t do handle_agrees(r, h) end end &
  forall c: conn_t do forall s: slot_t do slot_agrees(c, s) end end;

function engine_agrees(c: conn_t): boolean;
var
  p: psn_t;
  s: slot_t;
  st: slot_state_t;
  same: boolean;
begin
  for i: 0..SLOTS-1 do
    p := (edge[c] + i) % PSNS;
    s := slot_of(p);
    st := owner_state(c, s);
    same := st != ST_FREE & owner_epoch(c, s) = epoch_of(p);
    if !event_in_flight(c, p) then
      if i >= ahead(engine[c].next, edge[c]) then
        if same then return false; endif;
      elsif engine[c].packet[s] = PK_ACKED then
        if !same | st != ST_ACKED then return false; endif;
      else
        if !same | !holds_handle(st) then return false; endif;
      endif;
    endif;
  end;
  return true;
end;

invariant "slot states agree with the engine"
  forall c: conn_t do engine_agrees(c) end;

