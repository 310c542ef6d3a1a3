# Clock network by depth and kind of both routed levels, and trial clock trees on a placed database
#   clock-report      tree report of the slice (each of its four copies' activity) and the top into CLOCK_BUILD
#   clock-report-bad  the same on a database that is not there, which must fail
#   clock-trial       clock tree stage of a level (CLOCK_TRIAL_LEVEL) from a copy of its placed database, with CTS_ARGS
#   clock-trial-figures  clock buffers, power, latency, skew, slew and slack of a clock tree stage's database

CLOCK_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT := $(abspath $(dir $(CLOCK_MK))/..)
LAYPNR := $(shell command -v laypnr)
CLOCK_THREADS ?= 2

# Release under report: the routed finals, as the power check reads them, and its full-load activity
CLOCK_BUILD ?= $(PROJECT_ROOT)/build/clock_tree
CLOCK_RELEASE ?= $(PROJECT_ROOT)/build
CLOCK_SLICE_DB ?= $(CLOCK_RELEASE)/eco/rou_slice/flow/results/asap7/rou_slice/base/6_final.odb
CLOCK_TOP_DB ?= $(CLOCK_RELEASE)/eco/rou_top/flow/results/asap7/rou_top/base/6_final.odb
CLOCK_SLICE_SPEF ?= $(CLOCK_RELEASE)/eco/checks/idle_power/inputs/rou_slice.spef
CLOCK_TOP_SPEF ?= $(CLOCK_RELEASE)/eco/checks/idle_power/inputs/rou_top.spef
CLOCK_SLICE_LIB ?= $(CLOCK_RELEASE)/eco/rou_slice/abstract/rou_slice_TT.lib
CLOCK_ACTIVITY ?= $(CLOCK_RELEASE)/eco/checks/idle_power/power/activity.saif
CLOCK_SPLIT ?= $(CLOCK_RELEASE)/eco/checks/idle_power/power_split.txt
CLOCK_TITLE ?= release under test

CLOCK_SESSION = cd $(PROJECT_ROOT) && env TREE_ACTIVITY=$(CLOCK_ACTIVITY)

define clock_slice_copy
	$(CLOCK_SESSION) TREE_CORNER=TT TREE_LEVEL=rou_slice TREE_DB=$(1) TREE_SPEF=$(CLOCK_SLICE_SPEF) \
		TREE_SDC=constraints/rou_slice_func.sdc TREE_SCOPE=rou_tb/dut/$(2) TREE_OUT=$(CLOCK_BUILD)/rou_slice_$(2).tsv \
		$(LAYPNR) -threads $(CLOCK_THREADS) -exit scripts/clock_tree_report.tcl > $(CLOCK_BUILD)/rou_slice_$(2).log 2>&1 \
		|| { tail -3 $(CLOCK_BUILD)/rou_slice_$(2).log; exit 1; }
endef

.PHONY: clock-report clock-report-bad clock-trial clock-trial-figures

clock-report:
	rm -rf $(CLOCK_BUILD)
	mkdir -p $(CLOCK_BUILD)
	$(call clock_slice_copy,$(CLOCK_SLICE_DB),u_slice0)
	$(call clock_slice_copy,$(CLOCK_SLICE_DB),u_slice1)
	$(call clock_slice_copy,$(CLOCK_SLICE_DB),u_slice2)
	$(call clock_slice_copy,$(CLOCK_SLICE_DB),u_slice3)
	$(CLOCK_SESSION) TREE_CORNER=TT TREE_LEVEL=rou_top TREE_DB=$(CLOCK_TOP_DB) TREE_SPEF=$(CLOCK_TOP_SPEF) TREE_LIBS=$(CLOCK_SLICE_LIB) \
		TREE_SDC=constraints/rou_top_func.sdc TREE_SCOPE=rou_tb/dut TREE_OUT=$(CLOCK_BUILD)/rou_top.tsv \
		$(LAYPNR) -threads $(CLOCK_THREADS) -exit scripts/clock_tree_report.tcl > $(CLOCK_BUILD)/rou_top.log 2>&1 \
		|| { tail -3 $(CLOCK_BUILD)/rou_top.log; exit 1; }
	cd $(PROJECT_ROOT) && python3 scripts/clock_tree_report.py --title "$(CLOCK_TITLE)" --split $(CLOCK_SPLIT) \
		--top $(CLOCK_BUILD)/rou_top.tsv $(foreach copy,0 1 2 3,--slice $(CLOCK_BUILD)/rou_slice_u_slice$(copy).tsv) \
		> $(CLOCK_BUILD)/tree.txt
	cat $(CLOCK_BUILD)/tree.txt

