# ==============================================================================
# cts_route_slack.tcl : setup slack drop from clock tree to routed layout
# ==============================================================================
#
# openroad -exit -no_init scripts/cts_route_slack.tcl, with CTS_ODB, ROUTE_ODB
# and SDC in the environment, and the CTS margin as MARGIN_PS or in the flow
# settings (FLOW_CONFIG). SPEF, LIBERTY, RC_TCL and PLATFORM_DIR are optional.
# NEW_CELLS names a file of cells that an ECO added after the tree: an
# endpoint whose routed worst path runs through one of them carries logic
# that the CTS database never timed, and is listed apart instead of judged.

proc fail {message} {
  puts "FAIL cts_route_slack: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {ui_time} {
  return [expr {$ui_time * [sta::time_ui_sta 1] * 1e12}]
}

# Reads the database with the SS views of the VTs in use (or LIBERTY), the SDC
# on the built tree and the flow's wire RC.
proc load_design {odb_file sdc_file platform_dir rc_file} {
  source $platform_dir/liberty_suppressions.tcl
  read_db $odb_file
  set block [ord::get_db_block]

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }

  # The SDC takes the units of the first Liberty file, so standard cells are
  # read first.
  set liberty [setting LIBERTY]
  if {$liberty eq ""} {
    set vt_tags {}
    set macro_views {}
    dict for {name master} $masters {
      if {[$master isBlock]} {
        lappend macro_views $platform_dir/lib/NLDM/$name.lib
      } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
        lappend vt_tags $tag
      }
    }
    foreach tag [lsort -unique $vt_tags] {
      foreach lib [lsort [glob -nocomplain \
          $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_SS_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
          lappend liberty $lib
        }
      }
    }
    lappend liberty {*}$macro_views
  }
  foreach lib $liberty {
    if {![file readable $lib]} {
      fail "missing Liberty file $lib"
    }
    read_liberty $lib
  }
  if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-15} {
    fail "time unit is not 1 ps, so the first Liberty file is not a standard-cell view"
  }

  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        if {[llength [get_lib_cells -quiet */$name]] == 0} {
          fail "no Liberty view for $name"
        }
        break
      }
    }
  }

  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $rc_file
  set_propagated_clock [all_clocks]
}

