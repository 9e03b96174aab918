-- sizes, scaled down from 256 entries, 256 slots, 2^24 PSNs, a 128-bit
-- window and a 32-PSN span
const
  ENTRIES : 2;
  SLOTS : 4;
  TIMEOUT_MAX : 2;
  RESTART : 1;
  PSN_SPACE : 8;
  HALF : 4;
  WINDOW : 2;
  SPAN : 2;
  EXPIRY_DEPTH : 2;
  RETRY_MAX : 1;

  -- requests from the ports and the send path in one run
  REQUESTS : 3;

  -- 1 in the run with every slot full
  FULL_WHEEL : 0;

  -- TICK is at least 32 cycles, so no work sees two ticks in flight
  TICK_GAP : 4;

  -- stated bypass and wait (1 keeps them)
  BYPASS : 1;
  INTERLOCK : 1;

  -- added rules (1 selects the rule)
  EXPIRY_CHECKS_SLOT : 1;
  QUEUED_SLOT_BUSY : 1;
  ONE_EXPIRY : 1;
  ACK_WRITE_GAP : 1;
  QUEUE_ONCE : 1;
  ARM_OWN_SLOT : 1;

type
  Entry : scalarset(ENTRIES);
  Slot : 0..SLOTS-1;
  SlotSearch : 0..SLOTS;
  Psn : 0..PSN_SPACE-1;
  MaskBit : 0..SPAN-1;
  WindowBit : 0..WINDOW-1;
  Timeout : 1..TIMEOUT_MAX;
  Retry : 0..RETRY_MAX;
  QueueIndex : 0..EXPIRY_DEPTH-1;
  QueueCount : 0..EXPIRY_DEPTH;
  TickWait : 0..TICK_GAP-1;
  AckStage : 0..2;

  Window : array [WindowBit] of boolean;
  Mask : array [MaskBit] of boolean;
  SlotFlags : array [Slot] of boolean;

  Context : record
    expected : Psn;
    live : boolean;
    base : Psn;
    slot : Slot;
    retry : Retry;
  end;

  WheelRecord : record
    mask : Mask;
    base : Psn;
    entry : Entry;
  end;

  WorkKind : enum { PACKET, OPEN, ARM, EXPIRY };

  Outcome : record
    context : Context;
    window : Window;
    write : boolean;
    write_slot : Slot;
    stored : WheelRecord;
    take : boolean;
    take_slot : Slot;
    free : boolean;
    free_slot : Slot;
    retx : boolean;
    retx_psn : Psn;
    retx_retry : Retry;
    done : boolean;
  end;

  FrameWork : record
    kind : WorkKind;
    entry : Entry;
    psn : Psn;
    timeout : Timeout;
    slot : Slot;
    now : Slot;
    expect_done : boolean;
    outcome : Outcome;
  end;

  AckWork : record
    entry : Entry;
    psn : Psn;
    any : boolean;
    slot : Slot;
    bits : Mask;
  end;

  Request : record
    valid : boolean;
    held : boolean;
    ack : boolean;
    entry : Entry;
    psn : Psn;
  end;

  ArmRequest : record
    valid : boolean;
    busy : boolean;
    open : boolean;
    entry : Entry;
    psn : Psn;
    timeout : Timeout;
  end;

  ExpiryRequest : record
    slot : Slot;
    entry : Entry;
  end;

var
  budget : 0..REQUESTS;
  frame : boolean;
  now : Slot;
  tick_wait : TickWait;

  -- RAMs and wheel registers
  context : array [Entry] of Context;
  bitmap : array [Entry] of Window;
  wheel : array [Slot] of WheelRecord;
  occupied : SlotFlags;
  expiry_queue : array [QueueIndex] of ExpiryRequest;
  expiry_count : QueueCount;
  retx_valid : boolean;

  -- requests
  packet_request : Request;
  ack_request : Request;
  arm : ArmRequest;

  -- pipeline: front is in its read slot or M1, back in M2 or its write slot
  front : FrameWork;
  back : FrameWork;
  ack : array [AckStage] of AckWork;

  -- sequential model, updated at grant
  golden_context : array [Entry] of Context;
  golden_bitmap : array [Entry] of Window;
  golden_wheel : array [Slot] of WheelRecord;
  golden_occupied : SlotFlags;
  golden_due : SlotFlags;

