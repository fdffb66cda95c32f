# TOOLS
SYNTH_EXE    ?= gatesyn
LAYOUT_EXE   ?= $(shell command -v laypnr)
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck
FLOW_HOME    ?= /opt/orfs/flow

# The machine image carries these; CI stops here when one is missing.
REQUIRED_TOOLS := signoff $(SYNTH_EXE) laypnr $(SIM_EXE) $(EQUIV_EXE) openroad verilator

.PHONY: check-tools
check-tools:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -f $(FLOW_HOME)/Makefile || { echo "missing flow: $(FLOW_HOME)/Makefile"; exit 1; }
	@echo "tools found: $(REQUIRED_TOOLS)"

# SYNTHESIS
# $(call run_synthesis,OUT_DIR,TOP,RTL_FILES,SDC,THREADS) runs the team's synthesis script. The
# cell libraries, barred cells and macro libraries come from SYNTH_CELL_LIBS, SYNTH_DONT_USE and
# SYNTH_MACRO_LIBS.
define run_synthesis
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_THREADS=$(5) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
endef
# High effort took the placed design from 46.8 ps short of the clock to 3.9 ps to spare, for
# three minutes of synthesis in place of half of one.
SYNTH_EFFORT ?= high
TOOLS_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# LAYOUT
# The stock flow runs on the layout tool with the netlist of synthesis. Its own make targets
# are called by name (do-floorplan and so on), so that this makefile decides what is redone.
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. The targets
# named in one call depend on each other, so they run one at a time under a parallel make too.
define run_layout
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_CONFIG) \
	  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=base OPENROAD_EXE=$(LAYOUT_EXE) \
	  NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  AOA_ROOT=$(LAYOUT_ROOT) AOA_NETLIST=$(LAYOUT_NETLIST) $(1)
endef

# $(call run_layout_script,SCRIPT,LOG) runs one script in the layout tool outside the flow. The
# tool ends with a non-zero status when the script stops on an error.
define run_layout_script
	$(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -exit -no_splash -log $(2) $(1) > /dev/null 2>&1
endef

# EQUIVALENCE
# $(call write_reference,OUT,TOP,RTL_FILES,REMOVED_PORTS) writes the word-level reference and its
# list of black boxes (OUT.boxes).
define write_reference
	$(SYNTH_EXE) ref --top $(2) $(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(4),--remove-port $(port)) -o $(1) --findings $(1).findings $(3) \
	  > $(1).log 2>&1 || (tail -20 $(1).log; exit 1)
endef

# $(call run_equivalence,WORK_DIR,JOB) runs one job from its folder, which must be a real path
# with the inputs one folder below. Only exit status 0 is a pass.
define run_equivalence
	cd $(1) && $(EQUIV_EXE) --config $(2) > $(2:.yaml=.log) 2>&1; status=$$?; tail -15 $(2:.yaml=.log); \
	  echo "equivalence exit status $$status"; exit $$status
endef

# $(call equivalence_job,GOLDEN,CANDIDATE,BOXES,TOP,LIBS,CLOCK,CONSTANTS,RESET,HINTS,WALL_S)
# prints a job file for a netlist of synthesis against the word-level reference. Both are
# compared after the reset has been held for EQUIV_RESET_CYCLES clocks. An x of the reference is
# free, so the netlist must agree whatever value it takes. The reference still builds x behind
# reads that it cannot bound and in its enable logic, but the RTL guards or clamps each of those
# reads, so no such x is ever selected.
define equivalence_job
input_paths:
  - ['$(1)', '$(3)']
  - ['$(2)', '$(3)']
verilog_design1_top: '$(4)'
verilog_design2_top: '$(4)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$(6)']
constants: {$(7)}
reset: {$(8)}
reset_cycles: $(EQUIV_RESET_CYCLES)
hints: ['$(9)']
budget_wall_s: $(10)
threads: $(EQUIV_THREADS)
report_json: 'report_synthesis.json'
endef

# $(call netlist_job,GOLDEN,CANDIDATE,TOP,LIBS,CLOCK,CONSTANTS,WALL_S) prints a job file for a
# layout netlist against the netlist it was built from, register by register. The guard against
# new pulses on controls is off here: it flags the data pins of the scan flops, and the proof
# against the RTL keeps it for the netlist of synthesis.
define netlist_job
input_paths: ['$(1)', '$(2)']
verilog_design1_top: '$(3)'
verilog_design2_top: '$(3)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]
registers: paired
mode: strict
control_rule: off
clock: ['$(5)']
constants: {$(6)}
budget_wall_s: $(7)
threads: $(EQUIV_THREADS)
report_json: 'report_layout.json'
endef
EQUIV_RESET_CYCLES ?= 4
empty :=
space := $(empty) $(empty)
comma := ,

# SIMULATION
# $(call run_simulation,FILELIST,TOP,SEED) compiles and runs at once; exit 1 on a failed check.
define run_simulation
	$(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS)
endef

# $(call run_four_state,FILELIST,TOP,LOG) runs a bench from unknown values with the cells' timing
# off. The exit status is written to LOG.status for the check that reads the log.
define run_four_state
	$(SIM_EXE) sim -f $(1) --top $(2) -nospecify --seed 1 --threads $(SIM_THREADS) > $(3) 2>&1; \
	  echo $$? > $(3).status
endef
SIM_THREADS  ?= 4

# CONE PROOF
# The netlist difference of an ECO proves the cones that changed only in structure with this
# script, which it runs in its proof folder.
CONE_PROOF     := $(TOOLS_DIR)/cone_proof.sh
CONE_PROOF_ENV  = CONE_PROOF_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" CONE_PROOF_THREADS=$(EQUIV_THREADS) \
                  CONE_PROOF_WALL_S=$(EQ_WALL_S) EQUIV_EXE=$(EQUIV_EXE)
