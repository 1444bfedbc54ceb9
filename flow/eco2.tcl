# ==============================================================================
# eco2.tcl : metal-only ECO 2, scan balance and reset rejoined
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set input  $::env(ECO_INPUT)
set output 6_1_fill
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
}

proc slack_lines {} {
    set lines {}
    foreach corner $::env(CORNERS) {
        foreach {check side} {setup max hold min} {
            lappend lines [format "%-6s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
                [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    return $lines
}
set before [slack_lines]

proc instance {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 990 "No instance $name in ECO 1's layout."
    }
    return $inst
}

proc pin {name} {
    set split [string last / $name]
    set iterm [[instance [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 991 "No pin $name in ECO 1's layout."
    }
    return $iterm
}

proc pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 992 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net."
    }
    return $net
}

# Cells, places and masters before the change, to show that none moved
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# Each hop of the plan: the pin that leaves its old net, and the new and old
# driving flops
set hops {}
set moves 0
set channel [open $::env(ECO2_PLAN)]
while {[gets $channel line] >= 0} {
    if {[regexp {^move } $line]} {
        incr moves
    } elseif {[regexp {^hop (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> receiver first_pin driver old_driver length hold]} {
        lappend hops [list $receiver $first_pin $driver $old_driver $length $hold]
    } elseif {![regexp {^(#|\s*$)} $line]} {
        utl::error FLW 993 "Unread line of the plan: $line"
    }
}
close $channel
if {$moves != 6 || [llength $hops] != 3 * $moves} {
    utl::error FLW 994 "The plan holds $moves moves and [llength $hops] hops."
}

# Every first pin must hang on its old driver's QN net now, and lead to the
# receiver's SI through buffers that drive nothing else.
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc leads_to {iterm receiver} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set inst [$iterm getInst]
        if {$inst eq $receiver} { return [expr {[[$iterm getMTerm] getName] eq "SI"}] }
        set output [output_pin $inst]
        if {$output eq "NULL"} { return 0 }
        set net [pin_net $output]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { set iterm $load }
        }
    }
    return 0
}

set changes {}
set planned {}
foreach hop $hops {
    lassign $hop receiver first_pin driver old_driver
    set iterm [pin $first_pin]
    set old_net [pin_net [[instance $old_driver] findITerm QN]]
    if {[$iterm getNet] ne $old_net} {
        utl::error FLW 995 "$first_pin is not on the QN net of $old_driver."
    }
    if {![leads_to $iterm [instance $receiver]]} {
        utl::error FLW 1006 "$first_pin does not reach $receiver/SI through buffers of its own."
    }
    set new_net [pin_net [[instance $driver] findITerm QN]]
    lappend changes [list $iterm $new_net]
    dict set planned [$old_net getName] $old_net
    dict set planned [$new_net getName] $new_net
}
set scan_nets [dict size $planned]

# The reset: the patch's active-low term and the released tree that carries
# the same term from the AOI21 on sync_n's QN. Buffers keep the function, so
# only nets reached through buffers are candidates.
set patch_reset [pin_net [pin eco1__262_/Y]]
set sync_flop ""
foreach inst [$block getInsts] {
    if {[string match {u_core_reset_sync.sync_n$*} [$inst getName]]} { set sync_flop $inst }
}
if {$sync_flop eq ""} {
    utl::error FLW 996 "No reset synchronizer flop u_core_reset_sync.sync_n."
}
set sync_net [pin_net [$sync_flop findITerm QN]]
set term ""
foreach iterm [$sync_net getITerms] {
    if {[string match AOI21* [[[$iterm getInst] getMaster] getName]]} { set term [$iterm getInst] }
}
if {$term eq ""} {
    utl::error FLW 997 "No released AOI21 on the reset synchronizer's QN net."
}

set reset_loads {}
foreach iterm [$patch_reset getITerms] {
    if {[$iterm isInputSignal]} { lappend reset_loads $iterm }
}
set load_x 0
set load_y 0
foreach iterm $reset_loads {
    lassign [[$iterm getInst] getLocation] x y
    incr load_x $x
    incr load_y $y
}
set load_x [expr {$load_x / [llength $reset_loads]}]
set load_y [expr {$load_y / [llength $reset_loads]}]

# The tree's net whose nearest sink is closest to the loads' centre
set tree_net ""
set tree_distance 0
set pending [list [pin_net [$term findITerm Y]]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
        if {$tree_net eq "" || $distance < $tree_distance} {
            set tree_net $net
            set tree_distance $distance
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [pin_net [$inst findITerm Y]]
        }
    }
}
utl::info FLW 998 [format "Reset loads go to %s, whose nearest sink is %.1f um from their centre." \
    [$tree_net getName] [expr {$tree_distance / 1000.0}]]

# The net must be the planned leaf of rex_cfg, driven by a buffer of the
# tree and on no path to the reset-gated outputs.
set tree_driver [[$tree_net getFirstOutput] getInst]
if {[$tree_net getName] ne $::env(ECO2_RESET_NET) || ![string match BUF* [[$tree_driver getMaster] getName]]} {
    utl::error FLW 1007 "The reset tree's nearest net is [$tree_net getName], not $::env(ECO2_RESET_NET)."
}
if {[llength [find_timing_paths -through [get_nets [$tree_net getName]] -to [get_ports {job_ready res_valid}]]]} {
    utl::error FLW 1008 "[$tree_net getName] lies on a path to job_ready or res_valid."
}

# Spare cells: the patch's three reset cells, tied low through the nearest
# released tie cell
set spares [lmap name {eco1__260_ eco1__261_ eco1__262_} {instance $name}]
set tie ""
set tie_distance 0
lassign [[lindex $spares 1] getLocation] spare_x spare_y
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]] || [string match eco1_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$tie eq "" || $distance < $tie_distance} {
        set tie $inst
        set tie_distance $distance
    }
}
if {$tie eq ""} {
    utl::error FLW 999 "No released tie cell."
}
set tie_net [pin_net [$tie findITerm L]]
utl::info FLW 1000 [format "Spare inputs tie to %s, %.1f um from eco1__261_." [$tie getName] \
    [expr {$tie_distance / 1000.0}]]

set spare_pins {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend spare_pins $iterm
        }
    }
}

