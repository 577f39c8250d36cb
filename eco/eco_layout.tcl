source flow/read_design.tcl
read_db $::env(ECO_START)
apply_router_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/repair_modes.tcl
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)
source flow/route_layers.tcl
source flow/extract.tcl
source flow/reset_nets.tcl
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
set fanout_limit $::env(ECO_FANOUT_LIMIT)

# START
# What the release database holds, so that the new and the resized cells
# can be told apart from the rest.
array set start_master {}
array set start_status {}
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_status([$inst getName]) [$inst getPlacementStatus]
}
set touched_nets [dict create]

proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

remove_fillers
global_route -start_incremental

# NEW NETS
# Register outputs keep the RTL's names; the gates' nets take the prefix.
# Brackets inside a name are escaped, as the database holds the release's
# names, or the extraction's net and pin names would not match the netlist.
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

array set patch_net {}
foreach name $eco_nets {
    set net_name [database_name [expr {[string match {_*} $name] ? "$prefix$name" : $name}]]
    if {[$block findNet $net_name] ne "NULL"} { error "eco: net $net_name is in the database already" }
    set patch_net($name) [odb::dbNet_create $block $net_name]
}

set tie_count 0
set ties {}
proc net_of {kind value} {
    global block patch_net tie_count ties prefix db
    switch $kind {
        new { return $patch_net($value) }
        net {
            set net [$block findNet $value]
            if {$net eq "NULL"} { error "eco: net $value is not in the database" }
            return $net
        }
        output {
            lassign $value inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "eco: register $inst_name is not in the database" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $inst_name/$pin drives no net" }
            return $net
        }
        const {
            set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {$value ? "L_HI" : "L_LO"}]
            set tie [odb::dbInst_create $block [$db findMaster $cell] ${prefix}tie_[incr tie_count]]
            set net [odb::dbNet_create $block ${prefix}tie_net_$tie_count]
            [$tie findITerm $pin] connect $net
            lappend ties $tie
            return $net
        }
    }
    error "eco: unknown reference $kind $value"
}

# NEW GATES
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$name]
    foreach {pin kind value} $pins {
        set net [net_of $kind $value]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
}

# REGISTERS
# A changed register keeps its cell and place and takes its new data. An
# added one is made as the scan twin of its cell, as the flow's scan swap
# does, and its clock, reset and scan pins are joined once it is placed.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set old_data_nets {}
set added_flops {}
foreach register $eco_registers {
    lassign $register name master pins
    if {$name in $eco_added} {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [database_name $name]]
        lappend new_insts $inst
        lappend added_flops [list $inst $pins]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: register $name is not in the database" }
    }
    foreach {pin kind value} $pins {
        if {$kind eq "like"} continue
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend old_data_nets $old
            touch $old
            $iterm disconnect
        }
        set net [net_of $kind $value]
        $iterm connect $net
        touch $net
    }
}
set new_insts [concat $new_insts $ties]
puts "eco: [llength $eco_cells] gates, [llength $eco_added] added and [expr {[llength $eco_registers] - [llength $eco_added]}] changed registers, [llength $ties] tie cells"

# DEAD GATES
# The old data cones of the changed registers lose their loads. Gates that
# drive nothing any more go, back to the first gate that still has a load.
set swept 0
set removed {}
set work [lmap net $old_data_nets { $net getName }]
while {[llength $work] > 0} {
    set work [lassign $work net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [loads $net] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^sg13g2_} [[$driver getMaster] getName]]
        || [regexp {^sg13g2_(s?dfrbp|dl|s?lgcp|tie|antenna|fill|decap)} [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
            lappend work [$input getName]
            touch $input
        }
    }
    dict unset touched_nets $net_name
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr swept
}
puts "eco: $swept dead gates removed"
set file [open $reports/eco1_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# PLACEMENT
# The patch belongs next to the register file, so each new cell starts at
# the mean place of the cells it connects to (new ones by their last
# estimate) with the changed registers' mean place weighed in ECO_HOME_WEIGHT
# times. Legalizing then moves only new cells. Nets of more than 50 pins
# (clock, scan enable) are left out of the mean.
set home_x 0.0; set home_y 0.0; set home_count 0
foreach register $eco_registers {
    set inst [$block findInst [lindex $register 0]]
    if {[lindex $register 0] in $eco_added || $inst eq "NULL"} continue
    lassign [centre $inst] x y
    set home_x [expr {$home_x + $x}]; set home_y [expr {$home_y + $y}]; incr home_count
}
if {$home_count == 0} { error "eco: no changed register to place the patch by" }
set home_x [expr {$home_x / $home_count}]
set home_y [expr {$home_y / $home_count}]
set home_weight $::env(ECO_HOME_WEIGHT)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "eco: patch placed around [format {%.1f %.1f} [expr {$home_x / $dbu}] [expr {$home_y / $dbu}]] um"

array set place {}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set sum_x [expr {$home_weight * $home_x}]; set sum_y [expr {$home_weight * $home_y}]; set count $home_weight
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 50} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                set peer_name [$peer getName]
                if {[info exists start_status($peer_name)]} {
                    lassign [centre $peer] x y
                } elseif {[info exists place($peer_name)]} {
                    lassign $place($peer_name) x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
            }
        }
        set place([$inst getName]) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
}
foreach inst $new_insts {
    if {![info exists place([$inst getName])]} { error "eco: no place found for [$inst getName]" }
    lassign $place([$inst getName]) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc lock_start_cells {locked} {
    global block start_master start_status
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists start_master($name)]} continue
        if {$locked && [$inst isPlaced] && [[$inst getMaster] getName] eq $start_master($name)} {
            $inst setPlacementStatus LOCKED
        } elseif {!$locked && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus $start_status($name)
        }
    }
}
lock_start_cells 1
detailed_placement
lock_start_cells 0

