-- sizes, scaled down from 2^24 PSNs, a 128-bit window and a 32-PSN span
const
  PSN_SPACE : 8;
  HALF : 4;
  WINDOW : 2;
  SPAN : 2;
  REORDER : 1;
  COALESCE : 2;
  PORTS : 2;
  PACKETS : 2;
  RECORDS : 2;
  ARM_DEPTH : 1;

  -- a message that falls this far behind the next PSN has left the fabric
  LIFETIME : 3;

  -- rule switches (1 selects the rule)
  IMPLIED_ACK : 1;
  ARM_RESENDS : 0;
  PROBE_ACKED : 1;
  OPEN_AHEAD : 1;
  LATE_ARM_CHECK : 0;

type
  Psn : 0..PSN_SPACE-1;
  MaskBit : 0..SPAN-1;
  WindowBit : 0..WINDOW-1;
  Port : 0..PORTS-1;
  Use : 0..1;
  PacketSlot : scalarset(PACKETS);
  RecordSlot : scalarset(RECORDS);
  ArmSlot : 0..ARM_DEPTH-1;
  ArmCount : 0..ARM_DEPTH;
  CoalesceCount : 0..COALESCE;

  Packet : record
    psn : Psn;
    use : Use;
  end;

  RecordKind : enum { ACK, NACK };

  AckRecord : record
    kind : RecordKind;
    psn : Psn;
    to_bank : boolean;
    to_transport : boolean;
  end;

  Arm : record
    open : boolean;
    psn : Psn;
    use : Use;
  end;

  CoalesceEntry : record
    valid : boolean;
    count : CoalesceCount;
  end;

var
  -- transport engine
  unacked : Psn;
  next_psn : Psn;
  final : boolean;
  use : Use;

  -- send path
  arm_queue : array [ArmSlot] of Arm;
  arm_count : ArmCount;

  -- sender bank
  record_live : boolean;
  record_base : Psn;
  record_mask : array [MaskBit] of boolean;
  record_use : Use;
  retx_valid : boolean;
  retx_psn : Psn;
  bank_acked : Psn;

  -- receiver bank and ports
  expected : Psn;
  window : array [WindowBit] of boolean;
  window_use : array [WindowBit] of Use;
  receive_use : Use;
  coalesce : array [Port] of CoalesceEntry;

  -- fabric
  packet : array [PacketSlot] of Packet;
  records : array [RecordSlot] of AckRecord;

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

function Outstanding(psn : Psn) : boolean;
begin
  return Dist(psn, unacked) < Dist(next_psn, unacked);
end;

-- fabric
procedure SendPacket(psn : Psn);
begin
  for s : PacketSlot do
    if isundefined(packet[s].psn) then
      packet[s].psn := psn;
      packet[s].use := use;
      return;
    end;
  end;
end;

procedure SendRecord(kind : RecordKind; psn : Psn);
begin
  for r : RecordSlot do
    if isundefined(records[r].psn) then
      records[r].kind := kind;
      records[r].psn := psn;
      records[r].to_bank := (kind = ACK);
      records[r].to_transport := true;
      return;
    end;
  end;
end;

procedure FreeRecord(r : RecordSlot);
begin
  if !records[r].to_bank & !records[r].to_transport then
    undefine records[r];
  end;
end;

-- A message this old would alias a live PSN, so it is taken out of the model.
procedure Age();
begin
  for s : PacketSlot do
    if !isundefined(packet[s].psn) then
      if Dist(next_psn, packet[s].psn) >= LIFETIME then
        undefine packet[s];
      end;
    end;
  end;
  for r : RecordSlot do
    if !isundefined(records[r].psn) then
      if Dist(next_psn, records[r].psn) >= LIFETIME then
        assert !records[r].to_transport | Behind(records[r].psn, unacked) "aged record still news to the transport";
        undefine records[r];
      end;
    end;
  end;
  if retx_valid then
    if Dist(next_psn, retx_psn) >= LIFETIME then
      retx_valid := false;
      undefine retx_psn;
    end;
  end;
  if !isundefined(bank_acked) then
    if Dist(next_psn, bank_acked) >= LIFETIME then
      undefine bank_acked;
    end;
  end;
