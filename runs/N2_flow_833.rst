.. ===========================================================================
.. N2_flow_833.rst: synthesis grade, clock tree and RTL at 833 ps
.. ===========================================================================

=================================================
N2 to N4 Closing the layout at the 1.2 GHz grade
=================================================

Record N1 counted 582 endpoints of release 1.2's layout that fail at
833 ps. Runs N2 to N4 rebuilt the layout from synthesis with the flow
closing at 833 ps, and each was judged on the flow's own final timing
(extracted, SS for setup, FF for hold) and on ``make check-clock`` and
``make check-utilization``. They were made in the work tree between
commits 29194b9 and 40c2c73, each in a folder of its own, and each takes
under two minutes from synthesis to the final stage on 8 threads.

1 Synthesis grade (N2)
======================

N2a synthesized release 1.2's function (the DROP change folded into
``rtl/``) at 833 ps and N2b at 938 ps, both through the whole flow at
833 ps with release 1.1's clock tree. The results are given in the
following table.

.. table:: Synthesis at 833 ps against 938 ps

   ====================================  ================  ================
   Figure                                N2a, at 833 ps    N2b, at 938 ps
   ====================================  ================  ================
   synthesized cells                     38,028            36,913
   synthesized area, memories included   11,575.7 um2      11,467.6 um2
   start of placement                    55.00%            54.55%
   setup after placement repair          +37.2 ps          +24.9 ps
   final setup, SS                       +15.5 ps          +19.5 ps
   final hold, FF                        +12.5 ps          +12.9 ps
   SLVT share of the final netlist       14.3%             18.7%
   ====================================  ================  ================

Mapped at 833 ps, the netlist starts placement at the outline's 55% bound
and leaves no room for the RTL. Mapped at 938 ps it starts 0.45 points
lower, and placement repair closes 833 ps by threshold voltage and size
(6,809 threshold swaps in N2b's repair at placement). The flow therefore
synthesizes at the 1.066 GHz grade and closes every later stage at the
1.2 GHz grade (``synth_speed_grade`` in ``flow/config.tcl``).

2 Clock tree (N3)
=================

N2b's tree is release 1.1's: the memory clock pins leave the tree, and
each takes a buffer hung on a balanced tree net afterwards. At 833 ps
that gave a register skew of 21.4 ps at SS and memory pins 29.5 to 51.7 ps
before the register mean, which fails the 10 ps tolerance of their
30 ps schedule. N3 keeps the memory pins on the tree and gives each a
latency of -30 ps, which the tree builder builds as skew. The results are
given in the following table.

.. table:: Memory pins hung on the tree against scheduled in it

   =======================================  ==================  ==================
   Figure at SS                             N2b, hung on        N3, in the tree
   =======================================  ==================  ==================
   ``clk_core`` register skew               21.4 ps             8.0 ps
   memory pins from the register mean       -51.7 to -29.5 ps   -26.8 to -24.7 ps
   ``clk_core`` insertion, latest sink      273.2 ps            327.9 ps
   final setup, SS                          +19.5 ps            +18.3 ps
   final hold, FF                           +12.9 ps            +12.7 ps
   =======================================  ==================  ==================

The tree's skew bound made no difference: 10 and 20 ps gave the same
tree, because the builder reports no skew on purpose once pin latencies
are set. The insertion rises by 55 ps, since the memories stand at the
core's edges and the registers' branches are delayed to bring the
memories 30 ps ahead. It stays under the 350 ps target.

3 RTL (N4)
==========

N4 is N3's flow on the RTL of release 2.0 (commit ad04298: den read in
slot 2, carry-save column products, the delayed return request). The
results are given in the following table.

.. table:: RTL of release 1.2 against release 2.0, flow of N3

   ====================================  ================  ================
   Figure                                N3, 1.2's RTL     N4, 2.0's RTL
   ====================================  ================  ================
   synthesized cells (flops)             36,913 (7,798)    37,317 (7,564)
   start of placement                    54.55%            54.50%
   final setup, SS                       +18.3 ps          +15.4 ps
   final hold, FF                        +12.7 ps          +12.8 ps
   SLVT share of the final netlist       18.7%             9.3%
   ``clk_core`` register skew, SS        8.0 ps            8.7 ps
   memory pins from the register mean    -26.8 to -24.7    -32.1 to -25.1
   ====================================  ================  ================

The column products keep only the bits that each carry-save row can
hold, so the design loses 234 flops. Half as many cells need SLVT.

N4's final database was also timed endpoint by endpoint as record N1
times 1.2's (``scripts/endpoint_slacks.tcl``, 833 ps, SS). No endpoint
fails, and 557 have less than 40 ps of slack. The classes nearest are
given in the following table with their worst slack in N1.

.. table:: Nearest classes of N4 against N1, setup at SS, 833 ps

   ======================================================  ======================================  =========  ========  ========
   Start                                                   End                                     Endpoints  N4 ps     N1 ps
   ======================================================  ======================================  =========  ========  ========
   ``u_normalizer.u_reciprocal.reciprocal[*]``             ``u_normalizer.product_low_q[*]``       58         +15.4     -81.2
   ``u_normalizer.u_reciprocal.reciprocal[*]``             ``u_normalizer.product_high_q[*]``      47         +15.9     -85.9
   ``u_normalizer.multiply_sums[*]``                       ``u_normalizer.product_low_q[*]``       4          +17.6     -75.8
   feature column ``g_product[*].products_q[*]``           feature column ``sum_q[*]``             25         +18.9     -86.0
   ``u_normalizer.u_reciprocal.divisor_triple_q[*]``       ``u_normalizer.u_reciprocal.            19         +20.3     -75.6
                                                           remainder_q[*]``
   feature column ``result[*]``                            ``u_accumulate.product_q[*]``           10         +21.4     -72.6
   logit column ``g_product[*].products_q[*]``             logit column ``sum_q[*]``               8          +23.9     -80.5
   ``u_matrix.column_feature_q[*]``                        feature column ``g_product[*].          28         +27.1     -66.3
                                                           products_q[*]``
   ======================================================  ======================================  =========  ========  ========

The den add, at -62.6 ps from the macro's read data in N1, now starts
from two flops, and its worst path (``u_exponent.weight_denominator[0]``
to ``wdata_in[50]`` of a voxel table) has +29.6 ps. Sign-off's own figures for the 2.0
layout are those of run F8 (``runs/runs.rst``).
