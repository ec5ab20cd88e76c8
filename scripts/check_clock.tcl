# ============================================================================
# check_clock.tcl: insertion, skew, port-register spread and memory clocks
# ============================================================================

source flow/config.tcl
set_thread_count $threads

set layout $build_dir/final/$design_top.odb
set spef   $build_dir/final/$design_top.spef
if {[info exists ::env(CHECK_LAYOUT)]} { set layout $::env(CHECK_LAYOUT) }
if {[info exists ::env(CHECK_SPEF)]} { set spef $::env(CHECK_SPEF) }
foreach path [list $layout $spef] {
    if {![file exists $path]} { puts "check_clock: $path is missing"; exit 1 }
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

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Early and late arrival of the rising clock edge at a pin, in ps.
proc arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] ($corner)"
    }
    list $early $late
}

set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    foreach name $memory_clock_pins {
        if {[$inst findITerm $name] ne "NULL"} { lappend memory_pins [get_pins "[$inst getName]/$name"] }
    }
}

# Registers are the edge-triggered cells whose outputs carry no clock, so
# that clock gates stay out. The timer's is_macro is 0 for the memories, so
# they are left out by master.
proc register_pins {clock} {
    global memory_masters
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell ref_name] in $memory_masters} continue
        set drives_clock 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set drives_clock 1 }
        }
        if {!$drives_clock} { lappend pins $pin }
    }
    return $pins
}

# Registers on the paths of a port group, by their clock pins.
proc port_registers {inputs outputs} {
    set names {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only] {
            if {[get_property [$pin instance] is_macro]} continue
            dict set names [get_full_name [$pin instance]] 1
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only] {
            if {[$pin instance] eq "NULL" || [get_property [$pin instance] is_macro]} continue
            dict set names [get_full_name [$pin instance]] 1
        }
    }
    dict keys $names
}

set port_groups [dict create \
    point   [list clk_core [get_ports {pt_tvalid pt_tdata[*] pt_tlast}] [get_ports pt_tready]] \
    feature [list clk_core [get_ports ft_tready] [get_ports {ft_tvalid ft_tdata[*] ft_tuser[*] ft_tlast}]] \
    ahb     [list hclk [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}] \
                       [get_ports {hreadyout hresp hrdata[*] irq}]]]

# Windows of the memory clock pins' offset from the register mean, in ps:
# the schedule at SS, before the mean and within its bound at TT, and at
# least the lead at FF. An empty side is open, and the mean itself is a
# strict bound.
set memory_windows [dict create \
    SS [list [expr {-$memory_clock_offset - $memory_clock_tolerance}] [expr {-$memory_clock_offset + $memory_clock_tolerance}]] \
    TT [list [expr {-$memory_clock_offset - $memory_clock_tolerance}] 0] \
    FF [list "" [expr {-$memory_clock_fast_lead}]]]
proc window_text {low high} {
    if {$low eq ""} { return [format "at most %+.1f" $high] }
    if {$high eq "0"} { return [format "from %+.1f to before the mean" $low] }
    format "from %+.1f to %+.1f" $low $high
}

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------
set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "check: %-28s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr failures }
}

puts [format "check_clock: speed grade %s, clk_core period %s ps" $::SPEED_GRADE [get_property [get_clocks clk_core] period]]
foreach clock {clk_core hclk} {
    set registers [register_pins $clock]
    set sinks $registers
    if {![llength $registers]} { puts "check_clock: no registers on $clock"; exit 1 }
    set period [get_property [get_clocks $clock] period]
    set window [expr {min($port_window_share * $period, $port_window_limit)}]

    set clock_pin_of {}
    foreach pin $registers { dict set clock_pin_of [get_full_name [$pin instance]] [get_full_name $pin] }
    set members {}
    dict for {group entry} $port_groups {
        lassign $entry group_clock inputs outputs
        if {$group_clock ne $clock} continue
        set names [port_registers $inputs $outputs]
        if {![llength $names]} { puts "check_clock: no registers on the $group ports"; exit 1 }
        dict set members $group $names
    }

    # Insertion is read at the late arrival. Skew and the port spread use
    # the midpoint of early and late, and the mean leaves the memories out,
    # as sign-off's port budgets do.
    foreach corner $corners {
        set middle {}
        set latest 0.0
        set latest_pin ""
        foreach pin $sinks {
            lassign [arrival $pin $clock $corner] early late
            dict set middle [get_full_name $pin] [expr {($early + $late) / 2}]
            if {$late > $latest} { set latest $late; set latest_pin [get_full_name $pin] }
        }
        set values [dict values $middle]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        verdict "insertion_${clock}_$corner" [expr {$latest <= $clock_insertion_limit}] \
            [format "latest %.1f ps at %s, at most %d" $latest $latest_pin $clock_insertion_limit]
        if {$clock eq "clk_core"} {
            verdict "skew_${clock}_$corner" [expr {$high - $low <= $clock_skew_limit}] \
                [format "%.1f ps over %d registers (%.1f to %.1f), at most %d" \
                    [expr {$high - $low}] [llength $registers] $low $high $clock_skew_limit]
        }
        if {$clock eq "clk_core" && $corner eq "SS"} {
            verdict "insertion_target_${clock}_$corner" [expr {$latest <= $clock_insertion_target}] \
                [format "latest %.1f ps, at most %d (the tree's own target)" $latest $clock_insertion_target]
            verdict "skew_target_${clock}_$corner" [expr {$high - $low <= $register_skew_target}] \
                [format "%.1f ps, at most %d (the tree's own target)" [expr {$high - $low}] $register_skew_target]
        }

        # Port registers against the mean arrival of all registers
        set total 0.0
        foreach pin $registers { set total [expr {$total + [dict get $middle [get_full_name $pin]]}] }
        set mean [expr {$total / [llength $registers]}]

        # Memory clock pins against their schedule, each pin on its own
        if {$clock eq "clk_core"} {
            if {![llength $memory_pins]} { puts "check_clock: no memory clock pins"; exit 1 }
            lassign [dict get $memory_windows $corner] low high
            foreach pin $memory_pins {
                lassign [arrival $pin $clock $corner] early late
                set offset [expr {($early + $late) / 2 - $mean}]
                set ok [expr {($low eq "" || $offset >= $low) && $offset <= $high}]
                if {$high eq "0"} { set ok [expr {$ok && $offset < 0}] }
                verdict "memory_clock_$corner" $ok [format "%s %+.1f ps from the register mean, %s" \
                    [get_full_name $pin] $offset [window_text $low $high]]
            }
        }
        dict for {group names} $members {
            set worst 0.0
            set worst_name ""
            set measured 0
            foreach name $names {
                if {![dict exists $clock_pin_of $name]} continue
                set gap [expr {abs([dict get $middle [dict get $clock_pin_of $name]] - $mean)}]
                incr measured
                if {$gap >= $worst} { set worst $gap; set worst_name $name }
            }
            if {!$measured} { puts "check_clock: no $clock register on the $group ports"; exit 1 }
            verdict "ports_${group}_$corner" [expr {$worst <= $window}] \
                [format "%d registers within %.1f ps of the mean %.1f ps (%s), at most %.1f" \
                    $measured $worst $mean $worst_name $window]
        }
    }
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "clock check passed"
