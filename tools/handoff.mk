# Hand-off views of both routed levels into build/handoff, each read back by the tool that uses it
#   handoff          views, read-back, comparison of each timing view with its layout, and the read-back's bad cases
#   handoff-views    the views alone
#   handoff-check    the read-back of views already built
#   handoff-bad      the bad cases, each of which must fail

SHELL := /bin/bash
.NOTPARALLEL:

HANDOFF ?= build/handoff
HANDOFF_TARGET ?= handoff
CHECK := $(HANDOFF)/check
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1800
CORNERS := SS FF TT
LAYPNR := timeout $(HANDOFF_TIMEOUT) laypnr -threads $(HANDOFF_THREADS) -exit
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

# Routed results, as make signoff leaves them
SLICE_RESULTS ?= build/rou_slice_route/flow/results/asap7/rou_slice/base
TOP_RESULTS ?= build/rou_top/results/asap7/rou_top/base
SLICE_FINAL ?= build/rou_slice/final
TOP_FINAL ?= build/rou_top/final
SLICE_ABSTRACT ?= build/rou_slice/abstract
HANDOFF_SOURCES := $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb \
	$(foreach kind,def v gds spef,$(SLICE_FINAL)/rou_slice.$(kind) $(TOP_FINAL)/rou_top.$(kind)) \
	$(SLICE_ABSTRACT)/rou_slice.lef $(foreach corner,$(CORNERS),$(SLICE_ABSTRACT)/rou_slice_$(corner).lib \
	$(SLICE_ABSTRACT)/rou_slice_latency_$(corner).txt) \
	$(foreach mode,func shift,constraints/rou_top_$(mode).sdc constraints/rou_slice_$(mode).sdc)

CASES := tests/cases/handoff
BAD := $(CHECK)/bad

.PHONY: handoff handoff-views handoff-check handoff-bad

define newline


endef

# A read-back step that records its failure and lets the others run: name, command
define step
	@echo "handoff: $(1)"; set -o pipefail; if $(2); then echo $(1) >> $(CHECK)/passed; else echo $(1) >> $(CHECK)/failed; \
		echo "handoff: $(1) failed"; fi
endef

handoff: handoff-views handoff-check handoff-bad
	@echo "handoff: views in $(HANDOFF), read back and compared (table in $(CHECK)/comparison.rst)"

# Views
# The slice's views are the ones that the top was built and signed off with. The SPEF of each level is one
# extraction, since the kit has one rule set for all corners, and stands under each corner's name.
handoff-views:
	@missing=0; for file in $(HANDOFF_SOURCES); do \
		[ -f $$file ] || { echo "handoff: $$file is missing"; missing=1; }; done; [ $$missing = 0 ]
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc db) $(CHECK)
	cp $(TOP_FINAL)/rou_top.gds $(HANDOFF)/gds/
	cp $(SLICE_ABSTRACT)/rou_slice.lef $(HANDOFF)/lef/
	cp $(foreach corner,$(CORNERS),$(SLICE_ABSTRACT)/rou_slice_$(corner).lib $(SLICE_ABSTRACT)/rou_slice_latency_$(corner).txt) \
		$(HANDOFF)/lib/
	cp $(SLICE_FINAL)/rou_slice.v $(TOP_FINAL)/rou_top.v $(HANDOFF)/netlist/
	cp $(SLICE_FINAL)/rou_slice.def $(TOP_FINAL)/rou_top.def $(HANDOFF)/db/
	cp $(SLICE_RESULTS)/6_final.odb $(HANDOFF)/db/rou_slice.odb
	cp $(TOP_RESULTS)/6_final.odb $(HANDOFF)/db/rou_top.odb
	cp $(SLICE_FINAL)/rou_slice.spef $(HANDOFF)/spef/rou_slice_SS.spef
	cp $(TOP_FINAL)/rou_top.spef $(HANDOFF)/spef/rou_top_SS.spef
	for level in rou_slice rou_top; do \
		ln $(HANDOFF)/spef/$${level}_SS.spef $(HANDOFF)/spef/$${level}_FF.spef; \
		ln $(HANDOFF)/spef/$${level}_SS.spef $(HANDOFF)/spef/$${level}_TT.spef; \
		for mode in func shift; do cp constraints/$${level}_$$mode.sdc $(HANDOFF)/sdc/; done; \
		grep -v set_driving_cell constraints/$${level}_func.sdc > $(CHECK)/$${level}_views.sdc; \
	done
	$(foreach corner,$(CORNERS),$(call level_session,rou_top,$(corner),$(HANDOFF)/db/rou_top.odb,$(HANDOFF)/spef/rou_top_$(corner).spef,$(call top_views,$(corner)))$(newline))
	$(foreach corner,$(CORNERS),$(call level_session,rou_slice,$(corner),$(HANDOFF)/db/rou_slice.odb,$(HANDOFF)/spef/rou_slice_$(corner).spef,)$(newline))

