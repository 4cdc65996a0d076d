.. ===========================================================================
.. specification.rst: design, floorplan, clocking and budgets
.. ===========================================================================

==============================
malmesbury_oc specification
==============================

1 Design
========

``malmesbury_oc`` is the operand collector and writeback arbiter of one SM
sub-partition, one flat level in ASAP7 at 1.475 GHz. The register file holds
256 registers of 512 bits for each of four banks (64 KB) in 32
``fakeram_256x64`` macros. Collector units of three 512-bit slots gather the
operands of decoded operations, a bank arbiter grants each bank one read or
one write a cycle, and two-entry writeback queues in each bank take results
from the FP pipe and the SFU. The ports, formats, ordering rules, registers
and resets are specified in the interface document (*malmesbury_oc
interface*), which is the reference for verification. This document holds
the implementation plan: units, floorplan, clocking, power and the budgets
that set them.

The main parameters are listed below.

=================== ================ =============================================
Parameter           Value            Note
=================== ================ =============================================
``COLLECTORS``      5                accepted range 2 to 5
Size                65,000 cells     synthesized at five collectors (79b2b3e)
Core clock          1.475 GHz        677.9 ps
Ring clock          200 MHz          5.0 ns, asynchronous to the core clock
Shift clock         100 MHz          both clocks, in shift mode
Macros              32               ``fakeram_256x64``, 16.72 x 42.0 um each
Scan chains         16               0 to 14 on ``clk``, 15 on ``ring_clk``
=================== ================ =============================================

The first estimate was 86,000 cells at four collectors and 57,000 at two.
The first synthesis gave 56,718 cells at four (run 01), so the sizing
parameter was set to five, the value in its range nearest the estimate, and
the planned size above is the measured one. No function was added or taken
out to reach a size.

2 Units
=======

The RTL has one module a file. The units are listed below.

====================== =========================================================
Module                 Function
====================== =========================================================
``oc_collector``       operation fields, three slot tags with their state, one
                       read request for each distinct source register
``oc_slice``           64 bits of every slot, queue entry and port register, the
                       bank select, the dispatch crossbar and output registers
``oc_bank_arbiter``    one read or one write a bank and cycle, conflict events
``oc_wb_queue``        entry tags and states, one allocator a bank
``oc_wb_ports``        FP port register, SFU skid buffer, book of due FP returns
``oc_issue``           issue buffer, free-collector choice, source compare
``oc_dispatch``        oldest ready collector for each unit
``oc_bank``            eight ``oc_sram`` wrappers
``oc_l1_station``      one load-return station
``oc_config``          configuration registers and conflict counters
``oc_ring_node``       ring frames on ``ring_clk``
``oc_ring_bridge``     the ``clk`` side of the ring access
``oc_clock_gate``      integrated clock gate with test enable
``oc_sync``            two-stage synchronizer
``oc_reset_sync``      reset synchronizer
====================== =========================================================

3 Pipeline and throughput
=========================

The pipeline of the interface document (section 4) gives 5 cycles from
issue to FP dispatch and, with a dependent operation issued in the cycle of
its producer's ``fpw_valid``, 3 cycles from writeback to capture, against
limits of 5 and 4. No stage can be added to either path, so the bank read
stays one cycle: macro access, the bank bus, the four-way bank select and
the slot load.

Two resources set the sustained rate. A collector is held for three cycles
plus its bank conflicts, and can be allocated again in the cycle in which it
dispatches. A queue entry is held from the arrival of its result until its
bank-bus cycle, one cycle when the write is granted from the FP port
register. Entries are not held while the FP pipe computes: each bank keeps a
book of due FP returns, a shift register of ``FP_LATENCY`` + 2 bits that the
FP dispatch sets, and gives its write priority over reads in the cycle
before a due return would find both entries holding data. A stream whose
destinations all fall in one bank is then written at one result a cycle, and
with three or more collectors peak is one three-operand dispatch and one
writeback a cycle whatever the destination bank. Forced writes could keep a
read in that bank waiting as long as the stream lasts, so a read that has
waited ``READ_WAIT`` cycles holds FP dispatch to its bank until it is
granted, as an SFU result does after ``SFU_WAIT`` cycles.

The first revision reserved an entry from the FP dispatch until its write
was granted, which capped such a stream at two entries in about seven cycles
(0.286 dispatches a cycle in the testbench). The book replaced it after RTL
freeze, because the requirements' peak rate holds for any destination bank.

The FMA rate with random registers is measured by the testbench with a
4-cycle FP pipe. The measured figures stand in the README with their run.

4 Hazards
=========

The scheduler keeps read-after-write and write-after-write order up to the
writeback ports (interface, section 5.1). Inside the block the rules are:

