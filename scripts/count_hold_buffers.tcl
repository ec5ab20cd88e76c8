# ============================================================================
# count_hold_buffers.tcl: hold buffers of the final layout by class
# ============================================================================

source flow/config.tcl
set_thread_count $threads

set layout $build_dir/final/$design_top.odb
if {![file exists $layout]} { puts "count_hold_buffers: $layout is missing"; exit 1 }
if {![info exists ::env(HOLD_BUFFERS_OUT)]} { puts "count_hold_buffers: HOLD_BUFFERS_OUT is not set"; exit 1 }
set output $::env(HOLD_BUFFERS_OUT)

define_corners FF
foreach lib [concat $cell_libs(FF) $memory_libs] { read_liberty -corner FF $lib }
read_db $layout
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set spef $build_dir/final/$design_top.spef
if {![file exists $spef]} { puts "count_hold_buffers: $spef is missing"; exit 1 }
read_spef -corner FF $spef
read_sdc $func_sdc

# ----------------------------------------------------------------------------
# Class of each buffer
# ----------------------------------------------------------------------------
# A buffer whose cone reaches a memory input is a memory input buffer, else
# one that reaches a scan input is a scan link, else it is functional.
set classes {memory_input 0 scan_link 0 functional 0}
set mixed 0
set buffers 0
set starts {functional_from_port 0 functional_from_register 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr buffers
    set output_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set memory 0
    set scan 0
    set other 0
    foreach pin [get_fanout -from $output_pin -endpoints_only] {
        set cell [$pin instance]
        if {$cell eq "NULL"} { incr other; continue }
        if {[get_property $cell ref_name] in $memory_masters} {
            incr memory
        } elseif {[get_name $pin] eq "SI"} {
            incr scan
        } else {
            incr other
        }
    }
    if {$memory} {
        dict incr classes memory_input
    } elseif {$scan} {
        dict incr classes scan_link
    } else {
        dict incr classes functional
        # A functional buffer is put down to the start of the worst hold
        # path through it: an input port or a register.
        set worst [lindex [find_timing_paths -path_delay min -through [get_pins "[$inst getName]/A"] -group_path_count 1] 0]
        if {$worst eq ""} { puts "count_hold_buffers: no hold path through [$inst getName]"; exit 1 }
        set start_cell [[$worst startpoint] instance]
        if {$start_cell eq "NULL" || [sta::sta_to_db_inst $start_cell] eq "NULL"} {
            dict incr starts functional_from_port
        } else {
            dict incr starts functional_from_register
        }
    }
    if {($memory > 0) + ($scan > 0) + ($other > 0) > 1} { incr mixed }
}

if {!$buffers} { puts "count_hold_buffers: no instance named hold*"; exit 1 }

set out [open $output w]
puts $out "class\tbuffers"
dict for {class count} $classes { puts $out "$class\t$count" }
dict for {start count} $starts { puts $out "$start\t$count" }
puts $out "mixed_cone\t$mixed"
puts $out "total\t$buffers"
close $out
puts "count_hold_buffers: $buffers buffers, [join [lmap {class count} $classes { string cat $class " " $count }] {, }], $mixed with endpoints of more than one kind"
