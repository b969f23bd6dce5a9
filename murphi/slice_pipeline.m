-- Slice context pipeline, segment index, drain and spill, cycle by cycle
--
-- Each firing of "clock" is one clk_core cycle. A header sits in the input
-- flops while its context read is issued, the read data is registered, and
-- the compute stage decides in the next cycle, bypassing from its output
-- register and the one-entry write buffer. Two flows of two segments of two
-- lines share three pairs, and the top is reduced to one event a cycle.

const
  FLOWS: 2;
  WINDOW: 2;
  SEGMENTS: 2;
  PAIRS: 3;
  RESERVE: 1;
  JOBS: 3;

  -- Design rules. make model also runs the model with each one switched off
  -- and expects a counterexample.
  BYPASS_OUTPUT: true;
  REARM_TOKEN: true;
  KEEP_COPY_ONLY_IF_IDLE: true;
  FLUSH_WINS: true;

type
  FlowT: 0..FLOWS - 1;
  SeqT: 0..2 * SEGMENTS;
  SlotT: 0..WINDOW - 1;
  EntryT: 0..PAIRS - 1;
  EntryFindT: 0..PAIRS;
  CountT: 0..PAIRS;
  JobT: 0..JOBS - 1;
  JobCountT: 0..JOBS;
  OffsetT: 0..SEGMENTS - 1;
  OffsetFindT: 0..SEGMENTS;
  EpochT: 0..1;
  LineT: 0..2;
  RunT: 0..WINDOW;

  Token: record
    flow: FlowT;
    seq: SeqT;
    epoch: EpochT;
  end;

  Context: record
    next_seq: SeqT;
    bits: array [SlotT] of boolean;
  end;

  StageKind: enum { SEGMENT, STATUS, REARM };
  Stage: record
    valid: boolean;
    kind: StageKind;
    flow: FlowT;
    seq: SeqT;
    entry: EntryT;
    copy: boolean;
    read: Context;
    expect: Context;
  end;

  Result: record
    valid: boolean;
    pending: boolean;
    flow: FlowT;
    context: Context;
  end;

  EntryState: enum { FREE, ARRIVING, RESIDENT, DRAINING, SPILLING };
  Entry: record
    state: EntryState;
    flow: FlowT;
    slot: SlotT;
    seq: SeqT;
    data: Token;
  end;

  Job: record
    flow: FlowT;
    first: SeqT;
    count: RunT;
  end;

  DrainState: enum { DRAIN_IDLE, DRAIN_LOOKUP, DRAIN_READ };
  Drain: record
    state: DrainState;
    flow: FlowT;
    seq: SeqT;
    remaining: RunT;
    entry: EntryT;
  end;

  BufferKind: enum { BUFFER_EMPTY, BUFFER_COPY, BUFFER_DRAIN, BUFFER_SPILL, BUFFER_PLACEHOLDER };
  Buffer: record
    kind: BufferKind;
    lines: LineT;
    flow: FlowT;
    seq: SeqT;
    entry: EntryT;
    data: Token;
  end;

  Staged: record
    valid: boolean;
    ready: boolean;
    flow: FlowT;
    seq: SeqT;
    data: Token;
  end;

  CommandOp: enum { OP_STATUS, OP_REARM };
  Command: record
    valid: boolean;
    injected: boolean;
    op: CommandOp;
    flow: FlowT;
    seq: SeqT;
  end;

  -- Choices of one cycle: the sender's offer, one top event, a spill victim
  OfferKind: enum { OFFER_NONE, OFFER_SEGMENT, OFFER_STATUS, OFFER_REARM };
  OfferT: 0..FLOWS * SEGMENTS + FLOWS + SEGMENTS;
  TopEvent: enum { TOP_NONE, TOP_TAKE, TOP_ACK, TOP_STAGE };
  VictimT: 0..PAIRS;

