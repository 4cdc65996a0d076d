.. ===========================================================================
.. design_review.rst: review findings and the tests that cover them
.. ===========================================================================

==============================
malmesbury_oc design review
==============================

1 Findings
==========

The plan was reviewed against the requirements before design work. Each
review worked concrete cases through it (ordinary operation, limits and mode
changes, budgets) and reported only faults that it could show with a failing
case. The table below gives each finding, its severity, the fix taken, and the
test or run that covers it. Throughput figures of the review came from small
cycle models and were estimates. The testbench figures in the README replace
them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight 44 um slices and a 20 um column need 372 um against a 357 um outline.
     - serious
     - Slice pitch is (core width - 20 um) / 8 with a channel of the rest; a two-collector derivative needs its own outline.
     - Floorplan check (channels against the core); runs 01 and 02.
   * - R2
     - With queue entries held from dispatch to grant, oldest-first dispatch gave 0.47 to 0.58 FMAs a cycle, under the 0.6 target.
     - serious
     - Dispatch skips a collector without an entry in its destination bank, a write is granted from the port register, and each distinct source is read once. Reservation from the grant cycle was taken out again for timing (run 01) and an entry is reserved from its bank-bus cycle.
     - Bench runs workload (fma_rate 0.643) and workload_two (0.475), peak (1.000).
   * - R3
     - An SFU result offered with sfw_ready low was counted as written, so a reader read the old value.
     - serious
     - The issue rule counts a transfer, with valid and ready both high.
     - Bench hazards case R3; issue model rule.
   * - R4
     - An older queued write of R and a newer one are both on their way, and a reader captures the older.
     - serious
     - A reader stays in the issue register while two writes of one source are on their way, which holds for any write-wait setting.
     - Bench hazards case R4 at WR_WAIT 4 and 15; pipeline model.
   * - R5
     - A younger writer of R1 dispatches while an older collector still waits to read R1.
     - serious
     - No dispatch while an older collector waits to load its destination.
     - Bench hazards case R5; pipeline model.
   * - R6
     - SFU and FP take the last entry of a bank in one cycle and one write is lost.
     - serious
     - One allocator a bank, SFU first; a waiting SFU result blocks FP reservations after SFU_WAIT cycles.
     - Bench hazards case R6; the reference model checks every FP return against a reservation.
   * - R7
     - sfd_ready reached issue_ready through logic (17.9 ps pin to pin).
     - serious
     - Every output is driven by a register.
     - Sign-off constrained and slack (not run yet at this stage).
   * - R8
     - Reset state behind clock gates is never reset, so reservations survive and the block hangs.
     - serious
     - The synchronized reset is ORed into the enable of every gate over reset state, and dispatch loads are held off in the clearing cycle.
     - Bench resets and hazards case R8; random-start reset runs.
   * - R9
     - Two FP reservations of one register match one return by address.
     - serious
     - FP returns fill the oldest reservation and are checked against its tag.
     - Bench hazards case R9 and fp_error run.
   * - R10
     - r5 x r5 + r6 reads r5 twice and dispatches in 6 cycles.
     - minor
     - One read for each distinct source.
     - Bench latency run, repeated source case (5 cycles).
   * - R11
     - With all macros in R0 and MY, south read outputs are 24 to 42 um from the band.
     - minor
     - North row R0 and MY, south row MX and R180.
     - Floorplan check (orientation); placed timing.
   * - R12
     - The address budget assumed 45 ps clock-to-output and 180 um; macro-input hold needs 63 ps.
     - minor
     - Budget restated; delay cells for macro-input hold at the channel mouths, whose keep-outs are soft.
     - Placed timing at SS and FF; hold repair after the clock tree (not run yet).
   * - R13
     - A 42 um row is 444.44 placement rows.
     - minor
     - Snap to the grid and block the sliver.
     - Floorplan check; sign-off placement (not run yet).
   * - R14
     - M8 stacks onto parallel rails block vertical tracks over the macro rows.
     - minor
     - Rails and macro pins join the M9 straps, M8 joins only M9, and M8 straps run over the macro rows only.
     - Global route overflow and sign-off grid (not run yet).

2 Second review
===============

