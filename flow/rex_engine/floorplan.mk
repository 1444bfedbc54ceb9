# ==============================================================================
# floorplan.mk : floorplan settings for rex_engine
# ==============================================================================

export FLOORPLAN_UTILIZATION  = 52
export FLOORPLAN_ASPECT       = 1.3
export FLOORPLAN_MARGIN       = 1.08
export MACRO_CHANNEL          = 10.8

export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08
export MACRO_PLACE_HALO       = 1.08 1.08

export IO_CONSTRAINTS         = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL    = $(BLOCK_DIR)/macros.tcl
