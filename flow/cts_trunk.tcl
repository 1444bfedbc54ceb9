# ==============================================================================
# cts_trunk.tcl : clock trunk to a west and an east tap
# ==============================================================================

# ORFS sources this inside a procedure; what post_cts.tcl reads is global.
global sram_clock_pins clock_taps

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set clock_name $::env(CTS_TRUNK_CLOCK)
set clock_port [$block findBTerm $clock_name]
set root_net   [$clock_port getNet]
set root_name  [$root_net getName]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, whose
# arrivals spread far from the registers'. They are hung on the register tree
# once it is built (post_cts.tcl).
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $root_net} {
            lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
}
if {![llength $sram_clock_pins]} {
    utl::error FLW 960 "No SRAM clock pin on $clock_name."
}
utl::info FLW 961 "[llength $sram_clock_pins] SRAM clock pins taken off $clock_name."

# ------------------------------------------------------------------------------
# Sinks by side
# ------------------------------------------------------------------------------

# Clock nets driven by clock gates on a net, nested gates included
proc gated_nets {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
            if {![sta::is_clock $output]} continue
            set gated [get_nets -quiet -of_objects $output]
            if {$gated eq ""} continue
            lappend found $gated {*}[gated_nets $gated]
        }
    }
    return $found
}

# Clock pins behind one sink of the root net; a register counts once, a
# clock gate with every pin it clocks.
proc pins_behind {pin} {
    set count 1
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        if {![sta::is_clock $output]} continue
        set gated [get_nets -quiet -of_objects $output]
        if {$gated eq ""} continue
        foreach net [concat [list $gated] [gated_nets $gated]] {
            incr count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
    }
    return $count
}

set west_edge [expr {[$core xMin] + [$core dx] * $::env(CTS_WEST_SHARE)}]
set sides {west east}
foreach side $sides {
    dict set sinks $side registers {}
    dict set sinks $side gates {}
    dict set weight $side 0.0
    dict set sum_x $side 0.0
    dict set sum_y $side 0.0
}
foreach pin [get_pins -of_objects [get_nets $root_name] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set side [expr {$x < $west_edge ? "west" : "east"}]
    set count [pins_behind $pin]
    set kind [expr {$count > 1 ? "gates" : "registers"}]
    dict set sinks $side $kind [concat [dict get $sinks $side $kind] [list $pin]]
    dict set weight $side [expr {[dict get $weight $side] + $count}]
    dict set sum_x $side [expr {[dict get $sum_x $side] + $count * $x}]
    dict set sum_y $side [expr {[dict get $sum_y $side] + $count * $y}]
}

# ------------------------------------------------------------------------------
# Taps and trunk
# ------------------------------------------------------------------------------

set tap_cell   $::env(CTS_TAP_CELL)
set trunk_cell $::env(CTS_TRUNK_CELL)

# Registers and clock gates get a tap buffer each at the same point, so the
# tree builder sees no clock gate among the registers and adds no level to
# split them.
foreach side $sides {
    set count [expr {int([dict get $weight $side])}]
    if {!$count} {
        utl::error FLW 962 "No $clock_name sink in the $side part of the core."
    }
    set x [expr {[dict get $sum_x $side] / $count / $dbu}]
    set y [expr {[dict get $sum_y $side] / $count / $dbu}]
    dict set taps $side {}
    foreach kind {registers gates} {
        set pins [dict get $sinks $side $kind]
        if {![llength $pins]} continue
        dict lappend taps $side [insert_buffer -buffer_cell $tap_cell -net $root_name -load_pins $pins \
            -location [list $x $y] -buffer_name clk_tap_${side}_$kind -net_name clk_tap_${side}_${kind}_net]
    }
    utl::info FLW 963 [format "Tap %s at %.1f %.1f um, %d registers and %d clock gates for %d clock pins." \
        $side $x $y [llength [dict get $sinks $side registers]] [llength [dict get $sinks $side gates]] $count]
}

