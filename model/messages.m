-- Miss path messages of l2p_engine

const
  SEGMENTS : 3;
  WAYS : 2;
  ENTRIES : 1;
  SLOTS : 6;
  WAIT_LIMIT : 2;
  COMMAND_CREDITS : 2;
  EVENT_CREDITS : 2;
  WB_FIFO : 1;
  HOST_REQUESTS : 3;
  REL_REQUESTS : 2;
  MAX_VERSION : 5;

  -- Variant sizes, off in the normal run
  -- Entries held at the start by misses of other banks, each freed at any time
  OTHER_BANK_ENTRIES : 0;
  -- No two requests name one segment
  DISTINCT_SEGMENTS : false;

  -- Design rules, each turned off by one variant run
  ADMIT_COUNTS_IN_FLIGHT : true;
  FILL_WAITS_FOR_QUIET : true;
  PARK_WAITS_FOR_QUIET : true;
  PARK_COUNTS_IN_FLIGHT : true;
  FETCH_CHECKS_WB_PORT : true;
  FLUSH_WAITS_FOR_PARKED : true;
  FLUSH_COUNTS_WB : true;
  NOTICE_WAITS_BEHIND_LIST : true;
  RETRY_RESERVES_ENTRY : true;
  RETRY_WAITS_FOR_QUIET : true;
  RETRY_HOLDS_HEADS : true;
  RETRY_KEEPS_PAIR : true;
  ADMIT_COUNTS_WAIT_PLACES : true;
  GATHER_HOLDS_HEADS : true;
  FILL_WAITS_FOR_GATHER : true;
  WALK_STARTS_AT_HEAD : true;
  WALK_WAITS_FOR_RETRY : true;

type
  Segment : 0..SEGMENTS-1;
  Way : 0..WAYS-1;
  EntryId : 0..ENTRIES-1;
  Version : 0..MAX_VERSION;
  Port : 0..1;
  Sequence : 1..HOST_REQUESTS;
  Opcode : enum { LOOKUP, UPDATE, RELOCATE, FLUSH };

  Request : record
    op : Opcode;
    seg : Segment;
    port : Port;
    seq : Sequence;
    expect : 0..1;
  end;

  CommandKind : enum { C_REQUEST, C_FILL, C_FLUSH };
  Command : record
    kind : CommandKind;
    request : Request;
    replay : boolean;
    seg : Segment;
    data : Version;
  end;

  EventKind : enum { E_MISS, E_FILL_DONE, E_FLUSH_WB, E_FLUSH_DONE };
  Event : record
    kind : EventKind;
    request : Request;
    wb : boolean;
    seg : Segment;
    data : Version;
  end;

  WriteBack : record
    seg : Segment;
    data : Version;
  end;

  EntryState : enum { FREE, WAITING, FETCHING, REPLAYING };
  Entry : record
    state : EntryState;
    seg : Segment;
    count : 0..SLOTS;
    list : array [0..SLOTS-2] of Request;
    gathering : boolean;
  end;

  Line : record
    valid : boolean;
    seg : Segment;
    dirty : boolean;
    data : Version;
  end;

  RetryState : enum { R_IDLE, R_READ, R_HELD, R_SENT };
  BackendState : enum { B_IDLE, B_FETCH, B_FILL };
  FlushState : enum { F_IDLE, F_START, F_WALK, F_DRAIN };

var
  -- port head registers
  hostValid : boolean;
  hostHead : Request;
  hostSent : 0..HOST_REQUESTS;
  relValid : boolean;
  relHead : Request;
  relSent : 0..REL_REQUESTS;

  -- miss table, fill register and be_fetch register
  entry : array [EntryId] of Entry;
  otherEntries : 0..ENTRIES;
  fillValid : boolean;
  fillSeg : Segment;
  fillData : Version;
  fetchValid : boolean;
  fetchSeg : Segment;

  -- waiting list, its walk and the request sent again
  waitCount : 0..WAIT_LIMIT;
  waitList : array [0..WAIT_LIMIT-1] of Request;
  waitReady : boolean;
  listWalk : boolean;
  walkPosition : 0..WAIT_LIMIT;
  retryState : RetryState;
  retryRequest : Request;
  retryWalk : boolean;

  -- bank
  line : array [Way] of Line;
  lru : Way;
  commandCount : 0..COMMAND_CREDITS;
  command : array [0..COMMAND_CREDITS-1] of Command;
  walking : boolean;
  walkStep : 0..WAYS;

  -- bank events in bank order
  eventCount : 0..EVENT_CREDITS;
  event : array [0..EVENT_CREDITS-1] of Event;

  -- write-back FIFO and be_wb register
  fifoCount : 0..WB_FIFO;
  fifo : array [0..WB_FIFO-1] of WriteBack;
  wbValid : boolean;
  wbPort : WriteBack;

  -- flush unit
  flushState : FlushState;
  flushCount : 0..WB_FIFO+1;

  -- back-end
  backend : BackendState;
  backendSeg : Segment;
  backendData : Version;
  memory : array [Segment] of Version;

  -- reference
  committed : array [Segment] of Version;
  hostVersion : array [Segment] of Version;
  lastSeq : array [Port] of array [Segment] of 0..HOST_REQUESTS;
  foundIssue : array [Port] of 0..HOST_REQUESTS;
  named : array [Segment] of boolean;


