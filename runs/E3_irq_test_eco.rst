.. ===========================================================================
.. E3_irq_test_eco.rst: IRQ_TEST register ECO of release 2.3
.. ===========================================================================

=====================================
E3 IRQ_TEST register ECO, release 2.3
=====================================

1 Cause and method
==================

An SoC brings up its interrupt controller by raising each source's line
from software, but the block's ``irq`` rises only when a tile ends or a
start is refused. Release 2.3 adds ``IRQ_TEST`` at 0x024, whose bit 0
(``FORCE``) asserts ``irq`` whatever ``IRQ_STATUS`` and ``IRQ_ENABLE``
hold, as a metal-only change on release 2.2's routed layout. ``RELEASE``
reads 0x0000_0203. It is the first change that uses a spare flop, so it
also tries the clock and scan hook-up that release 2.1's spare groups were
laid out for (finding K3).

Make rebuilds release 2.2's layout from release 2.1's and 2.2's frozen
scripts, and ``make irq-test-base`` holds its five large views to
``handoff/2.2/MANIFEST`` before the 2.3 stage reads it. The RTL change is
``eco/irq_test.patch``, applied after ``eco/release_reg.patch`` to a copy of
``rtl/``, ``tb/`` and ``model/``. It adds one register, ``irq_force_q``,
with the register file's synchronous reset. Words 8 and 9 share one decode
in the address phase, the data phase writes ``FORCE`` from ``write_done``
and ``word_q`` and reads it into ``hrdata[0]``, and the ``irq`` register
takes ``FORCE``'s next value by an OR. ``make irq-test-compare`` compares
the 2.3 synthesis with release 2.2's: the first round differs at exactly
``hrdata[0]``, ``active_q``, ``error_first_q``, ``irq`` and
``irq_force_q``, the second finds no other difference, and the second
comparison with those five points cut finds the netlists equal. The 2.3
synthesis has 7,565 flops against 7,564.

The gate patch ``eco/irq_test.tsv`` is written by hand in the spares'
kinds. ``flow/eco_spares.tcl``, which now knows the flop kind (SDFH),
applies it alone to a copy of release 2.2's final database, and the route
stage of release 2.2 (``flow/eco_route.tcl``) routes the new branches on
M2 to M4 in a scratch design with every other net and the kept wiring held,
and splices them into the DEF. No cell is added, removed, moved or resized.

2 Gate patch
============

``hwdata[0]`` comes from ``net4046``, which feeds the write multiplexers of
``IRQ_ENABLE`` behind the port's two input hold cells (``hold7829``,
``hold8282``), and the reset from ``_11407_``, the register file's own
reset net, so that ``FORCE``'s data path sees the hold of the registers
beside it. The address phase reuses release 2.2's decode of word 8: the two
inputs of ``spare_3_0_aoi0`` move from ``haddr[3:2] != 0`` to ``haddr[3]``
(``net3406``), so that its output gives ``haddr[4:3] == 0`` and the
mapped-word term takes words 8 and 9. Release 2.2's ``spare_3_0_nand1`` is
left without loads. In the data phase, words 8 and 9 are decoded from
release 2.2's ``word_q[9:3]`` term and the base's ``word_q[2] or
word_q[1]`` net (``_08821_``), and ``word_q[0]`` is taken once, through the
spare buffer of ``spare_3_2``, from ``net4603``. The old last inverter of
``hrdata[0]`` (``_42208_``) is replaced by an OAI22, so that no port net
changes, and the ``irq`` register's D pin moves to a NOR2 and an inverter
that OR ``FORCE``'s next value into the base's next value (``_41561_``).
The spare cells of the patch are listed in the following table, written by
``scripts/check_spares.py --eco-report``.

