R03: release 1.0
================

R03 is the recording run of release 1.0, on commit 0d6f6a4. The RTL (frozen
at 64aeb3c) and the layout scripts are those of R02, so the layout is the
same: a ``make signoff`` from a clean clone of 0d6f6a4 rebuilt it with the
same figures. What changed since R02 lies around the layout:

- The locked limits now hold the frozen outline as a goal (die area at
  most 45,389 um2), and the goals check passed on the routed layout.
- Every own check has a planted fault that sign-off's faults check sees
  caught. Each check got a ``check-NAME`` target that judges the built
  files and rebuilds nothing, so that it also runs in the copy that the
  faults check makes.
- Three new bench tests kill mutants 25, 92 and 106.
- The documents say what the flow does. The specification and the tools'
  notes no longer claim a leakage recovery, which no step runs, and the
  clock tree, grid, floorplan and reset paragraphs follow the scripts.
- The hand-off gained shift-mode views at SS, TT and FF, stand-alone SDC
  for each mode and corner, the scan chain file, a manifest and its check,
  and the integration notes (``doc/integration.rst``).
- Reports of the worst path per path group, of leakage, and of the static
  drop at wider chip M8 pitches.

.. list-table::
   :header-rows: 1

   * - figure
     - R02
     - R03
   * - setup slack func SS, hold slack FF (ps)
     - +18.9, +10.7
     - +18.9, +10.7
   * - setup slack shift SS (ps)
     - +1,093.7
     - +1,093.7
   * - power (workload), static drop
     - 53.9 mW, 0.63%
     - 53.9 mW, 0.63%
   * - coverage, lines and branches
     - 98.98%, 98.02%
     - 99.23%, 98.47%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - faults check
     - N/A (no entry)
     - 9 of 9 caught
   * - views compared (func, shift)
     - 2,682, none
     - 2,682, 3,000
   * - hand-off files
     - 11, no manifest
     - 19 with manifest

Sign-off
--------

With the pending list empty, ``signoff run --record`` on commit 0d6f6a4
ended as follows (figures in report.json of that run) and wrote
``runs/signoff.csv``, whose figures equal R02's:

.. code-block:: text

   PASS  lock, size, placement, structure, grid, design, equiv, lvs,
         crossings (13 of 13), electrical, parasitics, corners,
         slack (45 of 45), exceptions, constrained, clocks, sdc, bench,
         coverage, rtl, macros, routing, power, gatesim (18 of 18), ir,
         drc, mutants, goals (3 of 3), faults (9 of 9)
   N/A   rebuilt, frozen, antenna, levels, record (written, not compared)
   SIGNOFF PASS nyeri_tse: 29 passed

   setup_slack_func_SS_ns 0.018914   hold_slack_func_FF_ns 0.010673
   setup_slack_shift_SS_ns 1.093719  hold_slack_shift_FF_ns 0.010673
   clock_latency_ns 0.2969  clock_skew_ns 0.0348  port_skew_ns 0.0215
   power_mw 53.90 (macros 38.94, leakage 1.60)  ir_drop_pct 0.63
   die_area_um2 45389 (goal at most 45389)  drc_violations 0
   lines_percent 99.23  branches_percent 98.47
   mutants_percent 93.3 (28 of 30)  control_mutants_percent 95.0 (19 of 20)

Sign-off notes that the design's own bench alone gives 90.0% and 95.0% of
mutants and 99.0% and 98.0% of lines and branches, which is what binds at a
release. Its gate-level simulation runs the nine main runs on the
synthesized and the final netlist, not the extra bench.

Release run
-----------

``signoff run --release`` on the same layout, after the recording run, read
the record and applied the release bars, which leave the extra bench out:

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, equiv, lvs,
         electrical, parasitics, corners, slack (45 of 45), bench,
         crossings, rtl, coverage, power, exceptions, constrained, clocks,
         sdc, routing, macros, ir, gatesim (18 of 18), drc, mutants,
         goals (3 of 3), faults (9 of 9), record (18 of 18)
   N/A   rebuilt, frozen, antenna, levels
   SIGNOFF PASS nyeri_tse: 30 passed

   lines_percent 98.98  branches_percent 98.02
   mutants 27 of 30 (90.0%, survivors 13, 18, 25)  control 19 of 20 (95.0%, survivor 100)
   bench: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

A ``make signoff`` in a fresh clone of 0d6f6a4, with an empty build folder
and an empty home folder, rebuilt the block to GDS, passed every own check
and the hand-off check, and gave SIGNOFF PASS (29 passed, the lock check having
nothing to compare in a clone) with the record check
comparing against ``runs/signoff.csv``. Its hand-off files equal those of
the working build byte for byte, except the GDS, whose library and cell
headers carry the time of writing.

Own checks on R03: clock report (insertion 335.3 ps, skew 39.5 ps at SS),
SLVT share 5.7%, four-state check, scan shift through all eight chains,
views against the extracted timing (5,682 values, worst 1.0 ps functional
and 1.1 ps shift), abutment (34 pins, worst hop slack +98.9 ps hold at FF),
frozen pin order, the stand-alone SDC against the project's constraints
(378,285 slacks, worst difference 0.001 ps) and the hand-off check all
passed.

