# Flow targets: synthesis, floorplan, macros, pad ring, grid, placement and the trial reports

include flow/settings.mk
.EXPORT_ALL_VARIABLES:

FLOW := build/flow
ifndef RTL_FILES
RTL_FILES := $(shell $(PYTHON) flow/rtl_files.py)
endif
SDC ?= constraints/func/prehnite.sdc
SDC_INPUTS := $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))
STAGE = $(PYTHON) flow/stage.py
LAYOUT_SCRIPTS := flow/common.tcl flow/settings.mk

.PHONY: synth unit_counts floorplan macros io pdn place trial_cts trial_grt flow_check check_floorplan \
        test_check_floorplan equiv flow picture print_lefs

flow: place flow_check check_floorplan equiv

# Synthesis
# The layout netlist is flat. Unit counts come from a second build that keeps the units apart,
# for both lane counts, since LANES is chosen from them.
NETLIST := $(FLOW)/synth/$(DESIGN).v
SYNTH_ENV = SYNTH_TOP=$(DESIGN) SYNTH_FILES="'$(RTL_FILES)'" SYNTH_SDC=$(SDC)
synth:
	@$(STAGE) synth --dir $(FLOW)/synth --inputs $(RTL_FILES) $(SDC_INPUTS) tools/synth.tcl \
	  flow/settings.mk --outputs $(NETLIST) --words LANES=$(LANES) -- $(SYNTH_ENV) SYNTH_OUT=$(FLOW)/synth $(SYNTH_CMD)

unit_counts: $(foreach n,4 8,unit_counts_$(n))
unit_counts_%:
	@$(STAGE) units_$* --dir $(FLOW)/units_$* --inputs $(RTL_FILES) $(SDC_INPUTS) tools/synth.tcl \
	  flow/settings.mk --outputs $(FLOW)/units_$*/$(DESIGN).v --words LANES=$* -- $(SYNTH_ENV) LANES=$* \
	  SYNTH_KEEP_UNITS=1 SYNTH_OUT=$(FLOW)/units_$* $(SYNTH_CMD)
	@$(PYTHON) flow/unit_counts.py --netlist $(FLOW)/units_$*/$(DESIGN).v --lib $(STD_LIB_SLOW) \
	  --rtl $(RTL_FILES) --lanes $* --out $(FLOW)/units_$*/unit_counts.txt

# Floorplan: die, core, rows and tracks
FLOORPLAN := $(FLOW)/floorplan/floorplan.odb
floorplan: synth
	@$(STAGE) floorplan --dir $(FLOW)/floorplan --inputs $(FLOW)/synth/stamp flow/floorplan.tcl \
	  $(LAYOUT_SCRIPTS) --outputs $(FLOORPLAN) -- STAGE_DIR=$(FLOW)/floorplan $(PNR_CMD) flow/floorplan.tcl

# Macros: SRAMs, halos and the keep-out
MACROS := $(FLOW)/macros/macros.odb
macros: floorplan
	@$(STAGE) macros --dir $(FLOW)/macros --inputs $(FLOW)/floorplan/stamp flow/macros.tcl \
	  flow/macro_place.py flow/lef_pins.py flow/settings.py $(LAYOUT_SCRIPTS) --outputs $(MACROS) -- \
	  STAGE_DIR=$(FLOW)/macros $(PNR_CMD) flow/macros.tcl

# Pad ring, on the pinout that every revision keeps
IO := $(FLOW)/io/io.odb
io: macros
	@$(STAGE) io --dir $(FLOW)/io --inputs $(FLOW)/macros/stamp flow/io.tcl flow/pad_slots.py flow/pinout.txt flow/crossbar_region.tcl \
	  flow/settings.py $(LAYOUT_SCRIPTS) --outputs $(IO) -- STAGE_DIR=$(FLOW)/io $(PNR_CMD) flow/io.tcl

# Power grid
PDN := $(FLOW)/pdn/pdn.odb
pdn: io
	@$(STAGE) pdn --dir $(FLOW)/pdn --inputs $(FLOW)/io/stamp flow/pdn.tcl flow/pad_links.tcl $(LAYOUT_SCRIPTS) \
	  --outputs $(PDN) -- STAGE_DIR=$(FLOW)/pdn $(PNR_CMD) flow/pdn.tcl

