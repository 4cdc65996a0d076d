.. ===========================================================================
.. 13-eco-attempts.rst: write-age ECO on the closed database
.. ===========================================================================

==============================================
Run 13: write-age ECO on the closed database
==============================================

The write age (specification, section 10) was taken by ``make eco`` on the
closed database of run 11, with ``eco/rtl.patch`` applied to a copy of the
RTL at 79b2b3e. Five attempts were made. The third, rewiring of the shared
allocation logic, routes with no violation and is proved equal to the
patched synthesis, but misses setup at SS by 70.1 ps (section 5). The
fourth bounds what clock skew could gain and keeps the new cells out of
the crowded control column (run 15, -64.5 ps in the flow and -54.3 ps in
sign-off, section 6). The fifth builds the copied logic again for the
closed design's times (run 17, -53.3 ps in the flow and -42.8 ps in
sign-off, section 9), so the ECO design is not signed off.

1 Copy of the changed cones
---------------------------

The stage compared the next-state logic of all 17,942 registers and clock
gates of the closed and patched syntheses (``make eco-registers``, by
simulation and then the solver) and found the list that
``eco/changed_registers.txt`` now holds:

.. code-block:: text

   eco_patch: 1301 changed registers, 120 changed clock gates, 176 new registers,
              60 renamed for a new flop type
   eco_patch: 2303 cone cells and 250 inverters copied, 2729 new nets
   eco: closed design    setup slow      3.7 ps   hold fast      9.5 ps
   eco: 4369 cells added, 176 of them registers, 2299 swept
   [WARNING DPL-9537] On the routed layout 399 cell(s) moved over 12 rows
   eco: after edits      setup slow   -426.6 ps   hold fast    -26.2 ps
   eco: round 1 repair   setup slow   -219.5 ps   hold fast      0.9 ps
   [WARNING DRT-9910] 5661 violations are left after 5 rounds

The change takes out the issue-side hold, which is one term of the
allocation choice ``go``. Every register that the allocation loads (the
issue buffer, the age order of the collectors, every collector register,
``slot_load`` and ``slot_bank`` in each slice, the 120 slot clock gates)
therefore has new next-state logic, and the stage copied the patched
synthesis of the whole allocation path. That threw away the placed and
repaired logic of the closed design and crowded the collector area: 399
cells were pushed up to 10.9 um in legalization, the worst path ran from
``issue_valid`` through a copied 64-load select to ``u_issue.head_op``
(-225.8 ps), and the router stopped with 5,661 violations (end-of-line
keep-out 2,419, shorts 1,211, end-of-line spacing 1,058).

On a trial patch without the hold's removal (1,715 cells added) the same
stage had routed clean and was proved equal to its RTL, so the machinery
holds and the size of this change is the cause.

2 Tie of the hold term
----------------------

The second attempt looked for the nets of the routed design that carry the
hold term, to tie them to the value that removes it and keep the closed
allocation logic. Tag values were drawn from a shared pool so that the hold
was active in 481 of 2,048 vectors, and each candidate was proved with the
solver over the fan-out of the tie. No net or pin carries the hold term
alone: synthesis merged it into gates that also compute the single-match
and allocation terms, and the allocation selects are split over repair
buffer trees. One pin tie was valid in simulation but fixed none of the
1,011 differing register pins. No layout was run.

3 Rewiring of the shared logic
------------------------------

The third attempt keeps the placed allocation logic and gives its select
nets new drivers. ``eco_patch.py --rewired`` searches for routed nets that,
driven by a net of the patched synthesis instead, put the changed registers
right. Values are random, except that the tag fields listed in
``eco/value_pools.txt`` draw from two shared values, so that the hold is
often active. A candidate must equal its routed net over plain random
values, or differ from it only where a register behind it differs, and
must leave every unchanged register as it is. The patched cones of the
chosen nets are copied and the loads of each routed net are moved to the
copy (``eco_move_loads``).

