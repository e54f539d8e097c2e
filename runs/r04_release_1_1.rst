R04: release 1.1
================

R04 is the recording run of release 1.1, on commit ab13211, which holds the
RTL and the layout scripts; the record and the documents followed in later
commits. Release 1.1 measures the block's power at the headset's frame rate, gates the clocks
that kept toggling between frames, and adds a leakage recovery stage to the
flow. The outline, the pin order, the port budgets and the function stay as
released in 1.0 (R03), and the locked bench passes unchanged. What changed:

- RTL: each SRAM's clock goes through a gate opened by its select, and the
  sequencer's data registers (line buffer, result, write-back and row
  registers) take a clock that stops while the sequencer is idle
  (specification, section Clock gating). The reason is the idle-power
  report below.
- Clock tree: each SRAM gate stands beside its SRAM, on the register tree,
  and moves up past the balancing buffers above it while that brings the
  SRAM nearer its tree's mean arrival.
- Flow: the leakage recovery stage (``flow/recover.tcl``) runs on the
  routed database after the timing ECO and before the final stage. The
  ECO repairs hold up to the recovery's hold floor.
- Reports: the power at the frame rate (``make power``), every endpoint of
  each path group and their comparison with an earlier layout
  (``make endpoints``), and ``make reports`` for all reports behind the
  records.

.. list-table::
   :header-rows: 1

   * - figure
     - R03 (release 1.0)
     - R04 (release 1.1)
   * - setup slack func SS, hold slack FF, sign-off (ps)
     - +18.9, +10.7
     - +15.4, +11.8
   * - setup slack shift SS, sign-off (ps)
     - +1,093.7
     - +376.2
   * - worst setup by group at SS, router: register, input, output, from SRAM, to SRAM (ps)
     - +29.1, +18.5, +98.5, +188.1, +108.8
     - +15.0, +15.6, +16.9, +198.4, +53.9
   * - endpoints within 30 ps of setup at SS (all groups)
     - 4
     - 1,003
   * - clock insertion and skew at SS, own check (ps)
     - 335.3, 39.5
     - 347.8, 57.1
   * - power in the workload, sign-off (mW, with 15 mW of macro estimates)
     - 53.90
     - 31.09
   * - frame energy, SS as sign-off counts / while selected / TT while selected (uJ)
     - 9.725 / 7.383 / 7.998
     - 5.951 / 3.609 / 4.250
   * - idle power, same counts (mW)
     - 45.55 / 30.55 / 31.37
     - 18.96 / 3.96 / 4.04
   * - average at one frame every 4 ms, same counts (mW)
     - 46.00 / 31.07 / 32.00
     - 19.62 / 4.69 / 4.93
   * - standard-cell leakage at SS, at TT (uW)
     - 474.1, 63.9
     - 310.1, 39.4
   * - SLVT, LVT, RVT cells after routing
     - 3,707, 10,344, 50,996
     - 1,621, 4,154, 58,466
   * - SLVT share, cells after routing, cells at synthesis
     - 5.7%, 65,047, 53,330
     - 2.5%, 64,241, 53,236
   * - static drop per rail at SS (chip M8 at 20 um)
     - 0.63%
     - 0.64%
   * - coverage, lines and branches
     - 99.23%, 98.47%
     - 99.24%, 98.49%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - faults check
     - 9 of 9 caught
     - 9 of 9 caught

Power at the frame rate
-----------------------

The block computes a frame in about 184,000 cycles (173.4 us) of every
4 ms, so it idles about 96% of the time. ``make power`` runs a bench of its
own (``power/nyeri_tse_power_tb.sv``), which drives activity only: it loads
the workload case's weights and configuration, enrolls two frames, runs
three operation frames with the register port quiet and then leaves the
block idle, clocks running and nothing in flight, for 20 us after 2,000
cycles of settling. It prints two windows: the last frame, from its last
bin in to its last mask out, and the idle time. Each window gets a
configuration of its own, made from the block's, and sign-off's power check
runs on it at SS (``signoff run --only power``, on the final netlist and
parasitics, with the activity of a gate-level run of that bench). The power
check judges one corner, so the TT figures come from the router's timer on
the same netlist, the final TT parasitics and the activity annotation of
the same run (``scripts/power_corner.tcl``). At SS that script gives the
power check's figure within 0.1%.

