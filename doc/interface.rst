Nyeri-TSE interface
===================

The block has three streams on ``clk``, a register port on ``ctrl_clk`` and
the test pins. Function and arithmetic are in the specification
(*Nyeri-TSE specification*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - compute clock, 943 ps (833 ps in the 1.2 GHz grade)
   * - rst_n
     - in
     - 1
     - async
     - compute domain reset, low
   * - west_valid
     - in
     - 1
     - clk
     - a bin is on west_data
   * - west_last
     - in
     - 1
     - clk
     - the bin is the frame's last
   * - west_data
     - in
     - 32
     - clk
     - bits 31:16 real, 15:0 imaginary, two's complement
   * - east_valid, east_last, east_data
     - out
     - 1, 1, 32
     - clk
     - west inputs delayed by exactly 3 cycles
   * - south_valid
     - out
     - 1
     - clk
     - a masked bin is on south_data
   * - south_last
     - out
     - 1
     - clk
     - the bin is the frame's last
   * - south_data
     - out
     - 32
     - clk
     - masked bin, packed as west_data
   * - south_ready
     - in
     - 1
     - clk
     - the receiver takes the bin
   * - ctrl_clk
     - in
     - 1
     -
     - register port clock, 5 ns
   * - ctrl_rst_n
     - in
     - 1
     - async
     - register port reset, low
   * - reg_req
     - in
     - 1
     - ctrl_clk
     - access request
   * - reg_we
     - in
     - 1
     - ctrl_clk
     - 1 for a write
   * - reg_addr
     - in
     - 14
     - ctrl_clk
     - word address
   * - reg_wdata
     - in
     - 32
     - ctrl_clk
     - write data
   * - reg_rdata
     - out
     - 32
     - ctrl_clk
     - read data, valid while reg_ack is high
   * - reg_ack
     - out
     - 1
     - ctrl_clk
     - access done
   * - reg_irq
     - out
     - 1
     - ctrl_clk
     - interrupt, high while an enabled IRQ_STATUS bit is set. Follows a
       change of IRQ_STATUS or of CTRL's enables after one clk cycle and
       then two to three ctrl_clk cycles (11 to 16 ns)
   * - scan_en
     - in
     - 1
     - clk, ctrl_clk
     - shift enable, also enables every clock gate
   * - test_mode
     - in
     - 1
     - static
     - bypasses the reset synchronizers
   * - scan_in, scan_out
     - in, out
     - 8 each
     - shift clocks
     - chains 0 to 6 on clk, chain 7 on ctrl_clk. scan_out is low while
       scan_en is low

Streams
-------

The west input has no backpressure. A bin is present in every cycle in which
``west_valid`` is high, and ``west_last`` marks bin 127 of a frame.
``west_valid`` may be low between the bins of a frame, and only cycles with
``west_valid`` high carry bins. East outputs repeat the three west inputs
exactly 3 cycles later, in every cycle, whatever the state of the engine or
its reset.

The south stream transfers a bin in each cycle in which ``south_valid`` and
``south_ready`` are both high. Once ``south_valid`` is high, it and
``south_data`` and ``south_last`` hold until the transfer. ``south_ready``
may fall and rise in any cycle. With ``south_ready`` high, bins leave two in
every six cycles (two cycles with ``south_valid`` high, then four low), so
a frame takes 384 cycles and its last bin leaves 379 cycles after its
first. The bins held during a stall, up to six, leave back to back once
``south_ready`` rises, followed at once by the second bin of a pair that
the stall split, and the pairs then resume. A reset of the compute domain
drops ``south_valid`` at once, even mid-frame and with ``clk`` stopped, and
the bins of that frame are not sent.

Register port
-------------

The port is a four-phase request/acknowledge slave on ``ctrl_clk``:

#. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
#. The port raises ``reg_ack``, with ``reg_rdata`` valid for a read.
#. The master drops ``reg_req``. It keeps the other inputs until then.
#. The port drops ``reg_ack``. The next request may rise after that.

``reg_rdata`` is 0 outside a read's acknowledge. While ``ctrl_rst_n`` is low
the port acknowledges nothing and passes nothing to the compute domain. A
request that rises during a control reset is taken only once the port has
left reset, and is then served once if it is still high.

Accesses to the compute domain cross with a handshake of their own. The
table gives the ``ctrl_clk`` rising edge at which ``reg_ack`` rises, at both
grades' clocks and whatever the phase between them. Edge 1 is the first
edge at which ``reg_req`` is high and the port is idle. The port is idle
again from the second edge after ``reg_ack`` falls, or from the third after
an access to the compute domain.

.. list-table::
   :header-rows: 1

   * - access
     - ``reg_ack`` at edge
   * - ID and PORT_STATUS
     - 1
   * - any other access, and AUX and WEIGHT reads refused while the engine
       is busy
     - 5
   * - AUX and WEIGHT reads that are served
     - 6 (an AUX read at 833 ps: 5 or 6)
   * - any access to the compute domain while the port sees it down
     - 1 (refused with noresp)
   * - an access already passed to the compute side when ``rst_n`` falls,
       and not served
     - 10, counted from the fall (refused with noresp)

A served AUX read keeps the compute side six ``clk`` cycles from taking
the request to answering it. At 833 ps that is 2 ps short of a ``ctrl_clk``
period, so when the first ``clk`` edge after the port passes the access on
comes less than 2 ps after that ``ctrl_clk`` edge, the answer is seen one
``ctrl_clk`` edge early. An access to the compute domain while ``clk`` is
stopped and ``rst_n`` is high waits until ``clk`` runs.

Register map
------------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
RO registers ignore writes. W1C bits clear where a 1 is written. Every
address other than ID and PORT_STATUS, listed or not, is served by the
compute domain, so such an access is refused with PORT_STATUS.noresp while
the port sees that domain in reset (section Requests that meet).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - ID
     - RO
     - 0x54534531, in the control domain, always served
   * - 0x0001
     - PORT_STATUS
     - RO, W1C
     - 0 compute_up (RO): the compute domain is out of reset; 1 noresp
       (W1C): an access reached the compute domain while it was in reset.
       In the control domain, always served
   * - 0x0010
     - CTRL
     - RW
     - 1:0 mode (0 off, 1 enroll, 2 operate, 3 off); 8 irq_frame_en;
       9 irq_enroll_en; 10 irq_error_en
   * - 0x0011
     - CMD
     - WO, reads 0
     - 0 ENROLL_START; 1 ENROLL_FINISH; 2 CLEAR_ERRORS. More than one bit
       set runs them in the order START, FINISH, CLEAR
   * - 0x0012
     - STATUS
     - RO
     - 0 busy; 1 receiving: an accepted frame is arriving (not a dropped
       one); 2 coef_valid; 3 norm_zero; 4 hist_valid slot 0; 5 hist_valid
       slot 1; 6 gru1_valid; 7 gru2_valid; 8 armed: the input stage is
       armed, from a bin with west_last until a long frame
   * - 0x0013
     - IRQ_STATUS
     - W1C
     - 0 frame_done: an operation frame is done (enrollment frames do not
       set it); 1 enroll_done: ENROLL_FINISH is done; 2 error: set by every
       error event, also one that finds its counter saturated
   * - 0x0014
     - FEAT_SHIFT
     - RW
     - 3:0 feature shift F
   * - 0x0015
     - COND_MASK
     - RW
     - 14:0 bit n-1 conditions layer En in operation
   * - 0x0016
     - MASK_FLOOR
     - RW
     - 7:0 mask floor: the least mask that the mask applier applies
       (release 1.2)
   * - 0x0018
     - FRAMES_DONE
     - RO
     - 31:0 operation frames completed (wraps)
   * - 0x0019
     - ENROLL_FRAMES
     - RO
     - 15:0 frames summed since ENROLL_START (saturates)
   * - 0x001A
     - ERR_SHORT
     - RO
     - 15:0 short frames (saturates)
   * - 0x001B
     - ERR_LONG
     - RO
     - 15:0 long frames (saturates)
   * - 0x001C
     - ERR_DROP
     - RO
     - 15:0 frames dropped because the engine was busy or off (saturates)
   * - 0x001D
     - ERR_BUSY
     - RO
     - 15:0 accesses refused because the engine was busy (saturates)
   * - 0x001E
     - LAST_LATENCY
     - RO
     - 19:0 of the last operation frame, ``clk`` cycles from the cycle in
       which bin 127 is on the west pins to the cycle of the last south
       transfer (saturates at 0xFFFFF)
   * - 0x0020 + n
     - LAYER_SHIFT n, n = 0 .. 19
     - RW
     - 3:0 shift field R of layer n (0 to 14 E1 to E15, 15 GRU 1, 16 GRU 2,
       17 mask head, 18 projection, 19 coefficient generator)
   * - 0x1000 to 0x13FF
     - AUX window
     - RO
     - bit 9 selects aux 1, bits 8:1 the row, bit 0 the half (0: bits
       31:0). Idle only
   * - 0x2000 to 0x3FFF
     - WEIGHT window
     - RW
     - bits 12:11 bank, 10:3 row, 2:0 part. Part ``p`` is bits
       ``32p + 31 : 32p`` of the bank's row. Idle only

All registers of the compute domain reset to 0. Bits that a register's row
does not list read 0.

MASK_FLOOR raises every mask of an operation frame to at least its value
before the mask applier uses it (see the specification, *Mask head and mask
applier*). At 0, the reset value, the south stream is exactly that of
release 1.1, in which 0x0016 was an unlisted address. The masks that the
AUX window shows are those of the mask head, before the floor.

Busy refusals
~~~~~~~~~~~~~

The engine is busy from the acceptance of a frame to its end (or its
discard), and while a command runs. While it is busy, these accesses are
refused: they count in ERR_BUSY, a refused read returns 0 and a refused
write changes nothing.

- writes to CMD, FEAT_SHIFT, MASK_FLOOR, COND_MASK and LAYER_SHIFT
- reads and writes of the AUX and WEIGHT windows

CTRL and IRQ_STATUS writes and all other reads are always served. A mode
written to CTRL during a frame applies from the next frame.

Weight loading
~~~~~~~~~~~~~~

The weight SRAMs have no write mask, so a bank row is written whole from a
256-bit staging register. A write to part ``p`` of the WEIGHT window stores
its data as part ``p`` of the staging register, whatever the bank and row
bits. A write to part 7 also writes the whole staging register, with the new
part 7, to the bank and row that its address gives. The image is therefore
written row by row, parts 0 to 7 in order for each bank row. A read of the
WEIGHT window returns part ``p`` of the addressed row from the SRAM, not
from the staging register. The staging register is not cleared by a commit.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A register write and a frame: only the fields named under busy refusals
  are refused. A CTRL write in the cycle that bin 0 arrives is taken by the
  frame if the compute side has performed it by then; the order is free.
- CLEAR_ERRORS and an error in the same cycle: the counter ends at 0.
- A W1C write to IRQ_STATUS and a new event of the same bit in the same
  cycle: the bit stays set.
- ENROLL_START and ENROLL_FINISH in one write run in that order, giving a
  zero embedding and norm_zero.
- A reset of the control domain during an access to the compute domain:
  the compute side completes its half of the handshake. A write may or may
  not take effect.
- A reset of the compute domain and an access to it: while the port sees
  the compute domain down (PORT_STATUS.compute_up low) it refuses a new
  access at once, with read data 0 and PORT_STATUS.noresp. It sees the fall
  of ``rst_n`` two ``ctrl_clk`` edges later, and the domain up again about
  five ``clk`` cycles after ``rst_n`` rises and two ``ctrl_clk`` edges more.
  An access that the port has already passed to the compute side waits,
  and unless the compute side serves it, it is refused with noresp at the
  edge that the table in section Register port gives. Such a write may
  already have been performed when ``rst_n`` falls, and the reset then
  clears the register, so a write refused with noresp leaves no register
  changed (a WEIGHT commit excepted, below).
- An access that the port passes on although a compute reset began before
  that edge (a reset too short or too late for the port to refuse the
  access at edge 1) is refused with noresp, or served normally after the
  reset when the compute side has left reset before the access reaches it
  (the third rising ``clk`` edge after ``rst_n`` rises coming no later than
  the ``ctrl_clk`` edge at which the port passes the access on, the second
  at which ``reg_req`` is high: always so when ``rst_n`` rose three ``clk``
  cycles or more before that edge, never when two or fewer). It is never
  both, and a register write is performed exactly when noresp stays clear.
- A read served without noresp returns the register's value, even when a
  compute reset comes after the compute side has answered it. A reset that
  follows a performed write clears the register as any reset does.
- A stale request, one that the port had passed on before a compute reset,
  is never performed: after its reset the compute side serves no request
  until it has seen the request low.
- A reset of the compute domain during a WEIGHT write of part 7: the row
  may be committed to the SRAM even when the port answers with noresp, and
  the reset clears the staging register. Software writes the whole row
  again from part 0.
