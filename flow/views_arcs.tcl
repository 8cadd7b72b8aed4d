# ----------------------------------------------------------------------------
# views_arcs.tcl  Model arcs against the block's own timing
# ----------------------------------------------------------------------------
#
# Run three times at one corner and mode: VIEWS_ARCS_SIDE=block (openroad) times the
# routed block with its parasitics and the mode's grade, and writes its
# figures, its clocks, a wrapper around the block and a stack of two copies;
# VIEWS_ARCS_SIDE=model (sta) times the wrapper on the Liberty models and
# writes the comparison to VIEWS_OUTPUT; VIEWS_ARCS_SIDE=stack (sta) times
# the pass-through bus from one copy to the next and adds it to the report.

foreach name {VIEWS_ARCS_SIDE VIEWS_CORNER VIEWS_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set side   $::env(VIEWS_ARCS_SIDE)
set corner [string tolower $::env(VIEWS_CORNER)]
set name   arcs_$corner
if {[info exists ::env(VIEWS_ARCS_NAME)] && $::env(VIEWS_ARCS_NAME) ne ""} {
  set name $::env(VIEWS_ARCS_NAME)
}
set block_figures [file join $::env(VIEWS_WORK) ${name}_block.tcl]
set wrapper       [file join $::env(VIEWS_WORK) arcs_wrapper.v]
set stack         [file join $::env(VIEWS_WORK) arcs_stack.v]

# Slews and load between the model's index points, so that the model's
# figures are interpolated (ps, fF)
set clock_slew 25
set data_slew  25
set load       7

# Arcs shown one by one: an input's setup and hold, a clock to output, the
# worst input of run 08's sign-off, both ends of one pass-through bit and
# one AHB port of each direction
set shown {in_tdata[0] out_tready rs_ready pt_in[100] pt_out[100] out_tdata[7] in_tready
           rs_first[0] ahb_hwdata[0] ahb_hrdata[0]}

# With a zero port delay, the figures are those that the model writes:
# setup and hold arcs of an input, latest and earliest clock to output
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc settle {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# An input with delays from several clocks (scan_en in mode shift) is
# measured to each clock apart and named with it, as in "scan_en (hclk)"
proc clocks_of {ports_by_clock name} {
  set clocks {}
  dict for {clock ports} $ports_by_clock {
    if {$name in $ports} {
      lappend clocks $clock
    }
  }
  return $clocks
}

proc port_slack {port clock apart side rf} {
  if {!$apart} {
    return [get_property $port slack_${side}_$rf]
  }
  set slack INF
  foreach end [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay $side \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {$slack eq "INF" ? [sta::time_sta_ui [$end slack]]
                                      : min($slack, [sta::time_sta_ui [$end slack]])}]
  }
  return $slack
}

proc measure {ports_by_clock periods} {
  set figures {}
  dict for {clock ports} $ports_by_clock {
    set period [dict get $periods $clock]
    foreach name $ports {
      set port [get_ports $name]
      set input [expr {[get_property $port direction] eq "input"}]
      set apart [expr {[llength [clocks_of $ports_by_clock $name]] > 1}]
      set key [expr {$apart ? "$name ($clock)" : $name}]
      foreach rf {rise fall} {
        set late  [port_slack $port $clock $apart max $rf]
        set early [port_slack $port $clock $apart min $rf]
        if {[finite $late]} {
          dict set figures $key [expr {$input ? "setup" : "late"}] $rf [expr {$period - $late}]
        }
        if {[finite $early]} {
          dict set figures $key [expr {$input ? "hold" : "early"}] $rf [expr {$input ? -$early : $early}]
        }
      }
    }
  }
  return $figures
}

proc set_port_delays {ports_by_clock} {
  dict for {clock ports} $ports_by_clock {
    foreach name $ports {
      set port [get_ports $name]
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock [get_clocks $clock] -add_delay $port
      } else {
        set_output_delay 0 -clock [get_clocks $clock] -add_delay $port
      }
    }
  }
}

# ============================================================================
# Block
# ============================================================================

