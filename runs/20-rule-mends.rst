.. ===========================================================================
.. 20-rule-mends.rst: five-cut supply stacks and line-end spaces mended
.. ===========================================================================

=====================================================
Run 20: metal that broke the kit's rules, mended
=====================================================

The layout of commit 4642fcf passed sign-off's drc check, which runs the
flow's KLayout deck on 123 of the die's 612 windows of 10 um. Two kinds of
fault lay outside what that check saw. Run 20 is the closed design rebuilt
with a new stage that mends them, and its whole sign-off run with
``--record``; run 21 is the ECO on that database.

1 Faults
--------

- **M5.W.3 at five-cut supply stacks.** The macro grid joins each macro's
  M4 supply bars to the M9 straps by stacks of up to six cuts at a pitch of
  0.114 um (``PDN_MACRO_COLUMNS``). Where a strap covers only the east end
  of a bar, about 0.56 um, the generator fits five cuts, and the stack's M5
  is 0.024 + 4 x 0.114 = 0.480 um across, an even multiple of the minimum
  width of 24 nm, which rule M5.W.3 bars. That happens at one strap, over
  ``u_bank0.u_sram6`` and ``u_bank2.u_sram6``: 110 VDD stacks at x = 287.36
  um, 220 markers on the whole die (KLayout, the deck's rule alone, on the
  GDS of 4642fcf). ``signoff run --only drc --seed 7`` draws windows over
  that column and failed on them (22 markers, 815 s); the default draw does
  not reach it.
- **Spaces at short edges on M2 and M3.** The kit's rules ask 25 nm
  between an edge under 36 nm and a longer one (S.2) and 31 nm between two
  edges under 24 nm (S.4-5). The technology LEF gives the router these
  spaces only where a parallel edge stands beside the line end. On the
  layout of 4642fcf, 112 M3 wires ended 20 nm from the M3 pad of a rail
  stack, and 669 pairs of M3 line ends and 10 of M2 stood on neighbouring
  tracks 18 nm across and 20 nm along them, 27 nm corner to corner. The
  deck drops a marker whose edges touch an edge of the lengths that the
  rule excludes, which every pair does at its corners, so it flagged none
  of them. They were measured by the project's new check
  (``make check-line-ends``; *malmesbury_oc netlist checks*, section 8),
  791 faults in all, and the router counts the same places (828 markers)
  once it reads the rules of ``flow/rules/line_ends.lef``.

2 What was tried first
----------------------

The first build took the stacks to four cuts at most in the grid itself
(``PDN_MACRO_COLUMNS`` = 4, M5 of 0.366 um, which also keeps M5 under its
largest width of 0.480 um) and routed with the new rules from the start.
Its layout was clean of both faults (check 0 faults, drc with seed 7
passing, IR 2.49%), but the grid changed M5's capacity, so global routing
and the repair on it took other turns: 15,409 of 94,377 cells moved or
were new against the closed design, flow setup was +6.2 ps, and the ECO on
that database missed setup at SS by 81.0 ps in the flow (45.0 ps in run
19), with the gate enables 46.5 ps late. The ECO's hand-built parts are
fitted to the closed design's names and times, so the closed database was
kept and mended instead.

3 Mend stage
------------

``make mend`` runs between the fix and final stages
(``flow/scripts/route_mend.tcl``; implementation flow, section 9.2). Every
stage before it gives the same database as at 4642fcf. The stage:

.. code-block:: text

   VDD  stacks taken out  110 (287.362, 160.992) (287.362, 160.224) (287.362, 159.456)
   VSS  stacks taken out  0
   stacks taken out  110, 550 vias and 330 landings
   violations before  828
     Corner Spacing on M3                     706
     Corner Spacing on M2                     10
     Lef58SpacingEndOfLine on M3              112
   nets routed again  1429
   violations after   0
   routed again     setup     3.8  tns       0.0  hold    9.5  read path   99.4
   read path        18 cells to L below 100.0 ps
   setup            7 cells to L below 6.0 ps
   after swaps      setup     7.2  tns       0.0  hold    9.5  read path  100.1

The routes that moved took 5.1 ps of setup at SS from the fix stage's
+8.9 ps. As in the fix stage, RVT cells on the read path under 100 ps and
on any path under 6 ps take their LVT twin (25 cells), which gives back
3.4 ps. The bars of the two macros keep the stacks of every other VDD
strap that crosses them.

4 Closed design, run 20
-----------------------

