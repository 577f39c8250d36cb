# The locked limits, and the [frozen] exceptions that make eco1-frozen-list writes
include = ["signoff/sepik_smg.limits.toml", "signoff/sepik_smg_eco1.frozen.toml"]
design = "build/eco1/src/design.json"
patience = 2

# The ECO's results, and release 1.0's database that it starts from
[vars]
flow = "build/eco1/flow"
release = "build/flow"

# The patched RTL's synthesis is the netlist that the ECO's layout must equal.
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

# ECO
# The layout starts from release 1.0's database, and only the patch and its
# repair may differ. Pins, their order, the outline and every placed cell of
# the release stay. The added registers hang on existing leaves of the clock
# tree, which is otherwise unchanged.
[frozen]
start = "$release/final.def"
keep = ["ports", "pin_order", "pins", "outline", "placement", "clock_tree"]
reason = "a functional ECO on release 1.0's routed database"

# The ECO's own targets, from what the change needs. The patch is 16
# registers and 237 gates of the patched synthesis (253 cells). Its read
# multiplexer gathers status from registers across the die, as the release's
# did with the 255 gates that the patch leaves dead, and its counter input
# comes from the output units at the south edge, so the repair may add up to
# twice the patch again in buffers: 759 cells in all. Only those dead gates
# go, and no release cell changes size or place (the repair may resize only
# the drivers of the two margin nets). The patch touches about 1,200 nets,
# its own and the release nets it joins, and detailed routing may move up to
# four times as many neighbours in the register file's region to make room.
[[goal]]
figure = "cells_added"
max = 759

[[goal]]
figure = "cells_removed"
max = 255

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 6000
