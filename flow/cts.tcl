source flow/read_design.tcl
read_db $::env(FLOW_DIR)/placed.odb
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

# MACRO CLOCK LEAD
# The SRAM clock pins are clocked MACRO_CLOCK_LEAD ahead of the registers.
# The read path (about 5.3 ns clock to output) gains that time, and so does
# the long hold of the macro inputs. The tree builds the latency given here
# as skew and then removes it.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "name =~ *CLK"]
set_clock_latency -$::env(MACRO_CLOCK_LEAD) $macro_clock_pins

# CLOCK TREE
# Leaves drive at most eight pins, the fanout limit of the library. The tree
# takes buffers of drive 4 and up: in run 14 a buf_1 or buf_2 at the end of
# a long branch added up to 0.47 ns once the wires were extracted, and the
# registers' arrivals spread over 0.5 ns.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr root_only
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
    -latency_as_skew -buf_list $clock_buffers -root_buf sg13g2_buf_16

# BIST CLOCK PINS
# Each BIST clock pin stays on the net of its functional clock pin, so that
# BIST reads are timed through the functional clock arc.
set block [ord::get_db_block]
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
