# Testbench of rou_top in Verilator (make bench) and in Poppy (make bench-four-state)
# Select runs by name with RUNS, for example: make bench RUNS="resets errors"
# SOURCE_ROOT holds the RTL, models and cells, BENCH_ROOT the testbench, for example a copy of another release's sources

BENCH_BUILD ?= build/bench
BENCH_TOP := rou_tb
BENCH_PERIOD_NS := 1.111
BENCH_THREADS ?= 2

SOURCE_ROOT ?= .
BENCH_ROOT ?= $(SOURCE_ROOT)
source_prefix = $(if $(filter .,$(1)),,$(1)/)
design_root := $(call source_prefix,$(SOURCE_ROOT))
bench_root := $(call source_prefix,$(BENCH_ROOT))

# Checks that bind into the design, which sign-off's bench runs without
BENCH_CHECKS ?= tb/rou_crossbar_stats.sv tb/rou_branch_gate_checks.sv tb/rou_slice_assertions.sv

BENCH_INCLUDE := $(design_root)rtl/include
BENCH_DESIGN := $(wildcard $(design_root)rtl/common/*.v $(design_root)rtl/slice/*.v $(design_root)rtl/top/*.v \
	$(design_root)models/*.v $(design_root)tb/cells/*.v)
BENCH_FILES := $(addprefix $(bench_root),tb/rou_ref_model.sv tb/rou_port_assertions.sv tb/rou_tb.sv $(BENCH_CHECKS))

# Runs, named as sign-off names them
BENCH_RUNS := workload idle latency one_slice resets errors stalls directed random_1 random_2 random_3 status
bench_args_workload := +test=workload
bench_args_idle := +test=idle
bench_args_latency := +test=latency
bench_args_one_slice := +test=one_slice
bench_args_resets := +test=resets
bench_args_errors := +test=errors
bench_args_stalls := +test=stalls
bench_args_directed := +test=directed
bench_args_random_1 := +test=random +seed=1
bench_args_random_2 := +test=random +seed=2
bench_args_random_3 := +test=random +seed=3
bench_args_status := +test=status
RUNS ?= $(BENCH_RUNS)

bench_space := $(subst ,, )
bench_table = $(foreach run,$(RUNS),$(run):$(subst $(bench_space),~,$(bench_args_$(run))))

# Verilator, with the options sign-off builds the bench with
VERILATOR_BENCH := $(BENCH_BUILD)/verilator/$(BENCH_TOP)
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD

$(VERILATOR_BENCH): $(BENCH_DESIGN) $(BENCH_FILES) $(wildcard $(BENCH_INCLUDE)/*.vh) tools/sim.mk
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) -I$(BENCH_INCLUDE) --top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/verilator \
		-o $(BENCH_TOP) -j $(BENCH_THREADS) $(BENCH_DESIGN) $(BENCH_FILES) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
		|| { grep -m5 '%Error' $(BENCH_BUILD)/verilator/build.log; exit 1; }

# Poppy reads the same files in four states
POPPY_FILES := $(BENCH_BUILD)/poppy/files.f

$(POPPY_FILES): $(BENCH_DESIGN) $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(BENCH_BUILD)/poppy
	@printf '%s\n' -I $(BENCH_INCLUDE) $(BENCH_DESIGN) $(BENCH_FILES) > $@

# A run passes when its log holds BENCH PASS, no BENCH FAIL or error, and the simulator exits 0
define bench_loop
	failed=0; \
	for entry in $(bench_table); do \
		name=$${entry%%:*}; args=$$(echo "$${entry#*:}" | tr '~' ' '); log=$(BENCH_BUILD)/$(1)/$$name.log; \
		start=$$(date +%s.%N); \
		$(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
			verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-10s %-4s %6.2f s  %s\n' $$name $$verdict $$seconds "$$args"; \
		if [ $$verdict = FAIL ]; then grep -m3 'MISMATCH\|ASSERTION\|BENCH FAIL\|%Error' $$log | sed 's/^/    /'; fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "$$failed run(s) failed"; exit 1; }
endef

.PHONY: bench bench-four-state bench-bad

bench: $(VERILATOR_BENCH)
	@$(call bench_loop,verilator,$(VERILATOR_BENCH))

bench-four-state: $(POPPY_FILES)
	@$(call bench_loop,poppy,poppy sim -f $(POPPY_FILES) --top $(BENCH_TOP) --seed 1 --threads $(BENCH_THREADS) \
		--cache $(BENCH_BUILD)/poppy/cache)

# A later release's bench on this RTL, which passes only when every run in BENCH_MUST_FAIL fails
bench-bad: $(VERILATOR_BENCH)
	@test -n "$(BENCH_MUST_FAIL)" || { echo "BENCH_MUST_FAIL names no run"; exit 1; }
	@{ $(call bench_loop,verilator,$(VERILATOR_BENCH)); } | tee $(BENCH_BUILD)/verilator/verdicts.txt; \
	failed=" $$(awk '$$2 == "FAIL" { printf "%s ", $$1 }' $(BENCH_BUILD)/verilator/verdicts.txt)"; \
	echo "runs that failed:$$failed"; \
	for run in $(BENCH_MUST_FAIL); do \
		case "$$failed" in *" $$run "*) ;; *) echo "run $$run passed, so the bench does not see the change"; exit 1;; esac; \
		echo "cases of $$run that failed:"; \
		grep -o '^MISMATCH \[[^]]*\]' $(BENCH_BUILD)/verilator/$$run.log | sort | uniq -c | sed 's/^ */    /'; \
	done

# Directed cases outside the locked testbench, one run for each name in EXTRA_RUNS, in Verilator
# (bench-extra) and in Poppy (bench-extra-four-state). bench-extra-bad runs them on a copy of the RTL with the
# patches of tests/extra_bench/bad applied, and passes only when a run fails.
EXTRA_BUILD := build/bench_extra
EXTRA_TOP := rou_extra_tb
# The slice assertions and the branch gate checks bind in as in make bench. The crossbar monitor reads the
# locked testbench's measuring window, so it is left out.
EXTRA_FILES := tb/rou_ref_model.sv tb/rou_port_assertions.sv tb/rou_slice_assertions.sv tb/rou_branch_gate_checks.sv \
	tests/extra_bench/rou_extra_tb.sv
EXTRA_RUNS := merge_drain repeat_behind timeout_errors timeout_reuse malformed error_hold
EXTRA_VERILATOR := $(EXTRA_BUILD)/verilator/$(EXTRA_TOP)
EXTRA_POPPY_FILES := $(EXTRA_BUILD)/poppy/files.f
EXTRA_BAD := $(EXTRA_BUILD)/bad
EXTRA_BAD_PATCHES := $(wildcard tests/extra_bench/bad/*.patch)
EXTRA_BAD_DESIGN := $(patsubst $(design_root)rtl/%,$(EXTRA_BAD)/rtl/%,$(BENCH_DESIGN))

# $(1): build folder, $(2): design files, $(3): include folder
define extra_build
	@mkdir -p $(1)
	verilator $(VERILATOR_FLAGS) -I$(3) --top-module $(EXTRA_TOP) --Mdir $(1) -o $(EXTRA_TOP) -j $(BENCH_THREADS) \
		$(2) $(EXTRA_FILES) > $(1)/build.log 2>&1 || { grep -m5 '%Error' $(1)/build.log; exit 1; }
endef

# $(1): log folder, $(2): simulator command. A run passes as in bench_loop.
define extra_loop
	failed=0; \
	for name in $(EXTRA_RUNS); do \
		log=$(1)/$$name.log; start=$$(date +%s.%N); \
		$(2) +test=$$name +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
			verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-15s %-4s %6.2f s\n' $$name $$verdict $$seconds; \
		if [ $$verdict = FAIL ]; then grep -m3 'MISMATCH\|ASSERTION\|BENCH FAIL\|%Error' $$log | sed 's/^/    /'; fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "$$failed run(s) failed"; exit 1; }
endef

.PHONY: bench-extra bench-extra-four-state bench-extra-bad bench-extra-old-assertion

$(EXTRA_VERILATOR): $(BENCH_DESIGN) $(EXTRA_FILES) $(wildcard $(BENCH_INCLUDE)/*.vh) tools/sim.mk
	$(call extra_build,$(EXTRA_BUILD)/verilator,$(BENCH_DESIGN),$(BENCH_INCLUDE))

$(EXTRA_POPPY_FILES): $(BENCH_DESIGN) $(EXTRA_FILES) tools/sim.mk
	@mkdir -p $(EXTRA_BUILD)/poppy
	@printf '%s\n' -I $(BENCH_INCLUDE) $(BENCH_DESIGN) $(EXTRA_FILES) > $@

bench-extra: $(EXTRA_VERILATOR)
	@$(call extra_loop,$(EXTRA_BUILD)/verilator,$(EXTRA_VERILATOR))

bench-extra-four-state: $(EXTRA_POPPY_FILES)
	@$(call extra_loop,$(EXTRA_BUILD)/poppy,poppy sim -f $(EXTRA_POPPY_FILES) --top $(EXTRA_TOP) --seed 1 \
		--threads $(BENCH_THREADS) --cache $(EXTRA_BUILD)/poppy/cache)

bench-extra-bad:
	@test -n "$(EXTRA_BAD_PATCHES)" || { echo "tests/extra_bench/bad holds no patch"; exit 1; }
	rm -rf $(EXTRA_BAD)
	mkdir -p $(EXTRA_BAD)
	cp -r $(design_root)rtl $(EXTRA_BAD)/rtl
	for patch in $(EXTRA_BAD_PATCHES); do patch -d $(EXTRA_BAD) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	$(call extra_build,$(EXTRA_BAD)/verilator,$(EXTRA_BAD_DESIGN),$(EXTRA_BAD)/rtl/include)
	@if ( $(call extra_loop,$(EXTRA_BAD)/verilator,$(EXTRA_BAD)/verilator/$(EXTRA_TOP)) ); then \
		echo "bench-extra-bad: every run passed on the patched RTL, so the cases miss the fault"; exit 1; \
	else echo "bench-extra-bad: a run fails on the patched RTL, as it must"; fi

# timeout_reuse must fail on timeout_after_four_ticks with the slice assertions' timeout check as it was
OLD_ASSERTION_BUILD = $(EXTRA_BUILD)/old_assertion
OLD_ASSERTION_FILE = $(OLD_ASSERTION_BUILD)/tb/rou_slice_assertions.sv

bench-extra-old-assertion:
	rm -rf $(OLD_ASSERTION_BUILD)
	mkdir -p $(OLD_ASSERTION_BUILD)/tb
	cp tb/rou_slice_assertions.sv $(OLD_ASSERTION_FILE)
	patch -d $(OLD_ASSERTION_BUILD) -p1 -s --no-backup-if-mismatch < tests/cases/slice_assertions/timeout_held_back.patch
	@if $(MAKE) --no-print-directory -f tools/sim.mk bench-extra EXTRA_BUILD=$(OLD_ASSERTION_BUILD) EXTRA_RUNS=timeout_reuse \
		EXTRA_FILES="$(subst tb/rou_slice_assertions.sv,$(OLD_ASSERTION_FILE),$(EXTRA_FILES))"; then \
		echo "bench-extra-old-assertion: timeout_reuse passed with the old timeout check"; exit 1; fi
	@grep -m1 'timeout_after_four_ticks' $(OLD_ASSERTION_BUILD)/verilator/timeout_reuse.log \
		|| { echo "bench-extra-old-assertion: timeout_reuse failed, but not on timeout_after_four_ticks"; exit 1; }
	@echo "bench-extra-old-assertion: timeout_reuse fails on the old timeout check, as it must"
