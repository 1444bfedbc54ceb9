# ==============================================================================
# check_floorplan.tcl : floorplan, placement and scan targets of rex_engine
# ==============================================================================
#
# openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_DB, PLACE_DB,
# FLOW_CONFIG and SETUP_CONFIG in the environment. Prints one PASS or FAIL
# line a check and exits 1 if any check fails or cannot run.

set failed 0
set passed 0

proc report {ok name detail} {
    global failed passed
    if {$ok} {
        incr passed
        puts [format "PASS %-24s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-24s %s" $name $detail]
    }
}

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_floorplan: $name is not set"
        exit 1
    }
    return $::env($name)
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization  52.0
set utilization_margin  1.0
set target_aspect       1.3
set aspect_margin       0.02
set tap_reach_um        30.0
set max_signal_layer    M7
set max_landing_pct     6.0
set supply_pin_layer    M9
set core_chain_count    7
set slvt_max_pct        32.0
set legal_orients       {R0 MX MY R180}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

# Assignments of the flow's make files, the included stage files too
proc read_settings {path {settings {}}} {
    if {![file readable $path]} {
        puts "check_floorplan: cannot read $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
        if {[regexp {^\s*include\s+(.*)$} $line -> files]} {
            foreach file $files {
                foreach {match name} [regexp -all -inline {\$\((\w+)\)} $file] {
                    if {[dict exists $settings $name]} {
                        set file [string map [list $match [dict get $settings $name]] $file]
                    }
                }
                if {[string first {$(} $file] < 0} {
                    set settings [read_settings $file $settings]
                }
            }
        }
    }
    return $settings
}

set settings [read_settings [require FLOW_CONFIG]]
set settings [read_settings [require SETUP_CONFIG] $settings]

proc setting {name} {
    global settings
    expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}
}

report [expr {[setting MAX_ROUTING_LAYER] eq $max_signal_layer}] "setting:max_layer" \
    "MAX_ROUTING_LAYER = [setting MAX_ROUTING_LAYER], target $max_signal_layer"
report [expr {[setting FLOORPLAN_UTILIZATION] == $target_utilization}] "setting:utilization" \
    "FLOORPLAN_UTILIZATION = [setting FLOORPLAN_UTILIZATION], target $target_utilization"
report [expr {[setting FLOORPLAN_ASPECT] == $target_aspect}] "setting:aspect" \
    "FLOORPLAN_ASPECT = [setting FLOORPLAN_ASPECT], target $target_aspect"
report [expr {[lindex [setting ASAP7_USE_VT] 0] eq "LVT"}] "setting:vt" \
    "ASAP7_USE_VT = [setting ASAP7_USE_VT], LVT first for flops and clock buffers"
report [expr {[string first DFFHQx4 [setting DONT_USE_CELLS]] >= 0}] "setting:dont_use" \
    "DFFHQx4 in DONT_USE_CELLS"

# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------

# The placed database is the session's; the floorplan one is read beside it.
proc load {path {own 0}} {
    if {![file readable $path]} {
        puts "check_floorplan: cannot read $path"
        exit 1
    }
    if {$own} {
        set db [odb::dbDatabase_create]
        odb::read_db $db $path
    } else {
        read_db $path
        set db [ord::get_db]
    }
    return [[$db getChip] getBlock]
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc area_of {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc is_tap {master} {
    expr {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]}
}

# ------------------------------------------------------------------------------
# Floorplan database
# ------------------------------------------------------------------------------

set block [load [require FLOORPLAN_DB] 1]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    } elseif {[is_tap $master]} {
        set tap_area [expr {$tap_area + [area_of $master]}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report [expr {abs($utilization - $target_utilization) <= $utilization_margin}] "floorplan:utilization" \
    [format "%.2f%% cells and macros over the core (%.2f%% with taps), target %.0f%% +- %.0f" \
        $utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] \
        $target_utilization $utilization_margin]

# ------------------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------------------

set block [load [require PLACE_DB]]
set dbu [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

set aspect [expr {$core_width / $core_height}]
report [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_margin}] "outline:aspect" \
    [format "core %.2f x %.2f um, %.3f:1 wide, target %.1f:1 +- %.0f%%" \
        $core_width $core_height $aspect $target_aspect [expr {100 * $aspect_margin}]]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
report [expr {$unplaced == 0}] "placement:placed" "$unplaced instances unplaced"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set third [expr {$core_lx + $core_width / 3.0}]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^(.+)[./]u_macro$} [$inst getName] -> wrapper]} {
        dict set srams $wrapper $inst
    } else {
        report 0 "macro:name" "[$inst getName] is not held as u_macro by a wrapper"
    }
}
report [expr {[dict size $srams] == 13}] "macro:count" "[dict size $srams] SRAMs, target 13"

