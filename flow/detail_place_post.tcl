# ----------------------------------------------------------------------------
# detail_place_post.tcl  Supply check and timing after placement
# ----------------------------------------------------------------------------

# Buffers added during placement join the supplies first
global_connect
source [file join [file dirname [info script]] supply_check.tcl]
supply_check

# Timing at SS with placement parasitics
puts "\nPlaced timing, slow corner"
report_tns -max -digits 1
report_wns -max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
