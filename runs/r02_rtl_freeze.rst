R02: frozen outline, whole sign-off in both modes
=================================================

R02 is the first run of the whole sign-off configuration, both modes at SS,
TT and FF with extracted parasitics, on a layout built by make from a clean
build folder. It carries the last RTL change before freeze and three flow
changes:

- The mutant check had failed before drawing, because its Verilog reader
  writes a write to a variable part-select as a partly out-of-range select
  with a negative start, which Verilator evaluates as if the start were
  zero. Only part 0 of the weight staging register was ever written in that
  netlist, so seven bench runs failed there. The four such writes now
  decode their slot into constant selects, which is the same logic.
- The ECO stage runs a design repair ahead of the timing repair, which
  clears R01's slew misses on hold buffers.
- Each ``scan_out`` is gated by ``scan_en`` in layout, so the final netlist
  keeps the outputs low in functional mode as the RTL does. Before that,
  the power workload failed on the final netlist at the bench's
  ``scan_out`` check.
- The outline is frozen at 260.928 x 173.952 um, with the width a multiple
  of 1.728 um so that abutted copies share one placement and routing grid.

.. list-table::
   :header-rows: 1

   * - figure
     - R01
     - R02
   * - die (um)
     - 260.013 x 173.342
     - 260.928 x 173.952
   * - placed cells, utilization
     - 65,105, 57.4%
     - 65,047, 57.0%
   * - setup slack func SS (ps)
     - +17.5
     - +18.9
   * - hold slack func FF (ps)
     - +9.1
     - +10.7
   * - slew misses (electrical)
     - 10
     - 0
   * - clock latency, skew (sign-off)
     - 281, 32.6 ps
     - 297, 34.8 ps
   * - clock insertion, skew at SS (own script)
     - 315.6, 27.1 ps
     - 335.3, 39.5 ps
   * - power (workload), static drop
     - not run
     - 53.9 mW, 0.63% (4.0 mV)

Sign-off read the layout, the netlists and the RTL: placement, macros,
grid, routing (0 router violations, 502 mm of wire), corners, parasitics,
slack (45 of 45), clocks, electrical, sdc, constrained, exceptions,
structure, equiv, rtl, crossings (1,070 crossings, all listed), gatesim (18
of 19 items, the 19th being the old pending row), power, ir, coverage
(98.98% of lines, 98.02% of branches) and bench all passed. DRC and LVS
first failed because ``make all`` left out the GDS, so the GDS was that of
an earlier outline; after ``make gds`` both passed in a run of their own
(DRC on 98 of 486 windows, 47,462 markers in rules that stock blocks break
too and are not judged). The record check had no row yet.

Mutants passed in a run of their own after one better test: 26 of 30
(86.7%) over all modules and 17 of 20 in control logic. A second better
test followed for mutant 3, and the recording run below gives the count
with both: 27 of 30 (90.0%) and 17 of 20 (85.0%). Survivor 17 (the
south transfer taken as done when ``south_last`` shows, ready or not) now
fails the stalls run, which holds the last bin and reads FRAMES_DONE and
STATUS.busy. Seven mutants still survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run fails
   * - 3
     - sticky bit 13 of the feature rounding dropped
     - only a shift of 15 reads that bit. The clock_stop run now checks
       the features of a frame at shift 15, and a hand-built copy of the
       mutant fails there (0x6000 gives 00, expected 01)
   * - 13
     - bit 5 of one lane's accumulator held low
     - by reasoning, seen only when that bit decides a rounding tie in a
       layer's shift
   * - 18
     - activation bank 1 always written
     - not analysed in full; a read turned into a write still returns the
       old row, so only a later read of the same row could show it
   * - 25
     - the normalize state's compare moved to another state code
     - the embedding's right shift (k above 0) needs a root of 2**16 or
       more, that is sums averaging about 5,800, which at most 127 per
       enrollment frame takes over 45 frames, far beyond a bench run
   * - 92
     - a mask output's completion not counted
     - not analysed in full; the mask layer still finishes on time
   * - 100, 106
     - the three-cycle guard before the sums phase ends shortened, and
       ``command_done`` raised during the guard
     - by reasoning, the guard is longer than the extractor needs, so the
       phase ends at the same cycle or the clear comes two cycles early

Recording run
-------------

With the two bench changes committed and the pending list empty, a whole
``signoff run --record`` on the same layout wrote ``runs/signoff.csv`` and
ended as follows (figures in report.json of that run):

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, parasitics,
         electrical, slack (45 of 45), corners, crossings (13 of 13), lvs,
         equiv, exceptions, clocks, constrained, sdc, coverage, routing,
         bench, power, ir, rtl, macros, drc, gatesim (18 of 18),
         mutants (2 of 2), goals
   N/A   levels, faults, frozen, antenna, rebuilt, record
   SIGNOFF PASS nyeri_tse: 28 passed

   setup_slack_func_SS_ns 0.018914   hold_slack_func_FF_ns 0.010673
   setup_slack_shift_SS_ns 1.093719  hold_slack_shift_FF_ns 0.010673
   clock_latency_ns 0.2969  clock_skew_ns 0.0348  port_skew_ns 0.0215
   power_mw 53.90 (macros 38.94)  ir_drop_pct 0.63  drc_violations 0
   lines_percent 98.98  branches_percent 98.02
   mutants_percent 90.0  control_mutants_percent 85.0

The worst setup path at SS runs from ``south_ready`` (520 ps of input
budget) through the mask applier's credit adder to
``u_mask_applier.credit_used[2]``, slack +18.9 ps. The worst hold path at
FF ends in the clk domain at +10.7 ps. The worst crossing path, ctrl_clk to
clk on ``u_csr.access_wdata`` under its 943 ps bound, has +160 ps; it
carries seven hold buffers because shift mode times both clocks together.

A ``make signoff`` in a fresh clone of commit 0f2e5ec, with an empty build
folder, rebuilt the block to GDS with the same figures (setup +18.9 ps,
hold +10.7 ps, 65,047 cells, 53.9 mW), passed every own check and gave
SIGNOFF PASS with the record check comparing against
``runs/signoff.csv``. The lock check had nothing to compare there.

Own checks on R02: clock report (insertion 335.3 ps, skew 39.5 ps at SS),
SLVT share 5.7%, four-state check, scan shift through all eight chains,
views against the extracted timing (2,682 values, worst 1.0 ps), abutment
(34 pins, worst hop slack +98.9 ps hold at FF) and the frozen pin order all
passed.

.. image:: r02_final.png
   :width: 600