.. code-block:: text

   eco_patch: 1011 of 1011 listed register pins differ over pooled values, 0 over plain random values
   eco_patch: 60 nets rewired, 1011 of 1011 rewired registers settled, 0 left to copy
   eco_patch: 1736 cone cells and 248 inverters copied, 2160 new nets
   eco: 3454 cells added, 176 of them registers, 1062 swept
   eco: after edits      setup slow   -347.9 ps   hold fast     -5.7 ps
   eco: round 1 repair   setup slow   -177.2 ps   hold fast      2.7 ps
   violations 5,744 after the first detailed route, 5,062 of them in x 160 to 180 um, y 60 to 80 um

Sixty rewired nets settle all 1,011 registers that follow the allocation,
so their cones are no longer copied. The layout still failed, because the
registers that the patch changes itself (slot loads, waiting, loaded,
ready and the slot clock gates) were still copied whole. Their cones hold
the capture decision, the tightest logic of the design, and the copy lost
its sizing and threshold choice: the worst path ran from
``g_collector[1].u_collector.used[2]`` through a tap and six copied cells to
a slice's ``slot_load`` (-192.1 ps), and the copies crowded the control
column, where the violations lie.

Letting the copies reuse routed nets behind the rewired ones (with the
rewired nets evaluated as their new drivers) took the copy from 1,736 to
1,619 cells. Extending the search to the registers that the patch changes
itself, with candidates from their patched cones, settled all 1,301
changed register pins by 253 rewired nets in simulation. That layout run
was not made in this session.

4 Layout of the rewired change
------------------------------

The layout runs of the third attempt were read path by path
(``report_failing_paths``), and each change below removes a cause that
they showed. The trials ran the ECO stage alone at 4 threads on the edits
of ``make eco``. Figures above the line were taken on netlists that later
proved wrong (section 4.1), so they rank the layout changes but are not
results.

The table below gives setup at SS after the last round of each trial.

=========================================================== ============ ==========
Change                                                      Setup (ps)   Violations
=========================================================== ============ ==========
rewiring as at 634bc5f (make eco)                           -86.2        0
new registers on clock buffers of their own                 -77.0        0
taps of two loads or fewer joined to their nets             -38.2        0
SLVT start, taps kept on weak drivers, high-effort repair   -43.8        0
routed-repair step (make eco)                               -32.1        0
----------------------------------------------------------- ------------ ----------
no reuse behind rewired nets                                -52.6        0
collectors' tags pooled, rewiring proved by the solver      not routed   3,771
copied cones spread to density 0.95, padding 2 sites        -70.1        0
=========================================================== ============ ==========

The causes, in order:

- The 176 new registers joined the nearest clock leaf, and 36 of them went
  onto each of two leaves of 19 in collectors 1 and 2. The allocation
  registers there (``used``, ``source``, ``dest``) launched 32 ps later,
  with a clock slew of 87 ps against 29 ps. New registers in groups of
  more than two now hang on buffers of the leaf's kind below it.
- Each new load of a closed net had a tap buffer, 20 to 30 ps on paths
  that carry two or three of them. Taps of two loads or fewer are joined
  to their nets, except on xp cells and adders, whose outputs routed to
  slews of 370 to 660 ps with the extra pins.
- At normal effort setup repair changed a few cells at a time and stopped
  50 to 80 ps short. High effort rebuilds the copied cones and buffers
  them as a whole, and the layout tool's routed repair takes the last
  rounds once the change is routed.

4.1 Correctness
~~~~~~~~~~~~~~~

The equivalence check of the ECO netlist against the patched synthesis
(``make equiv-eco``) failed twice, and sign-off's structure check agreed.

- Nine loops of gates. A routed net behind a rewired net takes the new
  value once the loads move, so the cone matcher reused such nets inside
  the new driver's own cone. The new drivers' cones may no longer reuse
  nets behind any rewired net.
