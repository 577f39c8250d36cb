# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODE PINS
set_case_analysis $test_mode_value [get_ports test_mode] ;# reset bypass and open clock gates in shift only
set_case_analysis $scan_en_value [get_ports scan_en] ;# scan data into every flop in shift only

# PORT GROUPS
set est_inputs [get_ports -filter "direction == input" est_*]
set est_outputs [get_ports -filter "direction == output" est_*]
set gram_inputs [get_ports -filter "direction == input" gram_*]
set gram_outputs [get_ports -filter "direction == output" gram_*]
set resp_inputs [get_ports -filter "direction == input" resp_*]
set resp_outputs [get_ports -filter "direction == output" resp_*]
set reg_inputs [get_ports -filter "direction == input && name != reg_clk" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set other_inputs [get_ports {rst_n slot_strobe test_mode scan_en}]
set other_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend other_inputs [get_ports "scan_in\[$chain\]"]
    lappend other_outputs [get_ports "scan_out\[$chain\]"]
}
# Chain 15 holds the reg_clk flops.
set reg_scan_inputs [get_ports {scan_in[15]}]
set reg_scan_outputs [get_ports {scan_out[15]}]

# LOADS AND DRIVERS
set_load 0.020 [all_outputs]
set_load 0.050 $resp_outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers of the clock.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set reg_arrival [at_mean_arrival reg_clk]

proc budget {arrival inputs outputs max_delay} {
    if {[llength $inputs]} {
        set_input_delay {*}$arrival -max $max_delay $inputs
        set_input_delay {*}$arrival -min 0.1 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$arrival -max $max_delay $outputs
        set_output_delay {*}$arrival -min 0.0 $outputs
    }
}

if {$mode eq "shift"} {
    # In shift every port gets the test budget, against the clock of its logic.
    budget $core_arrival [concat $est_inputs $gram_inputs $resp_inputs $other_inputs] \
        [concat $est_outputs $gram_outputs $resp_outputs $other_outputs] $shift_budget
    budget $reg_arrival [concat $reg_inputs $reg_scan_inputs] [concat $reg_outputs $reg_scan_outputs] $shift_budget
} else {
    # estimate bus
    budget $core_arrival $est_inputs $est_outputs 2.6

    # Gram bus
    budget $core_arrival $gram_inputs $gram_outputs 2.9

    # response bus
    budget $core_arrival $resp_inputs $resp_outputs 3.5

    # register port
    budget $reg_arrival $reg_inputs $reg_outputs 10.0

    # strobe, reset and scan ports
    budget $core_arrival $other_inputs $other_outputs 3.25
    budget $reg_arrival $reg_scan_inputs $reg_scan_outputs 3.25
}

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Requests and acknowledges cross through
# two-flop synchronizers, and the held request fields are sampled only after
# the synchronized request, so hold across the boundary has no meaning and
# is not checked. Setup is bounded by one core period so that the wires of a
# crossing stay within a cycle of the synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period ;# acknowledge and core reset into reg_clk synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk] ;# asynchronous, caught by synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period ;# request level and held fields into the core
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk] ;# asynchronous, fields held two reg_clk cycles

# The core reset also resets the register side's copy of it, a two-flop
# synchronizer on reg_clk that releases on that clock. rst_n is budgeted
# against clk, so the core-period bound above would leave its wire nothing
# once the input delay is counted. It is held to one reg_clk period instead.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks reg_clk] $reg_clk_period ;# core reset into the reg_clk reset synchronizer
