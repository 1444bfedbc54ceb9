# ==============================================================================
# cts.mk : clock tree settings for rex_engine
# ==============================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Port budgets follow the built tree, so timing is repaired in POST_CTS_TCL
# once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

export CTS_TRUNK_CELL         = BUFx24_ASAP7_75t_L
export CTS_TAP_CELL           = BUFx24_ASAP7_75t_L
export CTS_DIRECT_GATES       = 16
export CTS_TRUNK_SPACING      = 120
export CTS_TRUNK_LAYERS       = $(MIN_CLK_ROUTING_LAYER):$(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Tree below the taps
# ------------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_EXTRA_ARGS         = -sink_clustering_size 20 -sink_clustering_max_diameter 50
export CTS_SRAM_CELL          = BUFx16f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# BUFx4 adds about 30 ps at the slow corner.
export CTS_DELAY_CELL         = BUFx4_ASAP7_75t_L
export CTS_DELAY_STEP         = 30
export CTS_BALANCE_ROUNDS     = 6

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

export CTS_HOLD_CELLS         = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
