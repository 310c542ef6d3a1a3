# Release 1.5: the metal-only ECO on the spare cells of release 1.4's routed databases, run by gatesyn and laypnr
#   eco-slice-synth, eco-top-synth   gatesyn netlists of the patched RTL in build/eco/LEVEL/synth, for sign-off
#   eco-slice-cone, eco-top-cone     each level's cone on its spare kinds, with its binding
#   eco-slice, eco-top               the ECO stage on the routed 1.4 database, then the final report and GDS
#   eco-slice-final, eco-top-final   DEF, netlist, GDS and parasitics into build/eco/LEVEL/final
#   eco-slice-views                  abstract and Liberty of the ECO'd slice, one corner a session
# The 1.4 databases are read, never written: build/rou_slice_route and build/rou_top stay as make left them.

SHELL := /bin/bash
LAYPNR := $(shell command -v laypnr)
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(ASAP7_PLATFORM)/lib/NLDM
ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_THREADS ?= 8

# Synthesis of the patched RTL, as for 1.4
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

.PHONY: eco-slice-synth eco-top-synth eco-slice-cone eco-top-cone eco-slice eco-top eco-slice-final eco-top-final \
	eco-slice-views eco-stage-bad

eco-slice-synth: $(ECO_BUILD)/rou_slice/synth/rou_slice.v
eco-top-synth: $(ECO_BUILD)/rou_top/synth/rou_top.v

# Each level's cone, synthesized by gatesyn onto its island mix alone, and its binding to the 1.4 layout as
# Tcl for the ECO stage. An island holds two AND2 gates, so the slice's zero test of fourteen bits is mapped
# without them, which keeps its gates on fewer islands.
ECO_CONES := $(ECO_BUILD)/cone
ECO_CONE_BARS_rou_slice := AND2x2_ASAP7_75t_R
ECO_CONE_BARS_rou_top :=

$(ECO_CONES)/%_cone.tcl: eco/%_cone.v eco/%_cone.txt flow/%/spare_mix.txt tools/eco_cone.tcl scripts/eco_cone.py
	mkdir -p $(ECO_CONES)
	CONE_TOP=$*_eco_cone CONE_FILE=$(abspath eco/$*_cone.v) CONE_MIX=$(abspath flow/$*/spare_mix.txt) \
		CONE_OUT=$(abspath $(ECO_CONES)/$*_cone.v) CONE_GOAL=area CONE_DONT_USE="$(ECO_CONE_BARS_$*)" \
		gatesyn tools/eco_cone.tcl > $(ECO_CONES)/$*_cone.log 2>&1 || { tail -20 $(ECO_CONES)/$*_cone.log; exit 1; }
	grep -E '^cone:|^Note: \[(FLOW-040|PROOF-001)\]' $(ECO_CONES)/$*_cone.log
	python3 scripts/eco_cone.py --cone $(ECO_CONES)/$*_cone.v --binding eco/$*_cone.txt --mix flow/$*/spare_mix.txt \
		--out $@

eco-slice-cone: $(ECO_CONES)/rou_slice_cone.tcl
eco-top-cone: $(ECO_CONES)/rou_top_cone.tcl

# The ECO stage of a level runs in its own flow folder on the 1.4 level's routed database, which it reads and
# never writes: the spares take the cone (eco_spares.tcl), the touched nets are routed alone with every other
# wire held (eco_route.tcl, up to ECO_TOP_LAYER), the new routes are spliced into the patched layout and held
# to the start's DEF (eco_splice.py), and the result becomes 6_1_fill.odb, which laypnr's wiring check must find
# free of opens and overlaps, for the flow's final report and GDS.
ECO_SLICE_WORK := $(abspath $(ECO_BUILD)/rou_slice/flow)
ECO_SLICE_RESULTS := $(ECO_SLICE_WORK)/results/asap7/rou_slice/base
ECO_SLICE_START := $(abspath build/rou_slice_route/flow/results/asap7/rou_slice/base)
ECO_SLICE_START_DEF := $(abspath build/rou_slice/final/rou_slice.def)
ECO_SLICE_SPARES := $(abspath build/rou_slice/flow/reports/asap7/rou_slice/base/spares.txt)
ECO_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rou_slice/config.mk) \
	WORK_HOME=$(ECO_SLICE_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) POST_PLACE=1

