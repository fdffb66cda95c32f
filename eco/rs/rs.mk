# The layout of release 1.4 is a functional ECO on the 1.3 layout: the eigensolver's step flags
# and the other flags named in eco/rs/patches/rtl.patch are cleared by the reset, and scan_en is
# timed in the shift mode and carried by the views. Included after grid/grid.mk.

# PATHS
RS_DIR        := $(FLOW_ROOT)/build/rs
RS_SRC        := $(RS_DIR)/src
RS_CASES      := $(RS_DIR)/cases
RS_SYNTH_DIR  := $(RS_DIR)/synth
RS_DIFF_DIR   := $(RS_DIR)/diff
RS_EQ_DIR     := $(RS_DIR)/eq
RS_VARIANT    := backend_rs
RS_RESULTS    := $(BACKEND_DIR)/results/asap7/aoa/$(RS_VARIANT)
RS_REPORTS    := $(BACKEND_DIR)/reports/asap7/aoa/$(RS_VARIANT)
RS_HANDOFF    := $(FLOW_ROOT)/build/handoff_rs
RS_CONFIG     := signoff/aoa_rs.toml
RS_DESIGN     := eco/rs/design.json

.PHONY: rs-src rs-cases rs-function rs-synth rs-equivalence rs-diff rs-layout rs-layout-equivalence \
        rs-frozen-except rs-frozen-except-check rs-supply-pins rs-own-checks rs-handoff rs-handoff-check \
        rs-handoff-check-fails rs-handoff-commit-views rs-signoff

# PATCHED COPY
# The sources of 1.3 (the SR-3 copy) with the patches of eco/rs/patches applied in this order. A
# patch that is missing or empty stops the copy.
RS_PATCHES := $(foreach part,rtl cases bench,$(FLOW_ROOT)/eco/rs/patches/$(part).patch)

$(RS_DIR)/src.sha256: $(SR3_SRC)/applied FORCE
	@for patch in $(RS_PATCHES); do \
	  test -s $$patch || { echo "rs-src: $$patch is missing or empty"; exit 1; }; \
	done
	$(call stamp,$(SR3_DIR)/src.sha256 $(RS_PATCHES),)

$(RS_SRC)/applied: $(RS_DIR)/src.sha256
	rm -rf $(RS_SRC) $(RS_DIR)/patches && mkdir -p $(RS_SRC) $(RS_DIR)/patches
	rsync -a --exclude /applied --exclude obj_dir --exclude __pycache__ --exclude '*.pyc' $(SR3_SRC)/ $(RS_SRC)/
	@for patch in $(RS_PATCHES); do \
	  log=$(RS_DIR)/patches/$$(basename $$patch .patch).log; \
	  if (cd $(RS_SRC) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $$patch) \
	      < /dev/null > $$log 2>&1; then \
	    echo "$$(basename $$patch): $$(grep -c '^patching file' $$log) files"; grep -i "offset" $$log || true; \
	  else \
	    cat $$log; echo "rs-src: $$patch does not apply cleanly"; rm -rf $(RS_SRC); exit 1; \
	  fi; \
	done
	@touch $@

rs-src: $(RS_SRC)/applied

# CASES
# Every run that the design description names must find its three files.
RS_RUNS := $(shell grep -o '+test=[A-Za-z0-9_]*' $(FLOW_ROOT)/$(RS_DESIGN) | cut -d= -f2 | LC_ALL=C sort -u)

$(RS_CASES)/cases.done: $(RS_SRC)/applied
	rm -rf $(RS_CASES) && mkdir -p $(RS_CASES)
	cd $(RS_SRC) && $(PYTHON) tests/gen_cases.py --out $(RS_CASES)
	@for run in $(RS_RUNS); do for name in program results responses; do \
	  test -s $(RS_CASES)/$$run/$$name.hex || { echo "rs-cases: no $$run/$$name.hex"; exit 1; }; \
	done; done
	@touch $@
	@echo "rs-cases: $(words $(RS_RUNS)) runs in $(RS_CASES)"

rs-cases: $(RS_CASES)/cases.done

