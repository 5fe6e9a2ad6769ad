# Hand-off checks: the generated tables of the integration notes and a read-back of the views

OPENROAD ?= openroad
READ_BACK ?= $(HANDOFF)/read_back
LAYER_PROPS := $(PLATFORM)/sg13g2.lyp
CHAIN_LIST := $(FLOW)/scan/chains.csv

.PHONY: pad_table read_handoff output_pads

# Pad, supply, keep-out and scan tables
# The bond list comes from the hand-off, the keep-out and the chains from the DEF and the scan
# stage in the flow's build. The script fails where the DEF's die differs from the bond list's or
# the hand-off netlist breaks a chain, since the flow's build may already hold a newer layout.
pad_table: $(HANDOFF)/bond_list.csv $(HANDOFF)/$(DESIGN).v $(FINAL_DEF) $(CHAIN_LIST)
	$(PYTHON) flow/pad_table.py $(HANDOFF)/bond_list.csv --def $(FINAL_DEF) --chains $(CHAIN_LIST) \
	  --netlist $(HANDOFF)/$(DESIGN).v --out doc/pad_table.rst

# Read-back of the views with the kit, as a user of the die reads them
# The views are only read. Every step runs whatever the others give, and make fails with any.
# The netlist is timed with its parasitics in each mode at each corner, one corner a session, and
# each worst slack must come within SLACK_TOLERANCE (ns) of sign-off's figure in SIGNOFF_REPORT.
# The views hold the parasitics and constraints that sign-off timed, so the slacks agree to the
# last digit of the report, and 1 ps leaves room for rounding only.
SIGNOFF_REPORT ?= $(SIGNOFF_FULL)/report.json
SLACK_TOLERANCE := 0.001
READ_CORNERS := slow fast
read_handoff:
	@mkdir -p $(READ_BACK)
	@rm -f $(READ_BACK)/timing_*
	@status=0; \
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/read_handoff.tcl > $(READ_BACK)/views.log 2>&1 \
	  || status=1; \
	{ $(PYTHON) flow/liberty_supplies.py $(HANDOFF)/$(DESIGN)_slow.lib --kit $(IO_LIB_SLOW) --check && \
	  $(PYTHON) flow/liberty_supplies.py $(HANDOFF)/$(DESIGN)_fast.lib --kit $(IO_LIB_FAST) --check; } \
	  > $(READ_BACK)/supplies.log 2>&1 || status=1; \
	for mode in $(HANDOFF_MODES); do for corner in $(READ_CORNERS); do \
	  HANDOFF_DIR=$(HANDOFF) READ_MODE=$$mode READ_CORNER=$$corner READ_RESULTS=$(READ_BACK)/timing_$${mode}_$$corner.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/read_handoff_timing.tcl \
	    > $(READ_BACK)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	done; done; \
	$(PYTHON) flow/handoff_timing.py compare $(READ_BACK) --report $(SIGNOFF_REPORT) --tolerance $(SLACK_TOLERANCE) \
	  --modes $(HANDOFF_MODES) --corners $(READ_CORNERS) > $(READ_BACK)/slacks.log 2>&1 || status=1; \
	$(PYTHON) flow/handoff_timing.py pads $(READ_BACK) --out $(READ_BACK)/output_pads.rst \
	  > $(READ_BACK)/output_pads.log 2>&1 || status=1; \
	$(PYTHON_EXE) flow/read_handoff.py $(HANDOFF) --top $(DESIGN) --layer-names $(LAYER_PROPS) \
	  > $(READ_BACK)/gds.log 2>&1 || status=1; \
	cat $(READ_BACK)/views.log $(READ_BACK)/supplies.log $(READ_BACK)/timing_*.log $(READ_BACK)/slacks.log \
	  $(READ_BACK)/output_pads.log $(READ_BACK)/gds.log; \
	exit $$status

# Delays and edges of the output pads, from the read-back timing
output_pads:
	$(PYTHON) flow/handoff_timing.py pads $(READ_BACK) --out doc/output_pads.rst
