# PROJECT CHECKS
# Each check prints one PASS or FAIL line with its figure and fails when its
# inputs are missing. The simulator command lines come from tools/tools.mk.
# The layout checks take the flow's latest database: final, then cts, then
# placed.
CHECK_DIR ?= build/checks
CHECK_DB ?= $(firstword $(wildcard $(FLOW_DIR)/final.odb $(FLOW_DIR)/cts.odb) $(FLOW_DIR)/placed.odb)
CHECK_NETLIST = $(CHECK_DIR)/$(notdir $(basename $(CHECK_DB))).v
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# the top-level testbench and its runs; an ECO's checks take its patched copy
BENCH_FILES ?= tb/smg_tb.sv
DESIGN_JSON ?= design.json

CHECKS = check-scan check-reset-x check-recurrence check-assertions check-mutant-tests check-skew check-ir-regions \
  check-ir-bist check-ir-shift

.PHONY: checks $(CHECKS) ir-map record-picture

checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# $(1) check name
define write_netlist
	@mkdir -p $(CHECK_DIR)
	@test -f "$(CHECK_DB)" || { echo "$(1): FAIL, no layout database $(CHECK_DB)"; exit 1; }
	@CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(CHECK_NETLIST) $(PNR_RUN) scripts/write_netlist.tcl \
	  > $(CHECK_DIR)/netlist.log 2>&1 || { echo "$(1): FAIL, no netlist from $(CHECK_DB)"; exit 1; }
endef

# SCAN SHIFT
# SCAN_SAME_AS names a netlist whose chains this layout must keep, flop for
# flop, as after a change that must leave the chains alone. SCAN_INSERT
# (flop, after, before) names the one flop that a change may add to them.
check-scan:
	$(call write_netlist,check-scan)
	@printf '%s\n' $(CELL_MODELS) $(CHECK_NETLIST) tests/scan/scan_tb.sv > $(CHECK_DIR)/scan.f
	@$(PYTHON) scripts/check_scan.py $(CHECK_NETLIST) --work $(CHECK_DIR) $(if $(SCAN_SAME_AS),--same-as $(SCAN_SAME_AS)) $(if $(SCAN_INSERT),--insert $(SCAN_INSERT)) \
	  --sim '$(call SIM_CELL_RUN,$(CHECK_DIR)/scan.f,scan_tb)'

# RESET AND X
# The RTL run takes the kit models of the clock gate and the macros, and the
# same bench then runs on the netlist.
check-reset-x:
	$(call write_netlist,check-reset-x)
	@printf '%s\n' $(CELL_MODELS) $(RTL_FILES) tests/reset/reset_tb.sv > $(CHECK_DIR)/reset_rtl.f
	@printf '%s\n' $(CELL_MODELS) $(CHECK_NETLIST) tests/reset/reset_tb.sv > $(CHECK_DIR)/reset_netlist.f
	@status=0; \
	$(PYTHON) scripts/run_bench.py "check-reset-x rtl" $(CHECK_DIR)/reset_rtl.log \
	  --sim '$(call SIM_CELL_RUN,$(CHECK_DIR)/reset_rtl.f,reset_tb)' || status=1; \
	$(PYTHON) scripts/run_bench.py "check-reset-x $(notdir $(CHECK_NETLIST))" $(CHECK_DIR)/reset_netlist.log \
	  --sim '$(call SIM_CELL_RUN,$(CHECK_DIR)/reset_netlist.f,reset_tb)' || status=1; \
	if [ $$status -eq 0 ]; then echo "check-reset-x: PASS"; else echo "check-reset-x: FAIL"; fi; exit $$status

# WHITENING RECURRENCE
RECURRENCE_FILES ?= rtl/smg_pkg.sv rtl/smg_convolver.sv rtl/smg_whitener.sv rtl/smg_front_end.sv
RECURRENCE_SLOT ?= s02
RECURRENCE_TABLE ?= t01
RECURRENCE_CASE = +slot=tests/cases/slots/$(RECURRENCE_SLOT).hex +table=tests/cases/tables/$(RECURRENCE_TABLE).hex \
  +expect=tests/cases/expect/$(RECURRENCE_SLOT)_$(RECURRENCE_TABLE)_resp.hex

check-recurrence:
	@mkdir -p $(CHECK_DIR)
	@printf '%s\n' $(RECURRENCE_FILES) tests/recurrence/recurrence_tb.sv > $(CHECK_DIR)/recurrence.f
	@$(PYTHON) scripts/run_bench.py check-recurrence $(CHECK_DIR)/recurrence.log \
	  --sim '$(call SIM_RUN,$(CHECK_DIR)/recurrence.f,recurrence_tb)' --plusargs $(RECURRENCE_CASE)

