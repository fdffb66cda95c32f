# PATHS
# BLOCK_NAME names the top of the views, their files and the netlist's module.
BLOCK_NAME     ?= aoa
VIEW_DIR       := $(FLOW_ROOT)/build/views$(FINAL_TAG)
VIEW_THREADS   ?= 4
VIEW_CORNERS   := SS TT FF
VIEW_RUN        = $(LAYOUT_EXE) -threads $(VIEW_THREADS) -exit

# SOURCE
# The final routed layout (after the ECO) once it has been extracted, the placed one until
# then. Placed views rest on estimated wires and ideal clocks.
VIEW_ROUTED    ?= $(or $(FINAL_RESULTS),$(FLOW_ROOT)/build/backend/results/asap7/aoa/backend_eco)
VIEW_STAGE     ?= $(if $(wildcard $(VIEW_ROUTED)/6_final.spef),routed,placed)
ifeq ($(VIEW_STAGE),routed)
VIEW_SOURCES   := $(VIEW_ROUTED)/6_final.def $(VIEW_ROUTED)/6_final.v $(VIEW_ROUTED)/6_final.spef
else
VIEW_SOURCES   := $(FLOW_RESULTS)/3_5_place_dp.def $(FLOW_RESULTS)/3_5_place_dp.v
endif
VIEW_INPUT     := $(VIEW_DIR)/input
VIEW_SPEF       = $(if $(filter routed,$(VIEW_STAGE)),$(VIEW_INPUT)/aoa.spef,$(VIEW_DIR)/$(BLOCK_NAME)_estimate.spef)
VIEW_LIBS       = $(call cell_libs,$(1)) $(SYNTH_MACRO_LIBS)

.PHONY: views array-timing compare-views compare-views-fails pin-match pin-match-fails

# INPUT SNAPSHOT
# The flow may rewrite its results while the views are made, so one consistent copy is taken.
$(VIEW_INPUT)/stage.txt: $(VIEW_SOURCES)
	@mkdir -p $(VIEW_INPUT)
	cp $(filter %.def,$^) $(VIEW_INPUT)/aoa.def
	cp $(filter %.v,$^) $(VIEW_INPUT)/aoa.v
	$(if $(filter %.spef,$^),cp $(filter %.spef,$^) $(VIEW_INPUT)/aoa.spef,rm -f $(VIEW_INPUT)/aoa.spef)
	@echo "$(VIEW_STAGE) $(notdir $(filter %.def,$^))" > $@

$(VIEW_INPUT)/aoa.def $(VIEW_INPUT)/aoa.v $(VIEW_INPUT)/aoa.spef: $(VIEW_INPUT)/stage.txt
	@test -s $@ || { echo "$@ is missing"; exit 1; }

# LIBERTY AND LEF
# One session a corner, with only that corner's libraries loaded.
VIEW_SDC     ?= constraints/aoa_views.sdc
VIEW_SCRIPTS := $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/flow/port_timing.tcl \
                $(FLOW_ROOT)/$(VIEW_SDC) $(FLOW_ROOT)/constraints/aoa_environment.sdc \
                $(FLOW_ROOT)/constraints/aoa_west.sdc $(FLOW_ROOT)/constraints/aoa_east.sdc \
                $(FLOW_ROOT)/constraints/aoa_south.sdc

