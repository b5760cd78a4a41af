-- Corner-turn slot ownership, message level

const
  VARIANT: 0;

  GROUPS: 2;
  TRANSMITS: 2;
  SLOTS: 2;
  GATES: 3;
  BEATS: GROUPS * TRANSMITS * GATES;
  RESETS: 2;

  -- protocol choices
  HOLD_RULE: VARIANT != 1 & VARIANT != 6 & VARIANT != 7;
  CLEAR_AT_READ_END: VARIANT = 2;
  RUN_ORDER_CHECK: VARIANT != 3;
  ERROR_CLEARS_ALL: VARIANT != 3;
  GATE0_ERROR_BREAKS_RUN: VARIANT = 4;
  READ_NEWEST_FIRST: VARIANT = 5;
  READER_WAITS_FOR_WRITE: VARIANT = 8;
  HOLD_BY_WRITING_GROUP: VARIANT = 9;
  CLEAR_AT_READ_START: VARIANT = 10;
  LAYOUT_NOT_RECORDED: VARIANT = 11 | VARIANT = 12;
  ERROR_CLEARS_UNREAD: VARIANT = 13;
  HOLD_BEFORE_TOGGLE: VARIANT = 14;
  HOLD_BY_TRANSMIT: VARIANT = 15;

  -- checks
  CHECK_OWNERSHIP: VARIANT != 6 & VARIANT != 7;
  CHECK_DATA: VARIANT != 7;
  CHECK_RUN: VARIANT != 12;

type
  group_t: 0..GROUPS-1;
  tx_t: 0..TRANSMITS-1;
  slot_t: 0..SLOTS-1;
  block_t: 0..GROUPS-1;
  gate_t: 0..GATES-1;
  gate_count_t: 0..GATES;
  queue_index_t: 0..GROUPS-1;
  queue_count_t: 0..GROUPS;
  gap_t: 0..BEATS-1;
  layout_t: 0..1;

  -- 0 this ensemble, 1 the previous one, 2 older or never written
  age_t: 0..2;

  beat_t: record
    g: group_t;
    t: tx_t;
    k: gate_t;
  end;

  reader_t: enum { IDLE, READING, FLUSHING };

var
  -- source
  pos: beat_t;
  presented: boolean;
  gap: gap_t;
  resets_left: 0..RESETS;
  clean: array [group_t] of boolean;

  -- ingest, with the layout of the run in progress
  have_prev: boolean;
  prev: beat_t;
  layout: layout_t;
  run_layout: array [group_t] of array [tx_t] of layout_t;

  -- marks hold the layout their run was written in
  mark: array [group_t] of array [tx_t] of layout_t;

  -- complete groups
  unread: array [group_t] of boolean;
  group_layout: array [group_t] of layout_t;
  queue: array [queue_index_t] of group_t;
  queued: queue_count_t;

  -- reader
  reader: reader_t;
  rgroup: group_t;
  rnext: gate_count_t;

  -- memory
  age: array [slot_t] of array [block_t] of array [gate_t] of age_t;
  writer: array [slot_t] of array [block_t] of array [gate_t] of group_t;

  -- checker state
  locked: array [group_t] of boolean;
  lock_age: array [group_t] of age_t;
  ticket: array [group_t] of queue_index_t;
  pending: array [slot_t] of array [block_t] of array [gate_t] of boolean;


function slot_of(g: group_t; t: tx_t): slot_t;
begin
  return (g + t) % SLOTS;
end;

function block_of(g: group_t; t: tx_t; l: layout_t): block_t;
begin
  if l = 0 then
    return g;
  else
    return t;
  end;
end;

-- the words of group h, as the write guard sees them
function occupies(h: group_t; l: layout_t; s: slot_t; b: block_t): boolean;
begin
  if l = 0 then
    return b = h;
  else
    return s = (h + b) % SLOTS;
  end;
end;

function waits_for(h: group_t; k: gate_t): boolean;
begin
  return unread[h] & !(reader = READING & rgroup = h & rnext > k);
end;

function layout_for(b: beat_t): layout_t;
begin
  if b.t = 0 & have_prev & prev.t != 0 then
    return 1 - layout;
  else
    return layout;
  end;
end;

function read_layout(g: group_t): layout_t;
begin
  if LAYOUT_NOT_RECORDED then
    return layout;
  else
    return group_layout[g];
  end;
end;

function holds(h: group_t; b: beat_t): boolean;
var
  l: layout_t;
begin
  if !waits_for(h, b.k) then
    return false;
  end;
  if HOLD_BY_WRITING_GROUP then
    return h = b.g;
  end;
  if HOLD_BY_TRANSMIT then
    return h = b.t;
  end;
  if HOLD_BEFORE_TOGGLE then
    l := layout;
  else
    l := layout_for(b);
  end;
  return occupies(h, read_layout(h), slot_of(b.g, b.t), block_of(b.g, b.t, l));
end;

