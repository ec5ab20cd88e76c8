.. ===========================================================================
.. integration.rst: Indore-VFE integration notes
.. ===========================================================================

============================
Indore-VFE integration notes
============================

1 Block
=======

Indore-VFE is delivered as one flat ASAP7 hard macro of 188.352 x 127.440 um
with two clocks, ``clk_core`` and ``hclk`` at 400 MHz, and one supply pair,
VDD and VSS, at 0.7 V. One layout serves two speed grades of ``clk_core``:
1.066 GHz (938 ps) and 1.2 GHz (833 ps), for SoCs whose LPDDR5X-9600 PHY
runs its clock at 1.2 GHz. Release 2.2 is release 2.1's layout with the
read-only RELEASE register (section 9) added as a metal-only change on its
spare cells (section 10): every cell, filler and tap stands where release 2.1
has it, and only the masks of M1 to M4 and V1 to V3 differ. Release 2.3 is
release 2.2's layout with the interrupt test register IRQ_TEST (section 9)
and the write-in-reset mend added as a second metal-only change, the first
that uses a spare flop (section 10), and it changes the same masks. Release 2.1 is a new layout of
release 2.0's function, signed off at both grades. The outline, pins, pin
order and LEF abstract of all three are release 1.2's (``make check-lef``),
so an SoC floorplan made for 1.2 does not change. Figures in these notes
come from release 2.1's final layout, run F9 (``make record`` on a clean
checkout), unless another run or release 2.2 or 2.3 is named. Figures of
release 2.3 come from its final layout, which records E3
(``runs/E3_irq_test_eco.rst``) and E4 (``runs/E4_write_reset_mend.rst``)
describe.

The tall derivative, tall 1.0, is release 2.2's function laid out again in a
column outline of 127.440 x 188.190 um, for an SoC that places the block in
a slot at most 128 um wide. Appendix A gives its outline, power grid, pins,
timing, chains and spare cells, and the other sections apply to it as
written.

The memory derivative, mem64 1.0, is release 2.2's function in the wide
outline with each sum bank built from two 256 x 64 single-port macros, for
SoCs whose memory library holds single-port macros at most 64 bits wide.
Appendix B gives its memories, power, pins and spare cells, and the other
sections apply to it as written.

Tall 1.1 and mem64 1.1 are tall 1.0 and mem64 1.0 with the write-in-reset
mend (section 9) as a metal-only change of one spare gate each (section 10).
Their abstracts and pin orders are byte for byte those of tall 1.0 and
mem64 1.0, and the appendices apply to them as written.

Each release has a hand-off folder of its own, as the following table
lists.

.. table:: Hand-off folders

   ======================  ===========================================  ================================
   Folder                  Content                                      Large views built in
   ======================  ===========================================  ================================
   ``handoff/2.1/``        release 2.1, the wide layout                 ``build/flow/handoff/``
   ``handoff/2.2/``        release 2.2, the metal-only change of 2.1    ``build/eco/flow/handoff/``
   ``handoff/2.3/``        release 2.3, the metal-only change of 2.2    ``build/irq_test/flow/handoff/``
   ``handoff/tall-1.0/``   tall 1.0, release 2.2's function in the      ``build/tall/handoff/``
                           tall layout (appendix A)
   ``handoff/tall-1.1/``   tall 1.1, the metal-only change of tall 1.0  ``build/tall_mend/flow/handoff/``
   ``handoff/mem64-1.0/``  mem64 1.0, release 2.2's function in the     ``build/mem64/handoff/``
                           wide outline with halved sum banks
                           (appendix B)
   ``handoff/mem64-1.1/``  mem64 1.1, the metal-only change of mem64    ``build/mem64_mend/flow/handoff/``
                           1.0
   ======================  ===========================================  ================================

The views are listed in the following table, under the same file names in
every folder. The text views are committed, and every whole sign-off run
proves them equal to the ones it rebuilds (Liberty within 1%). The netlist,
the GDS and the SPEF files are not committed, because the project keeps no
netlist, layout or parasitics in its repository. Each folder's
``MANIFEST`` gives their SHA-256, size and the commit they were built from.
Release 2.1's manifest also holds the GDS against which ``make signoff``
checks the rebuilt base before the first ECO starts, and the 2.3 stage
reads release 2.2's layout only once its rebuilt views equal
``handoff/2.2/MANIFEST`` (``make irq-test-base``), as the stages of tall 1.1
and mem64 1.1 read tall 1.0's and mem64 1.0's (``make tall-mend-base`` and
``make mem64-mend-base``). ``make signoff`` also compares every rebuilt
large view of releases 2.1 and 2.2 (``make check-manifests``), of tall 1.0
(``make check-manifest-tall``) and of mem64 1.0 (``make
check-manifest-mem64``) with the manifest of its release. ``make release``
writes the manifests of release 2.3, tall 1.1 and mem64 1.1.

.. table:: Hand-off views

   ====================  ===============================  ====================
   View                  File                             Where
   ====================  ===============================  ====================
   LEF abstract          ``indore_vfe.lef``               hand-off folder
   Liberty, functional   ``indore_vfe_SS.lib``,           hand-off folder
   mode                  ``indore_vfe_TT.lib``,
                         ``indore_vfe_FF.lib``
   constraints,          ``indore_vfe_func.sdc``,         hand-off folder
   1.066 GHz             ``indore_vfe_shift.sdc``
   constraints,          ``indore_vfe_1200_func.sdc``,    hand-off folder
   1.2 GHz               ``indore_vfe_1200_shift.sdc``
   pin order             ``indore_vfe.pins``              hand-off folder
   routed netlist        ``indore_vfe.v``                 build folder
   GDS                   ``indore_vfe.gds``               build folder
   parasitics            ``indore_vfe.SS.spef``,          build folder
                         ``indore_vfe.TT.spef``,
                         ``indore_vfe.FF.spef``
   ====================  ===============================  ====================

The cell is named ``indore_vfe`` in every folder, because the RTL top, the
netlist, the testbench and sign-off all use that name. The abstracts of the
wide releases, the tall layouts and the mem64 layouts serve different SoCs
and must never be read into one library, where one cell would take the
place of another. Releases 2.2 and 2.3, tall 1.0 and 1.1, and mem64 1.0 and
1.1 have byte-equal abstracts but different netlists, GDS and timing views,
so an SoC takes every view from the folder of the release that it places.

The LEF abstract and pin order of release 2.2 are byte for byte release
2.1's. Its Liberty views differ from release 2.1's in the AHB arcs, which
an SoC must time again. At SS the setup requirement of ``haddr[11:2]``
rises by up to 163 ps (to 775.4 ps at the worst AHB input; 111 ps more at
TT, 81 ps at FF), because word 8 is decoded through the spare gates ahead of
``active_q`` and ``error_first_q``. The clock-to-output tables of ``hrdata``
change by up to 22.7 ps at SS on bits 1 and 9, which now pass through the
spare gates, and by up to 16.2 ps on the other bits, through the decode's
extra loads on the ``word_q`` nets, and those of ``hreadyout`` by up to
11.5 ps. The ``hclk`` pin's figures move by up to 9.6 ps and every other
arc by at most 1.1 ps. Every AHB path stays within the block's 1,250 ps
budgets, as sign-off's slack at both grades shows.

The LEF abstract and pin order of release 2.3 are byte for byte release
2.2's (``make irq-test-check-lef``), and so release 2.1's. Its Liberty
views differ from release 2.2's in the AHB and ``irq`` arcs, which an SoC
that replaces release 2.2 with 2.3 must time again. The arcs of the SS view
are compared with release 2.2's in the following table. Each value is the
worst entry of the arc's tables over every pin of the port and every slew
and load index, as in appendix A.4.

.. Written by make irq-test-arcs from handoff/2.2/indore_vfe_SS.lib and the SS view of release 2.3.

.. table:: AHB and irq arcs at SS, release 2.2 against 2.3

   =========  ===============  ========  ========  ===============
   Port       Arc              2.2 (ps)  2.3 (ps)  Difference (ps)
   =========  ===============  ========  ========  ===============
   hsel       setup            338.0     338.0     +0.0
   hsel       hold             104.6     104.6     +0.0
   htrans     setup            339.1     339.1     +0.0
   htrans     hold             101.7     101.8     +0.0
   hwrite     setup            298.0     298.1     +0.0
   hwrite     hold             101.4     103.3     +1.9
   hsize      setup            461.9     462.0     +0.0
   hsize      hold             36.9      38.8      +1.9
   haddr      setup            876.8     885.5     +8.7
   haddr      hold             100.8     99.8      -1.1
   hwdata     setup            761.8     827.6     +65.8
   hwdata     hold             108.7     108.7     +0.0
   hready     setup            483.0     483.5     +0.5
   hready     hold             82.9      84.8      +1.9
   hrdata     clock to output  1363.5    1366.0    +2.5
   hreadyout  clock to output  1154.8    1155.7    +0.9
   hresp      clock to output  712.4     712.4     +0.0
   irq        clock to output  727.0     728.0     +1.0
   =========  ===============  ========  ========  ===============

The largest rise is the setup requirement of ``hwdata``, +65.8 ps, on the
paths from ``hwdata[4:0]`` that clear ``IRQ_STATUS`` and so lower ``irq``: the OR that adds
FORCE's next value to ``irq``'s next value is a NOR2 and an inverter of
the spare kinds at the register's D pin. The worst ``haddr`` setup
requirement rises 8.7 ps, on ``haddr[3]``, which now also drives the two
moved inputs of the decode of words 8 and 9, and the worst ``hrdata`` delay
2.5 ps. At TT the same arcs rise by at most 45.6 ps (``hwdata`` setup),
6.9 ps (``haddr`` setup) and 1.6 ps (``hrdata``), and at FF by 33.3, 4.3
and 0.5 ps. No hold requirement rises by more than 2.0 ps at any corner,
and ``irq`` moves by at most 1.0 ps. The ``hclk`` latest sink of release
2.3 is the FORCE flop, at 178.9 ps at SS against the 177.7 ps of section
5.1, the TT and FF insertion rises by at most 0.2 ps and the ``hclk``
register skew by at most 0.3 ps (``make irq-test-hclk-band``).

An SoC takes the constraints of the grade at which it runs ``clk_core``.
Those of the two grades differ only in the ``clk_core`` period, the bound
on the crossings and the core reset, and the budgets of the two streams
(section 5.2); ``hclk``, the AHB-Lite budgets and shift mode are the same.
The Liberty views, the LEF and the netlist serve both grades.

