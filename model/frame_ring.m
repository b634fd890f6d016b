-- Frame ring hand-off

-- The ring is scaled down from 16 slots to 2, the frame number from 16 bits to 2 and the
-- lost-run count from 255 to 2. Each bank drains 2 pixels. A strobe can run at most
-- CLOSE_DEPTH frame changes ahead of the queues.
const
  SLOTS: 2;
  BANKS: 2;
  PIXELS: 2;
  NUMBERS: 4;
  LOST_LIMIT: 2;
  CLOSE_DEPTH: 2;
  REPORTS: 2 * SLOTS;

type
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  pixel_t: 0..PIXELS-1;
  number_t: 0..NUMBERS-1;
  lost_t: 0..LOST_LIMIT;
  run_count_t: 0..LOST_LIMIT+1;

  tag_t: record
    overrun: boolean;
    slot: slot_t;
  end;

  close_t: record
    closed: tag_t;
    opened: tag_t;
  end;

  drain_t: record
    valid: boolean;
    slot: slot_t;
    pixel: pixel_t;
  end;

  word_kind_t: enum { HEADER_WORD, RUN_WORD, PAIR_WORD };

  word_t: record
    valid: boolean;
    kind: word_kind_t;
    number: number_t;
    count: lost_t;
    slot: slot_t;
    pixel: pixel_t;
    bank: bank_t;
  end;

  phase_t: enum { HEADER_PHASE, DATA_PHASE, RUN_PHASE, DONE_PHASE };

  report_t: record
    run: boolean;
    number: number_t;
    count: run_count_t;
  end;

var
  -- Frame control
  clearing: boolean;
  frame_number: number_t;
  current: tag_t;
  next_slot: slot_t;
  busy: array [slot_t] of boolean;
  slot_number: array [slot_t] of number_t;
  lost_after: array [slot_t] of lost_t;

  -- Frame changes on their way to the queues
  closes: array [0..CLOSE_DEPTH-1] of close_t;
  close_count: 0..CLOSE_DEPTH;

  -- Queues and pipelines
  queue_tag: tag_t;
  queued: array [bank_t] of array [slot_t] of array [pixel_t] of boolean;
  drain_requests: array [bank_t] of drain_t;
  pairs: array [bank_t] of drain_t;

  -- Readout engine
  ready: array [slot_t] of boolean;
  grant_slot: array [bank_t] of slot_t;
  grant_pixel: array [bank_t] of pixel_t;
  bank_busy: array [bank_t] of boolean;
  stream_slot: slot_t;
  stream_phase: phase_t;
  stream_pixel: pixel_t;
  stream_bank: bank_t;
  word: word_t;
  sent: word_t;
  frees: drain_t;

  -- Checker state
  reports: array [0..REPORTS-1] of report_t;
  report_count: 0..REPORTS;
  drained: array [bank_t] of array [slot_t] of array [pixel_t] of boolean;
  run_slot: slot_t;

procedure add_report(run: boolean; number: number_t);
begin
  assert report_count < REPORTS "report list overflow";
  reports[report_count].run := run;
  reports[report_count].number := number;
  if run then
    reports[report_count].count := 1;
  else
    undefine reports[report_count].count;
  end;
  report_count := report_count + 1;
end;

procedure pop_report();
begin
  for i: 0..REPORTS-2 do
    reports[i] := reports[i+1];
  end;
  undefine reports[REPORTS-1];
  report_count := report_count - 1;
end;

function slot_pending(slot: slot_t): boolean;
begin
  for b: bank_t do
    if (drain_requests[b].valid & drain_requests[b].slot = slot)
       | (pairs[b].valid & pairs[b].slot = slot) then
      return true;
    end;
    for p: pixel_t do
      if queued[b][slot][p] then
        return true;
      end;
    end;
  end;
  return ready[slot];
end;

startstate
begin
  clearing := true;
  frame_number := 0;
  current.overrun := false;
  current.slot := 0;
  next_slot := 1;
  for s: slot_t do
    busy[s] := false;
    undefine slot_number[s];
    undefine lost_after[s];
    ready[s] := false;
  end;
  busy[0] := true;
  slot_number[0] := 0;
  lost_after[0] := 0;

  undefine closes;
  close_count := 0;

  queue_tag := current;
  for b: bank_t do
    for s: slot_t do
      for p: pixel_t do
        queued[b][s][p] := false;
        drained[b][s][p] := false;
      end;
    end;
    undefine drain_requests[b];
    drain_requests[b].valid := false;
    undefine pairs[b];
    pairs[b].valid := false;
    grant_slot[b] := 0;
    grant_pixel[b] := 0;
    bank_busy[b] := false;
  end;

  stream_slot := 0;
  stream_phase := HEADER_PHASE;
  undefine stream_pixel;
  undefine stream_bank;
  undefine word;
  word.valid := false;
  undefine sent;
  sent.valid := false;
  undefine frees;
  frees.valid := false;

  undefine reports;
  report_count := 0;
  add_report(false, 0);
  undefine run_slot;
end;

-- Post-reset clear ends
rule "clear done"
  clearing
==>
begin
  clearing := false;
end;

-- Frame strobe at frame control
rule "strobe"
  close_count < CLOSE_DEPTH
==>
var
  closed: tag_t;
  last: 0..REPORTS;
begin
  closed := current;
  frame_number := (frame_number + 1) % NUMBERS;

  -- Open the next frame in the next slot, or overrun it
  if !busy[next_slot] then
    assert !slot_pending(next_slot) "slot reused with work of its last frame pending";
    -- Frame P can be streamed and freed before its run ends, so its run header must
    -- already have left with the final count.
    if closed.overrun then
      if !busy[run_slot] & report_count > 0 then
        assert !reports[report_count-1].run "lost run ends unreported after its frame P was freed";
      end;
      undefine run_slot;
    end;
    busy[next_slot] := true;
    slot_number[next_slot] := frame_number;
    lost_after[next_slot] := 0;
    for b: bank_t do
      for p: pixel_t do
        drained[b][next_slot][p] := false;
      end;
    end;
    current.overrun := false;
    current.slot := next_slot;
    next_slot := (next_slot + 1) % SLOTS;
    add_report(false, frame_number);
  else
    undefine current;
    current.overrun := true;
    run_slot := (next_slot + SLOTS - 1) % SLOTS;
    if lost_after[run_slot] < LOST_LIMIT then
      lost_after[run_slot] := lost_after[run_slot] + 1;
    end;
    if closed.overrun then
      assert report_count > 0 & reports[report_count-1].run "lost run grows after it was reported";
      last := report_count - 1;
      if reports[last].count <= LOST_LIMIT then
        reports[last].count := reports[last].count + 1;
      end;
    else
      add_report(true, frame_number);
    end;
  end;

  closes[close_count].closed := closed;
  closes[close_count].opened := current;
  close_count := close_count + 1;
end;

-- CLOSE reaches every queue at once. The closed slot goes to the readout engine only
-- now, because until then the queues still tag events with it.
rule "close at queues"
  close_count > 0
==>
begin
  queue_tag := closes[0].opened;
  if !closes[0].closed.overrun then
    ready[closes[0].closed.slot] := true;
  end;
  for i: 0..CLOSE_DEPTH-2 do
    closes[i] := closes[i+1];
  end;
  undefine closes[CLOSE_DEPTH-1];
  close_count := close_count - 1;
end;

-- Event enters a queue
ruleset b: bank_t; p: pixel_t do
rule "event"
  !clearing & !queue_tag.overrun
==>
begin
  assert !drained[b][queue_tag.slot][p] "event of a pixel already drained";
  queued[b][queue_tag.slot][p] := true;
end;
end;

-- Pipeline counts a queued event
ruleset b: bank_t; s: slot_t; p: pixel_t do
rule "count"
  queued[b][s][p]
==>
begin
  queued[b][s][p] := false;
end;
end;

-- Readout engine grants a drain op
ruleset b: bank_t do
rule "grant"
  !clearing & !bank_busy[b] & ready[grant_slot[b]]
==>
begin
  drain_requests[b].valid := true;
  drain_requests[b].slot := grant_slot[b];
  drain_requests[b].pixel := grant_pixel[b];
  bank_busy[b] := true;
  if grant_pixel[b] = PIXELS - 1 then
    grant_pixel[b] := 0;
    grant_slot[b] := (grant_slot[b] + 1) % SLOTS;
  else
    grant_pixel[b] := grant_pixel[b] + 1;
  end;
end;
end;

