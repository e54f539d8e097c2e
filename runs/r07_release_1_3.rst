R07: release 1.3, a new base on the sign-off extraction
=======================================================

R07 is a new base layout of release 1.2's function, built from ``rtl/``
directly with every spare cell free. It was made to close two gaps of
release 1.2 (R05 base, R06 metal-only change): clock insertion of 351.9 ps
at SS by sign-off's parasitics against 350 ps, and 9.2 ps of setup at SS
against the 10-ps guard band, while the flow's own timing read 344.1 ps and
+15.0 ps on its own database. Both came from the flow judging its layouts
with parasitics that sign-off does not use.

Extraction against sign-off
---------------------------

We extracted release 1.2's layout (R06, ``6_final.def``) three ways and read
each with the router's timer, one corner at a time as sign-off does:

- A, the router's own extractor with the kit's via resistances on the cut
  layers. This is what the flow read on a database that the router routed
  itself (R05 and earlier).
- B, the same extractor on a database read from DEF, whose cut layers carry
  no resistance. This is what R06 read after the metal-only ECO.
- S, the open extractor that sign-off runs, with the kit's via resistances
  and rules. Its file equals sign-off's own SPEF byte for byte, date aside.

B differs from A in resistance alone. With no resistance on the cut layers
the router's extractor takes each via from its size: a fit over all 69,039
nets gives 27.7 ohm a V1 to V3 via, 20.7 ohm on V4 and V5 and 15.5 ohm on
V6, against the kit's 17.2, 11.8 and 8.2 ohm. A and S agree on resistance
within 1 to 3% on every net we checked. The sink resistor of one clock leaf
net shows it::

  A  4 *58320:3 *222031:CLK 17.1565
  B  5 *58320:4 *222031:CLK 27.7366
  S  5 *58320:25 *222031:CLK 17.2

A and S differ in capacitance, by layer and by the spacing to the
neighbours. A is higher on M2 to M5 (S/A 0.86 to 0.95, and 0.83 on nets
under 2 um, where it puts a fixed amount at pins and vias), equal on M6
and lower on M7 and on the double-spaced clock wires with signal
neighbours three and four tracks away. The two branch nets to the lane
16-31 tap are the extreme case, 15% lower in A than in S (6.75 against
7.78 fF and 7.01 against 8.05 fF). Their neighbours sit at the last points
of the rules' M6 coupling table, which the two engines appear to read
differently; that was not confirmed against the table net by net. On the
path to the latest sink S adds 7.7 ps: 4.2 ps in the three branch stages
and 4.3 ps in the last two tree stages, whose nets agree in total
capacitance but spread it differently along the wire.

B read close to S only because its too-high via resistance made up for the
missing branch capacitance. Of the router extractor's own settings,
``-cc_model`` changed nothing, ``-context_depth`` under 0.2% of the
capacitance, and an older extraction version gave 343.8 ps and +11.6 ps, so
none brings A to S.

Since release 1.3 every timing read on routed wires takes S: the timing ECO,
the leakage recovery and its repair, the final stage's SPEF files, and so
``make paths``, ``make endpoints``, the clock check, the views, the SDC
check and the abutment check, which all read those files. On R06 the
router's timer then gives sign-off's figures within 0.1 ps.

A second gap turned up on R07. The port budgets' clock reference is the
register nearest the mean clock arrival, picked when the constraints are
read. The recovery's routing rounds extracted the new wires but kept the
reference picked at the start of the session, and read the south stream's
input paths 2.6 ps kinder than a fresh session (12.5 against 9.9 ps on the
same database). Every session that extracts after its constraints are read
now reads them again.

