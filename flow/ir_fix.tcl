# LIBRARIES AND DESIGN
# The drop is solved at the typical corner, whose power and supply sign-off
# takes, so the libraries of all three corners are read here and not by
# read_design.tcl, which defines slow and fast alone.
set corners {slow fast typ}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(FLOW_DIR)/eco.odb
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} { source $::env(PNR_SETTINGS) }
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/repair_modes.tcl
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)
source flow/route_layers.tcl
source flow/extract.tcl
source flow/clock_report.tcl

set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
set work $flow_dir/irfix
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set ir_corner $::env(IRFIX_CORNER)
set supply $::env(IRFIX_SUPPLY)
set started [clock seconds]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# Clock sinks of clk as the skew counts them: register clock pins and the
# macros' clock pins.
proc clock_sinks {} {
    set sinks [all_registers -clock_pins -rise_clock [get_clocks clk]]
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    foreach pin [get_pins -of_objects $macros -filter "name =~ *CLK"] {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk] >= 0} { lappend sinks $pin }
    }
    return $sinks
}

proc timing {tag} {
    report_clock_arrivals clk $::reports/irfix_clock_$tag.txt
    set file [open $::reports/irfix_clock_$tag.txt]
    set text [read $file]
    close $file
    if {![regexp {clk skew with the macro pins: ([-\d.]+) ns} $text -> skew]} {
        error "no clk skew in $::reports/irfix_clock_$tag.txt"
    }
    set arrivals [lmap sink [clock_sinks] { get_property $sink arrival_max_rise }]
    return [dict create \
        setup [format %.3f [worst_slack -max -corner slow]] \
        tns [format %.3f [total_negative_slack -max -corner slow]] \
        hold [format %.3f [worst_slack -min]] \
        skew [format %.3f $skew] \
        early [tcl::mathfunc::min {*}$arrivals] late [tcl::mathfunc::max {*}$arrivals]]
}

# The worst setup and hold slack must not fall and the skew must not grow,
# to the picosecond that the reports give. TNS is reported and not judged:
# any net routed again moves its neighbours' coupling, and with it TNS, by a
# picosecond or so either way.
proc worse {now then} {
    set found {}
    foreach key {setup hold} {
        if {[dict get $now $key] < [dict get $then $key]} { lappend found "$key [dict get $then $key] to [dict get $now $key]" }
    }
    if {[dict get $now skew] > [dict get $then skew]} { lappend found "skew [dict get $then skew] to [dict get $now skew]" }
    return $found
}

# EXTRACTED TIMING
set capacitance {typ 1.0 slow 1.12 fast 0.88}
extract_wires $work/before.spef $capacitance
set timing_before [timing before]
puts "timing before: $timing_before"

# VIRUS ACTIVITY
# The dump holds the overlap window alone, and the bounds keep out the
# values that $dumpoff writes at its close.
source $work/window.tcl
with_output_to_variable vcd_text {
    read_vcd -nets -scope $::env(IRFIX_SCOPE) -begin_time $window_begin -end_time $window_end $work/virus.vcd
}
with_output_to_variable annotation { report_activity_annotation }
puts "$vcd_text\n$annotation"
set pins [dict create]
foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)\s*$} $annotation] {
    dict set pins $source $count
}
set total_pins [tcl::mathop::+ 0 {*}[dict values $pins]]
if {$total_pins == 0 || ![dict exists $pins vcd]} {
    error "the dump gave no pin its activity (scope $::env(IRFIX_SCOPE))"
}
set annotated [expr {100.0 * [dict get $pins vcd] / $total_pins}]
if {$annotated < $::env(IRFIX_MIN_VCD)} {
    error [format "the dump gave activity to %.1f%% of the pins, under %s%%" $annotated $::env(IRFIX_MIN_VCD)]
}
report_power -corner $ir_corner > $reports/irfix_power.txt

# DROP MAP
# Each rail is fed only at its five supply pins, as in every IR analysis of
# the block.
proc solve_rails {tag} {
    global block dbu work ir_corner supply
    foreach rail {VDD VSS} volts [list $supply 0.0] {
        set sources $work/sources_$rail.txt
        set file [open $sources w]
        set count 0
        foreach pin [[$block findBTerm $rail] getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set size [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
                puts $file "$x,$y,$size,$volts"
                incr count
            }
        }
        close $file
        if {$count != 5} { error "$rail has $count feed points, not its five supply pins" }
        set_pdnsim_net_voltage -net $rail -voltage $volts -corner $ir_corner
        analyze_power_grid -net $rail -corner $ir_corner -vsrc $sources -voltage_file $work/${tag}_$rail.csv
    }
}

