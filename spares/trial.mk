# METAL-ONLY TRIAL
# A spare inverter pair is put into one register net of the spared layout in
# SPARES_FLOW, by metal alone, with every other net's wiring held. It is not
# released: the layout, its sign-off and the record show that the spares
# serve. runs/trial-01-metal-only.rst describes the method.
TRIAL_DIR ?= build/spares/trial
TRIAL_FLOW = $(TRIAL_DIR)/flow
TRIAL_SIGNOFF_OUT ?= build/signoff/$(TOP)_trial

# The net is picked by rule: driven by a register of these scopes, one logic
# load, both ends within TRIAL_REACH um of a free pair, setup slack over
# TRIAL_MIN_SLACK ns in the flow's timing, and the nets routed again wired on
# TRIAL_TOP_LAYER and below. The new wires keep to the same layers.
TRIAL_SCOPES = u_reg_file u_reg_port
TRIAL_REACH = 40
TRIAL_MIN_SLACK = 1.0
TRIAL_TOP_LAYER = Metal4

TRIAL_INPUTS = $(SPARES_FLOW)/final.odb $(SPARES_FLOW)/final.def $(SPARES_FLOW)/final_slow.spef $(SPARES_FLOW)/final_fast.spef \
  $(SPARES_FLOW)/floorplan.json spares/trial.mk spares/trial_pick.tcl spares/trial_def.py spares/trial_route.tcl spares/trial_read.tcl \
  flow/settings.mk flow/set_rc.tcl flow/read_design.tcl constraints/common.sdc $(SDC_FILE)
TRIAL_FILES = TRIAL_CHANGE=$(FLOW_DIR)/trial_change.txt TRIAL_HELD=$(FLOW_DIR)/trial_held.def \
  TRIAL_ROUTED=$(FLOW_DIR)/trial_routed.def TRIAL_DEF=$(FLOW_DIR)/trial.def TRIAL_TOP_LAYER=$(TRIAL_TOP_LAYER)
TRIAL_PICK_ENV = TRIAL_START=$(SPARES_FLOW)/final.odb TRIAL_SPEF=$(SPARES_FLOW)/final TRIAL_SCOPES="$(TRIAL_SCOPES)" \
  TRIAL_REACH=$(TRIAL_REACH) TRIAL_MIN_SLACK=$(TRIAL_MIN_SLACK)

.PHONY: trial spares-trial-layout spares-trial-signoff-run

# Runs inside the trial's flow folder, as FINISH_FROM of the finish stage:
# the choice, the patched and held DEF, the route of the changed nets in a
# scratch session, the splice, and the patched DEF read into a database.
trial:
	$(call stage,trial,$(TRIAL_INPUTS),cp $(SPARES_FLOW)/floorplan.json $(FLOW_DIR)/ \
	  && $(TRIAL_FILES) $(TRIAL_PICK_ENV) $(SIGNOFF_LIBS) $(PNR_RUN) spares/trial_pick.tcl \
	  && $(PYTHON) spares/trial_def.py hold --start $(SPARES_FLOW)/final.def --lef $(TECH_LEF) \
	    --change $(FLOW_DIR)/trial_change.txt --patched $(FLOW_DIR)/trial_patched.def --held $(FLOW_DIR)/trial_held.def \
	    --summary $(FLOW_DIR)/trial_hold.json \
	  && $(TRIAL_FILES) $(PNR_RUN) spares/trial_route.tcl \
	  && $(PYTHON) spares/trial_def.py splice --patched $(FLOW_DIR)/trial_patched.def --routed $(FLOW_DIR)/trial_routed.def \
	    --lef $(TECH_LEF) --summary $(FLOW_DIR)/trial_hold.json --out $(FLOW_DIR)/trial.def --report $(FLOW_DIR)/reports/trial_wires.txt \
	  && $(TRIAL_FILES) $(PNR_RUN) spares/trial_read.tcl)

# The spared layout and ECO 1's sources are only read here, never built.
spares-trial-layout:
	@test -f $(SPARES_FLOW)/final.odb || { echo "spares-trial-layout: FAIL, no spared layout in $(SPARES_FLOW)"; exit 1; }
	@test -f $(ECO1_DESIGN) || { echo "spares-trial-layout: FAIL, no ECO 1 sources in $(ECO1_SRC)"; exit 1; }
	@$(MAKE) --no-print-directory finish FLOW_DIR=$(TRIAL_FLOW) FINISH_FROM=trial RTL_FILES="$(ECO1_RTL_FILES)"

spares-trial-signoff-run:
	@test -f $(ECO1_DESIGN) || { echo "spares-trial-signoff-run: FAIL, no ECO 1 sources in $(ECO1_SRC)"; exit 1; }
	signoff run signoff/$(TOP)_trial.toml --only frozen,equiv,slack,drc,lvs,routing,antenna,electrical -j 4 \
	  -D flow=$(TRIAL_FLOW) -D spares=$(SPARES_FLOW) --out $(TRIAL_SIGNOFF_OUT)
