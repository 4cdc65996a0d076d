Write age ECO, model changes.

The pipeline model gets write ages (port and lag, counts modulo 4), a
waiting slot loads only the write of its expected age, and the issue-side
hold is taken out. The wrong variant without the hold is replaced by one
without the age compare (AGE_CMP 0), which captures a stale write. The
protocol models document gives the new sizes, runs and trace. Apply with
patch -p1 from the repository root.

diff --git a/doc/models.rst b/doc/models.rst
index afba3d0..12ed446 100644
--- a/doc/models.rst
+++ b/doc/models.rst
@@ -23,7 +23,10 @@ macro contents. The environment issues operations under the issue rule of
 section 5.1, runs the FP pipe at a fixed latency and the SFU with a random
 latency and random ``sfd_ready``. The FP pipe returns every result on time,
 so its stages are also the book of due FP returns of section 5.3, and the
-forced write reads them.
+forced write reads them. The pipeline model follows the ECO revision of
+section 11: every write carries a write age, a waiting slot loads only the
+write of its expected age, and no operation is held in the issue register
+by matching writes.
 
 ``models/messages.m`` is the same block as processes that exchange
 messages: allocation requests, read requests, read data and grants. Each
@@ -31,11 +34,16 @@ step is taken in any order, so it checks the rules without the cycle
 timing. A process that receives a message its state does not expect stops
 the run with an error. The book is a rule of cycle timing, so this model
 keeps the reservation of an entry at FP dispatch of the first revision in
-its place.
+its place. It has no write ages and keeps the issue-side hold of section
+5.2, which the ECO revision takes out.
 
 Every value carries an age instead of a version number. The age of a value
 of register R counts the writes of R issued after it in program order, so
-the newest value has age 0 and the state holds no absolute counters.
+the newest value has age 0 and the state holds no absolute counters. This
+version check is the model's own. The write age of section 11 is held
+beside it as the port and a lag, the number of results that the port has
+taken since the write took its count, so two write ages of one port are
+equal exactly when their counts are.
 
 1.1 Properties
 --------------
@@ -51,6 +59,7 @@ deadlock  from every reachable state the block can drain (Rumur ``liveness``), s
 ========= ===============================================================
 
 The pipeline model also stops on a due FP result that finds no open entry,
+on a waiting slot that refuses the write it waits for,
 and the messages model on an FP result that finds no reservation or another
 register. Both stop on read data for a collector that did not ask, and on an
 age outside its range.
@@ -76,6 +85,7 @@ SFU                 1 in flight, latency 1+  1 in flight, any latency
 WR_THRESHOLD        2                        not modelled, grant is free
 WR_WAIT, SFU_WAIT,  any (``ANY_WAIT`` = 1)   not modelled
 READ_WAIT
+Write count modulus 4 (``AGE_COUNTS``)         not modelled
 =================== ======================== ===========================
 
 With ``ANY_WAIT`` set, a waiting write may win by timeout in any cycle after
@@ -86,39 +96,44 @@ this form. That covers every ``WR_WAIT``, ``SFU_WAIT`` and ``READ_WAIT``
 setting in one run. ``ANY_WAIT`` = 0 runs the counters at the constants
 ``WR_WAIT``, ``SFU_WAIT`` and ``READ_WAIT`` instead.
 
+The RTL counts modulo 8. Two counts that are equal modulo 8 are equal modulo
+4, so a run in which no slot takes a write of another count modulo 4 covers
+the RTL's counts as well, and the model runs at 4 to keep its state small.
+
 3 Runs
 ======
 
 ``make -C models model`` builds both verifiers in ``build/model`` with 4
 threads (C compiled with ``-O2 -mcx16``) and fails on any error. The results
-as run are listed below.
+as run with ``THREADS=3`` are listed below.
 
 ========== ========= =========== ======= ============================
 Model      States    Rules fired Time    Result
 ========== ========= =========== ======= ============================
-pipeline   407,022   2,345,062   121 s   no error, liveness proved
+pipeline   487,006   2,758,602   154 s   no error, liveness proved
 messages   130,170   436,098     2 s     no error, liveness proved
 ========== ========= =========== ======= ============================
 
