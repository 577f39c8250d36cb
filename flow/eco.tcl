source flow/read_design.tcl
read_db $::env(FLOW_DIR)/route.odb
apply_router_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/repair_modes.tcl
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)
source flow/route_layers.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# EXTRACTED TIMING
source flow/extract.tcl
extract_wires $flow_dir/route.spef
with_output_to_variable before {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
}
puts $before

# REPAIR
# Two rounds on the routed design: fillers out, setup and hold repaired on
# the extracted wires, the touched nets rerouted, fillers back. The second
# round starts from a new extraction, since in run 19 the router took a net
# of the first round on a detour (a buf_1 into 564 fF) that only the
# extraction after it showed. No buf_1 or buf_2 is added, as in the route
# stage. The reset trees stay held as in the earlier stages, and ports left
# bare get their buffers back. Setup repair stopped at -0.095 ns on run 28's
# route, on paths from registers that launch late in their own tree, so the
# second round first takes the clocks of such registers one level up the tree
# (useful_skew.tcl).
source flow/reset_nets.tcl
source flow/useful_skew.tcl
set reset_nets [reset_tree_nets]
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
foreach round {1 2} {
    if {$round > 1} {
        extract_wires $flow_dir/eco_round.spef
    }
    foreach net $reset_nets { $net setDoNotTouch 1 }
    hold_clock_trees 1
    remove_fillers
    global_route -start_incremental
    if {$round == 2} {
        # at most 20 registers, 150 um from the leaf buffer, 8 loads on a net
        # as the cell library's default limit, 0.1 ns of setup kept in hand
        puts "useful skew: [advance_launch_clocks 20 150 8 0.1 $::env(HOLD_SLACK_MARGIN)] registers moved"
    }
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    puts "port buffers: [buffer_bare_ports] added"
    detailed_placement
    global_route -end_incremental
    foreach net $reset_nets { $net setDoNotTouch 0 }
    hold_clock_trees 0
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -droute_time_limit $::env(DETAILED_ROUTE_SECONDS)
}
check_antennas -report_file $reports/eco_antennas.txt

# RESULTS
extract_wires $flow_dir/eco.spef
with_output_to_variable after {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
}
set file [open $reports/eco_summary.txt w]
puts $file "before\n$before\nafter\n$after"
close $file
write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
