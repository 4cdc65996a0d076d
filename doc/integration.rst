.. ===========================================================================
.. integration.rst: integration notes of malmesbury_oc for the SM
.. ===========================================================================

==================================
malmesbury_oc integration notes
==================================

1 Design
========

``malmesbury_oc`` is the operand collector and writeback arbiter of one SM
sub-partition, hardened as one flat ASAP7 block with 32 ``fakeram_256x64``
macros. An SM holds four copies. The block takes decoded operations on its
west edge, exchanges operands and results with the FP pipe and the SFU on
its north edge, passes the neighbour sub-partition's load-return bus from
its south edge to its north edge, and sits on the register ring on its east
edge. Ports, formats, ordering rules, registers and resets are specified in
the interface document (*malmesbury_oc interface*), and the views are built
with the parameter values given there (section 1.1).

The block outline is fixed. It and the main figures of the block are listed
below.

===================== ==========================================================
Figure                Value
===================== ==========================================================
Die                   354.672 x 162.270 um, origin at the lower left corner
Core                  352.512 x 160.110 um, 1.08 um inside the die
Long side             north
Signal pins           4,357 on M4 to M7, on all four edges
Supply pins           ``VDD`` and ``VSS``, straps on M9 over the whole height
Blocked layers        M1 to M9 over the whole die
Standard cells        94,099 and 32 macros in the netlists, taps and fillers left out
===================== ==========================================================

The views described here carry the write age of the ECO revision (interface
document, section 11). They are built from the ECO database, which the ECO
stage made at commit c8b93f7 (run 17) on the closed database of run 11 (RTL
79b2b3e, flow at commit 1142c9e) with the patched RTL, and which lies in
``build/malmesbury_oc-eco/final``. The layout figures in these notes were
measured on that database or on its views, except where they are marked as
the closed design's. The change keeps every pin, macro and supply shape of
the closed design (0 differences over 4,359 pins, 32 macros and 242,353
supply shapes), so the outline, pins and grid are those of run 11. The ECO
design misses setup at SS and is not signed off (section 10). These are the
views of release 1.0. The sixth ECO attempt (run 19) has built a new ECO
database with the same pins, whose views read back with no fault, but no
release has been made of it, and these notes do not describe it yet.

2 Ports by edge
===============

2.1 Budgets
-----------

Each budget is the time that the outside of the block takes, counted from
the mean clock arrival at the block's registers (section 3.2). An input may
arrive up to its budget after that clock edge, and an output is valid that
long before the next edge. The minimum delay is 0 on every port, so an input
must hold until the mean arrival and an output changes no earlier than it.
The functional ports keep their functional budgets in shift mode.

The ports, their edges, layers and budgets are listed below. North and south
pins alternate between M5 and M7, and west and east pins between M4 and M6,
so that neighbours on one layer stand two places apart.

====== ========================================== ====== ====== ============ =====================
Edge   Ports                                      Pins   Layers Clock        Budget (ps)
====== ========================================== ====== ====== ============ =====================
north  ``fpd_valid``, ``fpd_ctl``, ``fpd_a``,     1,569  M5, M7 ``clk``      output 270
       ``fpd_b``, ``fpd_c``
north  ``sfd_valid``, ``sfd_ctl``, ``sfd_a``      529    M5, M7 ``clk``      output 270
north  ``sfd_ready``                              1      M5     ``clk``      input 340
north  ``fpw_valid``, ``fpw_reg``, ``fpw_data``   523    M5, M7 ``clk``      input 340
north  ``sfw_valid``, ``sfw_reg``, ``sfw_data``   523    M5, M7 ``clk``      input 340
north  ``sfw_ready``                              1      M7     ``clk``      output 270
north  ``l1_out_valid``, ``l1_out_data``          545    M5, M7 ``clk``      output 300
south  ``l1_in_valid``, ``l1_in_data``            545    M5, M7 ``clk``      input 370
south  ``clk``                                    1      M7                  clock
west   ``issue_valid``, ``issue_op``              65     M4, M6 ``clk``      input 300
west   ``issue_ready``                            1      M6     ``clk``      output 300
west   ``scan_in[14:0]``, ``scan_out[14:0]``      30     M4, M6 ``clk``      270 (func),
                                                                             4,000 (shift)
