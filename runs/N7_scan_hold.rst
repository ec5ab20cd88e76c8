.. ===========================================================================
.. N7_scan_hold.rst: scan order by the tree and memory-input hold
.. ===========================================================================

================================================
N7 Scan order by the tree and memory-input hold
================================================

Release 2.0 left 758 hold buffers against 289 in release 1.2: 462 on scan
links (1.2: 101), 96 at memory inputs (1.2: none) and 200 functional, 186
of them behind input ports. This record changes the scan order of the
scan-order stage and measures it on release 2.0's own clock tree, and
breaks the memory-input buffers of release 2.0 down by endpoint and cause.

Release 2.0 figures come from run V6 (commit 7435d6b), its build and its
sign-off reports. The new order was measured in a copy of that build in
which the scan-order stage and every stage after it were run again with the
``flow/scan_order.tcl`` of commit 97c04df, all other flow files equal to
those of 7435d6b. Rerun with the old script, the copy gives V6's
scan-order database bit for bit, so the differences below come from the
order. Counts are those of ``scripts/count_hold_buffers.tcl`` on the final
layout, and slacks are the flow's own extraction at the 1.2 GHz grade
unless sign-off is named.

1 Scan order
============

Release 2.0 grouped each clock's flops by leaf and ordered the leaves along
a Hilbert curve by their centre. On release 2.0's tree, with 1,006 leaves
of 7.5 flops on average, neighbouring leaves on the curve often hang from
different branches. A link between two branches carries the skew of
the unshared clock paths and little common-path credit (record H1), and 738
of release 2.0's links had four or more drivers on the capture side below
the last driver that both clock paths share.

