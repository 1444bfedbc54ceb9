# ==============================================================================
# bad_inputs.tcl : faulty copies of a layout for the own checks' failure runs
# ==============================================================================
#
# openroad -exit -no_init scripts/bad_inputs.tcl, with ODB (a database with a
# clock tree), FAULT and OUT (a database to write) in the environment. Each
# fault is one that one own check must report:
#
#   clock    one SRAM clock pin moved from its tree leaf to the core_clk port
#            net, ahead of the trunk (clock_tree_check)
#   vt       two cells in five swapped to their SLVT flavour (vt_share)
#   outline  the die widened by a fifth (floorplan_check)
#   sync     a spare cell's input joined to the core reset synchronizer's
#            first stage (floorplan_check)

proc fail {message} {
    puts "FAIL bad_inputs: $message"
    exit 1
}

# One SRAM clock pin on the port net
proc fault_clock {block} {
    set port_net [[$block findBTerm core_clk] getNet]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [$pin getNet] eq $port_net} continue
        $pin disconnect
        $pin connect $port_net
        return "[$inst getName]/clk on [$port_net getName]"
    }
    fail "no SRAM clock pin on a tree leaf"
}

# Two cells in five swapped to SLVT
proc fault_vt {block} {
    set db [ord::get_db]
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} continue
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
        if {[incr index] % 5 >= 2} continue
        set master [$db findMaster ${stem}SL]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
            incr swapped
        }
    }
    if {$swapped == 0} {
        fail "no cell swapped to SLVT"
    }
    return "$swapped cells swapped to SLVT"
}

# The die a fifth wider
proc fault_outline {block} {
    set die [$block getDieArea]
    set width [expr {[$die dx] * 6 / 5}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
    return [format "die %.3f um wide, now %.3f um" [expr {[$die dx] / 1000.0}] [expr {$width / 1000.0}]]
}

# A second load on the first stage of the core reset synchronizer: a new
# buffer beside it, its input on the first stage's output
proc fault_sync {block} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    if {$master eq "NULL"} {
        fail "no master BUFx2_ASAP7_75t_R"
    }
    foreach inst [$block getInsts] {
        if {![string match {u_core_reset_sync.meta_n$*} [$inst getName]]} continue
        set net [[$inst findITerm QN] getNet]
        set load [odb::dbInst_create $block $master fault_sync_load]
        lassign [$inst getLocation] x y
        $load setLocation $x $y
        $load setPlacementStatus PLACED
        [$load findITerm A] connect $net
        return "fault_sync_load/A on [$net getName], the QN of [$inst getName]"
    }
    fail "no first stage u_core_reset_sync.meta_n"
}

foreach name {ODB FAULT OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(ODB)]} {
    fail "missing database $::env(ODB)"
}
if {[info commands fault_$::env(FAULT)] eq ""} {
    fail "unknown fault '$::env(FAULT)'"
}
read_db $::env(ODB)
puts "$::env(FAULT): [fault_$::env(FAULT) [ord::get_db_block]]"
write_db $::env(OUT)
exit 0
