# ============================================================================
# scan_swap.tcl: every flop replaced by its scan twin
# ============================================================================

source flow/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The twins add SE and SI, so the masters cannot be swapped in place. Each
# flop is rebuilt under its own name on the same nets, with SE on scan_en.
# SI stays open until the chains are stitched after a first placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name ""
    foreach {plain twin} $scan_twins {
        if {[string match ${plain}_* $master_name]} { set twin_name [string map [list $plain $twin] $master_name] }
    }
    if {$twin_name eq ""} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops"

# Every flop must now have a scan input.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$inst findITerm SI] eq "NULL" && ![$master isBlock]} {
        set name [$master getName]
        if {![string match ICG* $name] && ![string match DHL* $name] && ![string match DLL* $name]} {
            error "flop [$inst getName] ($name) has no scan twin"
        }
    }
}

save_stage scan_swap
