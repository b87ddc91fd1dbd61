-- Tracker, merge loop and snoop pipeline

-- Sizes
const
  ENTRY_COUNT : 2;
  ADDRESS_COUNT : 3;
  SNOOP_LIMIT : 2;
  REQUEST_LIMIT : 3;

-- Mutations, all false for the design as specified
const
  NO_SNOOP_PRIORITY : false;
  NO_OUTPUT_RESERVE : false;
  NO_STAGE_FOUR_BYPASS : false;
  MERGE_AFTER_MATCH : false;
  WRITEBACK_AFTER_MATCH : false;
  NO_TAG_BUFFER_CHECK : false;
  NO_OWNED_LINE_WRITEBACK : false;
  HIT_FROM_TAG_ONLY : false;
  NO_HELD_SNOOP_RETURN : false;

-- Cleared for mutation runs, where a cover can become unreachable and the
-- verifier would then stop before its liveness pass
const
  CHECK_CASES : true;

type
  -- Address a has partial tag a % 2 (flops) and upper tag a / 2 (tag
  -- macro), so 0 and 2 are aliases and 0 and 1 share the upper tag
  Address : 0..ADDRESS_COUNT - 1;
  UpperTag : 0..1;
  Entry : 0..ENTRY_COUNT - 1;
  Value : 0..REQUEST_LIMIT;
  Chunk : 0..1;
  LineData : array [Chunk] of Value;
  Stage : 1..6;

  EntryPhase : enum { Free, Pending, Owned };
  EntryState : record
    phase : EntryPhase;
    address : Address;
    leaving : boolean;
    parked : boolean;
    returning : boolean;
    chunk : Chunk;
    value : Value;
  end;

  SnoopStage : record
    valid : boolean;
    address : Address;
    matched : boolean;
    index : Entry;
    tagRead : UpperTag;
    dataRead : LineData;
    hit : boolean;
    data : LineData;
  end;

  MergeSlot : record
    valid : boolean;
    index : Entry;
    chunk : Chunk;
    value : Value;
    data : LineData;
  end;

  FillSlot : record
    valid : boolean;
    index : Entry;
    data : LineData;
  end;

  WritebackSlot : record
    valid : boolean;
    index : Entry;
  end;

  TagBuffer : record
    valid : boolean;
    index : Entry;
    tag : UpperTag;
  end;

  RequestSlot : record
    valid : boolean;
    address : Address;
    chunk : Chunk;
    value : Value;
  end;

  Ioc : record
    entries : array [Entry] of EntryState;
    tagMacro : array [Entry] of UpperTag;
    tagBuffer : TagBuffer;
    lineStore : array [Entry] of LineData;
    snoop : array [Stage] of SnoopStage;
    mergeHold : MergeSlot;
    mergeRead : MergeSlot;
    mergeWrite : MergeSlot;
    fillHold : FillSlot;
    writebackHold : WritebackSlot;
    writebackOut : boolean;
    request : RequestSlot;
  end;

var
  ioc : Ioc;

  -- inputs sent and reference values
  reference : array [Entry] of LineData;
  snoopsSent : 0..SNOOP_LIMIT;
  requestsSent : 0..REQUEST_LIMIT;

-- Address fields

function PartialTag(a : Address) : 0..1;
begin
  return a % 2;
end;

function Upper(a : Address) : UpperTag;
begin
  return a / 2;
end;

-- Slot clearing

procedure ClearStage(var s : SnoopStage);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearMerge(var m : MergeSlot);
begin
  undefine m;
  m.valid := false;
end;

procedure ClearEntry(var e : EntryState);
begin
  undefine e;
  e.phase := Free;
end;

-- Data helpers

function Apply(data : LineData; chunk : Chunk; value : Value) : LineData;
var result : LineData;
begin
  result := data;
  result[chunk] := value;
  return result;
end;

-- A held fill is written before any merge read, so the merge loop needs to
-- forward only from its own write register.
function MergeResult(b : Ioc) : LineData;
var base : LineData;
begin
  base := b.mergeRead.data;
  if b.mergeWrite.valid & b.mergeWrite.index = b.mergeRead.index then
    base := b.mergeWrite.data;
  end;
  return Apply(base, b.mergeRead.chunk, b.mergeRead.value);
end;

function SnoopHolds(b : Ioc; e : Entry) : boolean;
begin
  return (b.snoop[2].valid & b.snoop[2].matched & b.snoop[2].index = e)
       | (b.snoop[3].valid & b.snoop[3].matched & b.snoop[3].index = e);
end;

