# ============================================================================
# equiv_netlist.tcl: placed netlist without scan outputs, for equivalence
# ============================================================================

source flow/common.tcl
read_db [stage_file global_place odb]
set block [ord::get_db_block]

# The scan outputs are not in the RTL's function, so they leave the copy
# that is compared; scan_en is held at 0 by the check.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

write_verilog [stage_file global_place equiv.v]
