# ==============================================================================
# route.mk : routing settings for rex_engine
# ==============================================================================

# Share of each layer's tracks held back from the global router
export ROUTE_LAYER_ADJUSTMENTS      = M2 0.30 M3 0.25 M4 0.25 M5 0.25 M6 0.20 M7 0.20

export GLOBAL_ROUTE_ARGS            = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export DETAILED_ROUTE_END_ITERATION = 64
