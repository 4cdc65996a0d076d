.. ===========================================================================
.. models.rst: Rumur models of the writeback ordering
.. ===========================================================================

=================================
Writeback ordering models
=================================

1 Design
========

Two Rumur models check the ordering rules of sections 4 to 6 of the
malmesbury_oc interface document before the collector and queue RTL is
written. Both follow two registers of one bank with two collectors and two
queue entries, which is the smallest block in which a reader, two writes of
its register, a due FP result and an SFU result meet.

``models/pipeline.m`` is the pipeline cycle by cycle. One rule is one ``clk``
cycle, and every register of the block is a state variable: the issue
register, the collectors and their slots, the FP port register, the SFU skid
buffer, the two entries (free, filled, on the bus), the bank bus and the
macro contents. The environment issues operations under the issue rule of
section 5.1, runs the FP pipe at a fixed latency and the SFU with a random
latency and random ``sfd_ready``. The FP pipe returns every result on time,
so its stages are also the book of due FP returns of section 5.3, and the
forced write reads them.

``models/messages.m`` is the same block as processes that exchange
messages: allocation requests, read requests, read data and grants. Each
step is taken in any order, so it checks the rules without the cycle
timing. A process that receives a message its state does not expect stops
the run with an error. The book is a rule of cycle timing, so this model
keeps the reservation of an entry at FP dispatch of the first revision in
its place.

Every value carries an age instead of a version number. The age of a value
of register R counts the writes of R issued after it in program order, so
the newest value has age 0 and the state holds no absolute counters.

1.1 Properties
--------------

The three properties are listed below.

========= ===============================================================
Property  Check
========= ===============================================================
data      a slot that loads register R gets the age it was issued to expect, which is the latest earlier write of R in program order
order     a write of R reaches the macro only when the macro holds the write just before it, so writes of R reach the bank in transfer order and none is lost
deadlock  from every reachable state the block can drain (Rumur ``liveness``), so no slot waits on a write that can never be granted
========= ===============================================================

The pipeline model also stops on a due FP result that finds no open entry,
and the messages model on an FP result that finds no reservation or another
register. Both stop on read data for a collector that did not ask, and on an
age outside its range.

2 Sizes
=======

The sizes of both models are given below. Register name 2 of the pipeline
model stands for every other register of the bank. Its reads and writes load
the bank and the entries but are not scoreboarded and never match a compare.

=================== ======================== ===========================
Item                pipeline.m               messages.m
=================== ======================== ===========================
Banks               1                        1
Registers followed  2, plus other traffic    2
Collectors          2                        2
Queue entries       2                        2
Issue stage         1 operation              1 operation
Sources             at most 1 an operation   at most 1 an operation
FP latency          1 cycle (``FP_LATENCY``) any, in order, 2 in flight
SFU                 1 in flight, latency 1+  1 in flight, any latency
WR_THRESHOLD        2                        not modelled, grant is free
WR_WAIT, SFU_WAIT,  any (``ANY_WAIT`` = 1)   not modelled
READ_WAIT
=================== ======================== ===========================

With ``ANY_WAIT`` set, a waiting write may win by timeout in any cycle after
its first data cycle, and FP dispatch may be held in any cycle in which the
SFU result has waited a cycle or more or a read request waits. A read that
has lost to a write is still waiting, so the read wait needs no counter in
this form. That covers every ``WR_WAIT``, ``SFU_WAIT`` and ``READ_WAIT``
setting in one run. ``ANY_WAIT`` = 0 runs the counters at the constants
``WR_WAIT``, ``SFU_WAIT`` and ``READ_WAIT`` instead.

3 Runs
======

``make -C models model`` builds both verifiers in ``build/model`` with 4
threads (C compiled with ``-O2 -mcx16``) and fails on any error. The results
as run are listed below.

========== ========= =========== ======= ============================
Model      States    Rules fired Time    Result
========== ========= =========== ======= ============================
pipeline   407,022   2,345,062   121 s   no error, liveness proved
messages   130,170   436,098     2 s     no error, liveness proved
========== ========= =========== ======= ============================

Most of the pipeline run is the liveness proof, which follows a 20 s
search. The whole target, compilation included, took 2 min 3 s.

