# Standard cells of one level by source, and the top's hold cells by class of path, on a saved build (laypnr)
#
#   make -f tools/area_report.mk cell-sources LEVEL=rou_top LEVEL_RESULTS=build/rou_top/results/asap7/rou_top/base
#   make -f tools/area_report.mk hold-classes HOLD_BUILD=build/area_report/rou_top_hold (a copy of a routed build)

SHELL := /bin/bash
AREA_MK := $(lastword $(MAKEFILE_LIST))
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

LEVEL ?= rou_top
AREA_OUT ?= build/area_report
SLICE_ABSTRACT ?= build/rou_slice/abstract

# Each level's results and the macros that its databases hold
ifeq ($(LEVEL),rou_top)
LEVEL_RESULTS ?= build/rou_top/results/asap7/rou_top/base
LEVEL_LEFS := $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef $(abspath $(SLICE_ABSTRACT)/rou_slice.lef)
else ifeq ($(LEVEL),rou_slice)
LEVEL_RESULTS ?= build/rou_slice_route/flow/results/asap7/rou_slice/base
LEVEL_LEFS := $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef $(ASAP7_PLATFORM)/lef/fakeram7_256x32.lef
else
$(error LEVEL must be rou_top or rou_slice)
endif

LEVEL_STAGES := $(shell python3 scripts/cell_sources.py --level $(LEVEL) --stages)
LEVEL_OUT := $(AREA_OUT)/$(LEVEL)
LEVEL_LISTS := $(LEVEL_OUT)/lists

# Spares that an ECO used, from its spare report ("used spare NAME: ..."), or none
USED_SPARES ?=

.PHONY: cell-sources cell-sources-bad final-db hold-classes hold-classes-bad

# Instances of each saved stage
# A missing stage fails here by name, so that no table is made from part of the flow.
$(LEVEL_LISTS)/%.txt:
	mkdir -p $(LEVEL_LISTS)
	test -f $(LEVEL_RESULTS)/$*.odb || { echo "cell-sources: FAIL, no $(LEVEL_RESULTS)/$*.odb"; exit 1; }
	CELL_LIST_LEFS="$(CELL_LEFS) $(LEVEL_LEFS)" CELL_LIST_DB=$(abspath $(LEVEL_RESULTS))/$*.odb CELL_LIST_OUT=$(abspath $@).part \
		laypnr -threads 1 -exit $(abspath scripts/list_cells.tcl) > $(LEVEL_LISTS)/$*.log 2>&1 \
		|| { tail -5 $(LEVEL_LISTS)/$*.log; rm -f $@.part; exit 1; }
	mv $@.part $@

# Table of the level's cells by source
# The lists are made again on every call, so that a new build in the same folder never meets old ones.
cell-sources:
	rm -rf $(LEVEL_LISTS)
	$(MAKE) --no-print-directory -f $(AREA_MK) -j 4 $(foreach stage,$(LEVEL_STAGES),$(LEVEL_LISTS)/$(stage).txt)
	set -o pipefail; python3 scripts/cell_sources.py $(LEVEL_LISTS) --level $(LEVEL) --source $(LEVEL_RESULTS) \
		$(if $(USED_SPARES),--used-spares $(USED_SPARES)) | tee $(LEVEL_OUT)/cell_sources.txt

