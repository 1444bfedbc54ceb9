# ===========================================================================
# reset_term.tcl
# Clock to output of the reset-gated outputs at SS
# ===========================================================================
# Environment: ODB, SPEF, SDC, PLATFORM_DIR, REX_MODE (func).

foreach name {ODB SPEF SDC PLATFORM_DIR REX_MODE} {
  if {![info exists ::env($name)] || ($name ne "REX_MODE" && ![file readable $::env($name)])} {
    puts "reset_term: FAIL: set $name to a readable file"
    exit 1
  }
}

read_db $::env(ODB)
source [file join [file dirname [info script]] slow_views.tcl]
read_slow_views $::env(PLATFORM_DIR)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# job_ready and res_valid are registers ANDed with the inverted core reset,
# so their latest arrival follows the reset term.
foreach port {job_ready res_valid} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  if {$path eq ""} {
    puts "reset_term: FAIL: no path to $port"
    exit 1
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "FIGURE %s_arrival_ps %.1f from %s" $port [expr {$arrival * [sta::time_ui_sta 1] * 1e12}] \
    [get_full_name [get_property $path startpoint]]]
}
puts "reset_term: PASS"
