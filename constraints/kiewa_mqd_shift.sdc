# ----------------------------------------------------------------------------
# kiewa_mqd_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# The flow reads a copy of this file from its results folder, and finds the
# shared files through KIEWA_ROOT
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir kiewa_mqd_ports.tcl]]} {
  set constraints_dir [file join $::env(KIEWA_ROOT) constraints]
}
source $constraints_dir/kiewa_mqd_ports.tcl

# ============================================================================
# Clocks
# ============================================================================

# Both clocks come from the tester at 100 MHz
set shift_period 10000.0

create_clock -name clk_core -period $shift_period [kiewa_ports clk_core]
create_clock -name hclk     -period $shift_period [kiewa_ports hclk]

set_clock_uncertainty -setup 37.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

# ============================================================================
# Port environment and grade
# ============================================================================

kiewa_port_environment
source $constraints_dir/kiewa_mqd_grade.tcl

# ============================================================================
# Ports, 30% of the shift period
# ============================================================================

set shift_budget [expr {0.30 * $shift_period}]

# clk_core ports
kiewa_budget clk_core $shift_budget [concat {in_* rs_* out_* pt_*} $kiewa_scan_core]

# hclk ports
kiewa_budget hclk $shift_budget [concat {ahb_*} $kiewa_scan_ahb]

# ============================================================================
# Scan enable
# ============================================================================

# scan_en is left free, since it switches between shift and capture on every
# pattern, and is timed to the scan flops and clock gates of both clocks. It
# takes the clk_core budget above and the same budget from hclk here.
set scan_enable_hclk [at_mean_arrival [get_name [kiewa_clock hclk]]]
set_input_delay {*}$scan_enable_hclk -max $shift_budget -add_delay [kiewa_ports scan_en]
set_input_delay {*}$scan_enable_hclk -min 0.0           -add_delay [kiewa_ports scan_en]

# Each register meets scan_en within the budget of its own clock. From the
# other clock's budget the path is a crossing, which the 1,241.2 ps bound
# below would fail with the 3,000 ps input delay, so it is bounded by the
# shift period instead.
set_max_delay -ignore_clock_latency $shift_period -from [kiewa_clock clk_core] \
  -through [kiewa_ports scan_en] -to [kiewa_clock hclk]
# As above, from the hclk budget to the clk_core registers
set_max_delay -ignore_clock_latency $shift_period -from [kiewa_clock hclk] \
  -through [kiewa_ports scan_en] -to [kiewa_clock clk_core]

# ============================================================================
# Resets and crossings
# ============================================================================

source $constraints_dir/kiewa_mqd_crossings.tcl
