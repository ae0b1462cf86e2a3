# VENC block build

include tools/tools.mk
include flow/config.mk
include tools/equiv.mk
export FLOW_DIR NETLIST CORE_AREA_UM2

.PHONY: all libs synth floorplan place cts trunk route final gds views signoff early \
	check-floorplan check-floorplan-fault trunk-rule-fault trunk-eco-fault trunk-check signoff-equiv clock-report endpoint-list area-report trunk-report picture pictures trunk-places unit-cells pin-order power-sources tool-versions clean-flow \
	views-check views-check-fault handoff-reports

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

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) flow/config.mk flow/floorplan.tcl flow/pin_order.tcl flow/scan_map.tcl $(STAGE_COMMON)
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
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_scan_stitch.odb flow/cts.tcl flow/trunk_sites.tcl flow/scripts/port_balance.tcl tools/hooks/tree_options.tcl $(STAGE_COMMON)
	$(call pnr_stage,cts)
$(FLOW_DIR)/6_trunk_routed.odb: $(FLOW_DIR)/6_cts.odb flow/trunk.tcl flow/trunk_rule.tcl flow/trunk_reroute.tcl tools/hooks/trunk_layers.tcl tools/hooks/route_options.tcl $(STAGE_COMMON)
	$(call pnr_stage,trunk)
$(FLOW_DIR)/6_trunk.odb: $(FLOW_DIR)/6_trunk_routed.odb flow/trunk_mend.tcl flow/trunk_eco.tcl flow/trunk_rule.tcl flow/trunk_reroute.tcl tools/hooks/trunk_layers.tcl tools/hooks/route_options.tcl $(STAGE_COMMON)
	$(call pnr_stage,trunk_mend)
$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_trunk.odb flow/route.tcl flow/mend.tcl flow/trunk_hold.tcl flow/trunk_rule.tcl tools/hooks/trunk_layers.tcl tools/hooks/route_options.tcl $(STAGE_COMMON)
	$(call pnr_stage,route)
$(FLOW_DIR)/8_eco_func.odb: $(FLOW_DIR)/7_route.odb flow/eco.tcl flow/mend.tcl flow/trunk_hold.tcl flow/trunk_rule.tcl $(STAGE_COMMON)
	ECO_MODE=func $(call pnr_stage,eco,eco_func)
$(FLOW_DIR)/8_eco_shift.odb: $(FLOW_DIR)/8_eco_func.odb flow/eco.tcl flow/mend.tcl flow/trunk_hold.tcl constraints/venc_shift.sdc
	ECO_MODE=shift $(call pnr_stage,eco,eco_shift)
$(FLOW_DIR)/8_eco_size.odb: $(FLOW_DIR)/8_eco_shift.odb flow/eco.tcl flow/mend.tcl flow/trunk_hold.tcl
	ECO_MODE=size $(call pnr_stage,eco,eco_size)
$(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/8_eco_size.odb flow/final.tcl $(STAGE_COMMON)
	$(call pnr_stage,final)

floorplan: $(FLOW_DIR)/3_scan_swap.odb
place: $(FLOW_DIR)/5_scan_stitch.odb
cts: $(FLOW_DIR)/6_cts.odb
trunk: $(FLOW_DIR)/6_trunk.odb
route: $(FLOW_DIR)/8_eco_size.odb
final: $(FLOW_DIR)/9_final.odb

# GDS: the routed DEF merged with the cells' and SRAMs' layouts
gds: $(FLOW_DIR)/venc.gds
$(FLOW_DIR)/venc.gds: $(FLOW_DIR)/9_final.odb flow/scripts/merge_gds.py
	klayout -zz -r flow/scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/9_final.def -rd out=$@ \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach s,$(SRAMS),$(LIB_DIR)/runtime/$(s).lef)" \
	  -rd gds="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(foreach s,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(s).gds)" \
	  -rd lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

