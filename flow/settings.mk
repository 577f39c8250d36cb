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
export SETRC_FILE = $(PLATFORM_DIR)/setRC.tcl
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
export DIE_AREA_LIMIT = 7000000
export STORE_CHANNEL = 100
export SOUTH_STRIP = 120
export MACRO_PLACE_HALO = 10 10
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
