# ==============================================================================
# rex_engine.sdc : rex_engine timing constraints, mission and shift modes
# ==============================================================================
#
# REX_MODE (a Tcl or environment variable) selects the mode: func or shift.
# Read from the project's root. Times in ps, loads in fF.

if {[info exists ::REX_MODE]} {
    set rex_mode $::REX_MODE
} elseif {[info exists ::env(REX_MODE)]} {
    set rex_mode $::env(REX_MODE)
} else {
    error "rex_engine.sdc: set REX_MODE to func or shift"
}
if {$rex_mode ni {func shift}} {
    error "rex_engine.sdc: unknown REX_MODE $rex_mode"
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clock_period [dict get {
    func  {core_clk 1250  hclk 2500}
    shift {core_clk 10000 hclk 10000}
} $rex_mode]

create_clock -name core_clk -period [dict get $clock_period core_clk] [get_ports core_clk]
create_clock -name hclk     -period [dict get $clock_period hclk]     [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their own arcs carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -filter "is_memory" */*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells -filter "is_memory" */*]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

set test_value [dict get {func 0 shift 1} $rex_mode]

# Mission mode holds the scan enable and test mode low, shift mode holds both
# high. Each mode is signed off with its own constraints.
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Port electrical environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Budget (ps) taken outside the block, counted from the mean clock arrival
proc set_port_budget {clock ports budget} {
    set reference [at_mean_arrival $clock]
    set inputs  [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay  {*}$reference -max $budget $inputs
        set_input_delay  {*}$reference -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0       $outputs
    }
}

# Job stream
set_port_budget core_clk job_* 500

# Result stream
set_port_budget core_clk res_* 625

# AHB-Lite
set_port_budget hclk ahb_* 1250

# Scan chains, seven on core_clk and the last on hclk
set scan_budget_pct 40
foreach chain {0 1 2 3 4 5 6 7} {
    set clock [expr {$chain == 7 ? "hclk" : "core_clk"}]
    set budget [expr {[dict get $clock_period $clock] * $scan_budget_pct / 100}]
    set_port_budget $clock [list scan_in\[$chain\] scan_out\[$chain\]] $budget
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The fabric drives hresetn from an hclk flop, as it drives the bus, so the pin
# takes the AHB budget and keeps its hold check. The hclk domain leaves reset
# at the first edge that samples it high.
set_port_budget hclk hresetn 1250

set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]

# core_rst_n is sampled by a two-flop synchronizer, so only the wire from the
# pin is bounded, by one core_clk cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] \
    -comment "core_rst_n reaches a two-flop synchronizer; the wire is bounded by one core_clk cycle"

# In shift, test_mode bypasses the core synchronizer and the tester holds both
# resets inactive while the chains shift. Left free, a pin would reach
# job_ready and res_valid through the reset gating within the cycle bound
# above (in run R06 the path to res_valid missed it, less the 625 ps output
# budget, by 73 ps).
if {$rex_mode eq "shift"} {
    set_case_analysis 1 [get_ports {core_rst_n hresetn}]
}

# The synchronizer, not this path, sets the core reset's hold margin.
set_false_path -hold -from [get_ports core_rst_n] \
    -comment "the synchronizer sets the core reset's hold margin"

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# The AHB request and acknowledge, the core reset flag, its hclk view and the
# hclk reset mark cross through two-flop synchronizers, and the address, size,
# write flag and data that the request carries are held while they cross.
# Every path between the clocks is one of these, so each gets a skew-free
# bound of one core_clk cycle in place of a setup check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] \
    -comment "AHB request through a two-flop synchronizer, access held while it crosses"

# Held data is stable when the synchronized request samples it, so the
# crossing has no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk] \
    -comment "held access is stable when the synchronized request samples it"

# The read data and the error flag cross back the same way, with the
# acknowledge and the core reset flag.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] \
    -comment "acknowledge and core reset flag through synchronizers, response held while it crosses"

# Held read data and error are stable when the acknowledge samples them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk] \
    -comment "held response is stable when the synchronized acknowledge samples it"
