# ----------------------------------------------------------------------------
# trunk_route_procs.tcl  Obstructions, stray wiring and guides of the trunk pass
# ----------------------------------------------------------------------------

# Sourced by trunk_route_pass1.tcl and trunk_route_reroute.tcl with the
# block loaded and $block set.

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set closed_layers [expr {[env_var_exists_and_non_empty TRUNK_CLOSED_LAYERS] ? $::env(TRUNK_CLOSED_LAYERS) : {M5}}]
set reroute_layers [expr {[env_var_exists_and_non_empty TRUNK_REROUTE_LAYERS] ? $::env(TRUNK_REROUTE_LAYERS) : {M2 M3 M4 M5}}]
foreach layer_name $closed_layers {
  if {[[ord::get_db_tech] findLayer $layer_name] eq "NULL"} {
    error "TRUNK_CLOSED_LAYERS names $layer_name, which the technology does not have"
  }
}
foreach layer_name $reroute_layers {
  if {[[ord::get_db_tech] findLayer $layer_name] eq "NULL"} {
    error "TRUNK_REROUTE_LAYERS names $layer_name, which the technology does not have"
  }
}
foreach layer_name $closed_layers {
  if {$layer_name ni $reroute_layers} {
    lappend reroute_layers $layer_name
  }
}

# Router options of the trunk pass and its reroute passes. The router's own
# pin access stops (DRT-0300) or crashes when it writes the access points
# of the pins of special nets, so the passes take the access points that
# global routing stored.
proc trunk_route_arguments {} {
  set arguments [list -no_pin_access -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_2_route_trunk_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_trunk.log]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  return $arguments
}

# Pin boxes of nets, each widened by reach (database units)
proc pin_boxes {nets reach} {
  set boxes {}
  foreach net $nets {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  return $boxes
}

# Obstructions on the given layers outside the open boxes, each box rounded
# out to a grid of 0.27 um or the one given: rows of grid cells, a closed run
# that goes on in the next row extended. The whole die is closed, or the
# region given (a box in database units, rounded out to the grid).
proc close_outside {block open_boxes layers {region {}} {grid 0.27}} {
  global dbu die
  set step [expr {round($grid * $dbu)}]
  set columns [expr {([$die dx] + $step - 1) / $step}]
  set rows [expr {([$die dy] + $step - 1) / $step}]
  set c0 0
  set c1 [expr {$columns - 1}]
  set r0 0
  set r1 [expr {$rows - 1}]
  if {$region ne {}} {
    lassign $region x0 y0 x1 y1
    set c0 [expr {max(0, ($x0 - [$die xMin]) / $step)}]
    set c1 [expr {min($columns - 1, ($x1 - [$die xMin]) / $step)}]
    set r0 [expr {max(0, ($y0 - [$die yMin]) / $step)}]
    set r1 [expr {min($rows - 1, ($y1 - [$die yMin]) / $step)}]
  }

  set windows [dict create]
  foreach box $open_boxes {
    lassign $box x0 y0 x1 y1
    set left   [expr {max(0, ($x0 - [$die xMin]) / $step)}]
    set right  [expr {min($columns - 1, ($x1 - [$die xMin]) / $step)}]
    set bottom [expr {max($r0, ($y0 - [$die yMin]) / $step)}]
    set top    [expr {min($r1, ($y1 - [$die yMin]) / $step)}]
    if {$right < $c0 || $left > $c1} continue
    for {set row $bottom} {$row <= $top} {incr row} {
      dict lappend windows $row [list $left $right]
    }
  }

  set closed {}
  set running [dict create]
  for {set row $r0} {$row <= $r1 + 1} {incr row} {
    set runs {}
    if {$row <= $r1} {
      set column $c0
      if {[dict exists $windows $row]} {
        foreach window [lsort -integer -index 0 [dict get $windows $row]] {
          lassign $window left right
          if {$left > $column} {
            lappend runs [list $column [expr {$left - 1}]]
          }
          set column [expr {max($column, $right + 1)}]
        }
      }
      if {$column <= $c1} {
        lappend runs [list $column $c1]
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

  set obstructions {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach rect $closed {
      lassign $rect left right bottom top
      lappend obstructions [odb::dbObstruction_create $block $layer \
        [expr {[$die xMin] + $left * $step}] [expr {[$die yMin] + $bottom * $step}] \
        [expr {min([$die xMax], [$die xMin] + ($right + 1) * $step)}] \
        [expr {min([$die yMax], [$die yMin] + ($top + 1) * $step)}]]
    }
  }
  return $obstructions
}

# Wiring of a net below M6 (M1 to M5, V1 to V5) that lies beyond 2 um of
# every pin of the net, as the trunk report counts it, as boxes with their
# layer (a via gives its bottom and top layer); the router's patches are left
# out, since the path iterator does not return them
proc stray_boxes {net} {
  global dbu
  set boxes [pin_boxes [list $net] [expr {round(2.0 * $dbu)}]]
  set strays {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getRoutingLevel] > 5} continue
        set point [odb::dbWirePathShape_point_get $path_shape]
        set x0 [$point getX]; set y0 [$point getY]; set x1 $x0; set y1 $y0
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        if {[[$shape getTechLayer] getRoutingLevel] > 5} continue
        set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
        set layers [list [[$shape getTechLayer] getName]]
      }
      set inside 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend strays [list $layers $x0 $y0 $x1 $y1]
      }
    }
  }
  return $strays
}

