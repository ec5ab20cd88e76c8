# ============================================================================
# cts.tcl: clock trees with the memories' schedule, then setup repair
# ============================================================================

source flow/common.tcl
load_stage detail_place

set_opt_config -copy_registers off -default_max_fanout $max_fanout
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------
# Three buffers lead clk_core from its pin east along M6 and north along M7
# to the centre of its sinks. The sinks move to the last buffer's net, the
# tap, where the tree builder starts.
set block [ord::get_db_block]
set db    [ord::get_db]
set clock_port [$block findBTerm clk_core]
set clock_net  [$clock_port getNet]

# Sinks behind clock gates count at their own places.
proc clock_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set gated [[$iterm getInst] findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
            set leaves [concat $leaves [clock_leaves [$gated getNet]]]
        } else {
            lappend leaves [$iterm getInst]
        }
    }
    return $leaves
}

set leaves [clock_leaves $clock_net]
set sum_x 0.0
set sum_y 0.0
foreach inst $leaves {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {round($sum_x / [llength $leaves])}]
set centre_y [expr {round($sum_y / [llength $leaves])}]

set core    [$block getCoreArea]
set start_x [expr {max([[$clock_port getBBox] xMin], [$core xMin] + 1000)}]
set start_y [expr {[$core yMin] + 1000}]
set trunk_places [list [list $start_x $start_y] [list $centre_x $start_y] [list $centre_x $centre_y]]
puts [format "Trunk: %d sinks, centre at %.1f %.1f um" [llength $leaves] [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]]

set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
set trunk_master [$db findMaster $clock_trunk_master]
set trunk_nets [list $clock_net]
set trunk_buffers {}
foreach place $trunk_places {
    set index [llength $trunk_buffers]
    set buffer [odb::dbInst_create $block $trunk_master "clk_core_trunk_buffer_$index"]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $trunk_nets end]
    set name [expr {$index < [llength $trunk_places] - 1 ? "clk_core_trunk_$index" : "clk_core_tap"}]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk_buffers [$buffer getName]
    lappend trunk_nets $net
}
set tap_net [lindex $trunk_nets end]
foreach iterm $sinks { $iterm disconnect; $iterm connect $tap_net }
connect_supplies
detailed_placement

# The kit's width table on M6 and M7 (0.032, 0.16, 0.288 um and up) has no
# double width: a rule of 0.064 um is routed at the least width, without
# its spacing. The trunk takes the next width with the spacing of wide wires.
create_ndr -name clock_trunk -width [list $clock_trunk_layers $clock_trunk_width] \
    -spacing [list $clock_trunk_layers $clock_trunk_spacing]
set trunk_net_names [lmap net [lrange $trunk_nets 0 end-1] { $net getName }]
foreach name $trunk_net_names {
    assign_ndr -ndr clock_trunk -net $name
    set_net_routing -layers [string map {: -} $clock_trunk_layers] [get_nets $name]
}

# dont_touch keeps the trunk: the tree builder then starts at the tap, and
# no repair sizes or rebuffers the trunk.
set_dont_touch $trunk_buffers
set_dont_touch $trunk_net_names

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The memory clock pins stay on the tap and are built into the tree, each
# given the scheduled offset as a latency that the tree builds as skew. The
# registers are then balanced with the memories in place.
set memory_pins {}
foreach iterm [$tap_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[[$iterm getInst] getMaster] getName] ni $memory_masters} continue
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ni $memory_clock_pins} continue
    lappend memory_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
puts "Memory clock pins scheduled in the tree: [llength $memory_pins]"
set_clock_latency [expr {-$memory_clock_offset}] $memory_pins

clock_tree_synthesis \
    -root_buf   $cts_root \
    -buf_list   $cts_buffers \
    -max_skew   $cts_max_skew \
    -apply_ndr  root_only \
    -latency_as_skew

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree's mean arrival, so the constraints are read
# again once it is built.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $func_sdc
connect_supplies
detailed_placement
estimate_parasitics -placement

# Memory clock arrivals against their schedule
set register_mean [mean_clock_arrival clk_core slow]
set memory_target [expr {$register_mean - $memory_clock_offset}]
set memory_report {}
foreach pin $memory_pins {
    set arrival [pin_latency $pin clk_core slow]
    if {$arrival eq ""} { error "no clk_core arrival at [get_full_name $pin]" }
    lappend memory_report [format "%-48s %7.1f ps, %+6.1f from the register mean" [get_full_name $pin] \
        $arrival [expr {$arrival - $register_mean}]]
}
puts [join $memory_report \n]

repair_timing -setup -setup_margin $setup_margin
detailed_placement
connect_supplies
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_dir $build_dir/cts
file mkdir $report_dir
set out [open $report_dir/memory_clock.rpt w]
puts $out [format "Register mean at SS %.1f ps, target %.1f ps (offset %d ps)" $register_mean $memory_target $memory_clock_offset]
puts $out [join $memory_report \n]
close $out
report_clock_skew > $report_dir/skew.rpt
report_clock_arrivals $report_dir/arrivals.rpt
report_clock_latency > $report_dir/latency.rpt
report_checks -path_delay max -group_path_count 10 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
