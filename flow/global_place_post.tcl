# ----------------------------------------------------------------------------
# global_place_post.tcl  Scan stitching and constraint checks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] constraint_check.tcl]
