C01 to C10: outline trial of the compact derivative
===================================================

Each candidate outline was taken from the derivative's synthesis (the
1.06 GHz netlist, 53,456 cells) through floorplan, power grid, placement
with scan, clock gates, OCV and uncertainty, the clock tree and global
route with the route stage's repair (``make global-route GRADE=compact
TRIAL=WIDTH``, three threads, on the working tree before the commit that
froze the outline). Timing is setup at SS on estimated wires, ideal clocks
at placement. The clock figures are the own clock check on the global-route
database with placement estimates of the wires (``scripts/clock_report.tcl``
without parasitics files), and the worst path of each class comes from
``make path-classes CLASS_STAGE=3_place``. The drop was not analysed on the
trial layouts; it is estimated by scaling R08's 0.59% with the power
density (specification, section Compact derivative).

First round: the planned channel ratio
--------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - starting utilization
     - placed WNS / TNS (ps)
     - global route
   * - C01
     - 247.104 x 164.736
     - 58.71%
     - +29.9 / 0
     - no overflow, +25.8 / +10.0 ps
   * - C02
     - 240.192 x 160.128
     - 62.17%
     - -55.5 / -177.7
     - no overflow, +11.7 / +10.2 ps
   * - C03
     - 233.280 x 155.520
     - 65.95%
     - placement failed
     -
   * - C04
     - 224.640 x 149.760
     - 71.27%
     - placement failed
     -

In the planned ratio of 31.5 : 16.5 : 31.5 the activation channel came out
at 13.42 um (C03) and 11.63 um (C04), under the 14-um gap limit, so the
floorplan put a hard blockage over it. The end caps that the tap stage put
beside the blocked channel were left outside any row:

::

  PLACE FAIL check_placement: DPL-0033
  "In_rows_failures" ... "name": "PHY_EDGE_ROW_256_4_Right_3"   (x 122.202, y 70.200)

A blocked activation channel would also have taken away the register
port's entry and the M3 tracks that R08 uses most (84.5%). The fix is in
the floorplan rule, not in the candidates: the derivative keeps the
activation channel at its planned 16.5 um and the lane channels share the
rest (``floorplan_channel_fixed`` in the derivative's settings). C02's
placed miss was the lane multiplier (``weight_q[5]`` to ``product_q[14]``,
162 ps of slew at an SDFHx1 output, 2.5 fF loads), a path of logic and
cell sizes, not of wire; placement repairs only slew and capacitance.

Second round: activation channel at 16.5 um
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - die (um), area
     - starting utilization
     - channels (um)
     - placed WNS / TNS (ps)
     - overflow
     - global route setup / hold (ps)
     - most used layer
     - clock SS, TT, FF: insertion / skew (ps)
   * - C05
     - 247.104 x 164.736, 40,706.9 um2 (89.7%)
     - 58.71%
     - 31.0, 16.5, 31.0
     - -13.1 / -14.7
     - none
     - +29.7 / +10.5
     - M3 74.6%, activation
     - 314.1 / 45.0, 247.6 / 35.5, 212.5 / 30.0
   * - C06
     - 240.192 x 160.128, 38,461.5 um2 (84.7%)
     - 62.17%
     - 27.5, 16.5, 27.5
     - -18.0 / -18.0
     - none
     - +20.5 / +10.0
     - M3 72.7%, activation mouth
     - 319.8 / 43.5, 247.2 / 29.3, 214.6 / 28.3
   * - C07
     - 233.280 x 155.520, 36,279.7 um2 (79.9%)
     - 65.95%
     - 24.1, 16.5, 24.1
     - -1.5 / -1.5
     - none
     - +9.8 / +10.5
     - M3 75.2%, lanes 0-15
     - 318.8 / 47.8, 245.8 / 33.9, 207.3 / 26.3
   * - C09
     - 229.824 x 153.216, 35,212.7 um2 (77.6%)
     - 68.03%
     - 22.4, 16.5, 22.4
     - -32.9 / -49.6
     - none
     - +27.8 / +10.2
     - M3 81.9%, activation
     - 305.1 / 38.5, 238.9 / 29.6, 204.1 / 25.5
   * - C08
     - 224.640 x 149.760, 33,642.1 um2 (74.1%)
     - 71.27%
     - 19.8, 16.5, 19.8
     - -27.8 / -80.4
     - none
     - +6.1 / +10.1
     - M3 88.2%, activation
     - 320.9 / 54.0, 247.4 / 39.7, 209.3 / 32.7
   * - C10
     - 217.728 x 145.152, 31,603.7 um2 (69.6%)
     - 75.92%
     - 16.3, 16.5, 16.3
     - +15.7 / 0
     - clock stage stopped
     -
     -
     -

C09 was added between C07 and C08 once C08 had missed the routing margin,
and C10 below them to see what limits the row of macros.

The worst class at placement was the lane multiplier at every candidate,
with 4% to 6% of its delay in wires, so the outline does not set it. The
south_ready input path to the sequencer's phase register (design review
FR-3) kept +59 to +69 ps at placement with ideal clocks at every
candidate, and the pass-through +408 ps or more. Placed densities of C09
were 56.0%, 53.0% and 53.6% in the three channels and 51.5% in the south
band (R08: 22.6%, 53.4%, 47.7% and 32.0%).

