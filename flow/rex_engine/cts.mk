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

# Repeaters 90 um apart. Run R07's trunk segments of 55 um extracted at about
# 1.0 kohm and 7 fF, so a segment a third longer adds about 4 ps of wire and
# the east branch saves a BUFx24 stage of about 25 ps. The placement estimate
# takes every clock net at the leaf nets' resistance, about twice the trunk's,
# and so reads the opposite.
export CTS_TRUNK_SPACING      = 90
export CTS_TRUNK_LAYERS       = $(MIN_CLK_ROUTING_LAYER):$(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Tree below the taps
# ------------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# No non-default rule on the tree's root nets: with the builder's default
# (double spacing at each gate's root net) the global router overflowed the
# south-west of the core, where the rule table's 128 gated roots meet, in
# runs R05 and R06. The builder sizes its own sink clusters: on run R08's
# placement the latest sink came 6.5 ps earlier, with 6.7 ps less skew, than
# with clusters of 30 sinks within 60 um.
export CTS_EXTRA_ARGS         = -apply_ndr none
export CTS_SRAM_CELL          = BUFx16f_ASAP7_75t_SL
