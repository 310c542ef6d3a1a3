# Equivalence of the ECO'd netlists of release 1.5 with the patched RTL, by eqcheck
# make -f tools/eco_equiv.mk eco-equiv-slice | eco-equiv-top | eco-equiv-bad

SHELL := /bin/bash
ECO_EQUIV_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_EQUIV_ROOT := $(abspath $(dir $(ECO_EQUIV_MK))/..)
ECO_EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

RTL_ROOT ?= $(ECO_EQUIV_ROOT)/build/eco/src
EQUIV_OUT ?= $(ECO_EQUIV_ROOT)/build/eco_equiv
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
SLICE_NETLIST ?= $(ECO_EQUIV_ROOT)/build/eco/rou_slice/final/rou_slice.v
TOP_NETLIST ?= $(ECO_EQUIV_ROOT)/build/eco/rou_top/final/rou_top.v
SLICE_LIB ?= $(firstword $(wildcard $(ECO_EQUIV_ROOT)/build/eco/rou_slice/abstract/rou_slice_SS.lib) \
	$(ECO_EQUIV_ROOT)/build/rou_slice/abstract/rou_slice_SS.lib)

# Synthesis of the release whose RTL is compared, for naming the registers that differ
SYNTH_BUILD ?= $(if $(filter $(ECO_EQUIV_ROOT)/build/eco/src,$(abspath $(RTL_ROOT))),$(ECO_EQUIV_ROOT)/build/eco,$(ECO_EQUIV_ROOT)/build)

# Hints: the steps of the synthesis that built the netlist, which a metal-only ECO took from 1.4, and those of
# the synthesis of the RTL that is compared, so that the search can walk from the patched RTL to 1.4's steps
HINTS_BUILDS ?= $(sort $(ECO_EQUIV_ROOT)/build $(SYNTH_BUILD))

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so each job runs in the real folder behind EQUIV_OUT with its inputs one below
ECO_EQUIV_DIR = $(or $(shell mkdir -p $(EQUIV_OUT) && cd $(EQUIV_OUT) && pwd -P),$(error cannot make $(EQUIV_OUT)))

