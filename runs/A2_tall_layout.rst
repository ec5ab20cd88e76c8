.. ===========================================================================
.. A2_tall_layout.rst: layout of the tall derivative, tall 1.0
.. ===========================================================================

===============================================
A2 Layout of the tall derivative, tall 1.0
===============================================

1 Runs
======

Run A2 is ``make LAYOUT=tall`` from synthesis to the final layout in
``build/tall``, on 7 threads, with the flow of commit 59ed9f6 and the
stack arrangement chosen in run A1 (``A1_tall_arrangements.rst``). The
same flow on 6 threads in ``build/tall2`` gave a final DEF, netlist,
database and GDS with the same SHA-256 (GDS 314a545b…). The flow closes at
the 1.2 GHz grade, so the stage figures of sections 3 to 5 are at 833 ps.
Run A3 is the sign-off of A2's layout at both grades (section 7).

A2's layout missed two of its own targets, the register skew at SS and the
functional hold buffers. Trials A4a to A4h changed the clock tree and the
hold cells (section 10), and from commit 38f4f10 on ``make LAYOUT=tall``
builds the layout of trial A4e, which replaces A2's as the final layout of
tall 1.0. Sections 2 to 9 keep A2's figures.

Two earlier attempts of A2 stopped, and section 2 gives their cause and
fix. The settings of the tall derivative are listed in the floorplan notes
(Indore-VFE floorplan, section 10).

2 Earlier attempts
==================

2.1 Memory pins off the M4 tracks
---------------------------------

In the first attempt the memories stood on the 0.27 um row. Every signal
pin of the six memories is on M4, 1,488 pins (267 on each bank and 210 on
each voxel table in their LEFs), and a y that is not a multiple of the
0.048 um M4 pitch puts them all off the tracks. Detailed routing stopped
on pins without an access point. The memories' y now snaps to 2.16 um
(``macro_y_grid``), which is 8 rows and 45 M4 tracks, and the banks stand
at y 101.52 um. The logs of that attempt were not kept.

2.2 A scan link over the fanout limit
-------------------------------------

The second attempt ran to the final layout, and ``check-fanout`` failed on
its netlist, because a scan link adds a load to the ``QN`` net of the flop
ahead of it::

   flops 7631, of them 0 control flops; limit 24 sinks on a flop's output net
   most sinks: 25 at u_matrix.g_column[1].column_shift_q[4]$_DFF_P_
   over: u_matrix.g_column[1].column_shift_q[4]$_DFF_P_/QN drives 25 sinks

The tall settings now run the electrical repair once the chains are
ordered (``scan_link_repair`` 1). In A2 it found 3 slew violations,
resized 6 cells and added 15 buffers on 12 nets, and the setup repair of
the same stage started from -71.3 ps instead of -197.4 ps. The final
netlist's busiest flop output drives 22 sinks
(``u_matrix.g_column[1].column_shift_q[2]``), and ``check-fanout`` passes.
The wide macro keeps ``scan_link_repair`` 0.

The second attempt's build folder was replaced by A2's. Its figures in the
following table come from a rebuild in a scratch copy of the flow with
``scan_link_repair`` 0, whose stages through the clock tree have the same
SHA-256 as A2's. The same rebuild gave the stack figures of run A1.

.. table:: Second attempt against run A2

   ===========================================  ==============  ==============
   Figure                                       Second attempt  A2
   ===========================================  ==============  ==============
   endpoints under 10 ps at scan order          248             142
   worst slack at scan order, before repair     -197.4 ps       -71.3 ps
   cells resized, added, removed at scan order  191, 240, 119   145, 272, 125
   edges over the adjusted capacity, routing    9               7
   wire length, global routing                  396,084 um      395,036 um
   wire length, detailed routing                307,207 um      306,343 um
   vias, detailed routing                       443,045         441,877
   router violations after detailed routing     0               0
   cells in the final netlist                   43,890          43,910
   SLVT cells in the final netlist              3,563 (8.1%)    3,583 (8.2%)
   most sinks on a flop output                  25              22
   worst setup and hold slack ps, final stage   +12.72, +12.65  +12.04, +12.63
   ===========================================  ==============  ==============

3 Clock tree
============

The ``clk_core`` trunk runs from the southwest corner to the centre of
its 5,695 sinks at 61.1, 66.1 um, and the memory clock pins hang on their
own chains from the tap. ``make LAYOUT=tall check-clock`` read the final
layout at 1.2 GHz, and ``scripts/check_clock.tcl`` with ``SPEED_GRADE``
1066 read it at 1.066 GHz. Every figure is equal at the two grades. The
figures are compared with release 2.2's (run V8, ``check-clock`` and
``check-clock-1066`` of its ECO layout) in the following table. Memory pins
are given from the register mean.

