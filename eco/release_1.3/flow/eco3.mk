# release 1.3: a third functional change on the routed databases of release 1.2
# Its patch is applied to a copy of the released RTL after the patches of releases 1.1 and 1.2.
eco3_patches = eco/cap_lane_eco1.patch eco/cap_lane_eco2.patch eco/cap_lane_eco3.patch
eco3_dir = build/eco3

$(eco3_dir)/.rtl.stamp: FORCE
	$(call stamp,$(rtl_files_dojran_cap) $(eco3_patches),eco3 rtl)

$(eco3_dir)/rtl/.patched: $(eco3_dir)/.rtl.stamp
	rm -rf $(eco3_dir)/rtl
	mkdir -p $(eco3_dir)
	cp -r rtl $(eco3_dir)/rtl
	for patch in $(eco3_patches); do patch -p1 -s -d $(eco3_dir) < $$patch || exit 1; done
	touch $@

.PHONY: eco3-rtl
eco3-rtl: $(eco3_dir)/rtl/.patched

# the three times patched partition, synthesized only as the reference for equivalence
eco3_partition = build/cap_lane_eco3
eco3_start = build/cap_lane_eco2

$(eco3_partition)/.synth.stamp: FORCE
	$(call stamp,$(rtl_files_cap_lane) $(eco3_patches) tools/synth.tcl constraints/cap_lane_func.sdc,cap_lane eco3 $(THREADS))

$(eco3_partition)/synth.v: $(eco3_partition)/.synth.stamp $(eco3_dir)/rtl/.patched
	LEVEL=cap_lane RTL_DIR=$(eco3_dir)/rtl BUILD_DIR=$(eco3_partition) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=constraints/cap_lane_func.sdc $(SYNTHESIS) > $(eco3_partition)/synth.log 2>&1 || { tail -20 $(eco3_partition)/synth.log; exit 1; }

.PHONY: synth-cap_lane_eco3
synth-cap_lane_eco3: $(eco3_partition)/synth.v

# the ECO stage on release 1.2's routed partition
$(eco3_partition)/.eco.stamp: $(eco3_start)/final.odb $(eco3_start)/scan_chains.txt $(eco3_start)/eco_cells.txt FORCE
	$(call stamp,$(eco3_start)/final.odb $(eco3_start)/scan_chains.txt $(eco3_start)/eco_cells.txt flow/eco3_cap_lane.tcl flow/corners.tcl $(eco2_sdc_sources),cap_lane eco3 $(THREADS))

$(eco3_partition)/final.odb: $(eco3_partition)/.eco.stamp $(eco2_sdc)
	mkdir -p $(eco3_partition)
	$(partition_env) SDC=$(eco2_sdc) BUILD_DIR=$(eco3_partition) ECO_START=$(eco3_start) $(LAYOUT) flow/eco3_cap_lane.tcl > $(eco3_partition)/eco.log 2>&1 || { tail -20 $(eco3_partition)/eco.log; exit 1; }

$(eco3_partition)/final.def $(eco3_partition)/final.v $(eco3_partition)/final.spef $(eco3_partition)/scan_chains.txt $(eco3_partition)/eco_cells.txt: $(eco3_partition)/final.odb

.PHONY: eco3-cap_lane
eco3-cap_lane: $(eco3_partition)/final.odb

# layout stream, picture and views of the changed partition
$(eco3_partition)/.gds.stamp: $(eco3_partition)/final.def FORCE
	$(call stamp,$(eco3_partition)/final.def flow/gds.py,gds)

$(eco3_partition)/final.gds: $(eco3_partition)/.gds.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/gds.py $(eco3_partition)/final.def $@ cap_lane > $(eco3_partition)/gds.log 2>&1 || { tail -20 $(eco3_partition)/gds.log; exit 1; }

# The picture marks the cells of the three changes, listed by the ECO stages.
$(eco3_partition)/.picture.stamp: $(eco3_partition)/final.def FORCE
	$(call stamp,$(eco3_partition)/final.def $(eco3_partition)/eco_cells.txt flow/picture.py,picture)

$(eco3_partition)/final.png: $(eco3_partition)/.picture.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/picture.py $(eco3_partition)/final.def $@ --width 1400 --clock core_clk --clock lane_fclk \
		--mark $(eco3_partition)/eco_cells.txt > $(eco3_partition)/picture.log 2>&1 || { tail -20 $(eco3_partition)/picture.log; exit 1; }

# the views read release 1.2's constraint file, since the change adds no crossing
$(eco3_partition)/.views_%.stamp: $(eco3_partition)/final.odb FORCE
	$(call stamp,$(eco3_partition)/final.odb flow/views.tcl flow/corners.tcl $(eco2_sdc_sources),views $*)

$(eco3_partition)/views/cap_lane_%.lib: $(eco3_partition)/.views_%.stamp $(eco2_sdc)
	$(partition_env) SDC=$(eco2_sdc) BUILD_DIR=$(eco3_partition) CORNERS=$* $(LAYOUT) flow/views.tcl > $(eco3_partition)/views_$*.log 2>&1 || { tail -20 $(eco3_partition)/views_$*.log; exit 1; }

$(eco3_partition)/views/cap_lane.lef: $(eco3_partition)/views/cap_lane_SS.lib

