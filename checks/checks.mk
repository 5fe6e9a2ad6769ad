# Checks of our own, each with a test that it fails on a bad input

CHECKS := build/checks
CHECK_TARGETS := fourstate test_fourstate scan_shift test_scan_shift scan_capture test_scan_capture \
  bank_paths test_bank_paths floorplan_note test_floorplan_note gating test_gating bench_fourstate \
  test_bench_fourstate
.PHONY: checks $(CHECK_TARGETS)

checks: fourstate scan_shift scan_capture bank_paths floorplan_note gating bench_fourstate

# Simulation models of the kit: cells, pads and SRAMs
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(m).v)

# Netlist simulation runs the same simulator. The timing checks of the cell models are harmless
# at zero delay, so no option of its own is needed yet.
SIM_NETLIST_RUN ?= $(SIM_RUN)

# Reset from unknown values
# The bad input is the RTL with the reset of rw_data taken out, which must leave rw_data unknown.
FOURSTATE_BAD := $(CHECKS)/fourstate/bad_rtl
define fourstate_run
	@mkdir -p $(CHECKS)/fourstate
	@$(SIM_RUN) -DFUNCTIONAL --top fourstate_tb $(KIT_MODELS) $(1) checks/fourstate_tb.sv \
	  > $(CHECKS)/fourstate/$(2).log 2>&1; echo $$? > $(CHECKS)/fourstate/$(2).status
	@grep -E "^(PASS|FAIL)" $(CHECKS)/fourstate/$(2).log
endef

fourstate:
	$(call fourstate_run,$(RTL_FILES),fourstate)
	@test "$$(cat $(CHECKS)/fourstate/fourstate.status)" = 0 && grep -qx "PASS fourstate" $(CHECKS)/fourstate/fourstate.log

test_fourstate:
	@$(PYTHON) checks/bad_rtl.py --file rtl/rewrite_port.sv --drop-reset rw_data --out $(FOURSTATE_BAD)
	$(call fourstate_run,$(patsubst rtl/rewrite_port.sv,$(FOURSTATE_BAD)/rewrite_port.sv,$(RTL_FILES)),bad)
	@if test "$$(cat $(CHECKS)/fourstate/bad.status)" != 0 && grep -q "^FAIL rw_data is unknown" \
	  $(CHECKS)/fourstate/bad.log; then echo "PASS test_fourstate: the check fails without the reset of rw_data"; \
	  else echo "FAIL test_fourstate: the check passed a design without the reset of rw_data"; exit 1; fi

# Resets runs of the testbench from unknown values
# The bad input is the RTL with the reset of rw_overflow taken out, which the first reset shows.
# The simulator exits 0 when the bench fails, so the bench's own lines are read.
BENCH_FOURSTATE_BAD := $(CHECKS)/bench_fourstate/bad_rtl
define bench_fourstate_run
	@mkdir -p $(CHECKS)/bench_fourstate
	@$(SIM_RUN) -DFUNCTIONAL --top prehnite_tb $(KIT_MODELS) $(1) $(BENCH_FILES) +test=resets +seed=$(2) \
	  +period_ns=8.695 > $(CHECKS)/bench_fourstate/$(3).log 2>&1; echo $$? > $(CHECKS)/bench_fourstate/$(3).status
	@grep -E "^BENCH (PASS|FAIL)" $(CHECKS)/bench_fourstate/$(3).log | tail -3
endef

bench_fourstate:
	$(call bench_fourstate_run,$(RTL_FILES),1,resets_seed1)
	$(call bench_fourstate_run,$(RTL_FILES),2,resets_seed2)
	@for run in resets_seed1 resets_seed2; do \
	  test "$$(cat $(CHECKS)/bench_fourstate/$$run.status)" = 0 && grep -qx "BENCH PASS" $(CHECKS)/bench_fourstate/$$run.log \
	  && ! grep -q "BENCH FAIL" $(CHECKS)/bench_fourstate/$$run.log || { echo "FAIL bench_fourstate: $$run"; exit 1; }; \
	done
	@echo "PASS bench_fourstate"

