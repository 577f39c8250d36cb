THREADS ?= 8
FLOW_DIR ?= build/flow
PYTHON ?= python3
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
# $(1) stage, $(2) inputs, $(3) command
define stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@export STAMP_TEXT='$(strip $(3))'; \
	if $(PYTHON) flow/stamp.py check $(FLOW_DIR)/$(1).stamp $(2); then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"; start=$$(date +%s); \
	  ( $(3) ) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.txt; \
	  $(PYTHON) flow/stamp.py save $(FLOW_DIR)/$(1).stamp $(2); \
	fi
endef

.PHONY: flow synth floorplan place picture ir check-floorplan early clean-flow

flow: place

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/common.sdc $(SDC_FILE)
SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) \
  SYNTH_OUT=$(FLOW_DIR)/reports SYNTH_NETLIST=$(FLOW_DIR)/synth.v SYNTH_PARAMETERS="$(PARAMETERS)"

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_ENV) $(SYNTH_RUN) && $(PYTHON) flow/cell_counts.py $(FLOW_DIR)/synth.v > $(FLOW_DIR)/reports/synth_counts.txt)

# FLOORPLAN
FLOORPLAN_INPUTS = $(FLOW_DIR)/synth.v flow/settings.mk flow/floorplan.py flow/pins.py flow/netlist.py \
  flow/floorplan.tcl flow/read_design.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl \
  constraints/common.sdc $(SDC_FILES)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),CORE_UTILIZATION=$(CORE_UTILIZATION) $(PYTHON) flow/floorplan.py && $(PYTHON) flow/pins.py && $(PNR_RUN) flow/floorplan.tcl)

# PLACEMENT
PLACE_INPUTS = $(FLOW_DIR)/floorplan.odb flow/settings.mk flow/place.tcl flow/read_design.tcl \
  flow/scan.py flow/report_modes.tcl constraints/common.sdc $(SDC_FILES)

MODES = func shift bist

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(PNR_RUN) flow/place.tcl && for mode_name in $(MODES); do MODE=$$mode_name $(PNR_RUN) flow/report_modes.tcl || exit 1; done)

# VIEWS AND CHECKS
picture:
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

ir:
	$(PNR_RUN) flow/ir.tcl > $(FLOW_DIR)/logs/ir.log 2>&1; tail -20 $(FLOW_DIR)/logs/ir.log

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/placed.def

early:
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/placed.def

clean-flow:
	rm -rf $(FLOW_DIR)
