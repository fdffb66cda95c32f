# DERIVATIVE FIGURES
# Cycles from the derivative's latency table. The bench patch holds them as well: after a change
# here, make l3-bench-patch rewrites it, and make l3-bench-diff fails until that is done.
# The sequencer's part ends at the fourth path beat, 22,735 + W with W the job's stall for the
# angle unit. The bench's table holds one end a unit, so it holds the latest, 22,735 + 144 (the
# stall limit, asserted in the top). The eigensolver keeps 22,735: its clock runs through a stall
# of one job only while the next job's rounds hold the angle unit, inside that job's own part.
# Specification, Clocking and reset (overlap note).
L3_JOB_INTERVAL   := 12400
L3_RESULT_LATENCY := 22900
L3_INTERVAL_LIMIT := 13000
L3_JOB_EDGES      := 8192,8256,11934,1759
L3_PART_START     := 0,0,8778,20976
L3_PART_END       := 8773,8952,22735,22879
L3_LANES          := 3
L3_TOP            ?= aoa_l3

# Release 1.4, for the comparison
L3_BASE_RESULT_LATENCY := 26600

# PATHS
L3_CASES   := $(L3_DIR)/cases
L3_VERIF   := $(L3_DIR)/verif
L3_DESIGN  := $(FLOW_ROOT)/l3/design.json
L3_CONFIG  := signoff/aoa_l3.toml
L3_SIM_THREADS     := 2
L3_SIGNOFF_CORES   := 2
L3_MACRO_MODELS    := $(sort $(wildcard $(FLOW_ROOT)/macros/*.v)) $(FLOW_ROOT)/tb/models/ICGx1_ASAP7_75t_L.v

# The RTL of each copy in the order of its design file
design_rtl = $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
L3_BENCH_RTL  = $(call design_rtl,$(L3_DESIGN))
L3_BASE_BENCH_RTL = $(call design_rtl,$(L3_BASE_DESIGN))

.PHONY: l3-bench-patch l3-cases l3-cases-fails l3-bench-diff l3-bench-diff-fails l3-function l3-gate-bench \
        l3-gate-bench-fails l3-compare l3-compare-fails

# BENCH PATCH
L3_BENCH_SETTINGS = --set RESULT_LATENCY=$(L3_RESULT_LATENCY) --set JOB_INTERVAL=$(L3_JOB_INTERVAL) \
                    --set INTERVAL_LIMIT=$(L3_INTERVAL_LIMIT) --set CASES=$(L3_CASES:$(FLOW_ROOT)/%=%)/ \
                    --set TOP=$(L3_TOP) --set JOB_EDGES=$(L3_JOB_EDGES) --set PART_START=$(L3_PART_START) \
                    --set PART_END=$(L3_PART_END)

l3-bench-patch: $(L3_BASE_SRC)/applied
	$(PYTHON) l3/bench_diff.py write --sr3 $(L3_BASE_SRC) --patch l3/patches/bench.patch $(L3_BENCH_SETTINGS)

# The benches of the copy may differ from those of release 1.4 in the allowed lines alone. Each case
# changes one more line of a copy of the derivative's benches, or gives an allowed line a value
# other than make's, and must fail the check.
L3_BENCH_CASES := $(basename $(notdir $(wildcard $(FLOW_ROOT)/l3/cases/bench_*.sed)))

l3-bench-diff: $(L3_SRC)/applied
	$(PYTHON) l3/bench_diff.py check --sr3 $(L3_BASE_SRC) --l3 $(L3_SRC) $(L3_BENCH_SETTINGS)

l3-bench-diff-fails: l3-bench-diff
	@test -n "$(L3_BENCH_CASES)" || { echo "l3-bench-diff-fails: no case in l3/cases"; exit 1; }
	@status=0; for name in $(L3_BENCH_CASES); do \
	  out=$(L3_VERIF)/bench_diff/$$name; case=l3/cases/$$name.sed; \
	  target=$$(head -n 1 $$case | sed 's/^# *//'); \
	  rm -rf $$out && mkdir -p $$out/tb && cp $(L3_SRC)/tb/aoa_tb.sv $(L3_SRC)/tb/aoa_gate_tb.sv $$out/tb/; \
	  sed -f $$case $(L3_SRC)/$$target > $$out/$$target; \
	  if cmp -s $(L3_SRC)/$$target $$out/$$target; then \
	    echo "l3-bench-diff-fails: $$name leaves $$target unchanged"; status=1; continue; \
	  fi; \
	  $(PYTHON) l3/bench_diff.py check --sr3 $(L3_BASE_SRC) --l3 $$out $(L3_BENCH_SETTINGS) > $$out/check.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "^bench_diff: FAIL" $$out/check.log; then \
	    echo "l3-bench-diff-fails: $$name fails as it must, $$(grep -v 'FAIL' $$out/check.log | grep -m 1 '^bench_diff: .*:')"; \
	  else \
	    cat $$out/check.log; echo "l3-bench-diff-fails: $$name is NOT caught (exit status $$code)"; status=1; \
	  fi; \
	done; exit $$status

# CASES
# The generator of release 1.4 in the derivative's copy, with its lanes and timing. The cases may
# differ from those of 1.4 only in ID reads and in the wait steps that the latency moves.
design_runs = $(shell grep -o '+test=[A-Za-z0-9_]*' $(1) | cut -d= -f2 | LC_ALL=C sort -u)
L3_RUNS := $(call design_runs,$(L3_DESIGN))

# Runs of the derivative alone have no counterpart in 1.4. The generator writes them by name after
# the comparison, which needs the same runs on both sides.
L3_BASE_RUNS   := $(call design_runs,$(L3_BASE_DESIGN))
L3_EXTRA_RUNS := $(filter-out $(L3_BASE_RUNS),$(L3_RUNS))
L3_CASES_SETTINGS = --lanes $(L3_LANES) --interval $(L3_JOB_INTERVAL) --latency $(L3_RESULT_LATENCY)
L3_CASES_CHECK    = $(PYTHON) l3/tb/cases_diff.py --sr3 $(L3_BASE_CASES) --lanes $(L3_LANES) \
                      --sr3-latency $(L3_BASE_RESULT_LATENCY) --latency $(L3_RESULT_LATENCY)

$(L3_VERIF)/cases.sha256: $(L3_SRC)/applied FORCE
	$(call stamp,$(L3_DIR)/src.sha256,$(L3_CASES_SETTINGS) $(L3_EXTRA_RUNS))

$(L3_CASES)/cases.done: $(L3_VERIF)/cases.sha256 $(L3_BASE_CASES)/cases.done
	rm -rf $(L3_CASES) && mkdir -p $(L3_CASES)
	cd $(L3_SRC) && $(PYTHON) tests/gen_cases.py --out $(L3_CASES) $(L3_CASES_SETTINGS)
	$(L3_CASES_CHECK) --l3 $(L3_CASES)
	$(if $(L3_EXTRA_RUNS),cd $(L3_SRC) && $(PYTHON) tests/gen_cases.py --out $(L3_CASES) $(L3_CASES_SETTINGS) $(L3_EXTRA_RUNS))
	@for run in $(L3_RUNS); do for name in program results responses; do \
	  test -s $(L3_CASES)/$$run/$$name.hex || { echo "l3-cases: no $$run/$$name.hex"; exit 1; }; \
	done; done
	@touch $@
	@echo "l3-cases: $(words $(L3_RUNS)) runs in $(L3_CASES)"

l3-cases: $(L3_CASES)/cases.done

L3_CASES_CASES := $(basename $(notdir $(wildcard $(FLOW_ROOT)/l3/cases/cases_*.sed)))

l3-cases-fails: $(L3_CASES)/cases.done
	@test -n "$(L3_CASES_CASES)" || { echo "l3-cases-fails: no case in l3/cases"; exit 1; }
	@status=0; for name in $(L3_CASES_CASES); do \
	  out=$(L3_VERIF)/cases_diff/$$name; case=l3/cases/$$name.sed; \
	  target=$$(head -n 1 $$case | sed 's/^# *//'); \
	  rm -rf $$out && mkdir -p $$out && cp -r $(L3_CASES)/. $$out/ && rm -rf $$out/cases.done $(addprefix $$out/,$(L3_EXTRA_RUNS)); \
	  sed -f $$case $(L3_CASES)/$$target > $$out/$$target; \
	  if cmp -s $(L3_CASES)/$$target $$out/$$target; then \
	    echo "l3-cases-fails: $$name leaves $$target unchanged"; status=1; continue; \
	  fi; \
	  $(L3_CASES_CHECK) --l3 $$out > $(L3_VERIF)/cases_diff/$$name.log 2>&1; code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "^cases_diff: FAIL" $(L3_VERIF)/cases_diff/$$name.log; then \
	    echo "l3-cases-fails: $$name fails as it must, $$(grep -m 1 '^cases_diff: [a-z_]*: ' $(L3_VERIF)/cases_diff/$$name.log)"; \
	  else \
	    cat $(L3_VERIF)/cases_diff/$$name.log; echo "l3-cases-fails: $$name is NOT caught (exit status $$code)"; status=1; \
	  fi; \
	done; exit $$status

# FUNCTION
l3-function: $(L3_CASES)/cases.done
	$(SIGNOFF) run $(L3_CONFIG) -j $(L3_SIGNOFF_CORES) --only lock,design,bench --out build/signoff/l3_function

# GATED CLOCKS IN IDLE
# The gate bench of tests/gate.mk on the derivative's copy, with its runs, mutant cases and
# verdicts. Its macro takes the RTL and benches from these private settings.
L3_GATE_DIR     := $(L3_VERIF)/gate
L3_GATE_MUTANTS ?= $(GATE_MUTANTS)
L3_GATE_TARGETS := l3-gate-bench $(addprefix l3-,$(L3_GATE_MUTANTS))

$(L3_GATE_TARGETS): private AOA_RTL = $(L3_BENCH_RTL)
$(L3_GATE_TARGETS): private GATE_BENCH := $(L3_MACRO_MODELS) $(L3_SRC)/tb/aoa_tb.sv $(L3_SRC)/tb/aoa_gate_tb.sv
$(L3_GATE_TARGETS): private SIM_THREADS := $(L3_SIM_THREADS)

l3-gate-bench: $(L3_CASES)/cases.done
	rm -rf $(L3_GATE_DIR)/rtl
	$(call gate_runs,$(L3_SRC)/rtl,$(L3_GATE_DIR)/rtl,aoa_gate_tb)
	@status=0; for run in $(GATE_RUNS); do \
	  log=$(L3_GATE_DIR)/rtl/$$run.aoa_gate_tb.log; \
	  if grep -q "BENCH FAIL" $$log || ! grep -q "^exit status 0$$" $$log \
	     || [ "$$(grep -v '^exit status' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "l3-gate-bench: $$run FAILS, see $$log"; status=1; \
	  else \
	    echo "l3-gate-bench: $$run passes, $$(grep '^gated clocks idle' $$log)"; \
	    echo "l3-gate-bench: $$run $$(grep '^gated clocks stop' $$log)"; \
	  fi; \
	done; exit $$status

l3-gate-bench-fails: l3-gate-bench $(addprefix l3-,$(L3_GATE_MUTANTS))

$(addprefix l3-,$(L3_GATE_MUTANTS)): l3-gate-%: l3-gate-bench
	rm -rf $(L3_GATE_DIR)/$*
	mkdir -p $(L3_GATE_DIR)/$*/rtl
	cp $(L3_SRC)/rtl/*.sv $(L3_GATE_DIR)/$*/rtl/
	target=$$(head -n 1 $(FLOW_ROOT)/tests/cases/gate_$(subst -,_,$*).sed | sed 's/^# *//'); \
	  sed -f $(FLOW_ROOT)/tests/cases/gate_$(subst -,_,$*).sed $(L3_SRC)/rtl/$$target \
	    > $(L3_GATE_DIR)/$*/rtl/$$target; \
	  ! cmp -s $(L3_SRC)/rtl/$$target $(L3_GATE_DIR)/$*/rtl/$$target \
	  || (echo "l3-gate-bench-fails: $* leaves $$target unchanged"; exit 1)
	$(call gate_runs,$(L3_GATE_DIR)/$*/rtl,$(L3_GATE_DIR)/$*,aoa_tb)
	$(call gate_runs,$(L3_GATE_DIR)/$*/rtl,$(L3_GATE_DIR)/$*,aoa_gate_tb)
	@status=0; for run in $(GATE_RUNS); do \
	  main=$(L3_GATE_DIR)/$*/$$run.aoa_tb.log; \
	  log=$(L3_GATE_DIR)/$*/$$run.aoa_gate_tb.log; \
	  if [ "$$(grep -v '^exit status' $$main | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "l3-gate-bench-fails: $* $$run already fails the main bench, see $$main"; status=1; \
	  elif grep -q "clock pulsed" $$log && grep -q "BENCH FAIL" $$log && ! grep -q "BENCH PASS" $$log; then \
	    echo "l3-gate-bench-fails: $* $$run fails as it must, $$(grep -m 1 'clock pulsed' $$log)"; \
	  else \
	    echo "l3-gate-bench-fails: $* $$run is NOT caught by the gate check, see $$log"; status=1; \
	  fi; \
	done; exit $$status

# COMPARISON WITH RELEASE 1.4
# One seeded job set through aoa (release 1.4) and through the derivative, each in a simulation
# of its own because both hold modules of the same names. Every result beat must be equal in
# both and to the model, and each offset from admission must differ by the change of latency.
L3_COMPARE_DIR  := $(L3_VERIF)/compare
L3_COMPARE_SEED ?= 5
L3_COMPARE_JOBS ?= 12
L3_COMPARE_RUN   = $(PYTHON) l3/tb/compare_jobs.py compare --expected $(L3_COMPARE_DIR)/compare/results.hex \
                     --reference $(L3_COMPARE_DIR)/aoa.log --reference-latency $(L3_BASE_RESULT_LATENCY) \
                     --latency $(L3_RESULT_LATENCY)

l3-compare: private SIM_THREADS := $(L3_SIM_THREADS)
l3-compare: $(L3_SRC)/applied $(L3_BASE_SRC)/applied
	rm -rf $(L3_COMPARE_DIR) && mkdir -p $(L3_COMPARE_DIR)
	$(PYTHON) l3/tb/compare_jobs.py write --source $(L3_BASE_SRC) --seed $(L3_COMPARE_SEED) --jobs $(L3_COMPARE_JOBS) \
	  --out $(L3_COMPARE_DIR)
	@printf '%s\n' $(L3_BASE_BENCH_RTL) $(L3_MACRO_MODELS) $(FLOW_ROOT)/l3/tb/aoa_compare_tb.sv > $(L3_COMPARE_DIR)/aoa.f
	@printf '%s\n' $(L3_BENCH_RTL) $(L3_MACRO_MODELS) $(FLOW_ROOT)/l3/tb/aoa_compare_tb.sv > $(L3_COMPARE_DIR)/$(L3_TOP).f
	cd $(FLOW_ROOT) && for top in aoa $(L3_TOP); do \
	  $(call run_simulation,$(L3_COMPARE_DIR)/$$top.f,aoa_compare_tb,1) +define+AOA_TOP=$$top \
	    +program=$(L3_COMPARE_DIR)/compare/program.hex > $(L3_COMPARE_DIR)/$$top.log 2>&1; \
	  echo "exit status $$?" >> $(L3_COMPARE_DIR)/$$top.log; \
	done
	$(L3_COMPARE_RUN) --derivative $(L3_COMPARE_DIR)/$(L3_TOP).log

# Each case edits a copy of the derivative's log, and the comparison must fail on it after it
# has passed on the unchanged logs.
L3_COMPARE_CASES := $(basename $(notdir $(wildcard $(FLOW_ROOT)/l3/cases/compare_*.sed)))

l3-compare-fails:
	@test -s $(L3_COMPARE_DIR)/$(L3_TOP).log || { echo "l3-compare-fails: run make l3-compare first"; exit 1; }
	@test -n "$(L3_COMPARE_CASES)" || { echo "l3-compare-fails: no case in l3/cases"; exit 1; }
	@$(L3_COMPARE_RUN) --derivative $(L3_COMPARE_DIR)/$(L3_TOP).log > /dev/null \
	  || { echo "l3-compare-fails: the unchanged logs fail the comparison, see make l3-compare"; exit 1; }
	@status=0; for name in $(L3_COMPARE_CASES); do \
	  out=$(L3_VERIF)/compare_fails/$$name; mkdir -p $$out; \
	  sed -f l3/cases/$$name.sed $(L3_COMPARE_DIR)/$(L3_TOP).log > $$out/$(L3_TOP).log; \
	  if cmp -s $(L3_COMPARE_DIR)/$(L3_TOP).log $$out/$(L3_TOP).log; then \
	    echo "l3-compare-fails: $$name leaves the log unchanged"; status=1; continue; \
	  fi; \
	  $(L3_COMPARE_RUN) --derivative $$out/$(L3_TOP).log > $$out/compare.log 2>&1; code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "^compare_jobs: FAIL" $$out/compare.log; then \
	    echo "l3-compare-fails: $$name fails as it must, $$(grep -m 1 '^compare_jobs: job' $$out/compare.log)"; \
	  else \
	    cat $$out/compare.log; echo "l3-compare-fails: $$name is NOT caught (exit status $$code)"; status=1; \
	  fi; \
	done; exit $$status

# OVERLAP SWEEPS
# Late arrivals against the sequencer of the job before, at the derivative's own lanes: the
# phases run of the generator, one late arrival for every phase of a round, and one for every
# lateness up to L3_SWEEP_LATEST cycles. Each run has 13 late jobs. The main bench runs them with
# l3/tb/stall_jobs.sv bound in, which gives each sequencer program's stall cycles and held answers,
# and a run passes only with every line of its log read. Not part of CI (about two minutes).
L3_SWEEP_DIR     := $(L3_VERIF)/overlap_sweep
L3_SWEEP_ROOT    := $(L3_SWEEP_DIR)/root
L3_SWEEP_LATEST  ?= 1809
L3_SWEEP_CORES   ?= 4
L3_SWEEP_TIMEOUT ?= 300

.PHONY: l3-overlap-sweep

# One simulator thread a run, but its build runs beside it, so a run takes about two cores.
l3-overlap-sweep: private SIM_THREADS := 1
l3-overlap-sweep: $(L3_SRC)/applied
	rm -rf $(L3_SWEEP_DIR) && mkdir -p $(L3_SWEEP_ROOT)/build/l3/cases $(L3_SWEEP_DIR)/logs
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) l3/tb/sweep_run.py write --source $(L3_SRC) \
	  --out $(L3_SWEEP_ROOT)/build/l3/cases --plan $(L3_SWEEP_DIR)/plan.json $(L3_CASES_SETTINGS) \
	  --latest $(L3_SWEEP_LATEST) --processes $(L3_SWEEP_CORES) > $(L3_SWEEP_DIR)/write.log
	@printf '%s\n' $(L3_BENCH_RTL) $(L3_MACRO_MODELS) $(L3_SRC)/tb/aoa_tb.sv $(FLOW_ROOT)/l3/tb/stall_jobs.sv \
	  > $(L3_SWEEP_DIR)/main.f
	@began=$$(date +%s); runs=$$(( $(L3_SWEEP_CORES) / 2 )); \
	  cd $(L3_SWEEP_ROOT) && ls build/l3/cases | xargs -P $$(( runs > 0 ? runs : 1 )) -I {} sh -c \
	  'timeout $(L3_SWEEP_TIMEOUT) $(call run_simulation,$(L3_SWEEP_DIR)/main.f,aoa_tb,1) +test={} \
	     > $(L3_SWEEP_DIR)/logs/{}.log 2>&1; echo "exit status $$?" >> $(L3_SWEEP_DIR)/logs/{}.log'; \
	  echo "l3-overlap-sweep: $$(ls build/l3/cases | wc -l) runs simulated in $$(( $$(date +%s) - began )) s"
	@$(PYTHON) l3/tb/sweep_run.py report --plan $(L3_SWEEP_DIR)/plan.json --logs $(L3_SWEEP_DIR)/logs \
	  > $(L3_SWEEP_DIR)/report.txt; status=$$?; cat $(L3_SWEEP_DIR)/report.txt; exit $$status

# RESET INSIDE A ROUND
# The design file holds the twelve runs that the sign-off allows a bench, so the run reset_round
# of the main bench is run here: it must pass on the derivative's RTL, and stop on the
# eigensolver's assertion once the reset mend of release 1.4 is taken out again.
L3_UNMENDED := $(L3_VERIF)/unmended
L3_MENDED   := $(L3_VERIF)/reset_round

.PHONY: l3-reset-round l3-reset-round-fails
l3-reset-round: $(L3_CASES)/cases.done
	@rm -rf $(L3_MENDED) && mkdir -p $(L3_MENDED)
	@printf '%s\n' $(L3_BENCH_RTL) $(L3_MACRO_MODELS) $(L3_SRC)/tb/aoa_tb.sv > $(L3_MENDED)/files.f
	@$(call run_reset_round,$(L3_MENDED))
	@if grep -q '^exit status 0$$' $(L3_MENDED)/reset_round.log && grep -q '^BENCH PASS$$' $(L3_MENDED)/reset_round.log \
	    && ! grep -q 'BENCH FAIL\|^ERROR' $(L3_MENDED)/reset_round.log; then \
	  echo "l3-reset-round: the derivative passes reset_round"; \
	else \
	  tail -5 $(L3_MENDED)/reset_round.log; echo "l3-reset-round: the derivative FAILS reset_round"; exit 1; \
	fi

l3-reset-round-fails: $(L3_CASES)/cases.done
	@rm -rf $(L3_UNMENDED) && mkdir -p $(L3_UNMENDED)/rtl
	@cp $(L3_BENCH_RTL) $(L3_UNMENDED)/rtl/
	@cd $(L3_UNMENDED) && patch -R -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(FLOW_ROOT)/eco/rs/patches/rtl.patch > patch.log 2>&1 \
	  || { cat patch.log; echo "l3-reset-round-fails: the mend does not come out of the derivative's RTL"; exit 1; }
	@printf '%s\n' $(patsubst $(L3_SRC)/rtl/%,$(L3_UNMENDED)/rtl/%,$(L3_BENCH_RTL)) $(L3_MACRO_MODELS) \
	  $(L3_SRC)/tb/aoa_tb.sv > $(L3_UNMENDED)/files.f
	@$(call reset_round_fails,l3-reset-round-fails,$(L3_UNMENDED),the unmended RTL)