-- DRAIN issues once the queue holds no event tagged with its slot
ruleset b: bank_t do
rule "drain"
  drain_requests[b].valid
  & forall p: pixel_t do !queued[b][drain_requests[b].slot][p] end
==>
var
  slot: slot_t;
  pixel: pixel_t;
begin
  slot := drain_requests[b].slot;
  pixel := drain_requests[b].pixel;
  assert queue_tag.overrun | queue_tag.slot != slot "DRAIN for a slot the queue still tags";
  assert busy[slot] & !(!current.overrun & current.slot = slot) "DRAIN for a slot not closed";
  assert !pairs[b].valid "PAIR while the last one is unsent";
  drained[b][slot][pixel] := true;
  pairs[b] := drain_requests[b];
  undefine drain_requests[b];
  drain_requests[b].valid := false;
end;
end;

-- Readout engine puts the next word on the stream. A header waits until frame control
-- has taken the last FREE, which the design gives by the length of a frame's stream.
rule "stream"
  !clearing & !word.valid & !sent.valid & ready[stream_slot]
  & (stream_phase != HEADER_PHASE | !frees.valid)
  & (stream_phase != DATA_PHASE | pairs[stream_bank].valid)
==>
begin
  undefine word;
  word.valid := true;
  word.slot := stream_slot;
  switch stream_phase
  case HEADER_PHASE:
    word.kind := HEADER_WORD;
    word.number := slot_number[stream_slot];
    stream_phase := DATA_PHASE;
    stream_pixel := 0;
    stream_bank := 0;
  case DATA_PHASE:
    assert pairs[stream_bank].slot = stream_slot & pairs[stream_bank].pixel = stream_pixel "PAIR out of order";
    word.kind := PAIR_WORD;
    word.pixel := stream_pixel;
    word.bank := stream_bank;
    undefine pairs[stream_bank];
    pairs[stream_bank].valid := false;
    if stream_bank < BANKS - 1 then
      stream_bank := stream_bank + 1;
    else
      stream_bank := 0;
      if stream_pixel < PIXELS - 1 then
        stream_pixel := stream_pixel + 1;
      else
        undefine stream_pixel;
        undefine stream_bank;
        if lost_after[stream_slot] > 0 then
          stream_phase := RUN_PHASE;
        else
          stream_phase := DONE_PHASE;
        end;
      end;
    end;
  case RUN_PHASE:
    word.kind := RUN_WORD;
    word.number := (slot_number[stream_slot] + 1) % NUMBERS;
    word.count := lost_after[stream_slot];
    stream_phase := DONE_PHASE;
  case DONE_PHASE:
    error "stream word after the frame's last word";
  end;
end;

-- Receiver takes the word
rule "take"
  word.valid
==>
begin
  switch word.kind
  case HEADER_WORD:
    assert report_count > 0 & !reports[0].run & reports[0].number = word.number "frame header out of frame order";
    pop_report();
  case RUN_WORD:
    assert report_count > 0 & reports[0].run & reports[0].number = word.number "lost-run header out of order";
    assert word.count = reports[0].count | (word.count = LOST_LIMIT & reports[0].count > LOST_LIMIT) "lost-run count wrong";
    pop_report();
  case PAIR_WORD:
  end;
  sent := word;
  undefine word;
  word.valid := false;
end;

-- SENT reaches the readout engine
rule "sent"
  sent.valid
==>
begin
  if sent.kind = PAIR_WORD then
    assert bank_busy[sent.bank] "SENT for a bank with no pair";
    bank_busy[sent.bank] := false;
  end;
  if stream_phase = DONE_PHASE then
    assert !frees.valid "FREE while the last one is pending";
    frees.valid := true;
    frees.slot := stream_slot;
    ready[stream_slot] := false;
    stream_slot := (stream_slot + 1) % SLOTS;
    stream_phase := HEADER_PHASE;
  end;
  undefine sent;
  sent.valid := false;
end;

-- FREE reaches frame control
rule "free"
  frees.valid
==>
begin
  assert busy[frees.slot] & !(!current.overrun & current.slot = frees.slot) "FREE of a slot not closed";
  busy[frees.slot] := false;
  undefine slot_number[frees.slot];
  undefine lost_after[frees.slot];
  undefine frees;
  frees.valid := false;
end;

liveness "every closed frame is streamed"
  forall s: slot_t do
    busy[s] -> (!current.overrun & current.slot = s)
  end;
