# PATHS
L3_SYNTH_DIR       := $(L3_DIR)/synth
L3_FLOW_DIR        := $(L3_DIR)/flow
L3_FLOW_RESULTS    := $(L3_FLOW_DIR)/results/asap7/aoa_l3/base
L3_BACKEND_DIR     := $(L3_DIR)/backend
L3_NETLIST         := $(L3_SYNTH_DIR)/aoa_l3.v
L3_FLOW_SCRIPTS    := $(FLOW_ROOT)/l3/flow

.PHONY: l3-synth

# SYNTHESIS
# The derivative's RTL as l3-src writes it. L3_RTL_DIR may name another folder while the
# patches are written, with L3_RTL_READY left empty.
L3_RTL_DIR   ?= $(L3_SRC)/rtl
L3_RTL_READY ?= $(L3_SRC)/applied
L3_RTL        = $(sort $(wildcard $(L3_RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(L3_RTL_DIR)/*.sv)))

$(L3_SYNTH_DIR)/inputs.sha256: $(L3_RTL_READY) FORCE
	@test -n "$(L3_RTL)" || { echo "l3-synth: no RTL in $(L3_RTL_DIR)"; exit 1; }
	$(call stamp,$(L3_RTL) $(FLOW_ROOT)/constraints/*.sdc $(TOOLS_DIR)/synth.tcl,$(SYNTH_DONT_USE) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_EFFORT) $(SYNTH_KEEP))

$(L3_NETLIST): $(L3_SYNTH_DIR)/inputs.sha256
	@date +%s > $(L3_SYNTH_DIR)/start
	$(call run_synthesis,$(L3_SYNTH_DIR),aoa_l3,$(L3_RTL),constraints/aoa_func.sdc,$(FLOW_THREADS))
	mv $(L3_SYNTH_DIR)/aoa.v $@
	$(PYTHON) scripts/unit_cells.py $@ > $(L3_SYNTH_DIR)/unit_cells.txt
	@echo "synthesis: $$(( $$(date +%s) - $$(cat $(L3_SYNTH_DIR)/start) )) s" | tee $(L3_SYNTH_DIR)/runtime.txt
	@cat $(L3_SYNTH_DIR)/unit_cells.txt

l3-synth: $(L3_NETLIST)

# LAYOUT SETTINGS
# The release's flow and scripts, with the derivative's settings, outline, pins and grid.
L3_LAYOUT_CONFIG  := $(L3_FLOW_SCRIPTS)/config.mk
L3_M8_PITCH       ?= 10.8
L3_MACRO_M5_PITCH ?= 2.7
L3_GRID_SETTINGS   = L3_M8_PITCH=$(L3_M8_PITCH) L3_MACRO_M5_PITCH=$(L3_MACRO_M5_PITCH)
l3_layout          = $(call run_layout,DESIGN_CONFIG=$(L3_LAYOUT_CONFIG) WORK_HOME=$(1) AOA_NETLIST=$(L3_NETLIST) \
                       $(L3_GRID_SETTINGS) $(2))

.PHONY: l3-floorplan l3-place l3-ci-flow l3-flow-checks

# FLOORPLAN
L3_FLOORPLAN_SCRIPTS := $(addprefix $(L3_FLOW_SCRIPTS)/,config.mk die.tcl macros.tcl pins.tcl pdn.tcl) \
                        $(addprefix $(FLOW_ROOT)/flow/,scan_swap.tcl macros.tcl regions.tcl pins.tcl pdn_stacks.tcl write_floorplan.tcl)

$(L3_FLOW_DIR)/floorplan.sha256: $(L3_NETLIST) FORCE
	$(call stamp,$(L3_NETLIST) $(FLOW_ROOT)/constraints/*.sdc $(L3_FLOORPLAN_SCRIPTS),$(LAYOUT_DONT_USE) $(L3_GRID_SETTINGS))

$(L3_FLOW_RESULTS)/2_floorplan.odb: $(L3_FLOW_DIR)/floorplan.sha256
	@mkdir -p $(L3_FLOW_RESULTS) && date +%s > $(L3_FLOW_DIR)/floorplan.start
	cp $(L3_NETLIST) $(L3_FLOW_RESULTS)/1_2_yosys.v
	cp constraints/aoa_flow.sdc $(L3_FLOW_RESULTS)/1_2_yosys.sdc
	$(call l3_layout,$(L3_FLOW_DIR),do-1_synth do-floorplan)
	@echo "floorplan: $$(( $$(date +%s) - $$(cat $(L3_FLOW_DIR)/floorplan.start) )) s" | tee $(L3_FLOW_DIR)/floorplan.runtime
	@grep -h "^aoa_l3 die\|^aoa band\|^aoa region\|^aoa_l3 band" $(L3_FLOW_DIR)/logs/asap7/aoa_l3/base/2_*.log

l3-floorplan: $(L3_FLOW_RESULTS)/2_floorplan.odb

# GLOBAL PLACEMENT, SCAN STITCHING AND SPARE CELLS
$(L3_FLOW_DIR)/global_place.sha256: $(L3_FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(L3_FLOW_RESULTS)/2_floorplan.odb $(L3_FLOW_RESULTS)/2_floorplan.sdc $(L3_LAYOUT_CONFIG) \
	  $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl port_buffers.tcl spare_cells.tcl),)

$(L3_FLOW_RESULTS)/3_3_place_gp.odb: $(L3_FLOW_DIR)/global_place.sha256
	@date +%s > $(L3_FLOW_DIR)/global_place.start
	$(call l3_layout,$(L3_FLOW_DIR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(L3_FLOW_RESULTS)/3_3_place_gp.def $(L3_FLOW_DIR)/placed_gp.def
	@echo "global placement: $$(( $$(date +%s) - $$(cat $(L3_FLOW_DIR)/global_place.start) )) s" | tee $(L3_FLOW_DIR)/global_place.runtime

# DETAILED PLACEMENT
$(L3_FLOW_DIR)/detail_place.sha256: $(L3_FLOW_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$(L3_FLOW_RESULTS)/3_3_place_gp.odb $(L3_LAYOUT_CONFIG) $(FLOW_ROOT)/flow/write_placed.tcl,)

$(L3_FLOW_RESULTS)/3_place.odb: $(L3_FLOW_DIR)/detail_place.sha256
	@date +%s > $(L3_FLOW_DIR)/detail_place.start
	$(call l3_layout,$(L3_FLOW_DIR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $(L3_FLOW_RESULTS)/3_5_place_dp.def $(L3_FLOW_DIR)/placed.def
	@echo "detailed placement: $$(( $$(date +%s) - $$(cat $(L3_FLOW_DIR)/detail_place.start) )) s" | tee $(L3_FLOW_DIR)/detail_place.runtime

# PLACEMENT REPORT
# Timing at the slow corner in both modes, with ideal clocks, and a picture, from the placed DEF.
L3_PLACE_REPORT := $(L3_FLOW_DIR)/place_report

$(L3_PLACE_REPORT)/timing_func.txt: $(L3_FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/report_place.tcl
	@mkdir -p $(dir $@)
	@for mode in func shift; do \
	  QT_QPA_PLATFORM=offscreen REPORT_MODE=$$mode REPORT_DIR=$(dir $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PLACED_DEF=$(L3_FLOW_RESULTS)/3_5_place_dp.def KIT_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" \
	    KIT_LIBS="$(call cell_libs,SS) $(SYNTH_MACRO_LIBS)" \
	    openroad -threads $(FLOW_THREADS) -exit -no_splash $(FLOW_ROOT)/flow/report_place.tcl \
	    > $(dir $@)/report_$$mode.log 2>&1 || (tail -30 $(dir $@)/report_$$mode.log; exit 1); \
	done
	@cat $(dir $@)/timing_func.txt $(dir $@)/timing_shift.txt

l3-place: $(L3_PLACE_REPORT)/timing_func.txt

# DROP ANALYSIS
# Static drop of both rails with the release's drop analysis (grid/drop.tcl, grid/drop_paths.py).
# Until a sign-off run of the derivative gives its own workload power (L3_DROP_POWER), the power
# of each instance comes from a release sign-off table by unit and kind, its dynamic part raised
# by the job rate (power_table.py), at the bench's job interval where the function checks set
# one. The SRAMs' fixed figures of the limits come on top. The run fails when the worse rail drops
# more than the goal.
L3_DROP_DEF         ?= $(L3_FLOW_RESULTS)/3_5_place_dp.def
L3_DROP_RELEASE     ?= $(GRID_DROP_SIGNOFF)/power/instances.tsv
L3_DROP_POWER       ?=
L3_DROP_OUT         ?= $(L3_BACKEND_DIR)/drop
L3_DROP_GOAL_PCT    ?= 2.25
L3_RELEASE_INTERVAL := 17700
L3_DROP_INTERVAL    ?= $(if $(L3_JOB_INTERVAL),$(L3_JOB_INTERVAL),12900)
L3_MACRO_MW          = $(shell $(PYTHON) -c 'import sys, tomllib; print(" ".join(f"{k} {v}" for k, v in \
                         tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' $(FLOW_ROOT)/signoff/aoa_l3.limits.toml)

.PHONY: l3-drop
l3-drop:
	@test -s $(L3_DROP_DEF) || { echo "l3-drop: no layout $(L3_DROP_DEF)"; exit 1; }
	@test -n "$(L3_MACRO_MW)" || { echo "l3-drop: no SRAM power in the limits"; exit 1; }
	@mkdir -p $(L3_DROP_OUT)
	@if [ -n "$(L3_DROP_POWER)" ]; then \
	  test -s $(L3_DROP_POWER) || { echo "l3-drop: no power table $(L3_DROP_POWER)"; exit 1; }; \
	  cp $(L3_DROP_POWER) $(L3_DROP_OUT)/power.tsv; echo "l3-drop: instance power of $(L3_DROP_POWER)"; \
	else \
	  test -s $(L3_DROP_RELEASE) || { echo "l3-drop: no release power table $(L3_DROP_RELEASE)"; exit 1; }; \
	  $(PYTHON) $(L3_FLOW_SCRIPTS)/power_table.py --release $(L3_DROP_RELEASE) --def $(L3_DROP_DEF) \
	    --scale $$($(PYTHON) -c 'print($(L3_RELEASE_INTERVAL) / $(L3_DROP_INTERVAL))') --out $(L3_DROP_OUT)/power.tsv \
	    || exit 1; \
	fi
	@for net in VDD VSS; do \
	  volts=$$( [ $$net = VDD ] && echo 0.7 || echo 0 ); \
	  DROP_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" DROP_DEF=$(L3_DROP_DEF) DROP_NET=$$net DROP_OUT=$(L3_DROP_OUT) \
	    DROP_OHMS="$(GRID_DROP_OHMS)" DROP_VOLTS=0.7 DROP_MACRO_MW="$(L3_MACRO_MW)" DROP_SPICE=1 \
	    DROP_POWER=$(L3_DROP_OUT)/power.tsv DROP_STRAPS= \
	    openroad -threads $(GRID_DROP_THREADS) -exit -no_splash $(FLOW_ROOT)/grid/drop.tcl > $(L3_DROP_OUT)/$$net.log 2>&1 \
	    || { tail -5 $(L3_DROP_OUT)/$$net.log; exit 1; }; \
	  grep -h "^drop:\|Percentage" $(L3_DROP_OUT)/$$net.log; \
	  OMP_NUM_THREADS=$(GRID_DROP_THREADS) OPENBLAS_NUM_THREADS=$(GRID_DROP_THREADS) $(PYTHON) $(FLOW_ROOT)/grid/drop_paths.py \
	    --spice $(L3_DROP_OUT)/$$net.sp --voltages $(L3_DROP_OUT)/$$net.voltage.csv \
	    --power $(L3_DROP_OUT)/power.tsv --supply $$volts > $(L3_DROP_OUT)/$$net.txt \
	    || { tail -3 $(L3_DROP_OUT)/$$net.txt; exit 1; }; \
	  sed -n '/^worst places/,/^ *3 /p' $(L3_DROP_OUT)/$$net.txt; \
	done
	@rm -f $(L3_DROP_OUT)/*.sp $(L3_DROP_OUT)/*.current.csv
	@$(PYTHON) -c 'import re, sys; \
	  worst = {net: float(re.search(r"^ +1 +\S+ +(\S+) ", open(f"$(L3_DROP_OUT)/{net}.txt").read(), re.M).group(1)) \
	           for net in ("VDD", "VSS")}; \
	  print("l3-drop: VDD %.2f%%, VSS %.2f%%, goal %s%% on the worse rail" % (worst["VDD"], worst["VSS"], "$(L3_DROP_GOAL_PCT)")); \
	  sys.exit(max(worst.values()) > $(L3_DROP_GOAL_PCT))'

# CHECKS
# The release's flow checks, and its floorplan and scan check held to the derivative's outline and
# to the bands that its floorplan derived. L3_DIE is the outline frozen in l3/flow/die.tcl, so the
# check holds a layout to it rather than to its own floorplan.
L3_BANDS_LOG = $(L3_FLOW_DIR)/logs/asap7/aoa_l3/base/2_2_floorplan_macro.log
L3_DIE      ?= 281.340 140.670
l3_floorplan_check = $(PYTHON) $(L3_FLOW_SCRIPTS)/check_floorplan.py --bands-log $(L3_BANDS_LOG) \
  $(if $(L3_DIE),--die $(L3_DIE)) --def $(1) --floorplan-def $(L3_FLOW_RESULTS)/2_1_floorplan_sized.def \
  --config $(L3_LAYOUT_CONFIG) --lef $(KIT_LEFS) $(MACRO_LEFS)

define l3_flow_checks
	@mkdir -p $(L3_FLOW_DIR)/checks
	@$(call check_one,$(L3_FLOW_RESULTS)/2_floorplan.def,constraints/aoa_flow.sdc,match,1,1,0,$(L3_FLOW_DIR)/checks/floorplan.log)
	@$(call check_one,$(1),constraints/aoa_flow.sdc,all,1,$(2),$(3),$(L3_FLOW_DIR)/checks/layout.log)
	@$(call check_one,$(1),constraints/aoa_func.sdc,clocks,0,0,0,$(L3_FLOW_DIR)/checks/func.log)
	@$(call check_one,$(1),constraints/aoa_shift.sdc,match,0,0,0,$(L3_FLOW_DIR)/checks/shift.log)
	$(call l3_floorplan_check,$(1))
endef

l3-ci-flow: $(L3_FLOW_RESULTS)/3_3_place_gp.odb
	$(call l3_flow_checks,$(L3_FLOW_RESULTS)/3_3_place_gp.def,0,0)

l3-flow-checks: l3-place
	$(call l3_flow_checks,$(L3_FLOW_RESULTS)/3_5_place_dp.def,1,1)

# Each release case edits the placed DEF and must make the check fail on the derivative too.
.PHONY: l3-check-floorplan-cases
l3-check-floorplan-cases: l3-place
	@mkdir -p $(L3_FLOW_DIR)/cases
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .awk); \
	  awk -f $$case $(L3_FLOW_RESULTS)/3_5_place_dp.def > $(L3_FLOW_DIR)/cases/$$name.def; \
	  if cmp -s $(L3_FLOW_RESULTS)/3_5_place_dp.def $(L3_FLOW_DIR)/cases/$$name.def; then \
	    echo "$$name: the case leaves the derivative's DEF unchanged"; exit 1; fi; \
	  if $(call l3_floorplan_check,$(L3_FLOW_DIR)/cases/$$name.def) > $(L3_FLOW_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad floorplan"; exit 1; \
	  else \
	    echo "$$name: rejected as expected"; grep "^FAIL" $(L3_FLOW_DIR)/cases/$$name.log | head -3; \
	  fi; \
	done

# ROUTE GATE
# The clock tree, routing and GDS stages stand in l3/layout.mk. This check reads the global route
# reports of that work folder, and fails unless global route left no overflow and setup lies within
# 5% of the period, the condition for starting detailed routing. The routing stage runs it
# between global and detailed routing.
L3_BACKEND_RESULTS := $(L3_BACKEND_DIR)/results/asap7/aoa_l3/backend
L3_BACKEND_REPORTS := $(L3_BACKEND_DIR)/reports/asap7/aoa_l3/backend
L3_BACKEND_LOGS    := $(L3_BACKEND_DIR)/logs/asap7/aoa_l3/backend
L3_FINAL_DEF       := $(L3_BACKEND_RESULTS)/6_final.def
L3_ROUTE_SETUP_LIMIT ?= 59

.PHONY: l3-route-ready l3-floorplan-check l3-placement-picture l3-layout-picture
l3_route_ready = $(PYTHON) $(L3_FLOW_SCRIPTS)/route_ready.py --layers $(L3_BACKEND_REPORTS)/5_1_grt_layers.txt \
                   --log $(L3_BACKEND_LOGS)/5_1_grt.log --setup-limit $(L3_ROUTE_SETUP_LIMIT)

l3-route-ready:
	$(l3_route_ready)

l3-floorplan-check:
	@test -s $(L3_FINAL_DEF) || { echo "l3-floorplan-check: no final layout $(L3_FINAL_DEF)"; exit 1; }
	$(call l3_floorplan_check,$(L3_FINAL_DEF))

# PICTURES
# Placement by unit with the macros named, from the final DEF unless L3_PICTURE_DEF names another,
# and the layout and the global router's congestion.
L3_PICTURE_DIR ?= $(L3_BACKEND_DIR)/pictures
L3_PICTURE_DEF ?= $(L3_FINAL_DEF)

l3-placement-picture:
	@test -s $(L3_PICTURE_DEF) || { echo "l3-placement-picture: no layout $(L3_PICTURE_DEF)"; exit 1; }
	@mkdir -p $(L3_PICTURE_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/placement_picture.py --def $(L3_PICTURE_DEF) --lef $(KIT_LEFS) $(MACRO_LEFS) \
	  --out $(L3_PICTURE_DIR)/placement.png

l3-layout-picture:
	@test -s $(L3_FINAL_DEF) || { echo "l3-layout-picture: no final layout $(L3_FINAL_DEF)"; exit 1; }
	@mkdir -p $(L3_PICTURE_DIR)/global_route
	PICTURE_DEF=$(L3_FINAL_DEF) PICTURE_DIR=$(L3_PICTURE_DIR) $(PICTURE_TOOL) > $(L3_PICTURE_DIR)/layout.log 2>&1
	ROUTER_ODB=$(L3_BACKEND_RESULTS)/5_1_grt.odb GCELL_FILE=$(L3_PICTURE_DIR)/global_route/gcells.txt \
	  $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/scripts/router_gcells.tcl \
	  > $(L3_PICTURE_DIR)/global_route/gcells.log 2>&1
	PICTURE_DEF=$(L3_BACKEND_RESULTS)/5_1_grt.def PICTURE_DIR=$(L3_PICTURE_DIR)/global_route \
	  PICTURE_GCELLS=$(L3_PICTURE_DIR)/global_route/gcells.txt $(PICTURE_TOOL) > $(L3_PICTURE_DIR)/congestion.log 2>&1
	cp $(L3_PICTURE_DIR)/global_route/congestion.png $(L3_PICTURE_DIR)/congestion.png
	@ls -l $(L3_PICTURE_DIR)/*.png

# ROUTED TIMING
# Setup and hold of the final layout on its extracted wires, with the tree built, one corner a session.
# Each mode reads the constraints that the sign-off reads for it.
L3_TIMING_DIR       := $(L3_BACKEND_DIR)/timing
L3_TIMING_SDC_func  := constraints/aoa_func.sdc
L3_TIMING_SDC_shift := constraints/aoa_scan.sdc

.PHONY: l3-routed-timing
l3-routed-timing:
	@test -s $(L3_FINAL_DEF) || { echo "l3-routed-timing: no final layout $(L3_FINAL_DEF)"; exit 1; }
	@mkdir -p $(L3_TIMING_DIR)
	@for corner in SS FF; do for mode in func shift; do \
	  TIMING_DEF=$(L3_FINAL_DEF) TIMING_SPEF=$(L3_BACKEND_RESULTS)/6_final.spef TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	    TIMING_SDC_func=$(L3_TIMING_SDC_func) TIMING_SDC_shift=$(L3_TIMING_SDC_shift) \
	    TIMING_DIR=$(L3_TIMING_DIR) KIT_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" KIT_LIBS="$(call corner_libs,$${corner})" \
	    openroad -threads $(GRID_DROP_THREADS) -exit -no_splash $(L3_FLOW_SCRIPTS)/routed_timing.tcl \
	    > $(L3_TIMING_DIR)/$${mode}_$${corner}.log 2>&1 || { tail -5 $(L3_TIMING_DIR)/$${mode}_$${corner}.log; exit 1; }; \
	  cat $(L3_TIMING_DIR)/timing_$${mode}_$${corner}.txt; \
	done; done

# SCAN SHIFT, RESET FROM UNKNOWN VALUES AND PIN MATCH
# The release's checks run on the derivative's netlists. Their benches instantiate the release's
# top, so the instance line of each written bench is renamed to aoa_l3 before it runs.
L3_SCAN_NETLIST ?= $(L3_BACKEND_RESULTS)/6_final.v
L3_SCAN_DIR     := $(L3_BACKEND_DIR)/scan_shift
L3_RESET_X_DIR  := $(L3_BACKEND_DIR)/reset_x
L3_DESIGN       := l3/design.json

define l3_bench_top
	sed -i 's/^  aoa dut (/  aoa_l3 dut (/' $(1)
	@grep -q "^  aoa_l3 dut (" $(1) || { echo "$(1): no instance of the top to rename"; exit 1; }
endef

.PHONY: l3-scan-shift l3-scan-shift-fails l3-reset-x-check l3-reset-x-check-fails l3-pin-match l3-pin-match-fails
l3-scan-shift l3-scan-shift-fails l3-reset-x-check l3-reset-x-check-fails: SIM_THREADS = 2

l3-scan-shift:
	@test -s $(L3_SCAN_NETLIST) || { echo "l3-scan-shift: no netlist $(L3_SCAN_NETLIST)"; exit 1; }
	$(SCAN_SHIFT) prepare $(L3_SCAN_DIR)/netlist --netlist $(L3_SCAN_NETLIST) --kit $(SCAN_KIT)
	$(call l3_bench_top,$(L3_SCAN_DIR)/netlist/scan_shift_tb.sv)
	$(call run_four_state,$(L3_SCAN_DIR)/netlist/files.f,scan_shift_tb,$(L3_SCAN_DIR)/netlist/sim.log)
	$(SCAN_SHIFT) judge $(L3_SCAN_DIR)/netlist

l3-scan-shift-fails:
	@test -s $(L3_SCAN_NETLIST) || { echo "l3-scan-shift-fails: no netlist $(L3_SCAN_NETLIST)"; exit 1; }
	$(SCAN_SHIFT) prepare $(L3_SCAN_DIR)/broken_chain --netlist $(L3_SCAN_NETLIST) --kit $(SCAN_KIT) --patch $(SCAN_BAD)
	$(call l3_bench_top,$(L3_SCAN_DIR)/broken_chain/scan_shift_tb.sv)
	$(call run_four_state,$(L3_SCAN_DIR)/broken_chain/files.f,scan_shift_tb,$(L3_SCAN_DIR)/broken_chain/sim.log)
	$(SCAN_SHIFT) judge $(L3_SCAN_DIR)/broken_chain --expect-fail

l3-reset-x-check: $(L3_NETLIST)
	$(RESET_X) prepare rtl $(L3_RESET_X_DIR)/rtl --design $(L3_DESIGN)
	$(call l3_bench_top,$(L3_RESET_X_DIR)/rtl/reset_x_tb.sv)
	$(call run_four_state,$(L3_RESET_X_DIR)/rtl/files.f,reset_x_tb,$(L3_RESET_X_DIR)/rtl/sim.log)
	$(RESET_X) prepare netlist $(L3_RESET_X_DIR)/netlist --netlist $(L3_NETLIST) --design $(L3_DESIGN)
	$(call l3_bench_top,$(L3_RESET_X_DIR)/netlist/reset_x_tb.sv)
	$(call run_four_state,$(L3_RESET_X_DIR)/netlist/files.f,reset_x_tb,$(L3_RESET_X_DIR)/netlist/sim.log)
	$(RESET_X) judge $(L3_RESET_X_DIR)/rtl
	$(RESET_X) judge $(L3_RESET_X_DIR)/netlist

l3-reset-x-check-fails:
	$(RESET_X) prepare rtl $(L3_RESET_X_DIR)/unreset_valid --design $(L3_DESIGN) --patch $(RESET_X_BAD)
	$(call l3_bench_top,$(L3_RESET_X_DIR)/unreset_valid/reset_x_tb.sv)
	$(call run_four_state,$(L3_RESET_X_DIR)/unreset_valid/files.f,reset_x_tb,$(L3_RESET_X_DIR)/unreset_valid/sim.log)
	$(RESET_X) judge $(L3_RESET_X_DIR)/unreset_valid --expect-unknown

# The pins of the final DEF, and a copy with one east pin moved, which must fail.
l3-pin-match:
	@test -s $(L3_FINAL_DEF) || { echo "l3-pin-match: no final layout $(L3_FINAL_DEF)"; exit 1; }
	$(PYTHON) $(FLOW_ROOT)/scripts/pin_match.py $(L3_FINAL_DEF)

l3-pin-match-fails:
	@test -s $(L3_FINAL_DEF) || { echo "l3-pin-match-fails: no final layout $(L3_FINAL_DEF)"; exit 1; }
	@mkdir -p $(L3_BACKEND_DIR)/pin_cases
	awk -f $(FLOW_ROOT)/tests/cases/floorplan_moved_pin.awk $(L3_FINAL_DEF) > $(L3_BACKEND_DIR)/pin_cases/moved_pin.def
	@if $(PYTHON) $(FLOW_ROOT)/scripts/pin_match.py $(L3_BACKEND_DIR)/pin_cases/moved_pin.def > $(L3_BACKEND_DIR)/pin_cases/moved_pin.log 2>&1; then \
	  echo "moved_pin: the pin check passed a moved pin"; exit 1; \
	else echo "moved_pin: rejected as expected"; grep "^FAIL" $(L3_BACKEND_DIR)/pin_cases/moved_pin.log | head -3; fi

# EQUIVALENCE
# As for the release: the netlist of synthesis against the RTL, then the placed netlist against the
# netlist of synthesis, with scan_en held at 0 and the scan outputs taken off every side. The
# checker refuses links, so it runs in the real build folder with its inputs one level down.
L3_EQ_STAGE ?= 3_3_place_gp
L3_EQ_DIR   := $(L3_BACKEND_DIR)/eq

export L3_EQ_SYNTH_JOB = $(call equivalence_job,in/reference.v,in/synthesis.v,in/reference.v.boxes,aoa_l3,$(EQ_LIBS),clk,scan_en: 0,rst_n: 0,in/stages,$(EQ_WALL_S))
export L3_EQ_LAYOUT_JOB = $(call netlist_job,in/synthesis.v,in/layout.v,aoa_l3,$(EQ_LIBS),clk,scan_en: 0,$(EQ_WALL_S))

.PHONY: l3-equivalence l3-early
l3-equivalence: $(L3_FLOW_RESULTS)/$(L3_EQ_STAGE).odb
	@rm -rf $(L3_EQ_DIR) && mkdir -p $(L3_EQ_DIR)/in/libs
	cp -r $(L3_SYNTH_DIR)/stages $(L3_EQ_DIR)/in/stages
	cp $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(L3_EQ_DIR)/in/libs/
	$(call write_reference,$(L3_EQ_DIR)/in/reference.v,aoa_l3,$(L3_RTL),scan_out)
	$(PYTHON) scripts/remove_ports.py $(L3_NETLIST) $(L3_EQ_DIR)/in/synthesis.v scan_out
	$(PYTHON) scripts/remove_ports.py $(L3_FLOW_RESULTS)/$(L3_EQ_STAGE).v $(L3_EQ_DIR)/in/layout.v scan_out
	@printf '%s\n' "$$L3_EQ_SYNTH_JOB" > $(L3_EQ_DIR)/synthesis.yaml
	@printf '%s\n' "$$L3_EQ_LAYOUT_JOB" > $(L3_EQ_DIR)/layout.yaml
	$(call run_equivalence,$$(realpath $(L3_EQ_DIR)),synthesis.yaml)
	$(call run_equivalence,$$(realpath $(L3_EQ_DIR)),layout.yaml)

# EARLY CONSTRAINT CHECK
# Constraints and taps of the derivative on its globally placed layout, with the chains stitched.
l3-early: $(L3_FLOW_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/aoa_l3.toml -j $(SIGNOFF_CORES) --early $(L3_FLOW_DIR)/placed_gp.def --out build/signoff/l3_early
