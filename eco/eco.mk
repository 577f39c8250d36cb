# ECO 1: SLOTS register
# The release database stays in FLOW_DIR. The patched sources are a copy in
# ECO1_SRC, and the ECO's layout, views and checks live beside it.
ECO1_DIR ?= build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED = rtl tb model tests design.json

.PHONY: eco1-src

# The copy is made afresh and then patched, so a patch that no longer applies
# stops here.
eco1-src:
	@rm -rf $(ECO1_SRC).next && mkdir -p $(ECO1_SRC).next
	@cp -r $(ECO1_COPIED) $(ECO1_SRC).next/
	@for patch_file in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC).next --no-backup-if-mismatch -F 0 < $$patch_file \
	    || { echo "eco1-src: FAIL, $$patch_file does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).next $(ECO1_SRC)
	@echo "eco1-src: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

# PATCHED RTL
ECO1_RTL_FILES = $(shell test -f $(ECO1_SRC)/design.json && $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
RELEASE_FLOW ?= build/flow
export RELEASE_FLOW

.PHONY: eco1-synth eco1-layout eco1

eco1-synth: eco1-src
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL_FILES)"

# ECO LAYOUT
# Release 1.0's routed database takes the patch, and the flow's finish stage
# then checks, times and streams it out in ECO1_FLOW. The patch comes from
# the patched RTL's synthesis and the release's final netlist, which is that
# of its database. The stage ends by simulating the patched layout's netlist
# against the synthesis, register by register.
ECO1_LIBERTY = $(SIGNOFF_SLOW_LIB_FILES)
# The new paths are repaired to 0.05 ns of setup slack, since the flow's
# timing of the patch's first rounds ended 0.02 to 0.05 ns short on the
# long wires from the output units and the register port (runs 36 to 40).
# Release 1.0's worst slew (2.436 ns against 2.507 at _159185_/A1) and worst
# load (290 fF against 300 at rebuffer28632/Y) at sign-off lie on these data
# nets, which the ECO's repair holds 10% inside the limits as well.
ECO1_MARGIN_NETS = _051055_ net28632
ECO1_INPUTS = $(RELEASE_FLOW)/final.odb $(RELEASE_FLOW)/final.v $(FLOW_DIR)/synth.v \
  eco/eco.mk eco/eco_cones.py eco/eco_layout.tcl flow/settings.mk flow/set_rc.tcl flow/read_design.tcl $(PNR_SETTINGS) \
  flow/route_layers.tcl flow/extract.tcl flow/scale_spef.py flow/reset_nets.tcl flow/repair_modes.tcl \
  constraints/common.sdc $(SDC_FILE)

# Runs inside the ECO's own flow folder, as FINISH_FROM of the finish stage.
eco1:
	$(call stage,eco1,$(ECO1_INPUTS),$(PYTHON) eco/eco_cones.py --old $(RELEASE_FLOW)/final.v --new $(FLOW_DIR)/synth.v \
	    --liberty $(ECO1_LIBERTY) --out $(FLOW_DIR)/eco1_patch.tcl \
	  && ECO_START=$(RELEASE_FLOW)/final.odb ECO_PATCH=$(FLOW_DIR)/eco1_patch.tcl ECO_PREFIX=eco1 ECO_FANOUT_LIMIT=8 \
	    ECO_HOME_WEIGHT=10 ECO_ROUNDS=4 ECO_SETUP_MARGIN=0.05 ECO_MARGIN_NETS="$(ECO1_MARGIN_NETS)" ECO_MARGIN_PERCENT=10 \
	    $(SIGNOFF_LIBS) $(PNR_RUN) eco/eco_layout.tcl \
	  && $(PYTHON) eco/eco_cones.py --check --old $(FLOW_DIR)/eco1.v --new $(FLOW_DIR)/synth.v --liberty $(ECO1_LIBERTY))

eco1-layout: finish eco1-synth
	@$(MAKE) --no-print-directory finish FLOW_DIR=$(ECO1_FLOW) FINISH_FROM=eco1 RTL_FILES="$(ECO1_RTL_FILES)"

# ECO VIEWS, SIGN-OFF AND CHECKS
# The hand-off views, the own checks and the sign-off run of the ECO layout,
# as the release's take theirs from FLOW_DIR. The checks that run a bench
# take the patched copy and its runs.
ECO1_DESIGN = $(ECO1_SRC)/design.json
ECO1_VARS = FLOW_DIR=$(ECO1_FLOW) CHECK_DIR=$(ECO1_DIR)/checks EQUIV_DIR=$(ECO1_DIR)/equiv \
  RTL_FILES="$(ECO1_RTL_FILES)" BENCH_FILES=$(ECO1_SRC)/tb/smg_tb.sv DESIGN_JSON=$(ECO1_DESIGN) \
  IR_DIR=build/signoff/$(TOP)_eco1/ir FLOW_RELEASE=1.1
ECO1_CHECKS = $(CHECKS) check-flow-results check-equiv check-eco1-wrap check-eco1-floorplan

.PHONY: eco1-views eco1-signoff-run eco1-checks eco1-model-test eco1-function check-eco1-wrap check-eco1-wrap-rtl \
  check-eco1-floorplan eco1-frozen-list

eco1-views: eco1-src
	@$(MAKE) --no-print-directory views $(ECO1_VARS)

eco1-signoff-run: eco1-src
	signoff run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco1-checks: eco1-src
	@passed=0; failed=0; \
	for check in $(ECO1_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO1_VARS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "eco1-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# the patched model's unit tests
eco1-model-test: eco1-src
	$(PYTHON) $(ECO1_SRC)/tests/test_model.py

# Landing steps of the ECO: the patched sources under sign-off's function
# checks, as the release's run in signoff-function.
eco1-function: eco1-src
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,mutants --out build/signoff/$(TOP)_eco1_function

# The floorplan and scan rules on the ECO layout, whose floorplan is the
# release's
check-eco1-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(ECO1_FLOW)/final.def

# SLOTS WRAP
# The wrap from 65,535 to 0 needs a preloaded count, which the sign-off
# bench may not reach inside the design to set, so it runs here on the
# patched RTL and on the ECO layout's netlist.
ECO1_WRAP_BENCH = $(ECO1_SRC)/tests/slots/slots_wrap_tb.sv

check-eco1-wrap-rtl: eco1-src
	@mkdir -p $(ECO1_DIR)/checks
	@printf '%s\n' $(CELL_MODELS) $(ECO1_RTL_FILES) $(ECO1_WRAP_BENCH) > $(ECO1_DIR)/checks/wrap_rtl.f
	@$(PYTHON) scripts/run_bench.py "check-eco1-wrap rtl" $(ECO1_DIR)/checks/wrap_rtl.log \
	  --sim '$(call SIM_CELL_RUN,$(ECO1_DIR)/checks/wrap_rtl.f,slots_wrap_tb)'

check-eco1-wrap: check-eco1-wrap-rtl
	$(call write_netlist,check-eco1-wrap)
	@printf '`define NETLIST\n' > $(CHECK_DIR)/wrap_netlist_define.sv
	@printf '%s\n' $(CELL_MODELS) $(CHECK_NETLIST) $(CHECK_DIR)/wrap_netlist_define.sv $(ECO1_WRAP_BENCH) > $(CHECK_DIR)/wrap_netlist.f
	@$(PYTHON) scripts/run_bench.py "check-eco1-wrap $(notdir $(CHECK_NETLIST))" $(CHECK_DIR)/wrap_netlist.log \
	  --sim '$(call SIM_CELL_RUN,$(CHECK_DIR)/wrap_netlist.f,slots_wrap_tb)'

# FROZEN EXCEPTIONS
# The gates that the ECO removes are listed by name in the ECO configuration's
# [frozen] table; after an ECO that changes them, this target writes the list
# again for commit.
eco1-frozen-list:
	$(PYTHON) eco/frozen_list.py $(ECO1_FLOW)/reports/eco1_removed.txt --added 'u_reg_file.slot_count*' \
	  > signoff/$(TOP)_eco1.frozen.toml
