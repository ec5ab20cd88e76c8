.. ===========================================================================
.. specification.rst: Indore-VFE block specification
.. ===========================================================================

==============================
Indore-VFE block specification
==============================

1 Design
========

Indore-VFE is the attention-pooled voxel feature encoder of a lidar perception
SoC. It takes the points of one tile, groups them by a tile-local voxel index
(0 to 255) and sends one 16-channel INT8 feature vector for each occupied
voxel. Each point gives eight INT8 input features. A small matrix maps them to
16 output features and one attention logit. Within each voxel the output
features are averaged with weights exp(logit - voxel maximum), so the pooled
vector leans towards the points with the largest logits.

The work is done in three passes over a tile. The point source sends the
tile's points twice, once for pass 1 and once for pass 2, in the same order.

.. table:: Passes of one tile

   =====  ==========================================  ==================
   Pass   Work                                        Rate
   =====  ==========================================  ==================
   1      logit of each point, maximum per voxel      one point a cycle
   2      weight, weighted feature sums, denominator  one point in 4
   3      normalized vector of each occupied voxel    one voxel in 4
   =====  ==========================================  ==================

The block is one flat hard macro, ``indore_vfe``, in the ASAP7 kit. The ports
and registers are defined in the interface description (``interface.rst``),
and the integration rules in the integration notes (``integration.rst``).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Two clocks are used, and they are asynchronous to each other. One layout
serves two speed grades of ``clk_core``, 1.066 GHz and 1.2 GHz, with the
same cycle behaviour at the ports.

.. table:: Clocks

   ============  ====================  ========================================
   Clock         Frequency             Logic
   ============  ====================  ========================================
   ``clk_core``  1.066 GHz (938 ps)    streams, datapath, memories, sequencer
                 or 1.2 GHz (833 ps)
   ``hclk``      400 MHz               AHB-Lite register file, interrupt
   ============  ====================  ========================================

2.2 Crossings
-------------

Configuration crosses from ``hclk`` to ``clk_core`` as held data. A tile start
is a four-phase request and acknowledge pair (the load pair), each direction
through a two-flop synchronizer. The core acknowledges only while it is idle,
and in that cycle it copies every configuration register into its own shadow
registers, so the next tile's configuration may be written while a tile runs.

At the end of a tile the core copies its status counters and error flags into
return registers, and two cycles later raises the request of a second
four-phase pair (the return pair). The register file captures the return registers once the request
is synchronized, and in the same ``hclk`` cycle sets its interrupt status: DONE
always, ERROR for a tile with errors and, from release 1.2 on, DROP for a tile
with dropped points. The return registers have
no reset and change only while the return pair is idle, so neither reset can
change them while ``hclk`` samples them.

Two level signals also cross: the core's busy state into ``hclk`` and each
domain's reset state into the other domain. No event crosses as a toggle.

2.3 Resets
----------

``rst_core_n`` is asynchronous. It passes a two-flop synchronizer, and the
synchronized reset is a synchronous reset of every ``clk_core`` control flop.
``hresetn`` is the AHB reset, released synchronously to ``hclk``, and is a
synchronous reset of the register file. Configuration data (weights, biases
and shifts, in both domains) has no reset. It must be written before the first
start.

.. table:: Effect of each reset alone

   ==============  ==========================================================
   Reset           Effect
   ==============  ==========================================================
   ``rst_core_n``  The running tile is aborted. Sequencer, pipelines,
                   occupancy, counters and both pairs' core side return to
                   idle. ``pt_tready`` and ``ft_tvalid`` are low while the
                   core is in reset. The register file sees the core's reset
                   state, clears its tile-running and load-pending flags, and
                   sets ``ABORT`` in ``IRQ_STATUS`` if ``TILE_RUNNING`` is 1,
                   as the interface description says (section 4).
   ``hresetn``     The register file's control, status and interrupt
                   registers return to their reset values, and both pairs'
                   ``hclk`` side returns to idle. A running tile continues to
                   its end. Its result is still sent on ``ft_*``, but its
                   return transfer is dropped, so no done event is reported.
                   Starts are refused while ``STATUS.BUSY`` reads 1, and
                   ``STATUS.BUSY`` resets to 1 until two ``hclk`` edges after
                   ``hresetn`` is released.
   ==============  ==========================================================

