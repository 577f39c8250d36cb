source flow/read_design.tcl
read_db $::env(SPARES_START)
apply_router_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)
source flow/route_layers.tcl
source flow/extract.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# GROUP CONTENTS
# One line per kind: kind, master, count. The tie line gives the tie cells
# that hold every input of the group low.
set kinds {}
set file [open $::env(SPARES_GROUP)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line kind master count
    if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
    if {$kind eq "tie"} {
        set tie_master $master
        set tie_count $count
    } else {
        lappend kinds $kind $master $count
    }
}
close $file
if {![info exists tie_master]} { error "spares: $::env(SPARES_GROUP) names no tie cell" }

# KEEP-OUT
# No group goes where the release's global route overflowed (the store
# channels and the estimate channel), nor within SPARES_KEEP_OUT um of it.
# The overflowing gcells are marked on a 10 um map.
set bin [expr {10 * $dbu}]
set keep_out [expr {round($::env(SPARES_KEEP_OUT) * $dbu)}]
set blocked [dict create]
set file [open $::env(SPARES_CONGESTION)]
set overflow 0
while {[gets $file line] >= 0} {
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} continue
    incr overflow
    set bx0 [expr {int(($x0 * $dbu - $keep_out) / $bin)}]
    set bx1 [expr {int(($x1 * $dbu + $keep_out) / $bin)}]
    set by0 [expr {int(($y0 * $dbu - $keep_out) / $bin)}]
    set by1 [expr {int(($y1 * $dbu + $keep_out) / $bin)}]
    for {set bx $bx0} {$bx <= $bx1} {incr bx} {
        for {set by $by0} {$by <= $by1} {incr by} { dict set blocked "$bx $by" 1 }
    }
}
close $file
if {$overflow == 0} { error "spares: no overflowing gcell read from $::env(SPARES_CONGESTION)" }
puts "spares: $overflow overflowing gcells keep out [dict size $blocked] bins of 10 um"

# Nor does a group go within SPARES_CRITICAL_KEEP_OUT um of a cell on a path
# with less than SPARES_CRITICAL_SLACK ns of setup slack in release 1.1's own
# timing. Detailed routing moves the wires that cross new pins, and on the
# first layouts that cost ECO 1's read multiplexer 0.07 ns, from +0.038 to
# -0.039 ns at sign-off.
read_spef -corner slow $::env(SPARES_SPEF_SLOW)
set reach [expr {round($::env(SPARES_CRITICAL_KEEP_OUT) * $dbu)}]
set critical [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(SPARES_CRITICAL_SLACK)] {
    foreach point [get_property $path_end points] {
        set pin_name [get_full_name [get_property $point pin]]
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$inst eq "NULL" || [dict exists $critical [$inst getName]]} continue
        dict set critical [$inst getName] 1
        set box [$inst getBBox]
        for {set bx [expr {([$box xMin] - $reach) / $bin}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
            for {set by [expr {([$box yMin] - $reach) / $bin}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
                dict set blocked "$bx $by" 1
            }
        }
    }
}
puts "spares: [dict size $critical] cells on paths under $::env(SPARES_CRITICAL_SLACK) ns, [dict size $blocked] bins kept out in all"

# START
set start_count [llength [$block getInsts]]
set fill_before 0
set fill_area_before 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        incr fill_before
        set fill_area_before [expr {$fill_area_before + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
}
set decap_before [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_decap*]]

# ROW SEGMENTS
# Rows are cut at the macros and their halos, so a point on a row segment
# is never inside a halo. The segments are cut again at the keep-out.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set by [expr {int(([$box yMin] + [$box yMax]) / 2 / $bin)}]
    set start {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $bin} {
        set free [expr {![dict exists $blocked "[expr {$x / $bin}] $by"]}]
        if {$free && $start eq {}} {
            set start $x
        } elseif {!$free && $start ne {}} {
            lappend segments [list $start $x [$box yMin] [$box yMax]]
            set start {}
        }
    }
    if {$start ne {}} { lappend segments [list $start [$box xMax] [$box yMin] [$box yMax]] }
}

