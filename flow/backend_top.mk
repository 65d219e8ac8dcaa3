KLAYOUT_PYTHON ?= $(PYTHON_EXE)

top = build/dojran_cap
top_partition_views = build/cap_lane/views
top_partition_files = $(foreach corner,SS TT FF,$(top_partition_views)/cap_lane_$(corner).lib) $(top_partition_views)/cap_lane.lef
top_env = LEVEL=dojran_cap BUILD_DIR=$(top) THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DIR=$(top_partition_views) \
	SDC=constraints/dojran_cap_func.sdc SHIFT_SDC=constraints/dojran_cap_shift.sdc ROUTING_LAYERS=$(routing_layers_dojran_cap)

# back-end stages of the top, each from the checkpoint of the one before
top_stages = stitch cts shift groute route eco eco_shift finish
top_from_stitch = place.def
top_from_cts = stitch.odb
top_from_shift = cts.odb
top_from_groute = shift.odb
top_from_route = groute.odb
top_from_eco = route.odb
top_from_eco_shift = eco.odb
top_from_finish = eco_shift.odb
top_script_shift = flow/shift_hold.tcl
top_script_groute = flow/route_dojran_cap.tcl
top_script_route = flow/route_dojran_cap.tcl
top_script = $(or $(top_script_$(1)),flow/$(1)_dojran_cap.tcl)
top_settings_groute = ROUTE_STEP=global
top_settings_route = ROUTE_STEP=detail
top_settings_eco = ECO_MODE=func
top_settings_eco_shift = ECO_MODE=shift
top_script_eco_shift = flow/eco_dojran_cap.tcl
top_output = $(if $(filter finish,$(1)),final.odb,$(1).odb)

define top_stage
$(top)/.$(1).stamp: $(top)/$(top_from_$(1)) FORCE
	$$(call stamp,$(top)/$(top_from_$(1)) $(call top_script,$(1)) flow/corners.tcl flow/corners_dojran_cap.tcl flow/libraries.tcl flow/checks.tcl \
		constraints/dojran_cap_func.sdc constraints/dojran_cap_shift.sdc $(top_partition_files),dojran_cap $(1) $(TOP_THREADS))

$(top)/$(call top_output,$(1)): $(top)/.$(1).stamp
	$(top_env) $(top_settings_$(1)) $(call layout,$(TOP_THREADS)) $(call top_script,$(1)) > $(top)/$(1).log 2>&1 || { tail -20 $(top)/$(1).log; exit 1; }
endef
$(foreach stage,$(top_stages),$(eval $(call top_stage,$(stage))))

$(top)/place.def: $(top)/place.odb
$(top)/scan_chains.txt: $(top)/stitch.odb
$(top)/final.def $(top)/final.v $(top)/final.spef: $(top)/final.odb

# layout stream with the partitions' and the banks' layouts
$(top)/.gds.stamp: $(top)/final.def FORCE
	$(call stamp,$(top)/final.def flow/gds_dojran_cap.py build/cap_lane/final.gds $(top_partition_views)/cap_lane.lef,gds)

$(top)/final.gds: $(top)/.gds.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/gds_dojran_cap.py $(top)/final.def $@ dojran_cap \
		$(top_partition_views)/cap_lane.lef build/cap_lane/final.gds > $(top)/gds.log 2>&1 || { tail -20 $(top)/gds.log; exit 1; }

# picture
$(top)/.picture.stamp: $(top)/final.def FORCE
	$(call stamp,$(top)/final.def flow/picture.py $(top_partition_views)/cap_lane.lef,picture)

$(top)/final.png: $(top)/.picture.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/picture.py $(top)/final.def $@ --width 1600 --lef $(top_partition_views)/cap_lane.lef \
		--clock core_clk > $(top)/picture.log 2>&1 || { tail -20 $(top)/picture.log; exit 1; }

.PHONY: stitch-dojran_cap cts-dojran_cap shift-dojran_cap groute-dojran_cap route-dojran_cap eco-dojran_cap eco_shift-dojran_cap final-dojran_cap gds-dojran_cap picture-dojran_cap
stitch-dojran_cap: $(top)/stitch.odb
cts-dojran_cap: $(top)/cts.odb
shift-dojran_cap: $(top)/shift.odb
groute-dojran_cap: $(top)/groute.odb
route-dojran_cap: $(top)/route.odb
eco-dojran_cap: $(top)/eco.odb
eco_shift-dojran_cap: $(top)/eco_shift.odb
final-dojran_cap: $(top)/final.odb
gds-dojran_cap: $(top)/final.gds
picture-dojran_cap: $(top)/final.png

# the top's own views, one corner a session, for the chip that takes it
$(top)/.views_%.stamp: $(top)/final.odb FORCE
	$(call stamp,$(top)/final.odb flow/views.tcl flow/corners_dojran_cap.tcl constraints/dojran_cap_func.sdc $(top_partition_files),views $*)

$(top)/views/dojran_cap_%.lib: $(top)/.views_%.stamp
	$(top_env) CORNERS=$* $(call layout,$(TOP_THREADS)) flow/views.tcl > $(top)/views_$*.log 2>&1 || { tail -20 $(top)/views_$*.log; exit 1; }

$(top)/views/dojran_cap.lef: $(top)/views/dojran_cap_SS.lib

top_views = $(foreach corner,SS TT FF,$(top)/views/dojran_cap_$(corner).lib) $(top)/views/dojran_cap.lef

.PHONY: views-final-dojran_cap
views-final-dojran_cap: $(top_views)

# scan shift through the top's 36 chains with the partitions inside
# TOP_SCAN_NETLIST=$(top)/stitch.v checks the stitched netlist before the top is routed.
TOP_SCAN_NETLIST ?= $(top)/final.v
TOP_SCAN_WORK ?= $(top)/scan_shift
TOP_SCAN_BLOCK ?= build/cap_lane

.PHONY: scan-shift-dojran_cap
scan-shift-dojran_cap: $(TOP_SCAN_NETLIST) $(top)/scan_chains.txt $(TOP_SCAN_BLOCK)/final.v $(TOP_SCAN_BLOCK)/scan_chains.txt
	mkdir -p $(TOP_SCAN_WORK)
	SCAN_WORK=$(TOP_SCAN_WORK) bash scripts/scan_shift_top.sh $(TOP_SCAN_NETLIST) $(top)/scan_chains.txt $(TOP_SCAN_BLOCK)/final.v \
		$(TOP_SCAN_BLOCK)/scan_chains.txt > $(TOP_SCAN_WORK)/run.log 2>&1 || { tail -20 $(TOP_SCAN_WORK)/run.log; exit 1; }
	grep "^scan shift" $(TOP_SCAN_WORK)/run.log
