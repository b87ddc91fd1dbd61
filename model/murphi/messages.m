-- Fabric message protocol

-- Sizes
const
  LINE_COUNT : 2;
  SLOT_COUNT : 2;
  CPU_OPS : 3;
  WRITE_IDS : 4;
  CHANNEL_DEPTH : 3;

  -- A DMA write in slot s writes s + 1. The CPU writes CPU_VALUE into
  -- chunk 1 only, so chunk 0 always names the last DMA write to the line.
  CPU_VALUE : SLOT_COUNT + 1;

-- Mutations, all false for the design as specified
const
  NO_HOME_WAIT : false;
  EARLY_READ : false;
  EARLY_COMMIT : false;
  PLANNED_PARK : false;
  NO_ID_COMPARE : false;
  SNOOP_BEFORE_LATE_RESPONSE : false;
  HELD_SNOOP_GIVES_UP : false;

-- The oldest write loses at most this many grants to snoops
const
  GIVE_UP_LIMIT : 1;

-- Cleared for mutation runs, where a cover can become unreachable
const
  CHECK_CASES : true;

type
  Line : 0..LINE_COUNT - 1;
  Slot : 0..SLOT_COUNT - 1;
  WriteId : 0..WRITE_IDS - 1;
  Value : 0..CPU_VALUE;
  LineData : array [0..1] of Value;

  Channel : enum { REQ, SNP, RSP, CMP, WDAT, RDAT };
  Index : scalarset(CHANNEL_DEPTH);

  Opcode : enum {
    RdCur, RdOwn, InvOwn,
    SnpInv,
    RspI, RspFwd, RspIGiveUp,
    GntE,
    WbData, SnpData,
    RdCurData, RdOwnData
  };

  Message : record
    op : Opcode;
    line : Line;
    id : WriteId;
    data : LineData;
  end;

  DmaOp : enum { DmaRead, FullWrite, PartialWrite };
  SlotPhase : enum { Waiting, Joined, Reading, Done };
  SlotState : record
    op : DmaOp;
    line : Line;
    phase : SlotPhase;
  end;

  EntryPhase : enum { Invalid, ReadSent, OwnSent, Granted, Filled, Owned, GivenUp };
  EntryState : record
    phase : EntryPhase;
    fullRequest : boolean;
    id : WriteId;
    data : LineData;
    parked : boolean;
    parkedId : WriteId;
  end;

  IdPhase : enum { IdFree, IdGranted, IdStale };

  Arrival : enum { NoData, WbArrived, SnpArrived };
  Transaction : record
    active : boolean;
    fromCpu : boolean;
    request : Opcode;
    cpuWrite : boolean;
    snooped : boolean;
    response : Opcode;
    arrived : Arrival;
  end;

var
  mesh : array [Channel] of array [Index] of Message;

  -- IOC
  slots : array [Slot] of SlotState;
  arrivedCount : 0..SLOT_COUNT;
  issuePointer : 0..SLOT_COUNT;
  entries : array [Line] of EntryState;

  -- home
  memory : array [Line] of LineData;
  owned : array [Line] of boolean;
  ownerId : array [Line] of WriteId;
  idPhase : array [WriteId] of IdPhase;
  idLine : array [WriteId] of Line;
  transactions : array [Line] of Transaction;
  staleSnoop : array [Line] of boolean;

  -- CPU agent
  cpuIssued : 0..CPU_OPS;
  cpuBusy : boolean;
  cpuAccepted : boolean;
  cpuWrite : boolean;
  cpuLine : Line;

  -- reference values
  latest : array [Line] of LineData;
  cpuSeen : 0..SLOT_COUNT;
  giveUps : array [Slot] of 0..GIVE_UP_LIMIT + 1;
  heldForward : boolean;

-- Channels

procedure Send(channel : Channel; message : Message);
begin
  for i : Index do
    if isundefined(mesh[channel][i].op) then
      mesh[channel][i] := message;
      return;
    end;
  end;
  error "channel overflow";
end;

procedure SendShort(channel : Channel; op : Opcode; line : Line; id : WriteId);
var message : Message;
begin
  undefine message;
  message.op := op;
  message.line := line;
  message.id := id;
  Send(channel, message);
end;

procedure SendRequest(op : Opcode; line : Line);
var message : Message;
begin
  undefine message;
  message.op := op;
  message.line := line;
  Send(REQ, message);
end;

