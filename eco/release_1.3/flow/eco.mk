# release 1.1: a functional change on the released databases of release 1.0
# The released RTL stays as it is; the change is a patch that is applied to a copy of it.
eco_patch = eco/cap_lane_eco1.patch
eco_dir = build/eco1

$(eco_dir)/.rtl.stamp: FORCE
	$(call stamp,$(rtl_files_dojran_cap) $(eco_patch),eco1 rtl)

$(eco_dir)/rtl/.patched: $(eco_dir)/.rtl.stamp
	rm -rf $(eco_dir)/rtl
	mkdir -p $(eco_dir)
	cp -r rtl $(eco_dir)/rtl
	patch -p1 -s -d $(eco_dir) < $(eco_patch)
	touch $@

.PHONY: eco-rtl
eco-rtl: $(eco_dir)/rtl/.patched

# the patched partition, synthesized only as the reference for equivalence
eco_partition = build/cap_lane_eco1

$(eco_partition)/.synth.stamp: FORCE
	$(call stamp,$(rtl_files_cap_lane) $(eco_patch) tools/synth.tcl constraints/cap_lane_func.sdc,cap_lane eco1 $(THREADS))

$(eco_partition)/synth.v: $(eco_partition)/.synth.stamp $(eco_dir)/rtl/.patched
	LEVEL=cap_lane RTL_DIR=$(eco_dir)/rtl BUILD_DIR=$(eco_partition) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=constraints/cap_lane_func.sdc $(SYNTHESIS) > $(eco_partition)/synth.log 2>&1 || { tail -20 $(eco_partition)/synth.log; exit 1; }

.PHONY: synth-cap_lane_eco1
synth-cap_lane_eco1: $(eco_partition)/synth.v

# the ECO stage on the routed partition
$(eco_partition)/.eco.stamp: build/cap_lane/final.odb build/cap_lane/scan_chains.txt FORCE
	$(call stamp,build/cap_lane/final.odb build/cap_lane/scan_chains.txt flow/eco_cap_lane.tcl flow/corners.tcl constraints/cap_lane_func.sdc,cap_lane eco1 $(THREADS))

$(eco_partition)/final.odb: $(eco_partition)/.eco.stamp
	mkdir -p $(eco_partition)
	$(partition_env) BUILD_DIR=$(eco_partition) ECO_START=build/cap_lane $(LAYOUT) flow/eco_cap_lane.tcl > $(eco_partition)/eco.log 2>&1 || { tail -20 $(eco_partition)/eco.log; exit 1; }

$(eco_partition)/final.def $(eco_partition)/final.v $(eco_partition)/final.spef $(eco_partition)/scan_chains.txt: $(eco_partition)/final.odb

.PHONY: eco-cap_lane
eco-cap_lane: $(eco_partition)/final.odb

# layout stream, picture and views of the changed partition, as for the release
$(eco_partition)/.gds.stamp: $(eco_partition)/final.def FORCE
	$(call stamp,$(eco_partition)/final.def flow/gds.py,gds)

$(eco_partition)/final.gds: $(eco_partition)/.gds.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/gds.py $(eco_partition)/final.def $@ cap_lane > $(eco_partition)/gds.log 2>&1 || { tail -20 $(eco_partition)/gds.log; exit 1; }

$(eco_partition)/.picture.stamp: $(eco_partition)/final.def FORCE
	$(call stamp,$(eco_partition)/final.def flow/picture.py,picture)

$(eco_partition)/final.png: $(eco_partition)/.picture.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/picture.py $(eco_partition)/final.def $@ --width 1400 --clock core_clk --clock lane_fclk \
		> $(eco_partition)/picture.log 2>&1 || { tail -20 $(eco_partition)/picture.log; exit 1; }

$(eco_partition)/.views_%.stamp: $(eco_partition)/final.odb FORCE
	$(call stamp,$(eco_partition)/final.odb flow/views.tcl flow/corners.tcl constraints/cap_lane_func.sdc,views $*)

$(eco_partition)/views/cap_lane_%.lib: $(eco_partition)/.views_%.stamp
	$(partition_env) BUILD_DIR=$(eco_partition) CORNERS=$* $(LAYOUT) flow/views.tcl > $(eco_partition)/views_$*.log 2>&1 || { tail -20 $(eco_partition)/views_$*.log; exit 1; }

$(eco_partition)/views/cap_lane.lef: $(eco_partition)/views/cap_lane_SS.lib

eco_partition_view_files = $(foreach corner,SS TT FF,$(eco_partition)/views/cap_lane_$(corner).lib) $(eco_partition)/views/cap_lane.lef

