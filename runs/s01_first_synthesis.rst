S01: first synthesis at full size
=================================

The first synthesis of the whole RTL, at 943 ps on the SS libraries, gave
53,504 cells, 11,925 of them registers, and 23,086 um2 of which 15,386 um2
are the eight macros. With 32 lanes this lies within 7% of the planned
50,000 cells, so the lane count and the network stay as planned.

The cell area of about 7,700 um2 is 28% above the plan's 6,000 um2, which
assumed smaller conditioning lanes. The conditioning array alone has 13,000
cells, as many as the four MAC groups together, because each of its eight
lanes holds a 24 x 16 multiplier in four stages (DR-3). The outline grows
with it: at 53% starting utilization the die is 260 x 173 um instead of
246 x 164 um, still 1.5:1 and with the same macro row and channel ratios.

.. code-block:: text

   cells 53504
   registers 11925
   area 23085.918
   worst slack -257.1525        (ideal clocks, wires by fan-out)

The worst estimated paths were the conditioning array's first stage from its
mode select, and the MAC accumulators from the group's clear flag. Both were
left to placement, which judges wires better than the estimate.