.. table:: Spare cells of the 2.3 patch

   ===================  =============  =====  ==============================================  ====================================================================================================
   Spare                Group          Kind   Function                                        Nets
   ===================  =============  =====  ==============================================  ====================================================================================================
   ``spare_3_1_flop0``  ``spare_3_1``  SDFH   FORCE, scan link from word\_q[9] to word\_q[8]  ``CLK=clknet_leaf_44_hclk D=eco_irq_force_next SE=net5577 SI=_00229_ QN=eco_irq_force_n``
   ``spare_3_1_inv0``   ``spare_3_1``  INV    FORCE                                           ``A=eco_irq_force_n Y=eco_irq_force``
   ``spare_3_2_buf0``   ``spare_3_2``  BUF    not word\_q[0], for the new gates               ``A=net4603 Y=eco_irq_word_0_n``
   ``spare_4_2_nor0``   ``spare_4_2``  NOR2   word\_q == 8 or 9                               ``A=eco_release_word_9_3_miss B=_08821_ Y=eco_irq_word_8_9``
   ``spare_3_2_nand0``  ``spare_3_2``  NAND2  no write of word 8 or 9                         ``A=_10458_ B=eco_irq_word_8_9 Y=eco_irq_write_8_9_n``
   ``spare_3_2_nor1``   ``spare_3_2``  NOR2   write of word 9                                 ``A=eco_irq_write_8_9_n B=eco_irq_word_0_n Y=eco_irq_write``
   ``spare_3_1_inv1``   ``spare_3_1``  INV    no write of word 9                              ``A=eco_irq_write Y=eco_irq_write_n``
   ``spare_3_2_aoi0``   ``spare_3_2``  AOI22  not (hwdata[0] if written, else FORCE)          ``A1=eco_irq_write A2=net4046 B1=eco_irq_write_n B2=eco_irq_force Y=eco_irq_mux_n``
   ``spare_3_2_nor0``   ``spare_3_2``  NOR2   FORCE next value, reset low                     ``A=_11407_ B=eco_irq_mux_n Y=eco_irq_force_next``
   ``spare_4_1_nor1``   ``spare_4_1``  NOR2   not (irq next value or FORCE next value)        ``A=_41561_ B=eco_irq_force_next Y=eco_irq_next_n``
   ``spare_4_1_inv0``   ``spare_4_1``  INV    irq next value or FORCE next value              ``A=eco_irq_next_n Y=eco_irq_next``
   ``spare_4_2_nand0``  ``spare_4_2``  NAND2  no read of word 8 or 9                          ``A=eco_release_active_read B=eco_irq_word_8_9 Y=eco_irq_read_8_9_n``
   ``spare_4_1_aoi0``   ``spare_4_1``  AOI22  word\_q[0] and not FORCE                        ``A1=eco_irq_word_0_n A2=eco_irq_word_0_n B1=eco_irq_force B2=eco_irq_force Y=eco_irq_odd_unforced``
   ``spare_4_1_oai0``   ``spare_4_1``  OAI22  hrdata[0] before its port buffer                ``A1=_08910_ A2=_08910_ B1=eco_irq_read_8_9_n B2=eco_irq_odd_unforced Y=net3666``
   ===================  =============  =====  ==============================================  ====================================================================================================

The patch uses 13 gates and one flop from four groups, as the following
table gives. It moves the two inputs of release 2.2's ``spare_3_0_aoi0``,
the scan input of ``word_q[8]``, the output of ``_42208_``, the D pin of the
``irq`` register and the output of ``spare_3_0_nand1``. An AOI22 or OAI22
with its inputs paired serves as a NOR2 or NAND2.

.. table:: Spare groups used by release 2.3

   =============  ====  =========================  ==============================================
   Group          Used  Cells used                 Cells left
   =============  ====  =========================  ==============================================
   ``spare_3_1``  3     flop0 inv0 inv1            buf0 oai0 xor0
   ``spare_3_2``  5     aoi0 buf0 nand0 nor0 nor1  flop0 inv0 inv1 nand1 oai0 xor0
   ``spare_4_1``  4     aoi0 inv0 nor1 oai0        flop0 inv1 xor0
   ``spare_4_2``  2     nand0 nor0                 aoi0 buf0 flop0 inv0 inv1 nand1 nor1 oai0 xor0
   =============  ====  =========================  ==============================================

63 of the 69 groups are untouched by releases 2.2 and 2.3, and 3,472 placed
cells, fill included, lie beyond 20 um of one of them, the farthest
29.57 um from ``spare_6_1`` (reported only). Two base gates are left dead,
their inputs on their nets and their outputs open: ``_42208_`` (INVx1 at
75.98, 20.25 um), the last inverter of ``hrdata[0]``, and release 2.2's
``spare_3_0_nand1`` (56.65, 9.99 um), whose output fed only the moved
inputs.

