# PATHS
SR3_DIR       := $(FLOW_ROOT)/build/sr3
SR3_SRC       := $(SR3_DIR)/src
SR3_CASES     := $(SR3_DIR)/cases
SR3_SYNTH_DIR := $(SR3_DIR)/synth
SR3_RESULTS   := $(BACKEND_DIR)/results/asap7/aoa/backend_sr3
SR3_HANDOFF   := $(FLOW_ROOT)/build/handoff_sr3
SR3_CONFIG    := signoff/aoa_sr3.toml

.PHONY: sr3-frozen-except sr3-frozen-except-check sr3-seq-bench sr3-src sr3-rom-check sr3-cases sr3-model-test sr3-model-test-fails sr3-synth sr3-equivalence \
        sr3-function sr3-own-checks sr3-handoff sr3-handoff-check sr3-handoff-check-fails sr3-handoff-commit-views

# PATCHED COPY
# The frozen sources stay as they are, and the ECO is a set of patches applied in this order to a
# copy of them. A patch that is missing or empty stops the copy, since it would leave that part
# of release 1.1 in place under the ECO's name. SR3_PATCH_DIR takes the patches from another folder.
SR3_PATCH_DIR ?= $(FLOW_ROOT)/eco/patches
SR3_PATCHES   := $(foreach part,model generator rom rtl cases bench,$(SR3_PATCH_DIR)/$(part).patch)
SR3_COPIED    := design.json $(shell cd $(FLOW_ROOT) && find rtl model scripts tests tb -name __pycache__ -prune \
                   -o -name obj_dir -prune -o -type f ! -name '*.pyc' -print | LC_ALL=C sort)

$(SR3_DIR)/src.sha256: FORCE
	@for patch in $(SR3_PATCHES); do \
	  test -s $$patch || { echo "sr3-src: $$patch is missing or empty"; exit 1; }; \
	done
	$(call stamp,$(SR3_PATCHES) $(addprefix $(FLOW_ROOT)/,$(SR3_COPIED)),)

# Offsets are taken, but fuzz and rejects stop the copy.
$(SR3_SRC)/applied: $(SR3_DIR)/src.sha256
	rm -rf $(SR3_SRC) $(SR3_DIR)/patches && mkdir -p $(SR3_SRC) $(SR3_DIR)/patches
	@cd $(FLOW_ROOT) && cp --parents $(SR3_COPIED) $(SR3_SRC)/
	@echo "sr3-src: $(words $(SR3_COPIED)) files copied to $(SR3_SRC)"
	@for patch in $(SR3_PATCHES); do \
	  log=$(SR3_DIR)/patches/$$(basename $$patch .patch).log; \
	  if (cd $(SR3_SRC) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $$patch) \
	      < /dev/null > $$log 2>&1; then \
	    echo "$$(basename $$patch): $$(grep -c '^patching file' $$log) files"; grep -i "offset" $$log || true; \
	  else \
	    cat $$log; echo "sr3-src: $$patch does not apply cleanly"; rm -rf $(SR3_SRC); exit 1; \
	  fi; \
	done
	@touch $@

sr3-src: $(SR3_SRC)/applied

# GENERATED FILES
# The committed ROM package must be what the patched generator writes.
sr3-rom-check: $(SR3_SRC)/applied
	@mkdir -p $(SR3_DIR)/rom
	cd $(SR3_SRC) && $(PYTHON) scripts/gen_seq_program.py $(SR3_DIR)/rom/aoa_seq_program_pkg.sv
	@if cmp -s $(SR3_DIR)/rom/aoa_seq_program_pkg.sv $(SR3_SRC)/rtl/aoa_seq_program_pkg.sv; then \
	  echo "sr3-rom-check: the patched generator writes the patched ROM package exactly"; \
	else \
	  diff $(SR3_SRC)/rtl/aoa_seq_program_pkg.sv $(SR3_DIR)/rom/aoa_seq_program_pkg.sv | head -20; \
	  echo "sr3-rom-check: the ROM package of rom.patch differs from the patched generator's"; exit 1; \
	fi

# Every run that eco/design.json names must find its three files.
SR3_RUNS := $(shell grep -o '+test=[A-Za-z0-9_]*' $(FLOW_ROOT)/eco/design.json | cut -d= -f2 | LC_ALL=C sort -u)

$(SR3_CASES)/cases.done: $(SR3_SRC)/applied
	rm -rf $(SR3_CASES) && mkdir -p $(SR3_CASES)
	cd $(SR3_SRC) && $(PYTHON) tests/gen_cases.py --out $(SR3_CASES)
	@for run in $(SR3_RUNS); do for name in program results responses; do \
	  test -s $(SR3_CASES)/$$run/$$name.hex || { echo "sr3-cases: no $$run/$$name.hex"; exit 1; }; \
	done; done
	@touch $@
	@echo "sr3-cases: $(words $(SR3_RUNS)) runs in $(SR3_CASES)"