``make -C models model-bad`` rebuilds four wrong variants without the
liveness check and passes only if each gives a counterexample. It takes
about 40 s. The search runs on four threads, so a trace and its length can
differ from run to run. The variants are listed below, with the traces of
one run.

============================= ================================== ==============================
Variant                       Change                             Error
============================= ================================== ==============================
pipeline ``HOLD_TWO`` 0       a reader with two matching writes  data, 20 cycles
                              waits on the first
pipeline ``SKID_RULE`` 0      FP dispatch ignores the skid       order, 16 cycles
                              buffer
pipeline ``FORCED_WRITE`` 0   no forced write before a due       due result finds no open
                              result                             entry, 11 cycles
messages ``WAR_RULE`` 0       no write-after-read check at       data, 12 steps
                              dispatch
============================= ================================== ==============================

The FP port register takes an entry ahead of the skid buffer, so the
skid-buffer rule alone keeps an SFU result ahead of a later FP write of its
register.

4 Decisions the specification leaves open
=========================================

The models settle the points below in the way stated. Each is a reading of
the interface document that the RTL must share.

- A due result in the FP port register and the entry that it takes are one
  write at the compare, counted in the port register.
- ``WR_THRESHOLD`` counts entries with data present, the result in the FP
  port register included and the skid buffer excluded.
- The result in the FP port register is the newest in allocation order, so
  the candidate write is a filled entry whenever one exists.
- The wait of a write starts at 0 in its first cycle with data present, and
  that of the skid buffer in its first cycle in the buffer.
- The FP port register takes the lowest open entry and the SFU result the
  lowest entry left. An entry on the bus counts as open for both.
- The forced write counts an SFU result in the skid buffer whether or not it
  finds an entry, because it finds none only when the count is already two.
- The ``SFU_WAIT`` hold and the skid-buffer rule of section 5.5 apply in
  the cycle in which the skid buffer empties, because the result is still in
  the buffer in that cycle.
- A collector that reads two registers of one bank asks for the lowest
  unread slot of the bank first, A, then B, then C, whatever the register
  numbers.
- ``sfw_ready`` is high while the skid buffer is empty, so back-to-back SFU
  results are taken every second cycle.
- The issue register takes the next operation in the cycle in which its
  operation is allocated, also to a collector freed by a dispatch in that
  cycle.

5 What the models leave out
===========================

The following parts of the specification are not covered.

- The second operation of the issue stage. Without it the pipeline model
  ran past 15 minutes, so the issue register takes a new operation only
  when the old one certainly leaves in that cycle (a collector empty at the
  start of the cycle and no compare with two matches), and not when the old
  one is allocated to a collector that a dispatch frees in that cycle.
- Operations with two or three sources, and so the shared read of a repeated
  source and the order of two reads of one bank. Each operation has at most
  one source.
- SFU operations on the other registers, more than one SFU operation in
  flight, and SFU results returning out of order.
- The ``sfw_ready`` decision above. The pipeline model raises it also in the
  cycle in which the skid buffer takes an entry, computed from the state of
  that cycle, so it can take SFU results in consecutive cycles.
- Reads by FP operations that write another register. With them the
  pipeline model reached 1.2 million states and ran for 7.5 minutes, so
  such operations read nothing. Reads of other registers still come from
  FP operations that write register 0 or 1.
- The bench FP latency of 4 cycles. The model runs at 1 cycle, which gives
  the tightest same-cycle issue windows and a book of three stages.
- ``COLL_EN``, resets, the register ring, ``fp_return_error`` and the
  conflict counters. The FP pipe of the model returns every result on time
  under its own register, so results that are not due, missing or under
  another register do not occur.
- The ``WR_WAIT``, ``SFU_WAIT`` and ``READ_WAIT`` counters at the reset
  values, in ``make -C models model``. The ``ANY_WAIT`` = 0 build was run by
  hand once, without the liveness check (642,400 states, no error).
- In the messages model, the book of due FP returns and the forced write.
- The write-after-read rule of section 5.5 is not exercised by the pipeline
  model at this size. Without it the model still finds no error, because a
  younger write cannot reach the bank before an older read is granted with
  one other collector. The messages model does exercise it.
