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

Release 2.2, tall 1.0 and mem64 1.0 are each signed off at 1.066 GHz
(938 ps) and 1.2 GHz (833 ps) of `clk_core`, so one macro also serves SoCs
whose LPDDR5X-9600 PHY runs at 1.2 GHz. Release 2.2 is the wide macro of 188.352 x 127.440 um: release
2.1's layout with a read-only `RELEASE` register (offset 0x020, reads
0x0000_0202) on 17 spare gates, changing only the masks of M1 to M4 and V1
to V3, and with release 1.2's pins and abstract. Tall 1.0 is the same
function in a column of 127.440 x 188.190 um for a slot at most 128 um wide.
The memory derivative mem64 1.0 keeps the wide outline and pins and builds
each sum bank from two `fakeram_256x64` halves, for SoCs whose memory
library stops at 64-bit single-port macros. The three abstracts carry the
cell name `indore_vfe` and must never share a library.

## Targets and results

The following table gives each layout's targets against its figures. A
column names its run (`make record` on a clean checkout) and commit, and a
figure from another run names its own. Run F11 rebuilt release 2.2's views
SHA-256 for SHA-256, with record rows equal to F10's, and every figure that
release 2.1 also has equals run F9's unless noted. Tall 1.0 keeps release
2.2's targets but for the outline, and mem64 1.0 all of them in the wide
outline. With `LAYOUT=tall` or `LAYOUT=mem64` each `make` check runs on the
derivative. Records [E2](runs/E2_release_register_eco.rst),
[A2](runs/A2_tall_layout.rst) and [M2](runs/M2_mem64_layout.rst) give every
figure, and run F12 rebuilt both other layouts equal to their manifests.

