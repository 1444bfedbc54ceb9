# ==============================================================================
# floorplan.mk : floorplan settings for rex_engine
# ==============================================================================

export FLOORPLAN_UTILIZATION  = 52
export FLOORPLAN_ASPECT       = 1.3
export FLOORPLAN_MARGIN       = 1.08
export MACRO_CHANNEL          = 10.8

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08
export MACRO_PLACE_HALO       = 1.08 1.08

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS         = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