west   ``scan_in[15]``, ``scan_out[15]``          2      M4, M6 ``ring_clk`` 2,000 (func),
                                                                             4,000 (shift)
west   ``scan_en``                                1      M6                  constant in each mode
west   ``rst_n``                                  1      M4                  asynchronous
east   ``ring_in_valid``, ``ring_in_data``        9      M4, M6 ``ring_clk`` input 2,000
east   ``ring_out_valid``, ``ring_out_data``      9      M4, M6 ``ring_clk`` output 2,000
east   ``ring_clk``                               1      M4                  clock
east   ``ring_rst_n``                             1      M6                  asynchronous
====== ========================================== ====== ====== ============ =====================

The edges hold 3,691 pins (north), 546 (south), 100 (west) and 20 (east),
the same counts in the LEF and in the pin order file. ``issue_op[63:54]``
are reserved and not read, so they have no timing arc.

2.2 Pin placement
-----------------

The data buses follow the eight slices of the block, each 64 bits wide (68
bits of the load-return bus). On the north edge, bit j of every slice bus
stands beside bit j of the others, so a slice's lane wires leave straight
north. The control pins stand over the control column at the centre. The
spans are listed below.

====== ===================================================== ====================
Edge   Pins                                                  Span (um)
====== ===================================================== ====================
north  slice K: bits 64K to 64K+63 of ``fpd_a``, ``fpd_b``,  x 1.644 to 353.040,
       ``fpd_c``, ``sfd_a``, ``fpw_data`` and ``sfw_data``,  452 pins a slice
       and bits 68K to 68K+67 of ``l1_out_data``
north  control and valid pins                                x 167.484 to 187.212
south  slice K: bits 68K to 68K+67 of ``l1_in_data``         x 1.884 to 352.784
south  ``l1_in_valid``, ``clk``                              x 176.316, 178.320
west   issue, scan, ``scan_en`` and ``rst_n``                y 45.420 to 116.816
east   ring pins                                             y 71.628 to 90.640
====== ===================================================== ====================

The pin shapes are 0.024 x 0.084 um on M5, 0.032 x 0.070 um on M7, 0.084 x
0.024 um on M4 and 0.070 x 0.032 um on M6, each touching the die edge.
Within a slice, north pins stand 0.090 um apart on average, and pins on one
layer there at least 0.144 um (M5) and 0.128 um (M7) apart. South pins stand
about 0.60 um apart within a slice, and west and east pins 0.72 and 1.0 um
on average.

The pin order file of the hand-off (section 9) gives every signal pin with
its edge, its order along that edge, its layer and the centre of its shape.
North and south pins are counted from the west end and west and east pins
from the south end, starting at 1.

3 Clocks
========

3.1 Clock pins
--------------

The block has two clocks, asynchronous to each other, and each has its own
tree inside the block.

============ ========================== =========== ========== ================
Clock        Pin                        Functional  Shift      Uncertainty
============ ========================== =========== ========== ================
``clk``      south, M7, x 178.320 um    1.475 GHz   100 MHz    20 ps setup,
                                        (677.9 ps)             8 ps hold
``ring_clk`` east, M4, y 71.628 um      200 MHz     100 MHz    20 ps setup,
                                        (5.0 ns)               8 ps hold
============ ========================== =========== ========== ================

3.2 Insertion delay at the port groups
--------------------------------------

The insertion delay below is the clock arrival at the registers that take
each group's inputs or drive its outputs, from the clock pin. It was measured
on the ECO database (commit c8b93f7) by the layout flow's static timing
analyzer (``flow/scripts/port_latency.tcl``, run by ``make handoff``), with
the extracted parasitics of the hand-off and the functional constraints as
sign-off reads them, one corner per session, and with a ``BUFx4`` driving
each clock pin. The mean is taken over the midpoints of each register's early
and late arrival, and the range runs from the earliest early arrival to the
latest late one, so it holds the 5% derates. Clock gates whose enable comes
from a port are counted apart and are not in the arrivals.

