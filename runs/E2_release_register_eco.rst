.. ===========================================================================
.. E2_release_register_eco.rst: RELEASE register ECO of release 2.2
.. ===========================================================================

=====================================
E2 RELEASE register ECO, release 2.2
=====================================

1 Cause and method
==================

Software cannot ask the block which release it is, although
``IRQ_STATUS.DROP`` exists only from release 1.2 on and the 1.2 GHz grade
from release 2.0 on. Release 2.2 adds the read-only ``RELEASE`` register at
0x020, which reads 0x0000_0202, as a metal-only change on release 2.1's
routed layout. It is the first change made on the spare cells of release
2.1, so it also tries the claim that a late fix needs only metal masks.

``make signoff`` rebuilds release 2.1's layout from the committed sources and
scripts and checks its GDS against ``handoff/2.1/MANIFEST`` (SHA-256
ef73ed87…, equal in run F10) before the ECO starts. The RTL change is
``eco/release_reg.patch`` on a copy of ``rtl/``, written so that synthesis
adds no register: word 8 joins the mapped words in the address phase, and
the data phase decodes a read of it from ``word_q``, ``active_q`` and
``write_q`` into bits 1 and 9 of the read data. The two syntheses are
compared register by register (``make eco-compare``). The comparison stops
at the first kind of point that differs, so it ran in rounds: the first
found ``hrdata[1]`` and ``hrdata[9]``, the second, with those cut,
``active_q`` and ``error_first_q``, and the third found no further
difference. The second comparison, with exactly the points of
``eco/release_reg.points`` cut, found the netlists equal, so no other point
changed.

The gate patch is written by hand in the spares' kinds
(``eco/release_reg.tsv``) and reuses decode nets of the base: the buffered
``haddr`` bits and their inverses, ``haddr[11:10] == 0``, the mapped-word OR
of the address decode, ``word_q[9:4] == 0``, ``word_q[1:0] == 0`` and the
flops' own outputs. In the address phase the decode of word 8 (seven gates)
joins the mapped-word OR in an AOI22 and an inverter, whose output takes the
place of the OR's net at the AND2 that loads ``active_q`` and
``error_first_q``. In the data phase four gates decode a read of word 8, and
a NAND2 for each bit replaces the last inverter of ``hrdata[1]`` and
``hrdata[9]`` ahead of its port buffer, so that no port net changes. The
buffer of ``spare_4_1`` drives the 11 um to the port buffer of ``hrdata[1]``.
An AOI22 or OAI22 with its inputs paired serves as a NOR2 or NAND2 where a
group has no more of those. ``flow/eco_spares.tcl`` applies the table to a
copy of the base's final database: it takes each used input off its tie
net, connects the pins and moves the three base pins. No cell is added,
removed, moved or resized, and no spare flop is used.

The routing stage (``flow/eco_route.tcl`` with ``scripts/eco_route_def.py``)
compares the patched connections with the base net by net, trims the
wiring that served a removed pin alone back to the nearest junction, and
routes only the new branches, on M2 to M4, in a scratch design read from
DEF in which every other net and the kept wiring of changed nets are
special wiring, which the router never moves. A branch reaches its net's
kept wiring through an extra pin drawn over it. The branches are spliced
into the patched DEF, which is read back as the stage's database, and the
base's ``final.tcl`` extracts and reports on it.

2 Spare cells and dead gates
============================

The spare cells of the patch are listed in the following table, written by
``scripts/check_spares.py --eco-report`` from the final DEF of run F10.

.. Written by scripts/check_spares.py from build/eco/flow/final/indore_vfe.final.def.

