R09, F02 and D02: release 1.6, three faults mended on a new base
================================================================

R09 is the 1.06 GHz block, F02 the 1.2 GHz grade and D02 the compact
derivative of release 1.6, each built from one commit with eight threads.
Release 1.5 carried three faults, found at its ports and in its hand-off
files: a finish that lost the enrollment sums, a register write performed
during a control reset, and the 1.2 GHz grade's stand-alone SDC at 943 ps.
The two RTL faults change gates in the sequencer, the control registers,
the register port and the input stage, so all three configurations were
laid out again from synthesis rather than changed in the metal.

Faults and fixes
----------------

ENROLL_FINISH went through the sums clear whenever ENROLL_FRAMES read 0,
and the clear set ``sums_valid`` whichever command had asked for it. A
finish after a compute reset without ENROLL_START therefore made later
frames count, and a finish performed in the cycle between the end of an
enrollment frame and ENROLL_FRAMES counting it zeroed that frame's sums.
Only ENROLL_START clears the sums now; a finish runs on them as they are.

The synchronous reset of each domain comes two plain flip-flops after the
reset synchronizer (design review, SR-2), so it acts from the third edge
after the fall. In the two edges before it, the register port launched a
request that rose during a control reset, the compute side could start an
access, and the input stage took bins into aux 0 and the activation
memory. A first fix took the direct reset into the synchronous reset
(commit 3289d51). It passed the bench, but the reset's assertion then
reached every synchronously reset register, SRAM strobe and clock-gate
enable untimed, the hazard that SR-2 had removed, and it was taken back
before any layout was judged. The direct reset now holds only the port's
access sequence and the capture of its held request, the compute side's
start of an access, and the input stage's take. Each of these registers
takes its reset or its own next value at the edge that the fall meets, and
the SRAM addresses behind them have no reset.

The hand-off writer kept the functional constraints' test of
``CLK_PERIOD_PS``, so the 1.2 GHz grade's stand-alone files fell back to
943 ps in a chip session without the variable, and the SDC check exported
the variable to both sides. The writer now puts the resolved period in the
file, and the check reads the stand-alone side without it. The old writer's
files on F02 fail the new check::

  SDC MISMATCH func_ss worst setup: project 11.012 ps, hand-off 121.012 ps, +110.000 ps
  SDC FAIL 76308 of 380247 slacks off by more than 0.5 ps or missing on one side

and F02's own files pass it (``SDC PASS 380247 slacks ... within 0.5 ps``).
A planted fault puts the old form back into the grade's files
(``period_from_environment``, in the 1.2 GHz configuration).

Tests
-----

Each test was run on the RTL of release 1.5 (commit f927398) and on the
new RTL, at 0.943 and 0.833 ns. On release 1.5:

- ``zeronorm``, a finish, one frame and a finish after a reset: ``STATUS:
  register 0012 reads 00000104, expected 00000008`` and 16 of 16
  embedding rows not 0.
- ``zeronorm``, a finish in the first idle cycle after the frame, found at
  the ports: ``STATUS: register 0012 reads 00000108, expected 00000004``,
  and 64 of 64 rows of sums differ from the frame's.
- ``control_reset``, a FEAT_SHIFT write rising just after the fall of
  ``ctrl_rst_n``: ``ERR_BUSY counts 2, expected one refusal`` (6 of 6
  trials, 12 to 40 ns) and ``FEAT_SHIFT 00000009 ... expected 00000003``
  for requests dropped inside the reset.
- ``compute_reset``, five frames cut by a compute reset over a frame of
  other bins: one extra aux 0 row at each cut (rows 0, 18, 32, 50, 63).
- ``make check-port``: 676 accesses started during a compute reset, 167
  weight strobes and 337 MASK_FLOOR writes from them, 364 requests
  launched and 840 held requests changed during a control reset
  (0.943 ns; 49,921 trials).

All pass on the new RTL. The four-state check now also starts from
functional resets in both release orders; those runs pass on either RTL,
and the planted fault on the port's acknowledge still fails all three.

Layouts
-------

The 1.2 GHz grade stopped twice on the way, and both stops were mended in
the flow:

- At global route the repair met setup (+9.6 ps), but the reroute around
  2,993 hold buffers had an overflow of 4,620 and its detours left a
  weight read path (``u_csr.weight_bank`` to ``u_weight_mem.csr_rdata``) at
  -34.2 ps, under the -20 ps floor for detailed routing. The same database
  routed afresh met that path at +16.7 ps. The route stage now repairs
  setup once more on the new routes when they miss: +8.5 ps.
- The leakage recovery then ended at -1.0 ps. Its flavour rounds stopped
  after a fixed five, and the last path (``u_embed.row_data`` to
  ``u_embed.aux_wdata``, the sums adder) held no swapped cell of its own:
  it stood at +18.1 ps before the recovery and lost 19.5 ps along its chain
  of full adders, whose other inputs came from swapped drivers with slower
  slews. The rounds now go on until every path keeps the guard band, and a
  path with no swapped cell of its own puts back the swapped drivers of
  its cells' other inputs and the loads on its nets and clock leaves.
- After routing, one pin stood 0.1 ps over the 320 ps slew limit
  (``rebuffer899/A``, on a 124-um wire driven by an INVx2 that was at the
  limit before the recovery) with no changed cell on the net or one stage
  up. Such a driver now gets the next stronger cell of its family and
  flavour, legalized and routed like a resized cell (INVx2 to INVx3).

R09 and D02 take none of these branches: rebuilt after the changes, their
recovered databases and final DEF files equal the earlier builds byte for
byte.

