# ----------------------------------------------------------------------------
# kiewa_mqd_grade.tcl  Grade without aging and with a loose clock slew
# ----------------------------------------------------------------------------

# Cells and nets: the late cell derate holds OCV only
set_timing_derate -late  1.050 -cell_delay
set_timing_derate -late  1.050 -net_delay
set_timing_derate -early 0.950 -cell_delay
set_timing_derate -early 0.950 -net_delay

# SRAMs
set_timing_derate -late  1.144 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.900 -cell_delay [get_lib_cells */fakeram*]

# Transitions: clock nets held to the data limit
set_max_transition 160 [current_design]
set_max_transition 160 -clock_path [all_clocks]
set_max_transition 160 -data_path  [all_clocks]
