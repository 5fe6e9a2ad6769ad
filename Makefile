# Prehnite-RAW: RTL, bench, flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/prehnite.toml

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/power.mk
include flow/handoff_checks.mk
include checks/checks.mk

.PHONY: ci model cases bench bank_latency early signoff_function clean

# Continuous integration, in the order that fails fastest
ci: tools_check model signoff_function bank_latency fourstate test_fourstate bench_fourstate \
  test_bench_fourstate gating test_gating flow test_check_floorplan early

# Reference model self test and the generated cases
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

# Specification's checks of the RTL and bench
signoff_function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# Read latency of every bank, request to data, in the bank array's own bench
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bank_latency:
	@mkdir -p build/bank_latency
	$(SIM_RUN) -DFUNCTIONAL --top bank_array_tb tb/bank_array_tb.sv rtl/bank_array.sv rtl/bank_ram.sv \
	  rtl/clock_gate.sv rtl/gate_reset_flag.sv $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  | tee build/bank_latency/latency.txt
	@tail -1 build/bank_latency/latency.txt | grep -qx "BENCH PASS"

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

clean:
	rm -rf build/*
