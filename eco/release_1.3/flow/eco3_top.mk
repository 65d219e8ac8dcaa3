# release 1.3 at the top, release 1.2's routed top with the partition of the third change
eco3_start_top = build/dojran_cap_eco2
eco3_start_views = build/cap_lane_eco2/views
eco3_start_view_files = $(foreach corner,SS TT FF,$(eco3_start_views)/cap_lane_$(corner).lib) $(eco3_start_views)/cap_lane.lef
eco3_partition_views = $(eco3_partition)/views
eco3_top_env = LEVEL=dojran_cap BUILD_DIR=$(eco3_top) THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DIR=$(eco3_partition_views) \
	SDC=constraints/dojran_cap_func.sdc ROUTING_LAYERS=$(routing_layers_dojran_cap) RELEASED_DIR=$(eco3_start_top)

# swap of the partition's abstract
# Release 1.2's top and the partition are read here and never made, as for the releases before.
eco3_swap_inputs = $(eco3_start_top)/final.odb $(eco3_start_top)/final.def $(eco3_partition_view_files)

$(eco3_top)/.eco.stamp: FORCE
	$(call eco_inputs,$(eco3_swap_inputs),flow/eco_top_dojran_cap.tcl flow/corners.tcl flow/corners_dojran_cap.tcl flow/checks.tcl \
		constraints/dojran_cap_func.sdc,dojran_cap eco3 $(TOP_THREADS))

$(eco3_top)/final.odb: $(eco3_top)/.eco.stamp
	$(eco3_top_env) ECO_STEP=swap $(call layout,$(TOP_THREADS)) flow/eco_top_dojran_cap.tcl > $(eco3_top)/eco.log 2>&1 || { tail -20 $(eco3_top)/eco.log; exit 1; }
	cat $(eco3_top)/eco_swap.txt

$(eco3_top)/final.def $(eco3_top)/final.v $(eco3_top)/final.spef $(eco3_top)/eco_swap.txt: $(eco3_top)/final.odb

# layout stream with the ECO partition's layout
$(eco3_top)/.gds.stamp: $(eco3_top)/final.def FORCE
	$(call eco_inputs,$(eco3_partition)/final.gds $(eco3_partition_views)/cap_lane.lef,$(eco3_top)/final.def flow/gds_dojran_cap.py,gds)

$(eco3_top)/final.gds: $(eco3_top)/.gds.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/gds_dojran_cap.py $(eco3_top)/final.def $@ dojran_cap \
		$(eco3_partition_views)/cap_lane.lef $(eco3_partition)/final.gds > $(eco3_top)/gds.log 2>&1 || { tail -20 $(eco3_top)/gds.log; exit 1; }

# picture
$(eco3_top)/.picture.stamp: $(eco3_top)/final.def FORCE
	$(call eco_inputs,$(eco3_partition_views)/cap_lane.lef,$(eco3_top)/final.def flow/picture.py,picture)

$(eco3_top)/final.png: $(eco3_top)/.picture.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/picture.py $(eco3_top)/final.def $@ --width 1600 --lef $(eco3_partition_views)/cap_lane.lef \
		--clock core_clk > $(eco3_top)/picture.log 2>&1 || { tail -20 $(eco3_top)/picture.log; exit 1; }

# the top's own views, one corner a session
$(eco3_top)/.views_%.stamp: $(eco3_top)/final.odb FORCE
	$(call eco_inputs,$(eco3_partition_view_files),$(eco3_top)/final.odb flow/views.tcl flow/corners_dojran_cap.tcl constraints/dojran_cap_func.sdc,views $*)

$(eco3_top)/views/dojran_cap_%.lib: $(eco3_top)/.views_%.stamp
	$(eco3_top_env) CORNERS=$* $(call layout,$(TOP_THREADS)) flow/views.tcl > $(eco3_top)/views_$*.log 2>&1 || { tail -20 $(eco3_top)/views_$*.log; exit 1; }

$(eco3_top)/views/dojran_cap.lef: $(eco3_top)/views/dojran_cap_SS.lib

eco3_top_views = $(foreach corner,SS TT FF,$(eco3_top)/views/dojran_cap_$(corner).lib) $(eco3_top)/views/dojran_cap.lef

# timing against release 1.2's top, one mode and corner a session
$(eco3_top)/timing/.released_%.stamp: FORCE
	$(call eco_inputs,$(eco3_start_top)/final.odb $(eco3_start_top)/final.spef $(eco3_start_view_files),$(eco_timing_scripts),released $*)

$(eco3_top)/timing/released_%.txt: $(eco3_top)/timing/.released_%.stamp
	$(eco3_top_env) PARTITION_DIR=$(eco3_start_views) SDC=constraints/dojran_cap_$(call eco_mode,$*).sdc CORNERS=$(call eco_corner,$*) \
		ECO_STEP=timing TIMING_TOP=$(eco3_start_top) TIMING_NAME=released TIMING_MODE=$(call eco_mode,$*) \
		$(call layout,$(TOP_THREADS)) flow/eco_top_dojran_cap.tcl > $(eco3_top)/timing/released_$*.log 2>&1 || { tail -20 $(eco3_top)/timing/released_$*.log; exit 1; }

$(eco3_top)/timing/.compare_%.stamp: $(eco3_top)/final.odb $(eco3_top)/final.spef $(eco3_top)/timing/released_%.txt FORCE
	$(call eco_inputs,$(eco3_partition_view_files),$(eco3_top)/final.odb $(eco3_top)/final.spef $(eco3_top)/timing/released_$*.txt $(eco_timing_scripts),eco $*)

$(eco3_top)/timing/compare_%.txt: $(eco3_top)/timing/.compare_%.stamp
	$(eco3_top_env) SDC=constraints/dojran_cap_$(call eco_mode,$*).sdc CORNERS=$(call eco_corner,$*) \
		ECO_STEP=timing TIMING_TOP=$(eco3_top) TIMING_NAME=eco TIMING_MODE=$(call eco_mode,$*) \
		$(call layout,$(TOP_THREADS)) flow/eco_top_dojran_cap.tcl > $(eco3_top)/timing/eco_$*.log 2>&1 || { tail -20 $(eco3_top)/timing/eco_$*.log; exit 1; }

$(eco3_top)/eco_timing.txt: $(foreach run,$(eco_timing_runs),$(eco3_top)/timing/compare_$(run).txt)
	awk 'FNR > 1 || NR == 1' $^ > $@
	cat $@

# targets
.PHONY: eco-dojran_cap_eco3 gds-dojran_cap_eco3 views-final-dojran_cap_eco3 picture-dojran_cap_eco3 timing-dojran_cap_eco3 dojran_cap_eco3
eco-dojran_cap_eco3: $(eco3_top)/final.odb
gds-dojran_cap_eco3: $(eco3_top)/final.gds
views-final-dojran_cap_eco3: $(eco3_top_views)
picture-dojran_cap_eco3: $(eco3_top)/final.png
timing-dojran_cap_eco3: $(eco3_top)/eco_timing.txt
dojran_cap_eco3: eco-dojran_cap_eco3 gds-dojran_cap_eco3 views-final-dojran_cap_eco3 picture-dojran_cap_eco3 timing-dojran_cap_eco3
