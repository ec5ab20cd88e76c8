# ============================================================================
# equiv_netlist.tcl: placed netlist without scan outputs and spares
# ============================================================================

source flow/common.tcl
read_db [stage_file global_place odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The spare groups are not in the RTL, so they leave the copy that is
# compared. This is only sound while each group stands alone: a tie may feed
# its own group's inputs, and every other spare output must be open.
set spare_insts {}
set spare_nets {}
set misused {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_([a-z]+)\d+$} [$inst getName] -> group kind]} continue
    lappend spare_insts $inst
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
        }
        foreach port [$net getBTerms] { lappend misused "$driver drives port [$port getName]" }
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

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# The scan outputs are not in the RTL's function, so they leave the copy
# that is compared; scan_en is held at 0 by the check.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

write_verilog [stage_file global_place equiv.v]