# Worst setup path to an endpoint, split into launch and capture clock
# arrival, wire and cell delay of the data path (ps), and its instances
proc path_profile {pin_name} {
  set endpoint [get_pins -quiet $pin_name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $pin_name]
  }
  if {$endpoint eq ""} {
    fail "endpoint $pin_name not found"
  }
  sta::redirect_string_begin
  set status [catch {report_checks -to $endpoint -path_delay max -format json} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "no path report to $pin_name: $message"
  }
  set checks [dict get [json::json2dict $text] checks]
  if {[llength $checks] != 1} {
    fail "no single setup path to $pin_name"
  }
  set check [lindex $checks 0]
  # A port's path has no clock path of its own on that side.
  set clock_arrival {}
  foreach side {source_clock_path target_clock_path} {
    set arrival 0.0
    if {[dict exists $check $side] && [llength [dict get $check $side]]} {
      set arrival [dict get [lindex [dict get $check $side] end] arrival]
    }
    lappend clock_arrival $arrival
  }
  lassign $clock_arrival launch capture
  set wire 0.0
  set cell 0.0
  set instances {}
  set previous {}
  foreach point [dict get $check source_path] {
    if {$previous ne ""} {
      set delay [expr {[dict get $point arrival] - [dict get $previous arrival]}]
      if {[dict get $point instance] eq [dict get $previous instance]} {
        set cell [expr {$cell + $delay}]
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    if {[dict exists $point cell]} {
      lappend instances "[dict get $point instance]:[dict get $point cell]"
    }
    set previous $point
  }
  return [list [expr {$launch * 1e12}] [expr {$capture * 1e12}] \
               [expr {$wire * 1e12}] [expr {$cell * 1e12}] [lsort -unique $instances]]
}

package require json

if {[catch {

set_thread_count 2

set cts_file      [setting CTS_ODB]
set route_file    [setting ROUTE_ODB]
set sdc_file      [setting SDC]
set spef_file     [setting SPEF]
set platform_dir  [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/asap7]
set rc_file       [setting RC_TCL [setting LAYER_PARASITICS_FILE $platform_dir/setRC.tcl]]
set endpoint_count [setting ENDPOINTS 500]

foreach file [list $cts_file $route_file $sdc_file $rc_file] {
  if {$file eq "" || ![file readable $file]} {
    fail "missing database, SDC or RC settings '$file' (set CTS_ODB, ROUTE_ODB and SDC)"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail "missing SPEF '$spef_file'"
}

# ------------------------------------------------------------------------------
# Worst endpoints at CTS
# ------------------------------------------------------------------------------

# One database per session, so the CTS side runs in a second openroad that
# writes its endpoints and slacks to a file.
if {[setting CTS_ROUTE_ENDPOINT_FILE] ne ""} {
  load_design $cts_file $sdc_file $platform_dir $rc_file
  estimate_parasitics -placement

  set ends {}
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack \
      -group_path_count $endpoint_count -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  set output [open $::env(CTS_ROUTE_ENDPOINT_FILE) w]
  foreach entry [lrange [lsort -real -index 1 $ends] 0 [expr {$endpoint_count - 1}]] {
    puts $output [join [concat $entry [list [path_profile [lindex $entry 0]]]] \t]
  }
  close $output
  exit 0
}

set endpoint_channel [file tempfile endpoint_file cts_route_slack.tsv]
close $endpoint_channel
set ::env(CTS_ROUTE_ENDPOINT_FILE) $endpoint_file
set log_file [file rootname $endpoint_file].log
if {[catch {exec openroad -exit -no_init -threads 2 [info script] >& $log_file}]} {
  set log [open $log_file]
  puts [join [lrange [split [read $log] \n] end-20 end] \n]
  close $log
  fail "timing of the CTS database failed"
}
unset ::env(CTS_ROUTE_ENDPOINT_FILE)

set cts_slacks [dict create]
set cts_profiles [dict create]
set input [open $endpoint_file]
foreach line [split [string trim [read $input]] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength [split $line \t]] != 3} {
    fail "unparsed endpoint line '$line'"
  }
  lassign [split $line \t] name slack profile
  dict set cts_slacks $name $slack
  dict set cts_profiles $name $profile
}
close $input
file delete $endpoint_file $log_file
if {[dict size $cts_slacks] == 0} {
  fail "no constrained setup endpoint at CTS"
}

# ------------------------------------------------------------------------------
# Same endpoints after routing
# ------------------------------------------------------------------------------

load_design $route_file $sdc_file $platform_dir $rc_file

if {$spef_file eq ""} {
  set rules [setting RCX_RULES $platform_dir/rcx_patterns.rules]
  if {![file readable $rules]} {
    fail "missing extraction rules $rules"
  }
  set spef_channel [file tempfile spef_file cts_route_slack.spef]
  close $spef_channel
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set source "extraction with [file tail $rules]"
} else {
  read_spef $spef_file
  set source "SPEF [file tail $spef_file]"
}

# The margin is the one repair_timing was given at CTS, in ps. The project's
# set-up writes it as SETUP_MARGIN_CTS, a stock ORFS design as
# SETUP_SLACK_MARGIN, and ORFS takes 0 when neither is set.
set margin [setting MARGIN_PS]
if {$margin ne ""} {
  set margin_origin "MARGIN_PS"
} else {
  set config_files [setting FLOW_CONFIG build/setup/platform.mk]
  set found [dict create]
  foreach config_file $config_files {
    if {![file readable $config_file]} {
      fail "no MARGIN_PS and no flow settings '$config_file'"
    }
    set config [open $config_file]
    foreach line [split [read $config] \n] {
      if {[regexp {^\s*(?:export\s+)?(SETUP_MARGIN_CTS|SETUP_SLACK_MARGIN)\s*[?:]?=\s*(\S*)} \
            $line -> name value]} {
        dict set found $name [list $value [file tail $config_file]]
      }
    }
    close $config
  }
  set margin 0
  set margin_origin "ORFS default, no margin in $config_files"
  foreach name {SETUP_SLACK_MARGIN SETUP_MARGIN_CTS} {
    if {[dict exists $found $name]} {
      lassign [dict get $found $name] margin file
      set margin_origin "$name in $file"
    }
  }
}
if {![string is double -strict $margin]} {
  fail "unparsed margin '$margin' ($margin_origin)"
}

set rows {}
dict for {name cts_slack} $cts_slacks {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "endpoint $name is missing after routing"
  }
  set route_slack [get_property $pin slack_max]
  if {![string is double -strict $route_slack]} {
    fail "no setup slack at $name after routing"
  }
  set route_slack [ps $route_slack]
  lappend rows [list $name $cts_slack $route_slack [expr {$cts_slack - $route_slack}]]
}
set rows [lsort -real -decreasing -index 3 $rows]

set new_cells [dict create]
set new_cells_file [setting NEW_CELLS]
if {$new_cells_file ne ""} {
  if {![file readable $new_cells_file]} {
    fail "missing list of new cells '$new_cells_file'"
  }
  set channel [open $new_cells_file]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} { dict set new_cells [string map {\\ {}} $name] 1 }
  }
  close $channel
  if {![dict size $new_cells]} {
    fail "no cell named in '$new_cells_file'"
  }
}
set changed_rows {}
if {[dict size $new_cells]} {
  set kept {}
  foreach row $rows {
    set through 0
    foreach instance [lindex [path_profile [lindex $row 0]] 4] {
      if {[dict exists $new_cells [string map {\\ {}} [lindex [split $instance :] 0]]]} {
        set through 1
        break
      }
    }
    if {$through} { lappend changed_rows $row } else { lappend kept $row }
  }
  set rows $kept
  if {![llength $rows]} {
    fail "every endpoint runs through a new cell"
  }
}
set worst_drop [lindex $rows 0 3]

