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

CHECKS = check-scan

.PHONY: checks $(CHECKS)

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
check-scan:
	$(call write_netlist,check-scan)
	@printf '%s\n' $(CELL_MODELS) $(CHECK_NETLIST) tests/scan/scan_tb.sv > $(CHECK_DIR)/scan.f
	@$(PYTHON) scripts/check_scan.py $(CHECK_NETLIST) --work $(CHECK_DIR) \
	  --sim '$(call SIM_CELL_RUN,$(CHECK_DIR)/scan.f,scan_tb)'
