# ============================================================================
# pdn.tcl: power grid from the rails to M9
# ============================================================================

source flow/common.tcl
load_stage taps

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M9 straps, and stacks from the rails straight up to
# M9. The block is fed over its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_space -pitch $m9_pitch \
    -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# M8 runs along the rails, and an M8 strap over the rows would cut the
# rails beneath it off from M9, so M8 straps lie over the memories only.
# The memories' M4 supply stripes reach the M9 straps through stacks where
# these cross them.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY R180 MX} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_stripe -grid memories -layer M8 -width $m8_width -spacing $m8_space -pitch $memory_m8_pitch \
    -offset [expr {$memory_m8_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch $stack_cut_pitch

pdngen

# The memories' pins sit on one edge at a fine pitch, and a stack there
# would block their access. The floorplan places the memories so that no
# M9 strap crosses that strip; any grid via there is an error.
set block [ord::get_db_block]
set strip [expr {int($pin_edge_clearance * 1000)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set x_low [expr {[$box xMax] - $strip}]
        set x_high [$box xMax]
    } else {
        set x_low [$box xMin]
        set x_high [expr {[$box xMin] + $strip}]
    }
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox xMax] <= $x_low || [$sbox xMin] >= $x_high} continue
                if {[$sbox yMax] <= [$box yMin] || [$sbox yMin] >= [$box yMax]} continue
                error "grid via of $net_name at [$sbox xMin] [$sbox yMin] beside the pins of [$inst getName]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
