-- SIZES
const
  BANKS:  2;
  BITS:   1;     -- slots of one bank in a bitmap word
  GROUPS: 2;
  GROUP:  2;     -- BANKS * BITS PSNs per group
  WINDOW: 4;     -- GROUP * GROUPS
  EPOCHS: 4;
  PSNS:   16;    -- WINDOW * EPOCHS, epoch = the two PSN bits above the slot index

type
  bank_t:  0..BANKS-1;
  bit_t:   0..BITS-1;
  group_t: 0..GROUPS-1;
  psn_t:   0..PSNS-1;
  epoch_t: 0..EPOCHS-1;
  link_t:  0..1;
  place_t: 0..GROUP-1;    -- position in a group, bank in bit 0

  slot_state_t: enum { ST_FREE, ST_OUTSTANDING, ST_ACKED };

  slot_word_t: record
    state: slot_state_t;
    epoch: epoch_t;
  end;

  bitmap_word_t: array[bit_t] of boolean;

  op_t: enum { OP_SEND, OP_ACK };

  stage_t: record
    valid:  boolean;
    op:     op_t;
    psn:    psn_t;
    slot:   slot_word_t;      -- read data, then the word to write
    bitmap: bitmap_word_t;
    writes: boolean;
    acks:   boolean;          -- ack_valid at the commit
  end;

  sweep_state_t: enum { SW_IDLE, SW_WAIT, SW_ISSUE };
  sweep_step_t:  enum { STEP_FIRST, STEP_NEXT, STEP_AGAIN };

  sweep_t: record
    state:    sweep_state_t;
    step:     sweep_step_t;
    wait:     0..2;
    group:    group_t;
    reads:    0..3;
    complete: boolean;                           -- flags show the next group complete
    words:    array[bank_t] of bitmap_word_t;    -- data of the last read
    link:     link_t;                            -- last_ack_link at the last read
    expected: psn_t;                             -- first unacked PSN at the last read
  end;

var
  odd:        boolean;    -- phase of the next edge, banks accept on even edges
  slot:       array[bank_t] of array[group_t] of array[bit_t] of slot_word_t;
  bitmap:     array[bank_t] of array[group_t] of bitmap_word_t;
  word_ones:  array[bank_t] of array[group_t] of boolean;
  word_zeros: array[bank_t] of array[group_t] of boolean;
  young:      array[bank_t] of stage_t;    -- read and correct
  old:        array[bank_t] of stage_t;    -- decide and write
  edge:       psn_t;
  steer_edge: psn_t;
  next_send:  psn_t;
  pending:    boolean;
  last_link:  link_t;
  sweep:      sweep_t;

-- PSN FIELDS
function bank_of(p: psn_t): bank_t;   begin return p % BANKS; end;
function bit_of(p: psn_t): bit_t;     begin return (p / BANKS) % BITS; end;
function group_of(p: psn_t): group_t; begin return (p / GROUP) % GROUPS; end;
function epoch_of(p: psn_t): epoch_t; begin return (p / WINDOW) % EPOCHS; end;
function parity(p: psn_t): 0..1;      begin return (p / WINDOW) % 2; end;
function link_of(p: psn_t): link_t;   begin return (p / BANKS) % 2; end;

function plus(p: psn_t; n: 0..PSNS-1): psn_t;
begin
  return (p + n) % PSNS;
end;

function ahead(p: psn_t; base: psn_t): psn_t;
begin
  return (p + PSNS - base) % PSNS;
end;

-- BITMAP POLARITY
function bitmap_bit(w: slot_word_t): boolean;
begin
  return (w.epoch % 2 = 1) != (w.state = ST_ACKED);
end;

function acked_in(words: array[bank_t] of bitmap_word_t; i: place_t; q: 0..1): boolean;
begin
  return words[i % BANKS][i / BANKS] != (q = 1);
end;

