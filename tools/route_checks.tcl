# ============================================================================
# route_checks.tcl: wiring trace of the layout tool
# ============================================================================
# laypnr's check_wiring traces every net by its metal and counts opens, dead
# ends, rings and wires that overlap along a track or only touch. The flow
# asks for the count through wiring_faults.

proc wiring_faults {} {
    return [check_wiring]
}
