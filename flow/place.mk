# ==============================================================================
# place.mk : placement settings for rex_engine
# ==============================================================================

export PLACE_DENSITY          = 0.60
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_PINS_ARGS        = -min_distance 4 -min_distance_in_tracks -corner_avoidance 1.0
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl
