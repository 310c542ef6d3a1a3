# rou_top flow: synthesis with gatesyn, floorplan and placement on laypnr through OpenROAD-flow-scripts

SHELL := /bin/bash

TOP_BUILD := build/rou_top
TOP_CONFIG := flow/rou_top/config.mk
TOP_RESULTS := $(TOP_BUILD)/results/asap7/rou_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/rou_top/base
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_PLATFORM)/lib/NLDM
TOP_THREADS ?= 4

# Slice abstract, or the planned outline until the slice flow has written one
SLICE_ABSTRACT := build/rou_slice/abstract
TOP_SLICE_LEF ?= $(if $(wildcard $(SLICE_ABSTRACT)/rou_slice.lef),$(SLICE_ABSTRACT)/rou_slice.lef,$(TOP_BUILD)/placeholder/rou_slice.lef)
TOP_SLICE_LIB ?= $(if $(wildcard $(SLICE_ABSTRACT)/rou_slice_SS.lib),$(SLICE_ABSTRACT)/rou_slice_SS.lib,$(TOP_BUILD)/placeholder/rou_slice.lib)

TOP_RTL ?= $(wildcard rtl/top/*.v) $(wildcard rtl/common/*.v)
TOP_SDC := constraints/rou_top_func.sdc

TOP_MACRO_LIBS = $(TOP_SLICE_LIB) $(ASAP7_LIB)/fakeram_256x128.lib

# Slice chain length, from the slice's placed layout once it exists
SLICE_PLACED_DEF ?= build/rou_slice/rou_slice_placed.def
SLICE_SCAN_FLOPS := $(if $(wildcard $(SLICE_PLACED_DEF)),$(shell grep -c -E '^ *- [^ ]+ SDFHx' $(SLICE_PLACED_DEF)),)
TOP_CHAIN_ARGS := $(if $(SLICE_SCAN_FLOPS),SLICE_CHAIN_LENGTH=$(shell echo $$(( $(SLICE_SCAN_FLOPS) / 8 ))),)

TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) ROU_ROOT=$(abspath .) \
	WORK_HOME=$(abspath $(TOP_BUILD)) OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TOP_THREADS) \
	PRE_FLOORPLAN_TCL=$(abspath tools/top_noise_cures.tcl) \
	SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) \
	$(TOP_CHAIN_ARGS) -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-def top-timing top-picture top-early top-check \
	top-clean-floorplan top-clean-place

# Synthesis
# The slices and SRAMs come in by their Liberty views, so both stay black boxes.
$(TOP_BUILD)/synth/rou_top.v: $(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_LIB) tools/synth.tcl
	mkdir -p $(dir $@)
	SYNTH_TOP=rou_top SYNTH_DIR=$(abspath $(TOP_BUILD)/synth) SYNTH_SOURCES="$(TOP_RTL)" SYNTH_INCLUDE=rtl/include \
		SYNTH_SDC=$(TOP_SDC) SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
		gatesyn tools/synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -30 $(TOP_BUILD)/synth/synth.log; exit 1)
	grep -E '^(Note|Warning): \[(FLOW-040|FLOW-046|SEQ-011|PROOF-001)\]' $(TOP_BUILD)/synth/synth.log

top-synth: $(TOP_BUILD)/synth/rou_top.v

# Floorplan and placement
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/rou_top.v
	mkdir -p $(dir $@)
	cp $< $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) floorplan

top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) place

# Placed layout as DEF, for the picture, the checks and early sign-off
$(TOP_BUILD)/rou_top_placed.def: $(TOP_RESULTS)/3_place.odb
	echo "read_db $(abspath $<); write_def $(abspath $@)" > $(TOP_BUILD)/write_def.tcl
	laypnr -exit $(TOP_BUILD)/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1

top-def: $(TOP_BUILD)/rou_top_placed.def

top-picture: $(TOP_BUILD)/rou_top_placed.def
	mkdir -p $(TOP_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(abspath $<) TOP_PICTURE=$(abspath $(TOP_BUILD)/pictures/rou_top_placed.png) \
		TOP_LEFS="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(ASAP7_PLATFORM)/lef/fakeram_256x128.lef $(abspath $(TOP_SLICE_LEF))" \
		openroad -exit flow/rou_top/picture.tcl > $(TOP_BUILD)/pictures/picture.log 2>&1

top-early: $(TOP_BUILD)/rou_top_placed.def
	signoff run signoff/rou_top.toml --early $< --out $(TOP_BUILD)/early

# Floorplan and scan targets
TOP_CHECK_ARGS = --def $(TOP_BUILD)/rou_top_placed.def --config $(TOP_CONFIG) --slice-lef $(TOP_SLICE_LEF) \
	--sram-lef $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef --cell-lefs $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

top-check: $(TOP_BUILD)/rou_top_placed.def
	python3 scripts/check_plan.py top $(TOP_CHECK_ARGS) --slice-def $(SLICE_PLACED_DEF)

# Placed timing, in the flow's own session settings
top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rou_top/report_timing.tcl) > $(TOP_BUILD)/placed_timing.txt 2>&1
	grep -E "^(worst slack|tns)" $(TOP_BUILD)/placed_timing.txt

# Restart from a stage whose scripts or settings changed
top-clean-floorplan top-clean-place:
	$(TOP_ORFS) $(subst top-clean-,clean_,$@)

# Clock tree, routing and GDS, from the placed top, with both corners (POST_PLACE=1 in the top's settings)
TOP_LOGS := $(TOP_BUILD)/logs/asap7/rou_top/base
TOP_FINAL := $(TOP_BUILD)/final
TOP_PLACED_FILES := 1_synth.odb 1_synth.sdc 2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb \
	2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc 3_1_place_gp_skip_io.odb \
	3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc
TOP_ROUTE_ORFS = $(TOP_ORFS) POST_PLACE=1 NUM_CORES=8 $(foreach file,$(TOP_PLACED_FILES),-o $(abspath $(TOP_RESULTS))/$(file))

.PHONY: top-cts top-grt top-htree-wires top-route top-finish top-eco top-final top-layout top-report top-routed-picture

# Each stage runs again whenever it is asked for, and the later stages follow it.
top-cts:
	rm -f $(addprefix $(TOP_RESULTS)/,4_1_cts.odb 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_2_route.odb 5_3_fillcell.odb \
		5_route.odb 6_1_fill.odb 6_final.odb 6_final.gds)
	$(TOP_ROUTE_ORFS) cts
	grep -h "^post_cts: \(round\|slow\|fast\)" $(TOP_LOGS)/4_1_cts.log

top-grt:
	rm -f $(addprefix $(TOP_RESULTS)/,5_1_grt.odb 5_2_route.odb 5_3_fillcell.odb 5_route.odb 6_1_fill.odb \
		6_final.odb 6_final.gds)
	$(TOP_ROUTE_ORFS) grt

# The H-tree's wires, routed alone on the global routes, into htree_wires.txt, which the routing stages hold
top-htree-wires:
	test -f $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/rou_top/htree_wires.tcl) RUN_LOG_NAME_STEM=5_1_htree_wires
	grep "^htree:" $(TOP_LOGS)/5_1_htree_wires.log

top-route:
	rm -f $(addprefix $(TOP_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 6_1_fill.odb 6_final.odb 6_final.gds)
	$(TOP_ROUTE_ORFS) route

top-finish:
	rm -f $(addprefix $(TOP_RESULTS)/,6_1_fill.odb 6_final.odb 6_final.gds)
	$(TOP_ROUTE_ORFS) finish

top-final:
	test -f $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_FINAL)
	for kind in def v gds spef; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/rou_top.$$kind; done

# A report script on a saved stage, with both corners: make -f tools/flow_top.mk top-report REPORT_SCRIPT=... REPORT_DB=5_1_grt.odb
top-report:
	$(TOP_ROUTE_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(abspath $(REPORT_SCRIPT)) CHECK_DB=$(REPORT_DB) RUN_LOG_NAME_STEM=report_$(basename $(REPORT_DB))

# The whole layout after placement
top-layout:
	$(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST)) top-cts top-grt top-htree-wires top-route top-eco top-final top-routed-picture

# Hold ECO on the routed top in scan shift, then the finishing stages again
top-eco:
	test -f $(TOP_RESULTS)/5_3_fillcell.odb
	$(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/rou_top/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SDC=$(abspath constraints/rou_top_shift.sdc)
	grep -E "^eco:|^worst slack" $(TOP_LOGS)/5_4_eco.log
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	rm -f $(addprefix $(TOP_RESULTS)/,6_1_fill.odb 6_final.odb 6_final.gds)
	$(TOP_ROUTE_ORFS) finish

# Pictures of the routed top: the whole layout, its structure without fill, supplies and signal wires, and the
# H-tree's held wires alone
top-routed-picture: $(TOP_FINAL)/rou_top.def
	mkdir -p $(TOP_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(abspath $<) TOP_PICTURE=$(abspath $(TOP_BUILD)/pictures/rou_top_routed.png) \
		TOP_LEFS="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(ASAP7_PLATFORM)/lef/fakeram_256x128.lef $(abspath $(TOP_SLICE_LEF))" \
		openroad -exit flow/rou_top/picture.tcl > $(TOP_BUILD)/pictures/routed_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(abspath $<) TOP_PICTURE=$(abspath $(TOP_BUILD)/pictures/rou_top_structure.png) \
		TOP_LEFS="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(ASAP7_PLATFORM)/lef/fakeram_256x128.lef $(abspath $(TOP_SLICE_LEF))" \
		openroad -exit flow/rou_top/picture_structure.tcl > $(TOP_BUILD)/pictures/structure_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(abspath $<) TOP_PICTURE=$(abspath $(TOP_BUILD)/pictures/rou_top_htree.png) \
		TOP_LEFS="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(ASAP7_PLATFORM)/lef/fakeram_256x128.lef $(abspath $(TOP_SLICE_LEF))" \
		openroad -threads 2 -exit flow/rou_top/picture_htree.tcl > $(TOP_BUILD)/pictures/htree_picture.log 2>&1

# The top's hold cells by class of path, on the final database with its parasitics
.PHONY: top-hold-classes
top-hold-classes:
	test -f $(TOP_RESULTS)/6_final.odb
	$(TOP_ROUTE_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(abspath scripts/hold_classes.tcl) CHECK_DB=6_final.odb \
		RUN_LOG_NAME_STEM=hold_classes > $(TOP_BUILD)/hold_classes.log 2>&1 || { tail -5 $(TOP_BUILD)/hold_classes.log; exit 1; }
	grep "^hold_classes:" $(TOP_BUILD)/hold_classes.log | tail -3
	cp $(TOP_REPORTS)/hold_classes.txt $(TOP_BUILD)/hold_classes.txt

# Its bad case: an unconnected hold cell must fail the count
.PHONY: top-hold-classes-bad
top-hold-classes-bad:
	test -f $(TOP_RESULTS)/6_final.odb
	if $(TOP_ROUTE_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(abspath scripts/hold_classes.tcl) CHECK_DB=6_final.odb \
		RUN_LOG_NAME_STEM=hold_classes_bad HOLD_CLASSES_BAD=1 > $(TOP_BUILD)/hold_classes_bad.log 2>&1; \
	then echo "top-hold-classes-bad: an unconnected hold cell was not caught"; exit 1; fi
	grep "^hold_classes: FAIL" $(TOP_BUILD)/hold_classes_bad.log
	echo "top-hold-classes-bad: fails, as it must"

# The top's cells by the stage that added them, from each saved stage's instances
ORIGIN_STAGES := 2_1_floorplan 2_3_floorplan_tapcell 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_4_eco 6_final
ORIGIN_DIR := $(TOP_BUILD)/cell_origin
ORIGIN_LEFS = $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/fakeram_256x128.lef $(abspath $(TOP_SLICE_LEF))

.PHONY: top-cell-origin
top-cell-origin:
	mkdir -p $(ORIGIN_DIR)
	for stage in $(ORIGIN_STAGES); do \
		test -f $(TOP_RESULTS)/$$stage.odb || { echo "top-cell-origin: no $$stage.odb"; exit 1; }; \
		CELL_LIST_LEFS="$(ORIGIN_LEFS)" CELL_LIST_DB=$(abspath $(TOP_RESULTS))/$$stage.odb \
			CELL_LIST_OUT=$(abspath $(ORIGIN_DIR))/$$stage.txt \
			laypnr -threads 1 -exit $(abspath scripts/list_cells.tcl) > $(ORIGIN_DIR)/$$stage.log 2>&1 \
			|| { tail -5 $(ORIGIN_DIR)/$$stage.log; exit 1; }; \
	done
	set -o pipefail; python3 scripts/cell_origin.py $(ORIGIN_DIR) | tee $(ORIGIN_DIR)/cell_origin.txt
