Nyeri-TSE specification
=======================

Nyeri-TSE is a target-speaker extraction engine hardened as one ASAP7 block,
``nyeri_tse``, closed flat at 1.06 GHz. The headset SoC places four copies in
a row, one per enrolled talker. A stream of 128-bin complex spectra enters
each copy on its west edge and leaves unchanged on its east edge for the next
copy. Each copy computes an 8-bit mask for every bin of a frame and sends the
masked spectrum south on a valid/ready stream.

The ports and registers are specified in the interface document
(*Nyeri-TSE interface*). This document gives the function, the arithmetic,
the memories, the sequencing, the resets and the physical plan. Every
arithmetic rule below is implemented bit-exactly by the reference model
(``model/nyeri_model.py``), which writes the expected outputs that the
testbench compares against.

Data flow
---------

A frame is 128 bins, at most one bin a cycle, each bin a 16-bit real part
and a 16-bit imaginary part. A frame arrives every 4 ms.

- The input stage registers every bin and forwards it to the east output
  register. The pass-through takes exactly 3 ``clk`` cycles.
- When the engine accepts a frame, the input stage stores the raw bins in
  aux 0 and converts each bin to an INT8 complex feature in activation
  bank A.
- The sequencer runs the network layer by layer on the 32-lane MAC array.
  Every layer's accumulators drain through the conditioning array, eight a
  cycle, into the other activation bank or into the GRU gate unit.
- In operation, the mask head gives one unsigned 8-bit mask a bin, and the
  mask applier streams the 128 masked bins south.
- In enrollment, the encoder output is pooled, projected to 128 values and
  summed over the enrolled frames. A finish command normalizes the sums into
  the INT8 embedding and generates the conditioning coefficients from it.

Number formats and rounding
---------------------------

All values are two's complement integers unless stated. Two operators are
used throughout.

``rne(x, s)``
  For ``s = 0`` the result is ``x``. For ``s >= 1`` it is ``x / 2**s``
  rounded to the nearest integer, ties to the even integer. With
  ``q = x >> s`` (arithmetic, floor) and ``r = x - (q << s)``, the result is
  ``q + 1`` when ``r > 2**(s-1)``, or when ``r == 2**(s-1)`` and ``q`` is
  odd, and ``q`` otherwise.

``satN(x)``
  ``x`` clamped to ``[-2**(N-1), 2**(N-1) - 1]``. ``usat8`` clamps to
  ``[0, 255]``.

Network
-------

The network is fixed: 16 complex channels, 128 bins, GRU hidden size 8. A
weight word is 32 signed bytes, byte ``l`` belonging to MAC lane ``l``. The
weight image holds 1,024 words, of which 1,001 are used.

.. list-table::
   :header-rows: 1

   * - layer
     - kind
     - words
     - first word
     - shift field
   * - E1
     - complex conv, input channels 0, 8, 9, 3 bin taps
     - 9
     - 0
     - LAYER_SHIFT 0
   * - E2 to E15
     - complex conv, 16 to 16 channels, 3 bin taps
     - 48 each
     - 9 + 48 (n - 2)
     - LAYER_SHIFT n - 1
   * - GRU 1
     - 32 inputs and 8 hidden, per bin
     - 40
     - 681
     - LAYER_SHIFT 15
   * - GRU 2
     - 8 inputs and 8 hidden, per bin
     - 16
     - 721
     - LAYER_SHIFT 16
   * - mask head
     - 8 to 1, per bin
     - 8
     - 737
     - LAYER_SHIFT 17
   * - projection
     - 32 pooled values to 128
     - 128
     - 745
     - LAYER_SHIFT 18
   * - coefficient generator
     - 128 embedding values to 16 scales and 16 shifts
     - 128
     - 873
     - LAYER_SHIFT 19

Words 1,001 to 1,023 are unused.

Activation maps
~~~~~~~~~~~~~~~

An activation map holds 16 complex channels for 128 bins, as INT8. Lane
``l = 2c + p`` carries channel ``c``, real part for ``p = 0`` and imaginary
part for ``p = 1``. Byte ``n = 32 b + l`` of a map (bin ``b``) lies in row
``n >> 4`` of the activation bank, at bits ``8 (n & 15) + 7 : 8 (n & 15)``.
Bin ``b`` therefore fills rows ``2b`` (channels 0 to 7) and ``2b + 1``
(channels 8 to 15).

E1 reads three complex channels from bank A: channel 0 holds the features of
the current frame t, channel 8 those of frame t-1 and channel 9 those of
frame t-2. E1 reads no other channel, so their contents are free.

Feature conversion
~~~~~~~~~~~~~~~~~~

For every accepted bin with real part ``re`` and imaginary part ``im``,
the feature is ``(sat8(rne(re, F)), sat8(rne(im, F)))`` with ``F`` from
FEAT_SHIFT.

MAC step
~~~~~~~~

Every layer is a sequence of positions. A position clears the 32
accumulators and then runs a fixed list of steps. A step broadcasts one
activation byte ``a`` to all lanes, and every lane adds one product:

- phase 0: ``acc[l] = sat24(acc[l] + W[w][l] * a)``
- phase 1, even ``l``: ``acc[l] = sat24(acc[l] - W[w][l + 1] * a)``
- phase 1, odd ``l``: ``acc[l] = sat24(acc[l] + W[w][l - 1] * a)``

``W[w][l]`` is byte ``l`` of word ``w``. Saturation applies at every step,
so the order of steps is part of the function.

Complex convolution (E1 to E15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layer has a list of input channels (``0, 8, 9`` for E1, ``0`` to ``15``
for the others, ``C`` entries) and writes all 16 output channels. For every
output bin ``b`` from 0 to 127, one position runs:

.. code-block:: text

   for k in 0, 1, 2:                       # bin tap, input bin b + k - 1
     for i in 0 .. C-1:
       w = first_word + k*C + i
       x = input[channel i of the list][bin b + k - 1]   # zero outside 0..127
       step(w, phase 0, a = x.re)
       step(w, phase 1, a = x.im)

This is the complex product: output channel ``c`` gets
``(wr*xr - wi*xi) + j (wi*xr + wr*xi)`` with ``wr`` in lane ``2c`` and
``wi`` in lane ``2c + 1``.

Requantization
~~~~~~~~~~~~~~

The conditioning array turns each accumulator into an output value. For a
layer with shift field ``R``:

- neutral mode: ``y = sat8(rne(acc, R))``
- conditioned mode, lane ``l`` of channel ``c = l >> 1``:
  ``y = sat8(rne(acc * S[c], R + 8) + T[c])``, with the 16-bit scale ``S``
  (256 is unity) and the 16-bit shift ``T``
- coefficient mode: ``y = sat16(rne(acc, R))``

Neutral mode equals conditioned mode with ``S = 256`` and ``T = 0``.

An encoder layer ``En`` is conditioned only in an operation frame, only when
bit ``n - 1`` of COND_MASK is set, and only while the coefficients are valid
(STATUS.coef_valid). Every other layer output uses neutral mode, except the
coefficient generator, which uses coefficient mode.

Piecewise-linear functions
~~~~~~~~~~~~~~~~~~~~~~~~~~

For an INT8 input ``x`` with ``a = |x|`` (0 to 128):

- ``sig(x)``: ``p = 2a`` for ``a < 32``, ``a + 32`` for ``a < 96``, else
  128. The result is ``min(128 + p, 255)`` for ``x >= 0`` and ``128 - p``
  otherwise, an unsigned 8-bit value where 256 would be one.
- ``tanh(x)``: ``t = 4a`` for ``a < 16``, ``2a + 32`` for ``a < 48``, else
  127, then ``t = min(t, 127)``. The result is ``t`` for ``x >= 0`` and
  ``-t`` otherwise, where 128 would be one.

GRU layers
~~~~~~~~~~

GRU 1 runs one position for each bin ``b``. Its inputs are the 32 bytes
``x[j]`` of E15's output at bin ``b`` (lane order) and the 8 bytes
``h[k]`` of the GRU 1 state of bin ``b``.

.. code-block:: text

   for j in 0 .. 31: step(681 + j, phase 0, a = x[j])
   for k in 0 .. 7:  step(713 + k, phase 0, a = h[k])
   v[l] = sat8(rne(acc[l], R))              # neutral mode, l = 0 .. 31
   for k in 0 .. 7:
     z     = sig(v[k])
     r     = sig(v[8 + k])
     n_in  = sat8(v[16 + k] + rne(r * v[24 + k], 8))
     n     = tanh(n_in)
     h'[k] = sat8(rne(z * h[k] + (256 - z) * n, 8))

So lanes 0 to 7 carry the update gate, 8 to 15 the reset gate, 16 to 23 the
candidate's input part and 24 to 31 its recurrent part. The new state
``h'`` replaces the GRU 1 state of bin ``b``.

GRU 2 is the same with 8 inputs: ``x[k] = h'[k]`` of GRU 1 (words 721 to
728) and its own state (words 729 to 736).

