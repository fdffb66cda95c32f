# PATHS
L3_FIGURES         := $(L3_DIR)/figures
L3_FIGURES_THREADS ?= 4
L3_FINAL           := $(L3_BACKEND_RESULTS)/6_final
L3_FLOW_LOGS       := $(L3_FLOW_DIR)/logs/asap7/aoa_l3/base
L3_SIGNOFF_RUN     ?= $(FLOW_ROOT)/build/signoff/aoa_l3
L3_SIGNOFF_NAME    ?= l3b
L3_FIGURES_ANALYSIS = $(FLOW_ROOT)/l3/analysis

.PHONY: l3-figures l3-figures-clock l3-figures-ports l3-figures-cells l3-figures-hold l3-figures-power \
        l3-figures-report l3-figures-cases

# FIGURES OF THE FINAL LAYOUT
# Every step first removes its own reports, so that a step that stops leaves none behind. A limit
# that fails still leaves its report, and the summary reads the verdict from it. The summary fails
# on a report that is missing, cut short or holds a line it cannot read.
l3-figures:
	@status=0; \
	for step in clock ports cells hold power; do \
	  $(MAKE) --no-print-directory l3-figures-$$step || status=1; \
	done; \
	$(MAKE) --no-print-directory l3-figures-report || status=1; \
	exit $$status

# CLOCK
# The release's clock report at SS, TT and FF, on the extracted wires with the tree built.
L3_CLOCK_MAX_INSERTION   ?= 350
L3_CLOCK_MAX_SKEW        ?= 80
L3_CLOCK_MAX_PORT_SPREAD ?= 30

