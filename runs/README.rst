Runs
====

One row for each run that decided something. Timing is setup at SS with 5%
OCV and 30 ps of uncertainty, after the stage's own repair, with ideal
clocks before the clock tree. Hold is reported from the clock tree on.
Runs without a commit were made on the working tree just before the commit
named in their record.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S01
     - first full RTL, before 570aab5
     - synthesis
     - -257 (estimate, ideal wires)
     - -122,823
     -
     -
     -
     - 23,086 (7,700 in cells)
     - ``s01_first_synthesis.rst``
   * - P01
     - 570aab5 before the readback register
     - placement
     - -204.8
     - -1,219
     -
     -
     -
     - 24,693 (56%)
     - ``p01_first_placement.rst``
   * - P02
     - 9bbcd5d, synthesis in LVT, RVT and SLVT
     - placement
     - -72.4
     - -269
     -
     -
     -
     - 24,698 (56%)
     - ``p03_threshold_and_margin.rst``
   * - P03
     - 9bbcd5d, synthesis in LVT and SLVT with 8% margin
     - placement
     - -1.0
     - -1
     -
     -
     -
     - 24,697 (56%)
     - ``p03_threshold_and_margin.rst``
   * - R01
     - be97b00
     - GDS, layout sign-off
     - +17.5 (SS)
     - 0
     - +9.1 (FF)
     - 0
     - 0 (10 slew misses)
     - 45,071 die (57.4%)
     - ``r01_first_route.rst``
   * - R02
     - 8f53939, frozen outline
     - GDS, whole sign-off
     - +18.9 (SS)
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 45,389 die (57.0%)
     - ``r02_rtl_freeze.rst``
   * - R03
     - 0d6f6a4, release 1.0 (layout as R02)
     - GDS, whole sign-off and release
     - +18.9 (SS)
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 45,389 die (57.0%)
     - ``r03_release_1_0.rst``
   * - R04
     - ab13211, release 1.1 (clock gating, leakage recovery)
     - GDS, whole sign-off and release
     - +15.4 (SS)
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 45,389 die (56.4% by cell and macro area)
     - ``r04_release_1_1.rst``
   * - R05
     - 0c8b8a7, base of release 1.2 (spare cells, ECO sessions of one corner, headroom)
     - GDS, whole sign-off
     - +9.2 (SS)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 45,389 die
     - ``r05_spare_base.rst``
   * - R06
     - d9583dd, release 1.2, mask floor by a metal-only ECO on R05
     - GDS, whole sign-off and release
     - see record
     - 0
     - see record
     - 0
     - 0
     - 45,389 die
     - ``r06_mask_floor_eco.rst``
   * - R07
     - release 1.3, new base from ``rtl/`` on the sign-off extraction, gate copies
     - GDS, whole sign-off and release
     - +11.0 (SS)
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 45,389 die
     - ``r07_release_1_3.rst``
   * - T01
     - 1.2 GHz trial, c433001 RTL on ac17670
     - global route (stopped)
     - +4.3 (SS)
     - 0
     - -15.2 (FF)
     - 0
     -
     - 45,389 die
     - ``t01_fast_trial.rst``
   * - T02
     - 1.2 GHz trial, 50e5949 (output slots, refusal after 7 cycles)
     - detailed route
     - +8.5 (SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 45,389 die
     - ``t01_fast_trial.rst``
   * - R08
     - release 1.4, 1.06 GHz block (output slots, port refusal, read data, SRAM check derate)
     - GDS, whole sign-off and release
     - +11.1 (SS)
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 45,389 die
     - ``r08_release_1_4.rst``
   * - F01
     - release 1.4, 1.2 GHz grade (833 ps), same commit as R08
     - GDS, whole sign-off and release
     - +11.1 (SS)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 45,389 die
     - ``r08_release_1_4.rst``
   * - C01
     - compact trial, 247.104 um die, planned channel ratio
     - global route
     - +29.9 (placed), +25.8
     - 0
     - +10.0 (FF)
     - 0
     - -
     - 40,707 die
     - ``c01_outline_trial.rst``
   * - C02
     - compact trial, 240.192 um die, planned channel ratio
     - global route
     - -55.5 (placed), +11.7
     - -177.7 (placed)
     - +10.2 (FF)
     - 0
     - -
     - 38,462 die
     - ``c01_outline_trial.rst``
   * - C03
     - compact trial, 233.280 um die, planned channel ratio
     - placement failed (activation channel blocked)
     - -
     - -
     - -
     - -
     - -
     - 36,280 die
     - ``c01_outline_trial.rst``
   * - C04
     - compact trial, 224.640 um die, planned channel ratio
     - placement failed (activation channel blocked)
     - -
     - -
     - -
     - -
     - -
     - 33,642 die
     - ``c01_outline_trial.rst``
   * - C05
     - compact trial, 247.104 um die, activation channel 16.5 um
     - global route
     - -13.1 (placed), +29.7
     - -14.7 (placed)
     - +10.5 (FF)
     - 0
     - -
     - 40,707 die
     - ``c01_outline_trial.rst``
   * - C06
     - compact trial, 240.192 um die, activation channel 16.5 um
     - global route
     - -18.0 (placed), +20.5
     - -18.0 (placed)
     - +10.0 (FF)
     - 0
     - -
     - 38,462 die
     - ``c01_outline_trial.rst``
   * - C07
     - compact trial, 233.280 um die, activation channel 16.5 um
     - global route
     - -1.5 (placed), +9.8
     - -1.5 (placed)
     - +10.5 (FF)
     - 0
     - -
     - 36,280 die
     - ``c01_outline_trial.rst``
   * - C08
     - compact trial, 224.640 um die, activation channel 16.5 um
     - global route (M3 88.2%, over the margin)
     - -27.8 (placed), +6.1
     - -80.4 (placed)
     - +10.1 (FF)
     - 0
     - -
     - 33,642 die
     - ``c01_outline_trial.rst``
   * - C09
     - compact trial, 229.824 um die, activation channel 16.5 um (chosen)
     - global route
     - -32.9 (placed), +27.8
     - -49.6 (placed)
     - +10.2 (FF)
     - 0
     - -
     - 35,213 die
     - ``c01_outline_trial.rst``
   * - C10
     - compact trial, 217.728 um die, activation channel 16.5 um
     - clock tree stopped (script fault at a tap of 12 registers)
     - +15.7 (placed)
     - 0 (placed)
     - -
     - -
     - -
     - 31,604 die
     - ``c01_outline_trial.rst``
   * - D01
     - release 1.5, compact derivative (229.824 x 153.216 um), commit 8413b80 with R08 and F01 rebuilt
     - GDS, whole sign-off under the release bars (clean clone)
     - +11.0 (SS)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 35,213 die
     - ``d01_compact.rst``
   * - F02 (first)
     - release 1.6 RTL, 1.2 GHz grade, flow of release 1.5
     - global route: setup -34.2 after the hold buffers' reroute; stopped
     - -34.2 (global routes)
     - -39.6
     - +10.1 (FF)
     - 0 after reroute
     - -
     - 45,389 die
     - ``r09_release_1_6.rst``
   * - F02 (second)
     - release 1.6 RTL, 1.2 GHz grade, second setup repair on global routes
     - leakage recovery stopped at -1.0, then -1.7 (sums adder)
     - -1.7 (SS)
     - -
     - -
     - 0
     - 0
     - 45,389 die
     - ``r09_release_1_6.rst``
   * - R09
     - release 1.6, 1.06 GHz block, commit d30e458
     - GDS, whole sign-off under the release bars (clean clone)
     - +11.1 (SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 45,389 die
     - ``r09_release_1_6.rst``
   * - F02
     - release 1.6, 1.2 GHz grade, commit d30e458 (flavour and load steps, stronger slew driver)
     - GDS, whole sign-off under the release bars (clean clone)
     - +11.0 (SS)
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 45,389 die
     - ``r09_release_1_6.rst``
   * - D02
     - release 1.6, compact derivative, commit d30e458
     - GDS, whole sign-off under the release bars (clean clone)
     - +11.0 (SS)
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 35,213 die
     - ``r09_release_1_6.rst``
