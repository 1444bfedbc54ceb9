# ==============================================================================
# eco2_whatif.tcl : hold of candidate scan hops before routing
# ==============================================================================

# Run by ORFS (RUN_SCRIPT) in the variant whose 6_final is ECO 1's layout.
# HOPS_IN lists "receiver first_pin driver" a line; WHATIF_OUT gets each
# hop's hold slack at every corner. Each hop is wired alone, timed with the
# layout's parasitics on every other net, and undone. Its new branch has no
# parasitics, so the wire's delay counts as zero.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]

proc find_pin {name} {
    global block
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 1020 "No instance for $name."
    }
    return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

set channel [open $::env(HOPS_IN)]
set hops [split [string trim [read $channel]] \n]
close $channel

set output [open $::env(WHATIF_OUT) w]
puts $output [join [concat receiver driver $::env(CORNERS)] "\t"]
foreach hop $hops {
    lassign [split $hop " "] receiver first_pin driver
    set iterm [find_pin $first_pin]
    set old_net [$iterm getNet]
    set new_net [[[$block findInst $driver] findITerm QN] getNet]
    $iterm disconnect
    $iterm connect $new_net
    set slacks {}
    foreach corner $::env(CORNERS) {
        set path [lindex [find_timing_paths -to [get_pins $receiver/SI] -path_delay min -corner $corner] 0]
        if {$path eq ""} {
            utl::error FLW 1021 "No hold path to $receiver/SI at $corner."
        }
        lappend slacks [format %.2f [expr {[get_property $path slack] * [sta::time_ui_sta 1] * 1e12}]]
    }
    $iterm disconnect
    $iterm connect $old_net
    puts $output [join [list $receiver $driver {*}$slacks] "\t"]
}
close $output
utl::info FLW 1022 "[llength $hops] hops timed."