Mask head and mask applier
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bin ``b`` the mask head runs ``step(737 + k, phase 0, a = h2[k])``
for ``k`` from 0 to 7, with ``h2`` the new GRU 2 state of that bin. Only
lane 0 is used: ``m[b] = sig(sat8(rne(acc[0], R)))``.

The mask applier sends bin ``b`` south as
``(sat16(rne(re * f[b], 8)), sat16(rne(im * f[b], 8)))``, packed as on the
west input, where ``re`` and ``im`` are the raw input bin and
``f[b] = max(m[b], MASK_FLOOR)``. MASK_FLOOR is 0 after a reset of the
compute domain, which gives ``f[b] = m[b]`` as in release 1.1. A write to it
is refused while the engine is busy, so the floor never changes within a
frame.

Enrollment
~~~~~~~~~~

An enrollment frame runs E1 to E15 in neutral mode and then:

.. code-block:: text

   pool[j] = sat8(rne(sum over b of E15[b][j], 7))      # j = 0 .. 31
   for g in 0 .. 3:                                      # one position each
     for j in 0 .. 31: step(745 + 32*g + j, phase 0, a = pool[j])
     q[32*g + l] = sat8(rne(acc[l], R))                  # neutral, l = 0 .. 31
   for i in 0 .. 127: sum[i] = sat32(sum[i] + q[i])
   enroll_frames = min(enroll_frames + 1, 65535)

It produces no south output. The finish command then computes the
embedding and the coefficients:

.. code-block:: text

   ss = sum over i of sum[i]**2                 # exact, up to 70 bits
   if not sums_valid or ss == 0:
     e[i] = 0 for all i; norm_zero = 1; coef_valid = 0; stop
   d0 = isqrt(ss)                               # floor of the square root
   k  = max(0, bit_length(d0) - 16)
   d  = d0 >> k
   rs = (2**30) // d
   e[i] = sat8(rne((sum[i] >> k) * rs, 23))     # >> is arithmetic
   for i in 0 .. 127: step(873 + i, phase 0, a = e[i])    # one position
   coef[l] = sat16(rne(acc[l], R))              # coefficient mode
   S[c] = coef[c], T[c] = coef[16 + c]          # c = 0 .. 15
   norm_zero = 0; coef_valid = 1

The embedding is approximately the unit vector of the sums scaled to 128
and saturated to INT8. Because ``d0`` is the floor of the root, a value can
lie up to about ``128 / d0 + 1/2`` from ``128 sum[i] / sqrt(ss)``, so small
sums fall far from that vector: two sums of 1 give 127 each, not 91, and a
value can be off by 54 for ``d0`` of 1 and by 17 for ``d0`` of 6. From
``d0`` of 128 on, each value is within one step of the rounded vector.

Frames
------

Acceptance
~~~~~~~~~~

After a reset of the compute domain the input stage is disarmed. It arms on
the first bin with ``west_last`` set, so a partial frame after reset is
never taken. An armed input stage counts bins from 0. Bin 0 of a frame is
accepted when all of these hold:

- CTRL.mode is enroll (1) or operate (2),
- the engine is idle: no frame is being received, computed or sent south,
  and no command is running.

Otherwise the whole frame is dropped and ERR_DROP counts once. The mode is
sampled at bin 0, so a mode change takes effect at the next frame.

An accepted frame is checked as it arrives:

- ``west_last`` on bin 127 completes the frame and starts the computation.
- ``west_last`` before bin 127 ends a short frame: it is discarded, ERR_SHORT
  counts and the next bin is bin 0 of a new frame.
- bin 127 without ``west_last`` makes a long frame: it is discarded,
  ERR_LONG counts and the input stage disarms until the next ``west_last``.

A dropped frame is tracked the same way for its end, and counts only in
ERR_DROP. A discarded or dropped frame changes no state but the counters,
except that a discarded frame leaves the bins it delivered, in whole pairs,
in aux 0's raw-bin rows.

The engine is idle from the cycle after the last south transfer of an
operation frame, and the frame check sees a bin one cycle after it is on
the west pins. Bin 0 on the west pins in the cycle of the previous frame's
last south transfer is therefore accepted, and one a cycle earlier is
dropped.

Operation frame
~~~~~~~~~~~~~~~

The steps run in this order:

#. receive: raw bins to aux 0, features to bank A (channel 0)
#. prepare: features of frames t-1 and t-2 from aux 0 to bank A
   (channels 8 and 9), zero where the history slot is not valid
#. E1, bank A to bank B
#. copy: the current features from bank A over the t-2 history slot, which
   then becomes t-1, and that slot is marked valid. After a reset or an
   enrollment command the first copy writes slot 0
#. E2 to E15, alternating banks, so E15 writes bank B
#. GRU 1, reading bank B and the GRU 1 state (zero where not valid), writing
   the new state, then marking it valid
#. GRU 2, likewise with the GRU 2 state
#. mask head, writing 128 masks to aux 1
#. output: the mask applier sends 128 bins south, ``south_last`` on the last

The frame is done when the last bin has been taken south. FRAMES_DONE
counts, LAST_LATENCY records the cycles from the frame's last input bin to
that transfer, and IRQ_STATUS.frame_done is set.

Enrollment frame
~~~~~~~~~~~~~~~~

Steps 1 to 5 as above (all encoder layers neutral), then pooling,
projection and summation. ENROLL_FRAMES counts. Enrollment frames update
the feature history but not the GRU states.

Commands
~~~~~~~~

Commands are written to CMD and run only when the engine is idle. A command
written while the engine is busy is refused and counts in ERR_BUSY.

- ENROLL_START clears the 128 sums and sets ``sums_valid``, and clears
  ENROLL_FRAMES and the valid flags of both history slots and both GRU
  states. It is the only command that clears the sums. The coefficients of
  the previous enrollment stay valid and in use until the finish command
  replaces them.
- ENROLL_FINISH computes the embedding and the coefficients from the sums
  as above, leaves the sums as they are, clears the history and GRU valid
  flags, and sets IRQ_STATUS.enroll_done. When the sums are all zero or not
  valid, it sets STATUS.norm_zero, writes a zero embedding and leaves the
  coefficients invalid, so that operation falls back to neutral mode. The
  sums in aux 1 have no reset, and a reset of the compute domain clears
  ``sums_valid``, so a finish with no ENROLL_START since the last compute
  reset gives the zero embedding whatever the sums hold, even after
  enrollment frames.
- CLEAR_ERRORS zeroes the four error counters.

