# SEQUENCER CASE WITH EVERY FREE KEY ZERO
SEQ_CASE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SR3_SRC          ?= $(SEQ_CASE_ROOT)/build/sr3/src
SEQ_CASE_DIR     := $(SEQ_CASE_ROOT)/build/sr3/seq_case
SEQ_CASE_THREADS ?= 2
SEQ_CASE_SCRIPT  := $(SEQ_CASE_ROOT)/eco/tb/seq_zero_keys.py
SEQ_CASE_BENCH   := $(SR3_SRC)/tb/unit/seq/seq_jacobi_standin.sv $(SEQ_CASE_ROOT)/eco/tb/seq_zero_keys_tb.sv
SEQ_CASE_RTL     := $(addprefix $(SR3_SRC)/rtl/,aoa_seq_program_pkg.sv aoa_seq_fpu.sv aoa_seq_gram.sv \
                      aoa_seq_assign.sv aoa_seq.sv)
SEQ_CASE_MUTANTS := assign-dummy-path assign-dummy-source
SEQ_CASE_CASES   ?= $(SEQ_CASE_ROOT)/eco/mutants
SEQ_CASE_VECTORS ?= $(SEQ_CASE_DIR)/vectors

.PHONY: sr3-seq-zero-keys sr3-seq-zero-keys-mutants $(SEQ_CASE_MUTANTS:%=sr3-seq-zero-keys-%)

sr3-seq-zero-keys sr3-seq-zero-keys-mutants $(SEQ_CASE_MUTANTS:%=sr3-seq-zero-keys-%): SIM_THREADS = $(SEQ_CASE_THREADS)

# $(call seq_case_run,FOLDER,VECTORS,LOG) runs the bench on FOLDER/files.f and appends the exit status.
define seq_case_run
	cd $(SEQ_CASE_ROOT) && $(call run_simulation,$(1)/files.f,seq_zero_keys_tb,1) +vectors=$(2) > $(1)/$(3) 2>&1; \
	  echo "exit status $$?" >> $(1)/$(3)
endef

# VECTORS
# The third eigenvector is moved by one LSB in the partner set. Its row of Psi then no longer
# vanishes, so the script and the bench must both report that no pass has every free key zero.
$(SEQ_CASE_DIR)/vectors/cases.hex: $(SR3_SRC)/applied $(SEQ_CASE_SCRIPT)
	rm -rf $(SEQ_CASE_DIR)/vectors && mkdir -p $(SEQ_CASE_DIR)/vectors
	$(PYTHON) $(SEQ_CASE_SCRIPT) --src $(SR3_SRC) --out $(SEQ_CASE_DIR)/vectors > $(SEQ_CASE_DIR)/vectors/script.log 2>&1 \
	  || { cat $(SEQ_CASE_DIR)/vectors/script.log; exit 1; }
	@grep '^case\|has every free key zero\|^seq_zero_keys' $(SEQ_CASE_DIR)/vectors/script.log

$(SEQ_CASE_DIR)/partner_error/cases.hex: $(SR3_SRC)/applied $(SEQ_CASE_SCRIPT)
	rm -rf $(SEQ_CASE_DIR)/partner_error && mkdir -p $(SEQ_CASE_DIR)/partner_error
	@log=$(SEQ_CASE_DIR)/partner_error/script.log; \
	  if $(PYTHON) $(SEQ_CASE_SCRIPT) --src $(SR3_SRC) --out $(SEQ_CASE_DIR)/partner_error --partner-error 1 > $$log 2>&1; then \
	    echo "sr3-seq-zero-keys: the script passes a partner one LSB off, see $$log"; exit 1; \
	  elif ! grep -q '^seq_zero_keys: FAIL' $$log; then \
	    tail -5 $$log; echo "sr3-seq-zero-keys: the script stopped on the partner one LSB off without its verdict"; exit 1; \
	  else \
	    echo "sr3-seq-zero-keys: the script rejects a partner one LSB off, $$(grep -c 'FAIL no pass' $$log) cases without a zero pass"; \
	  fi

