THREADS ?= 8
FLOW_DIR ?= build/flow
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PARAMETERS ?=

include tools/tools.mk
-include model/cases.mk
-include ci.mk
include flow/settings.mk

TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD_RUN = openroad -exit -no_splash -threads $(THREADS)

export FLOW_DIR THREADS TOP

# A stage runs only when the content of its inputs or its command changed.
# The stamp is taken from the inputs as the stage starts, so an input edited
# while it runs makes it run again.
# $(1) stage, $(2) inputs, $(3) command
define stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@export STAMP_TEXT='$(strip $(3))'; \
	if $(PYTHON) flow/stamp.py check $(FLOW_DIR)/$(1).stamp $(2); then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"; start=$$(date +%s); \
	  rm -f $(FLOW_DIR)/$(1).stamp; $(PYTHON) flow/stamp.py save $(FLOW_DIR)/$(1).stamp.next $(2); \
	  ( $(3) ) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.txt; \
	  mv $(FLOW_DIR)/$(1).stamp.next $(FLOW_DIR)/$(1).stamp; \
	fi
endef

.PHONY: flow synth floorplan place cts route finish eco irfix picture ir check-floorplan early clean-flow

flow: finish

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/settings.mk constraints/common.sdc $(SDC_FILE)
SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) \
  SYNTH_OUT=$(FLOW_DIR)/reports SYNTH_NETLIST=$(FLOW_DIR)/synth.v SYNTH_PARAMETERS="$(PARAMETERS)"

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_ENV) $(SYNTH_RUN) && $(PYTHON) flow/cell_counts.py $(FLOW_DIR)/synth.v > $(FLOW_DIR)/reports/synth_counts.txt)

# FLOORPLAN
FLOORPLAN_INPUTS = $(FLOW_DIR)/synth.v flow/settings.mk flow/floorplan.py flow/pins.py flow/netlist.py \
  flow/floorplan.tcl flow/read_design.tcl $(PNR_SETTINGS) flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl \
  constraints/common.sdc $(SDC_FILES)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),CORE_UTILIZATION=$(CORE_UTILIZATION) $(PYTHON) flow/floorplan.py && $(PYTHON) flow/pins.py && $(PNR_RUN) flow/floorplan.tcl)

# PLACEMENT
PLACE_INPUTS = $(FLOW_DIR)/floorplan.odb flow/settings.mk flow/set_rc.tcl flow/place.tcl flow/read_design.tcl $(PNR_SETTINGS) flow/route_layers.tcl \
  flow/scan.py flow/report_modes.tcl constraints/common.sdc $(SDC_FILES)

MODES = func shift bist

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(PNR_RUN) flow/place.tcl && for mode_name in $(MODES); do STAGE=place MODE=$$mode_name $(PNR_RUN) flow/report_modes.tcl || exit 1; done)

# CLOCK TREE
CTS_INPUTS = $(FLOW_DIR)/placed.odb flow/settings.mk flow/set_rc.tcl flow/cts.tcl flow/read_design.tcl $(PNR_SETTINGS) flow/route_layers.tcl \
  flow/reset_nets.tcl flow/repair_modes.tcl flow/clock_report.tcl constraints/common.sdc $(SDC_FILE)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(PNR_RUN) flow/cts.tcl)

# ROUTING
ROUTE_INPUTS = $(FLOW_DIR)/cts.odb flow/settings.mk flow/set_rc.tcl flow/route.tcl flow/read_design.tcl $(PNR_SETTINGS) flow/route_layers.tcl flow/congestion.py \
  flow/reset_nets.tcl flow/repair_modes.tcl constraints/common.sdc $(SDC_FILE)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(PNR_RUN) flow/route.tcl && $(PYTHON) flow/congestion.py \
	  $(FLOW_DIR)/reports/route_congestion.rpt $(FLOW_DIR)/floorplan.json > $(FLOW_DIR)/reports/route_congestion_regions.txt)

# ECO
# A round of repair on the routed design, rerouting only what it touched.
ECO_INPUTS = $(FLOW_DIR)/route.odb flow/settings.mk flow/set_rc.tcl flow/eco.tcl flow/useful_skew.tcl flow/extract.tcl flow/scale_spef.py flow/read_design.tcl $(PNR_SETTINGS) flow/route_layers.tcl \
  flow/reset_nets.tcl flow/repair_modes.tcl constraints/common.sdc $(SDC_FILE)

