.. ===========================================================================
.. 19-eco-sixth-attempt.rst: the write age built for the closed database
.. ===========================================================================

=================================================
Run 19: write-age ECO, sixth attempt
=================================================

The five attempts of run 13 all changed how one netlist, the patched
synthesis of the change, was placed on the closed database. The sixth
changes how the change is built. It starts from a table of the closed
design's slack at every pin that the change reaches (specification, section
10.7) and takes three decisions from it.

1 Design
--------

- **Bus age at the bank.** Each bank's queue registers the age of its
  candidate write (``bus_age``), and each slot reads it through its own
  registered bank select. The 120 per-slot bus age registers of the first
  design, loaded from the next-cycle bank select on the allocation path,
  are gone (run 17's ``bus_age`` ends missed by up to 28.7 ps). The RTL
  function is unchanged: the slot's bank select at the bus cycle is the
  next-cycle select of the cycle before, so both forms hold the same age in
  every cycle after the first.
- **Compare and early waiting term by hand.** ``scripts/eco_hand.py``
  builds, for every slot, the bank select of the bus age, the 4-bit compare,
  the block term and the early waiting term from registers alone (20 cells
  a slot), puts the block term into each slice's clock-gate enable (a NOR2
  in place of the inverter after the slot load register), and moves the
  waiting input of the closed capture decision (16 pins) to the early
  term. The capture gates and everything after them stay as they were. The
  read request keeps the waiting register, with which the early term agrees
  whenever the slot is not loading. ``scripts/eco_patch.py --pre-edits``
  takes these edits first, so the comparison and the cones start from them:
  the 120 clock-gate enables and the slot loads then need nothing copied.
- **The rest from the patched synthesis.** The queues' counts and entry
  ages, the newest-match select into the expected ages, and the new next
  states of ``waiting``, ``loaded`` and ``ready`` are copied and rebuilt for
  the closed design's times as in run 17, and the allocation without the
  issue-side hold is taken by rewiring its shared select nets.

The change was reviewed again from the documents alone (design review,
section 5) and its testbench gained cases (i) and (j) for the review's
corners. The patched RTL passes the whole bench, the age run with seeds 2,
3 and 7 and from random start states, and in the second simulator. Sign-off's
mutant and coverage checks of the patched RTL (``signoff run --only
mutants,coverage``) pass, with only mutant 14 of the closed design alive
(argued unobservable in the netlist checks document). The writeback
ordering models find no error on the ECO revision (pipeline model 487,006
states, messages model 130,170).

2 What the search still does
----------------------------

With the hand edits, 120 of the 1,377 listed register pins already equal
the patched synthesis. The rewiring search settles 1,299 of the rest (163
nets), the solver proves them, and only ``modifier[5]`` of collector 4 goes
back to copying, as in every attempt.

