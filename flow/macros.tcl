# Macros are found by master and numbered by the integers in their names in
# order, so the store comes out as 8 * half + antenna and the estimate
# buffers by antenna. floorplan.py gives each number its slot.
proc by_indices {left right} {
    foreach a [regexp -all -inline {\d+} $left] b [regexp -all -inline {\d+} $right] {
        if {$a eq "" || $b eq ""} { return [expr {$a eq "" ? -1 : 1}] }
        if {$a != $b} { return [expr {$a < $b ? -1 : 1}] }
    }
    return [string compare $left $right]
}

set block [ord::get_db_block]
set found [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend found [[$inst getMaster] getName] [$inst getName]
    }
}

foreach slot $macro_slots {
    lassign $slot master index x y orient
    if {![dict exists $found $master]} { error "no instance of $master" }
    set names [lsort -command by_indices [dict get $found $master]]
    set name [lindex $names $index]
    if {$name eq ""} { error "$master has no instance number $index" }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus LOCKED
}
dict for {master names} $found {
    set slots [llength [lsearch -all -index 0 $macro_slots $master]]
    if {[llength $names] != $slots} { error "$master: [llength $names] instances for $slots slots" }
}

# PAIR GAPS
# The gap between the two macros of a pair is too narrow to route in, so
# Metal1 to Metal4 are closed there.
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set widest [expr {round(2 * [lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach left $placed {
    foreach right $placed {
        lassign $left x0 y0 x1 y1
        lassign $right u0 v0 u1 v1
        if {$v0 != $y0 || $v1 != $y1 || $u0 <= $x1 || $u0 - $x1 >= $widest} continue
        foreach layer {Metal1 Metal2 Metal3 Metal4} {
            create_obstruction -region [lmap value [list $x1 $y0 $u0 $y1] { expr {double($value) / $dbu} }] \
                -layer $layer
        }
    }
}

# KEEP-OUTS
# Rows stop MACRO_PLACE_HALO short of a macro's sides and MACRO_PIN_HALO
# short of its pin and back edges, so capture registers sit at the pins.
cut_rows -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y $::env(MACRO_PIN_HALO)
