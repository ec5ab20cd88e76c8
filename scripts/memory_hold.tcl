# ============================================================================
# memory_hold.tcl: hold paths into the memories and their hold buffers
# ============================================================================

source flow/config.tcl
set_thread_count $threads

foreach name {MEMORY_HOLD_DB MEMORY_HOLD_SPEF MEMORY_HOLD_CORNER MEMORY_HOLD_PINS MEMORY_HOLD_BUFFERS} {
    if {![info exists ::env($name)]} { puts "memory_hold: $name is not set"; exit 1 }
}
set layout $::env(MEMORY_HOLD_DB)
set spef   $::env(MEMORY_HOLD_SPEF)
set corner $::env(MEMORY_HOLD_CORNER)
foreach path [list $layout $spef] {
    if {![file exists $path]} { puts "memory_hold: $path is missing"; exit 1 }
}
if {$corner ni {SS TT FF}} { puts "memory_hold: corner $corner is not one of SS TT FF"; exit 1 }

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

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# ----------------------------------------------------------------------------
# Memory inputs
# ----------------------------------------------------------------------------
set memory_pins {}
foreach master $memory_masters {
    foreach cell [get_cells -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ni $memory_clock_pins} { lappend memory_pins $pin }
        }
    }
}
if {![llength $memory_pins]} { puts "memory_hold: no memory input found"; exit 1 }

# The cells of a path between its start and its end. Hold buffers are
# listed with the delay each adds, input pin to output pin; other buffers
# and logic cells are counted.
proc path_cells {end} {
    set capture [[$end endpoint] instance]
    set launch [[$end startpoint] instance]
    set logic 0
    set buffers 0
    set holds {}
    set delay 0.0
    set previous ""
    foreach point [$end points] {
        set pin [$point pin]
        set cell [$pin instance]
        if {$previous ne "" && $cell ne "NULL" && $cell ne $capture && $cell ne $launch
            && [get_property $pin direction] eq "output" && [[lindex $previous 0] instance] eq $cell} {
            set name [get_full_name $cell]
            set cell_delay [expr {[$point arrival] - [lindex $previous 1]}]
            if {[string match hold* $name]} {
                lappend holds "$name:[ps $cell_delay]"
                set delay [expr {$delay + $cell_delay}]
            } elseif {[string match BUF* [get_property $cell ref_name]]} {
                incr buffers
            } else {
                incr logic
            }
        }
        set previous [list $pin [$point arrival]]
    }
    list $logic $buffers [expr {[llength $holds] ? [join $holds ,] : "-"}] [ps $delay]
}

set ends [find_timing_paths -path_delay min -to $memory_pins -group_path_count 100000 -endpoint_path_count 1]
set out [open $::env(MEMORY_HOLD_PINS) w]
puts $out [join {endpoint memory pin slack_ps requirement_ps capture_ps skew_ps start logic buffers hold_buffers hold_delay_ps} \t]
set written 0
foreach end $ends {
    if {[$end is_unconstrained]} continue
    set pin [$end pin]
    lassign [path_cells $end] logic buffers holds delay
    puts $out [join [list [get_full_name $pin] [get_full_name [$pin instance]] [get_property $pin lib_pin_name] \
        [ps [$end slack]] [ps [$end margin]] [ps [$end target_clk_delay]] [ps [$end clk_skew]] \
        [get_full_name [$end startpoint]] $logic $buffers $holds $delay] \t]
    incr written
}
close $out
if {$written != [llength $memory_pins]} {
    puts "memory_hold: $written hold paths for [llength $memory_pins] memory inputs"
    exit 1
}

# ----------------------------------------------------------------------------
# Hold buffers that reach a memory input
# ----------------------------------------------------------------------------
# As in count_hold_buffers.tcl: the buffer's fanout cone reaches a memory
# input. The path given is the worst hold path through the buffer to a
# memory input, which need not be the worst path of that input.
set out [open $::env(MEMORY_HOLD_BUFFERS) w]
puts $out [join {buffer master start endpoint slack_ps logic hold_buffers hold_delay_ps memory_inputs other_endpoints} \t]
set found 0
foreach cell [get_cells hold*] {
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
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set worst [lindex [find_timing_paths -path_delay min -through $input -to $memory_pins -group_path_count 1] 0]
    if {$worst eq "" || [$worst is_unconstrained]} { puts "memory_hold: no hold path through [get_full_name $cell]"; exit 1 }
    lassign [path_cells $worst] logic buffers holds delay
    puts $out [join [list [get_full_name $cell] [get_property $cell ref_name] [get_full_name [$worst startpoint]] \
        [get_full_name [$worst pin]] [ps [$worst slack]] $logic $holds $delay [join $memory ,] $other] \t]
    incr found
}
close $out
puts "memory_hold: $corner, $written memory inputs, $found hold buffers reach them"
