.. ===========================================================================
.. 22-mended-signoff.rst: what moves the ECO, whole runs of the mended design
.. ===========================================================================

===============================================================
Run 22: what moves the ECO, and whole runs of the mended design
===============================================================

On the mended closed database of run 20 the write-age ECO missed setup at
SS by 66.1 ps in the flow (run 21), against 45.0 ps on the database before
the mends (run 19), and the compare reached a slot clock-gate enable
21.4 ps late, against 5.0 ps. Run 21 differed from run 19 in two ways: the
closed database (110 supply stacks taken out, 1,429 nets routed again,
25 cells swapped) and the line-end spaces that the ECO's own routes keep.
This record separates the two, and gives the clean-checkout ``make
signoff`` that made the whole sign-off runs of both designs (rows 22 and
23 of the run table).

1 One change at a time
----------------------

Every run below is ``make eco`` of the same scripts on a fresh ECO folder,
at eight threads unless noted. The unmended closed database is the fix
stage's result taken to the final stage by a mend stage with nothing to
do (no stack pattern and a rule file without rules), which gives the
database of 4642fcf. The table gives the ECO stage's
figures.

==== ================================ ============ ======== ===== ===== =====
Run  Closed database, ECO routes      Edits        Setup    Gates Moved Nets
==== ================================ ============ ======== ===== ===== =====
e1   unmended, no line-end rules      own          -45.0    -5.0  695   7,136
e2   unmended, line-end rules         own          -47.8    -3.2  669   6,915
e3   e2 at seven threads              own          -47.8    -3.2  669   6,915
e4   mended (run 20), rules           own          -66.1    -21.4 874   8,080
e5   line ends repaired in place      own          -88.3    -62.1 662   8,451
e6   e5 at seven threads              own          -88.3    -62.1 662   8,451
e7   line ends repaired in place      those of e2  -55.5    -4.5  703   7,573
e8   unmended, rules, four threads    not rebuilt  -130.9   -14.4 691   7,158
e9   mended (run 20), four threads    not rebuilt  -133.4   -39.7 555   7,010
==== ================================ ============ ======== ===== ===== =====

Setup is the worst slack at SS after the routed repair and gates the
compare at the slot clock-gate enables (``make check-read-path``), both in
ps. e1 gives run 19's figures exactly, and e4 run 21's. The stage is
deterministic and does not depend on the thread count (e3, e6). In e8 and
e9 the copied logic is placed as the patched synthesis maps it
(``ECO_REBUILD_LOGIC`` = 0).

2 What moves the result
-----------------------

- **The ECO's line-end spaces** cost 2.8 ps of setup (e1 against e2), and
  the gate enables gained 1.8 ps. Neither route of e1 and e2 left a
  violation for the rounds that route nets again with room.
- **The closed database** moves the result by far more, in both
  directions, and not in step with its own timing. e5 is the closed
  database of commit 4a81f1f, whose mend stage let the router repair the
  line ends from the routed wires. Only 553 nets got new wires (-0.9 um
  in all), setup at SS stayed +8.9 ps and no cell was swapped. Of the
  111,196 pins whose times the ECO reads, 2,800 changed their slack by
  0.5 ps or more (9.5 ps at most), and the worst capture and gate-enable
  slacks stayed at 25.0 and 220.4 ps. Yet the ECO on it missed by
  88.3 ps.
- **The rebuild of the copied logic** turns those small changes into a
  different netlist. It synthesizes the copied cones for the closed
  design's times at their 1,526 ports. On e5's database 453 of those
  times differ from e2's, three of them by more than 1 ps (1.4 ps at
  most), and the rebuilt logic has 1,391 cells against 1,382. With e2's edits on e5's database
  (e7) the miss is 55.5 ps and the gate enables 4.5 ps late. Without the
  rebuild (e8, e9) setup misses by 50 to 85 ps more, but the two closed
  databases then give setup within 2.5 ps of each other.
- **The rest of the stage** (placement, repair, routing) moves setup by
  8 ps for the same edits (e7 against e2), and the gate enables by up to
  25 ps (e8 against e9). The compare and the enables are built by hand and
  equal in every run, so their timing swings with where the spread and
  repair put them and the block signal's buffers.

The listed figures of run 19 are therefore one outcome of an ECO stage that
is not stable under changes of the closed database below a picosecond.
Neither mend costs the time as such. The mend of run 20 moves the copied
cones' times more (1,405 of 1,526 ports, 618 of them by more than 5 ps,
since its 25 swapped cells lie on the allocation paths) and lost 18.3 ps
against e2. The repair in place moves them less and lost 40.5 ps.

3 Repair in place, not kept
---------------------------

The repair in place (4a81f1f) is the better closed layout: it keeps the fix
stage's timing everywhere and changes 553 nets in place of 1,429. But the
ECO's figures on it were worse than on the database of run 20 (e5 against
e4), and a repair of the closed layout may not make the ECO's listed
figures worse, so 84e5ee2 took it back. The scripts at 4a81f1f rebuild it.
A stage that builds the copied allocation logic so that it does not swing
with the closed database, by hand as the compare is, would let it return.

4 Clean-checkout ``make signoff``
---------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_ECO_ARGS=--record`` ran in a
fresh clone of 423fa44 with an empty build folder. It rebuilt the closed
design to the mend report of run 20 line for line (flow setup +7.2 ps,
hold +9.5 ps) and the ECO to run 21's stage report, byte for byte in
``eco.txt``. The project's checks gave the results below.

