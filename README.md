<!-- ======================================================================= -->
<!-- README.md: Indore-VFE block overview and status                          -->
<!-- ======================================================================= -->

# Indore-VFE

Indore-VFE is the attention-pooled voxel feature encoder of a lidar perception
SoC. It takes a tile of up to 256 voxels in three passes: pass 1 finds each
voxel's largest attention logit, pass 2 accumulates the points' features
weighted by exp(logit - maximum), and pass 3 sends each voxel's normalized
16-channel INT8 vector. It is one flat ASAP7 hard macro with about 42,400
placed cells and six SRAM macros, a 64-bit point stream in, a 128-bit
feature stream out and an AHB-Lite register file with its interrupt.

<img src="doc/layout.png" alt="Final layout of indore_vfe" width="320">

The picture is release 2.1's final layout (run F9), which release 2.2 keeps
except for its new metal, with the memories along the north edge.

Three layouts are signed off at 1.066 GHz (938 ps) and 1.2 GHz (833 ps) of
`clk_core`, so one macro also serves SoCs whose LPDDR5X-9600 PHY runs at
1.2 GHz. Release 2.2 is the wide macro of 188.352 x 127.440 um, release
2.1's layout with a read-only `RELEASE` register (offset 0x020, reads
0x0000_0202) on 17 spare gates. It changes only the masks of M1 to M4 and
V1 to V3 and keeps release 1.2's pins and abstract. Release 2.3, the wide
macro's next release, writes the interrupt test register `IRQ_TEST`
(offset 0x024, whose bit 0 asserts `irq`) into release 2.2's layout on 13
spare gates and the first spare flop, in the same masks; `RELEASE` reads
0x0000_0203. Tall 1.0 is the same
function in a column of 127.440 x 188.190 um for a slot at most 128 um
wide. Mem64 1.0 keeps the wide outline and pins and builds each sum bank
from two `fakeram_256x64` halves, for SoCs whose memory library stops at
64-bit single-port macros. The three abstracts carry the cell name
`indore_vfe` and must never share a library.

Every layout up to release 2.2, tall 1.0 and mem64 1.0 loads a
configuration word from a write whose data phase ends with `hresetn` low,
against the specification. Release 2.3 mends it with one more spare gate,
and tall 1.1 and mem64 1.1 are tall 1.0 and mem64 1.0 with the same mend as
a metal-only change of one spare NOR2 each (record
[E4](runs/E4_write_reset_mend.rst)). Release 2.3, tall 1.1 and mem64 1.1
are not yet released.

## Targets and results

The following table gives each layout's targets against its figures. A column
names its run (`make record` on a clean checkout) and commit, and a figure
from another run names its own. Where the grades differ, a cell gives both.
Tall 1.0 keeps release 2.2's targets but for the outline, and mem64 1.0 all of
them in the wide outline, and 2.3 release 2.2's. Run F11 rebuilt release 2.2's
views SHA-256 for SHA-256, with record rows equal to F10's, run F12 rebuilt
both other layouts equal to their manifests, runs F13 and F14 did the same for
all four beside release 2.3, and every figure that release 2.1 also has equals
run F9's unless noted. Tall 1.1 and mem64 1.1 are tall 1.0 and mem64 1.0 with
metal-only changes, and a tall or mem64 figure holds for both unless the cell
names 1.1. Records [E2](runs/E2_release_register_eco.rst),
[A2](runs/A2_tall_layout.rst), [M2](runs/M2_mem64_layout.rst),
[E3](runs/E3_irq_test_eco.rst) and [E4](runs/E4_write_reset_mend.rst) give
every figure.

