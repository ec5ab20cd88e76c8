# ============================================================================
# cts.tcl: clock trees, the memories' clock branch, setup repair
# ============================================================================

source flow/common.tcl
load_stage detail_place

set_opt_config -copy_registers off -default_max_fanout $max_fanout
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The placer leaves some large gates far from their registers (the
# normalizer's by 29 um, matrix column 0's by 25 um). Their subtrees then
# carry long wires that extraction reads later than the tree builder's
# estimate, which set the register skew. Each gate moves to the centre of
# the registers it clocks.
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[$gated getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------
# Three buffers lead clk_core from its pin east along M6 and north along M7
# to the centre of its sinks. The sinks move to the last buffer's net, the
# tap, where the tree builder starts.
set clock_port [$block findBTerm clk_core]
set clock_net  [$clock_port getNet]

# Sinks behind clock gates count at their own places.
proc clock_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set gated [[$iterm getInst] findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
            set leaves [concat $leaves [clock_leaves [$gated getNet]]]
        } else {
            lappend leaves [$iterm getInst]
        }
    }
    return $leaves
}

set leaves [clock_leaves $clock_net]
set sum_x 0.0
set sum_y 0.0
foreach inst $leaves {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {round($sum_x / [llength $leaves])}]
set centre_y [expr {round($sum_y / [llength $leaves])}]

set core    [$block getCoreArea]
set start_x [expr {max([[$clock_port getBBox] xMin], [$core xMin] + 1000)}]
set start_y [expr {[$core yMin] + 1000}]
set trunk_places [list [list $start_x $start_y] [list $centre_x $start_y] [list $centre_x $centre_y]]
puts [format "Trunk: %d sinks, centre at %.1f %.1f um" [llength $leaves] [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]]

set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
set trunk_master [$db findMaster $clock_trunk_master]
set trunk_nets [list $clock_net]
set trunk_buffers {}
foreach place $trunk_places {
    set index [llength $trunk_buffers]
    set buffer [odb::dbInst_create $block $trunk_master "clk_core_trunk_buffer_$index"]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $trunk_nets end]
    set name [expr {$index < [llength $trunk_places] - 1 ? "clk_core_trunk_$index" : "clk_core_tap"}]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk_buffers [$buffer getName]
    lappend trunk_nets $net
}
set tap_net [lindex $trunk_nets end]
foreach iterm $sinks { $iterm disconnect; $iterm connect $tap_net }
connect_supplies
detailed_placement

# The kit's width table on M6 and M7 (0.032, 0.16, 0.288 um and up) has no
# double width: a rule of 0.064 um is routed at the least width, without
# its spacing. The trunk takes the next width with the spacing of wide wires.
create_ndr -name clock_trunk -width [list $clock_trunk_layers $clock_trunk_width] \
    -spacing [list $clock_trunk_layers $clock_trunk_spacing]
set trunk_net_names [lmap net [lrange $trunk_nets 0 end-1] { $net getName }]
foreach name $trunk_net_names {
    assign_ndr -ndr clock_trunk -net $name
    set_net_routing -layers [string map {: -} $clock_trunk_layers] [get_nets $name]
}

# dont_touch keeps the trunk: the tree builder then starts at the tap, and
# no repair sizes or rebuffers the trunk.
set_dont_touch $trunk_buffers
set_dont_touch $trunk_net_names

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The memory clock pins leave the tap before the tree is built, so that the
# tree balances the registers alone. They get a branch of their own below.
set memory_sinks {}
foreach iterm [$tap_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[[$iterm getInst] getMaster] getName] ni $memory_masters} continue
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ni $memory_clock_pins} continue
    lappend memory_sinks $iterm
}
foreach iterm $memory_sinks { $iterm disconnect }
puts "Memory clock pins off the tree: [llength $memory_sinks]"

set cluster_options {}
if {$cts_cluster_size ne ""}     { lappend cluster_options -sink_clustering_size $cts_cluster_size }
if {$cts_cluster_diameter ne ""} { lappend cluster_options -sink_clustering_max_diameter $cts_cluster_diameter }
if {$cts_balance_levels}         { lappend cluster_options -balance_levels }
clock_tree_synthesis \
    -root_buf   $cts_root \
    -buf_list   $cts_buffers \
    -max_skew   $cts_max_skew \
    -apply_ndr  root_only \
    {*}$cluster_options

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree's mean arrival, so the constraints are read
# again once it is built.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $func_sdc
connect_supplies
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Memory clock branch
# ----------------------------------------------------------------------------
# The memory clock pins hang on a branch of their own: for each group of
# pins, a chain of buffers that starts on the tap beside its driver and
# runs straight to a buffer beside the pins.
set corners     {slow fast}
set corner_tags {slow SS fast FF}