.. table:: Clock figures, tall 1.0 against release 2.2

   ===========================  ==============  ==============
   Figure                       2.2             tall 1.0
   ===========================  ==============  ==============
   ``clk_core`` insertion, SS   277.1 ps        279.1 ps
   ``clk_core`` insertion, TT   211.0 ps        209.4 ps
   ``clk_core`` insertion, FF   173.5 ps        170.9 ps
   register skew, SS            11.3 ps         12.8 ps
   register skew, TT            11.8 ps         13.5 ps
   register skew, FF            12.2 ps         14.7 ps
   registers, SS                246.9 to 258.1  247.5 to 260.4
   memory pins, SS              -34.2 to -31.8  -35.1 to -32.1
   memory pins, TT              -28.3 to -23.7  -27.8 to -22.8
   memory pins, FF              -25.0 to -19.2  -23.5 to -17.0
   point and feature ports, SS  5.8, 2.6 ps     5.1, 7.1 ps
   ``hclk`` insertion, SS       177.7 ps        206.3 ps
   AHB ports, SS                6.2 ps          3.2 ps
   ===========================  ==============  ==============

Every memory pin stays inside its window at every corner (-40 to -20 ps at
SS, at most -15 ps at FF). The register skew at SS is 12.8 ps, over the
tree's own target of 12 ps, so ``check-clock`` fails at both grades on
``skew_target_clk_core_SS``::

   check: skew_clk_core_SS             pass  12.8 ps over 5687 registers (247.5 to 260.4), at most 80
   check: skew_target_clk_core_SS      FAIL  12.8 ps, at most 12 (the tree's own target)

The latest register lies 2.3 ps later than in release 2.2 and the earliest
0.6 ps later. The check's bound of 80 ps on the same skew passes. Section
10 gives the trials that met the target.

4 Setup repair by stage
=======================

Every setup repair of the tall layout is limited to the paths that fail at
its stage (``repair_scope`` ``failing``). Each stage wrote the figures of
its two passes to ``repair_setup.tsv``, as listed in the following table.
Scope is the count of cells on failing paths, and held the count of cells
under dont_touch for the pass.

.. table:: Setup repair by stage, run A2

   ================  ====  =========  ======  ======  =======  =======  =====  =======  =============  ===============
   Stage             Pass  Endpoints  Scope   Held    Resized  Swapped  Added  Removed  SLVT           Worst slack ps
   ================  ====  =========  ======  ======  =======  =======  =====  =======  =============  ===============
   ``repair``        size  245        11,335  30,099  864      0        1,706  460      8.34 to 8.37%  -102.6 to +16.3
   ``repair``        vt    0          5,711   36,969  0        0        0      0        8.37 to 8.37%  +16.3 to +16.3
   ``cts``           size  225        2,788   40,525  289      0        343    109      8.43 to 8.41%  -57.5 to +8.7
   ``cts``           vt    1          28      43,519  2        16       2      0        8.41 to 8.40%  +8.7 to +14.1
   ``scan_order``    size  142        2,008   41,477  145      0        272    125      8.42 to 8.38%  -71.3 to +10.3
   ``scan_order``    vt    0          0       43,632  0        0        0      0        8.38 to 8.38%  +10.3 to +10.3
   ``global_route``  size  0          0       43,674  0        0        0      0        8.21 to 8.21%  +10.8 to +10.8
   ``global_route``  vt    0          0       43,674  0        0        0      0        8.21 to 8.21%  +10.8 to +10.8
   ``detail_route``  size  0          0       43,904  0        0        0      0        8.16 to 8.16%  +12.2 to +12.2
   ``detail_route``  vt    0          0       43,904  0        0        0      0        8.16 to 8.16%  +12.2 to +12.2
   ================  ====  =========  ======  ======  =======  =======  =====  =======  =============  ===============

Endpoints are those under the 10 ps setup margin when the pass starts. The
repairs resized 1,300 cells in all and swapped the threshold voltage of
16. In release 2.1 (record N10) the scan-order stage found 165 endpoints
short and resized 27,858 cells, 23,783 of them by threshold voltage, and
global routing found 75 and resized 4,568, which raised the SLVT share
from 8.7% after placement to 13.5%. In A2 no endpoint was short from
global routing on, and the final netlist holds 3,583 SLVT cells of 43,910
(8.2%), under the derivative's limit of 10% (``scripts/count_cells.py``
with the limit of ``make LAYOUT=tall check-slvt``).

5 Hold buffers
==============

``scripts/count_hold_buffers.tcl`` read A2's final layout and release
2.2's (run V8) at FF. The hold buffers by class are listed in the
following table with the targets of release 2.1 (record N7).

.. table:: Hold buffers by class

   =============  ===========  ===  ========
   Class          Target       2.2  tall 1.0
   =============  ===========  ===  ========
   memory inputs  at most 96   2    21
   scan links     at most 101  40   33
   functional     at most 200  191  228
   total                       233  282
   =============  ===========  ===  ========

Of the tall layout's functional buffers, 205 sit on paths from a port and
23 on paths from a register, and 3 buffers reach endpoints of more than
one class. The functional class misses its target by 28. The
memory-input buffers rise from 2 to 21. At FF the memory pins lie up to
2.2 ps nearer the register mean than in release 2.2, but the buffers were
not traced to a cause.

6 Spare cells
=============

