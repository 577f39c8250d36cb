source flow/read_design.tcl
read_verilog $::env(FLOW_DIR)/synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)

# OUTLINE
source $::env(FLOW_DIR)/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)

# TRACKS
# Metal1 to Metal5 follow the site width and a fine vertical grid, which the
# cell pins hit; the top layers only carry the grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
source flow/macros.tcl

# STREET DENSITY
# Cells in the street stretches beside the store rows are held to a lower
# density, to leave Metal2 and Metal4 to the nets that cross the rows there.
foreach box $streets {
    create_blockage -region $box -max_density $::env(STREET_DENSITY)
}

# CHANNEL MIDDLES
# Soft blockages keep the placer's cells out of the middle of each store
# channel, which the wires between the macros and the streets need. Repair
# buffers may still go there.
foreach box $channel_middles {
    create_blockage -region $box -soft
}

# PINS
source $::env(FLOW_DIR)/pins.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# POWER GRID
source flow/pdn.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
report_design_area
write_db $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def
