set start_time [clock seconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)

# Nothing is added or removed by a metal-only change.
set file [open $::env(ECO_CHANGE)]
set start_cells [lindex [regexp -inline -line {^cells (\d+)$} [read $file]] 1]
close $file
set block [ord::get_db_block]
set insts [llength [$block getInsts]]
if {$insts != $start_cells} { error "metal-read: $insts cells read, the start has '$start_cells'" }
write_db $::env(ECO_ODB)
puts "metal-read: $insts cells and [llength [$block getNets]] nets written to $::env(ECO_ODB) in [expr {[clock seconds] - $start_time}] s"