.. table:: Spare cells of the ECO

   ===================  =============  =====  ======================================  ================================================================================================================
   Spare                Group          Kind   Function                                Nets
   ===================  =============  =====  ======================================  ================================================================================================================
   ``spare_3_0_nor0``   ``spare_3_0``  NOR2   haddr[7:6] == 0                         ``A=net3409 B=net3410 Y=eco_release_haddr_7_6_zero``
   ``spare_3_0_nor1``   ``spare_3_0``  NOR2   haddr[9:8] == 0                         ``A=net3411 B=net3412 Y=eco_release_haddr_9_8_zero``
   ``spare_3_0_nand0``  ``spare_3_0``  NAND2  haddr[9:6] != 0                         ``A=eco_release_haddr_7_6_zero B=eco_release_haddr_9_8_zero Y=eco_release_haddr_9_6_set``
   ``spare_3_0_oai0``   ``spare_3_0``  OAI22  not (haddr[11:10] == 0 and haddr[5])    ``A1=_11378_ A2=_11378_ B1=net3408 B2=net3408 Y=eco_release_haddr_11_10_5_miss``
   ``spare_3_0_nand1``  ``spare_3_0``  NAND2  haddr[3:2] != 0                         ``A=_11382_ B=_11383_ Y=eco_release_haddr_3_2_set``
   ``spare_3_0_aoi0``   ``spare_3_0``  AOI22  haddr[4:2] == 0                         ``A1=eco_release_haddr_3_2_set A2=eco_release_haddr_3_2_set B1=net3407 B2=net3407 Y=eco_release_haddr_4_2_zero``
   ``spare_3_1_nor0``   ``spare_3_1``  NOR2   haddr[11:5] == word 8                   ``A=eco_release_haddr_9_6_set B=eco_release_haddr_11_10_5_miss Y=eco_release_haddr_11_5_match``
   ``spare_3_1_aoi0``   ``spare_3_1``  AOI22  not (word 8 or a mapped word)           ``A1=eco_release_haddr_11_5_match A2=eco_release_haddr_4_2_zero B1=_11396_ B2=_11396_ Y=eco_release_unmapped``
   ``spare_3_0_inv0``   ``spare_3_0``  INV    word 8 or a mapped word                 ``A=eco_release_unmapped Y=eco_release_mapped``
   ``spare_3_1_nor1``   ``spare_3_1``  NOR2   active\_q and not write\_q              ``A=_07506_ B=_10457_ Y=eco_release_active_read``
   ``spare_3_1_nand0``  ``spare_3_1``  NAND2  not (word\_q[9:4] == 0 and word\_q[3])  ``A=_09699_ B=net98 Y=eco_release_word_9_3_miss``
   ``spare_3_1_nand1``  ``spare_3_1``  NAND2  not (word\_q[2:0] == 0)                 ``A=_00222_ B=_08318_ Y=eco_release_word_2_0_miss``
   ``spare_4_1_nor0``   ``spare_4_1``  NOR2   word\_q == 8                            ``A=eco_release_word_9_3_miss B=eco_release_word_2_0_miss Y=eco_release_word_match``
   ``spare_4_1_nand0``  ``spare_4_1``  NAND2  no RELEASE read                         ``A=eco_release_word_match B=eco_release_active_read Y=eco_release_read_n``
   ``spare_4_1_nand1``  ``spare_4_1``  NAND2  hrdata[1] before its port buffer        ``A=_08949_ B=eco_release_read_n Y=eco_release_hrdata_1``
   ``spare_4_1_buf0``   ``spare_4_1``  BUF    drives hrdata[1] to its port buffer     ``A=eco_release_hrdata_1 Y=net3677``
   ``spare_4_0_nand0``  ``spare_4_0``  NAND2  hrdata[9] before its port buffer        ``A=_09178_ B=eco_release_read_n Y=net3697``
   ===================  =============  =====  ======================================  ================================================================================================================

The four groups keep the other cells of the following table as spares, with
their inputs on their ties. The other 65 groups are untouched. Of every
placed cell, fill included, 1,829 lie beyond 20 um of an untouched group,
the farthest 29.35 um from ``spare_6_1``; this reach is reported, not
required, once spares are used.

.. table:: Spare groups used by the ECO

   =============  ====  ====================================  ===================================================
   Group          Used  Cells used                            Cells left
   =============  ====  ====================================  ===================================================
   ``spare_3_0``  7     aoi0 inv0 nand0 nand1 nor0 nor1 oai0  buf0 flop0 inv1 xor0
   ``spare_3_1``  5     aoi0 nand0 nand1 nor0 nor1            buf0 flop0 inv0 inv1 oai0 xor0
   ``spare_4_0``  1     nand0                                 aoi0 buf0 flop0 inv0 inv1 nand1 nor0 nor1 oai0 xor0
   ``spare_4_1``  4     buf0 nand0 nand1 nor0                 aoi0 flop0 inv0 inv1 nor1 oai0 xor0
   =============  ====  ====================================  ===================================================

Two base gates are left dead in place, their inputs on their nets and their
outputs open: ``_42248_`` (INVx1 at 81.65, 23.22 um), the last inverter of
``hrdata[1]``, and ``rebuffer3318`` (INVx1 at 71.39, 12.15 um), the last
inverter of ``hrdata[9]``. The AND2 ``_44854_`` moves its B pin from the
mapped-word net ``_11396_`` to ``eco_release_mapped``.

3 Rerouted nets
===============