# GRID
# A regular grid over the core. Each square takes one group at the row point
# nearest to the middle of its free row length, if at least SPARES_MIN_ROWS of
# the square is standard-cell rows outside the keep-out. Squares inside
# the dense boxes (the register file and the sequencer) are split in four.
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARES_PITCH) * $dbu)}]
set dense {}
foreach {x0 y0 x1 y1} $::env(SPARES_DENSE_BOXES) {
    lappend dense [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
}

proc in_dense {x y} {
    global dense
    foreach box $dense {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

set squares {}
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $pitch} {
        if {[in_dense [expr {$x + $pitch / 2}] [expr {$y + $pitch / 2}]]} {
            set half [expr {$pitch / 2}]
            foreach {dx dy} [list 0 0 $half 0 0 $half $half $half] {
                lappend squares [list [expr {$x + $dx}] [expr {$y + $dy}] $half]
            }
        } else {
            lappend squares [list $x $y $pitch]
        }
    }
}

proc square_target {square} {
    global segments core
    lassign $square x0 y0 size
    set x1 [expr {min($x0 + $size, [$core xMax])}]
    set y1 [expr {min($y0 + $size, [$core yMax])}]
    set length 0.0
    set sum_x 0.0
    set sum_y 0.0
    set pieces {}
    foreach segment $segments {
        lassign $segment sx0 sx1 sy0 sy1
        if {$sy0 < $y0 || $sy1 > $y1} continue
        set left [expr {max($sx0, $x0)}]
        set right [expr {min($sx1, $x1)}]
        if {$right <= $left} continue
        set piece [expr {double($right - $left)}]
        set length [expr {$length + $piece}]
        set sum_x [expr {$sum_x + $piece * ($left + $right) / 2.0}]
        set sum_y [expr {$sum_y + $piece * ($sy0 + $sy1) / 2.0}]
        lappend pieces [list $left $right $sy0 $sy1]
    }
    if {$length == 0} { return {} }
    set row_height [expr {[lindex $segments 0 3] - [lindex $segments 0 2]}]
    set share [expr {$length * $row_height / (double($x1 - $x0) * ($y1 - $y0))}]
    if {$share < $::env(SPARES_MIN_ROWS)} { return {} }
    set mean_x [expr {$sum_x / $length}]
    set mean_y [expr {$sum_y / $length}]
    set best {}
    set best_distance 1e30
    foreach piece $pieces {
        lassign $piece left right bottom top
        set px [expr {min(max($mean_x, $left), $right)}]
        set py [expr {($bottom + $top) / 2.0}]
        set distance [expr {abs($px - $mean_x) + abs($py - $mean_y)}]
        if {$distance < $best_distance} {
            set best [list [expr {round($px)}] [expr {round($py)}]]
            set best_distance $distance
        }
    }
    return $best
}

set targets {}
foreach square $squares {
    set target [square_target $square]
    if {[llength $target]} { lappend targets $target }
}
puts "spares: [llength $squares] squares, [llength $targets] groups"

# FREE SITES
# The free sites are where the fill cells stand, as runs along each row with
# the row's orientation, kept by row.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set runs [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
}
set gap_count 0
dict for {y pieces} $runs {
    set pieces [lsort -integer -index 0 $pieces]
    set merged {}
    lassign [lindex $pieces 0] left right orient
    foreach piece [lrange $pieces 1 end] {
        lassign $piece x0 x1
        if {$x0 == $right} {
            set right $x1
        } else {
            lappend merged [list $left $right $orient]
            set left $x0
            set right $x1
        }
    }
    lappend merged [list $left $right $orient]
    dict set runs $y $merged
    incr gap_count [llength $merged]
}
set run_rows [lsort -integer [dict keys $runs]]
puts "spares: $gap_count runs of free sites"

# GROUPS
# Every input of a group hangs on one of its tie cells, at most
# SPARES_TIE_LOADS to a tie. Outputs stay unconnected, and the flops' clock
# pins are tied off like the rest, so a later fix connects a leaf of the
# clock tree to them.
remove_fillers
global_route -start_incremental

