# ==============================================================================
# eco.tcl : timing ECO on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The routed database comes from the base variant; the result is this
# variant's 6_1_fill, from which the stock final report and GDS steps go on.
set input  $::env(ECO_INPUT)
set output 6_1_fill
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics by corner
# ------------------------------------------------------------------------------

# ECO_SPEF names one file for every corner, or holds %s for the corner's name
# (sign-off's parasitics/%s.spef); the flow's own extraction is the default.
set pattern [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$::env(RESULTS_DIR)/$input.spef"}]
foreach corner $::env(CORNERS) {
    set spef [string map [list %s $corner] $pattern]
    if {![file readable $spef]} {
        utl::error FLW 990 "No parasitics for the $corner corner in $spef."
    }
    read_spef -corner $corner $spef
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
# Cells as routed
# ------------------------------------------------------------------------------

proc pin_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set placed {}
set pin_nets {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set pin_nets [pin_key $iterm] [[$iterm getNet] getName] }
    }
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ------------------------------------------------------------------------------
# Output port buffers
# ------------------------------------------------------------------------------

# The scan stitch buffers every output port, so this finds none unless a
# repair has since taken a port buffer away.
source $::env(FLOW_DIR)/port_buffers.tcl
set port_buffers [buffer_output_ports $::env(CTS_PORT_BUFFER_CELL)]
utl::info FLW 997 "[llength $port_buffers] output ports buffered: [join $port_buffers {, }]."

# ------------------------------------------------------------------------------
# Clock leaf nets
# ------------------------------------------------------------------------------

# Sign-off holds every clock pin to 60 ps of slew at TT. A leaf net whose far
# sinks pass the limit at the slow corner is split: the half of its sinks
# farther from its driver gets a copy of the driver, placed among them and fed
# from the driver's own input, so those sinks keep their depth in the tree.
proc split_net {driver_pin prefix sig_type} {
    global block
    set driver [sta::sta_to_db_inst [$driver_pin instance]]
    set net [sta::sta_to_db_net [get_nets -of_objects $driver_pin]]
    set input ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    lassign [$driver getLocation] driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend sinks [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set sinks [lsort -integer -decreasing -index 3 $sinks]
    set far [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
    if {$input eq "" || [llength $far] == 0} { return 0 }

    set sum_x 0
    set sum_y 0
    foreach sink $far {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    set name "${prefix}_[$driver getName]"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType $sig_type
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input }
        if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
    }
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    return [llength $far]
}

set clock_slew_limit $::env(ECO_CLOCK_SLEW_PS)
set split_drivers {}
foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew * [sta::time_ui_sta 1] * 1e12 <= $clock_slew_limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set split_drivers [get_full_name $driver] $driver
}
dict for {name driver} $split_drivers {
    set moved [split_net $driver clock_split CLOCK]
    utl::info FLW 989 "Clock leaf of $name split, $moved sinks on a copy of its driver."
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The next stronger cell of the same function and VT, or "" if none.
proc stronger_master {master} {
    if {![regexp {^(.*)x(p?)([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> stem point drive fast vt]} {
        return ""
    }
    set strength [expr {$point eq "p" ? "0.$drive" : $drive}]
    set best ""
    set best_strength 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^[string map {. \\.} $stem]x(p?)(\[0-9\]+)(f?)_ASAP7_75t_${vt}\$" $name -> p d f]} continue
            set value [expr {$p eq "p" ? "0.$d" : $d}]
            set banned 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} { set banned 1 }
            }
            if {$banned || $value <= $strength} continue
            if {$best eq "" || $value < $best_strength} {
                set best $candidate
                set best_strength $value
            }
        }
    }
    return $best
}

# Repair_design cannot run here (see below), so each driver of a pin over its
# slew limit at either corner takes the next stronger cell, or, if it is a
# buffer or an inverter, gives the far half of its loads to a copy of itself
# as a clock leaf does. The ECO routes every net again, which took a 99-load
# net from under the 320 ps limit to 331.5 ps at SS in run R21, so the limit
# here is ECO_SLEW_LIMIT_PS. With its BUFx10 driver upsized to BUFx12 alone,
# that net still read 344.1 ps at FF after the ECO.
set_max_transition [expr {$::env(ECO_SLEW_LIMIT_PS) * 1e-12 / [sta::time_ui_sta 1]}] [current_design]
set report [file join $::env(REPORTS_DIR) 7_eco_slew.rpt]
report_check_types -max_slew -violators > $report
set channel [open $report]
set slew_pins [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $channel]]
close $channel
set upsized {}
foreach {line pin_name} $slew_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {[dict exists $upsized [$inst getName]]} continue
        if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
            dict set upsized [$inst getName] "split"
            set moved [split_net $driver slew_split SIGNAL]
            utl::info FLW 1000 "Slew: net of [$inst getName] split, $moved loads on a copy of its driver."
            continue
        }
        set master [stronger_master [$inst getMaster]]
        if {$master eq ""} {
            utl::warn FLW 998 "No stronger cell for [$inst getName] ([[$inst getMaster] getName])."
            continue
        }
        dict set upsized [$inst getName] "[[$inst getMaster] getName] to [$master getName]"
        replace_cell [$inst getName] [$master getName]
    }
}
dict for {name change} $upsized {
    if {$change ne "split"} { utl::info FLW 999 "Slew: $name from $change." }
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set margins {}
if {[info exists ::env(SETUP_SLACK_MARGIN)] && $::env(SETUP_SLACK_MARGIN) ne ""} {
    lappend margins -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {[info exists ::env(HOLD_SLACK_MARGIN)] && $::env(HOLD_SLACK_MARGIN) ne ""} {
    lappend margins -hold_margin $::env(HOLD_SLACK_MARGIN)
}
# Timing stays on the parasitics read above until a net changes. The router
# keeps no global route of a net that has wires, and repair_design builds
# every net's tree from one (RSZ-0074 on this database), so slew, capacitance
# and fanout are left to the repair at global route and judged by sign-off.
repair_timing -setup {*}$margins -verbose
repair_timing -hold {*}$margins -verbose

# ------------------------------------------------------------------------------
# Placement of new and resized cells
# ------------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only new and resized
# cells move, and only their nets need a new global route.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires of touched nets
# ------------------------------------------------------------------------------

# A net is touched when one of its cells is new, moved or resized, or when
# one of its pins came from another net (a removed buffer joins two nets).
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $placed $name] || [dict get $placed $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set key [pin_key $iterm]
        if {$moved || ![dict exists $pin_nets $key] || [dict get $pin_nets $key] ne [$net getName]} {
            dict set touched [$net getName] $net
        }
    }
}