The spare stage placed 67 groups (938 cells, 84.0 um2, 0.37% of the core):
48 on the open grid, 15 in the corridors and 4 at free sites that lay
beyond 18 um of a group. ``scripts/check_spares.py`` on the final DEF, as
``make LAYOUT=tall check-spares`` runs it, passed every check::

   check: groups                   pass  67 groups, 67 complete
   check: reach                    pass  103072 cells, 0 beyond 20.0 um of a complete group, 0 unplaced, worst PHY_EDGE_ROW_667_1_Left_2271 at (2.21, 182.38) um, 17.63 um from spare_0_10
   check: area                     pass  84.0 um2 in 67 groups

Release 2.1 has 69 groups of 86.5 um2 (record N8).

7 Tall 1.0 against release 2.2
==============================

Release 2.2's figures are those of run V8 and the tall derivative's those
of run A3, each the sign-off command's own at 1.066 GHz (938 ps) and
1.2 GHz (833 ps). The SLVT share is counted on each final netlist. The
figures are compared in the following table.

.. Written by scripts/layout_table.py from the report.json of run V8 (release_eco, release_1200_eco) and of run A3 (build/signoff/a3_tall, a3_tall_1200), with the final netlists of both layouts.

.. table:: Tall 1.0 against release 2.2

   ========================  ====================  ====================  ====================  ====================
   Figure                    2.2, 938 ps           2.2, 833 ps           tall, 938 ps          tall, 833 ps
   ========================  ====================  ====================  ====================  ====================
   sign-off verdict          PASS                  PASS                  FAIL                  FAIL
   die                       188.352 x 127.440 um  188.352 x 127.440 um  127.440 x 188.190 um  127.440 x 188.190 um
   placed cells              42,414                42,414                43,904                43,904
   cell area                 6,479.6 um2           6,479.6 um2           6,640.2 um2           6,640.2 um2
   SLVT share                13.5%                 13.5%                 8.2%                  8.2%
   setup, func, SS           +124.3 ps             +19.3 ps              +102.2 ps             +16.3 ps
   setup, func, TT           +237.4 ps             +179.4 ps             +228.3 ps             +170.3 ps
   setup, func, FF           +298.2 ps             +240.2 ps             +297.5 ps             +239.5 ps
   setup, shift, SS          +413.2 ps             +308.2 ps             +480.2 ps             +375.2 ps
   setup, shift, TT          +588.3 ps             +483.3 ps             +630.1 ps             +525.1 ps
   setup, shift, FF          +688.1 ps             +583.1 ps             +715.7 ps             +610.7 ps
   hold, func, SS            +30.9 ps              +30.9 ps              +31.6 ps              +31.6 ps
   hold, func, TT            +20.5 ps              +20.5 ps              +19.3 ps              +19.3 ps
   hold, func, FF            +11.9 ps              +11.9 ps              +12.3 ps              +12.3 ps
   hold, shift, SS           +30.9 ps              +30.9 ps              +31.6 ps              +31.6 ps
   hold, shift, TT           +20.5 ps              +20.5 ps              +19.3 ps              +19.3 ps
   hold, shift, FF           +11.9 ps              +11.9 ps              +12.3 ps              +12.3 ps
   ``clk_core`` arrival, SS  255.3 ps              255.3 ps              256.6 ps              256.6 ps
   ``clk_core`` arrival, TT  194.5 ps              194.5 ps              194.0 ps              194.0 ps
   ``clk_core`` arrival, FF  160.3 ps              160.3 ps              158.1 ps              158.1 ps
   ``hclk`` arrival, SS      157.9 ps              157.9 ps              187.9 ps              187.9 ps
   ``hclk`` arrival, TT      117.5 ps              117.5 ps              139.8 ps              139.8 ps
   ``hclk`` arrival, FF      94.5 ps               94.5 ps               112.7 ps              112.7 ps
   power at TT               55.27 mW              62.00 mW              55.55 mW              62.32 mW
   static IR drop, VDD       2.14%                 2.40%                 2.13%                 2.39%
   wire length               300,378 um            300,378 um            306,344 um            306,344 um
   vias                      429,785               429,785               441,877               441,877
   ========================  ====================  ====================  ====================  ====================

At 1.066 GHz the tall layout's setup slack at SS is 22.1 ps below release
2.2's and at 1.2 GHz 3.0 ps below it, and its hold slack at FF is 0.4 ps
above. It places 1,490 more cells, the SLVT share falls from 13.5% to
8.2%, and power at TT rises by 0.28 to 0.32 mW. The ``hclk`` tree reaches
its registers about 30 ps later at SS, and the wire is 2.0% longer.

Run A3 at 1.066 GHz ended with SIGNOFF FAIL (29 checks passed). Every
layout, timing and function check passed, DRC with 0 violations among
them. Two checks failed::

   ERROR faults       10 of 11 items passed, 46 s
           error clock_sink: the command fails without the fault: make: *** [Makefile:249: check-clock] Error 1
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for indore_vfe_tall: run once with --record, and commit it

