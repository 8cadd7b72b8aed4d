# ----------------------------------------------------------------------------
# routed_image.tcl  Picture of the routed design
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set die  [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set file $::env(ROUTED_IMAGE)

# Signal and clock wiring over the cells, without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# About 600 pixels across the die, small enough for the README
save_image -area $area -resolution 0.35 $file
puts "Picture: $file"