function slot_acked(p: psn_t): boolean;
begin
  return slot[bank_of(p)][group_of(p)][bit_of(p)].state = ST_ACKED &
         slot[bank_of(p)][group_of(p)][bit_of(p)].epoch = epoch_of(p);
end;

function first_unacked(): psn_t;
var p: psn_t;
begin
  p := edge;
  for i: 0..WINDOW-1 do
    if !slot_acked(p) then return p; endif;
    p := plus(p, 1);
  end;
  return p;
end;

-- DECISION TABLE
procedure decide(var s: stage_t);
var
  w: slot_word_t;
  ee: epoch_t;
  rel: epoch_t;
  older: boolean;
  same: boolean;
begin
  w := s.slot;
  ee := epoch_of(s.psn);
  rel := (w.epoch + EPOCHS - ee) % EPOCHS;
  older := w.state = ST_FREE | rel = 3 | rel = 2;
  same := w.state != ST_FREE & rel = 0;

  s.writes := false;
  s.acks := false;
  if s.op = OP_SEND then
    if older | (same & w.state = ST_OUTSTANDING) then
      w.state := ST_OUTSTANDING;
      w.epoch := ee;
      s.writes := true;
    endif;
  else
    if older | (same & w.state = ST_OUTSTANDING) then
      w.state := ST_ACKED;
      w.epoch := ee;
      s.writes := true;
      s.acks := true;
    endif;
  endif;

  s.slot := w;
  s.bitmap[bit_of(s.psn)] := bitmap_bit(w);
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- WINDOW SHIFT
-- Moving every PSN back by two windows and every epoch back by two maps a state onto an
-- equivalent one with the same bitmap, so the edge is kept below 8.
procedure shift_stage(var s: stage_t);
begin
  if s.valid then
    s.psn := (s.psn + PSNS / 2) % PSNS;
    if !isundefined(s.slot.epoch) then s.slot.epoch := (s.slot.epoch + 2) % EPOCHS; endif;
  endif;
end;

procedure shift_window();
begin
  edge := (edge + PSNS / 2) % PSNS;
  steer_edge := (steer_edge + PSNS / 2) % PSNS;
  next_send := (next_send + PSNS / 2) % PSNS;
  if sweep.state != SW_IDLE then
    sweep.expected := (sweep.expected + PSNS / 2) % PSNS;
  endif;
  for b: bank_t do
    shift_stage(young[b]);
    shift_stage(old[b]);
    for g: group_t do
      for i: bit_t do
        slot[b][g][i].epoch := (slot[b][g][i].epoch + 2) % EPOCHS;
      end;
    end;
  end;
end;

-- SCAN
procedure read_group(g: group_t; seen: array[bank_t] of array[group_t] of bitmap_word_t);
begin
  sweep.state := SW_WAIT;
  sweep.wait := 2;
  sweep.group := g;
  sweep.reads := sweep.reads + 1;
  for b: bank_t do
    sweep.words[b] := seen[b][g];
  end;
  sweep.link := last_link;
  sweep.expected := first_unacked();
end;

procedure finish_sweep(target: psn_t);
var p: psn_t;
begin
  assert target = sweep.expected "sweep result differs from the bitmap at its last read";
  p := edge;
  while p != target do
    assert slot_acked(p) "edge passes an unacknowledged slot";
    p := plus(p, 1);
  end;
  assert sweep.state = SW_WAIT & sweep.wait = 0 "update outside a sweep's last read";
  if target != edge then
    edge := target;
  endif;
  undefine sweep;
  sweep.state := SW_IDLE;
end;

procedure process_read();
var
  offset: place_t;
  q: 0..1;
  q_next: 0..1;
  base: psn_t;
