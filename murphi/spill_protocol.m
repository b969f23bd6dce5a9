-- Spill, refill and drain messages between one slice and the top
--
-- One flow of one slice with a window of two slots, so that a slot is reused
-- and both slots share one spill index word. The sender offers three segments
-- in any order the window allows, may re-arm the flow once at any point, and
-- then offers three more from the new start. Every rule is one step of one
-- unit, and a message that its receiver does not expect in its state is an
-- error.

const
  WINDOW: 2;
  SEGMENTS: 3;
  PAIRS: 2;
  RESERVE: 1;
  CREDIT: 2;
  WRITES: 2;

  -- Design rules. make model also runs the model with each one switched off
  -- and expects a counterexample.
  CLAIM_AHEAD: true;
  FREE_AT_ACK: true;
  LOCK_WORD: true;
  WAIT_WRITE: true;
  HOLD_PENDING: true;
  CLEAR_AFTER_WRITES: true;
  COMPLETE_AFTER_CLEAR: true;

type
  SeqT: 0..2 * SEGMENTS - 1;
  SlotT: 0..WINDOW - 1;
  EntryT: 0..PAIRS - 1;
  EntryFindT: 0..PAIRS;
  StageT: 0..CREDIT - 1;
  StageCountT: 0..CREDIT;
  WriteT: 0..WRITES - 1;
  OffsetT: 0..SEGMENTS - 1;
  OffsetFindT: 0..SEGMENTS;
  EpochT: 0..1;
  CountT: 0..PAIRS;

  -- Segment data, named by the segment it belongs to
  Token: record
    seq: SeqT;
    epoch: EpochT;
  end;

  Word: array [SlotT] of boolean;

  EntryState: enum { FREE, RESIDENT, DRAINING, SPILLING };
  Entry: record
    state: EntryState;
    slot: SlotT;
    seq: SeqT;
    data: Token;
  end;

  OutKind: enum { OUT_NONE, OUT_DRAIN, OUT_SPILL, OUT_PLACEHOLDER };
  Output: record
    kind: OutKind;
    entry: EntryT;
    seq: SeqT;
    data: Token;
  end;

  RearmState: enum { REARM_IDLE, REARM_FLUSH, REARM_SPILLS, REARM_CLEAR };

  WriteState: enum { WRITE_FREE, WRITE_SET_READ, WRITE_SET_WRITE, WRITE_SET };
  WriteEntry: record
    state: WriteState;
    response: boolean;
    entry: EntryT;
    slot: SlotT;
    data: Token;
    copy: Word;
  end;

  StageState: enum { STAGE_WAIT_WRITE, STAGE_CLEAR_READ, STAGE_CLEAR_WRITE, STAGE_COMPLETE };
  Stage: record
    state: StageState;
    taken: boolean;
    seq: SeqT;
    slot: SlotT;
    failed: boolean;
    data: Token;
    copy: Word;
  end;

var
  -- sender
  send_epoch: EpochT;
  base: SeqT;
  sent: array [OffsetT] of boolean;
  rearm_used: boolean;
  in_valid: boolean;
  in_seq: SeqT;

  -- slice
  next_seq: SeqT;
  arrived: array [SlotT] of boolean;
  entries: array [EntryT] of Entry;
  ahead: SeqT;
  drain: SeqT;
  sout: Output;
  ack: array [EntryT] of boolean;
  rearm: RearmState;
  rearm_seq: SeqT;
  clear_request: boolean;
  clear_done: boolean;

  -- top
  writes: array [WriteT] of WriteEntry;
  staged: array [StageT] of Stage;
  staged_count: StageCountT;
  word: Word;
  locked: boolean;
  host: array [SlotT] of Token;

  -- checker
  out_epoch: EpochT;
  expect: SeqT;
  host_owned: array [SlotT] of boolean;

-- Functions and procedures

function slot_of(seq: SeqT): SlotT;
begin
  return seq % WINDOW;
end;

function lowest_unsent(): OffsetFindT;
begin
  for offset: OffsetT do
    if !sent[offset] then
      return offset;
    endif;
  endfor;
  return SEGMENTS;
end;

