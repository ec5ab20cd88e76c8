# ============================================================================
# hold_paths.tcl: the worst hold path into each of a list of pins
# ============================================================================
# One corner in a session, as sign-off times it, with the functional
# constraints, propagated clocks and the layout's SPEF. For each pin it
# writes the full path with both clocks expanded, and one summary line:
# launch clock at the register, clock to output, data path, capture clock
# at the pin, hold requirement and slack, in ps.
#
#   HOLD_PATHS_DB=x.odb HOLD_PATHS_SPEF=x.spef HOLD_PATHS_CORNER=FF
#   HOLD_PATHS_PINS="inst/pin ..." HOLD_PATHS_OUT=x.rpt

source flow/config.tcl
set_thread_count $threads

foreach name {HOLD_PATHS_DB HOLD_PATHS_SPEF HOLD_PATHS_CORNER HOLD_PATHS_PINS HOLD_PATHS_OUT} {
    if {![info exists ::env($name)]} { puts "hold_paths: $name is not set"; exit 1 }
}
set layout $::env(HOLD_PATHS_DB)
set spef   $::env(HOLD_PATHS_SPEF)
set corner $::env(HOLD_PATHS_CORNER)
foreach path [list $layout $spef] {
    if {![file exists $path]} { puts "hold_paths: $path is missing"; exit 1 }
}
if {$corner ni {SS TT FF}} { puts "hold_paths: corner $corner is not one of SS TT FF"; exit 1 }

define_corners $corner
foreach lib [concat $cell_libs($corner) $memory_libs] { read_liberty -corner $corner $lib }
read_db $layout
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# The report in ps with one digit: the first line that ends at a register's
# clock pin is the launch, the next line the register's output.
proc summary {name text} {
    set lines [split $text "\n"]
    set launch ""; set output ""; set arrival ""; set required ""; set slack ""
    foreach line $lines {
        set fields [regexp -inline -all {\S+} $line]
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value] && $arrival eq ""} { set arrival $value }
        if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> value] && $required eq ""} { set required $value }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} { set slack $value }
        if {$arrival ne "" || [llength $fields] < 4} continue
        set time [lindex $fields end-3]
        if {$launch eq ""} {
            if {[regexp {/CLK$} [lindex $fields end-1]]} { set launch [lindex $fields end-3] }
        } elseif {$output eq "" && [regexp {^[0-9.]+$} $time]} {
            set output $time
        }
    }
    foreach value [list $launch $output $arrival $required $slack] {
        if {$value eq ""} { puts "hold_paths: the report of $name could not be read"; exit 1 }
    }
    format "hold_paths: %s launch %.1f clock-to-output %.1f data %.1f arrival %.1f required %.1f slack %.1f" \
        $name $launch [expr {$output - $launch}] [expr {$arrival - $output}] $arrival $required $slack
}

set out [open $::env(HOLD_PATHS_OUT) w]
set paths 0
foreach name $::env(HOLD_PATHS_PINS) {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { puts "hold_paths: no pin $name"; exit 1 }
    with_output_to_variable text {
        report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    if {[string first "No paths found" $text] >= 0} { puts "hold_paths: no hold path into $name"; exit 1 }
    set line [summary $name $text]
    puts $line
    puts $out $line
    puts $out $text
    incr paths
}
close $out
puts "hold_paths: $corner, $paths paths written to $::env(HOLD_PATHS_OUT)"