- Eighteen register pins (``loading`` and ``slot_load`` of collectors 0 and
  1) wrong in one cycle. The counterexample has a waiting slot's source
  and warp equal to a queue entry's tag. The collectors' tag fields drew
  plain random values, so the search never saw a capture. They now share
  the pooled values, and the solver proves each settled register pin after
  the search (1,299 of 1,300 proved, the other register copied).

The proved rewiring copies 1,741 cone cells, which crowded the control
column: 3,209 of the 3,771 violations lay at x 160 to 180 um, y 60 to
80 um, and a second router call from those wires still left 3,054. The
new cells are now spread by the global placer with the closed design held
in place. Densities of 0.75, 0.85 and 0.95 all routed clean, at -119.3,
-83.6 and -70.1 ps, so the densest is used.

5 Result
--------

``make eco`` at 8a4ab88 gives the ECO database of record (the layout of
65e2bb7, with the new and renamed registers under the database's escaped
names, which sign-off's extraction needs). Its netlist is
proved equal to the patched synthesis, and the DEF comparison is clean.

.. code-block:: text

   eco_patch: 281 nets rewired, 1009 of 1011 rewired registers and 290 of 290 others settled, 2 left to copy
   eco_patch: 1741 cone cells and 243 inverters copied, 2160 new nets
   cells added        3437 (176 registers, 358 taps, 72 tree buffers, 16 clock leaf buffers, 0 hold cells)
   cells moved        1127
   nets rerouted      9740 over all rounds (3377 new)
   router violations  0
   setup  slow  wns     -70.1 ps   tns     -53050.3 ps   failing   2570
   hold   fast  wns       3.2 ps   tns          0.0 ps   failing      0
   compared 4359 pins, 32 macros, 242353 supply shapes: 0 differences
   Verdict: EQUIVALENT (exit 0)

The table below compares the read-path report with the closed design's.

================== ================ =========
Group              Closed (run 11)  ECO
================== ================ =========
bank read          104.0 ps         103.2 ps
slot capture       met              -57.5 ps
gate enables       220.4 ps         24.8 ps
================== ================ =========

The compare reads registers alone and ends at the slot clock gates, so
the bank read keeps its headroom (0.8 ps spent), and the gate enables
spend 195.6 ps of theirs. The miss is on the allocation paths: 404
registers fail, 235 of them ``slot_bank`` and ``slot_load`` in the slices,
and 334 of their worst paths start at a collector's ``source``. Those paths
run through the closed design's allocation logic into the copied new
drivers and across the die to the slices, with 12 to 17 gates, up to 11
buffers and wire 2 to 4 times its best length. The capture clocks of the
slices lead the collectors' by 44 to 50 ps, as in the closed design.

5.1 Partial sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command was run on this database with every check but the
clock, constraint and exception checks (whose port audit takes about three
hours), coverage and mutants, in ``signoff run
signoff/malmesbury_oc-eco.toml -j 6 --only ...`` at 8a4ab88. The verdict
lines are below.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, bench, design, equiv, rtl,
         frozen, lvs, macros, parasitics, electrical, corners, crossings,
         power (232.72 mW), routing, ir (2.39% VDD, 2.18% VSS), gatesim
         (24 of 24), drc, goals (10 of 10)
   OPEN  slack: setup/func/SS -59.9 ps, 1,822 of 38,712 endpoints miss
   SIGNOFF PARTIAL malmesbury_oc-eco (not signed off): 22 passed; open: slack

The same run on the database of 65e2bb7 could not time power and IR and
left 606 nets without parasitics, because the new and renamed registers
held plain brackets in their names. 8a4ab88 gives them the database's
escaped form, with the same layout.

6 Fourth attempt (run 15)
-------------------------

The worst path of section 5 was read stage by stage. Its launch clock
reaches ``g_collector[2].u_collector.source[17]`` at 292.9 ps through two
leaf levels, and its capture clock reaches the slice's ``slot_bank`` at
235.1 ps. The two clock paths part at the tree's first level, so the 5%
derates of the constraints act on about 230 ps of tree that they do not
share, and the path loses 49.7 ps to skew. The closed design's paths had
the same skew and met, so the copied gates and their buffers are what the
change added.

Three ways of spending skew or effort on the routed database were tried
first, on the ECO database of 8a4ab88 (for the bound, on the ECO stage's
output of 8a4ab88 as a stage-only trial reproduced it, -70.1 ps):

- The layout tool's own useful-skew repair of the routed clock tree, with
  10% of the period to spend, undid its only round, which lost 0.4 ps of
  setup and 11.5 ps of hold.
- Its routed repair at its highest effort, with long late nets given wider
  wires, reached -67.5 ps.
- ``make skew-bound`` (``scripts/skew_bound.py``) reads the register pairs
  within 80 ps of the setup limit and 60 ps of the hold limit and finds the
  best worst setup slack that clock delays alone could give, up to 60 ps a
  register, with 5 ps of hold kept and a delay at FF taken as 0.7 of its
  value at SS. It gave -56.6 ps with the SRAM clocks held, and -39.3 ps
  with them free. The pairs at the bound run between the collectors'
  ``source``, ``dest`` and ``bus_age`` registers and the slices, through
  10 to 16 gates and 9 to 11 buffers over 20 to 60 um, with wire 3 to 9
  times the distance.

Useful skew therefore cannot close the change, and no clock was moved. The
fourth attempt instead removed the second open item of section 5: the
density of the control column, whose crowding also lengthened those paths.
After the spread, the new cells nearest the edge of the band that the
floorplan check measures (the column and 10 um each side) move just past
it until the standard cells there fill 56% (``ECO_COLUMN_DENSITY``). The
stage moved 825 of them, and repair then raised the band to 59.0%. A trial
at 52% moved 1,849 cells and left 353 router violations after two calls,
and one with 8 ps of hold margin reached -55.3 ps but added 2,815 hold
buffers (6,253 cells in all, over the goal of 6,000), so neither was used.
The layout tool's highest effort in the stage's own repair rounds gave the
same figures as the chosen settings. A timing-driven spread stopped, since
the placer's own repair removed new cells that the stage still held. On the
database of record, taking the 1,772 failing capture registers to SLVT
gained 5.8 ps of setup (-58.7 ps) and lost 10.8 ps of hold (-1.7 ps), so
it would need hold repair as well and was not taken.

``make eco`` at e8061cd gives the ECO database of record, run 15.
``doc/images/eco.png`` (``make picture-eco``) shows its new cells, most of
them in and beside the control column, with those that the relief moved
lined up outside the band's west edge. The
table below compares it with the database of section 5.

========================== ================== ==================
Figure                     Run 13 (8a4ab88)   Run 15 (e8061cd)
========================== ================== ==================
setup at SS (flow)         -70.1 ps, 2,570    -64.5 ps, 2,259
                           ends               ends
hold at FF (flow)          +3.2 ps            +9.1 ps
bank read headroom         103.2 ps           103.1 ps
gate enable headroom       24.8 ps            34.0 ps
slot capture               -57.5 ps           -64.5 ps
control column density     60.9% (fails)      59.0% (passes)
cells added                3,437              3,451
cells moved                1,127              916
nets rerouted              9,740              9,633
router violations          0                  0
========================== ================== ==================

The DEF comparison (0 differences over 4,359 pins, 32 macros and 242,353
supply shapes), the equivalence with the patched synthesis, the scan flush
of all 16 chains and the hand-off check all pass on run 15. On its
database ``make skew-bound`` gives -43.5 ps with the SRAM clocks held and
-40.3 ps with them free.

7 Whole sign-off run (run 15)
-----------------------------

The whole sign-off run was made on the database of run 15, in ``signoff run
signoff/malmesbury_oc-eco.toml -j 6`` at e8061cd, with the bench of the
ECO revision that holds case (h) of the age run. It took 2 h 54 min, most
of it in the clock check's port audit. Its verdict lines are below.

.. code-block:: text

   PASS  lock, placement, size, structure, bench, design, coverage, frozen,
         rtl, equiv, lvs, parasitics, electrical, corners, grid, crossings,
         power (232.73 mW), macros, ir (2.39% VDD, 2.18% VSS), gatesim
         (24 of 24), routing, drc, mutants (survivor 14 only), clocks,
         exceptions, constrained, sdc, goals (10 of 10)
   OPEN  slack: setup/func/SS -54.3 ps, 1,569 of 38,712 endpoints miss,
         g_collector[0].u_collector.source[2] to
         g_collector[4].u_collector.bus_age[11]; hold at FF +8.6 ps
   ERROR record: runs/signoff.csv has no row for malmesbury_oc-eco: run
         once with --record, and commit it
   N/A   antenna, rebuilt, levels, faults
   SIGNOFF FAIL malmesbury_oc-eco (not signed off): 28 passed; failed:
         record; open: slack

Every check but two passed, the clock, exception, constraint and SDC checks
of the ECO design among them for the first time. Setup stays open as listed
in ``signoff/pending``. The record check fails because the ECO design has
no row of figures in ``runs/signoff.csv``, which only a whole run with
``--record`` writes. That run was not made, since a second whole run would
not have ended before the stop, so the verdict is FAIL rather than OPEN.

A whole run on the database of 8a4ab88 had been started before and was
stopped when run 15 replaced that database, after 23 checks had passed
(setup open at -59.9 ps as in section 5.1). Its mutant check left mutants
7 and 103 of the patched RTL alive. Case (h) of the age run was added for
them, and run 15's mutant check caught both, with only mutant 14 of the
closed design left.

8 Open
------

Setup at SS misses by 54.3 ps in sign-off (64.5 ps in the flow) after four
attempts, so the ECO design is not signed off, and its hand-off views are
built from the database of run 15 as the best routed one. Clock skew alone
cannot close the change (section 6). The ECO design's record in
``runs/signoff.csv`` was written by its run in run 16
(``runs/16-release-1.0.rst``).

The worst path of run 15 was compared with the closed design's path
through the same gate, each timed in its own session on the routed
database with its SPEF at SS. From different start registers, both run
through the closed design's capture logic of collector 3 up to one NAND3
(``remap16738``) on their way to slot 0's ``slot_load`` in slice 6. From
there the closed design reaches the slice's ``slot_load`` through three
gates and two buffers in 189.1 ps. The ECO reaches it through seven copied
gates and two buffers in 302.2 ps, and the NAND3 itself comes 28 ps later
under its new loads. The table below gives the two paths.

================================= ================== ==================
Figure                            Closed (run 11)    ECO (run 15)
================================= ================== ==================
arrival at the NAND3              608.4 ps           636.7 ps
NAND3 to ``slot_load``            189.1 ps, 5 cells  302.2 ps, 9 cells
arrival at ``slot_load``          797.5 ps           938.9 ps
slack                             +63.2 ps           -64.5 ps
================================= ================== ==================

The rewiring search of section 3 takes the rewired net that puts the most
register bits right, whatever its arrival, so it rewired the late nets after
the capture decision and copied the patched synthesis's deeper form of the
slot load behind them. Timed on the closed database of run 16 at SS, the
driver of each of the 281 rewired nets arrives at a median of 762 ps (369 to
877 ps, clock latency of about 290 ps included), and 161 of them after 600
ps, about where the capture decision ends (608.4 ps at the NAND3 above). A
trial of the search alone (no layout) then gave it those arrivals and let it
take the candidates whose routed net arrives by 600 ps first. Only 148 of
the 1,084 distinct candidates do, and the trial rewired the same 281 nets in
another order, with the same 1,741 copied cells. The search's candidates are
themselves late. The likely cause, not checked net by net, is that the
patched synthesis merged the new slot state (a waiting slot that is not
loading a write of its age) into the gates after the capture decision, so
that it has no early net from which the closed design's gates could be
driven. The trial's change to the search was not kept.

A fifth attempt would therefore need early logic written for the ECO
rather than taken from the patched synthesis: a net of the new slot state
for each slot, driving the closed design's ``waiting`` inputs of the
capture logic, so that the gates after the capture decision stay as they
are. That form was not made; the fifth attempt (section 9) builds the copied
logic again for the times of the closed design instead.

9 Fifth attempt: the copied logic rebuilt for its times (run 17)
----------------------------------------------------------------

Section 8 found the copied logic deeper than the closed design's behind the
capture decision, because the patched synthesis built it for registers that
all start at the clock, while in the ECO its inputs are nets of the closed
design, many of them late. The fifth attempt gives the copied logic to
synthesis again, as one module with those times:

- The ECO stage first writes the closed design's arrival and required time
  at SS of every cell output and every register and clock-gate input
  (``flow/scripts/eco_arrivals.tcl``, 111,196 pins in 8 s).
- ``eco_patch.py`` writes the copied cones as one module
  (``eco/cone/cone.v``): its inputs are the nets of the closed design that
  the cones read, its outputs the nets that changed registers, clock gates,
  new registers and rewired nets read. Each input's arrival becomes an input
  delay, and each output's required time (that of the rewired net's driver
  or of the register's pin in the closed design, less
  ``ECO_REBUILD_MARGIN``) an output delay (``cone.sdc``).