proc hot_spots {tag share} {
    set spots {}
    foreach rail {VDD VSS} {
        set exclude {}
        foreach box $::exhausted($rail) {
            lappend exclude --exclude [join [lmap value $box { expr {double($value) / $::dbu} }] ,]
        }
        set found [exec python3 flow/ir_fix.py hotspots --voltages $::work/${tag}_$rail.csv --rail $rail \
            --supply $::supply --share $share --link $::env(IRFIX_HOT_LINK) \
            --margin $::env(IRFIX_HOT_MARGIN) --most $::env(IRFIX_HOT_MOST) {*}$exclude]
        foreach line [split [string trim $found] "\n"] {
            if {$line eq ""} continue
            lassign $line spot_rail drop count x0 y0 x1 y1
            lappend spots [list $spot_rail $drop $count [um $x0] [um $y0] [um $x1] [um $y1]]
        }
    }
    return $spots
}

set exhausted(VDD) {}
set exhausted(VSS) {}
solve_rails before

# STACK VIAS
# A new stack joins a Metal1 rail to the nearest Metal5 strap of its own
# rail: one cut each on Via1 to Via3 at the rail, a Metal4 jog along a track
# to the strap, and two Via4 cuts, which the strap's width asks for. Pads are
# the layer's least width and as long as its least area needs. The Metal2
# pad is fill, as the grid's own pads are, since the placement check takes
# any other supply shape on Metal2 over a cell as a blocked pin layer; for
# that reason no stack jogs on Metal2.
proc cut_size {layer} {
    foreach via [$::tech getVias] {
        set cuts {}
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer} { lappend cuts [expr {[$box xMax] - [$box xMin]}] }
        }
        if {[llength $cuts] == 1} { return [lindex $cuts 0] }
    }
    error "no via of the kit has a single $layer cut"
}

proc make_via {name lower cut upper cut_offsets lower_box upper_box} {
    set via [$::block findVia $name]
    if {$via ne "NULL"} { return $via }
    set via [odb::dbVia_create $::block $name]
    odb::dbBox_create $via [$::tech findLayer $lower] {*}$lower_box
    set half [expr {[cut_size $cut] / 2}]
    foreach offset $cut_offsets {
        odb::dbBox_create $via [$::tech findLayer $cut] -$half [expr {$offset - $half}] $half [expr {$offset + $half}]
    }
    odb::dbBox_create $via [$::tech findLayer $upper] {*}$upper_box
    return $via
}

set half_width [expr {[[$tech findLayer Metal2] getWidth] / 2}]
set pad_half [expr {[[$tech findLayer Metal2] getArea] / (2 * $half_width) / 2}]
set enclosed [expr {[cut_size Via1] / 2 + 50}]
set cut_pitch [expr {[cut_size Via4] + [[$tech findLayer Via4] getSpacing]}]
set strap_enclosed [expr {$cut_pitch / 2 + [cut_size Via4] / 2 + 55}]
set narrow [list -$half_width -$enclosed $half_width $enclosed]
set flat [list -$pad_half -$half_width $pad_half $half_width]
make_via irfix_via1 Metal1 Via1 Metal2 {0} [list -$enclosed -$enclosed $enclosed $enclosed] $narrow
make_via irfix_via2 Metal2 Via2 Metal3 {0} $narrow $flat
make_via irfix_via3 Metal3 Via3 Metal4 {0} $flat $narrow
make_via irfix_via4 Metal4 Via4 Metal5 [list [expr {-$cut_pitch / 2}] [expr {$cut_pitch / 2}]] \
    [list -$half_width -$strap_enclosed $half_width $strap_enclosed] [list -$enclosed -$strap_enclosed $enclosed $strap_enclosed]

# Parts of one stack at x from the rail at rail_y to the strap at via_y:
# vias by name and place, and rectangles by layer and shape type.
proc stack_parts {x rail_y via_y} {
    global half_width pad_half enclosed strap_enclosed
    set left [expr {$x - $half_width}]
    set right [expr {$x + $half_width}]
    set low [expr {min($rail_y - $enclosed, $via_y - $strap_enclosed)}]
    set high [expr {max($rail_y + $enclosed, $via_y + $strap_enclosed)}]
    return [list [list via irfix_via1 $x $rail_y] \
                [list rect Metal2 $left [expr {$rail_y - $pad_half}] $right [expr {$rail_y + $pad_half}] DRCFILL] \
                [list via irfix_via2 $x $rail_y] [list via irfix_via3 $x $rail_y] \
                [list rect Metal4 $left $low $right $high STRIPE] [list via irfix_via4 $x $via_y]]
}

