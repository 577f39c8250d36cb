# ECO 2: FLAGS.STROBE
# Release 1.3 is release 1.2's spared layout with the change made in metal
# alone. The sources are ECO 1's patched copy with ECO 2's patches on top.
ECO2_DIR ?= build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_FLOW = $(ECO2_DIR)/flow
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-src eco2-synth eco2-model-test eco2-function eco2-terms

eco2-src:
	@rm -rf $(ECO2_SRC).next && mkdir -p $(ECO2_SRC).next
	@cp -r $(ECO1_COPIED) $(ECO2_SRC).next/
	@for patch_file in $(ECO2_PATCHES); do \
	  patch -s -p1 -d $(ECO2_SRC).next --no-backup-if-mismatch -F 0 < $$patch_file \
	    || { echo "eco2-src: FAIL, $$patch_file does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO2_SRC) && mv $(ECO2_SRC).next $(ECO2_SRC)
	@echo "eco2-src: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"

ECO2_DESIGN = $(ECO2_SRC)/design.json
ECO2_RTL_FILES = $(shell test -f $(ECO2_DESIGN) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

eco2-synth: eco2-src
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO2_FLOW) RTL_FILES="$(ECO2_RTL_FILES)"

eco2-model-test: eco2-src
	$(PYTHON) $(ECO2_SRC)/tests/test_model.py

# Landing steps of the ECO: the patched sources under sign-off's function
# checks.
eco2-function: eco2-src
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench,mutants --out build/signoff/$(TOP)_eco2_function

# DECODE TERMS
# Nets of release 1.2's netlist that already carry a term of the change, by
# simulation signatures (eco/eco2/terms.txt). The patch table names the nets
# it takes from this list.
eco2-terms:
	@mkdir -p $(ECO2_FLOW)/reports
	cd eco && $(PYTHON) find_nets.py --netlist ../$(SPARES_FLOW)/final.v --liberty $(ECO1_LIBERTY) \
	  --terms eco2/terms.txt --out ../$(ECO2_FLOW)/reports/eco2_terms.txt

# METAL-ONLY LAYOUT
# The patch table moves pins of spare cells, and of the two cells whose
# inputs change, onto nets. Every net that gains or loses a pin, and every
# net wired over a spare output that gains one, is routed again in a scratch
# session with all other nets held as special wiring, as in the metal-only
# trial (runs/trial-01-metal-only.rst). Those nets must be wired on
# ECO2_TOP_LAYER and below, and the new wires keep to the same layers. No net
# may drive more than 8 loads, Liberty's and the SDC's fanout limit.
ECO2_TOP_LAYER = Metal4
ECO2_INPUTS = $(SPARES_FLOW)/final.odb $(SPARES_FLOW)/final.def $(SPARES_FLOW)/floorplan.json eco/eco2.mk eco/eco2/patch.txt \
  eco/metal_nets.tcl eco/metal_def.py eco/metal_read.tcl spares/trial_def.py spares/trial_route.tcl flow/settings.mk
ECO2_ROUTE_FILES = TRIAL_HELD=$(FLOW_DIR)/eco2_held.def TRIAL_ROUTED=$(FLOW_DIR)/eco2_routed.def TRIAL_TOP_LAYER=$(ECO2_TOP_LAYER)

.PHONY: eco2 eco2-layout

# Runs inside the ECO's own flow folder, as FINISH_FROM of the finish stage.
eco2:
	$(call stage,eco2,$(ECO2_INPUTS),cp $(SPARES_FLOW)/floorplan.json $(FLOW_DIR)/ \
	  && ECO_START=$(SPARES_FLOW)/final.odb ECO_PATCH=eco/eco2/patch.txt ECO_NEW_NETS=eco2_ ECO_TOP_LAYER=$(ECO2_TOP_LAYER) ECO_FANOUT_LIMIT=8 \
	    ECO_CHANGE=$(FLOW_DIR)/eco2_change.txt $(PNR_RUN) eco/metal_nets.tcl \
	  && $(PYTHON) eco/metal_def.py --start $(SPARES_FLOW)/final.def --lef $(TECH_LEF) --change $(FLOW_DIR)/eco2_change.txt \
	    --patched $(FLOW_DIR)/eco2_patched.def --held $(FLOW_DIR)/eco2_held.def --summary $(FLOW_DIR)/eco2_hold.json \
	  && $(ECO2_ROUTE_FILES) $(PNR_RUN) spares/trial_route.tcl \
	  && $(PYTHON) spares/trial_def.py splice --patched $(FLOW_DIR)/eco2_patched.def --routed $(FLOW_DIR)/eco2_routed.def \
	    --lef $(TECH_LEF) --summary $(FLOW_DIR)/eco2_hold.json --out $(FLOW_DIR)/eco2.def --report $(FLOW_DIR)/reports/eco2_wires.txt \
	  && ECO_DEF=$(FLOW_DIR)/eco2.def ECO_CHANGE=$(FLOW_DIR)/eco2_change.txt ECO_ODB=$(FLOW_DIR)/eco2.odb $(PNR_RUN) eco/metal_read.tcl)

# Release 1.2's layout is built if it is not, and only read here.
eco2-layout: spares-layout eco2-synth
	@$(MAKE) --no-print-directory finish FLOW_DIR=$(ECO2_FLOW) FINISH_FROM=eco2 RTL_FILES="$(ECO2_RTL_FILES)"

# VIEWS, SIGN-OFF AND CHECKS
# As for the releases before it, on the metal-only layout, with ECO 2's
# patched copy for every check that runs a bench. The chains must be release
# 1.2's but for the STROBE register's place (eco/eco2/scan_insert.txt).
ECO2_VARS = FLOW_DIR=$(ECO2_FLOW) CHECK_DIR=$(ECO2_DIR)/checks EQUIV_DIR=$(ECO2_DIR)/equiv \
  RTL_FILES="$(ECO2_RTL_FILES)" BENCH_FILES=$(ECO2_SRC)/tb/smg_tb.sv DESIGN_JSON=$(ECO2_DESIGN) \
  IR_DIR=build/signoff/$(TOP)_eco2/ir SCAN_SAME_AS=$(SPARES_FLOW)/final.v SCAN_INSERT=eco/eco2/scan_insert.txt \
  FLOW_RELEASE=1.3
ECO2_CHECKS = $(CHECKS) check-flow-results check-equiv check-eco1-wrap check-eco2-floorplan check-eco2-scan-faults \
  check-eco2-strobe-netlist check-eco2-strobe-old check-eco2-mask-list check-eco2-mask-list-fault

.PHONY: eco2-views eco2-signoff-run eco2-checks check-eco2-floorplan check-eco2-scan-faults

eco2-views: eco2-src
	@$(MAKE) --no-print-directory views $(ECO2_VARS)

eco2-signoff-run: eco2-src
	signoff run signoff/$(TOP)_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco2-checks: eco2-src
	@passed=0; failed=0; \
	for check in $(ECO2_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO2_VARS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "eco2-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

check-eco2-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(ECO2_FLOW)/final.def --netlist $(ECO1_FLOW)/synth.v

# SCAN FAULT RUN
# check-scan must fail on a copy of the layout's netlist in which two
# neighbours of another chain have swapped places as well.
ECO2_SCAN_FAULT_DIR = $(ECO2_DIR)/scan_fault

check-eco2-scan-faults:
	@mkdir -p $(ECO2_SCAN_FAULT_DIR)
	@CHECK_DB=$(ECO2_FLOW)/final.odb CHECK_NETLIST=$(ECO2_SCAN_FAULT_DIR)/final.v $(PNR_RUN) scripts/write_netlist.tcl \
	  > $(ECO2_SCAN_FAULT_DIR)/netlist.log 2>&1 || { echo "check-eco2-scan-faults: FAIL, no netlist"; exit 1; }
	@$(PYTHON) eco/scan_doctor.py $(ECO2_SCAN_FAULT_DIR)/final.v $(ECO2_SCAN_FAULT_DIR)/swapped.v --keep $$(tail -1 eco/eco2/scan_insert.txt)
	@log=$(ECO2_SCAN_FAULT_DIR)/check.log; \
	if $(PYTHON) scripts/check_scan.py $(ECO2_SCAN_FAULT_DIR)/swapped.v --work $(ECO2_SCAN_FAULT_DIR) \
	    --same-as $(SPARES_FLOW)/final.v --insert eco/eco2/scan_insert.txt --sim true > $$log 2>&1; then \
	  echo "check-eco2-scan-faults: FAIL, check-scan passed on the swapped copy"; exit 1; \
	elif grep -Eq "^check-scan: FAIL, (2 chains differ|chain [0-9]+ is not that of)" $$log; then \
	  echo "check-eco2-scan-faults: check-scan fails on the swapped copy"; cat $$log; \
	else \
	  echo "check-eco2-scan-faults: FAIL, check-scan did not report the second change, see $$log"; exit 1; \
	fi
-include eco/eco2_bench.mk

# TIMING AT THE CHANGE
# Setup, hold, recovery and removal at the STROBE register and at the read
# data register whose input changed, in every mode.
ECO2_PATH_PINS = spare_015_flop_1/D spare_015_flop_1/SCD spare_015_flop_1/RESET_B \
  u_reg_file.core_rdata[6]$$_DFFE_PP_/D u_seq.load_est_half$$_DFFE_PP0P_/SCD

.PHONY: eco2-paths

eco2-paths:
	@rm -f $(ECO2_FLOW)/reports/eco2_paths.txt
	@for mode_name in $(MODES); do \
	  FLOW_DIR=$(ECO2_FLOW) MODE=$$mode_name PATHS_REPORT=$(ECO2_FLOW)/reports/eco2_paths.txt PATHS_PINS='$(ECO2_PATH_PINS)' \
	    $(SIGNOFF_LIBS) $(PNR_RUN) eco/metal_paths.tcl > $(ECO2_FLOW)/logs/eco2_paths_$$mode_name.log 2>&1 \
	    || { echo "eco2-paths: FAIL in $$mode_name, see $(ECO2_FLOW)/logs/eco2_paths_$$mode_name.log"; exit 1; }; \
	done
	@grep -E "^MODE|setup .* hold" $(ECO2_FLOW)/reports/eco2_paths.txt

# MASK LIST
# The layers in which release 1.3's GDS differs from release 1.2's, with the
# changed shapes on each, for the hand-off. The generator must fail on a pair
# that differs in placed cells: release 1.1's GDS against release 1.2's.
ECO2_MASK_LIST = doc/masks_release_1_3.txt

.PHONY: eco2-mask-list check-eco2-mask-list check-eco2-mask-list-fault

eco2-mask-list:
	$(KLAYOUT_PYTHON) eco/mask_list.py $(SPARES_FLOW)/final.gds $(ECO2_FLOW)/final.gds --out $(ECO2_MASK_LIST)

# The committed list must be the one that the layouts give now.
check-eco2-mask-list:
	@mkdir -p $(ECO2_DIR)/mask_list
	@$(KLAYOUT_PYTHON) eco/mask_list.py $(SPARES_FLOW)/final.gds $(ECO2_FLOW)/final.gds --out $(ECO2_DIR)/mask_list/list.txt \
	  > $(ECO2_DIR)/mask_list/mask_list.log 2>&1 || { cat $(ECO2_DIR)/mask_list/mask_list.log; exit 1; }
	@if diff $(ECO2_MASK_LIST) $(ECO2_DIR)/mask_list/list.txt > $(ECO2_DIR)/mask_list/diff.txt; then \
	  echo "check-eco2-mask-list: the committed list is the layouts'"; grep "^layers that differ" $(ECO2_MASK_LIST); \
	else \
	  echo "check-eco2-mask-list: FAIL, the committed list is not the layouts', see $(ECO2_DIR)/mask_list/diff.txt"; exit 1; \
	fi

check-eco2-mask-list-fault:
	@mkdir -p $(ECO2_DIR)/mask_fault
	@log=$(ECO2_DIR)/mask_fault/mask_list.log; \
	if $(KLAYOUT_PYTHON) eco/mask_list.py $(ECO1_FLOW)/final.gds $(SPARES_FLOW)/final.gds --out $(ECO2_DIR)/mask_fault/list.txt > $$log 2>&1; then \
	  echo "check-eco2-mask-list-fault: FAIL, the mask list passed release 1.1 against release 1.2"; exit 1; \
	elif grep -q "^mask-list: FAIL, the top cell places other cells" $$log; then \
	  echo "check-eco2-mask-list-fault: the mask list fails on release 1.1 against release 1.2"; grep "^mask-list: FAIL" $$log; \
	else \
	  echo "check-eco2-mask-list-fault: FAIL, no report of the added cells, see $$log"; exit 1; \
	fi

# PICTURE OF THE PATCH
# From the spare at the read data register (x 50 um) to the STROBE
# register's group (x 480 um), between that group (y 890 um) and the FLAGS
# decode (y 1,120 um).
ECO2_PICTURE = runs/images/eco2-patch-region.png
ECO2_PICTURE_AREA = 30 870 500 1130

.PHONY: eco2-picture

eco2-picture:
	@PICTURE_DEF=$(ECO2_FLOW)/final.def PICTURE_CHANGE=$(ECO2_FLOW)/eco2_change.txt PICTURE_AREA="$(ECO2_PICTURE_AREA)" \
	  PICTURE_PIXELS=700 PICTURE_FILE=$(ECO2_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) eco/patch_picture.tcl > $(ECO2_FLOW)/logs/patch_picture.log 2>&1 || { tail -5 $(ECO2_FLOW)/logs/patch_picture.log; exit 1; }
	@echo "eco2-picture: wrote $(ECO2_PICTURE)"

# SPARES LEFT
# Unused spare cells by kind in the groups over the register file and the
# sequencer (the dense box of spares/spares.mk).
.PHONY: eco2-spares-left

eco2-spares-left:
	$(PYTHON) eco/spares_left.py $(ECO2_FLOW)/final.def --box $(SPARES_DENSE_BOXES)
