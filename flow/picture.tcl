read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

proc save_views {} {
    set reports [file normalize $::env(FLOW_DIR)/reports]
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    set resolution [expr {$height / 1000.0}]
    gui::fit

    # LAYOUT
    set name [file rootname [file tail $::env(PICTURE_DEF)]]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible [expr {$name ne "placed"}]
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $resolution $reports/$name.png
    if {$name ne "placed"} return

    # POWER GRID
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    save_image -resolution $resolution $reports/grid.png

    # CONGESTION
    # The placement estimate (RUDY), since no global route is read back.
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    save_image -resolution $resolution $reports/congestion.png
}

gui::show save_views false
