.. ===========================================================================
.. release.rst: Indore-VFE mem64 1.0, tall 1.0 and releases 2.2 to 1.0
.. ===========================================================================

===================
Indore-VFE releases
===================

Mem64 1.0, release 2.2's function with each sum bank as two 256x64
halves, is described in section 1, and tall 1.0, the same function in a
column outline for a second SoC, in section 2. Release 2.2 is the current
release of the wide macro; it and releases 2.1, 2.0, 1.2, 1.1 and 1.0 follow
in sections 3 to 8. Release 2.3, the wide macro's next release, writes the
interrupt test register ``IRQ_TEST`` and the write-in-reset mend into
release 2.2's layout on spare cells, the first spare flop among them
(records E3, ``runs/E3_irq_test_eco.rst``, and E4,
``runs/E4_write_reset_mend.rst``). Tall 1.1 and mem64 1.1 take the same
mend as metal-only changes of tall 1.0 and mem64 1.0 (record E4), so that
a configuration write whose data phase ends in ``hresetn`` no longer loads
its word. The three are signed off by run F14 and not yet released, so they
have no section here and no manifest yet; ``make release`` writes
``handoff/2.3/MANIFEST``, ``handoff/tall-1.1/MANIFEST`` and
``handoff/mem64-1.1/MANIFEST`` when it passes.

The RTL of releases 2.0, 2.1 and 2.2 is frozen at commit ad04298. Release
2.2's change stands in ``eco/release_reg.patch``, and tall 1.0 is
synthesized from the same patched copy with release 2.1's script at
938 ps. The mend stands in ``eco/write_reset.patch``. The outline was derived from release 1.0's frozen netlist (commit
9d7816d) and is fixed in ``flow/config.tcl`` (Indore-VFE floorplan,
section 1). Any later RTL change must cite the report, review finding or
failing test that requires it.

Each release is rebuilt by ``make release`` on a clean checkout of its
commit, which the following table lists with its release run. Only SIGNOFF
PASS of the ``signoff`` command counts as signed off.

.. table:: Release commits

   ==========  =======  ===========  ==============================================
   Release     Commit   Release run  Note
   ==========  =======  ===========  ==============================================
   2.3         -        -            not yet released; figures of run F14
                                     (e93850e)
   mem64 1.1   -        -            not yet released; figures of run F14
   tall 1.1    -        -            not yet released; figures of run F14
   mem64 1.0   580d83a  V11          figures of run F12
   tall 1.0    ea619fd  V9           figures of run F11
   2.2         d26637a  V8           figures of run F10
   2.1         58d262a  V7           figures of run F9; base of 2.2 and tall 1.0
   2.0         7435d6b  V6
   1.2         2afdb58  V5           the DROP interrupt as an ECO on 1.1's layout,
                                     with cells added
   1.1         14f5693  V2
   1.0         7fe3cfb  V1           its flow wrote the merge dates into the GDS,
                                     so a rebuilt GDS has another SHA-256 than its
                                     manifest
   ==========  =======  ===========  ==============================================

1 Mem64 1.0
===========

1.1 Derivative for 64-bit memory libraries
------------------------------------------

Mem64 1.0 is release 2.2's function for SoCs whose memory library offers
single-port macros at most 64 bits wide, so that the 256x128 sum bank is
not available to them. Each sum bank is built from two ``fakeram_256x64``
halves, the low one holding the sums of the bank's first two channels and
the high one the other two, both driven from the bank's one address,
enable and write. The voxel tables stay ``fakeregfile_128x64``. The four
banks of two halves are the one departure from the requirements' memories,
which the wide macro and tall 1.0 keep. No port, register, schedule or
latency changes, and ``RELEASE`` reads 0x0000_0202, the RTL release. The
derivative keeps release 2.2's die (188.352 x 127.440 um), pins, pin order,
layers and LEF outline, so its abstract differs from 2.2's only in its
obstructions. Its cell name is ``indore_vfe``, so the abstracts of release
2.2, tall 1.0 and mem64 1.0 serve different SoCs and must never share a
library (``doc/integration.rst``, appendix B).

1.2 Layout
----------

The layout is made by ``make LAYOUT=mem64`` from its own copy of the
sources (``build/mem64/src``: ``rtl/``, release 2.2's patch, then
``mem64/vfe_sum_bank.sv``) and the settings of ``flow/layout_mem64.tcl``
over the shared stages. The choices and their reasons are given in the
following table; ``doc/floorplan.rst`` section 11 derives them, and records
M1 and M2 give the runs.

.. table:: Layout of mem64 1.0

   ====================================  ================================================================
   Choice                                Reason
   ====================================  ================================================================
   the halves of each bank 7.68 um       both halves keep the 2.16 um grid and their pins the M4
   apart, same orientation, in release   tracks; of four arrangements routed, the only one that met the
   2.2's bank columns                    register skew and memory-input hold buffer targets (run M1);
                                         abutting halves break the wide-metal spacing at the high
                                         half's lowest pin
   constraints of its own                the memory cells that take the doubled derate are the 256x64
   (``indore_vfe_mem64_*.sdc`` in        halves; ``make check-constraints-mem64`` holds the rest equal
   ``constraints/``)                     to the wide macro's
   setup repair on failing paths only    SLVT 9.0% at the end against 13.5% in release 2.1
   leaf clusters at most 20 um, hold     tall 1.0's settings; register skew 11.7 ps at SS and 272 hold
   cells HB3 and HB4                     buffers, every class on its own target
   electrical repair after the chains    as in tall 1.0
   are ordered
   ====================================  ================================================================

1.3 Release
-----------

Mem64 1.0 is commit 580d83a. It was made by ``make release`` on a clean
checkout of that commit (run V11), which rebuilt release 2.1's base,
release 2.2 and tall 1.0, compared every rebuilt netlist, GDS and SPEF of
them with ``handoff/2.1/MANIFEST``, ``handoff/2.2/MANIFEST`` and
``handoff/tall-1.0/MANIFEST``, built the derivative beside them, signed off
all six configurations with ``--release``, ran the extra DRC seeds of the
ECO and every project check on the three layouts, and wrote
``handoff/mem64-1.0/MANIFEST``. The run took 103.5 minutes on 8
threads. Its verdict is given in the following table, and
``runs/V11_release_excerpt.txt`` holds the report lines. The figures come
from run F12, ``make record`` on a clean checkout of commit 04256a1
(111.8 minutes, ``runs/F12_signoff_excerpt.txt``), and V11 gave the same
layouts and views, SHA-256 for SHA-256. An earlier release run, V10 on
commit d5ab86d, ended SIGNOFF FAIL in the 1.066 GHz configuration of the
derivative only, because the disk filled during its faults check; it is
kept in the runs table, and V11 is the release run.

.. table:: Verdict of run V11

   ====================================  ===========================================
   Item                                  Result
   ====================================  ===========================================
   1.066 GHz, mem64, release bars        SIGNOFF PASS, 31 checks passed; frozen,
                                         antenna and levels not applicable; record
                                         20 of 20 against run F12, committed views
                                         7 of 7, faults 19 of 19
   1.2 GHz, mem64, release bars          SIGNOFF PASS, 30 checks passed; record
                                         20 of 20, committed views 2 of 2
                                         (the faults run in the other configuration)
   tall 1.0 at both grades               SIGNOFF PASS, 31 and 30 checks; record
                                         20 of 20 and 20 of 20, faults 15 of 15
   release 2.2 at both grades            SIGNOFF PASS, 32 and 31 checks; record
                                         20 of 20 and 20 of 20, faults 7 of 7
   releases held                         5 of 5 views equal to each of
                                         ``handoff/2.1/MANIFEST``,
                                         ``handoff/2.2/MANIFEST`` and
                                         ``handoff/tall-1.0/MANIFEST``
   project checks, three layouts         every check of ``make signoff`` passed
                                         (doc/verification.rst sections 6.3, 7.3
                                         and 8.4)
   ====================================  ===========================================

1.4 Delivered views
-------------------

The views are those that ``make LAYOUT=mem64 handoff`` writes into
``build/mem64/handoff/``. The text views are committed under
``handoff/mem64-1.0/``, and the others are named in
``handoff/mem64-1.0/MANIFEST``. The views are listed with their SHA-256 in
the following table; runs F12 and V11 gave the same.