var
  -- sender
  sent: array [FlowT] of array [OffsetT] of boolean;
  base: array [FlowT] of SeqT;
  send_epoch: array [FlowT] of EpochT;
  status_used: boolean;
  rearm_used: boolean;

  -- input, commands and context pipeline
  command: Command;
  head: Stage;
  middle: Stage;
  compute: Stage;
  line2: boolean;
  line2_entry: EntryT;
  output: Result;
  write_buffer: Result;
  contexts: array [FlowT] of Context;

  -- segment index, pairs, drain jobs, output buffer
  entries: array [EntryT] of Entry;
  jobs: array [JobT] of Job;
  job_count: JobCountT;
  drain: Drain;
  buffer: Buffer;

  -- top
  ack: array [EntryT] of boolean;
  staged: Staged;
  host: array [FlowT] of array [SlotT] of Token;

  -- checker
  resting: boolean;
  reference: array [FlowT] of Context;
  out_epoch: array [FlowT] of EpochT;
  expect: array [FlowT] of SeqT;

-- Functions and procedures

function slot_of(seq: SeqT): SlotT;
begin
  return seq % WINDOW;
end;

function lowest_unsent(flow: FlowT): OffsetFindT;
begin
  for offset: OffsetT do
    if !sent[flow][offset] then
      return offset;
    endif;
  endfor;
  return SEGMENTS;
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

function find_free(): EntryFindT;
begin
  for e: EntryT do
    if entries[e].state = FREE then
      return e;
    endif;
  endfor;
  return PAIRS;
end;

function find_tag(flow: FlowT; slot: SlotT): EntryFindT;
begin
  for e: EntryT do
    if entries[e].state != FREE & entries[e].state != ARRIVING
       & entries[e].flow = flow & entries[e].slot = slot then
      return e;
    endif;
  endfor;
  return PAIRS;
end;

function empty_context(start: SeqT): Context;
var c: Context;
begin
  c.next_seq := start;
  for slot: SlotT do
    c.bits[slot] := false;
  endfor;
  return c;
end;

function window_empty(c: Context): boolean;
begin
  return forall slot: SlotT do !c.bits[slot] endforall;
end;

-- Drop at the reserve: an arrival behind the head that leaves fewer than
-- the reserve free
function refused(c: Context; seq: SeqT; free: CountT): boolean;
begin
  return seq != c.next_seq & free < RESERVE;
end;

-- Arrival decision: the bitmap is held by absolute slot
function decide(c: Context; seq: SeqT; free: CountT): Context;
var n: Context;
begin
  n := c;
  assert seq >= c.next_seq & seq < c.next_seq + WINDOW "segment judged outside the window";
  assert !c.bits[slot_of(seq)] "segment judged a duplicate";
  if refused(c, seq, free) then
    return n;
  endif;
  n.bits[slot_of(seq)] := true;
  while n.bits[slot_of(n.next_seq)] do
    n.bits[slot_of(n.next_seq)] := false;
    n.next_seq := n.next_seq + 1;
  endwhile;
  return n;
end;

function same_context(a: Context; b: Context): boolean;
begin
  return a.next_seq = b.next_seq
    & forall slot: SlotT do a.bits[slot] = b.bits[slot] endforall;
end;

function offer_kind(offer: OfferT): OfferKind;
begin
  if offer = 0 then
    return OFFER_NONE;
  elsif offer <= FLOWS * SEGMENTS then
    return OFFER_SEGMENT;
  elsif offer <= FLOWS * SEGMENTS + FLOWS then
    return OFFER_STATUS;
  else
    return OFFER_REARM;
  endif;
end;

function offer_flow(offer: OfferT): FlowT;
begin
  if offer_kind(offer) = OFFER_SEGMENT then
    return (offer - 1) / SEGMENTS;
  elsif offer_kind(offer) = OFFER_STATUS then
    return offer - 1 - FLOWS * SEGMENTS;
  else
    return 0;
  endif;
end;

function offer_offset(offer: OfferT): OffsetT;
begin
  if offer_kind(offer) = OFFER_SEGMENT then
    return (offer - 1) % SEGMENTS;
  else
    return offer - 1 - FLOWS * SEGMENTS - FLOWS;
  endif;
