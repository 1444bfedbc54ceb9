# ==============================================================================
# handoff_check.tcl : one hand-off view set read back
# ==============================================================================

proc fail {message} {
    puts "FAIL handoff_check $::env(HANDOFF_CHECK): $message"
    exit 1
}

proc view_file {pattern} {
    set found [glob -nocomplain [file join $::env(HANDOFF_DIR) $pattern]]
    if {[llength $found] != 1} {
        fail "expected one view $pattern in $::env(HANDOFF_DIR), found [llength $found]"
    }
    return [lindex $found 0]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc read_kit_lefs {platform} {
    read_lef [lindex [glob $platform/lef/asap7_tech_1x_*.lef] 0]
    foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
        if {![string match *SRAM* $lef]} { read_lef $lef }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
        read_lef $platform/lef/$macro.lef
    }
}

proc box_text {box} {
    return "[[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

if {[catch {
set check    $::env(HANDOFF_CHECK)
set platform $::env(PLATFORM_DIR)
if {$check ni {abstract corner supplies}} {
    fail "unknown check"
}
source [file join [file dirname [info script]] slow_views.tcl]
source $platform/liberty_suppressions.tcl

# ------------------------------------------------------------------------------
# Abstract against the database
# ------------------------------------------------------------------------------

if {$check eq "abstract"} {
    read_db $::env(ODB)
    read_lef [view_file rex_engine.lef]
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set master [[ord::get_db] findMaster rex_engine]
    if {$master eq "NULL"} {
        fail "the LEF holds no macro rex_engine"
    }

    set outline [list [microns [$master getWidth]] [microns [$master getHeight]]]
    if {$outline ne [list [microns [$die dx]] [microns [$die dy]]]} {
        fail "LEF size $outline differs from the die, [microns [$die dx]] x [microns [$die dy]]"
    }

    set ports 0
    foreach bterm [$block getBTerms] {
        set name  [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            fail "port $name is missing from the LEF"
        }
        if {[$mterm getIoType] ne [$bterm getIoType]} {
            fail "pin $name is [$mterm getIoType] in the LEF and [$bterm getIoType] in the database"
        }
        set layout_boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layout_boxes [box_text $box] }
        }
        set lef_boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend lef_boxes [box_text $box] }
        }
        if {[lsort $layout_boxes] ne [lsort $lef_boxes]} {
            fail "pin $name has [lsort $lef_boxes] in the LEF and [lsort $layout_boxes] in the database"
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach box $lef_boxes {
                if {[lindex $box 0] ne "M9"} {
                    fail "supply pin $name has a shape on [lindex $box 0]"
                }
            }
        }
        incr ports
    }
    if {[llength [$master getMTerms]] != $ports} {
        fail "the LEF has [llength [$master getMTerms]] pins and the database $ports ports"
    }

    set covered {}
    foreach box [$master getObstructions] {
        if {[lrange [box_text $box] 1 end] eq [list 0.000 0.000 {*}$outline]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        if {$layer ni $covered} {
            fail "the outline is not obstructed on $layer"
        }
    }
    if {"M9" in $covered} {
        fail "M9 is obstructed over the block"
    }
    puts "PASS handoff_check abstract: $ports pins match the database, outline [join $outline { x }] um, M1 to M8 obstructed"
}

# ------------------------------------------------------------------------------
# Liberty, netlist, parasitics and constraints of one corner and mode
# ------------------------------------------------------------------------------

if {$check eq "corner"} {
    set corner  $::env(HANDOFF_CORNER)
    set mode    $::env(HANDOFF_MODE)
    set liberty [view_file rex_engine_[string tolower $corner]_*.lib]
    read_kit_lefs $platform
    read_lef [view_file rex_engine.lef]
    read_corner_views $platform $corner
    read_liberty $liberty
    read_verilog [view_file rex_engine.v]
    link_design rex_engine
    read_spef [view_file rex_engine_[string tolower $corner].spef]
    read_sdc [view_file rex_engine_$mode.sdc]

    # Drivers without a load (the tree's dummy loads, unused macro outputs
    # and inputs) have no wire to extract.
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found 0 partially unannotated} $annotation]} {
        fail "the SPEF covers some nets in part: [lindex [split [string trim $annotation] \n] end]"
    }
    set unannotated 0
    foreach name [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)\nFound} $annotation] 1] \n] {
        set name [string trim $name]
        if {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } elseif {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } else {
            fail "the netlist has no driver $name"
        }
        if {$net in {"" NULL}} continue
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set port  [get_ports -quiet [get_full_name $net]]
        if {$port ne "" && [get_property $port direction] eq "output"} { incr loads }
        if {$loads} { incr unannotated }
    }
    if {$unannotated} {
        fail "$unannotated drivers with loads have no parasitics in the SPEF"
    }
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    if {abs($setup) > 1e6 || abs($hold) > 1e6} {
        fail "the netlist has no timed path"
    }

    set cell [get_lib_cells -quiet */rex_engine]
    if {[llength $cell] != 1} {
        fail "[file tail $liberty] holds no cell rex_engine"
    }
    if {[get_name [$cell liberty_library]] ne [file rootname [file tail $liberty]]} {
        fail "[file tail $liberty] names its library [get_name [$cell liberty_library]]"
    }
    set related {}
    foreach arc [$cell timing_arc_sets] {
        if {[$arc from] ne "NULL"} {
            dict lappend related [get_name [$arc to]] [get_name [$arc from]]
        }
    }

    # A port with a timed path in the netlist needs an arc or a check in the
    # model; a port held by case analysis, left open or tied off has none.
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set timed 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set pin  [get_lib_pins -quiet [get_name $cell]/$name]
        if {$pin eq ""} {
            fail "port $name is missing from [file tail $liberty]"
        }
        if {[get_property $pin direction] ne [get_property $port direction]} {
            fail "pin $name is [get_property $pin direction] in the model and [get_property $port direction] in the netlist"
        }
        if {$name in $clocks} {
            if {![get_property $pin is_clock]} {
                fail "clock port $name is no clock in [file tail $liberty]"
            }
            continue
        }
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        if {![llength [find_timing_paths $side $port -path_delay min_max]]} continue
        set references [expr {[dict exists $related $name] ? [dict get $related $name] : {}}]
        if {![llength [lsearch -all -inline -regexp $references "^([join $clocks |])$"]]} {
            fail "port $name has timed paths in the netlist and no arc against a clock in [file tail $liberty]"
        }
        incr timed
    }
    puts "PASS handoff_check corner $corner $mode: [file tail $liberty] with [llength [get_ports *]] ports, $timed of them timed, netlist linked, every net annotated, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}

