-- Counter pipeline of one bank

-- Two slots of two pixels give the smallest ring in which a drain, a late event and
-- a reused slot can meet on one address. The frame change reaches the queue two cycles
-- after the strobe, the shortest delay at which a frame can close before the queue has
-- tagged any event with its slot.
-- Cut down to run in under five minutes, the model leaves out the threshold mask (one
-- counter per word), more than one event offered a cycle, and a liveness property.
-- Progress is checked instead by bounds on how long the queue head and a ready drain wait.
const
  PIXELS: 2;
  SLOTS: 2;
  COUNTERS: 1;
  MASKS: 1;
  SATURATE: 3;
  QUEUE_DEPTH: 2;
  TAG_DELAY: 2;
  ADDRESSES: SLOTS * PIXELS;
  BLOCK_LIMIT: QUEUE_DEPTH;

type
  pixel_t: 0..PIXELS-1;
  slot_t: 0..SLOTS-1;
  address_t: 0..ADDRESSES-1;
  counter_t: 0..COUNTERS-1;
  count_t: 0..SATURATE;
  mask_t: 1..MASKS;
  kind_t: enum { EVENT_OP, DRAIN_OP, CLEAR_OP };
  slot_state_t: enum { FREE, OPEN, CLOSED, READY };

  word_t: record
    known: boolean;
    count: array [counter_t] of count_t;
  end;

  stage_t: record
    valid: boolean;
    kind: kind_t;
    address: address_t;
    mask: mask_t;
    data: word_t;
  end;

  entry_t: record
    pixel: pixel_t;
    mask: mask_t;
    slot: slot_t;
  end;

  tag_t: record
    overrun: boolean;
    slot: slot_t;
  end;

var
  memory: array [address_t] of word_t;
  clear_address: 0..ADDRESSES;

  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;

  stage_r: stage_t;
  stage_c: stage_t;
  stage_w: stage_t;
  stage_h1: stage_t;
  stage_h2: stage_t;

  frame_tag: tag_t;
  tag_line: array [1..TAG_DELAY] of tag_t;
  next_slot: slot_t;
  slot_state: array [slot_t] of slot_state_t;

  drain_slot: slot_t;
  drain_pixel: 0..PIXELS;
  drain_in_flight: boolean;
  buffer_full: boolean;

  -- Checker state
  accepted: array [address_t] of array [counter_t] of count_t;
  counted: array [address_t] of array [counter_t] of count_t;
  drained: array [address_t] of boolean;
  drain_blocked: 0..BLOCK_LIMIT;
  head_waited: boolean;

function mask_bit(mask: mask_t; k: counter_t): boolean;
var rest: 0..MASKS;
begin
  rest := mask;
  for j: counter_t do
    if j < k then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function queue_holds(slot: slot_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].slot = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

function drain_allowed(): boolean;
begin
  return clear_address = ADDRESSES
       & slot_state[drain_slot] = READY
       & drain_pixel < PIXELS
       & !drain_in_flight
       & !buffer_full
       & !queue_holds(drain_slot);
end;

function writes_pending(address: address_t): boolean;
begin
  return (stage_r.valid & stage_r.kind = CLEAR_OP & stage_r.address = address)
       | (stage_c.valid & stage_c.kind = CLEAR_OP & stage_c.address = address)
       | (stage_w.valid & stage_w.address = address)
       | (stage_h1.valid & stage_h1.address = address);
end;

function events_pending(address: address_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].slot * PIXELS + queue[i].pixel = address then
        return true;
      end;
    end;
  end;
  return (stage_r.valid & stage_r.kind = EVENT_OP & stage_r.address = address)
       | (stage_c.valid & stage_c.kind = EVENT_OP & stage_c.address = address);
end;

function refers_to(slot: slot_t): boolean;
begin
  for d: 1..TAG_DELAY do
    if !tag_line[d].overrun & tag_line[d].slot = slot then
      return true;
    end;
  end;
  return queue_holds(slot)
       | (stage_r.valid & stage_r.kind = EVENT_OP & stage_r.address / PIXELS = slot)
       | (stage_c.valid & stage_c.kind = EVENT_OP & stage_c.address / PIXELS = slot);
end;

