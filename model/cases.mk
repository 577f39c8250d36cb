# REFERENCE MODEL AND TEST CASES
PYTHON ?= python3
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CASES_DIR := $(MODEL_DIR)/../tests/cases

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR) --activity

# Regenerates into a scratch folder and compares, so stale files in tests/cases fail.
# flow_results holds the routed-layout reports of check-flow-results-fault,
# which the model does not make.
cases-check:
	@scratch=$$(mktemp -d) && \
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $$scratch > /dev/null && \
	diff -r -q -x flow_results $(CASES_DIR) $$scratch; \
	status=$$?; rm -rf $$scratch; \
	if [ $$status -eq 0 ]; then echo "tests/cases matches the model"; fi; \
	exit $$status

model-test:
	$(PYTHON) $(MODEL_DIR)/../tests/test_model.py
	$(PYTHON) $(MODEL_DIR)/smg_model.py --budget
