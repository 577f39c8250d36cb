# ECO 2: FLAGS.STROBE
# Release 1.3 is release 1.2's spared layout with the change made in metal
# alone. The sources are ECO 1's patched copy with ECO 2's patches on top.
ECO2_DIR ?= build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_FLOW = $(ECO2_DIR)/flow
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-src eco2-synth eco2-model-test eco2-function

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
