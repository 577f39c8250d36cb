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

# Ports that the routed repairs leave bare get a buffer of their own again,
# at the pin. Delay cells count as buffers, since hold repair sizes some port
# buffers into them. Setup repair on run 28's route took out the buffers behind
# scan_in[3] and scan_in[7], although they were held, and sign-off's
# electrical check wants a buffer at every port.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set input [expr {[$port getIoType] eq "INPUT"}]
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "sg13g2_antennanp"} continue
            if {$input != [$iterm isInputSignal]} continue
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} { set bare 1 }
        }
        if {!$bare} continue
        set box [[lindex [$port getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 + 20 * $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set name "[string map {[ _ ] {}} [$port getName]]_port_buffer"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set inner_net [odb::dbNet_create $block "${name}_net"]
        if {$input} {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
                $iterm disconnect
                $iterm connect $inner_net
            }
        } else {
            $port disconnect
            $port connect $inner_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner_net
        incr added
        puts "port buffer: [$port getName]"
    }
    return $added
}
