source flow/read_design.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set reports $::env(FLOW_DIR)/reports

# Placement is timed on estimated wires with ideal clocks, the routed design
# on extracted wires behind the tree.
if {$stage eq "place"} {
    read_db $::env(FLOW_DIR)/placed.odb
    read_sdc constraints/$mode.sdc
    source $::env(SETRC_FILE)
    estimate_parasitics -placement
} else {
    read_db $::env(FLOW_DIR)/$::env(FINISH_FROM).odb
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    source $::env(SETRC_FILE)
    source flow/extract.tcl
    # Nothing reads these files again, and each mode's three take 0.9 GB.
    extract_wires $::env(FLOW_DIR)/final_$mode.spef
    file delete {*}[glob $::env(FLOW_DIR)/final_$mode*.spef]
}

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/${stage}_${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${stage}_${mode}_hold.txt
set file [open $reports/${stage}_${mode}_summary.txt w]
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
}
puts $file $summary
foreach corner {slow fast} {
    with_output_to_variable summary {
        report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 3
        report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 3
    }
    puts $file "$corner corner\n$summary"
}
close $file
