.. ===========================================================================
.. runs.rst: table of layout and sign-off runs
.. ===========================================================================

===============
Indore-VFE runs
===============

1 Table of runs
===============

Runs S1 to S4 tried the floorplan, power grid and routing scripts before the
RTL existed, on a throwaway netlist of the six memories, the real ports and
filler logic. They decided grid and floorplan rules only, and none of their
figures stands for the design. Runs T1 to T6 used the RTL before the file list
was complete, and runs R1 to R7 the RTL as ``design.json`` lists it
(rtl/ of commit 9d7816d, unchanged since and frozen from R6 on). Runs F1 to
F5 and V1 are whole sign-off runs, whose setup and hold come from the sign-off
command's own extraction, and C1 is a synthesis run. Setup is at SS with 5% OCV and the
specified uncertainty, on extracted parasitics from T4 on. Hold is the worse
of SS and FF. The runs are listed in the following table.

.. table:: Runs

   ====  ============  ========  =======  =======  ===========  =====  ========  =========================================
   Run   Stage         WNS ps    TNS ns   Hold ps  Overflow     DRC    Area um2  Decided
   ====  ============  ========  =======  =======  ===========  =====  ========  =========================================
   S1    pdn           (failed)                                                  M8 straps only over the memories
   S2    detail_place  -45.8     -46.7    -8.8                         13,446    flow to placement runs in 25 s
   S3    cts           -206      -1,091   +1.6                                   ``scan_en`` timed on ``clk_core`` alone
   S4    detail_route                                           553              no M9 strap over a memory pin strip
   T1    detail_place  +15.7     0        -10.9                        12,341    first RTL placement meets 938 ps
   T2    final         ideal                                    0                figures on ideal wires, see T4
   T3    cts                                                                     memory clock pins stay on the tree
   T4    final         +2.6      0        +21.2    0            0      12,760    extraction had not reached the timer
   T5    final         -0.13     -0.13    +21.2    0            0      12,879    bank channel rows kept; 10 ps margin
   T6    final         +11.8     0        +20.7    0            0      12,860    repairs aim at a 10 ps margin
   R1    final         +17.5     0        +21.2    0            0      12,896    buffers at every switching port
   R2    final         +11.6     0        +21.2    0            0      12,925    stacks of four cut columns; chain trace
   R3    final         +23.1     0        +21.2    0            0      12,920    IR drop 2.93% too close to 3%
   R4    final                                                                   five cut columns break M5.W.3
   R5    final         +21.8     0        +21.2    0            0      12,880    M9 at 5.4 um pitch; IR drop 2.14%
   R6    final         +21.8     0        +21.2    0            0      12,903    frozen outline gives R5 exactly
   R7    final         +24.5     0        +21.2    0            0      12,915    clk_core trunk kept; spread 9.9 ps
   F1    sign-off      +31.7     0        +20.7                 0      12,880    R5 layout: structure, crossings fail
   F2    sign-off      +31.2     0        +20.6                 0      12,915    R7 layout: SIGNOFF PASS
   F3    sign-off      +31.2     0        +20.6    0            0      12,915    make signoff, clean checkout: PASS
   C1    synth                                                         11,494    four columns, the only count that meets
                                                                                 the tile length
   F4    sign-off      +31.2     0        +20.6    0            0      12,915    make record at the new limits: PASS,
                                                                                 faults 8 of 8
   F5    sign-off      +31.2     0        +20.6    0            0      12,915    make signoff against F4's record: PASS
   V1    release       +31.2     0        +20.6    0            0      12,915    make release: release 1.0
   B1    scan_order    -31.5              +10.2                                  a walk of the whole tree joins far flops:
                                                                                 order leaf by leaf
   B2    final         +18.3     0        +12.8                                  881 hold buffers; memory buffers from
                                                                                 the tap miss the schedule
   B3    final         +19.0     0        +12.8    0            0      12,618    289 hold buffers: the layout of 1.1
   B4    cts                                                                     memory buffers beside the driver miss
                                                                                 the schedule; kept beside the pin
   B5    sign-off      +28.2     0        +12.5                 0      12,618    B3's layout passes but for the record
   B6    cts                                                                     latest register 241.4 ps before the
                                                                                 memory schedule, 256.8 ps after it
   F6    sign-off      +28.2     0        +12.5    0            0      12,618    make record: release 1.1 figures
   V2    release       +28.2     0        +12.5    0            0      12,618    make release: release 1.1 (14f5693)
   E1a   sign-off      frozen                                                    fill is no start cell to ``frozen``
   E1b   sign-off      +28.2     0        +12.5    0            0      12,621    ECO layout passes; shift setup is
                                                                                 held by a new crossing
   E1c   sign-off                                                                patched bench passes on RTL and
                                                                                 netlists; 28 of 30 mutants
   E1d   sign-off                                                                ECO faults 4 of 4
   F7    sign-off      +28.2     0        +12.5    0            0      12,621    make record: release 1.2 figures
   V3    release                                                                 (failed) the comparison of the
                                                                                 syntheses left points undecided
   V4    release       +28.2     0        +12.5    0            0      12,621    make release passed on 6dc9a2c
   V5    release       +28.2     0        +12.5    0            0      12,621    make release: release 1.2
   N1    sign-off      -86.0                                                     1.2's layout at 833 ps: 582 endpoints
                                                                                 fail, in 32 classes
   N2a   final         +15.5     0        +12.5                                  synthesis at 833 ps starts placement
                                                                                 at 55.00%: no room for the RTL
   N2b   final         +19.5     0        +12.9                                  synthesis at 938 ps, 54.55%; memory
                                                                                 pins miss their schedule
   N3    final         +18.3     0        +12.7                                  memory pins scheduled in the tree:
                                                                                 skew 8.0 ps
   N4    final         +15.4     0        +12.8                                  2.0 RTL: no endpoint fails at 833 ps
   N4s   sign-off      +22.0     0        +12.6                 0      12,896    N4's layout passes both grades but for
                                                                                 the record and the views
   F8    sign-off      +22.0     0        +12.6    0            0      12,896    make record: release 2.0 figures
   V6    release       +22.0     0        +12.6    0            0      12,896    make release: release 2.0 (7435d6b)
   N7    final         +10.5     0        +12.5                                  tree-walk scan order on 2.0's tree:
                                                                                 462 scan-link hold buffers fall to 52
   N8    spares                                                                  69 spare groups, 86.5 um2, farthest
                                                                                 site 17.89 um from a group
   N9a   final         +17.9     0        +12.7                                  memory branch on 2.0's placement:
                                                                                 insertion 290.7 ps, skew 6.3 ps
   N9b   final         +13.1     0        +12.4                                  with the spares: skew 12.9 ps over
                                                                                 the 12 ps target
   N9c   final         +14.1     0        +12.4                                  clock gates at their registers'
                                                                                 centre: skew 10.9 ps; 274 hold buffers
   N9d   final         +10.5     0        +12.5                                  delay cells for hold: 233 buffers,
                                                                                 every class on target
   F9    sign-off      +19.3     0        +11.9    0            0      12,770    make record: release 2.1 figures
   V7    release       +19.3     0        +11.9    0            0      12,770    make release: release 2.1 (58d262a)
   E2a   sign-off      +19.3     0        +11.9                                  slack of 2.1 per clock at both grades:
                                                                                 the ECO's ``clk_core`` reference
   E2b   sign-off      +124.3    0        +11.9    0            0      12,770    ECO layout passes frozen, goals and
                                                                                 DRC; the bench still unpatched
   E2c   drc                                                    0                seeds 2 to 5: 2 and 3 draw the changed
                                                                                 windows that seed 0 misses
   F10   sign-off      +19.3     0        +11.9    0            0      12,770    make record: release 2.2 figures
   V8    release       +19.3     0        +11.9    0            0      12,770    make release: release 2.2 (d26637a)
   E2d   sign-off      +19.3     0        +11.9    0            0      12,770    make signoff-base: release 2.1 alone
                                                                                 after the hand-off move
   A1    global_route  +13.5     0                 0                             tall outline: memories stacked below
                                                                                 bank 0, mouths 10.17 um free
   A2    final         +12.0     0        +12.6    0            0      12,937    first tall layout: scoped repair
                                                                                 resized 1,300 cells, SLVT 8.2%
   A3    sign-off      +102.2    0        +12.3    0            0      12,937    A2's layout: SIGNOFF FAIL on the clock
                                                                                 fault and the record; at 833 ps on the
                                                                                 record alone
   A4a   final                                                                   skew limit 10 ps: A2's tree, skew 12.8 ps
   A4b   final                                                                   skew limit 5 ps: A2's tree
   A4c   final         +10.6     0        +12.6    0            0      12,939    HB3 and HB4 only: 172 functional hold
                                                                                 buffers; skew 14.0 ps
   A4d   final         +13.9     0        +12.5    0            0      12,981    24 sinks a cluster: skew 15.8 ps
   A4e   final         +17.2     0        +12.2    0            0      13,025    20 um clusters: skew 10.3 ps; 134
                                                                                 memory-input buffers; tall 1.0 layout
   A4f   final         +17.2     0        +12.2    0            0      13,023    20 um with four hold cells: 224
                                                                                 functional buffers
   A4g   final         +10.9     0        +12.5    0            0      12,975    25 um clusters: skew 13.2 ps
   A4h   final         +11.7     0        +12.3    0            0      12,995    15 um clusters: skew 15.2 ps
   F11   sign-off      +20.8     0        +12.1    0            0      13,025    make record: tall 1.0 and release 2.2
                                                                                 figures, both layouts at both grades
   V9    release       +20.8     0        +12.1    0            0      13,025    make release: tall 1.0 (ea619fd), with
                                                                                 release 2.2 rebuilt equal to its manifest
   M1    final         +13.5     0                 38           0                four arrangements of the 256x64 halves
                                                                                 routed; halves 7.68 um apart chosen
   M2    final         +13.3     0        +12.7    0            0      12,828    memory derivative: every own target met,
                                                                                 skew 11.7 ps, 86 memory-input buffers
   M2a   final         +13.2     0        +12.5    0            0                mirrored halves, clock ends by bank:
                                                                                 skew 17.9 ps, 146 memory-input buffers
   M2b   final         +11.9     0        +12.6    0            0                M2a with the builder's own clusters:
                                                                                 skew 17.1 ps, 207 memory-input buffers
   M2c   final         +13.2     0        +12.5    0            0                M2a with levels balanced: M2a's tree
   M2d   final         +11.9     0        +12.6    0            0                M2b with levels balanced: M2b's tree
   F12   sign-off      +21.7     0        +12.2    0            0      12,828    make record: mem64 1.0, tall 1.0 and
                                                                                 release 2.2 figures, three layouts at
                                                                                 both grades
   V10   release       +21.7     0        +12.2    0            0      12,828    make release of d5ab86d: SIGNOFF FAIL
                                                                                 at 1.066 GHz on mem64 alone, its faults
                                                                                 check out of disk; release not made
   V10b  sign-off      +114.7    0        +12.2    0            0      12,828    V10's mem64 1.066 GHz configuration
                                                                                 alone in its tree: SIGNOFF PASS, faults
                                                                                 19 of 19
   V11   release       +21.7     0        +12.2    0            0      12,828    make release of 580d83a: mem64 1.0,
                                                                                 SIGNOFF PASS in all six configurations
   E3    sign-off      +124.3    0        +11.9    0            0      12,770    release 2.3's ECO, final form, at
                                                                                 1.066 GHz: 31 checks passed, faults 12
                                                                                 of 12, record rows not yet written
   E3b   final         +10.5     0        +12.5    0            0                first form, flop on clknet_leaf_45:
                                                                                 0.3 ps beyond its leaf, 1.8 ps after
                                                                                 its scan neighbours
   E3c   final         +10.5     0        +12.5    0            0                first form, flop on clknet_leaf_46:
                                                                                 hclk insertion +2.9 ps, band broken
   F13   sign-off      +19.3     0        +11.9    0            0      12,770    make record: release 2.3 with 2.2,
                                                                                 tall 1.0 and mem64 1.0, eight
                                                                                 configurations, SIGNOFF PASS in all
   E4    sign-off      +124.3    0        +11.9    0            0      12,770    release 2.3 with the write-in-reset
                                                                                 mend at 1.066 GHz: SIGNOFF PASS, 32
                                                                                 checks, faults 12 of 12
   E4a   sign-off      +86.6     0        +12.1    0            0      13,025    tall 1.1, the mend on tall 1.0's
                                                                                 layout, at 1.066 GHz: SIGNOFF PASS
   E4b   sign-off      +114.7    0        +12.2    0            0      12,828    mem64 1.1, the mend on mem64 1.0's
                                                                                 layout, at 1.066 GHz: SIGNOFF PASS
   E4c   final         +10.4     0        +12.5    0            0                tall laid out again from the mended
                                                                                 RTL: register skew 16.9 ps at SS,
                                                                                 own target missed; not kept
   E4d   final         +17.9     0        +12.2    0            0                mem64 laid out again from the mended
                                                                                 RTL: register skew 21.4 ps, two
                                                                                 memory pins out of band; not kept
   F14   sign-off      +19.3     0        +11.9    0            0      12,770    make record: 2.3, tall 1.1 and mem64
                                                                                 1.1 with the mend, and 2.2, eight
                                                                                 configurations, SIGNOFF PASS in all;
                                                                                 three project checks failed, passed
                                                                                 after their fix on the same build
   ====  ============  ========  =======  =======  ===========  =====  ========  =========================================