42 nets changed their wiring, which is exactly the set of nets that the
patch touches and sign-off's ``nets_rerouted`` figure: 15 new nets, 17 that
gained loads, 3 that were trimmed and grew (the two ``hrdata`` nets, whose
driver moved, and ``_11396_``) and 7 tie nets that lost loads. The branches
add 353.0 um of wire and the trims remove 11.6 um. ``net3677``, ``net3697``
and ``_11396_`` keep their M5 and M6 trunks, so their trims stop at a V4
via, and the new branch joins the trunk there. The nets are listed in the
following table, written from the routing stage's ``nets.tsv`` (layers of
the net's new and removed wiring).

.. table:: Nets of the ECO

   ==================================  =============  ====================  ========  ==========
   Net                                 Change         Layers                Added um  Removed um
   ==================================  =============  ====================  ========  ==========
   ``_00222_``                         grown          M1 V1 M2 V2 M3 V3 M4  5.814     0.000
   ``_07506_``                         grown          M1 V1 M2 V2 M3 V3 M4  2.619     0.000
   ``_08318_``                         grown          M1 V1 M2 V2 M3 V3 M4  4.662     0.000
   ``_08949_``                         grown          M1 V1 M2 V2 M3 V3 M4  3.411     0.000
   ``_09178_``                         grown          M1 V1 M2 V2 M3        3.600     0.000
   ``_09699_``                         grown          M1 V1 M2 V2 M3        7.686     0.000
   ``_10457_``                         grown          M1 V1 M2 V2 M3 V3 M4  6.447     0.000
   ``_11378_``                         grown          M1 V1 M2 V2 M3 V3 M4  25.776    0.000
   ``_11382_``                         grown          M1 V1 M2 V2 M3 V3 M4  26.874    0.000
   ``_11383_``                         grown          M1 V1 M2 V2 M3 V3 M4  26.838    0.000
   ``_11396_``                         trimmed+grown  M1 V1 M2 V2 M3 V3 M4  22.212    0.054
   ``eco_release_active_read``         new            M1 V1 M2 V2 M3 V3 M4  15.822    0.000
   ``eco_release_haddr_11_10_5_miss``  new            M1 V1 M2 V2 M3 V3 M4  17.280    0.000
   ``eco_release_haddr_11_5_match``    new            M1 V1 M2              0.432     0.000
   ``eco_release_haddr_3_2_set``       new            M1 V1 M2              0.756     0.000
   ``eco_release_haddr_4_2_zero``      new            M1 V1 M2 V2 M3 V3 M4  16.236    0.000
   ``eco_release_haddr_7_6_zero``      new            M1 V1 M2              0.594     0.000
   ``eco_release_haddr_9_6_set``       new            M1 V1 M2 V2 M3 V3 M4  17.100    0.000
   ``eco_release_haddr_9_8_zero``      new            M1 V1 M2              0.702     0.000
   ``eco_release_hrdata_1``            new            M1 V1 M2              1.944     0.000
   ``eco_release_mapped``              new            M1 V1 M2 V2 M3 V3 M4  4.680     0.000
   ``eco_release_read_n``              new            M1 V1 M2 V2 M3 V3 M4  16.524    0.000
   ``eco_release_unmapped``            new            M1 V1 M2 V2 M3 V3 M4  18.162    0.000
   ``eco_release_word_2_0_miss``       new            M1 V1 M2 V2 M3 V3 M4  16.836    0.000
   ``eco_release_word_9_3_miss``       new            M1 V1 M2 V2 M3 V3 M4  18.312    0.000
   ``eco_release_word_match``          new            M1 V1 M2              0.594     0.000
   ``net3407``                         grown          M1 V1 M2 V2 M3 V3 M4  12.321    0.000
   ``net3408``                         grown          M1 V1 M2 V2 M3 V3 M4  13.014    0.000
   ``net3409``                         grown          M1 V1 M2 V2 M3 V3 M4  6.813     0.000
   ``net3410``                         grown          M1 V1 M2 V2 M3 V3 M4  6.372     0.000
   ``net3411``                         grown          M1 V1 M2 V2 M3 V3 M4  7.587     0.000
   ``net3412``                         grown          M1 V1 M2 V2 M3 V3 M4  3.624     0.000
   ``net3677``                         trimmed+grown  M1 V1 M2 V2 M3 V3 M4  10.926    1.059
   ``net3697``                         trimmed+grown  M1 V1 M2 V2 M3 V3 M4  4.917     8.157
   ``net98``                           grown          M1 V1 M2 V2 M3 V3 M4  5.472     0.000
   ``spare_3_0_low0``                  trimmed        M1 V1 M2              0.000     0.972
   ``spare_3_0_low1``                  trimmed        M1 V1 M2              0.000     0.000
   ``spare_3_1_low0``                  trimmed        M1 V1 M2 V2 M3        0.000     1.116
   ``spare_3_1_low1``                  trimmed        M1 V1 M2 V2 M3        0.000     0.126
   ``spare_4_0_low0``                  trimmed        M1 V1 M2              0.000     0.000
   ``spare_4_1_low0``                  trimmed        M1 V1 M2              0.000     0.108
   ``spare_4_1_low2``                  trimmed        M1 V1 M2 V2 M3        0.000     0.054
   ==================================  =============  ====================  ========  ==========