A second reading of the plan against the requirements gave the cases below.
Each was added to the specification, the models and the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An SFU result for R8 waits in the skid buffer, an FP write of R8 issues later and is granted first, so R8 keeps the older value.
     - serious
     - An FP operation does not dispatch while the skid buffer holds a write of its destination. With reservation from the bus cycle, the SFU-first allocator also keeps this order.
     - Bench hazards case (a); pipeline model.
   * - S2
     - SFU backpressure lets two writes of R8 arrive back to back, and a reader captures the older one whatever the write-wait limit.
     - serious
     - A reader waits in the issue register while two writes of one source are on their way.
     - Bench hazards case (b); pipeline model.
   * - S3
     - A stream whose destinations all fall in one bank holds each entry six cycles or more, 0.33 dispatches a cycle at best.
     - serious
     - Left open at RTL freeze (0.286 in the bench). Replaced after freeze by the book of due FP returns (section 3).
     - Bench peak run, single_bank_dest_rate.
   * - S4
     - A reader that issues after its producer's fpw_valid reads the bank, and writeback to capture is 5 cycles.
     - serious
     - A dependent operation may issue in the cycle of fpw_valid, which the scheduler predicts from the FP latency.
     - Bench latency run (3 cycles) and hazards case (c).

Figures are from the bench as run by sign-off at commit c89676e.

3 Review of the due-return book
===============================

The book of due FP returns replaced entry reservation at dispatch after RTL
freeze. The change to the specification and the interface document was
read against the requirements alone, by a reader with no part in it, who
worked cycle tables for back-to-back FP returns into one bank with reads
pending, SFU and FP results meeting on the last entry, resets in mid-flight,
write order of one register, capture from the bank bus, the error cases and
the book's length. No case was found in which a due result lacks an entry
or an SFU result waits without bound. The findings below were fixed in the
documents before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - FP results into bank 0 every cycle force a write in every cycle, and a pending bank 0 read waits as long as the stream lasts.
     - medium
     - A read that has waited ``READ_WAIT`` cycles while its bank wrote holds FP dispatch to that bank.
     - Bench book case (b).
   * - Q2
     - A result that is not due, in the FP port register, counts as a write of its register, and a reader of it waits for a write that is dropped.
     - medium
     - The source compare counts the port register only when its result is due.
     - Bench book case (c).
   * - Q3
     - A result whose register lies in another bank than the due one has two readings, and a later read differs between them.
     - medium
     - The bank that ``fpw_reg`` names takes the result. It is dropped and flagged when nothing is due there, and a due result that does not arrive is flagged.
     - Bench book case (d).
   * - Q4
     - A result in the port register also takes an entry, so it could be counted twice and hold a dependent operation.
     - low
     - The port register and its entry are one write, counted once.
     - Bench latency run (writeback to capture) and book case (e).
   * - Q5
     - Whether the skid buffer counts toward ``WR_THRESHOLD`` was open, and with it the meaning of a threshold of 3.
     - low
     - Only entries with data count, so 3 is never reached and the write waits for ``WR_WAIT``.
     - Bench book case (f).
   * - Q6
     - The outcome table's row for the last free entry could mean a result due now or due next, with different ``sfw_ready`` timing.
     - low
     - Two rows, one for each.
     - Bench book case (g).
   * - Q7
     - The due cycle could be counted from the book entry or from ``fpd_valid``.
     - low
     - The text counts from ``fpd_valid`` (cycle t + ``FP_LATENCY`` + 1 in the port register).
     - Bench book case (h).
   * - Q8
     - A due result that never arrives had no stated outcome.
     - low
     - It sets ``STATUS.fp_return_error``.
     - Bench book case (d).
   * - Q9
     - ``FP_LATENCY`` had no range, and a long one could return a pre-reset result after the release.
     - low
     - Range 1 to 8, and the reset's minimum length covers it. The book is named among the state that the core reset clears.
     - Bench resets run and book case (i).
   * - Q10
     - Peak of one dispatch a cycle cannot hold with two collectors, which are held three cycles each.
     - low
     - The claim names three or more collectors.
     - Not tested, the text limits the claim.
   * - Q11
     - Access code RC and a clear meeting a set in one cycle were not defined (older than the change).
     - low
     - A write clears, and an event of the same cycle is kept.
     - Bench book case (j).

4 Review of the write age
=========================

