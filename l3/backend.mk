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
# by the job rate (power_table.py), at the bench's job interval where the function checks set one. The SRAMs' fixed figures of the limits come on top. The run
# fails when the worse rail drops more than the goal.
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
# to the bands that its floorplan derived. L3_DIE gives the outline once it is frozen.
L3_BANDS_LOG = $(L3_FLOW_DIR)/logs/asap7/aoa_l3/base/2_2_floorplan_macro.log
L3_DIE      ?=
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

# CLOCK TREE, ROUTING AND GDS
# The release's back-end settings and hooks, in a work folder of the derivative's own. The
# finished layout is copied to the placement's results, where the sign-off configuration reads it.
L3_BACKEND_RESULTS := $(L3_BACKEND_DIR)/results/asap7/aoa_l3/backend
L3_BACKEND_REPORTS := $(L3_BACKEND_DIR)/reports/asap7/aoa_l3/backend
L3_BACKEND_LOGS    := $(L3_BACKEND_DIR)/logs/asap7/aoa_l3/backend
l3_backend          = $(call l3_layout,$(L3_BACKEND_DIR),FLOW_VARIANT=backend $(BACKEND_SETTINGS) $(1))

# Detailed routing starts only when global route left no overflow and setup lies within 5% of the
# period.
L3_ROUTE_SETUP_LIMIT ?= 59

.PHONY: l3-cts l3-global-route l3-final l3-floorplan-check l3-placement-picture l3-layout-picture

$(L3_BACKEND_RESULTS)/3_place.odb: $(L3_FLOW_RESULTS)/3_place.odb
	@mkdir -p $(L3_BACKEND_RESULTS)
	cp $(L3_FLOW_RESULTS)/3_place.odb $(L3_FLOW_RESULTS)/3_place.sdc $(L3_FLOW_RESULTS)/1_2_yosys.v \
	  $(L3_FLOW_RESULTS)/1_2_yosys.sdc $(L3_BACKEND_RESULTS)/

$(L3_BACKEND_RESULTS)/cts_settings.sha256: FORCE
	$(call stamp,$(FLOW_ROOT)/flow/cts.tcl $(FLOW_ROOT)/flow/post_cts.tcl $(FLOW_ROOT)/tools/layout_options.mk \
	  $(L3_LAYOUT_CONFIG) $(FLOW_ROOT)/constraints/aoa_flow.sdc,$(CTS_SETTINGS))

$(L3_BACKEND_RESULTS)/4_cts.odb: $(L3_BACKEND_RESULTS)/3_place.odb $(L3_BACKEND_RESULTS)/cts_settings.sha256
	@date +%s > $(L3_BACKEND_RESULTS)/cts.start
	$(call l3_backend,do-cts)
	@echo "clock tree: $$(( $$(date +%s) - $$(cat $(L3_BACKEND_RESULTS)/cts.start) )) s" | tee $(L3_BACKEND_RESULTS)/cts.runtime

l3-cts: $(L3_BACKEND_RESULTS)/4_cts.odb
	@$(call clock_report,$(L3_BACKEND_RESULTS)/4_cts.def,,$(L3_BACKEND_REPORTS)/clock)

$(L3_BACKEND_RESULTS)/route_settings.sha256: FORCE
	$(call stamp,$(FLOW_ROOT)/flow/route.tcl $(FLOW_ROOT)/flow/route_reports.tcl,$(ROUTE_SETTINGS))

$(L3_BACKEND_RESULTS)/5_1_grt.odb: $(L3_BACKEND_RESULTS)/4_cts.odb $(L3_BACKEND_RESULTS)/route_settings.sha256
	@date +%s > $(L3_BACKEND_RESULTS)/grt.start
	$(call l3_backend,do-5_1_grt)
	@echo "global route: $$(( $$(date +%s) - $$(cat $(L3_BACKEND_RESULTS)/grt.start) )) s" | tee $(L3_BACKEND_RESULTS)/grt.runtime

l3-global-route: $(L3_BACKEND_RESULTS)/5_1_grt.odb
	$(PYTHON) $(L3_FLOW_SCRIPTS)/route_ready.py --layers $(L3_BACKEND_REPORTS)/5_1_grt_layers.txt \
	  --log $(L3_BACKEND_LOGS)/5_1_grt.log --setup-limit $(L3_ROUTE_SETUP_LIMIT)

