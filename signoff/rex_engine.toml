# ===========================================================================
# rex_engine.toml
# Sign-off configuration of the rex_engine block
# ===========================================================================

include = "signoff/rex_engine.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rex_engine/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/rex_engine/base/6_final.odb"
gds   = "build/flow/results/asap7/rex_engine/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rex_engine.sdc"]
vars = { REX_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rex_engine.sdc"]
vars = { REX_MODE = "shift" }

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the project's odb scripts after synthesis"