.. table:: Views of mem64 1.0

   =============================  =============================  ================================================================
   View                           File                           SHA-256
   =============================  =============================  ================================================================
   LEF abstract                   ``indore_vfe.lef``             cd023b3625f97d9fd05d52ee7c37b19c99e0a17b2afdfb5e619fe274a175722e
   Liberty, SS                    ``indore_vfe_SS.lib``          c5811b2698e82f27838d2d3829bae79836c16128f90f960b97812f13e00be9b6
   Liberty, TT                    ``indore_vfe_TT.lib``          591702863021b9b75869c1c059089096ec8be989a9f0903d90f76b3765e40136
   Liberty, FF                    ``indore_vfe_FF.lib``          b37220c9f7013158a45096467e181ea3952d89bf63ea1e35a682c63d5bb7b02c
   constraints, 1.066 GHz, func   ``indore_vfe_func.sdc``        616a884f99a5f2c91f8253f455df48e21782d295ef89dcf416a4c6b35d811e63
   constraints, 1.066 GHz, shift  ``indore_vfe_shift.sdc``       e59b71ef58be62816bdd515477ac011772cd5ed7842de3d6d5c1e97993825c42
   constraints, 1.2 GHz, func     ``indore_vfe_1200_func.sdc``   cc5bebee8bfcc2dd70d1d56ae5c66d56f7e9247b7182c3b51b02c76d4363c087
   constraints, 1.2 GHz, shift    ``indore_vfe_1200_shift.sdc``  a763992929900723ef75010b05c607e84a5318bd93a13ac36667e48815c915b1
   pin order                      ``indore_vfe.pins``            0fc4012cee3b31e052a247a5a82fa9ecdb9e2da89005976ef298d4dbdb98270a
   routed netlist                 ``indore_vfe.v``               702e5fe7303e0f4386aca91d5053483fac8cf2b10e269ec7ef99188a4778b84b
   GDS                            ``indore_vfe.gds``             405d31e92952762b792f21e31480ad957c93c44db69c333ae06d4750d66b189e
   parasitics, SS                 ``indore_vfe.SS.spef``         ddb8b2bf74de9c79e73e9e4323f56dad219c81cd418fe73019228e6301f01a25
   parasitics, TT                 ``indore_vfe.TT.spef``         991d09be40df645b602b6f101302f3e82268aa32d29da8631ee5635d9a23a226
   parasitics, FF                 ``indore_vfe.FF.spef``         a1573003698d73cd7758f6e1d53017848543d4f8b6b81769225c851372122e02
   =============================  =============================  ================================================================

1.5 Figures against release 2.2
-------------------------------

The main figures of run F12 for both layouts are given in the following
table; record M2 gives every mode and corner. The two grades have the same
figures except where the table says so.

.. table:: Mem64 1.0 against release 2.2, run F12

   ==================================  ========================  ========================
   Figure                              2.2                       mem64 1.0
   ==================================  ========================  ========================
   die                                 188.352 x 127.440 um      188.352 x 127.440 um
   memories                            four 256x128 banks, two   eight 256x64 halves, two
                                       voxel tables              voxel tables
   placed cells, cell area             42,414, 6,479.6 um2       43,803, 6,647.8 um2
   SLVT share                          13.5%                     9.0%
   ``clk_core`` setup, func SS         +124.3 ps (938),          +114.7 ps (938),
                                       +19.3 ps (833)            +21.7 ps (833)
   hold, FF and SS                     +11.9 ps, +30.9 ps        +12.2 ps, +31.3 ps
   ``clk_core`` insertion and skew,    277.1 ps, 11.3 ps         275.9 ps, 11.7 ps
   SS
   memory clock pins                   8                         12
   hold buffers: scan links, memory    40, 2, 191                54, 86, 132
   inputs, functional
   power at TT                         55.27 mW (938),           67.63 mW (938),
                                       62.00 mW (833)            75.84 mW (833)
   static IR drop, VDD                 2.14% (938), 2.40% (833)  2.14% (938), 2.40% (833)
   wire length, vias                   300,378 um, 429,785       304,862 um, 439,393
   ==================================  ========================  ========================

Power and IR drop are estimates on the memories' typical views and the
locked macro powers. The four extra memory clock pins and the halves' own
clock energy add 12.4 and 13.8 mW at TT; the worst IR drop stays at a
voxel table's node.

1.6 Open and not delivered
--------------------------

The register skew meets its own target with 0.3 ps to spare, and why the
other arrangements missed it was not traced (record M1). The memory inputs
take 86 hold buffers against release 2.2's 2, all on the sum write: the
halves' write nets are shorter and the low halves' write registers launch
earlier (record M2 section 4.1). The AHB ports' worst hold requirements in the
derivative's Liberty views are up to 23.7 ps higher than 2.2's at SS and
``irq``'s clock-to-output 30.4 ps longer, so an SoC must time the
derivative's views. Not delivered, as in release 2.2: memory timing beyond
the typical view, memory layouts, memory test, test patterns and a timing
model of shift mode (``doc/integration.rst`` section 11).

A configuration write whose data phase ends on an ``hclk`` edge with
``hresetn`` low loads its word in mem64 1.0 (finding W1); mem64 1.1 mends
it, and ``doc/integration.rst`` section 9 gives the rule for software.

1.7 Rebuilding the other releases
---------------------------------

Every ``make signoff`` rebuilds release 2.1's base, release 2.2 and tall 1.0
and fails on any difference from their manifests. From the commit that
adds ``handoff/mem64-1.0/MANIFEST`` on, it also compares every rebuilt
view of the derivative with that manifest (``make check-manifest-mem64``),
as ``make signoff-mem64`` does. ``make signoff-mem64`` signs the derivative
off alone, ``make signoff-tall`` tall 1.0 and ``make signoff-base`` release
2.1. Mem64 1.0 itself is rebuilt by ``make release`` on a clean checkout of
commit 580d83a, tall 1.0 on one of ea619fd, and release 2.2 on one of
d26637a.

2 Tall 1.0
==========

2.1 Derivative for a column slot
--------------------------------

Tall 1.0 is release 2.2's function laid out again for a second SoC, which
places the block in a column slot beside its NoC at most 128 um wide. Its
die is 127.440 x 188.190 um (23,982.9 um2) with the long side north-south,
the one departure from the requirements' 3:2 outline, which the wide macro
keeps. The pins keep their edges, names, order, directions and layers, and
both clocks stay within 10 um of the southwest corner; only the south edge
is respaced. ``RELEASE`` reads 0x0000_0202, the RTL release, on both
layouts. Release 2.2 stays the wide macro and is signed off from the same
head. Both abstracts carry the cell name ``indore_vfe``, so they serve
different SoCs and must never share a library (``doc/integration.rst``,
appendix A).

2.2 Layout
----------

The layout is made by ``make LAYOUT=tall`` from the settings of
``flow/layout_tall.tcl`` over the shared stages. The choices and their
reasons are given in the following table; ``doc/floorplan.rst`` section 10
derives them, and records A1 and A2 give the runs.

.. table:: Layout of tall 1.0

   ====================================  ================================================================
   Choice                                Reason
   ====================================  ================================================================
   core 123.120 x 183.870 um, 681 rows   the one row count between the 55% start bound and the locked
   of 0.27 um; memories on a 2.16 um     die area; on the row the memories' M4 pins fell off the tracks
   grid
   banks at the north edge, voxel        both channel mouths keep 10.17 um free; global routing
   tables below the back half of bank 0  overflow 9 against 19 and a start of 54.95% against 54.98% for
                                         all six memories at the north edge (run A1)
   M9 straps 0.8 um from the core's      the east bank stands at the core's east edge with its pin
   west edge                             strip clear of the straps
   setup repair on failing paths only    SLVT 8.2% at the end against 13.5% in release 2.1
   leaf clusters at most 20 um, hold     register skew 10.3 ps at SS against 12.8 ps (trials A4)
   cells HB3 and HB4                     and 151 functional hold buffers against 228
   electrical repair after the chains    a scan link took one flop to 25 sinks
   are ordered
   ====================================  ================================================================

2.3 Release
-----------

Tall 1.0 is commit ea619fd. It was made by ``make release`` on a clean
checkout of that commit (run V9), which rebuilt release 2.1's base and
release 2.2, compared every rebuilt netlist, GDS and SPEF of both with
``handoff/2.1/MANIFEST`` and ``handoff/2.2/MANIFEST``, built the tall
layout beside them, signed off all four configurations with
``--release``, ran the extra DRC seeds of the ECO and every project check
on both layouts, and wrote ``handoff/tall-1.0/MANIFEST``. The run took
82.5 minutes on 8 threads. Its verdict is given in the following table,
and ``runs/V9_release_excerpt.txt`` holds the report lines. The figures
come from run F11, ``make record`` on a clean checkout of commit 7b74322
(76.0 minutes, ``runs/F11_signoff_excerpt.txt``), and V9 gave the same
layouts and views, SHA-256 for SHA-256. F11 rebuilt release 2.1's base (GDS
equal to ``handoff/2.1/MANIFEST``) and release 2.2 (every rebuilt netlist,
GDS and SPEF equal to ``handoff/2.1/MANIFEST`` and
``handoff/2.2/MANIFEST``), built the tall layout beside them and gave
SIGNOFF PASS with ``signoff/indore_vfe_eco.toml`` (31 checks, faults 7 of
7), ``signoff/indore_vfe_1200_eco.toml`` (30 checks),
``signoff/indore_vfe_tall.toml`` (30 checks, faults 11 of 11) and
``signoff/indore_vfe_1200_tall.toml`` (29 checks). The 40 mutants of the
``RELEASE`` logic were all killed, and every project check passed on both
layouts.

.. table:: Verdict of run V9

   ====================================  ===========================================
   Item                                  Result
   ====================================  ===========================================
   1.066 GHz, tall, release bars         SIGNOFF PASS, 31 checks passed; frozen,
                                         antenna and levels not applicable; record
                                         20 of 20 against run F11, committed views
                                         7 of 7, faults 11 of 11
   1.2 GHz, tall, release bars           SIGNOFF PASS, 30 checks passed; record 20
                                         of 20, committed views 2 of 2 (the faults
                                         run in the other configuration)
   release 2.2 at both grades            SIGNOFF PASS, 32 and 31 checks; record 20
                                         of 20 each, faults 7 of 7
   wide releases held                    base GDS equal to ``handoff/2.1/MANIFEST``;
                                         5 of 5 views equal to each of
                                         ``handoff/2.1/MANIFEST`` and
                                         ``handoff/2.2/MANIFEST``
   DRC of the ECO, seeds 2 and 3         0 violations each; every changed window
                                         drawn by seed 0, 2 or 3
   project checks, release 2.2           as in section 3.3, and
                                         ``check-manifests`` and ``eco-mutants``
                                         (40 of 40 killed): all passed
   project checks, tall 1.0              check-clock, check-clock-1066,
                                         check-fanout, check-slvt,
                                         check-utilization, check-floorplan,
                                         check-chains, check-spares, gds-repeat,
                                         check-lef, check-handoff, tall-equiv,
                                         tall-scan-shift, tall-sim-reset-x: all
                                         passed
   open items                            none (no ``signoff/pending``)
   ====================================  ===========================================