Overflow is counted against the router's real capacity and DRC is the
router's own count. Figures of R5 come from ``make final`` on commit 3ebf1c8,
those of R7 and F2 from commit 7e8fdf0, and those of F3 from ``make signoff``
on a clean checkout of commit f8b5716, which rebuilt every stage in 13.5
minutes on 8 threads and gave the same figures as F2. ``runs/signoff.csv``
held F3's main figures, as the sign-off command's ``--record`` wrote them.

C1 synthesized the frozen RTL at four and two columns
(``C1_column_count.rst``). F4 is ``make record`` on a clean checkout of commit
3f5b24f, with the limits that correct the planned size to 88,000 cells and
add the goals on the die area and on the spread of every kept point's pass 2
latency. It rebuilt every stage, ran the whole sign-off with its planted
faults and ``--record``, and the project checks, in 16.3 minutes on 8
threads. The layout came out equal to F3's, figure for figure, and
``runs/signoff.csv`` now holds F4's figures (``F4_signoff_excerpt.txt``).
F5 is ``make signoff`` on a clean checkout of commit 57a8845, which holds
F4's record. Every figure equalled the record, and the run took 14.9
minutes. V1 is ``make release`` on a clean checkout of commit 7fe3cfb, which
also writes the hand-off constraints with their reference pins spelled out:
the sign-off run with ``--release`` (SIGNOFF PASS, record 20 of 20, committed
views 7 of 7, planted faults 8 of 8), the project checks, the hand-off check
and the manifest, in 18.1 minutes (``V1_release_excerpt.txt``,
``doc/release.rst``).