proc box {wrapper} {
    global srams
    set bbox [[dict get $srams $wrapper] getBBox]
    list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]
}
proc orient {wrapper} {
    global srams
    [dict get $srams $wrapper] getOrient
}
# Pins face east in MY and R180, west in R0 and MX.
proc faces_east {wrapper} {
    expr {[orient $wrapper] in {MY R180}}
}
proc near {a b} {
    expr {abs($a - $b) < 0.005}
}

set north_row {u_bank0 u_bank1 u_bank2 u_bank3 u_tagop_ram}
set south_row {u_bank4 u_bank5 u_bank6 u_bank7 u_prog_ram u_stack_ram}
set plan [list u_window_ram u_class_ram {*}$north_row {*}$south_row]
foreach wrapper $plan {
    if {![dict exists $srams $wrapper]} {
        report 0 "macro:$wrapper" "missing"
    }
}

if {[llength [lmap wrapper $plan {expr {[dict exists $srams $wrapper] ? $wrapper : [continue]}}]] == 13} {
    dict for {wrapper inst} $srams {
        report [expr {[orient $wrapper] in $legal_orients}] "macro:orient:$wrapper" \
            "[orient $wrapper], allowed $legal_orients"
    }

    lassign [box u_window_ram] lx ly ux uy
    report [expr {$ux <= $third && [near $uy $core_uy] && [orient u_window_ram] eq "MY"}] "macro:region:u_window_ram" \
        [format "x %.1f-%.1f in the west third (< %.1f), top %.2f on the north edge %.2f, %s" $lx $ux $third $uy $core_uy [orient u_window_ram]]

    set north_bottom $core_uy
    set previous ""
    foreach wrapper $north_row {
        lassign [box $wrapper] lx ly ux uy
        set north_bottom [expr {min($north_bottom, $ly)}]
        set ok [expr {$lx >= $third - 0.5 && [near $uy $core_uy] && [orient $wrapper] in {R0 MY}}]
        if {$previous ne ""} {
            set ok [expr {$ok && $lx >= [lindex [box $previous] 2] - 0.005}]
        }
        report $ok "macro:region:$wrapper" \
            [format "north row, x %.1f-%.1f, top %.2f (north edge %.2f), %s" $lx $ux $uy $core_uy [orient $wrapper]]
        set previous $wrapper
    }

    set south_top $core_ly
    set previous ""
    foreach wrapper $south_row {
        lassign [box $wrapper] lx ly ux uy
        set south_top [expr {max($south_top, $uy)}]
        set ok [expr {$lx >= $third - 0.5 && [near $ly $core_ly] && [orient $wrapper] in {MX R180}}]
        if {$previous ne ""} {
            set ok [expr {$ok && $lx >= [lindex [box $previous] 2] - 0.005}]
        }
        report $ok "macro:region:$wrapper" \
            [format "south row, x %.1f-%.1f, bottom %.2f (south edge %.2f), %s" $lx $ux $ly $core_ly [orient $wrapper]]
        set previous $wrapper
    }

    lassign [box u_class_ram] lx ly ux uy
    set band_west 1
    foreach wrapper [concat $north_row $south_row] {
        if {[lindex [box $wrapper] 0] < $lx - 0.5} { set band_west 0 }
    }
    report [expr {$ly >= $south_top && $uy <= $north_bottom && $band_west && $lx >= $third - 0.5
                  && [orient u_class_ram] eq "MY"}] "macro:region:u_class_ram" \
        [format "band %.1f-%.1f, y %.1f-%.1f, west end at x %.1f, %s" $south_top $north_bottom $ly $uy $lx [orient u_class_ram]]

    # Mirrored pairs share one pin channel: the west one faces east, the east one west.
    foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
        set gap [expr {[lindex [box $east] 0] - [lindex [box $west] 2]}]
        report [expr {[faces_east $west] && ![faces_east $east] && $gap > 0}] "macro:pair:$west/$east" \
            [format "%s %s facing %s %s across %.2f um" $west [orient $west] $east [orient $east] $gap]
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Every gap between neighbouring SRAMs of a row is covered by a soft blockage.
set blockages {}
foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    lappend blockages [list [$blockage isSoft] [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}
foreach row [list $north_row $south_row] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        if {![dict exists $srams $west] || ![dict exists $srams $east]} continue
        set x_low [lindex [box $west] 2]
        set x_high [lindex [box $east] 0]
        if {$x_high - $x_low < 0.01} continue
        lassign [box $west] - y_low - y_high
        set covered 0
        foreach blockage $blockages {
            lassign $blockage soft bx_low by_low bx_high by_high
            if {$soft && $bx_low <= $x_low + 0.01 && $bx_high >= $x_high - 0.01
                    && $by_low <= $y_low + 0.01 && $by_high >= $y_high - 0.01} {
                set covered 1
            }
        }
        report $covered "keepout:channel:$west/$east" \
            [format "channel x %.2f-%.2f, soft blockage %s" $x_low $x_high [expr {$covered ? "present" : "missing"}]]
    }
}

