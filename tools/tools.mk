GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

SYNTHESIS = $(GATESYN) tools/synth.tcl
LAYOUT = $(LAYPNR) -threads $(THREADS) -no_splash -exit
SIMULATION = $(POPPY) sim
EQUIVALENCE = $(EQCHECK) --config
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version
