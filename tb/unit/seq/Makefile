ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/seq
VECTORS := $(BUILD)/vectors
SIM     := $(BUILD)/sim/Vseq_tb

SOURCES := \
	$(ROOT)/rtl/aoa_isqrt.sv \
	$(ROOT)/rtl/aoa_seq_mac.sv \
	$(ROOT)/rtl/aoa_seq_norm.sv \
	$(ROOT)/rtl/aoa_seq.sv \
	seq_jacobi_standin.sv \
	seq_tb.sv

.PHONY: run lint clean

# The eigensolver's latencies first, then two others that the program must not depend on.
run: $(SIM) $(VECTORS)/cases.txt
	$(SIM) +vectors=$(VECTORS)
	$(SIM) +vectors=$(VECTORS) +vec_latency=1 +v_latency=1
	$(SIM) +vectors=$(VECTORS) +vec_latency=40 +v_latency=12

$(VECTORS)/cases.txt: gen_vectors.py $(ROOT)/model/aoa_model.py $(ROOT)/model/aoa_float.py
	python3 gen_vectors.py $(VECTORS)

$(SIM): $(SOURCES)
	verilator --binary --timing --assert -j 4 \
		--top-module seq_tb --Mdir $(BUILD)/sim -o Vseq_tb $(SOURCES)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module aoa_seq $(filter $(ROOT)/rtl/%,$(SOURCES))

clean:
	rm -rf $(BUILD)/sim $(VECTORS)
