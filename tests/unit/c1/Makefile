# Unit benches of the riBM solver, the GF arithmetic and the C1 decoder
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/c1/unit
RTL := $(ROOT)/rtl
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VERILATOR ?= verilator
PYTHON ?= python3
THREADS ?= 4
SEED ?= 1
SOLVER_GROUP ?= 40
DECODER_CODEWORDS ?= 60

VFLAGS := --binary --timing -Wno-fatal -j $(THREADS) -O2

SOLVER_RTL := $(RTL)/gf_mul.sv $(RTL)/ribm_solver.sv
DECODER_RTL := $(SOLVER_RTL) $(RTL)/gf_inverse.sv \
	$(RTL)/c1_syndrome.sv $(RTL)/c1_chien_forney.sv $(RTL)/delay_ram.sv \
	$(RTL)/c1_decoder.sv
SRAM_RTL := $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: all arith solver decoder clean

all: arith solver decoder

arith: $(RTL)/gf_mul.sv $(RTL)/gf_inverse.sv tb_gf_arith.sv
	mkdir -p $(BUILD)/arith
	$(VERILATOR) $(VFLAGS) --top-module tb_gf_arith -Mdir $(BUILD)/arith/obj \
		$(RTL)/gf_mul.sv $(RTL)/gf_inverse.sv tb_gf_arith.sv
	$(BUILD)/arith/obj/Vtb_gf_arith

solver: $(SOLVER_RTL) tb_ribm_solver.sv c1_vectors.py rs_model.py
	mkdir -p $(BUILD)/solver
	$(PYTHON) c1_vectors.py solver $(BUILD)/solver --seed $(SEED) --count $(SOLVER_GROUP)
	$(VERILATOR) $(VFLAGS) --top-module tb_ribm_solver -Mdir $(BUILD)/solver/obj \
		$(SOLVER_RTL) tb_ribm_solver.sv
	cd $(BUILD)/solver && ./obj/Vtb_ribm_solver +count=$$(wc -l < solver_vectors.hex)
	$(PYTHON) c1_vectors.py check-solver $(BUILD)/solver

decoder: $(DECODER_RTL) tb_c1_decoder.sv c1_vectors.py rs_model.py
	mkdir -p $(BUILD)/decoder
	$(PYTHON) c1_vectors.py decoder $(BUILD)/decoder --seed $(SEED) --count $(DECODER_CODEWORDS)
	$(VERILATOR) $(VFLAGS) --top-module tb_c1_decoder -Mdir $(BUILD)/decoder/obj \
		+define+FUNCTIONAL $(SRAM_RTL) $(DECODER_RTL) tb_c1_decoder.sv
	cd $(BUILD)/decoder && ./obj/Vtb_c1_decoder +dir=.

clean:
	rm -rf $(BUILD)
