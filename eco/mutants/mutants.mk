# MUTANTS OF THE SR-3 LOGIC
# Each case breaks one rule of the pick decode, the beat's rank or the assignment block in the
# patched RTL, and the patched main bench must fail on it by BENCH FAIL or by an assertion. A
# build that stops before the bench starts is no catch. A case whose third line starts with
# "equivalent:" can change no beat of any job, so it must survive, and a catch means that its
# reason is wrong.
MUTANT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MUTANT_CASES ?= $(MUTANT_ROOT)/eco/mutants
MUTANT_DIR   := $(MUTANT_ROOT)/build/sr3/mutants
MUTANTS      := $(subst _,-,$(patsubst %.sed,sr3-mutant-%,$(notdir $(wildcard $(MUTANT_CASES)/*.sed))))
MUTANT_BENCH  = $(wildcard $(MUTANT_ROOT)/macros/*.v) $(SR3_SRC)/tb/models/ICGx1_ASAP7_75t_L.v $(SR3_SRC)/tb/aoa_tb.sv

# The paths run catches every case that the workload and levels runs catch, so it runs alone.
# Runs added here are tried in turn on a case that survives.
MUTANT_RUNS  ?= paths

.PHONY: sr3-main-mutants sr3-mutant-baseline $(MUTANTS)

# $(call mutant_copy,FOLDER) copies the patched RTL to FOLDER/rtl and lists it with the bench.
define mutant_copy
	rm -rf $(1) && mkdir -p $(1)/rtl && cp $(SR3_RTL) $(1)/rtl/ && \
	  printf '%s\n' $(patsubst $(SR3_SRC)/rtl/%,$(1)/rtl/%,$(SR3_RTL)) $(MUTANT_BENCH) > $(1)/files.f
endef

# The unbroken RTL must pass every run first, or a catch would mean nothing.
$(MUTANT_DIR)/baseline/passed: $(SR3_SRC)/applied $(SR3_CASES)/cases.done
	@$(call mutant_copy,$(MUTANT_DIR)/baseline)
	@cd $(MUTANT_ROOT) && for run in $(MUTANT_RUNS); do \
	  log=$(MUTANT_DIR)/baseline/$$run.log; \
	  $(call run_simulation,$(MUTANT_DIR)/baseline/files.f,aoa_tb,1) +test=$$run > $$log 2>&1; \
	  echo "exit status $$?" >> $$log; \
	  if grep -q '^exit status 0$$' $$log && grep -q '^BENCH PASS$$' $$log && ! grep -q '^ERROR' $$log; then \
	    echo "sr3-main-mutants: the unbroken RTL passes $$run"; \
	  else \
	    echo "sr3-main-mutants: the unbroken RTL FAILS $$run, see $$log"; exit 1; \
	  fi; \
	done
	@touch $@

sr3-mutant-baseline: $(MUTANT_DIR)/baseline/passed

# A run has a verdict only when the bench has started (its "run NAME seed" line) and either
# passed with exit status 0 or failed by BENCH FAIL or by an error of the simulator's checks.
$(MUTANTS): sr3-mutant-%: $(MUTANT_DIR)/baseline/passed
	@$(call mutant_copy,$(MUTANT_DIR)/$*)
	@case=$(MUTANT_CASES)/$(subst -,_,$*).sed; \
	  target=$$(sed -n '1s/^# *//p' $$case); \
	  test -f $(SR3_SRC)/rtl/$$target || { echo "sr3-main-mutants: $* names no RTL file ($$target)"; exit 1; }; \
	  sed -f $$case $(SR3_SRC)/rtl/$$target > $(MUTANT_DIR)/$*/rtl/$$target || exit 1; \
	  ! cmp -s $(SR3_SRC)/rtl/$$target $(MUTANT_DIR)/$*/rtl/$$target \
	  || { echo "sr3-main-mutants: $* leaves $$target unchanged"; exit 1; }
	@cd $(MUTANT_ROOT) && case=$(MUTANT_CASES)/$(subst -,_,$*).sed; \
	  broken=$$(sed -n '2s/^# *//p' $$case); \
	  verdict=survived; passed=""; \
	  for run in $(MUTANT_RUNS); do \
	    log=$(MUTANT_DIR)/$*/$$run.log; \
	    $(call run_simulation,$(MUTANT_DIR)/$*/files.f,aoa_tb,1) +test=$$run > $$log 2>&1; \
	    echo "exit status $$?" >> $$log; \
	    first=$$(grep -m 1 '^ERROR' $$log | sed 's/^ERROR: [^ ]*\/\(aoa_\)/\1/' | cut -c1-110); \
	    if ! grep -q "^run $$run seed" $$log; then \
	      verdict="without a verdict, the bench did not start in $$run"; break; \
	    elif grep -q '^BENCH FAIL$$' $$log; then \
	      verdict="caught by $$run: $$first"; break; \
	    elif ! grep -q '^exit status 0$$' $$log && grep -q '^ERROR: .*\.sv:[0-9]*: ' $$log; then \
	      verdict="caught by $$run: $$first"; break; \
	    elif ! grep -q '^exit status 0$$' $$log || ! grep -q '^BENCH PASS$$' $$log; then \
	      verdict="without a verdict, $$run ended without one"; break; \
	    fi; \
	    passed="$$passed $$run"; \
	  done; \
	  echo "$*: $$verdict" > $(MUTANT_DIR)/$*/verdict; \
	  if sed -n 3p $$case | grep -q '^# *equivalent:'; then \
	    case "$$verdict" in \
	      survived) echo "sr3-main-mutants: $* ($$broken) is equivalent and passes$$passed";; \
	      *) echo "sr3-main-mutants: $* ($$broken) is listed as equivalent but is $$verdict"; exit 1;; \
	    esac; \
	  else \
	    case "$$verdict" in \
	      caught*) echo "sr3-main-mutants: $* ($$broken) is $$verdict";; \
	      survived) echo "sr3-main-mutants: $* ($$broken) is NOT caught, it passes$$passed"; exit 1;; \
	      *) echo "sr3-main-mutants: $* ($$broken) is NOT caught, $$verdict, see $(MUTANT_DIR)/$*"; exit 1;; \
	    esac; \
	  fi

# Every case runs even when one is missed, and the summary gives the counts.
sr3-main-mutants: $(MUTANT_DIR)/baseline/passed
	@status=0; $(MAKE) --no-print-directory -k $(MUTANTS) || status=1; \
	  echo "sr3-main-mutants: $(words $(MUTANTS)) cases," \
	    "$$(cat $(MUTANTS:sr3-mutant-%=$(MUTANT_DIR)/%/verdict) 2> /dev/null | grep -c ': caught by') caught," \
	    "$$(grep -l '^# *equivalent:' $(MUTANT_CASES)/*.sed | wc -l) listed as equivalent"; \
	  exit $$status