procedure SendResponse(op : Opcode; id : WriteId);
var message : Message;
begin
  undefine message;
  message.op := op;
  message.id := id;
  Send(RSP, message);
end;

procedure SendData(channel : Channel; op : Opcode; line : Line; id : WriteId; data : LineData);
var message : Message;
begin
  undefine message;
  message.op := op;
  message.id := id;
  message.data := data;
  if channel = RDAT then
    message.line := line;
  end;
  if op = RdCurData then
    undefine message.id;
  end;
  Send(channel, message);
end;

-- Slot queries

function WriteValue(s : Slot) : Value;
begin
  return s + 1;
end;

function IsWrite(s : Slot) : boolean;
begin
  return slots[s].op != DmaRead;
end;

function EarlierDone(s : Slot) : boolean;
begin
  for j : Slot do
    if j < s & slots[j].phase != Done then
      return false;
    end;
  end;
  return true;
end;

function EarlierWritesDone(s : Slot) : boolean;
begin
  for j : Slot do
    if j < s & IsWrite(j) & slots[j].phase != Done then
      return false;
    end;
  end;
  return true;
end;

function EarlierLineDone(s : Slot) : boolean;
begin
  for j : Slot do
    if j < s & slots[j].line = slots[s].line & slots[j].phase != Done then
      return false;
    end;
  end;
  return true;
end;

function JoinedOn(line : Line) : boolean;
begin
  for j : Slot do
    if j < issuePointer & slots[j].phase = Joined & slots[j].line = line then
      return true;
    end;
  end;
  return false;
end;

function IocOwns(line : Line) : boolean;
begin
  return entries[line].phase = Granted
       | entries[line].phase = Filled
       | entries[line].phase = Owned;
end;

procedure ApplyWrite(s : Slot; var data : LineData);
begin
  data[0] := WriteValue(s);
  if slots[s].op = FullWrite then
    data[1] := WriteValue(s);
  end;
end;

procedure ClearEntry(line : Line);
begin
  undefine entries[line];
  entries[line].phase := Invalid;
end;

procedure GiveUpEntry(line : Line);
begin
  undefine entries[line];
  entries[line].phase := GivenUp;
end;

-- The write that commits next on a line, if every earlier write has
function OldestOn(line : Line; var s : Slot) : boolean;
begin
  for j : Slot do
    if j < issuePointer & slots[j].phase = Joined & slots[j].line = line then
      s := j;
      return EarlierDone(j);
    end;
  end;
  return false;
end;

-- A snoop takes the line from its writes, which ask for ownership again
procedure SnoopGiveUp(line : Line);
var s : Slot;
begin
  if OldestOn(line, s) & giveUps[s] <= GIVE_UP_LIMIT then
    giveUps[s] := giveUps[s] + 1;
  end;
  GiveUpEntry(line);
end;

-- Reference checks

procedure CheckDmaRead(s : Slot; data : LineData);
begin
  assert EarlierWritesDone(s) "DMA read passed an earlier posted write";
  assert data = latest[slots[s].line] "DMA read returned stale data";
end;

procedure CheckCpuRead(line : Line; data : LineData);
begin
  assert data = latest[line] "CPU read returned stale data";
  for j : Slot do
    if j < cpuSeen & IsWrite(j) & slots[j].line = line then
      assert data[0] >= WriteValue(j) "CPU saw a later DMA write but then read stale data";
    end;
  end;
  if data[0] > cpuSeen then
    cpuSeen := data[0];
  end;
end;

-- Home

function AllocateId(line : Line) : WriteId;
begin
  for w : WriteId do
    if idPhase[w] = IdFree then
      idPhase[w] := IdGranted;
      idLine[w] := line;
      return w;
    end;
  end;
  error "write ids exhausted";
end;

procedure Serve(line : Line);
var w : WriteId;
begin
  if transactions[line].fromCpu then
    if transactions[line].cpuWrite then
      assert !IocOwns(line) "CPU write while the IOC owns the line";
      memory[line][1] := CPU_VALUE;
      latest[line][1] := CPU_VALUE;
    else
      CheckCpuRead(line, memory[line]);
    end;
    cpuBusy := false;
    cpuAccepted := false;
    cpuIssued := cpuIssued + 1;
    undefine cpuWrite;
    undefine cpuLine;
  else
    switch transactions[line].request
    case RdCur:
      for s : Slot do
        if s < issuePointer & slots[s].phase = Reading & slots[s].line = line then
          CheckDmaRead(s, memory[line]);
        end;
      end;
      SendData(RDAT, RdCurData, line, 0, memory[line]);
    case RdOwn:
      w := AllocateId(line);
      owned[line] := true;
      ownerId[line] := w;
      SendData(RDAT, RdOwnData, line, w, memory[line]);
    case InvOwn:
      w := AllocateId(line);
      owned[line] := true;
      ownerId[line] := w;
      SendShort(CMP, GntE, line, w);
    else
      error "home cannot serve this request";
    endswitch;
  end;
  undefine transactions[line];
  transactions[line].active := false;
