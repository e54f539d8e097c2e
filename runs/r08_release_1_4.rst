R08 and F01: release 1.4, the 1.06 GHz block and the 1.2 GHz grade
===================================================================

R08 is the 1.06 GHz block and F01 the 1.2 GHz grade of release 1.4, both
built from one commit with eight threads (``make gds`` and ``make GRADE=1200
gds``). They share the RTL, floorplan and flow scripts; only the compute
period differs. The RTL is release 1.3's with three changes that the 1.2 GHz
trial called for (runs T01 and T02): two output slots on the south stream,
a register port that refuses a waiting access only after 7 control cycles
of the compute side down, and read data that keeps its value through a
compute reset. The constraints now also derate the SRAMs' setup and hold
checks, and gate copies carry their gate's name.

From the trial to the release layouts
-------------------------------------

T02 reached detailed routing at +8.5 ps of setup and +10.2 ps of hold on
global routes. Before the release layouts we took in the findings of the
review of the 1.2 GHz plan (design review, FR-1 to FR-9):

- The crossing list named the removed head register. Sign-off's crossings
  check on the trial's layout (six threads) then failed on the slot
  registers and on three copies of the mask applier's pipeline gate, and
  on F01 on three copies of the queue entry gates; the list now takes the
  slot registers, and each gate with its copies by one name.
- A bench of the register port against compute resets
  (``make check-port``) found a second fault of release 1.3: a read met by
  a compute reset after the compute side had answered it returned 0
  without noresp, in 1,378 of 12,274 reads at 943 ps. The read data
  register lost its reset.
- The abutment check copied only the clock lines without variables, so
  with the period in a variable it timed none of the 34 hop bits
  (``ABUTMENT FAIL 0 of 34 hop bits timed``); it now reads the period.

Each change to the RTL or the constraints restarted both layouts from
synthesis. The trial's own layout at six threads closed at +11.0 ps of
setup and +7.6 ps of hold after the recovery; it served the checks above
and was then replaced.

Layouts
-------

::

  R08  RECOVER check: worst setup slack 11.0 ps at SS, 0 slew and 0 capacitance misses
  R08  RECOVER check: worst hold slack 7.3 ps at FF
  R08  RECOVER after: worst setup slack 11.0 ps at SS, standard-cell leakage 333.8 uW (38.0% less)
  F01  ECO routed at SS: worst setup slack 10.8 ps; after the ECO at SS: 15.4 ps
  F01  RECOVER check: worst setup slack 11.0 ps at SS, 0 slew and 0 capacitance misses
  F01  RECOVER check: worst hold slack 9.8 ps at FF
  F01  RECOVER after: worst setup slack 11.0 ps at SS, standard-cell leakage 442.7 uW (48.4% less)

