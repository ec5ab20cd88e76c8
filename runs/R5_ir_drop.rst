.. ===========================================================================
.. R5_ir_drop.rst: IR drop at the voxel tables
.. ===========================================================================

==============================
R5 IR drop at the voxel tables
==============================

The power and IR checks of R3 gave 55.2 mW, of which 43.8 mW is the
memories' at the specified 4.0 and 2.0 mW per macro, and a drop of 2.93%
(20.5 mV on VSS) against the limit of 3%. The worst drop lay at the voxel
tables, each 8.36 um wide and crossed by one M9 strap of each net at the
10.8 um pitch; their M4 stripes reach M9 only there. Standard cells dropped
at most 8.2 mV.

Stacks of five cut columns (R4) lowered the drop to 2.82% but broke rule
M5.W.3 in 3,004 places, so they were dropped. R5 narrowed the M9 straps to
0.9 um at a 5.4 um pitch, so that two straps of each net cross each voxel
table, and lets a bank pair's channel widen by up to 1 um so that both pin
strips miss the straps.

.. table:: Before and after

   =====  ===========  =========  ==========  ============
   Run    M9 pitch     IR drop    Final WNS   Router DRC
   =====  ===========  =========  ==========  ============
   R3     10.8 um      2.93%      +23.1 ps    0
   R5     5.4 um       2.14%      +21.8 ps    0
   =====  ===========  =========  ==========  ============
