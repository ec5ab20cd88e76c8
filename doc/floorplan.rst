.. ===========================================================================
.. floorplan.rst: Indore-VFE floorplan, power grid and clock tree
.. ===========================================================================

=====================
Indore-VFE floorplan
=====================

1 Outline
=========

Indore-VFE is one flat ASAP7 hard macro of 188.352 x 127.440 um. Its core of
184.032 x 123.120 um lies 2.16 um inside the die on every side and holds 456
rows of the kit's 0.27 um site. The data flow runs west to east: points enter
on the west edge, the matrix array and the voxel tables sit in the west half,
the sum banks along the north edge, and the normalizer in the south east
beside the feature pins. Figures in this document come from run R7 (frozen
outline, ``clk_core`` trunk) unless another run is named.

The outline is a 3:2 rectangle sized for 54% starting utilization and was
fixed at RTL freeze (``rtl/`` of commit 9d7816d). Every flop is counted at the
size of its scan twin, because the scan swap follows the floorplan. The
derivation is given in the following table.

.. table:: Outline derivation

   =====================================  =====================================
   Quantity                               Value
   =====================================  =====================================
   standard cells, flops as scan twins    6,007.9 um2 (37,218 cells)
   memories (4 banks, 2 voxel tables)     6,179.7 um2
   area at 54%                            22,569.7 um2
   3:2 rectangle                          183.996 x 122.664 um
   core, snapped to 0.432 um (8 sites)    184.032 x 123.120 um, 22,658.0 um2
   and 2.16 um (8 rows)
   utilization of the core                53.79%
   die, 2.16 um margin                    188.352 x 127.440 um, 24,003.6 um2
   =====================================  =====================================

The first estimate of about 50,000 placed cells is corrected to about 44,000.
Four feature columns, the only accepted count that meets the specified tile
length, synthesize to 37,218 cells, and the layout places 44,184 (run F3,
taps and edge cells aside). Record C1 gives the synthesis at two columns
beside it. The outline follows from the netlist, so nothing is added to reach
the first estimate.

The snapped core has an aspect of 1.4947. ``core_size`` in the flow's
configuration holds it, and the floorplan stage prints the size that the
current netlist would ask for beside it. ``make check-utilization`` fails
when the outline is not the frozen 3:2 rectangle or when the cells at the
start of placement (scan twins, the ``scan_en`` tree and the memories) fill
the core to more or less than 54% by over one point. R7 starts at 54.43%
and ends at 57.0% after the clock tree, repair and hold buffers.

Release 2.0 keeps this outline, its pins and their order, so its LEF
abstract has release 1.2's pins and outline (``make check-lef``). A core one
site column wider would exceed the locked die area, so the outline is not
derived again, and the start of placement must stay within the check's 55%
bound, about 129 um2 of cells above release 1.2's 54.43%. Synthesized at
833 ps, release 1.2's function started placement at 55.00%; synthesized at
938 ps, release 2.0 starts at 54.50%, 0.50 points above the 54% from which
the outline was sized (records N2 and N4), and placement repair closes
833 ps.

The final layout of release 2.1 from run F9 is shown in the following two
figures, and release 2.2 keeps it except for its new metal (section 9.1).
The first is drawn by ``make picture`` and reduced by ``make doc-picture``:
the sum banks and voxel tables stand along the north edge, under the M9
straps. The second hides the power grid and colours the cells by unit
(``make picture-units``), with each spare group framed in lime. Points
enter the ingress in the west, the matrix array fills the west half beside
the voxel tables with the register file below it, the accumulate and the
normalizer's bank reads sit in the channels between the banks, and the
normalizer fills the south east beside the feature pins. The spare groups
stand on a 16 um grid and in a column down each corridor between the
memories (section 9).

.. figure:: layout.png
   :width: 320px
   :alt: Final layout of indore_vfe

   Final layout of release 2.1, run F9

.. figure:: layout_units.png
   :width: 320px
   :alt: Cells of indore_vfe by unit

   Cells of release 2.1 by unit, run F9

2 Macros
========

The six memories stand at the north edge, as the following table lists.
The voxel tables form one column with their pins facing west to the
scatter-max and exponent logic. The sum banks form two mirrored pairs
whose pin edges face a shared channel, and the pairs stand back to back.

.. table:: Memory placement

   ========================================  ======  ========  ========  ==========
   Instance                                  Orient  x um      y um      Pins face
   ========================================  ======  ========  ========  ==========
   ``u_voxel_table.g_macro[0].u_ram``        R0      61.452    90.720    west
   ``u_voxel_table.g_macro[1].u_ram``        R0      61.452    54.000    west
   ``u_sum_memory.g_bank[0].u_bank``         MY      84.564    41.040    east
   ``u_sum_memory.g_bank[1].u_bank``         R0      115.452   41.040    west
   ``u_sum_memory.g_bank[2].u_bank``         MY      138.564   41.040    east
   ``u_sum_memory.g_bank[3].u_bank``         R0      169.398   41.040    west
   ========================================  ======  ========  ========  ==========

