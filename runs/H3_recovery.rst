.. ===========================================================================
.. H3_recovery.rst: hold recovery, before and after
.. ===========================================================================

==================================
H3 Hold recovery, before and after
==================================

This record is written by ``scripts/recovery_record.py`` from sign-off's
reports of the whole run and of the idle-power run, the hold buffer
table of ``scripts/count_hold_buffers.tcl`` and the log of
``make check-clock`` for each layout. An edit by hand is lost at the
next run. The sides are:

- release 1.0: commit 3f5b24f, sign-off run F4.
- release 1.1: commit 4f2de9a, sign-off run F6.

Power is sign-off's ``power`` figure at TT over the workload run, and the
idle figures come from the same check on the window of ``make power-idle``.
Standard-cell power is the total less the memories' specified power. Skew
and insertion are ``make check-clock``'s: the latest sink, and the spread
of the midpoint arrivals.

.. table:: Before and after

   =================================  ===========  ===========  ==========
   Figure                             release 1.0  release 1.1  Change
   =================================  ===========  ===========  ==========
   hold buffers, memory inputs        512          0            -512
   hold buffers, scan links           3,285        101          -3,184
   hold buffers, functional paths     304          188          -116
   hold buffers, all                  4,101        289          -3,812
   placed cells                       44,184       40,372       -3,812
   cell area                          6,624.8 um2  6,327.5 um2  -297.3 um2
   leakage, TT                        0.830 mW     0.820 mW     -0.010 mW
   standard-cell power, workload, TT  11.50 mW     11.40 mW     -0.10 mW
   total power, workload, TT          55.30 mW     55.20 mW     -0.10 mW
   standard-cell power, idle, TT      4.08 mW      4.09 mW      +0.02 mW
   total power, idle, TT              47.78 mW     47.80 mW     +0.02 mW
   setup slack, func, SS              +31.2 ps     +28.2 ps     -2.9 ps
   setup slack, func, TT              +209.3 ps    +205.6 ps    -3.7 ps
   setup slack, func, FF              +277.5 ps    +284.1 ps    +6.5 ps
   hold slack, func, SS               +44.8 ps     +31.4 ps     -13.4 ps
   hold slack, func, TT               +31.4 ps     +21.2 ps     -10.2 ps
   hold slack, func, FF               +20.6 ps     +12.5 ps     -8.1 ps
   setup slack, shift, SS             +602.1 ps    +594.5 ps    -7.6 ps
   setup slack, shift, TT             +717.7 ps    +712.2 ps    -5.6 ps
   setup slack, shift, FF             +779.0 ps    +775.7 ps    -3.3 ps
   hold slack, shift, SS              +44.8 ps     +31.4 ps     -13.4 ps
   hold slack, shift, TT              +31.4 ps     +21.2 ps     -10.2 ps
   hold slack, shift, FF              +20.6 ps     +12.5 ps     -8.1 ps
   clk_core skew, SS                  9.9 ps       20.6 ps      +10.7 ps
   clk_core skew, TT                  11.0 ps      16.1 ps      +5.1 ps
   clk_core skew, FF                  11.8 ps      14.6 ps      +2.8 ps
   clk_core insertion, SS             261.7 ps     273.0 ps     +11.3 ps
   clk_core insertion, TT             198.2 ps     206.5 ps     +8.3 ps
   clk_core insertion, FF             163.9 ps     168.8 ps     +4.9 ps
   =================================  ===========  ===========  ==========

Release 1.0's skew was read with the memory clock pins among the registers; release 1.1's is read on the registers alone, and its memory pins are scheduled 22.5 to 38.6 ps before the register mean at SS. The idle figures of 1.0 are those of record L2; those of 1.1 come from make power-idle on the build of run B3, whose final DEF and GDS have the same SHA-256 as F6's. The hold buffer tables come from count_hold_buffers.tcl on the final databases of release 1.0 (the build of commit f0e7118) and of run B3.

Hold slack fell toward the 10 ps repair target by design. Setup at SS lost 2.9 ps, within release 1.1's own target of at most 5 ps lost at SS (doc/design_review.rst, section 6). In the idle window the standard-cell power rose by 0.02 mW; sign-off's clock power figure there rose from 1.61 to 1.63 mW, with the eight memory clock buffers now on the clock network.
