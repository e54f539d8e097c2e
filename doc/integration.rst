Nyeri-TSE integration
=====================

``nyeri_tse`` is one hard block of 260.928 x 173.952 um, closed flat in two
speed grades: 943 ps (1.06 GHz) and 833 ps (1.2 GHz). A compact derivative,
``nyeri_tse_compact``, is the 1.06 GHz block in 229.824 x 153.216 um
(section Compact derivative). The headset SoC places
four copies in a row, one per enrolled talker. The spectrum stream enters the west copy, passes every copy
from west to east, and the east pins of each copy land on the west pins of
the next. Each copy sends its masked spectrum south and has its own register
port on the north edge.

These notes give what the chip must provide around the block. Figures
named R09, F02 and D02 are from release 1.6's layouts of the 1.06 GHz
block, the 1.2 GHz grade and the compact derivative (run record R09 in
``runs/``). Release 1.6 keeps the outlines, pins, port budgets, constraints
and abstracts of the releases before it (section Picking a grade), so each
variant goes where its earlier release stood. The clock insertion, the
port timing and the power differ by grade and by layout.
Function, ports and registers are in the specification
(*Nyeri-TSE specification*) and the interface document
(*Nyeri-TSE interface*).

Picking a grade
---------------

Both grades are the cell ``nyeri_tse`` with the same LEF abstract, pins,
function and register map. Each grade's abstract equals the one that a
build of release 1.5's commit writes (``make check-lef``), which equalled
release 1.3's. The chip picks a grade by the files it takes: ``make handoff`` writes
the 1.06 GHz block's files to ``build/handoff`` and ``make handoff
GRADE=1200`` the 1.2 GHz grade's to ``build/1200/handoff``, each with its
own GDS, netlist, SPEF, Liberty views and constraints. The 1.2 GHz grade
meets every 1.06 GHz target as well (setup only gains at 943 ps, and hold
does not depend on the period), so it can serve a chip that runs either
clock; its standard cells leak two fifths more (452.8 uW against
323.8 uW at SS, ``make leakage``). The 1.06 GHz block must not run at 833 ps. All four copies of a row
should be of one grade, since only two copies of one grade have been
timed side by side.

Release 1.6 changes the function of release 1.5 in two places.
ENROLL_FINISH no longer clears the enrollment sums, so only ENROLL_START
starts a new talker. A register request that rises during a control reset is no longer passed
to the compute domain before the port has left its reset.

Release 1.4 changed the function of release 1.3 in three places, found
for the 1.2 GHz grade and serving both:

- A waiting register access to the compute domain is refused only after
  the compute side has been seen down for 7 ``ctrl_clk`` cycles. Release
  1.3's port could perform a write and also refuse it with
  PORT_STATUS.noresp when a compute reset shorter than about 5 control
  cycles came just before the access (about 7% of such timings at
  943 ps). On release 1.3, software must read a register back before it
  repeats a write that PORT_STATUS reports as refused.
- A read that a compute reset meets after the compute side has answered
  it returns the register's value; release 1.3 could return 0 without
  noresp.
- The south stream is sent from two output slots in turn, which keeps
  ``south_ready`` off all but four registers. The stream's protocol, rate
  (two bins in every six cycles with ``south_ready`` high) and latency are
  unchanged.

Compact derivative
------------------