function WritesInFlight(b : Ioc; e : Entry) : boolean;
begin
  return (b.mergeHold.valid & b.mergeHold.index = e)
       | (b.mergeRead.valid & b.mergeRead.index = e)
       | (b.mergeWrite.valid & b.mergeWrite.index = e)
       | (b.fillHold.valid & b.fillHold.index = e);
end;

function MatchEntry(b : Ioc; a : Address; var e : Entry) : boolean;
begin
  for i : Entry do
    if b.entries[i].phase != Free
       & PartialTag(b.entries[i].address) = PartialTag(a) then
      e := i;
      return true;
    end;
  end;
  return false;
end;

function HeldReturning(b : Ioc; var e : Entry) : boolean;
begin
  if NO_HELD_SNOOP_RETURN then
    return false;
  end;
  for i : Entry do
    if b.entries[i].phase != Free & b.entries[i].parked & b.entries[i].returning then
      e := i;
      return true;
    end;
  end;
  return false;
end;

-- A line whose held snoop is on its way back is not written back
function Parked(b : Ioc; e : Entry) : boolean;
begin
  return b.entries[e].phase != Free & b.entries[e].parked;
end;

function TagSeen(b : Ioc; e : Entry; stored : UpperTag) : UpperTag;
begin
  if !NO_TAG_BUFFER_CHECK & b.tagBuffer.valid & b.tagBuffer.index = e then
    return b.tagBuffer.tag;
  end;
  return stored;
end;

-- One fabric clock edge

procedure Clock(snoopIn : 0..ADDRESS_COUNT);
var
  b : Ioc;
  snoopPort : boolean;
  storeBusy : boolean;
  tagBusy : boolean;
  mergeWriteFree : boolean;
  outputFree : boolean;
  e : Entry;
  tag : UpperTag;
  data : LineData;
  s3 : SnoopStage;
  s4 : SnoopStage;