- A source is compared with every write of its register still on its way to
  the macro. With one such write the slot captures it from the bank bus, and
  with two or more the operation waits in the issue register until only the
  newest remains. A collector can therefore never take an older queued write
  of its register, whatever the write-wait setting. The bound on ``WR_WAIT``
  that the first plan derived from the FP and SFU latencies is not needed, and
  ``WR_WAIT`` only sets arbitration fairness.
- Writes of one register reach the macro in the order of their queue
  entries, and an FP operation does not dispatch while the SFU skid buffer
  holds a write of its destination. An SFU result that transferred
  before an FP operation issued is therefore written first.
- A younger writer does not dispatch while an older collector still waits to
  load that register.
- FP results take entries in the order in which they arrive, which is their
  dispatch order, so two FP writes of one register stay in order. An SFU
  result that waits ``SFU_WAIT`` cycles holds FP dispatch to its bank, so no
  result waits without bound and no collector waits on a write that can
  never be granted.
- A due FP result always finds a free entry. The FP port register takes an
  entry ahead of the skid buffer, and a bank whose entries would both hold
  data at the end of a cycle before a due return writes its oldest entry in
  that cycle, ahead of reads. Since at most one result arrives and one write
  is granted in a cycle, two entries are enough.

5 Floorplan
===========

5.1 Outline
-----------

The outline is a 2.2:1 rectangle with the long side north, sized at 58%
starting utilization from the first synthesized netlist:

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.58
   W      = sqrt(2.2 * A_core)
   H      = W / 2.2

with A_macros = 32 x 16.72 x 42.0 = 22,472 um2. The first estimate of
11,100 um2 of cells gave about 357 x 162 um.

The RTL was frozen at commit 2ac69ef, whose synthesized netlist had
10,288 um2 of cells, and the outline was fixed from it as listed below. The
book of due FP returns (section 3) was taken after that freeze, because the
bench's single-bank destination rate missed the requirements' peak rate.
The RTL is now frozen at commit 79b2b3e, and the outline stays as fixed.

===================== ================================================ ===========
Figure                Value                                            Area
===================== ================================================ ===========
Core                  352.512 x 160.110 um                             56,441 um2
Die                   354.672 x 162.270 um                             57,553 um2
Slice pitch           41.56 um
Pin channel           7.58 um
Starting utilization  58.0%, cells and macros over the core
Placed utilization    61.9%, by ``scripts/check_floorplan.py``
Routed utilization    63.9%, by ``scripts/check_floorplan.py``
===================== ================================================ ===========

The floorplan needs a core at least 340 um wide, so a
two-collector derivative needs its own outline.

5.2 Regions
-----------

From south to north the core holds the regions below.

================== ========== ================================================
Region             Height     Contents
================== ========== ================================================
south macro row    42 um      16 macros, banks 0 and 1 of each slice
logic band         H - 84 um  eight slices, four each side of a control column
north macro row    42 um      16 macros, banks 2 and 3 of each slice
================== ========== ================================================

The control column is 20 um wide at the centre and holds the issue stage,
allocator, arbiter, queue tags, dispatch choice and configuration. The ring
node sits at the east end of the band. Slice k holds bits 64k+63 to 64k of
every 512-bit path, and the slice pitch is (W - 20 um) / 8, 42.1 um at
357 um.

In each slice the two macros of a row face each other across a pin channel,
because all macro pins are on the west edge. The channel is the pitch less
two macros and a 0.54 um gap between slices, about 8.1 um. The read outputs
lie on the lower 18 um of the pin edge, and address, enables and clock on the
upper 4 um, so the rows are oriented to turn the read outputs toward the
band.

========= ====== ===========
Row       Bank   Orientation
========= ====== ===========
north     2      MY (west of the channel)
north     3      R0 (east of the channel)
south     0      R180 (west of the channel)
south     1      MX (east of the channel)
========= ====== ===========

The macro rows leave a 20 um gap over and under the control column, where
``clk`` enters from the south. Channels and gaps between slices carry routing
only, under hard placement blockages. Macros are snapped to the placement
grid at the core edge, and a blockage covers any sliver that the snapping
leaves, because a 42 um row is not a whole number of 0.27 um rows.

5.3 Pins
--------

The north pins of each slice carry its 64 bits of ``fpd_a``, ``fpd_b``,
``fpd_c``, ``sfd_a``, ``fpw_data`` and ``sfw_data`` and 68 bits of
``l1_out_data`` (452 pins), and the south pins carry the matching 68 bits of
``l1_in_data``. Control and valid pins sit above the control column. The
``issue_*``, ``scan_*`` and ``rst_n`` pins are on the west edge and the
``ring_*`` pins on the east edge.