Runs B1 to B6 were made in the work tree on the way from commit f0e7118 to
commit 4bbb94d, each from the clock-tree stage on; B3's flow is the one that
4bbb94d commits. B1 ordered the chains by a walk of the
whole clock tree: subtrees of one clock gate span the die, so a link could
join flops 108 um apart, the links came to 38.5 mm, and setup fell to
-31.5 ps at the scan-order stage; it was stopped there. B2 ordered the
chains leaf by leaf and hung the memory clock buffers on the nearest nets
above their leaves, which walked up to the tap: the memory pins came out
+3.9 to -26.0 ps from the register mean at the clock-tree stage, and the
moved chain ends left -134.9 ps at ``scan_out[5]`` until global route
repaired it. Its final layout had 881 hold buffers. B3 took the memory
buffers' source nets by their arrival (25 to 80 ps before the target) and
repaired setup for the chain ends before hold; its final layout, with 289
hold buffers, is release 1.1's. B4 stood the memory buffers beside their
source net's driver instead, so that the tree nets take short stubs: a
first trial of four passes was stopped as too slow at the clock-tree stage,
and with two passes the sum banks came out only +0.7 to -18.8 ps from the
mean, so the buffers stay beside the pin. B5 is the sign-off command run on
B3's layout before the record and the committed views were renewed: every
check passed but ``record`` and ``rebuilt``, which compare with 1.0's. B6
repeated B3's clock-tree stage in a scratch folder with one added line, an
arrival report right after the tree was built: the registers spread over
10.4 ps at SS (231.0 to 241.4 ps, estimated wires), against a latest
register at 256.8 ps once the memory buffers had joined the tree's nets.