function held(b: beat_t): boolean;
begin
  if !HOLD_RULE then
    return false;
  end;
  for h: group_t do
    if holds(h, b) then
      return true;
    end;
  end;
  return false;
end;

function last_beat(b: beat_t): boolean;
begin
  return b.g = GROUPS-1 & b.t = TRANSMITS-1 & b.k = GATES-1;
end;

-- the source may not start a third ensemble while a group is still locked
function wrap_allowed(): boolean;
begin
  for g: group_t do
    if locked[g] then
      if lock_age[g] = 1 then
        return false;
      end;
    end;
  end;
  return true;
end;

function follows(a: beat_t; b: beat_t): boolean;
begin
  if a.g < GROUPS-1 then
    return b.g = a.g + 1 & b.t = a.t;
  elsif a.t < TRANSMITS-1 then
    return b.g = 0 & b.t = a.t + 1;
  else
    return b.g = 0 & b.t = 0;
  end;
end;

procedure clear_marks(g: group_t);
begin
  for t: tx_t do
    undefine mark[g][t];
  end;
end;

procedure advance();
begin
  if last_beat(pos) then
    for s: slot_t do
      for b: block_t do
        for k: gate_t do
          if age[s][b][k] = 1 then
            undefine writer[s][b][k];
          end;
          if age[s][b][k] < 2 then
            age[s][b][k] := age[s][b][k] + 1;
          end;
        end;
      end;
    end;
    for g: group_t do
      if locked[g] then
        lock_age[g] := lock_age[g] + 1;
      end;
    end;
    pos.g := 0;
    pos.t := 0;
    pos.k := 0;
  elsif pos.k < GATES-1 then
    pos.k := pos.k + 1;
  elsif pos.g < GROUPS-1 then
    pos.g := pos.g + 1;
    pos.k := 0;
  else
    pos.g := 0;
    pos.t := pos.t + 1;
    pos.k := 0;
  end;
end;

-- group state receives a completion
procedure complete(g: group_t);
var
  s: slot_t;
  b: block_t;
begin
  if locked[g] then
    error "complete message for a group that is still locked";
  end;
  if reader = READING & rgroup = g then
    error "complete message for the group being read";
  end;

  for t: tx_t do
    if mark[g][t] != layout then
      error "complete group written in two layouts";
    end;
  end;

  for t: tx_t do
    s := slot_of(g, t);
    b := block_of(g, t, layout);
    for k: gate_t do
      if age[s][b][k] != 0 then
        error "complete group holds a word of another ensemble";
      end;
      if writer[s][b][k] != g then
        error "complete group holds a word of another run";
      end;
      pending[s][b][k] := true;
    end;
  end;

  if queued = GROUPS then
    error "completion queue overflow";
  end;
  queue[queued] := g;
  ticket[g] := queued;
  queued := queued + 1;
  unread[g] := true;
  group_layout[g] := layout;
  locked[g] := true;
  lock_age[g] := 0;
end;

-- group state receives a write
procedure write_beat(b: beat_t);
var
  s: slot_t;
  block: block_t;
  in_sequence: boolean;
  cut: boolean;
  tag_error: boolean;
  unbroken: boolean;
  full: boolean;
begin
  layout := layout_for(b);
  s := slot_of(b.g, b.t);
  block := block_of(b.g, b.t, layout);
  if CHECK_OWNERSHIP & pending[s][block][b.k] then
    error "write overwrites a word that a complete group has not read";
  end;

  -- order check
  if b.k = 0 then
    in_sequence := !RUN_ORDER_CHECK | !have_prev | follows(prev, b);
    cut := have_prev & prev.k != GATES-1;
  else
    in_sequence := have_prev & prev.g = b.g & prev.t = b.t & prev.k = b.k - 1;
    cut := false;
  end;
  tag_error := !in_sequence | cut;

  age[s][block][b.k] := 0;
  writer[s][block][b.k] := b.g;

  -- marks
  if b.k = 0 then
    if b.t = 0 then
      clear_marks(b.g);
      clean[b.g] := true;
    else
      undefine mark[b.g][b.t];
    end;
    if GATE0_ERROR_BREAKS_RUN & tag_error then
      undefine run_layout[b.g][b.t];
    else
      run_layout[b.g][b.t] := layout;
    end;
  end;

  if tag_error then
    if ERROR_CLEARS_ALL then
      for g: group_t do
        clear_marks(g);
      end;
    else
      undefine mark[b.g][b.t];
    end;
    if ERROR_CLEARS_UNREAD then
      for g: group_t do
        unread[g] := false;
      end;
    end;
    if b.k != 0 then
      undefine run_layout[b.g][b.t];
    end;
  end;

  if b.k = GATES-1 then
    unbroken := !isundefined(run_layout[b.g][b.t]) & !tag_error;
    if unbroken then
      if run_layout[b.g][b.t] != layout then
        error "run written in two layouts";
      end;
      mark[b.g][b.t] := layout;
    end;
    undefine run_layout[b.g][b.t];

    -- decision at the last gate of the last transmit
    if b.t = TRANSMITS-1 then
      full := true;
      for t: tx_t do
        full := full & !isundefined(mark[b.g][t]);
      end;
      if full then
        complete(b.g);
      elsif clean[b.g] then
        error "group written without a fault was dropped";
      end;
      clear_marks(b.g);
    end;
  end;

  have_prev := true;
  prev := b;