North and south pins use M5 and M7, west and east pins M4 and M6. Signals
route on M1 to M7. The 3,691 north pins and the vertical buses that cross the
north macro row compete for about 13,000 tracks there (7,437 on M5 at 48 nm
and 5,578 on M7 at 64 nm across 357 um).

6 Clocks, resets and modes
==========================

The two clocks are asynchronous to each other.

============== ========= ========= ======================
Clock          Frequency Period    Uncertainty
============== ========= ========= ======================
``clk``        1.475 GHz 677.9 ps  20 ps setup, 8 ps hold
``ring_clk``   200 MHz   5.0 ns    20 ps setup, 8 ps hold
shift          100 MHz   10.0 ns   both clocks
============== ========= ========= ======================

In the ``func`` mode ``scan_en`` is held at 0, and in the ``shift`` mode at 1
with both clocks at 100 MHz. Each clock domain has its own chains, so no
lockup latch is needed.

The ``clk`` tree enters at the south centre and reaches the slot, queue and
output registers of every slice and the 32 macro clock pins, which hang on
the register tree. Clock gates sit on each collector slot in each slice, on
queue entries, output registers and load-return stations, with their test
enable on ``scan_en``.

Each reset is synchronized by two flip-flops and then acts as a synchronous
reset, so every flip-flop is a scan flip-flop. The synchronized reset is ORed
into the enable of every clock gate that covers reset state, because a
synchronous reset needs a clock edge. Each domain's reset state is also
synchronized into the other domain. The minimum reset length of 30 ns covers
two synchronizer stages and a clearing cycle in the own domain, three cycles
of the other domain (15 ns of ``ring_clk``), and a margin of three ring
cycles.

7 Timing budgets
================

Two paths set the clock. Each budget is at SS with the 5% derate, and with
10% on the macro, which has only a typical view.

=================================== ======== =====================================================
Path                                Budget   Fixed parts
=================================== ======== =====================================================
bank read (macro, bank bus, bank    677.9 ps macro clock-to-output 240, uncertainty 20, setup 25,
select, slot load)                           clock variation 15, so 378 ps for wire and two mux levels
grant to macro address (request     677.9 ps scan flop clock-to-output 65, macro setup 55, uncertainty
registers, grant, address select,            20, clock variation and skew 28, so 510 ps, with up to
wire to eight macros)                        230 um of wire from the control column to the far pins
=================================== ======== =====================================================

Hold at the macro inputs needs 50 ps, 63 ps with derate and uncertainty,
against about 41 ps that a flip-flop and a multiplexer give at FF. About
2,400 macro input pins therefore need delay cells, placed in the band at the
channel mouths. An earlier macro clock helps both this hold and the bank
read, and costs the address path, so the macro clock arrival is set from the
placed paths. Port paths start or end at a register next to the port.

7.1 Headroom for the capture compare
------------------------------------

The late change adds a 4-bit age compare to the load of every slot. A
slot's load is registered: the grant, the tag compare and the capture
decision in ``oc_collector`` end at the ``slot_load`` register in each slice
and at the collector's ``waiting`` and ``loading`` registers, and
``slot_load`` enables the slot's clock gates in the next cycle, when the
bank read arrives. The change compares ages in that bank-bus cycle, from
registers, and gates the slot clock-gate enable with the result (section
10), so the compare lands on the gate enables and beside the bank read,
which must both keep the headroom derived below. The capture decision in
the grant cycle gets no cell in series and is reported only.

The headroom is the delay of the compare in series with the capture
decision, as when the compared age comes with the granted entry. The
fastest form tried is an XOR2 for each bit, a NOR2 for each pair of bits and
an AND3 that joins the two pairs with the present enable. Each stage is
timed at the median slew and load of the capture logic in the routed design
of run 06 (24.5 ps and 1.58 fF, over the stages of the worst path to each
``slot_load`` copy). The AND3 drives the present buffer of the capture net,
so that net (median 21.4 fF, 63.6 ps at the D pins) and the setup of the
``slot_load`` flip-flop stay as they are. Driving the net itself, the AND3
would take 143 ps. Delays are read from the SS Liberty tables with the 5%
late derate, in LVT because that flavour has no share limit.

The table gives the stages.

==================== ============ =========== ======= ========
Stage                Cell         Input slew  Load    Delay
==================== ============ =========== ======= ========
bit compare          XOR2x1 (L)   24.5 ps     1.58 fF 34.0 ps
pair of bits         NOR2x1 (L)   27.0 ps     1.58 fF 18.5 ps
enable               AND3x1 (L)   24.7 ps     1.58 fF 35.7 ps
``slot_load`` setup  SDFHx1 (R)   63.6 ps     D pin   0
total                                                 88.2 ps
==================== ============ =========== ======= ========

