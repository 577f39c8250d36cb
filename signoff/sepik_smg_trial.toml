# The locked limits
include = "signoff/sepik_smg.limits.toml"
design = "build/eco1/src/design.json"
patience = 2

# The metal-only trial on the spared layout (spares/trial.mk). The function is
# ECO 1's, so the synthesis is ECO 1's too.
[vars]
flow = "build/spares/trial/flow"
spares = "build/spares/flow"
eco1 = "build/eco1/flow"

[files]
synth = "$eco1/synth.v"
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

# TRIAL
# One spare inverter pair goes into a register net and its tie nets are
# routed again, by metal alone. Every cell stays as the spared layout has it,
# fill included. The removed and the new wires lie on Metal4 and below
# (TRIAL_TOP_LAYER in spares/trial.mk), so the layers above keep every shape.
[frozen]
start = "$spares/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only trial of a spare inverter pair on the spared layout"

# No cell is added, removed, resized or moved. The changed register net, the
# two new nets of the pair and the group's tie nets that lie over the pair's
# pins are routed again: at most 1 + 2 + 7 nets, since a group has 7 tie nets.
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
max = 10