# A slice database that does not exist must stop the report
clock-report-bad:
	rm -rf $(CLOCK_BUILD)/bad
	mkdir -p $(CLOCK_BUILD)/bad
	$(CLOCK_SESSION) TREE_CORNER=TT TREE_LEVEL=rou_slice TREE_DB=$(CLOCK_BUILD)/bad/missing.odb TREE_SPEF=$(CLOCK_SLICE_SPEF) \
		TREE_SDC=constraints/rou_slice_func.sdc TREE_SCOPE=rou_tb/dut/u_slice0 TREE_OUT=$(CLOCK_BUILD)/bad/rou_slice.tsv \
		$(LAYPNR) -threads 1 -exit scripts/clock_tree_report.tcl > $(CLOCK_BUILD)/bad/run.log 2>&1; \
		status=$$?; grep "^FAIL" $(CLOCK_BUILD)/bad/run.log; \
		if [ $$status -eq 0 ]; then echo "clock-report-bad: the report passed on a missing database"; exit 1; fi; \
		echo "clock-report-bad: failed as it must (exit $$status)"

# Trial tree of one level
# CLOCK_TRIAL_DIR holds a copy of the level's placed results under flow/, as route-seed of the routing makefile
# leaves them. The top's trial reads the slice views named by the SLICE_* variables of its configuration.
CLOCK_TRIAL_LEVEL ?= rou_slice
CLOCK_TRIAL_DIR ?= $(CLOCK_BUILD)/trial
CLOCK_TRIAL_RESULTS = $(abspath $(CLOCK_TRIAL_DIR))/flow/results/asap7/$(CLOCK_TRIAL_LEVEL)/base
PLACED_FILES := 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc \
	2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
	2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc \
	3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb \
	3_5_place_dp.odb 3_place.odb 3_place.sdc
CLOCK_SLICE_VIEWS ?= $(CLOCK_RELEASE)/rou_slice/abstract
TOP_VIEW_ARGS = SLICE_LEF=$(CLOCK_SLICE_VIEWS)/rou_slice.lef SLICE_LIB=$(CLOCK_SLICE_VIEWS)/rou_slice_SS.lib \
	SLICE_LIB_FAST=$(CLOCK_SLICE_VIEWS)/rou_slice_FF.lib SLICE_LATENCY_SLOW=$(CLOCK_SLICE_VIEWS)/rou_slice_latency_SS.txt \
	SLICE_LATENCY_FAST=$(CLOCK_SLICE_VIEWS)/rou_slice_latency_FF.txt

clock-trial:
	test -f $(CLOCK_TRIAL_RESULTS)/3_place.odb
	rm -f $(CLOCK_TRIAL_RESULTS)/4_*
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(CLOCK_TRIAL_LEVEL)/config.mk \
		WORK_HOME=$(abspath $(CLOCK_TRIAL_DIR))/flow OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 POST_PLACE=1 \
		$(foreach file,$(PLACED_FILES),-o $(CLOCK_TRIAL_RESULTS)/$(file)) \
		$(if $(filter rou_top,$(CLOCK_TRIAL_LEVEL)),$(TOP_VIEW_ARGS)) \
		$(if $(CLOCK_PRE_CTS),PRE_CTS_TCL=$(CLOCK_PRE_CTS)) CTS_ARGS="$(CTS_ARGS)" cts

# Figures of a trial on placement estimates, one corner a session: TT for power, SS for latency, skew, slew and
# slack. Clock nets get the modelled activity, since the tree's new nets are not in the bench's activity.
CLOCK_TRIAL_DB ?= $(CLOCK_TRIAL_RESULTS)/4_1_cts.odb
CLOCK_CORNER ?= TT
CLOCK_TRIAL_SCOPE = $(if $(filter rou_top,$(CLOCK_TRIAL_LEVEL)),rou_tb/dut,rou_tb/dut/u_slice0)
CLOCK_TRIAL_LIBS = $(if $(filter rou_top,$(CLOCK_TRIAL_LEVEL)),$(CLOCK_SLICE_VIEWS)/rou_slice_$(CLOCK_CORNER).lib)

clock-trial-figures:
	$(CLOCK_SESSION) TREE_CORNER=$(CLOCK_CORNER) TREE_LEVEL=$(CLOCK_TRIAL_LEVEL) TREE_DB=$(CLOCK_TRIAL_DB) TREE_SPEF=none \
		TREE_SDC=constraints/$(CLOCK_TRIAL_LEVEL)_func.sdc TREE_SCOPE=$(CLOCK_TRIAL_SCOPE) TREE_LIBS="$(CLOCK_TRIAL_LIBS)" \
		TREE_OUT=$(CLOCK_TRIAL_DIR)/tree_placed_$(CLOCK_CORNER).tsv TREE_FIGURES=1 TREE_CLOCK_ACTIVITY=model \
		$(LAYPNR) -threads $(CLOCK_THREADS) -exit scripts/clock_tree_report.tcl > $(CLOCK_TRIAL_DIR)/figures_$(CLOCK_CORNER).log 2>&1 \
		|| { tail -3 $(CLOCK_TRIAL_DIR)/figures_$(CLOCK_CORNER).log; exit 1; }
	grep "^figures:" $(CLOCK_TRIAL_DIR)/figures_$(CLOCK_CORNER).log
