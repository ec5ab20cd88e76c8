.. ===========================================================================
.. interface.rst: Indore-VFE ports and registers
.. ===========================================================================

=======================
Indore-VFE interface
=======================

1 Ports
=======

Every name of an interface starts with its prefix. The ports are listed in the
following table.

.. table:: Ports

   ==================  ===  =====  ==========  ====  ==================================
   Port                Dir  Width  Clock       Edge  Description
   ==================  ===  =====  ==========  ====  ==================================
   ``clk_core``        in   1                  S     core clock, 1.066 or 1.2 GHz
   ``hclk``            in   1                  S     AHB clock, 400 MHz
   ``rst_core_n``      in   1      async       S     core reset, active low
   ``pt_tvalid``       in   1      clk_core    W     point stream valid
   ``pt_tready``       out  1      clk_core    W     point stream ready
   ``pt_tdata``        in   64     clk_core    W     point (specification 4.1)
   ``pt_tlast``        in   1      clk_core    W     last point of a pass
   ``ft_tvalid``       out  1      clk_core    E     feature stream valid
   ``ft_tready``       in   1      clk_core    E     feature stream ready
   ``ft_tdata``        out  128    clk_core    E     channel c in bits 8c+7:8c
   ``ft_tuser``        out  8      clk_core    E     voxel index
   ``ft_tlast``        out  1      clk_core    E     last voxel of the tile
   ``hresetn``         in   1      hclk        S     AHB reset, active low
   ``hsel``            in   1      hclk        S     AHB select
   ``haddr``           in   12     hclk        S     AHB address
   ``htrans``          in   2      hclk        S     AHB transfer type
   ``hwrite``          in   1      hclk        S     AHB write
   ``hsize``           in   3      hclk        S     AHB size
   ``hwdata``          in   32     hclk        S     AHB write data
   ``hready``          in   1      hclk        S     AHB ready in
   ``hreadyout``       out  1      hclk        S     AHB ready out
   ``hresp``           out  1      hclk        S     AHB response, 1 = ERROR
   ``hrdata``          out  32     hclk        S     AHB read data
   ``irq``             out  1      hclk        S     interrupt, level, active high
   ``scan_en``         in   1      both        S     scan shift enable
   ``scan_in``         in   8      both        S     scan chain inputs
   ``scan_out``        out  8      both        S     scan chain outputs
   ==================  ===  =====  ==========  ====  ==================================

The edge column holds for the wide macro and for the tall derivative alike.
The pin places of each layout are given in the integration notes
(Indore-VFE integration notes, section 4 and appendix A.3).

Both streams follow AXI4-Stream. A beat is transferred in a cycle in which
valid and ready are both high. ``pt_tready`` is high in every cycle of pass 1
and in slot 0 of every pass 2 frame, whether a point is offered or not. It is
low while the core is in reset, idle, draining, in pass 3, in the return
transfer, and in pass 2 outside slot 0. The pass 2 frame runs from the first
cycle of pass 2, so a point offered outside slot 0 waits for the next slot 0.
``ft_tvalid`` is low while the core is in reset. Once raised, ``ft_tvalid``
and the beat stay unchanged until the beat is transferred.

``pt_tready`` and ``ft_tvalid`` are low from the third ``clk_core`` edge after
``rst_core_n`` falls (two edges through the synchronizer and one for the
synchronous reset). A beat transferred before then belongs to the aborted
tile.

2 AHB-Lite access rules
=======================

The register file samples an address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. The rules are listed in the following table.

.. table:: Access rules

   ========================================  ====================================
   Access                                    Outcome
   ========================================  ====================================
   ``hsize`` other than 2 (word)             ERROR, two cycles; no effect
   ``haddr[1:0]`` not zero                   ERROR, two cycles; no effect
   unmapped address                          ERROR, two cycles; no effect
   write to a read-only register             OKAY; ignored
   write to CTRL or configuration while      wait states (``hreadyout`` low)
   LOAD_PENDING is 1                         until the load completes, then OKAY
   read                                      OKAY, no wait state
   data phase ending on an ``hclk`` edge     no effect (configuration words:
   with ``hresetn`` low                      see RELEASE by release, section 3)
   ========================================  ====================================

An access that breaks the size, alignment or map rule answers ERROR at once,
with LOAD_PENDING set or not. Every OKAY write completes in its data phase with
no wait state except as above. A stalled write is held at most 8 ``hclk``
cycles (2 for the request synchronizer, 3 ``clk_core`` cycles in the core, 2
for the acknowledge synchronizer, and one to clear the flag). Reads of
configuration, IRQ_ENABLE and IRQ_TEST return the value last written in their
implemented bits. A write and a read of one register in successive transfers
return the new value, because the write completes in its data phase. ``POINTS``
counts every pass 1 point accepted, dropped points included. Unused bits of
every register read 0.

3 Register map
==============

Addresses are byte offsets. Reset values apply on ``hresetn``; configuration
registers have none. The registers are listed in the following table.

