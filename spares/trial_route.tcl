set start_time [clock seconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(TRIAL_HELD)

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# Every net but the changed ones is special here, so the router sees only
# these as its own and takes the rest for fixed shapes.
set regular {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend regular [$net getName] }
}
puts "trial: [llength $regular] nets to route, [expr {[llength [$block getNets]] - [llength $regular]}] held"

# ROUTING
# Metal2 up to TRIAL_TOP_LAYER, so that the layers above keep every shape.
# The antenna cure is left out, since it may add diodes; the finish stage
# checks antennas on the whole layout.
set top_layer $::env(TRIAL_TOP_LAYER)
set_routing_layers -signal Metal2-$top_layer
global_route -congestion_report_file $reports/trial_congestion.rpt
detailed_route -output_drc $reports/trial_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -skip_antennas -no_timing

# The router leaves its report empty when no marker is left.
set markers [file size $reports/trial_drc.rpt]
set faults [check_wiring -verbose]
puts "trial: read and routed in [expr {[clock seconds] - $start_time}] s, marker report of $markers bytes, $faults wiring faults"
if {$markers > 0 || $faults > 0} { error "trial: the changed nets did not route clean, see $reports/trial_drc.rpt" }

write_def $::env(TRIAL_ROUTED)
