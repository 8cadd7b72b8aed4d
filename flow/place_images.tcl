# ----------------------------------------------------------------------------
# place_images.tcl  Pictures of the placed design
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(REPORTS_DIR)
set die     [[ord::get_db_block] getDieArea]
set area    [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# The view has no size without a window, so every picture names its area
proc picture {file area} {
  save_image -area $area -resolution 0.2 $file
  puts "Picture: $file"
}

# Placement
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
picture $reports/kiewa_placed.png $area

# Routing congestion from a global route
global_route -congestion_iterations 30 -allow_congestion
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
picture $reports/kiewa_congestion.png $area
gui::set_display_controls "Heat Maps/Routing Congestion" visible false

# Power grid
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
picture $reports/kiewa_power.png $area
