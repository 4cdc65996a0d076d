.. ===========================================================================
.. interface.rst: ports, registers and ordering rules of malmesbury_oc
.. ===========================================================================

=================================
malmesbury_oc interface
=================================

1 Design
========

``malmesbury_oc`` is the operand collector and writeback arbiter of one SM
sub-partition. It takes decoded operations from the warp scheduler, reads
their source registers from a 64 KB register file in 32 single-port SRAM
macros, and dispatches 16-lane FP32 operands to the FP pipe (three operands)
and to the special-function unit, SFU (one operand). Results come back
through per-bank writeback queues. A collector that waits on a register
captures the value from the bank bus as it is written, instead of reading it
again. A 544-bit load-return bus from the neighbour sub-partition passes
through the block in two pipeline stations. Configuration registers are
reached over an 8-bit register ring on a clock of its own.

Everything in this document can be seen at the ports. Section 6 gives the
outcome wherever two requests meet on one register or resource.

1.1 Parameters
--------------

The parameters and fixed sizes are listed below.

============== ======= ==================================================
Name           Value   Meaning
============== ======= ==================================================
``COLLECTORS`` 5       collector units, accepted range 2 to 5
``RING_NODE``  1       node number of this block on the register ring
``FP_LATENCY`` 4       cycles from ``fpd_valid`` to the result's ``fpw_valid``, 1 to 8
Warps          16      warp field is 4 bits
Registers      64      per warp, register field is 6 bits
Lanes          16      32 bits each, so one register is 512 bits
Banks          4       bank = (register[1:0] + warp[1:0]) mod 4
Rows           256     per bank, row = {warp[3:0], register[5:2]}
Queue entries  2       per bank, shared by FP and SFU writes
============== ======= ==================================================

A register address is the 10-bit value {warp[3:0], register[5:0]}. Each bank
holds eight ``fakeram_256x64`` macros, and macro k of a bank holds bits
64k+63 to 64k of every row (lanes 2k and 2k+1).

2 Ports
=======

All ports except ``ring_*`` and ``ring_rst_n`` belong to ``clk``. Every output
is driven by a register, so no input reaches an output through logic alone.

================== ===== ===== ========== ==========================================
Port               Dir   Width Clock      Function
================== ===== ===== ========== ==========================================
``clk``            in    1                core clock, 1.475 GHz
``rst_n``          in    1     async      core reset, active low
``ring_clk``       in    1                register ring clock, 200 MHz
``ring_rst_n``     in    1     async      ring reset, active low
``issue_valid``    in    1     clk        operation offered
``issue_ready``    out   1     clk        operation taken when both are high
``issue_op``       in    64    clk        decoded operation (section 3.1)
``fpd_valid``      out   1     clk        FP dispatch, one cycle a dispatch
``fpd_ctl``        out   32    clk        FP control word (section 3.2)
``fpd_a``          out   512   clk        operand A
``fpd_b``          out   512   clk        operand B
``fpd_c``          out   512   clk        operand C
``sfd_valid``      out   1     clk        SFU dispatch offered
``sfd_ready``      in    1     clk        SFU takes it when both are high
``sfd_ctl``        out   16    clk        SFU control word (section 3.2)
``sfd_a``          out   512   clk        SFU operand
``fpw_valid``      in    1     clk        FP result, no backpressure
``fpw_reg``        in    10    clk        register address of the result
``fpw_data``       in    512   clk        result
``sfw_valid``      in    1     clk        SFU result offered
``sfw_ready``      out   1     clk        SFU result taken when both are high
``sfw_reg``        in    10    clk        register address of the result
``sfw_data``       in    512   clk        result
``l1_in_valid``    in    1     clk        load-return word from the south
``l1_in_data``     in    544   clk        load-return data
``l1_out_valid``   out   1     clk        the same word, two cycles later
``l1_out_data``    out   544   clk        load-return data to the north
``ring_in_valid``  in    1     ring_clk   ring byte valid
``ring_in_data``   in    8     ring_clk   ring byte
``ring_out_valid`` out   1     ring_clk   ring byte valid
``ring_out_data``  out   8     ring_clk   ring byte
``scan_en``        in    1     both       scan shift enable, 0 in functional mode
``scan_in``        in    16    both       chain inputs, chain 15 on ring_clk
``scan_out``       out   16    both       chain outputs, 0 in the RTL
================== ===== ===== ========== ==========================================

