# ===========================================================================
# layout_boxes.tcl
# Instance outlines by unit, for the layout picture
# ===========================================================================
# Environment: ODB (database), BOXES (output text file), NEW_CELLS, a file of
# instance names drawn as the ECO's own, and NETS, a file of nets whose wires
# are drawn.

foreach name {ODB BOXES} {
  if {![info exists ::env($name)]} {
    puts "layout_boxes: set $name"
    exit 1
  }
}

set new_cells {}
if {[info exists ::env(NEW_CELLS)] && $::env(NEW_CELLS) ne ""} {
  set channel [open $::env(NEW_CELLS)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} { dict set new_cells $name 1 }
  }
  close $channel
  if {![dict size $new_cells]} {
    puts "layout_boxes: no name in $::env(NEW_CELLS)"
    exit 1
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

# Die
set die [$block getDieArea]
puts $out [format "die die %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Instances, grouped by the unit that owns them
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $new_cells [$inst getName]]} {
    set group eco
  } elseif {[$master isBlock]} {
    set group macro
  } elseif {[string match "*TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
    continue
  } else {
    set group [lindex [split [$inst getName] "."] 0]
    if {![string match "u_*" $group] && ![string match "g_*" $group]} {
      set group other
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $group [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  incr count
}
close $out

if {$count == 0} {
  puts "layout_boxes: no instance in $::env(ODB)"
  exit 1
}

# Wire segments of the nets named
if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
  set channel [open $::env(NETS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set out [open $::env(BOXES) a]
  set segments 0
  set unrouted 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "layout_boxes: no net $name"
      exit 1
    }

    # A spare cell's output net keeps its driver and no wire.
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      continue
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        puts $out [format "wire %s %.3f %.3f %.3f %.3f" $name \
          [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
          [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
        incr segments
      }
    }
  }
  close $out
  puts "layout_boxes: $segments wire segments of [llength $names] nets written, $unrouted nets without wire"
}
puts "layout_boxes: $count instances written to $::env(BOXES)"
