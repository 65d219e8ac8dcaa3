# release 1.2: a second functional change on the routed databases of release 1.1
# Its patch is applied to a copy of the released RTL after release 1.1's own patch.
eco2_patches = eco/cap_lane_eco1.patch eco/cap_lane_eco2.patch
eco2_dir = build/eco2

$(eco2_dir)/.rtl.stamp: FORCE
	$(call stamp,$(rtl_files_dojran_cap) $(eco2_patches),eco2 rtl)

$(eco2_dir)/rtl/.patched: $(eco2_dir)/.rtl.stamp
	rm -rf $(eco2_dir)/rtl
	mkdir -p $(eco2_dir)
	cp -r rtl $(eco2_dir)/rtl
	for patch in $(eco2_patches); do patch -p1 -s -d $(eco2_dir) < $$patch || exit 1; done
	touch $@

.PHONY: eco2-rtl
eco2-rtl: $(eco2_dir)/rtl/.patched

# the twice patched partition, synthesized only as the reference for equivalence
eco2_partition = build/cap_lane_eco2
eco2_start = build/cap_lane_eco1

$(eco2_partition)/.synth.stamp: FORCE
	$(call stamp,$(rtl_files_cap_lane) $(eco2_patches) tools/synth.tcl constraints/cap_lane_func.sdc,cap_lane eco2 $(THREADS))

$(eco2_partition)/synth.v: $(eco2_partition)/.synth.stamp $(eco2_dir)/rtl/.patched
	LEVEL=cap_lane RTL_DIR=$(eco2_dir)/rtl BUILD_DIR=$(eco2_partition) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=constraints/cap_lane_func.sdc $(SYNTHESIS) > $(eco2_partition)/synth.log 2>&1 || { tail -20 $(eco2_partition)/synth.log; exit 1; }

.PHONY: synth-cap_lane_eco2
synth-cap_lane_eco2: $(eco2_partition)/synth.v

# The views read one constraint file, so the new crossing is appended to the partition's own.
eco2_sdc = $(eco2_partition)/func.sdc
eco2_sdc_sources = constraints/cap_lane_func.sdc constraints/cap_lane_eco2.sdc

$(eco2_partition)/.sdc.stamp: FORCE
	$(call stamp,$(eco2_sdc_sources),sdc)

$(eco2_sdc): $(eco2_partition)/.sdc.stamp
	cat $(eco2_sdc_sources) > $@

# the ECO stage on release 1.1's routed partition
$(eco2_partition)/.eco.stamp: $(eco2_start)/final.odb $(eco2_start)/scan_chains.txt FORCE
	$(call stamp,$(eco2_start)/final.odb $(eco2_start)/scan_chains.txt flow/eco2_cap_lane.tcl flow/corners.tcl $(eco2_sdc_sources),cap_lane eco2 $(THREADS))

$(eco2_partition)/final.odb: $(eco2_partition)/.eco.stamp
	mkdir -p $(eco2_partition)
	$(partition_env) ECO_SDC=constraints/cap_lane_eco2.sdc BUILD_DIR=$(eco2_partition) ECO_START=$(eco2_start) $(LAYOUT) flow/eco2_cap_lane.tcl > $(eco2_partition)/eco.log 2>&1 || { tail -20 $(eco2_partition)/eco.log; exit 1; }

$(eco2_partition)/final.def $(eco2_partition)/final.v $(eco2_partition)/final.spef $(eco2_partition)/scan_chains.txt $(eco2_partition)/eco_cells.txt: $(eco2_partition)/final.odb

.PHONY: eco2-cap_lane
eco2-cap_lane: $(eco2_partition)/final.odb

# layout stream, picture and views of the changed partition
$(eco2_partition)/.gds.stamp: $(eco2_partition)/final.def FORCE
	$(call stamp,$(eco2_partition)/final.def flow/gds.py,gds)

$(eco2_partition)/final.gds: $(eco2_partition)/.gds.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/gds.py $(eco2_partition)/final.def $@ cap_lane > $(eco2_partition)/gds.log 2>&1 || { tail -20 $(eco2_partition)/gds.log; exit 1; }

# The picture marks the cells of both changes, listed by the ECO stages.
$(eco2_partition)/.picture.stamp: $(eco2_partition)/final.def FORCE
	$(call stamp,$(eco2_partition)/final.def $(eco2_partition)/eco_cells.txt flow/picture.py,picture)

$(eco2_partition)/final.png: $(eco2_partition)/.picture.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/picture.py $(eco2_partition)/final.def $@ --width 1400 --clock core_clk --clock lane_fclk \
		--mark $(eco2_partition)/eco_cells.txt > $(eco2_partition)/picture.log 2>&1 || { tail -20 $(eco2_partition)/picture.log; exit 1; }

$(eco2_partition)/.views_%.stamp: $(eco2_partition)/final.odb FORCE
	$(call stamp,$(eco2_partition)/final.odb flow/views.tcl flow/corners.tcl $(eco2_sdc_sources),views $*)

$(eco2_partition)/views/cap_lane_%.lib: $(eco2_partition)/.views_%.stamp $(eco2_sdc)
	$(partition_env) SDC=$(eco2_sdc) BUILD_DIR=$(eco2_partition) CORNERS=$* $(LAYOUT) flow/views.tcl > $(eco2_partition)/views_$*.log 2>&1 || { tail -20 $(eco2_partition)/views_$*.log; exit 1; }