The planted clock-sink fault needs ``check-clock`` to pass on the clean
layout, which the skew target of section 3 prevents, and the record has
no row for the tall configuration yet. At 1.2 GHz the run ended with
SIGNOFF FAIL on the record alone (29 checks passed), because that
configuration plants no faults::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for indore_vfe_1200_tall: run once with --record, and commit it

8 AHB port arcs
===============

The AHB arcs of A2's SS Liberty view are compared with release 2.2's
in the following table. Each value is the worst entry of the arc's tables,
over every pin of the port and every slew and load index, so a difference
bounds the change and does not measure one path.

.. Written by scripts/liberty_arcs.py from handoff/2.2/indore_vfe_SS.lib and A2's view build/tall2/handoff/indore_vfe_SS.lib.

.. table:: AHB port arcs at SS, release 2.2 against tall 1.0

   =========  ===============  ========  =========  ===============
   Port       Arc              2.2 (ps)  tall (ps)  Difference (ps)
   =========  ===============  ========  =========  ===============
   hsel       setup            338.0     233.8      -104.2
   hsel       hold             104.6     135.0      +30.4
   htrans     setup            339.1     236.7      -102.4
   htrans     hold             101.7     131.0      +29.3
   hwrite     setup            298.0     219.5      -78.6
   hwrite     hold             101.4     110.4      +9.0
   hsize      setup            461.9     446.6      -15.4
   hsize      hold             36.9      18.9       -18.0
   haddr      setup            876.8     543.4      -333.4
   haddr      hold             100.8     132.4      +31.6
   hwdata     setup            761.8     447.8      -314.0
   hwdata     hold             108.7     142.2      +33.5
   hready     setup            483.0     295.7      -187.2
   hready     hold             82.9      125.9      +43.0
   hrdata     clock to output  1363.5    1233.8     -129.7
   hreadyout  clock to output  1154.8    1119.9     -34.9
   hresp      clock to output  712.4     590.5      -121.9
   irq        clock to output  727.0     611.8      -115.2
   =========  ===============  ========  =========  ===============

Every worst setup requirement and clock-to-output delay falls, by up to
333.4 ps on ``haddr``, and every worst hold requirement but that of
``hsize`` rises, by up to 43.0 ps on ``hready``. An SoC that moves from
release 2.2 to the tall layout must time the AHB ports again with the tall
views, hold in particular.

9 Function checks
=================

The scan shift of every chain and the reset X check on the final netlist
passed (``make tall-scan-shift`` and ``make tall-sim-reset-x``). The eight
chains hold 947 to 948 flops on ``clk_core`` and 938 and 939 on ``hclk``,
and every compared bit was right.

These two checks and the equivalence proof of the routed netlist
(``make tall-equiv``) each have a planted fault in
``signoff/indore_vfe_tall.toml``, whose builder takes the build folder.
Sign-off's faults check, run alone on the final layout of section 10.7,
caught all 15 faults of that configuration, and each check passed on the
clean copy. The three faults are listed in the following table.

.. table:: Planted faults of the function checks

   ==================  ==========================  ============================================  ==========================================
   Fault               Check                       Change to the final layout                    Printed
   ==================  ==========================  ============================================  ==========================================
   ``scan_link_open``  ``make tall-scan-shift``    scan input of chain 3's first flop left open  ``chain 3: scan_out shows no scan input``
   ``irq_reset_lost``  ``make tall-sim-reset-x``   the ``irq`` register takes its own QN as D    ``RESET X CHECK FAIL``
   ``port_swap``       ``make tall-equiv``         ``hrdata[0]`` and ``hrdata[1]`` swapped at    ``tall-equiv: differs at hrdata[0]``
                                                   their port buffers
   ==================  ==========================  ============================================  ==========================================

10 Clock skew and hold buffer trials
====================================

10.1 Targets and method
-----------------------

The tree's own targets are 300 ps of ``clk_core`` insertion and 12 ps of
register skew at SS (Indore-VFE floorplan, section 6.1), and the hold
buffers have targets by class: at most 96 at memory inputs, 101 on scan
links and 200 on functional paths (record N7). A2's layout met the
insertion, memory-input and scan-link targets and missed two: the register
skew at SS (12.8 ps) and the functional hold buffers (228).

The tree builder's own skew after the clock-tree stage was 6.2 ps in A2,
under its limit of 20 ps (``cts_max_skew``), which did not bind. Routing
and repair raise the skew from 6.2 to 12.8 ps. Hold repair freed all four
delay cells, HB1xp67 to HB4xp67 in LVT and RVT (``hold_cells``).

Each trial is ``make LAYOUT=tall_<name>`` into ``build/tall_<name>``, from
a settings file ``flow/trials/layout_tall_<name>.tcl`` that sources
``flow/layout_tall.tcl`` and changes the items of the table below. Every
stage up to the repair before the clock tree is A2's, byte for byte.
``scripts/check_clock.tcl`` with the 1.2 GHz constraints and
``scripts/count_hold_buffers.tcl`` read each final layout.