-- Queries

function EntryOf(s : Segment) : 0..ENTRIES;
begin
  for e : EntryId do
    if entry[e].state != FREE & entry[e].seg = s then
      return e;
    end;
  end;
  return ENTRIES;
end;

function FreeEntries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : EntryId do
    if entry[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n - otherEntries;
end;

function Gathers(s : Segment) : boolean;
var e : 0..ENTRIES;
begin
  e := EntryOf(s);
  if e < ENTRIES then
    return entry[e].gathering;
  end;
  return false;
end;

function AnyGathering() : boolean;
begin
  for e : EntryId do
    if entry[e].state != FREE & entry[e].gathering then
      return true;
    end;
  end;
  return false;
end;

-- Each open entry and the waiting list, once started, also hold an empty tail slot.
function FreeSlots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := SLOTS - waitCount;
  if waitReady then
    n := n - 1;
  end;
  n := n - 2 * otherEntries;
  for e : EntryId do
    if entry[e].state != FREE then
      n := n - entry[e].count - 1;
    end;
  end;
  return n;
end;

function FreePairs() : 0..SLOTS;
begin
  return FreeSlots() / 2;
end;

function WaitBusy() : boolean;
begin
  return waitCount > 0 | retryState != R_IDLE;
end;

function WaitPlaces() : 0..WAIT_LIMIT;
begin
  return WAIT_LIMIT - waitCount;
end;

function SameRequest(a : Request; b : Request) : boolean;
begin
  return a.port = b.port & a.seq = b.seq;
end;

-- First-pass requests issued whose response or miss notice is not back.
function InFlight() : 0..COMMAND_CREDITS+EVENT_CREDITS;
var n : 0..COMMAND_CREDITS+EVENT_CREDITS;
begin
  n := 0;
  for i : 0..COMMAND_CREDITS-1 do
    if i < commandCount then
      if command[i].kind = C_REQUEST & !command[i].replay then
        n := n + 1;
      end;
    end;
  end;
  for i : 0..EVENT_CREDITS-1 do
    if i < eventCount then
      if event[i].kind = E_MISS then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function Quiet() : boolean;
begin
  return InFlight() = 0;
end;

-- The list drains on the pairs counted with the slot that the read of its head frees.
function DrainRoom() : boolean;
begin
  return (FreeSlots() + 1) / 2 > InFlight();
end;

function Replaying() : boolean;
begin
  for e : EntryId do
    if entry[e].state = REPLAYING then
      return true;
    end;
  end;
  return false;
end;

-- The fill of a gathering entry stays in the fill register without holding back the heads.
function FillActive() : boolean;
begin
  return fillValid & !(FILL_WAITS_FOR_GATHER & Gathers(fillSeg));
end;

function FillEligible() : boolean;
begin
  return FillActive() & !Replaying() & commandCount = 0
    & (Quiet() | !FILL_WAITS_FOR_QUIET);
end;

-- Host requests between the router and their response.
function HostPending(parked : boolean) : boolean;
begin
  for i : 0..COMMAND_CREDITS-1 do
    if i < commandCount then
      if command[i].kind = C_REQUEST then
        if command[i].request.port = 0 then
          return true;
        end;
      end;
    end;
  end;
  for i : 0..EVENT_CREDITS-1 do
    if i < eventCount then
      if event[i].kind = E_MISS then
        if event[i].request.port = 0 then
          return true;
        end;
      end;
    end;
  end;
  if parked then
    for i : 0..WAIT_LIMIT-1 do
      if i < waitCount then
        if waitList[i].port = 0 then
          return true;
        end;
      end;
    end;
    if retryState = R_READ | retryState = R_HELD then
      if retryRequest.port = 0 then
        return true;
      end;
    end;
    for e : EntryId do
      if entry[e].state != FREE then
        for i : 0..SLOTS-2 do
          if i < entry[e].count then
            if entry[e].list[i].port = 0 then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- A write-back of s in the FIFO or the be_wb register.
function WriteBackWaiting(s : Segment) : boolean;
begin
  for i : 0..WB_FIFO-1 do
    if i < fifoCount then
      if fifo[i].seg = s then
        return true;
      end;
    end;
  end;
  if wbValid & FETCH_CHECKS_WB_PORT then
    if wbPort.seg = s then
      return true;
    end;
  end;
  return false;
end;

-- Newest copy of s on its way to the back-end, if any.
function NewestWriteBack(s : Segment) : 0..MAX_VERSION+1;
var d : 0..MAX_VERSION+1;
begin
  d := MAX_VERSION + 1;
  if wbValid then
    if wbPort.seg = s then
      d := wbPort.data;
    end;
  end;
  for i : 0..WB_FIFO-1 do
    if i < fifoCount then
      if fifo[i].seg = s then
        d := fifo[i].data;
      end;
    end;
  end;
  for i : 0..EVENT_CREDITS-1 do
    if i < eventCount then
      if event[i].kind = E_FLUSH_WB | (event[i].kind = E_FILL_DONE & event[i].wb) then
        if event[i].seg = s then
          d := event[i].data;
        end;
      end;
    end;
  end;
  return d;
end;

function Resident(s : Segment) : boolean;
begin
  for w : Way do
    if line[w].valid & line[w].seg = s then
      return true;
    end;
  end;
  return false;
end;

-- Fetches and fills of s between the miss table and the bank.
function FillsInFlight(s : Segment) : 0..4;
var n : 0..4;
begin
  n := 0;
  if fetchValid then
    if fetchSeg = s then
      n := n + 1;
    end;
  end;
  if backend != B_IDLE then
    if backendSeg = s then
      n := n + 1;
    end;
  end;
  if fillValid then
    if fillSeg = s then
      n := n + 1;
    end;
  end;
  for i : 0..COMMAND_CREDITS-1 do
    if i < commandCount then
      if command[i].kind = C_FILL then
        if command[i].seg = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function AllAnswered() : boolean;
begin
  return hostSent = HOST_REQUESTS & relSent = REL_REQUESTS
    & !hostValid & !relValid & commandCount = 0 & eventCount = 0
    & !walking & FreeEntries() = ENTRIES & flushState = F_IDLE
    & waitCount = 0 & retryState = R_IDLE & !listWalk;
end;


-- Queue steps

procedure PushCommand(c : Command);
begin
  assert commandCount < COMMAND_CREDITS "command sent without a credit";
  command[commandCount] := c;
  commandCount := commandCount + 1;
end;

procedure PopCommand();
begin
  for i : 0..COMMAND_CREDITS-2 do
    if i + 1 < commandCount then
      command[i] := command[i + 1];
    end;
  end;
  commandCount := commandCount - 1;
  undefine command[commandCount];
end;

procedure PushEvent(v : Event);
begin
  assert eventCount < EVENT_CREDITS "event sent without a credit";
  event[eventCount] := v;
  eventCount := eventCount + 1;
end;

procedure PopEvent();
begin
  for i : 0..EVENT_CREDITS-2 do
    if i + 1 < eventCount then
      event[i] := event[i + 1];
    end;
  end;
  eventCount := eventCount - 1;
  undefine event[eventCount];
end;

procedure Append(e : EntryId; r : Request);
begin
  if FreeSlots() = 0 then
    error "miss table: no free park slot for an append";
  end;
  entry[e].list[entry[e].count] := r;
  entry[e].count := entry[e].count + 1;
end;

procedure OpenEntry(r : Request; gathering : boolean);
var e : 0..ENTRIES;
begin
  if FreeEntries() = 0 then
    error "miss table: no free entry to open";
  end;
  if FreeSlots() < 2 then
    error "miss table: no free park slot pair for a new entry";
  end;
  e := ENTRIES;
  for f : EntryId do
    if e = ENTRIES & entry[f].state = FREE then
      e := f;
    end;
  end;
  entry[e].state := WAITING;
  entry[e].seg := r.seg;
  entry[e].count := 0;
  entry[e].gathering := gathering;
  Append(e, r);
end;

-- The first request to wait also takes the list's empty tail slot, which stays until reset.
procedure JoinWaitingList(r : Request);
begin
  if FreeSlots() < (waitReady ? 1 : 2) then
    error "miss table: no free park slot for the waiting list";
  end;
  if waitCount = WAIT_LIMIT then
    error "miss table: waiting list over its limit";
  end;
  waitReady := true;
  waitList[waitCount] := r;
  waitCount := waitCount + 1;
end;

-- Unlink the request at position i, which gives its slot back.
procedure TakeFromWaitingList(i : 0..WAIT_LIMIT-1);
begin
  for j : 0..WAIT_LIMIT-2 do
    if j >= i & j + 1 < waitCount then
      waitList[j] := waitList[j + 1];
    end;
  end;
  waitCount := waitCount - 1;
  undefine waitList[waitCount];
end;

procedure IssueRequest(r : Request; replay : boolean);
var c : Command;
begin
  undefine c;
  c.kind := C_REQUEST;
  c.request := r;
  c.replay := replay;
  PushCommand(c);
end;

procedure ClearHead(p : Port);
begin
  if p = 0 then
    hostValid := false;
    undefine hostHead;
  else
    relValid := false;
    undefine relHead;
  end;
end;


-- Router conditions for one head

function Head(p : Port) : Request;
begin
  if p = 0 then
    return hostHead;
  end;
  return relHead;
end;

function HeadSegment(p : Port) : Segment;
begin
  if p = 0 then
    return hostHead.seg;
  end;
  return relHead.seg;
end;

function HeadValid(p : Port) : boolean;
begin
  if p = 0 then
    return hostValid & hostHead.op != FLUSH & flushState = F_IDLE;
  end;
  return relValid;
end;

-- A fill that waits blocks the port heads of its bank, so that the bank drains and the fill cannot starve.
-- A request sent again keeps them out of its bank, so that the bank's next miss notice is its own.
function BankOpenToHeads() : boolean;
begin
  return commandCount < COMMAND_CREDITS & !FillActive() & !Replaying()
    & flushState != F_START
    & !(RETRY_HOLDS_HEADS & (retryState = R_HELD | retryState = R_SENT));
end;

-- While requests wait, heads leave one more pair for the request that is sent again.
-- Every first pass in flight also keeps a place in the waiting list.
function HeadAdmitted(extra : 0..1) : boolean;
var keep : 0..1;
begin
  if !ADMIT_COUNTS_IN_FLIGHT then
    return FreePairs() > 0 & WaitPlaces() > 0;
  end;
  keep := (RETRY_KEEPS_PAIR & WaitBusy()) ? 1 : 0;
  return FreePairs() > InFlight() + extra + keep
    & (WaitPlaces() > InFlight() + extra | !ADMIT_COUNTS_WAIT_PLACES);
end;

-- A head of a gathering entry's segment stays at its port until the walk has passed.
function HeadHeld(p : Port) : boolean;
begin
  return GATHER_HOLDS_HEADS & Gathers(HeadSegment(p));
end;

-- A head found in an open entry parks only into a quiet bank, and otherwise goes to the bank.
function ParksDirectly() : boolean;
begin
  return Quiet() | !PARK_WAITS_FOR_QUIET;
end;

function CanIssue(p : Port; extra : 0..1) : boolean;
var e : 0..ENTRIES;
begin
  if !HeadValid(p) then
    return false;
  end;
  if HeadHeld(p) then
    return false;
  end;
  e := EntryOf(HeadSegment(p));
  if e < ENTRIES then
    if entry[e].state = REPLAYING | ParksDirectly() then
      return false;
    end;
  end;
  return BankOpenToHeads() & HeadAdmitted(extra);
end;

function CanPark(p : Port; extra : 0..1) : boolean;
var e : 0..ENTRIES;
begin
  if !HeadValid(p) then
    return false;
  end;
  if HeadHeld(p) then
    return false;
  end;
  e := EntryOf(HeadSegment(p));
  if e = ENTRIES then
    return false;
  end;
  if entry[e].state = REPLAYING | !ParksDirectly() | FillActive() then
    return false;
  end;
  if PARK_COUNTS_IN_FLIGHT then
    return HeadAdmitted(extra);
  end;
  return FreeSlots() > 0;
end;

function SameCycleExtra() : 0..1;
begin
  return PARK_COUNTS_IN_FLIGHT ? 1 : 0;
end;

procedure IssueHead(p : Port);
begin
  cover FreeEntries() = 0 & Resident(HeadSegment(p)) "hit admitted with no free entry";
  if EntryOf(HeadSegment(p)) < ENTRIES then
    foundIssue[p] := p = 0 ? hostHead.seq : relHead.seq;
  end;
  IssueRequest(Head(p), false);
  ClearHead(p);
end;


-- Bank operations

procedure Commit(r : Request; w : Way);
var v : Version;
begin
  v := line[w].data;
  assert v = committed[r.seg] "data: a request read other than the last committed PPA";
  assert r.seq > lastSeq[r.port][r.seg] "order: requests from one port to one LBA committed out of order";
  lastSeq[r.port][r.seg] := r.seq;
  cover r.op = RELOCATE & v != r.expect "relocation compare fails";
  if r.op = UPDATE | (r.op = RELOCATE & v = r.expect) then
    assert v < MAX_VERSION "model: version range too small";
    line[w].data := v + 1;
    line[w].dirty := true;
    committed[r.seg] := v + 1;
    if r.port = 0 then
      hostVersion[r.seg] := v + 1;
    end;
  end;
  lru := 1 - w;
end;

-- The miss unit takes the first answer from the bank of a request sent again as that request's own.
procedure RetryAnswered(r : Request);
begin
  assert SameRequest(r, retryRequest) "retry: another request's answer taken as the retry's";
  retryState := R_IDLE;
  undefine retryRequest;
  retryWalk := false;
end;

procedure BankRequest(c : Command);
var v : Event;
begin
  for w : Way do
    if line[w].valid & line[w].seg = c.request.seg then
      Commit(c.request, w);
      if !c.replay & retryState = R_SENT then
        RetryAnswered(c.request);
      end;
      return;
    end;
  end;
  if c.replay then
    error "ownership: a replay missed in the bank";
  end;
  undefine v;
  v.kind := E_MISS;
  v.request := c.request;
  v.seg := c.request.seg;
  PushEvent(v);
end;

procedure BankFill(c : Command);
var w : Way;
var v : Event;
begin
  undefine v;
  v.kind := E_FILL_DONE;
  v.wb := false;
  v.seg := c.seg;
  if Resident(c.seg) then
    PushEvent(v);
    return;
  end;
  assert c.data = committed[c.seg] "data: a fill installed a stale segment";

  -- choose the victim
  if !line[0].valid then
    w := 0;
  elsif !line[1].valid then
    w := 1;
  else
    w := lru;
  end;
  if line[w].valid & line[w].dirty then
    cover true "fill evicts a dirty segment";
    v.wb := true;
    v.seg := line[w].seg;
    v.data := line[w].data;
  end;
  PushEvent(v);

  line[w].valid := true;
  line[w].seg := c.seg;
  line[w].dirty := false;
  line[w].data := c.data;
  lru := 1 - w;
end;


-- Segment 0 resident, clean or dirty, and way 1 empty

ruleset dirty : boolean do
startstate "one way warm"
  hostValid := false;
  undefine hostHead;
  hostSent := 0;
  relValid := false;
  undefine relHead;
  relSent := 0;
  for s : Segment do
    named[s] := false;
  end;

  for e : EntryId do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  otherEntries := OTHER_BANK_ENTRIES;
  fillValid := false;
  undefine fillSeg;
  undefine fillData;
  fetchValid := false;
  undefine fetchSeg;
  waitCount := 0;
  undefine waitList;
  waitReady := false;
  listWalk := false;
  undefine walkPosition;
  retryState := R_IDLE;
  undefine retryRequest;
  retryWalk := false;
  foundIssue[0] := 0;
  foundIssue[1] := 0;

  for s : Segment do
    memory[s] := 0;
    committed[s] := 0;
    hostVersion[s] := 0;
    lastSeq[0][s] := 0;
    lastSeq[1][s] := 0;
  end;
  line[0].valid := true;
  line[0].seg := 0;
  line[0].dirty := dirty;
  line[0].data := dirty ? 1 : 0;
  committed[0] := line[0].data;
  hostVersion[0] := line[0].data;
  undefine line[1];
  line[1].valid := false;
  lru := 0;
  commandCount := 0;
  undefine command;
  walking := false;
  undefine walkStep;

  eventCount := 0;
  undefine event;
  fifoCount := 0;
  undefine fifo;
  wbValid := false;
  undefine wbPort;

  flushState := F_IDLE;
  undefine flushCount;
  backend := B_IDLE;
  undefine backendSeg;
  undefine backendData;
endstartstate;
endruleset;


-- Request ports

ruleset op : Opcode; s : Segment do
rule "host port takes a request"
  !hostValid & flushState = F_IDLE & hostSent < HOST_REQUESTS
  & (op = LOOKUP | op = UPDATE | (op = FLUSH & s = 0))
  & (op = FLUSH | !named[s])
==>
  hostSent := hostSent + 1;
  hostValid := true;
  hostHead.op := op;
  hostHead.port := 0;
  hostHead.seq := hostSent;
  hostHead.expect := 0;
  if op = FLUSH then
    undefine hostHead.seg;
  else
    hostHead.seg := s;
    named[s] := DISTINCT_SEGMENTS;
  end;
endrule;
endruleset;

-- A RELOCATE whose compare fails behaves as a LOOKUP, so the relocation port sends only RELOCATE.
ruleset s : Segment; x : 0..1 do
rule "relocation port takes a request"
  !relValid & relSent < REL_REQUESTS & !named[s]
==>
  relSent := relSent + 1;
  relValid := true;
  relHead.op := RELOCATE;
  relHead.seg := s;
  relHead.port := 1;
  relHead.seq := relSent;
  relHead.expect := x;
  named[s] := DISTINCT_SEGMENTS;
endrule;
endruleset;


-- Router

ruleset p : Port do
rule "router issues a first pass"
  CanIssue(p, 0)
==>
  IssueHead(p);
endrule;

rule "router parks a head on an open entry"
  CanPark(p, 0)
==>
  Append(EntryOf(HeadSegment(p)), Head(p));
  ClearHead(p);
endrule;

-- Both heads are decided from one state in one cycle.
rule "router parks one head and issues the other"
  CanPark(p, SameCycleExtra()) & CanIssue(1 - p, SameCycleExtra())
==>
  Append(EntryOf(HeadSegment(p)), Head(p));
  ClearHead(p);
  IssueHead(1 - p);
endrule;
endruleset;

-- Reading the list head frees its slot. Its bank is known only when the word arrives, so heads are not held yet.
rule "miss unit reads the waiting list"
  waitCount > 0 & retryState = R_IDLE & FreeEntries() > 0 & DrainRoom()
  & !Replaying() & !listWalk
==>
  retryRequest := waitList[0];
  TakeFromWaitingList(0);
  retryState := R_READ;
endrule;

rule "miss unit holds the request to send again"
  retryState = R_READ
==>
  retryState := R_HELD;
endrule;

-- A request sent again by the walk has given its slot back, which covers its notice, so it needs no pair.
rule "router sends the request again"
  retryState = R_HELD & commandCount < COMMAND_CREDITS
  & (Quiet() | !RETRY_WAITS_FOR_QUIET) & !Replaying() & !FillActive()
  & flushState != F_START & (FreePairs() > InFlight() | retryWalk)
==>
  IssueRequest(retryRequest, false);
  retryState := R_SENT;
endrule;

-- One walk serves every gathering entry, and it starts as soon as the list can drain no further.
rule "miss unit starts a walk of the waiting list"
  !listWalk & AnyGathering() & (retryState = R_IDLE | !WALK_WAITS_FOR_RETRY)
  & !(waitCount > 0 & FreeEntries() > 0 & DrainRoom())
==>
  listWalk := true;
  walkPosition := WALK_STARTS_AT_HEAD ? 0 : 1;
endrule;

-- The design passes a request only while the retry is idle. Passing at any time covers that.
rule "walk passes a request of another segment"
  listWalk & walkPosition < waitCount & !Gathers(waitList[walkPosition].seg)
==>
  walkPosition := walkPosition + 1;
endrule;

rule "walk sends a request of a gathering entry again"
  listWalk & walkPosition < waitCount & Gathers(waitList[walkPosition].seg)
  & retryState = R_IDLE
==>
  retryRequest := waitList[walkPosition];
  TakeFromWaitingList(walkPosition);
  retryState := R_HELD;
  retryWalk := true;
endrule;

rule "walk ends"
  listWalk & walkPosition >= waitCount & retryState = R_IDLE
==>
  for e : EntryId do
    if entry[e].state != FREE then
      entry[e].gathering := false;
    end;
  end;
  listWalk := false;
  undefine walkPosition;
endrule;

rule "router sends a fill"
  FillEligible()
==>
var c : Command;
var e : 0..ENTRIES;
begin
  e := EntryOf(fillSeg);
  assert e < ENTRIES "fill register holds a fill without an entry";
  assert entry[e].state = FETCHING "fill for an entry that is not fetching";
  undefine c;
  c.kind := C_FILL;
  c.seg := fillSeg;
  c.data := fillData;
  PushCommand(c);
  entry[e].state := REPLAYING;
  fillValid := false;
  undefine fillSeg;
  undefine fillData;
endrule;

-- Another bank's fill and replays are not seen here, so its entry frees in one step.
rule "another bank frees an entry"
  otherEntries > 0
==>
  otherEntries := otherEntries - 1;
endrule;

ruleset e : EntryId do
rule "router issues a replay"
  entry[e].state = REPLAYING & commandCount < COMMAND_CREDITS
==>
  cover entry[e].count > 1 "two replays from one entry";
  IssueRequest(entry[e].list[0], true);
  for i : 0..SLOTS-3 do
    if i + 1 < entry[e].count then
      entry[e].list[i] := entry[e].list[i + 1];
    end;
  end;
  entry[e].count := entry[e].count - 1;
  undefine entry[e].list[entry[e].count];
  if entry[e].count = 0 then
    undefine entry[e];
    entry[e].state := FREE;
  end;
endrule;

rule "miss table issues a fetch"
  entry[e].state = WAITING & !fetchValid & !WriteBackWaiting(entry[e].seg)
==>
  fetchValid := true;
  fetchSeg := entry[e].seg;
  entry[e].state := FETCHING;
endrule;
endruleset;


-- Flush unit

rule "flush unit starts a flush"
  hostValid & hostHead.op = FLUSH & flushState = F_IDLE & !HostPending(FLUSH_WAITS_FOR_PARKED)
==>
  flushState := F_START;
  ClearHead(0);
endrule;

rule "router sends the flush command"
  flushState = F_START & commandCount < COMMAND_CREDITS
  & !FillEligible() & !Replaying()
==>
var c : Command;
begin
  undefine c;
  c.kind := C_FLUSH;
  PushCommand(c);
  flushState := F_WALK;
endrule;

rule "flush unit answers"
  flushState = F_DRAIN & flushCount = 0
==>
  assert !HostPending(true) "flush: answered before an earlier host request committed";
  for s : Segment do
    assert memory[s] >= hostVersion[s] "flush: answered before an earlier host write reached the back-end";
  end;
  flushState := F_IDLE;
  undefine flushCount;
endrule;


-- Bank

rule "bank takes a command"
  commandCount > 0 & eventCount < EVENT_CREDITS
==>
var c : Command;
begin
  c := command[0];
  PopCommand();
  switch c.kind
  case C_REQUEST:
    BankRequest(c);
  case C_FILL:
    BankFill(c);
  case C_FLUSH:
    assert !walking "flush command while a walk runs";
    walking := true;
    walkStep := 0;
  endswitch;
endrule;

rule "bank takes a flush step"
  walking & eventCount < EVENT_CREDITS
==>
var v : Event;
begin
  undefine v;
  if walkStep = WAYS then
    v.kind := E_FLUSH_DONE;
    PushEvent(v);
    walking := false;
    undefine walkStep;
  else
    if line[walkStep].valid & line[walkStep].dirty then
      v.kind := E_FLUSH_WB;
      v.seg := line[walkStep].seg;
      v.data := line[walkStep].data;
      PushEvent(v);
      line[walkStep].dirty := false;
    end;
    walkStep := walkStep + 1;
  end;
endrule;


-- Event dispatch, in bank order

-- While requests wait, only the request sent again opens an entry. An entry that it opens while the list still holds requests gathers.
rule "miss table takes a miss notice"
  eventCount > 0 & event[0].kind = E_MISS
==>
var r : Request;
var e : 0..ENTRIES;
var retry : boolean;
var busy : boolean;
begin
  r := event[0].request;
  e := EntryOf(r.seg);
  retry := retryState = R_SENT;
  busy := (NOTICE_WAITS_BEHIND_LIST & waitCount > 0)
    | (RETRY_RESERVES_ENTRY & retryState != R_IDLE);
  if retry then
    assert SameRequest(r, retryRequest) "retry: another request's miss notice taken as the retry's";
  end;
  if e < ENTRIES & entry[e].state = REPLAYING then
    error "order: miss notice for an entry whose list has closed";
  end;
  if retry & retryWalk & !Gathers(r.seg) then
    error "gather: miss notice of a request sent by the walk for an entry that does not gather";
  end;
  if !retry & Gathers(r.seg) then
    error "gather: miss notice other than the retry's for a gathering entry";
  end;

  if e < ENTRIES then
    if !retry & foundIssue[r.port] = r.seq then
      cover true "found head issued to a busy bank is parked by its notice";
    end;
    cover retry & retryWalk "walk extends a gathering entry";
    Append(e, r);
  elsif (retry | !busy) & FreeEntries() > 0 then
    cover retry "retry opens an entry";
    cover retry & waitCount > 0 "retry opens a gathering entry";
    OpenEntry(r, retry & waitCount > 0);
  else
    if retry then
      error "retry: no free entry for the request sent again";
    end;
    cover true "notice joins the waiting list";
    JoinWaitingList(r);
  end;

  if foundIssue[r.port] = r.seq then
    foundIssue[r.port] := 0;
  end;
  if retry then
    retryState := R_IDLE;
    undefine retryRequest;
    retryWalk := false;
  end;
  PopEvent();
endrule;

rule "write-back merge takes a write-back"
  eventCount > 0
  & (event[0].kind = E_FLUSH_WB | (event[0].kind = E_FILL_DONE & event[0].wb))
  & fifoCount < WB_FIFO
==>
  fifo[fifoCount].seg := event[0].seg;
  fifo[fifoCount].data := event[0].data;
  fifoCount := fifoCount + 1;
  PopEvent();
endrule;

rule "dispatcher takes a fill completion"
  eventCount > 0 & event[0].kind = E_FILL_DONE & !event[0].wb
==>
  PopEvent();
endrule;

rule "flush unit takes the end of the walk"
  eventCount > 0 & event[0].kind = E_FLUSH_DONE
==>
  if flushState != F_WALK then
    error "flush: walk ended with no flush running";
  end;
  flushState := F_DRAIN;
  if FLUSH_COUNTS_WB then
    flushCount := fifoCount + (wbValid ? 1 : 0);
  else
    flushCount := 0;
  end;
  PopEvent();
endrule;

rule "write-back merge loads be_wb"
  fifoCount > 0 & !wbValid
==>
  wbValid := true;
  wbPort := fifo[0];
  for i : 0..WB_FIFO-1 do
    if i + 1 < fifoCount then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifoCount := fifoCount - 1;
  undefine fifo[fifoCount];
endrule;


-- Back-end

rule "back-end takes a fetch"
  fetchValid & backend = B_IDLE
==>
  backend := B_FETCH;
  backendSeg := fetchSeg;
  fetchValid := false;
  undefine fetchSeg;
endrule;

rule "back-end reads the segment"
  backend = B_FETCH
==>
  backend := B_FILL;
  backendData := memory[backendSeg];
endrule;

rule "fill path takes a fill"
  backend = B_FILL & !fillValid
==>
var e : 0..ENTRIES;
begin
  e := EntryOf(backendSeg);
  if e < ENTRIES then
    if entry[e].state = FETCHING then
      fillValid := true;
      fillSeg := backendSeg;
      fillData := backendData;
    end;
  end;
  backend := B_IDLE;
  undefine backendSeg;
  undefine backendData;
endrule;

rule "back-end takes a write-back"
  wbValid
==>
  assert wbPort.data >= memory[wbPort.seg] "ownership: a write-back overwrote newer data";
  memory[wbPort.seg] := wbPort.data;
  if flushState = F_DRAIN & flushCount > 0 then
    flushCount := flushCount - 1;
  end;
  wbValid := false;
  undefine wbPort;
endrule;


-- Traffic done

rule "all requests answered"
  AllAnswered()
==>
endrule;


-- Properties

invariant "ownership: a segment is resident and on its way in at once"
  forall s : Segment do
    !(Resident(s) & FillsInFlight(s) > 0) & FillsInFlight(s) <= 1
  endforall;

invariant "ownership: one segment in both ways"
  !(line[0].valid & line[1].valid & line[0].seg = line[1].seg);

invariant "data: a resident segment differs from its last commit"
  forall w : Way do
    line[w].valid -> line[w].data = committed[line[w].seg]
  endforall;

invariant "data: a clean resident segment differs from the back-end"
  forall w : Way do
    (line[w].valid & !line[w].dirty & NewestWriteBack(line[w].seg) > MAX_VERSION)
      -> line[w].data = memory[line[w].seg]
  endforall;

invariant "data: the newest copy of an evicted segment was lost"
  forall s : Segment do
    !Resident(s)
      -> (NewestWriteBack(s) <= MAX_VERSION ? NewestWriteBack(s) = committed[s]
                                             : memory[s] = committed[s])
  endforall;

-- A later request of a waiting segment must miss and join the list behind the waiting ones.
invariant "gather: a waiting segment is resident or has an entry that does not gather"
  forall i : 0..WAIT_LIMIT-1 do
    i < waitCount -> (!Resident(waitList[i].seg)
      & (EntryOf(waitList[i].seg) = ENTRIES | Gathers(waitList[i].seg)))
  endforall
  & (retryState != R_IDLE -> (!Resident(retryRequest.seg)
      & (EntryOf(retryRequest.seg) = ENTRIES | Gathers(retryRequest.seg))));


-- Reached cases

cover "park held back until the bank is quiet"
  hostValid & hostHead.op != FLUSH & EntryOf(hostHead.seg) < ENTRIES
  & !Quiet() & FreeSlots() > 0;

cover "fill held back until the bank is quiet"
  FillActive() & !Replaying() & commandCount = 0 & !Quiet();

cover "fill held for a gathering entry"
  fillValid & !FillActive();

cover "head held by a gathering entry"
  (hostValid & hostHead.op != FLUSH & HeadHeld(0)) | (relValid & HeadHeld(1));

cover "head held by the waiting limit"
  relValid & !HeadHeld(1) & BankOpenToHeads() & EntryOf(relHead.seg) = ENTRIES
  & FreePairs() > InFlight() + (WaitBusy() ? 1 : 0) & WaitPlaces() <= InFlight();

cover "fetch held back by a waiting write-back"
  exists e : EntryId do
    entry[e].state = WAITING & !fetchValid & WriteBackWaiting(entry[e].seg)
  endexists;

cover "flush answer waits for write-backs"
  flushState = F_DRAIN & flushCount > 0;

cover "every miss entry open"
  FreeEntries() = 0;

cover "two requests wait for an entry"
  waitCount > 1;