end;

function flow_in_pipeline(flow: FlowT): boolean;
begin
  return (head.valid & head.flow = flow) | (middle.valid & middle.flow = flow)
    | (compute.valid & compute.flow = flow);
end;

function flow_quiet(flow: FlowT): boolean;
begin
  return !flow_in_pipeline(flow)
    & (forall j: JobT do j >= job_count | jobs[j].flow != flow endforall)
    & (drain.state = DRAIN_IDLE | drain.flow != flow)
    & (buffer.kind = BUFFER_EMPTY | buffer.kind = BUFFER_SPILL | buffer.flow != flow)
    & (forall e: EntryT do
         entries[e].state != SPILLING & entries[e].state != ARRIVING
         | entries[e].flow != flow
       endforall);
end;

procedure free_entry(e: EntryT);
begin
  assert entries[e].state != FREE "line pair freed twice";
  entries[e].state := FREE;
  undefine entries[e].flow;
  undefine entries[e].slot;
  undefine entries[e].seq;
  undefine entries[e].data;
end;

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.flow;
  undefine s.seq;
  undefine s.entry;
  undefine s.copy;
  undefine s.read;
  undefine s.expect;
end;

procedure clear_result(var r: Result);
begin
  r.valid := false;
  r.pending := false;
  undefine r.flow;
  undefine r.context;
end;

procedure clear_buffer();
begin
  buffer.kind := BUFFER_EMPTY;
  undefine buffer.lines;
  undefine buffer.flow;
  undefine buffer.seq;
  undefine buffer.entry;
  undefine buffer.data;
end;

procedure clear_drain();
begin
  drain.state := DRAIN_IDLE;
  undefine drain.flow;
  undefine drain.seq;
  undefine drain.remaining;
  undefine drain.entry;
end;

procedure clear_staged();
begin
  staged.valid := false;
  undefine staged.ready;
  undefine staged.flow;
  undefine staged.seq;
  undefine staged.data;
end;

procedure push_job(flow: FlowT; first: SeqT; count: RunT);
begin
  assert job_count < JOBS "drain job queue overflow";
  jobs[job_count].flow := flow;
  jobs[job_count].first := first;
  jobs[job_count].count := count;
  job_count := job_count + 1;
end;

procedure pop_job();
begin
  for j: JobT do
    if j + 1 < job_count then
      jobs[j] := jobs[j + 1];
    endif;
  endfor;
  job_count := job_count - 1;
  undefine jobs[job_count];
end;

-- Egress checker
procedure deliver(flow: FlowT; seq: SeqT; data: Token);
begin
  assert seq = expect[flow] "segment left out of order";
  assert data.flow = flow & data.seq = seq & data.epoch = out_epoch[flow]
    "segment left with another segment's data";
  expect[flow] := expect[flow] + 1;
end;

startstate
begin
  for f: FlowT do
    for offset: OffsetT do
      sent[f][offset] := false;
    endfor;
    base[f] := 0;
    send_epoch[f] := 0;
    contexts[f] := empty_context(0);
    reference[f] := empty_context(0);
    out_epoch[f] := 0;
    expect[f] := 0;
    undefine host[f];
  endfor;
  status_used := false;
  rearm_used := false;
  resting := false;

  command.valid := false;
  undefine command.injected;
  undefine command.op;
  undefine command.flow;
  undefine command.seq;
  clear_stage(head);
  clear_stage(middle);
  clear_stage(compute);
  line2 := false;
  undefine line2_entry;
  clear_result(output);
  clear_result(write_buffer);

  for e: EntryT do
    entries[e].state := FREE;
    undefine entries[e].flow;
    undefine entries[e].slot;
    undefine entries[e].seq;
    undefine entries[e].data;
    ack[e] := false;
  endfor;
  job_count := 0;
  undefine jobs;
  clear_drain();
  clear_buffer();
  clear_staged();
