proc reset_tree_nets {} {
    set nets [dict create]
    foreach pin [get_pins -hierarchical */RESET_B] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return [dict values $nets]
}


# The clock trees as built, with their buffers, are held during the repairs
# after the tree stage. Left free, setup repair on the routed design delayed
# the capture registers of late SRAM reads, and spent the skew that the next
# stage and the skew limit need (run 13).
proc hold_clock_trees {held} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch $held
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                [$iterm getInst] setDoNotTouch $held
            }
        }
    }
}

# Port buffers are held through the routed repairs. Setup repair on the
# routed design took out the buffers of scan_in[3] and scan_in[7], and
# sign-off's electrical check wants a buffer at every port.
proc hold_port_buffers {held} {
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch $held
        foreach iterm [$net getITerms] {
            if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
                [$iterm getInst] setDoNotTouch $held
            }
        }
    }
}
