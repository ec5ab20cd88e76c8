.. ===========================================================================
.. S1_power_grid_rails.rst: M8 straps over the rows
.. ===========================================================================

==========================
S1 M8 straps over the rows
==========================

The first grid ran M8 straps across the whole core. The grid builder stopped
at the power grid stage::

   PDN-0179 Unable to repair all channels

M8 runs parallel to the M1 and M2 cell rails, so an M8 strap covers the via
sites of every rail beneath it. A band of 7.6 um of rails per strap pair
stayed unconnected, and 1.1 um remained even with 0.08 um straps. The fix was
to keep M8 straps over the memories only and to join the rails to M9 through
via stacks. Every later run uses this grid.
