.. ===========================================================================
.. T4_extraction.rst: routed timing on extracted parasitics
.. ===========================================================================

===================================
T4 Routed timing on extracted wires
===================================

The final report of T2 showed +52.4 ps of setup slack. A fresh session on
the same database gave a hold miss instead::

   scan_in[2] -> u_normalizer.product_high_q[104]/SI   hold -28.9 ps
   u_voxel_table.g_macro[1] raddr_in[4]                hold  -9.3 ps

and the warning STA-9772: the extraction inside the layout tool had not
reached the timer, so routed reports and post-route repair had run on ideal
wires or placement estimates. Extraction is now written to a SPEF and read
for both corners, the constraints are read again, and estimates use the
kit's extraction rules.

.. table:: Before and after

   ============  ==========  =========  ==========
   Run           WNS ps      Hold ps    Hold bufs
   ============  ==========  =========  ==========
   T2 (ideal)    +52.4       -9.0
   T4            +2.6        +21.2      947 added
   ============  ==========  =========  ==========
