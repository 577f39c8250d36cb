# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails run parallel to the Metal5 straps, so they are stacked straight
# up to the TopMetal1 straps. The stacks keep Metal2 to Metal4 at minimum
# width to leave the signal tracks open. The Metal5 straps lie mid-row, one
# row apart, so the stacks pass beside them.
set top_pitch $::env(PDN_TOP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_METAL5_WIDTH) -pitch $::env(PDN_METAL5_PITCH) \
    -spacing [expr {3.78 - $::env(PDN_METAL5_WIDTH)}] -offset $::env(PDN_METAL5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $top_pitch \
    -spacing [expr {$top_pitch / 2 - $::env(PDN_TOP_WIDTH)}] -offset 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2 -min_width_layers {Metal2 Metal3 Metal4}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 over their full
# height, and the Metal5 straps of the core grid cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -failed_via_report $::env(FLOW_DIR)/reports/pdn_failed_vias.txt

# TOPMETAL1 BARS
# From its feed points each rail also spreads sideways on TopMetal1 bars
# along the north and south edges and through the centre. Where a bar crosses
# a strap of the other rail, that strap is cut and bridged under the bar by a
# Metal5 jumper between two of its own Metal5 straps, and the bar's own
# Metal5 straps make room for the jumper.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set top_layer [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set dbu [$tech getDbUnitsPerMicron]
set bar_width [expr {round($::env(PDN_BAR_WIDTH) * $dbu)}]
set bar_gap [expr {round(5.0 * $dbu)}]
set top_clearance [expr {round(2.0 * $dbu)}]
set metal5_clearance [expr {round(1.0 * $dbu)}]
set metal4 [$tech findLayer Metal4]
set stack_width_limit [expr {round(0.5 * $dbu)}]
set stack_reach [expr {round(20.0 * $dbu)}]
set stack_straps 0
set unjoined_stacks 0

proc stripes {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend found $box }
        }
    }
    return $found
}

# Vias are indexed once by net and by 20 um column, since a search over all
# of them for every crossing takes minutes.
proc index_vias {net} {
    upvar #0 via_index via_index
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            lassign [$box getViaXY] x y
            set layers [lmap shape [$box getViaBoxes] { [$shape getTechLayer] getName }]
            lappend via_index([$net getName],[expr {$x / 20000}]) [list $box $x $y $layers]
        }
    }
}

proc vias_in {net x0 y0 x1 y1 layer} {
    upvar #0 via_index via_index destroyed destroyed
    set found {}
    for {set column [expr {$x0 / 20000}]} {$column <= $x1 / 20000} {incr column} {
        if {![info exists via_index([$net getName],$column)]} continue
        foreach entry $via_index([$net getName],$column) {
            lassign $entry box x y layers
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 || [info exists destroyed($box)]} continue
            if {[$layer getName] in $layers} { lappend found $box }
        }
    }
    return $found
}

proc metal4_pad {via} {
    foreach shape [$via getViaBoxes] {
        if {[[$shape getTechLayer] getName] eq "Metal4"} { return $shape }
    }
    return ""
}

proc remove_via {box} {
    upvar #0 destroyed destroyed
    set destroyed($box) 1
    odb::dbSBox_destroy $box
}

proc cut_stripe {box from to} {
    set swire [$box getSWire]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $box
    if {[$layer getDirection] eq "HORIZONTAL"} {
        if {$from > $x0} { odb::dbSBox_create $swire $layer $x0 $y0 $from $y1 STRIPE }
        if {$to < $x1} { odb::dbSBox_create $swire $layer $to $y0 $x1 $y1 STRIPE }
    } else {
        if {$from > $y0} { odb::dbSBox_create $swire $layer $x0 $y0 $x1 $from STRIPE }
        if {$to < $y1} { odb::dbSBox_create $swire $layer $x0 $to $x1 $y1 STRIPE }
    }
}