set clock_taps {}
dict for {side instances} $taps {
    foreach inst $instances { lappend clock_taps [get_full_name $inst] }
}

# The trunk starts right at the port, so the port's own driver sees one load.
lassign [$clock_port getFirstPinLocation] found port_x port_y
set root_x [expr {max([$core xMin], min([$core xMax], $port_x)) / double($dbu)}]
set root_y [expr {max([$core yMin], min([$core yMax], $port_y)) / double($dbu)}]
set trunk_root [insert_buffer -buffer_cell $trunk_cell -net $root_name -location [list $root_x $root_y] \
    -buffer_name clk_trunk_root -net_name clk_trunk_net]
set trunk_drivers [list $trunk_root]

# Repeaters evenly along each branch, added from the tap back to the root
set spacing $::env(CTS_TRUNK_SPACING)
foreach side $sides {
    set tap [sta::sta_to_db_inst [lindex [dict get $taps $side] 0]]
    lassign [$tap getLocation] tap_x tap_y
    set tap_x [expr {double($tap_x) / $dbu}]
    set tap_y [expr {double($tap_y) / $dbu}]
    set length [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
    set segments [expr {int(ceil($length / $spacing))}]
    set load [get_pins -of_objects [dict get $taps $side] -filter "direction == input"]
    for {set index [expr {$segments - 1}]} {$index > 0} {incr index -1} {
        set x [expr {$root_x + ($tap_x - $root_x) * $index / $segments}]
        set y [expr {$root_y + ($tap_y - $root_y) * $index / $segments}]
        set repeater [insert_buffer -buffer_cell $trunk_cell -load_pins $load -location [list $x $y] \
            -buffer_name clk_trunk_${side} -net_name clk_trunk_${side}_net]
        lappend trunk_drivers $repeater
        set load [get_pins -of_objects $repeater -filter "direction == input"]
    }
    utl::info FLW 965 [format "Trunk to the %s tap, %.0f um in %d segments." $side $length $segments]
}

# ------------------------------------------------------------------------------
# Trunk routing rule
# ------------------------------------------------------------------------------

# Double spacing on the clock layers. Double width as well left 27 markers of
# the layers' rectangles-only rule at the trunk's bends in run R06, which the
# detailed router could not clear; the trunk's repeaters stand 60 um apart,
# so single width adds only a few ps.
create_ndr -name clock_trunk -spacing [list $::env(CTS_TRUNK_LAYERS) *2]

foreach pin [get_pins -of_objects $trunk_drivers -filter "direction == output"] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------------------
# Nets for the tree builder
# ------------------------------------------------------------------------------

# Without a list the builder buffers the trunk again. With one, a clock
# gate's output gets a tree only if listed, so every gated net is named.
# A tap with only a few clock gates drives them straight, a tree of its own
# would only make their branches later.
set tree_nets {}
set roots {}
foreach name $::env(CTS_OTHER_CLOCKS) {
    lappend roots [get_nets [[[$block findBTerm $name] getNet] getName]]
}
foreach pin [get_pins -of_objects [concat {*}[dict values $taps]] -filter "direction == output"] {
    lappend roots [get_nets -of_objects $pin]
}
foreach root $roots {
    [sta::sta_to_db_net $root] setSigType CLOCK
    set loads [llength [get_pins -of_objects $root -filter "direction == input"]]
    foreach net [gated_nets $root] {
        lappend tree_nets [[sta::sta_to_db_net $net] getName]
    }
    if {[llength [gated_nets $root]] == $loads && $loads <= $::env(CTS_DIRECT_GATES)} continue
    lappend tree_nets [[sta::sta_to_db_net $root] getName]
}

set ::env(CTS_ARGS) [list -sink_clustering_enable \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets] {*}$::env(CTS_EXTRA_ARGS)]
utl::info FLW 964 "Tree builder on [llength $tree_nets] nets."