test_bench_fourstate:
	@$(PYTHON) checks/bad_rtl.py --file rtl/rewrite_port.sv --drop-reset rw_overflow --out $(BENCH_FOURSTATE_BAD)
	$(call bench_fourstate_run,$(patsubst rtl/rewrite_port.sv,$(BENCH_FOURSTATE_BAD)/rewrite_port.sv,$(RTL_FILES)),1,bad)
	@if grep -q "^BENCH FAIL at .*: rw_valid or rw_overflow not low in reset" $(CHECKS)/bench_fourstate/bad.log; then \
	  echo "PASS test_bench_fourstate: the resets run fails without the reset of rw_overflow"; \
	  else echo "FAIL test_bench_fourstate: the resets run passed a design without the reset of rw_overflow"; exit 1; fi

# Clock gates, idle and with one bank busy
# The bench reads the gates of the RTL hierarchy, so it runs on the RTL only. The bad inputs hold
# bank 4's issue gates open, which must fail on a bank 4 issue gate, and the value gate of the Chien
# walk's fifth root slot open after reset, which must fail on that gate. Both are survivors of
# sign-off's mutant check, which the top-level bench cannot see at the pins.
GATING_BAD := $(CHECKS)/gating/bad_rtl
GATING_WALK_BAD := $(CHECKS)/gating/bad_walk_rtl
define gating_run
	@mkdir -p $(CHECKS)/gating
	@$(SIM_RUN) -DFUNCTIONAL --top gating_tb $(KIT_MODELS) $(1) checks/gating_tb.sv \
	  > $(CHECKS)/gating/$(2).log 2>&1; echo $$? > $(CHECKS)/gating/$(2).status
	@grep -E "^(PASS|FAIL|NOTE)" $(CHECKS)/gating/$(2).log
endef

gating:
	$(call gating_run,$(RTL_FILES),gating)
	@sed -n "/^[0-9]* clock gates/,/^$$/p" $(CHECKS)/gating/gating.log
	@test "$$(cat $(CHECKS)/gating/gating.status)" = 0 && grep -qx "PASS gating" $(CHECKS)/gating/gating.log

test_gating:
	@$(PYTHON) checks/bad_rtl.py --file rtl/bank_array.sv --hold-open 4 --out $(GATING_BAD)
	$(call gating_run,$(patsubst rtl/bank_array.sv,$(GATING_BAD)/bank_array.sv,$(RTL_FILES)),bad)
	@if test "$$(cat $(CHECKS)/gating/bad.status)" != 0 && grep -q "^FAIL .*g_bank\[4\]\.g_issue_addr\[[01]\]\.u_gate " \
	  $(CHECKS)/gating/bad.log; then echo "PASS test_gating: the check fails on bank 4's issue gates held open"; \
	  else echo "FAIL test_gating: the check passed bank 4's issue gates held open"; exit 1; fi
	@$(PYTHON) checks/bad_rtl.py --file rtl/c1_chien_forney.sv --open-value-gate 4 --out $(GATING_WALK_BAD)
	$(call gating_run,$(patsubst rtl/c1_chien_forney.sv,$(GATING_WALK_BAD)/c1_chien_forney.sv,$(RTL_FILES)),bad_walk)
	@if test "$$(cat $(CHECKS)/gating/bad_walk.status)" != 0 && grep -q "^FAIL .*u_walk\.g_root\[4\]\.u_value_gate " \
	  $(CHECKS)/gating/bad_walk.log; then echo "PASS test_gating: the check fails on the fifth root slot's value gate held open"; \
	  else echo "FAIL test_gating: the check passed the fifth root slot's value gate held open"; exit 1; fi