Each Liberty view is written in a session that has read only its own corner,
from the constraints without their ``set_driving_cell`` lines, so that the
clock port's assumed driver is not counted into every arc. The netlist leaves
out taps, fillers and decaps, which have no timing view. The three SPEF files
come from the kit's one set of extraction rules, and differ from one another
only in the last digits of a few hundred values.

``make check-handoff`` fails unless the views agree with each other and with
the final layout. It compares the port names and directions of the LEF, the
netlist, each Liberty view, the final DEF and the pin order file, the pin
places against the pin order file and the floorplan document, the outline of
the LEF, the DEF, the GDS and the frozen outline, the supply pins and the
obstructions, and the netlist's cells against the DEF's less the
physical-only ones. ``make handoff`` runs it after writing the views. With
``LAYOUT=tall`` both targets work on the tall layout, and the check reads
the tall pin groups of the floorplan document and the tall pin table of
appendix A.3. With ``LAYOUT=mem64`` they work on the memory derivative's
layout, and the check reads its pin groups and the pin table of appendix
B.3.

2 Placement
===========

2.1 Outline and orientation
---------------------------

The outline is given in the following table. The LEF's origin is the die's
lower left corner (``FOREIGN indore_vfe 0 0``).

.. table:: Outline

   ========================  ======================================
   Quantity                  Value
   ========================  ======================================
   die                       188.352 x 127.440 um (24,003.6 um2)
   core                      184.032 x 123.120 um, 2.16 um inside
   block class               ``CLASS BLOCK``
   orientation               R0 (N)
   origin grid               x a multiple of 0.432 um, y of 2.16 um
   ========================  ======================================

The block is placed in R0, with the clock pins at its southwest corner facing
the clock generator. No other orientation has been checked. The signal pins
are centred on the M4 and M5 tracks at 0.012 um plus a multiple of 0.048 um
from the block's origin. On the origin grid, which is eight sites and nine
track pitches across and eight rows high, they meet the top's tracks of the
same pitch and offset.

2.2 Halo and neighbours
-----------------------

Standard cells and other blocks must be kept 2.16 um from every edge, the
same margin that the block keeps between its die and its core for pin
access. No block may abut it, because the M9 straps end at the north and
south edges. The block has not been checked against any neighbour's layout.

2.3 Routing layers
------------------

The block routes its signals on M2 to M7 and its supply grid from M1 to M9.
The LEF obstructs each of M1 to M9 over the whole die, as the kit's memory
abstracts do, so the top must not route through the block on any of them.
The top may cross the block on Pad, the kit's layer above M9, which the
block does not use. The pin shapes lie inside the obstructions at the
die edge, as the memories' pins do inside the block, and are reached from
outside the die.

3 Power
=======

VDD and VSS are pins on the block's M9 straps, which run the whole height of
the die. The straps are listed in the following table, with x measured from
the die's west edge to the strap's centre.

.. table:: M9 supply straps

   =====  ======  ========  ===========================  ====================
   Net    Straps  Width um  Centre x um                  Extent
   =====  ======  ========  ===========================  ====================
   VSS    34      0.9       4.86 + 5.4 k, k = 0 to 33    y 0 to 127.44 um
   VDD    34      0.9       6.66 + 5.4 k, k = 0 to 33    y 0 to 127.44 um
   =====  ======  ========  ===========================  ====================

The top connects VDD and VSS on these straps, either by V9 from its own Pad
layer straps or by continuing the M9 straps at the north and south edges.
The block's static IR drop was computed with an ideal supply over every strap
along its whole length, as the following table shows. A feed at the strap
ends alone, or at fewer straps, is not covered by any run, and the drop of
the top's own grid down to the straps comes on top of the block's.

.. table:: Power and IR drop, F9

   ===============================  ==========================  ==========================
   Figure                           1.066 GHz                   1.2 GHz
   ===============================  ==========================  ==========================
   power at TT                      55.3 mW (79 mA at 0.7 V)    62.0 mW (89 mA at 0.7 V)
   of which memories                43.8 mW (4.0 mW a bank,     49.2 mW (4.5 mW a bank,
                                    2.0 mW a voxel table)       2.25 mW a voxel table)
   VDD drop                         2.14% (15.0 mV)             2.40% (16.8 mV)
   VSS drop                         1.54% (10.8 mV)             1.73% (12.1 mV)
   limit                            3% of 0.7 V on each rail    3% of 0.7 V on each rail
   ===============================  ==========================  ==========================

The memory powers are the specified ones at 1.066 GHz, scaled with the
clock at 1.2 GHz. The memories have no layout or power view in the kit, so the power and both
drops are estimates from the specified memory powers.

4 Pins
======

Every signal pin is 0.024 um wide and 0.084 um deep at the die edge, on M5 on
the south edge and on M4 on the west and east edges. The north edge has no
signal pin. ``clk_core`` lies 0.92 um and ``hclk`` 3.28 um from the
southwest corner, inside the 10 um that the clock generator needs. The pins
are listed in the following table by edge and in their order along it, with
the centre of the first and last pin of each group measured from the west end
of the south edge and from the south end of the west and east edges. The
table is written by ``make pin-table`` from the final DEF, and
``make check-handoff`` fails when it no longer matches.

.. begin pin table

.. table:: Pins by edge

   =====  ===================  =====  ========  =======  =====  ========
   Edge   Ports                Layer  First um  Last um  Count  Pitch um
   =====  ===================  =====  ========  =======  =====  ========
   south  ``clk_core``         M5     0.924              1
   south  ``hclk``             M5     3.276              1
   south  ``rst_core_n``       M5     5.628              1
   south  ``scan_en``          M5     11.292             1
   south  ``scan_in[0:7]``     M5     12.492    20.700   8      1.173
   south  ``scan_out[0:7]``    M5     21.900    30.156   8      1.179
   south  ``hresetn``          M5     37.692             1
   south  ``hsel``             M5     38.748             1
   south  ``hready``           M5     39.852             1
   south  ``htrans[0:1]``      M5     40.956    42.060   2      1.104
   south  ``hwrite``           M5     43.164             1
   south  ``hsize[0:2]``       M5     44.220    46.428   3      1.104
   south  ``haddr[0:11]``      M5     47.532    59.580   12     1.095
   south  ``hwdata[0:31]``     M5     60.684    94.620   32     1.095
   south  ``hreadyout``        M5     95.724             1
   south  ``hresp``            M5     96.828             1
   south  ``hrdata[0:31]``     M5     97.884    131.868  32     1.096
   south  ``irq``              M5     136.572            1
   west   ``pt_tvalid``        M4     10.188             1
   west   ``pt_tlast``         M4     11.196             1
   west   ``pt_tdata[0:63]``   M4     12.204    75.468   64     1.004
   west   ``pt_tready``        M4     76.476             1
   east   ``ft_tvalid``        M4     5.100              1
   east   ``ft_tlast``         M4     5.340              1
   east   ``ft_tuser[0:7]``    M4     5.580     7.164    8      0.226
   east   ``ft_tdata[0:127]``  M4     7.404     36.732   128    0.231
   east   ``ft_tready``        M4     36.972             1
   =====  ===================  =====  ========  =======  =====  ========

.. end pin table

The pitch is the mean over the group, because each pin is moved to its
nearest track. The exact shape of every pin is in the LEF. The function of
each port is given in the interface document (Indore-VFE interface, section
1).

5 Timing
========

5.1 Clocks and insertion delay
------------------------------

Both clocks are asynchronous to each other, and every crossing inside the
block passes a synchronizer. The insertion delay from each clock pin to the
block's registers, which the top must balance against its own sinks that
exchange data with the block, is listed in the following table. It is the
same at both grades. The first four rows come from ``make check-clock`` on
the extracted final layout of release 2.1 (run F9) and the last two from the
clock tree tables of its Liberty views (late, rise, at 0 ps input slew).

.. table:: Clock insertion delay

   ==========================================  ========  ========  ========
   Figure                                      SS        TT        FF
   ==========================================  ========  ========  ========
   ``clk_core`` latest sink                    277.1 ps  211.0 ps  173.5 ps
   ``clk_core`` mean register arrival          252.4 ps  190.3 ps  155.2 ps
   ``hclk`` latest sink                        177.7 ps  132.3 ps  107.4 ps
   ``hclk`` mean register arrival              158.1 ps  117.5 ps  94.4 ps
   ``clk_core`` clock tree path, Liberty       253.6 ps  193.9 ps  160.2 ps
   ``hclk`` clock tree path, Liberty           145.7 ps  111.4 ps  93.0 ps
   ==========================================  ========  ========  ========

The ``clk_core`` skew over its registers is 11.3 ps at SS, 11.8 ps at TT
and 12.3 ps at FF, and the port registers of each interface lie within
6.2 ps of their clock's mean arrival at every corner. The memories' clock
pins are scheduled about 30 ps before the registers' mean at SS (31.8 to
34.2 ps before it; 19.2 to 25.0 ps at FF), on a branch of their own from
the clock tap, so that their inputs meet the memories' hold with few
buffers; this is inside the block, and the top sees only the port budgets
below. The Liberty views give ``clk_core`` a minimum period of 822.5 ps at
SS, against 833 ps at 1.2 GHz. The insertion is 51.4 ps shorter than
release 2.0's and 4.1 ps longer than release 1.2's (273.0 ps at SS)
(``doc/floorplan.rst`` section 6.4). A top balanced for release 2.0 or 1.2
must take the new figures.

5.2 Port budgets
----------------

Each port budget is measured from the clock edge at the block register
nearest the clock's mean arrival, so the block's insertion delay is already
counted. An input budget is the time that the top may spend from that edge to
the pin, and an output budget the time that the top's path from the pin to
its capturing register may take. Every minimum is 0 ps, so the top must hold
each input past the edge and may capture each output no earlier than it. The
budgets are listed in the following table.

.. table:: Port budgets, functional mode

   ============================================  ========  ====================  ====================
   Ports                                         Clock     Input and output max  Input and output max
                                                           at 1.066 GHz          at 1.2 GHz
   ============================================  ========  ====================  ====================
   ``pt_tvalid``, ``pt_tlast``, ``pt_tdata``,    clk_core  420 ps                373 ps
   ``pt_tready``
   ``ft_tready``, ``ft_tvalid``, ``ft_tlast``,   clk_core  375 ps                333 ps
   ``ft_tuser``, ``ft_tdata``
   AHB-Lite (``hresetn`` to ``hrdata``)          hclk      1,250 ps              1,250 ps
   ``irq``, output only                          hclk      1,000 ps              1,000 ps
   ``scan_in[5:0]``, ``scan_out[5:0]``,          clk_core  234.5 ps              208.25 ps
   ``scan_en``
   ``scan_in[7:6]``, ``scan_out[7:6]``           hclk      625 ps                625 ps
   ============================================  ========  ====================  ====================

