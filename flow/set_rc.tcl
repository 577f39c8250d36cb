source $::env(PLATFORM_DIR)/setRC.tcl

# VIAS
# Sign-off extracts each cut at 20 ohm (TopVia1 4, TopVia2 2.2), ten times
# the platform's estimate. With the platform's values the clock tree of run 14
# read 1.3 to 1.9 ns of latency before routing and 2.5 to 3.3 ns on a full
# extraction, so the tree was balanced on the wrong wires.
set_layer_rc -via Via1 -resistance 20.0e-3
set_layer_rc -via Via2 -resistance 20.0e-3
set_layer_rc -via Via3 -resistance 20.0e-3
set_layer_rc -via Via4 -resistance 20.0e-3
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3
