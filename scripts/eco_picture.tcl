# ============================================================================
# eco_picture.tcl: picture of the area that an ECO changed
# ============================================================================
# Run by OpenROAD itself with QT_QPA_PLATFORM=offscreen. The cells named in
# ECO_CELLS (patterns) are highlighted on the final DEF of FLOW_BUILD_DIR.

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] { read_lef $lef }
read_def $build_dir/final/$design_top.final.def
set block [ord::get_db_block]

set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
set count 0
foreach inst [$block getInsts] {
    set name [string map [list "\\" ""] [$inst getName]]
    set match 0
    foreach pattern $::env(ECO_CELLS) { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    gui::highlight_inst [$inst getName] 0
    incr count
}
if {$count == 0} { error "eco_picture: no cell matches $::env(ECO_CELLS)" }

# A margin of 5 um around the new cells
set margin [$block micronsToDbu 5.0]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    $block dbuToMicrons $value
}]
puts "eco_picture: $count cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
# Cells only, with the new ones highlighted
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1200 $::env(ECO_PICTURE)
exit
