# ----------------------------------------------------------------------------
# shift_held.sdc  Shift constraints with scan_en held high
# ----------------------------------------------------------------------------

source $::env(KIEWA_ROOT)/constraints/kiewa_mqd_shift.sdc

# scan_en held high for the whole shift, which starts no path to any SE pin
set_case_analysis 1 [get_ports scan_en]
