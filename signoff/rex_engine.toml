# ===========================================================================
# rex_engine.toml
# Sign-off configuration of the rex_engine block
# ===========================================================================

include = [
    "signoff/rex_engine.limits.toml",
    "signoff/coverage_exclusions.toml",
    "signoff/rex_engine.common.toml",
]
design  = "design.json"
patience = 4

# The layout is the ECO's; -D variant=base judges the routed database before it.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/rex_engine/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/rex_engine/$variant/6_final.odb"
gds   = "build/flow/results/asap7/rex_engine/$variant/6_final.gds"