The table took six forms, each routed and read before the next, as the
following table lists. Paths were compared by ``report_checks`` through the
named nets at SS on the 2.2 and 2.3 layouts, and arcs by ``make
irq-test-arcs``.

.. table:: Forms of the gate patch

   ====  ==========================================================  =============================================================
   Form  Change                                                      Found on the routed layout
   ====  ==========================================================  =============================================================
   1     scan link ``word_q[2]`` to ``word_q[5]``; decode on the QN  ``hrdata`` worst clock-to-output +36 to +43 ps on 28 bits at
         of ``word_q[2]`` and ``word_q[1]`` and on ``net4602``; the  SS: ``word_q[2]``'s QN went from 7.0 to 10.6 fF, 25 ps slower,
         ``irq`` OR as an OAI22 in ``spare_3_1``                     on the worst read path; 61 um of new wire on the ``irq`` D net
   2     the OAI22 in ``spare_5_4``, beside the inverter it          105 um of new reset wire to it
         replaces
   3     a NAND2 in ``spare_5_4`` fed by FORCE's inverted next       windows 7,6 and 7,7 of sign-off's DRC, around ``spare_5_4``,
         value                                                       drawn by none of seeds 0 to 11
   4     decode on ``_08821_`` and one buffered ``word_q[0]``; scan  a minimum-area marker on a tie net's trimmed stub
         link ``word_q[9]`` to ``word_q[8]``                         (``spare_3_2_low0``), caught by the route stage's own check
   5     ``nand0`` of ``spare_3_2`` for ``nand1``; the ``irq`` OR    ``hrdata`` +2.5 ps; ``hwdata`` setup requirement +86 ps at SS,
         at the register's D pin, an inverter in ``spare_4_1`` and   on the clear of ``IRQ_STATUS`` into ``irq``, which took a
         a NAND2 in ``spare_4_2``                                    30 um detour to ``spare_4_2`` and back
   6     the ``irq`` OR as a NOR2 and an inverter in ``spare_4_1``,  final: ``hwdata`` setup requirement +65.8 ps at SS (section 6)
         and FORCE's next value in ``spare_3_2`` beside its
         multiplexer
   ====  ==========================================================  =============================================================

In the final form the scan link's ``word_q[9]`` QN feeds no read path
(447 ps of slack before the change), and the worst paths through the
``word_q`` nets of the read multiplexer lose 2.4 to 3.5 ps, of which 1.4 ps
is the later clock of ``clknet_leaf_44_hclk`` (section 3). The path through
``hrdata[0]``'s new OAI22 loses 51 ps and stays above the other bits' worst
path. The NOR2 and inverter of the ``irq`` OR lie on the paths that clear
``IRQ_STATUS`` and so lower ``irq``. Their worst, from ``hwdata[2]``, was
``hwdata``'s worst path in release 2.2 already, and loses 65.9 ps.

3 Clock hook-up
===============

The flop's clock pin leaves its tie and joins an ``hclk`` leaf that clocks
register file flops behind no clock gate, because ``FORCE`` must see every
write and reset edge. The ungated leaves within reach of ``spare_3_1_flop0``
(59.13, 25.92 um) are listed in the following table, with their arrivals at
SS on release 2.2's layout (``scripts/leaf_clock.tcl``). Every ungated leaf
of ``hclk`` arrives at 174.7 to 177.7 ps, at the late end of the clock, and
``clknet_leaf_46_hclk`` holds the clock's latest sink.

.. table:: Candidate leaves, release 2.2, SS

   =======================  ==========  =====  ================  ==================
   Leaf                     Driver      Sinks  Driver at um      Late arrival ps
   =======================  ==========  =====  ================  ==================
   ``clknet_leaf_44_hclk``  BUFx12      12     55.35, 31.32      176.9 to 177.1
   ``clknet_leaf_45_hclk``  BUFx8       2      67.82, 28.62      176.7 to 177.0
   ``clknet_leaf_46_hclk``  BUFx8       3      54.59, 34.83      177.1 to 177.7
   =======================  ==========  =====  ================  ==================

