.. ===========================================================================
.. 04-sfd-ready.rst: sfd_ready off the allocation choice
.. ===========================================================================

=============================================
Run 04: sfd_ready off the allocation choice
=============================================

Run 03 placed the RTL of commit c89676e, which holds the dispatch loads off
in the reset's clearing cycle and decodes destination banks at allocation.
Setup at SS came to -19.0 ps (TNS -2.7 ns), and every failing path started
at the ``sfd_ready`` input, whose budget leaves 338 ps:

.. code-block:: text

   -19.02 sfd_ready -> g_collector[3].u_collector.ready
   -16.82 sfd_ready -> g_slice[4].u_slice.g_collector[1].g_slot[0].slot_bank[0]
   -16.78 sfd_ready -> g_slice[5].u_slice.g_collector[1].g_slot[0].slot_bank[0]

The input freed the SFU collector, the free collector went into the
allocation choice, and the choice loaded the replicated slot bank selects
in all eight slices. Commit 2ac69ef offers a collector freed through
``sfd_ready`` to the allocator only in the next cycle. FP dispatch and
dispatch into an empty SFU output register still free the collector at
once. The bench gave the same FMA rates afterwards (0.643 and 0.475).

============================ ============ ============
Figure                       Run 03       Run 04
============================ ============ ============
Synthesized cells            63,758       63,377
Setup WNS at SS              -19.0 ps     +20.6 ps
Setup TNS at SS              -2.70 ns     0
Hold WNS at FF               +1.9 ps      +1.8 ps
============================ ============ ============

The worst paths of run 04 start at the ``issue_valid`` and ``sfw_valid``
inputs and end in the issue and skid registers (+20.6 and +22.4 ps). Slack
is with ideal clocks, before the clock tree. The early sign-off check on
the placed DEF of run 04 passed lock, placement (taps), constrained,
exceptions and sdc in both modes.