.. list-table:: Worst slack by path group (ps; setup at SS, hold at FF, sign-off's parasitics)
   :header-rows: 1

   * - group
     - R08 setup
     - F01 setup
     - R08 hold
     - F01 hold
   * - register to register
     - +11.0
     - +11.0
     - +9.4
     - +9.8
   * - input to register
     - +13.1
     - +13.3
     - +23.6
     - +12.3
   * - register to output
     - +14.5
     - +11.9
     - +33.0
     - +30.9
   * - from SRAM (estimate)
     - +147.0
     - +85.0
     - +160.4
     - +168.2
   * - to SRAM (estimate)
     - +32.1
     - +16.0
     - +11.5
     - +12.5

The worst input path of both grades is ``south_ready`` into the
sequencer's phase register through the frame end (design review, FR-3).
The path classes of the period budget are in the specification (section
Speed grades).

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - R08
     - F01
   * - clock insertion and skew, SS / TT / FF (ps)
     - 327.0 / 254.3 / 217.1, 39.0 / 29.3 / 24.8
     - 330.1 / 257.8 / 221.8, 40.8 / 30.2 / 25.0
   * - port registers against the mean at SS (145 registers)
     - -13.9 to +6.9 ps
     - -9.0 to +16.8 ps
   * - cells, SLVT share
     - 64,902, 3.2% (LVT 4,109, RVT 58,729, SLVT 2,064)
     - 65,459, 4.6% (LVT 6,461, RVT 55,980, SLVT 3,018)
   * - leakage of the cells at SS / TT (uW)
     - 334.1 / 43.6
     - 443.4 / 59.9
   * - four-state check, register port check
     - PASS, PASS (36,807 trials at 943 ps)
     - PASS, PASS (36,807 trials at 833 ps)
   * - scan shift, pins, floorplan
     - PASS (8 chains), PASS, PASS
     - PASS (8 chains), PASS, PASS
   * - views against the block (worst of 5,682 values)
     - 1.04 ps
     - 1.02 ps
   * - abutment, worst hop (SS setup, FF hold)
     - +476.9 ps, +92.5 ps
     - +335.9 ps, +87.5 ps
   * - stand-alone SDC against the project's
     - PASS (within 0.5 ps)
     - PASS (within 0.5 ps)
   * - LEF against release 1.3's (c433001)
     - equal
     - equal
   * - equivalence of the placed netlist, hand-off
     - EQUIVALENT, PASS
     - EQUIVALENT, PASS

Release 1.3's LEF came from a build of c433001 (``make views`` in a clone),
which also gave R07's frame power and drop by pitch below.

Sign-off
--------

Both layouts gave SIGNOFF PASS with ``--record`` (29 passed each), which
wrote their figures to ``runs/signoff.csv``::

  R08  setup_slack_func_SS_ns 0.011144   hold_slack_func_FF_ns 0.009382   hold_slack_shift_FF_ns 0.007226
  R08  clock_latency_ns 0.2763  clock_skew_ns 0.0388  port_skew_ns 0.0234  ir_drop_pct 0.59  power_mw 31.44
  R08  lines 99.24%  branches 98.52%  mutants 86.7% (83.3% by the main bench alone)  control 90.0%
  F01  setup_slack_func_SS_ns 0.011092   hold_slack_func_FF_ns 0.009809   hold_slack_shift_FF_ns 0.009809
  F01  clock_latency_ns 0.2851  clock_skew_ns 0.0408  port_skew_ns 0.0207  ir_drop_pct 0.75  power_mw 33.40
  F01  lines 99.24%  branches 98.52%  mutants 90.0% (86.7% by the main bench alone)  control 90.0%
  drc_violations 0 on both, 98 of 486 windows; markers in rules that stock blocks break: R08 47,976, F01 48,232

The mutants that survived the locked bench were 5, 13, 18 and 27 on R08
(5, 13 and 18 on F01) and, in control logic, 93 and 101. 5, 27 and 93 lie
in the logic that release 1.4 changed:

- 5 drops slot 0's flag from the pipeline clock gate's enable, so a bin
  waiting alone in slot 0 can be sent twice once the clock stops.
- 27 clears slot 0 when slot 1 is sent; the stream slows to two bins in
  three cycles and, under random stalls, the queue can overflow.
- 93 makes the compute side's seen-low flag follow the request, so
  ``compute_up`` falls during every access; the port's 7-cycle refusal
  lets the access complete anyway.

The testbench is locked, so better tests went elsewhere. The own checks
catch all three: ``make check-south`` fails on 5 (a bin sent twice) and 27
(1,333 transfers in 2,000 cycles), and ``make check-port`` on 93
(``compute_up fell without a compute reset``). Sign-off's score counts the
design's bench alone at a release, where R08 stood at 25 of 30 against the
bar of 26 (the long enrollment bench, which does not count there, caught
one more). The bench list took a second stalls run (``+test=stalls
+seed=1``), which catches 27 under sign-off's simulator at 943 ps; seed 3,
which the list held, does not, and no seed from 1 to 19 catches 5.

After that change (commit b77869d) both layouts gave SIGNOFF PASS under the
release bars, nothing pending::

  R08  PASS  record  18 of 18 items passed   PASS  faults  11 of 11   PASS  mutants  2 of 2
  R08  SIGNOFF PASS nyeri_tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  F01  PASS  record  18 of 18 items passed   PASS  faults  11 of 11   PASS  mutants  2 of 2
  F01  SIGNOFF PASS nyeri_tse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At the release the bench alone counts: 26 of 30 mutants on both (survivors
5, 13, 18 and 25, the last caught only by the long enrollment bench) and 18
of 20 in control logic (93 and 101), with 98.99% of lines and 98.08% of
branches covered. The eleven bench runs took 79 s (R08) and 74 s (F01) in
sign-off's simulator on a loaded machine.

A clean clone of commit fdc6c60, whose flow inputs are the release's,
rebuilt both grades to GDS with eight threads (``make gds`` and ``make
GRADE=1200 gds``): the routed DEF files and netlists equal R08's and F01's
byte for byte, and the GDS files differ only in the dates of their library
and cell records. CI's layout steps (``make ci-layout`` for each grade)
passed on that clone. Its own checks and sign-off were not run.

Three further draws of sign-off's DRC on F01 (``--only drc --seed 1`` to
``3``, each with its own ``--out``):