============================================ ======================================
Check                                        Result
============================================ ======================================
floorplan, route, line ends, closed design   pass, 0 faults each
read-path headroom, closed design            pass: bank read 103.6 ps, gate
                                             enables 221.9 ps (90 ps asked)
SLVT share, synthesized netlist              11.4% of 64,967 cells, pass
unknown outputs after reset                  pass
equivalence chain (synthesis, place, route)  pass
scan flush, closed design                    16 chains, 1,306 shift cycles, pass
DEF comparison, ECO                          4,359 pins, 32 macros, 241,473 supply
                                             shapes, 0 differences
equivalence, ECO                             pass
read-path check, ECO                         fail: compare and gate enables
                                             -21.4 ps (listed as open)
scan flush and line ends, ECO                1,315 shift cycles, 0 faults, pass
hand-off views of the ECO, read back         0 faults, pass
============================================ ======================================

The clone had no lock folder beside it, so sign-off's lock check found
nothing to compare and was not applicable. Both whole runs were stopped,
the lock folder was made reachable beside the clone, and ``make signoff``
was run again in the same clone and build. Every stage was kept, the
project's checks gave the same results, and the two whole runs started
side by side at six cores each. Six minutes in, the kernel's
out-of-memory killer stopped the ECO's run (11.6 GB), while the timing
sessions of both runs stood at about 4 GB each. The ECO's run was then
started again by hand in the same clone and build (``signoff run
signoff/malmesbury_oc-eco.toml -j 6 --record``), an hour after the closed
design's, and fitted beside it.

The closed design's run (``signoff run signoff/malmesbury_oc.toml -j 6
--record``) took 2 h 41 min, 8,799 s of them in the clocks check, and gave
the verdict lines below.

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, crossings, rtl,
         equiv, lvs, coverage, bench (16 of 16), macros, electrical,
         parasitics, slack (36 of 36), corners, power (231.2 mW), ir
         (2.39% VDD, 2.18% VSS), routing, gatesim (24 of 24), drc
         (default draw), mutants (survivor 14 only), clocks (16 of 16),
         constrained, exceptions, sdc, goals (7 of 7)
   N/A   frozen, rebuilt, antenna, levels, faults, record (21 figures
         written to runs/signoff.csv)
   SIGNOFF PASS malmesbury_oc: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

Setup at SS is +10.4 ps (``l1_in_data[87]`` to its first station) and
hold at FF +9.2 ps, as in the separate slack run of run 20. Against run
12's figures, which ``runs/signoff.csv`` held before, setup gained 0.1 ps,
power rose from 231.14 to 231.16 mW and the wire length fell from
1,066,370 to 1,066,200 um; the bench, size and exception figures are
unchanged.

The ECO design's run took 2 h 38 min, 8,518 s of them in the clocks
check, and gave the verdict lines below.

.. code-block:: text

   PASS  lock, size, placement, structure, design, frozen, equiv, bench,
         coverage, rtl, crossings, lvs, grid, macros, parasitics,
         electrical, corners, routing, power (232.4 mW), ir (2.39% VDD,
         2.18% VSS), gatesim (24 of 24), drc (default draw), mutants
         (survivor 14 only), clocks (16 of 16), constrained, exceptions,
         sdc
   OPEN  slack: setup/func/SS -50.5 ps, g_collector[2].u_collector.used[0]
         to g_slice[1].u_slice.g_collector[3].g_slot[0].slot_load; 1,049 of
         38,624 endpoints miss, by 14.63 ns in all
   OPEN  goals: nets_rerouted 8,233 (at most 8,000); cells_added 3,003 and
         cells_moved 874 pass
   N/A   rebuilt, antenna, levels, faults, record (21 figures written)
   SIGNOFF OPEN malmesbury_oc-eco (not signed off): 27 passed; open:
         slack, goals

Hold at FF is +3.3 ps in both modes. The slack figures equal those of run
21's separate slack run. Sign-off counts 8,233 rerouted nets where the ECO
stage's report gives 8,080, and the pending row of the goals item takes
sign-off's figure. Both runs wrote ``runs/signoff.csv``, which now holds
their figures in place of those of runs 12 and 17.

5 Short edges in sign-off, tried again
--------------------------------------

Sign-off's drc check (version 1.6d, ``--only drc``, default draw) was run
on the unmended layout of section 1, on which ``make check-line-ends``
finds the 791 faults of run 20. It passed in 2,321 s with no marker on M2
or M3. Located by their M2 shapes, the windows that it drew hold about
390 of the faults. The deck still misses the spaces at short edges, so
the 'tool:' row of ``signoff/pending`` stays, and the project's check
stands in.

6 Not covered
-------------

- The ECO's listed figures of run 19 were not regained. A build of the
  copied allocation logic that does not swing with the closed database
  was not made, and the repair in place of the line ends waits for it.
- The ECO trials e8 and e9 ran at four threads, beside the whole runs;
  the others at seven or eight.
- ``make signoff`` starts the two whole runs side by side, which needs
  more memory than this machine's 47 GB in their timing step. The target
  was not changed.
- Sign-off's drc check read 123 of the die's 612 windows on each design;
  the other windows were read by no run of the deck.