An AHB transfer whose data phase ends on an ``hclk`` edge at which
``hresetn`` is low has no effect, so a start written then begins no tile. A
start whose load request is still pending when ``hresetn`` falls may or may
not run its tile, because the core may already have seen the request. If it
runs, it is not reported, like any tile that runs through ``hresetn``.
``STATUS`` reading ``BUSY`` 1 with ``TILE_RUNNING`` 0 after ``hresetn`` shows
such an unreported tile. It waits in pass 1 until the point source sends both
its passes, or ends at once with ``rst_core_n``, and starts are refused until
then.

A reset must be held low for at least the length given in the interface
description (``interface.rst``, section 6), so that each synchronizer, each
pipeline and the other domain's side of both pairs sees it. The same section
gives the window after the last beat in which a core reset always aborts the
tile.

After ``rst_core_n`` the point source must restart at pass 1 of a new tile,
and both stream neighbours must discard the partial tile (``integration.rst``).

2.4 Modes
---------

.. table:: Modes

   =========  =============================================================
   Mode       Description
   =========  =============================================================
   ``func``   Both clocks at their functional frequency, ``scan_en`` low.
   ``shift``  Both clocks at 100 MHz from the tester, ``scan_en`` high.
              Every flop is in one of eight scan chains.
   =========  =============================================================

2.5 Clock gates
---------------

Registers that load rarely are clocked through integrated clock-gating cells,
whose test enable is ``scan_en``, so every gate is open in shift mode. The
following table lists every gate in functional mode. A gate passes the clock
edge at the end of each cycle in which it is open, and no other edge.

.. table:: Clock gates, functional mode

   ==============  =======  ============  ========================  ==============================================
   Gate            Count    Clock         Flops it holds            Open in exactly these cycles
   ==============  =======  ============  ========================  ==============================================
   register word   69       ``hclk``      one configuration word    the cycle that completes an OKAY write to the
                                          (32 ``FWEIGHT``, 2        word (``hreadyout`` high); never in
                                          ``LWEIGHT``, 16           ``hresetn``, so configuration keeps its value
                                          ``FBIAS``, 16             over that reset
                                          ``MSHIFT``, ``LBIAS``,
                                          ``FSHIFT``, ``LSHIFT``)
   shadow channel  16       ``clk_core``  weights, bias and matrix  the cycle in which the core acknowledges a
                                          shift of one output       tile start and copies the configuration, and
                                          channel                   every cycle of the synchronized core reset
   shadow logit    1        ``clk_core``  logit weights, bias and   as the shadow channel gates
                                          shift, ingress shifts
   matrix column   COLUMNS  ``clk_core``  the column's weight,      from the first cycle in which ``pt_tready`` is
                                          bias, shift and           high in pass 2 to the cycle in which the last
                                          multiplier registers,     pass 2 point's last sum is written (14 cycles
                                          and the column feature    after it is accepted, 18 at ``COLUMNS`` = 2),
                                          registers                 and every cycle of the synchronized core reset
   normalizer      1        ``clk_core``  search, voxel context,    from 11 cycles after the last pass 2 point is
                                          reciprocal and scaling    accepted (15 at ``COLUMNS`` = 2) to the cycle
                                          registers of pass 3       in which the beat with ``ft_tlast`` is sent,
                                                                    and every cycle of the synchronized core reset
   return          1        ``clk_core``  return registers          the first cycle after the beat with
                                          (points, dropped,         ``ft_tlast`` is sent in which the return pair
                                          voxels, errors)           is idle, once a tile; never in the
                                                                    synchronized core reset
   ==============  =======  ============  ========================  ==============================================

The normalizer's gate opens four cycles before pass 3 starts, because its
search runs ahead of the first sums read. The synchronized core reset opens
every ``clk_core`` gate but the return gate, so the gated flops that have a
reset see it. The return registers have no reset and must not change while
``hclk`` may sample them (section 2.2).

3 Number formats
================

The following table lists every number format. ``sat8`` clamps to -128..127,
``sat16`` to -32768..32767, and ``>>>`` is an arithmetic (floor) shift.