procedure idle(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure zero(var word: word_t);
begin
  word.known := true;
  for k: counter_t do
    word.count[k] := 0;
  end;
end;

function saturating_add(value: count_t): count_t;
begin
  if value = SATURATE then
    return SATURATE;
  end;
  return value + 1;
end;

startstate
begin
  for a: address_t do
    undefine memory[a];
    memory[a].known := false;
    for k: counter_t do
      accepted[a][k] := 0;
      counted[a][k] := 0;
    end;
    drained[a] := a >= PIXELS;
  end;
  clear_address := 0;

  undefine queue;
  queue_count := 0;

  idle(stage_r);
  idle(stage_c);
  idle(stage_w);
  idle(stage_h1);
  idle(stage_h2);

  for s: slot_t do
    slot_state[s] := FREE;
  end;
  slot_state[0] := OPEN;
  frame_tag.overrun := false;
  frame_tag.slot := 0;
  for d: 1..TAG_DELAY do
    tag_line[d] := frame_tag;
  end;
  next_slot := 1;

  drain_slot := 0;
  drain_pixel := 0;
  drain_in_flight := false;
  buffer_full := false;

  drain_blocked := 0;
  head_waited := false;
end;

-- One core clock cycle. The inputs are an offered event (offer = PIXELS for none),
-- the frame strobe, a drain grant and the stream taking the buffered pair.
ruleset offer: 0..PIXELS; mask: mask_t; strobe: boolean; grant: boolean; take: boolean do
rule "cycle"
  (offer < PIXELS | mask = 1)
  & (!grant | drain_allowed())
  & (!take | buffer_full)
==>
var
  read: word_t;
  result: stage_t;
  issued: stage_t;
  head: entry_t;
  tag: tag_t;
  clearing: boolean;
  address: address_t;
begin
  -- Check that a ready drain is held back only by the last tagged events
  if clear_address = ADDRESSES & slot_state[drain_slot] = READY & drain_pixel < PIXELS
     & !drain_in_flight & !buffer_full & !drain_allowed() then
    assert drain_blocked < BLOCK_LIMIT "drain held back after its frame's events have issued";
    drain_blocked := drain_blocked + 1;
  else
    drain_blocked := 0;
  end;

  -- Read array at the falling edge in R
  undefine read;
  read.known := false;
  if stage_r.valid then
    if !(stage_h1.valid & stage_h1.address = stage_r.address) then
      read := memory[stage_r.address];
    end;
  end;

  -- Write array at the falling edge after W
  if stage_h1.valid then
    memory[stage_h1.address] := stage_h1.data;
  end;

  -- Forward and compute in C
  idle(result);
  if stage_c.valid then
    result := stage_c;
    address := stage_c.address;
    if stage_w.valid & stage_w.address = address then
      result.data := stage_w.data;
    elsif stage_h1.valid & stage_h1.address = address then
      result.data := stage_h1.data;
    elsif stage_h2.valid & stage_h2.address = address then
      result.data := stage_h2.data;
    end;

    switch stage_c.kind
    case EVENT_OP:
      assert result.data.known "undefined read value counted";
      assert !drained[address] "event counted after its pixel was drained";
      for k: counter_t do
        if mask_bit(stage_c.mask, k) then
          result.data.count[k] := saturating_add(result.data.count[k]);
          counted[address][k] := saturating_add(counted[address][k]);
        end;
        assert result.data.count[k] = counted[address][k] "event result differs from its count";
      end;
    case DRAIN_OP:
      assert result.data.known "undefined read value drained";
      assert !buffer_full "drain pair overwrites the buffer";
      for k: counter_t do
        assert result.data.count[k] = accepted[address][k] "drain differs from the accepted count";
        accepted[address][k] := 0;
        counted[address][k] := 0;
      end;
      drained[address] := true;
      buffer_full := true;
      drain_in_flight := false;
      zero(result.data);
    case CLEAR_OP:
      zero(result.data);
      for k: counter_t do
        counted[address][k] := 0;
      end;
    end;

    undefine result.kind;
    undefine result.mask;
  end;

  -- Issue clear, then drain, then queue head
  clearing := clear_address < ADDRESSES;
  idle(issued);
  if clearing then
    issued.valid := true;
    issued.kind := CLEAR_OP;
    issued.address := clear_address;
    clear_address := clear_address + 1;
  elsif grant then
    issued.valid := true;
    issued.kind := DRAIN_OP;
    issued.address := drain_slot * PIXELS + drain_pixel;
    drain_pixel := drain_pixel + 1;
    drain_in_flight := true;
  elsif queue_count > 0 then
    head := queue[0];
    issued.valid := true;
    issued.kind := EVENT_OP;
    issued.address := head.slot * PIXELS + head.pixel;
    issued.mask := head.mask;
    for i: 0..QUEUE_DEPTH-2 do
      queue[i] := queue[i+1];
    end;
    undefine queue[QUEUE_DEPTH-1];
  end;

  -- Check that the queue head never waits two cycles in a row
  if queue_count > 0 & !(issued.valid & issued.kind = EVENT_OP) then
    assert !head_waited "queue head stalled twice in a row";
    head_waited := true;
  else
    head_waited := false;
  end;

  -- Accept offered event against the count at the start of the cycle
  tag := tag_line[TAG_DELAY];
  if offer < PIXELS & !clearing & !tag.overrun & queue_count < QUEUE_DEPTH then
    address := tag.slot * PIXELS + offer;
    for k: counter_t do
      if mask_bit(mask, k) then
        accepted[address][k] := saturating_add(accepted[address][k]);
      end;
    end;
    if issued.valid & issued.kind = EVENT_OP then
      queue_count := queue_count - 1;
    end;
    queue[queue_count].pixel := offer;
    queue[queue_count].mask := mask;
    queue[queue_count].slot := tag.slot;
    queue_count := queue_count + 1;
  elsif issued.valid & issued.kind = EVENT_OP then
    queue_count := queue_count - 1;
  end;

  -- Delay frame tag to the queue
  for d: 1..TAG_DELAY do
    if TAG_DELAY + 1 - d > 1 then
      tag_line[TAG_DELAY + 1 - d] := tag_line[TAG_DELAY - d];
    end;
  end;
  tag_line[1] := frame_tag;

  -- Hand a closed slot to the readout engine when the queue stops tagging with it.
  -- Until then events of the closed frame can still enter the queue.
  if !tag.overrun then
    if tag_line[TAG_DELAY].overrun | tag_line[TAG_DELAY].slot != tag.slot then
      assert slot_state[tag.slot] = CLOSED "frame change reaches the queue before its strobe";
      slot_state[tag.slot] := READY;
    end;
  end;

  -- Close frame and open the next one
  if strobe then
    if !frame_tag.overrun then
      slot_state[frame_tag.slot] := CLOSED;
    end;
    if slot_state[next_slot] = FREE then
      for p: pixel_t do
        address := next_slot * PIXELS + p;
        assert drained[address] "slot reused before it was drained";
        for k: counter_t do
          assert accepted[address][k] = 0 & counted[address][k] = 0 "slot reused with counts in it";
        end;
        drained[address] := false;
      end;
      assert !refers_to(next_slot) "slot reused while events of its last frame are pending";
      slot_state[next_slot] := OPEN;
      frame_tag.overrun := false;
      frame_tag.slot := next_slot;
      next_slot := (next_slot + 1) % SLOTS;
    else
      undefine frame_tag;
      frame_tag.overrun := true;
    end;
  end;

  -- Free slot when its last pair leaves
  if take then
    buffer_full := false;
    if drain_pixel = PIXELS then
      slot_state[drain_slot] := FREE;
      drain_slot := (drain_slot + 1) % SLOTS;
      drain_pixel := 0;
    end;
  end;

  -- Advance pipeline
  stage_h2 := stage_h1;
  stage_h1 := stage_w;
  stage_w := result;
  stage_c := stage_r;
  if stage_c.valid then
    stage_c.data := read;
  end;
  stage_r := issued;
end;
end;

invariant "memory holds the counted value"
  forall a: address_t do
    (clear_address > a & !writes_pending(a))
    -> (memory[a].known & forall k: counter_t do memory[a].count[k] = counted[a][k] end)
  end;

invariant "every accepted event is counted"
  forall a: address_t do
    !events_pending(a)
    -> forall k: counter_t do counted[a][k] = accepted[a][k] end
  end;

invariant "drain in flight or buffered, never both"
  !(drain_in_flight & buffer_full);