# No cell overlaps an SRAM.
set overlaps 0
set sram_boxes [lmap wrapper [dict keys $srams] {box $wrapper}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set bbox [$inst getBBox]
    set lx [um [$bbox xMin]]
    set ly [um [$bbox yMin]]
    set ux [um [$bbox xMax]]
    set uy [um [$bbox yMax]]
    foreach sram $sram_boxes {
        lassign $sram sx_low sy_low sx_high sy_high
        if {$lx < $sx_high - 0.001 && $ux > $sx_low + 0.001 && $ly < $sy_high - 0.001 && $uy > $sy_low + 0.001} {
            incr overlaps
        }
    }
}
report [expr {$overlaps == 0}] "keepout:sram_overlap" "$overlaps cells overlap an SRAM"

# Each cell has a tap within reach along both of its wells: the taps of its own
# row reach both, those of the rows above and below one each.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ni {CORE CORE_WELLTAP}} continue
    set bbox [$inst getBBox]
    set row [expr {int(round(([um [$bbox yMin]] - $core_ly) / $row_height))}]
    set x [expr {([um [$bbox xMin]] + [um [$bbox xMax]]) / 2.0}]
    if {[is_tap $master]} {
        dict lappend taps $row $x
    } else {
        lappend cells [list $row $x]
    }
}
dict for {row xs} $taps {
    dict set taps $row [lsort -real $xs]
}
proc nearest_tap {row x} {
    global taps
    if {![dict exists $taps $row]} { return 1e9 }
    set best 1e9
    foreach tap [dict get $taps $row] {
        set best [expr {min($best, abs($tap - $x))}]
    }
    return $best
}
set far 0
set worst 0.0
foreach cell $cells {
    lassign $cell row x
    set own [nearest_tap $row $x]
    set below [expr {min($own, [nearest_tap [expr {$row - 1}] $x])}]
    set above [expr {min($own, [nearest_tap [expr {$row + 1}] $x])}]
    set reach [expr {max($below, $above)}]
    set worst [expr {max($worst, $reach)}]
    if {$reach > $tap_reach_um} { incr far }
}
report [expr {$far == 0}] "keepout:taps" \
    [format "%d of %d cells beyond %.0f um of a tap along a well, farthest %.1f um" $far [llength $cells] $tap_reach_um $worst]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set die_width  [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]

# Edge of a pin and its position along that edge
proc pin_place {bterm} {
    global die_lx die_ly die_ux die_uy
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        return {none 0 ""}
    }
    set bbox [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set lx [um [$bbox xMin]]
    set ly [um [$bbox yMin]]
    set ux [um [$bbox xMax]]
    set uy [um [$bbox yMax]]
    if {[near $lx $die_lx]} { return [list west $ly [$layer getName]] }
    if {[near $ux $die_ux]} { return [list east $ly [$layer getName]] }
    if {[near $ly $die_ly]} { return [list south $lx [$layer getName]] }
    if {[near $uy $die_uy]} { return [list north $lx [$layer getName]] }
    return [list inside 0 [$layer getName]]
}

