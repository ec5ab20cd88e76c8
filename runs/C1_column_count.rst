.. ===========================================================================
.. C1_column_count.rst: synthesis at four and two feature columns
.. ===========================================================================

=======================================
C1 Synthesis at four and two columns
=======================================

The requirements accept two to four feature columns after trial synthesis
and estimate about 50,000 placed cells. The first synthesis of the complete
RTL, which fixed the choice, was not recorded with its cell count. This
record gives the synthesis of the frozen RTL (``rtl/`` of commit 9d7816d) at
both column counts with the project's synthesis script and constraints. The
four-column netlist is the flow's own (``make synth``, the netlist of F3).
The two-column netlist came from the same script with the top's ``COLUMNS``
parameter set to 2, run by hand outside the flow. The results are listed in
the following table.

.. table:: Synthesis of the frozen RTL, slow corner

   ==============================  ===========  ===========
   Figure                          COLUMNS = 4  COLUMNS = 2
   ==============================  ===========  ===========
   cells                           37,218       32,635
   flops                           7,796        7,129
   clock gates                     92           90
   cell area, um2                  11,494       10,831
   SLVT share                      10.9%        8.9%
   pass 2 cycles a point           4            8
   tile of 4,096 points, cycles    21,528       37,912
   ==============================  ===========  ===========

Two columns save 4,583 cells (12%), because only the feature columns
(their multipliers and weight, bias and shift registers) halve, while the
memories, the exponent, the accumulate's 32-bit adders, the normalizer and
the register file stay. A tile at two columns takes 4,096 x 8 cycles in pass 2 alone and misses
the specified 21,600 cycles, so four columns are the only accepted count
that meets the throughput. The tile lengths are those of the workload run
of the testbench at each column count (``test=workload`` and
``make sim-c2``) on the frozen RTL.

At four columns the flow places 44,184 cells (F3, taps and edge cells
aside). Synthesis gives 37,218, and the layout adds about 4,100 hold
buffers, 1,800 repair buffers, 460 clock buffers, the ``scan_en`` tree of
343 buffers and 310 port buffers. The planned size is therefore corrected from the first
estimate of 50,000 placed cells to about 44,000 at four columns, and the
design is not padded toward the estimate. The specification's limit on the
planned cells stands at 88,000, twice the corrected size.
