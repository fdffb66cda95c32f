# The layout of release 1.2 is an ECO on the 1.1 layout. Included after flow/backend.mk, and it
# also runs alone (make -f eco/layout.mk TARGET).
ifndef ECO_RESULTS
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/backend.mk
endif

SR3_DIR         ?= $(FLOW_ROOT)/build/sr3
SR3_SYNTH_DIR   ?= $(SR3_DIR)/synth
SR3_VARIANT     := backend_sr3
SR3_RESULTS     ?= $(BACKEND_DIR)/results/asap7/aoa/$(SR3_VARIANT)
SR3_REPORTS     := $(BACKEND_DIR)/reports/asap7/aoa/$(SR3_VARIANT)
SR3_DIFF_DIR    := $(SR3_DIR)/diff
SR3_EQ_DIR      := $(SR3_DIR)/eq

# The program ROM is the cone of the word register. The new program rewrites most of it, so it
# is replaced whole and not gate by gate.
SR3_BLOCKS      := u_seq\.word\[[0-9]+\]

.PHONY: sr3-diff sr3-layout sr3-layout-equivalence

# NETLIST DIFFERENCE
# The layout was built from the netlist that the back end copied in with its placement.
$(BACKEND_RESULTS)/1_2_yosys.v: $(BACKEND_RESULTS)/3_place.odb ;

$(SR3_DIFF_DIR)/patch.tcl: $(ECO_RESULTS)/6_final.gds $(BACKEND_RESULTS)/1_2_yosys.v $(SR3_SYNTH_DIR)/aoa.v \
                           $(FLOW_ROOT)/eco/netlist_diff.py $(CONE_PROOF)
	@rm -rf $(SR3_DIFF_DIR) && mkdir -p $(SR3_DIFF_DIR) && date +%s > $(SR3_DIR)/diff.start
	$(CONE_PROOF_ENV) $(PYTHON) $(FLOW_ROOT)/eco/netlist_diff.py --old $(BACKEND_RESULTS)/1_2_yosys.v \
	  --new $(SR3_SYNTH_DIR)/aoa.v --layout $(ECO_RESULTS)/6_final.v --lib $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) \
	  --block '$(SR3_BLOCKS)' --prove $(CONE_PROOF) --out $(SR3_DIFF_DIR) > $(SR3_DIFF_DIR)/diff.log 2>&1 \
	  || { tail -20 $(SR3_DIFF_DIR)/diff.log; exit 1; }
	@grep -v "^\[" $(SR3_DIFF_DIR)/diff.log
	@echo "netlist difference: $$(( $$(date +%s) - $$(cat $(SR3_DIR)/diff.start) )) s" | tee $(SR3_DIFF_DIR)/runtime.txt

sr3-diff: $(SR3_DIFF_DIR)/patch.tcl

# LAYOUT ECO
# A round on the 1.1 database in its own variant, as the hold ECO is, then the flow's final
# constraints, report and GDS.
$(SR3_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(SR3_DIFF_DIR)/patch.tcl $(FLOW_ROOT)/eco/layout.tcl
	@mkdir -p $(SR3_RESULTS) && date +%s > $(SR3_RESULTS)/eco.start
	cp $(ECO_RESULTS)/6_final.odb $(SR3_RESULTS)/6_0_routed.odb
	cp $(ECO_RESULTS)/6_final.sdc $(SR3_RESULTS)/6_0_routed.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(SR3_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_final.spef $(SR3_RESULTS)/6_0_routed.spef
	$(call run_backend,$(SR3_VARIANT),run RUN_SCRIPT=$(FLOW_ROOT)/eco/layout.tcl RUN_LOG_NAME_STEM=6_0_sr3 ECO_STAGE=sr3 \
	  ECO_PATCH=$(SR3_DIFF_DIR)/patch.tcl)
	@echo "layout ECO: $$(( $$(date +%s) - $$(cat $(SR3_RESULTS)/eco.start) )) s" | tee $(SR3_RESULTS)/eco.runtime
	$(call run_backend,$(SR3_VARIANT),do-6_final.sdc do-6_report do-gds)
	@echo "layout ECO to GDS: $$(( $$(date +%s) - $$(cat $(SR3_RESULTS)/eco.start) )) s" | tee -a $(SR3_RESULTS)/eco.runtime
	@cat $(SR3_REPORTS)/6_0_sr3_summary.txt

sr3-layout: $(SR3_RESULTS)/6_final.gds

# EQUIVALENCE
# The ECO's netlist against the new netlist of synthesis, register by register, as the second
# job of make equivalence does for 1.1.
export SR3_EQ_JOB = $(call netlist_job,in/synthesis.v,in/layout.v,aoa,$(EQ_LIBS),clk,scan_en: 0,$(EQ_WALL_S))

sr3-layout-equivalence: $(SR3_RESULTS)/6_final.gds
	@rm -rf $(SR3_EQ_DIR) && mkdir -p $(SR3_EQ_DIR)/in/libs
	cp $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SR3_EQ_DIR)/in/libs/
	$(PYTHON) scripts/remove_ports.py $(SR3_SYNTH_DIR)/aoa.v $(SR3_EQ_DIR)/in/synthesis.v scan_out
	$(PYTHON) scripts/remove_ports.py $(SR3_RESULTS)/6_final.v $(SR3_EQ_DIR)/in/layout.v scan_out
	@printf '%s\n' "$$SR3_EQ_JOB" > $(SR3_EQ_DIR)/layout.yaml
	$(call run_equivalence,$$(realpath $(SR3_EQ_DIR)),layout.yaml)
