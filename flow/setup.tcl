#!/usr/bin/env tclsh
# ==============================================================================
# setup.tcl : ASAP7 platform settings for the rex_engine flow
# ==============================================================================
#
# Usage: tclsh flow/setup.tcl PLATFORM_DIR OUTPUT_DIR
#
# Everything written here narrows what the kit gives: cells are only added to
# the don't-use list, and no R or C of a layer or of the placement estimate
# of signal wires is set below the kit's value. The calibration factors below
# only raise them. The clock wires' placement estimate is the one exception
# (see its output below).

if {[llength $argv] != 2} {
    puts stderr "usage: setup.tcl PLATFORM_DIR OUTPUT_DIR"
    exit 2
}
lassign $argv platform_dir output_dir

proc fail {message} {
    puts stderr "setup: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------------------
# Choices of the flow
# ------------------------------------------------------------------------------

# The first Vt gives the flops, tie cells and clock buffers.
set vt_list        {LVT RVT SLVT}
set slvt_max_pct   32
set extra_dont_use {DFFHQx4_ASAP7_75t_*}

set signal_layers  {M2 M3 M4 M5 M6 M7}
set clock_layers   {M5 M6 M7}

# Calibration against extraction on the routed block (run R07). Global route
# wires and vias take the median ratio of extracted to estimated wire delay
# on nets over 50 um. The placement estimate takes the median ratio of
# extracted to estimated net R and C, which covers the vias and detours that
# a placement estimate cannot see.
set route_r_scale        1.11
set placement_rc_scale   {signal {1.62 1.07} clock {2.04 1.00}}

# Setup margin (ps) that each repair step keeps against the next one's estimate
set setup_margin_ps {floorplan 60 cts 40 grt 20}
set hold_margin_ps  {cts 15 grt 10}

# ------------------------------------------------------------------------------
# Kit's don't-use list
# ------------------------------------------------------------------------------

set kit_dont_use {}
foreach line [split [read_file $platform_dir/config.mk] \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)$} $line -> operator cells]} {
        if {$operator eq "="} { set kit_dont_use {} }
        lappend kit_dont_use {*}$cells
    }
}
if {![llength $kit_dont_use]} { fail "no DONT_USE_CELLS in $platform_dir/config.mk" }

# ------------------------------------------------------------------------------
# Flops without a scan twin
# ------------------------------------------------------------------------------

# Reads one sequential Liberty file into {cell {kind edge outputs async area}}.
proc read_sequential_cells {path} {
    set text [read_file $path]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*(\w+)\s*\)} $text]
    set cells {}
    for {set index 0} {$index < [llength $starts]} {incr index 2} {
        set name_range [lindex $starts [expr {$index + 1}]]
        set name [string range $text {*}$name_range]
        set first [lindex $starts $index 1]
        set last [expr {$index + 2 < [llength $starts] ? [lindex $starts [expr {$index + 2}] 0] : [string length $text]}]
        set body [string range $text $first $last]

        set pins {}
        foreach {match pin} [regexp -all -inline {\n\s*pin\s*\(\s*(\w+)\s*\)} $body] {
            set at [string first $match $body]
            regexp -start $at {direction\s*:\s*(\w+)} $body -> direction
            dict set pins $pin $direction
        }
        set outputs [lsort [dict keys [dict filter $pins value output]]]
        regexp {area\s*:\s*([0-9.]+)} $body -> area

        if {[regexp {\n\s*ff\s*\([^)]*\)\s*\{([^\}]*)\}} $body -> group]} {
            regexp {clocked_on\s*:\s*"([^"]*)"} $group -> clocked_on
            set edge [expr {[string match !* $clocked_on] ? "fall" : "rise"}]
            set async [expr {[regexp {\m(clear|preset)\s*:} $group] ? 1 : 0}]
            set kind [expr {[dict exists $pins SE] && [dict exists $pins SI] ? "scan" : "flop"}]
            dict set cells $name [list $kind $edge $outputs $async $area]
        }
    }
    return $cells
}

set primary_tag [string map {VT ""} [lindex $vt_list 0]]
set sequential_lib [lindex [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_*.lib]] end]
if {$sequential_lib eq ""} { fail "no sequential Liberty for [lindex $vt_list 0] in $platform_dir/lib/NLDM" }
set sequential [read_sequential_cells $sequential_lib]