# CLOCK SKEW
SKEW_LIMIT ?= 0.6
SKEW_CORNERS = slow typ fast
export TYP_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

check-skew:
	@mkdir -p $(CHECK_DIR)
	@test -f "$(CHECK_DB)" || { echo "check-skew: FAIL, no clock tree (no layout database $(CHECK_DB))"; exit 1; }
	@status=0; for corner in $(SKEW_CORNERS); do \
	  log=$(CHECK_DIR)/skew_$$corner.log; \
	  CHECK_DB=$(CHECK_DB) CHECK_DIR=$(CHECK_DIR) CHECK_CORNER=$$corner SKEW_LIMIT=$(SKEW_LIMIT) \
	    $(PNR_RUN) scripts/check_skew.tcl > $$log 2>&1 || status=1; \
	  grep "^check-skew $$corner:" $$log || { echo "check-skew $$corner: FAIL, no result, see $$log"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-skew: PASS at $(SKEW_CORNERS) on $(CHECK_DB)"; \
	else echo "check-skew: FAIL on $(CHECK_DB)"; fi; exit $$status

# IR DROP BY REGION
IR_DIR ?= build/signoff/$(TOP)/ir
IR_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/final.def) $(FLOW_DIR)/placed.def)

check-ir-regions:
	@$(PYTHON) scripts/check_ir_regions.py $(IR_DIR) $(IR_DEF)

# layout picture for the run records
PICTURE_PIXELS ?= 450
RECORD_PICTURE ?= $(FLOW_DIR)/reports/record.png

record-picture:
	@PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PIXELS=$(PICTURE_PIXELS) PICTURE_FILE=$(RECORD_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) scripts/record_picture.tcl > $(FLOW_DIR)/logs/record_picture.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/record_picture.log; exit 1; }
	@echo "record-picture: wrote $(RECORD_PICTURE)"

# drop map picture of both rails, for the run records
IR_MAP ?= $(IR_DIR)/drop_map.png

ir-map:
	@$(PYTHON) scripts/ir_map.py $(IR_DIR) $(IR_MAP) --def $(IR_DEF)

# IR DROP UNDER MEMORY BIST
# test=bist runs on the netlist of the layout database with the block's nets
# dumped over the BIST window alone (tests/ir_bist). The router then takes
# the power of the database at the BIST activity and solves both rails, fed
# at their five pins, at sign-off's typical corner and at the slow one of
# flow/ir.tcl. Each drop is in % of its corner's supply.
IR_BIST_LIMIT ?= 1.6
IR_BIST_CORNERS ?= typ slow
IR_BIST_SUPPLIES ?= typ=1.2 slow=1.08
IR_BIST_SCOPE ?= smg_tb/dut
IR_BIST_MIN_VCD ?= 95

check-ir-bist:
	$(call write_netlist,check-ir-bist)
	@printf '%s\n' $(CELL_MODELS) $(CHECK_NETLIST) $(BENCH_FILES) tests/ir_bist/ir_bist_dump.sv > $(CHECK_DIR)/ir_bist.f
	@$(PYTHON) scripts/check_ir_bist.py --work $(CHECK_DIR) --db $(CHECK_DB) --netlist $(CHECK_NETLIST) \
	  --sim '$(call SIM_CELL_RUN,$(CHECK_DIR)/ir_bist.f,smg_tb)' --pnr '$(PNR_RUN)' \
	  --scope $(IR_BIST_SCOPE) --corners '$(IR_BIST_CORNERS)' $(foreach supply,$(IR_BIST_SUPPLIES),--supply $(supply)) \
	  --limit $(IR_BIST_LIMIT) --min-annotated $(IR_BIST_MIN_VCD)

# IR DROP UNDER SCAN SHIFT
# The scan bench shifts on the netlist of the layout database, both clocks
# at 40 ns, with the block's nets dumped over whole periods of the chains'
# input (tests/ir_shift). The power and the two rails follow as for BIST,
# in shift mode. The limit is the locked ir_drop_pct unless IR_SHIFT_LIMIT
# is given.
IR_SHIFT_LIMIT ?=
IR_SHIFT_CORNERS ?= typ slow
IR_SHIFT_SUPPLIES ?= typ=1.2 slow=1.08
IR_SHIFT_SCOPE ?= scan_tb/dut
IR_SHIFT_MIN_VCD ?= 95