function find_entry(slot: SlotT): EntryFindT;
begin
  for e: EntryT do
    if entries[e].state != FREE & entries[e].slot = slot then
      return e;
    endif;
  endfor;
  return PAIRS;
end;

function find_free(): EntryFindT;
begin
  for e: EntryT do
    if entries[e].state = FREE then
      return e;
    endif;
  endfor;
  return PAIRS;
end;

function free_pairs(): CountT;
var count: CountT;
begin
  count := 0;
  for e: EntryT do
    if entries[e].state = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function write_outstanding(slot: SlotT): boolean;
begin
  return exists w: WriteT do
    writes[w].state != WRITE_FREE & writes[w].response & writes[w].slot = slot
  endexists;
end;

function head_stage(): StageCountT;
begin
  for s: StageT do
    if s < staged_count & !staged[s].taken then
      return s;
    endif;
  endfor;
  return CREDIT;
end;

procedure free_entry(e: EntryT);
begin
  assert entries[e].state != FREE "line pair freed twice";
  entries[e].state := FREE;
  undefine entries[e].slot;
  undefine entries[e].seq;
  undefine entries[e].data;
end;

procedure clear_output();
begin
  sout.kind := OUT_NONE;
  undefine sout.entry;
  undefine sout.seq;
  undefine sout.data;
end;

procedure free_write(w: WriteT);
begin
  writes[w].state := WRITE_FREE;
  undefine writes[w].response;
  undefine writes[w].entry;
  undefine writes[w].slot;
  undefine writes[w].data;
  undefine writes[w].copy;
end;

-- Staging is freed in request order, once taken and complete
procedure retire_stages();
begin
  while staged_count > 0 & staged[0].taken & staged[0].state = STAGE_COMPLETE do
    for s: StageT do
      if s + 1 < staged_count then
        staged[s] := staged[s + 1];
      endif;
    endfor;
    staged_count := staged_count - 1;
    undefine staged[staged_count];
  endwhile;
end;

-- Egress checker: order, count and data of the one flow
procedure deliver(seq: SeqT; data: Token);
begin
  assert seq = expect "segment left out of order";
  assert data.seq = seq & data.epoch = out_epoch "segment left with another segment's data";
  expect := expect + 1;
end;

-- Hold an arrival while the previous segment of its slot has not left.
-- The index shows that segment only while it holds pairs, so the drain
-- position and a waiting placeholder are checked as well.
function slot_busy(seq: SeqT): boolean;
begin
  if find_entry(slot_of(seq)) != PAIRS then
    return true;
  endif;
  if HOLD_PENDING & seq >= WINDOW then
    if seq - WINDOW >= drain then
      return true;
    endif;
    if sout.kind = OUT_PLACEHOLDER & sout.seq = seq - WINDOW then
      return true;
    endif;
  endif;
  return false;
end;

startstate
begin
  send_epoch := 0;
  base := 0;
  for offset: OffsetT do
    sent[offset] := false;
  endfor;
  rearm_used := false;
  in_valid := false;
  undefine in_seq;

  next_seq := 0;
  for slot: SlotT do
    arrived[slot] := false;
    word[slot] := false;
    undefine host[slot];
    host_owned[slot] := false;
  endfor;
  for e: EntryT do
    entries[e].state := FREE;
    undefine entries[e].slot;
    undefine entries[e].seq;
    undefine entries[e].data;
    ack[e] := false;
  endfor;
  ahead := 0;
  drain := 0;
  clear_output();
  rearm := REARM_IDLE;
  undefine rearm_seq;
  clear_request := false;
  clear_done := false;

  for w: WriteT do
    free_write(w);
  endfor;
  staged_count := 0;
  undefine staged;
  locked := false;

  out_epoch := 0;
  expect := 0;
end;

-- Sender

ruleset offset: OffsetT do
  rule "send segment"
    !in_valid & !sent[offset] & offset < lowest_unsent() + WINDOW
  ==>
  begin
    sent[offset] := true;
    in_valid := true;
    in_seq := base + offset;
  end;
end;

ruleset start: OffsetT do
  rule "write FLOW_CMD re-arm"
    !rearm_used & !in_valid
  ==>
  begin
    rearm_used := true;
    rearm := REARM_FLUSH;
    rearm_seq := start;
    send_epoch := 1;
    base := start;
    for offset: OffsetT do
      sent[offset] := false;
    endfor;
  end;