# The top's views of one corner, with the abstract from the slow corner's session
top_views = HANDOFF_BLOCK_LIBS=$(HANDOFF)/lib/rou_slice_$(1).lib HANDOFF_VIEWS=$(HANDOFF)/lib \
	HANDOFF_ABSTRACT=$(if $(filter SS,$(1)),$(HANDOFF)/lef/rou_top.lef)

# One level at one corner on its routed database: its own figures and, for the top, its views
define level_session
	env HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$(3) HANDOFF_SPEF=$(4) HANDOFF_SDC=$(CHECK)/$(1)_views.sdc \
		HANDOFF_FIGURES=$(CHECK)/$(1)_$(2)_layout.txt HANDOFF_REFERENCE=$(CHECK)/$(1)_$(2)_reference.txt $(5) \
		$(LAYPNR) scripts/handoff_level.tcl > $(CHECK)/$(1)_$(2)_layout.log 2>&1 || { tail -5 $(CHECK)/$(1)_$(2)_layout.log; exit 1; }
	@grep '^handoff:' $(CHECK)/$(1)_$(2)_layout.log
endef

# Read-back
# Each Liberty view in a wrapper, under the level's own port constraints, against the layout's figures at the
# same corner. Each netlist linked, with each mode's SDC. Each LEF against its routed database, and the merged GDS
# against the top's layout.
define view_session
	env HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIB=$(3) HANDOFF_WRAPPER=$(CHECK)/$(1)_chip.v \
		HANDOFF_SDC=$(CHECK)/$(1)_views.sdc HANDOFF_REFERENCE=$(CHECK)/$(1)_$(2)_reference.txt \
		HANDOFF_FIGURES=$(4) $(LAYPNR) scripts/handoff_chip_view.tcl > $(basename $(4)).log 2>&1
endef

netlist_session = env HANDOFF_DESIGN=$(1) HANDOFF_NETLISTS="$(2)" HANDOFF_SDC=$(3) $(LAYPNR) scripts/handoff_netlist_check.tcl
netlist_step = $(call step,netlist_$(1)_$(3),$(call netlist_session,$(1),$(2),$(HANDOFF)/sdc/$(1)_$(3).sdc) 2>&1 \
	| tee $(CHECK)/netlist_$(1)_$(3).log | grep '^netlist:')
view_step = $(call step,view_$(1)_$(2),$(call view_session,$(1),$(2),$(HANDOFF)/lib/$(1)_$(2).lib,$(CHECK)/$(1)_$(2)_view.txt))
COMPARE_PAIRS := $(foreach level,rou_slice rou_top,$(foreach corner,$(CORNERS),\
	--pair $(level) $(corner) $(CHECK)/$(level)_$(corner)_layout.txt $(CHECK)/$(level)_$(corner)_view.txt))

