.. ===========================================================================
.. verification.rst: netlist checks of malmesbury_oc
.. ===========================================================================

=================================
malmesbury_oc netlist checks
=================================

1 Design
========

The synthesized netlist of ``malmesbury_oc`` holds 17,620 flip-flops
(DFFHQN, output QN only), 218 clock gates and 32 ``fakeram_256x64`` macros.
After the floorplan every flip-flop is an SDFH scan flop, and placement
stitches them into 16 chains by location. Three checks compare these
netlists with the RTL and with the scan and reset rules of *malmesbury_oc
interface*, sections 9 and 10. Each is a make target that passes only when
the tool that runs it exits with 0 and reports a pass, and each has a second
target that feeds it a faulty netlist and passes only when the check
rejects it.

The targets are listed below.

================== ================================ ==================================
Target             Netlist                          Passes when
================== ================================ ==================================
``equiv``          synthesized and placed           both are proved equal to the RTL
``scan-shift``     placed                           every chain shifts its own length
``xcheck``         synthesized                      no control output is unknown
                                                    after the reset
``equiv-bad``      synthesized, one gate changed    the checker proves a difference
``scan-shift-bad`` placed, one chain broken         the broken chain alone is named
``xcheck-bad``     synthesized from RTL with one    the output is named
                   reset taken out
================== ================================ ==================================

The checks read the results of ``make synth`` and ``make place`` and never
start a flow stage. Their own files go to ``build/checks``. They use four
threads (``CHECK_THREADS``). The layout netlist is written from the stage's
database, ``place/3_place.odb`` by default, and ``CHECK_STAGE=final`` takes
``final/6_final.odb`` once the routed block exists. The chain lengths always
come from the stitch report of the placement stage.

2 Equivalence
=============

2.1 Method
----------

The RTL is written out flat as a reference, and the equivalence checker
compares each netlist with it. Scan is held off: ``scan_en`` is a constant 0,
and ``scan_out``, which the RTL ties low while the layout drives it from the
chains, is removed from the reference and from a copy of the netlist. The
inner stages of synthesis are given to the checker as hints. Only a proof
passes, so a run that ends without an answer fails.

The job settings are listed below.

===================== ======================= =================================================
Setting               Value                   Reason
===================== ======================= =================================================
mode                  replace                 every power-up of the netlist acts as one of
                                              the RTL, so no reset sequence is assumed
unknowns of the RTL   free                    the netlist must agree whatever an x of the
                                              RTL holds
clocks                ``clk``, ``ring_clk``   both domains are compared
constants             ``scan_en`` = 0         functional mode only
glitch rule           off                     needed with two clocks
macros                compared at their pins  the 32 macros are black boxes
time budget           3,600 s                 ``EQUIV_WALL_S``
===================== ======================= =================================================

2.2 Not covered
---------------

With the glitch rule off, pulses on clocks and resets and the clock domain
crossings go unchecked here. The crossings check of sign-off covers them.
The scan path itself (SI and SE of the scan flops, ``scan_in`` and
``scan_out``) is not compared, since ``scan_en`` is held low. That path is
covered by the scan shift check. The macros' contents, timing and the 2,471
tap cells, which have no function, are outside the comparison.

3 Scan shift
============

3.1 Method
----------

The placed netlist is simulated in four states with zero delay, from an
unknown start, in shift mode: ``scan_en`` is 1 and both clocks run at
100 MHz in phase. Each of the 16 chains receives its own pseudo-random
pattern (a 16-bit LFSR) on ``scan_in[i]``, which changes at the falling edge,
and ``scan_out[i]`` is sampled at the same edge. The run lasts the longest
chain plus 128 cycles.

A chain passes when, from cycle L on (L being its length), every sample
equals the bit sent L cycles earlier. Every SDFH stage returns its input
through QN, so a chain of odd length delivers the pattern inverted and one
of even length delivers it unchanged. Any unknown sample fails. On a
failure the testbench searches all delays and reports the one at which the
pattern does appear, if any, with its polarity.

The lengths are read from the stitch report. The total must equal the
number of scan flops in the netlist (cells with an SI pin), so a flop left
off every chain stops the check.

3.2 Cell models
---------------

The kit's simulation models cover only the RVT cells, and they are read from
the platform folder as library files. The LVT and SLVT cells of the netlist
get models written from their Liberty functions for each run
(``scripts/cell_models.py``: combinational functions, flip-flops from their
``ff`` groups, latch-based clock gates). The taps, fillers and decaps in LVT
and SLVT have no Liberty view and get empty modules from
``tests/models/physical_cells.v``. The clock gate ``ICGx2_ASAP7_75t_R`` and
the macro are replaced by the behavioural views of the testbench.

3.3 Not covered
---------------

