# ============================================================================
# leaf_clock.tcl: hclk arrivals by leaf net, insertion and skew
# ============================================================================

source flow/config.tcl
set_thread_count $threads

set layout $::env(LEAF_DB)
set spef   $::env(LEAF_SPEF)
set out    $::env(LEAF_OUT)
set clock  hclk
foreach path [list $layout $spef] {
    if {![file exists $path]} { puts "leaf_clock: $path is missing"; exit 1 }
}

# ----------------------------------------------------------------------------
# Corners and parasitics
# ----------------------------------------------------------------------------
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $memory_libs] { read_liberty -corner $corner $lib }
}
read_db $layout
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $spef }

proc arrival {pin corner} {
    global clock
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] ($corner)"
    }
    list $early $late
}

# ----------------------------------------------------------------------------
# Registers and their leaves
# ----------------------------------------------------------------------------
# Registers as check_clock.tcl takes them: edge-triggered cells whose
# outputs carry no clock.
set registers {}
foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] in $memory_masters} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {!$drives_clock} { lappend registers $pin }
}
if {![llength $registers]} { puts "leaf_clock: no registers on $clock"; exit 1 }

# A leaf is gated when a clock gate lies between it and the port.
set block [ord::get_db_block]
proc leaf_driver {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc gated {net_name} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [leaf_driver $net_name]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net_name [[$input getNet] getName]
    }
    error "leaf_clock: no port above $net_name"
}

# Sinks that a change adds are named in LEAF_SINKS and leave their leaf's
# spread, so that it stays the spread of the sinks that were there.
set new_sinks {}
if {[info exists ::env(LEAF_SINKS)]} { set new_sinks $::env(LEAF_SINKS) }

set channel [open $out w]
puts $channel "kind\tname\tdriver\tmaster\tx_um\ty_um\tgated\tsinks\tcorner\tlow_ps\thigh_ps"
foreach corner $corners {
    set latest 0.0
    set middle {}
    set leaves {}
    foreach pin $registers {
        lassign [arrival $pin $corner] early late
        set point [expr {($early + $late) / 2}]
        lappend middle $point
        set latest [expr {max($latest, $late)}]
        if {[get_full_name [$pin instance]] in $new_sinks} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend leaves $net $late
    }
    puts $channel [format "clock\t%s\t-\t-\t-\t-\t-\t%d\t%s\t%.1f\t%.1f" $clock [llength $registers] $corner \
        [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]]
    puts $channel [format "insertion\t%s\t-\t-\t-\t-\t-\t%d\t%s\t%.1f\t%.1f" $clock [llength $registers] $corner $latest $latest]
    dict for {net values} $leaves {
        set driver [leaf_driver $net]
        set location [$driver getLocation]
        puts $channel [format "leaf\t%s\t%s\t%s\t%.3f\t%.3f\t%d\t%d\t%s\t%.1f\t%.1f" $net [$driver getName] \
            [[$driver getMaster] getName] [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] \
            [gated $net] [llength $values] $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# Named sinks, each with the late arrival of its clock pin
foreach name $new_sinks {
    set pin [get_pins $name/CLK]
    if {$pin eq ""} { puts "leaf_clock: no clock pin $name/CLK"; exit 1 }
    set net [get_full_name [get_nets -of_objects $pin]]
    foreach corner $corners {
        lassign [arrival $pin $corner] early late
        puts $channel [format "sink\t%s\t%s\t-\t-\t-\t-\t1\t%s\t%.1f\t%.1f" $name $net $corner $late $late]
    }
}

close $channel
puts "leaf_clock: [llength $registers] registers of $clock written to $out"
