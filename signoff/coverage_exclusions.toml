# ===========================================================================
# coverage_exclusions.toml
# RTL branches that no input can reach
# ===========================================================================

# Backtracking sequencer
[[coverage.exclude]]
module = "rex_backtrack"
text   = ["default: begin"]
reason = "The search state register is loaded only with the ten named codes, so the arm that sends an unused code back to idle is never taken."

# Window read while intake writes
[[coverage.exclude]]
module = "rex_cfg"
text   = ["if (!in_window || tbl_window_gnt) begin"]
reason = "A window read is accepted only while RUN is 0 and the engine is idle. Intake then holds no half-window and cannot write, so the window port grants the read in its first cycle."

# Bank ownership check
[[coverage.exclude]]
module = "rex_xbar"
text   = ["if (targeted[requester] && !selected[requester]) begin"]
reason = "The ownership check only feeds an assertion. Dispatch lets a requester address a bank only after reserving it, so the branch is reached only by a broken reservation."