ECO_EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(ECO_EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ECO_EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ECO_EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ECO_EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(ECO_EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
eco_equiv_comma := ,
eco_equiv_space := $(subst ,, )

# scan_out off the port list, its declaration kept as a wire
ECO_EQUIV_PORT_EDIT := -e 's/^(module\s+\S+\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/mse;' \
	-e 's/^(\s*)output(\s+\[\d+:0\])?\s+scan_out;/$${1}wire$${2} scan_out;/m;'

# Points that differ in a report, and with "paired" its registers without partner, the bits of one name joined
define ECO_EQUIV_POINTS
import json, re, sys
report = json.load(open(sys.argv[1]))
kinds = {"differs": [entry["golden"] for entry in report.get("comparison", {}).get("differences", [])]}
if sys.argv[2:] == ["paired"]:
    unmatched = report.get("diagnosis", {}).get("unmatched", [])
    kinds["is only in the synthesized RTL"] = [entry["register"] for entry in unmatched if entry["design"] == "golden"]
    kinds["is only in the netlist"] = [entry["register"] for entry in unmatched if entry["design"] != "golden"]
for kind, names in kinds.items():
    words = {}
    for name in names:
        name = re.sub(r"\$$_\w+_|:data$$", "", name)
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        words.setdefault(base, []).append(index)
    for base, indexes in words.items():
        bits = sorted(index for index in indexes if index is not None)
        if not bits:
            span = ""
        elif bits == list(range(bits[0], bits[-1] + 1)) and len(bits) > 1:
            span = f"[{bits[-1]}:{bits[0]}]"
        else:
            span = "[" + ",".join(str(bit) for bit in bits) + "]"
        print(f"  {base}{span} {kind}")
endef
export ECO_EQUIV_POINTS

.PHONY: eco-equiv-slice eco-equiv-top eco-equiv-bad

# Levels
eco-equiv-slice: EQUIV_LEVEL := rou_slice
eco-equiv-slice: NETLIST ?= $(SLICE_NETLIST)
eco-equiv-slice: EQUIV_RTL_DIRS := slice common
eco-equiv-slice: EQUIV_LIBS = $(ECO_EQUIV_CELL_LIBS) $(ECO_EQUIV_LIB_DIR)/fakeregfile_128x64.lib \
	$(ECO_EQUIV_LIB_DIR)/fakeram7_256x32.lib
eco-equiv-slice: EQUIV_CLOCKS := 'core_clk'
eco-equiv-slice: EQUIV_CONSTANTS := scan_en: 0

# The slices are boxes compared at their pins. test_mode is held at 0 with
# scan_en, because in test mode the clock mux feeds the cfg_clk registers from
# core_clk. control_rule is off with two clocks, so crossings go unchecked here.
eco-equiv-top: EQUIV_LEVEL := rou_top
eco-equiv-top: NETLIST ?= $(TOP_NETLIST)
eco-equiv-top: EQUIV_RTL_DIRS := top common
eco-equiv-top: EQUIV_LIBS = $(ECO_EQUIV_CELL_LIBS) $(ECO_EQUIV_LIB_DIR)/fakeram_256x128.lib $(SLICE_LIB)
eco-equiv-top: EQUIV_CLOCKS := 'core_clk', 'cfg_clk'
eco-equiv-top: EQUIV_CONSTANTS := scan_en: 0, test_mode: 0

eco-equiv-slice eco-equiv-top: RUN = $(ECO_EQUIV_DIR)/$(EQUIV_LEVEL)
eco-equiv-slice eco-equiv-top: EQUIV_SOURCES = $(wildcard $(addprefix $(RTL_ROOT)/rtl/,$(addsuffix /*.v,$(EQUIV_RTL_DIRS))))
eco-equiv-slice eco-equiv-top: EQUIV_SYNTH = $(SYNTH_BUILD)/$(EQUIV_LEVEL)/synth/$(EQUIV_LEVEL).v

# The scan outputs are tied low in the RTL and carry the chains in the netlist,
# so both sides lose them. The netlist's copy also gets a wire in place of each
# lockup latch, which drives only SI pins that scan_en at 0 masks, and loses
# any fill, tap or decap instance, which has no pins and no Liberty view.
# Clock tree, hold buffers, tie cells and resized clock gates stay as routed.
eco-equiv-slice eco-equiv-top:
	@test -s $(NETLIST) || { echo "$@: FAIL, no netlist $(NETLIST)"; exit 1; }
	@test -n "$(EQUIV_SOURCES)" || { echo "$@: FAIL, no RTL under $(RTL_ROOT)/rtl"; exit 1; }
	@for lib in $(EQUIV_LIBS); do test -s $$lib || { echo "$@: FAIL, no Liberty $$lib"; exit 1; }; done
	rm -rf $(RUN)
	mkdir -p $(RUN)/inputs

	gatesyn ref --top $(EQUIV_LEVEL) --threads $(EQUIV_THREADS) $(foreach lib,$(EQUIV_LIBS),--lib $(realpath $(lib))) \
		-I $(RTL_ROOT)/rtl/include --remove-port scan_out -o $(RUN)/inputs/reference.v $(EQUIV_SOURCES) \
		> $(RUN)/reference.log 2>&1 || { tail $(RUN)/reference.log; exit 1; }

	perl -0777 -p $(ECO_EQUIV_PORT_EDIT) \
		-e '$$latches = s/^\s*DLLx\d+_ASAP7_75t_\w+\s+\S+\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);/ assign $$2 = $$1;/mg;' \
		-e '$$fillers = s/^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\([^;]*\);\n//mg;' \
		-e 'printf STDERR "netlist copy: %d lockup latches made wires, %d fill, tap and decap instances dropped\n", $$latches, $$fillers;' \
		< $(NETLIST) > $(RUN)/inputs/netlist.v
	! grep -qE '^\s*(DLLx|TAPCELL|FILLER|DECAP)' $(RUN)/inputs/netlist.v
	! grep -qE '^\s*output.*\bscan_out\b' $(RUN)/inputs/netlist.v

	hints=; index=0; for build in $(HINTS_BUILDS); do \
		if [ -d $$build/$(EQUIV_LEVEL)/synth/hints ]; then \
			cp -r $$build/$(EQUIV_LEVEL)/synth/hints $(RUN)/inputs/hints_$$index; hints="$$hints, 'inputs/hints_$$index'"; fi; \
		index=$$(( index + 1 )); done; echo "$${hints#, }" > $(RUN)/hints.txt
	sed -e "s|LEVEL|$(EQUIV_LEVEL)|g" \
		-e "s|LIBERTY_FILES|$(subst $(eco_equiv_space),$(eco_equiv_comma) ,$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))|" \
		-e "s|CLOCKS|$(EQUIV_CLOCKS)|" -e "s|CONSTANTS|$(EQUIV_CONSTANTS)|" \
		-e "s|HINTS|$$(cat $(RUN)/hints.txt)|" \
		-e "s|THREADS|$(EQUIV_THREADS)|" -e "s|BUDGET|$(EQUIV_WALL)|" \
		$(ECO_EQUIV_ROOT)/tools/eco_equiv_job.yaml > $(RUN)/job.yaml

	cd $(RUN) && start=$$(date +%s); \
		timeout $$(( $(EQUIV_WALL) + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1; \
		echo $$? > exit_code; \
		echo $$(( $$(date +%s) - start )) > seconds; \
		grep -E 'Verdict' eqcheck.out | cut -c1-300

# The checker leaves out an instance of an unknown cell without pins and
# only says so in its verdict, which must therefore name no dropped instance
	@if grep -q 'Verdict.*instances dropped' $(RUN)/eqcheck.out; then \
		echo "$@: FAIL, the checker dropped instances of $(NETLIST)"; exit 1; fi

# A difference is named twice: the checker's first output or box pin that
# differs, then every register whose next state differs from the synthesized
# netlist of the same RTL, compared one to one by name.
	@if [ "$$(cat $(RUN)/exit_code)" = 1 ]; then \
		python3 -c "$$ECO_EQUIV_POINTS" $(RUN)/report.json > $(RUN)/points.txt; \
	fi
	@if [ "$$(cat $(RUN)/exit_code)" = 1 ] && [ -s $(EQUIV_SYNTH) ]; then \
		mkdir -p $(RUN)/diagnosis/inputs; \
		perl -0777 -p $(ECO_EQUIV_PORT_EDIT) < $(EQUIV_SYNTH) > $(RUN)/diagnosis/inputs/synthesized.v; \
		cp $(RUN)/inputs/netlist.v $(RUN)/diagnosis/inputs/netlist.v; \
		sed -e "s|'inputs/reference.v', 'inputs/reference.v.boxes'|'inputs/synthesized.v'|" \
			-e "s|'inputs/netlist.v', 'inputs/reference.v.boxes'|'inputs/netlist.v'|" \
			-e 's/^mode: replace/registers: paired\nmax_reported_differences: 500/' \
			-e '/^coarse_cells:/d' -e '/^hints:/d' $(RUN)/job.yaml > $(RUN)/diagnosis/job.yaml; \
		cd $(RUN)/diagnosis && timeout $$(( $(EQUIV_WALL) + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1; \
		python3 -c "$$ECO_EQUIV_POINTS" $(RUN)/diagnosis/report.json paired >> $(RUN)/points.txt; \
	fi
	@if [ -s $(RUN)/points.txt ]; then echo "$@: points that differ"; cat $(RUN)/points.txt; fi
	@echo "$@: $(NETLIST) against $(RTL_ROOT)/rtl, eqcheck exit $$(cat $(RUN)/exit_code) after $$(cat $(RUN)/seconds) s"
	@exit $$(cat $(RUN)/exit_code)

# The routed netlists against the RTL of the other release must differ. Only a
# refuted point (exit 1) counts, since a run that could not decide proves nothing.
BAD_RTL_ROOT ?= $(ECO_EQUIV_ROOT)

eco-equiv-bad:
	rm -rf $(EQUIV_OUT)/bad
	-$(MAKE) --no-print-directory -f $(ECO_EQUIV_MK) eco-equiv-slice NETLIST=$(SLICE_NETLIST) RTL_ROOT=$(BAD_RTL_ROOT) \
		EQUIV_OUT=$(EQUIV_OUT)/bad
	-$(MAKE) --no-print-directory -f $(ECO_EQUIV_MK) eco-equiv-top NETLIST=$(TOP_NETLIST) RTL_ROOT=$(BAD_RTL_ROOT) \
		EQUIV_OUT=$(EQUIV_OUT)/bad
	@caught=0; \
	for level in rou_slice rou_top; do \
		if [ "$$(cat $(EQUIV_OUT)/bad/$$level/exit_code 2>/dev/null)" = 1 ] && [ -s $(EQUIV_OUT)/bad/$$level/points.txt ]; then \
			echo "$@: $$level differs from $(BAD_RTL_ROOT)/rtl, as it must"; caught=$$(( caught + 1 )); \
		else \
			echo "$@: FAIL, $$level was not shown to differ from $(BAD_RTL_ROOT)/rtl"; \
		fi; \
	done; \
	[ $$caught = 2 ]

# The ECO'd top in two proofs, because the search finds no relation between the patched RTL and a netlist whose
# registers came from 1.4's synthesis: the patched RTL's own synthesis against the patched RTL (eco-equiv-top
# on that netlist, with its hints), then the ECO'd netlist against that synthesis register by register. For the
# second, a copy of the ECO'd netlist gives each used spare flop the name of the register that it holds, taken
# from the ECO stage's list of used spares and found in the synthesized netlist by its RTL name.
ECO_TOP_SYNTH ?= $(ECO_EQUIV_ROOT)/build/eco/rou_top/synth/rou_top.v
ECO_TOP_USED ?= $(ECO_EQUIV_ROOT)/build/eco/rou_top/flow/results/asap7/rou_top/base/eco_spares_used.txt
ECO_TOP_PAIRED = $(ECO_EQUIV_DIR)/rou_top_paired

.PHONY: eco-equiv-top-steps eco-equiv-top-synth eco-equiv-top-paired

eco-equiv-top-steps: eco-equiv-top-synth eco-equiv-top-paired

eco-equiv-top-synth:
	$(MAKE) --no-print-directory -f $(ECO_EQUIV_MK) eco-equiv-top NETLIST=$(ECO_TOP_SYNTH) EQUIV_OUT=$(EQUIV_OUT)/top_synth \
		HINTS_BUILDS=$(ECO_EQUIV_ROOT)/build/eco

eco-equiv-top-paired:
	@test -s $(TOP_NETLIST) -a -s $(ECO_TOP_SYNTH) -a -s $(ECO_TOP_USED) || { echo "$@: FAIL, an input is missing"; exit 1; }
	rm -rf $(ECO_TOP_PAIRED)
	mkdir -p $(ECO_TOP_PAIRED)/inputs
	perl -0777 -p $(ECO_EQUIV_PORT_EDIT) < $(ECO_TOP_SYNTH) > $(ECO_TOP_PAIRED)/inputs/synthesized.v
	python3 -c "$$ECO_EQUIV_RENAME" $(ECO_TOP_USED) $(ECO_TOP_PAIRED)/inputs/synthesized.v $(TOP_NETLIST) \
		> $(ECO_TOP_PAIRED)/renamed.v
	perl -0777 -p $(ECO_EQUIV_PORT_EDIT) \
		-e 's/^\s*DLLx\d+_ASAP7_75t_\w+\s+\S+\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);/ assign $$2 = $$1;/mg;' \
		-e 's/^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\([^;]*\);\n//mg;' \
		< $(ECO_TOP_PAIRED)/renamed.v > $(ECO_TOP_PAIRED)/inputs/netlist.v
	sed -e "s|'inputs/reference.v', 'inputs/reference.v.boxes'|'inputs/synthesized.v'|" \
		-e "s|'inputs/netlist.v', 'inputs/reference.v.boxes'|'inputs/netlist.v'|" \
		-e 's/^mode: replace/registers: paired\nclock_gates: as_enables/' -e '/^coarse_cells:/d' -e '/^hints:/d' \
		-e "s|LEVEL|rou_top|g" \
		-e "s|LIBERTY_FILES|$(subst $(eco_equiv_space),$(eco_equiv_comma) ,$(foreach lib,$(ECO_EQUIV_CELL_LIBS) $(ECO_EQUIV_LIB_DIR)/fakeram_256x128.lib $(SLICE_LIB),'$(realpath $(lib))'))|" \
		-e "s|CLOCKS|'core_clk', 'cfg_clk'|" -e "s|CONSTANTS|scan_en: 0, test_mode: 0|" \
		-e "s|THREADS|$(EQUIV_THREADS)|" -e "s|BUDGET|$(EQUIV_WALL)|" \
		$(ECO_EQUIV_ROOT)/tools/eco_equiv_job.yaml > $(ECO_TOP_PAIRED)/job.yaml
	cd $(ECO_TOP_PAIRED) && timeout $$(( $(EQUIV_WALL) + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1; \
		echo $$? > exit_code; grep -E 'Verdict' eqcheck.out | cut -c1-300
	@echo "$@: $(TOP_NETLIST), used spare flops named as their registers, against $(ECO_TOP_SYNTH) register by register, eqcheck exit $$(cat $(ECO_TOP_PAIRED)/exit_code)"
	@exit $$(cat $(ECO_TOP_PAIRED)/exit_code)

# Used spare flops of the ECO stage's list (name, cell, register) to the synthesized netlist's instance of that
# register, each found exactly once; every other line of the netlist is printed as it is
define ECO_EQUIV_RENAME
import re, sys
used, synthesized, netlist = sys.argv[1:4]
text = open(synthesized).read()
names = {}
for line in open(used):
    words = line.split()
    if not words or words[0].startswith("#") or not words[1].startswith("SDF"):
        continue
    found = sorted(set(re.findall(r"\\?(\S*\." + re.escape(words[2]) + r"\$$\S*)", text)))
    if len(found) != 1:
        sys.exit(f"rename: register {words[2]} of {words[0]} is found {len(found)} times in {synthesized}")
    names[words[0]] = found[0]
if not names:
    sys.exit(f"rename: {used} lists no used spare flop")
done = set()
for line in open(netlist):
    words = line.split()
    if len(words) >= 2 and words[1] in names:
        line = line.replace(" " + words[1] + " ", " \\" + names[words[1]] + " ", 1)
        done.add(words[1])
    sys.stdout.write(line)
missing = set(names) - done
if missing:
    sys.exit(f"rename: {sorted(missing)} not found in {netlist}")
print(f"rename: {len(names)} used spare flops named as their registers", file=sys.stderr)
endef
export ECO_EQUIV_RENAME

# Bad case of the paired proof: the two used spare flops named the other way round must be shown to differ
.PHONY: eco-equiv-top-paired-bad
eco-equiv-top-paired-bad:
	mkdir -p $(EQUIV_OUT)/paired_bad
	awk '$$2 ~ /^SDF/ { flops[++count] = $$0; next } { print } END { if (count != 2) exit 1; \
		split(flops[1], first); split(flops[2], second); \
		sub(" " first[3] " ", " " second[3] " ", flops[1]); sub(" " second[3] " ", " " first[3] " ", flops[2]); \
		print flops[1]; print flops[2] }' $(ECO_TOP_USED) > $(EQUIV_OUT)/paired_bad/used_swapped.txt
	-$(MAKE) --no-print-directory -f $(ECO_EQUIV_MK) eco-equiv-top-paired EQUIV_OUT=$(EQUIV_OUT)/paired_bad \
		ECO_TOP_USED=$(abspath $(EQUIV_OUT))/paired_bad/used_swapped.txt
	@if [ "$$(cat $(ECO_EQUIV_DIR)/paired_bad/rou_top_paired/exit_code 2>/dev/null)" = 1 ]; then \
		echo "$@: the swapped names are shown to differ, as they must"; \
	else echo "$@: FAIL, the paired proof did not refute the swapped names"; exit 1; fi