The write age, the late change of the specification (section 10) and the
interface document (section 11), was read against the requirements alone, by
a reader with no part in it, who worked cycle tables for the wrap of the
counts, writes of one register from both ports in either order, writes
granted back to back, readers allocated in the grant or bus cycle of an
older write, the write waits at their largest, core and ring resets in
mid-flight, the error returns of the FP port and the timing of the compare.
No case was found in which two writes of one register on their way share an
age or a slot loads an older write. The findings below were fixed in the
documents before the RTL was patched. Case (a) is the main case of the
change, a queued write that is captured stale without the compare and is not
with it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The slice gate given for a true slot load output was an AND2x2 of the slot load and the block signal, which loads on a blocked cycle and never otherwise.
     - medium
     - Where the true output is used, the block signal is inverted in the slice before the AND2x2, and the delays are restated.
     - Bench age cases (a) and (b), a plain read, on the ECO netlist with all 512 bits checked.
   * - A2
     - The fallback compare one cycle earlier, against the candidate age, used the previous operation's expected age for a slot allocated in the grant cycle of its only write, so the slot waited for ever.
     - medium
     - The fallback is dropped, and the compare stays in the bank-bus cycle.
     - Bench age case (c), a reader allocated in the grant cycle of its only write, with a different age left in the slot.
   * - A3
     - It was not said whether a slot still waits for the dispatch rule in its load cycle and after a blocked load, which changes the order of a reader and a younger writer at the FP port.
     - medium
     - A slot waits until the end of the bank-bus cycle in which it loads, and a blocked load does not end the wait. The outcome table gives the writer's ``fpd_valid`` cycle.
     - Bench age cases (d), reader and younger writer with a late grant, and (e), the same after a blocked load.
   * - A4
     - A slot that loaded its write took a second write of its register granted in its load cycle (a result under another register), and no compare blocked it.
     - low
     - The capture decision takes the waiting bit of the next cycle, so a slot that loads in a cycle takes no further write.
     - Bench age case (f), an FP result that arrives under the register of the previous one.
   * - A5
     - After a result under another register, the FP port register and the skid buffer both held a write of the reader's register, and the rule for the newest write did not choose between them.
     - low
     - The skid buffer's write is the newest, because it takes its entry after the port register's.
     - Bench age case (g), a reader issued on the SFU transfer with such a result in the next cycle.

5 Review of the changed write age
=================================

The write age was built again for the closed database (specification,
section 10.7), which moved the bus age from the slots to the banks and gave
the capture decision an early waiting term. The changed sections of the
specification and the interface document were read against the
requirements alone, by a reader with no part in the change, who worked the
cases of section 4 again and the corners of the new form: a bank's bus age
read after a cycle without a grant, a slot allocated in the grant cycle of
its only write, a bank select left from a slot's previous operation, the
read request reading the waiting register while the capture reads the early
term, and slots of one or several collectors on one register or bank. No
case was found in which a slot loads an older write. The findings below were
fixed in the documents, and none needed a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - "Waiting" meant both the slot state that the block signal reads and the unloaded state for which dispatch holds a younger writer. Read as the second, a read load would be compared with the age of a write that lost the grant and be blocked for ever.
     - medium
     - The specification defines the waiting register (set only for a source with a matching write) and the read request. The interface document holds a younger writer while the reader's slot is unloaded, and keeps the row of its section 6 for a reader that reads its bank.
     - Bench age case (j), a read of the reader's register that wins over a waiting write of another register, with a younger FP writer of that register one cycle behind, and hazard case R5.
   * - B2
     - The capture formula had no allocation term, so a slot allocated in the grant cycle of its only write would never have its load set.
     - medium
     - The formula gives the allocation term from the issue stage's source compare, which reads nothing of the slot's previous operation.
     - Bench age case (c), a reader allocated in the grant cycle of its only write, with another age left in the slot. The review's variants with a collector freed by a dispatch in that cycle, or an older write granted at allocation and the newest one next, are not driven.
   * - B3
     - The specification said that an FP result of an operation dispatched before a core reset is dropped with ``fp_return_error``, while the interface document ignores ``fpw_valid`` in reset and has every such result return before the release.
     - low
     - The result arrives in reset, is ignored, sets no error and takes no count.
     - Bench age run, core reset with ages in use.
   * - B4
     - What a bank registers as its bus age after a cycle without a candidate write was not said.
     - low
     - The bus age has no defined value then and acts only through the block signal of a waiting slot whose load a write grant of that bank set.
     - Not reached in simulation, because every run writes a register before reading it, so a bus age unknown after power-up is never compared. The four-state reset run checks only the ports.
   * - B5
     - Three writes of one register can be on their way at a reader's allocation (an FP and an SFU write in the entries, an SFU write in the skid buffer), and the outcome table and the directed test gave only two.
     - low
     - The outcome table gives two or three writes, and the reader loads the newest.
     - Bench age case (i), three writes of the reader's register granted apart and back to back. It fails with the block signal held at 0, when the reader loads the first write.
   * - B6
     - The specification said that no age is loaded into a slot in the allocation cycle, but the expected age is.
     - low
     - No bus age is selected on the allocation path, and the expected age is loaded there. Section 10.7 times its path.
     - Timing of the ECO database, path from the source compare to ``expected_age``.
   * - B7
     - It was not said which form of the rule the writeback ordering model runs.
     - low
     - The specification says that the model compares the age of the write on the bus, which the change leaves as it was, and that its allocation counts a write granted in the same cycle.
     - The model run of the ECO revision (*Writeback ordering models*, section 6.2).
