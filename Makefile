# Ganderet-ROU: testbench, protocol models, both levels' layout and sign-off
#
#   make bench         testbench runs in Verilator (make bench-four-state: the four-state simulator)
#   make model         protocol models (outside CI; installs rumur if missing)
#   make slice         slice: synthesis, floorplan, placement, views and picture (make slice-route: on to GDS)
#   make top           top: synthesis, floorplan, placement and picture, on the slice's views
#   make check-plan    floorplan and scan targets of both placed levels, and the check's own bad cases
#   make reset-x       no control output unknown after reset (four-state); make scan-shift: every chain shifts
#   make branch-gates  the top's branch clock gates against a copy with all of them held open (and its bad case)
#   make top-layout    top: clock tree with the H-tree, routing and GDS, on the routed slice's views
#   make flat-timing   flat timing of both routed levels, with the clock targets (make flat-timing-bad: its bad cases)
#   make final-figures hold-buffer area, SLVT share, utilization and the total drop of the routed levels
#   make idle-power    idle against full-load standard-cell power of the final netlists (make idle-power-bad: its bad cases)
#   make ci            what CI runs on every landing
#   make signoff       release 1.5: both 1.4 levels from a clean build, the metal-only ECO on them, the sign-off of
#                      the ECO'd levels held to runs/signoff.csv (RECORD=1 renews it), and the own checks on the ECO'd
#                      design (make signoff-1.4: release 1.4's own sign-off and checks)
#   make handoff       hand-off views of both ECO'd levels of release 1.5 into build/eco/handoff (make handoff-1.4:
#                      of both 1.4 levels into build/handoff)
#   make spares        the spare islands of both levels, placed and routed, against their plan and each other, and the
#                      check's bad cases (make spare-pictures: each routed level with its spares)
#   make bench-extra   the directed cases outside the locked testbench, in Verilator (make bench-extra-four-state:
#                      the four-state simulator, make bench-extra-bad: they must fail on a broken copy of the RTL)
#   make eco-sources   rtl/, tb/, models/ and the extra bench with release 1.5's patches of eco/ applied, in build/eco/src
#   make eco-layout    the metal-only ECO on the routed 1.4 levels, into build/eco/LEVEL/final, with its pictures
#   make eco-equiv     the ECO'd netlists against the patched RTL by the equivalence checker
#   make eco-bench     the testbench on the patched sources
#   make eco-flat-timing  flat timing on the ECO'd layouts, into build/eco/checks, and likewise eco-final-figures,
#                      eco-idle-power, eco-reset-x and eco-scan-shift (each with -bad where the base has one)
#   make eco-reset-x-netlist  no control output unknown after reset in the ECO'd netlists (four-state), and its bad case
#   make eco-spares    the spare report on the ECO'd levels, used spares told by their loads
#
# The tools behind each step, and their versions, are listed in tools/README.rst.

SHELL := /bin/bash
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
SLICE_FLOW := $(MAKE) --no-print-directory -f tools/flow.mk LEVEL=rou_slice
TOP_FLOW := $(MAKE) --no-print-directory -f tools/flow_top.mk
CI_OUT := build/ci

.PHONY: bench bench-four-state model model-faults slice slice-route slice-views slice-equiv top top-layout check-plan early \
	reset-x reset-x-bad scan-shift scan-shift-bad branch-gates branch-gates-bad flat-timing flat-timing-bad final-figures \
	final-figures-cases idle-power idle-power-bad ci ci-function signoff signoff-1.4 handoff handoff-1.4 eco-layout \
	eco-pictures eco-equiv clean

# Simulation
bench bench-four-state bench-extra bench-extra-four-state bench-extra-bad:
	$(MAKE) --no-print-directory -f tools/sim.mk $@

# Protocol models
model model-faults:
	$(MAKE) --no-print-directory -f model/model.mk $@

# Slice partition
slice:
	$(SLICE_FLOW) synth floorplan place placed-def abstract picture

# Slice clock tree, routing and GDS, from the placed slice
slice-route:
	$(MAKE) --no-print-directory -f tools/flow_route.mk LEVEL=rou_slice route-clean route-seed finish final views

# Views of the routed slice, one corner a session, for the top
slice-views:
	$(MAKE) --no-print-directory -f tools/flow_route.mk LEVEL=rou_slice views

