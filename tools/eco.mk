# Release 1.3: the status ECO on the routed databases of release 1.2, run by gatesyn and laypnr
#   eco-slice-synth, eco-top-synth   gatesyn netlists of the patched RTL in build/eco/LEVEL/synth
#   eco-slice, eco-top               the ECO stage on the routed 1.2 database, then the final report and GDS
#   eco-slice-final, eco-top-final   DEF, netlist, GDS and parasitics into build/eco/LEVEL/final
#   eco-slice-views                  abstract and Liberty of the ECO'd slice, one corner a session
# The 1.2 databases are read, never written: build/rou_slice_route and build/rou_top stay as make left them.

SHELL := /bin/bash
LAYPNR := $(shell command -v laypnr)
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(ASAP7_PLATFORM)/lib/NLDM
ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_THREADS ?= 8

# Setup margin for the new logic (ps at SS): what the 1.2 sign-off left on the top's own paths
ECO_SETUP_MARGIN ?= 40

# Synthesis of the patched RTL, as for 1.2
ECO_SLICE_RTL = $(wildcard $(ECO_SOURCES)/rtl/slice/*.v) $(wildcard $(ECO_SOURCES)/rtl/common/*.v)
ECO_TOP_RTL = $(wildcard $(ECO_SOURCES)/rtl/top/*.v) $(wildcard $(ECO_SOURCES)/rtl/common/*.v)
ECO_SLICE_VIEWS := $(ECO_BUILD)/rou_slice/abstract

define eco_synth
	mkdir -p $(ECO_BUILD)/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_DIR=$(abspath $(ECO_BUILD)/$(1)/synth) SYNTH_SOURCES="$(abspath $(2))" \
		SYNTH_INCLUDE=$(abspath $(ECO_SOURCES)/rtl/include) SYNTH_SDC=constraints/$(1)_func.sdc \
		SYNTH_MACRO_LIBS="$(3)" gatesyn tools/synth.tcl > $(ECO_BUILD)/$(1)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-040|FLOW-046|SEQ-011|PROOF-001)\]' $(ECO_BUILD)/$(1)/synth/synth.log
endef

$(ECO_BUILD)/rou_slice/synth/rou_slice.v: $(ECO_SLICE_RTL) constraints/rou_slice_func.sdc tools/synth.tcl
	$(call eco_synth,rou_slice,$(ECO_SLICE_RTL),$(ASAP7_LIBS)/fakeregfile_128x64.lib $(ASAP7_LIBS)/fakeram7_256x32.lib)

$(ECO_BUILD)/rou_top/synth/rou_top.v: $(ECO_TOP_RTL) constraints/rou_top_func.sdc tools/synth.tcl $(ECO_SLICE_VIEWS)/rou_slice_SS.lib
	$(call eco_synth,rou_top,$(ECO_TOP_RTL),$(ASAP7_LIBS)/fakeram_256x128.lib $(abspath $(ECO_SLICE_VIEWS)/rou_slice_SS.lib))

.PHONY: eco-slice-synth eco-top-synth eco-slice eco-top eco-slice-final eco-top-final eco-slice-views

eco-slice-synth: $(ECO_BUILD)/rou_slice/synth/rou_slice.v
eco-top-synth: $(ECO_BUILD)/rou_top/synth/rou_top.v

# The ECO stage writes 6_1_fill.odb into its own flow folder, and the flow's final report and GDS merge follow
# there. Each start database is the 1.2 level's routed one.
ECO_SLICE_WORK := $(abspath $(ECO_BUILD)/rou_slice/flow)
ECO_SLICE_RESULTS := $(ECO_SLICE_WORK)/results/asap7/rou_slice/base
ECO_SLICE_START := $(abspath build/rou_slice_route/flow/results/asap7/rou_slice/base)
ECO_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rou_slice/config.mk) \
	WORK_HOME=$(ECO_SLICE_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) POST_PLACE=1

ECO_TOP_WORK := $(abspath $(ECO_BUILD)/rou_top/flow)
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/rou_top/base
ECO_TOP_START := $(abspath build/rou_top/results/asap7/rou_top/base)
ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rou_top/config.mk) \
	WORK_HOME=$(ECO_TOP_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) POST_PLACE=1 \
	PRE_FLOORPLAN_TCL=$(abspath tools/top_noise_cures.tcl) \
	SLICE_LEF=$(abspath build/rou_slice/abstract/rou_slice.lef) \
	SLICE_LIB=$(abspath $(ECO_SLICE_VIEWS)/rou_slice_SS.lib) SLICE_LIB_FAST=$(abspath $(ECO_SLICE_VIEWS)/rou_slice_FF.lib) \
	SLICE_LATENCY_SLOW=$(abspath $(ECO_SLICE_VIEWS)/rou_slice_latency_SS.txt) \
	SLICE_LATENCY_FAST=$(abspath $(ECO_SLICE_VIEWS)/rou_slice_latency_FF.txt) \
	ADDITIONAL_GDS=$(abspath $(ECO_BUILD)/rou_slice/final/rou_slice.gds)

define eco_stage
	test -f $(3)/6_final.odb
	rm -rf $(1)
	mkdir -p $(2)
	cp $(3)/6_final.sdc $(2)/6_1_fill.sdc
	cp $(3)/6_final.sdc $(2)/6_final.sdc
	$(4) run RUN_SCRIPT=$(abspath flow/common/eco_function.tcl) RUN_LOG_NAME_STEM=6_0_eco \
		ECO_START=$(3)/6_final.odb ECO_PATCHED=$(abspath $(5)) \
		ECO_SDC=$(abspath constraints/$(7)_func.sdc) ECO_SDC_SHIFT=$(abspath constraints/$(7)_shift.sdc) \
		ECO_NETLIST_SCRIPT=$(abspath scripts/eco_netlist.py) ECO_NETLIST_UPDATE=$(abspath tools/eco_update_netlist.tcl) \
		ECO_MACRO_LEFS="$(6)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	test -f $(2)/6_1_fill.odb
	$(4) do-6_report do-gds
endef

eco-slice: $(ECO_BUILD)/rou_slice/synth/rou_slice.v
	$(call eco_stage,$(ECO_SLICE_WORK),$(ECO_SLICE_RESULTS),$(ECO_SLICE_START),$(ECO_SLICE_ORFS),$<,\
		$(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef $(ASAP7_PLATFORM)/lef/fakeram7_256x32.lef,rou_slice)
	grep -E "^eco:|^worst slack" $(ECO_SLICE_WORK)/logs/asap7/rou_slice/base/6_0_eco.log

eco-top: $(ECO_BUILD)/rou_top/synth/rou_top.v
	$(call eco_stage,$(ECO_TOP_WORK),$(ECO_TOP_RESULTS),$(ECO_TOP_START),$(ECO_TOP_ORFS),$<,\
		$(ASAP7_PLATFORM)/lef/fakeram_256x128.lef $(abspath build/rou_slice/abstract/rou_slice.lef),rou_top)
	grep -E "^eco:|^worst slack" $(ECO_TOP_WORK)/logs/asap7/rou_top/base/6_0_eco.log

define eco_final
	test -f $(2)/6_final.gds
	mkdir -p $(ECO_BUILD)/$(1)/final
	for kind in def v gds spef; do cp $(2)/6_final.$$kind $(ECO_BUILD)/$(1)/final/$(1).$$kind; done
endef

eco-slice-final:
	$(call eco_final,rou_slice,$(ECO_SLICE_RESULTS))

eco-top-final:
	$(call eco_final,rou_top,$(ECO_TOP_RESULTS))

# Views of the ECO'd slice for the top, written as for 1.2
ECO_VIEWS_SDC := $(abspath $(ECO_SLICE_VIEWS))/rou_slice_views.sdc
ECO_VIEWS_RUN = $(ECO_SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) CORNERS= \
	ABSTRACT_DB=$(ECO_SLICE_RESULTS)/6_final.odb ABSTRACT_SPEF=$(ECO_SLICE_RESULTS)/6_final.spef \
	ABSTRACT_DIR=$(abspath $(ECO_SLICE_VIEWS)) ABSTRACT_SDC=$(ECO_VIEWS_SDC)

eco-slice-views:
	test -f $(ECO_SLICE_RESULTS)/6_final.spef
	mkdir -p $(ECO_SLICE_VIEWS)
	grep -v set_driving_cell constraints/rou_slice_func.sdc > $(ECO_VIEWS_SDC)
	$(ECO_VIEWS_RUN) RUN_LOG_NAME_STEM=6_9_views_ss CORNER=WC ABSTRACT_CORNER=SS
	$(ECO_VIEWS_RUN) RUN_LOG_NAME_STEM=6_9_views_ff CORNER=BC ABSTRACT_CORNER=FF
	$(ECO_VIEWS_RUN) RUN_LOG_NAME_STEM=6_9_views_tt CORNER=TC ABSTRACT_CORNER=TT
	grep -h "^views:" $(ECO_SLICE_WORK)/logs/asap7/rou_slice/base/6_9_views_*.log