``clknet_leaf_44_hclk`` is chosen: its BUFx12 moves least per fF, it does
not hold the latest sink, and it also clocks ``word_q``, whose flops are
the scan neighbours and the decode inputs of ``FORCE``. Before the route,
the added load was computed as the clock pin (0.45 fF in the SS Liberty
view) and about 6.7 um of branch at the leaf's own 0.20 fF/um (2.00 fF on
9.97 um of wire), 1.8 fF in all. The SS Liberty table of
``BUFx12_ASAP7_75t_L`` rises 0.60 ps per fF between 5.76 and 11.52 fF at
20 to 40 ps of input slew, so the computed shift was 1.1 ps at SS. The
routed branch is 6.8 um, and the measured shift is in the following table.

.. table:: clknet_leaf_44_hclk, release 2.2 against 2.3

   ======  ==================  ==================  ============  ===========================
   Corner  2.2 sinks ps        2.3 sinks ps        Shift ps      New flop ps
   ======  ==================  ==================  ============  ===========================
   SS      176.9 to 177.1      178.0 to 178.5      +1.1 to +1.4  178.9
   TT      129.8 to 130.1      130.6 to 131.0      +0.8 to +0.9  131.5
   FF      103.3 to 103.6      103.9 to 104.4      +0.6 to +0.8  104.8
   ======  ==================  ==================  ============  ===========================

``make irq-test-hclk-band`` holds ``hclk``'s insertion and register skew
within 2 ps of release 2.2 at every corner, and passes: insertion
178.9 ps against 177.7 ps at SS (+1.2 ps, the new flop now the latest
sink), 132.5 and 107.4 ps at TT and FF (+0.2 and +0.0 ps), and skew within
+0.3 ps. The new flop arrives 0.4 to 0.5 ps after its leaf's other sinks at
every corner, so the own target that it lie within the leaf's existing
spread is missed. Two other leaves were tried with the first form of the
table (section 2), each rebuilt and measured by the same target:

- E3b, ``clknet_leaf_45_hclk`` (BUFx8): the flop arrives 178.9 ps at SS
  against 178.0 to 178.6 ps, 0.3 ps beyond, and 1.8 ps after ``word_q[2]``
  and ``word_q[5]``, its scan neighbours on ``clknet_leaf_44_hclk``;
  ``hclk`` skew rises 1.2 ps.
- E3c, ``clknet_leaf_46_hclk`` (BUFx8, the latest sink): insertion rises
  2.9 ps at SS and skew 2.8 ps, so the 2 ps band fails.

The flop sits 5 to 7 um from the sinks of any leaf within reach, so its
branch arrives after every other sink. The miss stands in
``flow/targets_open.tsv`` with the figures of the chosen leaf.

4 Scan
======

``FORCE`` joins chain 6 between ``word_q[9]`` and ``word_q[8]``, both on
``clknet_leaf_44_hclk`` and within 8 um of the flop. ``word_q[8]``'s scan
input moves from ``_00229_`` (``word_q[9]``'s QN, which feeds only the
``word_q[9:4] == 0`` term and that scan link) to the flop's QN, and the
flop's scan enable takes ``net5577``, the scan enable of both neighbours.
Hold on the two new links is met by wire, with no buffer. The ECO writes
its own chain list from its final DEF (``scripts/chain_list.py``), with a
spare that a table uses counted as an ordinary flop, and the chain check and
the scan shift simulation read that list. Chain 6 grows from 938 to 939
flops and its ``scan_out`` turns from true to inverted; the other seven
chains keep release 2.2's lengths and polarities. The list's polarity
column is compared by the scan shift simulation, which fails on a planted
flip (fault ``scan_polarity_flipped``).

5 Nets, masks and DRC windows
=============================

36 nets changed their wiring, which is exactly the set of nets that the
patch touches and sign-off's ``nets_rerouted`` figure: 13 new nets, 11 that
gained loads, 3 that were trimmed and grew (``_00229_``, ``_41561_`` and
``net3666``), and 9 that were trimmed, eight tie nets and
``eco_release_haddr_3_2_set``, which is left with no pin. The branches add
330.0 um of wire and the trims remove 7.4 um. The longest new nets are
``eco_irq_force_next`` (36.8 um, to the flop and to the ``irq`` NOR2),
``eco_irq_force`` (36.5 um) and ``eco_irq_word_0_n`` (33.3 um). The routing stage's own checks passed: no
marker of the router's checker, no wiring fault, cells, pins, blockages,
vias, rules and supply wiring equal to release 2.2's, every kept element of
the changed nets in place, and every new wire on M2 to M4.

