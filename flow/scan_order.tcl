# ============================================================================
# scan_order.tcl: scan chains ordered by the clock tree, then hold repair
# ============================================================================
# Scan links between flops on different branches of the tree failed hold
# before repair, those between flops on one leaf rarely did (record H1). Once
# the tree is built, each clock's flops are therefore ordered by a
# depth-first walk of its tree, so that consecutive flops share their leaf
# and consecutive leaves their deepest common buffer (record N7), and cut
# into chains of equal length. Ports, clocks and the rule for the chain ends
# are those of scan_stitch.tcl.

source flow/common.tcl
load_stage cts

set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { return $iterm } }
    return ""
}

proc is_repeater {inst} {
    expr {[string match {BUF*} [[$inst getMaster] getName]] || [string match {INV*} [[$inst getMaster] getName]]}
}

# ----------------------------------------------------------------------------
# Order by the tree
# ----------------------------------------------------------------------------
# Spare flops have SI but sit on no clock net, their pins tied low. They
# stay out of the chains and keep their ties.
proc is_scan_flop {inst} {
    expr {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]}
}

proc clock_output {inst} {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
    $output getNet
}

proc sinks_below {net} {
    global sinks
    set name [$net getName]
    if {[info exists sinks($name)]} { return $sinks($name) }
    set below {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            lappend below $inst
        } elseif {[set output [clock_output $inst]] ne ""} {
            lappend below {*}[sinks_below $output]
        }
    }
    set sinks($name) $below
    return $below
}

proc distance {inst x y} {
    global place
    lassign $place($inst) u v
    expr {abs($u - $x) + abs($v - $y)}
}