How the SRAMs count. The macros' views are typical only. Their Liberty
power is the clock pin's internal energy on every rising edge, selected or
not, and their leakage. The specification adds an active estimate of 2.5,
1.5 and 1.0 mW for each 256 x 256, 256 x 128 and 256 x 64 macro, and
sign-off's power check adds it in every cycle, idle ones too (15 mW for the
eight). Since these are active figures, the project also counts each
estimate only in the share of cycles that select its macro (the ``ce``
duty of the same activity), which in the idle window is zero. Both counts
are given; the breakdowns use the second.

.. list-table::
   :header-rows: 1

   * - count
     - frame (uJ) R03
     - frame (uJ) R04
     - idle (mW) R03
     - idle (mW) R04
     - average at 4 ms (mW) R03
     - average at 4 ms (mW) R04
   * - SS, sign-off's power check, estimates in every cycle
     - 9.725
     - 5.951
     - 45.55
     - 18.96
     - 46.00
     - 19.62
   * - SS, estimates while selected
     - 7.383
     - 3.609
     - 30.55
     - 3.96
     - 31.07
     - 4.69
   * - TT, estimates while selected (router's timer)
     - 7.998
     - 4.250
     - 31.37
     - 4.04
     - 32.00
     - 4.93

The R03 columns come from the same reports on a rebuild of release 1.0's
commit (0d6f6a4) beside this one; its path groups equal those of the R03
record to the tenth of a picosecond, so the rebuild is the R03 layout. The
frame window is 173.4 us in both (the same bench and function). The
average counts one frame and 3,826.6 us of idle in every 4 ms. By kind, at
SS and TT (the breakdown of ``scripts/power_breakdown.py``; the clock tree
is every buffer and inverter from the clock ports down to the registers,
below the gates too):

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - frame SS R03
     - frame SS R04
     - idle SS R03
     - idle SS R04
     - frame TT R03
     - frame TT R04
     - idle TT R03
     - idle TT R04
   * - clock tree
     - 3.80
     - 3.74
     - 2.32
     - 1.17
     - 4.59
     - 4.50
     - 2.78
     - 1.37
   * - clock gates
     - 0.03
     - 0.04
     - 0.03
     - 0.03
     - 0.04
     - 0.04
     - 0.03
     - 0.03
   * - registers
     - 7.93
     - 7.78
     - 3.65
     - 1.22
     - 10.00
     - 9.84
     - 4.60
     - 1.54
   * - combinational
     - 4.79
     - 4.51
     - 0.00
     - 0.00
     - 5.95
     - 5.71
     - 0.00
     - 0.00
   * - SRAMs
     - 24.43
     - 3.33
     - 22.82
     - 0.00
     - 24.44
     - 3.33
     - 22.82
     - 0.00
   * - leakage
     - 1.60
     - 1.42
     - 1.73
     - 1.53
     - 1.11
     - 1.08
     - 1.12
     - 1.09
   * - total, estimates while selected
     - 42.58
     - 20.81
     - 30.55
     - 3.96
     - 46.12
     - 24.51
     - 31.37
     - 4.04
   * - of which SRAM estimates
     - 1.49
     - 1.49
     - 0.00
     - 0.00
     - 1.49
     - 1.49
     - 0.00
     - 0.00

Decision. In the idle window of R03 the eight SRAM clock pins drew
22.8 mW of the 30.5 mW (75%): the macros' clocks ran on every edge while
nothing selected them. The sequencer's data registers drew 3.2 mW and the
free tree to them 1.0 mW, loading the line buffer, the conditioning
accumulator and the gate inputs with nothing in hand. Leakage was 1.7 mW,
of which 1.0 mW the SRAM views, which no step of the flow can change, and
the rest standard cells. The input stage (0.3 mW), the pass-through
(0.2 mW) and the shared clock trunk (1.1 mW) have to run between frames,
since the pass-through and the register port work in idle and the input
stage watches for the next frame. So the SRAM clocks and the sequencer's
data registers were gated (RTL), and the standard-cell leakage went to the
recovery stage. The MAC groups, conditioning array, gate unit, mask applier
and embedding unit were already gated in 1.0 and draw next to nothing in
idle.

By unit at SS (clock tree, gates, registers, logic, SRAMs and leakage of
each; a buffer or gate takes the unit it feeds, and the clock buffers that
feed several units count as the shared tree):

.. list-table::
   :header-rows: 1

   * - unit at SS (mW)
     - frame R03
     - frame R04
     - idle R03
     - idle R04
   * - MAC groups
     - 9.551
     - 9.034
     - 0.214
     - 0.155
   * - conditioning array
     - 0.565
     - 0.484
     - 0.226
     - 0.135
   * - gate unit
     - 0.067
     - 0.051
     - 0.042
     - 0.027
   * - mask applier
     - 0.024
     - 0.017
     - 0.023
     - 0.016
   * - embedding unit
     - 0.172
     - 0.152
     - 0.090
     - 0.071
   * - sequencer and control
     - 4.272
     - 4.563
     - 4.268
     - 1.000
   * - pass-through
     - 0.171
     - 0.229
     - 0.171
     - 0.228
   * - input stage
     - 0.307
     - 0.350
     - 0.307
     - 0.350
   * - memories
     - 26.297
     - 5.055
     - 24.067
     - 1.112
   * - clock tree, shared
     - 1.131
     - 0.861
     - 1.131
     - 0.861
   * - ports and scan
     - 0.022
     - 0.018
     - 0.007
     - 0.003


After the gating the idle power at SS is 3.96 mW, of which 1.53 mW is
leakage (1.03 mW the SRAM views), 0.86 mW the shared clock trunk, and
1.0 mW the sequencer and control (its control registers and their free
tree, which stay on the free clock). The input stage and the pass-through
keep 0.58 mW, as they must. In the frame the SRAMs fell from 24.4 to
3.3 mW, since their clocks now run only in the cycles that select them.
Sign-off's count keeps the 15 mW of active estimates in every idle cycle,
so by that count the idle power is 18.96 mW.

Leakage recovery
----------------

The stage runs in sessions of one corner each, with both modes loaded
(``make recover``):

#. swap, at SS: cells outside the clock network, found by query (not the
   buffers, inverters and gates from the clock ports to the registers, nor
   macros, fill, taps, ties or dont_touch cells), move to a higher flavour,
   SLVT cells first and within a flavour those with the most slack first;
   an SLVT cell tries RVT, then LVT. A swap stays where the cell's own pins
   keep the setup floor and no slew limit or ceiling is newly missed.
   Whole paths are then checked, and the swapped cells of a path below the
   floor step back one flavour at a time, RVT to LVT before LVT to SLVT,
   until it meets the floor. Cells other than registers with 20 ps above
   the floor then try a smaller cell of their family and flavour, kept
   where it saves at least 2 nW of leakage at SS, leaves 20 ps above the
   floor and drives no slew above 200 ps;