# Scan shift through every chain
# The final netlist once the layout is finished, else one written from the stitched database.
SCAN_CHAINS_CSV := $(FLOW)/scan/chains.csv
SCAN_NETLIST := $(firstword $(wildcard $(FLOW)/final/$(DESIGN).v) $(CHECKS)/scan_shift/scanned.v)

$(CHECKS)/scan_shift/scanned.v: $(FLOW)/scan/scanned.odb
	@mkdir -p $(dir $@)
	SCAN_DB=$< SCAN_NETLIST=$@ $(PNR_CMD) checks/write_netlist.tcl > $(CHECKS)/scan_shift/write_netlist.log

define scan_shift_run
	@mkdir -p $(CHECKS)/scan_shift
	@echo "netlist $(1)"
	@$(SIM_NETLIST_RUN) -DFUNCTIONAL --top scan_shift_tb $$($(PYTHON) checks/scan_chains.py $(SCAN_CHAINS_CSV)) \
	  $(KIT_MODELS) $(1) checks/scan_shift_tb.sv > $(CHECKS)/scan_shift/$(2).log 2>&1; \
	  echo $$? > $(CHECKS)/scan_shift/$(2).status
	@grep -E "^(PASS|FAIL)" $(CHECKS)/scan_shift/$(2).log
endef

scan_shift: $(SCAN_NETLIST)
	$(call scan_shift_run,$(SCAN_NETLIST),scan_shift)
	@test "$$(cat $(CHECKS)/scan_shift/scan_shift.status)" = 0 && grep -qx "PASS scan_shift" $(CHECKS)/scan_shift/scan_shift.log

test_scan_shift: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS)/scan_shift
	@$(PYTHON) checks/scan_chains.py $(SCAN_CHAINS_CSV) --cut $(SCAN_NETLIST) --chain 3 --out $(CHECKS)/scan_shift/cut.v
	$(call scan_shift_run,$(CHECKS)/scan_shift/cut.v,cut)
	@if test "$$(cat $(CHECKS)/scan_shift/cut.status)" != 0 && grep -q "^FAIL chain 3:" $(CHECKS)/scan_shift/cut.log \
	  && ! grep -q "^FAIL chain [0-24-7]:" $(CHECKS)/scan_shift/cut.log; then \
	  echo "PASS test_scan_shift: the check fails chain 3 alone with one link cut"; \
	  else echo "FAIL test_scan_shift: the cut link was not found on chain 3 alone"; exit 1; fi

# Scan capture: load, one pulse with scan_en low, unload
# The generator finds each flop's clock gate in the netlist and writes the bench's include. The
# bad input gives every gate test_mode as its test enable, as in release 1.1.1, so every gate is
# open in capture and the flops behind a shut gate must be seen to load.
SCAN_CAPTURE := $(CHECKS)/scan_capture

define scan_capture_run
	@mkdir -p $(SCAN_CAPTURE)/$(2)
	@echo "netlist $(1)"
	@$(PYTHON) checks/scan_capture.py $(SCAN_CHAINS_CSV) $(1) --include $(SCAN_CAPTURE)/$(2)/scan_capture_flops.svh
	@$(SIM_NETLIST_RUN) -DFUNCTIONAL --top scan_capture_tb +incdir+$(SCAN_CAPTURE)/$(2) $(KIT_MODELS) $(1) \
	  checks/scan_capture_tb.sv > $(SCAN_CAPTURE)/$(2).log 2>&1; echo $$? > $(SCAN_CAPTURE)/$(2).status
	@grep -E "^(PASS|FAIL|NOTE)" $(SCAN_CAPTURE)/$(2).log
endef

scan_capture: $(SCAN_NETLIST)
	$(call scan_capture_run,$(SCAN_NETLIST),scan_capture)
	@test "$$(cat $(SCAN_CAPTURE)/scan_capture.status)" = 0 && grep -qx "PASS scan_capture" $(SCAN_CAPTURE)/scan_capture.log

