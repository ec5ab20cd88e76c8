<!-- ======================================================================= -->
<!-- README.md: Indore-VFE block overview and status                          -->
<!-- ======================================================================= -->

# Indore-VFE

Indore-VFE is the attention-pooled voxel feature encoder of a lidar perception
SoC. It takes a tile of up to 256 voxels in three passes: pass 1 finds each
voxel's largest attention logit, pass 2 accumulates the points' features
weighted by exp(logit - maximum), and pass 3 sends each voxel's normalized
16-channel INT8 vector. It is one flat ASAP7 hard macro at 1.066 GHz, with
about 44,000 placed cells and six SRAM macros, a 64-bit point stream in, a
128-bit feature stream out and an AHB-Lite register file. Release 1.2 adds
an interrupt for points dropped at the 32-point cap (IRQ_STATUS bit 4,
DROP), written as an ECO into release 1.1's routed layout.

<img src="doc/layout.png" alt="Final layout of indore_vfe" width="320"> <img src="doc/layout_units.png" alt="Cells of indore_vfe by unit" width="320">

Left, the final layout of release 1.2, run F7 (`make eco-picture`, reduced
by `make doc-picture`): the sum banks and voxel tables along the north edge,
under the M9 straps. Right, release 1.1's layout (run F6), which 1.2 keeps
cell for cell, with the power grid hidden and the cells coloured by unit
(`make picture-units`): points enter the ingress in the west, the matrix
array fills the west half beside the voxel tables, the accumulate and the
normalizer's bank reads sit in the channels between the banks, and the
normalizer fills the south east beside the feature pins. The 28 cells of
the ECO are highlighted in [doc/layout_eco.png](doc/layout_eco.png), in the
west beside a voxel table.

## Targets and results

The figures come from run F7, `make record` from a clean checkout of commit
d0e828f: release 1.1's layout rebuilt from its scripts and signed off, the
ECO applied to it, release 1.2's layout signed off with its own
configuration, and the project checks on it (see
[runs/runs.rst](runs/runs.rst)). This is the layout of release 1.2 (section
Status). Release 1.1's figures (run F6) stand beside them in record
[runs/E1_drop_irq_eco.rst](runs/E1_drop_irq_eco.rst), and release 1.0's in
record [runs/H3_recovery.rst](runs/H3_recovery.rst).