2.4 Delivered views
-------------------

The views are those that ``make LAYOUT=tall handoff`` writes into
``build/tall/handoff/``. The text views are committed under
``handoff/tall-1.0/``, and the others are named in
``handoff/tall-1.0/MANIFEST``. The views are listed with their SHA-256 in
the following table; runs F11 and V9 gave the same.

.. table:: Views of tall 1.0

   =============================  =============================  ================================================================
   View                           File                           SHA-256
   =============================  =============================  ================================================================
   LEF abstract                   ``indore_vfe.lef``             7aa0705d43ec0fefb6d6f9d79f46753d2ea425ddf60717abad98c72f42ecf346
   Liberty, SS                    ``indore_vfe_SS.lib``          a282c0d015e1bbd78a9fadb587fc2f243ea92bda11aa1378bccd18286acabe2e
   Liberty, TT                    ``indore_vfe_TT.lib``          edbdbb67f474c74807f45496ac8833d2c8dbc5468e11b410553e0eee4a90fbbe
   Liberty, FF                    ``indore_vfe_FF.lib``          eaae3a40ab4bbbfc7a4ba42e21d31ee54a674dfbf0d08b8068bc7316f7cb68cc
   constraints, 1.066 GHz, func   ``indore_vfe_func.sdc``        7006b8900c2e7f1aed5d996984783a637a4baeca0e1723de939c773d4b9212e9
   constraints, 1.066 GHz, shift  ``indore_vfe_shift.sdc``       b4f8b315bc6e5ae1a5b740da8041ea9f446268a6099e8b21f9270fdab44b5072
   constraints, 1.2 GHz, func     ``indore_vfe_1200_func.sdc``   f537e436cccac8a5876fc3182ee84b9e7010724878161a61559816cbeaf7dcd8
   constraints, 1.2 GHz, shift    ``indore_vfe_1200_shift.sdc``  2a35dc56c6090794d0dd37ec56d5fe7cfa01f45de3c35215a565e23759363d5d
   pin order                      ``indore_vfe.pins``            283b5fd7a5c2d1bccd43f22b824947800f32972b0e862d358678dfc57a9570f7
   routed netlist                 ``indore_vfe.v``               d9b1fc37622d726b289c14ba6fc64d6d6e2b443ff813f65dd2961cc477bc6b55
   GDS                            ``indore_vfe.gds``             7305bf868dda01affd926e25a5110e90367520f8d939ae660679428e3ace2412
   parasitics, SS                 ``indore_vfe.SS.spef``         f59322be6536ad0a20747c7ec8c7a7e50857377934598acb4811628ec70ad34a
   parasitics, TT                 ``indore_vfe.TT.spef``         f2de3d56d7a111fa4f55f9c12318fe0fcee2e3f2ace5debbb25e9416b71adab7
   parasitics, FF                 ``indore_vfe.FF.spef``         edd33725b3bb16fd073352e6068ae06fbe3092dfae35b46c1f35915d692d676f
   =============================  =============================  ================================================================

2.5 Figures against release 2.2
-------------------------------

The main figures of run F11 for both layouts are given in the following
table; record A2 gives every mode and corner. The two grades have the same
figures except where the table says so.

.. table:: Tall 1.0 against release 2.2, run F11

   ==================================  ========================  ========================
   Figure                              2.2                       tall 1.0
   ==================================  ========================  ========================
   die                                 188.352 x 127.440 um      127.440 x 188.190 um
   placed cells, cell area             42,414, 6,479.6 um2       44,526, 6,728.4 um2
   SLVT share                          13.5%                     8.2%
   ``clk_core`` setup, func SS         +124.3 ps (938),          +86.6 ps (938),
                                       +19.3 ps (833)            +20.8 ps (833)
   hold, FF and SS                     +11.9 ps, +30.9 ps        +12.1 ps, +29.0 ps
   ``clk_core`` insertion and skew,    277.1 ps, 11.3 ps         290.8 ps, 10.3 ps
   SS
   hold buffers: scan links, memory    40, 2, 191                43, 134, 151
   inputs, functional
   power at TT                         55.27 mW (938),           56.00 mW (938),
                                       62.00 mW (833)            62.82 mW (833)
   static IR drop, VDD                 2.14% (938), 2.40% (833)  2.13% (938), 2.39% (833)
   wire length, vias                   300,378 um, 429,785       308,378 um, 448,491
   ==================================  ========================  ========================

2.6 Open and not delivered
--------------------------

The memory inputs take 134 hold buffers against the own target of 96 (K4):
the trials that met it left the register skew over 12 ps. The AHB ports'
worst hold requirements in the tall Liberty views are up to 47.1 ps higher
than 2.2's at SS, so an SoC must time the tall views (D2). The arrangements
were compared through global routing only. The spare flop's hook-up is
untried (K3). Not delivered, as in release 2.2: memory timing beyond the
typical view, memory layouts, memory test, test patterns and a timing model
of shift mode (``doc/integration.rst`` section 11). A configuration write
whose data phase ends on an ``hclk`` edge with ``hresetn`` low loads its
word in tall 1.0 (finding W1); tall 1.1 mends it.

2.7 Rebuilding the wide releases
--------------------------------

Every ``make signoff`` rebuilds release 2.1's base and release 2.2 and
fails on any difference from their manifests, and ``make signoff-base``
still signs release 2.1 off alone. ``make signoff-tall`` signs the tall
derivative off alone. Release 2.2 itself is rebuilt by ``make release`` on
a clean checkout of commit d26637a.

2.8 Flow and checks
-------------------

Tall 1.0 changed the shared flow and the project's checks as listed in the
following table. The review findings B1 to B7, D1 and D2 are in
``doc/design_review.rst`` section 11.

.. table:: Flow and check changes of tall 1.0

   ====================================  ================================================================
   Change                                Effect
   ====================================  ================================================================
   layouts chosen by settings            ``make LAYOUT=tall`` builds in ``build/tall`` from
                                         ``flow/layout_tall.tcl`` over ``flow/config.tcl``, and the
                                         wide settings leave release 2.1's layout byte for byte
   setup repair on failing paths         ``repair_scope failing``: every other cell is held by
                                         dont_touch, sizes and buffers go first and threshold-voltage
                                         swaps only where they fall short (Indore-VFE floorplan,
                                         section 10.5)
   checks read the layout's settings     every project check reads them, the tall abstract is checked
                                         against its own outline and pin places, and each layout has
                                         its own pin and spare tables in ``doc/integration.rst``
   ``make signoff``                      compares every rebuilt view of 2.1 and 2.2 with its manifest
                                         (planted fault ``manifest_view_changed``), runs the
                                         ``RELEASE`` mutants as ``make eco-mutants``, proves the tall
                                         routed netlist equal to release 2.2's RTL (``make
                                         tall-equiv``) and signs off both layouts
   ``make release``                      writes only ``handoff/tall-1.0/MANIFEST``
   ====================================  ================================================================

3 Release 2.2
=============

3.1 RELEASE register by metal-only change
-----------------------------------------

Release 2.2 adds the read-only ``RELEASE`` register at offset 0x020, which
reads 0x0000_0202 (MAJOR 2, MINOR 2), so that a driver shared by SoCs with
different releases can ask the block which one it is; releases up to 2.1
answer ERROR there. The change is made on release 2.1's routed layout as a
metal-only ECO: 17 spare gates of four groups take the new logic, two base
inverters are left dead, no cell is added, removed, moved or resized, and
only the masks of M1 to M4 and V1 to V3 change. The pins, pin order,
outline and LEF abstract are release 2.1's, byte for byte, and every other
register, port and cycle is unchanged. ``rtl/`` and ``tb/`` keep release
2.1's form, and ``eco/release_reg.patch`` holds the RTL, bench and model
changes, which the next release that lays the block out again folds in.

3.2 Method and counts
---------------------

The method and its counts are given in the following table. Record E2
(``runs/E2_release_register_eco.rst``) lists every spare, net, mask and
window, and the review findings U1 to U7 and K1 to K3 are in
``doc/design_review.rst`` section 10.