end;

-- send path
procedure PushArm(open : boolean; psn : Psn);
begin
  assert arm_count < ARM_DEPTH "arm queue overflow";
  arm_queue[arm_count].open := open;
  arm_queue[arm_count].psn := psn;
  arm_queue[arm_count].use := use;
  arm_count := arm_count + 1;
end;

procedure PopArm();
begin
  for i : ArmSlot do
    if i + 1 < arm_count then
      arm_queue[i] := arm_queue[i + 1];
    end;
  end;
  arm_count := arm_count - 1;
  undefine arm_queue[arm_count];
end;

-- transport engine
procedure Resend(psn : Psn; probe : boolean);
begin
  if Outstanding(psn) then
    SendPacket(psn);
    if ARM_RESENDS = 1 then
      PushArm(false, psn);
    end;
  elsif Behind(psn, unacked) then
    -- The bank can have missed the ACK of this PSN, and then its record
    -- retries the PSN until a duplicate draws a new ACK from the peer.
    cover "retransmit request for a PSN the transport has seen acknowledged" probe;
    if probe & PROBE_ACKED = 1 then
      SendPacket(psn);
    end;
  else
    error "resend request for a PSN never sent";
  end;
end;

-- sender bank
function MaskEmpty() : boolean;
begin
  return forall i : MaskBit do !record_mask[i] end;
end;

function LowestLive() : Psn;
begin
  for i : MaskBit do
    if record_mask[i] then
      return Add(record_base, i);
    end;
  end;
  error "no live PSN";
  return record_base;
end;

procedure CreateRecord(psn : Psn; u : Use);
begin
  record_live := true;
  record_base := psn;
  for i : MaskBit do
    record_mask[i] := (i = 0);
  end;
  record_use := u;
end;

procedure CloseRecord();
begin
  record_live := false;
  undefine record_base;
  undefine record_mask;
  undefine record_use;
end;

procedure Rebase(lowest : Psn);
var shift : Psn;
begin
  shift := Dist(lowest, record_base);
  for i : MaskBit do
    if i + shift < SPAN then
      record_mask[i] := record_mask[i + shift];
    else
      record_mask[i] := false;
    end;
  end;
  record_base := lowest;
end;

-- A bit may only be cleared for a PSN that the peer holds in order.
procedure ClearLive(i : MaskBit);
var psn : Psn;
begin
  psn := Add(record_base, i);
  if record_use = receive_use then
    assert Behind(psn, expected) "live bit cleared for a PSN the peer has not received";
  end;
  record_mask[i] := false;
end;

procedure BankArm(psn : Psn; u : Use);
var offset : Psn;
var floor : Psn;
var lowest : Psn;
begin
  if LATE_ARM_CHECK = 1 & !isundefined(bank_acked) then
    assert !Behind(psn, bank_acked) "arm granted after an ACK event that covers its PSN";
  end;

  if !record_live then
    CreateRecord(psn, u);
    return;
  end;

  assert record_use = u "arm meets a record of another use";

  if MaskEmpty() then
    cover "arm re-bases an empty record" true;
    CreateRecord(psn, u);
    return;
  end;

  offset := Dist(psn, record_base);
  if offset < SPAN then
    record_mask[offset] := true;
    return;
  end;

  if Behind(psn, record_base) then
    return;
  end;

  -- The transport keeps at most SPAN PSNs outstanding, so every PSN behind
  -- psn - SPAN + 1 has been acknowledged to it even if the bank missed the ACK.
  if IMPLIED_ACK = 1 then
    floor := Dist(Sub(psn, SPAN - 1), record_base);
    for i : MaskBit do
      if i < floor & record_mask[i] then
        cover "arm clears a bit that the bank never saw acknowledged" true;
        ClearLive(i);
      end;
    end;
    if MaskEmpty() then
      CreateRecord(psn, u);
      return;
    end;
  end;

  lowest := LowestLive();
  if Dist(psn, lowest) < SPAN then
    cover "arm moves a record past its span" true;
    Rebase(lowest);
    record_mask[Dist(psn, record_base)] := true;
  end;
end;

procedure BankOpen();
begin
  if record_live then
    cover "open ends a live record" !MaskEmpty();
    CloseRecord();
  end;
  undefine bank_acked;