begin
  b := ioc;

  -- Arbitrate line store and tag macro
  snoopPort := b.snoop[2].valid & b.snoop[2].matched;
  storeBusy := snoopPort;
  tagBusy := snoopPort;
  if NO_SNOOP_PRIORITY & snoopPort & b.mergeWrite.valid then
    error "R2: snoop stalled behind a merge write";
  end;

  -- Stage six drives mesh_rsp and mesh_wdat
  outputFree := true;
  if b.snoop[6].valid & b.snoop[6].hit then
    if NO_OUTPUT_RESERVE & b.writebackOut then
      error "R2: snoop data later than six cycles";
    end;
    outputFree := false;
  end;
  if b.writebackOut & outputFree then
    ioc.writebackOut := false;
  end;

  -- Advance stages five and six
  ioc.snoop[6] := b.snoop[5];
  ioc.snoop[5] := b.snoop[4];
  ClearStage(ioc.snoop[4]);

  -- Stage four compares the full tag and captures data
  s3 := b.snoop[3];
  ClearStage(s4);
  if s3.valid then
    s4.valid := true;
    s4.address := s3.address;
    s4.matched := s3.matched;
    s4.hit := false;
    if s3.matched then
      e := s3.index;
      s4.index := e;
      tag := TagSeen(b, e, s3.tagRead);
      if b.entries[e].phase != Free then
        assert tag = Upper(b.entries[e].address) "R4: snoop compared a stale tag";
      end;
      -- Stage four qualifies the hit with the entry's valid bit and partial
      -- tag, because the entry can be freed or reused after stage two.
      if tag = Upper(s3.address)
         & (HIT_FROM_TAG_ONLY
            | (b.entries[e].phase != Free
               & PartialTag(b.entries[e].address) = PartialTag(s3.address))) then
        assert b.entries[e].phase != Free
             & b.entries[e].address = s3.address "snoop hit a line that is not held";
        if b.entries[e].phase = Pending then
          ioc.entries[e].parked := true;
        else
          if NO_STAGE_FOUR_BYPASS then
            data := s3.dataRead;
          elsif b.mergeRead.valid & b.mergeRead.index = e then
            data := MergeResult(b);
          elsif b.mergeWrite.valid & b.mergeWrite.index = e then
            data := b.mergeWrite.data;
          elsif b.fillHold.valid & b.fillHold.index = e then
            data := b.fillHold.data;
          else
            data := s3.dataRead;
          end;
          s4.hit := true;
          s4.data := data;
        end;
      end;
    end;
  end;
  ioc.snoop[4].valid := s4.valid;
  if s4.valid then
    ioc.snoop[4].address := s4.address;
    ioc.snoop[4].hit := s4.hit;
  end;

  -- Stage three reads tag macro and line store
  ioc.snoop[3] := b.snoop[2];
  if snoopPort then
    ioc.snoop[3].tagRead := b.tagMacro[b.snoop[2].index];
    ioc.snoop[3].dataRead := b.lineStore[b.snoop[2].index];
  end;

  -- Stage two matches partial tags in flops. When stage one is empty, a
  -- parked snoop whose grant has come takes the slot with its index.
  ioc.snoop[2] := b.snoop[1];
  if b.snoop[1].valid then
    ioc.snoop[2].matched := MatchEntry(b, b.snoop[1].address, e);
    if ioc.snoop[2].matched then
      ioc.snoop[2].index := e;
    end;
  elsif HeldReturning(b, e) then
    ioc.snoop[2].valid := true;
    ioc.snoop[2].address := b.entries[e].address;
    ioc.snoop[2].matched := true;
    ioc.snoop[2].index := e;
    ioc.entries[e].parked := false;
    ioc.entries[e].returning := false;
  end;

  -- Stage one registers the snoop
  ClearStage(ioc.snoop[1]);
  if snoopIn < ADDRESS_COUNT then
    ioc.snoop[1].valid := true;
    ioc.snoop[1].address := snoopIn;
    ioc.snoop[1].matched := false;
  end;

  -- Write merged line
  mergeWriteFree := !b.mergeWrite.valid;
  if b.mergeWrite.valid & !storeBusy then
    ioc.lineStore[b.mergeWrite.index] := b.mergeWrite.data;
    ClearMerge(ioc.mergeWrite);
    storeBusy := true;
    mergeWriteFree := true;
  end;

  -- Write fill
  if b.fillHold.valid & !storeBusy then
    ioc.lineStore[b.fillHold.index] := b.fillHold.data;
    undefine ioc.fillHold;
    ioc.fillHold.valid := false;
    storeBusy := true;
  end;

  -- Register merge result
  if b.mergeRead.valid & mergeWriteFree then
    ioc.mergeWrite.valid := true;
    ioc.mergeWrite.index := b.mergeRead.index;
    ioc.mergeWrite.data := MergeResult(b);
    ClearMerge(ioc.mergeRead);
  end;

  -- Start merge with a line store read
  if b.mergeHold.valid & !storeBusy & !ioc.mergeRead.valid then
    e := b.mergeHold.index;
    if b.entries[e].phase = Owned & !b.entries[e].leaving
       & (MERGE_AFTER_MATCH | !SnoopHolds(b, e)) then
      ioc.mergeRead := b.mergeHold;
      ioc.mergeRead.data := b.lineStore[e];
      reference[e] := Apply(reference[e], b.mergeHold.chunk, b.mergeHold.value);
      ClearMerge(ioc.mergeHold);
      storeBusy := true;
    end;
  end;

  -- Read line for writeback
  if b.writebackHold.valid & !storeBusy & !ioc.writebackOut
     & (WRITEBACK_AFTER_MATCH | !SnoopHolds(b, b.writebackHold.index)) then
    e := b.writebackHold.index;
    data := b.lineStore[e];
    assert data = reference[e] "R1: writeback lost a written byte";
    ioc.writebackOut := true;
    ClearEntry(ioc.entries[e]);
    undefine reference[e];
    undefine ioc.writebackHold;
    ioc.writebackHold.valid := false;
    storeBusy := true;
  end;

  -- Drain tag write buffer
  if b.tagBuffer.valid & !tagBusy then
    ioc.tagMacro[b.tagBuffer.index] := b.tagBuffer.tag;
    undefine ioc.tagBuffer;
    ioc.tagBuffer.valid := false;
    tagBusy := true;
  end;

  -- Look up request
  if b.request.valid then
    if MatchEntry(b, b.request.address, e) then
      if !tagBusy then
        tag := TagSeen(b, e, b.tagMacro[e]);
        assert tag = Upper(b.entries[e].address) "R4: request compared a stale tag";
        tagBusy := true;
        if tag = Upper(b.request.address) then
          if b.entries[e].phase = Owned & !b.entries[e].leaving & !ioc.mergeHold.valid then
            ioc.mergeHold.valid := true;
            ioc.mergeHold.index := e;
            ioc.mergeHold.chunk := b.request.chunk;
            ioc.mergeHold.value := b.request.value;
            undefine ioc.request;
            ioc.request.valid := false;
          end;
        elsif !NO_OWNED_LINE_WRITEBACK
              & b.entries[e].phase = Owned & !b.entries[e].leaving & !Parked(b, e)
              & !WritesInFlight(b, e) & !b.writebackHold.valid then
          -- Evict the owner for the alias at once
          ioc.writebackHold.valid := true;
          ioc.writebackHold.index := e;
          ioc.entries[e].leaving := true;
        end;
      end;
    elsif !ioc.tagBuffer.valid then
      for i : Entry do
        if ioc.request.valid & b.entries[i].phase = Free then
          ioc.entries[i].phase := Pending;
          ioc.entries[i].address := b.request.address;
          ioc.entries[i].leaving := false;
          ioc.entries[i].parked := false;
          ioc.entries[i].returning := false;
          ioc.entries[i].chunk := b.request.chunk;
          ioc.entries[i].value := b.request.value;
          ioc.tagBuffer.valid := true;
          ioc.tagBuffer.index := i;
          ioc.tagBuffer.tag := Upper(b.request.address);
          undefine ioc.request;
          ioc.request.valid := false;
        end;
      end;
    end;
  end;

  -- Stage four hit takes the line
  if s4.valid & s4.hit then
    e := s4.index;
    assert ioc.entries[e].phase = Owned "R1: line left twice";
    assert s4.data = reference[e] "R1: snoop data lost a written byte";
    ClearEntry(ioc.entries[e]);
    undefine reference[e];
    if ioc.mergeHold.valid & ioc.mergeHold.index = e then
      ClearMerge(ioc.mergeHold);
    end;
    if ioc.writebackHold.valid & ioc.writebackHold.index = e then
      undefine ioc.writebackHold;
      ioc.writebackHold.valid := false;
    end;
  end;