test_scan_capture: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_CAPTURE)
	@$(PYTHON) checks/scan_capture.py $(SCAN_CHAINS_CSV) $(SCAN_NETLIST) --test-enable test_mode \
	  --out $(SCAN_CAPTURE)/test_mode.v
	$(call scan_capture_run,$(SCAN_CAPTURE)/test_mode.v,test_mode)
	@if test "$$(cat $(SCAN_CAPTURE)/test_mode.status)" != 0 && grep -q "^FAIL shut gates:" $(SCAN_CAPTURE)/test_mode.log \
	  && grep -q "^PASS open gates:" $(SCAN_CAPTURE)/test_mode.log; then \
	  echo "PASS test_scan_capture: the check fails flops that load behind a shut gate when test_mode opens every gate"; \
	  else echo "FAIL test_scan_capture: the check passed gates that test_mode holds open"; exit 1; fi

# Bank read paths: flat timing of the seven stages and the unit bench's latency
# Sign-off's slow corner parasitics are used when they were extracted from the final DEF as it is.
FINAL_ODB ?= $(FLOW)/final/$(DESIGN).odb
FINAL_DEF ?= $(FLOW)/final/$(DESIGN).def
BANK_PATHS_STAGES := $(CHECKS)/bank_paths/stages.csv
BANK_LATENCY := build/bank_latency/latency.txt
SIGNOFF_TIMING ?= build/signoff/full

$(BANK_PATHS_STAGES): $(FINAL_ODB) $(SDC_INPUTS) checks/bank_paths.tcl \
  $(wildcard $(SIGNOFF_TIMING)/parasitics/slow_1p08V_125C.spef)
	@mkdir -p $(dir $@)
	@spef=""; if cmp -s $(FINAL_DEF) $(SIGNOFF_TIMING)/layout/final.def \
	  && test -f $(SIGNOFF_TIMING)/parasitics/slow_1p08V_125C.spef; then \
	  spef=$(SIGNOFF_TIMING)/parasitics/slow_1p08V_125C.spef; fi; \
	  BANK_PATHS_DB=$(FINAL_ODB) BANK_PATHS_SPEF=$$spef BANK_PATHS_OUT=$@ SDC=constraints/func/$(DESIGN).sdc \
	  $(PNR_CMD) checks/bank_paths.tcl > $(CHECKS)/bank_paths/timing.log 2>&1 \
	  || { tail -20 $(CHECKS)/bank_paths/timing.log; exit 1; }

bank_paths: $(BANK_PATHS_STAGES) bank_latency
	$(PYTHON) checks/bank_paths.py --stages $(BANK_PATHS_STAGES) --latency $(BANK_LATENCY)

test_bank_paths: $(BANK_PATHS_STAGES) bank_latency
	@sed -E 's/^bank 5 read latency: 7 cycles/bank 5 read latency: 8 cycles/' $(BANK_LATENCY) \
	  > $(CHECKS)/bank_paths/latency_bad.txt
	@if $(PYTHON) checks/bank_paths.py --stages $(BANK_PATHS_STAGES) --latency $(CHECKS)/bank_paths/latency_bad.txt \
	  > $(CHECKS)/bank_paths/bad.log; then cat $(CHECKS)/bank_paths/bad.log; \
	  echo "FAIL test_bank_paths: a latency of 8 on bank 5 passed"; exit 1; fi
	@grep "^FAIL bank 5" $(CHECKS)/bank_paths/bad.log
	@echo "PASS test_bank_paths: the check fails a latency of 8 on bank 5"

# Floorplan note of the hand-off
WORKLOAD_LOG ?= build/signoff/full/bench/run.test=workload.log

floorplan_note: bank_latency
	$(PYTHON) checks/floorplan_note.py --workload $(WORKLOAD_LOG) --latency $(BANK_LATENCY) \
	  --stages $(BANK_PATHS_STAGES) --def $(FINAL_DEF) --out doc/floorplan_note.rst

