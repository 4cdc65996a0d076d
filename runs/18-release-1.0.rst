.. ===========================================================================
.. 18-release-1.0.rst: clean-checkout make signoff of 3709c39, both designs
.. ===========================================================================

=============================================================
Run 18: clean-checkout make signoff with the ECO of run 17
=============================================================

Run 16 released the closed design with the ECO database of run 15. Run 17
replaced that database, so ``make signoff`` was run again, in a fresh clone
of commit 3709c39 with an empty build folder and the target's default
arguments (``--release`` for both designs). The target rebuilt the closed
design from its RTL to GDS, ran the project's checks, took the ECO on the
rebuilt database, checked it and built its hand-off views, and then started
both whole sign-off runs side by side at six cores each. The builds and
checks took 18 minutes.

1 Builds and project checks
---------------------------

Both rebuilt DEFs equal those of the runs of record byte for byte (the
closed design's run 11, the ECO's run 17), so every layout figure of those
runs stands.

.. code-block:: text

   closed  setup  slow  wns       8.9 ps   tns          0.0 ps   failing      0
           hold   fast  wns       9.5 ps   tns          0.0 ps   failing      0
           cells  94345, hold buffers 12880, clock tree cells 1204
   ECO     cells added 3425, moved 847, resized 2649, nets rerouted 10764,
           router violations 0
           setup slow -53.3 ps, hold fast +0.4 ps (flow)

============================================ ======================================
Check                                        Result
============================================ ======================================
floorplan, closed design                     0 faults, pass
router violations and slack, closed design   0 faults, pass (setup +8.9, hold +9.5 ps)
read-path headroom, closed design            pass (bank read 104.0, gate enables
                                             220.4 ps, over 90 ps)
SLVT share                                   11.4% of the synthesized cells, pass
unknown control outputs after reset          pass
equivalence, routed to placed netlist        equivalent
equivalence, synthesized and placed to RTL   equivalent
scan flush, closed design                    16 chains, 1,306 shift cycles, pass
ECO floorplan                                0 faults, pass
ECO DEF comparison                           0 differences (4,359 pins, 32 macros,
                                             242,353 supply shapes)
ECO equivalence to the patched synthesis     equivalent
read-path headroom, ECO                      fail: gate enables 32.4 ps, 57.6 ps short
                                             of 90 ps (listed as open)
scan flush, ECO                              16 chains, 1,318 shift cycles, pass
hand-off views of the ECO, read back         0 faults, pass
============================================ ======================================

2 Closed design
---------------

``signoff run signoff/malmesbury_oc.toml -j 6 --release`` took 2 h 49 min
and gave the verdict lines below.

.. code-block:: text

   PASS  lock (2 of 2), size, design, structure, placement, crossings,
         grid, equiv, lvs, rtl, macros, coverage, bench, electrical,
         parasitics, slack (36 of 36), corners, power, routing, ir,
         gatesim (24 of 24), drc, mutants (survivor 14 only)
   PASS  constrained, clocks (16 of 16, 10,149 s), exceptions, sdc, goals
         (7 of 7), record (23 of 23)
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF PASS malmesbury_oc: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Its figures equal those of runs 12, 14 and 16: setup +10.3 ps at SS, hold
+9.2 ps at FF, 231.14 mW, 82,060 timed endpoints, FMA rates 0.774 and
0.515, peak and single-bank rates 1.000.

3 ECO design
------------

The ECO's run, started by the target beside the closed design's, was
killed by the kernel's out-of-memory killer six minutes in, after 10 checks
had passed: a CI run had been started on the same machine beside the two
whole runs. The target waits for both runs and does not start one again,
so the ECO's run was started again by hand in the same checkout and build,
with the same command (``signoff run signoff/malmesbury_oc-eco.toml -j 6
--release``), about an hour later, with only the closed design's run beside it.

It took 2 h 34 min and gave the verdict lines below.

.. code-block:: text

   PASS  lock, placement, size, structure, design, equiv, bench, coverage,
         frozen, rtl, lvs, crossings, grid, parasitics, electrical,
         corners, macros, power (233.06 mW), ir, routing, gatesim (24 of
         24), drc, mutants (survivor 14 only), clocks (16 of 16, 9,219 s),
         constrained, exceptions, sdc, goals (10 of 10), record (23 of 23)
   FAIL  slack: setup/func/SS -42.8 ps, g_bank[1].u_wb_queue.entry_state[1]
         to g_slice[0].u_slice.g_collector[4].g_slot[1].slot_load; 534 of
         38,712 endpoints miss, by 4.593 ns in all (listed as open in
         signoff/pending)
   N/A   rebuilt, antenna, levels, faults
   SIGNOFF FAIL malmesbury_oc-eco (not signed off): 29 passed; failed:
         slack; not applicable: antenna, rebuilt, levels, faults

Every figure equals that of run 17's whole run (setup -42.8 ps, hold
+0.8 ps, 233.06 mW, 82,764 timed endpoints), and the record check found
all 23 figures within 2% of ``runs/signoff.csv``. Slack is the only check
that failed; under ``--release`` the pending row does not turn it into an
open item.

``make signoff`` itself ended with an error, as in run 16, because the
ECO's read-path check failed and its first run had been killed. The figures
of this record come from the target's log and the two sign-off logs.

4 Not signed off
----------------

The ECO design is not signed off. Its release run fails on the setup miss
that ``signoff/pending`` lists, since ``--release`` takes no pending row;
``make check-read-path`` fails on its gate enables. Both are the best
figures after five attempts (``runs/13-eco-attempts.rst``, sections 8 and
9; section 9.3 gives where the miss lies). The hand-off views are built
from this database as the best routed one.
