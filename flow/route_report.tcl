# ==============================================================================
# route_report.tcl : slack by corner after global route
# ==============================================================================

set path $::env(REPORTS_DIR)/5_global_route_timing.rpt
set report [open $path w]
foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
        set line [format "%-6s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
            [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
        puts $report $line
        utl::info FLW 975 $line
    }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $path
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $path