The stream budgets keep their share of the period at both grades.

In shift mode both clocks run at 100 MHz and every port has 2.5 ns, a quarter
of the period, on its chain's clock. The budgets assume the conditions in the
following table.

.. table:: Conditions of the budgets

   ===================================  =========================================
   Condition                            Value
   ===================================  =========================================
   setup uncertainty                    28 ps on ``clk_core``, 75 ps on ``hclk``
   hold uncertainty                     8 ps on both clocks
   derates, cells and wires             0.95 early, 1.05 late
   derates, memories                    0.90 early, 1.10 late (typical view only)
   driver of every input                BUFx4_ASAP7_75t_L
   load of every output                 4 fF
   ===================================  =========================================

The constraint files under ``handoff/`` are the block's own, as ``make
handoff`` writes them: the reference pin of each clock's port delays (the
register clock pin nearest that clock's mean arrival at SS) is written out,
so that they need nothing but SDC commands. They serve the top as the
statement of the budgets. At the top the block is timed through its Liberty
views, whose arcs already carry the reference.

5.3 Exceptions the Liberty views leave out
------------------------------------------

The timing model keeps an exception that names only a start point and leaves
out every exception with ``-to`` or ``-through``. Two kinds of port arcs are
affected, as the following table lists. No other port has an arc to the
other clock.

.. table:: Arcs without the block's exceptions

   ==============================  ====================================  ==========================================
   Arc in the model                The block's constraint                Rule for the top
   ==============================  ====================================  ==========================================
   ``scan_en`` setup and hold to   a ``clk_core`` to ``hclk`` crossing,  hold ``scan_en`` at 0 by case analysis in
   ``hclk``                        at most one ``clk_core`` period of    functional mode, and change it only while
                                   the grade, clock latency aside, and   ``hclk`` is stopped in test
                                   no hold check
   ``rst_core_n`` setup to         at most one ``clk_core`` period of    treat the reset as asynchronous, bound its
   ``clk_core``, no hold arc       the grade, clock latency aside, into  wire to the pin, and leave its release to
                                   the first stage of its synchronizer,  the block's synchronizer
                                   no hold check
   ==============================  ====================================  ==========================================

A top that declares the clocks asynchronous leaves the ``scan_en`` arcs to
``hclk`` untimed, which matches the block. A top that times them as
synchronous paths would time them against a clock relation that the block
does not have. The ``rst_core_n`` setup arc lies between -266 and -152 ps at
SS, so the synchronizer's first stage is met by any input delay up to a full
period at either grade.

Each output has two ``rising_edge`` groups for its clock. The group with an
``sdf_cond`` holds the early times and the other the late times, as the
comment in each file says. A timer that takes the larger for setup and the
smaller for hold reads them as meant.

6 Resets
========

``rst_core_n`` may be asserted asynchronously and passes a two-flop
synchronizer. ``hresetn`` follows the AHB rules and is released
synchronously to ``hclk``. Either reset may be applied alone. Each reset must
be held low for at least the time in the following table, so that both
domains see it.

.. table:: Minimum reset lengths

   ==============  ==========================  ==========  ==========
   Reset           Minimum low time            1.066 GHz   1.2 GHz
   ==============  ==========================  ==========  ==========
   ``rst_core_n``  16 ``clk_core`` cycles      15.0 ns     13.3 ns
   ``hresetn``     4 ``hclk`` cycles           10 ns       10 ns
   ==============  ==========================  ==========  ==========

The interface document (Indore-VFE interface, section 6) gives the reasons,
and the window after a tile's last beat in which a core reset always aborts
the tile.

``rst_core_n`` aborts a running tile and returns the core to idle, while the
register file keeps its configuration and reports the abort. ``hresetn``
returns the register file's control, status and interrupt registers to their
reset values, and a running tile still finishes.

7 Stream neighbours
===================

The following rules bind the NoC bridge (point source) and the BEV scatter
unit (feature sink).

1. The bridge sends the points of a tile twice, in the same order, with
   ``pt_tlast`` on the last point of each pass. A 64-bit point has no spare
   bit to mark its pass, so the block counts passes by ``pt_tlast``.
2. ``rst_core_n`` also resets the stream interfaces of the bridge and of the
   BEV scatter unit. The bridge then discards the rest of the tile and
   restarts at pass 1 of a new tile, and the BEV scatter unit discards the
   partial tile. A beat that the bridge still held when the reset came must
   not be offered again, because the block would take it as the first point
   of the next tile.
3. The BEV scatter unit must accept a tile whose last beat carries
   ``ft_tlast``. Every occupied voxel is sent, so ``ft_tlast`` is always
   present, even when a voxel is sent as zeros after an error.

8 Test
======

Every flop is a scan flop in one of eight chains, and no chain mixes the
clocks. The flops of each chain follow a depth-first walk of the clock
tree, ordered once the tree is built. Releases 2.0 and 2.1 have 234 fewer
flops than release 1.2, so their chains are shorter, while their ports and
clocks stay. Up to release 2.2 the spare flops (section 10) are in no
chain. The chains of releases 2.1 and 2.2 are listed in the following
table. Their lengths come from the flow's chain list of F9
(``scan_order/indore_vfe.chains.tsv``), and the polarity of each chain from
``make scan-shift``, which shifted patterns through every chain of F9's
routed netlist. The kit's scan flop has only QN, so the data
inverts at every link, and the port buffers may add inverters: the
polarity is as measured.

.. table:: Scan chains

   =====  ==========  =====  ===============  ================  ============
   Chain  Clock       Flops  Input            Output            scan_out
   =====  ==========  =====  ===============  ================  ============
   0      clk_core    947    ``scan_in[0]``   ``scan_out[0]``   inverted
   1      clk_core    948    ``scan_in[1]``   ``scan_out[1]``   inverted
   2      clk_core    948    ``scan_in[2]``   ``scan_out[2]``   true
   3      clk_core    948    ``scan_in[3]``   ``scan_out[3]``   inverted
   4      clk_core    948    ``scan_in[4]``   ``scan_out[4]``   true
   5      clk_core    948    ``scan_in[5]``   ``scan_out[5]``   true
   6      hclk        938    ``scan_in[6]``   ``scan_out[6]``   true
   7      hclk        939    ``scan_in[7]``   ``scan_out[7]``   true
   =====  ==========  =====  ===============  ================  ============

Release 2.3 stitches the spare flop that holds FORCE into chain 6, between
``word_q[9]`` and ``word_q[8]`` (section 10). Its chains are listed in the
following table, as the scan shift of release 2.3 (``make
irq-test-scan-shift``) measured them on its routed netlist. Chain 6 has 939
flops and an inverted ``scan_out``, and every other chain is as in release
2.2.

.. table:: Scan chains, release 2.3

   =====  ==========  =====  ===============  ================  ============
   Chain  Clock       Flops  Input            Output            scan_out
   =====  ==========  =====  ===============  ================  ============
   0      clk_core    947    ``scan_in[0]``   ``scan_out[0]``   inverted
   1      clk_core    948    ``scan_in[1]``   ``scan_out[1]``   inverted
   2      clk_core    948    ``scan_in[2]``   ``scan_out[2]``   true
   3      clk_core    948    ``scan_in[3]``   ``scan_out[3]``   inverted
   4      clk_core    948    ``scan_in[4]``   ``scan_out[4]``   true
   5      clk_core    948    ``scan_in[5]``   ``scan_out[5]``   true
   6      hclk        939    ``scan_in[6]``   ``scan_out[6]``   inverted
   7      hclk        939    ``scan_in[7]``   ``scan_out[7]``   true
   =====  ==========  =====  ===============  ================  ============

A test program written from release 2.2's table drops a bit and compares an
inverted pattern on chain 6, so a program for release 2.3 must take this
table. The longest chains, and so the shift counts below, stay 948 and 939.

The test controller uses the chains in the following order.

1. Hold ``scan_en`` high and run both clocks at up to 100 MHz. Every clock
   gate is then open.
2. Shift as many cycles as the longest chain of each clock has flops (948 on
   ``clk_core``, 939 on ``hclk``). With one count for all chains, the first
   bits shifted into a shorter chain leave it again at its ``scan_out``.
3. Stop ``hclk``, set ``scan_en`` low, and give the capture pulses. Capture
   is timed as functional mode, at up to the grade's ``clk_core`` rate and
   400 MHz.
4. Stop ``hclk`` again, set ``scan_en`` high, and shift the results out
   while the next pattern is shifted in.

The order of the flops along each chain follows the ``SI`` and ``QN`` links
of the routed netlist. The memories are in no chain.

9 Registers
===========

The register file is an AHB-Lite subordinate on ``hclk`` with 12-bit byte
addresses. Its map is summarized in the following table. The full map and the
access rules are in the interface document (Indore-VFE interface, sections 2
to 5).

.. table:: Register map summary

   ===========  ============================================  ====================
   Offsets      Registers                                     Reset
   ===========  ============================================  ====================
   0x000-0x01C  CTRL, STATUS, IRQ_ENABLE, IRQ_STATUS and the  on ``hresetn``
                last tile's ERRORS, POINTS, DROPPED, VOXELS
   0x020        RELEASE, read-only (release 2.2 on)           constant, 0x202 in
                                                              2.2, 0x203 in 2.3
   0x024        IRQ_TEST, bit 0 FORCE (release 2.3 on)        on ``hresetn``
   0x100-0x300  weights, biases and shifts of the next tile   none
   ===========  ============================================  ====================

The configuration registers have no reset and must be written after power-up
before the first start. The next tile's configuration may be written while a
tile runs. A start is accepted only while ``STATUS`` reads 0 in its BUSY,
LOAD_PENDING, TILE_RUNNING and CORE_IN_RESET bits. ``irq`` is a level, high
while any enabled ``IRQ_STATUS`` bit is set or, from release 2.3, while
``IRQ_TEST.FORCE`` is 1.

