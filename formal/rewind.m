-- SIZES
-- One carrying link, one cache line and two connections, so that every eviction involves both
-- and holds every entry at the drain's head while it runs.
const
  CREDITS:     3;   -- per link
  ISSUE:       2;   -- credits the arbiter's own issues may hold
  PARK_CAP:    4;   -- parked rewinds not yet finished
  MISS:        6;   -- miss-buffer entries
  EVENT_ROOM:  4;   -- events park only below this fill, MISS less ISSUE
  LANE:        2;   -- steering's rewind lane
  DIRECT:      3;   -- direct port queue, one place per credit

type
  conn_t:  scalarset(2);
  kind_t:  enum { K_EVENT, K_REWIND };

  entry_t: record
    kind: kind_t;
    conn: conn_t;
  end;

  stage_t: enum { ST_EMPTY, ST_EVENT, ST_PARKED, ST_DIRECT };

var
  credits:   0..CREDITS;                  -- in flight on the link
  lane:      array[0..LANE-1] of conn_t;
  lane_used: 0..LANE;
  direct:    array[0..DIRECT-1] of conn_t;
  direct_used: 0..DIRECT;
  miss:      array[0..MISS-1] of entry_t;
  miss_used: 0..MISS;
  parked:    0..PARK_CAP;                 -- parked rewinds the drain has not finished
  stage:     stage_t;                     -- the drain's decision stage
  stage_conn: conn_t;
  down:      0..CREDITS;                  -- ops past the drain and the lane that hold a credit
  cached:    conn_t;                      -- owner of the line
  evicting:  boolean;                     -- removed from the map, not yet filled
  settle:    0..LANE;                     -- lane entries of the removal that have not left

-- HELPERS
function has_entries(c: conn_t): boolean;
begin
  for i: 0..MISS-1 do
    if i < miss_used & miss[i].conn = c then return true; endif;
  end;
  return false;
end;

function mapped(c: conn_t): boolean;
begin
  return c = cached & !evicting;
end;

-- Both connections belong to every eviction.
function blocked(c: conn_t): boolean;
begin
  return evicting;
end;

-- The arbiter's issues leave the last credit to replays, and every credit in flight keeps a
-- parked place and a buffer entry free.
function issue_ok(): boolean;
begin
  return credits < ISSUE & parked + credits < PARK_CAP & miss_used + credits < MISS;
end;

function replay_ok(): boolean;
begin
  return credits < CREDITS;
end;

function event_ok(): boolean;
begin
  return miss_used < EVENT_ROOM;
end;

function park_room(): boolean;
begin
  return parked < PARK_CAP & miss_used < MISS;
end;

procedure lane_pop();
begin
  for i: 0..LANE-2 do
    if i + 1 < lane_used then lane[i] := lane[i + 1]; endif;
  end;
  lane_used := lane_used - 1;
  undefine lane[lane_used];
  if settle > 0 then settle := settle - 1; endif;
end;

procedure miss_push(k: kind_t; c: conn_t);
begin
  assert miss_used < MISS "miss buffer overflow";
  miss[miss_used].kind := k;
  miss[miss_used].conn := c;
  miss_used := miss_used + 1;
end;

procedure miss_pop();
begin
  for i: 0..MISS-2 do
    if i + 1 < miss_used then miss[i] := miss[i + 1]; endif;
  end;
  miss_used := miss_used - 1;
  undefine miss[miss_used];
end;

procedure direct_pop();
begin
  for i: 0..DIRECT-2 do
    if i + 1 < direct_used then direct[i] := direct[i + 1]; endif;
  end;
  direct_used := direct_used - 1;
  undefine direct[direct_used];
end;

startstate
begin
  credits := 0;
  undefine lane;
  lane_used := 0;
  undefine direct;
  direct_used := 0;
  undefine miss;
  miss_used := 0;
  parked := 0;
  stage := ST_EMPTY;
  undefine stage_conn;
  down := 0;
  for c: conn_t do cached := c; end;
  evicting := false;
  settle := 0;
