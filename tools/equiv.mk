# Equivalence of the synthesized netlist to the RTL

ifndef FLOW_DIR
include flow/config.mk
endif
ifndef EQUIV
include tools/tools.mk
endif

EQUIV_STAGES ?= $(SYNTH_DIR)/venc.stages
EQUIV_LIBS := $(KIT)/sky130_fd_sc_hd/lib/$(SLOW_CELLS).lib \
	$(foreach s,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(s)_TT_1p8V_25C.lib)
EQUIV_INPUTS := $(RTL) design.json tools/equiv/run.sh tools/equiv/ports.py tools/equiv/job.yaml.in

# Wall budget of the synthesis link: 122 s at LANES 9 with 4 threads
EQUIV_BUDGET_S ?= 900

# Work folder, netlist, then any job settings as VARIABLE=VALUE
equiv_run = env EQUIV_THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) SYNTH_TOOL=$(SYNTH) EQUIV_TOOL=$(EQUIV) $(3) \
	tools/equiv/run.sh $(1) $(2) $(EQUIV_STAGES) $(EQUIV_LIBS) -- $(RTL)

.PHONY: equiv equiv-fault equiv-routed equiv-paired equiv-reference

# RTL against the synthesized netlist, with scan held off and the scan ports
# off both sides. Sign-off's equiv check proves the routed netlist against
# this same synthesized netlist, which closes the chain.
equiv: $(NETLIST) $(EQUIV_INPUTS)
	$(call equiv_run,build/equiv/synth,$(NETLIST))
	@echo "equiv: the routed netlist against $(NETLIST) is sign-off's equiv check (make signoff-equiv)"

# The same check on a copy of the synthesized netlist whose bs_valid flop
# sets at reset, which must end not equivalent (exit 1), not undecided.
# A NAND2 turned into a NOR2 deep in the logic ended undecided after 740 s
# (run 12), so the fault sits where the first cycle after reset shows it.
EQUIV_FAULT_DIR ?= build/equiv/fault
EQUIV_FAULT ?= --reset-of bs_valid
equiv-fault: $(NETLIST) $(EQUIV_INPUTS) tools/equiv/fault.py
	mkdir -p $(EQUIV_FAULT_DIR)
	python3 tools/equiv/fault.py $(NETLIST) $(EQUIV_FAULT_DIR)/venc.v $(EQUIV_FAULT)
	status=0; $(call equiv_run,$(EQUIV_FAULT_DIR)/check,$(EQUIV_FAULT_DIR)/venc.v) || status=$$?; \
	  echo "equiv-fault: checker exit $$status on the changed netlist"; test $$status -eq 1

# Routed netlist straight against the RTL, kept for diagnosis only: it ends
# undecided within 20 minutes (run 11), so neither CI nor sign-off runs it
equiv-routed: $(FLOW_DIR)/9_final.v $(EQUIV_INPUTS)
	$(call equiv_run,build/equiv/routed,$(FLOW_DIR)/9_final.v,EQUIV_BUDGET_S=1200)

# The same with registers paired by name, which needs the RTL's x values free
equiv-paired: $(FLOW_DIR)/9_final.v $(EQUIV_INPUTS)
	$(call equiv_run,build/equiv/paired,$(FLOW_DIR)/9_final.v,EQUIV_BUDGET_S=1800 EQUIV_REGISTERS=paired EQUIV_GOLDEN_X=free)

# The reference alone, written from REFERENCE_SOURCES, with its libraries
# listed beside it for the x reach check in tb/formal
REFERENCE ?= build/equiv/reference/venc.v
REFERENCE_SOURCES ?= $(RTL)
equiv-reference: $(REFERENCE_SOURCES)
	mkdir -p $(dir $(REFERENCE))
	$(SYNTH) ref --top venc $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(REFERENCE).findings \
	  -o $(REFERENCE) $(REFERENCE_SOURCES) > $(REFERENCE).log 2>&1 || { tail -20 $(REFERENCE).log; exit 1; }
	printf '%s\n' $(EQUIV_LIBS) > $(REFERENCE).libs
	grep -E '^(x|z|undriven) ' $(REFERENCE).findings | sed 's/^/equiv-reference: finding /' || true