Every transfer with valid and ready takes place in a cycle in which both are
high. Valid never waits for ready. Once ``sfd_valid`` is high, it and
``sfd_ctl`` and ``sfd_a`` hold until the transfer. ``issue_valid`` and
``sfw_valid``, with their data, may change or fall before the transfer. The
block never lowers ``sfw_ready`` or ``issue_ready`` because of the other
side's valid.

The data outputs hold their values between transfers: ``fpd_ctl``,
``fpd_a``, ``fpd_b`` and ``fpd_c`` keep the last FP dispatch, ``sfd_ctl`` and
``sfd_a`` the last SFU dispatch, and ``l1_out_data`` the last load-return
word. Before the first transfer after power-up their value is unknown.

3 Formats
=========

3.1 Operation
-------------

The fields of ``issue_op`` are listed below.

=========== ========= ===================================================
Bits        Field     Meaning
=========== ========= ===================================================
3:0         warp      warp number
9:4         dest      destination register
15:10       src_a     source register A
16          a_valid   source A is used
22:17       src_b     source register B
23          b_valid   source B is used
29:24       src_c     source register C
30          c_valid   source C is used
31          unit      0 for the FP pipe, 1 for the SFU
39:32       opcode    operation code, passed through
63:40       modifier  modifier bits, 14 of which pass to the FP pipe
=========== ========= ===================================================

Every operation writes its destination. An SFU operation reads source A only,
and its ``b_valid`` and ``c_valid`` are ignored. The source and destination
registers are all in the operation's own warp.

3.2 Control words
-----------------

``fpd_ctl`` is {opcode[7:0], modifier[13:0], dest[5:0], warp[3:0]} and
``sfd_ctl`` is {opcode[5:0], dest[5:0], warp[3:0]}, where modifier[13:0] is
``issue_op[53:40]``. Modifier bits 23:14 (``issue_op[63:54]``) are reserved
and not read. An operand whose source is not used is dispatched as
zero. ``fpw_reg`` and ``sfw_reg`` are {warp[3:0], register[5:0]}.

4 Transfers and latency
=======================

4.1 Pipeline
------------

Cycle 0 is the cycle of the issue transfer. The operation is in the issue
register in cycle 1, where a free collector is chosen and its sources are
compared with the writes on their way to the banks. In cycle 2 each bank
grants one read or one write, and in cycle 3 the macro is read and the slot
loads from its bank bus. In cycle 4 the dispatch stage chooses a ready
collector for each unit, and in cycle 5 ``fpd_valid`` or ``sfd_valid`` is
high. Issue to FP dispatch is therefore 5 cycles when no bank conflict,
busy collector or pending write delays the operation. An operation with no
used source has nothing to read and dispatches in cycle 2, so its valid is
high in cycle 3.

Up to two operations wait in the issue stage. Outside reset,
``issue_ready`` is high in every cycle that starts with fewer than two
operations in the issue stage, and low otherwise. The issue register takes
the next operation in the cycle in which its operation is allocated, also to
a collector freed by a dispatch in that cycle. The operation takes the
lowest-numbered enabled collector that is free, or that a dispatch in that
cycle frees for allocation (section 5.5).

4.2 Writeback
-------------

