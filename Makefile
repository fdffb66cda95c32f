# Rainfall-AOA block makefile. Every stage writes under build/, which is a link to a cache
# folder on a working machine and a plain folder in a clean checkout.

include flow/flow.mk
include flow/views.mk
include tests/checks.mk

SIGNOFF        ?= signoff
SIGNOFF_CORES  ?= 8
CONFIG         := signoff/aoa.toml

.PHONY: all ci model-test cases check-lock function early-check signoff clean

all: place

# CHECKS RUN ON EVERY LANDING
ci: check-lock model-test function ci-flow early-check eqcheck flow-checks reset-x-check

check-lock:
	$(SIGNOFF) lock

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function

early-check: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/placed_gp.def --out build/signoff/early

# FULL SIGN-OFF
signoff:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*
