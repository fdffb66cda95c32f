# Clock tree, routing, GDS, ECO and the final views. Included by the top Makefile after
# flow/flow.mk; it also runs alone (make -f flow/backend.mk TARGET).
ifndef FLOW_ROOT
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif
include $(FLOW_ROOT)/tools/layout_options.mk

# The back end works in a folder of its own, so that a clean run of the placement stages in
# build/flow leaves its results alone.
BACKEND_DIR      := $(FLOW_ROOT)/build/backend
BACKEND_VARIANT  ?= backend
ECO_VARIANT      ?= $(BACKEND_VARIANT)_eco
BACKEND_RESULTS  := $(BACKEND_DIR)/results/asap7/aoa/$(BACKEND_VARIANT)
BACKEND_REPORTS  := $(BACKEND_DIR)/reports/asap7/aoa/$(BACKEND_VARIANT)
ECO_RESULTS      := $(BACKEND_DIR)/results/asap7/aoa/$(ECO_VARIANT)

# The layout that the final reports, the own checks and the hand-off judge, the ECO's unless
# set. FINAL_TAG ends the names of the folders they write, so that another layout's results stand
# beside release 1.1's and never overwrite them.
FINAL_RESULTS    ?= $(ECO_RESULTS)
FINAL_TAG        ?=
FINAL_DIR        := $(BACKEND_DIR)/final$(FINAL_TAG)

# CLOCK TREE SETTINGS
# Flops and clock buffers stay LVT. The skew bound keeps the tree from spending skew on
# timing, and leaves room for the port registers' 30 ps around the mean.
CTS_BUFFERS      ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leaves of BUFx6f in place of the BUFx8 and BUFx12 leaves that the tree builder picks unasked
# on the 1.1 floorplan, aimed at a slew 4/3 of the libraries' pace, so that fewer leaves drive
# fuller clusters.
CTS_LEAF_BUFFER  ?= BUFx6f_ASAP7_75t_L
CTS_LOAD_RATIO   ?= 0.8
CTS_MAX_SKEW     ?= 30
CTS_SETTINGS      = SKIP_CTS_REPAIR_TIMING=1 \
                    PRE_CTS_TCL=$(FLOW_ROOT)/flow/cts.tcl \
                    POST_CTS_TCL=$(FLOW_ROOT)/flow/post_cts.tcl \
                    AOA_FLOW_SDC=$(FLOW_ROOT)/constraints/aoa_flow.sdc \
                    CTS_ARGS="-buf_list {$(CTS_BUFFERS)} -sink_clustering_buffer $(CTS_LEAF_BUFFER) -load_ratio $(CTS_LOAD_RATIO) $(LAYOUT_CTS_OPTIONS)" \
                    HOLD_SLACK_MARGIN=$(HOLD_MARGIN) SETUP_SLACK_MARGIN=$(SETUP_MARGIN) \
                    HOLD_WIRE_DERATE=$(HOLD_WIRE_DERATE)
HOLD_MARGIN      ?= 3
SETUP_MARGIN     ?= 0
# The kit has one RC corner. Every hold repair (after the tree, at global route and in the ECO)
# takes data wires 10% faster than sign-off's early derate does, in place of a fast RC corner,
# so the allowance grows with the wire a path has.
HOLD_WIRE_DERATE ?= 0.85

# ROUTING SETTINGS
ROUTE_SETTINGS    = PRE_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/route.tcl \
                    POST_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/route_reports.tcl \
                    MAX_REPAIR_ANTENNAS_ITER_DRT=3 HOLD_WIRE_DERATE=$(HOLD_WIRE_DERATE)

# ECO SETTINGS
ECO_SETTINGS      = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
                    HOLD_WIRE_DERATE=$(HOLD_WIRE_DERATE)
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN  ?= 2

BACKEND_SETTINGS  = $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS)
run_backend       = $(call run_layout,WORK_HOME=$(BACKEND_DIR) FLOW_VARIANT=$(1) $(BACKEND_SETTINGS) $(2))

# Corner libraries for the clock report; the macros have a typical view only.
corner_libs       = $(call cell_libs,$(1)) $(SYNTH_MACRO_LIBS)

.PHONY: backend-place cts route gds eco final clock-report clock-report-routed slvt-share check-clock-cases \
        check-slvt-cases backend-pictures placement-picture

