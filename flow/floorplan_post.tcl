# ----------------------------------------------------------------------------
# floorplan_post.tcl  Scan flops and port placement after floorplan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pins.tcl]