.. table:: Register map

   ===========  =================  ====  ======  =====================================
   Offset       Name               Acc   Reset   Content
   ===========  =================  ====  ======  =====================================
   0x000        CTRL               W     0       bit 0 START: 1 requests a tile start;
                                                 reads 0
   0x004        STATUS             R     0x9     bit 0 BUSY, bit 1 LOAD_PENDING,
                                                 bit 2 TILE_RUNNING, bit 3
                                                 CORE_IN_RESET
   0x008        IRQ_ENABLE         RW    0       bits 4:0 enable of IRQ_STATUS bits
   0x00C        IRQ_STATUS         RW1C  0       bit 0 DONE, bit 1 ERROR, bit 2
                                                 START_ERROR, bit 3 ABORT, bit 4
                                                 DROP
   0x010        ERRORS             R     0       last tile: bit 0 UNSEEN, bit 1
                                                 COUNT, bit 2 EMPTY, bit 3 LOGIT
   0x014        POINTS             R     0       last tile: pass 1 points accepted
   0x018        DROPPED            R     0       last tile: pass 1 points dropped
   0x01C        VOXELS             R     0       last tile: voxels sent
   0x020        RELEASE            R     0x203   bits 15:8 MAJOR, bits 7:0 MINOR
                                                 (release 2.2 on, value by release
                                                 below)
   0x024        IRQ_TEST           RW    0       bit 0 FORCE: 1 asserts ``irq``;
                                                 bits 31:1 read 0 (release 2.3 on)
   0x100-0x17C  FWEIGHT[0..31]     RW    none    channel c: byte k of word 2c+j
                                                 holds W[c][4j+k]
   0x180-0x184  LWEIGHT[0..1]      RW    none    logit weights WL, as above
   0x200-0x23C  FBIAS[0..15]       RW    none    B[c], INT32
   0x240        LBIAS              RW    none    BL, INT32
   0x280        FSHIFT             RW    none    FSHIFT[i] in bits 4i+3:4i
   0x2C0-0x2FC  MSHIFT[0..15]      RW    none    S[c] in bits 4:0; upper bits read 0
   0x300        LSHIFT             RW    none    SL in bits 4:0; upper bits read 0
   ===========  =================  ====  ======  =====================================

Word n of a range lies at its base offset plus 4n. BUSY and CORE_IN_RESET
come from synchronizers that reset to 1, and show the core's state two
``hclk`` edges after ``hresetn`` is released (STATUS reset value 0x9).
TILE_RUNNING is a register-file flag. BUSY is 1 whenever the core's sequencer
is not idle, the return transfer included, so software should wait for BUSY to
read 0 after DONE before it writes the next start. BUSY reads 0 at the latest
four ``hclk`` edges after the edge at which the return transfer is captured.

The value of RELEASE by release is given in the following table. RELEASE
gives the RTL release, not the layout, so software cannot tell the layouts
that carry one RTL release apart by it.

.. table:: RELEASE by release

   ==========================  ============  ================  ==========================
   Release                     RELEASE       0x024             Configuration write whose
                                                               data phase ends in
                                                               ``hresetn``
   ==========================  ============  ================  ==========================
   2.3                         0x0000_0203   IRQ_TEST          no effect
   tall 1.1, mem64 1.1         0x0000_0202   unmapped (ERROR)  no effect
   2.2, tall 1.0, mem64 1.0    0x0000_0202   unmapped (ERROR)  loads the word
   2.1 and older               ERROR         unmapped (ERROR)  loads the word
   ==========================  ============  ================  ==========================

The derivatives tall 1.0 and mem64 1.0 carry release 2.2's RTL and function.
Tall 1.1 and mem64 1.1 are the same layouts with the write-in-reset mend, so
RELEASE does not tell them from tall 1.0 and mem64 1.0. Where a layout loads
the word, software that asserts ``hresetn`` while a configuration write may
be in its data phase must write the configuration again before the next
start.
RELEASE follows the rules of any read-only register: a write is OKAY, ignored
and never stalled, with LOAD_PENDING set or not. A driver reads RELEASE first.
ERROR there means release 2.1 or older, and IRQ_TEST must be accessed only
where RELEASE reads 0x0000_0203 or later, because earlier releases answer
ERROR at 0x024. The offsets from 0x028 to 0x0FC stay unmapped in release 2.3,
as do those from 0x024 in release 2.2. Features that software may use by
release are ``IRQ_STATUS.DROP`` and ``IRQ_ENABLE`` bit 4 from release 1.2, the
1.2 GHz grade from release 2.0, RELEASE from release 2.2 and IRQ_TEST from
release 2.3.

4 Tile start
============

A write of 1 to CTRL.START is accepted only when TILE_RUNNING, BUSY,
CORE_IN_RESET and LOAD_PENDING are all 0 and the load pair is idle. An accepted start sets LOAD_PENDING
and TILE_RUNNING at the end of its data phase and raises the load request. Any
other write of 1 to START is refused and sets IRQ_STATUS.START_ERROR. A write
of 0 to CTRL does nothing.