end;

-- Slice: arrival, window and drain jobs

rule "slice accepts segment"
  in_valid & rearm = REARM_IDLE & !slot_busy(in_seq) & free_pairs() > 0
==>
var e: EntryFindT;
begin
  -- An arrival behind the head that would leave fewer than the reserve free
  -- is dropped. The window hold keeps one flow from getting there, and the
  -- drop is modelled in the pipeline model.
  assert in_seq = next_seq | free_pairs() > RESERVE "arrival behind the head reached the reserve";

  e := find_free();
  entries[e].state := RESIDENT;
  entries[e].slot := slot_of(in_seq);
  entries[e].seq := in_seq;
  entries[e].data.seq := in_seq;
  entries[e].data.epoch := send_epoch;
  assert !arrived[slot_of(in_seq)] "arrival bit already set";
  arrived[slot_of(in_seq)] := true;

  -- d = 0: advance over the run of set bits, which queues the drain job
  while arrived[slot_of(next_seq)] do
    arrived[slot_of(next_seq)] := false;
    next_seq := next_seq + 1;
  endwhile;

  in_valid := false;
  undefine in_seq;
end;

-- Refill look-ahead, in drain order against staging credit
rule "look-ahead passes resident segment"
  ahead < next_seq & find_entry(slot_of(ahead)) != PAIRS
  & entries[find_entry(slot_of(ahead))].state != SPILLING
==>
var e: EntryFindT;
begin
  e := find_entry(slot_of(ahead));
  assert entries[e].seq = ahead "index hit on another segment";
  if entries[e].state != RESIDENT then
    error "look-ahead met a segment already claimed";
  endif;
  if CLAIM_AHEAD then
    entries[e].state := DRAINING;
  endif;
  ahead := ahead + 1;
end;

rule "look-ahead requests refill"
  ahead < next_seq & find_entry(slot_of(ahead)) = PAIRS & staged_count < CREDIT
==>
begin
  staged[staged_count].state := STAGE_WAIT_WRITE;
  staged[staged_count].taken := false;
  staged[staged_count].seq := ahead;
  staged[staged_count].slot := slot_of(ahead);
  staged[staged_count].failed := false;
  undefine staged[staged_count].data;
  undefine staged[staged_count].copy;
  staged_count := staged_count + 1;
  ahead := ahead + 1;
end;

-- Drain data pointer, into the output buffer
rule "drain reads segment"
  drain < ahead & sout.kind = OUT_NONE & find_entry(slot_of(drain)) != PAIRS
  & entries[find_entry(slot_of(drain))].state != SPILLING
==>
var e: EntryFindT;
begin
  e := find_entry(slot_of(drain));
  assert entries[e].seq = drain "index hit on another segment";
  if CLAIM_AHEAD & entries[e].state != DRAINING then
    error "drain met an unclaimed segment";
  endif;
  sout.kind := OUT_DRAIN;
  sout.seq := entries[e].seq;
  sout.data := entries[e].data;
  free_entry(e);
  drain := drain + 1;
end;

rule "drain sends placeholder"
  drain < ahead & sout.kind = OUT_NONE & find_entry(slot_of(drain)) = PAIRS
==>
begin
  sout.kind := OUT_PLACEHOLDER;
  sout.seq := drain;
  drain := drain + 1;
end;

-- Spill start: the victim is any resident segment
ruleset e: EntryT do
  rule "spill starts"
    entries[e].state = RESIDENT & sout.kind = OUT_NONE
  ==>
  begin
    entries[e].state := SPILLING;
    sout.kind := OUT_SPILL;
    sout.entry := e;
    sout.seq := entries[e].seq;
    sout.data := entries[e].data;
  end;
end;

ruleset e: EntryT do
  rule "slice takes rfl_ack"
    ack[e]
  ==>
  begin
    ack[e] := false;
    if FREE_AT_ACK then
      if entries[e].state != SPILLING then
        error "acknowledge for an entry that is not spilling";
      endif;
      free_entry(e);
    endif;
  end;
end;

