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

# equivalence of the placed partition and its RTL
# The file is read twice, by the makefile and by the flow, so the rule is made once.
ifndef equivalence_rule
equivalence_rule := 1
.PHONY: equiv-cap_lane
equiv-cap_lane: build/cap_lane/global_place.odb
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) sh tools/equiv.sh cap_lane
endif
