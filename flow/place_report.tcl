# ==============================================================================
# place_report.tcl : timing and Vt mix after detailed placement
# ==============================================================================
#
# POST_DETAIL_PLACE_TCL. ORFS's detailed placement step reads the kit's
# setRC.tcl; the flow's own wire parasitics are restored before reporting.

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set channel [open $report w]

# ------------------------------------------------------------------------------
# Slack at the slow corner
# ------------------------------------------------------------------------------

set slack [sta::worst_slack -corner slow -max]
set tns   [sta::total_negative_slack -corner slow -max]
puts $channel [format "%-28s %10.1f ps" "Setup WNS, slow corner" $slack]
puts $channel [format "%-28s %10.1f ps" "Setup TNS, slow corner" $tns]
close $channel

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report

# Register to register, the ports' budgets aside
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report

# ------------------------------------------------------------------------------
# Vt mix
# ------------------------------------------------------------------------------

set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set slvt_pct [expr {100.0 * $slvt / max($total, 1)}]

set channel [open $report a]
puts $channel ""
dict for {flavour count} $counts {
    puts $channel [format "%-28s %10d %6.1f%%" "Cells in ${flavour}" $count [expr {100.0 * $count / $total}]]
}
close $channel

utl::info FLW 950 [format "Slow-corner setup WNS %.1f ps, TNS %.1f ps; SLVT %.1f%% of %d cells." \
    $slack $tns $slvt_pct $total]
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
    utl::warn FLW 951 [format "SLVT is %.1f%% of the cells, over %s%%." $slvt_pct $::env(SLVT_MAX_PCT)]
}
