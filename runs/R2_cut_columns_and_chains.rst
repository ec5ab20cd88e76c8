.. ===========================================================================
.. R2_cut_columns_and_chains.rst: wide stack pads and a chain end
.. ===========================================================================

==================================
R2 Wide stack pads and a chain end
==================================

Sign-off DRC on 50 of 247 windows failed one rule::

   rule/M7.W.2: 1,633 markers, Max. horizontal width of M7: 640nm

The M7 pads of the rail-to-M9 via stacks were as wide as the 1.2 um M9
straps. Each stack now holds at most four columns of cuts, and DRC passed in
R3.

The floorplan check failed ``chain_2``, which ended on
``u_shadow.g_channel[1].bias_q[17]``, a shadow flop loaded from ``hclk`` flops
through gates. The stitcher had looked one net back when it kept chain ends
off crossings. The stitcher and the check both trace four gates back now.