.. table:: Number formats

   ==================  ========================  ============================
   Quantity            Format                    Range
   ==================  ========================  ============================
   x, y, z             INT16, millimeters        -32768..32767
   intensity           UINT8                     0..255
   input feature f     INT8                      -128..127
   weight W            INT8                      -128..127
   bias B              INT32                     full range
   shift               5 bits (matrix), 4 bits   0..31, 0..15
                       (ingress)
   output feature      INT8 after ReLU           0..127
   logit               signed Q8.8 (INT16)       -128.0..127.996
   attention weight    unsigned Q1.15            0..1.0 (0..32768)
   sum                 unsigned 32 bits          0..2^32-1
   denominator         unsigned Q9.15, 24 bits   0..512
   pooled feature      INT8                      0..127
   ==================  ========================  ============================

Round half to even of an integer a shifted right by s bits is written
``rhe(a, s)``. With q = a >>> s and r = a - q * 2^s:
rhe = q when s = 0; otherwise rhe = q + 1 when r > 2^(s-1), or when
r = 2^(s-1) and q is odd; otherwise rhe = q.

4 Function
==========

4.1 Point
---------

A point is one 64-bit beat on ``pt_tdata``. ``pt_tlast`` marks the last
point of each pass.

.. table:: Point fields

   ===========  ======  =================
   Field        Bits    Format
   ===========  ======  =================
   x            15:0    INT16
   y            31:16   INT16
   z            47:32   INT16
   intensity    55:48   UINT8
   voxel        63:56   UINT8, 0..255
   ===========  ======  =================

4.2 Input features
------------------

Each input feature is its source value shifted right arithmetically by its own
4-bit shift ``FSHIFT[i]`` and saturated to INT8. Intensity is zero-extended,
and abs(x) + abs(y) is formed in 18 bits, so neither wraps.

.. table:: Input features

   =====  ====================  =========================
   Index  Source                Feature
   =====  ====================  =========================
   0      x                     sat8(x >>> FSHIFT[0])
   1      y                     sat8(y >>> FSHIFT[1])
   2      z                     sat8(z >>> FSHIFT[2])
   3      x                     sat8(x >>> FSHIFT[3])
   4      y                     sat8(y >>> FSHIFT[4])
   5      z                     sat8(z >>> FSHIFT[5])
   6      intensity             sat8(intensity >> FSHIFT[6])
   7      abs(x) + abs(y)       sat8((abs(x)+abs(y)) >> FSHIFT[7])
   =====  ====================  =========================

Features 0 to 2 take small (fine) shifts and features 3 to 5 large (coarse)
ones, but the hardware treats all eight alike.

4.3 Matrix array
----------------

The array has 16 output channels c (0..15) and one logit channel. Each channel
forms a 32-bit two's complement accumulation, which wraps:

   acc[c] = B[c] + sum over i of W[c][i] * f[i]

and requantizes it with its own 5-bit shift S[c]:

   feature[c] = min(127, max(0, rhe(acc[c], S[c])))

   logit = sat16(rhe(accL, SL))

where accL, BL, WL and SL are the logit channel's. The logit is read as signed
Q8.8.

The array has ``COLUMNS`` feature columns (4 by plan, 2 accepted) and one logit
column. In pass 2 a weight-group select steps through 16/COLUMNS groups, one a
cycle. Group g computes channels COLUMNS*g to COLUMNS*g + COLUMNS - 1. Each
column is pipelined over three cycles. The first forms the 64 partial products
of the eight products (Baugh-Wooley) and reduces them by six carry-save levels
to seven rows. The second adds the rows and the bias, and the third
requantizes. The products are never formed one by one, and the result is the
same in every bit as the wrapping sum above.

4.4 Voxel table and pass 1
--------------------------

The voxel table is two 128 x 64 two-port macros. Voxel v lies in macro v[0],
row v[7:1]. A row holds one entry.

.. table:: Voxel-table entry

   ===========  ======  ===============================================
   Field        Bits    Meaning
   ===========  ======  ===============================================
   max          15:0    largest pass 1 logit, Q8.8
   count1       21:16   points kept in pass 1, 0..32
   count2       27:22   points kept in pass 2, 0..32
   den          51:28   denominator, unsigned Q9.15
   (unused)     63:52   written as zero
   ===========  ======  ===============================================

A 256-bit occupancy register marks valid entries. It is cleared when a tile
starts. In pass 1 each accepted point is handled as follows.

1. If its voxel is not occupied, the whole entry is written as max = logit,
   count1 = 1, count2 = 0, den = 0, and the voxel becomes occupied.
2. Otherwise, if count1 is 32, the point is dropped and ``DROPPED`` counts it.
   From release 1.2 on, a tile that drops any point also sets
   ``IRQ_STATUS.DROP`` when its return transfer is captured.
