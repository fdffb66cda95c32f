# The layout of release 1.3 is a metal-only grid ECO on the 1.2 layout. Included after
# eco/eco.mk.

# PATHS
GRID_VARIANT  := backend_grid
GRID_RESULTS  := $(BACKEND_DIR)/results/asap7/aoa/$(GRID_VARIANT)
GRID_REPORTS  := $(BACKEND_DIR)/reports/asap7/aoa/$(GRID_VARIANT)
GRID_HANDOFF  := $(FLOW_ROOT)/build/handoff_grid
GRID_CONFIG   := signoff/aoa_grid.toml

.PHONY: grid-function grid-layout grid-own-checks grid-handoff grid-handoff-check grid-handoff-check-fails grid-handoff-commit-views \
        grid-supply-pins grid-supply-pins-fails

# FUNCTION
# The lock and the design of the grid ECO's configuration, on every landing.
grid-function: $(SR3_SRC)/applied
	$(SIGNOFF) run $(GRID_CONFIG) -j $(SIGNOFF_CORES) --only lock,design --out build/signoff/grid_function

# GRID SETTINGS
# The north VSS strap of M6 at 130.653 um has no M8 strap over it: the last VSS M8 strap is at
# 113.797 um, and the worst VSS drop of 1.2 lies 15.8 um north of it.
GRID_NET       ?= VSS
GRID_M6_STRAPS ?= 130.653

$(GRID_RESULTS)/grid_settings.sha256: FORCE
	$(call stamp,$(FLOW_ROOT)/grid/straps.tcl,$(GRID_NET) $(GRID_M6_STRAPS))

# LAYOUT ECO
# A round on the 1.2 database in its own variant, then the flow's final constraints, report and GDS.
$(GRID_RESULTS)/6_final.gds: $(SR3_RESULTS)/6_final.gds $(GRID_RESULTS)/grid_settings.sha256
	@date +%s > $(GRID_RESULTS)/eco.start
	cp $(SR3_RESULTS)/6_final.odb $(GRID_RESULTS)/6_0_routed.odb
	cp $(SR3_RESULTS)/6_final.sdc $(GRID_RESULTS)/6_0_routed.sdc
	cp $(SR3_RESULTS)/5_route.sdc $(GRID_RESULTS)/5_route.sdc
	cp $(SR3_RESULTS)/6_final.spef $(GRID_RESULTS)/6_0_routed.spef
	$(call run_backend,$(GRID_VARIANT),run RUN_SCRIPT=$(FLOW_ROOT)/grid/straps.tcl RUN_LOG_NAME_STEM=6_0_grid \
	  GRID_NET="$(GRID_NET)" GRID_M6_STRAPS="$(GRID_M6_STRAPS)")
	$(call run_backend,$(GRID_VARIANT),do-6_final.sdc do-6_report do-gds)
	@echo "grid ECO to GDS: $$(( $$(date +%s) - $$(cat $(GRID_RESULTS)/eco.start) )) s" | tee $(GRID_RESULTS)/eco.runtime
	@cat $(GRID_REPORTS)/6_0_grid_summary.txt

grid-layout: $(GRID_RESULTS)/6_final.gds

# OWN CHECKS AND HAND-OFF
# As for 1.2, in makes of their own on the grid ECO's layout, writing folders that end in _grid.
# The netlist and the RTL are those of 1.2. Its views are committed in grid/views.
GRID_SETTINGS = FINAL_RESULTS=$(GRID_RESULTS) FINAL_TAG=_grid HANDOFF_DIR=$(GRID_HANDOFF) \
                COMMITTED_VIEW_DIR=$(FLOW_ROOT)/grid/views RESET_X_DESIGN=eco/design.json \
                RESET_X_NETLIST=$(SR3_SYNTH_DIR)/aoa.v \
                FLOORPLAN_USED_SPARES=$(BACKEND_DIR)/reports/asap7/aoa/backend_sr3/6_0_sr3_spares.txt \
                FLOORPLAN_REGIONS_DEF=$(ECO_RESULTS)/6_final.def

grid-own-checks: $(GRID_RESULTS)/6_final.gds $(SR3_SYNTH_DIR)/aoa.v grid-supply-pins
grid-handoff: $(GRID_RESULTS)/6_final.gds

