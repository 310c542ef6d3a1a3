# Standard-cell power at idle against full load, and the block's power by kind at TT and SS, on the final netlists
# (Poppy for activity, laypnr for power)
# make -f tools/power.mk idle-power | idle-power-bad

SHELL := /bin/bash
POWER_BUILD ?= build/idle_power
POWER_THREADS ?= 2
POWER_TIMEOUT ?= 1200
TOP_NETLIST ?= build/rou_top/final/rou_top.v
TOP_SPEF ?= build/rou_top/final/rou_top.spef
SLICE_NETLIST ?= build/rou_slice/final/rou_slice.v
SLICE_SPEF ?= build/rou_slice/final/rou_slice.spef
POWER_SCRIPT := scripts/idle_power.tcl
POWER_COMPARE := python3 scripts/idle_power.py
POWER_CASES := tests/cases/idle_power
BENCH_PERIOD_NS := 1.111
POWER_PERIOD_PS := 1111
export POWER_PERIOD_PS

.PHONY: idle-power idle-power-bad
.NOTPARALLEL:

# Cell models, built from the kit's typical Liberty; the clock gate has no function there, so the project's own
# model stands in
ASAP7 := $(FLOW_HOME)/platforms/asap7
POWER_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))

$(POWER_BUILD)/cells.v: $(POWER_LIBERTY)
	mkdir -p $(POWER_BUILD)
	[ $(words $(POWER_LIBERTY)) = 15 ] || { echo "idle-power: found $(words $(POWER_LIBERTY)) of 15 Liberty files"; exit 1; }
	TMPDIR=/tmp yosys -q -l $(POWER_BUILD)/cells.log \
		-p "$(foreach lib,$(POWER_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Window times, from the same bench on the RTL in the same simulator and seed. The RTL, models, cells and
