# ==============================================================================
# vt_share.tcl : SLVT share of the standard-cell instances
# ==============================================================================
#
# openroad -exit -no_init scripts/vt_share.tcl, with ODB in the environment.

proc fail {message} {
  puts "FAIL vt_share: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[catch {

set odb_file [setting ODB]
set limit    [setting SLVT_MAX_PCT 32]

if {$odb_file eq "" || ![file readable $odb_file]} {
  fail "missing database '$odb_file' (set ODB)"
}

read_db $odb_file
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Count by VT
# ------------------------------------------------------------------------------

# Fill, tap and decap cells have no signal pin and are left out. Tie cells
# stay in, because they are logic cells of a VT like any other.
array set count {R 0 L 0 SL 0 other 0}
set physical_only 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    incr physical_only
    continue
  }
  if {[regexp {_(R|L|SL)$} [$master getName] -> tag]} {
    incr count($tag)
  } else {
    incr count(other)
  }
}

set total [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
if {$total == 0} {
  fail "no standard-cell instance in $odb_file"
}
set share [expr {100.0 * $count(SL) / $total}]

puts [format "%-6s %8s" VT cells]
foreach tag {R L SL other} {
  puts [format "%-6s %8d" $tag $count($tag)]
}
puts "counted $total standard cells, $physical_only fill, tap and decap cells left out"
puts [format "FIGURE slvt_share_pct %.2f" $share]

if {$share > $limit} {
  fail [format "SLVT share %.2f %% above %s %%" $share $limit]
}
puts "PASS vt_share: SLVT share at most $limit %"

} message]} {
  fail $message
}
exit 0
