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
# The extraction rules come last, so that estimates foretell extraction.
proc set_wire_values {} {
    global platform_dir m8_resistance m9_resistance clock_wire_layer
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_wire_rc -clock -layer $clock_wire_layer
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# dont_use bars the kit's delay cells with every weak size (*xp*). Hold
# repair alone may take them, since one delay cell stands in for two or
# three buffers on a short path.
proc repair_hold {} {
    global hold_cells hold_repair_margin dont_use
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_repair_margin
    set_dont_use $dont_use
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Extraction alone does not reach the timer: it goes through a SPEF, read for
# each corner. The constraints are read again after it, so that the port
# budgets count from the mean arrival on extracted clock wires.
proc annotate_extracted {spef} {
    global platform_dir func_sdc
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_sdc $func_sdc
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
    set ::clock_tree_built [expr {$stage in {cts scan_order global_route detail_route fill final}}]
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

# ----------------------------------------------------------------------------
# Clock arrival report
# ----------------------------------------------------------------------------
# Register latencies come from the sign-off helper that the SDC sources, so
# the spread is judged as sign-off judges port budgets. Memory clock pins
# are timed here by report_arrival, which the helper leaves out.
proc pin_latency {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

proc report_clock_arrivals {file} {
    global memory_masters memory_clock_pins
    set out [open $file w]
    foreach clock {clk_core hclk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set values [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $out [format "%-8s %-5s registers %5d  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f" \
                $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean \
                [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
            if {$clock ne "clk_core"} continue
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] getName] ni $memory_masters} continue
                foreach pin $memory_clock_pins {
                    if {[$inst findITerm $pin] eq "NULL"} continue
                    set latency [pin_latency [get_pins "[$inst getName]/$pin"] $clock $corner]
                    if {$latency eq ""} continue
                    puts $out [format "%-8s %-5s memory %s/%s %7.1f, %+6.1f from the mean" $clock $corner \
                        [$inst getName] $pin $latency [expr {$latency - $mean}]]
                }
            }
        }
    }
    close $out
}