end;

-- Start state

startstate
begin
  undefine ioc;
  for e : Entry do
    ClearEntry(ioc.entries[e]);
    ioc.tagMacro[e] := 0;
    ioc.lineStore[e][0] := 0;
    ioc.lineStore[e][1] := 0;
  end;
  ioc.tagBuffer.valid := false;
  for s : Stage do
    ClearStage(ioc.snoop[s]);
  end;
  ClearMerge(ioc.mergeHold);
  ClearMerge(ioc.mergeRead);
  ClearMerge(ioc.mergeWrite);
  ioc.fillHold.valid := false;
  ioc.writebackHold.valid := false;
  ioc.writebackOut := false;
  ioc.request.valid := false;

  undefine reference;
  snoopsSent := 0;
  requestsSent := 0;
end;

-- Snoop input

-- The home sends a line's next snoop only after the answer to the last one,
-- so one snoop for each line is in the pipeline or parked.
function SnoopAllowed(snoopIn : 0..ADDRESS_COUNT) : boolean;
begin
  if snoopIn = ADDRESS_COUNT then
    return true;
  end;
  return snoopsSent < SNOOP_LIMIT
       & forall s : Stage do !ioc.snoop[s].valid | ioc.snoop[s].address != snoopIn end
       & forall e : Entry do
           !(Parked(ioc, e) & ioc.entries[e].address = snoopIn)
         end;
end;

-- Clock edges with their inputs

ruleset snoopIn : 0..ADDRESS_COUNT do

  rule "clock"
    SnoopAllowed(snoopIn)
  ==>
  begin
    if snoopIn < ADDRESS_COUNT then
      snoopsSent := snoopsSent + 1;
    end;
    Clock(snoopIn);
  end;

  ruleset address : Address; chunk : Chunk do
    -- The request register loads in the edge that empties it
    rule "clock with partial write"
      SnoopAllowed(snoopIn)
      & requestsSent < REQUEST_LIMIT
    ==>
    begin
      if snoopIn < ADDRESS_COUNT then
        snoopsSent := snoopsSent + 1;
      end;
      Clock(snoopIn);
      if !ioc.request.valid then
        requestsSent := requestsSent + 1;
        ioc.request.valid := true;
        ioc.request.address := address;
        ioc.request.chunk := chunk;
        ioc.request.value := requestsSent;
      end;
    end;
  end;

  ruleset e : Entry do
    -- The fill carries the committed write, which merges into it in one
    -- pass. Fill data is zero because only the writes are tracked.
    rule "clock with fill"
      SnoopAllowed(snoopIn)
      & ioc.entries[e].phase = Pending & !ioc.fillHold.valid
    ==>
    var data : LineData;
    begin
      data[0] := 0;
      data[1] := 0;
      if snoopIn < ADDRESS_COUNT then
        snoopsSent := snoopsSent + 1;
      end;
      Clock(snoopIn);
      if ioc.entries[e].phase = Pending then
        -- a parked snoop goes round again and takes the merged line
        ioc.entries[e].returning := ioc.entries[e].parked;
        data := Apply(data, ioc.entries[e].chunk, ioc.entries[e].value);
        ioc.entries[e].phase := Owned;
        undefine ioc.entries[e].chunk;
        undefine ioc.entries[e].value;
        ioc.fillHold.valid := true;
        ioc.fillHold.index := e;
        ioc.fillHold.data := data;
        reference[e] := data;
      end;
    end;

    rule "clock with idle writeback"
      SnoopAllowed(snoopIn)
      & !NO_OWNED_LINE_WRITEBACK
      & ioc.entries[e].phase = Owned & !ioc.entries[e].leaving & !Parked(ioc, e)
      & !WritesInFlight(ioc, e) & !ioc.writebackHold.valid
    ==>
    begin
      if snoopIn < ADDRESS_COUNT then
        snoopsSent := snoopsSent + 1;
      end;
      Clock(snoopIn);
      if ioc.entries[e].phase = Owned & !ioc.entries[e].leaving & !Parked(ioc, e)
         & !WritesInFlight(ioc, e) & !ioc.writebackHold.valid then
        ioc.writebackHold.valid := true;
        ioc.writebackHold.index := e;
        ioc.entries[e].leaving := true;
      end;
    end;
  end;