F6 is ``make record`` on a clean checkout of commit 4f2de9a: SIGNOFF PASS
with 30 checks passed (faults 10 of 10), every project check passed, in
22.8 minutes on 8 threads; its final DEF and GDS have the same SHA-256 as
B3's (``F6_signoff_excerpt.txt``). V2 is ``make release`` on a clean
checkout of commit 14f5693: SIGNOFF PASS with 31 checks passed, record 20
of 20 against F6, every project check, the hand-off check and the second
GDS merge passed, in 19.2 minutes (``V2_release_excerpt.txt``,
``doc/release.rst``).
Records H1 (``H1_hold_diagnosis.rst``, ``make hold-diagnosis`` on the
clock-tree stage of B3's flow), H2 (``H2_hold_margin.rst``, the steps of
``make hold-correlation`` on 1.0's final layout against run F4's timing
tables) and H3 (``H3_recovery.rst``, F6 against F4 with the idle-power runs
and hold buffer tables of both layouts) cover the hold recovery, and H4
(``H4_hold_margin_1.1.rst``, ``make hold-correlation`` on B3's final
layout against F6) repeats H2 on the layout of 1.1.

Runs E1a to E1d were made in the work tree on the way to commit d0e828f,
on the ECO's layout of release 1.2 (``E1_drop_irq_eco.rst``), each with
``--only``. E1a ran ``frozen`` with the 38 fill cells under the new cells
excepted besides the two flops: it failed, as the placement kind does not
count fill, and only the flops stayed excepted. E1b ran the logic, timing,
layout and deck checks with the goals: frozen, equiv, rtl, slack, drc and
lvs passed; power and IR drop failed on the bench of release 1.1, the
committed views were still 1.1's, and the goals that held shift-mode setup
to F6 failed on the new crossing path into ``irq_status_q[4]`` (+509.1 ps
at SS). E1c ran the function checks, power and IR drop with the patched
bench, and all passed (mutants 28 of 30 and 17 of 20). E1d ran the four
planted faults of the ECO configuration, and all were caught.

