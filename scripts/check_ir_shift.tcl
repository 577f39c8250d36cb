set dir $::env(CHECK_DIR)
set corners $::env(IR_SHIFT_CORNERS)
set figures [open $dir/ir_shift_figures.txt w]
proc figure {args} {
    puts $::figures [join $args " "]
    flush $::figures
}

# LIBRARIES AND DESIGN
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# SHIFT MODE
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $::env(SETRC_FILE)
source flow/extract.tcl
extract_wires $dir/ir_shift.spef {typ 1.0 slow 1.12}
file delete {*}[glob $dir/ir_shift*.spef]

# ACTIVITY
# The begin and end bound the read to the window, so the values that
# $dumpoff writes at the close are not counted.
with_output_to_variable vcd_text {
    read_vcd -nets -scope $::env(IR_SHIFT_SCOPE) -begin_time $::env(IR_SHIFT_BEGIN) -end_time $::env(IR_SHIFT_END) \
        $::env(IR_SHIFT_VCD)
}
puts $vcd_text
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set file [open $dir/ir_shift_annotation.txt w]
puts $file "$vcd_text\n$annotation"
close $file

# POWER
foreach corner $corners {
    report_power -corner $corner > $dir/ir_shift_power_$corner.txt
    report_power -corner $corner -highest_power_instances 30 > $dir/ir_shift_power_${corner}_top.txt
}

# FEED POINTS
# The five supply pins of each rail are its only sources, as in flow/ir.tcl.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach corner $corners {
    set volts $::env(IR_SHIFT_[string toupper $corner]_VOLTS)
    foreach rail {VDD VSS} rail_volts [list $volts 0.0] {
        set sources $dir/ir_shift_sources_${corner}_$rail.txt
        set file [open $sources w]
        set count 0
        foreach pin [[$block findBTerm $rail] getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set size [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
                puts $file "$x,$y,$size,$rail_volts"
                incr count
            }
        }
        close $file
        figure sources $corner $rail $count
        set_pdnsim_net_voltage -net $rail -voltage $rail_volts -corner $corner
        if {[catch {analyze_power_grid -net $rail -corner $corner -vsrc $sources \
                        -voltage_file $dir/ir_shift_${corner}_$rail.csv} error]} {
            figure error $corner $rail $error
        } else {
            figure solved $corner $rail
        }
    }
}
close $figures