Release 1.2 adds ``IRQ_STATUS`` bit 4 (DROP) and its enable in ``IRQ_ENABLE``
bit 4. DROP is set with DONE when the tile's ``DROPPED`` count is not zero.
Software that enables it learns of dropped points without reading
``DROPPED`` after every tile. Software written for 1.1 leaves bit 4 of
``IRQ_ENABLE`` at 0 and sees ``irq`` as before, but reads bit 4 of
``IRQ_STATUS`` as 1 after a tile with drops. Release 2.0 keeps the register
map and the interrupt of release 1.2.

Release 2.2 adds ``RELEASE`` at 0x020, which reads 0x0000_0202 (MAJOR 2,
MINOR 2). A driver shared by SoCs with different releases reads it first:
OKAY with 0x202 means release 2.2, while ERROR (two cycles, as for any
unmapped word) means release 2.1 or older, whose features the driver then
takes from the SoC's own description. ``IRQ_STATUS.DROP`` exists from
release 1.2 and the 1.2 GHz grade from release 2.0. A write to ``RELEASE``
is OKAY and ignored and never waits, also while LOAD_PENDING is set. Every
other offset answers as in release 2.1, and 0x024 to 0x0FC stay unmapped.
The tall and memory derivatives carry release 2.2's RTL, so their
``RELEASE`` also reads 0x0000_0202, and a driver cannot tell the three
layouts apart by it.

Release 2.3 adds ``IRQ_TEST`` at 0x024, and its ``RELEASE`` reads
0x0000_0203 (MAJOR 2, MINOR 3). While ``IRQ_TEST`` bit 0 (FORCE) is 1,
``irq`` is asserted whatever ``IRQ_STATUS`` and ``IRQ_ENABLE`` hold, so
software can check the path from ``irq`` to its interrupt controller
without running a tile. FORCE changes neither register, so clearing it
returns ``irq`` to the enabled ``IRQ_STATUS`` bits, and a DONE that arrives
under FORCE is still pending afterwards. Bits 31:1 read 0. A write of
``IRQ_TEST`` follows the rules of ``IRQ_ENABLE``: it is OKAY with no wait
state, with LOAD_PENDING set or not, and ``irq`` follows it from the next
``hclk`` cycle. FORCE resets to 0 on ``hresetn``, which also clears
``irq``. A driver reads ``RELEASE`` first and accesses ``IRQ_TEST`` only
where ``RELEASE`` reads 0x0000_0203 or later, because release 2.2 and the
tall and mem64 layouts answer ERROR at 0x024, as every older release does.
The offsets from 0x028 to 0x0FC stay unmapped.

A configuration write whose data phase ends on an ``hclk`` edge at which
``hresetn`` is low leaves the word unchanged in release 2.3, tall 1.1 and
mem64 1.1, as the specification requires (Indore-VFE specification,
section 2.3). Release 2.2 and older, tall 1.0 and mem64 1.0 load the
written value, because the register file's write strobe has no ``hresetn``
term and the configuration words have no reset. In those layouts software
that asserts ``hresetn`` while a configuration write may be in its data
phase must write the configuration again before the next start. Tall 1.1
and mem64 1.1 keep ``RELEASE`` at 0x0000_0202, so a driver cannot tell
them from tall 1.0 and mem64 1.0 and should follow that rule on every
layout that reads 0x0000_0202.

10 Spare cells
==============

Release 2.1 carries groups of spare cells, so that a later fix of a few
gates and a register can be made in the metal layers alone. Each group
holds the same LVT cells, whose inputs are tied low by the group's own tie
cells and whose outputs are open. The groups are placed and fixed before
global placement, and no later step moves, sizes or removes them. Their
grid and reach are derived in the floorplan document (Indore-VFE
floorplan, section 9). The spare cells are ordinary cells of the routed
netlist, the DEF and the GDS. None of them has a path to a port, so the
timing of the block does not depend on them.

A group is named ``spare_<column>_<row>``, its cells
``spare_<column>_<row>_<kind><n>`` and its tie nets
``spare_<column>_<row>_low<n>``. The column counts the groups' target
places from west to east, and the row counts steps of the grid from the
core's south edge.

.. begin spare table

The tables of this section are written by ``scripts/spare_table.py`` (``make
spare-table``) from ``final/indore_vfe.final.def``. Every group holds the
cells in the following table.

.. table:: Cells of a spare group

   ============================  ====================  =====
   Cells                         Master                Count
   ============================  ====================  =====
   ``tie0``, ``tie1``, ``tie2``  TIELOx1_ASAP7_75t_L   3
   ``inv0``, ``inv1``            INVx2_ASAP7_75t_L     2
   ``nand0``, ``nand1``          NAND2xp5_ASAP7_75t_L  2
   ``nor0``, ``nor1``            NOR2xp33_ASAP7_75t_L  2
   ``aoi0``                      AOI22xp5_ASAP7_75t_L  1
   ``oai0``                      OAI22xp5_ASAP7_75t_L  1
   ``xor0``                      XOR2xp5_ASAP7_75t_L   1
   ``buf0``                      BUFx4_ASAP7_75t_L     1
   ``flop0``                     SDFHx1_ASAP7_75t_L    1
   ============================  ====================  =====

The groups are listed in the following table, each with the lower left corner
and size of its box, measured from the die's lower left corner, and the rows
it takes.

.. table:: Spare groups

   ==============  ======  ===  =======  =======  =============  ====  ========================
   Group           Column  Row  x um     y um     Size um        Rows  Place
   ==============  ======  ===  =======  =======  =============  ====  ========================
   ``spare_0_0``   0       0    7.830    9.990    4.644 x 0.270  1     open grid
   ``spare_0_1``   0       1    7.830    25.920   4.644 x 0.270  1     open grid
   ``spare_0_2``   0       2    7.830    42.120   4.644 x 0.270  1     open grid
   ``spare_0_3``   0       3    7.830    58.050   4.644 x 0.270  1     open grid
   ``spare_0_4``   0       4    7.830    73.980   4.644 x 0.270  1     open grid
   ``spare_0_5``   0       5    7.830    89.910   4.644 x 0.270  1     open grid
   ``spare_0_6``   0       6    7.830    106.110  4.644 x 0.270  1     open grid
   ``spare_0_7``   0       7    7.830    122.040  4.644 x 0.270  1     open grid
   ``spare_1_0``   1       0    23.814   9.990    4.644 x 0.270  1     open grid
   ``spare_1_1``   1       1    23.814   26.190   4.644 x 0.270  1     open grid
   ``spare_1_2``   1       2    23.814   41.850   4.644 x 0.270  1     open grid
   ``spare_1_3``   1       3    23.814   58.050   4.644 x 0.270  1     open grid
   ``spare_1_4``   1       4    23.814   74.250   4.644 x 0.270  1     open grid
   ``spare_1_5``   1       5    23.814   89.910   4.644 x 0.270  1     open grid
   ``spare_1_6``   1       6    23.814   106.110  4.644 x 0.270  1     open grid
   ``spare_1_7``   1       7    23.814   121.770  4.644 x 0.270  1     open grid
   ``spare_2_0``   2       0    39.852   9.990    4.644 x 0.270  1     open grid
   ``spare_2_1``   2       1    39.852   25.920   4.644 x 0.270  1     open grid
   ``spare_2_2``   2       2    39.852   42.120   4.644 x 0.270  1     open grid
   ``spare_2_3``   2       3    39.852   58.050   4.644 x 0.270  1     open grid
   ``spare_2_4``   2       4    39.852   73.980   4.644 x 0.270  1     open grid
   ``spare_2_5``   2       5    39.852   89.910   4.644 x 0.270  1     open grid
   ``spare_2_6``   2       6    39.852   106.110  4.644 x 0.270  1     open grid
   ``spare_2_7``   2       7    39.852   122.040  4.644 x 0.270  1     open grid
   ``spare_3_0``   3       0    55.836   9.990    4.644 x 0.270  1     open grid
   ``spare_3_1``   3       1    55.836   25.920   4.644 x 0.270  1     open grid
   ``spare_3_2``   3       2    55.836   42.120   4.644 x 0.270  1     open grid
   ``spare_3_3``   3       3    54.648   58.050   4.644 x 0.270  1     open grid
   ``spare_3_4``   3       4    54.648   73.980   4.644 x 0.270  1     open grid
   ``spare_3_5``   3       5    54.648   89.910   4.644 x 0.270  1     open grid
   ``spare_3_6``   3       6    54.648   106.110  4.644 x 0.270  1     open grid
   ``spare_3_7``   3       7    54.648   122.040  4.644 x 0.270  1     open grid
   ``spare_4_0``   4       0    71.820   9.990    4.644 x 0.270  1     open grid
   ``spare_4_1``   4       1    71.820   25.920   4.644 x 0.270  1     open grid
   ``spare_4_2``   4       2    71.820   42.120   4.644 x 0.270  1     open grid
   ``spare_5_3``   5       3    74.844   59.130   4.644 x 0.270  1     beside the voxel tables
   ``spare_5_4``   5       4    74.844   73.980   4.644 x 0.270  1     beside the voxel tables
   ``spare_5_5``   5       5    74.844   88.560   4.644 x 0.270  1     beside the voxel tables
   ``spare_5_6``   5       6    74.844   103.140  4.644 x 0.270  1     beside the voxel tables
   ``spare_5_7``   5       7    74.844   117.720  4.644 x 0.270  1     beside the voxel tables
   ``spare_6_0``   6       0    87.858   9.990    4.644 x 0.270  1     open grid
   ``spare_6_1``   6       1    87.858   25.920   4.644 x 0.270  1     open grid
   ``spare_7_0``   7       0    103.842  9.990    4.644 x 0.270  1     open grid
   ``spare_7_1``   7       1    103.842  25.920   4.644 x 0.270  1     open grid
   ``spare_8_2``   8       2    106.056  47.520   4.644 x 0.270  1     bank channel 0-1
   ``spare_8_3``   8       3    106.056  64.800   4.644 x 0.270  1     bank channel 0-1
   ``spare_8_5``   8       5    106.056  82.080   4.644 x 0.270  1     bank channel 0-1
   ``spare_8_6``   8       6    106.056  99.360   4.644 x 0.270  1     bank channel 0-1
   ``spare_8_7``   8       7    106.056  116.640  4.644 x 0.270  1     bank channel 0-1
   ``spare_9_0``   9       0    119.826  9.990    4.644 x 0.270  1     open grid
   ``spare_9_1``   9       1    119.826  25.920   4.644 x 0.270  1     open grid
   ``spare_10_2``  10      2    134.406  46.980   1.944 x 1.890  3     strip between bank pairs
   ``spare_10_3``  10      3    134.406  64.260   1.944 x 1.890  3     strip between bank pairs
   ``spare_10_5``  10      5    134.406  81.540   1.944 x 1.890  3     strip between bank pairs
   ``spare_10_6``  10      6    134.406  98.820   1.944 x 1.890  3     strip between bank pairs
   ``spare_10_7``  10      7    134.406  116.100  1.944 x 1.890  3     strip between bank pairs
   ``spare_11_0``  11      0    135.864  9.990    4.644 x 0.270  1     open grid
   ``spare_11_1``  11      1    135.864  25.920   4.644 x 0.270  1     open grid
   ``spare_12_0``  12      0    151.956  9.990    4.644 x 0.270  1     open grid
   ``spare_12_1``  12      1    151.848  25.920   4.644 x 0.270  1     open grid
   ``spare_13_2``  13      2    160.002  47.520   4.644 x 0.270  1     bank channel 2-3
   ``spare_13_3``  13      3    160.002  64.800   4.644 x 0.270  1     bank channel 2-3
   ``spare_13_5``  13      5    160.002  82.080   4.644 x 0.270  1     bank channel 2-3
   ``spare_13_6``  13      6    160.002  99.360   4.644 x 0.270  1     bank channel 2-3
   ``spare_13_7``  13      7    160.002  116.640  4.644 x 0.270  1     bank channel 2-3
   ``spare_14_0``  14      0    167.832  9.990    4.644 x 0.270  1     open grid
   ``spare_14_1``  14      1    167.832  25.920   4.644 x 0.270  1     open grid
   ``spare_15_0``  15      0    181.440  9.990    4.644 x 0.270  1     open grid
   ``spare_15_1``  15      1    181.440  25.920   4.644 x 0.270  1     open grid
   ==============  ======  ===  =======  =======  =============  ====  ========================

