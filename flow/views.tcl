set view $::env(VIEW)
set top $::env(TOP)
set views $::env(VIEWS_DIR)

# ABSTRACT AND POWER NETLIST
if {$view eq "abstract"} {
    foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
    read_db $::env(FLOW_DIR)/final.odb
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog -include_pwr_gnd -remove_cells [get_lib_cells $::env(FILL_CELLS)] $views/${top}_pg.v
    exit
}

# CONSTRAINTS OF ONE MODE
# Read as the finish stage reads them, so the port budgets name the same
# reference pins as the flow's own timing.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    source flow/read_design.tcl
    read_db $::env(FLOW_DIR)/final.odb
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $views/${top}_$mode.sdc
    exit
}

# ONE CORNER
# Only this corner's libraries are loaded. With both loaded, the fast model
# took the slow corner's minimum period.
set corner $view
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)

# PARASITICS
# The flow's own extraction, scaled by this corner's factor only. The scaled
# SPEF is the corner's view. The rules are nominal, so the typical corner
# keeps every capacitance as extracted.
source flow/extract.tcl
info default extract_wires corner_capacitance factors
dict set factors typ 1.0
extract_wires $::env(VIEWS_WORK)/$top.spef [list $corner [dict get $factors $corner]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
set library ${top}_$corner
write_timing_model -library_name $library $views/$library.lib

# The model is read back, so a file the timer cannot parse, or one that
# lost ports, stops the stage here.
read_liberty $views/$library.lib
set model_pins [llength [get_lib_pins $library/$top/*]]
set design_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr design_pins }
}
puts "$library: $model_pins pins in the model, $design_pins signal ports in the design"
if {$model_pins != $design_pins} {
    error "$library.lib has $model_pins pins against the design's $design_pins signal ports"
}
