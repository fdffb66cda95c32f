# Hold buffers and power by group of a routed layout. Included by the top Makefile; it also runs
# alone (make -f flow/analysis.mk TARGET). ANALYSIS_BUILD=/other/build reads another clone's
# layout and sign-off run, and the reports still go under this clone's build/analysis.
ifndef FLOW_ROOT
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# INPUTS
ANALYSIS_BUILD    ?= $(FLOW_ROOT)/build
ANALYSIS_STAGES   ?= $(ANALYSIS_BUILD)/backend/results/asap7/aoa/backend
ANALYSIS_ECO      ?= $(ANALYSIS_BUILD)/backend/results/asap7/aoa/backend_eco
ANALYSIS_LOGS     ?= $(ANALYSIS_BUILD)/backend/logs/asap7/aoa
ANALYSIS_SIGNOFF  ?= $(ANALYSIS_BUILD)/signoff/aoa
ANALYSIS_DEF      ?= $(ANALYSIS_ECO)/6_final.def
ANALYSIS_ODB      ?= $(ANALYSIS_ECO)/6_final.odb
ANALYSIS_SPEF     ?= $(ANALYSIS_ECO)/6_final.spef
ANALYSIS_CTS_DEF  ?= $(ANALYSIS_STAGES)/4_cts.def
ANALYSIS_GRT_DEF  ?= $(ANALYSIS_STAGES)/5_1_grt.def
ANALYSIS_CTS_LOG  ?= $(ANALYSIS_LOGS)/backend/4_1_cts.log
ANALYSIS_GRT_LOG  ?= $(ANALYSIS_LOGS)/backend/5_1_grt.log
ANALYSIS_ECO_LOG  ?= $(ANALYSIS_LOGS)/backend_eco/6_0_eco.log
ANALYSIS_ECO_DEF  ?= $(ANALYSIS_BUILD)/backend/results/asap7/aoa/backend_eco/6_final.def
ANALYSIS_SR3_LOG  ?= $(ANALYSIS_LOGS)/backend_sr3/6_0_sr3.log
ANALYSIS_GRID     ?= $(ANALYSIS_BUILD)/backend/results/asap7/aoa/backend_grid
ANALYSIS_SOURCE   ?= $(ANALYSIS_BUILD)
ANALYSIS_OUT      ?= $(FLOW_ROOT)/build/analysis
ANALYSIS_THREADS  ?= 4

# $(call require_files,FILES) stops with the first input that is missing or empty.
define require_files
for file in $(1); do \
  if [ ! -s $$file ]; then echo "analysis: missing input $$file"; exit 1; fi; \
done
endef

.PHONY: hold-classes grid-hold-classes power-groups analysis-cases port-paths link-wire

# HOLD BUFFERS
# The layout tool reads its own database, whose schema the open OpenROAD cannot read. Hold
# repair saw the layout constraints, with scan_en free.
HOLD_SDC     ?= constraints/aoa_flow.sdc
HOLD_PATTERN ?= ^hold[0-9]+$$
# HOLD_SR3=yes adds the SR-3 ECO as a fourth stage, told from the 1.1 ECO by the latter's final DEF.
HOLD_SR3     ?=
HOLD_INPUTS   = $(ANALYSIS_ODB) $(ANALYSIS_SPEF) $(ANALYSIS_DEF) $(ANALYSIS_CTS_DEF) $(ANALYSIS_GRT_DEF) \
                $(ANALYSIS_CTS_LOG) $(ANALYSIS_GRT_LOG) $(ANALYSIS_ECO_LOG) \
                $(if $(HOLD_SR3),$(ANALYSIS_ECO_DEF) $(ANALYSIS_SR3_LOG))

