P02 and P03: threshold voltage and synthesis margin
===================================================

After the readback register and the south reset synchronizer, two netlists
of the same RTL went through the same floorplan and placement.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis libraries
     - layout estimate
     - cells placed (LVT / RVT / SLVT)
     - WNS (ps)
     - TNS (ps)
   * - P02
     - LVT, RVT, SLVT
     - as delivered
     - 57,128 (8,817 / 46,350 / 1,961)
     - -72.4
     - -269.0
   * - P03
     - LVT, SLVT
     - register paths +8%
     - 57,328 (41,581 / 11,208 / 4,539)
     - -1.0
     - -1.0

Offered RVT, synthesis prices leakage and builds three quarters of the cells
in it, which the plan reserves for paths with slack. Its estimate of the
wires is also optimistic for a die of this width, so it built the lane
multipliers and accumulators from ripple chains that missed after placement.
Without RVT and with 8% added to register paths in the estimate, P03 ends
1 ps short, well within the 47 ps that the trial netlist allows, at 7.9%
SLVT against the 25% limit. Placement's repair adds RVT where it sizes cells.

The remaining worst path in P03 is a lane product (``weight_q`` to
``product_q``) at -1.0 ps. The lane channels are filled unevenly (lanes
0-15 channel 21%, activation channel 46%, lanes 16-31 channel 48%), since
the placer pulls the MAC groups to the centre of the south band. Timing does
not ask for fences yet, and the global route will show whether the channels
need them (DR-11).

.. image:: p03_place.png
   :width: 600
