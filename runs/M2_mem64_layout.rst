.. ===========================================================================
.. M2_mem64_layout.rst: layout of the memory derivative
.. ===========================================================================

=====================================
M2 Layout of the memory derivative
=====================================

1 Runs
======

``make LAYOUT=mem64 THREADS=8 final`` at commit 50cd55c built the memory
derivative in the arrangement that record M1 chose, the halves of each
bank 7.68 um apart. Its final DEF, netlist and SPEF are byte for byte those
of the gap arrangement's build of run M1 on 4 threads. The clock trials of
section 2 (M2a to M2d) were built with ``make LAYOUT=mem64_<name>
THREADS=4 final`` on the mirrored arrangement, from the settings files of
the following table. They were committed in ``flow/`` under their former
names and later moved to ``flow/trials/`` with their settings unchanged.
``make LAYOUT=mem64`` then ran ``check-clock``, ``check-clock-1066``,
``check-hold-buffers``, ``check-slvt``, ``check-spares`` and the other
checks of section 8 on the final layout. Run F12 (``make record`` on a
clean checkout) rebuilt the same layout, view for view, and signed it off
at both grades; its figures are those of section 7.

.. table:: Settings files of the clock trials

   =====  =================================================================================  ===============================
   Trial  Settings file                                                                      Former file
   =====  =================================================================================  ===============================
   M2a    ``flow/trials/layout_mem64_mirrored_clock_by_bank.tcl``                            ``flow/layout_mem64_r10.tcl``
   M2b    ``flow/trials/layout_mem64_mirrored_clock_by_bank_builder_clusters.tcl``           ``flow/layout_mem64_r10d.tcl``
   M2c    ``flow/trials/layout_mem64_mirrored_clock_by_bank_balanced.tcl``                   ``flow/layout_mem64_r10b.tcl``
   M2d    ``flow/trials/layout_mem64_mirrored_clock_by_bank_builder_clusters_balanced.tcl``  ``flow/layout_mem64_r10db.tcl``
   =====  =================================================================================  ===============================

2 Clock tree
============

The memory branch reaches twelve clock pins: the eight halves, and
``rclk`` and ``wclk`` of each voxel table. Pins within 20 um of each other
(``memory_clock_reach``) share the end of a chain. In the chosen
arrangement the halves' clock pins lie 42 um apart in each bank, and the
branch has six ends: one a table, and one for each pair of halves that
face each other across a bank channel. Every end met the aim at SS within
1.4 ps.

In the mirrored arrangement of record M1 the clock pins of a bank's two
halves lie together, and with the same reach each bank channel's four
halves shared one end. Two ends then missed the aim by 46.0 and 27.5 ps
at SS with the largest repeaters and 5.9 ps over the slew limit, and the
routed banks 2 and 3 were clocked 14.5 ps after the register mean at TT.
Trials on that arrangement, listed in the following table, made the ends
by bank (reach 10 um), which met the window at every memory pin, and tried
the register skew.

.. table:: Clock trials on the mirrored arrangement

   ======  =========================================  ============  ========  ===================
   Trial   Change                                     Skew SS, ps   Memory    Hold buffers
                                                                    pins      (memory, scan,
                                                                              functional)
   ======  =========================================  ============  ========  ===================
   M1      reach 20 um, leaf span 20 um               17.3          miss      not counted
   M2a     reach 10 um                                17.9          meet      146, 48, 136
   M2b     reach 10 um, the builder's own clusters    17.1          meet      207, 53, 161
   M2c     M2a with levels balanced below the gates   17.9          meet      as M2a
   M2d     M2b with levels balanced below the gates   17.1          meet      as M2b
   ======  =========================================  ============  ========  ===================

The tree builder's option to balance levels below clock gates
(``cts_balance_levels``) left both trees unchanged, netlist for netlist.
In M2a the earliest registers, at 238.4 ps at SS, are the shadow weights
of feature channel 10 behind their clock gate near the south edge, and the
latest, at 256.3 ps, the shadow weights and biases of channel 1 behind
theirs, each group on its own gated leaves. No trial on the mirrored
arrangement met the skew or the memory-input target, and the arrangement
was set aside (record M1 section 5).

The chosen layout's tree is given in the following table, from ``make
LAYOUT=mem64 check-clock``. Memory pins are given from the register mean,
negative being earlier.

