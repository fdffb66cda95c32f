# PATHS
FLOW_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/tools/tools.mk

SYNTH_DIR      := $(FLOW_ROOT)/build/synth
FLOW_DIR       := $(FLOW_ROOT)/build/flow
FLOW_RESULTS   := $(FLOW_DIR)/results/asap7/aoa/base
FLOW_THREADS   ?= 8
PYTHON         ?= python3

AOA_RTL        ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*_pkg.sv)) \
                  $(filter-out %_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))

# KIT
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
KIT_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES    := fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
MACRO_LEFS     := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
cell_libs       = $(foreach vt,LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SYNTH_CELL_LIBS  := $(call cell_libs,SS)
SYNTH_MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(m).lib)

# UNITS
# Modules kept through synthesis, so that every cell carries its unit in its name.
SYNTH_KEEP     := aoa_ingress aoa_interp aoa_covar aoa_jacobi aoa_seq aoa_egress

# BARRED CELLS
# The platform's own list, flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1), latches
# and SLVT flops. Flops and clock gates stay LVT.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SCAN_DONT_USE     := DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* DFFLQN* *DFF*_ASAP7_75t_SL
SYNTH_DONT_USE    := $(filter-out ICG*,$(PLATFORM_DONT_USE)) $(SCAN_DONT_USE) ICG*_ASAP7_75t_SL
LAYOUT_DONT_USE   := $(PLATFORM_DONT_USE) $(SCAN_DONT_USE)

# LAYOUT SETTINGS
LAYOUT_CONFIG  := $(FLOW_ROOT)/flow/config.mk
LAYOUT_WORK    := $(FLOW_DIR)
LAYOUT_THREADS := $(FLOW_THREADS)
LAYOUT_ROOT    := $(FLOW_ROOT)
LAYOUT_NETLIST := $(SYNTH_DIR)/aoa.v

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes: each stamp file is rewritten
# only when the hashes it lists differ.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo "$(2)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: synth floorplan place ci-flow early equivalence flow-checks check-floorplan-cases check-pin-cases placement-variant \
        check-flow-cases FORCE