The valid flags make the same frames always give the same masks and the
same embedding, whatever ran before, and match a model that starts from
zero.

Timing of a frame
~~~~~~~~~~~~~~~~~

The last masked bin leaves within 300 us of the frame's last input bin
when ``south_ready`` stays high: 318,000 ``clk`` cycles of the 1.06 GHz
block, 360,000 of the 1.2 GHz grade. The planned work is
about 183,000 MAC steps a frame. With ``south_ready`` low the output waits,
and a frame that arrives meanwhile is dropped.

Enrollment and the commands run on a fixed schedule. The table gives the
``clk`` cycles from the start point to the first cycle in which the engine
is idle. A command starts in the cycle in which the compute side performs
the CMD write. The operation frame's figure is in the integration notes
(section Latency).

.. list-table::
   :header-rows: 1

   * - work
     - from
     - cycles
   * - enrollment frame
     - bin 127 on the west pins
     - 175,391
   * - ENROLL_START
     - the write
     - 69
   * - ENROLL_FINISH
     - the write
     - 7,309 + ``k`` for valid sums that are not all zero, so at most
       7,328, and 21 without ``sums_valid``
   * - ENROLL_START and ENROLL_FINISH together
     - the write
     - 4,506
   * - CLEAR_ERRORS alone
     - the write
     - none: the engine stays idle, and the counters read 0 from the next
       cycle

Memories
--------

All SRAMs are single-port, read one cycle after the address, and have no
write mask, so every write replaces a whole row. Read data is unknown when
no read was made, and on a write cycle the old row is returned, so no unit
relies on a held SRAM output.

Weights, four 256 x 256 banks
  Bank ``k`` holds the lanes ``8k`` to ``8k + 7`` of every word. Word ``w``
  lies in row ``w >> 2`` of each bank, at bits ``64 (w & 3) + 8 (l & 7) + 7
  : 64 (w & 3) + 8 (l & 7)`` for lane ``l``. One row read feeds four
  consecutive words to a bank's eight lanes, so a bank is read at most once
  every four words.

Activation A and B, two 256 x 128 banks
  One activation map each, laid out as above.

Aux 0, 256 x 64
  Rows 0 to 63: raw bins of the current frame, bin ``2r`` in bits 31:0 and
  bin ``2r + 1`` in bits 63:32 of row ``r``, packed as ``west_data``.
  Rows 64 to 127: two history slots of 32 rows. Slot ``s`` keeps the
  features of bin ``b`` in row ``64 + 32s + (b >> 2)``, real part in byte
  ``2 (b & 3)`` and imaginary part in byte ``2 (b & 3) + 1``.
  Rows 128 to 255: GRU 1 state, bin ``b`` in row ``128 + b``, ``h[k]`` in
  byte ``k``.

Aux 1, 256 x 64
  Rows 0 to 127: GRU 2 state, as GRU 1 in aux 0. Rows 128 to 143: embedding,
  ``e[i]`` in byte ``i & 7`` of row ``128 + (i >> 3)``. Rows 144 to 151:
  coefficients, ``coef[l]`` in bits ``16 (l & 3) + 15 : 16 (l & 3)`` of row
  ``144 + (l >> 2)``. Rows 160 to 223: enrollment sums, ``sum[i]`` in bits
  ``32 (i & 1) + 31 : 32 (i & 1)`` of row ``160 + (i >> 1)``. Rows 224 to
  239: masks, ``m[b]`` in byte ``b & 7`` of row ``224 + (b >> 3)``. The
  other rows are unused. Rows that were never written read unknown, such as
  the coefficients before the first finish that reached the generator.

Byte ``j`` of a row is bits ``8j + 7 : 8j``.

Clocks and resets
-----------------

``clk`` (943 ps, or 833 ps in the 1.2 GHz grade) runs the engine, the
streams and the pass-through.
``ctrl_clk`` (5 ns), asynchronous to it, runs the register port. Each domain
has its own reset input, asserted low and asynchronously.

Each reset input passes through a synchronizer whose output (the direct
reset) falls at once and rises two clock edges after the input rises. The
direct reset forces the outputs that must fall even with the clock stopped:
``south_valid`` and the compute side's acknowledge and compute-up levels in
the ``clk`` domain, ``reg_ack`` and ``reg_irq`` in the ``ctrl_clk`` domain.
``reg_rdata`` is gated by ``reg_ack``, so it falls to 0 with it. Two further
plain flip-flops delay the direct reset into the domain's synchronous reset,
so that the asynchronous edge reaches no SRAM control register. All other
registers reset synchronously, by the third clock edge after the reset input
falls, and every clock gate of registers is enabled while its domain is in
reset. The SRAM gates (section Clock gating) open only in a cycle that
selects their macro, since the macros have no reset.

In the two edges before the synchronous reset acts, the direct reset also
holds the logic that faces a port or the register crossing: the register
port's access sequence and the capture of its held request, the compute
side's start of a register access, and the input stage's taking of bins.
From the first clock edge after a reset input falls, no port of that domain
takes a transfer and nothing is passed across the crossing. Each of these
registers takes either its reset or its own next value at the edge that the
fall meets, and the SRAM addresses behind them have no reset, so no SRAM
strobe meets a changed address. Through ``south_valid`` and the south
handshake the direct reset also reaches the mask applier's queue pointers
and credit count, four of its clock-gate enables (the pipeline gate and the
three queue entry gates) and the sequencer's phase and frame-done
registers. Whatever the edge disturbs there at assertion is cleared by the
delayed reset two cycles later, and the sign-off crossing check lists the
registers that the direct reset reaches in each configuration. The forced
outputs stay low until the delayed reset ends.
In test mode (``test_mode`` = 1) the synchronizers are bypassed and the
reset inputs act directly.

Reset of the compute domain alone
  The engine stops, the frame in progress is lost and ``south_valid`` falls.
  From the first ``clk`` edge after ``rst_n`` falls the compute side starts no
  register access and takes no bin. An access that it had already started
  makes its strobe. The configuration and status
  registers return to their reset values, the coefficients, the history and
  the GRU states become invalid, and the input stage disarms. The weight
  memories keep their contents, so weights need not be loaded again. The
  pass-through registers have no reset and keep forwarding whenever ``clk``
  runs.

  The register port refuses an access to the compute domain with read data
  0 and PORT_STATUS.noresp while it sees ``compute_up`` low. A new access is
  refused at once. An access counts as waiting once the port has passed it
  to the compute side, and a waiting access is refused once ``compute_up``
  has been low at the port for 7 ``ctrl_clk`` cycles, since a compute reset
  shorter than the synchronizer's delay reaches the port only after the
  compute side has left reset and may already serve the access. Such a low
  pulse lasts at most about 6 ``ctrl_clk`` cycles at either grade's period,
  and the compute side serves no request that was high when it left reset,
  so a request that it will not serve sees ``compute_up`` low until the
  port drops it. An access that the port passes on although a compute
  reset began before that edge is therefore refused with noresp, or, when
  the compute side has left its reset before the access reaches it, served
  normally after the reset, never both. A write that the compute side has
  already performed when a later reset falls is refused with noresp, and
  the reset clears the register (a WEIGHT commit excepted). The interface
  document gives the cycles (section Requests that meet).

  The 7-cycle rule rests on the grades' clock periods. At other clock
  ratios only "served or refused, never both" holds. With ``clk`` at 6 to
  9 ns, for example, a request that rose before the reset but was still
  held behind the previous access's handshake gets noresp at once, 3 to 4
  ``ctrl_clk`` cycles after the fall.

Reset of the control domain alone
  ``reg_ack`` and ``reg_irq`` fall, PORT_STATUS.noresp returns to 0, and from
  the first ``ctrl_clk`` edge after ``ctrl_rst_n`` falls the port launches and
  answers nothing. It is idle once the reset ends, and a request that is then
  high is served once. An access in flight is abandoned: a
  write may or may not have taken effect, and software repeats it. The
  engine keeps running.