end;

-- The snoop id is the write id of the grant that the snoop recalls
procedure StartRecall(line : Line);
begin
  transactions[line].snooped := true;
  SendShort(SNP, SnpInv, line, ownerId[line]);
end;

procedure Accept(line : Line);
begin
  if owned[line] then
    if !staleSnoop[line] | SNOOP_BEFORE_LATE_RESPONSE then
      StartRecall(line);
    end;
  else
    Serve(line);
  end;
end;

-- Pick up a request that waited for a late snoop response
procedure Resume(line : Line);
begin
  if transactions[line].active & !transactions[line].snooped then
    if !owned[line] then
      Serve(line);
    elsif !staleSnoop[line] | SNOOP_BEFORE_LATE_RESPONSE then
      StartRecall(line);
    end;
  end;
end;

-- Release the owner and serve the waiting request. A snoop that is still
-- unanswered keeps its id out of use until its response comes in.
procedure FinishRecall(line : Line; answered : boolean);
var w : WriteId;
begin
  w := ownerId[line];
  owned[line] := false;
  undefine ownerId[line];
  if answered then
    idPhase[w] := IdFree;
    undefine idLine[w];
  else
    idPhase[w] := IdStale;
    staleSnoop[line] := true;
  end;
  Serve(line);
end;

-- Start state

startstate
begin
  undefine mesh;

  undefine slots;
  arrivedCount := 0;
  issuePointer := 0;
  for l : Line do
    ClearEntry(l);
  end;

  for l : Line do
    memory[l][0] := 0;
    memory[l][1] := 0;
    latest[l] := memory[l];
    owned[l] := false;
    undefine ownerId[l];
    undefine transactions[l];
    transactions[l].active := false;
    staleSnoop[l] := false;
  end;
  for w : WriteId do
    idPhase[w] := IdFree;
    undefine idLine[w];
  end;

  for s : Slot do
    giveUps[s] := 0;
  end;
  heldForward := false;

  cpuIssued := 0;
  cpuBusy := false;
  cpuAccepted := false;
  undefine cpuWrite;
  undefine cpuLine;
  cpuSeen := 0;
end;

-- DMA requests arrive

ruleset op : DmaOp; line : Line do
  rule "DMA request arrives"
    arrivedCount < SLOT_COUNT
  ==>
  begin
    slots[arrivedCount].op := op;
    slots[arrivedCount].line := line;
    slots[arrivedCount].phase := Waiting;
    arrivedCount := arrivedCount + 1;
  end;
end;

-- Issue pointer

rule "issue DMA read"
  issuePointer < arrivedCount
  & slots[issuePointer].op = DmaRead
  & (EARLY_READ | EarlierWritesDone(issuePointer))
  & (entries[slots[issuePointer].line].phase = Invalid
     | entries[slots[issuePointer].line].phase = Owned)
==>
var s : Slot; line : Line;
begin
  s := issuePointer;
  line := slots[s].line;
  if entries[line].phase = Owned then
    CheckDmaRead(s, entries[line].data);
    slots[s].phase := Done;
  else
    entries[line].phase := ReadSent;
    slots[s].phase := Reading;
    SendRequest(RdCur, line);
  end;
  issuePointer := issuePointer + 1;
end;

rule "issue DMA write"
  issuePointer < arrivedCount
  & slots[issuePointer].op != DmaRead
  & entries[slots[issuePointer].line].phase != ReadSent
==>
var s : Slot; line : Line;
begin
  s := issuePointer;
  line := slots[s].line;
  if entries[line].phase = Invalid then
    entries[line].phase := OwnSent;
    entries[line].fullRequest := slots[s].op = FullWrite;
    entries[line].parked := false;
    if slots[s].op = FullWrite then
      SendRequest(InvOwn, line);
    else
      SendRequest(RdOwn, line);
    end;
  end;
  slots[s].phase := Joined;
  issuePointer := issuePointer + 1;
