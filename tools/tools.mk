# SYNTHESIS
GATESYN ?= gatesyn
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# LAYOUT
LAYPNR ?= laypnr
LAYOUT = $(LAYPNR) -exit -no_splash -threads $(THREADS)
