# ============================================================================
# equiv_netlist.tcl: placed netlist without scan outputs and spares
# ============================================================================

source flow/common.tcl
set stage global_place
if {[info exists ::env(EQUIV_STAGE)]} { set stage $::env(EQUIV_STAGE) }
read_db [stage_file $stage odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spares of a gate patch
# ----------------------------------------------------------------------------
# With ECO_TABLE set to one or more tables, the spares that their spare
# rows name carry logic and stay, as does a tie that still feeds one of them.
set used {}
if {[info exists ::env(ECO_TABLE)]} {
    foreach table $::env(ECO_TABLE) {
        set rows 0
        set channel [open $table]
        foreach line [split [read $channel] \n] {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "spare"} continue
            if {[$block findInst [lindex $fields 1]] eq "NULL"} {
                error "[lindex $fields 1] of $table is not in the layout"
            }
            dict set used [lindex $fields 1] 1
            incr rows
        }
        close $channel
        if {!$rows} { error "$table has no spare row" }
    }
}

# A used spare flop takes the name that synthesis gave its register, which
# ECO_REGISTERS pairs with it (SPARE=REGISTER), so that the equivalence
# checker pairs the two registers by name.
if {[info exists ::env(ECO_REGISTERS)]} {
    foreach entry $::env(ECO_REGISTERS) {
        lassign [split $entry =] spare register
        if {![dict exists $used $spare]} { error "$spare is no spare of the gate patch" }
        set inst [$block findInst $spare]
        $inst setDoNotTouch 0
        if {![$inst rename $register]} { error "$spare cannot take the name $register" }
        $inst setDoNotTouch 1
        dict unset used $spare
        dict set used $register 1
        puts "equiv_netlist: $spare named $register"
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The spare groups are not in the RTL, so they leave the copy that is
# compared. This is only sound while each group stands alone: a tie may feed
# its own group's inputs, and every other spare output must be open.
set spare_insts {}
set spare_nets {}
set misused {}
set kept_ties 0
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_([a-z]+)\d+$} [$inst getName] -> group kind]} continue
    if {[dict exists $used [$inst getName]]} continue
    set feeds_used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        dict set spare_nets [$net getName] $net
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$inst getName]/[[$iterm getMTerm] getName]
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            set name [[$load getInst] getName]
            if {$kind ne "tie" || [$load getIoType] ne "INPUT" || ![string match ${group}_* $name]} {
                lappend misused "$driver drives $name/[[$load getMTerm] getName]"
            }
            if {[dict exists $used $name]} { set feeds_used 1 }
        }
        foreach port [$net getBTerms] { lappend misused "$driver drives port [$port getName]" }
    }
    if {$feeds_used} {
        incr kept_ties
    } else {
        lappend spare_insts $inst
    }
}
foreach line [lrange $misused 0 9] { puts "equiv_netlist: $line" }
if {[llength $misused]} {
    error "[llength $misused] loads on spare outputs other than their own group's inputs"
}

# The spares and their tie nets are dont_touch in the layout, which the
# database enforces on removal, so the marks are cleared first.
foreach net [dict values $spare_nets] { $net setDoNotTouch 0 }
foreach inst $spare_insts {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
set dropped 0
foreach net [dict values $spare_nets] {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    incr dropped
}
puts "equiv_netlist: [llength $spare_insts] spare cells and $dropped of their nets left out"
if {[dict size $used]} {
    puts "equiv_netlist: [dict size $used] spares of the gate patch and $kept_ties of their ties kept"
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# The scan outputs are not in the RTL's function, so they leave the copy
# that is compared; scan_en is held at 0 by the check.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

write_verilog [stage_file $stage equiv.v]
