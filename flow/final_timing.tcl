# ==============================================================================
# final_timing.tcl : slack by corner from the extracted SPEF
# ==============================================================================

# The stock report reads the SPEF once for all corners, which leaves the fast
# corner's hold a few ps off. Each corner reads it again on its own.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file readable $spef]} {
    utl::error FLW 982 "No extracted parasitics in $spef."
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set path $::env(REPORTS_DIR)/6_final_timing.rpt
set report [open $path w]
foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
        set line [format "%-6s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
            [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
        puts $report $line
        utl::info FLW 983 $line
    }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $path
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $path
