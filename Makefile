# Rainfall-AOA block makefile. Every stage writes under build/, which is a link to a cache
# folder on a working machine and a plain folder in a clean checkout.

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include flow/handoff.mk
include flow/analysis.mk
include tests/checks.mk
include tests/scan.mk
include tests/gate.mk
include eco/eco.mk
include grid/grid.mk
include eco/rs/rs.mk
include l3/l3.mk
include flow/grid_pictures.mk

SIGNOFF        ?= signoff
SIGNOFF_CORES  ?= 8
CONFIG         := signoff/aoa.toml

.PHONY: all ci model-test cases check-lock function early-check signoff sr3-signoff grid-signoff own-checks final-floorplan-check clean

all: place

# CHECKS RUN ON EVERY LANDING
ci: check-lock model-test ci-flow l3-ci-flow function early-check l3-early equivalence l3-equivalence \
    flow-checks l3-flow-checks check-floorplan-cases l3-check-floorplan-cases check-pin-cases \
    reset-x-check gate-bench-fails \
    index-checks-fail \
    sr3-src sr3-cases sr3-rom-check sr3-seq-bench sr3-model-test sr3-model-test-fails assign-bench assign-bench-fails sr3-function \
    grid-function \
    rs-src rs-cases rs-function rs-reset-round-fails view-arcs view-arcs-fails \
    sr3-seq-zero-keys sr3-seq-zero-keys-mutants \
    l3-src l3-jacobi-table-check l3-jacobi-table-check-fails l3-bench-diff l3-bench-diff-fails l3-cases l3-cases-fails l3-function \
    l3-reset-round l3-reset-round-fails \
    l3-mutants

check-lock:
	$(SIGNOFF) lock

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

early-check: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/placed_gp.def --out build/signoff/early

# FULL SIGN-OFF
# The current releases are judged: 1.4 (the reset ECO on the 1.3 layout) and the derivative
# aoa_l3 2.1, one run at a time, each followed by its own checks and the worst slack from
# scan_en on that run's parasitics. Each layout is rebuilt first, from release 1.1 through the
# SR-3 and grid ECOs, and its hand-off views are written from it, so that the committed views
# can be held to them. The older releases are signed off at their own commits (README.rst). The
# command runs with four cores, since it needs about 9 GB a core at this size.
SIGNOFF_FULL_CORES ?= 4
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv (never in CI).
SIGNOFF_ARGS ?=
OWN_CHECKS := final reset-x-check scan-shift pin-match compare-views final-floorplan-check

# The scan chains are flushed through the final routed netlist.
own-checks: SCAN_NETLIST = $(FINAL_RESULTS)/6_final.v

signoff: rs-cases rs-synth rs-handoff rs-frozen-except-check l3-final l3-cases l3-handoff
	$(SIGNOFF) run $(RS_CONFIG) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_ARGS) --out build/signoff/aoa_rs; \
	  status=$$?; $(MAKE) --no-print-directory rs-own-checks || status=1; \
	  $(MAKE) --no-print-directory rs-scan-en-slack || status=1; \
	  $(SIGNOFF) run $(L3_CONFIG) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_ARGS) --out build/signoff/aoa_l3 || status=1; \
	  $(MAKE) --no-print-directory l3-own-checks || status=1; \
	  $(MAKE) --no-print-directory l3-scan-en-slack || status=1; exit $$status

# One older configuration alone, at the commit of its release, with its own checks.
sr3-signoff: final sr3-cases sr3-synth sr3-handoff sr3-frozen-except-check
	$(SIGNOFF) run $(SR3_CONFIG) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_ARGS) --out build/signoff/aoa_sr3; \
	  status=$$?; $(MAKE) --no-print-directory sr3-own-checks || status=1; exit $$status

grid-signoff: final sr3-cases sr3-synth grid-handoff
	$(SIGNOFF) run $(GRID_CONFIG) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_ARGS) --out build/signoff/aoa_grid; \
	  status=$$?; $(MAKE) --no-print-directory grid-own-checks || status=1; exit $$status

own-checks: $(OWN_CHECKS)

# Utilization, outline, keep-outs, pin sides, macro orientation, chains and layers of the final layout.
final-floorplan-check: final
	$(call floorplan_check,$(FINAL_RESULTS)/6_final.def)

clean:
	rm -rf build/*
