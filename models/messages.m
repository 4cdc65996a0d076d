-- =============================================================================
-- messages.m: message model of issue, collectors, queue and bank
-- =============================================================================

const
  HOLD_TWO  : 1;
  SKID_RULE : 1;
  WAR_RULE  : 1;
  SFU_FIRST : 1;
  LATE_GRANT : 0;
  AGE_TOP   : 7;

type
  reg_t    : 0..1;
  coll_t   : 0..1;
  entry_t  : 0..1;
  age_t    : 0..AGE_TOP;
  choice_t : 1..12;
  unit_t   : enum { FP, SFU };
  need_t   : enum { UNUSED, READ, GRANTED, WAITING, LOADED };
  state_t  : enum { FREE, RESERVED, FILLED };
  kind_t   : enum { ALLOC, RD_REQ, RD_DATA, GRANT };

  -- one message in flight, the receiver checks it against its own state
  message_t : record
    valid : boolean;
    kind  : kind_t;
    reg   : reg_t;
    age   : age_t;
    entry : entry_t;
  end;

  operation_t : record
    valid  : boolean;
    unit   : unit_t;
    dest   : reg_t;
    source : 0..2;
    expect : age_t;
  end;

  collector_t : record
    valid  : boolean;
    unit   : unit_t;
    dest   : reg_t;
    source : 0..2;
    need   : need_t;
    expect : age_t;
    inbox  : message_t;
  end;

  entry_rec : record
    state : state_t;
    reg   : reg_t;
    age   : age_t;
  end;

  write_t : record
    valid : boolean;
    reg   : reg_t;
    age   : age_t;
  end;

var
  issue    : operation_t;
  coll     : array [coll_t] of collector_t;
  collOld  : coll_t;
  entry    : array [entry_t] of entry_rec;
  entryOld : entry_t;
  queueIn  : message_t;
  bankIn   : array [coll_t] of message_t;
  fpPipe   : array [0..1] of write_t;
  fpPort   : write_t;
  sfu      : write_t;
  skid     : write_t;
  macro    : array [reg_t] of age_t;
  pending  : array [reg_t] of boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function older(k : 0..1) : coll_t;
begin
  if k = 0 then return collOld; else return 1 - collOld; end;
end;

function entryOrder(k : 0..1) : entry_t;
begin
  if k = 0 then return entryOld; else return 1 - entryOld; end;
end;

function busyEntries() : 0..2;
var k : 0..2;
begin
  k := 0;
  for e : entry_t do
    if entry[e].state != FREE then k := k + 1; end;
  end;
  return k;
end;

-- A granted write is already on the bus, so the compare must drop it in the
-- step of the grant. Counting it until the queue hears of the grant leaves
-- a reader waiting on a write that has gone by.
function granted(e : entry_t) : boolean;
begin
  return LATE_GRANT = 0 & queueIn.valid & queueIn.kind = GRANT & queueIn.entry = e;
end;

function matchCount(r : reg_t) : 0..4;
var k : 0..4;
begin
  k := 0;
  if fpPort.valid & fpPort.reg = r then k := k + 1; end;
  if skid.valid & skid.reg = r then k := k + 1; end;
  for e : entry_t do
    if entry[e].state = FILLED & entry[e].reg = r & !granted(e) then
      k := k + 1;
    end;
  end;
  return k;
end;

function waitsOn(c : coll_t; r : reg_t) : boolean;
begin
  return coll[c].valid & coll[c].source = r + 1 & coll[c].need != LOADED;
end;

procedure bump(var a : age_t);
begin
  assert a < AGE_TOP "age range too small";
  a := a + 1;
end;

procedure takeEntry(e : entry_t);
begin
  if entry[1 - e].state != FREE then entryOld := 1 - e; else entryOld := e; end;
end;

-- -----------------------------------------------------------------------------
-- Scheduler: issue rule on writeback transfers
-- -----------------------------------------------------------------------------

ruleset choice : choice_t do
rule "issue"
  !issue.valid
  & !pending[((choice - 1) % 6) / 3]
  & ((choice - 1) % 3 = 0 | !pending[((choice - 1) % 3) - 1])
==>
var d : reg_t; s : 0..2;
begin
  d := ((choice - 1) % 6) / 3;
  s := (choice - 1) % 3;
  bump(macro[d]);
  if fpPort.valid & fpPort.reg = d then bump(fpPort.age); end;
  if skid.valid & skid.reg = d then bump(skid.age); end;
  for e : entry_t do
    if entry[e].state = FILLED & entry[e].reg = d then bump(entry[e].age); end;
  end;
  for c : coll_t do
    if waitsOn(c, d) then bump(coll[c].expect); end;
    if coll[c].inbox.valid & coll[c].inbox.kind = RD_DATA & coll[c].inbox.reg = d then
      bump(coll[c].inbox.age);
    end;
  end;

  undefine issue;
  issue.valid := true;
  if choice <= 6 then issue.unit := FP; else issue.unit := SFU; end;
  issue.dest := d;
  issue.source := s;
  if s != 0 then
    if s - 1 = d then issue.expect := 1; else issue.expect := 0; end;
  end;
  pending[d] := true;