The final stage gives setup at SS of +7.2 ps and hold at FF of +9.5 ps
in the flow, the bank read 103.6 ps and the slot clock-gate enables
221.9 ps (``make check-read-path``, headroom 90 ps), and the SLVT share
of the final netlist stays 7.9% (7,215 of 91,874 cells). The floorplan
check passes and ``make check-line-ends`` finds no fault. A clean clone of
79cc345 rebuilt the same mend report and passed all 18 steps of CI.

The whole sign-off run (``signoff run signoff/malmesbury_oc.toml -j 6
--record``) started at 03:59. These checks had ended when this record was
written:

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, crossings, equiv,
         coverage, rtl, lvs, bench, macros, parasitics, electrical, slack
         (36 of 36 items), corners, routing, power, ir, gatesim (24 of 24),
         drc (3 of 3, default draw, 3,839 s), mutants
   N/A   frozen, rebuilt, antenna

The clocks check and those after it (sdc, constrained, exceptions,
levels, goals, faults, record) had not ended, so the run has no verdict
yet and did not write ``runs/signoff.csv``. Run 22
(``runs/22-mended-signoff.rst``) made the whole runs of this layout and of
its ECO again from a clean checkout. Two separate runs on the
same layout, each with its own output folder, gave:

.. code-block:: text

   signoff run ... --only drc --seed 7
   PASS  drc          3 of 3 items passed, 823 s
           note: the deck ran on 123 of the die's 612 windows; --seed draws others
           note: 72370 markers lie in 16 rules that stock blocks break too, and are not judged
   signoff run ... --only slack
   PASS  slack        36 of 36 items passed, 837 s
   figures: setup_slack_func_SS_ns=0.010392 hold_slack_func_FF_ns=0.009246
            setup_slack_shift_SS_ns=5.3896 hold_slack_shift_FF_ns=0.009246

On the layout of 4642fcf the same drc run had failed on rule M5.W.3 (22
markers at x = 287.36 um, 815 s). Setup and hold in sign-off are within
0.1 ps of run 12's (+10.3 and +9.2 ps).

5 ECO design, run 21
--------------------

``make eco`` at 79cc345 built the ECO on the mended database. Its routes
keep the same line-end spaces: the stage reads the rules again, and nets
of violations that further router calls leave are routed again with the
nets of the cells within one more micrometre of them (two rounds needed
it, 242 and 120 nets). Its stage report:

.. code-block:: text

   cells added        3003 (132 registers, 49 taps, 38 tree buffers, 15 clock leaf buffers, 0 hold cells)
   cells removed      1071 (1074 swept after the edits)
   cells moved        874
   cells resized      0
   nets rerouted      8080 over all rounds (3003 new)
   router violations  0
   slack closed design    setup slow      2.8 ps   hold fast      9.5 ps
   slack routed repair    setup slow    -66.1 ps   hold fast      3.5 ps

Sign-off's slack check (``signoff run signoff/malmesbury_oc-eco.toml
--only slack``) gives:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1439 s
           fail setup/func/SS: -0.050461 ns (at least 0), g_collector[2].u_collector.used[0]$_DFF_P_/QN
                to g_slice[1].u_slice.g_collector[3].g_slot[0].slot_load$_DFF_P_/D;
                1049 of 38624 endpoints miss, by 14.63 ns in all
   figures: period_ns=0.6779 setup_slack_ns=-0.050461 hold_slack_ns=0.003349

Its drc check with ``--seed 7`` passed (0 markers outside the rules that
stock blocks break, 1,027 s), ``make check-line-ends`` found no fault,
``make check-read-path`` gives a bank read of 103.6 ps and the compare at
a slot clock-gate enable 21.4 ps late, and ``make handoff-check`` read the
views back with no fault. The floorplan check passes (column density
58.8%), and the SLVT share of the final netlist is 9.9% (9,246 of 93,806
cells). Against run 19 (sign-off -29.6 ps, 821 ends; flow -45.0 ps; gate
enables -5.0 ps) the ECO misses by 21 ps more. Run 21 differs from run 19
both in the mended closed database and in the spaces that its own routes
keep; the two were not separated.

6 Not covered
-------------

- Sign-off's drc check draws 123 of the die's 612 windows. Its default
  draw (in the whole run) and the draw of ``--seed 7`` were run on the
  closed design, and ``--seed 7`` on the ECO; the other windows were read
  by no run of the deck. ``make check-line-ends`` covers the whole die
  for the spaces at short edges only.
- M5.W.2 (M5 no wider than 0.480 um) is among the rules that sign-off
  leaves unjudged because stock blocks break them. The six-cut macro
  stacks (M5 of 0.594 um) break it, as they did before; the mend stage
  takes out only the five-cut stacks, which break M5.W.3.
- The M4 to M7 tip-to-tip rules (S.3 and S.4) are also left unjudged by
  sign-off, and this run did not measure them.
