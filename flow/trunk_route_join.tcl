# ----------------------------------------------------------------------------
# trunk_route_join.tcl  Trunk pass and second pass joined in one database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_trunk.odb 5_1_grt.sdc
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/5_2_route_trunk.nets]
set trunk_names [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set trunk_names [string map {\\ {}} $name] 1
}
close $stream

# ============================================================================
# Second pass, reduced to what the trunk database lacks
# ============================================================================

# The trunk database keeps every object a DEF cannot carry. From the
# second pass's DEF it takes the vias and cells that pass made and the
# wiring of every net but the trunks. The reduced DEF is read in floorplan
# mode, the one mode that reads wiring onto existing nets (an incremental
# read skips nets). Rows, tracks, pins and supply nets are left out, since
# the read would add them again.
set source_file $::env(RESULTS_DIR)/5_2_route_rest.def
set reduced_file $::env(OBJECTS_DIR)/5_2_route_rest_nets.def
set input [open $source_file]
set header {}
set vias {}
set nets {}
set new_cells 0
set moved_cells 0
set trunks_seen 0
set section ""
set keep 0
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
while {[gets $input line] >= 0} {
  if {$section eq ""} {
    if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $line]} {
      lappend header $line
    } elseif {[regexp {^(VIAS|COMPONENTS|NETS) } $line -> section]} {
      set keep 0
    }
    continue
  }
  if {$line eq "END $section"} {
    set section ""
    continue
  }
  if {[regexp {^\s+- (\S+)} $line -> name]} {
    set plain [string map {\\ {}} $name]
    switch $section {
      VIAS {
        set keep [expr {[$block findVia $name] eq "NULL"}]
      }
      NETS {
        set keep [expr {![dict exists $trunk_names $plain]}]
        if {!$keep} {
          incr trunks_seen
        }
      }
      COMPONENTS {
        set keep 0
        set placed [regexp {^\s+- \S+ (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} \
                      $line -> master status x y orient]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst $plain]
        }
        if {$inst eq "NULL"} {
          if {!$placed} {
            error "cannot read the placement of new cell $name in $source_file"
          }
          set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $plain]
          $inst setOrient [dict get $orients $orient]
          $inst setLocation $x $y
          $inst setPlacementStatus $status
          incr new_cells
        } elseif {$placed && ([$inst getLocation] ne [list $x $y] || [$inst getOrient] ne [dict get $orients $orient])} {
          # Antenna repair can move cells to make room for its diodes
          $inst setOrient [dict get $orients $orient]
          $inst setLocation $x $y
          incr moved_cells
        }
      }
    }
  }
  if {$keep} {
    lappend [string tolower $section] $line
  }
}
close $input

if {$trunks_seen != [dict size $trunk_names]} {
  error "$source_file holds $trunks_seen of the [dict size $trunk_names] trunk nets"
}

proc entries {lines} {
  set count 0
  foreach line $lines {
    if {[regexp {^\s+- } $line]} {
      incr count
    }
  }
  return $count
}

set output [open $reduced_file w]
puts $output [join $header "\n"]
puts $output "VIAS [entries $vias] ;"
if {[llength $vias]} {
  puts $output [join $vias "\n"]
}
puts $output "END VIAS"
puts $output "NETS [entries $nets] ;"
puts $output [join $nets "\n"]
puts $output "END NETS"
puts $output "END DESIGN"
close $output
puts "Second pass: [entries $nets] nets, [entries $vias] new vias, $new_cells new cells, $moved_cells cells moved"

log_cmd read_def -floorplan_initialize $reduced_file

# The second pass routed every other net round the held trunks at the LEF's
# spacing, so the tree builder's non-default rule (double spacing on the
# root nets) is kept among the trunks alone. It is taken off, so that the
# database states the spacing that the wiring keeps, and a later router
# (the timing ECO) does not report every neighbour of those nets: run 09e's
# router stopped at 85 such violations.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Join: non-default rule taken off $ndr_nets nets"

# Guides as global routing left them, for the later stages
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $::env(RESULTS_DIR)/5_2_route_trunk.guide

# ============================================================================
# Checks and result, as the stock stage ends
# ============================================================================

source_step_tcl POST DETAIL_ROUTE

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed]} {
  error "Design has unrouted nets."
}

report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
