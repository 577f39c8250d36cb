source flow/read_design.tcl
read_db $::env(FLOW_DIR)/cts.odb
apply_router_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/repair_modes.tcl
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)
source flow/route_layers.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# GLOBAL ROUTE
# A global route that ends with overflow stops the stage, unless
# GLOBAL_ROUTE_CONGESTION lets detailed routing start from it.
set congestion_options {}
if {$::env(GLOBAL_ROUTE_CONGESTION)} { set congestion_options -allow_congestion }
global_route {*}$congestion_options -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# Wires are now those of the global route. The reset and clock trees stay
# held. Each round reroutes the nets it touched, and in the crowded store
# channels many of them take detours that the next round sees first: one
# round left run 22 at -2.6 ns, and the second and third take that up.
# Repairs add no buf_1 or buf_2, which on a detoured net cost up to 1.5 ns
# (run 22: a buf_2 into 0.70 pF). Setup repair keeps the buffers that are
# there, since taking out the hold buffers of the tree stage made it undo
# itself in run 22.
source flow/reset_nets.tcl
set reset_nets [reset_tree_nets]
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    foreach net $reset_nets { $net setDoNotTouch 1 }
    hold_clock_trees 1
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    global_route -end_incremental
    foreach net $reset_nets { $net setDoNotTouch 0 }
    hold_clock_trees 0
    estimate_parasitics -global_routing
    puts "repair round $round: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
}

# ANTENNAS
# Diodes go in after the timing repairs, whose new wires would break the
# rule again (with the diodes first, run 13 ended with 474 nets over it).
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement

estimate_parasitics -global_routing
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_design_area
}
set file [open $reports/global_route_summary.txt w]
puts $file $summary
close $file
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/global_route_setup.txt
write_db $flow_dir/global_route.odb

# FILL
# Fill cells only: decap cells break Metal1 spacing. They go in before
# detailed routing, which then routes round them.
filler_placement $::env(FILL_CELLS)
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -droute_time_limit $::env(DETAILED_ROUTE_SECONDS)
check_antennas -report_file $reports/route_antennas.txt

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
