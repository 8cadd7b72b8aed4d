# ----------------------------------------------------------------------------
# check_scan_enable.tcl  scan_en to SE checks in mode shift
# ----------------------------------------------------------------------------
#
# Run in openroad, once a corner, with CHECK_DB (.odb), SCAN_ENABLE_CORNER
# (SS or FF), SCAN_ENABLE_SDC, SCAN_ENABLE_SPEF (empty for a placed
# database), SCAN_ENABLE_REPORT and FLOW_HOME.
# Exit status 1 is a failed item, 2 an input that cannot be read.

set slew_limit 160.0
set port_name  scan_en

proc stop {text} {
  puts "ERROR $text"
  exit 2
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {CHECK_DB SCAN_ENABLE_CORNER SCAN_ENABLE_SDC SCAN_ENABLE_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(SCAN_ENABLE_CORNER)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set spef ""
if {[info exists ::env(SCAN_ENABLE_SPEF)]} {
  set spef $::env(SCAN_ENABLE_SPEF)
}

# ============================================================================
# Liberty for the corner
# ============================================================================

# The kit's file lists are templates with a PLACEHOLDER for the Vt
switch -- $corner {
  SS      { set template WC_NLDM_LIB_FILES_T }
  FF      { set template BC_NLDM_LIB_FILES_T }
  default { stop "SCAN_ENABLE_CORNER is '$corner', not SS or FF" }
}
set config [file join $platform config.mk]
if {![file readable $config]} {
  stop "cannot read $config"
}
set stream [open $config]
set settings [regsub -all {\\\n} [read $stream] " "]
close $stream
if {![regexp -line "^\\s*export\\s+$template\\s*\\??=\\s*(.+)$" $settings -> files]} {
  stop "no $template in $config"
}

set libraries {}
foreach vt {L R SL} {
  foreach file $files {
    set file [string map [list {$(LIB_DIR)} [file join $platform lib NLDM] PLACEHOLDER $vt] $file]
    if {[string first {$(} $file] >= 0} {
      stop "$template holds '$file', which is not understood"
    }
    lappend libraries $file
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  lappend libraries [file join $platform lib NLDM $sram.lib]
}
suppress_message STA 1212
foreach file $libraries {
  if {![file readable $file] || [catch {read_liberty $file} message]} {
    stop "cannot read $file"
  }
}
puts "Liberty $corner: [llength $libraries] files from $template, Vt L, R and SL, and the SRAM views"

# ============================================================================
# Design, parasitics and constraints
# ============================================================================

set design_file $::env(CHECK_DB)
if {![file readable $design_file] || [catch {read_db $design_file} message]} {
  stop "cannot read $design_file"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$design_file holds no design"
}

# A routed database is timed only with its SPEF and a built clock tree. A
# placed one is timed on placement estimates with ideal clocks, as the flow
# times it at that stage.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {![file readable $spef] || [catch {read_spef $spef} message] || !$message} {
    stop "cannot read SPEF '$spef'"
  }
  set parasitics "extracted, $spef"
  set ::clock_tree_built 1
} elseif {$routed} {
  stop "$design_file is routed, and no SPEF is named in SCAN_ENABLE_SPEF"
} else {
  if {[catch {source [file join $platform setRC.tcl]} message]} {
    stop "cannot set the layer RC: $message"
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement, ideal clocks"
  set ::clock_tree_built 0
}
puts "Parasitics: $parasitics"

set sdc $::env(SCAN_ENABLE_SDC)
if {![file readable $sdc]} {
  stop "cannot read $sdc"
}
if {[catch {source $sdc} message]} {
  stop "$sdc: $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set port [get_ports -quiet $port_name]
if {[llength $port] == 0} {
  stop "$design_file has no port $port_name"
}

# ============================================================================
# SE pins of the scan flops and clock gates
# ============================================================================

# Spare cells for metal-only ECOs have their inputs tied off and are left
# out, but only while their SE is on a tie cell
proc tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Each SE pin with the clocks at its instance's CLK pin
set se_pins [dict create]
set kinds [dict create flop 0 gate 0]
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set kind flop
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    continue
  }
  if {[tied_spare $inst]} {
    incr spares
    continue
  }
  set name [$inst getName]
  set pin [sta::find_pin "$name/SE"]
  set clock_pin [sta::find_pin "$name/CLK"]
  if {$pin eq "NULL" || $pin eq "" || $clock_pin eq "NULL" || $clock_pin eq ""} {
    stop "$name ($master) has no SE or CLK pin in the timer"
  }
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  dict set se_pins [get_full_name $pin] [list $kind $clocks]
  dict incr kinds $kind
}
set total [dict size $se_pins]
if {$total == 0} {
  stop "$design_file holds no scan flop (SDFH*) or clock gate (ICG*)"
}
puts [format "SE pins: %d scan flops (SDFH) and %d clock gates (ICG), %d in all, %d tied-off spares left out" \
  [dict get $kinds flop] [dict get $kinds gate] $total $spares]

# ============================================================================
# Checks from scan_en
# ============================================================================

# Worst path to every endpoint of scan_en at setup and at hold. Paths from
# one clock's budget to the other clock's registers are cut in the SDC, so
# each endpoint must be captured by the clock at its own CLK pin.
set scale [expr {[sta::unit_scale time] / 1e-12}]
set count [expr {$total + 1000}]
set timed [dict create setup {} hold {}]
set per_clock [dict create]
set worst [dict create setup {} hold {}]
set wrong_clock {}
set other_ends 0
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -from $port -path_delay $side \
              -group_path_count $count -endpoint_path_count 1]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set clock [get_name [$end target_clk]]
    set slack [expr {[sta::time_sta_ui [$end slack]] * $scale}]
    if {![dict exists $se_pins $name]} {
      incr other_ends
      continue
    }
    if {$clock ni [lindex [dict get $se_pins $name] 1]} {
      lappend wrong_clock "$name $check $clock"
      continue
    }
    dict set timed $check $name 1
    dict incr per_clock "$check $clock"
    set kind [lindex [dict get $se_pins $name] 0]
    if {![dict exists $worst $check $clock] || $slack < [lindex [dict get $worst $check $clock] 0]} {
      dict set worst $check $clock [list $slack $name]
    }
  }
}