end;

-- REWIND ARBITER
ruleset c: conn_t do
  rule "arbiter issues a rewind"
    issue_ok() & lane_used < LANE
  ==>
  begin
    credits := credits + 1;
    lane[lane_used] := c;
    lane_used := lane_used + 1;
  end;
end;

-- STEERING
-- A rewind goes to the bank while its connection is mapped with nothing parked, parks behind
-- its connection's entries and gives its credit back, and otherwise goes to the direct port.
rule "rewind lane goes to the bank"
  lane_used > 0 & mapped(lane[0]) & !has_entries(lane[0])
==>
begin
  down := down + 1;
  lane_pop();
end;

rule "rewind lane parks"
  lane_used > 0 & has_entries(lane[0]) & park_room()
==>
begin
  miss_push(K_REWIND, lane[0]);
  parked := parked + 1;
  credits := credits - 1;
  lane_pop();
end;

rule "rewind lane goes to the direct port"
  lane_used > 0 & !mapped(lane[0]) & !has_entries(lane[0]) & direct_used < DIRECT
==>
begin
  direct[direct_used] := lane[0];
  direct_used := direct_used + 1;
  lane_pop();
end;

ruleset c: conn_t do
  rule "event parks"
    (!mapped(c) | has_entries(c)) & event_ok()
  ==>
  begin
    miss_push(K_EVENT, c);
  end;
end;

-- DRAIN
-- The direct port goes ahead of the buffer's head. Entries of the connections of an eviction
-- wait where they are.
rule "drain takes the direct port"
  stage = ST_EMPTY & direct_used > 0 & !blocked(direct[0])
==>
begin
  stage := ST_DIRECT;
  stage_conn := direct[0];
  direct_pop();
end;

rule "drain takes the buffer's head"
  stage = ST_EMPTY & (direct_used = 0 | blocked(direct[0])) & miss_used > 0 & !blocked(miss[0].conn)
==>
begin
  stage := miss[0].kind = K_EVENT ? ST_EVENT : ST_PARKED;
  stage_conn := miss[0].conn;
  miss_pop();
end;

rule "drain applies an event"
  stage = ST_EVENT
==>
begin
  stage := ST_EMPTY;
  undefine stage_conn;
end;

rule "drain applies a direct rewind"
  stage = ST_DIRECT
==>
begin
  down := down + 1;
  stage := ST_EMPTY;
  undefine stage_conn;
end;

-- A parked rewind takes a credit again before its replay.
rule "drain replays a parked rewind"
  stage = ST_PARKED & replay_ok()
==>
begin
  assert credits < CREDITS "more credits in flight than the link has";
  credits := credits + 1;
  down := down + 1;
  parked := parked - 1;
  stage := ST_EMPTY;
  undefine stage_conn;
end;

-- BANKS, SRAM PATH AND SCHEDULER
rule "commit or request returns its credit"
  down > 0
==>
begin
  down := down - 1;
  credits := credits - 1;
end;

-- CACHE CONTROLLER
-- The eviction waits for the rewinds that were in the lane at the removal and for the drain's
-- stage, then fills the line with the other connection.
ruleset c: conn_t do
  rule "eviction removes the line"
    !evicting & c != cached
  ==>
  begin
    evicting := true;
    settle := lane_used;
  end;
end;

ruleset c: conn_t do
  rule "eviction fills the line"
    evicting & settle = 0 & stage = ST_EMPTY & c != cached
  ==>
  begin
    cached := c;
    evicting := false;
  end;
end;

-- PROPERTIES
invariant "a rewind in the lane never waits to park"
  lane_used = 0 | !has_entries(lane[0]) | park_room();

invariant "credits in flight are accounted for"
  credits = lane_used + direct_used + down + (stage = ST_DIRECT ? 1 : 0);

-- From every state the drain, the lane and the direct port can all empty.
liveness "the drain can always empty"
  miss_used = 0 & stage = ST_EMPTY & lane_used = 0 & direct_used = 0;