-- PSN arithmetic
function Dist(a : Psn; b : Psn) : Psn;
begin
  return (a + PSN_SPACE - b) % PSN_SPACE;
end;

function Behind(a : Psn; b : Psn) : boolean;
begin
  return Dist(a, b) >= HALF;
end;

function Add(a : Psn; k : Psn) : Psn;
begin
  return (a + k) % PSN_SPACE;
end;

function Sub(a : Psn; k : Psn) : Psn;
begin
  return (a + PSN_SPACE - k) % PSN_SPACE;
end;

function MaskEmpty(mask : Mask) : boolean;
begin
  return forall i : MaskBit do !mask[i] end;
end;

function Lowest(mask : Mask) : MaskBit;
begin
  for i : MaskBit do
    if mask[i] then
      return i;
    end;
  end;
  error "no live bit";
  return 0;
end;

function Shift(mask : Mask; shift : Psn) : Mask;
var result : Mask;
begin
  for i : MaskBit do
    if i + shift < SPAN then
      result[i] := mask[i + shift];
    else
      result[i] := false;
    end;
  end;
  return result;
end;

function Queued(slot : Slot) : boolean;
begin
  return exists i : QueueIndex do i < expiry_count & expiry_queue[i].slot = slot end;
end;

-- first free slot from now + start to now - 1; SLOTS when none
function Search(start : Slot; now_sample : Slot; occupancy : SlotFlags; own_free : boolean; own : Slot) : SlotSearch;
var slot : Slot;
begin
  for k := start to SLOTS - 1 do
    slot := (now_sample + k) % SLOTS;
    if (!occupancy[slot] | (own_free & slot = own)) & !(QUEUED_SLOT_BUSY = 1 & Queued(slot)) then
      return slot;
    end;
  end;
  return SLOTS;
end;

-- one work on one entry, shared by the pipeline and the sequential model
procedure Place(var out : Outcome; entry : Entry; old_live : boolean; old_slot : Slot;
                target : Slot; base : Psn; mask : Mask);
begin
  out.write := true;
  out.write_slot := target;
  out.stored.mask := mask;
  out.stored.base := base;
  out.stored.entry := entry;
  if !(old_live & old_slot = target) then
    out.take := true;
    out.take_slot := target;
    if old_live then
      out.free := true;
      out.free_slot := old_slot;
    end;
  end;
  out.context.live := true;
  out.context.base := base;
  out.context.slot := target;
end;

procedure CloseRecord(var out : Outcome; slot : Slot);
begin
  out.free := true;
  out.free_slot := slot;
  out.context.live := false;
  undefine out.context.base;
  undefine out.context.slot;
end;

procedure Execute(kind : WorkKind; entry : Entry; psn : Psn; timeout : Timeout; slot : Slot;
                  now_sample : Slot; old : Context; window : Window; stored : WheelRecord;
                  occupancy : SlotFlags; due : boolean; var out : Outcome);
