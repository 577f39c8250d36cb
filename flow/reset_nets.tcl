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