sr3-cases: $(SR3_CASES)/cases.done

# MODEL
# The seeded set must pass on the patched model and fail on release 1.1's, by its own verdict and
# not by a crash.
sr3-model-test: $(SR3_SRC)/applied
	$(PYTHON) eco/test_assignment.py $(SR3_SRC)/model

sr3-model-test-fails:
	@mkdir -p $(SR3_DIR)/model_test
	@if $(PYTHON) eco/test_assignment.py $(FLOW_ROOT)/model > $(SR3_DIR)/model_test/frozen.log 2>&1; then \
	  echo "sr3-model-test-fails: the seeded set passed the 1.1 model"; exit 1; \
	elif ! grep -q "^failed: " $(SR3_DIR)/model_test/frozen.log; then \
	  tail -5 $(SR3_DIR)/model_test/frozen.log; echo "sr3-model-test-fails: the test stopped on the 1.1 model without its verdict"; exit 1; \
	else \
	  echo "sr3-model-test-fails: the 1.1 model fails as it must"; grep "^failed: " $(SR3_DIR)/model_test/frozen.log; \
	fi

# SEQUENCER UNIT BENCH
# The locked bench of tb/unit/seq, run in the patched copy, where it checks that the patched
# generator writes the patched ROM package and compares every beat with the patched model. Its
# makefile predates the assignment block, so the file list is given here.
SR3_SEQ_RTL := $(addprefix $(SR3_SRC)/rtl/,aoa_seq_program_pkg.sv aoa_seq_fpu.sv aoa_seq_gram.sv aoa_seq_assign.sv aoa_seq.sv)

sr3-seq-bench: $(SR3_SRC)/applied
	$(MAKE) --no-print-directory -C $(SR3_SRC)/tb/unit/seq run RTL="$(SR3_SEQ_RTL)"

# SYNTHESIS
# The frozen settings of release 1.1 on the patched RTL.
SR3_NEW_RTL := aoa_seq_assign.sv
SR3_RTL     := $(patsubst $(FLOW_ROOT)/rtl/%,$(SR3_SRC)/rtl/%,$(filter %_pkg.sv,$(AOA_RTL))) \
               $(sort $(patsubst $(FLOW_ROOT)/rtl/%,$(SR3_SRC)/rtl/%,$(filter-out %_pkg.sv,$(AOA_RTL))) \
                 $(addprefix $(SR3_SRC)/rtl/,$(SR3_NEW_RTL)))

