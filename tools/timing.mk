# Flat timing of the block on laypnr, one session for each corner and mode, and the check's bad cases
# make -f tools/timing.mk flat-timing | flat-timing-bad | flat-timing-slice

SHELL := /bin/bash
TOP_FINAL ?= build/rou_top/final
SLICE_FINAL ?= build/rou_slice/final
FLAT_SDC_DIR ?= constraints
FLAT_BUILD ?= build/flat_timing
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 1800
FLAT_SCRIPT := scripts/flat_timing.tcl
FLAT_CASES := tests/cases/flat_timing
FLAT_SESSIONS := SS_func SS_shift FF_func FF_shift

.PHONY: flat-timing flat-timing-slice flat-timing-bad
.NOTPARALLEL:

define newline


endef

# Session in folder $(1) for design $(2) at corner $(3) and mode $(4), with the settings $(5); the exit code goes
# to $(1)/exit_code, since a bad case must fail
define flat_session
	mkdir -p $(1)
	env FLAT_CORNER=$(3) FLAT_MODE=$(4) FLAT_DESIGN=$(2) FLAT_DESIGN_DIR=$(TOP_FINAL) FLAT_SLICE_DIR=$(SLICE_FINAL) \
		FLAT_SDC=$(FLAT_SDC_DIR)/$(2)_$(4).sdc FLAT_REPORTS=$(1) $(5) \
		timeout $(FLAT_TIMEOUT) laypnr -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) > $(1)/run.log 2>&1; \
	echo $$? > $(1)/exit_code
	@grep '^flat: ' $(1)/run.log || tail -5 $(1)/run.log
endef

# Verdict of the sessions under $(1): each must exit 0 and end in PASS
define flat_summary
	@passed=0; failed=0; \
	for session in $(FLAT_SESSIONS); do \
		if [ "$$(cat $(1)/$$session/exit_code)" = 0 ] && grep -q '^flat: [A-Z]* [a-z]* verdict PASS' $(1)/$$session/run.log; \
		then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$(2): $$session failed (log in $(1)/$$session/run.log)"; fi; \
	done; \
	grep -h -E '^flat: (SS|FF) (func|shift) ' $(foreach session,$(FLAT_SESSIONS),$(1)/$(session)/run.log) > $(1)/summary.txt; \
	echo "$(2): $$passed sessions passed, $$failed failed"; \
	[ $$failed = 0 ]
endef

FLAT_INPUTS := $(TOP_FINAL)/rou_top.v $(TOP_FINAL)/rou_top.spef $(SLICE_FINAL)/rou_slice.v $(SLICE_FINAL)/rou_slice.spef

# Slice port table: the setup part of SS func and the hold part of FF func, under the checksums of the inputs. It is
# written only when every session has passed.
define flat_port_table
	@for part in $(1)/SS_func/slice_ports.txt $(1)/FF_func/slice_ports.txt; do \
		[ -f $$part ] || { echo "flat-timing: $$part is missing, so there is no slice port table"; exit 1; }; done; \
	{ echo "Slice ports in flat timing, on these files (sha256):"; sha256sum $(FLAT_INPUTS); echo; \
		cat $(1)/SS_func/slice_ports.txt; echo; cat $(1)/FF_func/slice_ports.txt; } > $(1)/slice_ports.txt; \
	echo "flat-timing: slice port table in $(1)/slice_ports.txt"
endef

flat-timing:
	@rm -f $(FLAT_BUILD)/slice_ports.txt
	@for file in $(FLAT_INPUTS); do \
		[ -f $$file ] || echo "flat-timing: $$file is missing, so the sessions will fail"; done
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(FLAT_BUILD)/$(session),rou_top,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))),)$(newline))
	$(call flat_summary,$(FLAT_BUILD),flat-timing)
	$(call flat_port_table,$(FLAT_BUILD))

# The slice alone, with its own constraints
flat-timing-slice:
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(FLAT_BUILD)/slice/$(session),rou_slice,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))),)$(newline))
	$(call flat_summary,$(FLAT_BUILD)/slice,flat-timing-slice)