begin
  offset := edge % GROUP;
  q := parity(edge);
  base := plus(edge, GROUP - offset);
  q_next := parity(base);

  switch sweep.step
  case STEP_FIRST:
    for i: place_t do
      if i >= offset & !acked_in(sweep.words, i, q) then
        finish_sweep(plus(edge, i - offset));
        return;
      endif;
    end;
    if !sweep.complete then
      sweep.state := SW_ISSUE;
      sweep.step := STEP_NEXT;
      sweep.group := group_of(base);
      return;
    endif;

  case STEP_NEXT:
    for i: place_t do
      if !acked_in(sweep.words, i, q_next) then
        finish_sweep(plus(base, i));
        return;
      endif;
    end;
    sweep.state := SW_ISSUE;
    sweep.step := STEP_AGAIN;
    sweep.group := group_of(edge);
    return;

  case STEP_AGAIN:
  endswitch;

  -- Below the offset the group holds the next window, of the other parity.
  for i: place_t do
    if i < offset & !acked_in(sweep.words, i, 1 - q) then
      finish_sweep(plus(base, GROUP + i));
      return;
    endif;
  end;
  finish_sweep(plus(edge, WINDOW));
end;

-- The scan samples the summary flags as registers, so a flag set at this edge is not yet seen.
-- That only makes it read one group more.
procedure scan_edge(seen: array[bank_t] of array[group_t] of bitmap_word_t;
                    ones_before: array[bank_t] of array[group_t] of boolean;
                    zeros_before: array[bank_t] of array[group_t] of boolean;
                    pending_before: boolean; acked_now: boolean);
var
  g: group_t;
  next: psn_t;
begin
  switch sweep.state
  case SW_IDLE:
    if pending_before then
      sweep.reads := 0;
      sweep.step := STEP_FIRST;
      read_group(group_of(edge), seen);
      next := plus(edge, GROUP - edge % GROUP);
      g := group_of(next);
      if parity(next) = 0 then
        sweep.complete := forall b: bank_t do ones_before[b][g] end;
      else
        sweep.complete := forall b: bank_t do zeros_before[b][g] end;
      endif;
      pending := acked_now;
    endif;

  case SW_WAIT:
    sweep.wait := sweep.wait - 1;
    if sweep.wait = 0 then
      process_read();
    endif;

  case SW_ISSUE:
    read_group(sweep.group, seen);
  endswitch;
end;

-- BANK COMMIT
procedure commit(b: bank_t);
var p: psn_t;
begin
  p := old[b].psn;
  if old[b].writes then
    slot[b][group_of(p)][bit_of(p)] := old[b].slot;
    bitmap[b][group_of(p)] := old[b].bitmap;
    word_ones[b][group_of(p)] := forall i: bit_t do old[b].bitmap[i] end;
    word_zeros[b][group_of(p)] := forall i: bit_t do !old[b].bitmap[i] end;
  endif;
  if old[b].acks then
    pending := true;
    last_link := link_of(p);
  endif;
end;

-- The young event read its words one edge before this commit, so it takes the committed
-- slot word when the slot matches and the bitmap word when only the group matches.
procedure forward(b: bank_t);
begin
  if old[b].valid & old[b].writes & young[b].valid then
    if group_of(young[b].psn) = group_of(old[b].psn) then
      young[b].bitmap := old[b].bitmap;
      if bit_of(young[b].psn) = bit_of(old[b].psn) then
        young[b].slot := old[b].slot;
      endif;
    endif;
  endif;
end;

-- START
startstate
begin
  odd := false;
  for b: bank_t do
    for g: group_t do
      for i: bit_t do
        slot[b][g][i].state := ST_FREE;
        slot[b][g][i].epoch := 0;
        bitmap[b][g][i] := false;
      end;
      word_ones[b][g] := false;
      word_zeros[b][g] := true;
    end;
    clear_stage(young[b]);
    clear_stage(old[b]);
  end;
  edge := 0;
  steer_edge := 0;
  next_send := 0;
  pending := false;
  last_link := 0;
  undefine sweep;
  sweep.state := SW_IDLE;