The bank read and the gate enables must therefore keep 90 ps of setup slack
at SS. The same form takes 71.5 ps in SLVT and 119.3 ps in RVT, and the
four-level forms (XNOR2, NAND2, NOR2 and AND2, or XNOR2, AND4 and AND2) take
104.2 and 99.9 ps in LVT. The final stage of the flow reports the slack of
the bank read, of the capture decision and of the slot clock gate enables,
and ``make check-read-path`` fails when the bank read or the gate enables
are below the headroom. In the routed design of run 06 the bank read has
92.8 ps, the gate enables 165.2 ps and the capture decision 18.4 ps, which
is why the compare is not placed in series with the capture decision.

The headroom holds for the closed design, before the compare lands. On the
ECO database the compare's delay is in the timed paths, so the bank read,
the gate enables and the paths from the age registers are held to zero
setup slack at SS like every other path, because the derate and uncertainty
are already in that timing and a further 90 ps would count the compare
twice.

8 Power
=======

Static IR drop is held to 3% of each rail at SS (18.9 mV at 0.63 V), at the
power of the workload window of the four-collector workload run.

8.1 Grid
--------

The grid is built from the M1 and M2 followpins, lines on M8 and straps on
M9. The M9 straps run north-south, 2.0 um wide at a 6.0 um pitch for each
net, which is the widest strap and the closest wide-metal spacing (1.0 um)
that the rules allow. Rails and the macros' M4 supply bars run east-west, so
they join the straps that cross them by via stacks, two cuts wide from a
rail and up to six from a macro bar. The stacks are kept narrow because each
one crosses the signal layers. Where a strap covers only the end of a bar,
the generator fits five cuts, whose M5 of 0.480 um is an even multiple of
the minimum width (rule M5.W.3); those stacks are taken out after routing
(implementation flow, section 9.2), and the bar keeps the stacks of the
other straps that cross it.

Every M8 line lies over an east-west supply line of its own net: over each
rail in the logic band (0.20 um wide, one a row) and over each macro bar in
the macro rows (0.314 um wide, one every 0.384 um). A line over a line of its
own net covers no stack of the other net, and it touches the M8 landing of
every stack on the line beneath it, so M8 carries current east-west over the
whole core without stacks of its own. In the macro rows V8 arrays also join
the lines to the straps in the channels.

8.2 Currents and feed
---------------------

The table below gives the power at the workload window by group, as the
sign-off power check reports it, and the current that each rail carries.

====================== ========== ================
Group                  Power      Current per rail
====================== ========== ================
Macros, 32 x 5.67 mW   181.3 mW   288 mA
Clock network          7.5 mW     12 mA
Sequential cells       15.1 mW    24 mA
Combinational cells    26.5 mW    42 mA
Total                  230.4 mW   366 mA
====================== ========== ================

Each macro takes its Liberty power, 4.17 mW at the workload (3.98 mW of it
internal power of the clock pin), and the 1.5 mW of the requirements on top,
so the macros carry four fifths of the current. Cell leakage is 0.94 mW, so a
change of threshold voltage by slack would move the current by under half
a percent.

Sign-off feeds each rail at its bump array, one bump per rail on a 50 um
grid, 21 bumps and 17.4 mA per bump on average. Each bump is modelled by one
feed point on the nearest M9 strap of its net, at the bump's centre. A bump
lands on a pad, about 20 um across at this pitch, which joins every strap of
its net beneath it, three or four of them. The single point leaves the pad
out and so errs high. With a feed point on each strap under a 20 um pad the
drop is 9.7 mV on VDD and 7.9 mV on VSS.

8.3 Drop budget
---------------

The current of a bump spreads north-south on the M9 straps and east-west on
the M8 lines, which act together as one sheet of sqrt(R8 x R9) ohm per
square. From a feed of radius a the drop at distance r is about
I x R / (2 pi) x ln(r / a). The straps give each net 1.20 ohm per square and
the lines 1.08 (band) and 0.98 (macro rows), so the sheet has 1.11 ohm per
square and a bump of 17.4 mA loses 3.1 mV for each factor of e in distance.
From a 2 um feed point to the north edge, 36 um beyond the last bump row,
that is 11.0 mV. The grid without M8 over the band and with 1.6 um straps on
a 10.8 um pitch had about 3 ohm per square and lost 30 mV over the same
distance, which is why both layers are filled this far.