.. table:: Method of release 2.2

   ==================================  ================================================================
   Step                                Result
   ==================================  ================================================================
   base                                release 2.1's layout rebuilt from synthesis, GDS equal to
                                       ``handoff/2.1/MANIFEST`` (ef73ed87...)
   comparison of the syntheses         changed points ``hrdata[1]``, ``hrdata[9]``, ``active_q``,
                                       ``error_first_q``; second comparison with them cut: equal
   gate patch                          17 spare gates in ``spare_3_0``, ``spare_3_1``, ``spare_4_0``,
                                       ``spare_4_1`` (``eco/release_reg.tsv``); 2 base gates dead; 3
                                       base pins moved; no flop
   routing                             42 nets, 353.0 um added and 11.6 um trimmed, new wiring on M1
                                       to M4 only, in a scratch design with every other wire held
   cells added, removed, moved,        0, 0, 0, 0 (sign-off ``frozen`` and ``goals``)
   resized
   changed masks                       M1, M2, M3, M4, V1, V2, V3 (``make eco-check-masks``)
   DRC windows with a changed shape    8, drawn by seeds 0, 2 and 3, each run with 0 violations
   ==================================  ================================================================

The register and the ERROR answer of earlier releases are described in the
interface notes (Indore-VFE interface, section 3). ``make eco-src`` applies
the patch to copies under ``build/eco/src``. The second comparison of the
syntheses, with the four changed points cut, proves every other point
unchanged (``make eco-compare``). The gate patch is applied by
``flow/eco_spares.tcl``, and the two base inverters are left dead with
open outputs. The new branches are routed on M2 to M4 in a scratch design
read from DEF, in which every other wire is held as special wiring, and
are spliced into the patched layout (``flow/eco_route.tcl``), because the
router moves neighbours and the ``clk_core`` trunk on an incremental
route. Each own check of the ECO has a planted fault that sign-off runs or
a failure seen by hand: the mask list, the spare check of the ECO layout,
the equivalence copy of the routed ECO netlist, the second comparison of
the syntheses, the DRC windows against the drawn windows, and the bands on
``clk_core`` and the read path (``doc/verification.rst`` section 6).

3.3 Release
-----------

Release 2.2 of Indore-VFE is commit d26637a. It was made by ``make
release`` on a clean checkout of that commit (run V8), which rebuilt
release 2.1's layout from synthesis, checked its GDS against
``handoff/2.1/MANIFEST``, wrote the ECO, signed it off with
``signoff/indore_vfe_eco.toml`` and ``signoff/indore_vfe_1200_eco.toml``,
both with ``--release``, ran the DRC with seeds 2 and 3 and the project
checks on the ECO's layout, and wrote ``handoff/2.2/MANIFEST``. The run took
44.1 minutes on 8 threads. Its verdict is given in the following table, and
``runs/V8_release_excerpt.txt`` holds the report lines. The figures come
from run F10, ``make record`` on a clean checkout of commit 43c2675 (40.8
minutes, ``runs/F10_signoff_excerpt.txt``), and V8 gave the same layout and
views, SHA-256 for SHA-256. F10 rebuilt release 2.1's layout from synthesis,
found its GDS equal to ``handoff/2.1/MANIFEST``, wrote the ECO and gave
SIGNOFF PASS with ``signoff/indore_vfe_eco.toml`` (1.066 GHz, 31 checks,
``[frozen]`` 17 of 17, goals 11 of 11, planted faults 6 of 6) and with
``signoff/indore_vfe_1200_eco.toml`` (1.2 GHz, 30 checks), and every
project check passed on the ECO's layout.

.. table:: Verdict of run V8

   ====================================  ===========================================
   Item                                  Result
   ====================================  ===========================================
   1.066 GHz, release bars               SIGNOFF PASS, 32 checks passed; antenna
                                         and levels not applicable; ``[frozen]``
                                         17 of 17, goals 11 of 11, record 20 of 20
                                         against run F10, committed views 7 of 7,
                                         faults 6 of 6
   1.2 GHz, release bars                 SIGNOFF PASS, 31 checks passed; antenna,
                                         levels and faults not applicable (the
                                         faults run in the other configuration);
                                         record 20 of 20, committed views 2 of 2
   DRC, seeds 2 and 3                    0 violations each; every changed window
                                         drawn by seed 0, 2 or 3
   project checks                        check-handoff, check-clock and
                                         check-clock-1066 on the base; on the ECO
                                         eco-check-spares, eco-check-masks,
                                         eco-check-clock, eco-check-clock-1066,
                                         eco-check-fanout, eco-check-slvt,
                                         eco-check-chains, eco-check-lef,
                                         eco-gds-repeat, eco-equiv,
                                         eco-check-handoff, eco-drc-windows,
                                         eco-clock-band, eco-slack-band,
                                         eco-read-path, eco-sim-bench,
                                         eco-sim-bench-833, eco-scan-shift,
                                         eco-sim-reset-x: all passed
   open items                            none (no ``signoff/pending``)
   ====================================  ===========================================

3.4 Delivered views
-------------------

The views are those that ``make eco-handoff`` writes from the ECO's layout
into ``build/eco/flow/handoff/``. The text views are committed under
``handoff/2.2/``, and the others are named in ``handoff/2.2/MANIFEST``.
The LEF abstract and the pin order are release 2.1's, byte for byte. The
views are listed with their SHA-256 in the following table; runs F10 and V8
gave the same.

.. table:: Views of release 2.2

   =============================  =============================  ================================================================
   View                           File                           SHA-256
   =============================  =============================  ================================================================
   LEF abstract                   ``indore_vfe.lef``             cd023b3625f97d9fd05d52ee7c37b19c99e0a17b2afdfb5e619fe274a175722e
   Liberty, SS                    ``indore_vfe_SS.lib``          bc2330a74875dc38ea59a3eab226f8112830e450173e6d83a9d423f6b61bb58e
   Liberty, TT                    ``indore_vfe_TT.lib``          205758feefe01f4f2c2fb2f2b5ee24bd7c142cfaf141e5906e3d6764e78ddbc9
   Liberty, FF                    ``indore_vfe_FF.lib``          0039e18139d23fd87fec9c69da839795705f127aeba2a18bb4c9fc6bbfbaed36
   constraints, 1.066 GHz, func   ``indore_vfe_func.sdc``        eba9563629e1cb24276be6498788721d71f9f2cdc628094a4553eb66b2c4b1f2
   constraints, 1.066 GHz, shift  ``indore_vfe_shift.sdc``       59f6d0427dd7f5a59411a645e410a3b3396e1d25e7e756b506e4b13da4d382c8
   constraints, 1.2 GHz, func     ``indore_vfe_1200_func.sdc``   d12dda7ad25a2c92906527d395292cf0b0c2d3926b907846d69ff375c04407c0
   constraints, 1.2 GHz, shift    ``indore_vfe_1200_shift.sdc``  bac27f597890506e4590ec96159e6d6c1b3afe67565eba56edba9d3333e5e125
   pin order                      ``indore_vfe.pins``            0fc4012cee3b31e052a247a5a82fa9ecdb9e2da89005976ef298d4dbdb98270a
   routed netlist                 ``indore_vfe.v``               cf0ef945b91fcd949c49ff28c43699bcc22a009d1fc10f062f1a0f4f7c7bff1d
   GDS                            ``indore_vfe.gds``             d78d8dbc0008dc40fcc3f84d8de174ae782faed9462ac39b2d2472080658fa43
   parasitics, SS                 ``indore_vfe.SS.spef``         04ec912553d06dd15e7823b973c3328f1a2fbb5c55d0bc4621537006d4ae3fca
   parasitics, TT                 ``indore_vfe.TT.spef``         7769c7d52a3f653e9f428e7b1542320b92ecffbdc14427e5ec3e11f4a4d2a50f
   parasitics, FF                 ``indore_vfe.FF.spef``         03fe070f0a8a4e127567ef8604b9e68a484453cb2509467342ca7ad4878f15d8
   =============================  =============================  ================================================================

3.5 Figures against release 2.1
-------------------------------

The main figures of run F10 against release 2.1's (run F9) are given in the
following table; record E2 gives every mode and corner. The two grades have
the same figures except where the table says so.

.. table:: Release 2.2 against release 2.1

   ==================================  ========================  ========================
   Figure                              2.1                       2.2
   ==================================  ========================  ========================
   placed cells, cell area             42,414, 6,479.6 um2       42,414, 6,479.6 um2
   ``clk_core`` setup, func SS         +124.3 ps (938),          +124.3 ps (938),
                                       +19.3 ps (833)            +19.3 ps (833)
   hold, FF and SS                     +11.9 ps, +30.9 ps        +11.9 ps, +30.9 ps
   ``hrdata[1]``, ``hrdata[9]`` setup  +318.5 ps, +262.8 ps      +287.7 ps, +259.5 ps
   at func SS
   ``clk_core`` insertion and skew,    277.1 ps, 11.3 ps         277.1 ps, 11.3 ps
   SS
   power at TT                         55.27 mW (938),           55.27 mW (938),
                                       62.00 mW (833)            62.00 mW (833)
   static IR drop, VDD                 2.14% (938), 2.40% (833)  2.14% (938), 2.40% (833)
   wire length                         300,037 um                300,378 um
   SLVT share                          13.5%                     13.5%
   ==================================  ========================  ========================

3.6 Open and not delivered
--------------------------

The SLVT share (K1) and the register skew's margin (K2) are those of
release 2.1, since a metal-only change cannot alter them. The spare flop's
hook-up is untried (K3). Once spares are used, the reach of untouched groups
is reported only (29.35 um at the farthest cell). The mutants of the new
lines were run by hand, outside the project's targets. Not delivered, as
before: memory timing beyond the typical view, memory layouts, memory test,
test patterns and a timing model of shift mode (``doc/integration.rst``
section 11). A configuration write whose data phase ends on an ``hclk`` edge
with ``hresetn`` low loads its word, as in every earlier release (finding
W1); release 2.3 mends it.

