# ==============================================================================
# route.mk : routing settings for rex_engine
# ==============================================================================

# Share of each layer's tracks held back from the global router. M2 and M3
# are left mostly to pin access and local wiring, and the long nets go to M4
# to M7: on run R08 the detailed router moved a fifth of the guides' M2 wire
# to M3 and M4 and made 2.5 V2 cuts and 3.5 V3 cuts for each cut of the
# guides, while M5 to M7 stood nearly empty (correlation record, section 2;
# trial G2 of run R11).
export ROUTE_LAYER_ADJUSTMENTS      = M2 0.60 M3 0.50 M4 0.30 M5 0.10 M6 0.10 M7 0.10

export GLOBAL_ROUTE_ARGS            = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export DETAILED_ROUTE_END_ITERATION = 64

# The stock arguments, and the share of each net's routed wire that lies
# inside its guides, for the correlation record
export DETAILED_ROUTE_ARGS          = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5 \
    -output_guide_coverage $(REPORTS_DIR)/5_route_guide_coverage.csv