$(VIEW_DIR)/$(BLOCK_NAME)_%.lib: $(VIEW_INPUT)/stage.txt $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_DIR)/logs
	@start=$$(date +%s); \
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_DEF=$(VIEW_INPUT)/aoa.def \
	  VIEW_SPEF=$(if $(filter routed,$(VIEW_STAGE)),$(VIEW_INPUT)/aoa.spef) \
	  VIEW_ESTIMATE_SPEF=$(if $(filter placed-SS,$(VIEW_STAGE)-$*),$(VIEW_DIR)/$(BLOCK_NAME)_estimate.spef) \
	  VIEW_ABSTRACT=$(if $(filter SS,$*),1,0) VIEW_BLOCK=$(BLOCK_NAME) VIEW_SDC=$(VIEW_SDC) VIEW_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" \
	  VIEW_LIBS="$(call VIEW_LIBS,$*)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(VIEW_RUN) $(FLOW_ROOT)/flow/views.tcl > $(VIEW_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -30 $(VIEW_DIR)/logs/views_$*.log; exit 1; }; \
	test -s $@ && test -s $(VIEW_DIR)/ports_$*.tsv || { echo "views at $*: no Liberty or port timing"; exit 1; }; \
	echo "views $* ($$(cat $(VIEW_INPUT)/stage.txt)): $$(( $$(date +%s) - start )) s" | tee $(VIEW_DIR)/views_$*.runtime

# The slow corner's session also writes the abstract and, when placed, the estimated wires.
$(VIEW_DIR)/$(BLOCK_NAME).lef $(VIEW_DIR)/$(BLOCK_NAME)_estimate.spef: $(VIEW_DIR)/$(BLOCK_NAME)_SS.lib
	@test -s $@ || { echo "$@ is missing"; exit 1; }

$(VIEW_DIR)/views.done: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(BLOCK_NAME)_$(corner).lib) $(VIEW_DIR)/$(BLOCK_NAME).lef
	@touch $@

views: $(VIEW_DIR)/views.done

# ARRAY OF FOUR
# The row is timed flat, from each instance's netlist and parasitics, and again with the Liberty
# views in place of the instances, at every corner.
ARRAY_DIR := $(VIEW_DIR)/array

$(ARRAY_DIR)/aoa_array.v: $(VIEW_INPUT)/stage.txt $(FLOW_ROOT)/scripts/gen_array.py
	@mkdir -p $(ARRAY_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/gen_array.py $(VIEW_INPUT)/aoa.v $@ --spef $(ARRAY_DIR)/links.spef --block $(BLOCK_NAME)

# Stem MODE_CORNER, such as flat_SS.
array_mode   = $(word 1,$(subst _, ,$(1)))
array_corner = $(word 2,$(subst _, ,$(1)))

$(ARRAY_DIR)/links_%.tsv: $(VIEW_DIR)/views.done $(VIEW_SPEF) $(ARRAY_DIR)/aoa_array.v $(FLOW_ROOT)/scripts/array_timing.tcl
	@mkdir -p $(VIEW_DIR)/logs
	@start=$$(date +%s); \
	ARRAY_MODE=$(call array_mode,$*) ARRAY_LIBS="$(call VIEW_LIBS,$(call array_corner,$*))" \
	  ARRAY_NETLIST=$(ARRAY_DIR)/aoa_array.v ARRAY_BLOCK_NETLIST=$(VIEW_INPUT)/aoa.v \
	  ARRAY_BLOCK_SPEF=$(VIEW_SPEF) ARRAY_BLOCK_VIEW=$(VIEW_DIR)/$(BLOCK_NAME)_$(call array_corner,$*).lib \
	  ARRAY_LINK_SPEF=$(ARRAY_DIR)/links.spef ARRAY_PROPAGATED=$(if $(filter routed,$(VIEW_STAGE)),1,0) \
	  ARRAY_OUT=$@ ARRAY_REPORT=$(ARRAY_DIR)/paths_$*.txt \
	  $(VIEW_RUN) $(FLOW_ROOT)/scripts/array_timing.tcl > $(VIEW_DIR)/logs/array_$*.log 2>&1 \
	  || { tail -30 $(VIEW_DIR)/logs/array_$*.log; exit 1; }; \
	echo "array $*: $$(( $$(date +%s) - start )) s" | tee $(ARRAY_DIR)/array_$*.runtime

ARRAY_TABLES := $(foreach mode,flat views,$(foreach corner,$(VIEW_CORNERS),$(ARRAY_DIR)/links_$(mode)_$(corner).tsv))

$(ARRAY_DIR)/array.done: $(ARRAY_TABLES)
	@touch $@

array-timing: $(ARRAY_DIR)/array.done

# VIEWS AGAINST FLAT TIMING
# Every port arc of every view against the flat design's port timing, and every link's worst
# slack with views against flat; more than 10 ps apart fails.
COMPARE_ARGS = $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(2)/$(BLOCK_NAME)_$(corner).lib \
                 $(VIEW_DIR)/ports_$(corner).tsv $(ARRAY_DIR)/links_flat_$(corner).tsv \
                 $(ARRAY_DIR)/links_views_$(corner).tsv) --limit 10 --report $(1) \
               --derates $(FLOW_ROOT)/constraints/aoa_environment.sdc

compare-views: $(ARRAY_DIR)/array.done
	$(PYTHON) $(FLOW_ROOT)/scripts/compare_views.py $(call COMPARE_ARGS,$(VIEW_DIR)/compare.txt,$(VIEW_DIR))

# A view with one setup arc 20 ps late must be refused.
VIEW_CASE := $(FLOW_ROOT)/tests/cases/views_shifted_arc.awk

# $(call reject_shifted_arc,VIEWS,CASE_DIR,ARGS) shifts one setup arc of the views in folder VIEWS
# into CASE_DIR, and must see the comparison (compare_views.py ARGS, which read CASE_DIR) refuse it.
define reject_shifted_arc
for corner in $(VIEW_CORNERS); do \
  awk -f $(VIEW_CASE) $(1)/$(BLOCK_NAME)_$$corner.lib > $(2)/$(BLOCK_NAME)_$$corner.lib || exit 1; \
done; \
if $(PYTHON) $(FLOW_ROOT)/scripts/compare_views.py $(3) > $(2)/compare.log 2>&1; then \
  echo "views_shifted_arc: the comparison passed a shifted arc"; exit 1; \
elif ! grep -q "^FAIL: .*w_job_tdata\[5\] setup rise" $(2)/compare.log; then \
  echo "views_shifted_arc: the comparison failed, but not on the shifted arc"; exit 1; \
else \
  echo "views_shifted_arc: rejected as expected"; grep "^FAIL: .*w_job_tdata\[5\] setup rise" $(2)/compare.log; \
fi
endef

# A view in which the input scan_en has no setup or hold arc must be refused too.
MISSING_ARC_CASE := $(FLOW_ROOT)/tests/cases/views_missing_arc.awk

# $(call reject_missing_arc,VIEWS,CASE_DIR,ARGS) drops the arcs of scan_en from the views in folder
# VIEWS into CASE_DIR, and must see the comparison (compare_views.py ARGS, which read CASE_DIR)
# refuse each corner's view for it.
define reject_missing_arc
for corner in $(VIEW_CORNERS); do \
  awk -f $(MISSING_ARC_CASE) $(1)/$(BLOCK_NAME)_$$corner.lib > $(2)/$(BLOCK_NAME)_$$corner.lib || exit 1; \
done; \
if $(PYTHON) $(FLOW_ROOT)/scripts/compare_views.py $(3) > $(2)/compare.log 2>&1; then \
  echo "views_missing_arc: the comparison passed an input without arcs"; exit 1; \
elif [ $$(grep -c "^FAIL: [A-Z]*: scan_en setup rise has no arc in the view$$" $(2)/compare.log) -ne $(words $(VIEW_CORNERS)) ]; then \
  echo "views_missing_arc: the comparison failed, but not on the missing arc at every corner"; exit 1; \
else \
  echo "views_missing_arc: rejected as expected"; grep "^FAIL: .*scan_en setup rise" $(2)/compare.log; \
fi
endef