Clock gating
------------

Every gate is an ICG cell behind ``tse_clock_gate`` and opens for ``scan_en``
as well. Between frames the block idles for about 95% of the time (one frame
of about 184,000 cycles every 4 ms), so the gates are chosen to stop what
would toggle with nothing to do.

.. list-table::
   :header-rows: 1

   * - gate
     - opens when
   * - MAC group pipeline and shadow, conditioning array, gate unit, mask
       applier, embedding unit, weight row registers, weight staging
     - the unit has work in the next cycle, or its domain is in reset
   * - sequencer data (line buffer, result, write-back and row registers,
       about 2,400 flip-flops)
     - the sequencer is out of its idle phase, or leaves it in this cycle
       (a frame or a command starts), or the domain is in reset
   * - one for each SRAM
     - the cycle selects the macro (its ``ce``)

The sequencer's gated registers either load only in phases other than idle
or follow inputs that nothing reads while it is idle, and the gate opens in
the cycle that leaves idle, so they hold the values they would have had
when the sequencer reads them again. The control and valid registers of the
sequencer stay on the free clock. An SRAM clocked only when selected acts
as one clocked every cycle, since an unselected cycle leaves its contents as
they are and its read data is not used (section Memories). The pass-through,
the input stage's frame check and the register port stay on free clocks, so
they work between frames.

Test
----

Scan has eight chains: chains 0 to 6 hold ``clk`` flip-flops (1,693 or 1,694
each in R02) and chain 7 the 86 ``ctrl_clk`` flip-flops. No chain mixes
domains, and the flip-flops of the synchronizers stay out of the chains.
``scan_en`` selects shift and enables every clock gate. ``test_mode``
bypasses the reset synchronizers. The chains are stitched after global
placement, so ``scan_out`` is tied low in the RTL. In the layout each
``scan_out`` is the AND of its chain's last flip-flop and ``scan_en``, so
the outputs stay low in functional mode as in the RTL. Because the scan
flip-flops have only an inverted output, a chain of odd length inverts
(chains 0 and 3 in R02).

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``tse_regport``
     - ``ctrl_clk`` domain: request/acknowledge slave, ID and PORT_STATUS,
       handshake to the compute domain, interrupt
   * - ``tse_csr``
     - configuration, status and counters, weight staging register, busy
       refusals
   * - ``tse_stream_in``
     - west register, frame checks, feature conversion, raw-bin and feature
       writes
   * - ``tse_stream_out``
     - middle and east registers of the pass-through
   * - ``tse_sequencer``
     - step order of every layer, weight and activation address generation,
       line buffer, broadcast root register, drain and write-back
   * - ``tse_weight_mem``
     - four 256 x 256 banks, each with its row register and 4:1 slice select
   * - ``tse_act_mem``, ``tse_aux_mem``
     - activation banks A and B, aux 0 and aux 1
   * - ``tse_mac_group``, ``tse_mac_lane``
     - four groups of eight lanes: weight and activation registers, 8 x 8
       signed multiplier, product register, 24-bit saturating accumulator,
       shadow register
   * - ``tse_cond_array``
     - eight requantization lanes in four stages, coefficient registers
   * - ``tse_gate_unit``
     - four lanes of sigmoid, tanh and GRU update
   * - ``tse_embed``
     - bin pooling, enrollment sums, serial square root and reciprocal,
       embedding
   * - ``tse_mask_applier``
     - two lanes of mask multiply, rounding and saturation, south skid buffer
   * - wrappers
     - ``tse_sram_256x256``, ``tse_sram_256x128``, ``tse_sram_256x64``,
       ``tse_clock_gate``, ``tse_sync``, ``tse_reset_sync``

The lane count is the parameter ``LANES`` and stays 32. The network is fixed,
so 28 lanes would need two passes a position (about 365,000 cycles, over the
deadline) and lanes beyond 32 would have no output to compute. A 256-bit
bank row also splits evenly only into four 64-bit slices.

Work per frame
--------------

.. list-table::
   :header-rows: 1

   * - layer
     - steps a position
     - positions
     - steps a frame
   * - E1
     - 18
     - 128
     - 2,304
   * - E2 to E15
     - 96
     - 14 x 128
     - 172,032
   * - GRU 1
     - 40
     - 128
     - 5,120
   * - GRU 2
     - 16
     - 128
     - 2,048
   * - mask head
     - 8
     - 128
     - 1,024
   * - total, operation frame
     -
     -
     - 182,528

An enrollment frame replaces the GRU layers and the mask head by four
projection positions of 32 steps (128 steps). The finish command runs the
coefficient generator once (128 steps) after the serial normalization.

A weight word serves at most 256 steps a frame (128 bins, two phases), so
1,024 words bound the work near 262,000 steps. The mix above reaches about
5.8 M multiply-accumulates a frame, against the requirements' upper
estimate of 7 M, because the GRU, projection and generator words serve few
steps. The deadline of 300 us is 318,000 cycles at 943 ps, so the planned
work keeps about 40% margin for the prepare and copy steps, drains and
stalls, and 360,000 cycles at 833 ps leave about 49%.

Pipeline
--------

Every path is planned for 943 ps at SS, 0.63 V, 100 C with 5% OCV and 30 ps
of setup uncertainty, and checked at 833 ps for the 1.2 GHz grade (section
Speed grades).

- Weights: SRAM clock-to-output (218 ps in the typical-only view, derated
  by 10%), row register beside the macro, 4:1 slice select, group register,
  lane weight register.
- Activations: line buffer, broadcast root register in the activation
  channel, one register a group, then the lanes. The weight path is delayed
  to match.
- Lane: multiplier into a product register, then the saturating add or
  subtract into the accumulator. A finished position is copied into the
  shadow register and drained eight lanes a cycle while the next position
  accumulates.
- Conditioning lanes: partial products into a registered carry-save pair,
  carry-propagate add, rounding with the shift, saturation. A 24 x 16
  multiply and a 40-bit add do not fit one cycle at SS.
- Gate and mask lanes: multiply, add and round, saturate, in at least three
  stages.
- Pass-through: west register, middle register, east register. Placement
  holds the west and east registers in 12-um bands at their edges beside
  the pin window, and places the middle register by timing.
- Register port: the compute side takes address and data only after the
  synchronized request, so these cross as a qualified bus.

Speed grades
------------

The block is built in two speed grades from the same RTL, floorplan,
constraints and flow scripts: the 1.06 GHz block (943 ps) and the 1.2 GHz
grade (833 ps, ``make GRADE=1200``, configuration ``nyeri_tse_1200``).
Both have the cell name ``nyeri_tse``, the frozen outline, the pin order
and the abstract of release 1.3, so the chip places either one in the same
row. Only the compute period differs. The control clock, scan shift,
uncertainties, port budgets (in ps), clock targets and every other limit
are the same, and the constraints take the period from one variable, which
also sets the reset and crossing bounds that follow it. The grade's own
settings, where it needs any, stand by stage in a file of their own.

Period budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

A path between registers has 833 ps less 30 ps of uncertainty and the
capture flop's setup time (25 to 40 ps at SS), about 770 ps for
clock-to-output, logic and wire with OCV applied. Port paths lose more.
Their budgets count from the register nearest the mean clock arrival, and
the timer gives no common-path credit between that register and the port
register, so the early and late arrivals of the clock at the two differ by
the OCV spread of the whole tree. In the trial (run T01) an input from
``south_ready`` lost 52 ps to it at SS and 39 ps at FF, and an output
55 ps and 31 ps. The classes below follow the
pipeline above, with the enables of the clock gates, the SRAM inputs and
the control units beside it. Figures are setup slack at SS on sign-off's
parasitics, on the two grades' layouts of release 1.6 (``make
path-classes``), after the leakage recovery, which spends slack down to
its floor of 11 ps on every class that holds logic. The SRAM rows rest on
the typical-only macro views and are estimates.