The totals are given in the following table.

.. table:: Spare totals

   ================================  ========
   Quantity                          Value
   ================================  ========
   groups                            69
   groups, open grid                 49
   groups, beside the voxel tables   5
   groups, bank channel 0-1          5
   groups, strip between bank pairs  5
   groups, bank channel 2-3          5
   cells                             966
   cell area                         86.5 um2
   ================================  ========

.. end spare table

A metal-only change takes the cells it needs from the groups nearest the
logic it changes. The tie net is cut from each input that the change uses,
and new metal joins those inputs and the outputs to the design's nets.
Inputs that the change does not use stay on their tie. The ``CLK`` pin of a
used flop joins a leaf net of the clock tree, and the flop is listed under
the clock-tree exception of the ``[frozen]`` table in the change's sign-off
configuration, because it becomes a new clock sink. Fillers, taps and every
other cell stay in place, so the base layers do not change.

Release 2.2 is the first such change. It uses 17 gates of four groups
(``spare_3_0`` and ``spare_3_1`` beside the address decode, ``spare_4_0``
and ``spare_4_1`` beside the ``hrdata[1]`` and ``hrdata[9]`` drivers) and no
flop, so the clock tree is release 2.1's. Two base inverters, the last
stages of those two ``hrdata`` bits, are left in place with open outputs.
The changed masks are M1 to M4 and V1 to V3. The other 65 groups are
untouched and remain for later changes, with the used groups' remaining
cells, which keep their ties. Record E2 (``runs/E2_release_register_eco.rst``)
lists every used cell with its function and nets.

Release 2.3 is the second change and the first that uses a spare flop. It
takes 14 gates and one flop from four groups (``spare_3_1``, ``spare_3_2``,
``spare_4_1`` and ``spare_4_2``), one of them the write-in-reset mend's
OAI22 (``spare_3_1_oai0``), moves the two inputs of release 2.2's
``spare_3_0_aoi0``, and leaves release 2.2's ``spare_3_0_nand1`` and one
base inverter (``_42208_``) with open outputs. The flop ``spare_3_1_flop0``
holds FORCE. Its ``CLK`` leaves its tie for ``clknet_leaf_44_hclk``, an
``hclk`` leaf behind no clock gate that also clocks ``word_q``, because
FORCE must see every write and reset edge. Both sign-off configurations of
release 2.3 list the flop under the exception of their ``[frozen]`` table.
Its ``SI`` takes the QN of ``word_q[9]`` (``_00229_``), its ``QN`` drives
the ``SI`` of ``word_q[8]``, and its ``SE`` takes the scan enable of both
neighbours (``net5577``), so it joins chain 6 (section 8). After both
changes 63 groups are untouched. The six used groups keep 34 cells on their
ties, and 68 spare flops remain, one in every group but ``spare_3_1``.
Records E3 (``runs/E3_irq_test_eco.rst``) and E4
(``runs/E4_write_reset_mend.rst``) list every used cell with its function
and nets.

Tall 1.1 and mem64 1.1 each use one spare NOR2 for the write-in-reset mend
(``spare_5_3_nor0`` in tall 1.1, ``spare_3_2_nor0`` in mem64 1.1) and no
flop, so their clock trees and chains are those of tall 1.0 and mem64 1.0
(record E4).

11 Not delivered
================

The following are not part of the hand-off.

1. Memory timing beyond the typical view. The kit gives the four sum banks
   (fakeram_256x128) and the two voxel tables (fakeregfile_128x64) a typical
   Liberty view only, so every corner's model carries typical memory timing
   with a 10% derate.
2. Memory layouts. The memories are empty cells in the GDS, and their
   layouts must be merged from the memory provider's views.
3. Memory test. The memories are in no scan chain and have no built-in self
   test.
4. Test patterns, and a timing model of shift mode.

Appendix A Tall derivative
==========================

Tall 1.0 is release 2.2's function laid out again in a column outline, for
an SoC that places the block in a slot beside its NoC at most 128 um wide.
Its ports, pin order along each edge, pin layers and edges, clocks, supply,
port budgets, register map and port cycles are those of release 2.2, and
``RELEASE`` reads 0x0000_0202 on both layouts. Its views are in
``handoff/tall-1.0/`` and are built by ``make LAYOUT=tall handoff``.
Figures in this appendix come from run F11, which rebuilt the final tall
layout, that of trial A4e in record A2 (section 10), byte for byte and
signed it off at both grades. The floorplan document derives the outline
and the memory places (Indore-VFE floorplan, section 10).

A.1 Outline and orientation
---------------------------

The outline is given in the following table. The LEF's origin is the die's
lower left corner (``FOREIGN indore_vfe 0 0``).

.. table:: Outline, tall layout

   ========================  ======================================
   Quantity                  Value
   ========================  ======================================
   die                       127.440 x 188.190 um (23,982.9 um2)
   core                      123.120 x 183.870 um, 2.16 um inside
   block class               ``CLASS BLOCK``
   orientation               R0 (N), long side north-south
   origin grid               x a multiple of 0.432 um, y of 2.16 um
   ========================  ======================================

The block is placed in R0, with the clock pins at its southwest corner. The
signal pins lie on the tracks of section 2.1, so the same origin grid
applies. The halo, the neighbours and the routing layers are those of
sections 2.2 and 2.3.

A.2 Power
---------

The M9 straps of the tall layout are listed in the following table, with x
measured from the die's west edge to the strap's centre. The first VSS strap
stands 1.9 um further west, relative to the core, than in the wide macro, so
that the east bank's pins clear the straps with the bank at the core's
edge.

.. table:: M9 supply straps, tall layout

   =====  ======  ========  ===========================  ====================
   Net    Straps  Width um  Centre x um                  Extent
   =====  ======  ========  ===========================  ====================
   VSS    23      0.9       2.96 + 5.4 k, k = 0 to 22    y 0 to 188.19 um
   VDD    23      0.9       4.76 + 5.4 k, k = 0 to 22    y 0 to 188.19 um
   =====  ======  ========  ===========================  ====================

The top connects VDD and VSS as in section 3. The power and the static IR
drop of the tall layout at both grades are given in the following table,
with the memory powers of section 3.

.. table:: Power and IR drop, tall layout, F11

   ===============================  ==========================  ==========================
   Figure                           1.066 GHz                   1.2 GHz
   ===============================  ==========================  ==========================
   power at TT                      56.0 mW (80 mA at 0.7 V)    62.8 mW (90 mA at 0.7 V)
   of which memories                43.8 mW                     49.2 mW
   VDD drop                         2.13% (14.9 mV)             2.39% (16.8 mV)
   VSS drop                         1.54% (10.8 mV)             1.73% (12.1 mV)
   limit                            3% of 0.7 V on each rail    3% of 0.7 V on each rail
   ===============================  ==========================  ==========================

The worst drop of both rails lies at voxel table 1
(``u_voxel_table.g_macro[1]``), and the figures are estimates for the
reason given in section 3.

A.3 Pins
--------

Every signal pin has the shape and layers of section 4. The south edge is
127.44 um long and its groups are respaced, while the west and east edges
grow to 188.19 um and keep the fractions of release 1.2 (Indore-VFE
floorplan, section 10.3). ``clk_core`` lies 0.64 um and ``hclk`` 2.22 um
from the southwest corner, inside the 10 um that the clock generator needs.
The pins are listed in the following table by edge and in their order
along it, measured as in section 4. The table is written by ``make
LAYOUT=tall pin-table`` from the tall final DEF, and ``make LAYOUT=tall
check-handoff`` fails when it no longer matches.

.. begin pin table tall

.. table:: Pins by edge, tall layout

   =====  ===================  =====  ========  =======  =====  ========
   Edge   Ports                Layer  First um  Last um  Count  Pitch um
   =====  ===================  =====  ========  =======  =====  ========
   south  ``clk_core``         M5     0.636              1
   south  ``hclk``             M5     2.220              1
   south  ``rst_core_n``       M5     3.804              1
   south  ``scan_en``          M5     7.644              1
   south  ``scan_in[0:7]``     M5     8.364     13.404   8      0.720
   south  ``scan_out[0:7]``    M5     14.076    19.116   8      0.720
   south  ``hresetn``          M5     22.956             1
   south  ``hsel``             M5     24.012             1
   south  ``hready``           M5     25.068             1
   south  ``htrans[0:1]``      M5     26.124    27.228   2      1.104
   south  ``hwrite``           M5     28.284             1
   south  ``hsize[0:2]``       M5     29.340    31.452   3      1.056
   south  ``haddr[0:11]``      M5     32.556    44.268   12     1.065
   south  ``hwdata[0:31]``     M5     45.324    78.444   32     1.068
   south  ``hreadyout``        M5     79.500             1
   south  ``hresp``            M5     80.556             1
   south  ``hrdata[0:31]``     M5     81.612    114.684  32     1.067
   south  ``irq``              M5     120.444            1
   west   ``pt_tvalid``        M4     15.036             1
   west   ``pt_tlast``         M4     16.524             1
   west   ``pt_tdata[0:63]``   M4     18.012    111.420  64     1.483
   west   ``pt_tready``        M4     112.908            1
   east   ``ft_tvalid``        M4     7.548              1
   east   ``ft_tlast``         M4     7.884              1
   east   ``ft_tuser[0:7]``    M4     8.220     10.620   8      0.343
   east   ``ft_tdata[0:127]``  M4     10.956    54.252   128    0.341
   east   ``ft_tready``        M4     54.588             1
   =====  ===================  =====  ========  =======  =====  ========