# FUNCTION
rs-function: $(RS_CASES)/cases.done
	$(SIGNOFF) run $(RS_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/rs_function

# SYNTHESIS
# The frozen settings of release 1.1 on the patched RTL.
RS_RTL := $(patsubst $(SR3_SRC)/%,$(RS_SRC)/%,$(SR3_RTL))

$(RS_SYNTH_DIR)/inputs.sha256: $(RS_SRC)/applied FORCE
	$(call stamp,$(RS_RTL) $(FLOW_ROOT)/constraints/aoa_func.sdc $(TOOLS_DIR)/synth.tcl,$(SYNTH_DONT_USE) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_EFFORT) $(SYNTH_KEEP))

$(RS_SYNTH_DIR)/aoa.v: $(RS_SYNTH_DIR)/inputs.sha256
	@date +%s > $(RS_SYNTH_DIR)/start
	$(call run_synthesis,$(RS_SYNTH_DIR),aoa,$(RS_RTL),constraints/aoa_func.sdc,$(FLOW_THREADS))
	$(PYTHON) scripts/unit_cells.py $(RS_SYNTH_DIR)/aoa.v > $(RS_SYNTH_DIR)/unit_cells.txt
	@echo "synthesis: $$(( $$(date +%s) - $$(cat $(RS_SYNTH_DIR)/start) )) s" | tee $(RS_SYNTH_DIR)/runtime.txt
	@cat $(RS_SYNTH_DIR)/unit_cells.txt

rs-synth: $(RS_SYNTH_DIR)/aoa.v

# EQUIVALENCE
# The patched RTL against its netlist, and the ECO's netlist against that netlist register by
# register.
RS_EQ_SYNTH_DIR := $(RS_DIR)/eq_synthesis

rs-equivalence: $(RS_SYNTH_DIR)/aoa.v
	@rm -rf $(RS_EQ_SYNTH_DIR) && mkdir -p $(RS_EQ_SYNTH_DIR)/in/libs
	cp -r $(RS_SYNTH_DIR)/stages $(RS_EQ_SYNTH_DIR)/in/stages
	cp $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(RS_EQ_SYNTH_DIR)/in/libs/
	$(call write_reference,$(RS_EQ_SYNTH_DIR)/in/reference.v,aoa,$(RS_RTL),scan_out)
	$(PYTHON) scripts/remove_ports.py $(RS_SYNTH_DIR)/aoa.v $(RS_EQ_SYNTH_DIR)/in/synthesis.v scan_out
	@printf '%s\n' "$$EQ_SYNTH_JOB" > $(RS_EQ_SYNTH_DIR)/synthesis.yaml
	$(call run_equivalence,$$(realpath $(RS_EQ_SYNTH_DIR)),synthesis.yaml)

export RS_EQ_JOB = $(call netlist_job,in/synthesis.v,in/layout.v,aoa,$(EQ_LIBS),clk,scan_en: 0,$(EQ_WALL_S))

rs-layout-equivalence: $(RS_RESULTS)/6_final.gds
	@rm -rf $(RS_EQ_DIR) && mkdir -p $(RS_EQ_DIR)/in/libs
	cp $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(RS_EQ_DIR)/in/libs/
	$(PYTHON) scripts/remove_ports.py $(RS_SYNTH_DIR)/aoa.v $(RS_EQ_DIR)/in/synthesis.v scan_out
	$(PYTHON) scripts/remove_ports.py $(RS_RESULTS)/6_final.v $(RS_EQ_DIR)/in/layout.v scan_out
	@printf '%s\n' "$$RS_EQ_JOB" > $(RS_EQ_DIR)/layout.yaml
	$(call run_equivalence,$$(realpath $(RS_EQ_DIR)),layout.yaml)

# NETLIST DIFFERENCE
# The 1.3 layout carries the netlist of the SR-3 ECO, whose reference is the 1.2 synthesis.
$(RS_DIFF_DIR)/patch.tcl: $(GRID_RESULTS)/6_final.gds $(SR3_SYNTH_DIR)/aoa.v $(RS_SYNTH_DIR)/aoa.v \
                          $(FLOW_ROOT)/eco/netlist_diff.py $(CONE_PROOF)
	@rm -rf $(RS_DIFF_DIR) && mkdir -p $(RS_DIFF_DIR) && date +%s > $(RS_DIR)/diff.start
	$(CONE_PROOF_ENV) $(PYTHON) $(FLOW_ROOT)/eco/netlist_diff.py --old $(SR3_SYNTH_DIR)/aoa.v \
	  --new $(RS_SYNTH_DIR)/aoa.v --layout $(GRID_RESULTS)/6_final.v --lib $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) \
	  --prove $(CONE_PROOF) --prefix eco_rs --out $(RS_DIFF_DIR) > $(RS_DIFF_DIR)/diff.log 2>&1 \
	  || { tail -20 $(RS_DIFF_DIR)/diff.log; exit 1; }
	@grep -v "^\[" $(RS_DIFF_DIR)/diff.log
	@echo "netlist difference: $$(( $$(date +%s) - $$(cat $(RS_DIR)/diff.start) )) s" | tee $(RS_DIFF_DIR)/runtime.txt

rs-diff: $(RS_DIFF_DIR)/patch.tcl

# LAYOUT ECO
# A round on the 1.3 database in its own variant, as the SR-3 ECO is on 1.1, then the flow's
# final constraints, report and GDS.
$(RS_RESULTS)/6_final.gds: $(GRID_RESULTS)/6_final.gds $(RS_DIFF_DIR)/patch.tcl $(FLOW_ROOT)/eco/layout.tcl
	@mkdir -p $(RS_RESULTS) && date +%s > $(RS_RESULTS)/eco.start
	cp $(GRID_RESULTS)/6_final.odb $(RS_RESULTS)/6_0_routed.odb
	cp $(GRID_RESULTS)/6_final.sdc $(RS_RESULTS)/6_0_routed.sdc
	cp $(GRID_RESULTS)/5_route.sdc $(RS_RESULTS)/5_route.sdc
	cp $(GRID_RESULTS)/6_final.spef $(RS_RESULTS)/6_0_routed.spef
	$(call run_backend,$(RS_VARIANT),run RUN_SCRIPT=$(FLOW_ROOT)/eco/layout.tcl RUN_LOG_NAME_STEM=6_0_rs ECO_STAGE=rs \
	  ECO_PATCH=$(RS_DIFF_DIR)/patch.tcl)
	@echo "layout ECO: $$(( $$(date +%s) - $$(cat $(RS_RESULTS)/eco.start) )) s" | tee $(RS_RESULTS)/eco.runtime
	$(call run_backend,$(RS_VARIANT),do-6_final.sdc do-6_report do-gds)
	@echo "layout ECO to GDS: $$(( $$(date +%s) - $$(cat $(RS_RESULTS)/eco.start) )) s" | tee -a $(RS_RESULTS)/eco.runtime
	@cat $(RS_REPORTS)/6_0_rs_summary.txt

rs-layout: $(RS_RESULTS)/6_final.gds

# FROZEN EXCEPTIONS
# The committed list of removed cells must be the stage's.
RS_REMOVED := $(RS_REPORTS)/6_0_rs_removed.txt
RS_EXCEPT  := eco/rs/frozen_except.toml
RS_EXCEPT_ARGS = $(RS_REMOVED) $(RS_EXCEPT) --title "the cells that the reset ECO stage removed from the 1.3 layout (the old input cones of the flags that the reset now clears)" \
                 --target rs-frozen-except

rs-frozen-except: $(RS_RESULTS)/6_final.gds
	$(PYTHON) eco/frozen_except.py $(RS_EXCEPT_ARGS)

rs-frozen-except-check: $(RS_RESULTS)/6_final.gds
	$(PYTHON) eco/frozen_except.py $(RS_EXCEPT_ARGS) --check

# OWN CHECKS AND HAND-OFF
# As for 1.2 and 1.3, in makes of their own on the ECO's layout, writing folders that end in _rs.
# Both ECOs' spares drive nets now. The views and the flat port figures are taken with scan_en
# free, and the hand-off's shift constraints are those of the sign-off. Its views are committed
# in eco/rs/views.
RS_USED_SPARES := $(RS_DIR)/used_spares.txt

$(RS_USED_SPARES): $(RS_RESULTS)/6_final.gds
	cat $(BACKEND_DIR)/reports/asap7/aoa/backend_sr3/6_0_sr3_spares.txt $(RS_REPORTS)/6_0_rs_spares.txt > $@

RS_SETTINGS = FINAL_RESULTS=$(RS_RESULTS) FINAL_TAG=_rs HANDOFF_DIR=$(RS_HANDOFF) \
              COMMITTED_VIEW_DIR=$(FLOW_ROOT)/eco/rs/views RESET_X_DESIGN=$(RS_DESIGN) \
              RESET_X_NETLIST=$(RS_SYNTH_DIR)/aoa.v FLOORPLAN_USED_SPARES=$(RS_USED_SPARES) \
              FLOORPLAN_REGIONS_DEF=$(ECO_RESULTS)/6_final.def VIEW_SDC=constraints/aoa_models.sdc \
              HANDOFF_SDC_shift=constraints/aoa_scan.sdc

