# ===========================================================================
# rex_engine.common.toml
# Sign-off settings of the block
# ===========================================================================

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

# Core reset handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.core_reset_flag", "u_ahb_slave.core_in_reset", "u_ahb_slave.hclk_reset_mark"]
reason = "four-phase core reset flag and its hclk view, and the hclk reset mark, each a level through two flops"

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