ECO_TOP_WORK := $(abspath $(ECO_BUILD)/rou_top/flow)
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/rou_top/base
ECO_TOP_START := $(abspath build/rou_top/results/asap7/rou_top/base)
ECO_TOP_START_DEF := $(abspath build/rou_top/final/rou_top.def)
ECO_TOP_SPARES := $(abspath build/rou_top/reports/asap7/rou_top/base/spares.txt)
ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rou_top/config.mk) \
	WORK_HOME=$(ECO_TOP_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) POST_PLACE=1 \
	PRE_FLOORPLAN_TCL=$(abspath tools/top_noise_cures.tcl) \
	SLICE_LEF=$(abspath $(ECO_SLICE_VIEWS)/rou_slice.lef) \
	SLICE_LIB=$(abspath $(ECO_SLICE_VIEWS)/rou_slice_SS.lib) SLICE_LIB_FAST=$(abspath $(ECO_SLICE_VIEWS)/rou_slice_FF.lib) \
	SLICE_LATENCY_SLOW=$(abspath $(ECO_SLICE_VIEWS)/rou_slice_latency_SS.txt) \
	SLICE_LATENCY_FAST=$(abspath $(ECO_SLICE_VIEWS)/rou_slice_latency_FF.txt) \
	ADDITIONAL_GDS=$(abspath $(ECO_BUILD)/rou_slice/final/rou_slice.gds)

# Layers: the slice's M5 and the top's M6 to M9 stay as 1.4 has them
ECO_TOP_LAYER_rou_slice := M4
ECO_TOP_LAYER_rou_top := M5

# $(1) level, $(2) flow folder, $(3) results, $(4) start results, $(5) start DEF, $(6) spare record, $(7) flow call
define eco_stage
	test -f $(4)/6_final.odb
	test -f $(ECO_CONES)/$(1)_cone.tcl
	rm -rf $(2)
	mkdir -p $(3)
	cp $(4)/6_final.sdc $(3)/6_1_fill.sdc
	cp $(4)/6_final.sdc $(3)/6_final.sdc
	$(7) run RUN_SCRIPT=$(abspath flow/common/eco_spares.tcl) RUN_LOG_NAME_STEM=6_0_eco_spares \
		ECO_START=$(4)/6_final.odb ECO_CONE=$(abspath $(ECO_CONES)/$(1)_cone.tcl) ECO_OUT=$(3) ECO_SPARE_RECORD=$(6) \
		ECO_TOP_LAYER=$(ECO_TOP_LAYER_$(1))
	test -f $(3)/eco_patched.def
	$(7) run RUN_SCRIPT=$(abspath flow/common/eco_route.tcl) RUN_LOG_NAME_STEM=6_0_eco_route \
		ECO_PATCHED_DEF=$(3)/eco_patched.def ECO_TOUCHED=$(3)/eco_touched.txt ECO_EXTENDED=$(3)/eco_extended.txt ECO_BOTTOM_LAYER=M2 \
		ECO_TOP_LAYER=$(ECO_TOP_LAYER_$(1)) ECO_DRC_REPORT=$(3)/eco_drc.rpt ECO_ROUTED_DEF=$(3)/eco_routed.def
	grep -q "^eco: 0 touched nets without a wire" $(2)/logs/asap7/$(1)/base/6_0_eco_route.log
	python3 scripts/eco_splice.py --start $(5) --patched $(3)/eco_patched.def --routed $(3)/eco_routed.def \
		--touched $(3)/eco_touched.txt --extended $(3)/eco_extended.txt --top-layer $(ECO_TOP_LAYER_$(1)) --out $(3)/eco_final.def \
		| tee $(3)/eco_splice.txt
	$(7) run RUN_SCRIPT=$(abspath flow/common/eco_load.tcl) RUN_LOG_NAME_STEM=6_0_eco_load ECO_DEF=$(3)/eco_final.def
	test -f $(3)/6_1_fill.odb
	WIRING_DB=$(3)/6_1_fill.odb $(LAYPNR) -exit tools/eco_wiring.tcl > $(2)/logs/asap7/$(1)/base/6_0_eco_wiring.log 2>&1 \
		|| { grep -v '^read' $(2)/logs/asap7/$(1)/base/6_0_eco_wiring.log | tail -20; exit 1; }
	$(7) do-6_report do-gds