F7 is ``make record`` on a clean checkout of commit d0e828f. It rebuilt
release 1.1's layout from its scripts and gave SIGNOFF PASS with its
configuration (29 checks passed, faults 9 of 9), applied the ECO and gave
SIGNOFF PASS for release 1.2 (31 checks passed, faults 4 of 4, goals 28 of
28), and every project check passed on the ECO layout, in 32.5 minutes on
8 threads (``F7_signoff_excerpt.txt``). The rebuilt GDS of release 1.1 has
F6's SHA-256. ``runs/signoff.csv`` now holds F7's figures of both
configurations.

V3 is ``make release`` on a clean checkout of commit 2726ae1. Release 1.1's
sign-off passed (30 checks), and the run stopped at ``make eco-compare``:
the equivalence checker found the four changed points but ended with 166
points undecided and its list marked as cut short, which the reader of its
report refuses. Runs of the same comparison in the work tree ended with
every point decided on 8 threads and with 1,049 undecided on one thread,
so the checker can stop once it has found differences. The comparison now
cuts both netlists at the points found and proves them equal there (exit 0),
so that no undecided point can hide a difference; with ``hrdata[4]`` left
uncut that second comparison failed, as it must. V4 is ``make release`` on a
clean checkout of commit 6dc9a2c: SIGNOFF PASS for release 1.1 (30 checks,
record 20 of 20) and for release 1.2 (32 checks, record 20 of 20 against
F7, faults 4 of 4), every project check and the hand-off check passed, and
the manifest was written, in 32.8 minutes (``V4_release_excerpt.txt``).
The planted fault of the reset check on the ECO netlist was added after it,
so V5 repeats the release on commit 2afdb58: SIGNOFF PASS for release 1.1
(30 checks) and release 1.2 (32 checks, record 20 of 20, faults 5 of 5),
every project check and the hand-off check passed, and the views came out
with V4's SHA-256, in 35.3 minutes (``V5_release_excerpt.txt``,
``doc/release.rst``).

