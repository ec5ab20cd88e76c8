.. ===========================================================================
.. A1_tall_arrangements.rst: macro arrangements of the tall derivative
.. ===========================================================================

==============================================
A1 Macro arrangements of the tall derivative
==============================================

1 Runs
======

The tall derivative (tall 1.0) is release 2.2's function laid out again in
a column outline no wider than 128 um. Run A1 built two arrangements of
the six memories in that outline through global routing and compared them
at both grades. The stack arrangement was built by ``make LAYOUT=tall``
and the north arrangement by ``make LAYOUT=tall_macros_north``
(``flow/trials/layout_tall_macros_north.tcl``), on 8 and 6 threads, in the
work tree of the flow that commit 59ed9f6 holds, before the tall settings
turned on the electrical repair after scan ordering
(``scan_link_repair``). The stages before the scan order are the same as
in run A2.

``scripts/arrangement_figures.tcl`` read the detailed placement and the
global routing of each layout at 1.066 and 1.2 GHz. Congestion, wire and
vias come from the stage's own ``global_route.log``, the spare groups from
``spares.log``, their reach from ``scripts/check_spares.py`` on the
detailed placement and the start of placement from
``scripts/check_utilization.py`` on the global placement, each run with
``FLOW_LAYOUT`` set to the layout. The north arrangement's figures come
from its build folder, then ``build/tall_north``. Its settings file has
since moved with the other trials from ``flow/layout_tall_north.tcl`` to
``flow/trials/``, and it now builds in ``build/tall_macros_north``. The
stack build of that time was later replaced by run A2's, so its global
routing was rebuilt in a scratch copy of the same flow with
``scan_link_repair`` 0. The copy's detailed placement has the same SHA-256
as run A2's, ``arrangement_figures.tcl`` gives the same slack and channel
figures on it as on the original build at both stages and grades, and its
global routing log gives the congestion, wire and vias of section 4.

2 Outline
=========

The outline is derived in the floorplan notes (Indore-VFE floorplan,
section 10.1). The floorplan stage of the stack build printed the
following lines::

   Outline: cells 5973.4 um2, macros 6179.7 um2, 54% asks for 122.796 x 183.278 um
   Outline: core 123.120 x 183.870 um (22638.1 um2, 53.68%), die 127.440 x 188.190 um (23982.9 um2)

The figures that fix the outline are listed in the following table.

.. table:: Outline, run A1

   ==============================================  ========================================
   Figure                                          Value
   ==============================================  ========================================
   standard cells (flops as scan twins), memories  5,973.4 um2, 6,179.7 um2
   54% as a 0.67 rectangle                         122.796 x 183.278 um
   core, 2,280 sites by 681 rows of 0.27 um        123.120 x 183.870 um, 22,638.1 um2
   utilization at the floorplan                    53.68%
   cells at the start of placement                 6,260.2 um2 (stack), 6,266.8 um2 (north)
   start of placement                              54.95% (stack), 54.98% (north)
   die, 2.16 um margin                             127.440 x 188.190 um, 23,982.9 um2
   ==============================================  ========================================

The spare groups and the ``scan_en`` tree add 286.8 um2 to the stack
layout between the floorplan and the start of placement, so a core of
183.278 um would start over the 55% bound of ``make check-utilization``.
A core of 681 rows keeps the start under the bound and the die within the
locked area of 24,004 um2. ``check_utilization.py`` passed on both layouts
(die width at most 128 um, long side north-south).

3 Macro places
==============

Both arrangements keep the banks at the north edge with their pin strips
facing in pairs, as in the wide macro. In the stack arrangement the banks
keep the wide channels and the two voxel tables stand in a column below
the back half of bank 0. In the north arrangement the bank channels are
narrowed to 10.0 um (``bank_channel``) and the tables stand in a column
west of bank 0, also at the north edge. The places, read from the
detailed placement DEF of each layout, are listed in the following table
(die coordinates of the lower left corner).

.. table:: Memory places of both arrangements

   ==================================  ======  =================  =================
   Instance                            Orient  ``stack`` x, y um  ``north`` x, y um
   ==================================  ======  =================  =================
   ``u_sum_memory.g_bank[0].u_bank``   MY      23.274, 101.520    33.642, 101.520
   ``u_sum_memory.g_bank[1].u_bank``   R0      54.162, 101.520    60.372, 101.520
   ``u_sum_memory.g_bank[2].u_bank``   MY      77.220, 101.520    81.864, 101.520
   ``u_sum_memory.g_bank[3].u_bank``   R0      108.108, 101.520   108.540, 101.520
   ``u_voxel_table.g_macro[0].u_ram``  R0      27.162, 62.640     17.172, 151.200
   ``u_voxel_table.g_macro[1].u_ram``  R0      27.162, 25.920     17.172, 114.480
   ==================================  ======  =================  =================