| Target | Specification | 2.2, 1.066 GHz (F10, 43c2675) | 2.2, 1.2 GHz (F10, 43c2675) | tall 1.0, 1.066 GHz (F11, 7b74322) | tall 1.0, 1.2 GHz (F11, 7b74322) | mem64 1.0, 1.066 GHz (F12, 04256a1) | mem64 1.0, 1.2 GHz (F12, 04256a1) | Check |
|---|---|---|---|---|---|---|---|---|
| outline and die area | at most 24,004 um2, start of placement at most 55%; 3:2, or for tall at most 128 um wide with the long side north-south | 24,003.6 um2; outline equal to 2.0's and 1.2's; 54.86% at the start (2.0, F8: 54.50%) | the same | 127.440 x 188.190 um, 23,982.9 um2, start 54.95% | the same | 24,003.6 um2, the wide outline; 54.90% at the start | the same | goal `die_area_um2`, `make check-utilization`, `make check-lef` |
| pins and pin order | release 1.2's names, order, directions and layers; for tall, clocks within 10 um of the southwest corner | LEF equal to 2.0's and to 1.2's pins, order and layers | the same | met; `clk_core` 0.64 um, `hclk` 2.22 um from the corner | the same | LEF equal to release 1.2's pins, order and layers | the same | `make check-lef`, `check-floorplan` |
| `clk_core` setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 938 ps, 833 ps | +124.3 ps slack | +19.3 ps slack | +86.6 ps slack | +20.8 ps slack | +114.7 ps slack | +21.7 ps slack | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | 0 ps | +11.9 ps (FF), +30.9 ps (SS) | the same | +12.1 ps (FF), +29.0 ps (SS) | the same | +12.2 ps (FF), +31.3 ps (SS) | the same | sign-off `slack` |
| `hclk`, and scan shift at 100 MHz | 2.5 ns, 10 ns | met; shift setup +413.2 ps, hold +11.9 ps | met; shift setup +308.2 ps (the crossings' 833 ps bound), hold +11.9 ps | met; shift setup +436.8 ps, hold +12.1 ps | met; shift setup +331.8 ps, hold +12.1 ps | met; shift setup +519.5 ps, hold +12.2 ps | met; shift setup +414.5 ps, hold +12.2 ps | sign-off `slack` |
| port budgets: points, features (AHB 1.25 ns, irq 1.0 ns at both) | 420 and 375 ps; 373 and 333 ps | met | met | met | met | met | met | sign-off `sdc`, `clocks` |
| port registers from the mean clock arrival | 5% of the period or 30 ps | within 6.2 ps | the same | within 6.3 ps | the same | within 6.6 ps | the same | `make check-clock`, `make check-clock-1066` |
| `clk_core` insertion delay from the pin | at most 350 ps; own target 300 ps at SS | 277.1 ps (SS), 211.0 (TT), 173.5 (FF) | the same | 290.8 ps (SS), 219.8 (TT), 179.7 (FF) | the same | 275.9 ps (SS), 209.6 (TT), 172.7 (FF) | the same | `make check-clock` |
| `clk_core` skew, registers | at most 80 ps; own target 12 ps at SS | 11.3 ps (SS), 11.8 (TT), 12.3 (FF) | the same | 10.3 ps (SS), 10.6 (TT), 11.7 (FF) | the same | 11.7 ps (SS), 9.9 (TT), 13.5 (FF) | the same | `make check-clock` |
| memory clock pins before the register mean | 30 +-10 ps at SS; 0 to 40 ps at TT; at least 15 ps at FF | 31.8 to 34.2 ps (SS), 23.7 to 28.3 (TT), 19.2 to 25.0 (FF) | the same | 31.1 to 35.8 ps (SS), 22.7 to 29.9 (TT), 17.8 to 26.7 (FF) | the same | 30.5 to 35.7 ps (SS), 21.7 to 30.5 (TT), 16.9 to 27.7 (FF), at twelve pins | the same | `make check-clock` |
| spare cells | a complete group within 20 um of every cell (release 2.1) | 69 groups of 14 cells, farthest cell 18.06 um in 2.1 (F9); 2.2 uses 17 gates of 4 groups, and 1,829 placed cells (fill included) lie beyond 20 um of the 65 untouched groups (reported only) | the same | 67 groups, farthest cell 17.63 um | the same | 74 groups of 14 cells, farthest cell 16.50 um | the same | `make check-spares`, `make eco-check-spares` |
| `RELEASE` register | reads 0x0000_0202; writes ignored without a stall; ERROR for other sizes and misaligned | `test=release` passes on the patched RTL, its synthesis and the routed netlist; fails on 2.1's RTL | the same | `test=release` passes on the patched RTL, its synthesis and the routed netlist | the same | `test=release` passes on the derivative's RTL, its synthesis and the routed netlist | the same | bench and `gatesim` of every configuration, `make eco-sim-bench` |
| metal-only change | no cell added, removed, moved or resized; only M1 to M4 and V1 to V3 change | 0, 0, 0, 0; masks M1 to M4 and V1 to V3; 42 nets rerouted, all the patch's | the same | not applicable | not applicable | not applicable | not applicable | sign-off `frozen`, `goals`; `make eco-check-masks` |
| `clk_core` against release 2.1 (own targets) | slack within 3 ps at every mode and corner; insertion, skew and memory pins within 1 ps | within 0.2 ps; clock figures equal | the same | not applicable | not applicable | not applicable | not applicable | `make eco-slack-band`, `make eco-clock-band` |
| patched read path (own target) | `hrdata[1]`, `hrdata[9]` setup at SS at least +50 ps | +287.7 ps, +259.5 ps (2.1, F9: +318.5, +262.8) | the same | not applicable | not applicable | not applicable | not applicable | `make eco-read-path` |
| tile of 4,096 points at four columns | at most 21,600 cycles | 21,528 cycles | 21,528 cycles | 21,528 cycles | 21,528 cycles | 21,528 cycles | 21,528 cycles | bench, `test=workload` |
| pass 2 latency of every kept point, fixed | at most 18 cycles | 14 for every point (spread 0); 18 at COLUMNS = 2 | the same | 14 for every point (spread 0) | the same | 14 for every point (spread 0) | the same | bench, goal `pass2_latency_point_spread`; `make sim-c2` |
| core reset in the cycle after the last beat | ABORT at any clock ratio | `test=resets`, `test=sweep_core` pass | pass | pass | pass | pass | pass | `make sim-bench`, `make sim-bench-833`, bench of every configuration |
| datapath flop fanout after routing | at most 24 sinks | 22 | the same | 22 | the same | 22 | the same | `make check-fanout` |
| SLVT share | at most 25% of cells; the derivatives' own target 10% | 13.5% (2.0, F8: 9.3%) | the same | 8.2% | the same | 9.0% | the same | `make check-slvt` |
| layers | signals M1 to M7, power M8 and M9 | met | met | met | met | met | met | sign-off `routing` |
| static IR drop, macro powers 4.0 and 2.0 mW (4.5 and 2.25 mW at 1.2 GHz) | at most 3% | 2.14% (VDD, estimate) | 2.40% (VDD, estimate) | 2.13% (VDD, estimate) | 2.39% (VDD, estimate) | 2.14% (VDD, estimate) | 2.40% (VDD, estimate) | sign-off `ir` |
| power at TT (estimate) | none | 55.3 mW | 62.0 mW | 56.0 mW | 62.8 mW | 67.6 mW | 75.8 mW | sign-off `power` |
| size | about 44,000 placed cells (limit 88,000) | 42,414 placed, 966 of them spare; 37,375 synthesized from the patched RTL (sign-off's `synth_cells`; 2.1, F9: 37,311) | the same | 44,526 placed, 938 of them spare; 37,375 synthesized | the same | 43,803 placed, 1,036 of them spare; 37,166 synthesized from the derivative's RTL | the same | sign-off `placement`, `size` |
| hold buffers by class (own targets) | scan links at most 101, memory inputs 96, functional 200 | 40, 2 and 191; 233 in all (2.0, F8: 462, 96, 200) | the same | 43, **134**, 151 (memory inputs missed, K4) | the same | 54, 86 and 132 (all on target) | the same | `make check-hold-buffers`, records [N7](runs/N7_scan_hold.rst), A2 and M2 |
| clock gating | specification section 2.5 | 92 gates; each gate checked every cycle | the same | 92 gates, from the same RTL | the same | 92 gates, from the same RTL | the same | probes of `make sim-bench`, `make sim-bench-833` |
| DRC and LVS | clean | 0 violations, LVS clean; every changed window drawn by seeds 0, 2 and 3 | the same | 0 violations, LVS clean | the same | 0 violations, LVS clean | the same | sign-off `drc`, `lvs`; `make eco-drc-windows` |
| full scan | every flop | 8 chains, 7,564 flops, ordered by a walk of the clock tree, flushed; 69 spare flops apart | the same | 8 chains, 7,564 flops, ordered by a walk of the tree; 67 spare flops apart | the same | 8 chains, 7,564 flops, ordered by a walk of the tree; 74 spare flops apart | the same | `make scan-shift`, `make tall-scan-shift`, `make check-chains` |

## Status

Only SIGNOFF PASS of the `signoff` command counts as signed off, and no
item is pending (no `signoff/pending` list).

- Release 2.2 is commit d26637a, made by run V8 (`make release` on a clean
  checkout): SIGNOFF PASS at both grades with F10's layout and views.
- Tall 1.0 is commit ea619fd, made by run V9: SIGNOFF PASS in both tall and
  both 2.2 configurations with F11's layouts and views.
- Release 2.1 (58d262a, run V7) is the base. Every `make signoff` rebuilds
  it against `handoff/2.1/MANIFEST`, and run E2d signed it off alone.
- The RTL of releases 2.0 to 2.2 is frozen at commit ad04298, and any later
  change must cite the report, finding or test that requires it.
- Mem64 1.0 is commit 580d83a, made by run V11 (`make release` on a clean
  checkout, 103.5 min): SIGNOFF PASS in both mem64, both tall and both 2.2
  configurations with the release bars, every rebuilt view of 2.1, 2.2 and
  tall 1.0 equal to its manifest, and every project check on the three
  layouts passed ([V11 excerpt](runs/V11_release_excerpt.txt)). Its figures
  are run F12's (`make record` on a clean checkout of 04256a1), with every
  own target of its layout met, and its views are listed in
  `handoff/mem64-1.0/MANIFEST` and [releases](doc/release.rst) section 1.
  An earlier release run, V10, failed one configuration when the build
  machine's disk filled ([V10 excerpt](runs/V10_release_excerpt.txt)).

The open items and limits are listed in the following table, with review
findings as in [doc/design_review.rst](doc/design_review.rst).

| Item | Layout | Figure | Cause |
|---|---|---|---|
| memory-input hold buffers (K4) | tall | 134 against the own target of 96, all but one at the sum banks' write data (F11) | trials A4c, A4g and A4h met it (26 to 62) only with the register skew over 12 ps, and A4f missed both, so the skew target was kept (record A2) |
| timing views differ from the previous layout's | tall, mem64, 2.2 | tall: AHB worst hold requirements up to +47.1 ps at SS against 2.2's (`hready`), every worst setup requirement and clock-to-output delay lower (D2); mem64: worst hold requirements up to +23.7 ps (`hwdata`) and `irq` clock-to-output +30.4 ps at SS (record M2); 2.2: `haddr[11:2]` setup requirement up to +163 ps at SS (worst AHB input 775.4 ps of the 1,250 ps budget), `hrdata` and `hreadyout` clock-to-output up to 22.7 ps | the new layout, and the word-8 decode on spare gates, so an SoC must time the views of the layout it uses ([integration](doc/integration.rst) section 1, appendix A) |
| sign-off's own `rtl` check | tall, mem64, 2.2 | 593 of 23,714 compare points of the tall layout (F11), 587 of the derivative's (F12) and 589 of the 2.2 ECO's left to 20,000 random cycles | the equivalence checker proves the routed netlists in full (`make tall-equiv`, `make mem64-equiv`, `make eco-equiv`) |
| register skew margin | mem64 | 11.7 ps at SS, 0.3 ps under the own target (F12) | the other arrangements routed with the same settings missed it by 5 to 9 ps, and why this one met it was not traced (record M1) |
| memory-input hold buffers | mem64 | 86 against 2 in release 2.2, under the own target of 96 | all on the sum write: the halves' write nets are shorter (2.2 ps of wire at the pin against 15.9) and the low halves' write registers launch 5.2 ps before the register mean; 60 added at the scan-order stage on estimated wires; why the tree puts those registers on earlier leaves was not traced (record M2 section 4.1) |
| arrangements | mem64 | the mirrored arrangement's own targets come from its clock trial M2a | record M1 |
| macro arrangements | tall | compared through global routing only; the north arrangement not routed in detail (run A1) | |
| SLVT share (K1) | wide | 13.5% in 2.1 (F9) and 2.2 (F10), 9.3% in 2.0 (F8); limit 25% | the setup repairs of the scan-order stage and of global routing size the whole block once any endpoint fails, and a metal-only release cannot change it; tall's scoped repair (8.2%) is the path for the next wide base, and the wide settings keep `repair_scope all` so that release 2.1's layout is rebuilt byte for byte |
| register skew (K2) | wide | 11.3 ps at SS, 0.7 ps under its own target; 12.3 ps at FF (F10) | release 2.2 keeps release 2.1's tree |
| spare flop hook-up (K3) | 2.2 | untried | 2.2 uses no flop; the hook-up joins its clock to a leaf under the `[frozen]` clock-tree exception |
| reach of spare groups once spares are used | 2.2 | 1,829 placed cells (fill included) beyond 20 um of an untouched group, the farthest 29.35 um (F10, record E2) | reported only |
| mutants of the `RELEASE` lines | 2.2, tall | sign-off's mutant draw changed none of them; 40 hand-made mutants (`tests/mutants/release_reg.tsv`) all killed in F11 by `make eco-mutants` | the list was written again from the patched RTL, since the first one-off script was not kept |
| DRC windows | 2.2 | 50 of the 247 windows checked in each DRC run | seeds 2 and 3, which draw the three changed windows that the sign-off runs miss, were found by trial |
| functional hold buffers | wide | 191 (F10) | mostly input-port hold, whose minimum input delay of 0 ps refers to the registers' mean arrival |
| minimum core reset of 16 cycles | all | the bench also passes with 12 and 9 cycles | rests on analysis, so no run bounds it |
| two writes in flight | all | the RTL needs no forwarding | the patterns A B A and A A A catch such a hazard only in mutants ([verification](doc/verification.rst) section 5) |
| surviving mutants of the base logic | all | 5, as in release 1.2; one sequencer branch unreachable within the specification | two are caught by the clock-gate probes of the project's simulator runs, which the sign-off bench cannot hold because its design check refuses a bind; three show only at COLUMNS = 2 or on outputs while their valid is low ([verification](doc/verification.rst) section 3) |
| memory views | all | typical timing view only (derated by 10%), no layout | power and IR drop rest on the specified macro powers and are estimates, scaled with the clock at 1.2 GHz |
| crossings in the timing views | all | their exceptions left out of the Liberty views | [integration](doc/integration.rst) section 5.3 |
| `clk_core` trunk width | all | 0.16 um wires on M6 and M7 | the next width that the kit allows there, because it has no double-width rule |

## Building

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
ImageMagick (`make doc-picture` only), Verilator, Python 3.11 and GNU make,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst). The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`. The main targets are listed in
the following table.

| Command | Result |
|---|---|
| `make` | synthesis through global placement, with the placement checks (`ci-flow`) |
| `make final gds picture`, `make handoff` | clock tree, routing, fill, final DEF, GDS and picture; GDS, LEF, Liberty, routed netlist, SPEF and the SDC of both grades, then `check-handoff` |
| `make signoff` | release 2.1's layout rebuilt with the 2.2 ECO written into it, and the tall and memory derivatives built beside it; every rebuilt view of 2.1, 2.2 and tall 1.0 compared with its manifest; the three layouts signed off at both grades against the committed record, the extra DRC seeds and the project's own checks on each layout |
| `make record`, `make release` | as `make signoff`, then rewrites `runs/signoff.csv`; with the release bars, then writes `handoff/mem64-1.0/MANIFEST` (the manifests of 2.1, 2.2 and tall 1.0 stay as they are) |
| `make signoff-tall`, `make signoff-mem64`, `make signoff-base`, `make LAYOUT=tall ...`, `make LAYOUT=mem64 ...` | a derivative alone; release 2.1 alone with its own two configurations and checks; any target of the flow or its checks on a derivative, in `build/tall` or `build/mem64` with `flow/layout_tall.tcl` or `flow/layout_mem64.tcl` |
| `make check-manifests`, `make check-manifest-tall`, `make eco-mutants`, `make tall-equiv`, `make mem64-equiv` | rebuilt views of 2.1, 2.2 and tall 1.0 against their manifests; the 40 `RELEASE` mutants through every bench run; each derivative's routed netlist against its RTL |
| `make check-hold-buffers`, `make check-bank-copy`, `make check-constraints-mem64`, `make -f tools/sim.mk sim-mem64-model` | hold buffers by class against the own targets (open targets in `flow/targets_open.tsv`); release 2.2's bank file against `rtl/`'s; the derivative's constraints against the wide macro's; the half-width memory model's own test |
| `make LAYOUT=<name> arrangement-figures arrangement-ir`, `make LAYOUT=mem64 ahb-arcs layout-table`, `make memory-hold-cones` | setup, channel and address-net figures and the IR map of an arrangement (record M1); the derivative's AHB arcs and sign-off figures against release 2.2's (record M2); record A2's memory-hold tables |
| `make eco-src eco-compare eco eco-gds eco-handoff eco-picture`, `make eco-check-spares eco-check-masks eco-equiv eco-drc-windows` | the ECO's steps: patched sources, comparison of the syntheses, the patched and routed layout, its GDS, views and picture; its own checks (the others are `eco-check-*`, `eco-*-band`, `eco-read-path`) |
| `make early`, `make early-1200`, `make check-clock`, `make check-clock-1066`, `make check-lef` | sign-off's early checks of the placed layout in each configuration (with `LAYOUT=tall`, the tall configurations); clock figures with the constraints of each grade; the abstract against release 1.2's (`handoff/reference/indore_vfe_1.2.lef`) |
| `make check-chains gds-repeat`, `make check-spares`, `make spare-table` | chains traced through the final DEF, a second GDS merge compared with the first; spare groups checked and their table written into the integration notes |
| `make endpoint-count ENDPOINT_FLOW=...`, `make paths gated-flops picture-units`, `make hold-diagnosis`, `make hold-correlation HOLD_RUN=...`, `make memory-hold HOLD_SIGNOFF=...` | failing endpoints of a final layout at 833 ps by class (record N1); worst paths and hold buffers at 833 ps, gated flops, picture by unit; hold before repair (record H1); the flow's hold slack against sign-off's (record H2); hold buffers at the memory inputs by endpoint and cause (record N7) |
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
