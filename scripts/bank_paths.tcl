# ===========================================================================
# bank_paths.tcl
# Bank net lengths and worst paths through the bank outputs
# ===========================================================================
# Environment: ODB, SDC, PLATFORM_DIR, RC_TCL; REX_MODE selects the mode.

foreach name {ODB SDC PLATFORM_DIR RC_TCL} {
  if {![info exists ::env($name)]} {
    puts "bank_paths: set $name"
    exit 1
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] slow_views.tcl]
read_slow_views $::env(PLATFORM_DIR)
read_sdc $::env(SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

# Net lengths at the bank pins
set dbu [$block getDbUnitsPerMicron]
foreach direction {addr_in rd_out} {
  set lengths {}
  foreach inst [$block getInsts] {
    if {![string match "u_bank*.u_macro" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match "${direction}*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        set box [[$iterm getNet] getTermBBox]
        lappend lengths [expr {([$box dx] + [$box dy]) / double($dbu)}]
      }
    }
  }
  if {[llength $lengths] == 0} {
    puts "bank_paths: no $direction net on the banks"
    exit 1
  }
  set lengths [lsort -real $lengths]
  set total 0.0
  foreach length $lengths {
    set total [expr {$total + $length}]
  }
  puts [format "bank %-7s nets %4d  half-perimeter um: mean %.1f  median %.1f  max %.1f" $direction \
    [llength $lengths] [expr {$total / [llength $lengths]}] \
    [lindex $lengths [expr {[llength $lengths] / 2}]] [lindex $lengths end]]
}

# Worst setup paths out of the banks and into them
report_checks -path_delay max -through [get_pins u_bank*.u_macro/rd_out*] -format end -group_path_count 5
report_checks -path_delay max -to [get_pins u_bank*.u_macro/addr_in*] -format end -group_path_count 5
report_checks -path_delay max -through [get_pins u_bank*.u_macro/rd_out*] -fields {fanout cap slew}
