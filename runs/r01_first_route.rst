R01: first routed block and layout sign-off
===========================================

The placed design of P03, with port buffers and distinct scan-enable net
names, went through clock tree, routing, finish and GDS in make, and
``signoff run --only`` placement, macros, grid, routing, antenna, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, drc and
lvs read it.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - func setup slack (ps)
     - +17.5
     - +129.2
     - +185.8
   * - func hold slack (ps)
     - +20.5
     - +14.9
     - +9.1
   * - shift setup, to outputs (ps)
     - +1,514
     - +1,655
     - +1,718

Clock latency 280.8 ps and skew 32.6 ps by sign-off (own script: insertion
315.6 ps and skew 27.1 ps at SS), port skew 19.7 ps, clock slew 27.6 ps.
Global route had no overflow, detailed routing ended with 0 violations,
DRC judged 0 markers and LVS passed 7 of 7 items. The die is 260.0 x 173.3
um at 57.4% utilization with 65,105 cells, 5.6% of them SLVT.

The one failing item is electrical:

.. code-block:: text

   slew/func/SS  hold6333/Y (HB1xp67_ASAP7_75t_R) 0.3539 ns > 0.32 ns
   slew/func/SS  hold6661/Y (HB1xp67_ASAP7_75t_R) 0.3464 ns > 0.32 ns
   ... 10 pins, the same in shift

All ten are hold buffers that the clock-tree stage put on address and write
data pins shared by weight banks 0 and 1 (15.5 fF each). The ECO stage only
repairs timing, so it left them. Trials on the clock-tree database showed
that a design repair after the hold repair clears the slew misses at 0.75 ps
of hold margin; the fix goes into the ECO stage next. This run used the
netlist of commit f6ce55f's flow with the placement changes of be97b00;
equivalence of the final netlist, power, drop, crossings and the function
checks were not run here.

.. image:: r01_final.png
   :width: 600