- An input that repair had buffered in the closed design, often with weak
  cells where there was time, is read at the start of its chain of buffers
  and inverters (through an inverter of the module where the chain
  inverts), unless a rewired net lies on the chain.
- Synthesis builds the module's cells anew for those times
  (``tools/eco_cone.tcl``), and ``eco_patch.py`` takes the rebuilt cells in
  place of the copies once every output equals the copied logic over 2,048
  random input values (``make check-eco-rebuild``; ``make
  check-eco-rebuild-bad`` turns one inverter of the rebuilt module into a
  buffer and is rejected, naming the output that differs). ``make
  equiv-eco`` then proves the whole ECO netlist against the patched
  synthesis.

Timed in the synthesis tool's own analyzer with those times and no wires,
the copied logic of run 15 missed its worst output by 97.4 ps, and the
module rebuilt without a margin missed it by 36.5 ps, one output only. The
rewiring of section 3 is unchanged: the same 281 nets, 1,741 copied cells.
The trials below ran ``make eco`` at 8 threads unless marked; trials (c)
and (d) ran at 4 threads, and (c) gave the same figures at 8 (run 17).

==== ========================================= ========== ========== ===========
Run  Change                                    Round 1    Setup      Hold
                                               repair     (flow)     (flow)
==== ========================================= ========== ========== ===========
15   none (copied logic as synthesized)        -61.3 ps   -64.5 ps   +9.1 ps
(a)  rebuilt, no margin                        -57.2 ps   -71.8 ps   +3.1 ps
(b)  rebuilt, leaves at their chains' starts,  -40.0 ps   -58.3 ps   +1.4 ps
     margin 60 ps