set scan_signatures {}
dict for {name entry} $sequential {
    lassign $entry kind edge outputs async
    if {$kind eq "scan"} { lappend scan_signatures [list $edge $outputs $async] }
}
if {![llength $scan_signatures]} { fail "no scan flop in $sequential_lib" }

# A flop with no twin is avoided when a flop with a twin does the same job. The
# asynchronous-reset flop stays: the reset synchronizers need it, and they are
# kept out of the scan chains.
set twin_dont_use {}
set unscannable {}
dict for {name entry} $sequential {
    lassign $entry kind edge outputs async
    if {$kind ne "flop" || [list $edge $outputs $async] in $scan_signatures} continue
    set replaceable 0
    dict for {other other_entry} $sequential {
        lassign $other_entry other_kind other_edge other_outputs other_async
        if {$other_kind eq "flop" && $other_edge eq $edge && $other_async == $async
                && [list $other_edge $other_outputs $other_async] in $scan_signatures} {
            set replaceable 1
        }
    }
    regsub {_ASAP7_75t_\w+$} $name {_ASAP7_75t_*} pattern
    if {$replaceable} { lappend twin_dont_use $pattern } else { lappend unscannable $pattern }
}

set dont_use $kit_dont_use
foreach pattern [concat $extra_dont_use $twin_dont_use] {
    if {$pattern ni $dont_use} { lappend dont_use $pattern }
}

# ------------------------------------------------------------------------------
# Layer geometry from the technology LEF
# ------------------------------------------------------------------------------

set tech_lef [lindex [glob -nocomplain $platform_dir/lef/asap7_tech_*.lef] 0]
if {$tech_lef eq ""} { fail "no technology LEF in $platform_dir/lef" }
set geometry {}
set layer ""
foreach line [split [read_file $tech_lef] \n] {
    if {[regexp {^LAYER\s+(M\d+)\s*$} $line -> name]} { set layer $name; continue }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
    if {$layer eq ""} continue
    if {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} { dict set geometry $layer direction $direction }
    if {[regexp {^\s*PITCH\s+([0-9.]+)\s*([0-9.]*)\s*;} $line -> pitch_x pitch_y]} {
        dict set geometry $layer pitch_x $pitch_x
        dict set geometry $layer pitch_y [expr {$pitch_y eq "" ? $pitch_x : $pitch_y}]
    }
    if {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width] && ![dict exists $geometry $layer width]} {
        dict set geometry $layer width $width
    }
    if {[regexp {^\s*SPACING\s+([0-9.]+)\s*;} $line -> spacing] && ![dict exists $geometry $layer spacing]} {
        dict set geometry $layer spacing $spacing
    }
}

# ------------------------------------------------------------------------------
# Per-layer R and C from the extraction rules
# ------------------------------------------------------------------------------

set rules_file $platform_dir/rcx_patterns.rules
set tables {}
set table_key ""
foreach line [split [read_file $rules_file] \n] {
    if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)( \d+)?( UNDER \d+)?\s*$} $line -> metal kind over under]} {
        set table_key [list $metal $kind [string trim $over] [string trim [string map {UNDER ""} $under]]]
        continue
    }
    if {[string match "END DIST*" $line]} { set table_key ""; continue }
    if {$table_key ne "" && [regexp {^[0-9.]+ [0-9.e+-]+ [0-9.e+-]+ [0-9.e+-]+\s*$} $line]} {
        dict lappend tables $table_key [string trim $line]
    }
}

# Coupling and fringe (pF/um) at a spacing, interpolated in the rules' table
proc table_at {rows spacing} {
    set previous ""
    foreach row $rows {
        lassign $row distance coupling fringe
        if {$distance >= $spacing} {
            if {$previous eq "" || $distance == $spacing} { return [list $coupling $fringe] }
            lassign $previous before_distance before_coupling before_fringe
            set weight [expr {($spacing - $before_distance) / ($distance - $before_distance)}]
            return [list [expr {$before_coupling + $weight * ($coupling - $before_coupling)}] \
                         [expr {$before_fringe + $weight * ($fringe - $before_fringe)}]]
        }
        set previous $row
    }
    return [lrange [lindex $rows end] 1 2]
}