l3-figures-clock: FLOW_THREADS = $(L3_FIGURES_THREADS)
l3-figures-clock: CLOCK_LIMITS = CLOCK_MAX_INSERTION=$(L3_CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(L3_CLOCK_MAX_SKEW) \
                                 CLOCK_MAX_PORT_SPREAD=$(L3_CLOCK_MAX_PORT_SPREAD)
l3-figures-clock:
	@$(call require_files,$(L3_FINAL).def $(L3_FINAL).spef)
	@rm -f $(L3_FIGURES)/clock/clock_*.txt $(L3_FIGURES)/clock/clock_*.log
	@cd $(FLOW_ROOT) && ($(call clock_report,$(L3_FINAL).def,$(L3_FINAL).spef,$(L3_FIGURES)/clock)) \
	  || echo "l3-figures: the clock report failed at one corner at least"

# PORT REGISTERS BY SIDE
# The clock report gives the port registers of every side together. This splits them by the die
# edge of their ports, with the same latencies and mean, one session a corner.
l3-figures-ports:
	@$(call require_files,$(L3_FINAL).def $(L3_FINAL).spef)
	@mkdir -p $(L3_FIGURES)/ports
	@rm -f $(L3_FIGURES)/ports/*
	@cd $(FLOW_ROOT) && for corner in SS TT FF; do \
	  CLOCK_DEF=$(L3_FINAL).def CLOCK_SPEF=$(L3_FINAL).spef CLOCK_SDC=constraints/aoa_func.sdc CLOCK_CORNER=$$corner \
	    KIT_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" KIT_LIBS="$(call corner_libs,$${corner})" \
	    PORT_OUT=$(L3_FIGURES)/ports/port_clock_$$corner.tsv \
	    $(LAYOUT_EXE) -threads $(L3_FIGURES_THREADS) -exit -no_splash $(L3_FIGURES_ANALYSIS)/port_clock.tcl \
	    > $(L3_FIGURES)/ports/port_clock_$$corner.log 2>&1 \
	    || { tail -5 $(L3_FIGURES)/ports/port_clock_$$corner.log; rm -f $(L3_FIGURES)/ports/port_clock_$$corner.tsv; exit 1; }; \
	done

# CELLS
# The release's SLVT count on the final netlist, and the core area and cell areas of the final
# database as the layout tool reports them.
l3-figures-cells:
	@$(call require_files,$(L3_FINAL).v $(L3_FINAL).odb)
	@mkdir -p $(L3_FIGURES)/cells
	@rm -f $(L3_FIGURES)/cells/*
	@$(PYTHON) $(FLOW_ROOT)/scripts/slvt_share.py $(L3_FINAL).v > $(L3_FIGURES)/cells/slvt.txt \
	  || echo "l3-figures: the SLVT count failed"
	@AREA_ODB=$(L3_FINAL).odb $(LAYOUT_EXE) -threads $(L3_FIGURES_THREADS) -exit -no_splash \
	  $(L3_FIGURES_ANALYSIS)/core_area.tcl > $(L3_FIGURES)/cells/core_area.log 2>&1 \
	  || { tail -5 $(L3_FIGURES)/cells/core_area.log; rm -f $(L3_FIGURES)/cells/core_area.log; exit 1; }

# HOLD BUFFERS BY STAGE
# The release's hold path records, with the release's constraints and name pattern, on the final
# database. The release's classifier knows the stages of release 1.1 and its ECOs only, so the
# derivative's stages are counted by l3/analysis/hold_stages.py with the classifier's own readers
# and classes. Each stage is its layouts and every log that could have inserted a hold buffer.
# The floorplan's setup repair can insert a hold buffer that placement removes again, so the
# placement stage reads the floorplan's layout too.
L3_HOLD_STAGES = \
  --stage place $(L3_FLOW_RESULTS)/2_floorplan.def,$(L3_FLOW_RESULTS)/3_5_place_dp.def $(addprefix $(L3_FLOW_LOGS)/,2_1_floorplan.log \
    2_2_floorplan_macro.log 2_3_floorplan_tapcell.log 2_4_floorplan_pdn.log 3_1_place_gp_skip_io.log \
    3_2_place_iop.log 3_3_place_gp.log 3_4_place_resized.log 3_5_place_dp.log) \
  --stage cts $(L3_BACKEND_RESULTS)/4_cts.def $(L3_BACKEND_LOGS)/4_1_cts.log \
  --stage grt $(L3_BACKEND_RESULTS)/5_1_grt.def $(L3_BACKEND_LOGS)/5_1_grt.log \
  --stage route $(L3_FINAL).def $(addprefix $(L3_BACKEND_LOGS)/,5_2_route.log 5_3_fillcell.log 6_1_fill.log 6_report.log)

l3-figures-hold:
	@$(call require_files,$(L3_FINAL).odb $(L3_FINAL).spef $(L3_FINAL).def $(FLOW_ROOT)/$(HOLD_SDC))
	@mkdir -p $(L3_FIGURES)/hold
	@rm -f $(L3_FIGURES)/hold/*
	@cd $(FLOW_ROOT) && HOLD_SLOW_LIBS="$(call cell_libs,SS) $(SYNTH_MACRO_LIBS)" \
	  HOLD_FAST_LIBS="$(call cell_libs,FF) $(SYNTH_MACRO_LIBS)" HOLD_ODB=$(L3_FINAL).odb \
	  HOLD_SPEF=$(L3_FINAL).spef HOLD_SDC=$(HOLD_SDC) HOLD_PATTERN='$(HOLD_PATTERN)' \
	  HOLD_OUT=$(L3_FIGURES)/hold/hold_paths.tsv $(LAYOUT_EXE) -threads $(L3_FIGURES_THREADS) -exit -no_splash \
	  scripts/hold_paths.tcl > $(L3_FIGURES)/hold/hold_paths.log 2>&1 \
	  || { tail -5 $(L3_FIGURES)/hold/hold_paths.log; rm -f $(L3_FIGURES)/hold/hold_paths.tsv; exit 1; }
	@$(PYTHON) $(L3_FIGURES_ANALYSIS)/hold_stages.py --paths $(L3_FIGURES)/hold/hold_paths.tsv \
	  --final-def $(L3_FINAL).def $(L3_HOLD_STAGES) --pattern '$(HOLD_PATTERN)' \
	  --source "$(patsubst $(FLOW_ROOT)/%,%,$(L3_BACKEND_RESULTS))" --out $(L3_FIGURES)/hold/hold_stages.txt \
	  --records $(L3_FIGURES)/hold/hold_stages.tsv

# POWER BY GROUP
# The release's power by group with the derivative's final DEF and the sign-off run that judged
# it. The release's check holds the total to the run's own within 1%.
l3-figures-power:
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/analysis.mk power-groups ANALYSIS_DEF=$(L3_FINAL).def \
	  ANALYSIS_SIGNOFF=$(L3_SIGNOFF_RUN) POWER_LIMITS=$(FLOW_ROOT)/signoff/aoa_l3.limits.toml \
	  ANALYSIS_OUT=$(L3_FIGURES)/power ANALYSIS_SOURCE="sign-off run $(L3_SIGNOFF_NAME)" \
	  ANALYSIS_THREADS=$(L3_FIGURES_THREADS) || echo "l3-figures: power by group failed"

# SUMMARY
# The sign-off run must have judged this very DEF, by the hash it recorded, for its power to stand
# beside the layout's figures.
L3_FIGURES_CHECK = $(PYTHON) $(L3_FIGURES_ANALYSIS)/figures.py --def $(L3_FINAL).def --root $(FLOW_ROOT) \
  --signoff-report $(L3_SIGNOFF_RUN)/report.json --max-insertion $(L3_CLOCK_MAX_INSERTION) \
  --max-skew $(L3_CLOCK_MAX_SKEW) --max-port-spread $(L3_CLOCK_MAX_PORT_SPREAD)

l3-figures-report:
	@rm -f $(L3_FIGURES)/figures.txt
	@$(L3_FIGURES_CHECK) --dir $(L3_FIGURES) --out $(L3_FIGURES)/figures.txt

# CASES
# The summary must fail on a clock report cut after its insertion line, an empty SLVT count, a
# power report without its total, a stage log cut before its hold repair ended and a final DEF cut
# short. Each case edits a copy of the reports of the last l3-figures. The clock report is also run
# again with the skew limit at 40 ps, which the tree exceeds at SS: the summary must report that
# limit as failed, and must refuse the same reports when asked for the 80 ps limit.
L3_FIGURES_CASES := $(L3_FIGURES)/cases

# $(call l3_figures_case,NAME,COMMAND,MESSAGE) runs one case, which must fail and say MESSAGE.
define l3_figures_case
if $(2) > $(L3_FIGURES_CASES)/$(1).log 2>&1; then \
  echo "$(1): passed a bad input"; exit 1; \
elif grep -q "$(3)" $(L3_FIGURES_CASES)/$(1).log; then \
  echo "$(1): rejected as expected"; grep "$(3)" $(L3_FIGURES_CASES)/$(1).log | head -1; \
else echo "$(1): failed without saying '$(3)'"; tail -5 $(L3_FIGURES_CASES)/$(1).log; exit 1; fi
endef

# $(call l3_figures_copy,NAME) copies the reports into the case's own folder.
define l3_figures_copy
rm -rf $(L3_FIGURES_CASES)/$(1) && mkdir -p $(L3_FIGURES_CASES)/$(1) && \
  cp -r $(L3_FIGURES)/clock $(L3_FIGURES)/ports $(L3_FIGURES)/cells $(L3_FIGURES)/hold $(L3_FIGURES)/power \
  $(L3_FIGURES_CASES)/$(1)/
endef

l3-figures-cases:
	@$(call require_files,$(L3_FIGURES)/figures.txt $(L3_BACKEND_LOGS)/5_1_grt.log)
	@mkdir -p $(L3_FIGURES_CASES)
	@$(call l3_figures_copy,clock_cut) && head -n 2 $(L3_FIGURES)/clock/clock_FF.txt > $(L3_FIGURES_CASES)/clock_cut/clock/clock_FF.txt
	@$(call l3_figures_case,clock_cut,$(L3_FIGURES_CHECK) --dir $(L3_FIGURES_CASES)/clock_cut,no skew line)
	@$(call l3_figures_copy,clock_tight)
	@$(MAKE) --no-print-directory l3-figures-clock L3_FIGURES=$(L3_FIGURES_CASES)/clock_tight L3_CLOCK_MAX_SKEW=40 \
	  > $(L3_FIGURES_CASES)/clock_tight_run.log 2>&1
	@$(call l3_figures_case,clock_tight,$(subst --max-skew $(L3_CLOCK_MAX_SKEW),--max-skew 40,$(L3_FIGURES_CHECK)) \
	  --dir $(L3_FIGURES_CASES)/clock_tight,^FAIL .* failed: clock skew$(comma) SS)
	@$(call l3_figures_case,clock_other_limit,$(L3_FIGURES_CHECK) --dir $(L3_FIGURES_CASES)/clock_tight,not the 80.0 ps asked for)
	@$(call l3_figures_copy,slvt_empty) && : > $(L3_FIGURES_CASES)/slvt_empty/cells/slvt.txt
	@$(call l3_figures_case,slvt_empty,$(L3_FIGURES_CHECK) --dir $(L3_FIGURES_CASES)/slvt_empty,missing or empty)
	@$(call l3_figures_copy,power_no_total) && grep -v "^total " $(L3_FIGURES)/power/power_groups.txt \
	  > $(L3_FIGURES_CASES)/power_no_total/power/power_groups.txt
	@$(call l3_figures_case,power_no_total,$(L3_FIGURES_CHECK) --dir $(L3_FIGURES_CASES)/power_no_total,no total row)
	@sed '/Inserted [0-9]* hold buffers/q' $(L3_BACKEND_LOGS)/5_1_grt.log > $(L3_FIGURES_CASES)/5_1_grt_cut.log
	@$(call l3_figures_case,grt_log_cut,$(PYTHON) $(L3_FIGURES_ANALYSIS)/hold_stages.py \
	  --paths $(L3_FIGURES)/hold/hold_paths.tsv --final-def $(L3_FINAL).def \
	  $(subst $(L3_BACKEND_LOGS)/5_1_grt.log,$(L3_FIGURES_CASES)/5_1_grt_cut.log,$(L3_HOLD_STAGES)) \
	  --out $(L3_FIGURES_CASES)/grt_log_cut.txt --records $(L3_FIGURES_CASES)/grt_log_cut.tsv,no 'Elapsed time' line)
	@head -c 60000000 $(L3_FINAL).def > $(L3_FIGURES_CASES)/truncated.def
	@$(call l3_figures_case,def_cut,$(PYTHON) $(L3_FIGURES_ANALYSIS)/hold_stages.py \
	  --paths $(L3_FIGURES)/hold/hold_paths.tsv --final-def $(L3_FIGURES_CASES)/truncated.def \
	  $(subst $(L3_FINAL).def,$(L3_FIGURES_CASES)/truncated.def,$(L3_HOLD_STAGES)) \
	  --out $(L3_FIGURES_CASES)/def_cut.txt --records $(L3_FIGURES_CASES)/def_cut.tsv,no END DESIGN\|no complete COMPONENTS)