# CLOCK, RESET AND SCAN OF THE ADDED REGISTERS
# Each takes the nearest leaf of the clock branch that its peers hang on,
# and the reset and scan enable of its nearest peer, on nets with room for
# another load. The added registers form one stretch of scan chain in
# front of the nearest peer, so that the chain keeps its ends.
proc nearest_net {x y candidates} {
    global fanout_limit
    set best ""
    set best_distance 1e30
    foreach {net location} $candidates {
        if {[loads $net] >= $fanout_limit} continue
        lassign $location nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq ""} { error "eco: no net with room for a load near $x $y" }
    return $best
}

proc peer_nets {peers pin by_driver} {
    global block
    set nets [dict create]
    foreach name $peers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: peer $name is not in the database" }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $nets $net]} continue
        set place [centre $inst]
        if {$by_driver} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set place [centre [$iterm getInst]] }
            }
        }
        dict set nets $net $place
    }
    return $nets
}

set scan_peers {}
foreach entry $added_flops {
    lassign $entry inst pins
    lassign [centre $inst] x y
    foreach {pin kind value} $pins {
        if {$kind ne "like"} continue
        set net [nearest_net $x $y [peer_nets $eco_peers($value) $pin [expr {$pin eq "CLK"}]]]
        [$inst findITerm $pin] connect $net
        touch $net
        if {$pin eq "RESET_B"} { set scan_peers [concat $scan_peers $eco_peers($value)] }
    }
}
set scan_peers [lsort -unique $scan_peers]

# The chains as the release stitched them, traced back from each scan
# flop's SCD through buffers, inverters and delay cells to the flop or
# port before it.
proc scan_source {inst} {
    set net [[$inst findITerm SCD] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_sdfrbp} $master]} { return [$driver getName] }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

array set chain_of {}
array set chain_length {}
array set next_of {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]] || [lsearch -exact $new_insts $inst] >= 0} continue
    set next_of([scan_source $inst]) [$inst getName]
}
foreach source [array names next_of] {
    if {![regexp {^scan_in\[(\d+)\]$} $source -> chain]} continue
    set length 0
    set name $next_of($source)
    while {$name ne ""} {
        set chain_of($name) $chain
        incr length
        set name [expr {[info exists next_of($name)] ? $next_of($name) : ""}]
    }
    set chain_length($chain) $length
}
puts "eco: chains before, [lmap chain [lsort -integer [array names chain_length]] { set chain_length($chain) }]"