eco3_partition_view_files = $(foreach corner,SS TT FF,$(eco3_partition)/views/cap_lane_$(corner).lib) $(eco3_partition)/views/cap_lane.lef

.PHONY: gds-cap_lane_eco3 picture-cap_lane_eco3 views-final-cap_lane_eco3 scan-shift-cap_lane_eco3
gds-cap_lane_eco3: $(eco3_partition)/final.gds
picture-cap_lane_eco3: $(eco3_partition)/final.png
views-final-cap_lane_eco3: $(eco3_partition_view_files)

scan-shift-cap_lane_eco3: $(eco3_partition)/final.v $(eco3_partition)/scan_chains.txt
	SCAN_WORK=$(eco3_partition)/scan_shift bash scripts/scan_shift.sh $(eco3_partition)/final.v $(eco3_partition)/scan_chains.txt \
		> $(eco3_partition)/scan_shift.log 2>&1 || { tail -20 $(eco3_partition)/scan_shift.log; exit 1; }
	grep "^scan shift" $(eco3_partition)/scan_shift.log

eco3_top = build/dojran_cap_eco3

# the project's own checks on the layouts of release 1.3
eco3_flat = FLAT_TOP_NETLIST=$(eco3_top)/final.v FLAT_SPEF=$(eco3_top)/final.spef FLAT_BLOCK_NETLIST=$(eco3_partition)/final.v \
	FLAT_BLOCK_SPEF=$(eco3_partition)/final.spef FLAT_WORK=build/ft_eco3 FLAT_REPORTS=build/reports_eco3 ABSTRACT_VIEWS=$(eco3_partition)/views \
	FLAT_SDC_FUNC=constraints/dojran_cap_flat_eco2_func.sdc
eco3_own_checks = frozen-dojran_cap_eco3 check-floorplan-eco3 equiv-cap_lane_eco3 scan-shift-cap_lane_eco3 scan-shift-dojran_cap_eco3 flat-timing-eco3 \
	abstract-timing-eco3 insertion-eco3 lane-windows-eco3 slvt-eco3 xcheck-eco3

.PHONY: $(eco3_own_checks)

# The top's own cells, wires and pins are those of release 1.2, which are release 1.0's: its DEF must equal them.
frozen-dojran_cap_eco3: $(eco3_top)/final.def
	cmp build/dojran_cap_eco2/final.def $(eco3_top)/final.def
	@echo "frozen top: the DEF equals release 1.2's, so 0 cells added, 0 moved, 0 nets rerouted"

check-floorplan-eco3: $(eco3_partition)/final.def $(eco3_top)/final.def
	status=0; \
	$(PYTHON_EXE) scripts/check_floorplan.py cap_lane $(eco3_partition)/final.def || status=1; \
	$(PYTHON_EXE) scripts/check_floorplan.py dojran_cap $(eco3_top)/final.def || status=1; \
	exit $$status

scan-shift-dojran_cap_eco3:
	$(MAKE) scan-shift-dojran_cap TOP_SCAN_NETLIST=$(eco3_top)/final.v TOP_SCAN_WORK=$(eco3_top)/scan_shift TOP_SCAN_BLOCK=$(eco3_partition)

flat-timing-eco3 abstract-timing-eco3 insertion-eco3 lane-windows-eco3 slvt-eco3:
	$(MAKE) $(@:-eco3=) $(eco3_flat)

xcheck-eco3: $(eco3_dir)/rtl/.patched
	XCHECK_RTL=$(eco3_dir)/rtl XCHECK_DIR=build/xcheck_eco3 bash tools/xcheck.sh

# hand-off views of release 1.3, named as release 1.0's
handoff_eco3_files = $(foreach dir,$(eco3_partition) $(eco3_top),$(dir)/final.odb $(dir)/final.def $(dir)/final.gds $(dir)/final.v $(dir)/final.spef) \
	$(eco3_partition)/views/cap_lane.lef $(eco3_top)/views/dojran_cap.lef \
	$(foreach corner,SS TT FF,$(eco3_partition)/views/cap_lane_$(corner).lib $(eco3_partition)/views/cap_lane_$(corner).spef \
		$(eco3_partition)/views/cap_lane_$(corner).resolved.sdc $(eco3_top)/views/dojran_cap_$(corner).lib \
		$(eco3_top)/views/dojran_cap_$(corner).spef $(eco3_top)/views/dojran_cap_$(corner).resolved.sdc)

.PHONY: handoff-eco3
handoff-eco3:
	rm -rf build/handoff_eco3
	mkdir -p build/handoff_eco3/cap_lane build/handoff_eco3/dojran_cap
	for file in $(handoff_eco3_files); do \
		case $$file in $(eco3_partition)/*) cp $$file build/handoff_eco3/cap_lane/ ;; *) cp $$file build/handoff_eco3/dojran_cap/ ;; esac; \
	done
	cp constraints/cap_lane_func.sdc constraints/cap_lane_eco2.sdc constraints/cap_lane_shift.sdc build/handoff_eco3/cap_lane/
	cp constraints/dojran_cap_func.sdc constraints/dojran_cap_shift.sdc build/handoff_eco3/dojran_cap/
	cd build/handoff_eco3 && sha256sum */* > SHA256SUMS && cat SHA256SUMS
