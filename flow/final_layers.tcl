# ==============================================================================
# final_layers.tcl : layer values for the final extraction and drop analysis
# ==============================================================================

source $::env(FLOW_DIR)/kit_cuts.tcl
set_kit_cut_resistance

# The kit gives the mesh layers no resistance, which stops the drop analysis
# (PSM-0021). Both take their value from the extraction rules.
set channel [open $::env(RCX_RULES)]
set rules [split [read $channel] \n]
close $channel

foreach layer {M8 M9} {
    set metal [string range $layer 1 end]
    set start [lsearch -exact $rules "Metal $metal RESOVER 0"]
    set resistance [lindex [lindex $rules [expr {$start + 2}]] 3]
    if {$start < 0 || ![string is double -strict $resistance]} {
        utl::error FLW 980 "No resistance for $layer in $::env(RCX_RULES)."
    }
    set_layer_rc -layer $layer -resistance $resistance
    utl::info FLW 981 "$layer resistance $resistance from the extraction rules."
}
