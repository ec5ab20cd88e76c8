.. ===========================================================================
.. R1_port_buffers.rst: ports without a buffer
.. ===========================================================================

=========================
R1 Ports without a buffer
=========================

The first run on the full file list reached the final stage with setup
+17.5 ps and hold +21.2 ps. Sign-off's electrical check failed::

   port_buffers: 68 ports meet logic with no buffer or pad between:
   haddr[0], haddr[10], haddr[11], haddr[1], haddr[4] and 63 more

Every switching port now gets a buffer before the design repair (128 input
and 182 output buffers), and the ``scan_en`` tree's leaves were cut from 32 to
24 pins. In R2 slack, clocks and electrical passed (setup +19.1 ps, hold
+20.7 ps).
