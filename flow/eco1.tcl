# ==============================================================================
# eco1.tcl : functional ECO 1, ERR_COUNT, on the released layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_twins.tcl

set input  $::env(ECO_INPUT)
set output 6_1_fill
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech_db [ord::get_db]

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

# ------------------------------------------------------------------------------
# Released cells and wires
# ------------------------------------------------------------------------------

set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}
set released_nets {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set released_nets [$net getName] 1 }
}

# Flops of the released layout by their register name, as the RTL gives it
proc flop {name} {
    global block
    set escaped [string map {[ \\[ ] \\]} $name]
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $escaped]\$*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 960 "Register $name matches [llength $found] cells of the released layout."
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 961 "[$inst getName]/$pin has no net."
    }
    return $net
}

# The net that carries an input port into the core, past any port buffer
proc port_net {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    while {[llength [$net getITerms]] == 1} {
        set load [lindex [$net getITerms] 0]
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal] || ![string match BUF* [$master getName]]} break
        foreach iterm [[$load getInst] getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
    }
    return $net
}

# Fill cells come out so that the legalizer sees the free sites. Those that
# no new cell covers go back under their own names afterwards.
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch inputs and outputs on the released layout
# ------------------------------------------------------------------------------

# Patch port bit, and the released net it is joined to
set port_nets [dict create \
    core_rst_n       [port_net core_rst_n] \
    test_mode        [port_net test_mode] \
    sync_n_n         [pin_net [flop u_core_reset_sync.sync_n] QN] \
    res_valid_n      [pin_net [flop u_result.res_valid] QN] \
    res_first_n      [pin_net [flop u_result.res_data\[63\]] QN] \
    record_sent_next [pin_net [flop u_result.record_sent] D] \
    idle_state_n     [pin_net [flop u_cfg.state\[0\]] QN] \
    req_valid_n      [pin_net [flop u_ahb_slave.req_valid] QN] \
    req_write_n      [pin_net [flop u_ahb_slave.req_write] QN] \
    error_next_in    [pin_net [flop u_cfg.rsp_error] D]]
for {set bit 0} {$bit < 4} {incr bit} {
    dict set port_nets res_status_n\[$bit\] [pin_net [flop u_result.res_data\[[expr {54 + $bit}]\]] QN]
}
for {set bit 2} {$bit < 16} {incr bit} {
    dict set port_nets req_addr_n\[$bit\] [pin_net [flop u_ahb_slave.req_addr\[$bit\]] QN]
}

# Next-state pins that the patch takes over, with their released nets
set taken_pins [dict create error_next [[flop u_cfg.rsp_error] findITerm D]]
for {set bit 0} {$bit < 32} {incr bit} {
    set iterm [[flop u_cfg.rsp_rdata\[$bit\]] findITerm D]
    dict set port_nets rdata_next_in\[$bit\] [$iterm getNet]
    dict set taken_pins rdata_next\[$bit\] $iterm
}

# ------------------------------------------------------------------------------
# Patch netlist
# ------------------------------------------------------------------------------

set channel [open $::env(ECO1_PATCH_NETLIST)]
set text [read $channel]
close $channel
if {[regexp {\massign\M} $text]} {
    utl::error FLW 962 "The patch netlist has assign statements, which this script does not join."
}

set channel [open $::env(ECO1_SYNTH_NETLIST)]
set synth_text [read $channel]
close $channel

proc patch_net_name {text} {
    string trim [string trimleft [string trim $text] \\]
}

# Register names of the resynthesized design, so that both netlists agree
proc register_name {patch_name} {
    global synth_text
    regexp {^([^$]+)} $patch_name -> stem
    set pattern "\\\\(u_\\w+\\.[string map {[ \\[ ] \\] . \\.} $stem])(\\\$\\S+)\\s"
    if {![regexp $pattern $synth_text -> name suffix]} {
        utl::error FLW 963 "No register $stem in the resynthesized netlist."
    }
    return [string map {[ \\[ ] \\]} $name]$suffix
}