endef

eco-slice: $(ECO_CONES)/rou_slice_cone.tcl
	$(call eco_stage,rou_slice,$(ECO_SLICE_WORK),$(ECO_SLICE_RESULTS),$(ECO_SLICE_START),$(ECO_SLICE_START_DEF),$(ECO_SLICE_SPARES),$(ECO_SLICE_ORFS))
	grep -h "^eco" $(ECO_SLICE_WORK)/logs/asap7/rou_slice/base/6_0_eco_*.log

eco-top: $(ECO_CONES)/rou_top_cone.tcl
	$(call eco_stage,rou_top,$(ECO_TOP_WORK),$(ECO_TOP_RESULTS),$(ECO_TOP_START),$(ECO_TOP_START_DEF),$(ECO_TOP_SPARES),$(ECO_TOP_ORFS))
	grep -h "^eco" $(ECO_TOP_WORK)/logs/asap7/rou_top/base/6_0_eco_*.log

define eco_final
	test -f $(2)/6_final.gds
	mkdir -p $(ECO_BUILD)/$(1)/final
	for kind in def v gds spef; do cp $(2)/6_final.$$kind $(ECO_BUILD)/$(1)/final/$(1).$$kind; done
endef

eco-slice-final:
	$(call eco_final,rou_slice,$(ECO_SLICE_RESULTS))

eco-top-final:
	$(call eco_final,rou_top,$(ECO_TOP_RESULTS))

# Views of the ECO'd slice for the top, written as for 1.4, one corner a session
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

# Bad cases of the stage's own checks, which must fail: the wiring check on the top's patched database, whose
# touched nets have no wires yet, and the spare stage on the top with M4 as its highest layer, where nets that
# lose a pin run on M5
ECO_BAD := $(ECO_BUILD)/stage_bad

eco-stage-bad:
	test -f $(ECO_TOP_RESULTS)/eco_patched.odb
	mkdir -p $(ECO_BAD)
	if WIRING_DB=$(ECO_TOP_RESULTS)/eco_patched.odb $(LAYPNR) -exit tools/eco_wiring.tcl > $(ECO_BAD)/wiring.log 2>&1; then \
		echo "eco-stage-bad: the wiring check passed the patched database"; exit 1; fi
	grep "^eco: wiring check" $(ECO_BAD)/wiring.log
	if $(ECO_TOP_ORFS) WORK_HOME=$(abspath $(ECO_BAD))/flow run RUN_SCRIPT=$(abspath flow/common/eco_spares.tcl) \
		RUN_LOG_NAME_STEM=6_0_eco_spares ECO_START=$(ECO_TOP_START)/6_final.odb ECO_CONE=$(abspath $(ECO_CONES)/rou_top_cone.tcl) \
		ECO_OUT=$(abspath $(ECO_BAD))/out ECO_SPARE_RECORD=$(ECO_TOP_SPARES) ECO_TOP_LAYER=M4 > $(ECO_BAD)/spares.log 2>&1; then \
		echo "eco-stage-bad: the spare stage routed cut nets of M5 under an M4 limit"; exit 1; fi
	grep "^eco: ERROR" $(ECO_BAD)/spares.log
	echo "eco-stage-bad: both bad cases failed, as they must"