#. route, at SS: only the resized cells are legalized, only their nets
   are routed again, and the routed result is judged: paths below the
   floor with a resized cell take those sizes back (and are routed again),
   the others step back by flavour, and changed cells whose nets carry a
   slew above the ceiling go back, for up to five rounds;
#. hold, at FF: swapped cells on hold paths below the hold floor go back;
#. repair, at FF alone: the timing ECO (``flow/eco.tcl``) runs on the
   result and repairs hold below the floor that no changed cell on the
   path explains (on R04 it found nothing to repair);
#. check, at SS, and check_hold, at FF: sessions of their own read the
   result with constraints that pick their clock reference on the final
   wires, and fail below the floors (less 0.5 ps) or on any slew or
   capacitance miss.

Guard bands
~~~~~~~~~~~

The guard bands are held at sign-off: 10 ps of setup at SS and 5 ps of
hold at FF. They come from what this block showed:

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS, router / sign-off (ps)
     - hold at FF, router / sign-off (ps)
   * - R03 (router's stage session before the fix of the reference)
     - +23.9 / +18.9
     - +10.9 / +10.7
   * - attempt 1
     - +9.8 / +13.8
     - +11.0 / +9.4
   * - attempt 2
     - +11.0 / +12.9
     - +11.2 / +9.8
   * - attempt 3
     - +10.9 / +7.8 (same endpoint: +12.2 / +7.8)
     - +5.6 / +5.4
   * - R04
     - +15.0 / +15.4
     - +12.2 / +11.8

The router's figures are the worst endpoints of ``make paths`` (the final
parasitics, one corner a session), those of sign-off the slack check of
``signoff run --only slack,clocks,electrical`` on the same layout. Attempt 1
to 3 are described below.

