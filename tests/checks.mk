# RESET FROM UNKNOWN VALUES
CHECKS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESET_X_DIR  := $(CHECKS_ROOT)/build/verif/reset_x
RESET_X      := $(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check
RESET_X_BAD  := $(CHECKS_ROOT)/tests/cases/reset_x_unreset_valid.sed

.PHONY: reset-x-check reset-x-check-fails

reset-x-check: $(SYNTH_DIR)/aoa.v
	$(RESET_X) prepare rtl $(RESET_X_DIR)/rtl
	$(call run_four_state,$(RESET_X_DIR)/rtl/files.f,reset_x_tb,$(RESET_X_DIR)/rtl/sim.log)
	$(RESET_X) prepare netlist $(RESET_X_DIR)/netlist --netlist $(SYNTH_DIR)/aoa.v
	$(call run_four_state,$(RESET_X_DIR)/netlist/files.f,reset_x_tb,$(RESET_X_DIR)/netlist/sim.log)
	$(RESET_X) judge $(RESET_X_DIR)/rtl
	$(RESET_X) judge $(RESET_X_DIR)/netlist

# An output stage whose valid keeps its unknown start value through reset must be caught.
reset-x-check-fails:
	$(RESET_X) prepare rtl $(RESET_X_DIR)/unreset_valid --patch $(RESET_X_BAD)
	$(call run_four_state,$(RESET_X_DIR)/unreset_valid/files.f,reset_x_tb,$(RESET_X_DIR)/unreset_valid/sim.log)
	$(RESET_X) judge $(RESET_X_DIR)/unreset_valid --expect-unknown
