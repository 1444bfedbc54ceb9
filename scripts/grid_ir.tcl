# ==============================================================================
# grid_ir.tcl : static IR drop of the power grid at floorplan
# ==============================================================================
#
# openroad -exit scripts/grid_ir.tcl, with FLOORPLAN_DB, PLATFORM_DIR and
# LOGIC_POWER_MW in the environment. The macros draw the specification's
# powers and the logic power is spread evenly over the tap cells, since no
# standard cell is placed yet. Fails above LIMIT_PCT (2) on either rail.

proc fail {message} {
    puts "FAIL grid_ir: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

if {[catch {

set platform_dir [setting PLATFORM_DIR]
set logic_mw     [setting LOGIC_POWER_MW]
set limit_pct    [setting LIMIT_PCT 2.0]
set supply_v     [setting SUPPLY_V 0.7]
set macro_mw     {fakeram_256x128 2.5 fakeram_256x64 1.5 fakeram7_256x32 1.5}

read_db [setting FLOORPLAN_DB]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Layer and via resistance
# ------------------------------------------------------------------------------

# The technology LEF carries no resistance. Wires take the extraction rules'
# resistance at minimum width, as ohms a square, and cuts the kit's via values.
set layer ""
set rules [open $platform_dir/rcx_patterns.rules]
while {[gets $rules line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER} $line -> metal]} {
        set layer [expr {[$tech findLayer M$metal] eq "NULL" ? "" : "M$metal"}]
        continue
    }
    if {$layer ne "" && [regexp {^([0-9.]+) [0-9.e+-]+ [0-9.e+-]+ ([0-9.e+-]+)\s*$} $line -> distance resistance]} {
        set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
        [$tech findLayer $layer] setResistance [expr {1000.0 * $resistance * $width}]
        set layer ""
    }
}
close $rules
set rc [open $platform_dir/setRC.tcl]
while {[gets $rc line] >= 0} {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
        [$tech findLayer $via] setResistance [expr {1000.0 * $resistance}]
    }
}
close $rc
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[[$tech findLayer $name] getResistance] <= 0} { fail "no resistance for $name" }
}

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

foreach master [dict keys $macro_mw] {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_*.lib*]] 0]

# Cells placed ahead of placement (the SRAM wrappers' tie cells) stand at the
# core edge on rail stubs, so they are taken out of the analysis.
set taps {}
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set watts [expr {[dict get $macro_mw $master] * 1e-3}]
        psm::set_inst_power $inst [sta::cmd_scene] $watts
        set macro_total [expr {$macro_total + $watts}]
    } elseif {[string match TAPCELL* $master]} {
        lappend taps $inst
    } else {
        $inst setPlacementStatus NONE
    }
}
if {![llength $taps] || $macro_total == 0} { fail "no tap cell or no macro in the floorplan" }
set tap_watts [expr {$logic_mw * 1e-3 / [llength $taps]}]
foreach inst $taps { psm::set_inst_power $inst [sta::cmd_scene] $tap_watts }
puts [format "macros %.1f mW, logic %.1f mW over %d tap cells" [expr {$macro_total * 1e3}] $logic_mw [llength $taps]]

# ------------------------------------------------------------------------------
# Drop on each rail
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0
set worst 0.0
foreach net {VDD VSS} {
    set channel [file tempfile voltage_file grid_ir.csv]
    close $channel
    analyze_power_grid -net $net -voltage_file $voltage_file
    set channel [open $voltage_file]
    set header [gets $channel]
    set column [lsearch [split $header ,] *oltage*]
    if {$column < 0} { fail "no voltage column in '$header'" }
    set nodes 0
    set drop 0.0
    while {[gets $channel line] >= 0} {
        set voltage [lindex [split $line ,] $column]
        if {![string is double -strict $voltage]} { fail "unparsed line '$line'" }
        set node_drop [expr {$net eq "VDD" ? $supply_v - $voltage : $voltage}]
        set drop [expr {max($drop, $node_drop)}]
        incr nodes
    }
    close $channel
    file delete $voltage_file
    if {$nodes == 0} { fail "no node voltage for $net" }
    set pct [expr {100.0 * $drop / $supply_v}]
    puts [format "FIGURE grid_ir_%s_pct %.2f" [string tolower $net] $pct]
    set worst [expr {max($worst, $pct)}]
}
if {$worst > $limit_pct} { fail [format "worst drop %.2f %% above %.1f %%" $worst $limit_pct] }
puts [format "PASS grid_ir: worst drop %.2f %%, within %.1f %%" $worst $limit_pct]

} message]} {
    fail $message
}
exit 0
