# ==============================================================================
# scan_twins.tcl : scan flop matching each functional flop
# ==============================================================================

# The scan master of the same clock edge, Vt and drive for a flop master, or
# "" when it has none (a scan master itself, an asynchronous-reset flop, or
# any other cell). ASAP7 names both families alike (DFFHQNx2_ASAP7_75t_L and
# SDFHx2_ASAP7_75t_L).
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDF$edge${drive}_$suffix]
    if {$twin eq "NULL"} {
        return ""
    }
    foreach pin {D SI SE CLK QN} {
        if {[$twin findMTerm $pin] eq "NULL"} {
            return ""
        }
    }
    return $twin
}

proc is_scan_flop {master} {
    expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}
