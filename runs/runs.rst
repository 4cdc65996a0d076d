.. ===========================================================================
.. runs.rst: table of layout runs
.. ===========================================================================

==================
Runs
==================

Each row is one run of the layout flow from a clean build folder. Slack is
at SS (setup) and FF (hold) with ideal clocks before the clock tree, and
after the tree with propagated clocks and, at the final stage, extracted
parasitics. Overflow and DRC counts are for
global and detailed routing. Area is the placed design area (cells and
macros) and its share of the core.

=== =========== ======== ========== ========= ========== ======== ======== ======== ==================
Run RTL commit  Stage    Cells      WNS (ps)  TNS (ps)   Hold     Overflow DRC      Area (um2, util)
                reached  (synth)                         (ps)
=== =========== ======== ========== ========= ========== ======== ======== ======== ==================
01  77f7867     place    56,718     -56.5     -36,400    +2.2     not run  not run  33,669 (62%)
02  f794b03     place    64,649     -11.0     -104       +2.2     not run  not run  35,088 (62%)
03  c89676e     place    63,758     -19.0     -2,704     +1.9     not run  not run  not kept
04  2ac69ef     place    63,377     +20.6     0          +1.8     not run  not run  35,002 (62%)
05  a715991     final    63,377     +8.4      0          +5.5     0        0        36,161 (64%)
06  6517c07     signoff  63,213     +8.7      0          +4.9     0        0        36,161 (64%)
07  39b5e7d     final    63,377     +3.7      0          +4.9     0        0        36,219 (64%)
08  a159603     final    63,377     +5.6      0          +5.3     0        0        see run 06 record
09  8ec28dd+    final    64,999     -6.1      -25        +4.9     0        0        36,394 (64%)
10  8ec28dd+    final    64,999     -1.3      -3         +6.0     0        0        36,268 (64%)
11  79b2b3e     signoff  64,999     +8.9      0          +9.5     0        0        36,535 (65%)
13  8a4ab88     eco      64,133     -70.1     -53,050    +3.2     0        0        36,808 (65%)
15  e8061cd     eco      64,133     -64.5     -45,889    +9.1     0        0        36,808 (65%)
16  79b2b3e     signoff  64,999     +8.9      0          +9.5     0        0        36,535 (65%)
17  c8b93f7     eco      64,133     -53.3     -13,837    +0.4     0        0        36,803 (65%)
18  79b2b3e     signoff  64,999     +8.9      0          +9.5     0        0        36,535 (65%)
19  d4f1bd2     eco      65,348     -45.0     -20,402    +1.6     0        0        36,763 (65%)
20  79b2b3e     signoff  64,999     +7.2      0          +9.5     0        0        36,536 (65%)
21  79cc345     eco      65,348     -66.1     -31,306    +3.5     0        0        36,768 (65%)
22  79b2b3e     signoff  64,999     +7.2      0          +9.5     0        0        36,536 (65%)
23  79cc345     signoff  65,348     -66.1     -31,306    +3.5     0        0        36,768 (65%)
=== =========== ======== ========== ========= ========== ======== ======== ======== ==================

The records below explain the runs that decided something.

- ``01-trial-netlist.rst``: first full-size synthesis and placement, four
  collectors.
- ``02-five-collectors.rst``: grant-to-reservation path shortened,
  five collectors.
- ``04-sfd-ready.rst``: ``sfd_ready`` taken off the allocation choice
  (runs 03 and 04).
- ``05-clock-tree-and-route.rst``: clock trees, macro clock arrival,
  routing and GDS (fourteen trial builds).
- ``06-first-signoff.rst``: the first whole sign-off run; run 07 is the
  grid trial that it records (2.0 um straps at 7.2 um, IR 14.6%).
- ``09-grid-lines.rst``: run 08's drop broken down, M8 lines over every
  rail and macro bar and 2.0 um straps at 6.0 um (run 10, IR 2.38%); run 09
  is run 08's grid on the same uncommitted RTL (``+``).
- ``11-book-and-closure.rst``: the due-return book (single-bank rate 0.286
  to 1.000), the clock-gate move and the fix stage (setup +8.9 ps, bank
  read 104.0 ps).
- ``12-second-signoff.rst``: the whole sign-off run of run 11, SIGNOFF
  PASS, which wrote ``runs/signoff.csv``.
- ``13-eco-attempts.rst``: the write-age ECO on the closed database, five
  attempts; the rewired change routes clean and is proved equal to the
  patched synthesis, but misses setup at SS by 70.1 ps (row 13, scripts at
  8a4ab88, patched RTL from 79b2b3e). The fourth attempt bounds what clock
  skew could gain and keeps the new cells out of the control column (row
  15, scripts at e8061cd, -64.5 ps), and its whole sign-off run is section
  7. The fifth builds the copied logic again for the closed design's times
  (row 17, scripts at c8b93f7, -53.3 ps), section 9.
- ``14-release-run.rst``: the release sign-off run of the closed design,
  SIGNOFF PASS with ``--release``.
- ``16-release-1.0.rst``: release 1.0, a clean-checkout ``make signoff`` of
  a9fa8c0 that rebuilt both designs (the ECO to run 15's figures). The
  closed design gave SIGNOFF PASS with ``--release``, and the ECO design
  SIGNOFF OPEN on its setup miss in a run with ``--record``.
- ``18-release-1.0.rst``: release 1.0 again, a clean-checkout ``make
  signoff`` of 3709c39 that rebuilt both designs (the ECO to run 17's DEF,
  byte for byte). The closed design gave SIGNOFF PASS with ``--release``;
  the ECO design's release run failed on its setup miss alone.
- ``19-eco-sixth-attempt.rst``: the write age built for the closed
  database (bus age at the bank, compare and early waiting term by hand,
  repair on new cells only). Sign-off setup -29.6 ps against run 17's
  -42.8 ps, still open on the allocation paths; the gate enables miss by
  5.0 ps.
- ``20-rule-mends.rst``: the mend stage, which takes out 110 five-cut
  supply stacks (M5.W.3) and routes the 1,429 nets with line-end faults on
  M2 and M3 again under the kit's spaces, on the closed database of run 18
  (row 20; its whole sign-off run with ``--record`` had not ended at the
  record), and the ECO on the mended database (row 21, flow setup -66.1 ps
  against run 19's -45.0 ps).
- ``22-mended-signoff.rst``: what moves the ECO's result (the ECO's own
  line-end spaces 2.8 ps; the closed database and, most, the rebuild of
  the copied logic, by tens of ps for changes below 1 ps), a repair of the
  line ends in place that was not kept, and the clean-checkout ``make
  signoff`` of 423fa44 with the whole runs of record of the mended closed
  design (row 22) and of its ECO (row 23).
