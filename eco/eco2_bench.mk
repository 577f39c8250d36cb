# FLAGS.STROBE RUN
# test=strobe_flag of ECO 2's bench on ECO 2's RTL, on a gate netlist of the
# ECO, and on release 1.2's netlist. Release 1.2 reads FLAGS bit 6 as 0, so
# its run must end in BENCH FAIL with every failure on FLAGS and one on STROBE.
ECO2_NETLIST ?= $(ECO2_FLOW)/final.v
ECO2_OLD_NETLIST = $(SPARES_FLOW)/final.v
ECO2_CHECK_DIR = $(ECO2_DIR)/checks
ECO2_BENCH = $(ECO2_SRC)/tb/smg_tb.sv
ECO2_CLK_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ECO2_STROBE_RUN = --plusargs +test=strobe_flag +period_ns=$(ECO2_CLK_PERIOD)

.PHONY: check-eco2-strobe-rtl check-eco2-strobe-netlist check-eco2-strobe-old

check-eco2-strobe-rtl: eco2-src
	@mkdir -p $(ECO2_CHECK_DIR)
	@printf '%s\n' $(CELL_MODELS) $(ECO2_RTL_FILES) $(ECO2_BENCH) > $(ECO2_CHECK_DIR)/strobe_rtl.f
	@$(PYTHON) eco/bench_run.py "check-eco2-strobe-rtl" $(ECO2_CHECK_DIR)/strobe_rtl.log \
	  --sim '$(call SIM_CELL_RUN,$(ECO2_CHECK_DIR)/strobe_rtl.f,smg_tb)' $(ECO2_STROBE_RUN)

check-eco2-strobe-netlist: eco2-src
	@mkdir -p $(ECO2_CHECK_DIR)
	@test -f "$(ECO2_NETLIST)" || { echo "check-eco2-strobe-netlist: FAIL, no netlist $(ECO2_NETLIST)"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(ECO2_NETLIST) $(ECO2_BENCH) > $(ECO2_CHECK_DIR)/strobe_netlist.f
	@$(PYTHON) eco/bench_run.py "check-eco2-strobe-netlist $(ECO2_NETLIST)" $(ECO2_CHECK_DIR)/strobe_netlist.log \
	  --sim '$(call SIM_CELL_RUN,$(ECO2_CHECK_DIR)/strobe_netlist.f,smg_tb)' $(ECO2_STROBE_RUN)

check-eco2-strobe-old: eco2-src
	@mkdir -p $(ECO2_CHECK_DIR)
	@test -f "$(ECO2_OLD_NETLIST)" || { echo "check-eco2-strobe-old: FAIL, no netlist $(ECO2_OLD_NETLIST)"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(ECO2_OLD_NETLIST) $(ECO2_BENCH) > $(ECO2_CHECK_DIR)/strobe_old.f
	@$(PYTHON) eco/bench_run.py "check-eco2-strobe-old $(ECO2_OLD_NETLIST)" $(ECO2_CHECK_DIR)/strobe_old.log \
	  --sim '$(call SIM_CELL_RUN,$(ECO2_CHECK_DIR)/strobe_old.f,smg_tb)' $(ECO2_STROBE_RUN) \
	  --fail-lines 'FLAGS' --fail-needs 'FLAGS\.STROBE'
