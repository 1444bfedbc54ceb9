# ==============================================================================
# eco3.tcl : metal-only ECO 3, bus reset without synchronizer
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set input  $::env(ECO_INPUT)
set output 6_1_fill

# ECO 2's database with ECO 3's constraints, in which hresetn is a
# synchronous input of hclk
read_db $::env(RESULTS_DIR)/$input.odb
set ::clock_tree_built 1
set ::REX_MODE func
read_sdc $::env(REX_SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)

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

# Worst slack from hresetn, in ps, at one corner
proc reset_slack {corner side} {
    set path [lindex [find_timing_paths -from [get_ports hresetn] -path_delay $side -corner $corner] 0]
    if {$path eq ""} {
        utl::error FLW 1109 "No $side path from hresetn at $corner."
    }
    return [expr {[get_property $path slack] * [sta::time_ui_sta 1] * 1e12}]
}

proc reset_lines {} {
    set lines {}
    foreach corner $::env(CORNERS) {
        lappend lines [format "%-6s hresetn setup %8.1f ps  hold %8.1f ps" $corner \
            [reset_slack $corner max] [reset_slack $corner min]]
    }
    return $lines
}

set before [slack_lines]
set reset_before [reset_lines]

proc pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 1100 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net."
    }
    return $net
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# Cells, places and masters before the change, to show that none moved
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Reset term
# ------------------------------------------------------------------------------

# The synchronizer's flops and the inverter between them
proc only_instance {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1101 "[llength $found] instances match $pattern."
    }
    return [lindex $found 0]
}
set meta_flop [only_instance {u_hclk_reset_sync.meta_n$*}]
set sync_flop [only_instance {u_hclk_reset_sync.sync_n$*}]
set meta_net [pin_net [$meta_flop findITerm QN]]
set sync_net [pin_net [$sync_flop findITerm QN]]
set between [[pin_net [$sync_flop findITerm D]] getFirstOutput]
if {$between eq "NULL" || ![string match INV* [[[$between getInst] getMaster] getName]] ||
    [pin_net [[$between getInst] findITerm A]] ne $meta_net} {
    utl::error FLW 1102 "sync_n's D is not meta_n's QN through one inverter."
}
set between [$between getInst]

# sync_n's QN feeds an AOI21 and an AO21 on A2, and scan alone besides
set aoi ""
set ao ""
foreach iterm [input_pins $sync_net] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match AOI21* $master] && $pin eq "A2"} {
        set aoi [$iterm getInst]
    } elseif {[string match AO21* $master] && $pin eq "A2"} {
        set ao [$iterm getInst]
    } elseif {$pin ne "SI"} {
        utl::error FLW 1103 "sync_n's QN also reaches [[$iterm getInst] getName]/$pin."
    }
}
if {$aoi eq "" || $ao eq ""} {
    utl::error FLW 1104 "sync_n's QN does not reach both an AOI21 and an AO21."
}

# Both take test_mode's inverse on A1 and the NOR2's test_mode & ~hresetn on B
set test_net [pin_net [$aoi findITerm A1]]
set term_net [pin_net [$aoi findITerm B]]
if {[pin_net [$ao findITerm A1]] ne $test_net || [pin_net [$ao findITerm B]] ne $term_net} {
    utl::error FLW 1105 "The AOI21 and the AO21 do not share A1 and B."
}
# Nets that a port reaches through buffers alone
proc port_nets {port} {
    global block
    set pending [list [[$block findBTerm $port] getNet]]
    set nets {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [input_pins $net] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [pin_net [[$iterm getInst] findITerm Y]]
            }
        }
    }
    return $nets
}

set test_driver [[$test_net getFirstOutput] getInst]
if {![string match INV* [[$test_driver getMaster] getName]] ||
    [pin_net [$test_driver findITerm A]] ni [port_nets test_mode]} {
    utl::error FLW 1106 "A1 of the AOI21 is not test_mode's inverse."
}
set nor [[$term_net getFirstOutput] getInst]
if {![string match NOR2* [[$nor getMaster] getName]]} {
    utl::error FLW 1107 "B of the AOI21 is not driven by a NOR2."
}

# The NOR2's pin on the inverse of test_mode, and its other pin on hresetn
set reset_nets [port_nets hresetn]
set nor_test ""
set nor_reset ""
foreach name {A B} {
    set net [pin_net [$nor findITerm $name]]
    if {$net eq $test_net} {
        set nor_test [$nor findITerm $name]
    } elseif {$net in $reset_nets} {
        set nor_reset $net
    } else {
        utl::error FLW 1108 "[$nor getName]/$name is neither test_mode's inverse nor hresetn."
    }
}
if {$nor_test eq "" || $nor_reset eq ""} {
    utl::error FLW 1110 "The NOR2 does not take both test_mode's inverse and hresetn."
}

# The NOR2 with both inputs on hresetn gives ~hresetn, and the AOI21 and the
# AO21 with A2 on that term give hresetn and ~hresetn whatever test_mode is.
set moves [list $nor_test $nor_reset [$aoi findITerm A2] $term_net [$ao findITerm A2] $term_net]

