set start_time [clock seconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(TRIAL_DEF)

set file [open $::env(TRIAL_CHANGE)]
set start_cells [lindex [regexp -inline -line {^cells (\d+)$} [read $file]] 1]
close $file
set block [ord::get_db_block]
set insts [llength [$block getInsts]]
if {$insts != $start_cells} { error "trial: $insts cells read, the spared layout has '$start_cells'" }
write_db $::env(FLOW_DIR)/trial.odb
puts "trial: $insts cells and [llength [$block getNets]] nets written to trial.odb in [expr {[clock seconds] - $start_time}] s"