# The kit's correlated values, the floor for every layer
set kit_rc {}
set kit_via_rc {}
set kit_wire_rc {}
foreach line [split [read_file $platform_dir/setRC.tcl] \n] {
    if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> name resistance capacitance]} {
        dict set kit_rc $name [list $resistance $capacitance]
    }
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> name resistance]} {
        dict set kit_via_rc $name $resistance
    }
    if {[regexp {set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        dict set kit_wire_rc $kind [list $resistance $capacitance]
    }
}
foreach kind {signal clock} {
    if {![dict exists $kit_wire_rc $kind]} { fail "no set_wire_rc -$kind in $platform_dir/setRC.tcl" }
}

# A wire with one neighbour at minimum spacing and the next track on the
# other side empty, between the layers below and above.
set layer_rc {}
foreach name [lsort -dictionary [dict keys $geometry]] {
    set metal [string range $name 1 end]
    set direction [dict get $geometry $name direction]
    set pitch [dict get $geometry $name [expr {$direction eq "HORIZONTAL" ? "pitch_y" : "pitch_x"}]]
    if {[dict exists $geometry $name spacing]} {
        set spacing [dict get $geometry $name spacing]
    } else {
        set spacing [expr {$pitch - [dict get $geometry $name width]}]
    }

    set resistance_key [list $metal RESOVER 0 ""]
    if {![dict exists $tables $resistance_key]} continue
    set resistance [lindex [dict get $tables $resistance_key] 0 3]

    set coupling_key [list $metal OVER [expr {$metal - 1}] [expr {$metal + 1}]]
    if {$metal == 1} { set coupling_key [list 1 UNDER 2 ""] }
    if {![dict exists $tables $coupling_key]} { fail "no coupling table $coupling_key in $rules_file" }
    set rows [dict get $tables $coupling_key]
    lassign [table_at $rows $spacing] near_coupling near_fringe
    lassign [table_at $rows [expr {$spacing + $pitch}]] far_coupling far_fringe
    set capacitance [expr {1000.0 * ($near_coupling + $far_coupling + ($near_fringe + $far_fringe) / 2.0)}]

    set rules_r $resistance
    set rules_c $capacitance
    if {[dict exists $kit_rc $name]} {
        lassign [dict get $kit_rc $name] kit_r kit_c
        set resistance [expr {max($resistance, $kit_r)}]
        set capacitance [expr {max($capacitance, $kit_c)}]
    } else {
        set kit_r "-"
        set kit_c "-"
    }
    dict set layer_rc $name [list $direction $resistance $capacitance $rules_r $rules_c $kit_r $kit_c]
}
foreach name [concat $signal_layers $clock_layers M8 M9] {
    if {![dict exists $layer_rc $name]} { fail "no R and C for $name in $rules_file" }
}

# Mean R and C over the horizontal and the vertical layers of a list
proc mean_rc {layer_rc layers r_scale c_scale} {
    set sums {HORIZONTAL {0 0 0} VERTICAL {0 0 0}}
    foreach name $layers {
        lassign [dict get $layer_rc $name] direction resistance capacitance
        lassign [dict get $sums $direction] r c n
        dict set sums $direction [list [expr {$r + $resistance}] [expr {$c + $capacitance}] [expr {$n + 1}]]
    }
    set result {}
    foreach direction {HORIZONTAL VERTICAL} {
        lassign [dict get $sums $direction] r c n
        if {$n == 0} { fail "no [string tolower $direction] layer among $layers" }
        lappend result [expr {$r_scale * $r / $n}] [expr {$c_scale * $c / $n}]
    }
    return $result
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

file mkdir $output_dir
set rc_file $output_dir/layer_rc.tcl

set channel [open $rc_file.tmp w]
puts $channel "# [string repeat = 78]"
puts $channel "# layer_rc.tcl : wire parasitics for placement and global route"
puts $channel "# [string repeat = 78]"
puts $channel "# Written by flow/setup.tcl from [file tail $rules_file] and [file tail $platform_dir]/setRC.tcl."
puts $channel "# Resistance in kohm/um, capacitance in fF/um, each the larger of the two, and"
puts $channel [format "# the resistance of wires and vias times %.2f. The placement estimate takes the" $route_r_scale]
puts $channel "# mean of the layers times its own factors."
puts $channel "#"
puts $channel [format "# %-6s %-10s %-10s %-10s %-10s %-10s" layer "rules R" "kit R" "rules C" "kit C" direction]
dict for {name entry} $layer_rc {
    lassign $entry direction resistance capacitance rules_r rules_c kit_r kit_c
    if {$kit_r ne "-"} {
        set kit_r [format %.5f $kit_r]
        set kit_c [format %.5f $kit_c]
    }
    puts $channel [format "# %-6s %-10.5f %-10s %-10.5f %-10s %s" $name $rules_r $kit_r $rules_c $kit_c $direction]
}
puts $channel ""
dict for {name entry} $layer_rc {
    lassign $entry direction resistance capacitance
    puts $channel [format "set_layer_rc -layer %-3s -resistance %.6e -capacitance %.6e" $name \
        [expr {$route_r_scale * $resistance}] $capacitance]
}
puts $channel ""
dict for {name resistance} $kit_via_rc {
    puts $channel [format "set_layer_rc -via %-3s -resistance %.4e" $name [expr {$route_r_scale * $resistance}]]
}
puts $channel ""
# The placement estimate of signal nets is the calibrated mean, never below
# the kit's set_wire_rc value. The clock estimate keeps the calibrated mean
# even where the kit's resistance is higher: with the kit's value the tree
# came out at 390.7 ps of insertion and 94.9 ps of skew against 350 ps and
# 80 ps (run R20), because the builder and the branch balance sized and padded
# the tree for wires twice as slow as the extraction found them.
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    lassign [mean_rc $layer_rc $layers {*}[dict get $placement_rc_scale $kind]] h_res h_cap v_res v_cap
    lassign [dict get $kit_wire_rc $kind] kit_r kit_c
    puts $channel [format "# %s: calibrated R %.6e / %.6e, C %.6e / %.6e (H / V); kit R %.6e, C %.6e" \
        $kind $h_res $v_res $h_cap $v_cap $kit_r $kit_c]
    if {$kind eq "signal"} {
        set h_res [expr {max($h_res, $kit_r)}]
        set h_cap [expr {max($h_cap, $kit_c)}]
        set v_res [expr {max($v_res, $kit_r)}]
        set v_cap [expr {max($v_cap, $kit_c)}]
    }
    puts $channel [format "set_wire_rc -%-6s -h_resistance %.6e -h_capacitance %.6e -v_resistance %.6e -v_capacitance %.6e" \
        $kind $h_res $h_cap $v_res $v_cap]
}
close $channel
file rename -force $rc_file.tmp $rc_file

set make_file $output_dir/platform.mk
set channel [open $make_file.tmp w]
puts $channel "# [string repeat = 78]"
puts $channel "# platform.mk : ASAP7 settings written by flow/setup.tcl"
puts $channel "# [string repeat = 78]"
puts $channel ""
puts $channel "# Kit: $kit_dont_use"
puts $channel "# Flops without a scan twin: $twin_dont_use"
puts $channel "# Kept, no scan twin and no replacement: $unscannable"
puts $channel "override export DONT_USE_CELLS = $dont_use"
puts $channel ""
puts $channel [format "export %-24s = %s" ASAP7_USE_VT $vt_list]
puts $channel [format "export %-24s = %s" SLVT_MAX_PCT $slvt_max_pct]
puts $channel [format "export %-24s = %s" SCAN_FLOP_PATTERN "SDF*"]
puts $channel [format "export %-24s = %s" UNSCANNABLE_FLOPS $unscannable]
puts $channel ""
puts $channel [format "export %-24s = %s" LAYER_PARASITICS_FILE $rc_file]
puts $channel [format "export %-24s = %s" MIN_CLK_ROUTING_LAYER [lindex $clock_layers 0]]
puts $channel [format "export %-24s = %s" SIGNAL_RC_LAYERS $signal_layers]
puts $channel [format "export %-24s = %s" CLOCK_RC_LAYERS $clock_layers]
puts $channel ""
dict for {stage margin} $setup_margin_ps {
    puts $channel [format "%-30s = %s" SETUP_MARGIN_[string toupper $stage] $margin]
}
dict for {stage margin} $hold_margin_ps {
    puts $channel [format "%-30s = %s" HOLD_MARGIN_[string toupper $stage] $margin]
}
close $channel
file rename -force $make_file.tmp $make_file

puts "setup: wrote $make_file and $rc_file"
puts "setup: don't use $dont_use"