-- Slice: re-arm as a flush
rule "re-arm flushes resident segments"
  rearm = REARM_FLUSH & drain = next_seq
  & sout.kind != OUT_DRAIN & sout.kind != OUT_PLACEHOLDER
==>
begin
  for e: EntryT do
    if entries[e].state = RESIDENT then
      free_entry(e);
    endif;
  endfor;
  rearm := REARM_SPILLS;
end;

rule "re-arm sends rfl_clear"
  rearm = REARM_SPILLS
  & forall e: EntryT do entries[e].state != SPILLING endforall
==>
begin
  clear_request := true;
  rearm := REARM_CLEAR;
end;

rule "slice takes rfl_clear_done"
  clear_done
==>
begin
  if rearm != REARM_CLEAR then
    error "clear done without a re-arm";
  endif;
  clear_done := false;
  next_seq := rearm_seq;
  for slot: SlotT do
    arrived[slot] := false;
  endfor;
  ahead := rearm_seq;
  drain := rearm_seq;
  rearm := REARM_IDLE;
  undefine rearm_seq;
  out_epoch := 1;
  expect := next_seq;
end;

-- Top: egress merge

rule "merge takes drained segment"
  sout.kind = OUT_DRAIN
==>
begin
  deliver(sout.seq, sout.data);
  clear_output();
end;

rule "merge takes placeholder"
  sout.kind = OUT_PLACEHOLDER & head_stage() != CREDIT
  & (staged[head_stage()].state = STAGE_COMPLETE
     | (!COMPLETE_AFTER_CLEAR & staged[head_stage()].state != STAGE_WAIT_WRITE))
==>
var s: StageCountT;
begin
  s := head_stage();
  if staged[s].seq != sout.seq then
    error "placeholder does not match the staged segment";
  endif;
  assert !staged[s].failed "segment left as an error line";
  deliver(staged[s].seq, staged[s].data);
  staged[s].taken := true;
  retire_stages();
  clear_output();
end;

rule "merge meets placeholder with nothing staged"
  sout.kind = OUT_PLACEHOLDER & head_stage() = CREDIT
==>
begin
  error "placeholder with no refill request";
end;

-- Top: spill engine

rule "spill engine takes spill segment"
  sout.kind = OUT_SPILL
  & exists w: WriteT do writes[w].state = WRITE_FREE endexists
==>
var slot: SlotT;
var chosen: WriteT;
begin
  slot := slot_of(sout.seq);
  assert !host_owned[slot] "host slot owned twice";
  assert !write_outstanding(slot) "host slot written twice";
  host_owned[slot] := true;
  for w: WriteT do
    if writes[w].state = WRITE_FREE then
      chosen := w;
    endif;
  endfor;
  writes[chosen].state := WRITE_SET_READ;
  writes[chosen].response := true;
  writes[chosen].entry := sout.entry;
  writes[chosen].slot := slot;
  writes[chosen].data := sout.data;
  if !FREE_AT_ACK then
    free_entry(sout.entry);
  endif;
  clear_output();
end;

ruleset w: WriteT do
  rule "index set reads word"
    writes[w].state = WRITE_SET_READ & !locked
  ==>
  begin
    writes[w].copy := word;
    locked := LOCK_WORD;
    writes[w].state := WRITE_SET_WRITE;
  end;

  rule "index set writes word"
    writes[w].state = WRITE_SET_WRITE
  ==>
  begin
    writes[w].copy[writes[w].slot] := true;
    word := writes[w].copy;
    undefine writes[w].copy;
    locked := false;
    assert !ack[writes[w].entry] "second acknowledge for one entry";
    ack[writes[w].entry] := true;
    if writes[w].response then
      writes[w].state := WRITE_SET;
    else
      free_write(w);
    endif;
  end;

  rule "AXI write response"
    writes[w].state != WRITE_FREE & writes[w].response
  ==>
  begin
    host[writes[w].slot] := writes[w].data;
    writes[w].response := false;
    if writes[w].state = WRITE_SET then
      free_write(w);
    endif;
  end;
end;

rule "top clears spill index word"
  clear_request & !locked
  & (!CLEAR_AFTER_WRITES | forall w: WriteT do writes[w].state = WRITE_FREE endforall)