Runs N1 to N4 prepared release 2.0 at the 1.2 GHz grade; from N2 on,
setup is at 833 ps. N1 (``N1_endpoints_833.rst``, ``make endpoint-count``) timed
release 1.2's final database, built at its commit 2afdb58 (its GDS has V5's
SHA-256), with the 833 ps constraints and counted the failing endpoints by
class. N2a, N2b, N3 and N4 (``N2_flow_833.rst``) ran the whole flow in the
work tree between commits 29194b9 and 40c2c73 and were judged on the flow's
own final timing: N2a and N2b compared synthesis at 833 and 938 ps, N3
scheduled the memory clock pins inside the tree build, and N4 put in the
RTL of release 2.0. N4s is the sign-off command run in both configurations
on N4's layout at commit 40c2c73, before the record and the committed views
were renewed: every check passed in both, but ``record`` (no row for the
1.2 GHz configuration yet, and the 1.066 GHz rows of release 1.2) and
``rebuilt`` (the views of release 1.2). The table gives its 1.2 GHz setup;
at 1.066 GHz its setup slack is +112.2 ps.

F8 is ``make record`` on a clean checkout of commit 1342837. It rebuilt
every stage from synthesis and gave SIGNOFF PASS in both configurations,
and every project check passed (``F8_signoff_excerpt.txt``). Its figures
equal N4s's, and ``runs/signoff.csv`` now holds F8's figures of both
configurations. The table gives its 1.2 GHz setup; at 1.066 GHz its setup
slack is +112.2 ps. Record N5 (``N5_paths_833.rst``, ``make paths``) reads
F8's layout at 833 ps, and record N6 (``N6_release_2.0.rst``) sets release
1.2 beside release 2.0 at both grades.

V6 is ``make release`` on a clean checkout of commit 7435d6b: SIGNOFF PASS
at 1.066 GHz (31 checks, record 20 of 20 against F8, committed views 7 of
7, faults 11 of 11) and at 1.2 GHz (30 checks, record 20 of 20, committed
views 2 of 2), every project check and the hand-off check passed, and the
views came out with F8's SHA-256, in 28.6 minutes
(``V6_release_excerpt.txt``, ``doc/release.rst``). A first start of the
same run on commit 568997d was stopped by hand during sign-off, to name both
speed grades in the specification and the interface first.

Runs N7 to N9 prepared release 2.1, each judged on the flow's own final
timing at 833 ps. N7 (``N7_scan_hold.rst``) reran the scan-order stage and
the stages after it with the tree-walk order on a copy of V6's build, and
broke release 2.0's memory-input hold buffers down by endpoint and cause
(``make memory-hold``). N8 (``N8_spare_cells.rst``) is the ``spares``
stage, whose three earlier trials failed on the reading of the free rows.
N9a to N9d (``N9_memory_clock_branch.rst``) built the memory clock branch,
first on release 2.0's placement, then with the spare groups (register
skew 12.9 ps), with the clock gates moved to their registers' centre, and
with delay cells freed for hold repair, whose layout is release 2.1's. A
trial of sign-off's planted faults on the layout of N9b also found a scan
chain ending on a shadow register, which the scan order now avoids.

F9 is ``make record`` on a clean checkout of commit 5643829. It rebuilt
every stage from synthesis and gave SIGNOFF PASS in both configurations
(30 checks at 1.066 GHz with faults 13 of 13, 29 at 1.2 GHz), and every
project check passed, the spare check among them
(``F9_signoff_excerpt.txt``). ``runs/signoff.csv`` now holds F9's figures
of both configurations. The table gives its 1.2 GHz setup; at 1.066 GHz its
setup slack is +124.3 ps. Record N10 (``N10_release_2.1.rst``) sets release
2.0 beside release 2.1 at both grades.

V7 is ``make release`` on a clean checkout of commit 58d262a: SIGNOFF PASS
at 1.066 GHz (31 checks, record 20 of 20 against F9, committed views 7 of
7, faults 13 of 13) and at 1.2 GHz (30 checks, record 20 of 20, committed
views 2 of 2), every project check and the hand-off check passed, and the
views came out with F9's SHA-256, in 30.6 minutes
(``V7_release_excerpt.txt``, ``doc/release.rst``).