if {$side eq "block"} {
  source [file join [file dirname [info script]] views_load.tcl]

  # The mode's clocks, case analysis, grade and exceptions, as the model
  # generator reads them, with the port delays recorded and not set
  set port_clock {}
  set excepted {}
  set uncertainty {}
  foreach command {set_driving_cell set_input_delay set_output_delay set_load set_max_delay set_clock_uncertainty} {
    rename $command views_real_$command
  }
  proc set_driving_cell {args} {}
  proc set_load {args} {}
  proc views_record_delay {arguments} {
    global port_clock
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    if {[string match _*_p_Clock $clock]} {
      set clock [get_name $clock]
    }
    foreach port [lindex $arguments end] {
      set name [get_full_name $port]
      if {![dict exists $port_clock $name] || $clock ni [dict get $port_clock $name]} {
        dict lappend port_clock $name $clock
      }
    }
  }
  proc set_input_delay {args} { views_record_delay $args }
  proc set_output_delay {args} { views_record_delay $args }
  proc set_max_delay {args} {
    global excepted
    set from [lsearch -exact $args -from]
    if {$from >= 0} {
      foreach object [lindex $args $from+1] {
        if {[string match _*_p_Port $object]} {
          dict set excepted [get_full_name $object] 1
        }
      }
    }
    uplevel 1 [linsert $args 0 views_real_set_max_delay]
  }
  proc set_clock_uncertainty {args} {
    global uncertainty
    foreach side {setup hold} {
      if {[lsearch -exact $args -$side] >= 0} {
        dict set uncertainty $side [lindex $args [lsearch -exact $args -$side]+1]
      }
    }
    uplevel 1 [linsert $args 0 views_real_set_clock_uncertainty]
  }
  source $::env(VIEWS_MODE_SDC)
  foreach command {set_driving_cell set_input_delay set_output_delay set_load set_max_delay set_clock_uncertainty} {
    rename $command {}
    rename views_real_$command $command
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]

  set periods {}
  set sources {}
  foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
    dict set sources [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
  }
  # The model leaves out the ports that start an exception and those held
  # constant in the mode
  set by_clock {}
  set left_out {}
  dict for {name clocks} $port_clock {
    if {$name in [dict values $sources]} continue
    if {[dict exists $excepted $name]
        || [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports $name]]] in {0 1}} {
      lappend left_out $name
      continue
    }
    foreach clock $clocks {
      dict lappend by_clock $clock $name
    }
  }
  set mode [regsub {^kiewa_mqd_} [file rootname [file tail $::env(VIEWS_MODE_SDC)]] {}]
  set_port_delays $by_clock
  set_load $load [all_outputs]
  read_spef $::env(VIEWS_SPEF)

  # A port that no path starts from reads a slack of 0 at the first search
  # after the parasitics are read, so that search is thrown away
  settle
  set_input_transition [expr {2 * $data_slew}] [all_inputs]
  settle
  set_input_transition $data_slew [all_inputs]
  set_input_transition $clock_slew [get_ports [dict values $sources]]
  settle
  set figures [measure $by_clock $periods]

  # Wrapper with the block's ports, for the model side
  set stream [open $wrapper w]
  set declarations {}
  set connections {}
  set names {}
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set bus_direction $bus $direction
    } else {
      lappend declarations "  $direction $name;"
      lappend connections ".$name\($name\)"
      lappend names $name
    }
  }
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    lappend declarations "  [dict get $bus_direction $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
    lappend connections ".$bus\($bus\)"
    lappend names $bus
  }
  puts $stream "module views_top ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  [[ord::get_db_block] getName] u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream

  # Two copies stacked north to south, the south copy's pt_in on the north
  # copy's pt_out, as abutment joins them
  set clock_ports [lsort [dict values $sources]]
  set width [llength [dict get $buses pt_in]]
  set stream [open $stack w]
  puts $stream "module views_stack ([join $clock_ports {, }]);"
  foreach port $clock_ports {
    puts $stream "  input $port;"
  }
  puts $stream "  wire \[[expr {$width - 1}]:0\] pass;"
  set clocks [join [lmap port $clock_ports {string cat ".$port\($port\)"}] {, }]
  puts $stream "  [[ord::get_db_block] getName] u_north ($clocks, .pt_out(pass));"
  puts $stream "  [[ord::get_db_block] getName] u_south ($clocks, .pt_in(pass));"
  puts $stream "endmodule"
  close $stream

  set stream [open $block_figures w]
  puts $stream [list set periods $periods]
  puts $stream [list set sources $sources]
  puts $stream [list set by_clock $by_clock]
  puts $stream [list set block $figures]
  puts $stream [list set left_out $left_out]
  puts $stream [list set uncertainty $uncertainty]
  puts $stream [list set mode $mode]
  close $stream
  puts "views: block figures of [dict size $figures] ports written"
  exit 0
}

# ============================================================================
# Model
# ============================================================================