The drop is budgeted along the two worst paths, to a macro supply pin and to
a cell rail in the band, as the table below gives, with the single feed
point of section 8.2. A measured part is the fall in the worst drop of
either rail when that part's resistance is taken out, feed side first, in
the sign-off analysis of the routed design. The worst drops themselves are
15.0 mV (VDD, at a macro pin) and 12.9 mV (VSS, in the band).

=========================== ========= ======== ========= ========
Part                        Macro pin Measured Band cell Measured
=========================== ========= ======== ========= ========
M9 feed and north-south     10.0 mV   9.7 mV   8.0 mV    7.7 mV
M8 east-west                3.0 mV    2.7 mV   2.5 mV    2.1 mV
Via stacks                  2.0 mV    1.7 mV   3.5 mV    3.0 mV
Macro bars or rails         1.5 mV    1.2 mV   2.0 mV    1.6 mV
Sum                         16.5 mV   15.3 mV  16.0 mV   14.4 mV
Margin to 18.9 mV           2.4 mV             2.9 mV
=========================== ========= ======== ========= ========

9 Verification
==============

The testbench checks every port in every cycle against a transaction-level
reference model. Its workload run measures the FMA rate with four collectors
and gives the activity for power, and other runs cover two collectors,
latency, peak rate, mixed traffic with backpressure, the ring, resets, the
hazards of the design review and the due-return cases of its third section.
Two Murphi models check the writeback ordering (*malmesbury_oc protocol
models*). The block is flat, so no timing across a
hierarchy is needed.

10 Write age (ECO revision)
===========================

The write age is a late change, taken as an ECO on the routed database of
the frozen design with the outline, pins, macro placement and power grid
unchanged. The frozen RTL stays as it is, so that the frozen design can still
be rebuilt, and the change is applied to a copy. Its rules are in the
interface document (section 11). This section gives where the ages are kept,
why two writes of one register never share one, the decisions taken and the
cost. It holds for the queues with the book of due FP returns, in which an
entry is free, holds a write or is in its bank-bus cycle.

10.1 Age source
---------------

The queue of each bank (``oc_wb_queue``) keeps a 3-bit FP count
(``fp_count``) and a 3-bit SFU count (``sfu_count``), and stores the age
{port, count} beside the tag of the entry that a write takes
(``entry_age``). The FP count is read in the cycle in which the result is in
the FP port register, which is the cycle in which it takes its entry. The SFU
count is read while the result is in the skid buffer, and it cannot change
before that result takes its entry, because no other SFU result of the bank
can leave the buffer ahead of it. Every write therefore has its age from its
first cycle in the block, which is the first cycle in which a reader can be
compared with it (interface, section 4.2). The ages of the FP port register
and the skid buffer are selected from the counts by their registered bank
selects, and need no registers of their own.

The other sources considered fail as listed below.

========================== ==================================================
Count kept                 Failure
========================== ==================================================
one for the block          at 1.5 writes a cycle it comes round within 11 cycles, and a write can wait longer than that in an entry
one a bank, at the ports   about 21 FP results of a bank can pass an SFU result in the skid buffer (``SFU_WAIT`` of 15, then ``FP_LATENCY`` + 2 cycles for the book to empty), so its age comes round while it waits
one a bank, at the entry   a result in the skid buffer has no age yet when a reader that depends on it is allocated
one a register             4,096 flip-flops for 1,024 registers
========================== ==================================================

The separate SFU count lets an SFU result keep one age while FP results pass
it, and bit 3 keeps the ages of the two counts apart.

10.2 Allocation and capture
---------------------------

Each collector slot (``oc_collector``) gains one 4-bit register, the
expected age (``expected_age``). It is loaded at allocation with the age of
the newest matching write (interface, section 11.2), which the issue stage
(``oc_issue``) selects from the port, skid and entry ages with the match
signals of its source compare and each bank's allocation-order bit. The skid
buffer's age takes priority over the port register's, and both over the
entries'. Each bank's queue registers the age of its candidate write in
every cycle (``bus_age``), so in the bank-bus cycle that register holds the
age of the write on the bus. A slot reads its bank's bus age through its
own registered bank select (``slot_bank`` of the collector, loaded at
allocation). Every input of the compare is therefore a register loaded
before the cycle in which it is compared. No bus age is selected on the
allocation path, which is the tightest path of the block. The expected age
is loaded there, from the newest-match select, and section 10.7 gives the
timing of that path.

The waiting register of a slot is set at allocation when its source has a
matching write, and is 0 for a source that is read from its bank. It is
cleared by a load that is not blocked. The read request of a slot is its
used bit and not loaded, not loading and not waiting, as in the base design,
so a slot that waits on a write never reads its bank. The interface
document's wait for the dispatch rule (section 11.2) is a slot's unloaded
state, which covers slots of both kinds.