The routing stage's own checks passed: 0 markers of the router's checker
and 0 faults of the wiring trace, cells, pins, blockages, vias, rules and
supply wiring equal to the base's, connections equal to the patch, every
one of 882 kept elements of the changed nets in place, 101,164 base
elements on M5 to M9 and V4 to V8 unchanged, and every new wire on M2 to
M4. The router's scratch route left 4 markers, each a branch against its
own net's kept wiring, which is one net in the result.

4 Masks and DRC windows
=======================

``make eco-check-masks`` compares every layer of the 2.2 GDS with 2.1's by
XOR. The changed masks are M1, M2, M3, M4, V1, V2 and V3, and every other
layer, the device layers, M5 to M9 and V4 to V8 among them, is equal. The
changed shapes are listed in the following table.

.. table:: Changed masks

   =====  ==============  ================
   Mask   Shapes added    Shapes removed
   =====  ==============  ================
   M1     49              34
   M2     87              16
   M3     132             5
   M4     74              2
   V1     49              34
   V2     129             8
   V3     136             3
   =====  ==============  ================

Sign-off's DRC checks 50 of the die's 247 windows of about 10 um, drawn by
the design's name and the seed, with windows of many wires more likely.
Eight windows hold a changed shape. The sign-off runs (seed 0) drew five of
them, so ``make signoff`` runs the DRC again with seeds 2 and 3, which
``make eco-drc-windows`` checks against the changed windows, as the
following table lists. Every run passed with 0 violations.

.. table:: Changed windows and the DRC runs that drew them

   ======  ================  ================  ====================  ======  ======  ======
   Window  x um              y um              Masks                 Seed 0  Seed 2  Seed 3
   ======  ================  ================  ====================  ======  ======  ======
   5,0     49.57 to 59.48    0.00 to 9.80      M2 to M4, V2, V3      yes     no      no
   5,1     49.57 to 59.48    9.80 to 19.61     M1 to M4, V1 to V3    yes     yes     no
   5,2     49.57 to 59.48    19.61 to 29.41    M1 to M4, V1 to V3    yes     no      yes
   5,3     49.57 to 59.48    29.41 to 39.21    M2 to M4, V2, V3      no      yes     yes
   6,2     59.48 to 69.39    19.61 to 29.41    M2 to M4, V2, V3      no      yes     no
   7,1     69.39 to 79.31    9.80 to 19.61     M1 to M4, V1 to V3    yes     no      yes
   7,2     69.39 to 79.31    19.61 to 29.41    M1 to M4, V1 to V3    no      no      yes
   8,2     79.31 to 89.22    19.61 to 29.41    M1 to M4, V1 to V3    yes     yes     yes
   ======  ================  ================  ====================  ======  ======  ======

Seeds 4 and 5, tried before, drew 2 and 5 of the eight windows and also
passed.

5 Release 2.1 against release 2.2
=================================

Release 2.1's figures are run F9's, whose layout run F10 rebuilt GDS for
GDS, and release 2.2's are run F10's. Slacks, power and IR drop are sign-off's, the clock
figures ``make check-clock``'s and the per-clock slacks
``scripts/clock_slack.py``'s on the sign-off runs. The figures are compared
in the following table.

