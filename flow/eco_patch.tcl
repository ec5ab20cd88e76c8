# ============================================================================
# eco_patch.tcl: functional change written into the routed database
# ============================================================================
# ECO_BASE names the signed-off build folder, ECO_CHANGE the change's file,
# ECO_LOGIC its synthesized patch netlist, ECO_CHAINS the base chain table.

source flow/common.tcl
source $::env(ECO_CHANGE)

set base_dir $::env(ECO_BASE)
set report_dir $build_dir/eco_patch
file mkdir $report_dir

read_libraries
read_db $base_dir/final/$design_top.odb
read_sdc $func_sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_wire_values

set block [ord::get_db_block]
set db    [ord::get_db]
set record [open $report_dir/$design_top.eco.tsv w]
puts $record "action\tobject\tmaster\trole"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { return $iterm } }
    return ""
}

# The database keeps the brackets of flop names escaped.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_iterm {spec} {
    set at [string last / $spec]
    set iterm [[find_inst [string range $spec 0 [expr {$at - 1}]]] findITerm [string range $spec [expr {$at + 1}] end]]
    if {$iterm eq "NULL"} { error "eco: no pin $spec" }
    return $iterm
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Patch netlist
# ----------------------------------------------------------------------------
# Plain cells with pins connected by name. An assign or a constant would need
# a tie or a buffer that this script does not make, so either stops it.
set channel [open $::env(ECO_LOGIC)]
set text [read $channel]
close $channel
if {[regexp {\massign\M|1'b[01]} $text]} { error "eco: the patch netlist has an assign or a constant" }

set port_dirs {}
foreach {all dir range name} [regexp -all -inline {\m(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $text] {
    if {$range eq ""} {
        dict set port_dirs $name $dir
    } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} { dict set port_dirs "$name\[$bit\]" $dir }
    }
}

set patch_cells {}
foreach {all master name body} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)+)\s*\);} $text] {
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] { dict set pins $pin [string trim $net] }
    lappend patch_cells [list [string trim $name _] $master $pins]
}
puts "eco: patch $eco_logic, [llength $patch_cells] cells, [dict size $port_dirs] port bits"

# Every port bit is mapped once, and nothing else.
set inputs {}
foreach {bit kind object} $eco_inputs {
    if {[dict exists $inputs $bit]} { error "eco: patch input $bit is mapped twice" }
    dict set inputs $bit [list $kind $object]
}
set outputs {}
foreach {bit kind object} $eco_outputs {
    if {[dict exists $outputs $bit]} { error "eco: patch output $bit is mapped twice" }
    dict set outputs $bit [list $kind $object]
}
set mapped [concat [dict keys $inputs] [dict keys $outputs]]
foreach bit [dict keys $port_dirs] {
    if {$bit ni $mapped} { error "eco: patch port $bit is not mapped" }
}
foreach bit $mapped {
    if {![dict exists $port_dirs $bit]} { error "eco: mapped port $bit is not in the patch" }
}