# CLOCK TREE
$(BACKEND_RESULTS)/cts_settings.sha256: FORCE
	$(call stamp,$(FLOW_ROOT)/flow/cts.tcl $(FLOW_ROOT)/flow/post_cts.tcl $(FLOW_ROOT)/tools/layout_options.mk $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/constraints/aoa_flow.sdc,$(CTS_SETTINGS))

$(BACKEND_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(BACKEND_RESULTS)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_RESULTS)/1_2_yosys.v \
	  $(FLOW_RESULTS)/1_2_yosys.sdc $(BACKEND_RESULTS)/

# When the shared detailed placement is behind the shared global placement, the flow's own
# resizing and detailed placement run on the latter in this variant (make backend-place).
backend-place: $(FLOW_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(BACKEND_RESULTS)
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/1_2_yosys.v \
	  $(FLOW_RESULTS)/1_2_yosys.sdc $(BACKEND_RESULTS)/
	$(call run_backend,$(BACKEND_VARIANT),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb $(BACKEND_RESULTS)/cts_settings.sha256
	@date +%s > $(BACKEND_RESULTS)/cts.start
	$(call run_backend,$(BACKEND_VARIANT),do-cts)
	@echo "clock tree: $$(( $$(date +%s) - $$(cat $(BACKEND_RESULTS)/cts.start) )) s" | tee $(BACKEND_RESULTS)/cts.runtime

cts: $(BACKEND_RESULTS)/4_cts.odb clock-report

# CLOCK REPORT
# Insertion delay, skew and the port registers' spread at SS, TT and FF, one session a corner.
# $(call clock_report,DEF,SPEF,OUT_DIR) is one shell command that fails above a limit.
define clock_report
mkdir -p $(3); status=0; for corner in SS TT FF; do \
  CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_CORNER=$$corner CLOCK_OUT=$(3)/clock_$$corner.txt \
  CLOCK_SDC=constraints/aoa_func.sdc KIT_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" \
  KIT_LIBS="$(call corner_libs,$${corner})" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(CLOCK_LIMITS) $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit \
    $(FLOW_ROOT)/scripts/clock_report.tcl > $(3)/clock_$$corner.log 2>&1 || status=1; \
  if [ ! -s $(3)/clock_$$corner.txt ]; then tail -20 $(3)/clock_$$corner.log; status=1; \
  else cat $(3)/clock_$$corner.txt; fi; \
done; exit $$status
endef
CLOCK_LIMITS ?= CLOCK_MAX_INSERTION=350 CLOCK_MAX_SKEW=80 CLOCK_MAX_PORT_SPREAD=30

clock-report: $(BACKEND_RESULTS)/4_cts.odb
	@$(call clock_report,$(BACKEND_RESULTS)/4_cts.def,,$(BACKEND_REPORTS)/clock)

clock-report-routed: $(BACKEND_RESULTS)/6_final.gds
	@$(call clock_report,$(BACKEND_RESULTS)/6_final.def,$(BACKEND_RESULTS)/6_final.spef,$(BACKEND_REPORTS)/clock_routed)

# The report must fail on a tightened limit.
check-clock-cases: CLOCK_LIMITS = $(shell cat $(FLOW_ROOT)/tests/cases/clock_tight_limits.txt)
check-clock-cases: $(BACKEND_RESULTS)/4_cts.odb
	@rm -f $(BACKEND_REPORTS)/clock_case/*.txt
	@if ($(call clock_report,$(BACKEND_RESULTS)/4_cts.def,,$(BACKEND_REPORTS)/clock_case)) > /dev/null 2>&1; then \
	  echo "clock_tight_limits: the clock report passed a tree over its limits"; exit 1; \
	else echo "clock_tight_limits: rejected as expected"; cat $(BACKEND_REPORTS)/clock_case/clock_*.txt | grep "^FAIL"; fi

# ROUTING
$(BACKEND_RESULTS)/route_settings.sha256: FORCE
	$(call stamp,$(FLOW_ROOT)/flow/route.tcl $(FLOW_ROOT)/flow/route_reports.tcl,$(ROUTE_SETTINGS))

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/4_cts.odb $(BACKEND_RESULTS)/route_settings.sha256
	@date +%s > $(BACKEND_RESULTS)/route.start
	$(call run_backend,$(BACKEND_VARIANT),do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@echo "routing: $$(( $$(date +%s) - $$(cat $(BACKEND_RESULTS)/route.start) )) s" | tee $(BACKEND_RESULTS)/route.runtime

route: $(BACKEND_RESULTS)/5_route.odb

# FINAL REPORT AND GDS
# The stream merge fills the SRAM cells from their LEF, since the kit ships no layout for them
# (GDS_ALLOW_EMPTY in the layout settings).
$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/5_route.odb
	$(call run_backend,$(BACKEND_VARIANT),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

gds: $(BACKEND_RESULTS)/6_final.gds

# ECO
# A scripted round on the routed database: its own variant, database and GDS.
$(ECO_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/eco.tcl
	@mkdir -p $(ECO_RESULTS)
	cp $(BACKEND_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(BACKEND_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	cp $(BACKEND_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(BACKEND_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_routed.spef
	$(call run_backend,$(ECO_VARIANT),run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco)
	$(call run_backend,$(ECO_VARIANT),do-6_final.sdc do-6_report do-gds)

eco: $(ECO_RESULTS)/6_final.gds

# FINAL VIEWS
# The sign-off configuration reads the DEF and GDS of the ECO.
final: $(FINAL_RESULTS)/6_final.gds
	@$(call clock_report,$(FINAL_RESULTS)/6_final.def,$(FINAL_RESULTS)/6_final.spef,$(FINAL_DIR)/clock)
	$(PYTHON) $(FLOW_ROOT)/scripts/slvt_share.py $(FINAL_RESULTS)/6_final.v
	@echo "final layout: $(FINAL_RESULTS)/6_final.def $(FINAL_RESULTS)/6_final.gds"

# Pictures of the final layout, and of the global router's own demand over its free tracks per
# gcell, which the layout tool writes out from its database (the picture tool reads only the DEF).
# PICTURE_RUN names the run on the congestion pictures.
PICTURE_RUN ?=
PICTURE_TOOL = KIT_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
               openroad -gui -threads $(FLOW_THREADS) -exit -no_splash $(FLOW_ROOT)/scripts/layout_pictures.tcl

backend-pictures:
	@mkdir -p $(FINAL_DIR)/pictures/global_route
	PICTURE_DEF=$(FINAL_RESULTS)/6_final.def PICTURE_DIR=$(FINAL_DIR)/pictures $(PICTURE_TOOL) \
	  > $(FINAL_DIR)/pictures/layout.log 2>&1
	ROUTER_ODB=$(BACKEND_RESULTS)/5_1_grt.odb GCELL_FILE=$(FINAL_DIR)/pictures/global_route/gcells.txt \
	  $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/scripts/router_gcells.tcl \
	  > $(FINAL_DIR)/pictures/global_route/gcells.log 2>&1
	@grep "^gcells" $(FINAL_DIR)/pictures/global_route/gcells.log
	PICTURE_DEF=$(BACKEND_RESULTS)/5_1_grt.def PICTURE_DIR=$(FINAL_DIR)/pictures/global_route \
	  PICTURE_GCELLS=$(FINAL_DIR)/pictures/global_route/gcells.txt \
	  $(if $(PICTURE_RUN),PICTURE_RUN=$(PICTURE_RUN)) $(PICTURE_TOOL) > $(FINAL_DIR)/pictures/congestion.log 2>&1
	cp $(FINAL_DIR)/pictures/global_route/congestion.png $(FINAL_DIR)/pictures/congestion.png
	@ls -l $(FINAL_DIR)/pictures/*.png

# Placement by unit with the macros named, from the ECO's DEF unless PLACEMENT_DEF names another.
PLACEMENT_DEF ?= $(FINAL_RESULTS)/6_final.def

placement-picture:
	@mkdir -p $(FINAL_DIR)/pictures
	$(PYTHON) $(FLOW_ROOT)/scripts/placement_picture.py --def $(PLACEMENT_DEF) --lef $(KIT_LEFS) $(MACRO_LEFS) \
	  --out $(FINAL_DIR)/pictures/placement.png

slvt-share:
	$(PYTHON) $(FLOW_ROOT)/scripts/slvt_share.py $(FINAL_RESULTS)/6_final.v

# The count must fail on a netlist over the limit.
check-slvt-cases:
	@if $(PYTHON) $(FLOW_ROOT)/scripts/slvt_share.py $(FLOW_ROOT)/tests/cases/slvt_over_limit.v; then \
	  echo "slvt_over_limit: the count passed a netlist over the limit"; exit 1; \
	else echo "slvt_over_limit: rejected as expected"; fi
