# ----------------------------------------------------------------------------
# settings.mk  Flow settings with a wrong start and top layer
# ----------------------------------------------------------------------------

# The core starts at 60% instead of 53%, and signals may use M8
export CORE_UTILIZATION  = 60
export CORE_ASPECT_RATIO = 1.10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export MACRO_ROWS_HALO_X = 1.0
