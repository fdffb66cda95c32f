# MUTANTS OF THE DERIVATIVE'S NEW LOGIC
# Each case breaks one rule of the three-lane table, the write-combining buffer and row registers,
# the direction pipelines, the overlap of the sequencer with the next job or the sharing of the
# angle unit, in a copy of the derivative's RTL. The runs are tried in turn, cheapest first, and the
# first that fails by its own check or by an assertion catches the case. A build that stops before
# the bench starts is no catch. A case whose third line starts with "equivalent:" can change no
# beat of any job, so it must survive every run, and a catch means that its reason is wrong.
# A case whose third line starts with "assertion:" is there to show that assertion firing. The
# first failure in the log of the run that catches it must be that message, from a run that ended
# with the simulator's failure status, so a catch by another check or a timed-out run fails it.
# Run it as make -j4 l3-mutants, one simulator thread a case.
L3_MUTANT_CASES   ?= $(FLOW_ROOT)/l3/mutants
L3_MUTANT_DIR     := $(L3_DIR)/mutants
L3_MUTANT_SOURCE  := $(L3_MUTANT_DIR)/source
L3_MUTANT_ROOT    := $(L3_MUTANT_DIR)/root
L3_MUTANT_VECTORS := $(L3_MUTANT_DIR)/vectors
L3_MUTANT_THREADS ?= 1
L3_MUTANT_TIMEOUT ?= 900
L3_MUTANTS        := $(subst _,-,$(patsubst %.sed,l3-mutant-%,$(notdir $(wildcard $(L3_MUTANT_CASES)/*.sed))))

# RUNS
# unit is the locked eigensolver bench at three lanes and share:CASE the sharing bench, both only
# for cases in their own RTL files. main:RUN is a run of the main bench (RUN-SEED for a seeded one)
# and gate:RUN one of the gated-clock bench. The main bench runs from a folder of links to the
# derivative's cases beside the stalls run of l3/tb/stall_run.py, which holds three answers in the
# answer queue and stalls longer in all than one job may. Workload catches most cases, phases and
# stalls the answer queue and the stall counters, so they go first.
L3_MUTANT_MAIN_FIRST := workload phases stalls
L3_MUTANT_DESIGN_RUNS = $(shell $(PYTHON) -c 'import json, re, sys; \
  print(" ".join(re.sub(r"^\+test=(\w+)( \+seed=(\d+))?$$", lambda m: m.group(1) + ("-" + m.group(3) if m.group(3) else ""), p) \
  .replace(" ", "_") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(L3_DESIGN))
# end:RUN is a main bench run with the check of l3/tb/seq_clock_end.sv bound in, which holds the
# sequencer's clock to each job's own part end. The gated-clock bench holds only the latest.
L3_MUTANT_END_RUNS ?= stalls phases workload
L3_MUTANT_RUNS ?= unit share:job4 share:special \
                  $(addprefix main:,$(L3_MUTANT_MAIN_FIRST) $(filter-out $(L3_MUTANT_MAIN_FIRST),$(L3_MUTANT_DESIGN_RUNS))) \
                  $(addprefix gate:,$(GATE_RUNS)) $(addprefix end:,$(L3_MUTANT_END_RUNS))

.PHONY: l3-mutants l3-mutant-baseline $(L3_MUTANTS)

$(L3_MUTANTS) $(L3_MUTANT_DIR)/baseline/passed: private SIM_THREADS := $(L3_MUTANT_THREADS)

# $(call l3_mutant_copy,FOLDER) copies the RTL to FOLDER/rtl and lists it with each bench.
define l3_mutant_copy
	rm -rf $(1) && mkdir -p $(1)/rtl && cp $(L3_MUTANT_SOURCE)/rtl/*.sv $(1)/rtl/ && \
	  printf '%s\n' $(patsubst $(L3_SRC)/rtl/%,$(1)/rtl/%,$(L3_BENCH_RTL)) $(L3_MACRO_MODELS) \
	    $(L3_MUTANT_SOURCE)/tb/aoa_tb.sv > $(1)/main.f && \
	  printf '%s\n' $(patsubst $(L3_SRC)/rtl/%,$(1)/rtl/%,$(L3_BENCH_RTL)) $(L3_MACRO_MODELS) \
	    $(L3_MUTANT_SOURCE)/tb/aoa_tb.sv $(L3_MUTANT_SOURCE)/tb/aoa_gate_tb.sv > $(1)/gate.f && \
	  printf '%s\n' $(patsubst $(L3_SRC)/rtl/%,$(1)/rtl/%,$(L3_BENCH_RTL)) $(L3_MACRO_MODELS) \
	    $(L3_MUTANT_SOURCE)/tb/aoa_tb.sv $(L3_MUTANT_SOURCE)/tb/seq_clock_end.sv > $(1)/end.f && \
	  printf '%s\n' $(call L3_JACOBI_RTL,$(1)) $(L3_MUTANT_SOURCE)/tb/unit/jacobi_tb.sv > $(1)/unit.f && \
	  printf '%s\n' $(call L3_JACOBI_RTL,$(1)) $(L3_MUTANT_SOURCE)/tb/unit/jacobi_share_tb.sv > $(1)/share.f
endef

# $(call l3_mutant_run,FOLDER) runs $run on the copy in FOLDER into $log, with the lines that
# show a start, a pass and a failure of its bench in $start, $pass and $fail.
define l3_mutant_run
	name=$${run#*:}; test=$${name%%-*}; log=$(1)/$$(echo $$run | tr : _).log; \
	case $$run in \
	  unit) files=$(1)/unit.f; top=jacobi_tb; args="+vectors=$(L3_MUTANT_VECTORS)"; \
	    start='^ERROR\|^jacobi_tb: '; pass='^jacobi_tb: [0-9]* passed, 0 failed$$'; fail='^jacobi_tb: [0-9]* errors$$';; \
	  share:*) files=$(1)/share.f; top=jacobi_share_tb; args="+vectors=$(L3_MUTANT_VECTORS) +case=$$name"; \
	    start='^ERROR\|^jacobi_share_tb: '; pass='^jacobi_share_tb: [0-9]* checks passed$$'; \
	    fail='^jacobi_share_tb: [0-9]* errors$$';; \
	  end:*) files=$(1)/end.f; top=aoa_tb; args="+test=$$test"; \
	    start="^run $$test seed"; pass='^seq clock end: PASS$$'; fail='^BENCH FAIL$$\|^seq clock end: FAIL$$';; \
	  main:*|gate:*) files=$(1)/$${run%%:*}.f; top=aoa_$${run%%:*}_tb; args="+test=$$test"; \
	    [ "$$name" = "$$test" ] || args="$$args +seed=$${name#*-}"; \
	    [ $$top = aoa_main_tb ] && top=aoa_tb || args="$$args +period_ns=$(GATE_PERIOD)"; \
	    start="^run $$test seed"; pass='^BENCH PASS$$'; fail='^BENCH FAIL$$';; \
	  *) files=/dev/null; top=none; args=""; start='^never$$'; pass=$$start; fail=$$start;; \
	esac; \
	timeout $(L3_MUTANT_TIMEOUT) $(call run_simulation,$$files,$$top,1) $$args > $$log 2>&1; \
	echo "exit status $$?" >> $$log
endef

# A run has a verdict only when its bench has started and either passed with exit status 0 and
# no error or failed by its own failure line or by an error of the simulator's checks.
define l3_mutant_verdict
	first=$$(grep -m 1 '^ERROR' $$log | sed 's/^ERROR: [^ ]*\/\([a-z0-9_]*\.sv:\)/\1/' | cut -c1-110); \
	if ! grep -q "$$start" $$log; then \
	  verdict="without a verdict, the bench did not start in $$run"; \
	elif grep -q "$$fail" $$log; then \
	  verdict="caught by $$run: $$first"; \
	elif ! grep -q '^exit status 0$$' $$log && grep -q '^ERROR: .*\.sv:[0-9]*: ' $$log; then \
	  verdict="caught by $$run: $$first"; \
	elif ! grep -q '^exit status 0$$' $$log || ! grep -q "$$pass" $$log || grep -q '^ERROR' $$log; then \
	  verdict="without a verdict, $$run ended without one"; \
	else \
	  verdict=passed; \
	fi
endef

# For an assertion case, the first line of the catching run's log, from the bench's start on, that
# reports an error or a failure must be that assertion's message with its file and line.
define l3_mutant_first_failure
	case "$$verdict" in \
	  caught*) \
	    line=$$(sed -n "/$$start/,\$$p" $$log | grep -m 1 -i -e error -e fail -e fatal); \
	    message=$$(printf '%s\n' "$$line" | sed -n 's/^ERROR: [^ ]*\.sv:[0-9]*: //p'); \
	    if ! grep -q '^exit status 1$$' $$log; then \
	      verdict="caught by $$run, which ended with $$(grep '^exit status' $$log || echo 'no exit status')"; \
	    elif [ "$$message" != "$$named" ]; then \
	      verdict="caught by $$run, whose first failure is $$(printf '%s\n' "$$line" | sed 's/^ERROR: [^ ]*\/\([a-z0-9_]*\.sv:\)/\1/' | cut -c1-110)"; \
	    else \
	      verdict="$$verdict, the named assertion first"; \
	    fi;; \
	  survived) verdict="not caught, it passes$$passed";; \
	esac
endef

# BASELINE
# A frozen copy of the RTL and benches, so that a new derivative copy cannot change a case's
# sources halfway. The unbroken RTL must pass every run first, or a catch would mean nothing. The
# stalls run must reach its corners on it, and the same check must fail on the phases run, which
# holds no more than two answers.
$(L3_MUTANT_DIR)/baseline/passed: $(L3_SRC)/applied $(L3_CASES)/cases.done $(FLOW_ROOT)/l3/tb/stall_run.py \
                                  $(FLOW_ROOT)/l3/tb/stall_cover.sv $(FLOW_ROOT)/l3/tb/seq_clock_end.sv
	rm -rf $(L3_MUTANT_SOURCE) $(L3_MUTANT_ROOT) $(L3_MUTANT_VECTORS) $(L3_MUTANT_DIR)/baseline
	mkdir -p $(L3_MUTANT_SOURCE)/tb/unit $(L3_MUTANT_ROOT)/build/l3/cases
	cp -r $(L3_SRC)/rtl $(L3_MUTANT_SOURCE)/
	cp $(L3_SRC)/tb/aoa_tb.sv $(L3_SRC)/tb/aoa_gate_tb.sv $(FLOW_ROOT)/l3/tb/seq_clock_end.sv $(L3_MUTANT_SOURCE)/tb/
	cp $(L3_SRC)/tb/unit/jacobi/jacobi_tb.sv $(L3_SRC)/tb/unit/jacobi/jacobi_share_tb.sv $(L3_MUTANT_SOURCE)/tb/unit/
	$(PYTHON) $(L3_SRC)/tb/unit/jacobi/gen_vectors.py $(L3_MUTANT_VECTORS) > $(L3_MUTANT_DIR)/vectors.log
	for run in $(L3_RUNS); do ln -s $(L3_CASES)/$$run $(L3_MUTANT_ROOT)/build/l3/cases/$$run; done
	$(PYTHON) $(FLOW_ROOT)/l3/tb/stall_run.py --source $(L3_SRC) --out $(L3_MUTANT_ROOT)/build/l3/cases \
	  $(L3_CASES_SETTINGS)
	@$(call l3_mutant_copy,$(L3_MUTANT_DIR)/baseline)
	@cd $(L3_MUTANT_ROOT) && for run in $(L3_MUTANT_RUNS); do \
	  $(call l3_mutant_run,$(L3_MUTANT_DIR)/baseline); \
	  $(call l3_mutant_verdict); \
	  if [ "$$verdict" = passed ]; then \
	    echo "l3-mutants: the unbroken RTL passes $$run"; \
	  else \
	    echo "l3-mutants: the unbroken RTL FAILS $$run ($$verdict), see $$log"; exit 1; \
	  fi; \
	done
	@cd $(L3_MUTANT_ROOT) && base=$(L3_MUTANT_DIR)/baseline && \
	  { cat $$base/main.f; echo $(FLOW_ROOT)/l3/tb/stall_cover.sv; } > $$base/cover.f && \
	  for test in stalls phases; do \
	    log=$$base/cover_$$test.log; \
	    $(call run_simulation,$$base/cover.f,aoa_tb,1) +test=$$test > $$log 2>&1; \
	    echo "exit status $$?" >> $$log; \
	    grep -q '^exit status 0$$' $$log && grep -q '^BENCH PASS$$' $$log \
	      || { echo "l3-mutants: the cover run of $$test fails, see $$log"; exit 1; }; \
	    echo "l3-mutants: $$test, $$(grep '^stall cover: [0-9]' $$log | sed 's/^stall cover: //')"; \
	  done; \
	  grep -q '^stall cover: reached$$' $$base/cover_stalls.log \
	    || { echo "l3-mutants: the stalls run does not reach its corners, see $$base/cover_stalls.log"; exit 1; }; \
	  grep -q '^stall cover: NOT reached$$' $$base/cover_phases.log \
	    || { echo "l3-mutants: the cover check passes the phases run, see $$base/cover_phases.log"; exit 1; }
	@touch $@

l3-mutant-baseline: $(L3_MUTANT_DIR)/baseline/passed

# CASES
$(L3_MUTANTS): l3-mutant-%: $(L3_MUTANT_DIR)/baseline/passed
	@$(call l3_mutant_copy,$(L3_MUTANT_DIR)/$*)
	@case=$(L3_MUTANT_CASES)/$(subst -,_,$*).sed; \
	  target=$$(sed -n '1s/^# *//p' $$case); \
	  test -f $(L3_MUTANT_SOURCE)/rtl/$$target || { echo "l3-mutants: $* names no RTL file ($$target)"; exit 1; }; \
	  sed -f $$case $(L3_MUTANT_SOURCE)/rtl/$$target > $(L3_MUTANT_DIR)/$*/rtl/$$target || exit 1; \
	  ! cmp -s $(L3_MUTANT_SOURCE)/rtl/$$target $(L3_MUTANT_DIR)/$*/rtl/$$target \
	  || { echo "l3-mutants: $* leaves $$target unchanged"; exit 1; }
	@cd $(L3_MUTANT_ROOT) && case=$(L3_MUTANT_CASES)/$(subst -,_,$*).sed; \
	  target=$$(sed -n '1s/^# *//p' $$case); \
	  broken=$$(sed -n '2s/^# *//p' $$case); \
	  began=$$(date +%s); verdict=survived; passed=""; \
	  for run in $(L3_MUTANT_RUNS); do \
	    case $$run in \
	      unit|share:*) grep -q "/rtl/$$target$$" $(L3_MUTANT_DIR)/$*/unit.f || continue;; \
	    esac; \
	    $(call l3_mutant_run,$(L3_MUTANT_DIR)/$*); \
	    $(call l3_mutant_verdict); \
	    [ "$$verdict" = passed ] || break; \
	    passed="$$passed $$run"; verdict=survived; \
	  done; \
	  seconds=$$(( $$(date +%s) - began )); \
	  named=$$(sed -n '3s/^# *assertion: *//p' $$case); \
	  if [ -n "$$named" ]; then \
	    $(call l3_mutant_first_failure); \
	  fi; \
	  echo "$*: $$verdict" > $(L3_MUTANT_DIR)/$*/verdict; \
	  if sed -n 3p $$case | grep -q '^# *equivalent:'; then \
	    case "$$verdict" in \
	      survived) echo "l3-mutants: $* ($$broken) is equivalent and passes every run, $$seconds s";; \
	      *) echo "l3-mutants: $* ($$broken) is listed as equivalent but is $$verdict"; exit 1;; \
	    esac; \
	  elif [ -n "$$named" ]; then \
	    case "$$verdict" in \
	      *"the named assertion first") echo "l3-mutants: $* ($$broken) is $$verdict, $$seconds s";; \
	      *) echo "l3-mutants: $* ($$broken) does NOT fire \"$$named\" first: $$verdict, see $(L3_MUTANT_DIR)/$*"; exit 1;; \
	    esac; \
	  else \
	    case "$$verdict" in \
	      caught*) echo "l3-mutants: $* ($$broken) is $$verdict, $$seconds s";; \
	      survived) echo "l3-mutants: $* ($$broken) is NOT caught, it passes$$passed"; exit 1;; \
	      *) echo "l3-mutants: $* ($$broken) is NOT caught, $$verdict, see $(L3_MUTANT_DIR)/$*"; exit 1;; \
	    esac; \
	  fi

# Every case runs even when one is missed, and the summary gives the counts.
l3-mutants: $(L3_MUTANT_DIR)/baseline/passed
	@status=0; $(MAKE) --no-print-directory -k $(L3_MUTANTS) || status=1; \
	  echo "l3-mutants: $(words $(L3_MUTANTS)) cases," \
	    "$$(cat $(L3_MUTANTS:l3-mutant-%=$(L3_MUTANT_DIR)/%/verdict) 2> /dev/null | grep -c ': caught by') caught," \
	    "$$(cat $(L3_MUTANTS:l3-mutant-%=$(L3_MUTANT_DIR)/%/verdict) 2> /dev/null | grep -c 'the named assertion first')" \
	    "of $$(grep -l '^# *assertion:' $(L3_MUTANT_CASES)/*.sed | wc -l) by their named assertion first," \
	    "$$(grep -l '^# *equivalent:' $(L3_MUTANT_CASES)/*.sed | wc -l) listed as equivalent"; \
	  exit $$status