# Hand-off views: GDS, LEF, Liberty per corner and mode, netlists, SPEF and SDC
# One session a corner and mode for the timing views and one a mode for the
# SDCs. The shift views and the SDCs are written after the corners whose wires
# they read, and the SDCs name the SRAMs' libraries by pattern, since the slow
# corner reads aged copies.
VIEW_STEPS := slow typical fast shift_slow shift_fast sdc_func sdc_shift
views: $(VIEW_DIR)/.done
$(VIEW_DIR)/.done: $(FLOW_DIR)/9_final.odb $(FLOW_DIR)/venc.gds $(FLOW_DIR)/scan_chains.tsv flow/views.tcl flow/scripts/lef_obstructions.py \
		constraints/venc_func.sdc constraints/venc_shift.sdc constraints/venc_environment.sdc
	test -n "$(PYTHON_EXE)"
	mkdir -p $(VIEW_DIR) $(FLOW_DIR)/logs
	for step in $(VIEW_STEPS); do \
	  echo "views: $$step"; \
	  VIEW_DIR=$(VIEW_DIR) VIEW_STEP=$$step $(call pnr_script,flow/views.tcl) > $(FLOW_DIR)/logs/views_$$step.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/views_$$step.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/scripts/lef_obstructions.py $(FLOW_DIR)/venc_abstract.lef $(VIEW_DIR)/venc.lef
	sed -i 's|get_lib_cells {[^/}]*/|get_lib_cells {*/|' $(VIEW_DIR)/venc_func.sdc $(VIEW_DIR)/venc_shift.sdc
	cp $(FLOW_DIR)/venc.gds $(VIEW_DIR)/venc.gds
	cp $(FLOW_DIR)/scan_chains.tsv $(VIEW_DIR)/venc_scan_chains.tsv
	touch $@

# The block's own port slack and clock insertion on the final layout, which the
# view check compares a parent's with
VIEW_CHECK_DIR := build/views_check
CORNER_NAME_slow := ss_100C_1v60
CORNER_NAME_typical := tt_025C_1v80
CORNER_NAME_fast := ff_n40C_1v95
$(VIEW_CHECK_DIR)/block_%.tsv: $(VIEW_DIR)/.done flow/scripts/block_port_slack.tcl $(STAGE_COMMON)
	mkdir -p $(VIEW_CHECK_DIR)
	SLACK_MODE=func SLACK_CORNER=$* SLACK_DEF=$(FLOW_DIR)/9_final.def SLACK_SPEF=$(VIEW_DIR)/venc_$(CORNER_NAME_$*).spef SLACK_OUT=$@.part \
	  openroad -no_init -exit -threads $(THREADS) flow/scripts/block_port_slack.tcl > $(VIEW_CHECK_DIR)/block_$*.log 2>&1 \
	  || { tail -20 $(VIEW_CHECK_DIR)/block_$*.log; exit 1; }
	grep '^block_port_slack' $(VIEW_CHECK_DIR)/block_$*.log
	mv $@.part $@
$(VIEW_CHECK_DIR)/block_shift_%.tsv: $(VIEW_DIR)/.done flow/scripts/block_port_slack.tcl constraints/venc_shift.sdc $(STAGE_COMMON)
	mkdir -p $(VIEW_CHECK_DIR)
	SLACK_MODE=shift SLACK_CORNER=$* SLACK_DEF=$(FLOW_DIR)/9_final.def SLACK_SPEF=$(VIEW_DIR)/venc_$(CORNER_NAME_$*).spef SLACK_OUT=$@.part \
	  openroad -no_init -exit -threads $(THREADS) flow/scripts/block_port_slack.tcl > $(VIEW_CHECK_DIR)/block_shift_$*.log 2>&1 \
	  || { tail -20 $(VIEW_CHECK_DIR)/block_shift_$*.log; exit 1; }
	grep '^block_port_slack' $(VIEW_CHECK_DIR)/block_shift_$*.log
	mv $@.part $@

# Check the views against each other and a parent's timing against the block's
VIEW_CHECK_BLOCKS := $(foreach corner,slow typical fast shift_slow shift_fast,$(VIEW_CHECK_DIR)/block_$(corner).tsv)
VIEW_CHECK_INPUTS := $(VIEW_DIR)/.done $(VIEW_CHECK_BLOCKS) flow/scripts/views_check.sh flow/scripts/views_check.py \
	flow/scripts/parent_port_slack.tcl constraints/venc_parent.sdc constraints/venc_parent_shift.sdc
views-check: $(VIEW_CHECK_INPUTS)
	grep -H '^insertion' $(VIEW_CHECK_BLOCKS)
	flow/scripts/views_check.sh $(VIEW_DIR) $(VIEW_CHECK_DIR) $(VIEW_CHECK_DIR)

