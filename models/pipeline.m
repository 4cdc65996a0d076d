-- =============================================================================
-- pipeline.m: cycle model of collectors, queue and one bank
-- =============================================================================

const
  FP_LATENCY   : 1;     -- fpd_valid to fpw_valid, cycles
  WR_THRESHOLD : 2;
  WR_WAIT      : 4;
  SFU_WAIT     : 8;
  READ_WAIT    : 8;
  ANY_WAIT     : 1;     -- 1: write timeout and dispatch holds may act in any cycle
  SFU_SLOTS    : 1;     -- SFU operations in flight
  HOLD_TWO     : 1;
  SKID_RULE    : 1;
  FORCED_WRITE : 1;     -- 1: a due result makes its bank write ahead of reads
  WAR_RULE     : 1;
  AGE_TOP      : 7;

type
  reg_t    : 0..1;
  name_t   : 0..2;
  coll_t   : 0..1;
  entry_t  : 0..1;
  age_t    : 0..AGE_TOP;
  choice_t : 0..15;
  slot_t   : 0..SFU_SLOTS - 1;
  show_t   : 0..SFU_SLOTS;
  stage_t  : 0..FP_LATENCY;
  count_t  : 0..15;
  unit_t   : enum { FP, SFU };
  need_t   : enum { UNUSED, READ, GRANTED, WAITING, LOADED };
  state_t  : enum { FREE, FILLED, ONBUS };
  busk_t   : enum { IDLE, READDATA, WRITEDATA };

  -- ages count the later writes of a register issued in program order,
  -- so 0 is the newest value and the state holds no absolute versions
  operation_t : record
    valid  : boolean;
    unit   : unit_t;
    dest   : name_t;
    source : array [name_t] of boolean;
    expect : array [reg_t] of age_t;
  end;

  collector_t : record
    valid  : boolean;
    unit   : unit_t;
    dest   : name_t;
    need   : array [name_t] of need_t;
    expect : array [reg_t] of age_t;
  end;

  entry_rec : record
    state : state_t;
    reg   : name_t;
    age   : age_t;
    wait  : count_t;
  end;

  port_t : record
    valid : boolean;
    reg   : name_t;
    age   : age_t;
  end;

  skid_t : record
    valid : boolean;
    reg   : name_t;
    age   : age_t;
    wait  : count_t;
  end;

  bus_t : record
    kind : busk_t;
    reg  : name_t;
    age  : age_t;
  end;

  result_t : record
    valid : boolean;
    dest  : name_t;
  end;

  machine_t : record
    issue    : array [0..0] of operation_t;
    coll     : array [coll_t] of collector_t;
    collOld  : coll_t;
    entry    : array [entry_t] of entry_rec;
    entryOld : entry_t;
    fpPort   : port_t;
    skid     : skid_t;
    readWait : count_t;
    bus      : bus_t;
    macro    : array [reg_t] of age_t;
    fpPipe   : array [stage_t] of result_t;
    sfdOut   : result_t;
    sfu      : array [slot_t] of result_t;
    sfwShown : show_t;
    pending  : array [reg_t] of boolean;
  end;

var
  m : machine_t;

-- -----------------------------------------------------------------------------
-- Helpers on the current state
-- -----------------------------------------------------------------------------

function writeLimit() : count_t;
begin
  if ANY_WAIT = 1 then return 1; end;
  if WR_WAIT = 0 then return 1; end;
  return WR_WAIT;
end;

function skidLimit() : count_t;
begin
  if ANY_WAIT = 1 then return 1; end;
  if SFU_WAIT = 0 then return 1; end;
  return SFU_WAIT;
end;

function readLimit() : count_t;
begin
  if ANY_WAIT = 1 then return 1; end;
  if READ_WAIT = 0 then return 1; end;
  return READ_WAIT;
end;

function older(k : 0..1) : coll_t;
begin
  if k = 0 then return m.collOld; else return 1 - m.collOld; end;
end;

function entryOrder(k : 0..1) : entry_t;
begin
  if k = 0 then return m.entryOld; else return 1 - m.entryOld; end;