proc stray_shapes {net} {
  return [llength [stray_boxes $net]]
}

# Closure round the stray wiring of nets that a pass left stray: M2 to M5
# within 0.5 um of each stray box, on a 9 nm grid, open only in the nets' own
# pin windows and round the other trunks' wiring widened by 0.02 um. The
# 0.1 um margin of reroute_obstructions leaves the tracks beside a kept wire
# open, and in run 23 clknet_leaf_480_clk_core ran on such a track.
proc stray_closure {block trunks strays window_reach} {
  global dbu reroute_layers
  set reach [expr {round(0.5 * $dbu)}]
  set margin [expr {round(0.02 * $dbu)}]
  set obstructions {}
  foreach net $strays {
    foreach stray [stray_boxes $net] {
      lassign $stray layers sx0 sy0 sx1 sy1
      set rx0 [expr {$sx0 - $reach}]; set ry0 [expr {$sy0 - $reach}]
      set rx1 [expr {$sx1 + $reach}]; set ry1 [expr {$sy1 + $reach}]
      set windows {}
      foreach box [pin_boxes $strays $window_reach] {
        lassign $box x0 y0 x1 y1
        if {$x0 > $rx1 || $x1 < $rx0 || $y0 > $ry1 || $y1 < $ry0} continue
        lappend windows $box
      }
      set kept [dict create]
      foreach layer_name $reroute_layers {
        dict set kept $layer_name {}
      }
      foreach other $trunks {
        if {$other in $strays || [$other getWire] eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin [$other getWire]
        while {[$paths getNextPath $path]} {
          while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
              set via [$shape getTechVia]
              if {$via eq "NULL"} {
                set via [$shape getVia]
              }
              set box [$via getBBox]
              set point [odb::dbWirePathShape_point_get $path_shape]
              set x0 [expr {[$point getX] + [$box xMin] - $margin}]; set y0 [expr {[$point getY] + [$box yMin] - $margin}]
              set x1 [expr {[$point getX] + [$box xMax] + $margin}]; set y1 [expr {[$point getY] + [$box yMax] + $margin}]
              set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
              set x0 [expr {[$shape xMin] - $margin}]; set y0 [expr {[$shape yMin] - $margin}]
              set x1 [expr {[$shape xMax] + $margin}]; set y1 [expr {[$shape yMax] + $margin}]
              set names [list [[$shape getTechLayer] getName]]
            }
            if {$x0 > $rx1 || $x1 < $rx0 || $y0 > $ry1 || $y1 < $ry0} continue
            foreach layer_name $names {
              if {[dict exists $kept $layer_name]} {
                dict lappend kept $layer_name [list $x0 $y0 $x1 $y1]
              }
            }
          }
        }
      }
      foreach layer_name $reroute_layers {
        lappend obstructions {*}[close_outside $block [concat $windows [dict get $kept $layer_name]] \
                                   [list $layer_name] [list $rx0 $ry0 $rx1 $ry1] 0.009]
      }
    }
  }
  return $obstructions
}

