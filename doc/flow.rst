=====================================
malmesbury-oc implementation flow
=====================================

The block ``malmesbury_oc`` is laid out flat in ASAP7 with 32
``fakeram_256x64`` macros (16.72 x 42.0 um, all pins on the west edge on M4).
The flow takes the RTL through synthesis, floorplan, placement, clock tree,
global and detailed routing to the final DEF, netlist and GDS, with the
OpenROAD flow scripts and the project's own hooks in ``flow/scripts``. The
tools that run each step are listed in ``tools/README.rst``.

1. Stages
=========

Each stage is a make target and keeps its results in a folder of its own
under the build folder (``build/malmesbury_oc`` unless ``BUILD_DIR`` is
given). The stock flow's working files lie in ``orfs/`` beside them.

===========  ==============  ===============================================  ==========================
Target       Folder          Work                                             Saved results
===========  ==============  ===============================================  ==========================
synth        ``synth/``      synthesis at the slow corner, SLVT share         netlist, log, inner stages
floorplan    ``floorplan/``  outline, scan swap, pins, macros, rows and       ``2_floorplan.odb``
                             taps, power grid
place        ``place/``      first placement and scan stitch, timed global    ``3_place.odb``, DEF,
                             placement, repair, legalization, timing repair   timing, checks, chain list
cts          ``cts/``        clock gate copies, clock trees, macro clock      ``4_cts.odb``, timing,
                             buffers, scan enable tree, timing repair         latency, skew
grt          ``grt/``        global route, repair on the routes               ``5_1_grt.odb``, timing,
                                                                              overflow
route        ``route/``      detailed route, filler cells                     ``5_route.odb``, violations,
                                                                              wire length
fix          ``fix/``        flavour swaps on the read path and the slowest   ``5_route.odb``, ``fix.txt``
                             paths, repair and route of touched nets
mend         ``mend/``       five-cut supply stacks taken out, nets with      ``5_route.odb``,
                             line-end faults routed again under the spacing   ``mend.txt``, router
                             rules of ``flow/rules/line_ends.lef``            reports
final        ``final/``      grid analysis, DEF, netlist, GDS, extraction     sign-off files, timing,
                                                                              checks, feed points
picture      ``place/``      image of the placed DEF                          ``doc/images/placed.png``
picture-     ``final/``      image of the routed DEF                          ``doc/images/routed.png``
routed
===========  ==============  ===============================================  ==========================

``make final`` runs every stage that is out of date, and ``make route``
stops after detailed routing. Each stage that runs writes its run time to
``runtime.txt`` in its folder.

A stage runs again only when the sha256 of its inputs differs from its
stamp in ``stamps/``. The inputs are the files it reads (RTL and file list,
constraints, hook scripts, the netlist) and the expanded values of its
settings. Each stage also hashes the stamp of the stage before it, so a
change reruns the stage it touches and those after it, and a stage restarts
from the database that the stage before it saved. The stock flow's own
steps are called one at a time (``do-`` targets), since its make rules go by
file dates.

The constraints are taken from ``SDC_FILE`` (default
``constraints/func.sdc``) and the RTL from ``FILE_LIST`` (default
``rtl/files.f``). Every program runs with 8 threads (``THREADS``), and the
placer's seed is fixed, so a run repeats exactly.

2. Settings by stage
====================

The settings are held in ``flow/config.mk``. The main ones are listed below.

==========  ===============================  ===================================================
Stage       Setting                          Value
==========  ===============================  ===================================================
all         threshold flavours               LVT, RVT, SLVT (LVT first: taps, fillers, ties)
all         corners                          slow (SS, 0.63 V, 100 C) and fast (FF)
all         barred cells                     ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``,
                                             ``DFFHQx4*``, ``DFFLQ*``
synth       register policy                  keep, same polarity, instantiated gates kept
floorplan   utilization, aspect              58 %, 2.2 : 1 (``FLOOR_UTILIZATION``,
                                             ``FLOOR_ASPECT``)