.. list-table:: R06 read three ways (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - figure
     - A
     - B
     - S
     - sign-off
   * - clock insertion at SS
     - 344.2
     - 351.5
     - 351.9
     - (no figure)
   * - mean arrival and skew at SS
     - 293.2, 47.5
     - 298.5, 50.5
     - 296.5, 51.9
     - 296.5, 44.3 (its own skew measure)
   * - setup, func, register to register
     - +12.4
     - +9.5
     - +9.2
     - +9.2
   * - setup, func, input
     - +15.6
     - +14.7
     - +17.5
     -
   * - setup, func, output
     - +38.4
     - +16.2
     - +17.5
     -
   * - setup, func, to SRAM
     - +39.7
     - +34.8
     - +46.0
     -
   * - hold, func
     - +9.9
     - +8.5
     - +8.8
     - +8.9
   * - hold, shift
     - +9.0
     - +7.7
     - +7.6
     - +7.5

Clock tree
----------

On R06 the latest sink was a weight register of MAC group 1, clocked from
the group's pipeline gate at the lane 16-31 tap but placed in the lane
0-15 channel, 140 um away, 24 ps after its tree's mean. The lane groups are
not fenced into their channels, and a group's gate clocked registers near
three taps. The tree now gives a gate a copy at each further tap that is
nearest to 16 or more of its registers (specification, section Clock tree;
21 copies in R07). The plan was reviewed (design review, CR-1 to CR-4).
The review's case CR-1 (a small far group left on its gate) was tried as a
change of the rule, moving such groups to the nearest copy: on R07's
placement it gave 340.3 ps at SS with a spare flop as the latest sink, so
the rule stayed as planned.

.. list-table:: Clock at SS, TT, FF (own clock check, sign-off's parasitics)
   :header-rows: 1

   * - layout
     - insertion (ps)
     - skew (ps)
     - port registers against the mean (ps)
   * - R06, SS / TT / FF
     - 351.9 / 284.0 / 249.0
     - 51.9 / 47.8 / 45.8
     - -11.4 to +9.1 (SS, 117 registers)
   * - R07, SS / TT / FF
     - 334.6 / 258.2 / 223.5
     - 31.9 / 21.8 / 21.0
     - -9.3 to +8.1 (SS, 117 registers)

The latest sink of R07 is weight bank 2's clock pin, below the second
balancing buffer of the lane 16-31 free root (budget in the specification);
the latest register arrives at 326.0 ps.

Getting the base through the flow
---------------------------------

With the correlated timing the flow failed three times before it passed,
each time at the leakage recovery:

- The recovery's swap phase ended at 10.9 ps against its new floor of
  11 ps, on the south_ready input path, which the timing ECO had left at
  11.2 ps (it repairs to its target on estimated wires, which read that
  path 1.8 ps kinder than the routed result). The timing ECO now repairs
  setup to 15 ps.
- Three ECO sessions after the recovery (FF, SS, FF) let the FF session's
  hold buffers take a conditioning-array path to -9.7 ps at SS, since a
  session of one corner does not see the other corner's setup. The
  recovery keeps one FF session.
- The check session read 9.9 ps on the south stream's inputs where the
  routing session had read 12.5 ps on the same database: the routing
  session had picked the port budgets' clock reference before its new
  extraction. Sessions now read their constraints again after every
  extraction (``refresh_routed_timing``), and the check then agreed.

The first sign-off run on that layout failed one item, ``electrical``:
``port_buffers: 3 ports meet logic with no buffer or pad between:
reg_addr[3], reg_addr[4], reg_addr[5]``. The tree stage's repair had hung a
gate on each of these port nets beside the port's buffer. The timing ECO
now moves such loads behind the buffer (``ECO 3 input ports with logic
beside their buffer``), which also made its first FF session repair, and
R07 is the layout rebuilt from there. That run was stopped once the
failure was read; its other finished items (design, structure, grid, equiv,
slack, clocks, sdc, macros, bench, ir, drc, gatesim among them) had
passed.

Result
------

::

  CLOCK ss insertion 334.6 ps at u_weight_mem.g_bank[2].u_sram.u_macro/clk
  CLOCK ss latency 275.8 to 307.7 ps, mean 287.6 ps, skew 31.9 ps
  RECOVER check: worst setup slack 11.0 ps at SS, 0 slew and 0 capacitance misses
  RECOVER check: worst hold slack 11.6 ps at FF
  ENDPOINTS PASS no group below its earlier worst or the guard band, no endpoint fell below the guard band
  LEF PASS the abstract equals the base's: 209 pins, outline and obstructions
  VT PASS SLVT share 2.3 %, at most 25 %

.. list-table:: Worst slack by path group (ps; setup at SS, hold at FF; both read on sign-off's parasitics)
   :header-rows: 1

   * - group
     - R06
     - R07
   * - func setup, register to register
     - +9.2
     - +11.0
   * - func setup, input
     - +17.5
     - +12.8
   * - func setup, output
     - +17.5
     - +17.5
   * - func setup, to SRAM
     - +46.0
     - +17.3
   * - func setup, from SRAM
     - +170.6
     - +56.0
   * - func hold, all
     - +8.8
     - +11.6
   * - shift hold, all
     - +7.6
     - +11.6

``make endpoints`` compared every endpoint with R06's, both read on the
sign-off extraction (R06's through the study's files), with the 10-ps and
5-ps bands: no group fell below its R06 worst or the band, and no endpoint
fell below the band. Hold at FF is 11.6 ps, above the 5-ps band.

The abstract equals release 1.2's, built at its commit (``make check-lef``
against that LEF): 209 pins, outline and obstructions. The views are
within 1.0 ps of the block's extracted timing, and the abutment hop meets
+460.5 ps of setup and +240.2 ps of hold at SS, +696.1 and +97.8 ps at FF.

.. list-table:: Cells and leakage (SS; TT in brackets)
   :header-rows: 1

   * - figure
     - R04 (release 1.1)
     - R07
   * - cells after routing
     - 64,241
     - 65,222 (1,040 spares)
   * - cells at synthesis
     - 53,236
     - 53,392
   * - SLVT cells
     - 2.5%
     - 2.3% (1,486: 727 on the clock network, 759 logic)
   * - standard-cell leakage
     - 310.1 uW (0.04 mW)
     - 299.0 uW (37.6)
   * - spares, all free
     - none
     - 1,040, 1.29 uW

Sign-off
--------

``signoff run --record`` on R07 gave ``SIGNOFF PASS nyeri_tse: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, record``, and rewrote
``runs/signoff.csv``. Its figures: setup +11.0 ps and hold +11.6 ps (both
modes, sign-off's own timer, equal to the flow's), mean clock latency
287.7 ps, port skew 11.9 ps, 0 DRC violations, IR drop 0.62% (3.9 mV),
31.2 mW in the workload, mutants 93.3% (28 of 30, survivors 13, 18 and 101
as before) and 95% of the control ones, coverage 99.0% of lines and 98.1%
of branches by the bench alone.

``signoff run --release`` on the same layout, with nothing pending and
its own output folder, gave ``SIGNOFF PASS nyeri_tse: 30 passed; not
applicable: frozen, antenna, rebuilt, levels``, the record check against
the new ``runs/signoff.csv`` among the passed.

Sign-off's DRC reads 98 of the die's 486 windows (20%) in one draw. Five
further draws on R07, each its own run (``signoff run --only drc --seed
N``), all passed:

.. list-table::
   :header-rows: 1

   * - seed
     - result
     - windows
     - markers in rules that stock blocks break too (not judged)
   * - 1
     - PASS
     - 98 of 486
     - 50,020 in 15 rules
   * - 2
     - PASS
     - 98 of 486
     - 49,068 in 15 rules
   * - 3
     - PASS
     - 98 of 486
     - 47,845 in 14 rules
   * - 4
     - PASS
     - 98 of 486
     - 47,811 in 14 rules
   * - 5
     - PASS
     - 98 of 486
     - 48,635 in 14 rules

The draws may overlap, so the six runs cover at most 588 window draws of
486 windows; the reports do not give their union.

Not run for release 1.3: ``make signoff`` from a clean clone with an empty
build folder (started twice, and stopped both times when the layout
changed under it), ``make power`` (frame energy, idle power, the average at
the frame rate) and ``make feed-pitch``, so the integration notes keep
R04's power and drop figures; ``make ci`` in a clean clone was started and
had not finished at the time of this record, while its steps after the
function checks (synthesis, placement, equivalence, early sign-off,
floorplan check, scan shift) passed on this layout in the working build.
