# ==============================================================================
# place.mk : placement settings for rex_engine
# ==============================================================================

export PLACE_DENSITY          = 0.60
export PLACE_PINS_ARGS        = -min_distance 4 -min_distance_in_tracks -corner_avoidance 1.0

# Scan chains by clock, and the asynchronous reset ports whose receivers no
# chain ends on. hresetn is a synchronous input of hclk, so its loads are no
# crossing receivers.
export SCAN_CHAINS            = core_clk 7 hclk 1
export SCAN_RESET_PORTS       = core_rst_n
