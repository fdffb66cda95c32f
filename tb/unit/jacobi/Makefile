ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/jacobi
VECTORS := $(BUILD)/vectors
SIM     := $(BUILD)/sim/Vjacobi_tb

SOURCES := \
	$(ROOT)/macros/fakeregfile_128x64.v \
	$(ROOT)/tb/models/ICGx1_ASAP7_75t_L.v \
	$(ROOT)/rtl/aoa_clock_gate.sv \
	$(ROOT)/rtl/aoa_rf_128x64.sv \
	$(ROOT)/rtl/aoa_jacobi_sched_pkg.sv \
	$(ROOT)/rtl/aoa_angle_unit.sv \
	$(ROOT)/rtl/aoa_rot_dirs.sv \
	$(ROOT)/rtl/aoa_rot_lane.sv \
	$(ROOT)/rtl/aoa_jacobi.sv \
	jacobi_tb.sv

.PHONY: run schedule lint clean

run: schedule $(SIM) $(VECTORS)/cases.txt
	$(SIM) +vectors=$(VECTORS)

# The committed table must be what the generator writes, and its proof must pass.
schedule:
	mkdir -p $(BUILD)
	python3 $(ROOT)/scripts/gen_jacobi_schedule.py --self-test --out $(BUILD)/aoa_jacobi_sched_pkg.sv
	diff -q $(BUILD)/aoa_jacobi_sched_pkg.sv $(ROOT)/rtl/aoa_jacobi_sched_pkg.sv

$(VECTORS)/cases.txt: gen_vectors.py $(ROOT)/model/aoa_model.py $(ROOT)/model/dump_vectors.py
	python3 gen_vectors.py $(VECTORS)

$(SIM): $(SOURCES)
	verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -j 4 \
		--top-module jacobi_tb --Mdir $(BUILD)/sim -o Vjacobi_tb $(SOURCES)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module aoa_jacobi $(filter-out %jacobi_tb.sv,$(SOURCES))

clean:
	rm -rf $(BUILD)/sim $(VECTORS)