| Target | Specification | Measured | Check |
|---|---|---|---|
| `clk_core` setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 938 ps | +28.2 ps slack (1.0: +31.2) | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | 0 ps | +12.5 ps (FF), +31.4 ps (SS); the flow keeps at least the 5 ps margin of [doc/floorplan.rst](doc/floorplan.rst) section 8 | sign-off `slack` |
| `hclk`, and scan shift at 100 MHz | 2.5 ns, 10 ns | met; shift setup +509.1 ps (1.1: +594.5; the DROP crossing), hold +12.5 ps | sign-off `slack` |
| port budgets (points 420 ps, features 375 ps, AHB 1.25 ns, irq 1.0 ns) | as written | met, port registers within 8.2 ps of the mean arrival | sign-off `sdc`, `clocks` |
| `clk_core` insertion delay from the pin | at most 350 ps | 273.0 ps (SS), 206.5 (TT), 168.8 (FF) | `make eco-check-clock` |
| `clk_core` skew, registers | at most 80 ps | 20.6 ps (SS), 16.1 (TT), 14.6 (FF) | `make eco-check-clock` |
| memory clock pins, scheduled 30 ps early at SS | within 10 ps | 22.5 to 38.6 ps before the register mean (SS) | `make eco-check-clock` |
| tile of 4,096 points at four columns | at most 21,600 cycles | 21,528 cycles | bench, `test=workload` |
| pass 2 latency of every kept point, fixed | at most 18 cycles | 14 for every point of every run (spread 0); 18 at COLUMNS = 2 | bench, goal `pass2_latency_point_spread`; `make sim-c2` |
| sum add with forwarding in one cycle | 938 ps | one cycle, no forwarding needed | [runs/L5_paths.rst](runs/L5_paths.rst) |
| datapath flop fanout after routing | at most 24 sinks | 23 | `make eco-check-fanout` |
| SLVT share | at most 25% of cells | 7.3% | `make eco-check-slvt` |
| outline | 3:2 at 54% starting utilization | core 184.032 x 123.120 um, 54.43% at the start | `make check-utilization` |
| die area, frozen outline | at most 24,004 um2 | 24,003.6 um2 | goal `die_area_um2` |
| layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing` |
| static IR drop, 4.0 and 2.0 mW per macro | at most 3% | 2.14% (VDD, estimate) | sign-off `ir` |
| size | about 44,000 placed cells (corrected from 50,000; limit 88,000) | 40,400 placed (1.1: 40,372); 36,907 in the resynthesized patched RTL (sign-off's `synth_cells`; 1.1's synthesis 37,212) | sign-off `placement`, `size` |
| hold buffers (release 1.1's own target) | at most 2,000 | 289: 0 at memory inputs, 101 on scan links, 188 functional (177 of them from input ports) (1.0: 4,101); the ECO added none | record [runs/H3_recovery.rst](runs/H3_recovery.rst) |
| DROP interrupt (release 1.2) | interface section 5 | IRQ_STATUS bit 4 and IRQ_ENABLE bit 4 as specified; equal to the patched RTL | patched bench on RTL and netlists; sign-off `equiv`, `rtl` |
| ECO: start cells kept | no cell moved or removed; ports, pins, pin order, outline, placement, clock tree kept | 0 moved, 0 removed, 0 resized; only the two new flops join the clock tree; LEF equal to 1.1's | sign-off `frozen`, goals `cells_moved`, `cells_removed` |
| ECO: cells added | the patch and its repairs | 28 (2 flops, 26 patch cells); 85 nets rerouted (sign-off: 89) | goal `cells_added`; `make eco-record` |
| ECO: `clk_core` timing | within 18.8 ps of 1.1 (run F6) | within 1 ps at every corner and mode | goals on the slack figures; [runs/E1_drop_irq_eco.rst](runs/E1_drop_irq_eco.rst) |
| clock gating | specification section 2.5 | 92 gates, 5,958 of 7,798 flops gated (release 1.1's count; the ECO's two flops are not gated); each gate checked every cycle | probes of `make sim-bench`; `make gated-flops` |
| DRC and LVS | clean | 0 violations, LVS clean | sign-off `drc`, `lvs` |
| full scan | every flop | 8 chains, 7,798 flops, ordered by clock leaf (the ECO's two flops on their neighbour's leaf in chain 7), flushed | `make eco-scan-shift`, `make eco-check-chains` |

The planned size was corrected from the first estimate of 50,000 placed
cells to about 44,000, which four feature columns give (record
[runs/C1_column_count.rst](runs/C1_column_count.rst)). Four columns are the
only accepted count that meets the tile length, and the design is not padded
toward the first estimate.

## Status

Release 1.2 is signed off. Run F7, `make record` on a clean checkout of
d0e828f, rebuilds release 1.1's layout from its frozen scripts and gives
SIGNOFF PASS with release 1.1's configuration (29 checks passed, nine
planted faults caught), applies the ECO and gives SIGNOFF PASS with release
1.2's configuration `signoff/indore_vfe_eco.toml` (31 checks passed:
`frozen` against 1.1's final DEF with only the two new clock sinks excepted,
the ECO's goals, four planted faults and the committed hand-off views), and
every project check passes on the ECO layout. Release 1.2 is commit
2afdb58, made by run V5, `make release` on a clean checkout of it: SIGNOFF
PASS for release 1.1 (30 checks) and for release 1.2 (32 checks, the record
20 of 20 against F7, five planted faults caught), and every project check
and the hand-off check passed ([doc/release.rst](doc/release.rst)). Only SIGNOFF PASS of the `signoff`
command counts as signed off. No item is pending, so the project has no
`signoff/pending` list.

Release 1.2 adds IRQ_STATUS bit 4 (DROP) and its enable in IRQ_ENABLE bit 4
([doc/interface.rst](doc/interface.rst), section 5) as an ECO on release
1.1's routed database: the RTL, bench and model change is
`eco/drop_irq.patch`, which make applies to a copy, and the patch logic
(`eco/drop_irq_logic.sv`, 26 cells) and two scan flops are written into the
layout by `flow/eco_patch.tcl` with every start cell held in place. The
ports, pins, outline, clock tree and `clk_core` timing are release 1.1's,
and so is the LEF abstract. The change and its review are in
[doc/design_review.rst](doc/design_review.rst), section 7, and record
[runs/E1_drop_irq_eco.rst](runs/E1_drop_irq_eco.rst). Release 1.1 is
rebuilt by every `make signoff`, and alone by `make release` on a clean
checkout of its commit 14f5693.

Release 1.1 is commit 14f5693, made by run V2 (SIGNOFF PASS with 31 checks
and the release bars against run F6). It recovers the hold buffers
of release 1.0 at their causes ([doc/design_review.rst](doc/design_review.rst),
section 6): the scan chains are ordered by clock leaf once the tree is
built, the memory clocks are scheduled 30 ps early, and hold is repaired to
a margin derived from the flow's and sign-off's slack. 4,101 hold buffers
became 289, the placed cells 44,184 became 40,372, and the worst setup slack
moved from +31.2 to +28.2 ps (record [runs/H3_recovery.rst](runs/H3_recovery.rst)).
Its views, their checksums and the figures against 1.0's are in
[doc/release.rst](doc/release.rst).

Release 1.0 is commit 7fe3cfb, made by run V1, and is rebuilt by `make
release` on a clean checkout of that commit. Its flow still wrote the merge
dates into the GDS, so a rebuilt GDS has another SHA-256 than V1's
manifest.

Notes that limit the figures:

- Release 1.2's base is frozen, so release 1.1's weaknesses below stand in
  it unchanged; the ECO changed the hclk and crossing figures only where
  [runs/E1_drop_irq_eco.rst](runs/E1_drop_irq_eco.rst) says. Shift-mode
  setup fell from +594.5 to +509.1 ps at SS through the new crossing from
  the dropped count into `irq_status_q[4]`, under the crossings' 0.938 ns
  bound.
- The ECO's patch is written by hand from the patched RTL; its correctness
  rests on sign-off's `equiv` and `rtl` against the resynthesized patched
  RTL and on the patched bench on the netlists. None of sign-off's 50 drawn
  mutants lies in the new lines; nine hand-made mutants of them were each
  caught ([doc/verification.rst](doc/verification.rst), section 4).
- The bench of release 1.2 requires at least one ABORT, not one in every
  round, when the core reset is swept over a tile with drops, because the
  return can then cross before the reset.
- The second comparison of `make eco-compare`, which proves the syntheses
  equal outside the changed points, was seen to fail by hand only (with
  `hrdata[4]` left uncut), not on a planted fault that sign-off runs.

- The DRC check runs on 50 of the die's 247 windows of 10 um, which the
  sign-off command draws.
- The memories have a typical timing view only (derated by 10%) and no
  layout, so power and IR drop rest on the specified macro powers and are
  estimates.
- Five mutants survive. Two (the return gate and the column clock) are
  caught by the clock-gate probes of the project's simulator runs, which
  the sign-off bench cannot hold because its design check refuses a bind.
  Three show only at COLUMNS = 2 or on outputs while their valid is low, and
  one sequencer branch is not reachable within the specification
  ([doc/verification.rst](doc/verification.rst), section 3).
- The clock gates and the IRQ_STATUS set-over-clear rule are checked only in
  the project's simulator runs on the RTL, not in sign-off's bench or on the
  netlists.
- The memory clock pins are scheduled on estimated wires; on the extracted
  layout they land 22.5 to 38.6 ps before the register mean at SS, within
  the 10 ps tolerance of the 30 ps schedule but spread by 16 ps.
- The memory clock buffers join nets of the tree after it was balanced, and
  the register skew rose from 9.9 ps (then read with the memory pins) to
  20.6 ps at SS; the worst setup path of 1.1 has 9 ps of leaf skew in
  feature column 3 (doc/design_review.rst, section 6).
- Of the 188 remaining functional hold buffers, 177 lie on hold paths that
  start at input ports, whose specified least input delay is 0 ps from the
  mean clock arrival, and 11 on paths between registers
  ([runs/L5_paths.rst](runs/L5_paths.rst)); the first kind stays as long
  as the interface does.
- The total wire length rose by 2.6% (sign-off's 302,809 um against
  295,083 um); the chains ordered by leaf take 33.2 mm of links by place,
  and the rise was not broken down further.
- The Liberty views leave out the crossings' exceptions
  ([doc/integration.rst](doc/integration.rst), section 5.3).
- The floorplan check's outline test measures the core one row short (the
  utilization check holds the exact outline).
- The clock trunk uses 0.16 um wires, the next width that the kit allows
  on M6 and M7, because it has no double-width rule there.

## RTL freeze

The RTL is frozen at commit 9d7816d (`rtl/` has not changed since). The
outline was derived again from that netlist at 54% starting utilization as a
3:2 rectangle and is fixed in `flow/config.tcl`: core 184.032 x 123.120 um
(22,658.0 um2), die 188.352 x 127.440 um (24,003.6 um2). The derivation is in
[doc/floorplan.rst](doc/floorplan.rst), section 1. Any later RTL change must
cite the report, review finding or failing test that requires it. Release
1.2's change (the DROP interrupt) leaves `rtl/` as it is: it is the patch
`eco/drop_irq.patch`, applied to a copy under `build/eco/src`.

## Building

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
ImageMagick (`make doc-picture` only),
Verilator, Python 3.11 and GNU make, and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make` | synthesis through global placement, with the placement checks (`ci-flow`) |
| `make final gds picture` | clock tree, routing, fill, final DEF, GDS and picture |
| `make handoff` | GDS, LEF, Liberty, routed netlist, SPEF and SDC for integration, then `check-handoff` |
| `make signoff` | every result rebuilt from the checkout, release 1.1 and the ECO's release 1.2 each signed off against the committed record, and the project's own checks on release 1.2 |
| `make record` | as `make signoff`, and rewrites `runs/signoff.csv` for a commit |
| `make release` | as `make signoff` with the release bars, the hand-off check and `handoff/MANIFEST` |
| `make eco-src eco-compare eco eco-gds` | the patched sources, the comparison of the two syntheses, release 1.2's layout from release 1.1's, its GDS |
| `make eco-record eco-check-chains eco-scan-shift eco-sim-bench` | the ECO's cell accounting, chains, scan shift and patched bench (the `eco-*` targets run the project checks on release 1.2) |
| `make paths gated-flops picture-units` | worst paths and hold buffers, gated flops, picture by unit |
| `make hold-diagnosis`, `make hold-correlation HOLD_RUN=...` | hold before repair (record H1), the flow's hold slack against sign-off's (record H2) |
| `make check-chains gds-repeat` | the chains traced through the final DEF; a second GDS merge compared with the first |
| `bash .ci/run` | the checks of every landing |

Build products go to `build/`. A stage is redone when the content of its
inputs changes.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, number formats, schedule, resets, errors |
| [doc/interface.rst](doc/interface.rst) | ports, AHB-Lite rules and register map |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, timing, power, scan and rules for the neighbours |
| [doc/release.rst](doc/release.rst) | releases 1.2, 1.1 and 1.0: commits, runs, views, checksums and changes |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid, clock tree and scan |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their covering tests |
| [doc/verification.rst](doc/verification.rst) | testbench runs, project checks, mutants and coverage |
| [runs/runs.rst](runs/runs.rst) | table of runs and their records |
