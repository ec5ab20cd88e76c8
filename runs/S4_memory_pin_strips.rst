.. ===========================================================================
.. S4_memory_pin_strips.rst: grid vias in the memory pin strips
.. ===========================================================================

=====================================
S4 Grid vias in the memory pin strips
=====================================

Detailed routing did not close and left 553 violations: 304 M4 spacing, 126
M4 shorts, 86 M4 end-of-line keep-outs and 37 others. Of these, 542 lay at
x = 60 um, on the pin edge of a voxel-table memory. An M9 strap crossed the
memory's pin strip, and its M4 to M9 via stacks stood between pins at a
0.144 um pitch. The grid builder places vias regardless of routing
blockages, and removing the vias left the memory's VDD open.

The floorplan now moves each memory to the nearest place where no strap
crosses its pin strip while both supplies cross the rest of it, and the grid
script fails on any via inside a pin strip. Routing then finished with no
violation.