- The difference between the router's timer and sign-off sets the
  allowance above each guard band. On the same layout the router read
  setup up to 4.4 ps above sign-off (a lane path into
  ``product_q[14]``, 12.2 against 7.8 ps, on the layout of the first
  attempt below) and hold up to 1.7 ps above it. In R03 the router read
  5.0 ps above sign-off, from a clock reference picked before extraction,
  which the stage and the path report no longer do. So the stage keeps
  15 ps of setup and 7 ps of hold by its own timer.
- The spread between corners decides which corner is judged. In R03 setup
  at TT had +129 ps against +18.9 ps at SS, and hold at TT +17.2 ps
  against +10.7 ps at FF, so SS binds setup and FF binds hold, and the
  guard bands are taken there.
- The endpoints near zero decide the size of the band. In R03 only 4 of
  25,403 functional endpoints lay within 30 ps of setup at SS, so a band of
  10 ps leaves the recovery most of the paths; at FF, 9,289 scan and
  register hops lay within 30 ps of hold, which the hold band of 5 ps
  keeps above the floor the ECO repairs to.
- Slew: after the first attempt an inverter downsized by one step drove
  two hold buffers at 312 ps by the router's extraction and 329 ps by
  sign-off's, over the 320-ps limit (design review SR-8). A changed cell's
  nets now stay under 288 ps, 10% below the limit.

Attempts
~~~~~~~~

Each attempt is a whole run of the flow from the RTL of release 1.1,
judged by sign-off's slack, clock and electrical checks and the own clock
check. Only the settings and scripts changed between them.

.. list-table::
   :header-rows: 1

   * - attempt
     - stage as run
     - cell leakage at SS (uW, before and after the stage)
     - what failed, and what changed next
   * - 1
     - floor 11 ps (10 + 1 for the in-stage extraction), every family
       downsized, whole failing paths put back
     - 545.3, 326.0
     - sign-off's slew check: an inverter downsized one step drove two
       hold buffers at 329 ps (the router read 312 ps), over 320 ps. Next:
       slew ceiling of 288 ps on changed cells' nets
   * - 2
     - as 1 with the ceiling; registers kept their size (downsized flops
       re-routed their clock nets and moved the clock reference); failing
       paths step back one flavour at a time
     - 545.5, 315.3
     - own clock check: insertion 353.5 ps at SS at the aux 1 SRAM, whose
       gate the balancing buffers had delayed. Next: SRAM gates move up
       past the balancing buffers (CTS)
   * - 3
     - as 2, with the new clock tree
     - 463.8, 310.2
     - sign-off setup +7.8 ps, under the 10-ps band, where the router read
       +12.2 ps on the same lane path. Next: the floors move to 15 and
       7 ps (the allowances above)
   * - 4
     - floors 15 and 7 ps
     - 463.8, 309.7 after the swaps
     - the hold session: 5.1 ps at FF on a scan hop with no changed cell
       on it (its launching flop's output ran 3.9 ps faster than before
       the stage, most likely from lighter loads on its net), then 5.8 ps
       on a scan input whose hold the ECO read as 8.9 ps with SS loaded as
       well.
       Next: downsizing only where it saves 2 nW, the ECO extracts before
       its constraints and repairs the recovered layout at FF alone
   * - R04
     - as 4 with those changes
     - 464.0, 310.1
     - nothing; the ECO before the stage repaired hold on 880 nets