The stage now walks each clock's tree depth first from the clock port. At
every clock net the children (each buffer or clock gate with the flops
below it, and the net's own flops as one group) are taken nearest first:
the next child is the one holding the flop nearest, by place, to the last
flop walked, and ties go to the first by name. The flops of a leaf follow
the same rule one by one. Consecutive leaves then share their deepest
common buffer. The order is cut into chains of equal length as before, and
the chain-end rule, the port ends and the removal of stale repeaters are
unchanged. Taking the children by the Hilbert key of their centre gave the
same classes but 35.6 mm of links against 23.5 mm (both before the cut into
chains), because the curve jumps where a subtree ends, so it was not kept.

The links of both orders on release 2.0's tree are compared in the
following table. The 2.0 column is ``scan_order/links.rpt`` of V6, with the
drivers apart traced in V6's scan-order database.

.. table:: Scan links on release 2.0's tree

   =================================  ==============  ==============
   Links                              2.0 (V6)        tree walk
   =================================  ==============  ==============
   on one leaf                        6,553           6,551
   on one clock gate, two leaves      228             906
   across branches                    775             99
   length by place                    27.6 mm         23.6 mm
   1 driver apart                     133             587
   2 drivers apart                    77              313
   3 drivers apart                    55              45
   4 drivers apart                    201             30
   5 drivers apart                    277             16
   6 drivers apart                    197             14
   7 drivers apart                    63              0
   =================================  ==============  ==============

The stage's own report of the new order reads::

   Scan links                      order      2.0
   on one leaf                      6551     6553
   on one clock gate                 906      228
   across branches                    99      775
   length um                       23578    27575
   Endpoints under 10 ps of hold slack before repair: SI 6 D 248 memory 0 other 0

Before the stage's hold repair, 6 scan inputs were under the 10 ps repair
target against 34 in V6. Timed straight after the order, before the
stage's setup repair too, the figures are 6 against 33. The hold buffers of
the final layouts are compared by class in the following table.

.. table:: Hold buffers of the final layout by class

   ==================================  =======  ========  ==========
   Class                               1.2      2.0 (V6)  tree walk
   ==================================  =======  ========  ==========
   scan links                          101      462       52
   memory inputs                       0        96        87
   functional                          188      200       207
   functional, from input ports        -        186       186
   functional, from registers          -        14        21
   total                               289      758       346
   inserted by the scan-order stage    -        143       106
   inserted by global routing          -        325       132
   inserted by detailed routing        -        287       108
   ==================================  =======  ========  ==========

Both totals include 3 buffers of the clock-tree stage, and the setup repair
of global routing removed 3 buffers in the new run. The worst setup at SS on the flow's
extraction is +10.5 ps (V6: +15.4 ps), and the worst hold at FF +12.5 ps
(V6: +12.8 ps), on a scan link in both. ``make check-chains`` and
``make scan-shift`` passed on the new layout.

Spare flops (``spare_*_flop0``) have a scan input but sit on no clock net,
so the placement-time stitch stopped on them and the scan-order stage would
have counted them missing from the walk. Both steps now leave them out and
print their count. With one spare group's flop and tie added to V6's
databases, the old steps stopped ("flop spare_0_0_flop0 has no known
clock", "the walk of the trees reached 7564 of 7565 scan flops"), and the
new ones passed and left the spare's four pins on its tie net. Without
spares, the new stitch writes V6's database bit for bit.

2 Memory-input hold buffers of release 2.0
==========================================

``make memory-hold`` times V6's final database and SPEF, FF and SS each in
a session of its own, and sets every memory-input hold buffer against
sign-off's hold slack of V6 at its input. A unit is the chain of hold
buffers on the worst hold path through a buffer to a memory input, and each
buffer is counted in the unit of its own worst path. The slack without a
unit is the slack with it less the delay that its hold buffers add on that
path at that corner, from each buffer's input pin to its output pin. The
slack with it is sign-off's at the input, or the flow's where sign-off's
worst path into that input does not pass through the buffers (one unit at
FF, two at SS). The estimate keeps the wires as routed and ignores the load
that each buffer takes off the cell ahead of it, which would slow that cell
once the buffer goes, so it errs on the low side.

The buffers are grouped by the memories and pins that their fanout reaches
in the following table. A shared buffer sits at the register's output,
before its net splits to the memories.

.. table:: Memory-input hold buffers by endpoint

   ======================================  ======================  =======
   Memory                                  Pins                    Buffers
   ======================================  ======================  =======
   sum banks 0 to 3, shared                write data (wd_in)      34
   sum banks 0 and 1, shared               write data (wd_in)      1
   sum bank 0                              write data (wd_in)      18
   sum bank 1                              write data (wd_in)      14
   sum bank 2                              write data (wd_in)      11
   sum bank 3                              write data (wd_in)      14
   voxel tables 0 and 1, shared            write data (wdata_in)   1
   voxel table 1                           write data (wdata_in)   1
   voxel tables 0 and 1, shared            read enable (ren_in)    1
   voxel table 1                           write enable (wen_in)   1
   total                                                           96
   ======================================  ======================  =======

The causes are tested in order on the start of the worst path through each
buffer and the pins it reaches. Their units are summarized in the following
table, slacks at FF and SS in ps, the worst of each cause.

.. table:: Memory-input hold buffers by cause

   ===================  =======  =====  =====  =======  ==========  ==========  ===========  =======  ==========
   Cause                Buffers  Units  Cells  FF with  FF without  FF under 0  FF under 10  SS with  SS without
   ===================  =======  =====  =====  =======  ==========  ==========  ===========  =======  ==========
   (a) denominator add  2        2      2      +37.1    +18.8       0           0            +123.7   +91.4
   (b) sum write        92       88     1      +23.7    -1.7        4           19           +98.1    +53.8
   (c) other            2        2      2      +33.2    +15.0       0           0            +127.9   +86.8
   ===================  =======  =====  =====  =======  ==========  ==========  ===========  =======  ==========

(b) Each ``u_accumulate.sum_q`` register drives the same write-data bit of
all four sum banks through one inverter (an INVx4 of setup repair, which
also restores the polarity of QN). At FF the register's clock arrives at
about 169 ps and the banks' clocks at 174 to 177 ps. The bank needs its
50 ps hold time plus some 5 ps of skew and the 8 ps uncertainty, less about
7 ps of common-path credit, about 56 ps in all. The data path gives about
57 ps before its wires (43 ps from the clock to QN, 13 to 16 ps through the
inverter), so such a path starts about 1 ps over its hold time, well under
the 10 ps repair target, and only its wires lift it. The path of record N5 at
+19.9 ps, ``sum_q[21]`` to bank 3's ``wd_in[21]``, needed no buffer because
its wire from the inverter to bank 3 adds 20.7 ps at FF, as the flow times
it::

   169.2  u_accumulate.sum_q[21]$_DFFE_PP_/CLK
   213.0  u_accumulate.sum_q[21]$_DFFE_PP_/QN                43.8
   226.2  rebuffer166/Y (INVx4)                               13.2
   246.9  u_sum_memory.g_bank[3].u_bank.u_macro/wd_in[21]     20.7
   227.1  required: clock 176.3, uncertainty +8.0, CRPR -7.2, hold +50.0
    19.9  slack

The same bit of banks 0, 1 and 2 took one buffer each (``hold7338``,
``hold7540``, ``hold7607``), and without them the estimate still gives
+14.8, +16.2 and +19.9 ps. Taken out one unit at a time with the others
kept, only 6 of the 92 units (8 buffers, all of cause b) fall under the
10 ps target, and one (bank 1 ``wd_in[29]``, -1.6 ps) under 0. Taken out
all at once, 20 memory inputs fall under 10 ps and 4 under 0, ``wd_in[29]``
of every bank at -1.7 to -1.0 ps. At SS no memory input falls under
+53.8 ps without its buffers. Of the 96 buffers, 2 came from the clock-tree
stage, 9 from the scan-order stage, 69 from global routing and 16 from
detailed routing.

(a) The denominator add (``denominator_q`` plus ``weight_denominator``)
writes the voxel tables' ``wdata_in[51:28]``, not the sum banks. Two of its
bits took a buffer: ``wdata_in[29]`` of table 1 from ``denominator_q[1]``
and ``wdata_in[50]`` of both tables from ``denominator_q[22]``, each through
two cells, at +18.8 and +21.9 ps without them.

(c) The voxel tables' enables are decoded from the voxel's low bit, which
selects the table. ``ren_in`` of both tables (from ``frame_voxel_q[0]``) and
``wen_in`` of table 1 (from ``voxel_stage2_q[0]``) took a buffer each, at
+20.8 and +15.0 ps without them. No address pin took a buffer.

3 Release 2.1
=============

Release 2.1 is a new layout of the same RTL, whose register tree is built
without the memory clock pins, whose clock gates stand at their registers'
centre, and which adds spare cell groups (records N8 and N9). Its scan
order is the walk of section 1 on its own tree. Two changes came with it.
The walk keeps the shadow registers, loaded from the register file, in one
block, and on a first layout chain 4 fell wholly among them and ended on
one, which ``make check-chains`` failed in a trial of sign-off's planted
faults; a chain whose end would be such a flop now takes the nearest other
flop of the walk as its last. And hold repair may now take the kit's delay
cells (HB1xp67 to HB4xp67), which the flow's pattern for weak sizes barred,
so that one delay cell stands in for a string of buffers.

The hold buffers of the trials on the 2.1 placement are given in the
following table (``scripts/count_hold_buffers.tcl`` on each final layout).

.. table:: Hold buffers of the 2.1 trials

   ==========================================  ============  ===========  ==============  =========
   Trial                                       Scan links    Memory       Functional      Total
   ==========================================  ============  ===========  ==============  =========
   branch, gates where the placer left them    41            61           211 (210 port)  313
   branch, gates at their registers' centre    43            3            228 (195 port)  274
   the same, delay cells for hold (2.1)        40            2            191 (154 port)  233
   ==========================================  ============  ===========  ==============  =========

Only the last trial meets every class. The functional class is mostly the
input ports' hold, whose minimum input delay of 0 ps refers to the
registers' mean clock arrival, so each input bit takes a buffer or a
delay cell. Of the 37 buffers that start at a register, 28 lie on the
transfers from the shadow registers to the matrix columns' weight and bias
registers, direct flop-to-flop paths between two gated subtrees. The
figures of release 2.1 are compared with the targets in the following
table. The layout is that of commit f135447, whose flow equals run F9, and
the sign-off slacks are run F9's at 1.066 GHz, which the 1.2 GHz run
repeats for hold.

.. table:: Release 2.1 against the targets

   ===================================  =============  ==============  ==============================
   Figure                               Target         2.1             Source
   ===================================  =============  ==============  ==============================
   links on one leaf                                   6,954           ``scan_order/links.rpt``
   links on one clock gate, two leaves                 499             ``scan_order/links.rpt``
   links across branches                               103             ``scan_order/links.rpt``
   link length by place                                23.6 mm         ``scan_order/links.rpt``
   scan inputs under 10 ps, stage                      9               ``scan_order/hold_before.rpt``
   memory inputs under 10 ps, stage                    0               ``scan_order/hold_before.rpt``
   hold buffers, scan links             at most 101    40              ``count_hold_buffers.tcl``
   hold buffers, memory inputs          at most 96     2               ``count_hold_buffers.tcl``
   hold buffers, functional             at most 200    191             ``count_hold_buffers.tcl``
   memory-input buffers, (a), (b), (c)                 0, 2, 0         ``make memory-hold``
   hold at FF, sign-off                 at least 0 ps  +11.9 ps        sign-off, ``timing/func/FF``
   hold at SS, sign-off                 at least 0 ps  +30.9 ps        sign-off, ``timing/func/SS``
   ===================================  =============  ==============  ==============================

Both memory-input buffers of release 2.1 are of cause (b), on
``wd_in[58]`` and ``wd_in[65]`` of bank 2, at +8.3 and +15.9 ps at FF
without them. With the memory clocks at least 19.2 ps before the register
mean at FF (2.0: 16.6 ps), the sum writes that took 92 buffers in release
2.0 start above the repair target.

4 Not checked
=============

Sign-off was not run on the walked layout of release 2.0 (section 1), so
its figures are the flow's own. Its scan-order stage repaired setup along a different course (47 cells
resized against 7,281 in V6, which swapped 6,245 to another threshold),
which also moves the functional and memory-input counts. Only the scan
inputs before repair (6 against 33) isolate the order. The memory-input
buffers were not retimed at the stage that inserted them, so why global
routing took 69 that the final layout barely needs is not shown.
