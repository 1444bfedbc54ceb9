# ===========================================================================
# rex_engine_eco2.toml
# Sign-off configuration of metal-only ECO 2
# ===========================================================================

include = [
    "signoff/rex_engine.limits.toml",
    "signoff/coverage_exclusions.toml",
    "signoff/rex_engine.common.toml",
]
design   = "build/eco1/src/design.json"
patience = 4

# ECO 2 keeps ECO 1's function, so equivalence proves the layout against the
# patched sources' own synthesis.
[files]
synth = "build/flow/results/asap7/rex_engine/eco1/1_2_yosys.v"
odb   = "build/flow/results/asap7/rex_engine/eco2/6_final.odb"
gds   = "build/flow/results/asap7/rex_engine/eco2/6_final.gds"

# ---------------------------------------------------------------------------
# ECO 1's layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/rex_engine/eco1/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change: scan hops and reset loads are rewired, and every cell stays as ECO 1 placed it"

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------

# eco/eco2/plan.txt touches 18 QN nets for the scan moves and 8 nets for the
# reset, and flow/eco2.tcl stops unless it touches exactly those.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26
