source flow/read_design.tcl
read_db $::env(FLOW_DIR)/placed.odb
apply_router_settings
read_sdc $::env(SDC_FILE)
source flow/repair_modes.tcl
source $::env(SETRC_FILE)
source flow/route_layers.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# TEST NETS
# scan_en and test_mode are held by case analysis, which repair_design
# otherwise leaves unbuffered with every SCE or gate pin on one net.
estimate_parasitics -placement
repair_design -case_ports

# MACRO CLOCK BRANCHES
# Each SRAM clock port and the capture registers of its read data hang on one
# branch: a driver in front of the clock pin feeds the clock and BIST clock
# pins, and a leaf buffer for every eight capture registers. The read path
# then shares the clock up to that driver, and reconvergence pessimism
# removal takes back the derate on all of it. The macro pins come one leaf
# buffer ahead of the registers, which the read and the input hold both use.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_net [[$block findBTerm clk] getNet]

# A cell never takes the name of its net: sign-off's extraction left the
# nets of run 24's branches without parasitics where the two names matched.
proc clock_buffer {name master x y input_net output_net} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    return $inst
}

set branch_cells {}
set branch_nets {}
set macro_index 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach port {A B} {
        set clock_pin [$macro findITerm ${port}_CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $clock_net} continue
        set captures {}
        foreach output [$macro getITerms] {
            if {![string match "${port}_DOUT*" [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {$load eq $output || [[$load getMTerm] getName] ne "D"} continue
                set register [$load getInst]
                if {[[$register findITerm CLK] getNet] eq $clock_net} { lappend captures $register }
            }
        }
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set y [expr {[$box yMin] - $::env(MACRO_PIN_HALO) * $dbu - 2 * $row_height}]
        } else {
            set y [expr {[$box yMax] + $::env(MACRO_PIN_HALO) * $dbu + $row_height}]
        }
        set name "clock_branch_${macro_index}_$port"
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        lappend branch_cells [clock_buffer ${name}_driver sg13g2_buf_16 $pin_x $y $clock_net $net]
        lappend branch_nets $net
        foreach pin [list ${port}_CLK ${port}_BIST_CLK] {
            set iterm [$macro findITerm $pin]
            $iterm disconnect
            $iterm connect $net
        }

        # leaves along the pin edge
        set captures [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $captures]
        set group 0
        for {set first 0} {$first < [llength $captures]} {incr first $::env(CTS_CLUSTER_SIZE)} {
            set members [lrange $captures $first [expr {$first + $::env(CTS_CLUSTER_SIZE) - 1}]]
            set sum_x 0
            set sum_y 0
            foreach register $members {
                lassign [$register getLocation] register_x register_y
                set sum_x [expr {$sum_x + $register_x}]
                set sum_y [expr {$sum_y + $register_y}]
            }
            set leaf_net [odb::dbNet_create $block "${name}_leaf_$group"]
            $leaf_net setSigType CLOCK
            lappend branch_cells [clock_buffer "${name}_leaf_${group}_driver" sg13g2_buf_4 \
                [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $net $leaf_net]
            lappend branch_nets $leaf_net
            foreach register $members {
                set iterm [$register findITerm CLK]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            incr group
        }
    }
    incr macro_index
}
puts "macro clock branches: [llength $branch_cells] buffers on $macro_index macros"

detailed_placement
foreach inst $branch_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $branch_nets { set_dont_touch [get_nets [$net getName]] }

# CLOCK TREE
# Leaves drive at most eight pins, the fanout limit of the library. The tree
# takes buffers of drive 4 and up: in run 14 a buf_1 or buf_2 at the end of
# a long branch added up to 0.47 ns once the wires were extracted, and the
# registers' arrivals spread over 0.5 ns. Leaf clusters are kept to 60 um
# across, so that little of a leaf's delay is wire that extraction changes.
# Every level above the leaves gets the wide non-default rule: in run 22 a
# mid-level net of 0.35 pF routed at the minimum width added 0.4 ns, and the
# registers behind it ended 0.5 ns after the tree's mean.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr full
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -apply_ndr full

# BIST CLOCK PINS
# Each BIST clock pin stays on the net of its functional clock pin, so that
# BIST reads are timed through the functional clock arc.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {functional bist} {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
        set functional_pin [$inst findITerm $functional]
        set bist_pin [$inst findITerm $bist]
        if {$functional_pin eq "NULL" || $bist_pin eq "NULL"} continue
        set net [$functional_pin getNet]
        if {[$bist_pin getNet] ne $net} {
            $bist_pin disconnect
            $bist_pin connect $net
            incr moved
        }
    }
}
puts "macro clocks: $moved BIST clock pins moved to their functional clock net"

# PORT BUDGETS
# The SDC counts the port delays from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/repair_modes.tcl

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one. The reset trees are held
# as in placement.
source flow/reset_nets.tcl
set reset_nets [reset_tree_nets]
foreach net $reset_nets { $net setDoNotTouch 1 }
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach net $reset_nets { $net setDoNotTouch 0 }
detailed_placement
check_placement

# RESULTS
estimate_parasitics -placement
source flow/clock_report.tcl
report_clock_arrivals clk $reports/cts_clock_arrivals.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold.txt
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_clock_skew -digits 3
    report_design_area
}
set file [open $reports/cts_summary.txt w]
puts $file $summary
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
