# ============================================================================
# count_gated_flops.tcl: flops behind each group of clock gates
# ============================================================================

source flow/config.tcl

set layout $build_dir/final/$design_top.odb
if {![file exists $layout]} { puts "count_gated_flops: $layout is missing"; exit 1 }
if {![info exists ::env(GATED_FLOPS_OUT)]} { puts "count_gated_flops: GATED_FLOPS_OUT is not set"; exit 1 }
read_db $layout
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Source of each flop clock
# ----------------------------------------------------------------------------
# The clock pin is followed up through buffers and inverters of the tree to
# the output of a clock gate or to a port.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "OUTPUT"} { set driver $term }
        }
        if {$driver eq ""} { return [list none [$net getName]] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [list gate [$inst getName]] }
        if {![string match BUF* $master] && ![string match INV* $master]} { return [list other [$inst getName]] }
        set net [[$inst findITerm A] getNet]
    }
    return [list none ""]
}

# Gate groups, matched in order against the gate's name.
set groups {
    register_file_words u_register_file.*
    shadow              u_shadow.*
    matrix_columns      u_matrix.g_column*
    normalizer          u_normalizer.*
    sequencer_return    u_sequencer.u_clock_gate_return*
}

set flops 0
set gates_of {}
set flops_of {}
set ungated {}
set clock_of {}
set domain {}
set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} continue
    incr flops
    lassign [clock_source [[$inst findITerm CLK] getNet]] kind name
    switch $kind {
        port {
            dict incr ungated $name
            dict incr domain $name
        }
        gate {
            set group ""
            foreach {candidate pattern} $groups {
                if {[string match $pattern $name]} { set group $candidate; break }
            }
            if {$group eq ""} { lappend faults "[$inst getName]: gate $name is in no group"; continue }
            dict set gates_of $group $name 1
            dict incr flops_of $group
            if {![dict exists $clock_of $group]} {
                set gate [$block findInst $name]
                lassign [clock_source [[$gate findITerm CLK] getNet]] gate_kind clock
                if {$gate_kind ne "port"} { lappend faults "gate $name: clock from $gate_kind $clock"; continue }
                dict set clock_of $group $clock
            }
            dict incr domain [dict get $clock_of $group]
        }
        default { lappend faults "[$inst getName]: clock from $kind $name" }
    }
}

if {!$flops} { puts "count_gated_flops: no scan flop in $layout"; exit 1 }
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] { puts "count_gated_flops: $fault" }
    puts "count_gated_flops: [llength $faults] flops not traced"
    exit 1
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set out [open $::env(GATED_FLOPS_OUT) w]
set gated 0
set all_gates 0
set line "%-22s %-9s %6s %7s %9s %9s"
puts $out [format $line group clock gates flops "of all" "of clock"]
foreach {group pattern} $groups {
    set gates [expr {[dict exists $gates_of $group] ? [dict size [dict get $gates_of $group]] : 0}]
    set count [expr {[dict exists $flops_of $group] ? [dict get $flops_of $group] : 0}]
    if {!$count} { puts "count_gated_flops: no flop behind the $group gates"; exit 1 }
    incr gated $count
    incr all_gates $gates
    set clock [dict get $clock_of $group]
    puts $out [format $line $group $clock $gates $count [format %.1f%% [expr {100.0 * $count / $flops}]] \
        [format %.1f%% [expr {100.0 * $count / [dict get $domain $clock]}]]]
}
puts $out [format $line "gated, total" "" $all_gates $gated [format %.1f%% [expr {100.0 * $gated / $flops}]] ""]
dict for {port count} $ungated {
    puts $out [format $line "no gate" $port "" $count [format %.1f%% [expr {100.0 * $count / $flops}]] \
        [format %.1f%% [expr {100.0 * $count / [dict get $domain $port]}]]]
}
puts $out [format $line flops "" "" $flops "" ""]
close $out