::

  seed 1  PASS  drc  3 of 3 items passed, 3951 s   98 of 486 windows, 0 violations, 48,458 stock markers in 13 rules
  seed 2  PASS  drc  3 of 3 items passed, 3978 s   98 of 486 windows, 0 violations, 48,930 stock markers in 14 rules
  seed 3  PASS  drc  3 of 3 items passed, 4052 s   98 of 486 windows, 0 violations, 46,989 stock markers in 13 rules

With the record run's draw, four draws of 98 windows passed on F01; the
draws may overlap, and no run covers the whole die or two abutted copies.


Release 1.3 left open
---------------------

R07 was rebuilt from c433001 in a clone (setup +11.0 ps, hold +11.6 ps, as
recorded), and ``make feed-pitch`` and ``make power`` were run on it. The
printout of ``make feed-pitch`` failed on a Python syntax error after all
five analyses had run; the figures were read from the reports, and the
target is mended for release 1.4.

Power at the frame rate on R07 (``make power``; R04 in brackets):

.. list-table::
   :header-rows: 1

   * - count
     - frame energy (uJ)
     - idle power (mW)
     - average at one frame every 4 ms (mW)
   * - SS, sign-off's power check (macro estimates in every cycle)
     - 5.975 (5.95)
     - 19.080 (18.96)
     - 19.746 (19.62)
   * - SS, macro estimates only while selected
     - 3.632 (3.61)
     - 4.080 (3.96)
     - 4.811 (4.69)
   * - TT, macro estimates only while selected
     - 4.262 (4.25)
     - 4.235 (4.04)
     - 5.117 (4.93)

Static drop at SS by the chip's M8 pitch per rail on R07 (``make
feed-pitch``, 31.2 mW workload), worst of each rail:

.. list-table::
   :header-rows: 1

   * - M8 pitch per rail (um)
     - VDD drop
     - VSS drop
   * - 20
     - 0.53% (3.36 mV)
     - 0.62% (3.88 mV)
   * - 40
     - 0.60% (3.78 mV)
     - 0.92% (5.83 mV)
   * - 60
     - 1.05% (6.60 mV)
     - 1.11% (6.96 mV)
   * - 80
     - 1.14% (7.18 mV)
     - 1.52% (9.60 mV)
   * - 120
     - 1.64% (10.4 mV)
     - 1.69% (10.6 mV)

Every pitch keeps the block under its 1.5% share at 60 um and closer, and
under the whole 3% at 120 um. The idle power at SS is 0.12 mW above R04's;
its breakdown by unit was not compared with R04's.

Not run
-------

- ``make signoff`` from a clean clone was not run to the end for release
  1.4. A clean-clone run of the 1.06 GHz grade under the release bars was
  started at 3f68f91 and stopped once the bench list changed; the clean
  rebuild above reproduced both layouts but ran no sign-off.
- ``make endpoints`` was not run on R08 or F01, and ``make feed-pitch``
  not on R08. On F01 it gave a worst rail of 0.75%, 0.96%, 1.16%, 1.65%
  and 2.09% at chip M8 pitches of 20, 40, 60, 80 and 120 um.
- ``make ci`` ran in a clean clone of 6062b9f with an empty home folder
  and passed every part (sign-off's lock, design, bench, coverage and
  mutants; the fast grade's bench; both grades' layout steps to the early
  sign-off).
- The trial's own layout (six threads) was not signed off; its checks
  served only to find the faults listed above.
- A runt pulse on ``rst_n`` that clears one of the compute domain's two
  reset synchronizers and not the other was not simulated.
- No DRC run covers two abutted copies.

.. image:: f01_final.png
