# Tools of the flow and their command lines; everything else names only these variables

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis reads its settings from the environment (tools/synth.tcl)
SYNTH_CMD = $(SYNTH) tools/synth.tcl

# Layout scripts take OpenROAD's commands
PNR_CMD = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Four-state simulation: sources and options follow, the top by --top
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)

# Activity of the nets under one instance, as SAIF: $(call SIM_ACTIVITY,file,instance path)
SIM_ACTIVITY = --activity $(1) --activity-scope $(2)

# Reset nets that the layout tool's repair warns switching neighbours could flip
RESET_NOISE_CMD = $(PNR_CMD) tools/reset_noise.tcl

# Equivalence of the synthesized netlist against the RTL (reference, job file and proof)
EQUIV_RUN = $(PYTHON) tools/equiv.py

# The four tools must be on the path; their versions go into the log
.PHONY: tools_check
tools_check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH) --version 2>&1 | head -1
	@$(PNR) --version 2>&1 | head -1
	@$(SIM) --version 2>&1 | head -1
	@$(EQUIV) --version 2>&1 | head -1