# The register mean is read again on every pass, because the branch loads
# the tap. The memories' pins are left out of it, as the check leaves them.
proc measure_registers {} {
    global corners register_mean memory_masters
    set sinks [::clock_arrival::sinks clk_core]
    foreach corner $corners {
        set values {}
        dict for {pin latency} [dict get $sinks $corner] {
            if {[get_property [$pin instance] ref_name] ni $memory_masters} { lappend values $latency }
        }
        set register_mean($corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    puts [format "Register mean %.1f ps at SS, %.1f ps at FF" $register_mean(slow) $register_mean(fast)]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A point inside a memory's keep-out moves to the nearest of its sides that
# lies in the core.
set keep_outs {}
set halo [expr {round($macro_halo * 1000) + 500}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc clear_of_macros {x y} {
    global block keep_outs
    set core [$block getCoreArea]
    foreach box $keep_outs {
        lassign $box low_x low_y high_x high_y
        if {$x <= $low_x || $x >= $high_x || $y <= $low_y || $y >= $high_y} continue
        set moves {}
        if {$low_x > [$core xMin]} { lappend moves [list [expr {$x - $low_x}] $low_x $y] }
        if {$high_x < [$core xMax]} { lappend moves [list [expr {$high_x - $x}] $high_x $y] }
        if {$low_y > [$core yMin]} { lappend moves [list [expr {$y - $low_y}] $x $low_y] }
        if {$high_y < [$core yMax]} { lappend moves [list [expr {$high_y - $y}] $x $high_y] }
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# Pins nearer each other than the reach share the buffer at the end of a
# chain: the two clocks of a voxel table, and the banks across a channel.
set memory_ends {}
foreach iterm $memory_sinks {
    lassign [pin_centre $iterm] x y
    set joined 0
    for {set index 0} {$index < [llength $memory_ends]} {incr index} {
        foreach other [lindex $memory_ends $index] {
            lassign [pin_centre $other] other_x other_y
            if {abs($x - $other_x) + abs($y - $other_y) <= $memory_clock_reach * 1000} { set joined 1 }
        }
        if {$joined} {
            lset memory_ends $index [concat [lindex $memory_ends $index] [list $iterm]]
            break
        }
    }
    if {!$joined} { lappend memory_ends [list $iterm] }
}
puts "Memory clock ends: [llength $memory_ends]"

lassign [[$block findInst [lindex $trunk_buffers end]] getLocation] tap_x tap_y

# A chain rebuilt from scratch: repeaters of one size stand evenly on the
# line from the tap's driver to the pins, and a buffer at the end drives
# the pins. The first repeater stands beside the driver, so that the tap
# gains pins but no wire, and no buffer is spent on a common root.
proc build_chain {end length master end_master} {
    global block db memory_ends tap_net tap_x tap_y chain_buffers
    if {[info exists chain_buffers($end)]} {
        foreach buffer $chain_buffers($end) {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
    set chain_buffers($end) {}

    set pins [lindex $memory_ends $end]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [pin_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    lassign [clear_of_macros [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] end_x end_y

    set source $tap_net
    for {set stage 0} {$stage <= $length} {incr stage} {
        set share [expr {double($stage) / $length}]
        set place [clear_of_macros [expr {round($tap_x + $share * ($end_x - $tap_x))}] \
            [expr {round($tap_y + $share * ($end_y - $tap_y))}]]
        set size [expr {$stage < $length ? $master : $end_master}]
        set buffer [odb::dbInst_create $block [$db findMaster $size] "memory_clock_buffer_${end}_$stage"]
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        set source [odb::dbNet_create $block "memory_clock_${end}_$stage"]
        $source setSigType CLOCK
        [$buffer findITerm Y] connect $source
        lappend chain_buffers($end) $buffer
    }
    foreach iterm $pins { $iterm connect $source }

    # Every trial is made legal before it is timed: the legalizer's moves
    # shift a pin's arrival by several ps.
    with_output_to_variable placement { detailed_placement }
}

# Offsets of an end's pins from the register mean by corner, and the
# worst slew on its chain and pins.
proc end_offsets {end} {
    global memory_ends corners register_mean chain_buffers
    estimate_parasitics -placement
    set offsets {}
    set slew 0.0
    foreach iterm [lindex $memory_ends $end] {
        set pin [sta_pin $iterm]
        foreach corner $corners {
            set arrival [pin_latency $pin clk_core $corner]
            if {$arrival eq ""} { error "no clk_core arrival at [get_full_name $pin]" }
            dict lappend offsets $corner [expr {$arrival - $register_mean($corner)}]
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    foreach buffer $chain_buffers($end) {
        set slew [expr {max($slew, [get_property [get_pins "[$buffer getName]/A"] slew_max])}]
    }
    dict set offsets slew $slew
    return $offsets
}

# Length and sizes of each chain by trial. The choice kept is the one
# nearest the aim at SS among those that keep the lead at FF and the slew
# limit. Every chain is tried twice with the others in place.
set memory_chains [lrepeat [llength $memory_ends] \
    [list 1 [lindex $memory_clock_masters 0] [lindex $memory_clock_end_masters 0]]]
for {set end 0} {$end < [llength $memory_ends]} {incr end} { build_chain $end {*}[lindex $memory_chains $end] }

for {set pass 0} {$pass < 2} {incr pass} {
    measure_registers
    for {set end 0} {$end < [llength $memory_ends]} {incr end} {
        set trials {}
        for {set length 1} {$length <= $memory_clock_stages} {incr length} {
            foreach master $memory_clock_masters {
                foreach end_master $memory_clock_end_masters {
                    build_chain $end $length $master $end_master
                    set offsets [end_offsets $end]
                    set miss 0.0
                    foreach offset [dict get $offsets slow] {
                        set miss [expr {max($miss, abs($offset + $memory_clock_aim))}]
                    }
                    set late 0.0
                    foreach offset [dict get $offsets fast] {
                        set late [expr {max($late, $offset + $memory_clock_fast_lead + $memory_clock_fast_guard)}]
                    }
                    set steep [expr {max(0.0, [dict get $offsets slew] - $memory_clock_max_slew)}]
                    lappend trials [list $steep $late $miss $length $master $end_master]
                }
            }
        }
        set trials [lsort -real -index 0 [lsort -real -index 1 [lsort -real -index 2 $trials]]]
        lassign [lindex $trials 0] steep late miss length master end_master
        build_chain $end $length $master $end_master
        lset memory_chains $end [list $length $master $end_master]
        puts [format "Memory clock end %d, pass %d, %d trials: %d x %s, %s; %.1f ps off the aim at SS, %.1f ps late at FF, %.1f ps over the slew" \
            $end $pass [llength $trials] $length $master $end_master $miss $late $steep]
    }
}

# The branch is fixed in place and size once it is legal, so that no later
# repair or placement moves it.
connect_supplies
detailed_placement
set branch_buffers {}
for {set end 0} {$end < [llength $memory_ends]} {incr end} { lappend branch_buffers {*}$chain_buffers($end) }
foreach buffer $branch_buffers { $buffer setPlacementStatus FIRM }
set_dont_touch [lmap buffer $branch_buffers { $buffer getName }]
set_dont_touch [lmap buffer $branch_buffers { [[$buffer findITerm Y] getNet] getName }]
estimate_parasitics -placement
measure_registers
set memory_target [expr {$register_mean(slow) - $memory_clock_aim}]

# Memory clock arrivals against the register mean
set memory_report {}
foreach iterm $memory_sinks {
    set pin [sta_pin $iterm]
    set line [format "%-46s %-20s" [get_full_name $pin] [[$iterm getNet] getName]]
    foreach corner $corners {
        set arrival [pin_latency $pin clk_core $corner]
        if {$arrival eq ""} { error "no clk_core arrival at [get_full_name $pin]" }
        append line [format "  %s %6.1f ps %+6.1f" [dict get $corner_tags $corner] $arrival \
            [expr {$arrival - $register_mean($corner)}]]
    }
    lappend memory_report $line
}
puts [join $memory_report \n]

repair_setup cts
detailed_placement
connect_supplies
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_dir $build_dir/cts
file mkdir $report_dir
set out [open $report_dir/memory_clock.rpt w]
puts $out [format "Register mean %.1f ps at SS and %.1f ps at FF, aim %.1f ps at SS (%d ps early, scheduled %d)" \
    $register_mean(slow) $register_mean(fast) $memory_target $memory_clock_aim $memory_clock_offset]
puts $out [join $memory_report \n]
close $out
report_clock_skew > $report_dir/skew.rpt
report_clock_arrivals $report_dir/arrivals.rpt
report_clock_latency > $report_dir/latency.rpt
report_checks -path_delay max -group_path_count 10 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
