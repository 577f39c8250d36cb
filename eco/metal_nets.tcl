set start_time [clock seconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_db $::env(ECO_START)
set block [ord::get_db_block]
set prefix $::env(ECO_NEW_NETS)

proc fail {text} {
    puts "metal-nets: FAIL, $text"
    exit 1
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find {kind name} {
    global block
    set object [$block find$kind [escaped $name]]
    if {$object eq "NULL"} { set object [$block find$kind $name] }
    return $object
}

# PATCH TABLE
set moves {}
set file [open $::env(ECO_PATCH)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    if {[llength $line] != 3} { fail "line $number of $::env(ECO_PATCH) is not 'instance pin net': $line" }
    lappend moves [concat $line $number]
}
close $file

# CHECKS
# Every instance and pin exists, a pin is moved once, an existing net is
# named as release 1.2 has it, and a net it does not have is a new one.
set seen {}
set spares {}
set new_nets {}
set old_nets {}
set gained {}
set lost {}
foreach move $moves {
    lassign $move inst_name pin net_name number
    set inst [find Inst $inst_name]
    if {$inst eq "NULL"} { fail "line $number: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "line $number: $inst_name has no pin $pin" }
    set key "[$inst getName]/$pin"
    if {$key in $seen} { fail "line $number: pin $key is moved twice" }
    lappend seen $key
    if {[string match spare_* [$inst getName]]} {
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} { fail "line $number: $inst_name is a tie cell" }
        if {[$inst getName] ni $spares} { lappend spares [$inst getName] }
    }
    set net [find Net $net_name]
    if {$net eq "NULL"} {
        if {![string match $prefix* $net_name]} { fail "line $number: no net $net_name, and a new net must be named $prefix*" }
        if {$net_name ni $new_nets} { lappend new_nets $net_name }
        set target $net_name
    } else {
        if {[string match $prefix* $net_name]} { fail "line $number: $net_name is in the start already" }
        if {[$net isSpecial]} { fail "line $number: $net_name is a special net" }
        set target [$net getName]
        if {$target ni $gained} { lappend gained $target }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $target} { fail "line $number: $key is on $net_name already" }
        if {[$old getName] ni $lost} { lappend lost [$old getName] }
        lappend old_nets [$old getName]
    }
    lappend resolved [list [$inst getName] $pin $target]
}

# Every net that gains a load stays within the fanout limit.
set limit $::env(ECO_FANOUT_LIMIT)
set loads_after [dict create]
foreach move $resolved {
    lassign $move inst_name pin target
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm isInputSignal]} { dict incr loads_after $target }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$iterm isInputSignal]} { dict incr loads_after [$old getName] -1 }
}
dict for {name change} $loads_after {
    set net [$block findNet $name]
    set loads $change
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    }
    if {$loads > $limit} { fail "net $name would drive $loads loads, over the fanout limit of $limit" }
}

# A spare cell that is used has every signal pin in the table, so no input
# stays on its tie net and no output stays open. Its inputs must still be
# tied and its outputs open in the start, or the cell is in use already.
foreach name $spares {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {"$name/$pin" ni $seen} { fail "spare $name: pin $pin is not in the table" }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { fail "spare $name: output $pin drives [$net getName] already" }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_\d+_low_\d+$} [$net getName]])} {
            fail "spare $name: input $pin is not on a tie net in the start"
        }
    }
}

# PIN ACCESS
# A held wire on Metal1 or Metal2 over a pin that gains a net can shut the
# router out of it. Such nets are routed again too: tie nets of the groups
# and any other neighbour, each named in the change file.
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0]
        && [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

# Only pins that had no net in the start are looked at: every other pin
# had its access, which the removed wire of its old net leaves free.
set zones {}
set zone_pins {}
foreach move $resolved {
    lassign $move inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} continue
    set box [$iterm getBBox]
    lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend zone_pins $inst_name/$pin
}
set area [list [tcl::mathfunc::min {*}[lmap zone $zones { lindex $zone 0 }]] [tcl::mathfunc::min {*}[lmap zone $zones { lindex $zone 1 }]] \
    [tcl::mathfunc::max {*}[lmap zone $zones { lindex $zone 2 }]] [tcl::mathfunc::max {*}[lmap zone $zones { lindex $zone 3 }]]]

proc top_level {net} {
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

set blockers {}
set over [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    if {[$net getName] in $gained || [$net getName] in $lost} continue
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
        foreach zone $zones zone_pin $zone_pins {
            if {[overlaps $box $zone]} {
                if {[$net getName] ni $blockers} { lappend blockers [$net getName] }
                dict lappend over [$net getName] $zone_pin
            }
        }
    }
}

# CHANGE FILE
# A net routed again loses its old wire, so every such net must be wired on
# ECO_TOP_LAYER and below, and the layers above keep every shape.
set route [lsort -unique [concat $gained $lost $blockers]]
set top_allowed [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
foreach name $route {
    if {[top_level [$block findNet $name]] > $top_allowed} {
        set where [expr {[dict exists $over $name] ? ", and lies over [lsort -unique [dict get $over $name]]" : ""}]
        fail "net $name is wired above $::env(ECO_TOP_LAYER), so routing it again would change the layers above$where"
    }
}
set file [open $::env(ECO_CHANGE) w]
puts $file "cells [llength [$block getInsts]]"
foreach move $resolved { puts $file "pin [join $move { }]" }
foreach name $new_nets { puts $file "new $name" }
set highest 0
foreach name $route {
    set net [$block findNet $name]
    set why [expr {$name in $blockers ? "over a pin" : ($name in $gained ? ($name in $lost ? "gains and loses pins" : "gains pins") : "loses pins")}]
    set level [top_level $net]
    set highest [expr {max($highest, $level)}]
    puts $file "route $name $level $why"
}
close $file
set tie_count [llength [lsearch -all -regexp $route {^spare_\d+_low_\d+$}]]
puts "metal-nets: [llength $resolved] pins moved on [llength $spares] spare cells and [expr {[llength [lsort -unique [lmap move $resolved { lindex $move 0 }]]] - [llength $spares]}] other cells,\
    [llength $new_nets] new nets, [llength $route] nets to route again ($tie_count tie nets, [llength $blockers] over a pin: [lsort $blockers]),\
    wired up to routing level $highest, in [expr {[clock seconds] - $start_time}] s"