An FP result (``fpw_valid``) is taken in every cycle in which it is high. It
enters the FP port register in the next cycle. The FP pipe has a fixed
latency: the result of an operation dispatched with ``fpd_valid`` high in
cycle t has ``fpw_valid`` high in cycle t + ``FP_LATENCY`` and is in the FP
port register in cycle t + ``FP_LATENCY`` + 1. Results return in dispatch
order, so at most one is due in a cycle (section 5.3), and ``fpw_reg`` must
equal the destination of the operation whose result is due. The result is
taken by the bank that ``fpw_reg`` names.

``STATUS.fp_return_error`` (section 7) is set in these cases:

- a result arrives in a cycle in which no result is due in the bank that
  ``fpw_reg`` names, and the result is dropped,
- a result is due and no result for that bank arrives (``fpw_valid`` low, or
  ``fpw_reg`` in another bank), and nothing is written for it,
- a result arrives in its due bank with another register, and it is written
  under the register that ``fpw_reg`` gives.

An SFU result enters a one-entry skid buffer. ``sfw_ready`` is high while the
buffer is empty, so back-to-back SFU results are taken every second cycle.
The buffer empties when its bank has a free entry. SFU results may return in
any order.

A result transferred in cycle 0 is in its port register in cycle 1. If its
bank has no older write waiting, it can be granted there, written to the
macro at the end of cycle 1, and carried on the bank bus in cycle 2. A slot
that waits on it holds it in cycle 3. Otherwise the result waits in its
queue entry, and a waiting slot holds it by cycle 4 at the latest when no
other request competes for the bank. An SFU result always passes through a
queue entry, so its capture takes one cycle more than an FP result's.

An operation whose only used source is captured from a write granted in
its own issue-register cycle dispatches in cycle 3, so its valid is high in
cycle 4.

4.3 Load return
---------------

``l1_in_valid`` and ``l1_in_data`` pass through two registered stations and
appear on ``l1_out_valid`` and ``l1_out_data`` exactly two cycles later. The
data stations load only when the word is valid.

5 Ordering rules
================

5.1 Issue rule
--------------

The warp scheduler keeps a scoreboard. It may issue an operation only when
every earlier operation that writes one of its sources, or its destination,
has transferred its result (``fpw_valid`` high, or ``sfw_valid`` and
``sfw_ready`` both high). An operation may issue in the same cycle as that
transfer. The scheduler predicts the FP result's cycle from the fixed FP
latency, so a dependent FP operation can issue with its producer's
``fpw_valid``. An SFU result counts only when it is taken, so
``sfw_valid`` with ``sfw_ready`` low does not allow the dependent operation
to issue.

Read-after-write and write-after-write order up to the writeback ports is
therefore kept by the scheduler. The block keeps every order after the
ports, by the rules below.

5.2 Source compare
------------------

In cycle 1 each used source is compared with every write of that register
that has not yet reached its macro. Such a write can be in one of these
places:

- the FP port register, when its result is due (a dropped result is never
  counted),
- the SFU skid buffer,
- a queue entry that holds data, including one granted in this cycle.

A result in the FP port register and the entry that it takes are one write,
counted once. A write whose bank-bus cycle is the current cycle is already in
the macro and is not counted. An FP result that is due but has not yet arrived is not
counted, because the issue rule keeps the operation from depending on it.

The outcome for each source is as follows:

===================== ============================================================
Matching writes       Outcome
===================== ============================================================
none                  the register is read from its bank
one                   the slot waits and loads the first write of that register that the bank bus carries
two or more           the operation stays in the issue register, and the compare is repeated next cycle
===================== ============================================================

The third row keeps a reader from taking an older write of its register
when a newer one is also on its way. The operation is allocated once only
the newest write remains. Each distinct source register is read once, and
every slot that names it loads from that read.

5.3 Queue entries
-----------------

Each bank has two entries, shared by FP and SFU writes, and a book of due FP
returns. An entry is free, holds a write with its data, or is in its
bank-bus cycle, the cycle after its write is granted. An entry in its
bank-bus cycle can be taken again.

