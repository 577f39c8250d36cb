# SPARE CELLS
# Release 1.2 is release 1.1's routed database with groups of spare cells,
# so that a later fix can be made in metal alone. The stage starts from ECO
# 1's final database and the finish stage then checks, times and streams it
# out in SPARES_FLOW, as for the releases before it.
SPARES_DIR ?= build/spares
SPARES_FLOW = $(SPARES_DIR)/flow
SPARES_START = $(ECO1_FLOW)/final.odb

# Grid pitch and the dense box (register file and sequencer, in um), as
# derived in spares/README.rst
SPARES_PITCH = 250
SPARES_DENSE_BOXES = 12 780 520 1220
SPARES_MIN_ROWS = 0.15
SPARES_KEEP_OUT = 20
SPARES_CRITICAL_SLACK = 0.15
SPARES_CRITICAL_KEEP_OUT = 30
SPARES_TIE_LOADS = 8
SPARES_WINDOW = 20

SPARES_INPUTS = $(SPARES_START) $(ECO1_FLOW)/final_slow.spef spares/spares.mk spares/spares.tcl spares/group.txt $(RELEASE_FLOW)/reports/route_congestion.rpt \
  flow/settings.mk flow/set_rc.tcl flow/read_design.tcl $(PNR_SETTINGS) flow/route_layers.tcl flow/extract.tcl \
  constraints/common.sdc $(SDC_FILE)
SPARES_ENV = SPARES_START=$(SPARES_START) SPARES_SPEF_SLOW=$(ECO1_FLOW)/final_slow.spef \
  SPARES_CRITICAL_SLACK=$(SPARES_CRITICAL_SLACK) SPARES_CRITICAL_KEEP_OUT=$(SPARES_CRITICAL_KEEP_OUT) SPARES_GROUP=spares/group.txt SPARES_CONGESTION=$(RELEASE_FLOW)/reports/route_congestion.rpt \
  SPARES_PITCH=$(SPARES_PITCH) SPARES_DENSE_BOXES="$(SPARES_DENSE_BOXES)" SPARES_MIN_ROWS=$(SPARES_MIN_ROWS) \
  SPARES_KEEP_OUT=$(SPARES_KEEP_OUT) SPARES_TIE_LOADS=$(SPARES_TIE_LOADS) SPARES_WINDOW=$(SPARES_WINDOW)

.PHONY: spares spares-layout spares-views spares-signoff-run spares-checks spares-mix

# Runs inside the spared flow folder, as FINISH_FROM of the finish stage.
spares:
	$(call stage,spares,$(SPARES_INPUTS),cp $(RELEASE_FLOW)/floorplan.json $(FLOW_DIR)/ \
	  && $(SPARES_ENV) $(SIGNOFF_LIBS) $(PNR_RUN) spares/spares.tcl)

spares-layout: eco1-layout
	@$(MAKE) --no-print-directory finish FLOW_DIR=$(SPARES_FLOW) FINISH_FROM=spares RTL_FILES="$(ECO1_RTL_FILES)"

# the control logic's cell mix, from which spares/group.txt is derived
spares-mix: eco1-synth
	$(PYTHON) spares/control_mix.py $(ECO1_FLOW)/synth.v

# VIEWS, SIGN-OFF AND CHECKS
# As for ECO 1, on the spared layout. The function is ECO 1's, so the checks
# that run a bench take its patched copy. The chains must be ECO 1's, flop
# for flop.
SPARES_VARS = FLOW_DIR=$(SPARES_FLOW) CHECK_DIR=$(SPARES_DIR)/checks EQUIV_DIR=$(SPARES_DIR)/equiv \
  RTL_FILES="$(ECO1_RTL_FILES)" BENCH_FILES=$(ECO1_SRC)/tb/smg_tb.sv DESIGN_JSON=$(ECO1_DESIGN) \
  IR_DIR=build/signoff/$(TOP)_spares/ir SCAN_SAME_AS=$(ECO1_FLOW)/final.v FLOW_RELEASE=1.2
SPARES_CHECKS = $(CHECKS) check-flow-results check-equiv check-eco1-wrap check-spares check-spares-faults \
  check-spares-floorplan

spares-views: eco1-src
	@$(MAKE) --no-print-directory views $(SPARES_VARS)

spares-signoff-run: eco1-src
	signoff run signoff/$(TOP)_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

spares-checks: eco1-src
	@passed=0; failed=0; \
	for check in $(SPARES_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(SPARES_VARS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "spares-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

check-spares-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(SPARES_FLOW)/final.def --netlist $(ECO1_FLOW)/synth.v

SPARES_CHECK_DIR = $(SPARES_DIR)/check
SPARES_MAX_DISTANCE = 550
-include spares/check.mk
-include spares/trial.mk
