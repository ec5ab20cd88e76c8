.. ===========================================================================
.. N8_spare_cells.rst: spare cell plan of release 2.1
.. ===========================================================================

=================================
N8 Spare cell plan of release 2.1
=================================

Release 2.0 has no spare cells, so any later fix needs new placement. The
``spares`` stage of release 2.1 places groups of 14 LVT cells after the
taps and the power grid and before the placement seed, fixed and
dont_touch, every input tied low and every output open. The plan is
described in ``doc/floorplan.rst`` section 9. The figures below come from
the layout of commit f135447, whose flow equals that of run F9 (``make
record``); the release 2.0 figures come from run V6 (commit 7435d6b).

1 Placement of the groups
=========================

The groups aim at a 16 um grid from the core's corner and at a column on
the centre line of each corridor narrower than two grid steps between
keep-outs. The stage found the four corridors of the floorplan from the
keep-outs alone::

   Spare corridor 71.81 to 82.56 um wide 10.75, from 52.00 to 125.28 um: 5 groups
   Spare corridor 103.28 to 113.45 um wide 10.17, from 39.04 to 125.28 um: 5 groups
   Spare corridor 134.17 to 136.56 um wide 2.39, from 39.04 to 125.28 um: 5 groups
   Spare corridor 157.28 to 167.40 um wide 10.11, from 39.04 to 125.28 um: 5 groups
   Spare reach: farthest free site 17.89 um from a group, at 146.51 38.74 um
   Spare cells: 69 groups, 966 cells, 86.5 um2 (0.38% of the core)

Three trials of the stage failed before this one, each on the way the free
rows are read:

- The rows beside the memories are several pieces at one height, and the
  first trial kept only the last piece of each height. Every grid point
  north of y = 39 um then fell back to the rows just below the banks (reach
  91.9 um in the check).
- With the pieces merged, a group took one row wherever it fitted, so the
  five groups of the strip between the bank pairs went to the rows below
  it, 22.0 um from the strip's middle, and the stage stopped on the reach.
- In the strip the power grid leaves rows only in pairs (114 of its 320
  rows survive the grid's stacks), so no three rows there are adjacent. A
  stack may now skip rows without room, within 4 um, and each extra row
  counts 4 um against a place, so that a group stacks only where one row
  has none. The strip's groups take three rows, 1.944 by 1.890 um.

2 Figures
=========

The plan is compared with release 2.0 in the following table. Reach and
make-up are those of ``make check-spares`` on the final DEF, and the start
of placement that of ``make check-utilization``.

.. table:: Spare cell plan

   ================================  ===========  ============================
   Figure                            2.0 (V6)     2.1
   ================================  ===========  ============================
   groups, open grid                 none         49
   groups, corridors                 none         20 (5 in each)
   groups added for reach            none         0
   spare cells                       none         966 (69 tied flops)
   spare area                        none         86.5 um2
   cell area at the start            6,169.9 um2  6,251.5 um2
   start of placement                54.50%       54.86% (bound 55%)
   farthest cell from a group        no group     18.06 um (reach 20 um)
   ================================  ===========  ============================

The farthest cell is a filler at (146.34, 38.74) um, south of bank 2,
18.06 um from ``spare_12_1``. Without the group of bank channel 2-3 nearest
its mouth (``spare_13_2``, 6.5 um above the mouth), 109 cells lie beyond
20 um, the worst 21.73 um away, which the planted fault
``spare_channel_mouth`` shows. The margin of that fault is small, because
the groups south of the banks reach most of the channel's mouth.

3 Not checked
=============

The spares were not used in any change, so no metal-only change was routed
to one. Their tie nets and open outputs are held by ``make check-spares``
and by CI's equivalence copy, and sign-off judged them with every other
cell.
