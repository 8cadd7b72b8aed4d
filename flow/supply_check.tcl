# ----------------------------------------------------------------------------
# supply_check.tcl  Stop on an unconnected supply pin or grid
# ----------------------------------------------------------------------------

proc supply_check {args} {
  set grid_options $args

  # M8 and M9 carry no resistance in the platform, which stops the grid
  # analysis. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # Every supply pin on its net
  set block [ord::get_db_block]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr open_pins
        if {$open_pins <= 20} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
      }
    }
  }
  if {$open_pins > 0} {
    utl::error FLW 960 "$open_pins supply pins are not connected"
  }

  # Every rail, strap and macro pin reaches the grid. Before placement pass
  # -floorplanning, so that only the grid itself is judged.
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$grid_options
  }
  utl::info FLW 961 "Supplies: every pin connected, VDD and VSS grids whole"
}