The search still rewires one net behind each slot's capture gate: the
allocation term of each slot's load, which the hold removal changes, is
merged in the closed gates with other terms, so the search takes the gate's
output and copies the patched form of the load behind it (four gates,
about 65 ps more than the closed design's path on slot 1 of collector 3).
A trial that barred every net behind the capture gates from the search
left 11 of the 15 slots unsettled, and their whole slot load cones copied
(398 cells), so it was not laid out. For slot 0 of collector 0, whose gate
takes "not allocating" from a term with other conditions,
``eco/hand_fixes.txt`` drives that input from the complement of the
collector's allocate net, and the solver then proves it; the other
structures were not taken by hand.

3 Layout trials
---------------

Every trial ran the ECO stage alone on the edits of ``make eco`` (7
threads, flow timing at SS after the routed repair). The stage now lets
repair work only on new cells and nets (``ECO_REPAIR_NEW_ONLY``), with
every other cell held at its size.

==== =================================================== ===========
Run  Setting                                             Setup
==== =================================================== ===========
17   run 17 (the record before)                          -53.3 ps
t4   nets driven by new cells repaired, taps of up to 4  -78.6 ps
     new loads joined to their nets
t8   as t4, taps of up to 8 joined                       -108.4 ps
t9   as t4, every new load on a tap                      -117.8 ps
t12  as t9, taps kept at their drivers, closed buffers   -82.5 ps
     behind new drivers repaired
t7   nets with any new pin repaired, closed cells        -51.1 ps
     resized too, taps of up to 8 joined
t14  nets with any new pin repaired, closed loads moved  -125.6 ps
     back after each repair                              (round 4)
t18  nets with any new pin repaired, taps kept, closed   -48.3 ps
     buffers behind new drivers repaired
t21  as t17, closed cells fixed while repair places its  -71.2 ps
     buffers
t22  as t17, slot enable and block gates NOR2x2, AND4x2  -47.1 ps
t23  as t17, new registers SDFHx2 in SLVT                -54.9 ps
t24  as t17, up to four new registers joined to a        -77.7 ps
     clock leaf directly (two before)
t17  nets with any new pin repaired, taps of up to 8     -45.0 ps
     joined (chosen)
==== =================================================== ===========

Holding every closed net stopped repair from buffering the long nets to
the new loads: a closed NAND2xp33 with a tap moved away by the spread
reached 168 ps of slew, and the route lost 60 to 80 ps against the first
round's estimate that repair could not win back. Repairing nets with any
new pin lets repair put buffers on closed nets that new cells read, which
also stand in front of their closed loads: in t17 the path to
``u_dispatch.fpd_ctl[20]`` runs through two such buffers and misses by
31.6 ps (+28.0 ps in the closed design). Moving those loads back after
each repair (t14) made repair undo and redo the same work and did not
converge. Repair also places its buffers with the legalizer, which shifts
closed cells by one to five sites (647 in t17, none resized). Fixing the
closed cells while it runs (t21) kept every one in place but cost 26 ps,
since repair could then only put its buffers where room was free.

4 Result
--------

``make eco`` at d4f1bd2 (8 threads) gives the ECO database of run 19, the
settings of t17. Its stage report:

.. code-block:: text

   eco_hand: 76 registers, 421 cells, 16 capture pins moved to the early waiting net,
             25 read-request pins kept, 120 clock-gate enables, 2 pins fixed
   eco_patch: 163 nets rewired, 1009 of 1011 rewired registers and 290 of 366 others settled
   eco_patch: copied logic rebuilt for its times: 1138 cells to 1382
   cells added        2986 (132 registers, 48 taps, 47 tree buffers, 15 clock leaf buffers, 0 hold cells)
   cells removed      1071 (1074 swept after the edits)
   cells moved        695
   cells resized      0
   nets rerouted      7136 over all rounds (2986 new)
   router violations  0
   slack routed repair    setup slow    -45.0 ps   hold fast      1.6 ps

``signoff run signoff/malmesbury_oc-eco.toml --only slack`` on that
database (its own output folder) gives:

.. code-block:: text

   OPEN  slack  fail setup/func/SS: -0.029561 ns, u_wb_ports.skid_wait[2]$_DFFE_PP_/QN to
         g_collector[2].u_collector.modifier[4]$_DFFE_PP_/D; 821 of 38624 endpoints miss,
         by 8.773 ns in all
   figures: period_ns=0.6779 setup_slack_ns=-0.029561 hold_slack_ns=0.000464

The DEF comparison (0 differences over 4,359 pins, 32 macros and 242,353
supply shapes), ``make equiv-eco`` (equivalent to the patched synthesis,
register by register), the scan flush of all 16 chains, the floorplan check
(control column 58.6%) and the hand-off check (0 faults) pass on it.
``make check-read-path`` fails on the gate enables: the bank read keeps
104.0 ps, but the compare reaches one slot clock-gate enable 5.0 ps late.
That path starts at a bank's ``bus_age`` register, whose clock comes 40 ps
after the collectors' and which drives twelve compare gates, and ends at a
NOR2x1 in slice 1 behind two buffers of the block signal. Stronger gates
there (t22) made the gate enables worse, at -14.1 ps.

The table compares run 19 with run 17.

=========================== ================== ==================
Figure                      Run 17             Run 19
=========================== ================== ==================
setup at SS (flow)          -53.3 ps           -45.0 ps
hold at FF (flow)           +0.4 ps            +1.6 ps
setup at SS (sign-off)      -42.8 ps, 534      -29.6 ps, 821
                            ends, 4.593 ns     ends, 8.773 ns
hold at FF (sign-off)       +0.8 ps            +0.5 ps
bank read                   103.5 ps           104.0 ps
gate enables                32.4 ps            -5.0 ps
cells added                 3,425              2,986
closed cells resized        2,649              0
closed cells moved          847                695
nets rerouted               10,764             7,136
registers added             176                132
router violations           0                  0
=========================== ================== ==================

The sign-off miss of run 19, grouped by register (functional mode at SS,
the endpoint list that the run wrote):

==== ========= ========== =================================================
Ends Worst     Total      Register or macro
==== ========= ========== =================================================
48   -29.6 ps  -569 ps    collectors' ``modifier``
333  -29.5 ps  -3,712 ps  slices' ``slot_bank``
100  -28.8 ps  -1,248 ps  slices' ``slot_load``
54   -27.8 ps  -1,026 ps  ``u_issue.tail_op``
45   -27.4 ps  -475 ps    collectors' ``source``
43   -25.7 ps  -279 ps    slices' ``fpd_data``
13   -19.8 ps  -123 ps    ``u_dispatch.fpd_ctl``
47   -17.2 ps  -211 ps    slices' ``sfd_data``
28   -16.8 ps  -153 ps    SRAM address and write data pins
==== ========= ========== =================================================

The other 110 ends miss by 19.0 ps or less. Against run 17, the worst miss
is 13.2 ps smaller, the ``bus_age`` ends are gone, and the slot loads,
``fpd_ctl`` and the SRAM pins lose less, but more ends on the allocation
paths miss (``slot_bank``, ``tail_op``), because the closed cells there are
no longer resized for the copied logic.

5 Open
------

Setup at SS still misses, by 29.6 ps in sign-off, so the ECO design is not
signed off, and the ECO's row in ``signoff/pending`` gives that figure. Of
the candidates that the design table named, two were built (the bus age at
the bank, the early waiting term by hand) and one was not: the allocation
without the hold is still taken by rewiring and copied logic, and it now
sets the miss. The closed capture gates merge the allocation term of each
slot's load with other terms, so the rewiring still puts copied logic behind
them (slot loads at -28.8 ps). Building the allocation by hand, with a
term for "allocating" that the closed gates take in place of their own, is
what a seventh attempt would need; it was not made.

Not done in this run: the whole sign-off run of the ECO (only the slack
check ran, so ``runs/signoff.csv`` still holds run 17's ECO figures), and
release 1.1. The read-path check of the ECO database fails on the gate
enables (-5.0 ps) and stands in ``signoff/pending``. The repair of nets that
new cells read put buffers in front of closed loads too (``fpd_ctl``), and
the legalizer shifted 695 closed cells, so the change is not fully kept off
the closed paths.