puts "[llength $rows] worst setup endpoints at CTS (placement estimate) against $source"
puts ""
puts "Largest drops, and the change of each part of the worst path from CTS to route"
puts [format "  %8s %8s %7s  %7s %7s %7s %7s %7s %5s  %s" "CTS ps" "route ps" "drop" \
    "launch" "capture" "wire" "cell" "other" "cells" endpoint]
foreach row [lrange $rows 0 19] {
  lassign $row name cts_slack route_slack drop
  lassign [dict get $cts_profiles $name] cts_launch cts_capture cts_wire cts_cell cts_instances
  lassign [path_profile $name] launch capture wire cell instances
  set changed 0
  foreach instance $instances {
    if {$instance ni $cts_instances} { incr changed }
  }
  set launch_change [expr {$launch - $cts_launch}]
  set capture_change [expr {$capture - $cts_capture}]
  set wire_change [expr {$wire - $cts_wire}]
  set cell_change [expr {$cell - $cts_cell}]
  set other [expr {$drop - $launch_change + $capture_change - $wire_change - $cell_change}]
  puts [format "  %8.1f %8.1f %7.1f  %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %2d/%-2d  %s" $cts_slack $route_slack $drop \
      $launch_change $capture_change $wire_change $cell_change $other $changed [llength $instances] $name]
}
set drops [lsort -real [lmap row $rows {lindex $row 3}]]
set last [expr {[llength $drops] - 1}]
puts ""
puts [format "drop over the %d endpoints: median %.1f ps, 90th percentile %.1f ps, 99th %.1f ps, worst %.1f ps" \
    [llength $drops] [lindex $drops [expr {$last / 2}]] [lindex $drops [expr {int(0.9 * $last)}]] \
    [lindex $drops [expr {int(0.99 * $last)}]] [lindex $drops end]]
if {[dict size $new_cells]} {
  puts ""
  puts [format "%d endpoints run through the %d new cells of %s and are not judged:" \
      [llength $changed_rows] [dict size $new_cells] [file tail $new_cells_file]]
  foreach row $changed_rows {
    lassign $row name cts_slack route_slack drop
    puts [format "  %8.1f %8.1f %7.1f  %s" $cts_slack $route_slack $drop $name]
  }
  puts [format "FIGURE cts_route_endpoints_through_new_cells %d" [llength $changed_rows]]
}
puts ""
puts "margin from $margin_origin"
puts [format "FIGURE cts_route_worst_drop_ps %.1f" $worst_drop]
puts [format "FIGURE cts_margin_ps %.1f" $margin]

if {$worst_drop > $margin} {
  fail [format "slack drops by %.1f ps, more than the %.1f ps margin" $worst_drop $margin]
}
puts "PASS cts_route_slack: no endpoint drops by more than the margin"

} message]} {
  fail $message
}
exit 0