end;
end;

-- -----------------------------------------------------------------------------
-- Allocation: source compare and ALLOC to a free collector
-- -----------------------------------------------------------------------------

ruleset c : coll_t do
rule "allocate"
  issue.valid & !coll[c].valid & !coll[c].inbox.valid
  & (c = 0 | coll[0].valid)
  & (HOLD_TWO = 0 | issue.source = 0 | matchCount(issue.source - 1) < 2)
==>
begin
  undefine coll[c].inbox;
  coll[c].inbox.valid := true;
  coll[c].inbox.kind := ALLOC;
  if issue.source != 0 then coll[c].inbox.age := issue.expect; end;
  coll[c].valid := true;
  coll[c].unit := issue.unit;
  coll[c].dest := issue.dest;
  coll[c].source := issue.source;
  coll[c].need := UNUSED;
  if issue.source != 0 then
    coll[c].expect := issue.expect;
    if matchCount(issue.source - 1) = 0 then
      coll[c].need := READ;
    else
      coll[c].need := WAITING;
    end;
  end;
  if coll[1 - c].valid then collOld := 1 - c; else collOld := c; end;
  undefine issue;
  issue.valid := false;
end;
end;

-- -----------------------------------------------------------------------------
-- Collector: takes its inbox
-- -----------------------------------------------------------------------------

ruleset c : coll_t do
rule "collector receives"
  coll[c].inbox.valid
==>
begin
  switch coll[c].inbox.kind
  case ALLOC:
    if coll[c].need = READ then
      if bankIn[c].valid then error "second read request"; end;
      undefine bankIn[c];
      bankIn[c].valid := true;
      bankIn[c].kind := RD_REQ;
      bankIn[c].reg := coll[c].source - 1;
    end;
  case RD_DATA:
    if coll[c].need != GRANTED then error "unexpected read data"; end;
    assert coll[c].inbox.age = coll[c].expect "data: stale read";
    coll[c].need := LOADED;
    undefine coll[c].expect;
  else
    error "unexpected message at a collector";
  end;
  undefine coll[c].inbox;
  coll[c].inbox.valid := false;
end;
end;

-- -----------------------------------------------------------------------------
-- Bank: one read or one write per step, the bus reaches every collector
-- -----------------------------------------------------------------------------

ruleset c : coll_t do
rule "bank grants read"
  bankIn[c].valid & !coll[c].inbox.valid
  & !(bankIn[1 - c].valid & collOld = 1 - c)
==>
begin
  if bankIn[c].kind != RD_REQ | !coll[c].valid | coll[c].need != READ then
    error "unexpected read request";
  end;
  coll[c].need := GRANTED;
  undefine coll[c].inbox;
  coll[c].inbox.valid := true;
  coll[c].inbox.kind := RD_DATA;
  coll[c].inbox.reg := bankIn[c].reg;
  coll[c].inbox.age := macro[bankIn[c].reg];
  undefine bankIn[c];
  bankIn[c].valid := false;
end;
end;

-- a reservation whose result waits in the FP port register has its data
function hasData(e : entry_t) : boolean;
begin
  if entry[e].state = FILLED then return true; end;
  return fpPort.valid & entry[e].state = RESERVED
         & (entry[1 - e].state != RESERVED | entryOld = e);
end;

ruleset e : entry_t do
rule "bank grants write"
  hasData(e) & (!hasData(1 - e) | entryOld = e) & !queueIn.valid
==>
var r : reg_t; a : age_t;
begin
  r := entry[e].reg;
  if entry[e].state = FILLED then
    a := entry[e].age;
  else
    if fpPort.reg != r then error "FP result for another register"; end;
    a := fpPort.age;
    undefine fpPort;
    fpPort.valid := false;
    entry[e].state := FILLED;
    entry[e].age := a;
  end;
  assert macro[r] = a + 1 "order: write out of order";
  macro[r] := a;
  for c : coll_t do
    if coll[c].valid & coll[c].need = WAITING & coll[c].source = r + 1 then
      assert a = coll[c].expect "data: wrong write captured";
      coll[c].need := LOADED;
      undefine coll[c].expect;
    end;
  end;
  undefine queueIn;
  queueIn.valid := true;
  queueIn.kind := GRANT;
  queueIn.entry := e;
end;
end;

-- -----------------------------------------------------------------------------
-- Queue: entries, FP port register and SFU skid buffer
-- -----------------------------------------------------------------------------

rule "queue receives"
  queueIn.valid
==>
var e : entry_t;
begin
  switch queueIn.kind
  case GRANT:
    e := queueIn.entry;
    if entry[e].state != FILLED then error "unexpected grant"; end;
    undefine entry[e];
    entry[e].state := FREE;
  else
    error "unexpected message at the queue";
  end;
  undefine queueIn;
  queueIn.valid := false;
end;

