# ============================================================================
# picture.tcl: layout picture of the final DEF
# ============================================================================
# Run by OpenROAD itself, which draws with QT_QPA_PLATFORM=offscreen.

source flow/config.tcl

set layout $build_dir/final/$design_top.final.def
if {[info exists ::env(PICTURE_DEF)]} { set layout $::env(PICTURE_DEF) }

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] { read_lef $lef }
read_def $layout

gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 [file rootname $layout].png