# Each added register goes in front of the nearest flop of the nearest
# chain that is still among the shortest clk chains, so that the chains stay
# balanced. A chain is a clk chain when its first flop's clock comes from
# the port that clocks the added registers.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {lgcp} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set added_root [clock_root [lindex $added_flops 0 0]]
set clock_chains {}
foreach source [array names next_of] {
    if {[regexp {^scan_in\[(\d+)\]$} $source -> chain] && [clock_root [$block findInst $next_of($source)]] eq $added_root} {
        lappend clock_chains $chain
    }
}
puts "eco: chains clocked from $added_root: [lsort -integer $clock_chains]"
set chain_flops [dict create]
foreach name [array names chain_of] {
    if {$chain_of($name) in $clock_chains} { dict lappend chain_flops $chain_of($name) $name }
}
foreach entry $added_flops {
    set flop [lindex $entry 0]
    lassign [centre $flop] x y
    set shortest [tcl::mathfunc::min {*}[lmap chain $clock_chains { set chain_length($chain) }]]
    set next ""
    set best_distance 1e30
    foreach chain $clock_chains {
        if {$chain_length($chain) != $shortest} continue
        foreach name [dict get $chain_flops $chain] {
            lassign [centre [$block findInst $name]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} { set next [$block findInst $name]; set best_distance $distance; set target $chain }
        }
    }
    set before [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$flop findITerm SCD] connect $before
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    touch $before
    touch [[$flop findITerm Q] getNet]
    set sce [nearest_net $x $y [peer_nets $scan_peers SCE 0]]
    [$flop findITerm SCE] connect $sce
    touch $sce
    incr chain_length($target)
    set chain_of([$flop getName]) $target
    puts "eco: [$flop getName] in chain $target, in front of [$next getName], [format %.0f [expr {$best_distance / $dbu}]] um away"
}
puts "eco: chains after, [lmap chain [lsort -integer [array names chain_length]] { set chain_length($chain) }]"

global_connect

# REPAIR AND ROUTING
# Only the new cells and the nets they touch may change: every cell of the
# release keeps its size and place, and the clock and reset trees are held.
# The patch is routed first and repaired on the extracted wires, in rounds
# while setup or hold still fails. Every net with a new cell on it, and every
# net that gained or lost a pin, is routed again.
proc hold_all_but_patch {held} {
    global block touched_nets new_insts start_master
    if {!$held} {
        foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
        foreach net [$block getNets] { $net setDoNotTouch 0 }
        hold_clock_trees 0
        return
    }
    foreach inst [$block getInsts] {
        if {[info exists start_master([$inst getName])]} { $inst setDoNotTouch 1 }
    }
    # the drivers of the margin nets may take another size
    foreach name $::env(ECO_MARGIN_NETS) {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 0 }
        }
    }
    foreach name [dict keys $touched_nets] {
        if {[$block findNet $name] eq "NULL"} { dict unset touched_nets $name }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched_nets [$net getName]]} { $net setDoNotTouch 1 }
    }
    hold_clock_trees 1
}

proc route_patch {} {
    global block start_master start_status reports
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists start_master($name)] && [[$inst getMaster] getName] eq $start_master($name)
            && [$inst getPlacementStatus] eq $start_status($name)} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { touch $net }
        }
    }
    set rerouted 0
    foreach name [dict keys $::touched_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again"
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $reports/eco1_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -droute_time_limit $::env(DETAILED_ROUTE_SECONDS)
    return $rerouted
}

# Nets named in ECO_MARGIN_NETS, which sign-off found close to their slew or
# load limit, are opened to the repair too, with their drivers, and every
# open net is held ECO_MARGIN_PERCENT inside the limits.
foreach name $::env(ECO_MARGIN_NETS) {
    if {[$block findNet $name] eq "NULL"} { error "eco: margin net $name is not in the database" }
    dict set touched_nets $name 1
}

# The release's cells are locked through the repair as well, which would
# otherwise shift them to make room for its buffers.
proc repair_patch {} {
    hold_all_but_patch 1
    lock_start_cells 1
    repair_design -slew_margin $::env(ECO_MARGIN_PERCENT) -cap_margin $::env(ECO_MARGIN_PERCENT)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    lock_start_cells 0
    hold_all_but_patch 0
    lock_start_cells 1
    detailed_placement
    lock_start_cells 0
}

set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set rerouted [route_patch]

set summary {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract_wires $flow_dir/eco1_round.spef
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    lappend summary "round $round routed and extracted: setup [format %.3f $setup] hold [format %.3f $hold]"
    puts "eco: [lindex $summary end]"
    if {$setup >= 0 && $hold >= 0} break
    if {$round == $::env(ECO_ROUNDS)} break
    remove_fillers
    global_route -start_incremental
    repair_patch
    set rerouted [expr {$rerouted + [route_patch]}]
}
set antennas [check_antennas -report_file $reports/eco1_antennas.txt]

# RESULTS
extract_wires $flow_dir/eco1.spef
with_output_to_variable after {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
}
set file [open $reports/eco1_summary.txt w]
puts $file "gates [llength $eco_cells], added registers [llength $eco_added], changed registers [expr {[llength $eco_registers] - [llength $eco_added]}], dead gates removed $swept, nets routed $rerouted, antenna violations $antennas"
puts $file [join $summary \n]
puts $file "final\n$after"
close $file
puts $after
write_db $flow_dir/eco1.odb
write_def $flow_dir/eco1.def
write_verilog -remove_cells [get_lib_cells $::env(FILL_CELLS)] $flow_dir/eco1.v