end;

-- Commit pointer

procedure CommitSlot(s : Slot);
var line : Line; data : LineData;
begin
  line := slots[s].line;
  switch entries[line].phase
  case GivenUp:
    -- Ask again for ownership that a snoop took
    entries[line].phase := OwnSent;
    entries[line].fullRequest := slots[s].op = FullWrite;
    entries[line].parked := false;
    if slots[s].op = FullWrite then
      SendRequest(InvOwn, line);
    else
      SendRequest(RdOwn, line);
    end;
  case Granted:
    assert slots[s].op = FullWrite "partial write on a grant without data";
    data[0] := WriteValue(s);
    data[1] := WriteValue(s);
    SendData(WDAT, WbData, line, entries[line].id, data);
    latest[line] := data;
    slots[s].phase := Done;
    if JoinedOn(line) then
      GiveUpEntry(line);
    else
      ClearEntry(line);
    end;
  case Filled, Owned:
    ApplyWrite(s, entries[line].data);
    entries[line].phase := Owned;
    latest[line] := entries[line].data;
    slots[s].phase := Done;
  else
    error "commit without a grant";
  endswitch;
end;

ruleset s : Slot do
  rule "commit DMA write"
    s < issuePointer
    & slots[s].phase = Joined
    & (EarlierDone(s) | (EARLY_COMMIT & EarlierLineDone(s)))
    & (entries[slots[s].line].phase = Granted
       | entries[slots[s].line].phase = Filled
       | entries[slots[s].line].phase = Owned
       | entries[slots[s].line].phase = GivenUp)
  ==>
  begin
    CommitSlot(s);
  end;
end;

-- Owned line leaves by writeback

ruleset line : Line do
  rule "write back owned line"
    entries[line].phase = Owned & !JoinedOn(line)
  ==>
  begin
    SendData(WDAT, WbData, line, entries[line].id, entries[line].data);
    ClearEntry(line);
  end;
end;

-- IOC receives grants and data

-- A grant for the oldest write commits that write in the same step, as
-- the RTL merges RdOwn data at the commit head and sends a full-line
-- write's WbData from the grant. A snoop parked on a request in flight is
-- answered when the grant comes. Its id names the grant that it recalls.
-- When that is this grant and the write is the oldest, the write first
-- becomes the owned line and the snoop takes it with RspFwd. Otherwise an
-- equal id gives the grant up, and any other id is a recall of a grant
-- already written back and is answered RspI.
procedure GrantArrives(line : Line);
var s : Slot; oldest : boolean; same : boolean;
begin
  oldest := OldestOn(line, s);
  if entries[line].parked then
    same := entries[line].parkedId = entries[line].id;
    if oldest & same & !PLANNED_PARK & !HELD_SNOOP_GIVES_UP then
      if entries[line].phase = Granted then
        assert slots[s].op = FullWrite "partial write on a grant without data";
        undefine entries[line].data;
      end;
      ApplyWrite(s, entries[line].data);
      entries[line].phase := Owned;
      latest[line] := entries[line].data;
      slots[s].phase := Done;
      SendResponse(RspFwd, entries[line].parkedId);
      SendData(WDAT, SnpData, line, entries[line].parkedId, entries[line].data);
      heldForward := true;
      if JoinedOn(line) then
        GiveUpEntry(line);
      else
        ClearEntry(line);
      end;
      return;
    elsif PLANNED_PARK | NO_ID_COMPARE | same then
      SendResponse(RspIGiveUp, entries[line].parkedId);
      SnoopGiveUp(line);
      return;
    else
      SendResponse(RspI, entries[line].parkedId);
      entries[line].parked := false;
      undefine entries[line].parkedId;
    end;
  end;
  if oldest then
    CommitSlot(s);
  end;
end;

