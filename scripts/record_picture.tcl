read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The routed layout as the run records show it, signal wires on and the
# supply nets off, PICTURE_PIXELS high.
proc save_record_picture {} {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution [expr {$height / $::env(PICTURE_PIXELS)}] $::env(PICTURE_FILE)
}

gui::show save_record_picture false