``nyeri_tse_compact`` is the 1.06 GHz block in a smaller outline of
229.824 x 153.216 um (35,212.7 um2, 77.6% of the block's area), for a row
that must be shorter. It has the block's RTL, function, register map,
constraints, pin order and port budgets, and every target of the 1.06 GHz
block but the outline (specification, section Compact derivative). Figures
named D02 are from its layout in release 1.6.

The chip picks a variant by the files it takes. ``make handoff
GRADE=compact`` writes the derivative's files to ``build/compact/handoff``,
and every one of them carries the cell name ``nyeri_tse_compact``: the GDS
top cell, the LEF macro, the Liberty library and cell, the netlist module
and the SPEF design. One chip library can therefore hold both abstracts.
Inside, the instances and nets keep the names of the block, and the
stand-alone constraints are the block's, resolved on the derivative's
layout. The derivative runs at 943 ps only, like the 1.06 GHz block. All
four copies of a row should be of one variant, since only two copies of
one variant have been timed side by side.

The derivative's abstract equals release 1.5's as well (``make check-lef
GRADE=compact``). The derivative abuts like the block. Its width is 133 times 1.728 um, so a
copy placed one width east of another continues its sites and vertical
tracks. Four copies in a row take 919.296 x 153.216 um, at a pitch of
229.824 um, every copy R0 (N). The core lies 1.080 um inside the die, and
the rules of section Placing copies in the row hold as they are.

.. list-table:: Pins of the derivative
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position (um)
     - pitch (um)
   * - west
     - 34, as the block's
     - M4
     - x 0.042, y 28.206 to 40.878
     - 0.384 (8 tracks)
   * - east
     - 34
     - M4
     - x 229.782, y as the west pins
     - 0.384
   * - south
     - 55, as the block's
     - M5
     - y 0.042; x 1.980 and 2.268; 89.484 to 94.380; 137.580 to 147.372
     - 0.288 (6 tracks)
   * - north
     - 84, as the block's (``ctrl_clk`` at x 115.980)
     - M5
     - y 153.174, x 108.924 to 120.876
     - 0.144 (3 tracks)
   * - supply
     - ``VDD``, ``VSS``, 21 straps each
     - M7
     - VDD at x = 8.48 + 10.8 k um, VSS at x = 3.08 + 10.8 k um (k = 0 to 20)
     -

The full list is the derivative's pin order table (*Pin order of
nyeri_tse_compact*).

.. list-table:: Clock of the derivative (D02, own clock check)
   :header-rows: 1

   * - corner
     - latest arrival (ps)
     - mean arrival (ps)
     - skew (ps)
   * - SS
     - 309.5
     - 269.8
     - 45.6
   * - TT
     - 242.7
     - 211.2
     - 40.2
   * - FF
     - 207.6
     - 180.5
     - 37.5

The abutment check of two derivative copies on one clock net, timed from
the derivative's views, gave hop slacks of +523.8 ps (setup) and +188.8 ps
(hold) at SS and +717.7 ps and +80.9 ps at FF. The chip must keep the skew
between neighbouring ``clk`` pins, with its own margins, inside 80.9 ps.

Port timing on the extracted layout (D02, ``make paths GRADE=compact``),
setup at SS and hold at FF with the budgets counted from the mean clock
arrival:

.. list-table::
   :header-rows: 1

   * - ports
     - setup (ps)
     - hold (ps)
   * - west inputs
     - +285.2
     - +22.9
   * - east outputs
     - +313.9
     - +34.8
   * - ``south_ready``
     - +11.3
     - +34.1
   * - south stream outputs
     - +15.4
     - +51.2
   * - register port inputs
     - +1,808.4
     - +15.2
   * - register port outputs
     - +2,156.3
     - +75.7

The derivative's supply pins are 21 M7 straps of each rail at the block's
pitch, from y 1.071 um to the top of its core. With the chip's M8 straps
placed as in section Power, the sign-off analysis on D02's 31.4 mW
workload at SS (``make feed-pitch GRADE=compact``) gave:

.. list-table::
   :header-rows: 1

   * - M8 pitch per rail (um)
     - feed points VDD, VSS
     - VDD drop
     - VSS drop
   * - 20
     - 168, 147
     - 0.64% (4.1 mV)
     - 0.42% (2.7 mV)
   * - 40
     - 84, 84
     - 0.80% (5.1 mV)
     - 0.61% (3.8 mV)
   * - 60
     - 63, 63
     - 1.10% (6.9 mV)
     - 0.97% (6.1 mV)
   * - 80
     - 42, 42
     - 1.38% (8.7 mV)
     - 1.28% (8.1 mV)
   * - 120
     - 42, 42
     - 1.61% (10.1 mV)
     - 1.45% (9.1 mV)

The rule of section Power holds for the derivative as well: chip M8 straps
at 60 um per rail or closer keep its drop inside the block's 1.5% share
(80 um does too, at 1.38%, and 120 um does not).
At one frame every 4 ms the derivative takes 4.85 mW at SS (5.05 mW at TT)
with the macros' estimates while selected, a frame 3.68 uJ and the idle
time 4.11 mW (``make power GRADE=compact``, D02), all estimates on the
typical-only SRAM views.

Placing copies in the row
-------------------------

The abstract is a block of 260.928 x 173.952 um with its origin at the lower
left corner. The core lies 1.080 um inside the die (1.152 um at the north
edge), and every row of cells ends in its own end cap, so copies abut with
no gap and need no halo between them.

