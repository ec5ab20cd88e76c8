.. ===========================================================================
.. release.rst: Indore-VFE release 1.0
.. ===========================================================================

=======================
Indore-VFE release 1.0
=======================

1 Release
=========

Release 1.0 of Indore-VFE is commit 7fe3cfb. It was made by ``make release``
on a clean checkout of that commit (run V1), which rebuilt every stage from
synthesis to GDS and the hand-off views, ran the sign-off command with
``--release``, the project checks and the hand-off consistency check, and
wrote ``handoff/MANIFEST``. The run took 18.1 minutes on 8 threads. Its
verdict is given in the following table, and ``runs/V1_release_excerpt.txt``
holds the report lines.

.. table:: Verdict of run V1

   ====================================  ===========================================
   Item                                  Result
   ====================================  ===========================================
   sign-off, release bars                SIGNOFF PASS, 31 checks passed; frozen,
                                         antenna and levels not applicable
   record                                20 of 20 figures within 2% of
                                         ``runs/signoff.csv`` (run F4)
   committed hand-off views              7 of 7 equal to the rebuilt ones
   planted faults                        8 of 8 caught
   project checks                        check-clock, check-fanout, check-slvt,
                                         check-utilization, check-floorplan,
                                         check-handoff, scan-shift, sim-bench,
                                         sim-c2, sim-reset-x: all passed
   open items                            none (no ``signoff/pending``)
   ====================================  ===========================================

2 Delivered views
=================

The views are those that ``make handoff`` writes from the final layout. Their
use is described in the integration notes. The text views are committed
under ``handoff/``, and the others are named in ``handoff/MANIFEST``, which
run V1 wrote. Both are listed with their SHA-256 in the following table.

.. table:: Views of release 1.0

   ======================  ========================  ================================================================
   View                    File                      SHA-256
   ======================  ========================  ================================================================
   LEF abstract            ``indore_vfe.lef``        cd023b3625f97d9fd05d52ee7c37b19c99e0a17b2afdfb5e619fe274a175722e
   Liberty, SS             ``indore_vfe_SS.lib``     0b411850de7e4258125584c4bf6e0acbf118b6625f93d80fb4ff063bc4c4ad14
   Liberty, TT             ``indore_vfe_TT.lib``     cadddaf7aa5e2ea0a1b19206c29d1b7d356d45c9f6c79caa526e7aa043ebeeea
   Liberty, FF             ``indore_vfe_FF.lib``     e19bd3b0c399d9e78501058e41358433ed15cb634d2c432d6cedb5275f868dad
   constraints, func       ``indore_vfe_func.sdc``   c21ee0ff5f859f246961416820dbccbcc1e92c23320eeb58da3558b18db31e33
   constraints, shift      ``indore_vfe_shift.sdc``  a3803eabf5d83e97933046ada9917da6488ff19498efbda7704bdb0e5bc0087c
   pin order               ``indore_vfe.pins``       0fc4012cee3b31e052a247a5a82fa9ecdb9e2da89005976ef298d4dbdb98270a
   routed netlist          ``indore_vfe.v``          bf21166b52051adc0a096c6fb4a7da0e4082f3451b6e4e95e5691ade0c742a44
   GDS                     ``indore_vfe.gds``        cfe59f3698beab997bdd483dd1e3d08aff945a83fefd6cd37b4384efd32b5e07
   parasitics, SS          ``indore_vfe.SS.spef``    8783768748d223ed38c85a7dd14dd71e907706ee9599f6c3fcb7f9d253da44e0
   parasitics, TT          ``indore_vfe.TT.spef``    e3fe93b6fc6128469eaf0fe0d33aa82497dad743fc33f61faf683358b43cdee6
   parasitics, FF          ``indore_vfe.FF.spef``    9427b9419f392f37c88a16c45db2dbb4a747759e1b9a94785503dad08f589a04
   ======================  ========================  ================================================================

The GDS carries the time of its merge, so its SHA-256 changes with every
build although its layout does not. The netlist and the SPEF files were
equal, byte for byte, in every rebuild.

3 Figures against the targets
=============================

The main figures of run V1 are given in the following table. They equal
those of runs F3, F4 and F5, and the README lists every target.

.. table:: Figures of release 1.0

   =============================================  ======================  ==========================
   Target                                         Specification           Run V1
   =============================================  ======================  ==========================
   ``clk_core`` setup at SS, 5% OCV               938 ps                  +31.2 ps
   hold at SS and FF                              0 ps                    +20.6 ps (FF)
   ``clk_core`` insertion delay, skew             350 ps, 80 ps           261.7 ps, 9.9 ps (SS)
   tile of 4,096 points                           21,600 cycles           21,528 cycles
   pass 2 latency of every kept point             fixed, 18 cycles        14, spread 0
   datapath flop fanout                           24 sinks                23
   SLVT share                                     25%                     7.4%
   die area                                       24,004 um2              24,003.6 um2
   static IR drop                                 3%                      2.14% (estimate)
   power on the workload, TT                      (reported)              55.3 mW (estimate)
   DRC, LVS                                       clean                   0, clean
   =============================================  ======================  ==========================

4 Open and not delivered
========================

Nothing is open against the sign-off command's checks. The limits of the
figures and the known weaknesses are listed in the README, and the verification
record gives the surviving mutants with their reasons. Not delivered, as the
integration notes say in section 10: memory timing beyond the typical view,
memory layouts (the memories are empty cells in the GDS), memory test, test
patterns, and a timing model of shift mode.