3.7 Rebuilding release 2.1
--------------------------

Every ``make signoff`` of release 2.2 rebuilds release 2.1's layout first
and compares its GDS with ``handoff/2.1/MANIFEST``, and ``make
signoff-base`` signs that layout off alone with release 2.1's two
configurations and the committed views in ``handoff/2.1/``. Run E2d, ``make
signoff-base`` on the checkout of V8, gave SIGNOFF PASS at both grades
(record 20 of 20 against F9, views 7 of 7, faults 13 of 13) and passed
every check of the base. Release 2.1 itself is rebuilt by ``make release``
on a clean checkout of commit 58d262a.

4 Release 2.1
=============

4.1 Base for metal-only changes
-------------------------------

Release 2.1 is a new layout of release 2.0's function, with the RTL, the
bench, the cycles at the ports, the scan chain count and every locked limit
unchanged. It carries 69 groups of spare cells within 20 um of every cell,
so that a later fix of a few gates and a register can be made in the metal
layers alone, and it takes back what release 2.0 gave away: its register
tree is built without the memory clock pins, which hang on a branch of
their own from the clock tap, and its scan chains follow a walk of the
built tree. One layout signs off at 1.066 GHz (938 ps) and at 1.2 GHz
(833 ps), and its pins, pin order, layers and outline are release 1.2's,
so its LEF abstract is release 2.0's, byte for byte. Its RTL, bench and
model stay in ``rtl/``, ``tb/`` and ``model/``.

4.2 Release
-----------

Release 2.1 of Indore-VFE is commit 58d262a. It was made by ``make
release`` on a clean checkout of that commit (run V7), which built the one
layout from synthesis, signed it off with ``signoff/indore_vfe.toml`` and
``signoff/indore_vfe_1200.toml``, both with ``--release``, ran the project
checks at both grades and the hand-off check, and wrote
``handoff/2.1/MANIFEST``. The run took 30.6 minutes on 8 threads. Its verdict
is given in the following table, and ``runs/V7_release_excerpt.txt`` holds
the report lines. The figures come from run F9, ``make record`` on a clean
checkout of commit 5643829 (30.0 minutes, ``runs/F9_signoff_excerpt.txt``),
and V7 gave the same layout and views, SHA-256 for SHA-256.

.. table:: Verdict of run V7

   ====================================  ===========================================
   Item                                  Result
   ====================================  ===========================================
   1.066 GHz, release bars               SIGNOFF PASS, 31 checks passed; frozen,
                                         antenna and levels not applicable; record
                                         20 of 20 against run F9, committed views
                                         7 of 7, faults 13 of 13
   1.2 GHz, release bars                 SIGNOFF PASS, 30 checks passed; frozen,
                                         antenna, levels and faults not applicable
                                         (the faults run in the other
                                         configuration); record 20 of 20 against
                                         run F9, committed views 2 of 2
   project checks                        check-clock, check-clock-1066,
                                         check-fanout, check-slvt,
                                         check-utilization, check-floorplan,
                                         check-chains, check-spares, gds-repeat,
                                         check-lef, check-handoff, scan-shift,
                                         sim-reset-x-netlist, sim-bench,
                                         sim-bench-833, sim-c2, sim-reset-x: all
                                         passed
   open items                            none (no ``signoff/pending``)
   ====================================  ===========================================

4.3 Layout changes
------------------

The changes and their reasons are given in the following table. The review
findings W1 to W3 and T1 to T7 are in ``doc/design_review.rst`` section 9.

.. table:: Layout changes of release 2.1

   ===================================  ===============================================  ==================================
   Change                               Reason                                           Where
   ===================================  ===============================================  ==================================
   69 spare groups of 14 LVT cells,     a later fix needed new placement (W1); the grid  ``flow/spares.tcl``; floorplan
   fixed before global placement, on a  alone misses the corridors (T1)                  section 9; record N8
   16 um grid and down each corridor
   spare flops tied and out of every    a spare flop with SI stopped the stitch and the  ``flow/scan_stitch.tcl``,
   chain and the equivalence copy       chain checks (T2, T3)                            ``flow/scan_order.tcl``,
                                                                                         ``flow/equiv_netlist.tcl``
   register tree without the memory     insertion rose to 328.5 ps in release 2.0 (W2)   ``flow/cts.tcl``; floorplan
   pins; the pins on four chains from                                                    section 6.1; record N9
   the tap
   clock gates moved to their           the gates' long subtrees took the register skew  ``flow/cts.tcl``; record N9
   registers' centre before the tree    to 12.9 ps with the spares
   scan order by a depth-first walk of  775 scan links joined two branches (W3)          ``flow/scan_order.tcl``; record N7
   the built tree
   delay cells free for hold repair     strings of buffers on short paths (W3, T7)       ``flow/common.tcl``; record N7
   outline test to the top of the last  the test measured the core one row short         ``scripts/check_floorplan.py``
   row, against the frozen size
   ===================================  ===============================================  ==================================

4.4 Delivered views
-------------------

The views are those that ``make handoff`` writes from the final layout. The
text views are committed under ``handoff/2.1/`` (``handoff/`` at the release commit), and the others are named in
``handoff/2.1/MANIFEST``. The views are listed with their SHA-256 in the
following table; runs F9 and V7 gave the same.

.. table:: Views of release 2.1

   ==========================  =============================  ================================================================
   View                        File                           SHA-256
   ==========================  =============================  ================================================================
   LEF abstract                ``indore_vfe.lef``             cd023b3625f97d9fd05d52ee7c37b19c99e0a17b2afdfb5e619fe274a175722e
   Liberty, SS                 ``indore_vfe_SS.lib``          5094ed6cce2c211843d731f47b45fc18b394416d5c01e8eacf34468d8110a78c
   Liberty, TT                 ``indore_vfe_TT.lib``          2a33f676862e2a7c88a80781cdf485dbc22468259516786428c3087ec5fbcdc9
   Liberty, FF                 ``indore_vfe_FF.lib``          caffb820dde3f5990bf0fa46f71040dac98fd16b1d38f7093b8065568c14179f
   constraints, 1.066 GHz,     ``indore_vfe_func.sdc``        6422008bd633ce68e0b3ca0a5fa6b78c3fe1bfe410770372d3b28defe8a133b7
   func
   constraints, 1.066 GHz,     ``indore_vfe_shift.sdc``       2ebaf08da096c08194d2e430106f1088ef1fce43cf285c838ee3f2ec230c362d
   shift
   constraints, 1.2 GHz, func  ``indore_vfe_1200_func.sdc``   a65052e48db755ae6f3bcd2a221dec45a0f8a00262fc797f239e1a5bb134822e
   constraints, 1.2 GHz,       ``indore_vfe_1200_shift.sdc``  4d4247f80e2cde74f39358722ebfdd3fc487271b6de086c1f051259b452f7490
   shift
   pin order                   ``indore_vfe.pins``            0fc4012cee3b31e052a247a5a82fa9ecdb9e2da89005976ef298d4dbdb98270a
   routed netlist              ``indore_vfe.v``               192a04efa1af0d9f196d88daa1ff6d7f80f232dc51ae4d9c698c4ea9e6cd5e42
   GDS                         ``indore_vfe.gds``             ef73ed879ff6799def6ebe21e3babfde9d9b4ccd9e4e4ea7115fb3bfc367dd1c
   parasitics, SS              ``indore_vfe.SS.spef``         ad9e72221cc50de03c2ff2d14aaa5133498d8930630a1f3d54adf314ec1007de
   parasitics, TT              ``indore_vfe.TT.spef``         f879c91cf309d1b7d137fe5228317e70ebde09bffc6453d8882fddc86c39fdc9
   parasitics, FF              ``indore_vfe.FF.spef``         5627d0e9997f0a36c26507af5cddb6ab93a5f6c206433f1aa1b859d040ecd99e
   ==========================  =============================  ================================================================

4.5 Figures against release 2.0
-------------------------------

The main figures of run F9 at both grades against release 2.0's (run F8)
are given in the following table; record N10 (``runs/N10_release_2.1.rst``)
gives every corner and mode.

.. table:: Release 2.1 against release 2.0

   ==============================  ==============  ==============  ==============
   Figure                          2.0, 833 ps     2.1, 938 ps     2.1, 833 ps
   ==============================  ==============  ==============  ==============
   setup, func, SS                 +22.0 ps        +124.3 ps       +19.3 ps
   hold, FF                        +12.6 ps        +11.9 ps        +11.9 ps
   placed cells                    42,781          42,414          42,414
   cell area                       6,605.4 um2     6,479.6 um2     6,479.6 um2
   SLVT share                      9.3%            13.5%           13.5%
   ``clk_core`` insertion, SS      328.5 ps        277.1 ps        277.1 ps
   ``clk_core`` register skew, SS  8.7 ps          11.3 ps         11.3 ps
   power at TT                     63.6 mW         55.3 mW         62.0 mW
   static IR drop, VDD             2.40%           2.14%           2.40%
   hold buffers                    758             233             233
   spare groups                    none            69              69
   ==============================  ==============  ==============  ==============

4.6 Open and not delivered
--------------------------

The SLVT share rose from 9.3 to 13.5%, and the register skew keeps 0.7 ps
to its own target, as the README says with their causes. The minimum core
reset of 16 cycles rests on analysis, because the bench also passes with
shorter resets. Findings G1 and G2 apply to the next ECO. Not delivered, as
before: memory timing beyond the typical view, memory layouts, memory
test, test patterns and a timing model of shift mode
(``doc/integration.rst`` section 11).