# meta_n's D leaves the pin for the AOI21's output, which then carries
# hresetn through two gates. From the pin through the port buffer alone, D
# would fail the hold check that hresetn now has at FF, and no delay can be
# added. A D on its own QN would leave the spare's next state undecided in
# equivalence.
set meta_d [$meta_flop findITerm D]
if {[pin_net $meta_d] ni $reset_nets} {
    utl::error FLW 1124 "meta_n's D is not on hresetn."
}
set low_net [pin_net [$aoi findITerm Y]]
lappend moves $meta_d $low_net

set planned [dict create]
foreach net [list $test_net $nor_reset [pin_net $meta_d] $sync_net $term_net $low_net] {
    dict set planned [$net getName] $net
}
foreach {iterm net} $moves {
    utl::info FLW 1114 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])\
        moves from [[pin_net $iterm] getName] to [$net getName]."
}
if {[dict size $planned] != $::env(ECO3_NETS)} {
    utl::error FLW 1115 "The plan touches [dict size $planned] nets, not $::env(ECO3_NETS)."
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

set nets_file $::env(RESULTS_DIR)/7_eco3_nets.txt
set channel [open $nets_file w]
puts $channel [join [lsort [dict keys $planned]] "\n"]
close $channel
write_def $::env(RESULTS_DIR)/7_eco3_before.def

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

foreach {iterm net} $moves {
    $iterm disconnect
    $iterm connect $net
}

# The synchronizer is left without a functional load and stays on its chain.
set spares [list $meta_flop $between $sync_flop]
foreach inst $spares {
    $inst setDoNotTouch 1
}

# The hresetn paths before routing, with ECO 2's parasitics on every other
# net. The moved pins have no wire yet, which can only raise the hold slack
# and lower the setup slack by their short stubs.
set reset_limit $::env(ECO3_MIN_SLACK_PS)
set reset_after [reset_lines]
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        set slack [reset_slack $corner $side]
        if {$slack < $reset_limit} {
            utl::error FLW 1116 [format "hresetn %s slack %.1f ps at %s, below %.1f." $side $slack $corner $reset_limit]
        }
    }
}

foreach net [dict values $planned] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco3_drc.rpt -verbose 1} message]} {
    utl::error FLW 1117 "Detailed routing of the touched nets failed: $message"
}

# A repair diode would be a new cell, so an antenna stops the ECO.
if {[check_antennas -report_file $::env(REPORTS_DIR)/7_eco3_antennas.log]} {
    utl::error FLW 1118 "Antenna violations after the ECO's route; see 7_eco3_antennas.log."
}
global_connect

# The router may rip up neighbours; only the planned nets may differ.
write_def $::env(RESULTS_DIR)/7_eco3_after.def
if {[catch {exec python3 scripts/def_nets_diff.py $::env(RESULTS_DIR)/7_eco3_before.def \
        $::env(RESULTS_DIR)/7_eco3_after.def $nets_file $::env(RESULTS_DIR)/7_eco3_changed.txt} message]} {
    utl::error FLW 1119 $message
}
utl::info FLW 1120 $message
file delete $::env(RESULTS_DIR)/7_eco3_before.def $::env(RESULTS_DIR)/7_eco3_after.def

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
    utl::error FLW 1121 "$changed cells differ from ECO 2's layout."
}

# Scan order: each chain traced from its scan input must be ECO 2's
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

set expected {}
set clocks {}
set channel [open $::env(ECO3_CHAINS_IN)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+)} $line -> index clock]} {
        dict set clocks $index $clock
        dict set expected $index {}
    } elseif {[string trim $line] ne ""} {
        dict lappend expected $index [string trim $line]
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
        utl::error FLW 1122 "Chain $index as wired differs from ECO 2's order."
    }
    lappend lengths [llength $chain]
    puts $channel "chain $index $clock [llength $chain]"
    foreach name $chain {
        puts $channel "  $name"
    }
}
close $channel
utl::info FLW 1123 "Chain lengths: $lengths, as ECO 2 orders them."

set channel [open $::env(RESULTS_DIR)/eco3_spares.txt w]
foreach inst $spares {
    puts $channel [$inst getName]
}
close $channel

set report [open $::env(REPORTS_DIR)/7_eco3.rpt w]
puts $report "ECO 2's layout with ECO 3's constraints and ECO 2's parasitics"
foreach line $before { puts $report "  $line" }
foreach line $reset_before { puts $report "  $line" }
puts $report "After rewiring, before routing"
foreach line $reset_after { puts $report "  $line" }
foreach {iterm net} $moves {
    puts $report [format "%-34s %s/%s to %s" "Moved" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
}
puts $report [format "%-34s %s" "Spares" [lmap inst $spares {$inst getName}]]
puts $report [format "%-34s %6d" "Nets touched" [dict size $planned]]
puts $report [format "%-34s %6d" "Cells changed" $changed]
puts $report "Chain lengths: $lengths"
close $report

# The stock final report extracts the layout and gives the timing after.
write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
file copy -force $::env(RESULTS_DIR)/$output.sdc $::env(RESULTS_DIR)/6_final.sdc
