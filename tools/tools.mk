# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# place and route, with the flow's own command line
ROUTER_EXE = /usr/local/bin/laypnr
ROUTER = $(ROUTER_EXE) -exit -no_init -threads $(THREADS)

# equivalence of a netlist with the RTL
EQUIVALENCE = tools/equiv.sh

# four-state simulation
SIMULATE = poppy sim
