# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] supply_check.tcl]

# ============================================================================
# Procedures
# ============================================================================

# extract_parasitics takes the router's patch shapes out of the wires that
# it reads, so it runs in a session of its own on a database already written.
proc eco_extract {odb spef} {
  set script [file join $::env(OBJECTS_DIR) [file rootname [file tail $spef]]_rcx.tcl]
  set file [open $script w]
  puts $file "read_db {$odb}"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file {$::env(RCX_RULES)}"
  puts $file "write_spef {$spef}"
  close $file
  file delete $spef
  puts "Extracting [file tail $odb] with [file tail $::env(RCX_RULES)]"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
    >@ stdout 2>@ stderr
  if {![file isfile $spef] || [file size $spef] == 0} {
    utl::error FLW 991 "Extraction of $odb wrote no parasitics"
  }
}

# The mode's constraints are read after the parasitics, because the port
# budgets count from the mean clock arrival at the registers
proc eco_timing {spef_files} {
  foreach corner $::env(CORNERS) {
    set spef [dict get $spef_files $corner]
    set divider /
    set file [open $spef r]
    while {[gets $file line] >= 0 && ![string match {\*D_NET*} $line]} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $file
    sta::set_path_divider $divider
    log_cmd read_spef -corner $corner $spef
    sta::set_path_divider /
  }

  set ::clock_tree_built 1
  uplevel #0 [list source $::env(ECO_SDC)]
  set_propagated_clock [all_clocks]

  # A driver without parasitics is allowed only on a net without loads
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    utl::error FLW 992 "Parasitic annotation report could not be read"
  }
  set loaded 0
  set listed 0
  foreach line [split $report "\n"] {
    if {[string match "Found * partially unannotated drivers*" $line]} {
      set listed 0
    } elseif {[string match "Found * unannotated drivers*" $line]} {
      set listed 1
    } elseif {$listed && [regexp {^\s+(\S+)$} $line -> pin_name]} {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL"} {
        utl::error FLW 992 "Driver $pin_name without parasitics is not in the netlist"
      }
      set net [$pin net]
      if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr loaded
        if {$loaded <= 20} {
          puts "  $pin_name drives loads without parasitics"
        }
      }
    }
  }
  if {$loaded > 0 || $partial > 0} {
    utl::error FLW 993 "Parasitics miss $loaded loaded drivers and are partial on $partial"
  }
  puts "Parasitics on every loaded net ($unannotated drivers without loads)"
}

proc eco_figures {title} {
  puts "\n$title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -digits 1 -fields {slew cap fanout}
  report_checks -path_delay min -digits 1 -fields {slew cap fanout}

  set figures {}
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -max -corner $corner] > 1e29} {
      utl::error FLW 994 "$title: no constrained path at the $corner corner"
    }
    dict set figures "$corner setup WNS (ps)" [sta::worst_slack -max -corner $corner]
    dict set figures "$corner setup TNS (ps)" [sta::total_negative_slack -max -corner $corner]
    dict set figures "$corner hold WNS (ps)"  [sta::worst_slack -min -corner $corner]
    dict set figures "$corner hold TNS (ps)"  [sta::total_negative_slack -min -corner $corner]
  }
  dict set figures "setup endpoints" [sta::endpoint_violation_count max]
  dict set figures "hold endpoints"  [sta::endpoint_violation_count min]
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "cap violations"  [sta::max_capacitance_violation_count]
  dict for {name value} $figures {
    if {![string is double -strict $value]} {
      utl::error FLW 994 "$title: '$name' could not be read ('$value')"
    }
    set digits [expr {[string match "*(ps)" $name] ? 1 : 0}]
    puts [format "  %-22s %10.${digits}f" $name $value]
  }
  return $figures
}

# Pins by their shapes, so that a swap between threshold voltages, which
# keeps the layout of the cell, leaves the net as it is
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$iterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Drivers of pins over the slew limit less the ECO's margin, resized up
# within their family (same function, pins and threshold voltage) while the
# timing reads the parasitics given. The resizer's repair_design reads
# placement estimates here and saw 2 of run 09's 9 pins over the limit,
# all on two nets (a BUFx5 driving 26 loads and a BUFx3 driving 87 um).
# A resized cell keeps its net, so the parasitics of the net stay valid.
proc eco_cell_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 987 "Cell $name has no LEF view"
  }
  return [expr {[$master getWidth] * [$master getHeight]}]
}

proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco_slew_drivers {margin rounds} {
  set resized {}
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 1000 -digits 4
    set report [sta::redirect_string_end]
    set drivers [dict create]
    set over 0
    set parsed 0
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} \
              $line -> pin_name limit slew slack]} continue
      incr parsed
      if {$slew <= $limit * (1.0 - $margin / 100.0)} continue
      incr over
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL"} {
        set port [sta::find_port [sta::top_instance] $pin_name]
        if {$port ne "NULL"} {
          puts "  $pin_name: a port, left to the port's budget"
          continue
        }
        utl::error FLW 987 "Slew report names $pin_name, which is not in the netlist"
      }
      set net [$pin net]
      if {$net eq "NULL"} continue
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        # The clock tree is the tree stage's, and its trunks are routed
        # apart: a clock pin over the limit is reported, not resized
        puts "  $pin_name: on clock net [get_full_name $net], left as it is"
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        dict set drivers [get_full_name $inst] $inst
      }
    }
    if {$parsed == 0 && [regexp {VIOLATED|MET} $report]} {
      utl::error FLW 987 "The slew report could not be read"
    }
    puts "Slew round $round: $over pins over [format %.0f [expr {100 - $margin}]]% of the limit, [dict size $drivers] drivers"
    if {[dict size $drivers] == 0} break
    set changed 0
    dict for {name inst} $drivers {
      set master [get_name [get_lib_cells -of_objects $inst]]
      if {![regexp {^([A-Za-z0-9]+?)x(\d+)(p\d+)?(f)?(_ASAP7_75t_[A-Z]+)$} $master -> family drive fraction fast suffix]} {
        puts "  $name ($master): no larger cell of its family"
        continue
      }
      set area [eco_cell_area $master]
      set best ""
      set best_area 0
      foreach cell [get_lib_cells -quiet */${family}x*$suffix] {
        set cell_name [get_name $cell]
        if {![regexp "^${family}x\\d+(p\\d+)?f?${suffix}\$" $cell_name]} continue
        if {[eco_dont_use $cell_name]} continue
        set cell_area [eco_cell_area $cell_name]
        if {$cell_area <= $area} continue
        if {$best eq "" || $cell_area < $best_area} {
          set best $cell
          set best_area $cell_area
        }
      }
      if {$best eq ""} {
        puts "  $name ($master): no larger cell of its family"
        continue
      }
      replace_cell $inst $best
      dict lappend resized $name [get_name $best]
      incr changed
    }
    if {$changed == 0} break
  }
  dict for {name cells} $resized {
    puts "  $name now [lindex $cells end]"
  }
  utl::info FLW 986 "Slew: [dict size $resized] drivers resized up"
}

# Output ports over the slew limit less the ECO's margin, which the driver
# resizing leaves to their budget: a buffer halfway between the driver and
# the port takes the port as its only load
proc eco_slew_ports {margin cell} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 1000 -digits 4
  set report [sta::redirect_string_end]
  set parsed 0
  set split 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} \
            $line -> pin_name limit slew slack]} continue
    incr parsed
    if {$slew <= $limit * (1.0 - $margin / 100.0)} continue
    set bterm [[ord::get_db_block] findBTerm $pin_name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 987 "Output $pin_name over the slew limit has no driver"
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {($driver_x + ([$box xMin] + [$box xMax]) / 2) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + ([$box yMin] + [$box yMax]) / 2) / 2}]]
    insert_buffer -load_pins [get_ports $pin_name] -location [list $x $y] -buffer_cell $cell \
      -buffer_name eco_slew_port
    puts "  $pin_name: [format %.1f $slew] ps, driven by [[$driver getInst] getName], $cell at ($x, $y)"
    incr split
  }
  if {$parsed == 0 && [regexp {VIOLATED|MET} $report]} {
    utl::error FLW 987 "The slew report could not be read"
  }
  utl::info FLW 978 "Slew: $split output ports given a buffer halfway from their driver"
}