var mask : Mask;
var target : SlotSearch;
var offset : Psn;
var floor : Psn;
var lowest : Psn;
var base : Psn;
var retry : Retry;
begin
  undefine out;
  out.context := old;
  out.write := false;
  out.take := false;
  out.free := false;
  out.retx := false;
  out.done := true;

  switch kind
  case PACKET:
    out.window := window;
    if Dist(psn, old.expected) < WINDOW then
      out.window[psn % WINDOW] := true;
      while out.window[out.context.expected % WINDOW] do
        out.window[out.context.expected % WINDOW] := false;
        out.context.expected := Add(out.context.expected, 1);
      end;
    end;

  case OPEN:
    out.context.expected := psn;
    for i : WindowBit do
      out.window[i] := false;
    end;
    if old.live then
      cover "open ends a record that waits to expire" Queued(old.slot);
      CloseRecord(out, old.slot);
    end;
    out.context.retry := 0;

  case ARM:
    if !old.live then
      target := Search(timeout, now_sample, occupancy, false, 0);
      if target = SLOTS then
        out.done := false;
        return;
      end;
      for i : MaskBit do
        mask[i] := (i = 0);
      end;
      Place(out, entry, false, 0, target, psn, mask);
      out.context.retry := 0;
      return;
    end;

    mask := stored.mask;
    offset := Dist(psn, old.base);
    if !MaskEmpty(mask) & offset < SPAN then
      mask[offset] := true;
      out.write := true;
      out.write_slot := old.slot;
      out.stored := stored;
      out.stored.mask := mask;
      return;
    end;
    if !MaskEmpty(mask) & Behind(psn, old.base) then
      return;
    end;

    -- an arm also acknowledges every PSN behind psn - SPAN + 1
    if !MaskEmpty(mask) then
      floor := Dist(Sub(psn, SPAN - 1), old.base);
      for i : MaskBit do
        if i < floor then
          mask[i] := false;
        end;
      end;
    end;

    if MaskEmpty(mask) then
      target := Search(timeout, now_sample, occupancy, ARM_OWN_SLOT = 1, old.slot);
      if target = SLOTS then
        cover "arm waits for a free slot" true;
        out.done := false;
        return;
      end;
      for i : MaskBit do
        mask[i] := (i = 0);
      end;
      Place(out, entry, true, old.slot, target, psn, mask);
      out.context.retry := 0;
      return;
    end;

    lowest := Add(old.base, Lowest(mask));
    if Dist(psn, lowest) >= SPAN then
      return;
    end;
    target := Search(timeout, now_sample, occupancy, ARM_OWN_SLOT = 1, old.slot);
    if target = SLOTS then
      out.done := false;
      return;
    end;
    cover "arm moves a record past its span" true;
    mask := Shift(mask, Dist(lowest, old.base));
    mask[Dist(psn, lowest)] := true;
    Place(out, entry, true, old.slot, target, lowest, mask);

  case EXPIRY:
    if !due then
      cover "expiry finds its record gone from its slot" true;
      return;
    end;
    mask := stored.mask;
    base := stored.base;
    if MaskEmpty(mask) then
      CloseRecord(out, slot);
      return;
    end;
    if mask[0] then
      retry := old.retry;
      if retry < RETRY_MAX then
        retry := retry + 1;
      end;
      out.retx := true;
      out.retx_psn := base;
      out.retx_retry := retry;
      out.context.retry := retry;
    else
      lowest := Add(base, Lowest(mask));
      mask := Shift(mask, Dist(lowest, base));
      base := lowest;
    end;
    target := Search(RESTART, now_sample, occupancy, true, slot);
    if target = SLOTS then
      target := slot;
    end;
    Place(out, entry, true, slot, target, base, mask);
  end;
end;

-- interlock
function InFlight(entry : Entry; kind : WorkKind) : boolean;
begin
  return (!isundefined(front.kind) & front.kind = kind & front.entry = entry)
       | (!isundefined(back.kind) & back.kind = kind & back.entry = entry);
end;

function AckInFlight(entry : Entry) : boolean;
begin
  return exists s : AckStage do !isundefined(ack[s].entry) & ack[s].entry = entry end;
end;

function Free(entry : Entry) : boolean;
begin
  return INTERLOCK = 0
       | (!InFlight(entry, OPEN) & !InFlight(entry, ARM) & !InFlight(entry, EXPIRY) & !AckInFlight(entry));
end;

function ExpiryInFlight() : boolean;
begin
  return (!isundefined(front.kind) & front.kind = EXPIRY) | (!isundefined(back.kind) & back.kind = EXPIRY);
end;

-- the context RAM is free in the next cycle
function ContextFree() : boolean;
begin
  return frame | isundefined(back.kind);
end;

-- sequential model
procedure GoldenApply(kind : WorkKind; entry : Entry; slot : Slot; out : Outcome);
begin
  golden_context[entry] := out.context;
  if kind = PACKET | kind = OPEN then
    golden_bitmap[entry] := out.window;
  end;
  if kind = EXPIRY then
    golden_due[slot] := false;
  end;
  if out.free then
    golden_occupied[out.free_slot] := false;
    golden_due[out.free_slot] := false;
    undefine golden_wheel[out.free_slot];
  end;
  if out.take then
    golden_occupied[out.take_slot] := true;
    golden_due[out.take_slot] := false;
  end;
  if out.write then
    golden_wheel[out.write_slot] := out.stored;
  end;