end;

-- Properties

invariant "R1: idle owned line matches its writes"
  forall e : Entry do
    (ioc.entries[e].phase = Owned & !WritesInFlight(ioc, e))
      -> ioc.lineStore[e] = reference[e]
  end;

invariant "one entry for each partial tag"
  forall i : Entry do forall j : Entry do
    (i != j & ioc.entries[i].phase != Free & ioc.entries[j].phase != Free)
      -> PartialTag(ioc.entries[i].address) != PartialTag(ioc.entries[j].address)
  end end;

liveness "R3: every request leaves the tracker input"
  !ioc.request.valid;

-- Cases that must be reached

function StageThreeOn(e : Entry) : boolean;
begin
  return ioc.snoop[3].valid & ioc.snoop[3].matched & ioc.snoop[3].index = e
       & ioc.entries[e].phase = Owned
       & Upper(ioc.snoop[3].address) = Upper(ioc.entries[e].address);
end;

function SameIndex(a : MergeSlot; e : Entry) : boolean;
begin
  return a.valid & a.index = e;
end;

cover "snoop hit with merge read in flight"
  !CHECK_CASES
  | exists e : Entry do StageThreeOn(e) & SameIndex(ioc.mergeRead, e) end;

cover "snoop hit with merge write held"
  !CHECK_CASES
  | exists e : Entry do StageThreeOn(e) & SameIndex(ioc.mergeWrite, e) end;

cover "snoop hit with fill held"
  !CHECK_CASES
  | exists e : Entry do
      StageThreeOn(e) & ioc.fillHold.valid & ioc.fillHold.index = e
    end;

cover "snoop compare from tag write buffer"
  !CHECK_CASES
  | exists e : Entry do
      ioc.snoop[3].valid & ioc.snoop[3].matched & ioc.snoop[3].index = e
      & ioc.tagBuffer.valid & ioc.tagBuffer.index = e
    end;

cover "merge forwards from merge write"
  !CHECK_CASES
  | ioc.mergeRead.valid & SameIndex(ioc.mergeWrite, ioc.mergeRead.index);

cover "merge held by a matching snoop"
  !CHECK_CASES
  | ioc.mergeHold.valid & SnoopHolds(ioc, ioc.mergeHold.index);

cover "writeback held by a matching snoop"
  !CHECK_CASES
  | ioc.writebackHold.valid & SnoopHolds(ioc, ioc.writebackHold.index);

cover "snoop parked on a pending entry"
  !CHECK_CASES
  | exists e : Entry do
      ioc.entries[e].phase = Pending & ioc.entries[e].parked
    end;

cover "alias waits for writeback"
  !CHECK_CASES
  | exists e : Entry do
      ioc.request.valid & ioc.entries[e].phase = Owned & ioc.entries[e].leaving
      & PartialTag(ioc.request.address) = PartialTag(ioc.entries[e].address)
      & ioc.request.address != ioc.entries[e].address
    end;

cover "snoop data and writeback data meet at the output"
  !CHECK_CASES
  | ioc.snoop[6].valid & ioc.snoop[6].hit & ioc.writebackOut;

cover "held snoop goes round again after its fill"
  !CHECK_CASES
  | exists e : Entry do
      ioc.entries[e].phase = Owned & ioc.entries[e].parked & ioc.entries[e].returning
    end;

liveness "R5: every held snoop is answered"
  forall e : Entry do !Parked(ioc, e) end;