proc part_shapes {parts} {
    set shapes {}
    foreach part $parts {
        if {[lindex $part 0] eq "rect"} {
            lappend shapes [lrange $part 1 5]
            continue
        }
        lassign $part kind name x y
        foreach box [[$::block findVia $name] getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $shapes
}

# RAIL GEOMETRY
# Metal1 rails, the Via1 cuts of the existing stacks by rail, and the Metal5
# shapes wide enough to take two Via4 cuts.
proc index_rail {rail} {
    global rails stacks straps
    set net [$::block findNet $rail]
    set rails($rail) {}
    set straps($rail) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                foreach shape [$box getViaBoxes] {
                    if {[[$shape getTechLayer] getName] eq "Via1"} { lappend stacks($rail,$y) $x }
                }
                continue
            }
            set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            switch [[$box getTechLayer] getName] {
                Metal1 { lappend rails($rail) $coords }
                Metal5 { lappend straps($rail) $coords }
            }
        }
    }
    foreach key [array names stacks $rail,*] { set stacks($key) [lsort -integer -unique $stacks($key)] }
}
index_rail VDD
index_rail VSS

# OBSTACLES
# Signal wires and both rails' own shapes on Metal2 to Metal4 and the cut
# layers, in 2 um bins, for the hot spots of a round. A new stack keeps the
# spacing of the layer's table from all of them (0.24 um from shapes 0.39 um
# wide and up, 0.6 um from 10 um), and the router's check then has the last
# word.
set bin 2000
set checked_layers {Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4}
foreach layer $checked_layers {
    set spacing($layer) [[$tech findLayer $layer] getSpacing]
}

proc add_obstacle {layer x0 y0 x1 y1 areas} {
    global bin obstacles
    foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {$x1 < $ax0 || $x0 > $ax1 || $y1 < $ay0 || $y0 > $ay1} continue
        for {set bx [expr {max($x0, $ax0) / $bin}]} {$bx <= min($x1, $ax1) / $bin} {incr bx} {
            for {set by [expr {max($y0, $ay0) / $bin}]} {$by <= min($y1, $ay1) / $bin} {incr by} {
                lappend obstacles($layer,$bx,$by) [list $x0 $y0 $x1 $y1]
            }
        }
    }
}

proc collect_obstacles {areas} {
    global obstacles checked_layers
    array unset obstacles
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                    foreach part $parts {
                        set layer [[$part getTechLayer] getName]
                        if {$layer in $checked_layers} {
                            add_obstacle $layer [$part xMin] [$part yMin] [$part xMax] [$part yMax] $areas
                        }
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set extent [$wire getBBox]
        set near 0
        foreach area $areas {
            lassign $area ax0 ay0 ax1 ay1
            if {[$extent xMax] >= $ax0 && [$extent xMin] <= $ax1 && [$extent yMax] >= $ay0 && [$extent yMin] <= $ay1} { set near 1 }
        }
        if {!$near} continue
        $walker begin $wire
        while {[$walker next $shape]} {
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
                if {$layer in $checked_layers} {
                    add_obstacle $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $areas
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $checked_layers} continue
                add_obstacle $layer [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                    [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}] $areas
            }
        }
    }
}

proc blocking_layer {shapes} {
    global bin obstacles spacing
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {![info exists spacing($layer)]} continue
        set metal [string match Metal* $layer]
        for {set bx [expr {($x0 - 600) / $bin}]} {$bx <= ($x1 + 600) / $bin} {incr bx} {
            for {set by [expr {($y0 - 600) / $bin}]} {$by <= ($y1 + 600) / $bin} {incr by} {
                if {![info exists obstacles($layer,$bx,$by)]} continue
                foreach other $obstacles($layer,$bx,$by) {
                    lassign $other ox0 oy0 ox1 oy1
                    set gap $spacing($layer)
                    if {$metal} {
                        set narrow [expr {min($ox1 - $ox0, $oy1 - $oy0)}]
                        if {$narrow >= 10000} {
                            set gap 600
                        } elseif {$narrow >= 390} {
                            set gap 240
                        }
                    }
                    if {$ox0 < $x1 + $gap && $ox1 > $x0 - $gap && $oy0 < $y1 + $gap && $oy1 > $y0 - $gap} { return $layer }
                }
            }
        }
    }
    return ""
}

# NEW STACKS
# Along each rail in a hot spot, a stretch between two stacks that is longer
# than IRFIX_STACK_GAP gets a stack near its middle, on the first Metal2
# track there that clears the wires, with its Via4 pair at the first place in
# the strap that does. Stacks of a round keep apart from each other as from
# the wires.
lassign [[$block findTrackGrid [$tech findLayer Metal2]] getGridPatternX 0] track_origin track_count track_step
lassign [[$block findTrackGrid [$tech findLayer Metal3]] getGridPatternY 0] row_track_origin row_track_count row_track_step
set added_stacks {}
set unplaced {}