end;

procedure GrantFrame(kind : WorkKind; entry : Entry; psn : Psn; timeout : Timeout; slot : Slot);
var stored : WheelRecord;
var due : boolean;
var out : Outcome;
begin
  undefine front;
  front.kind := kind;
  front.entry := entry;
  front.now := now;
  if kind = PACKET | kind = OPEN then
    front.psn := psn;
  end;
  if kind = ARM then
    front.psn := psn;
    front.timeout := timeout;
  end;
  if kind = EXPIRY then
    front.slot := slot;
  end;

  undefine stored;
  due := false;
  if kind = ARM & golden_context[entry].live then
    stored := golden_wheel[golden_context[entry].slot];
  end;
  if kind = EXPIRY then
    due := golden_due[slot];
    if due then
      assert golden_wheel[slot].entry = entry "expiry learned another entry than the record's owner";
      stored := golden_wheel[slot];
    end;
  end;
  Execute(kind, entry, psn, timeout, slot, now, golden_context[entry], golden_bitmap[entry],
          stored, golden_occupied, due, out);
  GoldenApply(kind, entry, slot, out);
  front.expect_done := out.done;
end;

procedure GrantAck();
var live : Context;
var offset : Psn;
begin
  undefine ack[0];
  ack[0].entry := ack_request.entry;
  ack[0].psn := ack_request.psn;
  live := golden_context[ack_request.entry];
  if live.live then
    offset := Dist(ack_request.psn, live.base);
    for i : MaskBit do
      if offset > i & offset < HALF then
        golden_wheel[live.slot].mask[i] := false;
      end;
    end;
  end;
  ack_request.held := true;
end;

