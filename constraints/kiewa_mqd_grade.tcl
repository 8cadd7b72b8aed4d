# ----------------------------------------------------------------------------
# kiewa_mqd_grade.tcl  Long-life grade derates and transition limits
# ----------------------------------------------------------------------------
#
# Plain SDC commands only, so that the hand-off SDC can carry them as written
# (read after the mode's SDC, or written out by write_sdc).

# Cells and nets
set_timing_derate -late  1.092 -cell_delay
set_timing_derate -late  1.050 -net_delay
set_timing_derate -early 0.950 -cell_delay
set_timing_derate -early 0.950 -net_delay

# The SRAM views are typical only, so they carry a wider derate than the
# standard cells, whose views are characterized at each corner.
set_timing_derate -late  1.144 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.900 -cell_delay [get_lib_cells */fakeram*]

# Transitions
set_max_transition 160 [current_design]
set_max_transition  90 -clock_path [all_clocks]
set_max_transition 160 -data_path  [all_clocks]
