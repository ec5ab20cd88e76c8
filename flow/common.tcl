# ============================================================================
# common.tcl: loading and saving the stages' databases
# ============================================================================

source flow/config.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Setup is timed at the slow corner and hold at both.
proc read_libraries {} {
    global cell_libs memory_libs dont_use
    define_corners slow fast
    foreach lib [concat $cell_libs(SS) $memory_libs] { read_liberty -corner slow $lib }
    foreach lib [concat $cell_libs(FF) $memory_libs] { read_liberty -corner fast $lib }
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
proc set_wire_values {} {
    global platform_dir m8_resistance m9_resistance clock_wire_layer
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_wire_rc -clock -layer $clock_wire_layer
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Run again after every step that adds cells.
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc stage_file {stage suffix} {
    global build_dir design_top
    return $build_dir/$stage/$design_top.$suffix
}

# Behind the clock tree, clocks are propagated and the port budgets count
# from the tree's mean arrival.
proc load_stage {stage {sdc ""}} {
    global func_sdc dont_use
    read_libraries
    read_db [stage_file $stage odb]
    if {$sdc eq ""} { set sdc $func_sdc }
    set ::clock_tree_built [expr {$stage in {cts global_route detail_route fill}}]
    read_sdc $sdc
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    set_dont_use $dont_use
    set_wire_values
}

proc save_stage {stage args} {
    file mkdir [file dirname [stage_file $stage odb]]
    write_db [stage_file $stage odb]
    if {"def" in $args} { write_def [stage_file $stage def] }
    if {"verilog" in $args} { write_verilog [stage_file $stage v] }
}
