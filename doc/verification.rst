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
document's terms in the run list (``tests/bench_runs.txt``). Sign-off runs
them in Verilator, with coverage and mutants, and the results at commit
17c2ccd are listed below.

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

The hazards run also fails its own set-up check for case R5 with
``+seed=6``, which is not one of the listed runs: the older reader is not
held back long enough for the case to mean anything. The unchanged bench
fails the same way. The case needs a set-up that does not depend on the
seed, and this is open.