The nets are listed in the following table, with the layers of their new
and removed wiring.

.. Written from build/irq_test/flow/eco_route/nets.tsv, the routing stage's report.

.. table:: Nets of the 2.3 patch

   =============================  =============  ====================  ========  ==========
   Net                            Change         Layers                Added um  Removed um
   =============================  =============  ====================  ========  ==========
   ``_00229_``                    trimmed+grown  M2 V2 M3 V3 M4        7.938     0.108
   ``_08821_``                    grown          M1 V1 M2 V2 M3 V3 M4  16.275    0.000
   ``_08910_``                    grown          M1 V1 M2 V2 M3 V3 M4  5.301     0.000
   ``_10458_``                    grown          M1 V1 M2 V2 M3 V3 M4  4.896     0.000
   ``_11407_``                    grown          M1 V1 M2 V2 M3 V3 M4  10.956    0.000
   ``_41561_``                    trimmed+grown  M1 V1 M2 V2 M3 V3 M4  5.268     0.024
   ``clknet_leaf_44_hclk``        grown          M1 V1 M2 V2 M3 V3 M4  6.804     0.000
   ``eco_irq_force``              new            M1 V1 M2 V2 M3 V3 M4  36.477    0.000
   ``eco_irq_force_n``            new            M1 V1 M2 V2 M3 V3 M4  9.441     0.000
   ``eco_irq_force_next``         new            M1 V1 M2 V2 M3 V3 M4  36.777    0.000
   ``eco_irq_mux_n``              new            M1 V1 M2 V2 M3 V3 M4  0.792     0.000
   ``eco_irq_next``               new            M1 V1 M2 V2 M3 V3 M4  4.302     0.000
   ``eco_irq_next_n``             new            M1 V1 M2 V2 M3 V3 M4  1.272     0.000
   ``eco_irq_odd_unforced``       new            M1 V1 M2 V2 M3        0.252     0.000
   ``eco_irq_read_8_9_n``         new            M1 V1 M2 V2 M3 V3 M4  17.892    0.000
   ``eco_irq_word_0_n``           new            M1 V1 M2 V2 M3 V3 M4  33.315    0.000
   ``eco_irq_word_8_9``           new            M1 V1 M2 V2 M3 V3 M4  17.094    0.000
   ``eco_irq_write``              new            M1 V1 M2 V2 M3 V3 M4  17.856    0.000
   ``eco_irq_write_8_9_n``        new            M1 V1 M2              0.486     0.000
   ``eco_irq_write_n``            new            M1 V1 M2 V2 M3 V3 M4  17.586    0.000
   ``eco_release_active_read``    grown          M1 V1 M2 V2 M3 V3 M4  16.953    0.000
   ``eco_release_haddr_3_2_set``  trimmed        M1 V1 M2              0.000     0.756
   ``eco_release_word_9_3_miss``  grown          M1 V1 M2 V2 M3 V3 M4  16.257    0.000
   ``net3406``                    grown          M1 V1 M2 V2 M3 V3 M4  13.656    0.000
   ``net3666``                    trimmed+grown  M1 V1 M2 V2 M3 V3 M4  11.976    3.654
   ``net4046``                    grown          M1 V1 M2 V2 M3 V3 M4  4.551     0.000
   ``net4603``                    grown          M1 V1 M2 V2 M3 V3 M4  11.700    0.000
   ``net5577``                    grown          M2 V2 M3 V3 M4        3.924     0.000
   ``spare_3_1_low0``             trimmed        M1 V1 M2              0.000     0.270
   ``spare_3_1_low2``             trimmed        M1 V1 M2 V2 M3 V3 M4  0.000     0.927
   ``spare_3_2_low0``             trimmed        M1 V1 M2              0.000     0.432
   ``spare_3_2_low1``             trimmed        M1 V1 M2 V2 M3        0.000     0.126
   ``spare_3_2_low2``             trimmed        M1 V1 M2              0.000     0.000
   ``spare_4_1_low0``             trimmed        M1 V1 M2 V2 M3        0.000     1.008
   ``spare_4_1_low1``             trimmed        M1 V1 M2 V2 M3        0.000     0.126
   ``spare_4_2_low0``             trimmed        M1 V1 M2              0.000     0.000
   =============================  =============  ====================  ========  ==========

