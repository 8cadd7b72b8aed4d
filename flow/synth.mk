# ----------------------------------------------------------------------------
# synth.mk  Synthesis settings
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = $(sort $(wildcard $(KIEWA_ROOT)/rtl/*.sv))
export ABC_CLOCK_PERIOD_IN_PS = 1241.2

# Adders mapped by ABC for delay, with no generic ABC pass ahead of it
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# SRAMs are black boxes from their Liberty views
export SYNTH_MEMORY_MAX_BITS  = 4096