eco: route
	$(call stage,eco,$(ECO_INPUTS),$(SIGNOFF_LIBS) $(PNR_RUN) flow/eco.tcl)

# IR REPAIR
# The virus run on the ECO netlist gives the activity over the overlap
# window. The hot spots of the drop map then get local stacks, and clustered
# clock buffers in them move apart, with only their nets routed again. The
# cell models and the typical libraries are those of scripts/checks.mk.
IRFIX_DIR = $(FLOW_DIR)/irfix
IRFIX_INPUTS = $(FLOW_DIR)/eco.odb flow/settings.mk flow/set_rc.tcl flow/ir_fix.tcl flow/ir_fix.py flow/extract.tcl flow/scale_spef.py \
  flow/route_layers.tcl flow/repair_modes.tcl flow/clock_report.tcl $(PNR_SETTINGS) scripts/write_netlist.tcl \
  tb/smg_tb.sv tests/ir_virus/ir_virus_dump.sv signoff/$(TOP).limits.toml constraints/common.sdc $(SDC_FILE)

irfix: eco
	$(call stage,irfix,$(IRFIX_INPUTS),mkdir -p $(IRFIX_DIR) \
	  && CHECK_DB=$(FLOW_DIR)/eco.odb CHECK_NETLIST=$(IRFIX_DIR)/eco.v $(PNR_RUN) scripts/write_netlist.tcl \
	  && printf "%s\n" $(CELL_MODELS) $(IRFIX_DIR)/eco.v tb/smg_tb.sv tests/ir_virus/ir_virus_dump.sv > $(IRFIX_DIR)/virus.f \
	  && $(PYTHON) flow/ir_fix.py simulate --work $(IRFIX_DIR) --sim "$(call SIM_CELL_RUN,$(IRFIX_DIR)/virus.f,smg_tb)" \
	    --skip $(IRFIX_WINDOW_SKIP) --cycles $(IRFIX_WINDOW_CYCLES) --timeout $(IRFIX_SIM_SECONDS) \
	  && $(SIGNOFF_LIBS) $(PNR_RUN) flow/ir_fix.tcl)

# FINISH
# Checks, timing of every mode on extracted wires, the hand-off DEF and
# netlist, the GDS and the picture. FINISH_FROM=eco skips the IR repair,
# and FINISH_FROM=route the ECO round too.
FINISH_FROM ?= irfix
export FINISH_FROM
FINISH_INPUTS = $(FLOW_DIR)/$(FINISH_FROM).odb flow/settings.mk flow/set_rc.tcl flow/finish.tcl flow/extract.tcl flow/scale_spef.py flow/report_modes.tcl flow/read_design.tcl $(PNR_SETTINGS) \
  flow/clock_report.tcl flow/gds.py flow/picture.tcl constraints/common.sdc $(SDC_FILES)

finish: $(FINISH_FROM)
	$(call stage,finish,$(FINISH_INPUTS),FINISH_FROM=$(FINISH_FROM) $(SIGNOFF_LIBS) $(PNR_RUN) flow/finish.tcl \
	  && for mode_name in $(MODES); do STAGE=final MODE=$$mode_name $(SIGNOFF_LIBS) $(PNR_RUN) flow/report_modes.tcl || exit 1; done \
	  && $(KLAYOUT_PYTHON) flow/gds.py && PICTURE_DEF=$(FLOW_DIR)/final.def $(MAKE) --no-print-directory picture)

# VIEWS AND CHECKS
PICTURE_DEF ?= $(FLOW_DIR)/placed.def

picture:
	PICTURE_DEF=$(PICTURE_DEF) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

ir:
	$(PNR_RUN) flow/ir.tcl > $(FLOW_DIR)/logs/ir.log 2>&1; tail -20 $(FLOW_DIR)/logs/ir.log

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/placed.def

early:
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/placed.def

clean-flow:
	rm -rf $(FLOW_DIR)

include flow/views.mk
-include eco/eco.mk
-include eco/eco2.mk
-include eco/eco3.mk
-include spares/spares.mk
