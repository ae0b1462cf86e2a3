# Equivalence check of the final netlist against the RTL

ifndef FLOW_DIR
include flow/config.mk
endif
ifndef EQUIV
include tools/tools.mk
endif

EQUIV_DIR ?= build/equiv/final
EQUIV_NETLIST ?= $(FLOW_DIR)/9_final.v
EQUIV_STAGES ?= $(SYNTH_DIR)/venc.stages
EQUIV_LIBS := $(KIT)/sky130_fd_sc_hd/lib/$(SLOW_CELLS).lib \
	$(foreach s,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(s)_TT_1p8V_25C.lib)

.PHONY: equiv equiv-fault

# Scan held off, scan ports off both sides, both clocks
equiv: $(EQUIV_NETLIST) $(RTL) design.json tools/equiv/run.sh tools/equiv/ports.py tools/equiv/job.yaml.in
	EQUIV_THREADS=$(THREADS) SYNTH_TOOL=$(SYNTH) EQUIV_TOOL=$(EQUIV) tools/equiv/run.sh $(EQUIV_DIR) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_LIBS) -- $(RTL)

# The same check on a copy of the netlist with one gate's function changed,
# which must fail
EQUIV_FAULT_DIR ?= build/equiv/fault
equiv-fault: $(EQUIV_NETLIST) tools/equiv/fault.py
	mkdir -p $(EQUIV_FAULT_DIR)
	python3 tools/equiv/fault.py $(EQUIV_NETLIST) $(EQUIV_FAULT_DIR)/9_final.v
	! EQUIV_THREADS=$(THREADS) SYNTH_TOOL=$(SYNTH) EQUIV_TOOL=$(EQUIV) tools/equiv/run.sh $(EQUIV_FAULT_DIR)/check \
	  $(EQUIV_FAULT_DIR)/9_final.v $(EQUIV_STAGES) $(EQUIV_LIBS) -- $(RTL)
