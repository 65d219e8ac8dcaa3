THREADS ?= 4
# the top's layout stages run on eight threads, the partition's on four
TOP_THREADS ?= 8
SIGNOFF_JOBS ?= 4
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/backend_top.mk
include flow/eco.mk
include flow/eco_top.mk
include flow/eco2.mk
include flow/eco2_top.mk
include flow/eco3.mk
include flow/eco3_top.mk

gate = sh scripts/gate.sh

.PHONY: test unit signoff-ci flow-ci model clean signoff handoff

# make test runs the unit gates and then the layout gates on eight threads, beside the sign-off runs on
# seven. Each part writes build/ci/PART.log, and the logs are printed in a fixed order once all have ended.
# The patched copies of the RTL are made once, before the parts start, because two makes that refresh one
# copy at the same time break each other's stamps.
ci_rtl = eco-rtl eco2-rtl eco3-rtl
ci_part = start=$$(date +%s); $(MAKE) --no-print-directory $(1) ci_rtl= > build/ci/$(1).log 2>&1; \
	echo $$? > build/ci/$(1).status; echo $$(( $$(date +%s) - start )) > build/ci/$(1).seconds

test: $(ci_rtl)
	mkdir -p build/ci
	rm -f build/ci/*.log build/ci/*.status build/ci/*.seconds
	@{ $(call ci_part,unit); $(call ci_part,flow-ci); } & \
	{ $(call ci_part,signoff-ci); } & \
	wait
	@status=0; \
	for part in unit signoff-ci flow-ci; do \
		echo "==== make $$part: exit $$(cat build/ci/$$part.status 2>/dev/null || echo none) after $$(cat build/ci/$$part.seconds 2>/dev/null || echo '?') s"; \
		cat build/ci/$$part.log; \
		[ "$$(cat build/ci/$$part.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	exit $$status

# Two chains of gates run side by side at four threads each, the threads that the benches' verilator -j 4
# and the review benches' four simulations take. Gates that share a build folder stay in one chain, in order.
unit_logs = build/ci/unit
unit_gates = fifo front front_depth3 model lane lane_early_cut walker export flow_table \
	count_reset count_reset_core count_reset_1v0 review_eco1 \
	count_restart count_restart_1v1 traffic_resets traffic_clock_stops traffic_count_wrap traffic_runt_after_config review_eco2 \
	stale_type stale_type_1v2 traffic_short_packets review_eco3 flow_latency discard_exact

unit: $(ci_rtl)
	rm -rf $(unit_logs)
	mkdir -p $(unit_logs)
	@export GATE_LOGS=$(unit_logs); \
	{ \
		$(gate) review_eco2 bash tests/review_eco2/run.sh; \
		$(gate) review_eco1 bash tests/review_eco1/run.sh; \
		$(gate) flow_latency bash tests/flow_latency/run.sh; \
		$(gate) discard_exact env RTL_DIR=build/eco3/rtl PLATFORM_DIR=$(PLATFORM_DIR) bash tests/bench/run.sh discard_exact; \
	} & { \
		$(gate) review_eco3 bash tests/review_eco3/run.sh; \
		$(gate) fifo bash tests/fifo/run.sh; \
		$(gate) front env DEPTHS="4 5 6" bash tests/front/run.sh; \
		$(gate) front_depth3 env DEPTHS=3 bash tests/front/run.sh; \
		$(gate) model bash tests/model/run.sh; \
		$(gate) lane bash tests/lane/run.sh; \
		$(gate) lane_early_cut bash tests/lane/run.sh +early_cut; \
		$(gate) walker bash tests/walker/run.sh; \
		$(gate) export bash tests/export/run.sh; \
		$(gate) flow_table make -C tests/flow_table; \
		$(gate) count_reset env RTL_DIR=build/eco1/rtl bash tests/lane/run.sh count; \
		$(gate) count_reset_core env RTL_DIR=build/eco1/rtl bash tests/lane/run.sh count +test=core_reset_alone; \
		$(gate) count_reset_1v0 env RTL_DIR=rtl bash tests/lane/run.sh count; \
		$(gate) traffic_resets env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh traffic +test=traffic_resets; \
		$(gate) traffic_clock_stops env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh traffic +test=clock_stops; \
		$(gate) traffic_count_wrap env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh traffic +test=count_wrap; \
		$(gate) traffic_runt_after_config env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh traffic +test=traffic_resets +runt_after_config; \
		$(gate) stale_type env RTL_DIR=build/eco3/rtl bash tests/lane/run.sh stale; \
		$(gate) stale_type_1v2 env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh stale; \
		$(gate) traffic_short_packets env RTL_DIR=build/eco3/rtl bash tests/lane/run.sh traffic +test=short_packets; \
		$(gate) count_restart env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh restart; \
		$(gate) count_restart_1v1 env RTL_DIR=build/eco1/rtl bash tests/lane/run.sh restart; \
	} & \
	wait
	@sh scripts/ci_summary.sh $(unit_logs) $(unit_gates)

# Two chains of sign-off runs side by side: the top's run, the longest, on five cores and the ECO partitions
# after it, the partition's run on two and the ECO tops after it on four, since the unit gates have ended by then.
signoff_ci_logs = build/ci/signoff-ci
signoff_ci_levels = cap_lane dojran_cap cap_lane_eco1 dojran_cap_eco1 cap_lane_eco2 dojran_cap_eco2 cap_lane_eco3 dojran_cap_eco3
function_checks = lock,design,bench,coverage,mutants
bench_checks = lock,design,bench
signoff_ci = $(SIGNOFF) run signoff/$(1).toml --only $(2) --out build/signoff-ci/$(1) -j $(3) > $(signoff_ci_logs)/$(1).log 2>&1; \
	echo $$? > $(signoff_ci_logs)/$(1).status

signoff-ci: $(ci_rtl)
	rm -rf $(signoff_ci_logs)
	mkdir -p $(signoff_ci_logs)
	@{ \
		$(call signoff_ci,dojran_cap,$(function_checks),5); \
		$(call signoff_ci,cap_lane_eco1,$(bench_checks),5); \
		$(call signoff_ci,cap_lane_eco2,$(bench_checks),5); \
		$(call signoff_ci,cap_lane_eco3,$(bench_checks),5); \
	} & { \
		$(call signoff_ci,cap_lane,$(function_checks),2); \
		$(call signoff_ci,dojran_cap_eco1,$(bench_checks),4); \
		$(call signoff_ci,dojran_cap_eco2,$(bench_checks),4); \
		$(call signoff_ci,dojran_cap_eco3,$(bench_checks),4); \
	} & \
	wait
	@sh scripts/ci_summary.sh $(signoff_ci_logs) $(signoff_ci_levels)

flow-ci:
	bash scripts/ci_flow.sh

model:
	bash model/murphi/run.sh

# every level from its sources to GDS, then the sign-off command and the project's own checks
# Each check runs even when one before it fails; the target fails if any did.
own_checks = check-floorplan equiv-cap_lane scan-shift-cap_lane scan-shift-dojran_cap flat-timing abstract-timing insertion lane-windows slvt xcheck

# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
# Each top is signed off after its own partition, since a top's check of its levels reads the partition's
# finished report. At most two tops run at once: a top's sign-off holds up to 13 GB, and three of them beside
# the own checks ran out of the machine's 47 GB. The three changed partitions run one after another beside
# release 1.0's partition, so that the tops of releases 1.0 and 1.1 start together and those of releases 1.2
# and 1.3 follow them. The lines start a minute apart, so that no two write runs/signoff.csv at the same
# moment. The own checks run beside them.
SIGNOFF_FLAGS ?=
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(1) > build/signoff-logs/$(1).log 2>&1; \
	echo $$? > build/signoff-logs/$(1).status

signoff_wait = until [ -f build/signoff-logs/$(1).status ]; do sleep 30; done
signoff_levels = cap_lane dojran_cap cap_lane_eco1 dojran_cap_eco1 cap_lane_eco2 dojran_cap_eco2 cap_lane_eco3 dojran_cap_eco3

signoff:
	$(MAKE) gds-cap_lane picture-cap_lane views-final-cap_lane
	$(MAKE) eco-rtl synth-cap_lane_eco1 eco-cap_lane gds-cap_lane_eco1 picture-cap_lane_eco1 views-final-cap_lane_eco1
	$(MAKE) gds-dojran_cap picture-dojran_cap views-final-dojran_cap
	$(MAKE) eco2-rtl synth-cap_lane_eco2 eco2-cap_lane gds-cap_lane_eco2 picture-cap_lane_eco2 views-final-cap_lane_eco2
	$(MAKE) eco3-rtl synth-cap_lane_eco3 eco3-cap_lane gds-cap_lane_eco3 picture-cap_lane_eco3 views-final-cap_lane_eco3
	$(MAKE) dojran_cap_eco1
	$(MAKE) dojran_cap_eco2
	$(MAKE) dojran_cap_eco3
	rm -rf build/signoff-logs
	mkdir -p build/signoff-logs
	{ $(call signoff_level,cap_lane); $(call signoff_level,dojran_cap); \
		$(call signoff_wait,cap_lane_eco2); $(call signoff_level,dojran_cap_eco2); } & \
	{ sleep 60; $(call signoff_level,cap_lane_eco1); $(call signoff_level,cap_lane_eco2); $(call signoff_level,cap_lane_eco3); } & \
	{ sleep 120; $(call signoff_wait,cap_lane_eco1); $(call signoff_level,dojran_cap_eco1); \
		$(call signoff_wait,cap_lane_eco3); $(call signoff_level,dojran_cap_eco3); } & \
	{ for check in $(own_checks) $(eco_own_checks) $(eco2_own_checks) $(eco3_own_checks); do $(gate) $$check $(MAKE) $$check || echo $$check >> build/signoff-logs/own.failed; done \
		> build/signoff-logs/own.log 2>&1; } & \
	wait
	status=0; \
	for level in $(signoff_levels); do \
		tail -1 build/signoff-logs/$$level.log; \
		[ "$$(cat build/signoff-logs/$$level.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	grep "^gate " build/signoff-logs/own.log; \
	[ ! -s build/signoff-logs/own.failed ] || status=1; \
	exit $$status

# hand-off views of both levels
handoff_files_cap_lane = build/cap_lane/final.odb build/cap_lane/final.def build/cap_lane/final.gds build/cap_lane/final.v build/cap_lane/final.spef build/cap_lane/views/cap_lane.lef \
	$(foreach corner,SS TT FF,build/cap_lane/views/cap_lane_$(corner).lib build/cap_lane/views/cap_lane_$(corner).spef build/cap_lane/views/cap_lane_$(corner).resolved.sdc) \
	constraints/cap_lane_func.sdc constraints/cap_lane_shift.sdc
handoff_files_dojran_cap = build/dojran_cap/final.odb build/dojran_cap/final.def build/dojran_cap/final.gds build/dojran_cap/final.v build/dojran_cap/final.spef build/dojran_cap/views/dojran_cap.lef \
	$(foreach corner,SS TT FF,build/dojran_cap/views/dojran_cap_$(corner).lib build/dojran_cap/views/dojran_cap_$(corner).spef build/dojran_cap/views/dojran_cap_$(corner).resolved.sdc) \
	constraints/dojran_cap_func.sdc constraints/dojran_cap_shift.sdc

handoff: gds-cap_lane views-final-cap_lane gds-dojran_cap views-final-dojran_cap
	rm -rf build/handoff
	for level in cap_lane dojran_cap; do \
		mkdir -p build/handoff/$$level; \
		for file in $(handoff_files_cap_lane) $(handoff_files_dojran_cap); do \
			case $$file in */$$level/*|*/$${level}_*) cp $$file build/handoff/$$level/ ;; esac; \
		done; \
	done
	cd build/handoff && sha256sum */* > SHA256SUMS && cat SHA256SUMS

xcheck:
	bash tools/xcheck.sh

clean:
	rm -rf build/*
