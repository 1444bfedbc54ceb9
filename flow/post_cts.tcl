# ==============================================================================
# post_cts.tcl : SRAM clocks, branch balance and timing repair
# ==============================================================================

# ORFS sources this inside a procedure; what the procedures share is global.
global sram_clock_pins clock_taps entries dbu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc input_net {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc location_of {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a driver of its own beside its clock pin, fed from the tree
# near the closest leaf buffer.
# A leaf behind a clock gate would stop the SRAM's clock with the gate, so
# only leaves that reach a tap through buffers alone are taken.
proc ungated {inst} {
    global clock_taps
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[$inst getName] in $clock_taps} {
            return 1
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [input_net $inst]
        if {$net eq "" || [$net getFirstOutput] eq "NULL"} {
            return 0
        }
        set inst [[$net getFirstOutput] getInst]
    }
    return 0
}

set leaf_buffers {}
foreach pin [all_registers -clock [get_clocks $::env(CTS_TRUNK_CLOCK)] -clock_pins] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![dict exists $leaf_buffers [$leaf getName]] && [ungated $leaf]} {
        dict set leaf_buffers [$leaf getName] $leaf
    }
}
if {![dict size $leaf_buffers]} {
    utl::error FLW 971 "No ungated leaf buffer on $::env(CTS_TRUNK_CLOCK)."
}

set sram_cell [[ord::get_db] findMaster $::env(CTS_SRAM_CELL)]
foreach entry $sram_clock_pins {
    lassign $entry inst_name pin_name
    set clock_pin [[$block findInst $inst_name] findITerm $pin_name]
    lassign [location_of $clock_pin] pin_x pin_y

    set nearest ""
    set best 1e30
    dict for {name leaf} $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }

    # The feed is the net ahead of the leaf's own driver, so the SRAM starts
    # early and the balance below brings it level with the registers.
    set feed [input_net $nearest]
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [input_net [$parent getInst]] ne ""} {
        set feed [input_net [$parent getInst]]
    }

    set name [string map {. _ / _ \\ ""} "clk_sram_${inst_name}"]
    set driver [odb::dbInst_create $block $sram_cell $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $feed }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $clock_pin connect $net
    $driver setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $driver setPlacementStatus PLACED
    utl::info FLW 966 [format "%s clock from %s, %.0f um away." $inst_name [$nearest getName] $best]
}

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# The tree builder balances each net it was given, but not the nets against
# each other. Every clock gate, every SRAM driver and each tap's own register
# tree is a branch; a branch whose mean arrival is short of the latest one's
# gets delay cells at its entry.

# Latest rising arrival (ps) at a clock pin at the slow corner
proc arrival_of {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}
}

# The pin at which a sink's branch leaves its tap or its clock gate
proc branch_entry {pin} {
    global clock_taps entries
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $entries $net]} {
        return [dict get $entries $net]
    }
    set entry $pin
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $entry] -filter "direction == output"]
        if {$driver eq ""} break
        set inst [$driver instance]
        if {[get_full_name $inst] in $clock_taps} break
        set inputs [get_pins -of_objects $inst -filter "direction == input"]
        if {[llength $inputs] != 1} {
            foreach input $inputs {
                if {[sta::is_clock $input]} { set entry $input }
            }
            break
        }
        set entry $inputs
    }
    dict set entries $net $entry
    return $entry
}