grid-own-checks grid-handoff grid-handoff-check grid-handoff-check-fails grid-handoff-commit-views: grid-%:
	@$(MAKE) --no-print-directory $* $(GRID_SETTINGS)

# SUPPLY PINS
# The frozen pins item leaves supply pins out. The M9 straps of the layout and the supply pins
# of its abstract must be those of 1.2, apart from the new V8 arrays.
SUPPLY_PIN_CHECK = $(PYTHON) $(FLOW_ROOT)/grid/supply_pins.py

grid-supply-pins: $(GRID_RESULTS)/6_final.gds
	$(SUPPLY_PIN_CHECK) --start-def $(SR3_RESULTS)/6_final.def --def $(GRID_RESULTS)/6_final.def \
	  --start-lef $(FLOW_ROOT)/eco/views/aoa.lef --lef $(FLOW_ROOT)/grid/views/aoa.lef

# The check must fail on a layout whose first VSS M9 strap moved by one track, and on an abstract
# that lost a VSS pin shape.
GRID_PIN_CASES := $(FLOW_ROOT)/build/grid/pin_cases

grid-supply-pins-fails: $(GRID_RESULTS)/6_final.gds
	@mkdir -p $(GRID_PIN_CASES)
	sed 's/M9 1600 + SHAPE STRIPE ( 2540 531 ) ( 2540 132039 )/M9 1600 + SHAPE STRIPE ( 2576 531 ) ( 2576 132039 )/' \
	  $(GRID_RESULTS)/6_final.def > $(GRID_PIN_CASES)/moved_strap.def
	sed '/RECT  1.74 0.531 3.34 132.039 ;/d' $(FLOW_ROOT)/grid/views/aoa.lef > $(GRID_PIN_CASES)/lost_pin.lef
	@! cmp -s $(GRID_RESULTS)/6_final.def $(GRID_PIN_CASES)/moved_strap.def || { echo "grid-supply-pins-fails: no strap moved"; exit 1; }
	@! cmp -s $(FLOW_ROOT)/grid/views/aoa.lef $(GRID_PIN_CASES)/lost_pin.lef || { echo "grid-supply-pins-fails: no pin shape lost"; exit 1; }
	@if $(SUPPLY_PIN_CHECK) --start-def $(SR3_RESULTS)/6_final.def --def $(GRID_PIN_CASES)/moved_strap.def \
	    --start-lef $(FLOW_ROOT)/eco/views/aoa.lef --lef $(FLOW_ROOT)/grid/views/aoa.lef; then \
	  echo "grid-supply-pins-fails: a moved M9 strap passed"; exit 1; fi
	@if $(SUPPLY_PIN_CHECK) --start-def $(SR3_RESULTS)/6_final.def --def $(GRID_RESULTS)/6_final.def \
	    --start-lef $(FLOW_ROOT)/eco/views/aoa.lef --lef $(GRID_PIN_CASES)/lost_pin.lef; then \
	  echo "grid-supply-pins-fails: an abstract without a VSS pin shape passed"; exit 1; fi
	@echo "grid-supply-pins-fails: both broken cases fail as they must"

# DROP ANALYSIS
# Static drop of both rails with the sign-off's inputs: the instance powers of a sign-off run at
# TT, the SRAM figures of the limits on top, the M9 pins as feeds and the kit's layer resistances.
# The open OpenROAD solves it, since the layout tool's solver builds a coarser network (305,250
# resistors on VSS against 1,023,801) and read 4.57% where the sign-off read 2.49%. The deck of
# each rail is then solved again here to trace the current of the worst places to the M9 pins.
# GRID_DROP_STRAPS ("NET centre ...") adds straps as the grid ECO does, to judge a change first.
GRID_DROP_DEF     ?= $(GRID_RESULTS)/6_final.def
GRID_DROP_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/aoa_grid
GRID_DROP_OUT     ?= $(FLOW_ROOT)/build/analysis_grid/drop
GRID_DROP_STRAPS  ?=
GRID_DROP_THREADS ?= 4
# Ohms a square or a cut. The technology LEF states none, so these are the kit's figures that
# the sign-off's ir check takes, with M8 and M9 at M7's. The flow's own set_layer_rc figures for
# M8 and M9 are per unit length and only let its final report run.
GRID_DROP_OHMS    := M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 \
                     M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
GRID_MACRO_MW      = $(shell $(PYTHON) -c 'import sys, tomllib; print(" ".join(f"{k} {v}" for k, v in \
                       tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' $(FLOW_ROOT)/signoff/aoa.limits.toml)