set new_cells {}
set new_flops {}
set new_nets {}
set joined 0
foreach {all master_name cell_name body} [regexp -all -inline \
        {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    set master [$tech_db findMaster $master_name]
    set cell_name [patch_net_name $cell_name]
    if {[string match DFF* $master_name]} {
        set master [scan_twin $master]
        set name [register_name $cell_name]
    } else {
        set name "eco1_$cell_name"
    }
    if {$master eq "" || $master eq "NULL"} {
        utl::error FLW 964 "No master for $cell_name ($master_name)."
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    if {[string match DFF* $master_name]} { lappend new_flops $inst }

    foreach {pin_all pin net_text} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
        set net_name [patch_net_name $net_text]
        if {$pin eq "CLK"} continue
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
            incr joined
        } elseif {[dict exists $new_nets $net_name]} {
            set net [dict get $new_nets $net_name]
        } else {
            set net [odb::dbNet_create $block "eco1_[string map {[ _ ] _} $net_name]"]
            dict set new_nets $net_name $net
        }
        [$inst findITerm $pin] connect $net
    }
}
utl::info FLW 965 "Patch: [llength $new_cells] cells, [llength $new_flops] of them flops, $joined pins on released nets."

dict for {port iterm} $taken_pins {
    if {![dict exists $new_nets $port]} {
        utl::error FLW 966 "The patch does not drive $port."
    }
    $iterm disconnect
    $iterm connect [dict get $new_nets $port]
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The counter sits by JOB_COUNT, whose flops rex_cfg reads, and the error
# flag by the first beat's flops in the result unit.
set count_x 0
set count_y 0
for {set bit 0} {$bit < 32} {incr bit} {
    lassign [centre_of [flop u_cfg.job_count\[$bit\]]] x y
    incr count_x $x
    incr count_y $y
}
set anchors [dict create \
    u_cfg      [list [expr {$count_x / 32}] [expr {$count_y / 32}]] \
    error_sent [centre_of [flop u_result.record_sent]] \
    u_result   [centre_of [flop u_result.res_data\[63\]]]]
set place {}
foreach inst $new_flops {
    set name [$inst getName]
    if {[string match u_result.error_sent* $name]} {
        dict set place $inst [dict get $anchors error_sent]
    } elseif {[string match u_result.* $name]} {
        dict set place $inst [dict get $anchors u_result]
    } else {
        dict set place $inst [dict get $anchors u_cfg]
    }
}

# Gates go to the mean place of the pins on their nets, found by repeated
# averaging with the flops held at their anchors.
set gates {}
foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] < 0} { lappend gates $inst }
}
foreach inst $gates {
    dict set place $inst [dict get $anchors u_cfg]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $gates {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $place $other_inst]} {
                    lassign [dict get $place $other_inst] x y
                } else {
                    lassign [centre_of $other_inst] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
dict for {inst location} $place {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# A free site on each side of a new cell keeps the router's access to the
# pins of its released neighbours.
foreach inst $new_cells {
    dpl::set_padding_inst $inst 1 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# ------------------------------------------------------------------------------
# Clock, scan enable and scan chains
# ------------------------------------------------------------------------------

# True when only buffers lie between a clock net and the core_clk port. The
# flops beside rex_cfg hang mostly on clock gates of the tables.
proc ungated {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "core_clk"} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || ![$cell is_buffer]} { return 0 }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} { return 0 }
    }
    return 0
}

# Worst clock slew at the leaf's sinks, in ps, on the released parasitics
proc leaf_slew {net} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew * [sta::time_ui_sta 1] * 1e12)}]
    }
    return $worst
}