The settings files of A4c to A4h are committed under the names listed in
the following table. From commit 38f4f10 on, ``flow/layout_tall.tcl``
holds A4e's settings, so each file sets the leaf clusters and the hold
cells in full, and those of A4c and A4d clear the cluster span again.
Built anew from these files into a scratch folder, every trial gave the
final DEF, netlist, database and SPEF of its build folder byte for byte.
The files of A4a and A4b were not kept. The trials were built from
``flow/`` under their former names, and the files later moved to
``flow/trials/`` with their settings unchanged.

.. table:: Trial settings files

   =====  =============================================================  ===============================
   Trial  Settings file                                                  Former file
   =====  =============================================================  ===============================
   A4c    ``flow/trials/layout_tall_builder_clusters.tcl``               ``flow/layout_tall_hb.tcl``
   A4d    ``flow/trials/layout_tall_leaf_24_sinks.tcl``                  ``flow/layout_tall_c24.tcl``
   A4e    ``flow/trials/layout_tall_leaf_span_20um.tcl``                 ``flow/layout_tall_d20.tcl``
   A4f    ``flow/trials/layout_tall_leaf_span_20um_all_hold_cells.tcl``  ``flow/layout_tall_d20h.tcl``
   A4g    ``flow/trials/layout_tall_leaf_span_25um.tcl``                 ``flow/layout_tall_d25.tcl``
   A4h    ``flow/trials/layout_tall_leaf_span_15um.tcl``                 ``flow/layout_tall_d15.tcl``
   =====  =============================================================  ===============================

10.2 Trials
-----------

The trials are listed in the following table. Memory pins are given from
the register mean, and hold buffers as memory inputs, scan links and
functional paths, with the total.

.. table:: Clock skew and hold buffer trials

   =====  =========================================  ================  =========  ==============  ====================
   Trial  Change against A2                          Skew SS, TT, FF   Insertion  Memory pins,    Hold buffers
                                                     ps                SS ps      SS ps
   =====  =========================================  ================  =========  ==============  ====================
   A2                                                12.8, 13.5, 14.7  279.1      -35.1 to -32.1  21, 33, 228 (282)
   A4a    ``cts_max_skew`` 10                        12.8, 13.5, 14.7  279.1      as A2           as A2
   A4b    ``cts_max_skew`` 5                         12.8, 13.5, 14.7  279.1      as A2           as A2
   A4c    HB3 and HB4 only                           14.0, 13.7, 14.8  280.4      -34.9 to -31.6  26, 32, 172 (230)
   A4d    HB3 and HB4, ``cts_cluster_size`` 24       15.8, 14.3, 15.1  278.8      -34.2 to -29.7  120, 40, 126 (286)
   A4e    HB3 and HB4, ``cts_cluster_diameter`` 20   10.3, 10.6, 11.7  290.8      -35.8 to -31.1  134, 43, 151 (328)
   A4f    ``cts_cluster_diameter`` 20, four cells    9.3, 10.2, 11.4   293.5      -36.4 to -32.3  113, 47, 224 (384)
   A4g    HB3 and HB4, ``cts_cluster_diameter`` 25   13.2, 10.7, 13.0  279.9      -34.2 to -31.3  39, 41, 146 (226)
   A4h    HB3 and HB4, ``cts_cluster_diameter`` 15   15.2, 13.9, 14.6  291.8      -35.4 to -29.6  62, 44, 155 (261)
   =====  =========================================  ================  =========  ==============  ====================

A4a and A4b built the same tree as A2, so their hold buffers were not
counted. Every trial from A4c on met setup and hold in the flow's final
timing at 833 ps, routed with 0 violations and kept every memory pin inside
its windows, and ``check_clock.tcl`` failed on nothing but the skew
target.

10.3 Register skew
------------------

Three attempts missed the skew target. A lower skew limit of the tree
builder (A4a, 10 ps, and A4b, 5 ps) left the tree as it was, because the
builder already met it. Leaf clusters of at most 24 sinks (A4d) raised the
skew to 15.8 ps. Leaf clusters at most 20 um across (A4e) met it at every
corner, with 10.3 ps at SS. The builder's own skew after the stage rose
from 6.2 to 7.0 ps and its ``clk_core`` wire from 13,930 um in A2 to
16,020 um, while routing and repair added 3.3 ps where they had added
6.6 ps in A2. Spans of 15 and 25 um gave 15.2 and 13.2 ps. The
latest sink arrives 11.7 ps later than in A2 (290.8 ps at SS), within the
300 ps target. The tree builder takes the span as its sink clustering
diameter (``flow/cts.tcl``), and the wide macro leaves the setting empty,
so that its tree stays as it was.

10.4 Hold cells
---------------

With all four delay cells the functional paths took 228 buffers in A2 and
224 with 20 um clusters (A4f). With HB3xp67 and HB4xp67 alone they took
172 (A4c) and 151 (A4e), under the target of 200. The tall settings
therefore free only the two larger cells for hold repair (``hold_cells``).

10.5 Choice
-----------

