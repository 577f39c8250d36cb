# SYNTHESIS
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# LAYOUT
# The router reads OpenROAD scripts. Its database is its own, so stages
# hand DEF to the open tools.
PNR = laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
# Settings of the router's own, sourced by every layout stage
export PNR_SETTINGS = tools/pnr_settings.tcl

# SIMULATION
SIM = poppy

# EQUIVALENCE
EQUIV = eqcheck
EQUIV_REF = $(SYNTH) ref

# $(1) file list, $(2) top module
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2)

# the same with the kit's cell and SRAM models, functional and untimed
SIM_CELL_RUN = $(SIM) sim -nospecify -DFUNCTIONAL --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2)

include tools/equiv.mk
