# ===========================================================================
# rex_engine_eco3.toml
# Sign-off configuration of metal-only ECO 3
# ===========================================================================

# ECO 3 times hresetn as a synchronous input, so its modes read the patched
# constraints and its crossings leave hresetn out. The rest follows
# rex_engine.common.toml.
include = [
    "signoff/rex_engine.limits.toml",
    "signoff/coverage_exclusions.toml",
]
design   = "build/eco3/src/design.json"
patience = 4

# Equivalence proves the layout against the patched sources' own synthesis.
[files]
synth = "build/flow/results/asap7/rex_engine/eco3/1_2_yosys.v"
odb   = "build/flow/results/asap7/rex_engine/eco3/6_final.odb"
gds   = "build/flow/results/asap7/rex_engine/eco3/6_final.gds"

# ---------------------------------------------------------------------------
# ECO 2's layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/rex_engine/eco2/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change: four pins of the hclk reset term and its spare synchronizer are rewired, and every cell stays as ECO 2 placed it"

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------

# flow/eco3.tcl moves four pins between five nets at the slave's reset term
# and its spare synchronizer, and stops unless it touches exactly those.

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
max = 5

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco3/src/constraints/rex_engine.sdc"]
vars = { REX_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["build/eco3/src/constraints/rex_engine.sdc"]
vars = { REX_MODE = "shift" }

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# The functional interfaces keep their budgets in shift mode.
[[timing.port]]
name = "job_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports take 40 % of their clock's period outside the block.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# hresetn comes from an hclk flop of the fabric, with the AHB budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, core_rst_n and the static test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous core reset pin, synchronized in the core domain"

# AHB request handshake between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_ahb_slave.acknowledge"]
reason = "four-phase request and acknowledge levels, two flops on each side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.sync_n"]
to     = ["u_ahb_slave.u_core_reset_sync.meta"]
reason = "core reset state read by the hclk side as a level, so bus accesses are refused while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.held_write", "u_ahb_slave.held_addr", "u_ahb_slave.held_size", "u_ahb_slave.held_wdata"]
reason = "access held by hclk from the request's rise until its acknowledge; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.response_error", "u_ahb_slave.response_rdata"]
reason = "response held by the core while its acknowledge is high; hclk takes it on the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]"]
reason = "bits 62:58 are zero in every beat of a result record (rex_engine regex verification engine, section 4.1); bit 63 marks the first beat"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave tells a transfer from IDLE and BUSY by htrans[1] alone, and treats NONSEQ and SEQ alike (rex_engine interface, section 5.1)"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the project's odb scripts after synthesis"