Trial A4e is chosen. It meets the skew target at every corner, 151
functional buffers against 200 and 43 scan-link buffers against 101, and
its flow's final timing at 833 ps has +17.2 ps of setup slack. A4f also
meets the skew target, but misses the functional target (224) and the
memory-input target (113). A4c, A4g and A4h meet the memory-input target
(26, 39 and 62) with a skew of 13.2 to 15.2 ps at SS. No trial met every
target, and A4e misses one: 134 memory-input buffers against 96.

10.6 Memory-input hold buffers
------------------------------

The memory-input target stays open, with 26 buffers in A4c as its best
figure, and ``flow/targets_open.tsv`` lists it for ``check-hold-buffers``
(section 10.7). ``make memory-hold-cones`` reads a final layout at FF and
writes both tables of this section, one column each, to
``memory_hold_cones.rst`` in the report folder. The A4e column is
``make LAYOUT=tall memory-hold-cones`` on ``build/tall``, and the A4c
column ``make LAYOUT=tall_builder_clusters memory-hold-cones`` on A4c
built anew from its settings file. The memory pins in the cone of each
memory-input buffer are listed in the following table.

.. table:: Memory-input hold buffers by the pins they reach

   ================================  ===  ===
   Pins reached                      A4c  A4e
   ================================  ===  ===
   ``wd_in`` of bank 0 only          17   40
   ``wd_in`` of bank 1 only          1    26
   ``wd_in`` of bank 2 only          2    17
   ``wd_in`` of bank 3 only          3    8
   ``wd_in`` of two banks            0    1
   ``wd_in`` of four banks           2    40
   ``wdata_in`` of two voxel tables  0    1
   ``we_in`` of bank 1 only          1    1
   total                             26   134
   ================================  ===  ===

The memory clock pins keep their place against the register mean (bank 0
at -17.8 ps at FF in A4e and -17.0 ps in A4c). The registers that write
the banks launch earlier instead. The same target reads, at FF, the clock
arrival of the 128 registers in the fan-in of each bank's ``wd_in`` pins
less the arrival at the bank's clock pin, each arrival the midpoint of
early and late as ``check_clock.tcl`` takes it. The differences are listed
in the following table.

.. table:: Launch of the bank write registers after the bank clock at FF

   ======  ===================  ===================
   Bank    A4c, least and mean  A4e, least and mean
   ======  ===================  ===================
   0       19.1, 21.9 ps        14.0, 16.2 ps
   1       19.8, 22.6 ps        14.7, 16.9 ps
   2       21.1, 23.9 ps        18.6, 20.8 ps
   3       21.9, 24.8 ps        19.8, 21.9 ps
   ======  ===================  ===================

In A4e every write register of banks 0 and 1 launches less than 20 ps after
its bank's clock, against 5 of 256 in A4c, and on average 5.7 ps earlier
against that clock. The hold repair buffers those paths. With the 20 um
clusters these registers sit on leaves about 1.6 ps before the register
mean, against 4.9 ps after it in A4c. Why the span moves them was not
traced.

10.7 Final layout
-----------------

``make LAYOUT=tall`` at commit 38f4f10 rebuilt ``build/tall`` with A4e's
settings. Its final DEF, netlist, database and SPEF are byte for byte
those of A4e's build (then ``build/tall_d20``), and a GDS merged from
A4e's DEF in a scratch folder equals the GDS of ``build/tall`` (SHA-256
7305bf86…). The figures of this section are A4e's and hold for the final
layout. Run F11 rebuilt the same layout, and its ``check-clock``,
``check-clock-1066``, ``check-fanout``, ``check-slvt`` and
``check-spares`` gave the same figures, as did its scan shift.

``check_clock.tcl`` read the layout at 1.2 GHz and, with ``SPEED_GRADE``
1066, at 1.066 GHz. Every check passed at both grades with equal figures,
and the figures are compared with A2's and release 2.2's in the following
table.

.. table:: Clock figures, final layout

   ===========================  ==============  ==============  ==============
   Figure                       2.2             A2              A4e
   ===========================  ==============  ==============  ==============
   ``clk_core`` insertion, SS   277.1 ps        279.1 ps        290.8 ps
   ``clk_core`` insertion, TT   211.0 ps        209.4 ps        219.8 ps
   ``clk_core`` insertion, FF   173.5 ps        170.9 ps        179.7 ps
   register skew, SS            11.3 ps         12.8 ps         10.3 ps
   register skew, TT            11.8 ps         13.5 ps         10.6 ps
   register skew, FF            12.2 ps         14.7 ps         11.7 ps
   registers, SS                246.9 to 258.1  247.5 to 260.4  262.2 to 272.5
   memory pins, SS              -34.2 to -31.8  -35.1 to -32.1  -35.8 to -31.1
   memory pins, TT              -28.3 to -23.7  -27.8 to -22.8  -29.9 to -22.7
   memory pins, FF              -25.0 to -19.2  -23.5 to -17.0  -26.7 to -17.8
   point and feature ports, SS  5.8, 2.6 ps     5.1, 7.1 ps     2.9, 3.2 ps
   ``hclk`` insertion, SS       177.7 ps        206.3 ps        217.3 ps
   AHB ports, SS                6.2 ps          3.2 ps          6.3 ps
   ===========================  ==============  ==============  ==============