end;

function isOpen(e : entry_t) : boolean;
begin
  return m.entry[e].state = FREE | m.entry[e].state = ONBUS;
end;

-- The FP port register holds a due result, since the FP pipe of the model
-- returns every result on time. It takes the lowest open entry, ahead of
-- the skid buffer.
function portEntry() : 0..2;
begin
  if !m.fpPort.valid then return 2; end;
  for e : entry_t do
    if isOpen(e) then return e; end;
  end;
  return 2;
end;

function hasData(e : entry_t) : boolean;
begin
  return m.entry[e].state = FILLED | portEntry() = e;
end;

function entryWait(e : entry_t) : count_t;
begin
  if m.entry[e].state = FILLED then return m.entry[e].wait; end;
  return 0;
end;

function dataCount() : 0..2;
var k : 0..2;
begin
  k := 0;
  for e : entry_t do
    if hasData(e) then k := k + 1; end;
  end;
  return k;
end;

-- filled entries in allocation order, then the result in the port register
function candidate() : 0..2;
begin
  for k : 0..1 do
    if m.entry[entryOrder(k)].state = FILLED then return entryOrder(k); end;
  end;
  return portEntry();
end;

function readWanted() : boolean;
begin
  return exists c : coll_t do
           m.coll[c].valid & exists r : name_t do m.coll[c].need[r] = READ end
         end;
end;

function sfuTarget() : 0..2;
begin
  if !m.skid.valid then return 2; end;
  for e : entry_t do
    if isOpen(e) & e != portEntry() then return e; end;
  end;
  return 2;
end;

function sfwReady() : boolean;
begin
  return !m.skid.valid | sfuTarget() != 2;
end;

function shownOp(show : show_t) : show_t;
begin
  if m.sfwShown != SFU_SLOTS then return m.sfwShown; end;
  return show;
end;

function written(r : reg_t; show : show_t) : boolean;
var s : show_t;
begin
  s := shownOp(show);
  if m.fpPipe[FP_LATENCY].valid & m.fpPipe[FP_LATENCY].dest = r then return true; end;
  if s != SFU_SLOTS & sfwReady() then
    if m.sfu[s].dest = r then return true; end;
  end;
  return false;
end;

function settled(r : reg_t; show : show_t) : boolean;
begin
  return !m.pending[r] | written(r, show);
end;

-- Operations have one source at most. Name 2 stands for every register of
-- the bank other than the two followed, and only FP operations use it.
-- choice 1 to 8: FP writing register 0 or 1, no source or source 0, 1, 2
-- choice 9:      FP writing another register, no source
-- choice 10-15:  SFU writing register 0 or 1, no source or source 0, 1
function decode(choice : choice_t) : operation_t;
var op : operation_t; k : 0..3;
begin
  undefine op;
  op.valid := choice != 0;
  if choice = 0 then return op; end;
  if choice <= 8 then
    op.unit := FP;
    op.dest := (choice - 1) / 4;
    k := (choice - 1) % 4;
  elsif choice = 9 then
    op.unit := FP;
    op.dest := 2;
    k := 0;
  else
    op.unit := SFU;
    op.dest := (choice - 10) / 3;
    k := (choice - 10) % 3;
  end;
  for r : name_t do op.source[r] := k = r + 1; end;
  return op;
end;

function matchCount(r : reg_t) : 0..4;
var k : 0..4;
begin
  k := 0;
  if m.fpPort.valid & m.fpPort.reg = r then k := k + 1; end;
  if m.skid.valid & m.skid.reg = r then k := k + 1; end;
  for e : entry_t do
    if m.entry[e].state = FILLED & m.entry[e].reg = r then k := k + 1; end;
  end;
  return k;
end;

-- the issue register moves on in this cycle for certain
function issueLeaves() : boolean;
begin
  if !m.issue[0].valid then return true; end;
  if HOLD_TWO = 1 & exists r : reg_t do
       m.issue[0].source[r] & matchCount(r) >= 2
     end then
    return false;
  end;
  return exists c : coll_t do !m.coll[c].valid end;
