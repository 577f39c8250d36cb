# EQUIVALENCE
# The flow's last netlist against the RTL in function mode: test_mode and
# scan_en held at 0, and the scan outputs taken off both sides. eqcheck
# refuses a path through a link and inputs in its working folder, so it runs
# in the real folder and reads its inputs from in/. Only its exit 0 passes.
EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(shell ls -t $(FLOW_DIR)/*.v 2>/dev/null))
EQUIV_CLOCKS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_LIBS ?= $(SLOW_LIB_FILES)
EQUIV_HELD ?= test_mode scan_en
EQUIV_REMOVED ?= scan_out
EQUIV_WALL_S ?= 900
EQUIV_THREADS ?= 4

# $(1) words, as a quoted list, and as a map of each to 0
equiv_list = [$(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))]
equiv_zeros = {$(subst @, ,$(subst $(eval) ,$(comma)@,$(addsuffix :@0,$(1))))}
comma := ,

.PHONY: check-equiv

check-equiv:
	@test -f "$(EQUIV_NETLIST)" || { echo "check-equiv: FAIL, no netlist in $(FLOW_DIR)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	@# reference: the RTL without the scan outputs
	@$(EQUIV_REF) --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { echo "check-equiv: FAIL, no reference from the RTL, see $(EQUIV_DIR)/ref.log"; exit 1; }
	@# candidate: a copy of the netlist without them
	@$(PYTHON) tools/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(TOP) $(EQUIV_REMOVED) \
	  || { echo "check-equiv: FAIL, no copy of $(EQUIV_NETLIST)"; exit 1; }
	@# job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: $(call equiv_list,$(abspath $(EQUIV_LIBS)))" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: $(call equiv_list,$(EQUIV_CLOCKS))" \
	  "control_rule: off" \
	  "constants: $(call equiv_zeros,$(EQUIV_HELD))" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" > $(EQUIV_DIR)/job.yaml
	@start=$$(date +%s); \
	( cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	case $$status in \
	  0) echo "check-equiv: PASS, $(EQUIV_NETLIST) equal to the RTL in $$seconds s" ;; \
	  1) echo "check-equiv: FAIL, $(EQUIV_NETLIST) differs from the RTL ($$seconds s), see $(EQUIV_DIR)/eqcheck.out" ;; \
	  2) echo "check-equiv: FAIL, no answer in $$seconds s, see $(EQUIV_DIR)/eqcheck.out" ;; \
	  *) echo "check-equiv: FAIL, eqcheck exit $$status, see $(EQUIV_DIR)/eqcheck.out" ;; \
	esac; exit $$status