-Most of the pipeline run is the liveness proof, which follows a 20 s
-search. The whole target, compilation included, took 2 min 3 s.
+Most of the pipeline run is the liveness proof, which follows a 30 s
+search. The whole target, compilation included, took 2 min 51 s. Before
+the write age the pipeline model had 407,022 states.
 
 ``make -C models model-bad`` rebuilds four wrong variants without the
-liveness check and passes only if each gives a counterexample. It takes
-about 40 s. The search runs on four threads, so a trace and its length can
-differ from run to run. The variants are listed below, with the traces of
-one run.
+liveness check and passes only if each gives a counterexample. It took
+66 s with ``THREADS=3``. The search runs on several threads, so a trace and
+its length can differ from run to run. The variants are listed below, with
+the trace lengths of one run.
 
 ============================= ================================== ==============================
 Variant                       Change                             Error
 ============================= ================================== ==============================
-pipeline ``HOLD_TWO`` 0       a reader with two matching writes  data, 20 cycles
-                              waits on the first
+pipeline ``AGE_CMP`` 0        a waiting slot loads the first     data, 14 cycles
+                              write of its register
 pipeline ``SKID_RULE`` 0      FP dispatch ignores the skid       order, 16 cycles
                               buffer
 pipeline ``FORCED_WRITE`` 0   no forced write before a due       due result finds no open
-                              result                             entry, 11 cycles
-messages ``WAR_RULE`` 0       no write-after-read check at       data, 12 steps
+                              result                             entry, 13 cycles
+messages ``WAR_RULE`` 0       no write-after-read check at       data, 16 steps
                               dispatch
 ============================= ================================== ==============================
 
@@ -155,6 +170,11 @@ the interface document that the RTL must share.
 - The issue register takes the next operation in the cycle in which its
   operation is allocated, also to a collector freed by a dispatch in that
   cycle.
+- A slot that waits takes the write age of the newest matching write: the
+  skid buffer, then the FP port register, then the later entry in
+  allocation order. A result in the FP port register or the skid buffer has
+  the present count of its port, and a slot allocated in the cycle in which
+  that result takes its entry keeps the count that the entry stores.
 
 5 What the models leave out
 ===========================
@@ -164,8 +184,8 @@ The following parts of the specification are not covered.
 - The second operation of the issue stage. Without it the pipeline model
   ran past 15 minutes, so the issue register takes a new operation only
   when the old one certainly leaves in that cycle (a collector empty at the
-  start of the cycle and no compare with two matches), and not when the old
-  one is allocated to a collector that a dispatch frees in that cycle.
+  start of the cycle), and not when the old one is allocated to a
+  collector that a dispatch frees in that cycle.
 - Operations with two or three sources, and so the shared read of a repeated
   source and the order of two reads of one bank. Each operation has at most
   one source.
@@ -187,7 +207,16 @@ The following parts of the specification are not covered.
 - The ``WR_WAIT``, ``SFU_WAIT`` and ``READ_WAIT`` counters at the reset
   values, in ``make -C models model``. The ``ANY_WAIT`` = 0 build was run by
   hand once, without the liveness check (642,400 states, no error).
-- In the messages model, the book of due FP returns and the forced write.
+- In the messages model, the book of due FP returns, the forced write and
+  the write ages.
+- The capture decision in the grant cycle and the load in the bus cycle are
+  one step of the model, in which a waiting slot looks at the write on the
+  bus. A write of the slot's register granted in its load cycle, which only
+  a result under another register gives, does not occur.
+- Count wrap. At this size no two later writes of one port and bank hold
+  counts while an earlier write of their register still waits, so a build
+  with counts modulo 2 also finds no error. The width of the count rests on
+  the argument of the specification (section 10.3) and on the bench.
 - The write-after-read rule of section 5.5 is not exercised by the pipeline
   model at this size. Without it the model still finds no error, because a
   younger write cannot reach the bank before an older read is granted with
@@ -203,8 +232,8 @@ The following parts of the specification are not covered.
 6.1 Against the specification
 -----------------------------
 
-No counterexample was found against the rules of sections 4 to 6 at the
-sizes of section 2. The messages model found three places where the rules
+No counterexample was found against the rules of sections 4 to 6 and
+section 11 at the sizes of section 2. The messages model found three places where the rules
 hold only because two events fall in one cycle. An RTL that moves either
 event by a stage breaks them, so each is stated here with the rule that
 keeps it and the bench case it becomes.