(c)  as (b), taps of up to four new loads      -36.1 ps   -53.3 ps   +0.4 ps
     joined to their nets (4 threads)
(d)  as (c), margin 100 ps (4 threads)         -51.2 ps   -87.9 ps   +8.4 ps
==== ========================================= ========== ========== ===========

Without a margin the rebuild met its times only without wires, and (a) lost
at routing what it gained. With the margin and the chains' starts the new
logic reached the placement rounds 21 ps better than run 15, but routing
still took 18 to 26 ps of it back. In (b) two taps of the closed design's
nets (26.7 and 24.4 ps) stood on the worst path, so (c) joins the new
loads of up to four to their nets; its worst path then had no tap. A
margin of 100 ps rebuilt 2,065 cells instead of 2,020, and the first route
of (d) lost 67 ps, so 60 ps stays.

``make eco`` at the commit that sets (c) as the flow's settings gives the
ECO database of run 17. Its figures, against run 15:

========================== ================== ==================
Figure                     Run 15 (e8061cd)   Run 17
========================== ================== ==================
setup at SS (flow)         -64.5 ps           -53.3 ps
hold at FF (flow)          +9.1 ps            +0.4 ps
setup at SS (sign-off)     -54.3 ps, 1,569    -42.8 ps, 534
                           ends               ends