check-ir-shift:
	$(call write_netlist,check-ir-shift)
	@printf '%s\n' $(CELL_MODELS) $(CHECK_NETLIST) tests/scan/scan_tb.sv tests/ir_shift/ir_shift_dump.sv > $(CHECK_DIR)/ir_shift.f
	@$(PYTHON) scripts/check_ir_shift.py --work $(CHECK_DIR) --db $(CHECK_DB) --netlist $(CHECK_NETLIST) \
	  --sim '$(call SIM_CELL_RUN,$(CHECK_DIR)/ir_shift.f,scan_tb)' --pnr '$(PNR_RUN)' \
	  --scope $(IR_SHIFT_SCOPE) --corners '$(IR_SHIFT_CORNERS)' $(foreach supply,$(IR_SHIFT_SUPPLIES),--supply $(supply)) \
	  --limits signoff/$(TOP).limits.toml $(if $(IR_SHIFT_LIMIT),--limit $(IR_SHIFT_LIMIT)) --min-annotated $(IR_SHIFT_MIN_VCD)

# ASSERTIONS
# Every testbench run again in the four-state simulator, with the RTL's
# assertions (single macro requests, recurrence, quiet ports in reset) live.
check-assertions:
	@mkdir -p $(CHECK_DIR)
	@printf '%s\n' $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(CHECK_DIR)/assertions.f
	@$(PYTHON) scripts/check_assertions.py --work $(CHECK_DIR) --design $(DESIGN_JSON) \
	  --sim '$(call SIM_CELL_RUN,$(CHECK_DIR)/assertions.f,smg_tb)'

# MUTANT TESTS
# Memory BIST on the RTL with a stuck store cell and an estimate port B read
# fault placed in the kit's macro models, then every testbench run with an
# assertion that an idle lane's clock gates stay shut. MUTANT_TEST_FILES
# swaps in a mutated copy of the RTL.
MUTANT_TEST_FILES ?= $(RTL_FILES)

check-mutant-tests:
	@mkdir -p $(CHECK_DIR)
	@printf '%s\n' $(CELL_MODELS) $(MUTANT_TEST_FILES) tests/mutant_tests/idle_gates.sv tests/mutant_tests/macro_faults.sv \
	  tests/mutant_tests/bist_accesses.sv tests/mutant_tests/bist_fault_tb.sv > $(CHECK_DIR)/mutant_faults.f
	@printf '%s\n' $(CELL_MODELS) $(MUTANT_TEST_FILES) $(BENCH_FILES) tests/mutant_tests/idle_gates.sv > $(CHECK_DIR)/mutant_gates.f
	@$(PYTHON) tests/mutant_tests/run_mutant_tests.py --work $(CHECK_DIR) --design $(DESIGN_JSON) \
	  --fault-sim '$(call SIM_CELL_RUN,$(CHECK_DIR)/mutant_faults.f,bist_fault_tb)' \
	  --bench-sim '$(call SIM_CELL_RUN,$(CHECK_DIR)/mutant_gates.f,smg_tb)'

# ROUTED LAYOUT
# Router DRC violations, antenna violations and the negative slack of every
# mode must each stand in the pending list, a slack with its release's
# figure. FLOW_RELEASE names the layout's release and has a default for the
# base flow only, so that another FLOW_DIR is never judged against release
# 1.0's figures.
FLOW_RELEASE ?= $(if $(filter build/flow,$(FLOW_DIR)),1.0)
FLOW_RESULTS_CASE = tests/cases/flow_results

.PHONY: check-flow-results check-flow-results-fault

check-flow-results:
	@$(PYTHON) scripts/check_flow_results.py $(FLOW_DIR)/reports --release '$(FLOW_RELEASE)'

# reports with setup and hold misses far past the listed figures
check-flow-results-fault:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/flow_results_fault.log; \
	if $(PYTHON) scripts/check_flow_results.py $(FLOW_RESULTS_CASE) --release 1.0 > $$log 2>&1; then \
	  echo "check-flow-results-fault: FAIL, check-flow-results passed $(FLOW_RESULTS_CASE)"; exit 1; \
	elif grep -q "^  func setup -0.850 ns (final_summary.txt): NOT LISTED" $$log \
	  && grep -q "^  func hold -0.210 ns (final_summary.txt): NOT LISTED" $$log \
	  && grep -q "^check-flow-results: FAIL on release 1.0, not in " $$log; then \
	  echo "check-flow-results-fault: check-flow-results fails on $(FLOW_RESULTS_CASE)"; grep "NOT LISTED\|^check-flow-results" $$log; \
	else \
	  echo "check-flow-results-fault: FAIL, no report of both slack misses, see $$log"; exit 1; \
	fi
