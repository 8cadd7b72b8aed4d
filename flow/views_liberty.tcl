# ----------------------------------------------------------------------------
# views_liberty.tcl  Timing model of the block at one corner, with the grade
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_load.tcl]

foreach name {VIEWS_MODE_SDC VIEWS_CORNER VIEWS_OUTPUT VIEWS_EARLY_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set corner [string tolower $::env(VIEWS_CORNER)]
set design [[ord::get_db_block] getName]

# Table indexes in ps and fF. The last slew of each kind is the grade's
# transition limit, written as the pin's max_transition.
set clock_slews {10 40 90}
set data_slews  {10 40 160}
set loads       {1 5 10 20 40}

# ============================================================================
# Mode constraints
# ============================================================================

# The mode SDC gives the clocks, the case analysis, the grade and the
# exceptions. Its port delays, drivers and loads are recorded but not set:
# the model times every port from its clock's edge at the clock pin, at the
# slews and loads of its tables. A driving cell would add its own delay to
# every arc from its port, and on a clock port to every arc of the model.
# A port with a delay from more than one clock (scan_en in mode shift) gets
# arcs to each of them.
set port_clock {}
set excepted {}
foreach command {set_driving_cell set_input_delay set_output_delay set_load set_max_delay set_false_path} {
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

# Ports that an exception starts from (the resets) are timed only by their
# bound and get no arc
proc views_record_exception {arguments} {
  global excepted
  set from [lsearch -exact $arguments -from]
  if {$from < 0} return
  foreach object [lindex $arguments $from+1] {
    if {[string match _*_p_Port $object]} {
      dict set excepted [get_full_name $object] 1
    }
  }
}
# The timer reads each calling frame's command as a list to find the SDC
# line, so the wrappers call the real command without {*}
proc set_max_delay {args} {
  views_record_exception $args
  uplevel 1 [linsert $args 0 views_real_set_max_delay]
}
proc set_false_path {args} {
  views_record_exception $args
  uplevel 1 [linsert $args 0 views_real_set_false_path]
}

source $::env(VIEWS_MODE_SDC)

foreach command {set_driving_cell set_input_delay set_output_delay set_load set_max_delay set_false_path} {
  rename $command {}
  rename views_real_$command $command
}

# The top adds its own uncertainty
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set inputs {}
set outputs {}
# Ports held constant by the mode's case analysis get no arc either
set constant {}
set clocked_apart {}
dict for {name clocks} $port_clock {
  if {$name in $clock_ports || [dict exists $excepted $name]} continue
  set port [get_ports $name]
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
    lappend constant $name
    continue
  }
  if {[llength $clocks] > 1} {
    if {[get_property $port direction] ne "input"} {
      error "views: output $name has delays from [join $clocks { and }]"
    }
    lappend clocked_apart $name
  }
  foreach clock $clocks {
    if {[get_property $port direction] eq "input"} {
      dict lappend inputs $clock $port
    } else {
      dict lappend outputs $clock $port
    }
  }
}
dict for {clock ports} $inputs {
  set_input_delay 0 -clock [get_clocks $clock] -add_delay $ports
}
dict for {clock ports} $outputs {
  set_output_delay 0 -clock [get_clocks $clock] -add_delay $ports
}
set data_inputs [lsort -unique [concat {*}[dict values $inputs]]]
set model_outputs [lsort -unique [concat {*}[dict values $outputs]]]

# ============================================================================
# Arcs at every index point
# ============================================================================

# With a zero port delay, the setup arc is the period less the slack and the
# hold arc the negative hold slack. An output's latest arrival is the period
# less its setup slack and its earliest arrival its hold slack.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Both searches are run after every change, before any property is read
proc settle {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# A port's slack is the worst over all its clocks, so a port timed against
# more than one takes each clock's slack from the paths that it captures
proc port_slack {port clock side rf} {
  global clocked_apart
  if {[get_full_name $port] ni $clocked_apart} {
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

proc record_inputs {clock_index data_index} {
  global inputs arcs
  dict for {clock ports} $inputs {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        set late  [port_slack $port $clock max $rf]
        set early [port_slack $port $clock min $rf]
        if {[finite $late]} {
          dict set arcs $name $clock setup $rf $clock_index $data_index [expr {$period - $late}]
        }
        if {[finite $early]} {
          dict set arcs $name $clock hold $rf $clock_index $data_index [expr {-$early}]
        }
      }
    }
  }
}

proc record_outputs {clock_index load_index} {
  global outputs arcs
  dict for {clock ports} $outputs {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        set late  [port_slack $port $clock max $rf]
        set early [port_slack $port $clock min $rf]
        if {[finite $late] && [finite $early]} {
          dict set arcs $name $clock late  $rf $clock_index $load_index [expr {$period - $late}]
          dict set arcs $name $clock early $rf $clock_index $load_index $early
          dict set arcs $name $clock late_slew  $rf $clock_index $load_index [get_property $port slew_max_$rf]
          dict set arcs $name $clock early_slew $rf $clock_index $load_index [get_property $port slew_min_$rf]
        }
      }
    }
  }
}