| Target | Specification | Check | 2.2 (F10, 43c2675) | tall 1.0 (F11, 7b74322); 1.1 (F14, e93850e) | mem64 1.0 (F12, 04256a1); 1.1 (F14, e93850e) | 2.3 (F14, e93850e) |
|---|---|---|---|---|---|---|
| outline and die area | at most 24,004 um2, start of placement at most 55%; 3:2, or for tall at most 128 um wide with the long side north-south | goal `die_area_um2`, `make check-utilization`, `make check-lef` | 24,003.6 um2; outline equal to 2.0's and 1.2's; 54.86% at the start (2.0, F8: 54.50%) | 127.440 x 188.190 um, 23,982.9 um2, start 54.95% | 24,003.6 um2, the wide outline; 54.90% at the start | 24,003.6 um2, release 2.2's outline; LEF byte-equal to 2.2's |
| pins and pin order | release 1.2's names, order, directions and layers; for tall, clocks within 10 um of the southwest corner | `make check-lef`, `check-floorplan` | LEF equal to 2.0's and to 1.2's pins, order and layers | met; `clk_core` 0.64 um, `hclk` 2.22 um from the corner | LEF equal to release 1.2's pins, order and layers | LEF byte-equal to 2.2's |
| `clk_core` setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 938 ps, 833 ps | sign-off `slack` | +124.3 ps (1.066 GHz), +19.3 ps (1.2 GHz) | +86.6 ps (1.066 GHz), +20.8 ps (1.2 GHz) | +114.7 ps (1.066 GHz), +21.7 ps (1.2 GHz) | +124.3 ps (1.066 GHz), +19.3 ps (1.2 GHz) |
| hold at SS and FF, 8 ps uncertainty | 0 ps | sign-off `slack` | +11.9 ps (FF), +30.9 ps (SS) | +12.1 ps (FF), +29.0 ps (SS) | +12.2 ps (FF), +31.3 ps (SS) | +11.9 ps (FF), +30.9 ps (SS) |
| `hclk`, and scan shift at 100 MHz | 2.5 ns, 10 ns | sign-off `slack` | met; shift setup +413.2 ps (1.066 GHz), +308.2 ps (1.2 GHz, the crossings' 833 ps bound), hold +11.9 ps | met; shift setup +436.8 ps (1.066 GHz), +331.8 ps (1.2 GHz), hold +12.1 ps | met; shift setup +519.5 ps (1.066 GHz), +414.5 ps (1.2 GHz), hold +12.2 ps | met; shift setup +359.7 ps (1.066 GHz), +254.7 ps (1.2 GHz), hold +11.9 ps |
| port budgets: points, features (AHB 1.25 ns, irq 1.0 ns at both) | 420 and 375 ps; 373 and 333 ps | sign-off `sdc`, `clocks` | met | met | met | met |
| port registers from the mean clock arrival | 5% of the period or 30 ps | `make check-clock`, `make check-clock-1066` | within 6.2 ps | within 6.3 ps | within 6.6 ps | within 6.4 ps |
| `clk_core` insertion delay from the pin | at most 350 ps; own target 300 ps at SS | `make check-clock` | 277.1 ps (SS), 211.0 (TT), 173.5 (FF) | 290.8 ps (SS), 219.8 (TT), 179.7 (FF) | 275.9 ps (SS), 209.6 (TT), 172.7 (FF) | 277.1 ps (SS), 211.0 (TT), 173.5 (FF) |
| `clk_core` skew, registers | at most 80 ps; own target 12 ps at SS | `make check-clock` | 11.3 ps (SS), 11.8 (TT), 12.3 (FF) | 10.3 ps (SS), 10.6 (TT), 11.7 (FF) | 11.7 ps (SS), 9.9 (TT), 13.5 (FF) | 11.3 ps (SS), 11.8 (TT), 12.3 (FF; 2.2 rebuilt: 12.2) |
| memory clock pins before the register mean | 30 +-10 ps at SS; 0 to 40 ps at TT; at least 15 ps at FF | `make check-clock` | 31.8 to 34.2 ps (SS), 23.7 to 28.3 (TT), 19.2 to 25.0 (FF) | 31.1 to 35.8 ps (SS), 22.7 to 29.9 (TT), 17.8 to 26.7 (FF) | 30.5 to 35.7 ps (SS), 21.7 to 30.5 (TT), 16.9 to 27.7 (FF), at twelve pins | 31.8 to 34.2 ps (SS), 23.7 to 28.3 (TT), 19.2 to 25.0 (FF) |
| spare cells | a complete group within 20 um of every cell (release 2.1) | `make check-spares`, `make eco-check-spares` | 69 groups of 14 cells, farthest cell 18.06 um in 2.1 (F9); 2.2 uses 17 gates of 4 groups, and 1,829 placed cells (fill included) lie beyond 20 um of the 65 untouched groups (reported only) | 67 groups, farthest cell 17.63 um; 1.1 uses one NOR2 | 74 groups of 14 cells, farthest cell 16.50 um; 1.1 uses one NOR2 | uses 14 gates and one flop of 4 groups beside 2.2's (F13: 3,472 placed cells beyond 20 um of the 63 untouched groups, reported only) |
| `RELEASE` register | reads 0x0000_0202; writes ignored without a stall; ERROR for other sizes and misaligned | bench and `gatesim` of every configuration, `make eco-sim-bench` | `test=release` passes on the patched RTL, its synthesis and the routed netlist; fails on 2.1's RTL | `test=release` passes on the patched RTL, its synthesis and the routed netlist | `test=release` passes on the derivative's RTL, its synthesis and the routed netlist | reads 0x0000_0203; the checks of `test=release` run in `test=irq_test` and pass on the patched RTL, its synthesis and the routed netlist |
| `IRQ_TEST` register | bit 0 (FORCE) asserts `irq` whatever `IRQ_STATUS` and `IRQ_ENABLE` hold; the access rules of `IRQ_ENABLE`; reset 0 | bench and `gatesim` of both 2.3 configurations, `make irq-test-sim-bench`, `make irq-test-mutants` | not present (ERROR at 0x024) | not present | not present | `test=irq_test` passes on the patched RTL, its synthesis and the routed netlist at both periods; 43 hand-made mutants killed |
| configuration write whose data phase ends with `hresetn` low | no effect (specification section 2.3) | bench `test=resets` (`write_under_reset`) of every configuration, `make tall-mend-mutants`, `make irq-test-mutants` | loads the word (W1) | 1.0 loads the word (W1); 1.1: no effect, the check passes on the mended RTL, its synthesis and the routed netlist, and kills 3 mutants | 1.0 loads the word (W1); 1.1: no effect, the check passes on the mended RTL, its synthesis and the routed netlist | no effect; the check passes on the patched RTL, its synthesis and the routed netlist |
| metal-only change | no cell added, removed, moved or resized; only M1 to M4 and V1 to V3 change | sign-off `frozen`, `goals`; `make eco-check-masks` | 0, 0, 0, 0; masks M1 to M4 and V1 to V3; 42 nets rerouted, all the patch's | 1.1: 0, 0, 0, 0; masks M1 to M4 and V1 to V3; 5 nets rerouted, all the patch's | 1.1: 0, 0, 0, 0; masks M1 to M4 and V1 to V3; 5 nets rerouted, all the patch's | 0, 0, 0, 0; masks M1 to M4 and V1 to V3; 40 nets rerouted, all the patch's |
| `clk_core` against release 2.1 (own targets) | slack within 3 ps at every mode and corner; insertion, skew and memory pins within 1 ps | `make eco-slack-band`, `make eco-clock-band`, `make tall-mend-clock-band` | within 0.2 ps; clock figures equal | 1.1 against 1.0: clock figures within 1 ps | 1.1 against 1.0: clock figures within 1 ps | against 2.2: slack within 3 ps; 28 of 30 clock figures equal, two 0.1 ps off (missed, listed open) |
| `hclk` against release 2.2 (own targets) | insertion and register skew within 2 ps at every corner; the new flop within its leaf's spread | `make irq-test-hclk-band` | not applicable | not applicable | not applicable | insertion +1.2 ps (SS), +0.2 (TT), +0.0 (FF); skew within +0.3 ps; the flop 0.4 to 0.5 ps after its leaf's latest sink (missed, listed open) |
| patched read path (own target) | `hrdata[1]`, `hrdata[9]` (2.2), `hrdata[0]` and `irq`'s data path (2.3) setup at SS at least +50 ps | `make eco-read-path` | +287.7 ps, +259.5 ps (2.1, F9: +318.5, +262.8) | not applicable | not applicable | `hrdata[0]` +210.3 ps, `irq` +137.6 ps, FORCE +397.2 ps at both grades (F13, before the mend: +211.7, +280.5 and +547.7 ps at 1.066 GHz) |
| tile of 4,096 points at four columns | at most 21,600 cycles | bench, `test=workload` | 21,528 cycles | 21,528 cycles | 21,528 cycles | 21,528 cycles |
| pass 2 latency of every kept point, fixed | at most 18 cycles | bench, goal `pass2_latency_point_spread`; `make sim-c2` | 14 for every point (spread 0); 18 at COLUMNS = 2 | 14 for every point (spread 0) | 14 for every point (spread 0) | 14 for every point (spread 0) |
| core reset in the cycle after the last beat | ABORT at any clock ratio | `make sim-bench`, `make sim-bench-833`, bench of every configuration | `test=resets`, `test=sweep_core` pass | pass | pass | pass |
| datapath flop fanout after routing | at most 24 sinks | `make check-fanout` | 22 | 22 | 22 | 22 |
| SLVT share | at most 25% of cells; the derivatives' own target 10% | `make check-slvt` | 13.5% (2.0, F8: 9.3%) | 8.2% | 9.0% | 13.5% |
| layers | signals M1 to M7, power M8 and M9 | sign-off `routing` | met | met | met | met |
| static IR drop on VDD (estimate), macro powers 4.0 and 2.0 mW (4.5 and 2.25 mW at 1.2 GHz) | at most 3% | sign-off `ir` | 2.14% (1.066 GHz), 2.40% (1.2 GHz) | 2.13% (1.066 GHz), 2.39% (1.2 GHz) | 2.14% (1.066 GHz), 2.40% (1.2 GHz) | 2.14% (1.066 GHz), 2.40% (1.2 GHz) |
| power at TT (estimate) | none | sign-off `power` | 55.3 mW (1.066 GHz), 62.0 mW (1.2 GHz) | 56.0 mW (1.066 GHz), 62.8 mW (1.2 GHz) | 67.6 mW (1.066 GHz), 75.8 mW (1.2 GHz) | 55.3 mW (1.066 GHz), 62.0 mW (1.2 GHz) |
| size | about 44,000 placed cells (limit 88,000) | sign-off `placement`, `size` | 42,414 placed, 966 of them spare; 37,375 synthesized from the patched RTL (sign-off's `synth_cells`; 2.1, F9: 37,311) | 44,526 placed, 938 of them spare; 37,375 synthesized (1.1: 37,281 from the mended RTL) | 43,803 placed, 1,036 of them spare; 37,166 synthesized from the derivative's RTL (1.1: 37,305 from the mended RTL) | 42,414 placed, 966 of them spare; 37,762 synthesized from the patched RTL |
| hold buffers by class (own targets) | scan links at most 101, memory inputs 96, functional 200 | `make check-hold-buffers`, records [N7](runs/N7_scan_hold.rst), A2 and M2 | 40, 2 and 191; 233 in all (2.0, F8: 462, 96, 200) | 43, **134**, 151 (memory inputs missed, K4) | 54, 86 and 132 (all on target) | release 2.2's (no cell added) |
| clock gating | specification section 2.5 | probes of `make sim-bench`, `make sim-bench-833` | 92 gates; each gate checked every cycle | 92 gates, from the same RTL | 92 gates, from the same RTL | 92 gates, from the same RTL |
| DRC and LVS | clean | sign-off `drc`, `lvs`; `make eco-drc-windows` | 0 violations, LVS clean; every changed window drawn by seeds 0, 2 and 3 | 0 violations, LVS clean; 1.1: every changed window drawn by seeds 0 and 1 (`make tall-mend-drc-windows`) | 0 violations, LVS clean; 1.1: every changed window drawn by seeds 3 and 5 | 0 violations, LVS clean; every changed window drawn by seeds 8 and 9 (`make irq-test-drc-windows`) |
| full scan | every flop | `make scan-shift`, `make tall-scan-shift`, `make check-chains` | 8 chains, 7,564 flops, ordered by a walk of the clock tree, flushed; 69 spare flops apart | 8 chains, 7,564 flops, ordered by a walk of the tree; 67 spare flops apart | 8 chains, 7,564 flops, ordered by a walk of the tree; 74 spare flops apart | 8 chains, 7,565 flops; chain 6 has 939 and an inverted `scan_out`; 68 spare flops apart |

## Status

Only SIGNOFF PASS of the `signoff` command counts as signed off, and no
item is pending (no `signoff/pending` list). The releases are listed with
their runs in [doc/release.rst](doc/release.rst).

- Release 2.2 is commit d26637a, made by run V8 (`make release` on a clean
  checkout): SIGNOFF PASS at both grades with F10's layout and views.
- Tall 1.0 is commit ea619fd, made by run V9: SIGNOFF PASS in both tall and
  both 2.2 configurations with F11's layouts and views.
- Mem64 1.0 is commit 580d83a, made by run V11 (`make release` on a clean
  checkout): SIGNOFF PASS in all six configurations with the release bars,
  every rebuilt view of 2.1, 2.2 and tall 1.0 equal to its manifest, and
  every project check on the three layouts passed
  ([V11 excerpt](runs/V11_release_excerpt.txt)). Its figures are run F12's,
  with every own target of its layout met. An earlier release run, V10,
  failed one configuration when the build machine's disk filled.
- Release 2.3 (`IRQ_TEST` and the write-in-reset mend), tall 1.1 and mem64
  1.1 are signed off but not yet released: run F14 (`make record` on a clean
  checkout of e93850e) gave SIGNOFF PASS in all eight configurations and
  every rebuilt view of 2.1, 2.2, tall 1.0 and mem64 1.0 equal to its
  manifest ([F14 excerpt](runs/F14_signoff_excerpt.txt)). Three of its
  project checks failed (release 2.3's register skew at FF 0.1 ps off 2.2's,
  not yet listed open, and the DRC windows of the two mends, which seed 0
  did not draw); commit 4b6f16c lists the skew open and adds DRC seeds, and
  the three checks then passed on F14's build. A whole `make record` of
  4b6f16c or later, and `make release`, which writes the manifests of the
  three, are still to run. Release 2.3's earlier run F13 (97a5e12) was
  made before the mend.
- Release 2.1 (58d262a, run V7) is the base. Every `make signoff` rebuilds
  it against `handoff/2.1/MANIFEST`, and run E2d signed it off alone.
- The RTL of releases 2.0 to 2.2 is frozen at commit ad04298, and any later
  change must cite the report, finding or test that requires it.

The open items and limits are listed in the following table, with review
findings as in [doc/design_review.rst](doc/design_review.rst).

| Item | Layout | Figure | Cause |
|---|---|---|---|
| memory-input hold buffers (K4) | tall | 134 against the own target of 96, all but one at the sum banks' write data (F11) | the trials that met it left the register skew over 12 ps, so the skew target was kept (record A2 section 10) |
| timing views differ from the previous layout's | tall, mem64, 2.2, 2.3 | tall: AHB worst hold requirements up to +47.1 ps at SS against 2.2's (`hready`), every worst setup requirement and clock-to-output delay lower (D2); mem64: worst hold requirements up to +23.7 ps (`hwdata`) and `irq` clock-to-output +30.4 ps at SS (record M2); 2.2: `haddr[11:2]` setup requirement up to +163 ps at SS (worst AHB input 775.4 ps of the 1,250 ps budget), `hrdata` and `hreadyout` clock-to-output up to 22.7 ps | the new layout, and the word-8 decode on spare gates, so an SoC must time the views of the layout it uses; 2.3: `hwdata` setup requirement +65.8 ps and `haddr` +8.7 ps at SS against 2.2's, from the `irq` OR and the word-9 decode on spare gates ([integration](doc/integration.rst) section 1, appendix A) |
| sign-off's own `rtl` check | tall, mem64, 2.2 | 593 of 23,714 compare points of the tall layout (F11), 587 of the derivative's (F12) and 589 of the 2.2 ECO's left to 20,000 random cycles | the equivalence checker proves the routed netlists in full (`make tall-equiv`, `make mem64-equiv`, `make eco-equiv`) |
| register skew margin | mem64 | 11.7 ps at SS, 0.3 ps under the own target (F12) | why this arrangement met it and the others missed was not traced (record M1) |
| memory-input hold buffers | mem64 | 86 against 2 in release 2.2, under the own target of 96 | all on the sum write, whose nets are shorter at the halves (record M2 section 4.1) |
| arrangements | mem64 | the mirrored arrangement's own targets come from its clock trial M2a | record M1 |
| macro arrangements | tall | compared through global routing only; the north arrangement not routed in detail (run A1) | |
| SLVT share (K1) | wide | 13.5% in 2.1 (F9) and 2.2 (F10), 9.3% in 2.0 (F8); limit 25% | whole-block setup repair, which a metal-only release cannot change; tall's scoped repair (8.2%) is the path for the next wide base, and the wide settings keep `repair_scope all` so that release 2.1's layout is rebuilt byte for byte |
| register skew (K2) | wide | 11.3 ps at SS, 0.7 ps under its own target; 12.3 ps at FF (F10) | release 2.2 keeps release 2.1's tree |
| spare flop hook-up (K3) | 2.3 | tried by 2.3 (record E3); closes when 2.3 is released | the flop joins `clknet_leaf_44_hclk` under the `[frozen]` exception and chain 6 |
| configuration write whose data phase ends with `hresetn` low (W1) | 2.2, tall 1.0, mem64 1.0 and older | loads the word, against the specification | no `hresetn` term in the write strobe; mended in 2.3, tall 1.1 and mem64 1.1, which are not yet released ([integration](doc/integration.rst) section 9 gives the rule for software) |
| `RELEASE` of the mended derivatives (W3) | tall 1.1, mem64 1.1 | reads 0x0000_0202, as tall 1.0 and mem64 1.0 | the mend changes no constant, so software cannot tell whether it is present |
| `irq` setup through the mend | 2.3 | +137.6 ps at SS (F14) against +280.5 ps before the mend (own target +50 ps) | the `hresetn` term reaches the `irq` register's next value through the word decodes (record E4 section 4) |
| derivative layouts from the mended RTL | tall, mem64 | register skew 16.9 and 21.4 ps at SS against the own target of 12 ps (runs E4c, E4d) | not kept; the mend is a metal-only change instead (record E4 section 3) |
| new flop's clock against its leaf | 2.3 | 178.9 ps at SS against the other sinks' 178.0 to 178.5 ps, 0.4 to 0.5 ps late at every corner | the flop sits 5 to 7 um from the sinks of every leaf within reach; of three leaves tried, one broke the 2 ps `hclk` band (record E3 section 3) |
| `clk_core` figures against 2.2 | 2.3 | two of 30 (a memory clock pin and the register skew at FF) 0.1 ps off | no `clk_core` cell or wire changed; the extraction moves the capacitance of the changed layout's nets (records E3 and E4) |
| reach of spare groups once spares are used | 2.2 | 1,829 placed cells (fill included) beyond 20 um of an untouched group, the farthest 29.35 um (F10, record E2) | reported only |
| mutants of the `RELEASE` lines | 2.2, tall | sign-off's mutant draw changed none of them; 40 hand-made mutants (`tests/mutants/release_reg.tsv`) all killed in F11 by `make eco-mutants` | the list was written again from the patched RTL, since the first one-off script was not kept |
| DRC windows | 2.2 | 50 of the 247 windows checked in each DRC run | seeds 2 and 3, which draw the three changed windows that the sign-off runs miss, were found by trial |
| functional hold buffers | wide | 191 (F10) | mostly input-port hold, whose minimum input delay of 0 ps refers to the registers' mean arrival |
| minimum core reset of 16 cycles | all | the bench also passes with 12 and 9 cycles | rests on analysis, so no run bounds it |
| two writes in flight | all | the RTL needs no forwarding | the patterns A B A and A A A catch such a hazard only in mutants ([verification](doc/verification.rst) section 5) |
| surviving mutants of the base logic | all | 5, as in release 1.2; one sequencer branch unreachable within the specification | two are caught only by the clock-gate probes of the project's simulator runs, and three show only at COLUMNS = 2 or on outputs while their valid is low ([verification](doc/verification.rst) section 3) |
| memory views | all | typical timing view only (derated by 10%), no layout | power and IR drop rest on the specified macro powers and are estimates, scaled with the clock at 1.2 GHz |
| crossings in the timing views | all | their exceptions left out of the Liberty views | [integration](doc/integration.rst) section 5.3 |
| `clk_core` trunk width | all | 0.16 um wires on M6 and M7 | the next width that the kit allows there, because it has no double-width rule |

## Building

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
ImageMagick (`make doc-picture` only), Verilator, Python 3.11 and GNU make,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst). The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`. The main targets are listed in
the following table, and each record names the targets that gave its
figures.

| Command | Result |
|---|---|
| `make` | synthesis through global placement, with the placement checks (`ci-flow`) |
| `make final gds picture`, `make handoff` | clock tree, routing, fill, final DEF, GDS and picture; the hand-off views of both grades, then `check-handoff` |
| `make signoff` | release 2.1's layout rebuilt with the 2.2 and 2.3 ECOs written into it in turn, and tall 1.0 and mem64 1.0 built beside it with their mends, every rebuilt view of 2.1, 2.2, tall 1.0 and mem64 1.0 compared with its manifest, and 2.2, 2.3, tall 1.1 and mem64 1.1 signed off at both grades with the project's own checks |
| `make record`, `make release` | as `make signoff`, then rewrites `runs/signoff.csv`; with the release bars, then writes the manifests of 2.3, tall 1.1 and mem64 1.1 |
| `make signoff-tall`, `make signoff-mem64`, `make signoff-base` | a derivative alone, or release 2.1 alone |
| `make LAYOUT=tall ...`, `make LAYOUT=mem64 ...` | any target of the flow or its checks on a derivative, in `build/tall` or `build/mem64` with `flow/layout_tall.tcl` or `flow/layout_mem64.tcl` |
| `make LAYOUT=<name> ...` | a trial layout of records A1, A2, M1 and M2, in `build/<name>` with `flow/trials/layout_<name>.tcl` |
| `make early`, `make early-1200` | sign-off's early checks of the placed layout in each configuration (with `LAYOUT=tall`, the tall configurations) |
| `make eco-src eco-compare eco eco-gds eco-handoff eco-picture` | release 2.2's ECO steps, with its own checks `eco-check-*`, `eco-*-band`, `eco-read-path` and `eco-equiv` |
| `make irq-test-src irq-test-compare irq-test-base irq-test irq-test-gds irq-test-handoff` | release 2.3's ECO steps on release 2.2's layout, with its own checks `irq-test-check-*`, `irq-test-*-band`, `irq-test-paths`, `irq-test-equiv` and `irq-test-mutants` |
| `make tall-mend-views`, `make mem64-mend-views` | the write-in-reset mend on tall 1.0's or mem64 1.0's layout (`flow/mend.mk`), with its checks `tall-mend-checks`, `tall-mend-drc-windows` and `tall-mend-mutants` (and the same for mem64) |
| `bash .ci/run` | the checks of every landing |

Build products go to `build/`, and a stage is redone when the content of
its inputs changes. The flow closes at the grade of `flow/config.tcl`
(1.2 GHz), and `SPEED_GRADE=1066` times a script at the other grade.

## Documents

The function is specified in [doc/specification.rst](doc/specification.rst)
and the ports and registers in [doc/interface.rst](doc/interface.rst).
[doc/integration.rst](doc/integration.rst) gives the hand-off views and
rules for the SoC, [doc/floorplan.rst](doc/floorplan.rst) the floorplan,
clock tree and pictures of each layout, and [doc/release.rst](doc/release.rst)
every release with its runs, views and changes. Findings, verification and
runs are in [doc/design_review.rst](doc/design_review.rst),
[doc/verification.rst](doc/verification.rst) and [runs/runs.rst](runs/runs.rst).
