read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The region of a metal-only change: the spare cells it used in one colour and
# its nets (new, and those that gained or lost a pin) in another, over the
# cells. Other wires are left out, since at this scale they hide the rest.
set cells {}
set nets {}
set file [open $::env(PICTURE_CHANGE)]
while {[gets $file line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
        pin { if {[string match spare_* [lindex $words 1]]} { lappend cells [lindex $words 1] } }
        new { lappend nets [lindex $words 1] }
        route {
            if {[lindex $words 3] ne "over" && ![string match spare_*_low_* [lindex $words 1]]} { lappend nets [lindex $words 1] }
        }
    }
}
close $file

proc save_patch_picture {} {
    global cells nets
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Layers/Metal1" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name [lsort -unique $cells] { select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 0 }
    foreach name [lsort -unique $nets] { select -type Net -name [string map {[ \\[ ] \\]} $name] -highlight 1 }
    lassign $::env(PICTURE_AREA) x0 y0 x1 y1
    save_image -area [list $x0 $y0 $x1 $y1] -width [expr {round($::env(PICTURE_PIXELS) * ($x1 - $x0) / ($y1 - $y0))}] $::env(PICTURE_FILE)
}

gui::show save_patch_picture false