The check's own target lines read::

   check: insertion_target_clk_core_SS pass  latest 290.8 ps, at most 300 (the tree's own target)
   check: skew_target_clk_core_SS      pass  10.3 ps, at most 12 (the tree's own target)

Each stage's ``repair_setup.tsv`` gave the setup repair in the following
table, with the columns of section 4. The ``repair`` stage is A2's.

.. table:: Setup repair by stage, trial A4e

   ================  ====  =========  ======  ======  =======  =======  =====  =======  =============  ===============
   Stage             Pass  Endpoints  Scope   Held    Resized  Swapped  Added  Removed  SLVT           Worst slack ps
   ================  ====  =========  ======  ======  =======  =======  =====  =======  =============  ===============
   ``repair``        size  245        11,335  30,099  864      0        1,706  460      8.34 to 8.37%  -102.6 to +16.3
   ``repair``        vt    0          5,711   36,969  0        0        0      0        8.37 to 8.37%  +16.3 to +16.3
   ``cts``           size  309        2,509   41,268  247      0        358    99       8.34 to 8.29%  -71.8 to +12.5
   ``cts``           vt    0          0       44,036  0        0        0      0        8.29 to 8.29%  +12.5 to +12.5
   ``scan_order``    size  167        2,084   41,883  150      0        311    132      8.30 to 8.24%  -55.9 to +9.8
   ``scan_order``    vt    1          19      44,127  1        5        64     1        8.24 to 8.38%  +9.8 to +12.2
   ``global_route``  size  0          0       44,295  0        0        0      0        8.21 to 8.21%  +11.6 to +11.6
   ``global_route``  vt    0          0       44,295  0        0        0      0        8.21 to 8.21%  +11.6 to +11.6
   ``detail_route``  size  0          0       44,526  0        0        0      0        8.16 to 8.16%  +17.3 to +17.3
   ``detail_route``  vt    0          0       44,526  0        0        0      0        8.16 to 8.16%  +17.3 to +17.3
   ================  ====  =========  ======  ======  =======  =======  =====  =======  =============  ===============

The repairs resized 1,262 cells and swapped the threshold voltage of 5.
The final netlist holds 3,634 SLVT cells of 44,532 (8.2%,
``scripts/count_cells.py``), under the limit of 10%. Its busiest flop
output drives 22 sinks, the router left 0 violations, and the flow's final
timing at 833 ps is +17.2 ps of setup and +12.2 ps of hold slack.

The hold buffers of the final layout are 134 at memory inputs, 43 on scan
links and 151 on functional paths, 328 in all. Of the functional buffers,
134 sit on paths from a port and 17 on paths from a register, and 26
buffers reach endpoints of more than one class. ``make LAYOUT=tall
check-hold-buffers`` counts them against the targets of section 10.1. It
fails on any item but the memory-input target, which stands open in
``flow/targets_open.tsv``, and fails too if that item passes::

   check: hold_target_memory_input     FAIL  134 buffers at memory inputs, at most 96 (own target)
   check: hold_target_scan_link        pass  43 buffers on scan links, at most 101 (own target)
   check: hold_target_functional       pass  151 buffers on functional paths, at most 200 (own target), 134 from ports and 17 from registers
   open_targets: check-hold-buffers on tall: 3 items, 1 listed open targets missed, no other failure

Its planted fault ``hold_buffers_added`` puts 102 hold buffers ahead of
scan inputs, and the check then fails on the scan links (145 against 101)
as an item that is not listed.

The spare stage is A2's (section 6). ``scripts/check_spares.py`` on the
final DEF passed every check::

   check: groups                   pass  67 groups, 67 complete
   check: reach                    pass  103711 cells, 0 beyond 20.0 um of a complete group, 0 unplaced, worst PHY_EDGE_ROW_667_1_Left_2271 at (2.21, 182.38) um, 17.63 um from spare_0_10
   check: area                     pass  84.0 um2 in 67 groups

The scan shift of every chain passed on A4e's routed netlist, with the
chain lengths of A2 and 0 wrong bits. The Liberty views that
``make LAYOUT=tall`` wrote for the final layout differ from A2's (section
8), and their AHB arcs are compared with release 2.2's in the integration
notes (Indore-VFE integration notes, appendix A.4).

Run F11 (``make record`` on a clean checkout of commit 7b74322) rebuilt
the final layout with the same DEF, netlist, SPEF and GDS as
``build/tall`` and signed it off. It gave SIGNOFF PASS at 1.066 GHz (30
checks passed, faults 11 of 11, the clock-sink fault among them) and at
1.2 GHz (29 checks passed). Its figures are compared with release 2.2's
(run V8) in the following table.

.. Written by scripts/layout_table.py from the report.json of run V8 (release_eco, release_1200_eco) and of run F11 (full_tall, full_1200_tall), with the final netlists of both layouts.

.. table:: Final tall layout against release 2.2

   ========================  ====================  ====================  ====================  ====================
   Figure                    2.2, 938 ps           2.2, 833 ps           tall, 938 ps          tall, 833 ps
   ========================  ====================  ====================  ====================  ====================
   sign-off verdict          PASS                  PASS                  PASS                  PASS
   die                       188.352 x 127.440 um  188.352 x 127.440 um  127.440 x 188.190 um  127.440 x 188.190 um
   placed cells              42,414                42,414                44,526                44,526
   cell area                 6,479.6 um2           6,479.6 um2           6,728.4 um2           6,728.4 um2
   SLVT share                13.5%                 13.5%                 8.2%                  8.2%
   setup, func, SS           +124.3 ps             +19.3 ps              +86.6 ps              +20.8 ps
   setup, func, TT           +237.4 ps             +179.4 ps             +217.6 ps             +159.6 ps
   setup, func, FF           +298.2 ps             +240.2 ps             +290.6 ps             +232.6 ps
   setup, shift, SS          +413.2 ps             +308.2 ps             +436.8 ps             +331.8 ps
   setup, shift, TT          +588.3 ps             +483.3 ps             +604.2 ps             +499.2 ps
   setup, shift, FF          +688.1 ps             +583.1 ps             +700.0 ps             +595.0 ps
   hold, func, SS            +30.9 ps              +30.9 ps              +29.0 ps              +29.0 ps
   hold, func, TT            +20.5 ps              +20.5 ps              +17.7 ps              +17.7 ps
   hold, func, FF            +11.9 ps              +11.9 ps              +12.1 ps              +12.1 ps
   hold, shift, SS           +30.9 ps              +30.9 ps              +29.0 ps              +29.0 ps
   hold, shift, TT           +20.5 ps              +20.5 ps              +17.7 ps              +17.7 ps
   hold, shift, FF           +11.9 ps              +11.9 ps              +12.1 ps              +12.1 ps
   ``clk_core`` arrival, SS  255.3 ps              255.3 ps              269.8 ps              269.8 ps
   ``clk_core`` arrival, TT  194.5 ps              194.5 ps              204.4 ps              204.4 ps
   ``clk_core`` arrival, FF  160.3 ps              160.3 ps              167.1 ps              167.1 ps
   ``hclk`` arrival, SS      157.9 ps              157.9 ps              197.1 ps              197.1 ps
   ``hclk`` arrival, TT      117.5 ps              117.5 ps              147.3 ps              147.3 ps
   ``hclk`` arrival, FF      94.5 ps               94.5 ps               119.4 ps              119.4 ps
   power at TT               55.27 mW              62.00 mW              56.00 mW              62.82 mW
   static IR drop, VDD       2.14%                 2.40%                 2.13%                 2.39%
   wire length               300,378 um            300,378 um            308,378 um            308,378 um
   vias                      429,785               429,785               448,491               448,491
   ========================  ====================  ====================  ====================  ====================

Against A2 (section 7), the final layout places 622 more cells and its
``clk_core`` registers are reached about 13 ps later at SS. Its setup
slack at SS is 15.6 ps lower at 1.066 GHz and 4.5 ps higher at 1.2 GHz,
and its hold slack at FF 0.2 ps lower. Against release 2.2 its setup slack
at SS is 37.7 ps lower at 1.066 GHz and 1.5 ps higher at 1.2 GHz, and its
hold slack is 0.2 ps higher at FF and 2.8 ps lower at TT. The wire is 2.7%
longer and power at TT 0.7 to 0.8 mW higher.

11 Failed or unchecked
======================

- A2's ``check-clock`` fails at both grades on the tree's own skew target
  at SS (12.8 against 12 ps), and run A3 could not plant the clock-sink
  fault. The final layout of section 10.7 passes the check.
- The memory-input hold buffers of the final layout (134) miss their
  target of 96, and the target stays open in ``flow/targets_open.tsv``.
  The cause of section 10.6 is measured down to the write registers'
  launch, but not to the cluster span.
- The build folders of A4a and A4b no longer exist. Their figures come
  from the trial log, which read the same tree as A2's, and their settings
  files were not kept.
- ``build/tall/final/check_clock_1066.log`` of A2 was not written, because
  the run of ``check-clock`` before it failed. The 1.066 GHz figures of A2
  and A4e come from ``scripts/check_clock.tcl`` run into a scratch folder
  on the same layout.
- The first attempt's logs were not kept, so its count of pins without an
  access point is not on record. The 1,488 is the count of memory pins on
  M4 in the LEFs.
- The second attempt's figures come from a rebuild, not from the build
  folder of that attempt.
- Run F11 did not count the hold buffers, because ``check-hold-buffers``
  came later. Its layout is A4e's byte for byte, and the check was run on
  ``build/tall`` alone.
- Run A3 ended with SIGNOFF FAIL at 1.066 GHz on ``faults`` (the
  clock-sink fault, which needs a clean ``check-clock``) and ``record``,
  and at 1.2 GHz on ``record`` (no row for either tall configuration in
  ``runs/signoff.csv``).
- Power and IR drop stay estimates, as in release 2.2.