- An FP operation reserves an entry of its destination bank for the cycle in
  which its result is due. It is entered in the bank's book in the cycle
  before its ``fpd_valid`` (cycle t), its result is due in the FP port
  register in cycle t + ``FP_LATENCY`` + 1, and it takes an entry in that
  cycle.
- An SFU result takes an entry when it leaves the skid buffer. In each cycle
  the FP port register takes an entry first, and the skid buffer takes one of
  those left.
- When a result is due in the next cycle and its bank would otherwise end
  the current cycle with both entries holding data, the bank grants its
  candidate write in the current cycle, ahead of any read (section 5.4).

A due result therefore always finds a free entry, without holding one
before it arrives, and a stream of FP results into one bank is written at
one a cycle. The FP dispatch is not held for a free entry, but it is held
for the two waits below, so that neither an SFU result nor a read waits
without bound behind a stream of FP results. Each holds FP operations with a
destination in that bank. The book then empties within ``FP_LATENCY`` + 2
cycles, the forced writes stop, and the waiting request is served.

- The SFU result in the skid buffer has waited ``SFU_WAIT`` cycles or more.
- The bank has granted a write over a waiting read request in each of the
  last ``READ_WAIT`` cycles or more.

5.4 Bank grant
--------------

Each bank grants one read or one write per cycle. The candidate write is the
oldest entry, in allocation order, whose data is present (a filled entry, or
a due FP result in the FP port register). The write wins when the bank has
no read request, when a due result needs it (section 5.3), when the number
of entries with data present reaches ``WR_THRESHOLD`` (the skid buffer is
not counted, so a threshold of 3 is never reached), or when the candidate has
waited ``WR_WAIT`` cycles since its data arrived. Otherwise the oldest
collector with a read request in that bank wins. A collector asks for one
read of a bank at a time, for its sources in slot order (A, B, C). Writes of
one register therefore reach the macro in the order of their entries.

5.5 Dispatch
------------

For each unit, the dispatch stage takes the oldest collector that is ready
(every used slot loaded) and may go:

- no older collector still waits to load a source equal to its destination
  (a younger write never reaches the bank ahead of an older read),
- for the FP pipe, the SFU skid buffer holds no write of its destination
  register, so that an FP write never overtakes an older SFU write of one
  register, and neither wait of section 5.3 holds its destination bank,
- for the SFU, the SFU output register is empty or is taken in this cycle.

One FP and one SFU dispatch can take place in the same cycle. A collector
that dispatches to the FP pipe, or to an empty SFU output register, can be
allocated again in that cycle. One that dispatches to the SFU in the cycle
in which the previous SFU dispatch is taken can be allocated from the next
cycle. A disabled collector
(``COLL_EN``) is never allocated, and an operation already in it completes.

6 Outcomes where requests meet
==============================

The table below lists every case in which two requests meet on one register
or resource, with its outcome.

=========================================== =====================================================
Case                                        Outcome
=========================================== =====================================================
read and write of one bank in one cycle     one is granted (section 5.4), the other waits
write of R granted while a reader of R      the reader waits for it and loads it from the bus
is being allocated
write of R on the bank bus while a reader   the reader reads the bank after the write
of R is being allocated
two writes of R on their way at allocation  the reader stays in the issue register (section 5.2)
SFU result and an FP result in the FP port   the FP result takes it, the SFU result waits in the
register for the last free entry of a bank  skid buffer
SFU result for the last free entry, with    the SFU result takes it, and the bank writes its oldest
an FP result due in the next cycle          entry in that cycle, ahead of reads
FP result due while both entries of its     the bank writes its oldest entry in the cycle before,
bank would hold data                        and reads in that bank wait (``READ_WAIT`` bounds it)
SFU result in the skid buffer and an FP     the FP operation waits until the SFU result has an
operation writing the same register         entry
older reader and younger writer of R        the writer does not dispatch until the read is done
FP and SFU dispatch in one cycle            both go, from different collectors
two ready collectors for one unit           the older goes
two collectors with reads in one bank       the older is granted
FP and SFU results in one cycle             both are taken, each into its own port register
ring access and traffic                     independent, the access takes effect in one cycle
=========================================== =====================================================