# Each new flop takes the clock leaf and scan enable of the nearest released
# flop on an ungated core_clk leaf, with at most two new sinks on one leaf.
# The nearest flop of its own unit can hang on the far tap: error_sent,
# beside rex_cfg, then reached 349 ps on a leaf of the east tap. A leaf whose
# far sinks already see ECO1_CLOCK_SLEW_PS at the slow corner takes none: the
# two slowest leaves of the west tap went from 42.9 and 47.7 ps to 61.9 ps at
# SS with two counter bits each and their new route, and sign-off allows 60
# at TT.
set leaf_added {}
set leaf_ungated {}
set leaf_slews {}
set slew_limit $::env(ECO1_CLOCK_SLEW_PS)
foreach inst $new_flops {
    lassign [centre_of $inst] x y
    set best ""
    set best_distance 0
    foreach other [$block getInsts] {
        if {![dict exists $released [$other getName]]} continue
        if {![is_scan_flop [$other getMaster]]} continue
        set clock [[$other findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match clknet_leaf_* [$clock getName]]} continue
        if {[dict exists $leaf_added [$clock getName]] && [dict get $leaf_added [$clock getName]] >= 2} continue
        if {![dict exists $leaf_ungated [$clock getName]]} {
            dict set leaf_ungated [$clock getName] [ungated $clock]
        }
        if {![dict get $leaf_ungated [$clock getName]]} continue
        if {![dict exists $leaf_slews [$clock getName]]} {
            dict set leaf_slews [$clock getName] [leaf_slew $clock]
        }
        if {[dict get $leaf_slews [$clock getName]] > $slew_limit} continue
        lassign [centre_of $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 974 "No ungated clock leaf for [$inst getName]."
    }
    set clock [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    dict incr leaf_added [$clock getName]
    utl::info FLW 967 [format "%s on %s (%.1f ps), beside %s." [$inst getName] [$clock getName] \
        [dict get $leaf_slews [$clock getName]] [$best getName]]
}

# Chains as the scan stitch wrote them
set chains {}
set chain_clock {}
set channel [open $::env(ECO1_CHAINS_IN)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+)} $line -> index clock]} {
        lappend chain_clock $clock
        lappend chains {}
    } elseif {[string trim $line] ne ""} {
        lset chains end [concat [lindex $chains end] [list [string trim $line]]]
    }
}
close $channel

# The new flops that match the patterns are spliced into the chain in front
# of the released flop named, in order of their place along y.
proc splice {patterns before_name} {
    global block chains new_flops
    set flops {}
    foreach inst $new_flops {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend flops [list $inst {*}[centre_of $inst]]
                break
            }
        }
    }
    set flops [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $flops]] {lindex $entry 0}]
    set before [flop $before_name]
    set found 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set position [lsearch -exact [lindex $chains $index] [$before getName]]
        if {$position >= 0} {
            set found 1
            break
        }
    }
    if {!$found} {
        utl::error FLW 968 "[$before getName] is on no scan chain."
    }
    set net [[$before findITerm SI] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "eco1_scan_[$inst getId]"]
            [$inst findITerm QN] connect $net
        }
    }
    [$before findITerm SI] disconnect
    [$before findITerm SI] connect $net
    lset chains $index [linsert [lindex $chains $index] $position {*}[lmap inst $flops {$inst getName}]]
    utl::info FLW 969 "[llength $flops] new flops on chain $index in front of [$before getName]."
}
# error_sent stands by record_sent, beside rex_cfg, and record_error by the
# result stream's first beat on the east edge.
splice {u_cfg.err_count* u_result.error_sent*} u_cfg.job_count\[0\]
splice {u_result.record_error*}                u_result.res_data\[63\]

set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
    puts $channel "chain $index [lindex $chain_clock $index] [llength [lindex $chains $index]]"
    foreach name [lindex $chains $index] {
        puts $channel "  $name"
    }
}
close $channel

# ------------------------------------------------------------------------------
# Repair of the new nets
# ------------------------------------------------------------------------------

# Released cells and nets are held, so that only the patch and its new nets
# are buffered or sized. The new nets have no parasitics yet, so every net is
# estimated from placement for the repair.
foreach inst $locked {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[dict exists $released_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} { dpl::set_padding_inst $inst 1 1 }
}
detailed_placement
foreach inst $locked {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
    if {[dict exists $released_nets [$net getName]]} {
        $net setDoNotTouch 0
    }
}
check_placement -verbose

# Released fill cells that no new cell covers go back under their own names.
# The sites that the others leave free around the new cells are filled from
# the widest fill cell down.
set new_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lappend new_boxes [$inst getBBox]
    }
}
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    set master [$tech_db findMaster $name]
    if {$master ne "NULL"} { lappend fill_masters [list $master [$master getWidth]] }
}
set fill_masters [lsort -integer -decreasing -index 1 $fill_masters]
set site_width [lindex [lsort -integer -index 1 $fill_masters] 0 1]

