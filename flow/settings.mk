# PLATFORM
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Sign-off reads the platform's LEF views, and the kit's where the platform
# has none (the two-port SRAM), so the layout is built on the same ones.
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export SLOW_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
# The stages on the routed design (ECO, IR repair, finish) time the cells with
# the platform's Liberty (revision 0.1.3), which is what sign-off reads. The
# kit's newer one (0.1.4), which the stages up to routing keep, is slower on
# weak gates into large loads: on run 26 the flow read -0.306 ns with it and
# -0.149 ns with the platform's, where sign-off 06 found -0.100 ns. Run 29
# took the platform's Liberty from synthesis on, and its placement came out
# worse (-0.339 ns after the ECO, against -0.095 ns on run 28's route).
CELL_LIB = $(PLATFORM_DIR)/lib
SIGNOFF_SLOW_LIB_FILES = $(CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SIGNOFF_FAST_LIB_FILES = $(CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
SIGNOFF_LIBS = SLOW_LIB_FILES="$(SIGNOFF_SLOW_LIB_FILES)" FAST_LIB_FILES="$(SIGNOFF_FAST_LIB_FILES)"
export SETRC_FILE = flow/set_rc.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
export PLACE_SITE = CoreSite

# SYNTHESIS
export SDC_FILE = constraints/func.sdc
export SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/bist.sdc

# FLOORPLAN
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 12.0
export DIE_AREA_LIMIT = 6041600
# The outline is frozen with the RTL (die 3004.32 x 2010.96 um). A change of
# cell library moved the derived one by a site, over the die area goal.
export CORE_WIDTH = 2980.32
export CORE_HEIGHT = 1988.28
export STORE_CHANNEL_A = 130
export STORE_CHANNEL_B = 170
export ESTIMATE_CHANNEL = 130
export ESTIMATE_STREET = 200
export SOUTH_STRIP = 120
export STREET_DENSITY = 50
export PIN_BAND = 40
export MACRO_PLACE_HALO = 10 10
export MACRO_PAIR_GAP = 2.0
export MACRO_PIN_HALO = 4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# POWER GRID
export PDN_METAL5_WIDTH = 2.2
export PDN_METAL5_PITCH = 15.12
export PDN_METAL5_OFFSET = 5.67
export PDN_TOP_WIDTH = 10.0
export PDN_TOP_PITCH = 32.8
export PDN_BAR_WIDTH = 15.0

# PLACEMENT
export PLACE_DENSITY = 0.70
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1

# CLOCK TREE
# Each SRAM clock port and its capture registers share a branch of the tree
# (cts.tcl), which puts the macro pins one leaf buffer, about 0.2 ns, ahead
# of the registers. The tree itself is held to 0.2 ns of skew, so that the
# registers and the macro pins stay inside 0.6 ns once the wires are
# extracted (run 19: registers alone 0.48 ns at slow with a limit of 0.4).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.2

# ROUTING
# Share of each layer's tracks that global routing leaves to detailed routing
export ROUTING_ADJUSTMENT = Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1
# The global route still ends with overflow in the store channels, which
# detailed routing clears (run 10), so detailed routing starts from it.
export GLOBAL_ROUTE_CONGESTION = 1
export ROUTE_REPAIR_ROUNDS = 3
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 20
export DETAILED_ROUTE_ITERATIONS = 64
export DETAILED_ROUTE_SECONDS = 5400

# IR REPAIR
# The virus run's overlap window is 8,504 clk cycles, and the whole run
# takes the simulator 3 to 4 minutes on the netlist of run 22.
# IRFIX_WINDOW_CYCLES = 0 dumps all of the window, and a shorter window
# starts IRFIX_WINDOW_SKIP cycles in.
export IRFIX_WINDOW_SKIP = 0
export IRFIX_WINDOW_CYCLES = 0
export IRFIX_SIM_SECONDS = 900
export IRFIX_SCOPE = smg_tb/dut
export IRFIX_MIN_VCD = 95
export IRFIX_CORNER = typ
export IRFIX_SUPPLY = 1.2
# A hot spot holds the pins above IRFIX_HOT_SHARE of the worst drop that lie
# within IRFIX_HOT_LINK um of each other, with a margin around them.
export IRFIX_HOT_SHARE = 0.9
export IRFIX_HOT_LINK = 20
export IRFIX_HOT_MARGIN = 15
export IRFIX_HOT_MOST = 10
export IRFIX_ROUNDS = 4
# A rail stretch of IRFIX_STACK_GAP um or more between two stacks takes a new
# one within IRFIX_STACK_SEARCH um of its middle, with a Metal4 jog of up to
# IRFIX_JOG_REACH um to the strap.
export IRFIX_STACK_GAP = 12
export IRFIX_STACK_SEARCH = 12
export IRFIX_JOG_REACH = 6
# Clock buffers closer than IRFIX_CLOCK_NEIGHBOUR um, among pins above
# IRFIX_CLOCK_SHARE of the worst drop, move IRFIX_CLOCK_SPREAD um apart if
# their registers keep IRFIX_CLOCK_SLACK ns from every figure the stage holds.
export IRFIX_CLOCK_SHARE = 0.85
export IRFIX_CLOCK_NEIGHBOUR = 10
export IRFIX_CLOCK_SPREAD = 10
export IRFIX_CLOCK_SLACK = 0.03

# FILL AND GDS
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export GDS_FILES = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