=========================== ========= ===== ====================== ======================
Port group                  Registers Gates SS mean (range), ps    FF mean (range), ps
=========================== ========= ===== ====================== ======================
every ``clk`` register                      279.3                  168.6
issue                       111       0     268.2 (244.3 to 294.2) 164.9 (148.9 to 180.2)
FP dispatch                 1,569     0     286.6 (239.9 to 332.7) 172.3 (142.1 to 202.5)
SFU dispatch                554       16    290.3 (243.9 to 333.3) 174.2 (148.0 to 203.6)
FP writeback                527       16    285.6 (241.6 to 324.7) 172.7 (147.2 to 198.2)
SFU writeback               532       16    289.7 (240.5 to 326.5) 174.6 (146.2 to 199.5)
load return in              545       32    283.9 (251.9 to 324.6) 172.5 (150.9 to 200.3)
load return out             545       0     283.5 (243.1 to 317.9) 172.2 (145.7 to 196.1)
core reset                  1         0     271.1 (250.1 to 292.0) 166.9 (154.6 to 179.1)
scan chains 0 to 14         30        0     290.0 (258.7 to 329.7) 175.7 (156.2 to 199.3)
every ``ring_clk`` register                 100.5                  61.3
ring                        46        0     100.5 (92.6 to 108.6)  61.3 (56.3 to 66.4)
ring reset                  1         0     100.4 (93.0 to 107.8)  61.2 (56.8 to 65.5)
scan chain 15               2         0     100.9 (93.4 to 108.5)  61.8 (57.3 to 66.3)
=========================== ========= ===== ====================== ======================

The change moved the mean ``clk`` arrival by 1.3 ps at SS and 0.7 ps at FF
from the closed design's (278.0 and 167.9 ps) and left ``ring_clk`` as it
was. The ECO figures were not repeated in a separate timing session on the
netlist and parasitics.

Every budget of section 2.1 counts from the mean arrival of all registers of
its clock, so the chip's tree should clock the register at the far end of
each port at that time. Four inputs (``sfd_ready``, ``fpw_valid``,
``sfw_valid`` and ``l1_in_valid``) also enable the clock gates counted in
the table, 16 for each of the first three and 32 for the last. The gates sit
higher in the tree than the registers, and their setup is timed against the
same budgets. The timing models carry the insertion as clock tree path
tables on ``clk`` and ``ring_clk``, indexed by the slew at the clock pin.

4 Resets
========

Both resets are asynchronous, active low, and synchronized inside the block
by two flip-flops into the domain of their clock. The path from each reset
pin to the first stage of its synchronizer is bounded by one period of that
clock and has no hold check, so the chip may drive the pins from any clock.
The rules for release and for a reset of one domain alone are given in the
interface document (section 9).

============== ========= ============ ========================== ==================================
Reset          Pin       Clock        Minimum low time           After release
============== ========= ============ ========================== ==================================
``rst_n``      west, M4  ``clk``      30 ns with both clocks     ``issue_ready`` and ``sfw_ready``
                                      running in functional mode rise within four ``clk`` cycles
``ring_rst_n`` east, M6  ``ring_clk`` 30 ns with both clocks     a request that starts four
                                      running in functional mode ``ring_clk`` cycles later or after
                                                                 is taken
============== ========= ============ ========================== ==================================

The 30 ns are six ``ring_clk`` cycles and 45 ``clk`` cycles. The resets may
be applied alone or together, in any order. In the timing models both
resets have setup and hold arcs to their clocks, because the models leave
out the bounds that end at the synchronizers. The chip must give them the
same exceptions as the block's constraints do.

5 Scan
======

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``ring_clk``, so no chain crosses between clocks and none needs a lockup
latch. To shift, the chip raises ``scan_en``, runs both clocks at 100 MHz
or slower, and changes ``scan_in`` and reads ``scan_out`` within the shift
budgets of section 2.1. Clock gates are open while ``scan_en`` is high. The
project's shift test holds both resets high while shifting.