A bank is 16.72 x 84.00 um and a voxel table 8.36 x 33.60 um. The places
are found by query: each memory starts from its planned x (the tables at
58 um from the core's west edge, the east bank flush with the east edge)
and moves to the nearest site where no M9 strap crosses its pin strip
(1.2 um along the pin edge, plus 0.3 um) and a strap of each net crosses the
rest of it. A stack to M9 inside the pin strip would block the pins, which
sit at a 0.144 um pitch, so the power grid stage stops on any grid via there.

3 Pins
======

The pins are spread evenly over fractions of their edge, in the order of the
pin file ``flow/indore_vfe.pins``. The groups are listed in the following
table, with fractions counted from the west end of the south edge and from
the south end of the west and east edges.

.. table:: Pin groups

   ==================================================  ======  ============  =====  =====
   Ports                                               Edge    Fraction      Layer  Count
   ==================================================  ======  ============  =====  =====
   ``clk_core``, ``hclk``, ``rst_core_n``              south   0.005-0.030   M5     3
   ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``    south   0.060-0.160   M5     17
   AHB-Lite (``hresetn`` to ``hrdata[31:0]``)          south   0.200-0.700   M5     87
   ``irq``                                             south   0.720-0.730   M5     1
   point stream (``pt_*``)                             west    0.080-0.600   M4     67
   feature stream (``ft_*``)                           east    0.040-0.290   M4     139
   ==================================================  ======  ============  =====  =====

``clk_core`` sits 0.92 um and ``hclk`` 3.28 um from the southwest corner,
inside the 10 um that the clock generator needs. Every port that switches
gets a buffer of its own beside its pin before repair.

4 Channels and blockages
========================

Each memory has a halo of 2 um, held by a hard placement blockage over the
memory and its halo. Rows under a memory's halo keep their taps, because
the kit's tap cell is also the end cap. Taps stand every 25 um.

The channel between the pins of a bank pair holds the sum adders, their
base selects (zero for a voxel's first point) and the bank registers of the
accumulate. It needs no forwarding select, because each bank's write lands
before the next point's read (specification, section 4.6). Normalizer cells,
which take the banks' read data in pass 3, are placed in the channels too,
as the picture by unit (``layout_units.png``) shows. The weighting
multipliers go to the rows south of the banks. A soft blockage 10 um tall
across the mouth of each channel (5 um on each side of the banks' south
edge) keeps the placer from closing it, so that the channel's wires can
leave.

The channel width follows from the 65% limit on local density between the
halos. The cells that R7 places in each channel, and the width that 65%
would need, are given in the following table.

.. table:: Bank channels

   ============  ==========  =============  ============  ===========  ==============
   Channel       Width um    Cells placed   Cells final   Density      Least width
                             um2            um2           final        at 65% um
   ============  ==========  =============  ============  ===========  ==============
   banks 0, 1    14.168      420.9          452.0         52.9%        12.3
   banks 2, 3    14.114      271.2          287.8         33.9%        9.3
   ============  ==========  =============  ============  ===========  ==============

The least width is the final cell area over 65% of the 84 um bank height,
plus the two halos. The channel is set at 14.0 um and may widen by up to
1 um so that both pin strips of a pair miss the M9 straps (14.168 and
14.114 um in R7). The backs of the two pairs stand 6.39 um apart, which
leaves 2.39 um of rows between the halos.

5 Power grid
============

The grid runs from the cell rails on M1 and M2 to straps on M9, where the
block is fed. Its layers are listed in the following table.

.. table:: Grid layers

   ========  ===========  ==========  ==========  ==========  ==========================
   Layer     Direction    Width um    Spacing um  Pitch um    Extent
   ========  ===========  ==========  ==========  ==========  ==========================
   M1, M2    horizontal   0.018       rows        0.54        every row (follow pins)
   M8        horizontal   1.6         1.6         10.8        over the memories only
   M9        vertical     0.9         0.9         5.4         whole core, pins at the
                                                              die edge
   ========  ===========  ==========  ==========  ==========  ==========================

The first VSS strap of M9 is centred 2.7 um from the core's west edge and
each VDD strap 1.8 um east of its VSS strap, so that two straps of each net
cross every voxel table. Stacks join the rails to M9 where the straps cross
them, with cuts at a 0.114 um pitch on V6 and V8 (the deck's spacing on
both) and at most four columns of cuts. A stack's pads on the vertical
layers are as wide as its cut array. Four columns keep the M7 pads within
the 0.64 um of rule M7.W.2 (R2), and five broke rule M5.W.3 (R4).

M8 runs along the rails. A strap of one net over the rows would sit in the
path of the other net's stacks and cut every rail beneath it off from M9
(S1: 7.6 um of rails per strap pair stayed unconnected). The memories have
no rails, so M8 covers them alone and carries their M4 supply stripes, by
M4 to M9 and M8 to M9 stacks, to the M9 straps.

The static IR drop is estimated with the specification's memory powers of
4.0 mW for each bank and 2.0 mW for each voxel table, with the block fed
over its M9 pin shapes. The results are given in the following table.

.. table:: Static IR drop

   =====  ===========  ===========  ===========  =================================
   Run    Power mW     VDD drop     VSS drop     Worst place
   =====  ===========  ===========  ===========  =================================
   R3     55.2         2.09%        2.93%        voxel tables, M9 at 10.8 um pitch
   R5     55.2         2.14%        1.54%        voxel tables, M9 at 5.4 um pitch
   R7     55.3         2.14%        1.54%        voxel tables (15.0 mV on VDD)
   =====  ===========  ===========  ===========  =================================

The memories take 43.8 mW of the total. The limit is 3% of the 0.7 V supply
on each rail. The memories have a typical view only, so the figures are
estimates. Standard cells drop less than the voxel tables, whose M4 stripes
reach M9 only where the two straps of each net cross them.

6 Clock tree
============

``clk_core`` enters at the southwest corner, while its sinks spread over
the whole core. A trunk of three BUFx24 buffers leads it east along M6 and
north along M7 to the centre of its sinks, and the tree builder balances a
tree below the trunk's last net. The trunk is found by query: its end is
the mean place of every register and memory behind ``clk_core``, clock
gates included. Its parts in R7 are listed in the following table.

.. table:: clk_core trunk

   ===========================  ==================  ==========  ===============
   Part                         Place um            Layer       Length um
   ===========================  ==================  ==========  ===============
   net ``clk_core``             pin to buffer 0     M6, M7      5
   buffer 0                     3.19, 3.24
   net ``clk_core_trunk_0``     east                M6          68
   buffer 1                     72.20, 3.24
   net ``clk_core_trunk_1``     north               M7          47
   buffer 2, at the centre      71.77, 49.68
   net ``clk_core_tap``         root of the tree
   ===========================  ==================  ==========  ===============

The trunk nets carry a rule of 0.16 um width and 0.072 um spacing on M6 and
M7. The kit's width table on these layers (0.032, 0.16, 0.288 um and up)
has no double width. A rule of 0.064 um was routed at the least width and
without its spacing in a first trial of R7, so the trunk takes the next
width with the spacing that the kit asks of wide wires. The trunk is marked dont_touch, so
the tree builder starts at the tap and no repair resizes it. Below the tap,
the tree uses BUFx12, BUFx8 and BUFx4 cells with a 20 ps skew bound, and
its root nets get the builder's rule of double spacing. The memory clock
pins leave the tap before the tree is built and get a branch of their own
from the tap once it is balanced (section 6.1). Before the tree, each clock
gate moves to the centre of the registers it clocks, because the placer
left the large gates up to 29 um away and their subtrees' long wires came
out late on extraction (record N9). ``hclk`` gets a tree of its own from
its pin, without a trunk.

The trunk was judged against the stock tree of R6 (same outline and
netlist) at each stage, as the following table shows.

.. table:: Trunk against stock tree

   =============================  ==================  ==================
   Figure                         R6, stock tree      R7, trunk
   =============================  ==================  ==================
   tree latency at CTS            195.9 to 212.0 ps   241.5 to 249.0 ps
   tree skew at CTS               16.1 ps             7.5 ps
   WNS after CTS                  +24.7 ps            +27.9 ps
   WNS at global route            +21.6 ps            +23.6 ps
   final WNS, hold                +21.8, +21.2 ps     +24.5, +21.2 ps
   hold buffers (CTS, GR, DR)     2,894, 229, 958     2,923, 156, 1,022
   global route overflow          2 tracks            2 tracks
   router violations              0                   0
   final register spread, SS      18.0 ps             9.9 ps
   final mean insertion, SS       197.1 ps            238.1 ps
   =============================  ==================  ==================

The trunk adds about 41 ps of insertion and 20 hold buffers and halves the
spread of the registers. ``make check-clock`` measures the final layout
with extracted parasitics at every corner. Insertion is read at the late
arrival, and skew and the port spread at the midpoint of early and late.
The R7 figures are given in the following table.

.. table:: Clock figures of R7

   ==========================================  ========  ========  ========  =========
   Figure                                      SS        TT        FF        Limit
   ==========================================  ========  ========  ========  =========
   ``clk_core`` insertion, latest sink         261.7 ps  198.2 ps  163.9 ps  350 ps
   ``clk_core`` mean register arrival          238.1 ps  179.5 ps  146.3 ps
   ``clk_core`` skew, registers and memories   9.9 ps    11.0 ps   11.8 ps   80 ps
   point registers from the mean               3.4 ps    3.4 ps    3.3 ps    30 ps
   feature registers from the mean             4.3 ps    4.4 ps    3.9 ps    30 ps
   ``hclk`` insertion, latest sink             173.0 ps  128.2 ps  103.4 ps  350 ps
   AHB registers from the mean                 7.6 ps    5.8 ps    4.6 ps    30 ps
   ==========================================  ========  ========  ========  =========

The port window is the smaller of 5% of the period and 30 ps. Sign-off's
``clocks`` group passed on R7, with a skew of 12.7 ps, a port skew of
7.9 ps and a largest clock-pin slew of 38.3 ps at the typical corner. The
figures of releases 1.1 and 2.0, whose trees differ, follow in sections 6.2
and 6.3.

6.1 Memory clock schedule
-------------------------

In release 1.0 the memory clock pins were balanced with the registers,
and their inputs, which need 50 ps of hold in the typical view with the
10% derate, took 512 hold buffers (record L5). The write side has setup
slack to give, and the read side gains what it gives, so the memory clocks
are scheduled earlier than the registers' mean arrival. The amount comes
from the setup slacks of release 1.0 at SS (record L5 as written at commit
f0e7118, and run F4), as the following table shows.

.. table:: Memory clock offset

   ===============================  =========  ===================================
   Figure                           Value      Source
   ===============================  =========  ===================================
   register to memory, setup at SS  +69.3 ps   L5 of 1.0, worst memory write path
   memory to memory, setup at SS    +45.6 ps   L5 of 1.0; every memory moves alike
   memory to register, setup at SS  +169.2 ps  L5 of 1.0; gains the offset
   worst setup of the block at SS   +31.2 ps   F4, sign-off
   largest offset                   38.1 ps    write slack less the block's worst
   scheduled offset at SS           30 ps      ``memory_clock_offset``
   tolerance                        10 ps      ``memory_clock_tolerance``
   ===============================  =========  ===================================

An offset of 38.1 ps would bring the write side down to the block's worst
path. The schedule takes 30 ps, so that the write side keeps about 8 ps
above the block's worst before the tolerance, and the memory-to-memory
paths are unchanged because every memory moves alike. The read side's
hold falls by the offset, from +182.1 ps at FF (L5 of 1.0), which leaves
it far from binding. Record L5 of release 1.1 gives the write side at
+86.2 ps and memory to memory at +42.4 ps on the flow's extraction.

In releases 1.1 and 1.2 each memory clock pin took a buffer of its own
beside the pin, hung on a net of the balanced tree that arrived early
enough. Those buffers loaded tree nets after the tree was balanced and
raised the register skew (section 6.2). In release 2.0 the pins stayed on
the tap, each with a clock latency of -30 ps, and the tree builder built
that latency as skew by delaying the registers' branches, which raised the
insertion to 328.5 ps at SS (section 6.3).

Since release 2.1 the register tree is built without the memory pins and
without latency targets, and the eight pins (``clk`` of each bank,
``rclk`` and ``wclk`` of each voxel table) hang on four chains of buffers
that start on the tap beside the trunk's last buffer, never on a net of the
balanced tree. Pins within 20 um share a chain's end buffer: each table's
two clocks, and each bank pair across its channel. Each chain's length and
sizes are chosen by trial against the register mean, read again after every
chain, so that its pins arrive 33 ps before the mean at SS and at least
17 ps before it at FF, with a slew of at most 60 ps. The aim lies 3 ps
beyond the schedule because a chain's lead shrinks from SS to FF, where its
wires do not scale with its cells. The branch is fixed and dont_touch.

``make check-clock`` reports the memory clock pins apart from the
registers. At SS each pin must lie within 10 ps of the scheduled 30 ps
before the mean. At TT each must come before the mean and no earlier than
40 ps, and at FF at least 15 ps before it, so that the memory inputs' hold
is no worse than in release 2.0. The check also holds the tree's own
targets, 300 ps of insertion and 12 ps of register skew at SS.

6.2 Clock figures of release 1.1
--------------------------------

The figures of ``make check-clock`` on the layout of release 1.1 (run F6)
are given in the following table. Skew is now read on the registers alone.

.. table:: Clock figures of release 1.1

   ==========================================  ==============  ==============  ==============  =========
   Figure                                      SS              TT              FF              Limit
   ==========================================  ==============  ==============  ==============  =========
   ``clk_core`` insertion, latest sink         273.0 ps        206.5 ps        168.8 ps        350 ps
   ``clk_core`` mean register arrival          242.4 ps        183.1 ps        149.4 ps
   ``clk_core`` skew, registers                20.6 ps         16.1 ps         14.6 ps         80 ps
   memory clock pins from the mean             -38.6 to -22.5  -29.7 to -17.5  -25.7 to -14.4  section 6.1
   point registers from the mean               8.2 ps          6.4 ps          6.0 ps          30 ps
   feature registers from the mean             7.2 ps          4.7 ps          3.5 ps          30 ps
   ``hclk`` insertion, latest sink             177.0 ps        129.7 ps        105.3 ps        350 ps
   AHB registers from the mean                 7.3 ps          5.1 ps          5.1 ps          30 ps
   ==========================================  ==============  ==============  ==============  =========

The voxel tables come out earliest (-36.0 to -38.6 ps at SS) and the sum
banks latest (-22.5 to -32.9 ps): the choice is made on estimated wires at
the clock-tree stage, and the extracted wires move each pin by a few
picoseconds. The register skew rose from 9.9 ps, when it was read with the
memory pins, to 20.6 ps, because the memory buffers load some nets of the
tree after it was balanced.

6.3 Clock figures of release 2.0
--------------------------------

The figures of ``make check-clock`` on the layout of release 2.0 (run F8)
are given in the following table. The check reads the same tree with the
constraints of either grade, and its figures do not depend on the period.

.. table:: Clock figures of release 2.0

   ==========================================  ==============  ==============  ==============  ==============
   Figure                                      SS              TT              FF              Limit
   ==========================================  ==============  ==============  ==============  ==============
   ``clk_core`` insertion, latest sink         328.5 ps        245.4 ps        200.1 ps        350 ps
   ``clk_core`` mean register arrival          302.1 ps        226.4 ps        183.0 ps
   ``clk_core`` skew, registers                8.7 ps          8.8 ps          12.2 ps         80 ps; own
                                                                                               12 ps at SS
   memory clock pins from the mean             -32.1 to -25.1  -23.3 to -20.3  -19.0 to -16.6  section 6.1
   point registers from the mean               0.9 ps          1.8 ps          2.7 ps          30 ps
   feature registers from the mean             3.7 ps          1.5 ps          3.3 ps          30 ps
   ``hclk`` insertion, latest sink             216.7 ps        160.6 ps        129.9 ps        350 ps
   AHB registers from the mean                 4.2 ps          3.8 ps          4.3 ps          30 ps
   ==========================================  ==============  ==============  ==============  ==============

The register skew at SS falls from 20.6 to 8.7 ps, and the memory pins
spread over 7.0 ps instead of 16 ps. The price is insertion: to bring the
memories, which stand at the core's edges, 30 ps ahead, the builder delays
the registers' branches, and the latest sink arrives 55 ps later than in
release 1.1 (record N2, section 2).

6.4 Clock figures of release 2.1
--------------------------------

The figures of ``make check-clock`` on the layout of release 2.1 are given
in the following table (record N9 compares them with release 2.0's).

.. table:: Clock figures of release 2.1

   ==========================================  ==============  ==============  ==============  ==============
   Figure                                      SS              TT              FF              Limit
   ==========================================  ==============  ==============  ==============  ==============
   ``clk_core`` insertion, latest sink         277.1 ps        211.0 ps        173.5 ps        350 ps; own
                                                                                               300 ps at SS
   ``clk_core`` mean register arrival          252.4 ps        190.3 ps        155.2 ps
   ``clk_core`` skew, registers                11.3 ps         11.8 ps         12.3 ps         80 ps; own
                                                                                               12 ps at SS
   memory clock pins from the mean             -34.2 to -31.8  -28.3 to -23.7  -25.0 to -19.2  section 6.1
   point registers from the mean               5.8 ps          4.8 ps          4.1 ps          30 ps
   feature registers from the mean             2.6 ps          2.6 ps          3.4 ps          30 ps
   ``hclk`` insertion, latest sink             177.7 ps        132.3 ps        107.4 ps        350 ps
   AHB registers from the mean                 6.2 ps          5.1 ps          4.7 ps          30 ps
   ==========================================  ==============  ==============  ==============  ==============

The insertion falls by 51.4 ps against release 2.0 and lies 4.1 ps above
release 1.1's, and every memory pin keeps at least 19.2 ps of lead at FF
(2.0: 16.6 ps). The register skew rises from 8.7 to 11.3 ps, within its
target by 0.7 ps.

7 Scan chains
=============

Every flop is a scan flop, swapped in right after the floorplan. After a
first placement the flops of each clock are ordered along a serpentine over
24 horizontal bands of the core and cut into chains of equal length. In
release 1.0 these chains stayed, and 3,285 hold buffers sat on their links
(record L5): a link that crosses from one clock gate's branch to another
has the skew of two unshared paths and loses most of the common-path
credit, while a link on one leaf rarely fell short (record H1).

Since release 1.1 the chains are therefore ordered again once the tree is
built (stage ``scan_order``). Since release 2.1 the order is a depth-first
walk of each clock's tree from its port. At every clock net the children
(each buffer or clock gate with the flops below it, and the net's own flops
as one group) are taken nearest first: the next is the child that holds
the flop nearest by place to the last flop walked, ties to the first by
name, and the flops of a leaf follow the same rule one by one. Consecutive
leaves then share their deepest common buffer. Until release 2.0 the
leaves followed a Hilbert curve over the core by their centre, and
neighbouring leaves on the curve often hung from different branches
(record N7). The order is cut into the same chains as before, and spare
flops stay out of it. The chains of release 2.1 are listed in the
following table.

.. table:: Scan chains

   =====  ==========  ======  ====================  ====================
   Chain  Clock       Flops   Input                 Output
   =====  ==========  ======  ====================  ====================
   0      clk_core    947     ``scan_in[0]``        ``scan_out[0]``
   1      clk_core    948     ``scan_in[1]``        ``scan_out[1]``
   2      clk_core    948     ``scan_in[2]``        ``scan_out[2]``
   3      clk_core    948     ``scan_in[3]``        ``scan_out[3]``
   4      clk_core    948     ``scan_in[4]``        ``scan_out[4]``
   5      clk_core    948     ``scan_in[5]``        ``scan_out[5]``
   6      hclk        938     ``scan_in[6]``        ``scan_out[6]``
   7      hclk        939     ``scan_in[7]``        ``scan_out[7]``
   =====  ==========  ======  ====================  ====================

No chain mixes clocks, the lengths in a domain differ by one flop, and no
chain ends on a flop whose data comes, through up to four gates (six after
the port buffers), from the other clock or from ``rst_core_n``. The walk
keeps the shadow registers, whose data comes from the register file, in
one block, so a chain whose end would be such a flop takes the nearest
other flop of the walk as its last, and the lengths stay equal. The ports
keep their buffers; only the flop at either end changes, so the stage
repairs setup once for the moved ends before it repairs hold. In release
1.1, 7,355 of the 7,788 links join flops of one leaf, 72 flops of one clock
gate on two leaves and 361 flops of two branches, with 33.2 mm of link
length by place (``scan_order/links.rpt``). ``make check-chains`` traces
the chains through the final DEF. The scan flop has only QN, so the data
inverts at every link. ``scan_en`` reaches every flop and clock gate through
a tree of 343 BUFx4 buffers in two levels with at most 24 loads each, built
by place from the placement-time chain order, and stays. ``make scan-shift``
shifts a pattern through every chain of the routed netlist; it passed on R7,
through the new chains on F6, and on F8. In release 2.0, 6,553 of the 7,556
links join flops of one leaf, 228 flops of one clock gate on two leaves and
775 flops of two branches, with 27.6 mm of link length by place. In release
2.1, 6,954 links join flops of one leaf, 499 flops of one clock gate on
two leaves and 103 flops of two branches, with 23.6 mm of link length, and
9 scan inputs lie under the 10 ps repair target before the stage's hold
repair.

Release 1.2 added two flops, ``irq_status_q[4]`` and ``irq_enable_q[4]``, by
an ECO on release 1.1's layout. Both join chain 7 behind
``irq_status_q[3]``, on that flop's leaf (``clknet_leaf_31_hclk``), so the
links ``irq_status_q[3]``, ``irq_status_q[4]``, ``irq_enable_q[4]``,
``irq_enable_q[3]`` all stay on one leaf and no chain end moves. Chain 7
then held 940 flops against 937 in chain 6. For an ECO the rule of one flop
between the chains of a domain is therefore relaxed: the lengths may differ
by one flop plus the flops that the ECO adds, so that no existing link
changes leaf. ``make eco-check-chains`` and ``make eco-scan-shift`` (with
``ECO_NAME`` given) trace and shift the chains of an ECO's layout. Release
2.0 is built from the RTL again, and its chains follow the rule of one flop.

8 Margins
=========

The remaining sizes and margins of the floorplan are listed in the
following table.

.. table:: Margins

   ===============================  =========  ===============================================
   Margin                           Value      Reason
   ===============================  =========  ===============================================
   die to core                      2.16 um    pin access outside the rows
   memory halo                      2.0 um     pin access and the memories' own keep-out
   pin strip kept free of stacks    1.2 um     memory pins at 0.144 um pitch on M4
   bank channel                     14.0 um    65% local density, section 4
   channel mouth blockage           10 um      wires leaving the bank channels
   tap distance                     25 um      the platform's own tap distance
   placement density                62%        room for repair and the clock tree
   hold margin                      5 ps       the flow's hold slack exceeded sign-off's by at most
                                               3.8 ps where hold binds (record H2)
   hold repair target               10 ps      twice the margin: one covers the flow's optimism,
                                               sign-off keeps the other
   memory clock offset              30 ps      section 6.1
   ===============================  =========  ===============================================

The hold margin of release 1.0 was 20 ps, with no derivation; sign-off's
worst hold slack at FF, +20.6 ps, was that margin. Record H2 times the final
layout of release 1.0 on the flow's own extraction, one corner in a
session, and compares every endpoint's hold slack with sign-off's (run F4)
at FF and SS. Over the worst 200 endpoints of each kind whose sign-off
slack is under 40 ps, the flow saw at most 3.8 ps more than sign-off (scan
enables at FF; memory inputs +3.5 ps, data inputs +3.2 ps, scan inputs
+1.4 ps). At SS the worst hold slack is 44.8 ps, and no endpoint binds.
The margin is rounded up to 5 ps. Every hold repair (the scan-order stage,
global route and the extracted repair after detailed routing) aims at twice
the margin, so that sign-off, up to one margin less optimistic, keeps at
least the other. Release 1.1 signs off at +12.5 ps at FF (run F6), and the
same comparison on its layout (record H4, against F6) finds at most 4.2 ps
of optimism where hold binds, still within the margin.

The flow bars every weak size by the pattern ``*xp*``, which also bars the
kit's delay cells (HB1xp67 to HB4xp67). Until release 2.0 hold repair
therefore strung two or three BUFx2 cells on a short path. Since release
2.1 each hold repair frees the LVT and RVT delay cells for its own run
(``repair_hold`` in ``flow/common.tcl``), and one delay cell stands in for
a string, so the layout of release 2.1 took 233 hold buffers against 274
with buffers alone (record N7).

9 Spare cells
=============

Release 2.1 carries spare cells, so that a later fix of a few gates and a
register can be made in the metal layers alone. They stand in groups, which
the ``spares`` stage places after the taps and the power grid and before
the placement seed. Each group holds the 14 LVT cells listed in the
following table (``spare_kinds``).

.. table:: Spare group

   ===========  ========================  =====  ===========================
   Kind         Master                    Count  Cells
   ===========  ========================  =====  ===========================
   inverter     INVx2_ASAP7_75t_L         2      ``inv0``, ``inv1``
   NAND2        NAND2xp5_ASAP7_75t_L      2      ``nand0``, ``nand1``
   NOR2         NOR2xp33_ASAP7_75t_L      2      ``nor0``, ``nor1``
   AOI22        AOI22xp5_ASAP7_75t_L      1      ``aoi0``
   OAI22        OAI22xp5_ASAP7_75t_L      1      ``oai0``
   XOR2         XOR2xp5_ASAP7_75t_L       1      ``xor0``
   buffer       BUFx4_ASAP7_75t_L         1      ``buf0``
   scan flop    SDFHx1_ASAP7_75t_L        1      ``flop0``
   tie low      TIELOx1_ASAP7_75t_L       3      ``tie0``, ``tie1``, ``tie2``
   ===========  ========================  =====  ===========================

A group is named ``spare_<column>_<row>`` and its cells
``spare_<column>_<row>_<kind><n>``. Every input is tied low by a tie cell
of its own group, over the net ``spare_<column>_<row>_low<n>``, with at
most 12 pins on a tie: ``tie0`` holds the inverters, NAND2 and NOR2 cells,
``tie1`` the AOI22, OAI22 and XOR2, and ``tie2`` the buffer and every input
of the flop, its clock included. The outputs are open. The cells stand in
one row with each tie ahead of the cells it feeds, so that the tie nets
stay within a few microns, and a group of one row is 4.644 um wide.

The groups aim at a grid of 16 um from the core's corner over the open
rows. A grid point inside a memory's keep-out or a corridor is dropped.
Each corridor narrower than two grid steps between keep-outs that stand
side by side gets a column of groups on its centre line instead, spread
evenly over its length at about one grid step. The corridors of release 2.1
are listed in the following table, measured between the keep-outs.

.. table:: Spare corridors

   ========================  ================  ==========  ================  ======
   Corridor                  x um              Width um    y um              Groups
   ========================  ================  ==========  ================  ======
   beside the voxel tables   71.81 to 82.56    10.75       52.00 to 125.28   5
   bank channel 0-1          103.28 to 113.45  10.17       39.04 to 125.28   5
   strip between bank pairs  134.17 to 136.56  2.39        39.04 to 125.28   5
   bank channel 2-3          157.28 to 167.40  10.11       39.04 to 125.28   5
   ========================  ================  ==========  ================  ======

Each group takes the free place nearest its target, measured from the
group's centre. It stands in one row where it fits, and may stack over up to
three rows that share one window of x, each extra row counted as 4 um
farther, so that a group stacks only where one row has no room. In the
strip between the bank pairs the power grid leaves rows only in pairs, so
each group there stacks over three rows, 1.944 um wide and 1.89 um tall.

Every standard cell must lie within 20 um of a complete group, measured
from its centre to the group's box (Manhattan). Once the grid and the
corridors are filled, the stage finds the free site farthest from a group
and adds a group there until none lies beyond 18 um, 2 um inside the
reach. In release 2.1 the farthest free site lies
17.89 um from a group (146.51, 38.74 um, south of bank 2), so no group is
added, and the stage places 69 groups: 49 on the open grid and 20 in the
corridors. ``make check-spares`` checks the final DEF: every group holds
the cells of ``spare_kinds``, all fixed, every input is on a tie of its own
group with at most 12 pins, the outputs are open, and every other placed
cell lies within the reach of a complete group. Its planted fault removes
the group of bank channel 2-3 nearest the channel's mouth, because the
neighbours of an interior group of the open grid cover every cell within
its reach, and a fault there would pass.

The groups are placed fixed and marked dont_touch, with their tie nets,
before global placement, so that no later step moves, sizes or removes
them. The spare flop has a scan input but joins no chain: the scan stages
and the chain checks leave every ``spare_*`` cell out, so the flop keeps
its ties. The constraint check of the placement leaves the spare flops'
pins out, because they are unclocked by design, and the netlist compared
for equivalence leaves the groups out, as the RTL has none. That step stops
unless every tie drives only inputs of its own group and every other spare
output is open.

The groups add 86.5 um2 of cells, 0.38% of the core, so release 2.1 starts
placement at 54.86% (release 2.0: 54.50%), within the 55% bound of ``make check-utilization``
(section 1). The picture by unit (``layout_units.png``) marks each group
with a frame of its own colour.

9.1 Spares used by release 2.2
------------------------------

Release 2.2 writes the RELEASE register into release 2.1's routed layout on
17 spare gates of the four groups nearest the register file's address
decode and read logic, as the following table lists. No cell moves and no
flop is used, so the clock tree, the scan chains and the ``scan_en`` tree
are release 2.1's.

.. table:: Spare groups of release 2.2

   =============  ==========  =====================================  =====
   Group          Place       Logic                                  Gates
   =============  ==========  =====================================  =====
   ``spare_3_0``  57, 10 um   address decode of word 8, mapped word  7
   ``spare_3_1``  57, 26 um   word 8 with the mapped words; read     5
                              decode from ``word_q``, ``active_q``
                              and ``write_q``
   ``spare_4_1``  73, 26 um   read of word 8; ``hrdata[1]`` and its  4
                              buffer
   ``spare_4_0``  73, 10 um   ``hrdata[9]``                          1
   =============  ==========  =====================================  =====

The new wiring lies on M1 to M4 only (353 um in 42 nets), routed beside
the ``clk_core`` trunk, which runs on M6 over the ``haddr`` pins and on M7
over ``spare_4_0`` and ``spare_4_1`` and does not move. The 65 untouched
groups and the used groups' other cells stay tied for later changes.

The change is shown in the following figure from run F10 (``make
eco-doc-picture``). The whole block is on the left with the four spare
groups that the change uses, and the changed area on the right, with
release 2.1's M2 to M4 wiring dim, the new wiring by layer, the removed
wiring in red, the 17 used spare cells in green and the two base inverters
left dead in orange (record E2, ``runs/E2_release_register_eco.rst``).

.. figure:: layout_eco.png
   :width: 660px
   :alt: Release 2.2 ECO beside the whole block

   Release 2.2's change, run F10

10 Tall derivative
==================

The tall derivative, tall 1.0, is release 2.2's function (the RTL with
``eco/release_reg.patch`` applied to a copy) laid out again in a column
outline, for an SoC that places the block in a slot beside its NoC at most
128 um wide. It is built by ``make LAYOUT=tall`` in ``build/tall``. The flow
reads ``flow/layout_tall.tcl`` over ``flow/config.tcl`` when ``FLOW_LAYOUT``
is ``tall``, and every project check reads the same settings. The stages,
rules and margins of sections 1 to 9 apply unless this section gives other
values. The settings that differ are listed in the following table.

.. table:: Settings of the tall derivative

   ========================  ========================  =============================
   Setting                   Wide macro                Tall derivative
   ========================  ========================  =============================
   ``core_size``             184.032 x 123.120 um      123.120 x 183.870 um
   ``core_aspect``           1.5                       0.67
   ``y_grid``                2.16 um                   0.27 um
   ``macro_y_grid``          2.16 um                   2.16 um
   ``macro_arrangement``     ``row``                   ``stack``
   ``pin_order_file``        ``flow/indore_vfe.pins``  ``flow/indore_vfe_tall.pins``
   ``m9_offset``             2.7 um                    0.8 um
   ``repair_scope``          ``all``                   ``failing``
   ``scan_link_repair``      0                         1
   ``slvt_limit``            25%                       10%
   ``cts_cluster_diameter``  the tree builder's own    20 um
   ``hold_cells``            HB1xp67 to HB4xp67        HB3xp67, HB4xp67
   ========================  ========================  =============================

Run A1 compares the macro arrangements through global routing, and run A2
is the derivative's first flow to the final layout. Trials A4a to A4h
changed its clock tree and hold cells, and the final layout is that of
trial A4e, which ``make LAYOUT=tall`` builds (record A2, section 10).
Every stage up to the repair before the clock tree is the same in A2 and
A4e, so the outline, memory places, pins, power grid, channels and spare
groups hold for both. The other figures come from run F11, which rebuilt
A4e's layout byte for byte from a clean checkout and signed it off at both
grades, unless another run is named.

10.1 Outline
------------

The outline is the derivative's one departure from the requirements,
whose 3:2 rectangle with the long side east-west stays the rule of the wide
macro (specification, section 6). The tall die stays within the locked
area of 24,004 um2 and within 128 um of width, with the long side
north-south. Its derivation is given in the following table.

.. table:: Outline derivation, tall layout

   ========================================  =====================================
   Quantity                                  Value
   ========================================  =====================================
   standard cells, flops as scan twins       5,973.4 um2
   memories (4 banks, 2 voxel tables)        6,179.7 um2
   area at 54%                               22,505.7 um2
   0.67 rectangle                            122.796 x 183.278 um
   core width, snapped to 0.432 um           123.120 um (2,280 sites)
   cells at the start of placement           6,260.2 um2
   (spares and ``scan_en`` tree included)
   core height for a start of at most 55%    183.71 um or more
   core height within the locked die area    184.035 um or less
   core, snapped to the 0.27 um row          123.120 x 183.870 um (681 rows),
                                             22,638.1 um2
   utilization of the core at the floorplan  53.68%
   start of placement                        54.95%
   die, 2.16 um margin                       127.440 x 188.190 um, 23,982.9 um2
   ========================================  =====================================

The width follows from the 54% rectangle, as in section 1. The height does
not, because the spare groups and the ``scan_en`` tree add 286.8 um2 at the
start of placement, and a core of 183.278 um would start over the 55% bound
of ``make check-utilization``. Exactly one row count lies between that bound
and the locked die area, 681 rows of 0.27 um. The wide macro's grid of
2.16 um offers only 183.60 um, which starts at 55.03%, or 185.76 um, whose
die of 24,223.8 um2 exceeds the locked area. The tall core's height
therefore snaps to the row (``y_grid``).

The memories keep their y on the 2.16 um grid (``macro_y_grid``), the least
common multiple of the row and the 0.048 um pitch of the M4 tracks. In a
first attempt of run A2 the memories stood on the 0.27 um row, which put
all 1,488 memory pins off the M4 tracks, and detailed routing stopped on
pins without an access point.

``make LAYOUT=tall check-utilization`` holds the outline, the die area, the
die width of at most 128 um and the start of placement (54.95%). The
floorplan stage prints the 53.68% of the floorplan beside the size that
54% would ask for.

10.2 Macros
-----------

The sum banks keep the wide macro's pairs, orientations and channels at
the north edge. The voxel tables stand in one column below the back half of
bank 0 (arrangement ``stack``), as the following table lists.

.. table:: Memory placement, tall layout

   ========================================  ======  ========  ========  ==========
   Instance                                  Orient  x um      y um      Pins face
   ========================================  ======  ========  ========  ==========
   ``u_voxel_table.g_macro[0].u_ram``        R0      27.162    62.640    west
   ``u_voxel_table.g_macro[1].u_ram``        R0      27.162    25.920    west
   ``u_sum_memory.g_bank[0].u_bank``         MY      23.274    101.520   east
   ``u_sum_memory.g_bank[1].u_bank``         R0      54.162    101.520   west
   ``u_sum_memory.g_bank[2].u_bank``         MY      77.220    101.520   east
   ``u_sum_memory.g_bank[3].u_bank``         R0      108.108   101.520   west
   ========================================  ======  ========  ========  ==========

The banks are placed by the strap rule of section 2, the east pair first.
Bank 3 ends at 124.828 um, 0.452 um inside the core's east edge, and its
halo covers the rest. The search for a table place clear of the straps
starts at bank 0's west edge and moves east only, so the column stays
within bank 0's x range (27.162 to 35.522 um against 23.274 to 39.994 um).
Table 0 ends 5.28 um below bank 0. With its halo the column reaches
37.522 um, west of the mouth of channel 0-1, whose halo edge lies at
41.994 um. A table at the head of a channel would close its mouth, because
a table with its halos is 12.36 um wide and a mouth has 10.17 um free
between the banks' halos.

Two arrangements were compared in run A1, each built through global
routing by ``make LAYOUT=tall`` and ``make LAYOUT=tall_macros_north``
(``flow/trials/layout_tall_macros_north.tcl``), with the figures written
by ``scripts/arrangement_figures.tcl``. In the north arrangement all six
memories stand at the north edge, the bank channels are narrowed to
10.0 um, and the tables' column stands back to back with bank 0 at
x 17.172 um. The figures are given in the following table.

.. table:: Macro arrangements, run A1

   ===========================================  ====================  ====================
   Figure                                       ``stack``             ``north``
   ===========================================  ====================  ====================
   bank channels 0-1 and 2-3                    14.17, 14.17 um       10.01, 9.96 um
   free width at the channel mouths             10.17, 10.17 um       6.01, 5.96 um
   channel density at global routing            45.6%, 40.2%          47.3%, 39.5%
   setup WNS after detailed placement,          +110.6, +7.6 ps       +110.7, +5.7 ps
   1.066 and 1.2 GHz
   setup WNS at global routing,                 +90.7, +13.5 ps       +107.1, +14.7 ps
   1.066 and 1.2 GHz
   failing endpoints                            0                     0
   global routing overflow                      9 (M2 4, M3 3, M6 2)  19 (M6 12)
   routing resource used                        21.13%                20.42%
   wire length                                  396,084 um            384,810 um
   vias                                         361,572               356,327
   spare groups                                 67                    75
   start of placement                           54.95%                54.98%
   ===========================================  ====================  ====================

The stack arrangement is chosen. Its channel mouths keep 10.17 um free
against about 6 um, its global routing overflows on 9 edges against 19, and
its start of placement keeps 0.05 points to the 55% bound, where the north
arrangement keeps 0.02. The north arrangement's wire is 2.9% shorter and its
setup slack at 1.066 GHz after global routing is 16.4 ps larger, but both
meet setup at both grades. The placement of the north arrangement is drawn
in ``layout_tall_north_place.png`` and by unit in
``layout_units_tall_north_place.png``. The chosen arrangement is drawn at
placement in ``layout_tall_place.png`` and ``layout_units_tall_place.png``,
and as the final layout in ``layout_tall.png`` and ``layout_units_tall.png``.

The layout of run F11 is shown in the following three figures (``make
LAYOUT=tall doc-picture picture-units picture-units-place``): the final
layout, the cells by unit at the end, and the cells by unit at placement.
The four sum banks stand at the north edge, and the two voxel tables in
one column below the back half of bank 0, clear of both channel mouths.
Points enter the ingress in the west, the scatter-max sits beside the
tables, the accumulate in the bank channels, the matrix array and register
file fill the south, and the normalizer runs under the banks to the
feature pins in the east.

.. figure:: layout_tall.png
   :width: 214px
   :alt: Final layout of the tall derivative

   Final layout of tall 1.0, run F11

.. figure:: layout_units_tall.png
   :width: 214px
   :alt: Cells of the tall derivative by unit

   Cells of tall 1.0 by unit, run F11

.. figure:: layout_units_tall_place.png
   :width: 214px
   :alt: Cells of the tall derivative by unit at placement

   Cells of tall 1.0 by unit at placement, run F11

10.3 Pins
---------

The pins keep release 1.2's names, order along each edge, directions and
layers, and the edges of section 3. The south edge shrinks to 127.44 um
and its groups are respaced in ``flow/indore_vfe_tall.pins``. The west and
east edges grow to 188.19 um and keep their fractions. The groups are
listed in the following table, with fractions counted as in section 3.

.. table:: Pin groups, tall layout

   ==================================================  ======  ============  =====  =====
   Ports                                               Edge    Fraction      Layer  Count
   ==================================================  ======  ============  =====  =====
   ``clk_core``, ``hclk``, ``rst_core_n``              south   0.005-0.030   M5     3
   ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``    south   0.060-0.150   M5     17
   AHB-Lite (``hresetn`` to ``hrdata[31:0]``)          south   0.180-0.900   M5     87
   ``irq``                                             south   0.940-0.950   M5     1
   point stream (``pt_*``)                             west    0.080-0.600   M4     67
   feature stream (``ft_*``)                           east    0.040-0.290   M4     139
   ==================================================  ======  ============  =====  =====

``clk_core`` sits 0.64 um and ``hclk`` 2.22 um from the southwest corner,
inside the 10 um that the clock generator needs.

10.4 Channels, blockages and power grid
---------------------------------------

Halos, the hard blockages over the memories, the soft blockages across the
channel mouths and the taps are those of section 4. Both bank channels are
14.168 um wide, and the backs of the two pairs stand 6.338 um apart, which
leaves 2.34 um of rows between the halos. ``make LAYOUT=tall
check-floorplan`` reads a density of 47.3% in channel 0-1 and 42.3% in
channel 2-3 at detailed placement, against the limit of 65%.

The grid has the layers, widths and pitches of section 5. Its first VSS
strap on M9 is centred 0.8 um from the core's west edge (``m9_offset``),
against 2.7 um, half the pitch, in the wide macro. With the wide offset the
strap rule of section 2 left the east bank 3.96 um short of the core's east
edge, and the banks and the tables did not fit the core's width together.
With 0.8 um the east bank stands flush with the core's edge, as given in
section 10.2. The grid has 23 straps of each net. The static IR drop of
the tall layout is given in the integration notes (Indore-VFE integration
notes, appendix A.2).

10.5 Setup repair and scan links
--------------------------------

In the wide macro each setup repair may change any cell once an endpoint
fails. In release 2.1 the scan-order stage resized 27,858 cells for 165
failing endpoints and global routing 4,568, so the SLVT share rose from
8.7% after placement to 13.5% (record N10, review finding K1). The tall
derivative limits every setup repair to the paths that fail at its stage
(``repair_scope`` ``failing``, procedure ``repair_setup`` in
``flow/common.tcl``). Each cell with no pin under the 10 ps setup margin is
held by dont_touch for the repair. A first pass sizes and buffers without
threshold-voltage swaps, and a second pass may swap on what still fails.
Each stage writes its figures to ``repair_setup.tsv`` in its folder. Those
of the final layout are given in the following table, with the endpoints
and the scope of the first pass and the changes of both passes.

.. table:: Scoped setup repair, final tall layout

   ================  =========  ========  =======  =======  =====  =======  ==========
   Stage             Endpoints  Cells in  Resized  Swapped  Added  Removed  SLVT after
                     under      scope
                     10 ps
   ================  =========  ========  =======  =======  =====  =======  ==========
   ``repair``        245        11,335    864      0        1,706  460      8.37%
   ``cts``           309        2,509     247      0        358    99       8.29%
   ``scan_order``    167        2,084     151      5        375    133      8.38%
   ``global_route``  0          0         0        0        0      0        8.21%
   ``detail_route``  0          0         0        0        0      0        8.16%
   ================  =========  ========  =======  =======  =====  =======  ==========

The final netlist holds 3,634 SLVT cells of 44,532 (8.2%), against 13.5%
in releases 2.1 and 2.2. ``make LAYOUT=tall check-slvt`` holds the
derivative's own target of 10%. The wide macro keeps one unscoped repair,
because its rebuilt base must equal release 2.1's GDS.

A scan link adds a load to the ``QN`` net of the flop ahead of it. In the
second attempt of run A2, ``u_matrix.g_column[1].column_shift_q[4]`` drove
25 sinks once the chains were ordered, one over the fanout limit, and
``check-fanout`` failed. The tall settings therefore run the electrical
repair once the chains are ordered (``scan_link_repair``), and the busiest
flop output of the final netlist drives 22 sinks. The wide macro keeps 0,
and its rebuilt base still equals release 2.1's GDS.

10.6 Clock tree
---------------

The clock tree is built as in section 6: the ``clk_core`` trunk runs from
the southwest corner to the centre of its sinks, found by query, the
memory clock pins hang on their own chains from the tap with the schedule
of section 6.1, and ``hclk`` gets a tree of its own. The own targets are
those of release 2.1: 300 ps of insertion and 12 ps of register skew at
SS. The trunk's parts are listed in the following table.

.. table:: clk_core trunk, tall layout

   ===========================  ==================  ==========  ===============
   Part                         Place um            Layer       Length um
   ===========================  ==================  ==========  ===============
   net ``clk_core``             pin to buffer 0     M6, M7      6
   buffer 0                     3.19, 3.24
   net ``clk_core_trunk_0``     east                M6          59
   buffer 1                     60.75, 3.24
   net ``clk_core_trunk_1``     north               M7          64
   buffer 2, at the centre      62.53, 66.15
   net ``clk_core_tap``         root of the tree
   ===========================  ==================  ==========  ===============

The tree builder forms the leaf clusters of the tall layout at most 20 um
across (``cts_cluster_diameter``, passed as its sink clustering diameter).
With the builder's own clusters the register skew at SS came out at
12.8 ps in run A2, over the target, although the builder's own figure
after the tree was 6.2 ps. Routing and repair add the rest. A tighter skew
limit of the builder changed nothing, because its 20 ps did not bind, and
clusters of at most 24 sinks or of 15 and 25 um gave 13.2 to 15.8 ps
(record A2, section 10). With 20 um the builder's skew is 7.0 ps and the
final skew 10.3 ps. The tree takes 16,020 um of ``clk_core`` wire at the
clock-tree stage against 13,930 um in A2, and its latest sink arrives
11.7 ps later, within the insertion target. The wide macro leaves the
setting empty, so its tree is unchanged.

The figures of ``make LAYOUT=tall check-clock`` on the final layout are
given in the following table. The check gives the same figures with the
constraints of 1.066 GHz.

.. table:: Clock figures of the tall layout

   ==========================================  ==============  ==============  ==============  ==============
   Figure                                      SS              TT              FF              Limit
   ==========================================  ==============  ==============  ==============  ==============
   ``clk_core`` insertion, latest sink         290.8 ps        219.8 ps        179.7 ps        350 ps; own
                                                                                               300 ps at SS
   ``clk_core`` mean register arrival          266.7 ps        200.1 ps        162.1 ps
   ``clk_core`` skew, registers                10.3 ps         10.6 ps         11.7 ps         80 ps; own
                                                                                               12 ps at SS
   memory clock pins from the mean             -35.8 to -31.1  -29.9 to -22.7  -26.7 to -17.8  section 6.1
   point registers from the mean               2.9 ps          2.8 ps          2.8 ps          30 ps
   feature registers from the mean             3.2 ps          2.1 ps          2.6 ps          30 ps
   ``hclk`` insertion, latest sink             217.3 ps        162.7 ps        132.7 ps        350 ps
   AHB registers from the mean                 6.3 ps          5.2 ps          4.9 ps          30 ps
   ==========================================  ==============  ==============  ==============  ==============

The register skew meets its own target by 1.7 ps at SS, and every memory
pin keeps at least 17.8 ps of lead at FF. The insertion lies 13.7 ps above
release 2.1's and 9.2 ps inside the own target.

Hold repair in the tall layout frees only the two larger delay cells,
HB3xp67 and HB4xp67 in LVT and RVT (``hold_cells``), where the wide macro
frees all four (section 8). With all four, run A2 took 228 functional hold
buffers, over the target of 200 (record N7). With the two larger cells the
final layout takes 151, and 43 on scan links against 101.

The memory inputs take 134 hold buffers, over their target of 96. With
the 20 um clusters the clocks of the registers that write banks 0 and 1
arrive on average 1.6 ps before the register mean at FF, against 4.9 ps
after it with the builder's own clusters (trial A4c), while the memory
clock pins keep their place. Their paths into the banks' ``wd_in`` pins then fall under the hold
repair target. No trial met the skew and memory-input targets together,
and the memory-input target stays open, with 26 buffers in trial A4c as
the best figure.

10.7 Spare cells
----------------

The spare groups, their grid, corridors and reach are those of section 9.
The corridors of the stack arrangement are listed in the following table,
measured between the keep-outs. No keep-out stands beside the voxel
tables, so no corridor runs there.

.. table:: Spare corridors, tall layout

   ========================  ================  ==========  ================  ======
   Corridor                  x um              Width um    y um              Groups
   ========================  ================  ==========  ================  ======
   bank channel 0-1          41.99 to 52.16    10.17       99.52 to 186.03   5
   strip between bank pairs  72.88 to 75.22    2.34        99.52 to 186.03   5
   bank channel 2-3          95.94 to 106.11   10.17       99.52 to 186.03   5
   ========================  ================  ==========  ================  ======

The stage places 67 groups (938 cells, 84.0 um2, 0.37% of the core): 48
on the open grid, 15 in the corridors and 4 at free sites that lay beyond
18 um of a group (two west of the voxel tables, one between table 0 and
bank 0, and one at the north edge west of bank 0). The farthest free site
then lies 17.58 um from a group. ``make LAYOUT=tall check-spares`` finds
every group complete in the final layout, and every one of its 103,711
cells within reach. The farthest, an end cell of row 667 at the west edge
(2.21, 182.38 um), lies 17.63 um from ``spare_0_10``.

11 Memory derivative
====================

The memory derivative, mem64 1.0, is release 2.2's function with each sum
bank built from two ``fakeram_256x64`` halves, for SoCs whose memory
library offers single-port macros at most 64 bits wide (Indore-VFE
specification, section 7). It keeps the wide macro's outline, pins and
grid, and is built by ``make LAYOUT=mem64`` in ``build/mem64`` from its
own copy of the sources (``build/mem64/src``). The flow reads
``flow/layout_mem64.tcl`` over ``flow/config.tcl``. The stages, rules and
margins of sections 1 to 9 apply unless this section gives other values.
The settings that differ are listed in the following table.

.. table:: Settings of the memory derivative

   ========================  ========================  =================================
   Setting                   Wide macro                Memory derivative
   ========================  ========================  =================================
   ``memory_masters``        ``fakeram_256x128``,      ``fakeram_256x64``,
                             ``fakeregfile_128x64``    ``fakeregfile_128x64``
   ``func_sdc``,             ``indore_vfe_func.sdc``,  ``indore_vfe_mem64_func.sdc``,
   ``shift_sdc``             ``indore_vfe_shift.sdc``  ``indore_vfe_mem64_shift.sdc``
   ``bank_halves``           none                      ``u_macro_low u_macro_high``
   ``half_gap``              none                      7.68 um
   ``repair_scope``          ``all``                   ``failing``
   ``scan_link_repair``      0                         1
   ``slvt_limit``            25%                       10%
   ``cts_cluster_diameter``  the tree builder's own    20 um
   ``hold_cells``            HB1xp67 to HB4xp67        HB3xp67, HB4xp67
   ========================  ========================  =================================

The constraints of the derivative differ from the wide macro's only in the
memory cells that take the doubled derate, which ``make
check-constraints-mem64`` holds.

11.1 Banks of two halves
------------------------

Each bank keeps its column of release 2.2 (section 4), with the low half
(``write_data[63:0]``) to the south and the high half above it in the same
orientation, 7.68 um apart. Both halves then stand on the 2.16 um macro
grid (42.00 + 7.68 um is 23 steps), which keeps every pin on an M4 track,
and 3.68 um of rows run east to west between their halos. A bank is
91.68 um tall, from y 32.40 um to 124.08 um, 1.20 um below the core's
north edge, where no taller bank on the grid fits. The places are listed in
the following table.

.. table:: Sum bank halves, memory derivative

   ====================================  ======  ========  ================  ====
   Bank                                  Orient  x um      y um, low, high   Pins
   ====================================  ======  ========  ================  ====
   ``u_sum_memory.g_bank[0].u_bank``     MY      84.564    32.400, 82.080    east
   ``u_sum_memory.g_bank[1].u_bank``     R0      115.452   32.400, 82.080    west
   ``u_sum_memory.g_bank[2].u_bank``     MY      138.564   32.400, 82.080    east
   ``u_sum_memory.g_bank[3].u_bank``     R0      169.398   32.400, 82.080    west
   ====================================  ======  ========  ================  ====

The halves cannot abut. Exactly 42.000 um above the low half, the high
half's lowest pin lies 0.048 um from the low half's M4 obstruction, under
the kit's spacing of 0.072 um to a wide shape, and the router leaves one
violation a bank. Record M1 compares this arrangement with two legal
stackings without rows (0.096 um apart, and 0.072 um with the high half
mirrored) through detailed routing. Of the three, only the halves 7.68 um
apart met the register skew and the memory-input hold buffer targets. The
floorplan check holds each bank's halves (``bank_halves``), every pin of
every half on an M4 track (``bank_pin_tracks``) and the density of the
rows between the halves (``gap_density_*``, at most 65%).

The halves start 8.64 um further south than release 2.2's banks, so the
rows south of the banks lose that much height over 102 um. The start of
placement is 54.90%, under the 55% bound.

11.2 Pins
---------

The pins keep release 1.2's names, order, directions, layers and places,
from the wide macro's pin file ``flow/indore_vfe.pins``. The groups are
listed in the following table, with fractions counted as in section 3.

.. table:: Pin groups, mem64 layout

   ==================================================  ======  ============  =====  =====
   Ports                                               Edge    Fraction      Layer  Count
   ==================================================  ======  ============  =====  =====
   ``clk_core``, ``hclk``, ``rst_core_n``              south   0.005-0.030   M5     3
   ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``    south   0.060-0.160   M5     17
   AHB-Lite (``hresetn`` to ``hrdata[31:0]``)          south   0.200-0.700   M5     87
   ``irq``                                             south   0.720-0.730   M5     1
   point stream (``pt_*``)                             west    0.080-0.600   M4     67
   feature stream (``ft_*``)                           east    0.040-0.290   M4     139
   ==================================================  ======  ============  =====  =====

``clk_core`` sits 0.92 um and ``hclk`` 3.28 um from the southwest corner.

11.3 Clock tree and power grid
------------------------------

The memory branch reaches twelve clock pins, the eight halves and
``rclk`` and ``wclk`` of each table, in six ends: one for each table and
one for each pair of halves that face each other across a bank channel.
The grid is the wide macro's, with the halves' M4 supply stripes reached by
stacks under the M9 straps and M8 straps over the memories. Sign-off's IR
check gave the same worst drop in every arrangement of record M1, at a
voxel table's node, so the denser M8 pitch over the memories that the grid
stage offers (``memory_m8_pitch``) is not used.

11.4 Pictures
-------------

The chosen arrangement is shown at detailed placement in
``layout_mem64_place.png`` and ``layout_units_mem64_place.png``, and as the
final layout in ``layout_mem64.png`` and ``layout_units_mem64.png``. The
mirrored arrangement of record M1 is shown at detailed placement in
``layout_mem64_mirrored_place.png`` and ``layout_units_mem64_mirrored_place.png``.

.. figure:: layout_mem64.png

   Final layout of the memory derivative

.. figure:: layout_units_mem64.png

   Final layout of the memory derivative by unit