# Its bad cases, on copies of the lists: a stage taken away, and a cell of no known source added
cell-sources-bad:
	test -f $(LEVEL_LISTS)/6_final.txt || { echo "cell-sources-bad: FAIL, run cell-sources first"; exit 1; }
	rm -rf $(LEVEL_OUT)/bad && mkdir -p $(LEVEL_OUT)/bad/missing $(LEVEL_OUT)/bad/unknown
	cp $(LEVEL_LISTS)/*.txt $(LEVEL_OUT)/bad/missing
	rm $(LEVEL_OUT)/bad/missing/4_1_cts.txt
	if python3 scripts/cell_sources.py $(LEVEL_OUT)/bad/missing --level $(LEVEL) > $(LEVEL_OUT)/bad/missing.log 2>&1; \
	then echo "cell-sources-bad: a missing stage was not caught"; exit 1; fi
	grep "^cell_sources: FAIL" $(LEVEL_OUT)/bad/missing.log
	cp $(LEVEL_LISTS)/*.txt $(LEVEL_OUT)/bad/unknown
	echo "mystery_cell_0 BUFx2_ASAP7_75t_R 0.08748 0" >> $(LEVEL_OUT)/bad/unknown/6_final.txt
	if python3 scripts/cell_sources.py $(LEVEL_OUT)/bad/unknown --level $(LEVEL) > $(LEVEL_OUT)/bad/unknown.log 2>&1; \
	then echo "cell-sources-bad: a cell of no known source was not caught"; exit 1; fi
	grep "^cell_sources: FAIL" $(LEVEL_OUT)/bad/unknown.log
	echo "cell-sources-bad: both cases fail, as they must"

# A routed database from a DEF, such as the ECO'd top's, for the hold classes
FINAL_DEF ?=
FINAL_DB ?=
final-db:
	test -f "$(FINAL_DEF)" || { echo "final-db: FAIL, no DEF given (FINAL_DEF)"; exit 1; }
	mkdir -p $(dir $(FINAL_DB))
	echo "foreach lef {$(CELL_LEFS) $(LEVEL_LEFS)} { read_lef \$$lef }; read_def $(abspath $(FINAL_DEF)); \
		write_db $(abspath $(FINAL_DB))" > $(FINAL_DB).tcl
	laypnr -threads 1 -exit $(FINAL_DB).tcl > $(FINAL_DB).log 2>&1 || { tail -5 $(FINAL_DB).log; exit 1; }

# The top's hold cells by class of path, by the flow's own target on a copy of a routed build
# HOLD_BUILD holds results/asap7/rou_top/base with 6_final.odb, .sdc and .spef, and the run's logs and reports land
# there too, so it must never be the release's own build folder.
HOLD_BUILD ?= $(AREA_OUT)/rou_top_hold
HOLD_ABSTRACT = $(abspath $(SLICE_ABSTRACT))
hold-classes:
	$(MAKE) --no-print-directory -f tools/flow_top.mk top-hold-classes TOP_BUILD=$(HOLD_BUILD) \
		TOP_SLICE_LEF=$(HOLD_ABSTRACT)/rou_slice.lef TOP_SLICE_LIB=$(HOLD_ABSTRACT)/rou_slice_SS.lib \
		SLICE_LIB_FAST=$(HOLD_ABSTRACT)/rou_slice_FF.lib SLICE_LATENCY_SLOW=$(HOLD_ABSTRACT)/rou_slice_latency_SS.txt \
		SLICE_LATENCY_FAST=$(HOLD_ABSTRACT)/rou_slice_latency_FF.txt
	mkdir -p $(AREA_OUT)
	cp $(HOLD_BUILD)/hold_classes.txt $(AREA_OUT)/hold_classes.txt

# Its bad case, by the flow's own target: an unconnected hold cell must fail the count
hold-classes-bad:
	$(MAKE) --no-print-directory -f tools/flow_top.mk top-hold-classes-bad TOP_BUILD=$(HOLD_BUILD) \
		TOP_SLICE_LEF=$(HOLD_ABSTRACT)/rou_slice.lef TOP_SLICE_LIB=$(HOLD_ABSTRACT)/rou_slice_SS.lib \
		SLICE_LIB_FAST=$(HOLD_ABSTRACT)/rou_slice_FF.lib SLICE_LATENCY_SLOW=$(HOLD_ABSTRACT)/rou_slice_latency_SS.txt \
		SLICE_LATENCY_FAST=$(HOLD_ABSTRACT)/rou_slice_latency_FF.txt