The width is 151 times 1.728 um. That pitch is the least common multiple of
the 0.054-um site and the vertical track pitches (0.036 um on M1 and M3,
0.048 um on M5, 0.064 um on M7). A copy placed one width east of another
therefore continues its neighbour's sites and vertical tracks. We place the
first copy with its lower left corner on the chip's 1.728-um grid, and the
other three at the same y, 260.928 um apart.

Every copy is placed R0 (N), as the abutment check places them:

- A copy mirrored about the vertical axis (MY or FN) puts its west pins on
  the east edge, so the stream would enter from the wrong side and the
  neighbours' pins would no longer meet.
- R180 (S) does the same and also moves the clock and south stream pins to
  the north edge.
- MX (FS) keeps west and east but moves the clock, reset, scan and south
  stream pins to the north edge and the register port to the south. No
  check covers it, so it is not allowed.

The abstract obstructs M1 to M7 over the whole outline, and the layout
reaches no higher (no wire on M8 and M9 in R09, F02 and D02). The chip routes over
the block only on M8 and M9, which stay free for its power grid.

The cells and their rails use M1 and M2, the router's signal layers are M2
to M7 (clock on M4 to M7), the west and east pins lie on M4, the south and
north pins on M5, and the supply straps and pins on M7.

The halos and blockages inside the block (1 um around each SRAM, hard
blockages in gaps under 14 um, partial blockages at the channel mouths) do
not show in the abstract and ask nothing of the chip. The chip keeps the
approaches to the north and south pin groups free of its own blockages.

Note that the abutment check compares the pin shapes of two copies and times
the hop between them. No DRC run has covered two abutted copies yet, so the
chip's DRC is the first to see the seam.

Pins
----

West and east pins share one window in the south band, each east pin on the
track of the west pin of the same name. Positions are pin centres from the
die's lower left corner. The full list is in the pin order table
(*Pin order*).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position (um)
     - pitch (um)
   * - west
     - 34: ``west_valid``, ``west_last``, ``west_data[0:31]``, south to north
     - M4
     - x 0.042, y 38.580 to 51.252
     - 0.384 (8 tracks)
   * - east
     - 34: ``east_valid``, ``east_last``, ``east_data[0:31]``
     - M4
     - x 260.886, y as the west pins
     - 0.384
   * - south
     - 55: ``clk`` and ``rst_n``; ``test_mode``, ``scan_en`` and the scan
       pins; the south stream
     - M5
     - y 0.042; x 1.980 and 2.268; 101.916 to 106.812; 156.876 to 166.668
     - 0.288 (6 tracks)
   * - north
     - 84: ``reg_wdata``, ``reg_addr``, ``reg_we``, ``reg_req``,
       ``ctrl_rst_n``, ``ctrl_clk``, ``reg_ack``, ``reg_irq``,
       ``reg_rdata``, west to east
     - M5
     - y 173.910, x 124.476 to 136.428
     - 0.144 (3 tracks)
   * - supply
     - ``VDD``, ``VSS``, 24 straps each
     - M7
     - see Power
     -

Clock
-----

``clk`` enters at the southwest corner (x 1.980 um), where the chip's clock
spine runs along the south side of the row. The block's trunk starts with a
buffer at the pin, so the pin sees almost no wire.

The functional views give the block's clock insertion as the clock pin's
clock-tree arcs. The project's clock check gives the arrival at every
register and SRAM clock pin with the block's 5% derates, on the same
parasitics as sign-off. Neither figure holds the chip's part of the tree,
and the chip balances its row on these.

.. list-table::
   :header-rows: 1

   * - grade, corner
     - latest arrival (ps)
     - mean arrival (ps)
     - skew (ps)
   * - 1.06 GHz (R09), SS
     - 336.5
     - 283.4
     - 42.9
   * - 1.06 GHz (R09), TT
     - 260.6
     - 223.3
     - 32.1
   * - 1.06 GHz (R09), FF
     - 223.1
     - 192.1
     - 28.6
   * - 1.2 GHz (F02), SS
     - 343.2
     - 290.9
     - 47.0
   * - 1.2 GHz (F02), TT
     - 267.8
     - 229.8
     - 35.7
   * - 1.2 GHz (F02), FF
     - 230.6
     - 198.1
     - 30.1

