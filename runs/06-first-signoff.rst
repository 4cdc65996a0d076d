.. ===========================================================================
.. 06-first-signoff.rst: first whole sign-off run
.. ===========================================================================

=================================
Run 06: first whole sign-off run
=================================

The whole sign-off command was run once (``signoff run
signoff/malmesbury_oc.toml -j 10``) on the routed design of run 05, built
again at commit 6517c07 with the same result (setup +8.4 ps, hold +5.5 ps
in the flow's report). It covers both modes (``func`` and ``shift``) at SS
and FF with extracted parasitics, power from the steady window of the
four-collector workload run, and static IR drop at SS with the feed points
on the M9 straps on a 50 um grid. The verdict lines are below.

.. code-block:: text

   PASS  lock, size, placement, design, bench, coverage, grid, macros,
         crossings, equiv, rtl, lvs, electrical, parasitics, slack,
         corners, routing, power, mutants, drc
   N/A   rebuilt, frozen, antenna
   FAIL  structure    5 of 6 items passed
         fail unread_input: 10 unread inputs not listed under [[allow]]:
         issue_op[54], issue_op[55], ... and 5 more
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 9.35 % (at most 3), 58.9 mV at u_bank3.u_sram7.u_macro
         fail drop/VSS: 10.847 % (at most 3), 68.3 mV at u_bank2.u_sram5.u_macro
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=hazards: fails from seed3: R5: the older reader
              was not held back long enough to test the order
         fail final/test=hazards: fails from seed1: WR_WAIT 15: the write in
              the second entry of bank 2 was captured 20 cycles after its
              transfer, the first 19

Slack passed 36 of 36 items in both modes. On the same layout the subset
run of run 05 read setup +8.7 ps at SS and hold +4.9 ps at FF. The clocks,
goals, faults and record checks were still running when this record was
written, and their lines are added below once they end.

1 Structure
-----------

``issue_op[63:54]`` are modifier bits that reach neither unit. The
operation format reserves them, the interface now says so, and the
configuration lists them under ``[[allow]]`` with that reason (commit
after 6517c07). The check has not been run again.

2 Gate-level simulation
-----------------------

Both failures were set-up checks of the hazards run, whose conditions came
from random traffic. Random start states and the reseeded random generator
changed them: the R5 reader was held back only 11 cycles, and in the
write-wait case bank 2 had no read request for one cycle, so a write was
granted a cycle early. Commit 129323c builds both cases from fixed sequences
aligned to a clock edge. The two failing runs pass when repeated from their
command files, and so do the hazards run with seeds 1 to 12 and six random
start states in RTL. The whole gate-level check has not been run again.

3 IR drop
---------

The drop is spread over the whole core, not held at one spot. Cells close to
a feed point read 6.9 mV, cells in the band up to 47 mV, and the macro supply
pins up to 59 mV (VDD) and 68 mV (VSS), against the limit of 18.9 mV. The
rails join the M9 straps through stacks of two via columns, the straps are
1.6 um wide at a 10.8 um pitch, M8 runs over the macro rows only, and each
rail is fed at 21 points. One trial with 2.0 um straps at a 7.2 um pitch
(run 07) routed clean with positive slack but raised the drop to 14.6% at the
south macro row, and feeding each bump over a 16 um pad lowered that only to
12.3% and 13.4%. The grid needs a redesign at the macro supply pins and
across the band (more via columns under the straps, M8 over the band), which
is open.

4 Grid trial of run 08
----------------------

Run 08 (commit ff078b0 with ``PDN_RAIL_COLUMNS=4`` and
``PDN_MACRO_COLUMNS=12``) kept the straps and widened the via stacks: four
columns from the rails to M9 and up to twelve from the macro supply pins to
M9. It routed with no violations, setup +5.6 ps at SS and hold +5.3 ps at FF.
Sign-off's power and IR checks on it gave the figures below, so these
settings became the flow's defaults. IR is still open.

=========== ================= =================
Rail        Run 06            Run 08
=========== ================= =================
VDD         9.35% (58.9 mV)   6.90% (43.4 mV)
VSS         10.85% (68.3 mV)  7.94% (50.0 mV)
=========== ================= =================