Runs E2a to E2c and F10 belong to release 2.2, the RELEASE register as a
metal-only ECO on release 2.1's layout (record E2,
``E2_release_register_eco.rst``). E2a is sign-off's slack check at both
grades on release 2.1's layout, whose per-clock figures are the reference
of the ECO's 3 ps band (``clock_slack_2.1.tsv``). E2b is a whole sign-off
of the first ECO layout at 1.066 GHz in the work tree, before the bench
was patched: every layout check passed, ``[frozen]`` and the goals among
them, the bench, coverage, mutants and gate runs failed on the unpatched
bench, and 5 of 6 planted faults were caught. E2c ran sign-off's DRC with
seeds 2 to 5 on that layout to find the seeds that draw the changed
windows. F10 is ``make record`` on a clean checkout of commit 43c2675. It
rebuilt release 2.1's layout, equal to its manifest, wrote the ECO and gave
SIGNOFF PASS in both ECO configurations (31 checks at 1.066 GHz with faults
6 of 6, 30 at 1.2 GHz), and the project checks passed
(``F10_signoff_excerpt.txt``). ``runs/signoff.csv`` now also holds F10's
figures of both ECO configurations; the table gives its 1.2 GHz setup.

V8 is ``make release`` on a clean checkout of commit d26637a: SIGNOFF PASS
at 1.066 GHz (32 checks, record 20 of 20 against F10, committed views 7 of
7, faults 6 of 6) and at 1.2 GHz (31 checks, record 20 of 20, committed
views 2 of 2), the DRC with seeds 2 and 3 clean, every project check
passed, and the views came out with F10's SHA-256, in 44.1 minutes
(``V8_release_excerpt.txt``, ``doc/release.rst``). E2d is ``make
signoff-base`` in the same checkout after V8: release 2.1's layout signed
off alone with its own configurations and the committed views of
``handoff/2.1/`` gave SIGNOFF PASS at 1.066 GHz (31 checks, record 20 of 20
against F9, views 7 of 7, faults 13 of 13) and at 1.2 GHz (30 checks), and
every check of the base passed, in 33.1 minutes.

Runs A1 to A4 belong to the tall derivative, tall 1.0, which lays release
2.2's function out again in a column outline of 127.440 x 188.190 um
(``make LAYOUT=tall``, ``doc/floorplan.rst`` section 10). A1
(``A1_tall_arrangements.rst``) built two arrangements of the memories
through global routing and chose the stack arrangement. The table gives
its 1.2 GHz setup at global routing, and its overflow is counted against
the real capacity, with 9 edges over the router's adjusted capacity. A2
(``A2_tall_layout.rst``) is the flow of commit 59ed9f6 to the final layout
in ``build/tall``, judged on the flow's own final timing at 833 ps. A
first attempt stopped in detailed routing on memory pins off the M4
tracks, and a second failed the fanout check on a scan link. A3 is the
sign-off command on A2's layout. With ``signoff/indore_vfe_tall.toml``
every layout, timing and function check passed, but the planted
clock-sink fault could not run because ``check-clock`` fails on the tree's
own skew target (12.8 against 12 ps), and ``runs/signoff.csv`` has no row
for the tall configuration, so it ended with SIGNOFF FAIL (29 checks
passed). With ``signoff/indore_vfe_1200_tall.toml`` it failed on the
record alone (29 checks passed, setup +16.3 ps at SS). The table gives
its 1.066 GHz setup.

Trials A4a to A4h (``A2_tall_layout.rst`` section 10) rebuilt the tall
layout from the clock-tree stage on with trial settings, to meet the
tree's skew target and the functional hold buffer target that A2 missed.
Each is judged on the flow's own final timing at 833 ps, on
``check_clock.tcl`` and on the hold buffers by class. A4e meets both
targets and misses the memory-input target (134 buffers against 96), which
stays open. Its settings are those of commit 38f4f10, from which
``make LAYOUT=tall`` builds its layout byte for byte as the final layout
of tall 1.0. The settings files of these trials, and of the trial layouts
of A1, M1 and M2, stand in ``flow/trials/``.

