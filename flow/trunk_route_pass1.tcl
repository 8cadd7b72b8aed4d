# ----------------------------------------------------------------------------
# trunk_route_pass1.tcl  Detailed route of the clock trunks on M6 and M7
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(KIEWA_FLOW_DIR)/trunk_route_nets.tcl
source_step_tcl PRE DETAIL_ROUTE

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# ============================================================================
# Trunk nets
# ============================================================================

set block [ord::get_db_block]
set trunks [trunk_nets $block $::env(TRUNK_CLOCKS)]
if {[llength $trunks] == 0} {
  error "no clock trunk net found from $::env(TRUNK_CLOCKS)"
}
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}

# The router leaves special nets alone, so every other signal net is made
# special for this pass and the trunks are the only nets it routes. The
# guides of every net are written out for the second pass first, and the
# other nets then lose theirs, since the router stops on the guides of a
# special net (DRT-0218).
write_guides $::env(RESULTS_DIR)/5_2_route_trunk.guide
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $trunk_names [$net getName]]} continue
  $net setSpecial
  $net clearGuides
  lappend others $net
}
puts "Trunk pass: [llength $trunks] trunk nets routed, [llength $others] other nets left for the second pass"

# ============================================================================
# Layers closed outside pin access
# ============================================================================

# The guides alone do not hold the router to M6 and M7 (run 08's global
# route gave 2,620 exceptions on 242 trunk nets), and with its lowest
# routing layer set to M6 it makes no vias below V6 and cannot reach the
# pins. Most exceptions of runs 09 to 17 are steps of an M6 trunk from one
# track to the next at the via stacks of the power grid: each stack's M6
# landing is 0.054 um on a side and so keeps the wide-metal spacing of
# 0.072 um, which leaves about one M6 track in seven clear of the stacks of
# both supplies, and the router makes the step with a V5 via down, an M5
# jog and a V5 via up, or with a short M4 wire between two V4 vias.
# With TRUNK_PIN_WINDOW set (in um), the layers of TRUNK_CLOSED_LAYERS are
# covered with obstructions for this pass, except in a window round each
# pin of a trunk net: the pin widened by TRUNK_PIN_WINDOW and rounded out to
# a 0.27 um grid. The obstructions are rows of grid cells, merged where rows
# repeat. Every path from M6 down to a pin passes M5, so M5 closed alone
# keeps all wiring below M6 inside the windows and leaves the router M7 for
# the steps, while M2 to M4 stay open for pin access. On run 09's global
# route, with M2 to M5 closed, trials were stopped part-way through the
# router's second iteration at 256 (windows of 0.3 um) and 287 (1.7 um)
# violations, read against the 17 at the end of that iteration without
# obstructions; the pass without obstructions had 280 at the same point
# (run 17's log). With M5 closed, the trunk pass of run 19 reached no
# violation at both window sizes.
source $::env(KIEWA_FLOW_DIR)/trunk_route_procs.tcl

set obstructions {}
set window_reach 0
if {[env_var_exists_and_non_empty TRUNK_PIN_WINDOW] && $::env(TRUNK_PIN_WINDOW) > 0} {
  set window_reach [expr {round($::env(TRUNK_PIN_WINDOW) * $dbu)}]
  set obstructions [close_outside $block [pin_boxes $trunks $window_reach] $closed_layers]
  puts "Trunk pass: [join $closed_layers {, }] closed by [llength $obstructions] obstructions outside pin windows of $::env(TRUNK_PIN_WINDOW) um"
} else {
  puts "Trunk pass: no obstructions (TRUNK_PIN_WINDOW not set)"
}

# ============================================================================
# Route
# ============================================================================

set arguments [trunk_route_arguments]
log_cmd detailed_route {*}$arguments

foreach net $others {
  $net clearSpecial
}

# Antenna repair of the trunks as the stock stage does it, checked with
# the other nets ordinary again and routed with them special
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iterations 0
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    foreach net $others {
      $net setSpecial
    }
    detailed_route {*}$arguments
    foreach net $others {
      $net clearSpecial
    }
    incr iterations
  }
}

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# The second pass holds the trunks, so it cannot repair what is left here
set stream [open $::env(REPORTS_DIR)/5_2_route_trunk_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "Trunk pass: $markers router violations left on the trunks"

# ============================================================================
# Results
# ============================================================================

set stream [open $::env(RESULTS_DIR)/5_2_route_trunk.nets w]
foreach net $trunks {
  puts $stream [$net getName]
}
close $stream

write_def_in_block_order $block $::env(RESULTS_DIR)/5_2_route_trunk.def
orfs_write_db $::env(RESULTS_DIR)/5_2_route_trunk.odb