.. end pin table tall

A.4 Timing
----------

The constraints, port budgets and conditions of section 5 apply at both
grades. The hand-off constraint files carry the reference pins of the tall
layout's own clock tree. The tall Liberty views come from a layout of their
own, so their arcs differ from release 2.2's, and a top that holds the tall
block must be timed with the views of ``handoff/tall-1.0/``. The insertion
delay of the tall layout is given in the following table, measured as in
section 5.1.

.. table:: Clock insertion delay, tall layout

   ==========================================  ========  ========  ========
   Figure                                      SS        TT        FF
   ==========================================  ========  ========  ========
   ``clk_core`` latest sink                    290.8 ps  219.8 ps  179.7 ps
   ``clk_core`` mean register arrival          266.7 ps  200.1 ps  162.1 ps
   ``hclk`` latest sink                        217.3 ps  162.7 ps  132.7 ps
   ``hclk`` mean register arrival              196.9 ps  147.0 ps  119.1 ps
   ``clk_core`` clock tree path, Liberty       266.4 ps  202.2 ps  166.0 ps
   ``hclk`` clock tree path, Liberty           177.1 ps  138.1 ps  115.7 ps
   ==========================================  ========  ========  ========

The ``clk_core`` skew over its registers is 10.3 ps at SS, 10.6 ps at TT
and 11.7 ps at FF, and the port registers of each interface lie within
6.3 ps of their clock's mean arrival at every corner. The memory clock
pins lie 31.1 to 35.8 ps before the registers' mean at SS and 17.8 to
26.7 ps before it at FF. The Liberty views give ``clk_core`` a minimum
period of 815.8 ps at SS. The ``clk_core`` insertion is 13.7 ps and the
``hclk`` insertion 39.6 ps longer than release 2.2's at SS, so a top
balanced for release 2.2 must take the tall figures.

The AHB arcs of the tall SS view are compared with release 2.2's in the
following table. Each value is the worst entry of the arc's tables, over
every pin of the port and every slew and load index, so a difference
bounds the change and does not measure one path.

.. Written by scripts/liberty_arcs.py from handoff/2.2/indore_vfe_SS.lib and handoff/tall-1.0/indore_vfe_SS.lib.

.. table:: AHB port arcs at SS, release 2.2 against tall 1.0

   =========  ===============  ========  =========  ===============
   Port       Arc              2.2 (ps)  tall (ps)  Difference (ps)
   =========  ===============  ========  =========  ===============
   hsel       setup            338.0     229.1      -108.9
   hsel       hold             104.6     131.3      +26.8
   htrans     setup            339.1     231.8      -107.3
   htrans     hold             101.7     127.5      +25.7
   hwrite     setup            298.0     216.9      -81.1
   hwrite     hold             101.4     105.1      +3.7
   hsize      setup            461.9     433.1      -28.9
   hsize      hold             36.9      25.7       -11.2
   haddr      setup            876.8     540.6      -336.2
   haddr      hold             100.8     139.1      +38.2
   hwdata     setup            761.8     456.9      -305.0
   hwdata     hold             108.7     145.0      +36.3
   hready     setup            483.0     290.5      -192.4
   hready     hold             82.9      130.0      +47.1
   hrdata     clock to output  1363.5    1252.1     -111.4
   hreadyout  clock to output  1154.8    1124.2     -30.5
   hresp      clock to output  712.4     578.7      -133.7
   irq        clock to output  727.0     602.6      -124.4
   =========  ===============  ========  =========  ===============

Every worst setup requirement and clock-to-output delay falls, by up to
336.2 ps on ``haddr``, and every worst hold requirement but that of
``hsize`` rises, by up to 47.1 ps on ``hready``. A top that replaces
release 2.2 with the tall block must time the AHB ports again, hold in
particular.

A.5 Test
--------

The tall layout has the eight chains of section 8, ordered by the same walk
of its own clock tree. Its chains have the lengths of release 2.1 (947 and
948 flops on ``clk_core``, 938 and 939 on ``hclk``), and its 67 spare flops
are in no chain. The chains are listed in the following table, with the
polarity of each ``scan_out`` as the scan shift of ``make tall-scan-shift``
measured it on the final routed netlist.

.. table:: Scan chains, tall layout

   =====  ==========  =====  ===============  ================  ============
   Chain  Clock       Flops  Input            Output            scan_out
   =====  ==========  =====  ===============  ================  ============
   0      clk_core    947    ``scan_in[0]``   ``scan_out[0]``   inverted
   1      clk_core    948    ``scan_in[1]``   ``scan_out[1]``   true
   2      clk_core    948    ``scan_in[2]``   ``scan_out[2]``   true
   3      clk_core    948    ``scan_in[3]``   ``scan_out[3]``   inverted
   4      clk_core    948    ``scan_in[4]``   ``scan_out[4]``   inverted
   5      clk_core    948    ``scan_in[5]``   ``scan_out[5]``   inverted
   6      hclk        938    ``scan_in[6]``   ``scan_out[6]``   true
   7      hclk        939    ``scan_in[7]``   ``scan_out[7]``   inverted
   =====  ==========  =====  ===============  ================  ============

The polarities differ from the wide macro's, so a test program must take
the table of its layout. The controller's order of section 8 applies
unchanged.

A.6 Spare cells
---------------

The tall layout carries the spare groups of section 10, placed on the grid
and in the corridors of its own floorplan (Indore-VFE floorplan, section
10.7). No group is used.

.. begin spare table tall

The tables of this section are written by ``scripts/spare_table.py`` (``make
LAYOUT=tall spare-table``) from ``build/tall/final/indore_vfe.final.def``.
Every group holds the cells in the following table.

.. table:: Cells of a spare group, tall layout

   ============================  ====================  =====
   Cells                         Master                Count
   ============================  ====================  =====
   ``tie0``, ``tie1``, ``tie2``  TIELOx1_ASAP7_75t_L   3
   ``inv0``, ``inv1``            INVx2_ASAP7_75t_L     2
   ``nand0``, ``nand1``          NAND2xp5_ASAP7_75t_L  2
   ``nor0``, ``nor1``            NOR2xp33_ASAP7_75t_L  2
   ``aoi0``                      AOI22xp5_ASAP7_75t_L  1
   ``oai0``                      OAI22xp5_ASAP7_75t_L  1
   ``xor0``                      XOR2xp5_ASAP7_75t_L   1
   ``buf0``                      BUFx4_ASAP7_75t_L     1
   ``flop0``                     SDFHx1_ASAP7_75t_L    1
   ============================  ====================  =====

The groups are listed in the following table, each with the lower left corner
and size of its box, measured from the die's lower left corner, and the rows
it takes.