@@ -248,17 +277,22 @@ in 13 steps).
 ------------------
 
 The four variants of section 3 show the rules that each check depends on.
-Their traces are summarised below, with cycle 0 as the first issue.
-
-**Two-or-more hold** (pipeline, ``HOLD_TWO`` = 0). Two SFU results of R0 are
-taken in cycles 13 and 17. FP results keep the older in the skid buffer
-until cycle 17, when it takes an entry and the newer takes the skid buffer.
-A reader of R0 issued with the second transfer is allocated in cycle 18 with
-both on their way. It waits, captures the older write from the bank bus and
-fails the data check. The rule of section 5.2 holds such a reader in the
-issue register until one write remains. Bench case: a reader of R with one
-write of R held in its entry by read traffic and a newer write of R in the
-FP port register.
+Their traces are summarised below, with cycle 0 as the first issue. The
+traces of the last three variants are from runs before the write age, and
+the rules that they break are unchanged.
+
+**Age compare** (pipeline, ``AGE_CMP`` = 0). Two SFU results of R1 are
+transferred in cycles 7 and 11. FP results of another register take the
+entries ahead of the older, which reaches an entry in cycle 10, and a read
+of R0 keeps it there in cycle 11. A reader of R1 issues with the second
+transfer. In cycle 12 it is allocated with both writes on their way, the
+older is granted and the newer takes the other entry. The reader waits with
+the newer write's age, but without the compare it loads the older write
+from the bank bus in cycle 13 and fails the data check. With the compare
+its load is blocked in that cycle. The ECO revision has no
+issue-side hold, so the compare alone keeps it. Bench case: a reader of R
+with one write of R held in its entry by read traffic and a newer write of
+R in the skid buffer or the FP port register (age case (a)).
 
 **Skid-buffer rule** (pipeline, ``SKID_RULE`` = 0). The SFU result of R1 is
 taken in cycle 9, and FP results into the bank take each entry that frees,
diff --git a/models/Makefile b/models/Makefile
index c305715..8822062 100644
--- a/models/Makefile
+++ b/models/Makefile
@@ -10,7 +10,7 @@ BUILD   ?= $(abspath ../build/model)
 MODELS  := pipeline messages
 
 # model, then the switches that make it wrong
-BAD     := pipeline:HOLD_TWO=0 pipeline:SKID_RULE=0 pipeline:FORCED_WRITE=0 messages:WAR_RULE=0
+BAD     := pipeline:AGE_CMP=0 pipeline:SKID_RULE=0 pipeline:FORCED_WRITE=0 messages:WAR_RULE=0
 
 .PHONY: model model-bad
 .SECONDARY:
diff --git a/models/pipeline.m b/models/pipeline.m
index fb0d39a..8f62e7c 100644
--- a/models/pipeline.m
+++ b/models/pipeline.m
@@ -10,7 +10,8 @@ const
   READ_WAIT    : 8;
   ANY_WAIT     : 1;     -- 1: write timeout and dispatch holds may act in any cycle
   SFU_SLOTS    : 1;     -- SFU operations in flight
-  HOLD_TWO     : 1;
+  AGE_CMP      : 1;     -- 1: a waiting slot loads only the write of its age
+  AGE_COUNTS   : 4;     -- modulus of the write counts, a divisor of the RTL's 8
   SKID_RULE    : 1;
   FORCED_WRITE : 1;     -- 1: a due result makes its bank write ahead of reads
   WAR_RULE     : 1;
@@ -31,6 +32,16 @@ type
   need_t   : enum { UNUSED, READ, GRANTED, WAITING, LOADED };
   state_t  : enum { FREE, FILLED, ONBUS };
   busk_t   : enum { IDLE, READDATA, WRITEDATA };
+  lag_t    : 0..AGE_COUNTS - 1;
+
+  -- The write age is the port and the count that the write took. It is held
+  -- as the number of results that its port has taken since, modulo the
+  -- count size, so two ages of one port are equal exactly when their counts
+  -- are. A result in the FP port register or the skid buffer has lag 0.
+  writeage_t : record
+    port : unit_t;
+    lag  : lag_t;
+  end;
 
   -- ages count the later writes of a register issued in program order,
   -- so 0 is the newest value and the state holds no absolute versions
@@ -48,6 +59,7 @@ type
     dest   : name_t;
     need   : array [name_t] of need_t;
     expect : array [reg_t] of age_t;