==>
begin
  for slot: SlotT do
    word[slot] := false;
    host_owned[slot] := false;
  endfor;
  clear_request := false;
  clear_done := true;
end;

-- Top: refill engine

ruleset s: StageT do
  rule "refill reads host slot"
    s < staged_count & staged[s].state = STAGE_WAIT_WRITE
    & (!WAIT_WRITE | !write_outstanding(staged[s].slot))
  ==>
  begin
    -- header check on beat 0
    if isundefined(host[staged[s].slot].seq) then
      staged[s].failed := true;
    elsif host[staged[s].slot].seq != staged[s].seq then
      staged[s].failed := true;
    else
      staged[s].data := host[staged[s].slot];
    endif;
    host_owned[staged[s].slot] := false;
    staged[s].state := STAGE_CLEAR_READ;
  end;

  rule "refill clear reads word"
    s < staged_count & staged[s].state = STAGE_CLEAR_READ & !locked
  ==>
  begin
    staged[s].copy := word;
    locked := LOCK_WORD;
    if !staged[s].copy[staged[s].slot] then
      staged[s].failed := true;
    endif;
    staged[s].state := STAGE_CLEAR_WRITE;
  end;

  rule "refill clear writes word"
    s < staged_count & staged[s].state = STAGE_CLEAR_WRITE
  ==>
  begin
    staged[s].copy[staged[s].slot] := false;
    word := staged[s].copy;
    undefine staged[s].copy;
    locked := false;
    staged[s].state := STAGE_COMPLETE;
    retire_stages();
  end;
end;

-- Properties

function at_rest(): boolean;
begin
  return lowest_unsent() = SEGMENTS & !in_valid & rearm = REARM_IDLE
    & sout.kind = OUT_NONE & staged_count = 0
    & (forall w: WriteT do writes[w].state = WRITE_FREE endforall)
    & (forall e: EntryT do !ack[e] endforall)
    & !clear_request & !clear_done & !locked & drain = next_seq;
end;

invariant "one index entry per tag"
  forall a: EntryT do forall b: EntryT do
    a = b | entries[a].state = FREE | entries[b].state = FREE
    | entries[a].slot != entries[b].slot
  endforall endforall;

invariant "no index bit left set at rest"
  at_rest() -> forall slot: SlotT do !word[slot] endforall;

invariant "no line pair held at rest"
  at_rest() -> forall e: EntryT do entries[e].state = FREE endforall;

invariant "no host slot held at rest"
  at_rest() -> forall slot: SlotT do !host_owned[slot] endforall;

invariant "every segment left at rest"
  at_rest() -> (next_seq = base + SEGMENTS & expect = next_seq);

liveness "reaches rest"
  at_rest();

-- Collisions the model must reach

cover "spill set and refill clear meet on one word"
  locked & exists w: WriteT do exists s: StageT do
    s < staged_count
    & ((writes[w].state = WRITE_SET_READ & staged[s].state = STAGE_CLEAR_WRITE)
       | (writes[w].state = WRITE_SET_WRITE & staged[s].state = STAGE_CLEAR_READ))
  endexists endexists;

cover "refill waits for a write response"
  exists s: StageT do
    s < staged_count & staged[s].state = STAGE_WAIT_WRITE & write_outstanding(staged[s].slot)
  endexists;

cover "look-ahead waits for a spill acknowledge"
  ahead < next_seq & find_entry(slot_of(ahead)) != PAIRS
  & entries[find_entry(slot_of(ahead))].state = SPILLING;

cover "refill requested past a claimed segment"
  drain < ahead & staged_count > 0 & find_entry(slot_of(drain)) != PAIRS
  & entries[find_entry(slot_of(drain))].state = DRAINING;

cover "arrival held for a spilled segment not yet read back"
  in_valid & rearm = REARM_IDLE & find_entry(slot_of(in_seq)) = PAIRS & slot_busy(in_seq);

cover "re-arm discards a spilled segment"
  clear_request & exists slot: SlotT do word[slot] endexists;

cover "re-arm waits for a write response"
  clear_request & exists w: WriteT do writes[w].state != WRITE_FREE endexists;
