# The locked limits
include = "signoff/sepik_smg.limits.toml"
design = "build/eco3/src/design.json"
patience = 2

# Release 1.4 is release 1.3's layout with CONTROL.CLOSE made from spare
# cells by metal alone. The function is ECO 3's patched RTL, and the
# synthesis is that RTL's.
[vars]
flow = "build/eco3/flow"
start = "build/eco2/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# POWER
# Activity is taken over the part of the virus run in which every lane runs its
# front end and its Gram unit at once; the averaged run understates that load.
[power]
from_ns = "overlap_start_ns"
to_ns = "overlap_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "each reset is asserted at once and released through its own two-flop synchronizer"

# Register port: the request level and the core's acknowledge cross as levels
# of a four-phase handshake through two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.core_ack", "u_reg_port.request_level"]
reason = "four-phase handshake levels, each held until the other side answers"

# The request fields are held from acceptance until the acknowledge returns
# low, and the core loads them only on the first cycle it sees the
# synchronized request level.
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_wdata", "u_reg_port.request_addr"]
to = ["u_reg_file.taken_write", "u_reg_file.taken_wdata", "u_reg_file.taken_addr"]
reason = "held request fields, loaded on the synchronized request level"

# The read data is loaded before the acknowledge rises and held until the
# request falls; the register side loads it when it sees the synchronized
# acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held read data, loaded on the synchronized acknowledge level"

# SPARES
# ECO 3
# CONTROL.CLOSE is made from spare cells of release 1.3 by metal alone
# (eco/eco3/patch.txt). Every cell keeps its master and place, fill included,
# and no flop is added, so the clock tree keeps its sinks. The nets routed
# again were wired on Metal4 and below, and the new wires keep to the same
# layers, so the layers from Via4 up keep every shape.
[frozen]
start = "$start/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO on release 1.3's spare cells"

# No cell is added, removed, resized or moved. The nets routed again are the
# patch's own (5 that gain or lose a pin and 4 new ones), the 5 tie nets that
# lose a pin of a used spare, and the 3 neighbours whose wires lay over a
# spare output that gains a net: 17 in the trial build of the stage.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17
