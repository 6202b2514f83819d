-- Dervock-NTW message model: host software, engine, TCP engine and target

-- Sizes in abstract units of bytes
const
  CONN_COUNT: 2;
  SLOT_COUNT: 2;
  MAX_LENGTH: 3;
  MAX_H2C: 2;
  ICD_SIZE: 1;
  HEADER: 1;
  -- Minimum window of the specification, the larger of HEADER + ICD_SIZE and HEADER + MAX_H2C
  WINDOW_POOL: 3;
  STREAM_DEPTH: 3;
  R2T_DEPTH: 2;
  SQE_DEPTH: 2;
  -- One fault of any kind per run: early failure, bad R2T, descriptor read error or reset
  FAULT_BUDGET: 1;
  -- Commands per run, enough for both slots and one reuse
  COMMAND_BUDGET: 3;

type
  Conn: scalarset(CONN_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Length: 0..MAX_LENGTH;
  Offset: 0..MAX_LENGTH;
  Window: 0..WINDOW_POOL;
  Generation: 0..1;
  Tag: 0..MAX_LENGTH;
  Budget: 0..1;

  SglKind: enum { SGL_BLOCK, SGL_LIST };
  SlotState: enum { FREE, CAPSULE, WAIT, ACTIVE, FAILED };
  PduKind: enum { PDU_CAPSULE, PDU_H2C };
  SoftwareState: enum { SW_IDLE, SW_OUTSTANDING, SW_DONE_OK, SW_DONE_FAIL };
  TargetState: enum { T_NONE, T_OPEN, T_DONE, T_FAILED };

  SlotRecord: record
    state: SlotState;
    conn: Conn;
    generation: Generation;
    length: Length;
    in_capsule: boolean;
    sgl: SglKind;
    current: Offset;
    known_end: Offset;
    walker_busy: boolean;
    walker_count: 0..2;
    ttag: Tag;
    next: Offset;
    finish: Offset;
    release: boolean;
    queued: boolean;
    capsule_sent: boolean;
  end;

  Pdu: record
    kind: PduKind;
    slot: Slot;
    generation: Generation;
    length: Length;
    in_capsule: boolean;
    ttag: Tag;
    data_offset: Offset;
    data_length: Length;
    last: boolean;
    plen: Window;
  end;

  R2t: record
    slot: Slot;
    generation: Generation;
    ttag: Tag;
    offset: Offset;
    length: Length;
    bad: boolean;
  end;

  Sqe: record
    slot: Slot;
    conn: Conn;
    generation: Generation;
    length: Length;
    sgl: SglKind;
  end;

  Software: record
    state: SoftwareState;
    conn: Conn;
    generation: Generation;
    length: Length;
    sgl: SglKind;
  end;

  TargetCommand: record
    state: TargetState;
    generation: Generation;
    length: Length;
    sent: Offset;
    received: Offset;
    r2t_out: boolean;
    ttag: Tag;
    r2t_end: Offset;
  end;

var
  -- engine
  record_table: array [Slot] of SlotRecord;
  job_list: array [Conn] of array [0..SLOT_COUNT - 1] of Slot;
  job_count: array [Conn] of 0..SLOT_COUNT;
  window: array [Conn] of Window;

  -- crossings and channels
  sqe_queue: array [0..SQE_DEPTH - 1] of Sqe;
  sqe_count: 0..SQE_DEPTH;
  stream: array [Conn] of array [0..STREAM_DEPTH - 1] of Pdu;
  stream_count: array [Conn] of 0..STREAM_DEPTH;
  r2t_queue: array [Conn] of array [0..R2T_DEPTH - 1] of R2t;
  r2t_count: array [Conn] of 0..R2T_DEPTH;

  -- host software, TCP engine and target
  software: array [Slot] of Software;
  target: array [Conn] of array [Slot] of TargetCommand;

  fault_budget: Budget;
  command_budget: 0..COMMAND_BUDGET;

-- Helpers

function capsule_plen(r: SlotRecord): Window;
begin
  if r.in_capsule then
    return HEADER + r.length;
  end;
  return HEADER;
end;

function min2(a: Offset; b: Offset): Offset;
begin
  if a < b then
    return a;
  end;
  return b;
end;

-- H2C plan of the head job: data length, 0 when not ready. The plan is ready once its first byte lies in a
-- known block, and it ends at the end of the known blocks.
function plan_length(r: SlotRecord): Offset;
var want: Offset;
begin
  want := min2(MAX_H2C, r.finish - r.next);
  if r.known_end <= r.next | r.current > r.next then
    return 0;
  end;
  return min2(want, r.known_end - r.next);
end;

-- Blocks wholly before the R2T's next offset are dropped as the job is planned
procedure drop_blocks(s: Slot);
begin
  if record_table[s].state = ACTIVE & record_table[s].sgl = SGL_LIST then
    record_table[s].current := min2(record_table[s].next, record_table[s].known_end);
  end;
end;

procedure clear_record(s: Slot);
begin
  undefine record_table[s];
  record_table[s].state := FREE;
  record_table[s].queued := false;
  record_table[s].walker_busy := false;
end;

-- Keep only the fields that the new state uses, so idle fields stay undefined
procedure free_slot(s: Slot);
begin
  assert !record_table[s].walker_busy "slot freed with a descriptor read in flight";
  assert !record_table[s].queued "slot freed with a job in a list";
  clear_record(s);
end;

-- A slot with a descriptor read in flight is freed when the read returns
procedure retire(s: Slot);
begin
  if record_table[s].walker_busy then
    record_table[s].state := WAIT;
    record_table[s].release := true;
  else
    free_slot(s);
  end;
end;

procedure enqueue_job(c: Conn; s: Slot);
begin
  assert !record_table[s].queued "slot queued twice";
  assert job_count[c] < SLOT_COUNT "job list overflow";
  job_list[c][job_count[c]] := s;
  job_count[c] := job_count[c] + 1;
  record_table[s].queued := true;
end;

procedure pop_job(c: Conn);
begin
  record_table[job_list[c][0]].queued := false;
  for i: 0..SLOT_COUNT - 2 do
    if i + 1 < job_count[c] then
      job_list[c][i] := job_list[c][i + 1];
    end;
  end;
  undefine job_list[c][job_count[c] - 1];
  job_count[c] := job_count[c] - 1;
end;

procedure push_pdu(c: Conn; p: Pdu);
begin
  assert stream_count[c] < STREAM_DEPTH "stream overflow";
  stream[c][stream_count[c]] := p;
  stream_count[c] := stream_count[c] + 1;
end;

procedure pop_pdu(c: Conn);
begin
  for i: 0..STREAM_DEPTH - 2 do
    if i + 1 < stream_count[c] then
      stream[c][i] := stream[c][i + 1];
    end;
  end;
  undefine stream[c][stream_count[c] - 1];
  stream_count[c] := stream_count[c] - 1;
end;

procedure push_r2t(c: Conn; m: R2t);
begin
  assert r2t_count[c] < R2T_DEPTH "R2T queue overflow";
  r2t_queue[c][r2t_count[c]] := m;
  r2t_count[c] := r2t_count[c] + 1;
end;

procedure pop_r2t(c: Conn);
begin
  for i: 0..R2T_DEPTH - 2 do
    if i + 1 < r2t_count[c] then
      r2t_queue[c][i] := r2t_queue[c][i + 1];
    end;
  end;
  undefine r2t_queue[c][r2t_count[c] - 1];
  r2t_count[c] := r2t_count[c] - 1;
end;

procedure complete(s: Slot; ok: boolean);
begin
  assert software[s].state = SW_OUTSTANDING "completion of a command that is not outstanding";
  if ok then
    software[s].state := SW_DONE_OK;
  else
    software[s].state := SW_DONE_FAIL;
  end;
end;

procedure slot_release(s: Slot);
begin
  switch record_table[s].state
  case FREE:
  case WAIT:
    retire(s);
  case FAILED:
    if record_table[s].queued then
      record_table[s].release := true;
    else
      retire(s);
    end;
  case ACTIVE, CAPSULE:
    record_table[s].release := true;
  end;
end;

-- Setup fence: no R2T naming the slot is left between the target and the intake
function r2t_fence(s: Slot): boolean;
begin
  for c: Conn do
    for i: 0..R2T_DEPTH - 1 do
      if i < r2t_count[c] then
        if r2t_queue[c][i].slot = s then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function stream_bytes(c: Conn): 0..STREAM_DEPTH * WINDOW_POOL;
var sum: 0..STREAM_DEPTH * WINDOW_POOL;
begin
  sum := 0;
  for i: 0..STREAM_DEPTH - 1 do
    if i < stream_count[c] then
      sum := sum + stream[c][i].plen;
    end;
  end;
  return sum;
end;

startstate
begin
  for s: Slot do
    clear_record(s);
    undefine software[s];
    software[s].state := SW_IDLE;
    software[s].generation := 0;
  end;
  undefine job_list;
  undefine sqe_queue;
  undefine stream;
  undefine r2t_queue;
  undefine target;
  sqe_count := 0;
  for c: Conn do
    job_count[c] := 0;
    stream_count[c] := 0;
    r2t_count[c] := 0;
    window[c] := WINDOW_POOL;
    for s: Slot do
      target[c][s].state := T_NONE;
    end;
  end;
  fault_budget := FAULT_BUDGET;
  command_budget := COMMAND_BUDGET;
end;

-- Host software

-- A new command on an idle slot, always with the same CID, the worst case for stale R2Ts
ruleset s: Slot; c: Conn; l: Length; k: SglKind do
  rule "software posts SQE"
    software[s].state = SW_IDLE & sqe_count < SQE_DEPTH
    & command_budget > 0
    & (l >= 2 | k = SGL_BLOCK) & (l != 2 | k = SGL_LIST)
  ==>
  begin
    command_budget := command_budget - 1;
    software[s].state := SW_OUTSTANDING;
    software[s].conn := c;
    software[s].length := l;
    software[s].sgl := k;
    sqe_queue[sqe_count].slot := s;
    sqe_queue[sqe_count].conn := c;
    sqe_queue[sqe_count].generation := software[s].generation;
    sqe_queue[sqe_count].length := l;
    sqe_queue[sqe_count].sgl := k;
    sqe_count := sqe_count + 1;
  end;
end;

ruleset s: Slot do
  rule "software takes completion"
    software[s].state = SW_DONE_OK
  ==>
  begin
    software[s].state := SW_IDLE;
    undefine software[s].conn;
    undefine software[s].length;
    undefine software[s].sgl;
  end;

  -- The target failed the command early, so software releases its slot
  rule "software releases failed command"
    software[s].state = SW_DONE_FAIL
  ==>
  begin
    slot_release(s);
    software[s].state := SW_IDLE;
    undefine software[s].conn;
    undefine software[s].length;
    undefine software[s].sgl;
  end;

  -- An SGL or descriptor error: software aborts the command on the target and releases the slot
  rule "software aborts failed slot"
    software[s].state = SW_OUTSTANDING
    & record_table[s].state = FAILED & !record_table[s].release
    & record_table[s].generation = software[s].generation
    & (!record_table[s].capsule_sent
       | target[software[s].conn][s].state = T_OPEN
       | target[software[s].conn][s].state = T_FAILED)
  ==>
  begin
    if record_table[s].capsule_sent & target[software[s].conn][s].state = T_OPEN then
      target[software[s].conn][s].state := T_FAILED;
      undefine target[software[s].conn][s].sent;
      undefine target[software[s].conn][s].received;
      undefine target[software[s].conn][s].r2t_out;
      undefine target[software[s].conn][s].ttag;
      undefine target[software[s].conn][s].r2t_end;
    end;
    slot_release(s);
    software[s].state := SW_IDLE;
    undefine software[s].conn;
    undefine software[s].length;
    undefine software[s].sgl;
  end;
end;

-- Capsule builder

rule "builder sets up SQE"
  sqe_count > 0 & record_table[sqe_queue[0].slot].state = FREE & r2t_fence(sqe_queue[0].slot)
==>
var q: Sqe; s: Slot;
begin
  q := sqe_queue[0];
  s := q.slot;
  for i: 0..SQE_DEPTH - 2 do
    if i + 1 < sqe_count then
      sqe_queue[i] := sqe_queue[i + 1];
    end;
  end;
  undefine sqe_queue[sqe_count - 1];
  sqe_count := sqe_count - 1;

  record_table[s].state := CAPSULE;
  record_table[s].conn := q.conn;
  record_table[s].generation := q.generation;
  record_table[s].length := q.length;
  record_table[s].sgl := q.sgl;
  record_table[s].in_capsule := q.length >= 1 & q.length <= ICD_SIZE;
  record_table[s].release := false;
  record_table[s].capsule_sent := false;
  record_table[s].current := 0;
  if q.sgl = SGL_BLOCK | record_table[s].in_capsule then
    record_table[s].known_end := q.length;
  else
    record_table[s].known_end := 0;
  end;
  enqueue_job(q.conn, s);
end;

-- Segment walker

ruleset s: Slot do
  rule "walker issues descriptor read"
    (record_table[s].state = CAPSULE | record_table[s].state = WAIT | record_table[s].state = ACTIVE)
    & record_table[s].sgl = SGL_LIST & !record_table[s].in_capsule
    & !record_table[s].walker_busy
    & record_table[s].known_end < record_table[s].length
    & record_table[s].known_end - record_table[s].current < 2
  ==>
  begin
    record_table[s].walker_busy := true;
    record_table[s].walker_count :=
      min2(2 - (record_table[s].known_end - record_table[s].current),
           record_table[s].length - record_table[s].known_end);
  end;

  rule "walker read returns"
    record_table[s].walker_busy
  ==>
  begin
    assert record_table[s].state != FREE "descriptor read returned to a free slot";
    record_table[s].walker_busy := false;
    if record_table[s].state != FAILED then
      record_table[s].known_end := record_table[s].known_end + record_table[s].walker_count;
      drop_blocks(s);
    end;
    undefine record_table[s].walker_count;
    if record_table[s].release & !record_table[s].queued
       & (record_table[s].state = WAIT | record_table[s].state = FAILED) then
      free_slot(s);
    end;
  end;

  rule "walker read returns error"
    record_table[s].walker_busy & fault_budget > 0
  ==>
  begin
    assert record_table[s].state != FREE "descriptor read returned to a free slot";
    fault_budget := fault_budget - 1;
    record_table[s].walker_busy := false;
    undefine record_table[s].walker_count;
    record_table[s].state := FAILED;
    if record_table[s].release & !record_table[s].queued then
      free_slot(s);
    end;
  end;
end;

-- R2T intake

ruleset c: Conn do
  rule "intake takes R2T"
    r2t_count[c] > 0
  ==>
  var m: R2t; s: Slot; accept: boolean;
  begin
    m := r2t_queue[c][0];
    pop_r2t(c);
    s := m.slot;
    accept := record_table[s].state = WAIT & !record_table[s].release;
    if accept then
      accept := record_table[s].conn = c & record_table[s].generation = m.generation
                & m.length >= 1 & m.offset + m.length <= record_table[s].length
                & m.offset >= record_table[s].current;
    end;
    if accept then
      assert !m.bad "bad R2T accepted";
      record_table[s].state := ACTIVE;
      record_table[s].ttag := m.ttag;
      record_table[s].next := m.offset;
      record_table[s].finish := m.offset + m.length;
      drop_blocks(s);
      enqueue_job(c, s);
    end;
  end;
end;

-- Issue scheduler and read sequencer

ruleset c: Conn do
  rule "scheduler grants capsule"
    job_count[c] > 0
    & record_table[job_list[c][0]].state = CAPSULE
    & window[c] >= capsule_plen(record_table[job_list[c][0]])
  ==>
  var s: Slot; p: Pdu; r: SlotRecord;
  begin
    s := job_list[c][0];
    r := record_table[s];
    undefine p;
    p.kind := PDU_CAPSULE;
    p.slot := s;
    p.generation := r.generation;
    p.length := r.length;
    p.in_capsule := r.in_capsule;
    p.plen := capsule_plen(r);
    window[c] := window[c] - p.plen;
    push_pdu(c, p);
    pop_job(c);
    record_table[s].capsule_sent := true;
    if r.length = 0 | r.in_capsule | r.release then
      retire(s);
    else
      record_table[s].state := WAIT;
    end;
  end;

  rule "scheduler grants H2C"
    job_count[c] > 0
    & record_table[job_list[c][0]].state = ACTIVE
    & !record_table[job_list[c][0]].release
    & plan_length(record_table[job_list[c][0]]) > 0
    & window[c] >= HEADER + plan_length(record_table[job_list[c][0]])
  ==>
  var s: Slot; p: Pdu; r: SlotRecord; l: Offset;
  begin
    s := job_list[c][0];
    r := record_table[s];
    l := plan_length(r);
    undefine p;
    p.kind := PDU_H2C;
    p.slot := s;
    p.generation := r.generation;
    p.ttag := r.ttag;
    p.data_offset := r.next;
    p.data_length := l;
    p.last := r.next + l = r.finish;
    p.plen := HEADER + l;
    window[c] := window[c] - p.plen;
    push_pdu(c, p);
    record_table[s].next := r.next + l;
    drop_blocks(s);
    if r.next + l = r.finish then
      pop_job(c);
      undefine record_table[s].ttag;
      undefine record_table[s].next;
      undefine record_table[s].finish;
      if r.finish = r.length then
        retire(s);
      else
        record_table[s].state := WAIT;
      end;
    end;
  end;

  -- A released ACTIVE slot is freed at the head, without further PDUs
  rule "scheduler drops released H2C job"
    job_count[c] > 0
    & record_table[job_list[c][0]].state = ACTIVE
    & record_table[job_list[c][0]].release
  ==>
  var s: Slot;
  begin
    s := job_list[c][0];
    pop_job(c);
    retire(s);
  end;

  -- Decision: the job of a FAILED slot leaves its list at the head without a PDU
  rule "scheduler drops failed job"
    job_count[c] > 0
    & record_table[job_list[c][0]].state = FAILED
  ==>
  var s: Slot;
  begin
    s := job_list[c][0];
    pop_job(c);
    if record_table[s].release then
      retire(s);
    end;
  end;
end;

-- TCP engine and target

procedure target_capsule(c: Conn; p: Pdu);
var s: Slot;
begin
  s := p.slot;
  for d: Conn do
    assert target[d][s].state != T_OPEN "capsule for a CID that is outstanding at the target";
  end;
  assert software[s].state = SW_OUTSTANDING & software[s].conn = c & software[s].generation = p.generation
    "capsule that software did not post";
  assert p.length = software[s].length "capsule with a wrong length";
  assert p.in_capsule = (p.length >= 1 & p.length <= ICD_SIZE) "wrong in-capsule decision";
  target[c][s].generation := p.generation;
  target[c][s].length := p.length;
  if p.length = 0 | p.in_capsule then
    target[c][s].state := T_DONE;
    undefine target[c][s].sent;
    undefine target[c][s].received;
    undefine target[c][s].r2t_out;
    undefine target[c][s].ttag;
    undefine target[c][s].r2t_end;
    complete(s, true);
  else
    target[c][s].state := T_OPEN;
    target[c][s].sent := 0;
    target[c][s].received := 0;
    target[c][s].r2t_out := false;
  end;
end;

procedure target_h2c(c: Conn; p: Pdu);
var s: Slot;
begin
  s := p.slot;
  if target[c][s].state = T_FAILED then
    return;
  end;
  assert target[c][s].state = T_OPEN "H2C data for a command that is not open";
  assert target[c][s].generation = p.generation "H2C data with a stale CID";
  assert target[c][s].r2t_out "H2C data before its R2T";
  assert target[c][s].ttag = p.ttag "H2C data with a wrong TTAG";
  assert p.data_offset = target[c][s].received "H2C data out of order or repeated";
  assert p.data_length >= 1 & p.data_length <= MAX_H2C "DATAL out of range";
  assert p.data_offset + p.data_length <= target[c][s].r2t_end "H2C data beyond its R2T";
  assert p.last = (p.data_offset + p.data_length = target[c][s].r2t_end) "LAST_PDU wrong";
  target[c][s].received := p.data_offset + p.data_length;
  if p.last then
    target[c][s].r2t_out := false;
    undefine target[c][s].ttag;
    undefine target[c][s].r2t_end;
  end;
  if target[c][s].received = target[c][s].length then
    target[c][s].state := T_DONE;
    undefine target[c][s].sent;
    undefine target[c][s].received;
    undefine target[c][s].r2t_out;
    complete(s, true);
  end;
end;

ruleset c: Conn do
  -- The TCP engine sends the head PDU and returns its credit, which the engine adds to the window
  rule "TCP engine sends PDU"
    stream_count[c] > 0
  ==>
  var p: Pdu;
  begin
    p := stream[c][0];
    pop_pdu(c);
    assert window[c] + p.plen <= WINDOW_POOL "window above the pool";
    window[c] := window[c] + p.plen;
    if p.kind = PDU_CAPSULE then
      target_capsule(c, p);
    else
      target_h2c(c, p);
    end;
  end;
end;

ruleset c: Conn; s: Slot; l: 1..MAX_LENGTH do
  -- One R2T outstanding per command, in ascending order
  rule "target sends R2T"
    target[c][s].state = T_OPEN & !target[c][s].r2t_out
    & target[c][s].sent + l <= target[c][s].length & r2t_count[c] < R2T_DEPTH
  ==>
  var m: R2t;
  begin
    m.slot := s;
    m.generation := target[c][s].generation;
    m.ttag := target[c][s].sent;
    m.offset := target[c][s].sent;
    m.length := l;
    m.bad := false;
    push_r2t(c, m);
    target[c][s].r2t_out := true;
    target[c][s].ttag := target[c][s].sent;
    target[c][s].r2t_end := target[c][s].sent + l;
    target[c][s].sent := target[c][s].sent + l;
  end;
end;

ruleset c: Conn; s: Slot; zero: boolean do
  -- A range that the engine must drop: zero length, or one unit past DATA_LENGTH
  rule "target sends bad R2T"
    target[c][s].state = T_OPEN & fault_budget > 0
    & r2t_count[c] < R2T_DEPTH
  ==>
  var m: R2t; o: Offset; l: Length;
  begin
    o := 0;
    if zero then
      l := 0;
    else
      l := target[c][s].length;
      if l = MAX_LENGTH then
        o := 1;
      else
        l := l + 1;
      end;
    end;
    fault_budget := fault_budget - 1;
    m.slot := s;
    m.generation := target[c][s].generation;
    m.ttag := o;
    m.offset := o;
    m.length := l;
    m.bad := true;
    push_r2t(c, m);
  end;
end;

ruleset c: Conn; s: Slot do
  rule "target fails command early"
    target[c][s].state = T_OPEN & fault_budget > 0
  ==>
  begin
    fault_budget := fault_budget - 1;
    target[c][s].state := T_FAILED;
    undefine target[c][s].sent;
    undefine target[c][s].received;
    undefine target[c][s].r2t_out;
    undefine target[c][s].ttag;
    undefine target[c][s].r2t_end;
    complete(s, false);
  end;
end;

-- Conservation of credit

invariant "window plus bytes in flight equals the pool"
  forall c: Conn do
    window[c] + stream_bytes(c) = WINDOW_POOL
  endforall;

invariant "one job per slot"
  forall s: Slot do
    (exists c: Conn do exists i: 0..SLOT_COUNT - 1 do i < job_count[c] & job_list[c][i] = s endexists endexists)
    = record_table[s].queued
  endforall;

invariant "queued slot is not free or waiting"
  forall s: Slot do
    record_table[s].queued -> (record_table[s].state != FREE & record_table[s].state != WAIT)
  endforall;

-- Drain check. Every rule spends a budget or moves a command on, so the graph has no cycle, and a stuck
-- state that is not drained is a deadlock.
function drained(): boolean;
begin
  return sqe_count = 0
    & forall s: Slot do software[s].state = SW_IDLE & record_table[s].state = FREE endforall
    & forall c: Conn do stream_count[c] = 0 & r2t_count[c] = 0 endforall;
end;

rule "run complete"
  command_budget = 0 & drained()
==>
begin
end;
