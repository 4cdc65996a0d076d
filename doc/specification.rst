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

8 Power
=======

The grid uses the M1 and M2 followpins and straps on M8 (horizontal) and M9
(vertical). Rails and the macros' M4 pins run horizontally, so they are
joined by via stacks to the M9 straps, which cross them, and M8 joins only
M9. A stack from M8 onto a parallel rail would leave bars that block the
vertical tracks over the macro rows.

Static IR drop is held to 3% of each rail at SS (18.9 mV at 0.63 V). The
macros take 32 x 1.5 mW = 48 mW, 76 mA at 0.63 V. Sign-off feeds each rail
at points on its M9 straps on a 50 um grid, which stand in for the bump
array.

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
