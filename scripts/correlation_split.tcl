# ==============================================================================
# correlation_split.tcl : routed and guide geometry of the long nets
# ==============================================================================
#
# openroad -exit -no_init scripts/correlation_split.tcl, with ODB (routed),
# ROWS_CSV (the rows that wire_correlation.tcl wrote) and OUT in the
# environment. It writes the macros' outlines and, for each net of the rows,
# its routed segments and vias, its guides and its pins with their Liberty
# capacitance, for scripts/correlation_split.py. With ESTIMATE_SPEF (and SDC
# and RC_TCL) it also writes the global-route estimate's parasitics there.
# PLATFORM_DIR is optional.

proc fail {message} {
  puts "FAIL correlation_split: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[catch {

set odb_file     [setting ODB]
set rows_file    [setting ROWS_CSV]
set out_file     [setting OUT]
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/asap7]
foreach file [list $odb_file $rows_file] {
  if {$file eq "" || ![file readable $file]} {
    fail "missing database or rows '$file' (set ODB and ROWS_CSV)"
  }
}
if {$out_file eq ""} {
  fail "OUT is not set"
}

source $platform_dir/liberty_suppressions.tcl
read_db $odb_file
source [file join [file dirname [info script]] slow_views.tcl]
read_slow_views $platform_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The estimate's own trees, as wire_correlation.tcl builds them
set estimate_file [setting ESTIMATE_SPEF]
if {$estimate_file ne ""} {
  set sdc_file [setting SDC]
  set rc_file [setting RC_TCL]
  foreach file [list $sdc_file $rc_file] {
    if {$file eq "" || ![file readable $file]} {
      fail "missing SDC or RC settings '$file' (set SDC and RC_TCL with ESTIMATE_SPEF)"
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $rc_file
  set_propagated_clock [all_clocks]
  if {![grt::have_routes]} {
    fail "the database holds no global routes"
  }
  estimate_parasitics -global_routing -spef_file $estimate_file
}

set names {}
set channel [open $rows_file]
gets $channel header
if {![string match "net,length_um,*" $header]} {
  fail "rows file $rows_file has no wire_correlation header"
}
while {[gets $channel line] >= 0} {
  lappend names [lindex [split $line ,] 0]
}
close $channel
if {[llength $names] == 0} {
  fail "no rows in $rows_file"
}

set out [open $out_file w]
puts $out "DBU $dbu"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "MACRO [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
  }
}
set written 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name of the rows is not in the database"
  }
  puts $out "NET $name"

  # Routed shapes: each path is a chain of points on one layer, and a via
  # moves the chain to its other layer at the same point.
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer {}
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      break
    }
    switch -- $opcode {
      0 - 1 {
        set layer [[$decoder getLayer] getName]
        set previous {}
        if {$opcode == 1} {
          fail "net $name uses a junction, which this reader does not follow"
        }
      }
      2 - 3 {
        fail "net $name uses a short or virtual wire, which this reader does not follow"
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous] == 2 && $point ne $previous} {
          puts $out "S $layer [join $previous] [join $point]"
        } elseif {[llength $previous] != 2} {
          puts $out "T $layer [join $point]"
        }
        set previous $point
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set cuts 0
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            incr cuts
          }
        }
        if {[llength $previous] != 2} {
          fail "net $name has a via without a point"
        }
        puts $out "V $bottom $top $cuts [join $previous]"
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }

  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "G [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }

  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set direction O
    } elseif {[$iterm isInputSignal]} {
      set direction I
    } else {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || [$pin liberty_port] eq "NULL"} {
      fail "no Liberty pin for $pin_name"
    }
    set cap [expr {$direction eq "I" ? [get_property [$pin liberty_port] capacitance] : 0.0}]
    set bbox [$iterm getBBox]
    puts $out "P $direction $cap [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $pin_name"
  }
  foreach bterm [$net getBTerms] {
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "O" : "I"}]
    set bbox [$bterm getBBox]
    puts $out "P $direction 0.0 [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] [$bterm getName]"
  }
  incr written
}
puts $out "END $written"
close $out
puts "correlation_split: $written nets written to $out_file"

} message]} {
  fail $message
}
exit 0