if {$side ni {model stack}} {
  error "views: VIEWS_ARCS_SIDE is $side, not block, model or stack"
}
foreach name {VIEWS_MODEL VIEWS_MODEL_EARLY VIEWS_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
source $block_figures
read_liberty -max $::env(VIEWS_MODEL)
read_liberty -min $::env(VIEWS_MODEL_EARLY)

# ============================================================================
# Stacked copies
# ============================================================================

# Both copies take the clock from one port with no wire, so the figures hold
# for a top whose tree reaches both clock pins at once, with the mode's own
# uncertainty
if {$side eq "stack"} {
  read_verilog $stack
  link_design views_stack
  dict for {clock port} $sources {
    create_clock -name $clock -period [dict get $periods $clock] [get_ports $port]
    set_input_transition $clock_slew [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  foreach side {setup hold} {
    if {![dict exists $uncertainty $side]} {
      error "views: the mode sets no $side uncertainty"
    }
    set_clock_uncertainty -$side [dict get $uncertainty $side] [all_clocks]
  }
  set model_cell [get_lib_cells */[get_property [get_cells u_north] ref_name]]
  foreach kind {-cell_delay -cell_check} {
    set_timing_derate -late  1.0 $kind $model_cell
    set_timing_derate -early 1.0 $kind $model_cell
  }
  settle
  set stream [open $::env(VIEWS_OUTPUT) a]
  puts $stream ""
  puts $stream "Pass-through from a copy's pt_out to the next copy's pt_in, by abutment,\
    clock slew $clock_slew ps, uncertainty [dict get $uncertainty setup] ps setup\
    and [dict get $uncertainty hold] ps hold"
  foreach {item side} {Setup max Hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      error "views: no $item path between the stacked copies"
    }
    set end [lindex $ends 0]
    puts $stream [format "%-6s slack %8.1f ps at %s" $item [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
  close $stream
  puts "views: stacked copies timed"
  exit 0
}

read_verilog $wrapper
link_design views_top

dict for {clock port} $sources {
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $port]
}
set_propagated_clock [all_clocks]
set_port_delays $by_clock
set_input_transition $data_slew [all_inputs]
set_input_transition $clock_slew [get_ports [dict values $sources]]
set_load $load [all_outputs]

# As in the block's SDC, an input timed against several clocks is checked
# against each from that clock's delay alone
set clock_names [dict keys $by_clock]
foreach launch $clock_names {
  foreach name [dict get $by_clock $launch] {
    foreach capture $clock_names {
      if {$capture ne $launch && $name in [dict get $by_clock $capture]} {
        set_false_path -from [get_clocks $launch] -through [get_ports $name] -to [get_clocks $capture]
      }
    }
  }
}

# The top keeps its own grade and sets the model cell to 1, since the
# model's arcs carry the grade already
set model_cell [get_lib_cells */[get_property [get_cells u_block] ref_name]]
set_timing_derate -late  1.092 -cell_delay
set_timing_derate -late  1.050 -net_delay
set_timing_derate -early 0.950 -cell_delay
set_timing_derate -early 0.950 -net_delay
foreach kind {-cell_delay -cell_check} {
  set_timing_derate -late  1.0 $kind $model_cell
  set_timing_derate -early 1.0 $kind $model_cell
}
settle
set model [measure $by_clock $periods]

# The same without the setting on the model cell
foreach kind {-cell_delay} {
  set_timing_derate -late  1.092 $kind $model_cell
  set_timing_derate -early 0.950 $kind $model_cell
}
settle
set graded_twice [measure $by_clock $periods]

# ============================================================================
# Comparison
# ============================================================================

set names {setup "setup" hold "hold" late "clock to output, latest" early "clock to output, earliest"}
set stream [open $::env(VIEWS_OUTPUT) w]
puts $stream "Model arcs against the routed block at [string toupper $corner], mode $mode, with the long-life grade"
puts $stream [format "Clock slew %s ps, data slew %s ps, output load %s fF, port delays 0" $clock_slew $data_slew $load]
puts $stream ""
puts $stream [format "%-14s %-26s %-5s %10s %10s %8s %14s" Port Arc Edge "Block ps" "Model ps" "Diff ps" "Graded twice"]
foreach key [dict keys $block] {
  if {[string match "* (*)" $key]} {
    lappend shown $key
  }
}
foreach name $shown {
  if {![dict exists $block $name]} {
    error "views: $name has no figures on the block"
  }
  dict for {kind edges} [dict get $block $name] {
    dict for {rf value} $edges {
      if {![dict exists $model $name $kind $rf]} {
        error "views: $name $kind $rf is missing from the model"
      }
      set modelled [dict get $model $name $kind $rf]
      puts $stream [format "%-14s %-26s %-5s %10.1f %10.1f %+8.1f %14.1f" $name [dict get $names $kind] $rf \
        $value $modelled [expr {$modelled - $value}] [dict get $graded_twice $name $kind $rf]]
    }
  }
}

# Every port of the block, worst difference of each kind
puts $stream ""
puts $stream [format "%-26s %7s %12s %12s  %s" "Every port" Arcs "Largest +ps" "Largest -ps" "At"]
set missing {}
foreach kind {setup hold late early} {
  set count 0
  set high 0.0
  set low 0.0
  set at_high ""
  set at_low ""
  dict for {name kinds} $block {
    if {![dict exists $kinds $kind]} continue
    dict for {rf value} [dict get $kinds $kind] {
      if {![dict exists $model $name $kind $rf]} {
        lappend missing "$name $kind $rf"
        continue
      }
      incr count
      set difference [expr {[dict get $model $name $kind $rf] - $value}]
      if {$difference > $high} { set high $difference; set at_high "$name $rf" }
      if {$difference < $low}  { set low $difference;  set at_low "$name $rf" }
    }
  }
  puts $stream [format "%-26s %7d %+12.1f %+12.1f  %s" [dict get $names $kind] $count $high $low \
    [string trim "$at_high, $at_low" ", "]]
}
puts $stream ""
puts $stream "Left out of the model and of this comparison: [join $left_out {, }]"
if {[llength $missing]} {
  puts $stream "Missing from the model: [llength $missing] arcs, [join [lrange $missing 0 9] {; }]"
}
close $stream
puts "views: comparison written to $::env(VIEWS_OUTPUT)"
if {[llength $missing]} {
  error "views: [llength $missing] arcs of the block are missing from the model"
}
