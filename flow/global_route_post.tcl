# ----------------------------------------------------------------------------
# global_route_post.tcl  Slew repair after the timing repair, then timing
#                        and skew after global routing
# ----------------------------------------------------------------------------

# The stock stage repairs the design (slew, capacitance) and then the
# timing, whose sizing and hold buffers change the loads of nets that the
# first repair has passed. On run 10, net29930 (a BUFx5 driving 26 loads,
# among them wire36613, a BUFx12f_SL with 2.3 fF at its input) read
# 164.5 ps at SS on this stage's estimates after both repairs, and 171.8 ps
# in sign-off's extraction; nothing after this stage repairs slew before
# the routing. The design is repaired here once more on the same estimates
# and margin, the cells that it adds are legalized and their nets routed
# again.
if {$::env(GRT_SLEW_REPAIR)} {
  puts "\nSlew after the timing repair, global route parasitics"
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_count 20 -digits 1
  log_cmd global_route -start_incremental
  repair_design_helper
  log_cmd detailed_placement
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
  log_cmd estimate_parasitics -global_routing

  # The buffers that it adds can lengthen paths: on trial 11s the two
  # put before wire36613 took the setup slack from +5.5 to -2.1 ps on the
  # path from u_apply.g_lane[1].q4_accept. Setup is repaired again, and
  # the slew once more after the cells that this sizes up.
  puts "\nSetup after the slew repair, global route parasitics"
  report_worst_slack -max -digits 1
  log_cmd global_route -start_incremental
  repair_timing_helper -setup
  repair_design_helper
  log_cmd detailed_placement
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
  check_placement -verbose
  log_cmd estimate_parasitics -global_routing
  puts "\nSlew after the second repair, global route parasitics"
  report_check_types -max_slew -max_count 20 -digits 1
  write_guides $::env(RESULTS_DIR)/route.guide
}

puts "\nGlobal route parasitics, after repair"
report_tns -max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_design_area
