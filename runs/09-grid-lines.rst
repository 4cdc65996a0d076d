.. ===========================================================================
.. 09-grid-lines.rst: M8 lines over the supply lines, denser M9
.. ===========================================================================

===================================================
Runs 09 and 10: M8 lines over the supply lines
===================================================

Run 08 left static IR drop at 6.90% (VDD) and 7.94% (VSS) against 3%. Its
drop was broken down into the parts of the grid, which put four fifths of it
on the M8 and M9 spreading, and the grid was rebuilt from that: M8 lines over
every rail and macro bar of their own net, and M9 straps 2.0 um wide at a
6.0 um pitch. Sign-off's power and IR checks pass on the result, at 2.38% and
2.18% with one feed point a bump, and at 1.54% and 1.25% with the bump's pad.

Both runs were built from the working tree at commit 8ec28dd, whose RTL
held an uncommitted change to the writeback queues (64,999 cells against
63,377). Run 09 is run 08's grid on that RTL, as the reference for timing
and routing, and run 10 is the new grid.

1 Breakdown of run 08
---------------------

The drop was taken apart by repeating sign-off's static analysis on the
same database, instance powers and feed points, which gave sign-off's 43.4
and 50.0 mV again, with the resistance of one part after another taken
near zero, feed side first. The table below gives the fall in the worst
drop that each part accounts for, at the worst macro pin and the worst band
cell of each rail.

==================== ============ ============ ============ ============
Part                 VDD macro    VSS macro    VDD band     VSS band
==================== ============ ============ ============ ============
M9 feed and spread   19.4 mV      32.2 mV      9.1 mV       19.7 mV
M8 spread            15.1 mV      7.3 mV       14.3 mV      10.7 mV
Via stacks           6.2 mV       5.7 mV       4.3 mV       4.3 mV
M5 to M7 landings    0.0 mV       0.8 mV       0.0 mV       0.0 mV
Macro bars (M4)      2.7 mV       4.0 mV       -            -
Rails (M1 to M3)     -            -            3.2 mV       2.1 mV
Total                43.4 mV      50.0 mV      30.9 mV      36.8 mV
==================== ============ ============ ============ ============

The macro pins are ``u_bank3.u_sram7`` (VDD) and ``u_bank2.u_sram5`` (VSS),
the band cells lie at the east edge (VDD) and under the north row (VSS).
The band had no M8, so a bump there reached the band along one 1.6 um strap
and spread east-west only on the three M8 straps of each macro row.

2 Power at the workload window
------------------------------

The power check of each run gives the figures below (four-collector
workload run, 1846.5 to 4558.5 ns, SS).

======================== ============ ============
Figure                   Run 08       Run 10
======================== ============ ============
power_mw                 227.4        230.4
macro_power_mw           181.2        181.3
combinational_power_mw   24.8         26.5
sequential_power_mw      13.3         15.1
clock_power_mw           8.1          7.5
internal_power_mw        152.6        154.2
switching_power_mw       21.6         23.1
leakage_power_mw         5.14         5.07
======================== ============ ============

Each macro takes 4.17 mW from its Liberty view (3.98 mW of it clock-pin
internal power) and the 1.5 mW of the requirements on top, so the macros
draw 288 of the 366 mA of each rail, where the old power section counted
76 mA for them. Of the leakage 4.13 mW is the macros', and cell leakage is
0.94 mW (0.67 mW in SLVT cells). Threshold voltage by slack can therefore
recover at most 0.4% of the current, about 0.06 mV of drop, and the clock
network takes 3.2%, so a quarter of it would be worth about 0.1 mV. Neither
was tried, and the Vt mix is unchanged.

3 Cause and fix
---------------

Spreading dominates, so the top two layers were filled as far as the rules
allow. The straps are 2.0 um (the M9 width limit) at 6.0 um, leaving the
1.0 um that wide metal needs. M8 lines lie over each rail in the band
(0.20 um) and over each macro bar (0.314 um), always on the net of the line
beneath. A line of one net then covers no stack of the other net, and it
meets every stack on its own line, so it joins the straps through them
without stacks of its own. Rail stacks went from four cuts to two and macro
stacks from twelve to six, so that the band keeps its share of tracks and
the macro rows lose about 5% of M5 to M7 (section 4).