.. table:: Clock tree of the memory derivative

   ==============================  ==============  ==============  ==============
   Figure                          SS              TT              FF
   ==============================  ==============  ==============  ==============
   ``clk_core`` insertion, ps      275.9           209.6           172.7
   register skew, ps               11.7            9.9             13.5
   bank halves' clock pins, ps     -30.5 to -35.7  -21.7 to -30.5  -16.9 to -27.7
   voxel tables' clocks, ps        -30.6 to -31.5  -24.9 to -27.7  -21.9 to -25.6
   ``hclk`` insertion, ps          199.1           147.9           118.5
   ==============================  ==============  ==============  ==============

Every own target of the tree is met: insertion at most 300 ps and skew at
most 12 ps at SS, memory pins 30 +-10 ps early at SS, 0 to 40 ps at TT and
at least 15 ps at FF. The skew meets its target by 0.3 ps, and the high
halves of banks 2 and 3 lead the registers at FF by 16.9 and 18.1 ps.
``check-clock-1066`` gives the same figures with the constraints of the
slower grade.

3 Setup repair by stage
=======================

Every setup repair is limited to the paths that fail at its stage
(``repair_scope`` ``failing``). Each stage wrote the figures of its two
passes to ``repair_setup.tsv``, as listed in the following table. Scope is
the count of cells on failing paths, and held the count of cells under
dont_touch for the pass.

.. table:: Setup repair by stage, memory derivative

   ================  ====  =========  ======  ======  =======  =======  =====  =======  =============  ===============
   Stage             Pass  Endpoints  Scope   Held    Resized  Swapped  Added  Removed  SLVT           Worst slack ps
   ================  ====  =========  ======  ======  =======  =======  =====  =======  =============  ===============
   ``repair``        size  195        10,711  30,681  598      0        1,404  491      9.03 to 9.17%  -127.4 to +12.3
   ``repair``        vt    0          5,710   36,595  0        0        0      0        9.17 to 9.17%  +12.3 to +12.3
   ``cts``           size  118        2,294   40,937  282      0        476    112      9.17 to 9.14%  -35.1 to +13.4
   ``cts``           vt    0          0       43,595  0        0        0      0        9.14 to 9.14%  +13.4 to +13.4
   ``scan_order``    size  110        1,419   42,104  140      0        55     11       9.16 to 9.15%  -23.4 to +7.1
   ``scan_order``    vt    2          70      43,497  10       13       2      0        9.15 to 9.17%  +7.1 to +13.1
   ``global_route``  size  0          0       43,681  0        0        0      0        9.00 to 9.00%  +13.4 to +13.4
   ``global_route``  vt    0          0       43,681  0        0        0      0        9.00 to 9.00%  +13.4 to +13.4
   ``detail_route``  size  0          0       43,803  0        0        0      0        8.96 to 8.96%  +13.4 to +13.4
   ``detail_route``  vt    0          0       43,803  0        0        0      0        8.96 to 8.96%  +13.4 to +13.4
   ================  ====  =========  ======  ======  =======  =======  =====  =======  =============  ===============

Endpoints are those under the 10 ps setup margin when the pass starts. The
electrical repair after the chains were ordered (``scan_link_repair``)
found 2 slew violations, resized 2 cells and added 5 buffers. No endpoint
was short from global routing on. The final netlist holds 3,926 SLVT cells
of 43,813 (9.0%), under the derivative's limit of 10% (``make
LAYOUT=mem64 check-slvt``).

4 Hold buffers
==============

``make LAYOUT=mem64 check-hold-buffers`` counted the final layout's hold
buffers by class at FF, as listed in the following table with the own
targets and release 2.2's figures.

.. table:: Hold buffers by class, memory derivative

   =============  ===========  ===  =====
   Class          Target       2.2  mem64
   =============  ===========  ===  =====
   memory inputs  at most 96   2    86
   scan links     at most 101  40   54
   functional     at most 200  191  132
   total                       233  272
   =============  ===========  ===  =====

Of the functional buffers, 131 sit on paths from a port and 1 on a path
from a register, and 33 buffers reach endpoints of more than one class.
The memory-input buffers rise from 2 to 86 against release 2.2, where the
memory clock pins led the registers at FF by 19.2 to 25.0 ps, against 16.9
to 27.7 ps here.

4.1 Memory-input buffers traced
-------------------------------