Faults
------

Each fault is planted in sign-off's copy of the project and must turn the
own check's pass into a failure that prints the given text.

.. list-table::
   :header-rows: 1

   * - fault
     - what is planted
     - check that catches it
   * - ``weight_macro_unflipped``
     - weight macro W1 placed S instead of FS
     - floorplan and scan targets
   * - ``clock_leaf_detour``
     - the clock leaf net with the most sinks detoured ten times in every
       SPEF (skew 118 to 124 ps)
     - clock insertion and skew
   * - ``every_cell_slvt``
     - every LVT and RVT cell of the routed DEF turned SLVT
     - SLVT share
   * - ``acknowledge_out_of_reset``
     - the register port's acknowledge left out of its synchronous reset
     - four-state simulation
   * - ``scan_input_from_other_chain``
     - the scan input of chain 2, position 100, wired to chain 5
     - scan shift
   * - ``view_arc_late``
     - clock to ``east_valid`` 15 ps late in the TT view
     - views against extracted timing
   * - ``east_pin_off_track``
     - ``east_data[5]`` one M4 track up in the LEF
     - abutment
   * - ``west_pins_swapped``
     - ``west_data[3]`` and ``west_data[4]`` swapped in the DEF
     - pin order
   * - ``stale_sdc_budget``
     - the west setup budget of the stand-alone SDC at SS 10 ps tighter
     - stand-alone SDC

The acknowledge fault first passed the four-state check. At power-up the
reset synchronizer's delay stages are unknown for two edges, and with an
unknown synchronous reset the simulator takes the else branch, where the
direct reset cleared the acknowledge and hid the missing reset. In silicon
the flop could keep its power-up value. The check now holds ``test_mode``
high for the first four ``ctrl_clk`` edges, so the synchronous resets come
straight from the ports, and then drops it with the resets still asserted.
The clean RTL passes, and the fault and a second one (the mask applier's
``head_valid`` out of reset) fail. None of the faults takes more than a few
seconds to judge, so none is held for the release alone.

Mutants
-------

R02 left six survivors. Each was applied by hand to a copy of the RTL and
run through the bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
     - after
   * - 92
     - the sequencer's ``completed`` counter counts in every layer cycle
       except the real ones, so each GRU position waits for the counter to
       wrap (245,003 cycles a frame instead of 183,881, still inside the
       deadline)
     - every operation frame with ``south_ready`` high checks its latency
       against the schedule plus 1% (186,000 cycles)
     - caught (workload, compute_reset, zeronorm)
   * - 106
     - ``command_done`` high through the finish phase, so a CLEAR_ERRORS
       written with START and FINISH clears the counters as the finish
       begins
     - zeronorm writes the three commands together, makes a refused write
       during the finish and expects ERR_BUSY at 0 afterwards
     - caught (zeronorm)
   * - 25
     - the root's normalize shift decoded at another state code, which
       hangs once the root of the enrollment sums reaches 2**16
     - ``long_enroll``: 46 frames of full-scale bins through pass-through
       weights saturate every sum at 5,842 (root 66,094, shift 1); the
       embedding and coefficient rows are checked against the reference
       model (``model/long_enroll_rows.py``)
     - caught (extra bench)
   * - 13
     - lane 16's positive saturation value 0x7fffdf instead of 0x7fffff
     - none: a position has at most 128 steps of at most 2**14, so the
       24-bit accumulator never saturates
     - survivor
   * - 18
     - every read of activation bank B also writes the row read
     - none: every layer reads each row of B once, and E1 rewrites all 256
       rows before E2 reads them (49,920 reads counted over the nine runs,
       no row read twice between writes)
     - survivor
   * - 100
     - the sums guard shortened to one cycle
     - none: the embedding unit is already busy in that cycle, so the phase
       ends on the same cycle
     - survivor

The long enrollment run takes 8.18 M cycles (63 s in Verilator), beyond the
bench's 40 s for all runs together, so it stands as sign-off's extra bench.
It counts for coverage and mutants in R03 but not at a release. The nine
main runs take 44 to 46 s together, still over the 40 s guide, as in R02.

Mutants 13, 18 and 100 are equivalent at the outputs by the reasoning above,
but none is proved. Three attempts at mutant 100 with the equivalence
checker ended undecided (exit 2): the whole block against the RTL after
1,476 s, against a fresh synthesis of the RTL after 672 s, and the sequencer
joined with the embedding unit, so that ``embed_busy`` is no free input,
after 806 s. Each time the relation search found no link between the
registers, and no run was found in which the designs differ. Mutants 13
and 18 were not tried: each needs an invariant over many cycles, and the
checker compares the SRAMs at their pins, where mutant 18 differs. The
three stay survivors.

Worst paths by group
--------------------

``make paths`` times the routed layout with its extracted parasitics, one
corner a session, and reports the worst path of each group with the count
of endpoints below +30 ps. Groups are found by query: registers, inputs,
outputs and the SRAMs by master name.