proc add_stacks {rail x0 y0 x1 y1} {
    global rails stacks straps track_origin track_step row_track_origin row_track_step strap_enclosed added_stacks
    set swire [lindex [[$::block findNet $rail] getSWires] 0]
    set gap [um $::env(IRFIX_STACK_GAP)]
    set search [um $::env(IRFIX_STACK_SEARCH)]
    set reach [um $::env(IRFIX_JOG_REACH)]
    set count 0
    foreach rail_box $rails($rail) {
        lassign $rail_box rx0 ry0 rx1 ry1
        set rail_y [expr {($ry0 + $ry1) / 2}]
        if {$rail_y < $y0 || $rail_y > $y1 || $rx1 < $x0 || $rx0 > $x1} continue
        if {![info exists stacks($rail,$rail_y)]} continue
        set xs $stacks($rail,$rail_y)
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set middle [expr {($left + $right) / 2}]
            if {$right - $left < $gap || $middle < $x0 || $middle > $x1} continue
            set track [expr {$track_origin + round(double($middle - $track_origin) / $track_step) * $track_step}]
            set blocked [dict create]
            set placed 0
            set tries {}
            set limit [expr {min($search, ($right - $left) / 2 - 2000)}]
            for {set step 0} {$step * $track_step <= $limit} {incr step} {
                lappend tries [expr {$track + $step * $track_step}]
                if {$step > 0} { lappend tries [expr {$track - $step * $track_step}] }
            }
            foreach x $tries {
                if {$x - 1000 < $rx0 || $x + 1000 > $rx1} continue

                # places under the rail's own Metal5 shapes in reach, on the
                # Metal3 track grid, nearest first
                set targets {}
                foreach strap $straps($rail) {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$sx0 > $x - 500 || $sx1 < $x + 500} continue
                    set first [expr {$row_track_origin + (($sy0 + $strap_enclosed - $row_track_origin + $row_track_step - 1) / $row_track_step) * $row_track_step}]
                    for {set via_y $first} {$via_y <= $sy1 - $strap_enclosed} {incr via_y $row_track_step} {
                        if {abs($via_y - $rail_y) <= $reach} { lappend targets [list [expr {abs($via_y - $rail_y)}] $via_y] }
                    }
                }
                set parts {}
                foreach target [lsort -integer -index 0 $targets] {
                    set parts [stack_parts $x $rail_y [lindex $target 1]]
                    set layer [blocking_layer [part_shapes $parts]]
                    if {$layer eq ""} break
                    dict incr blocked $layer
                    set parts {}
                }
                if {[llength $parts] == 0} continue

                set made {}
                foreach part $parts {
                    if {[lindex $part 0] eq "via"} {
                        lassign $part kind name via_x via_y
                        lappend made [odb::dbSBox_create $swire [$::block findVia $name] $via_x $via_y STRIPE]
                    } else {
                        lassign $part kind layer bx0 by0 bx1 by1 type
                        lappend made [odb::dbSBox_create $swire [$::tech findLayer $layer] $bx0 $by0 $bx1 $by1 $type]
                    }
                }
                foreach shape [part_shapes $parts] {
                    if {[lindex $shape 0] in $::checked_layers} { add_obstacle {*}$shape [list [lrange $shape 1 4]] }
                }
                lappend added_stacks [list $rail $x $rail_y $parts $made]
                lappend stacks($rail,$rail_y) $x
                incr count
                set placed 1
                break
            }
            if {!$placed} {
                lappend ::unplaced [list $rail $middle $rail_y [lsort -stride 2 -index 1 -integer -decreasing $blocked]]
            }
        }
        set stacks($rail,$rail_y) [lsort -integer -unique $stacks($rail,$rail_y)]
    }
    return $count
}

proc remove_stacks {positions} {
    global added_stacks stacks
    foreach position [lsort -integer -decreasing -unique $positions] {
        lassign [lindex $added_stacks $position] rail x rail_y parts made
        foreach box $made { odb::dbSBox_destroy $box }
        set stacks($rail,$rail_y) [lsearch -all -inline -not -exact $stacks($rail,$rail_y) $x]
        set added_stacks [lreplace $added_stacks $position $position]
    }
}

