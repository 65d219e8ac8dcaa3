THREADS ?= 4
SIGNOFF_JOBS ?= 4
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk

.PHONY: test unit bench-ci signoff-ci model lint signoff handoff clean

test: unit signoff-ci flow-ci

unit:
	bash tests/fifo/run.sh
	bash tests/model/run.sh
	bash tests/lane/run.sh
	bash tests/walker/run.sh
	bash tests/export/run.sh
	make -C tests/flow_table

signoff-ci:
	signoff run signoff/cap_lane.toml --only lock,design,bench --out build/signoff-ci/cap_lane -j $(SIGNOFF_JOBS)
	signoff run signoff/dojran_cap.toml --only lock,design,bench --out build/signoff-ci/dojran_cap -j $(SIGNOFF_JOBS)

flow-ci:
	bash scripts/ci_flow.sh

model:
	bash model/murphi/run.sh

clean:
	rm -rf build/*