-- one clock cycle, ahead of this cycle's grant
procedure Clock(tick : boolean; take_retx : boolean);
var accesses : 0..3;
var context_in : Context;
var window_in : Window;
var record_in : WheelRecord;
var due : boolean;
var offset : Psn;
var read : boolean;
begin
  if packet_request.valid then
    if packet_request.held then
      undefine packet_request;
      packet_request.valid := false;
    end;
  end;
  if ack_request.valid then
    if ack_request.held then
      undefine ack_request;
      ack_request.valid := false;
    end;
  end;

  -- M1: the read slot's data, or the write slot's state on a match
  if frame & !isundefined(front.kind) then
    context_in := context[front.entry];
    window_in := bitmap[front.entry];
    if BYPASS = 1 & !isundefined(back.kind) then
      if back.entry = front.entry then
        context_in := back.outcome.context;
        if back.kind = PACKET | back.kind = OPEN then
          window_in := back.outcome.window;
        end;
      end;
    end;

    undefine record_in;
    due := false;
    if front.kind = ARM & context_in.live then
      record_in := wheel[context_in.slot];
    end;
    if front.kind = EXPIRY then
      record_in := wheel[front.slot];
      due := EXPIRY_CHECKS_SLOT = 0 | (context_in.live & context_in.slot = front.slot);
    end;
    Execute(front.kind, front.entry, front.psn, front.timeout, front.slot, front.now,
            context_in, window_in, record_in, occupied, due, front.outcome);
    assert front.outcome.done = front.expect_done "arm queue differs from the sequential model";
    undefine front.expect_done;

    if front.kind = ARM | front.kind = OPEN then
      arm.busy := false;
      if front.outcome.done then
        undefine arm;
        arm.valid := false;
      end;
    end;
  end;

  -- write slot and masked clears
  if frame & !isundefined(back.kind) then
    context[back.entry] := back.outcome.context;
    if back.kind = PACKET | back.kind = OPEN then
      bitmap[back.entry] := back.outcome.window;
    end;
    if back.outcome.write then
      wheel[back.outcome.write_slot] := back.outcome.stored;
    end;
    if back.outcome.retx then
      assert !retx_valid "retransmit request overwritten";
      retx_valid := true;
    end;
  end;
  if !isundefined(ack[2].entry) then
    if ack[2].any then
      if frame & !isundefined(back.kind) then
        if back.outcome.write then
          assert back.outcome.write_slot % 2 != ack[2].slot % 2 "wheel write port taken twice";
        end;
      end;
      for i : MaskBit do
        if ack[2].bits[i] then
          wheel[ack[2].slot].mask[i] := false;
        end;
      end;
    end;
  end;

  -- context RAM: one access a cycle
  accesses := 0;
  if frame & !isundefined(back.kind) then
    accesses := accesses + 1;
  end;
  if !frame & !isundefined(front.kind) then
    accesses := accesses + 1;
  end;
  if !isundefined(ack[0].entry) then
    accesses := accesses + 1;
    ack[0].any := false;
    if context[ack[0].entry].live then
      offset := Dist(ack[0].psn, context[ack[0].entry].base);
      for i : MaskBit do
        ack[0].bits[i] := offset > i & offset < HALF;
        if ack[0].bits[i] then
          ack[0].any := true;
        end;
      end;
      if ack[0].any then
        ack[0].slot := context[ack[0].entry].slot;
      else
        undefine ack[0].bits;
      end;
    end;
    undefine ack[0].psn;
  end;
  assert accesses <= 1 "context RAM accessed twice in one cycle";

  -- end of M2: occupancy
  if !frame & !isundefined(back.kind) then
    if back.outcome.free then
      occupied[back.outcome.free_slot] := false;
    end;
    if back.outcome.take then
      assert !occupied[back.outcome.take_slot] "slot taken twice";
      occupied[back.outcome.take_slot] := true;
    end;
  end;

  -- advance read of the oldest waiting expiry
  if !frame then
    read := false;
    for i : QueueIndex do
      if !read & i < expiry_count & isundefined(expiry_queue[i].entry) then
        expiry_queue[i].entry := wheel[expiry_queue[i].slot].entry;
        read := true;
      end;
    end;
  end;

  -- wheel tick
  if tick then
    if occupied[now] & !(QUEUE_ONCE = 1 & Queued(now)) then
      expiry_queue[expiry_count].slot := now;
      expiry_count := expiry_count + 1;
    end;
    if golden_occupied[now] then
      golden_due[now] := true;
    end;
    now := (now + 1) % SLOTS;
    tick_wait := TICK_GAP - 1;
  elsif tick_wait > 0 then
    tick_wait := tick_wait - 1;
  end;

  if take_retx then
    retx_valid := false;
  end;

  -- A free slot that no expiry will read is read again only after a new
  -- record is written to it, so its stale contents are dropped.
  for s : Slot do
    if !occupied[s] & !Queued(s) & !(!isundefined(front.kind) & front.kind = EXPIRY & front.slot = s) then
      undefine wheel[s];
    end;
  end;

  -- shift the pipeline
  if frame then
    back := front;
    undefine front;
  end;
  ack[2] := ack[1];
  ack[1] := ack[0];
  undefine ack[0];
  frame := !frame;
end;

procedure PopExpiry();
begin
  for i : QueueIndex do
    if i + 1 < expiry_count then
      expiry_queue[i] := expiry_queue[i + 1];
    end;
  end;
  expiry_count := expiry_count - 1;
  undefine expiry_queue[expiry_count];
end;

startstate
begin
  budget := REQUESTS;
  frame := true;
  now := 0;
  tick_wait := 0;

  -- PSNs start one below the wrap, so every run crosses it
  for e : Entry do
    context[e].expected := PSN_SPACE - 1;
    context[e].live := false;
    undefine context[e].base;
    undefine context[e].slot;
    context[e].retry := 0;
    for i : WindowBit do
      bitmap[e][i] := false;
    end;
  end;
  undefine wheel;
  for s : Slot do
    occupied[s] := false;
  end;
  undefine expiry_queue;
  expiry_count := 0;
  retx_valid := false;

  undefine packet_request;
  packet_request.valid := false;
  undefine ack_request;
  ack_request.valid := false;
  undefine arm;
  arm.valid := false;

  undefine front;
  undefine back;
  undefine ack;

  golden_context := context;
  golden_bitmap := bitmap;
  undefine golden_wheel;
  golden_occupied := occupied;
  golden_due := occupied;
