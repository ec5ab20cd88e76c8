.. ===========================================================================
.. R7_clock_trunk.rst: clk_core trunk against the stock tree
.. ===========================================================================

========================================
R7 clk_core trunk against the stock tree
========================================

R6 built the stock tree on the frozen outline and gave R5's layout exactly.
R7 adds the planned trunk: three BUFx24 buffers from the ``clk_core`` pin at
(3.2, 3.2) east on M6 to (72.2, 3.2) and north on M7 to the centre of all
``clk_core`` sinks at (71.8, 49.7), with the tree balanced below its tap.

The first trial used a rule of double width and spacing (0.064 um). It routed
clean, but the router reported::

   DRT-9973 Wires of wide rules on M6 M7 keep the least width and are
   written as taper, without the rule's spacing

The kit's width table on M6 and M7 holds 0.032, 0.16, 0.288, 0.416 and
0.544 um, so 160 um of the trunk was written at minimum width. The trunk now
uses the next legal width, 0.16 um, with the 0.072 um spacing of wide wires.

.. table:: Stock tree and trunk

   ===========================  =================  =================
   Figure                       R6 stock tree      R7 trunk
   ===========================  =================  =================
   skew at the tree stage       16.1 ps            7.5 ps
   WNS tree, global route       +24.7, +21.6 ps    +27.9, +23.6 ps
   WNS, hold final              +21.8, +21.2 ps    +24.5, +21.2 ps
   hold buffers                 4,081              4,101
   register spread SS, FF       18.0, 19.9 ps      9.9, 11.8 ps
   mean insertion SS            197.1 ps           238.1 ps
   router violations            0                  0
   ===========================  =================  =================

The trunk was kept. It costs 41 ps of insertion, well inside the 350 ps
limit, and 20 hold buffers, and halves the register spread. ``make
check-clock`` then read an insertion of 261.7, 198.2 and 163.9 ps at SS, TT
and FF for the latest sink, and a skew of 9.9, 11.0 and 11.8 ps.
