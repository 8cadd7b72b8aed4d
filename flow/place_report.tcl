# ----------------------------------------------------------------------------
# place_report.tcl  Placed timing by unit and congestion
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# Unit of an instance: its first two levels of hierarchy
proc unit_of {pin} {
  set name [get_full_name $pin]
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  if {$inst eq ""} {
    return port
  }
  set levels [split [regsub -all {\\.} $inst {}] .]
  if {[llength $levels] == 1} {
    return top
  }
  return [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .]
}

# ============================================================================
# Cells
# ============================================================================

set counts [dict create cells 0 flops 0 scan 0 gates 0 buffers 0 L 0 R 0 SL 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match TAPCELL* [$master getName]]} continue
  set name [$master getName]
  dict incr counts cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[string match SDFH* $name]} { dict incr counts scan }
  if {[string match ICG* $name]} { dict incr counts gates }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}
set total [dict get $counts cells]
set cell_summary [format "cells %d (area %.0f um2): flops %d (scan %d), clock gates %d, buffers %d; LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  $total $area [dict get $counts flops] [dict get $counts scan] [dict get $counts gates] \
  [dict get $counts buffers] \
  [expr {100.0 * [dict get $counts L] / $total}] \
  [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * [dict get $counts SL] / $total}]]
puts $cell_summary

# ============================================================================
# Timing at SS
# ============================================================================

set stream [open $reports/kiewa_place_timing.rpt w]
puts $stream "Placed timing of kiewa_mqd, placement parasitics\n"
puts $stream $cell_summary
puts $stream [format "setup: WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "hold:  worst %.1f ps, before hold repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst endpoints by the units they cross
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 400 \
  -endpoint_path_count 1 -sort_by_slack]
set groups [dict create]
foreach end $ends {
  set path [$end path]
  set pins [lreverse [$path pins]]
  set start [lsearch -exact $pins [[$path start_path] pin]]
  if {$start > 0} {
    set pins [lrange $pins $start end]
  }
  # Cells that synthesis left at the top level name no unit
  set units {}
  foreach pin $pins {
    set unit [unit_of $pin]
    if {$unit ne "top" && [lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  set key [join $units " > "]
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] [llength $pins]]
  }
  set entry [dict get $groups $key]
  lset entry 1 [expr {[lindex $entry 1] + 1}]
  dict set groups $key $entry
}
puts $stream "\nWorst 400 setup endpoints by the units their paths cross\n"
puts $stream [format "%9s %6s %6s  %s" "slack ps" paths depth units]
dict for {key entry} $groups {
  lassign $entry slack paths start finish depth
  puts $stream [format "%9.1f %6d %6d  %s" $slack $paths $depth $key]
  puts $stream [format "%23s from %s" "" $start]
  puts $stream [format "%23s to   %s" "" $finish]
}
close $stream

foreach group {clk_core hclk} {
  report_checks -path_delay max -scenes slow -path_group $group -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/kiewa_place_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/kiewa_place_timing.rpt
puts "Timing report: $reports/kiewa_place_timing.rpt"

# ============================================================================
# Congestion
# ============================================================================

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/kiewa_place_congestion.rpt
