.. ===========================================================================
.. 02-five-collectors.rst: shortened reservation path, five collectors
.. ===========================================================================

===================================================
Run 02: shortened reservation path, five collectors
===================================================

The RTL at commit f794b03 with the flow of commit fadd516 was run from an
empty build folder through placement (``make place``, eight threads).
Synthesis gave 64,649 cells, 17,600 of them registers, and placement
77,425 cells with taps, buffers and repair. The core is 352.6 x 160.4 um,
slices are 41.6 um and channels 7.6 um. Placed utilization is 61.9%, and the
floorplan check passed.

The table below compares the two placements.

==================== ============ ============
Figure               Run 01       Run 02
==================== ============ ============
Collectors           4            5
Synthesized cells    56,718       64,649
Setup WNS at SS      -56.5 ps     -11.0 ps
Setup TNS at SS      -36.4 ns     -0.10 ns
Hold WNS at FF       +2.2 ps      +2.2 ps
SLVT share           15.9%        13.0%
==================== ============ ============

The worst remaining path runs from a collector's warp field through the
write-after-read compare and the FP dispatch choice into the reserved
entry's tag (-11.0 ps). The ring paths near the top of the report belong to
``ring_clk`` and the crossing bounds and have hundreds of picoseconds of
slack. Hold is reported with ideal clocks and is not yet meaningful.

The cell count is 75% of the planned 86,000 with the sizing parameter at
the top of its range. The specification's planned size is corrected to the
measured figure, and no function was added or removed to reach a size.