set restored 0
set dropped {}
set added_fill 0
foreach entry $fill {
    lassign $entry name master_name location orient
    set master [$tech_db findMaster $master_name]
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set covering {}
    foreach box $new_boxes {
        if {$x < [$box xMax] && [$box xMin] < $x_end && $y < [$box yMax] && [$box yMin] < $y_end} {
            lappend covering [list [$box xMin] [$box xMax]]
        }
    }
    if {![llength $covering]} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
        continue
    }
    lappend dropped $name

    # Free stretches of the dropped cell's sites
    set free {}
    set start $x
    foreach span [lsort -integer -index 0 $covering] {
        lassign $span covered_start covered_end
        if {$covered_start > $start} { lappend free [list $start [expr {min($covered_start, $x_end)}]] }
        set start [expr {max($start, $covered_end)}]
    }
    if {$start < $x_end} { lappend free [list $start $x_end] }
    foreach stretch $free {
        lassign $stretch position end
        while {$end - $position >= $site_width} {
            foreach candidate $fill_masters {
                lassign $candidate fill_master width
                if {$width <= $end - $position} break
            }
            set inst [odb::dbInst_create $block $fill_master "ECO1_FILL_$added_fill"]
            $inst setOrient $orient
            $inst setLocation $position $y
            $inst setPlacementStatus PLACED
            incr position $width
            incr added_fill
        }
    }
}
utl::info FLW 970 "$restored fill cells restored, [llength $dropped] under new cells, $added_fill new ones in their free sites."

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {![dict exists $released [[$iterm getInst] getName]]} {
            dict set touched [$net getName] $net
            break
        }
    }
}
# A released pin moved to a new net leaves its old net changed too
dict for {port iterm} $taken_pins {
    dict set touched [[dict get $port_nets [string map {next next_in} $port]] getName] \
        [dict get $port_nets [string map {next next_in} $port]]
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 971 "[dict size $touched] nets touched by the patch."

global_route -end_incremental

# A pin beside a new cell can lose its access point (DRT-1231) although its
# net was not touched. Such nets lose their wires too, and the route runs once
# more; they are counted with the rerouted nets.
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco1_drc.rpt -verbose 1]
set access_nets {}
if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message] || ![info exists ::env(LOG_DIR)]} {
        error $message
    }
    set channel [open $::env(LOG_DIR)/7_eco1.log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+)/(\w+) does not have access point} [read $channel]]
    close $channel
    foreach {line inst_name pin} $pins {
        set net [[[$block findInst $inst_name] findITerm $pin] getNet]
        dict set access_nets [$net getName] $net
        dict set touched [$net getName] $net
    }
    if {![dict size $access_nets]} {
        error $message
    }
    foreach net [dict values $access_nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        utl::info FLW 975 "[$net getName] routed again for pin access."
    }
    detailed_route {*}$route_args
}

set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}
utl::info FLW 972 "$round antenna repair rounds after the ECO's route."
check_antennas -report_file $::env(REPORTS_DIR)/7_eco1_antennas.log
global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set rerouted 0
foreach net [$block getNets] {
    if {[dict exists $released_nets [$net getName]] && [dict exists $touched [$net getName]]} {
        incr rerouted
    }
}

# New cells, fill aside, for the run record and the layout picture
set added 0
set channel [open $::env(RESULTS_DIR)/eco1_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $channel [$inst getName]
        incr added
    }
}
close $channel
set report [open $::env(REPORTS_DIR)/7_eco1.rpt w]
puts $report "Released layout, with its own parasitics"
foreach line $before { puts $report "  $line" }
puts $report [format "%-34s %6d" "Patch cells" [llength $new_cells]]
puts $report [format "%-34s %6d" "Cells added, fill excluded" $added]
puts $report [format "%-34s %6d" "Fill cells under new cells" [llength $dropped]]
puts $report [format "%-34s %6d" "Nets touched" [dict size $touched]]
puts $report [format "%-34s %6d" "Released nets routed again" $rerouted]
puts $report [format "%-34s %6d" "Of them for pin access" [dict size $access_nets]]
close $report

# The stock final report extracts the layout and gives the timing after.
write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
file copy -force $::env(RESULTS_DIR)/$output.sdc $::env(RESULTS_DIR)/6_final.sdc