hold-classes:
	@$(call require_files,$(HOLD_INPUTS) $(FLOW_ROOT)/$(HOLD_SDC))
	@test -n "$(LAYOUT_EXE)" || { echo "analysis: no layout tool on the path"; exit 1; }
	@mkdir -p $(ANALYSIS_OUT)
	@rm -f $(ANALYSIS_OUT)/hold_paths.tsv $(ANALYSIS_OUT)/hold_classes.txt
	@echo "hold paths of $(ANALYSIS_ODB) with $(notdir $(ANALYSIS_SPEF)) and $(HOLD_SDC)"
	@cd $(FLOW_ROOT) && HOLD_SLOW_LIBS="$(call cell_libs,SS) $(SYNTH_MACRO_LIBS)" \
	  HOLD_FAST_LIBS="$(call cell_libs,FF) $(SYNTH_MACRO_LIBS)" HOLD_ODB=$(ANALYSIS_ODB) \
	  HOLD_SPEF=$(ANALYSIS_SPEF) HOLD_SDC=$(HOLD_SDC) HOLD_PATTERN='$(HOLD_PATTERN)' \
	  HOLD_OUT=$(ANALYSIS_OUT)/hold_paths.tsv $(LAYOUT_EXE) -threads $(ANALYSIS_THREADS) -exit -no_splash \
	  scripts/hold_paths.tcl > $(ANALYSIS_OUT)/hold_paths.log 2>&1 \
	  || (grep -i "error" $(ANALYSIS_OUT)/hold_paths.log | tail -5; echo "analysis: hold paths failed"; exit 1)
	@$(PYTHON) $(FLOW_ROOT)/scripts/hold_classes.py --paths $(ANALYSIS_OUT)/hold_paths.tsv \
	  --final-def $(ANALYSIS_DEF) --cts-def $(ANALYSIS_CTS_DEF) --grt-def $(ANALYSIS_GRT_DEF) \
	  --cts-log $(ANALYSIS_CTS_LOG) --grt-log $(ANALYSIS_GRT_LOG) --eco-log $(ANALYSIS_ECO_LOG) \
	  $(if $(HOLD_SR3),--eco-def $(ANALYSIS_ECO_DEF) --sr3-log $(ANALYSIS_SR3_LOG)) \
	  --pattern '$(HOLD_PATTERN)' --source "$(ANALYSIS_SOURCE)" --out $(ANALYSIS_OUT)/hold_classes.txt

# Release 1.3's layout, the grid ECO on the SR-3 ECO's cells. Its hold buffers come from the three
# stages of 1.1 and from the SR-3 ECO, which also took some of 1.1's out; the report goes to its
# own folder so that the 1.1 report stays. ANALYSIS_GRID=<results>/backend_sr3 reads the 1.2
# layout, which has the same cells. A second make runs hold-classes, since a prerequisite would
# be skipped when hold-classes is asked for in the same call.
grid-hold-classes: ANALYSIS_OUT = $(FLOW_ROOT)/build/analysis_grid
grid-hold-classes:
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/analysis.mk hold-classes HOLD_SR3=yes \
	  ANALYSIS_ECO=$(ANALYSIS_GRID) ANALYSIS_OUT=$(ANALYSIS_OUT)

# POWER BY GROUP
# The sign-off's power setup as its run folder holds it: typical libraries, its SRAM views, its
# extracted wires, port loads and workload activity, on the final DEF. Its total adds the macro_mw
# of the sign-off limits to each SRAM, and so does this one. The report_power takes most of the
# three and a half minutes. The open OpenROAD runs it, because the activity file calls a timer
# command that the layout tool lacks.
ANALYSIS_MACRO_LIBS ?= $(wildcard $(ANALYSIS_SIGNOFF)/power/macro*.lib)
POWER_LIBS_TT     = $(call cell_libs,TT) $(ANALYSIS_MACRO_LIBS)
POWER_CLOCK_PORT ?= clk
POWER_LIMITS     ?= $(FLOW_ROOT)/signoff/aoa.limits.toml
POWER_REPORT     ?= $(ANALYSIS_SIGNOFF)/report.json
POWER_INPUTS      = $(ANALYSIS_DEF) $(ANALYSIS_SIGNOFF)/parasitics/TT.spef $(ANALYSIS_SIGNOFF)/power/ports.sdc \
                    $(ANALYSIS_SIGNOFF)/activity/activity.tcl $(POWER_REPORT) $(POWER_LIMITS)
POWER_CHECK       = $(PYTHON) $(FLOW_ROOT)/scripts/power_groups.py
POWER_CHECK_ARGS  = --signoff-report $(POWER_REPORT) --limits $(POWER_LIMITS) --def $(ANALYSIS_DEF)

power-groups:
	@$(call require_files,$(POWER_INPUTS))
	@if [ $(words $(ANALYSIS_MACRO_LIBS)) -ne $(words $(MACRO_NAMES)) ]; then \
	  echo "analysis: $(words $(ANALYSIS_MACRO_LIBS)) SRAM views in $(ANALYSIS_SIGNOFF)/power, not $(words $(MACRO_NAMES))"; \
	  exit 1; fi
	@mkdir -p $(ANALYSIS_OUT)
	@rm -f $(ANALYSIS_OUT)/power_groups.log $(ANALYSIS_OUT)/power_groups.txt
	@$(POWER_CHECK) inputs $(POWER_CHECK_ARGS)
	@echo "power of $(ANALYSIS_DEF) with the sign-off setup of $(ANALYSIS_SIGNOFF)"
	@cd $(FLOW_ROOT) && POWER_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" POWER_LIBS="$(POWER_LIBS_TT)" \
	  POWER_DEF=$(ANALYSIS_DEF) POWER_SPEF=$(ANALYSIS_SIGNOFF)/parasitics/TT.spef \
	  POWER_PORTS_SDC=$(ANALYSIS_SIGNOFF)/power/ports.sdc POWER_ACTIVITY=$(ANALYSIS_SIGNOFF)/activity/activity.tcl \
	  POWER_CLOCK_PORT=$(POWER_CLOCK_PORT) openroad -threads $(ANALYSIS_THREADS) -exit -no_splash scripts/power_groups.tcl \
	  > $(ANALYSIS_OUT)/power_groups.log 2>&1 \
	  || (grep -i "error" $(ANALYSIS_OUT)/power_groups.log | tail -5; echo "analysis: power run failed"; exit 1)
	@$(POWER_CHECK) report $(POWER_CHECK_ARGS) --power-log $(ANALYSIS_OUT)/power_groups.log \
	  --source "$(ANALYSIS_SOURCE)" --out $(ANALYSIS_OUT)/power_groups.txt

