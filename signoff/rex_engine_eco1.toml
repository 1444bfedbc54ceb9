# ===========================================================================
# rex_engine_eco1.toml
# Sign-off configuration of functional ECO 1
# ===========================================================================

include = [
    "signoff/rex_engine.limits.toml",
    "signoff/coverage_exclusions.toml",
    "signoff/rex_engine.common.toml",
]
design   = "build/eco1/src/design.json"
patience = 4

# The netlist is the patched sources' own synthesis, so that equivalence
# proves the layout against the new RTL.
[files]
synth = "build/flow/results/asap7/rex_engine/eco1/1_2_yosys.v"
odb   = "build/flow/results/asap7/rex_engine/eco1/6_final.odb"
gds   = "build/flow/results/asap7/rex_engine/eco1/6_final.gds"

# ---------------------------------------------------------------------------
# Released layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/rex_engine/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_cfg.err_count*",
    "u_result.error_sent*",
    "u_result.record_error*",
]
reason = "the 34 new flops of ERR_COUNT and its error flag hang on released leaves of the core_clk tree"

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------

# The gate patch synthesizes to 223 cells and keeps every released cell, so
# no gate is left dead. Repair of the new nets may add up to 40 buffers,
# above the 14 hold buffers of the timing ECO before it.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 223
max = 263

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