3. Otherwise max = max(max, logit) and count1 = count1 + 1.

Pass 1 takes one point a cycle. An entry is read, updated and written one cycle
later. The following point reads the same row during that write and gets the
old value, so the written value is forwarded to it.

4.5 Exponent
------------

In pass 2 each point's weight is computed from its logit L and its voxel's
pass 1 maximum M. The difference d = L - M is formed in 17 bits. A positive d
(possible only when pass 2 differs from pass 1) is clamped to 0. It sets the
``LOGIT`` error when the point is kept (4.6), because a point dropped at the
cap may rightly exceed the maximum and an unseen voxel has none. The weight is
found from t = -d (Q8.8, 0 to 65,535) as follows.

- t > 4096 gives weight 0.
- Otherwise i = t[12:6] and u = t[5:0], and
  weight = E[i] - ((E[i] - E[i+1]) * u >> 6), with E[65] taken as E[64].

The table E holds 65 unsigned Q1.15 values, E[k] = floor(32768 * exp(-k/4) +
0.5), which Appendix A lists. The interpolation is truncated.

4.6 Pass 2
----------

A pass 2 point is dropped, writing nothing but keeping its slots, in two
cases:

- its voxel is not occupied (error ``UNSEEN``);
- its voxel's count2 equals its count1, so both passes keep the same points.

Otherwise count2 = count2 + 1, den = den + weight, and for each channel c

   SUM[v][c] = SUM[v][c] + weight * feature[c]

where a voxel's first kept pass 2 point (count2 = 0 before it) adds to zero.
The products are at most 32768 x 127, so with 32 points a sum fits 32 bits and
never wraps.

The sums are held in four 256 x 128 single-port banks. Bank g holds channels
4g to 4g+3 of voxel v in row v, channel 4g+k in bits 32k+31:32k. The memory
derivative builds each bank from two 256 x 64 halves (section 7).

Pass 2 runs on a four-cycle slot frame, and a point is accepted only in slot 0.
Every memory access of a point has a fixed slot, so no two accesses meet on one
macro port, and the latency is fixed. The schedule at ``COLUMNS`` = 4 is listed
in the following table, with cycle 0 the cycle in which the point is accepted
and g the group.

.. table:: Pass 2 schedule, COLUMNS = 4

   ===========  ======  ==============================================
   Cycle        Slot    Work
   ===========  ======  ==============================================
   0            0       point accepted
   1            1       input features; voxel-table read of max and
                        counts
   2            2       drop decision; count2 written
   2 to 4               logit column
   4            0       column feature register loads, holds 4 cycles
   5 to 7               exponent; weight register loads at the end of
                        cycle 7 and holds 4 cycles
   6            2       voxel-table read of den
   7            3       den read data registered
   8            0       den added from the two registers and written
   5+g to 7+g           feature column, group g
   8+g          g       weight x feature; bank g read
   9+g                  bank g read data registered
   10+g                 sum add
   11+g         g+3     bank g written
   ===========  ======  ==============================================

The last sum is written in cycle 14, so the pass 2 latency is 14 cycles. The
read-to-write distance is 3 cycles for each bank, one cycle for count2 and 2
cycles for den. The next point to the same voxel reads count2 and den one frame
after this point does. Its den read therefore comes 2 cycles after this
point's den write has landed (6 at ``COLUMNS`` = 2), and it reads every field
as written.

Forwarding is needed only where a point's read of a bank can come before the
previous point's write to that row has landed, that is where the bank's
read-to-write distance is as long as the frame or longer. At ``COLUMNS`` = 4
the distance is 3 cycles in a 4-cycle frame, and at ``COLUMNS`` = 2 it is 4
cycles in an 8-cycle frame. The sum add is therefore one cycle from the bank
read data register, through the zero select of a voxel's first point and the
32-bit add, into the sum register, with no forwarding select. Its worst path
at SS on the signed-off layout has 15 cells and a slack of +171.1 ps at 938 ps
(record L5).

Den and count2 share one row. Count2 is read in slot 1 and written in slot 2,
and den is read in slot 2 and written in slot 0, where the sum of the
registered den and the registered weight goes to the macro. No other pass 2
access uses the read port in slot 2. In that slot the next point writes count2,
possibly to the same row. That write is masked to count2, and a read of the
row being written returns the old row, so the den read gets the den that the
previous point wrote. These slots must be kept whatever register stages are
added.

