# ----------------------------------------------------------------------------
# trunk_report.tcl  Clock trunk wiring by layer, with exceptions
# ----------------------------------------------------------------------------
#
# Run in openroad with CHECK_DB (routed .odb, or .def with CHECK_LEFS),
# TRUNK_REPORT (report file) and TRUNK_CLOCKS (clock ports, optional).
# Exit status 1 is a missed rule, 2 an input that cannot be read.

proc stop {text} {
  puts "ERROR $text"
  exit 2
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {CHECK_DB TRUNK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set design_file $::env(CHECK_DB)
set report_file $::env(TRUNK_REPORT)
set clock_ports {clk_core hclk}
if {[info exists ::env(TRUNK_CLOCKS)] && $::env(TRUNK_CLOCKS) ne ""} {
  set clock_ports $::env(TRUNK_CLOCKS)
}

# A hand-written DEF needs the kit's LEFs, read here at run time
if {![file readable $design_file]} {
  stop "cannot read $design_file"
}
if {[file extension $design_file] eq ".def"} {
  if {![info exists ::env(CHECK_LEFS)] || $::env(CHECK_LEFS) eq ""} {
    stop "CHECK_LEFS is not set for $design_file"
  }
  foreach lef $::env(CHECK_LEFS) {
    if {![file readable $lef] || [catch {read_lef $lef} message]} {
      stop "cannot read $lef"
    }
  }
  set status [catch {read_def $design_file} message]
} else {
  set status [catch {read_db $design_file} message]
}
if {$status} {
  stop "cannot read $design_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$design_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Clock trees
# ============================================================================

# Pin through which a clock passes on to another tree net: the input of a
# buffer or inverter, or the clock input of a clock gate
proc passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  if {[$master isBlock] || ![$master isCore]} {
    return 0
  }
  if {[regexp {^(BUF|INV|HB)} $cell]} {
    return 1
  }
  return [expr {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"}]
}

set trunk_nets {}
set leaf_count 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no clock port $port"
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    set passes 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![passes_clock $iterm]} {
        incr sinks
        continue
      }
      incr passes
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$passes > 0 && $sinks == 0} {
      lappend trunk_nets [list $port $net]
    } else {
      incr leaf_count
    }
  }
}

# ============================================================================
# Wiring by layer
# ============================================================================

# Pin access: wire on M1 to M5, or a via with its cut below M6, lying
# entirely within 2 um of one pin of the net
set reach [expr {round(2.0 * $dbu)}]
set trunk_layers  {M6 M7}
set trunk_cuts    {V6}
set access_layers {M1 M2 M3 M4 M5}
set access_cuts   {V1 V2 V3 V4 V5}

proc pin_boxes {net} {
  global reach
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc near_pin {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {min($x0, $x1) >= $left && max($x0, $x1) <= $right &&
        min($y0, $y1) >= $bottom && max($y0, $y1) <= $top} {
      return 1
    }
  }
  return 0
}

