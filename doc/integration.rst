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

The block outline is fixed. Its figures are listed below.

===================== ==========================================================
Figure                Value
===================== ==========================================================
Die                   354.672 x 162.270 um, origin at the lower left corner
Core                  352.512 x 160.110 um, 1.08 um inside the die
Long side             north
Signal pins           4,357 on M4 to M7, on all four edges
Supply pins           ``VDD`` and ``VSS``, straps on M9 over the whole height
Blocked layers        M1 to M9 over the whole die
===================== ==========================================================

The layout figures in these notes were measured on the routed database of
run 11 (RTL 79b2b3e, flow at commit 1142c9e, ``build/malmesbury_oc/final``),
the closed design before the late change.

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

The edges hold 3,691 pins (north), 546 (south), 100 (west) and 20 (east).
``issue_op[63:54]`` are reserved and not read, so they have no timing arc.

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
North pins stand 0.088 um apart on average, and pins on one layer there at
least 0.144 um (M5) and 0.128 um (M7) apart. South, west and east pins stand
about 0.60, 0.72 and 1.0 um apart.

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
on the routed database by the layout flow's timer
(``flow/scripts/port_latency.tcl``, run by ``make handoff``), with extracted
parasitics and the functional constraints as sign-off reads them, one corner
per session, and with a ``BUFx4`` driving each clock pin. The mean is taken
over the midpoints of each register's early and late arrival, and the range
runs from the earliest early arrival to the latest late one, so it holds the
5% derates. On the layout of run 05 a separate OpenSTA session on the
netlist and SPEF gave the same mean arrivals at SS within 0.1 ps. The FF
figures and the figures of run 11 were not checked that way.

=========================== ========= ====================== ======================
Port group                  Registers SS mean (range), ps    FF mean (range), ps
=========================== ========= ====================== ======================
every ``clk`` register                278.0                  167.9
issue                       111       266.8 (243.5 to 290.8) 164.2 (148.4 to 178.3)
FP dispatch                 1,569     285.6 (239.0 to 331.9) 171.8 (141.6 to 202.0)
SFU dispatch                554       289.1 (240.8 to 332.3) 173.6 (146.7 to 203.1)
FP writeback                527       284.6 (239.8 to 323.8) 172.2 (146.2 to 197.7)
SFU writeback               532       288.7 (239.4 to 325.6) 174.1 (145.6 to 199.0)
load return in              545       282.8 (250.7 to 323.7) 171.9 (150.3 to 199.8)
load return out             545       282.4 (242.2 to 317.0) 171.6 (145.1 to 195.6)
scan chains 0 to 14         30        289.2 (258.0 to 328.7) 175.3 (155.8 to 198.7)
every ``ring_clk`` register           100.6                  61.3
ring                        46        100.5 (92.6 to 108.6)  61.3 (56.3 to 66.4)
scan chain 15               2         101.0 (93.5 to 108.5)  61.8 (57.3 to 66.3)
=========================== ========= ====================== ======================

Every budget of section 2.1 counts from the mean arrival of all registers of
its clock, so the chip's tree should clock the register at the far end of
each port at that time. Four inputs (``sfd_ready``, ``fpw_valid``,
``sfw_valid`` and ``l1_in_valid``) also enable clock gates, 16 for each of
the first three and 32 for the last. The gates sit higher in the tree than
the registers, and their setup is timed against the same budgets. The
timing models carry the insertion as clock tree path tables on ``clk`` and
``ring_clk``, indexed by the slew at the clock pin.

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
of the measured build are listed below. They follow each build's placement,
and the placement stage writes the order of every chain to
``place/scan_chains.txt``.

=============== ============ ====== =================
Chains          Clock        Length Pattern at output
=============== ============ ====== =================
0 and 7         ``clk``      1,171  inverted
1 to 6, 8 to 14 ``clk``      1,170  as shifted in
15              ``ring_clk`` 68     as shifted in
=============== ============ ====== =================

``scan_en`` is held at 0 by the functional constraints and at 1 by the shift
constraints, so neither the constraints nor the timing models time it. The
chip must change it only between functional operation and shifting, while
the clocks are stopped. Inside the block it drives a
buffer tree to every scan flip-flop and clock gate.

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
and macro.

6.2 Feed and share of the IR drop
---------------------------------

Sign-off analyses the static drop at SS with the power of the four-collector
workload and 1.5 mW for each macro at one access per cycle. Each net is fed
at 21 points, one on its M9 strap nearest each node of a 50 um grid over
the die, which stand in for the chip's bumps. The points are written from
the final DEF by ``scripts/power_sources.py`` into
``signoff/malmesbury_oc.power.toml``.

The specification limits the drop to 3% of each rail (18.9 mV at 0.63 V).
The drops of the levels of a hierarchy add, so that limit is shared out
between them. The block takes the whole 3% as its own share, from the feed
points on its M9 straps to its cells and macro pins. It therefore assumes
that the chip delivers the nominal supply at those points, on a grid no
coarser than 50 um, and that the drop of the package, bumps and chip grid
down to them is budgeted by the chip outside the block's 3%. A coarser feed
raises the block's drop, and a chip that cannot keep its own drop outside
that share must give the block a smaller figure and have it analysed again.

7 Register ring
===============

The block is one node of the SM's register ring, on ``ring_clk`` (200 MHz),
with its ring pins on the east edge. A byte enters on ``ring_in_valid`` and
``ring_in_data`` and is forwarded on ``ring_out_valid`` and
``ring_out_data`` one ``ring_clk`` cycle later, unless it belongs to a
request that this node takes. The chip joins ``ring_out`` of each node to
``ring_in`` of the next, within the 2.0 ns budgets of section 2.1 at each end. Frames, node
behaviour and the register map are given in the interface document
(sections 7 and 8).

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
folder and ``HANDOFF_DIR`` another output folder, as for an ECO build:

.. code-block:: text

   make handoff HANDOFF_SOURCE=build/malmesbury_oc-eco/final \
     HANDOFF_DIR=build/malmesbury_oc-eco/handoff

Each view is redone only when its inputs change. ``make handoff-check``
reads the views back: the LEF, both netlists and every model against the
ports of the RTL top, the LEF pins against the pin order, and the pin order
against the DEF. The files are listed below.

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
``malmesbury_oc_func_ff.lib``  timing model of the functional mode at FF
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

The constraint files are the block's own. They read the sign-off command's
helper for the mean clock arrival, and they time the block alone.

10 Sign-off status
==================

The sign-off status of the block, with its open items and their figures, is
given in the README. The closed design of run 11 passed the whole sign-off
run of record 12; the late change (section 9's ECO build) is not yet
signed off, so views built from it are not either.