set reset_nets [dict create [$patch_reset getName] $patch_reset [$tree_net getName] $tree_net \
    [$tie_net getName] $tie_net]
foreach iterm $spare_pins {
    dict set reset_nets [[pin_net $iterm] getName] [$iterm getNet]
}
set planned [dict merge $planned $reset_nets]
utl::info FLW 1001 "Plan: $moves scan moves and [llength $hops] hops on $scan_nets nets,\
    [llength $reset_loads] reset loads and [llength $spare_pins] spare inputs on [dict size $reset_nets] nets,\
    [dict size $planned] nets in all."
if {[dict size $planned] != $::env(ECO2_NETS)} {
    utl::error FLW 1002 "The plan touches [dict size $planned] nets, not $::env(ECO2_NETS)."
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

set nets_file $::env(RESULTS_DIR)/7_eco2_nets.txt
set channel [open $nets_file w]
puts $channel [join [lsort [dict keys $planned]] "\n"]
close $channel
write_def $::env(RESULTS_DIR)/7_eco2_before.def

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

foreach change $changes {
    lassign $change iterm net
    $iterm disconnect
    $iterm connect $net
}
foreach iterm $reset_loads {
    $iterm disconnect
    $iterm connect $tree_net
}
foreach iterm $spare_pins {
    $iterm disconnect
    $iterm connect $tie_net
}
foreach inst $spares {
    $inst setDoNotTouch 1
}

# Hold of each new hop before routing, with ECO 1's parasitics on every
# other net. The new branch has no parasitics yet, so its wire delay counts
# as zero, which can only lower the slack. No buffer may be added, so a hop
# below the bound stops the ECO.
set hold_limit $::env(ECO2_MIN_HOLD_PS)
set whatif {}
foreach hop $hops {
    lassign $hop receiver first_pin driver old_driver length estimate
    set si [get_pins $receiver/SI]
    set slack inf
    foreach corner $::env(CORNERS) {
        set path [lindex [find_timing_paths -to $si -path_delay min -corner $corner] 0]
        if {$path eq ""} {
            utl::error FLW 1009 "No hold path to $receiver/SI at $corner."
        }
        set value [expr {[get_property $path slack] * [sta::time_ui_sta 1] * 1e12}]
        dict set whatif $receiver $corner $value
        set slack [expr {min($slack, $value)}]
    }
    utl::info FLW 1010 [format "Hop %s to %s: %.2f um, hold %.1f ps before routing (plan %.1f)." \
        $driver $receiver $length $slack $estimate]
    if {$slack < $hold_limit} {
        utl::error FLW 1011 [format "Hop %s to %s would hold at %.1f ps, below %.1f." $driver $receiver $slack $hold_limit]
    }
}

foreach net [dict values $planned] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# A pin that loses its access point stops the ECO with its net named, since
# routing that net again would change a net outside the plan.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco2_drc.rpt -verbose 1} message]} {
    utl::error FLW 1012 "Detailed routing of the touched nets failed: $message"
}