floorplan   core margin                      1.08 um
floorplan   column, slices, slice gap        20.0 um, 8, 0.54 um
floorplan   macro row halo                   1.08 um
floorplan   channel mouth keep-out           5.4 um deep, soft
all         signal layers                    M2 to M7, clock M4 to M7
place       target density                   0.56, timing and routability driven
place       hold margin                      10 ps
place       seed                             ``OR_SEED`` = 1
cts         clock cells, skew limit          LVT ``BUFx4`` to ``BUFx16f``, 30 ps
cts         clock wire estimate              M5 (``CTS_WIRE_LAYER``)
cts         registers on one clock gate      32 at most (``CLOCK_GATE_SINKS``)
cts         macro clock aim                  5 % of the mean latency before it
                                             (``MACRO_CLOCK_LATE`` = -5)
cts         hold margin                      2 ps (``CTS_HOLD_MARGIN``)
grt         capacity cut                     0.25 on M2 to M7
grt         hold margin                      10 ps (``ROUTE_HOLD_MARGIN``)
grt, route  antenna repair                   none (ASAP7 has no antenna rules)
route       router seed                      ``OR_SEED`` = 1
mend        stacks taken out                 cut arrays ``*_1_5_114_114`` (``MEND_STACK_VIAS``)
mend        line-end spacing on M2 and M3    25 nm end of line, 31 nm end to end, 26 nm
                                             corner (``ROUTE_RULES_LEF``)
route       filler cells                     ``FILLER`` and ``FILLERxp5``, three flavours
final       M8 and M9 resistance             8.4 and 8.9 ohm/um
==========  ===============================  ===================================================

Timing uses a 5 % derate on cells and nets and 10 % on the macro, whose
Liberty is a typical view only (``flow/scripts/derate.tcl``, also read after
the scan swap). Setup is judged at the slow corner and hold at the fast one.

3. Outline
==========

The core is a 2.2 : 1 rectangle with its long side north. Its area is the
standard-cell area plus the macro area of the first synthesized netlist,
divided by 0.58. ``flow/scripts/outline.tcl`` derives it before the floorplan
is made and rounds the width to the 0.054 um site and the height to the
0.27 um row. Once the RTL is frozen, ``FLOOR_CORE_SIZE`` holds the figures so
that later netlists keep the outline.

The current netlist gives the following figures.

==========================  ================
Quantity                    Value
==========================  ================
standard-cell area          9,125 um2
macro area (32 macros)      22,472 um2
core area at 58 %           54,478 um2
core (width x height)       346.194 x 157.410 um
die                         348.354 x 159.570 um
==========================  ================

The core is divided from south to north into the south macro row (banks 0
and 1), the logic band and the north macro row (banks 2 and 3). The south
row stands on the core edge at 1.08 um. The north row is placed at
116.40 um, which is the highest row position below the core edge minus the
macro height, so the 0.09 um left above it is blocked. The logic band spans
the 73.3 um between the macro rows. Rows within the macro rows and their
halo are removed, so every standard cell stands in the band.

4. Slices and channels
======================

Eight slices of 64 bits stand four each side of a 20 um control column. The
slice pitch is the core width less the column, divided by eight, and the
pin channel of a slice is its pitch less two macros and the 0.54 um gap
between slices.

    pitch = (346.194 - 20.0) / 8 = 40.774 um

    channel = 40.774 - 0.54 - 2 x 16.72 = 6.794 um

Snapping the macros to the site grid leaves channels of 6.770 to 6.824 um.
The gap between slices lies on the side of each slice that faces the
column, so the outer macros meet the core's east and west edges, and the
macro rows leave 21.08 um free under and over the column, where ``clk``
enters.

The macros face each other across their channel, with their read outputs
toward the band. The table gives the orientation of each bank.

======  =========  ======  ============
Bank    Row        Side    Orientation
======  =========  ======  ============
0       south      west    R180
1       south      east    MX
2       north      west    MY
3       north      east    R0
======  =========  ======  ============

``flow/scripts/macro_place.tcl`` finds the macros by their master and reads
bank and slice from the flattened instance name (``u_bank<B>.u_sram<K>``).
It lays hard placement blockages over every pin channel, every gap between
slices and every sliver that snapping leaves, and a soft blockage 5.4 um deep
over each channel mouth in the band. Global placement keeps out of the
mouths, so that the hold delay cells for the macro inputs find room there.