end;

-- port 0 sends packet events and port 1 ACK events
ruleset e : Entry; offset : 0..2 do
  rule "port presents a packet event"
    !packet_request.valid & budget > 0
  ==>
  begin
    budget := budget - 1;
    packet_request.valid := true;
    packet_request.held := false;
    packet_request.ack := false;
    packet_request.entry := e;
    -- expected PSN, the next one, beyond the window
    switch offset
    case 0: packet_request.psn := golden_context[e].expected;
    case 1: packet_request.psn := Add(golden_context[e].expected, 1);
    else packet_request.psn := Add(golden_context[e].expected, WINDOW);
    end;
  end;
end;

ruleset e : Entry; offset : 1..SPAN do
  rule "port presents an ACK event"
    !ack_request.valid & budget > 0
  ==>
  begin
    budget := budget - 1;
    ack_request.valid := true;
    ack_request.held := false;
    ack_request.ack := true;
    ack_request.entry := e;
    if golden_context[e].live then
      ack_request.psn := Add(golden_context[e].base, offset);
    else
      ack_request.psn := Add(PSN_SPACE - 1, offset);
    end;
  end;
end;

ruleset e : Entry; offset : 0..1; timeout : Timeout do
  rule "send path queues an arm"
    !arm.valid & budget > 0
  ==>
  begin
    budget := budget - 1;
    arm.valid := true;
    arm.busy := false;
    arm.open := false;
    arm.entry := e;
    arm.timeout := timeout;
    -- inside the span or beyond it
    if golden_context[e].live then
      arm.psn := Add(golden_context[e].base, 1 + offset * (SPAN - 1));
    else
      arm.psn := Add(PSN_SPACE - 1, offset);
    end;
  end;
end;

ruleset e : Entry do
  rule "send path queues an open"
    !arm.valid & budget > 0
  ==>
  begin
    budget := budget - 1;
    arm.valid := true;
    arm.busy := false;
    arm.open := true;
    arm.entry := e;
    arm.psn := Add(golden_context[e].expected, 1);
  end;
end;

-- grants
function ArmReady() : boolean;
begin
  return frame & arm.valid & !arm.busy & Free(arm.entry);
end;

function ExpiryReady() : boolean;
begin
  return frame & expiry_count > 0 & !isundefined(expiry_queue[0].entry) & Free(expiry_queue[0].entry)
       & !retx_valid & (ONE_EXPIRY = 0 | !ExpiryInFlight());
end;

function PacketReady() : boolean;
begin
  return frame & packet_request.valid & !packet_request.held;
end;

function AckReady() : boolean;
begin
  return ack_request.valid & !ack_request.held & ContextFree() & Free(ack_request.entry)
       & (ACK_WRITE_GAP = 0 | frame | isundefined(front.kind) | front.kind = PACKET | front.kind = OPEN);
end;

-- Every cycle grants at most one work, because each grant reads the context
-- RAM in the next cycle. The arbiter grants whenever it can.
ruleset tick : boolean; take_retx : boolean do
  rule "cycle without a grant"
    (!tick | (tick_wait = 0 & expiry_count < EXPIRY_DEPTH)) & (!take_retx | retx_valid)
    & !ArmReady() & !ExpiryReady() & !PacketReady() & !AckReady()
  ==>
  begin
    Clock(tick, take_retx);
  end;

  rule "cycle granting an arm or open"
    (!tick | (tick_wait = 0 & expiry_count < EXPIRY_DEPTH)) & (!take_retx | retx_valid)
    & ArmReady()
  ==>
  var granted : ArmRequest;
  begin
    granted := arm;
    Clock(tick, take_retx);
    arm.busy := true;
    if granted.open then
      GrantFrame(OPEN, granted.entry, granted.psn, 1, 0);
    else
      GrantFrame(ARM, granted.entry, granted.psn, granted.timeout, 0);
    end;
  end;

  rule "cycle granting an expiry"
    (!tick | (tick_wait = 0 & expiry_count < EXPIRY_DEPTH)) & (!take_retx | retx_valid)
    & ExpiryReady()
  ==>
  var granted : ExpiryRequest;
  begin
    granted := expiry_queue[0];
    Clock(tick, take_retx);
    PopExpiry();
    GrantFrame(EXPIRY, granted.entry, 0, 1, granted.slot);
  end;

  rule "cycle granting a packet event"
    (!tick | (tick_wait = 0 & expiry_count < EXPIRY_DEPTH)) & (!take_retx | retx_valid)
    & PacketReady()
  ==>
  var granted : Request;
  begin
    granted := packet_request;
    Clock(tick, take_retx);
    GrantFrame(PACKET, granted.entry, granted.psn, 1, 0);
    packet_request.held := true;
  end;

  rule "cycle granting an ACK event"
    (!tick | (tick_wait = 0 & expiry_count < EXPIRY_DEPTH)) & (!take_retx | retx_valid)
    & AckReady()
  ==>
  begin
    Clock(tick, take_retx);
    GrantAck();
  end;