Each grade's tree is built on its own placement, so the two grades'
insertions differ by a few ps, and a row of one grade is balanced on that
grade's figures.

Every copy has the same tree, so the copies' registers are balanced when the
chip's tree reaches the four ``clk`` pins at the same time. Any skew between
neighbouring ``clk`` pins goes straight into the hop between them. The
abutment check, with two copies of one grade on one clock net and timed
from that grade's views, gave these hop slacks:

.. list-table::
   :header-rows: 1

   * - grade, corner
     - setup (ps)
     - hold (ps)
   * - 1.06 GHz (R09), SS
     - +462.6
     - +241.3
   * - 1.06 GHz (R09), FF
     - +695.0
     - +105.2
   * - 1.2 GHz (F02), SS
     - +390.6
     - +209.7
   * - 1.2 GHz (F02), FF
     - +598.3
     - +87.8

The chip must keep the skew between neighbouring ``clk`` pins, with its own
margins, inside the FF hold slack of its grade, 105.2 ps (1.06 GHz) or
87.8 ps (1.2 GHz).

The views store delays and clock latency without derates (their setup and
hold checks carry the block's derates). At the top the chip propagates its
clock, so that the tree arcs count, and applies its own derates. An ideal
clock at the top leaves out the block's insertion.

``ctrl_clk`` (5 ns) enters on the north edge at x 131.532 um and is
asynchronous to ``clk``. The chip needs no relation between the two.
The register port's timing around a compute reset (interface, section
Requests that meet) holds at the grades' ``clk`` periods. There an access
counts as waiting once the port has passed it to the compute side, and a
waiting access is refused after 7 ``ctrl_clk`` cycles of the compute side
down. At other clock ratios only "served or refused, never both" holds.
With ``clk`` at 6 to 9 ns, a request that rose before the reset but was
still held behind the previous access's handshake gets noresp at once, 3 to
4 ``ctrl_clk`` cycles after the fall.

Port timing
-----------

The port budgets are the same in both grades (west inputs and east outputs
380 ps outside the block, the south stream 520 ps each way, the register
port 2,250 ps), so the part inside the block has 110 ps less at 833 ps.
Worst slack on the extracted layout (``make paths``), setup at SS and hold
at FF, with the budgets counted from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - ports
     - R09 setup (ps)
     - F02 setup (ps)
     - R09 hold (ps)
     - F02 hold (ps)
   * - west inputs
     - +240.0
     - +179.4
     - +41.9
     - +21.6
   * - east outputs
     - +270.1
     - +170.6
     - +33.7
     - +39.0
   * - ``south_ready``
     - +12.7
     - +12.5
     - +34.3
     - +21.6
   * - south stream outputs
     - +11.5
     - +12.7
     - +55.9
     - +57.2
   * - register port inputs
     - +1,856.3
     - +1,643.8
     - +18.2
     - +25.9
   * - register port outputs
     - +2,075.2
     - +1,942.5
     - +83.5
     - +78.3

The south stream keeps the least margin: ``south_ready`` reaches the output
slots and the sequencer's frame end, and the outputs pass the slots' 2:1
select. The Liberty views of each grade give the port arcs for the chip's
own timing.

Resets
------

``rst_n`` (south edge) resets the compute domain and ``ctrl_rst_n`` (north
edge) the register port. Both are low-active, asserted asynchronously and
released through a two-stage synchronizer in the block. Each may be asserted
alone:

- ``rst_n`` alone stops the engine and drops ``south_valid`` at once, even
  with ``clk`` stopped. The weights stay loaded, and the pass-through keeps
  forwarding while ``clk`` runs, so the copies east of it keep their stream.
- ``ctrl_rst_n`` alone drops ``reg_ack`` and ``reg_irq`` at once, so
  ``reg_rdata`` reads 0, and the engine keeps running.

The specification gives the full behaviour (section Clocks and resets).

The block bounds each reset input to its synchronizer's clear pins (one
compute period, 943 or 833 ps, without clock latency). The first stage's clear arc then reaches outputs
without a register:

.. list-table::
   :header-rows: 1

   * - reset
     - outputs reached through the clear arc
   * - ``rst_n``
     - ``south_valid``
   * - ``ctrl_rst_n``
     - ``reg_ack``, ``reg_irq``, ``reg_rdata[31:0]``