5. Pins
=======

The pins follow the slices. North and south pins alternate between M5 and
M7, west and east pins between M4 and M6, so that neighbours on one layer
stand two places apart. The table gives the allocation.

===========  ====================================================  ==============  =========
Edge         Ports                                                    Span            Pins
===========  ====================================================  ==============  =========
north        per slice K: bits 64K to 64K+63 of ``fpd_a``,         slice K         452
             ``fpd_b``, ``fpd_c``, ``sfd_a``, ``fpw_data``,
             ``sfw_data``; bits 68K to 68K+67 of ``l1_out_data``
north        ``fpd_valid``, ``fpd_ctl``, ``sfd_*`` control,        column          75
             ``fpw_valid``, ``fpw_reg``, ``sfw_valid``,
             ``sfw_ready``, ``sfw_reg``, ``l1_out_valid``
south        per slice K: bits 68K to 68K+67 of ``l1_in_data``     slice K         68
south        ``l1_in_valid``, ``clk``                              column centre   2
west         ``issue_*``, ``rst_n``, ``scan_en``, ``scan_in``,     logic band      100
             ``scan_out``
east         ``ring_*``, ``ring_clk``, ``ring_rst_n``              band centre     20
===========  ====================================================  ==============  =========

Within a slice, bit j of each bus stands beside bit j of the others, so a
slice's north pins lie 0.088 um apart and each layer takes every second
place. Scan pins of chain i stand at the height of that chain's stretch of
the band.

6. Power grid
=============

The grid uses the M1 and M2 rails of the cell rows, lines on M8 and straps
on M9. The table lists the layers, and the specification (section 8)
derives them from the currents.

=====  ===========  ======  ===========  ==========================================
Layer  Direction    Width   Pitch        Joins
=====  ===========  ======  ===========  ==========================================
M1     east-west    0.018   row          M2
M2     east-west    0.018   row          M9, by stacks two cuts wide
M8     east-west    0.20    row          the rail of its own net beneath it
M8     east-west    0.314   0.384        the macro bar of its own net beneath it
M9     north-south  2.0     6.0 (pair)   block supply pins
=====  ===========  ======  ===========  ==========================================

The rails and the macros' M4 supply bars run east-west, so they reach the
M9 straps that cross them through via stacks, two cuts wide from a rail and
up to six from a macro bar (``PDN_RAIL_COLUMNS``, ``PDN_MACRO_COLUMNS``).
Each M8 line lies over a line of its own net, so it covers no stack of the
other net and touches the M8 landing of every stack beneath it. The grid
generator puts no stack through an M8 shape, so the stacks are built
first, the band lines are drawn by script, and the generator runs with
``-skip_trim``, which otherwise cut the macro-row lines short. All stacks
use a cut pitch of 0.114 um, which keeps the V6 and V8 spacing rules.

7. Scan
=======

After the floorplan every ``DFFHQNx<n>`` becomes ``SDFHx<n>`` of the same
flavour (``flow/scripts/scan_swap.tcl``). The scan enable goes to every SE
pin and the scan inputs stay open, and the constraints are read again,
since the swap made new instances. After a first, untimed global placement
``flow/scripts/scan_stitch.tcl`` orders the flops of each clock into chains
of equal length. Each chain takes a band of the die, runs east along its
lower half and back west along its upper half, and ends at its scan pins on
the west edge. Chains 0 to 14 hold the ``clk`` flops and chain 15 the
``ring_clk`` flops. A synchronizer's stages stay together in stage order, so
no chain ends on a first stage. SDFH has only QN, so the chains invert at
every stage. The chain list is written to ``place/scan_chains.txt``.

8. Clock tree
=============