end;

procedure accept();
begin
  write_beat(pos);
  presented := false;
  gap := 0;
  advance();
end;


startstate
begin
  pos.g := 0;
  pos.t := 0;
  pos.k := 0;
  presented := false;
  gap := 0;
  resets_left := RESETS;
  have_prev := false;
  undefine prev;
  layout := 0;
  for g: group_t do
    clean[g] := false;
    unread[g] := false;
    undefine group_layout[g];
    locked[g] := false;
    undefine lock_age[g];
    undefine ticket[g];
    for t: tx_t do
      undefine run_layout[g][t];
      undefine mark[g][t];
    end;
  end;
  undefine queue;
  queued := 0;
  reader := IDLE;
  undefine rgroup;
  undefine rnext;
  for s: slot_t do
    for b: block_t do
      for k: gate_t do
        age[s][b][k] := 2;
        undefine writer[s][b][k];
        pending[s][b][k] := false;
      end;
    end;
  end;
end;


-- source

rule "source offers the next beat"
  !presented & (!last_beat(pos) | wrap_allowed())
==>
begin
  if held(pos) then
    presented := true;
  else
    accept();
  end;
end;

rule "held beat is accepted"
  presented & !held(pos) & (!last_beat(pos) | wrap_allowed())
==>
begin
  accept();
end;

-- a skipped beat never reaches the block; a whole ensemble in a row is never lost
rule "source skips a beat"
  !presented & gap < BEATS-1 & (!last_beat(pos) | wrap_allowed())
==>
begin
  for g: group_t do
    clean[g] := false;
  end;
  gap := gap + 1;
  advance();
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  have_prev := false;
  undefine prev;
  layout := 0;
  for g: group_t do
    clean[g] := false;
    unread[g] := false;
    undefine group_layout[g];
    locked[g] := false;
    undefine lock_age[g];
    undefine ticket[g];
    for t: tx_t do
      undefine run_layout[g][t];
      undefine mark[g][t];
    end;
  end;
  undefine queue;
  queued := 0;
  reader := IDLE;
  undefine rgroup;
  undefine rnext;
  for s: slot_t do
    for b: block_t do
      for k: gate_t do
        pending[s][b][k] := false;
      end;
    end;
  end;
end;


-- reader

rule "reader takes a complete group"
  reader != READING & queued > 0
==>
var
  g: group_t;
  i: queue_index_t;
begin
  if reader = FLUSHING & CLEAR_AT_READ_END then
    clear_marks(rgroup);
  end;

  if READ_NEWEST_FIRST then
    i := queued - 1;
  else
    i := 0;
  end;
  g := queue[i];
  if ticket[g] != 0 then
    error "group read out of completion order";
  end;
  undefine ticket[g];
  for j: queue_index_t do
    if j >= i & j < queued - 1 then
      queue[j] := queue[j + 1];
    end;
  end;
  undefine queue[queued - 1];
  queued := queued - 1;
  for h: group_t do
    if !isundefined(ticket[h]) then
      ticket[h] := ticket[h] - 1;
    end;
  end;

  reader := READING;
  rgroup := g;
  rnext := 0;
end;

rule "reader issues a gate"
  reader = READING & !(READER_WAITS_FOR_WRITE & presented & holds(rgroup, pos))
==>
var
  k: gate_t;
  s: slot_t;
  b: block_t;
begin
  k := rnext;

  -- words the reader addresses
  for t: tx_t do
    s := slot_of(rgroup, t);
    b := block_of(rgroup, t, read_layout(rgroup));
    if CHECK_DATA then
      if age[s][b][k] != lock_age[rgroup] then
        error "gate read returns a word of another ensemble";
      end;
      if CHECK_RUN & writer[s][b][k] != rgroup then
        error "gate read returns a word of another run";
      end;
    end;
  end;

  -- words the group owns
  for t: tx_t do
    pending[slot_of(rgroup, t)][block_of(rgroup, t, group_layout[rgroup])][k] := false;
  end;

  if k = 0 & CLEAR_AT_READ_START then
    clear_marks(rgroup);
  end;

  rnext := rnext + 1;
  if rnext = GATES then
    unread[rgroup] := false;
    undefine group_layout[rgroup];
    locked[rgroup] := false;
    undefine lock_age[rgroup];
    reader := FLUSHING;
    undefine rnext;
  end;
end;

rule "flush slots end the read"
  reader = FLUSHING
==>
begin
  if CLEAR_AT_READ_END then
    clear_marks(rgroup);
  end;
  reader := IDLE;
  undefine rgroup;
end;


-- progress
liveness "held beat is eventually accepted" !presented;
liveness "complete groups are eventually read" queued = 0 & reader = IDLE;