slice-equiv:
	$(MAKE) --no-print-directory -f tools/flow.mk -f tools/equiv.mk LEVEL=rou_slice equiv

# Top level, on the slice's abstract and views
top:
	$(TOP_FLOW) top-synth top-floorplan top-place top-def top-timing top-picture

# Top clock tree, H-tree, routing and GDS, from the placed top
top-layout:
	$(TOP_FLOW) top-layout

# Floorplan and scan targets
check-plan:
	python3 scripts/check_plan.py slice --def build/rou_slice/rou_slice_placed.def --config flow/rou_slice/config.mk \
		--abstract-lef build/rou_slice/abstract/rou_slice.lef --cell-lefs $(CELL_LEFS) \
		--macro-lefs $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram7_256x32.lef
	$(TOP_FLOW) top-check
	python3 scripts/check_plan.py cases tests/cases/check_plan

# Own checks: control outputs after reset (RTL), the top's branch clock gates (RTL) and scan shift through all 36
# chains (placed netlists), each with its bad case, which must fail
reset-x reset-x-bad scan-shift scan-shift-bad branch-gates branch-gates-bad:
	$(MAKE) --no-print-directory -f tools/checks.mk $@

# Constraints and taps of both levels before routing
early:
	$(SLICE_FLOW) early
	$(TOP_FLOW) top-early

# Flat timing of both routed levels and the clock targets (insertion delay, skew, H-tree taps), and its bad cases
flat-timing flat-timing-bad:
	$(MAKE) --no-print-directory -f tools/timing.mk $@

# Final-layout figures that sign-off does not measure, and their bad cases
SLICE_SRAM_LEFS := $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram7_256x32.lef
FIGURES := build/final_figures
FIGURES_SLICE := build/rou_slice
FIGURES_TOP := build/rou_top
FIGURES_SIGNOFF_SLICE := build/signoff/rou_slice
FIGURES_SIGNOFF_TOP := build/signoff/rou_top

final-figures: final-figures-cases
	mkdir -p $(FIGURES)
	set -o pipefail; python3 scripts/final_figures.py slice --def $(FIGURES_SLICE)/final/rou_slice.def \
		--cell-lefs $(CELL_LEFS) --macro-lefs $(SLICE_SRAM_LEFS) | tee $(FIGURES)/rou_slice.txt
	set -o pipefail; python3 scripts/final_figures.py top --def $(FIGURES_TOP)/final/rou_top.def \
		--cell-lefs $(CELL_LEFS) --macro-lefs $(PLATFORM_LEF)/fakeram_256x128.lef \
		--slice-lef $(FIGURES_SLICE)/abstract/rou_slice.lef --slice-def $(FIGURES_SLICE)/final/rou_slice.def \
		--slice-macro-lefs $(SLICE_SRAM_LEFS) | tee $(FIGURES)/rou_top.txt
	set -o pipefail; python3 scripts/final_figures.py ir-total --slice-report $(FIGURES_SIGNOFF_SLICE)/report.json \
		--top-report $(FIGURES_SIGNOFF_TOP)/report.json | tee $(FIGURES)/ir_total.txt

final-figures-cases:
	python3 scripts/final_figures.py cases tests/cases/final_figures

# Idle against full-load standard-cell power, and the check's bad cases, which read the last idle-power run
idle-power idle-power-bad:
	$(MAKE) --no-print-directory -f tools/power.mk $@

# Function of the release, whose RTL and benches are the patched sources: lock, design, bench, coverage and mutants
ci-function: eco-sources
	signoff run signoff/rou_top_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# The cases of the ECO stage's own scripts
.PHONY: eco-cases
eco-cases:
	python3 scripts/eco_cone.py cases tests/cases/eco_cone
	python3 scripts/eco_splice.py cases tests/cases/eco_splice

CI_STEPS := ci-function slice slice-equiv top check-plan early reset-x reset-x-bad branch-gates branch-gates-bad scan-shift scan-shift-bad \
	final-figures-cases spares-placed spares-cases bench-extra bench-extra-bad eco-cases eco-bench-extra eco-bench-extra-bad

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Sign-off of release 1.5. Both 1.4 levels are built from the checkout, the ECO is made on them, and the ECO'd levels
# are signed off, the slice first since the top reads its run. Each level's figures are held to the committed
# runs/signoff.csv; RECORD=1 writes this run's figures there instead, for a change that moves them. Earlier releases
# build from their own commits (see the release notes).
SIGNOFF_RECORD := $(if $(filter 1,$(RECORD)),--record,)

