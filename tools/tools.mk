GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

SYNTHESIS = $(GATESYN) tools/synth.tcl
layout = $(LAYPNR) -threads $(1) -no_splash -exit
LAYOUT = $(call layout,$(THREADS))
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

# flat timing of both levels, one corner and mode a session
# The routed top's netlist and extraction are the default; before routing, pass
# FLAT_TOP_NETLIST=build/dojran_cap/place.v FLAT_SPEF=build/ft/dojran_cap_place.spef after make flat-estimate.
ifndef flat_rules
flat_rules := 1
FLAT_TOP_NETLIST ?= build/dojran_cap/final.v
FLAT_SPEF ?= build/dojran_cap/final.spef
FLAT_BLOCK_NETLIST ?= build/cap_lane/final.v
FLAT_BLOCK_SPEF ?= build/cap_lane/final.spef
FLAT_LAYOUT ?= build/dojran_cap/place.def
FLAT_ESTIMATE ?= build/ft/dojran_cap_place.spef
FLAT_SESSION = $(LAYPNR) -threads $(THREADS) -no_splash -exit
FLAT_RUN ?=
FLAT_WORK ?= build/ft
FLAT_REPORTS ?= build/reports
FLAT_SDC_FUNC ?= constraints/dojran_cap_flat_func.sdc
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=dojran_cap FLAT_BLOCK=cap_lane FLAT_RUN="$(FLAT_RUN)" \
	FLAT_NETLISTS="$(FLAT_BLOCK_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_SPEF=$(FLAT_SPEF) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
	FLAT_SDC_func=$(FLAT_SDC_FUNC) FLAT_SDC_shift=constraints/dojran_cap_flat_shift.sdc FLAT_REPORTS=$(FLAT_REPORTS)

# one session: script, mode, corner; its report or the log's tail, and its exit status
flat_run = mkdir -p $(FLAT_WORK) $(FLAT_REPORTS); rm -f $(FLAT_REPORTS)/$(1)_$(2)_$(3).txt $(FLAT_REPORTS)/$(1).txt; \
	$(flat_env) FLAT_MODE=$(2) FLAT_CORNER=$(3) $(FLAT_SESSION) scripts/$(1).tcl > $(FLAT_WORK)/$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -3 $(FLAT_WORK)/$(1)_$(2)_$(3).log; false; }

.PHONY: flat-estimate flat-timing abstract-timing insertion lane-windows slvt
flat-estimate:
	mkdir -p build/ft
	PLATFORM_DIR=$(PLATFORM_DIR) FLAT_LAYOUT=$(FLAT_LAYOUT) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
	FLAT_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef build/cap_lane/cap_lane.lef" \
	$(FLAT_SESSION) scripts/estimate_wires.tcl > build/ft/estimate.log 2>&1 || { tail -3 build/ft/estimate.log; exit 1; }

flat-timing:
	status=0; for mode in func shift; do for corner in SS FF; do \
		$(call flat_run,flat_timing,$${mode},$${corner}) || status=1; \
		cat $(FLAT_REPORTS)/flat_timing_$${mode}_$$corner.txt 2>/dev/null; \
	done; done; exit $$status

# the top with the partition's views, on the same top netlist and extraction as flat timing
ABSTRACT_VIEWS ?= build/cap_lane/views
abstract_env = PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_TOP=dojran_cap ABSTRACT_BLOCK=cap_lane ABSTRACT_VIEWS=$(ABSTRACT_VIEWS) \
	ABSTRACT_NETLIST=$(FLAT_TOP_NETLIST) ABSTRACT_SPEF=$(FLAT_SPEF) ABSTRACT_SDC=constraints/dojran_cap_func.sdc ABSTRACT_REPORTS=$(FLAT_REPORTS)

abstract-timing:
	mkdir -p $(FLAT_WORK) $(FLAT_REPORTS)
	status=0; for corner in SS FF; do \
		rm -f $(FLAT_REPORTS)/abstract_timing_$$corner.txt; \
		$(abstract_env) ABSTRACT_CORNER=$$corner $(FLAT_SESSION) scripts/abstract_timing.tcl > $(FLAT_WORK)/abstract_timing_$$corner.log 2>&1 \
			|| { tail -3 $(FLAT_WORK)/abstract_timing_$$corner.log; status=1; }; \
		cat $(FLAT_REPORTS)/abstract_timing_$$corner.txt 2>/dev/null; \
	done; exit $$status

insertion:
	status=0; for corner in SS FF; do \
		$(call flat_run,clock_insertion,func,$${corner}) || status=1; \
		cat $(FLAT_REPORTS)/clock_insertion_func_$$corner.txt 2>/dev/null; \
	done; exit $$status

lane-windows:
	status=0; for mode in func shift; do for corner in SS FF; do \
		$(call flat_run,lane_windows,$${mode},$${corner}) || status=1; \
		cat $(FLAT_REPORTS)/lane_windows_$${mode}_$$corner.txt 2>/dev/null; \
	done; done; exit $$status

slvt:
	$(call flat_run,slvt_share,func,SS); status=$$?; cat $(FLAT_REPORTS)/slvt_share.txt 2>/dev/null; exit $$status
endif