The tree builder makes one tree for ``clk`` (17,552 sinks) and one for
``ring_clk`` (68 sinks) from LVT buffers, ``BUFx4`` to ``BUFx16f``, with a
skew limit of 30 ps. Clock wires are estimated at the resistance of M5, the
layer that the tree mostly uses (19 ohm/um against the platform's 51), and
the builder balances gated branches against free ones. The hooks
``flow/scripts/cts_prepare.tcl`` and ``flow/scripts/cts_repair.tcl`` run
before and after it.

8.1 Clock gates
---------------

A clock gate that heads many registers sits at the top of a deep subtree,
so the balanced tree clocks it early, and an enable that arrives late from
a port misses the gate's setup (62 ps at SS). Before the tree is built,
each gate with more than 32 registers is copied. Its registers are halved
by place, along the longer side of their box, until each group holds 32 or
fewer, and each group but the first gets a copy that shares the gate's
inputs. The table gives the gates that were copied.

=============================  =====  ===================  =====  ======
Gate                           Gates  Registers each       Group  Copies
=============================  =====  ===================  =====  ======
``u_l1_station*.u_gate``       2      544                  17     62
``g_slice[k].u_fpd_gate``      8      192                  24     56
entry and slot gates           208    64                   32     208
=============================  =====  ===================  =====  ======

With the copies the earliest gate is clocked 98 ps before the last
register instead of 195 ps, and the worst enable path at the tree went
from -46.8 ps to -36.0 ps. Copies of 16 registers were worse (-37.5 ps),
because the enables then drive twice the load.

Every gate and copy takes its LVT twin before the tree is built, which
cuts the enable setup at SS from about 65 to 50 ps. After the tree, a gate
whose enable has less than ``CLOCK_GATE_ENABLE_MARGIN`` (20 ps) of setup
slack and whose output drives one buffer is moved behind that buffer, and
becomes ``ICGx5`` to drive the buffer's old load. The buffer's delay then
comes before the gate, so the enable gets that much more time while the
registers keep their arrival. This closed the SFU dispatch gates, whose
enables come from ``sfd_ready`` through an all-SLVT path (-6.1 ps before,
+34 ps after, run 11).

8.2 Macro clocks
----------------

The 32 macro clock pins leave the clock net before the tree is built, so
that the builder does not give them a tree of their own. A macro clock pin
lies at the far end of its channel, 42 um from the logic band, and loads
25 fF, so a leaf net of the register tree that took it would clock its own
registers late. Each macro gets a clock buffer of its own (``BUFx12f``) at
its channel mouth instead, fed from a net of the register tree that carries
the free-running clock (no clock gate and no inversion on the way).

The feed sets the macro's clock arrival. The candidates are the nets of the
tree within 30 um of the mouth and the nets from the leaf buffer nearest
the mouth up to the root. They are ranked by the arrival that they promise
at the macro, and for up to six rounds each macro whose arrival is more
than 5 ps off its aim tries the next one. The aim is set at the slow corner
only, because the channel wire does not speed up with the cells at the fast
corner, and no feed meets an aim at both corners.

The placed paths pull the aim both ways. With ideal clocks the bank read
path (macro clock to the slot registers) had 92.6 ps of slack and the
address path (grant registers to ``addr_in``) 31.6 ps, which would ask for a
later macro clock. The write data path decides against it: its hold at the
macro inputs (50 ps) puts delay cells after the write multiplexer, where
they also delay the bank write select, and a later macro clock both raises
that hold and costs the select path the delay of the added cells. The
table gives the tree stage's figures for each aim, as a share of the
registers' mean latency at SS (about 290 ps), with a hold margin of 10 ps.

==========  ==========  ===============  ===========  ============  ============
Aim         Setup WNS   Failing ends     Hold cells   ``wd_in``     ``addr_in``
            at SS (ps)  at SS                         setup (ps)    setup (ps)
==========  ==========  ===============  ===========  ============  ============
+7 %        -53.3       265              14,945       -53.3         -6.7
0           -36.5       190              10,093       -36.5         +0.8
-5 %        -33.3       101              7,722        -31.7         -5.4
==========  ==========  ===============  ===========  ============  ============

The aim is 5 % before the registers' mean (``MACRO_CLOCK_LATE`` = -5). The
address path, which loses by it, is closed by the repair on the global
routes.

8.3 Repair
----------

After the macro buffers are placed, the constraints are read again with
the tree built, so that port delays count from the registers' mean clock
arrival. The scan enable is held at 0 by the functional constraints, and
the timer then leaves the slew of its buffer tree unchecked, so the case
analysis is lifted for the rest of the flow and ``repair_design`` mends the
tree. The scan inputs keep their setup and hold checks in either case.
Setup is then repaired, and hold after it, with a margin of 2 ps. The delay
cells for the macro inputs go to the soft keep-outs at the channel mouths.
A larger hold margin here adds delay cells on the write data legs, which
cost the write select path more than they protect.

After routing, 65 delay cells serve the macro inputs, all of them in the
mouth keep-outs. Most of the 10,793 hold cells sit on scan inputs (4,252)
and register data inputs (3,640), between registers whose clocks differ by
the skew of the tree and its derates.

9. Routing
==========

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 hold the
grid, and M1 and M2 the rails. The global router's capacity is cut by 0.25
on every layer, and ``flow/scripts/grt_setup.tcl`` sets the layers and the
cut before routing. The stock step then repairs slew, load, setup and hold
on the global routes with a hold margin of 10 ps. Detailed routing moves
hold by up to 9 ps at an input port's register, whose check counts from the
mean clock arrival, so this margin is larger than the tree stage's.

Global routing stops with an error on any overflow, so detailed routing
starts only without overflow. It starts only with setup at SS within a
few picoseconds of 0 as well, which is judged on ``grt/timing.txt``. The
global routes of the current netlist use at most 39 % of M7 and 34 % of M3
and M5, and the fullest gcell (at 333, 97 um, in the band east of the
column) is at 95 % of what detailed routing can fill. No layer needed a
smaller cut and no channel mouth a routing blockage.

Detailed routing runs with a fixed seed. ASAP7 has no antenna rules, so
antenna repair is left out. Filler cells of the three flavours then fill
the rows. Decap cells are not used, since cells placed after routing can
break spacing to the wires.

9.1 Fix after routing
---------------------

``flow/scripts/route_fix.tcl`` extracts the routed design, reads the
constraints as the stage reports do, and then takes three steps.

1. RVT cells on paths to the slot data registers and slot clock-gate
   enables with less than ``FIX_READ_PATH_SLACK`` (100 ps) at SS take their
   LVT twin, which has the same footprint, so no wire moves. This keeps the
   specification's 90 ps of headroom (section 7.1) with 10 ps against
   sign-off's own extraction.
2. RVT cells on any path with less than ``FIX_SETUP_SLACK`` (6 ps) take
   their LVT twin in the same way.
3. Only if setup is still under its margin or hold under
   ``FIX_HOLD_SLACK`` (3 ps), fillers are removed, repair runs in an
   incremental global route, the nets whose cells moved or changed lose
   their wires, and the detailed router routes them again. The stage fails
   on any router violation.

In run 11 the first step swapped 699 cells (read path from 65.9 to 100.5
ps), the second 5, and hold repair then rerouted 3,649 nets with no
violation.

9.2 Mends
---------

``flow/scripts/route_mend.tcl`` mends two kinds of metal that break the
kit's rules, on the fixed design, so that the placement, the clock tree
and every other wire of the closed design stay as they are.

- **Five-cut supply stacks.** A stack of n cuts at the pitch of 0.114 um
  has M5 of 0.024 + 0.114 (n - 1) um across. The grid generator gives a
  macro bar stacks of six cuts (0.594 um) where a strap covers it whole,
  and five (0.480 um) where a strap covers only about 0.56 um of it, at the
  end of a macro. 0.480 um is an even multiple of the minimum width, which
  rule M5.W.3 bars. The stage takes out every via of each stack whose cut
  array matches ``MEND_STACK_VIAS`` (``*_1_5_114_114``), with the landings
  drawn beside its vias: 110 stacks of VDD at x = 287.36 um, over the east
  ends of ``u_bank0.u_sram6`` and ``u_bank2.u_sram6``. Their bars keep the
  stacks of the other VDD straps that cross them.
- **Line ends on M2 and M3.** The kit's rules on M2 and M3 ask 25 nm
  between an edge of under 36 nm, such as a line end, and a longer edge
  (S.2), and 31 nm between two edges of under 24 nm (S.4-5). The
  technology LEF gives the router the 25 nm end-of-line space and the
  31 nm end-to-end space only where a parallel edge stands beside the line
  end, so the router ended M3 wires 20 nm from the M3 pads of the rail
  stacks, and ended wires on neighbouring tracks 20 nm apart along the
  tracks and 18 nm across them (27 nm corner to corner).
  ``flow/rules/line_ends.lef`` adds an end-of-line space of 25 nm without
  that condition, and a corner space of 26 nm, which the router measures
  along the tracks and which holds two such line ends 31.6 nm apart. The
  stage reads these rules, lets the router list what breaks them, removes
  the wires of every signal net named there, routes those nets again, and
  fails if the router then finds any violation. The rules stay in the
  database, and the ECO stage reads them again before it routes.

The stage then extracts the design and reports setup and hold beside the
fix stage's margins (``mend.txt``). ``make check-line-ends`` measures the
spaces of both kinds in the GDS over the whole die (*malmesbury_oc netlist
checks*, section 8).

10. Final views
===============

The final stage gives M8 and M9 the resistance of the extraction rules
(8.4 and 8.9 ohm/um) before the stock report analyses the grid, which stops
without it. The stock report writes the database, the DEF (without routing
obstructions) and the netlist (without physical cells), and KLayout merges
the DEF with the cells' GDS. The macros' GDS is empty. The stage copies the
files below to ``final/``.

==========================  ===================================================
File                        Contents
==========================  ===================================================
``malmesbury_oc.def``       placed and routed design, read by sign-off
``malmesbury_oc.gds``       layout with the standard cells' geometry
``malmesbury_oc.v``         final netlist
``malmesbury_oc.sdc``       constraints as the flow last wrote them
``malmesbury_oc.spef``      extracted parasitics
``power_sources.toml``      supply feed points on the M9 straps, 50 um grid
==========================  ===================================================

``scripts/power_sources.py`` writes the feed points for the sign-off
configuration. Each supply net gets one point on its M9 strap nearest each
node of a 50 um grid, which stands in for the bump array.

Each stage from the tree on reports into its folder with
``flow/scripts/report_stage.tcl``. The final stage extracts the routed
design and reads the result for each corner. Every report reads the
project's constraints afresh with the tree built, so that port delays count
from that layout's mean clock arrival as at sign-off, and times setup at SS
and hold at FF with propagated clocks. The final stage then reads its
extraction once more with ``flow/scripts/report_read_path.tcl`` and writes
the setup slack at SS of the bank read (macro clock pins to the slot data
registers), of the slot capture decision (``slot_load`` and the collectors'
``waiting`` and ``loading`` registers), of the slot clock gate enables and,
on the ECO database, of the age compare (the expected-age and bus-age
registers to every end they reach) to ``final/read_path.txt``.

11. Checks
==========

``make place`` runs two checks on the placed layout, and ``make
check-floorplan-bad`` shows that the first rejects a faulty one. ``make
final`` runs the floorplan check again on the final DEF.

================================  ==============================================================
Check                             Rule
================================  ==============================================================
``scripts/check_floorplan.py``    aspect within 2 % of 2.2; utilization at most 15 points over the
                                  start; placement density around the column at most 60 %; 32
                                  macros with the orientation, row, side and slice of their bank;
                                  channels 6 to 10 um wide under hard blockages, soft blockages at
                                  the mouths, no cell in a keep-out; every pin on its edge, layer
                                  and slice span; signal layers M2 to M7; no flop without scan;
                                  16 chains from ``scan_in[i]`` to ``scan_out[i]`` on their clock,
                                  balanced, none ending on a synchronizer's first stage; a buffer
                                  tree on ``scan_en``
``scripts/slvt_share.py``         SLVT cells at most 25 % of all standard cells
``scripts/check_read_path.py``    the bank read and the slot clock gate enables of
                                  ``read_path.txt`` timed, each with the specification's
                                  headroom for the age compare (``READ_PATH_HEADROOM``), and
                                  the capture decision reported; on the ECO database the age
                                  compare timed as well, and all three held to zero slack
                                  (``READ_PATH_HEADROOM_ECO``)
================================  ==============================================================

The faults that ``tests/cases/floorplan_bad.sed`` writes into the placed DEF
are a turned macro, a pin in the wrong slice, a pin on M8, the hard
blockages removed and a broken chain.

``make check-read-path`` times the routed database in ``final/`` and runs
the read path check on the result, and ``make signoff`` runs it on both
designs. The ECO build is recognized by its folder, and its check takes the
ECO's setting. ``make check-read-path-bad`` shows it rejecting a planted
report (a bank read short of the headroom and a group with no endpoint),
and ``make check-read-path-eco-bad`` a planted ECO report (a bank read
below zero and no compare group), in which a capture miss and gate enables
under 90 ps must not be named.

12. Run time
============

The table gives the run time of each stage from an empty build folder with
8 threads, on a netlist of 63,377 cells that gives 89,852 cells after
routing.

===========  ==========
Stage        Time (s)
===========  ==========
synth        8
floorplan    13
place        50
cts          33
grt          25
route        14
final        48
total        191
===========  ==========

13. ECO
=======

A late change is taken on the routed database of the frozen design, so that
outline, pins, macro placement and grid stay as they are. The frozen RTL and
scripts are left unchanged and still rebuild that database. The change
stands as patches in ``eco/``, and the registers and clock gates whose input
logic it changes are listed by name pattern in
``eco/changed_registers.txt`` (``*`` and ``?`` are wildcards, brackets are
literal). The targets below run in the ECO build folder
(``build/malmesbury_oc-eco`` unless ``ECO_BUILD_DIR`` is given), on the
final stage of the base build (``ECO_BASE_DIR``).

==================  ================================================================
Target              Work
==================  ================================================================
eco-rtl             copies of ``rtl/`` and of each folder that a patch touches, with
                    every patch of ``eco/`` applied (no fuzz)
eco-synth           synthesis of the copy, with the block's own script and settings
eco-registers       registers and clock gates whose input logic the patch changes, found
                    by comparing both syntheses, as patterns for the register list
eco                 edits, placement, scan, clock, repair and routing (stage
                    ``eco-layout``, folder ``eco/``), then the final views (stage
                    ``eco-final``, folder ``final/``)
check-eco-def       pins, macros and supply shapes of the ECO's DEF against the base's
check-eco-def-bad   the comparison rejecting the faults of ``tests/cases/def_bad.sed``
check-eco-rebuild   the rebuilt copied logic against the copied logic, over random values
check-eco-rebuild-  the same comparison rejecting the rebuilt module altered by
bad                 ``tests/cases/rebuild_bad.sed`` (one inverter made a buffer)
equiv-eco           the ECO's routed netlist against the patched RTL
==================  ================================================================

No tool computes a functional patch, so ``scripts/eco_patch.py`` takes the
fan-in cones of the listed registers and clock gates, and of every register
that the patched netlist adds, from the synthesized netlist of the patched
RTL. A cone ends at registers, macros and ports, which are found in the
routed design by name. Gate and net names of two syntheses do not match, and
a small change of the RTL can map much of the unchanged logic to other
gates. A cone therefore also ends at a net that computes the same function
as an output of a routed gate, or its complement (an inverter is added).
Nets of up to 22 leaves are compared over every value of their leaves, and
larger ones, paired by simulation, are proved by an SMT solver
(``ECO_SOLVER``, ``z3 -in``). The script fails on any leaf, pin, port or
register that it cannot find in the routed design, on a pattern that
matches nothing, on a removed register, on a new clock gate, and on a new
register that feeds logic outside the cones. It writes the edits as a Tcl
script of database commands. A register that the patched synthesis names
after another flop type (``slot_bank[0]$_DFF_P_`` for ``$_DFFE_PP_``) is
paired by the rest of its name and renamed in the layout, so that the
equivalence check pairs it too.

The copied cones are then built anew for the times that they meet in the
closed design (``ECO_REBUILD_LOGIC``, on since run 17). Before the edits,
``flow/scripts/eco_arrivals.tcl`` writes the closed design's arrival and
required time at SS of every cell output and register or clock-gate input.
``eco_patch.py`` writes the cones as one module: its inputs are the nets of
the closed design that they read, at their arrival as input delays; its
outputs are the nets that changed and new registers, clock gates and
rewired nets read, at the closed design's required time there less
``ECO_REBUILD_MARGIN`` (60 ps) as output delays. An input that repair had
buffered in the closed design is read at the start of its chain of buffers
and inverters, unless a rewired net lies on the chain. Synthesis builds the
module for those times (``ECO_REBUILD_COMMAND``, ``tools/eco.mk``), and the
script takes the rebuilt cells only if every output equals the copied logic
over 2,048 random input values. ``runs/13-eco-attempts.rst``, section 9,
gives the trials.

The register list is derived, not written by hand. ``make eco-registers``
compares the data or enable pin of every register and clock gate of the
base synthesis with the patched one, over registers, macros and ports as
free inputs: by structure first, then by simulation, and what stays open
over every input value or by the solver. A comparison that the solver
leaves open counts as a change.

``flow/scripts/eco.tcl`` runs on a copy of the final database, with the
final stage's extraction for the nets that the edits leave alone, and
proceeds as listed below.

1. Fillers are removed and an incremental global route is opened.
2. The cone cells are created under the prefix ``eco_``, and a changed
   clock gate's enable is reconnected on the gate and on every copy that the
   tree step made of it. Each net of the closed design that gains loads
   feeds them through a tap buffer of its own, placed at the driver, so
   that its old paths keep their load; a tap of up to ``ECO_TAP_DIRECT``
   (4) loads gives them to the net itself, unless its driver is weaker
   than unit strength or an adder. The gates that the change leaves
   without loads are swept.
3. New registers take ``ECO_REGISTER_CELL``, because repair may not size
   flip-flops, and new logic takes the threshold ``ECO_LOGIC_VT``. New cells
   are placed at the mean of their anchors (the loads of a net that they
   drive and the driver of a net that they read). A cell that drives only
   pins of the closed design, such as the gate in front of a slot clock
   gate, stands at those pins. A new net with loads more than
   ``ECO_TREE_REACH`` from its driver gets a root buffer at the driver and
   a leaf buffer at each group of far loads along x. The new cells are
   legalized with every other cell locked.
4. A new register is a scan flop (``DFFHQNx<n>`` becomes ``SDFHx<n>``). It
   joins the leaf net of its clock, or of its clock gate or a copy of it,
   whose driver stands nearest, and enters a chain of its clock after the
   nearest flop that is neither a synchronizer stage nor followed by one.
   No chain grows beyond the longest chain of its clock plus its share of
   the new flops. The new chain list is written to ``final/scan_chains.txt``.
5. The new cells are spread by the global placer to ``ECO_SPREAD_DENSITY``
   with every cell of the closed design held, and keep
   ``ECO_CELL_PADDING`` sites free on each side. Those nearest the edge of
   the band that the floorplan check measures (the control column and 10 um
   each side) then move just past it, until the standard cells there fill
   ``ECO_COLUMN_DENSITY`` (0.56), which leaves room for repair under the
   check's 60 %.
6. Repair fixes slew, setup (to ``ECO_SETUP_MARGIN``) and hold with no
   cell of the closed layout moved and no margin kept at ends that meet
   hold, and a hold end that it
   leaves gets a delay cell at its pin. Cells that repair made or resized
   are legalized, each net whose pins changed or moved loses its wires, and
   the incremental global route and the detailed route follow. Up to
   ``ECO_REPAIR_ROUNDS`` rounds run, each on the extraction of the last,
   and the layout tool's routed repair (``ECO_ROUTED_REPAIR_TCL``) takes
   the last rounds.
7. Fillers are placed again, and the database and constraints are written
   as ``6_1_fill.odb`` and ``6_1_fill.sdc``, from which the ECO's final
   stage writes the views of section 10 and the reports of section 11.

The ECO stage reads the line-end spaces of section 9.2 before it routes.
Where further router calls leave violations, the signal nets that the
router's report names lose their wires and are routed again, in each
round with the nets of the cells within one more micrometre of the
violations, up to ``ECO_ROUTE_ROUNDS`` (3) times. The ECO stage fails on
any router violation left after that. It writes its own figures to
``final/eco.txt``: cells added (registers, taps and hold cells among them),
removed, moved and resized, nets rerouted, router violations, and the worst
setup slack at SS and hold slack at FF before and after.
