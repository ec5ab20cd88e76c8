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

Release 2.2 signs off one layout at two speed grades of `clk_core`:
1.066 GHz (938 ps, configuration `signoff/indore_vfe_eco.toml`) and 1.2 GHz
(833 ps, `signoff/indore_vfe_1200_eco.toml`), so that one macro serves SoCs
whose LPDDR5X-9600 PHY runs at 1.2 GHz and needs no crossing on the point
stream. It is release 2.1's layout with a read-only `RELEASE` register
(offset 0x020, reads 0x0000_0202) added as a metal-only change on 17 of its
spare gates: every cell, filler and tap stands where release 2.1 has it,
and only the masks of M1 to M4 and V1 to V3 differ. Software can now ask
the block which release it is. The pins, pin order, outline and LEF
abstract are release 1.2's, so the SoC floorplan does not change.

The tall derivative, tall 1.0, is release 2.2's function laid out again
for a second SoC that places the block in a column slot beside its NoC, at
most 128 um wide: a die of 127.440 x 188.190 um (23,982.9 um2) with the long
side north-south, the one departure from the requirements' 3:2 outline,
which the wide macro keeps. Pins keep their edges, names, order and layers,
and both clocks stay within 10 um of the southwest corner. It is signed off
at both grades from the same head as release 2.2, with its own hand-off
folder `handoff/tall-1.0/`. Both abstracts carry the cell name
`indore_vfe`, so they serve different SoCs and must never share a library.
`make LAYOUT=tall` builds it in `build/tall` from the settings of
`flow/layout_tall.tcl`.

Release 2.1 is the base: a new layout of release 2.0's function with 69
groups of spare cells within 20 um of every cell, which also took back the
clock insertion and the hold buffers that release 2.0 gave away. Its RTL,
bench and model stay in `rtl/`, `tb/` and `model/`, and the 2.2 change is
the patch `eco/release_reg.patch` on copies of them.

<img src="doc/layout.png" alt="Final layout of indore_vfe" width="320"> <img src="doc/layout_units.png" alt="Cells of indore_vfe by unit" width="320">

Left, the final layout of release 2.1, run F9 (`make picture`, reduced by
`make doc-picture`), which release 2.2 keeps but for its new metal: the sum banks and voxel tables along the north edge,
under the M9 straps. Right, the same layout with the power grid hidden and
the cells coloured by unit (`make picture-units`), each spare group framed
in lime: points enter the ingress
in the west, the matrix array fills the west half beside the voxel tables
with the register file below it, the accumulate and the normalizer's bank
reads sit in the channels between the banks, and the normalizer fills the
south east beside the feature pins. The spare groups stand on a 16 um grid
and in a column down each corridor between the memories.

<img src="doc/layout_eco.png" alt="Release 2.2 ECO beside the whole block" width="660">

<img src="doc/layout_tall.png" alt="Final layout of the tall derivative" width="214"> <img src="doc/layout_units_tall.png" alt="Cells of the tall derivative by unit" width="214"> <img src="doc/layout_units_tall_place.png" alt="Cells of the tall derivative by unit at placement" width="214">