end;

-- ownership and data
function Idle() : boolean;
begin
  return isundefined(front.kind) & isundefined(back.kind)
       & forall s : AckStage do isundefined(ack[s].entry) end;
end;

function Busy(entry : Entry) : boolean;
begin
  return (!isundefined(front.kind) & front.entry = entry)
       | (!isundefined(back.kind) & back.entry = entry)
       | AckInFlight(entry);
end;

invariant "an entry at rest matches the sequential model"
  forall e : Entry do
    !Busy(e) ->
      (context[e] = golden_context[e] & bitmap[e] = golden_bitmap[e]
       & (context[e].live -> wheel[context[e].slot] = golden_wheel[context[e].slot]))
  end;

invariant "occupancy matches the sequential model"
  Idle() -> occupied = golden_occupied;

invariant "a live record sits in its own slot"
  Idle() ->
    forall e : Entry do
      context[e].live ->
        (occupied[context[e].slot] & wheel[context[e].slot].entry = e
         & wheel[context[e].slot].base = context[e].base)
    end;

invariant "a slot holds at most one record"
  forall e : Entry do
    forall f : Entry do
      (e != f & context[e].live & context[f].live) -> context[e].slot != context[f].slot
    end
  end;

invariant "every occupied slot belongs to a live record"
  Idle() ->
    forall s : Slot do
      occupied[s] -> exists e : Entry do context[e].live & context[e].slot = s end
    end;

invariant "every due record is queued for expiry"
  forall s : Slot do
    golden_due[s] -> exists i : QueueIndex do i < expiry_count & expiry_queue[i].slot = s end
  end;

liveness "bank drains"
  Idle() & !arm.valid & expiry_count = 0 & !retx_valid
  & !packet_request.valid & !ack_request.valid;

-- scenarios that must be reached
cover "back-to-back packet events on one entry"
  frame & !isundefined(front.kind) & !isundefined(back.kind)
  & front.kind = PACKET & back.kind = PACKET & front.entry = back.entry;

cover "ACK event waits behind an arm of its entry"
  ack_request.valid & !ack_request.held & InFlight(ack_request.entry, ARM);

cover "ACK event waits behind an expiry of its entry"
  ack_request.valid & !ack_request.held & InFlight(ack_request.entry, EXPIRY);

cover "packet event follows an ACK event on its entry"
  !isundefined(front.kind) & front.kind = PACKET & AckInFlight(front.entry);

cover "arm waits behind an expiry of its entry"
  arm.valid & !arm.busy & !arm.open & InFlight(arm.entry, EXPIRY);

cover "ACK event lands while an expiry of its entry waits"
  !isundefined(ack[0].entry)
  & exists i : QueueIndex do
      i < expiry_count & !isundefined(expiry_queue[i].entry) & expiry_queue[i].entry = ack[0].entry
    end;

cover "every live record waits to expire"
  expiry_count = EXPIRY_DEPTH
  & forall e : Entry do context[e].live & Queued(context[e].slot) end;

cover "every slot holds a record that waits to expire"
  FULL_WHEEL = 0 | forall s : Slot do occupied[s] & Queued(s) end;
