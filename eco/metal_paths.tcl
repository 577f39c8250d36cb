# Timing at the pins that a metal-only change touched, on the finished
# layout in one mode: setup at slow and hold at fast at each pin, recovery and
# removal at the reset pins.
source flow/read_design.tcl
read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/final_$corner.spef
}

set report [open $::env(PATHS_REPORT) a]
puts $report "MODE $::env(MODE)"
foreach pin $::env(PATHS_PINS) {
    set object [get_pins $pin]
    if {[llength $object] != 1} { error "metal-paths: pin $pin not found" }
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    puts $report [format "%-60s setup %8s  hold %8s" $pin $setup $hold]
}
close $report
foreach pin $::env(PATHS_PINS) {
    report_checks -to [get_pins $pin] -path_delay max -corner slow -digits 3 >> $::env(PATHS_REPORT)
    report_checks -to [get_pins $pin] -path_delay min -corner fast -digits 3 >> $::env(PATHS_REPORT)
}