hold at FF (sign-off)      +8.6 ps            +0.8 ps
bank read headroom         103.1 ps           103.5 ps
gate enable headroom       34.0 ps            32.4 ps
cells added                3,451              3,425
cells moved                916                847
nets rerouted              9,633              10,764
router violations          0                  0
========================== ================== ==================

The sign-off figures of run 17 come from its whole sign-off run (section
9.1); ``signoff run --only slack`` on trial (c) had given the same. The DEF
comparison (0 differences), ``make equiv-eco`` (equivalent), the floorplan
check (control column 58.9%, against 59.0% in run 15, pass), the scan flush
of all 16 chains and the hand-off check (0 faults) pass on run 17, and
``make check-read-path`` fails on the gate enables as before (32.4 ps of
90 ps). A second ``make eco`` into another build folder at 64f3c82 wrote
the same DEF, byte for byte.

The worst ends of run 17 are still the slices' ``slot_load`` and
``slot_bank`` (116 and 102 of the 339 failing registers in the flow) and the
collectors' ``bus_age``. The three worst run from ``g_bank[1]``'s
``entry_state`` to ``slot_load`` in slices 0 to 2 with 141.7 ps of wire over
291 um for 114 um of distance (a detour of 2.6); the capture clocks of the
slices lead the collectors' launch clocks by 38 to 50 ps on these paths, as
in the closed design. In the closed design these ends met with little to
spare (the slices' 660 ``slot_load`` and ``slot_bank`` pins by 17.3 ps at
least, the collectors' registers by 7.6 ps, timed on run 11's database),
and the change puts logic and a fan-out to every slot's select onto their
paths, so the remaining miss is of the size of that logic and its wire.
``make skew-bound`` on run 17 gives -38.2 ps with the SRAM clocks held and
-24.3 ps with them free (5 ps of hold kept), so clock delays alone still
cannot close it. Hold at FF has 0.8 ps left in sign-off where run 15 had
8.6 ps: the rebuilt logic is faster, and joining taps adds pins to nets
of the closed design.