proc add_bar {rail y0} {
    upvar #0 block block tech tech dbu dbu top_layer top_layer metal5 metal5 bar_width bar_width
    upvar #0 top_clearance top_clearance metal5_clearance metal5_clearance
    upvar #0 metal4 metal4 stack_width_limit stack_width_limit stack_reach stack_reach
    set net [$block findNet $rail]
    set other [$block findNet [expr {$rail eq "VDD" ? "VSS" : "VDD"}]]
    set core [$block getCoreArea]
    set y1 [expr {$y0 + $bar_width}]
    set low [expr {$y0 - $top_clearance}]
    set high [expr {$y1 + $top_clearance}]
    odb::dbSBox_create [lindex [$net getSWires] 0] $top_layer [$core xMin] $y0 [$core xMax] $y1 STRIPE

    foreach strap [stripes $other $top_layer] {
        if {[$strap yMax] <= $low || [$strap yMin] >= $high} continue
        set x0 [$strap xMin]
        set x1 [$strap xMax]

        # the other rail's own Metal5 straps that land the jumper
        set below ""
        set above ""
        foreach stripe [stripes $other $metal5] {
            if {[$stripe xMax] < $x1 || [$stripe xMin] > $x0} continue
            if {[$stripe yMax] <= $low && ($below eq "" || [$stripe yMax] > [$below yMax])} { set below $stripe }
            if {[$stripe yMin] >= $high && ($above eq "" || [$stripe yMin] < [$above yMin])} { set above $stripe }
        }
        # At the core edge the jumper runs out to the end of the strap, so the
        # rail stacks under the bar still reach it.
        set from [expr {$below eq "" ? [$strap yMin] : $low}]
        set to [expr {$above eq "" ? [$strap yMax] : $high}]
        set jumper_low [expr {$below eq "" ? [$strap yMin] : [$below yMin]}]
        set jumper_high [expr {$above eq "" ? [$strap yMax] : [$above yMax]}]
        foreach via [vias_in $other $x0 $from $x1 $to $top_layer] { remove_via $via }
        cut_stripe $strap $from $to
        odb::dbSBox_create [lindex [$other getSWires] 0] $metal5 $x0 $jumper_low $x1 $jumper_high STRIPE

        # The rail stacks under the jumper lose their single Metal4 cut, which
        # a Metal5 shape that wide would need doubled. Their rows would then
        # hang free, so a Metal4 strap joins each column of stacks to the
        # nearest whole stacks above and below the jumper.
        set via4 [$tech findLayer Via4]
        set columns [dict create]
        foreach via [vias_in $other $x0 $jumper_low $x1 $jumper_high $via4] {
            set pad [metal4_pad $via]
            if {$pad ne "" && [$pad xMax] - [$pad xMin] < $stack_width_limit} {
                dict lappend columns "[$pad xMin] [$pad xMax]" [$pad yMin] [$pad yMax]
            }
            remove_via $via
        }
        dict for {column ends} $columns {
            lassign $column left right
            set bottom [tcl::mathfunc::min {*}$ends]
            set top [tcl::mathfunc::max {*}$ends]
            set below {}
            foreach via [vias_in $other $left [expr {$jumper_low - $stack_reach}] $right [expr {$jumper_low - 1}] $via4] {
                set pad [metal4_pad $via]
                if {[$pad xMax] - [$pad xMin] < $stack_width_limit} { lappend below [$pad yMin] }
            }
            set above {}
            foreach via [vias_in $other $left [expr {$jumper_high + 1}] $right [expr {$jumper_high + $stack_reach}] $via4] {
                set pad [metal4_pad $via]
                if {[$pad xMax] - [$pad xMin] < $stack_width_limit} { lappend above [$pad yMax] }
            }
            set whole [expr {[llength $below] + [llength $above]}]
            if {[llength $below]} { set bottom [tcl::mathfunc::max {*}$below] }
            if {[llength $above]} { set top [tcl::mathfunc::min {*}$above] }
            if {$whole == 0} {
                incr ::unjoined_stacks
                continue
            }
            odb::dbSBox_create [lindex [$other getSWires] 0] $metal4 $left $bottom $right $top STRIPE
            incr ::stack_straps
        }

        # The macro grid's vias are wider than the jumper's clearance, so they
        # go by their extent rather than their centre.
        set left [expr {$x0 - $metal5_clearance}]
        set right [expr {$x1 + $metal5_clearance}]
        set reach [expr {round(3.0 * $dbu)}]
        foreach via [vias_in $net [expr {$left - $reach}] $jumper_low [expr {$right + $reach}] $jumper_high $metal5] {
            if {[$via xMax] > $left && [$via xMin] < $right} { remove_via $via }
        }
        foreach stripe [stripes $net $metal5] {
            if {[$stripe yMax] <= $jumper_low || [$stripe yMin] >= $jumper_high} continue
            if {[$stripe xMax] <= $left || [$stripe xMin] >= $right} continue
            cut_stripe $stripe $left $right
        }
    }
}

set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set bars [dict create \
    VDD [list [expr {[$core yMax] - $bar_width}] [expr {$middle + $bar_gap / 2}] [$core yMin]] \
    VSS [list [expr {[$core yMax] - 2 * $bar_width - $bar_gap}] [expr {$middle - $bar_gap / 2 - $bar_width}] \
             [expr {[$core yMin] + $bar_width + $bar_gap}]]]
index_vias [$block findNet VDD]
index_vias [$block findNet VSS]
dict for {rail places} $bars {
    foreach y $places { add_bar $rail $y }
}
puts "supply bars: $stack_straps Metal4 straps join the rail stacks under the jumpers, $unjoined_stacks columns found no whole stack"

# FEED POINTS
# The chip feeds each rail at five TopMetal1 points, the corners and the
# centre of the block, on that rail's bars. They are its only supply pins.
proc feed_pins {rail places} {
    upvar #0 block block top_layer top_layer bar_width bar_width
    set net [$block findNet $rail]
    set core [$block getCoreArea]
    set bterm [odb::dbBTerm_create $net $rail]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    lassign $places north centre south
    set west [$core xMin]
    set east [expr {[$core xMax] - $bar_width}]
    set middle [expr {([$core xMin] + [$core xMax] - $bar_width) / 2}]
    foreach {x y} [list $west $north $east $north $west $south $east $south $middle $centre] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer $x $y [expr {$x + $bar_width}] [expr {$y + $bar_width}]
        $pin setPlacementStatus FIRM
    }
}
dict for {rail places} $bars { feed_pins $rail $places }