# Drivers of pins over the slew limit less the ECO's margin swapped to a
# faster threshold voltage of the same cell (R to L to SL), which keeps
# the cell's layout and pins, so that the net keeps its wires and its
# parasitics stay valid. A swap is kept only where the worst slew on the
# driver's loads falls. On run 10 the BUFx3 driving the 87 um net31336
# read 164.7 ps at place31336/A and 156.4 ps as an SLVT cell.
proc eco_slew_vt {margin} {
  global eco_vt_swapped
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 1000 -digits 4
  set report [sta::redirect_string_end]
  set drivers [dict create]
  set parsed 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} \
            $line -> pin_name limit slew slack]} continue
    incr parsed
    if {$slew <= $limit * (1.0 - $margin / 100.0)} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} continue
    set net [$pin net]
    if {$net eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $net
    }
  }
  if {$parsed == 0 && [regexp {VIOLATED|MET} $report]} {
    utl::error FLW 987 "The slew report could not be read"
  }
  set swapped 0
  dict for {name net} $drivers {
    set inst [get_cells $name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set worst 0.0
    foreach load $loads {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    set master [get_name [get_lib_cells -of_objects $inst]]
    set start $master
    foreach {from to} {_R _L _L _SL} {
      if {![string match *_ASAP7_75t$from $master]} continue
      set faster [regsub "_ASAP7_75t${from}\$" $master "_ASAP7_75t$to"]
      set cell [lindex [get_lib_cells -quiet */$faster] 0]
      if {$cell eq "" || [eco_dont_use $faster]} continue
      replace_cell $inst $cell
      set slew 0.0
      foreach load $loads {
        set slew [expr {max($slew, [get_property $load slew_max])}]
      }
      if {$slew < $worst} {
        set worst $slew
        set master $faster
      } else {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
    }
    if {$master ne $start} {
      incr swapped
      lappend eco_vt_swapped $name
      puts "  $name: $start to $master, worst load slew [format %.1f $worst]"
    } else {
      puts "  $name ($start): no faster threshold voltage lowers its slew"
    }
  }
  utl::info FLW 983 "Slew: $swapped of [dict size $drivers] drivers swapped to a faster threshold voltage"
}

# ============================================================================
# Inputs
# ============================================================================

# Routed database and constraints
set base_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_BASE_VARIANT)]
set base_odb [file join $base_dir 6_final.odb]
foreach file [list $base_odb [file join $base_dir 6_final.sdc] $::env(ECO_SDC) $::env(RCX_RULES)] {
  if {![file isfile $file]} {
    utl::error FLW 990 "ECO input $file is missing"
  }
}

# Parasitics, from sign-off for every corner or extracted here
set spef_files {}
foreach corner $::env(CORNERS) {
  set name ECO_SPEF_[string toupper $corner]
  if {[env_var_exists_and_non_empty $name]} {
    if {![file isfile $::env($name)]} {
      utl::error FLW 990 "ECO input $::env($name) ($name) is missing"
    }
    dict set spef_files $corner [file normalize $::env($name)]
  }
}
if {[dict size $spef_files] == 0} {
  set spef [file join $::env(OBJECTS_DIR) 6_0_eco_before.spef]
  eco_extract $base_odb $spef
  foreach corner $::env(CORNERS) {
    dict set spef_files $corner $spef
  }
  set parasitics "own extraction"
  puts "Parasitics: own extraction with [file tail $::env(RCX_RULES)], one file for every corner"
} elseif {[dict size $spef_files] == [llength $::env(CORNERS)]} {
  set parasitics "sign-off parasitics"
  dict for {corner spef} $spef_files {
    puts "Parasitics: $corner from the given $spef"
  }
} else {
  utl::error FLW 990 "Parasitics given for [dict keys $spef_files] only, of the corners $::env(CORNERS)"
}

load_design [file join .. $::env(ECO_BASE_VARIANT) 6_final.odb] \
  [file join .. $::env(ECO_BASE_VARIANT) 6_final.sdc]
set_dont_use $::env(DONT_USE_CELLS)
eco_timing $spef_files
set before [eco_figures "Before the ECO, $parasitics"]

# ============================================================================
# Repair
# ============================================================================

set block [ord::get_db_block]
log_cmd remove_fillers

# The route stage routes every other net round the held trunks at the LEF's
# spacing, so the tree builder's non-default rule on the root nets is not
# kept by their neighbours. Left on, it made run 09e's router report 85
# violations by those nets that it could not clear.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rule taken off $ndr_nets nets"

