source flow/read_design.tcl
read_db $::env(FLOW_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
estimate_parasitics -placement

# VECTORLESS ACTIVITY
# Inputs toggle at the default rate and the rest is propagated. This only
# plans the grid: sign-off takes the virus run's activity.
set_power_activity -input -activity 0.1
set reports $::env(FLOW_DIR)/reports
report_power -corner slow > $reports/ir_power.txt

# FEED POINTS
# The five supply pins of each rail are its only sources.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach rail {VDD VSS} volts {1.08 0.0} {
    set sources $::env(FLOW_DIR)/ir_sources_$rail.txt
    set file [open $sources w]
    foreach pin [[$block findBTerm $rail] getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set size [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            puts $file "$x,$y,$size,$volts"
        }
    }
    close $file
    set_pdnsim_net_voltage -net $rail -voltage $volts -corner slow
    analyze_power_grid -net $rail -corner slow -vsrc $sources -voltage_file $reports/ir_$rail.csv
}