rule "FP result fills the oldest reservation"
  fpPort.valid
==>
var e : 0..2;
begin
  e := 2;
  for k : 0..1 do
    if e = 2 & entry[entryOrder(k)].state = RESERVED then e := entryOrder(k); end;
  end;
  if e = 2 then error "FP result without reservation"; end;
  if entry[e].reg != fpPort.reg then error "FP result for another register"; end;
  entry[e].state := FILLED;
  entry[e].age := fpPort.age;
  undefine fpPort;
  fpPort.valid := false;
end;

ruleset e : entry_t do
rule "skid buffer takes an entry"
  skid.valid & entry[e].state = FREE & (e = 0 | entry[0].state != FREE)
==>
begin
  takeEntry(e);
  entry[e].state := FILLED;
  entry[e].reg := skid.reg;
  entry[e].age := skid.age;
  undefine skid;
  skid.valid := false;
end;
end;

-- -----------------------------------------------------------------------------
-- Dispatch and the units
-- -----------------------------------------------------------------------------

function mayGo(c : coll_t) : boolean;
var o : coll_t;
begin
  if !coll[c].valid | coll[c].inbox.valid then return false; end;
  if coll[c].need != UNUSED & coll[c].need != LOADED then return false; end;
  o := 1 - c;
  if WAR_RULE = 1 & collOld = o & waitsOn(o, coll[c].dest) then return false; end;
  return true;
end;

ruleset c : coll_t do
rule "dispatch FP"
  mayGo(c) & coll[c].unit = FP & !queueIn.valid & !fpPipe[1].valid
  & busyEntries() + (SFU_FIRST = 1 & skid.valid ? 1 : 0) < 2
  & (SKID_RULE = 0 | !skid.valid | skid.reg != coll[c].dest)
  & !(collOld != c & coll[1 - c].valid & mayGo(1 - c) & coll[1 - c].unit = FP)
==>
var e : entry_t;
begin
  -- the reservation takes effect in the dispatch step, as a message it
  -- could lose the last entry to the skid buffer
  e := 0;
  if entry[0].state != FREE then e := 1; end;
  takeEntry(e);
  undefine entry[e];
  entry[e].state := RESERVED;
  entry[e].reg := coll[c].dest;
  if fpPipe[0].valid then
    fpPipe[1].valid := true;
    fpPipe[1].reg := coll[c].dest;
  else
    fpPipe[0].valid := true;
    fpPipe[0].reg := coll[c].dest;
  end;
  undefine coll[c];
  coll[c].valid := false;
  coll[c].inbox.valid := false;
  collOld := 1 - c;
end;
end;

ruleset c : coll_t do
rule "dispatch SFU"
  mayGo(c) & coll[c].unit = SFU & !sfu.valid
  & !(collOld != c & coll[1 - c].valid & mayGo(1 - c) & coll[1 - c].unit = SFU)
==>
begin
  sfu.valid := true;
  sfu.reg := coll[c].dest;
  undefine coll[c];
  coll[c].valid := false;
  coll[c].inbox.valid := false;
  collOld := 1 - c;
end;
end;

-- the reservation must reach the queue ahead of its own result
-- A result is in its port register in the step of its transfer. Carried as
-- a message, it is out of sight of the compare while its reader issues.
rule "FP result"
  fpPipe[0].valid & !queueIn.valid & !fpPort.valid
  & exists e : entry_t do entry[e].state = RESERVED end
==>
begin
  fpPort.valid := true;
  fpPort.reg := fpPipe[0].reg;
  fpPort.age := 0;
  pending[fpPipe[0].reg] := false;
  fpPipe[0] := fpPipe[1];
  undefine fpPipe[1];
  fpPipe[1].valid := false;
end;

rule "SFU result"
  sfu.valid & !skid.valid
==>
begin
  skid.valid := true;
  skid.reg := sfu.reg;
  skid.age := 0;
  pending[sfu.reg] := false;
  undefine sfu;
  sfu.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Start and properties
-- -----------------------------------------------------------------------------

startstate
begin
  undefine issue;
  issue.valid := false;
  for c : coll_t do
    undefine coll[c];
    coll[c].valid := false;
    coll[c].inbox.valid := false;
  end;
  collOld := 0;
  for e : entry_t do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  entryOld := 0;
  undefine queueIn;
  queueIn.valid := false;
  for c : coll_t do
    undefine bankIn[c];
    bankIn[c].valid := false;
  end;
  for k : 0..1 do
    undefine fpPipe[k];
    fpPipe[k].valid := false;
  end;
  undefine fpPort;
  fpPort.valid := false;
  undefine sfu;
  sfu.valid := false;
  undefine skid;
  skid.valid := false;
  for r : reg_t do
    macro[r] := 0;
    pending[r] := false;
  end;
end;

-- a collector waiting on a write that is never granted keeps the block busy
liveness "deadlock: the block drains"
  !issue.valid & !coll[0].valid & !coll[1].valid
  & entry[0].state = FREE & entry[1].state = FREE & !skid.valid;