# Placement
PLACED := $(FLOW)/place/placed.odb
PLACED_DEF := $(FLOW)/place/placed.def
place: pdn
	@$(STAGE) place --dir $(FLOW)/place --inputs $(FLOW)/pdn/stamp $(SDC_INPUTS) flow/place.tcl \
	  flow/scan_swap.tcl flow/pin_registers.tcl flow/crossbar_region.tcl flow/pad_registers.tcl flow/fanout_trees.tcl \
	  flow/reset_nets.tcl flow/reset_trees.tcl flow/buffer_tree.py flow/path_units.py $(LAYOUT_SCRIPTS) \
	  --outputs $(PLACED) $(PLACED_DEF) -- STAGE_DIR=$(FLOW)/place $(PNR_CMD) flow/place.tcl
	@cat $(FLOW)/place/timing.txt

# Flow check in every mode: constraints complete and matching, legal placement, supplies joined
MODES := func shift capture
flow_check: place
	@$(STAGE) flow_check --dir $(FLOW)/check --inputs $(FLOW)/place/stamp $(foreach m,$(MODES),\
	  $(wildcard constraints/$(m)/*.sdc)) flow/check.tcl $(LAYOUT_SCRIPTS) --outputs \
	  $(foreach m,$(MODES),$(FLOW)/check/flow_check_$(m).txt) -- "$(foreach m,$(MODES),\
	  STAGE_DIR=$(FLOW)/check CHECK_MODE=$(m) SDC=constraints/$(m)/$(DESIGN).sdc $(PNR_CMD) flow/check.tcl &&) true"
	@cat $(foreach m,$(MODES),$(FLOW)/check/flow_check_$(m).txt)

# Floorplan and scan targets on the placed design
check_floorplan: place
	$(PYTHON) flow/check_floorplan.py $(PLACED_DEF) --lefs $(LEF_FILES)

# The floorplan check must fail a placed DEF with a bank moved
test_check_floorplan: place
	$(PYTHON) tests/floorplan/test_check_floorplan.py

# Trial clock tree and hold on the SRAM inputs
trial_cts: place
	@$(STAGE) trial_cts --dir $(FLOW)/trial_cts --inputs $(FLOW)/place/stamp $(SDC_INPUTS) \
	  flow/trial_cts.tcl $(LAYOUT_SCRIPTS) --outputs $(FLOW)/trial_cts/trial_cts.odb -- STAGE_DIR=$(FLOW)/trial_cts \
	  $(PNR_CMD) flow/trial_cts.tcl
	@cat $(FLOW)/trial_cts/timing.txt $(FLOW)/trial_cts/sram_hold.txt

# Trial global route: overflow and the congestion map of both channels
trial_grt: trial_cts
	@$(STAGE) trial_grt --dir $(FLOW)/trial_grt --inputs $(FLOW)/trial_cts/stamp flow/trial_grt.tcl \
	  flow/congestion_map.py $(LAYOUT_SCRIPTS) --outputs $(FLOW)/trial_grt/route.guide -- \
	  STAGE_DIR=$(FLOW)/trial_grt TRIAL_CTS=$(FLOW)/trial_cts/trial_cts.odb $(PNR_CMD) flow/trial_grt.tcl
	@grep -i "overflow" $(FLOW)/trial_grt/trial_grt.log | tail -3
	@$(PYTHON) flow/congestion_map.py $(FLOW)/trial_grt/route.guide --def $(FLOW)/trial_cts/trial_cts.def \
	  --lefs $(LEF_FILES) --out $(FLOW)/trial_grt/congestion

# Equivalence of the synthesized netlist against the RTL, with the clock ports that design.json lists
CLOCK_PORTS := $(shell $(PYTHON) -c "import json; print(*(c['port'] for c in json.load(open('design.json'))['clocks']))")
equiv: synth
	@$(STAGE) equiv --dir $(FLOW)/equiv --inputs $(FLOW)/synth/stamp tools/equiv.py --outputs \
	  $(FLOW)/equiv/job.yaml -- $(EQUIV_RUN) --dir $(FLOW)/equiv --top $(DESIGN) --netlist $(NETLIST) \
	  --stages $(FLOW)/synth/stages --libs $(LIB_SLOW) --files $(RTL_FILES) --clocks $(CLOCK_PORTS) \
	  --param LANES=$(LANES) --threads $(THREADS)
	@tail -1 $(FLOW)/equiv/proof.log

# Picture of the placed design
picture: place
	$(PYTHON) flow/picture.py $(PLACED_DEF) --lefs $(LEF_FILES) --out $(FLOW)/place/placed.png

# The views that the layout reads, for the tests
print_lefs:
	@echo $(LEF_FILES)