signoff: slice slice-route top top-layout eco-layout
	signoff run signoff/rou_slice_eco.toml $(SIGNOFF_RECORD)
	signoff run signoff/rou_top_eco.toml $(SIGNOFF_RECORD)
	$(MAKE) eco-equiv
	$(MAKE) eco-flat-timing eco-flat-timing-bad eco-final-figures
	$(MAKE) eco-scan-shift eco-scan-shift-bad
	$(MAKE) eco-reset-x eco-reset-x-bad
	$(MAKE) eco-reset-x-netlist eco-reset-x-netlist-bad
	$(MAKE) eco-idle-power
	$(MAKE) eco-idle-power-bad
	$(MAKE) spares eco-spares eco-masks

# Sign-off of release 1.4's own levels, as that release ran it
signoff-1.4: slice slice-route top top-layout
	signoff run signoff/rou_slice.toml $(SIGNOFF_RECORD)
	signoff run signoff/rou_top.toml $(SIGNOFF_RECORD)
	$(MAKE) flat-timing flat-timing-bad final-figures
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLISTS=final
	$(MAKE) idle-power
	$(MAKE) idle-power-bad
	$(TOP_FLOW) top-cell-origin top-hold-classes-bad top-hold-classes
	$(MAKE) spares spare-pictures

# ECO sources. The patches of eco/ apply to a fresh copy of the RTL, testbench and models, in a staging folder of
# each run's own, and only the files whose content differs are copied on into build/eco/src, so that
# later stages rerun on content alone.
ECO_SOURCES := build/eco/src
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-sources
eco-sources:
	mkdir -p build/eco $(ECO_SOURCES)
	staging=$$(mktemp -d build/eco/staging.XXXXXX) && \
	cp -r rtl tb models $$staging/ && \
	mkdir -p $$staging/tests && cp -r tests/extra_bench $$staging/tests/ && \
	for patch in $(ECO_PATCHES); do patch -d $$staging -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done && \
	rsync -rc --delete $$staging/ $(ECO_SOURCES)/ && \
	rm -rf $$staging

# The testbench on the ECO sources
.PHONY: eco-bench eco-bench-four-state
eco-bench eco-bench-four-state: eco-sources
	$(MAKE) --no-print-directory -f tools/sim.mk $(subst eco-,,$@) SOURCE_ROOT=$(ECO_SOURCES) BENCH_BUILD=build/eco/bench

# The extra bench on the ECO sources, with the runs of release 1.5 after those of 1.3. Each patch of
# tests/eco_bench/bad breaks the patched RTL in its own way, and eco-bench-extra-bad passes only when every
# one of them makes a run of release 1.5 fail.
ECO_EXTRA := --no-print-directory -f tools/sim.mk SOURCE_ROOT=$(ECO_SOURCES) \
	EXTRA_FILES="$(addprefix $(ECO_SOURCES)/,tb/rou_ref_model.sv tb/rou_port_assertions.sv tests/extra_bench/rou_extra_tb.sv)"