The release run of run 15's database (``signoff run --release`` in a
clean checkout of a9fa8c0 with the record of run 16) was stopped when run
17 replaced that database, with 26 checks reported: 23 passed, two had
nothing to judge, and slack failed, since ``--release`` takes no pending
row.

9.1 Whole sign-off run (run 17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run was made on the database of run 17, in ``signoff run
signoff/malmesbury_oc-eco.toml -j 6 --record`` at c8b93f7. It took 2 h 56
min, most of it in the clock check's port audit, and wrote the ECO's 21
figures to ``runs/signoff.csv``. Its verdict lines are below.

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, bench, equiv,
         coverage, frozen, lvs, rtl, macros, crossings, parasitics,
         electrical, corners, power (233.06 mW), routing, ir (2.39% VDD,
         2.18% VSS), gatesim (24 of 24), mutants, drc, exceptions,
         constrained, clocks, sdc, goals (10 of 10)
   OPEN  slack: setup/func/SS -42.8 ps, 534 of 38,712 endpoints miss, by
         4.593 ns in all, g_bank[1].u_wb_queue.entry_state[1] to
         g_slice[0].u_slice.g_collector[4].g_slot[1].slot_load; hold at FF
         +0.8 ps
   N/A   rebuilt, antenna, levels, faults, record (figures written)
   SIGNOFF OPEN malmesbury_oc-eco (not signed off): 28 passed; open: slack

9.2 Trial: outputs that missed asked for earlier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rebuild times no wires, so a uniform margin either asks too little of
the outputs whose loads lie far away or, at 100 ps, too much of all of
them. A trial therefore took the setup slack of each rebuilt output in run
17's own layout (``make eco-rebuild-slack``, which runs
``flow/scripts/eco_output_slack.tcl``: 156 of the 452 outputs missed) and
asked each
output that missed to come that much earlier as well, in a second ``make
eco`` from the closed database (``ECO_REBUILD_SLACK``, in
``build/eco-r6``). The table compares it with run 17.

