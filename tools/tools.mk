# SYNTHESIS
GATESYN ?= gatesyn
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# LAYOUT
LAYPNR ?= laypnr
LAYOUT = $(LAYPNR) -exit -no_splash -threads $(THREADS)
# Options of the layout tool's own commands, which the flow scripts read from here
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# SIMULATION
POPPY ?= poppy
# Four-state simulation of a file list with its top module: $(call SIMULATE_4STATE,LIST,TOP)
SIMULATE_4STATE = $(POPPY) sim --threads $(THREADS) -f $(1) --top $(2)
# The bench on a netlist, every register of the netlist's top module starting from a random known value:
# $(call SIMULATE_BENCH,LIST,TOP,MODULE,PLUSARGS)
SIMULATE_BENCH = $(POPPY) sim --threads $(THREADS) -f $(1) --top $(2) --two-state=random:1 --two-state-module $(3) $(4)