4.7 Rebuilding release 2.0
--------------------------

Release 2.0 is rebuilt by ``make release`` on a clean checkout of commit
7435d6b. Its flow has no ``spares`` stage, its tree holds the memory clock
pins, and its manifest gives the SHA-256 of its own views.

5 Release 2.0
=============

5.1 Grade
---------

Release 2.0 adds a speed grade. SoCs with LPDDR5X-9600 run the PHY's clock
at 1.2 GHz, and the point stream needs no crossing only if ``clk_core``
runs at that rate. Release 2.0 is one new layout of release 1.2's function
that signs off at 1.066 GHz (938 ps, ``signoff/indore_vfe.toml``) and at
1.2 GHz (833 ps, ``signoff/indore_vfe_1200.toml``), so one hard macro
serves both SoCs. The grades differ only in the ``clk_core`` period, the
bound on the crossings and the core reset, and the budgets of the two
streams, which keep their share of the period (373 and 333 ps at 833 ps,
420 and 375 ps at 938 ps). Pins, pin order, layers and outline are release
1.2's (``make check-lef``), and so are the register map, the interrupt and
the cycle behaviour at the ports.

5.2 Release
-----------

Release 2.0 of Indore-VFE is commit 7435d6b. It was made by ``make
release`` on a clean checkout of that commit (run V6), which built the one
layout from synthesis, signed it off with ``signoff/indore_vfe.toml`` and
``signoff/indore_vfe_1200.toml``, both with ``--release``, ran the project
checks at both grades and the hand-off check, and wrote
``handoff/MANIFEST``. The run took 28.6 minutes on 8 threads. Its verdict
is given in the following table, and ``runs/V6_release_excerpt.txt`` holds
the report lines. The figures come from run F8, ``make record`` on a clean
checkout of commit 1342837, and V6 gave the same layout and views.

.. table:: Verdict of run V6

   ====================================  ===========================================
   Item                                  Result
   ====================================  ===========================================
   1.066 GHz, release bars               SIGNOFF PASS, 31 checks passed; frozen,
                                         antenna and levels not applicable; record
                                         20 of 20 against run F8, committed views
                                         7 of 7, faults 11 of 11
   1.2 GHz, release bars                 SIGNOFF PASS, 30 checks passed; frozen,
                                         antenna, levels and faults not applicable
                                         (the faults run in the other
                                         configuration); record 20 of 20 against
                                         run F8, committed views 2 of 2
   project checks                        check-clock, check-clock-1066,
                                         check-fanout, check-slvt,
                                         check-utilization, check-floorplan,
                                         check-chains, gds-repeat, check-lef,
                                         check-handoff, scan-shift,
                                         sim-reset-x-netlist, sim-bench,
                                         sim-bench-833, sim-c2, sim-reset-x: all
                                         passed
   open items                            none (no ``signoff/pending``)
   ====================================  ===========================================

5.3 RTL changes
---------------

The RTL changes and their reasons are given in the following table. Every
pipeline depth that the ports or the locked bench see is kept, and the
review findings are in ``doc/design_review.rst`` section 8.

.. table:: RTL changes of release 2.0

   ===================================  ===============================================  ==================================
   Change                               Reason                                           Where
   ===================================  ===============================================  ==================================
   DROP interrupt in ``rtl/``,          release 1.2 added it as an ECO patch on a copy;  ``rtl/vfe_register_file.sv``,
   ``model/`` and ``tb/``               the bench of 1.2 is now locked                   ``model/``, ``tb/``
   den read in slot 2, registered and   the den add took the macro's read data           ``rtl/vfe_accumulate.sv``;
   added from two flops in cycle 8      straight into the adder: -62.6 ps at 833 ps on   specification section 4.6
                                        1.2's layout (record N1)
   column products reduced by six       the feature column's sum lacked 86.0 ps and the  ``rtl/vfe_matrix_column.sv``;
   carry-save levels in the product     logit column's 80.5 ps (record N1)               specification section 4.3
   stage; the sum stage adds seven
   rows and the bias
   requantizer saturates from the       shortens the last stage of each column           ``rtl/vfe_requantize.sv``
   quotient
   return request two ``clk_core``      a core reset right after the last beat let       ``rtl/vfe_sequencer.sv``;
   cycles after the return registers    DONE through at 833 ps (``test=resets``,         interface section 6
   load                                 ``test=sweep_core``)
   ===================================  ===============================================  ==================================

The layout is built again from synthesis. Synthesis maps at 938 ps, which
starts placement at 54.50% of the frozen core against the 55% bound, and
every layout stage closes at 833 ps by threshold voltage and size. The
memory clock pins are scheduled inside the tree build, which brought the
register skew at SS from 20.6 to 8.7 ps (records N2 to N4).

5.4 Delivered views
-------------------

The views are those that ``make handoff`` writes from the final layout.
The text views are committed under ``handoff/``, among them the
constraints of each grade and mode, and the others are named in
``handoff/MANIFEST``. The LEF abstract and the pin order equal release
1.2's, byte for byte. The views are listed with their SHA-256 in the
following table; runs F8 and V6 gave the same.

.. table:: Views of release 2.0

   ==========================  =============================  ================================================================
   View                        File                           SHA-256
   ==========================  =============================  ================================================================
   LEF abstract                ``indore_vfe.lef``             cd023b3625f97d9fd05d52ee7c37b19c99e0a17b2afdfb5e619fe274a175722e
   Liberty, SS                 ``indore_vfe_SS.lib``          59354b295092d98429a512a87e1256513b0adc83b339bf1f2996b257ce7aea1c
   Liberty, TT                 ``indore_vfe_TT.lib``          408255b272308eae18510cd083f5b572dd9b3b5d02253f9297b57eaa90554e02
   Liberty, FF                 ``indore_vfe_FF.lib``          e0df0557f277a25dfe962184b6a64315417b0844b59b8891a9033eb7a7f3859b
   constraints, 1.066 GHz,     ``indore_vfe_func.sdc``        6c3b0100502d115e211877a198d61eef6e52d6452daec607ca3d7b1073f9b962
   func
   constraints, 1.066 GHz,     ``indore_vfe_shift.sdc``       3647b9f4f6597b43aecd55e0519a8a786cdfedddc0e0ac1b19b85a339d0d8ab7
   shift
   constraints, 1.2 GHz, func  ``indore_vfe_1200_func.sdc``   522d248c033c9b339515c3819c8d8361ff0366c94717e1b98526264b262316c0
   constraints, 1.2 GHz,       ``indore_vfe_1200_shift.sdc``  dc39f8c817c34970babc8ce23597a08a90e929b1cac2cf555f28d0abf5d134c4
   shift
   pin order                   ``indore_vfe.pins``            0fc4012cee3b31e052a247a5a82fa9ecdb9e2da89005976ef298d4dbdb98270a
   routed netlist              ``indore_vfe.v``               f7f9738aad0392e2d12b4b13aaad3ee977b7bec3afafed43403cda7494d419cd
   GDS                         ``indore_vfe.gds``             ce277ca0f30f547de20a8a78e59528ec55691cf51bfdb38d47f2fdda791e25cc
   parasitics, SS              ``indore_vfe.SS.spef``         99b28a29e306a9d1c9305da84d5ea2018236d809b85f0e30d088e935c452640b
   parasitics, TT              ``indore_vfe.TT.spef``         a680cd865af65507c84d81c830cb30bcc17ffbcd544c5bb2a850322c5c30d34f
   parasitics, FF              ``indore_vfe.FF.spef``         a75762e1551145f0261348ae1d9adcfbba1efab110faf6e412047623e9968881
   ==========================  =============================  ================================================================

5.5 Figures against release 1.2
-------------------------------

The main figures of run F8 at both grades against release 1.2's (run F7)
are given in the following table; record N6 (``runs/N6_release_2.0.rst``)
gives every corner and mode.

.. table:: Release 2.0 against release 1.2

   ==============================  ==============  ==============  ==============
   Figure                          1.2, 938 ps     2.0, 938 ps     2.0, 833 ps
   ==============================  ==============  ==============  ==============
   setup, func, SS                 +28.2 ps        +112.2 ps       +22.0 ps
   hold, FF                        +12.5 ps        +12.6 ps        +12.6 ps
   placed cells                    40,400          42,781          42,781
   cell area                       6,330.8 um2     6,605.4 um2     6,605.4 um2
   SLVT share                      7.3%            9.3%            9.3%
   ``clk_core`` insertion, SS      273.0 ps        328.5 ps        328.5 ps
   ``clk_core`` register skew, SS  20.6 ps         8.7 ps          8.7 ps
   power at TT                     55.2 mW         56.7 mW         63.6 mW
   static IR drop, VDD             2.14%           2.14%           2.40%
   hold buffers                    289             758             758
   ==============================  ==============  ==============  ==============

5.6 Open and not delivered
--------------------------

The hold buffers rose to 758 and the insertion by 55 ps, as the README
says with their causes. The minimum core reset of 16 cycles rests on
analysis, because the bench also passes with shorter resets. Findings G1
and G2 apply to the next ECO. Not delivered, as before: memory timing
beyond the typical view, memory layouts, memory test, test patterns and a
timing model of shift mode (``doc/integration.rst`` section 11).

