# Power estimate of the clock tree stage on the workload, by register group
# Sign-off measures power on the final layout. This estimate comes earlier, from the clock tree
# database with placement parasitics, to hold the gated groups against the plan.

POWER := $(FLOW)/power
POWER_NETLIST := $(POWER)/netlist/$(DESIGN).v
POWER_SAIF := $(POWER)/activity/workload.saif
POWER_TARGET_MW := 32.0
.PHONY: power_estimate power_groups_signoff

# Typical corner views
STD_LIB_TYP := $(call view,lib,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib)
IO_LIB_TYP := $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SRAM_LIBS_TYP := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
POWER_LIBS := $(STD_LIB_TYP) $(IO_LIB_TYP) $(SRAM_LIBS_TYP)

# The bench as design.json gives it; it reads its cases from tests/cases
BENCH_TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(*json.load(open('design.json'))['bench']['files'])")
POWER_SCOPE := $(BENCH_TOP)/dut

# Netlist of the clock tree database, the workload on it from unknown values, then the power of
# each instance at the typical corner and its sum by group. The bench holds scan_en and test_mode
# low, and only a passing run gives the workload's activity.
power_estimate: cts
	@$(STAGE) power_netlist --dir $(POWER)/netlist --inputs $(FLOW)/cts/stamp flow/power_netlist.tcl \
	  --outputs $(POWER_NETLIST) -- POWER_DB=$(CTS_DB) POWER_NETLIST=$(POWER_NETLIST) $(PNR_CMD) flow/power_netlist.tcl
	@$(STAGE) activity --dir $(POWER)/activity --inputs $(POWER)/netlist/stamp $(BENCH_FILES) \
	  $(wildcard tests/cases/workload.*) --outputs $(POWER_SAIF) -- $(SIM_NETLIST_RUN) -DFUNCTIONAL \
	  --top $(BENCH_TOP) $(KIT_MODELS) $(POWER_NETLIST) $(BENCH_FILES) +test=workload \
	  $(call SIM_ACTIVITY,$(POWER_SAIF),$(BENCH_TOP).dut) '&&' tail -1 $(POWER)/activity/activity.log \
	  '|' grep -qx "'BENCH PASS'"
	@grep "^FIGURE" $(POWER)/activity/activity.log
	@$(STAGE) power --dir $(POWER) --inputs $(POWER)/activity/stamp $(FLOW)/cts/stamp $(SDC_INPUTS) \
	  flow/power_estimate.tcl flow/settings.mk --words $(POWER_LIBS) --outputs $(POWER)/instances.tsv \
	  $(POWER)/annotation.txt -- POWER_DB=$(CTS_DB) POWER_SAIF=$(POWER_SAIF) POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_DIR=$(POWER) $(PNR_CMD) flow/power_estimate.tcl
	@$(PYTHON) flow/power_groups.py --instances $(POWER)/instances.tsv --annotation $(POWER)/annotation.txt \
	  --netlist $(NETLIST) --target-mw $(POWER_TARGET_MW) --out $(POWER)/groups.txt

power_estimate: THREADS := 4

# Sign-off's per-instance power of the final layout, summed by the same groups. Each cell takes
# its gate from the estimate's table of the same tree.
power_groups_signoff: power_estimate
	@$(PYTHON) flow/power_groups.py --instances $(SIGNOFF_FULL)/power/instances.tsv \
	  --clocks-from $(POWER)/instances.tsv --annotation $(POWER)/annotation.txt --netlist $(NETLIST) \
	  --target-mw $(POWER_TARGET_MW) --out $(SIGNOFF_FULL)/power_groups.txt

# Clock tree report of core_clk in the func mode
# The final layout is read with sign-off's power table and activity, and with sign-off's
# parasitics where sign-off extracted them from this very layout. CLOCK_REPORT_STAGE=cts reads the
# clock tree database with the power estimate's table instead, to judge a tree before routing.
# The report reads the databases as they stand and never rebuilds a stage, so that a change of
# the clock tree settings does not start the back end again before the old tree is judged.
CLOCK_REPORT_STAGE ?= final
CLOCK_REPORT_SIGNOFF ?= $(SIGNOFF_FULL)
ifeq ($(CLOCK_REPORT_STAGE),cts)
CLOCK_REPORT_DB := $(CTS_DB)
CLOCK_REPORT_POWER := $(POWER)/instances.tsv
CLOCK_REPORT_ACTIVITY := $(POWER)/pins.saif
CLOCK_REPORT_SPEF_FROM := true
else
CLOCK_REPORT_DB := $(FINAL_ODB)
CLOCK_REPORT_POWER := $(CLOCK_REPORT_SIGNOFF)/power/instances.tsv
CLOCK_REPORT_ACTIVITY := $(CLOCK_REPORT_SIGNOFF)/activity/activity.tcl
CLOCK_REPORT_SPEF_FROM := cmp -s $(FINAL_DEF) $(CLOCK_REPORT_SIGNOFF)/layout/final.def && echo $(CLOCK_REPORT_SIGNOFF)/parasitics
endif
CLOCK_REPORT_OUT := $(dir $(CLOCK_REPORT_DB))clock_report.txt
.PHONY: clock_report

# Arguments: database, folder of sign-off's SPEF or nothing, power table, activity and report. The
# walk's tables go into a folder named after the report, and the exit code of the report beside it.
define clock_report_run
	@mkdir -p $(basename $(5))
	@CLOCK_REPORT_DB=$(1) CLOCK_REPORT_SPEF=$(2) CLOCK_REPORT_DIR=$(basename $(5)) $(PNR_CMD) flow/clock_report.tcl \
	  > $(basename $(5))/walk.log 2>&1 || { tail -20 $(basename $(5))/walk.log; exit 1; }
	@$(PYTHON) flow/clock_report.py --tables $(basename $(5)) --power $(3) --activity $(4) --liberty $(STD_LIB_TYP) \
	  --out $(5) > $(basename $(5)).log; echo $$? > $(basename $(5)).status
endef

clock_report:
	$(call clock_report_run,$(CLOCK_REPORT_DB),$$($(CLOCK_REPORT_SPEF_FROM)),$(CLOCK_REPORT_POWER),$(CLOCK_REPORT_ACTIVITY),$(CLOCK_REPORT_OUT))
	@cat $(CLOCK_REPORT_OUT)
	@exit $$(cat $(basename $(CLOCK_REPORT_OUT)).status)

clock_report: THREADS := 4