Every scan flip-flop returns its input through an inverting output, so a
chain of odd length delivers the shifted pattern inverted. The chain lengths
of the ECO database are listed below, 17,900 flip-flops in all. The ECO
stage linked its 176 new registers into chains 0 to 12 and 14 of the closed
design, whose chains held 1,178 flip-flops (chain 0), 1,177 (chains 1 to 14)
and 68 (chain 15). The ECO stage writes the order of every chain to
``build/malmesbury_oc-eco/final/scan_chains.txt``, which replaces the
placement stage's ``place/scan_chains.txt`` for these views and is not
copied into the hand-off folder.

=============== ============ ====== =================
Chains          Clock        Length Pattern at output
=============== ============ ====== =================
0 to 12         ``clk``      1,190  as shifted in
13              ``clk``      1,177  inverted
14              ``clk``      1,185  inverted
15              ``ring_clk`` 68     as shifted in
=============== ============ ====== =================

A flush of every chain through the ECO netlist in the simulator passed with
these lengths, chains 13 and 14 returning the pattern inverted.

``scan_en`` is held at 0 by the functional constraints and at 1 by the shift
constraints, so neither the constraints nor the timing models time it. The
chip must change it only between functional operation and shifting, while
the clocks are stopped. Inside the block it drives a buffer tree to every
scan flip-flop and clock gate, 18,444 pins in all.

6 Power
=======

6.1 Supply pins
---------------

The block has one supply and one ground, with ``VDD`` at 0.63 V at the SS
corner. They are reached only on M9, where the straps of the block's grid
are its pins.

======= ======== ====== ============ ========= ============ ============================
Pin     Use      Layer  Straps       Width     Pitch        Extent
======= ======== ====== ============ ========= ============ ============================
``VDD`` power    M9     58, vertical 2.0 um    6.0 um       x 5.08 to 349.08 um,
                                                            y 1.07 to 161.20 um
``VSS`` ground   M9     59, vertical 2.0 um    6.0 um       x 2.08 to 352.08 um,
                                                            y 1.07 to 161.20 um
======= ======== ====== ============ ========= ============ ============================

``VDD`` and ``VSS`` straps alternate 3.0 um apart. Below them the grid
consists of M8 lines over every rail and every macro supply bar of their own
net, and the M1 and M2 rails of the cell rows, joined to M9 by via stacks.
The netlist with supply pins (section 9) connects both nets to every cell
and macro. The strap counts and extents above are those of the hand-off
LEF.

6.2 Feed and share of the IR drop
---------------------------------

Sign-off analyses the static drop at SS with the power of the four-collector
workload and 1.5 mW for each macro at one access per cycle. Each net is fed
at 21 points, one on its M9 strap nearest each node of a 50 um grid over
the die, which stand in for the chip's bumps. The points are written from
the final DEF by ``scripts/power_sources.py`` into
``signoff/malmesbury_oc.power.toml``. The ECO database gives the same 21
points for each net, since its grid is that of the closed design.

The specification limits the drop to 3% of each rail (18.9 mV at 0.63 V).
The drops of the levels of a hierarchy add, so that limit is shared out
between them. The block takes the whole 3% as its own share, from the feed
points on its M9 straps to its cells and macro pins. It therefore assumes
that the chip delivers the nominal supply at those points, on a grid no
coarser than 50 um, and that the drop of the package, bumps and chip grid
down to them is budgeted by the chip outside the block's 3%. A coarser feed
raises the block's drop, and a chip that cannot keep its own drop outside
that share must give the block a smaller figure and have it analysed again.

The drop measured with this feed in the whole sign-off run of the closed
design (run 12) and in the whole sign-off run of the ECO database (run 17)
is given below.

======= ====================== ==============
Rail    Closed design, run 12  ECO database
======= ====================== ==============
``VDD`` 2.39% (15.0 mV)        2.39% (15.1 mV)
``VSS`` 2.18% (13.7 mV)        2.18% (13.8 mV)
======= ====================== ==============

