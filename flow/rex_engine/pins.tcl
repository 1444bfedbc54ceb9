# ==============================================================================
# pins.tcl : block pin regions by side
# ==============================================================================
#
# IO_CONSTRAINTS, sourced at the end of the floorplan step. Each interface gets
# an edge segment and keeps its bus order; the pins themselves are placed
# after global placement, within these segments.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_ly    [expr {double([$core yMin]) / $dbu}]
set core_uy    [expr {double([$core yMax]) / $dbu}]

# Ports of an interface in bus order, inputs first
proc ports_of {pattern} {
    set names {}
    foreach direction {INPUT OUTPUT} {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq $direction} {
                lappend group [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    if {![llength $names]} {
        utl::error FLW 910 "No port matches $pattern."
    }
    return $names
}

# Height (um) of the tallest macro against the north edge of the west third
set window_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_window_ram* [$inst getName]]} {
        set window_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    }
}

# ------------------------------------------------------------------------------
# West edge: job stream, below the window RAM
# ------------------------------------------------------------------------------

set job_top [expr {$core_uy - $window_height - 2.0}]
set job_bottom [expr {$core_ly + 0.1 * ($core_uy - $core_ly)}]
set_io_pin_constraint -region left:$job_bottom-$job_top -group -order \
    -pin_names [ports_of job_*]

# ------------------------------------------------------------------------------
# East edge: result stream, beside the band between the macro rows
# ------------------------------------------------------------------------------

set_io_pin_constraint -region right:[expr {0.3 * $die_height}]-[expr {0.7 * $die_height}] -group -order \
    -pin_names [ports_of res_*]

# ------------------------------------------------------------------------------
# South-west corner: clocks, resets, AHB-Lite, then scan
# ------------------------------------------------------------------------------

set corner_pins {core_clk core_rst_n hclk hresetn}
lappend corner_pins {*}[ports_of ahb_*]
set_io_pin_constraint -region bottom:1.0-[expr {0.22 * $die_width}] -group -order \
    -pin_names $corner_pins

set scan_pins {scan_en test_mode}
foreach chain {7 0 1 2 3 4 5 6} {
    lappend scan_pins scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -region bottom:[expr {0.22 * $die_width}]-[expr {0.32 * $die_width}] -group -order \
    -pin_names $scan_pins