# A repair diode would be a new cell, so an antenna stops the ECO.
if {[check_antennas -report_file $::env(REPORTS_DIR)/7_eco2_antennas.log]} {
    utl::error FLW 1003 "Antenna violations after the ECO's route; see 7_eco2_antennas.log."
}
global_connect

# The router may rip up neighbours; only the planned nets may differ.
write_def $::env(RESULTS_DIR)/7_eco2_after.def
if {[catch {exec python3 scripts/def_nets_diff.py $::env(RESULTS_DIR)/7_eco2_before.def \
        $::env(RESULTS_DIR)/7_eco2_after.def $nets_file $::env(RESULTS_DIR)/7_eco2_changed.txt} message]} {
    utl::error FLW 1013 $message
}
utl::info FLW 1014 $message
file delete $::env(RESULTS_DIR)/7_eco2_before.def $::env(RESULTS_DIR)/7_eco2_after.def

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $cells_before]} {
    utl::error FLW 1004 "$changed cells differ from ECO 1's layout."
}

# New scan order: each chain traced from its scan input
proc scan_next {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [$inst findITerm SE] ne "NULL"} { return $inst }
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match HB* $master]} {
                lappend pending [pin_net [$inst findITerm Y]]
            }
        }
    }
    return ""
}
set clocks {}
set channel [open $::env(ECO2_CHAINS_IN)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+)} $line -> index clock]} { dict set clocks $index $clock }
}
close $channel

# The order that the plan gives, from ECO 1's order file
set expected {}
set channel [open $::env(ECO2_CHAINS_IN)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> index]} {
        dict set expected $index {}
    } elseif {[string trim $line] ne ""} {
        dict lappend expected $index [string trim $line]
    }
}
close $channel
set channel [open $::env(ECO2_PLAN)]
while {[gets $channel line] >= 0} {
    if {[regexp {^move \d+ (\d+) (\d+) (\d+) (\S+) (\S+)$} $line -> source target size first last]} {
        set move [list $source $target $first $last]
        set hop_count 0
    } elseif {[regexp {^hop (\S+)} $line -> receiver] && [incr hop_count] == 3} {
        lassign $move source target first last
        set from [dict get $expected $source]
        set start [lsearch -exact $from $first]
        set end [lsearch -exact $from $last]
        set run [lrange $from $start $end]
        dict set expected $source [lreplace $from $start $end]
        set into [dict get $expected $target]
        dict set expected $target [linsert $into [lsearch -exact $into $receiver] {*}$run]
    }
}
close $channel

set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lengths {}
dict for {index clock} $clocks {
    set chain {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[set flop [scan_next $net]] ne ""} {
        lappend chain [$flop getName]
        set net [pin_net [$flop findITerm QN]]
    }
    if {$chain ne [dict get $expected $index]} {
        utl::error FLW 1015 "Chain $index as wired differs from the plan's order."
    }
    lappend lengths [llength $chain]
    puts $channel "chain $index $clock [llength $chain]"
    foreach name $chain {
        puts $channel "  $name"
    }
}
close $channel
utl::info FLW 1005 "Chain lengths: $lengths, as the plan orders them."

set report [open $::env(REPORTS_DIR)/7_eco2.rpt w]
puts $report "ECO 1's layout, with its own parasitics"
foreach line $before { puts $report "  $line" }
puts $report [format "%-34s %6d" "Scan moves" $moves]
puts $report [format "%-34s %6d" "Scan hops rewired" [llength $hops]]
puts $report [format "%-34s %6d" "Reset loads moved" [llength $reset_loads]]
puts $report [format "%-34s %6d" "Spare inputs tied" [llength $spare_pins]]
puts $report [format "%-34s %6d" "Nets touched" [dict size $planned]]
puts $report [format "%-34s %6d" "Cells changed" $changed]
puts $report "Chain lengths: $lengths"
close $report

# The stock final report extracts the layout and gives the timing after.
write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
file copy -force $::env(RESULTS_DIR)/$output.sdc $::env(RESULTS_DIR)/6_final.sdc