# Slew at every SE pin, against the grade's data limit
set slew_worst [list 0.0 ""]
dict for {name entry} $se_pins {
  set pin [sta::find_pin $name]
  foreach rf {rise fall} {
    set value [get_property $pin slew_max_$rf]
    if {[string is double -strict $value] && $value * $scale > [lindex $slew_worst 0]} {
      set slew_worst [list [expr {$value * $scale}] $name]
    }
  }
}

set missing {}
dict for {name entry} $se_pins {
  foreach check {setup hold} {
    if {![dict exists $timed $check $name]} {
      lappend missing "$name $check"
    }
  }
}

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines "scan_en to SE checks in mode shift at $corner"
lappend lines "Database $design_file"
lappend lines "Constraints $sdc"
lappend lines "Parasitics $parasitics"
lappend lines ""
lappend lines [format "SE pins in the design  %6d  (%d scan flops, %d clock gates)" \
  $total [dict get $kinds flop] [dict get $kinds gate]]
lappend lines [format "Timed from scan_en     %6d setup, %d hold" \
  [dict size [dict get $timed setup]] [dict size [dict get $timed hold]]]
lappend lines [format "Other endpoints        %6d" $other_ends]
lappend lines [format "Spares left out        %6d  (SE on a tie cell)" $spares]
lappend lines ""
lappend lines [format "%-10s %-6s %8s %12s  %s" Clock Check "SE pins" "Slack ps" "Worst SE pin"]
foreach check {setup hold} {
  foreach clock [lsort [dict keys [dict get $worst $check]]] {
    lassign [dict get $worst $check $clock] slack name
    lappend lines [format "%-10s %-6s %8d %12.1f  %s" $clock $check [dict get $per_clock "$check $clock"] $slack $name]
  }
}
lappend lines [format "Worst SE slew %.1f ps at %s (limit %.1f)" {*}$slew_worst $slew_limit]
set summary $lines

foreach {check side} {setup max hold min} {
  foreach clock [lsort [dict keys [dict get $worst $check]]] {
    with_output_to_variable text [list report_checks -from $port -to [get_clocks $clock] \
      -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    lappend lines "" "Worst $check path to $clock" [string trimright $text]
  }
}

set report $::env(SCAN_ENABLE_REPORT)
if {[catch {
  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream [join $lines "\n"]
  close $stream
} message]} {
  stop "cannot write $report: $message"
}
puts [join $summary "\n"]
puts "Report: $report"
puts ""

# ============================================================================
# Result
# ============================================================================

set failed 0

if {[llength $missing] || [llength $wrong_clock]} {
  puts [format "FAIL  pins    %d SE checks missing from scan_en, %d against another clock, of %d pins: %s" \
    [llength $missing] [llength $wrong_clock] $total [join [lrange [concat $missing $wrong_clock] 0 4] {; }]]
  set failed 1
} else {
  puts [format "ok    pins    every one of %d SE pins has a setup and a hold check from scan_en on its own clock" $total]
}

foreach check {setup hold} {
  set clocks [dict get $worst $check]
  if {![dict size $clocks]} {
    puts [format "FAIL  %-6s  no %s check from scan_en at %s" $check $check $corner]
    set failed 1
    continue
  }
  set least ""
  dict for {clock entry} $clocks {
    if {$least eq "" || [lindex $entry 0] < [lindex $least 0]} {
      set least [concat $entry $clock]
    }
  }
  lassign $least slack name clock
  if {$slack < 0} {
    puts [format "FAIL  %-6s  %s %.1f ps at %s (%s)" $check $corner $slack $name $clock]
    set failed 1
  } else {
    puts [format "ok    %-6s  %s worst %.1f ps at %s (%s)" $check $corner $slack $name $clock]
  }
}

if {[lindex $slew_worst 0] > $slew_limit} {
  puts [format "FAIL  slew    %s %.1f ps at %s, above %.1f ps" $corner {*}$slew_worst $slew_limit]
  set failed 1
} else {
  puts [format "ok    slew    %s worst %.1f ps within %.1f ps" $corner [lindex $slew_worst 0] $slew_limit]
}
exit $failed