+    expectAge : array [reg_t] of writeage_t;
   end;
 
   entry_rec : record
@@ -55,6 +67,7 @@ type
     reg   : name_t;
     age   : age_t;
     wait  : count_t;
+    writeAge : writeage_t;
   end;
 
   port_t : record
@@ -74,6 +87,7 @@ type
     kind : busk_t;
     reg  : name_t;
     age  : age_t;
+    writeAge : writeage_t;
   end;
 
   result_t : record
@@ -255,27 +269,10 @@ begin
   return op;
 end;
 
-function matchCount(r : reg_t) : 0..4;
-var k : 0..4;
-begin
-  k := 0;
-  if m.fpPort.valid & m.fpPort.reg = r then k := k + 1; end;
-  if m.skid.valid & m.skid.reg = r then k := k + 1; end;
-  for e : entry_t do
-    if m.entry[e].state = FILLED & m.entry[e].reg = r then k := k + 1; end;
-  end;
-  return k;
-end;
-
 -- the issue register moves on in this cycle for certain
 function issueLeaves() : boolean;
 begin
   if !m.issue[0].valid then return true; end;
-  if HOLD_TWO = 1 & exists r : reg_t do
-       m.issue[0].source[r] & matchCount(r) >= 2
-     end then
-    return false;
-  end;
   return exists c : coll_t do !m.coll[c].valid end;
 end;
 
@@ -331,6 +328,64 @@ begin
   a := a + 1;
 end;
 
+function sameAge(a : writeage_t; b : writeage_t) : boolean;
+begin
+  return a.port = b.port & a.lag = b.lag;
+end;
+
+function freshAge(p : unit_t) : writeage_t;
+var a : writeage_t;
+begin
+  a.port := p;
+  a.lag := 0;
+  return a;
+end;
+
+-- the age of the newest write of r on its way: the skid buffer, then the
+-- FP port register, then the later of the filled entries
+function newestAge(r : reg_t) : writeage_t;
+var a : writeage_t;
+begin
+  undefine a;
+  for k : 0..1 do
+    if m.entry[entryOrder(k)].state = FILLED & m.entry[entryOrder(k)].reg = r then
+      a := m.entry[entryOrder(k)].writeAge;
+    end;
+  end;
+  if m.fpPort.valid & m.fpPort.reg = r then a := freshAge(FP); end;
+  if m.skid.valid & m.skid.reg = r then a := freshAge(SFU); end;
+  return a;
+end;
+
+-- a result of port p takes a count: every age of that port falls one
+-- further behind
+procedure advance(var x : machine_t; p : unit_t);
+begin
+  for e : entry_t do
+    if x.entry[e].state = FILLED & x.entry[e].reg < 2 then
+      if x.entry[e].writeAge.port = p then
+        x.entry[e].writeAge.lag := (x.entry[e].writeAge.lag + 1) % AGE_COUNTS;
+      end;
+    end;
+  end;
+  if x.bus.kind = WRITEDATA & x.bus.reg < 2 then
+    if x.bus.writeAge.port = p then
+      x.bus.writeAge.lag := (x.bus.writeAge.lag + 1) % AGE_COUNTS;
+    end;
+  end;
+  for j : coll_t do
+    if x.coll[j].valid then
+      for r : reg_t do
+        if x.coll[j].need[r] = WAITING then
+          if x.coll[j].expectAge[r].port = p then
+            x.coll[j].expectAge[r].lag := (x.coll[j].expectAge[r].lag + 1) % AGE_COUNTS;
+          end;
+        end;
+      end;
+    end;
+  end;
+end;
+
 -- -----------------------------------------------------------------------------
 -- One clock cycle
 -- -----------------------------------------------------------------------------
@@ -363,7 +418,6 @@ var
   sfuColl   : 0..2;
   ok        : boolean;
   c         : coll_t;
-  stay      : boolean;
   matches   : 0..4;
   freeColl  : 0..2;
   slot      : show_t;
@@ -446,31 +500,15 @@ begin
     end;
   end;
 
-  -- Source compare and collector choice
+  -- Collector choice, never held by matching writes
   op := m.issue[0];
