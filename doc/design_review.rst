Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it. They worked concrete cases through the plan and reported only faults
they could show. A second review of the plan added the cases SR-1 to SR-3, and the
first full sign-off added SR-4 to SR-6. Release 1.1 (idle power and leakage
recovery) added SR-7 and SR-8, and release 1.2 (spare cells and the mask
floor made in the metal layers) SR-9 to SR-14. Release 1.3 (a new base
whose clock tree meets the insertion target by sign-off's parasitics)
added CR-1 to CR-4, release 1.4 (the 1.2 GHz grade) FR-1 to FR-9, and
release 1.5 (the compact derivative) CD-1 to CD-3.
Each fault below is fixed in the specification, and the last column names
the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Weight words are lane-sliced over four banks and the macros have no
       write mask, so committing one word rewrote whole rows and kept only
       the last word of each row.
     - high
     - A 256-bit staging register collects one bank row. The WEIGHT window
       addresses bank, row and part, and part 7 commits the row.
     - ``weights`` (overwriting SRAM models, every written row read back);
       ``workload`` (all masks bit-exact)
   * - DR-2
     - E1 needs the features of frames t, t-1 and t-2, but only two frames
       were stored and frame t overwrote t-2 before E1 read it.
     - high
     - Current features go to bank A, aux 0 keeps two history slots, and the
       copy step overwrites t-2 only after E1.
     - ``workload`` (three operation frames bit-exact, one frame with an
       impulse-like feature)
   * - DR-3
     - The 24 x 16 conditioning multiply and 40-bit add needed about 975 ps
       at SS, over the period before any wire.
     - high
     - Four conditioning stages.
     - synthesis and placed timing at SS (runs/)
   * - DR-4
     - Synchronous resets did not reach registers behind closed clock
       gates, so gated flops kept X and stale bins after a reset.
     - high
     - Every clock gate is enabled while its domain is in reset.
     - ``compute_reset`` (reset during south output with south_ready low);
       four-state simulation
   * - DR-5
     - Conditioning coefficients could leave the accumulators only through
       INT8 saturation, and their own drain used unknown coefficients.
     - medium
     - Coefficient mode: unity scale, zero shift, own shift, 16-bit
       saturation.
     - ``workload`` (scales beyond 127 read back over the register port)
   * - DR-6
     - A lane parameter tied to the channel count changed the network.
     - medium
     - The network is fixed and the lane count stays 32.
     - ``workload`` frame figures; first synthesis cell count (runs/)
   * - DR-7
     - With scan_en fixed in both modes, capture and the scan enable's own
       paths were timed nowhere.
     - medium
     - Shift mode holds only test_mode; scan_en is a timed input there.
     - sign-off timing in shift at SS and FF
   * - DR-8
     - The pass-through was in the compute reset domain, so a reset in
       mid-frame starved every instance east of it.
     - medium
     - The pass-through has no reset. The input stage arms on the first
       west_last after reset.
     - ``compute_reset`` (reset at bin 40 for 20 cycles, all 128 bins pass)
   * - DR-9
     - With clk stopped during rst_n, the acknowledge and south_valid kept
       stale values and the handshake hung.
     - medium
     - The synchronizer output forces both low at once.
     - ``clock_stop``; four-state simulation
   * - DR-10
     - No clock tap served the southwest band, which sat 126 um from the
       nearest tap.
     - medium
     - A fifth tap for the west south band. The five branches have the same
       repeaters, spaced along paths of the same length.
     - clock tree run at SS (insertion, skew, port register latency)
   * - DR-11
     - Three equal channels overfilled the lane channels beside 1,046 M4
       pins each.
     - medium
     - Lane channels 31.5 um, activation channel 16.5 um, in that ratio
       over the core's width (36.6 and 19.2 um in R02).
     - global placement and global route density per channel (runs/)
   * - SR-1
     - Enrollment ran the encoder through the conditioning array with
       coefficients that did not exist yet or belonged to the previous
       talker, so the same frames gave different embeddings.
     - high
     - Enrollment runs every layer in neutral mode. Coefficients carry a
       valid flag, and operation falls back to neutral mode without them.
     - ``workload`` (second enrollment of the same frames gives the same
       embedding); ``operate`` case (neutral without enrollment)
   * - SR-2
     - The reset synchronizer's asynchronous edge reached synchronous
       resets and clock-gate enables untimed, so a reset near a clock edge
       could write a staged row to row 0 or shorten a gated clock pulse.
     - high
     - Two plain flip-flops delay the synchronizer output into the
       synchronous reset. Only south_valid, the acknowledge, the compute-up
       level, the register port's sequence, the compute side's start of an
       access and the input stage's taking of bins see the direct output,
       and through south_valid the south handshake (SR-4). Each of these
       takes its reset or its own next value at the edge that the fall
       meets, and the SRAM addresses behind them have no reset.
     - sign-off crossings (reset scheme); ``compute_reset``
   * - SR-3
     - GRU state and feature history in SRAM had no defined start, so the
       first frames after power-up or reset read random state.
     - high
     - Valid flags for both history slots and both GRU states, cleared by
       reset and by each enrollment command. Reads of invalid data return
       zero.
     - ``compute_reset`` (frames after reset match the model started from
       zero, with SRAMs starting random)
   * - SR-4
     - The crossing check found that the direct reset, through
       ``south_valid``, also reaches the south handshake: the mask
       applier's queue pointers, credit count and four clock-gate enables,
       and the sequencer's phase and frame-done registers, can change at an
       asynchronous assertion.
     - low
     - None. Everything it can disturb holds no state that outlives the
       reset, and the delayed synchronous reset clears it two cycles
       later. The crossing is listed with that reason.
     - sign-off crossings (listed as other); ``compute_reset`` and
       ``port_reset`` (resets in mid-traffic)
   * - SR-5
     - The die width (260.013 um) was a multiple of neither the site nor
       the vertical track pitches, so the tracks of abutted copies did not
       line up.
     - medium
     - The outline is frozen at 260.928 x 173.952 um, a width of 151 times
       1.728 um, the least common multiple of the site and the M1 to M7
       vertical pitches.
     - own abutment and pin order checks (R02)
   * - SR-6
     - In layout each scan output was wired straight to its chain's last
       flip-flop, so the final netlist toggled ``scan_out`` in functional
       mode while the RTL ties it low, and the bench failed on the final
       netlist.
     - low
     - Each scan output is the AND of its chain's end and ``scan_en``.
     - sign-off gatesim and power runs on the final netlist (R02)
   * - SR-7
     - The SRAM clock gates added for idle power open only in a cycle that
       selects their macro, so DR-4's rule (every gate enabled in reset)
       does not hold for them, and the sequencer's gated data registers
       could hold stale values where the sequencer leaves idle.
     - low
     - None for the SRAMs: a macro has no reset and an unselected cycle
       leaves it as it was. The sequencer's data gate is enabled in reset,
       in every phase but idle and in the cycle that leaves idle.
     - ``compute_reset`` (SRAMs start random, frames after reset match the
       model started from zero); four-state simulation; the locked bench
       (R04)
   * - SR-8
     - The first leakage recovery run downsized an inverter that drives two
       hold buffers and an SRAM pin. After routing, the router's extraction
       read 312 ps at the buffers' inputs and sign-off's 329 ps, over the
       320-ps limit, which sign-off's electrical check failed.
     - medium
     - After routing, a changed cell whose nets carry more than 288 ps
       (10% under the limit) goes back to its old size and then flavour.
     - sign-off electrical check (R04)

   * - SR-9
     - With the eight floor flops in the register port's clusters, each
       floor bit crosses 85 to 135 um to the mask applier and then the
       8-bit carry chain and the select into the mask register: about
       940 ps at SS with uncertainty and derate by the Liberty and wire
       estimates, 967 ps at 115 um, against 943 ps. The four mask clusters
       held four MAJ and 8 AO22 where the patch needs seven and 16.
     - high
     - The mask applier gets eight clusters, and the floor flops, their
       write logic, the compare and the select all stand there. The long
       hops become the write data and the read-back, single-stage paths of
       about 420 ps, with a buffer on any net over 100 um.
     - sign-off setup at SS on the changed layout; the ECO's run record
       gives each floor bit's wire length (R06)
   * - SR-10
     - A 16-bit register field with read-back did not fit the register
       port's six clusters (12 flops), two of which stood at the weight
       staging register in the lane channel, 45 to 70 um from the access
       and read data registers. The floor's decode also took all six AND4.
     - medium
     - Ten clusters for the register port, placed by its registers without
       the staging register, so that 20 flops and 10 AND4 stand beside the
       access and read data registers and a 16-bit field still fits after
       the floor.
     - spare placement report of the base (R05)
   * - SR-11
     - The specification put the 88 spare flops at 0.2% of the clock's
       sinks. They are 0.74% of its 11,874 sinks and 7% of the ungated
       registers, and 21 of the 28 ungated registers at the lane 16-31 tap
       are spares, so they set that tree's shape with 2.2 ps of insertion
       margin left in R04.
     - low
     - Figures corrected (104 flops after SR-9 and SR-10), and the insertion
       measured on the routed base.
     - own clock report at SS, TT and FF (R05)
   * - SR-12
     - Eleven cells of one MAC cluster stood in the partial blockage of the
       lane 16-31 channel mouth, which turns soft after global placement,
       against the plan's text that spares stay out of blockages.
     - low
     - A cluster whose kit would reach a blockage moves 3 um south of it.
     - spare placement report and the layout picture (R05)
   * - SR-13
     - The change was made in rtl/ in place and the patch in eco/ was not
       applied by any make step, so a clean build would have synthesized
       MASK_FLOOR into the base as ordinary registers, and the rebuilt base
       would not be the spare-only base of the frozen start.
     - high
     - rtl/ holds the new function, and make builds the base from a copy
       with eco/mask_floor.patch taken back. Only the metal-only change
       brings the floor into the layout.
     - clean-clone make signoff: the base netlist has no floor register and
       the changed layout passes the frozen check against it (R06)
   * - SR-14
     - A trial of the floor patch on the first spare base: the register
       port's refusal, read data and staging paths had 15 to 23 ps of setup
       at SS, because the leakage recovery had spent the 126 to 190 ps that
       the timing ECO left there. The refusal merge and the read-back OR
       then missed by 143 to 382 ps.
     - high
     - The recovery keeps the flavours of the logic in front of the
       register port's and control registers' flip-flops. The patch merges
       the 0x0016 write into the refusal gate's register-only input, and
       brings the access state in one gate before each use.
     - the changed layout's sign-off setup at SS and the endpoint
       comparison with the base (R06)
   * - CR-1
     - On R06's placement the copy rule (a copy for each further tap that
       is nearest to 16 or more of a gate's registers) leaves MAC group
       1's seven group weight registers in the lane 0-15 channel on the
       gate at the lane 16-31 tap, 210 um away, at 341.8 to 351.9 ps: the
       insertion would stay at about 352 ps.
     - high
     - The rule stands, and the clock check on the routed layout bounds
       the result. On R07's own placement the latest sink is an SRAM clock
       pin at 334.6 ps, and the latest register at 326.0 ps. A trial that also moved such small groups to
       the nearest copy gave 340.3 ps at SS, its latest sink a spare flop,
       so it was not taken.
     - own clock check on R07 at SS, TT and FF
   * - CR-2
     - The plan's 340 ps rested on one tree's path. Without the cross-die
       leaves R06's other trees already reach 336.5 ps (MAC group 1
       shadow), 335.4 ps (east band free tree) and 334.0 ps (sequencer
       data), and the balancing buffers can overshoot their target by 7 ps.
     - medium
     - The insertion budget is the latest tree's, 340 ps is a goal, and
       the limit with its margin (350 ps less 0.1 ps) is the bar. The
       budget table gives R07's measured path.
     - own clock check on R07; sign-off's clock latency figure
   * - CR-3
     - A copy's enable comes from the gate's enable driver, up to 133 um
       away for the sequencer data gate, whose enable had 57.3 ps of
       gating setup at SS in R06; the longer net could take it under the
       floor.
     - medium
     - None in the plan: the enable pin of every gate and copy is a setup
       endpoint of the flow's repair and of sign-off. On R07 the worst
       copy enable has 74.5 ps at SS.
     - sign-off setup at SS on R07 (clock gating checks included)
   * - CR-4
     - The own clock check held only the 68 west and east port registers
       to the mean arrival; sign-off's window covers 117 in functional
       mode, the south stream's included.
     - low
     - The clock check takes every register on a ``clk`` port path (117).
     - own clock check on R07

   * - FR-1
     - Release 1.3's register port answered a write both ways: a compute
       reset shorter than the port's synchronizer delay, just before the
       launch, let the compute side perform the write while its late low
       pulse made the waiting port refuse it with noresp. A directed bench
       gave it in 207 to 225 of 3,000 trials at 943 ps and 166 to 195 at
       833 ps; the locked bench's six offsets hit it only at 833 ps.
     - high
     - A waiting access is refused only after 7 control cycles of the
       compute side down (the late pulse lasts at most 4). Release 1.3 is
       named as affected in the README and the integration notes.
     - ``mask_floor`` at 833 and 943 ps; own check ``make check-port`` at
       both grades
   * - FR-2
     - The crossing list still named the removed head register and the
       outputs that the slots now drive, and not the slot registers.
     - medium
     - The list names the slot registers, and gate copies carry their
       gate's name so that one entry takes a gate with its copies.
     - sign-off crossings on both grades (F01, R08)
   * - FR-3
     - ``south_ready`` still reaches the sequencer's phase register through
       the frame end, the longest branch that remains (+2.0 ps at the
       trial's placement).
     - medium
     - Kept combinational, since a registered frame end moves LAST_LATENCY
       and the point where the next frame is taken. The branch is judged
       on each routed layout.
     - path class south input and sign-off setup at SS and hold at FF on
       F01
   * - FR-4
     - The period budget left out the clock-gate enables (-220.6 ps at
       T01's tree before repair), the SRAM inputs and the other macro
       reads, the sequencer and the embedding unit, and did not mark the
       SRAM rows as estimates.
     - medium
     - The table gives every class that ``make path-classes`` measures, on
       the fast layout, with the SRAM rows marked.
     - ``make path-classes GRADE=1200`` on F01
   * - FR-5
     - The port spread was quoted as one register's own early-to-late
       spread (56 and 37 ps) and from the wrong run; the checks take the
       reference register against the port register (52 ps input setup,
       39 ps input hold).
     - low
     - Figures corrected in the specification.
     - T01 arrivals
   * - FR-6
     - The SRAMs' doubled derate covered their delays but not their 50-ps
       setup and hold checks, 5 ps kinder than planned.
     - low
     - Both checks take 1.10 in the constraints of both modes.
     - sign-off setup at SS and hold at FF on F01 and R08
   * - FR-7
     - The interface and the specification gave only 943 ps and 318,000
       cycles.
     - low
     - The period and the frame bound are given for each grade.
     - bench goals of each configuration
   * - FR-8
     - A compute reset during a WEIGHT part-7 write can commit the row and
       still answer noresp (110 of 3,000 trials at 833 ps), which the
       interface did not state.
     - low
     - The interface states it: the row is written again from part 0.
     - none beyond the directed bench; the locked bench does not reset
       during a commit
   * - FR-9
     - The insertion target was claimed for the fast grade without a
       figure, while the tree is rebuilt on a new placement and release
       1.3 kept 15.4 ps of margin.
     - low
     - The own clock check measures both grades' routed layouts.
     - own clock check on F01 and R08 at SS, TT and FF

   * - CD-1
     - The derivative kept the 1.06 GHz block's target of 53% starting
       utilization, and the own floorplan check holds the floorplan to it
       within 2 points. The chosen outline starts at 68.03% (the largest
       candidate at 58.71%), so the check, and with it the derivative's
       layout steps in CI, failed at every candidate.
     - medium
     - The derivative's settings give its own starting utilization, 68%
       for the chosen outline, which the specification derives from it.
     - own floorplan check on the derivative (``make check-floorplan
       GRADE=compact``) and CI's layout steps of the derivative
   * - CD-2
     - At a 217.728-um die (C10) the lane 16-31 tap was nearest to only 12
       registers, and the tree builder gave them no tree. The SRAM gates of
       W2, W3 and aux 1 then hung on the branch net, and the clock stage
       stopped on a script error while it walked up from such a gate, so
       that candidate was never judged on its bars.
     - low
     - None in this release. The fault needs a tap with ten registers or
       fewer, which no configuration has (19 at the derivative's lane 16-31
       tap, 31 in R08), and a change of the shared clock script would
       reopen the released grades' trees. It is listed as a known limit.
     - clock stage of the derivative (D01), own clock check at SS, TT and FF
   * - CD-3
     - Two figures of the derivative's plan did not hold for the floorplan
       it uses. The south band keeps 38.83 um west of aux 0 at 217.728 um,
       not the stated 39 um at every candidate, and with the activation
       channel at 16.5 um the longest clock branch is 111.4 um at
       247.104 um and 98.2 um at 224.640 um, not 111.3 and 97.0 um, which
       were the planned ratio's.
     - low
     - Figures corrected. Both still lead to the same outline and to two
       buffers a branch.
     - floorplan and clock stage logs of C05, C08 and C10

The review also checked, and found to close: the outline of about 246 x 164
um, the pin counts per edge (west 34, east 34, south 55, north 84), the
weight-word and cycle table, the accumulator range, the weight and
activation bandwidth, and the port setup budgets.

For release 1.2 the review also worked, and found to close: hold on the
floor's write path at FF, the floor register on the ungated clock, the bus
band and the macro halos on the placed candidate, the tie cells (no fanout
or capacitance limit in the Liberty), the spares keeping their masters
through the timing ECO, the scan chains and their shift check, the
equivalence check with renamed registers, the floor's reset with the
compute domain alone, a write refused in the cycle of a frame's first bin,
the floor staying constant through a frame, and the AUX window showing the
masks before the floor.

For release 1.3 the review also worked, and found to close: hold at FF on
the 69 paths under 30 ps whose registers the copies split between a gate
and its copy (worst 15.6 ps at R06, within the timing ECO's 6-ps repair),
the SRAM inputs (no SRAM gate is copied), the abutted hop (a change of
insertion cancels between two copies of one model, and only the east and
west port registers' offset enters), and the copies' scan enable, clocks
and equivalence (a copy adds no flop and takes the gate's own nets).

For release 1.4 the review also worked, and found to close: the register
budget (763 to 778 ps between registers), the SRAM read with its derate,
the output slots by cycles and in a directed bench (the mask applier alone
taking and sending one bin a cycle, where the block feeds it two bins in
every six cycles, three cycles from acceptance to the port, at most five
credits, no bin lost or sent twice over 2,400 resets in mid-traffic, and a
bench that catches four or six credits), the 2:1 output select within
228 ps, the SLVT share (at most 20.6% even if every added cell were SLVT),
the abutted hop (about +350 ps at 833 ps from R07's check), and the
refusal rule (no hang and no double answer in 21,000 trials, with 3 cycles
of margin). It did not simulate a runt pulse on ``rst_n`` that might clear
one of the compute domain's two reset synchronizers and not the other; the
specification sets no minimum pulse width, and this stays open.

For release 1.5 the review also worked, and found to close: the placed
density of each channel and of the south band at the chosen outline
(56.0%, 53.0% and 53.6% in the channels and 51.5% in the band at C09,
under the 60% target, although R08's own spread of cells would have put
82% into the lane 16-31 channel), the pins per edge (west and east at
0.384 um from 28.19 to 40.89 um, the south groups at 2.0 um, 89.5 to
94.4 um and 137.6 to 147.4 um, clear of each other and of both aux
macros, and the 11.95-um north group 1.28 um inside the halos of the
activation channel), the activation channel's M3 use (R08's demand in a
16.5-um channel would need 98%, but C09 used 81.9% because placement moved
logic out of the channel), the clock tree with two buffers a branch
(305.1 ps and 38.5 ps at SS at C09), the static drop (0.76% by power
density against the block's 1.5%), the ``south_ready`` branch to the
sequencer's phase register (about 95 um from the pin against 116 um in
R08, +69.3 ps at placement with ideal clocks), the abutted hop (port
registers in their 12-um bands and one model on both sides), the 14-um
gap rule, the taps, the power grid pitches against the new width, the scan
chains, the 1.728-um grid (133 steps) and the hand-off cell name. With the
chip's M8 straps at 60 um per rail, the drop estimated from R07 rises to
1.43% at the chosen outline, 0.07 point under the block's share, which
``make feed-pitch GRADE=compact`` measures on the routed layout.