$(L3_BACKEND_RESULTS)/5_route.odb: $(L3_BACKEND_RESULTS)/5_1_grt.odb
	$(PYTHON) $(L3_FLOW_SCRIPTS)/route_ready.py --layers $(L3_BACKEND_REPORTS)/5_1_grt_layers.txt \
	  --log $(L3_BACKEND_LOGS)/5_1_grt.log --setup-limit $(L3_ROUTE_SETUP_LIMIT)
	@date +%s > $(L3_BACKEND_RESULTS)/route.start
	$(call l3_backend,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@echo "detailed route: $$(( $$(date +%s) - $$(cat $(L3_BACKEND_RESULTS)/route.start) )) s" | tee $(L3_BACKEND_RESULTS)/route.runtime

$(L3_BACKEND_RESULTS)/6_final.gds: $(L3_BACKEND_RESULTS)/5_route.odb
	$(call l3_backend,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

L3_FINAL_FILES := 6_final.def 6_final.gds 6_final.v 6_final.spef 6_final.sdc 6_final.odb

$(L3_FLOW_RESULTS)/6_final.gds: $(L3_BACKEND_RESULTS)/6_final.gds
	cd $(L3_BACKEND_RESULTS) && cp $(L3_FINAL_FILES) $(L3_FLOW_RESULTS)/

l3-final: $(L3_FLOW_RESULTS)/6_final.gds
	@$(call clock_report,$(L3_FLOW_RESULTS)/6_final.def,$(L3_FLOW_RESULTS)/6_final.spef,$(L3_BACKEND_DIR)/final/clock)
	$(PYTHON) $(FLOW_ROOT)/scripts/slvt_share.py $(L3_FLOW_RESULTS)/6_final.v
	@echo "final layout: $(L3_FLOW_RESULTS)/6_final.def $(L3_FLOW_RESULTS)/6_final.gds"

l3-floorplan-check: $(L3_FLOW_RESULTS)/6_final.gds
	$(call l3_floorplan_check,$(L3_FLOW_RESULTS)/6_final.def)

# PICTURES
# Placement by unit with the macros named, from the final DEF unless L3_PICTURE_DEF names another,
# and the layout and the global router's congestion.
L3_PICTURE_DIR ?= $(L3_BACKEND_DIR)/pictures
L3_PICTURE_DEF ?= $(L3_FLOW_RESULTS)/6_final.def

l3-placement-picture:
	@test -s $(L3_PICTURE_DEF) || { echo "l3-placement-picture: no layout $(L3_PICTURE_DEF)"; exit 1; }
	@mkdir -p $(L3_PICTURE_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/placement_picture.py --def $(L3_PICTURE_DEF) --lef $(KIT_LEFS) $(MACRO_LEFS) \
	  --out $(L3_PICTURE_DIR)/placement.png

l3-layout-picture: $(L3_FLOW_RESULTS)/6_final.gds
	@mkdir -p $(L3_PICTURE_DIR)/global_route
	PICTURE_DEF=$(L3_FLOW_RESULTS)/6_final.def PICTURE_DIR=$(L3_PICTURE_DIR) $(PICTURE_TOOL) > $(L3_PICTURE_DIR)/layout.log 2>&1
	ROUTER_ODB=$(L3_BACKEND_RESULTS)/5_1_grt.odb GCELL_FILE=$(L3_PICTURE_DIR)/global_route/gcells.txt \
	  $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/scripts/router_gcells.tcl \
	  > $(L3_PICTURE_DIR)/global_route/gcells.log 2>&1
	PICTURE_DEF=$(L3_BACKEND_RESULTS)/5_1_grt.def PICTURE_DIR=$(L3_PICTURE_DIR)/global_route \
	  PICTURE_GCELLS=$(L3_PICTURE_DIR)/global_route/gcells.txt $(PICTURE_TOOL) > $(L3_PICTURE_DIR)/congestion.log 2>&1
	cp $(L3_PICTURE_DIR)/global_route/congestion.png $(L3_PICTURE_DIR)/congestion.png
	@ls -l $(L3_PICTURE_DIR)/*.png
