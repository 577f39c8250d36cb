# ECO 3: CONTROL.CLOSE
# Release 1.4 is release 1.3's layout with the change made in metal alone.
# The sources are ECO 2's patched copy with ECO 3's patches on top.
ECO3_DIR ?= build/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_FLOW = $(ECO3_DIR)/flow
ECO3_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/eco3/*.patch))

.PHONY: eco3-src eco3-synth eco3-model-test eco3-function eco3-terms

eco3-src:
	@rm -rf $(ECO3_SRC).next && mkdir -p $(ECO3_SRC).next
	@cp -r $(ECO1_COPIED) $(ECO3_SRC).next/
	@for patch_file in $(ECO3_PATCHES); do \
	  patch -s -p1 -d $(ECO3_SRC).next --no-backup-if-mismatch -F 0 < $$patch_file \
	    || { echo "eco3-src: FAIL, $$patch_file does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO3_SRC) && mv $(ECO3_SRC).next $(ECO3_SRC)
	@echo "eco3-src: $(words $(ECO3_PATCHES)) patches applied in $(ECO3_SRC)"

ECO3_DESIGN = $(ECO3_SRC)/design.json
ECO3_RTL_FILES = $(shell test -f $(ECO3_DESIGN) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["files"]))')

eco3-synth: eco3-src
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO3_FLOW) RTL_FILES="$(ECO3_RTL_FILES)"

eco3-model-test: eco3-src
	$(PYTHON) $(ECO3_SRC)/tests/test_model.py

# Landing steps of the ECO: the patched sources under sign-off's function
# checks.
eco3-function: eco3-src
	signoff run signoff/$(TOP)_eco3.toml --only lock,design,bench,mutants --out build/signoff/$(TOP)_eco3_function

# DECODE TERMS
# Nets of release 1.3's netlist that already carry a term of the change
# (eco/eco3/terms.txt).
eco3-terms:
	@mkdir -p $(ECO3_FLOW)/reports
	cd eco && $(PYTHON) find_nets.py --netlist ../$(ECO2_FLOW)/final.v --liberty $(ECO1_LIBERTY) \
	  --terms eco3/terms.txt --out ../$(ECO3_FLOW)/reports/eco3_terms.txt

# METAL-ONLY LAYOUT
# As for ECO 2, on release 1.3's layout.
ECO3_TOP_LAYER = Metal4
ECO3_INPUTS = $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.def $(ECO2_FLOW)/floorplan.json eco/eco3.mk eco/eco3/patch.txt \
  eco/metal_nets.tcl eco/metal_def.py eco/metal_read.tcl spares/trial_def.py spares/trial_route.tcl flow/settings.mk
ECO3_ROUTE_FILES = TRIAL_HELD=$(FLOW_DIR)/eco3_held.def TRIAL_ROUTED=$(FLOW_DIR)/eco3_routed.def TRIAL_TOP_LAYER=$(ECO3_TOP_LAYER)

.PHONY: eco3 eco3-layout

# Runs inside the ECO's own flow folder, as FINISH_FROM of the finish stage.
eco3:
	$(call stage,eco3,$(ECO3_INPUTS),cp $(ECO2_FLOW)/floorplan.json $(FLOW_DIR)/ \
	  && ECO_START=$(ECO2_FLOW)/final.odb ECO_PATCH=eco/eco3/patch.txt ECO_NEW_NETS=eco3_ ECO_TOP_LAYER=$(ECO3_TOP_LAYER) ECO_FANOUT_LIMIT=8 \
	    ECO_CHANGE=$(FLOW_DIR)/eco3_change.txt $(PNR_RUN) eco/metal_nets.tcl \
	  && $(PYTHON) eco/metal_def.py --start $(ECO2_FLOW)/final.def --lef $(TECH_LEF) --change $(FLOW_DIR)/eco3_change.txt \
	    --patched $(FLOW_DIR)/eco3_patched.def --held $(FLOW_DIR)/eco3_held.def --summary $(FLOW_DIR)/eco3_hold.json \
	  && $(ECO3_ROUTE_FILES) $(PNR_RUN) spares/trial_route.tcl \
	  && $(PYTHON) spares/trial_def.py splice --patched $(FLOW_DIR)/eco3_patched.def --routed $(FLOW_DIR)/eco3_routed.def \
	    --lef $(TECH_LEF) --summary $(FLOW_DIR)/eco3_hold.json --out $(FLOW_DIR)/eco3.def --report $(FLOW_DIR)/reports/eco3_wires.txt \
	  && ECO_DEF=$(FLOW_DIR)/eco3.def ECO_CHANGE=$(FLOW_DIR)/eco3_change.txt ECO_ODB=$(FLOW_DIR)/eco3.odb $(PNR_RUN) eco/metal_read.tcl)

# Release 1.3's layout is built if it is not, and only read here.
eco3-layout: eco2-layout eco3-synth
	@$(MAKE) --no-print-directory finish FLOW_DIR=$(ECO3_FLOW) FINISH_FROM=eco3 RTL_FILES="$(ECO3_RTL_FILES)"

# VIEWS, SIGN-OFF AND CHECKS
# As for release 1.3, with ECO 3's patched copy for every check that runs a
# bench. No flop is added, so the chains must be release 1.3's: release 1.2's
# with the STROBE register in its place.
ECO3_VARS = FLOW_DIR=$(ECO3_FLOW) CHECK_DIR=$(ECO3_DIR)/checks EQUIV_DIR=$(ECO3_DIR)/equiv \
  RTL_FILES="$(ECO3_RTL_FILES)" BENCH_FILES=$(ECO3_SRC)/tb/smg_tb.sv DESIGN_JSON=$(ECO3_DESIGN) \
  IR_DIR=build/signoff/$(TOP)_eco3/ir SCAN_SAME_AS=$(SPARES_FLOW)/final.v \
  SCAN_INSERT=eco/eco2/scan_insert.txt FLOW_RELEASE=1.4
ECO3_CHECKS = $(CHECKS) check-flow-results check-equiv check-eco1-wrap check-eco3-floorplan check-eco3-scan-faults \
  check-eco3-close-netlist check-eco3-close-old check-eco3-mask-list check-eco3-mask-list-fault

.PHONY: eco3-views eco3-signoff-run eco3-checks check-eco3-floorplan check-eco3-scan-faults

eco3-views: eco3-src
	@$(MAKE) --no-print-directory views $(ECO3_VARS)

eco3-signoff-run: eco3-src
	signoff run signoff/$(TOP)_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco3-checks: eco3-src
	@passed=0; failed=0; \
	for check in $(ECO3_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO3_VARS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "eco3-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

check-eco3-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(ECO3_FLOW)/final.def --netlist $(ECO1_FLOW)/synth.v

# SCAN FAULT RUN
# check-scan must fail on a copy of the layout's netlist in which two
# neighbours of another chain have swapped places as well.
ECO3_SCAN_FAULT_DIR = $(ECO3_DIR)/scan_fault

check-eco3-scan-faults:
	@mkdir -p $(ECO3_SCAN_FAULT_DIR)
	@CHECK_DB=$(ECO3_FLOW)/final.odb CHECK_NETLIST=$(ECO3_SCAN_FAULT_DIR)/final.v $(PNR_RUN) scripts/write_netlist.tcl \
	  > $(ECO3_SCAN_FAULT_DIR)/netlist.log 2>&1 || { echo "check-eco3-scan-faults: FAIL, no netlist"; exit 1; }
	@$(PYTHON) eco/scan_doctor.py $(ECO3_SCAN_FAULT_DIR)/final.v $(ECO3_SCAN_FAULT_DIR)/swapped.v --keep $$(tail -1 eco/eco2/scan_insert.txt)
	@log=$(ECO3_SCAN_FAULT_DIR)/check.log; \
	if $(PYTHON) scripts/check_scan.py $(ECO3_SCAN_FAULT_DIR)/swapped.v --work $(ECO3_SCAN_FAULT_DIR) \
	    --same-as $(SPARES_FLOW)/final.v --insert eco/eco2/scan_insert.txt --sim true > $$log 2>&1; then \
	  echo "check-eco3-scan-faults: FAIL, check-scan passed on the swapped copy"; exit 1; \
	elif grep -Eq "^check-scan: FAIL, (2 chains differ|chain [0-9]+ is not that of)" $$log; then \
	  echo "check-eco3-scan-faults: check-scan fails on the swapped copy"; cat $$log; \
	else \
	  echo "check-eco3-scan-faults: FAIL, check-scan did not report the second change, see $$log"; exit 1; \
	fi

# CLOSE RUN
# test=close of ECO 3's bench on ECO 3's RTL, on the ECO's gate netlist, and
# on release 1.3's RTL and netlist, which ignore CLOSE: those runs must end in
# BENCH FAIL, and the refused code write must be among the failures.
# Sign-off allows twelve bench runs, so its test=banks run works the same case
# after its own.
ECO3_NETLIST ?= $(ECO3_FLOW)/final.v
ECO3_OLD_NETLIST = $(ECO2_FLOW)/final.v
ECO3_CHECK_DIR = $(ECO3_DIR)/checks
ECO3_BENCH = $(ECO3_SRC)/tb/smg_tb.sv
ECO3_CLK_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ECO3_CLOSE_RUN = --plusargs +test=close +period_ns=$(ECO3_CLK_PERIOD)
# Release 1.3 keeps bank 1 busy through timeslot B, so the load of its next
# code set is refused, and the run stops on the failures that follow from it.
ECO3_OLD_LINES = (STATUS read [0-9a-f]{8}, bits 000000(08|10) cannot|STATUS\.BUSY[01] reads 1 .* expected 0|FLAGS read (00000001, bits 00000001 cannot|01, the run expected 00)|bank 1 read back|register [48]f read|timeslot C ran on table t03, expected t02)
ECO3_OLD_NEEDS = bank 1 read back [0-9]+ of 33 words other than table t02
ECO3_OLD_FAILURE = --fail-lines '$(ECO3_OLD_LINES)' --fail-needs '$(ECO3_OLD_NEEDS)'

.PHONY: check-eco3-close-rtl check-eco3-close-rtl-old check-eco3-close-netlist check-eco3-close-old check-eco3-close-lanes5 \
  check-eco3-close-lanes5-old

check-eco3-close-rtl: eco3-src
	@mkdir -p $(ECO3_CHECK_DIR)
	@printf '%s\n' $(CELL_MODELS) $(ECO3_RTL_FILES) $(ECO3_BENCH) > $(ECO3_CHECK_DIR)/close_rtl.f
	@$(PYTHON) eco/bench_run.py "check-eco3-close-rtl" $(ECO3_CHECK_DIR)/close_rtl.log \
	  --sim '$(call SIM_CELL_RUN,$(ECO3_CHECK_DIR)/close_rtl.f,smg_tb)' $(ECO3_CLOSE_RUN)

check-eco3-close-rtl-old: eco3-src eco2-src
	@mkdir -p $(ECO3_CHECK_DIR)
	@printf '%s\n' $(CELL_MODELS) $(ECO2_RTL_FILES) $(ECO3_BENCH) > $(ECO3_CHECK_DIR)/close_rtl_old.f
	@$(PYTHON) eco/bench_run.py "check-eco3-close-rtl-old" $(ECO3_CHECK_DIR)/close_rtl_old.log \
	  --sim '$(call SIM_CELL_RUN,$(ECO3_CHECK_DIR)/close_rtl_old.f,smg_tb)' $(ECO3_CLOSE_RUN) $(ECO3_OLD_FAILURE)

# The same two runs with the block built at five lanes.
ECO3_LANES_TOP = tests/lanes/lanes_five_tb.sv

check-eco3-close-lanes5: eco3-src
	@mkdir -p $(ECO3_CHECK_DIR)
	@printf '%s\n' $(CELL_MODELS) $(ECO3_RTL_FILES) $(ECO3_BENCH) $(ECO3_LANES_TOP) > $(ECO3_CHECK_DIR)/close_lanes5.f
	@$(PYTHON) eco/bench_run.py "check-eco3-close-lanes5" $(ECO3_CHECK_DIR)/close_lanes5.log \
	  --sim '$(call SIM_CELL_RUN,$(ECO3_CHECK_DIR)/close_lanes5.f,lanes_five_tb)' $(ECO3_CLOSE_RUN)
	@grep -q "\] 5 lanes$$" $(ECO3_CHECK_DIR)/close_lanes5.log || { echo "check-eco3-close-lanes5: FAIL, the run did not report 5 lanes"; exit 1; }

check-eco3-close-lanes5-old: eco3-src eco2-src
	@mkdir -p $(ECO3_CHECK_DIR)
	@printf '%s\n' $(CELL_MODELS) $(ECO2_RTL_FILES) $(ECO3_BENCH) $(ECO3_LANES_TOP) > $(ECO3_CHECK_DIR)/close_lanes5_old.f
	@$(PYTHON) eco/bench_run.py "check-eco3-close-lanes5-old" $(ECO3_CHECK_DIR)/close_lanes5_old.log \
	  --sim '$(call SIM_CELL_RUN,$(ECO3_CHECK_DIR)/close_lanes5_old.f,lanes_five_tb)' $(ECO3_CLOSE_RUN) $(ECO3_OLD_FAILURE)
	@grep -q "\] 5 lanes$$" $(ECO3_CHECK_DIR)/close_lanes5_old.log || { echo "check-eco3-close-lanes5-old: FAIL, the run did not report 5 lanes"; exit 1; }

check-eco3-close-netlist: eco3-src
	@mkdir -p $(ECO3_CHECK_DIR)
	@test -f "$(ECO3_NETLIST)" || { echo "check-eco3-close-netlist: FAIL, no netlist $(ECO3_NETLIST)"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(ECO3_NETLIST) $(ECO3_BENCH) > $(ECO3_CHECK_DIR)/close_netlist.f
	@$(PYTHON) eco/bench_run.py "check-eco3-close-netlist $(ECO3_NETLIST)" $(ECO3_CHECK_DIR)/close_netlist.log \
	  --sim '$(call SIM_CELL_RUN,$(ECO3_CHECK_DIR)/close_netlist.f,smg_tb)' $(ECO3_CLOSE_RUN)

check-eco3-close-old: eco3-src
	@mkdir -p $(ECO3_CHECK_DIR)
	@test -f "$(ECO3_OLD_NETLIST)" || { echo "check-eco3-close-old: FAIL, no netlist $(ECO3_OLD_NETLIST)"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(ECO3_OLD_NETLIST) $(ECO3_BENCH) > $(ECO3_CHECK_DIR)/close_old.f
	@$(PYTHON) eco/bench_run.py "check-eco3-close-old $(ECO3_OLD_NETLIST)" $(ECO3_CHECK_DIR)/close_old.log \
	  --sim '$(call SIM_CELL_RUN,$(ECO3_CHECK_DIR)/close_old.f,smg_tb)' $(ECO3_CLOSE_RUN) $(ECO3_OLD_FAILURE)

# TIMING AT THE CHANGE
# Setup and hold at the register whose input changed, in every mode.
ECO3_PATH_PINS = u_code_bank.current_started$$_DFF_PP0_/D

.PHONY: eco3-paths

eco3-paths:
	@rm -f $(ECO3_FLOW)/reports/eco3_paths.txt
	@for mode_name in $(MODES); do \
	  FLOW_DIR=$(ECO3_FLOW) MODE=$$mode_name PATHS_REPORT=$(ECO3_FLOW)/reports/eco3_paths.txt PATHS_PINS='$(ECO3_PATH_PINS)' \
	    $(SIGNOFF_LIBS) $(PNR_RUN) eco/metal_paths.tcl > $(ECO3_FLOW)/logs/eco3_paths_$$mode_name.log 2>&1 \
	    || { echo "eco3-paths: FAIL in $$mode_name, see $(ECO3_FLOW)/logs/eco3_paths_$$mode_name.log"; exit 1; }; \
	done
	@grep -E "^MODE|setup .* hold" $(ECO3_FLOW)/reports/eco3_paths.txt

# MASK LIST
# The layers in which release 1.4's GDS differs from release 1.3's. The
# generator's fault run stays that of ECO 2 (release 1.1 against 1.2).
ECO3_MASK_LIST = doc/masks_release_1_4.txt

.PHONY: eco3-mask-list check-eco3-mask-list check-eco3-mask-list-fault

eco3-mask-list:
	$(KLAYOUT_PYTHON) eco/mask_list.py $(ECO2_FLOW)/final.gds $(ECO3_FLOW)/final.gds --out $(ECO3_MASK_LIST)

check-eco3-mask-list:
	@mkdir -p $(ECO3_DIR)/mask_list
	@$(KLAYOUT_PYTHON) eco/mask_list.py $(ECO2_FLOW)/final.gds $(ECO3_FLOW)/final.gds --out $(ECO3_DIR)/mask_list/list.txt \
	  > $(ECO3_DIR)/mask_list/mask_list.log 2>&1 || { cat $(ECO3_DIR)/mask_list/mask_list.log; exit 1; }
	@if diff $(ECO3_MASK_LIST) $(ECO3_DIR)/mask_list/list.txt > $(ECO3_DIR)/mask_list/diff.txt; then \
	  echo "check-eco3-mask-list: the committed list is the layouts'"; grep "^layers that differ" $(ECO3_MASK_LIST); \
	else \
	  echo "check-eco3-mask-list: FAIL, the committed list is not the layouts', see $(ECO3_DIR)/mask_list/diff.txt"; exit 1; \
	fi

check-eco3-mask-list-fault: check-eco2-mask-list-fault

# PICTURE OF THE PATCH
# From spare_014 (x 300 to 345 um, y 930 to 965 um) to the code bank's
# register and the decode nets' drivers north-east of it.
ECO3_PICTURE = runs/images/eco3-patch-region.png
ECO3_PICTURE_AREA = 280 900 420 1040

.PHONY: eco3-picture eco3-spares-left

eco3-picture:
	@PICTURE_DEF=$(ECO3_FLOW)/final.def PICTURE_CHANGE=$(ECO3_FLOW)/eco3_change.txt PICTURE_AREA="$(ECO3_PICTURE_AREA)" \
	  PICTURE_PIXELS=700 PICTURE_FILE=$(ECO3_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) eco/patch_picture.tcl > $(ECO3_FLOW)/logs/patch_picture.log 2>&1 || { tail -5 $(ECO3_FLOW)/logs/patch_picture.log; exit 1; }
	@echo "eco3-picture: wrote $(ECO3_PICTURE)"

eco3-spares-left:
	$(PYTHON) eco/spares_left.py $(ECO3_FLOW)/final.def --box $(SPARES_DENSE_BOXES)