# ------------------------------------------------------------------------------
# Netlist with supply pins
# ------------------------------------------------------------------------------

if {$check eq "supplies"} {
    read_kit_lefs $platform
    read_corner_views $platform SS
    read_verilog [view_file rex_engine_pg.v]
    link_design rex_engine
    set block [ord::get_db_block]
    foreach supply {VDD VSS} {
        if {[$block findBTerm $supply] eq "NULL"} {
            fail "the netlist with supply pins has no port $supply"
        }
    }
    # The kit's SRAM views have no supply pins, so the link drops the macros'
    # supply connections and they are looked up in the netlist's text.
    set channel [open [view_file rex_engine_pg.v]]
    set netlist [read $channel]
    close $channel
    set open 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set name [string map {[ \\[ ] \\] . \\.} [$inst getName]]
            if {![regexp "\\\\$name +\\((\[^;\]*)\\);" $netlist -> connections]} {
                fail "macro [$inst getName] is missing from the netlist with supply pins"
            }
            foreach supply {VDD VSS} {
                if {![regexp "\\.$supply\\($supply\\)" $connections]} { incr open }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pins of cells are left open"
    }
    puts "PASS handoff_check supplies: [llength [$block getInsts]] cells linked, every supply pin connected"
}
} message]} {
    fail $message
}
exit 0
