# Back-end targets: scan stitching, clock trees, routing, finishing, GDS and sign-off

include flow/backend_settings.mk

BACKEND_SCRIPTS := $(LAYOUT_SCRIPTS) flow/backend.tcl flow/backend_settings.mk

.PHONY: scan cts route finish gds handoff backend final_picture signoff signoff_timing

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
	@$(STAGE) cts --dir $(FLOW)/cts --inputs $(FLOW)/scan/stamp $(SDC_INPUTS) $(SHIFT_SDC) flow/cts.tcl \
	  flow/shift_hold.tcl $(BACKEND_SCRIPTS) --outputs $(CTS_DB) -- STAGE_DIR=$(FLOW)/cts $(PNR_CMD) flow/cts.tcl \
	  '&&' STAGE_DIR=$(FLOW)/cts $(PNR_CMD) flow/shift_hold.tcl
	@cat $(FLOW)/cts/timing.txt $(FLOW)/cts/shift_timing.txt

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
gds: finish
	@$(STAGE) gds --dir $(FLOW)/gds --inputs $(FLOW)/final/stamp flow/gds.py flow/bond_list.py \
	  flow/backend_settings.mk --outputs $(FINAL_GDS) $(FLOW)/gds/bond_list.csv -- \
	  $(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --lefs $(LEF_FILES) --layer-map $(LAYER_MAP) \
	  --cell-gds $(GDS_CELLS) --bond-pad-gds $(BOND_PAD_GDS) \
	  --bond-offset $(wordlist 1,2,$(BOND_PAD_BOX)) --bond-exit $(BOND_EXIT_BOX) \
	  --seal-ring-script $(SEAL_RING_SCRIPT) \
	  --keepout $(KEEPOUT_SIDE) --threads $(THREADS) --top $(DESIGN) --work $(FLOW)/gds --out $(FINAL_GDS) '&&' \
	  $(PYTHON) flow/bond_list.py $(FINAL_DEF) --lefs $(LEF_FILES) --bond-pad $(BOND_PAD_BOX) \
	  --out $(FLOW)/gds/bond_list.csv

# Hand-off views: GDS, netlist, pad and bond list, abstract, parasitics, a timing model for each
# corner and the constraints of each mode
HANDOFF := build/handoff
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF) $(PNR_CMD) flow/handoff.tcl
handoff: gds
	@$(STAGE) handoff --dir $(HANDOFF) --inputs $(FLOW)/gds/stamp flow/handoff.tcl $(PNR_HOOKS) $(SDC_INPUTS) $(SHIFT_SDC) \
	  --outputs $(addprefix $(HANDOFF)/$(DESIGN),.gds .v .lef .spef _slow.lib _fast.lib .func.sdc .shift.sdc) -- \
	  cp $(FINAL_GDS) $(FINAL_NETLIST) $(FLOW)/gds/bond_list.csv $(HANDOFF) '&&' \
	  HANDOFF_CORNER=slow HANDOFF_MODE=func HANDOFF_SDC=$(SDC) $(HANDOFF_RUN) '&&' \
	  HANDOFF_CORNER=fast HANDOFF_MODE=func HANDOFF_SDC=$(SDC) $(HANDOFF_RUN) '&&' \
	  HANDOFF_CORNER=slow HANDOFF_MODE=shift HANDOFF_SDC=$(SHIFT_SDC) $(HANDOFF_RUN)
	@ls $(HANDOFF)

# Picture of the routed chip
final_picture: finish
	$(PYTHON) flow/picture.py $(FINAL_DEF) --lefs $(LEF_FILES) --out $(FLOW)/final/final.png

# Sign-off from a clean checkout: every stage to GDS, then every check
# The project's own checks run on the same layout whatever the verdict, and make fails with it.
# The run's figures go to runs/signoff.csv.
SIGNOFF_FULL := build/signoff/full
signoff: gds
	@mkdir -p build/signoff
	-$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_FULL) -j $(THREADS) --record; echo $$? > build/signoff/full.status
	$(MAKE) checks test_fourstate test_scan_shift test_bank_paths test_floorplan_note check_final_floorplan \
	  test_check_floorplan
	@exit $$(cat build/signoff/full.status)

# The floorplan and layer targets on the finished layout, scan chains stitched
check_final_floorplan: finish
	SCAN_STITCHED=1 $(PYTHON) flow/check_floorplan.py $(FINAL_DEF) --lefs $(LEF_FILES)

# Timing and electrical checks only, for comparing layouts
signoff_timing: finish
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out build/signoff/timing