# Each cell, widest first, takes the free run nearest to the group's point
# that is wide enough, at the end of the run nearer the point. The search
# starts in a window of SPARES_WINDOW um around the point and widens until
# every cell has a place.
proc place_cell {inst tx ty reach} {
    global runs run_rows site_width blocked bin
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance 1e30
    foreach y $run_rows {
        if {abs($y - $ty) > $reach} continue
        set index 0
        foreach run [dict get $runs $y] {
            lassign $run x0 x1
            if {$x1 - $x0 >= $width && $x1 > $tx - $reach && $x0 < $tx + $reach} {
                set px [expr {min(max($tx, $x0), $x1 - $width)}]
                if {[dict exists $blocked "[expr {$px / $bin}] [expr {$y / $bin}]"]} {
                    incr index
                    continue
                }
                set distance [expr {abs($y - $ty) + abs($px - $tx)}]
                if {$distance < $best_distance} {
                    set best [list $y $index]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    if {$best eq {} || $best_distance > $reach} { return 0 }
    lassign $best y index
    set row_runs [dict get $runs $y]
    lassign [lindex $row_runs $index] x0 x1 orient
    if {$tx <= $x0} {
        set x $x0
    } elseif {$tx >= $x1 - $width} {
        set x [expr {$x1 - $width}]
    } else {
        set x [expr {$x0 + (($tx - $x0) / $site_width) * $site_width}]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set remaining {}
    if {$x > $x0} { lappend remaining [list $x0 $x $orient] }
    if {$x + $width < $x1} { lappend remaining [list [expr {$x + $width}] $x1 $orient] }
    dict set runs $y [lreplace $row_runs $index $index {*}$remaining]
    return 1
}

proc place_group {cells target} {
    global dbu
    lassign $target tx ty
    set cells [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells]
    foreach inst $cells {
        set reach [expr {round($::env(SPARES_WINDOW) * $dbu)}]
        while {![place_cell $inst $tx $ty $reach]} {
            set reach [expr {2 * $reach}]
            if {$reach > 4000 * $dbu} { error "spares: no free run for [$inst getName]" }
        }
    }
}

set spares {}
set ties {}
set group 0
foreach target $targets {
    set prefix [format spare_%03d $group]
    set group_cells {}
    foreach {kind master count} $kinds {
        for {set index 1} {$index <= $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
            lappend group_cells $inst
            lappend spares $inst
        }
    }
    set inputs {}
    foreach inst $group_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
    }
    if {[llength $inputs] > $tie_count * $::env(SPARES_TIE_LOADS)} {
        error "spares: [llength $inputs] inputs need more than $tie_count tie cells"
    }
    set tie_nets {}
    for {set index 1} {$index <= $tie_count} {incr index} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie_$index]
        set net [odb::dbNet_create $block ${prefix}_low_$index]
        [$tie findITerm L_LO] connect $net
        lappend tie_nets $net
        lappend group_cells $tie
        lappend ties $tie
    }
    set index 0
    foreach iterm $inputs {
        $iterm connect [lindex $tie_nets [expr {$index % $tie_count}]]
        incr index
    }
    place_group $group_cells $target
    incr group
}
puts "spares: [llength $spares] spare cells and [llength $ties] tie cells in $group groups"
foreach inst [concat $spares $ties] {
    $inst setDoNotTouch 1
}
check_placement

# ROUTING
# The tie nets are new. Detailed routing then mends what the new pins block.
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $reports/spares_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -droute_time_limit $::env(DETAILED_ROUTE_SECONDS)
set antennas [check_antennas -report_file $reports/spares_antennas.txt]

# RESULTS
set fill_after 0
set fill_area_after 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        incr fill_after
        set fill_area_after [expr {$fill_area_after + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
}
set decap_after [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_decap*]]
set spare_area 0
foreach inst [concat $spares $ties] {
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set square_um [expr {double($dbu) * $dbu}]

extract_wires $flow_dir/spares.spef
with_output_to_variable timing {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
}
set file [open $reports/spares_summary.txt w]
puts $file "groups $group, spare cells [llength $spares], tie cells [llength $ties], cell area [format %.1f [expr {$spare_area / $square_um}]] um2"
puts $file "fill cells $fill_before before, $fill_after after, area [format %.1f [expr {$fill_area_before / $square_um}]] and [format %.1f [expr {$fill_area_after / $square_um}]] um2"
puts $file "decap cells $decap_before before, $decap_after after"
puts $file "antenna violations $antennas"
puts $file "final\n$timing"
close $file
set file [open $reports/spares_groups.txt w]
for {set index 0} {$index < $group} {incr index} {
    set prefix [format spare_%03d $index]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [concat $spares $ties] {
        if {![string match ${prefix}_* [$inst getName]]} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    puts $file [format "%s %.1f %.1f" $prefix [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]]
}
close $file
puts $timing
write_db $flow_dir/spares.odb
write_def $flow_dir/spares.def
write_verilog -remove_cells [get_lib_cells $::env(FILL_CELLS)] $flow_dir/spares.v
