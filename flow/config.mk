# Flow configuration of venc

# Threads of each layout and synthesis run: 4 or 8, pinned so that runs repeat
THREADS ?= 8

# Folders, all under build/, which is never committed
LIB_DIR := build/lib
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
VIEW_DIR := build/views

# Sources, in design.json's compile order
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
NETLIST := $(SYNTH_DIR)/venc.v

# Kit views that the build copies and changes at run time
KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_CELLS := sky130_fd_sc_hd__ss_100C_1v60

# Outline: the core area in um2, held at the outline of RTL freeze
# (3,238.86 x 2,491.52 um of core, 3,279.34 x 2,535.04 um of die) so that the
# die stays within the sign-off limits' outline of 8,320,000 um2 as the cells
# change; empty sizes the core from the netlist at 55% utilization instead
CORE_AREA_UM2 ?= 8069645
