P01: first placement
====================

The first placement on the designed floorplan (53% starting utilization,
56% after taps and repair, 57,342 cells, 5.1% SLVT) missed 943 ps by 205 ps
on 25 endpoints.

.. code-block:: text

   wns max -204.79
   tns max -1219.31
   Startpoint: u_csr.weight_part[0]
   Endpoint:   u_csr.rdata_q[6]
     ... load_slew5565/Y (BUFx3)  21.88 fF  ... load_slew5567/Y (BUFx5) 21.92 fF ...
                               -204.79   slack (VIOLATED)
   Startpoint: g_group[3].u_group.g_lane[7].u_lane.weight_q[5]
   Endpoint:   g_group[3].u_group.g_lane[7].u_lane.product_q[14]
                                -55.34   slack (VIOLATED)

Eleven endpoints were the register port's readback of a weight row: the part
and bank select ran from the four row registers, spread over 250 um of the
macro row, to the CSRs in the south band in one cycle, through four long
wires of 22 fF. The readback now has one register between the banks and the
CSRs, and the CSRs wait one more cycle for a weight read (``tse_weight_mem``).

The other misses were 8 x 8 products in the lanes, built by synthesis from
ripple chains of full-adder cells. Run P03 answers them.

Shift mode met setup, with -4.6 ps of hold on chain hops before the clock
tree.
