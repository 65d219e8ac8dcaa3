# release 1.1 at the top, the released routed top with the changed partition
# ECO_PARTITION=build/cap_lane stands in for the changed partition until it is built.
ECO_PARTITION ?= build/cap_lane_eco1

eco_top = build/dojran_cap_eco1
eco_partition_views = $(ECO_PARTITION)/views
eco_partition_files = $(foreach corner,SS TT FF,$(eco_partition_views)/cap_lane_$(corner).lib) $(eco_partition_views)/cap_lane.lef
eco_top_env = LEVEL=dojran_cap BUILD_DIR=$(eco_top) THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DIR=$(eco_partition_views) \
	SDC=constraints/dojran_cap_func.sdc ROUTING_LAYERS=$(routing_layers_dojran_cap) RELEASED_DIR=$(top)

# The released top and the partition are read here and never made, so that this stage can't rebuild the
# signed-off top. They enter the stamps by content, and a missing one stops the stamp.
define eco_inputs
	@for file in $(1); do test -f $$file || { echo "$$file is missing" >&2; exit 1; }; done
	$(call stamp,$(1) $(2),$(3))
endef

# swap of the partition's abstract
eco_swap_inputs = $(top)/final.odb $(top)/final.def $(eco_partition_files)

$(eco_top)/.eco.stamp: FORCE
	$(call eco_inputs,$(eco_swap_inputs),flow/eco_top_dojran_cap.tcl flow/corners.tcl flow/corners_dojran_cap.tcl flow/checks.tcl \
		constraints/dojran_cap_func.sdc,dojran_cap eco1 $(ECO_PARTITION) $(TOP_THREADS))

$(eco_top)/final.odb: $(eco_top)/.eco.stamp
	$(eco_top_env) ECO_STEP=swap $(call layout,$(TOP_THREADS)) flow/eco_top_dojran_cap.tcl > $(eco_top)/eco.log 2>&1 || { tail -20 $(eco_top)/eco.log; exit 1; }
	cat $(eco_top)/eco_swap.txt

$(eco_top)/final.def $(eco_top)/final.v $(eco_top)/final.spef $(eco_top)/eco_swap.txt: $(eco_top)/final.odb

# layout stream with the ECO partition's layout
$(eco_top)/.gds.stamp: $(eco_top)/final.def FORCE
	$(call eco_inputs,$(ECO_PARTITION)/final.gds $(eco_partition_views)/cap_lane.lef,$(eco_top)/final.def flow/gds_dojran_cap.py,gds)

$(eco_top)/final.gds: $(eco_top)/.gds.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/gds_dojran_cap.py $(eco_top)/final.def $@ dojran_cap \
		$(eco_partition_views)/cap_lane.lef $(ECO_PARTITION)/final.gds > $(eco_top)/gds.log 2>&1 || { tail -20 $(eco_top)/gds.log; exit 1; }

# picture
$(eco_top)/.picture.stamp: $(eco_top)/final.def FORCE
	$(call eco_inputs,$(eco_partition_views)/cap_lane.lef,$(eco_top)/final.def flow/picture.py,picture)

$(eco_top)/final.png: $(eco_top)/.picture.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/picture.py $(eco_top)/final.def $@ --width 1600 --lef $(eco_partition_views)/cap_lane.lef \
		--clock core_clk > $(eco_top)/picture.log 2>&1 || { tail -20 $(eco_top)/picture.log; exit 1; }

# the top's own views, one corner a session
$(eco_top)/.views_%.stamp: $(eco_top)/final.odb FORCE
	$(call eco_inputs,$(eco_partition_files),$(eco_top)/final.odb flow/views.tcl flow/corners_dojran_cap.tcl constraints/dojran_cap_func.sdc,views $*)

$(eco_top)/views/dojran_cap_%.lib: $(eco_top)/.views_%.stamp
	$(eco_top_env) CORNERS=$* $(call layout,$(TOP_THREADS)) flow/views.tcl > $(eco_top)/views_$*.log 2>&1 || { tail -20 $(eco_top)/views_$*.log; exit 1; }

$(eco_top)/views/dojran_cap.lef: $(eco_top)/views/dojran_cap_SS.lib

eco_top_views = $(foreach corner,SS TT FF,$(eco_top)/views/dojran_cap_$(corner).lib) $(eco_top)/views/dojran_cap.lef

# timing against the released top, one mode and corner a session
# A stem such as func_SS names the mode and the corner.
eco_mode = $(firstword $(subst _, ,$(1)))
eco_corner = $(lastword $(subst _, ,$(1)))
eco_timing_scripts = flow/eco_top_dojran_cap.tcl flow/corners.tcl flow/corners_dojran_cap.tcl constraints/dojran_cap_func.sdc constraints/dojran_cap_shift.sdc
eco_timing_runs = $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner)))

$(eco_top)/timing/.released_%.stamp: FORCE
	$(call eco_inputs,$(top)/final.odb $(top)/final.spef $(top_partition_files),$(eco_timing_scripts),released $*)

$(eco_top)/timing/released_%.txt: $(eco_top)/timing/.released_%.stamp
	$(eco_top_env) PARTITION_DIR=$(top_partition_views) SDC=constraints/dojran_cap_$(call eco_mode,$*).sdc CORNERS=$(call eco_corner,$*) \
		ECO_STEP=timing TIMING_TOP=$(top) TIMING_NAME=released TIMING_MODE=$(call eco_mode,$*) \
		$(call layout,$(TOP_THREADS)) flow/eco_top_dojran_cap.tcl > $(eco_top)/timing/released_$*.log 2>&1 || { tail -20 $(eco_top)/timing/released_$*.log; exit 1; }

$(eco_top)/timing/.compare_%.stamp: $(eco_top)/final.odb $(eco_top)/final.spef $(eco_top)/timing/released_%.txt FORCE
	$(call eco_inputs,$(eco_partition_files),$(eco_top)/final.odb $(eco_top)/final.spef $(eco_top)/timing/released_$*.txt $(eco_timing_scripts),eco $*)

$(eco_top)/timing/compare_%.txt: $(eco_top)/timing/.compare_%.stamp
	$(eco_top_env) SDC=constraints/dojran_cap_$(call eco_mode,$*).sdc CORNERS=$(call eco_corner,$*) \
		ECO_STEP=timing TIMING_TOP=$(eco_top) TIMING_NAME=eco TIMING_MODE=$(call eco_mode,$*) \
		$(call layout,$(TOP_THREADS)) flow/eco_top_dojran_cap.tcl > $(eco_top)/timing/eco_$*.log 2>&1 || { tail -20 $(eco_top)/timing/eco_$*.log; exit 1; }

$(eco_top)/eco_timing.txt: $(foreach run,$(eco_timing_runs),$(eco_top)/timing/compare_$(run).txt)
	awk 'FNR > 1 || NR == 1' $^ > $@
	cat $@

# targets
.PHONY: eco-dojran_cap_eco1 gds-dojran_cap_eco1 views-final-dojran_cap_eco1 picture-dojran_cap_eco1 timing-dojran_cap_eco1 dojran_cap_eco1
eco-dojran_cap_eco1: $(eco_top)/final.odb
gds-dojran_cap_eco1: $(eco_top)/final.gds
views-final-dojran_cap_eco1: $(eco_top_views)
picture-dojran_cap_eco1: $(eco_top)/final.png
timing-dojran_cap_eco1: $(eco_top)/eco_timing.txt
dojran_cap_eco1: eco-dojran_cap_eco1 gds-dojran_cap_eco1 views-final-dojran_cap_eco1 picture-dojran_cap_eco1 timing-dojran_cap_eco1