# Guides of a net lifted to M6 and M7: every guide box of one global-route
# cell that holds a pin of the net becomes a stack from M1 to M7, and every
# other box one box on M6 and one on M7. The global router gives the signal
# layers to a trunk net that drives a clock gate's clock pin
# (clknet_6_26_0_clk_core, with guides on M2 to M4 along its length), and
# with M5 closed such a net would run on M3 and M4 between its pins.
proc lift_guides {net} {
  set tech [ord::get_db_tech]
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lappend pins [$term getBBox]
  }
  set gcell {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach side [list [$box dx] [$box dy]] {
      if {$gcell eq {} || $side < $gcell} {
        set gcell $side
      }
    }
  }
  set pin_boxes [dict create]
  set other_boxes [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set on_pin 0
    foreach pin $pins {
      if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
        set on_pin 1
        break
      }
    }
    if {$on_pin && [$box dx] <= $gcell && [$box dy] <= $gcell} {
      dict set pin_boxes $key 1
    } else {
      dict set other_boxes $key 1
    }
  }
  $net clearGuides
  set levels {M1 M2 M3 M4 M5 M6 M7}
  foreach key [dict keys $pin_boxes] {
    set rect [odb::Rect]
    $rect init {*}$key
    for {set i 0} {$i < 7} {incr i} {
      set layer [$tech findLayer [lindex $levels $i]]
      set via [$tech findLayer [lindex $levels [expr {min($i + 1, 6)}]]]
      odb::dbGuide_create $net $layer $via $rect 0
    }
  }
  foreach key [dict keys $other_boxes] {
    if {[dict exists $pin_boxes $key]} continue
    set rect [odb::Rect]
    $rect init {*}$key
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    odb::dbGuide_create $net $m6 $m7 $rect 0
    odb::dbGuide_create $net $m7 $m6 $rect 0
  }
}

# Obstructions of a reroute pass: the layers of TRUNK_REROUTE_LAYERS open
# only round the pins of the trunks routed again (window_reach) and round
# the wiring on each layer, and the vias landing on it, that the other
# trunks keep, widened by 0.1 um, each over the whole die. Run 20 closed M2
# to M4 only within 2 um of the lifted guides of the trunks routed again;
# the router then ripped up trunks that the pass did not name, outside
# those regions, and routed them again on M4 (the hclk root, 7.7 um) and
# M2, so every layer is now closed over the die. Call after lift_guides.
proc reroute_obstructions {block trunks strays window_reach} {
  global dbu reroute_layers
  # Wiring of the trunks that stay, by layer, with the vias that land on
  # each layer, widened by 0.1 um
  set margin [expr {round(0.1 * $dbu)}]
  set kept [dict create]
  foreach layer_name $reroute_layers {
    dict set kept $layer_name {}
  }
  foreach net $trunks {
    if {$net in $strays || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          set point [odb::dbWirePathShape_point_get $path_shape]
          set grown [list [expr {[$point getX] + [$box xMin] - $margin}] [expr {[$point getY] + [$box yMin] - $margin}] \
                          [expr {[$point getX] + [$box xMax] + $margin}] [expr {[$point getY] + [$box yMax] + $margin}]]
          foreach layer_name [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
            if {[dict exists $kept $layer_name]} {
              dict lappend kept $layer_name $grown
            }
          }
        } else {
          set layer_name [[$shape getTechLayer] getName]
          if {[dict exists $kept $layer_name]} {
            dict lappend kept $layer_name [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                                                [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
          }
        }
      }
    }
  }

  set obstructions {}
  set windows [pin_boxes $strays $window_reach]
  foreach layer_name $reroute_layers {
    set open_boxes [concat $windows [dict get $kept $layer_name]]
    lappend obstructions {*}[close_outside $block $open_boxes [list $layer_name]]
  }
  return $obstructions
}

# ============================================================================
# DEF in the block's instance order
# ============================================================================

# The DEF writer lists components by name. The router takes the first
# instance of each pin access class as its representative, so a session read
# from that DEF found an M2 access point on spare_29_0/D and spare_35_0/D
# that sessions read from the database lack, and the ECO's router later
# stopped with DRT-1231 on the stubs ending there. The components are
# written back in the block's order to avoid this.
proc write_def_in_block_order {block file} {
  write_def $file
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream

  set first [lsearch -regexp $lines {^COMPONENTS \d+ ;}]
  set last [lsearch -exact $lines "END COMPONENTS"]
  set entries [dict create]
  foreach line [lrange $lines $first+1 $last-1] {
    dict set entries [lindex [split [string trim $line]] 1] $line
  }
  set components {}
  foreach inst [$block getInsts] {
    lappend components [dict get $entries [$inst getName]]
  }
  if {$first < 0 || $last < 0 || [llength $components] != [dict size $entries] \
        || [dict size $entries] != $last - $first - 1} {
    error "$file: [expr {$last - $first - 1}] component lines, [dict size $entries] names, [llength $components] instances"
  }

  set stream [open $file w]
  puts -nonewline $stream [join [lreplace $lines $first+1 $last-1 {*}$components] "\n"]
  close $stream
}