# The router's check of each hot spot. A stack that a violation of its rail
# touches is taken out again, and the area is checked once more.
proc violations {file} {
    set found {}
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {entry type sources x0 y0 x1 y1 layer} [regexp -all -inline \
            {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
        lappend found [list $type $sources [um $x0] [um $y0] [um $x1] [um $y1] $layer]
    }
    if {[llength $found] != [regexp -all {violation type} $text]} { error "cannot read the router's check $file" }
    return $found
}

proc check_stacks {areas round} {
    global added_stacks work
    set removed 0
    set index 0
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        incr index
        for {set pass 1} {$pass <= 3} {incr pass} {
            set file $work/drc_round${round}_area${index}_pass$pass.rpt
            drt::check_drc -output_file $file -box [list $x0 $y0 $x1 $y1]
            set doomed {}
            foreach violation [violations $file] {
                lassign $violation type sources vx0 vy0 vx1 vy1 layer
                set position 0
                foreach stack $added_stacks {
                    lassign $stack stack_rail x rail_y parts made
                    if {[string match "*net:$stack_rail *" "$sources "]} {
                        foreach shape [part_shapes $parts] {
                            lassign $shape layer_name sx0 sy0 sx1 sy1
                            if {$sx0 - 300 <= $vx1 && $sx1 + 300 >= $vx0 && $sy0 - 300 <= $vy1 && $sy1 + 300 >= $vy0} {
                                lappend doomed $position
                                break
                            }
                        }
                    }
                    incr position
                }
            }
            if {[llength $doomed] == 0} break
            set doomed [lsort -integer -unique $doomed]
            remove_stacks $doomed
            incr removed [llength $doomed]
        }
    }
    return $removed
}

# A stack can land up to IRFIX_STACK_SEARCH from a stretch's middle and
# IRFIX_JOG_REACH above or below its rail, so the obstacles and the check
# reach that far past each hot spot.
set reach [um [expr {$::env(IRFIX_STACK_SEARCH) + $::env(IRFIX_JOG_REACH) + 1.0}]]
set map before
for {set round 1} {$round <= $::env(IRFIX_ROUNDS)} {incr round} {
    set spots [hot_spots $map $::env(IRFIX_HOT_SHARE)]
    set areas {}
    foreach spot $spots {
        lassign $spot rail drop pins x0 y0 x1 y1
        lappend areas [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
    collect_obstacles $areas
    set count 0
    foreach spot $spots {
        lassign $spot rail drop pins x0 y0 x1 y1
        set added [add_stacks $rail $x0 $y0 $x1 $y1]
        if {$added == 0} { lappend exhausted($rail) [list $x0 $y0 $x1 $y1] }
        puts [format "round %d: %s hot spot of %.2f mV, %d pins, at %.0f %.0f to %.0f %.0f um: %d stacks" \
            $round $rail $drop $pins [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] $added]
        incr count $added
    }
    set removed [check_stacks $areas $round]
    puts "round $round: $count stacks added, $removed taken out at the router's check"
    if {$count - $removed > 0} {
        solve_rails round$round
        set map round$round
    }
}
set file [open $reports/irfix_unplaced.txt w]
foreach stretch $unplaced {
    lassign $stretch rail x y blocked
    puts $file [format "%s %.3f %.3f %s" $rail [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $blocked]
}
close $file
puts "stacks: [llength $added_stacks], stretches without room: [llength $unplaced]"
check_placement

# TIMING WITH THE STACKS
# A stack beside a wire adds to its capacitance. Where the worst setup or
# hold slack falls or the skew grows, the stacks within 5 um of the nets on
# the paths now past the old figure go out again (for the skew, the clock
# paths of the sinks now earlier or later than the old extremes), up to three
# times, and then all that are left. The extraction counts neighbours about
# ten tracks away, hence the 5 um.
proc path_nets {kind limit} {
    set nets [dict create]
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 200 -endpoint_path_count 1 -slack_max $limit] {
        foreach point [get_property $path_end points] {
            if {[catch {sta::sta_to_db_pin [get_property $point pin]} iterm] || $iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [$net getName] $net }
        }
    }
    return [dict values $nets]
}

# The timer's fan-in stops at a clock pin, so the clock path is walked back
# net by net through each driver's clock input.
proc clock_path_nets {early late} {
    set nets [dict create]
    foreach sink [clock_sinks] {
        set arrival [get_property $sink arrival_max_rise]
        if {$arrival >= $early && $arrival <= $late} continue
        set net [[sta::sta_to_db_pin $sink] getNet]
        while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            set net NULL
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "CLOCK"} { set net $input }
            }
        }
    }
    return [dict values $nets]
}

