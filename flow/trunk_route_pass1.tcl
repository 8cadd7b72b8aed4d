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
# Lower layers closed outside pin access
# ============================================================================

# The guides alone do not hold the router to M6 and M7 (run 08's global
# route gave 2,620 exceptions on 242 trunk nets), and with its lowest
# routing layer set to M6 it makes no vias below V6 and cannot reach the
# pins. With TRUNK_PIN_WINDOW set (in um), M2 to M5 are covered with
# obstructions for this pass, except in a window round each pin of a trunk
# net: the pin widened by TRUNK_PIN_WINDOW and rounded out to a 0.27 um
# grid. The obstructions are rows of grid cells, merged where rows repeat.
# On run 09's global route the router did not converge with them: with
# windows of 0.3 um it had 256 violations after its second iteration, and
# with 1.7 um (inside the 2 um of pin access that the trunk report allows)
# 287 at 40% of that iteration, against 17 without obstructions. Both
# trials were stopped, and the stage runs without obstructions by default.
set obstructions {}
if {[env_var_exists_and_non_empty TRUNK_PIN_WINDOW] && $::env(TRUNK_PIN_WINDOW) > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(0.27 * $dbu)}]
  set reach [expr {round($::env(TRUNK_PIN_WINDOW) * $dbu)}]
  set die [$block getDieArea]
  set columns [expr {([$die dx] + $step - 1) / $step}]
  set rows [expr {([$die dy] + $step - 1) / $step}]

  set windows [dict create]
  foreach net $trunks {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      set left   [expr {max(0, ([$box xMin] - $reach - [$die xMin]) / $step)}]
      set right  [expr {min($columns - 1, ([$box xMax] + $reach - [$die xMin]) / $step)}]
      set bottom [expr {max(0, ([$box yMin] - $reach - [$die yMin]) / $step)}]
      set top    [expr {min($rows - 1, ([$box yMax] + $reach - [$die yMin]) / $step)}]
      for {set row $bottom} {$row <= $top} {incr row} {
        dict lappend windows $row [list $left $right]
      }
    }
  }

  # Closed runs of each row, a run that goes on in the next row extended
  set closed {}
  set running [dict create]
  for {set row 0} {$row <= $rows} {incr row} {
    set runs {}
    if {$row < $rows} {
      set column 0
      if {[dict exists $windows $row]} {
        foreach window [lsort -integer -index 0 [dict get $windows $row]] {
          lassign $window left right
          if {$left > $column} {
            lappend runs [list $column [expr {$left - 1}]]
          }
          set column [expr {max($column, $right + 1)}]
        }
      }
      if {$column < $columns} {
        lappend runs [list $column [expr {$columns - 1}]]
      }
    }
    set next [dict create]
    foreach run $runs {
      dict set next $run [expr {[dict exists $running $run] ? [dict get $running $run] : $row}]
    }
    dict for {run first} $running {
      if {![dict exists $next $run]} {
        lappend closed [list {*}$run $first [expr {$row - 1}]]
      }
    }
    set running $next
  }

  set tech [ord::get_db_tech]
  foreach layer_name {M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    foreach rect $closed {
      lassign $rect left right bottom top
      lappend obstructions [odb::dbObstruction_create $block $layer \
        [expr {[$die xMin] + $left * $step}] [expr {[$die yMin] + $bottom * $step}] \
        [expr {min([$die xMax], [$die xMin] + ($right + 1) * $step)}] \
        [expr {min([$die yMax], [$die yMin] + ($top + 1) * $step)}]]
    }
  }
  puts "Trunk pass: M2 to M5 closed by [llength $obstructions] obstructions outside the pin windows"
} else {
  puts "Trunk pass: no obstructions (TRUNK_PIN_WINDOW not set)"
}

# ============================================================================
# Route
# ============================================================================

# The router's own pin access stops (DRT-0300) or crashes when it writes the
# access points of the pins of special nets, so the pass takes the access
# points that global routing stored
set arguments [list -no_pin_access -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_2_route_trunk_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_trunk.log]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0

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

write_def $::env(RESULTS_DIR)/5_2_route_trunk.def
orfs_write_db $::env(RESULTS_DIR)/5_2_route_trunk.odb