-  stay := false;
-  if op.valid then
-    for r : reg_t do
-      if op.source[r] then
-        matches := 0;
-        if m.fpPort.valid & m.fpPort.reg = r then matches := matches + 1; end;
-        if m.skid.valid & m.skid.reg = r then matches := matches + 1; end;
-        for e : entry_t do
-          if m.entry[e].state = FILLED & m.entry[e].reg = r then
-            matches := matches + 1;
-          end;
-        end;
-        if HOLD_TWO = 1 & matches >= 2 then stay := true; end;
-      end;
-    end;
-  end;
   freeColl := 2;
   for j : coll_t do
     if freeColl = 2 & (!m.coll[j].valid | j = fpColl | j = sfuColl) then
       freeColl := j;
     end;
   end;
-  if !op.valid | stay then freeColl := 2; end;
+  if !op.valid then freeColl := 2; end;
 
   -- Slot loads from the bank bus
   for j : coll_t do
@@ -485,9 +523,14 @@ begin
           n.coll[j].need[r] := LOADED;
         elsif r < 2 & m.coll[j].need[r] = WAITING & m.bus.kind = WRITEDATA
               & m.bus.reg = r then
-          assert m.bus.age = m.coll[j].expect[r] "data: wrong write captured";
-          n.coll[j].need[r] := LOADED;
-          undefine n.coll[j].expect[r];
+          if AGE_CMP = 0 | sameAge(m.bus.writeAge, m.coll[j].expectAge[r]) then
+            assert m.bus.age = m.coll[j].expect[r] "data: wrong write captured";
+            n.coll[j].need[r] := LOADED;
+            undefine n.coll[j].expect[r];
+            undefine n.coll[j].expectAge[r];
+          else
+            assert m.bus.age != m.coll[j].expect[r] "data: awaited write blocked";
+          end;
         end;
       end;
     end;
@@ -500,10 +543,16 @@ begin
     n.bus.kind := WRITEDATA;
     if m.entry[cand].state = FILLED then
       n.bus.reg := m.entry[cand].reg;
-      if n.bus.reg < 2 then n.bus.age := m.entry[cand].age; end;
+      if n.bus.reg < 2 then
+        n.bus.age := m.entry[cand].age;
+        n.bus.writeAge := m.entry[cand].writeAge;
+      end;
     else
       n.bus.reg := m.fpPort.reg;
-      if n.bus.reg < 2 then n.bus.age := m.fpPort.age; end;
+      if n.bus.reg < 2 then
+        n.bus.age := m.fpPort.age;
+        n.bus.writeAge := freshAge(FP);
+      end;
     end;
     if n.bus.reg < 2 then
       assert m.macro[n.bus.reg] = n.bus.age + 1 "order: write out of order";
@@ -563,6 +612,7 @@ begin
           n.coll[freeColl].need[r] := READ;
         else
           n.coll[freeColl].need[r] := WAITING;
+          n.coll[freeColl].expectAge[r] := newestAge(r);
         end;
       else
         n.coll[freeColl].need[r] := UNUSED;
@@ -584,13 +634,19 @@ begin
     elsif e = portTake then
       n.entry[e].state := FILLED;
       n.entry[e].reg := m.fpPort.reg;
-      if m.fpPort.reg < 2 then n.entry[e].age := m.fpPort.age; end;
+      if m.fpPort.reg < 2 then
+        n.entry[e].age := m.fpPort.age;
+        n.entry[e].writeAge := freshAge(FP);
+      end;
       n.entry[e].wait := 1;
       fresh[e] := true;
     elsif e = sfuEntry then
       n.entry[e].state := FILLED;
       n.entry[e].reg := m.skid.reg;
-      if m.skid.reg < 2 then n.entry[e].age := m.skid.age; end;
+      if m.skid.reg < 2 then
+        n.entry[e].age := m.skid.age;
+        n.entry[e].writeAge := freshAge(SFU);
+      end;
       n.entry[e].wait := 0;
       fresh[e] := true;
     elsif m.entry[e].state = ONBUS then
@@ -616,6 +672,10 @@ begin
     n.entryOld := 0;
   end;
 
+  -- Write counts of the port register and the skid buffer
+  if portTake != 2 then advance(n, FP); end;
+  if sfuEntry != 2 then advance(n, SFU); end;
+
   -- Read wait
   if ANY_WAIT = 0 & readColl != 2 & writeWins then
     if m.readWait < readLimit() then n.readWait := m.readWait + 1; end;
