# ============================================================================
# clock_sink.tcl: plant a point register on the clock tree's root
# ============================================================================

source flow/config.tcl

set layout $build_dir/final/$design_top.odb
read_db $layout
set block [ord::get_db_block]

# The register leaves its leaf buffer for the net at the trunk's end, so it
# skips the balanced levels of the tree.
set register [$block findInst {u_ingress.point_q\[52\]$_DFFE_PP_}]
set root [$block findNet clk_core_tap]
if {$register eq "NULL" || $root eq "NULL"} {
    puts "clock_sink: register or clk_core_tap not found in $layout"
    exit 1
}
set clock_pin [$register findITerm CLK]
set leaf [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $root
puts "clock_sink: [$register getName]/CLK moved from [$leaf getName] to [$root getName]"

write_db $layout
