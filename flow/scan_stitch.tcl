# ============================================================================
# scan_stitch.tcl: scan chains by location and the scan_en tree
# ============================================================================

source flow/common.tcl
load_stage place_seed

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A flop belongs to the clock port that its clock pin reaches back to,
# through clock gates and buffers.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other getIoType] eq "OUTPUT"} { set driver $other } }
        if {$driver eq ""} { return "" }
        set gate [$driver getInst]
        set next [$gate findITerm CLK]
        if {$next eq "NULL"} { set next [$gate findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { return $iterm } }
    return ""
}

# Spare flops have SI but sit on no clock net, their pins tied low. They
# stay out of the chains and keep their ties.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops; continue }
    set domain [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $scan_chains $domain]} { error "flop [$inst getName] has no known clock ($domain)" }
    dict lappend flops $domain $inst
}
puts "Spare flops left out of the chains: $spare_flops"

# A synchronizer's first stage takes its data, through a few gates at
# most, from a flop of the other clock or from the asynchronous reset. No
# chain may end on one, because its output would then also reach a scan
# port. Held data loaded across the clocks is caught too, which only moves
# such a flop off a chain's end.
proc first_stage {inst domain} {
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { if {[$bterm getName] eq "rst_core_n"} { return 1 } }
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {[$source findITerm SI] ne "NULL"} {
                if {[clock_port_of [$source findITerm CLK]] ne $domain} { return 1 }
                continue
            }
            if {[[$source getMaster] isBlock]} continue
            foreach iterm [$source getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} { lappend next [$iterm getNet] }
            }
        }
        set frontier $next
    }
    return 0
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Flops are ordered along a serpentine over horizontal bands of the core,
# and each domain's order is cut into equal chains.
set core [$block getCoreArea]
set band_count 24
set band_height [expr {([$core yMax] - [$core yMin]) / double($band_count)}]

proc serpentine {insts} {
    global core band_height
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int(($y - [$core yMin]) / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

set chains {}
set chain_index 0
dict for {domain count} $scan_chains {
    set ordered [serpentine [dict get $flops $domain]]
    set total [llength $ordered]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        set chain [lrange $ordered $first $last]
        # Move a synchronizer's first stage off the end of the chain.
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [first_stage [lindex $chain $end] $domain]} { incr end -1 }
        if {$end < [llength $chain] - 1} {
            set chain [concat [lrange $chain 0 $end-1] [lrange $chain $end+1 end] [list [lindex $chain $end]]]
        }
        lappend chains [list $chain_index $domain $chain]
        incr chain_index
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so the data inverts at every link; the shift pattern
# and the test program allow for it.
file mkdir [file dirname [stage_file scan_stitch chains.tsv]]
set report [open [stage_file scan_stitch chains.tsv] w]
puts $report "chain\tclock\tlength\tfirst\tlast"
foreach entry $chains {
    lassign $entry index domain chain
    set scan_in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    [[lindex $chain 0] findITerm SI] connect $scan_in_net
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set previous [[lindex $chain $i-1] findITerm QN]
        set net [$previous getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${index}_$i"]
            $previous connect $net
        }
        [[lindex $chain $i] findITerm SI] connect $net
    }

    # The scan output leaves its tie cell for the last flop of the chain.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$port getNet]
    set last_out [[lindex $chain end] findITerm QN]
    set out_net [$last_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_end_$index"]
        $last_out connect $out_net
    }
    $port disconnect
    $port connect $out_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set tie [driver_of $old_net]
        set loads [expr {[llength [$old_net getITerms]] - ($tie ne "" ? 1 : 0)}]
        if {$loads == 0} {
            if {$tie ne ""} { odb::dbInst_destroy [$tie getInst] }
            odb::dbNet_destroy $old_net
        }
    }
    puts $report "$index\t$domain\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
    puts [format "Scan chain %d on %-8s %5d flops" $index $domain [llength $chain]]
}
close $report

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# scan_en reaches every flop and clock gate, so it gets a buffer tree of its
# own, built by place from the chain order and kept by dont_touch.
proc build_tree {source_net loads fanout master level} {
    global block db
    set buffer_master [$db findMaster $master]
    set drivers {}
    for {set start 0} {$start < [llength $loads]} {incr start $fanout} {
        set group [lrange $loads $start [expr {$start + $fanout - 1}]]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set name "scan_en_tree_${level}_[llength $drivers]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm Y] connect $net
        foreach iterm $group { $iterm disconnect; $iterm connect $net }
        [$buffer findITerm A] connect $source_net
        lappend drivers [$buffer findITerm A]
    }
    return $drivers
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_pins {}
foreach entry $chains { foreach inst [lindex $entry 2] { lappend enable_pins [$inst findITerm SE] } }
foreach iterm [$scan_enable getITerms] {
    if {[[$iterm getInst] findITerm SI] eq "NULL"} { lappend enable_pins $iterm }
}

set level 0
set loads $enable_pins
while {[llength $loads] > $scan_en_fanout} {
    set loads [build_tree $scan_enable $loads $scan_en_fanout BUFx4_ASAP7_75t_L $level]
    incr level
}
set tree_buffers [lmap inst [$block getInsts] { expr {[string match scan_en_tree_* [$inst getName]] ? [$inst getName] : [continue]} }]
set_dont_touch $tree_buffers
puts "scan_en tree: [llength $tree_buffers] buffers in $level levels"

connect_supplies
save_stage scan_stitch
