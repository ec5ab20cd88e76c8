# ============================================================================
# cts.tcl: clock trees, then timing repair behind them
# ============================================================================

source flow/common.tcl
load_stage detail_place
set block [ord::get_db_block]

set_opt_config -copy_registers off -default_max_fanout $max_fanout
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Memory clocks off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the memories a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off here and hung on the
# register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    foreach pin $memory_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend memory_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf   $cts_root \
    -buf_list   $cts_buffers \
    -max_skew   $cts_max_skew \
    -apply_ndr  root_only

# ----------------------------------------------------------------------------
# Memory clocks onto the register tree
# ----------------------------------------------------------------------------
# A memory clock pin loads as much as forty flops, so each memory gets a
# buffer of its own beside its pins. The buffer hangs on the net above the
# nearest leaf buffer, as a sibling of that leaf, so that the memory is
# clocked about when the flops are.
proc leaf_buffers {root_net} {
    set leaves {}
    set frontier [list $root_net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} continue
                set inst [$iterm getInst]
                set out [$inst findITerm Y]
                if {![string match BUF* [[$inst getMaster] getName]] || $out eq "NULL" || [$out getNet] eq "NULL"} continue
                set drives_flops 0
                foreach load [[$out getNet] getITerms] {
                    if {[[$load getInst] findITerm SI] ne "NULL"} { set drives_flops 1 }
                }
                if {$drives_flops} { lappend leaves $inst } else { lappend next [$out getNet] }
            }
        }
        set frontier $next
    }
    return $leaves
}

set memory_buffers {}
foreach {iterm root_net} $memory_clocks {
    set memory [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $memory_buffers [$memory getName]]} {
        set best ""
        set best_distance 1e18
        foreach leaf [leaf_buffers $root_net] {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set parent [expr {$best eq "" ? $root_net : [[$best findITerm A] getNet]}]
        set master [expr {$best eq "" ? [[ord::get_db] findMaster [lindex $cts_buffers 0]] : [$best getMaster]}]
        set name "clkbuf_memory_[dict size $memory_buffers]"
        set buffer [odb::dbInst_create $block $master $name]
        set side [expr {[$memory getOrient] eq "MY" ? 1 : -1}]
        $buffer setLocation [expr {$pin_x + $side * int(($macro_halo + 0.5) * 1000)}] $pin_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_out"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        dict set memory_buffers [$memory getName] $net
        puts [format "Memory clock %s on %s beside %s, %.1f um from it" [$memory getName] $name \
            [expr {$best eq "" ? "the root" : [$best getName]}] [expr {$best_distance / 1000.0}]]
    }
    $iterm connect [dict get $memory_buffers [$memory getName]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree's mean arrival, so the constraints are read
# again once it is built.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_dir $build_dir/cts
report_clock_skew > $report_dir/skew.rpt
report_clock_latency > $report_dir/latency.rpt
report_checks -path_delay max -group_path_count 10 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