ruleset i : Index do
  rule "IOC takes completion"
    !isundefined(mesh[CMP][i].op)
  ==>
  var message : Message;
  begin
    message := mesh[CMP][i];
    undefine mesh[CMP][i];
    assert message.op = GntE "unexpected completion opcode";
    assert entries[message.line].phase = OwnSent
         & entries[message.line].fullRequest "GntE without InvOwn";
    entries[message.line].phase := Granted;
    entries[message.line].id := message.id;
    GrantArrives(message.line);
  end;

  rule "IOC takes read data"
    !isundefined(mesh[RDAT][i].op)
  ==>
  var message : Message;
  begin
    message := mesh[RDAT][i];
    undefine mesh[RDAT][i];
    switch message.op
    case RdOwnData:
      assert entries[message.line].phase = OwnSent
           & !entries[message.line].fullRequest "RdOwn data without RdOwn";
      entries[message.line].phase := Filled;
      entries[message.line].id := message.id;
      entries[message.line].data := message.data;
      GrantArrives(message.line);
    case RdCurData:
      assert entries[message.line].phase = ReadSent "RdCur data without RdCur";
      for s : Slot do
        if s < issuePointer & slots[s].phase = Reading & slots[s].line = message.line then
          slots[s].phase := Done;
        end;
      end;
      ClearEntry(message.line);
    else
      error "unexpected read data opcode";
    endswitch;
  end;

  -- IOC takes a snoop

  rule "IOC takes snoop"
    !isundefined(mesh[SNP][i].op)
  ==>
  var message : Message; line : Line; current : boolean;
  begin
    message := mesh[SNP][i];
    undefine mesh[SNP][i];
    assert message.op = SnpInv "unexpected snoop opcode";
    line := message.line;
    current := PLANNED_PARK | NO_ID_COMPARE
             | (IocOwns(line) & message.id = entries[line].id);
    switch entries[line].phase
    case Invalid, ReadSent, GivenUp:
      SendResponse(RspI, message.id);
    case OwnSent:
      assert !entries[line].parked "second snoop parked on one entry";
      entries[line].parked := true;
      entries[line].parkedId := message.id;
    case Granted, Filled:
      if current then
        SendResponse(RspIGiveUp, message.id);
        SnoopGiveUp(line);
      else
        SendResponse(RspI, message.id);
      end;
    case Owned:
      if current then
        SendResponse(RspFwd, message.id);
        SendData(WDAT, SnpData, line, message.id, entries[line].data);
        if JoinedOn(line) then
          SnoopGiveUp(line);
        else
          ClearEntry(line);
        end;
      else
        SendResponse(RspI, message.id);
      end;
    endswitch;
  end;

  -- Home takes a request

  rule "home takes request"
    !isundefined(mesh[REQ][i].op)
    & !transactions[mesh[REQ][i].line].active
  ==>
  var message : Message;
  begin
    message := mesh[REQ][i];
    undefine mesh[REQ][i];
    transactions[message.line].active := true;
    transactions[message.line].fromCpu := false;
    transactions[message.line].request := message.op;
    transactions[message.line].snooped := false;
    transactions[message.line].arrived := NoData;
    Accept(message.line);
  end;

  -- Home takes a snoop response

  rule "home takes response"
    !isundefined(mesh[RSP][i].op)
  ==>
  var message : Message; w : WriteId; line : Line;
  begin
    message := mesh[RSP][i];
    undefine mesh[RSP][i];
    w := message.id;
    assert idPhase[w] != IdFree "response for a free write id";
    line := idLine[w];

    if idPhase[w] = IdStale then
      assert message.op = RspI "late response other than RspI";
      idPhase[w] := IdFree;
      undefine idLine[w];
      staleSnoop[line] := false;
      Resume(line);
    else
      assert transactions[line].active & transactions[line].snooped
           & ownerId[line] = w "response without a snoop";
      assert isundefined(transactions[line].response) "second response";
      transactions[line].response := message.op;
      switch message.op
      case RspI:
        if NO_HOME_WAIT | transactions[line].arrived = WbArrived then
          FinishRecall(line, true);
        end;
      case RspIGiveUp:
        assert transactions[line].arrived = NoData "data after RspIGiveUp";
        FinishRecall(line, true);
      case RspFwd:
        if transactions[line].arrived = SnpArrived then
          FinishRecall(line, true);
        end;
      else
        error "unexpected response opcode";
      endswitch;
    end;
  end;

  -- Home takes write data

  rule "home takes write data"
    !isundefined(mesh[WDAT][i].op)
  ==>
  var message : Message; w : WriteId; line : Line;
  begin
    message := mesh[WDAT][i];
    undefine mesh[WDAT][i];
    w := message.id;
    assert idPhase[w] = IdGranted "write data for a write id not granted";
    line := idLine[w];
    assert owned[line] & ownerId[line] = w "write data from a former owner";
    memory[line] := message.data;

    switch message.op
    case WbData:
      if transactions[line].active & transactions[line].snooped then
        transactions[line].arrived := WbArrived;
        if isundefined(transactions[line].response) then
          if !PLANNED_PARK then
            FinishRecall(line, false);
          end;
        elsif transactions[line].response = RspI then
          FinishRecall(line, true);
        else
          error "WbData after RspFwd or RspIGiveUp";
        end;
      else
        owned[line] := false;
        undefine ownerId[line];
        idPhase[w] := IdFree;
        undefine idLine[w];
        Resume(line);
      end;
    case SnpData:
      assert transactions[line].active & transactions[line].snooped "SnpData without a snoop";
      transactions[line].arrived := SnpArrived;
      if !isundefined(transactions[line].response) then
        assert transactions[line].response = RspFwd "SnpData without RspFwd";
        FinishRecall(line, true);
      end;
    else
      error "unexpected write data opcode";
    endswitch;
  end;