# Depth-first from the clock port. At every clock net the children (each
# buffer or clock gate with the flops below it, and the net's own flops as
# one group) are taken nearest first: next comes the child that holds the
# flop nearest to the last flop walked, ties to the first by name. The
# flops of a leaf follow the same rule one by one.
proc walk {net x y} {
    global place
    set children {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            set place($inst) [$inst getLocation]
            lappend flops [list [$inst getName] $inst]
        } elseif {[set output [clock_output $inst]] ne "" && [llength [sinks_below $output]]} {
            lappend children [list [$inst getName] net $output]
        }
    }
    if {[llength $flops]} {
        set flops [lmap entry [lsort -index 0 $flops] { lindex $entry 1 }]
        lappend children [list [[lindex $flops 0] getName] leaf $flops]
    }
    set children [lsort -index 0 $children]

    set walked {}
    while {[llength $children]} {
        set best 0
        set nearest Inf
        set index 0
        foreach child $children {
            lassign $child name kind item
            foreach inst [expr {$kind eq "leaf" ? $item : [sinks_below $item]}] {
                if {![info exists place($inst)]} { set place($inst) [$inst getLocation] }
                set gap [distance $inst $x $y]
                if {$gap < $nearest} { set nearest $gap; set best $index }
            }
            incr index
        }
        lassign [lindex $children $best] name kind item
        set children [lreplace $children $best $best]
        if {$kind eq "net"} {
            lappend walked {*}[walk $item $x $y]
            lassign $place([lindex $walked end]) x y
            continue
        }
        while {[llength $item]} {
            set next 0
            set nearest Inf
            for {set i 0} {$i < [llength $item]} {incr i} {
                set gap [distance [lindex $item $i] $x $y]
                if {$gap < $nearest} { set nearest $gap; set next $i }
            }
            lappend walked [lindex $item $next]
            lassign $place([lindex $item $next]) x y
            set item [lreplace $item $next $next]
        }
    }
    return $walked
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# A synchronizer's first stage takes its data, through a few gates at
# most, from a flop of the other clock or from the asynchronous reset; no
# chain may end on one (scan_stitch.tcl). Port buffers count as gates here.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set gate [$driver getInst]
        set next [$gate findITerm CLK]
        if {$next eq "NULL"} { set next [$gate findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc first_stage {inst domain} {
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 6} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { if {[$bterm getName] eq "rst_core_n"} { return 1 } }
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {[$source findITerm SI] ne "NULL"} {
                if {[clock_of $source] ne $domain} { return 1 }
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
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    } elseif {[$inst findITerm SI] ne "NULL"} {
        incr spare_flops
    }
}
puts "Spare flops left out of the chains: $spare_flops"

set chains {}
set chain_index 0
set walked 0
dict for {domain count} $scan_chains {
    set port [$block findBTerm $domain]
    set box [$port getBBox]
    set ordered [walk [$port getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set total [llength $ordered]
    incr walked $total
    foreach inst $ordered {
        if {[clock_of $inst] ne $domain} { error "[$inst getName] is walked from $domain but clocked by [clock_of $inst]" }
    }

    # A chain that would end on a synchronizer's first stage takes the
    # nearest other flop as its last, from its own part of the walk or,
    # where that holds only such flops (the shadow registers walk as one
    # block), from the next part. The lengths stay equal.
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        if {![first_stage [lindex $ordered $last] $domain]} continue
        set found -1
        for {set j [expr {$last - 1}]} {$j >= $first && $found < 0} {incr j -1} {
            if {![first_stage [lindex $ordered $j] $domain]} { set found $j }
        }
        for {set j [expr {$last + 1}]} {$j < $total && $found < 0} {incr j} {
            if {![first_stage [lindex $ordered $j] $domain]} { set found $j }
        }
        if {$found < 0} { error "no flop of $domain can end chain [expr {$chain_index + $k}]" }
        set inst [lindex $ordered $found]
        set ordered [linsert [lreplace $ordered $found $found] $last $inst]
    }
    for {set k 0} {$k < $count} {incr k} {
        set chain [lrange $ordered [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        lappend chains [list $chain_index $domain $chain]
        incr chain_index
    }
}
if {$walked != $scan_flops} { error "the walk of the trees reached $walked of $scan_flops scan flops" }

# ----------------------------------------------------------------------------
# Ends at the ports
# ----------------------------------------------------------------------------
# scan_in reaches its first SI through the port buffer; scan_out is reached
# from the last flop's QN through the port buffer. Both stay, and only the
# flop at either end changes.
proc first_scan_net {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                if {[[$iterm getMTerm] getName] eq "SI"} { return $current }
                set inst [$iterm getInst]
                if {[is_repeater $inst]} { lappend next [[$inst findITerm Y] getNet] }
            }
        }
        set frontier $next
    }
    error "no scan input reached from [$net getName]"
}

# The load that starts the port's own path: walking back from the port
# through repeaters whose input serves nothing else, the input of the last
# one, or the port itself. The repeaters may invert; the shift test learns
# each chain's polarity.
proc last_scan_load {port} {
    set net [$port getNet]
    set load $port
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { error "[$port getName] has no driver" }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} { return $load }
        if {![is_repeater $inst]} { error "[$port getName] is driven by [$inst getName]" }
        set load [$inst findITerm A]
        set net [$load getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
        if {[llength $loads] > 1 || [llength [$net getBTerms]]} { return $load }
    }
    error "[$port getName] is not reached from a flop"
}

set port_ends {}
foreach entry $chains {
    set index [lindex $entry 0]
    set in_net [first_scan_net [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set out_load [last_scan_load [$block findBTerm "scan_out\[$index\]"]]
    dict set port_ends $index [list $in_net $out_load]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Every scan input leaves its net. Repeaters that then drive nothing (hold
# buffers of the old links) go with their nets.
set old_nets {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { dict set old_nets [[$si getNet] getName] 1 }
    $si disconnect
}

proc qn_net {inst index position} {
    global block
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_order_link_${index}_$position"]
        $qn connect $net
    }
    return $net
}

file mkdir [file dirname [stage_file scan_order chains.tsv]]
set report [open [stage_file scan_order chains.tsv] w]
puts $report "chain\tclock\tlength\tfirst\tlast"
foreach entry $chains {
    lassign $entry index domain chain
    lassign [dict get $port_ends $index] in_net out_load
    [[lindex $chain 0] findITerm SI] connect $in_net
    for {set i 1} {$i < [llength $chain]} {incr i} {
        [[lindex $chain $i] findITerm SI] connect [qn_net [lindex $chain $i-1] $index $i]
    }
    set out_net [qn_net [lindex $chain end] $index end]
    $out_load disconnect
    $out_load connect $out_net
    puts $report "$index\t$domain\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
    puts [format "Scan chain %d on %-8s %5d flops" $index $domain [llength $chain]]
}
close $report

set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1 || [$net getSigType] eq "CLOCK"} continue
        $output disconnect
        odb::dbNet_destroy $net
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} { odb::dbNet_destroy $input }
        incr removed
        set again 1
    }
}
dict for {name _} $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "Repeaters left without loads and removed: $removed"

