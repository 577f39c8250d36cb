# HAND-OFF VIEWS
# The views read the finished layout's files and not the finish target, so a
# copied layout in FLOW_DIR gets its views without a rerun of the flow.
VIEWS_DIR = $(FLOW_DIR)/views
# The timing models take the cell Liberty that sign-off reads, at all three
# corners, as the routed stages do. With the kit's newer Liberty the slow
# model of run 30 asked for 6.74 ns where sign-off found 0.058 ns of slack.
VIEW_LIBS = $(SIGNOFF_LIBS) TYP_LIB_FILES="$(CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)"
VIEW_CORNERS = slow typ fast
# each corner's SPEF over the nominal extraction, as extract.tcl scales it
VIEW_CAPACITANCE = slow=1.12 typ=1.0 fast=0.88
PIN_ORDER = doc/pin_order.txt
VIEWS_INPUTS = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def
VIEWS_TCL_INPUTS = $(FLOW_DIR)/final.odb flow/views.tcl flow/settings.mk $(SETRC_FILE)

# The timing models are written from a copy of the main mode without
# set_driving_cell, since the model writer counts the clock port's driver
# into every arc. The copy and the nominal SPEF stay in the work folder.
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_SDC = $(VIEWS_WORK)/$(notdir $(SDC_FILE))

.PHONY: views views-inputs views-copy views-abstract views-sdc $(addprefix views-,$(VIEW_CORNERS)) check-views pin-order

views: views-copy views-abstract $(addprefix views-,$(VIEW_CORNERS)) views-sdc
	@$(MAKE) --no-print-directory check-views

# The check also holds the committed pin order against the layout.
check-views:
	@$(VIEW_LIBS) $(PYTHON) flow/check_views.py $(FLOW_DIR) $(VIEWS_DIR) $(TOP) --corners $(VIEW_CORNERS) \
	  --capacitance $(VIEW_CAPACITANCE) --modes $(MODES) --constraints constraints --pin-order $(PIN_ORDER)

# committed pin list
pin-order: views-inputs
	$(PYTHON) flow/pin_order.py $(FLOW_DIR)/final.def $(TOP) -o $(PIN_ORDER)

views-inputs:
	@for file in $(VIEWS_INPUTS); do \
	  test -s $$file || { echo "views: FAIL, $$file is missing; the views need a finished layout (make flow)"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)

views-copy: views-inputs
	$(call stage,views-copy,$(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v,\
	  cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds && cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/$(TOP).v)

views-abstract: views-inputs
	$(call stage,views-abstract,$(VIEWS_TCL_INPUTS),VIEW=abstract VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/views.tcl)

# One session a corner
# The corner's scaled SPEF leaves the work folder, and the nominal one that it
# came from is dropped.
$(addprefix views-,$(VIEW_CORNERS)): views-%: views-inputs
	$(call stage,views-$*,$(VIEWS_TCL_INPUTS) flow/extract.tcl flow/scale_spef.py constraints/common.sdc $(SDC_FILE),\
	  mkdir -p $(VIEWS_WORK)/$* && sed -e /set_driving_cell/d constraints/common.sdc > $(VIEWS_WORK)/common.sdc \
	  && cp $(SDC_FILE) $(VIEWS_SDC) \
	  && VIEW=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)/$* VIEWS_SDC=$(VIEWS_SDC) $(VIEW_LIBS) $(PNR_RUN) flow/views.tcl \
	  && mv $(VIEWS_WORK)/$*/$(TOP)_$*.spef $(VIEWS_DIR)/ && rm -rf $(VIEWS_WORK)/$*)

views-sdc: views-inputs
	$(call stage,views-sdc,$(VIEWS_TCL_INPUTS) flow/read_design.tcl constraints/common.sdc $(SDC_FILES),\
	  for mode_name in $(MODES); do VIEW=sdc MODE=$$mode_name VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/views.tcl || exit 1; done)

# SIGN-OFF
# Every step runs even when an earlier one failed, and the last line counts
# them. Not a landing step: the flow alone takes half an hour. Each release's
# database is built in turn, since each starts from the one before it
# (release 1.0 from the RTL, 1.1 by the ECO in eco/eco.mk, 1.2 with the spares
# in spares/spares.mk, 1.3 and 1.4 by metal alone in eco/eco2.mk and
# eco/eco3.mk). Only the releases named in RELEASES are then judged: the
# newest by default, "1.0 1.1 1.2 1.3 1.4" for all of them.
RELEASES ?= 1.4
RELEASE_BUILD_STEPS = flow eco1-layout spares-layout eco2-layout eco3-layout
RELEASE_STEPS_1.0 = views signoff-run checks check-floorplan check-flow-results check-equiv
RELEASE_STEPS_1.1 = eco1-views eco1-signoff-run eco1-checks
RELEASE_STEPS_1.2 = spares-views spares-signoff-run spares-checks
RELEASE_STEPS_1.3 = eco2-views eco2-signoff-run eco2-checks
RELEASE_STEPS_1.4 = eco3-views eco3-signoff-run eco3-checks
SIGNOFF_STEPS = $(RELEASE_BUILD_STEPS) $(foreach release,$(RELEASES),$(RELEASE_STEPS_$(release)))

.PHONY: signoff signoff-run

# cores of the sign-off run, pinned so that runs repeat
SIGNOFF_JOBS ?= 8

# A run on its own writes its figures to runs/signoff.csv, which the record
# check of later runs compares with. make signoff applies the release bars
# instead, against the figures committed there.
SIGNOFF_FLAGS ?= --record

signoff-run:
	signoff run signoff/$(TOP).toml -D flow=$(FLOW_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff:
	@for release in $(RELEASES); do \
	  case " 1.0 1.1 1.2 1.3 1.4 " in *" $$release "*) ;; *) echo "signoff: FAIL, no release $$release"; exit 1;; esac; \
	done
	@passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=--release; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "releases judged: $(RELEASES)"; \
	if [ $$failed -ne 0 ]; then echo "failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
