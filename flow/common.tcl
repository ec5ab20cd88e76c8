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
# Setup repair
# ----------------------------------------------------------------------------
# With repair_scope all, the repair may change any cell once an endpoint
# fails. With repair_scope failing, cells with no pin under the margin are
# held by dont_touch for the repair, so that only cells on failing paths are
# resized, swapped or buffered. Each scoped repair writes a line of figures
# to the stage's repair_setup.tsv.
proc repair_setup {stage} {
    global setup_margin repair_scope build_dir
    if {$repair_scope eq "all"} {
        repair_timing -setup -setup_margin $setup_margin
        return
    }

    # Sizes and buffers first, then threshold voltage on what still fails,
    # so that SLVT goes only where sizing fell short.
    file mkdir $build_dir/$stage
    set out [open $build_dir/$stage/repair_setup.tsv w]
    puts $out [join {stage pass endpoints scope held resized swapped added removed
                     slvt_before slvt_after worst_before worst_after} \t]
    foreach {pass options} {size -skip_vt_swap vt {}} {
        puts $out [join [scoped_repair $stage $pass $options] \t]
    }
    close $out
}

proc scoped_repair {stage pass options} {
    global setup_margin
    set before [cell_masters]
    set endpoints [llength [find_timing_paths -path_delay max -group_path_count 1000000 \
                                -endpoint_path_count 1 -slack_max $setup_margin]]
    set worst_before [worst_slack -max]
    set held {}
    set scope 0
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[string match fake* $master] || [string match TAPCELL* $master]} continue
        set failing 0
        foreach pin [get_pins -of_objects $inst] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $setup_margin} { set failing 1; break }
        }
        if {$failing} { incr scope } else { lappend held $inst }
    }
    puts [format "Setup repair at %s (%s): %d endpoints under %g ps, %d cells on failing paths, %d held" \
        $stage $pass $endpoints $setup_margin $scope [llength $held]]

    if {$endpoints > 0} {
        set_dont_touch $held
        repair_timing -setup -setup_margin $setup_margin {*}$options
        unset_dont_touch $held
    }

    set after [cell_masters]
    set resized 0
    set swapped 0
    set removed 0
    dict for {name master} $before {
        if {![dict exists $after $name]} { incr removed; continue }
        set now [dict get $after $name]
        if {$now eq $master} continue
        if {[regsub {_ASAP7_75t_[A-Z]+$} $now ""] eq [regsub {_ASAP7_75t_[A-Z]+$} $master ""]} {
            incr swapped
        } else {
            incr resized
        }
    }
    set added [expr {[dict size $after] - [dict size $before] + $removed}]
    set line [list $stage $pass $endpoints $scope [llength $held] $resized $swapped $added $removed \
        [format %.2f [slvt_share $before]] [format %.2f [slvt_share $after]] \
        [format %.1f $worst_before] [format %.1f [worst_slack -max]]]
    puts "Setup repair at $stage ($pass): resized $resized, swapped $swapped, added $added, removed $removed,\
        SLVT [lindex $line 9]% to [lindex $line 10]%"
    return $line
}

# Master of every cell but taps, fill and decaps, by instance name
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        dict set masters [$inst getName] $master
    }
    return $masters
}

proc slvt_share {masters} {
    set slvt 0
    foreach master [dict values $masters] {
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
    expr {100.0 * $slvt / max(1, [dict size $masters])}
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
