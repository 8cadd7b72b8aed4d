# ----------------------------------------------------------------------------
# final_images.tcl  Pictures of the routed design
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set reports $::env(REPORTS_DIR)
set die     [[ord::get_db_block] getDieArea]
set area    [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# The view has no size without a window, so every picture names its area
proc picture {file area} {
  save_image -area $area -resolution 0.2 $file
  puts "Picture: $file"
}

# Signal routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
picture $reports/kiewa_routed.png $area

# Clock nets alone
gui::set_display_controls "Nets/Signal" visible false
picture $reports/kiewa_clock.png $area