``make irq-test-check-masks`` compares every layer of the 2.3 GDS with
release 2.2's by XOR. The changed masks are M1, M2, M3, M4, V1, V2 and V3,
and every other layer, the device layers, M5 to M9 and V4 to V8 among them,
is equal. The changed shapes are listed in the following table.

.. table:: Changed masks, 2.3 against 2.2

   =====  ==========  ======
   Mask   XOR um2     Shapes
   =====  ==========  ======
   M1     0.0261      66
   M2     0.1784      242
   M3     3.6168      414
   M4     3.2551      292
   V1     0.0214      66
   V2     0.0269      83
   V3     0.0804      186
   =====  ==========  ======

Sign-off's DRC checks 50 of the die's 247 windows of about 10 um, drawn by
the design's name and the seed, with windows of many wires more likely.
Twelve windows hold a changed shape. Seeds 0 to 11 were run on the third
form of the table (section 2), whose windows 7,6 and 7,7 none of them drew;
the final form keeps its changes out of those two windows, and seeds 8 and
9, run again on the final GDS, draw all twelve. ``make signoff`` runs the
DRC with seeds 8 and 9 beside the sign-off runs (seed 0), and ``make
irq-test-drc-windows`` checks the changed windows against all three, as
the following table lists for seeds 8 and 9. Both runs passed with 0
violations.

.. table:: Changed windows and the DRC runs that drew them

   ======  ================  ================  ====================  ======  ======
   Window  x um              y um              Masks                 Seed 8  Seed 9
   ======  ================  ================  ====================  ======  ======
   5,0     49.57 to 59.48    0.00 to 9.80      M2 to M4, V2, V3      yes     no
   5,1     49.57 to 59.48    9.80 to 19.61     M1 to M4, V1 to V3    no      yes
   5,2     49.57 to 59.48    19.61 to 29.41    M1 to M4, V1 to V3    yes     yes
   5,3     49.57 to 59.48    29.41 to 39.21    M2 to M4, V2, V3      yes     no
   5,4     49.57 to 59.48    39.21 to 49.02    M1 to M4, V1 to V3    yes     no
   6,2     59.48 to 69.39    19.61 to 29.41    M1 to M4, V1 to V3    no      yes
   6,3     59.48 to 69.39    29.41 to 39.21    M2 to M4, V2, V3      no      yes
   6,4     59.48 to 69.39    39.21 to 49.02    M3, M4, V3            no      yes
   7,2     69.39 to 79.31    19.61 to 29.41    M1 to M4, V1 to V3    no      yes
   7,3     69.39 to 79.31    29.41 to 39.21    M2 to M4, V2, V3      no      yes
   7,4     69.39 to 79.31    39.21 to 49.02    M1 to M4, V1 to V3    no      yes
   8,2     79.31 to 89.22    19.61 to 29.41    M3, M4, V3            yes     yes
   ======  ================  ================  ====================  ======  ======

6 Release 2.2 against 2.3
=========================

The figures of this section come from run F13 (``make record`` on a clean
checkout), which signed off release 2.2 and 2.3 in the same run at both
grades (section 8). The worst slack of each clock, mode and corner is given
in the following table (``scripts/clock_slack.py``'s figures of sign-off's
slack check).