# Insertion delay: earliest and latest arrival of each clock edge at the
# clock pins of its registers and SRAMs, from the edge at the port
proc record_insertion {clock_index clock_slew} {
  global insertion
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach rf {rise fall} edge [$clock waveform] {
      set edge [sta::time_sta_ui $edge]
      set earliest {}
      set latest {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_$rf]
        set late  [get_property $pin arrival_max_$rf]
        if {[finite $early]} { lappend earliest [expr {$early - $edge}] }
        if {[finite $late]}  { lappend latest [expr {$late - $edge}] }
      }
      if {![llength $earliest] || ![llength $latest]} {
        error "views: no clock pin of $name has an arrival"
      }
      dict set insertion $name min $rf $clock_index [tcl::mathfunc::min {*}$earliest]
      dict set insertion $name max $rf $clock_index [tcl::mathfunc::max {*}$latest]
    }
    puts [format "views: %s insertion at %s ps clock slew, rise %.1f to %.1f ps" $name $clock_slew \
      [dict get $insertion $name min rise $clock_index] [dict get $insertion $name max rise $clock_index]]
  }
}

# A load set after the parasitics are read is timed wrongly until they are
# read again, so the parasitics are read once for every load. A port that no
# path starts from reads a slack of 0 at the first search after a read, and
# INF after any later change, so that first search is thrown away.
set arcs {}
set insertion {}
set load_index 0
foreach load $loads {
  set_load $load $model_outputs
  read_spef $::env(VIEWS_SPEF)
  set_input_transition [lindex $data_slews end] $data_inputs
  set_input_transition [lindex $clock_slews end] [get_ports $clock_ports]
  settle
  set_input_transition [lindex $data_slews 0] $data_inputs

  set clock_index 0
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports $clock_ports]
    if {$load_index == 0} {
      set data_index 0
      foreach data_slew $data_slews {
        set_input_transition $data_slew $data_inputs
        settle
        record_inputs $clock_index $data_index
        incr data_index
      }
      record_insertion $clock_index $clock_slew
    }
    settle
    record_outputs $clock_index $load_index
    incr clock_index
  }
  incr load_index
}

# A port whose arcs exist at some index points and not at others is an error
set points_inputs  [expr {[llength $clock_slews] * [llength $data_slews]}]
set points_outputs [expr {[llength $clock_slews] * [llength $loads]}]
dict for {name clocks} $arcs {
  dict for {clock kinds} $clocks {
    dict for {kind edges} $kinds {
      dict for {rf rows} $edges {
        set count 0
        dict for {row columns} $rows {
          incr count [dict size $columns]
        }
        set want [expr {$kind in {setup hold} ? $points_inputs : $points_outputs}]
        if {$count != $want} {
          error "views: $name $kind $rf to $clock has $count of $want index points"
        }
      }
    }
  }
}

# ============================================================================
# Library attributes
# ============================================================================

