# Unit benches of the SPI port, the register file and the margin log
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/periph_b/unit
RTL := $(ROOT)/rtl
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VERILATOR ?= verilator
THREADS ?= 4
SEED ?= 1

VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	--timescale 1ns/1ps -j $(THREADS) +define+FUNCTIONAL

CLOCK_RTL := $(RTL)/sync_cell.sv $(RTL)/reset_sync.sv $(RTL)/clock_mux.sv $(RTL)/clock_reset.sv \
	$(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v
LOG_RTL := $(RTL)/log_ram.sv $(RTL)/margin_log.sv \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SPI_RTL := $(RTL)/spi_port.sv $(RTL)/reg_file.sv

LINT_FLAGS := --lint-only -Wall +define+FUNCTIONAL

.PHONY: all lint margin_log spi clean

all: lint margin_log spi

lint:
	$(VERILATOR) $(LINT_FLAGS) --top-module spi_port $(RTL)/spi_port.sv $(RTL)/sync_cell.sv
	$(VERILATOR) $(LINT_FLAGS) --top-module reg_file $(RTL)/reg_file.sv $(RTL)/sync_cell.sv
	$(VERILATOR) $(LINT_FLAGS) --top-module margin_log kit.vlt $(LOG_RTL)

margin_log: tb_margin_log.sv $(LOG_RTL)
	mkdir -p $(BUILD)/margin_log
	$(VERILATOR) $(VFLAGS) --top-module tb_margin_log -Mdir $(BUILD)/margin_log/obj \
		$(CLOCK_RTL) $(RTL)/rewrite_port.sv $(LOG_RTL) tb_margin_log.sv > $(BUILD)/margin_log/build.log 2>&1
	cd $(BUILD)/margin_log && ./obj/Vtb_margin_log +verilator+seed+$(SEED) | tee run.log
	grep -q "^PASS" $(BUILD)/margin_log/run.log

spi: tb_spi.sv $(SPI_RTL) $(LOG_RTL)
	mkdir -p $(BUILD)/spi
	$(VERILATOR) $(VFLAGS) --top-module tb_spi -Mdir $(BUILD)/spi/obj \
		$(CLOCK_RTL) $(SPI_RTL) $(LOG_RTL) tb_spi.sv > $(BUILD)/spi/build.log 2>&1
	cd $(BUILD)/spi && ./obj/Vtb_spi +verilator+seed+$(SEED) | tee run.log
	grep -q "^PASS" $(BUILD)/spi/run.log

clean:
	rm -rf $(BUILD)
