# UNIT BENCH OF THE PATH ASSIGNMENT
ASSIGN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SR3_SRC        ?= $(ASSIGN_ROOT)/build/sr3/src
ASSIGN_DIR     := $(ASSIGN_ROOT)/build/sr3/assign
ASSIGN_RTL     := $(SR3_SRC)/rtl/aoa_seq_assign.sv
ASSIGN_BENCH   := $(ASSIGN_ROOT)/eco/tb/assign_tb.sv
ASSIGN_SEEDS   := 1 2 3
ASSIGN_MUTANTS := $(subst _,-,$(patsubst assign_%.sed,assign-%,$(notdir $(wildcard $(ASSIGN_ROOT)/eco/tb/assign_*.sed))))

.PHONY: assign-bench assign-bench-fails $(ASSIGN_MUTANTS)

# $(call assign_run,FOLDER,SEED,PLUSARGS,LOG) runs the bench on FOLDER/files.f and appends the exit status.
define assign_run
	cd $(ASSIGN_ROOT) && $(call run_simulation,$(1)/files.f,assign_tb,$(2)) +seed=$(2) $(3) > $(1)/$(4) 2>&1; \
	  echo "exit status $$?" >> $(1)/$(4)
endef

# Each seed must end in the bench's own pass line. The overrun run gives one pick past complete,
# which only the block's assertion can catch, so it must stop with an error from inside the block
# and with no error of the bench.
assign-bench: $(SR3_SRC)/applied
	rm -rf $(ASSIGN_DIR)/rtl && mkdir -p $(ASSIGN_DIR)/rtl
	printf '%s\n' $(ASSIGN_RTL) $(ASSIGN_BENCH) > $(ASSIGN_DIR)/rtl/files.f
	$(foreach seed,$(ASSIGN_SEEDS),$(call assign_run,$(ASSIGN_DIR)/rtl,$(seed),+test=all,seed$(seed).log);)
	$(call assign_run,$(ASSIGN_DIR)/rtl,1,+test=overrun,overrun.log)
	@status=0; for seed in $(ASSIGN_SEEDS); do \
	  log=$(ASSIGN_DIR)/rtl/seed$$seed.log; \
	  if grep -q '^exit status 0$$' $$log && ! grep -q '^ERROR' $$log \
	     && [ "$$(grep -v '^exit status' $$log | grep -v '^- ' | tail -n 1)" = "ASSIGN BENCH PASS" ]; then \
	    echo "assign-bench: seed $$seed passes, $$(grep 'jobs completed' $$log)"; \
	  else \
	    echo "assign-bench: seed $$seed FAILS, see $$log"; status=1; \
	  fi; \
	done; \
	log=$(ASSIGN_DIR)/rtl/overrun.log; \
	if ! grep -q '^exit status 0$$' $$log && grep -q 'assign_tb\.dut' $$log && ! grep -q '^ERROR cycle' $$log; then \
	  echo "assign-bench: a pick past complete stops the run, $$(grep -m 1 'aoa_seq_assign' $$log)"; \
	else \
	  echo "assign-bench: a pick past complete is NOT flagged by the block, see $$log"; status=1; \
	fi; exit $$status

# Each case breaks the block in one rule, and the bench must fail it by its own comparison.
assign-bench-fails: $(ASSIGN_MUTANTS)

$(ASSIGN_MUTANTS): assign-%: $(SR3_SRC)/applied
	rm -rf $(ASSIGN_DIR)/$* && mkdir -p $(ASSIGN_DIR)/$*
	case=$(ASSIGN_ROOT)/eco/tb/assign_$(subst -,_,$*).sed; \
	  sed -f $$case $(ASSIGN_RTL) > $(ASSIGN_DIR)/$*/aoa_seq_assign.sv || exit 1; \
	  ! cmp -s $(ASSIGN_RTL) $(ASSIGN_DIR)/$*/aoa_seq_assign.sv \
	  || (echo "assign-bench-fails: $* leaves aoa_seq_assign.sv unchanged"; exit 1)
	printf '%s\n' $(ASSIGN_DIR)/$*/aoa_seq_assign.sv $(ASSIGN_BENCH) > $(ASSIGN_DIR)/$*/files.f
	$(call assign_run,$(ASSIGN_DIR)/$*,1,+test=all,seed1.log)
	@log=$(ASSIGN_DIR)/$*/seed1.log; \
	  broken=$$(sed -n '2s/^# *//p' $(ASSIGN_ROOT)/eco/tb/assign_$(subst -,_,$*).sed); \
	  if ! grep -q '^exit status 0$$' $$log && grep -q '^ERROR cycle' $$log && grep -q '^ASSIGN BENCH FAIL' $$log; then \
	    echo "assign-bench-fails: $* ($$broken) fails as it must, $$(grep -m 1 '^ERROR cycle' $$log)"; \
	  else \
	    echo "assign-bench-fails: $* ($$broken) is NOT caught, see $$log"; exit 1; \
	  fi
