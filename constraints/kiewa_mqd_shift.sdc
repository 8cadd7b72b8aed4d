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
# Mode
# ============================================================================

# Scan enable held high for the whole shift
set_case_analysis 1 [kiewa_ports scan_en]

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
# Resets and crossings
# ============================================================================

source $constraints_dir/kiewa_mqd_crossings.tcl