# Bad cases, at SS in func
# Each case file holds the settings of one session and, under FLAT_EXPECT, the figure that must fail.
FLAT_BAD_CASES := $(basename $(notdir $(wildcard $(FLAT_CASES)/*.env)))

# The cut and renamed SPEF files lie where their case files name them, with FLAT_BUILD in place of
# build/flat_timing, so that a second build folder gets its own copies
FLAT_PARTIAL_SPEF := $(FLAT_BUILD)/cases/rou_slice_partial.spef
FLAT_RENAMED_SPEF := $(FLAT_BUILD)/cases/rou_slice_renamed.spef
flat_rebase = $(if $(filter build/flat_timing,$(FLAT_BUILD)),, | sed 's|=build/flat_timing/|=$(FLAT_BUILD)/|')
flat_case_settings = $$(grep -E '^FLAT_[A-Z_]+=' $(FLAT_CASES)/$(1).env | grep -v '^FLAT_EXPECT='$(flat_rebase))

# Both take the slice's own nets as synthesis named them (_NNN_), which have drivers and loads inside the slice,
# whatever order the SPEF lists its nets in
$(FLAT_PARTIAL_SPEF): $(SLICE_FINAL)/rou_slice.spef
	mkdir -p $(dir $@)
	awk '/^\*NAME_MAP/ { names = 1 } names && /^\*[0-9]+ / { inner[$$1] = ($$2 ~ /^_[0-9]+_$$/) } \
		/^\*D_NET/ { names = 0; skip = inner[$$2] && count < 50; if (skip) count++ } \
		skip && /^\*END/ { skip = 0; next } !skip; END { if (count < 50) exit 1 }' $< > $@

$(FLAT_RENAMED_SPEF): $(SLICE_FINAL)/rou_slice.spef
	mkdir -p $(dir $@)
	awk '!done && /^\*[0-9]+ _[0-9]+_$$/ { print $$1 " no_such_net"; done = 1; next } { print } END { if (!done) exit 1 }' \
		$< > $@

# A case counts only where the clean design passes the figure that the case must fail
define flat_bad_case
	$(call flat_session,$(FLAT_BUILD)/bad/$(1),rou_top,SS,func,$(call flat_case_settings,$(1)))
	@expect="$$(sed -n 's/^FLAT_EXPECT=//p' $(FLAT_CASES)/$(1).env)"; \
	if grep -q "^flat: SS func .*$$expect.* FAIL$$" $(FLAT_BUILD)/bad/clean/run.log; \
	then echo "flat-timing-bad: $(1) proves nothing, since the clean design fails on $$expect too"; echo $(1) >> $(FLAT_BUILD)/bad/missed; \
	elif [ "$$(cat $(FLAT_BUILD)/bad/$(1)/exit_code)" != 0 ] && grep -q "^flat: SS func .*$$expect.* FAIL$$" $(FLAT_BUILD)/bad/$(1)/run.log; \
	then echo "flat-timing-bad: $(1) fails on $$expect, as it must"; \
	else echo "flat-timing-bad: $(1) was not caught on $$expect"; echo $(1) >> $(FLAT_BUILD)/bad/missed; fi
endef

flat-timing-bad: $(FLAT_PARTIAL_SPEF) $(FLAT_RENAMED_SPEF)
	rm -rf $(FLAT_BUILD)/bad
	mkdir -p $(FLAT_BUILD)/bad
	$(call flat_session,$(FLAT_BUILD)/bad/clean,rou_top,SS,func,)
	$(foreach case,$(FLAT_BAD_CASES),$(call flat_bad_case,$(case))$(newline))
	@if [ -s $(FLAT_BUILD)/bad/missed ]; then echo "flat-timing-bad: FAIL, missed $$(cat $(FLAT_BUILD)/bad/missed | xargs)"; exit 1; \
	else echo "flat-timing-bad: all $(words $(FLAT_BAD_CASES)) cases fail, as they must"; fi
