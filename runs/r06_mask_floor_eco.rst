R06: mask floor by a metal-only ECO (release 1.2)
=================================================

R06 is release 1.2: the R05 base layout with MASK_FLOOR made from spare
cells on the routed database. No cell was added, removed or moved, and
every base layer is as in R05. ``make`` builds it from the committed files:
the base from ``rtl/`` with ``eco/mask_floor.patch`` taken back, then the
ECO stage (``build/pnr/6_nets.tcl``, ``6_patch``, ``6_metal``, ``6_final``).

The patch
---------

``scripts/eco_nets.py`` found and proved the nets to tap in the base
netlist: the inverted refusal (``_045814_``), the access state, the
engine's busy and frame-accept signals, the compute reset and the eight
bits of the register map's read value. ``flow/metal_eco.tcl`` then
connected 98 spare cells:

.. code-block:: text

   METAL uses 8 DFFHQNx1   (the floor register, in the mask applier's clusters)
   METAL uses 16 AO22x1    (8 write selects, 8 mask selects)
   METAL uses 7 MAJx2      (compare, with 1 OR2x2 for bit 0)
   METAL uses 8 NOR2x1     (synchronous reset of the floor)
   METAL uses 19 BUFx2     (write data, enables, floor and address across ~100 um)
   METAL uses 16 NAND2x1   (read-back, refusal)
   METAL uses 11 INVx1, 6 AND2x2, 4 AND4x1, 1 NOR3x1, 1 AO21x1
   METAL refusal net _045814_: 2 loads behind the merge
   METAL NAND2x1  spare_registers_3_nand2x1_1  _051332_ in place of remap5395
   METAL 98 spare cells used, 186 nets changed

- The refusal of a 0x0016 write while busy reaches ERR_BUSY and the error
  interrupt by an AND on the two loads of the inverted refusal net whose
  logic feeds only those registers. The write, read and staging enables
  keep the old net, since at 0x0016 they select nothing else.
- The read-back joins the register map's value ahead of the access state
  and reset gating. Seven of the eight value bits were inverters of their
  inverted form: a spare NAND2 of that form and the floor term takes each
  inverter's place, and the inverter stays with its input tied to a spare
  tie net and its output open. Bit 3 gets an AO21 behind its OR4.

Three earlier forms of the patch missed setup on the register port's
paths and were replaced (the run table does not list them):

.. list-table::
   :header-rows: 1

   * - form
     - worst setup at SS, router's timer
     - cause
   * - refusal merged on the refusal net, read-back OR on the read data
       register's D, on the first spare base
     - -382 ps (``rdata_q[6]``)
     - the base had 15 ps there; the recovery then keeps headroom (R05)
   * - refusal merged on the refusal gate's register-only input
     - -150 ps (``rdata_q[6]``), sequencer flags -129 ps
     - the decode chain became the gate's late input
   * - refusal on the counting loads, read-back AO22 on D
     - -94 ps, then -8 ps with nearer cells
     - the D-side merge and its wires on 127-ps paths
   * - refusal on the counting loads, read-back in the read value (R06)
     - +12.4 ps (a mask applier product path, by coupling)
     -

Routing and layers
------------------

Every net but the 186 changed ones became special wiring in a scratch
session, the changed nets were routed on M2 to M4, and their wiring was
spliced back into the patched DEF:

.. code-block:: text

   METAL routing 186 changed nets on M2-M4
   METAL 0 violations counted, 786 between held wires and blockages left out
   unchanged: 1550485 lines outside the changed nets equal the patched DEF
   base: 68997 nets keep the wiring of the base DEF
   layers of the changed nets (shapes and via ends): M1 1242, M2 4880, M3 4722, M4 1757

The first layer XOR found shapes gone from V4 to M7: 22 of the changed
nets (the read value nets, address and write data bits, a reset branch)
had wires up to M7 in the base and are now routed whole on M2 to M4. The
ECO therefore changes V1 to M7. The new V1 vias land inside the cells' M1
pins, so M1's shapes are unchanged, but sign-off's frozen check counts the
vias as M1 changes; its table holds the unused layers above M7.

.. code-block:: text

   LAYERS compared 19 layers: layer 1 1/0, ..., M1 19/0, M1 19/251, layer 88 88/0, ..., layer 235 235/0
   LAYERS PASS 19 layers equal in 44 s
   LEF PASS the abstract equals the base's: 209 pins, outline and obstructions
   PASS  frozen       9 of 9 items passed

The XOR check was seen to fail on R05's GDS against R04's (every layer) and
the fault ``base_cell_moved`` moves one NAND2 by a site.

Timing of the patched paths
---------------------------

Worst setup at SS by the router's timer, R05 base against R06:

.. list-table::
   :header-rows: 1

   * - endpoints
     - R05 (ps)
     - R06 (ps)
   * - ``u_csr.rdata_q`` bits 0 to 7
     - 132.9, 137.8, 132.6, 126.7, 162.7, 156.5, 180.3, 163.4
     - 23.8, 33.0, 40.4, 50.4, 123.0, 61.9, 89.4, 92.5
   * - ``u_csr.err_busy``
     - 140.1
     - 128.3
   * - ``u_csr.staging``
     - 176.0
     - 132.1
   * - ``u_csr.irq_status``
     - 273.9
     - 206.5
   * - ``u_mask_applier.bin_mask`` (the compare and select)
     - 720.8
     - 87.4

The mask path (``apply_mask`` through the seven-stage carry chain and the
select into ``bin_mask``) keeps 87.4 ps. Hold at FF: +9.1 ps worst by the
router's timer, on unchanged scan paths.

Own checks on R06
-----------------

.. code-block:: text

   ABUTMENT PASS 34 pins meet their partners, hop setup and hold met at SS and FF
     ss setup 448.14, ss hold 229.99, ff setup 691.38, ff hold 93.11 (ps)
   CLOCK ss insertion 351.5 ps, latency 273.7 to 324.2 ps, mean 298.5 ps, skew 50.5 ps
   CLOCK PENDING clock_insertion ...
   SDC PASS 378543 slacks at func_ss, ..., shift_ff within 0.5 ps
   VIEWS PASS 5682 values at ss, tt, ff, shift_ss, shift_tt, shift_ff within 10 ps
   VT PASS SLVT share 2.8 %, at most 25 %
   SCAN PASS, XCHECK PASS, PINS PASS

The clock figures are those of the changed layout read from its DEF, which
sign-off's parasitics confirm (351.9 ps on R05); the clock cells and wires
are R05's. The miss stands in ``signoff/pending``.

Spares after the patch
----------------------

.. code-block:: text

   SPARES SS unit mask           160 cells   56 in use
   SPARES SS unit registers      200 cells   31 in use
   SPARES SS unit sequencer      160 cells    8 in use
   SPARES SS unit embed, mac0, mac1  1 in use each
   SPARES SS 1040 cells, 98 in use, 942 free, leakage 1.30 uW

Equivalence
-----------

Sign-off's equivalence check proves the changed netlist equal to a
synthesis of the new RTL (``build/eco/syn/nyeri_tse.v``), with the floor
register's spare flops paired by the checker, and the rtl check compares it
with the RTL.

Sign-off
--------

``signoff run --record`` on the layout above (runs/signoff.csv), then
``signoff run --release`` on the same layout:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed   (28 of 30, 19 of 20)
   PASS  faults       10 of 10 items passed
   SIGNOFF PASS nyeri_tse: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS nyeri_tse: 31 passed; not applicable: antenna, rebuilt, levels   (--release)

   setup/func/SS 0.009187 ns, the R05 MAC lane path
   hold/func/FF  0.008868 ns; hold/shift/FF 0.007541 ns
   ir drop/VDD 0.6527 %, drop/VSS 0.53302 %; power_mw 31.26

Setup at SS is +9.2 ps as in R05, 0.8 ps under the 10-ps guard band, on a
path the ECO does not touch; hold is +7.5 ps. Coverage 99.24% lines and
98.50% branches. The bench's ten runs take 52 s, over the 40-s guide.

Not done
--------

- ``make signoff`` from a clean clone was not run for release 1.2, and
  ``make power`` (the power at the frame rate) was not run on R06; the
  integration notes keep R04's frame-rate figures.
- ``make paths`` and ``make endpoints`` against R05 were not run on R06;
  the patched paths above were timed by the router in sessions of their own.
- Mutants 13, 18 and 101 still survive: the equivalence checker ended
  undecided on 13 and 101 and found 18 different at the SRAM's pins
  (tools/README.rst).