set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set sides [$bterm getName] [pin_place $bterm]
}
proc pins_where {pattern test description} {
    global sides
    set names [lsort [dict keys [dict filter $sides key $pattern]]]
    set wrong {}
    foreach name $names {
        lassign [dict get $sides $name] side position
        if {![apply [list {side position} [list expr $test]] $side $position]} {
            lappend wrong "$name ($side [format %.1f $position])"
        }
    }
    report [expr {[llength $names] && ![llength $wrong]}] "pins:$pattern" \
        "[llength $names] pins $description[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}
set corner_x [expr {$die_width / 3.0}]
set corner_y [expr {$die_height / 3.0}]
set south_west "(\$side eq \"south\" && \$position <= $corner_x) || (\$side eq \"west\" && \$position <= $corner_y)"
pins_where job_*  {$side eq "west"} "on the west edge"
pins_where res_*  {$side eq "east"} "on the east edge"
pins_where ahb_*  $south_west "in the south-west corner"
foreach name {core_clk hclk core_rst_n hresetn} {
    pins_where $name $south_west "in the south-west corner"
}
pins_where scan_* {$side eq "south"} "on the south edge"
pins_where test_mode {$side eq "south"} "on the south edge"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set max_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set high_pins {}
dict for {name place} $sides {
    set layer [lindex $place 2]
    if {$layer eq "" || [[$tech findLayer $layer] getRoutingLevel] > $max_level} {
        lappend high_pins $name
    }
}
report [expr {![llength $high_pins]}] "layers:signal_pins" \
    "[llength $high_pins] signal pins above $max_signal_layer or unplaced[expr {[llength $high_pins] ? ": [lrange $high_pins 0 4]" : ""}]"

# M7 is a signal layer, so it carries supply only as the mesh's landing straps.
set supply_ok 1
set supply_detail {}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set supply_ok 0
        lappend supply_detail "$name missing"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pbox [$bpin getBoxes] {
                dict set pin_layers [[$pbox getTechLayer] getName] 1
            }
        }
    }
    set strap_layers {}
    set landing_area 0.0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                set layer [[$sbox getTechLayer] getName]
                dict set strap_layers $layer 1
                if {$layer eq "M7"} {
                    set landing_area [expr {$landing_area + double([$sbox getDX]) * [$sbox getDY]}]
                }
            }
        }
    }
    set pins [lsort [dict keys $pin_layers]]
    set straps [lsort -dictionary [dict keys $strap_layers]]
    set landing_pct [expr {100.0 * $landing_area / $core_area}]
    if {$pins ne $supply_pin_layer || $landing_pct > $max_landing_pct || ![dict exists $strap_layers M8]} {
        set supply_ok 0
    }
    lappend supply_detail [format "%s pins on %s, straps on %s, %.1f %% of M7" $name $pins $straps $landing_pct]
}
report $supply_ok "layers:supply" "[join $supply_detail {; }]; pins on $supply_pin_layer, M7 at most $max_landing_pct % a net"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}

# A buffer or inverter: one signal input and one output
proc is_repeater {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [llength [signal_iterms $inst in]] == 1 && [llength [signal_iterms $inst out]] == 1
          && [$inst findITerm CLK] eq "NULL"}
}

proc is_scan {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

# The port or clock-gate-free source behind a net, through repeaters and clock gates
# Placement buffers scan_en in chains up to 74 repeaters deep (run R21), so
# the walk gives up only after 128.
proc source_port {net} {
    for {set depth 0} {$depth < 128 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            set net [[lindex [signal_iterms $driver in] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops a net reaches through SI pins, past repeaters
proc next_scan {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                lappend pending [[lindex [signal_iterms $inst out] 0] getNet]
            }
        }
    }
    return $found
}

# Ports a net reaches past repeaters
proc reached_ports {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                lappend pending [[lindex [signal_iterms [$iterm getInst] out] 0] getNet]
            }
        }
    }
    return $found
}

