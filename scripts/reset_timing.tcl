# ===========================================================================
# reset_timing.tcl
# Setup and hold from hresetn at one corner
# ===========================================================================
# Environment: ODB, SPEF, SDC, PLATFORM_DIR, CORNER (SS, TT or FF).

foreach name {ODB SPEF SDC PLATFORM_DIR CORNER} {
  if {![info exists ::env($name)] || ($name ne "CORNER" && ![file readable $::env($name)])} {
    puts "reset_timing: FAIL: set $name to a readable file"
    exit 1
  }
}
if {$::env(CORNER) ni {SS TT FF}} {
  puts "reset_timing: FAIL: unknown corner $::env(CORNER)"
  exit 1
}

# One corner a session, so each view keeps its own delays
read_db $::env(ODB)
source [file join [file dirname [info script]] slow_views.tcl]
read_corner_views $::env(PLATFORM_DIR) $::env(CORNER)
set ::clock_tree_built 1
set ::REX_MODE func
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set failed 0
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports hresetn] -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "reset_timing: FAIL: no $check path from hresetn"
    exit 1
  }
  set worst [lindex $paths 0]
  set slack [expr {[get_property $worst slack] * [sta::time_ui_sta 1] * 1e12}]
  puts [format "FIGURE hresetn_%s_slack_%s_ps %.1f at %s, %d endpoints" $check [string tolower $::env(CORNER)] \
    $slack [get_full_name [get_property $worst endpoint]] [llength $paths]]
  if {$slack < 0} { set failed 1 }
}

if {$failed} {
  puts "reset_timing: FAIL at $::env(CORNER)"
  exit 1
}
puts "reset_timing: PASS at $::env(CORNER)"
