# Tool commands of the flow
# The Makefile and the flow scripts name no tool; they reach them through the
# variables below.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis: the netlist to write, then the RTL files
synth_run = SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2)

# Cells of each unit: the netlist to write, the lane count, then the RTL files
unit_cells_run = SYNTH_THREADS=$(THREADS) $(SYNTH) tools/unit_cells.tcl $(1) $(2) $(3)

# One layout stage: flow/STAGE.tcl, logged to the run folder under its own
# name or the second argument's
pnr_stage = $(PNR) -exit -no_splash -threads $(THREADS) -log $(FLOW_DIR)/logs/$(or $(2),$(1)).log flow/$(1).tcl

# A layout script outside the stages, such as a check or a report
pnr_script = $(PNR) -exit -no_splash -threads $(THREADS) $(1)

# Hooks that the flow scripts source where a tool's own command serves
export FLOW_HOOKS := tools/hooks

# Tool versions for tools/README.rst
tool_versions = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version
