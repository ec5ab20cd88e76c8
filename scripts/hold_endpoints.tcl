# ============================================================================
# hold_endpoints.tcl: hold slack of every endpoint and what its clocks share
# ============================================================================
# One corner in a session, as sign-off times it, with the functional
# constraints and propagated clocks. Without a SPEF the wires are estimated
# from the placement. For every endpoint under the slack bound it writes the
# kind of pin, the slack, the hold requirement, the clock arrivals, the
# common clock path, the leaf driver and clock gate at either end, and the
# distance between the two cells.
#
#   HOLD_DB=x.odb [HOLD_SPEF=x.spef] HOLD_CORNER=FF HOLD_OUT=x.tsv HOLD_SLACK_MAX=ps

source flow/config.tcl
set_thread_count $threads

foreach name {HOLD_DB HOLD_CORNER HOLD_OUT HOLD_SLACK_MAX} {
    if {![info exists ::env($name)]} { puts "hold_endpoints: $name is not set"; exit 1 }
}
set layout $::env(HOLD_DB)
set corner $::env(HOLD_CORNER)
set spef   [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
foreach path [concat $layout $spef] {
    if {![file exists $path]} { puts "hold_endpoints: $path is missing"; exit 1 }
}
if {$corner ni {SS TT FF}} { puts "hold_endpoints: corner $corner is not one of SS TT FF"; exit 1 }

define_corners $corner
foreach lib [concat $cell_libs($corner) $memory_libs] { read_liberty -corner $corner $lib }
read_db $layout
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef -corner $corner $spef
} else {
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
# The port budgets count from the mean arrival on these wires.
read_sdc $func_sdc

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------
# The drivers from a clock pin up to the port, leaf first.
proc clock_drivers {inst} {
    set pin "NULL"
    foreach name {CLK clk wclk rclk} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} break
    }
    if {$pin eq "NULL"} { return {} }
    set chain {}
    set net [$pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        lappend chain [list [$driver getName] [[$driver getMaster] getName]]
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} { set next [$driver findITerm A] }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return $chain
}

proc first_gate {chain} {
    foreach item $chain { if {[string match ICG* [lindex $item 1]]} { return [lindex $item 0] } }
    return "-"
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_SLACK_MAX)]
set out [open $::env(HOLD_OUT) w]
puts $out [join {endpoint kind slack_ps requirement_ps capture_ps crpr_ps skew_ps start end distance_um \
    common_drivers launch_drivers capture_drivers launch_leaf capture_leaf launch_gate capture_gate} \t]
set written 0
foreach end $ends {
    if {[$end is_unconstrained]} continue
    set pin [$end pin]
    set cell [$pin instance]
    if {$cell eq "NULL"} continue
    set capture [sta::sta_to_db_inst $cell]
    if {$capture eq "NULL"} continue
    set master [[$capture getMaster] getName]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match fake* $master]} {
        set kind memory
    } elseif {[string match ICG* $master]} {
        set kind gate
    } elseif {$pin_name in {SI D SE}} {
        set kind $pin_name
    } else {
        set kind other
    }
    set capture_chain [clock_drivers $capture]
    set start_cell [[$end startpoint] instance]
    set launch [expr {$start_cell eq "NULL" ? "NULL" : [sta::sta_to_db_inst $start_cell]}]
    if {$launch eq "NULL"} {
        set start_name port
        set launch_chain {}
        set distance -1
    } else {
        set start_name [$launch getName]
        set launch_chain [clock_drivers $launch]
        lassign [$launch getLocation] x1 y1
        lassign [$capture getLocation] x2 y2
        set distance [format %.1f [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]]
    }
    set from_root_launch  [lreverse [lmap item $launch_chain { lindex $item 0 }]]
    set from_root_capture [lreverse [lmap item $capture_chain { lindex $item 0 }]]
    set common 0
    while {$common < [llength $from_root_launch] && $common < [llength $from_root_capture]
           && [lindex $from_root_launch $common] eq [lindex $from_root_capture $common]} { incr common }
    puts $out [join [list [get_full_name $pin] $kind \
        [format %.1f [expr {[$end slack] * 1e12}]] [format %.1f [expr {[$end margin] * 1e12}]] \
        [format %.1f [expr {[$end target_clk_delay] * 1e12}]] [format %.1f [expr {[$end check_crpr] * 1e12}]] \
        [format %.1f [expr {[$end clk_skew] * 1e12}]] $start_name [$capture getName] $distance \
        $common [llength $launch_chain] [llength $capture_chain] \
        [expr {[llength $launch_chain] ? [lindex $launch_chain 0 0] : "-"}] \
        [expr {[llength $capture_chain] ? [lindex $capture_chain 0 0] : "-"}] \
        [first_gate $launch_chain] [first_gate $capture_chain]] \t]
    incr written
}
close $out
if {!$written} { puts "hold_endpoints: no endpoint under $::env(HOLD_SLACK_MAX) ps"; exit 1 }
puts "hold_endpoints: $written endpoints written to $::env(HOLD_OUT)"