.. list-table:: Setup slack by path class (ps)
   :header-rows: 1

   * - class
     - path
     - 943 ps, R09
     - 833 ps, F02
   * - weight SRAM read (estimate)
     - weight macro to the row register beside it
     - 556.1
     - 415.7
   * - other SRAM reads (estimate)
     - activation and aux macros to the sequencer's line buffer
     - 195.7
     - 47.6
   * - slice select
     - row register, 4:1 select, lane weight register
     - 673.2
     - 575.2
   * - activation broadcast
     - broadcast root to the group and lane registers
     - 382.0
     - 290.5
   * - lane multiply
     - weight and activation registers to the product register (8 x 8)
     - 11.1
     - 11.0
   * - saturating accumulate
     - product register to the 24-bit accumulator
     - 16.2
     - 11.3
   * - conditioning
     - carry-save pair to the rounded result
     - 11.0
     - 11.0
   * - gate lanes
     - gate unit stages
     - 11.2
     - 11.0
   * - mask lanes
     - bin times mask into the product register
     - 11.6
     - 11.1
   * - sequencer
     - layer and loop state
     - 12.4
     - 12.1
   * - embedding unit
     - square root and reciprocal
     - 11.1
     - 11.2
   * - SRAM inputs (estimate)
     - address, data and enables into the macros
     - 21.9
     - 23.0
   * - clock-gate enables
     - enable of a gate or gate copy at its tap
     - 23.6
     - 15.3
   * - pass-through
     - middle register to the east register
     - 626.7
     - 460.3
   * - west input
     - 380 ps outside
     - 240.0
     - 179.4
   * - east output
     - 380 ps outside
     - 270.1
     - 170.6
   * - south input
     - 520 ps outside
     - 12.7
     - 12.5
   * - south output
     - 520 ps outside
     - 11.5
     - 12.7

A clock gate's enable is captured at the gate, whose clock arrives about
150 ps before the registers' below it, so an enable path has about 150 ps
less than a path between registers. Before its repair, the trial's tree
stage read -220.6 ps on one copy's enable (T01). The west input's slack
at 833 ps includes hold buffers, which the fast layout needed on the
west bus.

The logic classes close at 833 ps by sizing and flavour alone. They hold
14 to 22 levels at both periods, and the repairs at the trial's placement
and tree brought them from -45 ps (one lane multiplier behind a weak
repair buffer) to 14 ps or more before routing (runs T01 and T02). The
leakage recovery then spends what is left above its floor, as at 943 ps,
and so keeps more cells in LVT and SLVT at 833 ps (section below).

South stream
~~~~~~~~~~~~

The south stream has 833 - 520 - 30 = 283 ps inside the block each way.
After the 52-ps spread and the setup time, about 199 ps remain between
``south_ready`` and a register at SS, and hold at FF needs at least
39 + 8 ps plus the hold time on every path from it. In release 1.3
``south_ready`` reached 45 registers, through the credit adder and the head
register's load enable, in up to seven levels. At 943 ps it kept 18.9 ps
before the recovery (R02). At 833 ps the same logic missed by 17.5 ps at
placement (run T01), and on global routes the flow could not repair hold
on its short branches at FF without breaking setup on its long ones at SS
(-15.2 ps hold against +4.3 ps setup on ``u_mask_applier.credit_used``),
so the route stage stopped.

From release 1.4 the mask applier sends from two output slots in turn. A
slot is refilled from the queue only in a cycle after it was sent, while
the other slot is on the port, so ``south_ready`` reaches only the read
pointer, the two slot flags and the flag that returns a sent bin's credit
one cycle later. It also ends a frame in the sequencer with the last bin
(``south_done``), whose branch into the sequencer's phase register is the
longest that remains. That branch is kept combinational, since a
registered frame end would move LAST_LATENCY and the point where the
engine takes the next frame by a cycle, and it is judged on each routed
layout with the south input class below.
The late credit return holds each credit a cycle longer, so the mask
applier has five credits and room for five bins (three queue entries and
two slots), and on its own it takes and sends one bin a cycle. The
sequencer feeds it two bins for each aux 0 row that it reads, so the south
stream runs at two bins in every six cycles (interface, section Streams).
An accepted bin reaches the port in three cycles. The outputs now pass a
2:1 select behind the slots, which the 283 ps of the south outputs leave
room for. The change serves both grades.

Threshold voltage and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and SLVT as for the 1.06 GHz block, and the repairs
size within all three flavours. The trial's placement held 7.3% SLVT of
59,642 cells (run T02), and the leakage recovery then moves cells with
slack to higher flavours with the same guard bands (10 ps of setup at SS
and 5 ps of hold at FF at sign-off). F02 keeps 4.5% SLVT of 66,586 cells
and 11.7% LVT, against 2.9% and 8.1% in R09, and its cells leak 453 uW at
SS against 324 uW. SLVT stays under the 25% bar with room to spare, so no
flavour is barred.

The clock tree is the 1.06 GHz block's: the same trunk, taps, gate copies
and balancing. Insertion delay and skew do not depend on the period, but
the tree is built again on each grade's placement, and release 1.3 kept
only 15.4 ps of the 350-ps target, so the own clock check measures both
targets on each grade's routed layout: 343.2 ps and 47.0 ps at SS in F02,
336.5 ps and 42.9 ps in R09. A faster tree would shrink the OCV
spread that the port paths carry (about a fifth of the insertion delay),
but the south stream closes without it.

Two fast instances side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

East outputs and west inputs each have 380 ps outside the block, which
allows 423 ps inside the block on each side. The budgets alone therefore do
not make the hop between two abutted instances: two paths at their budgets
would need 846 ps against the 803 ps that the period leaves. The hop is met
because both paths are short, a register and the pin buffer on each side.
The abutment check times the hop from the timing views of two fast
instances: +390.6 ps of setup at SS and +87.8 ps of hold at FF in F02
(R09: +462.6 and +105.2 ps).

Floorplan
---------

The core is a 1.5:1 rectangle sized for 53% starting utilization of the
synthesized cells and the eight macros (15,386 um2 of macros). The first
synthesis gave about 53,500 cells and 7,700 um2 of cell area (run S01),
28% above the plan's estimate of 6,000 um2, mostly in the conditioning
array. The planned size is corrected to that figure, so the core is about
258 x 171 um and the die about 260 x 173 um, instead of 246 x 164 um. The six
84-um macros stand in one row flush with the north edge, since two rows
would not fit the height. Their pins all lie on one vertical edge on M4, so
they are paired face to face around three channels:

``W0 | lanes 0-15 | W1 | A0 | activation channel | A1 | W2 | lanes 16-31 | W3``

- W0, A0 and W2 are placed S (pins east), W1, A1 and W3 FS (pins west).
  Both put the clock, address and control pins at the macro's south end,
  next to the clock trunk and the sequencer.
- The lane channels are planned at 31.5 um (16 lanes, two row registers
  and the SRAM input hold cells) and the activation channel at 16.5 um. The
  floorplan keeps that ratio and spreads the core's spare width over them,
  which gives 36.6 and 19.2 um in R02.
- The south band holds the two aux macros on the south edge, at 18% and 74%
  of the core width. Placement fixes only the west and east port registers,
  in 12-um bands at their edges. The rest of the logic, with the input stage,
  sequencer, conditioning array, gate unit, embedding unit, mask applier and
  the ``ctrl_clk`` domain, is placed by timing without fences.
