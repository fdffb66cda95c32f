ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/seq
VECTORS := $(BUILD)/vectors
SIM     := $(BUILD)/sim/Vseq_tb
FPU_SIM := $(BUILD)/fpu/Vfpu_tb

RTL := \
	$(ROOT)/rtl/aoa_seq_program_pkg.sv \
	$(ROOT)/rtl/aoa_seq_fpu.sv \
	$(ROOT)/rtl/aoa_seq_gram.sv \
	$(ROOT)/rtl/aoa_seq.sv

MODEL := $(ROOT)/model/aoa_model.py $(ROOT)/model/aoa_subspace.py $(ROOT)/model/aoa_float.py

.PHONY: run program lint clean

run: program $(SIM) $(FPU_SIM) $(VECTORS)/cases.txt
	$(FPU_SIM) +vectors=$(VECTORS)
	$(SIM) +vectors=$(VECTORS)

# The committed program must be the one the model builds now.
program: $(MODEL) $(ROOT)/scripts/gen_seq_program.py
	mkdir -p $(BUILD)
	python3 $(ROOT)/scripts/gen_seq_program.py $(BUILD)/aoa_seq_program_pkg.sv
	cmp $(BUILD)/aoa_seq_program_pkg.sv $(ROOT)/rtl/aoa_seq_program_pkg.sv

$(VECTORS)/cases.txt: gen_vectors.py $(MODEL) $(ROOT)/scripts/gen_seq_program.py
	python3 gen_vectors.py $(VECTORS)

$(SIM): $(RTL) seq_jacobi_standin.sv seq_tb.sv
	verilator --binary --timing --assert -j 4 \
		--top-module seq_tb --Mdir $(BUILD)/sim -o Vseq_tb $(RTL) seq_jacobi_standin.sv seq_tb.sv

$(FPU_SIM): $(ROOT)/rtl/aoa_seq_program_pkg.sv $(ROOT)/rtl/aoa_seq_fpu.sv fpu_tb.sv
	verilator --binary --timing --assert -j 4 \
		--top-module fpu_tb --Mdir $(BUILD)/fpu -o Vfpu_tb $^

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module aoa_seq $(RTL)

clean:
	rm -rf $(BUILD)/sim $(BUILD)/fpu $(VECTORS)
