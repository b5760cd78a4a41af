-- Corner-turn arbiter, reader and credits, cycle by cycle

const
  VARIANT: 0;

  GROUPS: 3;
  TRANSMITS: 3;
  GATES: 3;
  INTERVAL: (VARIANT = 11 ? 2 : 3);
  LATENCY: 2;
  WINDOW: 2;
  FIFO_DEPTH: (VARIANT = 4 ? 2 : 3);

  -- protocol choices
  READ_PRIORITY: VARIANT != 1;
  HOLD_RULE: VARIANT != 2;
  HOLD_BYPASS: VARIANT = 3;
  CREDITS_COUNT_IN_FLIGHT: VARIANT != 5;
  CLEAR_AT_LAST_ESTIMATE: VARIANT = 6;
  CLEAR_AT_READ_START: VARIANT = 7;
  HOLD_BY_WRITING_GROUP: VARIANT = 8;
  LAYOUT_NOT_RECORDED: VARIANT = 9;
  SINGLE_LAYOUT: VARIANT = 10;

  -- checks
  CHECK_HOLD: VARIANT != 3;

type
  group_t: 0..GROUPS-1;
  tx_t: 0..TRANSMITS-1;
  slot_t: 0..TRANSMITS-1;
  block_t: 0..GROUPS-1;
  gate_t: 0..GATES-1;
  gate_count_t: 0..GATES;
  queue_index_t: 0..GROUPS-1;
  queue_count_t: 0..GROUPS;
  fifo_count_t: 0..FIFO_DEPTH+1;
  credit_t: 0..FIFO_DEPTH+LATENCY+WINDOW+2;
  layout_t: 0..1;

  -- 0 this ensemble, 1 the previous one, 2 older or never written
  age_t: 0..2;

  beat_t: record
    g: group_t;
    t: tx_t;
    k: gate_t;
  end;

  write_t: record
    g: group_t;
    t: tx_t;
    k: gate_t;
    l: layout_t;
  end;

  slot_kind_t: enum { EMPTY, GATE, FLUSH };

  lane_slot_t: record
    kind: slot_kind_t;
    g: group_t;
    k: gate_t;
    l: layout_t;
    age: age_t;
  end;

  estimate_t: record
    g: group_t;
    k: gate_t;
  end;

var
  -- source and ingest
  pos: beat_t;
  iq_ready: boolean;
  last_tx: tx_t;
  layout: layout_t;
  skid: array [0..1] of write_t;
  skid_count: 0..2;

  -- group state
  written: array [group_t] of array [tx_t] of boolean;
  locked: array [group_t] of boolean;
  lock_age: array [group_t] of age_t;
  group_layout: array [group_t] of layout_t;
  queue: array [queue_index_t] of group_t;
  queued: queue_count_t;

  -- reader
  active: boolean;
  rgroup: group_t;
  rnext: gate_count_t;
  pace: 0..INTERVAL-1;
  owed: 0..WINDOW;
  read_request: lane_slot_t;

  -- lanes, averaging window and output FIFO
  stage: array [0..LATENCY-1] of lane_slot_t;
  window: array [0..WINDOW-1] of estimate_t;
  window_count: 0..WINDOW;
  reserved: credit_t;
  fifo_count: fifo_count_t;

  -- memory
  age: array [slot_t] of array [block_t] of array [gate_t] of age_t;
  writer: array [slot_t] of array [block_t] of array [gate_t] of group_t;

  -- source always valid and sink always ready since the start
  steady: boolean;
  second_ensemble: boolean;


function slot_of(g: group_t; t: tx_t): slot_t;
begin
  return (g + t) % TRANSMITS;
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
    return s = (h + b) % TRANSMITS;
  end;
end;

-- the words group h was written to
function owns(h: group_t; s: slot_t; b: block_t): boolean;
begin
  for t: tx_t do
    if slot_of(h, t) = s & block_of(h, t, group_layout[h]) = b then
      return true;
    end;
  end;
  return false;
end;

function read_layout(g: group_t): layout_t;
begin
  if LAYOUT_NOT_RECORDED then
    return layout;
  else
    return group_layout[g];
  end;
end;

procedure clear_slot(var s: lane_slot_t);
begin
  s.kind := EMPTY;
  undefine s.g;
  undefine s.k;
  undefine s.l;
  undefine s.age;
end;

procedure clear_marks(g: group_t);
begin
  for t: tx_t do
    written[g][t] := false;
  end;
end;

procedure advance();
begin
  if pos.k < GATES-1 then
    pos.k := pos.k + 1;
  elsif pos.g < GROUPS-1 then
    pos.g := pos.g + 1;
    pos.k := 0;
  elsif pos.t < TRANSMITS-1 then
    pos.g := 0;
    pos.t := pos.t + 1;
    pos.k := 0;
  else
    pos.g := 0;
    pos.t := 0;
    pos.k := 0;
  end;