# Nominal conditions and thresholds as in the corner's sequential library,
# whose units the model keeps
set kit_library {}
foreach library $::env(VIEWS_LIBERTY) {
  if {[string match *_SEQ_*.lib $library]} {
    set kit_library $library
    break
  }
}
if {$kit_library eq ""} {
  error "views: no sequential library among VIEWS_LIBERTY"
}
set stream [open $kit_library]
set kit_text [read $stream 20000]
close $stream
set kit {}
foreach attribute {time_unit voltage_unit current_unit pulling_resistance_unit leakage_power_unit
                   nom_process nom_temperature nom_voltage
                   input_threshold_pct_rise input_threshold_pct_fall
                   output_threshold_pct_rise output_threshold_pct_fall
                   slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall
                   slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall slew_derate_from_library} {
  if {![regexp -line "^\\s*$attribute\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $kit_text -> value]} {
    error "views: $kit_library has no $attribute"
  }
  dict set kit $attribute [string trim $value]
}
if {![regexp -line {^\s*capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $kit_text]
    || [dict get $kit time_unit] ne "1ps"} {
  error "views: $kit_library does not count in ps and fF"
}
if {![regexp -line {^\s*operating_conditions\s*\(\s*(\S+)\s*\)} $kit_text -> conditions]} {
  error "views: $kit_library has no operating conditions"
}

# ============================================================================
# Liberty
# ============================================================================

proc numbers {values} {
  return [join [lmap value $values {format %.3f $value}] ", "]
}

proc table {stream group template first second rows} {
  puts $stream "        $group ($template) {"
  puts $stream "          index_1 (\"[numbers $first]\");"
  if {[llength $second]} {
    puts $stream "          index_2 (\"[numbers $second]\");"
  }
  set lines {}
  foreach row [lsort -integer [dict keys $rows]] {
    set columns [dict get $rows $row]
    lappend lines "\"[numbers [lmap column [lsort -integer [dict keys $columns]] {dict get $columns $column}]]\""
  }
  puts $stream "          values ([join $lines ", \\\n                  "]);"
  puts $stream "        }"
}

proc port_capacitance {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "views: port $name has no net of its name"
  }
  return [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set clock_pin_of([get_name $clock]) $source
  set clock_of_pin($source) [get_name $clock]
}

# Buses and single ports, in name order
set buses {}
set singles {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } elseif {[get_property $port direction] in {input output}} {
    lappend singles $name
  }
}

proc write_pin {stream indent name side} {
  global arcs clock_ports clock_slews data_slews loads insertion design clock_pin_of clock_of_pin
  set port [get_ports $name]
  set direction [get_property $port direction]
  set pad [string repeat " " $indent]
  puts $stream "$pad    pin ($name) {"
  puts $stream "$pad      direction : $direction;"
  if {$direction eq "input"} {
    puts $stream "$pad      capacitance : [format %.4f [port_capacitance $name]];"
    puts $stream "$pad      max_transition : [lindex [expr {$name in $clock_ports ? $clock_slews : $data_slews}] end];"
  }
  if {$name in $clock_ports} {
    puts $stream "$pad      clock : true;"
    set clock $clock_of_pin($name)
    foreach tree {min max} {
      puts $stream "$pad      timing () {"
      puts $stream "$pad        timing_type : ${tree}_clock_tree_path;"
      puts $stream "$pad        timing_sense : positive_unate;"
      foreach rf {rise fall} {
        set rows [dict create 0 [dict get $insertion $clock $tree $rf]]
        table $stream cell_$rf ${design}_insertion $clock_slews {} $rows
      }
      puts $stream "$pad      }"
    }
  }
  set port_arcs {}
  if {[dict exists $arcs $name]} {
    set port_arcs [dict get $arcs $name]
  }
  dict for {clock kinds} $port_arcs {
    foreach {kind type} {setup setup_rising hold hold_rising} {
      if {![dict exists $kinds $kind]} continue
      puts $stream "$pad      timing () {"
      puts $stream "$pad        related_pin : \"$clock_pin_of($clock)\";"
      puts $stream "$pad        timing_type : $type;"
      dict for {rf rows} [dict get $kinds $kind] {
        table $stream ${rf}_constraint ${design}_check $clock_slews $data_slews $rows
      }
      puts $stream "$pad      }"
    }
    if {[dict exists $kinds $side]} {
      puts $stream "$pad      timing () {"
      puts $stream "$pad        related_pin : \"$clock_pin_of($clock)\";"
      puts $stream "$pad        timing_type : rising_edge;"
      dict for {rf rows} [dict get $kinds $side] {
        table $stream cell_$rf ${design}_delay $clock_slews $loads $rows
        table $stream ${rf}_transition ${design}_delay $clock_slews $loads [dict get $kinds ${side}_slew $rf]
      }
      puts $stream "$pad      }"
    }
  }
  puts $stream "$pad    }"
}

# One library for each side of the clock-to-output arcs. OpenSTA keeps one
# timing group of a kind between two pins and drops a second one marked
# min_delay_flag, so the earliest arrivals go in a library of their own,
# which the top reads for its minimum delays. Both hold the same checks.
proc write_library {path library side} {
  global design corner kit conditions clock_slews data_slews loads buses singles area
  set stream [open $path w]
  puts $stream "/* Generated by flow/views_liberty.tcl from the routed database of $design, */"
  set mode [regsub {^kiewa_mqd_} [file rootname [file tail $::env(VIEWS_MODE_SDC)]] {}]
  set arrival [dict get {late latest early earliest} $side]
  puts $stream "/* mode $mode, corner [string toupper $corner], with the long-life grade; $arrival clock to output */"
  puts $stream "library ($library) {"
  puts $stream "  delay_model : table_lookup;"
  foreach attribute {time_unit voltage_unit current_unit pulling_resistance_unit leakage_power_unit} {
    puts $stream "  $attribute : \"[dict get $kit $attribute]\";"
  }
  puts $stream "  capacitive_load_unit (1, ff);"
  puts $stream "  voltage_map (VDD, [dict get $kit nom_voltage]);"
  puts $stream "  voltage_map (VSS, 0);"
  foreach attribute {nom_process nom_temperature nom_voltage
                     input_threshold_pct_rise input_threshold_pct_fall
                     output_threshold_pct_rise output_threshold_pct_fall
                     slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall
                     slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall slew_derate_from_library} {
    puts $stream "  $attribute : [dict get $kit $attribute];"
  }
  puts $stream "  operating_conditions ($conditions) {"
  puts $stream "    process : [dict get $kit nom_process];"
  puts $stream "    temperature : [dict get $kit nom_temperature];"
  puts $stream "    voltage : [dict get $kit nom_voltage];"
  puts $stream "  }"
  puts $stream "  default_operating_conditions : $conditions;"
  puts $stream "  lu_table_template (${design}_check) {"
  puts $stream "    variable_1 : related_pin_transition;"
  puts $stream "    variable_2 : constrained_pin_transition;"
  puts $stream "    index_1 (\"[numbers $clock_slews]\");"
  puts $stream "    index_2 (\"[numbers $data_slews]\");"
  puts $stream "  }"
  puts $stream "  lu_table_template (${design}_delay) {"
  puts $stream "    variable_1 : input_net_transition;"
  puts $stream "    variable_2 : total_output_net_capacitance;"
  puts $stream "    index_1 (\"[numbers $clock_slews]\");"
  puts $stream "    index_2 (\"[numbers $loads]\");"
  puts $stream "  }"
  puts $stream "  lu_table_template (${design}_insertion) {"
  puts $stream "    variable_1 : input_net_transition;"
  puts $stream "    index_1 (\"[numbers $clock_slews]\");"
  puts $stream "  }"
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    puts $stream "  type (${bus}_type) {"
    puts $stream "    base_type : array;"
    puts $stream "    data_type : bit;"
    puts $stream "    bit_width : [llength $bits];"
    puts $stream "    bit_from : [lindex $bits end];"
    puts $stream "    bit_to : [lindex $bits 0];"
    puts $stream "    downto : true;"
    puts $stream "  }"
  }
  puts $stream "  cell ($design) {"
  puts $stream "    area : [format %.3f $area];"
  puts $stream "    is_macro_cell : true;"
  puts $stream "    dont_touch : true;"
  puts $stream "    dont_use : true;"
  puts $stream "    interface_timing : true;"
  puts $stream "    pg_pin (VDD) {"
  puts $stream "      voltage_name : VDD;"
  puts $stream "      pg_type : primary_power;"
  puts $stream "    }"
  puts $stream "    pg_pin (VSS) {"
  puts $stream "      voltage_name : VSS;"
  puts $stream "      pg_type : primary_ground;"
  puts $stream "    }"
  foreach name [lsort $singles] {
    write_pin $stream 0 $name $side
  }
  foreach bus [lsort [dict keys $buses]] {
    set bits [lsort -integer -decreasing [dict get $buses $bus]]
    set direction [get_property [get_ports "$bus\[[lindex $bits 0]\]"] direction]
    puts $stream "    bus ($bus) {"
    puts $stream "      bus_type : ${bus}_type;"
    puts $stream "      direction : $direction;"
    foreach bit $bits {
      write_pin $stream 2 "$bus\[$bit\]" $side
    }
    puts $stream "    }"
  }
  puts $stream "  }"
  puts $stream "}"
  close $stream
}

# Libraries are named as their files (kiewa_mqd_ss, kiewa_mqd_shift_ss_early)
write_library $::env(VIEWS_OUTPUT) [file rootname [file tail $::env(VIEWS_OUTPUT)]] late
write_library $::env(VIEWS_EARLY_OUTPUT) [file rootname [file tail $::env(VIEWS_EARLY_OUTPUT)]] early

puts "views: [dict size $arcs] ports with arcs, [dict size $excepted] left to their exceptions\
  ([join [dict keys $excepted] {, }]), [llength $constant] held constant ([join $constant {, }]),\
  [llength $clocked_apart] with arcs to more than one clock ([join $clocked_apart {, }])"