end;

-- issue rule of the scheduler: every earlier writer of a source or of the
-- destination has transferred its result, at the latest in this cycle
function mayIssue(choice : choice_t; show : show_t) : boolean;
var op : operation_t;
begin
  if choice = 0 then return true; end;
  if !issueLeaves() then return false; end;
  op := decode(choice);
  return forall r : reg_t do
           (!op.source[r] & op.dest != r) | settled(r, show)
         end;
end;

-- A result is due in the next cycle, and the entries filled, the port
-- register and the skid buffer would fill both entries by the cycle's end.
-- The book is the FP pipe itself, whose results return on time.
function writeForced() : boolean;
var k : 0..4;
begin
  if FORCED_WRITE = 0 | !m.fpPipe[FP_LATENCY].valid then return false; end;
  k := 0;
  for e : entry_t do
    if m.entry[e].state = FILLED then k := k + 1; end;
  end;
  if m.fpPort.valid then k := k + 1; end;
  if m.skid.valid then k := k + 1; end;
  return k >= 2;
end;

function timeoutMatters() : boolean;
var e : 0..2;
begin
  if ANY_WAIT = 0 then return false; end;
  e := candidate();
  if e = 2 then return false; end;
  return readWanted() & !writeForced() & dataCount() < WR_THRESHOLD & entryWait(e) >= 1;
end;

-- The SFU_WAIT and READ_WAIT holds of FP dispatch. A read that has lost
-- to a write is still waiting, so any waiting read stands in for it, and the
-- read wait needs no state of its own.
function holdMatters() : boolean;
begin
  return ANY_WAIT = 1 & ((m.skid.valid & m.skid.wait >= 1) | readWanted());
end;

procedure bump(var a : age_t);
begin
  assert a < AGE_TOP "age range too small";
  a := a + 1;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

ruleset choice : choice_t; sfdReady : boolean; show : show_t;
        timeout : boolean; hold : boolean do
rule "cycle"
  (show = SFU_SLOTS | (m.sfwShown = SFU_SLOTS & m.sfu[show].valid))
  & (!sfdReady | (m.sfdOut.valid & exists j : slot_t do !m.sfu[j].valid end))
  & (!timeout | timeoutMatters())
  & (!hold | holdMatters())
  & mayIssue(choice, show)
==>
var
  n         : machine_t;
  op        : operation_t;
  fpw       : boolean;
  fpwReg    : name_t;
  shown     : show_t;
  sfwTake   : boolean;
  sfdTake   : boolean;
  cand      : 0..2;
  portTake  : 0..2;
  writeWins : boolean;
  readColl  : 0..2;
  readReg   : name_t;
  sfuEntry  : 0..2;
  fpHeld    : boolean;
  fpColl    : 0..2;
  sfuColl   : 0..2;
  ok        : boolean;
  c         : coll_t;
  stay      : boolean;
  matches   : 0..4;
  freeColl  : 0..2;
  slot      : show_t;
  newOp     : operation_t;
  d         : name_t;
  fresh     : array [entry_t] of boolean;
  busy      : 0..2;
