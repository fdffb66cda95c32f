ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/frontend
VECTORS := $(BUILD)/vectors
SIM     := $(BUILD)/sim/Vfrontend_tb
LANE    := $(BUILD)/lane/Vcovar_lane_tb

SOURCES := \
	$(ROOT)/tb/models/ICGx1_ASAP7_75t_L.v \
	$(ROOT)/macros/fakeram_256x64.v \
	$(ROOT)/macros/fakeregfile_64x64.v \
	$(ROOT)/rtl/aoa_clock_gate.sv \
	$(ROOT)/rtl/aoa_sram_256x64.sv \
	$(ROOT)/rtl/aoa_rf_64x64.sv \
	$(ROOT)/rtl/aoa_interp_lane.sv \
	$(ROOT)/rtl/aoa_interp.sv \
	$(ROOT)/rtl/aoa_transform.sv \
	$(ROOT)/rtl/aoa_covar_lane.sv \
	$(ROOT)/rtl/aoa_bfp.sv \
	$(ROOT)/rtl/aoa_covar.sv \
	frontend_tb.sv

LANE_SOURCES := \
	$(ROOT)/macros/fakeregfile_64x64.v \
	$(ROOT)/rtl/aoa_rf_64x64.sv \
	$(ROOT)/rtl/aoa_covar_lane.sv \
	covar_lane_tb.sv

.PHONY: run lint clean

run: $(SIM) $(LANE) $(VECTORS)/cases.txt
	$(SIM) +vectors=$(VECTORS)
	$(LANE)

$(VECTORS)/cases.txt: gen_vectors.py $(ROOT)/model/aoa_model.py
	python3 gen_vectors.py $(VECTORS)

$(SIM): $(SOURCES)
	verilator --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -j 4 \
		--top-module frontend_tb --Mdir $(BUILD)/sim -o Vfrontend_tb $(SOURCES)

$(LANE): $(LANE_SOURCES)
	verilator --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -j 4 \
		--top-module covar_lane_tb --Mdir $(BUILD)/lane -o Vcovar_lane_tb $(LANE_SOURCES)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module aoa_interp \
		$(filter-out %frontend_tb.sv %aoa_covar.sv,$(SOURCES))
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module aoa_covar \
		$(filter-out %frontend_tb.sv %aoa_interp.sv,$(SOURCES))

clean:
	rm -rf $(BUILD)/sim $(BUILD)/lane $(VECTORS)
