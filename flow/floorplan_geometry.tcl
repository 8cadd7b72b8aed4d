# ----------------------------------------------------------------------------
# floorplan_geometry.tcl  Floorplan sizes and macro sites
# ----------------------------------------------------------------------------

namespace eval plan {

  # ==========================================================================
  # Sizes in um
  # ==========================================================================

  variable strip            10.00  ;# north and south pass-through strips
  variable west_column      40.00  ;# west column, from the core edge
  variable west_setback      8.00  ;# core edge to the back of the west SRAMs
  variable bank_channel     20.00  ;# between the pin faces of a bank pair
  variable pair_gap          2.00  ;# between the backs of two bank pairs, inside both halos
  variable limits_gap        1.00  ;# between the two limits SRAMs
  variable east_clearance   15.00  ;# cell rows between output SRAMs and bank field
  variable pin_face_depth    5.00  ;# hold buffer reserve at a west or east pin face
  variable channel_density  60     ;# percent, bank channels
  variable pin_face_density 50     ;# percent, pin face reserves

  variable macro_width
  array set macro_width {fakeram_256x128 16.72 fakeram_256x64 16.72 fakeram7_64x256 33.25}
  variable macro_height
  array set macro_height {fakeram_256x128 84.00 fakeram_256x64 42.00 fakeram7_64x256 46.80}

  # ==========================================================================
  # Core box
  # ==========================================================================

  variable core_box [[ord::get_db_block] getCoreArea]
  variable core_x0  [ord::dbu_to_microns [$core_box xMin]]
  variable core_y0  [ord::dbu_to_microns [$core_box yMin]]
  variable core_x1  [ord::dbu_to_microns [$core_box xMax]]
  variable core_y1  [ord::dbu_to_microns [$core_box yMax]]

  # ==========================================================================
  # Columns and rows
  # ==========================================================================

  # Output buffer SRAMs against the east edge, one in each bank row
  variable east_x       [expr {$core_x1 - $macro_width(fakeram7_64x256)}]
  variable east_south_y [expr {$core_y0 + $strip}]
  variable east_north_y [expr {$core_y1 - $strip - $macro_height(fakeram7_64x256)}]

  # Bank field centred between the west column and the east clearance
  variable bank_pair_width  [expr {2 * $macro_width(fakeram_256x128) + $bank_channel}]
  variable bank_field_width [expr {2 * $bank_pair_width + $pair_gap}]
  variable bank_field_room  [expr {$east_x - $east_clearance - ($core_x0 + $west_column)}]
  variable bank_field_x0    [expr {$core_x0 + $west_column + ($bank_field_room - $bank_field_width) / 2}]
  variable bank_field_x1    [expr {$bank_field_x0 + $bank_field_width}]
  variable bank_south_y     [expr {$core_y0 + $strip}]
  variable bank_north_y     [expr {$core_y1 - $strip - $macro_height(fakeram_256x128)}]
  variable centre_band      [expr {$bank_north_y - ($bank_south_y + $macro_height(fakeram_256x128))}]

  # West column: limits pair at the north, sequence table at the south
  variable west_x        [expr {$core_x0 + $west_setback}]
  variable limits_high_y [expr {$core_y1 - $strip - $macro_height(fakeram_256x64)}]
  variable limits_low_y  [expr {$limits_high_y - $limits_gap - $macro_height(fakeram_256x64)}]
  variable sequence_y    [expr {$core_y0 + $strip}]

  # Bank sites, west to east in a row: pin faces east, west, east, west
  variable bank_columns {}
  foreach pair {0 1} {
    set pair_x [expr {$bank_field_x0 + $pair * ($bank_pair_width + $pair_gap)}]
    lappend bank_columns [list $pair_x MY]
    lappend bank_columns [list [expr {$pair_x + $macro_width(fakeram_256x128) + $bank_channel}] R0]
  }

  # Channel boxes, x0 x1 of each pair's channel
  variable bank_channels {}
  foreach pair {0 1} {
    set face [expr {$bank_field_x0 + $pair * ($bank_pair_width + $pair_gap) + $macro_width(fakeram_256x128)}]
    lappend bank_channels [list $face [expr {$face + $bank_channel}]]
  }

  # The plan needs room for both bank rows and a centre band
  if {$bank_field_room < $bank_field_width} {
    utl::error FLW 910 "Core is [format %.1f [expr {$core_x1 - $core_x0}]] um wide, too narrow for the bank field"
  }
  if {$centre_band < 20.0} {
    utl::error FLW 911 "Core leaves a centre band of [format %.1f $centre_band] um, under 20 um"
  }

}
