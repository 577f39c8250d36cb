# SYNTHESIS
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# LAYOUT
# The router reads OpenROAD scripts. Its database is its own, so stages
# hand DEF to the open tools.
PNR = laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# SIMULATION
SIM = poppy

# EQUIVALENCE
EQUIV = eqcheck
