# ============================================================================
# cts.tcl: clock trees, the memories' clock schedule, then setup repair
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
# The memory clock pins leave the tap before the tree is built, so that the
# tree balances the registers alone. They are scheduled earlier below.
set memory_sinks {}
foreach iterm [$tap_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[[$iterm getInst] getMaster] getName] ni $memory_masters} continue
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ni $memory_clock_pins} continue
    lappend memory_sinks $iterm
}
foreach iterm $memory_sinks { $iterm disconnect }
puts "Memory clock pins off the tree: [llength $memory_sinks]"

clock_tree_synthesis \
    -root_buf   $cts_root \
    -buf_list   $cts_buffers \
    -max_skew   $cts_max_skew \
    -apply_ndr  root_only

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree's mean arrival, so the constraints are read
# again once it is built.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Memory clock schedule
# ----------------------------------------------------------------------------
# Each memory clock pin takes a buffer of its own beside the pin. Its input
# joins one of the nets of the ungated tree whose drivers stand nearest the
# pin, and the pair of net and buffer size whose arrival at SS comes nearest
# the register mean less the offset is kept.
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { return $iterm } }
    return ""
}

set register_mean [mean_clock_arrival clk_core slow]
set memory_target [expr {$register_mean - $memory_clock_offset}]

# Nets of the ungated tree below the tap, with the place of their driver
# and its arrival at SS.
proc tree_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend found [list $output {*}[$inst getLocation]]
        set found [concat $found [tree_nets $output]]
    }
    return $found
}
set ungated_nets [lmap entry [tree_nets $tap_net] {
    set driver [net_driver [lindex $entry 0]]
    concat $entry [pin_latency [get_pins "[[$driver getInst] getName]/Y"] clk_core slow]
}]
puts "Ungated tree nets: [llength $ungated_nets]"

proc memory_arrival {iterm} {
    set latency [pin_latency [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] clk_core slow]
    if {$latency eq ""} { error "no clk_core arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return $latency
}

# Every pin first takes a buffer from the nearest candidate net.
set memory_choices {}
set index 0
foreach iterm $memory_sinks {
    set inst  [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$inst getBBox]
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]

    # Candidates: the nets of the ungated tree that arrive early enough for
    # a buffer driving a memory clock pin (about 40 ps at SS) and its wire,
    # and whose drivers stand nearest.
    set ranked {}
    foreach entry $ungated_nets {
        lassign $entry net x y arrival
        if {$arrival > $memory_target - 25 || $arrival < $memory_target - 80} continue
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    if {![llength $ranked]} { error "no net of the ungated tree arrives 25 to 80 ps before the memory clock target" }
    set candidates [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 $memory_clock_candidates-1] { lindex $entry 1 }]

    set buffer [odb::dbInst_create $block [$db findMaster [lindex $memory_clock_masters 0]] "memory_clock_buffer_$index"]
    $buffer setLocation [expr {$edge + $side * 3000}] $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "memory_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    [$buffer findITerm A] connect [lindex $candidates 0]
    lappend memory_choices [list $iterm $buffer $candidates]
    incr index
}

# Then, twice over all pins with the others in place, the pair of net and
# size that comes nearest the target is kept. The buffer stands beside the
# pin, 3 um off the memory's edge, and the detailed placement makes it legal
# after each pass.
proc choose_memory_source {iterm buffer candidates} {
    global db memory_clock_masters memory_target
    set choice ""
    foreach source $candidates {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $source
        foreach master $memory_clock_masters {
            $buffer swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            set miss [expr {abs([memory_arrival $iterm] - $memory_target)}]
            if {$choice eq "" || $miss < [lindex $choice 0]} { set choice [list $miss $source $master] }
        }
    }
    lassign $choice miss source master
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    $buffer swapMaster [$db findMaster $master]
}
proc memory_miss {} {
    global memory_choices memory_target
    estimate_parasitics -placement
    set worst 0.0
    foreach choice $memory_choices {
        set worst [expr {max($worst, abs([memory_arrival [lindex $choice 0]] - $memory_target))}]
    }
    return $worst
}
connect_supplies
detailed_placement
for {set pass 0} {$pass < 2} {incr pass} {
    foreach choice $memory_choices { choose_memory_source {*}$choice }
    detailed_placement
    puts [format "Memory clock pass %d: at most %.1f ps from the target" $pass [memory_miss]]
}
estimate_parasitics -placement
set memory_report {}
foreach choice $memory_choices {
    lassign $choice iterm buffer
    set arrival [memory_arrival $iterm]
    lappend memory_report [format "%-48s %-18s from %-36s %7.1f ps, %+6.1f from the register mean" \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[$buffer getMaster] getName] \
        [[[$buffer findITerm A] getNet] getName] $arrival [expr {$arrival - $register_mean}]]
}
puts [join $memory_report \n]

connect_supplies
detailed_placement
estimate_parasitics -placement
set memory_buffers [lmap inst [$block getInsts] { expr {[string match memory_clock_buffer_* [$inst getName]] ? [$inst getName] : [continue]} }]
set_dont_touch $memory_buffers
set_dont_touch [lmap inst $memory_buffers { string map {memory_clock_buffer_ memory_clock_} $inst }]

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
