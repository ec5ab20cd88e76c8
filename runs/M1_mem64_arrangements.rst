.. ===========================================================================
.. M1_mem64_arrangements.rst: bank arrangements of the memory derivative
.. ===========================================================================

=================================================
M1 Bank arrangements of the memory derivative
=================================================

1 Runs
======

The memory derivative (mem64 1.0) is release 2.2's function in the wide
macro's outline, with each sum bank built from two ``fakeram_256x64``
halves (16.72 x 42.00 um, pins on the west edge). Run M1 built four
arrangements of the halves through detailed routing at commit 2d4b74f and
its parent, each with ``make LAYOUT=<layout> THREADS=4 final`` into
``build/<layout>``, the layout being named by its settings file
``layout_<layout>.tcl`` in the following table, and compared them at
detailed placement and global routing at both grades. Every arrangement
keeps release 2.2's bank places (low half at y 41.04 um on the 2.16 um
macro grid, pin channels of 14.17 and 14.11 um) and differs only in how
the high half stands on the low one.

.. table:: Arrangements, run M1

   =========  =========================================================  ==========================================
   Name       Settings file                                              High half
   =========  =========================================================  ==========================================
   abut       ``flow/trials/layout_mem64_halves_abutting.tcl``           42.000 um above the low half, same
                                                                         orientation
   stack      ``flow/trials/layout_mem64_halves_two_pitches_apart.tcl``  0.096 um above it, same orientation
   gap        ``flow/layout_mem64.tcl``                                  7.68 um above it, same orientation, both
                                                                         halves on the 2.16 um grid
   mirrored   ``flow/trials/layout_mem64_halves_mirrored.tcl``           0.072 um above it, mirrored north to south
   =========  =========================================================  ==========================================

At the time of the runs the gap arrangement's settings stood in a file of
their own and the mirrored arrangement's in ``layout_mem64.tcl``. Once the
gap arrangement was chosen, its values moved into ``layout_mem64.tcl``
unchanged, and the mirrored one's into ``layout_mem64_mirrored.tcl``. The
trial files later moved from ``flow/layout_mem64_abut.tcl``, ``_stack``
and ``_mirrored`` to ``flow/trials/`` under the names of the table, with
their settings unchanged.

``make LAYOUT=<layout> arrangement-figures`` gave the setup, channel and
address-net figures (``scripts/arrangement_figures.tcl``), the stage logs
gave overflow, wire and vias, ``scripts/check_spares.py`` the spare reach
on the detailed placement, and ``make LAYOUT=<layout> arrangement-ir`` ran
sign-off's IR check at 1.2 GHz on each routed layout and drew the drop map
(``scripts/ir_map.py``). Sign-off's IR check needs routed nets, so it read
the first routed layout of each arrangement, not the placement. The abut
figures come from a build with the same settings made before its settings
file was renamed. Its IR check was run later on
``make LAYOUT=mem64_abut arrangement-ir`` at commit 3644ae6 (now
``LAYOUT=mem64_halves_abutting``), which rebuilt the abutting layout from
its settings file with the same detailed-route wire (300,288 um) and the
same four violations.

2 Abutting halves
=================

The plan stood the high half exactly 42.000 um above the low one, so that
its pins stay on the M4 tracks. Detailed routing then left four
violations, one per bank, that no further round removed::

   violation type: Metal Spacing
   	srcs: net:_07885_ inst:u_sum_memory.g_bank\[0\].u_bank.u_macro_low
   	bbox = (101.2600, 83.0400) - (101.2840, 83.0880) on Layer M4

The high half's lowest pin (``rd_out[0]``, 0.048 um above its edge) lies
0.048 um from the low half's M4 obstruction, which covers the whole macro.
The kit's spacing table asks 0.072 um between a wide shape and any other.
Two halves 0.024 um apart break the same rule between their two
obstructions. The legal stackings therefore leave at least 0.072 um between
the halves, and a gap of 0.096 um (two pitches) keeps an unmirrored high
half on the tracks.

A high half mirrored north to south turns its pin-free edge (the highest
pin, ``clk``, lies 0.312 um below the top) to the low half, and brings the
address, control and clock pins of both halves (y 38.16 to 41.69 um in the
LEF) together in the middle of the bank. Its pins fall on the M4 tracks at
an odd number of half pitches, so 0.072 um meets both the spacing and the
tracks. ``make check-floorplan`` holds each bank's stacking
(``bank_halves``) and every signal pin of every half on an M4 track
(``bank_pin_tracks``).

3 Comparison
============

The following table gives the figures of the four arrangements. Setup is
the worst slack of ``clk_core`` at SS from the flow's estimate, at
1.066 GHz and 1.2 GHz. The address and control nets are the nets into
``addr_in``, ``ce_in`` and ``we_in`` of the halves, each of which now
drives two macros.

