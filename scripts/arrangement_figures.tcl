# ============================================================================
# arrangement_figures.tcl: setup and channel figures of a macro arrangement
# ============================================================================
# Reads the stage named by FIGURES_STAGE of the layout in FLOW_BUILD_DIR at
# the grade in SPEED_GRADE, and writes one line of figures to FIGURES_OUT.

source flow/common.tcl

set stage $::env(FIGURES_STAGE)
load_stage $stage
if {$stage eq "global_route"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
proc um {value} { expr {$value / 1000.0} }

# Setup
set endpoints [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
set figures [list layout $layout_name stage $stage grade $::SPEED_GRADE \
    wns [format %.1f [worst_slack -max]] tns [format %.1f [total_negative_slack -max]] failing $endpoints]

# Bank channels and corridors
# Each gap between neighbouring banks (and between the tables' column and
# bank 0 where they share rows) is a channel from the banks' bottom to the
# core's top. Its density counts every placed cell inside it, and its free
# width is the gap between the macros' halos.
# A bank built of halves is taken as the southmost macro of its column.
set banks {}
set tables {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $bank_master} { lappend banks [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] $inst] }
    if {$name eq $table_master} { lappend tables [list [um [[$inst getBBox] xMin]] $inst] }
}
set columns {}
foreach entry [lsort -real -index 1 [lsort -real -index 0 $banks]] {
    lassign $entry x y inst
    if {![dict exists $columns $x]} { dict set columns $x $inst }
}
set banks [lmap x [lsort -real [dict keys $columns]] { dict get $columns $x }]
set core [$block getCoreArea]
set top [um [$core yMax]]
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] tag {0-1 1-2 2-3} {
    set x0 [um [[$west getBBox] xMax]]
    set x1 [um [[$east getBBox] xMin]]
    set y0 [um [[$west getBBox] yMin]]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $top} continue
        if {[string match {TAPCELL*} [[$inst getMaster] getName]]} continue
        set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
    }
    set width [expr {$x1 - $x0}]
    lappend figures channel_$tag [format %.2f $width] free_$tag [format %.2f [expr {$width - 2 * $macro_halo}]] \
        density_$tag [format %.1f [expr {100 * $area / max(0.01, ($width - 2 * $macro_halo) * ($top - $y0))}]]
}

# Address and control of the sum banks: the worst setup slack at those
# pins and the longest net's half perimeter.
set control_slack {}
set control_length 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr_in|ce_in|we_in)} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$net getTermBBox]
        set control_length [expr {max($control_length, [um [expr {[$box dx] + [$box dy]}]])}]
        set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
        if {$slack ne "" && ($control_slack eq "" || $slack < $control_slack)} { set control_slack $slack }
    }
}
lappend figures control_slack [format %.1f $control_slack] control_hpwl [format %.1f $control_length]

set out [open $::env(FIGURES_OUT) a]
puts $out [join $figures \t]
close $out
puts "figures: [join $figures { }]"
