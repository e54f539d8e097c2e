T01 and T02: trial of the 1.2 GHz grade to the route stage
==========================================================

Both runs took the RTL through synthesis, placement with scan and clock
gates, the clock tree and the route stage's repair on global routes, at
833 ps with 5% OCV and 30 ps of setup uncertainty (``make GRADE=1200``,
six threads). T01 ran release 1.3's RTL (c433001) on the constraints and
flow of ac17670; T02 added the two RTL changes of d55279f and 50e5949.
Path classes are from ``make path-classes`` on each stage's database,
setup at SS on estimated wires.

T01: release 1.3's RTL
----------------------

Synthesis gave 54,148 cells and estimated the 833-ps clock missed by 53 ps.
Placement closed at -62.8 ps (TNS -207.5 ps) in three places:

::

  CLASS lane_multiply   -62.8 ps  19 levels  weight_q[3] -> product_q[14], g_group[1] lane 3
  CLASS south_in        -17.5 ps   8 levels  south_ready -> u_mask_applier.credit_used[2]
  CLASS gate             +4.1 ps  22 levels  difference_z[1] -> update_product[16]

The multiplier path was slow because a repair inverter (INVx1, SLVT)
drove 19 fF at 212 ps of slew, which the tree stage's repair then mended;
the logic of the class is the same 8 x 8 multiply that meets 943 ps with
11 ps left after the recovery. Before its repair the tree stage read
-220.6 ps at the enable of a gate copy (``clock_gate_copy_3/ENA``), whose
clock arrives early at the tap; the repair resized that cone and closed the
stage at +1.2 ps.

The route stage stopped:

::

  tns max -380.05   tns min -1031.82   (global routes, before repair)
  [INFO RSZ-9488] 42 endpoints that miss hold take setup slack, which setup repair has to win back.
  [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.
  ROUTE worst setup slack 4.3 ps, worst hold slack -15.2 ps on global routes
  Error: route.tcl, 183 timing on global routes (setup 4.3, hold -15.2 ps) is too far from met for detailed routing

The hold misses at FF and the setup limit at SS were on the same
endpoints, ``u_mask_applier.credit_used`` among them. South_ready reached 45
registers through the credit adder and the head register's load enable, in
up to seven levels, with branches of one to three levels. On the tree the
clock arrives at those registers at 273.7 to 330.1 ps at SS (early to late)
and at the port budgets' reference register at 275.5 to 325.7 ps; the
timer gives the port path no common-path credit, so it loses 56 ps to the
spread at SS and 37 ps at FF. That leaves about 195 ps at SS for the
longest branch while the shortest needs 50 ps at FF, and hold buffers on
the short branches landed on segments that the long ones share. Sizing
cannot separate the branches, so the class needed a change of structure
(specification, section Speed grades).

The locked bench also failed at 833 ps, in one of its ten runs:

::

  ERROR 808259000 ps mask_floor: MASK_FLOOR write after the compute reset: MASK_FLOOR 0000005c, PORT_STATUS 00000003
  809054000 ps mask_floor: MASK_FLOOR writes in the first cycle after the compute reset: 0 of 6 performed
  BENCH FAIL

The write was performed and also refused with noresp. The compute reset
of 8 cycles ended before its low pulse on ``compute_up`` had passed the
register port's synchronizer, the port launched the write, the compute side
took it, and the late pulse then made the waiting port refuse it. With the
two clocks at a ratio of exactly 6, the bench's six offsets met that phase;
at 943 ps they did not.

T02: output slots and the refusal
---------------------------------

The mask applier now sends from two output slots, so south_ready reaches
four registers and the sequencer's frame end, and the register port
refuses a waiting access only after 7 cycles of the compute side down. Both
grades' bench runs and the four-state check pass. Synthesis gave 54,442
cells, placement 59,642 (17,027 LVT, 38,269 RVT, 4,346 SLVT, 7.3%).

.. list-table:: Worst setup slack by class, T02 (ps, SS, estimated wires)
   :header-rows: 1

   * - class
     - placement
     - after the tree
   * - SRAM read
     - 459.6
     - 446.5
   * - slice select
     - 653.3
     - 601.9
   * - activation broadcast
     - 378.4
     - 241.1
   * - lane multiply
     - -45.2
     - 14.0
   * - saturating accumulate
     - 14.3
     - 16.4
   * - conditioning
     - 59.6
     - 17.6
   * - gate lanes
     - -19.3
     - 14.2
   * - mask lanes
     - 11.6
     - 14.3
   * - sequencer
     - 69.5
     - 36.8
   * - embedding
     - 38.3
     - 17.9
   * - SRAM inputs
     - 193.3
     - 103.8
   * - clock-gate enables
     - 209.5
     - 31.0
   * - pass-through
     - 586.0
     - 591.6
   * - west input
     - 339.0
     - 172.4
   * - east output
     - 266.0
     - 191.5
   * - south input
     - 2.0
     - 15.8
   * - south output
     - 10.2
     - 18.0

Placement's worst classes are again a multiplier lane and a gate lane
behind weak repair cells, and the tree stage's repair closes them. The
south input's worst path at placement ended in the sequencer's phase
register (the frame end), at the tree on the read pointer. On global
routes:

::

  ROUTE worst setup slack 8.5 ps, worst hold slack 10.2 ps on global routes
  ROUTE detailed route left 0 violations
  ROUTE 0 antenna violations

Not run in the trial: sign-off of any kind, and the own checks. The trial
used six threads; the fast layout proper is built at eight.
