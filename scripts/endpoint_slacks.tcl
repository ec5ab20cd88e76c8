# ============================================================================
# endpoint_slacks.tcl: worst setup path of every endpoint, slow corner
# ============================================================================
# Reads a final database with its SPEF at SS and writes one line per
# endpoint whose setup slack in functional mode is below ENDPOINT_SLACK_MAX
# (ps): slack, start pin, end pin, start and end cell masters. The speed
# grade of the constraints is SPEED_GRADE.

source flow/config.tcl
set_thread_count $threads

foreach name {ENDPOINT_DB ENDPOINT_SPEF ENDPOINT_OUT SPEED_GRADE} {
    if {![info exists ::env($name)]} { puts "endpoint_slacks: $name is not set"; exit 1 }
}
set slack_max 0
if {[info exists ::env(ENDPOINT_SLACK_MAX)]} { set slack_max $::env(ENDPOINT_SLACK_MAX) }
foreach path [list $::env(ENDPOINT_DB) $::env(ENDPOINT_SPEF)] {
    if {![file exists $path]} { puts "endpoint_slacks: $path is missing"; exit 1 }
}

define_corners SS
foreach lib [concat $cell_libs(SS) $memory_libs] { read_liberty -corner SS $lib }
read_db $::env(ENDPOINT_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner SS $::env(ENDPOINT_SPEF)

puts "endpoint_slacks: grade $SPEED_GRADE, clk_core period $core_period ps"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $slack_max -sort_by_slack]
proc master_of {pin} {
    set cell [$pin instance]
    if {$cell eq "NULL"} { return port }
    return [get_property $cell ref_name]
}
set out [open $::env(ENDPOINT_OUT) w]
puts $out "slack_ps\tstart\tend\tstart_master\tend_master\tstart_clock\tend_clock"
set count 0
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set slack [expr {[$path slack] * 1e12}]
    set sclock [get_property [get_property $path startpoint_clock] name]
    set eclock [get_property [get_property $path endpoint_clock] name]
    puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%s\t%s" $slack [get_full_name $start] [get_full_name $end] \
                   [master_of $start] [master_of $end] $sclock $eclock]
    incr count
}
close $out
puts "endpoint_slacks: $count endpoints below $slack_max ps"
