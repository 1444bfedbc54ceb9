# ==============================================================================
# cts.mk : clock tree settings for rex_engine
# ==============================================================================

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# core_clk enters at the south-west corner. One tap serves the west third of
# the core and one the east two thirds, where the banks and lanes lie.
export CTS_TRUNK_CLOCK        = core_clk
export CTS_OTHER_CLOCKS       = hclk
export CTS_WEST_SHARE         = 0.333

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