# ----------------------------------------------------------------------------
# New scan flops
# ----------------------------------------------------------------------------
# Each takes its neighbour's master, clock leaf and scan_en buffer, and joins
# the chain behind it. The link to the next flop is found through the
# repeaters of the scan path, and the new flops take it over.
set new_insts {}
set previous ""
set previous_like ""
foreach {name like} $eco_flops {
    set neighbour [find_inst $like]
    set flop [odb::dbInst_create $block [$neighbour getMaster] [db_name $name]]
    $flop setLocation {*}[$neighbour getLocation]
    $flop setOrient [$neighbour getOrient]
    lappend new_insts $flop
    puts $record "add\t$name\t[[$neighbour getMaster] getName]\tregister"

    set clock_net [[$neighbour findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock_net
    puts "eco: $name on clock net [$clock_net getName]"

    set enable_net [[$neighbour findITerm SE] getNet]
    set enable_loads [llength [$enable_net getITerms]]
    if {$enable_loads > $max_fanout} { error "eco: scan_en net [$enable_net getName] has no free load for $name" }
    [$flop findITerm SE] connect $enable_net
    puts "eco: $name on scan_en net [$enable_net getName], [expr {$enable_loads - 1}] loads after it"

    set output [odb::dbNet_create $block "${eco_name}_flop_[llength $new_insts]"]
    [$flop findITerm QN] connect $output

    if {$like ne $previous_like} {
        if {$previous ne ""} { $last_successor connect [[$previous findITerm QN] getNet] }
        # first flop behind this neighbour: find the link to its successor
        set frontier [list [[$neighbour findITerm QN] getNet]]
        set successor ""
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { lappend successor $iterm; continue }
                if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
                    set repeater_out [[$inst findITerm Y] getNet]
                    if {$repeater_out ne "NULL"} { lappend frontier $repeater_out }
                }
            }
        }
        if {[llength $successor] != 1} { error "eco: $like has [llength $successor] scan successors" }
        set link_net [$successor getNet]
        $successor disconnect
        [$flop findITerm SI] connect $link_net
        puts "eco: $name takes the link from $like, before [[$successor getInst] getName]"
    } else {
        [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    set previous $flop
    set previous_like $like
    set last_successor $successor
}
$last_successor connect [[$previous findITerm QN] getNet]
puts "eco: [[$last_successor getInst] getName] now follows [$previous getName]"

# ----------------------------------------------------------------------------
# Patch inputs
# ----------------------------------------------------------------------------
# An input port is tapped on the net of its buffer tree nearest the first new
# flop, so that the port keeps its buffer and the tap sees the tree's delay.
lassign [inst_centre [lindex $new_insts 0]] anchor_x anchor_y
set port_nets {}
dict for {bit spec} $inputs {
    lassign $spec kind object
    switch $kind {
        port {
            set bterm [$block findBTerm $object]
            if {$bterm eq "NULL"} { error "eco: no port $object" }
            set best ""
            set best_distance 0
            set frontier [list [$bterm getNet]]
            while {[llength $frontier]} {
                set net [lindex $frontier 0]
                set frontier [lrange $frontier 1 end]
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} continue
                    set inst [$iterm getInst]
                    if {![string match {BUF*} [[$inst getMaster] getName]]} continue
                    set out [[$inst findITerm Y] getNet]
                    lappend frontier $out
                    lassign [inst_centre $inst] x y
                    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $out
                        set best_distance $distance
                    }
                }
            }
            if {$best eq ""} { error "eco: port $object has no buffer" }
            dict set port_nets $bit $best
        }
        flop {
            dict set port_nets $bit [[[find_inst $object] findITerm QN] getNet]
        }
        pin {
            dict set port_nets $bit [[find_iterm $object] getNet]
        }
        output {
            set driver [driver_of [[$block findBTerm $object] getNet]]
            if {$driver eq "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
                error "eco: output $object has no buffer"
            }
            dict set port_nets $bit [[[$driver getInst] findITerm A] getNet]
        }
        default { error "eco: unknown input kind $kind" }
    }
    if {[dict get $port_nets $bit] eq "NULL"} { error "eco: input $bit ($kind $object) has no net" }
    puts $record "tap\t[[dict get $port_nets $bit] getName]\t\t$bit"
}

# ----------------------------------------------------------------------------
# Patch cells and outputs
# ----------------------------------------------------------------------------
dict for {bit spec} $outputs {
    dict set port_nets $bit [odb::dbNet_create $block "${eco_name}_$bit"]
}

set inner_nets {}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master "${eco_name}_$name"]
    lappend new_insts $inst
    puts $record "add\t[$inst getName]\t$master_name\tpatch logic"
    dict for {pin net_name} $pins {
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } else {
            if {![dict exists $inner_nets $net_name]} {
                dict set inner_nets $net_name [odb::dbNet_create $block "${eco_name}_net[string trim $net_name _]"]
            }
            set net [dict get $inner_nets $net_name]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
        $iterm connect $net
    }
}