# CASES
# Each target must stop on a final DEF cut short in its nets, grid-hold-classes on an SR-3 log
# without its last line, power-groups on a sign-off report without its total, and on one whose
# total is 5% above what the layout draws. The last case runs the power report in full, about
# three and a half minutes.
ANALYSIS_CASES := $(ANALYSIS_OUT)/cases

# $(call expect_failure,NAME,TARGET,ARGUMENTS,MESSAGE) runs one target, which must fail and say
# MESSAGE, so that a failure for another reason does not count.
define expect_failure
if $(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/analysis.mk $(2) $(3) ANALYSIS_OUT=$(ANALYSIS_CASES)/$(1) \
    > $(ANALYSIS_CASES)/$(1).log 2>&1; then \
  echo "$(1): $(2) passed a bad input"; exit 1; \
elif grep -q "$(4)" $(ANALYSIS_CASES)/$(1).log; then \
  echo "$(1): $(2) rejected it as expected"; grep "$(4)" $(ANALYSIS_CASES)/$(1).log | head -1; \
else echo "$(1): $(2) failed without saying '$(4)'"; tail -5 $(ANALYSIS_CASES)/$(1).log; exit 1; fi
endef

analysis-cases:
	@$(call require_files,$(ANALYSIS_DEF) $(ANALYSIS_SIGNOFF)/report.json $(ANALYSIS_SR3_LOG))
	@mkdir -p $(ANALYSIS_CASES)
	@head -c 60000000 $(ANALYSIS_DEF) > $(ANALYSIS_CASES)/truncated.def
	@head -n -1 $(ANALYSIS_SR3_LOG) > $(ANALYSIS_CASES)/truncated.log
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(ANALYSIS_SIGNOFF)/report.json $(ANALYSIS_CASES)/no_total.json
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.05; \
	  json.dump(report, open(sys.argv[2], "w"))' $(ANALYSIS_SIGNOFF)/report.json $(ANALYSIS_CASES)/high_total.json
	@$(call expect_failure,hold_truncated_def,hold-classes,ANALYSIS_DEF=$(ANALYSIS_CASES)/truncated.def,no END DESIGN)
	@$(call expect_failure,hold_truncated_log,grid-hold-classes,ANALYSIS_SR3_LOG=$(ANALYSIS_CASES)/truncated.log,no write_sdc)
	@$(call expect_failure,power_truncated_def,power-groups,ANALYSIS_DEF=$(ANALYSIS_CASES)/truncated.def,no END DESIGN)
	@$(call expect_failure,power_no_total,power-groups,POWER_REPORT=$(ANALYSIS_CASES)/no_total.json,no power figures power_mw)
	@$(call expect_failure,power_high_total,power-groups,POWER_REPORT=$(ANALYSIS_CASES)/high_total.json,^FAIL total)
	@$(call expect_failure,ports_truncated_def,port-paths,ANALYSIS_DEF=$(ANALYSIS_CASES)/truncated.def,Incomplete def file)
	@$(call expect_failure,links_truncated_def,link-wire,ANALYSIS_DEF=$(ANALYSIS_CASES)/truncated.def,Incomplete def file)

# PORT PATHS
# The worst setup path at SS from every input and to every output of the final layout, with the
# distance from the pin to the register at its far end; paths longer than PORT_CROSSING um are
# listed apart.
PORT_CROSSING ?= 100

port-paths:
	@$(call require_files,$(ANALYSIS_DEF) $(ANALYSIS_SPEF))
	@mkdir -p $(ANALYSIS_OUT)
	@rm -f $(ANALYSIS_OUT)/port_paths.tsv
	@cd $(FLOW_ROOT) && KIT_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" KIT_LIBS="$(call cell_libs,SS) $(SYNTH_MACRO_LIBS)" \
	  PORT_DEF=$(ANALYSIS_DEF) PORT_SPEF=$(ANALYSIS_SPEF) PORT_OUT=$(ANALYSIS_OUT)/port_paths.tsv \
	  openroad -threads $(ANALYSIS_THREADS) -exit -no_splash scripts/port_paths.tcl \
	  > $(ANALYSIS_OUT)/port_paths.log 2>&1 || { tail -5 $(ANALYSIS_OUT)/port_paths.log; exit 1; }
	@test -s $(ANALYSIS_OUT)/port_paths.tsv || { echo "analysis: no port paths written"; exit 1; }
	@if grep -q "unconstrained" $(ANALYSIS_OUT)/port_paths.tsv; then \
	  grep "unconstrained" $(ANALYSIS_OUT)/port_paths.tsv; echo "analysis: unconstrained ports"; exit 1; fi
	@awk -F'\t' 'NR == 1 || $$4 > $(PORT_CROSSING)' $(ANALYSIS_OUT)/port_paths.tsv

# WIRE BY LINK GROUP
# Half-perimeter wire of the final layout's signal nets, by the set of units each net joins.
link-wire:
	@$(call require_files,$(ANALYSIS_DEF))
	@mkdir -p $(ANALYSIS_OUT)
	@rm -f $(ANALYSIS_OUT)/link_wire.tsv
	@cd $(FLOW_ROOT) && KIT_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" LINK_DEF=$(ANALYSIS_DEF) LINK_OUT=$(ANALYSIS_OUT)/link_wire.tsv \
	  openroad -threads $(ANALYSIS_THREADS) -exit -no_splash scripts/link_wire.tcl \
	  > $(ANALYSIS_OUT)/link_wire.log 2>&1 || { tail -5 $(ANALYSIS_OUT)/link_wire.log; exit 1; }
	@test -s $(ANALYSIS_OUT)/link_wire.tsv || { echo "analysis: no link wire written"; exit 1; }
	@head -16 $(ANALYSIS_OUT)/link_wire.tsv; tail -1 $(ANALYSIS_OUT)/link_wire.tsv

# SCAN ENABLE
# The worst setup and hold slack of the paths from scan_en at each corner of a sign-off run, in
# the mode that leaves scan_en free, on that run's own parasitics. SCAN_SLACK_SDC names the
# mode's constraints; under a case analysis on scan_en the script finds no path and fails.
SCAN_SLACK_SDC     ?= constraints/aoa_scan.sdc
SCAN_SLACK_CORNERS ?= SS TT FF

.PHONY: scan-en-slack scan-en-slack-fails

scan-en-slack:
	@$(call require_files,$(ANALYSIS_DEF) $(foreach corner,$(SCAN_SLACK_CORNERS),$(ANALYSIS_SIGNOFF)/parasitics/$(corner).spef))
	@mkdir -p $(ANALYSIS_OUT)/scan_en
	@$(foreach corner,$(SCAN_SLACK_CORNERS),\
	  cd $(FLOW_ROOT) && KIT_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" KIT_LIBS="$(call cell_libs,$(corner)) $(SYNTH_MACRO_LIBS)" \
	    SCAN_DEF=$(ANALYSIS_DEF) SCAN_SPEF=$(ANALYSIS_SIGNOFF)/parasitics/$(corner).spef SCAN_SDC=$(SCAN_SLACK_SDC) \
	    SCAN_CORNER=$(corner) SCAN_OUT=$(ANALYSIS_OUT)/scan_en/$(corner).tsv \
	    openroad -threads $(ANALYSIS_THREADS) -exit -no_splash scripts/scan_en_slack.tcl \
	    > $(ANALYSIS_OUT)/scan_en/$(corner).log 2>&1 || { tail -3 $(ANALYSIS_OUT)/scan_en/$(corner).log; exit 1; }; \
	  test -s $(ANALYSIS_OUT)/scan_en/$(corner).tsv || { echo "analysis: no scan_en slack at $(corner)"; exit 1; };)
	@{ head -n 1 $(ANALYSIS_OUT)/scan_en/$(firstword $(SCAN_SLACK_CORNERS)).tsv; \
	  for corner in $(SCAN_SLACK_CORNERS); do tail -n +2 $(ANALYSIS_OUT)/scan_en/$$corner.tsv; done; } \
	  | tee $(ANALYSIS_OUT)/scan_en.tsv

scan-en-slack-fails:
	@mkdir -p $(ANALYSIS_CASES)
	@$(call expect_failure,scan_en_case_analysis,scan-en-slack,SCAN_SLACK_SDC=constraints/aoa_shift.sdc SCAN_SLACK_CORNERS=SS,scan_en has no setup path)