proc stacks_near {nets} {
    global added_stacks bin
    set reach 5000
    array set by_bin {}
    set position 0
    foreach stack $added_stacks {
        foreach stack_shape [part_shapes [lindex $stack 3]] {
            lassign $stack_shape layer sx0 sy0 sx1 sy1
            for {set bx [expr {($sx0 - $reach) / $bin}]} {$bx <= ($sx1 + $reach) / $bin} {incr bx} {
                for {set by [expr {($sy0 - $reach) / $bin}]} {$by <= ($sy1 + $reach) / $bin} {incr by} {
                    lappend by_bin($bx,$by) [list $position [expr {$sx0 - $reach}] [expr {$sy0 - $reach}] \
                                                 [expr {$sx1 + $reach}] [expr {$sy1 + $reach}]]
                }
            }
        }
        incr position
    }
    set found [dict create]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $walker begin $wire
        while {[$walker next $shape]} {
            set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    if {![info exists by_bin($bx,$by)]} continue
                    foreach entry $by_bin($bx,$by) {
                        lassign $entry position ax0 ay0 ax1 ay1
                        if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} { dict set found $position 1 }
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

extract_wires $work/stacks.spef $capacitance
set timing_stacks [timing stacks]
puts "timing with the stacks: $timing_stacks"
set stacks_out 0
for {set pass 1} {[llength [worse $timing_stacks $timing_before]] && [llength $added_stacks]} {incr pass} {
    set culprits {}
    if {$pass > 3} {
        set culprits [lsearch -all $added_stacks *]
    } else {
        set nets {}
        if {[dict get $timing_stacks setup] < [dict get $timing_before setup]} {
            lappend nets {*}[path_nets max [expr {[dict get $timing_before setup] - 0.0005}]]
        }
        if {[dict get $timing_stacks hold] < [dict get $timing_before hold]} {
            lappend nets {*}[path_nets min [expr {[dict get $timing_before hold] - 0.0005}]]
        }
        if {[dict get $timing_stacks skew] > [dict get $timing_before skew]} {
            lappend nets {*}[clock_path_nets [dict get $timing_before early] [dict get $timing_before late]]
        }
        set culprits [stacks_near $nets]
    }
    puts "stacks taken out for [join [worse $timing_stacks $timing_before] {, }]: [llength $culprits]"
    if {[llength $culprits] == 0} {
        set culprits [lsearch -all $added_stacks *]
    }
    remove_stacks $culprits
    incr stacks_out [llength $culprits]
    extract_wires $work/stacks.spef $capacitance
    set timing_stacks [timing stacks]
    puts "timing with the stacks: $timing_stacks"
}

solve_rails stacks
set map stacks

set file [open $reports/irfix_stacks.txt w]
foreach stack $added_stacks {
    lassign $stack rail x rail_y
    puts $file [format "%s %.3f %.3f" $rail [expr {double($x) / $dbu}] [expr {double($rail_y) / $dbu}]]
}
close $file

# CLOCK BUFFERS
# A clock buffer in a hot spot of the last map (above IRFIX_CLOCK_SHARE of
# its worst drop) that has another clock buffer within IRFIX_CLOCK_NEIGHBOUR
# moves IRFIX_CLOCK_SPREAD away from it, but stays inside the box of the
# pins on its own nets, so its branch keeps its shape. The buffers that the
# tree stage fixed beside the SRAM clock pins stay where they are.
set spots [hot_spots $map $::env(IRFIX_CLOCK_SHARE)]
set neighbour [um $::env(IRFIX_CLOCK_NEIGHBOUR)]
set spread [um $::env(IRFIX_CLOCK_SPREAD)]
set buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {!$clock} continue
    set box [$inst getBBox]
    lappend buffers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A move shifts the clock of every register below the buffer by a few
# picoseconds. The buffer moves only if none of those registers lies within
# IRFIX_CLOCK_SLACK of negative setup slack, of the worst hold slack, or of
# the earliest or latest clk arrival, so that no figure the stage keeps can
# move with it. No macro may hang below it.
proc safe_to_move {inst figures} {
    set margin $::env(IRFIX_CLOCK_SLACK)
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set sinks [get_fanout -from $outputs -endpoints_only]
    if {[llength $sinks] == 0} { return 0 }
    foreach sink $sinks {
        if {[[[sta::sta_to_db_pin $sink] getInst] isBlock]} { return 0 }
        set arrival [get_property $sink arrival_max_rise]
        if {$arrival < [dict get $figures early] + $margin || $arrival > [dict get $figures late] - $margin} { return 0 }
        foreach pin [get_pins -of_objects [get_cells -of_objects $sink]] {
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {[string is double $setup] && $setup < $margin} { return 0 }
            if {[string is double $hold] && $hold < [dict get $figures hold] + $margin} { return 0 }
        }
    }
    return 1
}

set moves {}
foreach entry $buffers {
    lassign $entry inst x y
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} continue
    set hot 0
    foreach spot $spots {
        lassign $spot rail drop pins x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set hot 1 }
    }
    if {!$hot} continue
    set near {}
    foreach other $buffers {
        lassign $other other_inst other_x other_y
        if {$other_inst ne $inst && hypot($other_x - $x, $other_y - $y) <= $neighbour} { lappend near [list $other_x $other_y] }
    }
    if {[llength $near] == 0 || ![safe_to_move $inst $timing_stacks]} continue

    # away from the neighbours' centre, or up when they share it
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 0 }]] / double([llength $near])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 1 }]] / double([llength $near])}]
    set length [expr {hypot($x - $centre_x, $y - $centre_y)}]
    set dx 0.0
    set dy 1.0
    if {$length > 0} {
        set dx [expr {($x - $centre_x) / $length}]
        set dy [expr {($y - $centre_y) / $length}]
    }

    # the branch: every pin on the buffer's nets
    set bx0 $x; set by0 $y; set bx1 $x; set by1 $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach pin [$net getITerms] {
            set pin_box [[$pin getInst] getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set bx0 [expr {min($bx0, $pin_x)}]; set by0 [expr {min($by0, $pin_y)}]
            set bx1 [expr {max($bx1, $pin_x)}]; set by1 [expr {max($by1, $pin_y)}]
        }
    }
    set target_x [expr {max($bx0, min($bx1, round($x + $dx * $spread)))}]
    set target_y [expr {max($by0, min($by1, round($y + $dy * $spread)))}]
    if {hypot($target_x - $x, $target_y - $y) < $spread / 4} continue
    lassign [$inst getLocation] left bottom
    lappend moves [list $inst $left $bottom [expr {$left + $target_x - $x}] [expr {$bottom + $target_y - $y}]]
}

