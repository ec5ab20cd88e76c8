.. ===========================================================================
.. S3_scan_enable_timing.rst: scan enable timed on two clocks
.. ===========================================================================

==================================
S3 Scan enable timed on two clocks
==================================

The functional constraints first gave ``scan_en`` an input delay on both
clocks. After the clock tree the worst path was::

   scan_en (input, hclk) -> acc[10][28]/SE   slack -205 ps

The 625 ps input delay and 185 ps of reference latency were held to the
938 ps bound of a crossing, because the ``hclk`` delay made every path into
``clk_core`` flops a crossing. ``scan_en`` is now timed on ``clk_core`` alone,
and its paths into ``hclk`` flops are bounded as crossings. The same run
showed the memory clock pins 243 ps late against the flops, which T3 settled.

.. table:: Before and after

   =========  =========  ========
   Run        WNS ps     TNS ns
   =========  =========  ========
   S3         -206       -1,091
   T1         +15.7      0
   =========  =========  ========