set exceptions {}
set wire_total [dict create]
set patch_total [dict create]
set via_total  [dict create]
# One decoder serves every net: deleting and making them again corrupted
# the heap on a routed database
set decoder [odb::dbWireDecoder]
set rows {}
foreach entry $trunk_nets {
  lassign $entry port net
  set name [$net getName]
  set wire [$net getWire]
  set lengths [dict create]
  set vias [dict create]
  set patches [dict create]
  set faults 0
  if {$wire eq "NULL"} {
    lappend exceptions [format "%-40s not routed" $name]
    lappend rows [list $port $name $lengths $vias 1]
    continue
  }
  set boxes [pin_boxes $net]

  $decoder begin $wire
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last {}
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
        } else {
          lassign [$decoder getPoint_ext] x y
        }
        if {[llength $last]} {
          lassign $last x0 y0
          set length [expr {abs($x - $x0) + abs($y - $y0)}]
          dict incr lengths $layer $length
          if {$length > 0 && $layer ni $trunk_layers &&
              !($layer in $access_layers && [near_pin $boxes $x0 $y0 $x $y])} {
            lappend exceptions [format "%-40s %-3s wire %7.2f um from (%.3f %.3f) to (%.3f %.3f)" \
              $name $layer [expr {double($length) / $dbu}] \
              [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr faults
          }
        }
        set last [list $x $y]
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $::odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set cut [[[$via getBottomLayer] getUpperLayer] getName]
        set layer [[$decoder getLayer] getName]
        dict incr vias $cut
        if {![llength $last]} {
          stop "$name: via $cut with no position"
        }
        lassign $last x y
        if {$cut ni $trunk_cuts && !($cut in $access_cuts && [near_pin $boxes $x $y $x $y])} {
          lappend exceptions [format "%-40s %-3s via at (%.3f %.3f)" $name $cut \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          incr faults
        }
      } \
      $::odb::dbWireDecoder_RECT {
        # The Tcl binding of getRect cannot return the patch's offsets, so a
        # patch is judged at the point it is attached to and adds no length
        if {![llength $last]} {
          stop "$name: patch on $layer with no position"
        }
        lassign $last x y
        dict incr patches $layer
        if {$layer ni $trunk_layers &&
            !($layer in $access_layers && [near_pin $boxes $x $y $x $y])} {
          lappend exceptions [format "%-40s %-3s patch at (%.3f %.3f)" $name $layer \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          incr faults
        }
      } \
      $::odb::dbWireDecoder_ITERM - \
      $::odb::dbWireDecoder_BTERM - \
      $::odb::dbWireDecoder_RULE {
      } \
      default {
        stop "$name: wire opcode $opcode not understood"
      }
  }

  dict for {key value} $lengths { dict incr wire_total $key $value }
  dict for {key value} $vias    { dict incr via_total $key $value }
  dict for {key value} $patches { dict incr patch_total $key $value }
  lappend rows [list $port $name $lengths $vias $faults]
}

# ============================================================================
# Report
# ============================================================================

# Columns: every layer that carries trunk wiring, M6 and M7 always
proc by_level {names} {
  set tech [[ord::get_db] getTech]
  set levels {}
  foreach name [lsort -unique $names] {
    set layer [$tech findLayer $name]
    lappend levels [list [$layer getNumber] $name]
  }
  return [lmap item [lsort -integer -index 0 $levels] {lindex $item 1}]
}
set layer_columns [by_level [concat $trunk_layers [dict keys $wire_total]]]
set cut_columns   [by_level [concat $trunk_cuts [dict keys $via_total]]]

set name_width 40
foreach row $rows {
  set name_width [expr {max($name_width, [string length [lindex $row 1]])}]
}
set heading [format "%-${name_width}s  %-8s" net clock]
foreach layer $layer_columns { append heading [format " %8s" $layer] }
append heading "  "
foreach cut $cut_columns { append heading [format " %5s" $cut] }
append heading "  exceptions"

set lines {}
lappend lines "Clock trunk nets of [$block getName], wire in um and vias by cut layer"
lappend lines "Source: [file normalize $design_file]"
lappend lines "Rule: trunk wiring on M6 and M7 alone; pin access is wire on M1 to M5 and vias"
lappend lines "with cuts V1 to V5 lying within 2 um of a pin of the net"
lappend lines ""
lappend lines $heading
lappend lines [string repeat - [string length $heading]]
foreach row [lsort -index 1 -dictionary $rows] {
  lassign $row port name lengths vias faults
  set line [format "%-${name_width}s  %-8s" $name $port]
  foreach layer $layer_columns {
    set value [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    append line [format " %8.1f" [expr {double($value) / $dbu}]]
  }
  append line "  "
  foreach cut $cut_columns {
    append line [format " %5d" [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]]
  }
  append line [format "  %10d" $faults]
  lappend lines $line
}
lappend lines [string repeat - [string length $heading]]
set line [format "%-${name_width}s  %-8s" total ""]
foreach layer $layer_columns {
  set value [expr {[dict exists $wire_total $layer] ? [dict get $wire_total $layer] : 0}]
  append line [format " %8.1f" [expr {double($value) / $dbu}]]
}
append line "  "
foreach cut $cut_columns {
  append line [format " %5d" [expr {[dict exists $via_total $cut] ? [dict get $via_total $cut] : 0}]]
}
append line [format "  %10d" [llength $exceptions]]
lappend lines $line
lappend lines ""

set counts {}
foreach port $clock_ports {
  lappend counts "$port [llength [lsearch -all -index 0 $trunk_nets $port]]"
}
lappend lines "[llength $trunk_nets] trunk nets ([join $counts {, }]), $leaf_count leaf nets not listed"
set patch_counts [lmap layer [by_level [dict keys $patch_total]] {format "%s %d" $layer [dict get $patch_total $layer]}]
lappend lines "Patches, judged at their point and counted apart: [expr {[llength $patch_counts] ? [join $patch_counts {, }] : {none}}]"
lappend lines "[llength $exceptions] exceptions"

file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $lines "\n"]
foreach exception $exceptions {
  puts $stream "  $exception"
}
close $stream

puts [join $lines "\n"]
foreach exception [lrange $exceptions 0 19] {
  puts "  $exception"
}
if {[llength $exceptions] > 20} {
  puts "  [expr {[llength $exceptions] - 20}] more in the report"
}
puts "Report written to $report_file"

# ============================================================================
# Result
# ============================================================================

if {[llength $trunk_nets] == 0} {
  puts "FAIL  trunk        no clock trunk net found from [join $clock_ports {, }]"
  exit 1
}
if {[llength $exceptions] > 0} {
  puts "FAIL  trunk        [llength $exceptions] trunk segments off M6 and M7 outside pin access"
  exit 1
}
puts "ok    trunk        [llength $trunk_nets] trunk nets on M6 and M7 outside pin access"
exit 0