.. table:: Spare groups, tall layout

   ===============  ======  ===  =======  =======  =============  ====  ========================
   Group            Column  Row  x um     y um     Size um        Rows  Place
   ===============  ======  ===  =======  =======  =============  ====  ========================
   ``spare_0_0``    0       0    7.830    9.990    4.644 x 0.270  1     open grid
   ``spare_0_1``    0       1    7.830    25.920   4.644 x 0.270  1     open grid
   ``spare_0_2``    0       2    7.830    42.120   4.644 x 0.270  1     open grid
   ``spare_0_3``    0       3    7.830    58.050   4.644 x 0.270  1     open grid
   ``spare_0_4``    0       4    7.830    73.980   4.644 x 0.270  1     open grid
   ``spare_0_5``    0       5    7.830    89.910   4.644 x 0.270  1     open grid
   ``spare_0_6``    0       6    7.830    106.110  4.644 x 0.270  1     open grid
   ``spare_0_7``    0       7    7.830    122.040  4.644 x 0.270  1     open grid
   ``spare_0_8``    0       8    7.830    137.970  4.644 x 0.270  1     open grid
   ``spare_0_9``    0       9    7.830    153.900  4.644 x 0.270  1     open grid
   ``spare_0_10``   0       10   7.830    170.100  4.644 x 0.270  1     open grid
   ``spare_1_11``   1       11   16.470   185.760  4.644 x 0.270  1     open grid
   ``spare_2_1``    2       1    20.358   34.020   4.644 x 0.270  1     open grid
   ``spare_2_3``    2       3    20.358   65.880   4.644 x 0.270  1     open grid
   ``spare_3_0``    3       0    23.814   9.990    4.644 x 0.270  1     open grid
   ``spare_4_6``    4       6    24.894   98.550   4.644 x 0.270  1     open grid
   ``spare_5_0``    5       0    39.852   9.990    4.644 x 0.270  1     open grid
   ``spare_5_1``    5       1    39.852   25.920   4.644 x 0.270  1     open grid
   ``spare_5_2``    5       2    39.852   42.120   4.644 x 0.270  1     open grid
   ``spare_5_3``    5       3    39.852   58.050   4.644 x 0.270  1     open grid
   ``spare_5_4``    5       4    39.852   73.980   4.644 x 0.270  1     open grid
   ``spare_5_5``    5       5    39.852   89.910   4.644 x 0.270  1     open grid
   ``spare_6_6``    6       6    44.766   108.000  4.644 x 0.270  1     bank channel 0-1
   ``spare_6_7``    6       7    44.766   125.280  4.644 x 0.270  1     bank channel 0-1
   ``spare_6_8``    6       8    44.766   142.560  4.644 x 0.270  1     bank channel 0-1
   ``spare_6_9``    6       9    44.766   159.840  4.644 x 0.270  1     bank channel 0-1
   ``spare_6_10``   6       10   44.766   177.120  4.644 x 0.270  1     bank channel 0-1
   ``spare_7_0``    7       0    55.836   9.990    4.644 x 0.270  1     open grid
   ``spare_7_1``    7       1    55.836   25.920   4.644 x 0.270  1     open grid
   ``spare_7_2``    7       2    55.836   42.120   4.644 x 0.270  1     open grid
   ``spare_7_3``    7       3    55.836   58.050   4.644 x 0.270  1     open grid
   ``spare_7_4``    7       4    55.836   73.980   4.644 x 0.270  1     open grid
   ``spare_7_5``    7       5    55.836   89.910   4.644 x 0.270  1     open grid
   ``spare_8_6``    8       6    73.062   107.460  1.944 x 1.890  3     strip between bank pairs
   ``spare_8_7``    8       7    73.062   124.740  1.944 x 1.890  3     strip between bank pairs
   ``spare_8_8``    8       8    73.062   142.020  1.944 x 1.890  3     strip between bank pairs
   ``spare_8_9``    8       9    73.062   159.300  1.944 x 1.890  3     strip between bank pairs
   ``spare_8_10``   8       10   73.062   176.580  1.944 x 1.890  3     strip between bank pairs
   ``spare_9_0``    9       0    71.820   9.990    4.644 x 0.270  1     open grid
   ``spare_9_1``    9       1    71.820   25.920   4.644 x 0.270  1     open grid
   ``spare_9_2``    9       2    71.820   42.120   4.644 x 0.270  1     open grid
   ``spare_9_3``    9       3    71.820   58.050   4.644 x 0.270  1     open grid
   ``spare_9_4``    9       4    71.820   73.980   4.644 x 0.270  1     open grid
   ``spare_9_5``    9       5    71.820   89.910   4.644 x 0.270  1     open grid
   ``spare_10_0``   10      0    87.858   9.990    4.644 x 0.270  1     open grid
   ``spare_10_1``   10      1    87.858   25.920   4.644 x 0.270  1     open grid
   ``spare_10_2``   10      2    87.858   42.120   4.644 x 0.270  1     open grid
   ``spare_10_3``   10      3    87.858   58.050   4.644 x 0.270  1     open grid
   ``spare_10_4``   10      4    87.858   73.980   4.644 x 0.270  1     open grid
   ``spare_10_5``   10      5    87.858   89.910   4.644 x 0.270  1     open grid
   ``spare_11_6``   11      6    98.712   108.000  4.644 x 0.270  1     bank channel 2-3
   ``spare_11_7``   11      7    98.712   125.280  4.644 x 0.270  1     bank channel 2-3
   ``spare_11_8``   11      8    98.712   142.560  4.644 x 0.270  1     bank channel 2-3
   ``spare_11_9``   11      9    98.712   159.840  4.644 x 0.270  1     bank channel 2-3
   ``spare_11_10``  11      10   98.712   177.120  4.644 x 0.270  1     bank channel 2-3
   ``spare_12_0``   12      0    103.842  9.990    4.644 x 0.270  1     open grid
   ``spare_12_1``   12      1    103.842  25.920   4.644 x 0.270  1     open grid
   ``spare_12_2``   12      2    103.842  42.120   4.644 x 0.270  1     open grid
   ``spare_12_3``   12      3    103.842  58.050   4.644 x 0.270  1     open grid
   ``spare_12_4``   12      4    103.842  73.980   4.644 x 0.270  1     open grid
   ``spare_12_5``   12      5    103.842  89.910   4.644 x 0.270  1     open grid
   ``spare_13_0``   13      0    119.826  9.990    4.644 x 0.270  1     open grid
   ``spare_13_1``   13      1    119.826  25.920   4.644 x 0.270  1     open grid
   ``spare_13_2``   13      2    119.826  42.120   4.644 x 0.270  1     open grid
   ``spare_13_3``   13      3    119.826  58.050   4.644 x 0.270  1     open grid
   ``spare_13_4``   13      4    119.826  73.980   4.644 x 0.270  1     open grid
   ``spare_13_5``   13      5    119.826  89.910   4.644 x 0.270  1     open grid
   ===============  ======  ===  =======  =======  =============  ====  ========================

The totals are given in the following table.

.. table:: Spare totals, tall layout

   ================================  ========
   Quantity                          Value
   ================================  ========
   groups                            67
   groups, open grid                 52
   groups, bank channel 0-1          5
   groups, strip between bank pairs  5
   groups, bank channel 2-3          5
   cells                             938
   cell area                         84.0 um2
   ================================  ========

.. end spare table tall

Appendix B Memory derivative
============================

Mem64 1.0 is release 2.2's function with each sum bank built from two
256 x 64 single-port macros, for SoCs whose memory library holds
single-port macros at most 64 bits wide (Indore-VFE specification, section
7). Its outline, ports, pin order, pin places and layers, supply straps,
clocks, port budgets, register map and port cycles are release 2.2's, and
``RELEASE`` reads 0x0000_0202, so a driver cannot tell it from release 2.2
by that register. Its views are in ``handoff/mem64-1.0/`` and are built by
``make LAYOUT=mem64 handoff``. Record M1 (``runs/M1_mem64_arrangements.rst``)
compares the arrangements of the halves, and record M2
(``runs/M2_mem64_layout.rst``) gives the final layout.

B.1 Hand-off folder and cell name
---------------------------------

Three layouts of release 2.2's function are handed off, each in its own
folder, as the following table lists.

.. table:: Layouts of release 2.2's function

   ======================  ===========  ====================  =========================
   Folder                  Layout       Die um                Sum banks
   ======================  ===========  ====================  =========================
   ``handoff/2.2/``        release 2.2  188.352 x 127.440     four ``fakeram_256x128``
   ``handoff/tall-1.0/``   tall 1.0     127.440 x 188.190     four ``fakeram_256x128``
   ``handoff/mem64-1.0/``  mem64 1.0    188.352 x 127.440     eight ``fakeram_256x64``
   ======================  ===========  ====================  =========================

The folder holds the views of section 1 under the same file names, and its
``MANIFEST`` gives the SHA-256 of the netlist, GDS and SPEF files built in
``build/mem64/handoff/``. The cell is ``indore_vfe`` in all three folders.
The abstracts of release 2.2 and mem64 1.0 have the same outline and pins,
so a top cannot tell them apart by their footprint, while their timing
views, netlists and GDS differ. An SoC must take every view from the
folder of the layout that it places, and no two of the three abstracts may
be read into one library.

B.2 Memories and power
----------------------

The memories of the derivative are listed in the following table with the
macro power that sign-off takes for each at both grades.

.. table:: Memories, memory derivative

   =================================================  ======================  =====  =========  =======
   Instances                                          Macro                   Count  1.066 GHz  1.2 GHz
   =================================================  ======================  =====  =========  =======
   ``u_sum_memory.g_bank[0:3].u_bank.u_macro_low``    ``fakeram_256x64``      4      2.0 mW     2.25 mW
   ``u_sum_memory.g_bank[0:3].u_bank.u_macro_high``   ``fakeram_256x64``      4      2.0 mW     2.25 mW
   ``u_voxel_table.g_macro[0:1].u_ram.u_macro``       ``fakeregfile_128x64``  2      2.0 mW     2.25 mW
   =================================================  ======================  =====  =========  =======

The low half of a bank holds the sums of the bank's first two channels
(bits 63:0 of a row) and the high half those of the other two. Sign-off
adds each macro's power of the table to the power of its own Liberty view.
The 256 x 64 view charges the clock energy of the 256 x 128 macro (1.345 pJ
an edge, about 2.87 mW a clock pin at 1.066 GHz), and the memories have
twelve clock pins against release 2.2's eight (eight halves, and ``rclk``
and ``wclk`` of each voxel table). A bank is therefore charged about
9.7 mW against 6.9 mW in release 2.2, and the block's power at TT is
estimated at about 66.8 mW at 1.066 GHz and 74.9 mW at 1.2 GHz, against
55.3 and 62.0 mW (section 3). These figures are estimates on the memories'
typical views.

Sign-off's static IR check on the first routed layout of each arrangement
at 1.2 GHz gave a worst drop of 2.40% (16.8 mV on VDD, at a voxel table)
and at most 0.98% at a bank, against the limit of 3% (record M1). The top
connects VDD and VSS on the M9 straps of section 3.

B.3 Pins
--------

``make LAYOUT=mem64 check-lef`` holds every pin shape of the derivative's
abstract, the supply straps included, to release 1.2's LEF, so the pins of
section 4 apply unchanged. The pins are listed in the following table,
measured as in section 4. The table is written by ``make LAYOUT=mem64
pin-table`` from the derivative's final DEF, and ``make LAYOUT=mem64
check-handoff`` fails when it no longer matches.

.. begin pin table mem64

.. table:: Pins by edge, mem64 layout

   =====  ===================  =====  ========  =======  =====  ========
   Edge   Ports                Layer  First um  Last um  Count  Pitch um
   =====  ===================  =====  ========  =======  =====  ========
   south  ``clk_core``         M5     0.924              1
   south  ``hclk``             M5     3.276              1
   south  ``rst_core_n``       M5     5.628              1
   south  ``scan_en``          M5     11.292             1
   south  ``scan_in[0:7]``     M5     12.492    20.700   8      1.173
   south  ``scan_out[0:7]``    M5     21.900    30.156   8      1.179
   south  ``hresetn``          M5     37.692             1
   south  ``hsel``             M5     38.748             1
   south  ``hready``           M5     39.852             1
   south  ``htrans[0:1]``      M5     40.956    42.060   2      1.104
   south  ``hwrite``           M5     43.164             1
   south  ``hsize[0:2]``       M5     44.220    46.428   3      1.104
   south  ``haddr[0:11]``      M5     47.532    59.580   12     1.095
   south  ``hwdata[0:31]``     M5     60.684    94.620   32     1.095
   south  ``hreadyout``        M5     95.724             1
   south  ``hresp``            M5     96.828             1
   south  ``hrdata[0:31]``     M5     97.884    131.868  32     1.096
   south  ``irq``              M5     136.572            1
   west   ``pt_tvalid``        M4     10.188             1
   west   ``pt_tlast``         M4     11.196             1
   west   ``pt_tdata[0:63]``   M4     12.204    75.468   64     1.004
   west   ``pt_tready``        M4     76.476             1
   east   ``ft_tvalid``        M4     5.100              1
   east   ``ft_tlast``         M4     5.340              1
   east   ``ft_tuser[0:7]``    M4     5.580     7.164    8      0.226
   east   ``ft_tdata[0:127]``  M4     7.404     36.732   128    0.231
   east   ``ft_tready``        M4     36.972             1
   =====  ===================  =====  ========  =======  =====  ========