- West and east pins share one y window in the south band on M4, at equal
  tracks, so that neighbours in the row abut. North pins (register port)
  enter at the activation channel. ``clk``, ``rst_n``, scan and south
  stream pins are on the south edge, ``clk`` at the west corner.
  ``ctrl_clk`` and ``ctrl_rst_n`` enter with the register port.
- Each macro has a 1-um halo. Gaps under 14 um get a hard placement
  blockage, since such rows get no taps. The channel mouths get partial
  blockages (50% density) for global placement, which turn soft after it.
- Signal routing uses M2 to M7 and the clock M4 to M7. M8 and M9 stay free
  for the chip's grid.

RTL freeze
~~~~~~~~~~

The RTL is frozen with run R02. From then on the outline and the pin order
stay as they are, and an RTL change needs a reason from a report, a review
or a failing test, named in its commit.

- The die is 260.928 x 173.952 um (1.5:1) and the core 1.080 to 259.848 um
  by 1.080 to 172.800 um (636 rows). The width is a multiple of 1.728 um,
  the least common multiple of the 0.054-um site and the 0.036, 0.048 and
  0.064-um vertical track pitches, so that abutted copies share one
  placement and routing grid. Starting utilization is about 52.6%.
- The pin order is listed in the pin order table, which the flow's own
  check compares with every routed layout.

Clock tree
----------

The clock pin is at the southwest corner. A buffered trunk runs north from
the pin to the middle of the south band and east along it to a hub halfway
across the core. Five branches start at the hub and feed five taps: the west
south band (input stage and west port registers), lanes 0-15, the activation
channel, lanes 16-31 and the east south band. The buffers of every branch
are spaced along paths of the same length, the shorter ones taking a detour
sideways at the hub, so every branch has the same repeaters. The router
joins the buffers by its own routes, so the branch wires are not matched
exactly. Trunk and branches are routed on M4 to M7 with double spacing and
single width, since the kit's width tables on those layers jump from the
least width to five times it.

Each register belongs to its nearest tap, and each clock gate to the tap
nearest the centre of its registers. The gates stand in a row just below
their tap, and each tap also drives one root buffer for its ungated
registers. The tree builder balances the trees below the gates and roots
with a 30-ps skew bound. Buffers are then added below the early roots, one a
round for up to 12 rounds, to bring every tree's mean arrival at SS within
10 ps of the latest. Each SRAM clock pin gets a buffer of its own at the pin,
so the SRAMs hang on the register tree, not on a separate macro tree. The
SRAM's gate stands beside the pin ahead of that buffer and is driven from
the net above the nearest leaf buffer of its tap's free tree. Gate and
buffer take longer than the leaf buffer, and the balancing buffers below
the tree's root delay them as well, so after balancing a gate with such
buffers above it moves up past them, one at a time, while that brings the
SRAM's arrival at SS nearer the mean arrival of its tree.

The lane groups' registers are not fenced into their channels, and after
placement a group's gate can clock registers near three taps. Release 1.2's
latest sink was such a register: the pipeline gate of MAC group 1 stood at
the lane 16-31 tap, and its tree reached group weight registers in the lane
0-15 channel, 140 um away, 24 ps after that tree's mean. From release 1.3 a
gate gets a copy for each further tap that is nearest to at least 16 of its
registers, and those registers move to the copy. A copy has the gate's
master, enable and test enable, so every register sees the same gated
clock, and the copy stands in the row below its tap like any other gate.
Registers at a tap with fewer than 16 stay with the gate.

At SS, TT and FF the insertion delay is at most 350 ps and the skew at most
80 ps over every register and macro clock pin, so that neighbours in the row
balance. The insertion delay is the latest late arrival (with the 5% OCV
derate) of the rising edge at any such pin, from the clock pin. The west
and east port registers also stay within sign-off's window around the mean
arrival. SLVT clock buffers are allowed on the tree.

Insertion budget
~~~~~~~~~~~~~~~~

The insertion delay is set by the latest tree, not by one path, so the
budget below is a path's and the bar is the limit itself. The table gives
the late arrival at SS along the path to the latest sink, with sign-off's
parasitics: for release 1.2 (R06, a MAC group 1 weight register, 140 um
from its gate) and for release 1.3 (R07, the clock pin of weight bank 2).
The plan kept the trunk, the branches and the taps, aimed at 340 ps or
less, and needed a margin of only 0.1 ps for the difference between the
flow's extraction and sign-off's, since from release 1.3 they are the same
(section Leakage recovery).