# The M9 straps of the layout and the supply pins of its abstract must be those of 1.3.
rs-supply-pins: $(RS_RESULTS)/6_final.gds
	$(SUPPLY_PIN_CHECK) --start-def $(GRID_RESULTS)/6_final.def --def $(RS_RESULTS)/6_final.def \
	  --start-lef $(FLOW_ROOT)/grid/views/aoa.lef --lef $(FLOW_ROOT)/eco/rs/views/aoa.lef

rs-own-checks: $(RS_RESULTS)/6_final.gds $(RS_SYNTH_DIR)/aoa.v $(RS_USED_SPARES) rs-supply-pins
rs-handoff: $(RS_RESULTS)/6_final.gds

rs-own-checks rs-handoff rs-handoff-check rs-handoff-check-fails rs-handoff-commit-views: rs-%:
	@$(MAKE) --no-print-directory $* $(RS_SETTINGS)

# SIGN-OFF
# The configuration alone with its own checks, as its release run needs (SIGNOFF_ARGS=--release).
rs-signoff: rs-cases rs-synth rs-handoff rs-frozen-except-check
	$(SIGNOFF) run $(RS_CONFIG) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_ARGS) --out build/signoff/aoa_rs; \
	  status=$$?; $(MAKE) --no-print-directory rs-own-checks || status=1; \
	  $(MAKE) --no-print-directory rs-scan-en-slack || status=1; exit $$status

# SCAN ENABLE
# The worst setup and hold slack from scan_en in the shift mode of the sign-off run, on its own
# parasitics, and the same script refusing the mode that ties scan_en.
.PHONY: rs-scan-en-slack
rs-scan-en-slack:
	@$(MAKE) --no-print-directory scan-en-slack scan-en-slack-fails ANALYSIS_DEF=$(RS_RESULTS)/6_final.def \
	  ANALYSIS_SIGNOFF=$(FLOW_ROOT)/build/signoff/aoa_rs ANALYSIS_OUT=$(RS_DIR)/scan_en

# RESET INSIDE A ROUND
# The run reset_round of the patched bench must stop on the eigensolver's own assertion with the
# RTL of 1.3, which lacks the mend, and rs-function must see it pass on the patched RTL.
RS_UNMENDED := $(RS_DIR)/unmended

# $(call run_reset_round,FOLDER) runs reset_round from the file list FOLDER/files.f into
# FOLDER/reset_round.log, which ends with the exit status.
define run_reset_round
cd $(FLOW_ROOT) && $(call run_simulation,$(1)/files.f,aoa_tb,1) +test=reset_round \
  > $(1)/reset_round.log 2>&1; echo "exit status $$?" >> $(1)/reset_round.log
endef

# $(call reset_round_fails,TARGET,FOLDER,WHAT) passes only if that run stops on the assertion.
define reset_round_fails
$(call run_reset_round,$(2)); \
if grep -q '^exit status 0$$' $(2)/reset_round.log; then \
  tail -5 $(2)/reset_round.log; echo "$(1): $(3) passes reset_round"; exit 1; \
elif grep -q 'second pass of slot [0-9]* without its first-pass magnitude' $(2)/reset_round.log; then \
  echo "$(1): $(3) fails reset_round as it must"; grep -m 1 'second pass of slot' $(2)/reset_round.log; \
else \
  tail -5 $(2)/reset_round.log; echo "$(1): $(3) fails reset_round, but not on the assertion"; exit 1; \
fi
endef

.PHONY: rs-reset-round-fails
rs-reset-round-fails: $(RS_CASES)/cases.done
	@rm -rf $(RS_UNMENDED) && mkdir -p $(RS_UNMENDED)
	@printf '%s\n' $(SR3_RTL) $(wildcard $(FLOW_ROOT)/macros/*.v) $(RS_SRC)/tb/models/ICGx1_ASAP7_75t_L.v \
	  $(RS_SRC)/tb/aoa_tb.sv > $(RS_UNMENDED)/files.f
	@$(call reset_round_fails,rs-reset-round-fails,$(RS_UNMENDED),the RTL of 1.3)