begin
  n := m;

  -- Port transfers
  fpw := m.fpPipe[FP_LATENCY].valid;
  if fpw then fpwReg := m.fpPipe[FP_LATENCY].dest; end;
  shown := shownOp(show);
  sfwTake := shown != SFU_SLOTS & sfwReady();
  sfdTake := m.sfdOut.valid & sfdReady;

  -- A due result always finds an open entry
  portTake := portEntry();
  assert !m.fpPort.valid | portTake != 2 "due FP result finds no open entry";

  -- Bank grant
  cand := candidate();
  readColl := 2;
  for j : 0..1 do
    c := older(j);
    if readColl = 2 & m.coll[c].valid then
      for r : name_t do
        if readColl = 2 & m.coll[c].need[r] = READ then
          readColl := c;
          readReg := r;
        end;
      end;
    end;
  end;
  writeWins := false;
  if cand != 2 then
    if readColl = 2 | writeForced() | dataCount() >= WR_THRESHOLD then
      writeWins := true;
    elsif ANY_WAIT = 1 then
      writeWins := timeout;
    else
      writeWins := entryWait(cand) >= writeLimit();
    end;
  end;

  -- Entry allocator, the port register first, and the dispatch holds
  sfuEntry := sfuTarget();
  if ANY_WAIT = 1 then
    fpHeld := hold;
  else
    fpHeld := (m.skid.valid & m.skid.wait >= skidLimit()) | m.readWait >= readLimit();
  end;

  -- Dispatch, oldest ready collector that may go
  fpColl := 2;
  sfuColl := 2;
  for j : 0..1 do
    c := older(j);
    if m.coll[c].valid then
      ok := forall r : name_t do
              m.coll[c].need[r] = UNUSED | m.coll[c].need[r] = LOADED
            end;
      if WAR_RULE = 1 & j = 1 & m.coll[older(0)].valid & m.coll[c].dest < 2 then
        d := m.coll[c].dest;
        if m.coll[older(0)].need[d] = READ | m.coll[older(0)].need[d] = GRANTED
           | m.coll[older(0)].need[d] = WAITING then
          ok := false;
        end;
      end;
      if ok & m.coll[c].unit = FP & fpColl = 2 & !fpHeld then
        if SKID_RULE = 0 | !m.skid.valid | m.skid.reg != m.coll[c].dest
           | m.coll[c].dest = 2 then
          fpColl := c;
        end;
      end;
      if ok & m.coll[c].unit = SFU & sfuColl = 2 & (!m.sfdOut.valid | sfdTake) then
        sfuColl := c;
      end;
    end;
  end;

  -- Source compare and collector choice
  op := m.issue[0];
  stay := false;
  if op.valid then
    for r : reg_t do
      if op.source[r] then
        matches := 0;
        if m.fpPort.valid & m.fpPort.reg = r then matches := matches + 1; end;
        if m.skid.valid & m.skid.reg = r then matches := matches + 1; end;
        for e : entry_t do
          if m.entry[e].state = FILLED & m.entry[e].reg = r then
            matches := matches + 1;
          end;
        end;
        if HOLD_TWO = 1 & matches >= 2 then stay := true; end;
      end;
    end;
  end;
  freeColl := 2;
  for j : coll_t do
    if freeColl = 2 & (!m.coll[j].valid | j = fpColl | j = sfuColl) then
      freeColl := j;
    end;
  end;
  if !op.valid | stay then freeColl := 2; end;

  -- Slot loads from the bank bus
  for j : coll_t do
    if m.coll[j].valid then
      for r : name_t do
        if m.coll[j].need[r] = GRANTED then
          assert m.bus.kind = READDATA & m.bus.reg = r "read data missing";
          if r < 2 then
            assert m.bus.age = m.coll[j].expect[r] "data: stale read";
            undefine n.coll[j].expect[r];
          end;
          n.coll[j].need[r] := LOADED;
        elsif r < 2 & m.coll[j].need[r] = WAITING & m.bus.kind = WRITEDATA
              & m.bus.reg = r then
          assert m.bus.age = m.coll[j].expect[r] "data: wrong write captured";
          n.coll[j].need[r] := LOADED;
          undefine n.coll[j].expect[r];
        end;
      end;
    end;
  end;

  -- Grant result, bank bus and macro
  undefine n.bus;
  n.bus.kind := IDLE;
  if writeWins then
    n.bus.kind := WRITEDATA;
    if m.entry[cand].state = FILLED then
      n.bus.reg := m.entry[cand].reg;
      if n.bus.reg < 2 then n.bus.age := m.entry[cand].age; end;
    else
      n.bus.reg := m.fpPort.reg;
      if n.bus.reg < 2 then n.bus.age := m.fpPort.age; end;
    end;
    if n.bus.reg < 2 then
      assert m.macro[n.bus.reg] = n.bus.age + 1 "order: write out of order";
      n.macro[n.bus.reg] := n.bus.age;
    end;
  elsif readColl != 2 then
    n.bus.kind := READDATA;
    n.bus.reg := readReg;
    if readReg < 2 then n.bus.age := m.macro[readReg]; end;
    n.coll[readColl].need[readReg] := GRANTED;
  end;

  -- Dispatch
  if fpColl != 2 then
    undefine n.fpPipe[0];
    n.fpPipe[0].valid := true;
    n.fpPipe[0].dest := m.coll[fpColl].dest;
    undefine n.coll[fpColl];
    n.coll[fpColl].valid := false;
  else
    undefine n.fpPipe[0];
    n.fpPipe[0].valid := false;
  end;
  for s := FP_LATENCY to 1 by -1 do
    n.fpPipe[s] := m.fpPipe[s - 1];
  end;
  if sfuColl != 2 then
    n.sfdOut.valid := true;
    n.sfdOut.dest := m.coll[sfuColl].dest;
    undefine n.coll[sfuColl];
    n.coll[sfuColl].valid := false;
  elsif sfdTake then
    undefine n.sfdOut;
    n.sfdOut.valid := false;
  end;

  -- Allocation
  if freeColl != 2 then
    undefine n.coll[freeColl];
    n.coll[freeColl].valid := true;
    n.coll[freeColl].unit := op.unit;
    n.coll[freeColl].dest := op.dest;
    for r : name_t do
      if op.source[r] then
        matches := 0;
        if r < 2 then
          if m.fpPort.valid & m.fpPort.reg = r then matches := matches + 1; end;
          if m.skid.valid & m.skid.reg = r then matches := matches + 1; end;
          for e : entry_t do
            if m.entry[e].state = FILLED & m.entry[e].reg = r then
              matches := matches + 1;
            end;
          end;
          n.coll[freeColl].expect[r] := op.expect[r];
        end;
        if matches = 0 then
          n.coll[freeColl].need[r] := READ;
        else
          n.coll[freeColl].need[r] := WAITING;
        end;
      else
        n.coll[freeColl].need[r] := UNUSED;
      end;
    end;
  end;
  if n.coll[0].valid & n.coll[1].valid then
    if freeColl != 2 then n.collOld := 1 - freeColl; end;
  else
    n.collOld := 0;
  end;

  -- Queue entries
  for e : entry_t do
    fresh[e] := false;
    if writeWins & e = cand then
      undefine n.entry[e];
      n.entry[e].state := ONBUS;
    elsif e = portTake then
      n.entry[e].state := FILLED;
      n.entry[e].reg := m.fpPort.reg;
      if m.fpPort.reg < 2 then n.entry[e].age := m.fpPort.age; end;
      n.entry[e].wait := 1;
      fresh[e] := true;
    elsif e = sfuEntry then
      n.entry[e].state := FILLED;
      n.entry[e].reg := m.skid.reg;
      if m.skid.reg < 2 then n.entry[e].age := m.skid.age; end;
      n.entry[e].wait := 0;
      fresh[e] := true;
    elsif m.entry[e].state = ONBUS then
      undefine n.entry[e];
      n.entry[e].state := FREE;
    elsif m.entry[e].state = FILLED & m.entry[e].wait < writeLimit() then
      n.entry[e].wait := m.entry[e].wait + 1;
    end;
  end;
  busy := 0;
  for e : entry_t do
    if n.entry[e].state = FILLED then busy := busy + 1; end;
  end;
  if busy = 2 then
    if fresh[0] & fresh[1] then
      n.entryOld := portTake;
    elsif fresh[0] then
      n.entryOld := 1;
    elsif fresh[1] then
      n.entryOld := 0;
    end;
  else
    n.entryOld := 0;
  end;

  -- Read wait
  if ANY_WAIT = 0 & readColl != 2 & writeWins then
    if m.readWait < readLimit() then n.readWait := m.readWait + 1; end;
  else
    n.readWait := 0;
  end;

  -- FP port register
  undefine n.fpPort;
  n.fpPort.valid := false;
  if fpw then
    n.fpPort.valid := true;
    n.fpPort.reg := fpwReg;
    if fpwReg < 2 then n.fpPort.age := 0; end;
  end;

  -- SFU skid buffer
  if sfuEntry != 2 then
    undefine n.skid;
    n.skid.valid := false;
  elsif m.skid.valid & m.skid.wait < skidLimit() then
    n.skid.wait := m.skid.wait + 1;
  end;
  if sfwTake then
    n.skid.valid := true;
    n.skid.reg := m.sfu[shown].dest;
    if m.sfu[shown].dest < 2 then n.skid.age := 0; end;
    n.skid.wait := 0;
  end;

  -- SFU unit
  if sfwTake then
    undefine n.sfu[shown];
    n.sfu[shown].valid := false;
    n.sfwShown := SFU_SLOTS;
  else
    n.sfwShown := shown;
  end;
  if sfdTake then
    slot := SFU_SLOTS;
    for j : slot_t do
      if slot = SFU_SLOTS & !m.sfu[j].valid then slot := j; end;
    end;
    n.sfu[slot].valid := true;
    n.sfu[slot].dest := m.sfdOut.dest;
  end;

  -- Scoreboard
  for r : reg_t do
    if fpw & fpwReg = r then n.pending[r] := false; end;
    if sfwTake & m.sfu[shown].dest = r then n.pending[r] := false; end;
  end;

  -- Issue register
  if freeColl != 2 then
    undefine n.issue[0];
    n.issue[0].valid := false;
  end;
  if choice != 0 then
    assert !n.issue[0].valid "issue register still full";
    newOp := decode(choice);
    d := newOp.dest;

    -- every value of d already in flight becomes one write older
    if d < 2 then
      bump(n.macro[d]);
      if n.fpPort.valid & n.fpPort.reg = d then bump(n.fpPort.age); end;
      if n.skid.valid & n.skid.reg = d then bump(n.skid.age); end;
      if n.bus.kind != IDLE & n.bus.reg = d then bump(n.bus.age); end;
      for e : entry_t do
        if n.entry[e].state = FILLED & n.entry[e].reg = d then
          bump(n.entry[e].age);
        end;
      end;
      for j : coll_t do
        if n.coll[j].valid & (n.coll[j].need[d] = READ | n.coll[j].need[d] = GRANTED
                              | n.coll[j].need[d] = WAITING) then
          bump(n.coll[j].expect[d]);
        end;
      end;
      for j : 0..0 do
        if n.issue[j].valid & n.issue[j].source[d] then
          bump(n.issue[j].expect[d]);
        end;
      end;

      n.pending[d] := true;
    end;

    for r : reg_t do
      if newOp.source[r] then
        if r = d then newOp.expect[r] := 1; else newOp.expect[r] := 0; end;
      end;
    end;
    n.issue[0] := newOp;
  end;

  m := n;
end;
end;

-- -----------------------------------------------------------------------------
-- Start and properties
-- -----------------------------------------------------------------------------

startstate
begin
  undefine m;
  m.issue[0].valid := false;
  for c : coll_t do m.coll[c].valid := false; end;
  m.collOld := 0;
  for e : entry_t do m.entry[e].state := FREE; end;
  m.entryOld := 0;
  m.fpPort.valid := false;
  m.skid.valid := false;
  m.readWait := 0;
  m.bus.kind := IDLE;
  for r : reg_t do
    m.macro[r] := 0;
    m.pending[r] := false;
  end;
  for s : stage_t do m.fpPipe[s].valid := false; end;
  m.sfdOut.valid := false;
  for j : slot_t do m.sfu[j].valid := false; end;
  m.sfwShown := SFU_SLOTS;
end;

-- a slot waiting on a write that is never granted keeps a collector busy
liveness "deadlock: the block drains"
  forall c : coll_t do !m.coll[c].valid end
  & !m.issue[0].valid & !m.skid.valid & !m.fpPort.valid
  & forall s : stage_t do !m.fpPipe[s].valid end
  & forall e : entry_t do m.entry[e].state = FREE end;
