# ============================================================================
# handoff.tcl: views of one corner for chip integration
# ============================================================================

source flow/config.tcl
set_thread_count $threads

set corner  $::env(HANDOFF_CORNER)
set out_dir $build_dir/handoff
file mkdir $out_dir

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
# Only this corner's Liberty is read. With several corners loaded, every
# view would get the slow corner's clock-to-output.
foreach lib [concat $cell_libs($corner) $memory_libs] { read_liberty $lib }
read_db $build_dir/final/$design_top.odb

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
set model_sdc $out_dir/[file rootname [file tail $func_sdc]].model.sdc
set copy [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $copy $line }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $out_dir/${design_top}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
# The netlist leaves out taps, fillers and decaps, which have no timing
# view.
if {$corner eq "SS"} {
    write_abstract_lef $out_dir/$design_top.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out_dir/$design_top.v
}
