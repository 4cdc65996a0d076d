.. ===========================================================================
.. 01-trial-netlist.rst: first synthesis and placement
.. ===========================================================================

==========================================
Run 01: first synthesis and placement
==========================================

The full-size RTL at commit 77f7867 (four collectors) was synthesized at
SS in LVT, RVT and SLVT and placed on the planned floorplan with the flow
as it stood before commit fadd516. Synthesis gave 56,718 cells, 15,841 of
them registers, against the planned 86,000. The outline came to a core of
346.2 x 157.4 um at 58% starting utilization, with 40.8 um slices and
6.8 um pin channels.

Placement missed setup at SS by 56.5 ps (TNS -36.4 ns). The worst paths
ran from the FP port register through the write grant into a same-cycle
queue reservation:

.. code-block:: text

   Startpoint: u_wb_ports.port_reg[6]
   Endpoint:   g_bank[0].u_wb_queue.entry_tag[19]
   ... 26 cells, all SLVT ...
   695.53   data arrival time
   -56.52   slack (VIOLATED)

   Startpoint: u_wb_ports.port_reg[6]
   Endpoint:   u_wb_ports.sfw_ready
   -56.05   slack (VIOLATED)

The chain was the bank decode of the port register's address, the present
write, the candidate entry, the write grant, the entry that the grant frees
for a reservation in the same cycle, the FP dispatch choice and the
reservation's tag. The second path predicted ``sfw_ready`` from the entry
states of the next cycle, which put the same grant and dispatch logic in
front of the ready flop.

The fix, in commit f794b03, decodes the banks of the FP port register and
the skid buffer as results enter, lets an entry be reserved again from its
bank-bus cycle instead of its grant cycle, and drives ``sfw_ready`` from the
skid buffer alone. The cell count set ``COLLECTORS`` to five, the value in
the accepted range nearest the planned size. Run 02 has the result.