Runs M1 and M2 belong to the memory derivative, mem64 1.0, which builds
each sum bank of release 2.2's function from two 256x64 halves in the wide
outline (``make LAYOUT=mem64``, ``doc/floorplan.rst`` section 11). M1
(``M1_mem64_arrangements.rst``) built four arrangements of the halves
through detailed routing; the table gives the chosen one's 1.2 GHz setup
and overflow at global routing. M2 (``M2_mem64_layout.rst``) is the final
layout of ``make LAYOUT=mem64`` at commit 50cd55c, judged on the flow's
own final timing at 833 ps, and M2a to M2d are clock trials on the
mirrored arrangement of M1. V10, ``make release`` on a clean checkout of
d5ab86d (103.5 minutes, ``V10_release_excerpt.txt``), gave SIGNOFF PASS in
five configurations with the release bars and every project check on the
three layouts passed, but the derivative's 1.066 GHz run failed its faults
check: 15 of its 19 planted faults could not copy the project, because the
machine's disk was full ("No space left on device"), so no manifest was
written and mem64 1.0 is not released. V10b ran that configuration again
alone in V10's work tree with the release bars once the disk was freed:
SIGNOFF PASS, 31 checks, faults 19 of 19 and record 20 of 20. V11,
``make release`` on a clean checkout of 580d83a (103.5 minutes,
``V11_release_excerpt.txt``), gave SIGNOFF PASS in all six configurations
with the release bars (mem64 at 1.066 GHz: 31 checks, record 20 of 20,
faults 19 of 19), every rebuilt view of 2.1, 2.2 and tall 1.0 equal to its
manifest and every project check on the three layouts passed, and wrote
``handoff/mem64-1.0/MANIFEST``, whose views equal F12's. It is the release
run of mem64 1.0 (``doc/release.rst`` section 1.3).

Runs E3 to E3c are release 2.3's ECO on release 2.2's layout (record
``E3_irq_test_eco.rst``), built in the work tree at commit 360566b. E3 is
the 1.066 GHz configuration of the final form run alone; its one failed
check was the record, whose rows ``make record`` writes. E3b and E3c are
the first form of the gate patch with the flop on two other ``hclk``
leaves, judged by ``make irq-test-hclk-band``; their figures are the flow's
own final timing at 833 ps. F13, ``make record`` on a clean checkout of
97a5e12 (165 minutes, ``F13_signoff_excerpt.txt``), gave SIGNOFF PASS in
all eight configurations, release 2.3's two among them, every rebuilt view
of 2.1, 2.2, tall 1.0 and mem64 1.0 equal to its manifest and every project
check on the four layouts passed, and wrote the record rows of release
2.3; its 2.3 layout equals E3's byte for byte.
Runs E4 to E4d are the write-in-reset mend (record
``E4_write_reset_mend.rst``). E4, E4a and E4b are the 1.066 GHz
configurations of release 2.3, tall 1.1 and mem64 1.1 run alone in the work
tree at commit 817961d. E4c and E4d are the first attempt, new layouts of
the derivatives from the mended RTL, whose figures are the flow's own final
timing at 833 ps. F14, ``make record`` on a clean checkout of e93850e
(213 minutes with CI and DRC seed runs beside it,
``F14_signoff_excerpt.txt``), gave SIGNOFF PASS in all eight
configurations, every rebuilt view of 2.1, 2.2, tall 1.0 and mem64 1.0
equal to its manifest, and wrote the record rows of the three mended
layouts. Three project checks failed: ``irq-test-clock-band`` on release
2.3's register skew at FF, 0.1 ps over 2.2's and not yet listed open, and
``tall-mend-drc-windows`` and ``mem64-mend-drc-windows``, whose changed
windows seed 0 did not draw. Commit 4b6f16c lists the skew open and adds
the DRC seeds; those seeds were run on F14's build, and the three checks
then passed on it. Its layouts equal the work tree's of E4 to E4b byte for
byte.

Records L2 and L5 read the final layout of F3 and F4 without changing it:
clock gating and idle power (``L2_clock_gating.rst``), and the worst path of
each group with the hold buffers by class (``L5_paths.rst``).

2 RTL freeze
============

The RTL is frozen at commit 9d7816d. From R6 on, the outline is fixed at a
core of 184.032 x 123.120 um (22,658.0 um2) and a die of 188.352 x 127.440 um
(24,003.6 um2), derived from the frozen netlist at 54% starting utilization
as a 3:2 rectangle.
