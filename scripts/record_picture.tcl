read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The routed layout as the run records show it, signal wires on and the
# supply nets off, PICTURE_PIXELS high. PICTURE_HIGHLIGHT marks instances by
# name pattern, and PICTURE_AREA (um) shows a part of the block.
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
    # With marked instances the wires would hide them, so only cells show.
    foreach pattern [expr {[info exists ::env(PICTURE_HIGHLIGHT)] ? $::env(PICTURE_HIGHLIGHT) : ""}] {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Layers/Metal1" visible true
        select -type Inst -name $pattern -highlight 0
    }
    if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
        lassign $::env(PICTURE_AREA) x0 y0 x1 y1
        save_image -area [list $x0 $y0 $x1 $y1] -width [expr {round($::env(PICTURE_PIXELS) * ($x1 - $x0) / ($y1 - $y0))}] \
            $::env(PICTURE_FILE)
    } else {
        save_image -resolution [expr {$height / $::env(PICTURE_PIXELS)}] $::env(PICTURE_FILE)
    }
}

gui::show save_record_picture false