7 Register ring
===============

The block is one node of the SM's register ring, on ``ring_clk`` (200 MHz),
with its ring pins on the east edge. A byte enters on ``ring_in_valid`` and
``ring_in_data`` and is forwarded on ``ring_out_valid`` and
``ring_out_data`` one ``ring_clk`` cycle later, unless it belongs to a
request that this node takes. The chip joins ``ring_out`` of each node to
``ring_in`` of the next, within the 2.0 ns budgets of section 2.1 at each
end. Frames, node behaviour and the register map are given in the interface
document (sections 7 and 8).

The node number is the parameter ``RING_NODE`` of the RTL and is fixed at 1
in the hardened block, so every copy built from these views answers as node
1. Copies that share one ring need builds with different node numbers.

8 Load-return stations
======================

The neighbour sub-partition's 544-bit load-return bus passes through the
block from south to north in two registered stations. A word on
``l1_in_valid`` and ``l1_in_data`` appears on ``l1_out_valid`` and
``l1_out_data`` exactly two ``clk`` cycles later, and the data outputs hold
the last valid word. The input budget is 370 ps, because the L1 is distant,
and the output budget 300 ps. While the core is in reset, ``l1_out_valid``
is low and ``l1_in_valid`` is ignored.

Bits 68K to 68K+67 enter in slice K on the south edge and leave in the same
slice on the north edge, on the same layer. Bit j of ``l1_out_data`` stands
0.26 to 2.30 um east of bit j of ``l1_in_data``, so the bus runs straight
through the block. The stations are clocked by the core tree and their clock
gates are enabled by ``l1_in_valid`` (section 3.2).

9 Hand-off views
================

``make handoff`` writes the views from a final build folder into
``build/malmesbury_oc/handoff``. ``HANDOFF_SOURCE`` names another final
folder and ``HANDOFF_DIR`` another output folder. The views of the ECO
database were built and checked into ``build/malmesbury_oc-eco/handoff``
by the command below.

.. code-block:: text

   make handoff-check HANDOFF_SOURCE=build/malmesbury_oc-eco/final \
     HANDOFF_DIR=build/malmesbury_oc-eco/handoff

Each view is redone only when its inputs change. ``make handoff-check``
builds the views and reads them back: the LEF, both netlists and every model
against the ports of the RTL top, the LEF pins against the pin order, and
the pin order against the DEF. The files are listed below.

============================== ==============================================================
File                           Contents
============================== ==============================================================
``malmesbury_oc.gds``          the routed layout with the standard cells' geometry
``malmesbury_oc.lef``          abstract: 4,357 signal pins, the ``VDD`` and ``VSS`` straps on
                               M9, and obstructions on every layer from M1 to M9 over the die
``malmesbury_oc.v``            netlist without supply pins, for timing and simulation
``malmesbury_oc_pg.v``         netlist with ``VDD`` and ``VSS`` as ports and on every cell,
                               for LVS
``malmesbury_oc_func_ss.lib``  timing model of the functional mode at SS (0.63 V, 100 C)
``malmesbury_oc_func_ff.lib``  timing model of the functional mode at FF (0.77 V, 0 C)
``malmesbury_oc_shift_ss.lib`` timing model of the shift mode at SS
``malmesbury_oc_shift_ff.lib`` timing model of the shift mode at FF
``malmesbury_oc_ss.spef``      parasitics for SS (maximum RC)
``malmesbury_oc_ff.spef``      parasitics for FF (minimum RC)
``malmesbury_oc_func.sdc``     constraints of the functional mode
``malmesbury_oc_shift.sdc``    constraints of the shift mode
``malmesbury_oc_pins.csv``     pin order: pin, direction, edge, order, layer, x and y in um
``reports/port_latency_*.txt`` insertion delay at the port groups, at SS and FF (section 3.2)
============================== ==============================================================

