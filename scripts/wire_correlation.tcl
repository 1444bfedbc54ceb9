# ==============================================================================
# wire_correlation.tcl : estimated against extracted wire delay on long nets
# ==============================================================================
#
# openroad -exit -no_init scripts/wire_correlation.tcl, with ODB (routed) and
# SDC in the environment. SPEF, ESTIMATE (global_routing or placement),
# LIBERTY, RC_TCL, KIT_RC_TCL, PLATFORM_DIR, MIN_LENGTH_UM and ROWS_CSV (every
# net's figures) are optional. SPEF is sign-off's extraction; without it the
# script extracts with the kit's rules and cut resistance, and keeps that
# extraction at SPEF_OUT if it is set.

proc fail {message} {
  puts "FAIL wire_correlation: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Routed length of a net in DBU, summed over the path segments of its wire
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 1 - 2 {
        set previous {}
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {[llength $previous] == 2} {
          set length [expr {$length + abs($x - [lindex $previous 0]) \
                                    + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
      }
      12 {
        break
      }
    }
  }
  return $length
}

# Latest wire delay from the driver to any load, rise or fall, in ps
proc worst_wire_delay {driver loads} {
  set worst 0.0
  foreach load $loads {
    set edge [get_timing_edges -from $driver -to $load]
    if {[llength $edge] != 1} {
      return -1
    }
    foreach transition {rise fall} {
      set delay [get_property $edge delay_max_$transition]
      if {![string is double -strict $delay]} {
        return -1
      }
      set worst [expr {max($worst, $delay)}]
    }
  }
  return [expr {$worst * [sta::time_ui_sta 1] * 1e12}]
}

proc net_delays {nets} {
  set delays [dict create]
  dict for {name terminals} $nets {
    dict set delays $name [worst_wire_delay {*}$terminals]
  }
  return $delays
}

if {[catch {

set_thread_count 2

set odb_file      [setting ODB]
set sdc_file      [setting SDC]
set spef_file     [setting SPEF]
set platform_dir  [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/asap7]
set rc_file       [setting RC_TCL [setting LAYER_PARASITICS_FILE $platform_dir/setRC.tcl]]
set min_length    [setting MIN_LENGTH_UM 50]
set tolerance     [setting TOLERANCE_PCT 10]
set target        [setting TARGET_PCT 95]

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

set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Long signal nets
# ------------------------------------------------------------------------------

# Clock nets are left out because the flow gives them their own wire RC.
set dbu [$block getDbUnitsPerMicron]
set nets [dict create]
set lengths [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set length [expr {[routed_length $wire] / double($dbu)}]
  if {$length <= $min_length} {
    continue
  }

  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isOutputSignal]} {
      lappend driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [sta::find_pin [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {[llength $driver] != 1 || [llength $loads] == 0 || "NULL" in [concat $driver $loads]} {
    fail "net [$net getName] has no single driver and load in the timing graph"
  }
  dict set nets [$net getName] [list $driver $loads]
  dict set lengths [$net getName] $length
}
if {[dict size $nets] == 0} {
  fail "no routed signal net longer than $min_length um"
}

# ------------------------------------------------------------------------------
# Estimated and extracted wire delays
# ------------------------------------------------------------------------------

set estimate [setting ESTIMATE [expr {[grt::have_routes] ? "global_routing" : "placement"}]]
if {$estimate ni {global_routing placement}} {
  fail "ESTIMATE must be global_routing or placement, not $estimate"
}
estimate_parasitics -$estimate
set estimated [net_delays $nets]

if {$spef_file eq ""} {
  set rules [setting RCX_RULES $platform_dir/rcx_patterns.rules]
  if {![file readable $rules]} {
    fail "missing extraction rules $rules"
  }
  set spef_channel [file tempfile spef_file wire_correlation.spef]
  close $spef_channel
  # The extraction takes each cut's resistance from the database, where the
  # flow's set-up values stand; sign-off extracts with the kit's, so they are
  # set here as it does.
  set kit_rc [setting KIT_RC_TCL $platform_dir/setRC.tcl]
  if {![file readable $kit_rc]} {
    fail "missing the kit's RC settings $kit_rc"
  }
  set channel [open $kit_rc]
  set cuts 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
      set layer [[ord::get_db_tech] findLayer $via]
      if {$layer eq "NULL"} {
        fail "no cut layer $via in the database"
      }
      $layer setResistance [expr {$resistance * 1e3}]
      incr cuts
    }
  }
  close $channel
  if {$cuts == 0} {
    fail "no via resistance in $kit_rc"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef_file
  read_spef $spef_file
  set kept [setting SPEF_OUT]
  if {$kept ne ""} {
    file rename -force $spef_file $kept
  } else {
    file delete $spef_file
  }
  set source "extraction with [file tail $rules] and the kit's cut resistance"
} else {
  read_spef $spef_file
  set source "SPEF [file tail $spef_file]"
}
set extracted [net_delays $nets]

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set rows {}
set within 0
dict for {name extracted_delay} $extracted {
  set estimated_delay [dict get $estimated $name]
  if {$extracted_delay <= 0 || $estimated_delay < 0} {
    fail "no wire delay for net $name"
  }
  set error_pct [expr {100.0 * ($estimated_delay - $extracted_delay) / $extracted_delay}]
  if {abs($error_pct) <= $tolerance} {
    incr within
  }
  lappend rows [list $name [dict get $lengths $name] $estimated_delay $extracted_delay \
                  $error_pct [expr {abs($error_pct)}]]
}
set count [llength $rows]
set rows_file [setting ROWS_CSV]
if {$rows_file ne ""} {
  set channel [open $rows_file w]
  puts $channel "net,length_um,estimated_ps,extracted_ps,error_pct"
  foreach row $rows {
    puts $channel [join [lrange $row 0 4] ,]
  }
  close $channel
}
set share [expr {100.0 * $within / $count}]

puts "driver to worst load wire delay, $estimate estimate against $source"
puts ""
puts "Worst nets"
puts [format "  %9s %9s %9s %8s  %s" "length um" "est ps" "ext ps" "error %" "net"]
foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 19] {
  lassign $row name length estimated_delay extracted_delay error_pct
  puts [format "  %9.1f %9.2f %9.2f %+8.1f  %s" $length $estimated_delay $extracted_delay $error_pct $name]
}
puts ""
puts "nets longer than $min_length um: $count, within $tolerance %: $within"
puts [format "FIGURE wire_delay_within_%spct_pct %.1f" $tolerance $share]
puts "FIGURE wire_delay_nets $count"

if {$share < $target} {
  fail [format "%.1f %% of nets within %s %%, below %s %%" $share $tolerance $target]
}
puts "PASS wire_correlation: at least $target % of nets within $tolerance %"

} message]} {
  fail $message
}
exit 0