Two traps of the grid generator were met on the way. It puts no stack
through an M8 shape of either net (run 08 had stacks on 1,040 of 2,200
macro-bar crossings of VDD), so the stacks are built first and M8 after. It also drops a line whose only joints are existing stacks as
floating, so the band lines are drawn directly, and its trim cut each bar
line back to its last own V8 array. The first build of run 10 had that
trim: the four corner macros were fed along a single 77 um strap and read
up to 245 mV in the same analysis, while every other macro read under
19 mV.

4 Results
---------

The table below compares the runs. Drops are sign-off's, at the power of
section 2; run 08's grid was not analysed on the new RTL.

=============================== ================ ================ ================
Figure                          Run 08           Run 09           Run 10
=============================== ================ ================ ================
M9 straps                       1.6 um, 10.8 um  1.6 um, 10.8 um  2.0 um, 6.0 um
M8                              macro rows only  macro rows only  every line
VDD drop, one point a bump      6.90% (43.4 mV)  not run          2.38% (15.0 mV)
VSS drop, one point a bump      7.94% (50.0 mV)  not run          2.18% (13.7 mV)
VDD drop, 20 um pad             not run          not run          1.54% (9.7 mV)
VSS drop, 20 um pad             not run          not run          1.25% (7.9 mV)
Setup WNS / TNS at SS (final)   +5.6 ps / 0      -6.1 / -25.1 ps  -1.3 / -2.8 ps
Hold WNS at FF (final)          +5.3 ps          +4.9 ps          +6.0 ps
Router violations               0                0                0
=============================== ================ ================ ================

The worst points of run 10 are the macro ``u_bank3.u_sram7`` (VDD) and
``u_bank3.u_sram6`` (VSS), in the north row, which reaches 36 um beyond the
last bump row.
With the pad model the VSS worst is a band cell under the north row.

.. code-block:: text

   PASS  ir   drop/VDD: 2.3843 % (at most 3), 15 mV at u_bank3.u_sram7.u_macro (345.212, 140.256)
              drop/VSS: 2.1763 % (at most 3), 13.7 mV at u_bank3.u_sram6.u_macro (303.632, 139.872)

Global routing was judged on the same RTL, run 09 against run 10. The
denser straps take tracks over the macro rows, where the macro stacks land
on M5 to M7, and give a little back in the band.

====== ================ ================ ========== ==========
Layer  Run 09 capacity  Run 10 capacity  Run 09 use Run 10 use
====== ================ ================ ========== ==========
M3     1,167,099        1,175,419        35.4%      34.8%
M4     903,437          892,437          28.6%      28.4%
M5     1,426,656        1,342,141        35.1%      36.9%
M6     999,684          952,311          18.7%      18.7%
M7     968,145          917,782          40.4%      41.5%
====== ================ ================ ========== ==========

The first global route of run 10 had no overflow (run 09: 7), and
after repair 30 edges stood over the adjusted capacity with free tracks on
all of them (run 09: 2). The tightest area was 94% of what detailed
routing can fill in both. Detailed routing ended with no violation.

Setup misses by 1.3 ps on four paths from ``u_wb_ports.skid_wait[1]`` to the
output register and clock gates of slice 7, which the changed writeback
logic brings. Run 09 on the same RTL missed by 6.1 ps on ``sfd_ready`` to the
SFU clock gates, so the grid costs no slack. The routing check fails on
that slack alone.

5 Not run and open
------------------

- The whole sign-off was not run. On run 10 its grid and macros checks
  passed (7 of 7 items each), and so did routing (6 of 6: the router's
  rules afresh with the grid included, no opens, no shorts) on its second
  try, after the first had its rule run killed for memory.
- The drc check was stopped after 77 of its 123 windows. The M8 lines
  stand 0.07 um apart, which the technology LEF allows and the deck flags
  under its long-edge spacing rules (M8.S.6, M8.S.8), classes that stock
  blocks break too. The windows also held markers of classes that stock
  blocks do not show, none of them on M6 to M9 or their vias: GCUT.AUX.1
  (162), M4.W.5 (86), M2.A.1 (26), V1.M2.EN.2 (24), M5.W.5 (22), M3.W.1 and
  M3.A.1 (4 each), at cells and signal vias in the band. Whether run 09
  shows them too was not checked.
- Run 10's timing and IR rest on RTL that was not committed when it was
  built. The grid itself reads only the rows, the rails and the macros' pins.
- The setup miss of section 4 is open.