.PHONY: gds-cap_lane_eco1 picture-cap_lane_eco1 views-final-cap_lane_eco1 scan-shift-cap_lane_eco1
gds-cap_lane_eco1: $(eco_partition)/final.gds
picture-cap_lane_eco1: $(eco_partition)/final.png
views-final-cap_lane_eco1: $(eco_partition_view_files)

scan-shift-cap_lane_eco1: $(eco_partition)/final.v $(eco_partition)/scan_chains.txt
	SCAN_WORK=$(eco_partition)/scan_shift bash scripts/scan_shift.sh $(eco_partition)/final.v $(eco_partition)/scan_chains.txt \
		> $(eco_partition)/scan_shift.log 2>&1 || { tail -20 $(eco_partition)/scan_shift.log; exit 1; }
	grep "^scan shift" $(eco_partition)/scan_shift.log

# the project's own checks on the layouts of release 1.1
# The top's chains are its release's, since its own cells are unchanged; the partition's are the ECO's.
eco_top = build/dojran_cap_eco1
eco_flat = FLAT_TOP_NETLIST=$(eco_top)/final.v FLAT_SPEF=$(eco_top)/final.spef FLAT_BLOCK_NETLIST=$(eco_partition)/final.v \
	FLAT_BLOCK_SPEF=$(eco_partition)/final.spef FLAT_WORK=build/ft_eco1 FLAT_REPORTS=build/reports_eco1 ABSTRACT_VIEWS=$(eco_partition)/views
eco_own_checks = frozen-dojran_cap_eco1 check-floorplan-eco1 equiv-cap_lane_eco1 scan-shift-cap_lane_eco1 scan-shift-dojran_cap_eco1 flat-timing-eco1 \
	abstract-timing-eco1 insertion-eco1 lane-windows-eco1 slvt-eco1 xcheck-eco1

.PHONY: $(eco_own_checks)

# The top's own cells, wires and pins are those of release 1.0: its DEF must equal the released one,
# so that no cell is added or moved and no net rerouted.
frozen-dojran_cap_eco1: $(eco_top)/final.def
	cmp build/dojran_cap/final.def $(eco_top)/final.def
	@echo "frozen top: the DEF equals release 1.0's, so 0 cells added, 0 moved, 0 nets rerouted"
check-floorplan-eco1: $(eco_partition)/final.def $(eco_top)/final.def
	status=0; \
	$(PYTHON_EXE) scripts/check_floorplan.py cap_lane $(eco_partition)/final.def || status=1; \
	$(PYTHON_EXE) scripts/check_floorplan.py dojran_cap $(eco_top)/final.def || status=1; \
	exit $$status

scan-shift-dojran_cap_eco1:
	$(MAKE) scan-shift-dojran_cap TOP_SCAN_NETLIST=$(eco_top)/final.v TOP_SCAN_WORK=$(eco_top)/scan_shift TOP_SCAN_BLOCK=$(eco_partition)

flat-timing-eco1 abstract-timing-eco1 insertion-eco1 lane-windows-eco1 slvt-eco1:
	$(MAKE) $(@:-eco1=) $(eco_flat)

xcheck-eco1: $(eco_dir)/rtl/.patched
	XCHECK_RTL=$(eco_dir)/rtl XCHECK_DIR=build/xcheck_eco1 bash tools/xcheck.sh

# hand-off views of release 1.1, named as release 1.0's
handoff_eco1_files = $(foreach dir,$(eco_partition) $(eco_top),$(dir)/final.odb $(dir)/final.def $(dir)/final.gds $(dir)/final.v $(dir)/final.spef) \
	$(eco_partition)/views/cap_lane.lef $(eco_top)/views/dojran_cap.lef \
	$(foreach corner,SS TT FF,$(eco_partition)/views/cap_lane_$(corner).lib $(eco_partition)/views/cap_lane_$(corner).spef \
		$(eco_partition)/views/cap_lane_$(corner).resolved.sdc $(eco_top)/views/dojran_cap_$(corner).lib \
		$(eco_top)/views/dojran_cap_$(corner).spef $(eco_top)/views/dojran_cap_$(corner).resolved.sdc)

.PHONY: handoff-eco1
handoff-eco1:
	rm -rf build/handoff_eco1
	mkdir -p build/handoff_eco1/cap_lane build/handoff_eco1/dojran_cap
	for file in $(handoff_eco1_files); do \
		case $$file in $(eco_partition)/*) cp $$file build/handoff_eco1/cap_lane/ ;; *) cp $$file build/handoff_eco1/dojran_cap/ ;; esac; \
	done
	cp constraints/cap_lane_func.sdc constraints/cap_lane_shift.sdc build/handoff_eco1/cap_lane/
	cp constraints/dojran_cap_func.sdc constraints/dojran_cap_shift.sdc build/handoff_eco1/dojran_cap/
	cd build/handoff_eco1 && sha256sum */* > SHA256SUMS && cat SHA256SUMS
