set start_time [clock seconds]
source flow/read_design.tcl
read_db $::env(TRIAL_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TRIAL_SPEF)_$corner.spef
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reach [expr {$::env(TRIAL_REACH) * $dbu}]
set min_slack $::env(TRIAL_MIN_SLACK)
set top_level [[$tech findLayer $::env(TRIAL_TOP_LAYER)] getRoutingLevel]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Highest routing level that a net's wire reaches, vias by their upper layer
proc top_wire_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set top 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# FREE INVERTER PAIRS
# A group can serve while its first two inverters still hang on tie nets
# with their outputs open.
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_inv_1$} [$inst getName] -> group]} continue
    set second [$block findInst ${group}_inv_2]
    if {$second eq "NULL"} continue
    set free 1
    set ties {}
    foreach cell [list $inst $second] {
        set input [[$cell findITerm A] getNet]
        if {$input eq "NULL" || ![string match ${group}_low_* [$input getName]] || [[$cell findITerm Y] getNet] ne "NULL"} {
            set free 0
        } else {
            lappend ties [$input getName]
        }
    }
    if {!$free} continue
    lassign [centre [$inst getBBox]] x1 y1
    lassign [centre [$second getBBox]] x2 y2
    dict set groups $group [list [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] $ties]
}
puts "trial: [dict size $groups] groups with a free inverter pair"

# PIN ACCESS
# The spare stage routed tie nets over the open outputs, and a held wire on
# Metal1 or Metal2 over a pin can shut the router out of it. Tie nets of the
# group found there are routed again with the change. A pair with any other
# net's wire over its pins is not used.
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0]
        && [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

proc pin_blockers {group} {
    global block
    set zones {}
    foreach cell {inv_1 inv_2} {
        foreach pin {A Y} {
            set box [[[$block findInst ${group}_$cell] findITerm $pin] getBBox]
            lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set area [list [tcl::mathfunc::min {*}[lmap zone $zones { lindex $zone 0 }]] [tcl::mathfunc::min {*}[lmap zone $zones { lindex $zone 1 }]] \
        [tcl::mathfunc::max {*}[lmap zone $zones { lindex $zone 2 }]] [tcl::mathfunc::max {*}[lmap zone $zones { lindex $zone 3 }]]]
    set blockers {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $area]} continue
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level > 2} continue
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            foreach zone $zones {
                if {[overlaps $box $zone] && $net ni $blockers} { lappend blockers $net }
            }
        }
    }
    return $blockers
}

# CANDIDATES
# A register output of the register file or the register port with exactly
# one logic load. Each of these registers also drives the next flop's SCD pin
# in its scan chain, which stays on the net and is not counted. A load on a
# register is left out, since the pair would then stand in front of a
# synchronizer's first stage.
set scopes [lmap scope $::env(TRIAL_SCOPES) { string cat $scope . }]
set candidates {}
set count_driven 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set in_scope 0
    foreach scope $scopes {
        if {[string first $scope $name] == 0} { set in_scope 1 }
    }
    if {!$in_scope || ![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} continue
        incr count_driven
        set loads {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && [[$other getMTerm] getName] ni {SCD SCE}} { lappend loads $other }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[[[$load getInst] getMaster] isSequential]} continue
        lappend candidates [list $net $iterm $load]
    }
}
puts "trial: $count_driven register outputs in $::env(TRIAL_SCOPES), [llength $candidates] with one logic load"

# NEAREST USABLE GROUP AND SLACK
# Both ends must lie within TRIAL_REACH um of the group's inverter pair, and
# the load must have over TRIAL_MIN_SLACK ns of setup slack at both corners. The
# net and the tie nets routed again must be wired on TRIAL_TOP_LAYER and
# below, so that removing their wires leaves the layers above alone.
set usable [dict create]
proc group_ties {group} {
    global usable groups block top_level
    if {[dict exists $usable $group]} { return [dict get $usable $group] }
    set ties [lmap name [lindex [dict get $groups $group] 1] { $block findNet $name }]
    foreach net [pin_blockers $group] {
        if {![string match ${group}_low_* [$net getName]]} {
            set ties {}
            break
        }
        if {$net ni $ties} { lappend ties $net }
    }
    foreach tie $ties {
        if {[top_wire_level $tie] > $top_level} { set ties {} }
    }
    dict set usable $group $ties
    return $ties
}

set near 0
set slack_ok 0
set fits {}
foreach candidate $candidates {
    lassign $candidate net driver load
    set from [centre [$driver getBBox]]
    set to [centre [$load getBBox]]
    set places {}
    dict for {group entry} $groups {
        set place [lindex $entry 0]
        if {[distance $from $place] > $reach || [distance $place $to] > $reach} continue
        lappend places [list [expr {[distance $from $place] + [distance $place $to]}] $group]
    }
    if {[llength $places] == 0} continue
    incr near
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set slack [get_property [get_pins $load_name] slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack <= $min_slack} continue
    incr slack_ok
    if {[top_wire_level $net] > $top_level} continue
    foreach place [lsort -real -index 0 [lsort -index 1 $places]] {
        lassign $place length group
        set ties [group_ties $group]
        if {[llength $ties] == 0} continue
        set detour [expr {($length - [distance $from $to]) / double($dbu)}]
        lappend fits [list $detour [$net getName] $group $slack $driver $load [lmap tie $ties { $tie getName }]]
        break
    }
}
set shut 0
dict for {group ties} $usable {
    if {[llength $ties] == 0} { incr shut }
}
puts "trial: $near of them with both ends within $::env(TRIAL_REACH) um of a free pair, $slack_ok of those with over $min_slack ns of setup slack,\
    [llength $fits] of those with a usable pair, wired on $::env(TRIAL_TOP_LAYER) and below ($shut of [dict size $usable] pairs looked at shut in by other nets or wired higher)"
if {[llength $fits] == 0} { error "trial: no net meets the rule" }

# CHOICE
# The least detour through the pair, then the first name.
set fits [lsort -real -index 0 [lsort -index 1 $fits]]
foreach fit [lrange $fits 0 4] {
    lassign $fit detour name group slack
    puts [format "trial:   %-50s %s  detour %6.1f um  slack %.3f ns" $name $group $detour $slack]
}
lassign [lindex $fits 0] detour name group slack driver load released
set ties [lindex [dict get $groups $group] 1]
set driver_pin "[[$driver getInst] getName] [[$driver getMTerm] getName]"
set load_pin "[[$load getInst] getName] [[$load getMTerm] getName]"
puts "trial: chose $name, from $driver_pin to $load_pin ([[[$load getInst] getMaster] getName]),\
    through ${group}_inv_1 and ${group}_inv_2: setup slack [format %.3f $slack] ns, detour [format %.1f $detour] um,\
    the least of [llength $fits] nets that meet the rule; tie nets routed again: [lsort $released]"

set file [open $::env(TRIAL_CHANGE) w]
puts $file "cells [llength [$block getInsts]]"
puts $file "net $name"
puts $file "driver $driver_pin"
puts $file "load $load_pin"
puts $file "slack [format %.3f $slack]"
puts $file "detour [format %.1f $detour]"
puts $file "first ${group}_inv_1 [lindex $ties 0]"
puts $file "second ${group}_inv_2 [lindex $ties 1]"
puts $file "ties [lsort $released]"
puts $file "inner ${group}_trial_1"
puts $file "outer ${group}_trial_2"
close $file
puts "trial: read, timed and chosen in [expr {[clock seconds] - $start_time}] s"