7 Configuration registers
=========================

The registers are 16 bits wide and are reached over the register ring.
Addresses not listed read as zero and ignore writes.

======== ================== ====== ========== ==========================================================
Address  Name               Access Reset      Function
======== ================== ====== ========== ==========================================================
0x00     ``ID``             R      0x4F10 + C block identification, C = ``COLLECTORS``
0x01     ``COLL_EN``        RW     all ones   bit c enables collector c, bits ``COLLECTORS`` and up read 0
0x02     ``WR_THRESHOLD``   RW     2          bits 1:0, writes with data present at which a write wins
0x03     ``WR_WAIT``        RW     4          bits 3:0, cycles after which a waiting write wins
0x04     ``SFU_WAIT``       RW     8          bits 3:0, skid buffer wait that holds FP dispatch to its bank
0x05     ``STATUS``         RC     0          bit 0 ``fp_return_error``, sticky
0x06     ``READ_WAIT``      RW     8          bits 3:0, read wait that holds FP dispatch to its bank
0x08     ``CONFLICT0``      RC     0          cycles in which bank 0 left a request ungranted, saturating
0x09     ``CONFLICT1``      RC     0          the same for bank 1
0x0A     ``CONFLICT2``      RC     0          the same for bank 2
0x0B     ``CONFLICT3``      RC     0          the same for bank 3
======== ================== ====== ========== ==========================================================

RC registers are cleared by a write, whatever the data. An event in the
cycle of the clearing write is kept: ``STATUS`` stays set, and a counter
restarts at one. A ``WR_THRESHOLD`` of 0 makes a waiting write win every
time. A ``WR_WAIT``, ``SFU_WAIT`` or ``READ_WAIT`` of 0 acts as 1. For the
conflict counters, each collector with a read request in the bank counts
once, and so does each write with data present (section 5.4). The skid
buffer does not count. A cycle counts when two or more requests meet.

8 Register ring
===============

8.1 Frames
----------

A frame is four bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high, and frames are separated by at least one idle cycle.

==== =====================================================================
Byte Content
==== =====================================================================
0    bit 7 response, bit 6 write, bits 5:0 node
1    register address
2    data bits 7:0
3    data bits 15:8
==== =====================================================================

The ring master keeps one frame on the ring at a time, and sends the next
request only after the previous frame has come back to it.

8.2 Node behaviour
------------------

A frame that is a response, or is addressed to another node, is forwarded:
each byte appears on ``ring_out`` one ``ring_clk`` cycle after it arrives.

A request for ``RING_NODE`` is taken when the node is idle and the core is
out of reset. The node then sends nothing for that frame until the access is
done in the ``clk`` domain. It then sends a response frame with bit 7 set and
the other header bits and the address unchanged. The data bytes carry the
register's value for a read, and the request's data bytes for a write. At
the rated clocks the response starts six ``ring_clk`` cycles after the
request's last byte arrives, or later while the node forwards another frame.
A request that the node cannot take, because an access is in progress or the
core is in reset, is forwarded unchanged, so the master sees its own request
come back. A frame that arrives while the node sends a response is dropped.

The access crosses to ``clk`` by a toggle handshake. The request's address,
data and direction are held in ``ring_clk`` registers while the request
toggle is synchronized, and the response data is held in ``clk`` registers
while the acknowledge toggle is synchronized back.

9 Resets
========

Both resets are asynchronous inputs. Each is synchronized into its own
domain by two flip-flops and then acts as a synchronous reset. Only control
state is reset: valid bits, collector and queue state, the books of due FP
returns, counters and configuration registers. The register file and data registers keep their
contents.

9.1 Core reset
--------------

