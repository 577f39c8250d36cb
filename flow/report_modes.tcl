source flow/read_design.tcl
read_db $::env(FLOW_DIR)/placed.odb
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
source $::env(SETRC_FILE)
estimate_parasitics -placement

set reports $::env(FLOW_DIR)/reports
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/place_${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_${mode}_hold.txt
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
}
set file [open $reports/place_${mode}_summary.txt w]
puts $file $summary
close $file