A capture is decided in the grant cycle by register tag, as in the base
design, and sets the slot load register in each of the eight slices. The age
compare is made at capture, in the bank-bus cycle. The slot's expected age is
compared with its bus age, and the result is joined with the slot's waiting
bit into one block signal:

.. code-block:: text

   block        = waiting and (expected age != bus age)
   enable       = slot load and not block
   waiting next = waiting and not enable
   capture      = (waiting next and (granted write tag == slot tag))
                  or (allocation and (granted write tag == new source tag))

The allocation term of the capture comes from the issue stage's source
compare, as in the base design, and reads nothing of the slot's previous
operation. A slot allocated in the grant cycle of a matching write is loaded
in the next cycle and compared there like any other.

A bank's bus age has no defined value in a cycle that follows no grant. It
has effect only through the block signal of a waiting slot whose load was
set by a write grant of that bank, so the register needs no valid bit. A
slot that reads its bank is not waiting, so its load is never blocked. A
slot allocated in the grant cycle of its write loads its bank select and
expected age at the same clock edge at which the bank registers the granted
write's age, so its first compare already has all three.

The block signal of each slot runs from its collector to the slot's clock
gates in the eight slices, where one gate joins it to the load enable. A slot
that reads its bank is not waiting, so a read load is never blocked. The path
from the macro through the bank bus and the bank select to the slot data
registers gains no cell, and the compare runs beside the macro access, from
registers loaded at the same clock edge. The compare is therefore not in
series with the tag compare of the capture decision, as section 7.1 assumes
for its headroom, where the path to the slot load registers has 18.4 ps. It
ends at the slot clock gate enables, which have 165.2 ps (section 10.7), and
at the waiting input of the capture decision.

The waiting bit is cleared by a load that is not blocked, and no longer by
the capture decision in the grant cycle. The ``loaded`` and ``ready`` states
of the collector take the same condition, and so does the wait for which
dispatch holds a younger writer, since dispatch reads a slot as waiting until
it is loaded (interface, section 11.2). A slot whose load was blocked is
therefore still waiting in that bus cycle, and takes a write of its register
that is granted in that same cycle.

The capture decision takes the waiting bit of the next cycle, not the
present one, so a slot that loads in this cycle takes no further write. A
write of its register granted in its load cycle, which only a result under
another register can give, would otherwise set the slot load again and be
loaded in the next cycle, when the slot no longer waits and nothing blocks
it. That term is formed from registers and the compare, and joins the
decision where the waiting bit did. It arrives long before the granted tag,
so the tag compare gains no cell in series. The read request still reads
the waiting register itself, because the two differ only in a cycle in which
the slot loads, when the load alone stops its request.

A blocked slot never reads its bank for that source. When an older write of
its register is on the bus, the write that carries the expected age is still
in an entry or in the skid buffer, because writes of one register reach the
bus in allocation order and the expected one is the newest. A read granted
before that write would return the old value, and the first cycle in which a
read would be safe is the bus cycle of that write, in which the slot loads
it anyway. Reads remain only for sources with no matching write at
allocation. Such a read is granted in the cycle after allocation at the
earliest, after any write that was then in its bus cycle.

The compare is not moved one cycle earlier, against the candidate age. A
slot allocated in the grant cycle of its write would then be compared with
the expected age of its previous operation, so it could wait for ever or load
an older write.

10.3 Uniqueness and wrap
------------------------

A capture needs the register to match first, so ages are compared only
between writes of one register. Two such writes on their way together never
share an age. Writes from different ports differ in bit 3. Writes of one
port and bank take their counts in allocation order and reach the bus in
that order, so while an earlier write is on its way, every later write of
its port and bank that holds a count is on its way too.

A write holds its count from the FP port register or skid buffer until the
end of its bank-bus cycle. Of one port and bank, the two entries hold at most
two such writes, counting one in its bank-bus cycle, whose entry can be taken
again in that cycle, and the FP port register or the skid buffer holds at
most one more. While the earlier write is on its way, at most two later
writes of its port and bank hold counts. The second later FP result finds
both entries holding data, so the bank grants the earlier write, its oldest,
in the cycle before that result arrives (interface, section 5.3). The second
later SFU result stays in the skid buffer until the earlier write's entry is
free. The count of a later write is therefore 1 or 2 ahead of the earlier
one while the earlier is on its way. The count wraps from 7 to 0, and a
distance of 1 or 2 modulo 8 is never 0, so at least five of the eight values
of a count are unused at any time.