# The same check on a damaged copy of the views, which must fail on each
# damage: one LEF pin moved by 1 um, one port dropped from the typical
# Liberty, the setup arcs of one input made 0.2 ns longer in the slow one and
# the hold arcs of one scan input 0.2 ns longer in the fast shift view
VIEW_FAULT_DIR := build/views_fault
views-check-fault: $(VIEW_CHECK_INPUTS) flow/scripts/views_fault.py
	rm -rf $(VIEW_FAULT_DIR)
	mkdir -p $(VIEW_FAULT_DIR)/views
	for file in venc.gds venc.v venc_physical.v venc_ff_n40C_1v95.lib venc_shift_ss_100C_1v60.lib; do \
	  ln -s $(abspath $(VIEW_DIR))/$$file $(VIEW_FAULT_DIR)/views/$$file; \
	done
	python3 flow/scripts/views_fault.py $(VIEW_DIR) $(VIEW_FAULT_DIR)/views
	! flow/scripts/views_check.sh $(VIEW_FAULT_DIR)/views $(VIEW_FAULT_DIR)/check $(VIEW_CHECK_DIR) > $(VIEW_FAULT_DIR)/check.log 2>&1
	grep 'FAIL' $(VIEW_FAULT_DIR)/check.log
	grep -q 'LEF pin src_data\[7\] on met2 .* has no GDS pin there' $(VIEW_FAULT_DIR)/check.log
	grep -q 'port bs_ready of the netlist is not a pin of .*venc_tt_025C_1v80.lib' $(VIEW_FAULT_DIR)/check.log
	grep -q 'setup, aged slow corner: port wb_ready slack' $(VIEW_FAULT_DIR)/check.log
	grep -q 'hold in scan shift, fast corner: port scan_in\[3\] slack' $(VIEW_FAULT_DIR)/check.log
	@echo "views-check-fault: the check failed on each damage, as it must"

# Technology LEF, whose vias the trunk report reads for its spacing check
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Edge pin table and trunk report of the final layout, committed under
# doc/handoff; RUN names the run whose layout they are taken from
handoff-reports: $(FLOW_DIR)/9_final.odb flow/scripts/pin_table.py flow/scripts/trunk_report.py
	test -n "$(RUN)" || { echo "handoff-reports: name the layout's run, as in RUN='run 10, LANES 9'"; exit 1; }
	mkdir -p doc/handoff
	python3 flow/scripts/pin_table.py --def $(FLOW_DIR)/9_final.def --run "$(RUN)" > doc/handoff/edge_pins.rst
	{ echo "Trunk report of the final layout of $(RUN)"; \
	  echo "Generated by make handoff-reports (flow/scripts/trunk_report.py) from the final DEF. Do not edit."; \
	  echo; \
	  python3 flow/scripts/trunk_report.py --def $(FLOW_DIR)/9_final.def --trunk $(FLOW_DIR)/clock_trunk.tcl --lef $(TECH_LEF); \
	  echo "trunk_report: exit status $$?"; } > doc/handoff/trunk_report.txt
	tail -2 doc/handoff/trunk_report.txt

# Project checks of the floorplan, scan, clock insertion and trunks, on the
# databases that the stages left; they rebuild nothing. The clock report runs
# in openroad on the final DEF, whose timer is the one that sign-off uses.
check-floorplan:
	FLOOR_DB=$(FLOW_DIR)/5_scan_stitch.odb $(call pnr_script,flow/check_floorplan.tcl)
# The clock report reads the flow's final layout, or the one in the layout
# folder that CLOCK_LAYOUT names, and writes into the flow's reports.
CLOCK_LAYOUT ?= $(FLOW_DIR)
clock-report:
	CLOCK_DB=$(CLOCK_LAYOUT)/9_final.def CLOCK_SPEF=$(CLOCK_LAYOUT)/9_final_slow.spef CLOCK_TRUNK=$(CLOCK_LAYOUT)/clock_trunk.tcl \
	  CLOCK_REPORTS=$(FLOW_DIR)/reports openroad -no_init -exit flow/scripts/clock_report.tcl
# Timed endpoints of each sign-off mode and the exceptions that reach them,
# from the final layout of a build folder, this one unless ENDPOINT_BUILD
# names another
ENDPOINT_BUILD ?= build
endpoint-list:
	mkdir -p $(FLOW_DIR)/reports
	for mode in func shift; do \
	  ENDPOINT_BUILD=$(ENDPOINT_BUILD) ENDPOINT_MODE=$$mode ENDPOINT_OUT=$(FLOW_DIR)/reports/endpoints_$$mode.tsv \
	    openroad -no_init -exit -threads $(THREADS) flow/scripts/endpoint_list.tcl > $(FLOW_DIR)/reports/endpoints_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/reports/endpoints_$$mode.log; exit 1; }; \
	  grep '^endpoint_list' $(FLOW_DIR)/reports/endpoints_$$mode.log; \
	done