.. code-block:: text

   mode   corner check  group       slack(ps)   <+30ps endpoints  worst endpoint
   func   SS     setup  reg2reg         +29.1        2     23648  u_cond_array.g_lane[2].pair_sum[15]$_DFF_P_/D
   func   SS     setup  in2reg          +18.5        2       171  u_mask_applier.credit_used[2]$_DFF_P_/D
   func   SS     setup  reg2out         +98.5        0       102  south_valid
   func   SS     setup  sram_out       +188.1        0      2208  u_csr.rdata_q[16]$_DFFE_PP_/D
   func   SS     setup  sram_in        +108.8        0      1488  u_aux_mem.u_aux1.u_macro/wd_in[24]
   func   SS     setup  in2out           none        0         0  no such path
   func   SS     setup  all             +18.5        4     25403  u_mask_applier.credit_used[2]$_DFF_P_/D
   func   FF     hold   reg2reg         +10.9     9289     23644  u_sequencer.gen_seg[0]$_DFFE_PP_/SI
   func   FF     hold   in2reg          +21.3        8       165  u_sequencer.frame_done$_SDFF_PP0_/D
   func   FF     hold   reg2out         +34.4        0       102  east_data[2]
   func   FF     hold   sram_out       +174.2        0      2208  u_weight_mem.g_bank[3].row_q[81]$_DFFE_PP_/D
   func   FF     hold   sram_in         +18.8      278      1488  u_weight_mem.g_bank[0].u_sram.u_macro/wd_in[6]
   func   FF     hold   in2out           none        0         0  no such path
   func   FF     hold   all             +10.9     9575     25393  u_sequencer.gen_seg[0]$_DFFE_PP_/SI
   shift  SS     setup  reg2reg       +8971.8        0     23648  u_regport.rdata_q[28]$_DFFE_PP_/D
   shift  SS     setup  in2reg        +4467.0        0     12955  u_regport.cross_wdata[9]$_DFFE_PP_/SE
   shift  SS     setup  reg2out       +5408.5        0       110  scan_out[3]
   shift  SS     setup  sram_out      +9245.1        0      2208  u_csr.rdata_q[16]$_DFFE_PP_/D
   shift  SS     setup  sram_in       +9165.8        0      1488  u_aux_mem.u_aux1.u_macro/wd_in[24]
   shift  SS     setup  in2out        +1038.2        0        43  scan_out[3]
   shift  SS     setup  all           +1038.2        0     37422  scan_out[3]
   shift  FF     hold   reg2reg         +10.9     9289     23648  u_sequencer.gen_seg[0]$_DFFE_PP_/SI
   shift  FF     hold   in2reg          +18.3       11     12955  u_ctrl_reset_sync.async_stage[1]$_DFF_PN0_/RESETN
   shift  FF     hold   reg2out         +34.4        0       110  east_data[2]
   shift  FF     hold   sram_out       +174.2        0      2208  u_weight_mem.g_bank[3].row_q[81]$_DFFE_PP_/D
   shift  FF     hold   sram_in         +18.8      278      1488  u_weight_mem.g_bank[0].u_sram.u_macro/wd_in[6]
   shift  FF     hold   in2out          +34.3        0        43  scan_out[1]
   shift  FF     hold   all             +10.9     9578     37422  u_sequencer.gen_seg[0]$_DFFE_PP_/SI

The functional figures agree with sign-off's within 0.4 ps. The shift
setup figure at SS (+1,038.2 ps, ``scan_en`` to ``scan_out[3]``) lies
55 ps below sign-off's +1,093.7 ps, because the router's timer takes the
early arrival of the output budget's reference register (265.7 ps against
318.8 ps late), and sign-off takes one arrival at another register. The
shift paths have microseconds to spare either way. At FF, 9,289 register
endpoints lie below +30 ps of hold, nearly all of them short scan hops into
scan inputs, and 278 of the 1,488 SRAM input pins.

Leakage
-------

``make leakage`` reads the routed layout at each corner, without activity.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - SS (uW)
     - TT (uW)
   * - LVT
     - 10,344
     - 98.8
     - 10.2
   * - RVT
     - 50,996
     - 78.8
     - 5.8
   * - SLVT
     - 3,707
     - 296.5
     - 48.0
   * - standard cells
     - 65,047
     - 474.1
     - 63.9
   * - SRAMs (typical-only views)
     - 8
     - 1,031.2
     - 1,031.2
   * - total
     -
     - 1,505.3
     - 1,095.1

The 5.7% of SLVT cells give 63% of the standard-cell leakage at SS, and the
cells leak 7.4 times as much at SS as at TT. The SRAM views are typical
only, so their figure at SS is an estimate and probably low: scaled like
the cells it would be about 7.6 mW. No flow step recovers leakage yet.

Not checked
-----------

- Gate-level simulation does not run the long enrollment run.
- The sign-off DRC reads 98 of the die's 486 windows, and no DRC run
  covers two abutted copies.
- The drop study at wider chip pitches ran on the R02 layout, which R03
  leaves unchanged (integration notes, section Power).