5.7 Rebuilding release 1.2
--------------------------

Release 1.2 is rebuilt by ``make release`` on a clean checkout of commit
2afdb58, which still holds its ECO configuration and patch.

6 Release 1.2
=============

6.1 Release
-----------

Release 1.2 of Indore-VFE is commit 2afdb58. It was made by ``make
release`` on a clean checkout of that commit (run V5), which rebuilt
release 1.1's layout from its frozen scripts and signed it off with its own
configuration, applied the ECO, signed off release 1.2's layout with
``signoff/indore_vfe_eco.toml``, both with ``--release``, ran the project
checks on the ECO layout and the hand-off check, and wrote
``handoff/MANIFEST``. The run took 35.3 minutes on 8 threads. Its verdict
is given in the following table, and ``runs/V5_release_excerpt.txt`` holds
the report lines.

.. table:: Verdict of run V5

   ====================================  ===========================================
   Item                                  Result
   ====================================  ===========================================
   release 1.1, release bars             SIGNOFF PASS, 30 checks passed; frozen,
                                         antenna, rebuilt and levels not applicable;
                                         record 20 of 20, faults 9 of 9
   release 1.2, release bars             SIGNOFF PASS, 32 checks passed; antenna and
                                         levels not applicable; record 20 of 20
                                         against run F7, frozen 7 of 7, goals 28 of
                                         28, committed views 7 of 7, faults 5 of 5
   project checks on release 1.2         check-utilization, check-floorplan,
                                         eco-record, eco-check-clock,
                                         eco-check-fanout, eco-check-slvt,
                                         eco-check-chains, eco-gds-repeat,
                                         eco-sim-bench, eco-scan-shift,
                                         eco-sim-reset-x, eco-sim-c2,
                                         check-handoff: all passed
   open items                            none (no ``signoff/pending``)
   ====================================  ===========================================

Run V4, ``make release`` on commit 6dc9a2c, had passed as well, with the
same views, before the planted fault of the reset check on the ECO netlist
was added. Run V3, on commit 2726ae1, had stopped at the comparison of the
two syntheses, which then left points undecided; ``runs/runs.rst`` gives
the cause and the change.

6.2 Change
----------

Release 1.2 adds IRQ_STATUS bit 4 (DROP) and its enable in IRQ_ENABLE bit 4
(``doc/interface.rst``, section 5). Pass 1 drops points above the 32-point
cap and counts them in DROPPED, but only a read of DROPPED after every tile
told software of a drop. DROP is set in the ``hclk`` cycle in which the
register file captures a return whose dropped count is not zero, while
TILE_RUNNING is 1, so a tile whose voxels rest on 32 of their points raises
``irq`` when DROP is enabled. Every other register, every port and the
whole ``clk_core`` domain are unchanged.

6.3 ECO
-------

The change is made as an ECO on release 1.1's final database, whose RTL and
scripts stay as they are. Its method is given in the following table, and
record E1 (``runs/E1_drop_irq_eco.rst``) gives each cell and figure.