end;

-- EVEN EDGE
-- One new operation per even edge at most: 0 idle, 1 the next send, 2 and up an ACK of any PSN from
-- the edge up to the next send, which covers early and duplicate ACKs.
function input_psn(n: 1..WINDOW + 1): psn_t;
begin
  if n = 1 then return next_send; endif;
  return plus(steer_edge, n - 2);
end;

function input_ok(n: 0..WINDOW + 1): boolean;
begin
  if n = 0 then return true; endif;
  if n = 1 then return ahead(next_send, steer_edge) < WINDOW | ahead(next_send, steer_edge) >= PSNS / 2; endif;
  return ahead(input_psn(n), steer_edge) <= ahead(next_send, steer_edge) &
         ahead(input_psn(n), steer_edge) < WINDOW;
end;

ruleset n: 0..WINDOW + 1 do
  rule "even edge"
    !odd & input_ok(n)
  ==>
  var
    seen: array[bank_t] of array[group_t] of bitmap_word_t;
    ones_before: array[bank_t] of array[group_t] of boolean;
    zeros_before: array[bank_t] of array[group_t] of boolean;
    pending_before: boolean;
    acked_now: boolean;
  begin
    ones_before := word_ones;
    zeros_before := word_zeros;
    pending_before := pending;
    steer_edge := edge;

    -- bank writes
    acked_now := false;
    for b: bank_t do
      if old[b].valid then
        commit(b);
        acked_now := acked_now | old[b].acks;
      endif;
    end;

    -- scan reads, merged with this edge's writes
    seen := bitmap;
    scan_edge(seen, ones_before, zeros_before, pending_before, acked_now);

    -- correct to decide, accept
    for b: bank_t do
      forward(b);
      old[b] := young[b];
      clear_stage(young[b]);
      if n != 0 & ahead(input_psn(n), steer_edge) < WINDOW then
        if bank_of(input_psn(n)) = b then
          young[b].valid := true;
          young[b].psn := input_psn(n);
          if n = 1 then young[b].op := OP_SEND; else young[b].op := OP_ACK; endif;
        endif;
      endif;
    end;
    -- a send the edge has already passed is dropped by steering
    if n = 1 then next_send := plus(next_send, 1); endif;

    odd := true;
    if edge >= PSNS / 2 then shift_window(); endif;
  end;
end;

-- ODD EDGE
rule "odd edge"
  odd
==>
var p: psn_t;
begin
  steer_edge := edge;

  for b: bank_t do
    if old[b].valid then
      p := old[b].psn;
      assert old[b].slot = slot[b][group_of(p)][bit_of(p)] "decision on a stale slot word";
      assert old[b].bitmap = bitmap[b][group_of(p)] "decision on a stale bitmap word";
      decide(old[b]);
    endif;
    if young[b].valid then
      p := young[b].psn;
      young[b].slot := slot[b][group_of(p)][bit_of(p)];
      young[b].bitmap := bitmap[b][group_of(p)];
    endif;
  end;

  scan_edge(bitmap, word_ones, word_zeros, pending, false);

  odd := false;
  if edge >= PSNS / 2 then shift_window(); endif;
end;

-- TABLES AGREE
invariant "bitmap follows the slot words"
  forall b: bank_t do forall g: group_t do forall i: bit_t do
    bitmap[b][g][i] = bitmap_bit(slot[b][g][i])
  end end end;

invariant "summary flags follow the bitmap"
  forall b: bank_t do forall g: group_t do
    word_ones[b][g] = (forall i: bit_t do bitmap[b][g][i] end) &
    word_zeros[b][g] = (forall i: bit_t do !bitmap[b][g][i] end)
  end end;

invariant "edge at rest is the first unacknowledged slot"
  (exists b: bank_t do young[b].valid | old[b].valid end) | sweep.state != SW_IDLE | pending |
  edge = first_unacked();