end;

-- CPU agent

ruleset write : boolean; line : Line do
  rule "CPU issues access"
    !cpuBusy & cpuIssued < CPU_OPS
  ==>
  begin
    cpuBusy := true;
    cpuWrite := write;
    cpuLine := line;
  end;
end;

rule "home takes CPU access"
  cpuBusy & !cpuAccepted & !transactions[cpuLine].active
==>
var line : Line;
begin
  line := cpuLine;
  cpuAccepted := true;
  transactions[line].active := true;
  transactions[line].fromCpu := true;
  transactions[line].cpuWrite := cpuWrite;
  transactions[line].snooped := false;
  transactions[line].arrived := NoData;
  Accept(line);
end;

-- Completion

function AllComplete() : boolean;
begin
  return arrivedCount = SLOT_COUNT
       & forall s : Slot do slots[s].phase = Done end
       & cpuIssued = CPU_OPS
       & !cpuBusy;
end;

rule "all complete"
  AllComplete()
==>
begin
end;

-- Properties

invariant "at most one owner"
  forall l : Line do
    IocOwns(l) -> (owned[l] & ownerId[l] = entries[l].id)
  end;

invariant "joined write has an entry"
  forall s : Slot do
    (s < issuePointer & slots[s].phase = Joined)
      -> (entries[slots[s].line].phase != Invalid & entries[slots[s].line].phase != ReadSent)
  end;

invariant "oldest write loses a bounded number of grants"
  forall s : Slot do giveUps[s] <= GIVE_UP_LIMIT end;

liveness "every access completes"
  AllComplete();

-- Cases that must be reached

function InFlight(channel : Channel; op : Opcode) : boolean;
begin
  return exists i : Index do
    !isundefined(mesh[channel][i].op) & mesh[channel][i].op = op
  end;
end;

cover "snoop parked on a request in flight"
  !CHECK_CASES
  | exists l : Line do entries[l].phase = OwnSent & entries[l].parked end;

cover "parked snoop for a written back grant"
  !CHECK_CASES
  | exists l : Line do
      entries[l].phase = OwnSent & entries[l].parked
      & idPhase[entries[l].parkedId] = IdStale
    end;

cover "snoop for an older write id reaches an owner"
  !CHECK_CASES
  | exists i : Index do
      !isundefined(mesh[SNP][i].op) & IocOwns(mesh[SNP][i].line)
      & entries[mesh[SNP][i].line].id != mesh[SNP][i].id
    end;

cover "two snoops in flight"
  !CHECK_CASES
  | exists i : Index do exists j : Index do
      i != j & !isundefined(mesh[SNP][i].op) & !isundefined(mesh[SNP][j].op)
    end end;

cover "RspFwd with snoop data"
  !CHECK_CASES | InFlight(RSP, RspFwd);

cover "RspIGiveUp"
  !CHECK_CASES | InFlight(RSP, RspIGiveUp);

cover "held snoop takes the oldest write with RspFwd"
  !CHECK_CASES | heldForward;

cover "home waits for WbData after RspI"
  !CHECK_CASES
  | exists l : Line do
      transactions[l].active & transactions[l].snooped
      & !isundefined(transactions[l].response) & transactions[l].response = RspI
    end;

cover "recall waits for a late response"
  !CHECK_CASES
  | exists l : Line do
      transactions[l].active & !transactions[l].snooped & owned[l]
    end;

cover "CPU saw the last DMA write"
  !CHECK_CASES | cpuSeen = SLOT_COUNT;