.. table:: Arrangements compared, run M1

   =============================================  ============  ============  ============  ============
   Figure                                         abut          stack         gap           mirrored
   =============================================  ============  ============  ============  ============
   setup at placement, ps                         +111.7, +6.7  +116.6,       +110.6, +5.6  +116.9,
                                                                +11.6                       +11.9
   setup at global routing, ps                    +108.4,       +112.7,       +115.6,       +114.3,
                                                  +13.5         +14.9         +13.5         +11.4
   overflow at global routing, tracks on edges    28 on 27      25 on 24      38 on 38      29 on 28
   global-route wire, um                          388,348       385,742       393,898       387,823
   channel density 0-1 and 2-3 at placement       39.1%, 43.4%  37.6%, 43.7%  46.9%, 47.9%  42.8%, 43.8%
   channel mouths between halos, um               10.17, 10.11  10.17, 10.11  10.17, 10.11  10.17, 10.11
   rows between the halves                        none          none          3.68 um,      none
                                                                              27% to 39%
   start of placement                             54.86%        54.86%        54.90%        54.83%
   spare reach at placement, um                   17.42         17.41         16.44         17.09
   address and control: longest half perimeter    100.7         98.6          108.6         61.6
   address and control: setup at global routing,  +122.0        +120.2        +200.0        +114.7
   1.2 GHz, ps
   detailed-route violations                      4             0             0             0
   detailed-route wire, um                        300,288       297,989       304,861       300,069
   IR drop at 1.2 GHz, worst (bank nodes)         2.40%         2.40%         2.40%         2.40%
                                                  (0.98%)       (0.97%)       (0.83%)       (0.98%)
   =============================================  ============  ============  ============  ============

4 IR drop
=========

Sign-off's static IR check gave the same worst drop in every routed
arrangement, the abutting one included (its four spacing violations do not
change the grid), 16.8 mV (2.40%) on VDD at the node of voxel table 1, whose
power the derivative does not change. The banks' nodes drop 0.83% to 0.98%.
The plan's estimate of about 2.9% assumed that the drop follows the total
power, but the worst node is a table's, and each half's node carries half
a bank. The denser M8 pitch over the memories (``memory_m8_pitch``) was
therefore not needed and stays at the core's 10.8 um. The maps below show
the drop by 1 um bin, blue at none and red at the worst, with the memories
outlined; each memory's current enters at one node.

.. figure:: M1_ir_mirrored.png

   VDD drop of the mirrored arrangement at 1.2 GHz, run M1

.. figure:: M1_ir_gap.png

   VDD drop of the gap arrangement at 1.2 GHz, run M1

.. figure:: M1_ir_stack.png

   VDD drop of the stack arrangement at 1.2 GHz, run M1

.. figure:: M1_ir_abut.png

   VDD drop of the abutting arrangement at 1.2 GHz, run M1 (IR check at
   commit 3644ae6)

5 Choice
========

At global routing the mirrored arrangement led. It has the best setup at
placement at both grades, the shortest address and control nets by a
third, overflow and wire within 1% of the stack arrangement, and channel
densities well under the 65% bound. The gap arrangement opens the bank
wall, but its channels are 4 to 7 points denser, its overflow and wire are
the highest and its setup at 1.2 GHz after placement the lowest.

The routed layouts decided otherwise. Routed with the same clock tree and
repair settings, the gap arrangement met every own target of the tree and
the hold repair, and the two others missed two each, as the following
table lists (``make check-clock`` and ``make check-hold-buffers`` on each
final layout). The mirrored arrangement's figures are those of trial M2a of
record M2, whose memory clock ends are made by bank; with the plan's
reach, four of its ends also missed the memory clock window.

.. table:: Own targets of the routed arrangements, run M1

   ==================================  =========  ==========  ==========  ==========
   Figure                              Target     stack       gap         mirrored
   ==================================  =========  ==========  ==========  ==========
   register skew at SS, ps             12         21.0        11.7        17.9
   memory-input hold buffers           96         141         86          146
   scan-link hold buffers              101        47          54          48
   functional hold buffers             200        144         132         136
   bank clock pins' lead at FF, ps     15         17.2 to     16.9 to     19.4 to
                                                  22.6        27.7        21.8
   flow's final setup at 1.2 GHz, ps   0          not read    +13.3       +13.2
   ==================================  =========  ==========  ==========  ==========

The gap arrangement is chosen. Its register skew met the target where the
others' shadow register groups, behind their clock gates, lay up to 18 ps
apart, and its bank inputs needed about 40% fewer hold buffers, although
the lead at the bank clock pins is alike in all three. Its extra 1.6% of
wire and its denser channels cost no setup at the end. The abutting
arrangement is not legal.
6 Failed or unchecked
=====================

- With the plan's reach of 20 um for the memory clock branch, the mirrored
  arrangement joined the four halves across each bank channel on one end,
  and the branch missed its aim at SS by up to 46 ps (record M2 section 2).
  The stack and gap arrangements, whose halves' clock pins lie 42 um apart,
  met it with six ends. The comparison above does not depend on it.
- Why the gap arrangement's skew and memory clock lead came out better was
  not traced beyond the groups named in record M2. The skew target holds
  with 0.3 ps to spare, and another arrangement of the same settings missed
  it by up to 9 ps, so the margin is small.
- The own targets were read on routed layouts of three arrangements only;
  the abutting one was not judged, since it does not route clean.
- The IR figures are static, from the memories' typical views and the
  locked macro powers.