ECO_EXTRA_RUNS := merge_drain repeat_behind timeout_errors malformed error_hold
ECO_EXTRA_BAD := $(wildcard tests/eco_bench/bad/*.patch)

.PHONY: eco-bench-extra eco-bench-extra-four-state eco-bench-extra-bad
eco-bench-extra eco-bench-extra-four-state: eco-sources
	$(MAKE) $(ECO_EXTRA) $(subst eco-,,$@) EXTRA_RUNS="$(ECO_EXTRA_RUNS)" EXTRA_BUILD=build/eco/bench_extra

eco-bench-extra-bad: eco-sources
	@test -n "$(ECO_EXTRA_BAD)" || { echo "tests/eco_bench/bad holds no patch"; exit 1; }
	for patch in $(ECO_EXTRA_BAD); do \
		echo "bad case $$patch"; \
		$(MAKE) $(ECO_EXTRA) bench-extra-bad EXTRA_RUNS="malformed error_hold" EXTRA_BAD_PATCHES=$$patch \
			EXTRA_BUILD=build/eco/bench_extra_bad/$$(basename $$patch .patch) || exit 1; \
	done

# Hand-off of release 1.5 is that of the ECO'd levels (eco-handoff, below); handoff-1.4 gives 1.4's own
handoff: eco-handoff

handoff-1.4:
	$(MAKE) --no-print-directory -f tools/handoff.mk handoff

# The ECO stage on the routed levels, with the slice's views for the top, and a picture of each ECO's cells on its
# routed level
ECO_FLOW := $(MAKE) --no-print-directory -f tools/eco.mk

eco-layout: eco-sources
	$(ECO_FLOW) eco-slice-synth eco-slice-cone eco-slice eco-slice-final eco-slice-views eco-top-synth eco-top-cone eco-top \
		eco-top-final
	$(MAKE) --no-print-directory eco-pictures

ECO_PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS)
ECO_PICTURES := build/eco/pictures
ECO_SLICE_RESULTS := build/eco/rou_slice/flow/results/asap7/rou_slice/base
ECO_TOP_RESULTS := build/eco/rou_top/flow/results/asap7/rou_top/base

eco-pictures:
	mkdir -p $(ECO_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ECO_PICTURE_LEFS) $(SLICE_SRAM_LEFS)" \
		PICTURE_DEF=$(ECO_SLICE_RESULTS)/eco_routed.def PICTURE_RESOLUTION=0.1 ECO_USED=$(ECO_SLICE_RESULTS)/eco_spares_used.txt \
		PICTURE_FILE=$(abspath $(ECO_PICTURES))/rou_slice_eco.png PICTURE_ZOOM_FILE=$(abspath $(ECO_PICTURES))/rou_slice_eco_zoom.png \
		openroad -exit flow/common/eco_picture.tcl > $(ECO_PICTURES)/rou_slice.log 2>&1 || { tail -5 $(ECO_PICTURES)/rou_slice.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ECO_PICTURE_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef build/eco/rou_slice/abstract/rou_slice.lef" \
		PICTURE_DEF=$(ECO_TOP_RESULTS)/eco_routed.def PICTURE_RESOLUTION=0.25 ECO_USED=$(ECO_TOP_RESULTS)/eco_spares_used.txt \
		PICTURE_FILE=$(abspath $(ECO_PICTURES))/rou_top_eco.png PICTURE_ZOOM_FILE=$(abspath $(ECO_PICTURES))/rou_top_eco_zoom.png \
		openroad -exit flow/common/eco_picture.tcl > $(ECO_PICTURES)/rou_top.log 2>&1 || { tail -5 $(ECO_PICTURES)/rou_top.log; exit 1; }
	ls $(ECO_PICTURES)/*.png

# Masks that the ECO changed at each level, from the GDS of 1.4 and of the ECO'd level
.PHONY: eco-masks
eco-masks:
	mkdir -p build/eco/masks
	set -o pipefail; $(PYTHON_EXE) scripts/eco_masks.py --before build/rou_slice/final/rou_slice.gds \
		--after build/eco/rou_slice/final/rou_slice.gds --cell rou_slice | tee build/eco/masks/rou_slice.txt
	set -o pipefail; $(PYTHON_EXE) scripts/eco_masks.py --before build/rou_top/final/rou_top.gds \
		--after build/eco/rou_top/final/rou_top.gds --cell rou_top | tee build/eco/masks/rou_top.txt

# The ECO'd netlists against the patched RTL, and the bad case against the unpatched RTL, which both must fail
eco-equiv:
	$(MAKE) --no-print-directory -f tools/eco_equiv.mk eco-equiv-slice eco-equiv-top-steps eco-equiv-bad eco-equiv-top-paired-bad

# Own checks on the ECO'd layouts and the patched sources, beside those of the base. The slice's
# abstract and timing views are the ones written from its ECO'd layout.
ECO_CHECKS := build/eco/checks
ECO_SLICE := build/eco/rou_slice
ECO_TOP := build/eco/rou_top

.PHONY: eco-flat-timing eco-flat-timing-bad eco-final-figures eco-idle-power eco-idle-power-bad eco-reset-x \
	eco-reset-x-bad eco-reset-x-netlist eco-reset-x-netlist-bad eco-scan-shift eco-scan-shift-bad eco-handoff

eco-flat-timing eco-flat-timing-bad:
	$(MAKE) --no-print-directory -f tools/timing.mk $(subst eco-,,$@) TOP_FINAL=$(ECO_TOP)/final \
		SLICE_FINAL=$(ECO_SLICE)/final FLAT_BUILD=$(ECO_CHECKS)/flat_timing

# The total drop reads the sign-off runs of the ECO'd levels, so it fails until both have run
eco-final-figures:
	$(MAKE) --no-print-directory final-figures FIGURES=$(ECO_CHECKS)/final_figures FIGURES_SLICE=$(ECO_SLICE) \
		FIGURES_TOP=$(ECO_TOP) FIGURES_SIGNOFF_SLICE=build/signoff/rou_slice_eco FIGURES_SIGNOFF_TOP=build/signoff/rou_top_eco

# The window times come from the patched bench on the patched RTL
ECO_POWER := --no-print-directory -f tools/power.mk POWER_BUILD=$(ECO_CHECKS)/idle_power \
	TOP_NETLIST=$(ECO_TOP)/final/rou_top.v TOP_SPEF=$(ECO_TOP)/final/rou_top.spef \
	SLICE_NETLIST=$(ECO_SLICE)/final/rou_slice.v SLICE_SPEF=$(ECO_SLICE)/final/rou_slice.spef

eco-idle-power: eco-sources
	$(MAKE) $(ECO_POWER) idle-power POWER_SOURCES=$(ECO_SOURCES)

eco-idle-power-bad:
	$(MAKE) $(ECO_POWER) idle-power-bad

ECO_OWN_CHECKS := --no-print-directory -f tools/checks.mk CHECKS_BUILD=$(ECO_CHECKS) CHECKS_SOURCES=$(ECO_SOURCES)

eco-reset-x eco-reset-x-bad: eco-sources
	$(MAKE) $(ECO_OWN_CHECKS) $(subst eco-,,$@)

eco-reset-x-netlist eco-reset-x-netlist-bad: eco-sources
	$(MAKE) $(ECO_OWN_CHECKS) $(subst eco-,,$@) RESET_X_TOP_NETLIST=$(ECO_TOP)/final/rou_top.v \
		RESET_X_SLICE_NETLIST=$(ECO_SLICE)/final/rou_slice.v

eco-scan-shift eco-scan-shift-bad: eco-sources
	$(MAKE) $(ECO_OWN_CHECKS) $(subst eco-,,$@) SCAN_NETLISTS=final SCAN_SLICE_DIR=$(ECO_SLICE) SCAN_TOP_DIR=$(ECO_TOP) \
		SCAN_FINAL_BUILD=$(ECO_CHECKS)/scan_final

eco-handoff:
	$(MAKE) --no-print-directory -f tools/handoff.mk handoff HANDOFF=build/eco/handoff HANDOFF_TARGET=eco-handoff \
		SLICE_RESULTS=$(ECO_SLICE)/flow/results/asap7/rou_slice/base TOP_RESULTS=$(ECO_TOP)/flow/results/asap7/rou_top/base \
		SLICE_FINAL=$(ECO_SLICE)/final TOP_FINAL=$(ECO_TOP)/final SLICE_ABSTRACT=$(ECO_SLICE)/abstract

clean:
	rm -rf build/rou_slice build/rou_slice_route build/rou_top build/bench build/ci build/model build/signoff \
		build/flat_timing build/final_figures build/idle_power build/scan_final build/eco build/eco_equiv

# Spare-cell islands of both levels: the placed and final layouts each on their own, the placed against the final,
# and the check's cases. Each level runs every step before it fails, so that one miss hides no other.
SPARES := build/spares
SPARE_PICTURES := build/spare_pictures
SPARE_MACROS_rou_slice := $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram7_256x32.lef
SPARE_MACROS_rou_top := $(PLATFORM_LEF)/fakeram_256x128.lef build/rou_slice/abstract/rou_slice.lef
SPARE_RECORD_rou_slice := build/rou_slice/flow/reports/asap7/rou_slice/base/spares.txt
SPARE_RECORD_rou_top := build/rou_top/reports/asap7/rou_top/base/spares.txt
SPARE_RESOLUTION_rou_slice := 0.1
# The register block's gate keeps six islands' flops, for a register-sized fix there
SPARE_FLOORS_rou_top := --flop-floor u_control.u_regs.u_branch_gate.u_icg=12
SPARE_RESOLUTION_rou_top := 0.25

.PHONY: spares spares-cases spares-placed spares-placed-rou_slice spares-placed-rou_top spares-rou_slice spares-rou_top spare-pictures spare-picture-rou_slice spare-picture-rou_top

spares:
	$(MAKE) --no-print-directory -k spares-rou_slice spares-rou_top spares-cases

spares-rou_slice spares-rou_top: spares-%:
	mkdir -p $(SPARES)
	set -o pipefail; status=0; \
	python3 scripts/spare_report.py report $* --def build/$*/$*_placed.def --cell-lefs $(CELL_LEFS) \
		--macro-lefs $(SPARE_MACROS_$*) --mix flow/$*/spare_mix.txt --record $(SPARE_RECORD_$*) \
		$(SPARE_FLOORS_$*) | tee $(SPARES)/$*_placed.txt || status=1; \
	python3 scripts/spare_report.py report $* --def build/$*/final/$*.def --cell-lefs $(CELL_LEFS) \
		--macro-lefs $(SPARE_MACROS_$*) --mix flow/$*/spare_mix.txt | tee $(SPARES)/$*_final.txt || status=1; \
	python3 scripts/spare_report.py compare $* --placed build/$*/$*_placed.def --final build/$*/final/$*.def \
		| tee $(SPARES)/$*_compare.txt || status=1; \
	exit $$status

spares-cases:
	python3 scripts/spare_report.py cases tests/cases/spares

# The placed levels alone, as CI has them
spares-placed: spares-placed-rou_slice spares-placed-rou_top

spares-placed-rou_slice spares-placed-rou_top: spares-placed-%:
	mkdir -p $(SPARES)
	set -o pipefail; python3 scripts/spare_report.py report $* --def build/$*/$*_placed.def --cell-lefs $(CELL_LEFS) \
		--macro-lefs $(SPARE_MACROS_$*) --mix flow/$*/spare_mix.txt --record $(SPARE_RECORD_$*) \
		$(SPARE_FLOORS_$*) | tee $(SPARES)/$*_placed.txt

# The ECO'd layouts of release 1.5, each on its own and against its level's placed 1.4 layout. The report tells
# used spares from unused ones by their loads and gives its figures over the unused ones.
ECO_SPARES := build/eco/spares

.PHONY: eco-spares eco-spares-rou_slice eco-spares-rou_top

eco-spares:
	$(MAKE) --no-print-directory -k eco-spares-rou_slice eco-spares-rou_top

eco-spares-rou_slice eco-spares-rou_top: eco-spares-%:
	mkdir -p $(ECO_SPARES)
	set -o pipefail; status=0; \
	python3 scripts/spare_report.py report $* --def build/eco/$*/final/$*.def --cell-lefs $(CELL_LEFS) \
		--macro-lefs $(SPARE_MACROS_$*) --mix flow/$*/spare_mix.txt | tee $(ECO_SPARES)/$*_final.txt || status=1; \
	python3 scripts/spare_report.py compare $* --placed build/$*/$*_placed.def --final build/eco/$*/final/$*.def \
		| tee $(ECO_SPARES)/$*_compare.txt || status=1; \
	exit $$status

# One picture of each routed level with its spare cells drawn in one colour
spare-pictures: spare-picture-rou_slice spare-picture-rou_top
	ls $(SPARE_PICTURES)/*.png

spare-picture-rou_slice spare-picture-rou_top: spare-picture-%:
	mkdir -p $(SPARE_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SPARE_MACROS_$*)" \
		PICTURE_DEF=build/$*/final/$*.def PICTURE_RESOLUTION=$(SPARE_RESOLUTION_$*) \
		PICTURE_FILE=$(abspath $(SPARE_PICTURES))/$*_spares.png \
		openroad -exit flow/common/spare_picture.tcl > $(SPARE_PICTURES)/$*.log 2>&1 \
		|| { tail -5 $(SPARE_PICTURES)/$*.log; exit 1; }
