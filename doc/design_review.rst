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

==== ================================================ ======== ============================================= ===========================================
ID   Failing case                                     Severity Fix                                           Covered by
==== ================================================ ======== ============================================= ===========================================
R1   Eight 44 um slices and a 20 um column need       serious  Slice pitch is (core width - 20 um) / 8, with floorplan check (channels against the core),
     372 um against a 357 um outline                           an 8 um channel; a two-collector derivative   placed run in runs/
                                                               needs its own outline
R2   With queue entries held from dispatch to grant,  serious  Dispatch skips a collector without an entry  bench ``test=workload`` (``fma_rate``),
     oldest-first dispatch gave 0.47 to 0.58 FMAs a            in its destination bank; reserve from the     ``test=workload_two`` (``fma_rate_two``),
     cycle, under the 0.6 target                               grant cycle; grant from the port register;   ``test=peak``
                                                               one read per distinct source
R3   An SFU result offered with ``sfw_ready`` low was serious  The issue rule counts a transfer, with both   bench ``test=hazards`` case R3, issue model
     counted as written, so a reader read the old              valid and ready high                          assertion
     value
R4   An older queued write of R and a newer one are   serious  A reader stays in the issue register while   bench ``test=hazards`` case R4, pipeline
     both on their way, and a reader captures the              two writes of one source are on their way    model
     older                                                     (stronger than the write-wait bound planned)
R5   A younger writer of R1 dispatches while an older serious  No dispatch while an older collector waits   bench ``test=hazards`` case R5, pipeline
     collector still waits to read R1                          to load its destination                      model
R6   SFU and FP take the last entry of a bank in one  serious  One allocator a bank, SFU first; a waiting    bench ``test=hazards`` case R6, FP return
     cycle and one write is lost                               SFU result blocks FP reservations             assertion in the reference model
R7   ``sfd_ready`` reached ``issue_ready`` through     serious  Every output is driven by a register          sign-off ``constrained`` and slack in both
     logic (17.9 ps pin to pin)                                                                              modes
R8   Reset state behind clock gates is never reset,   serious  The synchronized reset is ORed into the       bench ``test=resets``, random-start reset
     so reservations survive and the block hangs               enable of every gate over reset state         runs, four-state check after reset
R9   Two FP reservations of one register match one    serious  FP returns fill the oldest reservation and   bench ``test=hazards`` case R9, FP return
     return by address                                         are checked against its tag                   check
R10  r5 x r5 + r6 reads r5 twice and dispatches in 6  minor    One read for each distinct source             bench ``test=latency`` repeated source case
     cycles
R11  With all macros in R0 and MY, south read         minor    North row R0 and MY, south row MX and R180   floorplan check (orientation), placed timing
     outputs are 24 to 42 um from the band
R12  The address budget assumed 45 ps clock-to-output minor    Budget restated; delay cells for macro-input  placed timing at SS and FF, hold buffer count
     and 180 um; macro-input hold needs 63 ps                  hold at the channel mouths                    in runs/
R13  A 42 um row is 444.44 placement rows             minor    Snap to the grid and block the sliver         floorplan check, sign-off placement
R14  M8 stacks onto parallel rails block vertical     minor    Rails and macro pins join the M9 straps, M8   global route overflow, sign-off grid
     tracks over the macro rows                                joins only M9
==== ================================================ ======== ============================================= ===========================================

2 Second review
===============

A second reading of the plan against the requirements gave the cases below.
Each was added to the specification, the models and the testbench.

==== ================================================ ======== ============================================= ===========================================
ID   Failing case                                     Severity Fix                                           Covered by
==== ================================================ ======== ============================================= ===========================================
S1   An SFU result for R8 waits in the skid buffer,   serious  An FP operation does not dispatch while the   bench ``test=hazards`` case (a), pipeline
     an FP write of R8 issues later and is granted             skid buffer holds a write of its destination  model
     first, so R8 keeps the older value
S2   SFU backpressure lets two writes of R8 arrive    serious  A reader waits in the issue register while    bench ``test=hazards`` case (b), pipeline
     back to back, and a reader captures the older             two writes of one source are on their way     model
     one whatever the write-wait limit
S3   A stream whose destinations all fall in one      open     None in this revision: the requirements have  bench ``test=peak`` (``single_bank_dest_rate``),
     bank holds each entry six cycles, 0.33                    dispatch reserve the entry; listed as a       listed as open
     dispatches a cycle                                        limitation
S4   A reader that issues after its producer's        serious  A dependent operation may issue in the cycle  bench ``test=latency``
     ``fpw_valid`` reads the bank, and writeback to            of ``fpw_valid``, which the scheduler
     capture is 5 cycles                                       predicts from the FP latency
==== ================================================ ======== ============================================= ===========================================
