source flow/read_design.tcl
read_db $::env(FLOW_DIR)/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# CHECKS
check_placement
drt::check_drc -output_file $reports/final_drc.rpt
set antennas [check_antennas -report_file $reports/final_antennas.txt]
puts "antenna violations: $antennas"

# TIMING
source flow/extract.tcl
extract_wires $flow_dir/final.spef
source flow/clock_report.tcl
report_clock_arrivals clk $reports/final_clock_arrivals.txt
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_design_area
    report_wire_length -summary
}
set file [open $reports/final_summary.txt w]
puts $file "antenna violations: $antennas\n$summary"
close $file

# HAND-OFF
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [get_lib_cells $::env(FILL_CELLS)] $flow_dir/final.v
