.. ===========================================================================
.. L2_clock_gating.rst: gated flops and idle power of the final layout
.. ===========================================================================

==================================================
L2 Clock gating and idle power of the final layout
==================================================

1 Gated flops
=============

``make gated-flops`` follows the clock pin of every flop of the final
netlist up through the buffers and inverters of the tree, to the output of
a clock gate or to a clock port. On the final database of commit 228bf41 it
gave the figures of the following table.

.. table:: Flops behind the clock gates

   ======================  ==========  =====  =====  ========  ============
   Gate group              Clock       Gates  Flops  Of all    Of its clock
   ======================  ==========  =====  =====  ========  ============
   register file words     ``hclk``    69     1749   22.4%     93.3%
   shadow                  clk_core    17     1749   22.4%     29.5%
   matrix columns          clk_core    4      1200   15.4%     20.3%
   normalizer              clk_core    1      1183   15.2%     20.0%
   sequencer return        clk_core    1      77     1.0%      1.3%
   gated, total                        92     5958   76.4%
   no gate                 clk_core           1712   22.0%     28.9%
   no gate                 ``hclk``           126    1.6%      6.7%
   ======================  ==========  =====  =====  ========  ============

Every one of the 7,796 flops reaches a gate or a port. The gate counts
agree with the clock gate table of the specification (section 2.5). The
gates are of several drive strengths (ICGx1 to ICGx8DC) after repair, so
they are found by the ICG prefix of their cell, not by one cell name.

2 Idle power
============

Sign-off's power check was run on the workload (``+test=workload``, one
tile) of commit 228bf41, at the typical corner with the final parasitics,
once over the whole run and twice with a window of the run. In that run
the sequencer leaves IDLE at 394.4 ns and returns to it at 20,598.0 ns. One
window lies before the tile, while the configuration is written, and one
after it, while the status is read and the interrupt cleared. The core is
idle in both, with both clocks running. The results are given in the
following table.

.. table:: Power of the workload and of the idle core, TT

   ===========================  ==========  ===============  ================
   Figure                       Workload    Idle, before     Idle, after
                                0-20,700    tile, 40-390     tile,
                                ns          ns               20,600-20,680 ns
   ===========================  ==========  ===============  ================
   total                        55.30 mW    47.79 mW         47.57 mW
   memories                     43.80 mW    43.71 mW         43.64 mW
   standard cells               11.50 mW    4.08 mW          3.93 mW
   of which clock network       2.16 mW     1.61 mW          1.60 mW
   of which registers           4.88 mW     2.36 mW          2.27 mW
   of which combinational       4.46 mW     0.12 mW          0.06 mW
   switching (nets)             4.86 mW     1.05 mW          1.00 mW
   internal                     29.61 mW    25.90 mW         25.73 mW
   leakage                      0.83 mW     0.84 mW          0.84 mW
   ===========================  ==========  ===============  ================

The idle core takes about a third of the standard cells' power of the
workload and a fifth of its net switching power. The total falls by 14%
only, because the memories are charged the specified power whether they
are accessed or not. The standard cells' idle power is mostly the clock
network and the 1,838 flops without a gate, which keep their clock.

3 Limits of these figures
=========================

The bench prints no FIGURE at the ends of an idle gap, so the windows are
fixed times of the present workload and must be taken again if the bench
changes. ``make power-idle`` repeats the window before the tile with
``signoff/indore_vfe_idle.toml``. On commit 57a8845, whose workload still
leaves idle at 394.4 ns, it gave 47.785 mW again. The window after the tile is 80 ns long (85 ``clk_core`` cycles),
and both windows hold AHB transfers, so they stand for a core idle between
tiles under a polling host, not for a quiet block. Activity comes from a
run without cell delays, so glitch power is left out, and the memory
figures are the specification's estimates.