$(SR3_SYNTH_DIR)/inputs.sha256: $(SR3_SRC)/applied FORCE
	$(call stamp,$(SR3_RTL) $(FLOW_ROOT)/constraints/*.sdc $(TOOLS_DIR)/synth.tcl,$(SYNTH_DONT_USE) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_EFFORT) $(SYNTH_KEEP))

$(SR3_SYNTH_DIR)/aoa.v: $(SR3_SYNTH_DIR)/inputs.sha256
	@date +%s > $(SR3_SYNTH_DIR)/start
	$(call run_synthesis,$(SR3_SYNTH_DIR),aoa,$(SR3_RTL),constraints/aoa_func.sdc,$(FLOW_THREADS))
	$(PYTHON) scripts/unit_cells.py $(SR3_SYNTH_DIR)/aoa.v > $(SR3_SYNTH_DIR)/unit_cells.txt
	@echo "synthesis: $$(( $$(date +%s) - $$(cat $(SR3_SYNTH_DIR)/start) )) s" | tee $(SR3_SYNTH_DIR)/runtime.txt
	@cat $(SR3_SYNTH_DIR)/unit_cells.txt

sr3-synth: $(SR3_SYNTH_DIR)/aoa.v

# EQUIVALENCE
# The first job of make equivalence, on the patched RTL and its netlist.
SR3_EQ_SYNTH_DIR := $(SR3_DIR)/eq_synthesis

sr3-equivalence: $(SR3_SYNTH_DIR)/aoa.v
	@rm -rf $(SR3_EQ_SYNTH_DIR) && mkdir -p $(SR3_EQ_SYNTH_DIR)/in/libs
	cp -r $(SR3_SYNTH_DIR)/stages $(SR3_EQ_SYNTH_DIR)/in/stages
	cp $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SR3_EQ_SYNTH_DIR)/in/libs/
	$(call write_reference,$(SR3_EQ_SYNTH_DIR)/in/reference.v,aoa,$(SR3_RTL),scan_out)
	$(PYTHON) scripts/remove_ports.py $(SR3_SYNTH_DIR)/aoa.v $(SR3_EQ_SYNTH_DIR)/in/synthesis.v scan_out
	@printf '%s\n' "$$EQ_SYNTH_JOB" > $(SR3_EQ_SYNTH_DIR)/synthesis.yaml
	$(call run_equivalence,$$(realpath $(SR3_EQ_SYNTH_DIR)),synthesis.yaml)

# FUNCTION
sr3-function: $(SR3_CASES)/cases.done
	$(SIGNOFF) run $(SR3_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/sr3_function

# LAYOUT
-include $(FLOW_ROOT)/eco/layout.mk

# OWN CHECKS AND HAND-OFF
# Each runs in a make of its own on the ECO's layout, RTL and netlist, and writes into folders
# that end in _sr3. Its views are committed in eco/views.
SR3_SETTINGS = FINAL_RESULTS=$(SR3_RESULTS) FINAL_TAG=_sr3 HANDOFF_DIR=$(SR3_HANDOFF) \
               COMMITTED_VIEW_DIR=$(FLOW_ROOT)/eco/views RESET_X_DESIGN=eco/design.json \
               RESET_X_NETLIST=$(SR3_SYNTH_DIR)/aoa.v \
               FLOORPLAN_USED_SPARES=$(BACKEND_DIR)/reports/asap7/aoa/backend_sr3/6_0_sr3_spares.txt \
               FLOORPLAN_REGIONS_DEF=$(ECO_RESULTS)/6_final.def

# The layout and the netlist are made here first, so that no two of these makes build them at once.
sr3-own-checks: $(SR3_RESULTS)/6_final.gds $(SR3_SYNTH_DIR)/aoa.v
sr3-handoff: $(SR3_RESULTS)/6_final.gds

sr3-own-checks sr3-handoff sr3-handoff-check sr3-handoff-check-fails sr3-handoff-commit-views: sr3-%:
	@$(MAKE) --no-print-directory $* $(SR3_SETTINGS)

# ANALYSIS OF THE ECO'S LAYOUT
# Power by group and port paths of the ECO's database with the sign-off setup of its run, and
# pictures of its layout and placement, in build/analysis_sr3. ANALYSIS_BUILD reads another
# clone's build. The hold classes are not made for it: they count the buffers of the 1.1 hold ECO
# against the 1.1 clock tree and global route, which this stage leaves in place.
SR3_ANALYSIS_OUT := $(FLOW_ROOT)/build/analysis_sr3
SR3_ANALYSIS_DEF  = $(ANALYSIS_BUILD)/backend/results/asap7/aoa/$(SR3_VARIANT)/6_final.def

.PHONY: sr3-analysis
sr3-analysis:
	@$(MAKE) --no-print-directory power-groups port-paths ANALYSIS_OUT=$(SR3_ANALYSIS_OUT) \
	  ANALYSIS_ECO=$(ANALYSIS_BUILD)/backend/results/asap7/aoa/$(SR3_VARIANT) \
	  ANALYSIS_SIGNOFF=$(ANALYSIS_BUILD)/signoff/aoa_sr3
	@mkdir -p $(SR3_ANALYSIS_OUT)/pictures
	PICTURE_DEF=$(SR3_ANALYSIS_DEF) PICTURE_DIR=$(SR3_ANALYSIS_OUT)/pictures $(PICTURE_TOOL) \
	  > $(SR3_ANALYSIS_OUT)/pictures/layout.log 2>&1 || { tail -5 $(SR3_ANALYSIS_OUT)/pictures/layout.log; exit 1; }
	$(PYTHON) $(FLOW_ROOT)/scripts/placement_picture.py --def $(SR3_ANALYSIS_DEF) --lef $(KIT_LEFS) $(MACRO_LEFS) \
	  --out $(SR3_ANALYSIS_OUT)/pictures/placement.png
	@ls -l $(SR3_ANALYSIS_OUT)/pictures/*.png

# UNIT BENCH OF THE ASSIGNMENT BLOCK
-include $(FLOW_ROOT)/eco/tb/assign.mk
-include $(FLOW_ROOT)/eco/tb/seq_case.mk

# MUTANTS CAUGHT BY THE MAIN BENCH
-include $(FLOW_ROOT)/eco/mutants/mutants.mk

# FROZEN EXCEPTIONS
# The committed list of removed cells must be the stage's.
SR3_REMOVED := $(BACKEND_DIR)/reports/asap7/aoa/backend_sr3/6_0_sr3_removed.txt

sr3-frozen-except: $(SR3_RESULTS)/6_final.gds
	$(PYTHON) eco/frozen_except.py $(SR3_REMOVED) eco/frozen_except.toml

sr3-frozen-except-check: $(SR3_RESULTS)/6_final.gds
	$(PYTHON) eco/frozen_except.py $(SR3_REMOVED) eco/frozen_except.toml --check
