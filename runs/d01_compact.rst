D01: the compact derivative of release 1.5
==========================================

D01 is ``nyeri_tse_compact``, the 1.06 GHz block in run C09's outline of
229.824 x 153.216 um, built with eight threads (``make GRADE=compact gds``)
from the block's synthesis, constraints and flow scripts. Only the
derivative's settings differ: the outline, the activation channel kept at
16.5 um, and the utilization that the floorplan check holds (68%, design
review CD-1). The same commit rebuilt R08 and F01, whose inputs changed
only where the derivative needed it (the channel rule and the trial's stop
after global route), and gave their routed DEF and netlist byte for byte.
D01 was built twice, before and after the floorplan check's setting, with
byte-identical DEF and netlist.

Layout
------

::

  ROUTE global route without overflow
  ROUTE worst setup slack 27.8 ps, worst hold slack 10.2 ps on global routes
  ROUTE detailed route left 0 violations
  ECO routed at SS: worst setup slack 52.5 ps, worst hold slack 23.1 ps
  ECO routed at FF: worst setup slack 202.3 ps, worst hold slack 6.1 ps
  RECOVER threshold voltage: 8583 of 14727 tried swaps kept, standard-cell leakage 309.9 uW
  RECOVER after: worst setup slack 11.0 ps at SS, standard-cell leakage 311.4 uW (36.9% less)
  RECOVER check: worst setup slack 11.0 ps at SS, 0 slew and 0 capacitance misses
  RECOVER check: worst hold slack 6.1 ps at FF

The channel use after global route was C09's (81.9% of the activation
channel's M3 tracks at most), and the detailed route closed without a
violation. The smaller outline shortened the clock tree: the longest
branch is 101.2 um with two buffers, against 120.1 um with three in R08,
and the latest sink arrives 30.8 ps earlier at SS.

.. list-table:: Worst slack by path group (ps; setup at SS, hold at FF, sign-off's parasitics, ``make paths``)
   :header-rows: 1

   * - group
     - D01 setup
     - R08 setup
     - D01 hold
     - R08 hold
   * - register to register
     - +11.0
     - +11.0
     - +9.2
     - +9.4
   * - input to register
     - +19.9
     - +13.1
     - +18.9
     - +23.6
   * - register to output
     - +28.4
     - +14.5
     - +36.5
     - +33.0
   * - from SRAM (estimate)
     - +98.5
     - +147.0
     - +162.6
     - +160.4
   * - to SRAM (estimate)
     - +90.6
     - +32.1
     - +6.1
     - +11.5

The worst input path is again ``south_ready`` into the sequencer's phase
register (design review, FR-3), with 6.8 ps more than in R08 over the
shorter distance. Sign-off's own timer puts the worst hold at FF at
+5.4 ps, at an SRAM data input (``u_csr.staging[152]`` to weight bank 3's
``wd_in[152]``), 0.7 ps under the flow's figure and inside the leakage
recovery's 1-ps allowance, so the 5-ps guard band holds.

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - D01
   * - clock insertion and skew, SS / TT / FF (ps)
     - 296.2 / 227.6 / 194.1, 39.9 / 27.8 / 23.5
   * - port registers against the mean at SS (145 registers)
     - -6.7 to +19.9 ps
   * - cells, SLVT share
     - 63,676, 3.0% (LVT 4,398, RVT 57,363, SLVT 1,915)
   * - leakage of the cells at SS / TT (uW)
     - 311.5 / 39.9
   * - four-state check, register port check, south stream check
     - PASS, PASS (36,807 trials at 943 ps), PASS
   * - scan shift, pins against the derivative's table, floorplan
     - PASS (8 chains), PASS, PASS
   * - views against the block (worst of 5,682 values)
     - 1.07 ps
   * - abutment of two derivative copies, worst hop (SS setup, FF hold)
     - +481.9 ps, +81.9 ps
   * - stand-alone SDC against the project's
     - PASS (within 0.5 ps)
   * - equivalence of the placed netlist, hand-off with the renamed views
     - EQUIVALENT, PASS

Sign-off
--------

A ``--record`` run of the checks that measure the record's figures (bench,
size, placement, routing, power, slack, constrained, exceptions, sdc) on
D01 passed and wrote the derivative's 16 figures to ``runs/signoff.csv``:

::

  setup_slack_ns=0.01098 hold_slack_ns=0.005398 power_mw=30.833 die_area_um2=35213
  cell_area_um2=9702.1 wire_length_um=4.8982e+05 synth_cells=53448 timed_endpoints=63179

``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean clone of
8413b80 then rebuilt R08, F01 and D01 to GDS (each DEF and netlist equal to
the working tree's) and signed off all three under the release bars:

::

  SIGNOFF PASS nyeri_tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS nyeri_tse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS nyeri_tse_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  real 150m5.470s

D01's items in that run:

::

  ir drop/VDD 0.71349 % (at most 3), 4.5 mV at clock_trunk_1 (40.338, 34.29)
  ir drop/VSS 0.41397 % (at most 3), 2.61 mV
  drc  the deck ran on 74 of the die's 368 windows; 0 violations
  lvs opens 0 of 67839 nets open
  clocks port_skew/func/SS/clk 0.019875 ns (at most 0.04715)
  mutants all 86.667 % (at least 85), 26 of 30; control 90 %, 18 of 20 (survivors 5, 13, 18, 25; 93, 101)
  goals die_area_um2 35213 (at most 40850)

Three further DRC draws on D01 (``signoff run ... --only drc --seed N``,
N = 1 to 3, each with its own ``--out``, one core each) passed, each on 74
windows. The drop of 0.71% is 0.05 point under the trial's estimate of
0.76%, within the block's 1.5% share.

``make power GRADE=compact`` (one frame of 173.4 us and the idle time
after it, at SS by sign-off's power check and at TT by the router's timer)
gave:

::

  count                                 frame uJ   idle mW  average mW
  SS, estimates always (sign-off)          5.898    19.008      19.659
  SS, estimates while selected             3.556     4.008       4.723
  TT, estimates while selected             4.156     4.117       4.977

against R08's 3.678 uJ, 4.29 mW and 5.03 mW at SS: the shorter wires
take less switching power. All of these rest on the typical-only SRAM
views and are estimates.

``make feed-pitch GRADE=compact`` gave the worst rail at 0.71%, 0.84%,
1.01%, 1.43% and 1.59% with chip M8 straps at 20, 40, 60, 80 and 120 um per
rail (integration notes, section Compact derivative). The review's estimate
of 1.43% at 60 um, scaled from R07, was pessimistic; the measured 1.01%
leaves 0.49 point of the block's share.

Not run: a whole ``--record`` run of D01 at this commit (the record's
figures came from the run of the checks that measure them), and a DRC of
two abutted copies.