Capture cycles, the functional path through the scan multiplexer and the
shift timing are not simulated. The first is covered by the equivalence
check, the last by the sign-off timing of the shift constraints. The clocks
run in phase, so a skew between the domains is not exercised.

4 X check
=========

4.1 Method
----------

The synthesized netlist starts with every flip-flop, latch and macro word
unknown, and is simulated in four states with zero delay and the cell models
of section 3.2. ``clk`` runs at 0.678 ns and ``ring_clk`` at 5 ns. Both
resets are held low together for 30 ns, the shortest reset that *malmesbury_oc
interface*, section 9.3, allows, and are then released. All other inputs are
held at 0 and ``scan_en`` is low.

The outputs below are checked.

==================== ============================== ================================
Output               At the end of the reset        For 100 ns after the release
==================== ============================== ================================
``issue_ready``      known and low                  known at every falling clk edge
``sfw_ready``        known and low                  known
``fpd_valid``        known and low                  known
``sfd_valid``        known and low                  known
``l1_out_valid``     known and low                  known
``ring_out_valid``   known and low                  known
==================== ============================== ================================

4.2 Not covered
---------------

Only one reset sequence is run, with both resets together and idle inputs.
Data outputs may stay unknown, since data registers have no reset. The
placed netlist is not run here. Its flip-flops are the same registers behind
scan multiplexers, which the equivalence check compares.

5 Faulty inputs
===============

Each check was seen to fail on the faulty netlist below. The faults are
kept in ``tests/cases``.

================== ============================================= =========================================
Target             Fault                                         Result
================== ============================================= =========================================
``equiv-bad``      first ``NAND2x1_ASAP7_75t_R`` of the          not equivalent (exit 1), 16 points
                   synthesized netlist becomes ``NOR2x1``        differ, the changed gate ``_066714_``
                   (``equiv_bad.sed``)                           named as the suspect, 92 s
``scan-shift-bad`` SI of flop 500 of chain 7 moved to the net    chain 7 alone fails: pattern expected
                   of flop 499's SI (``scan_bad.txt``)           inverted after 1171 cycles, seen direct
                                                                 after 1170
``xcheck-bad``     reset of ``sfd_valid`` removed in the RTL,    ``sfd_valid`` unknown at the end of the
                   then synthesized (``xcheck_bad.sed``)         reset and after it
================== ============================================= =========================================

6 Results
=========

The checks were run on the netlists built from the RTL of commit 4ae69f9
(synthesis and placement of 23 December 2026). The run times are wall
times with four threads, and include the preparation of each run (reference,
netlist copy and cell models).

====================== ============================================================ ==========
Check                  Result                                                       Time
====================== ============================================================ ==========
equivalence, synth     equivalent, 2,654 output bits and 1,687 input bits           11 s
equivalence, place     equivalent, 2,471 tap cells dropped                          14 s
scan shift, place      16 chains pass in 1,299 cycles, 17,620 flops                 12 s
X check, synth         pass, 148 samples after the reset, ``issue_ready`` and       8 s
                       ``sfw_ready`` high, the other four low
====================== ============================================================ ==========

The chain lengths were as follows.

================ ============ ========== =================
Chains           Clock        Length     Pattern at output
================ ============ ========== =================
0, 7             ``clk``      1,171      inverted
1 to 6, 8 to 14  ``clk``      1,170      unchanged
15               ``ring_clk`` 68         unchanged
================ ============ ========== =================

7 Testbench, coverage and mutants
=================================

The testbench and its reference model are described in the interface
document's terms in the run list (``tests/bench_runs.txt``). A run may name
several tests separated by commas (``+test=config,fp_error``), which run in
turn, because sign-off takes at most twelve runs. Sign-off runs them in
Verilator, with coverage and mutants, and the results at commit 17c2ccd are
listed below.

=============== ================================================================
Check           Result
=============== ================================================================
bench           12 runs pass, about 6 s of simulation
coverage        99.2% of lines and 98.6% of branches (run at 2ac69ef), no exclusion
mutants         29 of 30 caught over all modules, 20 of 20 in control logic
=============== ================================================================

The one survivor takes the reset out of the conflict event register in
front of the counters. That register follows logic that the first reset
edge clears, so it is 0 from the second edge on, and any reset of the
specified length also clears the counters after it. No test at the ports
can tell the mutant from the design. It is listed here and the design is
left as it is.

The hazards run used to fail its own set-up check for case R5 with
``+seed=6``. Since the case is set up from a fixed sequence (commit 129323c)
it passes with that seed.

7.1 Checks changed by the book of due FP returns
------------------------------------------------