The tall derivative, run F11's layout (`make LAYOUT=tall doc-picture
picture-units picture-units-place`): left the final layout, middle the
cells by unit at the end, right at placement. The four sum banks stand at
the north edge, and the two voxel tables in one column below the back half
of bank 0, clear of both channel mouths. Points enter the ingress in the
west, the scatter-max sits beside the tables, the accumulate in the bank
channels, the matrix array and register file fill the south, and the
normalizer runs under the banks to the feature pins in the east
([runs/A1_tall_arrangements.rst](runs/A1_tall_arrangements.rst) compares
this arrangement with all six memories at the north edge).

Release 2.2's change, run F10 (`make eco-doc-picture`): the whole block on
the left with the four spare groups it uses, and the changed area on the
right, with release 2.1's M2 to M4 wiring dim, the new wiring by layer, the
removed wiring in red, the 17 used spare cells in green and the two base
inverters left dead in orange ([runs/E2_release_register_eco.rst](runs/E2_release_register_eco.rst)).

## Targets and results

The figures of release 2.2 come from run F10, `make record` from a clean
checkout of commit 43c2675: release 2.1's layout rebuilt from synthesis and
checked against its manifest, the ECO written into it, both ECO
configurations signed off, and the project checks (see
[runs/runs.rst](runs/runs.rst)). Run F11, `make record` from a clean
checkout of 7b74322, rebuilt the same 2.1 and 2.2 views, SHA-256 for
SHA-256, and its 2.2 record rows equal F10's. Every figure that release 2.1
also has equals run F9's, except where the table says so; record
[runs/E2_release_register_eco.rst](runs/E2_release_register_eco.rst) sets
the two releases side by side.

| Target | Specification | 1.066 GHz | 1.2 GHz | Check |
|---|---|---|---|---|
| `clk_core` setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 938 ps, 833 ps | +124.3 ps slack | +19.3 ps slack | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | 0 ps | +11.9 ps (FF), +30.9 ps (SS) | the same | sign-off `slack` |
| `hclk`, and scan shift at 100 MHz | 2.5 ns, 10 ns | met; shift setup +413.2 ps, hold +11.9 ps | met; shift setup +308.2 ps (the crossings' 833 ps bound), hold +11.9 ps | sign-off `slack` |
| port budgets: points, features (AHB 1.25 ns, irq 1.0 ns at both) | 420 and 375 ps; 373 and 333 ps | met | met | sign-off `sdc`, `clocks` |
| port registers from the mean clock arrival | 5% of the period or 30 ps | within 6.2 ps | the same | `make check-clock`, `make check-clock-1066` |
| `clk_core` insertion delay from the pin | at most 350 ps; own target 300 ps at SS | 277.1 ps (SS), 211.0 (TT), 173.5 (FF) | the same | `make check-clock` |
| `clk_core` skew, registers | at most 80 ps; own target 12 ps at SS | 11.3 ps (SS), 11.8 (TT), 12.3 (FF) | the same | `make check-clock` |
| memory clock pins before the register mean | 30 +-10 ps at SS; 0 to 40 ps at TT; at least 15 ps at FF | 31.8 to 34.2 ps (SS), 23.7 to 28.3 (TT), 19.2 to 25.0 (FF) | the same | `make check-clock` |
| spare cells | a complete group within 20 um of every cell (release 2.1) | 69 groups of 14 cells, farthest cell 18.06 um in 2.1; 2.2 uses 17 gates of 4 groups, and 1,829 placed cells (fill included) lie beyond 20 um of the 65 untouched groups (reported only) | the same | `make check-spares`, `make eco-check-spares` |
| `RELEASE` register | reads 0x0000_0202; writes ignored without a stall; ERROR for other sizes and misaligned | `test=release` passes on the patched RTL, its synthesis and the routed netlist; fails on 2.1's RTL | the same | bench and `gatesim` of both ECO configurations, `make eco-sim-bench` |
| metal-only change | no cell added, removed, moved or resized; only M1 to M4 and V1 to V3 change | 0, 0, 0, 0; masks M1 to M4 and V1 to V3; 42 nets rerouted, all the patch's | the same | sign-off `frozen`, `goals`; `make eco-check-masks` |
| `clk_core` against release 2.1 (own targets) | slack within 3 ps at every mode and corner; insertion, skew and memory pins within 1 ps | within 0.2 ps; clock figures equal | the same | `make eco-slack-band`, `make eco-clock-band` |
| patched read path (own target) | `hrdata[1]`, `hrdata[9]` setup at SS at least +50 ps | +287.7 ps, +259.5 ps (2.1: +318.5, +262.8) | the same | `make eco-read-path` |
| tile of 4,096 points at four columns | at most 21,600 cycles | 21,528 cycles | 21,528 cycles | bench, `test=workload` |
| pass 2 latency of every kept point, fixed | at most 18 cycles | 14 for every point (spread 0); 18 at COLUMNS = 2 | the same | bench, goal `pass2_latency_point_spread`; `make sim-c2` |
| core reset in the cycle after the last beat | ABORT at any clock ratio | `test=resets`, `test=sweep_core` pass | pass | `make sim-bench`, `make sim-bench-833`, bench of both configurations |
| datapath flop fanout after routing | at most 24 sinks | 22 | the same | `make check-fanout` |
| SLVT share | at most 25% of cells | 13.5% (2.0: 9.3%) | the same | `make check-slvt` |
| outline, pins and pin order | release 1.2's; start of placement at most 55% | LEF equal to 2.0's and to 1.2's pins, order, layers and outline; 54.86% at the start (2.0: 54.50%) | the same | `make check-lef`, `make check-utilization` |
| die area | at most 24,004 um2 | 24,003.6 um2 | the same | goal `die_area_um2` |
| layers | signals M1 to M7, power M8 and M9 | met | met | sign-off `routing` |
| static IR drop, macro powers 4.0 and 2.0 mW (4.5 and 2.25 mW at 1.2 GHz) | at most 3% | 2.14% (VDD, estimate) | 2.40% (VDD, estimate) | sign-off `ir` |
| power at TT (estimate) | none | 55.3 mW | 62.0 mW | sign-off `power` |
| size | about 44,000 placed cells (limit 88,000) | 42,414 placed, 966 of them spare; 37,375 synthesized from the patched RTL (sign-off's `synth_cells`; 2.1: 37,311) | the same | sign-off `placement`, `size` |
| hold buffers by class (own targets) | scan links at most 101, memory inputs 96, functional 200 | 40, 2 and 191; 233 in all (2.0: 462, 96, 200) | the same | `scripts/count_hold_buffers.tcl`, record [runs/N7_scan_hold.rst](runs/N7_scan_hold.rst) |
| clock gating | specification section 2.5 | 92 gates; each gate checked every cycle | the same | probes of `make sim-bench`, `make sim-bench-833` |
| DRC and LVS | clean | 0 violations, LVS clean; every changed window drawn by seeds 0, 2 and 3 | the same | sign-off `drc`, `lvs`; `make eco-drc-windows` |
| full scan | every flop | 8 chains, 7,564 flops, ordered by a walk of the clock tree, flushed; 69 spare flops apart | the same | `make scan-shift`, `make check-chains` |

### Tall derivative, tall 1.0

The tall derivative's figures come from the same run F11. The targets are
release 2.2's, with the outline as the one stated departure, and the
derivative's own targets of the plan. Record
[runs/A2_tall_layout.rst](runs/A2_tall_layout.rst) sets every figure beside
release 2.2's.

| Target | Specification | 1.066 GHz | 1.2 GHz | Check |
|---|---|---|---|---|
| outline | width at most 128 um, long side north-south, die at most 24,004 um2, start of placement at most 55% | 127.440 x 188.190 um, 23,982.9 um2, start 54.95% | the same | `make LAYOUT=tall check-utilization`, goal `die_area_um2` |
| pins and pin order | release 1.2's names, order, directions and layers; clocks within 10 um of the southwest corner | met; `clk_core` 0.64 um, `hclk` 2.22 um from the corner | the same | `make LAYOUT=tall check-lef`, `check-floorplan` |
| `clk_core` setup at SS, 5% OCV | 938 ps, 833 ps | +86.6 ps slack (2.2: +124.3) | +20.8 ps slack (2.2: +19.3) | sign-off `slack` |
| hold at SS and FF | 0 ps | +12.1 ps (FF), +29.0 ps (SS) | the same | sign-off `slack` |
| scan shift at 100 MHz | 10 ns | setup +436.8 ps, hold +12.1 ps | setup +331.8 ps, hold +12.1 ps | sign-off `slack` |
| port registers from the mean clock arrival | 5% of the period or 30 ps | within 6.3 ps | the same | `make LAYOUT=tall check-clock`, `check-clock-1066` |
| `clk_core` insertion (own target 300 ps at SS) | at most 350 ps | 290.8 ps (SS), 219.8 (TT), 179.7 (FF) | the same | `make LAYOUT=tall check-clock` |
| `clk_core` register skew (own target 12 ps at SS) | at most 80 ps | 10.3 ps (SS), 10.6 (TT), 11.7 (FF) | the same | `make LAYOUT=tall check-clock` |
| memory clock pins before the register mean (own) | 30 +-10 ps at SS; 0 to 40 ps at TT; at least 15 ps at FF | 31.1 to 35.8 ps (SS), 22.7 to 29.9 (TT), 17.8 to 26.7 (FF) | the same | `make LAYOUT=tall check-clock` |
| SLVT share (own target 10%) | at most 25% | 8.2% (2.2: 13.5%) | the same | `make LAYOUT=tall check-slvt` |
| hold buffers by class (own targets) | scan links at most 101, memory inputs 96, functional 200 | 43, **134**, 151 (memory inputs missed, see Status) | the same | `scripts/count_hold_buffers.tcl`, record A2 |
| spare cells | a complete group within 20 um of every cell | 67 groups, farthest cell 17.63 um | the same | `make LAYOUT=tall check-spares` |
| datapath flop fanout after routing | at most 24 sinks | 22 | the same | `make LAYOUT=tall check-fanout` |
| `RELEASE` register | reads 0x0000_0202 | `test=release` passes on the patched RTL, its synthesis and the routed netlist | the same | bench and `gatesim` of both tall configurations |
| tile of 4,096 points | at most 21,600 cycles | 21,528 cycles | 21,528 cycles | bench, `test=workload` |
| static IR drop | at most 3% | 2.13% (VDD, estimate) | 2.39% (VDD, estimate) | sign-off `ir` |
| power at TT (estimate) | none | 56.0 mW (2.2: 55.3) | 62.8 mW (2.2: 62.0) | sign-off `power` |
| size | about 44,000 placed cells | 44,526 placed, 938 of them spare; 37,375 synthesized | the same | sign-off `placement`, `size` |
| DRC and LVS | clean | 0 violations, LVS clean | the same | sign-off `drc`, `lvs` |
| full scan | every flop | 8 chains, 7,564 flops, ordered by a walk of the tree; 67 spare flops apart | the same | `make tall-scan-shift`, `make LAYOUT=tall check-chains` |

## Status

The tall derivative is signed off at both grades beside release 2.2. Run
F11, `make record` on a clean checkout of 7b74322 (76 minutes on 8
threads), rebuilt release 2.1's base (GDS equal to `handoff/2.1/MANIFEST`)
and release 2.2 (every rebuilt netlist, GDS and SPEF equal to
`handoff/2.1/MANIFEST` and `handoff/2.2/MANIFEST`), built the tall
derivative beside them, and gave SIGNOFF PASS with
`signoff/indore_vfe_eco.toml` (31 checks, faults 7 of 7),
`signoff/indore_vfe_1200_eco.toml` (30 checks), `signoff/indore_vfe_tall.toml`
(30 checks, faults 11 of 11) and `signoff/indore_vfe_1200_tall.toml` (29
checks). The 40 mutants of the `RELEASE` logic were all killed, and every
project check passed on both layouts ([runs/F11_signoff_excerpt.txt](runs/F11_signoff_excerpt.txt)).
Tall 1.0 is commit ea619fd, made by run V9, `make release` on a clean
checkout of it (82.5 minutes): SIGNOFF PASS in all four configurations with
the release bars (tall: 31 and 30 checks, record 20 of 20 against F11
each, committed views 7 of 7 and 2 of 2, faults 11 of 11; release 2.2: 32
and 31 checks, faults 7 of 7), the wide views equal to their manifests,
every project check passed on both layouts, and
`handoff/tall-1.0/MANIFEST` written, with F11's layouts and views, SHA-256
for SHA-256 ([doc/release.rst](doc/release.rst), section 1,
[runs/V9_release_excerpt.txt](runs/V9_release_excerpt.txt)). Release 2.2
stays commit d26637a; `make release` of the current head rebuilds it and
fails on any difference from its manifest.

What the tall derivative changed, with the review findings B1 to B7, D1 and
D2 in [doc/design_review.rst](doc/design_review.rst), section 11:

- The outline, its derivation (core 2,280 sites by 681 rows of the 0.27 um
  row, memories on the 2.16 um grid that puts their pins on the M4 tracks)
  and the memory arrangement: the banks at the north edge and the voxel
  tables below the back half of bank 0, chosen over all six memories at the
  north edge by run A1 ([doc/floorplan.rst](doc/floorplan.rst), section 10).
- Setup repair limited to the cells on failing paths (`repair_scope
  failing`): every other cell is held by `dont_touch`, sizes and buffers
  go first and threshold-voltage swaps only where they fall short. The
  SLVT share stays at 8.2% (release 2.1's repair took it to 13.5%).
- The tree builder's leaf clusters at most 20 um across and the two larger
  hold cells, chosen from trials A4 for the 12 ps skew target
  ([runs/A2_tall_layout.rst](runs/A2_tall_layout.rst)).
- Every project check reads the layout's settings, the tall abstract is
  checked against its own outline and pin places, and each layout has its
  own pin and spare tables in [doc/integration.rst](doc/integration.rst).
- `make signoff` now also compares every rebuilt view of 2.1 and 2.2 with
  their manifests (planted fault `manifest_view_changed`), runs the
  `RELEASE` mutants as `make eco-mutants`, proves the tall routed netlist
  equal to release 2.2's RTL (`make tall-equiv`), and signs off both
  layouts. `make release` writes only `handoff/tall-1.0/MANIFEST`.

Release 2.2 is signed off at both grades. Run F10, `make record` on a clean
checkout of 43c2675, rebuilt release 2.1's layout from synthesis, found its
GDS equal to `handoff/2.1/MANIFEST`, wrote the ECO and gave SIGNOFF PASS
with `signoff/indore_vfe_eco.toml` (1.066 GHz, 31 checks, `[frozen]` 17 of
17, goals 11 of 11, planted faults 6 of 6) and with
`signoff/indore_vfe_1200_eco.toml` (1.2 GHz, 30 checks), and every project
check passed on the ECO's layout. Release 2.2 is commit d26637a, made by
run V8, `make release` on a clean checkout of it: SIGNOFF PASS at 1.066 GHz
(32 checks, the record 20 of 20 against F10, committed views 7 of 7, six
planted faults caught) and at 1.2 GHz (31 checks, the record 20 of 20),
the extra DRC seeds clean, and every project check passed, with F10's
layout and views, SHA-256 for SHA-256 ([doc/release.rst](doc/release.rst)).
Only SIGNOFF PASS of the `signoff`
command counts as signed off. No item is pending, so the project has no
`signoff/pending` list.

What changed for 2.2, with the review findings U1 to U7 and K1 to K3 in
[doc/design_review.rst](doc/design_review.rst), section 10:

- `RELEASE` at 0x020 reads 0x0000_0202; releases up to 2.1 answer ERROR
  there ([doc/interface.rst](doc/interface.rst), section 3). The RTL, bench
  and model changes are `eco/release_reg.patch`, applied by make to copies
  under `build/eco/src`; `rtl/` and `tb/` keep release 2.1's form. The
  syntheses of 2.1 and of the patched RTL differ only at `hrdata[1]`,
  `hrdata[9]`, `active_q` and `error_first_q`, and a second comparison with
  those cut proves every other point unchanged (`make eco-compare`).
- The gate patch is written by hand on 17 spare gates of four groups
  (`eco/release_reg.tsv`, applied by `flow/eco_spares.tcl`). Two base
  inverters are left dead with open outputs. No cell moves and no spare
  flop is used.
- The new branches are routed on M2 to M4 in a scratch design read from
  DEF, in which every other wire is held as special wiring, and spliced
  into the patched layout (`flow/eco_route.tcl`), because the router moves
  neighbours and the `clk_core` trunk on an incremental route.
- Each release has its own hand-off folder: `handoff/2.1/` keeps release
  2.1's views and manifest, against which `make signoff` checks the rebuilt
  base, and `handoff/2.2/` holds the ECO's. The LEF and pin order of 2.2
  are byte for byte 2.1's.
- Own checks of the ECO, each with a planted fault that sign-off runs or a
  failure seen by hand: the mask list, the spare check of the ECO layout,
  the equivalence copy of the routed ECO netlist, the second comparison of
  the syntheses, the DRC windows against the drawn windows, and the bands
  on `clk_core` and the read path ([doc/verification.rst](doc/verification.rst),
  section 6).

`make signoff` and `make release` now sign off release 2.2. Release 2.1's
layout is rebuilt as the first step, and `make signoff-base` signs it off
alone with `signoff/indore_vfe.toml` and `signoff/indore_vfe_1200.toml`
(run E2d on the checkout of V8: SIGNOFF PASS at both grades, faults 13 of
13, every check of the base passed).
Release 2.1 itself is commit 58d262a, made by `make release` on a clean
checkout of it (run V7). Earlier releases are rebuilt by `make release` on
a clean checkout of their commits: release 2.0 is 7435d6b, release 1.2 is
2afdb58 (the DROP interrupt as an ECO on 1.1's layout, with cells added),
release 1.1 is 14f5693 and release 1.0 is 7fe3cfb. Release 1.0's flow still
wrote the merge dates into the GDS, so a rebuilt GDS has another SHA-256
than its manifest.

Open items and notes that limit the figures:

- Tall 1.0: the memory inputs take 134 hold buffers against the own target
  of 96, all but one at the sum banks' write data. Trials A4c, A4g and A4h
  met it (26 to 62) only with the register skew over 12 ps, and A4f
  missed both, so the skew target was kept and this one stays open.
- Tall 1.0: the AHB ports' worst hold requirements in the Liberty views
  rise by up to 47.1 ps at SS against 2.2's (`hready`), while every worst
  setup requirement and clock-to-output delay falls (D2, record A2). An SoC
  must time the tall views, never 2.2's.
- Sign-off's own `rtl` check leaves 593 of 23,714 compare points of the
  tall layout (589 of the 2.2 ECO's) to 20,000 random cycles; the
  project's equivalence checker proves the tall routed netlist
  (`make tall-equiv`) and the 2.2 ECO's (`make eco-equiv`) in full.
- The arrangements were compared through global routing only, and the
  north arrangement was not routed in detail.
- The SLVT share of the wide macro rose from 9.3% in 2.0 to 13.5% in 2.1
  (limit 25%) and stays so in 2.2 (K1): the setup repairs of the
  scan-order stage and of global routing size the whole block once any
  endpoint fails. A metal-only release cannot change it. The tall
  derivative's scoped repair (8.2%) is the code path for the next wide
  base; the wide settings keep `repair_scope all` so that release 2.1's
  layout is rebuilt byte for byte.
- The register skew of 11.3 ps at SS leaves 0.7 ps to its own target, and
  is 12.3 ps at FF (K2). Release 2.2 keeps the tree, so the figures are
  unchanged.
- The word-8 decode on spare gates raises the setup requirement of
  `haddr[11:2]` in the 2.2 Liberty views by up to 163 ps at SS (the worst
  AHB input to 775.4 ps, within the 1,250 ps budget), and the `hrdata` and
  `hreadyout` clock-to-output tables change by up to 22.7 ps, so an SoC
  must time release 2.2's views, not 2.1's
  ([doc/integration.rst](doc/integration.rst), section 1).
- The spare flop's hook-up (its clock joined to a leaf, with the
  `[frozen]` clock-tree exception) is untried, since 2.2 uses no flop (K3).
- Once spares are used, the reach of complete groups is reported only:
  1,829 placed cells, fill included, lie beyond 20 um of an untouched
  group, the farthest 29.35 um.
- Sign-off's mutant draw in the ECO and tall configurations changed none
  of the `RELEASE` lines. The 40 hand-made mutants of them
  (`tests/mutants/release_reg.tsv`) now run in `make signoff` as `make
  eco-mutants` and were all killed in F11; the list was written again from
  the patched RTL, since the first one-off script was not kept.
- The DRC seeds 2 and 3 that draw the three changed windows the sign-off
  runs miss were found by trial; the DRC still checks 50 of the 247
  windows in each run.
- The functional hold buffers (191) are mostly input-port hold, whose
  minimum input delay of 0 ps refers to the registers' mean arrival.
- The minimum core reset of 16 cycles rests on analysis: the bench passes
  with 12 and with 9 cycles as well, so no run bounds it.
- The RTL needs no forwarding of two writes in flight; the generated
  patterns A B A and A A A catch such a hazard only in mutants
  ([doc/verification.rst](doc/verification.rst), section 5).
- Five mutants survive in the base logic, as in release 1.2: two are
  caught by the clock-gate probes of the project's simulator runs, which
  the sign-off bench cannot hold because its design check refuses a bind,
  and three show only at COLUMNS = 2 or on outputs while their valid is
  low. One sequencer branch is not reachable within the specification
  ([doc/verification.rst](doc/verification.rst), section 3).
- The memories have a typical timing view only (derated by 10%) and no
  layout, so power and IR drop rest on the specified macro powers and are
  estimates; at 1.2 GHz those powers are scaled with the clock.
- The Liberty views leave out the crossings' exceptions
  ([doc/integration.rst](doc/integration.rst), section 5.3).
- The clock trunk uses 0.16 um wires, the next width that the kit allows
  on M6 and M7, because it has no double-width rule there.

## RTL freeze

The RTL of releases 2.0, 2.1 and 2.2 is frozen at commit ad04298; release 2.2's change stands in `eco/release_reg.patch`, and the tall derivative is synthesized from the same patched copy with release 2.1's script at 938 ps. The outline was derived
from release 1.0's frozen netlist (commit 9d7816d) at 54% starting
utilization as a 3:2 rectangle and is fixed in `flow/config.tcl`: core
184.032 x 123.120 um (22,658.0 um2), die 188.352 x 127.440 um (24,003.6
um2). The derivation is in [doc/floorplan.rst](doc/floorplan.rst), section
1. Any later RTL change must cite the report, review finding or failing
test that requires it.

## Building

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
ImageMagick (`make doc-picture` only), Verilator, Python 3.11 and GNU make,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst). The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make` | synthesis through global placement, with the placement checks (`ci-flow`) |
| `make final gds picture` | clock tree, routing, fill, final DEF, GDS and picture |
| `make handoff` | GDS, LEF, Liberty, routed netlist, SPEF and the SDC of both grades, then `check-handoff` |
| `make signoff` | release 2.1's layout rebuilt from the checkout with the 2.2 ECO written into it, and the tall derivative built beside it; every rebuilt view of 2.1 and 2.2 compared with `handoff/2.1/MANIFEST` and `handoff/2.2/MANIFEST`; both layouts signed off at both grades against the committed record, the extra DRC seeds, and the project's own checks on each layout |
| `make record` | as `make signoff`, and rewrites `runs/signoff.csv` for a commit |
| `make release` | as `make signoff` with the release bars, then writes `handoff/tall-1.0/MANIFEST` (the manifests of 2.1 and 2.2 stay as they are) |
| `make signoff-tall` | the tall derivative alone: its layout, both tall configurations and its checks |
| `make signoff-base` | release 2.1 alone, signed off with its own two configurations and checks |
| `make LAYOUT=tall ...` | any target of the flow or its checks on the tall derivative, in `build/tall` with `flow/layout_tall.tcl` |
| `make check-manifests` | the rebuilt views of releases 2.1 and 2.2 against their manifests |
| `make eco-mutants`, `make tall-equiv` | the 40 mutants of the `RELEASE` logic through every bench run; the tall routed netlist against release 2.2's RTL |
| `make eco-src eco-compare eco eco-gds eco-handoff eco-picture` | the ECO's steps: patched sources, comparison of the syntheses, the patched and routed layout, its GDS, views and picture |
| `make eco-check-spares eco-check-masks eco-equiv eco-drc-windows` | the ECO's own checks (the others are `eco-check-*`, `eco-*-band`, `eco-read-path`) |
| `make early`, `make early-1200` | sign-off's early checks of the placed layout in each configuration (with `LAYOUT=tall`, the tall configurations) |
| `make check-clock`, `make check-clock-1066` | clock figures with the constraints of each grade |
| `make check-lef` | the abstract against release 1.2's (`handoff/reference/indore_vfe_1.2.lef`) |
| `make endpoint-count ENDPOINT_FLOW=...` | failing endpoints of a final layout at 833 ps, by class (record N1) |
| `make paths gated-flops picture-units` | worst paths and hold buffers at 833 ps, gated flops, picture by unit |
| `make hold-diagnosis`, `make hold-correlation HOLD_RUN=...` | hold before repair (record H1), the flow's hold slack against sign-off's (record H2) |
| `make check-chains gds-repeat` | the chains traced through the final DEF; a second GDS merge compared with the first |
| `make check-spares`, `make spare-table` | spare groups of the final layout checked; their table written into the integration notes |
| `make memory-hold HOLD_SIGNOFF=...` | hold buffers at the memory inputs by endpoint and cause (record N7) |
| `bash .ci/run` | the checks of every landing |

Build products go to `build/`. A stage is redone when the content of its
inputs changes. The flow closes at the grade that `flow/config.tcl` names
(1.2 GHz); `SPEED_GRADE=1066` in the environment times a script at the
other grade.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, number formats, schedule, resets, errors |
| [doc/interface.rst](doc/interface.rst) | ports, AHB-Lite rules, register map, reset window |
| [doc/integration.rst](doc/integration.rst) | hand-off views, which grade takes which SDC, pins, timing, power, scan and rules for the neighbours |
| [doc/release.rst](doc/release.rst) | tall 1.0 and releases 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0: commits, runs, views, checksums and changes |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid, clock tree and scan |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their covering tests |
| [doc/verification.rst](doc/verification.rst) | testbench runs, project checks, mutants and coverage |
| [runs/runs.rst](runs/runs.rst) | table of runs and their records |