end;

procedure BankAck(ack : Psn);
var offset : Psn;
begin
  if record_live then
    offset := Dist(ack, record_base);
    if offset > 0 & offset < HALF then
      for i : MaskBit do
        if i < offset & record_mask[i] then
          ClearLive(i);
        end;
      end;
    end;
    cover "stale ACK event behind the record's base" Behind(ack, record_base);
  end;

  if LATE_ARM_CHECK = 1 then
    if isundefined(bank_acked) then
      bank_acked := ack;
    elsif Dist(ack, bank_acked) < HALF then
      bank_acked := ack;
    end;
  end;
end;

-- receiver
procedure ReceivePacket(psn : Psn; port : Port; ack_request : boolean; u : Use);
var advanced : boolean;
var missing : Psn;
begin
  cover "packet of a previous use reaches the receiver" u != receive_use;

  if Behind(psn, expected) then
    SendRecord(ACK, expected);
    return;
  end;

  assert Dist(psn, expected) < WINDOW "packet beyond the receive window";

  if window[psn % WINDOW] then
    SendRecord(ACK, expected);
    return;
  end;

  window[psn % WINDOW] := true;
  window_use[psn % WINDOW] := u;
  advanced := false;
  while window[expected % WINDOW] do
    assert window_use[expected % WINDOW] = receive_use "receiver delivers a packet of a previous use";
    window[expected % WINDOW] := false;
    undefine window_use[expected % WINDOW];
    expected := Add(expected, 1);
    advanced := true;
  end;

  -- NACK ahead of the ACK
  if REORDER != 0 then
    missing := Sub(psn, REORDER);
    if Dist(missing, expected) < WINDOW & !window[missing % WINDOW] then
      SendRecord(NACK, missing);
    end;
  end;

  if advanced then
    if coalesce[port].valid then
      coalesce[port].count := coalesce[port].count + 1;
    else
      coalesce[port].valid := true;
      coalesce[port].count := 1;
    end;
    if coalesce[port].count >= COALESCE | ack_request then
      SendRecord(ACK, expected);
      coalesce[port].valid := false;
      undefine coalesce[port].count;
    end;
  elsif ack_request then
    SendRecord(ACK, expected);
  end;
end;

startstate
begin
  unacked := 0;
  next_psn := 0;
  final := false;
  use := 0;

  undefine arm_queue;
  arm_count := 0;

  record_live := false;
  undefine record_base;
  undefine record_mask;
  undefine record_use;
  retx_valid := false;
  undefine retx_psn;
  undefine bank_acked;

  expected := 0;
  for i : WindowBit do
    window[i] := false;
  end;
  undefine window_use;
  receive_use := 0;
  for p : Port do
    coalesce[p].valid := false;
    undefine coalesce[p].count;
  end;

  undefine packet;
  undefine records;
end;

-- transport engine
rule "transport sends a new packet"
  !final & Dist(next_psn, unacked) < SPAN & arm_count < ARM_DEPTH
==>
begin
  SendPacket(next_psn);
  PushArm(false, next_psn);
  next_psn := Add(next_psn, 1);
  Age();
end;

rule "transport ends its message"
  !final
==>
begin
  final := true;
end;

-- The peer's open is applied in the same step, because connection setup
-- completes at the receiver before the sender's first packet of the new use.
ruleset start : Psn do
  rule "transport opens the connection again"
    unacked = next_psn & arm_count < ARM_DEPTH & (OPEN_AHEAD = 0 | start = next_psn)
  ==>
  begin
    use := 1 - use;
    unacked := start;
    next_psn := start;
    final := false;
    PushArm(true, start);

    expected := start;
    for i : WindowBit do
      window[i] := false;
    end;
    undefine window_use;
    receive_use := use;
  end;
end;

ruleset r : RecordSlot do
  rule "transport takes a NACK"
    !isundefined(records[r].psn) & records[r].to_transport & records[r].kind = NACK
    & (ARM_RESENDS = 0 | arm_count < ARM_DEPTH)
  ==>
  begin
    cover "NACK starts a resend" Outstanding(records[r].psn);
    Resend(records[r].psn, false);
    records[r].to_transport := false;
    FreeRecord(r);
  end;