test_floorplan_note: bank_latency
	@mkdir -p $(CHECKS)/floorplan_note
	@sed -E 's/^FIGURE audit_cycles .*/FIGURE audit_cycles 4801/' $(WORKLOAD_LOG) > $(CHECKS)/floorplan_note/workload_bad.log
	@if $(PYTHON) checks/floorplan_note.py --workload $(CHECKS)/floorplan_note/workload_bad.log \
	  --latency $(BANK_LATENCY) --stages $(BANK_PATHS_STAGES) --def $(FINAL_DEF) --out $(CHECKS)/floorplan_note/note.rst \
	  > $(CHECKS)/floorplan_note/bad.log; then cat $(CHECKS)/floorplan_note/bad.log; \
	  echo "FAIL test_floorplan_note: an audit of 4,801 cycles passed"; exit 1; fi
	@grep "^FAIL" $(CHECKS)/floorplan_note/bad.log
	@echo "PASS test_floorplan_note: the note's check fails an audit of 4,801 cycles"

# Every step of the checks keeps to four threads
$(CHECK_TARGETS) $(CHECKS)/scan_shift/scanned.v $(BANK_PATHS_STAGES): THREADS := 4

# Clock tree report on the clock tree database
# The bad input moves registers onto the fullest leaf net of core_clk until it drives one load
# more than CTS_CLUSTER_SIZE. The fanout rule must fail on it and pass on the unaltered database,
# and every other verdict must stay as it was, whatever the level settings make of the tree.
CLOCK_REPORT_CHECK := $(CHECKS)/clock_report
CLOCK_REPORT_FANOUT := FAIL every tree net drives at most
.PHONY: test_clock_report

test_clock_report:
	$(call clock_report_run,$(CTS_DB),,$(POWER)/instances.tsv,$(POWER)/pins.saif,$(CLOCK_REPORT_CHECK)/unaltered.txt)
	@CLOCK_REPORT_DB=$(CTS_DB) CLOCK_REPORT_BAD=$(CLOCK_REPORT_CHECK)/bad.odb $(PNR_CMD) checks/clock_report_bad.tcl \
	  > $(CLOCK_REPORT_CHECK)/bad_input.log 2>&1 || { tail -20 $(CLOCK_REPORT_CHECK)/bad_input.log; exit 1; }
	@grep "^clock report bad input" $(CLOCK_REPORT_CHECK)/bad_input.log
	$(call clock_report_run,$(CLOCK_REPORT_CHECK)/bad.odb,,$(POWER)/instances.tsv,$(POWER)/pins.saif,$(CLOCK_REPORT_CHECK)/bad.txt)
	@grep -A1 "^$(CLOCK_REPORT_FANOUT)" $(CLOCK_REPORT_CHECK)/bad.txt || true
	@cd $(CLOCK_REPORT_CHECK); net=$$(sed -n "s/^clock report bad input: \([^ ]*\) now drives.*/\1/p" bad_input.log); \
	  grep "^FAIL [^ ]" unaltered.txt | grep -v "^$(CLOCK_REPORT_FANOUT)" > unaltered.fails; \
	  grep "^FAIL [^ ]" bad.txt | grep -v "^$(CLOCK_REPORT_FANOUT)" > bad.fails; \
	  if test "$$(cat bad.status)" != 0 && grep -q "^PASS *every tree net drives at most" unaltered.txt \
	    && grep -q "^$(CLOCK_REPORT_FANOUT) .* loads: most $$(($(CTS_CLUSTER_SIZE) + 1)) on $$net$$" bad.txt \
	    && cmp -s unaltered.fails bad.fails; then \
	    echo "PASS test_clock_report: the report fails $$net with a load too many and passes its fanout otherwise"; \
	  else echo "FAIL test_clock_report: the report did not fail the leaf net with a load too many alone"; exit 1; fi

test_clock_report: power_estimate
test_clock_report: THREADS := 4
