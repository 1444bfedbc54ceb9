# ==============================================================================
# port_buffers.tcl : a buffer of its own for every output port
# ==============================================================================

# Every output port that a cell other than a lone buffer drives gets a buffer
# next to its pin, inside the core. Returns the ports buffered.
proc buffer_output_ports {cell} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getMaster] }
        }
        if {[llength $drivers] == 1 && [string match BUF* [[lindex $drivers 0] getName]] && \
                [llength [$net getITerms]] == 1} continue
        lassign [$bterm getFirstPinLocation] found x y
        set x [expr {max([$core xMin], min([$core xMax], $x)) / double($dbu)}]
        set y [expr {max([$core yMin], min([$core yMax], $y)) / double($dbu)}]
        insert_buffer -buffer_cell $cell -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
            -buffer_name output_port -net_name output_port_net
        lappend buffered [$bterm getName]
    }
    return $buffered
}
