# ============================================================================
# memory_hold_cones.tcl: memory pins behind hold buffers, bank write launch
# ============================================================================

source flow/config.tcl
set_thread_count $threads

foreach name {MEMORY_CONES_DB MEMORY_CONES_SPEF MEMORY_CONES_CORNER MEMORY_CONES_BUFFERS MEMORY_CONES_LAUNCH} {
    if {![info exists ::env($name)]} { puts "memory_hold_cones: $name is not set"; exit 1 }
}
set layout $::env(MEMORY_CONES_DB)
set spef   $::env(MEMORY_CONES_SPEF)
set corner $::env(MEMORY_CONES_CORNER)
foreach path [list $layout $spef] {
    if {![file exists $path]} { puts "memory_hold_cones: $path is missing"; exit 1 }
}
if {$corner ni {SS TT FF}} { puts "memory_hold_cones: corner $corner is not one of SS TT FF"; exit 1 }

# ----------------------------------------------------------------------------
# One corner and its parasitics
# ----------------------------------------------------------------------------
define_corners $corner
foreach lib [concat $cell_libs($corner) $memory_libs] { read_liberty -corner $corner $lib }
read_db $layout
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef
read_sdc $func_sdc

# Midpoint of the early and late rising clk_core arrival at a pin, in ps,
# as scripts/check_clock.tcl takes it.
proc arrival {pin} {
    global corner
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        puts "memory_hold_cones: no clk_core arrival at [get_full_name $pin]"
        exit 1
    }
    expr {($early + $late) / 2}
}

proc ps {value} { format %.3f $value }

# ----------------------------------------------------------------------------
# Memory pins in each hold buffer's cone
# ----------------------------------------------------------------------------
# A buffer is a memory-input buffer when its cone reaches a memory pin, the
# rule of scripts/count_hold_buffers.tcl.
set out [open $::env(MEMORY_CONES_BUFFERS) w]
puts $out [join {buffer memory_pins other_endpoints} \t]
set buffers 0
set found 0
foreach cell [get_cells hold*] {
    incr buffers
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set memory {}
    set other 0
    foreach pin [get_fanout -from $output -endpoints_only] {
        set load [$pin instance]
        if {$load ne "NULL" && [get_property $load ref_name] in $memory_masters} {
            lappend memory [get_full_name $pin]
        } else {
            incr other
        }
    }
    if {![llength $memory]} continue
    puts $out [join [list [get_full_name $cell] [join [lsort $memory] ,] $other] \t]
    incr found
}
close $out
if {!$buffers} { puts "memory_hold_cones: no instance named hold*"; exit 1 }

# ----------------------------------------------------------------------------
# Register mean
# ----------------------------------------------------------------------------
# The registers of scripts/check_clock.tcl: edge-triggered cells on clk_core
# whose outputs carry no clock, memories left out.
set total 0.0
set registers 0
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] in $memory_masters} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set total [expr {$total + [arrival $pin]}]
    incr registers
}
if {!$registers} { puts "memory_hold_cones: no clk_core registers"; exit 1 }
set mean [expr {$total / $registers}]

# ----------------------------------------------------------------------------
# Launch of the bank write registers
# ----------------------------------------------------------------------------
set out [open $::env(MEMORY_CONES_LAUNCH) w]
puts $out [join {memory register register_ps memory_clock_ps register_mean_ps} \t]
set banks 0
foreach bank [get_cells -filter "ref_name == $bank_master" *] {
    set clock_pin {}
    set data_pins {}
    foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name in $memory_clock_pins} { lappend clock_pin $pin }
        if {[string match {wd_in\[*} $name]} { lappend data_pins $pin }
    }
    if {[llength $clock_pin] != 1 || ![llength $data_pins]} {
        puts "memory_hold_cones: [get_full_name $bank] has [llength $clock_pin] clock pins and [llength $data_pins] wd_in pins"
        exit 1
    }
    set memory_clock [arrival $clock_pin]
    set starts 0
    foreach start [get_fanin -to $data_pins -startpoints_only] {
        set register [$start instance]
        if {$register eq "NULL"} continue
        puts $out [join [list [get_full_name $bank] [get_full_name $register] [ps [arrival $start]] [ps $memory_clock] [ps $mean]] \t]
        incr starts
    }
    if {!$starts} { puts "memory_hold_cones: no register writes [get_full_name $bank]"; exit 1 }
    incr banks
}
close $out
if {!$banks} { puts "memory_hold_cones: no $bank_master in the layout"; exit 1 }
puts [format "memory_hold_cones: %s, %d hold buffers, %d reach a memory pin, %d banks, register mean %.1f ps" \
    $corner $buffers $found $banks $mean]