# bench lie under POWER_SOURCES, for example a copy of another release's sources.
POWER_SOURCES ?= .
power_root := $(if $(filter .,$(POWER_SOURCES)),,$(POWER_SOURCES)/)
POWER_RTL := $(wildcard $(addprefix $(power_root),rtl/common/*.v rtl/slice/*.v rtl/top/*.v models/*.v tb/cells/*.v))
POWER_BENCH := $(addprefix $(power_root),tb/rou_ref_model.sv tb/rou_port_assertions.sv tb/rou_tb.sv tb/rou_branch_gate_checks.sv)

# Bench test $(1) on the file list $(2), into the log $(3), with more options in $(4)
define power_sim
	timeout $(POWER_TIMEOUT) poppy sim -f $(2) --top rou_tb --timescale 1ns/1ps --seed 1 --threads $(POWER_THREADS) \
		--cache $(POWER_BUILD)/cache $(4) +test=$(1) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1
endef

# Netlist run of test $(1) over the window $(2): the run stops at the window's end, so Poppy must end it by its
# time limit, within a clock period of that end, and not by a finish or an error
define power_window
	mkdir -p $(POWER_BUILD)/$(2); \
	window=$$($(POWER_COMPARE) window --log $(POWER_BUILD)/rtl/$(1).log --name $(2)) || exit 1; \
	set -- $$window; \
	$(call power_sim,$(1),$(POWER_BUILD)/netlist.f,$(POWER_BUILD)/$(2)/run.log,--activity $(POWER_BUILD)/$(2)/activity.saif \
		--activity-scope rou_tb.dut --activity-from $$1 -timeout $$2 --status $(POWER_BUILD)/$(2)/status.txt --status-ended); \
	ended=$$(awk '$$1 == "timeout" { print $$2 }' $(POWER_BUILD)/$(2)/status.txt 2>/dev/null); \
	if [ -z "$$ended" ] || [ "$$ended" -lt $$(($$2 - $(POWER_PERIOD_PS))) ]; then \
		echo "idle-power: the $(1) run on the netlist did not reach the end of its window at $$2 ps"; \
		tail -3 $(POWER_BUILD)/$(2)/run.log $(POWER_BUILD)/$(2)/status.txt; exit 1; fi
endef

# Power of window $(1) from the activity file $(2), into the report folder $(3), at corner $(4)
define power_report
	mkdir -p $(3); \
	env POWER_WINDOW=$(1) POWER_ACTIVITY=$(2) POWER_SCOPE=rou_tb/dut POWER_REPORTS=$(3) POWER_CORNER=$(4) \
		POWER_TOP_NETLIST=$(POWER_INPUTS)/rou_top.v POWER_TOP_SPEF=$(POWER_INPUTS)/rou_top.spef \
		POWER_SLICE_NETLIST=$(POWER_INPUTS)/rou_slice.v POWER_SLICE_SPEF=$(POWER_INPUTS)/rou_slice.spef \
		timeout $(POWER_TIMEOUT) laypnr -threads $(POWER_THREADS) -exit $(POWER_SCRIPT) > $(3)/run.log 2>&1 \
		|| { tail -5 $(3)/run.log; exit 1; }
endef

$(TOP_NETLIST) $(SLICE_NETLIST):
	@echo "idle-power: $@ is missing (the level has not been routed)"; exit 1

# The layout may be rewritten while the check runs, so the simulation and the power reports read one copy
POWER_INPUTS := $(POWER_BUILD)/inputs

# The 15% check reads the TT folders, whose names stay as they were before the SS sessions came in
POWER_REPORTS_TT := reports
POWER_REPORTS_SS := reports_ss

define newline


endef

# Both windows at corner $(1), side by side
define power_corner
	( $(call power_report,idle,$(POWER_BUILD)/idle/activity.saif,$(POWER_BUILD)/idle/$(POWER_REPORTS_$(1)),$(1)) ) & idle=$$!; \
	( $(call power_report,power,$(POWER_BUILD)/power/activity.saif,$(POWER_BUILD)/power/$(POWER_REPORTS_$(1)),$(1)) ) & load=$$!; \
	wait $$idle; idle_code=$$?; wait $$load; load_code=$$?; \
	[ $$idle_code = 0 ] && [ $$load_code = 0 ]
endef

# Arguments of the split of the block's power, with the idle SS reports taken from $(1)
power_split_args = split --idle-tt $(POWER_BUILD)/idle/reports --load-tt $(POWER_BUILD)/power/reports \
	--idle-ss $(1) --load-ss $(POWER_BUILD)/power/reports_ss --inputs $(POWER_INPUTS)

idle-power: $(POWER_BUILD)/cells.v $(TOP_NETLIST) $(SLICE_NETLIST)
	rm -rf $(POWER_INPUTS)
	mkdir -p $(POWER_INPUTS) $(POWER_BUILD)/rtl
	cp $(TOP_NETLIST) $(POWER_INPUTS)/rou_top.v
	cp $(SLICE_NETLIST) $(POWER_INPUTS)/rou_slice.v
	if [ -f $(TOP_SPEF) ]; then cp $(TOP_SPEF) $(POWER_INPUTS)/rou_top.spef; fi
	if [ -f $(SLICE_SPEF) ]; then cp $(SLICE_SPEF) $(POWER_INPUTS)/rou_slice.spef; fi
	sha256sum $(TOP_NETLIST) $(SLICE_NETLIST) > $(POWER_INPUTS)/netlists.sha256
	sha1sum $(TOP_NETLIST) $(SLICE_NETLIST) > $(POWER_INPUTS)/netlists.sha1
	printf '%s\n' -I $(power_root)rtl/include $(POWER_RTL) $(POWER_BENCH) > $(POWER_BUILD)/rtl/files.f
	printf '%s\n' -I $(power_root)rtl/include $(POWER_BUILD)/cells.v $(power_root)tb/cells/ICGx1_ASAP7_75t_R.v tests/cells/rou_icg_cells.v \
		$(wildcard $(power_root)models/*.v) \
		$(POWER_INPUTS)/rou_slice.v $(POWER_INPUTS)/rou_top.v $(POWER_BENCH) > $(POWER_BUILD)/netlist.f
	$(call power_sim,idle,$(POWER_BUILD)/rtl/files.f,$(POWER_BUILD)/rtl/idle.log) || { tail -3 $(POWER_BUILD)/rtl/idle.log; exit 1; }
	$(call power_sim,workload,$(POWER_BUILD)/rtl/files.f,$(POWER_BUILD)/rtl/workload.log) \
		|| { tail -3 $(POWER_BUILD)/rtl/workload.log; exit 1; }
	start=$$(date +%s); \
	( $(call power_window,idle,idle) ) & idle=$$!; \
	( $(call power_window,workload,power) ) & load=$$!; \
	wait $$idle; idle_code=$$?; wait $$load; load_code=$$?; \
	echo "idle-power: netlist runs took $$(( $$(date +%s) - start )) s"; \
	[ $$idle_code = 0 ] && [ $$load_code = 0 ]
	$(foreach corner,TT SS,$(call power_corner,$(corner))$(newline))
	@grep -h '^parasitics' $(POWER_BUILD)/idle/reports/inputs.txt
	set -o pipefail; $(POWER_COMPARE) compare --idle $(POWER_BUILD)/idle/reports --load $(POWER_BUILD)/power/reports \
		--idle-ss $(POWER_BUILD)/idle/reports_ss --load-ss $(POWER_BUILD)/power/reports_ss \
		--idle-log $(POWER_BUILD)/idle/run.log --load-log $(POWER_BUILD)/power/run.log \
		--idle-reference $(POWER_BUILD)/rtl/idle.log --load-reference $(POWER_BUILD)/rtl/workload.log \
		--idle-activity $(POWER_BUILD)/idle/activity.saif --load-activity $(POWER_BUILD)/power/activity.saif \
		--summary $(POWER_BUILD)/summary.json | tee $(POWER_BUILD)/compare.txt; compared=$$?; \
	$(POWER_COMPARE) $(call power_split_args,$(POWER_BUILD)/idle/reports_ss) --output $(POWER_BUILD)/power_split.txt \
		--json $(POWER_BUILD)/power_split.json; split=$$?; \
	[ $$compared = 0 ] && [ $$split = 0 ]

# Bad case $(1): the check with the arguments $(2) must fail, with a line that matches $(3)
define power_bad_case
	mkdir -p $(POWER_BUILD)/bad_$(1)
	$(POWER_COMPARE) $(2) > $(POWER_BUILD)/bad_$(1)/compare.txt; echo $$? > $(POWER_BUILD)/bad_$(1)/exit_code
	@grep '^FAIL' $(POWER_BUILD)/bad_$(1)/compare.txt || true
	@if [ "$$(cat $(POWER_BUILD)/bad_$(1)/exit_code)" = 1 ] && grep -q '$(strip $(3))' $(POWER_BUILD)/bad_$(1)/compare.txt; \
	then echo "idle-power-bad: $(1) fails the check, as it must"; \
	else echo "idle-power-bad: FAIL, the check did not catch the $(1) case"; exit 1; fi
endef

# Bad case $(1) of the split: the clean run's idle SS reports with the case file in place of their $(2), which
# must fail with a line that matches $(3)
define power_split_bad_case
	rm -rf $(POWER_BUILD)/bad_$(1)
	mkdir -p $(POWER_BUILD)/bad_$(1)
	cp -r $(POWER_BUILD)/idle/reports_ss $(POWER_BUILD)/bad_$(1)/reports
	cp $(POWER_CASES)/$(1).json $(POWER_BUILD)/bad_$(1)/reports/$(2)
	$(call power_bad_case,$(1),$(call power_split_args,$(POWER_BUILD)/bad_$(1)/reports) \
		--output $(POWER_BUILD)/bad_$(1)/power_split.txt,$(3))
endef

# Bad cases on the clean run's reports: the full-load window standing in for the idle one gives 100%, an
# activity file with the RTL's names instead of the netlist's annotates almost no pin, and one from a run whose
# registers stayed unknown holds almost no known net. For the split, a session that found no clock gate must not
# give a zero, and a group total that can't be read must not pass.
idle-power-bad:
	@[ -f $(POWER_BUILD)/power/reports/groups.json ] || { echo "idle-power-bad: run idle-power first"; exit 1; }
	$(call power_bad_case,full_load_as_idle,compare --idle $(POWER_BUILD)/power/reports --load $(POWER_BUILD)/power/reports,\
		^FAIL idle standard-cell power is 100.00% of full load)
	$(call power_bad_case,full_load_as_idle_ss,compare --idle $(POWER_BUILD)/idle/reports --load $(POWER_BUILD)/power/reports \
		--idle-ss $(POWER_BUILD)/power/reports_ss --load-ss $(POWER_BUILD)/power/reports_ss,\
		^FAIL idle standard-cell power at SS is 100.00% of full load)
	$(call power_report,idle,$(POWER_CASES)/rtl_names.saif,$(POWER_BUILD)/bad_rtl_names/reports,TT)
	$(call power_bad_case,rtl_names,compare --idle $(POWER_BUILD)/bad_rtl_names/reports --load $(POWER_BUILD)/power/reports,\
		^FAIL idle: .* pins have activity from the simulation)
	$(call power_bad_case,unknown_state,compare --idle $(POWER_BUILD)/idle/reports --load $(POWER_BUILD)/power/reports \
		--idle-activity $(POWER_CASES)/unknown_state.saif,^FAIL idle: .* nets known for part of the window)
	@[ -f $(POWER_BUILD)/idle/reports_ss/groups.json ] || { echo "idle-power-bad: the last idle-power run has no SS reports"; exit 1; }
	$(call power_split_bad_case,split_no_clock_gates,clock_gates.json,^FAIL idle SS: .*clock_gates.json holds no instance)
	$(call power_split_bad_case,split_unread_group,groups.json,^FAIL idle SS: .* gives no total for the Clock group)

# Idle power by unit and kind, and the clock branches that run with traffic stopped, from the inputs and activity
# files of the last idle-power run (laypnr per instance, then the split)
UNITS_SCRIPT := scripts/idle_units.tcl
UNITS_SPLIT := python3 scripts/idle_units.py
UNITS_BUILD := $(POWER_BUILD)/units

# Per-instance reports of window $(1) at corner $(2)
define units_report
	env POWER_WINDOW=$(1) POWER_CORNER=$(2) POWER_ACTIVITY=$(POWER_BUILD)/$(1)/activity.saif POWER_SCOPE=rou_tb/dut \
		POWER_REPORTS=$(UNITS_BUILD)/$(1)_$(2) POWER_INPUTS=$(POWER_INPUTS) \
		timeout $(POWER_TIMEOUT) laypnr -threads $(POWER_THREADS) -exit $(UNITS_SCRIPT) > $(UNITS_BUILD)/$(1)_$(2).log 2>&1 \
		|| { tail -5 $(UNITS_BUILD)/$(1)_$(2).log; exit 1; }
endef

units_args = --top-netlist $(POWER_INPUTS)/rou_top.v --slice-netlist $(POWER_INPUTS)/rou_slice.v --idle "idle TT"

.PHONY: idle-units idle-units-bad

idle-units:
	@[ -f $(POWER_BUILD)/idle/activity.saif ] && [ -f $(POWER_BUILD)/power/activity.saif ] \
		|| { echo "idle-units: run idle-power first"; exit 1; }
	rm -rf $(UNITS_BUILD)
	mkdir -p $(UNITS_BUILD)
	( $(call units_report,idle,TT) ) & a=$$!; ( $(call units_report,idle,SS) ) & b=$$!; \
	( $(call units_report,power,TT) ) & c=$$!; ( $(call units_report,power,SS) ) & d=$$!; \
	wait $$a && wait $$b && wait $$c && wait $$d
	$(UNITS_SPLIT) $(units_args) --reports "idle TT=$(UNITS_BUILD)/idle_TT" "idle SS=$(UNITS_BUILD)/idle_SS" \
		"full TT=$(UNITS_BUILD)/power_TT" "full SS=$(UNITS_BUILD)/power_SS" --output $(UNITS_BUILD)/units.txt \
		--json $(UNITS_BUILD)/units.json > /dev/null
	@echo "idle-units: table in $(UNITS_BUILD)/units.txt"

# A session that recorded no clock gate pins must not give a table
idle-units-bad:
	@[ -f $(UNITS_BUILD)/idle_TT/instances.json ] || { echo "idle-units-bad: run idle-units first"; exit 1; }
	rm -rf $(UNITS_BUILD)/bad_no_gate_pins
	mkdir -p $(UNITS_BUILD)/bad_no_gate_pins
	cp $(UNITS_BUILD)/idle_TT/instances.json $(UNITS_BUILD)/bad_no_gate_pins/
	head -1 $(UNITS_BUILD)/idle_TT/gate_pins.tsv > $(UNITS_BUILD)/bad_no_gate_pins/gate_pins.tsv
	@if $(UNITS_SPLIT) $(units_args) --reports "idle TT=$(UNITS_BUILD)/bad_no_gate_pins" \
		--output $(UNITS_BUILD)/bad_no_gate_pins/units.txt > $(UNITS_BUILD)/bad_no_gate_pins/split.txt; \
	then echo "idle-units-bad: FAIL, a report without gate pins gave a table"; exit 1; \
	else grep '^FAIL' $(UNITS_BUILD)/bad_no_gate_pins/split.txt; echo "idle-units-bad: the report without gate pins fails, as it must"; fi