utl::info FLW 992 "[dict size $touched] nets with new or changed pins."
global_route -end_incremental


# ------------------------------------------------------------------------------
# Detailed route, fill and supplies
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]

# Every net is routed again on its guides: the touched nets on those of the
# incremental global route, the others on their own. Routing only the
# touched nets stopped on run R12 with DRT-1231 on pins of untouched nets
# next to new cells, and a second route in the same session left shorts.
set rerouted 0
if {[dict size $touched]} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    utl::info FLW 991 "$rerouted nets routed again on their guides."
    detailed_route {*}$route_args

    # Rerouted long nets can break the antenna rules again: diodes and another
    # detailed route, as many rounds as the flow's own detailed route allows.
    set round 0
    while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr round
    }
    utl::info FLW 994 "$round antenna repair rounds after the ECO's route."
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first.
write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
file copy -force $::env(RESULTS_DIR)/$output.sdc $::env(RESULTS_DIR)/6_final.sdc

source $::env(FLOW_DIR)/kit_cuts.tcl
set_kit_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$output.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$output.spef
}
set after [slack_lines]

set report [open $::env(REPORTS_DIR)/7_eco.rpt w]
puts $report "Before the ECO, from [file tail $pattern]"
foreach line $before { puts $report "  $line" }
puts $report "After, extracted again"
foreach line $after { puts $report "  $line" }
puts $report [format "%-28s %6d" "Nets with changed pins" [dict size $touched]]
puts $report [format "%-28s %6d" "Nets routed again" $rerouted]
close $report
foreach line $after { utl::info FLW 993 $line }
