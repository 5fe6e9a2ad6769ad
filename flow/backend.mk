# Back-end targets: scan stitching, clock trees, routing, finishing, GDS and sign-off

include flow/backend_settings.mk

BACKEND_SCRIPTS := $(LAYOUT_SCRIPTS) flow/backend.tcl flow/backend_settings.mk

.PHONY: scan cts route finish gds handoff backend final_picture signoff signoff_timing reset_report reset_noise

backend: gds

# Scan chains, lockup latches, chain outputs and the scan enable tree
SCANNED := $(FLOW)/scan/scanned.odb
scan: place
	@$(STAGE) scan --dir $(FLOW)/scan --inputs $(FLOW)/place/stamp $(SDC_INPUTS) flow/scan_stitch.tcl \
	  flow/scan_plan.py flow/buffer_tree.py $(BACKEND_SCRIPTS) --outputs $(SCANNED) $(FLOW)/scan/chains.csv $(SCAN_EXCEPTIONS) -- \
	  STAGE_DIR=$(FLOW)/scan $(PNR_CMD) flow/scan_stitch.tcl
	@cat $(FLOW)/scan/timing.txt

# Clock trees, timing and hold repair
CTS_DB := $(FLOW)/cts/cts.odb
cts: scan
	@$(STAGE) cts --dir $(FLOW)/cts --inputs $(FLOW)/scan/stamp $(SDC_INPUTS) \
	  $(foreach mode,$(TEST_MODES),$(wildcard constraints/$(mode)/*.sdc)) flow/cts.tcl flow/test_hold.tcl \
	  $(BACKEND_SCRIPTS) --outputs $(CTS_DB) -- STAGE_DIR=$(FLOW)/cts $(PNR_CMD) flow/cts.tcl \
	  $(foreach mode,$(TEST_MODES),'&&' STAGE_DIR=$(FLOW)/cts HOLD_MODE=$(mode) $(PNR_CMD) flow/test_hold.tcl)
	@cat $(FLOW)/cts/timing.txt $(foreach mode,$(TEST_MODES),$(FLOW)/cts/$(mode)_timing.txt)

# Global route, antenna repair and detailed route
ROUTED := $(FLOW)/route/routed.odb
route: cts
	@$(STAGE) route --dir $(FLOW)/route --inputs $(FLOW)/cts/stamp $(SDC_INPUTS) flow/route.tcl flow/decap_fill.tcl $(BACKEND_SCRIPTS) \
	  --outputs $(ROUTED) -- STAGE_DIR=$(FLOW)/route $(PNR_CMD) flow/route.tcl
	@cat $(FLOW)/route/timing.txt

# Filler cells, final database, DEF and netlist
finish: route
	@$(STAGE) finish --dir $(FLOW)/final --inputs $(FLOW)/route/stamp $(SDC_INPUTS) flow/finish.tcl \
	  $(BACKEND_SCRIPTS) --outputs $(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) -- STAGE_DIR=$(FLOW)/final \
	  $(PNR_CMD) flow/finish.tcl
	@cat $(FLOW)/final/timing.txt

# GDS with bond pads, seal ring and fill, and the pad and bond list
# Arguments: DEF, work folder and GDS. The bond list goes into the work folder.
gds_run = $(PYTHON_EXE) flow/gds.py --def $(1) --lefs $(LEF_FILES) --layer-map $(LAYER_MAP) \
  --cell-gds $(GDS_CELLS) --bond-pad-gds $(BOND_PAD_GDS) \
  --bond-offset $(wordlist 1,2,$(BOND_PAD_BOX)) --bond-exit $(BOND_EXIT_BOX) \
  --seal-ring-script $(SEAL_RING_SCRIPT) \
  --keepout $(KEEPOUT_SIDE) --threads $(THREADS) --top $(DESIGN) --work $(2) --out $(3) $(GDS_OPTIONS) '&&' \
  $(PYTHON) flow/bond_list.py $(1) --lefs $(LEF_FILES) --bond-pad $(BOND_PAD_BOX) \
  --out $(2)/bond_list.csv
gds: finish
	@$(STAGE) gds --dir $(FLOW)/gds --inputs $(FLOW)/final/stamp flow/gds.py flow/bond_list.py \
	  flow/backend_settings.mk --outputs $(FINAL_GDS) $(FLOW)/gds/bond_list.csv -- \
	  $(call gds_run,$(FINAL_DEF),$(FLOW)/gds,$(FINAL_GDS))

# Hand-off views: GDS, netlist, pad and bond list, abstract, and for each corner parasitics and a
# timing model, and the constraints of each mode of the sign-off configuration
# OpenROAD extracts the parasitics as sign-off does, because the layout tool's extraction of the
# same layout came out 5% higher in capacitance on the median net. The slow corner takes max RC
# and the fast corner min RC, with every capacitance scaled as sign-off scales it.
HANDOFF := build/handoff
HANDOFF_MODES = $(or $(shell $(PYTHON) flow/mode_constraints.py $(CONFIG)),$(error no mode read from $(CONFIG)))
HANDOFF_RC_SCALE := slow=1.12 fast=0.88
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF) $(PNR_CMD) flow/handoff.tcl
handoff: gds
	@$(STAGE) handoff --dir $(HANDOFF) --inputs $(FLOW)/gds/stamp flow/handoff.tcl flow/handoff_spef.tcl \
	  flow/mode_constraints.py flow/liberty_supplies.py $(wildcard signoff/*.toml) $(wildcard constraints/*/*.sdc) \
	  $(SCAN_EXCEPTIONS) --words $(HANDOFF_RC_SCALE) --outputs $(addprefix $(HANDOFF)/$(DESIGN),.gds \
	  .v .lef _slow.spef _fast.spef _slow.lib _fast.lib $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)) -- \
	  cp $(FINAL_GDS) $(FINAL_NETLIST) $(FLOW)/gds/bond_list.csv $(HANDOFF) '&&' \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_RC_SCALE="'$(HANDOFF_RC_SCALE)'" \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/handoff_spef.tcl '&&' \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow $(if $(filter func,$(mode)),fast),\
	  HANDOFF_CORNER=$(corner) HANDOFF_MODE=$(mode) $(HANDOFF_RUN) '&&')) \
	  $(PYTHON) flow/liberty_supplies.py $(HANDOFF)/$(DESIGN)_slow.lib --kit $(IO_LIB_SLOW) '&&' \
	  $(PYTHON) flow/liberty_supplies.py $(HANDOFF)/$(DESIGN)_fast.lib --kit $(IO_LIB_FAST)
	@ls $(HANDOFF)

