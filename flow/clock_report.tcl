# Clock arrivals at the slow corner: the registers of a clock against its
# macro clock pins, which the skew target counts too.
proc report_clock_arrivals {clock_name file_name} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock_name]] {
        lappend registers [get_property $pin arrival_max_rise]
    }
    set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    foreach pin [get_pins -of_objects $macro_cells -filter "name =~ *CLK"] {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] < 0} continue
        lappend macros [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    set registers [lsort -real $registers]
    set count [llength $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / $count}]
    set low [lindex $registers 0]
    set high [lindex $registers end]
    set file [open $file_name w]
    puts $file [format "%s registers: %d, arrival %.3f to %.3f ns, mean %.3f, spread %.3f" \
        $clock_name $count $low $high $mean [expr {$high - $low}]]
    foreach entry [lsort -real -index 1 $macros] {
        lassign $entry name arrival
        if {$arrival < $low} { set low $arrival }
        if {$arrival > $high} { set high $arrival }
        puts $file [format "%-60s %.3f ns, %+.3f from the mean" $name $arrival [expr {$arrival - $mean}]]
    }
    puts $file [format "%s skew with the macro pins: %.3f ns" $clock_name [expr {$high - $low}]]
    close $file
}
