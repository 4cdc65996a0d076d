.. ===========================================================================
.. 16-release-1.0.rst: clean-checkout make signoff for release 1.0
.. ===========================================================================

==================================================
Run 16: clean-checkout make signoff (release 1.0)
==================================================

Release 1.0 was built by ``make signoff`` in a fresh clone of commit
a9fa8c0 with an empty build folder, started as ``make signoff
SIGNOFF_ECO_ARGS="--release --record"``. The target rebuilt the closed
design from its RTL to GDS, ran the project's checks, took the ECO on the
rebuilt database, checked it and built its hand-off views, and then started
both whole sign-off runs side by side at six cores each. The builds and
checks took 17 minutes.

1 Builds and project checks
---------------------------

Both builds gave the figures of their runs of record, the closed design
those of run 11 and the ECO those of run 15.

.. code-block:: text

   closed  setup  slow  wns       8.9 ps   tns          0.0 ps   failing      0
           hold   fast  wns       9.5 ps   tns          0.0 ps   failing      0
           cells  94345, hold buffers 12880, clock tree cells 1204
   ECO     cells added 3451, moved 916, nets rerouted 9633, router violations 0
           setup  slow  wns     -64.5 ps   tns     -45889.1 ps   failing   2259
           hold   fast  wns       9.1 ps   tns          0.0 ps   failing      0

The table below gives the project's checks.

============================================ ======================================
Check                                        Result
============================================ ======================================
floorplan, closed design                     0 faults, pass
router violations and slack, closed design   0 faults, pass (setup +8.9, hold +9.5 ps)
read-path headroom, closed design            pass (bank read and gate enables over 90 ps)
SLVT share                                   11.4% of the synthesized cells, pass
unknown control outputs after reset          pass (148 samples)
equivalence, routed to placed netlist        equivalent
equivalence, synthesized and placed to RTL   equivalent
scan flush, closed design                    16 chains, 1,306 shift cycles, pass
ECO DEF comparison                           0 differences (4,359 pins, 32 macros,
                                             242,353 supply shapes)
ECO equivalence to the patched synthesis     equivalent
read-path headroom, ECO                      fail: gate enables 34.0 ps, 56.0 ps short
                                             of 90 ps (listed as open)
scan flush, ECO                              16 chains, 1,318 shift cycles, pass
hand-off views of the ECO, read back         0 faults, pass
============================================ ======================================

2 Closed design
---------------

The closed design's run, ``signoff run signoff/malmesbury_oc.toml -j 6
--release``, took 2 h 54 min and gave the verdict lines below.

.. code-block:: text

   PASS  lock (2 of 2), size, structure, design, placement, grid,
         crossings, equiv, bench, lvs, coverage, rtl, macros, electrical,
         parasitics, slack (36 of 36), corners, power, routing, ir, gatesim
         (24 of 24), drc, mutants (survivor 14 only)
   PASS  clocks (16 of 16, 10,442 s), exceptions, constrained, sdc, goals
         (7 of 7), record (23 of 23, within 2% of runs/signoff.csv)
   N/A   rebuilt, frozen, antenna, levels, faults
   SIGNOFF PASS malmesbury_oc: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

The table below gives its main figures, which equal those of the release
run of the closed design alone (run 14). Static IR drop was 2.39% on VDD
and 2.18% on VSS.

=========================== =========== ===========
Figure                      Run 14      Run 16
=========================== =========== ===========
setup slack, SS             +10.3 ps    +10.3 ps
hold slack, FF              +9.2 ps     +9.2 ps
power, workload window      231.14 mW   231.14 mW
timed endpoints             82,060      82,060
FMA rate, four collectors   0.774       0.774
FMA rate, two collectors    0.515       0.515
=========================== =========== ===========

3 ECO design
------------

The sign-off command refused the ECO's run at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and cannot
write them. The ECO's run was therefore started again in the same checkout
and build, six minutes later, with ``--record`` alone (``signoff run
signoff/malmesbury_oc-eco.toml -j 6 --record``).

It took 2 h 46 min and gave the verdict lines below.

.. code-block:: text

   PASS  lock, size, placement, design, structure, frozen, rtl, bench,
         equiv, coverage, lvs, crossings, grid, macros, electrical,
         parasitics, corners, routing, power (232.73 mW), ir (2.39% VDD,
         2.18% VSS), gatesim (24 of 24), drc, mutants (survivor 14 only),
         clocks (16 of 16, 9,958 s), exceptions, constrained, sdc, goals
         (10 of 10)
   OPEN  slack: setup/func/SS -54.3 ps, 1,569 of 38,712 endpoints miss,
         g_collector[0].u_collector.source[2] to
         g_collector[4].u_collector.bus_age[11]; hold at FF +8.6 ps
   N/A   antenna, rebuilt, levels, faults, record (21 figures were written
         to runs/signoff.csv, not compared)
   SIGNOFF OPEN malmesbury_oc-eco (not signed off): 28 passed; open: slack

Every figure equals that of run 15's whole run (``runs/13-eco-attempts.rst``,
section 7), since the rebuilt ECO database is the same. The only item left
is the setup miss that ``signoff/pending`` lists, so the verdict is OPEN
rather than the FAIL of run 15, whose record check had no row to compare.
The 21 figures are committed in ``runs/signoff.csv``.

4 Not run
---------

The ECO's release run (``--release``) was not made. It needs the record
that this run wrote to be committed first, and a second whole run would
not have ended before the stop. It would fail on the open setup miss in any
case, since the release bars allow nothing open.

``make signoff`` itself ended with an error, because the ECO's read-path
check failed and the ECO's first run was refused. The figures of this
record come from the logs of that target and of the ECO's second run in
the same checkout.
