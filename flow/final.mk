# ==============================================================================
# final.mk : fill, final report and GDS settings for rex_engine
# ==============================================================================

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
