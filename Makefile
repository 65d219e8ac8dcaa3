THREADS ?= 4
SIGNOFF_JOBS ?= 4
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/backend_top.mk

gate = sh scripts/gate.sh

.PHONY: test unit signoff-ci flow-ci model clean

test: unit signoff-ci flow-ci

unit:
	$(gate) fifo bash tests/fifo/run.sh
	$(gate) front env DEPTHS="4 6" bash tests/front/run.sh
	$(gate) front_depth3 env DEPTHS=3 bash tests/front/run.sh
	$(gate) model bash tests/model/run.sh
	$(gate) lane bash tests/lane/run.sh
	$(gate) walker bash tests/walker/run.sh
	$(gate) export bash tests/export/run.sh
	$(gate) flow_table make -C tests/flow_table

signoff-ci:
	signoff run signoff/cap_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/cap_lane -j $(SIGNOFF_JOBS)
	signoff run signoff/dojran_cap.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/dojran_cap -j $(SIGNOFF_JOBS)

flow-ci:
	bash scripts/ci_flow.sh

model:
	bash model/murphi/run.sh

clean:
	rm -rf build/*