.PHONY: grid-drop
grid-drop:
	@test -s $(GRID_DROP_DEF) || { echo "grid-drop: no layout $(GRID_DROP_DEF)"; exit 1; }
	@test -s $(GRID_DROP_SIGNOFF)/power/instances.tsv || { echo "grid-drop: no power table in $(GRID_DROP_SIGNOFF)"; exit 1; }
	@test -n "$(GRID_MACRO_MW)" || { echo "grid-drop: no SRAM power in the limits"; exit 1; }
	@mkdir -p $(GRID_DROP_OUT)
	@for net in VDD VSS; do \
	  volts=$$( [ $$net = VDD ] && echo 0.7 || echo 0 ); \
	  DROP_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" DROP_DEF=$(GRID_DROP_DEF) DROP_NET=$$net DROP_OUT=$(GRID_DROP_OUT) \
	    DROP_OHMS="$(GRID_DROP_OHMS)" DROP_VOLTS=0.7 DROP_MACRO_MW="$(GRID_MACRO_MW)" DROP_SPICE=1 \
	    DROP_POWER=$(GRID_DROP_SIGNOFF)/power/instances.tsv DROP_STRAPS="$(GRID_DROP_STRAPS)" \
	    openroad -threads $(GRID_DROP_THREADS) -exit -no_splash $(FLOW_ROOT)/grid/drop.tcl > $(GRID_DROP_OUT)/$$net.log 2>&1 \
	    || { tail -5 $(GRID_DROP_OUT)/$$net.log; exit 1; }; \
	  grep -h "^drop:\|^grid:\|Percentage" $(GRID_DROP_OUT)/$$net.log; \
	  OMP_NUM_THREADS=$(GRID_DROP_THREADS) OPENBLAS_NUM_THREADS=$(GRID_DROP_THREADS) $(PYTHON) $(FLOW_ROOT)/grid/drop_paths.py \
	    --spice $(GRID_DROP_OUT)/$$net.sp --voltages $(GRID_DROP_OUT)/$$net.voltage.csv \
	    --power $(GRID_DROP_SIGNOFF)/power/instances.tsv --supply $$volts > $(GRID_DROP_OUT)/$$net.txt \
	    || { tail -3 $(GRID_DROP_OUT)/$$net.txt; exit 1; }; \
	  sed -n '1,2p' $(GRID_DROP_OUT)/$$net.txt; \
	done
	@rm -f $(GRID_DROP_OUT)/*.sp $(GRID_DROP_OUT)/*.current.csv

# NET CHANGES
# Which nets a stage changed, against its own list: the SR-3 stage on the 1.1 layout, and the grid
# ECO on the 1.2 layout, which may change the VSS net alone.
SR3_ANALYSIS_DIR := $(FLOW_ROOT)/build/analysis_sr3

.PHONY: sr3-net-changes grid-net-changes
sr3-net-changes: $(SR3_RESULTS)/6_final.gds
	@mkdir -p $(SR3_ANALYSIS_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/net_changes.py $(ECO_RESULTS)/6_final.def $(SR3_RESULTS)/6_final.def \
	  --nets $(SR3_REPORTS)/6_0_sr3_nets.txt --added $(SR3_REPORTS)/6_0_sr3_added.txt \
	  --log $(BACKEND_DIR)/logs/asap7/aoa/$(SR3_VARIANT)/6_0_sr3.log \
	  --out $(SR3_ANALYSIS_DIR)/net_changes.txt --table $(SR3_ANALYSIS_DIR)/net_changes.tsv
	@sed -n '/^CHANGED NETS/,/^WIRE KEPT/p' $(SR3_ANALYSIS_DIR)/net_changes.txt

grid-net-changes: $(GRID_RESULTS)/6_final.gds
	@mkdir -p $(FLOW_ROOT)/build/analysis_grid
	$(PYTHON) $(FLOW_ROOT)/scripts/net_changes.py $(SR3_RESULTS)/6_final.def $(GRID_RESULTS)/6_final.def \
	  --out $(FLOW_ROOT)/build/analysis_grid/net_changes.txt
	@sed -n '/^CHANGED NETS/,/^STAGE LIST/p' $(FLOW_ROOT)/build/analysis_grid/net_changes.txt
