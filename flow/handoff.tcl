# ==============================================================================
# handoff.tcl : abstract and timing view of the final block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session. With both loaded, the fast view took the slow
# clock-to-output delays, which would hide hold misses at the top.
set corner $::env(HANDOFF_CORNER)
if {$corner ni $::env(CORNERS)} {
    utl::error FLW 995 "HANDOFF_CORNER $corner is not one of $::env(CORNERS)."
}
set ::env(CORNERS) $corner

load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The timing model would count the clock ports' driving cell into every arc,
# and the top drives them from its own tree.
set_drive 0 [get_ports {core_clk hclk}]
set_clock_latency -source 0 [all_clocks]

set output_dir $::env(HANDOFF_DIR)
file mkdir $output_dir
write_timing_model $output_dir/rex_engine_$corner.lib
if {$corner eq [lindex $::env(HANDOFF_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $output_dir/rex_engine.lef
}
utl::info FLW 996 "Views of the $corner corner in $output_dir."