These 35 arcs stand in the views as combinational arcs. The chip times them
as asynchronous paths and gives them no clock relation. In the SS views
they take from 228 ps, with the sharpest input and the lightest load, to
922 ps at the tables' slowest input and heaviest load. The slowest arc is
``rst_n`` to ``south_valid`` in R09 (850 ps) and ``ctrl_rst_n`` to
``reg_rdata`` in F02 (922 ps) and D02 (787 ps).

Register port
-------------

The port is a four-phase request/acknowledge slave on ``ctrl_clk``. The
master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, the port raises ``reg_ack`` (``reg_rdata`` valid for a read), the
master drops ``reg_req``, and the port drops ``reg_ack``. Accesses to the
compute domain take a few ``ctrl_clk`` cycles more than those to the port's
own registers. The block allows 2,250 ps outside it for each input and each
output, counted from the mean clock arrival at its registers. The interface
document gives the handshake, the register map and the refusals (sections
Register port and Register map). Release 1.2 adds MASK_FLOOR at 0x0016
(bits 7:0, reset 0 with the compute domain, refused while the engine is
busy): every mask of an operation frame is raised to at least the floor
before the mask applier uses it, and at 0 the south stream is release
1.1's. Software should write the floor between frames, and repeat a write
that PORT_STATUS reports as not served after a compute reset.

Latency
-------

A bin on the west pins leaves on the east pins exactly 3 ``clk`` cycles
later (bench run ``workload``). The east pins of one copy feed the west
register of the next without a register between, so copy ``n`` (1 to 4)
sees a bin 3 (n - 1) cycles after the first, and the stream leaves the
fourth copy 12 cycles after it entered the first. The west stream has no
backpressure.

Each copy computes its masks on its own. The last masked bin of a frame
leaves 183,881 cycles after the frame's last input bin (bench run
``workload``, both grades), against 318,000 cycles at 943 ps and 360,000
at 833 ps (300 us).

Scan
----

