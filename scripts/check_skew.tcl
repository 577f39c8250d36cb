set corner $::env(CHECK_CORNER)
set limit $::env(SKEW_LIMIT)
set name "check-skew $corner"

# DESIGN AND ONE CORNER
# Each corner gets a session of its own, so every arrival is that corner's.
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# TREE
# Before the tree is built the clk port drives thousands of pins itself.
set root_pins [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$root_pins > 64} {
    puts "$name: FAIL, no clock tree in $::env(CHECK_DB) (the clk port drives $root_pins pins itself)"
    exit 1
}

# TIMING
# Latencies are taken without the SDC's 5% OCV, which would widen the spread
# by the same share.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
source $::env(SETRC_FILE)
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
    source flow/extract.tcl
    set capacitance [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    extract_wires $::env(CHECK_DIR)/skew_$corner.spef [list default $capacitance]
    file delete {*}[glob $::env(CHECK_DIR)/skew_$corner*.spef]
} else {
    estimate_parasitics -placement
}

# SINKS
# Register and macro clock pins, with the macros' BIST clock pins, which
# share the clk net but are not register clocks to the timer.
proc sta_pin {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    get_pins $name/[[$iterm getMTerm] getName]
}

set sinks [all_registers -clock clk -clock_pins]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend macro_pins [sta_pin $iterm] }
    }
}
foreach pin $macro_pins {
    if {[lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
}

set report [open $::env(CHECK_DIR)/skew_${corner}_sinks.txt w]
set latency [dict create]
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "$name: FAIL, [get_full_name $pin] has no clock arrival"
        exit 1
    }
    dict set latency $pin $arrival
    puts $report [format "%-90s %.4f" [get_full_name $pin] $arrival]
}
close $report

set values [lsort -real [dict values $latency]]
set low [lindex $values 0]
set high [lindex $values end]
set skew [expr {$high - $low}]

# MACROS AGAINST THEIR PORT REGISTERS
# A port register drives a macro input through buffers at most.
proc port_register {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*df* $master]} { return $driver }
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set macro_arrivals {}
set register_arrivals {}
set leads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set own {}
    set registers [dict create]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} continue
        if {$pin in {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
            lappend own [dict get $latency [sta_pin $iterm]]
        } elseif {[$iterm isInputSignal]} {
            set register [port_register $iterm]
            if {$register ne ""} { dict set registers [$register getName] [sta_pin [$register findITerm CLK]] }
        }
    }
    set theirs [lmap pin [dict values $registers] { dict get $latency $pin }]
    if {![llength $theirs]} {
        puts "$name: FAIL, no port register found for [$inst getName]"
        exit 1
    }
    lappend macro_arrivals {*}$own
    lappend register_arrivals {*}$theirs
    lappend leads [expr {[mean $theirs] - [mean $own]}]
}
set leads [lsort -real $leads]

# RESULT
set figure [format "skew %.3f ns (%.3f to %.3f ns) over %d sinks, %d of them macro clock pins;\
 macros %.3f ns ahead of their port registers on average (%.3f to %.3f by macro)" \
    $skew $low $high [llength $sinks] [llength $macro_pins] \
    [expr {[mean $register_arrivals] - [mean $macro_arrivals]}] [lindex $leads 0] [lindex $leads end]]
if {$skew > $limit} {
    puts "$name: FAIL, $figure, limit $limit ns"
    exit 1
}
puts "$name: PASS, $figure"
