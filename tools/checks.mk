# The project's own checks in Poppy: control outputs after reset in the RTL and netlists, scan shift of every chain
# make -f tools/checks.mk reset-x | reset-x-bad | reset-x-netlist | reset-x-netlist-bad | scan-shift | scan-shift-bad

SHELL := /bin/bash
CHECKS_BUILD ?= build/own_checks
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 1200

# RTL, models and cells under CHECKS_SOURCES, for example a copy of another release's sources
CHECKS_SOURCES ?= .
checks_root := $(if $(filter .,$(CHECKS_SOURCES)),,$(CHECKS_SOURCES)/)

.PHONY: reset-x reset-x-bad scan-shift scan-shift-bad branch-gates branch-gates-bad

# Reset check of the RTL
RESET_X_BUILD := $(CHECKS_BUILD)/reset_x
RESET_X_RTL := $(patsubst $(checks_root)%,%,$(wildcard $(addprefix $(checks_root),rtl/common/*.v rtl/slice/*.v rtl/top/*.v)))
RESET_X_MODELS := $(wildcard $(addprefix $(checks_root),models/*.v tb/cells/*.v))
RESET_X_BENCH := tests/reset_x/rou_reset_x_tb.sv
RESET_X_FAULT := tests/cases/reset_x/rel_valid_without_reset.patch

# Run folder $(1), RTL under $(2); the exit code goes to $(1)/exit_code, since a bad case must fail
define reset_x_run
	mkdir -p $(1)
	printf '%s\n' -I $(2)/rtl/include $(addprefix $(2)/,$(RESET_X_RTL)) $(RESET_X_MODELS) $(RESET_X_BENCH) > $(1)/files.f
	start=$$(date +%s.%N); \
	timeout $(CHECKS_TIMEOUT) poppy sim -f $(1)/files.f --top rou_reset_x_tb --seed 1 --threads $(CHECKS_THREADS) \
		--cache $(1)/cache > $(1)/run.log 2>&1; \
	echo $$? > $(1)/exit_code; \
	awk "BEGIN { printf \"simulation %.1f s, exit code %d\n\", $$(date +%s.%N) - $$start, $$(cat $(1)/exit_code) }"
endef

reset-x:
	$(call reset_x_run,$(RESET_X_BUILD)/clean,$(CHECKS_SOURCES))
	@grep -m10 'ERROR' $(RESET_X_BUILD)/clean/run.log || true
	@grep -E '^(checked|RESET X|[0-9]+ unknown)' $(RESET_X_BUILD)/clean/run.log || true
	@if [ "$$(cat $(RESET_X_BUILD)/clean/exit_code)" = 0 ] && grep -q '^RESET X PASS' $(RESET_X_BUILD)/clean/run.log \
		&& ! grep -q 'ERROR' $(RESET_X_BUILD)/clean/run.log; then echo "reset-x: PASS"; \
	else echo "reset-x: FAIL (log in $(RESET_X_BUILD)/clean/run.log)"; exit 1; fi

reset-x-bad:
	rm -rf $(RESET_X_BUILD)/fault
	mkdir -p $(RESET_X_BUILD)/fault
	cp -r $(checks_root)rtl $(RESET_X_BUILD)/fault/rtl
	patch -p1 -d $(RESET_X_BUILD)/fault < $(RESET_X_FAULT)
	$(call reset_x_run,$(RESET_X_BUILD)/fault,$(RESET_X_BUILD)/fault)
	@grep -m5 'ERROR' $(RESET_X_BUILD)/fault/run.log || true
	@grep -E '^(checked|RESET X|[0-9]+ unknown)' $(RESET_X_BUILD)/fault/run.log || true
	@if [ "$$(cat $(RESET_X_BUILD)/fault/exit_code)" != 0 ] \
		&& grep -q 'rel_valid is [xz]' $(RESET_X_BUILD)/fault/run.log; \
	then echo "reset-x-bad: the planted fault fails the check, as it must"; \
	else echo "reset-x-bad: FAIL, the check did not catch rel_valid without its reset"; exit 1; fi

# Branch clock gates of the top: the design against a copy with every branch gate held open, from one stimulus.
# The bad case runs the same bench on a copy of the RTL whose release queues do not wake on srel_valid.
BRANCH_GATES_BUILD := $(CHECKS_BUILD)/branch_gates
BRANCH_GATES_LIST := tests/branch_gates/rou_branch_gate_tb.f
BRANCH_GATES_FAULT_FILE := rtl/top/rou_release_queue.v
BRANCH_GATES_FAULT := /assign clock_enable/s/ | srel_valid//

# Run folder $(1), file list $(2); the exit code goes to $(1)/exit_code, since the bad case must fail
define branch_gates_run
	mkdir -p $(1)
	start=$$(date +%s.%N); \
	timeout $(CHECKS_TIMEOUT) poppy sim -f $(2) --top rou_branch_gate_tb --seed 1 --threads $(CHECKS_THREADS) \
		--cache $(1)/cache > $(1)/run.log 2>&1; \
	echo $$? > $(1)/exit_code; \
	awk "BEGIN { printf \"simulation %.1f s, exit code %d\n\", $$(date +%s.%N) - $$start, $$(cat $(1)/exit_code) }"
endef

branch-gates:
	$(call branch_gates_run,$(BRANCH_GATES_BUILD)/clean,$(BRANCH_GATES_LIST))
	@grep -v '^closed after' $(BRANCH_GATES_BUILD)/clean/run.log | grep -v 'warning:' || true
	@if [ "$$(cat $(BRANCH_GATES_BUILD)/clean/exit_code)" = 0 ] && grep -q '^BRANCH GATES PASS' $(BRANCH_GATES_BUILD)/clean/run.log \
		&& ! grep -q 'ERROR' $(BRANCH_GATES_BUILD)/clean/run.log; then echo "branch-gates: PASS"; \
	else echo "branch-gates: FAIL (log in $(BRANCH_GATES_BUILD)/clean/run.log)"; exit 1; fi

branch-gates-bad:
	rm -rf $(BRANCH_GATES_BUILD)/fault
	mkdir -p $(BRANCH_GATES_BUILD)/fault
	cp -r rtl $(BRANCH_GATES_BUILD)/fault/rtl
	sed -i '$(BRANCH_GATES_FAULT)' $(BRANCH_GATES_BUILD)/fault/$(BRANCH_GATES_FAULT_FILE)
	@if cmp -s $(BRANCH_GATES_FAULT_FILE) $(BRANCH_GATES_BUILD)/fault/$(BRANCH_GATES_FAULT_FILE); then \
		echo "branch-gates-bad: FAIL, the fault could not be planted in $(BRANCH_GATES_FAULT_FILE)"; exit 1; fi
	sed 's|^rtl/|$(BRANCH_GATES_BUILD)/fault/rtl/|; s|^-I rtl/|-I $(BRANCH_GATES_BUILD)/fault/rtl/|' $(BRANCH_GATES_LIST) \
		> $(BRANCH_GATES_BUILD)/fault/files.f
	$(call branch_gates_run,$(BRANCH_GATES_BUILD)/fault,$(BRANCH_GATES_BUILD)/fault/files.f)
	@grep -m5 'PORT MISMATCH\|BRANCH GATE ' $(BRANCH_GATES_BUILD)/fault/run.log || true
	@if [ "$$(cat $(BRANCH_GATES_BUILD)/fault/exit_code)" != 0 ] && grep -q 'PORT MISMATCH' $(BRANCH_GATES_BUILD)/fault/run.log; \
	then echo "branch-gates-bad: the planted fault fails the check, as it must"; \
	else echo "branch-gates-bad: FAIL, the check did not catch a release queue that sleeps through srel_valid"; exit 1; fi

# Scan shift of the placed netlists, or of the routed ones with SCAN_NETLISTS=final. SCAN_SLICE and SCAN_TOP
# choose each level on its own, because the slice is routed well before the top.
SCAN_NETLISTS ?= placed
SCAN_SLICE ?= $(SCAN_NETLISTS)
SCAN_TOP ?= $(SCAN_NETLISTS)
SCAN_SLICE_DIR ?= build/rou_slice
SCAN_TOP_DIR ?= build/rou_top
SCAN_FINAL_BUILD ?= build/scan_final
ifneq ($(filter-out placed final,$(SCAN_SLICE) $(SCAN_TOP)),)
$(error SCAN_SLICE and SCAN_TOP are placed or final, not $(SCAN_SLICE) and $(SCAN_TOP))
endif
ifeq ($(SCAN_SLICE) $(SCAN_TOP),placed placed)
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
else
SCAN_BUILD := $(SCAN_FINAL_BUILD)/slice_$(SCAN_SLICE)_top_$(SCAN_TOP)
endif
ASAP7 := $(FLOW_HOME)/platforms/asap7
SCAN_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SCAN_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7)/lef/fakeram_256x128.lef
SLICE_LEF := $(SCAN_SLICE_DIR)/abstract/rou_slice.lef
ifeq ($(SCAN_SLICE),final)
SLICE_NETLIST := $(SCAN_SLICE_DIR)/final/rou_slice.v
SLICE_DEF := $(SCAN_SLICE_DIR)/final/rou_slice.def
else
SLICE_NETLIST := $(SCAN_SLICE_DIR)/rou_slice_placed.v
SLICE_DEF := $(SCAN_SLICE_DIR)/rou_slice_placed.def
endif
ifeq ($(SCAN_TOP),final)
TOP_DEF := $(SCAN_TOP_DIR)/final/rou_top.def
TOP_NETLIST := $(SCAN_TOP_DIR)/final/rou_top.v
SCAN_INPUTS := $(SLICE_NETLIST) $(SLICE_DEF) $(SLICE_LEF) $(TOP_DEF) $(TOP_NETLIST)
else
TOP_DEF := $(SCAN_TOP_DIR)/rou_top_placed.def
TOP_NETLIST := $(SCAN_BUILD)/rou_top_placed.v
SCAN_INPUTS := $(SLICE_NETLIST) $(SLICE_DEF) $(SLICE_LEF) $(TOP_DEF)
endif
SCAN_BAD_RECIPE := tests/cases/scan_shift/move_scan_input.py

# Cell models are built from the kit's Liberty, so that every threshold has one. The flops sample with
# nonblocking assignments, which keeps a zero-delay shift free of races between clock branches. Liberty has
# no function for the clock gate, so the testbench's own model of it is used.
$(SCAN_BUILD)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(SCAN_BUILD)
	[ $(words $(SCAN_LIBERTY)) = 15 ] || { echo "scan-shift: found $(words $(SCAN_LIBERTY)) of 15 Liberty files"; exit 1; }
	TMPDIR=/tmp yosys -q -l $(SCAN_BUILD)/cells.log \
		-p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Top netlist from the placed DEF; the run stops here when a level has not been placed
$(SCAN_BUILD)/rou_top_placed.v: $(TOP_DEF) $(SLICE_LEF) tests/scan_shift/write_top_netlist.tcl
	mkdir -p $(SCAN_BUILD)
	NETLIST_LEFS="$(SCAN_LEFS) $(SLICE_LEF)" NETLIST_DEF=$(TOP_DEF) NETLIST_OUT=$@ \
		laypnr -exit tests/scan_shift/write_top_netlist.tcl > $(SCAN_BUILD)/write_top_netlist.log 2>&1 \
		|| { tail -5 $(SCAN_BUILD)/write_top_netlist.log; exit 1; }

$(SCAN_INPUTS):
	@echo "scan-shift: $@ is missing (make slice top first, and route both for final netlists)"; exit 1

# Run folder $(1), top netlist $(2), more bench files $(3); the verdict of the comparison goes to $(1)/compare_code
define scan_shift_run
	mkdir -p $(1)
	printf '%s\n' $(SCAN_BUILD)/cells.v $(checks_root)tb/cells/ICGx1_ASAP7_75t_R.v tests/cells/rou_icg_cells.v \
		$(wildcard $(checks_root)models/*.v) $(SLICE_NETLIST) $(2) \
		tests/scan_shift/rou_scan_shift_tb.sv $(3) > $(1)/files.f
	start=$$(date +%s.%N); \
	timeout $(CHECKS_TIMEOUT) poppy sim -f $(1)/files.f --top rou_scan_shift_tb --timescale 1ns/1ps --seed 1 \
		--threads $(CHECKS_THREADS) --cache $(SCAN_BUILD)/cache > $(1)/run.log 2>&1; \
	echo $$? > $(1)/exit_code; \
	awk "BEGIN { printf \"simulation %.1f s, exit code %d\n\", $$(date +%s.%N) - $$start, $$(cat $(1)/exit_code) }"
	python3 tests/scan_shift/compare_chains.py --log $(1)/run.log --top-def $(TOP_DEF) --slice-def $(SLICE_DEF) \
		--slice-lef $(SLICE_LEF) > $(1)/chains.txt 2>&1; echo $$? > $(1)/compare_code
endef

# The same shift with ENA of every branch clock gate held at 0, so that scan_en alone must open them, into the run
# folder $(1). With $(2) set to --close-first, one gate's SE is held at 0 too, which is the bad case. Every branch gate
# of the RTL must be found in the netlist.
SCAN_BRANCH_GATES := 24

define scan_gates_low_run
	mkdir -p $(SCAN_BUILD)/$(1)
	python3 tests/scan_shift/hold_gates_low.py --netlist $(TOP_NETLIST) --output $(SCAN_BUILD)/$(1)/hold_gates_low.sv $(2)
	$(call scan_shift_run,$(SCAN_BUILD)/$(1),$(TOP_NETLIST),$(SCAN_BUILD)/$(1)/hold_gates_low.sv)
endef

scan-shift: $(SCAN_INPUTS) $(SCAN_BUILD)/cells.v $(TOP_NETLIST)
	@echo "scan-shift: slice $(SLICE_NETLIST), top $(TOP_NETLIST)"
	$(call scan_shift_run,$(SCAN_BUILD)/clean,$(TOP_NETLIST))
	@cat $(SCAN_BUILD)/clean/chains.txt
	@grep -m10 'ERROR' $(SCAN_BUILD)/clean/run.log || true
	@if [ "$$(cat $(SCAN_BUILD)/clean/exit_code)" = 0 ] && [ "$$(cat $(SCAN_BUILD)/clean/compare_code)" = 0 ] \
		&& ! grep -q 'ERROR' $(SCAN_BUILD)/clean/run.log; then echo "scan-shift: PASS"; \
	else echo "scan-shift: FAIL (logs in $(SCAN_BUILD)/clean)"; exit 1; fi
	$(call scan_gates_low_run,gates_low,)
	@cat $(SCAN_BUILD)/gates_low/chains.txt
	@grep -m10 'ERROR' $(SCAN_BUILD)/gates_low/run.log || true
	@grep '^BRANCH GATES LOW' $(SCAN_BUILD)/gates_low/run.log || true
	@if [ "$$(cat $(SCAN_BUILD)/gates_low/exit_code)" = 0 ] && [ "$$(cat $(SCAN_BUILD)/gates_low/compare_code)" = 0 ] \
		&& ! grep -q 'ERROR' $(SCAN_BUILD)/gates_low/run.log \
		&& grep -q '^BRANCH GATES LOW $(SCAN_BRANCH_GATES)$$' $(SCAN_BUILD)/gates_low/run.log; \
	then echo "scan-shift: PASS with ENA of all $(SCAN_BRANCH_GATES) branch gates at 0"; \
	else echo "scan-shift: FAIL with the branch gates' ENA at 0 (logs in $(SCAN_BUILD)/gates_low)"; exit 1; fi

# Case $(1) of the recipe, and the message that must appear in the file $(2) of its run
define scan_shift_bad_case
	mkdir -p $(SCAN_BUILD)/bad_$(1)
	python3 $(SCAN_BAD_RECIPE) $(1) $(TOP_NETLIST) $(SCAN_BUILD)/bad_$(1)/$(notdir $(TOP_NETLIST))
	$(call scan_shift_run,$(SCAN_BUILD)/bad_$(1),$(SCAN_BUILD)/bad_$(1)/$(notdir $(TOP_NETLIST)))
	@grep -m3 'ERROR' $(SCAN_BUILD)/bad_$(1)/run.log || true
	@grep -E '^FAIL|^slice chains' $(SCAN_BUILD)/bad_$(1)/chains.txt | head -5 || true
	@if [ "$$(cat $(SCAN_BUILD)/bad_$(1)/compare_code)" != 0 ] && grep -q '$(3)' $(SCAN_BUILD)/bad_$(1)/$(2); \
	then echo "scan-shift-bad: $(1) fails the check, as it must"; \
	else echo "scan-shift-bad: FAIL, the check did not catch the $(1) case"; exit 1; fi
endef

scan-shift-bad: $(SCAN_INPUTS) $(SCAN_BUILD)/cells.v $(TOP_NETLIST)
	$(call scan_shift_bad_case,bypass,chains.txt,^FAIL chain .*measured)
	$(call scan_shift_bad_case,ground,run.log,samples differ from the pattern)
	$(call scan_gates_low_run,bad_gate_closed,--close-first)
	@grep -m3 'ERROR' $(SCAN_BUILD)/bad_gate_closed/run.log || true
	@if [ "$$(cat $(SCAN_BUILD)/bad_gate_closed/compare_code)" != 0 ] \
		&& grep -q '^BRANCH GATES LOW [0-9]* FIRST CLOSED' $(SCAN_BUILD)/bad_gate_closed/run.log \
		&& grep -q 'shows no pattern\|samples differ from the pattern' $(SCAN_BUILD)/bad_gate_closed/run.log; \
	then echo "scan-shift-bad: gate_closed fails the check, as it must"; \
	else echo "scan-shift-bad: FAIL, the check did not catch a branch gate closed in shift"; exit 1; fi

# Reset check of the routed netlists: the reset bench on the top netlist with the slice netlist, from X with cell
# models built from the kit's Liberty, the clock-gate and SRAM models, and no timing. The netlists are 1.4's
# unless RESET_X_TOP_NETLIST and RESET_X_SLICE_NETLIST name others.
RESET_X_NETLIST_BUILD ?= $(CHECKS_BUILD)/reset_x_netlist
RESET_X_TOP_NETLIST ?= build/rou_top/final/rou_top.v
RESET_X_SLICE_NETLIST ?= build/rou_slice/final/rou_slice.v
RESET_X_NETLIST_MODELS := $(RESET_X_NETLIST_BUILD)/cells.v $(checks_root)tb/cells/ICGx1_ASAP7_75t_R.v \
	tests/cells/rou_icg_cells.v $(wildcard $(checks_root)models/*.v)
RESET_X_NETLIST_FAULT := tests/cases/reset_x/break_netlist_reset.py

.PHONY: reset-x-netlist reset-x-netlist-bad reset-x-netlist-inputs

# The scan shift's recipe, into this check's own folder
$(RESET_X_NETLIST_BUILD)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(RESET_X_NETLIST_BUILD)
	[ $(words $(SCAN_LIBERTY)) = 15 ] || { echo "reset-x-netlist: found $(words $(SCAN_LIBERTY)) of 15 Liberty files"; exit 1; }
	TMPDIR=/tmp yosys -q -l $(RESET_X_NETLIST_BUILD)/cells.log \
		-p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

reset-x-netlist-inputs:
	@for netlist in $(RESET_X_TOP_NETLIST) $(RESET_X_SLICE_NETLIST); do \
		[ -s $$netlist ] || { echo "reset-x-netlist: $$netlist is missing (route both levels first)"; exit 1; }; done
	@echo "reset-x-netlist: slice $(RESET_X_SLICE_NETLIST), top $(RESET_X_TOP_NETLIST)"

# Run folder $(1), top netlist $(2). The bench's references into the RTL hierarchy are moved onto the netlist's
# cells in a copy of it. The exit code goes to $(1)/exit_code, since a bad case must fail.
define reset_x_netlist_run
	mkdir -p $(1)
	python3 tests/reset_x/netlist_bench.py --bench $(RESET_X_BENCH) --netlist $(2) \
		--output $(1)/rou_reset_x_tb.sv > $(1)/netlist_bench.log
	printf '%s\n' $(RESET_X_NETLIST_MODELS) $(RESET_X_SLICE_NETLIST) $(2) $(1)/rou_reset_x_tb.sv > $(1)/files.f
	start=$$(date +%s.%N); \
	timeout $(CHECKS_TIMEOUT) poppy sim -f $(1)/files.f --top rou_reset_x_tb --timescale 1ns/100fs -nospecify \
		--seed 1 --threads $(CHECKS_THREADS) --cache $(RESET_X_NETLIST_BUILD)/cache > $(1)/run.log 2>&1; \
	echo $$? > $(1)/exit_code; \
	awk "BEGIN { printf \"simulation %.1f s, exit code %d\n\", $$(date +%s.%N) - $$start, $$(cat $(1)/exit_code) }"
endef

reset-x-netlist: reset-x-netlist-inputs $(RESET_X_NETLIST_BUILD)/cells.v
	$(call reset_x_netlist_run,$(RESET_X_NETLIST_BUILD)/clean,$(RESET_X_TOP_NETLIST))
	@grep -m10 'ERROR' $(RESET_X_NETLIST_BUILD)/clean/run.log || true
	@grep -E '^(checked|RESET X|[0-9]+ unknown)' $(RESET_X_NETLIST_BUILD)/clean/run.log || true
	@if [ "$$(cat $(RESET_X_NETLIST_BUILD)/clean/exit_code)" = 0 ] \
		&& grep -q '^RESET X PASS' $(RESET_X_NETLIST_BUILD)/clean/run.log \
		&& ! grep -q 'ERROR' $(RESET_X_NETLIST_BUILD)/clean/run.log; then echo "reset-x-netlist: PASS"; \
	else echo "reset-x-netlist: FAIL (log in $(RESET_X_NETLIST_BUILD)/clean/run.log)"; exit 1; fi

# Case $(1) of the fault script, and the report that its run must give
define reset_x_netlist_bad_case
	mkdir -p $(RESET_X_NETLIST_BUILD)/bad_$(1)
	python3 $(RESET_X_NETLIST_FAULT) $(1) $(RESET_X_TOP_NETLIST) $(RESET_X_NETLIST_BUILD)/bad_$(1)/rou_top.v
	$(call reset_x_netlist_run,$(RESET_X_NETLIST_BUILD)/bad_$(1),$(RESET_X_NETLIST_BUILD)/bad_$(1)/rou_top.v)
	@grep -m5 'ERROR' $(RESET_X_NETLIST_BUILD)/bad_$(1)/run.log || true
	@grep -E '^(checked|RESET X|[0-9]+ unknown)' $(RESET_X_NETLIST_BUILD)/bad_$(1)/run.log || true
	@if [ "$$(cat $(RESET_X_NETLIST_BUILD)/bad_$(1)/exit_code)" != 0 ] \
		&& grep -q '$(2)' $(RESET_X_NETLIST_BUILD)/bad_$(1)/run.log; \
	then echo "reset-x-netlist-bad: $(1) fails the check, as it must"; \
	else echo "reset-x-netlist-bad: FAIL, the check did not catch the $(1) case"; exit 1; fi
endef

reset-x-netlist-bad: reset-x-netlist-inputs $(RESET_X_NETLIST_BUILD)/cells.v
	$(call reset_x_netlist_bad_case,rel_valid_without_reset,rel_valid is [xz])
	$(call reset_x_netlist_bad_case,core_sync_unknown,disp_ready is [xz])