# Cells and pins as routed
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_pins {}
set net_wired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_pins [$net getName] [eco_net_pins $net]
  dict set net_wired [$net getName] [expr {[$net getWire] ne "NULL"}]
}

# Slew read from the parasitics given, before the resizer's estimates. The
# threshold-voltage swap comes first, since it keeps every wire; the
# resizing then takes the drivers that are still over the limit less the
# margin, whose two nets are routed again. On run 09 and run 10 the router
# left 13 violations on the two nets of a resized BUFx5 with 43 pins; the
# second slew repair of the global route stage removed that net's miss,
# and run 12's two remaining misses were on BUFx3 drivers, one still at
# 163.3 ps as an SLVT cell.
set eco_vt_swapped {}
if {$::env(ECO_SLEW_VT)} {
  eco_slew_vt $::env(ECO_SLEW_MARGIN)
  eco_figures "After the threshold-voltage swaps, $parasitics"
}
if {$::env(ECO_SLEW_RESIZE)} {
  eco_slew_drivers $::env(ECO_SLEW_MARGIN) 3
  eco_figures "After the slew resizing, $parasitics"
}
if {$::env(ECO_SLEW_PORTS)} {
  eco_slew_ports $::env(ECO_SLEW_MARGIN) $::env(ECO_SLEW_PORT_CELL)
}

log_cmd global_route -start_incremental

# On a routed database the resizer builds its trees from the routes that
# the detailed router left, and repair_design stops on some nets (RSZ-0074).
# It is given placement estimates for the nets that it changes instead. The
# parasitics read above stay on every other net. repair_timing overrides
# this source (see the setup repair below).
est::set_parasitics_src placement

# The ECO times with sign-off's parasitics, so its margins are those of the
# ECO alone. With the flow's 35% slew margin run 09's ECO rebuffered 414
# nets for 9 pins over the limit, and its router met DRT-1231 twice on
# nets it had not touched.
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
# Off by default: every slew repair of run 10's ECO (2 buffers from
# repair_design, or the drivers resized) rerouted the two nets over the
# limit, and the router could not route them clean
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design_helper
}
# On a routed database repair_timing sets the parasitics source to detailed
# routing itself (its Tcl body: design_is_routed, then set_parasitics_src
# detailed_routing), so the source set above does not reach it, and its
# rebuffering builds each tree from the global routes. On run 12 that
# stopped the stage with RSZ-0074 on a net of 2 loads whose loaded route
# reached 1. The setup repair is therefore held to moves that change cells
# in place (sizing, threshold-voltage swap, pin swap): no buffering, no
# buffer removal and no gate cloning, which would also leave new nets to
# route in the ECO.
repair_timing_helper -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning

# The kit's hold buffers are barred by the platform's *xp* pattern, so they
# are freed for the hold repair alone
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# ============================================================================
# Placement
# ============================================================================

# Only new and resized cells may move; a cell swapped to another threshold
# voltage keeps its place and its wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && $name ni $eco_vt_swapped} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells changed
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
utl::info FLW 995 "ECO cells: $added added, $changed resized or moved, $removed removed"

# ============================================================================
# Routing
# ============================================================================

