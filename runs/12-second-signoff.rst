.. ===========================================================================
.. 12-second-signoff.rst: whole sign-off run of the closed design
.. ===========================================================================

===============================================
Run 12: whole sign-off run of the closed design
===============================================

The whole sign-off command was run on the layout of run 11 (RTL 79b2b3e,
flow at commit 1142c9e) with ``signoff run signoff/malmesbury_oc.toml -j 10
--record``, which also writes ``runs/signoff.csv``. It covers both modes at
SS and FF with extracted parasitics, power at the four-collector workload
window and static IR drop at SS with one feed point a bump. The verdict
lines are below.

.. code-block:: text

   PASS  lock, size, structure, design, placement, bench, coverage, grid,
         crossings, equiv, rtl, macros, lvs, parasitics, electrical, slack,
         corners, gatesim, mutants, routing, power, drc, ir
   N/A   rebuilt (no view listed), frozen (nothing frozen), antenna (the kit
         has no antenna rules)
   PASS  clocks (16 of 16, 11,040 s), constrained, sdc, exceptions, goals
         (7 of 7)
   N/A   levels (no hardened block), faults (none listed), record (21
         figures written to runs/signoff.csv, not compared)
   SIGNOFF PASS malmesbury_oc: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

The figures that the run of record 06 failed on are given below.

=========================== ========================== ==========================
Check                       Run 06 (6517c07)           Run 12 (79b2b3e, 1142c9e)
=========================== ========================== ==========================
ir, VDD                     9.35% (58.9 mV)            2.39% (15.0 mV)
ir, VSS                     10.85% (68.3 mV)           2.18% (13.7 mV)
gatesim                     22 of 24                   24 of 24
structure                   5 of 6 (unread inputs)     7 of 7
clocks, goals               not finished               16 of 16, 7 of 7
=========================== ========================== ==========================

Notes that the run printed and that bear on the figures: the macro timing
and power views are typical only, so paths through the macros and the
macro power are estimates; the DRC deck ran on 123 of the die's 612
windows, and 74,816 markers lie in 17 rules that stock blocks break too;
mutant 14 (the reset of bank 0's arbiter in the conflict-event logic)
survives, within the bar.

The port audit of the clock check runs once for each of the 4,357 signal
ports in each mode, single-threaded, at about a second a port in its first
pass and two to three seconds an input port in its second, so the clock
check alone took 11,040 s of the run's 3 hours 35 minutes. Each search from
an input visits all 40,822 endpoints whatever the size of its cone, and
nothing in the constraints or the configuration changes the number or the
cost of the searches, so ``patience`` was raised to 4 after this run, since
the functional pass came within about 20 minutes of the limit that
patience 3 gives. The release run (``--release``) was not made.
