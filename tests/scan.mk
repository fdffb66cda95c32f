# SCAN SHIFT
SCAN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_3_place_gp.v
SCAN_DIR     := $(SCAN_ROOT)/build/verif/scan_shift$(FINAL_TAG)
SCAN_SHIFT   := $(PYTHON) $(SCAN_ROOT)/scripts/scan_shift
SCAN_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_BAD     := $(SCAN_ROOT)/tests/cases/scan_broken_chain.awk
SCAN_THREADS ?= 3

.PHONY: scan-shift scan-shift-fails

scan-shift scan-shift-fails: SIM_THREADS = $(SCAN_THREADS)

scan-shift:
	$(SCAN_SHIFT) prepare $(SCAN_DIR)/netlist --netlist $(SCAN_NETLIST) --kit $(SCAN_KIT)
	$(call run_four_state,$(SCAN_DIR)/netlist/files.f,scan_shift_tb,$(SCAN_DIR)/netlist/sim.log)
	$(SCAN_SHIFT) judge $(SCAN_DIR)/netlist

# One flop with its scan input cut must fail the check.
scan-shift-fails:
	$(SCAN_SHIFT) prepare $(SCAN_DIR)/broken_chain --netlist $(SCAN_NETLIST) --kit $(SCAN_KIT) --patch $(SCAN_BAD)
	$(call run_four_state,$(SCAN_DIR)/broken_chain/files.f,scan_shift_tb,$(SCAN_DIR)/broken_chain/sim.log)
	$(SCAN_SHIFT) judge $(SCAN_DIR)/broken_chain --expect-fail
