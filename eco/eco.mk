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

# Release 1.0's GDS broke three of the kit's extra rules, which these options mend. The metal fill
# keeps half the fill space inside each tile edge (MxFil.b), the GatPoly fill caps each Activ fill
# box by the end cap (GFil.j), and the bond pads have no TopVia2 under their opening (Pad.kR).
ECO_GDS_OPTIONS := --tile-margin 0.21 --gatpoly-caps 0.18 --bond-pad-no-topvia2
eco_gds: eco
	@$(STAGE) eco_gds --dir $(ECO)/gds --inputs $(ECO)/final/stamp flow/gds.py flow/bond_list.py \
	  flow/backend_settings.mk eco/eco.mk --outputs $(ECO_GDS) $(ECO)/gds/bond_list.csv -- \
	  $(call gds_run,$(ECO_DEF),$(ECO)/gds,$(ECO_GDS),$(ECO_GDS_OPTIONS))
