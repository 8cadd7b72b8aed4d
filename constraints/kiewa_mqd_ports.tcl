# ----------------------------------------------------------------------------
# kiewa_mqd_ports.tcl  Port queries, drivers and budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Every query names something, so an empty match stops the read here instead
# of leaving a constraint that covers nothing.
proc kiewa_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      error "kiewa_mqd constraints: no port matches '$pattern'"
    }
    lappend found {*}$matched
  }
  return $found
}

proc kiewa_clock {name} {
  set found [get_clocks -quiet $name]
  if {[llength $found] == 0} {
    error "kiewa_mqd constraints: no clock named '$name'"
  }
  return $found
}

# Clock ports take no budget
proc kiewa_data_ports {direction patterns} {
  set clock_ports [get_ports -quiet {clk_core hclk}]
  set found {}
  foreach port [kiewa_ports $patterns] {
    if {[get_property $port direction] ne $direction} continue
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    lappend found $port
  }
  return $found
}

# Scan chains 0 to 6 hold the clk_core flops and chain 7 the hclk flops, so
# each chain's pins take that chain's clock
set kiewa_scan_core {scan_en}
foreach chain {0 1 2 3 4 5 6} {
  lappend kiewa_scan_core "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set kiewa_scan_ahb {scan_in[7] scan_out[7]}

# Drivers and loads
set kiewa_port_driver BUFx4_ASAP7_75t_L
set kiewa_port_load   10.0

proc kiewa_port_environment {} {
  global kiewa_port_driver kiewa_port_load
  set_driving_cell -lib_cell $kiewa_port_driver -pin Y [all_inputs]
  set_load $kiewa_port_load [all_outputs]
}

# Budgets count from the mean clock arrival at the registers, so the delays
# must be set after the clocks, case analysis, loads and derates.
proc kiewa_budget {clock delay patterns} {
  set outside [at_mean_arrival [get_name [kiewa_clock $clock]]]
  set inputs  [kiewa_data_ports input  $patterns]
  set outputs [kiewa_data_ports output $patterns]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "kiewa_mqd constraints: '$patterns' holds only clock ports"
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0.0    $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0.0    $outputs
  }
}