end;

-- ages count ensembles of the write stream, which trails the source
procedure next_ensemble();
begin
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
      if lock_age[g] = 2 then
        error "writer ran two ensembles ahead of a locked group";
      end;
      lock_age[g] := lock_age[g] + 1;
    end;
  end;
  if read_request.kind = GATE then
    read_request.age := read_request.age + 1;
  end;
end;

-- estimate enters the output FIFO
procedure emit(e: estimate_t);
begin
  fifo_count := fifo_count + 1;
  if CLEAR_AT_LAST_ESTIMATE & e.k = GATES-1 then
    clear_marks(e.g);
  end;
end;

-- one slot reaches the averaging window
procedure arrive(s: lane_slot_t);
var
  oldest: estimate_t;
begin
  if s.kind = EMPTY then
    return;
  end;
  if window_count > 0 & (s.kind = FLUSH | window_count = WINDOW) then
    oldest := window[0];
    for i: 0..WINDOW-2 do
      if i + 1 < window_count then
        window[i] := window[i + 1];
      end;
    end;
    undefine window[window_count - 1];
    window_count := window_count - 1;
    emit(oldest);
  end;
  if s.kind = GATE then
    window[window_count].g := s.g;
    window[window_count].k := s.k;
    window_count := window_count + 1;
  end;
end;


startstate
begin
  pos.g := 0;
  pos.t := 0;
  pos.k := 0;
  iq_ready := true;
  undefine last_tx;
  layout := 0;
  undefine skid;
  skid_count := 0;
  for g: group_t do
    locked[g] := false;
    undefine lock_age[g];
    undefine group_layout[g];
    for t: tx_t do
      written[g][t] := false;
    end;
  end;
  for s: slot_t do
    for b: block_t do
      for k: gate_t do
        age[s][b][k] := 2;
        undefine writer[s][b][k];
      end;
    end;
  end;
  undefine queue;
  queued := 0;
  active := false;
  undefine rgroup;
  undefine rnext;
  pace := 0;
  owed := 0;
  clear_slot(read_request);
  for i: 0..LATENCY-1 do
    clear_slot(stage[i]);
  end;
  undefine window;
  window_count := 0;
  reserved := 0;
  fifo_count := 0;
  steady := true;
  second_ensemble := false;
end;


ruleset iq_valid: boolean; est_ready: boolean do
rule "cycle"
var
  -- reader decision from registered state
  issue_gate: boolean;
  issue_flush: boolean;
  from_queue: boolean;
  group: group_t;
  credit: boolean;
  next_gate: gate_count_t;

  -- arbiter
  read: boolean;
  write: boolean;
  held: boolean;
  w: write_t;
  write_slot: slot_t;
  write_block: block_t;
  read_slot: slot_t;
  read_block: block_t;
  bank_read: array [slot_t] of array [0..1] of boolean;
  bank_write: array [slot_t] of array [0..1] of boolean;

  -- effects
  pop: boolean;
  arriving: lane_slot_t;
  full: boolean;
