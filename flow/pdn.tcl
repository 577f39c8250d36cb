# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails run parallel to the Metal5 straps, so they are stacked straight
# up to the TopMetal1 straps. The stacks keep Metal2 to Metal4 at minimum
# width to leave the signal tracks open. The Metal5 straps lie mid-row, one
# row apart, so the stacks pass beside them.
set top_pitch $::env(PDN_TOP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_METAL5_WIDTH) -pitch $::env(PDN_METAL5_PITCH) \
    -spacing [expr {3.78 - $::env(PDN_METAL5_WIDTH)}] -offset $::env(PDN_METAL5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $top_pitch \
    -spacing [expr {$top_pitch / 2 - $::env(PDN_TOP_WIDTH)}] -offset 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2 -min_width_layers {Metal2 Metal3 Metal4}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 over their full
# height, and the Metal5 straps of the core grid cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -failed_via_report $::env(FLOW_DIR)/reports/pdn_failed_vias.txt

# FEED POINTS
# The chip feeds each rail at five TopMetal1 points, the corners and the
# centre of the block, and these are its only supply pins.
proc feed_pins {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend straps $box }
        }
    }
    set core [$block getCoreArea]
    set x_targets [list [$core xMin] [expr {([$core xMin] + [$core xMax]) / 2}] [$core xMax]]
    set y_targets [list [$core yMin] [expr {([$core yMin] + [$core yMax]) / 2}] [$core yMax]]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach {column row} {0 0 2 0 0 2 2 2 1 1} {
        set x [lindex $x_targets $column]
        set nearest ""
        foreach box $straps {
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
            if {$nearest eq "" || $distance < $best} { set nearest $box; set best $distance }
        }
        set size [expr {[$nearest xMax] - [$nearest xMin]}]
        set y [expr {max([$nearest yMin], min([$nearest yMax] - $size, [lindex $y_targets $row] - $size / 2))}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$nearest xMin] $y [$nearest xMax] [expr {$y + $size}]
        $pin setPlacementStatus FIRM
    }
}
feed_pins VDD
feed_pins VSS