.. list-table:: F02 through the route and recovery stages (router's timer, ps)
   :header-rows: 1

   * - stage
     - before the flow changes
     - after
   * - setup on global routes after repair
     - -34.2
     - +8.5
   * - setup after the recovery
     - -1.0, then -1.7
     - +11.0
   * - slew misses after the recovery's routing
     - 1 (0.1 ps)
     - 0
   * - setup and hold at the final stage
     - none
     - +11.0 (SS), +10.4 (FF)

Sign-off
--------

A clean clone of 80bd692 (empty build and home folders, the locked limits
beside it) rebuilt the three layouts with eight threads (``make all`` for
each configuration). Their routed DEF files and netlists equal the work
tree's byte for byte. The clone then took the bench test of 1fccaa8, which
changes no input of the layout. A ``--record`` run of the checks that
measure the record's figures (bench, size, placement, routing, power,
slack, constrained, exceptions, sdc) wrote ``runs/signoff.csv``, committed
as d30e458; sign-off refuses ``--record`` together with ``--release``. At
d30e458 ``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=8`` ran the
project's own checks, the hand-off and the whole sign-off of each
configuration::

  R09  SIGNOFF PASS nyeri_tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  F02  SIGNOFF PASS nyeri_tse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  D02  SIGNOFF PASS nyeri_tse_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  R09  setup/func/SS 0.011105 ns   hold/func/FF 0.007907 ns   port_skew/func/SS/clk 0.01916 ns
  F02  setup/func/SS 0.011013 ns   hold/func/FF 0.010363 ns   port_skew/func/SS/clk 0.020158 ns
  D02  setup/func/SS 0.010979 ns   hold/func/FF 0.011846 ns   port_skew/func/SS/clk 0.014556 ns
  R09  drop/VDD 0.67238 %   drop/VSS 0.62746 %   power 31.195 mW   98 of 486 DRC windows, 0 violations
  F02  drop/VDD 0.65143 %   drop/VSS 0.83048 %   power 33.757 mW   98 of 486 DRC windows, 0 violations
  D02  drop/VDD 0.64397 %   drop/VSS 0.42063 %   power 31.424 mW   74 of 368 DRC windows, 0 violations
  all  mutants 26 of 30 (survivors 5, 13, 18, 25), control 18 of 20 (93, 101); lines 99.116 %, branches 98.214 %

The three sign-offs side by side reached the machine's memory (48 GB),
and the system stopped D02's first run; it was run again alone at six
threads. Its own checks and hand-off had passed in the first run. The
faults check caught every planted fault, ``period_from_environment`` among
them on F02 (``SDC FAIL``). The eleven bench runs took 78 s in sign-off's
simulator (82 s in D02's run alone).

Not run with the release sign-off: ``make power`` at the frame rate, ``make
feed-pitch``, further DRC draws, ``make check-lef`` against an earlier
build (the outline and pins are held by the pin and hand-off checks), and
the long enrollment bench outside sign-off's extra bench.

After the release
-----------------

The clean clone's three layouts of d30e458 then served the reports behind
the integration notes and the specification's path classes, with the
commands below. None of them changes a layout file.

- ``make power`` and ``make feed-pitch`` for each configuration (sign-off's
  power and drop checks on the windows and feed points that they write).
- ``make paths`` with the port groups added to the path report (commit
  51ed62d, copied into the clone), ``make leakage`` and ``make
  path-classes`` for both grades.
- ``make check-lef`` for each configuration against the abstracts that a
  clean clone of release 1.5 (8413b80) built at eight threads::

    LEF PASS the abstract equals the base's: 209 pins, outline and obstructions

  for the 1.06 GHz block, the 1.2 GHz grade and the derivative alike.

.. list-table:: Reports after the release
   :header-rows: 1

   * - report
     - R09
     - F02
     - D02
   * - frame rate, SS, estimates while selected (mW)
     - 4.888
     - 5.600
     - 4.846
   * - worst rail drop, chip M8 at 60 / 80 / 120 um (%)
     - 1.30 / 1.61 / 1.50
     - 1.33 / 1.76 / 1.98
     - 1.10 / 1.38 / 1.61
   * - ``south_ready`` and south output setup at SS (ps)
     - +12.7, +11.5
     - +12.5, +12.7
     - +11.3, +15.4
   * - west input and east output hold at FF (ps)
     - +41.9, +33.7
     - +21.6, +39.0
     - +22.9, +34.8

At 80 um R09's VSS rail drops 1.61%, over the block's 1.5% share, and at
120 um 1.50%, so the rule of 60 um or closer stands for every
configuration.

Three further DRC draws of each layout, each its own run (``signoff run
--only drc --seed N``, own output folder), all passed with no violation:

.. list-table:: DRC draws after the release (markers in rules that stock blocks break too, not judged)
   :header-rows: 1

   * - seed
     - R09 (98 of 486 windows)
     - F02 (98 of 486)
     - D02 (74 of 368)
   * - 1
     - PASS, 49,083 in 15 rules
     - PASS, 51,654 in 15 rules
     - PASS, 37,429 in 13 rules
   * - 2
     - PASS, 49,677 in 14 rules
     - PASS, 50,231 in 15 rules
     - PASS, 38,955 in 15 rules
   * - 3
     - PASS, 48,596 in 14 rules
     - PASS, 48,119 in 14 rules
     - PASS, 38,223 in 14 rules

With the release's own draw, each layout has had four draws of about a
fifth of its windows. Draws may overlap, so together they read at most
four fifths of the die.
The long enrollment bench was not run outside sign-off's extra bench.