# Takes a delay cell out and joins its loads to its input net
proc remove_delay_cell {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Entry pin, SRAM flag and mean arrival of every branch
proc measure_branches {} {
    global entries
    estimate_parasitics -placement
    sta::find_timing
    set entries {}
    set times {}
    set branches {}
    foreach pin [all_registers -clock [get_clocks $::env(CTS_TRUNK_CLOCK)] -clock_pins] {
        set arrival [arrival_of $pin]
        if {$arrival eq ""} continue
        set sram [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
        if {$sram} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set entry [get_pins -of_objects [$driver instance] -filter "direction == input"]
        } else {
            set entry [branch_entry $pin]
        }
        set name [get_full_name $entry]
        dict lappend times $name $arrival
        dict set branches $name [list $entry $sram]
    }
    dict for {name values} $times {
        dict lappend branches $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $branches
}

# The target is the latest register branch as built, and stays fixed, since
# a moving target would ratchet up. A branch takes a cell only when the cell
# nearly fits below the target: the skew limit has room for the shortfall,
# the insertion limit has none. The SRAMs hang inside the register trees, so
# they follow once those have settled, and never set the target.
set delay_cell $::env(CTS_DELAY_CELL)
set step       $::env(CTS_DELAY_STEP)
set added      0
set taken_back 0
set target     ""
set settled    {}
foreach phase {0 1} {
    for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
        set branches [measure_branches]
        if {$target eq ""} {
            set target 0.0
            dict for {name branch} $branches {
                lassign $branch entry sram mean
                if {!$sram} { set target [expr {max($target, $mean)}] }
            }
        }
        set early {}
        dict for {name branch} $branches {
            lassign $branch entry sram mean
            if {$sram == $phase && $name ni $settled && $target - $mean > 0.8 * $step} { lappend early $entry }
        }
        utl::info FLW 967 [format "Balance of %s, round %d: target %.1f ps, %d branches early." \
            [expr {$phase ? "SRAMs" : "registers"}] $round $target [llength $early]]
        if {![llength $early]} break

        set inserted {}
        foreach entry $early {
            dict set inserted [get_full_name $entry] \
                [insert_buffer -buffer_cell $delay_cell -load_pins $entry -buffer_name clk_delay -net_name clk_delay_net]
        }

        # A cell whose wire makes its branch late is taken out again, and the
        # branch keeps its shortfall: the insertion limit has no room for it.
        set branches [measure_branches]
        dict for {entry_name cell} $inserted {
            set name $entry_name
            # A register branch now starts at its delay cell.
            if {![dict exists $branches $name]} {
                set name [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
            }
            if {![dict exists $branches $name]} continue
            set mean [lindex [dict get $branches $name] 2]
            if {$mean > $target + 0.2 * $step} {
                remove_delay_cell [sta::sta_to_db_inst $cell]
                lappend settled $entry_name
                incr taken_back
            } else {
                incr added
            }
        }
    }
}
utl::info FLW 968 "$added delay cells in the branches, $taken_back taken out again."

# ------------------------------------------------------------------------------
# Ports held by case analysis
# ------------------------------------------------------------------------------

# Mission mode holds the scan enable and test mode constant, so no repair has
# buffered them yet, while shift mode needs them at every flop: scan_en alone
# reached 12,700 pins, which stalled the antenna check. Their case analysis is
# lifted for one repair_design; the SDC read below restores it.
set held_ports [get_ports $::env(CTS_HELD_PORTS)]
unset_case_analysis $held_ports
estimate_parasitics -placement
repair_design
foreach port $held_ports {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    utl::info FLW 970 "[get_full_name $port] drives [llength [$net getITerms]] pins."
}

# The chains were stitched to the scan inputs after the port buffers went in,
# and hold repair leaves alone a net that a port drives, so each scan input
# gets its buffer here, inside the core next to its pin.
set core [$block getCoreArea]
foreach port [get_ports scan_in*] {
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {max([$core xMin], min([$core xMax], $x)) / double($dbu)}]
    set y [expr {max([$core yMin], min([$core yMax], $y)) / double($dbu)}]
    insert_buffer -buffer_cell $::env(CTS_PORT_BUFFER_CELL) -net [[$bterm getNet] getName] \
        -location [list $x $y] -buffer_name scan_input -net_name scan_input_net
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(REX_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

proc count_hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} { incr count }
    }
    return $count
}

proc slack_summary {} {
    set lines {}
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            lappend lines [format "%-6s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
                [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    return $lines
}

set before [slack_summary]
set hold_before [count_hold_buffers]
repair_timing_helper
set hold_added [expr {[count_hold_buffers] - $hold_before}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
set after [slack_summary]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/4_cts_repair.rpt w]
puts $report "Before repair"
foreach line $before { puts $report "  $line" }
puts $report "After repair and legalisation"
foreach line $after { puts $report "  $line" }
puts $report ""
puts $report [format "%-28s %6d" "Delay cells in branches" $added]
puts $report [format "%-28s %6d" "Hold buffers" $hold_added]
close $report
foreach line $after { utl::info FLW 969 $line }
utl::info FLW 969 "$hold_added hold buffers."
