# ==============================================================================
# scan_replace.tcl : swap functional flops for scan flops
# ==============================================================================
#
# POST_FLOORPLAN_TCL. OpenROAD's scan_replace fails on ASAP7, and odb's
# swapMaster refuses masters with more pins, so each flop is rebuilt as its
# scan twin under the same name. Scan enables go to scan_en now; scan inputs
# stay open until the chains are stitched after global placement.

source $::env(FLOW_DIR)/scan_twins.tcl

set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 920 "No scan_en port."
}
set enable_net [$scan_enable getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[$master findMTerm CLK] eq "NULL" || [is_scan_flop $master]} continue
    set twin [scan_twin $master]
    if {$twin eq ""} {
        if {[$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL"} {
            dict incr kept [$master getName]
        }
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    set scan [odb::dbInst_create $block $twin ${name}__scan]
    odb::dbInst_destroy $inst
    $scan rename $name
    dict for {pin net} $nets {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 921 "[$twin getName] has no pin $pin for $name."
        }
        $iterm connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation $x $y
        $scan setPlacementStatus $status
    }
    incr swapped
}

utl::info FLW 922 "Swapped $swapped flops for scan flops."
dict for {name count} $kept {
    utl::info FLW 923 "Kept $count $name without a scan twin."
}
