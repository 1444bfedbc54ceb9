# ==============================================================================
# synth.mk : synthesis settings for rex_engine
# ==============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The kit's full-adder map gives slow ripple adders at 800 MHz; without it
# Yosys builds its own parallel-prefix adders.
export ADDER_MAP_FILE         :=

# Clock gates come only from rex_clock_gate, which instantiates the ICG cell;
# none are inferred.
export CLKGATE_MAP_FILE       :=

