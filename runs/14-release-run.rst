.. ===========================================================================
.. 14-release-run.rst: release sign-off run of the closed design
.. ===========================================================================

==================================================
Run 14: release sign-off run of the closed design
==================================================

The sign-off command was run with ``--release`` on the closed design of
run 11 (RTL 79b2b3e, a checkout of commit 634bc5f, whose frozen RTL, flow
and constraints are those of the build), with ``signoff run
signoff/malmesbury_oc.toml -j 10 --release``. The release bars leave
nothing open, and ``signoff/pending`` held no row for this design. The
verdict lines are below.

.. code-block:: text

   PASS  lock (2 of 2), size, structure, design, bench, placement, coverage,
         equiv, crossings, grid, rtl, mutants, lvs, macros, parasitics,
         electrical, slack (36 of 36), corners, power, gatesim (24 of 24),
         ir, routing, drc
   PASS  clocks (16 of 16, 11,947 s), exceptions, constrained, sdc, goals
         (7 of 7), record (23 of 23, within 2% of runs/signoff.csv)
   N/A   rebuilt (no view listed), frozen (nothing frozen), antenna (the kit
         has no antenna rules), levels (no hardened block), faults (none
         listed)
   SIGNOFF PASS malmesbury_oc: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

The main figures are given below.

=========================== ===========
Figure                      Run 14
=========================== ===========
setup slack, SS             +10.3 ps
hold slack, FF              +9.2 ps
power, workload window      231.14 mW
timed endpoints             82,060
FMA rate, four collectors   0.774
FMA rate, two collectors    0.515
=========================== ===========

The run was made from a checkout of the existing build, not from a clean
``make signoff``, so it is the release run of the closed design alone and
not release 1.0, which also needs the ECO design to pass.