The book of due FP returns (*malmesbury_oc interface*, sections 4.2 and 5.3)
replaced entry reservation at FP dispatch. The reference model books an FP
dispatch in cycle t as a result due with ``fpw_valid`` in cycle t +
``FP_LATENCY``. It expects ``STATUS.fp_return_error`` for a result that is
not due in the bank that ``fpw_reg`` names, which is dropped, for a due
result that does not arrive in its bank, which writes nothing, and for a due
result under another register, which is written under that register. The
checks that assumed reservations were changed as listed below. No check was
dropped.

=============== =========================================== ==================================================
Check           Before                                      Now
=============== =========================================== ==================================================
FP returns      matched to the bank's oldest reservation,   matched to the result due in that cycle, a missing
                at most eight reservations a bank           result is an error, no two results due in a cycle
hazards R2      an op whose bank had no free entry was      three ops writing bank 0 and one writing bank 1,
                passed by a younger one                     back to back, each dispatch 5 cycles after issue
hazards (a)     FP reservations filled bank 0, so the SFU   two SFU writes held by reads (``WR_THRESHOLD`` 3,
and (b)         write of R8 waited in the skid buffer       ``WR_WAIT`` 15) fill it, and (a) also checks that
                                                            R8 stayed in the buffer for more than one cycle
hazards R6      ``STATUS`` only                             the FP op dispatches in 5 cycles beside the SFU
                                                            write, and every result is read back
ring            0x06 checked as an unlisted address         ``READ_WAIT`` checked like ``WR_WAIT``, and its
                                                            reset value wherever the others are checked
config, random  three write-policy registers set            ``READ_WAIT`` set with them
=============== =========================================== ==================================================

The fp_error, resets and R8 cases are unchanged apart from their wording.

7.2 Book run
------------

The ``book`` run holds the directed cases below. Each is a fixed sequence
started from an empty block at a clock edge, so its timing does not depend
on the seed or the start state, and each prints a ``CASE`` line. In the
table, t is the cycle in which ``fpd_valid`` is high for the FP operation of
the case. ``+book_case=`` with a letter runs one case alone.

==== ============================================= ==============================================================
Case Set-up                                        Checked outcome
==== ============================================= ==============================================================
(a)  bank 2 entries hold SFU writes X1 and X2      the readers of X1 and X2 dispatch in t + ``FP_LATENCY`` + 3 of
     under reads in every cycle, two FP results    the first and the second FP op, so the oldest entry is written
     due there                                     in the cycle before each due result, ``STATUS`` is 0 and all
                                                   values read back right
(b)  48 FP results into bank 0 one a cycle, an     issue to dispatch at most ``READ_WAIT`` + ``FP_LATENCY`` + 9
     op reading two registers of bank 0,           cycles (section 7.2.1), and more than uncontended
     ``READ_WAIT`` 1 and 15
(c)  result not due for R in the cycle in which    the reader dispatches 5 cycles after issue with the value
     a reader of R issues, every bank              before the result, ``STATUS`` set
(d)  result for bank 1 under a register of bank    ``STATUS`` set, the due and the named register keep their
     2, and a due result with ``fpw_valid`` low    values, the reference sees the results as not due and missing
(e)  reader issued with its producer's             4 cycles from issue to dispatch, and 5 when the reader issues a
     ``fpw_valid``, every bank                     cycle later
(f)  ``WR_THRESHOLD`` 3, both bank 2 entries       the oldest write is captured the same number of cycles past
     full under reads, ``WR_WAIT`` 6 and 12,       ``WR_WAIT`` in all four rounds, and ``sfw_ready`` stays low
     a third write in the skid buffer or none      until that write is granted
(g)  one bank 2 entry holds data under reads, an   taken in t + 3, ``sfw_ready`` is low in t + 4 and high in t + 5,
     SFU write to bank 2 taken in t + 3 or t + 4   and the oldest entry is written in t + 4. Taken in t + 4,
                                                   ``sfw_ready`` is low in t + 5 and t + 6, and no write is forced
(h)  result returned in t + 4, t + 3 and t + 5     on time it is written and ``STATUS`` is 0, early or late it is
                                                   dropped and flagged and the register keeps its value
(i)  ``rst_n`` falls in t + 1 for the minimum      the result arrives in reset and is ignored, ``STATUS`` is 0 after
     length                                        the release and the register keeps its value
(j)  core clock stopped while a ``STATUS`` read    the read misses events from the same offset on from which the
     or clearing write arrives, error events at    clearing write keeps them (offset 0 in the runs)
     offsets -3 to 10 from the restart
==== ============================================= ==============================================================