The argument counts places, not cycles. The largest ``WR_WAIT`` and
``SFU_WAIT`` (15) and any ``READ_WAIT`` lengthen the time a write is on its
way, but a later write of its port and bank still needs a place that only
the earlier write's grant frees. While an SFU result waits in the skid
buffer, about 21 FP results of its bank can pass it and the FP count wraps,
but their ages differ from it in bit 3, and none of them writes its register
(interface, section 5.5).

10.4 Reset
----------

The two counts of each bank are reset with the queue state, by the
synchronized core reset. The age registers of entries and slots are data
registers without reset, as the tags are. An entry age is read only with its
entry's write, and a slot's ages only through the block signal, which is 0
while the slot is not waiting, so an unknown age after power-up never
reaches a control output.

A core reset in mid-flight discards every queued write and every collector,
so no age from before it is compared after it, and the first write of each
port and bank takes count 0. A result of an FP operation dispatched before
the reset returns while the core is still in reset (interface, section 9.3),
so it is ignored, sets no error and takes no count. The ring reset leaves
the counts unchanged.

10.5 Issue-side hold
--------------------

The hold of the interface document, section 5.2, kept an operation in the
issue register while two or more writes of one of its sources were on their
way. The ECO revision takes it out, for the reasons below.

- With the age compare it is no longer needed. Kept, it would leave the
  compare with nothing to do in any legal sequence, and the blocked load
  could be reached only by forcing.
- It stops the whole issue stage behind one operation for as long as the
  older write waits, which the write waits allow to be 15 cycles or more.
- Taking the two-match term out of the allocation condition shortens the
  allocation path, and the newest-match select that replaces it feeds only
  the new expected-age registers.

The newest-match select costs about 30 cells more than taking the age of a
single match, so the ECO stays small. The pipeline model of the writeback
ordering is extended with write ages and runs without the hold in the ECO
revision. It finds no error, and with the compare taken out it loads a
stale write (*Writeback ordering models*, ECO revision, section 6.2). The
model compares the age of the write on the bank bus with the slot's
expected age in the bus cycle, so it holds no bus age register, and moving
that register from the slots to the banks leaves it unchanged. Its
allocation counts a write that is granted in the same cycle as a match, so
such a slot waits and is compared in the bus cycle, and only a waiting slot
is ever compared, so a read load is never blocked.

10.6 Directed test
------------------

The directed case below is one in which a queued write would be captured
stale without the compare. It uses bank 0 with ``WR_THRESHOLD`` 3,
``WR_WAIT`` 15 and reads of bank 0 from other warps in every cycle, so a
write is granted only after waiting 15 cycles.

1. An FP operation writes R8 of warp 0. Its result W1 takes an entry of
   bank 0 and waits there.
2. An SFU operation writing R8 issues in the cycle of W1's ``fpw_valid``,
   and its result W2 is taken while W1 still waits.
3. A reader of R8 issues in the cycle of W2's transfer, followed by an
   operation with no source.

In the reader's issue-register cycle W1 is in an entry and W2 in the skid
buffer. The reader is allocated at once with W2's age, W1's bus cycle leaves
its slot unloaded, and it dispatches W2's value. The operation behind it is
allocated when a collector is free, without waiting for W1. A second run
writes W2 from the FP pipe, so that it is in the FP port register at the
reader's compare, and a third stops the reads once W2 has its entry, so that
W1 and W2 are granted back to back. With the block signal forced to 0 in the
testbench the reader dispatches W1's value and the data check fails, which
shows that the case rests on the compare.

On the base design the case passes, but only because of the issue-side hold.
The capture in ``oc_collector`` takes the first write of the register that
the bank bus carries, with no other check, and only the two-match term of
the allocation condition in ``oc_issue`` keeps the reader in the issue
register until W1 is written. With that term forced to 0 the base RTL
captures W1, as the variant without the hold of the writeback ordering
models does (*Writeback ordering models*, section 6.2). The base testbench
runs the case as hazard cases R4 and (b).

10.7 Cost and timing
--------------------

The change is built into the closed database, whose paths it must leave as
they were. The table below gives the setup slack at SS of each group of
pins that the change reaches, from the timing of the closed database of
run 11 with its extracted parasitics (the ECO stage's own report of the
closed design), and what the change puts in front of them.

==================================== ========= =========================================
Pins                                 Slack     Put in front by the change
==================================== ========= =========================================
slot clock-gate enables, 120         +220.4 ps the block term, one gate in each slice
capture decision, waiting input, 16  +25.0 ps  the early waiting term of its slot, from
                                               registers (input at 361 to 520 ps, gate
                                               outputs at 532 to 801 ps)
