# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================
#
# POST_GLOBAL_PLACE_TCL. Balanced chains by clock as SCAN_CHAINS lists them,
# one column of the core each. A chain runs north through the west half of its
# column and back south through the east half, so both of its ends lie near
# the south edge. A synchronizer's first stage is always followed by its own
# second stage, so its output feeds nothing else, and no chain ends on a flop
# that captures across clocks.

source $::env(FLOW_DIR)/scan_twins.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

# ORFS sources this inside a procedure; what the procedures share is global.
global block domain sta_of second_stage paired receivers
set block [ord::get_db_block]

set chains_of_clock $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set flops_of_clock {}
set domain {}
set sta_of {}
foreach {clock count} $chains_of_clock {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![is_scan_flop [$inst getMaster]]} continue
        lappend flops $inst
        dict set domain $inst $clock
        dict set sta_of $inst $cell
    }
    if {![llength $flops]} {
        utl::error FLW 940 "No scan flop on $clock."
    }
    dict set flops_of_clock $clock $flops
}

# ------------------------------------------------------------------------------
# Crossing receivers
# ------------------------------------------------------------------------------

# Flops that capture from another clock or from an asynchronous reset pin
set sources {}
foreach {from count} $chains_of_clock {
    foreach {to count} $chains_of_clock {
        if {$from ne $to} { lappend sources [get_clocks $from] [get_clocks $to] }
    }
}
lappend sources [get_ports $::env(SCAN_RESET_PORTS)] [all_clocks]
set receivers {}
foreach {from to} $sources {
    foreach path [find_timing_paths -from $from -to $to -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
        if {[dict exists $domain $inst]} {
            dict set receivers $inst 1
        }
    }
}