.. table:: Worst slack, release 2.2 against 2.3 (F13)

   ======  =====  ======  ========  =========  =========  ========  ========
   Grade   Mode   Corner  Clock     Setup 2.2  Setup 2.3  Hold 2.2  Hold 2.3
   ======  =====  ======  ========  =========  =========  ========  ========
   1066    func   SS      clk_core  +124.3     +124.3     +30.9     +30.9
   1066    func   SS      hclk      +134.5     +133.8     +48.8     +48.9
   1066    func   TT      clk_core  +237.4     +237.1     +20.5     +20.5
   1066    func   TT      hclk      +277.2     +276.9     +30.8     +31.5
   1066    func   FF      clk_core  +298.2     +297.0     +11.9     +11.9
   1066    func   FF      hclk      +357.9     +356.7     +19.0     +19.0
   1066    shift  SS      clk_core  +653.7     +653.7     +30.9     +30.9
   1066    shift  SS      hclk      +413.2     +359.7     +48.8     +48.9
   1066    shift  TT      clk_core  +755.0     +755.0     +20.5     +20.5
   1066    shift  TT      hclk      +588.3     +552.8     +30.8     +31.5
   1066    shift  FF      clk_core  +810.5     +810.5     +11.9     +11.9
   1066    shift  FF      hclk      +688.1     +663.5     +19.0     +19.0
   1200    func   SS      clk_core  +19.3      +19.3      +30.9     +30.9
   1200    func   SS      hclk      +55.8      +55.1      +48.8     +48.9
   1200    func   TT      clk_core  +179.4     +179.1     +20.5     +20.5
   1200    func   TT      hclk      +198.5     +198.2     +30.8     +31.5
   1200    func   FF      clk_core  +240.2     +239.0     +11.9     +11.9
   1200    func   FF      hclk      +279.1     +278.0     +19.0     +19.0
   1200    shift  SS      clk_core  +548.7     +548.7     +30.9     +30.9
   1200    shift  SS      hclk      +308.2     +254.7     +48.8     +48.9
   1200    shift  TT      clk_core  +650.0     +650.0     +20.5     +20.5
   1200    shift  TT      hclk      +483.3     +447.8     +30.8     +31.5
   1200    shift  FF      clk_core  +705.5     +705.5     +11.9     +11.9
   1200    shift  FF      hclk      +583.1     +558.5     +19.0     +19.0
   ======  =====  ======  ========  =========  =========  ========  ========

``clk_core`` keeps its setup and hold within 1.2 ps at every mode and corner
of both grades (``make irq-test-slack-band``), and its clock figures of
``make check-clock`` are release 2.2's but one: the FF offset of
``u_voxel_table.g_macro[1]``'s read clock pin, -23.7 against -23.6 ps
(``make irq-test-clock-band``, listed open). No ``clk_core`` cell or wire
changed, and the frozen check holds its tree; the extraction gives 1,138
nets of the 2.3 layout, clock nets among them, another capacitance than
release 2.2's. ``hclk``'s functional setup loses at most 1.2 ps. Its
shift-mode setup loses 53.5 ps at SS, on the crossing from ``clk_core``
into the ``irq`` register under the 938 and 833 ps bounds, whose path now
passes the NOR2 and inverter of the ``irq`` OR; it keeps +359.7 and
+254.7 ps. No hold slack falls, and ``hclk``'s rises by at most 0.7 ps (TT).

The patched paths keep the setup margins in the following table, held to
+50 ps at SS by ``make irq-test-paths``.

.. table:: Patched paths, setup at SS (F13)

   ==================================  ============  ============  ============  ============
   Endpoint                            2.2, 938 ps   2.3, 938 ps   2.2, 833 ps   2.3, 833 ps
   ==================================  ============  ============  ============  ============
   ``hrdata[0]``                       +261.1        +211.7        +261.1        +211.7
   ``irq`` register, D                 +343.9        +280.5        +308.2        +254.7
   FORCE flop, D                       -             +547.7        -             +547.7
   ==================================  ============  ============  ============  ============

The AHB and ``irq`` arcs of the 2.3 views against release 2.2's (``make
irq-test-arcs``) are given in the integration notes (Indore-VFE
integration notes, section 1). At SS the ``hwdata`` setup requirement
rises 65.8 ps, on ``hwdata[4:0]``'s clear of ``IRQ_STATUS`` into ``irq``
(section 2), the ``haddr`` one 8.7 ps, on ``haddr[3]``, ``hrdata``'s
clock-to-output 2.5 ps and ``irq``'s 1.0 ps; no hold requirement rises by
more than 2.0 ps. Power at TT is 55.3 and 62.0 mW at the two grades, as
release 2.2's, and the static IR drop 2.14% and 2.40%, equal to release
2.2's.


