# Release 1.0.1: the ECO stage on release 1.0's finished database, its GDS and its sign-off

ECO := build/eco
ECO_SCRIPTS := eco/eco.tcl constraints/eco/func.sdc $(BACKEND_SCRIPTS)
ECO_ODB := $(ECO)/final/$(DESIGN).odb
ECO_DEF := $(ECO)/final/$(DESIGN).def
ECO_NETLIST := $(ECO)/final/$(DESIGN).v
ECO_GDS := $(ECO)/gds/$(DESIGN).gds

.PHONY: eco eco_gds

eco: finish
	@$(STAGE) eco --dir $(ECO)/final --inputs $(FLOW)/final/stamp $(SDC_INPUTS) $(ECO_SCRIPTS) \
	  --outputs $(ECO_ODB) $(ECO_DEF) $(ECO_NETLIST) -- STAGE_DIR=$(ECO)/final ECO_START=$(FINAL_ODB) \
	  ECO_SDC=constraints/eco/func.sdc ECO_ODB=$(ECO_ODB) ECO_DEF=$(ECO_DEF) ECO_NETLIST=$(ECO_NETLIST) \
	  $(PNR_CMD) eco/eco.tcl
	@cat $(ECO)/final/timing.txt

# The metal fill keeps half the fill space inside each tile edge, where release 1.0's fill broke
# the kit's extra rule on fill space (MxFil.b).
ECO_FILL_TILE_MARGIN := 0.21
eco_gds: eco
	@$(STAGE) eco_gds --dir $(ECO)/gds --inputs $(ECO)/final/stamp flow/gds.py flow/bond_list.py \
	  flow/backend_settings.mk eco/eco.mk --outputs $(ECO_GDS) $(ECO)/gds/bond_list.csv -- \
	  $(call gds_run,$(ECO_DEF),$(ECO)/gds,$(ECO_GDS),--tile-margin $(ECO_FILL_TILE_MARGIN))