The kit's ``fakeram_256x64`` has an empty GDS, so the macros' own layout is
not in the block's GDS. Taps and fillers have supply pins only and are left
out of both netlists, which hold the same instances.

Each timing model is written in a session that loads only its corner's
libraries and reads its corner's SPEF, from the mode's constraints without
``set_driving_cell``, since a driving cell on the clock pin would be counted
into every arc. The models carry the 5% derates of the block's constraints
(10% on the macros), and a derate that the chip puts on the block's instance
comes on top. ASAP7 has one set of extraction rules, so the SS and FF
parasitics come from the same extraction.

The constraint files are the block's own. They take the mean clock arrival
from a procedure of the sign-off command (``at_mean_arrival``), which the
chip's flow must provide or replace, and they time the block alone.

The check found no fault in the ECO views. What it read back is listed
below.

================= =============================================================
View              Result
================= =============================================================
RTL top           34 ports, 4,357 bits
pin order         4,357 pins, as many as the signal pins of the DEF
LEF               4,357 signal pins (north 3,691, south 546, west 100, east
                  20), 58 ``VDD`` and 59 ``VSS`` straps on M9, obstructions
                  over the block on M1 to M9
netlists          34 ports and 94,183 cells each, ``VDD`` and ``VSS`` as
                  inout ports of the netlist with supply pins
timing models     all four read back with the same arcs: on ``clk`` 5,320
                  clock-to-output, 1,663 setup and 1,663 hold, on
                  ``ring_clk`` 20, 11 and 11
================= =============================================================

The pin order file and the LEF are the same as those of the closed design,
apart from the LEF's header line.

10 What is not signed off
=========================

The closed design of run 11 passed the whole sign-off run of record (run
12) and the release runs of release 1.0 (runs 16 and 18). The ECO database
misses setup, so neither it nor the views of section 9 are signed off. They
are handed off as the best routed database of the ECO revision. The timing models hold the port arcs only, so the internal
miss does not show in the chip's timing of the block. The state of each
check on the ECO database is listed below.

============================= ============================================== ============
Check                         ECO database (commit c8b93f7, run 17)          State
============================= ============================================== ============
sign-off timing, both modes   functional setup at SS -42.8 ps, 534 of        missed
and every corner              38,712 ends, on the allocation, capture and
                              read-request paths (most of them
                              ``slot_load`` and ``slot_bank`` in the
                              slices, and SRAM address pins); the other
                              modes and corners met
setup at SS, flow             -53.3 ps, total -13,837.1 ps, 1,152 failing    missed
                              endpoints
read-path slack at SS, held   bank read 103.5 ps, age compare 32.4 ps, gate  met
to zero (specification,       enables 32.4 ps; slot capture -53.3 ps,
section 7.1)                  reported only, in the setup miss above
hold at FF                    +0.8 ps in sign-off, +0.4 ps in the flow       met
floorplan check               passed, placement density around the control   met
                              column 58.9%
router violations             0                                              met
pins, macros and grid         0 differences from the closed design           met
netlist equal to the patched  proved                                         met
synthesis
scan flush of every chain     passed in the simulator                        met
hand-off views                read back with no fault (section 9)            met
static IR drop                2.39% VDD, 2.18% VSS (section 6.2)             met
clock, constraint and         passed in the whole sign-off run               met
exception checks
sign-off figure record        written by the ECO's whole run in run 17       met
release run (``--release``)   failed on the setup miss alone (run 18,        missed
                              clean-checkout ``make signoff`` of 3709c39)
============================= ============================================== ============

The flow's setup, hold and read-path figures come from the ECO stage's
final reports, in the functional mode, and the age compare's from ``make
check-read-path`` on the same database. The sign-off figures come from the
whole sign-off run of run 17 (``runs/13-eco-attempts.rst``, section 9.1),
which passed 28 checks and gave SIGNOFF OPEN on the open setup, and
wrote the ECO's figures to ``runs/signoff.csv``. Its release run, in the
clean-checkout ``make signoff`` of run 18 (``runs/18-release-1.0.rst``),
rebuilt the same DEF and failed on that setup miss alone.