- Deadlock is checked as reachability of an empty block from every state.
  A read that loses to writes forever under a hostile stream of writes is
  not a deadlock in that sense and is not found, so the bound that
  ``READ_WAIT`` puts on it is left to the bench.

6 Counterexamples
=================

6.1 Against the specification
-----------------------------

No counterexample was found against the rules of sections 4 to 6 at the
sizes of section 2. The messages model found three places where the rules
hold only because two events fall in one cycle. An RTL that moves either
event by a stage breaks them, so each is stated here with the rule that
keeps it and the bench case it becomes.

**Grant and compare.** A write of R is granted and put on the bus. The
queue still shows the entry as filled, so a reader of R allocated in the
next step counts it, waits for it and never sees it again (deadlock in 13
steps with ``LATE_GRANT`` = 1). The rule of section 5.2 keeps it: an entry
granted in this cycle is counted, and in its bus cycle it is not. The bench
case allocates a reader in the grant cycle and another in the bus cycle of
a write of its register, with the bank otherwise idle, and checks both
values and the capture latency of section 4.2.

**Result and port register.** An SFU result of R0 is transferred and its
dependent FP operation issues at once, but the result is still on its way
to the skid buffer. The compare sees no write, the reader reads the bank
and gets the old value (stale read in 12 steps). The rule of section 4.2
keeps it: a result transferred in cycle 0 is in its port register in cycle
1, the first cycle in which the reader can be compared. The bench case
issues a reader with ``fpw_valid`` of its producer, and another with
``sfw_valid`` and ``sfw_ready`` of its producer, while the bank is busy with
reads.

**Reservation and the last entry.** An FP operation sees one free entry and
dispatches, the SFU result arrives before the reservation is recorded and
takes that entry, and the reservation finds none (unexpected reservation in
25 steps). The single allocator of section 5.3 keeps it, because the
reservation is recorded in the dispatch cycle. The bench case has one free
entry, an SFU result leaving the skid buffer and an FP dispatch to that bank
in one cycle, then the next cycle with the roles reversed, and asserts that
every FP return finds its reservation. The book replaced the reservation
in the RTL, and the ``FORCED_WRITE`` variant of section 6.2 shows the hazard
that takes its place.

A fourth trace showed why section 5.4 counts a due result in the FP port
register as a write with data. Without it an SFU write of R1 that is younger
than an FP write of R1 in the port register was granted first (order error
in 13 steps).

6.2 Wrong variants
------------------

The four variants of section 3 show the rules that each check depends on.
Their traces are summarised below, with cycle 0 as the first issue.

**Two-or-more hold** (pipeline, ``HOLD_TWO`` = 0). Two SFU results of R0 are
taken in cycles 13 and 17. FP results keep the older in the skid buffer
until cycle 17, when it takes an entry and the newer takes the skid buffer.
A reader of R0 issued with the second transfer is allocated in cycle 18 with
both on their way. It waits, captures the older write from the bank bus and
fails the data check. The rule of section 5.2 holds such a reader in the
issue register until one write remains. Bench case: a reader of R with one
write of R held in its entry by read traffic and a newer write of R in the
FP port register.

**Skid-buffer rule** (pipeline, ``SKID_RULE`` = 0). The SFU result of R1 is
taken in cycle 9, and FP results into the bank take each entry that frees,
ahead of it. The FP operation writing R1, issued with the SFU transfer,
dispatches, its result takes an entry in cycle 14 while the SFU result still
waits, and the FP write of R1 reaches the bank first. The rule of section
5.5 keeps the FP operation back while the skid buffer holds its register.
Bench case: an SFU result of R in the skid buffer and a ready FP operation
writing R (hazards case (a)).

**Forced write** (pipeline, ``FORCED_WRITE`` = 0). In cycle 9 an FP result
is in the port register, an SFU result in the skid buffer and a read waits,
while the next FP result is due in cycle 10. The read is granted, the port
register and the skid buffer take both entries, and the due result finds
none. The forced write of section 5.3 grants the port register's write in
cycle 9 instead. Bench case: due results that meet full entries while reads
wait (book case (a)).

**Write after read** (messages, ``WAR_RULE`` = 0). An older collector reads
R1 from the bank, a younger one writes R1 and dispatches first, its write is
granted, and the older collector's read returns the new value. The rule of
section 5.5 stops the younger dispatch until the read is done.
