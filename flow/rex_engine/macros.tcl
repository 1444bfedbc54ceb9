# ==============================================================================
# macros.tcl : SRAM placement in rows, band and west third
# ==============================================================================
#
# MACRO_PLACEMENT_TCL. The SRAMs are found through the wrappers that hold
# them, placed flush with the core edges so that no short row is left beside
# them, and fixed, so the automatic macro placer has nothing left to move.

# ORFS may source this inside a procedure, so what the procedures below share
# is global.
global block dbu srams core_lx core_ly core_uy site_width row_height track_pitch track_origin

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

set channel $::env(MACRO_CHANNEL)

# ------------------------------------------------------------------------------
# SRAMs by wrapper
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(.+)[./]u_macro$} [$inst getName] -> wrapper]} {
        utl::error FLW 930 "Macro [$inst getName] is not held by a wrapper as u_macro."
    }
    dict set srams $wrapper $inst
}
set planned {u_window_ram u_class_ram u_bank0 u_bank1 u_bank2 u_bank3 u_tagop_ram
             u_bank4 u_bank5 u_bank6 u_bank7 u_prog_ram u_stack_ram}
foreach wrapper $planned {
    if {![dict exists $srams $wrapper]} {
        utl::error FLW 931 "No SRAM under $wrapper."
    }
}
if {[dict size $srams] != [llength $planned]} {
    utl::error FLW 932 "Unplanned SRAMs: [lsearch -all -inline -not -exact [dict keys $srams] $planned]"
}

proc sram_width {wrapper} {
    global srams dbu
    expr {double([[[dict get $srams $wrapper] getMaster] getWidth]) / $dbu}
}
proc sram_height {wrapper} {
    global srams dbu
    expr {double([[[dict get $srams $wrapper] getMaster] getHeight]) / $dbu}
}

# ------------------------------------------------------------------------------
# Pin tracks
# ------------------------------------------------------------------------------

set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set track_pitch  [expr {double([lindex [$m4_grid getGridPatternY 0] 2]) / $dbu}]
set track_origin [expr {double([lindex [$m4_grid getGridPatternY 0] 0]) / $dbu}]

# Height of the SRAM's first M4 signal pin above its placed origin
proc pin_offset {wrapper orient} {
    global srams dbu
    set master [[dict get $srams $wrapper] getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
            if {[[$box getTechLayer] getName] eq "M4"} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {$orient in {MX R180}} {
                    return [expr {double([$master getHeight]) / $dbu - $centre}]
                }
                return $centre
            }
        }
    }
    utl::error FLW 933 "$wrapper has no signal pin on M4."
}

# The lowest y at or above y that is on the row grid and puts the SRAM's M4
# pins on M4 tracks in the given orientation
proc on_track_y {wrapper orient y} {
    global track_pitch track_origin row_height core_ly
    set offset [pin_offset $wrapper $orient]
    set row [expr {int(ceil(($y - $core_ly) / $row_height - 1e-9))}]
    for {set step 0} {$step < 64} {incr step} {
        set candidate [expr {$core_ly + ($row + $step) * $row_height}]
        set tracks [expr {($candidate + $offset - $track_origin) / $track_pitch}]
        if {abs($tracks - round($tracks)) < 1e-6} {
            return $candidate
        }
    }
    utl::error FLW 934 "No row near $y puts the pins of $wrapper on tracks."
}

proc check_on_track {wrapper orient y} {
    global track_pitch track_origin
    set tracks [expr {($y + [pin_offset $wrapper $orient] - $track_origin) / $track_pitch}]
    if {abs($tracks - round($tracks)) > 1e-6} {
        utl::error FLW 935 "$wrapper at y $y leaves its pins off the M4 tracks."
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc place_sram {wrapper x y orient} {
    global srams
    set inst [dict get $srams $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

proc snap_to_site {x} {
    global site_width core_lx
    expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}
}

# A row of SRAMs from x; each entry is {wrapper orientation gap}, the gap
# (um) being left west of it. Returns the row's east end and its channels.
proc place_row {entries x edge} {
    global core_ly core_uy
    set channels {}
    foreach entry $entries {
        lassign $entry wrapper orient gap
        if {$gap > 0} {
            lappend channels [list $x [expr {$x + $gap}]]
        }
        set x [expr {$x + $gap}]
        set height [sram_height $wrapper]
        set y [expr {$edge eq "north" ? $core_uy - $height : $core_ly}]
        check_on_track $wrapper $orient $y
        place_sram $wrapper $x $y $orient
        set x [expr {$x + [sram_width $wrapper]}]
    }
    list $x $channels
}

set east_two_thirds [snap_to_site [expr {$core_lx + ($core_ux - $core_lx) / 3.0}]]

# West third: window RAM in the north-west corner, pins facing east
set window_y [expr {$core_uy - [sram_height u_window_ram]}]
check_on_track u_window_ram MY $window_y
place_sram u_window_ram $core_lx $window_y MY

# North row: mirrored pairs facing a shared pin channel, read pins down
lassign [place_row [list \
    [list u_bank0     MY 0] \
    [list u_bank1     R0 $channel] \
    [list u_bank2     MY 0] \
    [list u_bank3     R0 $channel] \
    [list u_tagop_ram MY 0]] $east_two_thirds north] north_end north_channels

# South row: the same pairs flipped, read pins up
lassign [place_row [list \
    [list u_bank4     R180 0] \
    [list u_bank5     MX   $channel] \
    [list u_bank6     R180 0] \
    [list u_bank7     MX   $channel] \
    [list u_prog_ram  R180 0] \
    [list u_stack_ram MX   $channel]] $east_two_thirds south] south_end south_channels

# Band: class RAM at its west end, pins facing east into the band
set band_bottom [expr {$core_ly + [sram_height u_bank4]}]
set band_top    [expr {$core_uy - [sram_height u_bank0]}]
set class_y [on_track_y u_class_ram MY [expr {($band_bottom + $band_top - [sram_height u_class_ram]) / 2.0}]]
place_sram u_class_ram $east_two_thirds $class_y MY

# ------------------------------------------------------------------------------
# Room left
# ------------------------------------------------------------------------------

# Rows shorter than this beside a macro get no tap cells.
set shortest_row 14.0
set east_strip [expr {$core_ux - max($north_end, $south_end)}]
set west_gap   [expr {$east_two_thirds - $core_lx - [sram_width u_window_ram]}]
foreach {name gap} [list "east strip" $east_strip "gap east of the window RAM" $west_gap] {
    if {$gap < $shortest_row} {
        utl::error FLW 936 [format "The %s is %.1f um, under %.1f um." $name $gap $shortest_row]
    }
}
utl::info FLW 937 [format "Band gaps above and below the class RAM: %.1f and %.1f um." \
    [expr {$band_top - $class_y - [sram_height u_class_ram]}] [expr {$class_y - $band_bottom}]]

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# Logic is kept out of the pin channels during global placement; buffers that
# repair adds later may still land there.
foreach {edge channels} [list north $north_channels south $south_channels] {
    set height [sram_height [expr {$edge eq "north" ? "u_bank0" : "u_bank4"}]]
    set y_low  [expr {$edge eq "north" ? $core_uy - $height : $core_ly}]
    set y_high [expr {$y_low + $height}]
    foreach span $channels {
        lassign $span x_low x_high
        create_blockage -region [list $x_low $y_low $x_high $y_high] -soft
    }
}

utl::info FLW 939 [format "SRAM rows end at %.1f (north) and %.1f (south); east strip %.1f um." \
    $north_end $south_end $east_strip]