end;

rule "transport takes a retransmit request"
  retx_valid & (ARM_RESENDS = 0 | arm_count < ARM_DEPTH)
==>
begin
  Resend(retx_psn, true);
  retx_valid := false;
  undefine retx_psn;
end;

ruleset r : RecordSlot do
  rule "transport takes an ACK"
    !isundefined(records[r].psn) & records[r].to_transport & records[r].kind = ACK
  ==>
  var ack : Psn;
  begin
    ack := records[r].psn;
    if Dist(ack, unacked) <= Dist(next_psn, unacked) then
      unacked := ack;
    elsif !Behind(ack, unacked) then
      error "ACK of a PSN never sent";
    end;
    records[r].to_transport := false;
    FreeRecord(r);
  end;
end;

-- sender bank
rule "bank takes an arm"
  arm_count > 0
==>
begin
  if arm_queue[0].open then
    BankOpen();
  else
    BankArm(arm_queue[0].psn, arm_queue[0].use);
  end;
  PopArm();
end;

ruleset r : RecordSlot do
  rule "bank takes an ACK event"
    !isundefined(records[r].psn) & records[r].to_bank
  ==>
  begin
    BankAck(records[r].psn);
    records[r].to_bank := false;
    FreeRecord(r);
  end;

  rule "bank drops an ACK event at a full FIFO"
    !isundefined(records[r].psn) & records[r].to_bank
  ==>
  begin
    records[r].to_bank := false;
    FreeRecord(r);
  end;
end;

-- Deadlines are left free, so an expiry can come at any time after the arm.
rule "record expires"
  record_live & !retx_valid
==>
begin
  if MaskEmpty() then
    CloseRecord();
  elsif record_mask[0] then
    cover "retransmit while the transport has seen the PSN acknowledged" !Outstanding(record_base);
    retx_valid := true;
    retx_psn := record_base;
  else
    cover "expiry re-bases the record" true;
    Rebase(LowestLive());
  end;
end;

-- fabric and receiver
ruleset s : PacketSlot do
  rule "fabric loses a packet"
    !isundefined(packet[s].psn)
  ==>
  begin
    undefine packet[s];
  end;

end;

-- The port and the ACK request are chosen on arrival, which covers every
-- choice the transport could make.
ruleset s : PacketSlot; port : Port; ack_request : boolean do
  rule "receiver takes a packet"
    !isundefined(packet[s].psn)
  ==>
  var taken : Packet;
  begin
    taken := packet[s];
    undefine packet[s];
    ReceivePacket(taken.psn, port, ack_request, taken.use);
  end;
end;

-- A record is at the sender's NIC as soon as it is built, and the fabric
-- can lose it while neither copy has been taken.
ruleset r : RecordSlot do
  rule "fabric loses a record"
    !isundefined(records[r].psn) & records[r].to_transport & records[r].to_bank = (records[r].kind = ACK)
  ==>
  begin
    undefine records[r];
  end;
end;

-- properties
invariant "every outstanding PSN is timed"
  forall k : MaskBit do
    k < Dist(next_psn, unacked) ->
      ( (record_live & record_use = use
         & Dist(Add(unacked, k), record_base) < SPAN
         & record_mask[Dist(Add(unacked, k), record_base)])
      | (exists i : ArmSlot do
           i < arm_count & !arm_queue[i].open & arm_queue[i].psn = Add(unacked, k) & arm_queue[i].use = use
         end)
      | (exists r : RecordSlot do
           !isundefined(records[r].psn) & records[r].to_transport
           & records[r].kind = ACK & Behind(Add(unacked, k), records[r].psn)
         end) )
  end;

invariant "live bits stand for sent PSNs"
  record_live & record_use = use ->
    forall i : MaskBit do
      record_mask[i] -> Behind(Add(record_base, i), next_psn)
    end;

invariant "receiver is never ahead of the transport"
  receive_use = use -> !Behind(next_psn, expected);

liveness "every sent packet is acknowledged"
  unacked = next_psn;

cover "all PSNs outstanding with a live record"
  Dist(next_psn, unacked) = SPAN & record_live;
