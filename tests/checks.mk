# RESET FROM UNKNOWN VALUES
CHECKS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESET_X_DIR  := $(CHECKS_ROOT)/build/verif/reset_x$(FINAL_TAG)
RESET_X      := $(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check
RESET_X_BAD  := $(CHECKS_ROOT)/tests/cases/reset_x_unreset_valid.sed

# The RTL of another design description (RESET_X_DESIGN, design.json when empty) and its netlist.
RESET_X_DESIGN  ?=
RESET_X_NETLIST ?= $(SYNTH_DIR)/aoa.v

.PHONY: reset-x-check reset-x-check-fails

reset-x-check: $(RESET_X_NETLIST)
	$(RESET_X) prepare rtl $(RESET_X_DIR)/rtl$(if $(RESET_X_DESIGN), --design $(RESET_X_DESIGN))
	$(call run_four_state,$(RESET_X_DIR)/rtl/files.f,reset_x_tb,$(RESET_X_DIR)/rtl/sim.log)
	$(RESET_X) prepare netlist $(RESET_X_DIR)/netlist --netlist $(RESET_X_NETLIST)$(if $(RESET_X_DESIGN), --design $(RESET_X_DESIGN))
	$(call run_four_state,$(RESET_X_DIR)/netlist/files.f,reset_x_tb,$(RESET_X_DIR)/netlist/sim.log)
	$(RESET_X) judge $(RESET_X_DIR)/rtl
	$(RESET_X) judge $(RESET_X_DIR)/netlist

# An output stage whose valid keeps its unknown start value through reset must be caught.
reset-x-check-fails:
	$(RESET_X) prepare rtl $(RESET_X_DIR)/unreset_valid --patch $(RESET_X_BAD)
	$(call run_four_state,$(RESET_X_DIR)/unreset_valid/files.f,reset_x_tb,$(RESET_X_DIR)/unreset_valid/sim.log)
	$(RESET_X) judge $(RESET_X_DIR)/unreset_valid --expect-unknown

# READS PAST AN ARRAY END
# Each case breaks the RTL so that a read leaves its array, or a clamp changes a value that is
# used. The ports stay correct in some of them, so the main bench must fail by the assertion
# named on the second line of the case, and the simulator must exit with an error.
INDEX_DIR    := $(CHECKS_ROOT)/build/verif/index
INDEX_RUN    := merge
INDEX_PERIOD := 1.17647
INDEX_CASES  := $(patsubst index-%.sed,index-%,$(subst _,-,$(notdir $(wildcard $(CHECKS_ROOT)/tests/cases/index_*.sed))))
INDEX_BENCH  := $(wildcard $(CHECKS_ROOT)/macros/*.v) $(CHECKS_ROOT)/tb/models/ICGx1_ASAP7_75t_L.v \
                $(CHECKS_ROOT)/tb/aoa_tb.sv

.PHONY: index-checks-fail $(INDEX_CASES)

index-checks-fail: $(INDEX_CASES)

$(INDEX_CASES): index-%:
	rm -rf $(INDEX_DIR)/$*
	mkdir -p $(INDEX_DIR)/$*/rtl
	cp $(CHECKS_ROOT)/rtl/*.sv $(INDEX_DIR)/$*/rtl/
	case=$(CHECKS_ROOT)/tests/cases/index_$(subst -,_,$*).sed; \
	  target=$$(sed -n '1s/^# *//p' $$case); \
	  sed -f $$case $(CHECKS_ROOT)/rtl/$$target > $(INDEX_DIR)/$*/rtl/$$target; \
	  ! cmp -s $(CHECKS_ROOT)/rtl/$$target $(INDEX_DIR)/$*/rtl/$$target \
	  || (echo "index-checks-fail: $* leaves $$target unchanged"; exit 1)
	printf '%s\n' $(addprefix $(INDEX_DIR)/$*/rtl/,$(notdir $(AOA_RTL))) $(INDEX_BENCH) > $(INDEX_DIR)/$*/files.f
	cd $(CHECKS_ROOT) && $(call run_simulation,$(INDEX_DIR)/$*/files.f,aoa_tb,1) +test=$(INDEX_RUN) \
	  +period_ns=$(INDEX_PERIOD) > $(INDEX_DIR)/$*/$(INDEX_RUN).log 2>&1; \
	  echo "exit status $$?" >> $(INDEX_DIR)/$*/$(INDEX_RUN).log
	@log=$(INDEX_DIR)/$*/$(INDEX_RUN).log; \
	  message=$$(sed -n '2s/^# *//p' $(CHECKS_ROOT)/tests/cases/index_$(subst -,_,$*).sed); \
	  if grep -q "$$message" $$log && ! grep -q '^exit status 0$$' $$log; then \
	    echo "index-checks-fail: $* fails as it must, $$(grep -m 1 "$$message" $$log | sed 's/.*: \(aoa_\)/\1/')"; \
	  else \
	    echo "index-checks-fail: $* is NOT caught by its assertion, see $$log"; exit 1; \
	  fi
