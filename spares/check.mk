# SPARE CELLS
SPARES_FLOW ?= build/spares/flow
SPARES_GROUP ?= spares/group.txt
SPARES_MAX_DISTANCE ?= 400
SPARES_CHECK_DIR ?= build/spares-check
SPARES_FAULT_DIR = $(SPARES_CHECK_DIR)/faults
SPARES_CHECK = $(PYTHON) scripts/check_spares.py --floorplan $(SPARES_FLOW)/floorplan.json --group $(SPARES_GROUP) \
  --lef $(SC_LEF) --max-distance $(SPARES_MAX_DISTANCE)

.PHONY: check-spares check-spares-faults

check-spares:
	@mkdir -p $(SPARES_CHECK_DIR)
	@$(SPARES_CHECK) $(SPARES_FLOW)/final.def --json $(SPARES_CHECK_DIR)/spares.json

# FAULT RUNS
# The check must fail on two doctored copies of the layout: one with a spare
# input cut from its tie net, one without the groups of the south strip.
# $(1) doctored copy, $(2) what the check must print on it
define spares_fault_run
	log=$(SPARES_FAULT_DIR)/$(1).log; \
	if $(SPARES_CHECK) $(SPARES_FAULT_DIR)/$(1).def > $$log 2>&1; then \
	  echo "check-spares-faults $(1): FAIL, the check passed"; status=1; \
	elif tail -1 $$log | grep -q "^check-spares: FAIL" && grep -q "$(2)" $$log; then \
	  echo "check-spares-faults $(1): the check fails"; grep "$(2)" $$log | grep -v "^check-spares:" | head -1; \
	  tail -1 $$log; \
	else \
	  echo "check-spares-faults $(1): FAIL, the check did not report '$(2)', see $$log"; status=1; \
	fi
endef

check-spares-faults:
	@mkdir -p $(SPARES_FAULT_DIR)
	@$(PYTHON) scripts/spares_doctor.py float $(SPARES_FLOW)/final.def $(SPARES_FAULT_DIR)/float.def --lef $(SC_LEF)
	@$(PYTHON) scripts/spares_doctor.py remove $(SPARES_FLOW)/final.def $(SPARES_FAULT_DIR)/south.def --lef $(SC_LEF) \
	  --floorplan $(SPARES_FLOW)/floorplan.json --region "south strip"
	@status=0; \
	$(call spares_fault_run,float,input floats); \
	$(call spares_fault_run,south,south strip holds no group); \
	if [ $$status -eq 0 ]; then echo "check-spares-faults: PASS, both doctored layouts fail the check"; \
	else echo "check-spares-faults: FAIL"; fi; exit $$status
