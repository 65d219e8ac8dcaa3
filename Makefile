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

gate = sh scripts/gate.sh

.PHONY: test unit signoff-ci flow-ci model clean signoff handoff

test: unit signoff-ci flow-ci

unit:
	$(gate) fifo bash tests/fifo/run.sh
	$(gate) front env DEPTHS="4 5 6" bash tests/front/run.sh
	$(gate) front_depth3 env DEPTHS=3 bash tests/front/run.sh
	$(gate) model bash tests/model/run.sh
	$(gate) lane bash tests/lane/run.sh
	$(gate) lane_early_cut bash tests/lane/run.sh +early_cut
	$(gate) walker bash tests/walker/run.sh
	$(gate) export bash tests/export/run.sh
	$(gate) flow_table make -C tests/flow_table
	$(MAKE) eco-rtl
	$(gate) count_reset env RTL_DIR=build/eco1/rtl bash tests/lane/run.sh count
	$(gate) count_reset_core env RTL_DIR=build/eco1/rtl bash tests/lane/run.sh count +test=core_reset_alone
	$(gate) count_reset_1v0 env RTL_DIR=rtl bash tests/lane/run.sh count
	$(gate) review_eco1 bash tests/review_eco1/run.sh
	$(MAKE) eco2-rtl
	$(gate) count_restart env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh restart
	$(gate) count_restart_1v1 env RTL_DIR=build/eco1/rtl bash tests/lane/run.sh restart
	$(gate) traffic_resets env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh traffic +test=traffic_resets
	$(gate) traffic_clock_stops env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh traffic +test=clock_stops
	$(gate) traffic_count_wrap env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh traffic +test=count_wrap
	$(gate) traffic_runt_after_config env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh traffic +test=traffic_resets +runt_after_config
	$(gate) stale_type env RTL_DIR=build/eco2/rtl bash tests/lane/run.sh stale
	$(gate) review_eco2 bash tests/review_eco2/run.sh

signoff-ci:
	signoff run signoff/cap_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/cap_lane -j $(SIGNOFF_JOBS)
	signoff run signoff/dojran_cap.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/dojran_cap -j $(SIGNOFF_JOBS)
	$(MAKE) eco-rtl
	signoff run signoff/cap_lane_eco1.toml --only lock,design,bench --out build/signoff-ci/cap_lane_eco1 -j $(SIGNOFF_JOBS)
	signoff run signoff/dojran_cap_eco1.toml --only lock,design,bench --out build/signoff-ci/dojran_cap_eco1 -j $(SIGNOFF_JOBS)
	$(MAKE) eco2-rtl
	signoff run signoff/cap_lane_eco2.toml --only lock,design,bench --out build/signoff-ci/cap_lane_eco2 -j $(SIGNOFF_JOBS)
	signoff run signoff/dojran_cap_eco2.toml --only lock,design,bench --out build/signoff-ci/dojran_cap_eco2 -j $(SIGNOFF_JOBS)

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
# the own checks ran out of the machine's 47 GB. The lines start two minutes apart, so that no two write
# runs/signoff.csv at the same moment. The own checks run beside them.
SIGNOFF_FLAGS ?=
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(1) > build/signoff-logs/$(1).log 2>&1; \
	echo $$? > build/signoff-logs/$(1).status

signoff:
	$(MAKE) gds-cap_lane picture-cap_lane views-final-cap_lane
	$(MAKE) eco-rtl synth-cap_lane_eco1 eco-cap_lane gds-cap_lane_eco1 picture-cap_lane_eco1 views-final-cap_lane_eco1
	$(MAKE) gds-dojran_cap picture-dojran_cap views-final-dojran_cap
	$(MAKE) eco2-rtl synth-cap_lane_eco2 eco2-cap_lane gds-cap_lane_eco2 picture-cap_lane_eco2 views-final-cap_lane_eco2
	$(MAKE) dojran_cap_eco1
	$(MAKE) dojran_cap_eco2
	rm -rf build/signoff-logs
	mkdir -p build/signoff-logs
	{ $(call signoff_level,cap_lane); $(call signoff_level,dojran_cap); $(call signoff_level,dojran_cap_eco1); } & \
	{ sleep 120; $(call signoff_level,cap_lane_eco1); $(call signoff_level,cap_lane_eco2); $(call signoff_level,dojran_cap_eco2); } & \
	{ for check in $(own_checks) $(eco_own_checks) $(eco2_own_checks); do $(gate) $$check $(MAKE) $$check || echo $$check >> build/signoff-logs/own.failed; done \
		> build/signoff-logs/own.log 2>&1; } & \
	wait
	status=0; \
	for level in cap_lane dojran_cap cap_lane_eco1 dojran_cap_eco1 cap_lane_eco2 dojran_cap_eco2; do \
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