The memory-input buffers were traced on the final layout of ``make
LAYOUT=mem64`` (the layout of runs F12 and V11, routed netlist SHA-256
a91d985c…) and on release 2.2's ECO layout (``build/eco/flow``), at FF,
with four make targets:

- ``make LAYOUT=mem64 memory-hold HOLD_SIGNOFF=<V11's mem64 sign-off
  folder>`` (``scripts/memory_hold.tcl``, record N7's tables) found every
  one of the 86 buffers on the sum write, ``u_accumulate.sum_q`` through
  one inverter to the halves' ``wd_in`` pins: 84 chains, 35 of them under
  the 10 ps repair target without their buffers at FF and 4 under 0 ps
  (worst -1.9 ps at ``g_bank[0]``'s low half, ``wd_in[58]``); at SS every
  chain holds +54.1 ps or more without them. Release 2.2's two buffers are
  on the same path.
- ``make memory-hold-cones`` (record A2 section 10.6) gave the pins each
  buffer reaches and the launch of each bank's write registers after the
  bank's clock, in the following tables.
- ``make hold-buffer-stages`` (``scripts/stage_instances.tcl`` on the
  databases of the clock-tree, scan-order, global-route and detailed-route
  stages) found the stage that added each: 0, 60, 23 and 3.
- ``make hold-paths`` (``scripts/hold_paths.tcl``) reported the worst hold
  path into single pins of both layouts.

.. table:: Memory-input hold buffers by the pins they reach, at FF

   =============================  ===  =====
   Pins reached                   2.2  mem64
   =============================  ===  =====
   ``wd_in`` of bank 0 low only   -    17
   ``wd_in`` of bank 1 low only   -    16
   ``wd_in`` of bank 2 high only  -    2
   ``wd_in`` of bank 2 low only   -    2
   ``wd_in`` of bank 3 high only  -    1
   ``wd_in`` of bank 3 low only   -    2
   ``wd_in`` of two bank halves   -    18
   ``wd_in`` of four bank halves  -    28
   ``wd_in`` of four banks        2    -
   total                          2    86
   =============================  ===  =====

.. table:: Launch of the bank write registers after the bank clock at FF

   ==========  ==========================  ==========================
   Bank        2.2, least and mean         mem64, low and high half,
                                           least and mean
   ==========  ==========================  ==========================
   0           21.3, 24.2 ps               16.9, 19.3; 24.8, 27.3 ps
   1           22.0, 25.0 ps               17.9, 20.2; 25.6, 28.1 ps
   2           16.2, 19.2 ps               17.7, 20.1; 14.9, 17.4 ps
   3           16.9, 19.9 ps               18.5, 20.8; 16.1, 18.6 ps
   ==========  ==========================  ==========================

In release 2.2 the write registers of every bank launch on average at the
register mean. In the derivative, the 128 registers that write the low
halves (``sum_q[63:0]``) launch 5.2 ps before it on average and those of
the high halves 0.4 ps after it. The paths of one bit show the rest, at
FF:

.. table:: Worst hold path into one ``wd_in`` pin at FF, ps

   ========================================  ======  ========  =====  ========  =====
   Pin                                       Launch  Clock to  Data   Required  Slack
                                                     output
   ========================================  ======  ========  =====  ========  =====
   2.2, bank 0 ``wd_in[109]``                145.7   45.8      40.8   189.3     +43.0
   mem64, bank 0 high ``wd_in[45]`` (the     145.4   44.8      26.9   186.9     +30.2
   same bit)
   2.2, bank 0 ``wd_in[45]``                 142.7   46.6      34.4   189.3     +34.3
   mem64, bank 0 low ``wd_in[45]``, through  138.2   38.5      65.5   189.6     +52.6
   ``hold9160`` and ``hold9050``
   ========================================  ======  ========  =====  ========  =====

On the same bit the path to the high half is 13.9 ps shorter than to 2.2's
bank: the inverter that drives the bit's four pins sees 26.6 fF against
29.8 fF, and the wire from it to the pin takes 2.2 ps against 15.9 ps.
The low halves add the earlier launch. Their paths came under the 10 ps repair target at the
scan-order stage, with wires estimated from the placement, which added 60
of the 86 buffers; with extracted wires, 49 of the 84 chains would hold
10 ps or more without their buffers. Why the tree puts the low halves'
write registers on earlier leaves was not traced.

5 Spare cells
=============

The spare stage placed 74 groups (1,036 cells, 92.8 um2, 0.41% of the
core). Besides the open grid and the corridors between the banks, the rows
between the halves took groups, and two more groups went to free sites
that lay beyond 18 um of a group, the farthest at first 30.39 um away at
the east edge of those rows. ``make LAYOUT=mem64 check-spares`` on the
final DEF found every group complete and every one of its 101,185 cells
within 20 um of one; the farthest, ``_47570_`` at (152.82, 78.17) um, lies
16.50 um from ``spare_14_5``.

6 AHB port arcs
===============

The AHB arcs of the derivative's SS Liberty view are compared with release
2.2's in the following table (``make LAYOUT=mem64 ahb-arcs``). Each value
is the worst entry of the arc's tables, over every pin of the port and
every slew and load index, so a difference bounds the change and does not
measure one path.

.. table:: AHB port arcs at SS, release 2.2 against the memory derivative

   =========  ===============  ========  ==========  ===============
   Port       Arc              2.2 (ps)  mem64 (ps)  Difference (ps)
   =========  ===============  ========  ==========  ===============
   hsel       setup            338.0     266.7       -71.3
   hsel       hold             104.6     100.2       -4.4
   htrans     setup            339.1     267.4       -71.7
   htrans     hold             101.7     98.5        -3.2
   hwrite     setup            298.0     229.4       -68.6
   hwrite     hold             101.4     106.8       +5.4
   hsize      setup            461.9     422.5       -39.5
   hsize      hold             36.9      32.2        -4.7
   haddr      setup            876.8     635.9       -240.9
   haddr      hold             100.8     120.4       +19.6
   hwdata     setup            761.8     748.4       -13.5
   hwdata     hold             108.7     132.4       +23.7
   hready     setup            483.0     332.6       -150.3
   hready     hold             82.9      100.8       +17.9
   hrdata     clock to output  1363.5    1224.1      -139.5
   hreadyout  clock to output  1154.8    997.5       -157.3
   hresp      clock to output  712.4     565.0       -147.4
   irq        clock to output  727.0     757.4       +30.4
   =========  ===============  ========  ==========  ===============

The worst hold requirements of ``haddr``, ``hwdata``, ``hready`` and
``hwrite`` rise by 5.4 to 23.7 ps, and ``irq``'s clock-to-output by
30.4 ps. An SoC that moves from release 2.2 to the derivative must time the
AHB ports again with the derivative's views.

7 Sign-off figures against release 2.2
======================================

Run F12 signed off the derivative with ``signoff/indore_vfe_mem64.toml``
and ``signoff/indore_vfe_1200_mem64.toml``, and release 2.2 beside it. The
figures of both are set side by side in the following table. Setup and
hold are the worst of each mode and corner, and the clock arrivals the
latest register's.

.. Written by scripts/layout_table.py (make LAYOUT=mem64 layout-table) from the report.json of run F12 (full_eco, full_1200_eco, full_mem64, full_1200_mem64), with the final netlists of both layouts.

.. table:: Sign-off figures, release 2.2 against the memory derivative, run F12

   ========================  ====================  ====================  ====================  ====================
   Figure                    2.2, 938 ps           2.2, 833 ps           mem64, 938 ps         mem64, 833 ps
   ========================  ====================  ====================  ====================  ====================
   sign-off verdict          PASS                  PASS                  PASS                  PASS
   die                       188.352 x 127.440 um  188.352 x 127.440 um  188.352 x 127.440 um  188.352 x 127.440 um
   placed cells              42,414                42,414                43,803                43,803
   cell area                 6,479.6 um2           6,479.6 um2           6,647.8 um2           6,647.8 um2
   SLVT share                13.5%                 13.5%                 9.0%                  9.0%
   setup, func, SS           +124.3 ps             +19.3 ps              +114.7 ps             +21.7 ps
   setup, func, TT           +237.4 ps             +179.4 ps             +235.5 ps             +171.7 ps
   setup, func, FF           +298.2 ps             +240.2 ps             +300.4 ps             +242.0 ps
   setup, shift, SS          +413.2 ps             +308.2 ps             +519.5 ps             +414.5 ps
   setup, shift, TT          +588.3 ps             +483.3 ps             +657.3 ps             +552.3 ps
   setup, shift, FF          +688.1 ps             +583.1 ps             +735.9 ps             +630.9 ps
   hold, func, SS            +30.9 ps              +30.9 ps              +31.3 ps              +31.3 ps
   hold, func, TT            +20.5 ps              +20.5 ps              +18.0 ps              +18.0 ps
   hold, func, FF            +11.9 ps              +11.9 ps              +12.2 ps              +12.2 ps
   hold, shift, SS           +30.9 ps              +30.9 ps              +31.3 ps              +31.3 ps
   hold, shift, TT           +20.5 ps              +20.5 ps              +18.0 ps              +18.0 ps
   hold, shift, FF           +11.9 ps              +11.9 ps              +12.2 ps              +12.2 ps
   ``clk_core`` arrival, SS  255.3 ps              255.3 ps              253.1 ps              253.1 ps
   ``clk_core`` arrival, TT  194.5 ps              194.5 ps              193.9 ps              193.9 ps
   ``clk_core`` arrival, FF  160.3 ps              160.3 ps              160.6 ps              160.6 ps
   ``hclk`` arrival, SS      157.9 ps              157.9 ps              179.5 ps              179.5 ps
   ``hclk`` arrival, TT      117.5 ps              117.5 ps              133.7 ps              133.7 ps
   ``hclk`` arrival, FF      94.5 ps               94.5 ps               107.3 ps              107.3 ps
   power at TT               55.27 mW              62.00 mW              67.63 mW              75.84 mW
   static IR drop, VDD       2.14%                 2.40%                 2.14%                 2.40%
   wire length               300,378 um            300,378 um            304,862 um            304,862 um
   vias                      429,785               429,785               439,393               439,393
   ========================  ====================  ====================  ====================  ====================

The derivative places 1,389 more cells than release 2.2, 70 of them spare
cells of five more groups and the rest mostly from the scoped repair and
the hold buffers at the memory inputs, and its SLVT share is 9.0% against
13.5%. Setup at SS is 9.6 ps lower at 1.066 GHz and 2.4 ps higher at
1.2 GHz. The four extra memory clock pins and the halves' own clock energy
raise the power at TT by 12.4 and 13.8 mW, in line with the plan's
estimate of 11.5 and 12.9 mW, while the worst IR drop stays at release
2.2's figure, at a voxel table's node (record M1 section 4). Power and IR
drop are estimates on the memories' typical views and the locked macro
powers.

8 Checks of the layout
======================

Every check of the derivative's layout passed on the final layout, as
``make signoff-mem64`` and ``make signoff`` run them: ``check-clock`` and
``check-clock-1066`` (section 2), ``check-hold-buffers`` (section 4),
``check-slvt`` (9.0%), ``check-fanout`` (at most 22 sinks, at
``u_matrix.g_column[3].column_shift_q[3]``), ``check-utilization``
(54.90% at the start of placement), ``check-floorplan`` and
``check-chains`` (eight chains of 938 to 948 flops, 74 spare flops apart),
``check-spares`` (section 5), ``gds-repeat``, ``check-lef`` (the abstract
against release 1.2's), ``check-handoff``, ``mem64-equiv`` (the routed
netlist, spares dropped, equal to the derivative's RTL), ``mem64-scan-shift``,
``mem64-sim-reset-x``, the model's own test and its broken copy,
``check-bank-copy`` and ``check-constraints-mem64``. The 19 planted faults
of ``signoff/indore_vfe_mem64.toml`` each failed their check.

9 Failed or unchecked
=====================

- The skew target holds by 0.3 ps, and the cause of the difference between
  the arrangements was not traced (record M1 section 6).
- The memory-input hold buffers rise from 2 in release 2.2 to 86, under
  the target. Section 4.1 traces them to shorter write nets at the halves'
  pins and an earlier launch of the low halves' write registers; why the
  tree puts those registers on earlier leaves was not traced.
- The AHB hold requirements of the derivative's views rise by up to
  23.7 ps against release 2.2's (section 6).
- Sign-off's ``rtl`` check proved 167 of 174 outputs and 6,984 of 7,564
  registers' next states, and left the other 587 points to 64 random runs
  of 20,000 cycles; ``make mem64-equiv`` proves the routed netlist in full.
- The trials M2a to M2d were judged on ``check-clock`` and
  ``check-hold-buffers`` only, not signed off.