handoff-check:
	rm -f $(CHECK)/passed $(CHECK)/failed
	$(foreach level,rou_slice rou_top,python3 scripts/handoff_wrapper.py $(HANDOFF)/netlist/$(level).v $(CHECK)/$(level)_chip.v$(newline))
	$(foreach level,rou_slice rou_top,$(foreach corner,$(CORNERS),$(call view_step,$(level),$(corner))$(newline)))
	$(call step,compare,python3 scripts/handoff_compare.py table --rst $(CHECK)/comparison.rst $(COMPARE_PAIRS) | tee $(CHECK)/compare.log)
	$(foreach mode,func shift,$(call netlist_step,rou_slice,$(HANDOFF)/netlist/rou_slice.v,$(mode))$(newline))
	$(foreach mode,func shift,$(call netlist_step,rou_top,$(HANDOFF)/netlist/rou_slice.v $(HANDOFF)/netlist/rou_top.v,$(mode))$(newline))
	$(call step,lef_rou_slice,env HANDOFF_DESIGN=rou_slice HANDOFF_LEF=$(HANDOFF)/lef/rou_slice.lef \
		HANDOFF_DB=$(HANDOFF)/db/rou_slice.odb $(LAYPNR) scripts/handoff_lef_check.tcl 2>&1 \
		| tee $(CHECK)/lef_rou_slice.log | grep '^lef:')
	$(call step,lef_rou_top,env HANDOFF_DESIGN=rou_top HANDOFF_LEF=$(HANDOFF)/lef/rou_top.lef \
		HANDOFF_DB=$(HANDOFF)/db/rou_top.odb $(LAYPNR) scripts/handoff_lef_check.tcl 2>&1 \
		| tee $(CHECK)/lef_rou_top.log | grep '^lef:')
	$(call step,gds,$(call gds_check,$(HANDOFF)/gds/rou_top.gds) | tee $(CHECK)/gds.log)
	cd $(HANDOFF) && { echo "# Written by make $(HANDOFF_TARGET) at commit $$(git -C $(CURDIR) rev-parse --short HEAD) from the routed layouts"; \
		echo "# under build, which the checksums of netlist/*.v name"; \
		find . -path ./check -prune -o -type f ! -name MANIFEST.txt -print | sort | xargs sha256sum; } > MANIFEST.txt
	@echo "handoff-check: $$(cat $(CHECK)/passed 2>/dev/null | wc -l) passed, $$(cat $(CHECK)/failed 2>/dev/null | wc -l) failed"
	@[ ! -s $(CHECK)/failed ] || { echo "handoff-check: FAIL $$(xargs < $(CHECK)/failed)"; exit 1; }

define gds_check
	set -o pipefail; $(KLAYOUT_PYTHON) scripts/handoff_gds_check.py $(1) --top rou_top --def $(HANDOFF)/db/rou_top.def \
		--block rou_slice --block-def $(HANDOFF)/db/rou_slice.def --block-count 4 --empty 'fake*'
endef

# Bad cases
# Each bad input must fail its read-back with the finding that its case names.
define expect_failure
	@if grep -q -- "$(3)" $(BAD)/$(1).log && ! grep -q -E 'verdict PASS|^handoff-compare: PASS' $(BAD)/$(1).log; \
	then echo "handoff-bad: $(1) fails, as it must ($(3))"; \
	else echo "handoff-bad: $(1) was not caught ($(3))"; echo $(1) >> $(BAD)/missed; fi
endef

LEF_CASES := $(basename $(notdir $(wildcard $(CASES)/lef_*.sed)))
VIEW_CASES := $(basename $(notdir $(wildcard $(CASES)/view_*.sed)))
NETLIST_CASES := $(basename $(notdir $(wildcard $(CASES)/netlist_*.sed)))
SDC_CASES := $(basename $(notdir $(wildcard $(CASES)/sdc_*.sed)))
GDS_CASES := $(shell grep -v '^\#' $(CASES)/gds_cases.txt | cut -d' ' -f1)

# The slice's LEF, edited by the case's sed script, against the slice's routed database
define lef_case
	sed -f $(CASES)/$(1).sed $(HANDOFF)/lef/rou_slice.lef > $(BAD)/$(1).lef
	-env HANDOFF_DESIGN=rou_slice HANDOFF_LEF=$(BAD)/$(1).lef HANDOFF_DB=$(HANDOFF)/db/rou_slice.odb \
		$(LAYPNR) scripts/handoff_lef_check.tcl > $(BAD)/$(1).log 2>&1
	$(call expect_failure,$(1),,$(shell sed -n 's/^. expect: //p' $(CASES)/$(1).sed))