========================== ================== ==================
Figure                     Run 17             Trial
========================== ================== ==================
setup at SS (flow)         -53.3 ps           -46.2 ps
hold at FF (flow)          +0.4 ps            +8.1 ps
setup at SS (sign-off,     -42.8 ps, 534      -35.1 ps, 1,214
``--only slack``)          ends, 4.6 ns in    ends, 12.0 ns in
                           all                all
hold at FF (sign-off)      +0.8 ps            +7.2 ps
cells added                3,425              3,522
cells moved                847                1,212
nets rerouted              10,764             12,680 (goal
                                              12,000)
========================== ================== ==================

The trial's worst end is 7.7 ps better and it keeps more hold margin, but
more than twice the ends miss, and it reroutes more nets than the ECO's
goal allows, so it was not taken. The option and the target stay, off by
default, for a later attempt that bounds the rerouting.

9.3 Where run 17 misses
~~~~~~~~~~~~~~~~~~~~~~~

The table below groups the 534 failing setup ends of run 17's whole
sign-off run (functional mode at SS, from the endpoint list that the run
wrote under ``timing/func/SS``) by register, with indices left out.

==== ========= ========== =================================================
Ends Worst     Total      Register or macro
==== ========= ========== =================================================
96   -42.8 ps  -1,255 ps  slices' ``slot_load``
18   -31.6 ps  -262 ps    ``u_dispatch.fpd_ctl``
16   -28.7 ps  -168 ps    collectors' ``bus_age`` (new)
89   -25.4 ps  -810 ps    SRAM address (85) and write data (4) pins, 26 macros
136  -23.8 ps  -1,000 ps  slices' ``slot_bank``
12   -17.3 ps  -75 ps     collectors' ``expected_age`` (new)
53   -14.6 ps  -456 ps    ``u_issue.tail_op``
28   -13.2 ps  -108 ps    slices' ``sfd_data``
14   -11.7 ps  -91 ps     ``u_issue.head_op``
==== ========= ========== =================================================

The other 72 ends miss by 16.5 ps or less. Two paths were timed in the
layout tool on run 17's database and on run 11's, each with its sign-off
SPEF at SS:

- ``u_dispatch.fpd_ctl[1]`` has +40.0 ps in the closed design and -31.9 ps
  in the ECO, on a path with no cell of the change. The ECO's setup repair
  put two buffers (``rebuffer38055`` and ``rebuffer38056``, 43.5 ps) on a
  closed net that the rebuilt logic now reads too (the output of
  ``remap17559``, which also starts the worst ``bus_age`` path), and the
  path to ``fpd_ctl`` runs through both.
- The address pin ``addr_in[2]`` of bank 0's SRAM 6 has +65.8 ps in the
  closed design and -25.6 ps in the ECO. Its last three cells are the same
  in both, but the ECO's repair made them smaller (NOR2x2 to NOR2x1, BUFx6f
  to BUFx3, INVx6 to INVx3; a fourth on the closed path, BUFx6f to BUFx3,
  too): they take 157.2 ps in the ECO against 116.3 ps in the closed
  design. The stage reports 2,649 cells of the closed design resized.

So the miss has three parts. The slices' ``slot_load`` ends carry the
copied capture logic (section 8); even if those paths were given back the
closed design's timing, the ends that the repair of the change took slack
from (``fpd_ctl``, SRAM address pins, ``slot_bank``) and the new
``bus_age`` registers would still miss by up to 31.6 ps. A sixth attempt
would need all three: the early slot state of section 8 for the capture
logic, a repair that leaves the closed design's cells outside the new
cones as they are (no resizing or buffering of nets that met by little in
the closed design), and ``bus_age`` logic that does not load the closed
design's ``slot_bank`` select nets. It was not made.