The first layout's leakage before the stage (545 uW) lies above R03's
474 uW because the new clock tree and RTL left more SLVT cells after the
timing repairs (4,789 against 3,707); the CTS change of attempt 3 brought
it to 464 uW.

Result by flavour
~~~~~~~~~~~~~~~~~

``make leakage`` on the final layouts, without activity:

.. list-table::
   :header-rows: 1

   * - cells
     - R03 count
     - R03 SS (uW)
     - R03 TT (uW)
     - R04 count
     - R04 SS (uW)
     - R04 TT (uW)
   * - LVT
     - 10,344
     - 98.8
     - 10.2
     - 4,154
     - 40.2
     - 4.1
   * - RVT
     - 50,996
     - 78.8
     - 5.8
     - 58,466
     - 89.8
     - 6.6
   * - SLVT
     - 3,707
     - 296.5
     - 48.0
     - 1,621
     - 180.2
     - 28.8
   * - standard cells
     - 65,047
     - 474.1
     - 63.9
     - 64,241
     - 310.1
     - 39.4
   * - SRAMs (typical-only views)
     - 8
     - 1,031.2
     - 1,031.2
     - 8
     - 1,031.2
     - 1,031.2

Standard-cell leakage at SS is 34.6% lower than in R03 (38.3% at TT), past
the aim of a third. Sign-off's power check reads the cells' leakage with
their states in the idle window, higher than this table's (R03 698.6 uW,
R04 498.0 uW, 28.7% lower); the aim is taken on this table, which gives the
474 uW that the job names for R03.

The 1,621 SLVT cells left (``make slvt-kept``, at SS on the final layout):

- 793 are buffers of the clock network, with 126.7 uW, 70% of the SLVT leakage
  left. The stage keeps the clock network as built: the insertion delay at
  SS is 347.8 ps against 350 ps, and a slower flavour anywhere in the tree
  adds delay below it.
- 828 are logic cells with 53.3 uW. 733 of them lie on paths with 15 to
  20 ps of setup at SS, within a step of the floor, where a swap puts the
  path under it. 95 lie on paths with more slack; the stage's log does not
  say which of its tests refused them (the cell's own slack, a slew limit
  or ceiling, or a step back on a failing path). By the endpoint of their
  worst path: MAC groups 419, conditioning array 163, embedding unit 135,
  gate unit 50, mask applier 26, control registers (``u_csr``) 20, sequencer 8, weight
  memory 7.

Timing kept
-----------

``make endpoints PATHS_BEFORE=...`` compares every endpoint of each path
group with R03's, both from ``make paths`` (the router's timer on the
final parasitics, one corner a session; R03's folder from a build of
commit 0d6f6a4, which rebuilt the R03 layout). It fails where a group's
worst slack ends below its R03 figure or the guard band, whichever is
lower, or where an endpoint that lay above the guard band ends below it.
It failed once, on a layout with the recovery's first settings
(``u_sequencer.phase[3]`` at +9.8 ps of setup, below the 10-ps band), and
passed on R04:

.. list-table::
   :header-rows: 1

   * - run
     - group
     - worst R03 (ps)
     - worst R04 (ps)
     - within 30 ps, R03
     - within 30 ps, R04
     - fell below the band
   * - func_ss
     - all
     - +18.5
     - +15.0
     - 4
     - 1003
     - 0
   * - func_ss
     - in2reg
     - +18.5
     - +15.6
     - 2
     - 38
     - 0
   * - func_ss
     - reg2out
     - +98.5
     - +16.9
     - 0
     - 1
     - 0
   * - func_ss
     - reg2reg
     - +29.1
     - +15.0
     - 2
     - 964
     - 0
   * - func_ss
     - sram_in
     - +108.8
     - +53.9
     - 0
     - 0
     - 0
   * - func_ss
     - sram_out
     - +188.1
     - +198.4
     - 0
     - 0
     - 0
   * - func_ff
     - all
     - +10.9
     - +12.2
     - 9575
     - 8809
     - 0
   * - func_ff
     - in2reg
     - +21.3
     - +14.7
     - 8
     - 29
     - 0
   * - func_ff
     - reg2out
     - +34.4
     - +52.7
     - 0
     - 0
     - 0
   * - func_ff
     - reg2reg
     - +10.9
     - +12.2
     - 9289
     - 8668
     - 0
   * - func_ff
     - sram_in
     - +18.8
     - +18.3
     - 278
     - 112
     - 0
   * - func_ff
     - sram_out
     - +174.2
     - +167.2
     - 0
     - 0
     - 0
   * - shift_ss
     - all
     - +1038.2
     - +366.8
     - 0
     - 0
     - 0
   * - shift_ss
     - in2out
     - +1038.2
     - +366.8
     - 0
     - 0
     - 0
   * - shift_ss
     - in2reg
     - +4467.0
     - +4036.0
     - 0
     - 0
     - 0
   * - shift_ss
     - reg2out
     - +5408.5
     - +5423.2
     - 0
     - 0
     - 0
   * - shift_ss
     - reg2reg
     - +8971.8
     - +9011.5
     - 0
     - 0
     - 0
   * - shift_ss
     - sram_in
     - +9165.8
     - +9110.9
     - 0
     - 0
     - 0
   * - shift_ss
     - sram_out
     - +9245.1
     - +9255.4
     - 0
     - 0
     - 0
   * - shift_ff
     - all
     - +10.9
     - +12.2
     - 9578
     - 8814
     - 0
   * - shift_ff
     - in2out
     - +34.3
     - +108.2
     - 0
     - 0
     - 0
   * - shift_ff
     - in2reg
     - +18.3
     - +14.7
     - 11
     - 34
     - 0
   * - shift_ff
     - reg2out
     - +34.4
     - +52.6
     - 0
     - 0
     - 0
   * - shift_ff
     - reg2reg
     - +10.9
     - +12.2
     - 9289
     - 8668
     - 0
   * - shift_ff
     - sram_in
     - +18.8
     - +18.3
     - 278
     - 112
     - 0
   * - shift_ff
     - sram_out
     - +174.2
     - +167.2
     - 0
     - 0
     - 0

``ENDPOINTS PASS no group below its earlier worst or the guard band, no endpoint fell below the guard band``

The recovery spends setup slack down to its floor: at SS, 964 register
endpoints now lie within 30 ps against 2 in R03, and the worst register
path has +15.0 ps against +29.1 ps. The shift setup at SS fell from
+1,038 ps to +367 ps, since the scan enable's buffer tree, with
microseconds of slack in the functional mode, moved to RVT.

Worst path of each group on R04 (``make paths``):

