# GATED CLOCKS IN IDLE
GATE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GATE_DIR     := $(GATE_ROOT)/build/verif/gate
GATE_RUNS    := reset merge config
GATE_PERIOD  := 1.17647
GATE_MUTANTS := gate-interp-open gate-jacobi-open gate-gram-read-on gate-covar-after-result \
                gate-interp-covar-busy
GATE_BENCH   := $(wildcard $(GATE_ROOT)/macros/*.v) $(GATE_ROOT)/tb/models/ICGx1_ASAP7_75t_L.v \
                $(GATE_ROOT)/tb/aoa_tb.sv $(GATE_ROOT)/tb/aoa_gate_tb.sv

.PHONY: gate-bench gate-bench-fails $(GATE_MUTANTS)

# $(call gate_runs,RTL_FOLDER,OUT_FOLDER,TOP) runs a bench on one copy of the RTL, a log a run.
define gate_runs
	mkdir -p $(2)
	printf '%s\n' $(addprefix $(1)/,$(notdir $(AOA_RTL))) $(GATE_BENCH) > $(2)/files.f
	cd $(GATE_ROOT) && for run in $(GATE_RUNS); do \
	  $(call run_simulation,$(2)/files.f,$(3),1) +test=$$run +period_ns=$(GATE_PERIOD) \
	    > $(2)/$$run.$(3).log 2>&1; echo "exit status $$?" >> $(2)/$$run.$(3).log; \
	done
endef

gate-bench:
	rm -rf $(GATE_DIR)/rtl
	$(call gate_runs,$(GATE_ROOT)/rtl,$(GATE_DIR)/rtl,aoa_gate_tb)
	@status=0; for run in $(GATE_RUNS); do \
	  log=$(GATE_DIR)/rtl/$$run.aoa_gate_tb.log; \
	  if grep -q "BENCH FAIL" $$log || ! grep -q "^exit status 0$$" $$log \
	     || [ "$$(grep -v '^exit status' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "gate-bench: $$run FAILS, see $$log"; status=1; \
	  else \
	    echo "gate-bench: $$run passes, $$(grep '^gated clocks idle' $$log)"; \
	    echo "gate-bench: $$run $$(grep '^gated clocks stop' $$log)"; \
	  fi; \
	done; exit $$status

# Each mutant leaves a gate open while its unit is idle, which no port shows. Every run of the
# main bench must still pass on it, and every run of the gate bench must fail by the gate check
# itself, before the main bench can print its verdict.
gate-bench-fails: gate-bench $(GATE_MUTANTS)

$(GATE_MUTANTS): gate-%: gate-bench
	rm -rf $(GATE_DIR)/$*
	mkdir -p $(GATE_DIR)/$*/rtl
	cp $(GATE_ROOT)/rtl/*.sv $(GATE_DIR)/$*/rtl/
	target=$$(head -n 1 $(GATE_ROOT)/tests/cases/gate_$(subst -,_,$*).sed | sed 's/^# *//'); \
	  sed -f $(GATE_ROOT)/tests/cases/gate_$(subst -,_,$*).sed $(GATE_ROOT)/rtl/$$target \
	    > $(GATE_DIR)/$*/rtl/$$target; \
	  ! cmp -s $(GATE_ROOT)/rtl/$$target $(GATE_DIR)/$*/rtl/$$target \
	  || (echo "gate-bench-fails: $* leaves $$target unchanged"; exit 1)
	$(call gate_runs,$(GATE_DIR)/$*/rtl,$(GATE_DIR)/$*,aoa_tb)
	$(call gate_runs,$(GATE_DIR)/$*/rtl,$(GATE_DIR)/$*,aoa_gate_tb)
	@status=0; for run in $(GATE_RUNS); do \
	  main=$(GATE_DIR)/$*/$$run.aoa_tb.log; \
	  log=$(GATE_DIR)/$*/$$run.aoa_gate_tb.log; \
	  if [ "$$(grep -v '^exit status' $$main | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "gate-bench-fails: $* $$run already fails the main bench, see $$main"; status=1; \
	  elif grep -q "clock pulsed" $$log && grep -q "BENCH FAIL" $$log && ! grep -q "BENCH PASS" $$log; then \
	    echo "gate-bench-fails: $* $$run fails as it must, $$(grep -m 1 'clock pulsed' $$log)"; \
	  else \
	    echo "gate-bench-fails: $* $$run is NOT caught by the gate check, see $$log"; status=1; \
	  fi; \
	done; exit $$status