# A receiver whose output reaches exactly one flop, of its own clock, is a
# synchronizer's first stage, and that flop its second. A flop of the other
# clock is held crossing data, which a pair would pull into the wrong chain.
set second_stage {}
set paired {}
dict for {inst flag} $receivers {
    set output [[dict get $sta_of $inst] find_pin QN]
    set reached {}
    foreach cell [get_fanout -from $output -flat -endpoints_only -only_cells] {
        set target [sta::sta_to_db_inst $cell]
        if {$target ne $inst && [dict exists $domain $target]} {
            dict set reached $target 1
        }
    }
    set second [lindex [dict keys $reached] 0]
    if {[dict size $reached] == 1 && ![dict exists $paired $second]
            && [dict get $domain $second] eq [dict get $domain $inst]} {
        dict set second_stage $inst $second
        dict set paired $second $inst
    }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Units keep a first stage and its second stage together.
proc units_of {flops} {
    global second_stage paired
    set units {}
    foreach inst $flops {
        if {[dict exists $paired $inst]} continue
        if {[dict exists $second_stage $inst]} {
            lappend units [list $inst [dict get $second_stage $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Units sorted along x and cut into count columns of nearly equal flop counts
proc columns_of {units count} {
    set sorted [lsort -integer -index 1 [lmap unit $units {list $unit {*}[centre [lindex $unit 0]]}]]
    set total 0
    foreach entry $sorted { incr total [llength [lindex $entry 0]] }
    set columns {}
    set column {}
    set filled 0
    set done 0
    foreach entry $sorted {
        set target [expr {round(double($total) * ([llength $columns] + 1) / $count)}]
        set size [llength [lindex $entry 0]]
        if {[llength $columns] < $count - 1 && $done + $filled + $size > $target
                && abs($done + $filled - $target) <= abs($done + $filled + $size - $target)} {
            lappend columns $column
            incr done $filled
            set column {}
            set filled 0
        }
        lappend column $entry
        incr filled $size
    }
    lappend columns $column
    return $columns
}

# The clock net of a flop behind a clock gate, empty for the others
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    if {![string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        return ""
    }
    return [$net getName]
}

# North through the west half, south through the east half. The flops behind
# one clock gate travel as one item at their mean place and stay together, so
# that neighbours in the chain share their clock path down to the gate. Mixed
# in by place alone, the rule table's flops needed a hold buffer on nearly
# every scan input after the tree.
proc chain_of {column} {
    set items {}
    set groups {}
    foreach entry $column {
        set gate [gate_of [lindex $entry 0 0]]
        if {$gate eq ""} {
            lappend items [list [list $entry] {*}[lrange $entry 1 2]]
        } else {
            dict lappend groups $gate $entry
        }
    }
    dict for {gate entries} $groups {
        set sum_x 0
        set sum_y 0
        foreach entry $entries {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set count [llength $entries]
        lappend items [list $entries [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    set by_x [lsort -integer -index 1 $items]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set chain {}
    foreach item $west {
        foreach entry [lsort -integer -increasing -index 2 [lindex $item 0]] {
            lappend chain {*}[lindex $entry 0]
        }
    }
    foreach item $east {
        foreach entry [lsort -integer -decreasing -index 2 [lindex $item 0]] {
            lappend chain {*}[lindex $entry 0]
        }
    }
    return $chain
}

set chains {}
foreach {clock count} $chains_of_clock {
    foreach column [columns_of [units_of [dict get $flops_of_clock $clock]] $count] {
        set chain [chain_of $column]
        # A chain that would end on held crossing data ends instead on the
        # nearest flop that captures within its clock and is no second stage.
        if {[dict exists $receivers [lindex $chain end]]} {
            set index [expr {[llength $chain] - 1}]
            while {$index > 0 && ([dict exists $receivers [lindex $chain $index]]
                                  || [dict exists $paired [lindex $chain $index]])} {
                incr index -1
            }
            set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        }
        lappend chains $chain
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [$cell is_buffer]}
}

# The net an output pin drives, made if it has none
proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# The net that carries a scan input into the core, past any port buffer
proc scan_input_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    while {[llength [$net getITerms]] == 1} {
        set load [lindex [$net getITerms] 0]
        if {![$load isInputSignal] || ![is_buffer [$load getInst]]} break
        set output {}
        foreach iterm [[$load getInst] getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        set net [output_net $output]
    }
    return $net
}

# Moves a scan output port onto the net of the chain's last flop, and removes
# the tie cell (and any port buffer) that held it low.
proc drive_scan_output {name net} {
    global block
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    while {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads {}
        set driver ""
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
        }
        if {[llength $loads] || $driver eq ""} break
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
}

set index 0
foreach chain $chains {
    set net [scan_input_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN]]
    }
    drive_scan_output "scan_out\[$index\]" $net
    utl::info FLW 941 [format "Scan chain %d on %s: %d flops." $index [dict get $domain [lindex $chain 0]] [llength $chain]]
    incr index
}
utl::info FLW 942 "Synchronizer pairs kept together: [dict size $second_stage]; crossing receivers: [dict size $receivers]."

set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    puts $channel "chain $index [dict get $domain [lindex $chain 0]] [llength $chain]"
    foreach inst $chain {
        puts $channel "  [$inst getName]"
    }
    incr index
}
close $channel

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Mission mode holds scan_en by case analysis, and the resizer leaves a held
# net alone, so the enable of every scan flop would stay one unbuffered net.
# The hold is lifted for one repair here; later steps read it again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
utl::info FLW 943 "scan_en now drives $enable_loads pins directly."

# ------------------------------------------------------------------------------
# Output port buffers
# ------------------------------------------------------------------------------

# The chains reach their scan_out ports after the flow has buffered the
# ports, and the constant res_data bits are driven by tie cells.
estimate_parasitics -placement
set port_buffers [buffer_output_ports $::env(CTS_PORT_BUFFER_CELL)]
utl::info FLW 944 "[llength $port_buffers] output ports buffered: [join $port_buffers {, }]."
