# ==============================================================================
# kit_cuts.tcl : the kit's via resistance for extraction
# ==============================================================================

# The set-up's layer_rc.tcl gives each cut layer the flow's estimate value
# (the kit's times the route R scale), and set_layer_rc writes it into the
# database, where the extractor reads it. Before each extraction the cut
# layers take the kit's own values again, which sign-off also extracts with.
proc set_kit_cut_resistance {} {
    set rc_file $::env(PLATFORM_DIR)/setRC.tcl
    set channel [open $rc_file]
    set lines [split [read $channel] \n]
    close $channel
    set count 0
    foreach line $lines {
        if {[regexp {^\s*set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
            set layer [[ord::get_db_tech] findLayer $via]
            if {$layer eq "NULL"} {
                utl::error FLW 985 "No cut layer $via for the kit's via resistance."
            }
            $layer setResistance [expr {$resistance * 1e3}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 986 "No via resistance in $rc_file."
    }
    utl::info FLW 987 "Kit via resistance on $count cut layers for extraction."
}