# Picture of the routed chip
final_picture: finish
	$(PYTHON) flow/picture.py $(FINAL_DEF) --lefs $(LEF_FILES) --out $(FLOW)/final/final.png

# Sign-off from a clean checkout: every stage to GDS, then every check
# The project's own checks run on the same layout whatever the verdict, and make fails with
# either. The figures go to runs/signoff.csv.
SIGNOFF_FULL := build/signoff/full
SIGNOFF_THREADS := 6
signoff: gds
	@mkdir -p build/signoff
	@$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_FULL) -j $(SIGNOFF_THREADS) --record; \
	echo $$? > build/signoff/full.status
	$(MAKE) checks test_fourstate test_scan_shift test_scan_capture test_bank_paths test_floorplan_note test_gating \
	  test_bench_fourstate check_final_floorplan \
	  test_check_floorplan clock_report test_clock_report
	@exit $$(cat build/signoff/full.status)

# The floorplan and layer targets on the finished layout, scan chains stitched
check_final_floorplan: finish
	SCAN_STITCHED=1 $(PYTHON) flow/check_floorplan.py $(FINAL_DEF) --lefs $(LEF_FILES)

# Reset trees of the finished layout in both modes, with sign-off's slow parasitics where given as
# RESET_REPORT_SPEF
RESET_REPORT_SPEF ?=
reset_report: finish
	@$(foreach mode,func shift,SDC=constraints/$(mode)/$(DESIGN).sdc RESET_REPORT_DB=$(FINAL_ODB) \
	  RESET_REPORT_SPEF=$(RESET_REPORT_SPEF) RESET_REPORT_OUT=$(FLOW)/final/reset_trees_$(mode).txt \
	  $(PNR_CMD) flow/reset_report.tcl > $(FLOW)/final/reset_report_$(mode).log &&) true
	@cat $(FLOW)/final/reset_trees_func.txt $(FLOW)/final/reset_trees_shift.txt

# Reset nets that switching neighbours could flip, as the repairs of the clock tree stage (placement
# estimates) and of the route stage (global routes) count them, each with the figure the repair
# gives. RESET_NOISE_DB takes another clock tree stage database, RESET_NOISE_DIR the reports.
RESET_NOISE_DB ?= $(CTS_DB)
RESET_NOISE_DIR ?= $(FLOW)/cts
reset_noise: cts
	@$(foreach estimate,placement global_route,RESET_NOISE_DB=$(RESET_NOISE_DB) RESET_NOISE_ESTIMATE=$(estimate) \
	  RESET_NOISE_OUT=$(RESET_NOISE_DIR)/reset_noise_$(estimate).txt \
	  $(RESET_NOISE_CMD) > $(RESET_NOISE_DIR)/reset_noise_$(estimate).log &&) true
	@cat $(RESET_NOISE_DIR)/reset_noise_placement.txt $(RESET_NOISE_DIR)/reset_noise_global_route.txt

# Timing and electrical checks only, for comparing layouts
signoff_timing: finish
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out build/signoff/timing