area-report:
	for stage in 3_scan_swap 9_final; do \
	  AREA_DB=$(FLOW_DIR)/$$stage.odb $(call pnr_script,flow/scripts/area_report.tcl) | grep '^area_report' || exit 1; \
	done
trunk-report:
	status=0; \
	for stage in 6_trunk 9_final; do \
	  python3 flow/scripts/trunk_report.py --def $(FLOW_DIR)/$$stage.def --trunk $(FLOW_DIR)/clock_trunk.tcl --lef $(TECH_LEF) \
	    > $(FLOW_DIR)/reports/trunk_report_$$stage.txt || status=1; \
	  cat $(FLOW_DIR)/reports/trunk_report_$$stage.txt; \
	done; \
	exit $$status

# The trunk ECO's site test on bad sites: a gate of the trunk put under
# another trunk net's met5 wire, which the test must fail
trunk-eco-fault: $(FLOW_DIR)/6_trunk.odb flow/trunk_eco.tcl flow/scripts/trunk_eco_fault.tcl
	$(call pnr_script,flow/scripts/trunk_eco_fault.tcl)

# The trunk redraw's fault count on damaged trunk wires, which must rise
trunk-rule-fault: $(FLOW_DIR)/6_trunk.odb flow/trunk_rule.tcl flow/trunk_reroute.tcl flow/scripts/trunk_rule_fault.tcl
	$(call pnr_script,flow/scripts/trunk_rule_fault.tcl)

# The router's check of the wiring on a database, which fails on a violation
# on a trunk net, with a list of those places and a picture of each.
# CHECK_DB names the database and CHECK_TRUNK its list of trunk nets;
# CHECK_PLACES, an earlier list (trunk_check.tsv), has its places described
# and drawn again.
CHECK_DB ?= $(FLOW_DIR)/6_trunk.odb
CHECK_TRUNK ?= $(FLOW_DIR)/clock_trunk.tcl
CHECK_OUT ?= build/trunk_check/$(basename $(notdir $(CHECK_DB)))
CHECK_PLACES ?=
trunk-check: flow/scripts/trunk_check.tcl flow/scripts/trunk_check_picture.py flow/trunk_rule.tcl tools/hooks/wire_check.tcl
	test -f $(CHECK_DB) && test -f $(CHECK_TRUNK)
	rm -rf $(CHECK_OUT)
	mkdir -p $(CHECK_OUT)
	status=0; \
	CHECK_DB=$(CHECK_DB) CHECK_TRUNK=$(CHECK_TRUNK) CHECK_OUT=$(CHECK_OUT) CHECK_PLACES=$(CHECK_PLACES) \
	  $(call pnr_script,flow/scripts/trunk_check.tcl) > $(CHECK_OUT)/trunk_check.log 2>&1 || status=1; \
	grep '^trunk_check' $(CHECK_OUT)/trunk_check.log || { tail -20 $(CHECK_OUT)/trunk_check.log; exit 1; }; \
	test -f $(CHECK_OUT)/trunk_check_shapes.tsv || exit 1; \
	klayout -zz -r flow/scripts/trunk_check_picture.py -rd shapes=$(CHECK_OUT)/trunk_check_shapes.tsv \
	  -rd out=$(CHECK_OUT)/pictures || exit 1; \
	exit $$status

# The floorplan check on a damaged copy of the placed design, which must fail
check-floorplan-fault:
	FLOOR_DB=$(FLOW_DIR)/5_scan_stitch.odb FAULT_DB=$(FLOW_DIR)/fault_floorplan.odb $(call pnr_script,flow/scripts/floorplan_fault.tcl)
	! FLOOR_DB=$(FLOW_DIR)/fault_floorplan.odb $(call pnr_script,flow/check_floorplan.tcl)

# Sign-off before routing, on the placed DEF, and in full with the project's
# own checks on the same layout, each run even when one before it fails
early:
	signoff run signoff/venc.toml --early $(FLOW_DIR)/5_scan_stitch.def
# SIGNOFF_ARGS passes options such as --record or -j to the sign-off run
signoff: final gds views
	status=0; \
	signoff run signoff/venc.toml $(SIGNOFF_ARGS) || status=1; \
	tb/scan/run.sh $(FLOW_DIR)/9_final.v || status=1; \
	tools/xcheck.sh || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) trunk-report || status=1; \
	$(MAKE) trunk-check CHECK_DB=$(FLOW_DIR)/9_final.odb || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) equiv || status=1; \
	exit $$status