.. list-table::
   :header-rows: 1

   * - segment
     - R06 (ps)
     - R07 (ps)
   * - input path, pin to the first trunk buffer
     - 4.3
     - 4.3
   * - trunk, two BUFx16f to the hub
     - 51.1
     - 49.1
   * - branch, three BUFx16f to the tap
     - 116.6
     - 108.7
   * - cell at the tap (R06 a gate, R07 the free root)
     - 29.0
     - 23.9
   * - balancing buffers
     - 17.2
     - 67.3
   * - below them (R06 three tree levels, R07 the SRAM's gate)
     - 83.5
     - 50.8
   * - last buffer and wire (R07 the SRAM's own buffer)
     - 50.2
     - 30.5
   * - insertion
     - 351.9
     - 334.6

In R07 the latest register arrives at 326.0 ps (a tree below a gate copy
in the activation channel), and the latest sink is an SRAM clock pin whose
gate hangs below the second balancing buffer of the lane 16-31 free root,
a BUFx4f that drives 44 fF in 53 ps. The insertion is 334.6 ps at SS,
258.2 ps at TT and 223.5 ps at FF, with 31.9, 21.8 and 21.0 ps of skew, so
15.4 ps of the 350 ps remain at SS.

Power grid
----------

M1 and M2 carry the rails, and M5 and M6 straps at 5.4 um cover the core.
Over the macros, M5 straps at 2.7 um reach their M4 supply pins and join the
core's M6. The M7 straps (0.544 um wide, each rail every 10.8 um) are the
block's supply pins. The chip's M8 straps cross them and are the feed points
for drop analysis. We assume horizontal M8 straps with one strap of each
rail every 20 um, VDD at 10 um plus multiples of 20 um and VSS 10 um above,
which gives 216 VDD and 192 VSS feed points. The block takes 1.5% of the 3% per rail and leaves 1.5% to
the chip's grid, since the drops of the two levels add. Its drop stays
within that share with chip M8 straps at 60 um per rail or closer in
release 1.1 (40 um in release 1.0; the integration notes, section Power). The static drop is at most 3% per rail
at SS.
The macros count 2.5, 1.5 and 1.0 mW (256 x 256, 256 x 128, 256 x 64) on top
of their own Liberty power, and any power or drop figure that rests on the
typical-only SRAM views is an estimate.

Threshold voltage
-----------------

Synthesis maps to LVT and SLVT only. Offered RVT as well, it built three
quarters of the cells in RVT and placement missed by 72 ps (runs P02 and
P03). The router's sizing in timing-driven global placement then turns most
LVT cells into RVT, and the later repairs size within all three flavours.
No flow script asks for these swaps. The R02 layout holds 78.4% RVT, 15.9%
LVT and 5.7% SLVT of its 65,047 cells, and SLVT is held to at most 25%.
After the leakage recovery stage below, the R04 layout holds 91.0% RVT,
6.5% LVT and 2.5% SLVT of its 64,241 cells.

Leakage recovery
~~~~~~~~~~~~~~~~

From release 1.1 a recovery stage runs on the routed database after the
timing ECO and before the final stage. It judges setup at SS in both modes
and hold at FF in both modes, with one corner loaded at a time, and keeps
these guard bands at sign-off:

- setup: 10 ps, and hold: 5 ps.
- Up to release 1.2 the stage judged the layout with the router's own
  extraction, which read up to 5.8 ps of setup and 7.7 ps of clock
  insertion above sign-off, so its floors were 15 ps and 7 ps and still
  missed (R06: 9.2 ps of setup at sign-off). From release 1.3 every timing
  read on routed wires, in this stage, the timing ECO, the reports and the
  own checks, takes parasitics from the open extractor that sign-off runs,
  with the same rules and via resistances, and the file equals sign-off's
  byte for byte. On release 1.2's layout the router's timer then gives
  sign-off's worst setup and hold of each mode and corner within 0.1 ps
  (R07 run record), which is what remains of the difference.
- The floors are therefore the bands plus 1 ps: 11 ps of setup at SS and
  6 ps of hold at FF. The timing ECO repairs hold to the same 6 ps and
  setup to 15 ps, 4 ps above the floor. Its repair judges its own changes
  on estimated wires, which read 1.8 ps kinder than the routed and
  extracted result on R07's one repaired path, and the recovery can not
  win back slack on a path that holds no cell it changed.
- The port budgets count from the register nearest the mean clock
  arrival, which is picked when the constraints are read. Every session
  that extracts new wires reads its constraints again, as sign-off does;
  a reference kept from before the wires changed read the south stream's
  inputs 2.6 ps kinder in R07.
- slew: a changed cell leaves no pin of its nets above 288 ps, 10% under
  the 320-ps limit, since sign-off's extraction reads slews up to 5% above
  the router's.

Cells outside the clock network, found by query, move to a higher flavour
(SLVT to LVT or RVT, LVT to RVT, same footprint), SLVT cells first and
those with the most slack first. The swapped cells of a path that falls
below the floor step back one flavour at a time until it meets it. Cells
other than registers with 20 ps or more above the floor are then downsized
within their family (a hold buffer stays a hold buffer) where the smaller
cell saves at least 2 nW of leakage at SS, which leaves RVT cells as they
are: a smaller load also speeds up its driver's other branches and so
shortens their hold paths. Only the resized cells are legalized, and only
their nets are routed again. The routed result is judged once more, and a
change on a path below the floor, on a net over the slew limit or above
the ceiling goes back, size first and flavour next, for up to five rounds.
At FF a flavour change on a hold path below its floor goes back. The timing
ECO then runs again on the result and repairs what the changes disturbed
off their own paths, and two sessions of their own judge setup at SS and
hold at FF once more. The clock network and the registers' sizes stay as
the tree builder left them, since the insertion delay at SS is close to its
limit.

Spare cells
-----------

From release 1.2 the base layers carry spare cells (all 1,040 free again in
release 1.3's new base), so that a later change
of function can be made in the metal layers alone, after the chip's base
layers are taped out.

Count
~~~~~

We size the spares for the changes this block is likely to need. The mask
floor of release 1.2 needs 8 flops, about 40 gates in the register port's
area (address decode, write enable, refusal, read-back) and about 30 beside
the mask applier (an 8-bit compare and a select). A new 16-bit register
field with its read-back needs 16 flops and about 50 gates. Single fixes in
the datapath units need a few gates each, anywhere. Two or three such
changes over the block's life, with room to reach a cluster near the logic
they change, come to 1% to 2% of the 64,000 placed cells. We place 52
clusters of one kit of 20 cells, 1,040 cells in all (1.6%).

.. list-table:: Spare kit (RVT)
   :header-rows: 1

   * - cell
     - count
     - use
   * - DFFHQNx1
     - 2
     - register bits
   * - INVx1, BUFx2
     - 2, 1
     - polarity, longer nets
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 2, 2, 1, 1
     - general logic
   * - AO21x1, AO22x1, OAI22x1
     - 1, 2, 1
     - selects and read-back terms
   * - MAJx2
     - 1
     - compare and carry chains
   * - AND4x1, NOR3x1
     - 1, 1
     - address decode
   * - TIELOx1
     - 2
     - ties for the kit's inputs

The kit is RVT, as are nine tenths of the logic after the leakage recovery,
so a spare leaks as little as its neighbours and a patch on a path with
slack times like the logic around it. A patch on a path near its limit
needs a new base. The kit has no XOR2 or XNOR2, because the kit's FF RVT
library has no arc for them, and builds them from NAND2 where needed.

Placement
~~~~~~~~~

The clusters of each unit are placed by query after the first global
placement and the scan stitch, in proportion to the unit's logic. A unit's
logic is its registers and the cells in their fan-in cones, counted on the
release 1.1 netlist. Seven clusters beyond their share go to the register
port and control registers, and seven to the mask applier. The mask floor
then fits beside the mask applier with its register, and a 16-bit register
field still fits beside the register port after it. The other 38 follow the
shares.

.. list-table:: Spare clusters
   :header-rows: 1

   * - unit
     - share of logic
     - clusters
   * - conditioning array
     - 23.8%
     - 9
   * - sequencer and input stage
     - 20.6%
     - 8
   * - MAC groups (four) with the weight row registers
     - 32.8%
     - 12 (3 each)
   * - embedding unit
     - 8.6%
     - 3
   * - register port and control registers
     - 6.2%
     - 10
   * - gate unit
     - 5.9%
     - 2
   * - mask applier
     - 2.0%
     - 8

Each unit's registers are split along their longer spread into as many
groups of equal count as the unit has clusters, and a kit goes to the
median of each group. The weight staging register is left out of the
register port's count, since it lies in the lane channel, far from the
access and read data registers. A cluster that would land in the band of
the west-to-east bus (the west and east pin window, 3 um wider on each
side) moves just outside it, and one that would reach a blockage, a channel
mouth among them, moves 3 um south of it. Legalization then keeps every
spare out of the macro halos.

Ties, clock and exclusions
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every spare input is tied low to one of its cluster's two tie cells, and
  every output is left open. A patch disconnects an input from its tie net
  and connects it to a functional net, and connects the output.
- The spare flops are connected to ``clk`` before the clock tree is built,
  so each one joins the ungated tree of its nearest tap and is balanced with
  the registers around it. A register made from spares must then run on the
  clock it needs without a gate, and a flop added later to a routed leaf
  net would be out of balance by its wire. The 104 flops are 0.9% of the
  clock's 11,900 sinks but about 8% of the ungated registers, and at the
  lane 16-31 tap most ungated sinks are spares, so they set the shape of
  that tap's free tree. The insertion delay is measured on the routed base.
- The spares are created after the scan chains are stitched, and the flops
  are plain DFFHQN with no scan twin, so no spare is in a chain. A register
  made from spares is therefore not scanned.
- The leakage recovery leaves the logic in front of the register port's
  and control registers' flip-flops (``u_csr``, ``u_regport``) at the
  flavours of the timing ECO. A recovered base kept only 15 ps of setup on
  the refusal, read data and staging paths there (126 to 190 ps before the
  recovery), so any patch that taps them would break the guard band.
- The logic spares, the tie cells and the tie nets are held by dont_touch,
  so repairs neither size nor remove them. The tree builder refuses a
  dont_touch flop, so the spare flops are free, and the leakage recovery and
  the timing ECO skip every cell named ``spare_*`` by name.
- Fill and taps are placed around the spares, and their places are part of
  the base layers.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change made after the base layers are fixed keeps every cell and its
place, fill included:

#. The new RTL is synthesized, and sign-off's equivalence check proves the
   changed layout's netlist against that synthesis.
#. A patch script reads the routed base database, finds the cells and
   nets it changes by query, and connects spare cells only. No cell is
   added, removed or moved. Logic that the change replaces stays in place
   with its inputs tied and its outputs open.
#. Only the changed nets are routed, on M2 to M4, with every other net
   held as a fixed obstacle and spliced back unchanged. The shapes of M1
   and of every base layer stay as they are.
#. The changed layout has a sign-off configuration of its own, with the
   same limits and a frozen table that names the base database as its
   start.

Release 1.2 was made this way: the mask floor register (MASK_FLOOR) on the
base of run R05, from 98 spare cells. Its scripts and its patch stay in
release 1.2's commit, which still builds that release. Release 1.3 is a
new base in which synthesis builds the floor from the RTL, and every spare
cell is free again.

Compact derivative
------------------

``nyeri_tse_compact`` is the 1.06 GHz block in a smaller outline, for a
chip that asks for a shorter row. It has the same RTL, constraints, period,
pin order and port budgets, and every target of the 1.06 GHz block except
the outline. Its die is a 1.5:1 rectangle of at most 40,850 um2 (90% of
45,389 um2) whose width is a multiple of 1.728 um (section RTL freeze), so
that abutted copies share one grid. It is built by the same flow scripts
with ``make GRADE=compact``. Its floorplan and pin settings stand by stage
in a file of their own, and its hand-off views carry the cell name
``nyeri_tse_compact``, so that one chip library can hold both abstracts.
The RTL module keeps its name. The figures below come from run R08, the
1.06 GHz layout of release 1.4.

Area
~~~~

Synthesis is the 1.06 GHz block's, so the floorplan counts the same 53,456
cells. Fill, taps and decaps are left out below.

.. list-table:: Area of R08 (um2)
   :header-rows: 1

   * - stage
     - cells
     - cell area
     - of which spares
   * - synthesized, as the floorplan counts it
     - 53,456
     - 7,989.1
     - none
   * - placed
     - 58,395
     - 9,292.2
     - 116.8
   * - routed
     - 64,902
     - 9,790.4
     - 116.8

The eight macros take 15,385.4 um2. The core is the die less 1.08 um on
each side, cut to whole rows and sites, and the starting utilization is
synthesized cells and macros over the core, as the floorplan reports it.
The candidate outlines are the widths on the 1.728-um grid at about 90%,
85%, 80% and 75% of the block's area, and two between and below them that
the trial added.

.. list-table:: Candidate outlines
   :header-rows: 1

   * - die (um)
     - die area (um2)
     - of 45,389 um2
     - starting utilization
     - routed utilization (R08's cell area)
   * - 260.928 x 173.952 (R08)
     - 45,388.9
     - 100%
     - 52.6%
     - 56.7%
   * - 247.104 x 164.736
     - 40,706.9
     - 89.7%
     - 58.7%
     - 63.2%
   * - 240.192 x 160.128
     - 38,461.5
     - 84.7%
     - 62.2%
     - 67.0%
   * - 233.280 x 155.520
     - 36,279.7
     - 79.9%
     - 66.0%
     - 71.0%
   * - 229.824 x 153.216
     - 35,212.7
     - 77.6%
     - 68.0%
     - 73.3%
   * - 224.640 x 149.760
     - 33,642.1
     - 74.1%
     - 71.3%
     - 76.8%
   * - 217.728 x 145.152
     - 31,603.7
     - 69.6%
     - 75.9%
     - 81.8%

The block's target of 53% starting utilization belongs to its outline.
The derivative's outline is the target that replaces it, so its starting
utilization follows from the chosen die (68.0% for run C09's outline) and
the derivative's settings give that figure to the floorplan check.

Floorplan
~~~~~~~~~

The rules of section Floorplan draw the smaller core. The macro row keeps
its order, its 84-um height and its place on the north edge, so the south
band gives up all of the height that the outline loses, and the six row
macros (166.44 um together) leave less width to the three channels.

- In the planned ratio of 31.5 : 16.5 : 31.5 the activation channel falls
  under the 14-um gap limit from 233.280 um on. The floorplan would block
  it, and with it the register port's entry and the vertical M3 tracks
  that are the block's scarcest resource (84.5% used there in R08). The
  derivative keeps the activation channel at its planned 16.5 um, and the
  two lane channels share the rest.
- The lane channels hold the lanes of their groups, the row registers and
  the SRAM input hold cells. In R08 they are far from balanced (23.1% and
  48.2% placed density), and the south band's middle third holds 49.0%.
  Where a lane channel gets too dense, the lane registers can spill into
  the south mouth band, whose partial blockage keeps half of it for the
  wires that turn there. A change of the macro arrangement would need a
  plan of its own, since the pin side rules and the clock taps follow from
  the present row.
- The aux macros stay on the south edge at 18% and 74% of the core width.
  Beside them the band keeps at least 38 um of width at every candidate.
- West and east pins keep 8 M4 tracks (0.384 um) between them, and their
  12.67-um window stays centred in the south band, clear of the aux macros.
  East pins take the y tracks of the west pins of the same name.
- The 84 north pins at 3 M5 tracks span 11.95 um, centred on the
  activation channel, which at 16.5 um keeps 4.5 um to spare.
- The south edge keeps its three groups at their shares of the die width
  (clock pin 2 um from the west corner, scan at 40%, the stream at 62%).
- The power grid keeps its pitches (M5 and M6 straps at 5.4 um, M7 each
  rail every 10.8 um). The block draws about the same power from a
  smaller area, so the drop rises roughly as the power density.
- The clock trunk, hub and five taps are placed by the rules of section
  Clock tree. The hub moves to the middle of the smaller south band. The
  longest branch shrinks from 120.1 um to 111.4 um at 247.104 um and to
  98.2 um at 224.640 um, so it drops from three buffers to two at 120-um
  spacing.

Trial bars and margins
~~~~~~~~~~~~~~~~~~~~~~

Each candidate is taken through synthesis, floorplan, power grid,
placement with scan, clock gates, OCV and uncertainty, the clock tree and
global route, with the worst paths by class, the channel use and the
layout read at each. The smallest candidate that meets every bar below is
chosen, and its outline and pins are frozen.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - R08
   * - worst setup slack after placement, SS
     - -47 ps or better (5% of the period)
     - -15.1 ps
   * - global-route overflow
     - none
     - none
   * - use of any layer in any channel, mouth or the south band after
       global route
     - 85% or less
     - 84.5% (M3, activation channel)
   * - clock insertion and skew at SS, TT and FF, after the tree
     - 350 ps and 80 ps
     - 327.0 and 39.0 ps at SS
   * - static drop per rail at SS
     - 1.5% (the block's share, section Power grid)
     - 0.59%

- Placement repairs only slew and capacitance, so its slack varies by tens
  of ps between runs of the same netlist, and the later stages recover it.
  5% of the period keeps the miss within what the clock tree stage and the
  route repair took back in R08 and F01.
- An overflow-free global route does not yet promise a clean detailed
  route. R08's activation channel routed without a violation at 84.5% M3
  use, which is the most that a released layout has shown, so the margin
  stops there.
- The clock figures of the trial rest on placement estimates of the
  wires. The final layout is judged on sign-off's extraction.
- The drop is estimated at the trial by scaling R08's 0.59% with the
  power density (0.79% at 224.640 um), and measured on the chosen layout.
  Both rest on the typical-only SRAM views and are estimates.

Chosen outline
~~~~~~~~~~~~~~

The trial (runs C01 to C10) chose 229.824 x 153.216 um, 35,212.7 um2 or
77.6% of the block's area, the smallest candidate that met every bar and
margin: placed setup -32.9 ps, no overflow, at most 81.9% of any layer's
tracks, and 305.1 ps of insertion with 38.5 ps of skew at SS. The next
smaller one (224.640 um) needed 88.2% of the activation channel's M3
tracks. The outline and the pins are frozen with it, and the pin order
table of the derivative lists them. The core spans 1.080 to 228.744 um by
1.080 to 152.010 um (559 rows), and the channels are 22.36, 16.50 and
22.36 um wide.
