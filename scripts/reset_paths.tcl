# ===========================================================================
# reset_paths.tcl
# No reset pin reaches a stream handshake output between edges
# ===========================================================================
# Environment: ODB, SDC, PLATFORM_DIR; REX_MODE selects the mode (func).

foreach name {ODB SDC PLATFORM_DIR REX_MODE} {
  if {![info exists ::env($name)]} {
    puts "reset_paths: FAIL: set $name"
    exit 1
  }
}

read_db $::env(ODB)

source [file join [file dirname [info script]] slow_views.tcl]
read_slow_views $::env(PLATFORM_DIR)
read_sdc $::env(SDC)

# Every output is a register or is gated by one, so no timing path may run
# from a reset pin straight to an output port.
set resets  [get_ports {core_rst_n hresetn}]
set outputs [get_ports {job_ready res_valid res_data* res_last ahb_hreadyout ahb_hresp ahb_hrdata*}]
if {[llength $resets] != 2 || [llength $outputs] == 0} {
  puts "reset_paths: FAIL: ports not found"
  exit 1
}
set paths [find_timing_paths -from $resets -to $outputs -unconstrained -group_path_count 10]
foreach path $paths {
  puts "reset_paths: path [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
puts "FIGURE reset_to_output_paths [llength $paths]"
if {[llength $paths] > 0} {
  puts "reset_paths: FAIL in mode $::env(REX_MODE)"
  exit 1
}
puts "reset_paths: PASS in mode $::env(REX_MODE)"