.. code-block:: text

   mode   corner check  group       slack(ps)   <+30ps endpoints  worst endpoint
   func   SS     setup  reg2reg         +15.0      964     23648  g_group[2].u_group.g_lane[5].u_lane.product_q[14]$_DFF_P_/D
   func   SS     setup  in2reg          +15.6       38       171  u_sequencer.phase[3]$_DFFE_PP_/D
   func   SS     setup  reg2out         +16.9        1       102  south_valid
   func   SS     setup  sram_out       +198.4        0      2208  u_sequencer.line_octet[631]$_DFFE_PP_/D
   func   SS     setup  sram_in         +53.9        0      1488  u_aux_mem.u_aux1.u_macro/addr_in[1]
   func   SS     setup  in2out           none        0         0  no such path
   func   SS     setup  all             +15.0     1003     25412  g_group[2].u_group.g_lane[5].u_lane.product_q[14]$_DFF_P_/D
   func   FF     hold   reg2reg         +12.2     8668     23644  g_group[0].u_group.g_lane[6].u_lane.weight_q[3]$_DFF_P_/SI
   func   FF     hold   in2reg          +14.7       29       165  u_regport.cross_wdata[13]$_DFFE_PP_/D
   func   FF     hold   reg2out         +52.7        0       102  south_data[26]
   func   FF     hold   sram_out       +167.2        0      2208  u_weight_mem.g_bank[0].row_q[13]$_DFFE_PP_/D
   func   FF     hold   sram_in         +18.3      112      1488  u_act_mem.g_bank[0].u_sram.u_macro/wd_in[24]
   func   FF     hold   in2out           none        0         0  no such path
   func   FF     hold   all             +12.2     8809     25402  g_group[0].u_group.g_lane[6].u_lane.weight_q[3]$_DFF_P_/SI
   shift  SS     setup  reg2reg       +9011.5        0     23648  u_regport.rdata_q[5]$_DFFE_PP_/D
   shift  SS     setup  in2reg        +4036.0        0     12955  u_regport.cross_wdata[19]$_DFFE_PP_/SE
   shift  SS     setup  reg2out       +5423.2        0       110  reg_rdata[27]
   shift  SS     setup  sram_out      +9255.4        0      2208  u_sequencer.line_octet[631]$_DFFE_PP_/D
   shift  SS     setup  sram_in       +9110.9        0      1488  u_aux_mem.u_aux1.u_macro/addr_in[1]
   shift  SS     setup  in2out         +366.8        0        43  scan_out[7]
   shift  SS     setup  all            +366.8        0     37440  scan_out[7]
   shift  FF     hold   reg2reg         +12.2     8668     23648  g_group[0].u_group.g_lane[6].u_lane.weight_q[3]$_DFF_P_/SI
   shift  FF     hold   in2reg          +14.7       34     12955  u_regport.cross_wdata[13]$_DFFE_PP_/D
   shift  FF     hold   reg2out         +52.6        0       110  scan_out[2]
   shift  FF     hold   sram_out       +167.2        0      2208  u_weight_mem.g_bank[0].row_q[13]$_DFFE_PP_/D
   shift  FF     hold   sram_in         +18.3      112      1488  u_act_mem.g_bank[0].u_sram.u_macro/wd_in[24]
   shift  FF     hold   in2out         +108.2        0        43  scan_out[1]
   shift  FF     hold   all             +12.2     8814     37440  g_group[0].u_group.g_lane[6].u_lane.weight_q[3]$_DFF_P_/SI

Sign-off
--------

With the pending list empty, ``signoff run --record`` on commit ab13211
ended as follows (figures in report.json of that run) and wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, equiv (6 of 6),
         parasitics, electrical (13 of 13), slack (45 of 45), corners, lvs,
         bench (13 of 13), crossings (13 of 13), exceptions, clocks (16 of 16),
         constrained, sdc, macros, coverage, power, routing, rtl, ir,
         gatesim (18 of 18), drc, mutants, goals (3 of 3), faults (9 of 9)
   N/A   frozen, rebuilt, antenna, levels, record (written, not compared)
   SIGNOFF PASS nyeri_tse: 29 passed

   setup_slack_func_SS_ns 0.015368   hold_slack_func_FF_ns 0.011816
   setup_slack_shift_SS_ns 0.376221  hold_slack_shift_FF_ns 0.011816
   clock_latency_ns 0.2922  clock_skew_ns 0.0477  port_skew_ns 0.0344
   power_mw 31.09 (macros 17.41, leakage 1.42)  ir_drop_pct 0.64
   die_area_um2 45389  drc_violations 0  synth_cells 53236
   lines_percent 99.24  branches_percent 98.49
   mutants_percent 93.3 (28 of 30, survivors 13, 18)
   control_mutants_percent 95.0 (19 of 20, survivor 101)