endef

# The slice's SS view, edited by the case's sed script, in its wrapper and against its layout
define view_case
	sed -f $(CASES)/$(1).sed $(HANDOFF)/lib/rou_slice_SS.lib > $(BAD)/$(1).lib
	-$(call view_session,rou_slice,SS,$(BAD)/$(1).lib,$(BAD)/$(1).txt)
	-python3 scripts/handoff_compare.py table --rst $(BAD)/$(1).rst \
		--pair rou_slice SS $(CHECK)/rou_slice_SS_layout.txt $(BAD)/$(1).txt >> $(BAD)/$(1).log 2>&1
	$(call expect_failure,$(1),,$(shell sed -n 's/^. expect: //p' $(CASES)/$(1).sed))
endef

# The slice's netlist, or its func SDC, edited by the case's sed script
define netlist_case
	sed -f $(CASES)/$(1).sed $(HANDOFF)/netlist/rou_slice.v > $(BAD)/$(1).v
	-$(call netlist_session,rou_slice,$(BAD)/$(1).v,$(HANDOFF)/sdc/rou_slice_func.sdc) > $(BAD)/$(1).log 2>&1
	$(call expect_failure,$(1),,$(shell sed -n 's/^. expect: //p' $(CASES)/$(1).sed))
endef

define sdc_case
	sed -f $(CASES)/$(1).sed $(HANDOFF)/sdc/rou_slice_func.sdc > $(BAD)/$(1).sdc
	-$(call netlist_session,rou_slice,$(HANDOFF)/netlist/rou_slice.v,$(BAD)/$(1).sdc) > $(BAD)/$(1).log 2>&1
	$(call expect_failure,$(1),,$(shell sed -n 's/^. expect: //p' $(CASES)/$(1).sed))
endef

# A spoiled copy of the merged GDS
define gds_case
	$(KLAYOUT_PYTHON) $(CASES)/spoil_gds.py $(HANDOFF)/gds/rou_top.gds $(1) $(BAD)/gds_$(1).gds
	-$(call gds_check,$(BAD)/gds_$(1).gds) > $(BAD)/gds_$(1).log 2>&1
	rm -f $(BAD)/gds_$(1).gds
	$(call expect_failure,gds_$(1),,$(shell grep "^$(1) " $(CASES)/gds_cases.txt | sed 's/^[^ ]* *//'))
endef

handoff-bad:
	rm -rf $(BAD)
	mkdir -p $(BAD)
	python3 scripts/handoff_compare.py cases $(CASES)/compare > $(BAD)/compare_cases.log 2>&1 || echo compare_cases >> $(BAD)/missed
	@tail -1 $(BAD)/compare_cases.log
	$(foreach case,$(LEF_CASES),$(call lef_case,$(case))$(newline))
	$(foreach case,$(GDS_CASES),$(call gds_case,$(case))$(newline))
	$(foreach case,$(VIEW_CASES),$(call view_case,$(case))$(newline))
	$(foreach case,$(NETLIST_CASES),$(call netlist_case,$(case))$(newline))
	$(foreach case,$(SDC_CASES),$(call sdc_case,$(case))$(newline))
	@echo "handoff-bad: the slice's FF view against its SS layout"
	-$(call view_session,rou_slice,SS,$(HANDOFF)/lib/rou_slice_FF.lib,$(BAD)/view_wrong_corner.txt)
	-python3 scripts/handoff_compare.py table --rst $(BAD)/view_wrong_corner.rst \
		--pair rou_slice SS $(CHECK)/rou_slice_SS_layout.txt $(BAD)/view_wrong_corner.txt >> $(BAD)/view_wrong_corner.log 2>&1
	$(call expect_failure,view_wrong_corner,,over tolerance)
	@if [ -s $(BAD)/missed ]; then echo "handoff-bad: FAIL, missed $$(xargs < $(BAD)/missed)"; exit 1; \
	else echo "handoff-bad: every bad case fails, as it must"; fi