begin
  steady := steady & iq_valid & est_ready;

  -- reader decision
  issue_gate := false;
  issue_flush := false;
  from_queue := false;
  undefine group;
  if CREDITS_COUNT_IN_FLIGHT then
    credit := reserved < FIFO_DEPTH;
  else
    credit := fifo_count < FIFO_DEPTH;
  end;
  -- two flush slots after every group, ahead of the next group
  if pace = 0 then
    if owed > 0 then
      issue_flush := true;
    elsif active then
      group := rgroup;
      issue_gate := credit;
    elsif queued > 0 then
      group := queue[0];
      from_queue := true;
      issue_gate := credit;
    elsif steady & second_ensemble then
      error "reader waits for the writer";
    end;
  end;
  if issue_gate then
    if from_queue then
      next_gate := 0;
    else
      next_gate := rnext;
    end;
  end;

  -- arbiter
  read := read_request.kind = GATE;
  write := false;
  held := false;
  if skid_count > 0 then
    w := skid[0];
    write_slot := slot_of(w.g, w.t);
    write_block := block_of(w.g, w.t, w.l);
    for h: group_t do
      if locked[h] then
        if HOLD_BY_WRITING_GROUP then
          if h = w.g then
            held := held | !(active & rgroup = h & rnext > w.k);
          end;
        elsif occupies(h, read_layout(h), write_slot, write_block) then
          if HOLD_BYPASS & issue_gate then
            held := held | !(group = h & next_gate >= w.k);
          else
            held := held | !(active & rgroup = h & rnext > w.k);
          end;
        end;
      end;
    end;
    write := !(HOLD_RULE & held) & !(READ_PRIORITY & read);

    -- owners of the word the write goes to
    for h: group_t do
      if locked[h] then
        if owns(h, write_slot, write_block) & !(active & rgroup = h & rnext > w.k) then
          if CHECK_HOLD & write then
            error "write granted to a gate its locked group has not issued";
          end;
          if h != w.t then
            error "write of transmit t waits for a group other than t";
          end;
        end;
      end;
    end;
  end;

  -- bank enables
  for s: slot_t do
    for p: 0..1 do
      bank_read[s][p] := read;
      bank_write[s][p] := write & write_slot = s;
      if bank_read[s][p] & bank_write[s][p] then
        error "read and write drive the same bank in one cycle";
      end;
    end;
  end;

  -- SRAM read, before this cycle's write lands
  if read then
    for t: tx_t do
      read_slot := slot_of(read_request.g, t);
      read_block := block_of(read_request.g, t, read_request.l);
      if age[read_slot][read_block][read_request.k] != read_request.age then
        error "gate read returns a word of another ensemble";
      end;
      if writer[read_slot][read_block][read_request.k] != read_request.g then
        error "gate read returns a word of another run";
      end;
    end;
  end;

  -- output FIFO and sink
  pop := est_ready & fifo_count > 0;
  if pop then
    fifo_count := fifo_count - 1;
    reserved := reserved - 1;
  end;

  -- lanes and averaging window
  arriving := stage[LATENCY-1];
  for i := LATENCY-1 to 1 by -1 do
    stage[i] := stage[i - 1];
  end;
  stage[0] := read_request;
  arrive(arriving);
  if fifo_count > FIFO_DEPTH then
    error "output FIFO overflow";
  end;

  -- reader issue
  clear_slot(read_request);
  if issue_gate then
    if from_queue then
      for i: 0..GROUPS-2 do
        if i + 1 < queued then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queued - 1];
      queued := queued - 1;
      active := true;
      rgroup := group;
      rnext := 0;
    end;
    read_request.kind := GATE;
    read_request.g := group;
    read_request.k := next_gate;
    read_request.l := read_layout(group);
    read_request.age := lock_age[group];
    reserved := reserved + 1;
    if next_gate = 0 & CLEAR_AT_READ_START then
      clear_marks(group);
    end;
    if next_gate = GATES-1 then
      locked[group] := false;
      undefine lock_age[group];
      undefine group_layout[group];
      active := false;
      undefine rgroup;
      undefine rnext;
      owed := WINDOW;
    else
      rnext := next_gate + 1;
    end;
    pace := INTERVAL - 1;
  elsif issue_flush then
    read_request.kind := FLUSH;
    owed := owed - 1;
    pace := INTERVAL - 1;
  elsif pace > 0 then
    pace := pace - 1;
  end;

  -- SRAM write and group state
  if write then
    if skid_count = 2 then
      skid[0] := skid[1];
    end;
    undefine skid[skid_count - 1];
    skid_count := skid_count - 1;

    age[write_slot][write_block][w.k] := 0;
    writer[write_slot][write_block][w.k] := w.g;
    if w.k = 0 then
      if w.t = 0 then
        clear_marks(w.g);
      else
        written[w.g][w.t] := false;
      end;
    end;
    if w.k = GATES-1 then
      written[w.g][w.t] := true;
      if w.t = TRANSMITS-1 then
        full := true;
        for t: tx_t do
          full := full & written[w.g][t];
        end;
        if !full then
          error "group written without a fault was dropped";
        end;
        if locked[w.g] then
          error "complete message for a group that is still locked";
        end;
        for t: tx_t do
          for k: gate_t do
            if age[slot_of(w.g, t)][block_of(w.g, t, w.l)][k] != 0 then
              error "complete group holds a word of another ensemble";
            end;
            if writer[slot_of(w.g, t)][block_of(w.g, t, w.l)][k] != w.g then
              error "complete group holds a word of another run";
            end;
          end;
        end;
        clear_marks(w.g);
        queue[queued] := w.g;
        queued := queued + 1;
        locked[w.g] := true;
        lock_age[w.g] := 0;
        group_layout[w.g] := w.l;
        if w.l = 1 then
          second_ensemble := true;
        end;
      end;
    end;
    if w.g = GROUPS-1 & w.t = TRANSMITS-1 & w.k = GATES-1 then
      next_ensemble();
    end;
  end;

  -- ingest, where the layout changes
  if iq_valid & iq_ready then
    if !SINGLE_LAYOUT & pos.t = 0 & !isundefined(last_tx) then
      if last_tx != 0 then
        layout := 1 - layout;
      end;
    end;
    last_tx := pos.t;
    skid[skid_count].g := pos.g;
    skid[skid_count].t := pos.t;
    skid[skid_count].k := pos.k;
    skid[skid_count].l := layout;
    skid_count := skid_count + 1;
    advance();
  end;
  iq_ready := skid_count < 2;
end;
end;


-- progress
liveness "source is eventually accepted" iq_ready;
liveness "every group drains" queued = 0 & !active & reserved = 0;