By the design's own bench alone, which binds at a release, coverage is
99.0% of lines and 98.0% of branches and the mutants 90.0% and 95.0%. Two
survivors make the same changes as R03's: 13, lane 16's saturation value
(bit 5 of its multiplexer), and 18, a write enable of activation bank 1
stuck high; the R03 record gives the reasoning for both. The control
draw's survivor is 101, bit 1 of the sums guard counter's increment
inverted, which changes the guard's length as R03's survivor 100 (the
guard shortened to one cycle) did; it was not examined further in this
job. The bench runs took 52 s together, over the 40-s guide (R03: 46 s).

Release run
-----------

``signoff run --release`` on the same layout, after the recording run,
read the record and applied the release bars, which leave the extra bench
out:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, electrical,
         parasitics, corners, slack (45 of 45), lvs, crossings, bench,
         exceptions, clocks, constrained, sdc, routing, rtl, coverage,
         macros, gatesim (18 of 18), drc, power, ir, mutants, goals (3 of 3),
         faults (9 of 9), record (18 of 18)
   N/A   rebuilt, frozen, antenna, levels
   SIGNOFF PASS nyeri_tse: 30 passed

   lines_percent 98.98  branches_percent 98.04
   mutants 27 of 30 (90.0%, survivors 13, 18, 25)  control 19 of 20 (95.0%, survivor 101)
   bench: the runs took 68 s in all, with the machine shared with other runs

A ``make signoff`` in a fresh clone of 874ef92 (the commit of this
record's ``runs/signoff.csv``), with an empty build folder and an empty
home folder, rebuilt the block to GDS, passed every own check and the
hand-off check, and gave SIGNOFF PASS (29 passed; the lock check had
nothing to compare in a clone), with the record check comparing its
figures with ``runs/signoff.csv`` (18 of 18). Its hand-off files equal
those of the working build byte for byte, except the manifest (which names
the commit) and the GDS, whose headers carry the time of writing; KLayout's
``strmcmp`` found the two GDS files' layouts equal.

Own checks on R04: clock report (insertion 347.8 ps, skew 57.1 ps at SS),
SLVT share 2.5%, four-state check, scan shift through all eight chains,
views against the extracted timing (5,682 values, worst 0.6 ps functional
and 1.5 ps shift), abutment (34 pins, worst hop slack +105.7 ps hold at
FF), frozen pin order, the stand-alone SDC against the project's
constraints (378,447 slacks, worst difference 0.001 ps), the equivalence
check of the placed netlist and the hand-off check all passed.

Checks written for this release and seen to fail:

- ``make endpoints`` failed on the layout of attempt 1
  (``u_sequencer.phase[3]`` at +9.8 ps against the 10-ps band).
- The recovery's setup check session failed on a copy of the R04 layout
  with the cells of the 50 worst paths turned RVT (-347.3 ps against a
  floor of 14.5 ps), and its hold check session on the routed layout
  before the ECO (5.0 ps against 6.5 ps).
- The own clock check failed on the layout of attempt 2 (353.5 ps).

Not checked
-----------

- Gate-level simulation does not run the long enrollment run.
- The sign-off DRC reads 98 of the die's 486 windows, and no DRC run
  covers two abutted copies.
- The TT power comes from the router's timer on sign-off's activity, not
  from sign-off's power check, which judges SS alone. The idle window is
  20 us of the power bench, taken for the whole time between frames; the
  frame window is one operation frame of the workload case.
- The RTL of release 1.1 is held to 1.0 by the locked bench, coverage and
  mutants; no formal comparison of the two RTL versions was run.
- The stage's log does not say why 95 SLVT logic cells on paths with more
  than 20 ps of setup stayed SLVT.
- The drop at wider chip M8 pitches (``make feed-pitch``) ran on the R04
  layout after the recording run; its figures are in the integration
  notes, section Power.
