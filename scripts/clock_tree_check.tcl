# ==============================================================================
# clock_tree_check.tcl : core_clk insertion delay and skew at SS
# ==============================================================================
#
# openroad -exit -no_init scripts/clock_tree_check.tcl, with ODB and SDC in the
# environment. SPEF, LIBERTY, CLOCK, RC_TCL and PLATFORM_DIR are optional.

proc fail {message} {
  puts "FAIL clock_tree_check: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

if {[catch {

set_thread_count 2

set odb_file      [setting ODB]
set sdc_file      [setting SDC]
set spef_file     [setting SPEF]
set clock_name    [setting CLOCK core_clk]
set platform_dir  [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/asap7]
set rc_file       [setting RC_TCL [setting LAYER_PARASITICS_FILE $platform_dir/setRC.tcl]]
set insertion_limit [setting INSERTION_LIMIT_PS 350]
set skew_limit      [setting SKEW_LIMIT_PS 80]

foreach file [list $odb_file $sdc_file $rc_file] {
  if {$file eq "" || ![file readable $file]} {
    fail "missing database, SDC or RC settings '$file' (set ODB and SDC)"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail "missing SPEF '$spef_file'"
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl

read_db $odb_file
set block [ord::get_db_block]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

# Without a Liberty list, the kit's SS views are read for the VTs in use and
# each macro's view is looked up under its master name. The SDC takes the
# units of the first Liberty file, so standard cells are read first.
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

# Port budgets in the project's SDC follow the built tree once this is set.
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
  fail "clock $clock_name not found in $sdc_file"
}
set source_pins [get_property $clock sources]

# Register and macro clock pins both come from the timer's own query. A macro
# that contributes no sink would be missed silently, so each one is checked.
set sinks [all_registers -clock $clock -clock_pins]
if {[llength $sinks] == 0} {
  fail "no register or macro clock pin is reached by $clock_name"
}

set macro_sinks 0
set sink_instances [dict create]
foreach pin $sinks {
  dict set sink_instances [sta::sta_to_db_inst [$pin instance]] 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $sink_instances $inst]} {
    fail "macro [$inst getName] has no clock pin on $clock_name"
  }
  incr macro_sinks
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# Each sink's latest rising arrival is traced back to the clock edge that
# launched it, so an inverting stage in the tree does not add half a period.
sta::find_timing
set arrivals {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock arrival at $name"
  }
  set start [$path start_path]
  if {[lsearch -exact [lmap source $source_pins {get_full_name $source}] \
        [get_full_name [$start pin]]] < 0} {
    fail "arrival at $name starts at [get_full_name [$start pin]], not at $clock_name"
  }
  lappend arrivals [list $name [ps [expr {[$path arrival] - [$start arrival]}]]]
}
set arrivals [lsort -real -index 1 $arrivals]

set earliest  [lindex $arrivals 0 1]
set latest    [lindex $arrivals end 1]
set skew      [expr {$latest - $earliest}]

puts "clock $clock_name, [llength $sinks] sinks ($macro_sinks macros), latest rising arrival, $parasitics"
puts ""
puts "Latest sinks"
foreach entry [lrange [lreverse $arrivals] 0 9] {
  puts [format "  %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "Earliest sinks"
foreach entry [lrange $arrivals 0 9] {
  puts [format "  %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts ""
puts [format "FIGURE core_clk_insertion_ps %.1f" $latest]
puts [format "FIGURE core_clk_skew_ps %.1f" $skew]

set failures {}
if {$latest > $insertion_limit} {
  lappend failures [format "insertion %.1f ps above %s ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps above %s ps" $skew $skew_limit]
}
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts "PASS clock_tree_check: insertion at most $insertion_limit ps, skew at most $skew_limit ps"

} message]} {
  fail $message
}
exit 0