A voxel-table read needs forwarding only where a write to the fields that it
uses can be in flight between the read and the use of its data. The following
table gives the result for every read.

.. table:: Voxel-table reads and writes in flight

   =============  ============  ====  =====  ========================  ===================
   Read           Fields        Read  Write  Writes in flight          Forwarding
   =============  ============  ====  =====  ========================  ===================
   pass 1         max, count1,  4     5      the point directly ahead  its written entry
                  occupancy                  writes the row in the     and occupancy bit
                                             cycle of the read         (4.4)
   pass 2 counts  max, count1,  1     2      the den write of the      none, the write has
                  count2                     point ahead (cycle 4),    no field that the
                                             masked to den             read uses
   pass 2 den     den           6     8      the count2 write of the   none, the write has
                                             next point (cycle 6 at    no den bit
                                             ``COLUMNS`` = 4), masked
                                             to count2
   pass 3         count2, den   any   none   none, pass 3 starts       none
                                             after the last den write
                                             and writes only the
                                             occupancy register
   =============  ============  ====  =====  ========================  ===================

Cycles are counted from the point's acceptance in its pass. The occupancy
register changes only in pass 1 and pass 3, so no pass 2 read can see an
occupancy write in flight. The pass 1 read keeps its distance of one cycle,
because its macro-to-macro path has a slack of +18.6 ps at 833 ps on the
release 1.2 layout (record N1). Moved one cycle earlier, it would need the
writes of the two points ahead, the younger one first, each with its
occupancy bit and merged under its write mask.

With ``COLUMNS`` = 2 the frame is eight cycles and a point is accepted once in
eight. Groups 2b and 2b+1 share bank b, which has no write mask, so each bank
is read once when its first group is ready (cycle 8 + 2b) and written once, as
a whole row, after its second group (cycle 12 + 2b). The last sum is written
in cycle 18, so the pass 2 latency is 18 cycles at ``COLUMNS`` = 2.

4.7 Pass 3
----------

The normalizer visits the occupied voxels in ascending order and sends one
128-bit beat for each. Unoccupied voxels are skipped and cost no cycle.

For a voxel with count2 > 0 and den > 0, let p be the position of the leading
one of den (0..23) and n = den << (23 - p). The 16-bit reciprocal mantissa is

   R = floor(2^38 / n)     (16384..32768, unsigned Q1.15)

so a power-of-two denominator is exact. Each output channel is then

   out[c] = min(127, rhe(SUM[v][c] * R, 15 + p))

A voxel with count2 = 0 (occupied in pass 1 but kept no pass 2 point) is still
sent, with every channel 0, and sets the ``EMPTY`` error, so the last occupied
voxel always carries ``ft_tlast``. A voxel with den = 0 and count2 > 0 (all its
weights were 0) is sent with every channel 0 and no error.

``ft_tdata`` carries channel c in bits 8c+7:8c, ``ft_tuser`` the voxel index
and ``ft_tlast`` marks the highest occupied voxel. One voxel is sent every four
cycles while ``ft_tready`` is high. After a beat held by ``ft_tready`` low,
the next beat is first valid in the later of the fourth cycle after the held
beat was first valid and the second cycle after the one in which it was
transferred.
Voxels with count2 = 0 or den = 0 read no sums.

4.8 Sequencer
-------------

.. table:: Sequencer states

   ============  ===============================================================
   State         Action
   ============  ===============================================================
   IDLE          waits for a load request; acknowledges it and loads the shadows
   PASS1         accepts one point a cycle until the point with ``pt_tlast``
   DRAIN1        waits for the last voxel-table write of pass 1
   PASS2         accepts one point in slot 0 until the point with ``pt_tlast``
   DRAIN2        waits for the last sum write of the last pass 2 point
   PASS3         sends the occupied voxels
   RETURN        copies the status and waits for the return pair
   ============  ===============================================================

A tile ends when the beat with ``ft_tlast`` is sent. At the end of pass 2 the
number of points accepted in each pass and the number kept in each pass are
compared. A difference sets the ``COUNT`` error.

4.9 Errors
----------