# Scan flops and their clocks
set scan_flops {}
set enables_free 0
foreach inst [$block getInsts] {
    if {![is_scan $inst]} continue
    dict set scan_flops $inst [source_port [[$inst findITerm CLK] getNet]]
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr enables_free }
}
set flop_count [dict size $scan_flops]
set plain_flops 0
foreach inst [$block getInsts] {
    if {![is_scan $inst] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"
            && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")} {
        incr plain_flops
    }
}
report [expr {$flop_count > 0 && $plain_flops == 0}] "scan:replaced" "$flop_count scan flops, $plain_flops flops without scan"
report [expr {$enables_free == 0}] "scan:enable" "$enables_free scan flops whose SE is not driven from scan_en"

# A crossing receiver (a synchronizer's first stage, or a flop of held
# crossing data) captures from a flop of the other clock or from the
# asynchronous reset pin through a few gates. hresetn is an hclk input.
proc crossing_receiver {inst} {
    global scan_flops
    set own [dict get $scan_flops $inst]
    set pending [list [list [[$inst findITerm D] getNet] 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        if {$net eq "NULL" || [dict exists $seen $net] || $depth > 4} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [$bterm getName] eq "core_rst_n"} { return 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $scan_flops $driver]} {
                if {[dict get $scan_flops $driver] ne $own} { return 1 }
            } elseif {![[$driver getMaster] isBlock]} {
                foreach input [signal_iterms $driver in] {
                    lappend pending [list [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return 0
}

set chains {}
set chained {}
set broken {}
for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "scan_in\[$index\] unconnected"
        continue
    }
    set net [$bterm getNet]
    set chain {}
    set end ""
    while {1} {
        set next [next_scan $net]
        if {[llength $next] > 1} {
            lappend broken "scan_in\[$index\] forks after [llength $chain] flops"
            break
        }
        if {![llength $next]} {
            set ports [reached_ports $net]
            set end [lindex [concat [lsearch -all -inline $ports scan_out*] $ports] 0]
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $chained $inst]} {
            lappend broken "[$inst getName] in two chains"
            break
        }
        dict set chained $inst $index
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend broken "scan_in\[$index\] ends at [expr {$end eq "" ? "no port" : $end}] after [llength $chain] flops"
    }
    lappend chains $chain
}

set lengths [lmap chain $chains {llength $chain}]
set complete [expr {[llength $chains] == 8 && ![llength $broken] && [tcl::mathfunc::min {*}$lengths] > 0}]
report $complete "scan:chains" \
    "[expr {$complete ? 8 : 0}] of 8 chains run from scan_in to scan_out, lengths $lengths[expr {[llength $broken] ? "; [lrange $broken 0 3]" : ""}]"
report [expr {[dict size $chained] == $flop_count}] "scan:coverage" "[dict size $chained] of $flop_count scan flops in a chain"

if {$complete} {
    set core_lengths [lrange $lengths 0 [expr {$core_chain_count - 1}]]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set clocks_ok 1
    set index 0
    foreach chain $chains {
        set expected [expr {$index < $core_chain_count ? "core_clk" : "hclk"}]
        foreach inst $chain {
            if {[dict get $scan_flops $inst] ne $expected} { set clocks_ok 0 }
        }
        incr index
    }
    report $clocks_ok "scan:clocks" "chains 0-6 on core_clk and chain 7 on hclk"
    report [expr {$longest - $shortest <= 2 && [lindex $lengths end] <= $longest}] "scan:balance" \
        "core chains $shortest to $longest flops, hclk chain [lindex $lengths end]"

    set bad_ends {}
    foreach chain $chains {
        if {[crossing_receiver [lindex $chain end]]} {
            lappend bad_ends [[lindex $chain end] getName]
        }
    }
    report [expr {![llength $bad_ends]}] "scan:ends" \
        "[llength $bad_ends] chains end on a crossing receiver[expr {[llength $bad_ends] ? ": $bad_ends" : ""}]"

    # A synchronizer's first stage captures from core_rst_n or a flop of the
    # other clock through at most four gates, buffers and inverters not
    # counted, and from no flop of its own clock, and its second stage's D
    # comes from its QN through repeaters alone. Each branch of the first stage's QN must end at that second
    # stage; a repeater that drives nothing ends a branch of its own.
    set first_stages 0
    set shared {}
    dict for {inst clock} $scan_flops {
        set pending [list [list [[$inst findITerm D] getNet] 0]]
        set seen {}
        set captures 0
        set own 0
        while {[llength $pending] && !$own} {
            set pending [lassign $pending entry]
            lassign $entry net depth
            if {$net eq "NULL" || [dict exists $seen $net] || $depth > 4} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [$bterm getName] eq "core_rst_n"} { set captures 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[dict exists $scan_flops $driver]} {
                    if {[dict get $scan_flops $driver] ne $clock} { set captures 1 } else { set own 1 }
                } elseif {[[$driver getMaster] isBlock]} {
                    set own 1
                } else {
                    set step [expr {[is_repeater $driver] ? 0 : 1}]
                    foreach input [signal_iterms $driver in] {
                        lappend pending [list [$input getNet] [expr {$depth + $step}]]
                    }
                }
            }
        }
        if {!$captures || $own} continue

        # Branch ends of the QN net
        set ends {}
        set pending [list [[$inst findITerm QN] getNet]]
        set seen {}
        while {[llength $pending]} {
            set pending [lassign $pending current]
            if {$current eq "NULL" || [dict exists $seen $current]} continue
            dict set seen $current 1
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_repeater $load]} {
                    set next [[lindex [signal_iterms $load out] 0] getNet]
                    set fanout 0
                    if {$next ne "NULL"} {
                        foreach other [$next getITerms] {
                            if {[$other isInputSignal]} { incr fanout }
                        }
                        incr fanout [llength [$next getBTerms]]
                    }
                    if {$fanout} {
                        lappend pending $next
                    } else {
                        dict set ends $load 1
                    }
                } else {
                    dict set ends $load 1
                }
            }
        }

        # The second stage: a flop among the ends whose D the QN drives
        # through repeaters alone
        set second ""
        foreach end [dict keys $ends] {
            if {![dict exists $scan_flops $end]} continue
            set net [[$end findITerm D] getNet]
            for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                }
                if {$driver eq $inst} { set second $end }
                if {$driver eq "" || ![is_repeater $driver]} break
                set net [[lindex [signal_iterms $driver in] 0] getNet]
            }
        }
        if {$second eq ""} continue
        incr first_stages
        if {[dict size $ends] != 1} {
            lappend shared [$inst getName]
        }
    }
    report [expr {$first_stages > 0 && ![llength $shared]}] "scan:synchronizers" \
        "[expr {$first_stages - [llength $shared]}] of $first_stages first stages feed only their second stage[expr {[llength $shared] ? ": [lrange $shared 0 3]" : ""}]"
} else {
    report 0 "scan:balance" "no stitched chains to judge"
}

