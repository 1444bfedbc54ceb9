# ==============================================================================
# floorplan.tcl : core outline from the synthesized area
# ==============================================================================
#
# PRE_FLOORPLAN_TCL. Sets DIE_AREA and CORE_AREA for the ORFS floorplan step.

source $::env(FLOW_DIR)/scan_twins.tcl

# The floorplan step repairs timing before any other step sets this.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------------------

# Flops are counted at the size of the scan flop that replaces them after
# this step, so the core holds its utilization once scan is in.
set cell_area  0.0
set macro_area 0.0
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
        dict set macro_masters [$master getName] $master
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area  [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

set site ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
        break
    }
}
if {$site eq ""} {
    utl::error FLW 900 "Site $::env(PLACE_SITE) not found."
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]

set rows [expr {int(round($core_height / $row_height))}]

# ------------------------------------------------------------------------------
# Edges on the macros' pin tracks
# ------------------------------------------------------------------------------

# Macros sit flush with the north edge upright (R0, MY) and with the south
# edge flipped (MX, R180). Both edges are chosen so that the macros' M4 pins
# then fall on M4 tracks.
global track_pitch track_offset
set pin_layer [$tech findLayer M4]
set track_pitch [expr {double([$pin_layer getPitchY]) / $dbu}]
set channel [open $::env(MAKE_TRACKS)]
set tracks [read $channel]
close $channel
if {![regexp {make_tracks M4 [^\n]*-y_offset ([0-9.]+)} $tracks -> track_offset]} {
    utl::error FLW 902 "No M4 tracks in $::env(MAKE_TRACKS)."
}

# Offsets (um) of the pin centres above a macro's origin, upright and flipped
set pin_offsets {}
dict for {name master} $macro_masters {
    set height [expr {double([$master getHeight]) / $dbu}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                lappend pin_offsets [list $centre [expr {$height - $centre}]]
            }
        }
    }
}

proc on_track {y} {
    global track_pitch track_offset
    set steps [expr {($y - $track_offset) / $track_pitch}]
    expr {abs($steps - round($steps)) < 1e-6}
}

set margin $::env(FLOORPLAN_MARGIN)
set first_row [expr {int(ceil($margin / $row_height - 1e-9))}]
set core_ly ""
for {set row $first_row} {$row < $first_row + 64 && $core_ly eq ""} {incr row} {
    set candidate [expr {$row * $row_height}]
    set fits 1
    foreach offsets $pin_offsets {
        if {![on_track [expr {$candidate + [lindex $offsets 1]}]]} { set fits 0 }
    }
    if {$fits} { set core_ly $candidate }
}

# The aligned height nearest the ideal one; the width then restores the area.
set core_uy ""
for {set step 0} {$step < 64 && $core_uy eq ""} {incr step} {
    foreach count [list [expr {$rows - $step}] [expr {$rows + $step}]] {
        set candidate [expr {$core_ly + $count * $row_height}]
        set fits 1
        dict for {name master} $macro_masters {
            set height [expr {double([$master getHeight]) / $dbu}]
            foreach offsets $pin_offsets {
                if {![on_track [expr {$candidate - $height + [lindex $offsets 0]}]]} { set fits 0 }
            }
        }
        if {$fits && $core_uy eq ""} {
            set core_uy $candidate
            set rows $count
        }
    }
}
if {$core_ly eq "" || $core_uy eq ""} {
    utl::error FLW 901 "No core edge puts the macros' M4 pins on tracks."
}
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $core_height / $site_width))}]

set core_lx [expr {int(ceil($margin / $site_width - 1e-9)) * $site_width}]
set core_ux [expr {$core_lx + $sites * $site_width}]
set die_ux  [expr {$core_ux + $core_lx}]
set die_uy  [expr {$core_uy + $core_ly}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_ux $die_uy]

utl::info FLW 903 [format "Cells %.1f um2 (flops at scan size), macros %.1f um2." $cell_area $macro_area]
utl::info FLW 904 [format "Core %.3f x %.3f um, %d rows, %.1f%% used, aspect %.3f." \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $rows \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}] \
    [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]]
