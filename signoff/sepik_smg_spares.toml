# The locked limits
include = "signoff/sepik_smg.limits.toml"
design = "build/eco1/src/design.json"
patience = 2

# Release 1.2 is release 1.1's database with spare cells, so the function and
# the synthesis are ECO 1's.
[vars]
flow = "build/spares/flow"
start = "build/eco1/flow"

[files]
synth = "$start/synth.v"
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
# Only spare cells and their tie cells are added, on sites that fill held.
# Every cell of release 1.1 keeps its size and place, the spare flops stay off
# the clock tree and the chains, and the pins and outline stay.
[frozen]
start = "$start/final.def"
keep = ["ports", "pin_order", "pins", "outline", "placement", "clock_tree"]
reason = "spare cells added to release 1.1's routed database"
# clock_tree counts every added flop. The spare flops' clock pins are tied
# low, off the tree, until a fix joins one to a leaf.
except = ["spare_*_flop_*"]

# The stage's own targets. It places 84 groups (spares/README.rst), each of
# 20 spare cells and 7 tie cells, so exactly 2,268 cells are added and none
# is removed, resized or moved. The 588 tie nets are new and lie inside their
# group. Detailed routing also moves neighbours whose wires crossed the new
# pins: two trial layouts of the stage moved 11 and 37 such nets a group, and
# 40 a group are allowed, 3,360 in all.
[[goal]]
figure = "cells_added"
min = 2268
max = 2268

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
max = 3948
