R05: spare base for release 1.2
===============================

R05 is the base layout of release 1.2: release 1.1's function, placed and
routed again with 1,040 spare cells, so that the mask floor (and later
changes) can be made in the metal layers alone. Its base layers are fixed
from here on. It was built from commit 0c8b8a7 (RTL as release 1.1) and
recorded there with ``signoff run --record``.

What changed in the flow
------------------------

- The placement stage creates 52 clusters of a 20-cell RVT kit after the
  scan stitch, by query at the medians of each unit's registers (the
  specification, section *Spare cells*). The spare flops hang on ``clk`` and
  the tree builder balances them with the registers around them.
- The timing ECO after routing runs in sessions of one corner each (FF,
  SS, FF), as the recovery's repair already did.
- The leakage recovery writes the reason for every SLVT cell it leaves and
  fails on a cell without one. It now reads swapped names verbatim: the
  list parsing of its swap file had dropped the escapes of bracketed names,
  so no MAC or lane cell was ever stepped back after routing (in R04 too),
  and the first spare base stopped 0.1 ps under the 15-ps floor.
- The recovery keeps the flavours of the logic in front of the register
  port's and control registers' flip-flops (2,932 cells), because a trial
  of the floor patch on the first spare base found only 15 to 23 ps of setup
  on the refusal, read data and staging paths there (126 to 190 ps before
  the recovery), and the patch missed by 143 to 382 ps (review row SR-14).
- The clock stage walks up through tree buffers to find an SRAM gate's tree
  root, since the spares made one SRAM's nearest leaf one level deeper.

Spares
------

``scripts/spare_report.tcl`` on the R05 database (all 1,040 free, leakage
by Liberty with the cells' states):

.. code-block:: text

   SPARES SS unit cond_array     180 cells    0 in use     223.2 nW  9 clusters
   SPARES SS unit sequencer      160 cells    0 in use     198.4 nW  8 clusters
   SPARES SS unit mac0            60 cells    0 in use      74.4 nW  3 clusters
   SPARES SS unit mac1            60 cells    0 in use      74.4 nW  3 clusters
   SPARES SS unit mac2            60 cells    0 in use      74.4 nW  3 clusters
   SPARES SS unit mac3            60 cells    0 in use      74.4 nW  3 clusters
   SPARES SS unit embed           60 cells    0 in use      74.4 nW  3 clusters
   SPARES SS unit registers      200 cells    0 in use     248.0 nW 10 clusters
   SPARES SS unit gate_unit       40 cells    0 in use      49.6 nW  2 clusters
   SPARES SS unit mask           160 cells    0 in use     198.4 nW  8 clusters
   SPARES SS 1040 cells, 0 in use, 1040 free, leakage 1.29 uW
   SPARES TT 1040 cells, 0 in use, 1040 free, leakage 0.11 uW

By type: 104 each of DFFHQNx1, INVx1, NAND2x1, NOR2x1, AO22x1 and TIELOx1,
and 52 each of BUFx2, AND2x2, OR2x2, AO21x1, OAI22x1, MAJx2, AND4x1 and
NOR3x1.

SLVT cells
----------

The recovery's report (``build/pnr/5_recover.slvt.rpt``) accounts for every
SLVT cell of the result:

.. code-block:: text

   SLVT cells of 5_recover.odb: 1834 with a function and 1928 fill cells
   fill cell                                                  1928
   swap undone, setup under the floor                          886
   clock network                                               823
   headroom for metal-only changes                             102
   put back, setup path under the floor after downsizing        23

Each "swap undone" cell was tried at RVT and LVT, and both left a path at
its pins under the 15-ps floor (the report gives the figure of each).

Sign-off
--------

``signoff run --record`` on 0c8b8a7 (the worktree of that commit, its own
build):

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       9 of 9 items passed
   SIGNOFF PASS nyeri_tse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

   setup/func/SS 0.009186 ns, g_group[0].u_group.g_lane[2].u_lane.weight_q[0]$_DFF_P_/QN to ...product_q[14]$_DFF_P_/D
   hold/func/FF  0.008905 ns, u_embed.row_data[8]$_DFF_P_/QN to u_embed.norm_shift[4]$_DFFE_PP_/SI
   hold/shift/FF 0.006609 ns, scan_in[5] to u_cond_array.g_lane[1].rounded_q[20]$_DFF_P_/SI

The targets are met, but sign-off's setup at SS, +9.2 ps, is 0.8 ps under
the recovery's 10-ps guard band (R04: +15.4 ps). The router's timer read
+15.0 ps on the same layout, 5.8 ps more than sign-off, beyond the 5-ps
allowance that R04's five layouts gave (up to 4.4 ps). Hold keeps its band
(+6.6 ps against 5 ps). The miss is written down and not repaired: the base
layers are fixed by this run, and a larger allowance needs a new base.

Timing by group and endpoints
-----------------------------

``make paths`` (router's timer, one corner a session) and ``make
endpoints`` against R04's path groups:

.. code-block:: text

   mode   corner check  group       slack(ps)   <+30ps endpoints  worst endpoint
   func   SS     setup  all             +15.0     1097     25412  u_gate_unit.g_lane[2].reset_product[14]$_DFF_P_/D
   func   FF     hold   all              +9.8     9713     25402  u_embed.g_pool[2].group_sum[0][0]$_DFF_P_/SI
   shift  SS     setup  all           +1171.3        0     37440  scan_out[7]
   shift  FF     hold   all              +8.7     9719     37440  u_cond_array.g_lane[1].rounded_q[20]$_DFF_P_/SI
   ENDPOINTS PASS no group below its earlier worst or the guard band, no endpoint fell below the guard band

Shift setup rose back from +376 ps (R04) to +1,171 ps, since the scan
enable tree lies in front of the register port's flip-flops' SE pins and
keeps its flavours.

Clock
-----

The own clock check, on the router's extraction of its database: SS
insertion 344.1 ps, skew 47.5 ps (R04: 347.8 and 57.1), TT 276.2 and 43.3,
FF 241.3 and 41.4, all PASS. The 104 spare flops did not lengthen the tree.

The same check run on sign-off's own parasitics of this layout gives 351.9
ps of insertion at SS, over the 350-ps target, and the router's extraction
of the layout read back from its DEF gives 351.5 ps. The two extractions of
the router agree on every net's capacitance (the SPEF totals differ by
under 0.001 fF), so the difference lies in the resistances, and its cause
is not traced. From release 1.2 the check reads the layout as its DEF
holds it, and the miss stands in ``signoff/pending`` (clock_insertion). R04
was measured the first way only, so its 347.8 ps likely reads about 7 ps
more the second way.

Leakage and power
-----------------

``make leakage``: standard cells 324.5 uW at SS (R04 310.1 uW) and 41.7 uW
at TT (39.4), of which the spares are 1.29 and 0.11 uW. SLVT 1,834 cells
(2.8%), LVT 4,515, RVT 58,352 of 64,701. The rest of the rise is the
headroom kept in front of the register port's flip-flops. The power at the
frame rate is in the R06 record, measured on the changed layout.

Not done in this run
--------------------

- The feed pitch study was not repeated; the integration notes keep R04's
  table.
- The router-vs-sign-off allowance behind the guard band was not re-derived
  from this layout before the base layers were fixed.