$(eco2_partition)/views/cap_lane.lef: $(eco2_partition)/views/cap_lane_SS.lib

eco2_partition_view_files = $(foreach corner,SS TT FF,$(eco2_partition)/views/cap_lane_$(corner).lib) $(eco2_partition)/views/cap_lane.lef

.PHONY: gds-cap_lane_eco2 picture-cap_lane_eco2 views-final-cap_lane_eco2 scan-shift-cap_lane_eco2
gds-cap_lane_eco2: $(eco2_partition)/final.gds
picture-cap_lane_eco2: $(eco2_partition)/final.png
views-final-cap_lane_eco2: $(eco2_partition_view_files)

scan-shift-cap_lane_eco2: $(eco2_partition)/final.v $(eco2_partition)/scan_chains.txt
	SCAN_WORK=$(eco2_partition)/scan_shift bash scripts/scan_shift.sh $(eco2_partition)/final.v $(eco2_partition)/scan_chains.txt \
		> $(eco2_partition)/scan_shift.log 2>&1 || { tail -20 $(eco2_partition)/scan_shift.log; exit 1; }
	grep "^scan shift" $(eco2_partition)/scan_shift.log

# the project's own checks on the layouts of release 1.2
eco2_top = build/dojran_cap_eco2
eco2_flat = FLAT_TOP_NETLIST=$(eco2_top)/final.v FLAT_SPEF=$(eco2_top)/final.spef FLAT_BLOCK_NETLIST=$(eco2_partition)/final.v \
	FLAT_BLOCK_SPEF=$(eco2_partition)/final.spef FLAT_WORK=build/ft_eco2 FLAT_REPORTS=build/reports_eco2 ABSTRACT_VIEWS=$(eco2_partition)/views \
	FLAT_SDC_FUNC=constraints/dojran_cap_flat_eco2_func.sdc
eco2_own_checks = frozen-dojran_cap_eco2 check-floorplan-eco2 equiv-cap_lane_eco2 scan-shift-cap_lane_eco2 scan-shift-dojran_cap_eco2 flat-timing-eco2 \
	abstract-timing-eco2 insertion-eco2 lane-windows-eco2 slvt-eco2 xcheck-eco2

.PHONY: $(eco2_own_checks)

# The top's own cells, wires and pins are those of release 1.1, which are release 1.0's: its DEF must equal them.
frozen-dojran_cap_eco2: $(eco2_top)/final.def
	cmp build/dojran_cap_eco1/final.def $(eco2_top)/final.def
	@echo "frozen top: the DEF equals release 1.1's, so 0 cells added, 0 moved, 0 nets rerouted"

check-floorplan-eco2: $(eco2_partition)/final.def $(eco2_top)/final.def
	status=0; \
	$(PYTHON_EXE) scripts/check_floorplan.py cap_lane $(eco2_partition)/final.def || status=1; \
	$(PYTHON_EXE) scripts/check_floorplan.py dojran_cap $(eco2_top)/final.def || status=1; \
	exit $$status

scan-shift-dojran_cap_eco2:
	$(MAKE) scan-shift-dojran_cap TOP_SCAN_NETLIST=$(eco2_top)/final.v TOP_SCAN_WORK=$(eco2_top)/scan_shift TOP_SCAN_BLOCK=$(eco2_partition)

flat-timing-eco2 abstract-timing-eco2 insertion-eco2 lane-windows-eco2 slvt-eco2:
	$(MAKE) $(@:-eco2=) $(eco2_flat)

xcheck-eco2: $(eco2_dir)/rtl/.patched
	XCHECK_RTL=$(eco2_dir)/rtl XCHECK_DIR=build/xcheck_eco2 bash tools/xcheck.sh

# hand-off views of release 1.2, named as release 1.0's
handoff_eco2_files = $(foreach dir,$(eco2_partition) $(eco2_top),$(dir)/final.odb $(dir)/final.def $(dir)/final.gds $(dir)/final.v $(dir)/final.spef) \
	$(eco2_partition)/views/cap_lane.lef $(eco2_top)/views/dojran_cap.lef \
	$(foreach corner,SS TT FF,$(eco2_partition)/views/cap_lane_$(corner).lib $(eco2_partition)/views/cap_lane_$(corner).spef \
		$(eco2_partition)/views/cap_lane_$(corner).resolved.sdc $(eco2_top)/views/dojran_cap_$(corner).lib \
		$(eco2_top)/views/dojran_cap_$(corner).spef $(eco2_top)/views/dojran_cap_$(corner).resolved.sdc)

.PHONY: handoff-eco2
handoff-eco2:
	rm -rf build/handoff_eco2
	mkdir -p build/handoff_eco2/cap_lane build/handoff_eco2/dojran_cap
	for file in $(handoff_eco2_files); do \
		case $$file in $(eco2_partition)/*) cp $$file build/handoff_eco2/cap_lane/ ;; *) cp $$file build/handoff_eco2/dojran_cap/ ;; esac; \
	done
	cp constraints/cap_lane_func.sdc constraints/cap_lane_shift.sdc build/handoff_eco2/cap_lane/
	cp constraints/dojran_cap_func.sdc constraints/dojran_cap_shift.sdc build/handoff_eco2/dojran_cap/
	cd build/handoff_eco2 && sha256sum */* > SHA256SUMS && cat SHA256SUMS
