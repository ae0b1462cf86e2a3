# VENC block build

include tools/tools.mk
include flow/config.mk
include tools/equiv.mk
export FLOW_DIR NETLIST CORE_AREA_UM2

.PHONY: all libs synth floorplan place cts route final gds views signoff early \
	check-floorplan check-floorplan-fault clock-report area-report trunk-report picture pin-order power-sources tool-versions clean-flow

all: final gds views

# Aged slow corner for sign-off and the flow, and the flow's run-time SRAM views
libs: $(LIB_DIR)/.done
$(LIB_DIR)/.done: flow/scripts/age_liberty.py flow/scripts/sram_lef.py
	mkdir -p $(LIB_DIR)/aged $(LIB_DIR)/runtime/ss $(LIB_DIR)/runtime/tt
	python3 flow/scripts/age_liberty.py --scale 1.08 $(KIT)/sky130_fd_sc_hd/lib/$(SLOW_CELLS).lib $(LIB_DIR)/aged/$(SLOW_CELLS).lib
	for sram in $(SRAMS); do \
	  lib=$(KIT)/sky130_sram_macros/lib/$${sram}_TT_1p8V_25C.lib; \
	  python3 flow/scripts/age_liberty.py --scale 1.08 $$lib $(LIB_DIR)/aged/$${sram}_TT_1p8V_25C.lib || exit 1; \
	  python3 flow/scripts/age_liberty.py --scale 1.08 --drop-pin-transition 0.04 --rename _aged $$lib $(LIB_DIR)/runtime/ss/$${sram}_TT_1p8V_25C.lib || exit 1; \
	  python3 flow/scripts/age_liberty.py --drop-pin-transition 0.04 $$lib $(LIB_DIR)/runtime/tt/$${sram}_TT_1p8V_25C.lib || exit 1; \
	  python3 flow/scripts/sram_lef.py $(KIT)/sky130_sram_macros/lef/$$sram.lef $(LIB_DIR)/runtime/$$sram.lef || exit 1; \
	done
	touch $@

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(RTL) design.json tools/synth.tcl flow/settings.tcl constraints/venc_func.sdc constraints/venc_environment.sdc $(LIB_DIR)/.done
	mkdir -p $(SYNTH_DIR)
	$(call synth_run,$@,$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log

# Layout stages, each from the database of the one before
STAGE_COMMON := flow/open.tcl flow/settings.tcl constraints/venc_func.sdc constraints/venc_environment.sdc $(LIB_DIR)/.done

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/pin_order.tcl flow/scan_map.tcl $(STAGE_COMMON)
	mkdir -p $(FLOW_DIR)/logs
	$(call pnr_stage,floorplan)
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl $(STAGE_COMMON)
	$(call pnr_stage,pdn)
$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/2_pdn.odb flow/scan_swap.tcl flow/scan_map.tcl $(STAGE_COMMON)
	$(call pnr_stage,scan_swap)
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_scan_swap.odb flow/place.tcl $(STAGE_COMMON)
	$(call pnr_stage,place)
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_place.odb flow/scan_stitch.tcl $(STAGE_COMMON)
	$(call pnr_stage,scan_stitch)
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_scan_stitch.odb flow/cts.tcl flow/scripts/port_balance.tcl tools/hooks/tree_options.tcl $(STAGE_COMMON)
	$(call pnr_stage,cts)
$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_cts.odb flow/route.tcl tools/hooks/trunk_layers.tcl tools/hooks/route_options.tcl $(STAGE_COMMON)
	$(call pnr_stage,route)
$(FLOW_DIR)/8_eco_func.odb: $(FLOW_DIR)/7_route.odb flow/eco.tcl $(STAGE_COMMON)
	ECO_MODE=func $(call pnr_stage,eco,eco_func)
$(FLOW_DIR)/8_eco_shift.odb: $(FLOW_DIR)/8_eco_func.odb flow/eco.tcl constraints/venc_shift.sdc
	ECO_MODE=shift $(call pnr_stage,eco,eco_shift)
$(FLOW_DIR)/8_eco_size.odb: $(FLOW_DIR)/8_eco_shift.odb flow/eco.tcl
	ECO_MODE=size $(call pnr_stage,eco,eco_size)
$(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/8_eco_size.odb flow/final.tcl $(STAGE_COMMON)
	$(call pnr_stage,final)

floorplan: $(FLOW_DIR)/3_scan_swap.odb
place: $(FLOW_DIR)/5_scan_stitch.odb
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/8_eco_size.odb
final: $(FLOW_DIR)/9_final.odb

# GDS: the routed DEF merged with the cells' and SRAMs' layouts
gds: $(FLOW_DIR)/venc.gds
$(FLOW_DIR)/venc.gds: $(FLOW_DIR)/9_final.odb flow/scripts/merge_gds.py
	klayout -zz -r flow/scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/9_final.def -rd out=$@ \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach s,$(SRAMS),$(LIB_DIR)/runtime/$(s).lef)" \
	  -rd gds="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(foreach s,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(s).gds)" \
	  -rd lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC
views: $(VIEW_DIR)/.done
$(VIEW_DIR)/.done: $(FLOW_DIR)/9_final.odb $(FLOW_DIR)/venc.gds flow/views.tcl
	mkdir -p $(VIEW_DIR)
	for corner in slow typical fast; do \
	  VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner $(call pnr_script,flow/views.tcl) > $(FLOW_DIR)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(FLOW_DIR)/venc.gds $(VIEW_DIR)/venc.gds
	cp constraints/venc_func.sdc constraints/venc_shift.sdc constraints/venc_environment.sdc $(VIEW_DIR)/
	touch $@

# Project checks of the floorplan, scan, clock insertion and trunks, on the
# databases that the stages left; they rebuild nothing. The clock report runs
# in openroad on the final DEF, whose timer is the one that sign-off uses.
check-floorplan:
	FLOOR_DB=$(FLOW_DIR)/5_scan_stitch.odb $(call pnr_script,flow/check_floorplan.tcl)
clock-report:
	CLOCK_DB=$(FLOW_DIR)/9_final.def CLOCK_SPEF=$(FLOW_DIR)/9_final_slow.spef openroad -no_init -exit flow/scripts/clock_report.tcl
area-report:
	for stage in 3_scan_swap 9_final; do \
	  AREA_DB=$(FLOW_DIR)/$$stage.odb $(call pnr_script,flow/scripts/area_report.tcl) | grep '^area_report' || exit 1; \
	done
trunk-report:
	python3 flow/scripts/trunk_report.py --def $(FLOW_DIR)/9_final.def --trunk $(FLOW_DIR)/clock_trunk.tcl \
	  > $(FLOW_DIR)/reports/trunk_report.txt; status=$$?; cat $(FLOW_DIR)/reports/trunk_report.txt; exit $$status

# The floorplan check on a damaged copy of the placed design, which must fail
check-floorplan-fault:
	FLOOR_DB=$(FLOW_DIR)/5_scan_stitch.odb FAULT_DB=$(FLOW_DIR)/fault_floorplan.odb $(call pnr_script,flow/scripts/floorplan_fault.tcl)
	! FLOOR_DB=$(FLOW_DIR)/fault_floorplan.odb $(call pnr_script,flow/check_floorplan.tcl)

# Sign-off before routing, on the placed DEF, and in full with the project's
# own checks on the same layout, each run even when one before it fails
early:
	signoff run signoff/venc.toml --early $(FLOW_DIR)/5_scan_stitch.def
signoff: final gds views
	status=0; \
	signoff run signoff/venc.toml || status=1; \
	tb/scan/run.sh $(FLOW_DIR)/9_final.v || status=1; \
	tools/xcheck.sh || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) trunk-report || status=1; \
	$(MAKE) equiv || status=1; \
	exit $$status

# Layout picture for the README and runs/
picture: $(FLOW_DIR)/9_final.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/9_final.def PICTURE_PNG=runs/venc_layout.png \
	  PICTURE_WIDTH=800 openroad -no_init -no_splash -exit flow/scripts/picture.tcl

# Supply feed points for sign-off from the grid's strap ends; written into
# signoff/venc.toml, which is committed
power-sources: $(FLOW_DIR)/2_pdn.odb
	python3 flow/scripts/power_sources.py $(FLOW_DIR)/2_pdn.def signoff/venc.toml

# Edge pin order from the RTL's ports; the output is committed
pin-order:
	python3 flow/scripts/write_pin_order.py rtl/venc.sv flow/pin_order.tcl

tool-versions:
	$(tool_versions)

clean-flow:
	rm -rf $(FLOW_DIR)

# Routed slack and router violations against signoff/pending
check-routed: $(FLOW_DIR)/9_final.odb
	python3 flow/scripts/check_routed.py --summary $(FLOW_DIR)/reports/final_summary.txt \
	  --drc $(FLOW_DIR)/reports/route_drc.rpt $(FLOW_DIR)/reports/eco_shift_drc.rpt $(FLOW_DIR)/reports/eco_size_drc.rpt