.. end pin table mem64

B.4 Timing and test
-------------------

The constraints, port budgets and conditions of section 5 apply at both
grades. The derivative's constraints differ from the wide macro's only in
naming ``fakeram_256x64`` among the memory cells that take the memories'
derates, and its hand-off constraint files carry the reference pins of its
own clock tree. The Liberty views come from a layout of their own, so
their arcs differ from release 2.2's, and a top that holds the derivative
must be timed with the views of ``handoff/mem64-1.0/``. Record M2 compares
the AHB arcs with release 2.2's.

The derivative has the eight chains of section 8, ordered by a walk of its
own clock tree, and the controller's order of section 8 applies unchanged.
Its memories are in no chain, and section 11 applies to the eight halves
as to the four banks of the wide macro.

B.5 Spare cells
---------------

The derivative carries the spare groups of section 10, placed on the grid
and in the corridors of its own floorplan. No group is used.

.. begin spare table mem64

The tables of this section are written by ``scripts/spare_table.py`` (``make
LAYOUT=mem64 spare-table``) from ``build/mem64/final/indore_vfe.final.def``.
Every group holds the cells in the following table.

.. table:: Cells of a spare group, mem64 layout

   ============================  ====================  =====
   Cells                         Master                Count
   ============================  ====================  =====
   ``tie0``, ``tie1``, ``tie2``  TIELOx1_ASAP7_75t_L   3
   ``inv0``, ``inv1``            INVx2_ASAP7_75t_L     2
   ``nand0``, ``nand1``          NAND2xp5_ASAP7_75t_L  2
   ``nor0``, ``nor1``            NOR2xp33_ASAP7_75t_L  2
   ``aoi0``                      AOI22xp5_ASAP7_75t_L  1
   ``oai0``                      OAI22xp5_ASAP7_75t_L  1
   ``xor0``                      XOR2xp5_ASAP7_75t_L   1
   ``buf0``                      BUFx4_ASAP7_75t_L     1
   ``flop0``                     SDFHx1_ASAP7_75t_L    1
   ============================  ====================  =====

The groups are listed in the following table, each with the lower left corner
and size of its box, measured from the die's lower left corner, and the rows
it takes.

.. table:: Spare groups, mem64 layout

   ==============  ======  ===  =======  =======  =============  ====  ========================
   Group           Column  Row  x um     y um     Size um        Rows  Place
   ==============  ======  ===  =======  =======  =============  ====  ========================
   ``spare_0_0``   0       0    7.830    9.990    4.644 x 0.270  1     open grid
   ``spare_0_1``   0       1    7.830    25.920   4.644 x 0.270  1     open grid
   ``spare_0_2``   0       2    7.830    42.120   4.644 x 0.270  1     open grid
   ``spare_0_3``   0       3    7.830    58.050   4.644 x 0.270  1     open grid
   ``spare_0_4``   0       4    7.830    73.980   4.644 x 0.270  1     open grid
   ``spare_0_5``   0       5    7.830    89.910   4.644 x 0.270  1     open grid
   ``spare_0_6``   0       6    7.830    106.110  4.644 x 0.270  1     open grid
   ``spare_0_7``   0       7    7.830    122.040  4.644 x 0.270  1     open grid
   ``spare_1_0``   1       0    23.814   9.990    4.644 x 0.270  1     open grid
   ``spare_1_1``   1       1    23.814   26.190   4.644 x 0.270  1     open grid
   ``spare_1_2``   1       2    23.814   41.850   4.644 x 0.270  1     open grid
   ``spare_1_3``   1       3    23.814   58.050   4.644 x 0.270  1     open grid
   ``spare_1_4``   1       4    23.814   74.250   4.644 x 0.270  1     open grid
   ``spare_1_5``   1       5    23.814   89.910   4.644 x 0.270  1     open grid
   ``spare_1_6``   1       6    23.814   106.110  4.644 x 0.270  1     open grid
   ``spare_1_7``   1       7    23.814   121.770  4.644 x 0.270  1     open grid
   ``spare_2_0``   2       0    39.852   9.990    4.644 x 0.270  1     open grid
   ``spare_2_1``   2       1    39.852   25.920   4.644 x 0.270  1     open grid
   ``spare_2_2``   2       2    39.852   42.120   4.644 x 0.270  1     open grid
   ``spare_2_3``   2       3    39.852   58.050   4.644 x 0.270  1     open grid
   ``spare_2_4``   2       4    39.852   73.980   4.644 x 0.270  1     open grid
   ``spare_2_5``   2       5    39.852   89.910   4.644 x 0.270  1     open grid
   ``spare_2_6``   2       6    39.852   106.110  4.644 x 0.270  1     open grid
   ``spare_2_7``   2       7    39.852   122.040  4.644 x 0.270  1     open grid
   ``spare_3_0``   3       0    55.836   9.990    4.644 x 0.270  1     open grid
   ``spare_3_1``   3       1    55.836   25.920   4.644 x 0.270  1     open grid
   ``spare_3_2``   3       2    55.836   42.120   4.644 x 0.270  1     open grid
   ``spare_3_3``   3       3    54.648   58.050   4.644 x 0.270  1     open grid
   ``spare_3_4``   3       4    54.648   73.980   4.644 x 0.270  1     open grid
   ``spare_3_5``   3       5    54.648   89.910   4.644 x 0.270  1     open grid
   ``spare_3_6``   3       6    54.648   106.110  4.644 x 0.270  1     open grid
   ``spare_3_7``   3       7    54.648   122.040  4.644 x 0.270  1     open grid
   ``spare_4_0``   4       0    71.820   9.990    4.644 x 0.270  1     open grid
   ``spare_4_1``   4       1    71.820   25.920   4.644 x 0.270  1     open grid
   ``spare_4_2``   4       2    71.820   42.120   4.644 x 0.270  1     open grid
   ``spare_4_5``   4       5    71.928   89.910   4.644 x 0.270  1     beside the voxel tables
   ``spare_4_6``   4       6    71.928   106.110  4.644 x 0.270  1     beside the voxel tables
   ``spare_4_7``   4       7    71.928   122.040  4.644 x 0.270  1     beside the voxel tables
   ``spare_5_3``   5       3    74.844   58.050   4.644 x 0.270  1     beside the voxel tables
   ``spare_5_4``   5       4    74.844   70.200   4.644 x 0.270  1     beside the voxel tables
   ``spare_6_0``   6       0    87.858   9.990    4.644 x 0.270  1     open grid
   ``spare_6_1``   6       1    87.858   25.920   4.644 x 0.270  1     open grid
   ``spare_7_4``   7       4    89.586   79.650   4.644 x 0.270  1     beside the voxel tables
   ``spare_8_0``   8       0    103.842  9.990    4.644 x 0.270  1     open grid
   ``spare_8_1``   8       1    103.842  25.920   4.644 x 0.270  1     open grid
   ``spare_9_2``   9       2    106.056  37.800   4.644 x 0.270  1     bank channel 0-1
   ``spare_9_3``   9       3    106.056  53.190   4.644 x 0.270  1     bank channel 0-1
   ``spare_9_4``   9       4    106.056  68.580   4.644 x 0.270  1     bank channel 0-1
   ``spare_9_5``   9       5    106.056  87.480   4.644 x 0.270  1     bank channel 0-1
   ``spare_9_6``   9       6    106.056  102.600  4.644 x 0.270  1     bank channel 0-1
   ``spare_9_7``   9       7    106.056  117.720  4.644 x 0.270  1     bank channel 0-1
   ``spare_10_0``  10      0    119.826  9.990    4.644 x 0.270  1     open grid
   ``spare_10_1``  10      1    119.826  25.920   4.644 x 0.270  1     open grid
   ``spare_11_2``  11      2    133.056  29.970   4.644 x 0.270  1     open grid
   ``spare_11_3``  11      3    134.406  51.840   1.944 x 2.970  3     strip between bank pairs
   ``spare_11_4``  11      4    133.056  76.410   4.644 x 0.270  1     strip between bank pairs
   ``spare_11_5``  11      5    133.056  79.650   4.644 x 0.270  1     strip between bank pairs
   ``spare_11_6``  11      6    134.406  101.520  1.944 x 2.970  3     strip between bank pairs
   ``spare_11_7``  11      7    134.406  118.530  1.944 x 2.970  3     strip between bank pairs
   ``spare_12_0``  12      0    135.864  9.990    4.644 x 0.270  1     open grid
   ``spare_12_1``  12      1    135.864  25.920   4.644 x 0.270  1     open grid
   ``spare_13_0``  13      0    151.956  9.990    4.644 x 0.270  1     open grid
   ``spare_13_1``  13      1    151.848  25.920   4.644 x 0.270  1     open grid
   ``spare_14_2``  14      2    160.002  37.800   4.644 x 0.270  1     bank channel 2-3
   ``spare_14_3``  14      3    160.002  53.190   4.644 x 0.270  1     bank channel 2-3
   ``spare_14_4``  14      4    160.002  68.580   4.644 x 0.270  1     bank channel 2-3
   ``spare_14_5``  14      5    160.002  87.480   4.644 x 0.270  1     bank channel 2-3
   ``spare_14_6``  14      6    160.002  102.600  4.644 x 0.270  1     bank channel 2-3
   ``spare_14_7``  14      7    160.002  117.720  4.644 x 0.270  1     bank channel 2-3
   ``spare_15_0``  15      0    167.832  9.990    4.644 x 0.270  1     open grid
   ``spare_15_1``  15      1    167.832  25.920   4.644 x 0.270  1     open grid
   ``spare_16_4``  16      4    181.440  78.030   4.644 x 0.270  1     open grid
   ``spare_17_0``  17      0    181.440  9.990    4.644 x 0.270  1     open grid
   ``spare_17_1``  17      1    181.440  25.920   4.644 x 0.270  1     open grid
   ==============  ======  ===  =======  =======  =============  ====  ========================

The totals are given in the following table.

.. table:: Spare totals, mem64 layout

   ================================  ========
   Quantity                          Value
   ================================  ========
   groups                            74
   groups, open grid                 51
   groups, beside the voxel tables   6
   groups, bank channel 0-1          6
   groups, strip between bank pairs  5
   groups, bank channel 2-3          6
   cells                             1,036
   cell area                         92.8 um2
   ================================  ========

.. end spare table mem64