# A link adds a sink to its flop's output net, which can take a net at the
# fanout limit over it.
if {$scan_link_repair} {
    set_opt_config -copy_registers off -default_max_fanout $max_fanout
    estimate_parasitics -placement
    repair_design
}

# ----------------------------------------------------------------------------
# Links by what their flops share
# ----------------------------------------------------------------------------
proc leaf_of {inst} { [driver_of [[$inst findITerm CLK] getNet]] getInst }
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return "" }
        set gate [[driver_of $net] getInst]
        if {[$gate findITerm GCLK] ne "NULL"} { return [$gate getName] }
        set net [[$gate findITerm A] getNet]
    }
    return ""
}

# The clock drivers from a flop up to the port, leaf first.
proc clock_drivers {inst} {
    set drivers {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && ![llength [$net getBTerms]]} {incr depth} {
        set gate [[driver_of $net] getInst]
        lappend drivers [$gate getName]
        set next [$gate findITerm CLK]
        if {$next eq "NULL"} { set next [$gate findITerm A] }
        set net [$next getNet]
    }
    return $drivers
}

set shares [dict create leaf 0 gate 0 other 0]
set apart {}
set length 0.0
foreach entry $chains {
    set chain [lindex $entry 2]
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set a [lindex $chain $i-1]
        set b [lindex $chain $i]
        if {[leaf_of $a] eq [leaf_of $b]} {
            dict incr shares leaf
        } elseif {[gate_of $a] eq [gate_of $b]} {
            dict incr shares gate
        } else {
            dict incr shares other
        }
        set launch [clock_drivers $a]
        set capture [clock_drivers $b]
        set below 0
        while {$below < [llength $capture] && [lindex $capture $below] ni $launch} { incr below }
        dict incr apart $below
        lassign [$a getLocation] xa ya
        lassign [$b getLocation] xb yb
        set length [expr {$length + (abs($xa - $xb) + abs($ya - $yb)) / 1000.0}]
    }
}

# Release 2.0 (run V6) ordered the leaves along the curve by their centre.
set release_links {leaf 6553 gate 228 other 775 length 27575}

set report_dir $build_dir/scan_order
file mkdir $report_dir
set lines {}
lappend lines [format "%-28s %8s %8s" "Scan links" "order" "2.0"]
foreach {key label} {leaf "on one leaf" gate "on one clock gate" other "across branches"} {
    lappend lines [format "%-28s %8d %8d" $label [dict get $shares $key] [dict get $release_links $key]]
}
lappend lines [format "%-28s %8.0f %8.0f" "length um" $length [dict get $release_links length]]
lappend lines "Links by capture drivers below the common one (0: one leaf)"
foreach count [lsort -integer [dict keys $apart]] {
    lappend lines [format "%-28s %8d" "  $count apart" [dict get $apart $count]]
}
set out [open $report_dir/links.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
connect_supplies
estimate_parasitics -placement

# Endpoints short of the repair margin before repair, by kind.
proc hold_short {margin} {
    set kinds [dict create SI 0 D 0 memory 0 other 0]
    foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
        if {[$end is_unconstrained]} continue
        set pin [$end pin]
        set cell [$pin instance]
        if {$cell ne "NULL" && [string match fake* [get_property $cell ref_name]]} {
            dict incr kinds memory
        } elseif {$cell ne "NULL" && [get_property $pin lib_pin_name] in {SI D}} {
            dict incr kinds [get_property $pin lib_pin_name]
        } else {
            dict incr kinds other
        }
    }
    return $kinds
}
# The chains' first and last flops moved, so the paths from scan_in and to
# scan_out are repaired for setup first.
repair_setup scan_order
detailed_placement
estimate_parasitics -placement

set before [hold_short $hold_repair_margin]
set out [open $report_dir/hold_before.rpt w]
puts $out "Endpoints under $hold_repair_margin ps of hold slack before repair: $before"
close $out
puts "Endpoints under $hold_repair_margin ps of hold slack before repair: $before"

repair_hold
detailed_placement
connect_supplies
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_skew > $report_dir/skew.rpt
report_clock_arrivals $report_dir/arrivals.rpt
report_checks -path_delay max -group_path_count 10 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage scan_order def
