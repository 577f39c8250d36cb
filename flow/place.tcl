source flow/read_design.tcl
read_db $::env(FLOW_DIR)/floorplan.odb
apply_router_settings
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TIE CELLS
# Synthesis leaves one tie-high cell for the reset pins of every flop without
# a reset. Each load gets its own tie cell, so no die-wide constant net and
# no buffer tree on it remain for routing and repair.
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO

# PORT BUFFERS
buffer_ports -inputs -outputs

# SRAM READ NETS
# Each SRAM output drives one capture register, and the read leaves only
# about 0.4 ns for that wire. These nets are held, since timing-driven
# placement otherwise buffers them: in run 21 it had put buffers on 486 of
# the 1,280, and their registers stayed up to 300 um from the pin.
set block [ord::get_db_block]
set read_nets {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach output [$macro getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        [$output getNet] setDoNotTouch 1
        lappend read_nets [list $macro $output [[lindex $loads 0] getInst]]
    }
}
puts "read nets: [llength $read_nets] held"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# CAPTURE REGISTERS
# Each SRAM output drives one capture register, and the read leaves only
# about 0.4 ns for that wire. Global placement pulls some of these registers
# toward their loads, in run 19 up to 330 um away round the far side of the
# macro, so each goes back in front of its pin before legalization.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_halo [expr {round($::env(MACRO_PIN_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set capture_registers {}
foreach read_net $read_nets {
    lassign $read_net macro output register
    set box [$macro getBBox]
    lassign [$output getAvgXY] found x y
    set x [expr {$x - [[$register getMaster] getWidth] / 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $pin_halo - $row_height}]
    } else {
        set y [expr {[$box yMax] + $pin_halo}]
    }
    $register setLocation $x $y
    lappend capture_registers $register
}
puts "capture registers: [llength $capture_registers] placed at their macro pins"

# SCAN CHAINS
# Chains are stitched by location from the global placement. scan_out ports
# leave the tie cells that held them low before stitching.
set flow_dir $::env(FLOW_DIR)
write_def $flow_dir/global.def
puts [exec python3 flow/scan.py $flow_dir/global.def $flow_dir/scan_chains.tcl]
source $flow_dir/scan_chains.tcl

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$iterm getNet]
}

set block [ord::get_db_block]
foreach chain $scan_chains {
    lassign $chain index flops
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach name $flops {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
}

# SCAN PORT BUFFERS
# The ports were buffered before the chains existed, so each scan port gets
# its own buffer here, placed at the pin. A scan_out port then no longer
# loads the last flop of its chain with the wire to the edge.
set scan_buffers 0
foreach port [$block getBTerms] {
    if {![string match "scan_in*" [$port getName]] && ![string match "scan_out*" [$port getName]]} continue
    set port_net [$port getNet]
    if {$port_net eq "NULL"} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + 20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name "[string map {[ _ ] {}} [$port getName]]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner_net [odb::dbNet_create $block "${name}_net"]
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner_net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $inner_net
    } else {
        $port disconnect
        $port connect $inner_net
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $inner_net
    }
    incr scan_buffers
}
puts "scan ports: $scan_buffers buffers"

# DESIGN REPAIR
# The capture registers stay where legalization put them, in front of their
# pins, from here on.
estimate_parasitics -placement
repair_design
detailed_placement
foreach register $capture_registers { $register setPlacementStatus FIRM }

# RESET TREES
# The buffer trees that repair_design built for the resets stay as they are
# during timing repair, which otherwise strings dozens of buffers on them and
# loses the recovery check of the far registers.
source flow/reset_nets.tcl
set reset_nets [reset_tree_nets]
foreach net $reset_nets { $net setDoNotTouch 1 }
puts "reset trees: [llength $reset_nets] nets held"

# TIMING REPAIR
# Setup at the slow corner. Hold waits for the clock tree, since ideal
# clocks say little about it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
foreach net $reset_nets { $net setDoNotTouch 0 }
check_placement

# RESULTS
set reports $flow_dir/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.txt
report_tns -digits 3 > $reports/place_summary.txt
report_wns -digits 3 >> $reports/place_summary.txt
report_worst_slack -min -digits 3 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
write_db $flow_dir/placed.odb
write_def $flow_dir/placed.def

# CONGESTION
source flow/route_layers.tcl
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
