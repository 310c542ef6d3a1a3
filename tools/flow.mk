# Synthesis (gatesyn) and layout (OpenROAD-flow-scripts run by laypnr) of one level, LEVEL=rou_slice or rou_top.
#   synth          gatesyn netlist of LEVEL in build/LEVEL/synth, then the flow's first database
#   floorplan      die, SRAMs, pins, power grid and the scan flop swap
#   place          global placement, scan stitching, repair and detailed placement, then the checks and timing
#   layout-check   constraints, endpoints, macros, supplies and scan chains of the placed database
#   timing-report  setup and hold of the placed level with its worst paths
#   placed-def     DEF and netlist of the placed level in build/LEVEL
#   abstract       abstract LEF and SS, FF and TT Liberty of the placed level, one corner a session
#   picture        layout picture of the placed level in build/LEVEL/pictures
#   early          signoff --early on the placed DEF
#   flow-clean     removes the layout of LEVEL and keeps its netlist
#   clean-floorplan, clean-place   remove one stage's databases, to restart there

LEVEL ?= rou_slice
FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT := $(abspath $(dir $(FLOW_MK))/..)
LEVEL_BUILD := $(PROJECT_ROOT)/build/$(LEVEL)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBS_DIR := $(PLATFORM_DIR)/lib/NLDM
LAYPNR := $(shell command -v laypnr)

# Sources and macro views by level
ifeq ($(LEVEL),rou_slice)
LEVEL_SOURCES := $(wildcard $(PROJECT_ROOT)/rtl/slice/*.v) $(wildcard $(PROJECT_ROOT)/rtl/common/*.v)
LEVEL_MACRO_LIBS := $(LIBS_DIR)/fakeregfile_128x64.lib $(LIBS_DIR)/fakeram7_256x32.lib
else ifeq ($(LEVEL),rou_top)
LEVEL_SOURCES := $(wildcard $(PROJECT_ROOT)/rtl/top/*.v) $(wildcard $(PROJECT_ROOT)/rtl/common/*.v)
LEVEL_MACRO_LIBS := $(LIBS_DIR)/fakeram_256x128.lib $(PROJECT_ROOT)/build/rou_slice/abstract/rou_slice_SS.lib
else
$(error LEVEL must be rou_slice or rou_top)
endif
LEVEL_SDC := $(PROJECT_ROOT)/constraints/$(LEVEL)_func.sdc

# The flow, with its results under build/LEVEL/flow
FLOW_WORK := $(LEVEL_BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(LEVEL)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(LEVEL)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=8
# The flow would otherwise copy the netlist again and rerun every stage
KEEP_NETLIST := -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place layout-check timing-report placed-def abstract picture early flow-clean

# Synthesis
SYNTH_NETLIST := $(LEVEL_BUILD)/synth/$(LEVEL).v

synth: $(SYNTH_NETLIST)
	$(ORFS) synth

$(SYNTH_NETLIST): $(LEVEL_SOURCES) $(wildcard $(PROJECT_ROOT)/rtl/include/*.vh) $(LEVEL_SDC) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(LEVEL_BUILD)/synth
	cd $(PROJECT_ROOT) && SYNTH_TOP=$(LEVEL) SYNTH_DIR=$(LEVEL_BUILD)/synth \
		SYNTH_SOURCES="$(LEVEL_SOURCES)" SYNTH_INCLUDE=$(PROJECT_ROOT)/rtl/include \
		SYNTH_SDC=$(LEVEL_SDC) SYNTH_MACRO_LIBS="$(LEVEL_MACRO_LIBS)" \
		gatesyn tools/synth.tcl > $(LEVEL_BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(LEVEL_BUILD)/synth/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-040|FLOW-046|SEQ-011|PROOF-001)\]' $(LEVEL_BUILD)/synth/synth.log

# Layout
floorplan:
	$(ORFS) $(KEEP_NETLIST) floorplan

place:
	$(ORFS) $(KEEP_NETLIST) place
	$(MAKE) --no-print-directory -f $(FLOW_MK) LEVEL=$(LEVEL) layout-check timing-report

layout-check:
	$(ORFS) $(KEEP_NETLIST) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/check_layout.tcl \
		RUN_LOG_NAME_STEM=3_9_layout_check

timing-report:
	$(ORFS) $(KEEP_NETLIST) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl \
		RUN_LOG_NAME_STEM=3_9_placed_timing
	head -20 $(FLOW_REPORTS)/3_9_placed_timing.rpt

# Views of the placed level
placed-def:
	$(ORFS) $(KEEP_NETLIST) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_placed.tcl \
		RUN_LOG_NAME_STEM=3_9_write_placed PLACED_DIR=$(LEVEL_BUILD)

# Timing views come from an SDC without the driving cells, one corner a session
abstract:
	mkdir -p $(LEVEL_BUILD)/abstract
	grep -v set_driving_cell $(LEVEL_SDC) > $(LEVEL_BUILD)/abstract/$(LEVEL)_views.sdc
	$(ORFS) $(KEEP_NETLIST) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_abstract.tcl \
		RUN_LOG_NAME_STEM=3_9_abstract CORNER=WC ABSTRACT_DIR=$(LEVEL_BUILD)/abstract \
		ABSTRACT_SDC=$(LEVEL_BUILD)/abstract/$(LEVEL)_views.sdc ABSTRACT_CORNER=SS
	$(ORFS) $(KEEP_NETLIST) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_abstract.tcl \
		RUN_LOG_NAME_STEM=3_9_abstract_ff CORNER=BC ABSTRACT_DIR=$(LEVEL_BUILD)/abstract \
		ABSTRACT_SDC=$(LEVEL_BUILD)/abstract/$(LEVEL)_views.sdc ABSTRACT_CORNER=FF
	$(ORFS) $(KEEP_NETLIST) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_abstract.tcl \
		RUN_LOG_NAME_STEM=3_9_abstract_tt CORNER=TC ABSTRACT_DIR=$(LEVEL_BUILD)/abstract \
		ABSTRACT_SDC=$(LEVEL_BUILD)/abstract/$(LEVEL)_views.sdc ABSTRACT_CORNER=TT

picture: placed-def
	mkdir -p $(LEVEL_BUILD)/pictures
	cd $(LEVEL_BUILD) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LEVEL_BUILD)/$(LEVEL)_placed.def \
		PICTURE_FILE=$(LEVEL_BUILD)/pictures/$(LEVEL)_placed.png PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_splash -exit $(PROJECT_ROOT)/flow/common/save_picture.tcl

early: placed-def
	cd $(PROJECT_ROOT) && signoff run signoff/$(LEVEL).toml --early build/$(LEVEL)/$(LEVEL)_placed.def \
		--out build/$(LEVEL)/early

flow-clean:
	rm -rf $(FLOW_WORK)

# Restart from a stage whose scripts changed
clean-floorplan clean-place:
	$(ORFS) $(subst -,_,$@)