The scan flip-flops form eight chains, stitched by location after global
placement, so that each starts and ends on the south side. The chain order
is in the placement's chain file,
one line a flip-flop with its chain, its position from ``scan_in``, its
clock and its instance. The 20 flip-flops of the reset synchronizers and
clock crossings stay out of the chains. The chain file is among the hand-off
files (``nyeri_tse.scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 5
     - ``clk``
     - 1,700
     - true
   * - 6
     - ``clk``
     - 1,701
     - inverted
   * - 7
     - ``ctrl_clk``
     - 89
     - inverted

During test ``test_mode`` is held high, which bypasses the reset
synchronizers. ``scan_en`` high selects shift and enables every clock gate.
Each ``scan_out`` is the AND of its chain's last flip-flop and ``scan_en``,
so it stays low in functional mode. The shift constraints clock both domains
at 10 ns from one tester timing set and time ``scan_en`` into both. Shift
mode has +938.1 ps of setup at SS and +7.9 ps of hold at FF in R09
(+821.5 and +10.4 ps in F02, +848.0 and +11.8 ps in D02, ``make paths``).

The kit's scan flip-flops have only an inverted output, and each QN drives
the next flip-flop's scan input, so the data inverts at every flip-flop. The
QN of the flip-flop at position ``p`` (0 next to ``scan_in``) carries the
shifted bit inverted ``p + 1`` times, and a chain of odd length delivers its
stream inverted at ``scan_out``. The pattern tool must apply this inversion,
with the positions from the chain file, when it maps a pattern onto
flip-flop states, and the tester must compare chains 6 and 7 against
inverted data. The chain lengths are the same in R09, F02 and D02, and
the order differs with each layout's placement. The scan shift check
applies exactly this rule to the routed netlist and passed on all eight
chains of each.

Power
-----

The supply pins are the block's vertical M7 straps, 0.544 um wide, from
y 1.071 to 172.809 um. There are 24 of each rail, one every 10.8 um, with
VDD centred at x = 8.48 + 10.8 k um and VSS at x = 3.08 + 10.8 k um
(k = 0 to 23).

The chip's grid must run horizontal M8 straps across these M7 straps, with
vias at every crossing. The drop analysis assumes one M8 strap of each rail
every 20 um, VDD at y = 10 um plus multiples of 20 um and VSS 10 um above,
which gives 216 VDD and 192 VSS feed points. With that grid the static
drop at SS is at most 0.67% (4.2 mV) in R09 and 0.83% (5.2 mV) in F02,
against the 3% limit per rail, for 31.2 and 33.8 mW in the workload, of
which 17.4 and 17.6 mW are the macros (15 mW of them the specification's
estimates).

The block's drop and the chip's drop add, so the 3% per rail is shared
out between the levels. We take 1.5% per rail for the block, from the M8
crossings down to the cells, and leave 1.5% to the chip, from its bumps
down to the M8 straps over the block. The same sign-off analysis at wider
chip pitches, with the feed points placed as above (``make feed-pitch``,
on R09 and its 31.2 mW workload at SS), gave:

.. list-table::
   :header-rows: 1

   * - M8 pitch per rail (um)
     - feed points VDD, VSS
     - VDD drop
     - VSS drop
   * - 20
     - 216, 192
     - 0.67% (4.2 mV)
     - 0.63% (4.0 mV)
   * - 40
     - 120, 96
     - 0.73% (4.6 mV)
     - 0.99% (6.2 mV)
   * - 60
     - 72, 72
     - 1.30% (8.2 mV)
     - 1.16% (7.3 mV)
   * - 80
     - 72, 48
     - 1.16% (7.3 mV)
     - 1.61% (10.1 mV)
   * - 120
     - 48, 48
     - 1.50% (9.5 mV)
     - 1.39% (8.8 mV)

The chip's M8 straps must therefore run at 60 um per rail or closer over
the block, which keeps its drop at 1.30% at most. The drop depends on where
the straps fall as well as on their pitch (80 um drops more than 120 um
here), and every pitch analysed keeps the block alone inside the full 3%.
On F02 (``make feed-pitch GRADE=1200``, 33.8 mW workload) the worst rail
drops 0.83%, 1.11%, 1.33%, 1.76% and 1.98% at 20, 40, 60, 80 and 120 um,
so 60 um or closer also holds the 1.2 GHz grade inside the block's 1.5%
share. A chip grid with another pitch, or with straps placed otherwise,
must be analysed again.

Power at the frame rate
~~~~~~~~~~~~~~~~~~~~~~~

The headset runs one frame every 4 ms, and the block idles in between with
its clocks running. A frame takes 173.4 us at 943 ps and 153.2 us at
833 ps. ``make power`` measures both windows on the routed layout (the
method is in the R04 record, section Power at the frame rate):

.. list-table::
   :header-rows: 1

   * - grade, count
     - frame energy (uJ)
     - idle power (mW)
     - average at one frame every 4 ms (mW)
   * - 1.06 GHz (R09), SS, sign-off's power check (estimates in every cycle)
     - 5.970
     - 19.162
     - 19.824
   * - 1.06 GHz (R09), SS, macro estimates only while selected
     - 3.628
     - 4.162
     - 4.888
   * - 1.06 GHz (R09), TT, macro estimates only while selected
     - 4.240
     - 4.279
     - 5.154
   * - 1.2 GHz (F02), SS, sign-off's power check
     - 5.825
     - 19.847
     - 20.543
   * - 1.2 GHz (F02), SS, macro estimates only while selected
     - 3.756
     - 4.847
     - 5.600
   * - 1.2 GHz (F02), TT, macro estimates only while selected
     - 4.371
     - 4.909
     - 5.814

A frame costs about the same energy at either period, and the faster clock
adds its share of idle power (clock trunk and the registers that keep
working between frames) and the 1.2 GHz grade's higher leakage. The
standard cells leak 323.8 uW at SS and 41.2 uW at TT in R09, 452.8 uW and
60.9 uW in F02 (``make leakage``), and the SRAM views 1,031 uW at both, a
figure from typical-only views that is likely low at SS.

All power figures rest on the typical-only SRAM views plus the
specification's estimates of 2.5, 1.5 and 1.0 mW for each 256 x 256,
256 x 128 and 256 x 64 macro, added to the macros' own Liberty power, and
are estimates. A copy holds four, two and two of them, so 15 mW of each
copy's workload figure is estimated. A row of four copies draws about
125 mW (1.06 GHz) or 135 mW (1.2 GHz) in the workload as sign-off counts
it, and about 20 mW or 22 mW on average at the frame rate with the
estimates counted only while selected.

Spare cells
-----------

The base layers carry 52 clusters of 20 RVT spare cells, so that a later
change of function can be made in the metal layers alone (the
specification, section Spare cells). In R09, F02 and D02 all 1,040 are
free (``scripts/spare_report.tcl``):

.. list-table::
   :header-rows: 1

   * - unit beside the clusters
     - clusters
     - spares
   * - conditioning array
     - 9
     - 180
   * - sequencer and input stage
     - 8
     - 160
   * - MAC groups 0 to 3
     - 3 each
     - 60 each
   * - embedding unit
     - 3
     - 60
   * - register port and control registers
     - 10
     - 200
   * - gate unit
     - 2
     - 40
   * - mask applier
     - 8
     - 160

By type they are 104 DFFHQNx1, 104 INVx1, 52 BUFx2, 104 NAND2x1, 104
NOR2x1, 52 AND2x2, 52 OR2x2, 52 AO21x1, 104 AO22x1, 52 OAI22x1, 52 MAJx2,
52 AND4x1 and 52 NOR3x1, with two TIELOx1 in every cluster. The spares leak
1.3 uW at SS.

A later change can follow release 1.2's steps, whose scripts stay in that
release's commit (specification, section Metal-only changes): synthesize
the new RTL, find the nets it taps by function and prove each one against
the RTL, connect the nearest free spares by a script on the routed
database, route only the changed nets with every other net held as a
fixed obstacle, and hold the GDS to the base on every layer that the
change leaves alone. A register made from the spare flops runs on the
ungated clock and is not scanned. The register port's logic is left out of
the leakage recovery and keeps the timing ECO's setup there; logic
elsewhere keeps as little as the recovery's 11-ps floor, so a change there
may need a new base.

Hand-off files
--------------

``make handoff`` collects the files below in ``build/handoff`` (the
1.2 GHz grade's in ``build/1200/handoff``, the derivative's, named
``nyeri_tse_compact*``, in ``build/compact/handoff``) and writes
``MANIFEST.txt`` with the commit and the SHA-256 and source of each file.
It fails when a file is missing, differs from the manifest or is older than
its inputs, and it holds the LEF's outline and pins to the GDS and the pin
order table.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - mode
     - rests on
   * - ``nyeri_tse.gds``
     - all
     - all
     - routed layout merged with the kit's cell layouts. Sign-off's DRC
       (on a sample of windows) and LVS passed
   * - ``nyeri_tse.lef``
     - all
     - all
     - abstract of the routed layout, M1 to M7 obstructed, pins as in the
       pin order table
   * - ``nyeri_tse.v``
     - all
     - all
     - routed netlist, without taps, decaps and fillers. Sign-off's
       gate-level simulation passed on it
   * - ``nyeri_tse.scan_chains.txt``
     - all
     - shift
     - chain order written at placement, one line a flip-flop
   * - ``nyeri_tse_{ss,tt,ff}.spef``
     - one each
     - all
     - the kit's one set of extraction rules, so the three files hold the
       same extraction
   * - ``nyeri_tse_{ss,tt,ff}.lib``
     - one each
     - func
     - the corner's parasitics and the functional constraints without the
       driving cell, one session a corner. No derates, SRAM views
       typical-only. With the shift views, within 1.20 ps (R09), 1.13 ps
       (F02) and 1.23 ps (D02) of the block's own timing
   * - ``nyeri_tse_shift_{ss,tt,ff}.lib``
     - one each
     - shift
     - the same from the shift constraints, both clocks at 10 ns
   * - ``nyeri_tse_func_{ss,tt,ff}.sdc``, ``nyeri_tse_shift_{ss,tt,ff}.sdc``
     - one each
     - func, shift
     - the block's constraints resolved on the routed layout at that
       corner, with the port budgets as numbers
   * - ``MANIFEST.txt``
     -
     -
     - commit, checksums and sources

The constraint files in ``constraints/`` take their port budgets from the
sign-off command's SDC procedures, which count from the register nearest
the mean clock arrival at the given corner. That register differs between
corners, so each corner has a stand-alone file of its own. The input
budgets are plain numbers. The output budgets keep their reference register
by name (``-reference_pin``), since the clock path that it shares with the
launching register cannot be given as a number, so these files suit timing
of the block with its routed netlist and not a chip-level run that lacks
it. With these files the block times exactly as with the project's
constraints, in both modes at SS, TT and FF (380,355, 380,247 and 380,625
slacks in R09, F02 and D02, largest difference 0.001 ps, ``make
check-sdc``).
