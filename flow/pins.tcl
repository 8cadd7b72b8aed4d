# ----------------------------------------------------------------------------
# pins.tcl  Port placement by edge and interface
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_geometry.tcl]

namespace eval pins {
  # Track grids and pin shapes in um
  variable track_offset
  variable track_pitch
  variable pin_width
  array set track_offset {M4 0.012 M5 0.012 M6 0.016}
  array set track_pitch  {M4 0.048 M5 0.048 M6 0.064}
  array set pin_width    {M4 0.024 M5 0.024 M6 0.032}
  variable pin_depth 0.240
}

proc pins::on_track {layer position} {
  variable track_offset
  variable track_pitch
  set steps [expr {round(($position - $track_offset($layer)) / $track_pitch($layer))}]
  return [format %.3f [expr {$track_offset($layer) + $steps * $track_pitch($layer)}]]
}

# Ports matching the patterns, bus bits in index order
proc pins::group {args} {
  set found {}
  foreach pattern $args {
    set matched 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set bit -1
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list [regsub {\[\d+\]$} $name {}] $bit $name]
      incr matched
    }
    if {$matched == 0} {
      utl::error FLW 901 "pins.tcl: no port matches $pattern"
    }
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

# Spread pins evenly from one point of an edge to another. West and east pins
# alternate between M4 and M6, so that neighbours on one layer are two places
# apart.
proc pins::spread {names edge from to layers} {
  variable pin_width
  variable pin_depth
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set count [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [on_track $layer [expr {$from + $index * $step}]]
    switch $edge {
      west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $pin_depth / 2}] $along] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $pin_depth / 2}] $along] }
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $pin_depth / 2}]] }
      south { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $pin_depth / 2}]] }
    }
    if {$edge eq "west" || $edge eq "east"} {
      set size [list $pin_depth $pin_width($layer)]
    } else {
      set size [list $pin_width($layer) $pin_depth]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ============================================================================
# West edge, north to south
# ============================================================================

# AHB beside the limits SRAMs, ingress in the middle with clk_core near the
# centre of the edge, resend beside the sequence SRAM
set ahb     [concat [pins::group hclk hresetn] [pins::group ahb_*]]
set ingress [pins::group in_*]
set half    [expr {[llength $ingress] / 2}]
set ingress [concat [lrange $ingress 0 [expr {$half - 1}]] \
                    [pins::group clk_core rst_core_n] \
                    [lrange $ingress $half end]]
set resend  [pins::group rs_*]

pins::spread [concat $ahb $ingress $resend] west \
  [expr {$plan::core_y1 - $plan::strip}] [expr {$plan::core_y0 + $plan::strip}] {M4 M6}

# Scan pins in the south strip
pins::spread [pins::group scan_en scan_in* scan_out*] west \
  [expr {$plan::core_y0 + $plan::strip - 1.0}] [expr {$plan::core_y0 + 1.0}] {M4 M6}

# ============================================================================
# East edge
# ============================================================================

# Expanded stream between the two output buffer SRAMs
set east_from [expr {$plan::east_north_y - 2.0}]
set east_to   [expr {$plan::east_south_y + $plan::macro_height(fakeram7_64x256) + 2.0}]
pins::spread [pins::group out_*] east $east_from $east_to {M4 M6}

# ============================================================================
# North and south edges
# ============================================================================

# pt_in[i] and pt_out[i] share one x, so each bit runs straight down on M5
set pass_from [expr {$plan::core_x0 + $plan::strip}]
set pass_to   [expr {$plan::core_x1 - $plan::strip}]
pins::spread [pins::group pt_in*]  north $pass_from $pass_to M5
pins::spread [pins::group pt_out*] south $pass_from $pass_to M5