FORCE:

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(AOA_RTL) $(FLOW_ROOT)/constraints/*.sdc $(TOOLS_DIR)/synth.tcl,$(SYNTH_DONT_USE) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_EFFORT) $(SYNTH_KEEP))

$(SYNTH_DIR)/aoa.v: $(SYNTH_DIR)/inputs.sha256
	@date +%s > $(SYNTH_DIR)/start
	$(call run_synthesis,$(SYNTH_DIR),aoa,$(AOA_RTL),constraints/aoa_func.sdc,$(FLOW_THREADS))
	$(PYTHON) scripts/unit_cells.py $(SYNTH_DIR)/aoa.v > $(SYNTH_DIR)/unit_cells.txt
	@echo "synthesis: $$(( $$(date +%s) - $$(cat $(SYNTH_DIR)/start) )) s" | tee $(SYNTH_DIR)/runtime.txt
	@cat $(SYNTH_DIR)/unit_cells.txt

synth: $(SYNTH_DIR)/aoa.v

# FLOORPLAN
# Outline, scan swap, macros, pins, taps and power grid.
FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/,config.mk die.tcl scan_swap.tcl macros.tcl regions.tcl pins.tcl pdn.tcl pdn_stacks.tcl write_floorplan.tcl)

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/aoa.v FORCE
	$(call stamp,$(SYNTH_DIR)/aoa.v $(FLOW_ROOT)/constraints/*.sdc $(FLOORPLAN_SCRIPTS),$(LAYOUT_DONT_USE))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	@mkdir -p $(FLOW_RESULTS) && date +%s > $(FLOW_DIR)/floorplan.start
	cp $(SYNTH_DIR)/aoa.v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/aoa_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call run_layout,do-1_synth do-floorplan)
	@echo "floorplan: $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/floorplan.start) )) s" | tee $(FLOW_DIR)/floorplan.runtime

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# GLOBAL PLACEMENT, SCAN STITCHING AND SPARE CELLS
$(FLOW_DIR)/global_place.sha256: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/port_buffers.tcl \
	  $(FLOW_ROOT)/flow/spare_cells.tcl,)

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/global_place.sha256
	@date +%s > $(FLOW_DIR)/global_place.start
	$(call run_layout,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_DIR)/placed_gp.def
	@echo "global placement: $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/global_place.start) )) s" | tee $(FLOW_DIR)/global_place.runtime

# DETAILED PLACEMENT
$(FLOW_DIR)/detail_place.sha256: $(FLOW_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/write_placed.tcl,)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_DIR)/detail_place.sha256
	@date +%s > $(FLOW_DIR)/detail_place.start
	$(call run_layout,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $(FLOW_RESULTS)/3_5_place_dp.def $(FLOW_DIR)/placed.def
	@echo "detailed placement: $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/detail_place.start) )) s" | tee $(FLOW_DIR)/detail_place.runtime

# PLACEMENT REPORT
# Timing at the slow corner in both modes, and a picture, from the placed DEF.
$(FLOW_DIR)/place_report/timing_func.txt: $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/report_place.tcl
	@mkdir -p $(dir $@)
	@for mode in func shift; do \
	  QT_QPA_PLATFORM=offscreen REPORT_MODE=$$mode REPORT_DIR=$(dir $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PLACED_DEF=$(FLOW_RESULTS)/3_5_place_dp.def KIT_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" \
	    KIT_LIBS="$(call cell_libs,SS) $(SYNTH_MACRO_LIBS)" \
	    openroad -threads $(FLOW_THREADS) -exit -no_splash $(FLOW_ROOT)/flow/report_place.tcl \
	    > $(dir $@)/report_$$mode.log 2>&1 || (tail -30 $(dir $@)/report_$$mode.log; exit 1); \
	done
	@cat $(dir $@)/timing_func.txt $(dir $@)/timing_shift.txt

place: $(FLOW_DIR)/place_report/timing_func.txt

# CHECKS
# Flow checks: constraints against the netlist in every mode, macros and supplies, then the
# floorplan and scan targets. $(call flow_checks,DEF,GRID,LEGAL) judges one layout; the grid is
# traced only where every cell stands on a row.
CHECK_ENV = KIT_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" KIT_LIBS="$(call cell_libs,SS) $(SYNTH_MACRO_LIBS)"
CHECK_RUN = openroad -threads $(FLOW_THREADS) -exit -no_splash

define check_one
	$(CHECK_ENV) CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_LEVEL=$(3) CHECK_LAYOUT=$(4) CHECK_GRID=$(5) \
	  CHECK_LEGAL=$(6) $(CHECK_RUN) -log $(7) $(FLOW_ROOT)/scripts/check_flow.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h "^aoa check\|^  " $(7) | head -40; \
	  if grep -q "STA-[0-9]*\] .* not found" $(7); then grep "not found" $(7); status=1; fi; \
	  if [ $$status -ne 0 ]; then echo "flow check failed: $(7)"; exit 1; fi
endef

define flow_checks
	@mkdir -p $(FLOW_DIR)/checks
	@$(call check_one,$(FLOW_RESULTS)/2_floorplan.def,constraints/aoa_flow.sdc,match,1,1,0,$(FLOW_DIR)/checks/floorplan.log)
	@$(call check_one,$(1),constraints/aoa_flow.sdc,all,1,$(2),$(3),$(FLOW_DIR)/checks/layout.log)
	@$(call check_one,$(1),constraints/aoa_func.sdc,clocks,0,0,0,$(FLOW_DIR)/checks/func.log)
	@$(call check_one,$(1),constraints/aoa_shift.sdc,match,0,0,0,$(FLOW_DIR)/checks/shift.log)
	$(call floorplan_check,$(1))
endef

# $(call floorplan_check,DEF) holds one layout to the floorplan and scan targets. An ECO names
# the spare cells it used in FLOORPLAN_USED_SPARES, since those drive nets, and its start layout
# in FLOORPLAN_REGIONS_DEF, whose units own the regions that the unmoved spares were placed in.
FLOORPLAN_USED_SPARES ?=
FLOORPLAN_REGIONS_DEF ?=
floorplan_check = $(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $(1) \
  --floorplan-def $(FLOW_RESULTS)/2_1_floorplan_sized.def --config $(LAYOUT_CONFIG) \
  --lef $(KIT_LEFS) $(MACRO_LEFS) $(if $(FLOORPLAN_USED_SPARES),--used-spares $(FLOORPLAN_USED_SPARES)) \
  $(if $(FLOORPLAN_REGIONS_DEF),--regions-def $(FLOORPLAN_REGIONS_DEF))

ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call flow_checks,$(FLOW_RESULTS)/3_3_place_gp.def,0,0)

flow-checks: place
	$(call flow_checks,$(FLOW_RESULTS)/3_5_place_dp.def,1,1)

# The placed DEF for the early constraint check; placed_gp.def is the one of global placement.
early: place
	@echo "placed design: $(FLOW_DIR)/placed.def"

# EQUIVALENCE
# The last netlist of the flow is proved against the RTL in two steps: the netlist of synthesis
# against the RTL, guided by the stages of synthesis, then the layout netlist against the
# netlist of synthesis, register by register. scan_en is held at 0 and the scan outputs are
# taken off every side. The checker refuses paths through links and inputs in its own folder,
# so it runs in the real build folder with its inputs one level down.
EQ_STAGE       ?= 3_3_place_gp
EQ_DIR         := $(FLOW_ROOT)/build/eq
EQ_WALL_S      ?= 1800
EQUIV_THREADS  ?= $(FLOW_THREADS)
EQ_LIBS         = $(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),in/libs/$(notdir $(lib)))

export EQ_SYNTH_JOB = $(call equivalence_job,in/reference.v,in/synthesis.v,in/reference.v.boxes,aoa,$(EQ_LIBS),clk,scan_en: 0,rst_n: 0,in/stages,$(EQ_WALL_S))
export EQ_LAYOUT_JOB = $(call netlist_job,in/synthesis.v,in/layout.v,aoa,$(EQ_LIBS),clk,scan_en: 0,$(EQ_WALL_S))

equivalence: $(FLOW_RESULTS)/$(EQ_STAGE).odb
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in/libs
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cp $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(EQ_DIR)/in/libs/
	$(call write_reference,$(EQ_DIR)/in/reference.v,aoa,$(AOA_RTL),scan_out)
	$(PYTHON) scripts/remove_ports.py $(SYNTH_DIR)/aoa.v $(EQ_DIR)/in/synthesis.v scan_out
	$(PYTHON) scripts/remove_ports.py $(FLOW_RESULTS)/$(EQ_STAGE).v $(EQ_DIR)/in/layout.v scan_out
	@printf '%s\n' "$$EQ_SYNTH_JOB" > $(EQ_DIR)/synthesis.yaml
	@printf '%s\n' "$$EQ_LAYOUT_JOB" > $(EQ_DIR)/layout.yaml
	$(call run_equivalence,$$(realpath $(EQ_DIR)),synthesis.yaml)
	$(call run_equivalence,$$(realpath $(EQ_DIR)),layout.yaml)

# CHECKER TEST
# Each case edits the placed DEF and must make the floorplan check fail.
FLOORPLAN_CASES := $(wildcard $(FLOW_ROOT)/tests/cases/floorplan_*.awk)

check-floorplan-cases: place
	@mkdir -p $(FLOW_DIR)/cases
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .awk); \
	  awk -f $$case $(FLOW_RESULTS)/3_5_place_dp.def > $(FLOW_DIR)/cases/$$name.def; \
	  if $(call floorplan_check,$(FLOW_DIR)/cases/$$name.def) > $(FLOW_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad floorplan"; exit 1; \
	  else \
	    echo "$$name: rejected as expected"; grep "^FAIL" $(FLOW_DIR)/cases/$$name.log | head -3; \
	  fi; \
	done

# Each case runs the pin script on a copy of the floorplan database and must make it stop on two
# ports that share a track. The script must first pass on the copy as it stands.
PIN_CASES    := $(wildcard $(FLOW_ROOT)/tests/cases/pins_*.tcl)
PIN_CASE_DIR := $(FLOW_DIR)/pin_cases
pin_case      = PIN_DB=$(PIN_CASE_DIR)/2_2_floorplan_macro.odb PIN_CASE=$(1) PIN_SCRIPT=$(FLOW_ROOT)/flow/pins.tcl \
  $(call run_layout_script,$(FLOW_ROOT)/tests/pin_case.tcl,$(2))

check-pin-cases: $(FLOW_RESULTS)/2_floorplan.odb
	@test -n "$(PIN_CASES)" || { echo "no pin cases in tests/cases"; exit 1; }
	@mkdir -p $(PIN_CASE_DIR)
	@cp $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(PIN_CASE_DIR)/
	@if $(call pin_case,,$(PIN_CASE_DIR)/as_planned.log); then \
	  echo "pin script: passes on the floorplan as it stands"; \
	else \
	  echo "pin script: stops on the floorplan as it stands, see $(PIN_CASE_DIR)/as_planned.log"; exit 1; \
	fi
	@for case in $(PIN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  if $(call pin_case,$$case,$(PIN_CASE_DIR)/$$name.log); then \
	    echo "$$name: the pin script passed two ports on one track"; exit 1; \
	  elif grep -q "share one .* track" $(PIN_CASE_DIR)/$$name.log; then \
	    echo "$$name: rejected as expected"; grep "share one" $(PIN_CASE_DIR)/$$name.log; \
	  else \
	    echo "$$name: the pin script stopped for another reason, see $(PIN_CASE_DIR)/$$name.log"; exit 1; \
	  fi; \
	done

# Each case edits the placed DEF of global placement or the layout constraints, and must make
# the flow checks fail.
FLOW_DEF_CASES := $(wildcard $(FLOW_ROOT)/tests/cases/flow_*.awk)
FLOW_SDC_CASES := $(wildcard $(FLOW_ROOT)/tests/cases/flow_*.sdc)

check-flow-cases: $(FLOW_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(FLOW_DIR)/cases
	@for case in $(FLOW_DEF_CASES); do \
	  name=$$(basename $$case .awk); \
	  awk -f $$case $(FLOW_DIR)/placed_gp.def > $(FLOW_DIR)/cases/$$name.def; \
	  if ($(call check_one,$(FLOW_DIR)/cases/$$name.def,constraints/aoa_flow.sdc,match,1,0,0,$(FLOW_DIR)/cases/$$name.log)) > /dev/null; \
	  then echo "$$name: the flow checks passed a bad layout"; exit 1; \
	  else echo "$$name: rejected as expected"; grep "FAIL" $(FLOW_DIR)/cases/$$name.log | head -3; fi; \
	done
	@for case in $(FLOW_SDC_CASES); do \
	  name=$$(basename $$case .sdc); \
	  if ($(call check_one,$(FLOW_DIR)/placed_gp.def,$$case,all,0,0,0,$(FLOW_DIR)/cases/$$name.log)) > /dev/null; \
	  then echo "$$name: the flow checks passed bad constraints"; exit 1; \
	  else echo "$$name: rejected as expected"; grep "FAIL\|not found" $(FLOW_DIR)/cases/$$name.log | head -3; fi; \
	done

# PLACEMENT VARIANTS
# Global placement without timing on the floorplan database, keeping only the fences named in
# PLACEMENT_FENCES, to judge a set of fences by its wire.
PLACEMENT_ODB    ?= $(FLOW_RESULTS)/2_floorplan.odb
PLACEMENT_FENCES ?= west_ports egress east_ports

placement-variant: $(PLACEMENT_ODB)
	@mkdir -p $(FLOW_DIR)/variants
	@PLACEMENT_ODB=$(PLACEMENT_ODB) PLACEMENT_FENCES="$(PLACEMENT_FENCES)" \
	  $(call run_layout_script,$(FLOW_ROOT)/scripts/placement_variant.tcl,$(FLOW_DIR)/variants/placement.log) \
	  || { tail -5 $(FLOW_DIR)/variants/placement.log; exit 1; }
	@grep "GPL-1018\|aoa span" $(FLOW_DIR)/variants/placement.log
