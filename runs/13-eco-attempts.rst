.. ===========================================================================
.. 13-eco-attempts.rst: write-age ECO on the closed database
.. ===========================================================================

==============================================
Run 13: write-age ECO on the closed database
==============================================

The write age (specification, section 10) was taken by ``make eco`` on the
closed database of run 11, with ``eco/rtl.patch`` applied to a copy of the
RTL at 79b2b3e. The stage did not route, so there is no ECO design to sign
off. Two attempts were made, each of a different kind.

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

4 Next
------

A third attempt must either reconnect the roots of each collector's
allocation select to a small copied ``go`` cone, proved by the solver, and
list only the registers that still differ, or take the change with the
issue-side hold kept, which leaves the allocation logic as it is but needs
the specification, its review and the patches changed first. Until then
the ECO, its sign-off and its hand-off views are open.
