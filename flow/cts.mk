# ==============================================================================
# cts.mk : clock tree settings for rex_engine
# ==============================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Port budgets follow the built tree, so timing is repaired in POST_CTS_TCL
# once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1

# The stock metrics report takes minutes a stage here; the hooks write their
# own slack reports instead.
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The tree is built of SLVT buffers: with LVT the latest register reached
# 361 ps at SS, over the 350 ps insertion limit, and with SLVT 313 ps.

export CTS_TRUNK_CELL         = BUFx24_ASAP7_75t_SL
export CTS_TAP_CELL           = BUFx24_ASAP7_75t_SL
export CTS_DIRECT_GATES       = 16
export CTS_TRUNK_SPACING      = 60
export CTS_TRUNK_LAYERS       = $(MIN_CLK_ROUTING_LAYER):$(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Tree below the taps
# ------------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# No non-default rule on the tree's root nets: with the builder's default
# (double spacing at each gate's root net) the global router overflowed the
# south-west of the core, where the rule table's 128 gated roots meet, in
# runs R05 and R06.
export CTS_EXTRA_ARGS         = -sink_clustering_size 30 -sink_clustering_max_diameter 60 -apply_ndr none
export CTS_SRAM_CELL          = BUFx16f_ASAP7_75t_SL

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

# Mission mode holds these by case analysis, so no repair before the tree has
# buffered them; post_cts.tcl does, for shift mode.
export CTS_HELD_PORTS         = scan_en test_mode
export CTS_PORT_BUFFER_CELL   = BUFx2_ASAP7_75t_R