compare-views-fails: $(ARRAY_DIR)/array.done
	@mkdir -p $(VIEW_DIR)/cases
	@$(call reject_shifted_arc,$(VIEW_DIR),$(VIEW_DIR)/cases,$(call COMPARE_ARGS,$(VIEW_DIR)/cases/compare.txt,$(VIEW_DIR)/cases))
	@$(call reject_missing_arc,$(VIEW_DIR),$(VIEW_DIR)/cases,$(call COMPARE_ARGS,$(VIEW_DIR)/cases/compare.txt,$(VIEW_DIR)/cases))

# WEST AND EAST PINS
pin-match: $(VIEW_DIR)/views.done
	$(PYTHON) $(FLOW_ROOT)/scripts/pin_match.py $(VIEW_DIR)/$(BLOCK_NAME).lef

# An abstract with one east pin moved must be refused.
PIN_CASE := $(FLOW_ROOT)/tests/cases/pin_match_moved_pin.awk

# $(call reject_moved_pin,LEF,CASE_DIR) must see the pin check refuse LEF with one east pin moved.
define reject_moved_pin
awk -f $(PIN_CASE) $(1) > $(2)/moved_pin.lef || exit 1; \
if $(PYTHON) $(FLOW_ROOT)/scripts/pin_match.py $(2)/moved_pin.lef > $(2)/pin_match.log 2>&1; then \
  echo "pin_match_moved_pin: the pin check passed a moved pin"; exit 1; \
else \
  echo "pin_match_moved_pin: rejected as expected"; grep "^FAIL" $(2)/pin_match.log | head -5; \
fi
endef

pin-match-fails: $(VIEW_DIR)/views.done
	@mkdir -p $(VIEW_DIR)/cases
	@$(call reject_moved_pin,$(VIEW_DIR)/$(BLOCK_NAME).lef,$(VIEW_DIR)/cases)

# COMMITTED VIEW ARCS
# Every input of the current releases' committed views must have setup and hold arcs and every
# output both clock-to-output arcs, at each corner, and a copy without the arcs of scan_en must be
# refused.
CURRENT_VIEWS := eco/rs/views/aoa l3/views/aoa_l3
VIEW_ARC_DIR  := $(FLOW_ROOT)/build/view_arcs

.PHONY: view-arcs view-arcs-fails

view-arcs:
	@mkdir -p $(VIEW_ARC_DIR)
	@for stem in $(CURRENT_VIEWS); do \
	  log=$(VIEW_ARC_DIR)/$$(basename $$stem)_committed.log; \
	  if $(PYTHON) scripts/compare_views.py $(foreach corner,$(VIEW_CORNERS),--arcs $(corner) $${stem}_$(corner).lib) > $$log 2>&1; then \
	    echo "$$stem: $$(tail -1 $$log)"; \
	  else \
	    cat $$log; echo "view-arcs: $$stem misses arcs"; exit 1; \
	  fi; \
	done

view-arcs-fails:
	@mkdir -p $(VIEW_ARC_DIR)
	@for stem in $(CURRENT_VIEWS); do \
	  name=$$(basename $$stem); \
	  for corner in $(VIEW_CORNERS); do \
	    awk -f $(MISSING_ARC_CASE) $${stem}_$$corner.lib > $(VIEW_ARC_DIR)/$${name}_$$corner.lib || exit 1; \
	  done; \
	  if $(PYTHON) scripts/compare_views.py $(foreach corner,$(VIEW_CORNERS),--arcs $(corner) $(VIEW_ARC_DIR)/$${name}_$(corner).lib) \
	      > $(VIEW_ARC_DIR)/$$name.log 2>&1; then \
	    echo "view-arcs-fails: $$stem without the arcs of scan_en passed"; exit 1; \
	  elif [ $$(grep -c "^FAIL: [A-Z]*: scan_en hold fall has no arc in the view$$" $(VIEW_ARC_DIR)/$$name.log) -ne $(words $(VIEW_CORNERS)) ]; then \
	    echo "view-arcs-fails: $$stem failed, but not on scan_en at every corner"; exit 1; \
	  else \
	    echo "view-arcs-fails: $$stem without the arcs of scan_en rejected as expected"; \
	  fi; \
	done
