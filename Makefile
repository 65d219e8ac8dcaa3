THREADS ?= 4
# the top's layout stages run on eight threads, the partition's on four
TOP_THREADS ?= 8
SIGNOFF_JOBS ?= 4
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/backend_top.mk

gate = sh scripts/gate.sh

.PHONY: test unit signoff-ci flow-ci model clean signoff handoff

# make test runs the unit gates and then the layout gates on eight threads, beside the sign-off runs on
# eight. Each part writes build/ci/PART.log, and the logs are printed in a fixed order once all have ended.
ci_part = start=$$(date +%s); $(MAKE) --no-print-directory $(1) > build/ci/$(1).log 2>&1; \
	echo $$? > build/ci/$(1).status; echo $$(( $$(date +%s) - start )) > build/ci/$(1).seconds

test:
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
	count_reset count_reset_core review_eco1 \
	count_restart traffic_resets traffic_clock_stops traffic_count_wrap traffic_runt_after_config review_eco2 \
	stale_type traffic_short_packets review_eco3 flow_latency discard_exact spacing top_rev2 reset_order

unit:
	rm -rf $(unit_logs)
	mkdir -p $(unit_logs)
	@export GATE_LOGS=$(unit_logs); \
	{ \
		$(gate) review_eco2 bash tests/review_eco2/run.sh; \
		$(gate) review_eco1 bash tests/review_eco1/run.sh; \
		$(gate) flow_latency bash tests/flow_latency/run.sh; \
		$(gate) discard_exact env PLATFORM_DIR=$(PLATFORM_DIR) bash tests/bench/run.sh discard_exact; \
		$(gate) reset_order bash tests/lane/run.sh order; \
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
		$(gate) count_reset bash tests/lane/run.sh count; \
		$(gate) count_reset_core bash tests/lane/run.sh count +test=core_reset_alone; \
		$(gate) traffic_resets bash tests/lane/run.sh traffic +test=traffic_resets; \
		$(gate) traffic_clock_stops bash tests/lane/run.sh traffic +test=clock_stops; \
		$(gate) traffic_count_wrap bash tests/lane/run.sh traffic +test=count_wrap; \
		$(gate) traffic_runt_after_config bash tests/lane/run.sh traffic +test=traffic_resets +runt_after_config; \
		$(gate) stale_type bash tests/lane/run.sh stale; \
		$(gate) traffic_short_packets bash tests/lane/run.sh traffic +test=short_packets; \
		$(gate) count_restart bash tests/lane/run.sh restart; \
		$(gate) top_rev2 env PLATFORM_DIR=$(PLATFORM_DIR) bash tests/top_rev2/run.sh build/top_rev2; \
		$(gate) spacing bash tests/lane/run.sh spacing +worst_response=26; \
	} & \
	wait
	@sh scripts/ci_summary.sh $(unit_logs) $(unit_gates)

# The two sign-off runs go side by side, the top's on six cores and the partition's, the shorter, on two,
# so that with the unit and layout gates' eight they take about the machine's fifteen.
signoff_ci_logs = build/ci/signoff-ci
signoff_ci_levels = cap_lane dojran_cap
function_checks = lock,design,bench,coverage,mutants
signoff_ci = $(SIGNOFF) run signoff/$(1).toml --only $(2) --out build/signoff-ci/$(1) -j $(3) > $(signoff_ci_logs)/$(1).log 2>&1; \
	echo $$? > $(signoff_ci_logs)/$(1).status

signoff-ci:
	rm -rf $(signoff_ci_logs)
	mkdir -p $(signoff_ci_logs)
	@{ $(call signoff_ci,dojran_cap,$(function_checks),6); } & \
	{ $(call signoff_ci,cap_lane,$(function_checks),2); } & \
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
# The top is signed off after the partition, since the top's check of its levels reads the partition's
# finished report. The own checks run beside them.
SIGNOFF_FLAGS ?=
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(1) > build/signoff-logs/$(1).log 2>&1; \
	echo $$? > build/signoff-logs/$(1).status

signoff_levels = cap_lane dojran_cap

# The own checks' make is named through this variable, because make -n runs any recipe line that names
# $(MAKE) itself, and would then start the sign-off runs on the same line.
own_check_runs = for check in $(own_checks); do $(gate) $$check $(MAKE) $$check || echo $$check >> build/signoff-logs/own.failed; done \
	> build/signoff-logs/own.log 2>&1

signoff:
	$(MAKE) gds-cap_lane picture-cap_lane views-final-cap_lane
	$(MAKE) gds-dojran_cap picture-dojran_cap views-final-dojran_cap
	rm -rf build/signoff-logs
	mkdir -p build/signoff-logs
	{ $(call signoff_level,cap_lane); $(call signoff_level,dojran_cap); } & \
	{ $(own_check_runs); } & \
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