slices' ``slot_load``, 120           +25.0 ps  nothing
collectors' ``loading``, 15          +28.2 ps  nothing
collectors' ``waiting``, 15          +38.0 ps  its new next state
collectors' ``loaded``, 15           +32.1 ps  the block term
collectors' ``ready``, 5             +9.2 ps   the block term, through ``loaded``
collectors' ``used``, 15             +7.6 ps   the allocation without the hold
slices' ``slot_bank``, 480           +17.3 ps  the allocation without the hold
collectors' ``source``, 90           +32.3 ps  the allocation without the hold
issue ``head_op``, 54                +15.8 ps  the allocation without the hold
queue ``entry_tag``, 80              +57.4 ps  nothing (entry ages load beside them)
==================================== ========= =========================================

The table sets the structure. The capture decision and the slot loads behind
it have 25 ps, so no cell of the change may stand in series there, and the
first design's per-slot bus age, loaded from the next-cycle bank select,
added a select and 120 registers to the allocation path, whose ends have 7.6
to 17.3 ps. The design therefore keeps every input of the compare a register
(the bank's bus age, the slot's expected age and its registered bank
select), gives the capture decision an early waiting term from registers,
which arrives ahead of the granted tag that those gates wait for, and joins the block term to the
slot load only at the clock-gate enables, which have 220 ps. The hold
removal changes the allocation choice itself, so it is taken by giving the
shared select nets of the allocation new drivers, as in the earlier
attempts, so that no register loaded at allocation is copied.

The registers added are listed below. All are scan flip-flops and join the
nearest scan chains.

================== ====================================================== ==================
Unit               Registers added                                        Flip-flops
================== ====================================================== ==================
``oc_wb_queue``    2 entry ages and the bus age of 4 bits, FP and SFU     18 a bank, 72
                   counts of 3 bits
``oc_collector``   expected age of 4 bits for 3 slots                     12 a collector, 60
total                                                                     132
================== ====================================================== ==================

The compare, the early waiting term and the block term are built by hand
(``scripts/eco_hand.py``) from the registers of the closed design and the
new ones, and the patched synthesis gives the rest: the counts and entry
ages of the queues, the newest-match select into the expected ages, the new
next states of ``waiting``, ``loaded`` and ``ready``, and the new drivers of
the allocation nets. The hand-built cells of each slot are listed below,
with approximate delays at SS in SLVT.

============== ========== ================================================ =========
Cell           Count      Function                                         Delay
============== ========== ================================================ =========
OA22x2         8 a slot   bus age of the slot's bank, two banks a cell      about 25 ps
NAND2x1        4 a slot   bus age bit of the slot                          about 12 ps
XOR2x1         4 a slot   bit compare with the inverted expected age       about 25 ps
AND4x1         1 a slot   ages equal                                       about 25 ps
INVx1          1 a slot   loading, true                                    about 8 ps
AOI21x1        1 a slot   early waiting term, waiting and not (loading and about 15 ps
                          ages equal)
NOR2x1         1 a slot   block, waiting and not ages equal                about 15 ps
NOR2x1         1 a slice  clock-gate enable, slot load and not block       about 15 ps
============== ========== ================================================ =========

That is 421 cells and 76 registers by hand (one inverter of it for the slot
that ``eco/hand_fixes.txt`` names), and 56 registers and about 1,550 cells
from the patched synthesis (1,382 rebuilt for the closed design's times and
164 inverters in the edits of the first trial). With the register outputs
at about 360 ps, the early waiting term comes at about 470 ps before wire,
against capture-gate outputs at 532 to 801 ps, and the block term reaches
the clock-gate enables at about 600 ps with its buffers, against 798 ps
required. These are estimates. In the ECO database of run 19 the latest
enable is reached at 808 ps against 803 ps required, since the banks' bus
age registers are clocked 40 ps late and drive twelve compare gates each,
and the block signal passes two buffers to the slices.

The size of the change is held to goals derived from that estimate before
its layout:

- Cells added: about 2,050 from the edits, taps that stay at closed drivers
  (about 100), a buffer tree for each block signal (about 60) and clock
  leaf buffers (about 20), so about 2,250 before repair. Repair may add as
  many again as a third of that on the new paths, so the goal is 3,500.
- Cells moved: closed cells are fixed while new ones are legalized, and
  repair may not resize them, but repair places its own buffers with the
  legalizer, which shifts a neighbour by a site or a few. With repair
  expected to add a few hundred buffers, each shifting about one closed
  cell, the goal is 1,000.
- Nets rerouted: every new net and every closed net that gains or loses a
  pin (about 4,000 in the first round), and in each further round the nets
  of the cells that repair changed. The goal is 8,000, twice the first
  round.
