# ==============================================================================
# handoff.tcl : hand-off views of the ECO's final layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set step       $::env(HANDOFF_STEP)
set output_dir $::env(HANDOFF_DIR)
set work_dir   $::env(OBJECTS_DIR)
file mkdir $output_dir $work_dir

set process_tags {slow ss fast ff typical tt}
set kit_corners  {slow WC fast BC typical TC}

# ------------------------------------------------------------------------------
# Abstract, netlists and parasitics
# ------------------------------------------------------------------------------

if {$step eq "layout"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    # write_abstract_lef bloats each layer only to the box of its shapes, which
    # leaves the top 0.5 um of the outline open, and it also covers M9, where
    # the chip may route between the supply pins. Its obstructions are
    # replaced by the whole outline on M1 to M8, since M8 carries the block's
    # own mesh.
    write_abstract_lef -bloat_occupied_layers $work_dir/rex_engine_abstract.lef
    set channel [open $work_dir/rex_engine_abstract.lef]
    set abstract [read $channel]
    close $channel
    set outline [format "0 0 %.3f %.3f" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set obstructions "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
    }
    append obstructions "  END\nEND rex_engine"
    if {![regsub {  OBS\n.*?\n  END\nEND rex_engine} $abstract $obstructions abstract]} {
        utl::error FLW 988 "No obstructions in the abstract written by write_abstract_lef."
    }
    set channel [open $output_dir/rex_engine.lef w]
    puts -nonewline $channel $abstract
    close $channel

    set physical_only [find_physical_only_masters]
    write_verilog -remove_cells $physical_only $output_dir/rex_engine.v
    write_verilog -include_pwr_gnd -remove_cells $physical_only $output_dir/rex_engine_pg.v

    # The kit's extraction rules hold a single corner, so every corner's SPEF
    # is this one extraction under the corner's name.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner $::env(HANDOFF_CORNERS) {
        write_spef $output_dir/rex_engine_[dict get $process_tags $corner].spef
    }

    # Pin map
    set report [open $::env(REPORTS_DIR)/8_handoff_pins.rpt w]
    puts $report [format "%-20s %-6s %-5s %10s %10s" pin side layer x_um y_um]
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set side [lindex [lsort -real -index 1 [list \
                    [list west  [expr {$x - [$die xMin]}]] [list east  [expr {[$die xMax] - $x}]] \
                    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
                puts $report [format "%-20s %-6s %-5s %10.3f %10.3f" [$bterm getName] $side \
                    [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
            }
        }
    }
    close $report
    utl::info FLW 979 "Abstract, netlists and parasitics in $output_dir."
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# Both corners are loaded so that each port budget is counted from a register
# near the mean clock arrival at every corner, on the extracted parasitics.
if {$step eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/6_final.odb
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $output_dir/rex_engine_[dict get $process_tags $corner].spef
    }

    set ::clock_tree_built 1
    set ::REX_MODE $mode
    read_sdc $::env(REX_SDC_FILE)
    write_sdc -no_timestamp $output_dir/rex_engine_$mode.sdc

    foreach corner $::env(CORNERS) {
        foreach clock {core_clk hclk} {
            utl::info FLW 978 [format "%-5s %-5s %-8s mean clock arrival %6.1f ps" $mode $corner $clock \
                [mean_clock_arrival $clock $corner]]
        }
    }
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view took the slow
# clock-to-output delays, which would hide hold misses at the top.
if {$step eq "liberty"} {
    set corner $::env(HANDOFF_CORNER)
    set tag    [dict get $process_tags $corner]
    set ::env(CORNERS) $corner
    set kit_corner [dict get $kit_corners $corner]
    set ::env([string toupper $corner]_LIB_FILES) "$::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_spef $output_dir/rex_engine_$tag.spef

    # The model would count the SDC's driving cell on each clock port into
    # every arc, and the chip drives these pins from its own tree, so the
    # clock ports' driving cells are left out.
    set channel [open $output_dir/rex_engine_func.sdc]
    set constraints [read $channel]
    close $channel
    set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} $constraints]
    set clock_ports [lmap {line port} $clock_ports {set port}]
    set kept {}
    foreach line [split $constraints \n] {
        if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} continue
        lappend kept $line
    }
    set channel [open $work_dir/rex_engine_func_model_$tag.sdc w]
    puts $channel [join $kept \n]
    close $channel
    read_sdc $work_dir/rex_engine_func_model_$tag.sdc

    # Conditions from the kit's sequential view of the corner
    set kit_view [lsearch -inline -glob $::env(${kit_corner}_NLDM_LIB_FILES) *_SEQ_*.lib]
    set channel [open $kit_view]
    set header [read $channel 4000]
    close $channel
    regexp {nom_voltage : ([0-9.]+);} $header -> voltage
    regexp {nom_temperature : ([-0-9.]+);} $header -> temperature
    set voltage     [expr {double($voltage)}]
    set temperature [expr {int($temperature)}]
    set conditions  [format "%s_%sv_%sc" $tag [string map {. p} [format %.2f $voltage]] $temperature]
    set library     rex_engine_$conditions

    write_timing_model -library_name $library -cell_name rex_engine $work_dir/$library.lib
    set channel [open $work_dir/$library.lib]
    set model [read $channel]
    close $channel

    # Operating conditions, and the supply ports as supply pins
    set condition_name [string toupper [format "PVT_%sV_%sC" [string map {. P} [format %.2f $voltage]] $temperature]]
    set header_lines [format {  comment : "rex_engine, %s corner, %.2f V, %d C, func mode, extracted parasitics, no driving cell on the clock ports";
  voltage_map (VDD, %.2f);
  voltage_map (VSS, 0.00);
  operating_conditions (%s) {
    process : 1.0;
    voltage : %.2f;
    temperature : %d;
    tree_type : balanced_tree;
  }
  default_operating_conditions : %s;} [string toupper $tag] $voltage $temperature $voltage \
        $condition_name $voltage $temperature $condition_name]
    regsub {  comment\s*: "";} $model $header_lines model
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        regsub "    pin\\(\"$supply\"\\) \{\n\[^\}\]*\}" $model \
            "    pg_pin($supply) {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" model
    }
    set channel [open $output_dir/$library.lib w]
    puts -nonewline $channel $model
    close $channel

    # Port figures of the model, by interface, at the SDC's 5 fF load
    set loads [split [string map {" " "" \" ""} [lindex [regexp -inline {index_1\(([^)]*)\)} $model] 1]] ,]
    set figures {}
    set related ""
    set table   ""
    foreach line [split $model \n] {
        regexp {^    pin\("([^"]+)"\)} $line -> pin
        if {[regexp {^      timing\(\)} $line]} { set related "" }
        regexp {related_pin : "([^"]+)";} $line -> related
        regexp {timing_type : (\w+);} $line -> type
        regexp {^ +(\w+)\((scalar|template_\d+)\)} $line -> table
        if {![regexp {values\("([^"]+)"\)} $line -> values] || $related eq "" || [string match *transition $table]} continue
        set values [split $values ,]
        set value [lindex $values 0]
        for {set index 1} {$index < [llength $values]} {incr index} {
            set low [lindex $loads [expr {$index - 1}]]
            set high [lindex $loads $index]
            if {5.0 >= $low && 5.0 <= $high} {
                set value [expr {[lindex $values [expr {$index - 1}]] + ([lindex $values $index] -
                    [lindex $values [expr {$index - 1}]]) * (5.0 - $low) / ($high - $low)}]
            }
        }
        set group [format "%-10s %-8s" "[lindex [split $pin _] 0]_[expr {$type eq "rising_edge" ? "out" : "in"}]" $related]
        dict lappend figures $group $type $value

        # The two outputs that the core reset gates get rows of their own.
        if {$pin in {job_ready res_valid}} {
            dict lappend figures [format "%-10s %-8s" $pin $related] $type $value
        }
    }
    set report [open $::env(REPORTS_DIR)/8_handoff_ports_$tag.rpt w]
    puts $report "rex_engine model figures by interface, $conditions, worst pin, clock to output at 5 fF, ps"
    puts $report [format "%-10s %-8s %8s %8s %8s %8s" ports clock setup hold shortest longest]
    foreach group [lsort [dict keys $figures]] {
        set columns {}
        foreach {type side} {setup_rising max hold_rising max rising_edge min rising_edge max} {
            set found {}
            foreach {kind value} [dict get $figures $group] {
                if {$kind eq $type} { lappend found $value }
            }
            lappend columns [expr {[llength $found] ? [format %.1f [tcl::mathfunc::$side {*}$found]] : "-"}]
        }
        puts $report [format "%s %8s %8s %8s %8s" $group {*}$columns]
    }
    close $report

    # Clock arrival at every sink, macros included, from the clock pin
    sta::find_timing
    set report [open $::env(REPORTS_DIR)/8_handoff_clocks_$tag.rpt w]
    puts $report "rex_engine clock arrival at every sink, $conditions, extracted parasitics, derated, ps"
    puts $report [format "%-9s %6s %9s %9s %9s %9s" clock sinks earliest latest mean skew]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set vertex [lindex [$pin vertices] 0]
            foreach side {min max} {
                set path  [sta::vertex_worst_arrival_path_rf $vertex rise $side]
                set start [$path start_path]
                lappend [expr {$side eq "min" ? "early" : "late"}] \
                    [expr {([$path arrival] - [$start arrival]) * 1e12}]
            }
        }
        set middle [lmap a $early b $late {expr {($a + $b) / 2}}]
        set mean   [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
        set latest [tcl::mathfunc::max {*}$late]
        puts $report [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $late] \
            [tcl::mathfunc::min {*}$early] $latest $mean [expr {$latest - [tcl::mathfunc::min {*}$late]}]]
    }
    close $report
    utl::info FLW 977 "Timing model $library in $output_dir."
}
