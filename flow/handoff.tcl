# ============================================================================
# handoff.tcl: views of one corner for chip integration
# ============================================================================

source flow/config.tcl
set_thread_count $threads

set corner  $::env(HANDOFF_CORNER)
set out_dir $build_dir/handoff
set raw_dir $out_dir/raw
file mkdir $raw_dir

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
# Only this corner's Liberty is read. With several corners loaded, every
# view would get the slow corner's clock-to-output.
foreach lib [concat $cell_libs($corner) $memory_libs] { read_liberty $lib }
read_db $build_dir/final/$design_top.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner's SPEF comes
# from the same rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design_top.$corner.spef
read_spef $out_dir/$design_top.$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model is written from a copy of the constraints without
# set_driving_cell, which would add the clock port's driver to every arc.
set source [open $func_sdc]
set model_sdc $raw_dir/[file rootname [file tail $func_sdc]].model.sdc
set copy [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $copy $line }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $raw_dir/${design_top}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
# Both clock ports are typed as clocks here only, for the abstract; the
# layout keeps them as signals. Every layer in use is blocked over the
# whole die, as in the kit's memory abstracts.
if {$corner eq "SS"} {
    foreach clock {clk_core hclk} { [$block findBTerm $clock] setSigType CLOCK }
    write_abstract_lef -bloat_occupied_layers $raw_dir/$design_top.lef

    # Constraints for the top, with the reference pin of each clock's port
    # delays written out, so that they need no Tcl beyond the SDC commands.
    foreach clock {clk_core hclk} {
        set reference($clock) [get_full_name [lindex [at_mean_arrival $clock] end]]
    }
    # Each speed grade gets its own copy, with the grade's values written in.
    set flow_grade $::SPEED_GRADE
    foreach {grade prefix} [list 1066 $design_top 1200 ${design_top}_1200] {
        set ::SPEED_GRADE $grade
        source $grade_tcl
        set values [list "set core_period    $core_period" "set crossing_bound $crossing_bound" \
                        "set point_budget   $point_budget" "set feature_budget $feature_budget"]
        foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
            set source [open $sdc]
            set text [read $source]
            close $source
            set lines {}
            foreach line [split $text "\n"] {
                if {[string match "source *sdc.tcl" [string trim $line]]} {
                    set line "# Port delays refer to register clock pins of the final layout."
                } elseif {[string match "source *[file tail $grade_tcl]" [string trim $line]]} {
                    set line [join [concat [list "# Speed grade $grade"] $values] "\n"]
                }
                if {[regexp {^(.*)\[at_mean_arrival (\w+)\](.*)$} $line -> head clock tail]} {
                    set line "$head\[list -clock $clock -reference_pin \[get_pins {$reference($clock)}\]\]$tail"
                }
                lappend lines $line
            }
            set copy [open $raw_dir/${prefix}_$mode.sdc w]
            puts -nonewline $copy [join $lines "\n"]
            close $copy
        }
    }
    set ::SPEED_GRADE $flow_grade

    # Taps, fillers and decaps have no timing view and stay out of the netlist.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out_dir/$design_top.v
}
