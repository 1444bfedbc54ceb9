# ==============================================================================
# eco2_chains.tcl : scan chains, places and hold figures of a layout
# ==============================================================================

# Run by ORFS (RUN_SCRIPT) in a variant whose 6_final is the layout to read,
# with CHAINS_OUT naming the table to write.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]

proc is_scan {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend pins $iterm }
    }
    return $pins
}

proc is_repeater {inst} {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} { return 0 }
    set inputs 0
    set outputs 0
    foreach iterm [signal_pins $inst] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
    foreach iterm [signal_pins $inst] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Clock-gate group: the first cell up the clock path that is not a buffer
proc clock_group {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "-" }
        if {![is_repeater $driver]} { return [$driver getName] }
        foreach iterm [signal_pins $driver] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return "-"
}

proc ps {value} {
    format %.2f [expr {$value * [sta::time_ui_sta 1] * 1e12}]
}

# Hold slack at the SI pin and QN arrival at the fastest corner loaded, and
# the setup slack of paths through QN at the slowest
proc timing_of {inst} {
    set cell [get_cells [$inst getName]]
    set si [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
    set qn [get_pins -of_objects $cell -filter "lib_pin_name == QN"]
    list [ps [get_property $si slack_min_rise]] [ps [get_property $si slack_min_fall]] \
        [ps [get_property $qn arrival_min_rise]] [ps [get_property $qn arrival_min_fall]] \
        [ps [get_property $qn slack_max]]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set channel [open $::env(CHAINS_OUT) w]
puts $channel [join {chain index name x_um y_um group first_pin first_x_um first_y_um si_hold_rise si_hold_fall \
    qn_min_rise qn_min_fall qn_setup} "\t"]
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$bterm getNet]
    set index 0
    while {1} {
        # First pin of the hop, and the flop behind any hold buffers. A hop
        # whose buffers drive anything besides the chain is marked "-", so
        # that it is never moved.
        set found ""
        set pending [list [list $net "" 1]]
        while {[llength $pending] && $found eq ""} {
            set pending [lassign $pending entry]
            lassign $entry current first alone
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [expr {$first eq "" ? $iterm : $first}]
                if {[is_scan $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                    set found $inst
                    set first_pin $pin
                    set first_alone $alone
                } elseif {[is_repeater $inst]} {
                    set next [output_net $inst]
                    set single [expr {[llength [$next getITerms]] == 2 && ![llength [$next getBTerms]]}]
                    lappend pending [list $next $pin [expr {$alone && $single}]]
                }
            }
        }
        if {$found eq ""} break
        lassign [$found getLocation] x y
        lassign [[$first_pin getInst] getLocation] first_x first_y
        set first_name [expr {$first_alone ? "[[$first_pin getInst] getName]/[[$first_pin getMTerm] getName]" : "-"}]
        set group [clock_group [[$found findITerm CLK] getNet]]
        puts $channel [join [list $chain $index [$found getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
            $group $first_name [expr {$first_x / 1000.0}] [expr {$first_y / 1000.0}] {*}[timing_of $found]] "\t"]
        set net [[$found findITerm QN] getNet]
        incr index
    }
    utl::info FLW 980 "Chain $chain: $index flops."
    incr chain
}
close $channel