# The changed pins leave their old nets, which still feed the patch.
dict for {bit spec} $outputs {
    lassign $spec kind object
    switch $kind {
        pin {
            set iterm [find_iterm $object]
        }
        output {
            set iterm [[[driver_of [[$block findBTerm $object] getNet]] getInst] findITerm A]
        }
        default { error "eco: unknown output kind $kind" }
    }
    $iterm disconnect
    $iterm connect [dict get $port_nets $bit]
    puts $record "rewire\t[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t\t$bit"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each patch cell starts at the centre of the cells that it joins, and the
# fill around the start points is taken out. Every start cell is locked, so
# detailed placement moves only the new cells onto the freed sites.
set placed_new [lrange $new_insts 0 [expr {[llength $eco_flops] / 2 - 1}]]
foreach inst [lrange $new_insts [llength $placed_new] end] {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[lsearch -exact $new_insts $other_inst] >= 0 && [lsearch -exact $placed_new $other_inst] < 0} continue
            lassign [inst_centre $other_inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} { lassign [list $anchor_x $anchor_y] sum_x sum_y; set count 1 }
    $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    lappend placed_new $inst
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set window_x [expr {[$block micronsToDbu $eco_fill_window]}]
set removed_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    set box [$inst getBBox]
    foreach new $new_insts {
        lassign [$new getLocation] x y
        if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x
            && [$box yMax] > $y - 2 * $row_height && [$box yMin] < $y + 3 * $row_height} {
            lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
}

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
foreach inst $new_insts { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]]} { $inst setPlacementStatus [dict get $held [$inst getName]] }
}

# Fill that no new cell overlaps goes back under its own name and place.
set kept_fill 0
set lost_fill {}
foreach fill $removed_fill {
    lassign $fill name master_name x y orient
    set master [$db findMaster $master_name]
    set overlap 0
    foreach new $new_insts {
        set box [$new getBBox]
        if {$x < [$box xMax] && $x + [$master getWidth] > [$box xMin]
            && $y < [$box yMax] && $y + [$master getHeight] > [$box yMin]} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        lappend lost_fill $name
        puts $record "remove\t$name\t$master_name\tfill under a new cell"
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept_fill
}
puts "eco: [llength $removed_fill] fill cells lifted, $kept_fill put back, [llength $lost_fill] under new cells"

foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "eco: %-50s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}
connect_supplies

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# Wires of nets whose pins changed are removed, and global routing takes
# only those and the new nets.
set rerouted {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $rerouted $net] < 0} { lappend rerouted $net }
    }
}
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $record "reroute\t[$net getName]\t\t"
}
puts "eco: [llength $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

close $record
set channel [open $report_dir/$design_top.fill_removed.txt w]
puts $channel [join $lost_fill \n]
close $channel

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The chain that holds the neighbours grows by the new flops; its ends stay.
set chain_in [open $::env(ECO_CHAINS)]
set chain_lines [split [string trim [read $chain_in]] \n]
close $chain_in
set scan_in_net [[lindex $new_insts 0] findITerm SI]
set net [$scan_in_net getNet]
set hops 0
while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || [incr hops] > 20000} { error "eco: chain of the new flops not traced to a port" }
    set inst [$driver getInst]
    set input [$inst findITerm SI]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    set net [$input getNet]
}
set port [[lindex [$net getBTerms] 0] getName]
if {![regexp {scan_in\[(\d+)\]} $port -> chain]} { error "eco: chain of the new flops starts at $port" }
set chain_out [open $build_dir/eco_patch/$design_top.chains.tsv w]
puts $chain_out [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
    set fields [split $line \t]
    if {[lindex $fields 0] == $chain} { lset fields 2 [expr {[lindex $fields 2] + [llength $eco_flops] / 2}] }
    puts $chain_out [join $fields \t]
}
close $chain_out
puts "eco: chain $chain takes the new flops"

save_stage eco_patch