While the ``clk`` domain is in reset, ``issue_ready``, ``sfw_ready``,
``fpd_valid``, ``sfd_valid`` and ``l1_out_valid`` are low, and
``fpw_valid``, ``l1_in_valid`` and ``sfd_ready`` are ignored. Operations in
the block, queued writes, due FP results and the load-return stations are
discarded, and the
configuration registers return to their reset values. The ring node sees the
core reset through a synchronizer. A ring request whose access has not been
done is answered by returning the request frame unchanged, and requests that
arrive while the node sees the core in reset are forwarded unchanged.

9.2 Ring reset
--------------

While the ``ring_clk`` domain is in reset, ``ring_out_valid`` is low and
``ring_in_valid`` is ignored. The configuration registers keep their values.
An access that the core has already taken is done, and its response is
discarded. The core sees the ring reset through a synchronizer and drops a
pending handshake, so that both toggles start equal after the reset.

9.3 Minimum length and release
------------------------------

Each reset must be held low for at least 30 ns with both clocks running in
functional mode (six ``ring_clk`` cycles and 45 ``clk`` cycles). That covers
the two synchronizer stages of its own domain, the clearing cycle, and three
cycles of the other domain to see it. It also covers the FP pipe: an
operation dispatched before the reset returns its result within
``FP_LATENCY`` + 1 cycles, at most 9, while the core is still in reset, so no
such result arrives after the release. The resets may be applied alone or
together, in any order.

The outputs that section 9.1 holds low are low from the third ``clk`` edge
after ``rst_n`` falls, and the ring node's view of the core reset follows
within three ``ring_clk`` cycles. ``ring_out_valid`` is low from the third
``ring_clk`` edge after ``ring_rst_n`` falls.

After ``rst_n`` rises, ``issue_ready`` and ``sfw_ready`` rise within four
``clk`` cycles, and the first transfer in the cycle in which they are high is
taken normally. The load-return stations take words from the cycle before
``issue_ready`` rises. After ``rst_n`` rises, the node takes a request that
starts four ``ring_clk`` cycles after ``issue_ready`` rises, or later. After
``ring_rst_n`` rises, the node takes a request that starts four ``ring_clk``
cycles later or after. A frame that starts earlier is dropped.

10 Scan
=======

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. Chains 0 to
14 are clocked by ``clk`` and chain 15 by ``ring_clk``, and each chain runs
from ``scan_in[i]`` to ``scan_out[i]``. Clock gates are open while
``scan_en`` is high. In functional mode ``scan_en`` is low.

The scan ports have the budgets below, about 40% of their clock period, and
the functional ports keep their functional budgets in shift mode.

========================================= ============== ====== ========
Ports                                     Clock          Mode   Budget
========================================= ============== ====== ========
``scan_in[14:0]``, ``scan_out[14:0]``     ``clk``        func   270 ps
``scan_in[15]``, ``scan_out[15]``         ``ring_clk``   func   2.0 ns
``scan_in``, ``scan_out``                 both           shift  4.0 ns
``issue_ready``                           ``clk``        both   300 ps
``sfd_ready``                             ``clk``        both   340 ps
``sfw_ready``                             ``clk``        both   270 ps
========================================= ============== ====== ========

11 Write age (ECO revision)
===========================

The ECO revision gives every write on its way to a bank a 4-bit age, and
every collector slot that waits on a write the age of the write that it must
load. A slot loads a write from its bank bus only when both the register and
the age are the ones it waits for, so it never loads an older write of its
register. Sections 1 to 10 hold in the ECO revision except where this section
replaces them.

11.1 Age of a write
-------------------

Each bank keeps two 3-bit counts, modulo 8, of the FP results and of the SFU
results that it has taken since the core reset. A write's age is {port,
count}. Bit 3 is 0 for an FP result and 1 for an SFU result, and bits 2:0 are
the count of its port in its bank when the bank takes the write. That count
then advances by one. The age of a write in each place is listed below.

