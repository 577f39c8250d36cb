set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner first, since the first file sets the units; the SRAM views last.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
# The flow's slow list, cells first: the Liberty that sign-off reads.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }

# Scan flops are swapped in after the floorplan, so synthesis maps to plain
# flops only. Delay cells are left to hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# DESIGN RULES
# Registers keep their RTL names and polarity, so that the sign-off
# comparison with the RTL and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n reg_rst_n}

# A counting run keeps the units apart, so that cells can be told by unit.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all
}

# SOURCES
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