# ------------------------------------------------------------------------------
# Vt mix
# ------------------------------------------------------------------------------

set slvt 0
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_pct [expr {100.0 * $slvt / max($total, 1)}]
report [expr {$slvt_pct <= $slvt_max_pct}] "cells:slvt" \
    [format "%.1f%% of %d cells in SLVT, at most %.0f%%" $slvt_pct $total $slvt_max_pct]

# ------------------------------------------------------------------------------
# Supply grid
# ------------------------------------------------------------------------------

# Every rail, strap, via stack and cell supply pin of each net reaches its M9
# pins. pdngen drops a via stack that would cross a strap of the other net
# with a warning only, which once left VDD's lower grid unjoined.
foreach net {VDD VSS} {
    set error_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
        grid_[pid]_$net.rpt]
    file delete $error_file
    set connected [expr {![catch {check_power_grid -net $net -error_file $error_file} message]}]
    set unjoined 0
    if {[file readable $error_file]} {
        set channel [open $error_file]
        set unjoined [regexp -all -line {^violation type} [read $channel]]
        close $channel
        file delete $error_file
    }
    report [expr {$connected && $unjoined == 0}] "grid:$net" \
        [expr {$connected ? "every shape and supply pin joined to the pins" : \
            "$unjoined shapes or instances not joined to the pins, as far as the report lists them"}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