The core acknowledges the request while idle and copies the configuration into
its shadow registers in that cycle. Pass 1 begins (``pt_tready`` rises) at the
third ``clk_core`` edge after the ``hclk`` edge that ends the accepted start's
data phase, or at the fourth where a synchronizer resolves late. LOAD_PENDING
clears when the acknowledge is synchronized, or when the core is seen in reset.
A configuration write in the data phase right after an accepted start is
stalled, so the shadow copy never holds half of it.

At the end of a tile the return transfer sets POINTS, DROPPED, VOXELS and
ERRORS, clears TILE_RUNNING, sets IRQ_STATUS.DONE, sets IRQ_STATUS.ERROR
when ERRORS is not zero, and sets IRQ_STATUS.DROP when DROPPED is not zero.
All of these happen in the ``hclk`` cycle in which the register file captures
the return transfer. A core reset seen while TILE_RUNNING is 1 clears
TILE_RUNNING and LOAD_PENDING and sets IRQ_STATUS.ABORT at the end of the
first ``hclk`` cycle in which CORE_IN_RESET reads 1. A return transfer
that arrives while TILE_RUNNING is 0 (after ``hresetn`` alone in a tile) is
acknowledged and dropped, so it sets nothing.

5 Interrupt
===========

``irq`` is a flop loaded from the next values of IRQ_STATUS, IRQ_ENABLE and
IRQ_TEST.FORCE, so it is high in exactly the cycles in which FORCE is 1 or some
IRQ_STATUS bit and its IRQ_ENABLE bit are both 1. Up to release 2.2, and in
tall 1.0 and mem64 1.0, there is no FORCE and the enabled IRQ_STATUS bits
alone raise ``irq``. A write of 1 to an IRQ_STATUS bit clears it. Where one
cycle both sets and clears a bit, the set wins. A write of IRQ_STATUS,
IRQ_ENABLE or IRQ_TEST takes effect at the end of its data phase, and ``irq``
follows it from the next ``hclk`` cycle.

IRQ_TEST (release 2.3 on) lets software check the path from ``irq`` to its
interrupt controller without running a tile. While FORCE is 1, ``irq`` is
asserted whatever IRQ_STATUS and IRQ_ENABLE hold. FORCE changes neither
register, so clearing it returns ``irq`` to the enabled IRQ_STATUS bits, and a
DONE that arrives under FORCE is still pending afterwards. IRQ_TEST follows
the access rules of IRQ_ENABLE: a write is OKAY with no wait state, with
LOAD_PENDING set or not. FORCE resets to 0 on ``hresetn``, which also clears
``irq``.

IRQ_STATUS.DROP and IRQ_ENABLE bit 4 are present from release 1.2 on. DROP
tells software that pass 1 dropped points above the 32-point cap in the last
tile, so that some voxels' features rest on their first 32 points. Both bits
reset to 0 on ``hresetn``, and bits 31:5 of both registers read 0. In
releases 1.0 and 1.1 the registers have four bits and bits 31:4 read 0.

6 Core reset and return transfer
================================

The return registers load on the first ``clk_core`` edge after the beat with
``ft_tlast`` is transferred, provided the return pair is idle (the load edge),
and the return request rises two edges later. A core reset takes two edges
through its synchronizer, so a reset that is low at the load edge clears the
request before it can rise. The outcome of a core reset around the end of a
tile is listed in the following table, with edge 1 the load edge.

.. table:: Core reset after the last beat

   ==========================================  ===================================
   ``rst_core_n`` first low at edge            Outcome
   ==========================================  ===================================
   1 or earlier                                tile aborted: ABORT set, no DONE,
                                               at any clock ratio
   2 to 11                                     exactly one of ABORT and DONE
                                               (with the tile's counters), by the
                                               phase of ``hclk``
   12 or later                                 return complete: DONE, with ERROR
                                               and DROP as the tile sets them, and
                                               no ABORT
   ==========================================  ===================================

A reset first low at edge 12 or later finds the return captured. The register
file takes the request at the latest on the third ``hclk`` edge after it rises,
within 7.5 ns (just over 9 cycles at 833 ps). A reset first low at edge 12
needs two more ``clk_core`` edges through its synchronizer, and then the
``hclk`` synchronizer, before the register file sees it.

Each reset must be held low for at least the time given in the following
table. The core must stay in reset until the register file and the ``hclk``
side of both pairs have seen its reset state and cleared, which takes up to
four ``hclk`` edges after the synchronized core reset is asserted (two for the
synchronizer, one to clear and one for a synchronizer that resolves late),
that is 10 ns. The 16 cycles hold that with 5.0 ns to spare at 938 ps and
3.3 ns at 833 ps.

.. table:: Minimum reset lengths

   ==============  =======================  ============  ============
   Reset           Minimum low time         at 938 ps     at 833 ps
   ==============  =======================  ============  ============
   ``rst_core_n``  16 ``clk_core`` cycles   15.0 ns       13.3 ns
   ``hresetn``     4 ``hclk`` cycles        10 ns         10 ns
   ==============  =======================  ============  ============

``hresetn`` needs three ``clk_core`` edges to reach the core, while the
``hclk`` flops clear on its first edge.
