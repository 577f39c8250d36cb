# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

set_dont_use $::env(DONT_USE_CELLS)

# ROUTER SETTINGS
# Settings that only the router in use understands stand apart (PNR_SETTINGS).
# They are kept in the design, so a stage applies them once it is read.
proc apply_router_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(PNR_SETTINGS)]
    }
}