Every memory y lies on the 2.16 um grid (``macro_y_grid``). The spare
stage found the corridors of the following table between the keep-outs.

.. table:: Spare corridors of both arrangements

   ==================  ======================================  ======================================
   Corridor            ``stack``                               ``north``
   ==================  ======================================  ======================================
   tables to bank 0    none                                    27.53 to 31.64 um, 4.11 um, 5 groups
   bank channel 0-1    41.99 to 52.16 um, 10.17 um, 5 groups   52.36 to 58.37 um, 6.01 um, 5 groups
   between bank pairs  72.88 to 75.22 um, 2.34 um, 5 groups    79.09 to 79.86 um, 0.77 um, 5 groups
   bank channel 2-3    95.94 to 106.11 um, 10.17 um, 5 groups  100.58 to 106.54 um, 5.96 um, 5 groups
   ==================  ======================================  ======================================

4 Comparison
============

Setup slack and channel density are those of
``arrangement_figures.tcl``, which routes the global routing stage's
database again before it times it. Congestion, wire and vias are the
final congestion report of the stage's log. Both arrangements are compared
in the following table.

.. table:: Macro arrangements, run A1

   =============================================  =====================  ============================
   Figure                                         ``stack``              ``north``
   =============================================  =====================  ============================
   bank channels 0-1, 1-2 and 2-3                 14.17, 6.34, 14.17 um  10.01, 4.77, 9.96 um
   free width at the mouths of 0-1 and 2-3        10.17, 10.17 um        6.01, 5.96 um
   density of channels 0-1 and 2-3, placement     44.9%, 39.9%           46.3%, 38.8%
   density of channels 0-1 and 2-3, routing       45.6%, 40.2%           47.3%, 39.5%
   setup WNS after detailed placement, 1.066 GHz  +110.6 ps              +110.7 ps
   setup WNS after detailed placement, 1.2 GHz    +7.6 ps                +5.7 ps
   setup WNS at global routing, 1.066 GHz         +90.7 ps               +107.1 ps
   setup WNS at global routing, 1.2 GHz           +13.5 ps               +14.7 ps
   failing endpoints, every stage and grade       0                      0
   edges over the adjusted capacity               9 (M2 4, M3 3, M6 2)   19 (M2 1, M3 5, M4 1, M6 12)
   routing resource used                          21.13%                 20.42%
   wire length                                    396,084 um             384,810 um
   vias                                           361,572                356,327
   spare groups (grid, corridors, far sites)      67 (48, 15, 4)         75 (54, 20, 1)
   spare area                                     84.0 um2               94.0 um2
   farthest placed cell from a group              17.63 um               13.61 um
   start of placement                             54.95%                 54.98%
   =============================================  =====================  ============================

The global routing logs end on these lines (stack, then north)::

   [INFO GRT-0111] Final number of vias: 361572
   Total          2532996        535331           21.13%             2 /  1 /  9
   [INFO GRT-0018] Total wirelength: 396084 um

   [INFO GRT-0111] Final number of vias: 356327
   Total          2538601        518459           20.42%             3 /  1 / 19
   [INFO GRT-0018] Total wirelength: 384810 um

Overflow counts the gcell edges over the router's adjusted capacity. The
router reports free tracks left on every such edge of both layouts, so
neither overflows its real capacity. Both arrangements meet setup at both
grades through global routing and pass the spare check at detailed
placement.

5 Choice
========

The stack arrangement is chosen. Its channel mouths keep 10.17 um free
against about 6 um, and its global routing has 9 edges over the adjusted
capacity against 19, of which 12 lie on M6. It starts placement 0.05
points under the 55% bound, where the north arrangement keeps 0.02. The
north arrangement has 2.9% less wire and 16.4 ps more setup slack at
1.066 GHz after global routing. At 1.2 GHz the two differ by 1.2 ps after
global routing and by 1.9 ps after detailed placement, and both meet setup
at both grades, so timing does not decide between them.

The placement of the north arrangement is drawn in
``doc/layout_tall_north_place.png`` and by unit in
``doc/layout_units_tall_north_place.png``, and that of the stack
arrangement in ``doc/layout_tall_place.png`` and
``doc/layout_units_tall_place.png``.

6 Failed or unchecked
=====================

- The stack build of run A1 no longer exists. Its global routing figures
  come from the rebuild in a scratch copy described in section 1, which
  matched run A2's detailed placement byte for byte but is not the same
  build folder.
- An earlier set of figures, taken before the memories' y was put on the
  2.16 um grid, is not used.
- Neither arrangement was routed in detail, so their DRC, hold and
  extracted timing were not compared. Only the stack arrangement goes on
  to run A2.
- The north arrangement was not tried with the scan-link repair, and it
  was not tried with wider channels.
