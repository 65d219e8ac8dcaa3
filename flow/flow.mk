include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR ?= rtl
SIGNOFF ?= signoff

routing_layers_cap_lane = M2-M5
routing_layers_dojran_cap = M2-M7
threads_cap_lane = $(THREADS)
threads_dojran_cap = $(TOP_THREADS)

# stage order and the files each stage reads besides the previous checkpoint
stages = floorplan scan tap pdn global_place detail_place
stage_script_floorplan = flow/floorplan_$(1).tcl
stage_script_pdn = flow/pdn_$(1).tcl
stage_script = $(or $(stage_script_$(2)),flow/$(2).tcl)
previous_floorplan = synth.v
previous_scan = floorplan.odb
previous_tap = scan.odb
previous_pdn = tap.odb
previous_global_place = pdn.odb
previous_detail_place = global_place.odb
output_detail_place = place.odb
stage_output = $(or $(output_$(1)),$(1).odb)

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage is redone when the content of an input changes, never for a date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# stamps and checkpoints stay, so that a later run can compare against them
.SECONDARY:

rtl_files_cap_lane = $(sort $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/lane/*.v))
rtl_files_dojran_cap = $(rtl_files_cap_lane) $(sort $(wildcard $(RTL_DIR)/top/*.v))
partition_views = $(foreach corner,SS TT FF,build/cap_lane/cap_lane_$(corner).lib) build/cap_lane/cap_lane.lef

# synthesis
build/%/.synth.stamp: FORCE
	$(call stamp,$(rtl_files_$*) tools/synth.tcl constraints/$*_func.sdc,$* $(RTL_DIR) $(THREADS))

build/%/synth.v: build/%/.synth.stamp
	LEVEL=$* RTL_DIR=$(RTL_DIR) BUILD_DIR=build/$* THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=constraints/$*_func.sdc $(SYNTHESIS) > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log; exit 1; }

# layout stages, one rule a stage and level
define layout_stage
build/$(1)/.$(2).stamp: build/$(1)/$(previous_$(2)) $(if $(filter dojran_cap,$(1)),$(partition_views)) FORCE
	$$(call stamp,build/$(1)/$(previous_$(2)) $(call stage_script,$(1),$(2)) flow/libraries.tcl flow/checks.tcl constraints/$(1)_func.sdc $(if $(filter dojran_cap,$(1)),$(partition_views)),$(1) $(2) $(threads_$(1)))

build/$(1)/$(call stage_output,$(2)): build/$(1)/.$(2).stamp
	LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(threads_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DIR=build/cap_lane \
	SDC=constraints/$(1)_func.sdc ROUTING_LAYERS=$(routing_layers_$(1)) \
	$(call layout,$(threads_$(1))) $(call stage_script,$(1),$(2)) > build/$(1)/$(2).log 2>&1 || { tail -20 build/$(1)/$(2).log; exit 1; }
endef
$(foreach level,cap_lane dojran_cap,$(foreach stage,$(stages),$(eval $(call layout_stage,$(level),$(stage)))))

# partition views, one corner a session
build/cap_lane/.abstract_%.stamp: build/cap_lane/place.odb FORCE
	$(call stamp,build/cap_lane/place.odb flow/abstract.tcl flow/libraries.tcl constraints/cap_lane_func.sdc,$*)

build/cap_lane/cap_lane_%.lib: build/cap_lane/.abstract_%.stamp
	LEVEL=cap_lane BUILD_DIR=build/cap_lane THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* \
	SDC=constraints/cap_lane_func.sdc $(LAYOUT) flow/abstract.tcl > build/cap_lane/abstract_$*.log 2>&1 || { tail -20 build/cap_lane/abstract_$*.log; exit 1; }

build/cap_lane/cap_lane.lef: build/cap_lane/cap_lane_SS.lib

# targets
.PHONY: synth-cap_lane place-cap_lane views-cap_lane synth-dojran_cap place-dojran_cap early-cap_lane early-dojran_cap check-floorplan
synth-cap_lane: build/cap_lane/synth.v
place-cap_lane: build/cap_lane/place.odb
views-cap_lane: $(partition_views)
synth-dojran_cap: build/dojran_cap/synth.v
place-dojran_cap: build/dojran_cap/place.odb

early-cap_lane: build/cap_lane/place.odb
	$(SIGNOFF) run signoff/cap_lane.toml --early build/cap_lane/place.def --out build/signoff/cap_lane.early

# placed top, with the placed partition's views in place of the final ones
early-dojran_cap: build/dojran_cap/place.def $(partition_views)
	$(SIGNOFF) run signoff/dojran_cap.toml --early build/dojran_cap/place.def -D partition_views=build/cap_lane \
		--out build/signoff/dojran_cap.early

check-floorplan: build/cap_lane/place.odb build/dojran_cap/place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py cap_lane build/cap_lane/place.def
	$(PYTHON_EXE) scripts/check_floorplan.py dojran_cap build/dojran_cap/place.def