.. table:: Error flags of a tile

   =========  ================================================  =============
   Flag       Cause                                             Outcome
   =========  ================================================  =============
   UNSEEN     pass 2 point to a voxel not occupied in pass 1    point dropped
   COUNT      passes differ in points accepted or kept          tile finishes
   EMPTY      occupied voxel with count2 = 0 in pass 3          zero vector
   LOGIT      pass 2 logit above the voxel's pass 1 maximum     d clamped to 0
   =========  ================================================  =============

A start while a tile runs, while the core is in reset or while the core
reports busy is refused and sets ``START_ERROR``. A core reset while
``TILE_RUNNING`` is 1 sets ``ABORT``.

4.10 Throughput and latency
---------------------------

The timing at both accepted column counts is listed in the following table,
in cycles of ``clk_core``.

.. table:: Timing by COLUMNS

   ==========================================================  =============  =============
   Item                                                        COLUMNS = 4    COLUMNS = 2
   ==========================================================  =============  =============
   pass 1, one point a cycle                                   1 each         1 each
   last pass 1 point accepted to first pass 2 point accepted   5 to 8         5 to 12
   pass 2, one point a frame                                   4 each         8 each
   pass 2 latency, point accepted to its last sum written      14             18
   last pass 2 point accepted to start of pass 3               15             19
   start of pass 3 to first ``ft_tvalid``                      12             12
   pass 3, one voxel every four cycles                         4 each         4 each
   ==========================================================  =============  =============

A tile of 4,096 points over 256 occupied voxels, with the source always valid
and the sink always ready, takes 4,096 + 8 + 16,384 + 15 + 12 + 1,021 = 21,536
cycles or fewer at ``COLUMNS`` = 4, and 4,096 + 12 + 32,768 + 19 + 12 + 1,021 =
37,928 cycles or fewer at ``COLUMNS`` = 2. The count runs from the tile's first
accepted point to its last sent beat, both cycles included, as the testbench's
``tile_cycles`` counts them.

With the ports alone, the pass 2 latency is the first ``ft_tvalid`` cycle minus
the cycle in which the last pass 2 point was accepted, minus 13.

5 Registers
===========

The register file is an AHB-Lite subordinate on ``hclk``. It holds 1,749
configuration bits (16 x 8 feature weights, 8 logit weights, 17 biases, 8
ingress shifts and 17 matrix shifts), a control register, status, interrupt
enable and status, and the counters of the last tile. The register map and the
access rules are in ``interface.rst``.

Release 2.2 adds the read-only ``RELEASE`` register at offset 0x020, which in
release 2.2 reads 0x0000_0202 (bits 15:8 MAJOR = 2, bits 7:0 MINOR = 2, bits
31:16 zero). It adds no flop. Word 8 is accepted in the address phase as a
mapped word, and the data phase decodes a read of it from the registered word,
active and write flags into bits 1 and 9 of ``hrdata``. Releases up to 2.1
answer ERROR at 0x020. Every other offset, port and cycle is unchanged. The
change is made as a metal-only ECO on release 2.1's layout
(``runs/E2_release_register_eco.rst``); ``rtl/`` keeps release 2.1's form and
``eco/release_reg.patch`` holds the RTL, model and testbench changes until the
next release of the wide macro that lays the block out again. The tall
derivative (section 6) is built from the same patched copy, and the memory
derivative (section 7) from a copy of its own with the same patch, so the
``RELEASE`` of both also reads 0x0000_0202.

Release 2.3 adds the interrupt test register ``IRQ_TEST`` at offset 0x024.
Its bit 0 (``FORCE``) is one flop, ``irq_force_q``, with the register
file's synchronous reset, and bits 31:1 read 0. Words 8 and 9 share one
decode in the address phase, so both are accepted as mapped words. The data
phase writes ``FORCE`` from ``write_done`` and the registered word, and
reads it into bit 0 of ``hrdata``. The ``irq`` flop takes the OR of its
enabled status term and the next value of ``FORCE``, so ``irq`` is high
while ``FORCE`` is 1, whatever ``IRQ_STATUS`` and ``IRQ_ENABLE`` hold.
``RELEASE`` reads 0x0000_0203 (MINOR = 3). Releases up to 2.2 and both
derivatives answer ERROR at 0x024, and every other offset, port and cycle
is unchanged. The change is made as a metal-only ECO on release 2.2's
routed layout (record E3, ``runs/E3_irq_test_eco.rst``), and
``eco/irq_test.patch``, applied after ``eco/release_reg.patch``, holds its
RTL, model and testbench changes. Both patches fold into ``rtl/`` at the
next release of the wide macro that lays the block out again. The
derivatives keep release 2.2's function, so their ``RELEASE`` stays
0x0000_0202.

