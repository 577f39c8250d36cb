# EXTRACTED WIRES
# Routed timing takes a full extraction with the kit's rules and the vias'
# resistance per cut. The quick timing extraction left out the resistance of
# long wires: on run 14 it put a 0.84 pF detour at 0.95 ns, where a full
# extraction gives 2.6 ns. The rules are nominal. Sign-off extracts the same
# layout with about 10% more capacitance (run 26: 195 fF on the clock root
# against 178 fF here, 130 fF against 117 fF on a long data net), so the slow
# corner reads every capacitance times 1.12. The fast corner reads it times
# 0.88, which is the harder case for hold.
set extract_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc extract_wires {spef {corner_capacitance {slow 1.12 fast 0.88}}} {
    global extract_rules via_ohms
    foreach {layer ohms} $via_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner 1
    }
    extract_parasitics -ext_model_file $extract_rules
    write_spef $spef
    foreach {corner factor} $corner_capacitance {
        set scaled [file rootname $spef]_$corner.spef
        puts [exec python3 flow/scale_spef.py $spef $scaled $factor]
        read_spef -corner $corner $scaled
    }
}
