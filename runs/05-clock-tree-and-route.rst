.. ===========================================================================
.. 05-clock-tree-and-route.rst: clock trees, routing and GDS
.. ===========================================================================

==============================================
Run 05: clock trees, routing and GDS
==============================================

The flow was extended from the placed database of run 04 through the clock
tree, global and detailed routing, fill and the merged GDS. Fourteen trial
builds at the clock-tree stage decided the settings of commit a715991. A
whole build from an empty folder takes 191 s with eight threads (synthesis
8, floorplan 13, placement 50, clock tree 33, global route 25, detailed
route 14 and final 48 seconds), and a second build gave a byte-identical
DEF.

The first tree hung each macro clock pin on the nearest register-tree leaf.
The pin sits 42 um up its channel and loads 25 fF, so the macros were
clocked 180 to 270 ps late, hold at the macro data inputs missed by 134 ps
and repair placed 16,000 hold cells. Each macro now gets its own buffer at
its channel mouth, fed from a free-running net of the register tree, and
the macro clock arrival is aimed 5% before the registers' mean. The placed
paths (bank read +92.6 ps, address +31.6 ps) pointed to a later macro clock,
but the macro-input hold cells land after the write multiplexer and slow
the write select too. Clock gates with more than 32 registers are copied
before the tree is built (326 copies), because large gates were clocked
195 ps early and broke enables that come straight from ports.

The table below gives the trials that decided the settings. Figures are at
the clock-tree stage unless marked.

==== ========================================= ======================= ========= ========== ======
Run  Change                                    WNS / TNS (ps)          Hold (ps) Hold cells Util
==== ========================================= ======================= ========= ========== ======
1    macros on the nearest leaf, default tree  -79.0 / -3,697          -134.2    15,938     65.1%
2    buffer at the channel mouth               -76.6 / -2,409          -45.6     15,986     64.9%
3    LVT clock buffers, feed up the tree       -41.5 / -878            +10.0     15,911     64.8%
5    gate copies of at most 32, aim +20 ps     -36.0 / -2,144          +10.0     15,504     64.8%
8    macro clock aim 0                         -36.5                   +1.5      10,093     64.2%
9    macro clock aim -5%                       -33.3                   +9.4      7,722      63.7%
13   route hold margin 10 ps                   final +13.6             +3.9      10,887     64.1%
14   scan-enable tree repaired (run 05)        final +8.4              +5.5      10,793     64.1%
==== ========================================= ======================= ========= ========== ======

The sign-off subset (placement, electrical, slack, routing) was run on the
routed design of trial 13 and again on trial 14. Trial 13 failed
electrical on 130 pins over the slew limit at SS, the worst a scan-enable
pin of a clock gate at 0.50 ns against 0.32 ns. The functional constraints
hold ``scan_en`` at 0, which hid its slew from repair, so the clock-tree
stage now lifts that case analysis and repairs the scan-enable buffer tree
(largest net 72 pins). Trial 14 passed placement, electrical (13 of 13),
slack (36 of 36, setup +8.7 ps at SS and hold +4.9 ps at FF) and routing
(6 of 6). Its clocks check was stopped unfinished after 45 minutes.

Global routing left no overflow (27 gcell edges over the reduced capacity,
all with free tracks), and detailed routing ended with no violations.

The flow's own grid analysis gave a worst static drop of 33.1 mV on VDD
(5.3%) against the limit of 18.9 mV (3%), and warned that about half of
the metal of the macros' supply pins is not joined to the grid. That run
used the flow's own feed points, not the 50 um grid of sign-off. The grid
needs work before the IR target can be met.