The register file's write strobe ``write_done`` is low while ``hresetn`` is
low, so that a configuration write whose data phase ends in reset loads no
word (section 2.3). The RTL up to release 2.2 lacked that term; release 2.3
and the derivatives' layouts tall 1.1 and mem64 1.1 carry it, from
``eco/write_reset.patch``, as metal-only changes (record E4,
``runs/E4_write_reset_mend.rst``).

6 Floorplan and clocking
========================

The floorplan, power grid and clock tree are described in ``floorplan.rst``.
The requirements set the outline as a 3:2 rectangle with the long side
east-west, sized from 54% starting utilization and fixed at RTL freeze. The
wide macro of releases 2.1 to 2.3 keeps that outline (188.352 x
127.440 um).

The tall derivative, tall 1.0, lays release 2.2's function out again in a
column outline of 127.440 x 188.190 um with the long side north-south,
because a second SoC places the block in a slot beside its NoC that is at
most 128 um wide. This outline is the derivative's one departure from the
requirements. The derivative stays within the locked die area of
24,004 um2 and keeps the locked limits of both speed grades, the pin
edges, the clock corner and the function, registers and port cycles of
release 2.2. Its outline is derived in the floorplan document (section
10).

7 Memory derivative
===================

Some SoCs take their memories from a library whose single-port macros are
at most 64 bits wide, so the 256 x 128 sum bank of section 4.6 is not
available to them. The memory derivative, mem64 1.0, gives these SoCs
release 2.2's function in the wide macro's outline, with each sum bank
built from two 256 x 64 single-port macros. The voxel tables are
unchanged. The memories of each layout are listed in the following table.

.. table:: Memories by layout

   ==========  ==============================  ======================  =====  ================
   Layout      Use                             Macro                   Count  Size um
   ==========  ==============================  ======================  =====  ================
   wide, tall  sum bank                        ``fakeram_256x128``     4      16.72 x 84.00
   mem64       sum bank, low and high half     ``fakeram_256x64``      8      16.72 x 42.00
   all         voxel table                     ``fakeregfile_128x64``  2      8.36 x 33.60
   ==========  ==============================  ======================  =====  ================

The low half of bank g (``u_macro_low``) holds bits 63:0 of each row, which
are the sums of channels 4g and 4g+1. The high half (``u_macro_high``)
holds bits 127:64, the sums of channels 4g+2 and 4g+3. Both halves take
the bank's one clock, enable, write and address, so they are read and
written together at one row, and every write covers the bank's whole
128-bit row. The slots, read-to-write distances and whole-row writes of section
4.6 therefore hold unchanged at both column counts.

The halves are the derivative's one departure from the requirements'
memories, which call for four 256 x 128 single-port banks. The wide macro
and the tall derivative keep those banks. The derivative's function,
ports, registers and port cycles are release 2.2's, including the pass 2
latency of 14 cycles (18 at ``COLUMNS`` = 2) and the cycle count of a
tile, and ``RELEASE`` reads 0x0000_0202. Its outline is the wide macro's
(188.352 x 127.440 um), and its pins, pin order, layers and LEF outline
are release 1.2's. The derivative's sources are release 2.2's patched copy
with the bank file ``mem64/vfe_sum_bank.sv`` in place of the one in
``rtl/``.

Appendix A Exponent table
=========================

The table lists E[k] = floor(32768 * exp(-k/4) + 0.5), generated by
``model/vfe_model.py --table``.

.. table:: Exponent table E[k], k = 8r + column

   ===  =====  =====  =====  =====  =====  =====  =====  =====
   r    +0     +1     +2     +3     +4     +5     +6     +7
   ===  =====  =====  =====  =====  =====  =====  =====  =====
   0    32768  25520  19875  15479  12055   9388   7312   5694
   1     4435   3454   2690   2095   1631   1271    990    771
   2      600    467    364    283    221    172    134    104
   3       81     63     49     38     30     23     18     14
   4       11      9      7      5      4      3      2      2
   5        1      1      1      1      1      0      0      0
   6        0      0      0      0      0      0      0      0
   7        0      0      0      0      0      0      0      0
   8        0
   ===  =====  =====  =====  =====  =====  =====  =====  =====