# ROUTING AFTER MOVES
# Fillers go out while cells move and are placed again after, and only the
# nets that the moves touched are routed again.
proc reroute {edit} {
    global reports
    global_route -start_incremental
    remove_fillers
    uplevel #0 $edit
    detailed_placement
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $reports/irfix_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -droute_time_limit $::env(DETAILED_ROUTE_SECONDS)
}

# The worst drop on either rail in each 10 um square of the last map
proc drop_bins {tag} {
    global work supply dbu
    array set worst {}
    foreach rail {VDD VSS} {
        set handle [open $work/${tag}_$rail.csv]
        gets $handle
        while {[gets $handle line] >= 0} {
            lassign [split $line ,] instance terminal layer x y volts
            set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
            set key "[expr {int($x / 10)}],[expr {int($y / 10)}]"
            if {![info exists worst($key)] || $drop > $worst($key)} { set worst($key) $drop }
        }
        close $handle
    }
    return [array get worst]
}

# Each buffer takes the free row site nearest its target, at least half the
# spread from where it was and in a square of the map that is cooler than
# its own, so that no other cell has to give way and no hotter spot forms.
# A buffer with no such site stays.
proc free_sites {moves} {
    global block dbu spread map
    array set drop [drop_bins $map]
    set bin 10000
    array set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                lappend taken($bx,$by) [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                lappend taken($bx,$by) [list NULL [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set placed {}
    foreach move $moves {
        lassign $move inst from_x from_y target_x target_y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set square "[expr {($from_x + $width / 2) / ($dbu * 10)}],[expr {($from_y + $height / 2) / ($dbu * 10)}]"
        set here [expr {[info exists drop($square)] ? $drop($square) : 0.0}]
        set best ""
        foreach row [$block getRows] {
            lassign [$row getOrigin] row_x row_y
            if {abs($row_y - $target_y) > $spread} continue
            set site [[$row getSite] getWidth]
            set row_end [expr {$row_x + [$row getSiteCount] * $site}]
            set first [expr {$row_x + max(0, ($target_x - $spread - $row_x) / $site) * $site}]
            for {set x $first} {$x <= min($row_end - $width, $target_x + $spread)} {incr x $site} {
                set cost [expr {hypot($x - $target_x, $row_y - $target_y)}]
                if {$best ne "" && $cost >= [lindex $best 0]} continue
                if {hypot($x - $from_x, $row_y - $from_y) < $spread / 2} continue
                set square "[expr {($x + $width / 2) / ($dbu * 10)}],[expr {($row_y + $height / 2) / ($dbu * 10)}]"
                if {[info exists drop($square)] && $drop($square) >= $here} continue
                set free 1
                for {set bx [expr {$x / $bin}]} {$bx <= ($x + $width) / $bin && $free} {incr bx} {
                    for {set by [expr {$row_y / $bin}]} {$by <= ($row_y + $height) / $bin && $free} {incr by} {
                        if {![info exists taken($bx,$by)]} continue
                        foreach other $taken($bx,$by) {
                            lassign $other other_inst ox0 oy0 ox1 oy1
                            if {$other_inst ne $inst && $ox0 < $x + $width && $ox1 > $x && $oy0 < $row_y + $height && $oy1 > $row_y} {
                                set free 0
                                break
                            }
                        }
                    }
                }
                if {$free} { set best [list $cost $x $row_y [$row getOrient]] }
            }
        }
        if {$best eq ""} continue
        lassign $best cost x y orient
        $inst setLocation $x $y
        $inst setOrient $orient
        for {set bx [expr {$x / $bin}]} {$bx <= ($x + $width) / $bin} {incr bx} {
            for {set by [expr {$y / $bin}]} {$by <= ($y + $height) / $bin} {incr by} {
                lappend taken($bx,$by) [list $inst $x $y [expr {$x + $width}] [expr {$y + $height}]]
            }
        }
        lappend placed [list $inst $from_x $from_y $x $y]
    }
    return $placed
}

# The place of every cell is kept, so that a take-back puts each one
# exactly where it was.
set timing_after $timing_stacks
set taken_back {}
set moved {}
if {[llength $moves]} {
    set kept {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} { lappend kept [list $inst {*}[$inst getLocation] [$inst getOrient]] }
    }
    reroute { set moved [free_sites $moves] }
    puts "moved [llength $moved] of [llength $moves] clock buffers: [lmap move $moved { [lindex $move 0] getName }]"
    extract_wires $work/moved.spef $capacitance
    set timing_after [timing moved]
    puts "timing with the moves: $timing_after"
    set taken_back [worse $timing_after $timing_stacks]

    # A moved buffer's driver sees a new wire and draws more or less, so the
    # moves must not raise any region's worst drop either.
    solve_rails moved
    set risen [exec python3 flow/ir_fix.py risen --floorplan $flow_dir/floorplan.json --before $work/$map \
        --after $work/moved --supply $supply]
    foreach line [split [string trim $risen] "\n"] {
        if {$line ne ""} { lappend taken_back "drop in $line" }
    }
    if {[llength $taken_back]} {
        puts "moves taken back: [join $taken_back {, }]"
        reroute {
            foreach entry $kept {
                lassign $entry inst x y orient
                if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
                    $inst setLocation $x $y
                    $inst setOrient $orient
                }
            }
        }
        extract_wires $work/after.spef $capacitance
        set timing_after [timing after]
    }
}
set file [open $reports/irfix_moves.txt w]
foreach move $moved {
    lassign $move inst from_x from_y to_x to_y
    puts $file [format "%s %s from %.2f %.2f to %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}]]
}
if {[llength $taken_back]} { puts $file "taken back: [join $taken_back {, }]" }
close $file

# DROP AFTER
solve_rails after
exec python3 flow/ir_fix.py regions --floorplan $flow_dir/floorplan.json --before $work/before --after $work/after \
    --stacks $reports/irfix_stacks.txt --unplaced $reports/irfix_unplaced.txt --supply $supply --corner $ir_corner \
    --limits signoff/$::env(TOP).limits.toml --out $reports/irfix_regions.txt
check_placement
drt::check_drc -output_file $reports/irfix_final_drc.rpt
set markers [llength [violations $reports/irfix_final_drc.rpt]]
set lost [worse $timing_after $timing_before]

# RESULTS
set file [open $reports/irfix_summary.txt w]
puts $file "stacks added: [llength $added_stacks] ($stacks_out more taken out again for timing)"
puts $file "clock buffers moved: [llength $moved][expr {[llength $taken_back] ? ", taken back ([join $taken_back {, }])" : ""}]"
foreach {name figures} [list before $timing_before "with the stacks" $timing_stacks after $timing_after] {
    puts $file [format "%-16s setup %s ns (TNS %s), hold %s ns, clk skew %s ns" $name \
        [dict get $figures setup] [dict get $figures tns] [dict get $figures hold] [dict get $figures skew]]
}
puts $file "router's check of the whole block: $markers violations"
puts $file "run time: [expr {[clock seconds] - $started}] s"
close $file
if {$markers > 0} { error "the router's check finds $markers violations, see $reports/irfix_final_drc.rpt" }
if {[llength $lost]} { error "the stage lost timing: [join $lost {, }]" }

# The extractions are not kept, since the finish stage makes its own.
file delete {*}[glob -nocomplain $work/*.spef]
write_db $flow_dir/irfix.odb
write_def $flow_dir/irfix.def