# Nets changed. A net whose pins did not change but whose wire is gone
# lost it in the repair: on run 13 (run 14 probe) the setup repair's two
# threshold-voltage swaps of OA21x2 cells, whose pin shapes are the same in
# every flavour, left their 8 nets (13 and 14 pins among them) without
# wires in a packed area, which the router could not route clean. Such
# nets are named here (FLW-0979) and routed with the rest.
set rerouted 0
set lost {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq [eco_net_pins $net]} {
    if {[dict get $net_wired $name] && [$net getWire] eq "NULL"} {
      lappend lost $name
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 996 "ECO nets: $rerouted with new or moved pins, their wires removed"
if {[llength $lost]} {
  utl::warn FLW 979 "ECO nets: [llength $lost] with unchanged pins lost their wires in the repair: [join $lost {, }]"
}

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# Router settings of the flow
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# The first run is incremental: only the nets whose pins changed are routed
# again. The router can stop in it (DRT-1231) on a pin of a net that the
# ECO did not touch: on runs 13 to 15 on the D pins of spare flops
# spare_29_0 and spare_35_0, whose tie nets the route stage had routed and
# a fresh router session finds without an access point. The wires of the
# nets named are removed and the run repeated, still incremental (FLW-0998),
# as the help topic closing of the sign-off command gives for ASAP7. When
# an incremental run ends with violations, the wire of every signal net is
# removed and all signal nets are routed again on their global-route
# guides, as the route stage's second pass does (FLW-0982). Clock nets keep
# their wires, since the trunks are routed apart (Kiewa-MQD layout checks,
# section 5.4), as do supply and special nets. Should that run end with
# violations too, the signal nets named in them lose their wires, get new
# guides from an incremental global route, and the routing is run again,
# up to ECO_ROUTE_ATTEMPTS runs in all. On run 13 the repair had left 8
# nets without wires (FLW-0979 now names such nets), and both the
# incremental and the full run held 37 violations on them (run 14).
proc eco_remove_wire {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return 1
}

proc eco_remove_signal_wires {block reason} {
  set removed 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    if {[eco_remove_wire $net]} {
      incr removed
    } else {
      incr kept
    }
  }
  utl::warn FLW 982 "Routing every signal net again ($reason): $removed wires removed, $kept clock wires kept"
}

proc eco_violation_nets {block report} {
  set file [open $report r]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 984 "Router violation names net $name, which is not in the database"
    }
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

set route_log [file join $::env(LOG_DIR) 6_0_eco_route.log]
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set full_route 0
for {set attempt 1} {1} {incr attempt} {
  utl::teeFileBegin $route_log
  set failed [catch {log_cmd detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} {
    set drc_count [drt::detailed_route_num_drvs]
    if {$drc_count == 0 || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} break
    if {!$full_route} {
      eco_remove_signal_wires $block "$drc_count violations after the incremental run"
      set full_route 1
      continue
    }
    log_cmd global_route -start_incremental
    set removed 0
    set kept {}
    foreach net [eco_violation_nets $block $drc_report] {
      if {[eco_remove_wire $net]} {
        incr removed
      } else {
        lappend kept [$net getName]
      }
    }
    if {$removed == 0} {
      utl::warn FLW 985 "Router violations only on nets that keep their wires ([join $kept {, }])"
      log_cmd global_route -end_incremental
      break
    }
    log_cmd global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion_$attempt.rpt
    utl::warn FLW 985 "Routing again after $drc_count violations, without the wires of $removed nets named in them (kept: [llength $kept])"
    continue
  }

  set file [open $route_log r]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    error "Detailed routing failed on attempt $attempt: $message"
  }
  foreach {match pin_name} $pins {
    set iterm [$block findITerm $pin_name]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      set bterm [$block findBTerm $pin_name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net eq "NULL"} {
      utl::error FLW 997 "DRT-1231 names $pin_name, which is on no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 998 "Routing again without the wire of [$net getName] (DRT-1231 on $pin_name)"
  }
}

set drc_count [drt::detailed_route_num_drvs]
if {![design_is_routed -verbose]} {
  utl::error FLW 999 "Nets are left unrouted after the ECO"
}

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
supply_check

# A database with violations is kept under another name, for inspection
if {$drc_count > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  utl::error FLW 989 "Detailed routing left $drc_count violations, see 6_0_eco_drc.rpt"
}
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ============================================================================
# Timing after the ECO
# ============================================================================

set spef [file join $::env(OBJECTS_DIR) 6_0_eco_after.spef]
eco_extract $::env(RESULTS_DIR)/6_1_fill.odb $spef
set spef_files {}
foreach corner $::env(CORNERS) {
  dict set spef_files $corner $spef
}
eco_timing $spef_files
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set after [eco_figures "After the ECO, own extraction"]
report_design_area

# Summary
puts "\nECO summary"
puts [format "  %-22s %10s %10s" "" before after]
dict for {name value} $before {
  set digits [expr {[string match "*(ps)" $name] ? 1 : 0}]
  puts [format "  %-22s %10.${digits}f %10.${digits}f" $name $value [dict get $after $name]]
}
puts [format "  %-22s %10s %10d" "DRC violations" - $drc_count]
set failing [expr {[dict get $after "setup endpoints"] + [dict get $after "hold endpoints"]}]
if {$failing > 0} {
  utl::warn FLW 988 "$failing setup or hold endpoints still fail after the ECO"
}
