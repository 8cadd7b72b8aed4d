# ----------------------------------------------------------------------------
# trunk_route_reroute.tcl  One reroute pass of the trunks, in a session of its own
# ----------------------------------------------------------------------------

# The router reads the block's obstructions on its first call in a session
# and keeps them on later calls: in run 19, reroute passes made in the trunk
# pass's own session with three different sets of obstructions gave the
# same 11 exceptions at the same coordinates. Each reroute pass therefore
# reads 5_2_route_trunk.odb in a new session, and writes it back with its
# DEF. The trunks whose wiring below M6 lies beyond 2 um of their own pins
# (stray_shapes, the trunk report's rule without the router's patches) lose
# their wires, get lifted guides and are routed again with the obstructions
# of reroute_obstructions (trunk_route_procs.tcl). The number of such
# trunks left is written to 5_2_route_trunk.strays, which the stage reads
# to end its loop; with none at the start the pass routes nothing and
# writes nothing else.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_trunk.odb 5_1_grt.sdc

set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/5_2_route_trunk.nets]
set trunks {}
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "trunk net $name of 5_2_route_trunk.nets is not in 5_2_route_trunk.odb"
  }
  lappend trunks $net
}
close $stream
if {[llength $trunks] == 0} {
  error "5_2_route_trunk.nets names no trunk net"
}
source $::env(KIEWA_FLOW_DIR)/trunk_route_procs.tcl

proc write_strays {count} {
  set stream [open $::env(RESULTS_DIR)/5_2_route_trunk.strays w]
  puts $stream $count
  close $stream
}

set strays {}
set stray_count 0
foreach net $trunks {
  set count [stray_shapes $net]
  if {$count > 0} {
    lappend strays $net
    incr stray_count $count
  }
}
puts "Reroute pass: $stray_count stray shapes on [llength $strays] trunk nets"
foreach net $strays {
  puts "Reroute pass: [$net getName] has [stray_shapes $net] stray shapes"
}
if {[llength $strays] == 0} {
  write_strays 0
  exit
}
if {![env_var_exists_and_non_empty TRUNK_PIN_WINDOW] || $::env(TRUNK_PIN_WINDOW) <= 0} {
  error "a reroute pass needs TRUNK_PIN_WINDOW"
}
set window_reach [expr {round($::env(TRUNK_PIN_WINDOW) * $dbu)}]

# Every other signal net special for the pass, as in the trunk pass; their
# guides were written to 5_2_route_trunk.guide before the trunk pass
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $trunk_names [$net getName]]} continue
  $net setSpecial
  $net clearGuides
  lappend others $net
}

foreach net $strays {
  if {[llength [$net getGuides]] == 0} {
    error "[$net getName] has no guides left for its reroute"
  }
  lift_guides $net
}
set obstructions [reroute_obstructions $block $trunks $strays $window_reach]

# From the second pass on, a trunk still stray is also closed in round its
# stray wiring, which this pass's openings left open
if {$::env(TRUNK_REROUTE_PASS) > 1} {
  set closure [stray_closure $block $trunks $strays $window_reach]
  puts "Reroute pass: [llength $closure] obstructions round the stray wiring"
  lappend obstructions {*}$closure
}
foreach net $strays {
  odb::dbWire_destroy [$net getWire]
}
puts "Reroute pass: [llength $strays] nets routed again, [join $reroute_layers {, }] closed by [llength $obstructions] obstructions"
log_cmd detailed_route {*}[trunk_route_arguments]

foreach net $others {
  $net clearSpecial
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

set stream [open $::env(REPORTS_DIR)/5_2_route_trunk_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
set left 0
foreach net $trunks {
  set count [stray_shapes $net]
  if {$count > 0} {
    puts "Reroute pass: [$net getName] left with $count stray shapes[expr {$net in $strays ? {} : {, not routed again by name}}]"
    incr left
  }
}
puts "Reroute pass: $markers router violations left on the trunks, $left trunk nets with stray wiring"

write_def_in_block_order $block $::env(RESULTS_DIR)/5_2_route_trunk.def
orfs_write_db $::env(RESULTS_DIR)/5_2_route_trunk.odb
write_strays $left
