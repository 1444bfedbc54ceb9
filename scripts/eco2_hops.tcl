# ===========================================================================
# eco2_hops.tcl
# Hold and slew of ECO 2's new scan hops at one corner
# ===========================================================================
# Environment: ODB, SPEF, SDC, PLATFORM_DIR, REX_MODE (func), CORNER (SS, TT
# or FF), PLAN (eco/eco2/plan.txt). One corner a session, so that each view
# keeps its own delays.

foreach name {ODB SPEF SDC PLATFORM_DIR PLAN} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "eco2_hops: FAIL: set $name to a readable file"
    exit 1
  }
}
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF TT}} {
  puts "eco2_hops: FAIL: set CORNER to SS, FF or TT"
  exit 1
}

read_db $::env(ODB)
source [file join [file dirname [info script]] slow_views.tcl]
read_corner_views $::env(PLATFORM_DIR) $::env(CORNER)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

proc ps {value} {
  expr {$value * [sta::time_ui_sta 1] * 1e12}
}

# Routed length of a net, the long side of each wire segment
proc wire_um {net} {
  if {[$net getWire] eq "NULL"} { return 0 }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set length 0
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      }
    }
  }
  expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set hops {}
set channel [open $::env(PLAN)]
while {[gets $channel line] >= 0} {
  if {[regexp {^hop (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> receiver first_pin driver old length hold]} {
    lappend hops [list $receiver $driver $length]
  }
}
close $channel
if {[llength $hops] != 18} {
  puts "eco2_hops: FAIL: [llength $hops] hops in the plan"
  exit 1
}

set worst inf
puts [format "%-62s %6s %8s %9s %9s" "hop (driver to receiver)" um wire_um hold_ps slew_ps]
foreach hop $hops {
  lassign $hop receiver driver length
  set net [[[$block findInst $driver] findITerm QN] getNet]
  set wire [wire_um $net]
  set si [get_pins $receiver/SI]
  set path [lindex [find_timing_paths -to $si -path_delay min] 0]
  if {$path eq ""} {
    puts "eco2_hops: FAIL: no hold path to $receiver/SI in mode $::env(REX_MODE)"
    exit 1
  }
  set hold [ps [get_property $path slack]]
  set slew [ps [expr {max([get_property $si slew_max_rise], [get_property $si slew_max_fall])}]]
  set worst [expr {min($worst, $hold)}]
  puts [format "%-62s %6.2f %8.2f %9.1f %9.1f" "[string map {\\ {}} $driver] to [string map {\\ {}} $receiver]" \
    $length $wire $hold $slew]
}
puts [format "FIGURE worst_hop_hold_ps %.1f" $worst]
if {$worst < 0} {
  puts "eco2_hops: FAIL at $::env(CORNER) in mode $::env(REX_MODE)"
  exit 1
}
puts "eco2_hops: PASS at $::env(CORNER) in mode $::env(REX_MODE)"