7.2.1 Read bound of case (b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With no read pending, each FP result of the stream is written from the port
register in the cycle it arrives. The reader's first read wins in cycle 2,
which leaves both entries holding data, so its second read loses to a write
in every cycle from cycle 3. From cycle 3 + ``READ_WAIT`` FP dispatch to bank
0 is held, and the last result, dispatched in that cycle, is in the port
register ``FP_LATENCY`` + 1 cycles later. One more write wins by threshold
there, the read is granted in the next cycle, and the reader dispatches 3
cycles after the grant, in cycle ``READ_WAIT`` + ``FP_LATENCY`` + 8. The
bound allows one cycle more, for a wait count that is registered. The ops of
the stream ahead of the reader read one register of bank 1 and those after
it none, so that the reader's issue cycle leaves no gap in the FP results,
in which the read would win early.

7.2.2 Not covered
~~~~~~~~~~~~~~~~~

The ports do not show the cycle of an error event or of a ring access, so
case (j) holds only if a read and a write that arrive alike take effect in
the same cycle. The interface does not say whether ``READ_WAIT`` counts every
cycle of the wait or only those in which the bank granted a write. In case
(b) the two are the same. No case checks the ``SFU_WAIT`` hold alone, since
hazards (a) meets it together with the skid-buffer rule.

7.3 Results of the book change
------------------------------

The run list was run on the RTL that implements the book, in the simulator
and in Verilator. All 13 runs pass in both, and the figures are below, with
those of the frozen RTL in the simulator for comparison. The
book run also passes from random start states 1 to 3, from all ones and
all zeros, and with seeds 2, 3 and 7. On the frozen RTL (2ac69ef), cases
(a), (d), (g) and (h) of the book run fail, and with them the ring run
(0x06) and hazards R2. Cases (b), (c), (e), (f), (i) and (j) pass there,
because that RTL already meets them. The sign-off checks ``design`` and
``bench`` pass. Coverage and mutants were not run again, and the bench was
not run on netlists of this RTL, since none had been built.

=========================== ========== ========== ============
Figure                      Simulator  Verilator  Frozen RTL
=========================== ========== ========== ============
``peak_rate``               1.000      1.000      1.000
``single_bank_dest_rate``   1.000      1.000      0.286
``fma_rate``                0.772      0.774      0.633
``fma_rate_two``            0.518      0.515      0.470
issue to FP dispatch        5          5          5
writeback to capture        3          3          3
=========================== ========== ========== ============

8 Spacing at short edges
========================

8.1 Method
----------

The kit's spacing rules on M1, M2 and M3 depend on the lengths of the two
edges that face each other: 18 nm when both are 36 nm or longer (S.1),
27 nm when both are from 24 to under 36 nm (S.3), 31 nm when both are under
24 nm (S.4-5), and 25 nm for every other pair (S.2), such as a line end
facing a longer edge. The flow's KLayout deck, which sign-off's drc check
runs, drops a marker whose two edges touch an edge of the lengths that the
rule excludes. Every pair of facing edges touches the edges beside them at
its corners, so the deck misses most of these spaces, and it flagged none
of the ones below.

``make check-line-ends`` (``scripts/check_line_ends.py``) reads the GDS of
the final stage, merges each layer over the whole die, takes every pair of
facing edges under 31 nm apart (Euclidean distance, whole edges, KLayout's
space check) and holds each pair to the rule of its class. On M1 the kit's
cells break S.2 and S.4-5 themselves (sign-off lists those rules among the
ones that stock blocks break), so there it counts only pairs that the
cells' own M1 does not hold, that is pairs made by M1 of the top level
(wires, vias and grid) outside the cells' M1. The check fails on any pair
under its rule, on a file, layer or top cell that it cannot read, and on a
layer with no shapes. It writes the faults to ``final/line_ends.txt``.
``make check-line-ends-bad`` writes a small GDS with five planted spaces
(``tests/cases/line_ends_bad.py``), one of each kind on M2 and M3 and one
of the top level's M1 beside a cell, and passes only when the check fails
and names each of them; the same GDS holds pairs that meet their rules and
a space inside a cell's M1, which the check does not count.

8.2 Not covered
---------------

The check covers M1 to M3 only. M4 to M7 have no rules of this kind; their
tip-to-tip rules (S.3 and S.4) are among those that sign-off leaves
unjudged because stock blocks break them, and this check does not measure
them either. Edge lengths are those of the merged layer, as the deck takes
them.

8.3 Results
-----------

The check was run on the GDS of three layouts, with the results below, and
``make check-line-ends-bad`` named all five planted faults. A run of the
check takes about 100 s on one thread.

========================== ================================================ ======
Layout                     Spaces under their rule                          Result
========================== ================================================ ======
closed design at 4642fcf   791: M3 S.2 112 (20.0 nm), M3 S.4-5 669 and M2   fail
                           S.4-5 10 (from 27.0 nm)
closed design, run 20      0 (M1: no top-level M1 outside the cells' M1)    pass
ECO design, run 21         0                                                pass
========================== ================================================ ======
