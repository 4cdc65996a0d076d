.. ===========================================================================
.. 11-book-and-closure.rst: due-return book, timing closure
.. ===========================================================================

===============================================
Run 11: due-return book and timing closure
===============================================

Run 11 is the closed design: the RTL frozen again at 79b2b3e with the book
of due FP returns, the grid of run 10 and the clock-gate and fix-stage
changes of commit f90d7d5, built by ``make final`` at commit 1142c9e. Its
whole sign-off run is recorded in ``12-second-signoff.rst``.

1 Peak rate with one destination bank
-------------------------------------

The bench's peak run measured 0.286 dispatches a cycle with every
destination in one bank, against the requirements' peak of one, because an
entry was held from dispatch until its write was granted. Dispatch now
enters its result in a book of due returns, the result takes an entry in
the cycle it arrives, and a bank writes ahead of reads in the cycle before a
due result would find both entries holding data (specification, section
3). The figures below are from the bench in Verilator, as sign-off runs it.

=============================== ============ ============ ==========
Figure                          2ac69ef      79b2b3e      Goal
=============================== ============ ============ ==========
single_bank_dest_rate           0.286        1.000        0.99
peak_rate                       1.000        1.000        0.99
fma_rate                        0.633        0.774        0.6
fma_rate_two                    0.470        0.515        0.4
issue_to_dispatch_cycles        5            5            5
writeback_to_capture_cycles     3            3            4
=============================== ============ ============ ==========

Synthesis gave 64,999 cells against 63,377 (+104 registers for the book,
the read-wait counters and ``READ_WAIT``). The outline is unchanged.

2 Timing
--------

The new RTL on run 08's grid (run 09) missed setup by 6.1 ps at SS, and the
bank read had 78.3 ps against the 90 ps that the late change needs
(specification, section 7.1).

.. code-block:: text

   340.00  610.27 ^ input external delay            sfd_ready
           748.43 ^ g_slice[0].u_slice.u_sfd_gate.u_icg_copy1/ENA (ICGx2_ASAP7_75t_R)
   153.56  831.46   clock network delay (propagated)
   -69.14  742.32   library setup time
                   -6.11   slack (VIOLATED)

The SFU dispatch clock gates sat a subtree's depth ahead of their
registers, so their clock arrived 117 ps before the mean arrival that the
port budget counts from, and the path from ``sfd_ready`` was already all
SLVT. Clock gates are now LVT (enable setup 65 to 50 ps), and a gate with
under 20 ps of enable slack after the tree is moved behind the buffer it
drives. The bank read ran through RVT AND-OR gates (an ``AO222x2`` of
113 ps alone); the fix stage after routing swaps RVT cells on paths to the
slot data registers and gate enables below 100 ps for their LVT twins.

================================ ============ ============ ============
Figure                           Run 09       Run 10       Run 11
================================ ============ ============ ============
Grid                             run 08       M8 lines     M8 lines
Setup at SS, final               -6.1 ps      -1.3 ps      +8.9 ps
Setup at SS, clock tree stage    -45.1 ps     not kept     -17.5 ps
Hold at FF, final                +4.9 ps      +6.0 ps      +9.5 ps
Hold buffers                     11,145       not kept     12,880
Bank read (90 ps needed)         78.3 ps      not kept     104.0 ps
Slot gate enables (90 ps)        211.2 ps     not kept     220.4 ps
Capture decision (reported)      14.5 ps      not kept     25.0 ps
Global-route overflow            0            0            0
Router violations                0            0            0
Utilization (routed)             64.5%        64%          64.7%
SLVT share, final netlist        11.8%        not kept     7.9%
================================ ============ ============ ============

The fix stage swapped 699 cells on the read path (65.9 to 100.5 ps) and 5
on the slowest paths, then hold repair rerouted 3,649 nets with no router
violation. The SLVT share is measured by ``scripts/slvt_share.py`` on the
final netlist (7,215 of 91,874 cells). Global routing left 38 gcell edges
over their adjusted capacity, each with free tracks.

3 Not done
----------

The hold-buffer count rose with the new grid (12,880 against 9,769 on run
08's grid with the same fixes); its cause was not followed up. Run 10's DRC
was stopped by hand after 77 of 123 windows, so the grid's first full DRC
run is the sign-off run of record 12.