# PATCHED RTL
# Every case must pass and report its zero pass. On the partner set the bench must fail on its
# zero-pass check alone, with every beat still matching the model.
sr3-seq-zero-keys: $(SEQ_CASE_DIR)/vectors/cases.hex $(SEQ_CASE_DIR)/partner_error/cases.hex
	@mkdir -p $(SEQ_CASE_DIR)/patched
	@printf '%s\n' $(SEQ_CASE_RTL) $(SEQ_CASE_BENCH) > $(SEQ_CASE_DIR)/patched/files.f
	@rm -f $(SEQ_CASE_DIR)/patched/passed
	$(call seq_case_run,$(SEQ_CASE_DIR)/patched,$(SEQ_CASE_DIR)/vectors,run.log)
	$(call seq_case_run,$(SEQ_CASE_DIR)/patched,$(SEQ_CASE_DIR)/partner_error,partner_error.log)
	@log=$(SEQ_CASE_DIR)/patched/run.log; \
	  cases=$$(grep -c '^case' $(SEQ_CASE_DIR)/vectors/script.log); \
	  if grep -q '^exit status 0$$' $$log && grep -q '^SEQ ZERO KEYS PASS$$' $$log && ! grep -q '^ERROR' $$log \
	     && [ "$$(grep -c 'had every eligible key zero' $$log)" = "$$cases" ]; then \
	    echo "sr3-seq-zero-keys: the patched RTL passes, $$(grep 'beats compared' $$log | cut -d' ' -f2-)"; \
	    grep 'had every eligible key zero' $$log; \
	  else \
	    echo "sr3-seq-zero-keys: the patched RTL FAILS, see $$log"; exit 1; \
	  fi; \
	  log=$(SEQ_CASE_DIR)/patched/partner_error.log; \
	  if ! grep -q '^exit status 0$$' $$log && grep -q '^SEQ ZERO KEYS FAIL$$' $$log \
	     && grep -q 'no pass of the assignment had every eligible key zero' $$log && ! grep -q '^ERROR.*: beat' $$log; then \
	    echo "sr3-seq-zero-keys: the bench flags the partner one LSB off, $$(grep -c '^ERROR case' $$log) cases without a zero pass"; \
	  else \
	    echo "sr3-seq-zero-keys: the bench does NOT flag the partner one LSB off as it must, see $$log"; exit 1; \
	  fi
	@touch $(SEQ_CASE_DIR)/patched/passed

# MUTANTS
# The case is caught only when the bench has run and failed a beat against the model. A build
# that stops before the bench starts has no verdict.
sr3-seq-zero-keys-mutants: sr3-seq-zero-keys
	@status=0; $(MAKE) --no-print-directory -k $(SEQ_CASE_MUTANTS:%=sr3-seq-zero-keys-%) || status=1; \
	  echo "sr3-seq-zero-keys-mutants: $(words $(SEQ_CASE_MUTANTS)) cases," \
	    "$$(cat $(SEQ_CASE_MUTANTS:%=$(SEQ_CASE_DIR)/%/verdict) 2> /dev/null | grep -c ': caught') caught"; \
	  exit $$status

$(SEQ_CASE_MUTANTS:%=sr3-seq-zero-keys-%): sr3-seq-zero-keys-%: $(SEQ_CASE_DIR)/vectors/cases.hex
	@test -f $(SEQ_CASE_DIR)/patched/passed || { echo "sr3-seq-zero-keys-mutants: run sr3-seq-zero-keys first"; exit 1; }
	@rm -rf $(SEQ_CASE_DIR)/$* && mkdir -p $(SEQ_CASE_DIR)/$*/rtl
	@case=$(SEQ_CASE_CASES)/$(subst -,_,$*).sed; \
	  target=$$(sed -n '1s/^# *//p' $$case); \
	  test -f $(SR3_SRC)/rtl/$$target || { echo "sr3-seq-zero-keys-mutants: $* names no RTL file ($$target)"; exit 1; }; \
	  cp $(SEQ_CASE_RTL) $(SEQ_CASE_DIR)/$*/rtl/; \
	  sed -f $$case $(SR3_SRC)/rtl/$$target > $(SEQ_CASE_DIR)/$*/rtl/$$target || exit 1; \
	  ! cmp -s $(SR3_SRC)/rtl/$$target $(SEQ_CASE_DIR)/$*/rtl/$$target \
	  || { echo "sr3-seq-zero-keys-mutants: $* leaves $$target unchanged"; exit 1; }
	@printf '%s\n' $(patsubst $(SR3_SRC)/rtl/%,$(SEQ_CASE_DIR)/$*/rtl/%,$(SEQ_CASE_RTL)) $(SEQ_CASE_BENCH) \
	  > $(SEQ_CASE_DIR)/$*/files.f
	$(call seq_case_run,$(SEQ_CASE_DIR)/$*,$(SEQ_CASE_VECTORS),run.log)
	@log=$(SEQ_CASE_DIR)/$*/run.log; \
	  broken=$$(sed -n '2s/^# *//p' $(SEQ_CASE_CASES)/$(subst -,_,$*).sed); \
	  if ! grep -q '^seq_zero_keys_tb: [0-9]* cases' $$log && ! grep -q '^ERROR case' $$log; then \
	    verdict="without a verdict, the bench did not run"; \
	  elif ! grep -q '^exit status 0$$' $$log && grep -q '^SEQ ZERO KEYS FAIL$$' $$log && grep -q '^ERROR case .*: beat' $$log; then \
	    verdict="caught, $$(grep -c '^ERROR case .*: beat' $$log) beats differ, first $$(grep -m 1 '^ERROR case .*: beat' $$log | cut -d' ' -f2-)"; \
	  elif grep -q '^SEQ ZERO KEYS PASS$$' $$log; then \
	    verdict="survived"; \
	  else \
	    verdict="without a verdict, the bench failed on other checks"; \
	  fi; \
	  echo "$*: $$verdict" > $(SEQ_CASE_DIR)/$*/verdict; \
	  case "$$verdict" in \
	    caught*) echo "sr3-seq-zero-keys-mutants: $* ($$broken) is $$verdict";; \
	    *) echo "sr3-seq-zero-keys-mutants: $* ($$broken) is NOT caught, $$verdict, see $$log"; exit 1;; \
	  esac