# Sign-off's equiv check alone, the routed netlist against the synthesized
# one, which is the second link of the equivalence chain after make equiv
signoff-equiv:
	signoff run signoff/venc.toml --only equiv -j $(THREADS) --out build/signoff/equiv

# Layout picture for the README and runs/
picture: $(FLOW_DIR)/9_final.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/9_final.def PICTURE_PNG=runs/venc_layout.png \
	  PICTURE_WIDTH=800 openroad -no_init -no_splash -exit flow/scripts/picture.tcl

# Pictures of the final layout for runs/: cells coloured by unit without the
# grid, the clock trunk, and the congestion map of the last global route
LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach s,$(SRAMS),$(LIB_DIR)/runtime/$(s).lef)
pictures: $(FLOW_DIR)/9_final.odb flow/scripts/layout_picture.py flow/scripts/congestion_map.py
	klayout -zz -r flow/scripts/layout_picture.py -rd def_file=$(FLOW_DIR)/9_final.def -rd lefs="$(LAYOUT_LEFS)" \
	  -rd mode=units -rd out=runs/venc_units.png
	klayout -zz -r flow/scripts/layout_picture.py -rd def_file=$(FLOW_DIR)/9_final.def -rd lefs="$(LAYOUT_LEFS)" \
	  -rd mode=trunk -rd trunk=$(FLOW_DIR)/clock_trunk.tcl -rd out=runs/venc_trunk.png
	klayout -zz -r flow/scripts/congestion_map.py -rd report=$(FLOW_DIR)/reports/congestion.rpt \
	  -rd def_file=$(FLOW_DIR)/6_cts.def -rd lefs="$(LAYOUT_LEFS)" -rd out=runs/venc_congestion.png

# Close-up pictures of trunk places, runs/trunk_place_NAME.png each. DEF names
# the layout, whose trunk list lies beside it and SRAM LEFs in ../lib/runtime.
# PLACES gives the places as "NAME X0 Y0 X1 Y1 [NET ...], ..." in microns, and
# a place fails where a net that it names has no wire in its window. Without
# PLACES the places are the trunk report's exceptions on DEF, PLACE_MARGIN
# microns round each. RUN, if given, names the layout's run in the captions.
DEF ?= $(FLOW_DIR)/6_trunk.def
PLACE_MARGIN ?= 40
PLACE_OUT ?= runs
PLACE_FLOW_DIR = $(patsubst %/,%,$(dir $(DEF)))
PLACE_ARGS = -rd def_file=$(DEF) -rd trunk=$(PLACE_FLOW_DIR)/clock_trunk.tcl -rd out_dir=$(PLACE_OUT) -rd run="$(RUN)" \
  -rd lefs="$(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach s,$(SRAMS),$(PLACE_FLOW_DIR)/../lib/runtime/$(s).lef)"
trunk-places: flow/scripts/trunk_place_picture.py flow/scripts/trunk_report.py
ifeq ($(strip $(PLACES)),)
	mkdir -p build/trunk_places
# The report exits 1 when it lists exceptions, and its last line, which the
# picture script requires, shows that it ran through
	python3 flow/scripts/trunk_report.py --def $(DEF) --trunk $(PLACE_FLOW_DIR)/clock_trunk.tcl --lef $(TECH_LEF) \
	  > build/trunk_places/trunk_report.txt || true
	klayout -zz -r flow/scripts/trunk_place_picture.py $(PLACE_ARGS) -rd report=build/trunk_places/trunk_report.txt \
	  -rd margin=$(PLACE_MARGIN)
else
	klayout -zz -r flow/scripts/trunk_place_picture.py $(PLACE_ARGS) -rd places="$(PLACES)"
endif

# Cells of each unit at three, eight and nine lanes, from the synthesized netlist
unit-cells: $(RTL) tools/unit_cells.tcl flow/scripts/unit_cells.py $(LIB_DIR)/.done
	mkdir -p $(SYNTH_DIR)
	for lanes in 3 8 9; do \
	  $(call unit_cells_run,$(SYNTH_DIR)/units_$$lanes.v,$$lanes,$(RTL)) > $(SYNTH_DIR)/units_$$lanes.log 2>&1 || exit 1; \
	  echo "unit_cells: LANES $$lanes"; \
	  python3 flow/scripts/unit_cells.py $(SYNTH_DIR)/units_$$lanes.v || exit 1; \
	done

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
	  --drc $(FLOW_DIR)/reports/trunk_drc.rpt $(FLOW_DIR)/reports/route_drc.rpt $(FLOW_DIR)/reports/eco_shift_drc.rpt \
	  $(FLOW_DIR)/reports/eco_size_drc.rpt