7 Picture
=========

The picture ``doc/layout_irq_test.png`` (``make irq-test-doc-picture``)
shows the whole block beside the changed area at 1.6 times, with the added
shapes by layer, the removed ones, the used spares and the dead gates.

8 Sign-off
==========

Run F13, ``make record`` on a clean checkout of commit 97a5e12 with an
empty HOME, rebuilt release 2.1's layout, release 2.2's and 2.3's ECOs on
it in turn and both derivatives, and signed off all eight configurations.
Both 2.3 configurations gave SIGNOFF PASS, with their record rows written
(``runs/signoff.csv``); the lines of the 1.066 GHz run are the following,
and ``runs/F13_signoff_excerpt.txt`` holds every configuration's.

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       18 of 18 items passed, 107 s
   PASS  slack        36 of 36 items passed, 134 s
   PASS  bench        16 of 16 items passed, 429 s
   PASS  equiv        6 of 6 items passed, 457 s
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  drc          3 of 3 items passed, 654 s
   PASS  rtl          7 of 7 items passed, 799 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       12 of 12 items passed, 561 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS indore_vfe_irq_test: 31 passed; not applicable: antenna, levels, record

``frozen`` held ports, pins, pin order, outline, placement, base layers and
the clock tree against release 2.2's final DEF, with the one exception of
``spare_3_1_flop0`` (its note: "clock_tree: frozen.except allows 1
changes"), and the layers M5 to M9 and V4 to V8. The goals gave 0 cells
added, removed, moved and resized and 36 nets rerouted. ``equiv`` and
``rtl`` paired the spare flop with ``irq_force_q`` by themselves. The
project's equivalence checker did not: without a name it ended
INCONCLUSIVE ("no relation between the registers was found",
``spare_3_1_flop0`` without partner), so ``flow/equiv_netlist.tcl`` gives
the flop its register's synthesis name in the equivalence copy
(``ECO_REGISTERS``), after which it proved the routed netlist EQUIVALENT.
The project's own checks on the 2.3 layout all passed in F13, the two
bands with the open items that ``flow/targets_open.tsv`` lists:

::

   open_targets: irq-test-clock-band on irq_test: 31 items, 2 listed open targets missed, no other failure
   open_targets: irq-test-hclk-band on irq_test: 10 items, 3 listed open targets missed, no other failure
   check: clk_core_slack_band                pass  24 figures, 0 outside the band
   check: endpoint_floor                     pass
   drc_windows.py: runs covering the changed windows: seed 9, seed 8


9 What failed or went unchecked
===============================

- The new flop arrives 0.4 to 0.5 ps after the other sinks of its leaf at
  every corner (section 3), an own target missed after three leaves.
- One of the 30 ``clk_core`` figures of ``make check-clock``, the FF offset
  of ``u_voxel_table.g_macro[1]``'s read clock pin, moves by 0.1 ps at both
  grades (section 6), an own target missed. No ``clk_core`` cell or wire
  changed; the extraction gives 1,138 nets another capacitance.
- The ``hwdata`` setup requirement of the SS view rises 65.8 ps and the
  worst ``haddr`` one 8.7 ps (section 6); both stay within the AHB input
  budget, and an SoC that replaces release 2.2 with 2.3 must time the new
  views.
- The computed shift of section 3 rests on the Liberty table of the leaf's
  driver and an estimated branch; the extraction was not run before the
  route.
- The first form of the table and its two leaf trials (E3b, E3c) are kept
  as ``eco/trials/irq_test_form1_leaf*.tsv``; forms 2 to 5 were not kept,
  and their findings rest on this record.
- The slack band and the setup floor of section 6 (``make
  irq-test-slack-band``, ``make irq-test-paths``) have no planted fault in
  sign-off; each was seen to fail by hand on a bad input (section 6).
- The path figures of section 2 come from ``report_checks`` runs outside
  make, which were not kept.
- The route stage of the ECO trims a tie net's wiring to a stub that can
  break the minimum-area rule (form 4); its own design-rule check caught
  it, and the stub rule of ``scripts/eco_route_def.py`` was not changed.