==================== ==========================================================
Place                Age
==================== ==========================================================
FP port register     {0, FP count of the bank that ``fpw_reg`` names}, taken in this cycle with its entry
SFU skid buffer      {1, SFU count of its bank}, taken in the cycle in which the result leaves the buffer
queue entry          the age that its write took
bank bus             the age of the write granted in the previous cycle
==================== ==========================================================

A bank's SFU count advances only when the result in the skid buffer takes an
entry there, so an SFU result keeps one age for its whole wait. A result that
its bank does not take (section 4.2) takes no count.

Two writes of one register on their way at the same time, in the places of
section 5.2 or in their bank-bus cycle, never have the same age. Writes from
different ports differ in bit 3. Of two writes of one port and bank, the later
has a count 1 or 2 ahead of the earlier for as long as the earlier is on its
way, at every ``WR_THRESHOLD``, ``WR_WAIT``, ``SFU_WAIT`` and ``READ_WAIT``
setting.

11.2 Source compare and capture
-------------------------------

In cycle 1 each used source is compared with the writes of section 5.2 as in
the base rules. The outcome table of section 5.2 is replaced by the one below.

===================== ==========================================================
Matching writes       Outcome
===================== ==========================================================
none                  the register is read from its bank
one or more           the slot takes the age of the newest matching write, waits, and loads the write of that register and age from the bank bus
===================== ==========================================================

The newest matching write is the one in the skid buffer when it matches,
then the one in the FP port register, and otherwise the matching entry that
comes later in its bank's allocation order. A write of a register in the FP
port register or the skid buffer is newer than every entry of that register,
by the issue rule (section 5.1) and the skid-buffer rule of section 5.5. The
two hold writes of one register at the same time only after an FP result
that arrives under another register (section 4.2). The skid buffer's write
is then the newer, because it takes its entry after the port register's.

An operation is never held in the issue register because of matching writes.
An older write of the slot's register can be on the bank bus before the one
that the slot waits for. The slot does not load it and goes on waiting, so
that it still loads a write of its register granted in that same cycle. It
never reads its bank for that source. The write that it waits for is loaded
with the latency of section 4.2.

A slot that waits on a write waits from its allocation until the end of the
bank-bus cycle in which it loads, and a blocked load does not end the wait.
A slot that reads its bank never waits. The dispatch rule of section 5.5
holds a younger writer while the older reader's slot is unloaded, whether it
waits on a write or reads its bank, and without a blocked load that ends in
the same cycle as in sections 1 to 10. A write of the
slot's register that is granted in the cycle in which the slot loads is not
loaded, so the slot keeps the write that it loaded until it dispatches.

11.3 Outcomes
-------------

The first two rows below replace the rows of section 6 for two writes of R on
their way at allocation and for an older reader that waits on a write and a
younger writer of R, and the others are added to that table. An older reader
that reads its bank and a younger writer of R keep the row of section 6. The
last two arise only after an FP result that arrives under another register
(section 4.2).

=========================================== =====================================================
Case                                        Outcome
=========================================== =====================================================
two or three writes of R at allocation      the reader is allocated, and its slot loads the newest write only
older reader waiting on R, younger writer   with the awaited write granted in cycle g, the writer can be chosen from g+2, so its ``fpd_valid`` is high in g+3 at the earliest, or g+4 when the reader goes to the FP pipe, as in sections 1 to 10, and never while the reader waits after a blocked load
older write of R on the bus, newer awaited  the slot does not load it and goes on waiting
older and newer of R granted back to back   the slot loads the newer in the cycle after its grant
write of R granted in the slot's load cycle the slot does not load it and keeps the write that it loaded
FP port register and skid buffer hold R     the slot takes the skid buffer's age and loads that write
=========================================== =====================================================

11.4 Reset
----------

A core reset sets both counts of every bank to 0, together with the queue and
collector state of section 9.1. No write and no waiting slot outlasts the
reset, so an age given before it is never compared after it. A ring reset
leaves the counts unchanged. The minimum reset lengths of section 9.3 are
unchanged.