end;

ruleset offer: OfferT; event: TopEvent; victim: VictimT do
  rule "clock"
    -- the sender's offer must be legal for it
    (offer_kind(offer) = OFFER_NONE
     | (offer_kind(offer) = OFFER_SEGMENT
        & !sent[offer_flow(offer)][offer_offset(offer)]
        & offer_offset(offer) < lowest_unsent(offer_flow(offer)) + WINDOW)
     | (offer_kind(offer) = OFFER_STATUS & !status_used & !command.valid)
     | (offer_kind(offer) = OFFER_REARM & !rearm_used & !command.valid))
    -- the top's event must be possible
    & (event = TOP_NONE
       | (event = TOP_TAKE & buffer.kind != BUFFER_EMPTY & buffer.kind != BUFFER_COPY
          & (buffer.kind = BUFFER_PLACEHOLDER | buffer.lines = 2)
          & (buffer.kind != BUFFER_PLACEHOLDER | (staged.valid & staged.ready)))
       | (event = TOP_ACK & exists e: EntryT do ack[e] endexists)
       | (event = TOP_STAGE & staged.valid & !staged.ready))
    & (victim = PAIRS | entries[victim].state = RESIDENT)
  ==>
  var
    start_output: Result;
    start_write_buffer: Result;
    start_buffer: Buffer;
    start_free: CountT;
    context_busy: boolean;
    data_busy: boolean;
    bypassed: Context;
    decided: Context;
    found: EntryFindT;
    drain_takes_buffer: boolean;
    keep_copy: boolean;
    drop: boolean;
    run: RunT;
    e: EntryFindT;
    acked: EntryFindT;
    flushing: boolean;
  begin
    start_output := output;
    start_write_buffer := write_buffer;
    start_buffer := buffer;
    start_free := free_pairs();
    context_busy := head.valid;
    data_busy := (head.valid & head.kind = SEGMENT) | line2;
    drain_takes_buffer := false;
    acked := PAIRS;
    flushing := false;

    -- Top event

    switch event
    case TOP_TAKE:
      switch buffer.kind
      case BUFFER_DRAIN:
        deliver(buffer.flow, buffer.seq, buffer.data);
      case BUFFER_SPILL:
        host[buffer.flow][slot_of(buffer.seq)] := buffer.data;
        assert !ack[buffer.entry] "second acknowledge for one entry";
        ack[buffer.entry] := true;
      case BUFFER_PLACEHOLDER:
        if staged.flow != buffer.flow | staged.seq != buffer.seq then
          error "placeholder does not match the staged segment";
        endif;
        if isundefined(staged.data.seq) then
          error "segment left as an error line";
        endif;
        deliver(staged.flow, staged.seq, staged.data);
        clear_staged();
      endswitch;
      clear_buffer();
    case TOP_ACK:
      for x: EntryT do
        if ack[x] & acked = PAIRS then
          acked := x;
        endif;
      endfor;
      ack[acked] := false;
      if entries[acked].state != SPILLING then
        error "acknowledge for an entry that is not spilling";
      endif;
    case TOP_STAGE:
      staged.ready := true;
      if !isundefined(host[staged.flow][slot_of(staged.seq)].seq) then
        if host[staged.flow][slot_of(staged.seq)].seq = staged.seq then
          staged.data := host[staged.flow][slot_of(staged.seq)];
        endif;
      endif;
    endswitch;

    -- Drain: lookups see the index as it was at the start of the cycle

    switch drain.state
    case DRAIN_IDLE:
      if job_count > 0 then
        drain.state := DRAIN_LOOKUP;
        drain.flow := jobs[0].flow;
        drain.seq := jobs[0].first;
        drain.remaining := jobs[0].count;
        pop_job();
      endif;
    case DRAIN_LOOKUP:
      if start_buffer.kind = BUFFER_EMPTY then
        found := find_tag(drain.flow, slot_of(drain.seq));
        if found = PAIRS then
          -- in host memory: refill request against the staging credit
          if !staged.valid then
            cover "refill request" true;
            staged.valid := true;
            staged.ready := false;
            staged.flow := drain.flow;
            staged.seq := drain.seq;
            undefine staged.data;
            drain_takes_buffer := true;
            buffer.kind := BUFFER_PLACEHOLDER;
            buffer.lines := 1;
            buffer.flow := drain.flow;
            buffer.seq := drain.seq;
            if drain.remaining = 1 then
              clear_drain();
            else
              drain.seq := drain.seq + 1;
              drain.remaining := drain.remaining - 1;
            endif;
          endif;
        elsif entries[found].state = RESIDENT then
          assert entries[found].seq = drain.seq "index hit on another segment";
          drain_takes_buffer := true;
          entries[found].state := DRAINING;
          drain.state := DRAIN_READ;
          drain.entry := found;
          buffer.kind := BUFFER_DRAIN;
          buffer.lines := 0;
          buffer.flow := drain.flow;
          buffer.seq := drain.seq;
          buffer.data := entries[found].data;
        elsif entries[found].state = DRAINING then
          error "drain met a segment already claimed";
        else
          cover "drain waits for a spill acknowledge" entries[found].state = SPILLING;
        endif;
      endif;
    case DRAIN_READ:
      if !data_busy then
        buffer.lines := buffer.lines + 1;
        if buffer.lines = 2 then
          free_entry(drain.entry);
          if drain.remaining = 1 then
            clear_drain();
          else
            drain.state := DRAIN_LOOKUP;
            drain.seq := drain.seq + 1;
            drain.remaining := drain.remaining - 1;
            undefine drain.entry;
          endif;
        endif;
      endif;
    endswitch;

    -- Spill: lines are read in cycles the arriving lines leave free

    if start_buffer.kind = BUFFER_SPILL & start_buffer.lines < 2 & !data_busy then
      buffer.lines := buffer.lines + 1;
    endif;

    -- Re-arm flush once the flow is quiet
    if command.valid & command.op = OP_REARM & !head.valid & flow_quiet(command.flow) then
      flushing := true;
    endif;

    -- Spill start: the output buffer is shared with the drain, which has
    -- priority, and a flush in the same cycle wins its own flow's entries.
    if victim != PAIRS & start_buffer.kind = BUFFER_EMPTY & !drain_takes_buffer
       & !(FLUSH_WINS & flushing & entries[victim].flow = command.flow) then
      cover "spill of a segment in a queued job"
        exists j: JobT do
          j < job_count & jobs[j].flow = entries[victim].flow
          & entries[victim].seq >= jobs[j].first
          & entries[victim].seq < jobs[j].first + jobs[j].count
        endexists;
      entries[victim].state := SPILLING;
      buffer.kind := BUFFER_SPILL;
      buffer.lines := 0;
      buffer.flow := entries[victim].flow;
      buffer.seq := entries[victim].seq;
      buffer.entry := victim;
      buffer.data := entries[victim].data;
    endif;

    if acked != PAIRS then
      free_entry(acked);
    endif;

    -- Context write port: a read has priority, the write waits in the buffer

    if start_write_buffer.valid & !context_busy then
      contexts[start_write_buffer.flow] := start_write_buffer.context;
      clear_result(write_buffer);
    endif;
    if start_output.pending then
      if !context_busy & !start_write_buffer.valid then
        contexts[start_output.flow] := start_output.context;
      else
        assert !write_buffer.valid "write buffer overflow";
        cover "posted write waits in the write buffer" true;
        write_buffer := start_output;
      endif;
      output.pending := false;
    endif;

    -- Compute stage with bypass

    if compute.valid then
      bypassed := compute.read;
      -- With headers two cycles apart a posted write always lands before
      -- the next read of its flow, so only the output register corrects a
      -- stale read. The write buffer path is kept and checked to be unused.
      assert !(start_write_buffer.valid & start_write_buffer.flow = compute.flow
               & !same_context(start_write_buffer.context, compute.read)
               & !(start_output.valid & start_output.flow = compute.flow))
        "write buffer bypass needed";
      cover "stale read corrected from the output register"
        start_output.valid & start_output.flow = compute.flow
        & !same_context(start_output.context, compute.read);
      if start_write_buffer.valid & start_write_buffer.flow = compute.flow then
        bypassed := start_write_buffer.context;
      endif;
      if BYPASS_OUTPUT & start_output.valid & start_output.flow = compute.flow then
        bypassed := start_output.context;
      endif;

      switch compute.kind
      case SEGMENT:
        drop := refused(bypassed, compute.seq, start_free);
        decided := decide(bypassed, compute.seq, start_free);
        reference[compute.flow] := decide(reference[compute.flow], compute.seq, start_free);
        assert same_context(decided, reference[compute.flow]) "context decision differs from the arrival order";
        run := decided.next_seq - bypassed.next_seq;

        keep_copy := false;
        if compute.copy then
          assert buffer.kind = BUFFER_COPY & buffer.entry = compute.entry "write-through copy lost";
          if run > 0 & (!KEEP_COPY_ONLY_IF_IDLE | (job_count = 0 & drain.state = DRAIN_IDLE)) then
            keep_copy := true;
            buffer.kind := BUFFER_DRAIN;
            cover "write-through copy kept" true;
          else
            clear_buffer();
            cover "write-through copy discarded" true;
          endif;
        endif;

        if drop then
          -- A dropped segment is sent again, unless a re-arm has since
          -- discarded the start it belongs to.
          cover "arrival dropped at the reserve" true;
          if entries[compute.entry].data.epoch = send_epoch[compute.flow] then
            sent[compute.flow][compute.seq - base[compute.flow]] := false;
          endif;
          free_entry(compute.entry);
        elsif keep_copy then
          free_entry(compute.entry);
          if run > 1 then
            push_job(compute.flow, compute.seq + 1, run - 1);
          endif;
        else
          entries[compute.entry].state := RESIDENT;
          if run > 0 then
            push_job(compute.flow, bypassed.next_seq, run);
          endif;
        endif;

        output.valid := true;
        output.pending := true;
        output.flow := compute.flow;
        output.context := decided;
      case STATUS:
        assert same_context(bypassed, reference[compute.flow]) "status read differs from the arrival order";
        cover "status read right behind a segment of its flow"
          start_output.valid & start_output.flow = compute.flow
          & !same_context(start_output.context, compute.read);
        command.valid := false;
        undefine command.op;
        undefine command.flow;
        undefine command.seq;
        undefine command.injected;
      case REARM:
        output.valid := true;
        output.pending := true;
        output.flow := compute.flow;
        output.context := compute.expect;
        command.valid := false;
        undefine command.op;
        undefine command.flow;
        undefine command.seq;
        undefine command.injected;
      endswitch;
    endif;

    -- Data lines into the pair and the write-through copy

    if line2 then
      if buffer.kind = BUFFER_COPY & buffer.entry = line2_entry then
        buffer.lines := 2;
      endif;
      line2 := false;
      undefine line2_entry;
    endif;
    if head.valid & head.kind = SEGMENT then
      line2 := true;
      line2_entry := head.entry;
    endif;

    -- Pipeline advance, the read returning the context before any write

    compute := middle;
    middle := head;
    if head.valid then
      middle.read := contexts[head.flow];
    endif;
    clear_stage(head);

    -- Re-arm: free the flow's resident segments, clear its host slots and
    -- send the new context down the pipeline as a token
    if flushing then
      cover "re-arm frees a resident segment"
        exists x: EntryT do entries[x].state = RESIDENT & entries[x].flow = command.flow endexists;
      for x: EntryT do
        if entries[x].state = RESIDENT & entries[x].flow = command.flow then
          free_entry(x);
        endif;
      endfor;
      for slot: SlotT do
        undefine host[command.flow][slot];
      endfor;
      reference[command.flow] := empty_context(command.seq);
      out_epoch[command.flow] := 1;
      expect[command.flow] := command.seq;
      command.injected := true;
      if REARM_TOKEN then
        head.valid := true;
        head.kind := REARM;
        head.flow := command.flow;
        head.expect := empty_context(command.seq);
      else
        contexts[command.flow] := empty_context(command.seq);
        command.valid := false;
        undefine command.op;
        undefine command.flow;
        undefine command.seq;
        undefine command.injected;
      endif;
    endif;

    -- Input: a header needs a free slot, a free pair and no held command

    if !flushing & !context_busy then
      if command.valid & command.op = OP_STATUS & !command.injected then
        command.injected := true;
        head.valid := true;
        head.kind := STATUS;
        head.flow := command.flow;
      elsif offer_kind(offer) = OFFER_SEGMENT & !(command.valid & !command.injected)
            & start_free > 0 then
        e := find_free();
        sent[offer_flow(offer)][offer_offset(offer)] := true;
        entries[e].state := ARRIVING;
        entries[e].flow := offer_flow(offer);
        entries[e].slot := slot_of(base[offer_flow(offer)] + offer_offset(offer));
        entries[e].seq := base[offer_flow(offer)] + offer_offset(offer);
        entries[e].data.flow := offer_flow(offer);
        entries[e].data.seq := entries[e].seq;
        entries[e].data.epoch := send_epoch[offer_flow(offer)];
        head.valid := true;
        head.kind := SEGMENT;
        head.flow := offer_flow(offer);
        head.seq := entries[e].seq;
        head.entry := e;

        -- write-through copy into an idle output buffer
        head.copy := false;
        if buffer.kind = BUFFER_EMPTY & start_buffer.kind = BUFFER_EMPTY
           & drain.state = DRAIN_IDLE & job_count = 0 then
          head.copy := true;
          buffer.kind := BUFFER_COPY;
          buffer.lines := 1;
          buffer.flow := head.flow;
          buffer.seq := head.seq;
          buffer.entry := e;
          buffer.data := entries[e].data;
        endif;
      endif;
    endif;

    -- Register commands from the bridge

    switch offer_kind(offer)
    case OFFER_STATUS:
      status_used := true;
      command.valid := true;
      command.op := OP_STATUS;
      command.flow := offer_flow(offer);
      command.injected := false;
      undefine command.seq;
    case OFFER_REARM:
      rearm_used := true;
      command.valid := true;
      command.op := OP_REARM;
      command.flow := 0;
      command.seq := offer_offset(offer);
      command.injected := false;
      send_epoch[0] := 1;
      base[0] := offer_offset(offer);
      for offset: OffsetT do
        sent[0][offset] := false;
      endfor;
    endswitch;
  end;
end;

-- Properties

function at_rest(): boolean;
begin
  return (forall f: FlowT do lowest_unsent(f) = SEGMENTS endforall)
    & !command.valid & !head.valid & !middle.valid & !compute.valid & !line2
    & job_count = 0 & drain.state = DRAIN_IDLE & buffer.kind = BUFFER_EMPTY
    & !staged.valid & (forall e: EntryT do !ack[e] endforall);
end;

invariant "one index entry per tag"
  forall a: EntryT do forall b: EntryT do
    a = b | entries[a].state = FREE | entries[b].state = FREE
    | entries[a].flow != entries[b].flow | entries[a].slot != entries[b].slot
  endforall endforall;

invariant "no line pair held at rest"
  at_rest() -> forall e: EntryT do entries[e].state = FREE endforall;

invariant "every segment left at rest"
  at_rest() -> forall f: FlowT do
    expect[f] = base[f] + SEGMENTS & reference[f].next_seq = expect[f]
  endforall;

-- A state from which every cycle leads back to itself is a deadlock,
-- except at rest, which this rule marks.
rule "at rest"
  at_rest()
==>
begin
  resting := !resting;
end;
