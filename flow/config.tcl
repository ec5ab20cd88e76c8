# ============================================================================
# config.tcl: flow settings by stage
# ============================================================================
# Plain Tcl, read by synthesis and by every layout stage. Lengths in um.

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design_top   indore_vfe
set build_dir    build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} { set build_dir $::env(FLOW_BUILD_DIR) }
set threads      8
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set memory_masters {fakeram_256x128 fakeregfile_128x64}
set bank_master    fakeram_256x128
set table_master   fakeregfile_128x64

# LVT comes first, so it gives the flops, the clock tree and the tie cells.
set vt_tags  {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set tech_lef    $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs   [lmap tag $vt_tags { string cat $lef_dir/asap7sc7p5t_28_ ${tag} _1x_220121a.lef }]
set memory_lefs [lmap master $memory_masters { string cat $lef_dir/ $master .lef }]
set memory_libs [lmap master $memory_masters { string cat $lib_dir/ $master .lib }]

# Liberty by corner; the memories have one typical view, read last.
foreach corner {SS TT FF} {
    set libs {}
    foreach tag $vt_tags {
        set vt [dict get $vt_names $tag]
        lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    set cell_libs($corner) $libs
}

# The flow closes at the faster grade, and a grade given as SPEED_GRADE in
# the environment is timed instead (constraints/indore_vfe_grade.tcl).
set flow_speed_grade 1200
if {[info exists ::env(SPEED_GRADE)]} {
    set ::SPEED_GRADE $::env(SPEED_GRADE)
} else {
    set ::SPEED_GRADE $flow_speed_grade
}

set grade_tcl constraints/indore_vfe_grade.tcl
set func_sdc  constraints/indore_vfe_func.sdc
set shift_sdc constraints/indore_vfe_shift.sdc

# Cells that no step may choose: the weakest sizes, and flops without a scan
# twin. Scan flops are swapped in by the flow, not chosen by synthesis.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_slvt_share 0.25

# Synthesis maps at the slower grade's constraints. Mapped at 833 ps the
# netlist starts placement at the outline's 55% bound with no room left
# for the RTL; mapped at 938 ps it starts at 54.6%, and placement repair
# closes 833 ps by threshold voltage and size (record G1).
set synth_speed_grade 1066

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core was sized from the netlist of the frozen RTL (9d7816d), every
# flop counted as its scan twin, and is fixed from then on:
#   cells as scan twins      6,007.9 um2
#   memories                 6,179.7 um2
#   54% as a 3:2 rectangle   183.996 x 122.664 um (22,569.7 um2)
#   core on the grid         184.032 x 123.120 um (22,658.0 um2, 53.79%)
#   die                      188.352 x 127.440 um (24,003.6 um2)
set core_utilization    0.54
set utilization_ceiling 0.70
set core_aspect         1.5
set core_size           {184.032 123.120}
set core_margin         2.16
set x_grid              0.432
set site_width          0.054
set y_grid              2.16

# A macro's y is a multiple of both the row and the M4 track pitch, so that
# its pins lie on tracks.
set macro_y_grid        2.16

set macro_halo         2.0
set pin_edge_clearance 1.2
set macro_arrangement  row
set table_x            58.0
set bank_channel       14.0
set channel_density    0.65
set mouth_depth        5.0

# A sum bank built of several macros lists their instance names from south
# to north; they stand half_gap apart, and with half_mirror each one above
# the first is mirrored north to south.
set bank_halves        {}
set half_gap           0.0
set half_mirror        0

set pin_order_file    flow/indore_vfe.pins
set pin_layer_sides   {west M4 east M4 south M5 north M5}
set clock_corner_span 10.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups of LVT cells for metal-only changes, each as kind, master and
# count. Every input is tied low, at most spare_tie_pins to a tie cell.
set spare_kinds {
    inv  INVx2_ASAP7_75t_L    2
    nand NAND2xp5_ASAP7_75t_L 2
    nor  NOR2xp33_ASAP7_75t_L 2
    aoi  AOI22xp5_ASAP7_75t_L 1
    oai  OAI22xp5_ASAP7_75t_L 1
    xor  XOR2xp5_ASAP7_75t_L  1
    buf  BUFx4_ASAP7_75t_L    1
    flop SDFHx1_ASAP7_75t_L   1
    tie  TIELOx1_ASAP7_75t_L  3
}
set spare_tie_pins   12
set spare_pitch      16.0
set spare_reach      20.0
set spare_stack_rows 3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width 0.018
set rail_pitch 0.54
set m8_width   1.6
set m8_space   1.6
set m8_pitch   10.8
set m9_width   0.9
set m9_space   0.9
set m9_pitch   5.4
set m9_offset  [expr {$m9_pitch / 2}]

# M8 straps over the memories only, which a layout may set denser where its
# memories draw more current.
set memory_m8_pitch $m8_pitch

# Every stack here passes V6 and V8. The kit's rules want a via pitch of at
# least 0.078 um on V6 and 0.114 um on V8, tighter than the grid builder's
# own arrays, so all stacks take the larger.
set stack_cut_pitch {0.114 0.114}

# A stack's pads on the vertical layers are as wide as its cut array, and
# M7 may be at most 0.64 um wide, so a stack holds four columns of cuts.
set stack_columns 4

# The kit leaves M8 and M9 without resistance; these are the extraction
# rules' values in ohm per um.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_twins         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_chains        {clk_core 6 hclk 2}
set scan_length_spread 0.10

# With 1, the electrical repair runs once the chains are ordered, so that a
# link never takes a flop's output net over the fanout limit.
set scan_link_repair   0

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.62
set place_seed     1
set scan_en_fanout 24
set setup_margin   10
set max_fanout     24
set repair_scope   all

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_buffers       {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root          BUFx24_ASAP7_75t_L
set cts_max_skew      20

# Leaf clusters: sinks per leaf and span in um; empty leaves the tree
# builder's own choice.
set cts_cluster_size     {}
set cts_cluster_diameter {}

# With cts_balance_levels 1 the tree builder keeps the same number of
# buffer levels below every clock gate as beside it.
set cts_balance_levels   0
set memory_clock_pins {clk rclk wclk}
set clock_wire_layer  M5

# Hold is repaired to twice the margin: one margin covers the most by which
# the flow's slack exceeded sign-off's (doc/floorplan.rst section 8), and
# sign-off keeps the other.
set hold_margin        5
set hold_repair_margin [expr {2 * $hold_margin}]
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                        HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The memories' clock pins are scheduled this much earlier than the
# registers' mean arrival at SS, within the tolerance (doc/floorplan.rst
# section 6), and at least the lead earlier at FF.
set memory_clock_offset     30
set memory_clock_tolerance  10
set memory_clock_fast_lead  15

# Branch of the memory clock pins, sized by trial against the register
# tree: up to memory_clock_stages repeaters of one size ahead of an end
# buffer, under the slew limit at SS. Pins within the reach (um) share an
# end buffer. The aim at SS lies beyond the offset because a chain's lead
# shrinks by up to 14 ps from SS to FF, and the guard keeps the lead at FF
# clear of the difference between estimated and extracted wires.
set memory_clock_masters     {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set memory_clock_end_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set memory_clock_stages      4
set memory_clock_max_slew    60
set memory_clock_aim         33
set memory_clock_fast_guard  2
set memory_clock_reach       20

set clock_trunk_master  BUFx24_ASAP7_75t_L
set clock_trunk_layers  M6:M7
set clock_trunk_width   0.16
set clock_trunk_spacing 0.072

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set route_adjustment {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.2 M7 0.2}
set fill_masters  [concat {*}[lmap tag $vt_tags { list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag }]]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Flops that the fanout limit leaves out, each as {pattern reason}. None is
# needed: every register of the routed netlist meets the limit.
set fanout_control_flops {}

# The routed netlist's SLVT share may not exceed this.
set slvt_limit $synth_slvt_share

set clock_insertion_limit  350
set clock_insertion_target 300
set clock_skew_limit       80
set register_skew_target   12
set port_window_share      0.05
set port_window_limit      30
set utilization_tolerance  0.01

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The wide macro is the default. Another layout, named by FLOW_LAYOUT, sets
# its own values over these from flow/layout_NAME.tcl, or a trial from
# flow/trials/layout_NAME.tcl.
set layout_name wide
if {[info exists ::env(FLOW_LAYOUT)] && $::env(FLOW_LAYOUT) ne "wide"} {
    set layout_name $::env(FLOW_LAYOUT)
    set layout_file flow/layout_$layout_name.tcl
    if {![file exists $layout_file]} { set layout_file flow/trials/layout_$layout_name.tcl }
    source $layout_file
}
