# USEFUL SKEW
# A register that launches failing setup paths takes its clock one level up
# the tree, from the leaf net to the net that feeds the leaf buffer, so that
# it launches about one buffer delay earlier. It moves only where the paths
# into it keep that much setup slack and the paths out of it that much hold
# slack, where the net above is a plain clock net near by, and never on an
# SRAM clock branch, whose leaves set the read timing. Where the net above
# has no room under the fanout limit, a copy of its driver takes the moved
# registers.
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { return "" }
    return $arrival
}

# Every register that starts a failing path is looked at, not only those of
# the worst path to each end: in run 28 the next bit of the same bus took
# over once the first had moved.
proc late_launch_registers {} {
    set registers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 50 -slack_max 0] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        set name [get_full_name [get_cells -of_objects $start]]
        if {$name ni $registers} { lappend registers $name }
    }
    return $registers
}

proc advance_launch_clocks {max_moves max_distance max_fanout setup_reserve hold_reserve} {
    set moved 0
    set done {}
    for {set pass 1} {$pass <= 3 && $moved < $max_moves} {incr pass} {
        set before $moved
        foreach name [late_launch_registers] {
            if {$moved >= $max_moves} break
            if {$name in $done} continue
            lappend done $name
            incr moved [advance_launch_clock $name $max_distance $max_fanout $setup_reserve $hold_reserve]
        }
        if {$moved == $before} break
    }
    return $moved
}

proc advance_launch_clock {name max_distance max_fanout setup_reserve hold_reserve} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { return 0 }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} { return 0 }
    set leaf_net [$clock_iterm getNet]
    if {$leaf_net eq "NULL" || [$leaf_net getSigType] ne "CLOCK" || [string match clock_branch* [$leaf_net getName]]} { return 0 }
    set leaf ""
    foreach iterm [$leaf_net getITerms] { if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] } }
    if {$leaf eq "" || ![regexp {^sg13g2_buf_} [[$leaf getMaster] getName]]} { return 0 }
    set parent_net [[$leaf findITerm A] getNet]
    if {$parent_net eq "NULL" || [$parent_net getSigType] ne "CLOCK" || [string match clock_branch* [$parent_net getName]]} { return 0 }

    # The gain is taken at the slow corner and charged in full against
    # hold, which the fast corner decides with shorter delays.
    set here [clock_arrival [get_pins $name/CLK]]
    set above [clock_arrival [get_pins [$leaf getName]/A]]
    if {$here eq "" || $above eq ""} { return 0 }
    set gain [expr {$here - $above}]
    if {$gain <= 0.05} { return 0 }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[regexp {/CLK$} [get_full_name $pin]]} continue
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup ne "INF" && $setup < $gain + $setup_reserve} { return 0 }
    }
    foreach path [find_timing_paths -from [get_cells $name] -path_delay min -group_path_count 1] {
        if {[get_property $path slack] < $gain + $hold_reserve} { return 0 }
    }

    # distance to the leaf buffer's input, which the new wire joins
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$clock_iterm getAvgXY] found x y
    lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
    if {hypot($x - $leaf_x, $y - $leaf_y) / $units > $max_distance} { return 0 }

    # A full net above gets a copy of its driver, fed from the net above it,
    # which later moves share.
    set target $parent_net
    if {[net_loads $parent_net] >= $max_fanout} {
        set target [copy_driver $parent_net $max_fanout [$inst getLocation]]
        if {$target eq ""} { return 0 }
    }
    move_clock_pin $clock_iterm $target
    puts [format "useful skew: %s from %s to %s, %.3f ns earlier" $name [$leaf_net getName] [$target getName] $gain]
    return 1
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}

# held nets stay held
proc move_clock_pin {iterm net} {
    set old [$iterm getNet]
    set held [list [$old isDoNotTouch] [$net isDoNotTouch]]
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $old setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
}

proc copy_driver {net max_fanout location} {
    global useful_skew_copies
    set key [$net getName]
    if {[info exists useful_skew_copies($key)]} {
        set copy_net $useful_skew_copies($key)
        if {[net_loads $copy_net] < $max_fanout} { return $copy_net }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} { return "" }
    set upper_net [[$driver findITerm A] getNet]
    if {$upper_net eq "NULL" || [$upper_net getSigType] ne "CLOCK" || [string match clock_branch* [$upper_net getName]]} { return "" }
    if {[net_loads $upper_net] >= $max_fanout} { return "" }
    set block [ord::get_db_block]
    set index [llength [array names useful_skew_copies]]
    set copy [odb::dbInst_create $block [$driver getMaster] "useful_skew_buffer_$index"]
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "useful_skew_net_$index"]
    $copy_net setSigType CLOCK
    set held [$upper_net isDoNotTouch]
    $upper_net setDoNotTouch 0
    [$copy findITerm A] connect $upper_net
    $upper_net setDoNotTouch $held
    [$copy findITerm X] connect $copy_net
    set useful_skew_copies($key) $copy_net
    return $copy_net
}