Channel use after global route (share of tracks):

::

  C09 (229.824)      M2     M3     M4     M5     M6     M7
  lanes_0_15      42.3%  72.3%  55.9%  35.5%  31.0%  29.2%
  activation      39.5%  81.9%  53.1%  52.2%  38.6%  45.9%
  lanes_16_31     36.4%  64.2%  46.3%  29.8%  24.1%  27.7%
  south_band      33.0%  47.6%  37.2%  12.0%  21.1%   9.6%

  C08 (224.640)      M2     M3     M4     M5     M6     M7
  lanes_0_15      45.8%  78.3%  60.9%  38.4%  33.5%  31.4%
  activation      45.0%  88.2%  57.1%  56.3%  42.1%  47.8%
  lanes_16_31     39.0%  68.4%  50.1%  31.5%  25.9%  30.5%
  south_band      35.1%  51.8%  40.0%  13.6%  23.6%  10.4%

.. image:: c09_place.png
   :width: 400

.. image:: c08_place.png
   :width: 400

The pictures (C09 above, C08 below) show the global-routed placements.
C08's south band and channels are filled almost without gaps.

Choice
------

C09, 229.824 x 153.216 um (35,212.7 um2, 77.6% of the 1.06 GHz block's
area), is the smallest candidate that meets every bar and margin of the
specification: placed setup -32.9 ps against -47 ps, no overflow, every
layer at 81.9% or less, insertion 305.1 ps and skew 38.5 ps at SS, and a
drop estimated at 0.76% against the block's 1.5% share. Its outline and
pin placement are frozen with it.

- C08 (74.1%) met the timing and clock bars but needed 88.2% of the
  activation channel's M3 tracks, more than any released layout has
  routed cleanly (R08: 84.5%). Its lane channels were already at 19.8 um,
  so a wider activation channel would only move the density into them.
- C10 (69.6%) stopped in the clock stage. Its lane 16-31 tap was nearest to
  only 12 registers, so the tree builder gave that tap's free root no tree
  of its own, the SRAM gates of W2, W3 and aux 1 were hung on the branch
  net, and the stage stopped when it walked up from such a gate to a tree
  root (``cts.tcl, 624 invalid command name ""``). This is a fault of the
  clock script where a tap has ten registers or fewer; it does not arise
  at the chosen outline (19 registers and more at every tap), and it is
  listed in the README. At 75.9% starting utilization and 68% placed
  density in every channel C10 would in any case have had less routing
  room than C08.
- Below about 214.3 um the lane channels fall under the 14-um gap limit
  with this macro row, so smaller outlines need another arrangement of the
  macros.

Not done: the drop was not analysed on any trial layout, no trial went to
detailed routing, and the trial clock figures rest on placement estimates
of the wires.
