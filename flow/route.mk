# ==============================================================================
# route.mk : routing settings for rex_engine
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/route_report.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Share of each layer's tracks held back from the global router
export ROUTE_LAYER_ADJUSTMENTS      = M2 0.30 M3 0.25 M4 0.25 M5 0.25 M6 0.20 M7 0.20

export GLOBAL_ROUTE_ARGS            = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64
