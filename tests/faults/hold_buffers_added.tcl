# ============================================================================
# hold_buffers_added.tcl: plant 102 hold buffers on scan links
# ============================================================================

source flow/config.tcl

set layout $build_dir/final/$design_top.odb
read_db $layout
set block [ord::get_db_block]

# One more buffer than the scan-link target allows, so that the class fails
# whatever the layout had before. Each goes ahead of a scan input alone.
set wanted 102
set master [[ord::get_db] findMaster [lindex $hold_cells 0]]
if {$master eq "NULL"} { puts "hold_buffers_added: no master [lindex $hold_cells 0]"; exit 1 }

set added 0
foreach inst [$block getInsts] {
    if {$added == $wanted} break
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set link [$scan_in getNet]

    set buffer [odb::dbInst_create $block $master hold_fault_$added]
    set net [odb::dbNet_create $block hold_fault_net_$added]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $scan_in disconnect
    $scan_in connect $net
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} { $iterm connect $link }
        if {[$iterm getIoType] eq "OUTPUT"} { $iterm connect $net }
    }
    incr added
}
if {$added < $wanted} { puts "hold_buffers_added: only $added scan inputs found"; exit 1 }
puts "hold_buffers_added: $added [$master getName] named hold_fault_* ahead of scan inputs"

write_db $layout