.. table:: Release 2.1 against release 2.2

   ==================================  ===========  ===========  ===========  ===========
   Figure                              2.1, 938 ps  2.2, 938 ps  2.1, 833 ps  2.2, 833 ps
   ==================================  ===========  ===========  ===========  ===========
   placed cells                        42,414       42,414       42,414       42,414
   cell area                           6,479.6 um2  6,479.6 um2  6,479.6 um2  6,479.6 um2
   cells added, removed, moved,        none         0, 0, 0, 0   none         0, 0, 0, 0
   resized
   ``clk_core`` setup, func SS         +124.3 ps    +124.3 ps    +19.3 ps     +19.3 ps
   ``clk_core`` setup, func TT         +237.3 ps    +237.4 ps    +179.3 ps    +179.4 ps
   ``clk_core`` setup, func FF         +298.2 ps    +298.2 ps    +240.2 ps    +240.2 ps
   ``clk_core`` setup, shift SS        +653.7 ps    +653.7 ps    +548.7 ps    +548.7 ps
   ``clk_core`` hold, both modes, SS   +30.9 ps     +30.9 ps     +30.9 ps     +30.9 ps
   ``clk_core`` hold, both modes, TT   +20.5 ps     +20.5 ps     +20.5 ps     +20.5 ps
   ``clk_core`` hold, both modes, FF   +11.9 ps     +11.9 ps     +11.9 ps     +11.9 ps
   ``hclk`` setup, func SS             +132.9 ps    +134.5 ps    +54.2 ps     +55.8 ps
   ``hclk`` hold, SS                   +49.8 ps     +48.8 ps     +49.8 ps     +48.8 ps
   ``hrdata[1]`` setup, func SS        +318.5 ps    +287.7 ps    +318.5 ps    +287.7 ps
   ``hrdata[9]`` setup, func SS        +262.8 ps    +259.5 ps    +262.8 ps    +259.5 ps
   ``clk_core`` insertion, SS          277.1 ps     277.1 ps     277.1 ps     277.1 ps
   ``clk_core`` register skew, SS      11.3 ps      11.3 ps      11.3 ps      11.3 ps
   power at TT                         55.27 mW     55.27 mW     62.00 mW     62.00 mW
   static IR drop, VDD                 2.14%        2.14%        2.40%        2.40%
   wire length                         300,037 um   300,378 um   300,037 um   300,378 um
   vias                                429,516      429,785      429,516      429,785
   ==================================  ===========  ===========  ===========  ===========

Every ``clk_core`` slack of every mode and corner lies within 0.2 ps of
2.1's at both grades (``make eco-slack-band``, 3 ps), and every insertion,
skew and memory-pin figure of ``make check-clock`` at both grades is equal
(``make eco-clock-band``, 1 ps). The patch lengthens the read of
``hrdata[1]`` by 30.8 ps and of ``hrdata[9]`` by 3.3 ps, which keep +287.7
and +259.5 ps against the +50 ps floor (``make eco-read-path``). The
``hclk`` worst setup and hold move by 1.6 and 1.0 ps, other paths of the
read logic whose loads grew. Sign-off's own slack figures are the block's
worst (``clk_core``) and are held only at 0.

The hand-off Liberty views show the change at the ports. At SS the setup
requirement of ``haddr[11:2]`` rises by up to 163.1 ps (the worst AHB
input from 701.9 to 775.4 ps; 111.3 ps more at TT, 80.8 ps at FF), through
the word-8 decode of spare gates ahead of ``active_q`` and
``error_first_q``. The clock-to-output tables of ``hrdata`` change by up to
22.7 ps on bits 1 and 9 and up to 16.2 ps on the other bits, and those of
``hreadyout`` by up to 11.5 ps. These figures compare the tables of
``handoff/2.1`` and ``handoff/2.2`` value by value, whose load indices may
differ, so they bound the change rather than measure one path.

6 Sign-off
==========

Run F10 is ``make record`` on a clean checkout of commit 43c2675. It gave
SIGNOFF PASS with ``signoff/indore_vfe_eco.toml`` (31 checks; ``[frozen]``
17 of 17 with ports, pins, pin order, outline, placement, base layers and
clock tree kept and M5 to M9 and V4 to V8 held; goals 11 of 11 with
``nets_rerouted`` 42; planted faults 6 of 6) and with
``signoff/indore_vfe_1200_eco.toml`` (30 checks), and every project check
passed. ``runs/F10_signoff_excerpt.txt`` holds the report lines.

7 Picture
=========

``doc/layout_eco.png`` (``make eco-doc-picture``, from run F10's layouts)
shows the whole block beside the changed area: release 2.1's M2 to M4
wiring dim, the shapes that release 2.2 adds by layer and those it removes
in red, the 17 spare cells framed green and the two dead gates orange.

8 Failed or unchecked
=====================

- The spare flop's hook-up (CK to a leaf, the ``[frozen]`` clock-tree
  exception) is still untried, since the patch uses no flop (K3).
- The 40 hand-made mutants of the new logic ran in a one-off script outside
  the project's targets (``doc/verification.rst`` section 6.2); sign-off's
  draw in the ECO configuration changed none of the new lines.
- The reach of untouched groups is reported only: 1,829 placed cells, fill
  included, lie beyond 20 um of an untouched group.
- The DRC seeds that cover the changed windows were found by trying seeds
  2 to 5; a later change with other windows needs its own seeds.
- No antenna check applies (the kit has none), and power and IR drop stay
  estimates, as in release 2.1.
