# Hand-off checks: the generated tables of the integration notes and a read-back of the views

OPENROAD ?= openroad
READ_BACK ?= $(HANDOFF)/read_back
LAYER_PROPS := $(PLATFORM)/sg13g2.lyp
CHAIN_LIST := $(FLOW)/scan/chains.csv

.PHONY: pad_table read_handoff

# Pad, supply, keep-out and scan tables
# The bond list comes from the hand-off, the keep-out and the chains from the DEF and the scan
# stage in the flow's build. The script fails where the DEF's die differs from the bond list's or
# the hand-off netlist breaks a chain, since the flow's build may already hold a newer layout.
pad_table: $(HANDOFF)/bond_list.csv $(HANDOFF)/$(DESIGN).v $(FINAL_DEF) $(CHAIN_LIST)
	$(PYTHON) flow/pad_table.py $(HANDOFF)/bond_list.csv --def $(FINAL_DEF) --chains $(CHAIN_LIST) \
	  --netlist $(HANDOFF)/$(DESIGN).v --out doc/pad_table.rst

# Read-back of the views with the kit, as a user of the die reads them
# The views are only read. Both scripts run whatever the first gives, and make fails with either.
read_handoff:
	@mkdir -p $(READ_BACK)
	@status=0; \
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -exit -no_init flow/read_handoff.tcl > $(READ_BACK)/views.log 2>&1 \
	  || status=1; \
	$(PYTHON_EXE) flow/read_handoff.py $(HANDOFF) --top $(DESIGN) --layer-names $(LAYER_PROPS) \
	  > $(READ_BACK)/gds.log 2>&1 || status=1; \
	cat $(READ_BACK)/views.log $(READ_BACK)/gds.log; \
	exit $$status