.. table:: ECO of release 1.2

   ======================================  ==========================================================
   Step                                    Result
   ======================================  ==========================================================
   RTL, bench and model                    ``eco/drop_irq.patch``, applied by ``make eco-src`` to a
                                           copy under ``build/eco/src``
   changed points                          the base and the patched synthesis differ at ``irq``,
                                           ``irq_status_q[4]``, ``irq_enable_q[4]`` and ``hrdata[4]``
                                           alone (``make eco-compare``)
   patch logic                             written by hand over the registers' outputs
                                           (``eco/drop_irq_logic.sv``), 26 cells after synthesis
   new flops                               2 scan flops on ``irq_status_q[3]``'s leaf and
                                           ``scan_en`` buffer, in chain 7 behind it
   placement                               every start cell locked; 38 fill cells under the new
                                           cells removed, the gaps filled again
   routing                                 85 nets rerouted by the script (89 by sign-off's count),
                                           0 violations, no antenna fault
   start cells moved, removed, resized     0, 0, 0
   ======================================  ==========================================================

6.4 Delivered views
-------------------

The views are those that ``make handoff`` writes from the ECO's final
layout. The text views are committed under ``handoff/``, and the others are
named in ``handoff/MANIFEST``, which run V5 wrote. The LEF abstract and the
pin order equal release 1.1's, byte for byte. Both are listed with their
SHA-256 in the following table.

.. table:: Views of release 1.2

   ======================  ========================  ================================================================
   View                    File                      SHA-256
   ======================  ========================  ================================================================
   LEF abstract            ``indore_vfe.lef``        cd023b3625f97d9fd05d52ee7c37b19c99e0a17b2afdfb5e619fe274a175722e
   Liberty, SS             ``indore_vfe_SS.lib``     b1ad0803214bb6f0ef01a26a316bd9b07213d89a67b63f2fa88286b8360778f3
   Liberty, TT             ``indore_vfe_TT.lib``     1b0f621d97bf0f44bfd1d1331195a781d4342a141f77ae8382cdb812f1392a06
   Liberty, FF             ``indore_vfe_FF.lib``     8cd739f2135349c8733ff8a48f2ed549352e6e52181806606b2ddcc0026f8230
   constraints, func       ``indore_vfe_func.sdc``   3bebe62e3eaafaf11e143b9c330673246ccbba86a05115da8eb8c502dacaca5b
   constraints, shift      ``indore_vfe_shift.sdc``  a07dcce3b80cf7bd19d090834496ba83a211919f461f1c13837da59155615fec
   pin order               ``indore_vfe.pins``       0fc4012cee3b31e052a247a5a82fa9ecdb9e2da89005976ef298d4dbdb98270a
   routed netlist          ``indore_vfe.v``          4db74d47b9a3fe55060b8dc8ec5d20e7b5b2c5b909b35963eebf54ceb7a7ffd4
   GDS                     ``indore_vfe.gds``        7f6af87a42be3bab16de90810540ce07c1d84ddff5342bc1fd5123a6d45037b5
   parasitics, SS          ``indore_vfe.SS.spef``    33b73efe084e751fe99bab3c01c11e0c848a5807bb34d8bb02b41bb9a43ec667
   parasitics, TT          ``indore_vfe.TT.spef``    21818225a11d94a27432d62fadf2142b0cae9dd33ce12948f891489a7d77f0c1
   parasitics, FF          ``indore_vfe.FF.spef``    6c18b3e2a3476c9f17942a10116cfeeb5b0d2b76974df57dfff369059bd3dada
   ======================  ========================  ================================================================

The Liberty views and the constraints differ from 1.1's: the constraints
name other reference pins for the port budgets, and the Liberty tables of
the ``hclk`` interface moved by up to 50 ps (the ``hclk`` pin's constraint
arc 1,116.5 ps against 1,166.6 ps at SS), because the new paths into the
interrupt flops enter the timing model.

6.5 Figures against release 1.1
-------------------------------

The main figures of run F7 are given in the following table beside those of
release 1.1 (run F6). Record E1 gives slack by clock, mode and corner.

.. table:: Figures of release 1.2 against 1.1

   =============================================  ======================  ==========================  ==========================
   Target                                         Specification           Release 1.1, run F6         Release 1.2, run F7
   =============================================  ======================  ==========================  ==========================
   ``clk_core`` setup at SS, 5% OCV               938 ps                  +28.2 ps                    +28.2 ps
   hold at SS and FF                              0 ps                    +12.5 ps (FF)               +12.5 ps (FF)
   scan shift setup, SS                           10 ns                   +594.5 ps                   +509.1 ps
   ``clk_core`` insertion delay, SS               350 ps                  273.0 ps                    273.0 ps
   ``clk_core`` skew, SS                          80 ps                   20.6 ps                     20.6 ps
   start cells moved or removed                   0 (1.2 target)          (start)                     0
   cells added                                    patch and repairs       (start)                     28
   placed cells                                   about 44,000            40,372                      40,400
   cell area                                      (reported)              6,327.5 um2                 6,330.8 um2
   wire length                                    (reported)              302,809 um                  303,335 um
   power on the workload, TT                      (reported)              55.20 mW (estimate)         55.20 mW (estimate)
   leakage, TT                                    (reported)              0.820 mW                    0.820 mW
   tile of 4,096 points                           21,600 cycles           21,528 cycles               21,528 cycles
   datapath flop fanout                           24 sinks                23                          23
   SLVT share                                     25%                     7.3%                        7.3%
   static IR drop                                 3%                      2.14% (estimate)            2.14% (estimate)
   DRC, LVS                                       clean                   0, clean                    0, clean
   =============================================  ======================  ==========================  ==========================

The scan shift setup fell through a path that the change adds: the dropped
count crosses from ``clk_core`` into ``irq_status_q[4]`` under the 0.938 ns
bound of the crossings. Every ``clk_core`` slack is within 1 ps of 1.1's.

6.6 Open and not delivered
--------------------------

Nothing is open against the sign-off command's checks. Release 1.1's
weaknesses stand in 1.2, as its layout is frozen (README, and
``doc/design_review.rst`` section 7, finding Q1). Not delivered, as before:
memory timing beyond the typical view, memory layouts, memory test, test
patterns, and a timing model of shift mode.

6.7 Rebuilding release 1.1
--------------------------

Every ``make signoff``, ``make record`` and ``make release`` rebuilds
release 1.1's layout from its frozen scripts and signs it off with
``signoff/indore_vfe.toml`` before the ECO is applied; in run F7 its GDS
had release 1.1's SHA-256. Release 1.1 alone, with its own hand-off views
and manifest, is rebuilt by ``make release`` on a clean checkout of commit
14f5693.

7 Release 1.1
=============

7.1 Release
-----------

Release 1.1 of Indore-VFE is commit 14f5693. It was made by ``make
release`` on a clean checkout of that commit (run V2), which rebuilt every
stage from synthesis to GDS and the hand-off views, ran the sign-off command
with ``--release``, the project checks, the hand-off consistency check and
a second GDS merge, and wrote ``handoff/MANIFEST``. The run took 19.2
minutes on 8 threads. Its verdict is given in the following table, and
``runs/V2_release_excerpt.txt`` holds the report lines.

.. table:: Verdict of run V2

   ====================================  ===========================================
   Item                                  Result
   ====================================  ===========================================
   sign-off, release bars                SIGNOFF PASS, 31 checks passed; frozen,
                                         antenna and levels not applicable
   record                                20 of 20 figures within 2% of
                                         ``runs/signoff.csv`` (run F6)
   committed hand-off views              7 of 7 equal to the rebuilt ones
   planted faults                        10 of 10 caught
   project checks                        check-clock, check-fanout, check-slvt,
                                         check-utilization, check-floorplan,
                                         check-chains, check-handoff, gds-repeat,
                                         scan-shift, sim-bench, sim-c2,
                                         sim-reset-x: all passed
   open items                            none (no ``signoff/pending``)
   ====================================  ===========================================

7.2 Changes since release 1.0
-----------------------------

Release 1.1 recovers the hold buffers of release 1.0 at their causes, as the
post-release review asked (``doc/design_review.rst``, section 6). The RTL,
the outline, the pins, the power grid, the locked limits and the testbench
are those of release 1.0. The changes and their reasons are listed in the
following table.

.. table:: Changes of release 1.1

   ==================================  ==========================================  ==========================================
   Change                              Why                                         Record
   ==================================  ==========================================  ==========================================
   scan chains ordered by clock leaf   3,285 buffers sat on links between two      H1; ``doc/floorplan.rst`` section 7
   once the tree is built (stage       clock gates' branches; links on one leaf
   ``scan_order``)                     rarely fell short
   memory clocks scheduled 30 ps       512 buffers met the memories' 50 ps hold;   ``doc/floorplan.rst`` section 6.1
   before the register mean at SS      the write side had setup to give
   hold margin 5 ps, repairs aim at    the 20 ps margin had no derivation; the     H2, H4; ``doc/floorplan.rst`` section 8
   10 ps                               flow's optimism is at most 3.8 ps
   GDS without merge dates             the GDS hash changed with every merge       ``make gds-repeat`` in V2
   ``check-clock`` reads skew on the   the memory pins counted among the           ``doc/floorplan.rst`` section 6.2
   registers and the memory pins       registers
   against their schedule
   ``check-chains`` traces the new     the placement-time chain list no longer     planted fault ``chain_split``
   chains through the final DEF        holds after the tree
   paths record names groups by what   one path stood under two names              L5
   selects them
   ==================================  ==========================================  ==========================================

For the top, the LEF and the pin order are unchanged (same SHA-256 as 1.0),
and so are the port budgets. The Liberty views carry the new clock tree
(clock tree path 249.7 ps at SS against 238.9 ps, minimum period 919.0 ps
against 913.5 ps), and the hand-off constraints name other reference pins.
The scan chains keep their count, ports, clocks and lengths, in another
order and with other polarities at ``scan_out`` (integration notes,
section 8).

7.3 Delivered views
-------------------

The views are those that ``make handoff`` writes from the final layout. The
text views are committed under ``handoff/``, and the others are named in
``handoff/MANIFEST``, which run V2 wrote. Both are listed with their SHA-256
in the following table.

.. table:: Views of release 1.1

   ======================  ========================  ================================================================
   View                    File                      SHA-256
   ======================  ========================  ================================================================
   LEF abstract            ``indore_vfe.lef``        cd023b3625f97d9fd05d52ee7c37b19c99e0a17b2afdfb5e619fe274a175722e
   Liberty, SS             ``indore_vfe_SS.lib``     6891de873f637b574615dad0c2348f2b630cde00bfa88d6d2240fce63eff399c
   Liberty, TT             ``indore_vfe_TT.lib``     17dc3ff2e4cb557471b65f02348bd7ab03fcd56d5eada3bb5544569c2244fa76
   Liberty, FF             ``indore_vfe_FF.lib``     2262994548c831d66f914c1099001ccb03ac5d605820ad7aad79faeb16b4e6c8
   constraints, func       ``indore_vfe_func.sdc``   6a1c464364ab79886e8569cffd20a46a645b0fc8dbf4eff8cf92469a9debe99d
   constraints, shift      ``indore_vfe_shift.sdc``  e5f6520a199f43da24873055f071873c48710e1af205f438c9e306326fe074aa
   pin order               ``indore_vfe.pins``       0fc4012cee3b31e052a247a5a82fa9ecdb9e2da89005976ef298d4dbdb98270a
   routed netlist          ``indore_vfe.v``          401aae5a3d14b16141673e8c9829262238d866035b934a6a812fa32b32dd5a62
   GDS                     ``indore_vfe.gds``        20454d4d589e7cc9245caeb0725c1cb281ce409b53f07068ddb2a5fe7d32db71
   parasitics, SS          ``indore_vfe.SS.spef``    c27d131c68581aedb096b631f12b3dfa2e3ae40f57e24f084fa81a4975a7afcc
   parasitics, TT          ``indore_vfe.TT.spef``    1826bfd6e24e4f144b0d1800fc50cefab6ba75230b002c16013f687720bc3442
   parasitics, FF          ``indore_vfe.FF.spef``    bed55d2c7e2c7b87e67d4e3eae4847a83fbfa870280e9458779408a8bf46c9d5
   ======================  ========================  ================================================================

The GDS is written without the dates of its merge. In run V2 ``make
gds-repeat`` merged the layout a second time and got the same SHA-256, and
the GDS of run F6, built from another checkout, has it too.

7.4 Figures against release 1.0
-------------------------------

The main figures of run V2 are given in the following table beside those of
release 1.0 (run V1). Record H3 gives the whole comparison, with power,
leakage, idle power and every corner and mode.

.. table:: Figures of release 1.1 against 1.0

   =============================================  ======================  ==========================  ==========================
   Target                                         Specification           Release 1.0, run V1         Release 1.1, run V2
   =============================================  ======================  ==========================  ==========================
   ``clk_core`` setup at SS, 5% OCV               938 ps                  +31.2 ps                    +28.2 ps
   hold at SS and FF                              0 ps                    +20.6 ps (FF)               +12.5 ps (FF)
   scan shift setup, SS                           10 ns                   +602.1 ps                   +594.5 ps
   ``clk_core`` insertion delay, SS               350 ps                  261.7 ps                    273.0 ps
   ``clk_core`` skew, SS                          80 ps                   9.9 ps (with memories)      20.6 ps (registers)
   hold buffers                                   (1.1 target: 2,000)     4,101                       289
   placed cells                                   about 44,000            44,184                      40,372
   cell area                                      (reported)              6,624.8 um2                 6,327.5 um2
   power on the workload, TT                      (reported)              55.3 mW (estimate)          55.2 mW (estimate)
   leakage, TT                                    (reported)              0.830 mW                    0.820 mW
   tile of 4,096 points                           21,600 cycles           21,528 cycles               21,528 cycles
   pass 2 latency of every kept point             fixed, 18 cycles        14, spread 0                14, spread 0
   datapath flop fanout                           24 sinks                23                          23
   SLVT share                                     25%                     7.4%                        7.3%
   die area                                       24,004 um2              24,003.6 um2                24,003.6 um2
   static IR drop                                 3%                      2.14% (estimate)            2.14% (estimate)
   DRC, LVS                                       clean                   0, clean                    0, clean
   =============================================  ======================  ==========================  ==========================

The setup loss of 2.9 ps is within release 1.1's own target of at most 5 ps
of setup lost at SS; its cause is given in ``doc/design_review.rst``, section 6.

7.5 Open and not delivered
--------------------------

Nothing is open against the sign-off command's checks. The limits of the
figures and the known weaknesses are listed in the README. Not delivered,
as for release 1.0: memory timing beyond the typical view, memory layouts,
memory test, test patterns, and a timing model of shift mode.

7.6 Rebuilding release 1.0
--------------------------

Release 1.0 is commit 7fe3cfb. ``make release`` on a clean checkout of that
commit rebuilds it. Its flow still writes the merge dates into the GDS, so
a rebuilt GDS differs in SHA-256 from the manifest of run V1; the netlist
and the SPEF files were equal, byte for byte, in every rebuild of 1.0 (runs
F3 to V1).

8 Release 1.0
=============

8.1 Release
-----------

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

8.2 Delivered views
-------------------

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

8.3 Figures against the targets
-------------------------------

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

8.4 Open and not delivered
--------------------------

Nothing is open against the sign-off command's checks. The limits of the
figures and the known weaknesses are listed in the README, and the verification
record gives the surviving mutants with their reasons. Not delivered, as the
integration notes say in section 11: memory timing beyond the typical view,
memory layouts (the memories are empty cells in the GDS), memory test, test
patterns, and a timing model of shift mode.
